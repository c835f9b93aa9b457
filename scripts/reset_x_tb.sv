`timescale 1ns/1ps

module reset_x_tb;

  localparam real HCLK_NS = 0.83333;
  localparam real RCLK_NS = 1.66667;
  localparam real FCLK_NS = 4.0;
  localparam real RESET_NS = 60.0;               // every reset held low from the start
  localparam real WATCH_NS = 3000.0;             // judged after the last release
  localparam real SAMPLE_NS = 0.1;
  localparam int  HOST_WORDS = 16;               // host write words with +map_run
  localparam int  READ_WORDS = 4;                // DRAM read words per lane with +map_run
`ifdef MDB_C16
  localparam int  MAP_BATCHES = 2;               // even and odd shadow codes, one register file each
`else
  localparam int  MAP_BATCHES = 1;
`endif

  // CLOCKS AND RESETS
  logic       hclk = 1'b0;
  logic [3:0] rclk = '0;
  logic       fclk = 1'b0;
  logic       hrst_n = 1'b0;
  logic [3:0] rrst_n = '0;
  logic       ahb_hresetn = 1'b0;

  always #(HCLK_NS / 2) hclk = ~hclk;
  always #(FCLK_NS / 2) fclk = ~fclk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_rclk
    initial begin
      #(0.31 * (lane + 1));
      forever #(RCLK_NS / 2) rclk[lane] = ~rclk[lane];
    end
  end

  // INPUTS
  // Every input stands at a known idle value, and one AHB write and four
  // reads run after the resets, the status registers among them. With
  // +map_run every map also runs on host writes and DRAM reads before the
  // status reads, with its RAM never cleared.
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [63:0] host_wr_data = '0;
  logic [63:0] host_wr_shadow = '0;
  logic        host_wr_valid = 1'b0;
  logic        host_rd_req = 1'b0;
  logic        host_rd_rank = 1'b0;
  logic [3:0][31:0] dram_rd_data = '0;
  logic [3:0][31:0] dram_rd_shadow = '0;
  logic [3:0]  dram_rd_valid = '0;

  // CONTROL OUTPUTS
  logic        host_rd_valid;
  logic [47:0] host_dly_code;
  logic [4:0]  host_shadow_code;
  logic [2:0]  host_vref_step;
  logic [3:0]  dram_wr_valid;
  logic [23:0] dram_dly_code [4];
  logic [4:0]  dram_shadow_code [4];
  logic [2:0]  dram_vref_step [4];
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  // DATA OUTPUTS
  logic [63:0]  host_rd_data;
  logic [31:0]  dram_wr_data [4];
  logic [143:0] lbt_out;
  logic [31:0]  ahb_hrdata;
  logic [10:0]  scan_out;

`ifdef MDB_C16
  mdb_core_c16 dut (
`else
  mdb_core dut (
`endif
    .hclk (hclk), .hrst_n (hrst_n), .fclk (fclk),
    .rclk0 (rclk[0]), .rclk1 (rclk[1]), .rclk2 (rclk[2]), .rclk3 (rclk[3]),
    .rrst0_n (rrst_n[0]), .rrst1_n (rrst_n[1]), .rrst2_n (rrst_n[2]), .rrst3_n (rrst_n[3]),
    .host_wr_data (host_wr_data), .host_wr_shadow (host_wr_shadow), .host_wr_valid (host_wr_valid),
    .host_wr_rank (1'b0), .host_rd_req (host_rd_req), .host_rd_rank (host_rd_rank),
    .host_rd_data (host_rd_data), .host_rd_valid (host_rd_valid), .host_dly_code (host_dly_code),
    .host_shadow_code (host_shadow_code), .host_vref_step (host_vref_step),
    .dram0_rd_data (dram_rd_data[0]), .dram0_rd_shadow (dram_rd_shadow[0]), .dram0_rd_valid (dram_rd_valid[0]),
    .dram0_wr_data (dram_wr_data[0]), .dram0_wr_valid (dram_wr_valid[0]), .dram0_dly_code (dram_dly_code[0]),
    .dram0_shadow_code (dram_shadow_code[0]), .dram0_vref_step (dram_vref_step[0]),
    .dram1_rd_data (dram_rd_data[1]), .dram1_rd_shadow (dram_rd_shadow[1]), .dram1_rd_valid (dram_rd_valid[1]),
    .dram1_wr_data (dram_wr_data[1]), .dram1_wr_valid (dram_wr_valid[1]), .dram1_dly_code (dram_dly_code[1]),
    .dram1_shadow_code (dram_shadow_code[1]), .dram1_vref_step (dram_vref_step[1]),
    .dram2_rd_data (dram_rd_data[2]), .dram2_rd_shadow (dram_rd_shadow[2]), .dram2_rd_valid (dram_rd_valid[2]),
    .dram2_wr_data (dram_wr_data[2]), .dram2_wr_valid (dram_wr_valid[2]), .dram2_dly_code (dram_dly_code[2]),
    .dram2_shadow_code (dram_shadow_code[2]), .dram2_vref_step (dram_vref_step[2]),
    .dram3_rd_data (dram_rd_data[3]), .dram3_rd_shadow (dram_rd_shadow[3]), .dram3_rd_valid (dram_rd_valid[3]),
    .dram3_wr_data (dram_wr_data[3]), .dram3_wr_valid (dram_wr_valid[3]), .dram3_dly_code (dram_dly_code[3]),
    .dram3_shadow_code (dram_shadow_code[3]), .dram3_vref_step (dram_vref_step[3]),
    .lbt_in ('0), .lbt_out (lbt_out),
    .ahb_hresetn (ahb_hresetn), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (3'd2), .ahb_hburst ('0), .ahb_hprot ('0), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout === 1'b1), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata), .ahb_irq (ahb_irq),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // JUDGING
  // A control output counts once for each sample in which any of its bits
  // is X or Z. The data buses are counted too, but not judged.
  string label;
  real   end_ns = RESET_NS + WATCH_NS;
  bit    judging = 1'b0;
  int    samples = 0;
  int    unknown [string];

  task automatic count(input string name, input bit value_unknown);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if (value_unknown) begin
      if (unknown[name] == 0) begin
        $display("  %s unknown first at %.3f ns", name, $realtime);
      end
      unknown[name]++;
    end
  endtask

  always #(SAMPLE_NS) begin
    if (judging) begin
      samples++;
      count("host_rd_valid", $isunknown(host_rd_valid));
      count("host_dly_code", $isunknown(host_dly_code));
      count("host_shadow_code", $isunknown(host_shadow_code));
      count("host_vref_step", $isunknown(host_vref_step));
      for (int lane = 0; lane < 4; lane++) begin
        count($sformatf("dram%0d_wr_valid", lane), $isunknown(dram_wr_valid[lane]));
        count($sformatf("dram%0d_dly_code", lane), $isunknown(dram_dly_code[lane]));
        count($sformatf("dram%0d_shadow_code", lane), $isunknown(dram_shadow_code[lane]));
        count($sformatf("dram%0d_vref_step", lane), $isunknown(dram_vref_step[lane]));
        count($sformatf("data dram%0d_wr_data", lane), $isunknown(dram_wr_data[lane]));
      end
      count("ahb_hreadyout", $isunknown(ahb_hreadyout));
      count("ahb_hresp", $isunknown(ahb_hresp));
      count("ahb_irq", $isunknown(ahb_irq));
      count("data host_rd_data", $isunknown(host_rd_data));
      count("data lbt_out", $isunknown(lbt_out));
      count("data ahb_hrdata", $isunknown(ahb_hrdata));
      count("data scan_out", $isunknown(scan_out));
    end
  end

  // DRAM READ WORDS
  // For each burst requested, every lane sends READ_WORDS words back to
  // back, driven on the falling rclk edge as the PHY drives them.
  int read_bursts = 0;
  int read_words_seen = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_dram_read
    int sent = 0;

    always @(negedge rclk[lane]) begin
      dram_rd_valid[lane] = sent < READ_WORDS * read_bursts;
      dram_rd_data[lane] = {4{8'(16 * lane + sent)}};
      dram_rd_shadow[lane] = ~dram_rd_data[lane];
      if (dram_rd_valid[lane]) begin
        sent++;
      end
    end
  end

  always @(posedge hclk) begin
    if (host_rd_valid === 1'b1) begin
      read_words_seen++;
    end
  end

  // AHB TRANSFERS
  // Address phase after an fclk edge, data phase until HREADYOUT, with a
  // bound so that an unknown HREADYOUT cannot hang the run.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge fclk);
    #0.5;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do begin
      @(posedge fclk);
    end while (ahb_hreadyout !== 1'b1 && $realtime < end_ns);
    #0.5;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge fclk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
    end
    read_data = ahb_hrdata;
  endtask

  // MAP RUN BEFORE ANY CLEAR
  // Maps 4 and 5 take one point per host write word, at the reset value of
  // HOST_POINT. Maps 0 to 3 take two points per read word that both lanes of
  // a rank return. The reads are requested 12 hclk after the burst starts, so
  // every word has reached its lane's read FIFO.
  task automatic run_maps();
    logic [31:0] read_data;

    // Only map_saturated goes to ahb_irq, because the resync flags of the
    // reset are set and would hold ahb_irq at 1 whatever STATUS[4] is.
    transfer(1'b1, 16'h0008, 32'h0000_0010, read_data);
    transfer(1'b1, 16'h0060, 32'h0000_003f, read_data);

    for (int batch = 0; batch < MAP_BATCHES; batch++) begin
      // A second batch takes the points of odd shadow code 17, which the
      // derivative keeps in the other register file of each map.
      if (batch > 0) begin
        transfer(1'b1, 16'h0028, 32'h0000_0411, read_data);
        for (int lane = 0; lane < 4; lane++) begin
          transfer(1'b1, 16'(16'h0034 + 8 * lane), 32'h0000_0411, read_data);
        end
        repeat (16) @(negedge hclk);
      end

      @(negedge hclk);
      for (int word = 0; word < HOST_WORDS; word++) begin
        host_wr_valid = 1'b1;
        host_wr_data = {8{8'(word)}};
        host_wr_shadow = ~host_wr_data;
        @(negedge hclk);
      end
      host_wr_valid = 1'b0;

      read_bursts++;
      repeat (12) @(negedge hclk);
      for (int word = 0; word < 2 * READ_WORDS; word++) begin
        host_rd_req = 1'b1;
        host_rd_rank = word[0];
        @(negedge hclk);
      end
      host_rd_req = 1'b0;
      repeat (16) @(negedge hclk);
    end
  endtask

  initial begin
    int          failures;
    logic [31:0] read_data;
    logic [31:0] status_read;
    logic [31:0] map_status_read;
    bit          map_run;
    if (!$value$plusargs("label=%s", label)) begin
      label = "design";
    end
    map_run = $test$plusargs("map_run");

    // The design's own assertions see unknown pointers until the resets have
    // reached them, so they are held off until the release.
    $assertoff(0, dut);

    // The PHY resets are released apart and off the clock edges, and the
    // AHB reset just after an fclk edge.
    #(RESET_NS);
    $asserton(0, dut);
    hrst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #(0.37);
      rrst_n[lane] = 1'b1;
    end
    @(posedge fclk);
    #0.5;
    ahb_hresetn = 1'b1;
    end_ns = $realtime + WATCH_NS;
    judging = 1'b1;

    #(200.0);
    transfer(1'b0, 16'h0000, '0, read_data);
    $display("NOTE %s ID read as %h", label, read_data);
    transfer(1'b1, 16'h0008, 32'h0000_03ff, read_data);
    transfer(1'b0, 16'h0008, '0, read_data);
    $display("NOTE %s IRQ_ENABLE read as %h", label, read_data);
    if (map_run) begin
      run_maps();
    end
    transfer(1'b0, 16'h0004, '0, read_data);
    status_read = read_data;
    transfer(1'b0, 16'h0068, '0, read_data);
    map_status_read = read_data;
    if ($realtime < end_ns) begin
      #(end_ns - $realtime);
    end
    judging = 1'b0;

    failures = 0;
    foreach (unknown[name]) begin
      if (name.substr(0, 4) == "data ") begin
        $display("NOTE %s %s: unknown in %0d of %0d samples, not judged", label, name.substr(5, name.len() - 1),
                 unknown[name], samples);
      end else if (unknown[name] == 0) begin
        $display("PASS %s %s: unknown in 0 of %0d samples, limit 0", label, name, samples);
      end else begin
        $display("FAIL %s %s: unknown in %0d of %0d samples, limit 0", label, name, unknown[name], samples);
        failures++;
      end
    end
    // The sticky flags, the map saturation flags among them, must read known.
    if ($isunknown({status_read, map_status_read})) begin
      $display("FAIL %s status registers: STATUS %h and MAP_STATUS %h read with unknown bits", label, status_read,
               map_status_read);
      failures++;
    end else begin
      $display("PASS %s status registers: STATUS %h and MAP_STATUS %h read known", label, status_read,
               map_status_read);
    end
    // The map run counts only if every map was still running and every read
    // word came back valid.
    if (map_run) begin
      if (map_status_read[5:0] === 6'h3f && read_words_seen == 2 * READ_WORDS * MAP_BATCHES) begin
        $display("PASS %s map run: maps 0 to 5 running, %0d host words, %0d read words", label,
                 HOST_WORDS * MAP_BATCHES, read_words_seen);
      end else begin
        $display("FAIL %s map run: MAP_STATUS busy %b, %0d of %0d read words valid", label, map_status_read[5:0],
                 read_words_seen, 2 * READ_WORDS * MAP_BATCHES);
        failures++;
      end
    end
    if (samples == 0 || unknown.size() != 31) begin
      $fatal(1, "FAIL %s setup: %0d samples of %0d outputs", label, samples, unknown.size());
    end
    $display("reset_x %s: %0d failed", label, failures);
    if (failures > 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
