// Sampler testbench
`timescale 1ns/1ps

module txs_sampler_tb;

`ifdef TXS_LANES
  localparam int LANES = `TXS_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int SITES = LANES / 4;
  localparam int DATA_WIDTH = 20 * LANES;
  // An expected record is a 4-bit miss field, the tag and the data
  localparam int RECORD_WIDTH = DATA_WIDTH + 20;
  localparam int SET_BYTES = 83;
  localparam int CREDITS = 20;
  localparam int MAX_REQUESTS = 2048;
  localparam int MAX_FILLS = 8192;
  localparam int MAX_CFG = 255;
  localparam int BOARD_SIZE = 64;
  localparam int COMMIT_WAIT = 24;
  localparam int RESET_WAIT = 8;
  localparam int CORE_SEEN = 4;
  localparam int SET0_RESULTS_MIN = 20;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RESET_HOLD = 16.0;
  localparam int STROBE_RESET_CYCLES = 6;
  localparam int SWEEP_CYCLES = 10;
  // The specification's bound on the commit handshake, in ring cycles
  localparam int CUT_CYCLES = 8;
  localparam int KEPT_RESULTS_MIN = 20;
  localparam realtime SWEEP_STEP = 1.35;

  // Fill port closed at most while 15 requests that hit a cleared slot drain
  // from stage 7 (4 beats each, 4 hold beats, 2 cycles to stage 8), then a
  // chroma write's 16-cycle wait with a 4-beat request and its hold beat,
  // plus 8 cycles of queue and channel registers.
  localparam int FILL_LOW_BOUND = 15 * 4 + 4 + 2 + 16 + 4 + 1 + 8;
  // A chroma write at the queue head waits for the one in its bank's
  // channel: 16 cycles, then one 4-beat request and the hold beat, plus 3
  // cycles from the channel to the bank.
  localparam int CHROMA_WAIT_BOUND = 16 + 4 + 1 + 3;
  localparam int READY_RISE_BOUND = 8;
  localparam int LATENCY_LIMIT = 19;
  // Latency counts from the acceptance edge to the edge that puts the result
  // on the pins, one edge before the beat can be taken.
  localparam int SPEC_LATENCY = 16;
  localparam int IDLE_LIMIT = 4000;
  localparam int FULL_EPISODES = 57;
  localparam int FULL_HOLD = 48;
  localparam int DRAIN_CYCLES = 96;
  localparam int DRAIN_PATTERNS = 6;
  localparam int READY_USUAL = 0;
  localparam int READY_SHUT = 1;
  localparam int READY_DRAIN = 2;
  localparam int MAX_RATE = 15;
  localparam int TAG_EDGES_MIN = 2;

  // Ports
  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b1;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [31:0]           scan_in = '0;
  logic [31:0]           scan_out;
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic [63:0]           req_data = '0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [DATA_WIDTH-1:0] out_data;
  logic [15:0]           out_tag;
  logic                  out_miss;
  logic                  fill_valid = 1'b0;
  logic                  fill_ready;
  logic [63:0]           fill_data = '0;
  logic [11:0]           fill_addr = '0;
  logic [1:0]            fill_cmd = 2'd3;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_in_shift = 1'b0;
  logic                  ring_in_commit = 1'b0;
  logic [7:0]            ring_out_data;
  logic                  ring_out_shift;
  logic                  ring_out_commit;

  // The design takes its lane count from the same define
  txs_sampler dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_miss        (out_miss),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_addr       (fill_addr),
    .fill_cmd        (fill_cmd),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_commit  (ring_in_commit),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_commit (ring_out_commit)
  );

  // Checkers
  int port_errors;
  int outstanding;
  int longest_fill_low;
  int longest_outstanding;
  int ring_errors;
  int ring_shifts;
  int ring_commits;
  logic ring_deliberate = 1'b0;

  txs_port_checker #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_port_checker (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_tag             (out_tag),
    .out_miss            (out_miss),
    .fill_low_bound      (FILL_LOW_BOUND),
    .ready_rise_bound    (READY_RISE_BOUND),
    .errors              (port_errors),
    .outstanding         (outstanding),
    .longest_fill_low    (longest_fill_low),
    .longest_outstanding (longest_outstanding)
  );

  txs_ring_checker #(
    .CORE_SEEN (CORE_SEEN)
  ) u_ring_checker (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_commit  (ring_in_commit),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_commit (ring_out_commit),
    .deliberate      (ring_deliberate),
    .errors          (ring_errors),
    .shifts          (ring_shifts),
    .commits         (ring_commits)
  );

  // Test selection and vectors
  string           test_name = "workload";
  realtime         core_period = 0.7407;
  logic [63:0]     req_file [0:MAX_REQUESTS];
  logic [95:0]     fill_file [0:MAX_FILLS];
  logic [RECORD_WIDTH-1:0] exp_file [0:MAX_REQUESTS];
  logic [RECORD_WIDTH-1:0] alt_file [0:MAX_REQUESTS];
  logic [7:0]      cfg_file [0:MAX_CFG];
  logic [7:0]      beats_file [0:MAX_REQUESTS];
  logic            uses_beats = 1'b0;
  logic [31:0]     rate_file [0:MAX_RATE];
  logic            uses_rate = 1'b0;
  int              rate_count = 0;
  logic            queue_timing = 1'b0;
  int              request_count = 0;
  int              fill_count = 0;
  int              set_count = 0;
  logic            uses_alt = 1'b0;
  int              errors = 0;
  logic            finished = 1'b0;

  // Run options
  int              ready_percent = 100;
  logic            bursty_ready = 1'b0;
  logic            loop_requests = 1'b0;
  int              ready_mode = READY_USUAL;
  int              drain_pattern = 0;
  int              drain_step = 0;
  logic            check_peak = 1'b0;
  logic            trace = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] %0s", $realtime, message);
  endtask

  // Clocks
  initial begin
    realtime requested;
    if ($value$plusargs("period_ns=%f", requested)) core_period = requested;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.337;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Configuration state that each accepted request is checked against:
  // set 0 of cfg.hex gives exp.hex and set 1 gives exp_alt.hex.
  int      config_from = 0;
  int      config_to = 0;
  logic    config_settling = 1'b0;
  realtime config_settle_time = 0.0;
  int      config_window = 0;
  int      shadow_set = -1;
  int      set0_window = -1;
  int      set0_results = 0;
  // Results on the committed set after each commit of a kept shadow, by window
  int      kept_results [int];

  function automatic void config_commit(input int target);
    if (config_settling && $realtime >= config_settle_time) begin
      config_from = config_to;
      config_settling = 1'b0;
    end
    if (config_from == config_to && config_to == target) return;

    // After a cut commit either set may be active, so allow both until settled
    if (config_from != config_to) config_from = 1 - target;
    config_to = target;
    config_settling = 1'b1;
    config_settle_time = $realtime + COMMIT_WAIT * RING_PERIOD;
    config_window++;
  endfunction

  function automatic void config_ring_reset();
    if (config_settling && $realtime < config_settle_time) begin
      config_settling = 1'b0;
    end
  endfunction

  // A core reset alone may leave the ring's commit request up, so a commit
  // that it cuts may still complete after the reset.
  function automatic void config_core_reset(input logic with_ring);
    if (with_ring || !config_settling || $realtime >= config_settle_time) config_to = 0;
    config_from = 0;
    config_settling = 1'b0;
    config_window++;
  endfunction

  // Ring edge bookkeeping for the master
  int ring_edges = 0;
  int ring_high_edge = -1;
  int core_high_edge = -1;
  int last_commit_edge = -1000;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n !== 1'b1) ring_high_edge = -1;
    else if (ring_high_edge < 0) ring_high_edge = ring_edges;
    if (core_rst_n !== 1'b1) core_high_edge = -1;
    else if (core_high_edge < 0) core_high_edge = ring_edges;
    // A commit strobe while the core or the ring is in reset is ignored
    if (ring_in_commit === 1'b1 && ring_rst_n === 1'b1) begin
      last_commit_edge = ring_edges;
      if (shadow_set >= 0 && core_rst_n === 1'b1) config_commit(shadow_set);
    end
  end

  function automatic logic strobe_permitted(input logic commit);
    int next_edge;
    next_edge = ring_edges + 1;
    if (ring_rst_n !== 1'b1 || ring_high_edge < 0) return 1'b0;
    if (next_edge - ring_high_edge < RESET_WAIT) return 1'b0;
    if (next_edge - last_commit_edge <= COMMIT_WAIT) return 1'b0;
    if (commit) begin
      if (core_rst_n !== 1'b1 || core_high_edge < 0) return 1'b0;
      if (next_edge - core_high_edge < RESET_WAIT) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ring master, driving on the falling edge
  task automatic ring_strobe(input logic shift, input logic commit, input logic [7:0] data);
    do @(negedge ring_clk); while (!strobe_permitted(commit));
    ring_in_shift = shift;
    ring_in_commit = commit;
    ring_in_data = data;
  endtask

  task automatic ring_quiet();
    @(negedge ring_clk);
    ring_in_shift = 1'b0;
    ring_in_commit = 1'b0;
  endtask

  task automatic shift_set(input int set, input int bytes);
    $display("[%0t] ring: shifting %0d bytes of set %0d", $realtime, bytes, set);
    for (int i = 0; i < bytes; i++) begin
      ring_strobe(1'b1, 1'b0, cfg_file[1 + set * SET_BYTES + i]);
    end
    ring_quiet();
    shadow_set = (bytes == SET_BYTES) ? set : -1;
  endtask

  task automatic commit_shadow();
    if (shadow_set < 0) fail("commit of a partly shifted shadow");
    ring_strobe(1'b0, 1'b1, 8'h00);
    ring_quiet();
    $display("[%0t] ring: commit of set %0d at ring edge %0d", $realtime, shadow_set, last_commit_edge);
  endtask

  // Deliberate shift strobes in every ring cycle of the master's wait after a
  // commit break the master rules on purpose, and the ring checker is told so.
  // Those that meet the frozen shadow must be ignored and not passed on.
  task automatic commit_with_frozen_shifts();
    int shifts_before;
    if (shadow_set < 0) fail("commit of a partly shifted shadow");
    ring_strobe(1'b0, 1'b1, 8'h00);
    shifts_before = ring_shifts;
    for (int i = 1; i <= COMMIT_WAIT; i++) begin
      @(negedge ring_clk);
      ring_deliberate = 1'b1;
      ring_in_commit = 1'b0;
      ring_in_shift = 1'b1;
      ring_in_data = 8'(8'ha5 + 8'(29 * i));
    end
    ring_quiet();
    ring_deliberate = 1'b0;
    shadow_set = -1;
    $display("[%0t] ring: commit at ring edge %0d with %0d deliberate shifts behind it, %0d passed on", $realtime,
             last_commit_edge, COMMIT_WAIT, ring_shifts - shifts_before);
  endtask

  // A commit strobe while the core is in reset, and the shift strobe in the
  // next ring cycle, break the master rules on purpose and are flagged to the
  // ring checker. The commit must be ignored, so the shift is passed on and
  // the core leaves reset on set 0 until the next commit.
  task automatic commit_in_core_reset();
    wait_commit_settled();
    align_to_core();
    $display("[%0t] core reset with a deliberate commit strobe of set %0d", $realtime, shadow_set);
    core_rst_n = 1'b0;
    config_core_reset(1'b0);

    // Commit once the ring has seen the reset, then shift at once
    repeat (CORE_SEEN) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_deliberate = 1'b1;
    ring_in_commit = 1'b1;
    @(negedge ring_clk);
    ring_in_commit = 1'b0;
    ring_in_shift = 1'b1;
    ring_in_data = 8'h5a;
    @(negedge ring_clk);
    ring_in_shift = 1'b0;
    ring_deliberate = 1'b0;
    shadow_set = -1;
    if (ring_out_shift !== 1'b1) begin
      fail("shift strobe behind a commit in core reset not passed on, so the shadow froze");
    end

    // Release on a core cycle and mark the requests that must use set 0
    align_to_core();
    core_rst_n = 1'b1;
    set0_window = config_window;
    $display("[%0t] core reset released after the commit at ring edge %0d", $realtime, last_commit_edge);
  endtask

  task automatic wait_ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_commit_settled();
    while (ring_edges <= last_commit_edge + COMMIT_WAIT) @(posedge ring_clk);
  endtask

  // Resets start a fixed fraction into a core cycle so that no pin edge
  // meets a clock edge of either domain.
  task automatic align_to_core();
    @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  task automatic core_reset();
    align_to_core();
    $display("[%0t] core reset", $realtime);
    core_rst_n = 1'b0;
    config_core_reset(1'b0);
    #(RESET_HOLD);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    align_to_core();
    $display("[%0t] ring reset", $realtime);
    ring_rst_n = 1'b0;
    config_ring_reset();
    #(RESET_HOLD);
    ring_rst_n = 1'b1;
  endtask

  // A strobe at the first ring edge of a ring reset is legal input and must
  // be ignored. The pin falls 0.1 ns after a ring edge and rises 0.1 ns after
  // the edge six cycles later, and only the first edge in between samples
  // the strobe.
  int strobe_reset_edge = -1;

  task automatic ring_reset_with_strobe(input logic shift, input logic commit);
    @(posedge ring_clk);
    #0.1;
    $display("[%0t] ring reset with %0s at its first edge", $realtime,
             (shift && commit) ? "a shift and a commit strobe" : shift ? "a shift strobe" : "a commit strobe");
    ring_rst_n = 1'b0;
    config_ring_reset();
    @(negedge ring_clk);
    ring_in_shift = shift;
    ring_in_commit = commit;
    ring_in_data = 8'h5a;
    @(negedge ring_clk);
    ring_in_shift = 1'b0;
    ring_in_commit = 1'b0;
    strobe_reset_edge = ring_edges;
    repeat (STROBE_RESET_CYCLES - 1) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
  endtask

  // Cut a commit of the shadow with a ring reset whose first edge comes the
  // given number of ring cycles after the commit edge and samples the strobes
  task automatic commit_cut_by_ring_reset(input int cycles, input logic shift, input logic commit);
    if (shadow_set < 0) fail("commit of a partly shifted shadow");
    ring_strobe(1'b0, 1'b1, 8'h00);
    repeat (cycles - 1) ring_quiet();
    ring_reset_with_strobe(shift, commit);
    $display("[%0t] ring: commit of set %0d at ring edge %0d cut at edge %0d", $realtime, shadow_set,
             last_commit_edge, strobe_reset_edge);
    if (strobe_reset_edge != last_commit_edge + cycles) begin
      fail($sformatf("ring reset's first edge %0d, meant to be %0d", strobe_reset_edge, last_commit_edge + cycles));
    end
  endtask

  task automatic both_reset();
    align_to_core();
    $display("[%0t] core and ring reset", $realtime);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    config_core_reset(1'b1);
    #(RESET_HOLD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Core side state
  int      cycle = 0;
  logic    in_reset = 1'b1;
  logic    traffic_on = 1'b0;
  logic    stop_requests = 1'b0;
  int      idle_cycles = 0;

  int      req_next = 0;
  int      req_gap_left = 0;
  logic    req_gap_loaded = 1'b0;
  logic    req_offer = 1'b0;
  logic    req_offer_probe = 1'b0;
  logic    probe_pending = 1'b0;
  int      probe_count = 0;
  int      requests_accepted = 0;
  int      passes = 0;

  int      fill_next = 0;
  int      fill_gap_left = 0;
  logic    fill_gap_loaded = 1'b0;
  logic    fill_offer = 1'b0;
  logic    fill_offer_replay = 1'b0;
  logic    replaying = 1'b0;
  int      replay_scan = 0;
  int      replays = 0;
  int      fills_accepted = 0;

  // Scoreboard of accepted requests, oldest first
  logic             board_probe [BOARD_SIZE];
  int               board_index [BOARD_SIZE];
  logic             board_allow_exp [BOARD_SIZE];
  logic             board_allow_alt [BOARD_SIZE];
  int               board_target [BOARD_SIZE];
  int               board_window [BOARD_SIZE];
  int               board_cycle [BOARD_SIZE];
  logic [15:0]      board_tag [BOARD_SIZE];
  int               board_head = 0;
  int               board_fill = 0;
  int               results = 0;
  int               results_alt = 0;
  int               results_both = 0;
  int               results_miss = 0;
  int               dropped = 0;
  int               mono_window = -1;
  logic             mono_reached = 1'b0;

  // Figures
  int      first_result_cycle = -1;
  int      last_result_cycle = -1;
  int      vector_results = 0;
  realtime first_result_time = 0.0;
  realtime last_result_time = 0.0;
  int      latency_max = -1;
  int      latency_min = 1000000;
  int      beat_seen_cycle = 0;
  logic    beat_open = 1'b0;
  int      previous_shown = -1;
  int      results_queued = 0;

  // Luma carry chain as the request port sees it, at 12 lanes
  logic        chain_open = 1'b0;
  logic [23:0] chain_next = '0;
  logic        held_last = 1'b0;
  int          held_requests = 0;
  int          tag_edges = 0;

  // Request port rate in the windows of rate.hex
  int          rate_cycles = 0;
  int          rate_low = 0;
  logic        rate_low_held = 1'b0;
  int          rate_bubbles = 0;
  int          rate_retries = 0;
  int          rate_writes = 0;

  // Fill history for the chroma wait bound
  logic [1:0]  fill_cmd_history [3];
  logic [3:0]  fill_bank_history [3];
  int          board_pushes = 0;
  int          clear_drain_mark = 0;
  int          chroma_wait_now = 0;
  int          longest_chroma_wait = 0;

  // A single site makes every column up to 23 a legal one, so the probe that
  // is misaligned at more sites takes column 25 there.
  function automatic logic [63:0] probe_data(input int number);
    logic [4:0] sx;
    case (number % 4)
      0: sx = 5'd24;
      1: sx = 5'd31;
      2: sx = (SITES > 1) ? 5'd1 : 5'd25;
      default: sx = 5'd27;
    endcase
    return {24'h0, 5'(number % 32), sx, 7'(number % 128), 7'(127 - number % 128), 16'hf000 | 16'(number % 4096)};
  endfunction

  function automatic logic well_formed(input logic [63:0] data);
    return data[34:30] <= 5'd23 && int'(data[34:30]) % SITES == 0;
  endfunction

  // Position {sy, sx, ty, tx} of the request three sites to the right
  function automatic logic [23:0] successor(input logic [63:0] data);
    if (data[34:30] == 5'd21) return {data[39:35], 5'd0, data[29:23], 7'(data[22:16] + 7'd1)};
    return {data[39:35], 5'(data[34:30] + 5'd3), data[29:23], data[22:16]};
  endfunction

  function automatic logic in_rate_window();
    if (!req_offer || req_offer_probe) return 1'b0;
    for (int i = 0; i < rate_count; i++) begin
      if (req_next > int'(rate_file[1 + i][31:16]) && req_next <= int'(rate_file[1 + i][15:0])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A luma bubble holds req_ready at 0 for one cycle. At 12 lanes the cycle
  // after a request that does not continue is a gap of its own, and a bubble
  // asked in it, or one that fell into it, follows at once.
  task automatic end_rate_low();
    int allowed;
    allowed = rate_low_held ? 2 : 1;
    if (rate_low > allowed) begin
      fail($sformatf("req_ready low for %0d cycles in a rate window, at most %0d allowed", rate_low, allowed));
    end
    rate_bubbles += rate_low - (rate_low_held ? 1 : 0);
    if (rate_low_held && rate_low == 2) rate_retries++;
    rate_low = 0;
  endtask

  task automatic board_push(input logic probe, input int index, input logic [15:0] tag);
    int slot;
    if (board_fill >= BOARD_SIZE) begin
      fail("scoreboard overflow");
      return;
    end
    slot = (board_head + board_fill) % BOARD_SIZE;
    if (config_settling && $realtime >= config_settle_time) begin
      config_from = config_to;
      config_settling = 1'b0;
    end
    board_probe[slot] = probe;
    board_index[slot] = index;
    board_tag[slot] = tag;
    board_allow_exp[slot] = (config_from == 0 || config_to == 0);
    board_allow_alt[slot] = (config_from == 1 || config_to == 1);
    board_target[slot] = (config_from != config_to) ? config_to : -1;
    board_window[slot] = config_window;
    board_cycle[slot] = cycle;
    board_fill++;
    board_pushes++;
  endtask

  task automatic check_result();
    int          slot;
    logic [RECORD_WIDTH-1:0] seen;
    logic [RECORD_WIDTH-1:0] expected;
    logic [RECORD_WIDTH-1:0] alternative;
    logic        match_exp;
    logic        match_alt;
    int          latency;
    int          beats;
    int          stage1_hold;
    int          shown;
    int          expected_shown;

    seen = {3'b000, out_miss, out_tag, out_data};
    if (board_fill == 0) begin
      fail($sformatf("result with no request outstanding: tag %h miss %b", out_tag, out_miss));
      return;
    end
    slot = board_head;
    board_head = (board_head + 1) % BOARD_SIZE;
    board_fill--;
    results++;
    shown = beat_seen_cycle - 1;
    latency = shown - board_cycle[slot];
    beats = 1;
    stage1_hold = 0;

    if (board_probe[slot]) begin
      previous_shown = shown;
      expected = {4'h1, board_tag[slot], DATA_WIDTH'(0)};
      if (seen !== expected) begin
        fail($sformatf("malformed probe tag %h: seen miss %b tag %h data %h", board_tag[slot], out_miss,
                       out_tag, out_data));
      end
      return;
    end

    expected = exp_file[1 + board_index[slot]];
    alternative = uses_alt ? alt_file[1 + board_index[slot]] : expected;
    match_exp = (seen === expected);
    match_alt = (seen === alternative);
    if (out_miss === 1'b1) results_miss++;

    // Figures over vector requests
    vector_results++;
    if (first_result_cycle < 0) begin
      first_result_cycle = cycle;
      first_result_time = $realtime;
    end
    last_result_cycle = cycle;
    last_result_time = $realtime;

    // An isolated request holds stage 7 for its beats, one of them in the
    // latency, and at 12 lanes stage 1 for a second cycle unless it continues
    // the previous request
    if (uses_beats) begin
      beats = int'(beats_file[1 + board_index[slot]][3:0]);
      stage1_hold = int'(beats_file[1 + board_index[slot]][7:4]);
      expected_shown = board_cycle[slot] + SPEC_LATENCY - 1 + beats + stage1_hold;

      // A request that reaches the queue head while the one before it still
      // holds stage 7 starts its beats in the cycle after that one's last
      // beat, and the back end keeps the distance to the pins
      if (queue_timing && previous_shown >= 0 && previous_shown + beats > expected_shown) begin
        expected_shown = previous_shown + beats;
        results_queued++;
      end
      if (shown != expected_shown) begin
        fail($sformatf("request %0d tag %h of %0d beats and %0d stage 1 hold: latency %0d cycles, expected %0d",
                       board_index[slot], board_tag[slot], beats, stage1_hold, latency,
                       expected_shown - board_cycle[slot]));
      end
    end
    previous_shown = shown;
    if (beats == 1 && stage1_hold == 0 && latency > latency_max) latency_max = latency;
    if (beats == 1 && stage1_hold == 0 && latency < latency_min) latency_min = latency;

    // Requests after a commit strobe that must be ignored
    if (board_window[slot] == set0_window) begin
      if (match_alt && !match_exp) begin
        fail($sformatf("request %0d tag %h uses set 1 after an ignored commit strobe", board_index[slot],
                       board_tag[slot]));
        return;
      end
      if (match_exp && !match_alt) set0_results++;
    end

    if (!((board_allow_exp[slot] && match_exp) || (board_allow_alt[slot] && match_alt))) begin
      fail($sformatf("request %0d tag %h: seen miss %b tag %h data %h", board_index[slot], board_tag[slot],
                     out_miss, out_tag, out_data));
      $display("        expected miss %h tag %h data %h (set 0%0s)", expected[RECORD_WIDTH-1 -: 4],
               expected[DATA_WIDTH +: 16], expected[DATA_WIDTH-1:0], board_allow_exp[slot] ? "" : ", not allowed");
      if (uses_alt) begin
        $display("        or       miss %h tag %h data %h (set 1%0s)", alternative[RECORD_WIDTH-1 -: 4],
                 alternative[DATA_WIDTH +: 16], alternative[DATA_WIDTH-1:0],
                 board_allow_alt[slot] ? "" : ", not allowed");
      end
      return;
    end

    if (uses_alt && match_exp && match_alt) results_both++;
    else if (uses_alt && match_alt) results_alt++;
    if (kept_results.exists(board_window[slot]) && board_target[slot] < 0 && match_exp != match_alt) begin
      kept_results[board_window[slot]]++;
    end

    // Results within one commit window change set at most once
    if (board_target[slot] >= 0) begin
      if (board_window[slot] != mono_window) begin
        mono_window = board_window[slot];
        mono_reached = 1'b0;
      end
      if (match_exp != match_alt) begin
        if ((board_target[slot] == 1) == match_alt) begin
          mono_reached = 1'b1;
        end else if (mono_reached) begin
          fail($sformatf("request %0d went back to the old set after the new one", board_index[slot]));
        end
      end
    end
  endtask

  task automatic flush_board();
    dropped += board_fill;
    board_fill = 0;
    mono_window = -1;
  endtask

  // Next request and fill transfer
  task automatic advance_replay();
    while (replay_scan < fills_accepted && fill_file[1 + replay_scan][79:78] != 2'd1) replay_scan++;
    if (replay_scan >= fills_accepted) replaying = 1'b0;
  endtask

  task automatic drive_request();
    logic [63:0] record;
    if (req_offer) return;
    if (probe_pending) begin
      req_data <= probe_data(probe_count);
      req_valid <= 1'b1;
      req_offer = 1'b1;
      req_offer_probe = 1'b1;
      return;
    end
    req_valid <= 1'b0;
    if (!traffic_on || stop_requests || replaying) return;
    if (req_next >= request_count) return;
    record = req_file[1 + req_next];
    if (!req_gap_loaded) begin
      req_gap_left = int'(record[63:56]);
      req_gap_loaded = 1'b1;
    end
    if (req_gap_left > 0) begin
      req_gap_left--;
      return;
    end
    if (fills_accepted < record[55:40]) return;
    req_data <= record;
    req_valid <= 1'b1;
    req_offer = 1'b1;
    req_offer_probe = 1'b0;
  endtask

  task automatic drive_fill();
    logic [95:0] record;
    if (fill_offer) return;
    fill_valid <= 1'b0;
    if (replaying) begin
      record = fill_file[1 + replay_scan];
      fill_cmd <= record[79:78];
      fill_addr <= record[75:64];
      fill_data <= record[63:0];
      fill_valid <= 1'b1;
      fill_offer = 1'b1;
      fill_offer_replay = 1'b1;
      return;
    end
    if (!traffic_on || fill_next >= fill_count) return;
    record = fill_file[1 + fill_next];
    if (!fill_gap_loaded) begin
      fill_gap_left = int'(record[77:76]);
      fill_gap_loaded = 1'b1;
    end
    if (fill_gap_left > 0) begin
      fill_gap_left--;
      return;
    end
    if (requests_accepted < record[95:80]) return;
    fill_cmd <= record[79:78];
    fill_addr <= record[75:64];
    fill_data <= record[63:0];
    fill_valid <= 1'b1;
    fill_offer = 1'b1;
    fill_offer_replay = 1'b0;
  endtask

  task automatic note_fill(input logic [1:0] command, input logic [11:0] address);
    for (int i = 2; i > 0; i--) begin
      fill_cmd_history[i] = fill_cmd_history[i - 1];
      fill_bank_history[i] = fill_bank_history[i - 1];
    end
    fill_cmd_history[0] = command;
    fill_bank_history[0] = address[11:8];

    // Writes to a cleared slot may wait for every request accepted up to here
    if (command == 2'd2) clear_drain_mark = board_pushes;
  endtask

  function automatic logic choose_ready();
    // Hold the result port shut, or drain it in one of several patterns
    if (ready_mode == READY_SHUT) return 1'b0;
    if (ready_mode == READY_DRAIN) begin
      drain_step++;
      case (drain_pattern)
        0: return 1'b1;
        1: return drain_step % 2 == 0;
        2: return drain_step % 3 == 0;
        3: return drain_step % 8 < 3;
        4: return $urandom_range(99) < 50;
        default: return drain_step % 3 != 0;
      endcase
    end
    if (bursty_ready) begin
      // Alternate open stretches with long stalls that use up the credits
      case ((cycle / 64) % 4)
        0: return 1'b1;
        1: return ($urandom_range(99) < 50);
        2: return ($urandom_range(99) < 10);
        default: return ($urandom_range(99) < 80);
      endcase
    end
    return ($urandom_range(99) < ready_percent);
  endfunction

  // Core side monitor and drivers
  always @(posedge core_clk) begin
    logic req_fire;
    logic fill_fire;
    logic out_fire;

    cycle++;
    req_fire = (req_valid === 1'b1) && (req_ready === 1'b1);
    fill_fire = (fill_valid === 1'b1) && (fill_ready === 1'b1);
    out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);

    if (trace && (req_fire || fill_fire || out_fire)) begin
      $display("cycle %0d: req %b %h fill %b %h %h out %b %h", cycle, req_fire, req_data[15:0], fill_fire, fill_cmd,
               fill_addr, out_fire, out_tag);
    end

    if (core_rst_n !== 1'b1) begin
      // Drop what is in flight and pull back the offers
      if (!in_reset) $display("[%0t] core reset drops %0d results", $realtime, board_fill);
      in_reset = 1'b1;
      flush_board();
      beat_open = 1'b0;
      req_valid <= 1'b0;
      fill_valid <= 1'b0;
      out_ready <= 1'b0;
      req_offer = 1'b0;
      fill_offer = 1'b0;
      chroma_wait_now = 0;
      chain_open = 1'b0;
      held_last = 1'b0;
      rate_low = 0;
    end else begin
      if (in_reset) begin
        // Offer a malformed probe and the tag replay from the first cycle
        in_reset = 1'b0;
        probe_pending = 1'b1;
        replaying = 1'b1;
        replay_scan = 0;
        advance_replay();
      end

      // Peak rate holds once the pipe is full
      if (check_peak && last_result_cycle >= 0) begin
        if (req_next < request_count && !req_fire) begin
          fail($sformatf("peak: no request accepted, req_valid %b req_ready %b", req_valid, req_ready));
        end
        if (board_fill > 0 && !out_fire) fail("peak: a cycle without a result beat");
      end

      // Time req_ready in the rate windows, where every request hits, takes one
      // beat and is offered at once, and out_ready stays at 1
      if (in_rate_window()) begin
        rate_cycles++;
        if (req_ready === 1'b0) begin
          if (rate_low == 0) rate_low_held = held_last;
          rate_low++;
        end else if (rate_low > 0) begin
          end_rate_low();
        end
        if (fill_fire && fill_cmd == 2'd0 && fill_addr[11] == 1'b0) rate_writes++;
      end else if (rate_low > 0) begin
        end_rate_low();
      end

      // Follow the luma carry chain. A request that does not continue the
      // previous one holds req_ready at 0 in the next cycle.
      if (held_last && req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b in the cycle after a request that does not continue the previous one",
                       req_ready));
      end
      held_last = 1'b0;
      if (req_fire) begin
        held_last = LANES == 12 && !(chain_open && req_data[39:16] == chain_next);
        if (held_last) held_requests++;
        chain_open = well_formed(req_data);
        chain_next = successor(req_data);
      end
      if (fill_fire && (fill_cmd == 2'd1 || fill_cmd == 2'd2)) begin
        if (req_fire) tag_edges++;
        chain_open = 1'b0;
      end

      // Note the edge that first shows each beat
      if (out_valid === 1'b1 && !beat_open) begin
        beat_seen_cycle = cycle;
        beat_open = 1'b1;
      end

      if (out_fire) begin
        check_result();
        beat_open = 1'b0;
      end

      if (req_fire) begin
        if (req_offer_probe) begin
          board_push(1'b1, probe_count, req_data[15:0]);
          probe_pending = 1'b0;
          probe_count++;
        end else begin
          board_push(1'b0, req_next, req_data[15:0]);
          requests_accepted++;
          req_next++;
          req_gap_loaded = 1'b0;
          if (req_next >= request_count && loop_requests && !stop_requests) begin
            req_next = 0;
            passes++;
          end
        end
        req_offer = 1'b0;
      end

      if (fill_fire) begin
        note_fill(fill_cmd, fill_addr);
        if (fill_offer_replay) begin
          replays++;
          replay_scan++;
          advance_replay();
        end else begin
          fills_accepted++;
          fill_next++;
          fill_gap_loaded = 1'b0;
        end
        fill_offer = 1'b0;
      end

      // Time a full fill queue whose head is a chroma write behind one to the
      // same bank, once no cleared slot can hold a write back. With the queue
      // full, its head is the second last transfer taken and the write
      // pending in the bank's channel the one before it.
      if (fill_ready === 1'b0 && fill_cmd_history[1] == 2'd0 && fill_cmd_history[2] == 2'd0 &&
          fill_bank_history[1] >= 4'd8 && fill_bank_history[1] <= 4'd11 &&
          fill_bank_history[2] == fill_bank_history[1] && results + dropped >= clear_drain_mark) begin
        chroma_wait_now++;
        if (chroma_wait_now > longest_chroma_wait) longest_chroma_wait = chroma_wait_now;
        if (chroma_wait_now == CHROMA_WAIT_BOUND + 1) begin
          fail($sformatf("chroma write to bank %0d waits more than %0d cycles", fill_bank_history[1],
                         CHROMA_WAIT_BOUND));
        end
      end else begin
        chroma_wait_now = 0;
      end

      drive_request();
      drive_fill();
      out_ready <= choose_ready();
    end

    // Stop a run that makes no progress
    if (req_fire || fill_fire || out_fire || (!req_offer && !fill_offer && board_fill == 0)) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d results outstanding, request offer %b, fill offer %b",
                       IDLE_LIMIT, board_fill, req_offer, fill_offer));
        finish_run();
      end
    end
  end

  // Vector loading
  function automatic string case_root();
    if (LANES == 8) return "tests/cases/";
    return $sformatf("tests/cases/lanes%0d/", LANES);
  endfunction

  task automatic load_vectors();
    string directory;
    directory = {case_root(), test_name, "/"};
    req_file[0] = 'x;
    fill_file[0] = 'x;
    exp_file[0] = 'x;
    cfg_file[0] = 'x;
    $readmemh({directory, "req.hex"}, req_file);
    $readmemh({directory, "fill.hex"}, fill_file);
    $readmemh({directory, "exp.hex"}, exp_file);
    $readmemh({directory, "cfg.hex"}, cfg_file);
    if (uses_beats) begin
      beats_file[0] = 'x;
      $readmemh({directory, "beats.hex"}, beats_file);
      if ($isunknown(beats_file[0]) || int'(beats_file[0]) != int'(exp_file[0])) begin
        fail("beats.hex missing or of another length");
      end
    end
    if (uses_rate) begin
      rate_file[0] = 'x;
      $readmemh({directory, "rate.hex"}, rate_file);
      rate_count = int'(rate_file[0]);
      if ($isunknown(rate_file[0]) || rate_count < 1 || rate_count > MAX_RATE) begin
        fail("rate.hex missing or out of range");
        rate_count = 0;
      end
    end
    if (uses_alt) begin
      alt_file[0] = 'x;
      $readmemh({directory, "exp_alt.hex"}, alt_file);
      if ($isunknown(alt_file[0]) || alt_file[0] != exp_file[0]) fail("exp_alt.hex missing or of another length");
    end
    if ($isunknown({req_file[0], fill_file[0], exp_file[0], cfg_file[0]})) begin
      fail($sformatf("vectors missing in %0s", directory));
      finish_run();
    end
    request_count = int'(req_file[0]);
    fill_count = int'(fill_file[0]);
    set_count = int'(cfg_file[0]) / SET_BYTES;
    if (request_count > MAX_REQUESTS || fill_count > MAX_FILLS || int'(exp_file[0]) != request_count) begin
      fail($sformatf("vector counts out of range: %0d requests, %0d results, %0d fills", request_count,
                     int'(exp_file[0]), fill_count));
      finish_run();
    end
    if (set_count < 1 || set_count * SET_BYTES != int'(cfg_file[0]) || (uses_alt && set_count < 2)) begin
      fail($sformatf("cfg.hex holds %0d bytes", int'(cfg_file[0])));
      finish_run();
    end
    $display("[%0t] %0s at %0d lanes: %0d requests, %0d fill transfers, %0d configuration sets", $realtime,
             test_name, LANES, request_count, fill_count, set_count);
  endtask

  // Pull both resets with an edge so that asynchronous clears act at once
  task automatic start_up();
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_HOLD + 4.0);
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    align_to_core();
    core_rst_n = 1'b1;
    $display("[%0t] resets released", $realtime);
  endtask

  task automatic configure(input logic hold_last);
    for (int set = 0; set < set_count; set++) begin
      shift_set(set, SET_BYTES);
      if (!(hold_last && set == set_count - 1)) commit_shadow();
    end
    wait_commit_settled();
  endtask

  task automatic wait_requests(input int count);
    while (requests_accepted < count) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    if (loop_requests) stop_requests = 1'b1;
    while (req_offer || board_fill > 0 || (!loop_requests && req_next < request_count) ||
           fill_next < fill_count) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
  endtask

  // Test sequences
  task automatic run_plain();
    configure(1'b0);
    $display("[%0t] traffic starts", $realtime);
    traffic_on = 1'b1;
    wait_drained();
  endtask

  task automatic run_backpressure();
    configure(1'b0);
    $display("[%0t] traffic starts", $realtime);
    traffic_on = 1'b1;
    while (passes < 1) @(posedge core_clk);

    // Fill the result buffer to the last credit, keep it full, then drain it
    for (int episode = 0; episode < FULL_EPISODES; episode++) begin
      ready_mode = READY_SHUT;
      while (outstanding < CREDITS) @(posedge core_clk);
      repeat (FULL_HOLD) @(posedge core_clk);
      drain_pattern = episode % DRAIN_PATTERNS;
      drain_step = 0;
      ready_mode = READY_DRAIN;
      // Vary the drain time so that the buffer fills up from another entry next time
      repeat (DRAIN_CYCLES + (37 * episode) % 41) @(posedge core_clk);
    end
    $display("[%0t] %0d full result buffer episodes done", $realtime, FULL_EPISODES);
    ready_mode = READY_USUAL;
    bursty_ready = 1'b0;
    wait_drained();
  endtask

  task automatic run_commit();
    configure(1'b1);
    $display("[%0t] traffic starts", $realtime);
    traffic_on = 1'b1;
    wait_requests(request_count / 5);
    commit_with_frozen_shifts();
    shift_set(1, SET_BYTES);
    wait_requests(request_count / 2);
    commit_shadow();
    wait_requests(request_count * 3 / 4);
    commit_shadow();
    wait_drained();
  endtask

  task automatic run_reset_core();
    configure(1'b1);
    traffic_on = 1'b1;
    wait_requests(40);
    while (fill_next < fill_count) @(posedge core_clk);
    wait_requests(requests_accepted + 40);

    // Mid-traffic, then a commit in the first permitted ring cycle
    core_reset();
    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 20);

    // Deliberate commit in core reset, then set 1 shifted back and committed
    commit_in_core_reset();
    shift_set(1, SET_BYTES);
    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 20);

    // Reset in each ring cycle of a commit handshake, at three phases
    for (int point = 0; point < 3 * SWEEP_CYCLES; point++) begin
      commit_shadow();
      wait_ring_edges(point / 3);
      #(SWEEP_STEP * (point % 3));
      core_reset();
      wait_requests(requests_accepted + 10);
    end

    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 30);
    wait_drained();

    // Results that tell set 0 from set 1 after the commit in core reset
    $display("[%0t] %0d results on set 0 after the commit in core reset", $realtime, set0_results);
    if (set0_results < SET0_RESULTS_MIN) begin
      fail($sformatf("only %0d results after the commit in core reset, at least %0d needed", set0_results,
                     SET0_RESULTS_MIN));
    end
  endtask

  task automatic run_reset_ring();
    configure(1'b1);
    traffic_on = 1'b1;
    wait_requests(40);

    // Mid-traffic, then a commit of the kept shadow in the first permitted cycle
    ring_reset();
    commit_shadow();
    wait_commit_settled();

    // Cut a shift short, then shift in the first permitted cycle
    shift_set(0, 40);
    ring_reset();
    shift_set(0, SET_BYTES);

    // Reset in each ring cycle of a commit handshake, alternating the sets
    for (int point = 0; point < 3 * SWEEP_CYCLES; point++) begin
      commit_shadow();
      wait_ring_edges(point / 3);
      #(SWEEP_STEP * (point % 3));
      ring_reset();
      shift_set(1 - shadow_set, SET_BYTES);
    end

    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 30);

    strobes_in_cut_commits();
    strobes_in_ring_reset();
    check_kept_results();
  endtask

  task automatic run_reset_both();
    configure(1'b1);
    traffic_on = 1'b1;
    wait_requests(40);
    while (fill_next < fill_count) @(posedge core_clk);
    wait_requests(requests_accepted + 40);

    // Mid-traffic, then a commit in the first permitted ring cycle
    both_reset();
    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 20);

    // Reset in each ring cycle of a commit handshake, at three phases
    for (int point = 0; point < 3 * SWEEP_CYCLES; point++) begin
      commit_shadow();
      wait_ring_edges(point / 3);
      #(SWEEP_STEP * (point % 3));
      both_reset();
      wait_requests(requests_accepted + 10);
    end

    commit_shadow();
    wait_commit_settled();
    wait_requests(requests_accepted + 30);
    wait_drained();
  endtask

  // Strobes at the first edge of ring resets that cut a commit of the other
  // set, in each ring cycle of the handshake, each cut followed by a commit
  // of the kept shadow in the first permitted cycle
  task automatic strobes_in_cut_commits();
    int window;
    for (int point = 0; point < 3 * CUT_CYCLES; point++) begin
      shift_set(1 - shadow_set, SET_BYTES);
      commit_cut_by_ring_reset(1 + point / 3, point % 3 != 0, point % 3 != 1);
      window = config_window;
      commit_shadow();
      if (config_window == window) fail("commit of the kept shadow opened no configuration window");
      kept_results[config_window] = 0;
    end
  endtask

  // Every commit of a kept shadow must have set its set in place
  task automatic check_kept_results();
    int fewest;
    fewest = -1;
    foreach (kept_results[window]) begin
      if (fewest < 0 || kept_results[window] < fewest) fewest = kept_results[window];
    end
    $display("[%0t] %0d commits of a kept shadow after a cut, at least %0d results on the committed set after each",
             $realtime, kept_results.num(), fewest);
    if (kept_results.num() != 3 * CUT_CYCLES || fewest < KEPT_RESULTS_MIN) begin
      fail($sformatf("%0d commits of a kept shadow, fewest %0d results on the committed set, at least %0d needed",
                     kept_results.num(), fewest, KEPT_RESULTS_MIN));
    end
  endtask

  // Strobes at the first edge of a ring reset, which must be ignored
  task automatic strobes_in_ring_reset();
    // Commit set 0 and leave set 1 in the shadow, with traffic running
    shift_set(0, SET_BYTES);
    commit_shadow();
    shift_set(1, SET_BYTES);
    wait_requests(requests_accepted + 20);

    // Send a commit strobe in reset, then shift out four bytes of the kept shadow
    ring_reset_with_strobe(1'b0, 1'b1);
    shift_set(1, 4);

    // Mark the requests that a commit of set 1 would have reached
    while (ring_edges < strobe_reset_edge + COMMIT_WAIT) @(posedge ring_clk);
    config_window++;
    set0_window = config_window;

    // Send a shift strobe in reset, then shift out four more bytes
    ring_reset_with_strobe(1'b1, 1'b0);
    shift_set(1, 4);
    wait_requests(requests_accepted + 40);
    wait_drained();

    // Results that tell set 0 from set 1 after the commit strobe in reset
    $display("[%0t] %0d results on set 0 after the commit strobe in ring reset", $realtime, set0_results);
    if (set0_results < SET0_RESULTS_MIN) begin
      fail($sformatf("only %0d results after the commit strobe in ring reset, at least %0d needed", set0_results,
                     SET0_RESULTS_MIN));
    end
  endtask

  // Report
  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    if (!loop_requests && req_next < request_count) begin
      fail($sformatf("only %0d of %0d requests accepted", req_next, request_count));
    end
    if (fill_next < fill_count) fail($sformatf("only %0d of %0d fill transfers accepted", fill_next, fill_count));
    if (board_fill > 0) fail($sformatf("%0d results never returned", board_fill));
    if (results != requests_accepted + probe_count - dropped) begin
      fail($sformatf("%0d results for %0d requests, %0d probes and %0d dropped", results, requests_accepted,
                     probe_count, dropped));
    end
    if (loop_requests && passes < 1) fail("requests did not complete one pass");
    total = errors + port_errors + ring_errors;
    $display("[%0t] %0s: %0d requests accepted (%0d passes), %0d results (%0d from set 1, %0d either, %0d misses),",
             $realtime, test_name, requests_accepted, passes, results, results_alt, results_both, results_miss);
    $display("        %0d dropped by reset, %0d probes, %0d fills and %0d tag replays, %0d ring shifts, %0d commits",
             dropped, probe_count, fills_accepted, replays, ring_shifts, ring_commits);
    $display("        longest fill_ready low %0d cycles (bound %0d), longest chroma write wait %0d (bound %0d),",
             longest_fill_low, FILL_LOW_BOUND, longest_chroma_wait, CHROMA_WAIT_BOUND);
    $display("        most results outstanding %0d, latency %0d to %0d cycles, %0d requests held stage 1",
             longest_outstanding, latency_min, latency_max, held_requests);
    $display("        %0d bench, %0d port and %0d ring errors", errors, port_errors, ring_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // Test sequencer
  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    for (int i = 0; i < 3; i++) begin
      fill_cmd_history[i] = 2'd3;
      fill_bank_history[i] = 4'd0;
    end
    uses_alt = (test_name == "commit" || test_name == "reset_core" || test_name == "reset_ring" ||
                test_name == "reset_both");
    ready_percent = 100;
    case (test_name)
      "backpressure": bursty_ready = 1'b1;
      "misses", "border": ready_percent = 85;
      "reset_core", "reset_ring", "reset_both": ready_percent = 75;
      "peak": check_peak = 1'b1;
      default: ;
    endcase
    loop_requests = (test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both" ||
                     test_name == "backpressure");
    uses_beats = (test_name == "uncontended" || test_name == "conflict");
    queue_timing = (test_name == "conflict");
    uses_rate = (test_name == "fills");
    void'($urandom(17));
    load_vectors();
    start_up();

    case (test_name)
      "commit": run_commit();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "backpressure": run_backpressure();
      "workload", "uncontended", "peak", "conflict", "fills", "misses", "border": run_plain();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase

    // Figures
    if (test_name == "workload") begin
      if (vector_results < 2 || last_result_cycle <= first_result_cycle) begin
        fail("workload returned too few results for a rate");
      end else begin
        $display("FIGURE mixed_edge_pct_of_peak %0d",
                 100 * (vector_results - 1) / (last_result_cycle - first_result_cycle));
        $display("FIGURE workload_start_ns %0d", int'(first_result_time));
        $display("FIGURE workload_end_ns %0d", int'(last_result_time));
      end
    end
    if (test_name == "uncontended") begin
      $display("FIGURE uncontended_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT || latency_max < 0) begin
        fail($sformatf("uncontended latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
      end
      if (latency_max != SPEC_LATENCY || latency_min != SPEC_LATENCY) begin
        fail($sformatf("uncontended latency %0d to %0d cycles, specified %0d", latency_min, latency_max,
                       SPEC_LATENCY));
      end
    end
    if (queue_timing) begin
      $display("[%0t] %0d of %0d results behind a request that still held stage 7", $realtime, results_queued,
               vector_results);
      if (2 * results_queued < vector_results) begin
        fail($sformatf("only %0d of %0d results waited in the direction queue", results_queued, vector_results));
      end
    end
    if (uses_rate) begin
      $display("[%0t] rate windows: %0d cycles, %0d luma bubbles for %0d luma writes, %0d after a held request",
               $realtime, rate_cycles, rate_bubbles, rate_writes, rate_retries);
      if (rate_bubbles == 0 || rate_bubbles > rate_writes) begin
        fail($sformatf("%0d luma bubbles in the rate windows for %0d luma writes", rate_bubbles, rate_writes));
      end
      if (LANES == 12 && rate_retries == 0) fail("no luma bubble in or right after a stage 1 gap");
      $display("[%0t] %0d tag commands accepted with a request", $realtime, tag_edges);
      if (tag_edges < TAG_EDGES_MIN) begin
        fail($sformatf("%0d tag commands accepted with a request, at least %0d needed", tag_edges, TAG_EDGES_MIN));
      end
    end
    if (test_name == "peak") begin
      $display("FIGURE peak_pct_of_peak %0d", 100 * (vector_results - 1) / (last_result_cycle - first_result_cycle));
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog: run did not finish in 200 us");
    finish_run();
  end

endmodule
