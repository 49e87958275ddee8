// 256 x 128 single-port SRAM, the fakeram_256x128 macro of the kit. Its clock
// passes only in cycles with chip enable (or in scan shift), as the macro
// draws its clock energy on every edge.
module tpe_sram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic macro_clk;

    tpe_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ce_in),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
