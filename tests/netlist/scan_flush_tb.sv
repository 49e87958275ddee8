// Scan shift through every chain of a stitched netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int APB_CHAIN = 8;
  localparam real PERIOD = 10.0;
  localparam logic [7:0] PATTERN = 8'b0011_0101;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic [127:0] pix_tdata;
  logic [127:0] prm_tdata;
  logic [63:0]  tok_tdata;
  logic [31:0]  apb_prdata;
  logic         pix_tready;
  logic         prm_tready;
  logic         tok_tvalid;
  logic         tok_tlast;
  logic         apb_pready;
  logic         apb_pslverr;

  tpe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_tvalid  (1'b0),
    .pix_tready  (pix_tready),
    .pix_tdata   ('0),
    .pix_tlast   (1'b0),
    .pix_tuser   (1'b0),
    .prm_tvalid  (1'b0),
    .prm_tready  (prm_tready),
    .prm_tdata   ('0),
    .prm_tlast   (1'b0),
    .prm_tuser   (2'd0),
    .tok_tvalid  (tok_tvalid),
    .tok_tready  (1'b0),
    .tok_tdata   (tok_tdata),
    .tok_tlast   (tok_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the shift period, pclk a quarter period behind
  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  int length [CHAINS];
  int failures = 0;
  int finished = 0;

  // Bit e of the sequence goes in before rising edge e. The pattern fills the
  // chain, zeros flush it, and one marker bit follows in a run of zeros.
  function automatic logic stimulus(int chain, int edge_index);
    int fill;
    fill = length[chain] + 16;
    if (edge_index < fill)
      return PATTERN[7 - edge_index % 8];
    if (edge_index == fill + length[chain])
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int sequence_length(int chain);
    return 3 * length[chain] + 25;
  endfunction

  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int seen_at [CHAINS];
  int seen_count [CHAINS];

  function automatic int marker_index(int chain);
    return 2 * length[chain] + 16;
  endfunction

  // After rising edge e the last flop holds bit e - L + 1, inverted once by
  // every flop of the chain.
  function automatic void check(int chain, int edge_index, logic observed);
    logic parity;
    logic expected;
    parity = 1'(length[chain] % 2);
    if (edge_index >= length[chain] - 1) begin
      expected = stimulus(chain, edge_index - length[chain] + 1) ^ parity;
      compared[chain]++;
      if ($isunknown(observed))
        unknown[chain]++;
      else if (observed !== expected)
        wrong[chain]++;
      if (first_wrong[chain] < 0 && observed !== expected)
        first_wrong[chain] = edge_index;
    end
    // The marker is the only bit that differs from the flushed level
    if (edge_index > marker_index(chain) && !$isunknown(observed) && observed !== parity) begin
      seen_count[chain]++;
      seen_at[chain] = edge_index;
    end
  endfunction

  task automatic flush(int chain);
    int total;
    int measured;
    total = sequence_length(chain);
    compared[chain] = 0;
    wrong[chain] = 0;
    unknown[chain] = 0;
    first_wrong[chain] = -1;
    seen_at[chain] = -1;
    seen_count[chain] = 0;
    for (int step = 0; step <= total; step++) begin
      if (chain == APB_CHAIN)
        @(negedge pclk);
      else
        @(negedge clk);
      if (step > 0)
        check(chain, step - 1, scan_out[chain]);
      if (step < total)
        scan_in[chain] = stimulus(chain, step);
    end

    measured = seen_at[chain] < 0 ? -1 : seen_at[chain] - marker_index(chain) + 1;
    if (wrong[chain] == 0 && unknown[chain] == 0 && seen_count[chain] == 1 &&
        measured == length[chain])
      $display("SCAN chain %0d PASS length %0d, %0d bits compared", chain, length[chain],
               compared[chain]);
    else begin
      failures++;
      $display("SCAN chain %0d FAIL length %0d: %0d of %0d bits wrong, %0d unknown, %s",
               chain, length[chain], wrong[chain] + unknown[chain], compared[chain],
               unknown[chain], seen_count[chain] == 1 ?
               $sformatf("length %0d by the marker", measured) :
               $sformatf("marker seen %0d times", seen_count[chain]));
    end
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 2) begin
        $display("SCAN FAIL no chain length for chain %0d", chain);
        $error("scan flush: no chain length for chain %0d", chain);
        $finish;
      end

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        flush(index);
      join_none
    wait (finished == CHAINS);

    $display("SCAN DONE chains %0d failed %0d", CHAINS, failures);
    if (failures != 0)
      $error("scan flush: %0d chains failed", failures);
    $finish;
  end

endmodule
