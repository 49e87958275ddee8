// Control outputs of a netlist that starts from unknown values, after the minimum reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 43;
  localparam int IDLE_CYCLES = 300;
  localparam int PIXEL_WORDS = 64;
  localparam int POSITIONAL_WORDS = 7;
  localparam int WEIGHT_WORDS = 8;
  localparam int WORD_PATIENCE = 2000;
  localparam longint WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_EPS = 12'h014;
  localparam logic [11:0] ADDR_CFG_STATUS = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_ROWS = 12'h028;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [127:0] pix_tdata = '0;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         prm_tvalid = 1'b0;
  logic         prm_tready;
  logic [127:0] prm_tdata = '0;
  logic         prm_tlast = 1'b0;
  logic [1:0]   prm_tuser = '0;
  logic         tok_tvalid;
  logic         tok_tready = 1'b0;
  logic [63:0]  tok_tdata;
  logic         tok_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Clocks, pclk offset so that no edge of one meets an edge of the other
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 7.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Checks, from the end of the reset on. Outputs are sampled at the falling
  // edge of their own clock.
  bit judge = 1'b0;
  int misses = 0;
  int samples [string];
  int unknown [string];

  function automatic void sample(string name, logic value);
    samples[name]++;
    if ($isunknown(value)) begin
      unknown[name]++;
      misses++;
      if (misses <= 20)
        $display("FOUR-STATE MISS %s is %b at cycle %0d (%0t)", name, value, cycle, $time);
    end
  endfunction

  always @(negedge clk)
    if (judge) begin
      sample("pix_tready", pix_tready);
      sample("prm_tready", prm_tready);
      sample("tok_tvalid", tok_tvalid);
      sample("tok_tlast", tok_tlast);
      if (tok_tvalid === 1'b1 && $isunknown(tok_tdata))
        sample("tok_tdata", 1'bx);
    end

  always @(negedge pclk)
    if (judge) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end

  always @(negedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FOUR-STATE FAIL watchdog at cycle %0d", cycle);
      $error("four-state check: watchdog");
      $finish;
    end

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Stream words, driven at the falling edge of clk, with a gap now and then.
  // A ready seen at a falling edge takes the word at the next rising edge.
  int unsigned random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int stuck = 0;

  task automatic send_pixels();
    for (int index = 0; index < PIXEL_WORDS; index++) begin
      while (next_random() % 4 == 0)
        @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tdata = {next_random(), next_random(), next_random(), next_random()};
      pix_tuser = index == 0;
      pix_tlast = index % 42 == 41;
      for (int waited = 0; pix_tready !== 1'b1; waited++) begin
        if (waited == WORD_PATIENCE) begin
          stuck++;
          pix_tvalid = 1'b0;
          return;
        end
        @(negedge clk);
      end
      @(negedge clk);
      pix_tvalid = 1'b0;
    end
  endtask

  task automatic send_parameters();
    for (int index = 0; index < POSITIONAL_WORDS + WEIGHT_WORDS; index++) begin
      while (next_random() % 3 == 0)
        @(negedge clk);
      prm_tvalid = 1'b1;
      prm_tdata = {next_random(), next_random(), next_random(), next_random()};
      prm_tuser = index < POSITIONAL_WORDS ? 2'd1 : 2'd0;
      prm_tlast = 1'b0;
      for (int waited = 0; prm_tready !== 1'b1; waited++) begin
        if (waited == WORD_PATIENCE) begin
          stuck++;
          prm_tvalid = 1'b0;
          return;
        end
        @(negedge clk);
      end
      @(negedge clk);
      prm_tvalid = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] data;

    // Both resets for their minimum length, which also covers four pclk cycles
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    judge = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // A little traffic on every interface
    fork
      begin
        apb_access(1'b1, ADDR_SHIFT, 32'd7, data);
        apb_access(1'b1, ADDR_EPS, 32'h55, data);
        repeat (40) begin
          apb_access(1'b0, ADDR_CFG_STATUS, 32'd0, data);
          if (data[0] === 1'b0)
            break;
        end
        apb_access(1'b0, ADDR_ID, 32'd0, data);
        apb_access(1'b0, ADDR_STATUS, 32'd0, data);
        apb_access(1'b0, ADDR_ROWS, 32'd0, data);
      end
      begin
        wait (pix_tready === 1'b1);
        @(negedge clk);
        send_pixels();
      end
      begin
        @(negedge clk);
        send_parameters();
      end
      repeat (2 * IDLE_CYCLES) begin
        @(negedge clk);
        tok_tready = next_random() % 2;
      end
    join
    repeat (IDLE_CYCLES) @(negedge clk);

    foreach (samples[name])
      $display("FOUR-STATE known %s %0d samples, %0d unknown", name, samples[name],
               unknown.exists(name) ? unknown[name] : 0);
    if (misses == 0 && stuck == 0)
      $display("FOUR-STATE PASS %0d cycles after the reset", cycle - RESET_CYCLES);
    else begin
      $display("FOUR-STATE FAIL %0d unknown samples, %0d streams stopped", misses, stuck);
      $error("four-state check: %0d unknown samples, %0d streams stopped", misses, stuck);
    end
    $finish;
  end

endmodule
