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

 AND2x2_ASAP7_75t_L _04_ (.A(a),
    .B(b),
    .Y(_01_));
 DFFHQNx1_ASAP7_75t_L \r0_q$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(_02_));
 DFFHQNx1_ASAP7_75t_L \r2_q$_DFF_P_  (.CLK(clk),
    .D(c),
    .QN(_03_));
 INVx1_ASAP7_75t_L _05_ (.A(_02_),
    .Y(y));
 INVx1_ASAP7_75t_L _06_ (.A(_03_),
    .Y(z));
endmodule
