// Write retiming FIFO from the host clock to the lane clock, with the slot schedule of its words.
module lane_wr_fifo #(
  parameter int DEPTH = 16
) (
  // HOST SIDE
  input  logic        hclk,
  input  logic        hclk_reset_n,
  input  logic        hclk_link_reset_n,
  input  logic        lane_ready,
  input  logic        wr_push,
  input  logic [31:0] wr_data,
  input  logic        wr_phase,
  output logic [4:0]  wr_space,
  output logic        overflow,
  output logic        late,

  // DRAM SIDE
  input  logic        rclk,
  input  logic        rclk_link_reset_n,
  input  logic [3:0]  wr_latency,
  output logic        read_pop,
  output logic [31:0] read_data,

  input  logic        scan_en
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH   = $clog2(2 * DEPTH);
  localparam int PTR_OFFSET  = ((1 << PTR_WIDTH) - 2 * DEPTH) / 2;
  localparam int SLOT_WIDTH  = 6;
  localparam int CODE_WIDTH  = (PTR_WIDTH > SLOT_WIDTH) ? PTR_WIDTH : SLOT_WIDTH;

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

  function automatic logic one_step(input logic [CODE_WIDTH-1:0] old_code,
                                    input logic [CODE_WIDTH-1:0] new_code);
    logic [CODE_WIDTH-1:0] change;
    change = old_code ^ new_code;
    return change != '0 && (change & (change - 1'b1)) == '0;
  endfunction

  // SLOT CODE
  function automatic logic [SLOT_WIDTH-1:0] slot_to_gray(input logic [SLOT_WIDTH-1:0] slot);
    return slot ^ (slot >> 1);
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] slot_from_gray(input logic [SLOT_WIDTH-1:0] gray);
    logic [SLOT_WIDTH-1:0] slot;
    for (int bit_index = 0; bit_index < SLOT_WIDTH; bit_index++) begin
      slot[bit_index] = ^(gray >> bit_index);
    end
    return slot;
  endfunction

  localparam logic [PTR_WIDTH-1:0] GRAY_ZERO = to_gray('0);

  // CROSSING POINTERS AND SLOT COUNT
  logic [PTR_WIDTH-1:0]  write_gray;
  logic [PTR_WIDTH-1:0]  read_gray;
  logic [SLOT_WIDTH-1:0] host_slot_gray;

  // HOST INPUT REGISTERS
  logic        push_request;
  logic [31:0] push_data;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      push_request <= 1'b0;
      push_data    <= '0;
    end else begin
      push_request <= wr_push;
      push_data    <= wr_data;
    end
  end

  // The slot count runs on the host reset alone, so every lane keeps the same count through a reset of its own
  // lane clock. Its phase input therefore takes the same reset.
  logic slot_phase;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= wr_phase;
    end
  end

  // SLOT COUNT
  logic [SLOT_WIDTH-1:0] host_slot;
  logic [SLOT_WIDTH-1:0] next_host_slot;
  logic [SLOT_WIDTH-1:0] next_host_slot_gray;

  assign next_host_slot      = host_slot + 1'b1;
  assign next_host_slot_gray = slot_to_gray(next_host_slot);

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      host_slot      <= '0;
      host_slot_gray <= '0;
    end else if (slot_phase) begin
      host_slot      <= next_host_slot;
      host_slot_gray <= next_host_slot_gray;
      assert (one_step(CODE_WIDTH'(host_slot_gray), CODE_WIDTH'(next_host_slot_gray)));
    end
  end

  // ENTRIES
  logic                   accept;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [SLOT_WIDTH+31:0] stored [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [SLOT_WIDTH+31:0] entry_word;

    clock_gate gate (
      .clk     (hclk),
      .enable  (accept && write_index == INDEX_WIDTH'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {host_slot, push_data};
    end

    assign stored[entry] = entry_word;
  end

  // WRITE POINTER AND SPACE
  logic [PTR_WIDTH-1:0] write_pointer;
  logic [PTR_WIDTH-1:0] next_write_pointer;
  logic [PTR_WIDTH-1:0] next_write_gray;
  logic [PTR_WIDTH-1:0] read_gray_seen;
  logic [PTR_WIDTH-1:0] read_pointer_sample;
  logic [PTR_WIDTH-1:0] used_now;
  logic [PTR_WIDTH-1:0] used_after_push;
  logic [PTR_WIDTH-1:0] space;
  logic [PTR_WIDTH-1:0] next_space;

  sync_2ff #(
    .WIDTH       (PTR_WIDTH),
    .RESET_VALUE (GRAY_ZERO)
  ) read_pointer_sync (
    .clk   (hclk),
    .rst_n (hclk_link_reset_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_index        = entry_index(write_pointer);
  assign next_write_pointer = next_pointer(write_pointer);
  assign next_write_gray    = to_gray(next_write_pointer);
  assign accept             = push_request && lane_ready && space != '0;
  assign overflow           = push_request && lane_ready && space == '0;

  // Both space results are formed ahead of the push decision to keep it off the adders
  assign used_now        = distance(write_pointer, read_pointer_sample);
  assign used_after_push = distance(next_write_pointer, read_pointer_sample);
  assign next_space      = PTR_WIDTH'(DEPTH) - (accept ? used_after_push : used_now);

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      write_pointer       <= '0;
      write_gray          <= GRAY_ZERO;
      read_pointer_sample <= '0;
      space               <= PTR_WIDTH'(DEPTH);
      wr_space            <= '0;
    end else begin
      if (accept) begin
        write_pointer <= next_write_pointer;
        write_gray    <= next_write_gray;
        assert (one_step(CODE_WIDTH'(write_gray), CODE_WIDTH'(next_write_gray)));
      end

      read_pointer_sample <= from_gray(read_gray_seen);
      space               <= next_space;
      wr_space            <= lane_ready ? 5'(next_space) : '0;
    end
  end

  // SLOT COUNT ON THE LANE CLOCK
  logic [SLOT_WIDTH-1:0] host_slot_gray_seen;
  logic [SLOT_WIDTH-1:0] host_slot_seen;
  logic [SLOT_WIDTH-1:0] lane_slot;
  logic                  lane_slot_running;

  // An hclk reset resets the host count at any time, so its synchronizer is held through the link reset, which begins
  // before that change and ends after it. It then passes only samples of the count taken after the change, and the
  // reset's jump to zero is never seen as a step.
  sync_2ff #(
    .WIDTH (SLOT_WIDTH)
  ) slot_sync (
    .clk   (rclk),
    .rst_n (rclk_link_reset_n),
    .d     (host_slot_gray),
    .q     (host_slot_gray_seen)
  );

  assign host_slot_seen = slot_from_gray(host_slot_gray_seen);

  // The lane count follows the host count until it sees the host count step by one. A count held through a host
  // reset would otherwise set the schedule one slot off.
  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      lane_slot         <= host_slot_seen;
      lane_slot_running <= 1'b0;
    end else begin
      lane_slot         <= lane_slot_running ? lane_slot + 1'b1 : host_slot_seen;
      lane_slot_running <= lane_slot_running || host_slot_seen == lane_slot + 1'b1;
    end
  end

  // READ POINTER
  logic [PTR_WIDTH-1:0]   read_pointer;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [PTR_WIDTH-1:0]   next_read_gray;
  logic [PTR_WIDTH-1:0]   write_gray_seen;
  logic                   read_ready;

  sync_2ff #(
    .WIDTH       (PTR_WIDTH),
    .RESET_VALUE (GRAY_ZERO)
  ) write_pointer_sync (
    .clk   (rclk),
    .rst_n (rclk_link_reset_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_index     = entry_index(read_pointer);
  assign read_ready     = write_gray_seen != read_gray;
  assign next_read_gray = to_gray(next_pointer(read_pointer));

  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      read_pointer <= '0;
      read_gray    <= GRAY_ZERO;
    end else if (read_pop) begin
      read_pointer <= next_pointer(read_pointer);
      read_gray    <= next_read_gray;
      assert (one_step(CODE_WIDTH'(read_gray), CODE_WIDTH'(next_read_gray)));
    end
  end

  // SCHEDULE
  logic [SLOT_WIDTH-1:0] head_slot;
  logic [SLOT_WIDTH-1:0] due_slot;
  logic [SLOT_WIDTH-1:0] overdue;
  logic                  popped;
  logic                  late_toggle;

  // Slots at most 31 behind the due slot count as due
  assign {head_slot, read_data} = stored[read_index];
  assign due_slot               = lane_slot - SLOT_WIDTH'(wr_latency);
  assign overdue                = due_slot - head_slot;
  assign read_pop               = read_ready && !overdue[SLOT_WIDTH-1];

  // A word that only waited behind the word before it is not late
  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      popped      <= 1'b0;
      late_toggle <= 1'b0;
    end else begin
      popped <= read_pop;
      if (read_pop && !popped && overdue != '0) begin
        late_toggle <= !late_toggle;
      end
    end
  end

  // LATE WORDS ON THE HOST CLOCK
  logic late_seen;
  logic late_last;

  sync_2ff late_sync (
    .clk   (hclk),
    .rst_n (hclk_link_reset_n),
    .d     (late_toggle),
    .q     (late_seen)
  );

  assign late = late_seen != late_last;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      late_last <= 1'b0;
    end else begin
      late_last <= late_seen;
    end
  end

endmodule
