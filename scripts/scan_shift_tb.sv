`timescale 1ns/1ps

module scan_shift_tb;

`ifdef MDB_C16
  localparam int    CHAINS = 11;
  localparam string LEVEL = "mdb_core_c16";
`elsif CORE
  localparam int    CHAINS = 11;
  localparam string LEVEL = "mdb_core";
`else
  localparam int    CHAINS = 2;
  localparam string LEVEL = "mdb_lane";
`endif
  localparam real PERIOD_NS = 10.0;              // tester shift clock
  localparam int  EXTRA = 200;                   // bits compared per chain

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Every clock runs from the tester clock, with the resets released, scan
  // enable and scan mode high and every other input at 0.
`ifdef CORE
`ifdef MDB_C16
  mdb_core_c16 dut (
`else
  mdb_core dut (
`endif
    .hclk (clk), .rclk0 (clk), .rclk1 (clk), .rclk2 (clk), .rclk3 (clk), .fclk (clk),
    .hrst_n (1'b1), .rrst0_n (1'b1), .rrst1_n (1'b1), .rrst2_n (1'b1), .rrst3_n (1'b1), .ahb_hresetn (1'b1),
    .host_wr_data ('0), .host_wr_shadow ('0), .host_wr_valid (1'b0), .host_wr_rank (1'b0),
    .host_rd_req (1'b0), .host_rd_rank (1'b0),
    .host_rd_data (), .host_rd_valid (), .host_dly_code (), .host_shadow_code (), .host_vref_step (),
    .dram0_rd_data ('0), .dram0_rd_shadow ('0), .dram0_rd_valid (1'b0),
    .dram0_wr_data (), .dram0_wr_valid (), .dram0_dly_code (), .dram0_shadow_code (), .dram0_vref_step (),
    .dram1_rd_data ('0), .dram1_rd_shadow ('0), .dram1_rd_valid (1'b0),
    .dram1_wr_data (), .dram1_wr_valid (), .dram1_dly_code (), .dram1_shadow_code (), .dram1_vref_step (),
    .dram2_rd_data ('0), .dram2_rd_shadow ('0), .dram2_rd_valid (1'b0),
    .dram2_wr_data (), .dram2_wr_valid (), .dram2_dly_code (), .dram2_shadow_code (), .dram2_vref_step (),
    .dram3_rd_data ('0), .dram3_rd_shadow ('0), .dram3_rd_valid (1'b0),
    .dram3_wr_data (), .dram3_wr_valid (), .dram3_dly_code (), .dram3_shadow_code (), .dram3_vref_step (),
    .lbt_in ('0), .lbt_out (),
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_htrans ('0), .ahb_hwrite (1'b0), .ahb_hsize ('0), .ahb_hburst ('0),
    .ahb_hprot ('0), .ahb_hwdata ('0), .ahb_hready (1'b1),
    .ahb_hreadyout (), .ahb_hresp (), .ahb_hrdata (), .ahb_irq (),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  mdb_lane dut (
    .hclk (clk), .rclk (clk), .hrst_n (1'b1), .rrst_n (1'b1),
    .dq_rd_valid (1'b0), .dq_rd_data ('0), .dq_rd_shadow ('0),
    .dq_wr_valid (), .dq_wr_data (), .dq_dly_code (), .dq_shadow_code (), .dq_vref_step (),
    .rd_pop (1'b0), .rd_flush (1'b0), .rd_data (), .rd_valid (), .rd_idle (), .rd_error (),
    .wr_push (1'b0), .wr_phase (1'b0), .wr_data ('0), .wr_space (),
    .map_valid (), .map_point (), .map_count (),
    .code_dly ('0), .code_shadow ('0), .code_vref ('0), .code_req (1'b0), .code_ack (),
    .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr ('0), .cfg_wdata ('0), .cfg_rdata (),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // CHAIN LENGTHS
  // Read from the stitch reports, one line per flop. A top chain below 8
  // runs through the lane chain of the same parity.
  int lane_length [2];
  int length [CHAINS];

  function automatic void count_flops(input string file, ref int counts [], input int size);
    int    handle;
    string line;
    int    chain;
    counts = new[size];
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL setup: can't read %s", file);
    end
    void'($fgets(line, handle));
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%d", chain) != 1 || chain < 0 || chain >= size) begin
        $fatal(1, "FAIL setup: unreadable line in %s: %s", file, line);
      end
      counts[chain]++;
    end
    $fclose(handle);
  endfunction

  // SHIFT
  // A random pattern enters every chain on the falling edge. Each SDFH flop
  // has only QN, so a chain of odd length returns the pattern inverted.
  logic [CHAINS-1:0] pattern [$];
  int                longest;
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                failures;

  initial begin
    int    counts [];
    string file;
    if (!$value$plusargs("lane_chains=%s", file)) begin
      $fatal(1, "FAIL setup: no +lane_chains report");
    end
    count_flops(file, counts, 2);
    lane_length = '{counts[0], counts[1]};
`ifdef CORE
    if (!$value$plusargs("core_chains=%s", file)) begin
      $fatal(1, "FAIL setup: no +core_chains report");
    end
    count_flops(file, counts, CHAINS);
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = i < 8 ? lane_length[i % 2] : counts[i];
    end
`else
    length = '{lane_length[0], lane_length[1]};
`endif
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $fatal(1, "FAIL setup: chain %0d has no flops in the report", i);
      end
      longest = length[i] > longest ? length[i] : longest;
    end

    process::self().srandom(1);
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      scan_in = CHAINS'($urandom());
      pattern.push_back(scan_in);
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;

      // After the edge of cycle n, scan_out holds the bit entered in cycle
      // n - length + 1.
      for (int i = 0; i < CHAINS; i++) begin
        int entered;
        logic expected;
        entered = cycle - length[i] + 1;
        if (entered >= 0 && entered < EXTRA) begin
          expected = pattern[entered][i] ^ length[i][0];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
          end
        end
      end
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && compared[i] == EXTRA) begin
        $display("PASS %s chain %0d: %0d flops, %0d of %0d bits out as shifted in, limit 0 mismatches", LEVEL, i,
                 length[i], compared[i] - mismatches[i], compared[i]);
      end else begin
        $display("FAIL %s chain %0d: %0d flops, %0d of %0d bits out as shifted in, limit 0 mismatches", LEVEL, i,
                 length[i], compared[i] - mismatches[i], compared[i]);
        failures++;
      end
    end
    $display("scan shift %s: %0d of %0d chains failed", LEVEL, failures, CHAINS);
    if (failures > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
