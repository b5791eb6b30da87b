// Self-checking top-level testbench of xde
`timescale 1ns/1ps

module xde_tb;

  import xde_pkg::NUM_PE;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_XDROP = 12'h010;
  localparam logic [11:0] REG_GAP = 12'h014;
  localparam logic [11:0] REG_SUB0 = 12'h020;
  localparam logic [11:0] REG_SEEDS = 12'h040;
  localparam logic [11:0] REG_CYCLES = 12'h044;
  localparam logic [11:0] REG_CELLS = 12'h048;
  localparam logic [11:0] REG_STRIPS = 12'h04C;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int STATUS_RESET = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_WAITING = 2;
  localparam int STATUS_RESULT = 3;

  // Case files and limits
  localparam int MAX_SEEDS = 64;
  localparam int MAX_SETS = 16;
  localparam int BEATS = 129;
  localparam int PARAMS = 9;
  localparam int MAX_STREAMED = 2048;
  localparam int MAX_RESULTS = 2048;
  localparam int AXI_TIMEOUT = 2000;
  localparam int MAX_DETAILED = 8;

  // A seed counts as loaded in time for the next extension start only when its
  // last beat was accepted this many cycles before the previous result was
  // offered. The margin covers the window write-back, which the ports do not show.
  localparam int LOAD_MARGIN = 32;

  // Clocks
  real period_ns;
  real control_offset;
  real drive_offset;
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  longint cycle = 0;

  // The core edge count is advanced just before each rising edge, so every
  // process woken by an edge sees its number. ctl_clk rises at the odd edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    control_offset = 0.1 * period_ns;
    drive_offset = 0.2 * period_ns;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [255:0] seed_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  xde dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .seed_data(seed_data),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and the verdict
  int error_count = 0;
  string first_error = "";
  int results_checked = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  task automatic error(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 2 * MAX_DETAILED) $display("[edge %0d] ERROR %s", cycle, message);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0 && results_checked == 0) error("no result was checked");
    $display("%0d result(s) checked, %0d error(s), %0d core cycles", results_checked, error_count, cycle);
    if (error_count > 0) $display("BENCH FAIL %s", first_error);
    else $display("BENCH PASS");
    $finish;
  endtask

  // The caller never resumes, so nothing runs on with bad data.
  task automatic fatal(input string message);
    error(message);
    finish_run();
    forever @(posedge core_clk);
  endtask

  // Planted faults. +break=NAME turns one check's expectation or one driven
  // input wrong, so that the check can be seen to fail.
  string break_name = "";

  function automatic bit breaking(input string name);
    return break_name == name;
  endfunction

  function automatic bit known_break(input string name);
    case (name)
      "core_release", "core_release_late", "ctl_release", "same_edge_write", "same_edge_commit",
      "read_only_write", "no_commit", "counter_edge", "bank_load", "bank_free", "bank_hold",
      "core_reset_result", "core_reset_record", "ctl_reset_response", "ctl_reset_write",
      "ctl_reset_result", "ctl_reset_start", "core_reset_read", "scan_enable": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic read_break();
    if (!$value$plusargs("break=%s", break_name)) return;
    if (!known_break(break_name)) fatal($sformatf("unknown +break=%s", break_name));
    $display("planted fault %s", break_name);
    if (breaking("core_release")) core_rise = 2;
    if (breaking("core_release_late")) core_rise = 4;
  endtask

  // Pseudo-random numbers, xorshift32, so that a run repeats exactly
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Case data
  logic [255:0] seed_mem [MAX_SEEDS * BEATS + 1];
  logic [127:0] expect_mem [MAX_SEEDS + 1];
  logic [31:0] param_mem [MAX_SETS * PARAMS + 1];
  logic [63:0] info_mem [MAX_SEEDS + 3];

  int seed_total = 0;
  int set_total = 0;
  int seed_set [MAX_SEEDS];
  int seed_flags [MAX_SEEDS];
  int seed_strips [MAX_SEEDS];
  longint seed_cells [MAX_SEEDS];
  int group_total = 0;
  int group_first [MAX_SEEDS];
  int group_last [MAX_SEEDS];
  longint case_cycles = 0;
  int longest_count = 0;

  localparam logic [255:0] FILL_256 = {8{32'hD0D0_F11E}};
  localparam logic [127:0] FILL_128 = {4{32'hD0D0_F11E}};
  localparam logic [63:0] FILL_64 = {2{32'hD0D0_F11E}};
  localparam logic [31:0] FILL_32 = 32'hD0D0_F11E;

  function automatic int expect_count(int seed);
    return int'(expect_mem[seed][127:108]);
  endfunction

  task automatic load_cases(input string name);
    string base;
    longint words;
    base = {"tests/cases/", name};
    foreach (seed_mem[i]) seed_mem[i] = FILL_256;
    foreach (expect_mem[i]) expect_mem[i] = FILL_128;
    foreach (param_mem[i]) param_mem[i] = FILL_32;
    foreach (info_mem[i]) info_mem[i] = FILL_64;
    $readmemh({base, ".info.hex"}, info_mem);
    $readmemh({base, ".seeds.hex"}, seed_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    $readmemh({base, ".params.hex"}, param_mem);

    if (info_mem[0] === FILL_64) fatal($sformatf("%s.info.hex is missing or empty", base));
    if (info_mem[0][63:32] != NUM_PE)
      fatal($sformatf("%s was generated for NUM_PE %0d, the RTL has %0d", base, info_mem[0][63:32], NUM_PE));
    seed_total = int'(info_mem[0][31:0]);
    set_total = int'(info_mem[1][63:32]);
    if (seed_total < 1 || seed_total > MAX_SEEDS) fatal($sformatf("%s holds %0d seeds", base, seed_total));
    if (set_total < 1 || set_total > MAX_SETS) fatal($sformatf("%s holds %0d parameter sets", base, set_total));

    // Every file must hold exactly the words that the info file announces.
    words = longint'(seed_total) * BEATS;
    if (seed_mem[words - 1] === FILL_256 || seed_mem[words] !== FILL_256)
      fatal($sformatf("%s.seeds.hex does not hold %0d beats", base, words));
    if (expect_mem[seed_total - 1] === FILL_128 || expect_mem[seed_total] !== FILL_128)
      fatal($sformatf("%s.expect.hex does not hold %0d results", base, seed_total));
    if (param_mem[set_total * PARAMS - 1] === FILL_32 || param_mem[set_total * PARAMS] !== FILL_32)
      fatal($sformatf("%s.params.hex does not hold %0d sets", base, set_total));
    if (info_mem[seed_total + 1] === FILL_64 || info_mem[seed_total + 2] !== FILL_64)
      fatal($sformatf("%s.info.hex does not hold %0d seed words", base, seed_total));

    // Groups of consecutive seeds that share a parameter set
    group_total = 0;
    case_cycles = 0;
    longest_count = 0;
    for (int s = 0; s < seed_total; s++) begin
      logic [63:0] word;
      word = info_mem[s + 2];
      seed_set[s] = int'(word[63:56]);
      seed_flags[s] = int'(word[55:48]);
      seed_strips[s] = int'(word[47:32]);
      seed_cells[s] = longint'(word[31:0]);
      if (seed_set[s] >= set_total) fatal($sformatf("seed %0d names parameter set %0d", s, seed_set[s]));
      if (s == 0 || seed_set[s] != seed_set[s - 1]) begin
        group_first[group_total] = s;
        group_total++;
      end
      group_last[group_total - 1] = s;
      case_cycles += expect_count(s) + 300;
      if (expect_count(s) > longest_count) longest_count = expect_count(s);
    end
    for (int g = 0; g < group_total; g++)
      for (int h = 0; h < g; h++)
        if (seed_set[group_first[g]] == seed_set[group_first[h]])
          fatal($sformatf("%s: the seeds of parameter set %0d are not consecutive", base, seed_set[group_first[g]]));
    $display("cases %s: %0d seeds, %0d parameter sets, NUM_PE %0d", name, seed_total, set_total, NUM_PE);
  endtask

  function automatic string case_name(input string default_name);
    string name;
    if ($value$plusargs("cases=%s", name)) return name;
    return default_name;
  endfunction

  // Parameter sets
  function automatic logic [11:0] param_address(int index);
    if (index == 0) return REG_XDROP;
    if (index == 1) return REG_GAP;
    return REG_SUB0 + 12'(4 * (index - 2));
  endfunction

  function automatic logic [31:0] param_mask(int index);
    if (index == 0) return 32'h0000_7FFF;
    if (index == 1) return 32'h0000_FFFF;
    if (index == 8) return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [7:0] sub_reset_byte(int query, int reference);
    if (query == 4 || reference == 4) return 8'hFF;
    if (query == reference) return 8'h02;
    return 8'hFD;
  endfunction

  function automatic logic [31:0] param_reset(int index);
    logic [31:0] value;
    int byte_number;
    if (index == 0) return 32'd50;
    if (index == 1) return 32'h0000_0106;
    value = '0;
    for (int b = 0; b < 4; b++) begin
      byte_number = 4 * (index - 2) + b;
      if (byte_number < 25) value[8*b +: 8] = sub_reset_byte(byte_number / 5, byte_number % 5);
    end
    return value;
  endfunction

  function automatic logic [31:0] param_value(int set, int index);
    return param_mem[set * PARAMS + index] & param_mask(index);
  endfunction

  function automatic bit set_is_reset(int set);
    for (int i = 0; i < PARAMS; i++)
      if (param_value(set, i) != param_reset(i)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit sets_differ(int a, int b);
    for (int i = 0; i < PARAMS; i++)
      if (param_value(a, i) != param_value(b, i)) return 1'b1;
    return 1'b0;
  endfunction

  // Seed choice within a group
  function automatic int shortest_seed(int group);
    int best;
    best = group_first[group];
    for (int s = group_first[group]; s <= group_last[group]; s++)
      if (expect_count(s) < expect_count(best)) best = s;
    return best;
  endfunction

  function automatic int longest_seed(int group);
    int best;
    best = group_first[group];
    for (int s = group_first[group]; s <= group_last[group]; s++)
      if (expect_count(s) > expect_count(best)) best = s;
    return best;
  endfunction

  // The non-reset group with the longest extension that still keeps a run
  // short, for resets and commits that must land inside one extension
  function automatic int long_group(int other);
    int best;
    best = -1;
    for (int g = 0; g < group_total; g++)
      if (!set_is_reset(seed_set[group_first[g]]) && expect_count(longest_seed(g)) <= 8000 &&
          (other < 0 || sets_differ(seed_set[group_first[g]], seed_set[group_first[other]])) &&
          (best < 0 || expect_count(longest_seed(g)) > expect_count(longest_seed(best)))) best = g;
    if (best < 0) best = programmed_group(other);
    return best;
  endfunction

  function automatic int shortest_overall();
    int best;
    best = 0;
    for (int s = 0; s < seed_total; s++)
      if (expect_count(s) < expect_count(best)) best = s;
    return best;
  endfunction

  function automatic int reset_group();
    for (int g = 0; g < group_total; g++)
      if (set_is_reset(seed_set[group_first[g]])) return g;
    return -1;
  endfunction

  function automatic int programmed_group(int other);
    for (int g = 0; g < group_total; g++)
      if (!set_is_reset(seed_set[group_first[g]]) &&
          (other < 0 || sets_differ(seed_set[group_first[g]], seed_set[group_first[other]]))) return g;
    return -1;
  endfunction

  // Timing helpers. Main sequences act a tenth of a period after an edge,
  // the stream and result drivers a fifth of a period after it.
  task automatic core_wait(input longint edges);
    repeat (edges) @(posedge core_clk);
    #(control_offset);
  endtask

  task automatic core_wait_until(input longint target);
    if (target < cycle) fatal($sformatf("bench schedule missed edge %0d", target));
    if (target > cycle) core_wait(target - cycle);
  endtask

  task automatic ctl_align();
    if (!ctl_clk) begin
      @(posedge ctl_clk);
      #(control_offset);
    end
  endtask

  task automatic ctl_wait(input int edges);
    repeat (edges) @(posedge ctl_clk);
    #(control_offset);
  endtask

  // Watchdogs
  longint watchdog_limit = 2_000_000;
  longint last_progress = 0;
  longint progress_limit = 100_000;

  always @(posedge core_clk) begin
    if (!finished && cycle > watchdog_limit)
      fatal($sformatf("watchdog: run still going at edge %0d", cycle));
    if (!finished && cycle - last_progress > progress_limit)
      fatal($sformatf("watchdog: no transfer on any port for %0d cycles", progress_limit));
  end

  task automatic set_watchdog(input longint edges);
    watchdog_limit = cycle + edges;
    progress_limit = 3 * longest_count + 20_000;
  endtask

  // Seed stream driver
  int stream_queue[$];
  bit stream_drop = 1'b0;
  bit stream_hold = 1'b0;
  int stream_gap_percent = 0;
  int stream_burst_per_mille = 0;
  int stream_burst_left = 0;
  int stream_serial = -1;
  int stream_beat = 0;
  int serial_count = 0;
  int serial_seed [MAX_STREAMED];
  longint serial_loaded [MAX_STREAMED];
  longint serial_record [MAX_STREAMED];
  longint last_reference_beat = 0;
  longint last_query_beat = 0;
  int expect_queue[$];

  function automatic bit stream_idle();
    return stream_serial < 0 && stream_queue.size() == 0;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) beat[32*w +: 32] = random_next();
    return beat;
  endfunction

  initial begin : stream_driver
    bit offer;
    forever begin
      @(posedge core_clk);
      if (seed_valid && seed_ready) begin
        last_progress = cycle;
        if (stream_beat == 0) begin
          expect_queue.push_back(stream_serial);
          serial_record[stream_serial] = cycle;
        end

        // At most one reference beat and one query beat every four cycles
        if (stream_beat[0] && stream_beat > 1 && cycle - last_reference_beat < 4)
          error($sformatf("reference beats accepted at edges %0d and %0d", last_reference_beat, cycle));
        if (!stream_beat[0] && stream_beat > 2 && cycle - last_query_beat < 4)
          error($sformatf("query beats accepted at edges %0d and %0d", last_query_beat, cycle));
        if (stream_beat[0]) last_reference_beat = cycle;
        else if (stream_beat > 0) last_query_beat = cycle;

        stream_beat++;
        if (stream_beat == BEATS) begin
          serial_loaded[stream_serial] = cycle;
          stream_serial = -1;
        end
      end

      #(drive_offset);
      if (stream_drop) begin
        stream_drop = 1'b0;
        stream_serial = -1;
      end
      if (stream_serial < 0 && stream_queue.size() > 0) begin
        if (serial_count >= MAX_STREAMED) fatal("too many seeds streamed");
        stream_serial = serial_count;
        serial_count++;
        serial_seed[stream_serial] = stream_queue.pop_front();
        serial_loaded[stream_serial] = -1;
        serial_record[stream_serial] = -1;
        stream_beat = 0;
      end

      offer = stream_serial >= 0 && !stream_hold;
      if (offer && stream_burst_per_mille > 0) begin
        if (stream_burst_left > 0) stream_burst_left--;
        else if (random_below(1000) < stream_burst_per_mille) stream_burst_left = random_below(400);
        offer = stream_burst_left == 0;
      end
      if (offer && stream_gap_percent > 0) offer = random_below(100) >= stream_gap_percent;

      // Outside a transfer the data bus carries noise in the stall run and
      // holds its last beat otherwise, to keep the workload activity honest.
      seed_valid = offer;
      if (offer) seed_data = seed_mem[serial_seed[stream_serial] * BEATS + stream_beat];
      else if (stream_gap_percent > 0) seed_data = random_beat();
    end
  end

  // Result ready driver
  typedef enum int {READY_HIGH, READY_RANDOM, READY_MANUAL} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit ready_manual = 1'b0;
  int ready_stall_percent = 0;
  int ready_burst_percent = 0;
  int ready_burst_left = 0;

  // In the random mode a newly offered result may start a long stall, so
  // that later results fill the result register and hold back seed starts.
  initial begin : ready_driver
    bit fresh;
    bit seen_valid;
    bit seen_ready;
    seen_valid = 1'b0;
    seen_ready = 1'b0;
    forever begin
      @(posedge core_clk);
      fresh = res_valid && (!seen_valid || seen_ready);
      seen_valid = res_valid;
      seen_ready = res_ready;
      #(drive_offset);
      case (ready_mode)
        READY_HIGH: res_ready = 1'b1;
        READY_MANUAL: res_ready = ready_manual;
        default: begin
          if (ready_burst_left > 0) ready_burst_left--;
          else if (fresh && random_below(100) < ready_burst_percent) ready_burst_left = random_below(3000);
          res_ready = ready_burst_left == 0 && random_below(100) >= ready_stall_percent;
        end
      endcase
    end
  end

  // Result log
  int result_serial [MAX_RESULTS];
  longint result_offer [MAX_RESULTS];
  int result_count [MAX_RESULTS];
  bit result_tight [MAX_RESULTS];
  int result_total = 0;

  // Sums since the last core reset, for the counters
  longint sum_seeds = 0;
  longint sum_cycles = 0;
  longint sum_cells = 0;
  longint sum_strips = 0;

  function automatic string result_fields(input logic [127:0] value);
    return $sformatf("id %06h right %0d (q %0d, r %0d, stop %0d) left %0d (q %0d, r %0d, stop %0d) cycles %0d",
                     value[23:0], $signed(value[39:24]), value[67:56], value[79:68], value[105:104],
                     $signed(value[55:40]), value[91:80], value[103:92], value[107:106], value[127:108]);
  endfunction

  // Core-side monitor. A pin sample at edge t is the value driven after edge t-1.
  bit checking = 1'b0;
  logic core_pin_1 = 1'b0;
  logic core_pin_2 = 1'b0;
  int core_high_run = 0;
  int core_rise = 3;
  logic prev_res_valid = 1'b0;
  logic prev_res_ready = 1'b0;
  logic [127:0] prev_res_data = '0;
  longint offer_edge = 0;
  longint prev_offer_edge = -1;
  longint last_ready_low = 0;
  longint last_result_edge = -1;
  longint res_valid_since = -1;
  int mismatches = 0;
  longint stalled_cycles = 0;
  longint longest_stall = 0;
  longint gap_cycles = 0;
  int queued_results = 0;
  int held_starts = 0;
  bit prev_queued = 1'b0;
  longint prev_transfer_edge = -1;

  always @(posedge core_clk) begin
    if (checking) begin
      // core_high_run counts the high pin samples since the last low one, so it
      // is 0 from E+1 to H and reaches 3 at H+3.
      if (core_high_run < core_rise && seed_ready)
        error("seed_ready high in a cycle that core reset must keep it low");
      if (core_high_run == core_rise && !seed_ready)
        error($sformatf("seed_ready not high at H+%0d of a core reset", core_rise));
      if (!core_pin_2 && res_valid)
        error("res_valid high after core reset acted");
      if (prev_res_valid && !prev_res_ready && core_pin_2) begin
        if (!res_valid) error("res_valid fell before the result was taken");
        else if (res_data !== prev_res_data) error("res_data changed while the result waited");
      end

      if (res_valid && (!prev_res_valid || prev_res_ready)) offer_edge = cycle;
      if (res_valid && res_valid_since < 0) res_valid_since = cycle;
      if (!res_valid) res_valid_since = -1;

      if (res_valid && res_ready) begin
        last_progress = cycle;
        last_result_edge = cycle;
        check_result();
      end
      if (!res_ready) last_ready_low = cycle;
      if (res_valid && !res_ready) begin
        stalled_cycles++;
        if (cycle - offer_edge + 1 > longest_stall) longest_stall = cycle - offer_edge + 1;
      end
      if (stream_serial >= 0 && !seed_valid) gap_cycles++;
    end
    if (!core_rst_n) core_high_run = 0;
    else if (core_high_run < 8) core_high_run++;
    core_pin_2 = core_pin_1;
    core_pin_1 = core_rst_n;
    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res_data = res_data;
  end

  task automatic check_result();
    int serial;
    int seed;
    int count;
    longint spacing;
    bit tight;
    if (expect_queue.size() == 0) begin
      error($sformatf("result with no seed outstanding: %s", result_fields(res_data)));
      return;
    end
    serial = expect_queue.pop_front();
    seed = serial_seed[serial];
    count = int'(res_data[127:108]);
    results_checked++;
    if (res_data !== expect_mem[seed]) begin
      mismatches++;
      error($sformatf("seed %0d (stream %0d) result mismatch", seed, serial));
      if (mismatches <= MAX_DETAILED) begin
        $display("    got      %032h  %s", res_data, result_fields(res_data));
        $display("    expected %032h  %s", expect_mem[seed], result_fields(expect_mem[seed]));
      end
    end

    // Result spacing. Seed k starts at the earliest in the cycle in which
    // result k-1 becomes visible, so results are at least count+2 apart, and
    // exactly that when seed k was loaded in time and nothing stalled.
    tight = 1'b0;
    if (prev_offer_edge >= 0) begin
      spacing = offer_edge - prev_offer_edge;
      if (spacing < count + 2)
        error($sformatf("seed %0d offered %0d cycles after the previous result, less than its count %0d plus 2",
                        seed, spacing, count));
      if (prev_queued && serial_loaded[serial] >= 0 && serial_loaded[serial] + LOAD_MARGIN <= prev_offer_edge)
        held_starts++;
      if (last_ready_low < prev_offer_edge && serial_loaded[serial] >= 0 &&
          serial_loaded[serial] + LOAD_MARGIN <= prev_offer_edge) begin
        tight = 1'b1;
        if (spacing != count + 2)
          error($sformatf("seed %0d offered %0d cycles after the previous result, expected count %0d plus 2",
                          seed, spacing, count));
      end
    end
    if (trace)
      $display("[edge %0d] result of seed %0d, offered at %0d, %0d after the previous, count %0d, loaded at %0d",
               cycle, seed, offer_edge, (prev_offer_edge < 0) ? 0 : offer_edge - prev_offer_edge, count,
               serial_loaded[serial]);
    prev_queued = prev_offer_edge >= 0 && offer_edge - prev_offer_edge > count + 2 &&
                  offer_edge == prev_transfer_edge + 1;
    if (prev_queued) queued_results++;
    prev_offer_edge = offer_edge;
    prev_transfer_edge = cycle;

    if (result_total < MAX_RESULTS) begin
      result_serial[result_total] = serial;
      result_offer[result_total] = offer_edge;
      result_count[result_total] = count;
      result_tight[result_total] = tight;
      result_total++;
    end
    sum_seeds++;
    sum_cycles += expect_count(seed);
    sum_cells += seed_cells[seed];
    sum_strips += seed_strips[seed];
  endtask

  // Expectations are dropped with everything the core held at a reset
  task automatic expect_flush();
    expect_queue.delete();
    prev_offer_edge = -1;
    prev_queued = 1'b0;
    sum_seeds = 0;
    sum_cycles = 0;
    sum_cells = 0;
    sum_strips = 0;
  endtask

  // Control-side monitor, at ctl_clk edges
  logic ctl_pin_1 = 1'b0;
  logic ctl_pin_2 = 1'b0;
  logic ctl_pin_3 = 1'b0;
  logic prev_write_offer = 1'b0;
  logic prev_arvalid = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [1:0] prev_rresp = '0;
  logic [31:0] prev_rdata = '0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge ctl_clk) begin
    if (checking) begin
      if ((!ctl_pin_1 || !ctl_pin_2) && (axil_awready || axil_wready || axil_arready))
        error("AXI ready high in a cycle that control reset must keep it low");
      if (!ctl_pin_2 && (axil_bvalid || axil_rvalid))
        error("AXI response valid after control reset acted");
      if (axil_awready != axil_wready)
        error("axil_awready and axil_wready differ");
      if (ctl_pin_1 && ctl_pin_2 && !ctl_pin_3) begin
        if (prev_write_offer && !axil_awready) error("write offered at H+1 of a control reset not accepted at H+2");
        if (prev_arvalid && !axil_arready) error("read offered at H+1 of a control reset not accepted at H+2");
      end
      if (breaking("ctl_release") && ctl_pin_1 && !ctl_pin_2 && (prev_write_offer || prev_arvalid) &&
          !(axil_awready || axil_arready))
        error("request offered at H of a control reset not accepted at H+1");
      if (prev_bvalid && !prev_bready && ctl_pin_1 && ctl_pin_2 && (!axil_bvalid || axil_bresp !== prev_bresp))
        error("write response changed before it was taken");
      if (prev_rvalid && !prev_rready && ctl_pin_1 && ctl_pin_2 &&
          (!axil_rvalid || axil_rresp !== prev_rresp || axil_rdata !== prev_rdata))
        error("read response changed before it was taken");
      if (ctl_rst_n && ctl_pin_1 && ctl_pin_2) begin
        if (axil_bvalid && writes_open == 0) error("write response with no write outstanding");
        if (axil_rvalid && reads_open == 0) error("read response with no read outstanding");
      end
    end
    if (axil_awvalid && axil_awready) begin
      writes_open++;
      last_progress = cycle;
    end
    if (axil_bvalid && axil_bready) writes_open--;
    if (axil_arvalid && axil_arready) begin
      reads_open++;
      last_progress = cycle;
    end
    if (axil_rvalid && axil_rready) reads_open--;
    if (!ctl_rst_n || !ctl_pin_1) begin
      writes_open = 0;
      reads_open = 0;
    end
    ctl_pin_3 = ctl_pin_2;
    ctl_pin_2 = ctl_pin_1;
    ctl_pin_1 = ctl_rst_n;
    prev_write_offer = axil_awvalid && axil_wvalid;
    prev_arvalid = axil_arvalid;
    prev_bvalid = axil_bvalid;
    prev_bready = axil_bready;
    prev_bresp = axil_bresp;
    prev_rvalid = axil_rvalid;
    prev_rready = axil_rready;
    prev_rresp = axil_rresp;
    prev_rdata = axil_rdata;
  end

  // AXI4-Lite master. Each call starts in the ctl_clk cycle it is made in.
  longint write_start_edge = 0;
  longint write_accept_edge = 0;
  longint read_start_edge = 0;
  longint read_accept_edge = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    ctl_align();
    write_start_edge = cycle;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
        write_accept_edge = cycle;
      end
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      #(control_offset);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) fatal($sformatf("write to 0x%03h never accepted", address));
    end
    axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_bvalid) break;
      #(control_offset);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("write to 0x%03h got no response", address));
    end
    response = axil_bresp;
    #(control_offset);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    ctl_align();
    read_start_edge = cycle;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_arready) break;
      #(control_offset);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("read of 0x%03h never accepted", address));
    end
    read_accept_edge = cycle;
    #(control_offset);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_rvalid) break;
      #(control_offset);
      if (++waited > AXI_TIMEOUT) fatal($sformatf("read of 0x%03h got no response", address));
    end
    data = axil_rdata;
    response = axil_rresp;
    #(control_offset);
    axil_rready = 1'b0;
  endtask

  // Register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != RESP_OKAY) error($sformatf("write to 0x%03h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) error($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (status[31:4] != 0) error($sformatf("STATUS reserved bits set: 0x%08h", status));
  endtask

  task automatic stage_set(input int set);
    for (int i = 0; i < PARAMS; i++) write_register(param_address(i), param_mem[set * PARAMS + i]);
  endtask

  task automatic check_staged_set(input int set, input string what);
    for (int i = 0; i < PARAMS; i++) expect_register(param_address(i), param_value(set, i), what);
  endtask

  task automatic check_reset_set(input string what);
    for (int i = 0; i < PARAMS; i++) expect_register(param_address(i), param_reset(i), what);
  endtask

  task automatic commit_set();
    write_register(REG_COMMIT, 32'h1);
  endtask

  task automatic program_set(input int set);
    stage_set(set);
    check_staged_set(set, $sformatf("staged set %0d", set));
    commit_set();
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_SEEDS, 32'(sum_seeds), {what, ", SEEDS"});
    expect_register(REG_CYCLES, 32'(sum_cycles), {what, ", CYCLES"});
    expect_register(REG_CELLS, 32'(sum_cells), {what, ", CELLS"});
    expect_register(REG_STRIPS, 32'(sum_strips), {what, ", STRIPS"});
  endtask

  task automatic wait_startup();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (!status[STATUS_RESET]) return;
    end
    fatal("STATUS still shows the core starting up after 100 reads");
  endtask

  // Streaming
  task automatic stream_seed(input int seed);
    stream_queue.push_back(seed);
  endtask

  task automatic wait_all_results();
    while (!(stream_idle() && expect_queue.size() == 0)) core_wait(1);
  endtask

  task automatic wait_loaded(input int serial);
    while (serial >= serial_count || serial_loaded[serial] < 0) core_wait(1);
  endtask

  task automatic wait_running(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[STATUS_RUNNING]) return;
    end
    fatal($sformatf("%s: STATUS never showed an extension running", what));
  endtask

  task automatic run_groups();
    for (int g = 0; g < group_total; g++) begin
      wait_all_results();
      program_set(seed_set[group_first[g]]);
      for (int s = group_first[g]; s <= group_last[g]; s++) stream_seed(s);
    end
    wait_all_results();
  endtask

  // Resets
  task automatic core_reset_begin(input string what);
    $display("[edge %0d] core reset %s", cycle, what);
    core_rst_n = 1'b0;
  endtask

  // The next seed's record beat is offered in the cycle in which the pin rises.
  task automatic core_reset_end(input int seed);
    core_rst_n = 1'b1;
    expect_flush();
    stream_hold = 1'b0;
    stream_queue.delete();
    stream_queue.push_back(seed);
    stream_drop = 1'b1;
  endtask

  task automatic check_during_core_reset(input int staged, input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_RESET]) error($sformatf("%s: STATUS 0x%08h does not show the core in reset", what, status));
    expect_register(REG_SEEDS, 0, {what, ", SEEDS in reset"});
    expect_register(REG_CYCLES, 0, {what, ", CYCLES in reset"});
    expect_register(REG_CELLS, 0, {what, ", CELLS in reset"});
    expect_register(REG_STRIPS, 0, {what, ", STRIPS in reset"});
    check_staged_set(staged, {what, ", staged set in core reset"});
  endtask

  // Run: regression seeds
  task automatic run_regress();
    int stops [4][4];
    int full_query;
    logic [127:0] value;
    load_cases(case_name("regress"));
    set_watchdog(2 * case_cycles + 100_000);
    wait_startup();
    run_groups();
    check_counters("after the regression seeds");

    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) stops[i][j] = 0;
    full_query = 0;
    for (int s = 0; s < seed_total; s++) begin
      value = expect_mem[s];
      stops[value[105:104]][value[107:106]]++;
      if (value[67:56] == 2048 || value[91:80] == 2048) full_query++;
    end
    $display("stop reasons (right, left): 1,1 %0d  1,2 %0d  2,1 %0d  2,2 %0d  ends at query 2048: %0d",
             stops[1][1], stops[1][2], stops[2][1], stops[2][2], full_query);
  endtask

  // Run: throughput workload
  task automatic run_workload();
    longint cells;
    longint strips;
    longint cycles;
    longint measured_cells;
    longint measured_cycles;
    int measured;
    int seed;
    real per_cycle;
    real measured_per_cycle;
    real band;
    load_cases(case_name("workload"));
    set_watchdog(2 * case_cycles + 100_000);
    wait_startup();
    run_groups();
    check_counters("after the workload");

    cells = 0;
    strips = 0;
    cycles = 0;
    measured_cells = 0;
    measured_cycles = 0;
    measured = 0;
    for (int r = 0; r < result_total; r++) begin
      seed = serial_seed[result_serial[r]];
      if (seed_flags[seed][0]) begin
        cells += seed_cells[seed];
        strips += seed_strips[seed];
        cycles += result_count[r] - (NUM_PE + 1);
        if (result_tight[r]) begin
          measured++;
          measured_cells += seed_cells[seed];
          measured_cycles += result_offer[r] - result_offer[r - 1] - (NUM_PE + 3);
        end
      end
    end
    if (cycles <= 0 || strips <= 0) fatal("the workload set holds no throughput seed");
    if (measured == 0) error("no workload seed started back to back with the one before");
    per_cycle = real'(cells) / real'(cycles);
    band = real'(cells) / real'(NUM_PE * strips);
    if (measured > 0) begin
      measured_per_cycle = real'(measured_cells) / real'(measured_cycles);
      $display("port timing: %0d seeds back to back, %0d cells in %0d cycles, %0.3f cells per cycle",
               measured, measured_cells, measured_cycles, measured_per_cycle);
    end
    $display("result counts: %0d cells in %0d cycles", cells, cycles);
    $display("FIGURE cells_per_cycle %0.3f", per_cycle);
    $display("FIGURE pe_count %0d", NUM_PE);
    $display("FIGURE band_bases %0.1f", band);
  endtask

  // Run: back-pressure on both streams
  task automatic run_stalls();
    int seed_value;
    load_cases(case_name("regress"));
    if ($value$plusargs("random_seed=%d", seed_value)) random_state = 32'(seed_value) ^ 32'h2545_F491;
    set_watchdog(8 * case_cycles + 200_000);
    stream_gap_percent = 20;
    stream_burst_per_mille = 2;
    ready_mode = READY_RANDOM;
    ready_stall_percent = 40;
    ready_burst_percent = 50;
    wait_startup();
    run_groups();

    // Short seeds, so that a stall outlasts the next extension
    program_set(seed_set[shortest_overall()]);
    repeat (8) stream_seed(shortest_overall());
    wait_all_results();
    ready_mode = READY_HIGH;
    check_counters("after the stalled regression seeds");
    $display("res_ready held a result back in %0d cycles, at most %0d in a row", stalled_cycles, longest_stall);
    $display("%0d results waited in the result register, %0d loaded seeds started late behind one",
             queued_results, held_starts);
    $display("seed_valid low in %0d cycles of a seed", gap_cycles);
  endtask

  // Run: register port
  task automatic check_reset_values(input string what);
    expect_register(REG_ID, {24'h584445, 8'(NUM_PE)}, {what, ", ID"});
    expect_register(REG_COMMIT, 0, {what, ", COMMIT"});
    expect_register(REG_STATUS, 0, {what, ", STATUS"});
    check_reset_set({what, ", parameter set"});
    expect_register(REG_SEEDS, 0, {what, ", SEEDS"});
    expect_register(REG_CYCLES, 0, {what, ", CYCLES"});
    expect_register(REG_CELLS, 0, {what, ", CELLS"});
    expect_register(REG_STRIPS, 0, {what, ", STRIPS"});
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [11] = '{12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h050, 12'h05C, 12'h0FC,
                                     12'h110, 12'h410, 12'h810, 12'hFFC};
    logic [31:0] data;
    logic [1:0] response;
    foreach (addresses[i]) begin
      axi_read(addresses[i], data, response);
      if (response != RESP_SLVERR || data != 0)
        error($sformatf("read of unmapped 0x%03h answered %0d with 0x%08h", addresses[i], response, data));
      axi_write(addresses[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_SLVERR)
        error($sformatf("write to unmapped 0x%03h answered %0d", addresses[i], response));
    end
    check_reset_values("after writes to unmapped addresses");
  endtask

  task automatic check_read_write();
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] strobe_mask;
    logic [1:0] response;
    for (int i = 0; i < PARAMS; i++) begin
      write_register(param_address(i), 32'hFFFF_FFFF);
      expect_register(param_address(i), param_mask(i), "all ones");
      write_register(param_address(i), 32'h0);
      expect_register(param_address(i), 32'h0, "all zeros");
      expected = 0;
      for (int b = 0; b < 4; b++) begin
        pattern = 32'hC35A_A53C ^ (32'h1111_1111 << i);
        strobe_mask = 32'hFF << (8 * b);
        write_register(param_address(i), pattern, 4'(1 << b));
        expected = (expected & ~strobe_mask) | (pattern & strobe_mask);
        expect_register(param_address(i), expected & param_mask(i), $sformatf("byte %0d strobe", b));
      end
      write_register(param_address(i), ~pattern, 4'h0);
      expect_register(param_address(i), expected & param_mask(i), "no strobe");
    end

    // Distinct values everywhere, then through unaligned addresses
    for (int i = 0; i < PARAMS; i++) write_register(param_address(i), 32'h9E37_79B9 * (i + 1));
    for (int i = 0; i < PARAMS; i++)
      expect_register(param_address(i) | 12'h3, (32'h9E37_79B9 * (i + 1)) & param_mask(i), "distinct values");
    for (int i = 0; i < PARAMS; i++) write_register(param_address(i) | 12'(i % 4), param_reset(i));
    check_reset_set("written back through unaligned addresses");

    // Writes to read-only registers change nothing
    axi_write(REG_ID, 32'h0, 4'hF, response);
    axi_write(REG_SEEDS, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(REG_STRIPS, 32'hFFFF_FFFF, 4'hF, response);
    check_reset_values("after writes to read-only registers");
  endtask

  // A write and a read accepted at the same ctl_clk edge. Each channel's
  // acceptance delay is measured on the idle port first, and the earlier one is
  // held back. The measuring write goes to ID, which ignores it.
  logic [31:0] race_data;
  logic [1:0] race_write_response;
  logic [1:0] race_read_response;

  task automatic meet_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                 input logic [3:0] strobe, input logic [11:0] read_address);
    logic [31:0] data;
    logic [1:0] response;
    longint write_delay;
    longint read_delay;
    int hold;
    axi_write(REG_ID, 32'h0, 4'hF, response);
    write_delay = write_accept_edge - write_start_edge;
    axi_read(read_address, data, response);
    read_delay = read_accept_edge - read_start_edge;
    hold = int'((write_delay - read_delay) / 2);
    fork
      begin
        if (hold < 0) ctl_wait(-hold);
        axi_write(write_address, write_data, strobe, race_write_response);
      end
      begin
        if (hold > 0) ctl_wait(hold);
        axi_read(read_address, race_data, race_read_response);
      end
    join
    if (write_accept_edge != read_accept_edge)
      fatal($sformatf("bench could not line up the write (edge %0d) and the read (edge %0d)",
                      write_accept_edge, read_accept_edge));
  endtask

  task automatic check_read_write_same_cycle();
    write_register(REG_XDROP, 32'h0000_1111);
    expect_register(REG_XDROP, 32'h0000_1111, "before the meeting write");
    meet_write_read(REG_XDROP, 32'h0000_2222, 4'hF, REG_XDROP);
    if (race_write_response != RESP_OKAY || race_read_response != RESP_OKAY)
      error("the meeting write or read answered with an error");
    if (race_data !== 32'h0000_1111)
      error($sformatf("read accepted with a write to the same register returned 0x%08h, expected the old 0x1111",
                      race_data));
    expect_register(REG_XDROP, 32'h0000_2222, "after the meeting write");
    write_register(REG_XDROP, param_reset(0));
  endtask

  // Commit while the last seed of a group extends. When that seed is long
  // enough, the first seed of the next group is loaded and waiting meanwhile.
  task automatic commits_during_extensions();
    int last;
    int next;
    int last_serial;
    int next_serial;
    bit waiting;
    int waiting_total;
    logic [31:0] status_before;
    logic [31:0] status_after;
    waiting_total = 0;
    wait_all_results();
    program_set(seed_set[group_first[0]]);
    for (int g = 0; g < group_total; g++) begin
      wait_all_results();
      last = longest_seed(g);
      last_serial = serial_count;
      stream_seed(last);
      if (g == group_total - 1) break;
      next = shortest_seed(g + 1);
      next_serial = last_serial + 1;
      waiting = expect_count(last) > 600;
      if (waiting) begin
        stream_seed(next);
        waiting_total++;
      end

      wait_loaded(last_serial);
      wait_running($sformatf("group %0d", g));
      stage_set(seed_set[group_first[g + 1]]);
      if (waiting) begin
        wait_loaded(next_serial);
        core_wait(LOAD_MARGIN);
      end
      read_status(status_before);
      commit_set();
      read_status(status_after);
      if (!status_before[STATUS_RUNNING] || !status_after[STATUS_RUNNING] || last_result_seen(last_serial) ||
          (waiting && (!status_before[STATUS_WAITING] || !status_after[STATUS_WAITING])))
        error($sformatf("commit for group %0d not seen inside the extension of seed %0d: STATUS 0x%0h then 0x%0h",
                        g + 1, last, status_before, status_after));
      if (!waiting) stream_seed(next);
      check_staged_set(seed_set[group_first[g + 1]], "staged after commit");
    end
    wait_all_results();
    $display("%0d commits inside an extension, %0d of them with the next seed loaded and waiting",
             group_total - 1, waiting_total);
  endtask

  function automatic bit last_result_seen(int serial);
    for (int r = 0; r < result_total; r++)
      if (result_serial[r] == serial) return 1'b1;
    return 1'b0;
  endfunction

  // Commit accepted at the edge that ends the extension start cycle. Two
  // results are held back so that the third seed waits for the result
  // register, and a one-cycle res_ready pulse at edge T frees it: the seed
  // starts in the cycle from T to T+1, and the commit is accepted at T+1.
  logic [1:0] commit_response;
  bit commit_done;

  task automatic commit_at_extension_start();
    int old_group;
    int new_group;
    int seed;
    int other;
    int third_serial;
    longint write_delay;
    longint transfer_edge;
    longint write_edge;
    int before_results;
    logic [31:0] status;
    bit ready;

    old_group = 0;
    new_group = -1;
    for (int g = 1; g < group_total; g++)
      if (new_group < 0 && sets_differ(seed_set[group_first[0]], seed_set[group_first[g]])) new_group = g;
    if (new_group < 0) fatal("the case set needs two different parameter sets");
    seed = shortest_seed(old_group);
    other = shortest_seed(new_group);

    wait_all_results();
    program_set(seed_set[group_first[old_group]]);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    third_serial = serial_count + 2;
    repeat (3) stream_seed(seed);
    stream_seed(other);
    wait_loaded(third_serial);

    ready = 1'b0;
    for (int poll = 0; poll < 400 && !ready; poll++) begin
      read_status(status);
      ready = status[STATUS_RESULT] && status[STATUS_WAITING] && !status[STATUS_RUNNING];
    end
    if (!ready) fatal($sformatf("the held results never blocked the third seed: STATUS 0x%0h", status));

    stage_set(seed_set[group_first[new_group]]);
    write_register(REG_XDROP, param_mem[seed_set[group_first[new_group]] * PARAMS]);
    write_delay = write_accept_edge - write_start_edge;
    core_wait(1);

    transfer_edge = cycle + write_delay + 12;
    if (transfer_edge % 2 != 0) transfer_edge++;
    write_edge = transfer_edge + 1;
    before_results = results_checked;

    core_wait_until(write_edge - write_delay);
    commit_done = 1'b0;
    fork
      begin
        axi_write(REG_COMMIT, 32'h1, 4'hF, commit_response);
        commit_done = 1'b1;
      end
    join_none
    core_wait_until(transfer_edge - 1);
    ready_manual = 1'b1;
    core_wait(1);
    ready_manual = 1'b0;
    while (!commit_done) core_wait(1);

    if (write_accept_edge != write_edge || last_result_edge != transfer_edge || results_checked != before_results + 1)
      fatal($sformatf("bench could not line up the commit (edge %0d, wanted %0d) and the result (edge %0d, wanted %0d)",
                      write_accept_edge, write_edge, last_result_edge, transfer_edge));
    if (commit_response != RESP_OKAY) error("COMMIT write answered with an error");
    $display("commit accepted at edge %0d, which ends the extension start cycle of seed %0d", write_edge, seed);
    ready_mode = READY_HIGH;
    wait_all_results();
  endtask

  task automatic run_axi();
    load_cases(case_name("regress"));
    set_watchdog(4 * case_cycles + 200_000);
    wait_startup();
    check_reset_values("after reset");
    check_unmapped();
    check_read_write();
    check_read_write_same_cycle();
    commits_during_extensions();
    commit_at_extension_start();
    check_counters("after the register run");
  endtask

  // Run: core reset alone in mid-traffic
  task automatic run_core_reset();
    int first_group;
    int second_group;
    int seed;
    int other;
    int serial;
    int set;
    logic [31:0] status;

    load_cases(case_name("regress"));
    first_group = programmed_group(-1);
    if (first_group < 0) fatal("the case set has no parameter set other than the reset one");
    second_group = reset_group();
    if (second_group < 0) second_group = programmed_group(first_group);
    if (second_group < 0) fatal("the case set needs two different parameter sets");
    seed = shortest_seed(first_group);
    other = shortest_seed(second_group);
    set = seed_set[group_first[first_group]];
    set_watchdog(40 * (expect_count(seed) + expect_count(other)) + 200_000);
    wait_startup();
    program_set(set);
    stream_seed(seed);
    wait_all_results();

    // During a load, with beats still offered while in reset
    serial = serial_count;
    stream_seed(seed);
    while (!(stream_serial == serial && stream_beat >= 40)) core_wait(1);
    core_reset_begin("during a load");
    check_during_core_reset(set, "reset during a load");
    core_reset_end(seed);
    wait_all_results();
    check_counters("after the reset during a load");

    // A two-cycle pulse after 60 beats. The next window beat stays offered through the
    // pulse, and the stream restarts from a record as the pin rises.
    serial = serial_count;
    stream_seed(seed);
    while (!(stream_serial == serial && stream_beat >= 60)) core_wait(1);
    core_reset_begin("pulse after 60 beats of a load");
    core_wait(2);
    core_reset_end(seed);
    wait_all_results();
    check_counters("after the reset pulse during a load");

    // During an extension, with the next seed loading
    serial = serial_count;
    stream_seed(seed);
    stream_seed(seed);
    wait_loaded(serial);
    wait_running("reset during an extension");
    if (stream_serial != serial + 1) error("the second seed was not loading at the reset");
    core_reset_begin("during an extension");
    check_during_core_reset(set, "reset during an extension");
    core_reset_end(seed);
    wait_all_results();
    check_counters("after the reset during an extension");

    // With a result waiting for res_ready and the next seed loaded
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    serial = serial_count;
    stream_seed(seed);
    stream_seed(seed);
    wait_loaded(serial + 1);
    while (!(res_valid_since >= 0 && cycle - res_valid_since > 4)) core_wait(1);
    core_reset_begin("with a result waiting");
    core_wait(3);
    if (res_valid) error("res_valid still high three cycles into core reset");
    check_during_core_reset(set, "reset with a result waiting");
    ready_mode = READY_HIGH;
    core_reset_end(seed);
    wait_all_results();
    check_counters("after the reset with a result waiting");

    // In a stream gap while the array is idle, with a commit during the reset
    stage_set(seed_set[group_first[second_group]]);
    serial = serial_count;
    stream_seed(seed);
    while (!(stream_serial == serial && stream_beat >= 41)) core_wait(1);
    stream_hold = 1'b1;
    core_wait(20);
    read_status(status);
    if (status[STATUS_RUNNING]) error("array not idle in the stream gap");
    core_reset_begin("in a stream gap");
    core_wait(2);
    commit_set();
    check_during_core_reset(seed_set[group_first[second_group]], "reset in a stream gap");
    core_reset_end(other);
    wait_all_results();
    stream_seed(other);
    wait_all_results();
    check_counters("after the reset in a stream gap");
    check_staged_set(seed_set[group_first[second_group]], "staged set after the core resets");
  endtask

  // Raw channel control for the control reset run. Pins change only a
  // little after a ctl_clk edge, as in the master tasks.
  logic [1:0] raw_bresp;
  logic [31:0] raw_rdata;
  logic [1:0] raw_rresp;

  task automatic axi_offer_write(input logic [11:0] address, input logic [31:0] data);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
  endtask

  task automatic axi_offer_read(input logic [11:0] address);
    axil_araddr = address;
    axil_arvalid = 1'b1;
  endtask

  task automatic axi_accept_offered(input bit take_responses, input string what);
    bit write_taken;
    bit read_taken;
    int waited;
    waited = 0;
    while (axil_awvalid || axil_arvalid) begin
      @(posedge ctl_clk);
      write_taken = axil_awvalid && axil_awready;
      read_taken = axil_arvalid && axil_arready;
      #(control_offset);
      if (write_taken) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = take_responses;
      end
      if (read_taken) begin
        axil_arvalid = 1'b0;
        axil_rready = take_responses;
      end
      if (++waited > AXI_TIMEOUT) fatal($sformatf("%s: offered access never accepted", what));
    end
  endtask

  task automatic axi_take_responses(input string what);
    bit write_taken;
    bit read_taken;
    int waited;
    waited = 0;
    while (axil_bready || axil_rready) begin
      @(posedge ctl_clk);
      write_taken = axil_bvalid && axil_bready;
      read_taken = axil_rvalid && axil_rready;
      if (write_taken) raw_bresp = axil_bresp;
      if (read_taken) begin
        raw_rdata = axil_rdata;
        raw_rresp = axil_rresp;
      end
      #(control_offset);
      if (write_taken) axil_bready = 1'b0;
      if (read_taken) axil_rready = 1'b0;
      if (++waited > AXI_TIMEOUT) fatal($sformatf("%s: no response", what));
    end
  endtask

  // Run: control reset alone in mid-traffic
  task automatic run_ctl_reset();
    int programmed;
    int plain;
    int long_seed;
    int seed;
    int long_serial;
    longint reset_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] gap_value;

    load_cases(case_name("regress"));
    plain = reset_group();
    if (plain < 0) fatal("the case set has no seed for the reset parameter set");
    programmed = long_group(plain);
    if (programmed < 0) fatal("the case set has no parameter set other than the reset one");
    long_seed = longest_seed(programmed);
    seed = shortest_seed(plain);
    set_watchdog(6 * (expect_count(long_seed) + 2 * expect_count(seed)) + 200_000);
    wait_startup();
    program_set(seed_set[group_first[programmed]]);

    // A write response and a read response left pending in an extension
    long_serial = serial_count;
    stream_seed(long_seed);
    wait_loaded(long_serial);
    wait_running("control reset during an extension");
    ctl_align();
    axi_offer_write(REG_XDROP, 32'h0000_0777);
    axi_offer_read(REG_GAP);
    axi_accept_offered(1'b0, "pending transactions");
    while (!(axil_bvalid && axil_rvalid)) ctl_wait(1);
    ctl_wait(2);

    $display("[edge %0d] control reset during an extension", cycle);
    ctl_rst_n = 1'b0;
    reset_edge = cycle + 2;
    stream_seed(seed);

    // An access offered throughout the reset is taken after it
    ctl_wait(1);
    gap_value = param_value(seed_set[group_first[programmed]], 1) ^ 32'h0000_0303;
    axi_offer_write(REG_GAP, gap_value);
    axi_offer_read(REG_XDROP);
    ctl_wait(6);
    ctl_rst_n = 1'b1;
    axi_accept_offered(1'b1, "access offered across the control reset");
    axi_take_responses("access offered across the control reset");
    if (raw_bresp != RESP_OKAY) error("write after control reset answered with an error");
    if (raw_rdata !== param_reset(0) || raw_rresp != RESP_OKAY)
      error($sformatf("XDROP read after control reset gave 0x%08h, expected the reset value", raw_rdata));

    // Sets back at reset values, the new GAP aside, counters untouched
    for (int i = 0; i < PARAMS; i++)
      expect_register(param_address(i), (i == 1) ? gap_value : param_reset(i), "staged set after control reset");
    wait_all_results();
    if (result_offer[result_total - 2] <= reset_edge)
      error("the long extension ended before the control reset; the run proves nothing for it");
    check_counters("after a control reset");

    // Second reset while idle with a read response pending, and a read
    // offered in the first cycle after the reset ends
    write_register(REG_XDROP, 32'h0000_0123);
    ctl_align();
    axi_offer_read(REG_XDROP);
    axi_accept_offered(1'b0, "pending read");
    while (!axil_rvalid) ctl_wait(1);
    $display("[edge %0d] control reset while idle", cycle);
    ctl_rst_n = 1'b0;
    ctl_wait(4);
    ctl_rst_n = 1'b1;
    axi_read(REG_ID, data, response);
    if (data !== {24'h584445, 8'(NUM_PE)} || response != RESP_OKAY)
      error($sformatf("ID read right after control reset gave 0x%08h", data));
    check_reset_set("staged set after the second control reset");

    // Reprogram and carry on
    program_set(seed_set[group_first[programmed]]);
    stream_seed(shortest_seed(programmed));
    stream_seed(long_seed);
    wait_all_results();
    check_counters("after reprogramming");
  endtask

  // Run: short seeds back to back
  task automatic run_short();
    int seed;
    int first;
    int repeats;
    longint span;
    real rate;
    load_cases(case_name("regress"));
    seed = shortest_overall();
    repeats = 12;
    set_watchdog(repeats * (expect_count(seed) + 600) + 100_000);
    wait_startup();
    program_set(seed_set[seed]);
    first = result_total;
    repeat (repeats) stream_seed(seed);
    wait_all_results();
    check_counters("after the short seeds");
    span = result_offer[result_total - 1] - result_offer[first];
    rate = 1000.0 * real'(repeats - 1) / real'(span);
    $display("seed %0d: %0d cycles of extension, results every %0.1f cycles", seed, expect_count(seed),
             real'(span) / real'(repeats - 1));
    $display("FIGURE seeds_per_kcycle %0.3f", rate);
  endtask

  // Seed choice across groups: the shortest seed of at least the given count
  function automatic int shortest_from(input int least);
    int best;
    best = -1;
    for (int s = 0; s < seed_total; s++)
      if (expect_count(s) >= least && (best < 0 || expect_count(s) < expect_count(best))) best = s;
    if (best < 0) best = longest_seed(0);
    return best;
  endfunction

  function automatic int group_of(input int seed);
    for (int g = 0; g < group_total; g++)
      if (seed >= group_first[g] && seed <= group_last[g]) return g;
    return 0;
  endfunction

  function automatic int result_of(input int serial);
    for (int r = 0; r < result_total; r++)
      if (result_serial[r] == serial) return r;
    return -1;
  endfunction

  task automatic wait_result_held();
    while (!(res_valid_since >= 0 && cycle - res_valid_since > 4)) core_wait(1);
  endtask

  // Polls STATUS until the result register is full behind a held result:
  // a result offered, no extension running and a seed waiting.
  task automatic wait_result_register_full(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[STATUS_RESULT] && status[STATUS_WAITING] && !status[STATUS_RUNNING]) return;
    end
    fatal($sformatf("%s: the held results never blocked the waiting seed, STATUS 0x%0h", what, status));
  endtask

  // Run: register accesses that meet one another

  // A write and a read of one staging register at the same edge
  task automatic same_edge_write(input int index, input logic [31:0] old_value, input logic [31:0] value,
                                 input logic [3:0] strobe);
    logic [31:0] new_value;
    logic [31:0] expected;
    write_register(param_address(index), old_value);
    meet_write_read(param_address(index), value, strobe, param_address(index));
    new_value = old_value;
    for (int b = 0; b < 4; b++) if (strobe[b]) new_value[8*b +: 8] = value[8*b +: 8];
    new_value &= param_mask(index);
    expected = breaking("same_edge_write") ? new_value : old_value & param_mask(index);
    if (race_write_response != RESP_OKAY || race_read_response != RESP_OKAY)
      error($sformatf("write and read of 0x%03h at one edge answered %0d and %0d", param_address(index),
                      race_write_response, race_read_response));
    if (race_data !== expected)
      error($sformatf("read of 0x%03h at the edge of a write (strobe %b) returned 0x%08h, expected 0x%08h",
                      param_address(index), strobe, race_data, expected));
    expect_register(param_address(index), new_value, "after a write met by a read");
  endtask

  // A commit and a read at the same edge: COMMIT reads zero, and the staging
  // registers keep the staged values.
  task automatic same_edge_commit(input int set);
    stage_set(set);
    meet_write_read(REG_COMMIT, 32'h1, 4'hF, REG_COMMIT);
    if (race_write_response != RESP_OKAY || race_read_response != RESP_OKAY)
      error("COMMIT written and read at one edge answered with an error");
    if (race_data !== (breaking("same_edge_commit") ? 32'h1 : 32'h0))
      error($sformatf("COMMIT read at the edge of a commit returned 0x%08h", race_data));
    meet_write_read(REG_COMMIT, 32'h1, 4'hF, REG_XDROP);
    if (race_data !== param_value(set, 0) || race_read_response != RESP_OKAY)
      error($sformatf("XDROP read at the edge of a commit returned 0x%08h, expected the staged 0x%08h", race_data,
                      param_value(set, 0)));
    check_staged_set(set, "staged set after commits met by reads");
  endtask

  // Writes to COMMIT without bit 0 or without byte strobe 0 commit nothing
  task automatic writes_that_do_not_commit(input int committed, input int staged);
    int seed;
    stage_set(seed_set[group_first[staged]]);
    if (breaking("no_commit")) write_register(REG_COMMIT, 32'h1);
    else write_register(REG_COMMIT, 32'h0);
    write_register(REG_COMMIT, 32'hFFFF_FFFE);
    write_register(REG_COMMIT, 32'h1, 4'hE);
    write_register(REG_COMMIT, 32'hFFFF_FFFF, 4'h0);
    seed = shortest_seed(committed);
    stream_seed(seed);
    wait_all_results();
    commit_set();
    stream_seed(shortest_seed(staged));
    wait_all_results();
  endtask

  // A write to a read-only register and a read of it at the same edge
  task automatic same_edge_read_only(input logic [11:0] address, input string name);
    logic [31:0] old_value;
    logic [1:0] expected_response;
    read_register(address, old_value);
    meet_write_read(address, ~old_value, 4'hF, address);
    expected_response = breaking("read_only_write") ? RESP_SLVERR : RESP_OKAY;
    if (race_write_response != expected_response)
      error($sformatf("write to %s answered %0d, expected %0d", name, race_write_response, expected_response));
    if (race_data !== old_value || race_read_response != RESP_OKAY)
      error($sformatf("%s read at the edge of a write returned 0x%08h, expected 0x%08h", name, race_data, old_value));
    expect_register(address, old_value, {name, " after a write"});
  endtask

  // Counter reads at the edge that loads the result register. With res_ready
  // high, result k is loaded two cycles before it is offered, and when seed k
  // was loaded in time that is count_k cycles after result k-1 was offered.
  // Two rounds started a cycle apart put the load on either ctl_clk phase,
  // so that reads land at the load edge and at the edges just before and after.
  task automatic counter_edges(input int seed);
    int first;
    int at_load;
    int after_load;
    longint read_delay;
    longint load;
    longint target;
    longint start;
    longint accept;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [1:0] response;

    at_load = 0;
    after_load = 0;
    for (int round = 0; round < 2; round++) begin
      wait_all_results();
      read_register(REG_SEEDS, data);
      read_delay = read_accept_edge - read_start_edge;
      start = cycle + 8;
      if (start % 2 != round) start++;
      core_wait_until(start);
      first = result_total;
      repeat (3) stream_seed(seed);

      for (int k = 1; k < 3; k++) begin
        while (result_total < first + k) core_wait(1);
        load = result_offer[first + k - 1] + expect_count(seed);
        if (k == 1) target = (load % 2 == 1) ? load : load - 1;
        else target = (load % 2 == 1) ? load + 2 : load + 1;
        address = (k == 1) ? REG_SEEDS : REG_CYCLES;
        old_value = (k == 1) ? 32'(sum_seeds) : 32'(sum_cycles);
        new_value = old_value + ((k == 1) ? 32'd1 : 32'(expect_count(seed)));
        if (target - read_delay <= cycle) fatal("counter read scheduled too late");
        core_wait_until(target - read_delay);
        axi_read(address, data, response);
        accept = read_accept_edge;

        while (result_total < first + k + 1) core_wait(1);
        load = result_offer[first + k] - 2;
        expected = ((accept <= load) != breaking("counter_edge")) ? old_value : new_value;
        if (data !== expected || response != RESP_OKAY)
          error($sformatf("0x%03h read at edge %0d, result loaded at edge %0d: 0x%08h, expected 0x%08h",
                          address, accept, load, data, expected));
        if (accept == load) at_load++;
        if (accept == load + 1) after_load++;
      end
    end
    if (at_load == 0 || after_load == 0)
      error($sformatf("counter reads met the result load %0d times and the edge after it %0d times", at_load,
                      after_load));
    $display("counter reads: %0d at the result load edge, %0d at the edge after it", at_load, after_load);
  endtask

  task automatic run_register_meetings();
    int first_group;
    int second_group;
    load_cases(case_name("regress"));
    first_group = programmed_group(-1);
    second_group = reset_group();
    if (second_group < 0) second_group = programmed_group(first_group);
    if (first_group < 0 || second_group < 0) fatal("the case set needs two different parameter sets");
    set_watchdog(20 * expect_count(shortest_from(600)) + 8 * (expect_count(shortest_seed(first_group)) +
                 expect_count(shortest_seed(second_group))) + 200_000);
    wait_startup();

    same_edge_write(0, 32'h0000_1111, 32'h0000_2222, 4'hF);
    same_edge_write(1, 32'h0000_0106, 32'h0000_0B0A, 4'h2);
    same_edge_write(5, 32'h1122_3344, 32'hAABB_CCDD, 4'h9);
    same_edge_write(8, 32'h0000_005A, 32'h0000_00A5, 4'hF);
    for (int i = 0; i < PARAMS; i++) write_register(param_address(i), param_reset(i));

    same_edge_commit(seed_set[group_first[second_group]]);
    writes_that_do_not_commit(second_group, first_group);

    same_edge_read_only(REG_ID, "ID");
    same_edge_read_only(REG_STATUS, "STATUS");
    same_edge_read_only(REG_SEEDS, "SEEDS");
    same_edge_read_only(REG_CYCLES, "CYCLES");
    same_edge_read_only(REG_CELLS, "CELLS");
    same_edge_read_only(REG_STRIPS, "STRIPS");

    program_set(seed_set[shortest_from(600)]);
    counter_edges(shortest_from(600));
    check_counters("after the register meetings");
  endtask

  // Run: the two window banks
  localparam int SEED_PERIOD = 257;
  localparam int WINDOW_SPAN = 254;

  task automatic run_banks();
    int first;
    int other;
    int serial;
    int result;
    longint offer;
    longint span;
    longint period;
    logic [31:0] status;

    load_cases(case_name("regress"));
    first = shortest_from(1000);
    other = shortest_seed(group_of(first));
    set_watchdog(4 * expect_count(first) + 20 * expect_count(other) + 200_000);
    wait_startup();
    program_set(seed_set[first]);

    // The second seed loads while the first extends, and the third waits for
    // the first one's bank
    serial = serial_count;
    stream_seed(first);
    stream_seed(other);
    stream_seed(other);
    wait_all_results();
    result = result_of(serial);
    offer = result_offer[result];
    if (serial_loaded[serial + 1] >= offer)
      error("the second seed was not loaded while the first extended; the run proves nothing for it");
    period = serial_record[serial + 1] - serial_record[serial];
    span = serial_loaded[serial + 1] - serial_record[serial + 1];
    if (period != SEED_PERIOD || span != (breaking("bank_load") ? WINDOW_SPAN - 1 : WINDOW_SPAN))
      error($sformatf("seed loaded during an extension: record %0d cycles after the one before, last beat %0d after it",
                      period, span));
    if (serial_record[serial + 2] != offer - (breaking("bank_free") ? 2 : 1))
      error($sformatf("record beat waiting for a bank accepted at edge %0d, the result that freed it offered at %0d",
                      serial_record[serial + 2], offer));

    // With res_ready low the block holds four seeds, and the fifth record waits
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    serial = serial_count;
    repeat (6) stream_seed(other);
    for (int poll = 0; poll < 200_000 && serial_loaded[serial + 3] < 0; poll++) core_wait(1);
    if (serial_loaded[serial + 3] < 0) fatal("the fourth seed was not taken while results were held");
    wait_result_register_full("four seeds held");
    core_wait(4 * expect_count(other) + 1000);
    read_status(status);
    if (status[3:0] != 4'b1100)
      error($sformatf("STATUS 0x%0h with four seeds held, expected 0xc", status));
    if (!seed_valid || stream_serial != serial + 4 || (stream_beat == 0) == breaking("bank_hold"))
      error($sformatf("with four seeds held the fifth seed stands at beat %0d", stream_beat));
    ready_mode = READY_HIGH;
    wait_all_results();
    check_counters("after the bank runs");
  endtask

  // Run: resets that meet transfers and extension starts

  // A result held by res_ready low is still taken at E+1
  task automatic core_reset_takes_result(input int seed);
    int checked_before;
    longint low_edge;
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    stream_seed(seed);
    wait_result_held();
    checked_before = results_checked;
    core_reset_begin("with a result taken at the edge after the first low sample");
    low_edge = cycle + 1;
    core_wait_until(low_edge + (breaking("core_reset_result") ? 1 : 0));
    ready_manual = 1'b1;
    core_wait(1);
    ready_manual = 1'b0;
    core_wait(4);
    if (results_checked != checked_before + 1 || last_result_edge != low_edge + 1)
      error($sformatf("held result not taken at edge %0d, the edge after the first low sample of core_rst_n",
                      low_edge + 1));
    ready_mode = READY_HIGH;
    core_reset_end(seed);
    wait_all_results();
    check_counters("after the reset with a held result taken");
  endtask

  // A record beat accepted at E is dropped with its seed, so the stream starts
  // again from a record. The planted fault resumes the dropped seed instead.
  task automatic core_reset_drops_record(input int seed);
    int serial;
    longint low_edge;
    wait_all_results();
    serial = serial_count;
    stream_seed(seed);
    low_edge = cycle + 1;
    core_reset_begin("with a record beat accepted at E");
    core_wait(4);
    if (serial_record[serial] != low_edge)
      fatal($sformatf("bench could not line up a record beat with edge E (%0d)", low_edge));
    if (breaking("core_reset_record")) core_rst_n = 1'b1;
    else core_reset_end(seed);
    wait_all_results();
    check_counters("after a reset that dropped a record beat");
  endtask

  // A control reset leaves a held result offered, a pending read response can
  // still be taken at E+1, and a write accepted at E is undone
  localparam logic [31:0] LOST_XDROP = 32'h0000_0ABC;

  task automatic ctl_reset_with_result_held(input int seed, input int set);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    longint low_edge;
    bit taken;
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    stream_seed(seed);
    wait_result_held();
    read_status(status);
    if (status[3:0] != 4'b1000) error($sformatf("STATUS 0x%0h with a result held, expected 0x8", status));

    ctl_align();
    axi_offer_read(REG_XDROP);
    axi_accept_offered(1'b0, "read before the control reset");
    while (!axil_rvalid) ctl_wait(1);
    $display("[edge %0d] control reset with a result held, a read response pending and a write at E", cycle);
    low_edge = cycle + 4;
    fork
      axi_write(REG_XDROP, LOST_XDROP, 4'hF, response);
    join_none
    ctl_wait(1);
    ctl_rst_n = 1'b0;
    ctl_wait(breaking("ctl_reset_response") ? 2 : 1);
    axil_rready = 1'b1;
    @(posedge ctl_clk);
    taken = axil_rvalid;
    data = axil_rdata;
    #(control_offset);
    axil_rready = 1'b0;
    if (!taken || data !== param_value(set, 0))
      error($sformatf("read response not taken at the edge after the first low sample of ctl_rst_n (0x%08h)", data));
    if (write_accept_edge != low_edge) fatal($sformatf("bench could not line up a write with edge E (%0d)", low_edge));
    ctl_wait(4);
    ctl_rst_n = 1'b1;
    ctl_wait(3);

    read_status(status);
    if (status[3:0] != (breaking("ctl_reset_result") ? 4'b0000 : 4'b1000))
      error($sformatf("STATUS 0x%0h after a control reset with a result held", status));
    if (!res_valid) error("res_valid fell in a control reset");
    if (breaking("ctl_reset_write")) expect_register(REG_XDROP, LOST_XDROP, "write accepted at E");
    check_reset_set("sets after the control reset with a result held");
    ready_mode = READY_HIGH;
    wait_all_results();
  endtask

  // Control reset acting at the edge that ends the start cycle of a seed, or
  // one ctl_clk edge earlier. The start is lined up as for a commit: two
  // results are held, and a res_ready pulse at edge T lets the third seed
  // start in the cycle that ends at T+1.
  task automatic ctl_reset_at_start(input int group, input int plain, input bit keep_old);
    int seed;
    int third;
    int third_serial;
    longint transfer_edge;
    longint acting_edge;
    seed = shortest_seed(group);
    third = keep_old ? seed : shortest_seed(plain);
    wait_all_results();
    program_set(seed_set[group_first[group]]);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    third_serial = serial_count + 2;
    stream_seed(seed);
    stream_seed(seed);
    stream_seed(third);
    wait_loaded(third_serial);
    wait_result_register_full("control reset at an extension start");

    transfer_edge = cycle + 16;
    if (transfer_edge % 2 != 0) transfer_edge++;
    acting_edge = (keep_old || breaking("ctl_reset_start")) ? transfer_edge + 1 : transfer_edge - 1;
    core_wait_until(acting_edge - 4);
    $display("[edge %0d] control reset acting at edge %0d, the extension start cycle ends at %0d", cycle,
             acting_edge, transfer_edge + 1);
    ctl_rst_n = 1'b0;
    core_wait_until(transfer_edge - 1);
    ready_manual = 1'b1;
    core_wait(1);
    ready_manual = 1'b0;
    if (last_result_edge != transfer_edge)
      fatal($sformatf("bench could not line up the result transfer (edge %0d, wanted %0d)", last_result_edge,
                      transfer_edge));
    if (keep_old) begin
      ctl_wait(4);
      ctl_rst_n = 1'b1;
    end
    ready_mode = READY_HIGH;

    // The core extends the last seed with the reset set while the control
    // domain is still held in reset
    wait_all_results();
    ctl_rst_n = 1'b1;
    ctl_wait(4);
    check_reset_set("sets after the control reset at an extension start");
  endtask

  // Reads of SEEDS and STATUS at the edges where a core reset acts and ends.
  // The reset acts at E+1 and the core starts up at H+1; ctl_clk edges are
  // odd, so the pulse is placed for E+1 and H+1 or for E+2 and H+2.
  task automatic core_reset_reads(input int seed, input bit late);
    longint read_delay;
    longint low_edge;
    longint high_edge;
    longint seeds_edge;
    longint status_edge;
    longint seeds_accept;
    longint status_accept;
    logic [31:0] seeds_value;
    logic [31:0] status_value;
    logic [31:0] expected;
    logic [1:0] seeds_response;
    logic [1:0] status_response;

    stream_seed(seed);
    wait_all_results();
    read_register(REG_SEEDS, seeds_value);
    read_delay = read_accept_edge - read_start_edge;
    low_edge = cycle + 12;
    if ((low_edge % 2 == 0) == late) low_edge++;
    high_edge = low_edge + 8;
    seeds_edge = low_edge + (late ? 2 : 1);
    status_edge = high_edge + (late ? 2 : 1);
    fork
      begin
        core_wait_until(low_edge - 1);
        core_reset_begin(late ? "read at E+2 and H+2" : "read at E+1 and H+1");
        core_wait_until(high_edge - 1);
        core_rst_n = 1'b1;
      end
      begin
        core_wait_until(seeds_edge - read_delay);
        axi_read(REG_SEEDS, seeds_value, seeds_response);
        seeds_accept = read_accept_edge;
        core_wait_until(status_edge - read_delay);
        axi_read(REG_STATUS, status_value, status_response);
        status_accept = read_accept_edge;
      end
    join
    if (seeds_accept != seeds_edge || status_accept != status_edge)
      fatal($sformatf("bench could not line up the reads with the core reset (edges %0d and %0d)", seeds_accept,
                      status_accept));
    expected = (late || breaking("core_reset_read")) ? 32'd0 : 32'(sum_seeds);
    if (seeds_value !== expected || seeds_response != RESP_OKAY)
      error($sformatf("SEEDS read at E+%0d of a core reset returned %0d, expected %0d", late ? 2 : 1, seeds_value,
                      expected));
    expected = late ? 32'h0 : 32'h1;
    if (status_value !== expected || status_response != RESP_OKAY)
      error($sformatf("STATUS read at H+%0d of a core reset returned 0x%0h, expected 0x%0h", late ? 2 : 1,
                      status_value, expected));
    expect_flush();
  endtask

  // scan_en raised in functional mode while one seed extends and the next
  // waits. Outputs are not judged until both resets have acted.
  task automatic scan_enable_in_function(input int long_seed, input int seed, input int set);
    int serial;
    serial = serial_count;
    stream_seed(long_seed);
    stream_seed(seed);
    wait_loaded(serial + 1);
    wait_running("scan_en in functional mode");
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    stream_hold = 1'b1;
    $display("[edge %0d] scan_en high for 16 cycles", cycle);
    if (!breaking("scan_enable")) checking = 1'b0;
    scan_en = 1'b1;
    core_wait(16);
    scan_en = 1'b0;
    if (!breaking("scan_enable")) begin
      core_rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      core_wait(6);
      core_rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      expect_flush();
      stream_queue.delete();
      stream_drop = 1'b1;
      core_wait(2);
      checking = 1'b1;
      wait_startup();
      program_set(set);
      stream_seed(long_seed);
      stream_seed(seed);
    end
    stream_hold = 1'b0;
    ready_mode = READY_HIGH;
    wait_all_results();
    check_counters("after scan_en in functional mode");
  endtask

  task automatic run_reset_meetings();
    int group;
    int plain;
    int seed;
    int long_seed;
    int set;
    load_cases(case_name("regress"));
    group = programmed_group(-1);
    plain = reset_group();
    if (group < 0 || plain < 0) fatal("the case set needs the reset parameter set and another one");
    seed = shortest_seed(group);
    long_seed = longest_seed(group);
    set = seed_set[group_first[group]];
    set_watchdog(4 * expect_count(long_seed) + 40 * expect_count(seed) + 8 * expect_count(shortest_seed(plain)) +
                 200_000);
    wait_startup();
    program_set(set);

    core_reset_takes_result(seed);
    core_reset_drops_record(seed);
    ctl_reset_with_result_held(seed, set);
    ctl_reset_at_start(group, plain, 1'b1);
    ctl_reset_at_start(group, plain, 1'b0);
    program_set(set);
    core_reset_reads(seed, 1'b0);
    core_reset_reads(seed, 1'b1);
    scan_enable_in_function(long_seed, seed, set);
  endtask

  // Main sequence
  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test)) test = "regress";
    trace = $test$plusargs("trace");
    read_break();

    // Both resets from time zero, then judge the ports once they have acted
    core_wait(8);
    $display("run %s, core_clk %0.3f ns", test, period_ns);
    checking = 1'b1;
    core_wait(2);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_wait(4);

    case (test)
      "regress": run_regress();
      "workload": run_workload();
      "stalls": run_stalls();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "short": run_short();
      "register_meetings": run_register_meetings();
      "banks": run_banks();
      "reset_meetings": run_reset_meetings();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    if (stream_queue.size() != 0 || expect_queue.size() != 0) error("seeds left without a result");
    finish_run();
  end

endmodule
