module tiny (clk,
    en,
    d,
    scan_en);
 input clk;
 input en;
 input d;
 input scan_en;
 wire clk_root;
 wire clk_gated;
 wire ring;
 wire low;
 wire z;
 wire [1:0] data;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \clockgate$_1  (.ENA(en),
    .GCLK(clk_gated),
    .SE(scan_en),
    .CLK(clk_root));
 SDFHx1_ASAP7_75t_L \u_array.g_col[0].u_column.ring_q[0]$_DFFE_PP_  (.CLK(clk_gated),
    .QN(ring),
    .D(d),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_L \u_norm.l2_low_q[0]$_DFF_P_  (.CLK(clk_root),
    .QN(low),
    .D(ring),
    .SE(scan_en),
    .SI(ring));
 SDFHx2_ASAP7_75t_L \u_drain.z_q[0]$_DFF_P_  (.CLK(clk_root),
    .QN(z),
    .D(low),
    .SE(scan_en),
    .SI(low));
 fakeram_256x128 \u_drain.u_sram.u_macro  (.rd_out({data[1],
    data[0]}),
    .ce_in(en),
    .clk(clk_root));
endmodule
