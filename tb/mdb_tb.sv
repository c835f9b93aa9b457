`timescale 1ns/1ps

module mdb_tb;
  import mdb_model_pkg::*;

  // RUN CONTROL
  string       test_name;
  int          errors;
  int          reported;
  longint      checks;
  bit          judging;                // outputs are judged once the first reset has acted
  real         watchdog_ns;
  logic [63:0] run_seed;
  longint      hcycle;                 // hclk cycle in progress
  bit          map_known [6];          // the map model holds every point the map took

  // CLOCKS AND RESETS
  logic        hclk;
  logic        rclk [4];
  logic        fclk;
  logic        hrst_n;
  logic        rrst_n [4];
  logic        ahb_hresetn;

  // HOST PHY
  logic [63:0] host_wr_data;
  logic [63:0] host_wr_shadow;
  logic        host_wr_valid;
  logic        host_wr_rank;
  logic        host_rd_req;
  logic        host_rd_rank;
  logic [63:0] host_rd_data;
  logic        host_rd_valid;
  logic [47:0] host_dly_code;
  logic [4:0]  host_shadow_code;
  logic [2:0]  host_vref_step;

  // DRAM PHY
  logic [31:0] dram_rd_data [4];
  logic [31:0] dram_rd_shadow [4];
  logic        dram_rd_valid [4];
  logic [31:0] dram_wr_data [4];
  logic        dram_wr_valid [4];
  logic [23:0] dram_dly_code [4];
  logic [4:0]  dram_shadow_code [4];
  logic [2:0]  dram_vref_step [4];

  // LOOPBACK AND TRAINING BUS
  logic [143:0] lbt_in;
  logic [143:0] lbt_out;

  // AHB-LITE
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic        hready_hold;            // another slave stretching its data phase

  assign ahb_hready = hready_hold ? 1'b0 : ahb_hreadyout;

  // SCAN
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

`ifdef MDB_C16
  mdb_core_c16 dut (
`else
  mdb_core dut (
`endif
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .rclk0             (rclk[0]),
    .rclk1             (rclk[1]),
    .rclk2             (rclk[2]),
    .rclk3             (rclk[3]),
    .rrst0_n           (rrst_n[0]),
    .rrst1_n           (rrst_n[1]),
    .rrst2_n           (rrst_n[2]),
    .rrst3_n           (rrst_n[3]),
    .fclk              (fclk),
    .host_wr_data      (host_wr_data),
    .host_wr_shadow    (host_wr_shadow),
    .host_wr_valid     (host_wr_valid),
    .host_wr_rank      (host_wr_rank),
    .host_rd_req       (host_rd_req),
    .host_rd_rank      (host_rd_rank),
    .host_rd_data      (host_rd_data),
    .host_rd_valid     (host_rd_valid),
    .host_dly_code     (host_dly_code),
    .host_shadow_code  (host_shadow_code),
    .host_vref_step    (host_vref_step),
    .dram0_rd_data     (dram_rd_data[0]),
    .dram0_rd_shadow   (dram_rd_shadow[0]),
    .dram0_rd_valid    (dram_rd_valid[0]),
    .dram0_wr_data     (dram_wr_data[0]),
    .dram0_wr_valid    (dram_wr_valid[0]),
    .dram0_dly_code    (dram_dly_code[0]),
    .dram0_shadow_code (dram_shadow_code[0]),
    .dram0_vref_step   (dram_vref_step[0]),
    .dram1_rd_data     (dram_rd_data[1]),
    .dram1_rd_shadow   (dram_rd_shadow[1]),
    .dram1_rd_valid    (dram_rd_valid[1]),
    .dram1_wr_data     (dram_wr_data[1]),
    .dram1_wr_valid    (dram_wr_valid[1]),
    .dram1_dly_code    (dram_dly_code[1]),
    .dram1_shadow_code (dram_shadow_code[1]),
    .dram1_vref_step   (dram_vref_step[1]),
    .dram2_rd_data     (dram_rd_data[2]),
    .dram2_rd_shadow   (dram_rd_shadow[2]),
    .dram2_rd_valid    (dram_rd_valid[2]),
    .dram2_wr_data     (dram_wr_data[2]),
    .dram2_wr_valid    (dram_wr_valid[2]),
    .dram2_dly_code    (dram_dly_code[2]),
    .dram2_shadow_code (dram_shadow_code[2]),
    .dram2_vref_step   (dram_vref_step[2]),
    .dram3_rd_data     (dram_rd_data[3]),
    .dram3_rd_shadow   (dram_rd_shadow[3]),
    .dram3_rd_valid    (dram_rd_valid[3]),
    .dram3_wr_data     (dram_wr_data[3]),
    .dram3_wr_valid    (dram_wr_valid[3]),
    .dram3_dly_code    (dram_dly_code[3]),
    .dram3_shadow_code (dram_shadow_code[3]),
    .dram3_vref_step   (dram_vref_step[3]),
    .lbt_in            (lbt_in),
    .lbt_out           (lbt_out),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // MODELS
  mdb_reg_model     regs;
  mdb_map_model     maps;
  mdb_counter_model counters;
  mdb_write_schedule sched;
  mdb_rc_record     host_record;
  mdb_rc_record     dram_record [4];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("BENCH FAIL %s: hclk cycle %0d, %0.3f ns: %s", test_name, hcycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: hclk cycle %0d: %s", test_name, hcycle, message);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  //==========================================================================================================
  // CLOCK SOURCES
  //==========================================================================================================

  real hclk_period;
  real rclk_period;
  real fclk_period;
  real fclk_phase;
  real rclk_phase [4];
  real wander_amp [4];
  real wander_cycle [4];
  real shift_base [4];                 // slow phase move of each rclk, ns
  real shift_start [4];
  real shift_rate [4];
  real shift_target [4];
  real rclk_dev [4];                   // deviation of the last rclk edge from its nominal place, ns
  bit  clocks_run = 1'b0;
  bit  rclk_hold;                      // DRAM-side clocks stop while only registers are read

  // Phase wander is a triangle around the nominal edge, so the lanes stay mesochronous on average.
  function automatic real wander(int k, real t);
    real x;
    if (wander_amp[k] == 0.0 || wander_cycle[k] <= 0.0)
      return 0.0;
    x = t / wander_cycle[k];
    x = x - $floor(x);
    return wander_amp[k] * ((x < 0.5) ? (4.0 * x - 1.0) : (3.0 - 4.0 * x));
  endfunction

  // A phase move runs at a constant rate to its target and stays there.
  function automatic real phase_shift(int k, real t);
    real x;
    if (t <= shift_start[k] || shift_rate[k] == 0.0)
      return shift_base[k];
    x = shift_base[k] + shift_rate[k] * (t - shift_start[k]);
    if ((shift_rate[k] > 0.0 && x > shift_target[k]) || (shift_rate[k] < 0.0 && x < shift_target[k]))
      x = shift_target[k];
    return x;
  endfunction

  function automatic void move_phase(int k, real target, real rate);
    shift_base[k] = phase_shift(k, $realtime);
    shift_start[k] = $realtime;
    shift_target[k] = target;
    shift_rate[k] = (target < shift_base[k]) ? -rate : rate;
  endfunction

  initial begin : hclk_source
    longint edge_index;
    real    next_edge;
    hclk = 1'b0;
    wait (clocks_run);
    edge_index = 0;
    forever begin
      edge_index++;
      next_edge = real'(edge_index) * hclk_period / 2.0;
      #(next_edge - $realtime);
      hclk = ~hclk;
    end
  end

  initial begin : fclk_source
    longint edge_index;
    real    next_edge;
    fclk = 1'b0;
    wait (clocks_run);
    edge_index = 0;
    forever begin
      edge_index++;
      next_edge = fclk_phase + real'(edge_index) * fclk_period / 2.0;
      #(next_edge - $realtime);
      fclk = ~fclk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : rclk_source
    initial begin
      longint edge_index;
      real    nominal;
      real    next_edge;
      real    half;
      rclk[k] = 1'b0;
      wait (clocks_run);
      edge_index = 0;
      forever begin
        // a held clock stops low and restarts on the next rising edge of its own schedule
        // a stopped rclk loses the phase that its write slots were aligned to
        if (rclk_hold && rclk[k] == 1'b0) begin
          sched.lost[k] = 1'b1;
          wait (!rclk_hold);
          half = rclk_period / 2.0;
          edge_index = longint'($floor(($realtime - rclk_phase[k]) / half));
          if (edge_index % 2 == 1)
            edge_index++;
        end
        edge_index++;
        nominal = rclk_phase[k] + real'(edge_index) * rclk_period / 2.0;
        next_edge = nominal + wander(k, nominal) + phase_shift(k, nominal);
        if (next_edge < $realtime + 0.05)
          next_edge = $realtime + 0.05;
        #(next_edge - $realtime);
        rclk_dev[k] = next_edge - rclk_phase[k] - real'(edge_index) * rclk_period / 2.0;
        rclk[k] = ~rclk[k];
      end
    end
  end

  //==========================================================================================================
  // PHY STIMULUS SETTINGS
  //==========================================================================================================

  int host_eye_lo [8];
  int host_eye_hi [8];
  int dram_eye_lo [4][4];
  int dram_eye_hi [4][4];
  int phy_eval_vref;                   // Vref row where the eye is widest
  int flip_mode;                       // further UIs flipped in a DQ outside the eye
  logic [7:0] flip_pattern;            // UIs flipped outside the eye in flip mode 4
  bit noise;                           // random flips inside the eye as well

  // UI 0 always flips outside the eye, so every word tagged there mismatches after any bit-slip.
  function automatic logic [7:0] dq_flips(bit fails, logic [63:0] rnd);
    if (!fails)
      return noise ? (rnd[23:16] & rnd[31:24] & rnd[39:32]) : 8'h00;
    case (flip_mode)
      0:       return 8'h01;
      1:       return 8'h01 | (rnd[7:0] & rnd[15:8]);
      2:       return 8'h01 | rnd[7:0];
      4:       return flip_pattern;
      default: return 8'hFF;
    endcase
  endfunction

  //==========================================================================================================
  // HCLK DOMAIN STATE
  //==========================================================================================================

  real    hedge_time;                  // time of the last rising edge
  int     h_release;                   // rising edges since hrst_n rose
  bit     h_reset_edge;                // the last rising edge reset the hclk flops
  bit     h_fall;                      // hrst_n fell in the cycle in progress
  longint h_last_reset_cycle;

  always @(negedge hrst_n)
    h_fall = 1'b1;

  // HOST WRITE TRAFFIC
  typedef enum int {WR_OFF, WR_PATTERN, WR_ONE_RANK, WR_RANDOM, WR_BURSTS, WR_MIX} wr_mode_e;

  wr_mode_e    wr_mode;
  bit          wr_rank_on [2];         // pattern: ranks that use their slots
  int          wr_one_rank;
  int          wr_random_pct;
  bit          wr_late_ok [4];         // the drift may pass the early margin, so words may leave late
  bit          wr_drop_ok [2];         // the top may drop words of the rank
  logic [1:0]  wr_lose_mask [2];       // lanes of the rank that may lose new words
  longint      wr_directed_cycle;      // extra writes from this cycle on
  int          wr_directed_rank;
  int          wr_directed_words;
  int          wr_directed_step;
  longint      wr_last_cycle [2];

  // write bursts: one word per slot and rank, gaps of 1, 2 and many slots
  int          wb_left [2];            // words left in the burst
  int          wb_gap [2];             // slots left in the gap
  int          wb_turn [2];
  int          wb_cycle [2];           // slot cycle of the rank's word in this slot, -1 for none
  int          wb_max_len;

  // mixed writes: runs at gaps of 1, 2, 3 and 5 hclk, and isolated words
  int          mix_rank;
  int          mix_gap;
  int          mix_left;
  int          mix_wait;

  // WRITE SCOREBOARD
  localparam int WQ = 16384;

  logic [63:0] wq_data [2][WQ];
  longint      wq_cycle [2][WQ];
  longint      wq_slot [2][WQ];        // write slot of the host cycle
  int          wq_pos [2][WQ];         // 1 in the second cycle of its slot
  int          wq_wr_latency [2][WQ][2]; // per lane, wr_latency when the word was written
  real         wq_time [2][WQ];        // hclk edge that ends the host cycle
  longint      wq_lag [2][WQ][2];      // per lane, rclk behind the schedule
  real         wq_lat [2][WQ][2];
  real         wq_dev [2][WQ][2];
  bit          wq_drop_ok [2][WQ];
  logic [1:0]  wq_lose [2][WQ];
  logic [1:0]  wq_sent [2][WQ];
  int          wq_epoch [2][WQ];
  longint      wq_head [2];
  longint      wq_base [2];
  longint      wq_ptr [4];
  logic [31:0] wq_prev [4];            // stream word of the last cycle, zero when no word left
  longint      wq_last_emit [4];
  bit          ws_hold [4];            // the last cycle showed a tail that the next word would also show
  logic [31:0] ws_hold_data [4];
  real         ws_hold_start [4];
  real         ws_hold_dev [4];
  longint      ws_tails [4];
  longint      ws_last_tail [4];
  bit          wr_quiet [4];           // the cycle in progress started in link reset
  real         r_start_time [4];       // rclk edge that started the cycle in progress
  real         r_start_dev [4];
  int          drop_epoch;
  longint      bench_drops;            // words dropped whole since WR_DROPS was last cleared
  longint      lane_words_out [4];
  logic [31:0] slip_before [4];        // LANE_SLIP before an hclk reset
  longint      slip_grace [4];         // rclk cycle until which the old write slip may still apply

  // SHORT RESETS AT THE SLOT COUNT WRAP
  bit          wrap_watch [4];         // words of the lane are judged against the latency rule
  longint      wrap_from [4];          // host cycle of the reset that opened the watch
  int          wrap_words [4];         // words judged since that reset
  real         wrap_low [4];           // d range of those words, rclk
  real         wrap_high [4];
  string       wrap_place [4];         // placement of that reset, for messages
  longint      wrap_judged [4];
  real         wrap_d_min [4];
  real         wrap_d_max [4];

  // HOST HISTORY
  logic [7:0]  host_point_hist [64];
  logic [47:0] host_dly_hist [64];
  longint      drv_cycle [64];
  bit          drv_wr_valid [64];
  int          drv_wr_rank [64];
  logic [63:0] drv_wr_data [64];
  logic [63:0] drv_wr_shadow [64];

  // READ REQUESTS
  typedef enum int {RQ_STRICT, RQ_MAYBE, RQ_LOOSE, RQ_INVALID} rq_mode_e;
  localparam int SLOTS = 256;

  longint slot_cycle [SLOTS];
  int     slot_rank [SLOTS];
  longint slot_word [SLOTS];
  int     slot_mode [SLOTS];
  real    slot_capture [SLOTS];
  longint slot_last [2];
  bit     rd_pattern;                  // ranks take turns every two hclk
  int     rd_release [2];              // release latency in hclk
  bit     rd_strict [2];
  int     rd_early [2];                // requests still to be made too early
  int     rd_early_cycles;
  bit     rd_suppress [2];             // no requests: the PHY overruns the read FIFO
  int     rank_owed [2];               // pops owed by both lanes of an idle rank
  bit     rd_train [2];                // a burst of four is requested in four consecutive cycles
  int     rd_pairs [2];                // bursts whose last word is requested early and again on time
  longint rd_burst_first [2];
  bit     rd_burst_fresh [2];
  real    capture_guard;               // capture edges this close before an hclk edge are requested a cycle later
  longint guarded;

  longint req_cycle [32];
  bit     req_valid [32];
  bit     req_taken [32];
  int     req_rank [32];
  longint req_word [32];
  int     req_mode [32];
  real    req_capture [32];
  longint rank_last_word [2];
  longint bench_underflows;
  real    max_latency;
  longint rd_words [2];
  longint rd_invalid_words;

  // LOOPBACK HISTORY
  logic [143:0] lbt_hist [8];
  bit           lbt_taken [8];

  // MAP SATURATION
  localparam logic [7:0] SAT_POINT = {3'd2, 5'd6};

  longint      sat_write [6][8];       // map write cycles of points that wrote a count of 255
  bit          sat_bit [6];            // MAP_STATUS saturated bits in the cycle in progress
  bit          sat_status;             // STATUS.map_saturated in the cycle in progress
  longint      sat_rise [6];           // map write cycle of the last rise of each bit
  longint      sat_w1c_cycle;          // first cycle cleared by a W1C whose start the bench planned
  bit          sat_known;              // STATUS.map_saturated follows the model
  bit          sat_write_open;         // a W1C of STATUS.map_saturated is crossing at an unknown cycle
  longint      sat_write_from;
  logic [6:0]  sat_hist [64];          // {STATUS.map_saturated, saturated bits} by hclk cycle
  bit          irq_hist [64];          // hclk interrupt register by hclk cycle
  bit          irq_known [64];
  int          start_offset;           // hclk cycles from an address phase to the start of its access
  real         start_phase;            // phase of that address phase after the last rising hclk edge

`ifdef MDB_C16
  // DERIVATIVE MAPS
  // Full mismatch adds 8 to a host count and 4 to a lane count in each point, so 8,160 host words, or 8,160 words
  // of a rank with their two points in each lane, raise a count by 65,280. The 255 that the base adds for its
  // saturation checks then ends at 65,535.
  localparam int RAISE_WORDS   = (COUNT_MAX - 255) / 8;
  localparam int SATURATE_HCLK = 16500;  // 16,384 lane points of 4 from zero, one a cycle

  int          host_fill_left;         // host words of full mismatch still to write
  bit          host_raise;             // saturate_at_access raises the host maps first
  longint      point_cycle [6][2];     // map write cycles of the last two points, newest in [1]
  logic [7:0]  point_last [6][2];
  longint      point_pairs [6][8];     // by PAIR_NAMES
  longint      host_clean_cycle;       // the host word of this cycle mismatches nowhere
  localparam int ALONE_ROUNDS  = 1;      // rounds of lane maps saturated one at a time
`else
  localparam int ALONE_ROUNDS  = 6;      // two with every DQ failing, then each DQ alone
`endif

  // THROUGHPUT WINDOW
  longint fig_start;
  longint fig_end;
  longint fig_wr_words;
  longint fig_rd_words;
  longint fig_points [6];

  function automatic bit in_window(longint c);
    return c >= fig_start && c < fig_end;
  endfunction

  // HOST CODES
  localparam int HRC_OFF      = 0;
  localparam int HRC_ARMED    = 1;
  localparam int HRC_RUN      = 2;
  localparam int HRC_STOPPING = 3;

  logic [55:0] hcq [8];                // host code states written, in order
  logic [55:0] hcq_base;
  int          hcq_count;
  int          hcq_pos;                // states already seen on the ports
  int          hcq_open;               // writes not yet answered
  int          hrc_state;
  logic [7:0]  hrc_point;
  logic [47:0] hrc_dly;
  int          hrc_hold;
  bit          hrc_ended;
  int          hrc_sweeps;
  int          hrc_steps;              // code steps checked
  int          rc_end_slack;           // hclk allowed after the 64-cycle wait
  int          hrc_end_hold;           // longest hold of the last point seen
  int          rc_eval;                // RC_CTRL.eval_vref from the write that sets it

  function automatic logic [55:0] host_code_expected();
    return {regs.host_dly_codes(), point_of(regs.host_point)};
  endfunction

  function automatic logic [47:0] host_step(logic [47:0] dly);
    logic [47:0] next;
    for (int d = 0; d < 8; d++)
      next[6*d +: 6] = host_record.next_code(d, dly[6*d +: 6]);
    return next;
  endfunction

  function automatic logic [23:0] dram_step(int k, logic [23:0] dly);
    logic [23:0] next;
    for (int d = 0; d < 4; d++)
      next[6*d +: 6] = dram_record[k].next_code(d, dly[6*d +: 6]);
    return next;
  endfunction

  // Checks one hclk cycle of the host code outputs while the sequencer owns them.
  function automatic void host_sequencer_check(logic [7:0] point, logic [47:0] dly);
    int dwell;
    bit stopping;
    logic [47:0] predicted;
    dwell = regs.dwell();
    stopping = (hrc_state == HRC_STOPPING);
    if (hrc_state == HRC_ARMED) begin
      if (point == hrc_point && dly == hrc_dly)
        return;
      if (point == 8'd0 && dly == hrc_dly) begin
        hrc_state = HRC_RUN;
        hrc_point = 8'd0;
        hrc_hold = 1;
        hrc_ended = 1'b0;
        host_record.clear();
      end
      else
        fail($sformatf("host codes changed to point %02h dly %012h before the sweep started at point 0", point, dly));
      return;
    end
    if (point == hrc_point && dly == hrc_dly) begin
      hrc_hold++;
      if (!stopping && hrc_point != 8'd255 && hrc_hold > dwell)
        fail($sformatf("host point %02h held %0d hclk, dwell is %0d", hrc_point, hrc_hold, dwell));
      if (!stopping && hrc_point == 8'd255 && hrc_hold > dwell + 64 + rc_end_slack)
        fail($sformatf("host sweep end: last point held %0d hclk, expected dwell %0d + 64 (+%0d)", hrc_hold, dwell, rc_end_slack));
      return;
    end
    if (dly != hrc_dly) begin
      predicted = host_step(hrc_dly);
      if (hrc_point != 8'd255 || hrc_ended)
        fail($sformatf("host delay codes changed at point %02h, not at a sweep end", hrc_point));
      else if (hrc_hold < dwell + 64)
        fail($sformatf("host delay step after %0d hclk on the last point, before dwell %0d + 64", hrc_hold, dwell));
      if (dly != predicted)
        fail($sformatf("host delay step: expected %012h from %012h, seen %012h", predicted, hrc_dly, dly));
      hrc_steps++;
      hrc_sweeps++;
      hrc_ended = 1'b1;
      hrc_dly = dly;
      if (hrc_hold > hrc_end_hold)
        hrc_end_hold = hrc_hold;
      if (point == hrc_point) begin
        hrc_hold++;
        return;
      end
    end
    if (hrc_point == 8'd255) begin
      if (!hrc_ended) begin
        predicted = host_step(hrc_dly);
        if (predicted != hrc_dly)
          fail($sformatf("host sweep ended without the code step: expected %012h, codes stay %012h", predicted, hrc_dly));
        if (hrc_hold < dwell + 64)
          fail($sformatf("host sweep restarted %0d hclk into the last point, before dwell %0d + 64", hrc_hold, dwell));
        hrc_steps++;
        hrc_sweeps++;
      end
      if (hrc_hold > hrc_end_hold)
        hrc_end_hold = hrc_hold;
      if (point != 8'd0)
        fail($sformatf("host sweep restarted at point %02h, not 0", point));
      host_record.clear();
    end
    else begin
      if (point != hrc_point + 8'd1)
        fail($sformatf("host point went from %02h to %02h", hrc_point, point));
      else if (hrc_hold != dwell && !stopping)
        fail($sformatf("host point %02h held %0d hclk, dwell is %0d", hrc_point, hrc_hold, dwell));
    end
    hrc_point = point;
    hrc_hold = 1;
    hrc_ended = 1'b0;
  endfunction

  //==========================================================================================================
  // HOST DRIVER (falling hclk edge: drives the inputs of the cycle in progress)
  //==========================================================================================================

  function automatic logic [63:0] host_shadow_for(logic [63:0] data, longint c);
    int          latency;
    logic [7:0]  point;
    logic [47:0] dly;
    logic [63:0] flips;
    logic [63:0] rnd;
    latency = regs.host_latency();
    if (latency == 0) begin
      point = {host_vref_step, host_shadow_code};
      dly = host_dly_code;
    end
    else begin
      point = host_point_hist[(c - latency) & 63];
      dly = host_dly_hist[(c - latency) & 63];
    end
    for (int d = 0; d < 8; d++) begin
      rnd = random64();
      flips[8*d +: 8] = dq_flips(eye_fail(host_eye_lo[d], host_eye_hi[d], phy_eval_vref, point, dly[6*d +: 6]), rnd);
    end
    return data ^ flips;
  endfunction

  // Each rank of a burst writes one word in a slot, so the burst leaves its lanes on consecutive rclk.
  // Slot positions are drawn, and the ranks share a slot in its two cycles.
  function automatic void burst_slot();
    int first;
    for (int q = 0; q < 2; q++) begin
      wb_cycle[q] = -1;
      if (wb_gap[q] > 0)
        wb_gap[q]--;
      else begin
        wb_cycle[q] = 0;
        wb_left[q]--;
        if (wb_left[q] <= 0) begin
          wb_gap[q] = (wb_turn[q] % 3 == 0) ? 1 : ((wb_turn[q] % 3 == 1) ? 2 : 14);
          wb_turn[q]++;
          wb_left[q] = int'($urandom_range(1, wb_max_len));
        end
      end
    end
    first = int'($urandom_range(0, 1));
    if (wb_cycle[0] == 0 && wb_cycle[1] == 0)
      wb_cycle[first ^ 1] = 1;
    else
      for (int q = 0; q < 2; q++)
        if (wb_cycle[q] == 0)
          wb_cycle[q] = first;
  endfunction

  // Runs of 2 to 16 words to one rank at gaps of 1, 2, 3 or 5 hclk, and isolated words.
  function automatic void mix_step(output bit valid, output int rank);
    int choice;
    valid = 1'b0;
    rank = mix_rank;
    if (mix_wait > 0) begin
      mix_wait--;
      return;
    end
    if (mix_left == 0) begin
      choice = int'($urandom_range(0, 9));
      mix_rank = int'($urandom_range(0, 1));
      if (choice < 2) begin
        mix_gap = 0;
        mix_left = 1;
      end
      else begin
        mix_gap = (choice < 4) ? 1 : ((choice < 6) ? 2 : ((choice < 8) ? 3 : 5));
        mix_left = int'((mix_gap == 1) ? $urandom_range(2, 10) : $urandom_range(3, 16));
      end
    end
    valid = 1'b1;
    rank = mix_rank;
    mix_left--;
    if (mix_left > 0)
      mix_wait = mix_gap - 1;
    else if (mix_gap == 0)
      mix_wait = int'($urandom_range(24, 40));
    else
      mix_wait = mix_gap - 1 + int'($urandom_range(0, 8));
  endfunction

  function automatic void host_write_choice(longint c, output bit valid, output int rank);
    int position;
    valid = 1'b0;
    rank = int'($urandom_range(0, 1));
    case (wr_mode)
      WR_PATTERN: begin
        rank = int'((c >> 1) & 1);
        valid = wr_rank_on[rank];
      end
      WR_ONE_RANK: begin
        rank = wr_one_rank;
        valid = 1'b1;
      end
      WR_RANDOM:
        valid = ($urandom_range(0, 99) < wr_random_pct);
      WR_BURSTS: begin
        position = int'((c - h_last_reset_cycle - 1) & 1);
        if (position == 0)
          burst_slot();
        for (int q = 0; q < 2; q++)
          if (wb_cycle[q] == position) begin
            valid = 1'b1;
            rank = q;
          end
      end
      WR_MIX:
        mix_step(valid, rank);
      default: ;
    endcase
`ifdef MDB_C16
    if (host_fill_left > 0) begin
      valid = 1'b1;
      rank = int'((c >> 1) & 1);
      host_fill_left--;
    end
`endif
    if (c >= wr_directed_cycle && c < wr_directed_cycle + wr_directed_step * wr_directed_words &&
        (c - wr_directed_cycle) % wr_directed_step == 0) begin
      valid = 1'b1;
      rank = wr_directed_rank;
    end
  endfunction

  always @(negedge hclk) begin : host_driver
    longint      c;
    int          i;
    bit          valid;
    int          rank;
    logic [63:0] data;
    c = hcycle;
    i = int'(c & 63);
    host_write_choice(c, valid, rank);
    data = random64();
    drv_cycle[i] = c;
    drv_wr_valid[i] = valid;
    drv_wr_rank[i] = rank;
    drv_wr_data[i] = data;
    drv_wr_shadow[i] = host_shadow_for(data, c);
`ifdef MDB_C16
    if (c == host_clean_cycle)
      drv_wr_shadow[i] = data;
`endif
    if (valid)
      wr_last_cycle[rank] = c;
    host_wr_valid = valid;
    host_wr_rank = rank[0];
    host_wr_data = data;
    host_wr_shadow = drv_wr_shadow[i];

    // read request from the slot table
    i = int'(c % SLOTS);
    if (slot_cycle[i] == c) begin
      host_rd_req = 1'b1;
      host_rd_rank = slot_rank[i][0];
      req_valid[c & 31] = 1'b1;
      req_rank[c & 31] = slot_rank[i];
      req_word[c & 31] = slot_word[i];
      req_mode[c & 31] = slot_mode[i];
      req_capture[c & 31] = slot_capture[i];
    end
    else begin
      host_rd_req = 1'b0;
      host_rd_rank = $urandom_range(0, 1);
      req_valid[c & 31] = 1'b0;
    end
    req_cycle[c & 31] = c;

    lbt_in = {random64(), random64(), 16'($urandom)};
    lbt_hist[c & 7] = lbt_in;
    // scan_in comes from the cycle count, not from $urandom: the simulator drops the draw where no scan
    // chain reads scan_in, which would give RTL and each netlist a different stimulus for one seed.
    scan_in = 11'(mix64(run_seed ^ {8'd40, 56'(c)}));
  end

  //==========================================================================================================
  // READ REQUEST SCHEDULING
  //==========================================================================================================

  function automatic bit slot_rank_allowed(longint c, int rank);
    if (!rd_pattern)
      return 1'b1;
    return int'((c >> 1) & 1) == rank;
  endfunction

  // The cycle that holds the capture edge counts as the first after it: a request in the fourth finds
  // the word, and the word ends its cycle within 11 hclk of the edge. Release latency L therefore puts
  // the request L - 8 cycles after the capture cycle.
  function automatic longint capture_cycle(real capture);
    return (hedge_time >= capture) ? hcycle - 1 : hcycle;
  endfunction

  // A request goes to the free slot nearest its target, the earlier one first. Taking the later slot
  // whenever the other rank holds the target leaves both ranks at the last slot of their windows while
  // they stream together, and a capture edge that then crosses an hclk edge finds no slot.
  function automatic void schedule_read(int rank, longint word, real capture, int mode, int earliest);
    longint m;
    longint first;
    longint target;
    longint low;
    longint reach;
    bit     placed;
    m = capture_cycle(capture);
    first = m + 3;
    target = m + earliest;
    if (capture_guard > 0.0 && (hedge_time + ((m == hcycle) ? hclk_period : 0.0)) - capture < capture_guard) begin
      first++;
      target++;
      guarded++;
    end
    low = (target < first) ? target : first;
    if (low <= hcycle)
      low = hcycle + 1;
    if (low <= slot_last[rank])
      low = slot_last[rank] + 1;
    reach = (target - low > m + 6 - target) ? target - low : m + 6 - target;
    placed = 1'b0;
    for (longint d = 0; d <= reach && !placed; d++) begin
      if (target - d >= low && target - d <= m + 6)
        placed = take_slot(target - d, rank, word, mode, capture);
      if (!placed && d > 0 && target + d >= low && target + d <= m + 6)
        placed = take_slot(target + d, rank, word, mode, capture);
    end
    if (!placed) begin
      string taken;
      taken = "";
      for (longint x = first; x <= m + 6; x++)
        taken = {taken, $sformatf(" %0d:%0d", x, (slot_cycle[x % SLOTS] == x) ? slot_rank[x % SLOTS] : -1)};
      fail($sformatf("bench schedule: no request slot within 14 hclk for rank %0d word %0d (capture cycle %0d, now %0d, last %0d, slots%s)",
                     rank, word, m, hcycle, slot_last[rank], taken));
    end
  endfunction

  // Requests already planned or in flight for a disturbed rank may find no word.
  function automatic void rank_loosen(int q);
    for (int i = 0; i < SLOTS; i++)
      if (slot_cycle[i] > hcycle - 1 && slot_rank[i] == q && slot_mode[i] != RQ_INVALID)
        slot_mode[i] = RQ_LOOSE;
    for (int i = 0; i < 32; i++)
      if (req_cycle[i] > hcycle - 10 && req_rank[i] == q)
        req_mode[i] = RQ_LOOSE;
    rd_strict[q] = 1'b0;
  endfunction

  function automatic bit take_slot(longint c, int rank, longint word, int mode, real capture);
    int i;
    i = int'(c % SLOTS);
    if (slot_cycle[i] == c || !slot_rank_allowed(c, rank))
      return 1'b0;
    slot_cycle[i] = c;
    slot_rank[i] = rank;
    slot_word[i] = word;
    slot_mode[i] = mode;
    slot_capture[i] = capture;
    slot_last[rank] = c;
    return 1'b1;
  endfunction

  // A request for a rank with no word behind it.
  function automatic void schedule_empty_request(int rank, longint c);
    int i;
    i = int'(c % SLOTS);
    if (slot_cycle[i] == c)
      return;
    slot_cycle[i] = c;
    slot_rank[i] = rank;
    slot_word[i] = -1;
    slot_mode[i] = RQ_LOOSE;
    slot_capture[i] = 0.0;
    if (c > slot_last[rank])
      slot_last[rank] = c;
  endfunction

  function automatic void place_request(longint c, int rank, longint word, int mode);
    real capture;
    capture = lw_time[2*rank][word % LW];
    if (lw_time[2*rank + 1][word % LW] > capture)
      capture = lw_time[2*rank + 1][word % LW];
    if (c <= hcycle || !take_slot(c, rank, word, mode, capture))
      fail($sformatf("bench schedule: slot %0d for rank %0d word %0d is taken or past (now %0d)",
                     c, rank, word, hcycle));
  endfunction

  // The four words of a burst are requested in consecutive cycles, the first at release latency 14 and the
  // last at 11, so both lanes deliver them back to back. This needs the nominal clocks, whose captures lie
  // exactly two hclk apart.
  function automatic void schedule_train(int rank, longint word, real capture, int mode);
    longint m;
    longint position;
    m = capture_cycle(capture);
    position = word - rd_burst_first[rank];
    if (position == 2)
      for (int i = 0; i < 3; i++)
        place_request(m + 2 + i, rank, word - 2 + i, mode);
    else if (position == 3)
      place_request(m + 3, rank, word, mode);
    else if (position > 3)
      schedule_read(rank, word, capture, mode, rd_release[rank] - 8);
  endfunction

  // The last word of a burst is requested in the third cycle after its capture, one cycle too early, and
  // again in the fourth. The first pop finds the FIFO empty and is owed, and the owed pop then discards the
  // word in the cycle that the second pop arrives, so both return no word.
  function automatic void schedule_pair(int rank, longint word, real capture);
    longint m;
    m = capture_cycle(capture);
    place_request(m + 2, rank, word, RQ_MAYBE);
    if (slot_cycle[(m + 3) % SLOTS] == m + 3)
      fail($sformatf("bench schedule: slot %0d for the second request of rank %0d is taken", m + 3, rank));
    schedule_empty_request(rank, m + 3);
  endfunction

  //==========================================================================================================
  // LANE STATE (rclk domains)
  //==========================================================================================================

  localparam int LW = 1024;

  longint      rcycle [4];
  int          r_release [4];
  bit          r_reset_edge [4];
  bit          r_fall [4];
  logic [7:0]  dq_point_hist [4][64];
  logic [23:0] dq_dly_hist [4][64];

  bit          pres_valid [4];
  longint      pres_word [4];
  logic [31:0] pres_main [4];
  logic [31:0] pres_shadow [4];

  logic [31:0] cap_main [4];
  logic [31:0] cap_shadow [4];
  logic [7:0]  cap_tag [4];

  longint      lw_word [4][LW];
  logic [31:0] lw_main [4][LW];
  logic [31:0] lw_mismatch [4][LW];
  logic [7:0]  lw_tag [4][LW];
  real         lw_time [4][LW];
  longint      lw_newest [4];

  // LANE POINT BUFFER
  longint      point_end [4][2];       // last point cycle of the two newest words taken, newest in [1]
  int          map_drops_expected [4];

  // READ PLAN
  localparam int RD_OFF    = 0;
  localparam int RD_CONT   = 1;
  localparam int RD_BURSTS = 2;

  longint      rp_cycle [2][256];
  longint      rp_word [2][256];
  longint      rd_next_word [2];
  int          rd_mode [2];
  int          rd_burst_len [2];
  int          rd_gap_len [2];
  bit          rd_random_len [2];
  int          rd_count [2];
  bit          rd_in_gap [2];
  bit          rd_gap_mix [2];         // gaps of 1, 2 and 12 rclk in turn
  int          rd_gap_turn [2];
  longint      rd_stop_cycle [2];      // no word after this rclk cycle

  // DRAM CODES
  localparam int DRC_OFF      = 0;
  localparam int DRC_ARMED    = 1;
  localparam int DRC_RUN      = 2;
  localparam int DRC_STOPPING = 3;

  logic [31:0] dcq [4][64];            // expected code states {dly, point}, in order
  int          dcq_pos [4];
  int          dcq_tail [4];
  int          drc_state [4];
  logic [7:0]  drc_point [4];
  logic [23:0] drc_dly [4];
  bit          drc_last_seen [4];
  bit          drc_ended [4];
  int          drc_sweeps [4];
  int          drc_steps [4];
  bit          drc_post [4];           // a register write follows the stop

  function automatic logic [31:0] dram_code_expected(int k);
    return {dly_codes(regs.dram_dly[k]), point_of(regs.dram_point[k])};
  endfunction

  function automatic void dcq_push(int k, logic [31:0] state);
    if (dcq_tail[k] - dcq_pos[k] >= 63) begin
      fail($sformatf("bench: lane %0d code queue full", k));
      return;
    end
    dcq[k][dcq_tail[k] & 63] = state;
    dcq_tail[k]++;
  endfunction

  function automatic void dcq_restart(int k, logic [31:0] state);
    dcq_pos[k] = 0;
    dcq_tail[k] = 1;
    dcq[k][0] = state;
  endfunction

  function automatic longint rd_generate(int q);
    longint w;
    case (rd_mode[q])
      RD_CONT: begin
        w = rd_next_word[q];
        rd_next_word[q]++;
        return w;
      end
      RD_BURSTS: begin
        if (rd_in_gap[q]) begin
          rd_count[q]--;
          if (rd_count[q] <= 0) begin
            rd_in_gap[q] = 1'b0;
            rd_burst_fresh[q] = 1'b1;
            rd_count[q] = rd_random_len[q] ? int'($urandom_range(1, rd_burst_len[q])) : rd_burst_len[q];
          end
          return -1;
        end
        w = rd_next_word[q];
        if (rd_burst_fresh[q]) begin
          rd_burst_first[q] = w;
          rd_burst_fresh[q] = 1'b0;
        end
        rd_next_word[q]++;
        rd_count[q]--;
        if (rd_count[q] <= 0) begin
          rd_in_gap[q] = 1'b1;
          rd_count[q] = rd_random_len[q] ? int'($urandom_range(1, rd_gap_len[q])) : rd_gap_len[q];
          if (rd_gap_mix[q]) begin
            rd_count[q] = (rd_gap_turn[q] % 3 == 0) ? 1 : ((rd_gap_turn[q] % 3 == 1) ? 2 : 12);
            rd_gap_turn[q]++;
          end
        end
        return w;
      end
      default:
        return -1;
    endcase
  endfunction

  // Both lanes of a rank ask for the same rclk cycle, so the first one fixes the word for both.
  function automatic longint rd_word_at(int q, longint r);
    int i;
    i = int'(r & 255);
    if (rp_cycle[q][i] != r) begin
      rp_cycle[q][i] = r;
      if (rd_stop_cycle[q] >= 0 && r > rd_stop_cycle[q]) begin
        rd_mode[q] = RD_OFF;
        rd_stop_cycle[q] = -1;
      end
      rp_word[q][i] = rd_generate(q);
    end
    return rp_word[q][i];
  endfunction

  function automatic logic [31:0] lane_word_data(int k, longint w);
    logic [63:0] h;
    h = mix64(run_seed ^ {k[7:0], 56'(w)});
    return h[31:0];
  endfunction

  function automatic bit rank_lane_in_reset(int k);
    return rrst_n[k] !== 1'b1 || r_release[k] <= 2;
  endfunction

  // Word k of a rank is scheduled once both lanes captured it, from the later capture edge.
  function automatic void capture_done(int k, longint w, real t);
    int  q;
    int  partner;
    real later;
    int  mode;
    int  earliest;
    q = k / 2;
    partner = k ^ 1;
    if (rd_suppress[q])
      return;
    mode = rd_strict[q] ? RQ_STRICT : RQ_LOOSE;
    earliest = rd_release[q] - 8;
    if (lw_word[partner][w % LW] == w) begin
      if (rank_owed[q] > 0) begin
        rank_owed[q]--;
        return;
      end
      later = (lw_time[partner][w % LW] > t) ? lw_time[partner][w % LW] : t;
      if (rd_train[q]) begin
        schedule_train(q, w, later, mode);
        return;
      end
      if (rd_pairs[q] > 0 && rd_in_gap[q] && rd_next_word[q] == w + 1) begin
        rd_pairs[q]--;
        schedule_pair(q, w, later);
        return;
      end
      if (rd_early[q] > 0) begin
        rd_early[q]--;
        earliest = rd_early_cycles;
        if (mode == RQ_STRICT)
          mode = RQ_MAYBE;
      end
      schedule_read(q, w, later, mode, earliest);
    end
    else if (rank_lane_in_reset(partner))
      schedule_read(q, w, t, RQ_LOOSE, earliest);
  endfunction

  // A word delivered in cycle c enters the two-word point buffer unless two words still wait there. Each
  // word gives its two points in the first free cycles after its arrival.
  function automatic bit point_buffer_take(int k, longint c);
    longint start;
    if (point_end[k][0] > c && point_end[k][1] > c)
      return 1'b0;
    start = (point_end[k][1] >= c) ? point_end[k][1] + 1 : c + 1;
    point_end[k][0] = point_end[k][1];
    point_end[k][1] = start + 1;
    return 1'b1;
  endfunction

  // Delivery of a word from both lanes updates the lane counters, lane maps and the DRAM-side record.
  function automatic void lane_delivered(int k, longint w, longint c);
    int          i;
    logic [31:0] mm;
    logic [7:0]  tag;
    int          counts [4];
    i = int'(w % LW);
    mm = lw_mismatch[k][i];
    tag = lw_tag[k][i];
    counters.lane_word(k, mm);
    if (!point_buffer_take(k, c)) begin
      if (map_drops_expected[k] < 65535)
        map_drops_expected[k]++;
      return;
    end
    for (int h = 0; h < 2; h++) begin
      for (int d = 0; d < 4; d++)
        counts[d] = lane_half_count(mm, d, h);
      if (regs.map_run[k]) begin
        maps.add(k, tag, counts);
        note_map_write(k, point_end[k][1] + 1 + h);
      end
      if (in_window(c))
        fig_points[k]++;
    end
    if (int'(tag[7:5]) == rc_eval)
      for (int d = 0; d < 4; d++)
        dram_record[k].note(d, int'(tag[4:0]), |mm[8*d +: 8]);
  endfunction

  // After an invalid slot a lane may have delivered its word alone, so its counters and map are unknown.
  function automatic void lane_state_unknown(int q);
    for (int h = 0; h < 2; h++)
      counters.lane_known[2*q + h] = 1'b0;
    map_known[2*q] = 1'b0;
    map_known[2*q + 1] = 1'b0;
  endfunction

  // A point is written to its map in cycle n + 5 for a host word of cycle n. A lane point is written two cycles
  // after its cycle in the point buffer model, which is n + 10 and n + 11 for a request in cycle n.
  function automatic void note_map_write(int m, longint t);
    if (maps.full)
      sat_write[m][t & 7] = t;
`ifdef MDB_C16
    follow_point(m, maps.last_point, t);
`endif
  endfunction

  // A running map that the model no longer follows can raise its flag unseen, unless the flag is up already.
  function automatic bit saturation_followed();
    for (int m = 0; m < 6; m++)
      if (regs.map_run[m] && !map_known[m] && !sat_bit[m])
        return 1'b0;
    return 1'b1;
  endfunction

  // Saturation flags and the hclk interrupt register of cycle c + 1, from the map writes of cycle c.
  function automatic void saturation_step(longint c);
    bit irq;
    bit known;
    bit rise;
    irq = sat_status && regs.irq_enable[4];
    known = !irq_write_open && (regs.irq_enable[9:0] == 10'h000 ||
            (regs.irq_enable[9:0] == 10'h010 && sat_known && !sat_write_open && saturation_followed()));
    rise = 1'b0;
    for (int m = 0; m < 6; m++)
      if (sat_write[m][c & 7] == c) begin
        if (!sat_bit[m]) begin
          rise = 1'b1;
          sat_rise[m] = c;
        end
        sat_bit[m] = 1'b1;
      end
    if (sat_w1c_cycle == c + 1)
      sat_status = 1'b0;
    if (rise) begin
      sat_status = 1'b1;
      if (!sat_write_open)
        sat_known = 1'b1;
    end
    if (h_reset_edge) begin
      for (int m = 0; m < 6; m++)
        sat_bit[m] = 1'b0;
      sat_status = 1'b0;
      irq = 1'b0;
      known = 1'b1;
    end
    sat_hist[(c + 1) & 63] = {sat_status, sat_bit[5], sat_bit[4], sat_bit[3], sat_bit[2], sat_bit[1], sat_bit[0]};
    irq_hist[(c + 1) & 63] = irq;
    irq_known[(c + 1) & 63] = known;
  endfunction

  //==========================================================================================================
  // HCLK MONITOR (rising hclk edge: judges the cycle that ends)
  //==========================================================================================================

  always @(posedge hclk) begin : hclk_monitor
    longint      c;
    bit          fell;
    bit          prev_reset;
    bit          judge;
    logic [7:0]  point;
    logic [47:0] dly;
    logic [55:0] expected;
    int          i;
    int          latency;
    logic [7:0]  tag;
    logic [63:0] mm;
    int          counts [4];
    int          rank;
    longint      j;
    longint      rc;
    bit          has_req;
    logic [63:0] want;
    real         lat;
    int          even;
    longint      w;
    bit          found;
    logic [143:0] lbt_want;

    c = hcycle;
    fell = h_fall;
    h_fall = 1'b0;
    prev_reset = h_reset_edge;
    // A pulse that falls and rises within one cycle still clears the synchronizer, so this edge is the first
    // after the release.
    if (hrst_n !== 1'b1)
      h_release = 0;
    else if (fell)
      h_release = 1;
    else if (h_release < 3)
      h_release++;
    h_reset_edge = (h_release <= 2);
    if (h_reset_edge)
      h_last_reset_cycle = c;
    judge = judging && !fell;

    // host code outputs
    point = {host_vref_step, host_shadow_code};
    dly = host_dly_code;
    host_point_hist[c & 63] = point;
    host_dly_hist[c & 63] = dly;
    if (judge) begin
      checks++;
      if (prev_reset) begin
        if (dly !== {8{RESET_DLY}} || point !== RESET_POINT)
          fail($sformatf("host codes in reset: seen dly %012h point %02h", dly, point));
      end
      else if (hrc_state == HRC_OFF) begin
        expected = (hcq_count == 0) ? host_code_expected() : ((hcq_pos == 0) ? hcq_base : hcq[hcq_pos - 1]);
        if ({dly, point} !== expected) begin
          found = 1'b0;
          for (int p = hcq_pos; p < hcq_count && !found; p++)
            if ({dly, point} === hcq[p]) begin
              found = 1'b1;
              hcq_pos = p + 1;
            end
          if (!found)
            fail($sformatf("host codes: expected dly %012h point %02h%s, seen dly %012h point %02h",
                           expected[55:8], expected[7:0], (hcq_count > hcq_pos) ? " or a later written value" : "",
                           dly, point));
        end
      end
      else
        host_sequencer_check(point, dly);
    end

    // host write of this cycle
    i = int'(c & 63);
    if (drv_cycle[i] == c && drv_wr_valid[i] && !h_reset_edge && judging) begin
      latency = regs.host_latency();
      tag = host_point_hist[(c - latency) & 63];
      mm = drv_wr_data[i] ^ drv_wr_shadow[i];
      counters.host_word(mm);
      for (int m = 0; m < 2; m++) begin
        for (int d = 0; d < 4; d++)
          counts[d] = host_dq_count(mm, 4*m + d);
        if (regs.map_run[4 + m]) begin
          maps.add(4 + m, tag, counts);
          note_map_write(4 + m, c + 5);
        end
        if (in_window(c))
          fig_points[4 + m]++;
      end
      if (int'(tag[7:5]) == rc_eval)
        for (int d = 0; d < 8; d++)
          host_record.note(d, int'(tag[4:0]), |mm[8*d +: 8]);
      rank = drv_wr_rank[i];
      j = wq_head[rank];
      wq_data[rank][j % WQ] = drv_wr_data[i];
      wq_cycle[rank][j % WQ] = c;
      wq_slot[rank][j % WQ] = (c - h_last_reset_cycle - 1) >> 1;
      wq_pos[rank][j % WQ] = int'((c - h_last_reset_cycle - 1) & 1);
      wq_time[rank][j % WQ] = $realtime;
      for (int h = 0; h < 2; h++)
        wq_wr_latency[rank][j % WQ][h] = int'(regs.lane_timing[2 * rank + h][11:8]);
      wq_drop_ok[rank][j % WQ] = wr_drop_ok[rank];
      wq_lose[rank][j % WQ] = wr_lose_mask[rank];
      wq_sent[rank][j % WQ] = 2'b00;
      wq_epoch[rank][j % WQ] = drop_epoch;
      wq_head[rank] = j + 1;
      if (wq_head[rank] - wq_base[rank] > WQ / 2)
        finalize_writes(rank, 1'b0);
    end

    // read word of the request made seven cycles ago
    rc = c - 7;
    i = int'(rc & 31);
    has_req = (req_cycle[i] == rc) && req_valid[i] && req_taken[i];
    if (judge) begin
      checks++;
      if (host_rd_valid === 1'b0 && host_rd_data !== 64'h0)
        fail($sformatf("host_rd_data %016h with host_rd_valid 0", host_rd_data));
      if (host_rd_valid !== 1'b0 && host_rd_valid !== 1'b1)
        fail("host_rd_valid unknown");
      else if (prev_reset || h_last_reset_cycle >= rc) begin
        if (host_rd_valid !== 1'b0)
          fail("host_rd_valid 1 with a reset since its request");
      end
      else if (!has_req) begin
        if (host_rd_valid !== 1'b0)
          fail($sformatf("host_rd_valid 1 in a cycle with no request 7 cycles earlier, data %016h", host_rd_data));
      end
      else begin
        rank = req_rank[i];
        w = req_word[i];
        even = 2 * rank;
        if (w >= 0)
          want = {lw_main[even + 1][w % LW], lw_main[even][w % LW]};
        if (host_rd_valid === 1'b1) begin
          found = 1'b0;
          if (req_mode[i] == RQ_INVALID)
            fail($sformatf("rank %0d: host_rd_valid 1 for a request that must find the rank resynchronizing", rank));
          if (w >= 0 && req_mode[i] != RQ_LOOSE) begin
            if (host_rd_data !== want)
              fail($sformatf("rank %0d word %0d: expected %016h, seen %016h", rank, w, want, host_rd_data));
            found = 1'b1;
          end
          else begin
            for (longint x = rank_last_word[rank] + 1; x <= lw_newest[even] && !found; x++)
              if (lw_word[even][x % LW] == x && lw_word[even + 1][x % LW] == x &&
                  host_rd_data === {lw_main[even + 1][x % LW], lw_main[even][x % LW]}) begin
                found = 1'b1;
                w = x;
              end
            if (!found)
              fail($sformatf("rank %0d: word %016h is no captured word of both lanes after word %0d",
                             rank, host_rd_data, rank_last_word[rank]));
          end
          if (found) begin
            if (w <= rank_last_word[rank])
              fail($sformatf("rank %0d: word %0d returned again or out of order", rank, w));
            rank_last_word[rank] = w;
            rd_words[rank]++;
            if (in_window(c))
              fig_rd_words++;
            lane_delivered(even, w, c);
            lane_delivered(even + 1, w, c);
            if (req_capture[i] > 0.0 && req_mode[i] != RQ_LOOSE) begin
              lat = ($realtime - req_capture[i]) / hclk_period;
              if (lat > max_latency)
                max_latency = lat;
              if (lat > 14.0 + 0.005)
                fail($sformatf("rank %0d word %0d: read latency %0.2f hclk, over 14", rank, w, lat));
            end
          end
        end
        else begin
          bench_underflows++;
          rd_invalid_words++;
          if (req_mode[i] == RQ_STRICT)
            fail($sformatf("rank %0d word %0d: host_rd_valid 0 at release latency %0d (request %0.2f hclk after the capture edge), expected %016h",
                           rank, w, rd_release[rank], (hedge_time - 6.0 * hclk_period - req_capture[i]) / hclk_period, want));
          if (w >= 0)
            lane_state_unknown(rank);
          if (w > rank_last_word[rank] && req_mode[i] == RQ_MAYBE)
            rank_last_word[rank] = w;
          if (w < 0 && req_mode[i] == RQ_LOOSE && rd_strict[rank] && rank_owed[rank] < 7)
            rank_owed[rank]++;
        end
      end
    end
    req_taken[c & 31] = !h_reset_edge;

    // loopback and training bus
    lbt_taken[c & 7] = !h_reset_edge;
    if (judge) begin
      if (prev_reset || !lbt_taken[(c - 2) & 7] || h_last_reset_cycle >= c - 1)
        lbt_want = '0;
      else
        lbt_want = lbt_hist[(c - 2) & 7];
      if (lbt_out !== lbt_want)
        fail($sformatf("lbt_out: expected %036h, seen %036h", lbt_want, lbt_out));
    end

    saturation_step(c);

    hedge_time = $realtime;
    hcycle = c + 1;
  end

  //==========================================================================================================
  // WRITE ACCOUNTING
  //==========================================================================================================

  // Settles every word that both lanes have passed (all words when at_rest is set).
  function automatic void finalize_writes(int q, bit at_rest);
    longint limit;
    longint j;
    logic [1:0] sent;
    limit = at_rest ? wq_head[q] : ((wq_ptr[2*q] < wq_ptr[2*q + 1]) ? wq_ptr[2*q] : wq_ptr[2*q + 1]);
    for (j = wq_base[q]; j < limit; j++) begin
      sent = wq_sent[q][j % WQ];
      if (sent == 2'b00) begin
        if (wq_lose[q][j % WQ] != 2'b11) begin
          if (!wq_drop_ok[q][j % WQ])
            fail($sformatf("rank %0d write %0d (hclk %0d) reached neither lane", q, j, wq_cycle[q][j % WQ]));
          if (wq_epoch[q][j % WQ] == drop_epoch)
            bench_drops++;
        end
      end
      else if (sent != 2'b11) begin
        if ((~sent & ~wq_lose[q][j % WQ]) != 2'b00)
          fail($sformatf("rank %0d write %0d (hclk %0d) left lane %0d only", q, j, wq_cycle[q][j % WQ],
                         sent[0] ? 2*q : 2*q + 1));
      end
    end
    if (limit > wq_base[q])
      wq_base[q] = limit;
    if (wq_head[q] - wq_base[q] >= WQ)
      fail("bench: write scoreboard overrun");
  endfunction

  // Words still in flight towards lane k may be lost there (lane or hclk reset).
  function automatic void writes_may_lose(int k);
    int q;
    q = k / 2;
    for (longint j = wq_ptr[k]; j < wq_head[q]; j++)
      wq_lose[q][j % WQ][k % 2] = 1'b1;
  endfunction

  // Names the write that a wrong lane word carries, for the failure report.
  function automatic string write_word_origin(int k, logic [31:0] seen);
    int          q;
    logic [31:0] cur;
    logic [31:0] d;
    q = k / 2;
    cur = slip_cur_mask(wr_slips(regs.lane_slip[k]));
    for (longint x = wq_base[q]; x < wq_head[q]; x++) begin
      d = (k % 2) ? wq_data[q][x % WQ][63:32] : wq_data[q][x % WQ][31:0];
      if (((slip_word(d, 32'h0, wr_slips(regs.lane_slip[k])) ^ seen) & cur) == 32'h0)
        return $sformatf(" (its current UIs are those of write %0d)", x);
    end
    return "";
  endfunction

  // A word after a reset of the wrap sweep that waited behind no earlier word, against the write latency rule. The
  // slack covers phase moves since the lane aligned, and the sweep makes none while it watches.
  function automatic void wrap_word(int k, int q, longint j, real start, real dev);
    real d;
    real slack;
    d = (start - wq_time[q][j % WQ]) / rclk_period + 0.5 * real'(wq_pos[q][j % WQ])
        - real'(wq_wr_latency[q][j % WQ][k % 2] + 3);
    slack = abs_real(dev - sched.align_dev[k]) / rclk_period + 0.02;
    wrap_words[k]++;
    wrap_judged[k]++;
    if (d < wrap_low[k])
      wrap_low[k] = d;
    if (d > wrap_high[k])
      wrap_high[k] = d;
    if (d < wrap_d_min[k])
      wrap_d_min[k] = d;
    if (d > wrap_d_max[k])
      wrap_d_max[k] = d;
    if (d < 1.0 - slack || d > 2.0 + slack)
      fail($sformatf("lane %0d word %0d after %s: rank %0d write %0d (hclk %0d, slot cycle %0d, W %0d) left with d %0.3f rclk, outside 1 to 2",
                     k, wrap_words[k], wrap_place[k], q, j, wq_cycle[q][j % WQ], wq_pos[q][j % WQ],
                     wq_wr_latency[q][j % WQ][k % 2], d));
  endfunction

  function automatic void match_write(int k, longint r, logic [31:0] seen, real start, real dev, bit tail_allowed);
    int          q;
    int          half;
    logic [11:0] slips;
    logic [31:0] d;
    logic [31:0] want;
    longint      j;
    bit          found;
    bit          behind;
    longint      lag;
    string       text;
    q = k / 2;
    half = k % 2;
    slips = wr_slips(regs.lane_slip[k]);
    found = 1'b0;
    for (j = wq_ptr[k]; j < wq_head[q] && !found; j++) begin
      d = half ? wq_data[q][j % WQ][63:32] : wq_data[q][j % WQ][31:0];
      want = slip_word(d, wq_prev[k], slips);
      if (r <= slip_grace[k] && slip_word(d, wq_prev[k], wr_slips(slip_before[k])) === seen)
        want = seen;
      if (want === seen) begin
        found = 1'b1;
        break;
      end
      if (!wq_drop_ok[q][j % WQ] && !wq_lose[q][j % WQ][half]) begin
        // a later write that matches means the words between were lost; otherwise take the word as this one
        for (longint x = j + 1; x < wq_head[q] && !found; x++) begin
          d = half ? wq_data[q][x % WQ][63:32] : wq_data[q][x % WQ][31:0];
          if (slip_word(d, wq_prev[k], slips) === seen) begin
            fail($sformatf("lane %0d lost rank %0d writes %0d to %0d (hclk %0d to %0d): it sent write %0d next",
                           k, q, j, x - 1, wq_cycle[q][j % WQ], wq_cycle[q][(x - 1) % WQ], x));
            found = 1'b1;
            j = x;
          end
        end
        if (!found) begin
          d = half ? wq_data[q][j % WQ][63:32] : wq_data[q][j % WQ][31:0];
          fail($sformatf("lane %0d write cycle %0d: expected rank %0d write %0d (hclk %0d) %08h after stream word %08h, seen %08h,%s%s%s",
                         k, r, q, j, wq_cycle[q][j % WQ], want, wq_prev[k], seen, ui_diff(seen, want, slips),
                         tail_allowed ? $sformatf(" or the tail %08h", slip_word(32'h0, wq_prev[k], slips)) : "",
                         write_word_origin(k, seen)));
          found = 1'b1;
        end
        break;
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d sent %08h in rclk %0d, which is no pending write of rank %0d%s", k, seen, r, q,
                     tail_allowed ? $sformatf(" nor the tail after %08h:%s", wq_prev[k],
                                              ui_diff(seen, slip_word(32'h0, wq_prev[k], slips), slips)) : ""));
      wq_prev[k] = 32'h0;
      return;
    end

    // schedule of the word, and its latency when it waited behind no other
    behind = (wq_last_emit[k] == r - 1);
    text = sched.word_left(k, r, wq_slot[q][j % WQ], wq_wr_latency[q][j % WQ][half], behind, wr_late_ok[k], lag);
    if (text != "")
      fail($sformatf("lane %0d rank %0d write %0d (hclk %0d) %s", k, q, j, wq_cycle[q][j % WQ], text));
    wq_lag[q][j % WQ][half] = lag;
    wq_lat[q][j % WQ][half] = start - wq_time[q][j % WQ];
    wq_dev[q][j % WQ][half] = dev;
    if (lag == 0 && !sched.lost[k]) begin
      text = sched.latency(k, start - wq_time[q][j % WQ], wq_pos[q][j % WQ], wq_wr_latency[q][j % WQ][half], dev);
      if (text != "")
        fail($sformatf("lane %0d rank %0d write %0d (hclk %0d): %s", k, q, j, wq_cycle[q][j % WQ], text));
    end
    if (wrap_watch[k] && !sched.lost[k] && wq_cycle[q][j % WQ] > wrap_from[k] && (lag == 0 || !behind))
      wrap_word(k, q, j, start, dev);

    wq_sent[q][j % WQ][half] = 1'b1;
    if (wq_sent[q][j % WQ] == 2'b11) begin
      if (in_window(wq_cycle[q][j % WQ]))
        fig_wr_words++;
      if (!wr_late_ok[2 * q] && !wr_late_ok[2 * q + 1] && !sched.lost[2 * q] && !sched.lost[2 * q + 1]) begin
        text = sched.pair(q, wq_lag[q][j % WQ][0], wq_lag[q][j % WQ][1], wq_lat[q][j % WQ][0], wq_lat[q][j % WQ][1],
                          wq_dev[q][j % WQ][0], wq_dev[q][j % WQ][1]);
        if (text != "")
          fail($sformatf("rank %0d write %0d (hclk %0d): %s", q, j, wq_cycle[q][j % WQ], text));
      end
    end
    wq_ptr[k] = j + 1;
    wq_prev[k] = d;
    wq_last_emit[k] = r;
    lane_words_out[k]++;
  endfunction

  function automatic void tail_seen(int k, longint r);
    ws_tails[k]++;
    ws_last_tail[k] = r;
    wq_prev[k] = 32'h0;
  endfunction

  // Data half of the next write that lane k should send, if any.
  function automatic bit next_write_half(int k, output logic [31:0] d);
    int q;
    q = k / 2;
    d = 32'h0;
    if (wq_ptr[k] >= wq_head[q])
      return 1'b0;
    d = (k % 2) ? wq_data[q][wq_ptr[k] % WQ][63:32] : wq_data[q][wq_ptr[k] % WQ][31:0];
    return 1'b1;
  endfunction

  // One rclk cycle of the write port. The lane sends a stream of one word per cycle, zero where no word
  // leaves, slipped per DQ across the cycle boundary, and the cycle after a burst's last word is sent as its
  // tail whenever a slip is not zero. A tail and a next word whose UIs in this cycle are all zero look the
  // same, and the next cycle tells them apart.
  function automatic void judge_write_cycle(int k, longint r, bit valid, logic [31:0] seen);
    logic [11:0] slips;
    logic [31:0] cur;
    logic [31:0] tail;
    logic [31:0] next;
    bit          tail_allowed;
    slips = wr_slips(regs.lane_slip[k]);
    cur = slip_cur_mask(slips);

    if (ws_hold[k]) begin
      ws_hold[k] = 1'b0;
      void'(next_write_half(k, next));
      if (valid && ((seen & ~cur) === (slip_word(32'h0, next, slips) & ~cur)))
        match_write(k, r - 1, ws_hold_data[k], ws_hold_start[k], ws_hold_dev[k], 1'b1);
      else
        tail_seen(k, r - 1);
    end

    // The slip from before an hclk reset may still shape the tail of the last word before it
    if (valid && r <= slip_grace[k] && wq_last_emit[k] == r - 1 && any_slip(wr_slips(slip_before[k]))
        && seen === slip_word(32'h0, wq_prev[k], wr_slips(slip_before[k]))) begin
      tail_seen(k, r);
      return;
    end

    tail_allowed = (wq_last_emit[k] == r - 1) && any_slip(slips);
    tail = slip_word(32'h0, wq_prev[k], slips);
    if (!valid) begin
      if (seen !== 32'h0)
        fail($sformatf("lane %0d dq_wr_data %08h with dq_wr_valid 0", k, seen));
      if (tail_allowed)
        fail($sformatf("lane %0d: no tail cycle in rclk %0d after the word of rclk %0d, so its last UIs were not sent:%s",
                       k, r, r - 1, ui_diff(32'h0, tail, slips)));
      wq_prev[k] = 32'h0;
      return;
    end
    if (tail_allowed && seen === tail) begin
      if (next_write_half(k, next) && slip_word(next, wq_prev[k], slips) === seen) begin
        ws_hold[k] = 1'b1;
        ws_hold_data[k] = seen;
        ws_hold_start[k] = r_start_time[k];
        ws_hold_dev[k] = r_start_dev[k];
        return;
      end
      tail_seen(k, r);
      return;
    end
    match_write(k, r, seen, r_start_time[k], r_start_dev[k], tail_allowed);
  endfunction

  //==========================================================================================================
  // LANE DRIVERS AND MONITORS
  //==========================================================================================================

  for (genvar k = 0; k < 4; k++) begin : lane_side
    localparam int Q = k / 2;

    always @(negedge rrst_n[k])
      r_fall[k] = 1'b1;

    // PHY read samples (falling rclk edge). Between words the PHY samples the UIs around the bursts on the
    // wire, and the lane takes the low UIs of a burst's first word from the cycle before it.
    always @(negedge rclk[k]) begin : phy_read
      longint      r;
      longint      w;
      int          latency;
      logic [7:0]  point;
      logic [23:0] dly;
      logic [31:0] main;
      logic [31:0] flips;
      logic [63:0] wire_ui;
      r = rcycle[k];
      w = rd_word_at(Q, r);
      wire_ui = mix64(run_seed ^ {8'(k + 32), 56'(r)});
      main = (w >= 0) ? lane_word_data(k, w) : wire_ui[31:0];
      latency = regs.lane_latency(k);
      if (latency == 0) begin
        point = {dram_vref_step[k], dram_shadow_code[k]};
        dly = dram_dly_code[k];
      end
      else begin
        point = dq_point_hist[k][(r - latency) & 63];
        dly = dq_dly_hist[k][(r - latency) & 63];
      end
      for (int d = 0; d < 4; d++)
        flips[8*d +: 8] = dq_flips(eye_fail(dram_eye_lo[k][d], dram_eye_hi[k][d], phy_eval_vref, point, dly[6*d +: 6]),
                                   mix64(run_seed ^ {8'(k + 16), 8'(d), 48'((w >= 0) ? w : -r)}));
      dram_rd_valid[k] = (w >= 0);
      dram_rd_data[k] = main;
      dram_rd_shadow[k] = main ^ flips;
      pres_valid[k] = (w >= 0);
      pres_word[k] = w;
      pres_main[k] = main;
      pres_shadow[k] = main ^ flips;
    end

    // Lane monitor (rising rclk edge)
    always @(posedge rclk[k]) begin : lane_monitor
      longint      r;
      bit          fell;
      bit          prev_reset;
      bit          judge;
      logic [7:0]  point;
      logic [23:0] dly;
      logic [31:0] state;
      logic [31:0] prev_state;
      logic [7:0]  tag;
      logic [11:0] slips;
      logic [31:0] amain;
      logic [31:0] ashadow;
      int          i;
      bit          same;
      int          latency;
      logic [23:0] predicted;
      bit          matched;
      bit          link;

      r = rcycle[k];
      fell = r_fall[k];
      r_fall[k] = 1'b0;
      prev_reset = r_reset_edge[k];
      // as on hclk, a pulse that falls and rises within one cycle still clears the synchronizer
      if (rrst_n[k] !== 1'b1)
        r_release[k] = 0;
      else if (fell)
        r_release[k] = 1;
      else if (r_release[k] < 3)
        r_release[k]++;
      r_reset_edge[k] = (r_release[k] <= 2);
      judge = judging && !fell;

      // code outputs
      point = {dram_vref_step[k], dram_shadow_code[k]};
      dly = dram_dly_code[k];
      state = {dly, point};
      prev_state = {dq_dly_hist[k][(r - 1) & 63], dq_point_hist[k][(r - 1) & 63]};
      dq_point_hist[k][r & 63] = point;
      dq_dly_hist[k][r & 63] = dly;
      if (judge) begin
        checks++;
        if (prev_reset) begin
          if (state !== {RESET_DLY_CODES, RESET_POINT})
            fail($sformatf("lane %0d codes in rclk reset: seen dly %06h point %02h", k, dly, point));
        end
        else if ($isunknown(state))
          fail($sformatf("lane %0d codes unknown", k));
        else if (state !== prev_state) begin
          if (drc_state[k] == DRC_OFF) begin
            matched = 1'b0;
            for (int p = dcq_pos[k] + 1; p < dcq_tail[k] && !matched; p++)
              if (dcq[k][p & 63] == state) begin
                matched = 1'b1;
                dcq_pos[k] = p;
              end
            if (!matched)
              fail($sformatf("lane %0d codes changed to dly %06h point %02h, which is no later requested state (last %08h)",
                             k, dly, point, dcq[k][dcq_pos[k] & 63]));
          end
          else if (drc_state[k] == DRC_STOPPING && drc_post[k]) begin
            drc_dly[k] = dly;
            drc_point[k] = point;
          end
          else if (drc_state[k] == DRC_ARMED) begin
            if (dly != drc_dly[k])
              fail($sformatf("lane %0d delay codes changed to %06h when the DRAM sweep started", k, dly));
            drc_state[k] = DRC_RUN;
            drc_point[k] = point;
            drc_last_seen[k] = (point == 8'd255);
            drc_ended[k] = 1'b0;
            dram_record[k].clear();
          end
          else if (dly == drc_dly[k]) begin
            if (point > drc_point[k]) begin
              if (point == 8'd255)
                drc_last_seen[k] = 1'b1;
            end
            else begin
              if (!drc_ended[k]) begin
                predicted = dram_step(k, drc_dly[k]);
                if (!drc_last_seen[k])
                  fail($sformatf("lane %0d DRAM point went back from %02h to %02h before the last point", k, drc_point[k], point));
                else if (predicted != drc_dly[k])
                  fail($sformatf("lane %0d DRAM sweep restarted without the code step: expected %06h, codes stay %06h",
                                 k, predicted, drc_dly[k]));
                drc_sweeps[k]++;
                drc_steps[k]++;
              end
              drc_ended[k] = 1'b0;
              drc_last_seen[k] = (point == 8'd255);
              dram_record[k].clear();
            end
            drc_point[k] = point;
          end
          else begin
            predicted = dram_step(k, drc_dly[k]);
            if (!drc_last_seen[k] || drc_ended[k])
              fail($sformatf("lane %0d delay codes changed to %06h away from a sweep end (point %02h)", k, dly, drc_point[k]));
            if (dly != predicted)
              fail($sformatf("lane %0d DRAM delay step: expected %06h from %06h, seen %06h", k, predicted, drc_dly[k], dly));
            drc_sweeps[k]++;
            drc_steps[k]++;
            drc_dly[k] = dly;
            drc_ended[k] = 1'b1;
            if (point != 8'd255) begin
              drc_ended[k] = 1'b0;
              drc_last_seen[k] = 1'b0;
              dram_record[k].clear();
            end
            drc_point[k] = point;
          end
        end
      end

      // write port
      if (judge) begin
        checks++;
        if (prev_reset || wr_quiet[k]) begin
          if (dram_wr_valid[k] !== 1'b0 || dram_wr_data[k] !== 32'h0)
            fail($sformatf("lane %0d write port active in link reset: dq_wr_valid %b, dq_wr_data %08h", k,
                           dram_wr_valid[k], dram_wr_data[k]));
        end
        else if (dram_wr_valid[k] !== 1'b0 && dram_wr_valid[k] !== 1'b1)
          fail($sformatf("lane %0d dq_wr_valid unknown", k));
        else
          judge_write_cycle(k, r, dram_wr_valid[k], dram_wr_data[k]);
      end

      // A reset of either domain clears the PHY write register from the next edge, and the write slots
      // are aligned again when both domains are out. An hrst_n pulse that has already risen counts from its
      // fall, before the hclk monitor sees it.
      link = rrst_n[k] !== 1'b1 || r_release[k] <= 2 || hrst_n !== 1'b1 || h_fall || h_release <= 2;
      wr_quiet[k] = link;
      if (link) begin
        wq_prev[k] = 32'h0;
        wq_last_emit[k] = -10;
        ws_hold[k] = 1'b0;
        sched.realign(k, rclk_dev[k]);
      end
      r_start_time[k] = $realtime;
      r_start_dev[k] = rclk_dev[k];

      // capture, in every cycle
      latency = regs.lane_latency(k);
      tag = dq_point_hist[k][(r - latency) & 63];
      if (r_reset_edge[k]) begin
        cap_main[k] = 32'h0;
        cap_shadow[k] = 32'h0;
        cap_tag[k] = 8'h0;
      end
      else if (pres_valid[k]) begin
        same = (tag == cap_tag[k]);
        slips = rd_slips(regs.lane_slip[k]);
        amain = slip_word(pres_main[k], cap_main[k], slips);
        ashadow = slip_shadow(pres_shadow[k], cap_main[k], cap_shadow[k], same, slips);
        i = int'(pres_word[k] % LW);
        lw_word[k][i] = pres_word[k];
        lw_main[k][i] = amain;
        lw_mismatch[k][i] = amain ^ ashadow;
        lw_tag[k][i] = tag;
        lw_time[k][i] = $realtime;
        if (pres_word[k] > lw_newest[k])
          lw_newest[k] = pres_word[k];
        capture_done(k, pres_word[k], $realtime);
      end
      if (!r_reset_edge[k]) begin
        cap_main[k] = pres_main[k];
        cap_shadow[k] = pres_shadow[k];
        cap_tag[k] = tag;
      end

      rcycle[k] = r + 1;
    end
  end

  //==========================================================================================================
  // AHB-LITE PROTOCOL MONITOR
  //==========================================================================================================

  longint fcycle;
  bit     dp_active;
  bit     dp_read;
  int     dp_waits;
  bit     err_first;
  int     ahb_wait_limit;
  bit     irq_write_open;              // an IRQ_ENABLE write is crossing
  longint irq_quiet_since;             // fclk cycle from which IRQ_ENABLE has stood still

  always @(posedge fclk) begin : ahb_monitor
    bit err_next;
    if (ahb_hresetn !== 1'b1) begin
      if (judging && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail($sformatf("AHB slave in reset: HREADYOUT %b HRESP %b HRDATA %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      dp_active = 1'b0;
      err_first = 1'b0;
    end
    else begin
      if (judging) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
          fail("AHB outputs unknown");
        if (ahb_irq === 1'b1 && regs.irq_enable[9:0] == 10'h0 && !irq_write_open && fcycle > irq_quiet_since + 4)
          fail("ahb_irq 1 with IRQ_ENABLE 0");
        if (!dp_active) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("AHB idle bus: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
          if (ahb_hrdata !== 32'h0)
            fail($sformatf("HRDATA %08h outside a read data phase", ahb_hrdata));
        end
        else begin
          if (err_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
            fail("ERROR response not completed in its second cycle");
          if (!err_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
            fail("ERROR response without its first cycle");
          if (ahb_hrdata !== 32'h0 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && dp_read))
            fail($sformatf("HRDATA %08h outside the last cycle of an OKAY read", ahb_hrdata));
        end
      end
      err_next = dp_active && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (!dp_active || ahb_hreadyout === 1'b1) begin
        if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
          dp_active = 1'b1;
          dp_read = !ahb_hwrite;
          dp_waits = 0;
        end
        else
          dp_active = 1'b0;
      end
      else begin
        dp_waits++;
        if (dp_waits == ahb_wait_limit)
          fail($sformatf("AHB data phase open for %0d fclk", dp_waits));
      end
      err_first = err_next;
    end
    fcycle++;
  end

  //==========================================================================================================
  // INTERRUPT MONITOR
  //==========================================================================================================

  localparam real IRQ_WINDOW = 0.06;   // ns around an hclk edge in which the synchronizer may take either value

  longint irq_edges;
  longint f_cycle [4];                 // hclk cycle in progress at each of the last rising fclk edges
  real    f_phase [4];                 // time since the rising hclk edge that began that cycle
  bit     f_ahb_run [4];

  // ahb_irq after rising fclk edge j is the hclk interrupt register as it stood at edge j - 1, through two
  // flops, so the value sampled at edge j is the one that stood at edge j - 2.
  always @(posedge fclk) begin : irq_monitor
    int     a;
    int     b;
    longint x;
    bit     allow [2];
    bit     judge;
    if (judging && irq_edges >= 2) begin
      a = int'((irq_edges - 2) & 3);
      b = int'((irq_edges - 1) & 3);
      allow = '{1'b0, 1'b0};
      judge = 1'b1;
      x = f_cycle[a];
      if (!f_ahb_run[a] || !f_ahb_run[b])
        allow[0] = 1'b1;
      else begin
        judge = irq_known[x & 63];
        allow[irq_hist[x & 63]] = 1'b1;
        if (f_phase[a] < IRQ_WINDOW) begin
          judge = judge && irq_known[(x - 1) & 63];
          allow[irq_hist[(x - 1) & 63]] = 1'b1;
        end
        if (f_phase[a] > hclk_period - IRQ_WINDOW) begin
          judge = judge && irq_known[(x + 1) & 63];
          allow[irq_hist[(x + 1) & 63]] = 1'b1;
        end
      end
      if (ahb_hresetn !== 1'b1)
        allow[0] = 1'b1;
      if (judge && (ahb_irq === 1'b0 || ahb_irq === 1'b1) && !allow[ahb_irq]) begin
        checks++;
        fail($sformatf("ahb_irq %b at fclk edge %0d, but the hclk interrupt register was %b in cycle %0d (%0.3f ns into it)",
                       ahb_irq, irq_edges, irq_hist[x & 63], x, f_phase[a]));
      end
      else if (judge)
        checks++;
    end
    f_cycle[irq_edges & 3] = hcycle;
    f_phase[irq_edges & 3] = $realtime - hedge_time;
    f_ahb_run[irq_edges & 3] = (ahb_hresetn === 1'b1);
    irq_edges++;
  end

  //==========================================================================================================
  // AHB-LITE MASTER (drives on the falling fclk edge, samples on the rising one)
  //==========================================================================================================

  real ahb_addr_time;
  real ahb_done_time;

  task automatic ahb_drive_idle();
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic ahb_drive_address(input logic [15:0] addr, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = ($urandom_range(0, 7) == 0) ? 2'b11 : 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic ahb_data_phase(output bit error, output logic [31:0] rdata);
    int waits;
    waits = 0;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1 && waits < ahb_wait_limit) begin
      waits++;
      @(posedge fclk);
    end
    error = (ahb_hresp === 1'b1);
    rdata = ahb_hrdata;
    ahb_done_time = $realtime;
  endtask

  task automatic ahb_transfer(input logic [15:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(negedge fclk);
    ahb_drive_address(addr, write, size);
    @(posedge fclk);
    while (ahb_hready !== 1'b1)
      @(posedge fclk);
    ahb_addr_time = $realtime;
    @(negedge fclk);
    ahb_drive_idle();
    ahb_hwdata = wdata;
    ahb_data_phase(error, rdata);
  endtask

  //==========================================================================================================
  // REGISTER ACCESS WITH MODEL UPDATES
  //==========================================================================================================

  // Bookkeeping before a write that is expected to be taken.
  function automatic void write_starts(logic [15:0] addr, logic [31:0] data);
    int          k;
    logic [55:0] host_state;
    logic [31:0] dram_state;
    if ((addr == HOST_DLY0_ADDR || addr == HOST_DLY1_ADDR || addr == HOST_POINT_ADDR) && hrc_state == HRC_OFF) begin
      if (hcq_count == 0) begin
        hcq_base = host_code_expected();
        hcq_pos = 0;
      end
      host_state = (hcq_count == 0) ? hcq_base : hcq[hcq_count - 1];
      if (addr == HOST_DLY0_ADDR)
        host_state[31:8] = dly_codes(data);
      else if (addr == HOST_DLY1_ADDR)
        host_state[55:32] = dly_codes(data);
      else
        host_state[7:0] = point_of(data);
      if (hcq_count < 8) begin
        hcq[hcq_count] = host_state;
        hcq_count++;
      end
      hcq_open++;
    end
    if (addr >= 16'h0030 && addr < 16'h0050 && addr[1:0] == 2'b00) begin
      k = dram_lane(addr);
      if (drc_state[k] == DRC_OFF) begin
        dram_state = dcq[k][(dcq_tail[k] - 1) & 63];
        if (addr[2])
          dram_state[7:0] = point_of(data);
        else
          dram_state[31:8] = dly_codes(data);
        dcq_push(k, dram_state);
      end
      else if (drc_state[k] == DRC_STOPPING)
        drc_post[k] = 1'b1;
    end
    if (addr == IRQ_ENABLE_ADDR)
      irq_write_open = 1'b1;
    if (addr == STATUS_ADDR && data[4]) begin
      sat_write_open = 1'b1;
      sat_write_from = hcycle;
    end
    if (addr == RC_CTRL_ADDR) begin
      rc_eval = int'(data[10:8]);
      if (data[0] && !regs.rc_ctrl[0]) begin
        hrc_state = HRC_ARMED;
        hrc_point = point_of(regs.host_point);
        hrc_dly = regs.host_dly_codes();
      end
      else if (!data[0] && regs.rc_ctrl[0])
        hrc_state = HRC_STOPPING;
      for (int j = 0; j < 4; j++) begin
        if (data[1] && !regs.rc_ctrl[1]) begin
          drc_state[j] = DRC_ARMED;
          drc_dly[j] = dly_codes(regs.dram_dly[j]);
          drc_point[j] = point_of(regs.dram_point[j]);
        end
        else if (!data[1] && regs.rc_ctrl[1]) begin
          drc_state[j] = DRC_STOPPING;
          drc_post[j] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void write_ends(logic [15:0] addr, logic [31:0] data);
    logic [31:0] mask;
    int          k;
    if ((addr == HOST_DLY0_ADDR || addr == HOST_DLY1_ADDR || addr == HOST_POINT_ADDR) && hcq_open > 0) begin
      hcq_open--;
      if (hcq_open == 0) begin
        hcq_count = 0;
        hcq_pos = 0;
      end
    end
    if (regs.rw_mask(addr, mask))
      regs.write_rw(addr, data);
    if (addr == IRQ_ENABLE_ADDR) begin
      irq_write_open = 1'b0;
      irq_quiet_since = fcycle;
    end

    // a rise while the W1C crossed may have come after it
    if (addr == STATUS_ADDR && data[4]) begin
      sat_write_open = 1'b0;
      sat_known = 1'b1;
      for (int m = 0; m < 6; m++)
        if (sat_rise[m] >= sat_write_from)
          sat_known = 1'b0;
      if (sat_known)
        sat_status = 1'b0;
    end
    if (addr == RC_CTRL_ADDR && hrc_state == HRC_STOPPING) begin
      regs.host_point = point_word(hrc_point);
      regs.host_dly[0] = dly_word(hrc_dly[23:0]);
      regs.host_dly[1] = dly_word(hrc_dly[47:24]);
      hrc_state = HRC_OFF;
    end
    if (addr == RC_CTRL_ADDR && !data[0] && hrc_state == HRC_ARMED)
      hrc_state = HRC_OFF;
    if (addr == MAP_CLEAR_ADDR)
      for (int m = 0; m < 6; m++)
        if (data[m]) begin
          maps.clear(m);
          map_known[m] = 1'b1;
          sat_bit[m] = 1'b0;
        end
    if (addr == HCNT_CLEAR_ADDR && data[0])
      counters.clear_host();
    if (addr == RD_UNDERFLOWS_ADDR)
      bench_underflows = 0;
    if (addr == WR_DROPS_ADDR) begin
      finalize_writes(0, 1'b0);
      finalize_writes(1, 1'b0);
      drop_epoch++;
      bench_drops = 0;
    end
    if (addr[15:10] == 6'b000100 && addr[7:2] == CNT_CLEAR && data[0]) begin
      k = int'(addr[9:8]);
      counters.clear_lane(k);
    end
    if (addr[15:10] == 6'b000100 && addr[7:2] == LANE_STATUS) begin
      map_drops_expected[addr[9:8]] = 0;
      if (data[3])
        sched.late[addr[9:8]] = 1'b0;
    end
  endfunction

  // One process serves every register access, so the transfer and its bookkeeping exist once.
  localparam int OP_RAW     = 0;
  localparam int OP_READ    = 1;
  localparam int OP_EXPECT  = 2;
  localparam int OP_WRITE   = 3;
  localparam int OP_REFUSED = 4;
  localparam int OP_PAIR    = 5;

  int          op_kind;
  logic [15:0] op_addr;
  logic [15:0] op_addr2;
  logic [31:0] op_data;
  logic [31:0] op_data2;
  logic [31:0] op_mask;
  bit          op_write;
  logic [2:0]  op_size;
  string       op_what;
  logic [31:0] op_rdata;
  bit          op_error;
  int          op_seq;
  int          op_done;

  task automatic ahb_call();
    op_seq++;
    wait (op_done == op_seq);
  endtask

  initial begin : ahb_server
    logic [31:0] rdata;
    bit          error;
    op_seq = 0;
    op_done = 0;
    forever begin
      wait (op_seq != op_done);
      case (op_kind)
        OP_RAW:
          ahb_transfer(op_addr, op_write, op_size, op_data, op_rdata, op_error);
        OP_READ, OP_EXPECT: begin
          ahb_transfer(op_addr, 1'b0, 3'd2, 32'h0, op_rdata, op_error);
          if (op_error)
            fail($sformatf("read of %04h (%s) got ERROR", op_addr, op_what));
          else if (op_kind == OP_EXPECT && (op_rdata & op_mask) !== (op_data & op_mask))
            fail($sformatf("%s (%04h): expected %08h, seen %08h under mask %08h", op_what, op_addr,
                           op_data & op_mask, op_rdata & op_mask, op_mask));
        end
        OP_WRITE: begin
          write_starts(op_addr, op_data);
          ahb_transfer(op_addr, 1'b1, 3'd2, op_data, op_rdata, op_error);
          if (op_error) begin
            fail($sformatf("write of %08h to %04h got ERROR", op_data, op_addr));
            irq_write_open = 1'b0;
            sat_write_open = 1'b0;
            hcq_open = 0;
            hcq_count = 0;
            hcq_pos = 0;
          end
          else
            write_ends(op_addr, op_data);
        end
        OP_REFUSED: begin
          ahb_transfer(op_addr, op_write, 3'd2, op_data, op_rdata, op_error);
          if (!op_error)
            fail($sformatf("%s of %04h (%s) got OKAY, expected ERROR", op_write ? "write" : "read", op_addr, op_what));
        end
        OP_PAIR: begin
          // the second write reaches the registers after the first has been answered
          write_starts(op_addr, op_data);
          @(negedge fclk);
          ahb_drive_address(op_addr, 1'b1, 3'd2);
          @(posedge fclk);
          while (ahb_hready !== 1'b1)
            @(posedge fclk);
          @(negedge fclk);
          ahb_drive_address(op_addr2, 1'b1, 3'd2);
          ahb_hwdata = op_data;
          ahb_data_phase(error, rdata);
          if (error)
            fail($sformatf("first of two writes, %08h to %04h, got ERROR", op_data, op_addr));
          write_ends(op_addr, op_data);
          write_starts(op_addr2, op_data2);
          @(negedge fclk);
          ahb_drive_idle();
          ahb_hwdata = op_data2;
          ahb_data_phase(error, rdata);
          if (error)
            fail($sformatf("second of two writes, %08h to %04h, got ERROR", op_data2, op_addr2));
          write_ends(op_addr2, op_data2);
        end
        default: ;
      endcase
      op_done = op_seq;
    end
  end

  task automatic ahb_access(input logic [15:0] addr, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    op_kind = OP_RAW;
    op_addr = addr;
    op_write = write;
    op_size = size;
    op_data = wdata;
    ahb_call();
    rdata = op_rdata;
    error = op_error;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    op_kind = OP_READ;
    op_addr = addr;
    op_what = "";
    ahb_call();
    data = op_rdata;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    op_kind = OP_EXPECT;
    op_addr = addr;
    op_data = expected;
    op_mask = mask;
    op_what = what;
    ahb_call();
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    op_kind = OP_WRITE;
    op_addr = addr;
    op_data = data;
    ahb_call();
  endtask

  task automatic reg_write_pair(input logic [15:0] addr1, input logic [31:0] data1,
                                input logic [15:0] addr2, input logic [31:0] data2);
    op_kind = OP_PAIR;
    op_addr = addr1;
    op_data = data1;
    op_addr2 = addr2;
    op_data2 = data2;
    ahb_call();
  endtask

  task automatic reg_write_refused(input logic [15:0] addr, input logic [31:0] data, input string why);
    op_kind = OP_REFUSED;
    op_addr = addr;
    op_write = 1'b1;
    op_data = data;
    op_what = why;
    ahb_call();
  endtask

  task automatic reg_read_refused(input logic [15:0] addr, input string why);
    op_kind = OP_REFUSED;
    op_addr = addr;
    op_write = 1'b0;
    op_data = 32'h0;
    op_what = why;
    ahb_call();
  endtask

  //==========================================================================================================
  // RUN HELPERS
  //==========================================================================================================

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_fclk(int n);
    repeat (n) @(posedge fclk);
  endtask

  task automatic wait_rclk(int k, int n);
    repeat (n) begin
      case (k)
        0:       @(posedge rclk[0]);
        1:       @(posedge rclk[1]);
        2:       @(posedge rclk[2]);
        default: @(posedge rclk[3]);
      endcase
    end
  endtask

  task automatic wait_rclk_fall(int k);
    case (k)
      0:       @(negedge rclk[0]);
      1:       @(negedge rclk[1]);
      2:       @(negedge rclk[2]);
      default: @(negedge rclk[3]);
    endcase
  endtask

  // Model side of an hclk reset: every hclk register and counter returns to its reset value.
  function automatic void hclk_reset_model();
    irq_quiet_since = fcycle;
    for (int m = 0; m < 6; m++) begin
      sat_bit[m] = 1'b0;
      for (int i = 0; i < 8; i++)
        sat_write[m][i] = -1;
    end
    sat_status = 1'b0;
    sat_known = 1'b1;
    sat_w1c_cycle = -1;
    for (int k = 0; k < 4; k++) begin
      slip_before[k] = regs.lane_slip[k];
      slip_grace[k] = rcycle[k] + 40;
    end
    regs.reset();
    counters.clear_host();
    for (int k = 0; k < 4; k++) begin
      counters.clear_lane(k);
      dram_record[k].clear();
      point_end[k] = '{-10, -10};
      map_drops_expected[k] = 0;
      drc_state[k] = DRC_OFF;
      dcq_push(k, {RESET_DLY_CODES, RESET_POINT});
      writes_may_lose(k);
      sched.late[k] = 1'b0;
    end
    host_record.clear();
    hrc_state = HRC_OFF;
    rc_eval = 0;
    hcq_open = 0;
    hcq_count = 0;
    hcq_pos = 0;
    drop_epoch++;
    bench_drops = 0;
    bench_underflows = 0;
    rd_strict[0] = 1'b0;
    rd_strict[1] = 1'b0;
  endfunction

  task automatic hclk_reset(int cycles);
    @(negedge hclk);
    #0.1;
    hrst_n = 1'b0;
    hclk_reset_model();
    wait_hclk(cycles);
    @(negedge hclk);
    hrst_n = 1'b1;
  endtask

  // Lane k's rclk domain resets: its words in flight are lost and its rank resynchronizes.
  // The model's side of an rclk reset of lane k, from its fall
  function automatic void rclk_reset_model(int k);
    int q;
    q = k / 2;
    rank_loosen(q);
    wr_drop_ok[q] = 1'b1;
    wr_lose_mask[q] = wr_lose_mask[q] | (2'b01 << (k % 2));
    writes_may_lose(k);
    if (dram_code_expected(k) != {RESET_DLY_CODES, RESET_POINT}) begin
      dcq_restart(k, {RESET_DLY_CODES, RESET_POINT});
      dcq_push(k, dram_code_expected(k));
    end
    else
      dcq_restart(k, {RESET_DLY_CODES, RESET_POINT});
  endfunction

  task automatic rclk_reset(int k, int cycles);
    wait_rclk_fall(k);
    #0.1;
    rrst_n[k] = 1'b0;
    rclk_reset_model(k);
    wait_rclk(k, cycles);
    wait_rclk_fall(k);
    rrst_n[k] = 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    @(negedge fclk);
    ahb_hresetn = 1'b0;
    ahb_drive_idle();
    wait_fclk(cycles);
    @(negedge fclk);
    ahb_hresetn = 1'b1;
  endtask

  // Words requested from now on must match from the next word the PHY sends.
  function automatic void rank_rebase(int q);
    rank_last_word[q] = rd_next_word[q] - 1;
    rd_strict[q] = 1'b1;
  endfunction

  task automatic start_reads(int q, int mode, int burst_len, int gap_len, bit random_len);
    rd_burst_len[q] = burst_len;
    rd_gap_len[q] = gap_len;
    rd_random_len[q] = random_len;
    rd_count[q] = random_len ? int'($urandom_range(1, burst_len)) : burst_len;
    rd_in_gap[q] = 1'b0;
    rd_burst_fresh[q] = 1'b1;
    rd_stop_cycle[q] = -1;
    rd_mode[q] = mode;
  endtask

  task automatic stop_reads();
    rd_mode[0] = RD_OFF;
    rd_mode[1] = RD_OFF;
    wait_hclk(40);
  endtask

  // Reads of a rank in bursts stop in a gap, so no burst is cut short.
  task automatic stop_bursts(int q);
    while (!rd_in_gap[q])
      @(posedge hclk);
    rd_mode[q] = RD_OFF;
    wait_hclk(40);
  endtask

  task automatic stop_writes();
    wr_mode = WR_OFF;
    wr_directed_cycle = -1;
    wait_hclk(300);
  endtask

  task automatic wait_rank_state_clear(int limit);
    logic [31:0] data;
    int          tries;
    tries = 0;
    data = 32'hFFFF_FFFF;
    while (data[11:0] != 12'h0 && tries < limit) begin
      reg_read(RANK_STATE_ADDR, data);
      tries++;
    end
    if (data[11:0] != 12'h0)
      fail($sformatf("RANK_STATE stays %03h", data[11:0]));
  endtask

  task automatic wait_maps_idle(int limit);
    logic [31:0] data;
    int          tries;
    tries = 0;
    data = 32'hFFFF_FFFF;
    while (data[13:0] != 14'h0 && tries < limit) begin
      reg_read(MAP_STATUS_ADDR, data);
      tries++;
    end
    if (data[13:0] != 14'h0)
      fail($sformatf("MAP_STATUS stays %04h", data[13:0]));
  endtask

  task automatic clear_maps(logic [5:0] which);
    reg_write(MAP_CLEAR_ADDR, {26'h0, which});
    wait_maps_idle(40);
  endtask

  task automatic init_core();
    wait_rank_state_clear(60);
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_write(STATUS_ADDR, 32'h0000_03FF);
    for (int k = 0; k < 4; k++)
      reg_write(lane_addr(k, LANE_STATUS), 32'hF);
    clear_maps(6'h3F);
    reg_write(RD_UNDERFLOWS_ADDR, 0);
    reg_write(WR_DROPS_ADDR, 0);
    rank_rebase(0);
    rank_rebase(1);
  endtask

  // Power-on reset of every domain, then outputs are judged.
  task automatic bench_reset();
    // Before the clocks start, every reset rises and then falls, so the reset synchronizers clear on that edge
    // whatever state the design starts in.
    if ($realtime == 0.0) begin
      hrst_n = 1'b1;
      ahb_hresetn = 1'b1;
      for (int k = 0; k < 4; k++)
        rrst_n[k] = 1'b1;
      #0.1;
    end
    hrst_n = 1'b0;
    ahb_hresetn = 1'b0;
    for (int k = 0; k < 4; k++)
      rrst_n[k] = 1'b0;
    clocks_run = 1'b1;
    wait_hclk(12);
    judging = 1'b1;
    for (int k = 0; k < 4; k++) begin
      wait_rclk_fall(k);
      rrst_n[k] = 1'b1;
    end
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge fclk);
    ahb_hresetn = 1'b1;
    wait_hclk(40);
  endtask

  task automatic check_write_accounting();
    finalize_writes(0, 1'b1);
    finalize_writes(1, 1'b1);
    reg_expect(WR_DROPS_ADDR, 32'(bench_drops), 32'h0000_FFFF, "WR_DROPS");
  endtask

  task automatic check_underflows();
    reg_expect(RD_UNDERFLOWS_ADDR, 32'(bench_underflows), 32'h0000_FFFF, "RD_UNDERFLOWS");
  endtask

  task automatic check_host_counters();
    for (int i = 0; i < 64; i++)
      reg_expect(hcnt_addr(i), counters.host[i], 32'hFFFF_FFFF, $sformatf("HCNT[%0d]", i));
  endtask

  task automatic check_lane_counters();
    for (int k = 0; k < 4; k++)
      if (counters.lane_known[k])
        for (int i = 0; i < 32; i++)
          reg_expect(lane_addr(k, CNT_BASE + i), counters.lane[k][i], 32'hFFFF_FFFF, $sformatf("lane %0d CNT[%0d]", k, i));
  endtask

  function automatic string map_place(int m, int row, int half);
`ifdef MDB_C16
    return $sformatf("map %0d point %02h half %0d", m, row, half);
`else
    return $sformatf("map %0d word %0d half %0d", m, row, half);
`endif
  endfunction

  task automatic check_map(int m);
    logic [31:0] data;
    logic [31:0] want;
    int          bad;
    bad = 0;
    for (int row = 0; row < MAP_ROWS; row++)
      for (int h = 0; h < 2; h++) begin
        reg_read(map_addr(m, row, h), data);
        want = maps.read_data(m, row, h);
        if (data !== want) begin
          bad++;
`ifdef MDB_C16
          if (bad <= 6)
            fail($sformatf("%s: expected %08h, seen %08h", map_place(m, row, h), want, data));
`else
          if (bad <= 6)
            fail($sformatf("%s (point %02h): expected %08h, seen %08h", map_place(m, row, h), 2*row + h, want, data));
`endif
        end
      end
    if (bad > 6)
      fail($sformatf("map %0d: %0d halves differ in all", m, bad));
  endtask

  // Both halves of the map word that holds the point, which in the derivative are both halves of each of its two
  // points.
  task automatic check_map_word(int m, logic [7:0] point);
    logic [31:0] data;
    int          row;
    for (int i = 0; i < MAP_ROWS / 128; i++)
      for (int h = 0; h < 2; h++) begin
        row = (MAP_ROWS / 128) * int'(point[7:1]) + i;
        reg_read(map_addr(m, row, h), data);
        if (data !== maps.read_data(m, row, h))
          fail($sformatf("%s: expected %08h, seen %08h", map_place(m, row, h), maps.read_data(m, row, h), data));
      end
  endtask

  task automatic check_maps(logic [5:0] which);
    for (int m = 0; m < 6; m++)
      if (which[m]) begin
        if (map_known[m])
          check_map(m);
        else
          note($sformatf("map %0d not compared: a lane may have delivered a word alone", m));
      end
  endtask

  // The DRAM-side code ports hold exactly the register values once the crossings have settled.
  task automatic check_dram_codes_settled();
    wait_hclk(80);
    for (int k = 0; k < 4; k++)
      if ({dram_dly_code[k], dram_vref_step[k], dram_shadow_code[k]} !== dram_code_expected(k))
        fail($sformatf("lane %0d codes: registers hold %08h, ports show %06h %02h", k, dram_code_expected(k),
                       dram_dly_code[k], {dram_vref_step[k], dram_shadow_code[k]}));
  endtask

  // After the DRAM sequencer stops, its last codes become the register values.
  task automatic dram_sequencer_settle();
    logic [31:0] data;
    wait_hclk(80);
    for (int k = 0; k < 4; k++) begin
      reg_read(dram_dly_addr(k), data);
      regs.dram_dly[k] = data & DLY_MASK;
      reg_read(dram_point_addr(k), data);
      regs.dram_point[k] = data & POINT_MASK;
      if (drc_state[k] == DRC_RUN && {drc_dly[k], drc_point[k]} != dram_code_expected(k))
        fail($sformatf("lane %0d: DRAM_DLY and DRAM_POINT read %08h after the sweep stopped, ports last showed %06h %02h",
                       k, dram_code_expected(k), drc_dly[k], drc_point[k]));
      drc_state[k] = DRC_OFF;
      drc_post[k] = 1'b0;
      dcq_restart(k, dram_code_expected(k));
    end
    check_dram_codes_settled();
  endtask

  task automatic check_lane_status(int k, int peak_max);
    logic [31:0] data;
    reg_read(lane_addr(k, LANE_STATUS), data);
    if (data[1:0] != 2'b00)
      fail($sformatf("lane %0d LANE_STATUS overflow bits %b", k, data[1:0]));
    if (data[31:16] != 16'(map_drops_expected[k]))
      fail($sformatf("lane %0d LANE_STATUS map_drops %0d, expected %0d", k, data[31:16], map_drops_expected[k]));
    if (int'(data[11:8]) > peak_max)
      fail($sformatf("lane %0d LANE_STATUS rd_peak %0d, above %0d", k, data[11:8], peak_max));
    if (sched.late[k] && data[3] !== 1'b1)
      fail($sformatf("lane %0d LANE_STATUS wr_late 0 after %0d late words", k, sched.late_words[k]));
    if (!sched.late[k] && !wr_late_ok[k] && !sched.lost[k] && data[3] !== 1'b0)
      fail($sformatf("lane %0d LANE_STATUS wr_late 1, and no word left late", k));
  endtask

  // ahb_irq follows STATUS & IRQ_ENABLE once both have been stable for a few fclk.
  task automatic check_irq();
    logic [31:0] first;
    logic [31:0] second;
    bit          level;
    reg_read(STATUS_ADDR, first);
    wait_fclk(4);
    level = ahb_irq;
    reg_read(STATUS_ADDR, second);
    if (first == second && level !== |(first[9:0] & regs.irq_enable[9:0]))
      fail($sformatf("ahb_irq %b with STATUS %03h and IRQ_ENABLE %03h", level, first[9:0], regs.irq_enable[9:0]));
  endtask

  // SATURATION FLAGS

  // Host DQs of the maps named fail at every point, the others pass at every point.
  task automatic host_eyes_for(logic [1:0] failing);
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = failing[d / 4] ? 40 : -100;
      host_eye_hi[d] = failing[d / 4] ? -40 : 100;
    end
    noise = 1'b0;
  endtask

  task automatic wait_saturated(logic [5:0] which, int limit);
    int n;
    n = 0;
`ifdef MDB_C16
    limit += SATURATE_HCLK;
`endif
    while (n < limit && (({sat_bit[5], sat_bit[4], sat_bit[3], sat_bit[2], sat_bit[1], sat_bit[0]} & which) != which)) begin
      @(posedge hclk);
      n++;
    end
    if (n == limit)
      fail($sformatf("bench: maps %02h did not reach a count of %0d within %0d hclk", which, COUNT_MAX, limit));
  endtask

  // Flags at rest, with the release 1.0 bits of MAP_STATUS and the STATUS bits of other_bits, which must be 0.
  task automatic check_saturation(string what, logic [31:0] other_bits);
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    want = {10'h0, 6'h0, 10'h0, regs.map_run[5:0]};
    mask = 32'hFFC0_FFFF;
    for (int m = 0; m < 6; m++) begin
      want[16 + m] = sat_bit[m];
      mask[16 + m] = map_known[m] || sat_bit[m];
    end
    reg_read(MAP_STATUS_ADDR, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("MAP_STATUS %08h %s, expected %08h under mask %08h", data, what, want & mask, mask));
    want = {27'h0, sat_status, 4'h0};
    mask = other_bits | (sat_known ? 32'h10 : 32'h0);
    reg_read(STATUS_ADDR, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("STATUS %03h %s, expected %03h under mask %03h", data[9:0], what, want[9:0], mask[9:0]));
  endtask

  // The next rising fclk edge at least ahead hclk away whose phase after the last rising hclk edge is within 10 ps
  // of start_phase, or lies between 0.3 and 0.6 ns with any_phase. cycle is the hclk cycle in progress there.
  function automatic void plan_edge(int ahead, bit any_phase, output real sample_time, output longint cycle, output real phase);
    real    earliest;
    longint i;
    longint edges;
    earliest = $realtime + real'(ahead) * hclk_period;
    i = longint'($floor((earliest - fclk_phase) / fclk_period)) - 1;
    do begin
      sample_time = fclk_phase + (real'(i) + 0.5) * fclk_period;
      edges = longint'($floor((sample_time - hedge_time) / hclk_period));
      phase = sample_time - hedge_time - real'(edges) * hclk_period;
      i++;
    end while (sample_time < earliest || (any_phase ? (phase < 0.3 || phase > 0.6) : abs_real(phase - start_phase) > 0.01));
    cycle = hcycle + edges;
  endfunction

  // The bridge raises the request at the fclk edge after the address phase, and the access starts in the cycle
  // that the third rising hclk edge after it begins.
  function automatic longint access_start(real sample_time);
    return hcycle + longint'($floor((sample_time + fclk_period - hedge_time) / hclk_period)) + 3;
  endfunction

  // One transfer with its address phase sampled at the rising fclk edge planned.
  task automatic timed_transfer(real sample_time, logic [15:0] addr, bit write, logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
    @(negedge fclk);
    while ($realtime < sample_time - fclk_period / 2.0 - 0.01)
      @(negedge fclk);
    ahb_drive_address(addr, write, 3'd2);
    @(posedge fclk);
    if (abs_real($realtime - sample_time) > 0.01 || ahb_hready !== 1'b1)
      fail($sformatf("bench: the transfer planned for %0.3f ns was sampled at %0.3f ns", sample_time, $realtime));
    @(negedge fclk);
    ahb_drive_idle();
    ahb_hwdata = wdata;
    ahb_data_phase(error, rdata);
  endtask

  // A HOST_DLY0 write shows on host_dly_code from cycle s + 2, which gives the start s of an access against its
  // address phase. Accesses planned at the same phase against hclk start as many cycles after theirs.
  // Both edges of the transfer are kept at least 0.1 ns from hclk edges, so no synchronizer adds a cycle.
  task automatic calibrate_start();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    real         sample_time;
    longint      cycle;
    longint      shown;
    longint      expected;
    do
      value = random_dly_word(20, 44);
    while (dly_codes(value) == dly_codes(regs.host_dly[0]));
    plan_edge(4, 1'b1, sample_time, cycle, start_phase);
    expected = access_start(sample_time);
    write_starts(HOST_DLY0_ADDR, value);
    timed_transfer(sample_time, HOST_DLY0_ADDR, 1'b1, value, rdata, error);
    if (error)
      fail("HOST_DLY0 write got ERROR");
    else
      write_ends(HOST_DLY0_ADDR, value);
    shown = -1;
    for (longint x = cycle; x < hcycle && shown < 0; x++)
      if (host_dly_hist[x & 63][23:0] == dly_codes(value))
        shown = x;
    if (shown < 0)
      fail("bench: the HOST_DLY0 write never showed on host_dly_code");
    start_offset = int'(shown - 2 - cycle);
    if (shown - 2 != expected)
      fail($sformatf("HOST_DLY0 write with its address phase in cycle %0d started in cycle %0d, expected %0d",
                     cycle, shown - 2, expected));
    note($sformatf("a top register access starts %0d hclk after its address phase, %0.3f ns after an hclk edge",
                   start_offset, start_phase));
  endtask

  // Host words every other cycle bring the host maps from a count of 0 to 255, and the last of them is written in
  // cycle s + offset, where s is the start of the register access made here.
  task automatic saturate_at_access(logic [15:0] addr, bit write, logic [31:0] wdata, int offset, int words, int map,
                                    output logic [31:0] rdata, output bit error, output longint start);
    real    sample_time;
    real    phase;
    longint cycle;
    longint t;
`ifdef MDB_C16
    if (host_raise)
      raise_host_counts();
    calibrate_start();
`endif
    plan_edge(2 * words + 12, 1'b0, sample_time, cycle, phase);
    start = cycle + start_offset;
    if (start != access_start(sample_time))
      fail($sformatf("bench: access start %0d measured, %0d from the request edge", start, access_start(sample_time)));
    t = start + offset;
    wr_directed_rank = 0;
    wr_directed_step = 2;
    wr_directed_words = words;
    wr_directed_cycle = t - 5 - 2 * (words - 1);
    if (wr_directed_cycle <= hcycle)
      fail("bench: host words planned too late");
    if (addr == STATUS_ADDR && write)
      sat_w1c_cycle = start + 2;
    timed_transfer(sample_time, addr, write, wdata, rdata, error);
    while (hcycle <= t + 2)
      @(posedge hclk);
    wr_directed_cycle = -1;
    wr_directed_words = 1;
    wr_directed_step = 1;
    if (sat_rise[map] != t)
      fail($sformatf("bench: map %0d reached 255 in cycle %0d, planned for %0d", map, sat_rise[map], t));
  endtask

  // DQs of lane k named in failing fail at every point, the others pass at every point.
  task automatic lane_eyes_for(int k, logic [3:0] failing);
    for (int d = 0; d < 4; d++) begin
      dram_eye_lo[k][d] = failing[d] ? 40 : -100;
      dram_eye_hi[k][d] = failing[d] ? -40 : 100;
    end
  endtask

  // One burst from the PHY of rank q. The rclk cycle before the burst gives the low UIs of its first word after a
  // slip, so the burst starts one cycle later than it could, and that cycle sees the eyes set before the call.
  task automatic send_words(int q, int words);
    wait_rclk(2 * q, 2);
    #0.1;
    start_reads(q, RD_CONT, 0, 0, 1'b0);
    rd_stop_cycle[q] = rcycle[2 * q] + words - 1;
  endtask

  // Words that wait in both read FIFOs of rank q with no request, numbered from first.
  task automatic hold_words(int q, int words, output longint first);
    longint last;
    int     n;
    rd_suppress[q] = 1'b1;
    first = rd_next_word[q];
    last = first + words - 1;
    send_words(q, words);
    n = 0;
    while (n < 2 * words + 20 && (lw_word[2 * q][last % LW] != last || lw_word[2 * q + 1][last % LW] != last)) begin
      @(posedge hclk);
      n++;
    end
    if (rd_next_word[q] != last + 1 || n == 2 * words + 20)
      fail($sformatf("bench: rank %0d holds words up to %0d, expected %0d to %0d", q, rd_next_word[q] - 1, first, last));
  endtask

  // The held words first to first + words - 1 bring a count of lane map k to 255 with the last of them. They are
  // requested two hclk apart, so the point buffer is empty for each, and the saturating point of the last word is
  // written in cycle s + offset, where s is the start of the register read made here. With reset_after, rrstK_n
  // falls at the first falling rclk edge after that word has entered the lane's comparator, before its points
  // are written.
  task automatic lane_saturate_at_access(int k, logic [15:0] addr, int offset, longint first, int words, bit reset_after,
                                         output logic [31:0] rdata, output bit error, output longint start);
    int     q;
    int     level [4];
    int     word_at;
    int     half;
    real    sample_time;
    real    phase;
    longint cycle;
    longint t;
    longint last_request;
    longint request;
    q = k / 2;
    for (int d = 0; d < 4; d++)
      level[d] = int'(maps.count[k][lw_tag[k][first % LW]][d]);
    word_at = -1;
    half = 0;
    for (int i = 0; i < words && word_at < 0; i++)
      for (int h = 0; h < 2 && word_at < 0; h++)
        for (int d = 0; d < 4; d++) begin
          level[d] += lane_half_count(lw_mismatch[k][(first + i) % LW], d, h);
          if (level[d] >= COUNT_MAX && word_at < 0) begin
            word_at = i;
            half = h;
          end
        end
    if (word_at != words - 1)
      fail($sformatf("bench: held word %0d of %0d brings lane map %0d to %0d", word_at, words, k, COUNT_MAX));

    plan_edge(2 * words + 14, 1'b1, sample_time, cycle, phase);
    start = access_start(sample_time);
    t = start + offset;
    last_request = t - 10 - half;
    for (int i = 0; i < words; i++) begin
      request = last_request - 2 * (words - 1 - i);
      if (request <= hcycle + 1 || !take_slot(request, q, first + i, RQ_STRICT, 0.0))
        fail($sformatf("bench: request %0d for held word %0d is taken or too late (now %0d)", request, first + i, hcycle));
    end

    fork
      begin : planned_read
        timed_transfer(sample_time, addr, 1'b0, 32'h0, rdata, error);
      end
      begin : lane_reset
        if (reset_after) begin
          while (hcycle < last_request + 5) begin
            @(posedge hclk);
            #0.1;
          end
          rclk_reset(k, 10);

          // requests that find the rank resynchronizing
          for (int i = 0; i < 2; i++) begin
            schedule_empty_request(q, hcycle + 2 + 2 * i);
            slot_mode[(hcycle + 2 + 2 * i) % SLOTS] = RQ_INVALID;
          end
        end
      end
    join
    while (hcycle <= t + 2)
      @(posedge hclk);
    rd_suppress[q] = 1'b0;
    if (sat_rise[k] != t)
      fail($sformatf("bench: lane map %0d reached 255 in cycle %0d, planned for %0d", k, sat_rise[k], t));
  endtask

  // A read that starts in the cycle of the saturating write shows the bit of map k, and STATUS.map_saturated when
  // it was clear, while a read that starts one cycle earlier shows neither.
  task automatic check_planned_flag(int k, logic [15:0] addr, int offset, logic [31:0] data, bit error, longint start);
    logic [31:0] want;
    logic [31:0] mask;
    want = {10'h0, 6'h0, 10'h0, regs.map_run[5:0]};
    mask = 32'h003F_3F3F;
    for (int m = 0; m < 6; m++)
      want[16 + m] = (m == k) ? (offset == 0) : sat_bit[m];
    if (addr == STATUS_ADDR) begin
      want = {27'h0, offset == 0, 4'h0};
      mask = 32'h10;
    end
    if (error || (data & mask) !== want)
      fail($sformatf("%s %08h read from cycle %0d, lane map %0d wrote 255 in cycle %0d: error %b, expected %08h under mask %08h",
                     (addr == STATUS_ADDR) ? "STATUS" : "MAP_STATUS", data, start, k, start + offset, error, want, mask));
  endtask

  //==========================================================================================================
  // RUN SETTINGS
  //==========================================================================================================

  task automatic default_eyes();
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = 6 + (d % 4);
      host_eye_hi[d] = 20 + (d % 5);
    end
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++) begin
        dram_eye_lo[k][d] = 5 + ((k + d) % 5);
        dram_eye_hi[k][d] = 21 + ((3 * k + d) % 6);
      end
    phy_eval_vref = 3;
    flip_mode = 1;
    noise = 1'b0;
  endtask

  function automatic logic [31:0] random_dly_word(int lo, int hi);
    logic [23:0] codes;
    for (int d = 0; d < 4; d++)
      codes[6*d +: 6] = 6'($urandom_range(lo, hi));
    return dly_word(codes);
  endfunction

`ifdef MDB_FIFO_DEPTH
  localparam int WR_DEPTH = `MDB_FIFO_DEPTH;
`else
  localparam int WR_DEPTH = 24;
`endif

  // A write FIFO of 8 entries carries one word per rclk only at wr_latency 1.
  function automatic int bench_wr_latency(int wr_latency);
    return (WR_DEPTH <= 8) ? 1 : wr_latency;
  endfunction

  task automatic configure_lanes(int slip_max, int wr_latency, int latency_max);
    logic [31:0] slip;
    for (int k = 0; k < 4; k++) begin
      slip = 32'h0;
      for (int d = 0; d < 4; d++) begin
        slip[4*d +: 3] = 3'($urandom_range(0, slip_max));
        slip[16 + 4*d +: 3] = 3'($urandom_range(0, slip_max));
      end
      reg_write(lane_addr(k, LANE_SLIP), slip);
      reg_write(lane_addr(k, LANE_TIMING), {20'h0, 4'(bench_wr_latency(wr_latency)), 5'h0, 3'($urandom_range(0, latency_max))});
    end
    wait_hclk(30);
  endtask

  // Every DQ gets the largest read and write slip in one of the lanes, so each UI of the previous word is used.
  task automatic spread_slips();
    logic [31:0] slip;
    for (int k = 0; k < 4; k++) begin
      slip = 32'h0;
      for (int d = 0; d < 4; d++) begin
        slip[4*d +: 3] = 3'(7 - 2 * ((k + d) % 4));
        slip[16 + 4*d +: 3] = 3'(7 - 2 * ((k + d + 1) % 4));
      end
      reg_write(lane_addr(k, LANE_SLIP), slip);
    end
    wait_hclk(30);
  endtask

  task automatic set_lane_timing(int k, int wr_latency, int latency);
    reg_write(lane_addr(k, LANE_TIMING), {20'h0, 4'(bench_wr_latency(wr_latency)), 5'h0, 3'(latency)});
  endtask

  task automatic configure_codes();
    reg_write(HOST_DLY0_ADDR, random_dly_word(29, 35));
    reg_write(HOST_DLY1_ADDR, random_dly_word(29, 35));
    for (int k = 0; k < 4; k++) begin
      reg_write(dram_dly_addr(k), random_dly_word(28, 36));
      reg_write(dram_point_addr(k), point_word({3'd6, 5'(20 + k)}));
    end
    reg_write(HOST_POINT_ADDR, point_word({3'd1, 5'd10}));
    check_dram_codes_settled();
  endtask

  task automatic start_traffic(int release_latency, bit pattern);
    rd_pattern = pattern;
    for (int q = 0; q < 2; q++) begin
      rd_release[q] = release_latency;
      rank_rebase(q);
      wr_rank_on[q] = 1'b1;
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
      start_reads(q, RD_CONT, 0, 0, 1'b0);
    end
    wr_mode = WR_PATTERN;
  endtask

  task automatic stop_traffic();
    wr_mode = WR_OFF;
    wr_directed_cycle = -1;
    rd_mode[0] = RD_OFF;
    rd_mode[1] = RD_OFF;
    wait_hclk(300);
  endtask

  // Counter reads under traffic: never above the words seen by the end of the read, never below the
  // count some cycles before it began, and never falling unless the model saw a clear since the last read.
  task automatic hcnt_bounded_read(int index, inout logic [31:0] last);
    logic [31:0] data;
    int unsigned previous;
    previous = counters.host[index];
    reg_read(hcnt_addr(index), data);
    if (data > counters.host[index] || data + 16 < previous || (data < last && previous >= last))
      fail($sformatf("HCNT[%0d] read %0d under traffic: model %0d at the request, %0d at the response, last read %0d",
                     index, data, previous, counters.host[index], last));
    last = data;
  endtask

  // Lane counters count at delivery, a few hclk before the word reaches the host port.
  task automatic cnt_bounded_read(int k, int index, inout logic [31:0] last);
    logic [31:0] data;
    int unsigned previous;
    previous = counters.lane[k][index];
    reg_read(lane_addr(k, CNT_BASE + index), data);
    if (data > counters.lane[k][index] + 8 || data + 16 < previous || (data < last && previous >= last))
      fail($sformatf("lane %0d CNT[%0d] read %0d under traffic: model %0d at the request, %0d at the response, last read %0d",
                     k, index, data, previous, counters.lane[k][index], last));
    last = data;
  endtask

  // Full mismatch on every word until each host and lane counter has saturated.
  task automatic saturate_counters();
    for (int k = 0; k < 4; k++)
      reg_write(lane_addr(k, CNT_CLEAR), 32'h1);
    reg_write(HCNT_CLEAR_ADDR, 32'h1);
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = 40;
      host_eye_hi[d] = -40;
    end
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++) begin
        dram_eye_lo[k][d] = 40;
        dram_eye_hi[k][d] = -40;
      end
    flip_mode = 3;
    start_traffic(12, 1'b0);
    wait_hclk(131500);
    stop_traffic();
    for (int i = 0; i < 64; i++)
      if (counters.host[i] != 65535)
        fail($sformatf("bench: HCNT[%0d] model at %0d, not saturated", i, counters.host[i]));
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 32; i++)
        if (counters.lane[k][i] != 65535 || !counters.lane_known[k])
          fail($sformatf("bench: lane %0d CNT[%0d] model at %0d, not saturated", k, i, counters.lane[k][i]));
    check_host_counters();
    check_lane_counters();
  endtask

  task automatic print_figures();
    longint least;
    longint window;
    window = fig_end - fig_start;
    least = fig_points[0];
    for (int m = 1; m < 6; m++)
      if (fig_points[m] < least)
        least = fig_points[m];
    $display("FIGURE host_wr_words_per_kcycle %0d", fig_wr_words * 1000 / window);
    $display("FIGURE host_rd_words_per_kcycle %0d", fig_rd_words * 1000 / window);
    $display("FIGURE map_points_per_kcycle %0d", least * 1000 / window);
    $display("FIGURE max_read_latency_hclk %0.2f", max_latency);
    for (int m = 0; m < 6; m++)
      $display("NOTE map %0d points in the window: %0d", m, fig_points[m]);
    if (fig_wr_words * 1000 / window < 1000)
      fail($sformatf("host write throughput %0d words per kcycle, below 1000", fig_wr_words * 1000 / window));
    if (fig_rd_words * 1000 / window < 1000)
      fail($sformatf("host read throughput %0d words per kcycle, below 1000", fig_rd_words * 1000 / window));
    if (least * 1000 / window < 1000)
      fail($sformatf("map throughput %0d points per kcycle, below 1000", least * 1000 / window));
  endtask

  task automatic check_results(bit status_clean);
    logic [31:0] data;
    check_write_accounting();
    check_underflows();
    if (status_clean) begin
      reg_read(STATUS_ADDR, data);
      if (data[1:0] != 2'b00)
        fail($sformatf("STATUS %03h: underflow or drop flagged in a clean run", data[9:0]));
    end
  endtask

`ifdef MDB_C16
  //==========================================================================================================
  // DERIVATIVE MAPS
  //==========================================================================================================

  localparam string PAIR_NAMES [8] = '{
    "the same point 1 cycle before",
    "the same point 2 cycles before",
    "the same point 3 cycles before",
    "the other point of its word 1 cycle before",
    "the other point of its word 2 cycles before",
    "the other point of its word 3 cycles before",
    "itself two points before, the other point of its word between",
    "itself two points before, another word between"};

  // Each point against the two points before it in its map, by the cycles between their writes.
  function automatic void follow_point(int m, logic [7:0] point, longint t);
    longint gap;
    gap = t - point_cycle[m][1];
    if (gap >= 1 && gap <= 3) begin
      if (point == point_last[m][1])
        point_pairs[m][gap - 1]++;
      else if (point == (point_last[m][1] ^ 8'h01))
        point_pairs[m][gap + 2]++;
    end
    if (t - point_cycle[m][0] <= 3 && point == point_last[m][0] && point != point_last[m][1])
      point_pairs[m][(point_last[m][1] == (point ^ 8'h01)) ? 6 : 7]++;
    point_cycle[m][0] = point_cycle[m][1];
    point_last[m][0] = point_last[m][1];
    point_cycle[m][1] = t;
    point_last[m][1] = point;
  endfunction

  // The map comparisons of a run hold only if its points met the forwarding paths: in every map a point right after
  // the same point and right after the other point of its word, and in the host maps also with one idle cycle
  // between them and with a point between them.
  task automatic check_point_pairs();
    for (int m = 0; m < 6; m++)
      for (int i = 0; i < 8; i++) begin
        note($sformatf("map %0d points after %s: %0d", m, PAIR_NAMES[i], point_pairs[m][i]));
        if (point_pairs[m][i] == 0 && (i == 0 || i == 3 || (m >= 4 && i != 2 && i != 5)))
          fail($sformatf("bench: no point of map %0d came after %s", m, PAIR_NAMES[i]));
      end
  endtask

  // Points of the host sweep at dwell 1 go back by one when HOST_TIMING.phy_latency rises by 2, so the maps take
  // point X, X - 1 and X again in consecutive cycles, with X - 1 the other point of the word of X when X is odd. A
  // rise from an odd latency meets the other parity. Each write is planned to start in cycle s. The interface does
  // not say whether the host word of cycle s + 1 takes the old latency or the new one, so that word mismatches
  // nowhere and adds nothing to either point. Each step starts a new sweep, which stays in Vref rows 0 to 3, away
  // from the evaluation row 7, so the sweep records nothing.
  task automatic latency_steps();
    real         sample_time;
    real         phase;
    longint      cycle;
    longint      start;
    logic [31:0] rdata;
    bit          error;
    int          latency [6];
    logic [7:0]  touched [$];
    latency = '{2, 3, 5, 7, 1, 0};
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h30);
    host_eyes_for(2'b11);
    flip_mode = 3;
    reg_write(HOST_TIMING_ADDR, 0);
    reg_write(RC_DWELL_ADDR, 1);
    calibrate_start();
    reg_write(MAP_RUN_ADDR, 32'h30);
    for (int q = 0; q < 2; q++)
      wr_rank_on[q] = 1'b1;
    wr_mode = WR_PATTERN;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 6; i++) begin
        reg_write(RC_CTRL_ADDR, 32'h0000_0701);
        wait_hclk(10);
        plan_edge(6, 1'b0, sample_time, cycle, phase);
        start = cycle + start_offset;
        host_clean_cycle = start + 1;
        fork
          begin : latency_write
            timed_transfer(sample_time, HOST_TIMING_ADDR, 1'b1, latency[i], rdata, error);
          end
          begin : latency_model
            while (hcycle < start + 2)
              @(negedge hclk);
            touched.push_back(host_point_hist[(hcycle - 2 - regs.host_latency()) & 63]);
            regs.host_timing = latency[i];
          end
        join
        if (error)
          fail($sformatf("HOST_TIMING write of %0d got ERROR", latency[i]));
        wait_hclk(20);
        reg_write(RC_CTRL_ADDR, 32'h0000_0700);
      end
    wr_mode = WR_OFF;
    wait_hclk(20);
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    foreach (touched[i])
      for (int m = 4; m < 6; m++) begin
        check_map_word(m, touched[i]);
        check_map_word(m, touched[i] - 8'd2);
      end
  endtask

  // The cycle from which a MAP_RUN write stops a map is not known to the bench, so points that meet it under
  // traffic must add nothing. Every DQ passes from here until the eyes are set again.
  task automatic quiet_points();
    host_eyes_for(2'b00);
    for (int k = 0; k < 4; k++)
      lane_eyes_for(k, 4'h0);
    wait_hclk(60);
  endtask

  // Host words of full mismatch on the DQs that fail at the host point add RAISE_WORDS * 8 to their counts.
  task automatic raise_host_counts();
    int flips;
    flips = flip_mode;
    flip_mode = 3;
    host_fill_left = RAISE_WORDS;
    while (host_fill_left > 0)
      @(posedge hclk);
    wait_hclk(8);
    flip_mode = flips;
  endtask

  // Words of full mismatch from both ranks add RAISE_WORDS * 8 to the counts of the lane DQs that fail at each
  // DRAM point.
  task automatic raise_lane_counts();
    int     flips;
    longint last [2];
    int     n;
    flips = flip_mode;
    flip_mode = 3;
    for (int q = 0; q < 2; q++) begin
      rank_rebase(q);
      last[q] = rd_next_word[q] + RAISE_WORDS - 1;
      send_words(q, RAISE_WORDS);
    end
    n = 0;
    while (n < 2 * RAISE_WORDS + 200 && (rank_last_word[0] < last[0] || rank_last_word[1] < last[1])) begin
      @(posedge hclk);
      n++;
    end
    if (rank_last_word[0] < last[0] || rank_last_word[1] < last[1])
      fail($sformatf("bench: the ranks returned words %0d and %0d of %0d and %0d", rank_last_word[0],
                     rank_last_word[1], last[0], last[1]));
    wait_hclk(20);
    flip_mode = flips;
  endtask

  // One host word on the host DQs named, with the flips of the pattern given.
  task automatic host_word_on(logic [7:0] failing, logic [7:0] pattern);
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = failing[d] ? 40 : -100;
      host_eye_hi[d] = failing[d] ? -40 : 100;
    end
    flip_mode = 4;
    flip_pattern = pattern;
    wr_directed_rank = 0;
    wr_directed_step = 1;
    wr_directed_words = 1;
    wr_directed_cycle = hcycle + 4;
    wait_hclk(20);
    wr_directed_cycle = -1;
  endtask

  // Host counts of 65,534 raise no flag, and one mismatch more reaches exactly 65,535. A MAP_STATUS read that starts
  // in the cycle of that write shows the flag of map 4, and one that starts the cycle before the write of map 5
  // does not yet show its flag. Further points leave every count at 65,535.
  task automatic exact_saturation();
    logic [7:0]  point;
    logic [31:0] data;
    bit          error;
    longint      start;
    point = {3'd5, 5'd9};
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h3F);
    reg_write(STATUS_ADDR, 32'h10);
    reg_write(HOST_POINT_ADDR, point_word(point));
    reg_write(MAP_RUN_ADDR, 32'h30);

    // 8,191 words of 8 mismatches, then 6 more on host DQs 2 and 5
    host_eyes_for(2'b11);
    flip_mode = 3;
    host_fill_left = COUNT_MAX / 8;
    while (host_fill_left > 0)
      @(posedge hclk);
    host_word_on(8'h24, 8'h3F);
    for (int d = 0; d < 4; d++)
      if (int'(maps.count[4][point][d]) != ((d == 2) ? 65534 : 65528) ||
          int'(maps.count[5][point][d]) != ((d == 1) ? 65534 : 65528))
        fail($sformatf("bench: host maps at DQ %0d hold %0d and %0d", d, maps.count[4][point][d], maps.count[5][point][d]));
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    reg_expect(map_addr(4, point, 1), 32'hFFF8_FFFE, 32'hFFFF_FFFF, "map 4 DQ 3 and 2 at 65,528 and 65,534");
    reg_expect(map_addr(5, point, 0), 32'hFFFE_FFF8, 32'hFFFF_FFFF, "map 5 DQ 1 and 0 at 65,534 and 65,528");
    reg_expect(MAP_STATUS_ADDR, 32'h0000_0000, 32'h003F_3F3F, "MAP_STATUS with counts of 65,534");
    check_saturation("with counts of 65,534", 32'h30F);
    reg_write(MAP_RUN_ADDR, 32'h30);

    // one mismatch on host DQ 2, then on host DQ 5, each written at a planned cycle
    host_raise = 1'b0;
    host_eyes_for(2'b00);
    host_eye_lo[2] = 40;
    host_eye_hi[2] = -40;
    flip_mode = 4;
    flip_pattern = 8'h01;
    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 0, 1, 4, data, error, start);
    if (error || data !== 32'h0010_0030)
      fail($sformatf("MAP_STATUS %08h read from cycle %0d, in which map 4 wrote 65,535, expected 00100030", data, start));
    host_eyes_for(2'b00);
    host_eye_lo[5] = 40;
    host_eye_hi[5] = -40;
    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 1, 1, 5, data, error, start);
    if (error || data !== 32'h0010_0030)
      fail($sformatf("MAP_STATUS %08h read from cycle %0d, before map 5 wrote 65,535, expected 00100030", data, start));
    host_raise = 1'b1;
    check_saturation("after maps 4 and 5 reached exactly 65,535", 32'h30F);
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    reg_expect(map_addr(4, point, 1), 32'hFFF8_FFFF, 32'hFFFF_FFFF, "map 4 DQ 3 and 2 at 65,528 and 65,535");
    reg_write(MAP_RUN_ADDR, 32'h30);

    // a full word more, and every count stops at 65,535
    host_word_on(8'hFF, 8'hFF);
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    for (int m = 4; m < 6; m++)
      for (int h = 0; h < 2; h++)
        reg_expect(map_addr(m, point, h), 32'hFFFF_FFFF, 32'hFFFF_FFFF, $sformatf("map %0d half %0d saturated", m, h));
    check_map_word(4, point);
    check_map_word(5, point);
  endtask

  // Both points of the first words of every map hold counts when a MAP_CLEAR is cut by hrst_n in cycle
  // s + CUT_CYCLE. The clear leaves zeros in both points of words 0 to CUT_CYCLE - 3 and the old counts in both
  // points of the words after them, and a whole clear after the reset zeroes every point.
  localparam int CUT_CYCLE = 14;

  task automatic clear_cut_both_points();
    real         sample_time;
    real         phase;
    longint      cycle;
    longint      start;
    logic [31:0] rdata;
    bit          error;

    // host and DRAM sweeps from point 0 at dwell 2, full mismatch everywhere
    clear_maps(6'h3F);
    host_eyes_for(2'b11);
    for (int k = 0; k < 4; k++)
      lane_eyes_for(k, 4'hF);
    flip_mode = 3;
    noise = 1'b0;
    reg_write(RC_DWELL_ADDR, 2);
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(12, 1'b0);
    wait_hclk(40);
    reg_write(RC_CTRL_ADDR, 32'h0000_0003);
    wait_hclk(40);
    reg_write(RC_CTRL_ADDR, 32'h0000_0000);
    dram_sequencer_settle();
    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    for (int p = 0; p < 2 * CUT_CYCLE + 2; p++)
      if (maps.count[4][p][0] == '0 || maps.count[5][p][0] == '0)
        fail($sformatf("bench: host map point %02h holds no count before the clear", p));

    // the cut, with the zero of the reset cycle still written
    calibrate_start();
    plan_edge(8, 1'b0, sample_time, cycle, phase);
    start = cycle + start_offset;
    fork
      begin : cut_transfer
        timed_transfer(sample_time, MAP_CLEAR_ADDR, 1'b1, 32'h3F, rdata, error);
      end
      begin : cut_reset
        @(negedge hclk);
        while (hcycle < start + CUT_CYCLE)
          @(negedge hclk);
        #0.1;
        hrst_n = 1'b0;
        hclk_reset_model();
        for (int m = 0; m < 6; m++)
          for (int p = 0; p < 2 * (CUT_CYCLE - 2); p++)
            for (int d = 0; d < 4; d++)
              maps.count[m][p][d] = '0;
      end
    join
    if (error)
      fail($sformatf("MAP_CLEAR from cycle %0d cut by hrst_n in cycle s + %0d got ERROR", start, CUT_CYCLE));
    wait_hclk(8);
    @(negedge hclk);
    hrst_n = 1'b1;
    wait_hclk(60);
    wait_rank_state_clear(60);
    for (int m = 0; m < 6; m++) begin
      check_map_word(m, 8'h00);
      for (int w = CUT_CYCLE - 4; w <= CUT_CYCLE; w++)
        check_map_word(m, 8'(2 * w));
    end

    // a whole clear
    clear_maps(6'h3F);
    for (int m = 0; m < 6; m++)
      for (int w = CUT_CYCLE - 3; w <= CUT_CYCLE - 2; w++)
        check_map_word(m, 8'(2 * w));
  endtask
`endif

  //==========================================================================================================
  // RUN: workload
  //==========================================================================================================

  task automatic run_workload();
    logic [31:0] data;
    logic [31:0] last [4];
    bench_reset();
    init_core();
    default_eyes();
    configure_lanes(7, 2, 3);
    reg_write(HOST_TIMING_ADDR, $urandom_range(0, 3));
    configure_codes();
    reg_write(RC_DWELL_ADDR, 16);
    reg_write(IRQ_ENABLE_ADDR, 32'h3FF);
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(11, 1'b1);
    fig_start = hcycle + 300;
    fig_end = fig_start + 4000;

    // long runs into one map word
    wait_hclk(500);
    for (int i = 0; i < 4; i++)
      last[i] = 0;
    for (int i = 0; i < 4; i++)
      hcnt_bounded_read(8 * i + 1, last[i]);
    reg_expect(RANK_STATE_ADDR, 32'h0, 32'h0000_00F3, "RANK_STATE under traffic");
    reg_read_refused(map_addr(4, 5, 0), "map running");
    reg_write(HOST_POINT_ADDR, point_word({3'd1, 5'd11}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd6, 5'(21 + k)}));
    wait_hclk(400);
    for (int i = 0; i < 4; i++)
      hcnt_bounded_read(8 * i + 1, last[i]);
    reg_write(HOST_POINT_ADDR, point_word({3'd1, 5'd12}));

    // recentering sweeps both sides at dwell 16
    reg_write(RC_CTRL_ADDR, 32'h0000_0303);
    wait_hclk(1500);
    reg_write_refused(HOST_DLY0_ADDR, random_dly_word(20, 40), "host code while host_en");
    reg_write_refused(dram_point_addr(2), 32'h0000_0101, "DRAM code while dram_en");
    reg_read_refused(map_addr(1, 100, 1), "map running");
    reg_read(STATUS_ADDR, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS %03h under clean traffic", data[9:0]));
    wait_hclk(3100);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);
    dram_sequencer_settle();

    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_results(1'b1);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    for (int k = 1; k < 4; k++)
      if (drc_sweeps[k] != drc_sweeps[0])
        fail($sformatf("lanes saw %0d and %0d DRAM sweeps", drc_sweeps[0], drc_sweeps[k]));
    reg_expect(RC_SWEEPS_ADDR, {16'(drc_sweeps[0]), 16'(hrc_sweeps)}, 32'hFFFF_FFFF, "RC_SWEEPS");
    reg_expect(STATUS_ADDR, {22'h0, drc_sweeps[0] > 0, hrc_sweeps > 0, 8'h0}, 32'h0000_0300, "STATUS done flags");
    check_irq();
    check_host_counters();
    check_lane_counters();
    check_maps(6'h3F);
    print_figures();
    note($sformatf("sweeps: host %0d, DRAM %0d", hrc_sweeps, drc_sweeps[0]));
  endtask

  //==========================================================================================================
  // RUN: rank_drift (rank phase drift at release latency 11, write bursts under wander, owed pops)
  //==========================================================================================================

  // Phase wander moves an rclk edge by up to about 35 ps against hclk while a word crosses, so the bench
  // requests a word whose capture edge lies within 50 ps before an hclk edge one cycle later.
  // The write schedule is fixed when a lane aligns, and a sustained frequency offset moves every later word
  // against it without bound, which the design does not cover. Writes therefore run under the bounded
  // wander alone, and the offset of 1500 ppm each way is applied last, to reads only.
  task automatic run_rank_drift();
    capture_guard = 0.05;
    bench_reset();
    init_core();
    default_eyes();
    configure_lanes(4, 3, 3);
    configure_codes();
    for (int k = 0; k < 4; k++)
      wr_late_ok[k] = (WR_DEPTH <= 8);
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(11, 1'b0);
    for (int q = 0; q < 2; q++) begin
      start_reads(q, RD_BURSTS, 96, 4, 1'b0);
      wr_drop_ok[q] = 1'b1;
    end

    // write bursts of a few hundred words per rank, with gaps, under rclk wander
    for (int b = 0; b < 10; b++) begin
      wr_rank_on[b % 2] = 1'b0;
      wait_hclk(80);
      wr_rank_on[b % 2] = 1'b1;
      wait_hclk(420);
    end
    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    rclk_hold = 1'b1;
    check_results(1'b0);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1, "STATUS.rd_underflow under wander");
    note($sformatf("write bursts under wander: %0d words dropped whole", bench_drops));
    check_host_counters();
    check_lane_counters();
    check_maps(6'h3F);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 8);
    rclk_hold = 1'b0;
    wait_hclk(20);

    // requests made too early leave the rank on the next word
    start_traffic(12, 1'b0);
    for (int q = 0; q < 2; q++) begin
      start_reads(q, RD_BURSTS, 96, 4, 1'b0);
      wr_drop_ok[q] = 1'b1;
    end
    rd_early_cycles = 1;
    for (int i = 0; i < 24; i++) begin
      wait_hclk(70);
      rd_early[i % 2] = 1;
    end
    wait_hclk(200);
    stop_traffic();
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 8);
    note($sformatf("early requests: %0d of them returned no word", bench_underflows));

    // rank 0 runs 1500 ppm fast and rank 1 1500 ppm slow, reads only
    reg_write(STATUS_ADDR, 32'h1);
    reg_write(RD_UNDERFLOWS_ADDR, 0);
    clear_maps(6'h0F);
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_addr(k, CNT_CLEAR), 32'h1);
      move_phase(k, (k < 2) ? -1.0e6 : 1.0e6, 1.5e-3);
    end
    max_latency = 0.0;
    guarded = 0;
    rd_words[0] = 0;
    rd_words[1] = 0;
    reg_write(MAP_RUN_ADDR, 32'h0F);
    start_traffic(11, 1'b0);
    wr_mode = WR_OFF;
    for (int q = 0; q < 2; q++)
      start_reads(q, RD_BURSTS, 96, 4, 1'b0);
    wait_hclk(5000);
    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_results(1'b0);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1, "STATUS.rd_underflow under drift");
    check_lane_counters();
    check_maps(6'h0F);
    note($sformatf("release latency 11 under drift: %0d words, %0d of them requested a cycle later, max latency %0.2f hclk",
                   rd_words[0] + rd_words[1], guarded, max_latency));
  endtask

  //==========================================================================================================
  // RUN: write_fill (write schedule by wr_latency, write and read framing at every slip, FIFO fill, lane reset)
  //==========================================================================================================

  task automatic single_write_delay(int rank, output longint delay [2]);
    longint base [2];
    longint c;
    longint emitted [2];
    c = hcycle + 20;
    if (c % 2 != 0)
      c++;
    emitted[0] = lane_words_out[2 * rank];
    emitted[1] = lane_words_out[2 * rank + 1];
    wr_directed_rank = rank;
    wr_directed_cycle = c;
    while (hcycle <= c)
      @(posedge hclk);
    base[0] = rcycle[2 * rank];
    base[1] = rcycle[2 * rank + 1];
    wait_hclk(100);
    for (int h = 0; h < 2; h++) begin
      if (lane_words_out[2 * rank + h] != emitted[h] + 1)
        fail($sformatf("single write to rank %0d: lane %0d sent %0d words", rank, 2 * rank + h, lane_words_out[2 * rank + h] - emitted[h]));
      delay[h] = wq_last_emit[2 * rank + h] - base[h];
    end
  endtask

  // Every DQ of every lane takes each slip from 0 to 7 once, with different slips on the DQs of a lane.
  task automatic framing_slips(int turn);
    logic [31:0] slip;
    for (int k = 0; k < 4; k++) begin
      slip = 32'h0;
      for (int d = 0; d < 4; d++) begin
        slip[4*d +: 3] = 3'((turn + 3 * d + k + 4) % 8);
        slip[16 + 4*d +: 3] = 3'((turn + d + 2 * k) % 8);
      end
      reg_write(lane_addr(k, LANE_SLIP), slip);
    end
    wait_hclk(30);
  endtask

  task automatic run_write_fill();
    longint delay [3][2];
    int     latencies [3];
    longint words [2];
    longint tails [2];
    longint c;
    bench_reset();
    init_core();
    default_eyes();
    noise = 1'b1;
    configure_lanes(3, 4, 2);
    configure_codes();

    // a word leaves one rclk later for each step of wr_latency
    latencies = '{1, 9, 15};
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 2; k++)
        reg_write(lane_addr(k, LANE_TIMING), {20'h0, 4'(latencies[i]), 5'h0, 3'(regs.lane_latency(k))});
      wait_hclk(40);
      single_write_delay(0, delay[i]);
    end
    for (int h = 0; h < 2; h++) begin
      note($sformatf("lane %0d write delay in rclk at wr_latency 1, 9, 15: %0d %0d %0d", h,
                     delay[0][h], delay[1][h], delay[2][h]));
      if (delay[1][h] - delay[0][h] != 8)
        fail($sformatf("lane %0d: wr_latency 9 adds %0d rclk to wr_latency 1, expected 8", h, delay[1][h] - delay[0][h]));
      if (delay[2][h] - delay[0][h] != 14)
        fail($sformatf("lane %0d: wr_latency 15 adds %0d rclk to wr_latency 1, expected 14", h, delay[2][h] - delay[0][h]));
    end
    set_lane_timing(0, 4, regs.lane_latency(0));
    set_lane_timing(1, 4, regs.lane_latency(1));
    wait_hclk(40);

    // write and read bursts with gaps of 1, 2 and many rclk, at every slip
    for (int turn = 0; turn < 8; turn++) begin
      framing_slips(turn);
      start_traffic(12, 1'b0);
      wb_max_len = 5;
      wr_mode = WR_BURSTS;
      for (int q = 0; q < 2; q++) begin
        start_reads(q, RD_BURSTS, 5, 1, 1'b1);
        rd_gap_mix[q] = 1'b1;
      end
      wait_hclk(260);
      wr_mode = WR_OFF;
      for (int q = 0; q < 2; q++)
        rd_mode[q] = RD_OFF;
      wait_hclk(60);
      rd_gap_mix[0] = 1'b0;
      rd_gap_mix[1] = 1'b0;
    end
    check_results(1'b1);
    check_lane_counters();
    for (int k = 0; k < 4; k++)
      if (ws_tails[k] == 0)
        fail($sformatf("bench: lane %0d sent no tail cycle in the framing bursts", k));
    note($sformatf("framing bursts: tail cycles %0d %0d %0d %0d, read words %0d", ws_tails[0], ws_tails[1], ws_tails[2],
                   ws_tails[3], rd_words[0] + rd_words[1]));

    // a burst of two words with slip 3 on DQ 1 alone: its last three UIs on DQ 1 leave in the tail cycle
    for (int k = 0; k < 2; k++)
      reg_write(lane_addr(k, LANE_SLIP), 32'h0030_0000);
    wait_hclk(30);
    for (int h = 0; h < 2; h++) begin
      words[h] = lane_words_out[h];
      tails[h] = ws_tails[h];
    end
    c = hcycle + 10;
    if ((c - h_last_reset_cycle - 1) % 2 != 0)
      c++;
    wr_directed_rank = 0;
    wr_directed_words = 2;
    wr_directed_step = 2;
    wr_directed_cycle = c;
    wait_hclk(1100);
    wr_directed_cycle = -1;
    wr_directed_words = 1;
    wr_directed_step = 1;
    for (int h = 0; h < 2; h++) begin
      if (lane_words_out[h] - words[h] != 2 || ws_tails[h] - tails[h] != 1)
        fail($sformatf("two-word burst: lane %0d sent %0d words and %0d tail cycles in 1 us, expected 2 and 1", h,
                       lane_words_out[h] - words[h], ws_tails[h] - tails[h]));
      else if (ws_last_tail[h] != wq_last_emit[h] + 1)
        fail($sformatf("two-word burst: lane %0d tail cycle at rclk %0d, last word at %0d", h, ws_last_tail[h],
                       wq_last_emit[h]));
    end
    note($sformatf("two-word burst at slip 3 on DQ 1: tail in rclk %0d after the last word in %0d", ws_last_tail[0],
                   wq_last_emit[0]));

    // fill the rank 0 write FIFOs: twice the drain rate, so words are dropped whole
    spread_slips();
    start_traffic(12, 1'b0);
    wr_drop_ok[0] = 1'b1;
    wr_mode = WR_ONE_RANK;
    wr_one_rank = 0;
    wait_hclk(1200);
    wr_mode = WR_OFF;
    wait_hclk(300);
    finalize_writes(0, 1'b1);
    finalize_writes(1, 1'b1);
    if (bench_drops == 0)
      fail("two words per rclk into one rank dropped nothing");
    note($sformatf("write FIFO fill: %0d of the words dropped whole", bench_drops));
    reg_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.wr_drop after a fill");
    reg_write(STATUS_ADDR, 32'h2);
    reg_expect(STATUS_ADDR, 32'h0, 32'h2, "STATUS.wr_drop after W1C");
    check_results(1'b0);
    for (int k = 0; k < 2; k++)
      check_lane_status(k, 4);

    // lane 1 reset in a write burst
    for (int k = 0; k < 4; k++)
      set_lane_timing(k, 2, regs.lane_latency(k));
    reg_write(WR_DROPS_ADDR, 0);
    reg_write(dram_dly_addr(1), random_dly_word(36, 44));
    reg_write(dram_point_addr(1), point_word({3'd2, 5'd7}));
    check_dram_codes_settled();

    // At depth 8 two words to one rank in consecutive hclk cycles take one entry more than the FIFO holds
    // at the line rate, so the pattern may drop words whole there.
    for (int q = 0; q < 2; q++)
      wr_drop_ok[q] = (WR_DEPTH <= 8);
    wr_mode = WR_PATTERN;
    wait_hclk(300);
    rclk_reset(1, 12);
    wait_hclk(30);
    rd_mode[0] = RD_OFF;
    wait_rank_state_clear(60);
    wr_drop_ok[0] = (WR_DEPTH <= 8);
    wr_lose_mask[0] = 2'b00;
    check_dram_codes_settled();
    reg_expect(STATUS_ADDR, 32'h4, 32'h4, "STATUS.resync of rank 0 after lane 1 reset");
    reg_write(STATUS_ADDR, 32'h4);
    reg_expect(lane_addr(1, LANE_STATUS), 32'h4, 32'h4, "lane 1 rclk_reset_seen");
    reg_write(lane_addr(1, LANE_STATUS), 32'h4);
    reg_expect(lane_addr(1, LANE_STATUS), 32'h0, 32'h4, "lane 1 rclk_reset_seen after W1C");
    rank_rebase(0);
    start_reads(0, RD_CONT, 0, 0, 1'b0);
    wait_hclk(600);
    stop_traffic();
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    note($sformatf("lane reset in a burst: %0d words dropped whole", bench_drops));
  endtask

  //==========================================================================================================
  // RUN: write_latency (latency of every write word under wander, lane reset, early drift past the margin, hclk reset)
  //==========================================================================================================

  task automatic write_latency_notes(int first, int last);
    for (int k = first; k <= last; k++)
      note($sformatf("lane %0d: %0d words on time, latency %0.3f to %0.3f rclk (%0.2f to %0.2f ns), d %0.3f to %0.3f rclk; %0d waited, %0d late",
                     k, sched.on_time[k], sched.lat_min[k], sched.lat_max[k], sched.lat_min[k] * rclk_period,
                     sched.lat_max[k] * rclk_period, sched.d_min[k], sched.d_max[k], sched.waited[k], sched.late_words[k]));
    for (int q = first / 2; q <= last / 2; q++)
      note($sformatf("rank %0d: %0d words from both lanes, even lane less odd lane %0.3f to %0.3f rclk", q, sched.pairs[q],
                     sched.diff_min[q], sched.diff_max[q]));
  endtask

  task automatic rank_after_reset(int q);
    wait_rank_state_clear(60);
    wr_drop_ok[q] = 1'b0;
    wr_lose_mask[q] = 2'b00;
    check_dram_codes_settled();
    reg_write(STATUS_ADDR, 32'h4 << q);
  endtask

  task automatic run_write_latency();
    real early;
    capture_guard = 0.05;
    bench_reset();
    init_core();
    default_eyes();
    configure_lanes(7, 4, 3);
    configure_codes();

    // mixed write runs and isolated words with reads, under slow wander
    start_traffic(12, 1'b0);
    wr_mode = WR_MIX;
    wait_hclk(6000);

    // lane 3 reset under traffic aligns it again
    wr_drop_ok[1] = 1'b1;
    rclk_reset(3, 9);
    rd_mode[1] = RD_OFF;
    wait_hclk(30);
    rank_after_reset(1);
    reg_write(lane_addr(3, LANE_STATUS), 32'h4);
    rank_rebase(1);
    start_reads(1, RD_CONT, 0, 0, 1'b0);
    wait_hclk(6000);
    stop_traffic();
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    write_latency_notes(0, 3);
    for (int k = 0; k < 4; k++)
      if (sched.on_time[k] < 500 || sched.waited[k] < 100)
        fail($sformatf("bench: lane %0d sent %0d words on time and %0d behind others", k, sched.on_time[k], sched.waited[k]));

    // lane 2 moves early by 1.5 rclk after a fresh alignment, so with its wander it stays inside the margin
    // of 3 rclk at wr_latency 4
    wr_drop_ok[1] = 1'b1;
    rclk_reset(2, 9);
    wait_hclk(30);
    rank_after_reset(1);
    reg_write(lane_addr(2, LANE_STATUS), 32'hF);
    early = 1.5 * rclk_period;
    move_phase(2, -early, 1.0e-3);
    wr_mode = WR_MIX;
    wait_hclk(4000);
    wr_mode = WR_OFF;
    wait_hclk(100);
    check_lane_status(2, 4);
    note($sformatf("lane 2 moved %0.2f ns early: %0d late words", early, sched.late_words[2]));

    // then by 6 rclk in all, past the margin: words leave late and set wr_late in lane 2 alone
    wr_late_ok[2] = 1'b1;
    early = 6.0 * rclk_period;
    move_phase(2, -early, 1.0e-3);
    wr_mode = WR_MIX;
    wait_hclk(9500);
    wr_mode = WR_OFF;
    wait_hclk(100);
    if (sched.late_words[2] == 0)
      fail("lane 2 moved 6 rclk early and no word left late");
    reg_expect(lane_addr(2, LANE_STATUS), 32'h8, 32'h8, "lane 2 wr_late after early drift past the margin");
    reg_expect(lane_addr(3, LANE_STATUS), 32'h0, 32'h8, "lane 3 wr_late without drift");
    note($sformatf("lane 2 moved %0.2f ns early: %0d late words", early, sched.late_words[2]));

    // a reset of lane 2 aligns it at its new phase, and the words are on time again
    sched.restart_figures(2);
    sched.restart_figures(3);
    rclk_reset(2, 9);
    wait_hclk(30);
    rank_after_reset(1);
    reg_write(lane_addr(2, LANE_STATUS), 32'hF);
    wr_late_ok[2] = 1'b0;
    wr_mode = WR_MIX;
    wait_hclk(2500);
    stop_traffic();
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    write_latency_notes(2, 3);

    // hclk reset under write traffic
    // Rank 1 takes no reads here, because lane 2 still runs 6 rclk ahead of lane 3.
    start_traffic(12, 1'b0);
    rd_mode[1] = RD_OFF;
    wr_mode = WR_MIX;
    wait_hclk(300);
    @(negedge hclk);
    #0.1;
    hrst_n = 1'b0;
    hclk_reset_model();
    wr_mode = WR_OFF;
    rd_mode[0] = RD_OFF;
    rd_mode[1] = RD_OFF;
    for (int q = 0; q < 2; q++) begin
      rank_loosen(q);
      wr_drop_ok[q] = 1'b1;
      wr_lose_mask[q] = 2'b11;
    end
    wait_hclk(11);
    @(negedge hclk);
    hrst_n = 1'b1;
    wait_hclk(20);

    // The lane clocks keep running after the reset, so every word after it is judged against a schedule
    // that each lane took again from the restarted host slot count.
    wait_rank_state_clear(60);
    for (int q = 0; q < 2; q++) begin
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
    end
    configure_lanes(7, 4, 3);
    configure_codes();
    for (int k = 0; k < 4; k++)
      sched.restart_figures(k);
    start_traffic(12, 1'b0);
    rd_mode[1] = RD_OFF;
    wr_mode = WR_MIX;
    wait_hclk(1000);
    stop_traffic();
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    write_latency_notes(0, 3);
    for (int k = 0; k < 4; k++)
      if (sched.on_time[k] < 50 || sched.lost[k])
        fail($sformatf("bench: lane %0d sent %0d words on time after the hclk reset%s", k, sched.on_time[k],
                       sched.lost[k] ? ", and its schedule was not judged" : ""));
    for (int q = 0; q < 2; q++)
      if (sched.pairs[q] < 50)
        fail($sformatf("bench: rank %0d sent %0d words from both lanes after the hclk reset", q, sched.pairs[q]));
  endtask

  //==========================================================================================================
  // RUN: fifo_pointers (every occupancy and wrap of both FIFOs, at any depth)
  //==========================================================================================================

  // The rclk phases move by 2.5 ns each way over the first phases, so the pointer synchronizers see every
  // phase. That passes the early margin of a small wr_latency, so words may leave late.
  task automatic run_fifo_pointers();
    int choice;
    capture_guard = 0.05;
    bench_reset();
    init_core();
    default_eyes();
    configure_lanes(4, 4, 3);
    configure_codes();
    for (int k = 0; k < 4; k++) begin
      wr_late_ok[k] = 1'b1;
      move_phase(k, (k < 2) ? -2.5 : 2.5, 8.0e-4);
    end
    for (int phase = 0; phase < 10; phase++) begin
      for (int k = 0; k < 4; k++)
        set_lane_timing(k, $urandom_range(1, 15), regs.lane_latency(k));
      wait_hclk(30);
      start_traffic(11 + $urandom_range(0, 2), 1'b0);
      for (int q = 0; q < 2; q++)
        start_reads(q, RD_BURSTS, 40, 12, 1'b1);
      // a long burst release latency can fill a shallow write FIFO, so every phase may drop words whole
      wr_drop_ok[0] = 1'b1;
      wr_drop_ok[1] = 1'b1;
      choice = phase % 3;
      if (choice == 0)
        wr_mode = WR_PATTERN;
      else if (choice == 1) begin
        wr_drop_ok[phase % 2] = 1'b1;
        wr_one_rank = phase % 2;
        wr_mode = WR_ONE_RANK;
      end
      else begin
        wr_drop_ok[0] = 1'b1;
        wr_drop_ok[1] = 1'b1;
        wr_random_pct = 60 + 4 * phase;
        wr_mode = WR_RANDOM;
      end
      wait_hclk(500);
      stop_traffic();
    end
    check_results(1'b0);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    note($sformatf("write words out per lane: %0d %0d %0d %0d, dropped whole %0d",
                   lane_words_out[0], lane_words_out[1], lane_words_out[2], lane_words_out[3], bench_drops));

    // read FIFO overflow on rank 1: no requests while the PHY keeps sending
    start_traffic(12, 1'b0);
    wr_drop_ok[0] = 1'b1;
    wr_drop_ok[1] = 1'b1;
    wait_hclk(200);
    rank_loosen(1);
    rd_suppress[1] = 1'b1;
    wait_hclk(60);
    rd_mode[1] = RD_OFF;
    wait_hclk(40);
    rd_suppress[1] = 1'b0;
    wait_rank_state_clear(60);
    reg_expect(STATUS_ADDR, 32'h8, 32'h8, "STATUS.resync of rank 1 after a read overflow");
    for (int k = 2; k < 4; k++) begin
      reg_expect(lane_addr(k, LANE_STATUS), 32'h1, 32'h1, $sformatf("lane %0d rd_overflow", k));
      reg_write(lane_addr(k, LANE_STATUS), 32'h1);
    end
    rank_rebase(1);
    start_reads(1, RD_CONT, 0, 0, 1'b0);
    wait_hclk(400);
    stop_traffic();
    check_results(1'b0);
  endtask

  //==========================================================================================================
  // RUN: read_latency (every release latency, peak read FIFO occupancy)
  //==========================================================================================================

  task automatic run_read_latency();
    logic [31:0] data;
    int          peak [4][4];
    bench_reset();
    init_core();
    default_eyes();
    noise = 1'b1;
    configure_lanes(7, 2, 3);
    spread_slips();
    configure_codes();
    for (int rl = 11; rl <= 14; rl++) begin
      for (int k = 0; k < 4; k++) begin
        reg_write(lane_addr(k, LANE_STATUS), 32'h0);
        reg_expect(lane_addr(k, LANE_STATUS), 32'h0, 32'hFFFF_0F00, $sformatf("lane %0d rd_peak after a write while idle", k));
      end
      max_latency = 0.0;
      start_traffic(rl, 1'b0);
      wait_hclk(900);
      stop_traffic();
      for (int k = 0; k < 4; k++) begin
        reg_read(lane_addr(k, LANE_STATUS), data);
        peak[rl - 11][k] = int'(data[11:8]);
        if (peak[rl - 11][k] < 1 || peak[rl - 11][k] > 4)
          fail($sformatf("lane %0d rd_peak %0d at release latency %0d, expected 1 to 4", k, peak[rl - 11][k], rl));
      end
      $display("NOTE %s: release latency %0d: max latency %0.2f hclk, rd_peak %0d %0d %0d %0d", test_name, rl,
               max_latency, peak[rl - 11][0], peak[rl - 11][1], peak[rl - 11][2], peak[rl - 11][3]);
      if (max_latency > real'(rl) + 0.01 || max_latency < real'(rl) - 1.0)
        fail($sformatf("release latency %0d: longest word latency %0.2f hclk", rl, max_latency));
    end
    for (int k = 0; k < 4; k++)
      if (peak[3][k] < peak[0][k])
        fail($sformatf("lane %0d rd_peak %0d at latency 14 below %0d at latency 11", k, peak[3][k], peak[0][k]));
    check_results(1'b1);
    check_host_counters();
    check_lane_counters();

    // four pops in a row: the fourth word finds the point buffer full and gives no points
    reg_write(MAP_RUN_ADDR, 32'h0F);
    for (int q = 0; q < 2; q++) begin
      rank_rebase(q);
      rd_train[q] = 1'b1;
      start_reads(q, RD_BURSTS, 4, 6, 1'b0);
      wait_hclk(300);
      stop_bursts(q);
      rd_train[q] = 1'b0;
    end
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_maps(6'h0F);
    check_lane_counters();
    for (int k = 0; k < 4; k++) begin
      if (map_drops_expected[k] == 0)
        fail($sformatf("bench: no pop train filled the point buffer of lane %0d", k));
      check_lane_status(k, 8);
    end
    note($sformatf("pop trains: %0d %0d %0d %0d words without points", map_drops_expected[0], map_drops_expected[1],
                   map_drops_expected[2], map_drops_expected[3]));

    // owed pops saturate at seven
    for (int q = 0; q < 2; q++) begin
      rank_rebase(q);
      for (int i = 0; i < 10; i++)
        schedule_empty_request(q, hcycle + 4 + i);
      wait_hclk(30);
      if (rank_owed[q] != 7)
        fail($sformatf("bench: %0d pops owed after ten requests to idle rank %0d", rank_owed[q], q));
      start_reads(q, RD_CONT, 0, 0, 1'b0);
      wait_hclk(200);
      stop_reads();
    end

    // an owed pop discards the word in the cycle that the next pop arrives, and that pop returns nothing
    rank_rebase(0);
    rd_release[0] = 11;
    rd_pairs[0] = 4;
    start_reads(0, RD_BURSTS, 6, 12, 1'b0);
    wait_hclk(200);
    stop_bursts(0);
    if (rd_pairs[0] != 0)
      fail($sformatf("bench: %0d early request pairs not made", rd_pairs[0]));

    check_results(1'b0);
  endtask

  //==========================================================================================================
  // RUN: code_change (back-to-back code changes from the sequencer and the register port)
  //==========================================================================================================

  task automatic run_code_change();
    logic [31:0] dly;
    int          latency_ends [2] = '{7, 1};
    bench_reset();
    init_core();
    default_eyes();
    flip_mode = 2;
    configure_lanes(7, 2, 0);
    set_lane_timing(0, 2, 0);
    set_lane_timing(1, 2, 2);
    set_lane_timing(2, 2, 5);
    set_lane_timing(3, 2, 7);
    reg_write(HOST_TIMING_ADDR, 1);
    configure_codes();
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(12, 1'b0);
    wait_hclk(200);

    // register port, back to back
    for (int k = 0; k < 4; k++) begin
      reg_write_pair(dram_point_addr(k), point_word(8'($urandom)), dram_dly_addr(k), random_dly_word(20, 44));
      reg_write_pair(dram_dly_addr(k), random_dly_word(20, 44), dram_point_addr(k), point_word(8'($urandom)));
    end
    reg_write_pair(HOST_POINT_ADDR, point_word(8'($urandom)), HOST_DLY0_ADDR, random_dly_word(20, 44));
    reg_write_pair(HOST_DLY1_ADDR, random_dly_word(20, 44), HOST_POINT_ADDR, point_word({3'd6, 5'($urandom)}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd6, 5'($urandom)}));
    check_dram_codes_settled();

    // sequencer at dwell 1, with refused register writes in between
    reg_write(RC_DWELL_ADDR, 1);
    reg_write(RC_CTRL_ADDR, 32'h0000_0203);
    wait_hclk(400);
    reg_write_refused(dram_dly_addr(2), random_dly_word(20, 44), "DRAM code while dram_en");
    reg_write_refused(HOST_POINT_ADDR, 32'h0000_0505, "host code while host_en");
    reg_write_refused(dram_point_addr(0), 32'h0000_0505, "DRAM code while dram_en");
    wait_hclk(900);

    // clearing dram_en and writing a DRAM code right after are taken in order
    dly = random_dly_word(20, 44);
    reg_write_pair(RC_CTRL_ADDR, 32'h0000_0201, dram_dly_addr(2), dly);
    dram_sequencer_settle();
    reg_expect(dram_dly_addr(2), dly, DLY_MASK, "DRAM_DLY[2] written right after dram_en cleared");
    wait_hclk(300);
    reg_write(RC_CTRL_ADDR, 32'h0000_0200);
    reg_expect(HOST_POINT_ADDR, regs.host_point, 32'hFFFF_FFFF, "HOST_POINT after the sequencer stopped");

    // point tags at both ends of the PHY latency
    foreach (latency_ends[turn]) begin
      stop_traffic();
      for (int k = 0; k < 4; k++)
        set_lane_timing(k, 2, latency_ends[turn]);
      reg_write(HOST_TIMING_ADDR, latency_ends[turn]);
      wait_hclk(30);
      start_traffic(12, 1'b0);
      for (int k = 0; k < 4; k++) begin
        reg_write(dram_point_addr(k), point_word(8'($urandom)));
        reg_write(HOST_POINT_ADDR, point_word(8'($urandom)));
        reg_write_pair(dram_point_addr(k), point_word(8'($urandom)), dram_point_addr(k), point_word(8'($urandom)));
      end
      check_dram_codes_settled();
      reg_expect(RANK_STATE_ADDR, 32'h0, 32'hF00, "RANK_STATE code pending with the crossings settled");
    end

    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_results(1'b1);
    for (int k = 0; k < 4; k++)
      check_lane_status(k, 4);
    check_lane_counters();
    check_host_counters();
    check_maps(6'h3F);
    if (hrc_steps < 2)
      fail($sformatf("only %0d host sweeps ended", hrc_steps));
    for (int k = 0; k < 4; k++)
      if (drc_steps[k] < 2)
        fail($sformatf("only %0d DRAM sweeps ended on lane %0d", drc_steps[k], k));
    note($sformatf("sweeps: host %0d, DRAM %0d %0d %0d %0d", hrc_sweeps, drc_sweeps[0], drc_sweeps[1], drc_sweeps[2], drc_sweeps[3]));
  endtask

  //==========================================================================================================
  // RUN: map_forward (back-to-back points into one word, saturation, clear and refusals)
  //==========================================================================================================

  // Transfers that end before the clear could have finished must be refused.
  function automatic bit inside_clear(real clear_addr_time);
    return ahb_done_time < clear_addr_time + 128.0 * hclk_period;
  endfunction

  task automatic run_map_forward();
    logic [31:0] data;
    bit          error;
    real         clear_time;
    longint      start;
    int          q;
    int          offset;
    logic [15:0] addr;
    longint      first;
    longint      next;
    bench_reset();
    init_core();
    default_eyes();
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = 40;
      host_eye_hi[d] = -40;
    end
    flip_mode = 2;
    configure_lanes(5, 2, 2);
    reg_write(HOST_TIMING_ADDR, 0);
    configure_codes();
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd3, 5'd10}));
    reg_write(HOST_POINT_ADDR, point_word({3'd3, 5'd10}));
    reg_write(MAP_RUN_ADDR, 32'h3F);

    // one point fed long enough to saturate, then its neighbour in the same word
    start_traffic(12, 1'b0);
    wait_hclk(200);
    reg_write(HOST_POINT_ADDR, point_word({3'd3, 5'd11}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd3, 5'd11}));
    wait_hclk(60);
    reg_write(HOST_POINT_ADDR, point_word({3'd3, 5'd10}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd3, 5'd10}));
    wait_hclk(40);
    reg_write(HOST_POINT_ADDR, point_word({3'd3, 5'd12}));

    // sequencer at dwell 1 to 3 with gaps between host words
    default_eyes();
    flip_mode = 2;
    wr_random_pct = 55;
    wr_mode = WR_RANDOM;
    wr_drop_ok[0] = 1'b1;
    wr_drop_ok[1] = 1'b1;
    for (int dwell = 1; dwell <= 3; dwell++) begin
      reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd1}));
      for (int k = 0; k < 4; k++)
        reg_write(dram_point_addr(k), point_word({3'd6, 5'd1}));
      reg_write(RC_DWELL_ADDR, dwell);
      reg_write(RC_CTRL_ADDR, 32'h0000_0303);
      wait_hclk(256 * dwell + 120);
      reg_write(RC_CTRL_ADDR, 32'h0000_0300);
      dram_sequencer_settle();
    end
    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_results(1'b0);
    check_maps(6'h3F);

    // a clear, then at once a start and a read, then a clear with a second clear and a status read;
    // each refused transfer must end within the 128 hclk of its clear, or the check proves nothing
    reg_write(MAP_CLEAR_ADDR, 32'h10);
    clear_time = ahb_addr_time;
    ahb_access(MAP_RUN_ADDR, 1'b1, 3'd2, 32'h10, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the start came too late after the clear");
    if (!error)
      fail("MAP_RUN set for a clearing map got OKAY");
    ahb_access(map_addr(4, 3, 1), 1'b0, 3'd2, 32'h0, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the read came too late after the clear");
    if (!error)
      fail("read of a clearing map got OKAY");
    wait_maps_idle(40);
    reg_write(MAP_CLEAR_ADDR, 32'h10);
    clear_time = ahb_addr_time;
    ahb_access(MAP_CLEAR_ADDR, 1'b1, 3'd2, 32'h10, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the second clear came too late after the first");
    if (!error)
      fail("second clear of a clearing map got OKAY");
    ahb_access(MAP_STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the status read came too late after the clear");
    if (error)
      fail("MAP_STATUS read got ERROR");
    else if (data[4] !== 1'b1 || data[12] !== 1'b1)
      fail($sformatf("MAP_STATUS %04h while map 4 clears", data[13:0]));
    wait_maps_idle(40);
    check_map(4);

    // a clear naming a busy map is refused whole
    reg_write(MAP_RUN_ADDR, 32'h01);
    reg_write_refused(MAP_CLEAR_ADDR, 32'h03, "clear naming a running map");
    reg_expect(MAP_STATUS_ADDR, 32'h1, 32'h3F3F, "MAP_STATUS after a refused clear");
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_map(1);

    // stopping a map under traffic lets its last points finish
    start_traffic(12, 1'b0);
    reg_write(MAP_RUN_ADDR, 32'h30);
    wait_hclk(100);
    map_known[4] = 1'b0;
    map_known[5] = 1'b0;
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(3);
    stop_traffic();
    check_results(1'b0);

    // host map flags at planned cycles
    clear_maps(6'h3F);
    reg_write(STATUS_ADDR, 32'h3FF);
    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
    reg_write(IRQ_ENABLE_ADDR, 32'h010);
    calibrate_start();
    check_saturation("with every map cleared", 32'h30F);

    // read starting in the cycle of the rise
    host_eyes_for(2'b01);
    flip_mode = 4;
    flip_pattern = 8'h1F;
    reg_write(MAP_RUN_ADDR, 32'h10);
    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 0, 51, 4, data, error, start);
    if (error || data !== 32'h0010_0010)
      fail($sformatf("MAP_STATUS %08h read from cycle %0d, in which map 4 wrote 255, expected 00100010", data, start));
    check_saturation("after map 4 wrote 255", 32'h30F);

    // read one cycle before a second map rises
    reg_write(STATUS_ADDR, 32'h10);
    check_saturation("after the W1C of map_saturated", 32'h30F);
    host_eyes_for(2'b10);
    flip_mode = 3;
    reg_write(MAP_RUN_ADDR, 32'h30);
    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 1, 32, 5, data, error, start);
    if (error || data !== 32'h0010_0030)
      fail($sformatf("MAP_STATUS %08h read from cycle %0d, before map 5 wrote 255, expected 00100030", data, start));
    check_saturation("after map 5 saturated as well", 32'h30F);
    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a second map saturated");

    // W1C one cycle before the rise
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h30);
    check_saturation("after the host maps were cleared", 32'h30F);
    host_eyes_for(2'b01);
    flip_mode = 4;
    reg_write(MAP_RUN_ADDR, 32'h10);
    saturate_at_access(STATUS_ADDR, 1'b1, 32'h10, 1, 51, 4, data, error, start);
    if (error)
      fail("W1C of STATUS.map_saturated got ERROR");
    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a W1C that started the cycle before the rise");
    check_saturation("after a W1C met the rise", 32'h30F);

    // W1C in the cycle of the rise
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h10);
    reg_write(MAP_RUN_ADDR, 32'h10);
    saturate_at_access(STATUS_ADDR, 1'b1, 32'h10, 0, 51, 4, data, error, start);
    if (error)
      fail("W1C of STATUS.map_saturated got ERROR");
    reg_expect(STATUS_ADDR, 32'h00, 32'h10, "STATUS.map_saturated after a W1C that started in the cycle of the rise");
    check_saturation("after a W1C cleared the rise", 32'h30F);

    // two maps in one cycle
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h30);
    host_eyes_for(2'b11);
    flip_mode = 3;
    reg_write(MAP_RUN_ADDR, 32'h30);
    saturate_at_access(STATUS_ADDR, 1'b0, 32'h0, 0, 32, 5, data, error, start);
    if (sat_rise[4] != sat_rise[5])
      fail($sformatf("bench: maps 4 and 5 reached 255 in cycles %0d and %0d", sat_rise[4], sat_rise[5]));
    if (error || data[9:0] !== 10'h010)
      fail($sformatf("STATUS %03h read from cycle %0d, in which maps 4 and 5 wrote 255, expected 010", data[9:0], start));
    check_saturation("after maps 4 and 5 saturated in one cycle", 32'h30F);

    // clear refused with a point in flight
    reg_write(STATUS_ADDR, 32'h10);
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    clear_maps(6'h10);
    host_eyes_for(2'b01);
    flip_mode = 4;
    reg_write(MAP_RUN_ADDR, 32'h10);
    saturate_at_access(MAP_CLEAR_ADDR, 1'b1, 32'h10, 2, 51, 4, data, error, start);
    if (!error)
      fail("MAP_CLEAR of a running map with a point in the pipeline got OKAY");
    check_saturation("after a refused clear", 32'h30F);
    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a refused clear");
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    check_map_word(4, SAT_POINT);

    // accepted clear lowers the flag
    reg_write(MAP_CLEAR_ADDR, 32'h10);
    clear_time = ahb_addr_time;
    ahb_access(MAP_STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the status read came too late after the clear");
    if (error || data[12] !== 1'b1 || data[20] !== 1'b0)
      fail($sformatf("MAP_STATUS %08h while map 4 clears after it saturated", data));
    wait_maps_idle(40);
    check_saturation("after map 4 was cleared", 32'h30F);
    check_map_word(4, SAT_POINT);
    check_map_word(5, SAT_POINT);

    // lane maps one at a time, with every DQ failing and then each DQ alone
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++) begin
        dram_eye_lo[k][d] = 40;
        dram_eye_hi[k][d] = -40;
      end
    flip_mode = 3;
    for (int round = 0; round < ALONE_ROUNDS; round++)
      for (int k = 0; k < 4; k++) begin
        if (round >= 2)
          lane_eyes_for(k, 4'b0001 << (round - 2));
        clear_maps(6'h01 << k);
        reg_write(STATUS_ADDR, 32'h10);
        reg_write(MAP_RUN_ADDR, 32'h01 << k);
        wait_hclk(1 + 3 * round + k);
        start_traffic(12, 1'b0);
        wr_mode = WR_OFF;
        wait_saturated(6'h01 << k, 600);
        stop_traffic();
        reg_write(MAP_RUN_ADDR, 0);
        wait_maps_idle(10);
        check_saturation($sformatf("after map %0d saturated", k), 32'h30F);
      end
    check_results(1'b1);
    for (int k = 0; k < 4; k++)
      if (map_known[k])
        check_map_word(k, point_of(regs.dram_point[k]));

    // lane map flags at planned cycles
    // Thirty words a rank bring every lane map to 240. In the first round two full words reach 255 in the
    // second point of the last one. In the second, three words with one mismatch a DQ and two full words reach
    // exactly 255 in the first point of the last one.
    for (int round = 0; round < 2; round++) begin
      clear_maps(6'h0F);
      reg_write(MAP_RUN_ADDR, 32'h0F);
      flip_mode = 3;
      for (int k = 0; k < 4; k++)
        lane_eyes_for(k, 4'hF);
      for (int j = 0; j < 2; j++) begin
        rank_rebase(j);
        send_words(j, 30);
      end
      wait_hclk(100);
`ifdef MDB_C16
      raise_lane_counts();
`endif

      for (int k = 0; k < 4; k++) begin
        q = k / 2;
        offset = (k + round) % 2;
        addr = (round == 0) ? MAP_STATUS_ADDR : STATUS_ADDR;
        reg_write(STATUS_ADDR, 32'h10);
        for (int j = 0; j < 4; j++)
          lane_eyes_for(j, (j == k) ? 4'hF : 4'h0);
        if (round == 1) begin
          flip_mode = 0;
          hold_words(q, 3, first);
          flip_mode = 3;
          hold_words(q, 2, next);
        end
        else
          hold_words(q, 2, first);
        lane_saturate_at_access(k, addr, offset, first, 2 + 3 * round, 1'b0, data, error, start);
        check_planned_flag(k, addr, offset, data, error, start);
      end
      check_saturation("after the lane maps saturated at planned cycles", 32'h30F);
      reg_write(MAP_RUN_ADDR, 0);
      wait_maps_idle(10);
    end
    check_results(1'b1);
    for (int k = 0; k < 4; k++)
      check_map_word(k, point_of(regs.dram_point[k]));
`ifdef MDB_C16
    exact_saturation();
    latency_steps();
    check_point_pairs();
`endif
  endtask

  //==========================================================================================================
  // RUN: lane_resets (each rclk reset alone under traffic)
  //==========================================================================================================

  // Host cycle of the first write of rank q, made in cycle c or later, that left both lanes.
  function automatic longint first_sent_write(int q, longint c);
    for (longint j = wq_base[q]; j < wq_head[q]; j++)
      if (wq_cycle[q][j % WQ] >= c && wq_sent[q][j % WQ] == 2'b11)
        return wq_cycle[q][j % WQ];
    return -1;
  endfunction

  task automatic run_lane_resets();
    int          q;
    longint      reset_end;
    longint      first_write [2];
    logic [31:0] data;
    bit          error;
    longint      first;
    longint      held;
    longint      start;
    bench_reset();
    init_core();
    default_eyes();
    noise = 1'b1;
    configure_lanes(6, 2, 3);
    configure_codes();

    // lane maps saturated before the resets
    reg_write(IRQ_ENABLE_ADDR, 32'h010);
    reg_write(MAP_RUN_ADDR, 32'h0F);
`ifdef MDB_C16
    raise_lane_counts();
`endif
    start_traffic(12, 1'b0);
    wait_saturated(6'h0F, 3000);
    stop_traffic();
    reg_write(STATUS_ADDR, 32'h10);
    check_saturation("before the lane resets", 32'h0);

    for (int k = 0; k < 4; k++)
      reg_write(lane_addr(k, LANE_STATUS), 32'h7);
    start_traffic(12, 1'b0);
    for (int k = 0; k < 4; k++) begin
      q = k / 2;
      wait_hclk(300 + 37 * k);
      rank_loosen(q);
      wr_lose_mask[q] = 2'b01 << (k % 2);
      rclk_reset(k, 10 + k);

      // the PHY word in the first rclk cycle after the reset ends is the last before a gap
      rd_stop_cycle[q] = rcycle[k] + 2;
      ahb_access(MAP_STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
      if (error || data[21:16] !== 6'h0F)
        fail($sformatf("MAP_STATUS read in the first cycle after the lane %0d reset: error %b, data %08h", k, error, data));
      wait_hclk(30);
      wait_rank_state_clear(60);
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
      check_dram_codes_settled();
      reg_expect(STATUS_ADDR, 32'h4 << q, 32'h4 << q, $sformatf("STATUS.resync of rank %0d", q));
      reg_write(STATUS_ADDR, 32'h4 << q);
      reg_expect(STATUS_ADDR, 32'h0, 32'h10, $sformatf("STATUS.map_saturated after the lane %0d reset", k));
      reg_expect(lane_addr(k, LANE_STATUS), 32'h4, 32'h4, $sformatf("lane %0d rclk_reset_seen", k));
      reg_write(lane_addr(k, LANE_STATUS), 32'h4);
      for (int j = 0; j < 4; j++)
        if (j != k)
          reg_expect(lane_addr(j, LANE_STATUS), 32'h0, 32'h4, $sformatf("lane %0d rclk_reset_seen after lane %0d reset", j, k));
      rank_rebase(q);
      start_reads(q, RD_CONT, 0, 0, 1'b0);
    end
    wait_hclk(400);
    stop_traffic();
    check_results(1'b0);
    check_host_counters();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
    check_saturation("after the lane resets", 32'h0);

    // points of the last words popped before a lane reset
    // DQs 1 and 3 of both lanes of the rank fail only in the two words still held when the reset falls, so a
    // point of either would show in a map word.
    noise = 1'b0;
    flip_mode = 3;
    calibrate_start();
    clear_maps(6'h0F);
    reg_write(MAP_RUN_ADDR, 32'h0F);
    for (int k = 0; k < 4; k++)
      lane_eyes_for(k, 4'b0101);
    for (int j = 0; j < 2; j++) begin
      rank_rebase(j);
      send_words(j, 30);
    end
    wait_hclk(100);
`ifdef MDB_C16
    raise_lane_counts();
`endif
    for (int k = 0; k < 4; k++) begin
      q = k / 2;
      reg_write(STATUS_ADDR, 32'h10);
      for (int j = 0; j < 4; j++)
        lane_eyes_for(j, (j == k) ? 4'b0101 : 4'b0000);
      hold_words(q, 2, first);
      lane_eyes_for(k, 4'b1111);
      lane_eyes_for(k ^ 1, 4'b1111);
      hold_words(q, 2, held);
      lane_saturate_at_access(k, (k % 2 == 0) ? MAP_STATUS_ADDR : STATUS_ADDR, k / 2, first, 2, 1'b1, data, error, start);
      check_planned_flag(k, (k % 2 == 0) ? MAP_STATUS_ADDR : STATUS_ADDR, k / 2, data, error, start);

      wait_rank_state_clear(60);
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
      check_dram_codes_settled();
      reg_write(STATUS_ADDR, 32'h4 << q);
      reg_write(lane_addr(k, LANE_STATUS), 32'h4);
      rank_rebase(q);
      check_saturation($sformatf("after the lane %0d reset with its last points in flight", k), 32'h0);
    end
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    for (int k = 0; k < 4; k++)
      check_map_word(k, point_of(regs.dram_point[k]));
    noise = 1'b1;

    // readiness after an rclk reset grows by two hclk for each rclk of PHY latency
    for (int i = 0; i < 2; i++) begin
      set_lane_timing(0, 2, 7 * i);
      wait_hclk(40);
      wr_drop_ok[0] = 1'b1;
      wr_one_rank = 0;
      wr_mode = WR_ONE_RANK;
      wait_hclk(20);
      rclk_reset(0, 10);
      reset_end = hcycle;
      wait_hclk(150);
      wr_mode = WR_OFF;
      wait_hclk(300);
      first_write[i] = first_sent_write(0, reset_end);
      if (first_write[i] >= 0)
        first_write[i] -= reset_end;
      wait_rank_state_clear(60);
      wr_drop_ok[0] = 1'b0;
      wr_lose_mask[0] = 2'b00;
      check_dram_codes_settled();
    end
    note($sformatf("first write sent %0d and %0d hclk after the lane 0 reset at PHY latency 0 and 7",
                   first_write[0], first_write[1]));
    if (first_write[0] < 0 || first_write[1] < 0)
      fail("no write reached lane 0 after its reset");
    else if (first_write[1] - first_write[0] != 14)
      fail($sformatf("lane 0 ready %0d hclk later at PHY latency 7 than at 0, expected 14",
                     first_write[1] - first_write[0]));
    check_results(1'b0);

    // every mismatch counter saturates at 65535
    saturate_counters();
    check_results(1'b0);
  endtask

  //==========================================================================================================
  // RUN: host_resets (hclk reset and AHB reset alone under traffic)
  //==========================================================================================================

  // An hclk reset without traffic, then a HOST_DLY0 write whose address phase is sampled at the second fclk edge
  // after the hclk domain leaves reset (ERROR) or at the third (taken, and on host_dly_code in cycle n0 + 43).
  task automatic first_access_after_hclk_reset(bit taken);
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    real         fclk_rise;
    real         since;
    real         lead;
    value = random_dly_word(0, 31);
    @(negedge hclk);
    #0.1;
    hrst_n = 1'b0;
    hclk_reset_model();
    wait_hclk(8);

    // The domain leaves reset at the second rising hclk edge after the release. The release is placed so that
    // this edge falls 1 to 3 ns before a rising fclk edge, far from both, so the edge counts below are exact.
    @(posedge fclk);
    fclk_rise = $realtime;
    do begin
      @(negedge hclk);
      since = $realtime + 1.5 * hclk_period - fclk_rise;
      lead = fclk_period * ($floor(since / fclk_period) + 1.0) - since;
    end while (lead < 1.0 || lead > 3.0);
    hrst_n = 1'b1;
    wait_hclk(2);

    fork
      begin : code_port
        logic [47:0] expected;
        for (int n = 0; n <= 60; n++) begin
          @(negedge hclk);
          expected = {8{RESET_DLY}};
          if (taken && n >= 43)
            expected[23:0] = dly_codes(value);
          if (host_dly_code !== expected)
            fail($sformatf("host_dly_code %012h in cycle n0 + %0d after an hclk reset, expected %012h",
                           host_dly_code, n, expected));
        end
      end
      begin : first_transfer
        wait_fclk(taken ? 2 : 1);
        @(negedge fclk);
        if (taken)
          write_starts(HOST_DLY0_ADDR, value);
        ahb_drive_address(HOST_DLY0_ADDR, 1'b1, 3'd2);
        @(posedge fclk);
        @(negedge fclk);
        ahb_drive_idle();
        ahb_hwdata = value;
        ahb_data_phase(error, rdata);
        if (taken && error)
          fail("HOST_DLY0 write at the third fclk edge after the hclk domain left reset got ERROR");
        else if (taken)
          write_ends(HOST_DLY0_ADDR, value);
        else if (!error)
          fail("HOST_DLY0 write at the second fclk edge after the hclk domain left reset got OKAY");
      end
    join
  endtask

  task automatic run_host_resets();
    logic [31:0] data;
    bit          error;
    longint      first;
    int          waits;
    bench_reset();
    init_core();
    default_eyes();
    configure_lanes(3, 2, 2);
    configure_codes();
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(12, 1'b0);
    wait_hclk(400);
`ifdef MDB_C16
    quiet_points();
`endif
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(40);
`ifdef MDB_C16
    default_eyes();
`endif
    wait_hclk(200);

    // hclk reset while an AHB read of a lane register waits; the PHY read burst ends with it
    @(negedge fclk);
    ahb_drive_address(lane_addr(2, LANE_STATUS), 1'b0, 3'd2);
    @(posedge fclk);
    @(negedge fclk);
    ahb_drive_idle();
    #0.5;
    hrst_n = 1'b0;
    hclk_reset_model();
    wr_mode = WR_OFF;
    rd_mode[0] = RD_OFF;
    rd_mode[1] = RD_OFF;
    rank_loosen(0);
    rank_loosen(1);
    for (int q = 0; q < 2; q++) begin
      wr_drop_ok[q] = 1'b1;
      wr_lose_mask[q] = 2'b11;
    end
    waits = 0;
    @(posedge fclk);
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      waits++;
      @(posedge fclk);
    end
    if (ahb_hresp !== 1'b1)
      fail("AHB read waiting when hrst_n fell ended without ERROR");
    if (waits > 8)
      fail($sformatf("AHB read waiting when hrst_n fell took %0d fclk to end", waits));
    reg_read_refused(ID_ADDR, "hclk domain in reset");
    reg_write_refused(IRQ_ENABLE_ADDR, 32'h3FF, "hclk domain in reset");
    wait_hclk(20);

    // host requests and an AHB read in the first cycle after the reset ends
    @(negedge hclk);
    first = hcycle + 2;
    wr_directed_rank = 0;
    wr_directed_cycle = first;
    schedule_empty_request(0, first);
    slot_mode[first % SLOTS] = RQ_INVALID;
    hrst_n = 1'b1;
    while (hcycle <= first)
      @(posedge hclk);
    ahb_access(ID_ADDR, 1'b0, 3'd2, 32'h0, data, error);
    if (!error && data != ID_VALUE)
      fail($sformatf("ID read right after the hclk reset returned %08h", data));
    if (error)
      note("the AHB read in the first fclk cycles after the hclk reset got ERROR");
    wait_rank_state_clear(60);
    for (int q = 0; q < 2; q++) begin
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
    end
    finalize_writes(0, 1'b1);
    finalize_writes(1, 1'b1);
    reg_expect(WR_DROPS_ADDR, 32'h1, 32'hFFFF, "WR_DROPS after one write in the first cycle after the reset");
    reg_expect(RD_UNDERFLOWS_ADDR, 32'h1, 32'hFFFF, "RD_UNDERFLOWS after one read in the first cycle after the reset");
    reg_expect(STATUS_ADDR, 32'h3, 32'h3, "STATUS after the first-cycle requests");
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the hclk reset");
    reg_expect(HOST_DLY0_ADDR, RESET_DLY_WORD, 32'hFFFF_FFFF, "HOST_DLY0 after the hclk reset");
    reg_expect(HOST_POINT_ADDR, RESET_POINT_WORD, 32'hFFFF_FFFF, "HOST_POINT after the hclk reset");
    reg_expect(RC_DWELL_ADDR, RESET_DWELL, 32'hFFFF_FFFF, "RC_DWELL after the hclk reset");
    reg_expect(MAP_RUN_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_RUN after the hclk reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(dram_dly_addr(k), RESET_DLY_WORD, 32'hFFFF_FFFF, "DRAM_DLY after the hclk reset");
      reg_expect(lane_addr(k, LANE_SLIP), 32'h0, 32'hFFFF_FFFF, "LANE_SLIP after the hclk reset");
      reg_expect(lane_addr(k, LANE_TIMING), RESET_LANE_TIME, 32'hFFFF_FFFF, "LANE_TIMING after the hclk reset");
    end
    check_dram_codes_settled();
    check_maps(6'h3F);
    check_host_counters();

    // DRAM_DLY code sends of lane 0 cut by hrst_n
    code_sends_cut(0);

    // short resets at the slot count wrap under writes
    wrap_resets();
    reg_write(STATUS_ADDR, 32'h3FF);
    reg_write(RD_UNDERFLOWS_ADDR, 0);
    reg_write(WR_DROPS_ADDR, 0);

    // traffic again, then an AHB reset while the host sequencer runs
    configure_lanes(3, 2, 2);
    reg_write(RC_DWELL_ADDR, 3);
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd3}));
    start_traffic(12, 1'b0);
    wait_hclk(200);
    reg_write(IRQ_ENABLE_ADDR, 32'h0F0);
    reg_write(RC_CTRL_ADDR, 32'h0000_0301);
    wait_hclk(300);
    @(negedge fclk);
    ahb_drive_address(IRQ_ENABLE_ADDR, 1'b1, 3'd2);
    @(posedge fclk);
    @(negedge fclk);
    ahb_drive_idle();
    ahb_hwdata = 32'h155;
    @(posedge fclk);
    @(negedge fclk);
    ahb_hresetn = 1'b0;
    repeat (6) begin
      @(negedge fclk);
      ahb_drive_address(IRQ_ENABLE_ADDR, 1'b1, 3'd2);
      ahb_hwdata = 32'h0FF;
    end

    // the address phase of the last reset cycle is ignored, and the one of the first cycle after it is taken
    // with one more wait state than a top register access usually takes
    @(negedge fclk);
    ahb_hresetn = 1'b1;
    write_starts(HOST_TIMING_ADDR, 32'h5);
    ahb_drive_address(HOST_TIMING_ADDR, 1'b1, 3'd2);
    #(fclk_period / 4.0);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("the address phase in the last cycle of ahb_hresetn = 0 was not ignored");
    @(posedge fclk);
    ahb_addr_time = $realtime;
    @(negedge fclk);
    ahb_drive_idle();
    ahb_hwdata = 32'h5;
    ahb_data_phase(error, data);
    waits = int'((ahb_done_time - ahb_addr_time) / fclk_period) - 1;
    if (error)
      fail("AHB write in the first fclk cycle after ahb_hresetn rose got ERROR");
    else
      write_ends(HOST_TIMING_ADDR, 32'h5);
    if (waits != 6)
      fail($sformatf("AHB write in the first fclk cycle after ahb_hresetn rose took %0d wait states, expected 6", waits));
    reg_expect(HOST_TIMING_ADDR, 32'h5, 32'hFFFF_FFFF, "HOST_TIMING written in the first cycle after the AHB reset");
    reg_read(IRQ_ENABLE_ADDR, data);
    if (data != 32'h0F0 && data != 32'h155)
      fail($sformatf("IRQ_ENABLE %03h after an AHB reset in its write, expected 0F0 or 155", data));
    regs.irq_enable = data;
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_addr(k, LANE_SLIP), regs.lane_slip[k], 32'hFFFF_FFFF, "LANE_SLIP after an AHB reset");
      reg_expect(lane_addr(k, LANE_TIMING), regs.lane_timing[k], 32'hFFFF_FFFF, "LANE_TIMING after an AHB reset");
      reg_expect(dram_dly_addr(k), regs.dram_dly[k], 32'hFFFF_FFFF, "DRAM_DLY after an AHB reset");
    end
    reg_expect(MAP_RUN_ADDR, regs.map_run, 32'hFFFF_FFFF, "MAP_RUN after an AHB reset");
    reg_expect(RC_DWELL_ADDR, regs.rc_dwell, 32'hFFFF_FFFF, "RC_DWELL after an AHB reset");

    // an AHB reset while a lane register write is carried out on the hclk side; it writes the value the
    // register holds, so either outcome leaves it unchanged
    @(negedge fclk);
    ahb_drive_address(lane_addr(2, LANE_TIMING), 1'b1, 3'd2);
    @(posedge fclk);
    @(negedge fclk);
    ahb_drive_idle();
    ahb_hwdata = regs.lane_timing[2];
    @(posedge fclk);
    @(negedge fclk);
    ahb_hresetn = 1'b0;
    wait_fclk(4);
    @(negedge fclk);
    ahb_hresetn = 1'b1;
    reg_expect(lane_addr(2, LANE_TIMING), regs.lane_timing[2], 32'hFFFF_FFFF,
               "LANE_TIMING after an AHB reset in its write");
    wait_hclk(300);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);
    if (hrc_steps < 1 && hrc_sweeps < 1)
      note("no host sweep ended around the AHB reset");

    // scan mode under traffic, with every reset port high, resets nothing
    @(negedge hclk);
    scan_mode = 1'b1;
    wait_hclk(300);
    @(negedge hclk);
    scan_mode = 1'b0;
    wait_hclk(100);
    stop_traffic();
    check_results(1'b0);
    check_host_counters();
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_addr(k, LANE_SLIP), regs.lane_slip[k], 32'hFFFF_FFFF, "LANE_SLIP after scan mode");
      reg_expect(lane_addr(k, LANE_TIMING), regs.lane_timing[k], 32'hFFFF_FFFF, "LANE_TIMING after scan mode");
      reg_expect(lane_addr(k, LANE_STATUS), 32'h0, 32'h0000_0007, "LANE_STATUS after scan mode");
    end
    reg_expect(RANK_STATE_ADDR, 32'h0, 32'h0000_0FF3, "RANK_STATE after scan mode");

    // AHB transfers at the first fclk edges after an hclk reset
    first_access_after_hclk_reset(1'b0);
    first_access_after_hclk_reset(1'b1);
    reg_expect(HOST_DLY0_ADDR, regs.host_dly[0], 32'hFFFF_FFFF, "HOST_DLY0 written at the first edge after the reset");

    // hclk reset with the interrupt up
    wait_rank_state_clear(60);
    reg_write(STATUS_ADDR, 32'h3FF);
    clear_maps(6'h30);
    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
    reg_write(IRQ_ENABLE_ADDR, 32'h010);
    reg_write(MAP_RUN_ADDR, 32'h30);
    host_eyes_for(2'b11);
    flip_mode = 3;
    for (int q = 0; q < 2; q++) begin
      wr_rank_on[q] = 1'b1;
      wr_drop_ok[q] = 1'b1;
    end
    wr_mode = WR_PATTERN;
    wait_saturated(6'h30, 200);
    wait_hclk(20);
    hclk_reset(6);

    // first access served after it
    first = -1;
    for (int i = 0; i < 6 && first < 0; i++) begin
      ahb_access(STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
      if (!error)
        first = i;
    end
    if (first < 0)
      fail("no STATUS read served after an hclk reset");
    else if (data[4] !== 1'b0)
      fail($sformatf("STATUS %03h in the first access served after an hclk reset", data[9:0]));
    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'h003F_3F3F, "MAP_STATUS after an hclk reset in host traffic");
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an hclk reset in host traffic");
    wr_mode = WR_OFF;
    wait_rank_state_clear(60);
    for (int q = 0; q < 2; q++) begin
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
    end
    reg_write(STATUS_ADDR, 32'h3FF);

    // The maps run again without a clear. Points to the other half of the word leave the flag down, and a
    // point that adds 0 to a count of 255 raises it.
    reg_write(IRQ_ENABLE_ADDR, 32'h010);
    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT ^ 8'h01));
    reg_write(MAP_RUN_ADDR, 32'h30);
    wr_directed_rank = 0;
    wr_directed_step = 2;
    wr_directed_words = 8;
    wr_directed_cycle = hcycle + 4;
    wait_hclk(40);
    check_saturation("after points to the other half of a word at 255", 32'h0);
    reg_expect(MAP_STATUS_ADDR, 32'h0000_0030, 32'h003F_3F3F, "MAP_STATUS after points to the other half of a word at 255");
    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
    host_eyes_for(2'b00);
    wr_directed_words = 1;
    wr_directed_cycle = hcycle + 4;
    wait_hclk(20);
    wr_directed_cycle = -1;
    wr_directed_step = 1;
    check_saturation("after a point added 0 to a count of 255", 32'h0);
    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after a point added 0 to a count of 255");
    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a point added 0 to a count of 255");

    // AHB reset in traffic
    start_traffic(12, 1'b0);
    wait_hclk(150);
    @(negedge fclk);
    ahb_hresetn = 1'b0;
    ahb_drive_idle();
    wait_fclk(3);
    @(negedge fclk);
    ahb_hresetn = 1'b1;
    ahb_drive_address(STATUS_ADDR, 1'b0, 3'd2);
    @(posedge fclk);
    @(negedge fclk);
    ahb_drive_idle();
    ahb_data_phase(error, data);
    if (error || data[4] !== 1'b1)
      fail($sformatf("STATUS read in the first cycle after ahb_hresetn rose: error %b, data %03h", error, data[9:0]));
    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after an AHB reset in traffic");
    wait_hclk(100);
    stop_traffic();
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    check_saturation("after an AHB reset in traffic", 32'h0);
    check_results(1'b0);
    check_map_word(4, SAT_POINT);
    check_map_word(5, SAT_POINT);
`ifdef MDB_C16
    clear_cut_both_points();
`endif
  endtask

  // CODE SENDS CUT BY HRST_N

  // One DRAM_DLY write of lane k, its access planned to start at the same rclk phase as in the reference pass
  // (cut = 0), so the timing repeats exactly. The reference pass measures the rclk edge at which the written codes
  // load. A cut pass drops hrst_n fall_offset ns after that edge for width ns. After every rising rclk edge from
  // before the write until the lane must be ready again, the code ports must hold the old, the written or the
  // reset codes, in that order.
  task automatic code_send_pass(int k, bit cut, real fall_offset, real width, inout real load_delay,
                                inout real rclk_offset, output bit in_flight, output bit landed);
    logic [7:0]  point;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] sets [3];
    logic [31:0] seen;
    bit          error;
    bit          fallen;
    bit          open;
    bit          open_at_fall;
    bit          served_after;
    int          ahead;
    int          order;
    int          now_order;
    longint      cycle;
    longint      start;
    real         sample_time;
    real         phase;
    real         effect;
    real         offset;
    real         load_edge;
    real         fall_time;
    real         release_time;
    real         window_end;
    real         first_rise;
    real         load_time;
    real         rise;

    // old codes
    do
      point = 8'($urandom);
    while (point == RESET_POINT || point == point_of(regs.dram_point[k]));
    reg_write(dram_point_addr(k), point_word(point));
    do
      value = random_dly_word(0, 63);
    while (dly_codes(value) == RESET_DLY_CODES || dly_codes(value) == dly_codes(regs.dram_dly[k]));
    wait_rclk(k, 2);
    wait_rclk_fall(k);
    sets[0] = dram_code_expected(k);
    sets[1] = {dly_codes(value), point};
    sets[2] = {RESET_DLY_CODES, RESET_POINT};
    if ({dram_dly_code[k], dram_vref_step[k], dram_shadow_code[k]} !== sets[0])
      fail($sformatf("lane %0d codes %06h %02h after the DRAM_POINT write, expected %08h", k, dram_dly_code[k],
                     {dram_vref_step[k], dram_shadow_code[k]}, sets[0]));

    // access start at the reference rclk phase
    @(negedge hclk);
    ahead = 4;
    do begin
      plan_edge(ahead, 1'b1, sample_time, cycle, phase);
      start = access_start(sample_time);
      effect = hedge_time + real'(start + 2 - hcycle) * hclk_period;
      offset = effect - r_start_time[k];
      offset = offset - rclk_period * $floor(offset / rclk_period);
      ahead = int'((sample_time - $realtime) / hclk_period) + 2;
    end while (rclk_offset >= 0.0 && abs_real(offset - rclk_offset) > 0.05);
    rclk_offset = offset;
    load_edge = effect + load_delay;
    fall_time = load_edge + fall_offset;
    if (cut && fall_time < $realtime + 1.0)
      fail($sformatf("bench: hrst_n planned to fall at %0.3f ns, too soon", fall_time));

    write_starts(dram_dly_addr(k), value);
    fallen = 1'b0;
    open = 1'b1;
    open_at_fall = 1'b0;
    release_time = -1.0;
    window_end = effect + 12.0 * rclk_period;
    first_rise = -1.0;
    load_time = -1.0;
    fork
      begin : cut_transfer
        timed_transfer(sample_time, dram_dly_addr(k), 1'b1, value, rdata, error);
        open = 1'b0;
        if (!fallen && error)
          fail($sformatf("DRAM_DLY write of lane %0d got ERROR with no reset", k));
        else if (!fallen)
          write_ends(dram_dly_addr(k), value);
      end
      begin : cut_reset
        if (cut) begin
          // a fall at the load edge comes in the same time step as that edge
          if (abs_real(fall_offset) < 0.01) begin
            #(load_edge - rclk_period / 2.0 - $realtime);
            wait_rclk(k, 1);
            if (abs_real($realtime - load_edge) > 0.01)
              fail($sformatf("bench: rclk%0d edge at %0.3f ns, the load edge planned at %0.3f ns", k, $realtime, load_edge));
          end
          else
            #(fall_time - $realtime);
          fall_time = $realtime;
          hrst_n = 1'b0;
          fallen = 1'b1;
          open_at_fall = open;
          hclk_reset_model();
          #(width);
          hrst_n = 1'b1;
          release_time = $realtime;
          window_end = release_time + 22.0 * hclk_period;

          // A reset that the fclk side did not see leaves the write waiting, and the bridge serves it again
          // after its hold-off, long after the resend.
          #(22.0 * hclk_period);
          if (open && width < fclk_period)
            write_starts(dram_dly_addr(k), value);
        end
      end
      begin : cut_ports
        order = 0;
        while (cut ? (release_time < 0.0 || $realtime < window_end) : $realtime < window_end) begin
          wait_rclk(k, 1);
          rise = $realtime;
          if (cut && first_rise < 0.0 && rise > fall_time - 0.001)
            first_rise = rise;
          wait_rclk_fall(k);
          seen = {dram_dly_code[k], dram_vref_step[k], dram_shadow_code[k]};
          now_order = -1;
          for (int i = 0; i < 3; i++)
            if (seen === sets[i])
              now_order = i;
          if (now_order < 0)
            fail($sformatf("lane %0d codes %06h %02h are neither the old %08h, the written %08h nor the reset codes",
                           k, seen[31:8], seen[7:0], sets[0], sets[1]));
          else if (now_order < order)
            fail($sformatf("lane %0d codes went back to %08h", k, seen));
          else begin
            if (now_order == 1 && order == 0)
              load_time = rise;
            order = now_order;
          end
        end
        if (cut && order != 2)
          fail($sformatf("lane %0d codes not back at the reset codes %0.1f hclk after hrst_n rose", k,
                         (window_end - release_time) / hclk_period));
      end
    join

    // reference load
    in_flight = 1'b0;
    landed = load_time >= 0.0;
    if (!cut) begin
      if (!landed)
        fail($sformatf("lane %0d never took the written codes", k));
      load_delay = load_time - effect;
      return;
    end

    // a cut send lands whole at its load edge, or is lost
    in_flight = fall_time >= effect && fall_time < load_edge;
    if (landed && abs_real(load_time - load_edge) > 0.01)
      fail($sformatf("lane %0d took the written codes at %0.3f ns, expected at %0.3f ns as in the reference pass", k,
                     load_time, load_edge));
    if (landed && load_time > first_rise + 0.001)
      fail($sformatf("lane %0d took the written codes at %0.3f ns, after the first rclk edge at %0.3f ns after hrst_n fell",
                     k, load_time, first_rise));
    if (!landed && fall_time > load_edge + 0.01)
      fail($sformatf("lane %0d lost the written codes, though hrst_n fell %0.3f ns after their load edge", k,
                     fall_time - load_edge));

    // bridge answer and the lane ready again
    served_after = open_at_fall && !error && ahb_done_time > release_time + 40.0 * hclk_period;
    if (served_after && width >= fclk_period)
      fail($sformatf("DRAM_DLY write waiting through a reset of %0.1f ns was served after it", width));
    if (served_after) begin
      write_ends(dram_dly_addr(k), value);
      wait_hclk(12);
    end
    while ($realtime < release_time + 44.0 * hclk_period)
      @(posedge hclk);
    for (int j = 0; j < 4; j++) begin
      if ({dram_dly_code[j], dram_vref_step[j], dram_shadow_code[j]} !== dram_code_expected(j))
        fail($sformatf("lane %0d codes: registers hold %08h, ports show %06h %02h", j, dram_code_expected(j),
                       dram_dly_code[j], {dram_vref_step[j], dram_shadow_code[j]}));
      dcq_restart(j, dram_code_expected(j));
    end
  endtask

  // hrst_n falls every 0.2 ns from just before a DRAM_DLY write of lane k takes effect to three rclk after its codes
  // load, with pulses shorter than one hclk and of several hclk in turn. At 9,600 MT/s the step and the widths keep
  // every fall and rise at least 16 ps off rising hclk edges, where the bench and the reset synchronizers would race.
  task automatic code_sends_cut(int k);
    real load_delay;
    real rclk_offset;
    real widths [4];
    int  first;
    int  last;
    int  falls;
    int  in_flight_falls;
    int  landed_falls;
    bit  in_flight;
    bit  landed;
    widths = '{0.3, 2.0, 0.6, 4.4};
    load_delay = 0.0;
    rclk_offset = -1.0;
    code_send_pass(k, 1'b0, 0.0, 0.0, load_delay, rclk_offset, in_flight, landed);
    first = -int'($ceil((load_delay + 0.2) / 0.2));
    last = int'($ceil(3.0 * rclk_period / 0.2 - 0.01));
    falls = 0;
    in_flight_falls = 0;
    landed_falls = 0;
    for (int i = first; i <= last; i++) begin
      code_send_pass(k, 1'b1, 0.2 * real'(i), widths[(i - first) % 4], load_delay, rclk_offset, in_flight, landed);
      falls++;
      if (in_flight)
        in_flight_falls++;
      if (in_flight && landed)
        landed_falls++;
    end
    note($sformatf("lane %0d codes load %0.3f ns after a DRAM_DLY write takes effect; %0d of %0d falls of hrst_n came with the send in flight, %0d of those landed whole",
                   k, load_delay, in_flight_falls, falls, landed_falls));
    if (in_flight_falls == 0)
      fail($sformatf("no fall of hrst_n came while the lane %0d code send was in flight", k));
    wait_rank_state_clear(60);
  endtask

  // SHORT RESETS AT THE SLOT COUNT WRAP

  localparam real WRAP_RATE  = 0.04;   // rclk phase move, ns per ns
  localparam int  WRAP_WORDS = 4;      // words judged in each lane after each reset

  // Moves the rclk phases the shorter way round so that lane k has a rising rclk edge lead[k] ns before the rising
  // hclk edge that ends cycle c, and gives the time at which the last move ends. The edges repeat every two hclk, so
  // the leads hold for every later cycle of the parity of c.
  task automatic wrap_phases(longint c, real lead [4], output real settled);
    real cycle_end;
    real base;
    real now_shift;
    real target;
    cycle_end = hedge_time + real'(c - hcycle + 1) * hclk_period;
    settled = $realtime;
    for (int k = 0; k < 4; k++) begin
      base = cycle_end - lead[k] - rclk_phase[k] - rclk_period / 2.0;
      now_shift = phase_shift(k, $realtime);
      target = base - rclk_period * $floor((base - now_shift) / rclk_period + 0.5);
      if (abs_real(target - now_shift) > 0.0005) begin
        move_phase(k, target, WRAP_RATE);
        if ($realtime + abs_real(target - now_shift) / WRAP_RATE > settled)
          settled = $realtime + abs_real(target - now_shift) / WRAP_RATE;
      end
    end
  endtask

  task automatic wrap_open(int first, int last, longint c);
    for (int k = first; k <= last; k++) begin
      wrap_watch[k] = 1'b1;
      wrap_from[k] = c;
      wrap_words[k] = 0;
      wrap_low[k] = 1.0e9;
      wrap_high[k] = -1.0e9;
    end
  endtask

  function automatic string wrap_outcome(int first, int last);
    string text;
    text = "";
    for (int k = first; k <= last; k++)
      text = {text, $sformatf("%s lane %0d %0d writes, d %0.3f to %0.3f", (k == first) ? "" : ";", k, wrap_words[k],
                              wrap_low[k], wrap_high[k])};
    return text;
  endfunction

  // Waits until every lane watched has judged WRAP_WORDS words or limit hclk have passed. A lane with none fails.
  task automatic wrap_close(int first, int last, int limit);
    int waited;
    bit enough;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
      enough = 1'b1;
      for (int k = first; k <= last; k++)
        if (wrap_words[k] < WRAP_WORDS)
          enough = 1'b0;
    end while (!enough && waited < limit);
    for (int k = first; k <= last; k++) begin
      wrap_watch[k] = 1'b0;
      if (wrap_words[k] == 0)
        fail($sformatf("lane %0d judged no write within %0d hclk after %s", k, limit, wrap_place[k]));
    end
  endtask

  function automatic string signed_text(longint value);
    return $sformatf("%s %0d", (value < 0) ? "-" : "+", (value < 0) ? -value : value);
  endfunction

  // One hrst_n pulse, falling fall ns after the rising hclk edge that begins cycle n0 + 128 m + offset, where m is
  // the first wrap that the phase moves leave time for. placed is 0 unless the pulse and the rclk edges came as planned.
  task automatic wrap_host_pulse(int index, int offset, real lead [4], real fall, real width, output bit placed);
    longint n0;
    longint c;
    int     m;
    real    settled;
    real    start_edge;
    real    fall_seen;
    real    first_edge;
    real    seen [4];
    longint cycle_seen;

    // rclk phases, then the first wrap after them
    @(negedge hclk);
    n0 = h_last_reset_cycle + 1;
    c = n0 + 128 + offset;
    wrap_phases(c, lead, settled);
    m = 1;
    while (hedge_time + real'(c - hcycle) * hclk_period < settled + 2.0 * rclk_period) begin
      m++;
      c += 128;
    end

    // pulse
    while (hcycle < c - 1)
      @(negedge hclk);
    #(hclk_period / 2.0 + fall);
    start_edge = hedge_time;
    cycle_seen = hcycle;
    fall_seen = $realtime - start_edge;
    placed = cycle_seen == c && abs_real(fall_seen - fall) < 0.001;
    hrst_n = 1'b0;
    hclk_reset_model();
    rank_loosen(0);
    rank_loosen(1);
    wrap_open(0, 3, c);
    #(width);
    hrst_n = 1'b1;

    // rclk edge leads at the first rising hclk edge after the pulse
    @(posedge hclk);
    first_edge = $realtime;
    if (abs_real(first_edge - start_edge - hclk_period) > 0.001)
      placed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      seen[k] = first_edge - r_start_time[k];
      if (abs_real(seen[k] - lead[k]) > 0.002)
        placed = 1'b0;
      wrap_place[k] = $sformatf("hrst_n pulse %0d in cycle n0 + %0d %s (%0.3f ns from %0.3f ns after its rising hclk edge), rclk%0d edge %0.3f ns before the next",
                                index, 128 * m, signed_text(offset), width, fall, k, seen[k]);
    end
    if (!placed)
      fail($sformatf("bench: wrap pulse %0d planned in cycle %0d, %0.3f ns after its edge, with rclk edge leads %0.3f %0.3f %0.3f %0.3f ns; placed in cycle %0d, %0.3f ns after its edge, with the next rising hclk edge %0.3f ns after that edge and leads %0.3f %0.3f %0.3f %0.3f ns",
                     index, c, fall, lead[0], lead[1], lead[2], lead[3], cycle_seen, fall_seen,
                     first_edge - start_edge, seen[0], seen[1], seen[2], seen[3]));

    // first words, then the code ports back at the register values
    wrap_close(0, 3, 200);
    note($sformatf("wrap pulse %0d: hrst_n in cycle n0 + %0d %s, %0.3f ns from %0.3f ns after the edge; rclk edge leads %0.3f %0.3f %0.3f %0.3f ns;%s",
                   index, 128 * m, signed_text(offset), width, fall, seen[0], seen[1], seen[2], seen[3],
                   wrap_outcome(0, 3)));
    while ($realtime < first_edge + 44.0 * hclk_period)
      @(posedge hclk);
    for (int k = 0; k < 4; k++) begin
      if ({dram_dly_code[k], dram_vref_step[k], dram_shadow_code[k]} !== dram_code_expected(k))
        fail($sformatf("lane %0d codes: registers hold %08h, ports show %06h %02h after %s", k, dram_code_expected(k),
                       dram_dly_code[k], {dram_vref_step[k], dram_shadow_code[k]}, wrap_place[k]));
      dcq_restart(k, dram_code_expected(k));
    end
  endtask

  // One rrstK_n pulse shorter than one rclk, falling fall ns after the rising rclk edge that is step edges after the
  // hclk edge 8 cycles before the next wrap. placed is 0 when a rising rclk edge came inside the pulse.
  task automatic wrap_lane_pulse(int k, int index, int step, real fall, real width, output bit placed);
    int     q;
    longint n0;
    longint wrap;
    longint cycle;
    real    edge_time;
    real    from_wrap;
    q = k / 2;
    @(negedge hclk);
    n0 = h_last_reset_cycle + 1;
    wrap = n0 + 128 * ((hcycle + 9 - n0) / 128 + 1);
    while (hcycle < wrap - 9)
      @(negedge hclk);
    #(hclk_period / 2.0);
    wait_rclk(k, step + 1);
    edge_time = $realtime;
    #(fall);
    cycle = hcycle;
    from_wrap = ($realtime - hedge_time) / hclk_period + real'(cycle - wrap);

    rrst_n[k] = 1'b0;
    rclk_reset_model(k);
    wrap_open(2 * q, 2 * q + 1, cycle);
    #(width);
    rrst_n[k] = 1'b1;
    placed = abs_real(r_start_time[k] - edge_time) < 0.001;
    for (int j = 2 * q; j <= 2 * q + 1; j++)
      wrap_place[j] = $sformatf("rrst%0d_n pulse %0d in cycle n0 + %0d %s (%0.3f ns from %0.3f ns after a rising rclk%0d edge, %0.3f hclk from the wrap)",
                                k, index, wrap - n0, signed_text(cycle - wrap), width, fall, k, from_wrap);
    if (!placed)
      fail($sformatf("bench: rrst%0d_n pulse %0d took in a rising rclk edge at %0.3f ns", k, index, r_start_time[k]));

    // Words the top sent in the cycles before it saw the lane go out of reset may reach the other lane alone.
    wait_hclk(8);
    wr_lose_mask[q] = 2'b00;
    wrap_close(2 * q, 2 * q + 1, 200);
    note($sformatf("wrap pulse %0d: rrst%0d_n in cycle n0 + %0d %s, %0.3f ns from %0.3f ns after the rclk edge, %0.2f hclk from the wrap;%s",
                   index, k, wrap - n0, signed_text(cycle - wrap), width, fall, from_wrap, wrap_outcome(2 * q, 2 * q + 1)));
  endtask

  // hrst_n pulses shorter than one hclk in every cycle from five before to four after a step of the slot count from
  // 63 to 0, under writes to both ranks. In four turns every lane takes each of four rclk edge leads before the first
  // rising hclk edge after the pulse, so the last rclk sample of the count before its reset falls before, inside and
  // after the pulse. Then rrst3_n pulses shorter than one rclk around the wrap.
  task automatic wrap_resets();
    real lead_set [4];
    real lead [4];
    real fall;
    real width;
    real target;
    real settled;
    int  pulses;
    int  placed_pulses;
    int  lane_pulses;
    int  lane_placed;
    bit  placed;
    lead_set = '{0.12 * hclk_period, 0.30 * hclk_period, 0.55 * hclk_period, 0.88 * hclk_period};
    rd_mode[0] = RD_OFF;
    rd_mode[1] = RD_OFF;
    for (int q = 0; q < 2; q++) begin
      rank_loosen(q);
      wr_rank_on[q] = 1'b1;
      wr_drop_ok[q] = 1'b1;
      wr_lose_mask[q] = 2'b00;
    end
    wr_mode = WR_PATTERN;

    // hrst_n pulses
    pulses = 0;
    placed_pulses = 0;
    for (int turn = 0; turn < 4; turn++)
      for (int offset = -5; offset <= 4; offset++) begin
        for (int k = 0; k < 4; k++)
          lead[k] = lead_set[(turn + k) % 4];
        fall = ((offset + 5 + turn) % 2 == 0) ? 0.185 : 0.52;
        width = ((offset + 5 + turn) % 2 == 0) ? 0.228 : 0.26;
        wrap_host_pulse(pulses, offset, lead, fall * hclk_period, width * hclk_period, placed);
        pulses++;
        if (placed)
          placed_pulses++;
      end

    // nominal phases again
    settled = $realtime;
    for (int k = 0; k < 4; k++) begin
      target = rclk_period * $floor(phase_shift(k, $realtime) / rclk_period + 0.5);
      if ($realtime + abs_real(target - phase_shift(k, $realtime)) / WRAP_RATE > settled)
        settled = $realtime + abs_real(target - phase_shift(k, $realtime)) / WRAP_RATE;
      move_phase(k, target, WRAP_RATE);
    end
    #(settled - $realtime + 2.0 * rclk_period);

    // rrst3_n pulses
    lane_pulses = 0;
    lane_placed = 0;
    for (int step = 0; step < 8; step++) begin
      wrap_lane_pulse(3, pulses + lane_pulses, step, ((step % 2 == 0) ? 0.15 : 0.55) * rclk_period, 0.3 * rclk_period,
                      placed);
      lane_pulses++;
      if (placed)
        lane_placed++;
    end

    wr_mode = WR_OFF;
    wait_hclk(100);
    wait_rank_state_clear(60);
    for (int q = 0; q < 2; q++) begin
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
    end
    check_write_accounting();
    reg_expect(lane_addr(3, LANE_STATUS), 32'h4, 32'h4, "lane 3 rclk_reset_seen after the rrst3_n wrap pulses");
    reg_write(lane_addr(3, LANE_STATUS), 32'h4);
    for (int k = 0; k < 4; k++)
      note($sformatf("lane %0d: %0d writes judged after the wrap pulses, d %0.3f to %0.3f rclk", k, wrap_judged[k],
                     wrap_d_min[k], wrap_d_max[k]));
    note($sformatf("wrap pulses: %0d of %0d hrst_n pulses placed at offsets -5 to +4 from the wrap with rclk edge leads %0.3f, %0.3f, %0.3f and %0.3f ns in every lane; %0d of %0d rrst3_n pulses placed",
                   placed_pulses, pulses, lead_set[0], lead_set[1], lead_set[2], lead_set[3], lane_placed, lane_pulses));
    if (placed_pulses != pulses || lane_placed != lane_pulses)
      fail($sformatf("bench: %0d of %0d hrst_n and %0d of %0d rrst3_n wrap pulses were placed as planned",
                     placed_pulses, pulses, lane_placed, lane_pulses));
  endtask

  //==========================================================================================================
  // RUN: recenter (eye model on every DQ, code steps on both sides)
  //==========================================================================================================

  // Eyes that pull each code towards the other side of 31 and 32. The eye moves with the code, so these
  // stay on their side for the few steps a sweep makes, and a start at 30 or 33 crosses within two sweeps.
  task automatic recenter_boundary_sweeps(int turn);
    bit          up;
    logic [23:0] codes;
    for (int d = 0; d < 8; d++) begin
      up = ((d + turn) % 2 == 1);
      host_eye_lo[d] = up ? 19 : -20;
      host_eye_hi[d] = up ? 50 : 12;
      codes[6*(d % 4) +: 6] = up ? 6'd30 : 6'd33;
      if (d == 3)
        reg_write(HOST_DLY0_ADDR, dly_word(codes));
      if (d == 7)
        reg_write(HOST_DLY1_ADDR, dly_word(codes));
    end
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 4; d++) begin
        up = ((k + d + turn) % 2 == 1);
        dram_eye_lo[k][d] = up ? 19 : -20;
        dram_eye_hi[k][d] = up ? 50 : 12;
        codes[6*d +: 6] = up ? 6'd30 : 6'd33;
      end
      reg_write(dram_dly_addr(k), dly_word(codes));
    end
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd0}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd6, 5'd0}));
    check_dram_codes_settled();
    reg_write(RC_CTRL_ADDR, 32'h0000_0303);
    wait_hclk(3 * (256 * 4 + 90) + 100);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);
    dram_sequencer_settle();
    for (int d = 0; d < 8; d++) begin
      up = ((d + turn) % 2 == 1);
      codes = dly_codes(regs.host_dly[d / 4]);
      if (up ? codes[6*(d % 4) +: 6] < 6'd32 : codes[6*(d % 4) +: 6] > 6'd31)
        fail($sformatf("host DQ %0d code %0d did not cross from %0d", d, codes[6*(d % 4) +: 6], up ? 30 : 33));
    end
    for (int k = 0; k < 4; k++) begin
      codes = dly_codes(regs.dram_dly[k]);
      for (int d = 0; d < 4; d++) begin
        up = ((k + d + turn) % 2 == 1);
        if (up ? codes[6*d +: 6] < 6'd32 : codes[6*d +: 6] > 6'd31)
          fail($sformatf("lane %0d DQ %0d code %0d did not cross from %0d", k, d, codes[6*d +: 6], up ? 30 : 33));
      end
    end
  endtask

  // Every point fails on every DQ, so no code moves. Each UI flips and the read slips stay below 4, so both points
  // of every lane word record a mismatch. The dwell is 8 because at 4 the DRAM-side code requests merge and the
  // lanes skip every other shadow code.
  task automatic recenter_no_pass();
    logic [31:0] host_dly [2];
    logic [31:0] dram_dly [4];
    stop_traffic();
    configure_lanes(3, 2, 0);
    host_eyes_for(2'b11);
    for (int k = 0; k < 4; k++)
      lane_eyes_for(k, 4'hF);
    flip_mode = 3;
    for (int h = 0; h < 2; h++) begin
      host_dly[h] = random_dly_word(1, 62);
      reg_write(h ? HOST_DLY1_ADDR : HOST_DLY0_ADDR, host_dly[h]);
    end
    for (int k = 0; k < 4; k++) begin
      dram_dly[k] = random_dly_word(1, 62);
      reg_write(dram_dly_addr(k), dram_dly[k]);
    end
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd0}));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd6, 5'd0}));
    check_dram_codes_settled();
    reg_write(RC_DWELL_ADDR, 8);
    start_traffic(12, 1'b0);
    wait_hclk(100);
    reg_write(RC_CTRL_ADDR, 32'h0000_0303);
    wait_hclk(2 * (256 * 8 + 90) + 100);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);
    dram_sequencer_settle();
    reg_expect(HOST_DLY0_ADDR, host_dly[0], DLY_MASK, "HOST_DLY0 after sweeps with no passing point");
    reg_expect(HOST_DLY1_ADDR, host_dly[1], DLY_MASK, "HOST_DLY1 after sweeps with no passing point");
    for (int k = 0; k < 4; k++)
      reg_expect(dram_dly_addr(k), dram_dly[k], DLY_MASK, $sformatf("DRAM_DLY[%0d] after sweeps with no passing point", k));
  endtask

  // Host words tagged with a passing point of the evaluation row all arrive before the sweep starts, and no host
  // word follows, so the record stays empty and no code moves.
  task automatic recenter_old_words();
    logic [31:0] host_dly [2];
    host_eyes_for(2'b00);
    reg_write(HOST_POINT_ADDR, point_word({3'd0, 5'd2}));
    wr_mode = WR_PATTERN;
    wait_hclk(50);
    wr_mode = WR_OFF;
    wait_hclk(50);
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd0}));
    reg_read(HOST_DLY0_ADDR, host_dly[0]);
    reg_read(HOST_DLY1_ADDR, host_dly[1]);
    reg_write(RC_DWELL_ADDR, 1);
    reg_write(RC_CTRL_ADDR, 32'h0000_0001);
    wait_hclk(2 * (256 + 80));
    reg_write(RC_CTRL_ADDR, 32'h0000_0000);
    reg_expect(HOST_DLY0_ADDR, host_dly[0], DLY_MASK, "HOST_DLY0 after sweeps with no host word");
    reg_expect(HOST_DLY1_ADDR, host_dly[1], DLY_MASK, "HOST_DLY1 after sweeps with no host word");
  endtask

  task automatic run_recenter();
    logic [31:0] data;
    logic [31:0] dly;
    int          eyes [8][2];
    bench_reset();
    init_core();
    eyes = '{'{3, 17}, '{15, 29}, '{9, 23}, '{40, -40}, '{0, 31}, '{12, 20}, '{18, 30}, '{2, 12}};
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = eyes[d][0];
      host_eye_hi[d] = eyes[d][1];
    end
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++) begin
        dram_eye_lo[k][d] = eyes[(k + 3 * d) % 8][0];
        dram_eye_hi[k][d] = eyes[(k + 3 * d) % 8][1];
      end
    phy_eval_vref = 3;
    flip_mode = 1;
    noise = 1'b0;
    configure_lanes(5, 2, 0);
    set_lane_timing(0, 2, 1);
    set_lane_timing(1, 2, 0);
    set_lane_timing(2, 2, 3);
    set_lane_timing(3, 2, 2);
    reg_write(HOST_TIMING_ADDR, 2);
    configure_codes();
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd9}));
    reg_write(RC_DWELL_ADDR, 2);
    reg_write(IRQ_ENABLE_ADDR, 32'h300);
    start_traffic(12, 1'b0);
    wait_hclk(100);
    reg_write(RC_CTRL_ADDR, 32'h0000_0303);
    wait_hclk(1300);
    reg_expect(STATUS_ADDR, 32'h300, 32'h300, "STATUS done flags after the first sweeps");
    check_irq();
    reg_write_refused(HOST_DLY0_ADDR, 32'h0, "HOST_DLY0 while host_en");
    reg_write_refused(HOST_DLY1_ADDR, 32'h0, "HOST_DLY1 while host_en");
    reg_write_refused(HOST_POINT_ADDR, 32'h0, "HOST_POINT while host_en");
    reg_write_refused(dram_dly_addr(1), 32'h0, "DRAM_DLY[1] while dram_en");
    reg_write_refused(dram_point_addr(3), 32'h0, "DRAM_POINT[3] while dram_en");
    reg_read(RC_SWEEPS_ADDR, data);
    if (int'(data[15:0]) < hrc_sweeps || int'(data[15:0]) > hrc_sweeps + 1)
      fail($sformatf("RC_SWEEPS host count %0d, ports show %0d sweeps", data[15:0], hrc_sweeps));

    // host side stops and takes a register write right after
    dly = random_dly_word(25, 39);
    reg_write_pair(RC_CTRL_ADDR, 32'h0000_0302, HOST_DLY0_ADDR, dly);
    reg_expect(HOST_DLY0_ADDR, dly, 32'hFFFF_FFFF, "HOST_DLY0 written right after host_en cleared");
    reg_expect(HOST_POINT_ADDR, regs.host_point, 32'hFFFF_FFFF, "HOST_POINT where the host sequencer stopped");
    reg_write(STATUS_ADDR, 32'h300);
    wait_hclk(1200);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);
    dram_sequencer_settle();
    reg_expect(RC_SWEEPS_ADDR, {16'(drc_sweeps[0]), 16'(hrc_sweeps)}, 32'hFFFF_FFFF, "RC_SWEEPS");

    // dwell 0 acts as 1
    reg_write(HOST_POINT_ADDR, point_word({3'd6, 5'd2}));
    reg_write(RC_DWELL_ADDR, 0);
    reg_write(RC_CTRL_ADDR, 32'h0000_0301);
    wait_hclk(800);
    reg_write(RC_CTRL_ADDR, 32'h0000_0300);

    // every code steps across 31 and 32, down in one turn and up in the other
    reg_write(RC_DWELL_ADDR, 4);
    for (int turn = 0; turn < 2; turn++)
      recenter_boundary_sweeps(turn);
    recenter_no_pass();
    recenter_old_words();
    stop_traffic();
    check_results(1'b1);
    if (hrc_steps < 4)
      fail($sformatf("only %0d host sweeps ended", hrc_steps));
    for (int k = 0; k < 4; k++)
      if (drc_steps[k] < 2)
        fail($sformatf("only %0d DRAM sweeps ended on lane %0d", drc_steps[k], k));
    note($sformatf("sweeps: host %0d, DRAM %0d; host codes now %012h", hrc_sweeps, drc_sweeps[0], host_dly_code));
  endtask

  //==========================================================================================================
  // RUN: registers (reset values, access rules, refusals, counters meeting reads and clears)
  //==========================================================================================================

  task automatic check_reset_values();
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(STATUS_ADDR, 32'h0, 32'hFFFF_FCF3, "STATUS after reset");
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    reg_expect(RD_UNDERFLOWS_ADDR, 32'h0, 32'hFFFF_FFFF, "RD_UNDERFLOWS reset");
    reg_expect(WR_DROPS_ADDR, 32'h0, 32'hFFFF_FFFF, "WR_DROPS reset");
    reg_expect(RANK_STATE_ADDR, 32'h0, 32'hFFFF_FFFF, "RANK_STATE after reset");
    reg_expect(HOST_DLY0_ADDR, RESET_DLY_WORD, 32'hFFFF_FFFF, "HOST_DLY0 reset");
    reg_expect(HOST_DLY1_ADDR, RESET_DLY_WORD, 32'hFFFF_FFFF, "HOST_DLY1 reset");
    reg_expect(HOST_POINT_ADDR, RESET_POINT_WORD, 32'hFFFF_FFFF, "HOST_POINT reset");
    reg_expect(HOST_TIMING_ADDR, 32'h0, 32'hFFFF_FFFF, "HOST_TIMING reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(dram_dly_addr(k), RESET_DLY_WORD, 32'hFFFF_FFFF, "DRAM_DLY reset");
      reg_expect(dram_point_addr(k), RESET_POINT_WORD, 32'hFFFF_FFFF, "DRAM_POINT reset");
    end
    reg_expect(RC_CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "RC_CTRL reset");
    reg_expect(RC_DWELL_ADDR, RESET_DWELL, 32'hFFFF_FFFF, "RC_DWELL reset");
    reg_expect(RC_SWEEPS_ADDR, 32'h0, 32'hFFFF_FFFF, "RC_SWEEPS reset");
    reg_expect(MAP_RUN_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_RUN reset");
    reg_expect(MAP_CLEAR_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_CLEAR reads 0");
    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS reset");
    reg_expect(HCNT_CLEAR_ADDR, 32'h0, 32'hFFFF_FFFF, "HCNT_CLEAR reads 0");
    for (int i = 0; i < 64; i += 9)
      reg_expect(hcnt_addr(i), 32'h0, 32'hFFFF_FFFF, "HCNT reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(lane_addr(k, LANE_SLIP), 32'h0, 32'hFFFF_FFFF, "LANE_SLIP reset");
      reg_expect(lane_addr(k, LANE_TIMING), RESET_LANE_TIME, 32'hFFFF_FFFF, "LANE_TIMING reset");
      reg_expect(lane_addr(k, LANE_STATUS), 32'h0, 32'hFFFF_FFFB, "LANE_STATUS reset");
      reg_expect(lane_addr(k, CNT_CLEAR), 32'h0, 32'hFFFF_FFFF, "CNT_CLEAR reads 0");
      reg_expect(lane_addr(k, CNT_BASE + 7 * k), 32'h0, 32'hFFFF_FFFF, "CNT reset");
    end
  endtask

  task automatic check_rw_register(logic [15:0] addr, logic [31:0] value);
    logic [31:0] mask;
    void'(regs.rw_mask(addr, mask));
    reg_write(addr, value);
    reg_expect(addr, value & mask, 32'hFFFF_FFFF, $sformatf("RW register %04h", addr));
  endtask

  task automatic check_unmapped(logic [15:0] addr);
    bit          error;
    logic [31:0] data;
    ahb_access(addr, 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    if (error)
      fail($sformatf("write to unmapped %04h got ERROR", addr));
    ahb_access(addr, 1'b0, 3'd2, 32'h0, data, error);
    if (error || data != 32'h0)
      fail($sformatf("read of unmapped %04h: error %b data %08h", addr, error, data));
  endtask

  task automatic check_refused_size(logic [15:0] addr, logic [2:0] size, bit write);
    bit          error;
    logic [31:0] data;
    ahb_access(addr, write, size, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail($sformatf("%s of %04h with HSIZE %0d got OKAY", write ? "write" : "read", addr, size));
  endtask

  // The DRAM-side clocks stop part way through code crossings, so RANK_STATE is read while they are open.
  // Each write is made with the crossings settled and the clocks stopped, and the clocks then run n rclk.
  // A lane whose code is no longer pending must show the register values on its code ports.
  task automatic code_pending_probe();
    logic [31:0] data;
    int          pending_seen;
    int          done_seen;
    pending_seen = 0;
    done_seen = 0;
    for (int n = 1; n <= 10; n++) begin
      wait_hclk(30);
      rclk_hold = 1'b1;
      wait_hclk(10);
      for (int k = 0; k < 4; k++)
        reg_write(dram_dly_addr(k), random_dly_word(10, 50));
      reg_write(dram_point_addr(n % 4), point_word(8'($urandom)));
      rclk_hold = 1'b0;
      wait_rclk(0, n);
      rclk_hold = 1'b1;
      wait_hclk(20);
      reg_read(RANK_STATE_ADDR, data);
      for (int k = 0; k < 4; k++) begin
        if (data[8 + k])
          pending_seen++;
        else begin
          done_seen++;
          if ({dram_dly_code[k], dram_vref_step[k], dram_shadow_code[k]} !== dram_code_expected(k))
            fail($sformatf("RANK_STATE %03h shows no code pending on lane %0d, whose ports show %06h %02h for %08h",
                           data[11:0], k, dram_dly_code[k], {dram_vref_step[k], dram_shadow_code[k]},
                           dram_code_expected(k)));
        end
      end
      rclk_hold = 1'b0;
    end
    if (pending_seen == 0 || done_seen == 0)
      fail($sformatf("bench: code crossings were seen pending %0d times and done %0d times", pending_seen, done_seen));
    check_dram_codes_settled();
  endtask

  // Lane counter clears under traffic, every word mismatching in every UI. A clear meeting a delivered word
  // wins, so the count left is what came after the clear.
  task automatic lane_clears_under_traffic();
    int unsigned at_request [4][32];
    int unsigned at_response [4][32];
    logic [31:0] data;
    logic [31:0] dummy;
    bit          error;
    int          eye_lo [4][4];
    int          eye_hi [4][4];
    int          flips;
    eye_lo = dram_eye_lo;
    eye_hi = dram_eye_hi;
    flips = flip_mode;
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++) begin
        dram_eye_lo[k][d] = 40;
        dram_eye_hi[k][d] = -40;
      end
    flip_mode = 3;
    for (int round = 0; round < 4; round++) begin
      start_traffic(12, 1'b0);
      wr_mode = WR_OFF;
      wait_hclk(60 + 7 * round);
      for (int k = 0; k < 4; k++) begin
        at_request[k] = counters.lane[k];
        ahb_access(lane_addr(k, CNT_CLEAR), 1'b1, 3'd2, 32'h1, dummy, error);
        at_response[k] = counters.lane[k];
        if (error)
          fail($sformatf("lane %0d CNT_CLEAR under traffic got ERROR", k));
      end
      stop_reads();
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 32; i++) begin
          reg_read(lane_addr(k, CNT_BASE + i), data);
          if (data + at_response[k][i] + 8 < counters.lane[k][i] || data + at_request[k][i] > counters.lane[k][i] + 8)
            fail($sformatf("lane %0d CNT[%0d] %0d after a clear under traffic, expected %0d to %0d", k, i, data,
                           counters.lane[k][i] - at_response[k][i] - 8, counters.lane[k][i] - at_request[k][i] + 8));
        end
    end
    for (int k = 0; k < 4; k++)
      reg_write(lane_addr(k, CNT_CLEAR), 32'h1);
    check_lane_counters();
    dram_eye_lo = eye_lo;
    dram_eye_hi = eye_hi;
    flip_mode = flips;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] last;
    bit          error;
    real         clear_time;
    int unsigned count_request;
    int unsigned count_response;
    logic [31:0] lane_last [3];
    bench_reset();
    wait_rank_state_clear(60);
    check_reset_values();

    // A map run before its first clear holds counts of no defined value, so its flag may rise, and STATUS
    // must follow it. The simulator carries the unknown RAM contents into the flags, so an unknown flag is
    // taken as either value.
    sat_known = 1'b0;
    wr_drop_ok[0] = 1'b1;
    reg_write(MAP_RUN_ADDR, 32'h20);
    wr_directed_rank = 0;
    wr_directed_step = 2;
    wr_directed_words = 4;
    wr_directed_cycle = hcycle + 4;
    wait_hclk(30);
    wr_directed_cycle = -1;
    wr_directed_words = 1;
    wr_directed_step = 1;
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    reg_read(MAP_STATUS_ADDR, data);
    reg_read(STATUS_ADDR, last);
    if ({data[31:22], data[20:0]} !== 31'h0)
      fail($sformatf("MAP_STATUS %08h after map 5 ran before its first clear", data));
    if ((data[21] === 1'b1 && last[4] === 1'b0) || (data[21] === 1'b0 && last[4] === 1'b1))
      fail($sformatf("STATUS %03h with MAP_STATUS %08h after map 5 ran before its first clear", last[9:0], data));
    note($sformatf("map 5 run before its first clear: saturated %b, STATUS.map_saturated %b", data[21], last[4]));
    init_core();
    wr_drop_ok[0] = 1'b0;
    sat_known = 1'b1;
    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS after the first clear");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0313, "STATUS after the W1C that follows the first clear");
    default_eyes();

    // read-write registers
    for (int k = 0; k < 4; k++) begin
      check_rw_register(lane_addr(k, LANE_SLIP), 32'hFFFF_FFFF);
      check_rw_register(lane_addr(k, LANE_TIMING), 32'hFFFF_FFFF);
      check_rw_register(lane_addr(k, LANE_SLIP), random64());
      check_rw_register(lane_addr(k, LANE_TIMING), random64());
    end
    check_rw_register(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    check_rw_register(IRQ_ENABLE_ADDR, 32'h0);
    check_rw_register(HOST_TIMING_ADDR, 32'hFFFF_FFFF);
    check_rw_register(RC_DWELL_ADDR, 32'hFFFF_FFFF);
    check_rw_register(RC_CTRL_ADDR, 32'hFFFF_FFFC);
    check_rw_register(RC_CTRL_ADDR, 32'h0);
    check_rw_register(MAP_RUN_ADDR, 32'hFFFF_FFFF);
    check_rw_register(MAP_RUN_ADDR, 32'h0);
    wait_maps_idle(10);
    for (int r = 0; r < 3; r++) begin
      check_rw_register(HOST_DLY0_ADDR, random64());
      check_rw_register(HOST_DLY1_ADDR, random64());
      check_rw_register(HOST_POINT_ADDR, random64());
      for (int k = 0; k < 4; k++) begin
        check_rw_register(dram_dly_addr(k), random64());
        check_rw_register(dram_point_addr(k), random64());
      end
    end
    check_dram_codes_settled();

    // small slips from here on, so a word dropped whole cannot be mistaken for the next one
    configure_lanes(4, 2, 3);

    // read-only and write-only registers
    ahb_access(ID_ADDR, 1'b1, 3'd2, 32'h0, data, error);
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_access(RC_SWEEPS_ADDR, 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    reg_expect(RC_SWEEPS_ADDR, 32'h0, 32'hFFFF_FFFF, "RC_SWEEPS after a write");
    ahb_access(RANK_STATE_ADDR, 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    reg_expect(RANK_STATE_ADDR, 32'h0, 32'hFFFF_FFFF, "RANK_STATE after a write");
    ahb_access(MAP_STATUS_ADDR, 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS after a write");
    ahb_access(hcnt_addr(5), 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    reg_expect(hcnt_addr(5), 32'h0, 32'hFFFF_FFFF, "HCNT[5] after a write");
    ahb_access(lane_addr(2, CNT_BASE + 3), 1'b1, 3'd2, 32'hFFFF_FFFF, data, error);
    reg_expect(lane_addr(2, CNT_BASE + 3), 32'h0, 32'hFFFF_FFFF, "lane 2 CNT[3] after a write");

    // unmapped addresses
    check_unmapped(16'h0018);
    check_unmapped(16'h001C);
    check_unmapped(16'h005C);
    check_unmapped(16'h006C);
    check_unmapped(16'h0074);
    check_unmapped(16'h00FC);
    check_unmapped(16'h0200);
    check_unmapped(16'h0FFC);
    check_unmapped(lane_addr(0, 4));
    check_unmapped(lane_addr(1, 15));
    check_unmapped(lane_addr(2, 48));
    check_unmapped(lane_addr(3, 63));
    check_unmapped(16'h1400);
    check_unmapped(16'h7FFC);
    check_unmapped(MAP_END);
    check_unmapped(16'hFFFC);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after writes to unmapped addresses");
    reg_expect(lane_addr(1, LANE_SLIP), regs.lane_slip[1], 32'hFFFF_FFFF, "LANE_SLIP after writes to unmapped addresses");

    // transfers that are not words
    check_refused_size(IRQ_ENABLE_ADDR, 3'd0, 1'b1);
    check_refused_size(IRQ_ENABLE_ADDR, 3'd1, 1'b1);
    check_refused_size(IRQ_ENABLE_ADDR, 3'd3, 1'b1);
    check_refused_size(ID_ADDR, 3'd0, 1'b0);
    check_refused_size(ID_ADDR, 3'd1, 1'b0);
    check_refused_size(HOST_DLY0_ADDR + 16'd1, 3'd2, 1'b1);
    check_refused_size(HOST_DLY0_ADDR + 16'd2, 3'd1, 1'b1);
    check_refused_size(ID_ADDR + 16'd3, 3'd2, 1'b0);
    check_refused_size(map_addr(0, 0, 0) + 16'd2, 3'd2, 1'b0);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
    reg_expect(HOST_DLY0_ADDR, regs.host_dly[0], 32'hFFFF_FFFF, "HOST_DLY0 after a refused write");

    // IDLE and BUSY transfers, a deselected slave and a held HREADY take nothing
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_haddr = IRQ_ENABLE_ADDR;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(negedge fclk);
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h3FF;
    @(negedge fclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge fclk);
    ahb_hsel = 1'b1;
    hready_hold = 1'b1;
    @(negedge fclk);
    hready_hold = 1'b0;
    ahb_drive_idle();
    ahb_hwdata = 32'h3FF;
    wait_fclk(4);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after IDLE, BUSY, unselected and held transfers");

    // refusals: maps
    reg_write(MAP_RUN_ADDR, 32'h08);
    reg_read_refused(map_addr(3, 0, 0), "map running");
    reg_write_refused(MAP_CLEAR_ADDR, 32'h0C, "clear naming a running map");
    reg_expect(MAP_STATUS_ADDR, 32'h08, 32'h3F3F, "MAP_STATUS after a refused clear");
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    reg_write_refused(map_addr(0, 0, 0), 32'h1, "write to the map range");
    reg_write_refused(map_addr(5, 127, 1), 32'h1, "write to the map range");
    reg_write_refused(MAP_END - 16'd4, 32'h1, "write to the map range");
    reg_expect(map_addr(0, 0, 0), 32'h0, 32'hFFFF_FFFF, "map 0 word 0 after a refused write");
    reg_write(MAP_CLEAR_ADDR, 32'h04);
    clear_time = ahb_addr_time;
    ahb_access(MAP_RUN_ADDR, 1'b1, 3'd2, 32'h04, data, error);
    if (!inside_clear(clear_time))
      fail("bench: the start came too late after the clear");
    if (!error)
      fail("MAP_RUN set for a clearing map got OKAY");
    reg_write_refused(map_addr(2, 9, 0), 32'h1, "write to a clearing map");
    wait_maps_idle(10);

    // refusals: codes owned by the sequencer
    reg_write(RC_DWELL_ADDR, 32'hFFFF);
    reg_write(HOST_POINT_ADDR, point_word({3'd5, 5'd5}));
    reg_write(RC_CTRL_ADDR, 32'h0000_0001);
    reg_write_refused(HOST_DLY0_ADDR, 32'h0, "HOST_DLY0 while host_en");
    reg_write_refused(HOST_DLY1_ADDR, 32'h0, "HOST_DLY1 while host_en");
    reg_write_refused(HOST_POINT_ADDR, 32'h0, "HOST_POINT while host_en");
    reg_write(dram_dly_addr(0), random_dly_word(10, 50));
    reg_write_pair(RC_CTRL_ADDR, 32'h0000_0000, HOST_DLY1_ADDR, random_dly_word(10, 50));
    for (int k = 0; k < 4; k++)
      reg_write(dram_point_addr(k), point_word({3'd5, 5'd5}));
    check_dram_codes_settled();
    reg_write(RC_CTRL_ADDR, 32'h0000_0002);
    for (int k = 0; k < 4; k++) begin
      reg_write_refused(dram_dly_addr(k), 32'h0, "DRAM_DLY while dram_en");
      reg_write_refused(dram_point_addr(k), 32'h0, "DRAM_POINT while dram_en");
    end
    reg_write(HOST_DLY0_ADDR, random_dly_word(10, 50));
    reg_write(RC_CTRL_ADDR, 32'h0000_0000);
    dram_sequencer_settle();
    reg_write(RC_DWELL_ADDR, 64);

    // code crossings held open by stopped DRAM-side clocks
    code_pending_probe();

    // counters under traffic, their reads and their clears
    reg_write(HOST_POINT_ADDR, point_word({3'd3, 5'd16}));
    for (int d = 0; d < 8; d++) begin
      host_eye_lo[d] = 40;
      host_eye_hi[d] = -40;
    end
    flip_mode = 0;
    reg_write(MAP_RUN_ADDR, 32'h3F);
    start_traffic(12, 1'b0);
    wait_hclk(100);
    last = 0;
    for (int i = 0; i < 3; i++)
      lane_last[i] = 0;
    for (int i = 0; i < 6; i++)
      hcnt_bounded_read(0, last);
    for (int i = 0; i < 3; i++)
      cnt_bounded_read(1, 8 * i, lane_last[i]);

    // a clear under traffic: the count left is what came after the clear reached the counters
    count_request = counters.host[8];
    ahb_access(HCNT_CLEAR_ADDR, 1'b1, 3'd2, 32'h1, data, error);
    count_response = counters.host[8];
    if (error)
      fail("HCNT_CLEAR under traffic got ERROR");
    wait_hclk(30);
    wr_mode = WR_OFF;
    wait_hclk(30);
    reg_read(hcnt_addr(8), data);
    if (data < counters.host[8] - count_response || data > counters.host[8] - count_request + 16)
      fail($sformatf("HCNT[8] %0d after a clear under traffic, expected %0d to %0d", data,
                     counters.host[8] - count_response, counters.host[8] - count_request + 16));
    note($sformatf("HCNT[8] after a clear under traffic: %0d of %0d words", data, counters.host[8] - count_request));
    reg_write(HCNT_CLEAR_ADDR, 32'h1);
    check_host_counters();
    stop_traffic();
    reg_write(lane_addr(1, CNT_CLEAR), 32'h1);
    reg_write(HCNT_CLEAR_ADDR, 32'h1);
    reg_write(MAP_RUN_ADDR, 0);
    wait_maps_idle(10);
    check_lane_counters();
    check_maps(6'h3F);
    lane_clears_under_traffic();

    // sticky flags, counts and the interrupt
    reg_write(IRQ_ENABLE_ADDR, 32'h3);
    schedule_empty_request(1, hcycle + 4);
    schedule_empty_request(1, hcycle + 9);
    schedule_empty_request(0, hcycle + 12);
    wait_hclk(30);
    start_traffic(12, 1'b0);
    wr_drop_ok[1] = 1'b1;
    wr_mode = WR_ONE_RANK;
    wr_one_rank = 1;
    wait_hclk(200);
    stop_traffic();
    check_results(1'b0);
    reg_expect(STATUS_ADDR, {27'h0, sat_status, 4'h3}, sat_known ? 32'h13 : 32'h3, "STATUS after underflows and drops");
    check_irq();
    reg_write(STATUS_ADDR, 32'h1);
    reg_expect(STATUS_ADDR, 32'h2, 32'h3, "STATUS after clearing rd_underflow");
    check_irq();
    reg_write(IRQ_ENABLE_ADDR, 32'h1);
    check_irq();
    reg_write(STATUS_ADDR, 32'h2);
    reg_expect(STATUS_ADDR, 32'h0, 32'h3, "STATUS after clearing wr_drop");
    check_irq();
    reg_write(RD_UNDERFLOWS_ADDR, 32'h1234);
    reg_expect(RD_UNDERFLOWS_ADDR, 32'h0, 32'hFFFF_FFFF, "RD_UNDERFLOWS after a write");
    reg_write(WR_DROPS_ADDR, 32'h1234);
    reg_expect(WR_DROPS_ADDR, 32'h0, 32'hFFFF_FFFF, "WR_DROPS after a write");
    reg_write(IRQ_ENABLE_ADDR, 0);
  endtask

  //==========================================================================================================
  // START OF RUN
  //==========================================================================================================

  task automatic init_state();
    regs = new();
    maps = new();
    counters = new();
    host_record = new();
    for (int k = 0; k < 4; k++)
      dram_record[k] = new();
    errors = 0;
    reported = 0;
    checks = 0;
    judging = 1'b0;
    clocks_run = 1'b0;
    rclk_hold = 1'b0;

    // ports
    hrst_n = 1'b0;
    ahb_hresetn = 1'b0;
    host_wr_valid = 1'b0;
    host_wr_rank = 1'b0;
    host_wr_data = 64'h0;
    host_wr_shadow = 64'h0;
    host_rd_req = 1'b0;
    host_rd_rank = 1'b0;
    lbt_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = 32'h0;
    hready_hold = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < 4; k++) begin
      rrst_n[k] = 1'b0;
      dram_rd_valid[k] = 1'b0;
      dram_rd_data[k] = 32'h0;
      dram_rd_shadow[k] = 32'h0;
    end

    // hclk side
    hcycle = 0;
    hedge_time = -1.0;
    h_release = 0;
    h_reset_edge = 1'b1;
    h_fall = 1'b0;
    h_last_reset_cycle = 0;
    wr_mode = WR_OFF;
    wr_one_rank = 0;
    wr_random_pct = 50;
    wb_max_len = 5;
    mix_rank = 0;
    mix_gap = 1;
    mix_left = 0;
    mix_wait = 0;
    wr_directed_cycle = -1;
    wr_directed_rank = 0;
    wr_directed_words = 1;
    wr_directed_step = 1;
    drop_epoch = 0;
    bench_drops = 0;
    for (int q = 0; q < 2; q++) begin
      wr_rank_on[q] = 1'b0;
      wr_drop_ok[q] = 1'b0;
      wr_lose_mask[q] = 2'b00;
      wr_last_cycle[q] = -100;
      wb_left[q] = 1;
      wb_gap[q] = 0;
      wb_turn[q] = q;
      wb_cycle[q] = -1;
      wq_head[q] = 0;
      wq_base[q] = 0;
      slot_last[q] = -1;
      rd_release[q] = 12;
      rd_strict[q] = 1'b0;
      rd_early[q] = 0;
      rd_suppress[q] = 1'b0;
      rank_owed[q] = 0;
      rank_last_word[q] = -1;
      rd_words[q] = 0;
      rd_next_word[q] = 0;
      rd_mode[q] = RD_OFF;
      rd_burst_len[q] = 1;
      rd_gap_len[q] = 1;
      rd_random_len[q] = 1'b0;
      rd_count[q] = 0;
      rd_in_gap[q] = 1'b0;
      rd_gap_mix[q] = 1'b0;
      rd_gap_turn[q] = 0;
      rd_stop_cycle[q] = -1;
      rd_train[q] = 1'b0;
      rd_pairs[q] = 0;
      rd_burst_first[q] = 0;
      rd_burst_fresh[q] = 1'b1;
      for (int i = 0; i < 256; i++) begin
        rp_cycle[q][i] = -1;
        rp_word[q][i] = -1;
      end
    end
    for (int i = 0; i < 64; i++) begin
      host_point_hist[i] = RESET_POINT;
      host_dly_hist[i] = {8{RESET_DLY}};
      drv_cycle[i] = -1;
      drv_wr_valid[i] = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_cycle[i] = -1;
      slot_rank[i] = 0;
      slot_word[i] = -1;
      slot_mode[i] = RQ_LOOSE;
    end
    for (int i = 0; i < 32; i++) begin
      req_cycle[i] = -1;
      req_valid[i] = 1'b0;
      req_taken[i] = 1'b0;
      req_rank[i] = 0;
      req_mode[i] = RQ_LOOSE;
    end
    for (int i = 0; i < 8; i++) begin
      lbt_hist[i] = '0;
      lbt_taken[i] = 1'b0;
    end
    rd_pattern = 1'b0;
    rd_early_cycles = 1;
    capture_guard = 0.0;
    guarded = 0;
    bench_underflows = 0;
    rd_invalid_words = 0;
    max_latency = 0.0;
    fig_start = -1;
    fig_end = -1;
    fig_wr_words = 0;
    fig_rd_words = 0;
    for (int m = 0; m < 6; m++) begin
      fig_points[m] = 0;
      map_known[m] = 1'b1;
    end
    hcq_count = 0;
    hcq_pos = 0;
    hcq_open = 0;
    hrc_state = HRC_OFF;
    hrc_point = RESET_POINT;
    hrc_dly = {8{RESET_DLY}};
    hrc_hold = 0;
    hrc_ended = 1'b0;
    hrc_sweeps = 0;
    hrc_steps = 0;
    hrc_end_hold = 0;
    rc_eval = 0;
    rc_end_slack = 32;

    // lanes
    for (int k = 0; k < 4; k++) begin
      rcycle[k] = 0;
      r_release[k] = 0;
      r_reset_edge[k] = 1'b1;
      r_fall[k] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        dq_point_hist[k][i] = RESET_POINT;
        dq_dly_hist[k][i] = RESET_DLY_CODES;
      end
      pres_valid[k] = 1'b0;
      pres_word[k] = -1;
      cap_main[k] = 32'h0;
      cap_shadow[k] = 32'h0;
      cap_tag[k] = 8'h0;
      for (int i = 0; i < LW; i++)
        lw_word[k][i] = -1;
      lw_newest[k] = -1;
      point_end[k] = '{-10, -10};
      map_drops_expected[k] = 0;
      wq_ptr[k] = 0;
      wq_prev[k] = 32'h0;
      wq_last_emit[k] = -10;
      ws_hold[k] = 1'b0;
      ws_tails[k] = 0;
      ws_last_tail[k] = -10;
      wr_quiet[k] = 1'b1;
      wr_late_ok[k] = 1'b0;
      r_start_time[k] = 0.0;
      r_start_dev[k] = 0.0;
      rclk_dev[k] = 0.0;
      shift_base[k] = 0.0;
      shift_start[k] = 0.0;
      shift_rate[k] = 0.0;
      shift_target[k] = 0.0;
      lane_words_out[k] = 0;
      slip_before[k] = 32'h0;
      slip_grace[k] = -1;
      wrap_watch[k] = 1'b0;
      wrap_from[k] = 0;
      wrap_words[k] = 0;
      wrap_place[k] = "";
      wrap_judged[k] = 0;
      wrap_d_min[k] = 1.0e9;
      wrap_d_max[k] = -1.0e9;
      dcq_restart(k, {RESET_DLY_CODES, RESET_POINT});
      drc_state[k] = DRC_OFF;
      drc_point[k] = RESET_POINT;
      drc_dly[k] = RESET_DLY_CODES;
      drc_last_seen[k] = 1'b0;
      drc_ended[k] = 1'b0;
      drc_sweeps[k] = 0;
      drc_steps[k] = 0;
      drc_post[k] = 1'b0;
    end

    // fclk side
    fcycle = 0;
    dp_active = 1'b0;
    dp_read = 1'b0;
    dp_waits = 0;
    err_first = 1'b0;
    ahb_wait_limit = 400;
    irq_write_open = 1'b0;
    irq_quiet_since = 0;
    irq_edges = 0;
    default_eyes();
    flip_pattern = 8'h1F;

    // saturation flags
    for (int m = 0; m < 6; m++) begin
      sat_bit[m] = 1'b0;
      sat_rise[m] = -1;
      for (int i = 0; i < 8; i++)
        sat_write[m][i] = -1;
    end
    sat_status = 1'b0;
    sat_w1c_cycle = -1;
    sat_known = 1'b1;
    sat_write_open = 1'b0;
    sat_write_from = 0;
    for (int i = 0; i < 64; i++) begin
      sat_hist[i] = 7'h0;
      irq_hist[i] = 1'b0;
      irq_known[i] = 1'b0;
    end
    start_offset = 0;
    start_phase = 0.0;
`ifdef MDB_C16
    host_fill_left = 0;
    host_raise = 1'b1;
    host_clean_cycle = -1;
    for (int m = 0; m < 6; m++) begin
      point_cycle[m] = '{-10, -10};
      point_last[m] = '{8'h0, 8'h0};
      for (int i = 0; i < 8; i++)
        point_pairs[m][i] = 0;
    end
`endif
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", hcycle);
    if (hrc_end_hold > 0)
      $display("NOTE %s: longest hold of the last sweep point %0d hclk at dwell %0d", test_name, hrc_end_hold, regs.dwell());
    $display("NOTE %s: %0d output checks, %0d read words, %0d errors", test_name, checks, rd_words[0] + rd_words[1], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Every rclk edge falls on a falling hclk edge, half a cycle from any rising one, so crossings take the
  // same number of cycles each time and the simulator has fewer distinct edge times to evaluate.
  // The ranks sit one hclk apart.
  task automatic clocks_nominal();
    rclk_phase = '{0.0, 0.0, hclk_period, hclk_period};
    for (int k = 0; k < 4; k++) begin
      wander_amp[k] = 0.0;
      wander_cycle[k] = 0.0;
    end
  endtask

  // Slow wander of about one rclk from peak to peak, inside the early margin at wr_latency 4.
  task automatic clocks_wandering();
    rclk_phase = '{0.60, 0.90, 1.55, 1.85};
    wander_amp = '{0.90, 0.70, 1.00, 0.80};
    wander_cycle = '{9100.0, 7300.0, 11900.0, 8300.0};
  endtask

  // Fast wander of a few hundred ps. A run that needs a frequency offset moves the phases at its rate.
  task automatic clocks_drifting();
    rclk_phase = '{0.60, 0.90, 1.55, 1.85};
    wander_amp = '{0.25, 0.30, 0.22, 0.28};
    wander_cycle = '{301.3, 457.9, 389.1, 263.7};
  endtask

  initial begin : main
    real period;
    int  seed;
    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.94118;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_seed = mix64(64'(seed) ^ 64'h4D44_4231);
    void'($urandom(seed));
    hclk_period = period;
    rclk_period = 2.0 * period;
    sched = new(rclk_period);
    fclk_period = 4.0;
    fclk_phase = 0.37;
    clocks_nominal();
    watchdog_ns = 200000.0;
`ifdef MDB_C16
    watchdog_ns = 400000.0;
`endif
    case (test_name)
      "workload":      run_workload();
      "rank_drift": begin
        clocks_drifting();
        run_rank_drift();
      end
      "write_fill":    run_write_fill();
      "fifo_pointers": begin
        clocks_drifting();
        run_fifo_pointers();
      end
      "write_latency": begin
        clocks_wandering();
        run_write_latency();
      end
      "read_latency":  run_read_latency();
      "code_change":   run_code_change();
      "map_forward":   run_map_forward();
      "lane_resets":   run_lane_resets();
      "host_resets":   run_host_resets();
      "recenter":      run_recenter();
      "registers":     run_registers();
      default: begin
        clocks_run = 1'b1;
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_run);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
