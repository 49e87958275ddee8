// Testbench top at another column count, for tests/run_ncol.sh only

`timescale 1ns/1ps

module tpe_ncol_tb #(
  parameter int NCOL = 4
);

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

  tpe #(.NCOL(NCOL)) dut (.*);

  tpe_bench #(.NCOL(NCOL)) bench (.*);

endmodule
