// Configuration and status crossings between pclk and clk. Each is a four-phase
// request and acknowledge through tpe_sync, with the data held in the sending
// domain from the request until the acknowledge returns, and both ends are
// held in reset while either domain is. The core side also keeps the pending
// and working configuration, the sticky STATUS bits and the ROWS counter.
module tpe_cdc (
    // APB side
    input  logic        pclk,
    input  logic        prst,
    input  logic        prst_core,
    input  logic        cfg_write,
    input  logic [4:0]  cfg_shift,
    input  logic [31:0] cfg_eps,
    output logic        cfg_busy,
    output logic        status_valid,
    output logic [4:0]  status_flags,
    output logic [15:0] status_rows,

    // Core side
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_apb,
    input  logic        stripe_start,
    input  logic        err_pix_framing,
    input  logic        err_pix_order,
    input  logic        err_prm_kind,
    input  logic        err_prm_framing,
    input  logic        drain_sat,
    input  logic        row_done,
    output logic        cfg_valid,
    output logic [4:0]  working_shift,
    output logic [31:0] working_eps
);

    logic        apb_clear;
    logic        core_clear;

    // APB side registers
    logic        cfg_dirty_q;
    logic        cfg_request_q;
    logic [4:0]  cfg_hold_shift_q;
    logic [31:0] cfg_hold_eps_q;
    logic        status_request_q;
    logic        status_valid_q;
    logic [4:0]  status_flags_q;
    logic [15:0] status_rows_q;

    // Core side registers
    logic        cfg_acknowledge_q;
    logic        cfg_valid_q;
    logic [4:0]  pending_shift_q;
    logic [31:0] pending_eps_q;
    logic [4:0]  working_shift_q;
    logic [31:0] working_eps_q;
    logic        status_acknowledge_q;
    logic [4:0]  status_hold_flags_q;
    logic [15:0] status_hold_rows_q;
    logic [4:0]  flags_q;
    logic [15:0] rows_q;

    // Synchronised handshake levels
    logic        cfg_request_seen;
    logic        cfg_acknowledge_seen;
    logic        status_request_seen;
    logic        status_acknowledge_seen;

    logic        cfg_send;
    logic        cfg_take;
    logic        status_take;
    logic        status_send;

    assign apb_clear  = prst | prst_core;
    assign core_clear = rst | rst_apb;

    tpe_sync u_cfg_request_sync (
        .clk (clk),
        .d   (cfg_request_q),
        .q   (cfg_request_seen)
    );

    tpe_sync u_cfg_acknowledge_sync (
        .clk (pclk),
        .d   (cfg_acknowledge_q),
        .q   (cfg_acknowledge_seen)
    );

    tpe_sync u_status_request_sync (
        .clk (clk),
        .d   (status_request_q),
        .q   (status_request_seen)
    );

    tpe_sync u_status_acknowledge_sync (
        .clk (pclk),
        .d   (status_acknowledge_q),
        .q   (status_acknowledge_seen)
    );

    // Configuration request
    // A reset of either domain marks the values dirty, so the core gets the
    // whole configuration again once both are out of reset.
    assign cfg_send = cfg_dirty_q & ~cfg_request_q & ~cfg_acknowledge_seen;

    always_ff @(posedge pclk) begin
        if (apb_clear) begin
            cfg_dirty_q   <= 1'b1;
            cfg_request_q <= 1'b0;
        end else if (cfg_send) begin
            cfg_dirty_q   <= cfg_write;
            cfg_request_q <= 1'b1;
        end else begin
            if (cfg_write) begin
                cfg_dirty_q <= 1'b1;
            end
            if (cfg_acknowledge_seen) begin
                cfg_request_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (cfg_send) begin
            cfg_hold_shift_q <= cfg_shift;
            cfg_hold_eps_q   <= cfg_eps;
        end
    end

    assign cfg_busy = cfg_dirty_q | (cfg_request_q & ~cfg_acknowledge_seen);

    // Configuration acknowledge and core copies
    assign cfg_take = cfg_request_seen & ~cfg_acknowledge_q;

    always_ff @(posedge clk) begin
        if (core_clear) begin
            cfg_acknowledge_q <= 1'b0;
            cfg_valid_q       <= 1'b0;
        end else if (cfg_take) begin
            cfg_acknowledge_q <= 1'b1;
            cfg_valid_q       <= 1'b1;
        end else if (~cfg_request_seen) begin
            cfg_acknowledge_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_shift_q <= '0;
            pending_eps_q   <= '0;
        end else if (cfg_take) begin
            pending_shift_q <= cfg_hold_shift_q;
            pending_eps_q   <= cfg_hold_eps_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            working_shift_q <= '0;
            working_eps_q   <= '0;
        end else if (stripe_start) begin
            working_shift_q <= pending_shift_q;
            working_eps_q   <= pending_eps_q;
        end
    end

    assign cfg_valid     = cfg_valid_q;
    assign working_shift = working_shift_q;
    assign working_eps   = working_eps_q;

    // Core status
    always_ff @(posedge clk) begin
        if (rst) begin
            flags_q <= '0;
            rows_q  <= '0;
        end else begin
            flags_q <= flags_q | {drain_sat, err_prm_framing, err_prm_kind, err_pix_order, err_pix_framing};
            if (row_done) begin
                rows_q <= rows_q + 16'd1;
            end
        end
    end

    // Status acknowledge, with the snapshot held until the request falls
    assign status_send = status_request_seen & ~status_acknowledge_q;

    always_ff @(posedge clk) begin
        if (core_clear) begin
            status_acknowledge_q <= 1'b0;
        end else if (status_send) begin
            status_acknowledge_q <= 1'b1;
        end else if (~status_request_seen) begin
            status_acknowledge_q <= 1'b0;
        end
    end

    // A request seen while the core is in reset must not load the reset state, since the APB side
    // may still take this snapshot through the acknowledge already in its synchronizer
    always_ff @(posedge clk) begin
        if (status_send & ~core_clear) begin
            status_hold_flags_q <= flags_q;
            status_hold_rows_q  <= rows_q;
        end
    end

    // Status request, restarted as soon as the previous one ends
    assign status_take = status_request_q & status_acknowledge_seen;

    always_ff @(posedge pclk) begin
        if (apb_clear) begin
            status_request_q <= 1'b0;
            status_valid_q   <= 1'b0;
        end else if (status_take) begin
            status_request_q <= 1'b0;
            status_valid_q   <= 1'b1;
        end else if (~status_acknowledge_seen) begin
            status_request_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (status_take) begin
            status_flags_q <= status_hold_flags_q;
            status_rows_q  <= status_hold_rows_q;
        end
    end

    assign status_valid = status_valid_q;
    assign status_flags = status_flags_q;
    assign status_rows  = status_rows_q;

endmodule
