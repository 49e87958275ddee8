// Parameter stream slave. Each word enters a port register, with a skid register
// behind it so that prm_tready can be a plain flop. A pass brings W positional
// words and then 96 tiles of NCOL weight words, and norm words may come in
// between. Weight words wait in their column's buffer until the column's shadow
// register is free, while positional and norm words go to the drain straight
// from the port register.
module tpe_param_in #(
    parameter int NCOL = 4
) (
    input  logic                       clk,
    input  logic                       rst,

    input  logic                       prm_tvalid,
    output logic                       prm_tready,
    input  logic [127:0]               prm_tdata,
    input  logic                       prm_tlast,
    input  logic [1:0]                 prm_tuser,

    output logic [NCOL-1:0]            shadow_load,
    output logic [NCOL-1:0][15:0][7:0] shadow_data,
    input  logic [NCOL-1:0]            swap_strobe,
    output logic                       weights_ready,

    output logic                       pos_valid,
    input  logic                       pos_ready,
    output logic [127:0]               pos_data,
    output logic [5:0]                 pos_pass,
    output logic [3:0]                 pos_index,
    output logic                       pos_area,

    output logic                       nrm_valid,
    input  logic                       nrm_ready,
    output logic [127:0]               nrm_data,
    output logic [5:0]                 nrm_index,

    output logic                       err_prm_kind,
    output logic                       err_prm_framing
);

    localparam int PASSES = (192 + NCOL - 1) / NCOL;
    localparam int WORDS  = (14 * NCOL + 7) / 8;
    localparam int COLUMN_BITS = $clog2(NCOL);

    localparam logic [1:0] KIND_WEIGHT     = 2'd0;
    localparam logic [1:0] KIND_POSITIONAL = 2'd1;
    localparam logic [1:0] KIND_NORM       = 2'd2;

    // Port and skid registers
    logic                         prm_tready_q;
    logic                         head_valid_q;
    logic [127:0]                 head_data_q;
    logic                         head_last_q;
    logic [1:0]                   head_kind_q;
    logic                         skid_valid_q;
    logic [127:0]                 skid_data_q;
    logic                         skid_last_q;
    logic [1:0]                   skid_kind_q;

    // Sequence counters
    logic                         expect_weight_q;
    logic [3:0]                   pos_index_q;
    logic [COLUMN_BITS-1:0]       column_q;
    logic [6:0]                   tile_q;
    logic [5:0]                   pass_q;
    logic                         area_q;
    logic [5:0]                   norm_index_q;

    // Weight buffer and shadow state
    logic [NCOL-1:0]              buffer_full_q;
    logic [NCOL-1:0][127:0]       buffer_q;
    logic [NCOL-1:0]              shadow_full_q;

    logic                         err_kind_q;
    logic                         err_framing_q;

    logic                         accept;
    logic                         take_weight;
    logic                         take_positional;
    logic                         take_norm;
    logic                         drop;
    logic [NCOL-1:0]              buffer_free;
    logic                         weight_done;
    logic                         positional_done;
    logic                         norm_done;
    logic                         consume;
    logic                         pass_end;
    logic                         norm_end;
    logic                         head_open;
    logic                         skid_valid_next;

    // Head word
    assign take_weight     = head_valid_q & (head_kind_q == KIND_WEIGHT) & expect_weight_q;
    assign take_positional = head_valid_q & (head_kind_q == KIND_POSITIONAL) & ~expect_weight_q;
    assign take_norm       = head_valid_q & (head_kind_q == KIND_NORM);
    assign drop            = head_valid_q & ~take_weight & ~take_positional & ~take_norm;

    for (genvar k = 0; k < NCOL; k++) begin : g_free
        assign buffer_free[k] = ~buffer_full_q[k] | shadow_load[k];
    end

    assign weight_done     = take_weight & buffer_free[column_q];
    assign positional_done = take_positional & pos_ready;
    assign norm_done       = take_norm & nrm_ready;
    assign consume         = weight_done | positional_done | norm_done | drop;

    assign pass_end = (column_q == COLUMN_BITS'(NCOL - 1)) & (tile_q == 7'd95);
    assign norm_end = norm_index_q == 6'd47;

    // Port register and skid
    assign accept          = prm_tvalid & prm_tready_q;
    assign head_open       = consume | ~head_valid_q;
    assign skid_valid_next = skid_valid_q ? ~head_open : (accept & ~head_open);

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            prm_tready_q <= 1'b0;
        end else begin
            if (head_open) begin
                head_valid_q <= skid_valid_q | accept;
            end
            skid_valid_q <= skid_valid_next;
            prm_tready_q <= ~skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_open) begin
            if (skid_valid_q) begin
                head_data_q <= skid_data_q;
                head_last_q <= skid_last_q;
                head_kind_q <= skid_kind_q;
            end else begin
                head_data_q <= prm_tdata;
                head_last_q <= prm_tlast;
                head_kind_q <= prm_tuser;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~skid_valid_q) begin
            skid_data_q <= prm_tdata;
            skid_last_q <= prm_tlast;
            skid_kind_q <= prm_tuser;
        end
    end

    // Pass sequence: positional words, then weight words
    always_ff @(posedge clk) begin
        if (rst) begin
            expect_weight_q <= 1'b0;
            pos_index_q     <= '0;
            column_q        <= '0;
            tile_q          <= '0;
            pass_q          <= '0;
            area_q          <= 1'b0;
        end else if (positional_done) begin
            if (pos_index_q == 4'(WORDS - 1)) begin
                pos_index_q     <= '0;
                expect_weight_q <= 1'b1;
            end else begin
                pos_index_q <= pos_index_q + 4'd1;
            end
        end else if (weight_done) begin
            if (column_q == COLUMN_BITS'(NCOL - 1)) begin
                column_q <= '0;
                if (tile_q == 7'd95) begin
                    tile_q          <= '0;
                    expect_weight_q <= 1'b0;
                    area_q          <= ~area_q;
                    if (pass_q == 6'(PASSES - 1)) begin
                        pass_q <= '0;
                    end else begin
                        pass_q <= pass_q + 6'd1;
                    end
                end else begin
                    tile_q <= tile_q + 7'd1;
                end
            end else begin
                column_q <= column_q + 1'b1;
            end
        end
    end

    // Norm sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            norm_index_q <= '0;
        end else if (norm_done) begin
            if (norm_end) begin
                norm_index_q <= '0;
            end else begin
                norm_index_q <= norm_index_q + 6'd1;
            end
        end
    end

    // Column buffers and shadow flags. A shadow register loads only once its flag
    // has been cleared by the swap strobe, so never on the swap edge itself.
    for (genvar k = 0; k < NCOL; k++) begin : g_column
        logic buffer_write;

        assign buffer_write   = weight_done & (column_q == COLUMN_BITS'(k));
        assign shadow_load[k] = buffer_full_q[k] & ~shadow_full_q[k];
        assign shadow_data[k] = buffer_q[k];

        always_ff @(posedge clk) begin
            if (rst) begin
                buffer_full_q[k] <= 1'b0;
                shadow_full_q[k] <= 1'b0;
            end else begin
                buffer_full_q[k] <= buffer_write | (buffer_full_q[k] & ~shadow_load[k]);
                if (shadow_load[k]) begin
                    shadow_full_q[k] <= 1'b1;
                end else if (swap_strobe[k]) begin
                    shadow_full_q[k] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (buffer_write) begin
                buffer_q[k] <= head_data_q;
            end
        end
    end

    assign weights_ready = &shadow_full_q;

    // Stream errors
    always_ff @(posedge clk) begin
        if (rst) begin
            err_kind_q    <= 1'b0;
            err_framing_q <= 1'b0;
        end else begin
            err_kind_q    <= drop;
            err_framing_q <= (weight_done & (head_last_q != pass_end))
                           | (positional_done & head_last_q)
                           | (norm_done & (head_last_q != norm_end));
        end
    end

    assign prm_tready      = prm_tready_q;
    assign pos_valid       = take_positional;
    assign pos_data        = head_data_q;
    assign pos_pass        = pass_q;
    assign pos_index       = pos_index_q;
    assign pos_area        = area_q;
    assign nrm_valid       = take_norm;
    assign nrm_data        = head_data_q;
    assign nrm_index       = norm_index_q;
    assign err_prm_kind    = err_kind_q;
    assign err_prm_framing = err_framing_q;

endmodule
