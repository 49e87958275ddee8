// Lane data registers hold while the stage before them is empty

`ifdef UNGATED
`define HOLD_TARGET tpe_norm_ungated
`else
`define HOLD_TARGET tpe_norm
`endif

module tpe_norm_hold (
    input logic         clk,
    input logic [9:0]   loads,
    input logic [3:0]   entry,
    input logic [103:0] l1,
    input logic [270:0] l2,
    input logic [170:0] l3,
    input logic [77:0]  l4,
    input logic [69:0]  l5,
    input logic [265:0] l6,
    input logic [137:0] l7,
    input logic [33:0]  l8
);

    logic         initial_q = 1'b1;
    logic [9:0]   loads_q;
    logic [3:0]   entry_q;
    logic [103:0] l1_q;
    logic [270:0] l2_q;
    logic [170:0] l3_q;
    logic [77:0]  l4_q;
    logic [69:0]  l5_q;
    logic [265:0] l6_q;
    logic [137:0] l7_q;
    logic [33:0]  l8_q;

    always_ff @(posedge clk) begin
        initial_q <= 1'b0;
        loads_q   <= loads;
        entry_q   <= entry;
        l1_q      <= l1;
        l2_q      <= l2;
        l3_q      <= l3;
        l4_q      <= l4;
        l5_q      <= l5;
        l6_q      <= l6;
        l7_q      <= l7;
        l8_q      <= l8;
    end

    always_comb begin
        if (!initial_q) begin
            if (!loads_q[0]) assert (entry[1:0] == entry_q[1:0]);
            if (!loads_q[1]) assert (entry[3:2] == entry_q[3:2]);
            if (!loads_q[2]) assert (l1 == l1_q);
            if (!loads_q[3]) assert (l2 == l2_q);
            if (!loads_q[4]) assert (l3 == l3_q);
            if (!loads_q[5]) assert (l4 == l4_q);
            if (!loads_q[6]) assert (l5 == l5_q);
            if (!loads_q[7]) assert (l6 == l6_q);
            if (!loads_q[8]) assert (l7 == l7_q);
            if (!loads_q[9]) assert (l8 == l8_q);
        end
    end

endmodule

bind `HOLD_TARGET tpe_norm_hold u_hold (
    .clk   (clk),
    .loads ({10{advance}} & {l7_valid_q, l6_valid_q, l5_valid_q, l4_valid_q, l3_valid_q,
                             l2_valid_q, l1_valid_q, entry_q | second_q, entry_q, previous_done}),
    .entry ({second_tlast_q, second_row_last_q, entry_tlast_q, entry_row_last_q}),
    .l1    ({l1_tlast_q, l1_row_last_q, l1_rsqrt_q, l1_shift_q, l1_c_high_q, l1_c_low_q}),
    .l2    ({l2_tlast_q, l2_row_last_q, l2_shift_q, l2_low_q, l2_high_q}),
    .l3    ({l3_tlast_q, l3_row_last_q, l3_shift_q, l3_product_q}),
    .l4    ({l4_tlast_q, l4_row_last_q, l4_quotient_q, l4_guard_q, l4_sticky_q}),
    .l5    ({l5_tlast_q, l5_row_last_q, l5_u_q}),
    .l6    ({l6_tlast_q, l6_row_last_q, l6_low_q, l6_high_q, l6_beta_q}),
    .l7    ({l7_tlast_q, l7_row_last_q, l7_sum_q}),
    .l8    ({l8_tlast_q, l8_row_last_q, l8_out_q})
);
