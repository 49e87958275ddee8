// APB3 slave with the configuration registers, in the pclk domain. The response
// of an access is registered in its setup phase, so every access completes with
// no wait state. pready is the last stage of the APB reset synchroniser itself,
// so it rises on the edge at which the reset ends, and the setup phase sampled
// on that edge still loads its response.
module tpe_apb #(
    parameter int NCOL = 4
) (
    input  logic        pclk,
    input  logic        prst,
    input  logic        released,
    input  logic        prst_core,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        cfg_write,
    output logic [4:0]  cfg_shift,
    output logic [31:0] cfg_eps,
    input  logic        cfg_busy,
    input  logic        status_valid,
    input  logic [4:0]  status_flags,
    input  logic [15:0] status_rows
);

    localparam int PASSES = (192 + NCOL - 1) / NCOL;

    // Word offsets (byte offset / 4)
    localparam logic [9:0] ADDR_ID         = 10'h000;
    localparam logic [9:0] ADDR_GEOMETRY   = 10'h001;
    localparam logic [9:0] ADDR_SHIFT      = 10'h004;
    localparam logic [9:0] ADDR_EPS        = 10'h005;
    localparam logic [9:0] ADDR_CFG_STATUS = 10'h008;
    localparam logic [9:0] ADDR_STATUS     = 10'h009;
    localparam logic [9:0] ADDR_ROWS       = 10'h00A;

    localparam logic [31:0] ID_VALUE       = 32'h5450_4531;
    localparam logic [31:0] GEOMETRY_VALUE = {16'd0, 8'(PASSES), 8'(NCOL)};

    logic [31:0] rdata_q;
    logic        slverr_q;
    logic [4:0]  shift_q;
    logic [31:0] eps_q;

    logic [9:0]  word;
    logic        respond;
    logic        commit;
    logic        writable;
    logic [31:0] read_value;
    logic        read_error;

    assign word     = apb_paddr[11:2];
    assign writable = (word == ADDR_SHIFT) | (word == ADDR_EPS);

    // A setup phase, or an access phase still waiting for the reset to end
    assign respond = apb_psel & (~apb_penable | ~released);
    assign commit  = apb_psel & apb_penable & released & apb_pwrite & writable;

    // Read decode
    always_comb begin
        read_value = '0;
        read_error = 1'b0;
        case (word)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_GEOMETRY:   read_value = GEOMETRY_VALUE;
            ADDR_SHIFT:      read_value = {27'd0, shift_q};
            ADDR_EPS:        read_value = eps_q;
            ADDR_CFG_STATUS: read_value = {30'd0, prst_core, cfg_busy};
            ADDR_STATUS: begin
                read_value = status_valid ? {27'd0, status_flags} : '0;
                read_error = ~status_valid;
            end
            ADDR_ROWS: begin
                read_value = status_valid ? {16'd0, status_rows} : '0;
                read_error = ~status_valid;
            end
            default:         read_error = 1'b1;
        endcase
    end

    // Response registers. The setup phase of an access in the first cycle
    // after presetn rises still sees the reset, and its response must load.
    always_ff @(posedge pclk) begin
        if (respond) begin
            rdata_q  <= apb_pwrite ? '0 : read_value;
            slverr_q <= apb_pwrite ? ~writable : read_error;
        end else if (prst) begin
            rdata_q  <= '0;
            slverr_q <= 1'b0;
        end
    end

    // Configuration registers
    always_ff @(posedge pclk) begin
        if (prst) begin
            shift_q <= '0;
            eps_q   <= '0;
        end else if (commit) begin
            if (word == ADDR_SHIFT) begin
                shift_q <= apb_pwdata[4:0];
            end else begin
                eps_q <= apb_pwdata;
            end
        end
    end

    assign apb_prdata  = rdata_q;
    assign apb_pready  = released;
    assign apb_pslverr = slverr_q;
    assign cfg_write   = commit;
    assign cfg_shift   = shift_q;
    assign cfg_eps     = eps_q;

endmodule
