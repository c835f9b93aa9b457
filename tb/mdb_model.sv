`timescale 1ns/1ps

package mdb_model_pkg;

  // TOP REGISTERS
  localparam logic [15:0] ID_ADDR            = 16'h0000;
  localparam logic [15:0] STATUS_ADDR        = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE_ADDR    = 16'h0008;
  localparam logic [15:0] RD_UNDERFLOWS_ADDR = 16'h000C;
  localparam logic [15:0] WR_DROPS_ADDR      = 16'h0010;
  localparam logic [15:0] RANK_STATE_ADDR    = 16'h0014;
  localparam logic [15:0] HOST_DLY0_ADDR     = 16'h0020;
  localparam logic [15:0] HOST_DLY1_ADDR     = 16'h0024;
  localparam logic [15:0] HOST_POINT_ADDR    = 16'h0028;
  localparam logic [15:0] HOST_TIMING_ADDR   = 16'h002C;
  localparam logic [15:0] RC_CTRL_ADDR       = 16'h0050;
  localparam logic [15:0] RC_DWELL_ADDR      = 16'h0054;
  localparam logic [15:0] RC_SWEEPS_ADDR     = 16'h0058;
  localparam logic [15:0] MAP_RUN_ADDR       = 16'h0060;
  localparam logic [15:0] MAP_CLEAR_ADDR     = 16'h0064;
  localparam logic [15:0] MAP_STATUS_ADDR    = 16'h0068;
  localparam logic [15:0] HCNT_CLEAR_ADDR    = 16'h0070;
  localparam logic [15:0] HCNT_BASE          = 16'h0100;
  localparam logic [15:0] LANE_BASE          = 16'h1000;
  localparam logic [15:0] MAP_BASE           = 16'h8000;

  // LANE REGISTERS
  localparam int LANE_SLIP   = 0;
  localparam int LANE_TIMING = 1;
  localparam int LANE_STATUS = 2;
  localparam int CNT_CLEAR   = 3;
  localparam int CNT_BASE    = 16;

  // RESET VALUES
`ifdef MDB_C16
  localparam logic [31:0] ID_VALUE         = 32'h4D44_4332;
`else
  localparam logic [31:0] ID_VALUE         = 32'h4D44_4231;
`endif
  localparam logic [5:0]  RESET_DLY        = 6'd32;
  localparam logic [4:0]  RESET_SHADOW     = 5'd16;
  localparam logic [2:0]  RESET_VREF       = 3'd4;
  localparam logic [31:0] RESET_DLY_WORD   = 32'h2020_2020;
  localparam logic [31:0] RESET_POINT_WORD = 32'h0000_0410;
  localparam logic [31:0] RESET_DWELL      = 32'd64;
  localparam logic [31:0] RESET_LANE_TIME  = 32'h0000_0400;
  localparam logic [7:0]  RESET_POINT      = {RESET_VREF, RESET_SHADOW};
  localparam logic [23:0] RESET_DLY_CODES  = {4{RESET_DLY}};

  // WRITABLE BITS
  localparam logic [31:0] DLY_MASK         = 32'h3F3F_3F3F;
  localparam logic [31:0] POINT_MASK       = 32'h0000_071F;
  localparam logic [31:0] RC_CTRL_MASK     = 32'h0000_0703;
  localparam logic [31:0] LANE_SLIP_MASK   = 32'h7777_7777;
  localparam logic [31:0] LANE_TIME_MASK   = 32'h0000_0F07;

  // MAP SIZE
  // The derivative reads a map by point, two DQ counts a read, in a range twice as large.
`ifdef MDB_C16
  localparam int          COUNT_MAX = 65535;
  localparam int          MAP_ROWS  = 256;          // points
  localparam logic [15:0] MAP_SPAN  = 16'h0800;
`else
  localparam int          COUNT_MAX = 255;
  localparam int          MAP_ROWS  = 128;          // words
  localparam logic [15:0] MAP_SPAN  = 16'h0400;
`endif
  localparam int          COUNT_BITS = $clog2(COUNT_MAX + 1);
  localparam logic [15:0] MAP_END    = MAP_BASE + 16'd6 * MAP_SPAN;

  // ADDRESS HELPERS
  function automatic logic [15:0] dram_dly_addr(int lane);
    return 16'h0030 + 16'(8 * lane);
  endfunction

  function automatic logic [15:0] dram_point_addr(int lane);
    return 16'h0034 + 16'(8 * lane);
  endfunction

  function automatic int dram_lane(logic [15:0] addr);
    return int'((addr - 16'h0030) >> 3);
  endfunction

  function automatic logic [15:0] hcnt_addr(int index);
    return HCNT_BASE + 16'(4 * index);
  endfunction

  function automatic logic [15:0] lane_addr(int lane, int word);
    return LANE_BASE + 16'(256 * lane) + 16'(4 * word);
  endfunction

  // row: the word in the base, the point in the derivative
  function automatic logic [15:0] map_addr(int map, int row, int half);
    return MAP_BASE + 16'(map) * MAP_SPAN + 16'(8 * row) + 16'(4 * half);
  endfunction

  // CODE WORDS
  function automatic logic [23:0] dly_codes(logic [31:0] reg_word);
    return {reg_word[29:24], reg_word[21:16], reg_word[13:8], reg_word[5:0]};
  endfunction

  function automatic logic [31:0] dly_word(logic [23:0] codes);
    return {2'b0, codes[23:18], 2'b0, codes[17:12], 2'b0, codes[11:6], 2'b0, codes[5:0]};
  endfunction

  function automatic logic [7:0] point_of(logic [31:0] reg_word);
    return {reg_word[10:8], reg_word[4:0]};
  endfunction

  function automatic logic [31:0] point_word(logic [7:0] point);
    return {21'b0, point[7:5], 3'b0, point[4:0]};
  endfunction

  // BIT-SLIP
  function automatic logic [11:0] rd_slips(logic [31:0] lane_slip);
    return {lane_slip[14:12], lane_slip[10:8], lane_slip[6:4], lane_slip[2:0]};
  endfunction

  function automatic logic [11:0] wr_slips(logic [31:0] lane_slip);
    return {lane_slip[30:28], lane_slip[26:24], lane_slip[22:20], lane_slip[18:16]};
  endfunction

  // UI u of the result is UI u-s of cur when u >= s, else UI u+8-s of prev, for every DQ.
  function automatic logic [31:0] slip_word(logic [31:0] cur, logic [31:0] prev, logic [11:0] slips);
    logic [31:0] result;
    int s;
    for (int d = 0; d < 4; d++) begin
      s = int'(slips[3*d +: 3]);
      for (int u = 0; u < 8; u++) begin
        if (u >= s)
          result[8*d+u] = cur[8*d+u-s];
        else
          result[8*d+u] = prev[8*d+u+8-s];
      end
    end
    return result;
  endfunction

  // Bits of the result that come from the current word, per DQ.
  function automatic logic [31:0] slip_cur_mask(logic [11:0] slips);
    logic [31:0] mask;
    for (int d = 0; d < 4; d++)
      for (int u = 0; u < 8; u++)
        mask[8*d+u] = (u >= int'(slips[3*d +: 3]));
    return mask;
  endfunction

  // A shadow bit taken from the previous capture under another tag is replaced by the main bit.
  function automatic logic [31:0] slip_shadow(logic [31:0] cur_shadow, logic [31:0] prev_main,
                                              logic [31:0] prev_shadow, bit same_tag, logic [11:0] slips);
    return slip_word(cur_shadow, same_tag ? prev_shadow : prev_main, slips);
  endfunction

  function automatic bit any_slip(logic [11:0] slips);
    return slips != 12'h0;
  endfunction

  // UIs of one PHY write cycle that differ from the expected stream, per DQ, split into those that carry
  // the word of the cycle before and those that carry the word of this cycle.
  function automatic string ui_diff(logic [31:0] seen, logic [31:0] want, logic [11:0] slips);
    string text;
    string earlier;
    string current;
    int    s;
    text = "";
    for (int d = 0; d < 4; d++) begin
      s = int'(slips[3*d +: 3]);
      earlier = "";
      current = "";
      for (int u = 0; u < 8; u++)
        if (seen[8*d+u] !== want[8*d+u]) begin
          if (u < s)
            earlier = {earlier, $sformatf(" %0d", u)};
          else
            current = {current, $sformatf(" %0d", u)};
        end
      if (earlier != "")
        text = {text, $sformatf(" DQ %0d (slip %0d) UI%s from the word before;", d, s, earlier)};
      if (current != "")
        text = {text, $sformatf(" DQ %0d (slip %0d) UI%s from this cycle's word;", d, s, current)};
    end
    return text;
  endfunction

  // COUNTS
  function automatic int popcount(logic [7:0] bits);
    int n = 0;
    for (int i = 0; i < 8; i++)
      n += int'(bits[i]);
    return n;
  endfunction

  function automatic int lane_half_count(logic [31:0] mismatch, int dq, int half);
    return popcount({4'b0, mismatch[8*dq + 4*half +: 4]});
  endfunction

  function automatic int host_dq_count(logic [63:0] mismatch, int dq);
    return popcount(mismatch[8*dq +: 8]);
  endfunction

  // PHY EYE
  // The eye is a window of shadow codes that moves down by one for each delay step above 32 and
  // narrows by two codes on each side for every Vref step away from the evaluation row.
  function automatic bit eye_fail(int lo, int hi, int eval_vref, logic [7:0] point, logic [5:0] dly);
    int vref;
    int shadow;
    int shift;
    int margin;
    vref = int'(point[7:5]);
    shadow = int'(point[4:0]);
    shift = int'(dly) - 32;
    margin = 2 * ((vref > eval_vref) ? vref - eval_vref : eval_vref - vref);
    return (shadow < lo - shift + margin) || (shadow > hi - shift - margin);
  endfunction

  // MAPS
  class mdb_map_model;
    logic [COUNT_BITS-1:0] count [6][256][4];
    longint unsigned points [6];
    bit         full;                  // the last point wrote a count at its maximum
`ifdef MDB_C16
    logic [7:0] last_point;
`endif

    function new();
      for (int m = 0; m < 6; m++)
        clear(m);
    endfunction

    function void clear(int map);
      for (int p = 0; p < 256; p++)
        for (int d = 0; d < 4; d++)
          count[map][p][d] = 8'd0;
      points[map] = 0;
    endfunction

    function void add(int map, logic [7:0] point, int dq_counts [4]);
      int sum;
      full = 1'b0;
      for (int d = 0; d < 4; d++) begin
        sum = int'(count[map][point][d]) + dq_counts[d];
        count[map][point][d] = COUNT_BITS'((sum > COUNT_MAX) ? COUNT_MAX : sum);
        if (int'(count[map][point][d]) == COUNT_MAX)
          full = 1'b1;
      end
      points[map]++;
`ifdef MDB_C16
      last_point = point;
`endif
    endfunction

    // Read data at map_addr(map, row, half).
    function logic [31:0] read_data(int map, int row, int half);
      int p;
`ifdef MDB_C16
      p = row;
      return {count[map][p][2 * half + 1], count[map][p][2 * half]};
`else
      p = 2 * row + half;
      return {count[map][p][3], count[map][p][2], count[map][p][1], count[map][p][0]};
`endif
    endfunction
  endclass

  // MISMATCH COUNTERS
  class mdb_counter_model;
    int unsigned host [64];
    int unsigned lane [4][32];
    bit          lane_known [4];

    function new();
      clear_host();
      for (int k = 0; k < 4; k++)
        clear_lane(k);
    endfunction

    function void clear_host();
      for (int i = 0; i < 64; i++)
        host[i] = 0;
    endfunction

    function void clear_lane(int k);
      for (int i = 0; i < 32; i++)
        lane[k][i] = 0;
      lane_known[k] = 1'b1;
    endfunction

    function void host_word(logic [63:0] mismatch);
      for (int i = 0; i < 64; i++)
        if (mismatch[i] && host[i] < 65535)
          host[i]++;
    endfunction

    function void lane_word(int k, logic [31:0] mismatch);
      for (int i = 0; i < 32; i++)
        if (mismatch[i] && lane[k][i] < 65535)
          lane[k][i]++;
    endfunction
  endclass

  // RECENTERING RECORD
  class mdb_rc_record;
    bit seen [16][32];
    bit fail [16][32];

    function new();
      clear();
    endfunction

    function void clear();
      for (int d = 0; d < 16; d++)
        for (int s = 0; s < 32; s++) begin
          seen[d][s] = 1'b0;
          fail[d][s] = 1'b0;
        end
    endfunction

    function void note(int dq, int shadow, bit mismatch);
      seen[dq][shadow] = 1'b1;
      if (mismatch)
        fail[dq][shadow] = 1'b1;
    endfunction

    function logic [5:0] next_code(int dq, logic [5:0] code);
      int lo = -1;
      int hi = -1;
      int centre;
      for (int s = 0; s < 32; s++)
        if (seen[dq][s] && !fail[dq][s]) begin
          if (lo < 0)
            lo = s;
          hi = s;
        end
      if (lo < 0)
        return code;
      centre = (lo + hi) >> 1;
      if (centre > 16)
        return (code == 6'd63) ? code : code + 6'd1;
      if (centre < 16)
        return (code == 6'd0) ? code : code - 6'd1;
      return code;
    endfunction

    function int passing(int dq);
      int n = 0;
      for (int s = 0; s < 32; s++)
        if (seen[dq][s] && !fail[dq][s])
          n++;
      return n;
    endfunction
  endclass

  function automatic real abs_real(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  // WRITE SCHEDULE
  // A word that waits behind no other leaves each lane in the rclk cycle (its slot) + W + a constant
  // offset, and after (W + 3) rclk + d from the end of its host cycle, half an rclk less in the second
  // cycle of its slot. The offset and d are taken from the first word after each alignment of the lane.
  class mdb_write_schedule;
    real    rclk_ns;
    bit     aligned [4];
    bit     lost [4];                  // the lane lost its alignment, so its schedule is not judged
    longint offset [4];
    real    align_dev [4];             // rclk edge deviation when the lane left link reset, ns
    bit     late [4];                  // a late word since wr_late was last cleared
    longint late_words [4];
    longint on_time [4];
    longint waited [4];
    bit     timed [4];
    real    base [4];                  // d of the first word on time, rclk
    real    base_dev [4];
    real    lat_min [4];
    real    lat_max [4];
    real    d_min [4];
    real    d_max [4];
    bit     paired [2];
    real    pair_diff [2];             // even lane less odd lane, rclk
    real    pair_dev [2];
    real    diff_min [2];
    real    diff_max [2];
    longint pairs [2];

    function new(real period_ns);
      rclk_ns = period_ns;
      for (int k = 0; k < 4; k++) begin
        realign(k, 0.0);
        late[k] = 1'b0;
        restart_figures(k);
      end
    endfunction

    function void restart_figures(int k);
      late_words[k] = 0;
      on_time[k] = 0;
      waited[k] = 0;
      lat_min[k] = 1.0e9;
      lat_max[k] = -1.0e9;
      d_min[k] = 1.0e9;
      d_max[k] = -1.0e9;
      diff_min[k / 2] = 1.0e9;
      diff_max[k / 2] = -1.0e9;
      pairs[k / 2] = 0;
    endfunction

    // Called in every rclk cycle of a link reset, so the deviation kept is the one at its end.
    function void realign(int k, real dev);
      aligned[k] = 1'b0;
      lost[k] = 1'b0;
      timed[k] = 1'b0;
      paired[k / 2] = 1'b0;
      align_dev[k] = dev;
    endfunction

    // Lag in rclk of a word behind its own schedule: 0 on time, above 0 waiting or late.
    // behind: a word left the lane in the cycle before. late_ok: the drift may exceed the margin.
    function string word_left(int k, longint r, longint slot, int w, bit behind, bit late_ok, output longint lag);
      longint x;
      x = r - slot - longint'(w);
      if (lost[k]) begin
        lag = -1;
        return "";
      end
      if (!aligned[k]) begin
        aligned[k] = 1'b1;
        offset[k] = x;
      end
      lag = x - offset[k];
      if (lag < 0) begin
        if (!late_ok)
          return $sformatf("left %0d rclk before its schedule (slot %0d, offset %0d)", -lag, slot, offset[k]);
        // the word that set the offset was itself late
        late[k] = 1'b1;
        offset[k] = x;
        timed[k] = 1'b0;
        paired[k / 2] = 1'b0;
        lag = 0;
      end
      if (lag > 0 && behind) begin
        waited[k]++;
        return "";
      end
      if (lag > 0) begin
        late[k] = 1'b1;
        late_words[k]++;
        if (!late_ok)
          return $sformatf("left %0d rclk late after a cycle without a word (slot %0d), with the drift inside the margin",
                           lag, slot);
        return "";
      end
      on_time[k]++;
      return "";
    endfunction

    // Latency checks of a word on time: lat from the end of its host cycle to the start of its
    // dq_wr_valid cycle, dev the deviation of that rclk edge, both in ns.
    function string latency(int k, real lat_ns, int position, int w, real dev);
      real lat;
      real d;
      real drift;
      string text;
      lat = lat_ns / rclk_ns;
      d = lat + 0.5 * real'(position) - real'(w + 3);
      if (lat < lat_min[k])
        lat_min[k] = lat;
      if (lat > lat_max[k])
        lat_max[k] = lat;
      if (d < d_min[k])
        d_min[k] = d;
      if (d > d_max[k])
        d_max[k] = d;
      text = "";
      drift = abs_real(dev - align_dev[k]) / rclk_ns + 0.02;
      if (d < 1.0 - drift || d > 2.0 + drift)
        text = $sformatf("latency %0.3f rclk at W %0d in slot cycle %0d: d %0.3f rclk, outside 1 to 2 (drift %0.3f rclk)",
                         lat, w, position, d, drift - 0.02);
      if (!timed[k]) begin
        timed[k] = 1'b1;
        base[k] = d;
        base_dev[k] = dev;
      end
      else begin
        drift = abs_real(dev - base_dev[k]) / rclk_ns + 0.01;
        if (abs_real(d - base[k]) > drift)
          text = {text, $sformatf("latency %0.3f rclk in slot cycle %0d moved %0.3f rclk from the first word on time, drift %0.3f rclk",
                                  lat, position, d - base[k], drift - 0.01)};
      end
      return text;
    endfunction

    // Both lanes of rank q sent the same word; lags and latencies as above, even lane first.
    function string pair(int q, longint lag_even, longint lag_odd, real lat_even_ns, real lat_odd_ns,
                         real dev_even, real dev_odd);
      real diff;
      real rel;
      real drift;
      string text;
      text = "";
      if (lag_even != lag_odd)
        return $sformatf("waited %0d rclk in lane %0d and %0d in lane %0d", lag_even, 2 * q, lag_odd, 2 * q + 1);
      diff = (lat_even_ns - lat_odd_ns) / rclk_ns;
      rel = dev_even - dev_odd;
      pairs[q]++;
      if (diff < diff_min[q])
        diff_min[q] = diff;
      if (diff > diff_max[q])
        diff_max[q] = diff;
      drift = (abs_real(dev_even - align_dev[2 * q]) + abs_real(dev_odd - align_dev[2 * q + 1])) / rclk_ns + 0.02;
      if (abs_real(diff) > 1.0 + drift)
        text = $sformatf("lanes differ by %0.3f rclk, more than 1 (drift %0.3f rclk)", diff, drift - 0.02);
      if (!paired[q]) begin
        paired[q] = 1'b1;
        pair_diff[q] = diff;
        pair_dev[q] = rel;
      end
      else begin
        drift = abs_real(rel - pair_dev[q]) / rclk_ns + 0.01;
        if (abs_real(diff - pair_diff[q]) > drift)
          text = {text, $sformatf("lanes differ by %0.3f rclk, %0.3f from the first word since alignment, relative drift %0.3f rclk",
                                  diff, diff - pair_diff[q], drift - 0.01)};
      end
      return text;
    endfunction
  endclass

  // CONFIGURATION REGISTERS
  class mdb_reg_model;
    logic [31:0] irq_enable;
    logic [31:0] host_dly [2];
    logic [31:0] host_point;
    logic [31:0] host_timing;
    logic [31:0] dram_dly [4];
    logic [31:0] dram_point [4];
    logic [31:0] rc_ctrl;
    logic [31:0] rc_dwell;
    logic [31:0] map_run;
    logic [31:0] lane_slip [4];
    logic [31:0] lane_timing [4];

    function new();
      reset();
    endfunction

    function void reset();
      irq_enable = 0;
      host_dly[0] = RESET_DLY_WORD;
      host_dly[1] = RESET_DLY_WORD;
      host_point = RESET_POINT_WORD;
      host_timing = 0;
      for (int k = 0; k < 4; k++) begin
        dram_dly[k] = RESET_DLY_WORD;
        dram_point[k] = RESET_POINT_WORD;
        lane_slip[k] = 0;
        lane_timing[k] = RESET_LANE_TIME;
      end
      rc_ctrl = 0;
      rc_dwell = RESET_DWELL;
      map_run = 0;
    endfunction

    function logic [47:0] host_dly_codes();
      return {dly_codes(host_dly[1]), dly_codes(host_dly[0])};
    endfunction

    function int host_latency();
      return int'(host_timing[2:0]);
    endfunction

    function int lane_latency(int k);
      return int'(lane_timing[k][2:0]);
    endfunction

    function int dwell();
      return (rc_dwell[15:0] == 16'd0) ? 1 : int'(rc_dwell[15:0]);
    endfunction

    // Mask of the bits that a write changes and a read returns, for the RW registers.
    function bit rw_mask(logic [15:0] addr, output logic [31:0] mask);
      mask = 0;
      if (addr == IRQ_ENABLE_ADDR)
        mask = 32'h0000_03FF;
      else if (addr == HOST_DLY0_ADDR || addr == HOST_DLY1_ADDR)
        mask = DLY_MASK;
      else if (addr == HOST_POINT_ADDR)
        mask = POINT_MASK;
      else if (addr == HOST_TIMING_ADDR)
        mask = 32'h0000_0007;
      else if (addr >= 16'h0030 && addr < 16'h0050)
        mask = addr[2] ? POINT_MASK : DLY_MASK;
      else if (addr == RC_CTRL_ADDR)
        mask = RC_CTRL_MASK;
      else if (addr == RC_DWELL_ADDR)
        mask = 32'h0000_FFFF;
      else if (addr == MAP_RUN_ADDR)
        mask = 32'h0000_003F;
      else if (addr[15:10] == 6'b000100 && addr[7:2] == LANE_SLIP)
        mask = LANE_SLIP_MASK;
      else if (addr[15:10] == 6'b000100 && addr[7:2] == LANE_TIMING)
        mask = LANE_TIME_MASK;
      return mask != 0;
    endfunction

    function logic [31:0] read_rw(logic [15:0] addr);
      if (addr == IRQ_ENABLE_ADDR)
        return irq_enable;
      if (addr == HOST_DLY0_ADDR)
        return host_dly[0];
      if (addr == HOST_DLY1_ADDR)
        return host_dly[1];
      if (addr == HOST_POINT_ADDR)
        return host_point;
      if (addr == HOST_TIMING_ADDR)
        return host_timing;
      if (addr >= 16'h0030 && addr < 16'h0050)
        return addr[2] ? dram_point[dram_lane(addr)] : dram_dly[dram_lane(addr)];
      if (addr == RC_CTRL_ADDR)
        return rc_ctrl;
      if (addr == RC_DWELL_ADDR)
        return rc_dwell;
      if (addr == MAP_RUN_ADDR)
        return map_run;
      if (addr[7:2] == LANE_SLIP)
        return lane_slip[addr[9:8]];
      return lane_timing[addr[9:8]];
    endfunction

    function void write_rw(logic [15:0] addr, logic [31:0] data);
      logic [31:0] mask;
      logic [31:0] value;
      void'(rw_mask(addr, mask));
      value = data & mask;
      if (addr == IRQ_ENABLE_ADDR)
        irq_enable = value;
      else if (addr == HOST_DLY0_ADDR)
        host_dly[0] = value;
      else if (addr == HOST_DLY1_ADDR)
        host_dly[1] = value;
      else if (addr == HOST_POINT_ADDR)
        host_point = value;
      else if (addr == HOST_TIMING_ADDR)
        host_timing = value;
      else if (addr >= 16'h0030 && addr < 16'h0050) begin
        if (addr[2])
          dram_point[dram_lane(addr)] = value;
        else
          dram_dly[dram_lane(addr)] = value;
      end
      else if (addr == RC_CTRL_ADDR)
        rc_ctrl = value;
      else if (addr == RC_DWELL_ADDR)
        rc_dwell = value;
      else if (addr == MAP_RUN_ADDR)
        map_run = value;
      else if (addr[7:2] == LANE_SLIP)
        lane_slip[addr[9:8]] = value;
      else
        lane_timing[addr[9:8]] = value;
    endfunction
  endclass

endpackage
