// Lockstep miter of tpe_norm against its ungated reference

`define SAME(name) (u_reference.name == u_gated.name)

module tpe_norm_gating (
    input logic               clk,
    input logic               rst,
    input logic [31:0]        row_eps,
    input logic               norm_arm,
    input logic               norm_start,
    input logic [23:0]        stats_sum,
    input logic [37:0]        stats_squares,
    input logic [1:0][127:0]  read_data,
    input logic               tok_tready
);

    logic        reference_norm_busy;
    logic        reference_stats_rotate;
    logic        reference_read_enable;
    logic [7:0]  reference_read_address0;
    logic [7:0]  reference_read_address1;
    logic        reference_tok_tvalid;
    logic [63:0] reference_tok_tdata;
    logic        reference_tok_tlast;
    logic        reference_row_done;

    logic        gated_norm_busy;
    logic        gated_stats_rotate;
    logic        gated_read_enable;
    logic [7:0]  gated_read_address0;
    logic [7:0]  gated_read_address1;
    logic        gated_tok_tvalid;
    logic [63:0] gated_tok_tdata;
    logic        gated_tok_tlast;
    logic        gated_row_done;

    tpe_norm_ungated u_reference (
        .clk           (clk),
        .rst           (rst),
        .row_eps       (row_eps),
        .norm_arm      (norm_arm),
        .norm_start    (norm_start),
        .norm_busy     (reference_norm_busy),
        .stats_sum     (stats_sum),
        .stats_squares (stats_squares),
        .stats_rotate  (reference_stats_rotate),
        .read_enable   (reference_read_enable),
        .read_address0 (reference_read_address0),
        .read_address1 (reference_read_address1),
        .read_data     (read_data),
        .tok_tvalid    (reference_tok_tvalid),
        .tok_tready    (tok_tready),
        .tok_tdata     (reference_tok_tdata),
        .tok_tlast     (reference_tok_tlast),
        .row_done      (reference_row_done)
    );

    tpe_norm u_gated (
        .clk           (clk),
        .rst           (rst),
        .row_eps       (row_eps),
        .norm_arm      (norm_arm),
        .norm_start    (norm_start),
        .norm_busy     (gated_norm_busy),
        .stats_sum     (stats_sum),
        .stats_squares (stats_squares),
        .stats_rotate  (gated_stats_rotate),
        .read_enable   (gated_read_enable),
        .read_address0 (gated_read_address0),
        .read_address1 (gated_read_address1),
        .read_data     (read_data),
        .tok_tvalid    (gated_tok_tvalid),
        .tok_tready    (tok_tready),
        .tok_tdata     (gated_tok_tdata),
        .tok_tlast     (gated_tok_tlast),
        .row_done      (gated_row_done)
    );

    // Registers that load alike in both copies
    logic control_same;
    logic capture_same;
    logic setup_same;
    logic lanes_control_same;
    logic output_same;

    assign control_same = `SAME(busy_q) && `SAME(start_pending_q) && `SAME(running_q)
        && `SAME(eps_q) && `SAME(active_q) && `SAME(slot_q) && `SAME(token_q) && `SAME(word_q)
        && `SAME(more_q) && `SAME(trailing_q) && `SAME(lag_real_q) && `SAME(lag_word_q)
        && `SAME(command_enable_q) && `SAME(command_address0_q) && `SAME(command_result_q)
        && `SAME(command_param_q) && `SAME(command_lane_q) && `SAME(command_first_q)
        && `SAME(command_tlast_q) && `SAME(command_row_last_q)
        && `SAME(previous_enable_q) && `SAME(previous_address0_q) && `SAME(previous_result_q)
        && `SAME(previous_param_q) && `SAME(previous_lane_q) && `SAME(previous_first_q)
        && `SAME(previous_tlast_q) && `SAME(previous_row_last_q);

    assign capture_same = `SAME(z_q) && `SAME(gamma_q) && `SAME(beta_q)
        && `SAME(token_neg_sum_q) && `SAME(token_rsqrt_q) && `SAME(token_shift_q);

    assign setup_same = `SAME(setup_state_q) && `SAME(setup_token_q) && `SAME(setup_count_q)
        && `SAME(setup_sum_q) && `SAME(setup_squares_q) && `SAME(setup_d_q)
        && `SAME(setup_multiplicand_q) && `SAME(setup_multiplier_q) && `SAME(setup_half_q)
        && `SAME(setup_mantissa_q) && `SAME(ready_valid_q) && `SAME(ready_neg_sum_q)
        && `SAME(ready_rsqrt_q) && `SAME(ready_shift_q);

    assign lanes_control_same = `SAME(entry_q) && `SAME(second_q)
        && `SAME(l1_valid_q) && `SAME(l2_valid_q) && `SAME(l3_valid_q) && `SAME(l4_valid_q)
        && `SAME(l5_valid_q) && `SAME(l6_valid_q) && `SAME(l7_valid_q) && `SAME(l8_valid_q)
        && `SAME(l1_half_q) && `SAME(l2_half_q) && `SAME(l3_half_q) && `SAME(l4_half_q)
        && `SAME(l5_half_q) && `SAME(l6_half_q) && `SAME(l7_half_q) && `SAME(l8_half_q);

    assign output_same = `SAME(low_half_q) && `SAME(out_valid_q) && `SAME(out_data_q)
        && `SAME(out_tlast_q) && `SAME(out_row_last_q) && `SAME(skid_valid_q)
        && `SAME(skid_data_q) && `SAME(skid_tlast_q) && `SAME(skid_row_last_q)
        && `SAME(row_done_q);

    // Gated registers, equal while their stage holds a word. The tlast and
    // row_last bits of a first half are never read, and they may differ.
    logic [9:0] stage_same;

    assign stage_same[0] = !u_gated.entry_q
        || (`SAME(entry_tlast_q) && `SAME(entry_row_last_q));
    assign stage_same[1] = !u_gated.second_q
        || (`SAME(second_tlast_q) && `SAME(second_row_last_q));
    assign stage_same[2] = !u_gated.l1_valid_q
        || (`SAME(l1_rsqrt_q) && `SAME(l1_shift_q) && `SAME(l1_c_high_q) && `SAME(l1_c_low_q)
            && (!u_gated.l1_half_q || (`SAME(l1_tlast_q) && `SAME(l1_row_last_q))));
    assign stage_same[3] = !u_gated.l2_valid_q
        || (`SAME(l2_shift_q) && `SAME(l2_low_q) && `SAME(l2_high_q)
            && (!u_gated.l2_half_q || (`SAME(l2_tlast_q) && `SAME(l2_row_last_q))));
    assign stage_same[4] = !u_gated.l3_valid_q
        || (`SAME(l3_shift_q) && `SAME(l3_product_q)
            && (!u_gated.l3_half_q || (`SAME(l3_tlast_q) && `SAME(l3_row_last_q))));
    assign stage_same[5] = !u_gated.l4_valid_q
        || (`SAME(l4_quotient_q) && `SAME(l4_guard_q) && `SAME(l4_sticky_q)
            && (!u_gated.l4_half_q || (`SAME(l4_tlast_q) && `SAME(l4_row_last_q))));
    assign stage_same[6] = !u_gated.l5_valid_q
        || (`SAME(l5_u_q)
            && (!u_gated.l5_half_q || (`SAME(l5_tlast_q) && `SAME(l5_row_last_q))));
    assign stage_same[7] = !u_gated.l6_valid_q
        || (`SAME(l6_low_q) && `SAME(l6_high_q) && `SAME(l6_beta_q)
            && (!u_gated.l6_half_q || (`SAME(l6_tlast_q) && `SAME(l6_row_last_q))));
    assign stage_same[8] = !u_gated.l7_valid_q
        || (`SAME(l7_sum_q)
            && (!u_gated.l7_half_q || (`SAME(l7_tlast_q) && `SAME(l7_row_last_q))));
    assign stage_same[9] = !u_gated.l8_valid_q
        || (`SAME(l8_out_q)
            && (!u_gated.l8_half_q || (`SAME(l8_tlast_q) && `SAME(l8_row_last_q))));

    // The copies start from any pair of states that meets the invariants,
    // two equal states among them.
    logic initial_q = 1'b1;

    always_ff @(posedge clk) begin
        initial_q <= 1'b0;
    end

    always_comb begin
        if (initial_q) begin
            assume (control_same && capture_same && setup_same && lanes_control_same
                    && output_same && stage_same == '1);
        end else begin
            // Ports
            assert (gated_norm_busy == reference_norm_busy);
            assert (gated_stats_rotate == reference_stats_rotate);
            assert (gated_read_enable == reference_read_enable);
            assert (!reference_read_enable || (gated_read_address0 == reference_read_address0
                                               && gated_read_address1 == reference_read_address1));
            assert (gated_tok_tvalid == reference_tok_tvalid);
            assert (!reference_tok_tvalid || (gated_tok_tdata == reference_tok_tdata
                                              && gated_tok_tlast == reference_tok_tlast));
            assert (gated_row_done == reference_row_done);

            // Invariants
            assert (control_same);
            assert (capture_same);
            assert (setup_same);
            assert (lanes_control_same);
            assert (output_same);
            for (int s = 0; s < 10; s++) begin
                assert (stage_same[s]);
            end
        end
    end

endmodule

`undef SAME
