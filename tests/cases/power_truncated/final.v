module qrd_lane (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire _1_;
 wire _2_;
 wire _5_;
 wire net1;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_L \u_loop.u_array.ka_re_14[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_1_),
    .QN(_2_));
 INVx1_ASAP7_75t_L _3_ (.A(_2_),
    .Y(q));
 NAND2x1_ASAP7_75t_L _4_ (.A(net1),
    .B(_5_),
    .Y(_1_));
 BUFx2_ASAP7_75t_L input1 (.A(d),
    .Y(net1));
 BUFx2_ASAP7_75t_L hold1 (.A(net1),
    .Y(_5_));
 TIEHIx1_ASAP7_75t_L _6_ (.H());
 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
endmodule
