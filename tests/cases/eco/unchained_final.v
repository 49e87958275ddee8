module tiny (a,
    b,
    c,
    clk,
    scan_en,
    y,
    z);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 output y;
 output z;

 wire _01_;
 wire _02_;
 wire _03_;
 wire clknet_0_clk;
 wire spare_c00_low;

 AND2x2_ASAP7_75t_L _04_ (.A(a),
    .B(b),
    .Y(_01_));
 SDFHx1_ASAP7_75t_L \r0_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_01_),
    .SE(scan_en),
    .SI(scan_en),
    .QN(_02_));
 SDFHx1_ASAP7_75t_L \r2_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(c),
    .SE(scan_en),
    .SI(scan_en),
    .QN(_03_));
 INVx1_ASAP7_75t_L _05_ (.A(_02_),
    .Y(y));
 INVx1_ASAP7_75t_L _06_ (.A(_03_),
    .Y(z));
 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 TIELOx1_ASAP7_75t_L spare_c00_tielo_0 (.L(spare_c00_low));
 SDFHx1_ASAP7_75t_L spare_c00_flop_0 (.CLK(spare_c00_low),
    .D(spare_c00_low),
    .SE(spare_c00_low),
    .SI(spare_c00_low));
 INVx1_ASAP7_75t_L spare_c00_inv_0 (.A(spare_c00_low));
 INVx1_ASAP7_75t_L spare_c00_inv_1 (.A(spare_c00_low));
 INVx1_ASAP7_75t_L spare_c00_inv_2 (.A(spare_c00_low));
 NAND2x1_ASAP7_75t_L spare_c00_nand2_0 (.A(spare_c00_low),
    .B(spare_c00_low));
 NAND2x1_ASAP7_75t_L spare_c00_nand2_1 (.A(spare_c00_low),
    .B(spare_c00_low));
 NOR2x1_ASAP7_75t_L spare_c00_nor2_0 (.A(spare_c00_low),
    .B(spare_c00_low));
 NOR2x1_ASAP7_75t_L spare_c00_nor2_1 (.A(spare_c00_low),
    .B(spare_c00_low));
 AOI21x1_ASAP7_75t_L spare_c00_aoi21_0 (.A1(spare_c00_low),
    .A2(spare_c00_low),
    .B(spare_c00_low));
 OAI21x1_ASAP7_75t_L spare_c00_oai21_0 (.A1(spare_c00_low),
    .A2(spare_c00_low),
    .B(spare_c00_low));
endmodule
