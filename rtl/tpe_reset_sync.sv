// Active-low reset pin to an active-high synchronous reset of one clock domain
module tpe_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic rst,
    output logic released
);

    tpe_sync u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (released)
    );

    // In test mode the reset follows its pin, so the tester controls it.
    assign rst = scan_mode ? ~reset_n : ~released;

endmodule
