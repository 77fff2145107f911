// Self-checking top-level testbench of the range-gate stitcher
module rgs_tb;

  // Storage sizes
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RETURNS = 4096;
  localparam int MAX_TILES = 256;
  localparam int MAX_SETS = 16;
  localparam int MAX_EXPECTED = 65536;
  localparam int BEATS_PER_TILE = 1024;
  localparam int MAX_ERRORS = 10;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h008;
  localparam logic [11:0] SETTING_ADDRESS = 12'h010;
  localparam logic [11:0] FACTOR_ADDRESS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5247_5301;
  localparam int FRAME_ERR = 0;
  localparam int NODATA_HIT = 1;
  localparam int CFG_VALID = 2;
  localparam int CORE_UP = 3;
  localparam int SHOTS = 0;
  localparam int MIN_COUNT = 1;
  localparam int GAIN_LIMIT = 2;
  localparam int GAIN_STEP = 3;
  localparam int FILTER = 4;
  localparam int THRESHOLD = 5;
  localparam int SEPARATION = 6;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.407;
  real pclk_period = 20.0;
  real pclk_phase = 3.3;
  realtime watchdog_ns = 2.0e6;

  // Ports
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic hist_valid = 1'b0;
  logic hist_ready;
  logic [47:0] hist_data = '0;
  logic hist_last = 1'b0;
  logic ret_valid;
  logic ret_ready = 1'b0;
  logic [63:0] ret_data;
  logic ret_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rgs dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_data   (hist_data),
    .hist_last   (hist_last),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_data    (ret_data),
    .ret_last    (ret_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Errors and the verdict
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Random numbers
  // The bench keeps its own generator so that its stimulus depends on +seed alone.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int range);
    logic [31:0] word;
    word = random_word();
    return int'(word[30:0] % range);
  endfunction

  // Clocks
  realtime core_edge_time = 0.0;
  realtime pclk_edge_time = 0.0;
  longint cycle = 0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      core_edge_time = $realtime;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      pclk = ~pclk;
      pclk_edge_time = $realtime;
      #(pclk_period / 2.0);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic bit near_edge(input realtime last, input real period);
    realtime since;
    since = $realtime - last;
    return since < 0.05 || (period / 2.0 - since) < 0.05;
  endfunction

  // Resets move off clock edges, so that the bench's own sampling sees one order of events.
  task automatic clear_of_clock_edges();
    repeat (4) begin
      if (near_edge(core_edge_time, core_period) || near_edge(pclk_edge_time, pclk_period)) begin
        #0.137;
      end
    end
  endtask

  // Scenario storage
  logic [31:0] case_counts [4];
  logic [48:0] beat_words [MAX_BEATS];
  logic [64:0] return_words [MAX_RETURNS];
  logic [31:0] tile_sets [MAX_TILES];
  logic [31:0] setting_words [MAX_SETS * 7];
  logic [31:0] case_factors [256];
  string case_name = "";
  int beat_count = 0;
  int return_count = 0;
  int set_count = 0;
  int tile_count = 0;

  // Tiles as ingest frames the scenario from its start
  int source_first [MAX_TILES];
  int source_last [MAX_TILES];
  bit source_kept [MAX_TILES];
  int source_return_first [MAX_TILES];
  int source_return_count [MAX_TILES];

  // Tiles expected since the last alignment
  int plan_count = 0;
  int plan_step = 0;
  int plan_epoch = 0;
  int plan_first [MAX_TILES];
  int plan_last [MAX_TILES];
  bit plan_kept [MAX_TILES];
  int plan_error [MAX_TILES];
  int plan_source [MAX_TILES];
  int plan_set [MAX_TILES];
  bit plan_commit [MAX_TILES];
  bit plan_gap [MAX_TILES];
  longint plan_first_cycle [MAX_TILES];
  longint plan_last_cycle [MAX_TILES];
  int beat_tile [MAX_BEATS];
  bit beat_error [MAX_BEATS];
  bit beat_hit [MAX_BEATS];

  // Framing scratch
  int framed_count;
  int framed_first [MAX_TILES];
  int framed_last [MAX_TILES];
  bit framed_kept [MAX_TILES];
  int framed_error [MAX_TILES];

  // Split beats from start into tiles by the Specification's framing rules
  task automatic frame_beats(input int start);
    int state;
    int length;
    int first;
    framed_count = 0;
    state = 0;
    length = 0;
    first = start;
    for (int index = start; index < beat_count; index++) begin
      bit last;
      last = beat_words[index][48];
      if (state == 0) begin
        if (last) begin
          state = 1;
        end
      end else if (state == 2) begin
        if (last) begin
          framed_first[framed_count] = first;
          framed_last[framed_count] = index;
          framed_kept[framed_count] = 1'b0;
          framed_error[framed_count] = -1;
          framed_count++;
          state = 1;
        end
      end else begin
        if (length == 0) begin
          first = index;
        end
        length++;
        if (last || length == BEATS_PER_TILE) begin
          framed_first[framed_count] = first;
          framed_last[framed_count] = index;
          framed_kept[framed_count] = last && length == BEATS_PER_TILE;
          framed_error[framed_count] = framed_kept[framed_count] ? -1 : index;
          framed_count++;
          if (!last) begin
            state = 2;
            first = index + 1;
          end
          length = 0;
        end
      end
      if (framed_count >= MAX_TILES) begin
        fail("bench: too many tiles in the scenario");
        return;
      end
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int index = 0; index < MAX_BEATS; index++) begin
      beat_words[index] = '0;
    end
    for (int index = 0; index < MAX_RETURNS; index++) begin
      return_words[index] = '0;
    end
    for (int index = 0; index < MAX_TILES; index++) begin
      tile_sets[index] = '0;
    end
    for (int index = 0; index < MAX_SETS * 7; index++) begin
      setting_words[index] = '0;
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    beat_count = int'(case_counts[0]);
    return_count = int'(case_counts[1]);
    set_count = int'(case_counts[2]);
    tile_count = int'(case_counts[3]);
    if (beat_count < 1 || beat_count > MAX_BEATS || return_count > MAX_RETURNS || set_count < 1
        || set_count > MAX_SETS - 2 || tile_count > MAX_TILES) begin
      fail($sformatf("bench: scenario %s has sizes out of range", name));
      finish_run();
    end
    $readmemh({folder, "beats.hex"}, beat_words);
    $readmemh({folder, "returns.hex"}, return_words);
    $readmemh({folder, "tiles.hex"}, tile_sets);
    $readmemh({folder, "settings.hex"}, setting_words);
    $readmemh({folder, "factors.hex"}, case_factors);
    analyse_case();
    note($sformatf("scenario %s: %0d beats, %0d tiles, %0d return beats, %0d sets", name, beat_count, tile_count,
                   return_count, set_count));
  endtask

  // Source tiles and their expected return beats
  task automatic analyse_case();
    int next;
    frame_beats(0);
    if (framed_count != tile_count) begin
      fail($sformatf("bench: %s frames into %0d tiles, tiles.hex lists %0d", case_name, framed_count, tile_count));
      finish_run();
    end
    next = 0;
    for (int tile = 0; tile < framed_count; tile++) begin
      source_first[tile] = framed_first[tile];
      source_last[tile] = framed_last[tile];
      source_kept[tile] = framed_kept[tile];
      source_return_first[tile] = next;
      source_return_count[tile] = 0;
      if (framed_kept[tile]) begin
        bit done;
        done = 1'b0;
        while (!done && next < return_count) begin
          if (int'(return_words[next][60:45]) != (tile & 16'hFFFF)) begin
            fail($sformatf("bench: %s return %0d belongs to tile %0d, expected tile %0d", case_name, next,
                           return_words[next][60:45], tile));
            finish_run();
          end
          done = return_words[next][64];
          next++;
          source_return_count[tile]++;
        end
        if (!done) begin
          fail($sformatf("bench: %s has no ret_last for tile %0d", case_name, tile));
          finish_run();
        end
      end
    end
    if (next != return_count) begin
      fail($sformatf("bench: %s has %0d return beats beyond its tiles", case_name, return_count - next));
      finish_run();
    end
  endtask

  function automatic logic [31:0] setting_word(input int set, input int register);
    return setting_words[7 * set + register];
  endfunction

  // A new set from an existing one, kept after the scenario's own sets
  function automatic int add_set(input int base, input logic [31:0] shots, input logic [31:0] threshold,
                                 input bit scramble);
    int set;
    set = set_count;
    set_count++;
    for (int register = 0; register < 7; register++) begin
      setting_words[7 * set + register] = setting_word(base, register);
    end
    setting_words[7 * set + SHOTS] = shots;
    setting_words[7 * set + THRESHOLD] = threshold;
    if (scramble) begin
      setting_words[7 * set + MIN_COUNT] = setting_word(base, MIN_COUNT) ^ 32'h0000_0013;
      setting_words[7 * set + GAIN_LIMIT] = setting_word(base, GAIN_LIMIT) ^ 32'h0100_0080;
      setting_words[7 * set + GAIN_STEP] = setting_word(base, GAIN_STEP) ^ 32'h0040_0100;
      setting_words[7 * set + FILTER] = {setting_word(base, FILTER)[15:0], setting_word(base, FILTER)[31:16]};
      setting_words[7 * set + SEPARATION] = setting_word(base, SEPARATION) ^ 32'h0000_0003;
    end
    return set;
  endfunction

  // Bins with counts and no surviving shot, with the set the tile runs on
  task automatic mark_hits(input int first, input int last, input int set);
    int survival;
    int shots;
    shots = int'(setting_word(set, SHOTS) & 32'hFFFF);
    survival = shots;
    for (int index = first; index <= last; index++) begin
      if ((index - first) % 16 == 0) begin
        survival = shots;
      end
      beat_hit[index] = 1'b0;
      for (int bin = 0; bin < 4; bin++) begin
        int count;
        count = int'(beat_words[index][12 * bin +: 12]);
        if (survival <= 0 && count > 0) begin
          beat_hit[index] = 1'b1;
        end
        survival = survival - count;
      end
    end
  endtask

  // Expected return beats
  typedef struct {
    int first;
    int length;
    int other_first;
    int other_length;
    int tile;
    int plan_tile;
  } record_t;

  record_t records [$];
  logic [64:0] expected_words [MAX_EXPECTED];
  int expected_fill = 0;
  int monitor_position = 0;
  int monitor_choice = -1;
  int returns_taken = 0;
  int records_done = 0;
  int choice_counts [2] = '{0, 0};
  longint worst_latency = -1;
  int worst_latency_tile = -1;

  function automatic logic [64:0] renumber(input logic [64:0] word, input int tile);
    logic [64:0] result;
    result = word;
    result[60:45] = tile[15:0];
    return result;
  endfunction

  function automatic logic [64:0] empty_beat(input int tile);
    logic [64:0] word;
    word = '0;
    word[64] = 1'b1;
    word[63] = 1'b1;
    word[60:45] = tile[15:0];
    return word;
  endfunction

  function automatic string describe(input logic [64:0] word);
    return $sformatf("%017h (last %0d empty %0d tile %0d pixel %0d index %0d range %0d amplitude %0d)", word,
                     word[64], word[63], word[60:45], word[44:42], word[41:40], word[39:27], word[26:0]);
  endfunction

  function automatic int store_expected(input logic [64:0] word);
    if (expected_fill >= MAX_EXPECTED) begin
      $display("ERROR: bench: expected beat storage is full");
      $finish;
    end
    expected_words[expected_fill] = word;
    expected_fill++;
    return expected_fill - 1;
  endfunction

  // One tile's beats from a source tile, renumbered, or its single empty beat
  function automatic int store_tile(input int source, input int tile, input bit empty, output int length);
    int first;
    if (empty) begin
      length = 1;
      return store_expected(empty_beat(tile));
    end
    first = expected_fill;
    for (int index = 0; index < source_return_count[source]; index++) begin
      void'(store_expected(renumber(return_words[source_return_first[source] + index], tile)));
    end
    length = source_return_count[source];
    return first;
  endfunction

  task automatic expect_tile(input int source, input int tile, input bit empty, input int other_source,
                             input bit other_empty, input int plan_tile);
    record_t record;
    record.first = store_tile(source, tile, empty, record.length);
    record.other_first = 0;
    record.other_length = 0;
    if (other_source >= 0 || other_empty) begin
      record.other_first = store_tile(other_source, tile, other_empty, record.other_length);
    end
    record.tile = tile;
    record.plan_tile = plan_tile;
    records.push_back(record);
  endtask

  // Plan of the tiles from an alignment point, numbered from 0
  task automatic make_plan(input int start, input int empty_set);
    frame_beats(start);
    plan_count = framed_count;
    plan_step = 0;
    for (int index = start; index < beat_count; index++) begin
      beat_tile[index] = -1;
      beat_error[index] = 1'b0;
      beat_hit[index] = 1'b0;
    end
    for (int tile = 0; tile < plan_count; tile++) begin
      int source;
      source = -1;
      for (int candidate = 0; candidate < tile_count; candidate++) begin
        if (source_first[candidate] == framed_first[tile] && source_last[candidate] == framed_last[tile]) begin
          source = candidate;
        end
      end
      plan_first[tile] = framed_first[tile];
      plan_last[tile] = framed_last[tile];
      plan_kept[tile] = framed_kept[tile];
      plan_error[tile] = framed_error[tile];
      plan_source[tile] = source;
      plan_first_cycle[tile] = -1;
      plan_last_cycle[tile] = -1;
      if (source >= 0) begin
        plan_set[tile] = int'(tile_sets[source]);
      end else if (tile > 0) begin
        plan_set[tile] = plan_set[tile - 1];
      end else begin
        plan_set[tile] = int'(tile_sets[0]);
      end
      if (plan_kept[tile] && source < 0) begin
        fail($sformatf("bench: tile %0d after beat %0d matches no tile of %s", tile, start, case_name));
        finish_run();
      end
      if (empty_set >= 0 && plan_kept[tile] && source == tile_count - 1) begin
        plan_set[tile] = empty_set;
      end
      plan_commit[tile] = tile == 0 || plan_set[tile] != plan_set[tile - 1];
      plan_gap[tile] = 1'b0;
      for (int index = plan_first[tile]; index <= plan_last[tile]; index++) begin
        beat_tile[index] = tile;
      end
      if (plan_error[tile] >= 0) begin
        beat_error[plan_error[tile]] = 1'b1;
      end
      if (plan_kept[tile] || plan_error[tile] >= 0) begin
        mark_hits(plan_first[tile], plan_last[tile], plan_set[tile]);
      end
      if (plan_kept[tile]) begin
        expect_tile(source, tile, plan_set[tile] == empty_set, -1, 1'b0, tile);
      end
    end
  endtask

  // Status expectations
  bit frame_may = 1'b0;
  bit frame_must = 1'b0;
  bit hit_may = 1'b0;
  bit hit_must = 1'b0;
  bit config_expected = 1'b0;
  realtime quiet_after = 0.0;

  function automatic realtime settle_time();
    return 14.0 * pclk_period + 4.0 * core_period;
  endfunction

  // Histogram driver and return monitor
  int cursor = 0;
  int limit = 0;
  int valid_gap_percent = 0;
  int valid_gap_burst = 1;
  int valid_gap_left = 0;
  int ready_low_percent = 0;
  int ready_low_burst = 1;
  int ready_low_left = 0;
  bit ready_hold_low = 1'b0;
  bit idle_last_low = 1'b0;
  bit count_stalls = 1'b0;
  longint stall_cycles = 0;
  longint last_accept_cycle = 0;
  bit outputs_checked = 1'b0;
  bit core_low_before = 1'b0;
  int core_resets = 0;
  bit commit_active = 1'b0;
  bit commit_seen = 1'b0;
  logic seen_hist_ready = 1'b0;
  logic seen_ret_valid = 1'b0;
  logic [63:0] seen_ret_data = '0;
  logic seen_ret_last = 1'b0;
  bit holding = 1'b0;
  logic [64:0] holding_word = '0;
  int holding_resets = 0;

  task automatic accept_beat();
    int tile;
    tile = beat_tile[cursor];
    last_accept_cycle = cycle;
    if (tile >= 0) begin
      if (cursor == plan_first[tile]) begin
        plan_first_cycle[tile] = cycle;
      end
      if (cursor == plan_last[tile]) begin
        plan_last_cycle[tile] = cycle;
      end
      if (beat_hit[cursor]) begin
        hit_may = 1'b1;
        if (plan_kept[tile]) begin
          hit_must = 1'b1;
        end
      end
    end
    if (beat_error[cursor]) begin
      frame_may = 1'b1;
      frame_must = 1'b1;
    end
    cursor++;
  endtask

  task automatic take_return(input logic [64:0] word);
    record_t record;
    int first;
    int length;
    returns_taken++;
    if (records.size() == 0) begin
      fail($sformatf("extra return beat %s", describe(word)));
      return;
    end
    record = records[0];
    if (monitor_choice < 0) begin
      if (word === expected_words[record.first]) begin
        monitor_choice = 0;
      end else if (record.other_length > 0 && word === expected_words[record.other_first]) begin
        monitor_choice = 1;
      end else begin
        monitor_choice = 0;
      end
    end
    first = monitor_choice == 0 ? record.first : record.other_first;
    length = monitor_choice == 0 ? record.length : record.other_length;
    if (word !== expected_words[first + monitor_position]) begin
      fail($sformatf("tile %0d return beat %0d: expected %s, got %s", record.tile, monitor_position,
                     describe(expected_words[first + monitor_position]), describe(word)));
    end
    monitor_position++;
    if (monitor_position >= length) begin
      if (record.plan_tile >= 0 && plan_last_cycle[record.plan_tile] >= 0) begin
        longint latency;
        latency = cycle - plan_last_cycle[record.plan_tile];
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_latency_tile = record.tile;
        end
      end
      choice_counts[monitor_choice]++;
      records.pop_front();
      records_done++;
      monitor_position = 0;
      monitor_choice = -1;
    end
  endtask

  function automatic bit offer_beat();
    if (valid_gap_percent == 0) begin
      return 1'b1;
    end
    if (valid_gap_left > 0) begin
      valid_gap_left--;
      return 1'b0;
    end
    if (pick(100) < valid_gap_percent) begin
      valid_gap_left = pick(valid_gap_burst);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic next_ready();
    if (ready_hold_low) begin
      return 1'b0;
    end
    if (ready_low_percent == 0) begin
      return 1'b1;
    end
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (pick(100) < ready_low_percent) begin
      ready_low_left = pick(ready_low_burst);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Inputs change at the falling edge, and outputs are sampled there, half a cycle clear of the DUT's edge.
  always @(negedge clk_core) begin
    logic [31:0] noise;
    seen_hist_ready = hist_ready;
    seen_ret_valid = ret_valid;
    seen_ret_data = ret_data;
    seen_ret_last = ret_last;

    // Outputs while the core is in reset
    if (!core_rst_n && core_low_before) begin
      if (seen_hist_ready !== 1'b0) begin
        fail("hist_ready is not 0 while core_rst_n is asserted");
      end
      if (seen_ret_valid !== 1'b0) begin
        fail("ret_valid is not 0 while core_rst_n is asserted");
      end
    end
    core_low_before = !core_rst_n;

    // Known outputs after reset
    if (outputs_checked && core_rst_n) begin
      if ($isunknown({hist_ready, ret_valid})) begin
        fail("hist_ready or ret_valid is unknown");
      end
      if (ret_valid === 1'b1 && $isunknown({ret_last, ret_data})) begin
        fail("ret_data or ret_last is unknown while ret_valid is 1");
      end
    end

    // Return beat held until taken
    if (holding && core_rst_n && holding_resets == core_resets) begin
      if (seen_ret_valid !== 1'b1 || {seen_ret_last, seen_ret_data} !== holding_word) begin
        fail($sformatf("return beat %s was withdrawn or changed before it was taken", describe(holding_word)));
      end
    end

    // Ingest stays closed until a commit after a core reset
    if (outputs_checked && core_rst_n && seen_hist_ready === 1'b1 && !commit_seen) begin
      fail("hist_ready is 1 with no commit since the core reset");
    end

    // Histogram beat
    if (cursor < limit && offer_beat()) begin
      hist_valid = 1'b1;
      hist_last = beat_words[cursor][48];
      hist_data = beat_words[cursor][47:0];
    end else begin
      noise = random_word();
      hist_valid = 1'b0;
      hist_last = noise[7] && !idle_last_low;
      hist_data = {noise[15:0], random_word()};
    end

    ret_ready = next_ready();
  end

  always @(posedge clk_core) begin
    cycle++;
    if (core_rst_n && hist_valid && seen_hist_ready === 1'b1) begin
      accept_beat();
    end else if (count_stalls && core_rst_n && hist_valid && plan_count > 0 && plan_first_cycle[0] >= 0) begin
      stall_cycles++;
    end
    if (core_rst_n && seen_ret_valid === 1'b1 && ret_ready) begin
      take_return({seen_ret_last, seen_ret_data});
    end
    holding = core_rst_n && seen_ret_valid === 1'b1 && !ret_ready;
    holding_word = {seen_ret_last, seen_ret_data};
    holding_resets = core_resets;
  end

  // APB master
  bit apb_busy = 1'b0;
  bit presetn_low_before = 1'b0;
  realtime transfer_setup_time = 0.0;
  realtime transfer_end_time = 0.0;
  event transfer_setup;
  int no_waits = 0;
  int crossing_waits = 16;
  int factor_waits = 80;
  logic [31:0] setting_model [7];
  logic [31:0] factor_model [256];

  function automatic logic [31:0] setting_reset(input int register);
    case (register)
      SHOTS: return 32'h0000_03E8;
      MIN_COUNT: return 32'h0000_0040;
      GAIN_LIMIT: return 32'h4000_0400;
      GAIN_STEP: return 32'h2000_0800;
      FILTER: return 32'h4020_1008;
      THRESHOLD: return 32'h0000_8000;
      default: return 32'h0000_0008;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(input int register);
    case (register)
      SHOTS: return 32'h0000_FFFF;
      MIN_COUNT: return 32'h000F_FFFF;
      GAIN_LIMIT: return 32'hFFFF_FFFF;
      GAIN_STEP: return 32'hFFFF_FFFF;
      FILTER: return 32'hFFFF_FFFF;
      THRESHOLD: return 32'h07FF_FFFF;
      default: return 32'h0000_01FF;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] factor_mask(input logic [3:0] strobe);
    return {{16{strobe[3] & strobe[2]}}, {16{strobe[1] & strobe[0]}}};
  endfunction

  function automatic int setting_index(input logic [11:0] address);
    if (address[11:2] >= SETTING_ADDRESS[11:2] && address[11:2] <= SETTING_ADDRESS[11:2] + 6) begin
      return int'(address[11:2] - SETTING_ADDRESS[11:2]);
    end
    return -1;
  endfunction

  task automatic reset_setting_model();
    for (int register = 0; register < 7; register++) begin
      setting_model[register] = setting_reset(register);
    end
  endtask

  always @(negedge pclk) begin
    if (!presetn && presetn_low_before && apb_pready !== 1'b0) begin
      fail("apb_pready is not 0 while presetn is asserted");
    end
    presetn_low_before = !presetn;
    if (outputs_checked && presetn && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr is unknown");
    end
  end

  // One APB transfer, ended early by presetn or after a long hang
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int max_waits, output logic [31:0] read_data,
                              output bit error, output int waits, output bit aborted);
    logic [31:0] noise;
    while (apb_busy) begin
      @(negedge pclk);
    end
    apb_busy = 1'b1;
    @(negedge pclk);
    noise = random_word();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = noise[2:0];
    transfer_setup_time = $realtime;
    ->transfer_setup;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (waits > max_waits + 400) begin
        fail($sformatf("APB %s of 0x%03h hangs after %0d wait states", write ? "write" : "read", address, waits));
        aborted = 1'b1;
        break;
      end
      waits++;
      @(negedge pclk);
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if ($isunknown({apb_prdata, apb_pslverr})) begin
        fail($sformatf("APB access of 0x%03h ends with unknown prdata or pslverr", address));
      end
      if (waits > max_waits) begin
        fail($sformatf("APB %s of 0x%03h took %0d wait states, at most %0d allowed", write ? "write" : "read",
                       address, waits, max_waits));
      end
      @(posedge pclk);
      transfer_end_time = $realtime;
      @(negedge pclk);
    end
    noise = random_word();
    apb_psel = 1'b0;
    apb_penable = noise[0];
    apb_pwrite = noise[1];
    apb_paddr = noise[15:4];
    apb_pwdata = random_word();
    apb_pstrb = noise[19:16];
    apb_busy = 1'b0;
  endtask

  // expect_error: 0 or 1 is checked, 2 takes either
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int max_waits, input int expect_error, output bit error);
    logic [31:0] unused;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, max_waits, unused, error, waits, aborted);
    if (!aborted && expect_error != 2 && error != expect_error[0]) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr %0d, expected %0d", data, address, error,
                     expect_error));
    end
    if (!aborted && !error) begin
      int register;
      register = setting_index(address);
      if (register >= 0) begin
        setting_model[register] = (setting_model[register] & ~strobe_mask(strobe))
                                  | (data & strobe_mask(strobe) & setting_mask(register));
      end
      if (address >= FACTOR_ADDRESS && address <= 12'h7FF) begin
        int word;
        word = int'(address[9:2]);
        factor_model[word] = (factor_model[word] & ~factor_mask(strobe)) | (data & factor_mask(strobe));
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input int max_waits, input int expect_error,
                          output logic [31:0] data, output bit error);
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, '0, 4'b0000, max_waits, data, error, waits, aborted);
    if (!aborted && expect_error != 2 && error != expect_error[0]) begin
      fail($sformatf("APB read of 0x%03h ended with pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input int max_waits);
    logic [31:0] data;
    bit error;
    apb_read(address, max_waits, 0, data, error);
    if (!error && data !== expected) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int max_waits);
    bit error;
    apb_write(address, data, strobe, max_waits, 0, error);
  endtask

  // Settings and commits
  bit settings_busy = 1'b0;

  task automatic commit(input int expect_error, output bit error);
    commit_active = 1'b1;
    commit_seen = 1'b1;
    apb_write(COMMIT_ADDRESS, random_word(), 4'b1111, crossing_waits, expect_error, error);
    commit_active = 1'b0;
    if (!error) begin
      config_expected = 1'b1;
      quiet_after = $realtime + settle_time();
    end
  endtask

  task automatic write_set(input int set);
    for (int register = 0; register < 7; register++) begin
      write_ok(SETTING_ADDRESS + 12'(4 * register), setting_word(set, register), 4'b1111, no_waits);
    end
  endtask

  task automatic commit_set(input int set);
    bit error;
    while (settings_busy) begin
      @(negedge pclk);
    end
    settings_busy = 1'b1;
    write_set(set);
    commit(0, error);
    settings_busy = 1'b0;
  endtask

  task automatic load_factors();
    for (int word = 0; word < 256; word++) begin
      write_ok(FACTOR_ADDRESS + 12'(4 * word), case_factors[word], 4'b1111, factor_waits);
    end
  endtask

  task automatic check_settings(input string where);
    for (int register = 0; register < 7; register++) begin
      logic [31:0] data;
      bit error;
      apb_read(SETTING_ADDRESS + 12'(4 * register), no_waits, 0, data, error);
      if (!error && data !== setting_model[register]) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, SETTING_ADDRESS + 4 * register,
                       data, setting_model[register]));
      end
    end
  endtask

  task automatic check_factors(input string where);
    for (int word = 0; word < 256; word++) begin
      logic [31:0] data;
      bit error;
      apb_read(FACTOR_ADDRESS + 12'(4 * word), factor_waits, 0, data, error);
      if (!error && data !== factor_model[word]) begin
        fail($sformatf("%s: factor word %0d reads 0x%08h, expected 0x%08h", where, word, data, factor_model[word]));
      end
    end
  endtask

  // Status
  task automatic check_status(input string where, input bit final_check);
    logic [31:0] value;
    bit error;
    apb_read(STATUS_ADDRESS, no_waits, 0, value, error);
    if (error) begin
      return;
    end
    if (value[31:4] != 0) begin
      fail($sformatf("%s: STATUS reserved bits read 0x%08h", where, value));
    end
    if ($realtime < quiet_after) begin
      return;
    end
    if (!core_rst_n) begin
      if (value != 0) begin
        fail($sformatf("%s: STATUS reads 0x%08h while the core is in reset", where, value));
      end
      return;
    end
    if (!value[CORE_UP]) begin
      fail($sformatf("%s: STATUS.CORE_UP is 0 with the core running", where));
    end
    if (value[CFG_VALID] != config_expected) begin
      fail($sformatf("%s: STATUS.CFG_VALID is %0d, expected %0d", where, value[CFG_VALID], config_expected));
    end
    if ((value[FRAME_ERR] && !frame_may) || (final_check && frame_must && !value[FRAME_ERR])) begin
      fail($sformatf("%s: STATUS.FRAME_ERR is %0d, expected %0d", where, value[FRAME_ERR], frame_must));
    end
    if ((value[NODATA_HIT] && !hit_may) || (final_check && hit_must && !value[NODATA_HIT])) begin
      fail($sformatf("%s: STATUS.NODATA_HIT is %0d, expected %0d", where, value[NODATA_HIT], hit_must));
    end
  endtask

  task automatic status_write(input logic [31:0] data, input logic [3:0] strobe);
    bit error;
    apb_write(STATUS_ADDRESS, data, strobe, crossing_waits, 0, error);
    quiet_after = $realtime + settle_time();
    #(settle_time());
  endtask

  // Sticky bits are cleared one at a time, after writes that must clear nothing
  task automatic clear_status();
    #(settle_time());
    check_status("end of scenario", 1'b1);
    status_write(32'h0000_0003, 4'b0000);
    check_status("STATUS write without strobes", 1'b1);
    status_write(32'hFFFF_FFFC, 4'b1111);
    check_status("STATUS write of 1 to bits 31:2", 1'b1);
    status_write(32'h0000_0001, 4'b0001);
    frame_may = 1'b0;
    frame_must = 1'b0;
    check_status("STATUS write of 1 to FRAME_ERR", 1'b1);
    status_write(32'h0000_0002, 4'b1111);
    hit_may = 1'b0;
    hit_must = 1'b0;
    check_status("STATUS write of 1 to NODATA_HIT", 1'b1);
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    bit error;
    int polls;
    polls = 0;
    forever begin
      apb_read(STATUS_ADDRESS, no_waits, 0, value, error);
      if (value[CORE_UP] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 60) begin
        fail("STATUS.CORE_UP stays 0 after the core reset is released");
        break;
      end
    end
    quiet_after = $realtime + settle_time();
    #(settle_time());
  endtask

  // Resets
  task automatic assert_core_reset();
    clear_of_clock_edges();
    core_rst_n = 1'b0;
    core_resets++;
    plan_epoch++;
    records.delete();
    monitor_position = 0;
    monitor_choice = -1;
    holding = 1'b0;
    frame_may = 1'b0;
    frame_must = 1'b0;
    hit_may = 1'b0;
    hit_must = 1'b0;
    config_expected = 1'b0;
    commit_seen = commit_active;
    quiet_after = $realtime + 1.0e9;
  endtask

  task automatic release_core_reset();
    clear_of_clock_edges();
    core_rst_n = 1'b1;
    quiet_after = $realtime + 1.0e9;
  endtask

  task automatic assert_apb_reset();
    clear_of_clock_edges();
    presetn = 1'b0;
    reset_setting_model();
  endtask

  task automatic release_apb_reset();
    clear_of_clock_edges();
    presetn = 1'b1;
    quiet_after = $realtime + settle_time();
  endtask

  task automatic power_up(input real length);
    assert_core_reset();
    assert_apb_reset();
    #(length);
    release_apb_reset();
    #(0.3 * pclk_period);
    release_core_reset();
    outputs_checked = 1'b1;
    wait_pclk(3);
  endtask

  // Driving a plan
  task automatic wait_cursor(input int target, input int epoch);
    int previous_cursor;
    longint since;
    previous_cursor = cursor;
    since = cycle;
    while (cursor < target && epoch == plan_epoch) begin
      @(posedge clk_core);
      if (cursor != previous_cursor) begin
        previous_cursor = cursor;
        since = cycle;
      end else if (cycle - since > 40000) begin
        fail($sformatf("no histogram beat taken for 40000 cycles at beat %0d of %s", cursor, case_name));
        break;
      end
    end
  endtask

  // Commits before every tile whose set differs, waiting for the COMMIT write before offering its first beat.
  // A tile marked in plan_gap gets its commit in an idle gap after the tile before it, with hist_last held low.
  task automatic run_plan(input int epoch, input bit mid_tile);
    forever begin
      while (plan_step < plan_count && !plan_commit[plan_step]) begin
        plan_step++;
      end
      if (plan_step >= plan_count) begin
        limit = beat_count;
        break;
      end
      limit = plan_first[plan_step];
      if (plan_step > 0 && mid_tile && !plan_gap[plan_step]) begin
        int previous;
        previous = plan_first[plan_step - 1];
        wait_cursor(previous + 1, epoch);
        wait_cursor(previous + 500 < limit ? previous + 500 : limit, epoch);
      end else if (plan_step > 0) begin
        wait_cursor(limit, epoch);
      end
      if (epoch != plan_epoch) begin
        return;
      end
      idle_last_low = plan_gap[plan_step];
      commit_set(plan_set[plan_step]);
      idle_last_low = 1'b0;
      if (epoch != plan_epoch) begin
        return;
      end
      plan_step++;
    end
  endtask

  task automatic drain(input int quiet_cycles);
    longint since;
    int taken;
    wait_cursor(beat_count, plan_epoch);
    since = cycle;
    taken = returns_taken;
    while (records.size() > 0) begin
      @(posedge clk_core);
      if (returns_taken != taken) begin
        taken = returns_taken;
        since = cycle;
      end else if (cycle - since > quiet_cycles) begin
        fail($sformatf("%0d tiles of returns missing, tile %0d waits at beat %0d after %0d quiet cycles",
                       records.size(), records[0].tile, monitor_position, quiet_cycles));
        break;
      end
    end
    wait_cycles(200);
  endtask

  task automatic start_case(input string name, input bit factors);
    load_case(name);
    for (int word = 0; word < 256; word++) begin
      factor_model[word] = case_factors[word];
    end
    if (factors) begin
      load_factors();
    end
    cursor = 0;
    limit = 0;
    make_plan(0, -1);
  endtask

  task automatic stream_case(input bit mid_tile);
    run_plan(plan_epoch, mid_tile);
    drain(6000);
  endtask

  // Background register traffic
  bit traffic_stop = 1'b0;
  int traffic_accesses = 0;

  task automatic apb_traffic();
    while (!traffic_stop) begin
      int choice;
      logic [31:0] data;
      bit error;
      int word;
      choice = pick(8);
      word = pick(256);
      case (choice)
        0: read_expect(ID_ADDRESS, ID_VALUE, no_waits);
        1: check_status("traffic", 1'b0);
        2: begin
          int register;
          register = pick(7);
          // The plan may write the register while this read waits for the bus, so compare afterwards
          apb_read(SETTING_ADDRESS + 12'(4 * register), no_waits, 0, data, error);
          if (data !== setting_model[register]) begin
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", SETTING_ADDRESS + 4 * register, data,
                           setting_model[register]));
          end
        end
        3: read_expect(FACTOR_ADDRESS + 12'(4 * word), factor_model[word], factor_waits);
        4: write_ok(FACTOR_ADDRESS + 12'(4 * word), factor_model[word], 4'(pick(16)), factor_waits);
        5: begin
          apb_read(12'h800 + 12'(4 * pick(512)), no_waits, 1, data, error);
          if (data !== 0) begin
            fail($sformatf("read of an unlisted address gave 0x%08h", data));
          end
        end
        6: read_expect(COMMIT_ADDRESS, 32'h0, crossing_waits);
        default: check_status("traffic", 1'b0);
      endcase
      traffic_accesses++;
      wait_pclk(pick(12));
    end
  endtask

  // Tests

  task automatic test_workload();
    longint span;
    real pixel_cycles;
    power_up(120.0);
    wait_core_up();
    check_status("after reset", 1'b0);
    start_case("workload", 1'b1);
    count_stalls = 1'b1;
    stream_case(1'b0);
    count_stalls = 1'b0;
    clear_status();
    if (plan_count < 10) begin
      fail("the workload holds fewer than 10 tiles");
      return;
    end
    if (stall_cycles != 0) begin
      fail($sformatf("hist_ready was 0 in %0d cycles with hist_valid and ret_ready held high", stall_cycles));
    end
    span = plan_first_cycle[8] - plan_first_cycle[2];
    pixel_cycles = real'(span) / 48.0;
    if (span % 48 == 0) begin
      $display("FIGURE pixel_cycles %0d", span / 48);
    end else begin
      $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    note($sformatf("worst latency in tile %0d", worst_latency_tile));
    if (pixel_cycles > 128.0) begin
      fail($sformatf("pixel_cycles %0.3f is over 128", pixel_cycles));
    end
    if (worst_latency > 1100 || worst_latency < 0) begin
      fail($sformatf("latency_cycles %0d is over 1100", worst_latency));
    end
  endtask

  task automatic long_stall(input string where, input int length);
    int previous_cursor;
    previous_cursor = cursor;
    ready_hold_low = 1'b1;
    wait_cycles(length / 2);

    // Factor writes to both coefficient SRAMs while everything is stalled (DR16): each must end within one gate
    write_ok(FACTOR_ADDRESS + 12'(4 * 0), factor_model[0], 4'b1111, factor_waits);
    write_ok(FACTOR_ADDRESS + 12'(4 * 32), factor_model[32], 4'b1111, factor_waits);
    wait_cycles(length / 2);
    if (cursor < beat_count && seen_hist_ready !== 1'b0) begin
      fail($sformatf("hist_ready is still 1 after ret_ready was held low for %0d cycles (%s)", length, where));
    end
    note($sformatf("stall %s: %0d beats taken in %0d cycles", where, cursor - previous_cursor, length));
    ready_hold_low = 1'b0;
  endtask

  task automatic test_backpressure();
    power_up(120.0);
    wait_core_up();
    start_case("workload", 1'b1);
    ready_low_percent = 12;
    ready_low_burst = 16;
    valid_gap_percent = 10;
    valid_gap_burst = 6;
    fork
      begin
        while (records_done < 1) begin
          @(posedge clk_core);
        end
        long_stall("at a tile boundary", 4000);
        while (records_done < 3 || monitor_position < 1) begin
          @(posedge clk_core);
        end
        long_stall("inside a tile", 4000);
        while (records_done < 6 || monitor_position < 2) begin
          @(posedge clk_core);
        end
        long_stall("inside a tile", 1500);
      end
    join_none
    stream_case(1'b0);
    clear_status();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int word;
    int set_empty;
    power_up(120.0);

    // Identifier and reset values
    read_expect(ID_ADDRESS, ID_VALUE, no_waits);
    reset_setting_model();
    check_settings("after reset");
    read_expect(COMMIT_ADDRESS, 32'h0, crossing_waits);
    wait_core_up();
    check_status("after reset", 1'b1);

    // Factor words, whole and by strobes
    for (word = 0; word < 256; word++) begin
      write_ok(FACTOR_ADDRESS + 12'(4 * word), random_word(), 4'b1111, factor_waits);
    end
    check_factors("factor load");
    for (int strobe = 0; strobe < 16; strobe++) begin
      word = (17 * strobe + 3) % 256;
      write_ok(FACTOR_ADDRESS + 12'(4 * word) + 12'(strobe % 4), ~factor_model[word], 4'(strobe), factor_waits);
      read_expect(FACTOR_ADDRESS + 12'(4 * word), factor_model[word], factor_waits);
    end

    // Settings registers with strobes and reserved bits
    for (int register = 0; register < 7; register++) begin
      logic [11:0] address;
      address = SETTING_ADDRESS + 12'(4 * register);
      write_ok(address, 32'h0, 4'b1111, no_waits);
      read_expect(address, 32'h0, no_waits);
      write_ok(address, 32'hFFFF_FFFF, 4'b1111, no_waits);
      read_expect(address, setting_mask(register), no_waits);
      for (int lane = 0; lane < 4; lane++) begin
        write_ok(address, 32'h0, 4'b1111, no_waits);
        write_ok(address, 32'hFFFF_FFFF, 4'(1 << lane), no_waits);
        read_expect(address, setting_model[register], no_waits);
      end
      repeat (4) begin
        write_ok(address + 12'(pick(4)), random_word(), 4'(pick(16)), no_waits);
        read_expect(address + 12'(pick(4)), setting_model[register], no_waits);
      end
    end
    apb_write(ID_ADDRESS, random_word(), 4'b1111, no_waits, 2, error);
    read_expect(ID_ADDRESS, ID_VALUE, no_waits);
    read_expect(COMMIT_ADDRESS, 32'h0, crossing_waits);

    // Unlisted addresses
    for (int index = 0; index < 14; index++) begin
      logic [11:0] address;
      case (index)
        0: address = 12'h00C;
        1: address = 12'h02C;
        2: address = 12'h030;
        3: address = 12'h3FC;
        4: address = 12'h800;
        5: address = 12'h804;
        6: address = 12'hBFC;
        7: address = 12'hC00;
        8: address = 12'hFFC;
        9: address = 12'h00E;
        10: address = 12'h040 + 12'(4 * pick(240));
        11: address = 12'h800 + 12'(4 * pick(512));
        12: address = 12'h800 + 12'(4 * pick(512));
        default: address = 12'h02C + 12'(pick(980));
      endcase
      apb_read(address, no_waits, 1, data, error);
      if (data !== 0) begin
        fail($sformatf("read of unlisted address 0x%03h gave 0x%08h", address, data));
      end
      apb_write(address, random_word(), 4'b1111, no_waits, 1, error);
    end
    check_settings("after writes to unlisted addresses");
    check_factors("after writes to unlisted addresses");
    check_status("after writes to unlisted addresses", 1'b1);

    // Traffic with factor writes and reads; the last tile runs on SHOTS = 0, so it has no data and one empty beat
    load_case("workload");
    for (word = 0; word < 256; word++) begin
      factor_model[word] = case_factors[word];
    end
    load_factors();
    beat_count = source_last[3] + 1;
    tile_count = 4;
    set_empty = add_set(int'(tile_sets[3]), 32'h0, setting_word(int'(tile_sets[3]), THRESHOLD), 1'b0);
    for (int index = 0; index < 9; index++) begin
      beat_words[beat_count + index] = {1'b0, beat_words[source_first[0] + index][47:0]};
    end
    beat_words[beat_count + 9][48] = 1'b1;
    beat_words[beat_count + 9][47:0] = beat_words[source_first[0] + 9][47:0];
    beat_count = beat_count + 10;
    cursor = 0;
    limit = 0;
    make_plan(0, set_empty);
    valid_gap_percent = 5;
    valid_gap_burst = 4;
    traffic_stop = 1'b0;
    fork
      apb_traffic();
    join_none
    run_plan(plan_epoch, 1'b0);
    drain(6000);
    traffic_stop = 1'b1;
    wait_pclk(40);
    note($sformatf("%0d register accesses during traffic", traffic_accesses));
    if (!hit_must || !frame_must) begin
      fail("bench: the traffic did not set both sticky bits");
    end
    clear_status();

    // Accesses while the core is in reset
    word = 77;
    assert_core_reset();
    wait_pclk(2);
    apb_write(COMMIT_ADDRESS, 32'h1, 4'b1111, crossing_waits, 1, error);
    apb_write(STATUS_ADDRESS, 32'h3, 4'b1111, crossing_waits, 1, error);
    apb_write(FACTOR_ADDRESS + 12'(4 * word), ~factor_model[word], 4'b1111, crossing_waits, 1, error);
    apb_read(FACTOR_ADDRESS + 12'(4 * word), crossing_waits, 1, data, error);
    read_expect(ID_ADDRESS, ID_VALUE, no_waits);
    write_ok(SETTING_ADDRESS + 12'(4 * THRESHOLD), 32'h0123_4567, 4'b1111, no_waits);
    check_settings("in core reset");
    wait_pclk(12);
    read_expect(STATUS_ADDRESS, 32'h0, no_waits);
    #(100.0);

    // A factor write in the first cycle after the release either fails or takes effect
    word = 78;
    release_core_reset();
    value = ~factor_model[word];
    apb_write(FACTOR_ADDRESS + 12'(4 * word), value, 4'b1111, factor_waits, 2, error);
    if (!error) begin
      factor_model[word] = value;
    end
    wait_core_up();
    read_expect(FACTOR_ADDRESS + 12'(4 * 77), factor_model[77], factor_waits);
    read_expect(FACTOR_ADDRESS + 12'(4 * word), factor_model[word], factor_waits);
    check_status("after the core reset", 1'b1);
    commit(0, error);
    #(settle_time());
    check_status("after a commit", 1'b1);

    // presetn alone keeps the core's status
    for (int register = 0; register < 7; register++) begin
      write_ok(SETTING_ADDRESS + 12'(4 * register), random_word(), 4'b1111, no_waits);
    end
    assert_apb_reset();
    #(100.0);
    release_apb_reset();
    read_expect(ID_ADDRESS, ID_VALUE, crossing_waits);
    wait_pclk(2);
    check_settings("after presetn");
    #(settle_time());
    check_status("after presetn", 1'b1);
    check_factors("at the end");
  endtask

  task automatic test_commit();
    int decoy;
    int last;
    power_up(120.0);
    wait_core_up();
    start_case("commit", 1'b1);
    decoy = -1;

    // The last tile's COMMIT completes in an idle gap before its first beat, so that tile must use the new set.
    // hist_last stays low in the gap, because a block that samples it there misses the new set.
    last = plan_count - 1;
    if (!plan_commit[last]) begin
      fail("bench: the last tile of commit has the same set as the tile before it");
      return;
    end
    plan_gap[last] = 1'b1;
    fork
      begin
        // Settings written without a commit
        wait_cursor(plan_first[1] + 100, plan_epoch);
        while (settings_busy) begin
          @(negedge pclk);
        end
        settings_busy = 1'b1;
        for (int register = 0; register < 7; register++) begin
          write_ok(SETTING_ADDRESS + 12'(4 * register), random_word(), 4'b1111, no_waits);
        end
        settings_busy = 1'b0;

        // Two commits before a tile starts: the later wins
        wait_cursor(plan_first[1] + 300, plan_epoch);
        if (plan_set[2] != plan_set[1]) begin
          commit_set(plan_set[0] != plan_set[2] ? plan_set[0] : plan_set[1]);
        end

        // Settings again without a commit, left in place
        wait_cursor(plan_first[plan_count - 1] + 100, plan_epoch);
        while (settings_busy) begin
          @(negedge pclk);
        end
        settings_busy = 1'b1;
        for (int register = 0; register < 7; register++) begin
          write_ok(SETTING_ADDRESS + 12'(4 * register), random_word(), 4'b1111, no_waits);
        end
        settings_busy = 1'b0;

        // presetn alone in mid-traffic
        wait_cursor(plan_first[plan_count - 1] + 600, plan_epoch);
        while (settings_busy) begin
          @(negedge pclk);
        end
        assert_apb_reset();
        #(120.0);
        release_apb_reset();
        wait_pclk(3);
        check_settings("after presetn in mid-traffic");
        #(settle_time());
        check_status("after presetn in mid-traffic", 1'b0);
      end
    join_none
    stream_case(1'b1);
    note($sformatf("tile %0d took its first beat %0d cycles after the last beat of tile %0d, on set %0d after set %0d",
                   last, plan_first_cycle[last] - plan_last_cycle[last - 1], last - 1, plan_set[last],
                   plan_set[last - 1]));
    clear_status();
  endtask

  task automatic test_plain(input string name, input int ready_percent, input int gap_percent);
    power_up(120.0);
    wait_core_up();
    start_case(name, 1'b1);
    ready_low_percent = ready_percent;
    ready_low_burst = 10;
    valid_gap_percent = gap_percent;
    valid_gap_burst = 5;
    stream_case(1'b0);
    clear_status();
  endtask

  task automatic test_framing();
    int target;
    int prefix_length;
    logic [48:0] prefix [BEATS_PER_TILE];
    power_up(120.0);
    wait_core_up();
    start_case("framing", 1'b1);
    stream_case(1'b0);
    if (!frame_must) begin
      fail("bench: the framing scenario holds no framing error");
    end
    clear_status();

    // Core reset at beat 500 of a tile, then a second scenario
    power_up(120.0);
    wait_core_up();
    start_case("reset_a", 1'b1);
    target = plan_first[1] + 500;
    run_plan(plan_epoch, 1'b0);
    limit = target + 1;
    wait_cursor(target, plan_epoch);
    @(negedge clk_core);
    #(0.25 * core_period);
    assert_core_reset();
    prefix_length = plan_last[1] - cursor + 1;
    for (int index = 0; index < prefix_length; index++) begin
      prefix[index] = beat_words[cursor + index];
    end
    note($sformatf("core reset at beat %0d of tile 1 of reset_a, %0d return beats seen", target - plan_first[1],
                   returns_taken));

    // The rest of the tile, up to its hist_last, stands in for the alignment beat of reset_b
    load_case("reset_b");
    for (int index = beat_count - 1; index >= 1; index--) begin
      beat_words[index + prefix_length - 1] = beat_words[index];
    end
    for (int index = 0; index < prefix_length; index++) begin
      beat_words[index] = prefix[index];
    end
    beat_count = beat_count + prefix_length - 1;
    analyse_case();
    for (int word = 0; word < 256; word++) begin
      factor_model[word] = case_factors[word];
    end
    cursor = 0;
    make_plan(0, -1);
    limit = plan_first[0];
    #(100.0);
    release_core_reset();
    wait_core_up();
    check_status("after the core reset", 1'b1);
    load_factors();
    wait_cycles(50);
    if (cursor != 0) begin
      fail($sformatf("%0d beats taken before the commit after a core reset", cursor));
    end
    stream_case(1'b0);
    clear_status();
  endtask

  // Core reset, presetn and both at random points, each at the minimum length
  task automatic test_resets();
    int point;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    power_up(100.0);
    wait_core_up();
    start_case("workload", 1'b1);
    ready_low_percent = 8;
    ready_low_burst = 8;
    valid_gap_percent = 4;
    valid_gap_burst = 3;
    fork
      run_plan(plan_epoch, 1'b0);
    join_none

    // Core reset alone, with a beat offered in the first cycle after the release
    point = plan_first[1] + pick(2 * BEATS_PER_TILE);
    wait_cursor(point, plan_epoch);
    #(pick(7000) / 1000.0);
    valid_gap_percent = 0;
    assert_core_reset();
    point = cursor;
    note($sformatf("core reset at beat %0d, %0d return beats seen", cursor, returns_taken));
    #(100.0);

    // The pclk side leaves reset through its own two-flop synchronizer and CORE_UP passes a second one, so a
    // STATUS read taken at the fourth pclk edge after the release still sees the core in reset.
    while (apb_busy) begin
      @(negedge pclk);
    end
    @(posedge pclk);
    #(0.2 * pclk_period);
    release_core_reset();
    wait_pclk(3);
    apb_read(STATUS_ADDRESS, no_waits, 0, value, error);
    if (value[CORE_UP] !== 1'b0) begin
      fail("STATUS.CORE_UP reads 1 at the fourth pclk edge after the core reset is released");
    end
    wait_core_up();
    check_status("after core reset", 1'b1);
    check_settings("after core reset");
    if (cursor != point) begin
      fail("a beat was taken during or after the core reset before a commit");
    end
    make_plan(cursor, -1);
    commit(0, error);
    plan_step = 1;
    fork
      run_plan(plan_epoch, 1'b0);
    join_none
    valid_gap_percent = 4;

    // presetn alone, with an access in the first cycle after the release
    point = cursor + 200 + pick(BEATS_PER_TILE);
    wait_cursor(point, plan_epoch);
    #(pick(19000) / 1000.0);
    while (apb_busy) begin
      @(negedge pclk);
    end
    assert_apb_reset();
    note($sformatf("presetn at beat %0d", cursor));
    #(100.0);
    release_apb_reset();
    data = random_word() & setting_mask(SEPARATION);
    apb_transfer(1'b1, SETTING_ADDRESS + 12'(4 * SEPARATION), data, 4'b1111, crossing_waits, value, error, waits,
                 aborted);
    if (waits < 1 || error || aborted) begin
      fail($sformatf("access in the first cycle after presetn: %0d wait states, pslverr %0d", waits, error));
    end
    setting_model[SEPARATION] = data & setting_mask(SEPARATION);
    check_settings("after presetn");
    #(settle_time());
    check_status("after presetn", 1'b0);

    // Both resets together
    point = cursor + 300 + pick(BEATS_PER_TILE);
    wait_cursor(point, plan_epoch);
    #(pick(7000) / 1000.0);
    while (apb_busy) begin
      @(negedge pclk);
    end
    assert_core_reset();
    presetn = 1'b0;
    reset_setting_model();
    note($sformatf("both resets at beat %0d", cursor));
    #(100.0);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    quiet_after = $realtime + 1.0e9;
    read_expect(ID_ADDRESS, ID_VALUE, crossing_waits);
    wait_core_up();
    check_settings("after both resets");
    check_status("after both resets", 1'b1);
    make_plan(cursor, -1);
    fork
      run_plan(plan_epoch, 1'b0);
    join_none
    drain(6000);
    clear_status();
  endtask

  // Resets asserted in every cycle of a COMMIT and of a FACTOR write
  task automatic test_sweep();
    int set_old;
    int set_new;
    int copies;
    int points;
    real step;
    real span;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    power_up(100.0);
    wait_core_up();
    load_case("workload");
    for (int word = 0; word < 256; word++) begin
      factor_model[word] = case_factors[word];
    end
    load_factors();
    set_old = int'(tile_sets[0]);
    set_new = add_set(set_old, 32'h0, setting_word(set_old, THRESHOLD) ^ 32'h0000_1000, 1'b1);

    // Tile 0 over and over, each copy on the old set or the new one, which has no data and gives one empty beat
    step = core_period + 0.31;
    write_set(set_old);
    commit(0, error);
    span = transfer_end_time - transfer_setup_time + pclk_period;
    points = int'(span / step) + 2;
    note($sformatf("COMMIT takes %0.1f ns, %0d points %0.2f ns apart", span - pclk_period, points, step));
    copies = points + 1;
    for (int copy = 1; copy < copies; copy++) begin
      for (int index = 0; index < BEATS_PER_TILE; index++) begin
        beat_words[source_last[0] + 1 + BEATS_PER_TILE * (copy - 1) + index] = beat_words[source_first[0] + index];
      end
    end
    beat_count = source_last[0] + 1 + BEATS_PER_TILE * (copies - 1);
    plan_count = copies;
    for (int index = 0; index < beat_count; index++) begin
      beat_tile[index] = -1;
      beat_error[index] = 1'b0;
      beat_hit[index] = 1'b0;
    end
    for (int copy = 0; copy < copies; copy++) begin
      plan_first[copy] = source_first[0] + BEATS_PER_TILE * copy;
      plan_last[copy] = plan_first[copy] + BEATS_PER_TILE - 1;
      plan_kept[copy] = 1'b1;
      plan_first_cycle[copy] = -1;
      plan_last_cycle[copy] = -1;
      for (int index = plan_first[copy]; index <= plan_last[copy]; index++) begin
        beat_tile[index] = copy;
      end
      if (copy == 0) begin
        expect_tile(0, 0, 1'b0, -1, 1'b0, copy);
      end else begin
        expect_tile(0, copy, 1'b0, -1, 1'b1, copy);
      end
    end
    hit_may = 1'b1;
    cursor = 0;
    limit = plan_first[1];

    // presetn during COMMIT
    for (int point = 0; point < points; point++) begin
      wait_cursor(plan_first[point] + 1, plan_epoch);
      write_set(set_old);
      commit(0, error);
      write_set(set_new);
      fork
        begin
          commit_active = 1'b1;
          apb_transfer(1'b1, COMMIT_ADDRESS, 32'h1, 4'b1111, crossing_waits, data, error, waits, aborted);
          commit_active = 1'b0;
        end
        begin
          @(transfer_setup);
          #(point * step + 0.211);
          assert_apb_reset();
          #(100.0);
          release_apb_reset();
        end
      join
      read_expect(ID_ADDRESS, ID_VALUE, crossing_waits);
      read_expect(SETTING_ADDRESS, setting_reset(SHOTS), no_waits);
      wait_pclk(20);
      limit = point + 2 < copies ? plan_first[point + 2] : beat_count;
    end
    drain(6000);
    note($sformatf("presetn during COMMIT: %0d tiles on the old set, %0d on the new", choice_counts[0] - 1,
                   choice_counts[1]));

    // Core reset and both resets during COMMIT: the core ends with the new set or none, never the old one
    beat_count = source_last[0] + 1;
    plan_count = 1;
    for (int point = 0; point < 2 * points; point++) begin
      bit both;
      bit stream;
      logic [31:0] value;
      both = point >= points;
      cursor = 0;
      limit = 0;
      write_set(set_old);
      commit(0, error);
      write_set(set_new);
      fork
        begin
          commit_active = 1'b1;
          apb_transfer(1'b1, COMMIT_ADDRESS, 32'h1, 4'b1111, crossing_waits, data, error, waits, aborted);
          commit_active = 1'b0;
        end
        begin
          @(transfer_setup);
          #((point % points) * step + 0.211);
          assert_core_reset();
          if (both) begin
            presetn = 1'b0;
            reset_setting_model();
          end
          #(100.0);
          release_core_reset();
          if (both) begin
            presetn = 1'b1;
          end
        end
      join
      read_expect(ID_ADDRESS, ID_VALUE, crossing_waits);
      wait_core_up();
      apb_read(STATUS_ADDRESS, no_waits, 0, value, error);
      if (value[3:0] != 4'b1000 && value[3:0] != 4'b1100) begin
        fail($sformatf("STATUS reads 0x%08h after a core reset during COMMIT", value));
      end
      if (both) begin
        if (value[CFG_VALID]) begin
          fail("CFG_VALID is 1 after both resets during COMMIT");
        end
        check_settings("after both resets during COMMIT");
      end
      config_expected = value[CFG_VALID];
      stream = value[CFG_VALID] || point % 4 == 0;
      if (!value[CFG_VALID]) begin
        commit_seen = 1'b0;
        limit = beat_count;
        wait_cycles(40);
        if (cursor != 0) begin
          fail("beats taken after a core reset during COMMIT left CFG_VALID at 0");
        end
        limit = stream ? beat_count : 0;
        if (both) begin
          write_set(set_new);
        end
        commit(0, error);
      end
      if (stream) begin
        records.delete();
        expect_tile(0, 0, 1'b1, -1, 1'b0, 0);
        limit = beat_count;
        drain(6000);
      end
    end

    // Each reset during a FACTOR write
    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point < points; point++) begin
        int word;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        bit write_error;
        word = (37 * point + 11 * kind + 5) % 256;
        old_value = factor_model[word];
        new_value = old_value ^ 32'hA5A5_5A5A;
        write_error = 1'b0;
        aborted = 1'b0;
        fork
          begin
            apb_transfer(1'b1, FACTOR_ADDRESS + 12'(4 * word), new_value, 4'b1111, factor_waits, data, write_error,
                         waits, aborted);
          end
          begin
            @(transfer_setup);
            #(point * step + 0.211);
            if (kind != 1) begin
              assert_apb_reset();
            end
            if (kind != 0) begin
              assert_core_reset();
            end
            #(100.0);
            if (kind != 0) begin
              release_core_reset();
            end
            if (kind != 1) begin
              release_apb_reset();
            end
          end
        join
        read_expect(ID_ADDRESS, ID_VALUE, crossing_waits);
        if (kind != 0) begin
          wait_core_up();
        end
        apb_read(FACTOR_ADDRESS + 12'(4 * word), factor_waits, 0, value, error);
        if (kind == 1 && !aborted) begin
          // A write that a core reset cuts short after the SRAM was written ends with PSLVERR but holds
          if (write_error ? (value !== old_value && value !== new_value) : value !== new_value) begin
            fail($sformatf("FACTOR word %0d reads 0x%08h after a core reset cut its write (pslverr %0d)", word, value,
                           write_error));
          end
        end else if (value !== old_value && value !== new_value) begin
          fail($sformatf("FACTOR word %0d reads 0x%08h after a reset cut its write, neither 0x%08h nor 0x%08h", word,
                         value, old_value, new_value));
        end
        factor_model[word] = value;
      end
    end
    check_factors("after the reset sweep");
  endtask

  // A COMMIT a few cycles into a tile that follows two short dropped tiles
  task automatic test_settings_edge();
    int delays [3] = '{30, 110, 5};
    int targets [3];
    int target_count;
    bit error;
    power_up(120.0);
    wait_core_up();
    start_case("settings_edge", 1'b1);

    // Each clean tile right after a dropped one is committed against
    target_count = 0;
    for (int tile = 1; tile < plan_count; tile++) begin
      if (plan_kept[tile] && !plan_kept[tile - 1] && target_count < 3) begin
        targets[target_count] = tile;
        target_count++;
      end
    end
    if (target_count != 3 || !plan_kept[plan_count - 1] || plan_set[plan_count - 1] == plan_set[targets[2]]) begin
      fail("bench: settings_edge does not hold three tiles after dropped ones and a last tile on the other set");
      return;
    end

    // The set for the first commit waits in the registers before the stream starts
    commit_set(plan_set[0]);
    write_set(1 - plan_set[targets[0]]);
    limit = beat_count;

    for (int index = 0; index < target_count; index++) begin
      int tile;
      longint start;
      realtime start_time;
      tile = targets[index];
      while (plan_first_cycle[tile] < 0) begin
        @(negedge clk_core);
      end
      start = plan_first_cycle[tile];
      start_time = $realtime - (cycle - start) * core_period - core_period / 2.0;
      while (cycle < start + delays[index]) begin
        @(negedge clk_core);
      end
      commit(0, error);
      note({$sformatf("tile %0d took its first beat %0d cycles after the last beat of tile %0d, on set %0d; ", tile,
                      start - plan_last_cycle[tile - 1], tile - 1, plan_set[tile]),
            $sformatf("COMMIT of set %0d set up %0.1f cycles later", 1 - plan_set[tile],
                      (transfer_setup_time - start_time) / core_period)});
      if (index + 1 < target_count) begin
        write_set(1 - plan_set[targets[index + 1]]);
      end
    end
    drain(6000);
    clear_status();
  endtask

  // NODATA_HIT of a dropped tile whose gate 0 waits in staging while the next tile's SHOTS is committed
  task automatic test_dropped_shots();
    int dropped;
    int low_cycles;
    longint since;
    logic [31:0] value;
    bit error;
    power_up(120.0);
    wait_core_up();
    start_case("dropped_shots", 1'b1);
    dropped = 0;
    while (dropped < plan_count && plan_kept[dropped]) begin
      dropped++;
    end
    if (dropped != 2 || plan_count != 4) begin
      fail("bench: dropped_shots does not hold tile 2 as its dropped tile");
      return;
    end

    // Tiles 0 and 1 fill both tile buffers, so gate 0 of tile 2 waits in staging
    commit_set(plan_set[0]);
    ready_hold_low = 1'b1;
    limit = beat_count;
    while (plan_first_cycle[dropped] < 0) begin
      @(negedge clk_core);
    end
    write_ok(SETTING_ADDRESS + 12'(4 * SHOTS), setting_word(plan_set[3], SHOTS), 4'b1111, no_waits);
    commit(0, error);

    low_cycles = 0;
    since = cycle;
    while (low_cycles < 3000 && cycle - since < 20000) begin
      @(posedge clk_core);
      low_cycles = seen_hist_ready === 1'b0 ? low_cycles + 1 : 0;
    end
    if (low_cycles < 3000) begin
      fail("hist_ready never stayed 0 for 3000 cycles with ret_ready held low");
    end
    note($sformatf("hist_ready 0 for %0d cycles after beat %0d of %0d, ret_ready raised", low_cycles, cursor,
                   beat_count));
    ready_hold_low = 1'b0;
    drain(6000);

    // Bins 7 to 9 of gate 0 in every pixel of tile 2 have counts and, with its own SHOTS of 200, no surviving shot
    #(settle_time());
    apb_read(STATUS_ADDRESS, no_waits, 0, value, error);
    if (value[NODATA_HIT] !== 1'b1) begin
      fail({$sformatf("STATUS reads 0x%08h: NODATA_HIT is 0, but gate 0 of tile 2 (dropped at beat 137) has ", value),
            $sformatf("counts with no surviving shot under its own SHOTS of %0d",
                      setting_word(plan_set[dropped], SHOTS))});
    end else begin
      hit_must = 1'b1;
    end
    clear_status();
  endtask

  // Tile 1 of early_drop ends inside its gate 0 after tile 0 has filled tile buffer 0, so it drops no begun tile,
  // and buffer 0 stays busy while ret_ready is low: gate 0 of tile 3 waits for the peak engine to release it.
  task automatic test_early_drop();
    int low_cycles;
    longint since;
    power_up(120.0);
    wait_core_up();
    start_case("early_drop", 1'b1);
    if (plan_count != 4 || !plan_kept[0] || plan_kept[1] || !plan_kept[2] || !plan_kept[3]) begin
      fail("bench: early_drop does not hold tile 1 as its only dropped tile");
      return;
    end
    commit_set(plan_set[0]);
    ready_hold_low = 1'b1;
    limit = beat_count;
    low_cycles = 0;
    since = cycle;
    while (low_cycles < 2000 && cycle - since < 20000) begin
      @(posedge clk_core);
      low_cycles = seen_hist_ready === 1'b0 ? low_cycles + 1 : 0;
    end
    if (low_cycles < 2000 || cursor < plan_first[3] || cursor >= plan_first[3] + 512) begin
      fail({$sformatf("with ret_ready held low, hist_ready was 0 for %0d cycles at beat %0d; ", low_cycles, cursor),
            $sformatf("it must stay 0 inside gates 0 to 3 of tile 3 (beats %0d to %0d), ", plan_first[3],
                      plan_first[3] + 511),
            "because both tile buffers are full after the early end of tile 1"});
    end
    note($sformatf("hist_ready 0 for %0d cycles at beat %0d of %0d, ret_ready raised", low_cycles, cursor,
                   beat_count));
    ready_hold_low = 1'b0;
    drain(6000);
    clear_status();
  endtask

  task automatic test_random();
    power_up(120.0);
    wait_core_up();
    start_case("random", 1'b1);
    ready_low_percent = 30;
    ready_low_burst = 40;
    valid_gap_percent = 20;
    valid_gap_burst = 10;
    traffic_stop = 1'b0;
    fork
      apb_traffic();
    join_none
    stream_case(1'b0);
    traffic_stop = 1'b1;
    wait_pclk(40);
    note($sformatf("%0d register accesses during traffic", traffic_accesses));
    clear_status();
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    pclk_phase = 3.3 + 0.61 * (seed % 7);
    if (test_name == "resets" || test_name == "random" && seed % 2 == 0) begin
      pclk_period = seed % 2 == 0 ? 20.013 : 19.989;
    end
    factor_waits = int'((128.0 * core_period + 320.0) / pclk_period) + 1;
    reset_setting_model();
    for (int word = 0; word < 256; word++) begin
      factor_model[word] = '0;
    end
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      plan_first_cycle[tile] = -1;
      plan_last_cycle[tile] = -1;
    end
    for (int index = 0; index < MAX_BEATS; index++) begin
      beat_tile[index] = -1;
      beat_error[index] = 1'b0;
      beat_hit[index] = 1'b0;
    end
    case (test_name)
      "workload": watchdog_ns = 0.4e6;
      "backpressure": watchdog_ns = 0.6e6;
      "sweep": watchdog_ns = 2.5e6;
      default: watchdog_ns = 0.8e6;
    endcase
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, pclk %0.3f ns", test_name, seed, core_period, pclk_period));
    fork
      run_core_clock();
      run_pclk();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "commit": test_commit();
      // The sign-off allows twelve runs, so the short scenario tests share one
      "overlap": begin
        test_plain("overlap", 0, 0);
        test_plain("seam", 0, 0);
        test_plain("ties", 0, 0);
        test_commit();
        test_plain("empty", 15, 10);
      end
      "empty": test_plain("empty", 15, 10);
      "framing": test_framing();
      "resets": test_resets();
      "sweep": test_sweep();
      "random": test_random();
      "settings_edge": test_settings_edge();
      "dropped_shots": begin
        test_dropped_shots();
        test_early_drop();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d return beats checked in %0d cycles", returns_taken, cycle));
    finish_run();
  end

endmodule
