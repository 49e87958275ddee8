module tpe (clk, pclk, d, q);
 input clk;
 input pclk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(n1));
 SDFHx1_ASAP7_75t_L \u_array.data_q$_DFF_P_  (.CLK(n1),
    .D(n3),
    .SE(n5),
    .SI(n5),
    .QN(n2));
 SDFHx1_ASAP7_75t_L \u_apb.ready_q$_DFF_P_  (.CLK(pclk),
    .D(n4),
    .SE(n5),
    .SI(n5),
    .QN(n5));
 HB1xp67_ASAP7_75t_L hold1 (.A(d),
    .Y(n3));
 INVx1_ASAP7_75t_L _000001_ (.A(n2),
    .Y(n4));
 BUFx2_ASAP7_75t_L output1 (.A(n4),
    .Y(q));
endmodule
