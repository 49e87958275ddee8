// Tubelet embedding engine, top level: instances, reset synchronisers and ports
module tpe #(
    parameter int NCOL = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         pix_tvalid,
    output logic         pix_tready,
    input  logic [127:0] pix_tdata,
    input  logic         pix_tlast,
    input  logic         pix_tuser,

    input  logic         prm_tvalid,
    output logic         prm_tready,
    input  logic [127:0] prm_tdata,
    input  logic         prm_tlast,
    input  logic [1:0]   prm_tuser,

    output logic         tok_tvalid,
    input  logic         tok_tready,
    output logic [63:0]  tok_tdata,
    output logic         tok_tlast,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    // Resets: each domain synchronises its own reset and the other one.
    // Only the APB domain uses the synchroniser output itself (as pready).
    /* verilator lint_off PINCONNECTEMPTY */
    logic rst;
    logic rst_apb;
    logic prst;
    logic prst_core;
    logic prst_released;

    tpe_reset_sync u_reset_core (
        .clk       (clk),
        .reset_n   (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst),
        .released  ()
    );

    tpe_reset_sync u_reset_apb_core (
        .clk       (clk),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .rst       (rst_apb),
        .released  ()
    );

    tpe_reset_sync u_reset_apb (
        .clk       (pclk),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .rst       (prst),
        .released  (prst_released)
    );

    tpe_reset_sync u_reset_core_apb (
        .clk       (pclk),
        .reset_n   (rst_n),
        .scan_mode (scan_mode),
        .rst       (prst_core),
        .released  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Pixel path
    logic                       cfg_valid;
    logic                       stripe_released;
    logic                       stripe_loaded;
    logic [5:0]                 bank_write_enable;
    logic [7:0]                 bank_write_address;
    logic [127:0]               bank_write_data;
    logic                       stripe_start;
    logic                       err_pix_framing;
    logic                       err_pix_order;
    logic [1:0]                 bank_read_enable;
    logic [7:0]                 bank_read_address;
    logic [1:0]                 bank_read_channel;
    logic [5:0][127:0]          bank_read_data;
    logic [15:0][7:0]           unfold;

    // Sequencer and array
    logic                       weights_ready;
    logic                       norm_busy;
    logic                       array_valid;
    logic                       array_first;
    logic                       array_drain;
    logic                       array_swap;
    logic [NCOL-1:0]            shadow_load;
    logic [NCOL-1:0][15:0][7:0] shadow_data;
    logic [NCOL-1:0]            swap_strobe;
    logic                       pass0_start;

    // Drain window
    logic                       drain_ahead;
    logic                       drain_valid;
    logic [3:0]                 drain_token;
    logic [5:0]                 drain_pass;
    logic                       drain_last;
    logic                       drain_area;
    logic [NCOL*32-1:0]         drain_data;
    logic                       drain_sat;

    // Positional and norm words
    logic                       pos_valid;
    logic                       pos_ready;
    logic [127:0]               pos_data;
    logic [5:0]                 pos_pass;
    logic [3:0]                 pos_index;
    logic                       pos_area;
    logic                       nrm_valid;
    logic                       nrm_ready;
    logic [127:0]               nrm_data;
    logic [5:0]                 nrm_index;
    logic                       err_prm_kind;
    logic                       err_prm_framing;

    // Drain to normalization
    logic [31:0]                row_eps;
    logic                       norm_arm;
    logic                       norm_start;
    logic [23:0]                stats_sum;
    logic [37:0]                stats_squares;
    logic                       stats_rotate;
    logic                       norm_read;
    logic [7:0]                 norm_address0;
    logic [7:0]                 norm_address1;
    logic [1:0][127:0]          drain_read_data;
    logic                       row_done;

    // Configuration
    logic [4:0]                 working_shift;
    logic [31:0]                working_eps;
    logic                       cfg_write;
    logic [4:0]                 cfg_shift;
    logic [31:0]                cfg_eps;
    logic                       cfg_busy;
    logic                       status_valid;
    logic [4:0]                 status_flags;
    logic [15:0]                status_rows;

    tpe_pixel_in u_pixel_in (
        .clk             (clk),
        .rst             (rst),
        .pix_tvalid      (pix_tvalid),
        .pix_tready      (pix_tready),
        .pix_tdata       (pix_tdata),
        .pix_tlast       (pix_tlast),
        .pix_tuser       (pix_tuser),
        .cfg_valid       (cfg_valid),
        .stripe_released (stripe_released),
        .stripe_loaded   (stripe_loaded),
        .write_enable    (bank_write_enable),
        .write_address   (bank_write_address),
        .write_data      (bank_write_data),
        .stripe_start    (stripe_start),
        .err_pix_framing (err_pix_framing),
        .err_pix_order   (err_pix_order)
    );

    tpe_line_banks u_line_banks (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .read_data     (bank_read_data)
    );

    tpe_gather u_gather (
        .clk          (clk),
        .rst          (rst),
        .read_data    (bank_read_data),
        .read_enable  (bank_read_enable),
        .read_channel (bank_read_channel),
        .unfold       (unfold)
    );

    tpe_sequencer #(
        .NCOL (NCOL)
    ) u_sequencer (
        .clk             (clk),
        .rst             (rst),
        .stripe_loaded   (stripe_loaded),
        .stripe_released (stripe_released),
        .weights_ready   (weights_ready),
        .norm_busy       (norm_busy),
        .read_enable     (bank_read_enable),
        .read_address    (bank_read_address),
        .read_channel    (bank_read_channel),
        .array_valid     (array_valid),
        .array_first     (array_first),
        .array_drain     (array_drain),
        .array_swap      (array_swap),
        .pass0_start     (pass0_start),
        .drain_ahead     (drain_ahead),
        .drain_pass      (drain_pass),
        .drain_last      (drain_last),
        .drain_area      (drain_area)
    );

    tpe_param_in #(
        .NCOL (NCOL)
    ) u_param_in (
        .clk             (clk),
        .rst             (rst),
        .prm_tvalid      (prm_tvalid),
        .prm_tready      (prm_tready),
        .prm_tdata       (prm_tdata),
        .prm_tlast       (prm_tlast),
        .prm_tuser       (prm_tuser),
        .shadow_load     (shadow_load),
        .shadow_data     (shadow_data),
        .swap_strobe     (swap_strobe),
        .weights_ready   (weights_ready),
        .pos_valid       (pos_valid),
        .pos_ready       (pos_ready),
        .pos_data        (pos_data),
        .pos_pass        (pos_pass),
        .pos_index       (pos_index),
        .pos_area        (pos_area),
        .nrm_valid       (nrm_valid),
        .nrm_ready       (nrm_ready),
        .nrm_data        (nrm_data),
        .nrm_index       (nrm_index),
        .err_prm_kind    (err_prm_kind),
        .err_prm_framing (err_prm_framing)
    );

    tpe_array #(
        .NCOL (NCOL)
    ) u_array (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .unfold      (unfold),
        .array_valid (array_valid),
        .array_first (array_first),
        .array_drain (array_drain),
        .array_swap  (array_swap),
        .shadow_load (shadow_load),
        .shadow_data (shadow_data),
        .swap_strobe (swap_strobe),
        .drain_valid (drain_valid),
        .drain_token (drain_token),
        .drain_data  (drain_data)
    );

    tpe_drain #(
        .NCOL (NCOL)
    ) u_drain (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pass0_start   (pass0_start),
        .working_shift (working_shift),
        .working_eps   (working_eps),
        .row_eps       (row_eps),
        .drain_ahead   (drain_ahead),
        .drain_valid   (drain_valid),
        .drain_token   (drain_token),
        .drain_pass    (drain_pass),
        .drain_last    (drain_last),
        .drain_area    (drain_area),
        .drain_data    (drain_data),
        .drain_sat     (drain_sat),
        .pos_valid     (pos_valid),
        .pos_ready     (pos_ready),
        .pos_data      (pos_data),
        .pos_pass      (pos_pass),
        .pos_index     (pos_index),
        .pos_area      (pos_area),
        .nrm_valid     (nrm_valid),
        .nrm_ready     (nrm_ready),
        .nrm_data      (nrm_data),
        .nrm_index     (nrm_index),
        .norm_arm      (norm_arm),
        .norm_start    (norm_start),
        .norm_busy     (norm_busy),
        .stats_sum     (stats_sum),
        .stats_squares (stats_squares),
        .stats_rotate  (stats_rotate),
        .norm_read     (norm_read),
        .norm_address0 (norm_address0),
        .norm_address1 (norm_address1),
        .read_data     (drain_read_data)
    );

    tpe_norm #(
        .NCOL (NCOL)
    ) u_norm (
        .clk           (clk),
        .rst           (rst),
        .row_eps       (row_eps),
        .norm_arm      (norm_arm),
        .norm_start    (norm_start),
        .norm_busy     (norm_busy),
        .stats_sum     (stats_sum),
        .stats_squares (stats_squares),
        .stats_rotate  (stats_rotate),
        .read_enable   (norm_read),
        .read_address0 (norm_address0),
        .read_address1 (norm_address1),
        .read_data     (drain_read_data),
        .tok_tvalid    (tok_tvalid),
        .tok_tready    (tok_tready),
        .tok_tdata     (tok_tdata),
        .tok_tlast     (tok_tlast),
        .row_done      (row_done)
    );

    tpe_apb #(
        .NCOL (NCOL)
    ) u_apb (
        .pclk         (pclk),
        .prst         (prst),
        .released     (prst_released),
        .prst_core    (prst_core),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .cfg_write    (cfg_write),
        .cfg_shift    (cfg_shift),
        .cfg_eps      (cfg_eps),
        .cfg_busy     (cfg_busy),
        .status_valid (status_valid),
        .status_flags (status_flags),
        .status_rows  (status_rows)
    );

    tpe_cdc u_cdc (
        .pclk            (pclk),
        .prst            (prst),
        .prst_core       (prst_core),
        .cfg_write       (cfg_write),
        .cfg_shift       (cfg_shift),
        .cfg_eps         (cfg_eps),
        .cfg_busy        (cfg_busy),
        .status_valid    (status_valid),
        .status_flags    (status_flags),
        .status_rows     (status_rows),
        .clk             (clk),
        .rst             (rst),
        .rst_apb         (rst_apb),
        .stripe_start    (stripe_start),
        .err_pix_framing (err_pix_framing),
        .err_pix_order   (err_pix_order),
        .err_prm_kind    (err_prm_kind),
        .err_prm_framing (err_prm_framing),
        .drain_sat       (drain_sat),
        .row_done        (row_done),
        .cfg_valid       (cfg_valid),
        .working_shift   (working_shift),
        .working_eps     (working_eps)
    );

    // The chain stitcher connects the scan ports after placement.
    assign scan_out = '0;

endmodule
