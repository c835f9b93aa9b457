// Pass-count accumulator for one eye map, held in a 128x64 register file.
module map_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        point_valid,
  input  logic [7:0]  point,
  input  logic [31:0] point_counts,
  input  logic        run,
  input  logic        clear_start,
  output logic        busy,
  output logic        clearing,
  output logic        saturated,
  output logic        saturating,
  input  logic        rd_req,
  input  logic [6:0]  rd_word,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // REQUEST STAGE
  logic        point_take;
  logic        req_valid;
  logic        req_read;
  logic [6:0]  req_word;
  logic        req_half;
  logic [31:0] req_counts;

  assign point_take = point_valid && run && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_read  <= 1'b0;
    end else begin
      req_valid <= point_take;
      req_read  <= rd_req;
    end
  end

  // A register read shares the request address, so the read port is driven straight from a flop.
  always_ff @(posedge clk) begin
    if (point_take) begin
      req_word   <= {point[7:5], point[4:1]};
      req_half   <= point[0];
      req_counts <= point_counts;
    end else if (rd_req) begin
      req_word <= rd_word;
    end
  end

  // RAM READ STAGE
  logic        cur_valid;
  logic [6:0]  cur_word;
  logic        cur_half;
  logic [31:0] cur_counts;
  logic        use_ram;
  logic        use_acc;       // previous request, same word
  logic        use_wb;        // request two back, same word
  logic        acc_valid;
  logic [6:0]  acc_word;
  logic        acc_half;
  logic [63:0] acc_data;
  logic [63:0] wb_data;
  logic        hit_acc;
  logic        hit_wb;

  // Forwarding selects are decided here, one cycle ahead, to keep the compares out of the RAM loop.
  assign hit_acc = cur_valid && (req_word == cur_word);
  assign hit_wb  = acc_valid && (req_word == acc_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      use_ram   <= 1'b1;
      use_acc   <= 1'b0;
      use_wb    <= 1'b0;
    end else begin
      cur_valid <= req_valid;
      use_ram   <= !hit_acc && !hit_wb;
      use_acc   <= hit_acc;
      use_wb    <= !hit_acc && hit_wb;
    end
  end

  always_ff @(posedge clk) begin
    cur_word   <= req_word;
    cur_half   <= req_half;
    cur_counts <= req_counts;
  end

  // FORWARD AND ADD
  logic [63:0] ram_rd_data;
  logic [63:0] base_data;
  logic [31:0] base_half;
  logic [31:0] sum_half;

  assign base_data = ({64{use_ram}} & ram_rd_data)
                   | ({64{use_acc}} & acc_data)
                   | ({64{use_wb}}  & wb_data);
  assign base_half = cur_half ? base_data[63:32] : base_data[31:0];

  for (genvar dq = 0; dq < 4; dq++) begin : g_add
    logic [8:0] total;

    assign total = {1'b0, base_half[8*dq +: 8]} + {1'b0, cur_counts[8*dq +: 8]};
    assign sum_half[8*dq +: 8] = total[8] ? 8'hff : total[7:0];
  end

  // ACCUMULATOR AND WRITE-BACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= cur_valid;
    end
  end

  // Both registers load every cycle, and the selects pick them only after a valid request.
  always_ff @(posedge clk) begin
    acc_word <= cur_word;
    acc_half <= cur_half;
    acc_data <= cur_half ? {sum_half, base_data[31:0]} : {base_data[63:32], sum_half};
    wb_data  <= acc_data;
  end

  // CLEAR SEQUENCE
  logic [6:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'd127) begin
        clearing <= 1'b0;
      end
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end
  end

  // MAP RAM
  logic        ram_wr_en;
  logic [6:0]  ram_wr_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_wr_mask;

  assign ram_wr_en   = acc_valid || clearing;
  assign ram_wr_addr = clearing ? clear_word : acc_word;
  assign ram_wr_data = clearing ? '0 : acc_data;
  assign ram_wr_mask = clearing ? '1 : {{32{acc_half}}, {32{!acc_half}}};

  map_ram u_ram (
    .clk     (clk),
    .rd_en   (req_valid || req_read),
    .rd_addr (req_word),
    .rd_data (ram_rd_data),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .wr_mask (ram_wr_mask)
  );

  // SATURATION FLAG
  // The counts are taken at the RAM write port, behind the accumulator, so the flag adds no stage and no compare to
  // the accumulate loop. A clear writes zeros, which never match.
  logic [7:0] byte_full;
  logic       full_write;
  logic       clear_begin;

  for (genvar b = 0; b < 8; b++) begin : g_full
    assign byte_full[b] = (&ram_wr_data[8*b +: 8]) && ram_wr_mask[8*b];
  end

  assign full_write  = ram_wr_en && |byte_full;
  assign clear_begin = clear_start && !clearing;
  assign saturating  = full_write && !saturated && !clear_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (clear_begin) begin
      saturated <= 1'b0;
    end else if (full_write) begin
      saturated <= 1'b1;
    end
  end

  // REGISTER READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= req_read;
    end
  end

  assign rd_data = ram_rd_data;

  // STATUS
  assign busy = run || req_valid || cur_valid || acc_valid || clearing;

endmodule
