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
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _14_;
 wire _16_;

 AND2x2_ASAP7_75t_L _04_ (.A(a),
    .B(b),
    .Y(_01_));
 DFFHQNx1_ASAP7_75t_L \r0_q$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(_02_));
 NOR2x1_ASAP7_75t_L _11_ (.A(_02_),
    .B(_10_),
    .Y(_07_));
 INVx1_ASAP7_75t_L _12_ (.A(a),
    .Y(_10_));
 DFFHQNx1_ASAP7_75t_L \r1_q$_DFF_P_  (.CLK(clk),
    .D(_07_),
    .QN(_08_));
 INVx1_ASAP7_75t_L _13_ (.A(_08_),
    .Y(_09_));
 DFFHQNx1_ASAP7_75t_L \r2_q$_DFF_P_  (.CLK(clk),
    .D(_14_),
    .QN(_03_));
 OR2x2_ASAP7_75t_L _15_ (.A(c),
    .B(_09_),
    .Y(_14_));
 NOR2x1_ASAP7_75t_L _05_ (.A(_02_),
    .B(_16_),
    .Y(y));
 INVx1_ASAP7_75t_L _17_ (.A(c),
    .Y(_16_));
 INVx1_ASAP7_75t_L _06_ (.A(_03_),
    .Y(z));
endmodule
