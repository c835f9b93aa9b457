--- a/mdb_model.sv
+++ b/mdb_model.sv
@@ -35,7 +35,7 @@
 `ifdef MDB_C16
   localparam logic [31:0] ID_VALUE         = 32'h4D44_4332;
 `else
-  localparam logic [31:0] ID_VALUE         = 32'h4D44_4231;
+  localparam logic [31:0] ID_VALUE         = 32'h4D44_4232;
 `endif
   localparam logic [5:0]  RESET_DLY        = 6'd32;
   localparam logic [4:0]  RESET_SHADOW     = 5'd16;
@@ -221,17 +221,36 @@
 `ifdef MDB_C16
     logic [7:0] last_point;
 `endif
+    bit         cleared [6];           // cleared since the hclk domain last left reset
 
     function new();
-      for (int m = 0; m < 6; m++)
-        clear(m);
+      for (int m = 0; m < 6; m++) begin
+        zero_words(m, 128);
+        points[m] = 0;
+        cleared[m] = 1'b0;
+      end
     endfunction
 
-    function void clear(int map);
-      for (int p = 0; p < 256; p++)
+    function void zero_words(int map, int words);
+      for (int p = 0; p < 2 * words; p++)
         for (int d = 0; d < 4; d++)
           count[map][p][d] = 8'd0;
+    endfunction
+
+    function void clear(int map);
+      zero_words(map, 128);
       points[map] = 0;
+      cleared[map] = 1'b1;
+    endfunction
+
+    function void hclk_reset();
+      for (int m = 0; m < 6; m++)
+        cleared[m] = 1'b0;
+    endfunction
+
+    // A point that writes a count of 255 raises the saturated bit only in a map cleared since the last hclk reset.
+    function bit raises(int map);
+      return full && cleared[map];
     endfunction
 
     function void add(int map, logic [7:0] point, int dq_counts [4]);
--- a/mdb_tb.sv
+++ b/mdb_tb.sv
@@ -449,9 +449,11 @@
   bit           lbt_taken [8];
 
   // MAP SATURATION
-  localparam logic [7:0] SAT_POINT = {3'd2, 5'd6};
+  localparam logic [7:0] SAT_POINT = {3'd2, 5'd6};   // word 35
+  localparam logic [7:0] LOW_POINT = {3'd0, 5'd1};   // word 0
+  localparam int         CUT_WORDS = 30;             // words a clear reaches before an hclk reset cuts it short
 
-  longint      sat_write [6][8];       // map write cycles of points that wrote a count of 255
+  longint      sat_write [6][8];       // map write cycles of points that raise a saturated bit
   bit          sat_bit [6];            // MAP_STATUS saturated bits in the cycle in progress
   bit          sat_status;             // STATUS.map_saturated in the cycle in progress
   longint      sat_rise [6];           // map write cycle of the last rise of each bit
@@ -1172,17 +1174,18 @@
   // A point is written to its map in cycle n + 5 for a host word of cycle n. A lane point is written two cycles
   // after its cycle in the point buffer model, which is n + 10 and n + 11 for a request in cycle n.
   function automatic void note_map_write(int m, longint t);
-    if (maps.full)
+    if (maps.raises(m))
       sat_write[m][t & 7] = t;
 `ifdef MDB_C16
     follow_point(m, maps.last_point, t);
 `endif
   endfunction
 
-  // A running map that the model no longer follows can raise its flag unseen, unless the flag is up already.
+  // A running map that the model no longer follows can raise its flag unseen, unless the flag is up already or
+  // the map has not been cleared since the last hclk reset.
   function automatic bit saturation_followed();
     for (int m = 0; m < 6; m++)
-      if (regs.map_run[m] && !map_known[m] && !sat_bit[m])
+      if (regs.map_run[m] && !map_known[m] && !sat_bit[m] && maps.cleared[m])
         return 1'b0;
     return 1'b1;
   endfunction
@@ -2356,6 +2359,7 @@
   // Model side of an hclk reset: every hclk register and counter returns to its reset value.
   function automatic void hclk_reset_model();
     irq_quiet_since = fcycle;
+    maps.hclk_reset();
     for (int m = 0; m < 6; m++) begin
       sat_bit[m] = 1'b0;
       for (int i = 0; i < 8; i++)
@@ -2712,7 +2716,7 @@
     mask = 32'hFFC0_FFFF;
     for (int m = 0; m < 6; m++) begin
       want[16 + m] = sat_bit[m];
-      mask[16 + m] = map_known[m] || sat_bit[m];
+      mask[16 + m] = map_known[m] || sat_bit[m] || !maps.cleared[m];
     end
     reg_read(MAP_STATUS_ADDR, data);
     if ((data & mask) !== (want & mask))
@@ -3833,7 +3837,8 @@
   endtask
 
   task automatic run_write_latency();
-    real early;
+    real    early;
+    longint late_before [4];
     capture_guard = 0.05;
     bench_reset();
     init_core();
@@ -3961,6 +3966,40 @@
     for (int q = 0; q < 2; q++)
       if (sched.pairs[q] < 50)
         fail($sformatf("bench: rank %0d sent %0d words from both lanes after the hclk reset", q, sched.pairs[q]));
+
+    // Every lane at wr_latency 1 moves three rclk earlier, past its margin with any wander, so its words leave late.
+    // wr_late is cleared once the writes stop and again after one more word to each rank, and must read 0 after
+    // each W1C. A late word still signalled after it has been taken would set the bit again.
+    for (int k = 0; k < 4; k++) begin
+      late_before[k] = sched.late_words[k];
+      set_lane_timing(k, 1, regs.lane_latency(k));
+      wr_late_ok[k] = 1'b1;
+      move_phase(k, phase_shift(k, $realtime) - 3.0 * rclk_period, 2.0e-3);
+    end
+    wait_hclk(40);
+    wr_mode = WR_MIX;
+    wait_hclk(4000);
+    wr_mode = WR_OFF;
+    wait_hclk(100);
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < 4; k++) begin
+        if (sched.late_words[k] <= late_before[k])
+          fail($sformatf("bench: no late word on lane %0d in round %0d", k, round));
+        late_before[k] = sched.late_words[k];
+        reg_expect(lane_addr(k, LANE_STATUS), 32'h8, 32'h8, $sformatf("lane %0d wr_late after late words", k));
+        reg_write(lane_addr(k, LANE_STATUS), 32'h8);
+        reg_expect(lane_addr(k, LANE_STATUS), 32'h0, 32'h8, $sformatf("lane %0d wr_late after its W1C", k));
+      end
+
+      // one more word to each rank
+      if (round == 0)
+        for (int q = 0; q < 2; q++) begin
+          wr_directed_rank = q;
+          wr_directed_cycle = hcycle + 10;
+          wait_hclk(100);
+        end
+      wr_directed_cycle = -1;
+    end
   endtask
 
   //==========================================================================================================
@@ -4655,33 +4694,50 @@
   // RUN: host_resets (hclk reset and AHB reset alone under traffic)
   //==========================================================================================================
 
+  // The domain leaves reset at the second rising hclk edge after the release. The release is placed so that
+  // this edge falls 1 to 3 ns before a rising fclk edge, far from both, so the fclk edges after it count exactly.
+  task automatic release_before_fclk();
+    real fclk_rise;
+    real since;
+    real lead;
+    @(posedge fclk);
+    fclk_rise = $realtime;
+    do begin
+      @(negedge hclk);
+      since = $realtime + 1.5 * hclk_period - fclk_rise;
+      lead = fclk_period * ($floor(since / fclk_period) + 1.0) - since;
+    end while (lead < 1.0 || lead > 3.0);
+    hrst_n = 1'b1;
+    wait_hclk(2);
+  endtask
+
+  // A transfer whose address phase is sampled at rising fclk edge number edge_count after the hclk domain left
+  // reset, started right after release_before_fclk.
+  task automatic edge_transfer(int edge_count, logic [15:0] addr, bit write, logic [31:0] wdata,
+                               output logic [31:0] rdata, output bit error);
+    wait_fclk(edge_count - 1);
+    @(negedge fclk);
+    ahb_drive_address(addr, write, 3'd2);
+    @(posedge fclk);
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_hwdata = wdata;
+    ahb_data_phase(error, rdata);
+  endtask
+
   // An hclk reset without traffic, then a HOST_DLY0 write whose address phase is sampled at the second fclk edge
   // after the hclk domain leaves reset (ERROR) or at the third (taken, and on host_dly_code in cycle n0 + 43).
   task automatic first_access_after_hclk_reset(bit taken);
     logic [31:0] value;
     logic [31:0] rdata;
     bit          error;
-    real         fclk_rise;
-    real         since;
-    real         lead;
     value = random_dly_word(0, 31);
     @(negedge hclk);
     #0.1;
     hrst_n = 1'b0;
     hclk_reset_model();
     wait_hclk(8);
-
-    // The domain leaves reset at the second rising hclk edge after the release. The release is placed so that
-    // this edge falls 1 to 3 ns before a rising fclk edge, far from both, so the edge counts below are exact.
-    @(posedge fclk);
-    fclk_rise = $realtime;
-    do begin
-      @(negedge hclk);
-      since = $realtime + 1.5 * hclk_period - fclk_rise;
-      lead = fclk_period * ($floor(since / fclk_period) + 1.0) - since;
-    end while (lead < 1.0 || lead > 3.0);
-    hrst_n = 1'b1;
-    wait_hclk(2);
+    release_before_fclk();
 
     fork
       begin : code_port
@@ -4697,16 +4753,9 @@
         end
       end
       begin : first_transfer
-        wait_fclk(taken ? 2 : 1);
-        @(negedge fclk);
         if (taken)
           write_starts(HOST_DLY0_ADDR, value);
-        ahb_drive_address(HOST_DLY0_ADDR, 1'b1, 3'd2);
-        @(posedge fclk);
-        @(negedge fclk);
-        ahb_drive_idle();
-        ahb_hwdata = value;
-        ahb_data_phase(error, rdata);
+        edge_transfer(taken ? 3 : 2, HOST_DLY0_ADDR, 1'b1, value, rdata, error);
         if (taken && error)
           fail("HOST_DLY0 write at the third fclk edge after the hclk domain left reset got ERROR");
         else if (taken)
@@ -4717,11 +4766,202 @@
     join
   endtask
 
+  // MAPS ACROSS RESETS
+
+  task automatic maps_at_point(logic [7:0] point);
+    reg_write(HOST_POINT_ADDR, point_word(point));
+    for (int k = 0; k < 4; k++)
+      reg_write(dram_point_addr(k), point_word(point));
+    check_dram_codes_settled();
+  endtask
+
+  // Every host and lane DQ fails in all UIs at every point, or passes at every point.
+  task automatic eyes_failing(bit failing);
+    host_eyes_for(failing ? 2'b11 : 2'b00);
+    for (int k = 0; k < 4; k++)
+      lane_eyes_for(k, failing ? 4'hF : 4'h0);
+    flip_mode = 3;
+  endtask
+
+  task automatic check_map_words(logic [7:0] point);
+    for (int m = 0; m < 6; m++)
+      check_map_word(m, point);
+  endtask
+
+  // hrst_n falls under host and lane traffic. The PHY read bursts end with it, requests already made for either
+  // rank may find no word, and host writes go on and are dropped until the lanes are ready.
+  task automatic hclk_reset_in_traffic();
+    @(negedge hclk);
+    #0.1;
+    hrst_n = 1'b0;
+    hclk_reset_model();
+    rd_mode[0] = RD_OFF;
+    rd_mode[1] = RD_OFF;
+    for (int q = 0; q < 2; q++) begin
+      rank_loosen(q);
+      wr_drop_ok[q] = 1'b1;
+    end
+  endtask
+
+  task automatic traffic_after_reset();
+    wait_rank_state_clear(60);
+    for (int q = 0; q < 2; q++) begin
+      wr_drop_ok[q] = 1'b0;
+      wr_lose_mask[q] = 2'b00;
+    end
+  endtask
+
+  // Lane k alone resets, and an ID read follows at once. Under read traffic the PHY bursts of the rank end two
+  // rclk after the reset, and the rank takes reads again from the next word once it has resynchronized.
+  task automatic lane_reset_alone(int k, bit reads);
+    int          q;
+    logic [31:0] data;
+    bit          error;
+    q = k / 2;
+    rclk_reset(k, 10);
+    if (reads)
+      rd_stop_cycle[q] = rcycle[k] + 2;
+    ahb_access(ID_ADDR, 1'b0, 3'd2, 32'h0, data, error);
+    if (error || data !== ID_VALUE)
+      fail($sformatf("ID read in the first cycle after the lane %0d reset: error %b, data %08h", k, error, data));
+    wait_hclk(30);
+    wait_rank_state_clear(60);
+    wr_drop_ok[q] = 1'b0;
+    wr_lose_mask[q] = 2'b00;
+    reg_write(STATUS_ADDR, 32'h4 << q);
+    reg_write(lane_addr(k, LANE_STATUS), 32'h4);
+    rank_rebase(q);
+    if (reads)
+      start_reads(q, RD_CONT, 0, 0, 1'b0);
+  endtask
+
+  // An AHB reset of three fclk cycles, and a transfer whose address phase is in the first fclk cycle after it.
+  task automatic ahb_reset_then(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
+                                output bit error);
+    @(negedge fclk);
+    ahb_hresetn = 1'b0;
+    ahb_drive_idle();
+    wait_fclk(3);
+    @(negedge fclk);
+    ahb_hresetn = 1'b1;
+    if (write)
+      write_starts(addr, wdata);
+    ahb_drive_address(addr, write, 3'd2);
+    @(posedge fclk);
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_hwdata = wdata;
+    ahb_data_phase(error, rdata);
+    if (write && !error)
+      write_ends(addr, wdata);
+  endtask
+
+  // A MAP_CLEAR write of idle maps whose access starts in a planned cycle s, cut by hrst_n falling in cycle s + off,
+  // or with from_ack in the cycle off after the one in which hrst_n would fall first after the rising fclk edge
+  // that takes the bridge's acknowledge. The acknowledge rises at the hclk edge that begins cycle s + 3. The clear
+  // writes no zero when the reset falls in cycle s + 2 or earlier, and zeros to words 0 to off - 3 when it falls
+  // later, the zero of the reset cycle included. The reset is long enough for the fclk side to see, so the
+  // transfer ends with OKAY when a rising fclk edge between the acknowledge and the fall of hrst_n took the
+  // acknowledge, and with ERROR otherwise. No map counts as cleared after the reset either way.
+  task automatic clear_cut_by_reset(logic [5:0] which, int off, bit from_ack, output bit error, output int cut);
+    real         sample_time;
+    real         phase;
+    real         edge_time;
+    real         ack_time;
+    real         ack_edge;
+    real         fall_time;
+    longint      cycle;
+    longint      start;
+    logic [31:0] rdata;
+    bit          okay;
+    plan_edge(8, 1'b0, sample_time, cycle, phase);
+    start = cycle + start_offset;
+    edge_time = sample_time - phase;
+    ack_time = edge_time + real'(start_offset + 3) * hclk_period;
+    ack_edge = sample_time + fclk_period * $ceil((ack_time - sample_time) / fclk_period);
+    if (ack_edge - ack_time < 0.05)
+      fail($sformatf("bench: fclk edge at %0.3f ns too near the acknowledge at %0.3f ns", ack_edge, ack_time));
+    cut = off;
+    if (from_ack)
+      cut = off + int'($floor((ack_edge - edge_time - 0.5 * hclk_period - 0.1) / hclk_period)) + 1 - start_offset;
+    fall_time = edge_time + real'(start_offset + cut) * hclk_period + 0.5 * hclk_period + 0.1;
+    if (abs_real(fall_time - ack_edge) < 0.05)
+      fail($sformatf("bench: hrst_n planned to fall at %0.3f ns, too near the fclk edge at %0.3f ns", fall_time, ack_edge));
+    okay = cut >= 3 && ack_edge < fall_time;
+    fork
+      begin : cut_transfer
+        timed_transfer(sample_time, MAP_CLEAR_ADDR, 1'b1, {26'h0, which}, rdata, error);
+      end
+      begin : cut_reset
+        @(negedge hclk);
+        if (hcycle >= start + cut)
+          fail($sformatf("bench: hrst_n planned for cycle %0d, now %0d", start + cut, hcycle));
+        while (hcycle < start + cut)
+          @(negedge hclk);
+        #0.1;
+        if (abs_real($realtime - fall_time) > 0.01)
+          fail($sformatf("bench: hrst_n fell at %0.3f ns, planned for %0.3f ns", $realtime, fall_time));
+        hrst_n = 1'b0;
+        hclk_reset_model();
+        for (int m = 0; m < 6; m++)
+          if (which[m] && cut >= 3)
+            maps.zero_words(m, cut - 2);
+      end
+    join
+    if (error == okay)
+      fail($sformatf("MAP_CLEAR from cycle %0d cut by hrst_n in cycle s + %0d, acknowledge %s: %s, expected %s", start, cut,
+                     okay ? "taken" : "not taken", error ? "ERROR" : "OKAY", okay ? "OKAY" : "ERROR"));
+  endtask
+
+  // hrst_n rises after eight cycles, and the bridge's hold-off of 40 hclk after the reset passes, so that the next
+  // access starts as planned.
+  task automatic release_after_cut();
+    wait_hclk(8);
+    release_before_fclk();
+    wait_hclk(42);
+  endtask
+
+  // A MAP_CLEAR write whose address phase is sampled at rising fclk edge F, with ahb_hresetn first sampled at 0 at
+  // edge F + edge_k and for three fclk cycles, then the same write in the first fclk cycle after the reset. The
+  // first starts its clear only if the bridge raised its request at F + 1, before the reset.
+  task automatic clear_cut_by_ahb_reset(int edge_k, logic [5:0] which, output bit error);
+    logic [31:0] rdata;
+    @(negedge fclk);
+    ahb_drive_address(MAP_CLEAR_ADDR, 1'b1, 3'd2);
+    @(posedge fclk);
+    if (ahb_hready !== 1'b1)
+      fail("bench: the AHB bus was not ready for the MAP_CLEAR write cut by an AHB reset");
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_hwdata = {26'h0, which};
+    repeat (edge_k - 1) begin
+      @(posedge fclk);
+      @(negedge fclk);
+    end
+    ahb_hresetn = 1'b0;
+    ahb_drive_idle();
+    if (edge_k > 1)
+      write_ends(MAP_CLEAR_ADDR, {26'h0, which});
+    wait_fclk(3);
+    @(negedge fclk);
+    ahb_hresetn = 1'b1;
+    write_starts(MAP_CLEAR_ADDR, {26'h0, which});
+    ahb_drive_address(MAP_CLEAR_ADDR, 1'b1, 3'd2);
+    @(posedge fclk);
+    @(negedge fclk);
+    ahb_drive_idle();
+    ahb_hwdata = {26'h0, which};
+    ahb_data_phase(error, rdata);
+    if (!error)
+      write_ends(MAP_CLEAR_ADDR, {26'h0, which});
+  endtask
+
   task automatic run_host_resets();
     logic [31:0] data;
     bit          error;
     longint      first;
     int          waits;
+    int          cut;
     bench_reset();
     init_core();
     default_eyes();
@@ -4782,11 +5022,11 @@
     hrst_n = 1'b1;
     while (hcycle <= first)
       @(posedge hclk);
-    ahb_access(ID_ADDR, 1'b0, 3'd2, 32'h0, data, error);
-    if (!error && data != ID_VALUE)
-      fail($sformatf("ID read right after the hclk reset returned %08h", data));
-    if (error)
-      note("the AHB read in the first fclk cycles after the hclk reset got ERROR");
+    error = 1'b1;
+    for (int i = 0; i < 6 && error; i++)
+      ahb_access(ID_ADDR, 1'b0, 3'd2, 32'h0, data, error);
+    if (error || data !== ID_VALUE)
+      fail($sformatf("first ID read served after the hclk reset: error %b, data %08h", error, data));
     wait_rank_state_clear(60);
     for (int q = 0; q < 2; q++) begin
       wr_drop_ok[q] = 1'b0;
@@ -4916,23 +5156,21 @@
     first_access_after_hclk_reset(1'b1);
     reg_expect(HOST_DLY0_ADDR, regs.host_dly[0], 32'hFFFF_FFFF, "HOST_DLY0 written at the first edge after the reset");
 
-    // hclk reset with the interrupt up
+    // every map saturated, then an hclk reset in traffic with the interrupt up
     wait_rank_state_clear(60);
     reg_write(STATUS_ADDR, 32'h3FF);
-    clear_maps(6'h30);
-    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
+    clear_maps(6'h3F);
+    maps_at_point(SAT_POINT);
     reg_write(IRQ_ENABLE_ADDR, 32'h010);
-    reg_write(MAP_RUN_ADDR, 32'h30);
-    host_eyes_for(2'b11);
-    flip_mode = 3;
-    for (int q = 0; q < 2; q++) begin
-      wr_rank_on[q] = 1'b1;
-      wr_drop_ok[q] = 1'b1;
-    end
-    wr_mode = WR_PATTERN;
-    wait_saturated(6'h30, 200);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    eyes_failing(1'b1);
+    start_traffic(12, 1'b0);
+    wait_saturated(6'h3F, 400);
     wait_hclk(20);
-    hclk_reset(6);
+    hclk_reset_in_traffic();
+    wait_hclk(6);
+    @(negedge hclk);
+    hrst_n = 1'b1;
 
     // first access served after it
     first = -1;
@@ -4945,64 +5183,146 @@
       fail("no STATUS read served after an hclk reset");
     else if (data[4] !== 1'b0)
       fail($sformatf("STATUS %03h in the first access served after an hclk reset", data[9:0]));
-    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'h003F_3F3F, "MAP_STATUS after an hclk reset in host traffic");
-    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an hclk reset in host traffic");
+    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'h003F_3F3F, "MAP_STATUS after an hclk reset in traffic");
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after an hclk reset in traffic");
     wr_mode = WR_OFF;
-    wait_rank_state_clear(60);
-    for (int q = 0; q < 2; q++) begin
-      wr_drop_ok[q] = 1'b0;
-      wr_lose_mask[q] = 2'b00;
-    end
+    traffic_after_reset();
     reg_write(STATUS_ADDR, 32'h3FF);
 
-    // The maps run again without a clear. Points to the other half of the word leave the flag down, and a
-    // point that adds 0 to a count of 255 raises it.
+    // No map has been cleared since the reset, so none raises its flag. Counts climb to 255 in one word, a clear
+    // naming three running and three stopped maps is refused, points add 0 and then more to counts of 255 in
+    // another word, and each lane and the AHB slave are reset. The run bits change, and lanes deliver words alone
+    // around their resets, only while the points go to counts of 255, so the model still holds every map word.
     reg_write(IRQ_ENABLE_ADDR, 32'h010);
-    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT ^ 8'h01));
-    reg_write(MAP_RUN_ADDR, 32'h30);
-    wr_directed_rank = 0;
-    wr_directed_step = 2;
-    wr_directed_words = 8;
-    wr_directed_cycle = hcycle + 4;
+    maps_at_point(LOW_POINT);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    start_traffic(12, 1'b0);
+    wait_hclk(150);
+    reg_write(MAP_RUN_ADDR, 32'h15);
+    reg_write_refused(MAP_CLEAR_ADDR, 32'h3F, "clear naming running maps");
+    reg_expect(MAP_STATUS_ADDR, 32'h0000_0015, 32'h003F_3F3F, "MAP_STATUS after a refused clear of maps not cleared");
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    eyes_failing(1'b0);
+    maps_at_point(SAT_POINT);
     wait_hclk(40);
-    check_saturation("after points to the other half of a word at 255", 32'h0);
-    reg_expect(MAP_STATUS_ADDR, 32'h0000_0030, 32'h003F_3F3F, "MAP_STATUS after points to the other half of a word at 255");
-    reg_write(HOST_POINT_ADDR, point_word(SAT_POINT));
-    host_eyes_for(2'b00);
-    wr_directed_words = 1;
-    wr_directed_cycle = hcycle + 4;
+    eyes_failing(1'b1);
+    wait_hclk(40);
+    for (int k = 0; k < 4; k++)
+      lane_reset_alone(k, 1'b1);
+    ahb_reset_then(ID_ADDR, 1'b0, 32'h0, data, error);
+    if (error || data !== ID_VALUE)
+      fail($sformatf("ID read in the first cycle after ahb_hresetn rose: error %b, data %08h", error, data));
+    wait_hclk(60);
+    stop_traffic();
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    check_saturation("after the maps ran without a clear since the hclk reset", 32'h0);
+    check_map_words(LOW_POINT);
+    check_map_words(SAT_POINT);
+
+    // MAP_CLEAR writes cut by hrst_n while their answers cross to fclk: in cycle s + 2, when the clear has not
+    // started, in s + 3, when it has written its first zero, and in the last cycle before and the first cycle after
+    // the rising fclk edge that takes the acknowledge. Word 0 holds the counts of LOW_POINT until s + 3.
+    calibrate_start();
+    clear_cut_by_reset(6'h3F, 2, 1'b0, error, cut);
+    release_after_cut();
+    check_map_words(LOW_POINT);
+    clear_cut_by_reset(6'h3F, 3, 1'b0, error, cut);
+    release_after_cut();
+    check_map_words(LOW_POINT);
+    clear_cut_by_reset(6'h3F, -1, 1'b1, error, cut);
+    release_after_cut();
+    clear_cut_by_reset(6'h3F, 0, 1'b1, error, cut);
+    note($sformatf("MAP_CLEAR answered with OKAY from hrst_n in cycle s + %0d on", cut));
+    release_after_cut();
+    for (int w = 0; w <= cut - 2; w++)
+      check_map_words(8'(2 * w));
+
+    // A clear answered long before hrst_n cuts it, and a MAP_CLEAR write at the second fclk edge after the reset
+    // is refused. The maps are not cleared, and their counts of 255 beyond the words the clear reached raise
+    // nothing.
+    clear_cut_by_reset(6'h3F, 3 + CUT_WORDS, 1'b0, error, cut);
+    wait_hclk(8);
+    release_before_fclk();
+    edge_transfer(2, MAP_CLEAR_ADDR, 1'b1, 32'h3F, data, error);
+    if (!error)
+      fail("MAP_CLEAR at the second fclk edge after the hclk domain left reset got OKAY");
+    traffic_after_reset();
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    maps_at_point(SAT_POINT);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    start_traffic(12, 1'b0);
+    wait_hclk(100);
+    stop_traffic();
+    reg_write(MAP_RUN_ADDR, 0);
+    wait_maps_idle(10);
+    check_saturation("after a clear cut short by an hclk reset", 32'h0);
+    check_map_words(LOW_POINT);
+    check_map_words(SAT_POINT);
+
+    // A MAP_CLEAR write cut by an AHB reset at the second fclk edge after its address phase has started its
+    // clear, so the same write in the first cycle after the reset is refused. One cut at the first edge has not,
+    // so the write after it is accepted. Either way the maps count as cleared, and saturate.
+    clear_cut_by_ahb_reset(2, 6'h3F, error);
+    if (!error)
+      fail("MAP_CLEAR after an AHB reset that cut one at the second fclk edge got OKAY while that clear ran");
+    wait_maps_idle(10);
+    check_map_words(SAT_POINT);
+    clear_cut_by_ahb_reset(1, 6'h3F, error);
+    if (error)
+      fail("MAP_CLEAR after an AHB reset that cut one at the first fclk edge got ERROR");
+    wait_maps_idle(10);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    start_traffic(12, 1'b0);
+    wait_saturated(6'h3F, 400);
+    check_saturation("after the maps cleared after an AHB reset saturated", 32'h0);
+
+    // An hclk reset in traffic, with a MAP_CLEAR write as the first access that the bridge serves after it
     wait_hclk(20);
-    wr_directed_cycle = -1;
-    wr_directed_step = 1;
-    check_saturation("after a point added 0 to a count of 255", 32'h0);
-    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after a point added 0 to a count of 255");
-    reg_expect(STATUS_ADDR, 32'h10, 32'h10, "STATUS.map_saturated after a point added 0 to a count of 255");
+    hclk_reset_in_traffic();
+    wait_hclk(8);
+    release_before_fclk();
+    write_starts(MAP_CLEAR_ADDR, 32'h3F);
+    edge_transfer(3, MAP_CLEAR_ADDR, 1'b1, 32'h3F, data, error);
+    if (error)
+      fail("MAP_CLEAR at the third fclk edge after the hclk domain left reset got ERROR");
+    else
+      write_ends(MAP_CLEAR_ADDR, 32'h3F);
+    wr_mode = WR_OFF;
+    traffic_after_reset();
+    wait_maps_idle(10);
 
-    // AHB reset in traffic
+    // The maps stay cleared through a reset of each lane, an AHB reset and a clear refused with points in flight,
+    // and saturate again.
+    for (int k = 0; k < 4; k++)
+      lane_reset_alone(k, 1'b0);
+    ahb_reset_then(ID_ADDR, 1'b0, 32'h0, data, error);
+    if (error || data !== ID_VALUE)
+      fail($sformatf("ID read in the first cycle after ahb_hresetn rose: error %b, data %08h", error, data));
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    eyes_failing(1'b0);
     start_traffic(12, 1'b0);
-    wait_hclk(150);
-    @(negedge fclk);
-    ahb_hresetn = 1'b0;
-    ahb_drive_idle();
-    wait_fclk(3);
-    @(negedge fclk);
-    ahb_hresetn = 1'b1;
-    ahb_drive_address(STATUS_ADDR, 1'b0, 3'd2);
-    @(posedge fclk);
-    @(negedge fclk);
-    ahb_drive_idle();
-    ahb_data_phase(error, data);
+    wait_hclk(40);
+    reg_write_refused(MAP_CLEAR_ADDR, 32'h3F, "clear naming maps with points in flight");
+    eyes_failing(1'b1);
+    wait_saturated(6'h3F, 400);
+    check_saturation("after the cleared maps saturated again", 32'h0);
+
+    // AHB reset in traffic
+    wait_hclk(50);
+    ahb_reset_then(STATUS_ADDR, 1'b0, 32'h0, data, error);
     if (error || data[4] !== 1'b1)
       fail($sformatf("STATUS read in the first cycle after ahb_hresetn rose: error %b, data %03h", error, data[9:0]));
-    reg_expect(MAP_STATUS_ADDR, 32'h0030_0030, 32'h003F_3F3F, "MAP_STATUS after an AHB reset in traffic");
+    reg_expect(MAP_STATUS_ADDR, 32'h003F_003F, 32'h003F_3F3F, "MAP_STATUS after an AHB reset in traffic");
     wait_hclk(100);
     stop_traffic();
     reg_write(MAP_RUN_ADDR, 0);
     wait_maps_idle(10);
     check_saturation("after an AHB reset in traffic", 32'h0);
     check_results(1'b0);
-    check_map_word(4, SAT_POINT);
-    check_map_word(5, SAT_POINT);
+    check_map_words(SAT_POINT);
+    check_map_words(RESET_POINT);
 `ifdef MDB_C16
     clear_cut_both_points();
 `endif
@@ -5298,32 +5618,19 @@
     wait_rank_state_clear(60);
     check_reset_values();
 
-    // A map run before its first clear holds counts of no defined value, so its flag may rise, and STATUS
-    // must follow it. The simulator carries the unknown RAM contents into the flags, so an unknown flag is
-    // taken as either value.
-    sat_known = 1'b0;
-    wr_drop_ok[0] = 1'b1;
-    reg_write(MAP_RUN_ADDR, 32'h20);
-    wr_directed_rank = 0;
-    wr_directed_step = 2;
-    wr_directed_words = 4;
-    wr_directed_cycle = hcycle + 4;
-    wait_hclk(30);
-    wr_directed_cycle = -1;
-    wr_directed_words = 1;
-    wr_directed_step = 1;
+    // Every map runs before its first clear, over RAM contents of no defined value, and raises nothing, so
+    // STATUS.map_saturated and ahb_irq stay a known 0 throughout.
+    reg_write(IRQ_ENABLE_ADDR, 32'h010);
+    reg_write(MAP_RUN_ADDR, 32'h3F);
+    start_traffic(12, 1'b0);
+    wait_hclk(80);
+    stop_traffic();
     reg_write(MAP_RUN_ADDR, 0);
     wait_maps_idle(10);
-    reg_read(MAP_STATUS_ADDR, data);
-    reg_read(STATUS_ADDR, last);
-    if ({data[31:22], data[20:0]} !== 31'h0)
-      fail($sformatf("MAP_STATUS %08h after map 5 ran before its first clear", data));
-    if ((data[21] === 1'b1 && last[4] === 1'b0) || (data[21] === 1'b0 && last[4] === 1'b1))
-      fail($sformatf("STATUS %03h with MAP_STATUS %08h after map 5 ran before its first clear", last[9:0], data));
-    note($sformatf("map 5 run before its first clear: saturated %b, STATUS.map_saturated %b", data[21], last[4]));
+    reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS after every map ran before its first clear");
+    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0010, "STATUS.map_saturated after every map ran before its first clear");
+    reg_write(IRQ_ENABLE_ADDR, 32'h0);
     init_core();
-    wr_drop_ok[0] = 1'b0;
-    sat_known = 1'b1;
     reg_expect(MAP_STATUS_ADDR, 32'h0, 32'hFFFF_FFFF, "MAP_STATUS after the first clear");
     reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0313, "STATUS after the W1C that follows the first clear");
     default_eyes();
@@ -5466,6 +5773,7 @@
       reg_write_refused(dram_dly_addr(k), 32'h0, "DRAM_DLY while dram_en");
       reg_write_refused(dram_point_addr(k), 32'h0, "DRAM_POINT while dram_en");
     end
+    reg_expect(RANK_STATE_ADDR, 32'h0, 32'h0000_0F00, "RANK_STATE code pending while the DRAM sequencer holds a point");
     reg_write(HOST_DLY0_ADDR, random_dly_word(10, 50));
     reg_write(RC_CTRL_ADDR, 32'h0000_0000);
     dram_sequencer_settle();
