// The 16 x NCOL weight-stationary array. The unfolded activation vector is
// registered once at the west edge in bcast_q and fanned out from there to the
// operand registers of every column. The ring controls are delayed from the
// sequencer's cycle 2 to cycle 7, where the old ring heads leave as drain data.
module tpe_array #(
    parameter int NCOL = 4
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,

    input  logic [15:0][7:0]           unfold,
    input  logic                       array_valid,
    input  logic                       array_first,
    input  logic                       array_drain,
    input  logic                       array_swap,

    input  logic [NCOL-1:0]            shadow_load,
    input  logic [NCOL-1:0][15:0][7:0] shadow_data,
    output logic [NCOL-1:0]            swap_strobe,

    output logic                       drain_valid,
    output logic [3:0]                 drain_token,
    output logic [NCOL*32-1:0]         drain_data
);

    logic [15:0][7:0] bcast_q;
    logic [7:3]       rotate_q;
    logic [7:3]       first_q;
    logic [7:3]       drain_q;
    logic [3:0]       drain_token_q;

    // Broadcast register
    always_ff @(posedge clk) begin
        bcast_q <= unfold;
    end

    // Ring controls, cycles 3 to 7
    always_ff @(posedge clk) begin
        if (rst) begin
            rotate_q <= '0;
            first_q  <= '0;
            drain_q  <= '0;
        end else begin
            rotate_q <= {rotate_q[6:3], array_valid | array_drain};
            first_q  <= {first_q[6:3], array_first};
            drain_q  <= {drain_q[6:3], array_drain};
        end
    end

    // Columns
    for (genvar c = 0; c < NCOL; c++) begin : g_col
        tpe_column u_column (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .activation  (bcast_q),
            .swap        (array_swap),
            .shadow_load (shadow_load[c]),
            .shadow_data (shadow_data[c]),
            .ring_rotate (rotate_q[7]),
            .ring_load   (first_q[7]),
            .swap_strobe (swap_strobe[c]),
            .ring_head   (drain_data[32*c+31:32*c])
        );
    end

    // Drain token count
    always_ff @(posedge clk) begin
        if (rst) begin
            drain_token_q <= '0;
        end else if (drain_q[7]) begin
            if (drain_token_q == 4'd13) begin
                drain_token_q <= '0;
            end else begin
                drain_token_q <= drain_token_q + 4'd1;
            end
        end
    end

    assign drain_valid = drain_q[7];
    assign drain_token = drain_token_q;

endmodule
