// Check that at most one access reaches each drain SRAM in a cycle

`timescale 1ns/1ps

module tpe_drain_access (
    input logic clk,
    input logic rst,
    input logic result_write,
    input logic result_sram,
    input logic positional_read,
    input logic param_write,
    input logic param_sram,
    input logic norm_read
);

    // The check that runs us fails a log that lacks this line, so a bind
    // that found no tpe_drain cannot pass as a clean run.
    initial $display("drain SRAM access check in %m");

    // Registers are unknown until the first reset, so we check only after one.
    logic reset_seen_q = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen_q <= 1'b1;
        end
    end

    function automatic string access_names(input logic [3:0] access);
        string names[4];
        string text;
        names = '{"result write", "positional read", "positional or norm word write",
                  "normalization read"};
        text = "";
        for (int i = 0; i < 4; i++) begin
            if (access[i]) begin
                text = (text == "") ? names[i] : {text, ", ", names[i]};
            end
        end
        return text;
    endfunction

    // Results go to the window's SRAM and positional words come from the
    // other one. A normalization read enables both SRAMs. $countones skips
    // x bits, so an unknown request is reported on its own.
    for (genvar k = 0; k < 2; k++) begin : g_sram
        logic [3:0] access;

        assign access[0] = result_write & (result_sram == 1'(k));
        assign access[1] = positional_read & (result_sram != 1'(k));
        assign access[2] = param_write & (param_sram == 1'(k));
        assign access[3] = norm_read;

        always @(posedge clk) begin
            if (reset_seen_q & ~rst) begin
                assert (!$isunknown(access))
                else $error("drain SRAM %0d: unknown access request %b", k, access);
                assert ($countones(access) <= 1)
                else $error("drain SRAM %0d: %s in one cycle", k, access_names(access));
            end
        end
    end

endmodule

bind tpe_drain tpe_drain_access u_drain_access (
    .clk             (clk),
    .rst             (rst),
    .result_write    (write_q),
    .result_sram     (window_parity_q),
    .positional_read (pos_read_q),
    .param_write     (param_write_q),
    .param_sram      (param_sram_q),
    .norm_read       (norm_read)
);
