// Capelin-RPE top-level testbench
`timescale 1ns/1ps

module rpe_tb;

  localparam int JOBS_MAX = 64;
  localparam int WORDS_MAX = 264 + 48 * JOBS_MAX;
  localparam int CONFIGS = 8;
  localparam int RESET_CONFIG = 4;
  localparam int DRAWN_CONFIG = 5;
  localparam int QUEUE_SIZE = 256;
  localparam int SEND_SIZE = 1024;
  localparam int FILL_SLOTS = 64;
  localparam int FILL_LATENCY = 512;
  localparam int RESULTS_MAX = 4096;
  localparam int KIND_FULL = 0;
  localparam int KIND_PARTIAL = 1;
  localparam int KIND_ORPHAN = 2;
  localparam logic [31:0] CASE_MAGIC = 32'h52504531;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period = 0.909;
  real ring_period = 10.0;

  // Design inputs
  logic job_valid = 1'b0;
  logic job_first = 1'b0;
  logic [127:0] job_data = '0;
  logic req_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [383:0] fill_data = '0;
  logic res_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // Design outputs
  wire job_ready;
  wire req_valid;
  wire [39:0] req_data;
  wire res_valid;
  wire [95:0] res_data;
  wire ring_out;
  wire [15:0] scan_out;

  rpe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_first   (job_first),
    .job_data    (job_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state and failure report
  string test_name = "workload";
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  bit failed = 1'b0;
  bit still_buses = 1'b0;
  int cycle = 0;
  int cycle_limit = 120000;
  real edge_time = 0.0;
  real previous_edge_time = 0.0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
      $finish;
    end
  endfunction

  // Random numbers
  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(int'(random_word() % 32'd1000)) / 1000.0;
  endfunction

  // Clocks
  initial begin : core_clock
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // Start the ring clock off any core edge
  initial begin : ring_clock
    #3.302;
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Case file and configurations
  // ---------------------------------------------------------------------

  logic [31:0] words [0:WORDS_MAX-1];
  int config_count = 0;
  int job_count = 0;

  bit config_defined [0:CONFIGS-1];
  logic [189:0] config_chain [0:CONFIGS-1];
  int config_lambda [0:CONFIGS-1];
  int config_survivors [0:CONFIGS-1];
  int config_steps [0:CONFIGS-1];
  int config_early [0:CONFIGS-1];
  int config_weight [0:CONFIGS-1][0:7];
  int config_mvd [0:CONFIGS-1][0:15];

  function automatic logic [31:0] job_word(input int job, input int index);
    return words[264 + 48 * job + index];
  endfunction

  function automatic logic [63:0] job_reference(input int job, input int list, input int index);
    int word;
    word = 8 * list + 4 * (index / 2) + 2 * (index % 2);
    return {job_word(job, word + 1), job_word(job, word)};
  endfunction

  function automatic logic [31:0] job_picture(input int job, input int list, input int index);
    return job_word(job, 16 + 4 * list + index);
  endfunction

  function automatic logic [127:0] job_beat(input int job, input int beat);
    return {job_word(job, 4 * beat + 3), job_word(job, 4 * beat + 2), job_word(job, 4 * beat + 1), job_word(job, 4 * beat)};
  endfunction

  function automatic logic [95:0] case_result(input int job, input int k);
    return {job_word(job, 34 + 4 * k), job_word(job, 33 + 4 * k), job_word(job, 32 + 4 * k)};
  endfunction

  // Decode a chain image into the limited configuration
  function automatic void decode_config(input int k);
    logic [189:0] chain;
    chain = config_chain[k];
    config_lambda[k] = int'(chain[15:0]);
    for (int e = 0; e < 8; e++)
      config_weight[k][e] = int'(chain[16 + 5 * e +: 5]);
    for (int e = 0; e < 16; e++)
      config_mvd[k][e] = int'(chain[56 + 8 * e +: 8]);
    config_survivors[k] = (chain[185:184] == 2'd0) ? 1 : int'(chain[185:184]);
    config_steps[k] = (chain[188:186] > 3'd4) ? 4 : int'(chain[188:186]);
    config_early[k] = int'(chain[189]);
  endfunction

  function automatic void load_config_block(input int k);
    int base;
    logic [189:0] chain;
    base = 8 + 64 * k;
    chain = '0;
    if (words[base] > 32'hFFFF || words[base + 1] > 3 || words[base + 2] > 7 || words[base + 3] > 1)
      fail($sformatf("case file: configuration %0d has a field out of range", k));
    chain[15:0] = words[base][15:0];
    for (int e = 0; e < 8; e++) begin
      if (words[base + 4 + e] > 31)
        fail($sformatf("case file: weight %0d of configuration %0d out of range", e, k));
      chain[16 + 5 * e +: 5] = words[base + 4 + e][4:0];
    end
    for (int e = 0; e < 16; e++) begin
      if (words[base + 12 + e] > 255)
        fail($sformatf("case file: MVD entry %0d of configuration %0d out of range", e, k));
      chain[56 + 8 * e +: 8] = words[base + 12 + e][7:0];
    end
    chain[185:184] = words[base + 1][1:0];
    chain[188:186] = words[base + 2][2:0];
    chain[189] = words[base + 3][0];
    config_chain[k] = chain;
    decode_config(k);
  endfunction

  function automatic logic [189:0] reset_chain();
    logic [189:0] chain;
    chain = '0;
    for (int e = 0; e < 8; e++)
      chain[16 + 5 * e +: 5] = 5'd16;
    chain[185:184] = 2'd3;
    chain[188:186] = 3'd4;
    chain[189] = 1'b1;
    return chain;
  endfunction

  function automatic string config_name(input int k);
    if (k == RESET_CONFIG)
      return "reset values";
    if (k >= DRAWN_CONFIG)
      return $sformatf("drawn %0d", k - DRAWN_CONFIG);
    return $sformatf("%0d", k);
  endfunction

  function automatic string config_text(input logic [CONFIGS-1:0] mask);
    string text;
    text = "";
    for (int k = 0; k < CONFIGS; k++)
      if (mask[k])
        text = (text == "") ? config_name(k) : {text, " or ", config_name(k)};
    if (text == "")
      text = "none";
    return text;
  endfunction

  // Map a chain image back to a known configuration
  function automatic int config_lookup(input logic [189:0] chain);
    for (int k = 0; k < CONFIGS; k++)
      if (config_defined[k] && config_chain[k] == chain)
        return k;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Reference function
  // ---------------------------------------------------------------------

  logic [9:0] model_window [0:1][0:35][0:35];
  logic [9:0] model_original [0:31][0:31];
  logic [95:0] model_result [0:JOBS_MAX-1][0:CONFIGS-1];
  int model_step_total [0:JOBS_MAX-1][0:CONFIGS-1];
  int model_count [0:JOBS_MAX-1][0:CONFIGS-1];
  int model_pair [0:JOBS_MAX-1][0:CONFIGS-1][0:2];
  int job_pairs [0:JOBS_MAX-1];

  function automatic logic [9:0] picture_sample(input logic [31:0] picture, input logic [31:0] x, input logic [31:0] y);
    logic [31:0] h;
    h = x * 32'h9E3779B1;
    h = h ^ (y * 32'h7FEB352D);
    h = h ^ (picture * 32'h846CA68B);
    h = h ^ (h >> 16);
    h = h * 32'h045D9F3B;
    h = h ^ (h >> 16);
    return h[9:0];
  endfunction

  function automatic logic [31:0] extend(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int poc_distance(input logic [63:0] reference);
    return reference[62] ? int'(reference[62:56]) - 128 : int'(reference[62:56]);
  endfunction

  // Long loops are kept rolled. Verilator would unroll them and inline the result into every caller, which
  // makes its output gigabytes long.
  function automatic void model_load_window(input int job, input int list, input int index);
    logic [63:0] reference;
    logic [31:0] picture;
    logic [31:0] x;
    logic [31:0] y;
    reference = job_reference(job, list, index);
    picture = job_picture(job, list, index);
    x = extend(reference[15:0]);
    y = extend(reference[31:16]);
    /* verilator unroll_disable */
    for (int r = 0; r < 36; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 36; c++) begin
        model_window[list][r][c] = picture_sample(picture, x + 32'(4 * (c - 2)), y + 32'(4 * (r - 2)));
      end
    end
  endfunction

  function automatic void model_load_original(input int job);
    logic [31:0] picture;
    logic [31:0] x;
    logic [31:0] y;
    picture = job_word(job, 24);
    x = job_word(job, 25);
    y = job_word(job, 26);
    /* verilator unroll_disable */
    for (int r = 0; r < 32; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 32; c++) begin
        model_original[r][c] = picture_sample(picture, x + 32'(4 * c), y + 32'(4 * r));
      end
    end
  endfunction

  function automatic int model_sad(input int dx0, input int dy0, input int dx1, input int dy1);
    int total;
    int average;
    int original;
    total = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 32; r++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 32; c++) begin
        average = (int'(model_window[0][r + 2 + dy0][c + 2 + dx0]) + int'(model_window[1][r + 2 + dy1][c + 2 + dx1]) + 1) >> 1;
        original = int'(model_original[r][c]);
        total = total + ((average > original) ? average - original : original - average);
      end
    end
    return total;
  endfunction

  function automatic int model_cost(input int k, input int dx0, input int dy0, input int dx1, input int dy1);
    int index;
    index = 4 * smaller(3, magnitude(dx0) + magnitude(dy0)) + smaller(3, magnitude(dx1) + magnitude(dy1));
    return model_sad(dx0, dy0, dx1, dy1) + ((config_lambda[k] * config_mvd[k][index]) >> 4);
  endfunction

  // Rank the 16 pairs and keep the survivors in slot order
  function automatic void model_rank(input int job, input int k);
    longint estimate [0:15];
    bit usable [0:15];
    bit taken [0:15];
    logic [63:0] first;
    logic [63:0] second;
    int valid;
    int distance;
    int best;
    valid = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 16; p++) begin
      first = job_reference(job, 0, p / 4);
      second = job_reference(job, 1, p % 4);
      usable[p] = first[63] && second[63];
      taken[p] = 1'b0;
      distance = smaller(7, (magnitude(poc_distance(first)) + magnitude(poc_distance(second))) >> 1);
      estimate[p] = ((longint'(first[55:32]) + longint'(second[55:32])) * longint'(config_weight[k][distance])) >>> 4;
      if (usable[p])
        valid++;
    end
    model_count[job][k] = smaller(config_survivors[k], valid);
    for (int s = 0; s < 3; s++)
      model_pair[job][k][s] = 0;
    for (int s = 0; s < model_count[job][k]; s++) begin
      best = -1;
      /* verilator unroll_disable */
      for (int p = 0; p < 16; p++) begin
        if (usable[p] && !taken[p] && (best < 0 || estimate[p] < estimate[best]))
          best = p;
      end
      taken[best] = 1'b1;
      model_pair[job][k][s] = best;
    end
  endfunction

  // Refine every survivor and pick the result
  function automatic void model_search(input int job, input int k);
    int best_cost;
    int best_pair;
    logic [63:0] best_vectors;
    int steps;
    int pair;
    int dx0;
    int dy0;
    int dx1;
    int dy1;
    int center;
    int moving;
    int mx;
    int my;
    int nx;
    int ny;
    int winner;
    int winner_cost;
    int wx;
    int wy;
    int cost;
    logic [63:0] first;
    logic [63:0] second;
    model_rank(job, k);
    if (model_count[job][k] == 0) begin
      model_result[job][k] = {6'd0, 1'b1, 4'd0, 21'h1FFFFF, 64'd0};
      model_step_total[job][k] = 0;
      return;
    end
    best_cost = -1;
    best_pair = 0;
    best_vectors = '0;
    steps = 0;
    for (int s = 0; s < model_count[job][k]; s++) begin
      pair = model_pair[job][k][s];
      model_load_window(job, 0, pair / 4);
      model_load_window(job, 1, pair % 4);
      dx0 = 0;
      dy0 = 0;
      dx1 = 0;
      dy1 = 0;
      center = model_cost(k, 0, 0, 0, 0);
      for (int step = 0; step < config_steps[k]; step++) begin
        moving = step % 2;
        mx = moving ? dx1 : dx0;
        my = moving ? dy1 : dy0;
        winner = 0;
        winner_cost = center;
        wx = mx;
        wy = my;
        /* verilator unroll_disable */
        for (int position = 1; position <= 4; position++) begin
          nx = mx + ((position == 1) ? -1 : (position == 2) ? 1 : 0);
          ny = my + ((position == 3) ? -1 : (position == 4) ? 1 : 0);
          if (magnitude(nx) <= 2 && magnitude(ny) <= 2) begin
            cost = model_cost(k, moving ? dx0 : nx, moving ? dy0 : ny, moving ? nx : dx1, moving ? ny : dy1);
            if (cost < winner_cost) begin
              winner = position;
              winner_cost = cost;
              wx = nx;
              wy = ny;
            end
          end
        end
        steps++;
        if (moving) begin
          dx1 = wx;
          dy1 = wy;
        end else begin
          dx0 = wx;
          dy0 = wy;
        end
        center = winner_cost;
        if (winner == 0 && config_early[k] != 0)
          break;
      end
      if (best_cost < 0 || center < best_cost || (center == best_cost && pair < best_pair)) begin
        best_cost = center;
        best_pair = pair;
        first = job_reference(job, 0, pair / 4);
        second = job_reference(job, 1, pair % 4);
        best_vectors = {second[31:16] + 16'(4 * dy1), second[15:0] + 16'(4 * dx1),
                        first[31:16] + 16'(4 * dy0), first[15:0] + 16'(4 * dx0)};
      end
    end
    model_result[job][k] = {6'd0, 1'b0, 4'(best_pair), 21'(best_cost), best_vectors};
    model_step_total[job][k] = steps;
  endfunction

  function automatic logic [95:0] expected_result(input int job, input int k);
    if (k < config_count)
      return case_result(job, k);
    return model_result[job][k];
  endfunction

  // Read the case file and check the reference function against it
  function automatic void load_case(input string name);
    string path;
    logic [63:0] first;
    logic [63:0] second;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < WORDS_MAX; i++)
      words[i] = '0;
    $readmemh(path, words);
    if (words[0] != CASE_MAGIC) begin
      fail({"case file ", path, " missing or without its header"});
      return;
    end
    config_count = int'(words[1]);
    job_count = int'(words[2]);
    if (config_count < 1 || config_count > 4 || job_count < 1 || job_count > JOBS_MAX) begin
      fail($sformatf("case file %s: %0d configurations and %0d jobs, the bench takes 1 to 4 and 1 to %0d",
                     path, config_count, job_count, JOBS_MAX));
      return;
    end
    for (int k = 0; k < CONFIGS; k++)
      config_defined[k] = (k < config_count || k == RESET_CONFIG);
    for (int k = 0; k < config_count; k++)
      load_config_block(k);
    config_chain[RESET_CONFIG] = reset_chain();
    decode_config(RESET_CONFIG);
    for (int job = 0; job < job_count && !failed; job++) begin
      if (job_word(job, 27) >= 32'(config_count))
        fail($sformatf("case file %s: job %0d names configuration %0d", path, job, job_word(job, 27)));
      job_pairs[job] = 0;
      for (int p = 0; p < 16; p++) begin
        first = job_reference(job, 0, p / 4);
        second = job_reference(job, 1, p % 4);
        if (first[63] && second[63])
          job_pairs[job]++;
      end
      model_load_original(job);
      /* verilator unroll_disable */
      for (int k = 0; k < CONFIGS; k++) begin
        if (config_defined[k])
          model_search(job, k);
      end
      for (int k = 0; k < config_count; k++) begin
        if (model_result[job][k] != case_result(job, k))
          fail($sformatf("reference function and case file disagree on job %0d, configuration %0d: %h against %h",
                         job, k, model_result[job][k], case_result(job, k)));
        if (32'(model_step_total[job][k]) != job_word(job, 35 + 4 * k))
          fail($sformatf("reference function and case file disagree on the steps of job %0d, configuration %0d: %0d against %0d",
                         job, k, model_step_total[job][k], job_word(job, 35 + 4 * k)));
      end
    end
    if (!failed)
      $display("case %s: %0d jobs, %0d configurations, every expected result reproduced", path, job_count, config_count);
  endfunction

  // Draw a configuration of random raw values; the reference function gives its results
  function automatic void draw_config(input int k);
    logic [191:0] raw;
    logic [189:0] chain;
    for (int i = 0; i < 6; i++)
      raw[32 * i +: 32] = random_word();
    chain = raw[189:0];
    if (random_chance(50))
      chain[15:0] = chain[15:0] >> random_range(0, 15);
    config_chain[k] = chain;
    config_defined[k] = 1'b1;
    decode_config(k);
    for (int job = 0; job < job_count; job++) begin
      model_load_original(job);
      model_search(job, k);
    end
    $display("configuration %s: lambda %0d, raw survivor count %0d, raw step limit %0d, early exit %0d",
             config_name(k), config_lambda[k], chain[185:184], chain[188:186], config_early[k]);
  endfunction

  // ---------------------------------------------------------------------
  // Ring and configuration model
  // ---------------------------------------------------------------------

  logic [190:0] chain_model = '0;
  bit shadow_flag = 1'b0;
  int shadow_config = RESET_CONFIG;
  int config_current = -1;
  bit update_pending = 1'b0;
  int update_config = 0;
  real update_time = -1000.0;
  real last_update_time = -1000.0;

  // Ring edges that change the shadow or its flag, and the core's capture after its last release
  real change_time = -1000.0;
  string change_name = "none";
  bit flag_before_change = 1'b0;
  int config_before_change = RESET_CONFIG;
  real capture_time = -1000.0;
  int window_faults = 0;
  int taken_faults = 0;

  // Signed time difference in ps
  function automatic string ps_text(input real delta);
    return $sformatf("%s%0.1f ps", (delta < 0.0) ? "-" : "+", 1000.0 * ((delta < 0.0) ? -delta : delta));
  endfunction

  // The crossing run counts its faults and reports them at the end of its sweep
  function automatic void crossing_fault(input string message, inout int count);
    if (test_name != "crossing") begin
      fail(message);
      return;
    end
    count++;
    $display("[%0d] crossing fault: %s", cycle, message);
  endfunction

  function automatic void note_change(input real when, input string name, input bit flag, input int k);
    if (when >= capture_time - 0.0001 && when <= capture_time + core_period + 0.001)
      crossing_fault($sformatf("%s at C%s changes the shadow or its flag inside the capture window", name,
                               ps_text(when - capture_time)), window_faults);
    flag_before_change = shadow_flag;
    config_before_change = shadow_config;
    shadow_flag = flag;
    shadow_config = k;
    change_time = when;
    change_name = name;
  endfunction

  function automatic void resolve_pending(input real now);
    if (update_pending && now > update_time + 2.0 * ring_period) begin
      config_current = update_config;
      update_pending = 1'b0;
    end
  endfunction

  // Configurations a beat 0 accepted at this time may take
  function automatic logic [CONFIGS-1:0] config_candidates(input real now);
    logic [CONFIGS-1:0] mask;
    resolve_pending(now);
    if (config_current < 0) begin
      fail("beat 0 accepted before any configuration was loaded");
      return '0;
    end
    mask = '0;
    mask[config_current] = 1'b1;
    if (update_pending && now > update_time)
      mask[update_config] = 1'b1;
    return mask;
  endfunction

  // ---------------------------------------------------------------------
  // Mode decision: job sender and intake model
  // ---------------------------------------------------------------------

  int send_job [0:SEND_SIZE-1];
  int send_kind [0:SEND_SIZE-1];
  int send_beats [0:SEND_SIZE-1];
  int send_not_before [0:SEND_SIZE-1];
  int send_latency [0:SEND_SIZE-1];
  int send_head = 0;
  int send_tail = 0;

  bit sender_busy = 1'b0;
  bit sender_hold = 1'b0;
  int sender_pause = -1;
  int sender_entry = 0;
  int sender_beat = 0;
  int sender_end = 4;
  int sender_gap = 0;
  int sender_gap_percent = 0;
  int sender_gap_max = 1;
  int beats_accepted = 0;
  int beats_seen = 0;
  int beats_dropped = 0;
  int jobs_abandoned = 0;

  bit assembling = 1'b0;
  int assembly_job = 0;
  int assembly_beats = 0;
  int assembly_entry = 0;
  logic [CONFIGS-1:0] assembly_configs = '0;

  // Jobs that entered the block's queue, by sequence number
  int queue_job [0:QUEUE_SIZE-1];
  logic [CONFIGS-1:0] queue_configs [0:QUEUE_SIZE-1];
  int queue_requests [0:QUEUE_SIZE-1];
  int queue_half [0:QUEUE_SIZE-1];
  int queue_latency [0:QUEUE_SIZE-1];
  int queue_head = 0;
  int queue_tail = 0;
  int jobs_queued = 0;
  int jobs_lost = 0;

  task automatic push_job(input int job, input int kind, input int beats, input int not_before, input int latency);
    int slot;
    wait (send_tail - send_head < SEND_SIZE);
    slot = send_tail % SEND_SIZE;
    send_job[slot] = job;
    send_kind[slot] = kind;
    send_beats[slot] = beats;
    send_not_before[slot] = not_before;
    send_latency[slot] = latency;
    send_tail++;
  endtask

  function automatic void enqueue_job();
    int slot;
    slot = queue_tail % QUEUE_SIZE;
    queue_job[slot] = assembly_job;
    queue_configs[slot] = assembly_configs;
    queue_requests[slot] = 0;
    queue_half[slot] = 0;
    queue_latency[slot] = send_latency[assembly_entry];
    $display("[%0d] job %0d queued: case job %0d under configuration %s", cycle, queue_tail, assembly_job, config_text(assembly_configs));
    queue_tail++;
    jobs_queued++;
    if (queue_tail - queue_head > QUEUE_SIZE - 8)
      fail("bench: too many jobs without a result");
  endfunction

  function automatic void observe_job_beat();
    int job;
    int beat;
    job = send_job[sender_entry];
    beat = sender_beat;
    beats_accepted++;
    if (job_first) begin
      if (assembling) begin
        jobs_abandoned++;
        $display("[%0d] beat 0 of case job %0d restarts the intake, %0d beats of case job %0d dropped",
                 cycle, job, assembly_beats, assembly_job);
      end
      assembling = 1'b1;
      assembly_job = job;
      assembly_beats = 1;
      assembly_entry = sender_entry;
      assembly_configs = config_candidates(edge_time);
    end else if (assembling) begin
      if (assembly_job != job || assembly_beats != beat)
        fail("bench: beats of two jobs were mixed");
      assembly_beats++;
      if (assembly_beats == 4) begin
        assembling = 1'b0;
        enqueue_job();
      end
    end else begin
      beats_dropped++;
      $display("[%0d] beat %0d of case job %0d offered without a beat 0 and dropped", cycle, beat, job);
    end
    sender_beat++;
    if (sender_beat == sender_end)
      sender_busy = 1'b0;
    if (sender_gap_percent > 0 && random_chance(sender_gap_percent))
      sender_gap = random_range(1, sender_gap_max);
  endfunction

  // Drive the job bus while job_valid is low. The words are drawn even with +still_buses, so that
  // the rest of the run keeps its random sequence.
  function automatic void drive_job_idle();
    logic first;
    logic [127:0] data;
    first = random_word() & 1;
    data = {random_word(), random_word(), random_word(), random_word()};
    if (!still_buses) begin
      job_first = first;
      job_data = data;
    end
  endfunction

  function automatic void drive_jobs();
    int slot;
    if (!sender_busy && send_head != send_tail && !sender_hold) begin
      slot = send_head % SEND_SIZE;
      if (cycle >= send_not_before[slot]) begin
        sender_entry = slot;
        send_head++;
        sender_busy = 1'b1;
        sender_beat = (send_kind[slot] == KIND_ORPHAN) ? send_beats[slot] : 0;
        sender_end = (send_kind[slot] == KIND_PARTIAL) ? send_beats[slot] : 4;
      end
    end
    if (sender_gap > 0) begin
      sender_gap--;
      job_valid = 1'b0;
      drive_job_idle();
    end else if (sender_busy && sender_beat != sender_pause) begin
      job_valid = 1'b1;
      job_first = (sender_beat == 0 && send_kind[sender_entry] != KIND_ORPHAN);
      job_data = job_beat(send_job[sender_entry], sender_beat);
    end else begin
      job_valid = 1'b0;
      drive_job_idle();
    end
  endfunction

  // ---------------------------------------------------------------------
  // Interpolator: request check and fill rows
  // ---------------------------------------------------------------------

  int request_seq = 0;
  bit request_started = 1'b0;
  int half_expected = 0;
  bit half_free = 1'b0;
  int requests_accepted = 0;
  bit requested_since_reset = 1'b0;
  int req_ready_percent = 100;
  int res_ready_percent = 100;

  int latency_min = 8;
  int latency_max = 64;
  int row_gap_max = 0;
  int fill_idle_percent = 0;
  int junk_percent = 0;
  bit fill_in_order = 1'b0;
  bit fill_bursty = 1'b0;

  bit fill_active [0:FILL_SLOTS-1];
  bit fill_original [0:FILL_SLOTS-1];
  logic [31:0] fill_picture [0:FILL_SLOTS-1];
  logic [31:0] fill_x [0:FILL_SLOTS-1];
  logic [31:0] fill_y [0:FILL_SLOTS-1];
  int fill_half [0:FILL_SLOTS-1];
  int fill_slot [0:FILL_SLOTS-1];
  int fill_list [0:FILL_SLOTS-1];
  int fill_rows [0:FILL_SLOTS-1];
  int fill_sent [0:FILL_SLOTS-1];
  int fill_order [0:FILL_SLOTS-1][0:35];
  int fill_start [0:FILL_SLOTS-1];
  int fill_ready [0:FILL_SLOTS-1];
  int fill_deadline [0:FILL_SLOTS-1];
  int fill_done [0:FILL_SLOTS-1];
  int fill_birth [0:FILL_SLOTS-1];
  int fill_last = -1;
  int fill_births = 0;
  int rows_sent = 0;
  int junk_rows = 0;
  int fill_quiet = 0;
  bit fill_quiet_done = 1'b0;

  initial begin : clear_fill
    /* verilator unroll_disable */
    for (int s = 0; s < FILL_SLOTS; s++) begin
      fill_active[s] = 1'b0;
      fill_done[s] = -1000;
      fill_sent[s] = 0;
      fill_rows[s] = 0;
    end
  end

  function automatic void start_fill(input bit original, input logic [31:0] picture, input logic [31:0] x, input logic [31:0] y,
                                     input int half, input int slot, input int list, input int latency);
    int s;
    int other;
    int swap;
    int latest;
    s = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < FILL_SLOTS; i++) begin
      if (s < 0 && !fill_active[i] && fill_done[i] + 8 < cycle)
        s = i;
    end
    if (s < 0) begin
      fail("bench: too many requests outstanding at the interpolator");
      return;
    end
    fill_active[s] = 1'b1;
    fill_original[s] = original;
    fill_picture[s] = picture;
    fill_x[s] = x;
    fill_y[s] = y;
    fill_half[s] = half;
    fill_slot[s] = slot;
    fill_list[s] = list;
    fill_rows[s] = original ? 32 : 36;
    fill_sent[s] = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 36; r++) begin
      fill_order[s][r] = r;
    end
    if (!fill_in_order)
      for (int r = fill_rows[s] - 1; r > 0; r--) begin
        other = random_range(0, r);
        swap = fill_order[s][r];
        fill_order[s][r] = fill_order[s][other];
        fill_order[s][other] = swap;
      end
    if (latency < 1)
      latency = random_range(latency_min, latency_max);
    fill_deadline[s] = cycle + FILL_LATENCY - 8;
    fill_birth[s] = fill_births;
    fill_births++;

    // Shorten the latency when the rows already owed leave too little time
    fill_start[s] = cycle + latency - 1;
    latest = fill_deadline[s] - rows_owed(fill_birth[s]) - 16;
    if (fill_start[s] > latest)
      fill_start[s] = (latest > cycle) ? latest : cycle;
    fill_ready[s] = fill_start[s];
  endfunction

  // Rows still owed by requests accepted no later than the given one
  function automatic int rows_owed(input int birth);
    int owed;
    owed = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < FILL_SLOTS; s++)
      if (fill_active[s] && fill_birth[s] <= birth)
        owed = owed + fill_rows[s] - fill_sent[s];
    return owed;
  endfunction

  // Pick the request whose row goes out in this cycle. Deadlines follow the order of acceptance, so when any
  // request runs short of time the oldest ready one is served.
  function automatic int choose_fill();
    int order [0:FILL_SLOTS-1];
    int count;
    int ready_count;
    int owed;
    int slack;
    int tightest;
    int oldest;
    int pick;
    int place;
    count = 0;
    ready_count = 0;
    oldest = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (fill_active[s]) begin
        place = count;
        while (place > 0 && fill_birth[order[place - 1]] > fill_birth[s]) begin
          order[place] = order[place - 1];
          place--;
        end
        order[place] = s;
        count++;
        if (fill_ready[s] <= cycle)
          ready_count++;
        if (fill_start[s] <= cycle && (oldest < 0 || fill_birth[s] < fill_birth[oldest]))
          oldest = s;
      end
    end
    owed = 0;
    tightest = 1 << 30;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      owed = owed + fill_rows[order[i]] - fill_sent[order[i]];
      slack = fill_deadline[order[i]] - cycle - owed;
      if (slack < tightest)
        tightest = slack;
    end
    if (tightest < 8)
      return oldest;
    if (fill_bursty && fill_last >= 0 && fill_active[fill_last] && fill_ready[fill_last] <= cycle)
      return fill_last;
    if (fill_bursty)
      return oldest;
    if (ready_count == 0)
      return -1;
    if (fill_idle_percent > 0 && random_chance(fill_idle_percent))
      return -1;
    pick = random_range(0, ready_count - 1);
    /* verilator unroll_disable */
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (fill_active[s] && fill_ready[s] <= cycle) begin
        if (pick == 0)
          return s;
        pick--;
      end
    end
    return -1;
  endfunction

  function automatic logic [383:0] fill_row(input int s, input int row);
    logic [383:0] data;
    int columns;
    int offset;
    data = '0;
    columns = fill_original[s] ? 32 : 36;
    offset = fill_original[s] ? 0 : 2;
    /* verilator unroll_disable */
    for (int c = 0; c < columns; c++) begin
      data[10 * c +: 10] = picture_sample(fill_picture[s], fill_x[s] + 32'(4 * (c - offset)), fill_y[s] + 32'(4 * (row - offset)));
    end
    data[365:360] = 6'(row);
    data[366] = fill_original[s];
    data[367] = 1'(fill_list[s]);
    data[369:368] = 2'(fill_slot[s]);
    data[370] = 1'(fill_half[s]);
    return data;
  endfunction

  // A row whose tag matches no request that is outstanding or offered. These go out only after the first
  // request since reset, because each of them restarts the block's quiet time of the fill bus.
  function automatic bit junk_row(output logic [383:0] data);
    bit original;
    int half;
    int list;
    int slot;
    int row;
    original = random_word() & 1;
    half = int'(random_word() & 1);
    list = original ? 0 : int'(random_word() & 1);
    slot = original ? 0 : random_range(0, 2);
    row = random_range(0, original ? 31 : 35);
    /* verilator unroll_disable */
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if ((fill_active[s] || fill_done[s] + 4 >= cycle) && fill_original[s] == original && fill_half[s] == half &&
          (original || (fill_list[s] == list && fill_slot[s] == slot)))
        return 1'b0;
    end
    if (req_valid && req_data[38] == original && int'(req_data[37]) == half &&
        (original || (int'(req_data[32]) == list && int'(req_data[36:35]) == slot)))
      return 1'b0;
    data = '0;
    for (int i = 0; i < 12; i++)
      data[32 * i +: 32] = random_word();
    data[383:360] = '0;
    data[365:360] = 6'(row);
    data[366] = original;
    data[367] = 1'(list);
    data[369:368] = 2'(slot);
    data[370] = 1'(half);
    return 1'b1;
  endfunction

  function automatic void drive_fill();
    int s;
    int row;
    logic [383:0] data;
    s = choose_fill();
    if (s >= 0) begin
      row = fill_order[s][fill_sent[s]];
      fill_valid = 1'b1;
      fill_data = fill_row(s, row);
      fill_sent[s]++;
      rows_sent++;
      fill_last = s;
      if (fill_sent[s] == fill_rows[s]) begin
        fill_active[s] = 1'b0;
        fill_done[s] = cycle;
      end else
        fill_ready[s] = cycle + 1 + ((row_gap_max > 0) ? random_range(0, row_gap_max) : 0);
    end else if (junk_percent > 0 && requested_since_reset && random_chance(junk_percent) && junk_row(data)) begin
      fill_valid = 1'b1;
      fill_data = data;
      junk_rows++;
    end else begin
      fill_valid = 1'b0;
      for (int i = 0; i < 12; i++)
        data[32 * i +: 32] = random_word();
      if (!still_buses)
        fill_data = data;
    end
  endfunction

  // Keep the candidate configurations whose survivor count explains the requests
  function automatic void finalize_requests(input int seq);
    int slot;
    int job;
    logic [CONFIGS-1:0] keep;
    slot = seq % QUEUE_SIZE;
    job = queue_job[slot];
    keep = '0;
    for (int k = 0; k < CONFIGS; k++)
      if (queue_configs[slot][k] && queue_requests[slot] == 1 + 2 * model_count[job][k])
        keep[k] = 1'b1;
    if (keep == '0)
      fail($sformatf("job %0d (case job %0d) made %0d requests, expected %0d under configuration %s",
                     seq, job, queue_requests[slot], 1 + 2 * model_count[job][first_config(queue_configs[slot])],
                     config_text(queue_configs[slot])));
    queue_configs[slot] = keep;
  endfunction

  function automatic int first_config(input logic [CONFIGS-1:0] mask);
    for (int k = 0; k < CONFIGS; k++)
      if (mask[k])
        return k;
    return 0;
  endfunction

  function automatic void observe_request();
    int slot;
    int job;
    int window;
    int expected_slot;
    int expected_list;
    int expected_reference;
    int pair;
    int k;
    logic [63:0] reference;
    logic [CONFIGS-1:0] keep;
    bit original;
    int half;
    requests_accepted++;
    requested_since_reset = 1'b1;
    original = req_data[38];
    half = int'(req_data[37]);
    if (original) begin
      if (request_started) begin
        finalize_requests(request_seq);
        request_seq++;
        request_started = 1'b0;
      end
      while (request_seq != queue_tail && job_pairs[queue_job[request_seq % QUEUE_SIZE]] == 0) begin
        request_seq++;
        half_free = 1'b1;
      end
      if (request_seq == queue_tail) begin
        fail($sformatf("original requested with no queued job that needs windows: %h", req_data));
        return;
      end
      slot = request_seq % QUEUE_SIZE;
      job = queue_job[slot];
      if (req_data[36:0] != '0)
        fail($sformatf("original request of job %0d with nonzero vector, list, reference or slot: %h", request_seq, req_data));
      if (!half_free && half != half_expected)
        fail($sformatf("job %0d (case job %0d) uses buffer half %0d, expected %0d", request_seq, job, half, half_expected));
      half_free = 1'b0;
      half_expected = 1 - half;
      queue_half[slot] = half;
      queue_requests[slot] = 1;
      request_started = 1'b1;
      start_fill(1'b1, job_word(job, 24), job_word(job, 25), job_word(job, 26), half, 0, 0, queue_latency[slot]);
    end else begin
      if (!request_started) begin
        fail($sformatf("window request before the job's original: %h", req_data));
        return;
      end
      slot = request_seq % QUEUE_SIZE;
      job = queue_job[slot];
      window = queue_requests[slot] - 1;
      expected_slot = window / 2;
      expected_list = window % 2;
      keep = '0;
      for (int c = 0; c < CONFIGS; c++)
        if (queue_configs[slot][c] && expected_slot < model_count[job][c]) begin
          pair = model_pair[job][c][expected_slot];
          expected_reference = expected_list ? pair % 4 : pair / 4;
          reference = job_reference(job, expected_list, expected_reference);
          if (int'(req_data[32]) == expected_list && int'(req_data[34:33]) == expected_reference &&
              int'(req_data[36:35]) == expected_slot && half == queue_half[slot] && req_data[31:0] == reference[31:0])
            keep[c] = 1'b1;
        end
      if (keep == '0) begin
        k = first_config(queue_configs[slot]);
        if (expected_slot >= model_count[job][k])
          fail($sformatf("job %0d (case job %0d) request %0d is %h, but configuration %s has %0d survivors",
                         request_seq, job, window + 1, req_data, config_name(k), model_count[job][k]));
        else begin
          pair = model_pair[job][k][expected_slot];
          expected_reference = expected_list ? pair % 4 : pair / 4;
          reference = job_reference(job, expected_list, expected_reference);
          fail($sformatf("job %0d (case job %0d) request %0d is %h, expected list %0d reference %0d slot %0d half %0d vector %h (configuration %s)",
                         request_seq, job, window + 1, req_data, expected_list, expected_reference, expected_slot,
                         queue_half[slot], reference[31:0], config_name(k)));
        end
        return;
      end
      queue_configs[slot] = keep;
      queue_requests[slot]++;
      start_fill(1'b0, job_picture(job, int'(req_data[32]), int'(req_data[34:33])), extend(req_data[15:0]), extend(req_data[31:16]),
                 half, int'(req_data[36:35]), int'(req_data[32]), queue_latency[slot]);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------------

  int results_checked = 0;
  int results_since_reset = 0;
  int result_cycle [0:RESULTS_MAX-1];

  function automatic void observe_result();
    int slot;
    int job;
    logic [CONFIGS-1:0] match;
    int k;
    if (queue_head == queue_tail) begin
      fail($sformatf("result %h taken with no job outstanding", res_data));
      return;
    end
    slot = queue_head % QUEUE_SIZE;
    job = queue_job[slot];
    if (job_pairs[job] != 0) begin
      if (queue_head > request_seq || (queue_head == request_seq && !request_started)) begin
        fail($sformatf("result of job %0d (case job %0d) before its requests", queue_head, job));
        return;
      end
      if (queue_head == request_seq)
        finalize_requests(queue_head);
    end
    match = '0;
    for (int c = 0; c < CONFIGS; c++)
      if (queue_configs[slot][c] && res_data == expected_result(job, c))
        match[c] = 1'b1;
    if (match == '0) begin
      k = first_config(queue_configs[slot]);
      fail($sformatf("result of job %0d (case job %0d) is %h, expected %h under configuration %s",
                     queue_head, job, res_data, expected_result(job, k), config_text(queue_configs[slot])));
      return;
    end
    if (results_checked < RESULTS_MAX)
      result_cycle[results_checked] = cycle;
    results_checked++;
    results_since_reset++;
    if (res_data[89])
      $display("[%0d] result of job %0d checked: case job %0d, configuration %s, no pair", cycle, queue_head, job, config_text(match));
    else
      $display("[%0d] result of job %0d checked: case job %0d, configuration %s, pair %0d, cost %0d",
               cycle, queue_head, job, config_text(match), res_data[88:85], res_data[84:64]);
    queue_head++;
  endfunction

  // ---------------------------------------------------------------------
  // Core clock: observe at the rising edge, drive at the falling edge
  // ---------------------------------------------------------------------

  int core_reset_phase = 1;
  int core_reset_edges = 0;
  real core_release_time = 0.0;
  real core_leave_time = 0.0;
  real ring_release_time = 0.0;
  real load_origin = 0.0;
  bit load_waits_ring = 1'b0;
  bit core_quiet = 1'b0;
  bit ports_live = 1'b0;
  bit core_configured = 1'b0;
  bit idle_watch = 1'b0;
  int last_progress = 0;
  bit previous_valid = 1'b0;
  bit previous_req_valid = 1'b0;
  bit previous_req_ready = 1'b0;
  logic [39:0] previous_req_data = '0;
  bit previous_res_valid = 1'b0;
  bit previous_res_ready = 1'b0;
  logic [95:0] previous_res_data = '0;

  always @(negedge core_rst_n) begin
    core_reset_phase = 1;
    core_reset_edges = 0;
  end

  always @(posedge core_rst_n) begin
    core_reset_phase = 2;
    core_reset_edges = 0;
    core_release_time = $realtime;
    load_origin = $realtime;
    load_waits_ring = !ring_rst_n;
  end

  // A load that waits for a ring in reset counts from the ring's release
  always @(posedge ring_rst_n) begin
    ring_release_time = $realtime;
    if (load_waits_ring) begin
      load_origin = $realtime;
      load_waits_ring = 1'b0;
    end
  end

  // The ring clears the flag and drops its request at the third edge after the pin falls
  always @(negedge ring_rst_n) begin
    repeat (3) @(posedge ring_clk);
    note_change($realtime, "ring reset", 1'b0, shadow_config);
  end

  // Forget every job, request and result in flight
  function automatic void flush_core();
    if (queue_tail != queue_head || assembling)
      $display("[%0d] core reset: %0d queued jobs and %0d assembled beats lost", cycle, queue_tail - queue_head,
               assembling ? assembly_beats : 0);
    jobs_lost = jobs_lost + (queue_tail - queue_head);
    queue_head = queue_tail;
    request_seq = queue_tail;
    request_started = 1'b0;
    assembling = 1'b0;
    half_expected = 0;
    half_free = 1'b0;
    core_configured = 1'b0;
    fill_quiet = 0;
    fill_quiet_done = 1'b0;
    results_since_reset = 0;
    requested_since_reset = 1'b0;
  endfunction

  function automatic void release_core();
    update_pending = 1'b0;
    fill_quiet = 0;
    fill_quiet_done = 1'b0;
    $display("[%0d] core reset released, %0d rows of earlier requests still to come", cycle, rows_owed(fill_births));
  endfunction

  // The core loads the shadow if its flag is set at the capture edge, else the reset values. The crossing
  // is bounded to one core period, so neither may change within one period of that edge.
  function automatic void load_core(input real when);
    bit flag;
    int k;
    capture_time = when;
    if (change_time >= when - core_period - 0.001)
      crossing_fault($sformatf("%s at C%s changes the shadow or its flag inside the capture window", change_name,
                               ps_text(change_time - when)), window_faults);
    flag = (change_time >= when - 0.0001) ? flag_before_change : shadow_flag;
    k = (change_time >= when - 0.0001) ? config_before_change : shadow_config;
    config_current = flag ? k : RESET_CONFIG;
    $display("[%0d] job_ready rose %0.1f ns after the core reset release, configuration %s loaded", cycle,
             edge_time - core_release_time, config_name(config_current));
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    previous_edge_time = edge_time;
    edge_time = $realtime;
    if (!failed) begin
      if (core_reset_phase != 0)
        core_reset_edges++;
      resolve_pending(edge_time);

      // Configuration load after a core reset, captured at the edge before job_ready is first seen high
      if (core_reset_phase != 1 && !core_configured) begin
        if (job_ready) begin
          core_configured = 1'b1;
          load_core(previous_edge_time);
        end else if (!load_waits_ring && edge_time > load_origin + 8.0 * ring_period + core_period + 0.001)
          fail("job_ready did not rise within 8 ring_clk periods of the core's release, or of the ring's release if that is later");
      end

      // Handshakes
      if (ports_live) begin
        if (res_valid && res_data[95:90] != 6'd0)
          fail($sformatf("result with nonzero bits 95:90: %h", res_data));
        if (res_valid && queue_head == queue_tail)
          fail($sformatf("result %h offered with no job outstanding", res_data));
        if (req_valid && req_data[39])
          fail($sformatf("request with bit 39 set: %h", req_data));
        if (req_valid && !fill_quiet_done)
          fail($sformatf("request offered %0d cycles into the quiet time of the fill bus after a core reset", fill_quiet));
        if (idle_watch && (req_valid || res_valid))
          fail("request or result offered in the idle run");
        if (core_configured && core_reset_phase == 0 && !job_ready && (!assembling || assembly_beats < 3))
          fail($sformatf("job_ready low while the intake waits for beat %0d", assembling ? assembly_beats : 0));
        if (res_valid && res_ready) begin
          observe_result();
          last_progress = cycle;
        end
        if (req_valid && req_ready) begin
          observe_request();
          last_progress = cycle;
        end
        if (job_valid && job_ready) begin
          observe_job_beat();
          last_progress = cycle;
        end
      end

      // Valid held with constant data until taken
      if (previous_valid && core_reset_phase == 0) begin
        if (previous_req_valid && !previous_req_ready && (!req_valid || req_data != previous_req_data))
          fail($sformatf("request %h withdrawn or changed before it was accepted", previous_req_data));
        if (previous_res_valid && !previous_res_ready && (!res_valid || res_data != previous_res_data))
          fail($sformatf("result %h withdrawn or changed before it was taken", previous_res_data));
      end
      previous_valid = (core_reset_phase == 0);
      previous_req_valid = req_valid;
      previous_req_ready = req_ready;
      previous_req_data = req_data;
      previous_res_valid = res_valid;
      previous_res_ready = res_ready;
      previous_res_data = res_data;

      // Quiet time of the fill bus
      if (core_reset_phase != 1 && !fill_quiet_done) begin
        fill_quiet = fill_valid ? 0 : fill_quiet + 1;
        if (fill_quiet >= FILL_LATENCY)
          fill_quiet_done = 1'b1;
      end

      // Reset edges: the logic enters reset at the second edge and leaves it at the second edge
      if (core_reset_phase == 1 && core_reset_edges == 2) begin
        flush_core();
        core_quiet = 1'b1;
        ports_live = 1'b1;
      end
      if (core_reset_phase == 2 && core_reset_edges == 1)
        release_core();
      if (core_reset_phase == 2 && core_reset_edges == 2)
        core_leave_time = edge_time;
      if (core_reset_phase == 2 && core_reset_edges == 3) begin
        core_quiet = 1'b0;
        core_reset_phase = 0;
      end

      // Interpolator limit and watchdogs
      /* verilator unroll_disable */
      for (int s = 0; s < FILL_SLOTS; s++) begin
        if (fill_active[s] && cycle > fill_deadline[s])
          fail("bench: interpolator missed the 512-cycle limit");
      end
      if ((queue_head != queue_tail || sender_busy) && core_reset_phase == 0 && cycle - last_progress > 6000)
        fail($sformatf("no progress for 6000 cycles with %0d jobs outstanding", queue_tail - queue_head));
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
  end

  // Block beat count, kept apart from the sender's own count
  always @(posedge core_clk)
    if (ports_live && job_valid && job_ready)
      beats_seen++;

  always @(negedge core_clk) begin
    if (!failed) begin
      if (core_quiet && (job_ready || req_valid || res_valid))
        fail($sformatf("port active in core reset: job_ready %b, req_valid %b, res_valid %b", job_ready, req_valid, res_valid));
      if (ports_live && $isunknown({job_ready, req_valid, res_valid, ring_out}))
        fail("unknown value on a control output after reset");
      if (ports_live && req_valid && $isunknown(req_data))
        fail("unknown value on req_data");
      if (ports_live && res_valid && $isunknown(res_data))
        fail("unknown value on res_data");
      drive_jobs();
      drive_fill();
      req_ready = random_chance(req_ready_percent);
      res_ready = random_chance(res_ready_percent);
    end
  end

  // ---------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_done();
    wait (send_head == send_tail && !sender_busy && !assembling && queue_head == queue_tail);
  endtask

  // Shift a new image in, bit 0 first, and compare what comes out
  task automatic ring_shift_chain(input logic [190:0] image);
    for (int k = 0; k < 191; k++) begin
      @(negedge ring_clk);
      if (ring_out !== chain_model[0])
        fail($sformatf("ring_out gives %b for chain bit %0d, expected %b", ring_out, k, chain_model[0]));
      ring_shift = 1'b1;
      ring_in = image[k];
      chain_model = {image[k], chain_model[190:1]};
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = random_word() & 1;
  endtask

  task automatic ring_load(input int k);
    ring_shift_chain({1'b0, config_chain[k]});
  endtask

  // Read the chain back while writing the same configuration
  task automatic ring_readback();
    ring_shift_chain({1'b0, chain_model[189:0]});
    $display("[%0d] ring chain read back", cycle);
  endtask

  // Record the update at the edge that samples it, before any core edge can see its effect
  task automatic ring_pulse_update(input int k);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    note_update($realtime, k);
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic note_update(input real when, input int k);
    if (when - last_update_time < 4.0 * ring_period - 0.001)
      fail("bench: updates closer than 4 ring periods");
    resolve_pending(when);
    note_change(when, "update", 1'b1, k);
    update_pending = 1'b1;
    update_config = k;
    update_time = when;
    last_update_time = when;
    $display("[%0d] ring update at %0.3f ns: configuration %s", cycle, when, config_name(k));
  endtask

  task automatic ring_update_taken();
    int k;
    k = config_lookup(chain_model[189:0]);
    if (k < 0)
      fail("bench: update of a chain that holds no known configuration");
    ring_pulse_update(k);
  endtask

  task automatic configure(input int k);
    ring_load(k);
    ring_update_taken();
    wait_ring_cycles(4);
  endtask

  // Hold beat 0 back until the transfer bound has passed, then offer it at once
  task automatic ring_update_probe();
    sender_hold = 1'b1;
    wait (!sender_busy);
    ring_update_taken();
    release_after_bound();
  endtask

  // An update two ring periods after a taken one falls inside its transfer
  task automatic ring_update_ignored();
    real first;
    real second;
    int k;
    k = config_lookup(chain_model[189:0]);
    if (k < 0)
      fail("bench: update of a chain that holds no known configuration");
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    first = $realtime;
    note_update(first, k);
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    ring_in = random_word() & 1;
    chain_model = {ring_in, chain_model[190:1]};
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    second = $realtime;
    chain_model[190] = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    $display("[%0d] ring update at %0.3f ns sent %0.1f ns into the transfer, must be ignored", cycle, second, second - first);
    wait_ring_cycles(6);
  endtask

  task automatic core_reset_pulse(input int hold, input real low, input real high);
    #(core_period * (low + (high - low) * random_fraction()));
    core_rst_n = 1'b0;
    $display("[%0d] core reset asserted at %0.3f ns, %0d beats accepted, %0d seen at the port", cycle, $realtime,
             beats_accepted, beats_seen);
    repeat (3) @(posedge core_clk);
    sender_pause = -1;
    repeat (hold - 3) @(posedge core_clk);
    #(core_period * random_fraction());
    core_rst_n = 1'b1;
  endtask

  task automatic release_after_bound();
    @(posedge core_clk);
    while ($realtime + core_period <= update_time + 2.0 * ring_period + 0.001)
      @(posedge core_clk);
    sender_hold = 1'b0;
  endtask

  // The logic leaves reset at the second edge after the release, so the third edge is the first one it acts on
  task automatic ring_reset_pulse(input bit exercise, input bit update_after, input bit probe);
    if (probe) begin
      sender_hold = 1'b1;
      wait (!sender_busy);
    end
    @(posedge ring_clk);
    #(ring_period * random_fraction());
    ring_rst_n = 1'b0;
    $display("[%0d] ring reset asserted at %0.3f ns", cycle, $realtime);
    wait_ring_cycles(2);
    chain_model = {1'b0, reset_chain()};
    if (exercise) begin
      repeat (3) begin
        @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_in = 1'b1;
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
    wait_ring_cycles(8);
    #(ring_period * random_fraction());
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    if (update_after)
      ring_pulse_update(config_lookup(chain_model[189:0]));
    if (probe)
      release_after_bound();
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(10);
    #(ring_period * random_fraction());
    ring_rst_n = 1'b1;
    chain_model = {1'b0, reset_chain()};
    shadow_flag = 1'b0;
    wait_ring_cycles(3);
    @(posedge core_clk);
    #(core_period * random_fraction());
    core_rst_n = 1'b1;
    wait (core_configured);
  endtask

  task automatic finish_run();
    wait_done();
    wait_cycles(200);
    if (beats_seen != beats_accepted)
      fail($sformatf("sender counted %0d accepted beats, the port shows %0d", beats_accepted, beats_seen));
    @(negedge core_clk);
    #0.05;
    if (!failed) begin
      $display("summary: %0d jobs queued, %0d results checked, %0d jobs lost in resets, %0d beats accepted, %0d dropped, %0d jobs restarted",
               jobs_queued, results_checked, jobs_lost, beats_accepted, beats_dropped, jobs_abandoned);
      $display("summary: %0d requests, %0d fill rows, %0d unmatched rows, %0d core cycles", requests_accepted, rows_sent, junk_rows, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  bit traffic_stop = 1'b0;
  int traffic_next = 0;
  int traffic_mix = 0;

  // Keep the sender supplied until told to stop
  task automatic traffic_loop();
    int job;
    while (!traffic_stop) begin
      if (send_tail - send_head < 2) begin
        job = traffic_next % job_count;
        traffic_next++;
        if (traffic_mix > 0 && random_chance(traffic_mix)) begin
          if (random_word() & 1) begin
            push_job(random_range(0, job_count - 1), KIND_PARTIAL, random_range(1, 3), 0, -1);
            push_job(job, KIND_FULL, 0, 0, -1);
          end else begin
            push_job(job, KIND_FULL, 0, 0, -1);
            push_job(random_range(0, job_count - 1), KIND_ORPHAN, random_range(1, 3), 0, -1);
          end
        end else
          push_job(job, KIND_FULL, 0, 0, -1);
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void set_traffic(input int gap_percent, input int gap_max, input int req_percent, input int res_percent,
                                      input int lat_min, input int lat_max, input int row_gap, input int idle_percent);
    sender_gap_percent = gap_percent;
    sender_gap_max = gap_max;
    req_ready_percent = req_percent;
    res_ready_percent = res_percent;
    latency_min = lat_min;
    latency_max = lat_max;
    row_gap_max = row_gap;
    fill_idle_percent = idle_percent;
  endfunction

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic run_workload();
    int count;
    int figure;
    set_traffic(0, 1, 95, 90, 8, 64, 1, 10);
    cycle_limit = 60000;
    power_on();
    configure(0);
    for (int job = 0; job < job_count; job++)
      push_job(job, KIND_FULL, 0, 0, -1);
    wait_done();
    count = (results_checked < RESULTS_MAX) ? results_checked : RESULTS_MAX;
    if (count < 6)
      fail("workload: too few results for a figure");
    figure = (result_cycle[count - 1] - result_cycle[3] + (count - 4) / 2) / (count - 4);
    $display("FIGURE job_cycles %0d", figure);
    finish_run();
  endtask

  task automatic run_idle();
    set_traffic(0, 1, 100, 100, 8, 64, 0, 0);
    power_on();
    configure(0);
    idle_watch = 1'b1;
    wait_cycles(20000);
    finish_run();
  endtask

  task automatic run_partial();
    int start;
    set_traffic(0, 1, 95, 95, 8, 64, 1, 10);
    cycle_limit = 60000;
    power_on();
    configure(0);
    start = cycle + 16;
    for (int job = 0; job < job_count; job++)
      push_job(job, KIND_FULL, 0, start + 2240 * job, -1);
    finish_run();
  endtask

  // Each job under the configuration its record names
  task automatic run_directed();
    int current;
    int k;
    set_traffic(20, 4, 80, 75, 4, 160, 2, 20);
    power_on();
    current = -1;
    for (int job = 0; job < job_count; job++) begin
      k = int'(job_word(job, 27));
      if (k != current) begin
        wait_done();
        configure(k);
        current = k;
      end
      push_job(job, KIND_FULL, 0, 0, -1);
    end
    wait_done();
    ring_readback();
    finish_run();
  endtask

  task automatic run_fill();
    int group [0:JOBS_MAX-1];
    int members;
    int current;
    set_traffic(0, 1, 100, 100, 1, 1, 0, 0);
    fill_bursty = 1'b1;
    fill_in_order = 1'b1;
    cycle_limit = 120000;
    power_on();
    current = 0;
    for (int k = 0; k < config_count; k++) begin
      members = 0;
      for (int job = 0; job < job_count; job++)
        if (int'(job_word(job, 27)) == k) begin
          group[members] = job;
          members++;
        end
      if (members > 0) begin
        configure(k);
        current = k;
        $display("[%0d] fill sweep: configuration %0d, %0d survivors, latency 1 to 41", cycle, k, config_survivors[k]);
        for (int s = 0; s < 41; s++)
          push_job(group[s % members], KIND_FULL, 0, 0, 1 + s);
        wait_done();
      end
    end

    // Rows in random order, interleaved between requests
    $display("[%0d] fill: rows in random order with random latency", cycle);
    fill_bursty = 1'b0;
    fill_in_order = 1'b0;
    set_traffic(0, 1, 90, 90, 1, 40, 0, 0);
    for (int job = 0; job < job_count; job++)
      if (int'(job_word(job, 27)) == current)
        push_job(job, KIND_FULL, 0, 0, -1);
    finish_run();
  endtask

  task automatic run_config();
    int narrow;
    int wide;
    int other;
    int limited;
    int k;
    set_traffic(0, 1, 90, 90, 8, 64, 1, 10);
    cycle_limit = 90000;
    narrow = -1;
    wide = -1;
    other = -1;
    limited = config_count - 1;
    for (int c = 0; c < config_count; c++) begin
      if (config_chain[c][185:184] == 2'd0 || config_chain[c][188:186] > 3'd4)
        limited = c;
      else if (config_survivors[c] == 1 && narrow < 0)
        narrow = c;
      else if (config_survivors[c] == 3 && wide < 0)
        wide = c;
      else if (other < 0)
        other = c;
    end
    if (narrow < 0 || wide < 0)
      fail("config case lacks a configuration with one survivor or with three");
    if (other < 0)
      other = wide;
    power_on();
    configure(narrow);
    traffic_stop = 1'b0;
    fork
      traffic_loop();
      begin
        // Updates at random points, survivor count alternating
        for (int u = 0; u < 6; u++) begin
          k = (u % 2 == 1) ? narrow : (u == 2) ? other : wide;
          ring_load(k);
          wait_ring_cycles(random_range(0, 120));
          if (u % 3 == 2)
            ring_update_probe();
          else
            ring_update_taken();
          wait_ring_cycles(4);
        end

        // Update ignored during a transfer, then the sticky bit read back
        ring_load(wide);
        ring_update_ignored();
        ring_load(narrow);
        ring_update_probe();
        wait_ring_cycles(4);

        // Update in the first ring cycle after a ring reset
        wait_cycles(random_range(100, 600));
        ring_reset_pulse(1'b0, 1'b1, 1'b1);
        wait_ring_cycles(4);
        wait_cycles(1500);

        // Raw survivor count 0 and step limit above 4
        ring_load(limited);
        ring_update_probe();
        wait_cycles(2500);
        ring_readback();
        traffic_stop = 1'b1;
      end
    join
    finish_run();
  endtask

  // Assert a core reset while the sender offers the given beat, before or after the edge that takes it. In the
  // paused form the sender holds the beat back until the reset has acted, so the intake holds exactly the beats
  // before it; the held beat is then offered through the reset and in the first cycle after it. That form also
  // waits for fill rows in flight, which must not reach the buffers after the reset.
  task automatic reset_at_beat(input int beat, input int form);
    wait (results_since_reset >= 2);
    wait_cycles(random_range(0, 400));
    if (form == 0) begin
      sender_pause = beat;
      wait (sender_busy && sender_beat == beat);
      wait_cycles(random_range(1, 4));
      for (int wait_count = 0; wait_count < 400 && rows_owed(fill_births) < 40; wait_count++)
        @(posedge core_clk);
      @(negedge core_clk);
      core_reset_pulse(random_range(8, 24), 0.0, 1.0);
    end else begin
      do begin
        @(negedge core_clk);
        #0.01;
      end while (!(job_valid && sender_busy && sender_beat == beat && sender_gap == 0));
      if (form == 1)
        core_reset_pulse(random_range(8, 24), 0.0, 0.45);
      else
        core_reset_pulse(random_range(8, 24), 0.55, 1.0);
    end
  endtask

  task automatic run_core_reset();
    set_traffic(10, 3, 85, 85, 8, 200, 2, 10);
    cycle_limit = 90000;
    power_on();
    configure(0);
    traffic_stop = 1'b0;
    fork
      traffic_loop();
      begin
        for (int round = 0; round < 12; round++)
          reset_at_beat(round % 4, round / 4);
        wait (results_since_reset >= 2);

        // Core reset during a ring transfer: the core reloads the shadow
        ring_reset_pulse(1'b0, 1'b1, 1'b0);
        wait_ring_cycles(4);
        wait (results_since_reset >= 4);
        ring_load(0);
        ring_update_taken();
        core_reset_pulse(random_range(8, 16), 0.0, 1.0);
        wait (results_since_reset >= 3);

        // The ring takes the next update
        ring_load(0);
        ring_update_taken();
        wait_ring_cycles(4);
        wait (results_since_reset >= 5);
        traffic_stop = 1'b1;
      end
    join
    wait_done();
    ring_readback();
    finish_run();
  endtask

  task automatic run_ring_reset();
    set_traffic(10, 3, 85, 85, 8, 120, 1, 10);
    cycle_limit = 90000;
    power_on();
    configure(0);
    traffic_stop = 1'b0;
    fork
      traffic_loop();
      begin
        // Ring reset alone: the core keeps configuration 0
        wait (results_since_reset >= 2);
        ring_reset_pulse(1'b1, 1'b0, 1'b0);
        wait_ring_cycles(4);
        ring_load(0);
        wait (results_since_reset >= 5);

        // Core reset after it: the shadow flag is clear, so the reset values come back
        reset_at_beat(random_range(0, 3), random_range(0, 2));
        wait (results_since_reset >= 3);

        // An ordinary update of configuration 0
        ring_update_probe();
        wait_ring_cycles(4);
        wait (results_since_reset >= 6);

        // Update in the first ring cycle after a ring reset
        ring_reset_pulse(1'b1, 1'b1, 1'b1);
        wait_ring_cycles(4);
        wait (results_since_reset >= 9);
        traffic_stop = 1'b1;
      end
    join
    wait_done();
    ring_readback();
    finish_run();
  endtask

  // One start from both resets with a transfer waiting for the core. With a ring reset, the core leaves reset
  // at the given offset from the ring's clearing edge E; without one, at once.
  task automatic crossing_point(input int point, input int points, input int shadow, input int job, input real offset,
                                input bit ring_reset);
    real clear_edge;
    real release_time;
    real phase;
    real bound;
    string outcome;

    // Start from both resets and load the shadow while the core stays in reset
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(10);
    #(ring_period * random_fraction());
    ring_rst_n = 1'b1;
    chain_model = {1'b0, reset_chain()};
    wait_ring_cycles(3);
    ring_load(shadow);
    ring_update_taken();
    wait_ring_cycles(4);

    // Reset the ring and release the core around its clearing edge
    clear_edge = -1000.0;
    if (ring_reset) begin
      @(posedge ring_clk);
      clear_edge = $realtime + 3.0 * ring_period;
      #(ring_period * random_fraction());
      ring_rst_n = 1'b0;
      fork
        begin
          wait_ring_cycles(10);
          #(ring_period * random_fraction());
          ring_rst_n = 1'b1;
        end
        begin
          release_time = clear_edge + offset - 1.5 * core_period;
          #(release_time - $realtime - 3.0 * core_period);
          @(posedge core_clk);
          phase = release_time - $realtime;
          phase = phase - core_period * $floor(phase / core_period);
          if (phase < 0.05 || phase > core_period - 0.05)
            release_time = release_time + 0.1;
          #(release_time - $realtime);
          core_rst_n = 1'b1;
        end
      join
    end else begin
      @(negedge core_clk);
      #(core_period * random_fraction() * 0.5);
      core_rst_n = 1'b1;
    end
    wait (core_configured);

    // A transfer that waited at the release must not be taken, so the capture follows the fetch
    bound = core_leave_time + ring_period;
    if (ring_release_time + ring_period > bound)
      bound = ring_release_time + ring_period;
    if (capture_time <= bound)
      crossing_fault($sformatf("capture %0.1f ns after the core left reset comes before the ring can answer its fetch, so the waiting transfer was taken",
                               capture_time - core_leave_time), taken_faults);

    // Run one job under the configuration loaded
    push_job(job, KIND_FULL, 0, 0, -1);
    wait_done();
    outcome = (config_current == RESET_CONFIG) ? "flag clear at C, reset values" : "flag set at C, shadow";
    if (ring_reset)
      $display("[%0d] crossing %0d of %0d: core out of reset at E%s, capture C at E%s, %s, result checked",
               cycle, point + 1, points, ps_text(core_leave_time - clear_edge), ps_text(capture_time - clear_edge), outcome);
    else
      $display("[%0d] crossing %0d of %0d: no ring reset, capture C %0.1f ns after the core left reset, %s, result checked",
               cycle, point + 1, points, capture_time - core_leave_time, outcome);
  endtask

  // Sweep the core's release across the ring reset's clearing edge in steps of a third of a core period
  task automatic run_crossing();
    int shadow;
    int job;
    int points;
    real offset;
    set_traffic(0, 1, 100, 100, 8, 32, 0, 0);
    cycle_limit = 120000;
    shadow = -1;
    for (int c = 0; c < config_count; c++)
      if (config_chain[c][185:184] == 2'd0 || config_chain[c][188:186] > 3'd4)
        shadow = c;
    job = -1;
    for (int j = 0; j < job_count && job < 0; j++)
      if (shadow >= 0 && model_count[j][shadow] != model_count[j][RESET_CONFIG] &&
          expected_result(j, shadow) != expected_result(j, RESET_CONFIG))
        job = j;
    if (shadow < 0 || job < 0) begin
      fail("crossing: the case needs a configuration that the limits change and a job whose result tells it from the reset values");
      return;
    end
    $display("crossing: shadow configuration %s, case job %0d with %0d survivors against %0d under the reset values",
             config_name(shadow), job, model_count[job][shadow], model_count[job][RESET_CONFIG]);
    points = 22;
    for (int point = 0; point < points; point++) begin
      offset = core_period * (real'(point) / 3.0 - 4.0);
      crossing_point(point, points + 1, shadow, job, offset, 1'b1);
    end
    crossing_point(points, points + 1, shadow, job, 0.0, 1'b0);
    if (window_faults + taken_faults > 0)
      fail($sformatf("crossing: of %0d captures, %0d had a shadow or flag change inside the window and %0d took the waiting transfer",
                     points + 1, window_faults, taken_faults));
    finish_run();
  endtask

  task automatic run_random();
    int k;
    int updates;
    set_traffic(30, 24, 70, 70, 1, 300, 3, 25);
    junk_percent = 3;
    traffic_mix = 15;
    cycle_limit = 90000;
    for (int c = DRAWN_CONFIG; c < CONFIGS; c++)
      draw_config(c);
    power_on();
    k = random_range(0, config_count - 1);
    configure(k);
    traffic_stop = 1'b0;
    fork
      traffic_loop();
      begin
        for (updates = 0; updates < 9; updates++) begin
          wait_cycles(random_range(200, 3000));
          if (random_chance(30))
            fill_bursty = !fill_bursty;
          res_ready_percent = random_range(30, 100);
          req_ready_percent = random_range(30, 100);
          k = random_range(0, config_count + CONFIGS - DRAWN_CONFIG - 1);
          if (k >= config_count)
            k = k - config_count + DRAWN_CONFIG;
          ring_load(k);
          if (random_chance(40))
            ring_update_probe();
          else
            ring_update_taken();
          wait_ring_cycles(4);
        end
        wait_cycles(2000);
        ring_readback();
        traffic_stop = 1'b1;
      end
    join
    finish_run();
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    still_buses = $test$plusargs("still_buses");
    random_state = 32'h6D2B79F5 ^ (32'(seed) * 32'h9E3779B1);
    if (random_state == 32'd0)
      random_state = 32'h1;
    #0.001;
    $display("rpe_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    if (still_buses)
      $display("rpe_tb: job and fill buses keep their last value while their valid is low");
    if (test_name == "idle")
      load_case("workload");
    else if (test_name == "core_reset" || test_name == "ring_reset")
      load_case("reset");
    else if (test_name == "crossing")
      load_case("config");
    else
      load_case(test_name);
    if (test_name == "workload")
      run_workload();
    else if (test_name == "idle")
      run_idle();
    else if (test_name == "partial")
      run_partial();
    else if (test_name == "limits")
      run_directed();
    else if (test_name == "ties")
      run_directed();
    else if (test_name == "config")
      run_config();
    else if (test_name == "fill")
      run_fill();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "ring_reset")
      run_ring_reset();
    else if (test_name == "random")
      run_random();
    else if (test_name == "crossing")
      run_crossing();
    else
      fail({"unknown test ", test_name});
  end

endmodule
