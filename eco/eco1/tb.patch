diff -ruN a/mdb_model.sv b/mdb_model.sv
--- a/mdb_model.sv	2026-12-21 10:02:36.883734928 +0000
+++ b/mdb_model.sv	2026-12-21 10:02:36.889856687 +0000
@@ -198,6 +198,7 @@
   class mdb_map_model;
     logic [7:0] count [6][256][4];
     longint unsigned points [6];
+    bit         full;                  // the last point wrote a count of 255
 
     function new();
       for (int m = 0; m < 6; m++)
@@ -213,9 +214,12 @@
 
     function void add(int map, logic [7:0] point, int dq_counts [4]);
       int sum;
+      full = 1'b0;
       for (int d = 0; d < 4; d++) begin
         sum = int'(count[map][point][d]) + dq_counts[d];
         count[map][point][d] = (sum > 255) ? 8'd255 : 8'(sum);
+        if (count[map][point][d] == 8'd255)
+          full = 1'b1;
       end
       points[map]++;
     endfunction
diff -ruN a/mdb_tb.sv b/mdb_tb.sv
--- a/mdb_tb.sv	2026-12-21 10:02:36.883876404 +0000
+++ b/mdb_tb.sv	2026-12-21 10:18:29.585183348 +0000
@@ -300,6 +300,7 @@
   int dram_eye_hi [4][4];
   int phy_eval_vref;                   // Vref row where the eye is widest
   int flip_mode;                       // further UIs flipped in a DQ outside the eye
+  logic [7:0] flip_pattern;            // UIs flipped outside the eye in flip mode 4
   bit noise;                           // random flips inside the eye as well
 
   // UI 0 always flips outside the eye, so every word tagged there mismatches after any bit-slip.
@@ -310,6 +311,7 @@
       0:       return 8'h01;
       1:       return 8'h01 | (rnd[7:0] & rnd[15:8]);
       2:       return 8'h01 | rnd[7:0];
+      4:       return flip_pattern;
       default: return 8'hFF;
     endcase
   endfunction
@@ -442,6 +444,23 @@
   logic [143:0] lbt_hist [8];
   bit           lbt_taken [8];
 
+  // MAP SATURATION
+  localparam logic [7:0] SAT_POINT = {3'd2, 5'd6};
+
+  longint      sat_write [6][8];       // map write cycles of points that wrote a count of 255
+  bit          sat_bit [6];            // MAP_STATUS saturated bits in the cycle in progress
+  bit          sat_status;             // STATUS.map_saturated in the cycle in progress
+  longint      sat_rise [6];           // map write cycle of the last rise of each bit
+  longint      sat_w1c_cycle;          // first cycle cleared by a W1C whose start the bench planned
+  bit          sat_known;              // STATUS.map_saturated follows the model
+  bit          sat_write_open;         // a W1C of STATUS.map_saturated is crossing at an unknown cycle
+  longint      sat_write_from;
+  logic [6:0]  sat_hist [64];          // {STATUS.map_saturated, saturated bits} by hclk cycle
+  bit          irq_hist [64];          // hclk interrupt register by hclk cycle
+  bit          irq_known [64];
+  int          start_offset;           // hclk cycles from an address phase to the start of its access
+  real         start_phase;            // phase of that address phase after the last rising hclk edge
+
   // THROUGHPUT WINDOW
   longint fig_start;
   longint fig_end;
@@ -1096,8 +1115,10 @@
     for (int h = 0; h < 2; h++) begin
       for (int d = 0; d < 4; d++)
         counts[d] = lane_half_count(mm, d, h);
-      if (regs.map_run[k])
+      if (regs.map_run[k]) begin
         maps.add(k, tag, counts);
+        note_map_write(k, point_end[k][1] + 1 + h);
+      end
       if (in_window(c))
         fig_points[k]++;
     end
@@ -1114,6 +1135,57 @@
     map_known[2*q + 1] = 1'b0;
   endfunction
 
+  // A point is written to its map in cycle n + 5 for a host word of cycle n. A lane point is written two cycles
+  // after its cycle in the point buffer model, which is n + 10 and n + 11 for a request in cycle n.
+  function automatic void note_map_write(int m, longint t);
+    if (maps.full)
+      sat_write[m][t & 7] = t;
+  endfunction
+
+  // A running map that the model no longer follows can raise its flag unseen, unless the flag is up already.
+  function automatic bit saturation_followed();
+    for (int m = 0; m < 6; m++)
+      if (regs.map_run[m] && !map_known[m] && !sat_bit[m])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Saturation flags and the hclk interrupt register of cycle c + 1, from the map writes of cycle c.
+  function automatic void saturation_step(longint c);
+    bit irq;
+    bit known;
+    bit rise;
+    irq = sat_status && regs.irq_enable[4];
+    known = !irq_write_open && (regs.irq_enable[9:0] == 10'h000 ||
+            (regs.irq_enable[9:0] == 10'h010 && sat_known && !sat_write_open && saturation_followed()));
+    rise = 1'b0;
+    for (int m = 0; m < 6; m++)
+      if (sat_write[m][c & 7] == c) begin
+        if (!sat_bit[m]) begin
+          rise = 1'b1;
+          sat_rise[m] = c;
+        end
+        sat_bit[m] = 1'b1;
+      end
+    if (sat_w1c_cycle == c + 1)
+      sat_status = 1'b0;
+    if (rise) begin
+      sat_status = 1'b1;
+      if (!sat_write_open)
+        sat_known = 1'b1;
+    end
+    if (h_reset_edge) begin
+      for (int m = 0; m < 6; m++)
+        sat_bit[m] = 1'b0;
+      sat_status = 1'b0;
+      irq = 1'b0;
+      known = 1'b1;
+    end
+    sat_hist[(c + 1) & 63] = {sat_status, sat_bit[5], sat_bit[4], sat_bit[3], sat_bit[2], sat_bit[1], sat_bit[0]};
+    irq_hist[(c + 1) & 63] = irq;
+    irq_known[(c + 1) & 63] = known;
+  endfunction
+
   //==========================================================================================================
   // HCLK MONITOR (rising hclk edge: judges the cycle that ends)
   //==========================================================================================================
@@ -1195,8 +1267,10 @@
       for (int m = 0; m < 2; m++) begin
         for (int d = 0; d < 4; d++)
           counts[d] = host_dq_count(mm, 4*m + d);
-        if (regs.map_run[4 + m])
+        if (regs.map_run[4 + m]) begin
           maps.add(4 + m, tag, counts);
+          note_map_write(4 + m, c + 5);
+        end
         if (in_window(c))
           fig_points[4 + m]++;
       end
@@ -1311,6 +1385,8 @@
         fail($sformatf("lbt_out: expected %036h, seen %036h", lbt_want, lbt_out));
     end
 
+    saturation_step(c);
+
     hedge_time = $realtime;
     hcycle = c + 1;
   end
@@ -1809,6 +1885,61 @@
   end
 
   //==========================================================================================================
+  // INTERRUPT MONITOR
+  //==========================================================================================================
+
+  localparam real IRQ_WINDOW = 0.06;   // ns around an hclk edge in which the synchronizer may take either value
+
+  longint irq_edges;
+  longint f_cycle [4];                 // hclk cycle in progress at each of the last rising fclk edges
+  real    f_phase [4];                 // time since the rising hclk edge that began that cycle
+  bit     f_ahb_run [4];
+
+  // ahb_irq after rising fclk edge j is the hclk interrupt register as it stood at edge j - 1, through two
+  // flops, so the value sampled at edge j is the one that stood at edge j - 2.
+  always @(posedge fclk) begin : irq_monitor
+    int     a;
+    int     b;
+    longint x;
+    bit     allow [2];
+    bit     judge;
+    if (judging && irq_edges >= 2) begin
+      a = int'((irq_edges - 2) & 3);
+      b = int'((irq_edges - 1) & 3);
+      allow = '{1'b0, 1'b0};
+      judge = 1'b1;
+      x = f_cycle[a];
+      if (!f_ahb_run[a] || !f_ahb_run[b])
+        allow[0] = 1'b1;
+      else begin
+        judge = irq_known[x & 63];
+        allow[irq_hist[x & 63]] = 1'b1;
+        if (f_phase[a] < IRQ_WINDOW) begin
+          judge = judge && irq_known[(x - 1) & 63];
+          allow[irq_hist[(x - 1) & 63]] = 1'b1;
+        end
+        if (f_phase[a] > hclk_period - IRQ_WINDOW) begin
+          judge = judge && irq_known[(x + 1) & 63];
+          allow[irq_hist[(x + 1) & 63]] = 1'b1;
+        end
+      end
+      if (ahb_hresetn !== 1'b1)
+        allow[0] = 1'b1;
+      if (judge && (ahb_irq === 1'b0 || ahb_irq === 1'b1) && !allow[ahb_irq]) begin
+        checks++;
+        fail($sformatf("ahb_irq %b at fclk edge %0d, but the hclk interrupt register was %b in cycle %0d (%0.3f ns into it)",
+                       ahb_irq, irq_edges, irq_hist[x & 63], x, f_phase[a]));
+      end
+      else if (judge)
+        checks++;
+    end
+    f_cycle[irq_edges & 3] = hcycle;
+    f_phase[irq_edges & 3] = $realtime - hedge_time;
+    f_ahb_run[irq_edges & 3] = (ahb_hresetn === 1'b1);
+    irq_edges++;
+  end
+
+  //==========================================================================================================
   // AHB-LITE MASTER (drives on the falling fclk edge, samples on the rising one)
   //==========================================================================================================
 
@@ -1904,6 +2035,10 @@
     end
     if (addr == IRQ_ENABLE_ADDR)
       irq_write_open = 1'b1;
+    if (addr == STATUS_ADDR && data[4]) begin
+      sat_write_open = 1'b1;
+      sat_write_from = hcycle;
+    end
     if (addr == RC_CTRL_ADDR) begin
       rc_eval = int'(data[10:8]);
       if (data[0] && !regs.rc_ctrl[0]) begin
@@ -1943,6 +2078,17 @@
       irq_write_open = 1'b0;
       irq_quiet_since = fcycle;
     end
+
+    // a rise while the W1C crossed may have come after it
+    if (addr == STATUS_ADDR && data[4]) begin
+      sat_write_open = 1'b0;
+      sat_known = 1'b1;
+      for (int m = 0; m < 6; m++)
+        if (sat_rise[m] >= sat_write_from)
+          sat_known = 1'b0;
+      if (sat_known)
+        sat_status = 1'b0;
+    end
     if (addr == RC_CTRL_ADDR && hrc_state == HRC_STOPPING) begin
       regs.host_point = point_word(hrc_point);
       regs.host_dly[0] = dly_word(hrc_dly[23:0]);
@@ -1956,6 +2102,7 @@
         if (data[m]) begin
           maps.clear(m);
           map_known[m] = 1'b1;
+          sat_bit[m] = 1'b0;
         end
     if (addr == HCNT_CLEAR_ADDR && data[0])
       counters.clear_host();
@@ -2029,6 +2176,7 @@
           if (op_error) begin
             fail($sformatf("write of %08h to %04h got ERROR", op_data, op_addr));
             irq_write_open = 1'b0;
+            sat_write_open = 1'b0;
             hcq_open = 0;
             hcq_count = 0;
             hcq_pos = 0;
@@ -2171,6 +2319,14 @@
   // Model side of an hclk reset: every hclk register and counter returns to its reset value.
   function automatic void hclk_reset_model();
     irq_quiet_since = fcycle;
+    for (int m = 0; m < 6; m++) begin
+      sat_bit[m] = 1'b0;
+      for (int i = 0; i < 8; i++)
+        sat_write[m][i] = -1;
+    end
+    sat_status = 1'b0;
+    sat_known = 1'b1;
+    sat_w1c_cycle = -1;
     for (int k = 0; k < 4; k++) begin
       slip_before[k] = regs.lane_slip[k];
       slip_grace[k] = rcycle[k] + 40;
@@ -2392,6 +2548,17 @@
       fail($sformatf("map %0d: %0d halves differ in all", m, bad));
   endtask
 
+  // Both halves of the map word that holds the point.
+  task automatic check_map_word(int m, logic [7:0] point);
+    logic [31:0] data;
+    for (int h = 0; h < 2; h++) begin
+      reg_read(map_addr(m, int'(point[7:1]), h), data);
+      if (data !== maps.half_word(m, int'(point[7:1]), h))
+        fail($sformatf("map %0d word %0d half %0d: expected %08h, seen %08h", m, point[7:1], h,
+                       maps.half_word(m, int'(point[7:1]), h), data));
+    end
+  endtask
+
   task automatic check_maps(logic [5:0] which);
     for (int m = 0; m < 6; m++)
       if (which[m]) begin
@@ -2458,6 +2625,278 @@
       fail($sformatf("ahb_irq %b with STATUS %03h and IRQ_ENABLE %03h", level, first[9:0], regs.irq_enable[9:0]));
   endtask
 
+  // SATURATION FLAGS
+
+  // Host DQs of the maps named fail at every point, the others pass at every point.
+  task automatic host_eyes_for(logic [1:0] failing);
+    for (int d = 0; d < 8; d++) begin
+      host_eye_lo[d] = failing[d / 4] ? 40 : -100;
+      host_eye_hi[d] = failing[d / 4] ? -40 : 100;
+    end
+    noise = 1'b0;
+  endtask
+
+  task automatic wait_saturated(logic [5:0] which, int limit);
+    int n;
+    n = 0;
+    while (n < limit && (({sat_bit[5], sat_bit[4], sat_bit[3], sat_bit[2], sat_bit[1], sat_bit[0]} & which) != which)) begin
+      @(posedge hclk);
+      n++;
+    end
+    if (n == limit)
+      fail($sformatf("bench: maps %02h did not reach a count of 255 within %0d hclk", which, limit));
+  endtask
+
+  // Flags at rest, with the release 1.0 bits of MAP_STATUS and the STATUS bits of other_bits, which must be 0.
+  task automatic check_saturation(string what, logic [31:0] other_bits);
+    logic [31:0] data;
+    logic [31:0] want;
+    logic [31:0] mask;
+    want = {10'h0, 6'h0, 10'h0, regs.map_run[5:0]};
+    mask = 32'hFFC0_FFFF;
+    for (int m = 0; m < 6; m++) begin
+      want[16 + m] = sat_bit[m];
+      mask[16 + m] = map_known[m] || sat_bit[m];
+    end
+    reg_read(MAP_STATUS_ADDR, data);
+    if ((data & mask) !== (want & mask))
+      fail($sformatf("MAP_STATUS %08h %s, expected %08h under mask %08h", data, what, want & mask, mask));
+    want = {27'h0, sat_status, 4'h0};
+    mask = other_bits | (sat_known ? 32'h10 : 32'h0);
+    reg_read(STATUS_ADDR, data);
+    if ((data & mask) !== (want & mask))
+      fail($sformatf("STATUS %03h %s, expected %03h under mask %03h", data[9:0], what, want[9:0], mask[9:0]));
+  endtask
+
+  // The next rising fclk edge at least ahead hclk away whose phase after the last rising hclk edge is within 10 ps
+  // of start_phase, or lies between 0.3 and 0.6 ns with any_phase. cycle is the hclk cycle in progress there.
+  function automatic void plan_edge(int ahead, bit any_phase, output real sample_time, output longint cycle, output real phase);
+    real    earliest;
+    longint i;
+    longint edges;
+    earliest = $realtime + real'(ahead) * hclk_period;
+    i = longint'($floor((earliest - fclk_phase) / fclk_period)) - 1;
+    do begin
+      sample_time = fclk_phase + (real'(i) + 0.5) * fclk_period;
+      edges = longint'($floor((sample_time - hedge_time) / hclk_period));
+      phase = sample_time - hedge_time - real'(edges) * hclk_period;
+      i++;
+    end while (sample_time < earliest || (any_phase ? (phase < 0.3 || phase > 0.6) : abs_real(phase - start_phase) > 0.01));
+    cycle = hcycle + edges;
+  endfunction
+
+  // The bridge raises the request at the fclk edge after the address phase, and the access starts in the cycle
+  // that the third rising hclk edge after it begins.
+  function automatic longint access_start(real sample_time);
+    return hcycle + longint'($floor((sample_time + fclk_period - hedge_time) / hclk_period)) + 3;
+  endfunction
+
+  // One transfer with its address phase sampled at the rising fclk edge planned.
+  task automatic timed_transfer(real sample_time, logic [15:0] addr, bit write, logic [31:0] wdata,
+                                output logic [31:0] rdata, output bit error);
+    @(negedge fclk);
+    while ($realtime < sample_time - fclk_period / 2.0 - 0.01)
+      @(negedge fclk);
+    ahb_drive_address(addr, write, 3'd2);
+    @(posedge fclk);
+    if (abs_real($realtime - sample_time) > 0.01 || ahb_hready !== 1'b1)
+      fail($sformatf("bench: the transfer planned for %0.3f ns was sampled at %0.3f ns", sample_time, $realtime));
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_hwdata = wdata;
+    ahb_data_phase(error, rdata);
+  endtask
+
+  // A HOST_DLY0 write shows on host_dly_code from cycle s + 2, which gives the start s of an access against its
+  // address phase. Accesses planned at the same phase against hclk start as many cycles after theirs.
+  // Both edges of the transfer are kept at least 0.1 ns from hclk edges, so no synchronizer adds a cycle.
+  task automatic calibrate_start();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit          error;
+    real         sample_time;
+    longint      cycle;
+    longint      shown;
+    longint      expected;
+    do
+      value = random_dly_word(20, 44);
+    while (dly_codes(value) == dly_codes(regs.host_dly[0]));
+    plan_edge(4, 1'b1, sample_time, cycle, start_phase);
+    expected = access_start(sample_time);
+    write_starts(HOST_DLY0_ADDR, value);
+    timed_transfer(sample_time, HOST_DLY0_ADDR, 1'b1, value, rdata, error);
+    if (error)
+      fail("HOST_DLY0 write got ERROR");
+    else
+      write_ends(HOST_DLY0_ADDR, value);
+    shown = -1;
+    for (longint x = cycle; x < hcycle && shown < 0; x++)
+      if (host_dly_hist[x & 63][23:0] == dly_codes(value))
+        shown = x;
+    if (shown < 0)
+      fail("bench: the HOST_DLY0 write never showed on host_dly_code");
+    start_offset = int'(shown - 2 - cycle);
+    if (shown - 2 != expected)
+      fail($sformatf("HOST_DLY0 write with its address phase in cycle %0d started in cycle %0d, expected %0d",
+                     cycle, shown - 2, expected));
+    note($sformatf("a top register access starts %0d hclk after its address phase, %0.3f ns after an hclk edge",
+                   start_offset, start_phase));
+  endtask
+
+  // Host words every other cycle bring the host maps from a count of 0 to 255, and the last of them is written in
+  // cycle s + offset, where s is the start of the register access made here.
+  task automatic saturate_at_access(logic [15:0] addr, bit write, logic [31:0] wdata, int offset, int words, int map,
+                                    output logic [31:0] rdata, output bit error, output longint start);
+    real    sample_time;
+    real    phase;
+    longint cycle;
+    longint t;
+    plan_edge(2 * words + 12, 1'b0, sample_time, cycle, phase);
+    start = cycle + start_offset;
+    if (start != access_start(sample_time))
+      fail($sformatf("bench: access start %0d measured, %0d from the request edge", start, access_start(sample_time)));
+    t = start + offset;
+    wr_directed_rank = 0;
+    wr_directed_step = 2;
+    wr_directed_words = words;
+    wr_directed_cycle = t - 5 - 2 * (words - 1);
+    if (wr_directed_cycle <= hcycle)
+      fail("bench: host words planned too late");
+    if (addr == STATUS_ADDR && write)
+      sat_w1c_cycle = start + 2;
+    timed_transfer(sample_time, addr, write, wdata, rdata, error);
+    while (hcycle <= t + 2)
+      @(posedge hclk);
+    wr_directed_cycle = -1;
+    wr_directed_words = 1;
+    wr_directed_step = 1;
+    if (sat_rise[map] != t)
+      fail($sformatf("bench: map %0d reached 255 in cycle %0d, planned for %0d", map, sat_rise[map], t));
+  endtask
+
+  // DQs of lane k named in failing fail at every point, the others pass at every point.
+  task automatic lane_eyes_for(int k, logic [3:0] failing);
+    for (int d = 0; d < 4; d++) begin
+      dram_eye_lo[k][d] = failing[d] ? 40 : -100;
+      dram_eye_hi[k][d] = failing[d] ? -40 : 100;
+    end
+  endtask
+
+  // One burst from the PHY of rank q. The rclk cycle before the burst gives the low UIs of its first word after a
+  // slip, so the burst starts one cycle later than it could, and that cycle sees the eyes set before the call.
+  task automatic send_words(int q, int words);
+    wait_rclk(2 * q, 2);
+    #0.1;
+    start_reads(q, RD_CONT, 0, 0, 1'b0);
+    rd_stop_cycle[q] = rcycle[2 * q] + words - 1;
+  endtask
+
+  // Words that wait in both read FIFOs of rank q with no request, numbered from first.
+  task automatic hold_words(int q, int words, output longint first);
+    longint last;
+    int     n;
+    rd_suppress[q] = 1'b1;
+    first = rd_next_word[q];
+    last = first + words - 1;
+    send_words(q, words);
+    n = 0;
+    while (n < 2 * words + 20 && (lw_word[2 * q][last % LW] != last || lw_word[2 * q + 1][last % LW] != last)) begin
+      @(posedge hclk);
+      n++;
+    end
+    if (rd_next_word[q] != last + 1 || n == 2 * words + 20)
+      fail($sformatf("bench: rank %0d holds words up to %0d, expected %0d to %0d", q, rd_next_word[q] - 1, first, last));
+  endtask
+
+  // The held words first to first + words - 1 bring a count of lane map k to 255 with the last of them. They are
+  // requested two hclk apart, so the point buffer is empty for each, and the saturating point of the last word is
+  // written in cycle s + offset, where s is the start of the register read made here. With reset_after, rrstK_n
+  // falls at the first falling rclk edge after that word has entered the lane's comparator, before its points
+  // are written.
+  task automatic lane_saturate_at_access(int k, logic [15:0] addr, int offset, longint first, int words, bit reset_after,
+                                         output logic [31:0] rdata, output bit error, output longint start);
+    int     q;
+    int     level [4];
+    int     word_at;
+    int     half;
+    real    sample_time;
+    real    phase;
+    longint cycle;
+    longint t;
+    longint last_request;
+    longint request;
+    q = k / 2;
+    for (int d = 0; d < 4; d++)
+      level[d] = int'(maps.count[k][lw_tag[k][first % LW]][d]);
+    word_at = -1;
+    half = 0;
+    for (int i = 0; i < words && word_at < 0; i++)
+      for (int h = 0; h < 2 && word_at < 0; h++)
+        for (int d = 0; d < 4; d++) begin
+          level[d] += lane_half_count(lw_mismatch[k][(first + i) % LW], d, h);
+          if (level[d] >= 255 && word_at < 0) begin
+            word_at = i;
+            half = h;
+          end
+        end
+    if (word_at != words - 1)
+      fail($sformatf("bench: held word %0d of %0d brings lane map %0d to 255", word_at, words, k));
+
+    plan_edge(2 * words + 14, 1'b1, sample_time, cycle, phase);
+    start = access_start(sample_time);
+    t = start + offset;
+    last_request = t - 10 - half;
+    for (int i = 0; i < words; i++) begin
+      request = last_request - 2 * (words - 1 - i);
+      if (request <= hcycle + 1 || !take_slot(request, q, first + i, RQ_STRICT, 0.0))
+        fail($sformatf("bench: request %0d for held word %0d is taken or too late (now %0d)", request, first + i, hcycle));
+    end
+
+    fork
+      begin : planned_read
+        timed_transfer(sample_time, addr, 1'b0, 32'h0, rdata, error);
+      end
+      begin : lane_reset
+        if (reset_after) begin
+          while (hcycle < last_request + 5) begin
+            @(posedge hclk);
+            #0.1;
+          end
+          rclk_reset(k, 10);
+
+          // requests that find the rank resynchronizing
+          for (int i = 0; i < 2; i++) begin
+            schedule_empty_request(q, hcycle + 2 + 2 * i);
+            slot_mode[(hcycle + 2 + 2 * i) % SLOTS] = RQ_INVALID;
+          end
+        end
+      end
+    join
+    while (hcycle <= t + 2)
+      @(posedge hclk);
+    rd_suppress[q] = 1'b0;
+    if (sat_rise[k] != t)
+      fail($sformatf("bench: lane map %0d reached 255 in cycle %0d, planned for %0d", k, sat_rise[k], t));
+  endtask
+
+  // A read that starts in the cycle of the saturating write shows the bit of map k, and STATUS.map_saturated when
+  // it was clear, while a read that starts one cycle earlier shows neither.
+  task automatic check_planned_flag(int k, logic [15:0] addr, int offset, logic [31:0] data, bit error, longint start);
+    logic [31:0] want;
+    logic [31:0] mask;
+    want = {10'h0, 6'h0, 10'h0, regs.map_run[5:0]};
+    mask = 32'h003F_3F3F;
+    for (int m = 0; m < 6; m++)
+      want[16 + m] = (m == k) ? (offset == 0) : sat_bit[m];
+    if (addr == STATUS_ADDR) begin
+      want = {27'h0, offset == 0, 4'h0};
+      mask = 32'h10;
+    end
+    if (error || (data & mask) !== want)
+      fail($sformatf("%s %08h read from cycle %0d, lane map %0d wrote 255 in cycle %0d: error %b, expected %08h under mask %08h",
+                     (addr == STATUS_ADDR) ? "STATUS" : "MAP_STATUS", data, start, k, start + offset, error, want, mask));
+  endtask
+
   //==========================================================================================================
   // RUN SETTINGS
   //==========================================================================================================
@@ -3392,6 +3831,12 @@
     logic [31:0] data;
     bit          error;
     real         clear_time;
+    longint      start;
+    int          q;
+    int          offset;
+    logic [15:0] addr;
+    longint      first;
+    longint      next;
     bench_reset();
     init_core();
     default_eyes();
@@ -3494,6 +3939,173 @@
     wait_maps_idle(3);
     stop_traffic();
     check_results(1'b0);
+
+    // host map flags at planned cycles
+    clear_maps(6'h3F);
+    reg_write(STATUS_ADDR, 32'h3FF);
+    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    calibrate_start();
+    check_saturation("with every map cleared", 32'h30F);
+
+    // read starting in the cycle of the rise
+    host_eyes_for(2'b01);
+    flip_mode = 4;
+    flip_pattern = 8'h1F;
+    reg_write(MAP_RUN_ADDR, 32'h10);
+    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 0, 51, 4, data, error, start);
+    if (error || data !== 32'h0010_0010)
+      fail($sformatf("MAP_STATUS %08h read from cycle %0d, in which map 4 wrote 255, expected 00100010", data, start));
+    check_saturation("after map 4 wrote 255", 32'h30F);
+
+    // read one cycle before a second map rises
+    reg_write(STATUS_ADDR, 32'h10);
+    check_saturation("after the W1C of map_saturated", 32'h30F);
+    host_eyes_for(2'b10);
+    flip_mode = 3;
+    reg_write(MAP_RUN_ADDR, 32'h30);
+    saturate_at_access(MAP_STATUS_ADDR, 1'b0, 32'h0, 1, 32, 5, data, error, start);
+    if (error || data !== 32'h0010_0030)
+      fail($sformatf("MAP_STATUS %08h read from cycle %0d, before map 5 wrote 255, expected 00100030", data, start));
+    check_saturation("after map 5 saturated as well", 32'h30F);
+    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a second map saturated");
+
+    // W1C one cycle before the rise
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    clear_maps(6'h30);
+    check_saturation("after the host maps were cleared", 32'h30F);
+    host_eyes_for(2'b01);
+    flip_mode = 4;
+    reg_write(MAP_RUN_ADDR, 32'h10);
+    saturate_at_access(STATUS_ADDR, 1'b1, 32'h10, 1, 51, 4, data, error, start);
+    if (error)
+      fail("W1C of STATUS.map_saturated got ERROR");
+    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a W1C that started the cycle before the rise");
+    check_saturation("after a W1C met the rise", 32'h30F);
+
+    // W1C in the cycle of the rise
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    clear_maps(6'h10);
+    reg_write(MAP_RUN_ADDR, 32'h10);
+    saturate_at_access(STATUS_ADDR, 1'b1, 32'h10, 0, 51, 4, data, error, start);
+    if (error)
+      fail("W1C of STATUS.map_saturated got ERROR");
+    reg_expect(STATUS_ADDR, 32'h00, 32'h10, "STATUS.map_saturated after a W1C that started in the cycle of the rise");
+    check_saturation("after a W1C cleared the rise", 32'h30F);
+
+    // two maps in one cycle
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    clear_maps(6'h30);
+    host_eyes_for(2'b11);
+    flip_mode = 3;
+    reg_write(MAP_RUN_ADDR, 32'h30);
+    saturate_at_access(STATUS_ADDR, 1'b0, 32'h0, 0, 32, 5, data, error, start);
+    if (sat_rise[4] != sat_rise[5])
+      fail($sformatf("bench: maps 4 and 5 reached 255 in cycles %0d and %0d", sat_rise[4], sat_rise[5]));
+    if (error || data[9:0] !== 10'h010)
+      fail($sformatf("STATUS %03h read from cycle %0d, in which maps 4 and 5 wrote 255, expected 010", data[9:0], start));
+    check_saturation("after maps 4 and 5 saturated in one cycle", 32'h30F);
+
+    // clear refused with a point in flight
+    reg_write(STATUS_ADDR, 32'h10);
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    clear_maps(6'h10);
+    host_eyes_for(2'b01);
+    flip_mode = 4;
+    reg_write(MAP_RUN_ADDR, 32'h10);
+    saturate_at_access(MAP_CLEAR_ADDR, 1'b1, 32'h10, 2, 51, 4, data, error, start);
+    if (!error)
+      fail("MAP_CLEAR of a running map with a point in the pipeline got OKAY");
+    check_saturation("after a refused clear", 32'h30F);
+    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a refused clear");
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    check_map_word(4, SAT_POINT);
+
+    // accepted clear lowers the flag
+    reg_write(MAP_CLEAR_ADDR, 32'h10);
+    clear_time = ahb_addr_time;
+    ahb_access(MAP_STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
+    if (!inside_clear(clear_time))
+      fail("bench: the status read came too late after the clear");
+    if (error || data[12] !== 1'b1 || data[20] !== 1'b0)
+      fail($sformatf("MAP_STATUS %08h while map 4 clears after it saturated", data));
+    wait_maps_idle(40);
+    check_saturation("after map 4 was cleared", 32'h30F);
+    check_map_word(4, SAT_POINT);
+    check_map_word(5, SAT_POINT);
+
+    // lane maps one at a time
+    for (int k = 0; k < 4; k++)
+      for (int d = 0; d < 4; d++) begin
+        dram_eye_lo[k][d] = 40;
+        dram_eye_hi[k][d] = -40;
+      end
+    flip_mode = 3;
+    for (int round = 0; round < 2; round++)
+      for (int k = 0; k < 4; k++) begin
+        clear_maps(6'h01 << k);
+        reg_write(STATUS_ADDR, 32'h10);
+        reg_write(MAP_RUN_ADDR, 32'h01 << k);
+        wait_hclk(1 + 3 * round + k);
+        start_traffic(12, 1'b0);
+        wr_mode = WR_OFF;
+        wait_saturated(6'h01 << k, 600);
+        stop_traffic();
+        reg_write(MAP_RUN_ADDR, 0);
+        wait_maps_idle(10);
+        check_saturation($sformatf("after map %0d saturated", k), 32'h30F);
+      end
+    check_results(1'b1);
+    for (int k = 0; k < 4; k++)
+      if (map_known[k])
+        check_map_word(k, point_of(regs.dram_point[k]));
+
+    // lane map flags at planned cycles
+    // Thirty words a rank bring every lane map to 240. In the first round two full words reach 255 in the
+    // second point of the last one. In the second, three words with one mismatch a DQ and two full words reach
+    // exactly 255 in the first point of the last one.
+    for (int round = 0; round < 2; round++) begin
+      clear_maps(6'h0F);
+      reg_write(MAP_RUN_ADDR, 32'h0F);
+      flip_mode = 3;
+      for (int k = 0; k < 4; k++)
+        lane_eyes_for(k, 4'hF);
+      for (int j = 0; j < 2; j++) begin
+        rank_rebase(j);
+        send_words(j, 30);
+      end
+      wait_hclk(100);
+
+      for (int k = 0; k < 4; k++) begin
+        q = k / 2;
+        offset = (k + round) % 2;
+        addr = (round == 0) ? MAP_STATUS_ADDR : STATUS_ADDR;
+        reg_write(STATUS_ADDR, 32'h10);
+        for (int j = 0; j < 4; j++)
+          lane_eyes_for(j, (j == k) ? 4'hF : 4'h0);
+        if (round == 1) begin
+          flip_mode = 0;
+          hold_words(q, 3, first);
+          flip_mode = 3;
+          hold_words(q, 2, next);
+        end
+        else
+          hold_words(q, 2, first);
+        lane_saturate_at_access(k, addr, offset, first, 2 + 3 * round, 1'b0, data, error, start);
+        check_planned_flag(k, addr, offset, data, error, start);
+      end
+      check_saturation("after the lane maps saturated at planned cycles", 32'h30F);
+      reg_write(MAP_RUN_ADDR, 0);
+      wait_maps_idle(10);
+    end
+    check_results(1'b1);
+    for (int k = 0; k < 4; k++)
+      check_map_word(k, point_of(regs.dram_point[k]));
   endtask
 
   //==========================================================================================================
@@ -3509,15 +4121,30 @@
   endfunction
 
   task automatic run_lane_resets();
-    int     q;
-    longint reset_end;
-    longint first_write [2];
+    int          q;
+    longint      reset_end;
+    longint      first_write [2];
+    logic [31:0] data;
+    bit          error;
+    longint      first;
+    longint      held;
+    longint      start;
     bench_reset();
     init_core();
     default_eyes();
     noise = 1'b1;
     configure_lanes(6, 2, 3);
     configure_codes();
+
+    // lane maps saturated before the resets
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    reg_write(MAP_RUN_ADDR, 32'h0F);
+    start_traffic(12, 1'b0);
+    wait_saturated(6'h0F, 3000);
+    stop_traffic();
+    reg_write(STATUS_ADDR, 32'h10);
+    check_saturation("before the lane resets", 32'h0);
+
     for (int k = 0; k < 4; k++)
       reg_write(lane_addr(k, LANE_STATUS), 32'h7);
     start_traffic(12, 1'b0);
@@ -3530,6 +4157,9 @@
 
       // the PHY word in the first rclk cycle after the reset ends is the last before a gap
       rd_stop_cycle[q] = rcycle[k] + 2;
+      ahb_access(MAP_STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
+      if (error || data[21:16] !== 6'h0F)
+        fail($sformatf("MAP_STATUS read in the first cycle after the lane %0d reset: error %b, data %08h", k, error, data));
       wait_hclk(30);
       wait_rank_state_clear(60);
       wr_drop_ok[q] = 1'b0;
@@ -3537,6 +4167,7 @@
       check_dram_codes_settled();
       reg_expect(STATUS_ADDR, 32'h4 << q, 32'h4 << q, $sformatf("STATUS.resync of rank %0d", q));
       reg_write(STATUS_ADDR, 32'h4 << q);
+      reg_expect(STATUS_ADDR, 32'h0, 32'h10, $sformatf("STATUS.map_saturated after the lane %0d reset", k));
       reg_expect(lane_addr(k, LANE_STATUS), 32'h4, 32'h4, $sformatf("lane %0d rclk_reset_seen", k));
       reg_write(lane_addr(k, LANE_STATUS), 32'h4);
       for (int j = 0; j < 4; j++)
@@ -3549,6 +4180,51 @@
     stop_traffic();
     check_results(1'b0);
     check_host_counters();
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(40);
+    check_saturation("after the lane resets", 32'h0);
+
+    // points of the last words popped before a lane reset
+    // DQs 1 and 3 of both lanes of the rank fail only in the two words still held when the reset falls, so a
+    // point of either would show in a map word.
+    noise = 1'b0;
+    flip_mode = 3;
+    calibrate_start();
+    clear_maps(6'h0F);
+    reg_write(MAP_RUN_ADDR, 32'h0F);
+    for (int k = 0; k < 4; k++)
+      lane_eyes_for(k, 4'b0101);
+    for (int j = 0; j < 2; j++) begin
+      rank_rebase(j);
+      send_words(j, 30);
+    end
+    wait_hclk(100);
+    for (int k = 0; k < 4; k++) begin
+      q = k / 2;
+      reg_write(STATUS_ADDR, 32'h10);
+      for (int j = 0; j < 4; j++)
+        lane_eyes_for(j, (j == k) ? 4'b0101 : 4'b0000);
+      hold_words(q, 2, first);
+      lane_eyes_for(k, 4'b1111);
+      lane_eyes_for(k ^ 1, 4'b1111);
+      hold_words(q, 2, held);
+      lane_saturate_at_access(k, (k % 2 == 0) ? MAP_STATUS_ADDR : STATUS_ADDR, k / 2, first, 2, 1'b1, data, error, start);
+      check_planned_flag(k, (k % 2 == 0) ? MAP_STATUS_ADDR : STATUS_ADDR, k / 2, data, error, start);
+
+      wait_rank_state_clear(60);
+      wr_drop_ok[q] = 1'b0;
+      wr_lose_mask[q] = 2'b00;
+      check_dram_codes_settled();
+      reg_write(STATUS_ADDR, 32'h4 << q);
+      reg_write(lane_addr(k, LANE_STATUS), 32'h4);
+      rank_rebase(q);
+      check_saturation($sformatf("after the lane %0d reset with its last points in flight", k), 32'h0);
+    end
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    for (int k = 0; k < 4; k++)
+      check_map_word(k, point_of(regs.dram_point[k]));
+    noise = 1'b1;
 
     // readiness after an rclk reset grows by two hclk for each rclk of PHY latency
     for (int i = 0; i < 2; i++) begin
@@ -3843,6 +4519,94 @@
     first_access_after_hclk_reset(1'b0);
     first_access_after_hclk_reset(1'b1);
     reg_expect(HOST_DLY0_ADDR, regs.host_dly[0], 32'hFFFF_FFFF, "HOST_DLY0 written at the first edge after the reset");
+
+    // hclk reset with the interrupt up
+    wait_rank_state_clear(60);
+    reg_write(STATUS_ADDR, 32'h3FF);
+    clear_maps(6'h30);
+    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    reg_write(MAP_RUN_ADDR, 32'h30);
+    host_eyes_for(2'b11);
+    flip_mode = 3;
+    for (int q = 0; q < 2; q++) begin
+      wr_rank_on[q] = 1'b1;
+      wr_drop_ok[q] = 1'b1;
+    end
+    wr_mode = WR_PATTERN;
+    wait_saturated(6'h30, 200);
+    wait_hclk(20);
+    hclk_reset(6);
+
+    // first access served after it
+    first = -1;
+    for (int i = 0; i < 6 && first < 0; i++) begin
+      ahb_access(STATUS_ADDR, 1'b0, 3'd2, 32'h0, data, error);
+      if (!error)
+        first = i;
+    end
+    if (first < 0)
+      fail("no STATUS read served after an hclk reset");
+    else if (data[4] !== 1'b0)
+      fail($sformatf("STATUS %03h in the first access served after an hclk reset", data[9:0]));
+    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'h003F_3F3F, "MAP_STATUS after an hclk reset in host traffic");
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an hclk reset in host traffic");
+    wr_mode = WR_OFF;
+    wait_rank_state_clear(60);
+    for (int q = 0; q < 2; q++) begin
+      wr_drop_ok[q] = 1'b0;
+      wr_lose_mask[q] = 2'b00;
+    end
+    reg_write(STATUS_ADDR, 32'h3FF);
+
+    // The maps run again without a clear. Points to the other half of the word leave the flag down, and a
+    // point that adds 0 to a count of 255 raises it.
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT ^ 8'h01));
+    reg_write(MAP_RUN_ADDR, 32'h30);
+    wr_directed_rank = 0;
+    wr_directed_step = 2;
+    wr_directed_words = 8;
+    wr_directed_cycle = hcycle + 4;
+    wait_hclk(40);
+    check_saturation("after points to the other half of a word at 255", 32'h0);
+    reg_expect(MAP_STATUS_ADDR, 32'h0000_0030, 32'h003F_3F3F, "MAP_STATUS after points to the other half of a word at 255");
+    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
+    host_eyes_for(2'b00);
+    wr_directed_words = 1;
+    wr_directed_cycle = hcycle + 4;
+    wait_hclk(20);
+    wr_directed_cycle = -1;
+    wr_directed_step = 1;
+    check_saturation("after a point added 0 to a count of 255", 32'h0);
+    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after a point added 0 to a count of 255");
+    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a point added 0 to a count of 255");
+
+    // AHB reset in traffic
+    start_traffic(12, 1'b0);
+    wait_hclk(150);
+    @(negedge fclk);
+    ahb_hresetn = 1'b0;
+    ahb_drive_idle();
+    wait_fclk(3);
+    @(negedge fclk);
+    ahb_hresetn = 1'b1;
+    ahb_drive_address(STATUS_ADDR, 1'b0, 3'd2);
+    @(posedge fclk);
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_data_phase(error, data);
+    if (error || data[4] !== 1'b1)
+      fail($sformatf("STATUS read in the first cycle after ahb_hresetn rose: error %b, data %03h", error, data[9:0]));
+    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after an AHB reset in traffic");
+    wait_hclk(100);
+    stop_traffic();
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    check_saturation("after an AHB reset in traffic", 32'h0);
+    check_results(1'b0);
+    check_map_word(4, SAT_POINT);
+    check_map_word(5, SAT_POINT);
   endtask
 
   //==========================================================================================================
@@ -4134,7 +4898,35 @@
     bench_reset();
     wait_rank_state_clear(60);
     check_reset_values();
+
+    // A map run before its first clear holds counts of no defined value, so its flag may rise, and STATUS
+    // must follow it. The simulator carries the unknown RAM contents into the flags, so an unknown flag is
+    // taken as either value.
+    sat_known = 1'b0;
+    wr_drop_ok[0] = 1'b1;
+    reg_write(MAP_RUN_ADDR, 32'h20);
+    wr_directed_rank = 0;
+    wr_directed_step = 2;
+    wr_directed_words = 4;
+    wr_directed_cycle = hcycle + 4;
+    wait_hclk(30);
+    wr_directed_cycle = -1;
+    wr_directed_words = 1;
+    wr_directed_step = 1;
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    reg_read(MAP_STATUS_ADDR, data);
+    reg_read(STATUS_ADDR, last);
+    if ({data[31:22], data[20:0]} !== 31'h0)
+      fail($sformatf("MAP_STATUS %08h after map 5 ran before its first clear", data));
+    if ((data[21] === 1'b1 && last[4] === 1'b0) || (data[21] === 1'b0 && last[4] === 1'b1))
+      fail($sformatf("STATUS %03h with MAP_STATUS %08h after map 5 ran before its first clear", last[9:0], data));
+    note($sformatf("map 5 run before its first clear: saturated %b, STATUS.map_saturated %b", data[21], last[4]));
     init_core();
+    wr_drop_ok[0] = 1'b0;
+    sat_known = 1'b1;
+    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS after the first clear");
+    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0313, "STATUS after the W1C that follows the first clear");
     default_eyes();
 
     // read-write registers
@@ -4339,7 +5131,7 @@
     wait_hclk(200);
     stop_traffic();
     check_results(1'b0);
-    reg_expect(STATUS_ADDR, 32'h3, 32'h3, "STATUS after underflows and drops");
+    reg_expect(STATUS_ADDR, {27'h0, sat_status, 4'h3}, sat_known ? 32'h13 : 32'h3, "STATUS after underflows and drops");
     check_irq();
     reg_write(STATUS_ADDR, 32'h1);
     reg_expect(STATUS_ADDR, 32'h2, 32'h3, "STATUS after clearing rd_underflow");
@@ -4572,7 +5364,29 @@
     ahb_wait_limit = 400;
     irq_write_open = 1'b0;
     irq_quiet_since = 0;
+    irq_edges = 0;
     default_eyes();
+    flip_pattern = 8'h1F;
+
+    // saturation flags
+    for (int m = 0; m < 6; m++) begin
+      sat_bit[m] = 1'b0;
+      sat_rise[m] = -1;
+      for (int i = 0; i < 8; i++)
+        sat_write[m][i] = -1;
+    end
+    sat_status = 1'b0;
+    sat_w1c_cycle = -1;
+    sat_known = 1'b1;
+    sat_write_open = 1'b0;
+    sat_write_from = 0;
+    for (int i = 0; i < 64; i++) begin
+      sat_hist[i] = 7'h0;
+      irq_hist[i] = 1'b0;
+      irq_known[i] = 1'b0;
+    end
+    start_offset = 0;
+    start_phase = 0.0;
   endtask
 
   task automatic finish_run();
