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
