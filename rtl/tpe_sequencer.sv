// Row, pass, tile and token sequencing. A tile is 14 back-to-back reads of the
// current frame's three banks, and the next one starts on the cycle after the
// last read once its weights sit in every column's shadow register. The first
// tile of a pass drains the ring if it holds an undrained pass, and after the
// row's last pass we issue 14 drain-only cycles and release the banks.
module tpe_sequencer #(
    parameter int NCOL = 4
) (
    input  logic       clk,
    input  logic       rst,

    input  logic       stripe_loaded,
    output logic       stripe_released,
    input  logic       weights_ready,
    input  logic       norm_busy,

    output logic [1:0] read_enable,
    output logic [7:0] read_address,
    output logic [1:0] read_channel,

    output logic       array_valid,
    output logic       array_first,
    output logic       array_drain,
    output logic       array_swap,

    output logic       pass0_start,
    output logic       drain_ahead,
    output logic [5:0] drain_pass,
    output logic       drain_last,
    output logic       drain_area
);

    localparam int PASSES = (192 + NCOL - 1) / NCOL;

    // Issue stage (cycle 0)
    logic       busy_q;
    logic [3:0] token_q;
    logic [1:0] read_enable_q;
    logic [7:0] read_address_q;
    logic [1:0] read_channel_q;
    logic       first_q;
    logic       drain_q;
    logic       swap_q;
    logic       pass0_start_q;
    logic [1:0] drain_ahead_q;

    // Next tile to start
    logic       tile_frame_q;
    logic [3:0] tile_line_q;
    logic [1:0] tile_channel_q;
    logic [5:0] tile_pass_q;
    logic       tile_parity_q;

    // Ring state and drain window
    logic       undrained_q;
    logic [5:0] drain_pass_q;
    logic       drain_last_q;
    logic       drain_area_q;

    // Cycles 1 and 2
    logic [2:1] valid_pipe_q;
    logic [2:1] first_pipe_q;
    logic [2:1] drain_pipe_q;
    logic [2:1] swap_pipe_q;

    logic       last_token;
    logic       free;
    logic       first_tile;
    logic       last_tile;
    logic       row_start;
    logic       drain_only;
    logic       tile_ready;
    logic       start_tile;
    logic       start_drain;

    // Start conditions
    assign last_token = busy_q & (token_q == 4'd13);
    assign free       = ~busy_q | last_token;
    assign first_tile = ~tile_frame_q & (tile_line_q == 4'd0) & (tile_channel_q == 2'd0);
    assign last_tile  = tile_frame_q & (tile_line_q == 4'd15) & (tile_channel_q == 2'd2);
    assign row_start  = first_tile & (tile_pass_q == 6'd0);
    assign drain_only = undrained_q & row_start;

    assign tile_ready = weights_ready
                      & (~row_start | stripe_loaded)
                      & (~first_tile | (tile_pass_q != 6'd1) | ~norm_busy);

    assign start_tile  = free & ~drain_only & tile_ready;
    assign start_drain = free & drain_only;

    // The banks are released in the cycle of the row's last read, which is also
    // the cycle that starts the drain-only cycles.
    assign stripe_released = last_token & drain_only;

    // Issue registers
    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q         <= 1'b0;
            token_q        <= '0;
            read_enable_q  <= '0;
            read_address_q <= '0;
            read_channel_q <= '0;
            first_q        <= 1'b0;
            drain_q        <= 1'b0;
            swap_q         <= 1'b0;
        end else if (start_tile) begin
            busy_q         <= 1'b1;
            token_q        <= '0;
            read_enable_q  <= tile_frame_q ? 2'b10 : 2'b01;
            read_address_q <= {tile_line_q, 4'd0} - {3'd0, tile_line_q, 1'b0};  // 14 l
            read_channel_q <= tile_channel_q;
            first_q        <= first_tile;
            drain_q        <= first_tile & undrained_q;
            swap_q         <= 1'b1;
        end else if (start_drain) begin
            busy_q         <= 1'b1;
            token_q        <= '0;
            read_enable_q  <= '0;
            drain_q        <= 1'b1;
            swap_q         <= 1'b0;
        end else if (busy_q & ~last_token) begin
            token_q        <= token_q + 4'd1;
            read_address_q <= read_address_q + 8'd1;
            swap_q         <= 1'b0;
        end else begin
            busy_q         <= 1'b0;
            read_enable_q  <= '0;
            drain_q        <= 1'b0;
            swap_q         <= 1'b0;
        end
    end

    // Tile position: channel, then line, then frame, then pass
    always_ff @(posedge clk) begin
        if (rst) begin
            tile_frame_q   <= 1'b0;
            tile_line_q    <= '0;
            tile_channel_q <= '0;
            tile_pass_q    <= '0;
            tile_parity_q  <= 1'b0;
        end else if (start_tile) begin
            if (tile_channel_q == 2'd2) begin
                tile_channel_q <= '0;
                if (tile_line_q == 4'd15) begin
                    tile_frame_q <= ~tile_frame_q;
                end
                tile_line_q <= tile_line_q + 4'd1;
            end else begin
                tile_channel_q <= tile_channel_q + 2'd1;
            end
            if (last_tile) begin
                tile_parity_q <= ~tile_parity_q;
                if (tile_pass_q == 6'(PASSES - 1)) begin
                    tile_pass_q <= '0;
                end else begin
                    tile_pass_q <= tile_pass_q + 6'd1;
                end
            end
        end
    end

    // Undrained pass and its drain window
    always_ff @(posedge clk) begin
        if (rst) begin
            undrained_q  <= 1'b0;
            drain_pass_q <= '0;
            drain_last_q <= 1'b0;
            drain_area_q <= 1'b0;
        end else if (start_tile & last_tile) begin
            undrained_q  <= 1'b1;
            drain_pass_q <= tile_pass_q;
            drain_last_q <= tile_pass_q == 6'(PASSES - 1);
            drain_area_q <= tile_parity_q;
        end else if ((start_tile & first_tile) | start_drain) begin
            undrained_q  <= 1'b0;
        end
    end

    // Row pulse in the cycle of the first read (cycle 0). The drain reads its
    // positional words six cycles ahead of the first drain_valid, which the
    // array gives in cycle 7, so drain_ahead waits until cycle 1.
    always_ff @(posedge clk) begin
        if (rst) begin
            pass0_start_q <= 1'b0;
            drain_ahead_q <= '0;
        end else begin
            pass0_start_q <= start_tile & row_start;
            drain_ahead_q <= {drain_ahead_q[0], (start_tile & first_tile & undrained_q) | start_drain};
        end
    end

    // Controls to the array, cycles 1 and 2
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe_q <= '0;
            first_pipe_q <= '0;
            drain_pipe_q <= '0;
            swap_pipe_q  <= '0;
        end else begin
            valid_pipe_q <= {valid_pipe_q[1], |read_enable_q};
            first_pipe_q <= {first_pipe_q[1], first_q};
            drain_pipe_q <= {drain_pipe_q[1], drain_q};
            swap_pipe_q  <= {swap_pipe_q[1], swap_q};
        end
    end

    assign read_enable  = read_enable_q;
    assign read_address = read_address_q;
    assign read_channel = read_channel_q;
    assign array_valid  = valid_pipe_q[2];
    assign array_first  = first_pipe_q[2];
    assign array_drain  = drain_pipe_q[2];
    assign array_swap   = swap_pipe_q[2];
    assign pass0_start  = pass0_start_q;
    assign drain_ahead  = drain_ahead_q[1];
    assign drain_pass   = drain_pass_q;
    assign drain_last   = drain_last_q;
    assign drain_area   = drain_area_q;

endmodule
