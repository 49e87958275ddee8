// Properties of the normalization unit behind three surviving mutants

module tpe_norm_survivors (
    input logic       clk,
    input logic       rst,
    input logic       norm_arm,
    input logic       norm_start,
    input logic       busy_q,
    input logic       running_q,
    input logic       start_pending_q,
    input logic       skid_valid_q,
    input logic       l8_half_q,
    input logic       token_load,
    input logic [2:0] setup_state_q,
    input logic       ready_valid_q,
    input logic       command_result_q,
    input logic       command_first_q,
    input logic       previous_result_q,
    input logic       previous_first_q,
    input logic       active_q,
    input logic       group_slot_zero,
    input logic       lag_first,
    input logic       word_one,
    input logic       word_zero,
    input logic       word_in_range,
    input logic       more_q,
    input logic [2:0] trailing_q,
    input logic [3:0] setup_token_q,
    input logic [3:0] token_q
);

    localparam logic [2:0] SETUP_IDLE  = 3'd0;
    localparam logic [2:0] SETUP_TABLE = 3'd7;

    logic       initial_q = 1'b1;
    logic       after_table_q = 1'b0;
    logic [7:0] idle_q = '0;

    always_ff @(posedge clk) begin
        initial_q     <= 1'b0;
        after_table_q <= setup_state_q == SETUP_TABLE;
        if (rst | busy_q) begin
            idle_q <= '0;
        end else if (idle_q != 8'hFF) begin
            idle_q <= idle_q + 8'd1;
        end
    end

    // The drain arms a normalization pass a whole row after the previous one
    // let the drain SRAMs go, and starts it after arming it. We ask for 64
    // cycles only.
    always_comb begin
        if (initial_q) assume (rst);
        if (norm_arm) assume (!busy_q && idle_q >= 8'd64);
        if (norm_start) assume (busy_q && !running_q && !start_pending_q && !norm_arm);
    end

    always_comb begin
        if (!initial_q) begin
`ifdef SKID_HALF
            // Mutant: push without advance and l8_valid_q
            assert (!(skid_valid_q && l8_half_q));
`endif
`ifdef TABLE_LOAD
            // Mutant: ready_rsqrt_q loaded one cycle after SETUP_TABLE, when no
            // token load can use it
            assert (!(token_load && after_table_q));

            // Invariants that make it inductive, for NCOL = 4 (groups of two
            // slots, 14 tokens of 24 words). A word 0 on its way to the token
            // load keeps ready_valid_q set.
            assert (!ready_valid_q || setup_state_q == SETUP_IDLE);
            assert (!(command_result_q && command_first_q) || ready_valid_q);
            assert (!(previous_result_q && previous_first_q) || ready_valid_q);

            // Issue slots
            assert (!command_result_q || (active_q && more_q && !group_slot_zero));
            assert (!previous_result_q || group_slot_zero);
            assert (active_q || group_slot_zero);
            assert (!active_q || running_q);
            assert (!active_q || group_slot_zero
                    || (command_result_q == lag_first && command_first_q == word_zero));

            // Word and token counters
            assert (word_in_range && setup_token_q <= 4'd13);
            assert (token_q <= 4'd13 || (token_q == 4'd14 && !more_q && word_zero));
            assert (more_q || !active_q || (token_q == 4'd14 && word_zero));
            assert (trailing_q <= 3'd2 && (trailing_q == '0 || !more_q));
            assert (!(command_result_q && command_first_q) || (word_zero && setup_token_q == token_q));
            assert (!(previous_result_q && previous_first_q)
                    || (word_one && more_q && setup_token_q == token_q));

            // Setup unit against the issue side
            assert (setup_state_q == SETUP_IDLE || (more_q && active_q));
            assert (!ready_valid_q || (more_q && active_q));
            assert (setup_token_q == token_q || setup_token_q == token_q + 4'd1
                    || (setup_token_q == 4'd13 && token_q == 4'd14));
            assert (setup_token_q != token_q + 4'd1 || !word_zero);
            assert (setup_state_q == SETUP_IDLE || setup_token_q == token_q + 4'd1
                    || (setup_token_q == token_q && word_zero));
            assert (!ready_valid_q || setup_token_q != token_q || word_zero
                    || (word_one && ((command_result_q && command_first_q)
                                     || (previous_result_q && previous_first_q))));
`endif
        end
    end

endmodule

bind tpe_norm tpe_norm_survivors u_survivors (
    .clk               (clk),
    .rst               (rst),
    .norm_arm          (norm_arm),
    .norm_start        (norm_start),
    .busy_q            (busy_q),
    .running_q         (running_q),
    .start_pending_q   (start_pending_q),
    .skid_valid_q      (skid_valid_q),
    .l8_half_q         (l8_half_q),
    .token_load        (token_load),
    .setup_state_q     (setup_state_q),
    .ready_valid_q     (ready_valid_q),
    .command_result_q  (command_result_q),
    .command_first_q   (command_first_q),
    .previous_result_q (previous_result_q),
    .previous_first_q  (previous_first_q),
    .active_q          (active_q),
    .group_slot_zero   (slot_q == '0),
    .lag_first         (lag_real_q[0]),
    .word_one          (word_q == 5'd1),
    .word_zero         (word_q == 5'd0),
    .word_in_range     (word_q <= 5'd23),
    .more_q            (more_q),
    .trailing_q        (trailing_q),
    .setup_token_q     (setup_token_q),
    .token_q           (token_q)
);


`ifdef LAG_MODEL
`define LAG_HOLD
`endif

`ifdef LAG_HOLD
// Mutant 98 shifts lag_real_q at every group start, even while advance is low.
// The model below follows the mutant's lag bits and scale and bias reads next
// to the RTL's, and marks the scale and bias register stale while the two
// differ in what it last captured.
module tpe_norm_lag_hold (
    input logic        clk,
    input logic        rst,
    input logic        running_q,
    input logic        start_pending_q,
    input logic        start_fire,
    input logic        advance,
    input logic        skid_valid_q,
    input logic        active_q,
    input logic        slot_q,
    input logic        group_start,
    input logic        real_now,
    input logic        next_result,
    input logic [2:0]  lag_real_q,
    input logic        more_q,
    input logic [2:0]  trailing_q,
    input logic [3:0]  token_q,
    input logic [4:0]  word_q,
    input logic        command_enable_q,
    input logic        command_param_q,
    input logic        command_result_q,
    input logic        previous_enable_q,
    input logic        previous_param_q,
    input logic        previous_result_q,
    input logic        entry_q,
    input logic        second_q,
    input logic [8:1]  lane_valid,
    input logic [8:1]  lane_half
);

    logic       initial_q = 1'b1;
    logic [2:0] mutant_lag_q;
    logic       mutant_command_param_q;
    logic       mutant_command_enable_q;
    logic       mutant_previous_param_q;
    logic       mutant_previous_enable_q;
    logic       stale_scale_q;
    logic [4:0] pass_cycles_q;
    logic       mutant_next_param;
    logic       token_zero;
    logic       word_zero;

    assign mutant_next_param = slot_q & mutant_lag_q[2];
    assign token_zero        = token_q == 4'd0;
    assign word_zero         = word_q == 5'd0;

    always_ff @(posedge clk) begin
        initial_q <= 1'b0;
        if (rst) begin
            mutant_lag_q             <= '0;
            mutant_command_param_q   <= 1'b0;
            mutant_command_enable_q  <= 1'b0;
            mutant_previous_param_q  <= 1'b0;
            mutant_previous_enable_q <= 1'b0;
            stale_scale_q            <= 1'b0;
            pass_cycles_q            <= '0;
        end else begin
            // LAG_STUCK holds the lag bits instead, which loses every read.
`ifndef LAG_STUCK
            if (group_start) begin
                mutant_lag_q <= {mutant_lag_q[1:0], real_now};
            end
`endif
            if (advance) begin
                mutant_command_param_q   <= active_q & mutant_next_param;
                mutant_command_enable_q  <= active_q & (next_result | mutant_next_param);
                mutant_previous_param_q  <= mutant_command_param_q;
                mutant_previous_enable_q <= mutant_command_enable_q;
                if (mutant_previous_param_q != previous_param_q) begin
                    stale_scale_q <= 1'b1;
                end else if (previous_param_q) begin
                    stale_scale_q <= 1'b0;
                end
                if (start_fire) begin
                    pass_cycles_q <= '0;
                end else if (active_q && pass_cycles_q != 5'd31) begin
                    pass_cycles_q <= pass_cycles_q + 5'd1;
                end
            end
        end
    end

    // Words by cycles since their result read: word_at[o]
    logic [12:1] word_at;

    assign word_at[1] = command_result_q;
    assign word_at[2] = previous_result_q;
    assign word_at[3] = entry_q;
    assign word_at[4] = second_q | (lane_valid[1] & !lane_half[1]);
    for (genvar o = 5; o <= 11; o++) begin : g_word_at
        assign word_at[o] = (lane_valid[o-4] & lane_half[o-4])
                          | (lane_valid[o-3] & !lane_half[o-3]);
    end
    assign word_at[12] = lane_valid[8] & lane_half[8];

    always_comb begin
        if (!initial_q) begin
`ifdef LAG_MODEL
            // On a copy with the mutant in place the model must match it
            assert (mutant_lag_q == lag_real_q);
            assert (mutant_command_param_q == command_param_q
                    && mutant_previous_param_q == previous_param_q);
            assert (mutant_command_enable_q == command_enable_q
                    && mutant_previous_enable_q == previous_enable_q);
`else
            // The mutant's word counters, lanes and pass flags follow the RTL
            assert (mutant_lag_q[0] == lag_real_q[0]
                    || (group_start && !lag_real_q[0] && mutant_lag_q[0] && real_now));
            assert (active_q || (mutant_command_enable_q == command_enable_q
                                 && mutant_previous_enable_q == previous_enable_q));

            // No word takes a stale scale or bias
            assert (!(advance && lane_valid[5] && stale_scale_q));

`ifndef LAG_STUCK
            // Invariants that make it inductive, for NCOL = 4. word_at[o] is a
            // word o cycles after its result read, and pass_cycles_q counts the
            // cycles of the pass up to 31.

            // Word positions
            for (int o = 1; o <= 8; o++) begin
                if (active_q && word_at[o]) begin
                    assert (slot_q == o[0]);
                    assert (pass_cycles_q == 5'd31 || pass_cycles_q >= o);
                end
            end
            // Words of the previous pass, out of step with the slots
            for (int o = 9; o <= 12; o++) begin
                if (active_q && word_at[o] && slot_q != o[0]) assert (pass_cycles_q <= o - 9);
            end
            assert (active_q || word_at[5:1] == '0);
            assert (running_q || word_at[7:1] == '0);
            assert (active_q
                    || !((word_at[1] | word_at[3] | word_at[5] | word_at[7] | word_at[9] | word_at[11])
                         && (word_at[2] | word_at[4] | word_at[6] | word_at[8] | word_at[10] | word_at[12])));
            assert (!(running_q && !active_q && !command_enable_q && !previous_enable_q)
                    || word_at[7:1] == '0);
            assert (!(running_q && !active_q && word_at[6]) || command_enable_q);
            assert (!(running_q && !active_q && word_at[7]) || previous_enable_q);
            assert (!active_q || pass_cycles_q == 5'd31 || slot_q == pass_cycles_q[0]);
            assert (!(active_q && skid_valid_q && !slot_q) || pass_cycles_q <= 5'd4);

            // Counters and pass flags
            assert (active_q || !slot_q);
            assert (!active_q || pass_cycles_q == 5'd31 || (token_zero && more_q));
            assert (word_q <= 5'd23);
            assert (token_q <= 4'd13 || (token_q == 4'd14 && !more_q && word_zero));
            assert (more_q || !active_q || (token_q == 4'd14 && word_zero));
            assert (active_q || !more_q);
            assert (!active_q || running_q);
            assert (!(running_q && start_pending_q));
            assert (!active_q || pass_cycles_q == 5'd31 || word_q <= {1'b0, pass_cycles_q[4:1]});

            // Lag bits
            assert (!(active_q && pass_cycles_q <= 5'd2) || !lag_real_q[1]);
            assert (!(active_q && pass_cycles_q >= 5'd1 && pass_cycles_q <= 5'd4)
                    || !lag_real_q[2]);
            assert (active_q || (!lag_real_q[0] && !lag_real_q[1]));
            assert (!(active_q && pass_cycles_q != 5'd31 && lag_real_q[1]) || lag_real_q[0]);
            assert (!(active_q && pass_cycles_q != 5'd31 && pass_cycles_q != 5'd0 && lag_real_q[2])
                    || lag_real_q[1]);
            assert (!(active_q && !slot_q && token_zero && lag_real_q[0]) || !word_zero);
            assert (!(active_q && pass_cycles_q != 5'd0 && slot_q)
                    || (lag_real_q[0] == word_at[1] && lag_real_q[1] == word_at[3]
                        && lag_real_q[2] == word_at[5]));
            assert (!(active_q && pass_cycles_q != 5'd0 && !slot_q)
                    || (lag_real_q[0] == word_at[2] && lag_real_q[1] == word_at[4]
                        && lag_real_q[2] == word_at[6]));
            assert (!(active_q && more_q && slot_q && !word_zero) || lag_real_q[1]);
            assert (!(active_q && more_q && !word_zero) || lag_real_q[0]);
            assert (!(active_q && more_q && !slot_q && word_q >= 5'd2) || lag_real_q[1]);
            assert (!(word_at[1] || word_at[2]) || lag_real_q[0]);
            assert (!(word_at[3] || word_at[4]) || lag_real_q[1]);
            assert (!word_at[5] || lag_real_q[2]);
            assert (!(active_q && pass_cycles_q != 5'd31 && !lag_real_q[0]) || word_zero);

            // Trailing groups
            assert (!more_q || trailing_q == '0);
            assert (!(active_q && !more_q) || trailing_q == 3'd1 || trailing_q == 3'd2);
            assert (!(active_q && !more_q) || lag_real_q[0] == (trailing_q == 3'd1 && !slot_q));
            assert (!(active_q && !more_q && trailing_q == 3'd2) || lag_real_q[1] == !slot_q);
            assert (!(active_q && !more_q && trailing_q == 3'd1) || lag_real_q[1]);

            // Mutant against the RTL
            assert (!(active_q && pass_cycles_q <= 5'd1)
                    || mutant_command_param_q == command_param_q);
            assert (!(active_q && pass_cycles_q <= 5'd2)
                    || mutant_previous_param_q == previous_param_q);
            assert (!(mutant_lag_q[2] && !lag_real_q[2])
                    || word_at[4:1] != '0
                    || (group_start && real_now));
            assert (!(mutant_lag_q[1] && !lag_real_q[1])
                    || word_at[2:1] != '0
                    || (group_start && real_now));
            assert (!lag_real_q[1] || mutant_lag_q[1]);
            assert (!lag_real_q[2] || mutant_lag_q[2] || (active_q && pass_cycles_q == 5'd0));
            assert (mutant_lag_q[1] == lag_real_q[1] || (active_q && pass_cycles_q <= 5'd6));
            assert (mutant_lag_q[2] == lag_real_q[2] || (active_q && pass_cycles_q <= 5'd8));
            assert (!command_param_q || mutant_command_param_q);
            assert (!previous_param_q || mutant_previous_param_q);
            assert (mutant_command_param_q == command_param_q
                    || (active_q && pass_cycles_q <= 5'd8));
            assert (mutant_previous_param_q == previous_param_q
                    || (active_q && pass_cycles_q <= 5'd9));
            assert (mutant_command_enable_q == command_enable_q
                    || (active_q && pass_cycles_q <= 5'd8));
            assert (mutant_previous_enable_q == previous_enable_q
                    || (active_q && pass_cycles_q <= 5'd9));

            // Scale and bias reads
            assert (!(active_q && pass_cycles_q <= 5'd3) || !stale_scale_q);
            assert (!stale_scale_q || word_at[7:1] != '0);
            assert (!(mutant_previous_param_q && !previous_param_q) || word_at[6:1] != '0);
            assert (!(mutant_command_param_q && !command_param_q) || word_at[5:1] != '0);
            assert (!word_at[6] || (command_param_q && mutant_command_param_q));
            assert (!word_at[7] || (previous_param_q && mutant_previous_param_q));
            assert (!word_at[8]
                    || (!previous_param_q && !mutant_previous_param_q && !stale_scale_q));
            assert (!word_at[9] || !stale_scale_q);
            assert (!active_q || !command_param_q || !slot_q);
            assert (!active_q || !mutant_command_param_q || !slot_q);
            assert (!active_q || !previous_param_q || slot_q);
            assert (!active_q || !mutant_previous_param_q || slot_q);
            assert (active_q || !command_param_q || word_at[6]);
            assert (active_q || !previous_param_q || word_at[7]);
            assert (active_q || !mutant_command_param_q || word_at[6]);
            assert (active_q || !mutant_previous_param_q || word_at[7]);
`endif
`endif
        end
    end

endmodule

bind tpe_norm tpe_norm_lag_hold u_lag_hold (
    .clk               (clk),
    .rst               (rst),
    .running_q         (running_q),
    .start_pending_q   (start_pending_q),
    .start_fire        (start_fire),
    .advance           (advance),
    .skid_valid_q      (skid_valid_q),
    .active_q          (active_q),
    .slot_q            (slot_q),
    .group_start       (group_start),
    .real_now          (real_now),
    .next_result       (next_result),
    .lag_real_q        (lag_real_q),
    .more_q            (more_q),
    .trailing_q        (trailing_q),
    .token_q           (token_q),
    .word_q            (word_q),
    .command_enable_q  (command_enable_q),
    .command_param_q   (command_param_q),
    .command_result_q  (command_result_q),
    .previous_enable_q (previous_enable_q),
    .previous_param_q  (previous_param_q),
    .previous_result_q (previous_result_q),
    .entry_q           (entry_q),
    .second_q          (second_q),
    .lane_valid        ({l8_valid_q, l7_valid_q, l6_valid_q, l5_valid_q,
                         l4_valid_q, l3_valid_q, l2_valid_q, l1_valid_q}),
    .lane_half         ({l8_half_q, l7_half_q, l6_half_q, l5_half_q,
                         l4_half_q, l3_half_q, l2_half_q, l1_half_q})
);
`endif
