// Ungated reference for the gating miter: tpe_norm of 9ce4835, renamed tpe_norm_ungated
// Normalization pass and token stream master. Each output word (eight channels
// of a token) is read back as the result words of the passes that hold its
// channels, and its scale and bias words follow a few words later, in time for
// the lanes. A small sequential unit works out R and j of the next token from
// its sums while four lanes compute c, u and out of the current one. The whole
// pipeline holds while the output skid register is full, and the SRAMs then
// repeat the read whose data the capture registers wait for.
module tpe_norm_ungated #(
    parameter int NCOL = 4
) (
    input  logic               clk,
    input  logic               rst,

    // From the drain
    input  logic [31:0]        row_eps,
    input  logic               norm_arm,
    input  logic               norm_start,
    output logic               norm_busy,
    input  logic [23:0]        stats_sum,
    input  logic [37:0]        stats_squares,
    output logic               stats_rotate,
    output logic               read_enable,
    output logic [7:0]         read_address0,
    output logic [7:0]         read_address1,
    input  logic [1:0][127:0]  read_data,

    // Token stream
    output logic               tok_tvalid,
    input  logic               tok_tready,
    output logic [63:0]        tok_tdata,
    output logic               tok_tlast,
    output logic               row_done
);

    localparam int WORDS   = (14 * NCOL + 7) / 8;
    localparam bit ALIGNED = (8 % NCOL) == 0;

    // Passes of one parity that one output word (eight channels) can touch
    function automatic int passes_per_sram();
        int most;
        most = 1;
        for (int w = 0; w < 24; w++) begin
            for (int b = 0; b < 2; b++) begin
                int count;
                count = 0;
                for (int q = (8 * w) / NCOL; q <= (8 * w + 7) / NCOL; q++) begin
                    if (q % 2 == b) begin
                        count++;
                    end
                end
                if (count > most) begin
                    most = count;
                end
            end
        end
        return most;
    endfunction

    // Two words per pass when a token's values can straddle a word boundary
    function automatic int words_per_pass();
        int most;
        most = 1;
        for (int p = 0; p < 14; p++) begin
            if ((NCOL * p) % 8 + NCOL > 8) begin
                most = 2;
            end
        end
        return most;
    endfunction

    localparam int HALVES = words_per_pass();
    localparam int STEPS  = passes_per_sram() * HALVES;

    // Half 0 of a word enters the lanes in cycle t + STEPS + 1 of its group and
    // uses gamma GAMMA_DELAY cycles later. We look for a group length, a slot
    // for the scale and bias read and a lag in groups that put the scale and
    // bias capture register on word g for both halves.
    localparam int GAMMA_DELAY = 5;

    function automatic int schedule(input int field);
        for (int length = STEPS + 1; length <= STEPS + 8; length++) begin
            for (int slot = STEPS; slot < length; slot++) begin
                for (int lag = 0; lag < 8; lag++) begin
                    if ((lag * length + slot + 2 <= STEPS + 1 + GAMMA_DELAY)
                        && (STEPS + GAMMA_DELAY + 2 <= (lag + 1) * length + slot + 1)) begin
                        return (field == 0) ? length : (field == 1) ? slot : lag;
                    end
                end
            end
        end
        return 0;
    endfunction

    localparam int GROUP      = schedule(0);
    localparam int PARAM_SLOT = schedule(1);
    localparam int PARAM_LAG  = schedule(2);

    localparam int SLOT_BITS = $clog2(GROUP);
    localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;
    // (NCOL p) mod 8 is a multiple of gcd(NCOL, 8), so we keep only the rest.
    localparam int LANE_SHIFT = (NCOL % 4 == 0) ? 2 : (NCOL % 2 == 0) ? 1 : 0;
    localparam int LANE_BITS  = 3 - LANE_SHIFT;

    logic advance;

    // Pass control
    logic        busy_q;
    logic        start_pending_q;
    logic        running_q;
    logic [31:0] eps_q;
    logic        start_fire;

    // Issue sequencer
    logic                   active_q;
    logic [SLOT_BITS-1:0]   slot_q;
    logic [3:0]             token_q;
    logic [4:0]             word_q;
    logic                   more_q;
    logic [2:0]             trailing_q;
    logic [PARAM_LAG:0]     lag_real_q;
    logic [PARAM_LAG:0][4:0] lag_word_q;

    logic                   group_start;
    logic                   group_end;
    logic                   real_now;
    logic                   last_word;

    // Issue command (F0) and the command whose data is on read_data (F1)
    logic                   command_enable_q;
    logic [7:0]             command_address0_q;
    logic                   command_result_q;
    logic                   command_param_q;
    logic [LANE_BITS-1:0]   command_lane_q;
    logic                   command_first_q;
    logic                   command_tlast_q;
    logic                   command_row_last_q;

    logic                   previous_enable_q;
    logic [7:0]             previous_address0_q;
    logic                   previous_result_q;
    logic                   previous_param_q;
    logic [LANE_BITS-1:0]   previous_lane_q;
    logic                   previous_first_q;
    logic                   previous_tlast_q;
    logic                   previous_row_last_q;

    logic [STEP_BITS-1:0]   previous_step;
    logic [4:0]             previous_word;
    logic [7:0]             command_address1;
    logic [7:0]             previous_address1;
    logic                   previous_done;

    logic                   next_enable;
    logic [7:0]             next_address0;
    logic                   next_result;
    logic                   next_param;
    logic [7:0]             first_pass;
    logic [7:0]             token_offset;

    // Captured word
    logic [7:0][15:0]       z_q;
    logic [7:0][15:0]       gamma_q;
    logic [7:0][15:0]       beta_q;
    logic                   entry_q;
    logic                   entry_tlast_q;
    logic                   entry_row_last_q;
    logic                   second_q;
    logic                   second_tlast_q;
    logic                   second_row_last_q;

    // Token parameters
    logic                   ready_valid_q;
    logic [24:0]            ready_neg_sum_q;
    logic [14:0]            ready_rsqrt_q;
    logic [4:0]             ready_shift_q;
    logic [24:0]            token_neg_sum_q;
    logic [14:0]            token_rsqrt_q;
    logic [4:0]             token_shift_q;
    logic                   token_load;

    // Lanes
    logic                   l1_valid_q;
    logic                   l1_half_q;
    logic                   l1_tlast_q;
    logic                   l1_row_last_q;
    logic [14:0]            l1_rsqrt_q;
    logic [4:0]             l1_shift_q;
    logic [3:0][18:0]       l1_c_high_q;
    logic [5:0]             l1_c_low_q;

    logic                   l2_valid_q;
    logic                   l2_half_q;
    logic                   l2_tlast_q;
    logic                   l2_row_last_q;
    logic [4:0]             l2_shift_q;
    logic [3:0][32:0]       l2_low_q;
    logic [3:0][32:0]       l2_high_q;

    logic                   l3_valid_q;
    logic                   l3_half_q;
    logic                   l3_tlast_q;
    logic                   l3_row_last_q;
    logic [4:0]             l3_shift_q;
    logic [3:0][40:0]       l3_product_q;

    logic                   l4_valid_q;
    logic                   l4_half_q;
    logic                   l4_tlast_q;
    logic                   l4_row_last_q;
    logic [3:0][16:0]       l4_quotient_q;
    logic [3:0]             l4_guard_q;
    logic [3:0]             l4_sticky_q;

    logic                   l5_valid_q;
    logic                   l5_half_q;
    logic                   l5_tlast_q;
    logic                   l5_row_last_q;
    logic [3:0][16:0]       l5_u_q;

    logic                   l6_valid_q;
    logic                   l6_half_q;
    logic                   l6_tlast_q;
    logic                   l6_row_last_q;
    logic [3:0][24:0]       l6_low_q;
    logic [3:0][24:0]       l6_high_q;
    logic [3:0][15:0]       l6_beta_q;

    logic                   l7_valid_q;
    logic                   l7_half_q;
    logic                   l7_tlast_q;
    logic                   l7_row_last_q;
    logic [3:0][33:0]       l7_sum_q;

    logic                   l8_valid_q;
    logic                   l8_half_q;
    logic                   l8_tlast_q;
    logic                   l8_row_last_q;
    logic [3:0][7:0]        l8_out_q;
    logic [31:0]            low_half_q;

    // Output register and skid
    logic                   out_valid_q;
    logic [63:0]            out_data_q;
    logic                   out_tlast_q;
    logic                   out_row_last_q;
    logic                   skid_valid_q;
    logic [63:0]            skid_data_q;
    logic                   skid_tlast_q;
    logic                   skid_row_last_q;
    logic                   row_done_q;
    logic                   push;
    logic                   out_free;

    // Setup unit
    typedef enum logic [2:0] {
        SETUP_IDLE,
        SETUP_LOAD,
        SETUP_SCALE,
        SETUP_EPS,
        SETUP_SQUARE,
        SETUP_LEAD,
        SETUP_MANTISSA,
        SETUP_TABLE
    } setup_state_t;

    setup_state_t           setup_state_q;
    logic [3:0]             setup_token_q;
    logic [4:0]             setup_count_q;
    logic [23:0]            setup_sum_q;
    logic [37:0]            setup_squares_q;
    logic [47:0]            setup_d_q;
    logic [47:0]            setup_multiplicand_q;
    logic [23:0]            setup_multiplier_q;
    logic [4:0]             setup_half_q;
    logic [7:0]             setup_mantissa_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]            table_value;
    /* verilator lint_on UNUSEDSIGNAL */

    // Everything from the issue command to the output holds together.
    assign advance = ~skid_valid_q;

    // Pass start and busy
    assign start_fire = start_pending_q & ~active_q & advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q          <= 1'b0;
            start_pending_q <= 1'b0;
            running_q       <= 1'b0;
        end else begin
            if (norm_arm) begin
                busy_q <= 1'b1;
            end else if (running_q & ~active_q & ~command_enable_q & ~previous_enable_q) begin
                busy_q <= 1'b0;
            end
            if (norm_start) begin
                start_pending_q <= 1'b1;
            end else if (start_fire) begin
                start_pending_q <= 1'b0;
            end
            if (start_fire) begin
                running_q <= 1'b1;
            end else if (~active_q & ~command_enable_q & ~previous_enable_q) begin
                running_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            eps_q <= '0;
        end else if (norm_start) begin
            eps_q <= row_eps;
        end
    end

    assign norm_busy = busy_q;

    // Issue sequencer: groups of GROUP slots, result reads in the first STEPS
    // slots and the scale and bias read of the word PARAM_LAG groups back in
    // PARAM_SLOT. A group is a bubble while the next token's R is not ready.
    assign group_start = active_q & (slot_q == '0);
    assign group_end   = active_q & (slot_q == SLOT_BITS'(GROUP - 1));
    assign real_now    = more_q & ((word_q != 5'd0) | ready_valid_q);
    assign last_word   = (token_q == 4'd13) & (word_q == 5'd23);

    always_ff @(posedge clk) begin
        if (rst) begin
            active_q     <= 1'b0;
            slot_q       <= '0;
            token_q      <= '0;
            word_q       <= '0;
            more_q       <= 1'b0;
            trailing_q   <= '0;
            lag_real_q   <= '0;
        end else if (advance) begin
            if (start_fire) begin
                active_q   <= 1'b1;
                more_q     <= 1'b1;
                token_q    <= '0;
                word_q     <= '0;
                slot_q     <= '0;
                trailing_q <= '0;
            end else if (active_q) begin
                slot_q <= group_end ? '0 : slot_q + 1'b1;
            end
            if (group_start) begin
                lag_real_q[0] <= real_now;
                for (int i = 1; i <= PARAM_LAG; i++) begin
                    lag_real_q[i] <= lag_real_q[i-1];
                end
            end
            if (group_end) begin
                if (lag_real_q[0]) begin
                    if (last_word) begin
                        more_q <= 1'b0;
                    end
                    if (word_q == 5'd23) begin
                        word_q  <= '0;
                        token_q <= token_q + 4'd1;
                    end else begin
                        word_q <= word_q + 5'd1;
                    end
                end
                // After the last word, PARAM_LAG groups still read scale and bias.
                if (~more_q | (lag_real_q[0] & last_word)) begin
                    if (trailing_q == 3'(PARAM_LAG)) begin
                        active_q   <= 1'b0;
                        trailing_q <= '0;
                    end else begin
                        trailing_q <= trailing_q + 3'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & group_start) begin
            lag_word_q[0] <= word_q;
            for (int i = 1; i <= PARAM_LAG; i++) begin
                lag_word_q[i] <= lag_word_q[i-1];
            end
        end
    end

    // Read command for this slot. Result words of the passes of one parity
    // that hold channel 8 w onwards, or scale (SRAM 0) and bias (SRAM 1).
    assign first_pass   = {word_q, 3'b000} / 8'(NCOL);
    assign token_offset = (8'(NCOL) * {4'd0, token_q}) >> 3;

    always_comb begin
        int         step;
        logic [7:0] pair_even;
        step      = int'(slot_q);
        pair_even = (first_pass + 8'd1) >> 1;

        next_result   = (step < STEPS) & (group_start ? real_now : lag_real_q[0]);
        next_param    = (step == PARAM_SLOT) & lag_real_q[PARAM_LAG];
        next_enable   = next_result | next_param;
        next_address0 = {3'b111, lag_word_q[PARAM_LAG]};
        if (next_result) begin
            next_address0 = 8'(WORDS) * (pair_even + 8'(step / HALVES)) + token_offset
                          + 8'(step % HALVES);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            command_enable_q  <= 1'b0;
            command_result_q  <= 1'b0;
            command_param_q   <= 1'b0;
            previous_enable_q <= 1'b0;
            previous_result_q <= 1'b0;
            previous_param_q  <= 1'b0;
        end else if (advance) begin
            command_enable_q  <= active_q & next_enable;
            command_result_q  <= active_q & next_result;
            command_param_q   <= active_q & next_param;
            previous_enable_q <= command_enable_q;
            previous_result_q <= command_result_q;
            previous_param_q  <= command_param_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            command_address0_q   <= next_address0;
            command_lane_q       <= LANE_BITS'((NCOL * token_q) % 8 >> LANE_SHIFT);
            command_first_q      <= word_q == 5'd0;
            command_tlast_q      <= word_q == 5'd23;
            command_row_last_q   <= last_word;
            previous_address0_q  <= command_address0_q;
            previous_lane_q      <= command_lane_q;
            previous_first_q     <= command_first_q;
            previous_tlast_q     <= command_tlast_q;
            previous_row_last_q  <= command_row_last_q;
        end
    end

    // Step, word and second address registers exist only where the column
    // count needs them. With one step every result read ends its word, and
    // where NCOL divides 8 both SRAMs read the same address.
    if (STEPS > 1) begin : g_step
        logic [STEP_BITS-1:0] command_step_q;
        logic [STEP_BITS-1:0] previous_step_q;
        logic                 command_done_q;
        logic                 previous_done_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                command_done_q  <= 1'b0;
                previous_done_q <= 1'b0;
            end else if (advance) begin
                command_done_q  <= active_q & next_result & (int'(slot_q) == STEPS - 1);
                previous_done_q <= command_done_q;
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                command_step_q  <= STEP_BITS'(slot_q);
                previous_step_q <= command_step_q;
            end
        end

        assign previous_step = previous_step_q;
        assign previous_done = previous_done_q;
    end else begin : g_one_step
        assign previous_step = '0;
        assign previous_done = previous_result_q;
    end

    if (!ALIGNED) begin : g_word
        logic [4:0] command_word_q;
        logic [4:0] previous_word_q;
        logic [7:0] command_address1_q;
        logic [7:0] previous_address1_q;
        logic [7:0] next_address1;

        always_comb begin
            int step;
            step          = int'(slot_q);
            next_address1 = {3'b111, lag_word_q[PARAM_LAG]};
            if (next_result) begin
                next_address1 = 8'(WORDS) * ((first_pass >> 1) + 8'(step / HALVES)) + token_offset
                              + 8'(step % HALVES);
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                command_word_q      <= word_q;
                previous_word_q     <= command_word_q;
                command_address1_q  <= next_address1;
                previous_address1_q <= command_address1_q;
            end
        end

        assign previous_word     = previous_word_q;
        assign command_address1  = command_address1_q;
        assign previous_address1 = previous_address1_q;
    end else begin : g_aligned
        assign previous_word     = '0;
        assign command_address1  = command_address0_q;
        assign previous_address1 = previous_address0_q;
    end

    // While the pipeline holds, the SRAMs repeat the read that the capture
    // registers wait for, so its data is still there when we go on.
    assign read_enable   = advance ? command_enable_q : previous_enable_q;
    assign read_address0 = advance ? command_address0_q : previous_address0_q;
    assign read_address1 = advance ? command_address1 : previous_address1;

    // Capture: slot s of the word is channel 8 w + s, column k of pass q
    always_ff @(posedge clk) begin
        if (advance & previous_result_q) begin
            for (int s = 0; s < 8; s++) begin
                logic [7:0] first_value;
                logic [7:0] first_column;
                logic [7:0] offset;
                logic [7:0] pass_offset;
                logic [3:0] column;
                logic       sram;
                logic [3:0] value;
                int         step;
                first_value  = ALIGNED ? 8'd0 : {previous_word, 3'b000};
                first_column = first_value % 8'(NCOL);
                offset       = first_column + 8'(s);
                pass_offset  = offset / 8'(NCOL);
                column       = 4'(offset % 8'(NCOL));
                sram         = 1'(first_value / 8'(NCOL)) ^ pass_offset[0];
                value        = (4'(previous_lane_q) << LANE_SHIFT) + column;
                step         = int'(pass_offset[7:1]) * HALVES + int'(value[3]);
                if (step == int'(previous_step)) begin
                    z_q[s] <= read_data[sram][16*value[2:0] +: 16];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & previous_param_q) begin
            gamma_q <= read_data[0];
            beta_q  <= read_data[1];
        end
    end

    // Word entry: half 0 in the cycle after the last result capture, half 1 next
    always_ff @(posedge clk) begin
        if (rst) begin
            entry_q  <= 1'b0;
            second_q <= 1'b0;
        end else if (advance) begin
            entry_q  <= previous_done;
            second_q <= entry_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            entry_tlast_q     <= previous_tlast_q;
            entry_row_last_q  <= previous_row_last_q;
            second_tlast_q    <= entry_tlast_q;
            second_row_last_q <= entry_row_last_q;
        end
    end

    // The first word of a token takes the token's parameters one cycle
    // before its half 0 needs them.
    assign token_load = advance & previous_done & previous_first_q;

    always_ff @(posedge clk) begin
        if (token_load) begin
            token_neg_sum_q <= ready_neg_sum_q;
            token_rsqrt_q   <= ready_rsqrt_q;
            token_shift_q   <= ready_shift_q;
        end
    end

    // L1: c = 192 z - S1. The low six bits of 192 z are zero, so c[5:0] is
    // the same in every lane and is kept once.
    always_ff @(posedge clk) begin
        if (rst) begin
            l1_valid_q <= 1'b0;
        end else if (advance) begin
            l1_valid_q <= entry_q | second_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            l1_half_q     <= second_q;
            l1_tlast_q    <= second_tlast_q;
            l1_row_last_q <= second_row_last_q;
            l1_rsqrt_q    <= token_rsqrt_q;
            l1_shift_q    <= token_shift_q;
            l1_c_low_q    <= token_neg_sum_q[5:0];
            for (int i = 0; i < 4; i++) begin
                logic signed [18:0] z;
                z = 19'($signed(second_q ? z_q[4+i] : z_q[i]));
                l1_c_high_q[i] <= z + (z <<< 1) + $signed(token_neg_sum_q[24:6]);
            end
        end
    end

    // L2 and L3: c R, in two 8-bit halves of R. R lies in 16416 .. 32768, so
    // bit 15 is the inverse of bit 14 and is not stored.
    always_ff @(posedge clk) begin
        if (rst) begin
            l2_valid_q <= 1'b0;
            l3_valid_q <= 1'b0;
        end else if (advance) begin
            l2_valid_q <= l1_valid_q;
            l3_valid_q <= l2_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            l2_half_q     <= l1_half_q;
            l2_tlast_q    <= l1_tlast_q;
            l2_row_last_q <= l1_row_last_q;
            l2_shift_q    <= l1_shift_q;
            for (int i = 0; i < 4; i++) begin
                logic signed [24:0] c;
                c = {l1_c_high_q[i], l1_c_low_q};
                l2_low_q[i]  <= c * $signed({1'b0, l1_rsqrt_q[7:0]});
                l2_high_q[i] <= c * $signed({1'b0, ~l1_rsqrt_q[14], l1_rsqrt_q[14:8]});
            end
            l3_half_q     <= l2_half_q;
            l3_tlast_q    <= l2_tlast_q;
            l3_row_last_q <= l2_row_last_q;
            l3_shift_q    <= l2_shift_q;
            for (int i = 0; i < 4; i++) begin
                l3_product_q[i] <= 41'($signed(l2_low_q[i])) + (41'($signed(l2_high_q[i])) <<< 8);
            end
        end
    end

    // L4 and L5: u = rhe(c R, j + 3)
    always_ff @(posedge clk) begin
        if (rst) begin
            l4_valid_q <= 1'b0;
            l5_valid_q <= 1'b0;
        end else if (advance) begin
            l4_valid_q <= l3_valid_q;
            l5_valid_q <= l4_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            l4_half_q     <= l3_half_q;
            l4_tlast_q    <= l3_tlast_q;
            l4_row_last_q <= l3_row_last_q;
            for (int i = 0; i < 4; i++) begin
                logic [40:0] below;
                below = ~({41{1'b1}} << l3_shift_q);
                l4_quotient_q[i] <= 17'($signed(l3_product_q[i]) >>> l3_shift_q);
                l4_guard_q[i]    <= |(l3_product_q[i] & (below ^ (below >> 1)));
                l4_sticky_q[i]   <= |(l3_product_q[i] & (below >> 1));
            end
            l5_half_q     <= l4_half_q;
            l5_tlast_q    <= l4_tlast_q;
            l5_row_last_q <= l4_row_last_q;
            for (int i = 0; i < 4; i++) begin
                logic up;
                up = l4_guard_q[i] & (l4_sticky_q[i] | l4_quotient_q[i][0]);
                l5_u_q[i] <= l4_quotient_q[i] + 17'(up);
            end
        end
    end

    // L6 and L7: u gamma + beta 2^12, gamma in two 8-bit halves
    always_ff @(posedge clk) begin
        if (rst) begin
            l6_valid_q <= 1'b0;
            l7_valid_q <= 1'b0;
        end else if (advance) begin
            l6_valid_q <= l5_valid_q;
            l7_valid_q <= l6_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            l6_half_q     <= l5_half_q;
            l6_tlast_q    <= l5_tlast_q;
            l6_row_last_q <= l5_row_last_q;
            for (int i = 0; i < 4; i++) begin
                logic [15:0] gamma;
                gamma = l5_half_q ? gamma_q[4+i] : gamma_q[i];
                l6_low_q[i]  <= $signed(l5_u_q[i]) * $signed({1'b0, gamma[7:0]});
                l6_high_q[i] <= $signed(l5_u_q[i]) * $signed(gamma[15:8]);
                l6_beta_q[i] <= l5_half_q ? beta_q[4+i] : beta_q[i];
            end
            l7_half_q     <= l6_half_q;
            l7_tlast_q    <= l6_tlast_q;
            l7_row_last_q <= l6_row_last_q;
            for (int i = 0; i < 4; i++) begin
                l7_sum_q[i] <= 34'($signed(l6_low_q[i])) + (34'($signed(l6_high_q[i])) <<< 8)
                             + (34'($signed(l6_beta_q[i])) <<< 12);
            end
        end
    end

    // L8: out = sat8(rhe(sum, 20))
    always_ff @(posedge clk) begin
        if (rst) begin
            l8_valid_q <= 1'b0;
        end else if (advance) begin
            l8_valid_q <= l7_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            l8_half_q     <= l7_half_q;
            l8_tlast_q    <= l7_tlast_q;
            l8_row_last_q <= l7_row_last_q;
            for (int i = 0; i < 4; i++) begin
                logic [13:0] quotient;
                logic        up;
                logic [14:0] rounded;
                quotient = l7_sum_q[i][33:20];
                up       = l7_sum_q[i][19] & ((|l7_sum_q[i][18:0]) | quotient[0]);
                rounded  = {quotient[13], quotient} + 15'(up);
                if ($signed(rounded) > 15'sd127) begin
                    l8_out_q[i] <= 8'h7F;
                end else if ($signed(rounded) < -15'sd128) begin
                    l8_out_q[i] <= 8'h80;
                end else begin
                    l8_out_q[i] <= rounded[7:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & l8_valid_q & ~l8_half_q) begin
            low_half_q <= l8_out_q;
        end
    end

    // Output register with one skid word behind it
    assign push     = advance & l8_valid_q & l8_half_q;
    assign out_free = ~out_valid_q | tok_tready;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
            row_done_q   <= 1'b0;
        end else begin
            row_done_q <= out_valid_q & tok_tready & out_row_last_q;
            if (out_free) begin
                out_valid_q  <= skid_valid_q | push;
                skid_valid_q <= 1'b0;
            end else if (push) begin
                skid_valid_q <= 1'b1;
            end
        end
    end

    // The port registers reset too, so tok_* are known from the reset on.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_data_q     <= '0;
            out_tlast_q    <= 1'b0;
            out_row_last_q <= 1'b0;
        end else if (out_free & (skid_valid_q | push)) begin
            if (skid_valid_q) begin
                out_data_q     <= skid_data_q;
                out_tlast_q    <= skid_tlast_q;
                out_row_last_q <= skid_row_last_q;
            end else begin
                out_data_q     <= {l8_out_q, low_half_q};
                out_tlast_q    <= l8_tlast_q;
                out_row_last_q <= l8_row_last_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push & ~out_free) begin
            skid_data_q     <= {l8_out_q, low_half_q};
            skid_tlast_q    <= l8_tlast_q;
            skid_row_last_q <= l8_row_last_q;
        end
    end

    assign tok_tvalid = out_valid_q;
    assign tok_tdata  = out_data_q;
    assign tok_tlast  = out_tlast_q;
    assign row_done   = row_done_q;

    // Setup unit: D = 192 S2 + EPS - S1^2, then j, t and R. S1^2 is taken
    // off the accumulator one bit of |S1| per cycle.
    assign stats_rotate = setup_state_q == SETUP_LOAD;

    tpe_rsqrt_table u_rsqrt_table (
        .index (setup_mantissa_q),
        .value (table_value)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            setup_state_q <= SETUP_IDLE;
            setup_token_q <= '0;
            setup_count_q <= '0;
            ready_valid_q <= 1'b0;
        end else begin
            if (token_load) begin
                ready_valid_q <= 1'b0;
            end
            case (setup_state_q)
                SETUP_IDLE: begin
                    if (start_fire) begin
                        setup_token_q <= '0;
                        setup_state_q <= SETUP_LOAD;
                    end else if (~ready_valid_q & (setup_token_q != 4'd13) & running_q) begin
                        setup_token_q <= setup_token_q + 4'd1;
                        setup_state_q <= SETUP_LOAD;
                    end
                end
                SETUP_LOAD: begin
                    setup_state_q <= SETUP_SCALE;
                end
                SETUP_SCALE: begin
                    setup_state_q <= SETUP_EPS;
                end
                SETUP_EPS: begin
                    setup_count_q <= '0;
                    setup_state_q <= SETUP_SQUARE;
                end
                SETUP_SQUARE: begin
                    setup_count_q <= setup_count_q + 5'd1;
                    if (setup_count_q == 5'd23) begin
                        setup_state_q <= SETUP_LEAD;
                    end
                end
                SETUP_LEAD: begin
                    setup_state_q <= SETUP_MANTISSA;
                end
                SETUP_MANTISSA: begin
                    setup_state_q <= SETUP_TABLE;
                end
                default: begin
                    ready_valid_q <= 1'b1;
                    setup_state_q <= SETUP_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (setup_state_q)
            SETUP_LOAD: begin
                setup_sum_q     <= stats_sum;
                setup_squares_q <= stats_squares;
            end
            SETUP_SCALE: begin
                setup_d_q          <= {3'd0, setup_squares_q, 7'd0} + {4'd0, setup_squares_q, 6'd0};
                setup_multiplier_q   <= setup_sum_q[23] ? 24'(-setup_sum_q) : setup_sum_q;
                ready_neg_sum_q      <= -{setup_sum_q[23], setup_sum_q};
            end
            SETUP_EPS: begin
                setup_d_q          <= setup_d_q + {16'd0, eps_q};
                setup_multiplicand_q <= {24'd0, setup_multiplier_q};
            end
            SETUP_SQUARE: begin
                if (setup_multiplier_q[0]) begin
                    setup_d_q <= setup_d_q - setup_multiplicand_q;
                end
                setup_multiplicand_q <= setup_multiplicand_q << 1;
                setup_multiplier_q   <= setup_multiplier_q >> 1;
            end
            SETUP_LEAD: begin
                logic [4:0] half;
                half = '0;
                for (int i = 2; i < 48; i++) begin
                    if (setup_d_q[i]) begin
                        half = 5'(i / 2);
                    end
                end
                // D = 0 is taken as 1, which has the same j and t.
                if (setup_d_q == '0) begin
                    setup_d_q <= 48'd1;
                end
                setup_half_q <= half;
            end
            SETUP_MANTISSA: begin
                setup_mantissa_q <= 8'({setup_d_q, 6'd0} >> {setup_half_q, 1'b0});
            end
            SETUP_TABLE: begin
                ready_rsqrt_q <= table_value[14:0];
                ready_shift_q <= setup_half_q + 5'd3;
            end
            default: begin
            end
        endcase
    end

endmodule
