// Drain of the accumulator ring into the drain SRAMs. A window brings one token
// (NCOL accumulators) per cycle for 14 cycles. Each value is shifted, rounded
// half to even, saturated, added to its positional term and packed into W
// result words through a carry register, and the token's sum and sum of
// squares go into a 14-entry statistics ring. Results of pass p go to SRAM
// p mod 2, and its positional words are read from the other SRAM just before
// the tokens that need them. A value that saturation clipped raises drain_sat
// for a cycle, one cycle after the round stage or the positional add that clipped it.
module tpe_drain #(
    parameter int NCOL = 4
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    // Row configuration
    input  logic                pass0_start,
    input  logic [4:0]          working_shift,
    input  logic [31:0]         working_eps,
    output logic [31:0]         row_eps,

    // Drain window
    input  logic                drain_ahead,
    input  logic                drain_valid,
    input  logic [3:0]          drain_token,
    input  logic [5:0]          drain_pass,
    input  logic                drain_last,
    input  logic                drain_area,
    input  logic [NCOL*32-1:0]  drain_data,
    output logic                drain_sat,

    // Positional and norm words
    input  logic                pos_valid,
    output logic                pos_ready,
    input  logic [127:0]        pos_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]          pos_pass,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]          pos_index,
    input  logic                pos_area,
    input  logic                nrm_valid,
    output logic                nrm_ready,
    input  logic [127:0]        nrm_data,
    input  logic [5:0]          nrm_index,

    // Normalization
    output logic                norm_arm,
    output logic                norm_start,
    input  logic                norm_busy,
    output logic [23:0]         stats_sum,
    output logic [37:0]         stats_squares,
    input  logic                stats_rotate,
    input  logic                norm_read,
    input  logic [7:0]          norm_address0,
    input  logic [7:0]          norm_address1,
    output logic [1:0][127:0]   read_data
);

    localparam int PASSES    = (192 + NCOL - 1) / NCOL;
    localparam int WORDS     = (14 * NCOL + 7) / 8;
    localparam int LIVE_LAST = 192 - NCOL * (PASSES - 1);
    localparam int SUM_BITS  = 16 + $clog2(NCOL);

    // Window timing, counted from the drain_ahead cycle. The first drain_valid
    // comes at count 6, so token s is at count s + 6 on the input.
    localparam logic [4:0] COUNT_FIRST_READ = 5'd6;
    localparam logic [4:0] COUNT_TOKEN_READ = 5'd8;
    localparam logic [4:0] COUNT_LAST_READ  = 5'd20;
    localparam logic [4:0] COUNT_BUSY_FIRST = 5'd5;
    localparam logic [4:0] COUNT_BUSY_LAST  = 5'd24;
    localparam logic [4:0] COUNT_END        = 5'd26;

    // Tokens whose values end a word, so the next token needs the next
    // positional word: (NCOL s) mod 8 + NCOL >= 8.
    function automatic logic [15:0] crossing_mask();
        logic [15:0] mask;
        mask = '0;
        for (int s = 0; s < 14; s++) begin
            mask[s] = ((NCOL * s) % 8 + NCOL) >= 8;
        end
        return mask;
    endfunction

    localparam logic [15:0] CROSSING = crossing_mask();

    // Token 13 spills into one more word for some column counts (3 and 6).
    localparam bit FLUSH = ((NCOL * 13) % 8 + NCOL) > 8;

    // Row copies
    logic [4:0]                   row_shift_q;
    logic [31:0]                  row_eps_q;

    // Window state
    logic [4:0]                   count_q;
    logic [4:0]                   count_next;
    logic                         window_parity_q;
    logic                         window_last_q;
    logic                         window_first_q;
    logic                         window_area_q;
    logic [7:0]                   result_base_q;

    // Positional reads and the two-word window
    logic                         pos_read_q;
    logic                         pos_event_q;
    logic [3:0]                   pos_word_q;
    logic                         pos_capture_q;
    logic                         pos_shift_q;
    logic [127:0]                 pos_low_q;
    logic [127:0]                 pos_high_q;
    logic [3:0]                   pos_step;
    logic                         pos_event_next;
    logic [127:0]                 pos_read_data;

    // Pipeline
    logic                         in_valid_q;
    logic [3:0]                   in_token_q;
    logic [NCOL-1:0][31:0]        in_data_q;

    logic                         shift_valid_q;
    logic [3:0]                   shift_token_q;
    logic [NCOL-1:0][15:0]        shift_low_q;
    logic [NCOL-1:0]              shift_guard_q;
    logic [NCOL-1:0]              shift_sticky_q;
    logic [NCOL-1:0]              shift_positive_q;
    logic [NCOL-1:0]              shift_negative_q;
    logic [NCOL-1:0]              shift_sign_q;
    logic [NCOL-1:0]              shift_edge_q;

    logic                         round_valid_q;
    logic [3:0]                   round_token_q;
    logic [NCOL-1:0][15:0]        round_q;
    logic [NCOL-1:0]              live;
    logic [NCOL-1:0]              round_clip;
    logic [NCOL-1:0]              add_clip;
    logic [NCOL-1:0]              round_clip_q;
    logic [NCOL-1:0]              add_clip_q;
    logic [15:0][15:0]            aligned;

    logic                         z_valid_q;
    logic [3:0]                   z_token_q;
    logic [NCOL-1:0][15:0]        z_q;

    logic [127:0]                 carry_q;
    logic                         flush;
    logic [3:0]                   write_word_q;
    logic                         write_q;
    logic [7:0]                   write_address;
    logic [127:0]                 write_data_q;

    logic                         product_valid_q;
    logic [NCOL-1:0][13:0]        product_high_q;
    logic [NCOL-1:0][15:0]        product_cross_q;
    logic [NCOL-1:0][14:0]        product_low_q;
    logic [SUM_BITS-1:0]          product_sum_q;

    logic                         square_valid_q;
    logic [32:0]                  square_sum_q;
    logic [SUM_BITS-1:0]          square_value_sum_q;

    logic [13:0][23:0]            s1_ring_q;
    logic [13:0][37:0]            s2_ring_q;

    // Parameter writes
    logic                         ready_q;
    logic                         param_write_q;
    logic                         param_sram_q;
    logic [5:0]                   param_address_q;
    logic [127:0]                 param_data_q;
    logic                         pos_take;
    logic                         nrm_take;
    logic [4:0]                   nrm_word;

    logic                         norm_start_q;

    // Row copies, taken when pass 0 of a row starts
    always_ff @(posedge clk) begin
        if (rst) begin
            row_shift_q <= '0;
            row_eps_q   <= '0;
        end else if (pass0_start) begin
            row_shift_q <= working_shift;
            row_eps_q   <= working_eps;
        end
    end

    assign row_eps = row_eps_q;

    // Window counter and the drained pass, held for the whole window
    always_comb begin
        if (drain_ahead) begin
            count_next = 5'd1;
        end else if ((count_q == 5'd0) | (count_q == COUNT_END)) begin
            count_next = 5'd0;
        end else begin
            count_next = count_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count_q <= '0;
        end else begin
            count_q <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_parity_q <= 1'b0;
            window_last_q   <= 1'b0;
            window_first_q  <= 1'b0;
            window_area_q   <= 1'b0;
            result_base_q   <= '0;
        end else if (drain_ahead) begin
            window_parity_q <= drain_pass[0];
            window_last_q   <= drain_last;
            window_first_q  <= drain_pass == 6'd0;
            window_area_q   <= drain_area;
            result_base_q   <= 8'(WORDS * drain_pass[5:1]);
        end
    end

    assign norm_arm = drain_ahead & drain_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            norm_start_q <= 1'b0;
        end else begin
            norm_start_q <= window_last_q & (count_next == COUNT_END);
        end
    end

    assign norm_start = norm_start_q;

    // Positional read schedule: words 0 and 1 at counts 6 and 7, then the
    // next word two cycles before the token that first needs it reaches the add.
    assign pos_step       = 4'(count_next - COUNT_TOKEN_READ);
    assign pos_event_next = (count_next == COUNT_FIRST_READ)
                          | (count_next == COUNT_FIRST_READ + 5'd1)
                          | ((count_next >= COUNT_TOKEN_READ) & (count_next <= COUNT_LAST_READ)
                             & CROSSING[pos_step]);

    always_ff @(posedge clk) begin
        if (rst) begin
            pos_read_q    <= 1'b0;
            pos_event_q   <= 1'b0;
            pos_word_q    <= '0;
            pos_capture_q <= 1'b0;
            pos_shift_q   <= 1'b0;
        end else begin
            pos_event_q   <= pos_event_next;
            pos_read_q    <= pos_event_next & ((pos_word_q + 4'(pos_read_q)) < 4'(WORDS));
            pos_capture_q <= pos_read_q;
            pos_shift_q   <= pos_event_q;
            if (drain_ahead) begin
                pos_word_q <= '0;
            end else if (pos_read_q) begin
                pos_word_q <= pos_word_q + 4'd1;
            end
        end
    end

    // Positional words are in the SRAM that does not take this pass's results.
    assign pos_read_data = window_parity_q ? read_data[0] : read_data[1];

    always_ff @(posedge clk) begin
        if (pos_shift_q) begin
            pos_low_q <= pos_high_q;
            if (pos_capture_q) begin
                pos_high_q <= pos_read_data;
            end
        end
    end

    // Input registers
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= drain_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_token_q <= drain_token;
        in_data_q  <= drain_data;
    end

    // Shift right by SHIFT, keeping the guard and sticky bits and the range
    always_ff @(posedge clk) begin
        if (rst) begin
            shift_valid_q <= 1'b0;
        end else begin
            shift_valid_q <= in_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        shift_token_q <= in_token_q;
        for (int k = 0; k < NCOL; k++) begin
            logic [31:0] shifted;
            logic [31:0] below;
            shifted = $signed(in_data_q[k]) >>> row_shift_q;
            below   = ~(32'hFFFF_FFFF << row_shift_q);
            shift_low_q[k]      <= shifted[15:0];
            shift_guard_q[k]    <= |(in_data_q[k] & (below ^ (below >> 1)));
            shift_sticky_q[k]   <= |(in_data_q[k] & (below >> 1));
            shift_positive_q[k] <= shifted[31:15] == 17'h0_0000;
            shift_negative_q[k] <= shifted[31:15] == 17'h1_FFFF;
            shift_sign_q[k]     <= in_data_q[k][31];
            shift_edge_q[k]     <= shifted[31:16] == 16'hFFFF;
        end
    end

    // Round half to even and saturate to INT16
    always_ff @(posedge clk) begin
        if (rst) begin
            round_valid_q <= 1'b0;
        end else begin
            round_valid_q <= shift_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        round_token_q <= shift_token_q;
        for (int k = 0; k < NCOL; k++) begin
            logic up;
            up = shift_guard_q[k] & (shift_sticky_q[k] | shift_low_q[k][0]);
            if (shift_positive_q[k]) begin
                if ((shift_low_q[k] == 16'h7FFF) & up) begin
                    round_q[k] <= 16'h7FFF;
                end else begin
                    round_q[k] <= shift_low_q[k] + 16'(up);
                end
            end else if (shift_negative_q[k]) begin
                round_q[k] <= shift_low_q[k] + 16'(up);
            end else begin
                round_q[k] <= shift_sign_q[k] ? 16'h8000 : 16'h7FFF;
            end
        end
    end

    // Saturation status. A positive value clips where rounding carries into bit
    // 15. Below the range only -32769 rounded up is written exactly, as 0x8000.
    always_comb begin
        for (int k = 0; k < NCOL; k++) begin
            logic        up;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [15:0] rounded;
            /* verilator lint_on UNUSEDSIGNAL */
            up      = shift_guard_q[k] & (shift_sticky_q[k] | shift_low_q[k][0]);
            rounded = shift_low_q[k] + 16'(up);
            live[k] = ~(window_last_q & (k >= LIVE_LAST));
            if (shift_positive_q[k]) begin
                round_clip[k] = rounded[15];
            end else if (shift_negative_q[k]) begin
                round_clip[k] = 1'b0;
            end else begin
                round_clip[k] = ~(shift_edge_q[k] & rounded[15]);
            end
        end
    end

    always_comb begin
        logic [15:0][15:0] lanes;
        lanes   = {pos_high_q, pos_low_q};
        aligned = lanes >> (16 * 3'(round_token_q * 4'(NCOL)));
        for (int k = 0; k < NCOL; k++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [16:0] total;
            /* verilator lint_on UNUSEDSIGNAL */
            total = {round_q[k][15], round_q[k]} + {aligned[k][15], aligned[k]};
            add_clip[k] = total[16] != total[15];
        end
    end

    // Registers a column keep each clip apart from the OR of all columns, since
    // the add's overflow comes late in the cycle. The flags may see it a cycle later.
    always_ff @(posedge clk) begin
        round_clip_q <= {NCOL{shift_valid_q}} & live & round_clip;
        add_clip_q   <= {NCOL{round_valid_q}} & live & add_clip;
    end

    assign drain_sat = |{round_clip_q, add_clip_q};

    // Positional add with saturation. Columns past channel 191 in the last
    // pass are written as zero, which also keeps them out of the statistics.
    always_ff @(posedge clk) begin
        if (rst) begin
            z_valid_q <= 1'b0;
        end else begin
            z_valid_q <= round_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        z_token_q <= round_token_q;
        for (int k = 0; k < NCOL; k++) begin
            logic [16:0] total;
            total = {round_q[k][15], round_q[k]} + {aligned[k][15], aligned[k]};
            if (window_last_q & (k >= LIVE_LAST)) begin
                z_q[k] <= '0;
            end else if (total[16] != total[15]) begin
                z_q[k] <= total[16] ? 16'h8000 : 16'h7FFF;
            end else begin
                z_q[k] <= total[15:0];
            end
        end
    end

    // Packing: token s fills lanes (NCOL s) mod 8 onwards of the open word,
    // and the carry keeps what does not fit until the next token.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_q      <= 1'b0;
            write_word_q <= '0;
        end else begin
            if (z_valid_q) begin
                write_q <= CROSSING[z_token_q] | (z_token_q == 4'd13);
            end else begin
                write_q <= flush;
            end
            if (drain_ahead) begin
                write_word_q <= '0;
            end else if (write_q) begin
                write_word_q <= write_word_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [2:0]          offset;
        logic [15:0][15:0]   placed;
        logic [15:0][15:0]   merged;
        offset = 3'(z_token_q * 4'(NCOL));
        placed = '0;
        for (int k = 0; k < NCOL; k++) begin
            placed[k] = z_q[k];
        end
        placed = placed << (16 * offset);
        merged = placed | {128'd0, (z_token_q == 4'd0) ? 128'd0 : carry_q};
        if (z_valid_q) begin
            write_data_q <= merged[7:0];
            if (CROSSING[z_token_q]) begin
                carry_q <= merged[15:8];
            end else begin
                carry_q <= merged[7:0];
            end
        end else if (flush) begin
            write_data_q <= carry_q;
        end
    end

    if (FLUSH) begin : g_flush
        logic flush_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                flush_q <= 1'b0;
            end else begin
                flush_q <= z_valid_q & (z_token_q == 4'd13);
            end
        end

        assign flush = flush_q;
    end else begin : g_no_flush
        assign flush = 1'b0;
    end

    assign write_address = result_base_q + {4'd0, write_word_q};

    // Squares as (256 h + l)^2 = 65536 h^2 + 512 h l + l^2, with h signed.
    // Bit 1 of a square is always 0, so it is not stored.
    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= z_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        logic signed [SUM_BITS-1:0] total;
        total = '0;
        for (int k = 0; k < NCOL; k++) begin
            logic signed [7:0]  high;
            logic signed [8:0]  low;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [14:0]        high_square;
            logic [15:0]        low_square;
            /* verilator lint_on UNUSEDSIGNAL */
            logic signed [15:0] middle;
            high        = z_q[k][15:8];
            low         = {1'b0, z_q[k][7:0]};
            high_square = high * high;
            low_square  = z_q[k][7:0] * z_q[k][7:0];
            middle      = high * low;
            product_high_q[k]  <= {high_square[14:2], high_square[0]};
            product_cross_q[k] <= middle;
            product_low_q[k]   <= {low_square[15:2], low_square[0]};
            total = total + SUM_BITS'($signed(z_q[k]));
        end
        product_sum_q <= total;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            square_valid_q <= 1'b0;
        end else begin
            square_valid_q <= product_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        logic signed [33:0] total;
        total = '0;
        for (int k = 0; k < NCOL; k++) begin
            total = total + $signed({3'b000, product_high_q[k][13:1], 1'b0, product_high_q[k][0],
                                     product_low_q[k][14:1], 1'b0, product_low_q[k][0]})
                          + (34'($signed(product_cross_q[k])) <<< 9);
        end
        square_sum_q       <= total[32:0];
        square_value_sum_q <= product_sum_q;
    end

    // Statistics ring. Token s is at the head when its sums arrive, and the
    // normalization rotates it once per token to read it back.
    always_ff @(posedge clk) begin
        if (square_valid_q | stats_rotate) begin
            for (int e = 0; e < 13; e++) begin
                s1_ring_q[e] <= s1_ring_q[e+1];
                s2_ring_q[e] <= s2_ring_q[e+1];
            end
            if (square_valid_q) begin
                s1_ring_q[13] <= (window_first_q ? 24'd0 : s1_ring_q[0])
                               + 24'($signed(square_value_sum_q));
                s2_ring_q[13] <= (window_first_q ? 38'd0 : s2_ring_q[0])
                               + {5'd0, square_sum_q};
            end else begin
                s1_ring_q[13] <= s1_ring_q[0];
                s2_ring_q[13] <= s2_ring_q[0];
            end
        end
    end

    assign stats_sum     = s1_ring_q[0];
    assign stats_squares = s2_ring_q[0];

    // Positional and norm words wait while a window or the normalization pass
    // uses the SRAMs. A word taken in one cycle is written in the next.
    assign pos_take = pos_valid & ready_q;
    assign nrm_take = nrm_valid & ready_q;
    assign nrm_word = (nrm_index < 6'd24) ? nrm_index[4:0] : 5'(nrm_index - 6'd24);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q       <= 1'b0;
            param_write_q <= 1'b0;
        end else begin
            ready_q       <= ~norm_busy
                           & ~((count_next >= COUNT_BUSY_FIRST) & (count_next <= COUNT_BUSY_LAST));
            param_write_q <= pos_take | nrm_take;
        end
    end

    always_ff @(posedge clk) begin
        if (pos_take) begin
            param_sram_q    <= ~pos_pass[0];
            param_address_q <= {1'b0, pos_area, pos_index};
            param_data_q    <= pos_data;
        end else if (nrm_take) begin
            param_sram_q    <= nrm_index >= 6'd24;
            param_address_q <= {1'b1, nrm_word};
            param_data_q    <= nrm_data;
        end
    end

    assign pos_ready = ready_q;
    assign nrm_ready = ready_q;

    // Drain SRAMs
    for (genvar k = 0; k < 2; k++) begin : g_dsram
        logic         result_write;
        logic         pos_read;
        logic         param_write;
        logic         chip_enable;
        logic         write_enable;
        logic [7:0]   address;
        logic [127:0] write_data;

        assign result_write = write_q & (window_parity_q == 1'(k));
        assign pos_read     = pos_read_q & (window_parity_q != 1'(k));
        assign param_write  = param_write_q & (param_sram_q == 1'(k));
        assign chip_enable  = result_write | pos_read | norm_read | param_write;
        assign write_enable = result_write | param_write;
        assign write_data   = result_write ? write_data_q : param_data_q;

        always_comb begin
            if (norm_read) begin
                address = (k == 0) ? norm_address0 : norm_address1;
            end else if (result_write) begin
                address = write_address;
            end else if (pos_read) begin
                address = {3'b110, window_area_q, pos_word_q};
            end else begin
                address = {2'b11, param_address_q};
            end
        end

        tpe_sram u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce_in   (chip_enable),
            .we_in   (write_enable),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data[k])
        );
    end

endmodule
