// Stimulus, checks and test scripts of the tubelet embedding engine's testbench

`timescale 1ns/1ps

module tpe_bench #(
  parameter int NCOL = 4
) (
  output logic         clk,
  output logic         rst_n,
  output logic         pclk,
  output logic         presetn,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [127:0] pix_tdata,
  output logic         pix_tlast,
  output logic         pix_tuser,
  output logic         prm_tvalid,
  input  logic         prm_tready,
  output logic [127:0] prm_tdata,
  output logic         prm_tlast,
  output logic [1:0]   prm_tuser,
  input  logic         tok_tvalid,
  output logic         tok_tready,
  input  logic [63:0]  tok_tdata,
  input  logic         tok_tlast,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic         scan_en,
  output logic         scan_mode,
  output logic [8:0]   scan_in,
  input  logic [8:0]   scan_out
);

  // Geometry
  localparam int PASSES = (192 + NCOL - 1) / NCOL;
  localparam int PASS_WORDS = (14 * NCOL + 7) / 8;
  localparam int WEIGHT_WORDS = PASSES * 96 * NCOL;
  localparam int STRIPE_WORDS = 1344;
  localparam int PASS_CYCLES = 96 * 14;
  localparam int LINE_WORDS = 42;
  localparam int ROW_TOKEN_WORDS = 336;
  localparam int TOKEN_WORDS = 24;
  localparam int MAX_STRIPES = 16;
  localparam int MAX_ROWS = 8;
  localparam int MAX_SETS = 40;
  localparam int ROW_FIELDS = 8;
  localparam int MIN_RESET_CYCLES = 43;
  localparam int SAT_RESET_CYCLES = 400;
  // Row 1's normalization pass can start 26 cycles after row 2's first pixel
  // word. The sink hold run lets go one cycle before, which starts the pass
  // while the last word of row 0 is still in the normalization lanes.
  localparam int SINK_RELEASE = 25;
  localparam real PCLK_HALF = 5.0;
  localparam real LIMIT_ROW_CYCLES = 66000;
  localparam logic [127:0] WORD_MARKER = 128'h54504531_43415345_53454E44_54504531;
  localparam logic [63:0] TOKEN_MARKER = 64'h54504531_454E4421;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_EPS = 12'h014;
  localparam logic [11:0] ADDR_CFG_STATUS = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_ROWS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5450_4531;
  localparam logic [31:0] PIX_ORDER = 32'h02;
  localparam logic [31:0] PRM_KIND = 32'h04;
  localparam logic [31:0] DRAIN_SAT = 32'h10;

  // Reset kinds
  localparam int CORE = 1;
  localparam int APB = 2;
  localparam int BOTH = 3;

  // Stream indices for stalls
  localparam int PIX = 0;
  localparam int PRM = 1;
  localparam int TOK = 2;

  // Marks on injected words
  localparam logic [1:0] MARK_KIND = 2'd1;
  localparam logic [1:0] MARK_FRAMING = 2'd2;
  localparam logic [1:0] MARK_OTHER = 2'd3;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
    logic [1:0]   mark;
    int           tag;
  } word_t;

  // Test data
  logic [127:0] stripe_mem [0:MAX_STRIPES*STRIPE_WORDS];
  logic [127:0] weight_mem [0:WEIGHT_WORDS];
  logic [127:0] positional_mem [0:MAX_SETS*PASSES*PASS_WORDS];
  logic [127:0] norm_mem [0:2*48];
  logic [31:0]  row_mem [0:MAX_ROWS*ROW_FIELDS-1];
  logic [63:0]  token_mem [0:MAX_ROWS*ROW_TOKEN_WORDS];

  // Loop bounds are set at run time, so that the simulator does not unroll
  // the loops that build streams and run tests.
  int n_col = 0;
  int n_pass = 0;
  int n_pass_words = 0;
  int n_norm = 0;

  bit trace = 1'b0;
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string case_name;
  int seed = 1;
  real period_ns = 0.9375;
  real clk_half = 0.0;
  real pclk_phase = 0.0;

  // Clocks and time
  longint cycle = 0;
  logic clk_r = 1'b0;
  logic pclk_r = 1'b0;
  assign clk = clk_r;
  assign pclk = pclk_r;

  // Resets and test inputs
  logic rst_n_r = 1'b0;
  logic presetn_r = 1'b0;
  assign rst_n = rst_n_r;
  assign presetn = presetn_r;
  logic scan_mode_r = 1'b0;
  assign scan_en = 1'b0;
  assign scan_mode = scan_mode_r;
  assign scan_in = '0;

  // Reset control
  int reset_phase = 0;
  int reset_kind = 0;
  int reset_length = 0;
  longint reset_request_cycle = 0;
  bit reset_hold_pixel = 1'b0;
  bit reset_hold_streams = 1'b0;
  int reset_left = 0;
  int reset_skipped = 0;
  int core_low_edges = 0;
  int apb_low_clk_edges = 0;
  int apb_low_pclk_edges = 0;
  int core_high_negedges = 0;
  bit judge = 1'b0;
  bit judge_apb = 1'b0;
  real reset_fall_time = 0.0;
  real reset_rise_time = 0.0;

  // Sources and sink
  word_t pix_queue[$];
  word_t prm_queue[$];
  bit first_offer = 1'b0;
  bit pix_ready_seen = 1'b0;
  bit prm_ready_seen = 1'b0;
  bit tok_valid_seen = 1'b0;
  bit tok_tready_driven = 1'b0;
  logic [63:0] tok_data_seen = '0;
  logic tok_last_seen = 1'b0;
  int gap_percent [3] = '{0, 0, 0};
  int burst_chance [3] = '{0, 0, 0};
  int burst_min [3] = '{0, 0, 0};
  int burst_max [3] = '{0, 0, 0};
  int burst_left [3] = '{0, 0, 0};
  int unsigned random_state [3] = '{1, 2, 3};

  // Parameter pacing for the supply limit run
  bit deadline_mode = 1'b0;
  int deadline_row = 0;
  int ahead_first = -1;
  int ahead_last = -1;
  int pause_after = -1;
  int pause_length = 0;
  int pause_left = 0;
  bit pause_done = 1'b0;

  // Sink hold and the interlock between a row's normalization and pass 1
  int sink_hold_left = 0;
  int watched_tag = -1;
  longint watched_cycle = 0;
  int second_watched_tag = -1;
  longint second_watched_cycle = 0;
  int hold_row = -1;
  int hold_after = 0;
  int hold_length = 0;
  longint hold_start = 0;
  longint first_token_cycle [MAX_ROWS];
  longint last_token_cycle [MAX_ROWS];

  // Observations
  longint row_start [MAX_ROWS];
  longint stripe_end [MAX_ROWS];
  bit row_started [MAX_ROWS];
  bit stripe_loaded [MAX_ROWS];
  int row_token_count [MAX_ROWS];
  int pix_marked [4] = '{0, 0, 0, 0};
  int prm_marked [4] = '{0, 0, 0, 0};
  int pix_accepted = 0;
  int prm_accepted = 0;

  // Token checking
  int expected_row = 0;
  int expected_word = 0;
  int checked_rows = 0;
  int rows_done = 0;
  int mismatches = 0;
  int errors = 0;
  int waited_accesses = 0;
  longint watchdog_cycles = 200000;

  // Status reads around core resets
  localparam real STALE_NS = 200.0;
  localparam real FRESH_NS = 400.0;
  localparam int ENTRY_EDGES = 3;
  localparam int STATUS_CYCLES = 73;
  localparam int ROWS_STRIDE = 8;
  localparam real SETTLE_NS = STALE_NS + 40.0;
  bit status_reading = 1'b0;
  bit status_setup = 1'b0;
  bit status_access = 1'b0;
  int status_parity = 0;
  bit status_swap = 1'b0;
  longint status_first_edge = 0;
  int status_case = -1;
  int status_half = 0;
  int status_resets = 0;
  real status_fall = -1.0;
  real status_rise = -1.0;
  bit status_fresh = 1'b1;
  bit status_fresh_at_fall = 1'b1;
  longint status_fresh_edge = 0;
  int status_reads = 0;
  int status_faults = 0;
  bit history_on = 1'b0;
  real history_time [$];
  logic [31:0] history_status [$];
  logic [31:0] history_rows [$];
  logic [3:0] entry_edges [STATUS_CYCLES];
  bit failed_cycle [STATUS_CYCLES];

  // Reporting

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  task automatic fail_now(string message);
    error(message);
    $display("BENCH FAIL test=%s seed=%0d errors=%0d mismatches=%0d", test_name, seed, errors,
             mismatches);
    $error("tpe_tb %s: %s", test_name, message);
    $finish;
  endtask

  task automatic finish_test();
    if (errors != 0 || mismatches != 0) begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d mismatches=%0d", test_name, seed, errors,
               mismatches);
      $error("tpe_tb %s: %0d errors, %0d token mismatches", test_name, errors, mismatches);
    end else begin
      $display("test=%s seed=%0d cycles=%0d rows=%0d", test_name, seed, cycle, rows_done);
      if (waited_accesses > 0)
        $display("%0d APB accesses in the first pclk cycle after presetn saw wait states",
                 waited_accesses);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Random numbers, one xorshift generator per stream

  function automatic int unsigned next_random(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  function automatic bit stall(int stream);
    if (burst_left[stream] > 0) begin
      burst_left[stream]--;
      return 1'b1;
    end
    if (burst_chance[stream] > 0 && next_random(stream) % 10000 < burst_chance[stream]) begin
      burst_left[stream] = random_range(stream, burst_min[stream], burst_max[stream]) - 1;
      return 1'b1;
    end
    return gap_percent[stream] > 0 && next_random(stream) % 100 < gap_percent[stream];
  endfunction

  task automatic set_stalls(int stream, int gap, int chance, int shortest, int longest);
    gap_percent[stream] = gap;
    burst_chance[stream] = chance;
    burst_min[stream] = shortest;
    burst_max[stream] = longest;
  endtask

  // Clocks
  // Each edge is placed at its exact time, so rounding to the time precision
  // never accumulates and the phase between the clocks stays fixed.

  initial begin : clk_generator
    longint edges;
    edges = 0;
    wait (clk_half > 0.0);
    forever begin
      edges++;
      #(edges * clk_half - $realtime);
      clk_r = ~clk_r;
    end
  end

  initial begin : pclk_generator
    longint edges;
    edges = 0;
    wait (clk_half > 0.0);
    forever begin
      #(pclk_phase + edges * PCLK_HALF - $realtime);
      pclk_r = ~pclk_r;
      edges++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n_r ? 0 : core_low_edges + 1;
    apb_low_clk_edges <= presetn_r ? 0 : apb_low_clk_edges + 1;
  end

  always @(posedge pclk) begin
    apb_low_pclk_edges <= presetn_r ? 0 : apb_low_pclk_edges + 1;
  end

  // A reset edge must not fall on a pclk edge, to keep the crossing
  // deterministic in a simulator without delays.
  function automatic bit quiet_at(real moment);
    real offset;
    offset = moment - pclk_phase;
    offset = offset - PCLK_HALF * $floor(offset / PCLK_HALF);
    return offset > 0.05 && offset < PCLK_HALF - 0.05;
  endfunction

  // Test data

  // A missing or short file leaves the marker out of its place.
  task automatic load_cases(bit with_rows);
    $readmemh({cases_dir, "/stripes.hex"}, stripe_mem);
    $readmemh({cases_dir, "/weights.hex"}, weight_mem);
    $readmemh({cases_dir, "/norm.hex"}, norm_mem);
    if (stripe_mem[MAX_STRIPES * STRIPE_WORDS] !== WORD_MARKER)
      fail_now({"missing or short test data ", cases_dir, "/stripes.hex"});
    if (weight_mem[WEIGHT_WORDS] !== WORD_MARKER)
      fail_now({"missing or short test data ", cases_dir, "/weights.hex"});
    if (norm_mem[2 * 48] !== WORD_MARKER)
      fail_now({"missing or short test data ", cases_dir, "/norm.hex"});
    if (!with_rows)
      return;
    $readmemh({cases_dir, "/positional.hex"}, positional_mem);
    load_rows(case_name);
  endtask

  // Rows and tokens of one case. Both memories are cleared first, so that a
  // missing file cannot leave an earlier case's data in place.
  task automatic load_rows(string name);
    case_name = name;
    for (int index = 0; index < MAX_ROWS * ROW_FIELDS; index++)
      row_mem[index] = 'x;
    for (int index = 0; index <= MAX_ROWS * ROW_TOKEN_WORDS; index++)
      token_mem[index] = 'x;
    $readmemh({cases_dir, "/", case_name, "_rows.hex"}, row_mem);
    $readmemh({cases_dir, "/", case_name, "_tokens.hex"}, token_mem);
    if ($isunknown(row_mem[ROW_FIELDS - 2]) || row_mem[ROW_FIELDS - 2] > MAX_SETS ||
        positional_mem[row_mem[ROW_FIELDS - 2] * PASSES * PASS_WORDS] !== WORD_MARKER)
      fail_now({"missing or short test data ", cases_dir, "/positional.hex or ", cases_dir, "/",
                case_name, "_rows.hex"});
  endtask

  function automatic int row_stripe(int row);
    return int'(row_mem[row * ROW_FIELDS]);
  endfunction

  function automatic int row_positional(int row);
    return int'(row_mem[row * ROW_FIELDS + 1]);
  endfunction

  function automatic int row_norm(int row);
    return int'(row_mem[row * ROW_FIELDS + 2]);
  endfunction

  function automatic logic [31:0] row_shift(int row);
    return row_mem[row * ROW_FIELDS + 3];
  endfunction

  function automatic logic [31:0] row_eps(int row);
    return row_mem[row * ROW_FIELDS + 4];
  endfunction

  // First pass whose drain clips a value, or -1
  function automatic int row_sat_pass(int row);
    return int'(row_mem[row * ROW_FIELDS + 7]) - 1;
  endfunction

  // DRAIN_SAT after the rows first to end - 1 have drained
  function automatic logic [31:0] drained_status(int first, int end_row);
    for (int row = first; row < end_row; row++)
      if (row_sat_pass(row) >= 0)
        return DRAIN_SAT;
    return 32'h0;
  endfunction

  task automatic check_rows(int count);
    for (int row = 0; row < count; row++)
      if (row_mem[row * ROW_FIELDS + 5] !== NCOL)
        fail_now($sformatf("row %0d of %s is missing or not for %0d columns", row, case_name,
                           NCOL));
    if (token_mem[count * ROW_TOKEN_WORDS] !== TOKEN_MARKER)
      fail_now({"missing or short test data ", cases_dir, "/", case_name, "_tokens.hex"});
    checked_rows = count;
  endtask

  // Stream words

  function automatic word_t make_word(logic [127:0] data, logic last, logic [1:0] user,
                                      int tag, logic [1:0] mark = 2'd0);
    word_t word;
    word.data = data;
    word.last = last;
    word.user = user;
    word.mark = mark;
    word.tag = tag;
    return word;
  endfunction

  function automatic word_t stripe_word(int row, int stripe, int index);
    return make_word(stripe_mem[stripe * STRIPE_WORDS + index],
                     (index % LINE_WORDS) == LINE_WORDS - 1, {1'b0, index == 0},
                     row < 0 ? -1 : (row << 12) | index);
  endfunction

  function automatic void queue_stripe(int row);
    for (int index = 0; index < STRIPE_WORDS; index++)
      pix_queue.push_back(stripe_word(row, row_stripe(row), index));
  endfunction

  function automatic word_t positional_word(int row, int pass, int index);
    return make_word(positional_mem[(row_positional(row) * PASSES + pass) * PASS_WORDS + index],
                     1'b0, 2'd1, -1);
  endfunction

  function automatic word_t weight_word(int row, int pass, int tile, int column);
    int global_tile;
    global_tile = pass * 96 + tile;
    return make_word(weight_mem[global_tile * NCOL + column], tile == 95 && column == NCOL - 1,
                     2'd0, (row << 16) | (global_tile << 3) | column);
  endfunction

  function automatic void queue_pass(int row, int pass);
    for (int index = 0; index < n_pass_words; index++)
      prm_queue.push_back(positional_word(row, pass, index));
    for (int tile = 0; tile < 96; tile++)
      for (int column = 0; column < n_col; column++)
        prm_queue.push_back(weight_word(row, pass, tile, column));
  endfunction

  function automatic void queue_params(int row);
    for (int pass = 0; pass < n_pass; pass++)
      queue_pass(row, pass);
  endfunction

  function automatic word_t norm_word(int set, int index);
    return make_word(norm_mem[set * 48 + index], index == 47, 2'd2, -1);
  endfunction

  function automatic void queue_norm(int set);
    for (int index = 0; index < n_norm; index++)
      prm_queue.push_back(norm_word(set, index));
  endfunction

  function automatic void queue_row(int row);
    queue_stripe(row);
    queue_params(row);
  endfunction

  function automatic void clear_row_state(int row);
    row_started[row] = 1'b0;
    stripe_loaded[row] = 1'b0;
    row_start[row] = 0;
    stripe_end[row] = 0;
    row_token_count[row] = 0;
  endfunction

  // A row lost to a reset is never completed, so checking moves to the next.
  function automatic void expect_row(int row);
    expected_row = row;
    expected_word = 0;
  endfunction

  // Transfers, seen at the negative edge after the clock edge that made them

  function automatic void pix_transferred();
    word_t word;
    int row;
    int index;
    word = pix_queue.pop_front();
    pix_accepted++;
    pix_marked[word.mark]++;
    if (word.mark == MARK_OTHER)
      history_note(PIX_ORDER, 0);
    if (word.tag >= 0) begin
      row = word.tag >> 12;
      index = word.tag & 32'hFFF;
      if (index == 0) begin
        row_started[row] = 1'b1;
        row_start[row] = cycle;
      end
      if (index == STRIPE_WORDS - 1) begin
        stripe_loaded[row] = 1'b1;
        stripe_end[row] = cycle;
      end
    end
  endfunction

  function automatic void prm_transferred();
    word_t word;
    word = prm_queue.pop_front();
    prm_accepted++;
    prm_marked[word.mark]++;
    if (word.mark == MARK_KIND && word.user == 2'd3)
      history_note(PRM_KIND, 0);
    if (watched_tag >= 0 && word.tag == watched_tag)
      watched_cycle = cycle;
    if (second_watched_tag >= 0 && word.tag == second_watched_tag)
      second_watched_cycle = cycle;
    if (pause_after >= 0 && word.tag == pause_after) begin
      pause_left = pause_length;
      pause_done = 1'b1;
    end
  endfunction

  function automatic void tok_transferred(logic [63:0] data, logic last);
    logic [63:0] expected;
    logic expected_last;
    int token;
    int word;
    if (expected_row >= checked_rows) begin
      error($sformatf("token word %h with no row expected", data));
      return;
    end
    expected = token_mem[expected_row * ROW_TOKEN_WORDS + expected_word];
    expected_last = (expected_word % TOKEN_WORDS) == TOKEN_WORDS - 1;
    token = expected_word / TOKEN_WORDS;
    word = expected_word % TOKEN_WORDS;
    if ($isunknown(data) || $isunknown(last)) begin
      mismatches++;
      if (mismatches <= 12)
        $display("MISMATCH %s row %0d token %0d word %0d: unknown data %h last %b",
                 case_name, expected_row, token, word, data, last);
    end else begin
      for (int channel = 0; channel < 8; channel++)
        if (data[8 * channel +: 8] != expected[8 * channel +: 8]) begin
          mismatches++;
          if (mismatches <= 12)
            $display("MISMATCH %s row %0d token %0d channel %0d: expected %0d got %0d",
                     case_name, expected_row, token, 8 * word + channel,
                     $signed(expected[8 * channel +: 8]), $signed(data[8 * channel +: 8]));
        end
      if (last != expected_last) begin
        mismatches++;
        if (mismatches <= 12)
          $display("MISMATCH %s row %0d token %0d word %0d: tok_tlast %b, expected %b",
                   case_name, expected_row, token, word, last, expected_last);
      end
    end
    if (expected_word == 0)
      first_token_cycle[expected_row] = cycle;
    row_token_count[expected_row]++;
    expected_word++;
    if (expected_word == ROW_TOKEN_WORDS) begin
      last_token_cycle[expected_row] = cycle;
      $display("row %0d of %s checked at cycle %0d", expected_row, case_name, cycle);
      history_note(32'h0, 1);
      rows_done++;
      expected_row++;
      expected_word = 0;
    end
  endfunction

  // Source offers for the next clock edge

  function automatic bit deadline_allows(word_t word);
    int global_tile;
    int column;
    int lead;
    longint earliest;
    if (!deadline_mode || word.tag < 0 || (word.tag >> 16) != deadline_row)
      return 1'b1;
    global_tile = (word.tag >> 3) & 32'h1FFF;
    column = word.tag & 7;
    if (global_tile >= ahead_first && global_tile <= ahead_last)
      return 1'b1;
    if (!row_started[deadline_row])
      return 1'b0;
    lead = STRIPE_WORDS - 1 + 14 * global_tile - (n_col - 1 - column);
    earliest = row_start[deadline_row] + longint'(lead);
    return cycle + 1 >= earliest;
  endfunction

  function automatic void pix_offer(bit core_held);
    word_t word;
    if (pix_tvalid || core_held || pix_queue.size() == 0)
      return;
    if (!first_offer && stall(PIX))
      return;
    word = pix_queue[0];
    pix_tvalid = 1'b1;
    pix_tdata = word.data;
    pix_tlast = word.last;
    pix_tuser = word.user[0];
  endfunction

  function automatic void prm_offer(bit core_held);
    word_t word;
    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (prm_tvalid || core_held || prm_queue.size() == 0)
      return;
    word = prm_queue[0];
    if (!deadline_allows(word))
      return;
    if (!first_offer && stall(PRM))
      return;
    prm_tvalid = 1'b1;
    prm_tdata = word.data;
    prm_tlast = word.last;
    prm_tuser = word.user;
  endfunction

  // Reset sequencing, run at the negative edge

  function automatic void reset_step();
    first_offer = 1'b0;
    if (reset_phase == 1 && cycle > reset_request_cycle) begin
      if (!quiet_at($realtime) || !quiet_at($realtime + reset_length * period_ns)) begin
        reset_skipped++;
        return;
      end
      if ((reset_kind & CORE) != 0) begin
        rst_n_r = 1'b0;
        tok_tready = 1'b0;
        prm_queue.delete();
        prm_tvalid = 1'b0;
        pause_left = 0;
        if (!reset_hold_pixel) begin
          pix_queue.delete();
          pix_tvalid = 1'b0;
        end
      end
      if ((reset_kind & APB) != 0)
        presetn_r = 1'b0;
      reset_fall_time = $realtime;
      reset_left = reset_length;
      reset_phase = 2;
    end else if (reset_phase == 2) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n_r = 1'b1;
        presetn_r = 1'b1;
        reset_rise_time = $realtime;
        first_offer = 1'b1;
        reset_phase = 3;
      end
    end
  endfunction

  // With scan_mode = 1 the synchronized resets follow their pins, and the two
  // synchronizer edges drop out of every reset latency.
  function automatic int reset_edges(int synchronized);
    return scan_mode_r ? synchronized - 2 : synchronized;
  endfunction

  // Checks of the outputs as they stand for the next clock edge

  function automatic void monitor();
    bit core_quiet;
    if (!judge)
      return;
    if ($isunknown({pix_tready, prm_tready, tok_tvalid}))
      error($sformatf("unknown handshake output: pix_tready %b prm_tready %b tok_tvalid %b",
                      pix_tready, prm_tready, tok_tvalid));
    if (tok_tvalid === 1'b1 && $isunknown({tok_tdata, tok_tlast}))
      error("unknown tok_tdata or tok_tlast while tok_tvalid is high");
    if (!rst_n_r && core_low_edges >= reset_edges(3) &&
        (pix_tready !== 1'b0 || prm_tready !== 1'b0 || tok_tvalid !== 1'b0))
      error($sformatf("core reset: pix_tready %b prm_tready %b tok_tvalid %b, expected low",
                      pix_tready, prm_tready, tok_tvalid));
    if (!presetn_r && apb_low_clk_edges >= reset_edges(4) && pix_tready !== 1'b0)
      error("pix_tready high while presetn is low");
    core_quiet = rst_n_r && core_high_negedges >= 2;
    if (core_quiet && tok_valid_seen && !tok_tready_driven) begin
      if (tok_tvalid !== 1'b1 || tok_tdata !== tok_data_seen || tok_tlast !== tok_last_seen)
        error("tok_tvalid dropped or tok_tdata changed before the word was taken");
    end
  endfunction

  always @(negedge clk) begin
    bit pix_moved;
    bit prm_moved;
    bit tok_moved;
    bit core_held;
    pix_moved = pix_tvalid && pix_ready_seen;
    prm_moved = prm_tvalid && prm_ready_seen;
    tok_moved = tok_valid_seen && tok_tready_driven;
    if (pix_moved) begin
      pix_transferred();
      pix_tvalid = 1'b0;
    end
    if (prm_moved) begin
      prm_transferred();
      prm_tvalid = 1'b0;
    end
    if (tok_moved)
      tok_transferred(tok_data_seen, tok_last_seen);
    monitor();
    core_high_negedges = rst_n_r ? core_high_negedges + 1 : 0;

    reset_step();
    core_held = reset_phase == 2 && ((reset_kind & CORE) != 0 || reset_hold_streams);
    pix_offer(core_held && !reset_hold_pixel);
    prm_offer(core_held);
    if (hold_row >= 0 && expected_row == hold_row && row_token_count[hold_row] == hold_after) begin
      sink_hold_left = hold_length;
      hold_start = cycle;
      hold_row = -1;
    end
    if (core_held || !judge)
      tok_tready = 1'b0;
    else if (sink_hold_left > 0) begin
      sink_hold_left--;
      tok_tready = 1'b0;
    end else
      tok_tready = !stall(TOK);
    tok_tready_driven = tok_tready;

    pix_ready_seen = pix_tready === 1'b1;
    prm_ready_seen = prm_tready === 1'b1;
    tok_valid_seen = tok_tvalid === 1'b1;
    tok_data_seen = tok_tdata;
    tok_last_seen = tok_tlast;

    if (trace && cycle % 5000 == 0)
      $display("cycle %0d: pixel words %0d, parameter words %0d, token words of row %0d: %0d",
               cycle, pix_accepted, prm_accepted, expected_row, expected_word);
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog: %0d cycles, %0d rows checked", cycle, rows_done));
  end

  always @(negedge pclk) begin
    if (judge_apb) begin
      if ($isunknown(apb_pready))
        error("unknown apb_pready");
      if (!presetn_r && apb_low_pclk_edges >= 3 && apb_pready !== 1'b0)
        error("apb_pready high while presetn is low");
    end
  end

  // Clock waits

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ns(real delay);
    wait_cycles(int'($ceil(delay / period_ns)));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // APB master. Signals change at the negative edge of pclk and outputs are
  // sampled there, half a period away from the slave's clock edge.

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error,
                            input int max_wait = 0);
    int waits;
    string kind;
    kind = write ? "write" : "read";
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (waits == max_wait) begin
        fail_now($sformatf("APB %s of %h: no apb_pready after %0d wait states",
                           kind, address, waits));
      end
      waits++;
      @(negedge pclk);
    end
    if (waits > 0)
      waited_accesses++;
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    if ($isunknown(slave_error) || (!write && $isunknown(read_data)))
      error($sformatf("APB %s of %h: unknown apb_prdata %h or apb_pslverr %b",
                      kind, address, read_data, slave_error));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expected_error = 1'b0, input int max_wait = 0);
    logic [31:0] unused;
    logic slave_error;
    apb_access(1'b1, address, data, unused, slave_error, max_wait);
    if (slave_error !== expected_error)
      error($sformatf("APB write of %h to %h: apb_pslverr %b, expected %b", data, address,
                      slave_error, expected_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic slave_error, input int max_wait = 0);
    apb_access(1'b0, address, '0, data, slave_error, max_wait);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic expected_error = 1'b0, input logic [31:0] mask = '1,
                            input int max_wait = 0);
    logic [31:0] data;
    logic slave_error;
    apb_read(address, data, slave_error, max_wait);
    if ((data & mask) !== (expected & mask) || slave_error !== expected_error)
      error($sformatf("APB read of %h: %h with apb_pslverr %b, expected %h (mask %h) with %b",
                      address, data, slave_error, expected, mask, expected_error));
  endtask

  task automatic wait_cfg_idle(real limit_ns = 3000.0);
    logic [31:0] data;
    logic slave_error;
    longint start;
    start = cycle;
    forever begin
      apb_read(ADDR_CFG_STATUS, data, slave_error);
      if (slave_error !== 1'b0)
        error("CFG_STATUS read with apb_pslverr");
      if (data[0] === 1'b0)
        break;
      if ((cycle - start) * period_ns > limit_ns)
        fail_now("CFG_BUSY did not clear");
    end
  endtask

  task automatic configure(logic [31:0] shift, logic [31:0] eps);
    apb_write(ADDR_SHIFT, shift);
    apb_write(ADDR_EPS, eps);
    wait_cfg_idle();
  endtask

  task automatic configure_row(int row);
    configure(row_shift(row), row_eps(row));
  endtask

  // The next row must not start before its configuration is in the core.
  task automatic configure_next(int row);
    configure_row(row);
    if (row_started[row])
      error($sformatf("row %0d started before its configuration write finished", row));
  endtask

  task automatic wait_config_valid(real limit_ns = 3000.0);
    longint start;
    start = cycle;
    while (pix_tready !== 1'b1) begin
      if ((cycle - start) * period_ns > limit_ns)
        fail_now("pix_tready did not rise with a valid configuration");
      @(negedge clk);
    end
  endtask

  // Resets. The task returns in the cycle in which the reset ends, so the
  // caller's next access falls in the first cycle after it.

  task automatic apply_reset(int kind, int length = 0, bit hold_pixel = 1'b0,
                            bit hold_streams = 1'b0);
    reset_kind = kind;
    reset_length = length == 0 ? min_reset_cycles() : length;
    reset_hold_pixel = hold_pixel;
    reset_hold_streams = hold_streams;
    reset_request_cycle = cycle;
    reset_phase = 1;
    wait (reset_phase == 2);
  endtask

  task automatic finish_reset();
    wait (reset_phase == 3);
    reset_phase = 0;
  endtask

  function automatic int min_reset_cycles();
    int cycles;
    cycles = MIN_RESET_CYCLES;
    while (cycles * period_ns < 4 * 2 * PCLK_HALF)
      cycles++;
    return cycles;
  endfunction

  task automatic bring_up(bit release_core = 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    prm_tvalid = 1'b0;
    prm_tdata = '0;
    prm_tlast = 1'b0;
    prm_tuser = '0;
    tok_tready = 1'b0;
    for (int row = 0; row < MAX_ROWS; row++)
      clear_row_state(row);
    wait_cycles(5);
    judge = 1'b1;
    @(negedge pclk);
    @(negedge pclk);
    @(negedge pclk);
    @(negedge pclk);
    judge_apb = 1'b1;
    wait_cycles(70);
    while (!quiet_at($realtime))
      @(negedge clk);
    presetn_r = 1'b1;
    if (release_core)
      rst_n_r = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, 1'b0, '1, 3);
    apb_expect(ADDR_GEOMETRY, {16'h0, 8'(PASSES), 8'(NCOL)});
  endtask

  // Waits for the tokens of every row before end_row. ROWS counts the rows
  // finished since the last core reset, and DRAIN_SAT comes from those rows.
  // A later row that has started must not clip, since its drains may or may
  // not have happened by the read.
  task automatic finish_rows(int end_row, int rows_since_reset, logic [31:0] status = 32'h0);
    wait (expected_row >= end_row);
    wait_ns(300.0);
    if (expected_row != end_row || expected_word != 0)
      error($sformatf("token words after the last row: row %0d word %0d", expected_row,
                      expected_word));
    for (int row = end_row; row < MAX_ROWS; row++)
      if (row_started[row] && row_sat_pass(row) >= 0)
        fail_now($sformatf("row %0d of %s clips and is still running at the STATUS read", row,
                           case_name));
    apb_expect(ADDR_ROWS, rows_since_reset);
    apb_expect(ADDR_STATUS, status | drained_status(end_row - rows_since_reset, end_row));
  endtask

  task automatic run_rows(int first, int count);
    configure_row(first);
    queue_norm(row_norm(first));
    for (int row = first; row < first + count; row++)
      queue_row(row);
    for (int row = first; row < first + count - 1; row++) begin
      wait (row_started[row]);
      configure_next(row + 1);
    end
  endtask

  // Status reads around core resets

  function automatic longint pclk_edge(real moment);
    return longint'($floor((moment - pclk_phase) / (2.0 * PCLK_HALF) + 0.5));
  endfunction

  function automatic real pclk_edge_time(longint index);
    return pclk_phase + 2.0 * PCLK_HALF * real'(index);
  endfunction

  function automatic longint pclk_edge_after(real moment);
    return longint'($floor((moment - pclk_phase) / (2.0 * PCLK_HALF))) + 1;
  endfunction

  // Core values since the last core reset
  function automatic void history_restart(logic [31:0] status, logic [31:0] rows);
    history_time.delete();
    history_status.delete();
    history_rows.delete();
    history_time.push_back(-1.0e30);
    history_status.push_back(status);
    history_rows.push_back(rows);
  endfunction

  function automatic void history_note(logic [31:0] status, int rows);
    if (!history_on)
      return;
    history_time.push_back($realtime);
    history_status.push_back(history_status[history_status.size() - 1] | status);
    history_rows.push_back(history_rows[history_rows.size() - 1] + 32'(rows));
  endfunction

  // Value held at some moment from first to last
  function automatic bit history_held(logic [11:0] address, logic [31:0] value, real first,
                                      real last);
    real start;
    real stop;
    logic [31:0] held;
    for (int index = 0; index < history_time.size(); index++) begin
      start = history_time[index];
      stop = index + 1 < history_time.size() ? history_time[index + 1] : 1.0e30;
      held = address == ADDR_STATUS ? history_status[index] : history_rows[index];
      if (start <= last && stop > first && held === value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // STATUS and ROWS alternate in pairs of edges. With reads on odd edges in
  // one reset and on even edges in the other, each register gets every second
  // edge, and odd cycles swap the two.
  function automatic logic [11:0] status_register(longint index);
    longint place;
    place = ((index - status_first_edge + 1) % 4 + 4) % 4;
    return (((place & 2) == 0) ^ status_swap) ? ADDR_STATUS : ADDR_ROWS;
  endfunction

  function automatic string status_case_name();
    if (status_case < 0)
      return "status calibration";
    return $sformatf("status case %0d%s", status_case, status_half == 0 ? "a" : "b");
  endfunction

  function automatic void judge_status_read(longint index, logic [11:0] address,
                                            logic [31:0] data, logic slave_error);
    real sampled;
    longint after_fall;
    longint after_rise;
    string fault;
    string place;
    string name;
    logic [31:0] previous;
    sampled = pclk_edge_time(index);
    fault = "";
    place = "";
    status_reads++;
    if ($isunknown({data, slave_error})) begin
      fault = "a known response";
    end else if (status_fall >= 0.0 && sampled > status_fall &&
                 (status_rise < 0.0 || sampled < status_rise)) begin
      after_fall = index - pclk_edge_after(status_fall) + 1;
      place = $sformatf("pclk edge %0d after rst_n fell", after_fall);
      if (status_case >= 0 && after_fall <= 4)
        entry_edges[status_case][after_fall - 1] = 1'b1;
      if (after_fall <= ENTRY_EDGES) begin
        previous = address == ADDR_STATUS ? history_status[history_status.size() - 1]
                                         : history_rows[history_rows.size() - 1];
        if (!(data === 32'h0 && slave_error === 1'b1) &&
            !(slave_error === 1'b0 && status_fresh_at_fall &&
              history_held(address, data, sampled - STALE_NS, status_fall)))
          fault = $sformatf("%h with 0 or 00000000 with 1", previous);
      end else if (!(data === 32'h0 && slave_error === 1'b1)) begin
        fault = "00000000 with 1";
      end
    end else begin
      after_rise = status_rise >= 0.0 && sampled > status_rise ?
                   index - pclk_edge_after(status_rise) + 1 : 0;
      if (after_rise > 0)
        place = $sformatf("pclk edge %0d after rst_n rose", after_rise);
      else
        place = $sformatf("pclk edge %0d", index);
      if (slave_error === 1'b1) begin
        if (data !== 32'h0)
          fault = "00000000 with apb_pslverr";
        else if (status_fresh)
          fault = "no apb_pslverr after a read without it";
        else if (sampled > status_rise + FRESH_NS)
          fault = $sformatf("no apb_pslverr %0.0f ns after the core reset", FRESH_NS);
      end else if (after_rise == 1) begin
        fault = "00000000 with 1 in the first pclk cycle after the core reset";
      end else if (!history_held(address, data, sampled - STALE_NS, sampled)) begin
        fault = $sformatf("the core's value of the last %0.0f ns", STALE_NS);
      end else if (!status_fresh) begin
        status_fresh = 1'b1;
        status_fresh_edge = index;
      end
    end
    if (fault == "")
      return;
    status_faults++;
    if (status_case >= 0)
      failed_cycle[status_case] = 1'b1;
    name = address == ADDR_STATUS ? "STATUS" : "ROWS";
    error($sformatf("%s: %s read sampled at %s: %h with apb_pslverr %b, expected %s",
                    status_case_name(), name, place, data, slave_error, fault));
  endfunction

  // Back-to-back reads, a setup phase on every second pclk edge
  always @(negedge pclk) begin : status_reader
    longint index;
    index = pclk_edge($realtime - PCLK_HALF);
    if (status_setup) begin
      status_setup = 1'b0;
      status_access = 1'b1;
      apb_penable = 1'b1;
      if (apb_pready !== 1'b1)
        error($sformatf("%s: no apb_pready", status_case_name()));
      judge_status_read(index, apb_paddr, apb_prdata, apb_pslverr);
    end else if (status_access || status_reading) begin
      status_access = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (status_reading && ((index + 1) & 1) == status_parity) begin
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = status_register(index + 1);
        status_setup = 1'b1;
      end
    end
  end

  task automatic stop_status_reads();
    status_reading = 1'b0;
    wait (!status_setup && !status_access);
  endtask

  // rst_n falls at the falling clk edge of cycle k after the origin, or a
  // quarter cycle to one side where that edge is near a pclk edge. The reset
  // is made longer only where no choice keeps both of its edges off pclk edges.
  task automatic plan_core_reset(longint origin, int k, output real fall, output real rise);
    real start;
    real middle;
    real shifts [3] = '{0.0, -0.25, 0.25};
    longint first_rise;
    int length;
    start = pclk_edge_time(origin);
    first_rise = longint'($floor(start / period_ns - 0.5)) + 1;
    while ((real'(first_rise) + 0.5) * period_ns <= start + 0.001)
      first_rise++;
    middle = (real'(first_rise + k) + 1.0) * period_ns;
    length = min_reset_cycles();
    fall = -1.0;
    foreach (shifts[choice])
      if (fall < 0.0 && quiet_at(middle + shifts[choice] * period_ns) &&
          quiet_at(middle + (shifts[choice] + length) * period_ns))
        fall = middle + shifts[choice] * period_ns;
    if (fall < 0.0) begin
      foreach (shifts[choice])
        if (fall < 0.0 && quiet_at(middle + shifts[choice] * period_ns))
          fall = middle + shifts[choice] * period_ns;
      while (!quiet_at(fall + length * period_ns))
        length++;
      $display("%s: core reset of %0d cycles, to keep its rise off a pclk edge",
               status_case_name(), length);
    end
    rise = fall + length * period_ns;
    if (fall < $realtime + 1.0)
      fail_now($sformatf("%s: rst_n fall planned too late", status_case_name()));
  endtask

  // Core reset alone, then a parameter word of kind 3 or a pixel word without
  // pix_tuser in turn, so STATUS changes from 0x4 to 0x2 or back at each reset.
  task automatic status_core_reset(real fall, real rise);
    #(fall - $realtime);
    rst_n_r = 1'b0;
    status_fall = $realtime;
    status_rise = -1.0;
    status_fresh_at_fall = status_fresh;
    #(rise - $realtime);
    rst_n_r = 1'b1;
    status_rise = $realtime;
    status_fresh = 1'b0;
    history_restart(32'h0, 32'h0);
    status_resets++;
    if (status_resets % 2 == 1)
      prm_queue.push_back(make_word({4{32'h5A5A_0003}}, 1'b0, 2'd3, -1, MARK_KIND));
    else
      pix_queue.push_back(make_word({4{32'hDEAD_0200}}, 1'b0, 2'd0, -1, MARK_OTHER));
  endtask

  task automatic wait_status_fresh();
    while (!status_fresh) begin
      if ($realtime > status_rise + 2.0 * FRESH_NS)
        fail_now($sformatf("%s: no read without apb_pslverr %0.0f ns after the core reset",
                           status_case_name(), 2.0 * FRESH_NS));
      @(negedge pclk);
    end
  endtask

  // Status transfers follow each other with a fixed period, and the first one
  // after a core reset ends a fixed number of pclk edges after the rise. The
  // first read without apb_pslverr gives that number to within one edge, so
  // two resets with reads on edges of either parity fix it.
  task automatic status_reset_cases();
    int transfer_offset;
    int low [2];
    longint origin;
    real fall;
    real rise;
    real ready;
    int row_resets;
    if (row_sat_pass(0) >= 0)
      fail_now("the status cases need a row that clips nothing");
    watchdog_cycles = cycle + (STATUS_CYCLES / ROWS_STRIDE + 1) * 80000 +
                      (2 * STATUS_CYCLES + 2) * 1000;
    history_on = 1'b1;
    history_restart(32'h0, 32'd1);
    status_fresh = 1'b1;
    status_reading = 1'b1;
    for (int index = 0; index < STATUS_CYCLES; index++) begin
      entry_edges[index] = '0;
      failed_cycle[index] = 1'b0;
    end

    // Calibration
    for (int trial = 0; trial < 2; trial++) begin
      status_case = -1;
      plan_core_reset(pclk_edge($realtime) + 4, 0, fall, rise);
      status_first_edge = pclk_edge_after(fall);
      status_parity = int'((pclk_edge_after(rise) + trial) & 1);
      status_core_reset(fall, rise);
      wait_status_fresh();
      low[trial] = int'(status_fresh_edge - pclk_edge_after(status_rise)) - 2;
    end
    if (low[1] == low[0] + 1 || low[1] == low[0] - 1)
      transfer_offset = low[0] > low[1] ? low[0] : low[1];
    else
      fail_now($sformatf("first reads without apb_pslverr at pclk edges %0d and %0d after the core reset do not agree on one status transfer",
                         low[0] + 3, low[1] + 3));
    $display("status transfers: the first after a core reset at pclk edge %0d after the rise",
             transfer_offset + 1);

    // Cycle k counts from the third pclk edge after a transfer ends, where
    // this RTL raises its next request, so k agrees with the numbering of the
    // directed status sweep. A transfer takes six pclk cycles.
    row_resets = 0;
    for (int k = 0; k < STATUS_CYCLES; k++) begin
      for (int half = 0; half < 2; half++) begin
        if (k % ROWS_STRIDE == 0 && half == (k / ROWS_STRIDE) % 2) begin
          expect_row(0);
          clear_row_state(0);
          queue_row(0);
          wait (expected_row == 1);
          row_resets++;
        end
        if (history_status[history_status.size() - 1] == 32'h0)
          fail_now("STATUS is 0 before a status case");
        ready = history_time[history_time.size() - 1] + SETTLE_NS;
        if (ready < $realtime + 40.0)
          ready = $realtime + 40.0;
        origin = pclk_edge_after(status_rise) + transfer_offset + 3;
        while (pclk_edge_time(origin) < ready)
          origin += 6;
        status_case = k;
        status_half = half;
        plan_core_reset(origin, k, fall, rise);
        status_first_edge = pclk_edge_after(fall);
        status_parity = int'((status_first_edge + half) & 1);
        status_swap = k % 2 == 1;
        if (trace)
          $display("%s: rst_n falls %0.3f ns after pclk edge %0d and rises at %0.3f ns, STATUS %h ROWS %h",
                   status_case_name(), fall - pclk_edge_time(origin), origin, rise,
                   history_status[history_status.size() - 1],
                   history_rows[history_rows.size() - 1]);
        status_core_reset(fall, rise);
        wait_status_fresh();
        if (status_fresh_edge - pclk_edge_after(status_rise) - transfer_offset != 1 &&
            status_fresh_edge - pclk_edge_after(status_rise) - transfer_offset != 2)
          error($sformatf("%s: first read without apb_pslverr at pclk edge %0d after the core reset, the transfer expected at edge %0d",
                          status_case_name(), status_fresh_edge - pclk_edge_after(status_rise) + 1,
                          transfer_offset + 1));
      end
    end
    wait_ns(100.0);
    stop_status_reads();
    history_on = 1'b0;

    for (int k = 0; k < STATUS_CYCLES; k++)
      for (int edge_after = 1; edge_after <= 4; edge_after++)
        if (entry_edges[k][edge_after - 1] !== 1'b1)
          error($sformatf("status case %0d: no read at pclk edge %0d after rst_n fell", k,
                          edge_after));
    $display("status cases: %0d clk cycles, %0d core resets with %0d after a row, %0d reads, %0d failed",
             STATUS_CYCLES, 2 * STATUS_CYCLES, row_resets, status_reads, status_faults);
    if (status_faults != 0) begin
      string cycles;
      cycles = "";
      for (int k = 0; k < STATUS_CYCLES; k++)
        if (failed_cycle[k])
          cycles = {cycles, $sformatf(" %0d", k)};
      $display("status cases with a failed read, by clk cycle:%s", cycles);
    end
  endtask

  // Tests

  task automatic test_workload();
    longint row_cycles;
    load_cases(1'b1);
    check_rows(3);
    checked_rows = 2;
    watchdog_cycles = 150000;
    bring_up();
    configure_row(0);
    queue_norm(row_norm(0));
    queue_row(0);
    queue_row(1);
    queue_row(2);

    // Configuration written in the middle of row 0
    wait (row_started[0]);
    wait_until(row_start[0] + 27000);
    configure_next(1);
    wait (row_started[1]);
    configure_next(2);

    finish_rows(2, 2);
    row_cycles = row_start[1] - row_start[0];
    $display("FIGURE row_cycles %0d", row_cycles);

    // With the sink always ready, one token word every two cycles
    for (int row = 0; row < 2; row++) begin
      longint span;
      span = last_token_cycle[row] - first_token_cycle[row];
      $display("row %0d: %0d token words in %0d cycles", row, ROW_TOKEN_WORDS, span + 1);
      if (NCOL == 4 && span > longint'(2 * (ROW_TOKEN_WORDS - 1)))
        error($sformatf("row %0d sent its token words over %0d cycles, expected %0d", row,
                        span + 1, 2 * ROW_TOKEN_WORDS - 1));
    end
  endtask

  // One case of a run that holds several
  task automatic start_case(string name, int rows);
    load_rows(name);
    check_rows(rows);
    for (int row = 0; row < MAX_ROWS; row++) begin
      clear_row_state(row);
      first_token_cycle[row] = 0;
      last_token_cycle[row] = 0;
    end
    expect_row(0);
    watched_cycle = 0;
    second_watched_cycle = 0;
    $display("case %s from cycle %0d", name, cycle);
  endtask

  function automatic void seed_streams(int value);
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 32'h9E37_79B9 * (value + 1) + 32'h85EB_CA6B * (stream + 1);
      burst_left[stream] = 0;
    end
  endfunction

  // The stall patterns of seeds 1 and 2, each on its own two rows, with a
  // core reset of the minimum length between them
  task automatic test_stalls();
    case_name = "stalls1";
    load_cases(1'b1);
    stalls_setup(1);
    bring_up();
    stalls_rows(1);
    apply_reset(CORE);
    finish_reset();
    stalls_setup(2);
    stalls_rows(2);
  endtask

  // Pattern 1 has random gaps on all three streams, pattern 2 bursts
  task automatic stalls_setup(int pattern);
    seed = pattern;
    seed_streams(pattern);
    start_case($sformatf("stalls%0d", pattern), 2);
    if (pattern == 1) begin
      set_stalls(PIX, 30, 0, 0, 0);
      set_stalls(PRM, 30, 20, 10, 60);
      set_stalls(TOK, 40, 0, 0, 0);
    end else begin
      set_stalls(PIX, 5, 30, 5, 40);
      set_stalls(PRM, 15, 10, 30, 120);
      set_stalls(TOK, 20, 5, 200, 1500);
    end
    watchdog_cycles = cycle + 200000;
    watched_tag = (1 << 16) | ((96 + 2) << 3) | (NCOL - 1);
  endtask

  // Pattern 2 also holds the sink for 3,000 cycles in row 0's normalization
  // pass, which must keep row 1 from starting pass 1. With one tile in the
  // shadow registers and one in the buffer, the last word of pass 1's tile 2
  // can then only be taken after row 0's last token word.
  task automatic stalls_rows(int pattern);
    fork
      run_rows(0, 2);
      if (pattern != 1) begin
        wait (row_token_count[0] >= 10);
        sink_hold_left = 3000;
      end
    join
    finish_rows(2, 2);
    if (pattern != 1 && watched_cycle <= last_token_cycle[0])
      error($sformatf("row 1 took pass 1 weights at cycle %0d, before row 0's last token at %0d",
                      watched_cycle, last_token_cycle[0]));
    for (int stream = 0; stream < 3; stream++)
      set_stalls(stream, 0, 0, 0, 0);
  endtask

  // The sink holds the last token words of row 0 across all of row 1. Four
  // words still to send means the normalization pass has read all its
  // results, so row 1 must go on and take the weights of pass 1. The sink
  // lets go about when row 1's normalization pass can start and holds again
  // at once, so the pass starts while row 0's last word is still in the
  // lanes. Row 1's tail is then held with five words to send, and row 2 must
  // not take the weights of pass 1, tile 2 before row 1's last token word.
  task automatic test_sink_hold();
    longint released;
    load_cases(1'b1);
    check_rows(3);
    watchdog_cycles = 240000;
    watched_tag = (1 << 16) | ((96 + 2) << 3) | (NCOL - 1);
    second_watched_tag = (2 << 16) | ((96 + 2) << 3) | (NCOL - 1);
    hold_row = 0;
    hold_after = ROW_TOKEN_WORDS - 4;
    hold_length = 1 << 30;
    bring_up();
    fork
      run_rows(0, 3);
      begin
        wait (row_started[2]);
        wait_until(row_start[2] + SINK_RELEASE);
        released = cycle;
        sink_hold_left = 0;
        wait_cycles(1);
        sink_hold_left = 60;
        hold_row = 1;
        hold_after = ROW_TOKEN_WORDS - 5;
        hold_length = 4000;
      end
    join
    finish_rows(3, 3);
    $display("row 0 held until cycle %0d, row 1 held from cycle %0d", released, hold_start);
    $display("pass 1 weights taken by row 1 at cycle %0d, by row 2 at cycle %0d", watched_cycle,
             second_watched_cycle);
    if (watched_cycle == 0 || watched_cycle >= released)
      error($sformatf("row 1 took pass 1 weights at cycle %0d, row 0's last words held until %0d",
                      watched_cycle, released));
    if (hold_row >= 0)
      error("the sink never held row 1's last five token words");
    if (second_watched_cycle <= last_token_cycle[1])
      error($sformatf("row 2 took pass 1 weights at cycle %0d, before row 1's last token at %0d",
                      second_watched_cycle, last_token_cycle[1]));
  endtask

  // First clock edges of pclk after a moment
  function automatic real next_pclk_rise(real moment);
    return pclk_phase + 2.0 * PCLK_HALF * ($floor((moment - pclk_phase) / (2.0 * PCLK_HALF)) + 1.0);
  endfunction

  function automatic real next_pclk_fall(real moment);
    return next_pclk_rise(moment - PCLK_HALF) + PCLK_HALF;
  endfunction

  // Reads CORE_RESET in an access whose setup phase is sampled at the first
  // rising edge of pclk after the moment
  task automatic expect_core_reset(logic expected, real moment, string what);
    logic [31:0] data;
    logic slave_error;
    real sampled;
    sampled = next_pclk_fall($realtime) + PCLK_HALF;
    if (sampled < next_pclk_rise(moment) - 0.1 || sampled > next_pclk_rise(moment) + 0.1)
      fail_now({"CORE_RESET read misses the first pclk edge after ", what});
    apb_read(ADDR_CFG_STATUS, data, slave_error);
    if (data[1] !== expected || slave_error !== 1'b0)
      error($sformatf("CFG_STATUS %h with apb_pslverr %b after %s, CORE_RESET expected %b", data,
                      slave_error, what, expected));
  endtask

  // scan_mode = 1 with scan_en = 0: traffic as in functional mode, with each
  // synchronized reset taken straight from its pin. A core reset cuts row 0,
  // and row 1 runs through an APB reset alone.
  task automatic test_reset_bypass();
    load_cases(1'b1);
    check_rows(2);
    watchdog_cycles = 110000;
    scan_mode_r = 1'b1;
    bring_up();
    configure_row(0);
    queue_norm(row_norm(0));
    queue_row(0);

    // The core reset starts just after a rising edge of pclk, so that a read
    // issued after it can be sampled on the next rising edge.
    wait (row_started[0]);
    wait_until(row_start[0] + 3000);
    @(posedge pclk);
    apply_reset(CORE);
    expect_row(1);
    queue_row(1);
    expect_core_reset(1'b1, reset_fall_time, "rst_n fell");
    finish_reset();
    fork
      expect_core_reset(1'b0, reset_rise_time, "rst_n rose");
      begin
        @(negedge clk);
        if (prm_tready !== 1'b1)
          error("prm_tready low after the first clk edge that saw rst_n high");
      end
    join
    apb_expect(ADDR_SHIFT, row_shift(0));

    // APB reset alone in row 1's stripe load, which pauses the load. Row 1
    // keeps the copy it took at its first word.
    wait (row_started[1]);
    wait_until(row_start[1] + 300);
    apply_reset(APB, 0, 1'b0, 1'b1);
    finish_reset();
    apb_expect(ADDR_SHIFT, 32'h0, 1'b0, '1, 3);
    apb_expect(ADDR_EPS, 32'h0);
    finish_rows(2, 1);
  endtask

  // STATUS during the pass that first clips a value of the row and after its
  // drain. The first tile starts a few cycles after the stripe's last word,
  // and a pass drains in the first 14 cycles of the next one.
  task automatic expect_drain_sat(int row, logic [31:0] earlier);
    longint pass_end;
    if (row_sat_pass(row) < 0)
      fail_now($sformatf("row %0d of %s clips no value", row, case_name));
    wait (stripe_loaded[row]);
    pass_end = stripe_end[row] + longint'(PASS_CYCLES) * (row_sat_pass(row) + 1);
    wait_until(pass_end - 200);
    apb_expect(ADDR_STATUS, earlier);
    wait_until(pass_end + 14 + 300);
    apb_expect(ADDR_STATUS, earlier | DRAIN_SAT);
  endtask

  // Each case starts from a core reset of the minimum length. sat_reset ends
  // in a long core reset of its own, so it comes last.
  task automatic test_saturation();
    string names [$];
    names = '{"sat_shift_high", "sat_shift_low", "sat_round", "sat_add_high", "sat_add_low",
              "sat_corner", "sat_reset"};
    case_name = names[0];
    load_cases(1'b1);
    bring_up();
    foreach (names[index]) begin
      apply_reset(CORE);
      finish_reset();
      if (names[index] == "sat_reset")
        sat_reset_case();
      else
        drain_sat_case(names[index]);
    end
  endtask

  // One saturation case alone
  task automatic test_saturation_case();
    load_cases(1'b1);
    bring_up();
    if (test_name == "sat_reset")
      sat_reset_case();
    else
      drain_sat_case(test_name);
  endtask

  // One row. The model lists the values that clip, at most one in these cases.
  task automatic drain_sat_case(string name);
    start_case(name, 1);
    watchdog_cycles = cycle + 90000;
    fork
      run_rows(0, 1);
      if (row_sat_pass(0) >= 0)
        expect_drain_sat(0, 32'h0);
    join
    finish_rows(1, 1);
  endtask

  // Row 0 sets DRAIN_SAT in its first drain. An APB reset alone keeps the
  // bit, and a core reset in row 0's pass 1 clears it. The core reset is long
  // enough for reads of STATUS inside it. Row 1 then clips nothing, though
  // several of its values sit exactly at the INT16 limits.
  task automatic sat_reset_case();
    logic [31:0] data;
    logic slave_error;
    longint start;
    start_case("sat_reset", 2);
    watchdog_cycles = cycle + 100000;
    configure_row(0);
    queue_norm(row_norm(0));
    queue_row(0);
    expect_drain_sat(0, 32'h0);

    // APB reset alone
    apply_reset(APB, 0, 1'b0, 1'b1);
    finish_reset();
    apb_expect(ADDR_SHIFT, 32'h0, 1'b0, '1, 3);
    wait_ns(400.0);
    apb_expect(ADDR_STATUS, DRAIN_SAT);
    apb_expect(ADDR_ROWS, 32'h0);
    configure_row(1);

    // Core reset
    $display("core reset %0d cycles into row 0", cycle - row_start[0]);
    apply_reset(CORE, SAT_RESET_CYCLES);
    expect_row(1);
    queue_row(1);
    start = cycle;
    do begin
      if ((cycle - start) * period_ns > 100.0)
        fail_now("CORE_RESET did not read 1 within 100 ns of the core reset");
      apb_read(ADDR_CFG_STATUS, data, slave_error);
    end while (data[1] !== 1'b1);
    apb_expect(ADDR_STATUS, 32'h0, 1'b1);
    apb_expect(ADDR_ROWS, 32'h0, 1'b1);
    if (reset_phase != 2)
      fail_now("the core reset ended before STATUS was read inside it");
    finish_reset();

    // From the first pclk cycle after the reset until the first status transfer
    apb_expect(ADDR_STATUS, 32'h0, 1'b1);
    start = cycle;
    do begin
      if ((cycle - start) * period_ns > 400.0)
        fail_now("STATUS still answers with apb_pslverr 400 ns after the core reset");
      apb_read(ADDR_STATUS, data, slave_error);
      if (data !== 32'h0)
        error($sformatf("STATUS %h with apb_pslverr %b after the core reset, expected 0", data,
                        slave_error));
    end while (slave_error !== 1'b0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ROWS, 32'h0);

    finish_rows(2, 1);
    if (row_token_count[0] != 0)
      error("tokens of row 0, lost to the core reset, were sent");
  endtask

  // N = 5 only. Row 0 clips in the zeroed columns alone, whose weights the
  // cases make nonzero for this run. Row 1 clips a live column of its last
  // pass, so STATUS must still read 0 once row 0's tokens are out.
  task automatic test_dead_columns();
    load_cases(1'b1);
    check_rows(2);
    if (PASSES * NCOL == 192)
      fail_now($sformatf("dead_columns needs zeroed columns, none at N = %0d", NCOL));
    if (row_sat_pass(0) >= 0 || row_sat_pass(1) != PASSES - 1)
      fail_now("dead_columns: row 0 must clip no live value, and row 1 only in its last pass");
    watchdog_cycles = longint'(2 * (PASSES + 4) * STRIPE_WORDS + 5000);
    bring_up();
    run_rows(0, 2);
    wait (rows_done >= 1);
    wait_ns(300.0);
    apb_expect(ADDR_STATUS, 32'h0);
    finish_rows(2, 2);
  endtask

  task automatic test_extremes();
    load_cases(1'b1);
    check_rows(3);
    watchdog_cycles = 220000;
    bring_up();
    run_rows(0, 3);
    finish_rows(3, 3);
  endtask

  task automatic test_single();
    load_cases(1'b1);
    check_rows(1);
    watchdog_cycles = longint'((PASSES + 4) * STRIPE_WORDS + 5000);
    bring_up();
    run_rows(0, 1);
    finish_rows(1, 1);
  endtask

  // Row 0 runs at the full rate as the reference. Row 1 gets each tile's
  // words at the last cycle that the supply rate allows, except in passes 30
  // and 31, which run ahead and hold the longest pause between two tiles.
  // Row 1 must take no more cycles than row 0, bar the first tile of pass 0,
  // which the schedule places up to 4 cycles after the stripe's last word.
  task automatic test_supply_limit();
    longint reference_cycles;
    longint row_cycles;
    load_cases(1'b1);
    check_rows(3);
    checked_rows = 2;
    watchdog_cycles = 150000;
    bring_up();
    configure_row(0);
    queue_norm(row_norm(0));
    deadline_mode = 1'b1;
    deadline_row = 1;
    ahead_first = 96 * 30;
    ahead_last = 96 * 32 - 1;
    pause_after = (1 << 16) | ((96 * 31 + 40) << 3) | (NCOL - 1);
    pause_length = 24;
    queue_row(0);
    queue_row(1);
    queue_stripe(2);
    wait (row_started[0]);
    configure_next(1);
    wait (row_started[1]);
    configure_next(2);

    wait (rows_done >= 2 && row_started[2]);
    reference_cycles = row_start[1] - row_start[0];
    row_cycles = row_start[2] - row_start[1];
    $display("reference row at the full rate: %0d cycles", reference_cycles);
    $display("FIGURE row_cycles_limit %0d", row_cycles);
    if (!pause_done)
      error("the pause between tiles was not applied");
    if (row_cycles >= LIMIT_ROW_CYCLES)
      error($sformatf("row took %0d cycles at the supply limit, limit %0d", row_cycles,
                      longint'(LIMIT_ROW_CYCLES)));
    if (row_cycles > reference_cycles + 4)
      error($sformatf("row took %0d cycles at the supply limit, %0d at the full rate",
                      row_cycles, reference_cycles));
    finish_rows(2, 2);
  endtask

  task automatic test_malformed();
    int junk_stripe;
    word_t words[$];
    load_cases(1'b1);
    check_rows(2);
    if (row_sat_pass(0) >= 0 || row_sat_pass(1) >= 0)
      fail_now("the STATUS reads of malformed need rows that do not clip");
    junk_stripe = 7;
    watchdog_cycles = 160000;
    bring_up();
    configure(row_shift(0) ^ 32'h5, row_eps(0) + 1);
    queue_norm(row_norm(0));

    // Words before a stripe, without pix_tuser
    for (int index = 0; index < 3; index++)
      pix_queue.push_back(make_word({4{32'hDEAD_0000 + index}}, 1'b0, 2'd0, -1, MARK_OTHER));
    wait (pix_marked[MARK_OTHER] == 3);
    wait_ns(250.0);
    apb_expect(ADDR_STATUS, 32'h2);

    // A stripe cut short and started again after a configuration write
    for (int index = 0; index < 700; index++)
      pix_queue.push_back(stripe_word(-1, junk_stripe, index));
    wait (pix_queue.size() == 0);
    configure_row(0);

    // Row 0 with pix_tlast wrong on two words
    for (int index = 0; index < STRIPE_WORDS; index++) begin
      word_t word;
      word = stripe_word(0, row_stripe(0), index);
      if (index == 3 * LINE_WORDS + 5 || index == 20 * LINE_WORDS + 41) begin
        word.last = !word.last;
        word.mark = MARK_FRAMING;
      end
      pix_queue.push_back(word);
    end

    // Row 0 parameters with words of the wrong kind and wrong prm_tlast
    for (int pass = 0; pass < n_pass; pass++) begin
      if (pass == 3)
        prm_queue.push_back(make_word({4{32'h5A5A_0003}}, 1'b0, 2'd0, -1, MARK_KIND));
      for (int index = 0; index < n_pass_words; index++)
        prm_queue.push_back(positional_word(0, pass, index));
      for (int tile = 0; tile < 96; tile++)
        for (int column = 0; column < n_col; column++) begin
          word_t word;
          word = weight_word(0, pass, tile, column);
          if (pass == 5 && ((tile == 10 && column == 2) || (tile == 95 && column == NCOL - 1))) begin
            word.last = !word.last;
            word.mark = MARK_FRAMING;
          end
          prm_queue.push_back(word);
          if (pass == 2 && tile == 10 && column == 1)
            prm_queue.push_back(make_word({4{32'h7E57_0001}}, 1'b0, 2'd1, -1, MARK_KIND));
          if (pass == 2 && tile == 20 && column == NCOL - 1)
            prm_queue.push_back(make_word({4{32'h7E57_0002}}, 1'b0, 2'd3, -1, MARK_KIND));
        end
    end

    // Row 1: a stray word ahead of its stripe, and the norm words sent again
    // inside pass 3 with prm_tlast on the wrong words
    pix_queue.push_back(make_word({4{32'hDEAD_0100}}, 1'b0, 2'd0, -1));
    queue_stripe(1);
    for (int pass = 0; pass < n_pass; pass++) begin
      for (int index = 0; index < n_pass_words; index++)
        prm_queue.push_back(positional_word(1, pass, index));
      for (int tile = 0; tile < 96; tile++)
        for (int column = 0; column < n_col; column++) begin
          prm_queue.push_back(weight_word(1, pass, tile, column));
          if (pass == 3 && tile == 7 && column == 1)
            for (int index = 0; index < n_norm; index++) begin
              word_t word;
              word = norm_word(row_norm(1), index);
              if (index == 10 || index == 47)
                word.last = !word.last;
              word.mark = MARK_OTHER;
              prm_queue.push_back(word);
            end
        end
    end

    wait (stripe_loaded[0]);
    wait_ns(250.0);
    apb_expect(ADDR_STATUS, 32'h3);
    if (pix_marked[MARK_FRAMING] != 2)
      error("pix_tlast errors were not all sent");
    wait (prm_marked[MARK_KIND] == 3);
    wait_ns(250.0);
    apb_expect(ADDR_STATUS, 32'h7);
    wait (prm_marked[MARK_FRAMING] == 2);
    wait_ns(250.0);
    apb_expect(ADDR_STATUS, 32'hF);
    finish_rows(2, 2, 32'hF);
  endtask

  task automatic test_reset();
    int offset;
    load_cases(1'b1);
    check_rows(5);
    watchdog_cycles = 230000;
    set_stalls(PIX, 10, 0, 0, 0);
    set_stalls(PRM, 10, 5, 10, 40);
    set_stalls(TOK, 20, 0, 0, 0);
    bring_up();
    configure_row(0);
    queue_norm(row_norm(0));
    queue_row(0);

    // Core reset alone in row 0. Row 1 starts from words offered in the
    // first cycle after it, and the norm words are not sent again.
    wait (row_started[0]);
    offset = seed == 1 ? random_range(PIX, 300, 12000) : random_range(PIX, 20, 1300);
    wait_until(row_start[0] + longint'(offset));
    $display("core reset %0d cycles into row 0", offset);
    apply_reset(CORE);
    expect_row(1);
    queue_row(1);
    finish_reset();
    apb_expect(ADDR_SHIFT, row_shift(0));
    apb_expect(ADDR_EPS, row_eps(0));

    // APB reset alone in row 1, which goes on with its own copy
    wait (row_started[1]);
    offset = seed == 1 ? random_range(PIX, 300, 20000) : random_range(PIX, 20, 1300);
    wait_until(row_start[1] + longint'(offset));
    $display("APB reset %0d cycles into row 1", offset);
    apply_reset(APB, 0, 1'b0, 1'b1);
    queue_row(2);
    finish_reset();
    apb_expect(ADDR_SHIFT, 32'h0, 1'b0, '1, 3);
    apb_expect(ADDR_EPS, 32'h0);
    configure_row(2);

    // Both resets while row 1 sends its tokens and row 2 loads
    offset = random_range(PIX, 20, 300);
    wait (row_token_count[1] >= offset);
    $display("both resets after %0d token words of row 1", offset);
    apply_reset(BOTH);
    expect_row(3);
    queue_norm(row_norm(3));
    queue_row(3);
    finish_reset();
    apb_expect(ADDR_ID, ID_VALUE, 1'b0, '1, 3);
    apb_expect(ADDR_SHIFT, 32'h0);
    apb_expect(ADDR_EPS, 32'h0);

    // Core reset alone in row 3 while the first word of row 4 waits, valid,
    // and the APB registers hold row 4's values
    wait (row_started[3]);
    configure_row(4);
    queue_stripe(4);
    offset = random_range(PIX, 3000, 15000);
    wait_until(row_start[3] + longint'(offset));
    if (pix_queue.size() != STRIPE_WORDS || pix_tvalid !== 1'b1)
      error("the first word of row 4 is not waiting at the core reset");
    $display("core reset %0d cycles into row 3", offset);
    apply_reset(CORE, 0, 1'b1);
    expect_row(4);
    queue_params(4);
    finish_reset();
    apb_expect(ADDR_SHIFT, row_shift(4));
    finish_rows(5, 1);
    if (row_token_count[0] != 0 || row_token_count[2] != 0 || row_token_count[3] != 0)
      error("tokens of a row lost to a reset were sent");
  endtask

  task automatic test_reset_sweep();
    int kinds [$];
    int sweep_cycles;
    logic [31:0] value;
    real written;
    load_cases(1'b1);
    check_rows(1);
    watchdog_cycles = 400000;
    bring_up();
    configure(32'd5, 32'd55);
    kinds = '{CORE, APB, BOTH};

    // The acknowledge returns in about half of a four-phase transfer, so the
    // sweep covers twice the time from the write to CFG_BUSY = 0.
    @(negedge pclk);
    written = $realtime + 25.0;
    apb_write(ADDR_SHIFT, 32'd6);
    wait_cfg_idle();
    sweep_cycles = int'($ceil(2.0 * ($realtime - written) / period_ns)) + 8;
    $display("CFG_BUSY cleared within %0.1f ns of the write; %0d reset starts swept",
             $realtime - written, sweep_cycles);

    // Each reset, started in each clock cycle of a configuration transfer
    foreach (kinds[kind_index]) begin
      for (int offset = 0; offset < sweep_cycles; offset++) begin
        value = 32'((offset * 3 + kind_index) % 32);
        @(negedge pclk);
        written = $realtime + 25.0;
        fork
          apb_write(ADDR_SHIFT, value);
          begin
            while ($realtime < written + offset * period_ns)
              @(negedge clk);
            apply_reset(kinds[kind_index]);
          end
        join
        finish_reset();
        if (kinds[kind_index] == CORE)
          apb_expect(ADDR_SHIFT, value);
        else
          apb_expect(ADDR_SHIFT, 32'h0, 1'b0, '1, 3);
        wait_config_valid();
        wait_cfg_idle();
        apb_expect(ADDR_CFG_STATUS, 32'h0);
      end
    end
    if (reset_skipped != 0)
      $display("%0d reset starts moved off a pclk edge", reset_skipped);

    // The row's values written back to back, then a core reset while they
    // cross. The core must ask for them again after the reset.
    @(negedge pclk);
    written = $realtime + 55.0;
    fork
      begin
        apb_write(ADDR_EPS, row_eps(0));
        apb_write(ADDR_SHIFT, row_shift(0));
      end
      begin
        while ($realtime < written + 20 * period_ns)
          @(negedge clk);
        apply_reset(CORE);
      end
    join
    queue_norm(row_norm(0));
    queue_row(0);
    finish_reset();
    apb_expect(ADDR_SHIFT, row_shift(0));
    apb_expect(ADDR_EPS, row_eps(0));
    finish_rows(1, 1);

    status_reset_cases();
  endtask

  task automatic test_apb_map();
    logic [31:0] data;
    logic slave_error;
    logic [11:0] unmapped [$];
    watchdog_cycles = 30000;
    load_cases(1'b0);

    // APB domain out of reset, core still in reset
    bring_up(1'b0);
    apb_expect(ADDR_SHIFT, 32'h0);
    apb_expect(ADDR_EPS, 32'h0);
    wait_ns(100.0);
    apb_expect(ADDR_CFG_STATUS, 32'h2, 1'b0, 32'hFFFF_FFFE);
    apb_expect(ADDR_STATUS, 32'h0, 1'b1);
    apb_expect(ADDR_ROWS, 32'h0, 1'b1);
    apb_write(ADDR_SHIFT, 32'hFFFF_FFFF);
    apb_expect(ADDR_SHIFT, 32'h1F);
    if (pix_tready !== 1'b0)
      error("pix_tready high while the core is in reset");

    // Core out of reset
    while (!quiet_at($realtime))
      @(negedge clk);
    rst_n_r = 1'b1;
    wait_config_valid();
    wait_cfg_idle();
    wait_ns(400.0);
    apb_expect(ADDR_CFG_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ROWS, 32'h0);

    // Read-only and unmapped offsets
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_GEOMETRY, 32'h0, 1'b1);
    apb_write(ADDR_CFG_STATUS, 32'h3, 1'b1);
    apb_write(ADDR_STATUS, 32'hF, 1'b1);
    apb_write(ADDR_ROWS, 32'h1234, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_GEOMETRY, {16'h0, 8'(PASSES), 8'(NCOL)});
    apb_expect(ADDR_CFG_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ROWS, 32'h0);
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'h410,
                 12'hFFC};
    foreach (unmapped[index]) begin
      apb_expect(unmapped[index], 32'h0, 1'b1);
      apb_write(unmapped[index], 32'h0000_0007, 1'b1);
    end
    apb_expect(ADDR_SHIFT, 32'h1F);
    apb_expect(ADDR_EPS, 32'h0);
    apb_expect(ADDR_CFG_STATUS, 32'h0);

    // Byte lanes of the address and field widths
    apb_write(ADDR_SHIFT | 12'h3, 32'hFFFF_FFEA);
    apb_expect(ADDR_SHIFT | 12'h2, 32'h0A);
    apb_write(ADDR_EPS | 12'h1, 32'hA5A5_A5A5);
    apb_expect(ADDR_CFG_STATUS, 32'h1);
    wait_cfg_idle();
    apb_expect(ADDR_EPS | 12'h3, 32'hA5A5_A5A5);
    apb_expect(ADDR_ID | 12'h1, ID_VALUE);

    // Long core reset: status reads fail, configuration stays
    while (!quiet_at($realtime))
      @(negedge clk);
    rst_n_r = 1'b0;
    wait_ns(200.0);
    apb_expect(ADDR_CFG_STATUS, 32'h2, 1'b0, 32'hFFFF_FFFE);
    apb_expect(ADDR_STATUS, 32'h0, 1'b1);
    apb_expect(ADDR_ROWS, 32'h0, 1'b1);
    apb_expect(ADDR_SHIFT, 32'h0A);
    while (!quiet_at($realtime))
      @(negedge clk);
    rst_n_r = 1'b1;
    wait_config_valid();
    wait_ns(400.0);
    apb_expect(ADDR_CFG_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);

    // Long APB reset: registers return to their reset values
    while (!quiet_at($realtime))
      @(negedge clk);
    presetn_r = 1'b0;
    wait_ns(200.0);
    if (pix_tready !== 1'b0)
      error("pix_tready high during an APB reset");
    while (!quiet_at($realtime))
      @(negedge clk);
    presetn_r = 1'b1;
    apb_expect(ADDR_SHIFT, 32'h0, 1'b0, '1, 3);
    apb_expect(ADDR_EPS, 32'h0);
    wait_config_valid();
    wait_cfg_idle();
  endtask

  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    trace = $test$plusargs("trace");
    if (period_ns <= 0.0)
      fail_now("bad +period_ns");
    case_name = test_name;
    n_col = NCOL;
    n_pass = PASSES;
    n_pass_words = PASS_WORDS;
    n_norm = 48;
    seed_streams(seed);
    pclk_phase = period_ns / 12.0 + 3.0 * period_ns;
    clk_half = period_ns / 2.0;
    $display("test=%s seed=%0d period_ns=%0.4f columns=%0d", test_name, seed, period_ns, NCOL);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "malformed": test_malformed();
      "extremes": test_extremes();
      "supply_limit": test_supply_limit();
      "apb_map": test_apb_map();
      "single": test_single();
      "sink_hold": test_sink_hold();
      "reset_bypass": test_reset_bypass();
      "saturation": test_saturation();
      "sat_shift_high", "sat_shift_low", "sat_round", "sat_add_high", "sat_add_low",
      "sat_corner", "sat_reset": test_saturation_case();
      "dead_columns": test_dead_columns();
      default: fail_now({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
