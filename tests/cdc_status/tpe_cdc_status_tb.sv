// Core reset sweep over the status crossing, judged by APB reads of STATUS and ROWS

`timescale 1ns/1ps

module tpe_cdc_status_tb;

  // Geometry at N = 4
  localparam int NCOL = 4;
  localparam int PASSES = (192 + NCOL - 1) / NCOL;
  localparam int PASS_WORDS = (14 * NCOL + 7) / 8;
  localparam int STRIPE_WORDS = 1344;
  localparam int LINE_WORDS = 42;
  localparam int NORM_WORDS = 48;
  localparam int ROW_TOKEN_WORDS = 336;

  // Registers
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_ROWS = 12'h028;
  localparam logic [31:0] PIX_ORDER = 32'h02;
  localparam logic [31:0] PRM_KIND = 32'h04;
  localparam logic [31:0] PRM_FRAMING = 32'h08;

  // Core values around each reset
  localparam logic [31:0] BEFORE_STATUS = PIX_ORDER | PRM_KIND | PRM_FRAMING;
  localparam logic [31:0] BEFORE_ROWS = 32'd1;
  localparam logic [31:0] AFTER_STATUS = PRM_KIND;
  localparam logic [31:0] AFTER_ROWS = 32'd0;

  // Limits from the interface document
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_PERIOD = 2.0 * PCLK_HALF;
  localparam int MIN_RESET_CLK = 43;
  localparam int MIN_RESET_PCLK = 4;
  localparam real STALE_LIMIT = 200.0;

  // The APB domain sees rst_n through two flops, and the status valid flag is
  // a register behind them, so reads sampled at the first three pclk edges
  // after rst_n falls may still return the value from before the reset.
  localparam int ENTRY_EDGES = 3;

  // Lead before the aimed request, tail after the rise
  localparam int LEAD_REQUESTS = 3;
  localparam real TAIL_NS = 400.0;
  localparam int ROW_LIMIT_CYCLES = 100000;

  // Extra reset lengths over the minimum, in clk cycles
  localparam int LENGTH_CHOICES = 6;
  localparam int EXTRA_LENGTH [LENGTH_CHOICES] = '{0, 1, 5, 16, 53, 457};

  typedef struct packed {
    logic       last;
    logic [1:0] user;
  } word_t;

  typedef struct {
    real         sampled;
    logic [11:0] address;
    logic [31:0] data;
    logic        error;
    logic        ready;
  } read_t;

  // Settings
  real period_ns = 0.0;
  real pclk_phase = 0.0;
  int slot_count = 4;
  int length_count = LENGTH_CHOICES;
  int cycle_first = 0;
  int cycle_last = -1;
  bit wrong_expectation = 1'b0;
  int trace_case = 0;
  int min_reset = MIN_RESET_CLK;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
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
  logic         tok_tready = 1'b1;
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

  // Clocks
  // Edges are placed at exact times, so the phase between the clocks never drifts by rounding.

  initial begin : clk_generator
    longint edges;
    edges = 0;
    wait (period_ns > 0.0);
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : pclk_generator
    longint edges;
    edges = 0;
    wait (period_ns > 0.0);
    forever begin
      #(pclk_phase + edges * PCLK_HALF - $realtime);
      pclk = ~pclk;
      edges++;
    end
  end

  // Rising clk edge m is at (m + 1/2) periods, rising pclk edge i at the phase plus i periods.

  function automatic real clk_rise(longint index);
    return (real'(index) + 0.5) * period_ns;
  endfunction

  function automatic longint first_clk_rise_after(real moment);
    longint index;
    index = longint'($floor(moment / period_ns - 0.5));
    while (clk_rise(index) <= moment + 0.0005)
      index++;
    return index;
  endfunction

  function automatic longint pclk_edge_index(real moment);
    return longint'($floor((moment - pclk_phase) / PCLK_PERIOD + 0.5));
  endfunction

  function automatic real pclk_rise(longint index);
    return pclk_phase + real'(index) * PCLK_PERIOD;
  endfunction

  // Rising pclk edges in (from, to]
  function automatic int pclk_rises_between(real from, real to);
    longint first;
    longint last;
    first = longint'($floor((from - pclk_phase) / PCLK_PERIOD)) + 1;
    last = longint'($floor((to - pclk_phase) / PCLK_PERIOD + 0.00001));
    return last < first ? 0 : int'(last - first + 1);
  endfunction

  // A reset edge never lands on a pclk edge, so the crossing stays deterministic
  // in a simulator without delays.
  function automatic bit quiet_at(real moment);
    real offset;
    offset = moment - pclk_phase;
    offset = offset - PCLK_HALF * $floor(offset / PCLK_HALF);
    return offset > 0.05 && offset < PCLK_HALF - 0.05;
  endfunction

  // Reset edge time in clk cycle m, or -1
  function automatic real place_in_cycle(longint index, real earliest);
    real fractions [6] = '{0.3, 0.7, 0.2, 0.8, 0.4, 0.6};
    real moment;
    real best;
    best = -1.0;
    foreach (fractions[choice]) begin
      moment = clk_rise(index) + fractions[choice] * period_ns;
      if (quiet_at(moment) && moment >= earliest && (best < 0.0 || moment < best))
        best = moment;
    end
    return best;
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // Stream sources and token sink
  // Words change at the falling edge of clk, and a word counts as taken when
  // tready was high through the cycle in which it was offered.

  word_t pix_queue [$];
  word_t prm_queue [$];
  bit pix_ready_seen = 1'b0;
  bit prm_ready_seen = 1'b0;
  real kind_taken = -1.0;
  longint clk_cycles = 0;
  longint token_words = 0;

  always @(negedge clk) begin
    word_t word;
    clk_cycles++;
    if (pix_tvalid && pix_ready_seen) begin
      void'(pix_queue.pop_front());
      pix_tvalid = 1'b0;
    end
    if (prm_tvalid && prm_ready_seen) begin
      word = prm_queue.pop_front();
      if (word.user == 2'd3)
        kind_taken = $realtime - period_ns / 2.0;
      prm_tvalid = 1'b0;
    end
    if (rst_n && !pix_tvalid && pix_queue.size() > 0) begin
      pix_tvalid = 1'b1;
      pix_tlast = pix_queue[0].last;
      pix_tuser = pix_queue[0].user[0];
    end
    if (rst_n && !prm_tvalid && prm_queue.size() > 0) begin
      prm_tvalid = 1'b1;
      prm_tlast = prm_queue[0].last;
      prm_tuser = prm_queue[0].user;
    end
    pix_ready_seen = pix_tready === 1'b1;
    prm_ready_seen = prm_tready === 1'b1;
  end

  always @(posedge clk)
    if (tok_tvalid === 1'b1 && tok_tready === 1'b1)
      token_words++;

  function automatic void drop_streams();
    pix_queue.delete();
    prm_queue.delete();
    pix_tvalid = 1'b0;
    prm_tvalid = 1'b0;
  endfunction

  // Word that sets PRM_KIND
  function automatic void queue_kind_error();
    prm_queue.push_back('{last: 1'b0, user: 2'd3});
  endfunction

  // One patch row of zeros, with its norm set in front
  function automatic void queue_row();
    for (int index = 0; index < NORM_WORDS; index++)
      prm_queue.push_back('{last: index == NORM_WORDS - 1, user: 2'd2});
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int index = 0; index < PASS_WORDS; index++)
        prm_queue.push_back('{last: 1'b0, user: 2'd1});
      for (int index = 0; index < 96 * NCOL; index++)
        prm_queue.push_back('{last: index == 96 * NCOL - 1, user: 2'd0});
    end
    for (int index = 0; index < STRIPE_WORDS; index++)
      pix_queue.push_back('{last: index % LINE_WORDS == LINE_WORDS - 1, user: {1'b0, index == 0}});
  endfunction

  // APB master
  // Back-to-back reads alternate STATUS and ROWS, and the setup phase of a
  // STATUS read is sampled at rising pclk edges slot_base + 4 j.

  read_t reads [$];
  bit reading = 1'b0;
  bit master_busy = 1'b0;
  longint slot_base = 0;

  initial begin : apb_master
    read_t read;
    longint next_edge;
    forever begin
      @(negedge pclk);
      if (apb_psel && !apb_penable) begin
        apb_penable = 1'b1;
        read.data = apb_prdata;
        read.error = apb_pslverr;
        read.ready = apb_pready;
        reads.push_back(read);
        continue;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      next_edge = pclk_edge_index($realtime + PCLK_HALF);
      if (reading && ((next_edge - slot_base) % 2) == 0) begin
        read.sampled = pclk_rise(next_edge);
        read.address = ((next_edge - slot_base) % 4) == 0 ? ADDR_STATUS : ADDR_ROWS;
        apb_psel = 1'b1;
        apb_paddr = read.address;
      end
      master_busy = apb_psel;
    end
  end

  // Handshake of the status crossing, for the case lines only

  function automatic string handshake_state();
    return $sformatf("request %b seen %b ack %b seen %b", dut.u_cdc.status_request_q,
                     dut.u_cdc.status_request_seen, dut.u_cdc.status_acknowledge_q,
                     dut.u_cdc.status_acknowledge_seen);
  endfunction

  // Expectations

  function automatic string register_name(logic [11:0] address);
    return address == ADDR_STATUS ? "STATUS" : "ROWS";
  endfunction

  function automatic logic [31:0] value_before(logic [11:0] address);
    if (address == ADDR_ROWS)
      return BEFORE_ROWS;
    return wrong_expectation ? BEFORE_STATUS ^ 32'h1 : BEFORE_STATUS;
  endfunction

  function automatic logic [31:0] value_after(logic [11:0] address);
    return address == ADDR_STATUS ? AFTER_STATUS : AFTER_ROWS;
  endfunction

  function automatic bit is_response(read_t read, logic [31:0] data, logic error);
    return read.data === data && read.error === error;
  endfunction

  // What the interface document allows for one read, or "" if the read is allowed
  function automatic string judge_read(read_t read, real fall, real rise, real kind_set,
                                       bit fresh_seen);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int edges;
    old_value = value_before(read.address);
    new_value = value_after(read.address);
    edges = pclk_rises_between(fall, read.sampled);
    if (read.ready !== 1'b1)
      return "no apb_pready";
    if (read.sampled < fall) begin
      if (is_response(read, old_value, 1'b0))
        return "";
      return $sformatf("expected %h pslverr 0", old_value);
    end
    if (read.sampled < rise && edges <= ENTRY_EDGES) begin
      if (is_response(read, old_value, 1'b0) || is_response(read, '0, 1'b1))
        return "";
      return $sformatf("expected %h pslverr 0 or 00000000 pslverr 1", old_value);
    end
    if (read.sampled < rise) begin
      if (is_response(read, '0, 1'b1))
        return "";
      return "expected 00000000 pslverr 1";
    end

    // After the reset
    // The core holds 0 from its release until PRM_KIND is set, so 0 without
    // an error is allowed while that is at most 200 ns old.
    if (is_response(read, '0, 1'b1)) begin
      if (fresh_seen)
        return $sformatf("expected %h pslverr 0 after an earlier read without it", new_value);
      if (read.sampled > rise + STALE_LIMIT)
        return $sformatf("expected %h pslverr 0, %0.0f ns after the reset", new_value, STALE_LIMIT);
      return "";
    end
    if (read.address == ADDR_ROWS && is_response(read, new_value, 1'b0))
      return "";
    if (read.address == ADDR_STATUS && is_response(read, new_value, 1'b0) && read.sampled >= kind_set)
      return "";
    if (read.address == ADDR_STATUS && is_response(read, '0, 1'b0) &&
        read.sampled <= kind_set + STALE_LIMIT)
      return "";
    return $sformatf("expected %h pslverr 0 or 00000000 pslverr 1", new_value);
  endfunction

  function automatic string read_moment(read_t read, real fall, real rise);
    if (read.sampled < fall)
      return $sformatf("%0.2f ns before rst_n fell", fall - read.sampled);
    if (read.sampled < rise)
      return $sformatf("at pclk edge %0d after rst_n fell (%0.2f ns)",
                       pclk_rises_between(fall, read.sampled), read.sampled - fall);
    return $sformatf("%0.2f ns after rst_n rose", read.sampled - rise);
  endfunction

  // Cases

  int cases = 0;
  int failed_cases = 0;
  string failed_cycles [int][int];

  task automatic prepare_core();
    longint start;
    longint target;
    target = token_words + ROW_TOKEN_WORDS;
    queue_row();
    start = clk_cycles;
    while (token_words < target) begin
      if (clk_cycles - start > ROW_LIMIT_CYCLES) begin
        $error("tpe_cdc_status_tb: the patch row did not finish in %0d cycles", ROW_LIMIT_CYCLES);
        $display("cdc status: FAIL %0d cases", failed_cases + 1);
        $finish;
      end
      @(negedge clk);
    end
    if (token_words != target) begin
      $error("tpe_cdc_status_tb: %0d token words after the row, expected %0d", token_words, target);
      $display("cdc status: FAIL %0d cases", failed_cases + 1);
      $finish;
    end

    // A word without tuser before a stripe sets PIX_ORDER, a positional word
    // with tlast sets PRM_FRAMING.
    wait_clk(20);
    pix_queue.push_back('{last: 1'b0, user: 2'd0});
    prm_queue.push_back('{last: 1'b1, user: 2'd1});
    while (pix_queue.size() > 0 || prm_queue.size() > 0)
      @(negedge clk);
    wait_until($realtime + 300.0);
  endtask

  task automatic run_case(int cycle, int length, int slot);
    real seen;
    real aimed;
    real fall;
    real rise;
    real kind_set;
    real fresh_at;
    longint request_edge;
    longint cycle_zero;
    string state;
    string problem;
    string detail;
    int reads_before;
    int first_error_edge;
    bit fresh_seen;

    prepare_core();
    cases++;

    // Aim at a later request rise, with reads running from before it
    @(posedge dut.u_cdc.status_request_q);
    seen = $realtime;
    request_edge = pclk_edge_index(seen) + 6 * LEAD_REQUESTS;
    slot_base = request_edge + slot;
    reads.delete();
    reading = 1'b1;
    repeat (LEAD_REQUESTS)
      @(posedge dut.u_cdc.status_request_q);
    aimed = $realtime;
    if (pclk_edge_index(aimed) != request_edge) begin
      $error("tpe_cdc_status_tb: the request rose at pclk edge %0d, expected %0d",
             pclk_edge_index(aimed), request_edge);
      $display("cdc status: FAIL %0d cases", failed_cases + 1);
      $finish;
    end

    // Core reset alone
    cycle_zero = first_clk_rise_after(aimed);
    fall = place_in_cycle(cycle_zero + cycle, 0.0);
    wait_until(fall);
    state = handshake_state();
    rst_n = 1'b0;
    drop_streams();
    rise = place_in_cycle(cycle_zero + cycle + length,
                          fall + (length == min_reset ? min_reset * period_ns : 0.0));
    if (rise < 0.0 || rise - fall < MIN_RESET_PCLK * PCLK_PERIOD) begin
      $error("tpe_cdc_status_tb: no place for rst_n to rise after %0d cycles", length);
      $display("cdc status: FAIL %0d cases", failed_cases + 1);
      $finish;
    end
    wait_until(rise);
    rst_n = 1'b1;
    kind_taken = -1.0;
    queue_kind_error();
    wait_until(rise + TAIL_NS);
    reading = 1'b0;
    while (master_busy || apb_psel)
      @(negedge pclk);

    // PRM_KIND is in the core two clk edges after its word is taken.
    kind_set = kind_taken < 0.0 ? -1.0 : kind_taken + 2.0 * period_ns;
    problem = "";
    reads_before = 0;
    first_error_edge = -1;
    fresh_seen = 1'b0;
    fresh_at = -1.0;
    foreach (reads[index]) begin
      detail = judge_read(reads[index], fall, rise, kind_set, fresh_seen);
      if (cases == trace_case)
        $display("  %s sampled %s: %h pslverr %b, %s", register_name(reads[index].address),
                 read_moment(reads[index], fall, rise), reads[index].data, reads[index].error,
                 detail == "" ? "allowed" : detail);
      if (detail != "" && problem == "")
        problem = $sformatf("%s sampled %s: %h pslverr %b, %s",
                            register_name(reads[index].address), read_moment(reads[index], fall, rise),
                            reads[index].data, reads[index].error, detail);
      if (reads[index].sampled < fall)
        reads_before++;
      else if (reads[index].error === 1'b1 && first_error_edge < 0)
        first_error_edge = pclk_rises_between(fall, reads[index].sampled);
      if (reads[index].sampled >= rise && reads[index].error === 1'b0 && !fresh_seen) begin
        fresh_seen = 1'b1;
        fresh_at = reads[index].sampled - rise;
      end
    end
    if (kind_taken < 0.0)
      problem = "the word that sets PRM_KIND was not taken after the reset";
    else if (reads_before == 0)
      problem = "no read before the reset";
    if (!fresh_seen && problem == "")
      problem = "no read without an error after the reset";

    if (problem != "") begin
      failed_cases++;
      if (failed_cycles.exists(length) && failed_cycles[length].exists(slot))
        failed_cycles[length][slot] = {failed_cycles[length][slot], $sformatf(" %0d", cycle)};
      else
        failed_cycles[length][slot] = $sformatf(" %0d", cycle);
    end
    $display("case %0d: clk %0.4f ns, phase %0.2f ns, rst_n falls in clk cycle %0d after the request (%0.2f ns, %s), low %0d cycles, STATUS slot %0d: %s",
             cases, period_ns, pclk_phase, cycle, fall - aimed, state, length, slot,
             problem != "" ? {"FAIL ", problem} :
               $sformatf("PASS, %0d reads before, error from pclk edge %0d, fresh %0.2f ns after the rise",
                         reads_before, first_error_edge, fresh_at));
  endtask

  initial begin : sweep
    int transfer_cycles;
    int length;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("tpe_cdc_status_tb: give +period_ns=");
      $display("cdc status: FAIL 0 cases");
      $finish;
    end
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    void'($value$plusargs("slots=%d", slot_count));
    void'($value$plusargs("lengths=%d", length_count));
    void'($value$plusargs("cycle_first=%d", cycle_first));
    void'($value$plusargs("cycle_last=%d", cycle_last));
    wrong_expectation = $test$plusargs("wrong_expectation");
    void'($value$plusargs("trace_case=%d", trace_case));
    if (slot_count < 1 || slot_count > 4 || length_count < 1 || length_count > LENGTH_CHOICES) begin
      $error("tpe_cdc_status_tb: +slots= takes 1 to 4, +lengths= 1 to %0d", LENGTH_CHOICES);
      $display("cdc status: FAIL 0 cases");
      $finish;
    end

    // Shortest reset, 43 clk and 4 pclk cycles
    while (min_reset * period_ns < MIN_RESET_PCLK * PCLK_PERIOD)
      min_reset++;

    // Six pclk cycles per status transfer
    transfer_cycles = int'($ceil(6.0 * PCLK_PERIOD / period_ns - 0.001));
    if (cycle_last < 0 || cycle_last >= transfer_cycles)
      cycle_last = transfer_cycles - 1;
    $display("cdc status sweep: clk %0.4f ns, pclk %0.1f ns, phase %0.2f ns, shortest reset %0d cycles, clk cycles %0d to %0d, %0d lengths, %0d slots%s",
             period_ns, PCLK_PERIOD, pclk_phase, min_reset, cycle_first, cycle_last, length_count,
             slot_count, wrong_expectation ? ", wrong STATUS expectation" : "");

    // Both resets, then the state every case starts from
    wait_clk(100);
    wait_until(place_in_cycle(first_clk_rise_after($realtime), 0.0));
    presetn = 1'b1;
    rst_n = 1'b1;
    queue_kind_error();

    for (int choice = 0; choice < length_count; choice++) begin
      length = min_reset + EXTRA_LENGTH[choice];
      for (int slot = 0; slot < slot_count; slot++)
        for (int cycle = cycle_first; cycle <= cycle_last; cycle++)
          run_case(cycle, length, slot);
    end

    // Failing clk cycles by reset length and slot
    foreach (failed_cycles[length_key, slot_key])
      $display("failing clk cycles, low %0d cycles, STATUS slot %0d:%s", length_key, slot_key,
               failed_cycles[length_key][slot_key]);

    if (failed_cases != 0) begin
      $error("tpe_cdc_status_tb: %0d of %0d cases fail", failed_cases, cases);
      $display("cdc status: FAIL %0d cases", failed_cases);
    end else
      $display("cdc status: PASS");
    $finish;
  end

endmodule
