module mdb_core (ahb_hresetn,
    data_in,
    data_out,
    fclk,
    hclk,
    hrst_n,
    rclk0,
    rclk1,
    rclk2,
    rclk3,
    rrst0_n,
    rrst1_n,
    rrst2_n,
    rrst3_n,
    scan_en,
    scan_mode);
 input ahb_hresetn;
 input data_in;
 output data_out;
 input fclk;
 input hclk;
 input hrst_n;
 input rclk0;
 input rclk1;
 input rclk2;
 input rclk3;
 input rrst0_n;
 input rrst1_n;
 input rrst2_n;
 input rrst3_n;
 input scan_en;
 input scan_mode;

 wire clknet_0_hclk;
 wire hclk_rst_n;
 wire net1;
 wire net2;
 wire net3;
 wire \u_hrst_sync.func_mode ;
 wire \u_hrst_sync.pin_term_n ;
 wire \u_hrst_sync.held_term_n ;

 INVx1_ASAP7_75t_R \u_hrst_sync.u_func_mode  (.A(scan_mode),
    .Y(\u_hrst_sync.func_mode ));
 NAND2x1_ASAP7_75t_R \u_hrst_sync.u_pin_term  (.A(scan_mode),
    .B(hrst_n),
    .Y(\u_hrst_sync.pin_term_n ));
 NAND2x1_ASAP7_75t_R \u_hrst_sync.u_held_term  (.A(\u_hrst_sync.func_mode ),
    .B(hrst_n),
    .Y(\u_hrst_sync.held_term_n ));
 NAND2x1_ASAP7_75t_R \u_hrst_sync.u_out  (.A(\u_hrst_sync.pin_term_n ),
    .B(\u_hrst_sync.held_term_n ),
    .Y(hclk_rst_n));
 BUFx4_ASAP7_75t_R clkbuf_0_hclk (.A(hclk),
    .Y(clknet_0_hclk));
 BUFx4_ASAP7_75t_R max_length1 (.A(hclk_rst_n),
    .Y(net1));
 AND2x2_ASAP7_75t_R _1_ (.A(net1),
    .B(data_in),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clknet_0_hclk),
    .D(net2),
    .SE(scan_en),
    .SI(ahb_hresetn),
    .QN(net3));
 SDFHx1_ASAP7_75t_R \fabric$_DFF_P_  (.CLK(fclk),
    .D(ahb_hresetn),
    .SE(scan_en),
    .SI(net3),
    .QN(data_out));
 mdb_lane u_lane0 (.hclk(clknet_0_hclk),
    .hrst_n(net1),
    .rclk(rclk0),
    .rrst_n(rrst0_n),
    .scan_en(scan_en),
    .wr_push(net3));
 mdb_lane u_lane1 (.hclk(clknet_0_hclk),
    .hrst_n(net1),
    .rclk(rclk1),
    .rrst_n(rrst1_n),
    .scan_en(scan_en),
    .wr_push(net3));
 mdb_lane u_lane2 (.hclk(clknet_0_hclk),
    .hrst_n(net1),
    .rclk(rclk2),
    .rrst_n(rrst2_n),
    .scan_en(scan_en),
    .wr_push(net3));
 mdb_lane u_lane3 (.hclk(clknet_0_hclk),
    .hrst_n(net1),
    .rclk(rclk3),
    .rrst_n(rrst3_n),
    .scan_en(scan_en),
    .wr_push(net3));
endmodule
