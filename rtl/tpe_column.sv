// One output column: the broadcast activations times 16 INT8 weights, summed in
// two stages (four partial sums, then the column sum) and accumulated per token
// in a 14-entry ring. The next tile's weights wait in the shadow registers and
// move to the active registers through four clock gates, on the edge at which
// the tile's first activation reaches act_q. The ring moves one entry on every
// valid or drain cycle, so token p's accumulator is at the head in the cycle in
// which its column sum arrives.
module tpe_column (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic [15:0][7:0] activation,
    input  logic             swap,
    input  logic             shadow_load,
    input  logic [15:0][7:0] shadow_data,
    input  logic             ring_rotate,
    input  logic             ring_load,

    output logic             swap_strobe,
    output logic [31:0]      ring_head
);

    // A product is at most 2^14 in magnitude. Four products of -128 x -128 make
    // +2^16, one past the 17-bit signed range, so a partial sum takes 18 bits.
    localparam int PART_WIDTH = 18;
    localparam int SUM_WIDTH  = 20;

    logic                             swap_q;
    logic [15:0][7:0]                 act_q;
    logic [15:0][7:0]                 wgt_shadow_q;
    logic [15:0][7:0]                 wgt_active_q;
    logic [15:0][15:0]                prod_q;
    logic [3:0][PART_WIDTH-1:0]       part_q;
    logic [SUM_WIDTH-1:0]             sum_q;
    logic [13:0][31:0]                ring_q;

    logic [3:0]                       group_clk;
    logic [3:0][PART_WIDTH-1:0]       part_next;
    logic [SUM_WIDTH-1:0]             sum_next;
    logic [31:0]                      sum_wide;
    logic [31:0]                      ring_tail;

    // Swap strobe, registered next to the column
    always_ff @(posedge clk) begin
        if (rst) begin
            swap_q <= 1'b0;
        end else begin
            swap_q <= swap;
        end
    end

    assign swap_strobe = swap_q;

    // Operands
    always_ff @(posedge clk) begin
        act_q <= activation;
    end

    always_ff @(posedge clk) begin
        if (shadow_load) begin
            wgt_shadow_q <= shadow_data;
        end
    end

    // Active weights behind one clock gate per row group
    for (genvar g = 0; g < 4; g++) begin : g_group
        tpe_clock_gate u_gate (
            .clk       (clk),
            .enable    (swap_q),
            .scan_en   (scan_en),
            .gated_clk (group_clk[g])
        );

        always_ff @(posedge group_clk[g]) begin
            wgt_active_q[4*g+3:4*g] <= wgt_shadow_q[4*g+3:4*g];
        end
    end

    // Products
    always_ff @(posedge clk) begin
        for (int r = 0; r < 16; r++) begin
            prod_q[r] <= $signed(act_q[r]) * $signed(wgt_active_q[r]);
        end
    end

    // Partial sums, one per group of four rows
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            part_next[g] = '0;
            for (int r = 4*g; r < 4*g+4; r++) begin
                part_next[g] = part_next[g] + {{(PART_WIDTH-16){prod_q[r][15]}}, prod_q[r]};
            end
        end
    end

    always_ff @(posedge clk) begin
        part_q <= part_next;
    end

    // Column sum
    always_comb begin
        sum_next = '0;
        for (int g = 0; g < 4; g++) begin
            sum_next = sum_next + {{(SUM_WIDTH-PART_WIDTH){part_q[g][PART_WIDTH-1]}}, part_q[g]};
        end
    end

    always_ff @(posedge clk) begin
        sum_q <= sum_next;
    end

    // Accumulator ring
    assign sum_wide  = {{(32-SUM_WIDTH){sum_q[SUM_WIDTH-1]}}, sum_q};
    // The load clears the head operand instead of choosing the sum, so the sign
    // bit of sum_q, which feeds 13 adder bits, goes straight into the adder.
    assign ring_tail = (ring_load ? 32'd0 : ring_q[0]) + sum_wide;

    always_ff @(posedge clk) begin
        if (ring_rotate) begin
            for (int e = 0; e < 13; e++) begin
                ring_q[e] <= ring_q[e+1];
            end
            ring_q[13] <= ring_tail;
        end
    end

    assign ring_head = ring_q[0];

endmodule
