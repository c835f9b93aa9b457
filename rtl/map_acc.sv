// Pass-count accumulator for one eye map, held in 128x64 register files.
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
`ifdef MDB_C16
  input  logic        rd_file,
`endif
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // COUNT WIDTHS
`ifdef MDB_C16
  localparam int COUNT_BITS = 16;
  localparam int ADD_BITS   = 4;   // a point adds 0 to 8
`else
  localparam int COUNT_BITS = 8;
  localparam int ADD_BITS   = 8;
`endif
  localparam int POINT_BITS = 4 * COUNT_BITS;
  localparam int WORD_BITS  = 2 * POINT_BITS;

  // REQUEST STAGE
  logic        point_take;
  logic        req_valid;
  logic        req_read;
  logic [6:0]  req_word;
  logic        req_half;
  logic [4*ADD_BITS-1:0] req_counts;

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
`ifdef MDB_C16
  // The read also loads the half, which picks the register file of its data two cycles later.
  always_ff @(posedge clk) begin
    if (point_take) begin
      req_word   <= {point[7:5], point[4:1]};
      req_half   <= point[0];
      req_counts <= {point_counts[27:24], point_counts[19:16], point_counts[11:8], point_counts[3:0]};
    end else if (rd_req) begin
      req_word <= rd_word;
      req_half <= rd_file;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (point_take) begin
      req_word   <= {point[7:5], point[4:1]};
      req_half   <= point[0];
      req_counts <= point_counts;
    end else if (rd_req) begin
      req_word <= rd_word;
    end
  end
`endif

  // RAM READ STAGE
  logic        cur_valid;
  logic [6:0]  cur_word;
  logic        cur_half;
  logic [4*ADD_BITS-1:0] cur_counts;
  logic        use_ram;
  logic        use_acc;       // previous request, same word
  logic        use_wb;        // request two back, same word
  logic        acc_valid;
  logic [6:0]  acc_word;
  logic        acc_half;
  logic [WORD_BITS-1:0] acc_data;
  logic [WORD_BITS-1:0] wb_data;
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

`ifdef MDB_C16
  // The point select joins the forwarding selects, one set for each half, so that the RAM data meets one AND-OR
  // level before the adds.
  logic [1:0]  point_ram;
  logic [1:0]  point_acc;
  logic [1:0]  point_wb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_ram <= '0;
      point_acc <= '0;
      point_wb  <= '0;
    end else begin
      point_ram <= {2{!hit_acc && !hit_wb}} & {req_half, !req_half};
      point_acc <= {2{hit_acc}} & {req_half, !req_half};
      point_wb  <= {2{!hit_acc && hit_wb}} & {req_half, !req_half};
    end
  end
`endif

  always_ff @(posedge clk) begin
    cur_word   <= req_word;
    cur_half   <= req_half;
    cur_counts <= req_counts;
  end

  // FORWARD AND ADD
  logic [WORD_BITS-1:0]  ram_rd_data;
  logic [WORD_BITS-1:0]  base_data;
  logic [POINT_BITS-1:0] base_half;
  logic [POINT_BITS-1:0] sum_half;

  assign base_data = ({WORD_BITS{use_ram}} & ram_rd_data)
                   | ({WORD_BITS{use_acc}} & acc_data)
                   | ({WORD_BITS{use_wb}}  & wb_data);
`ifdef MDB_C16
  assign base_half = ({64{point_ram[0]}} & ram_rd_data[63:0])
                   | ({64{point_ram[1]}} & ram_rd_data[127:64])
                   | ({64{point_acc[0]}} & acc_data[63:0])
                   | ({64{point_acc[1]}} & acc_data[127:64])
                   | ({64{point_wb[0]}}  & wb_data[63:0])
                   | ({64{point_wb[1]}}  & wb_data[127:64]);

  // The high twelve bits are incremented and tested for all ones beside the low adder, and the low carry then
  // picks the high bits and saturates the low ones, so the loop holds a 4-bit carry and one select. The increment
  // looks ahead by nibbles, so that no carry ripples through the twelve bits.
  for (genvar dq = 0; dq < 4; dq++) begin : g_add
    logic [3:0]  base_low;
    logic [11:0] base_high;
    logic [4:0]  low_total;
    logic [2:0]  nibble_full;
    logic [2:0]  nibble_carry;
    logic [11:0] high_next;
    logic        high_full;
    logic [11:0] high_carried;

    assign base_low  = base_half[16*dq +: 4];
    assign base_high = base_half[16*dq + 4 +: 12];
    assign low_total = {1'b0, base_low} + {1'b0, cur_counts[4*dq +: 4]};

    for (genvar n = 0; n < 3; n++) begin : g_nibble
      assign nibble_full[n]      = &base_high[4*n +: 4];
      assign high_next[4*n +: 4] = base_high[4*n +: 4] + {3'b000, nibble_carry[n]};
    end

    assign nibble_carry[0] = 1'b1;
    assign nibble_carry[1] = nibble_full[0];
    assign nibble_carry[2] = nibble_full[0] && nibble_full[1];
    assign high_full       = &nibble_full;
    assign high_carried    = high_next | {12{high_full}};

    assign sum_half[16*dq + 4 +: 12] = low_total[4] ? high_carried : base_high;
    assign sum_half[16*dq +: 4]      = low_total[3:0] | {4{low_total[4] && high_full}};
  end
`else
  assign base_half = cur_half ? base_data[WORD_BITS-1:POINT_BITS] : base_data[POINT_BITS-1:0];

  for (genvar dq = 0; dq < 4; dq++) begin : g_add
    logic [8:0] total;

    assign total = {1'b0, base_half[8*dq +: 8]} + {1'b0, cur_counts[8*dq +: 8]};
    assign sum_half[8*dq +: 8] = total[8] ? 8'hff : total[7:0];
  end
`endif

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
    acc_data <= cur_half ? {sum_half, base_data[POINT_BITS-1:0]} : {base_data[WORD_BITS-1:POINT_BITS], sum_half};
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
`ifdef MDB_C16
  // Even shadow codes sit in the even register file, odd ones in the odd. Each file writes whole words, and its
  // write enable takes the place of the half mask.
  logic [1:0]           ram_wr_en;
  logic [6:0]           ram_wr_addr;
  logic [WORD_BITS-1:0] ram_wr_data;

  assign ram_wr_en   = {2{clearing}} | ({2{acc_valid}} & {acc_half, !acc_half});
  assign ram_wr_addr = clearing ? clear_word : acc_word;
  assign ram_wr_data = clearing ? '0 : acc_data;

  map_ram u_ram_even (
    .clk     (clk),
    .rd_en   (req_valid || req_read),
    .rd_addr (req_word),
    .rd_data (ram_rd_data[63:0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[63:0]),
    .wr_mask ('1)
  );

  map_ram u_ram_odd (
    .clk     (clk),
    .rd_en   (req_valid || req_read),
    .rd_addr (req_word),
    .rd_data (ram_rd_data[127:64]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data[127:64]),
    .wr_mask ('1)
  );
`else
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
`endif

  // SATURATION FLAG
  // The counts are taken at the RAM write port, behind the accumulator, so the flag adds no stage and no compare to
  // the accumulate loop. A clear writes zeros, which never match.
`ifdef MDB_C16
  logic [7:0] count_full;
`else
  logic [7:0] byte_full;
`endif
  logic       full_write;
  logic       clear_begin;

`ifdef MDB_C16
  for (genvar c = 0; c < 8; c++) begin : g_full
    assign count_full[c] = (&ram_wr_data[16*c +: 16]) && ram_wr_en[c/4];
  end

  assign full_write  = |count_full;
`else
  for (genvar b = 0; b < 8; b++) begin : g_full
    assign byte_full[b] = (&ram_wr_data[8*b +: 8]) && ram_wr_mask[8*b];
  end

  assign full_write  = ram_wr_en && |byte_full;
`endif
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

`ifdef MDB_C16
  // A map is read only while stopped with its pipeline empty, so the point selects pass the RAM word of the
  // register file that the read loaded into the half.
  assign rd_data = base_half;
`else
  assign rd_data = ram_rd_data;
`endif

  // STATUS
  assign busy = run || req_valid || cur_valid || acc_valid || clearing;

endmodule
