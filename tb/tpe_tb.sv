// Testbench top, with the engine and its bench

`timescale 1ns/1ps

module tpe_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         pix_tvalid;
  logic         pix_tready;
  logic [127:0] pix_tdata;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         prm_tvalid;
  logic         prm_tready;
  logic [127:0] prm_tdata;
  logic         prm_tlast;
  logic [1:0]   prm_tuser;
  logic         tok_tvalid;
  logic         tok_tready;
  logic [63:0]  tok_tdata;
  logic         tok_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  tpe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .prm_tvalid  (prm_tvalid),
    .prm_tready  (prm_tready),
    .prm_tdata   (prm_tdata),
    .prm_tlast   (prm_tlast),
    .prm_tuser   (prm_tuser),
    .tok_tvalid  (tok_tvalid),
    .tok_tready  (tok_tready),
    .tok_tdata   (tok_tdata),
    .tok_tlast   (tok_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tpe_bench bench (.*);

endmodule
