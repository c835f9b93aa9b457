// Read retiming FIFO from the lane clock to the host clock.
module lane_rd_fifo (
  // DRAM SIDE
  input  logic        rclk,
  input  logic        rclk_link_reset_n,
  input  logic        write_valid,
  input  logic [31:0] write_main,
  input  logic [31:0] write_shadow,
  input  logic [7:0]  write_tag,

  // HOST SIDE
  input  logic        hclk,
  input  logic        hclk_link_reset_n,
  input  logic        lane_ready,
  input  logic        rd_pop,
  input  logic        rd_flush,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        rd_idle,
  output logic        rd_error,
  output logic [31:0] rd_shadow,
  output logic [7:0]  rd_tag,
  output logic [3:0]  occupancy,
  output logic        overflow,

  input  logic        scan_en
);

  localparam int DEPTH       = 8;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH   = $clog2(2 * DEPTH);
  localparam int PTR_OFFSET  = ((1 << PTR_WIDTH) - 2 * DEPTH) / 2;
  localparam int OWED_LIMIT  = 7;

  // POINTER CODE
  function automatic logic [PTR_WIDTH-1:0] next_pointer(input logic [PTR_WIDTH-1:0] pointer);
    return (pointer == PTR_WIDTH'(2 * DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] entry_index(input logic [PTR_WIDTH-1:0] pointer);
    return INDEX_WIDTH'((pointer >= PTR_WIDTH'(DEPTH)) ? pointer - PTR_WIDTH'(DEPTH) : pointer);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] pointer);
    logic [PTR_WIDTH-1:0] code;
    code = pointer + PTR_WIDTH'(PTR_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] code;
    for (int bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin
      code[bit_index] = ^(gray >> bit_index);
    end
    return code - PTR_WIDTH'(PTR_OFFSET);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] distance(input logic [PTR_WIDTH-1:0] ahead,
                                                    input logic [PTR_WIDTH-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + PTR_WIDTH'(2 * DEPTH) - behind;
  endfunction

  function automatic logic one_step(input logic [PTR_WIDTH-1:0] old_code,
                                    input logic [PTR_WIDTH-1:0] new_code);
    logic [PTR_WIDTH-1:0] change;
    change = old_code ^ new_code;
    return change != '0 && (change & (change - 1'b1)) == '0;
  endfunction

  localparam logic [PTR_WIDTH-1:0] GRAY_ZERO = to_gray('0);

  // CROSSING POINTERS
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] read_gray;

  // ENTRIES
  logic                   write_enable;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [71:0]            stored [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [71:0] entry_word;

    clock_gate gate (
      .clk     (rclk),
      .enable  (write_enable && write_index == INDEX_WIDTH'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {write_tag, write_shadow, write_main};
    end

    assign stored[entry] = entry_word;
  end

  // WRITE POINTER
  logic [PTR_WIDTH-1:0] write_pointer;
  logic [PTR_WIDTH-1:0] next_write_pointer;
  logic [PTR_WIDTH-1:0] next_write_gray;
  logic [PTR_WIDTH-1:0] read_gray_seen;
  logic [PTR_WIDTH-1:0] read_pointer_seen;
  logic                 full;
  logic                 overflow_toggle;

  sync_2ff #(
    .WIDTH       (PTR_WIDTH),
    .RESET_VALUE (GRAY_ZERO)
  ) read_pointer_sync (
    .clk   (rclk),
    .rst_n (rclk_link_reset_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_index        = entry_index(write_pointer);
  assign read_pointer_seen  = from_gray(read_gray_seen);
  assign full               = distance(write_pointer, read_pointer_seen) == PTR_WIDTH'(DEPTH);
  assign write_enable       = write_valid && !full;
  assign next_write_pointer = next_pointer(write_pointer);
  assign next_write_gray    = to_gray(next_write_pointer);

  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      write_pointer   <= '0;
      write_gray      <= GRAY_ZERO;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= next_write_pointer;
        write_gray    <= next_write_gray;
        assert (one_step(write_gray, next_write_gray));
      end

      // Lost word
      if (write_valid && full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // HOST INPUT REGISTERS
  logic pop_request;
  logic flush_request;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      pop_request   <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      pop_request   <= rd_pop;
      flush_request <= rd_flush;
    end
  end

  // READ POINTER
  logic [PTR_WIDTH-1:0]   read_pointer;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [PTR_WIDTH-1:0]   next_read_pointer;
  logic [PTR_WIDTH-1:0]   next_read_gray;
  logic [PTR_WIDTH-1:0]   write_gray_seen;
  logic [2:0]             owed;
  logic                   not_empty;
  logic                   at_least_two;
  logic                   hold;
  logic                   discard;
  logic                   deliver;
  logic                   miss;
  logic                   advance;

  sync_2ff #(
    .WIDTH       (PTR_WIDTH),
    .RESET_VALUE (GRAY_ZERO)
  ) write_pointer_sync (
    .clk   (hclk),
    .rst_n (hclk_link_reset_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_index        = entry_index(read_pointer);
  assign next_read_pointer = next_pointer(read_pointer);
  assign next_read_gray    = to_gray(next_read_pointer);
  assign not_empty         = write_gray_seen != read_gray;
  assign at_least_two      = not_empty && write_gray_seen != next_read_gray;

  // Discards take the head ahead of a pop in the same cycle
  assign hold    = !lane_ready || flush_request;
  assign discard = not_empty && (hold || owed != '0);
  assign deliver = pop_request && !hold && not_empty && !discard;
  assign miss    = pop_request && !hold && !deliver;
  assign advance = discard || deliver;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      read_pointer <= '0;
      read_gray    <= GRAY_ZERO;
    end else if (advance) begin
      read_pointer <= next_read_pointer;
      read_gray    <= next_read_gray;
      assert (one_step(read_gray, next_read_gray));
    end
  end

  // OWED POPS
  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      owed <= '0;
    end else begin
      if (hold) begin
        owed <= '0;
      end else if (miss && !discard && owed != 3'(OWED_LIMIT)) begin
        owed <= owed + 1'b1;
      end else if (discard && !miss) begin
        owed <= owed - 1'b1;
      end

      // Words arrive one per hclk at most because rclk is the slower clock. An owed pop therefore
      // never finds a second word behind the one it discards.
      assert (!(pop_request && !hold && owed != '0 && at_least_two));
    end
  end

  // OUTPUT REGISTERS
  logic [71:0] head_word;

  assign head_word = stored[read_index];

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      rd_valid  <= 1'b0;
      rd_data   <= '0;
      rd_shadow <= '0;
      rd_tag    <= '0;
    end else begin
      rd_valid  <= deliver;
      rd_data   <= deliver ? head_word[31:0] : '0;
      rd_shadow <= deliver ? head_word[63:32] : '0;
      rd_tag    <= deliver ? head_word[71:64] : '0;
    end
  end

  // OVERFLOW AND ERROR
  logic overflow_seen;
  logic overflow_last;

  sync_2ff overflow_sync (
    .clk   (hclk),
    .rst_n (hclk_link_reset_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  assign overflow = overflow_seen != overflow_last;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      overflow_last <= 1'b0;
      rd_error      <= 1'b1;
      rd_idle       <= 1'b0;
    end else begin
      overflow_last <= overflow_seen;
      rd_error      <= !lane_ready || overflow || (rd_error && !flush_request);
      rd_idle       <= !not_empty && owed == '0 && lane_ready && !rd_error;
    end
  end

  // OCCUPANCY
  logic [PTR_WIDTH-1:0] write_pointer_sample;
  logic [PTR_WIDTH-1:0] read_pointer_sample;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      write_pointer_sample <= '0;
      read_pointer_sample  <= '0;
      occupancy            <= '0;
    end else begin
      write_pointer_sample <= from_gray(write_gray_seen);
      read_pointer_sample  <= read_pointer;
      occupancy            <= 4'(distance(write_pointer_sample, read_pointer_sample));
    end
  end

endmodule
