module brc_top_tb;

  import brc_tb_pkg::*;

  localparam int ROWS = 16;
  localparam int BANKS = 4;
  localparam int BEATS = 16;
  localparam int SLOTS = brc_pkg::FETCH_SLOTS;
  localparam int NONE = -1000000;

  localparam int ACCEPT = 1;
  localparam int RETRY = 2;
  localparam int LOST = 3;

  localparam int CREDIT_EAGER = 0;
  localparam int CREDIT_STALL = 1;
  localparam int CREDIT_HOLD = 2;

  localparam int GROUP_NONE = 0;
  localparam int GROUP_BURST = 1;
  localparam int GROUP_FAIR = 2;         // fairness, rows in step
  localparam int GROUP_SUSTAIN = 3;
  localparam int GROUP_FAIR_SPREAD = 4;  // fairness, rows at random phases
  localparam int GROUP_BURST_AGAIN = 5;

  localparam int ROUND = 7;              // a retried request is presented again at the earliest
  localparam int ROTATION = ROWS * ROUND;
  localparam int HOLD_REFUSALS = 4;      // refusals that make a recorded hold active
  localparam int DECIDE = 3;             // presentation to the bank's decision

  localparam int MOST_ERRORS = 20;

  // LIMITS FROM THE REFERENCE MODEL
  int limits [0:7];
  int hold_record_cycles;         // from a free to the next activation after a pass, rows in step
  int sustained_slack_accepts;    // accepts that full tables can hold at a window start
  int fairness_bound_cycles;      // the fairness bound with a slot freed every 16 cycles

  // CLOCKS AND RESETS
  real  core_period_ns = 0.943;
  real  ring_period_ns = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // LEAF PORTS
  logic [15:0]  leaf_req_valid = '0;
  logic [511:0] leaf_req_tile = '0;
  logic [31:0]  leaf_req_slice = '0;
  logic [15:0]  leaf_credit = '0;
  logic [15:0]  leaf_ack_valid;
  logic [15:0]  leaf_ack_retry;
  logic [15:0]  leaf_rsp_valid;
  logic [15:0]  leaf_rsp_last;
  logic [511:0] leaf_rsp_data;
  logic [511:0] leaf_rsp_tile;
  logic [15:0]  leaf_rsp_error;

  // AXI PORTS
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // RING AND TEST PORTS
  logic         ring_si = 1'b0;
  logic         ring_so;
  logic         ring_capture = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  brc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_tile  (leaf_req_tile),
    .leaf_req_slice (leaf_req_slice),
    .leaf_ack_valid (leaf_ack_valid),
    .leaf_ack_retry (leaf_ack_retry),
    .leaf_credit    (leaf_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_last  (leaf_rsp_last),
    .leaf_rsp_data  (leaf_rsp_data),
    .leaf_rsp_tile  (leaf_rsp_tile),
    .leaf_rsp_error (leaf_rsp_error),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_si        (ring_si),
    .ring_so        (ring_so),
    .ring_capture   (ring_capture),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FABRIC
  int fabric_ready_permille = 1000;
  int fabric_latency_min = 8;
  int fabric_latency_max = 8;
  int fabric_gap_permille = 0;
  bit fabric_interleave = 1'b0;
  int fabric_error_permille = 0;
  int fabric_stray_permille = 0;
  int fabric_outstanding;

  brc_tb_axi_slave u_fabric (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .arid           (axi_arid),
    .araddr         (axi_araddr),
    .rvalid         (axi_rvalid),
    .rready         (axi_rready),
    .rid            (axi_rid),
    .rdata          (axi_rdata),
    .rresp          (axi_rresp),
    .rlast          (axi_rlast),
    .ready_permille (fabric_ready_permille),
    .latency_min    (fabric_latency_min),
    .latency_max    (fabric_latency_max),
    .gap_permille   (fabric_gap_permille),
    .interleave     (fabric_interleave),
    .error_permille (fabric_error_permille),
    .stray_permille (fabric_stray_permille),
    .outstanding    (fabric_outstanding)
  );

  // RECORD TYPES
  typedef struct {
    logic [31:0] tile;
    logic [1:0]  slice;
    int          serial;
    int          group;
    int          first_cycle;    // first presentation
    int          ready;          // earliest cycle to present again
  } request_t;

  typedef struct {
    request_t request;
    int       cycle;
    bit       missed;
  } presented_t;

  typedef struct {
    logic [31:0] tile;
    logic [1:0]  slice;
    int          cycle;
    int          serial;
    int          group;
    int          first_cycle;
  } accepted_t;

  typedef struct {
    logic [31:0] tile;
    int          cycle;
    int          first_beat;
  } delivered_t;

  typedef struct {
    int          row;
    int          cycle;
    logic [31:0] tile;
    int          serial;
    int          result;
  } outcome_t;

  typedef struct {
    logic [31:0] tile;
    int          rise;
    int          first_beat;
  } tile_read_t;

  typedef struct {
    int          row;
    logic [31:0] tile;
    int          first;
    int          accepted;
  } fair_accept_t;

  typedef struct {
    logic [31:0] tile;
    int          rise;
    logic [4:0]  id;
  } ar_event_t;

  typedef struct {
    bit          valid;
    logic [31:0] tile;
    int          beats;
    logic [15:0] rresp_error;
    logic [31:0] inject_mode;    // injection mode of each beat as written to staging,
    logic [31:0] inject_other;   // and the other one that it can be while a setting moves
    logic [15:0] unknown;        // beat of a tile that is not the expected one
    int          complete;
  } fill_t;

  typedef struct {
    logic [31:0] tile;
    int          bank;
    logic [15:0] mask;
    int          first;
    int          last;
  } multicast_t;

  typedef struct {
    logic [31:0] tile;
    int          presented;      // the request that allocated the entry
    int          window_low;     // the window in force at allocation, when a change
    int          window_high;    // of the settings leaves it open
  } allocation_t;

  typedef struct {
    logic [31:0] tile;
    int          rise;
  } rise_t;

  typedef struct {
    logic [31:0] tile;
    int          presented;
    int          first_beat;
  } live_entry_t;

  typedef struct {
    int          first;          // cycles in which the core may take the new window
    int          last;
    logic [7:0]  old_window;
    logic [7:0]  new_window;
  } window_change_t;

  typedef struct packed {
    logic [3:0]  row;
    logic [2:0]  count;          // 0 none, 1 to 3 recorded, 4 active
    logic [31:0] tile;           // the hold's tile, while active
  } hold_t;

  typedef struct packed {
    logic [15:0]     waiting;    // rows waiting for the turn
    logic [3:0]      pointer;
    logic            turn_valid;
    logic [3:0]      turn;
    logic [3:0]      last;       // row that last had the turn
    logic [2:0]      reading;    // reading of the turn rules (see crossbar_next)
    logic            yield;      // the next contest goes to the row with the turn
    logic [15:0]     refused;    // rows waiting at the bank
    hold_t           hold;       // after the bank's latest decision
    hold_t [3:0]     history;    // after the four decisions before it, oldest last
  } crossbar_state_t;

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    cycle = 0;
  int    serial_next = 1;
  int    check_from = 3;
  bit    trace = 1'b0;
  bit    started = 1'b0;
  bit    finished = 1'b0;
  int    fairness_per_row = 16;
  int    rst_history [64];
  int    reset_lag = 2;           // cycles from the reset pin to the logic: 2, or 0 in test mode
  bit    core_rst_rising = 1'b0;  // the core reset pin rises in the next cycle

  // ROW MODELS
  request_t   wish_queue   [ROWS][$];
  request_t   retry_queue  [ROWS][$];
  presented_t answer_queue [ROWS][$];
  accepted_t  accepted     [ROWS][$];
  delivered_t delivered    [ROWS][$];
  outcome_t   outcome_log  [$];
  request_t   driven       [ROWS];

  bit   row_enable        [ROWS];
  int   row_gap           [ROWS];    // cycles between two presentations
  bit   row_one_at_a_time [ROWS];    // next wish only once the last one is accepted
  int   row_last_present  [ROWS];
  int   row_retry_delay   [ROWS];
  int   row_source_permille [ROWS];
  int   row_outstanding_limit [ROWS];
  int   row_credit_mode   [ROWS];
  int   row_drain_permille [ROWS];
  bit   row_release       [ROWS];    // one credit pulse asked by the scenario
  bit   row_force_pulse   [ROWS];    // pulse although the credit is held
  int   row_buffer        [ROWS];
  bit   row_tile_complete [ROWS];
  int   row_walk_index    [ROWS];
  bit   junk_in_reset = 1'b0;

  // RANDOM TRAFFIC
  logic [31:0] source_pool [$];
  int    source_private_permille = 0;
  bit    source_walk = 1'b0;
  int    source_bank = -1;        // bank of fresh tiles, or -1 for any bank
  int    walk_tag_base = 0;
  int    fresh_tag = 0;
  int    fresh_set [BANKS];

  // CREDITS AS THE ROOT SEES THEM
  bit credit_held  [ROWS];
  int credit_cycle [ROWS];

  // TREE STREAM
  bit          stream_active = 1'b0;
  logic [31:0] stream_tile;
  logic [15:0] stream_mask;
  int          stream_beat;
  int          stream_bank;
  logic [1:0]  stream_slice [ROWS];
  fill_t       stream_fill;
  int          stream_ignore_until = 2;
  int          last_multicast_end = NONE;
  multicast_t  multicast_log [$];
  int          multicast_ends [BANKS][$];
  int          tree_idle_between = 0;

  // READS
  tile_read_t  tile_reads [logic [31:0]];
  ar_event_t   ar_log [$];
  fill_t       fills [32];
  fill_t       staged [BANKS][$];
  bit          prev_arvalid = 1'b0;
  bit          prev_arready = 1'b0;
  logic [39:0] prev_araddr = '0;
  logic [4:0]  prev_arid = '0;
  int          stray_beats = 0;

  // ENTRIES AND THEIR READS
  allocation_t    allocations [BANKS][$];   // entries whose read has not been seen yet
  live_entry_t    live_entries [BANKS][$];  // certain allocations until their multicast starts
  int             allocated_at [logic [31:0]];
  rise_t          rises [$];                // reads on AR, judged once their requests are answered
  window_change_t window_changes [BANKS][$];

  // ARBITRATION
  crossbar_state_t crossbar_states [BANKS][$];
  int     crossbar_overflows = 0;
  bit     crossbar_enable = 1'b0;     // follow the crossbar of every bank in this phase
  int     row_count = ROWS;       // loop bounds that Verilator does not unroll
  int     bank_count = BANKS;

  // SETTINGS AND COUNTERS AS THE BENCH EXPECTS THEM
  logic [135:0] ring_image = '0;
  logic [7:0]   window_now [BANKS];
  logic [1:0]   inject_mode_now [BANKS];
  logic [5:0]   inject_bit_now [BANKS];
  int           inject_unsure_from = NONE;
  int           inject_unsure_until = NONE;
  logic [1:0]   inject_mode_before [BANKS];
  int           corrected_expect [BANKS];
  int           uncorrectable_expect [BANKS];
  int           counter_slack [BANKS];
  int           axi_errors_expect = 0;
  int           axi_errors_slack = 0;
  realtime      settle_time = 0;
  bit           ring_busy_at_reset = 1'b0;

  // FIGURES
  int accept_latency_worst = 0;
  int credit_to_beat_worst = 0;
  int credit_probe_row = -1;
  int accepts_total = 0;
  int fairness_wait_worst = 0;
  int fairness_spread_wait_worst = 0;
  fair_accept_t fairness_accepts [$];
  int burst_first = NONE;
  int burst_last_accept = NONE;
  int burst_accepts = 0;
  int burst_retries = 0;
  int burst_again_retries = 0;
  int burst_tiles = 0;
  int burst_multicasts = 0;
  int burst_beat_first = NONE;
  int burst_beat_last = NONE;
  logic [31:0] burst_tile_set [logic [31:0]];
  int sustain_accepts = 0;

  // ERRORS
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= MOST_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RESET HISTORY
  function automatic bit rst_in(input int at);
    if (at < 0) return 1'b1;
    return rst_history[at & 63] != 0;
  endfunction

  function automatic bit rst_low_in(input int from, input int to);
    for (int at = from; at <= to; at++) begin
      if (!rst_in(at)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit fall_at(input int at);
    return rst_in(at - 1) && !rst_in(at);
  endfunction

  // A request may be lost when the core reset is low in any cycle from the reset lag
  // before it to 5 cycles after it.
  function automatic bit excused(input int presented);
    return rst_low_in(presented - reset_lag, presented + 5);
  endfunction

  // SLICES OF PACKED PORTS
  function automatic logic [31:0] slice_of(input logic [511:0] bus, input int row);
    return bus[32*row +: 32];
  endfunction

  function automatic logic [31:0] expected_slice(input logic [31:0] tile, input int beat, input logic [1:0] slice);
    logic [127:0] data;
    data = beat_data(tile, beat);
    return data[32*slice +: 32];
  endfunction

  // ==========================================================================
  // MONITOR
  // ==========================================================================

  function automatic bit row_waits_on(input int row, input logic [31:0] tile, input int presented);
    foreach (accepted[row][index]) begin
      if (accepted[row][index].tile == tile && accepted[row][index].cycle < presented) return 1'b1;
    end
    foreach (delivered[row][index]) begin
      if (delivered[row][index].tile == tile && delivered[row][index].cycle < presented &&
          delivered[row][index].first_beat > presented) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void log_outcome(input int row, input presented_t item, input int result);
    outcome_t entry;
    entry.row = row;
    entry.cycle = item.cycle;
    entry.tile = item.request.tile;
    entry.serial = item.request.serial;
    entry.result = result;
    outcome_log.push_back(entry);
  endfunction

  // A fetch slot is taken as freed when the last beat of a multicast from its bank
  // reaches the rows, which is at most 7 cycles after the bank freed it. Only frees
  // seen more than a round after the given cycle are counted, so none of them can
  // have been taken before that cycle.
  function automatic int free_seen_after(input int bank, input int from, input int count);
    int seen;
    seen = 0;
    foreach (multicast_ends[bank][index]) begin
      if (multicast_ends[bank][index] > from + ROUND) begin
        seen = seen + 1;
        if (seen == count) return multicast_ends[bank][index];
      end
    end
    return NONE;
  endfunction

  // Latest presentation that accepts a request first presented in cycle first, or NONE
  // while the frees that the bound needs have not been seen. A row reaches its bank
  // within two turns of every row and waits for at most 16 holds. Each of them takes
  // the first free seen after it settled, and the next settles one record time after
  // that free, because a passed hold is active only at its row's next refusal.
  function automatic int recorded_latest(input int first, input int rows, input bit in_step);
    int turns;
    int settled;
    int free;
    turns = in_step ? rows * ROUND : ROUND + 2 + rows * ROUND;
    settled = first + 2 + 2 * rows * ROUND + (HOLD_REFUSALS - 1) * turns;
    for (int index = 0; index < rows; index++) begin
      free = free_seen_after(0, settled + DECIDE, 1);
      if (free == NONE) return NONE;
      settled = free + hold_record_cycles - ROTATION + turns;
    end
    return settled - turns;
  endfunction

  function automatic void take_answer(input int row, input presented_t item, input bit retry);
    request_t   request;
    accepted_t  entry;
    logic [31:0] tile;
    int         wait_cycles;

    request = item.request;
    tile = request.tile;
    if (retry) begin
      log_outcome(row, item, RETRY);
      if (request.group == GROUP_BURST) burst_retries = burst_retries + 1;
      if (request.group == GROUP_BURST_AGAIN) burst_again_retries = burst_again_retries + 1;
      request.ready = cycle + 1 + row_retry_delay[row];
      retry_queue[row].push_back(request);
      return;
    end

    log_outcome(row, item, ACCEPT);
    accepts_total = accepts_total + 1;
    if (allocation_only(tile, item.cycle)) live_entries[bank_of(tile)].push_back('{tile: tile, presented: item.cycle, first_beat: NONE});
    note_acceptance(tile, item.cycle);
    if (row_waits_on(row, tile, item.cycle)) begin
      fail($sformatf("row %0d accepted for tile %h in cycle %0d while it already waits on that tile", row, tile, item.cycle));
    end
    if (tile_reads.exists(tile) && tile_reads[tile].rise <= item.cycle - 6 &&
        (tile_reads[tile].first_beat == NONE || tile_reads[tile].first_beat >= item.cycle)) begin
      fail($sformatf("row %0d accepted for tile %h in cycle %0d, although its read rose on AR in cycle %0d",
                     row, tile, item.cycle, tile_reads[tile].rise));
    end

    entry.tile = tile;
    entry.slice = request.slice;
    entry.cycle = item.cycle;
    entry.serial = request.serial;
    entry.group = request.group;
    entry.first_cycle = request.first_cycle;
    accepted[row].push_back(entry);

    if (request.group == GROUP_BURST) begin
      burst_accepts = burst_accepts + 1;
      if (burst_last_accept == NONE || item.cycle > burst_last_accept) burst_last_accept = item.cycle;
    end
    if (request.group == GROUP_SUSTAIN) sustain_accepts = sustain_accepts + 1;
    if (request.group == GROUP_FAIR) begin
      wait_cycles = item.cycle - request.first_cycle;
      if (wait_cycles > fairness_wait_worst) fairness_wait_worst = wait_cycles;
      fairness_accepts.push_back('{row: row, tile: tile, first: request.first_cycle, accepted: item.cycle});
    end
    if (request.group == GROUP_FAIR_SPREAD) begin
      wait_cycles = item.cycle - request.first_cycle;
      if (wait_cycles > fairness_spread_wait_worst) fairness_spread_wait_worst = wait_cycles;
      fairness_accepts.push_back('{row: row, tile: tile, first: request.first_cycle, accepted: item.cycle});
    end
  endfunction

  // The crossbar and the fairness hold of each bank are followed as a set of possible
  // states. The pointer, the last turn and the yield bit are unknown when the bench
  // starts to follow a bank in mid-run, two of the turn rules can be read two ways
  // (see crossbar_next), and the port does not tell a retry for cause waiting from a
  // refusal near the end of a multicast. A bank must only be taken up in mid-run
  // after a drain, because the hold and the rows waiting at the bank are then empty.
  localparam int HOLD_ACTIVE = 4;
  localparam int PASSED_COUNT = 3;

  localparam int WAIT_NO = 0;
  localparam int WAIT_YES = 1;
  localparam int WAIT_MAYBE = 2;

  function automatic int next_after(input int row, input logic [15:0] rows);
    for (int step = 1; step <= row_count; step++) begin
      if (rows[(row + step) % ROWS]) return (row + step) % ROWS;
    end
    return -1;
  endfunction

  function automatic void crossbar_restart(input int bank, input bit from_reset);
    crossbar_state_t state;
    crossbar_states[bank].delete();
    state = '0;
    for (int index = 0; index < 16 * row_count * row_count; index++) begin
      if (from_reset && index % (ROWS * ROWS) != 0) continue;
      if (from_reset && index >= 8 * ROWS * ROWS) continue;
      state.pointer = 4'(index % ROWS);
      state.last = 4'((index / ROWS) % ROWS);
      state.reading = 3'((index / (ROWS * ROWS)) % 8);
      state.yield = index >= 8 * ROWS * ROWS;
      crossbar_states[bank].push_back(state);
    end
  endfunction

  // Reading bit 0: a row with no turn takes it from the rows waiting after this
  // cycle's arbitration (1) or from those waiting during it (0). Bit 2, with bit 0
  // at 0: this cycle's winner is left out. Bit 1: the turn passes from its winner to
  // the rows waiting after this cycle's arbitration (0) or before it (1).
  function automatic void crossbar_next(inout crossbar_state_t state, input logic [15:0] asked, input int winner);
    logic [15:0] after;
    logic [15:0] source;
    int next;

    after = state.waiting;
    if (asked != 0) begin
      after = (state.waiting | asked) & ~(16'd1 << winner);
      state.pointer = 4'((winner + 1) % ROWS);
    end

    if (state.turn_valid && asked != 0 && winner == int'(state.turn)) begin
      source = state.reading[1] ? (state.waiting & ~(16'd1 << state.turn)) : after;
      next = next_after(int'(state.turn), source);
      if (next >= 0) begin
        state.turn = 4'(next);
        state.last = 4'(next);
      end else begin
        state.turn_valid = 1'b0;
        state.last = state.turn;
      end
    end else if (!state.turn_valid) begin
      if (state.reading[0]) source = after;
      else if (state.reading[2] && asked != 0) source = state.waiting & ~(16'd1 << winner);
      else source = state.waiting;
      next = next_after(int'(state.last), source);
      if (next >= 0) begin
        state.turn_valid = 1'b1;
        state.turn = 4'(next);
        state.last = 4'(next);
      end
    end
    state.waiting = after;
  endfunction

  // The hold passes to the next row after its own that waits at the bank, recorded
  // with a count of 3, or is released.
  function automatic void pass_hold(inout crossbar_state_t state);
    int next;
    next = next_after(int'(state.hold.row), state.refused & ~(16'd1 << state.hold.row));
    state.hold = '0;
    if (next >= 0) begin
      state.hold.row = 4'(next);
      state.hold.count = 3'(PASSED_COUNT);
    end
  endfunction

  // A refusal for cause issued, held, set full or slots full. Held never reaches the
  // count, because it is only given while the hold is active.
  function automatic void refuse(inout crossbar_state_t state, input int row, input logic [31:0] tile);
    state.refused[row] = 1'b1;
    if (state.hold.count == 0) begin
      state.hold.row = 4'(row);
      state.hold.count = 3'd1;
    end else if (int'(state.hold.row) == row && state.hold.count < HOLD_ACTIVE) begin
      state.hold.count = state.hold.count + 3'd1;
      if (state.hold.count == HOLD_ACTIVE) state.hold.tile = tile;
    end
  endfunction

  // One presentation cycle of one bank: asked holds the rows that named the bank,
  // accepted the row that the bank accepted (or -1). For each row, tiles gives its
  // tile, waits whether it already waits on that tile's live entry, and allocates
  // whether an acceptance of it can only be an allocation. Live is the number of
  // fetch slots that are surely taken when the bank decides.
  function automatic void crossbar_cycle(input int bank, input int presented, input logic [15:0] asked, input int accepted,
                                         input logic [31:0] tiles [ROWS], input int waits [ROWS], input bit allocates [ROWS],
                                         input int live);
    crossbar_state_t next_states [$];
    crossbar_state_t state;
    crossbar_state_t refusal;
    bit     seen [crossbar_state_t];
    hold_t  view;
    hold_t  prior;
    int     winner;
    string  predictions;

    if (crossbar_states[bank].size() == 0) crossbar_restart(bank, 1'b0);
    predictions = "";
    foreach (crossbar_states[bank][index]) begin
      state = crossbar_states[bank][index];

      // arbitration with the hold of four decisions ago, whose tile the crossbar
      // matches from the cycle after it saw the hold become active
      view = state.history[2];
      prior = state.history[3];
      state.history = {state.history[2:0], state.hold};
      winner = -1;
      if (asked != 0) begin
        if (view.count == HOLD_ACTIVE && prior.count == HOLD_ACTIVE && asked[view.row] && tiles[view.row] == view.tile) begin
          winner = int'(view.row);
          if (state.turn_valid && asked[state.turn] && state.turn != view.row) begin
            if (state.yield) winner = int'(state.turn);
            state.yield = !state.yield;
          end
        end else if (state.turn_valid && asked[state.turn]) begin
          winner = int'(state.turn);
        end else begin
          for (int step = 0; step < row_count && winner < 0; step++) begin
            if (asked[(int'(state.pointer) + step) % ROWS]) winner = (int'(state.pointer) + step) % ROWS;
          end
        end
        if (predictions.len() < 40) predictions = {predictions, $sformatf(" %0d", winner)};
        if (accepted >= 0 && winner != accepted) continue;
      end
      crossbar_next(state, asked, winner);
      if (asked == 0) begin
        next_states.push_back(state);
        continue;
      end

      // the bank's decision on the winner
      if (accepted >= 0) begin
        if (state.hold.count == HOLD_ACTIVE && allocates[winner] &&
            !(int'(state.hold.row) == winner && tiles[winner] == state.hold.tile) &&
            (set_of(tiles[winner]) == set_of(state.hold.tile) || live >= SLOTS - 1)) continue;
        state.refused[winner] = 1'b0;
        if (state.hold.count != 0 && int'(state.hold.row) == winner &&
            (state.hold.count != HOLD_ACTIVE || tiles[winner] == state.hold.tile)) pass_hold(state);
        next_states.push_back(state);
        continue;
      end
      if (waits[winner] != WAIT_YES) begin
        refusal = state;
        refuse(refusal, winner, tiles[winner]);
        next_states.push_back(refusal);
      end
      if (waits[winner] != WAIT_NO) next_states.push_back(state);
    end

    if (trace && asked != 0) $display("TRACE crossbar presented %0d bank %0d asked %h accepted %0d states %0d predicted%s",
                                      presented, bank, asked, accepted, crossbar_states[bank].size(), predictions);
    crossbar_states[bank].delete();
    foreach (next_states[index]) begin
      if (!seen.exists(next_states[index])) begin
        seen[next_states[index]] = 1'b1;
        crossbar_states[bank].push_back(next_states[index]);
      end
    end

    if (crossbar_states[bank].size() == 0) begin
      fail($sformatf("bank %0d answered rows %h presented in cycle %0d (row %0d accepted) against every possible state of its crossbar and hold, which give row%s",
                     bank, asked, presented, accepted, predictions));
      crossbar_restart(bank, 1'b0);
    end else if (crossbar_states[bank].size() > 8192) begin
      crossbar_overflows = crossbar_overflows + 1;
      crossbar_restart(bank, 1'b0);
    end
  endfunction

  // The hold of one bank as every state that is still possible gives it, for traces
  // and directed checks: -1 if the states disagree.
  function automatic int hold_row_of(input int bank, output int count);
    int row;
    row = -2;
    count = -1;
    foreach (crossbar_states[bank][index]) begin
      if (row == -2) begin
        row = crossbar_states[bank][index].hold.count == 0 ? -1 : int'(crossbar_states[bank][index].hold.row);
        count = int'(crossbar_states[bank][index].hold.count);
      end else if (count != int'(crossbar_states[bank][index].hold.count) ||
                   (count != 0 && row != int'(crossbar_states[bank][index].hold.row))) begin
        count = -1;
        return -1;
      end
    end
    return row;
  endfunction

  // Entries that the bench knows to be allocations, by requests presented before the
  // given cycle, whose multicast had not started by then. A slot is freed no earlier
  // than 8 cycles after the first beat reaches the rows, so these are all live when
  // the bank decides on the request of that cycle.
  function automatic int surely_live(input int bank, input int presented);
    int count;
    count = 0;
    foreach (live_entries[bank][index]) begin
      if (live_entries[bank][index].presented < presented &&
          (live_entries[bank][index].first_beat == NONE || live_entries[bank][index].first_beat >= presented)) count = count + 1;
    end
    return count;
  endfunction

  // A bank that is not followed is still stepped while nobody asks it, so that the
  // state known after a reset survives until the bench takes the bank up.
  function automatic void check_arbitration(input int presented, input logic [15:0] asked [BANKS], input logic [15:0] taken [BANKS],
                                            input logic [31:0] tiles [ROWS], input int waits [ROWS], input bit allocates [ROWS]);
    int winner;
    for (int bank = 0; bank < bank_count; bank++) begin
      while (live_entries[bank].size() > 0 && live_entries[bank][0].first_beat != NONE &&
             live_entries[bank][0].first_beat < presented - 2 * ROTATION) void'(live_entries[bank].pop_front());
      if ($countones(taken[bank]) > 1) begin
        fail($sformatf("bank %0d accepted rows %h from one cycle", bank, taken[bank]));
      end
      if (excused(presented)) begin
        crossbar_restart(bank, 1'b1);
        continue;
      end
      if (!crossbar_enable && asked[bank] != 0) begin
        crossbar_states[bank].delete();
        continue;
      end
      if (!crossbar_enable && crossbar_states[bank].size() == 0) continue;
      winner = -1;
      for (int row = 0; row < row_count; row++) begin
        if (taken[bank][row]) winner = row;
      end
      crossbar_cycle(bank, presented, asked[bank], winner, tiles, waits, allocates, surely_live(bank, presented));
    end
  endfunction

  // WINDOWS AND READS

  // The core takes a new window at some cycle from first to last.
  function automatic void note_window_change(input int bank, input int first, input int last, input logic [7:0] after);
    window_change_t change;
    change.first = first;
    change.last = last;
    change.old_window = window_now[bank];
    change.new_window = after;
    window_changes[bank].push_back(change);
    if (window_changes[bank].size() > 8) void'(window_changes[bank].pop_front());
  endfunction

  // The windows that can be in force in cycle at.
  function automatic void window_range(input int bank, input int at, output int low, output int high);
    int base;
    base = window_changes[bank].size() > 0 ? int'(window_changes[bank][0].old_window) : int'(window_now[bank]);
    foreach (window_changes[bank][index]) begin
      if (window_changes[bank][index].last < at) base = int'(window_changes[bank][index].new_window);
    end
    low = base;
    high = base;
    foreach (window_changes[bank][index]) begin
      if (window_changes[bank][index].first <= at && at <= window_changes[bank][index].last) begin
        low = low < int'(window_changes[bank][index].new_window) ? low : int'(window_changes[bank][index].new_window);
        high = high > int'(window_changes[bank][index].new_window) ? high : int'(window_changes[bank][index].new_window);
        low = low < int'(window_changes[bank][index].old_window) ? low : int'(window_changes[bank][index].old_window);
        high = high > int'(window_changes[bank][index].old_window) ? high : int'(window_changes[bank][index].old_window);
      end
    end
  endfunction

  // An accepted request allocates unless its tile has an entry whose read rose less
  // than 6 cycles before the request or has not risen yet.
  function automatic void note_acceptance(input logic [31:0] tile, input int presented);
    allocation_t entry;
    int          bank;
    if (allocated_at.exists(tile)) begin
      if (!tile_reads.exists(tile) || tile_reads[tile].rise < allocated_at[tile] || tile_reads[tile].rise > presented - 6) return;
    end
    bank = bank_of(tile);
    entry.tile = tile;
    entry.presented = presented;
    window_range(bank, presented + 3, entry.window_low, entry.window_high);
    allocations[bank].push_back(entry);
    allocated_at[tile] = presented;
  endfunction

  // A read is judged 8 cycles after it rose on AR, when the answers to every request
  // that it could belong to have been seen. It must follow its allocation by at least
  // W + 4 cycles, and no older entry of its bank that was due as early may still wait.
  function automatic void judge_reads();
    rise_t       read;
    allocation_t mine;
    int          bank;
    int          found;
    while (rises.size() > 0 && rises[0].rise + 8 <= cycle) begin
      read = rises.pop_front();
      bank = bank_of(read.tile);
      found = -1;
      foreach (allocations[bank][index]) begin
        if (found < 0 && allocations[bank][index].tile == read.tile && allocations[bank][index].presented <= read.rise - 4) found = index;
      end
      if (found < 0) begin
        fail($sformatf("read of tile %h rose on AR in cycle %0d with no accepted request for it", read.tile, read.rise));
        continue;
      end
      mine = allocations[bank][found];
      allocations[bank].delete(found);
      if (read.rise - mine.presented < mine.window_low + 4) begin
        fail($sformatf("tile %h allocated by the request of cycle %0d read in cycle %0d, earlier than the window %0d allows",
                       read.tile, mine.presented, read.rise, mine.window_low));
      end
      foreach (allocations[bank][index]) begin
        if (allocations[bank][index].presented < mine.presented &&
            allocations[bank][index].presented + allocations[bank][index].window_high <= mine.presented + mine.window_low) begin
          fail($sformatf("bank %0d read tile %h (allocated in cycle %0d) in cycle %0d before tile %h, allocated in cycle %0d and due as early",
                         bank, read.tile, mine.presented, read.rise, allocations[bank][index].tile, allocations[bank][index].presented));
        end
      end
    end
  endfunction

  // A row waits on a tile from its acceptance until the entry's last beat is read from
  // staging, about 9 cycles after the first beat reaches the row. Near that end the
  // bench cannot tell a retry for cause waiting from a refusal.
  function automatic int wait_class(input int row, input logic [31:0] tile, input int presented);
    foreach (accepted[row][index]) begin
      if (accepted[row][index].tile == tile && accepted[row][index].cycle < presented) return WAIT_YES;
    end
    foreach (delivered[row][index]) begin
      if (delivered[row][index].tile == tile && delivered[row][index].cycle < presented) begin
        if (delivered[row][index].first_beat > presented) return WAIT_YES;
        if (delivered[row][index].first_beat + 12 >= presented) return WAIT_MAYBE;
      end
    end
    return WAIT_NO;
  endfunction

  // An acceptance can only be an allocation when no entry of the tile can still take a merge.
  function automatic bit allocation_only(input logic [31:0] tile, input int presented);
    if (!allocated_at.exists(tile) || allocated_at[tile] >= presented) return 1'b1;
    if (!tile_reads.exists(tile) || tile_reads[tile].rise < allocated_at[tile]) return 1'b0;
    return tile_reads[tile].rise <= presented - 6;
  endfunction

  function automatic void monitor_answers();
    int          n;
    presented_t  item;
    bit          window_open;
    logic [15:0] asked [BANKS];
    logic [15:0] taken [BANKS];
    logic [31:0] tiles [ROWS];
    int          waits [ROWS];
    bit          allocates [ROWS];
    int          bank;
    int          latency;

    n = cycle;
    window_open = (reset_lag >= 2 && fall_at(n - 2)) || (reset_lag >= 1 && fall_at(n - 1));
    for (int index = 0; index < BANKS; index++) begin
      asked[index] = '0;
      taken[index] = '0;
    end
    for (int row = 0; row < ROWS; row++) begin
      tiles[row] = '0;
      waits[row] = WAIT_NO;
      allocates[row] = 1'b0;
    end

    for (int row = 0; row < ROWS; row++) begin
      // presentations of this cycle
      if (leaf_req_valid[row]) begin
        item.request = driven[row];
        item.request.tile = slice_of(leaf_req_tile, row);
        item.request.slice = leaf_req_slice[2*row +: 2];
        item.cycle = n;
        item.missed = 1'b0;
        answer_queue[row].push_back(item);
      end

      // requests past the latest answer
      while (answer_queue[row].size() > 0 && answer_queue[row][0].cycle < n - 8) begin
        item = answer_queue[row].pop_front();
        if (!item.missed && !excused(item.cycle)) begin
          fail($sformatf("row %0d: request of cycle %0d for tile %h was never answered", row, item.cycle, item.request.tile));
        end
        log_outcome(row, item, LOST);
      end

      if (n < check_from) continue;

      if (leaf_ack_valid[row]) begin
        if (answer_queue[row].size() == 0 || answer_queue[row][0].cycle > n - 6) begin
          fail($sformatf("row %0d: answer with no request 6 cycles earlier", row));
        end else begin
          item = answer_queue[row].pop_front();
          latency = n - item.cycle;
          if (excused(item.cycle)) begin
            if (!(latency == 6 && window_open)) begin
              fail($sformatf("row %0d: request of cycle %0d answered although a reset took it", row, item.cycle));
            end
            log_outcome(row, item, LOST);
          end else begin
            if (latency != 6) fail($sformatf("row %0d: request of cycle %0d answered after %0d cycles", row, item.cycle, latency));
            if (bank_of(item.request.tile) == 3 && latency > accept_latency_worst) accept_latency_worst = latency;
            bank = bank_of(item.request.tile);
            if (latency == 6) begin
              asked[bank][row] = 1'b1;
              taken[bank][row] = !leaf_ack_retry[row];
              tiles[row] = item.request.tile;
              waits[row] = wait_class(row, item.request.tile, item.cycle);
              allocates[row] = allocation_only(item.request.tile, item.cycle);
            end
            take_answer(row, item, leaf_ack_retry[row]);
          end
        end
      end else if (answer_queue[row].size() > 0 && answer_queue[row][0].cycle == n - 6) begin
        if (excused(n - 6)) begin
          item = answer_queue[row].pop_front();
          log_outcome(row, item, LOST);
        end else if (!answer_queue[row][0].missed) begin
          fail($sformatf("row %0d: no answer 6 cycles after the request of cycle %0d", row, n - 6));
          answer_queue[row][0].missed = 1'b1;
        end
      end
    end
    if (n >= check_from) check_arbitration(n - 6, asked, taken, tiles, waits, allocates);
  endfunction

  function automatic void monitor_credits();
    for (int row = 0; row < ROWS; row++) begin
      if (leaf_credit[row] && !rst_low_in(cycle - reset_lag - 1, cycle) && !credit_held[row]) begin
        credit_held[row] = 1'b1;
        credit_cycle[row] = cycle;
      end
    end
  endfunction

  function automatic void start_multicast(input logic [15:0] mask);
    logic [31:0] tile;
    int          found;
    bit          first_row;
    multicast_t  entry;

    tile = '0;
    first_row = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      if (!mask[row]) continue;
      if (first_row) tile = slice_of(leaf_rsp_tile, row);
      else if (slice_of(leaf_rsp_tile, row) != tile) begin
        fail($sformatf("rows %h start tiles %h and %h in one cycle", mask, tile, slice_of(leaf_rsp_tile, row)));
      end
      first_row = 1'b0;
    end

    stream_active = 1'b1;
    stream_tile = tile;
    stream_mask = mask;
    stream_beat = 0;
    stream_bank = bank_of(tile);
    if (last_multicast_end != NONE && cycle - last_multicast_end - 1 > 0) tree_idle_between = tree_idle_between + 1;

    // staging order and the read behind it
    if (staged[stream_bank].size() == 0) begin
      fail($sformatf("tile %h multicast with no completed read in bank %0d", tile, stream_bank));
      stream_fill = '{default: 0};
      stream_fill.unknown = '1;
    end else begin
      stream_fill = staged[stream_bank].pop_front();
      if (stream_fill.tile != tile) begin
        fail($sformatf("bank %0d multicast tile %h ahead of tile %h, which was staged first", stream_bank, tile, stream_fill.tile));
        stream_fill.unknown = '1;
        stream_fill.rresp_error = '0;
      end
    end
    foreach (live_entries[stream_bank][index]) begin
      if (live_entries[stream_bank][index].tile == tile && live_entries[stream_bank][index].first_beat == NONE) begin
        live_entries[stream_bank][index].first_beat = cycle;
        break;
      end
    end
    if (tile_reads.exists(tile)) begin
      if (tile_reads[tile].first_beat == NONE) tile_reads[tile].first_beat = cycle;
    end else begin
      fail($sformatf("tile %h multicast with no read on AR", tile));
    end

    // rows of the multicast
    for (int row = 0; row < ROWS; row++) begin
      delivered_t done;
      if (!mask[row]) continue;
      found = -1;
      foreach (accepted[row][index]) begin
        if (found < 0 && accepted[row][index].tile == tile) found = index;
      end
      if (found < 0) begin
        fail($sformatf("row %0d received tile %h without an accepted request", row, tile));
        stream_slice[row] = 2'd0;
      end else begin
        stream_slice[row] = accepted[row][found].slice;
        done.tile = tile;
        done.cycle = accepted[row][found].cycle;
        done.first_beat = cycle;
        delivered[row].push_back(done);
        if (delivered[row].size() > 8) void'(delivered[row].pop_front());
        accepted[row].delete(found);
      end

      if (!credit_held[row]) begin
        fail($sformatf("row %0d received tile %h without a credit", row, tile));
      end else if (credit_cycle[row] != NONE && cycle < credit_cycle[row] + 9) begin
        fail($sformatf("row %0d received tile %h %0d cycles after its credit", row, tile, cycle - credit_cycle[row]));
      end
      if (credit_probe_row == row && credit_cycle[row] != NONE) begin
        if (stream_bank == 3 && cycle - credit_cycle[row] > credit_to_beat_worst) credit_to_beat_worst = cycle - credit_cycle[row];
        if (cycle - credit_cycle[row] > 12) begin
          fail($sformatf("row %0d: first beat %0d cycles after the credit, bound 12", row, cycle - credit_cycle[row]));
        end
        credit_probe_row = -1;
      end
      credit_held[row] = 1'b0;
      row_tile_complete[row] = 1'b0;
    end

    // every accepted request for the tile rides on this multicast
    for (int row = 0; row < ROWS; row++) begin
      foreach (accepted[row][index]) begin
        if (accepted[row][index].tile == tile) begin
          fail($sformatf("row %0d accepted for tile %h in cycle %0d is missing from its multicast",
                         row, tile, accepted[row][index].cycle));
        end
      end
    end

    if (burst_tile_set.exists(tile)) begin
      burst_multicasts = burst_multicasts + 1;
      if (burst_beat_first == NONE) burst_beat_first = cycle;
    end

    entry.tile = tile;
    entry.bank = stream_bank;
    entry.mask = mask;
    entry.first = cycle;
    entry.last = NONE;
    multicast_log.push_back(entry);
  endfunction

  function automatic bit single_injection(input logic [1:0] mode);
    return mode == 2'd1 || mode == 2'd3;
  endfunction

  // The error flag tells a double error from the other setting of a beat written while
  // the setting moved, so the counters stay exact unless no injection and a single one
  // are both possible.
  function automatic void check_beat();
    logic [31:0] expected;
    logic [1:0]  mode;
    logic [1:0]  other;
    bit          rresp;
    bit          seen_flag;
    bit          flag;
    bit          double;
    bit          check_data;
    int          first_row;

    mode = stream_fill.inject_mode[2*stream_beat +: 2];
    other = stream_fill.inject_other[2*stream_beat +: 2];
    rresp = stream_fill.rresp_error[stream_beat];
    first_row = -1;
    for (int row = ROWS - 1; row >= 0; row--) if (stream_mask[row]) first_row = row;
    seen_flag = leaf_rsp_error[first_row];

    // expected flag and counters
    if (stream_fill.unknown[stream_beat]) begin
      counter_slack[stream_bank] = counter_slack[stream_bank] + 1;
    end else if (rresp) begin
      flag = 1'b1;
      double = mode == 2'd2 && other == 2'd2;
      check_data = mode != 2'd2 && other != 2'd2;
      if (double) uncorrectable_expect[stream_bank] = uncorrectable_expect[stream_bank] + 1;
      else if (single_injection(mode) && single_injection(other)) corrected_expect[stream_bank] = corrected_expect[stream_bank] + 1;
      else if (mode != other) counter_slack[stream_bank] = counter_slack[stream_bank] + 1;
    end else begin
      double = seen_flag && (mode == 2'd2 || other == 2'd2);
      if (mode == 2'd2 && other == 2'd2) double = 1'b1;
      flag = double;
      check_data = !double;
      if (double) begin
        uncorrectable_expect[stream_bank] = uncorrectable_expect[stream_bank] + 1;
      end else begin
        if (mode == 2'd2) mode = other;
        if (other == 2'd2) other = mode;
        if (single_injection(mode) && single_injection(other)) corrected_expect[stream_bank] = corrected_expect[stream_bank] + 1;
        else if (mode != other) counter_slack[stream_bank] = counter_slack[stream_bank] + 1;
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      if (!stream_mask[row]) continue;
      if (slice_of(leaf_rsp_tile, row) != stream_tile) begin
        fail($sformatf("row %0d beat %0d carries tile %h, expected %h", row, stream_beat, slice_of(leaf_rsp_tile, row), stream_tile));
      end
      if (leaf_rsp_last[row] != (stream_beat == BEATS - 1)) begin
        fail($sformatf("row %0d: last flag %0d on beat %0d of tile %h", row, leaf_rsp_last[row], stream_beat, stream_tile));
      end
      if (!stream_fill.unknown[stream_beat]) begin
        if (leaf_rsp_error[row] != flag) begin
          fail($sformatf("row %0d: error flag %0d on beat %0d of tile %h, expected %0d", row, leaf_rsp_error[row], stream_beat, stream_tile, flag));
        end
        if (check_data) begin
          expected = expected_slice(stream_tile, stream_beat, stream_slice[row]);
          if (slice_of(leaf_rsp_data, row) != expected) begin
            fail($sformatf("row %0d: beat %0d of tile %h slice %0d is %h, expected %h",
                           row, stream_beat, stream_tile, stream_slice[row], slice_of(leaf_rsp_data, row), expected));
          end
        end
      end
      if (row_buffer[row] >= BEATS) fail($sformatf("row %0d: beat %0d of tile %h arrived with its buffer full", row, stream_beat, stream_tile));
      row_buffer[row] = row_buffer[row] + 1;
      if (stream_beat == BEATS - 1) row_tile_complete[row] = 1'b1;
    end

    stream_beat = stream_beat + 1;
    if (stream_beat == BEATS) begin
      stream_active = 1'b0;
      last_multicast_end = cycle;
      multicast_ends[stream_bank].push_back(cycle);
      if (multicast_log.size() > 0) multicast_log[multicast_log.size() - 1].last = cycle;
      if (burst_tile_set.exists(stream_tile)) burst_beat_last = cycle;
    end
  endfunction

  function automatic void monitor_responses();
    logic [15:0] valid;
    valid = leaf_rsp_valid;
    if (cycle <= stream_ignore_until) return;
    if (stream_active) begin
      if (valid != stream_mask) begin
        fail($sformatf("beat %0d of tile %h reached rows %h, expected rows %h", stream_beat, stream_tile, valid, stream_mask));
        stream_active = 1'b0;
        return;
      end
      check_beat();
    end else if (valid != 0) begin
      start_multicast(valid);
      check_beat();
    end
  endfunction

  // Beats written to staging while an injection setting moves may carry either setting.
  function automatic void mark_fill_beat(inout fill_t fill, input int bank, input int beat);
    bit unsure;
    unsure = cycle >= inject_unsure_from && cycle <= inject_unsure_until;
    fill.inject_mode[2*beat +: 2] = inject_mode_now[bank];
    fill.inject_other[2*beat +: 2] = unsure ? inject_mode_before[bank] : inject_mode_now[bank];
  endfunction

  function automatic void monitor_axi();
    int          n;
    bit          live;
    logic [31:0] tile;
    ar_event_t   event_entry;
    int          bank;

    n = cycle;
    live = !rst_low_in(n - reset_lag - 1, n);

    if (n >= check_from) begin
      // read address
      if (axi_arlen != 8'd15 || axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
        fail($sformatf("AR constants are len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
      end
      if (axi_arvalid) begin
        if (axi_araddr[7:0] != 8'h00) fail($sformatf("araddr %h is not tile aligned", axi_araddr));
        if (axi_arid[4:3] != axi_araddr[9:8]) fail($sformatf("arid %h does not name the bank of tile %h", axi_arid, axi_araddr[39:8]));
        if (!rst_in(n - reset_lag - 1)) fail("arvalid high while the core is in reset");
      end
      if (prev_arvalid && !prev_arready && !rst_low_in(n - reset_lag - 1, n)) begin
        if (!axi_arvalid || axi_araddr != prev_araddr || axi_arid != prev_arid) begin
          fail($sformatf("AR for tile %h changed before arready", prev_araddr[39:8]));
        end
      end

      // read data ready
      if (!rst_low_in(n - reset_lag - 1, n) && !axi_rready) fail("rready low outside reset");
      if (!rst_in(n - reset_lag - 1) && axi_rready) fail("rready high while the core is in reset");
    end

    if (trace && axi_arvalid && !(prev_arvalid && !prev_arready)) $display("TRACE %0d AR rise id %h tile %h", n, axi_arid, axi_araddr[39:8]);
    if (trace && axi_arvalid && axi_arready) $display("TRACE %0d AR id %h tile %h", n, axi_arid, axi_araddr[39:8]);
    if (trace && axi_rvalid && axi_rready) $display("TRACE %0d R id %h resp %0d last %0d%s", n, axi_rid, axi_rresp, axi_rlast,
                                                    fills[axi_rid].valid ? "" : " stray");
    if (live && n >= check_from) begin
      if (axi_arvalid && !(prev_arvalid && !prev_arready)) begin
        tile = axi_araddr[39:8];
        if (tile_reads.exists(tile) && tile_reads[tile].first_beat == NONE) begin
          fail($sformatf("second read of tile %h while its read of cycle %0d has no multicast yet", tile, tile_reads[tile].rise));
        end
        tile_reads[tile] = '{tile: tile, rise: n, first_beat: NONE};
        rises.push_back('{tile: tile, rise: n});
        event_entry.tile = tile;
        event_entry.rise = n;
        event_entry.id = axi_arid;
        ar_log.push_back(event_entry);
      end
      if (axi_arvalid && axi_arready) begin
        if (fills[axi_arid].valid) fail($sformatf("arid %h issued again while its read is outstanding", axi_arid));
        fills[axi_arid] = '{default: 0};
        fills[axi_arid].valid = 1'b1;
        fills[axi_arid].tile = axi_araddr[39:8];
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'd0) axi_errors_expect = axi_errors_expect + 1;
        if (fills[axi_rid].valid) begin
          bank = int'(axi_rid[4:3]);
          fills[axi_rid].rresp_error[fills[axi_rid].beats] = (axi_rresp != 2'd0);
          mark_fill_beat(fills[axi_rid], bank, fills[axi_rid].beats);
          fills[axi_rid].beats = fills[axi_rid].beats + 1;
          if (fills[axi_rid].beats == BEATS) begin
            fills[axi_rid].complete = n;
            staged[bank].push_back(fills[axi_rid]);
            fills[axi_rid].valid = 1'b0;
          end
        end else begin
          stray_beats = stray_beats + 1;
        end
      end
    end else if (axi_rvalid && axi_rready && axi_rresp != 2'd0) begin
      axi_errors_slack = axi_errors_slack + 1;
    end

    prev_arvalid = axi_arvalid;
    prev_arready = axi_arready;
    prev_araddr = axi_araddr;
    prev_arid = axi_arid;
  endfunction

  // Everything in flight is cut off when the core reset falls.
  function automatic void flush_for_reset();
    for (int row = 0; row < ROWS; row++) begin
      accepted[row].delete();
      delivered[row].delete();
      retry_queue[row].delete();
      wish_queue[row].delete();
      credit_held[row] = 1'b1;
      credit_cycle[row] = NONE;
      row_buffer[row] = 0;
      row_tile_complete[row] = 1'b1;
    end
    if (stream_active) counter_slack[stream_bank] = counter_slack[stream_bank] + BEATS;
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (staged[bank][index]) counter_slack[bank] = counter_slack[bank] + BEATS;
      staged[bank].delete();
    end
    for (int id = 0; id < 32; id++) fills[id].valid = 1'b0;
    tile_reads.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      allocations[bank].delete();
      live_entries[bank].delete();
    end
    allocated_at.delete();
    rises.delete();
    stream_active = 1'b0;
    stream_ignore_until = cycle + reset_lag;
    last_multicast_end = NONE;
    credit_probe_row = -1;

    // in test mode the core reset also clears the core's copy of the settings and the
    // ring counters, while the ring cells keep their values
    if (test_mode) begin
      inject_unsure_from = cycle - 1;
      inject_unsure_until = cycle + 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        note_window_change(bank, cycle - 1, cycle + 1, 8'd16);
        inject_mode_before[bank] = inject_mode_now[bank];
        window_now[bank] = 8'd16;
        inject_mode_now[bank] = 2'd0;
        inject_bit_now[bank] = 6'd0;
        corrected_expect[bank] = 0;
        uncorrectable_expect[bank] = 0;
        counter_slack[bank] = 0;
      end
      axi_errors_expect = 0;
      axi_errors_slack = 0;
    end
  endfunction

  function automatic void monitor_cycle();
    rst_history[cycle & 63] = core_rst_n;
    monitor_answers();
    monitor_credits();
    monitor_responses();
    monitor_axi();
    judge_reads();
    if (fall_at(cycle)) flush_for_reset();
  endfunction

  // ==========================================================================
  // ROW MODELS
  // ==========================================================================

  function automatic bit row_has_tile(input int row, input logic [31:0] tile);
    foreach (answer_queue[row][index]) if (answer_queue[row][index].request.tile == tile) return 1'b1;
    foreach (retry_queue[row][index]) if (retry_queue[row][index].tile == tile) return 1'b1;
    foreach (wish_queue[row][index]) if (wish_queue[row][index].tile == tile) return 1'b1;
    foreach (accepted[row][index]) if (accepted[row][index].tile == tile) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int row_outstanding(input int row);
    return answer_queue[row].size() + retry_queue[row].size() + accepted[row].size();
  endfunction

  function automatic logic [31:0] fresh_tile(input int bank);
    logic [31:0] tile;
    fresh_tag = fresh_tag + 1;
    fresh_set[bank] = (fresh_set[bank] + 1) % 128;
    tile = make_tile(23'(fresh_tag), 7'(fresh_set[bank]), 2'(bank));
    return tile;
  endfunction

  function automatic logic [31:0] walk_tile(input int group, input int index);
    int bank;
    int set;
    bank = (index + group) % BANKS;
    set = (index / BANKS + 23 * group) % 128;
    return make_tile(23'(walk_tag_base + 4096 * group + index / 512), 7'(set), 2'(bank));
  endfunction

  function automatic request_t new_request(input logic [31:0] tile, input logic [1:0] slice, input int group);
    request_t request;
    request.tile = tile;
    request.slice = slice;
    request.serial = serial_next;
    request.group = group;
    request.first_cycle = NONE;
    request.ready = 0;
    serial_next = serial_next + 1;
    return request;
  endfunction

  function automatic bit generate_request(input int row, output request_t request);
    logic [31:0] tile;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (source_walk && $urandom_range(99, 0) < 75) begin
        tile = walk_tile(row / 4, row_walk_index[row]);
      end else if (source_pool.size() > 0 && $urandom_range(999, 0) >= source_private_permille) begin
        tile = source_pool[$urandom_range(source_pool.size() - 1, 0)];
      end else begin
        tile = fresh_tile(source_bank >= 0 ? source_bank : $urandom_range(BANKS - 1, 0));
      end
      if (!row_has_tile(row, tile)) begin
        if (source_walk && tile == walk_tile(row / 4, row_walk_index[row])) row_walk_index[row] = row_walk_index[row] + 1;
        request = new_request(tile, 2'($urandom_range(3, 0)), source_walk ? GROUP_SUSTAIN : GROUP_NONE);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void engine_cycle();
    request_t    request;
    bit          present;
    logic [15:0] valid;
    logic [15:0] credit;
    int          next;

    next = cycle + 1;
    valid = '0;
    credit = '0;

    for (int row = 0; row < ROWS; row++) begin
      // buffer drain
      if (row_buffer[row] > 0) begin
        if (row_credit_mode[row] != CREDIT_STALL || $urandom_range(999, 0) < row_drain_permille[row]) begin
          row_buffer[row] = row_buffer[row] - 1;
        end
      end

      // credits
      if (core_rst_n) begin
        case (row_credit_mode[row])
          CREDIT_EAGER: credit[row] = !credit_held[row];
          CREDIT_STALL: credit[row] = !credit_held[row] && row_tile_complete[row] && row_buffer[row] == 0;
          default:      credit[row] = 1'b0;
        endcase
        if (row_release[row]) begin
          credit[row] = credit[row] || !credit_held[row];
          row_release[row] = 1'b0;
        end
        if (row_force_pulse[row]) begin
          credit[row] = 1'b1;
          row_force_pulse[row] = 1'b0;
        end
      end else if (junk_in_reset) begin
        credit[row] = ($urandom_range(9, 0) == 0);
      end

      // requests
      present = 1'b0;
      if (!core_rst_n && !core_rst_rising) begin
        if (junk_in_reset && $urandom_range(3, 0) == 0) begin
          request = new_request(fresh_tile($urandom_range(BANKS - 1, 0)), 2'($urandom_range(3, 0)), GROUP_NONE);
          present = 1'b1;
        end
      end else if (row_enable[row] && next - row_last_present[row] >= row_gap[row]) begin
        if (wish_queue[row].size() > 0 &&
            !(row_one_at_a_time[row] && (answer_queue[row].size() > 0 || retry_queue[row].size() > 0))) begin
          request = wish_queue[row].pop_front();
          present = 1'b1;
        end else if (retry_queue[row].size() > 0 && retry_queue[row][0].ready <= next) begin
          request = retry_queue[row].pop_front();
          present = 1'b1;
        end else if (row_source_permille[row] > 0 && row_outstanding(row) < row_outstanding_limit[row] &&
                     $urandom_range(999, 0) < row_source_permille[row]) begin
          present = generate_request(row, request);
        end
      end

      if (present) begin
        if (request.first_cycle == NONE) request.first_cycle = next;
        driven[row] = request;
        valid[row] = 1'b1;
        row_last_present[row] = next;
        leaf_req_tile[32*row +: 32] <= request.tile;
        leaf_req_slice[2*row +: 2] <= request.slice;
      end
    end

    leaf_req_valid <= valid;
    leaf_credit <= credit;
  endfunction

  always @(posedge core_clk) begin
    monitor_cycle();
    engine_cycle();
    cycle = cycle + 1;
  end

  // ==========================================================================
  // SCENARIO HELPERS
  // ==========================================================================

  task automatic step(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void set_rows(input int credit_mode, input int source_permille);
    for (int row = 0; row < ROWS; row++) begin
      row_enable[row] = 1'b1;
      row_gap[row] = 1;
      row_one_at_a_time[row] = 1'b0;
      row_retry_delay[row] = 0;
      row_credit_mode[row] = credit_mode;
      row_drain_permille[row] = 300;
      row_source_permille[row] = source_permille;
      row_outstanding_limit[row] = 4;
    end
  endfunction

  function automatic void set_fabric(input int ready, input int latency_min, input int latency_max, input int gap,
                                     input bit interleave, input int error, input int stray);
    fabric_ready_permille = ready;
    fabric_latency_min = latency_min;
    fabric_latency_max = latency_max;
    fabric_gap_permille = gap;
    fabric_interleave = interleave;
    fabric_error_permille = error;
    fabric_stray_permille = stray;
  endfunction

  // Pushed at a falling edge, the request is presented in the next cycle.
  function automatic int present(input int row, input logic [31:0] tile, input logic [1:0] slice = 2'd0, input int group = GROUP_NONE);
    request_t request;
    request = new_request(tile, slice, group);
    wish_queue[row].push_back(request);
    return cycle + 1;
  endfunction

  function automatic int outcome_of(input int row, input int presented);
    for (int index = outcome_log.size() - 1; index >= 0; index--) begin
      if (outcome_log[index].row == row && outcome_log[index].cycle == presented) return outcome_log[index].result;
      if (outcome_log[index].cycle < presented - 16) break;
    end
    return 0;
  endfunction

  task automatic expect_outcome(input int row, input int presented, input int expected, input string what);
    int result;
    while (cycle <= presented + 7) step();
    result = outcome_of(row, presented);
    if (result != expected) begin
      fail($sformatf("%s: row %0d request of cycle %0d was %s, expected %s", what, row, presented,
                     result == ACCEPT ? "accepted" : result == RETRY ? "retried" : result == LOST ? "lost" : "not presented",
                     expected == ACCEPT ? "accept" : "retry"));
    end
  endtask

  // The cycle in which the request for the tile was finally accepted, or NONE.
  function automatic int accepted_at(input int row, input logic [31:0] tile, input int after);
    foreach (outcome_log[index]) begin
      if (outcome_log[index].row == row && outcome_log[index].tile == tile && outcome_log[index].cycle >= after &&
          outcome_log[index].result == ACCEPT) return outcome_log[index].cycle;
    end
    return NONE;
  endfunction

  task automatic wait_accepted(input int row, input logic [31:0] tile, input int after, output int at, input int limit_cycles = 4000);
    int limit;
    limit = cycle + limit_cycles;
    at = accepted_at(row, tile, after);
    while (at == NONE && cycle < limit) begin
      step();
      at = accepted_at(row, tile, after);
    end
    if (at == NONE) fail($sformatf("row %0d: tile %h not accepted", row, tile));
  endtask

  function automatic int read_rise(input logic [31:0] tile, input int after);
    foreach (ar_log[index]) begin
      if (ar_log[index].tile == tile && ar_log[index].rise >= after) return ar_log[index].rise;
    end
    return NONE;
  endfunction

  task automatic wait_read(input logic [31:0] tile, input int after, input int limit_cycles, output int rise);
    int limit;
    limit = cycle + limit_cycles;
    rise = read_rise(tile, after);
    while (rise == NONE && cycle < limit) begin
      step();
      rise = read_rise(tile, after);
    end
    if (rise == NONE) fail($sformatf("no read of tile %h within %0d cycles", tile, limit_cycles));
  endtask

  task automatic expect_read_delay(input logic [31:0] tile, input int presented, input int window, input string what);
    int rise;
    wait_read(tile, presented, window + 100, rise);
    if (rise != NONE && (rise - presented < window + 4 || rise - presented > window + 8)) begin
      fail($sformatf("%s: tile %h requested in cycle %0d read in cycle %0d, %0d cycles for window %0d (expected %0d to %0d)",
                     what, tile, presented, rise, rise - presented, window, window + 4, window + 8));
    end
  endtask

  function automatic int multicast_start(input logic [31:0] tile, input int after);
    foreach (multicast_log[index]) begin
      if (multicast_log[index].tile == tile && multicast_log[index].first >= after) return multicast_log[index].first;
    end
    return NONE;
  endfunction

  function automatic int multicast_finish(input logic [31:0] tile, input int after);
    foreach (multicast_log[index]) begin
      if (multicast_log[index].tile == tile && multicast_log[index].first >= after) return multicast_log[index].last;
    end
    return NONE;
  endfunction

  // Multicasts of the bank whose first beat came after cycle from and before cycle to.
  function automatic int multicasts_between(input int bank, input int from, input int to);
    int count;
    count = 0;
    foreach (multicast_log[index]) begin
      if (multicast_log[index].bank == bank && multicast_log[index].first > from && multicast_log[index].first < to) count = count + 1;
    end
    return count;
  endfunction

  task automatic wait_multicast_end(input logic [31:0] tile, input int after, output int last);
    int limit;
    limit = cycle + 4000;
    last = multicast_finish(tile, after);
    while ((last == NONE || last >= cycle) && cycle < limit) begin
      step();
      last = multicast_finish(tile, after);
    end
    if (last == NONE) fail($sformatf("tile %h never finished its multicast", tile));
  endtask

  function automatic bit is_staged(input logic [31:0] tile);
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (staged[bank][index]) if (staged[bank][index].tile == tile) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_staged(input logic [31:0] tile);
    int limit;
    limit = cycle + 3000;
    while (!is_staged(tile) && cycle < limit) step();
    if (!is_staged(tile)) fail($sformatf("tile %h never completed its read", tile));
  endtask

  function automatic bit quiet();
    for (int row = 0; row < ROWS; row++) begin
      if (wish_queue[row].size() || retry_queue[row].size() || answer_queue[row].size() || accepted[row].size()) return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) if (staged[bank].size()) return 1'b0;
    for (int id = 0; id < 32; id++) if (fills[id].valid) return 1'b0;
    return !stream_active && fabric_outstanding == 0 && !axi_arvalid;
  endfunction

  // Traffic sources stop, every held credit is returned, and the bench waits until
  // every accepted request has been delivered.
  task automatic drain(input int limit_cycles = 6000);
    int limit;
    int calm;
    for (int row = 0; row < ROWS; row++) begin
      row_source_permille[row] = 0;
      row_enable[row] = 1'b1;
      if (row_credit_mode[row] == CREDIT_HOLD) begin
        row_credit_mode[row] = CREDIT_EAGER;
        row_release[row] = 1'b1;
      end
    end
    limit = cycle + limit_cycles;
    calm = 0;
    while (calm < 12 && cycle < limit) begin
      step();
      calm = quiet() ? calm + 1 : 0;
    end
    if (calm < 12) begin
      dump_state();
      for (int row = 0; row < ROWS; row++) begin
        foreach (accepted[row][index]) begin
          fail($sformatf("row %0d never received tile %h accepted in cycle %0d", row, accepted[row][index].tile, accepted[row][index].cycle));
        end
        if (retry_queue[row].size()) fail($sformatf("row %0d: tile %h still retried", row, retry_queue[row][0].tile));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (staged[bank][index]) fail($sformatf("tile %h read but never multicast", staged[bank][index].tile));
      end
      fail("the combiner did not drain");

      // Every later check would wait on the same stuck state, so the run ends here.
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic void dump_state();
    string rows;
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (staged[bank][index]) begin
        rows = "";
        for (int row = 0; row < ROWS; row++) begin
          foreach (accepted[row][entry]) begin
            if (accepted[row][entry].tile == staged[bank][index].tile) rows = {rows, $sformatf(" %0d", row)};
          end
        end
        $display("STATE bank %0d staged tile %h read done in cycle %0d, rows waiting:%s",
                 bank, staged[bank][index].tile, staged[bank][index].complete, rows);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      $display("STATE row %0d credit %0d since %0d, buffer %0d, mode %0d, accepted %0d, retried %0d",
               row, credit_held[row], credit_cycle[row], row_buffer[row], row_credit_mode[row], accepted[row].size(), retry_queue[row].size());
    end
  endfunction

  task automatic release_credit(input int row);
    row_release[row] = 1'b1;
    step();
  endtask

  // ==========================================================================
  // RING
  // ==========================================================================

  // Ring inputs change at the falling ring edge and ring_so is read there, so nothing
  // races the rising edge that samples them.
  task automatic ring_step(input bit capture, input bit shift, input bit update, input bit serial_in, output bit serial_out);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_si = serial_in;
    serial_out = ring_so;
    @(posedge ring_clk);
    if (shift && !capture) ring_image = {serial_in, ring_image[135:1]};
    if (update) apply_update();
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_idle(input int count);
    bit ignored;
    repeat (count) ring_step(1'b0, 1'b0, 1'b0, 1'b0, ignored);
  endtask

  function automatic int cycles_from_ns(input realtime delay_ns);
    return int'(delay_ns / core_period_ns) + 1;
  endfunction

  // The core takes an update within 8 core cycles and 3 ring cycles.
  function automatic void apply_update();
    int base;
    int settle_cycles;
    settle_cycles = 8 + cycles_from_ns(3.0 * ring_period_ns);
    for (int bank = 0; bank < BANKS; bank++) begin
      base = bank_base(bank);
      inject_mode_before[bank] = inject_mode_now[bank];
      note_window_change(bank, cycle - 4, cycle + settle_cycles + 4, stored_window(ring_image[base +: 8]));
      window_now[bank] = stored_window(ring_image[base +: 8]);
      inject_mode_now[bank] = ring_image[base + 8 +: 2];
      inject_bit_now[bank] = ring_image[base + 10 +: 6];
    end
    inject_unsure_from = cycle - 4;
    inject_unsure_until = cycle + settle_cycles + 4;
    settle_time = $realtime + 8.0 * core_period_ns + 3.0 * ring_period_ns;
  endfunction

  function automatic logic [135:0] settings_image(input logic [7:0] window [BANKS], input logic [1:0] mode [BANKS],
                                                  input logic [5:0] bit_index [BANKS]);
    logic [135:0] image;
    image = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      image[bank_base(bank) +: 8] = window[bank];
      image[bank_base(bank) + 8 +: 2] = mode[bank];
      image[bank_base(bank) + 10 +: 6] = bit_index[bank];
    end
    return image;
  endfunction

  task automatic ring_shift_in(input logic [135:0] image, input int count);
    bit ignored;
    for (int index = 0; index < count; index++) ring_step(1'b0, 1'b1, 1'b0, image[index], ignored);
  endtask

  task automatic ring_update_now();
    bit ignored;
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, ignored);
  endtask

  task automatic ring_write(input logic [135:0] image);
    @(negedge ring_clk);
    ring_shift_in(image, RING_CELLS);
    ring_update_now();
    ring_idle(1);
  endtask

  task automatic ring_read(output logic [135:0] image);
    bit value;
    @(negedge ring_clk);
    ring_idle(4);
    ring_step(1'b1, 1'b0, 1'b0, 1'b0, value);
    for (int index = 0; index < RING_CELLS; index++) begin
      ring_step(1'b0, 1'b1, 1'b0, 1'b0, value);
      image[index] = value;
    end
    ring_idle(1);
  endtask

  task automatic wait_settled();
    while ($realtime < settle_time) step();
    step(2);
  endtask

  task automatic program_settings(input logic [7:0] window [BANKS], input logic [1:0] mode [BANKS], input logic [5:0] bit_index [BANKS]);
    ring_write(settings_image(window, mode, bit_index));
    wait_settled();
  endtask

  task automatic program_windows(input int w0, input int w1, input int w2, input int w3);
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];
    window = '{8'(w0), 8'(w1), 8'(w2), 8'(w3)};
    for (int bank = 0; bank < BANKS; bank++) begin
      mode[bank] = inject_mode_now[bank];
      bit_index[bank] = inject_bit_now[bank];
    end
    program_settings(window, mode, bit_index);
  endtask

  function automatic int wrap_difference(input int seen, input int expected);
    return ((seen - expected) % 256 + 256) % 256;
  endfunction

  // Counters are compared modulo 256, with a slack for beats whose count a reset or a
  // moving setting leaves open.
  task automatic check_counters(input string what);
    logic [135:0] image;
    ring_read(image);
    check_ring_image(image, what);
  endtask

  function automatic void check_ring_image(input logic [135:0] image, input string what);
    int seen;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (image[bank_base(bank) +: 8] != window_now[bank]) begin
        fail($sformatf("%s: bank %0d window reads %0d, expected %0d", what, bank, image[bank_base(bank) +: 8], window_now[bank]));
      end
      if (image[bank_base(bank) + 8 +: 2] != inject_mode_now[bank] || image[bank_base(bank) + 10 +: 6] != inject_bit_now[bank]) begin
        fail($sformatf("%s: bank %0d injection reads mode %0d bit %0d", what, bank,
                       image[bank_base(bank) + 8 +: 2], image[bank_base(bank) + 10 +: 6]));
      end
      if (trace) $display("TRACE %s: bank %0d corrected %0d uncorrectable %0d, slack %0d", what, bank,
                          corrected_expect[bank] % 256, uncorrectable_expect[bank] % 256, counter_slack[bank]);
      seen = int'(image[bank_base(bank) + 16 +: 8]);
      if (wrap_difference(seen, corrected_expect[bank]) > counter_slack[bank]) begin
        fail($sformatf("%s: bank %0d corrected reads %0d, expected %0d", what, bank, seen, corrected_expect[bank] % 256));
      end
      seen = int'(image[bank_base(bank) + 24 +: 8]);
      if (wrap_difference(seen, uncorrectable_expect[bank]) > counter_slack[bank]) begin
        fail($sformatf("%s: bank %0d uncorrectable reads %0d, expected %0d", what, bank, seen, uncorrectable_expect[bank] % 256));
      end
    end
    seen = int'(image[AXI_ERRORS_BASE +: 8]);
    if (wrap_difference(seen, axi_errors_expect) > axi_errors_slack) begin
      fail($sformatf("%s: axi_errors reads %0d, expected %0d", what, seen, axi_errors_expect % 256));
    end
  endfunction

  function automatic void expect_ring_defaults();
    for (int bank = 0; bank < BANKS; bank++) begin
      inject_mode_before[bank] = inject_mode_now[bank];
      window_now[bank] = 8'd16;
      inject_mode_now[bank] = 2'd0;
      inject_bit_now[bank] = 6'd0;
      corrected_expect[bank] = 0;
      uncorrectable_expect[bank] = 0;
      counter_slack[bank] = 0;
    end
    axi_errors_expect = 0;
    axi_errors_slack = 0;
  endfunction

  // ==========================================================================
  // RESETS
  // ==========================================================================

  function automatic void ring_reset_falls();
    for (int bank = 0; bank < BANKS; bank++) note_window_change(bank, cycle - 4, cycle + 1000000, 8'd16);
    inject_unsure_from = cycle - 4;
    inject_unsure_until = cycle + cycles_from_ns(10.0 * ring_period_ns) + 12;
    for (int bank = 0; bank < BANKS; bank++) inject_mode_before[bank] = inject_mode_now[bank];
    ring_busy_at_reset = !quiet();
  endfunction

  // Beats read from staging while the reset clears the counters may be counted or not.
  // In test mode too the ring reset reaches the core's settings and the counters
  // through its synchronizer.
  function automatic void ring_reset_rises();
    for (int bank = 0; bank < BANKS; bank++) begin
      window_changes[bank][window_changes[bank].size() - 1].last = cycle + cycles_from_ns(4.0 * ring_period_ns) + 12;
    end
    ring_image = '0;
    expect_ring_defaults();
    if (ring_busy_at_reset) begin
      for (int bank = 0; bank < BANKS; bank++) counter_slack[bank] = 3 * BEATS;
      axi_errors_slack = 3 * BEATS;
    end
  endfunction

  // Ring cycle 0 is the one whose falling edge changes the reset.
  task automatic ring_reset_pulse(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_falls();
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_rises();
  endtask

  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The first request answered after a core reset rises: cycle 2 in simulation.
  task automatic first_access_after_reset(input int row, input int window, input string what);
    logic [31:0] tile;
    int rise_cycle;
    int presented;
    rise_cycle = cycle;
    tile = fresh_tile(3);
    while (cycle < rise_cycle + 1) step();
    presented = present(row, tile, 2'd1);
    if (presented != rise_cycle + 2) fail($sformatf("%s: first access placed in cycle %0d after the rise", what, presented - rise_cycle));
    expect_outcome(row, presented, ACCEPT, what);
    if (window >= 0) expect_read_delay(tile, presented, window, what);
  endtask

  task automatic start_up();
    for (int index = 0; index < 64; index++) rst_history[index] = 0;
    for (int row = 0; row < ROWS; row++) begin
      row_last_present[row] = NONE;
      row_release[row] = 1'b0;
      row_force_pulse[row] = 1'b0;
      row_buffer[row] = 0;
      row_tile_complete[row] = 1'b1;
      row_walk_index[row] = 0;
      credit_held[row] = 1'b1;
      credit_cycle[row] = NONE;
      driven[row] = new_request('0, 2'd0, GROUP_NONE);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      crossbar_restart(bank, 1'b1);
      fresh_set[bank] = $urandom_range(127, 0);
    end
    for (int id = 0; id < 32; id++) fills[id] = '{default: 0};
    expect_ring_defaults();
    for (int bank = 0; bank < BANKS; bank++) inject_mode_before[bank] = 2'd0;
    fresh_tag = $urandom_range(1 << 20, 1);
    walk_tag_base = $urandom_range(1 << 21, 1 << 20);
    set_rows(CREDIT_EAGER, 0);

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    step(4);
  endtask

  // ==========================================================================
  // RUNS
  // ==========================================================================

  // Credit to first beat at the farthest bank, with nothing else in the tree.
  task automatic probe_credit_to_beat(input int row);
    logic [31:0] first_tile;
    logic [31:0] second_tile;
    int presented;
    int last;
    row_credit_mode[row] = CREDIT_HOLD;
    first_tile = fresh_tile(3);
    second_tile = fresh_tile(3);
    presented = present(row, first_tile, 2'($urandom_range(3, 0)));
    void'(present(row, second_tile, 2'($urandom_range(3, 0))));
    wait_multicast_end(first_tile, presented, last);
    wait_staged(second_tile);
    step(30);
    credit_probe_row = row;
    release_credit(row);
    wait_multicast_end(second_tile, presented, last);
    row_credit_mode[row] = CREDIT_EAGER;
    release_credit(row);
    step(4);
  endtask

  task automatic run_workload();
    int start;
    int tiles_per_bank;
    int set_base;
    int tag;
    int burst_span;
    int multicast_span;
    int window_start;
    int window_end;
    real accepts_rate;
    real beats_rate;
    real sustained_rate;
    int sustained_beats;
    realtime window_start_ns;
    realtime window_end_ns;

    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);

    // latency probes at the farthest bank
    probe_credit_to_beat(0);
    probe_credit_to_beat(15);
    probe_credit_to_beat(6);
    drain();

    // burst from empty tables, four rows a cycle, one per bank
    tiles_per_bank = SLOTS;
    set_base = $urandom_range(127, 0);
    tag = $urandom_range(1 << 22, 1 << 21);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < tiles_per_bank; index++) begin
        burst_tile_set[make_tile(23'(tag), 7'((set_base + index) % 128), 2'(bank))] = 32'd1;
      end
    end
    burst_tiles = BANKS * tiles_per_bank;
    start = cycle + 1;
    burst_first = start;
    for (int offset = 0; offset < 4 * tiles_per_bank; offset++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(present(4 * (offset % 4) + bank, make_tile(23'(tag), 7'((set_base + offset / 4) % 128), 2'(bank)),
                      2'($urandom_range(3, 0)), GROUP_BURST));
      end
      step();
    end
    drain();

    burst_span = burst_last_accept - burst_first + 1;
    accepts_rate = real'(burst_accepts) / real'(burst_span);
    multicast_span = burst_beat_last - burst_beat_first + 1;
    beats_rate = real'(BEATS * burst_multicasts) / real'(multicast_span);
    if (burst_retries != 0) fail($sformatf("burst from empty tables: %0d requests retried", burst_retries));
    if (burst_accepts != 4 * burst_tiles) fail($sformatf("burst: %0d of %0d requests accepted", burst_accepts, 4 * burst_tiles));
    if (burst_multicasts != burst_tiles) fail($sformatf("burst: %0d multicasts for %0d tiles", burst_multicasts, burst_tiles));
    if (multicast_span != BEATS * burst_multicasts) begin
      fail($sformatf("burst: %0d beats took %0d cycles, the tree idled", BEATS * burst_multicasts, multicast_span));
    end

    // the same burst again: every fetch slot of every bank was freed and takes a tile
    // again at once, and the tiles themselves are no longer live
    burst_again_retries = 0;
    for (int offset = 0; offset < 4 * tiles_per_bank; offset++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(present(4 * ((offset + 1) % 4) + bank, make_tile(23'(tag), 7'((set_base + offset / 4) % 128), 2'(bank)),
                      2'($urandom_range(3, 0)), GROUP_BURST_AGAIN));
      end
      step();
    end
    drain();
    if (burst_again_retries != 0) fail($sformatf("second burst of the same tiles: %0d requests retried", burst_again_retries));

    // sustained traffic: rows in groups of four walk shared tiles, with private ones between
    set_fabric(950, 10, 40, 20, 1'b1, 0, 0);
    source_walk = 1'b1;
    source_private_permille = 1000;
    for (int row = 0; row < ROWS; row++) begin
      row_source_permille[row] = 400;
      row_outstanding_limit[row] = 6;
      row_credit_mode[row] = (row % 4 == 3) ? CREDIT_STALL : CREDIT_EAGER;
      row_drain_permille[row] = 700;
    end
    step(400);
    window_start = cycle;
    window_start_ns = $realtime;
    sustain_accepts = 0;
    step(3000);
    window_end = cycle;
    window_end_ns = $realtime;
    sustained_rate = real'(sustain_accepts) / real'(window_end - window_start);
    sustained_beats = 0;
    foreach (multicast_log[index]) begin
      if (multicast_log[index].first >= window_start && multicast_log[index].first < window_end) sustained_beats += BEATS;
    end
    if (sustain_accepts > (window_end - window_start) + sustained_slack_accepts) begin
      fail($sformatf("sustained: %0d accepts in %0d cycles", sustain_accepts, window_end - window_start));
    end
    source_walk = 1'b0;
    drain();

    $display("FIGURE accepts_per_cycle %0.4f", accepts_rate);
    $display("FIGURE beats_per_cycle %0.4f", beats_rate);
    $display("FIGURE sustained_accepts_per_cycle %0.4f", sustained_rate);
    $display("FIGURE sustained_beats_per_cycle %0.4f", real'(sustained_beats) / real'(window_end - window_start));
    $display("FIGURE sustained_from_ns %0.1f", window_start_ns);
    $display("FIGURE sustained_to_ns %0.1f", window_end_ns);
  endtask

  // Causes of retry and the meetings of the Interface table, each provoked on purpose.
  // The lookup cases of the Interface at one bank, with rows of every number.
  task automatic bank_cases(input int bank);
    logic [31:0] tile;
    logic [31:0] way0;
    logic [31:0] way1;
    logic [31:0] third;
    logic [31:0] primer;
    logic [31:0] same_set;
    int first;
    int at;
    int set;
    int last;
    int reads;
    int other_at;
    int held_at;
    int rise;

    // one tile in three consecutive cycles: one entry and one read
    tile = fresh_tile(bank);
    first = present(13, tile, 2'd0);
    step();
    void'(present(2, tile, 2'd1));
    step();
    void'(present(10, tile, 2'd2));
    expect_outcome(13, first, ACCEPT, "allocation");
    expect_outcome(2, first + 1, ACCEPT, "merge in the next cycle");
    expect_outcome(10, first + 2, ACCEPT, "merge two cycles after the allocation");
    drain();
    reads = 0;
    foreach (ar_log[index]) if (ar_log[index].tile == tile && ar_log[index].rise >= first) reads++;
    if (reads != 1) fail($sformatf("bank %0d: tile %h merged in consecutive cycles read %0d times", bank, tile, reads));

    // both ways of a set live, way 1 with an odd tag, merges one and two cycles after
    // the allocation and from the tag SRAM, then a third tile of the set
    set = (fresh_set[bank] + 64) % 128;
    fresh_tag = (fresh_tag | 1) + 1;
    way0 = make_tile(23'(fresh_tag), 7'(set), 2'(bank));
    way1 = make_tile(23'(fresh_tag + 1), 7'(set), 2'(bank));
    third = make_tile(23'(fresh_tag + 3), 7'(set), 2'(bank));
    fresh_tag = fresh_tag + 4;
    first = present(12, way0, 2'd0);
    step();
    void'(present(11, way1, 2'd1));
    step();
    void'(present(9, way1, 2'd2));
    step();
    void'(present(7, way1, 2'd3));
    step();
    void'(present(14, way0, 2'd1));
    step(2);
    void'(present(15, way1, 2'd0));
    step(2);
    void'(present(3, way1, 2'd2));
    step();
    void'(present(4, third, 2'd1));
    expect_outcome(12, first, ACCEPT, "way 0");
    expect_outcome(11, first + 1, ACCEPT, "way 1, the set's last way");
    expect_outcome(9, first + 2, ACCEPT, "merge into way 1 in the next cycle");
    expect_outcome(7, first + 3, ACCEPT, "merge into way 1 two cycles later");
    expect_outcome(14, first + 4, ACCEPT, "merge into way 0");
    expect_outcome(15, first + 6, ACCEPT, "merge into way 1 from the tag SRAM");
    expect_outcome(3, first + 8, ACCEPT, "second merge into way 1 from the tag SRAM");
    expect_outcome(4, first + 9, RETRY, "set full");
    wait_accepted(4, third, first + 9, at);
    last = multicast_start(way0, first);
    if (multicast_start(way1, first) != NONE && (last == NONE || multicast_start(way1, first) < last)) last = multicast_start(way1, first);
    if (last == NONE || at <= last) fail($sformatf("bank %0d: tile %h accepted in cycle %0d while both ways of its set were live", bank, third, at));
    drain();

    // a row retried as issued is refused and its fourth retry makes the hold active.
    // A new tile of another set goes on, one of the hold's set is held, and the row
    // allocates the tile itself once the entry ends.
    row_credit_mode[5] = CREDIT_HOLD;
    primer = fresh_tile((bank + 1) % BANKS);
    first = present(5, primer);
    wait_multicast_end(primer, first, last);
    tile = fresh_tile(bank);
    void'(present(5, tile));
    wait_staged(tile);
    first = present(6, tile, 2'd3);
    while (cycle < first + 6 * ROUND) step();
    third = fresh_tile(bank);
    at = present(8, third);
    step();
    fresh_tag = fresh_tag + 1;
    same_set = make_tile(23'(fresh_tag), 7'(set_of(tile)), 2'(bank));
    held_at = present(9, same_set);
    for (int refusal = 0; refusal < 6; refusal++) expect_outcome(6, first + ROUND * refusal, RETRY, "issued");
    expect_outcome(8, at, ACCEPT, "allocation of another set while a hold from cause issued is active");
    expect_outcome(9, held_at, RETRY, "held, free way in the set of the hold's tile");
    row_credit_mode[5] = CREDIT_EAGER;
    release_credit(5);
    wait_accepted(6, tile, first, last);
    other_at = accepted_at(9, same_set, held_at);
    if (other_at != NONE && other_at < last) fail($sformatf("bank %0d: row 9 allocated in the hold's set in cycle %0d before row 6, which held the bank", bank, other_at));
    wait_read(tile, last, 100, rise);
    drain();

    hold_case(bank, '{13, 2, 10}, 14, 6, 15);

    // the hold passes thirteen rows on, across row 15
    if (bank == 0) hold_case(bank, '{10, 7, 9}, 14, 6, 12);
  endtask

  // The bank full with tiles of row 0, which holds its credit. Row order[0] is refused
  // three times, a slot freed then goes to row early, and the fourth refusal makes the
  // hold active. Rows order[1] and order[2] wait, and a merge by row merger goes on.
  // Each freed slot goes to the holding row, and the hold passes to the next waiting
  // row after it in row order: order[1], then order[2]. Each holder is refused and
  // active again before the next slot frees. Row issued, between order[0] and order[1],
  // is refused once (issued) and then accepted for a merge, so it no longer waits.
  task automatic hold_case(input int bank, input int order [3], input int merger, input int early, input int issued);
    logic [31:0] primer;
    logic [31:0] fillers [$];
    logic [31:0] wanted [3];
    int presented [3];
    int merged;
    int first;
    int at;
    int last;
    int taken;
    int seen;
    int phase;                     // a presentation of the holding row
    int issued_at;

    row_credit_mode[0] = CREDIT_HOLD;
    primer = fresh_tile((bank + 1) % BANKS);
    first = present(0, primer);
    wait_multicast_end(primer, first, last);
    for (int index = 0; index < SLOTS; index++) begin
      fillers.push_back(fresh_tile(bank));
      void'(present(0, fillers[index], 2'(index)));
      step();
    end
    step(60);
    wanted[0] = fresh_tile(bank);
    presented[0] = present(order[0], wanted[0]);
    step(2);
    issued_at = present(issued, fillers[5], 2'd1);
    void'(present(issued, fillers[SLOTS - 1], 2'd1));
    step(2);
    row_enable[issued] = 1'b0;

    // a slot freed after three refusals goes to any row
    while (cycle < presented[0] + (HOLD_REFUSALS - 2) * ROUND + 1) step();
    row_enable[order[0]] = 1'b0;
    for (int refusal = 0; refusal < HOLD_REFUSALS - 1; refusal++) expect_outcome(order[0], presented[0] + ROUND * refusal, RETRY, "slots full");
    expect_outcome(issued, issued_at, RETRY, "issued while every fetch slot is live");
    expect_outcome(issued, issued_at + 1, ACCEPT, "merge by a row refused as issued");
    release_credit(0);
    wait_multicast_end(fillers[0], first, last);
    seen = present(early, fresh_tile(bank));
    expect_outcome(early, seen, ACCEPT, "allocation with the hold recorded, three refusals");
    row_enable[order[0]] = 1'b1;
    phase = cycle + 1;
    step();
    expect_outcome(order[0], phase, RETRY, "slots full, fourth refusal");
    wanted[1] = fresh_tile(bank);
    presented[1] = present(order[1], wanted[1]);
    step(2);
    wanted[2] = fresh_tile(bank);
    presented[2] = present(order[2], wanted[2]);
    step();
    if ((presented[2] + 1 - phase) % ROUND == 0) step();
    merged = present(merger, fillers[SLOTS - 1], 2'd3);
    expect_outcome(order[1], presented[1], RETRY, "held");
    expect_outcome(order[2], presented[2], RETRY, "held");
    expect_outcome(merger, merged, ACCEPT, "merge while the hold is active");
    foreach (fillers[index]) if (accepted_at(0, fillers[index], first) == NONE) fail($sformatf("bank %0d: filler %0d not accepted", bank, index));

    taken = 0;
    for (int turn = 0; turn < 3; turn++) begin
      release_credit(0);
      wait_accepted(order[turn], wanted[turn], presented[turn], at, 1000);
      for (int other = 0; other < 3; other++) begin
        seen = accepted_at(order[other], wanted[other], presented[other]);
        if (other != turn && seen != NONE && seen > taken && seen <= at) begin
          fail($sformatf("bank %0d: row %0d took a freed slot in cycle %0d ahead of row %0d, which held the bank",
                         bank, order[other], seen, order[turn]));
        end
      end
      taken = at;
    end
    fillers.delete();
    drain();
  endtask

  task automatic run_retry();
    logic [31:0] tile;
    logic [31:0] other;
    logic [31:0] third;
    logic [31:0] set_tiles [3];
    logic [31:0] fillers [$];
    logic [31:0] primer;
    logic [31:0] held_tile;
    int presented;
    int first;
    int second;
    int passed_at;
    int at;
    int rise;
    int last;
    int limit;
    int set;

    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);

    // crossbar: after a lone request of row 7 the pointer is at row 8, so row 8 beats
    crossbar_enable = 1'b1;
    // row 3, which takes the turn and ends it alone, leaving the pointer at row 4
    void'(present(7, fresh_tile(2)));
    step(10);
    first = present(3, fresh_tile(2));
    void'(present(8, fresh_tile(2)));
    expect_outcome(8, first, ACCEPT, "crossbar, pointer at row 8");
    expect_outcome(3, first, RETRY, "crossbar loser");
    expect_outcome(3, first + ROUND, ACCEPT, "crossbar, lone row with the turn");
    void'(present(6, fresh_tile(2)));
    step(10);

    // the pointer at row 7 takes row 7, rows 5 and 12 wait, and the turn goes to row 5,
    // the first waiting row after row 3, where the pointer at row 8 would take row 12
    first = present(5, fresh_tile(2));
    void'(present(7, fresh_tile(2)));
    void'(present(12, fresh_tile(2)));
    while (cycle < first + ROUND - 1) step();
    second = present(9, fresh_tile(2));
    if (second != first + ROUND) fail($sformatf("crossbar case placed in cycle %0d, expected %0d", second, first + ROUND));
    expect_outcome(7, first, ACCEPT, "crossbar, pointer at row 7");
    expect_outcome(5, first, RETRY, "crossbar loser");
    expect_outcome(12, first, RETRY, "crossbar loser");
    expect_outcome(5, first + ROUND, ACCEPT, "crossbar, turn at row 5 against the pointer at row 8");
    expect_outcome(9, first + ROUND, RETRY, "crossbar loser to the turn");
    expect_outcome(12, first + ROUND, RETRY, "crossbar loser to the turn");
    drain();

    // the turn lapses at row 13. Rows 1, 9 and 15 then lose, and row 15, the first
    // waiting row after row 13, takes the turn, where the pointer at row 6 gives row 9
    // and a search from row 0 would give row 1.
    void'(present(4, fresh_tile(1)));
    step(10);
    first = present(5, fresh_tile(1));
    void'(present(13, fresh_tile(1)));
    expect_outcome(5, first, ACCEPT, "crossbar, pointer at row 5");
    expect_outcome(13, first, RETRY, "crossbar loser");
    expect_outcome(13, first + ROUND, ACCEPT, "crossbar, lone row with the turn");
    first = present(1, fresh_tile(1));
    void'(present(9, fresh_tile(1)));
    void'(present(14, fresh_tile(1)));
    void'(present(15, fresh_tile(1)));
    step(2);
    second = present(5, fresh_tile(1));
    expect_outcome(14, first, ACCEPT, "crossbar, pointer at row 14");
    expect_outcome(1, first, RETRY, "crossbar loser");
    expect_outcome(9, first, RETRY, "crossbar loser");
    expect_outcome(15, first, RETRY, "crossbar loser");
    expect_outcome(5, second, ACCEPT, "crossbar, lone row while row 15 has the turn");
    expect_outcome(15, first + ROUND, ACCEPT, "crossbar, turn after row 13 at row 15");
    expect_outcome(1, first + ROUND, RETRY, "crossbar loser to the turn");
    expect_outcome(9, first + ROUND, RETRY, "crossbar loser to the turn");
    expect_outcome(1, first + 2 * ROUND, ACCEPT, "crossbar, turn passed to row 1");
    expect_outcome(9, first + 3 * ROUND, ACCEPT, "crossbar, turn passed to row 9");
    drain();

    // crossbar in all four banks at once, with losers presenting new tiles in the
    // cycles right after their loss
    for (int round = 0; round < 20; round++) begin
      for (int row = 0; row < ROWS; row++) begin
        if ($urandom_range(3, 0) == 0) void'(present(row, fresh_tile($urandom_range(3, 0)), 2'($urandom_range(3, 0))));
      end
      step($urandom_range(3, 1));
    end
    drain();
    crossbar_enable = 1'b0;

    // same row, same tile, consecutive cycles: the second waits
    tile = fresh_tile(1);
    first = present(3, tile, 2'd2);
    step();
    second = present(3, tile, 2'd1);
    expect_outcome(3, first, ACCEPT, "first of two requests of one row");
    expect_outcome(3, second, RETRY, "waiting");
    drain();

    // same tile, consecutive cycles, different rows: one read, one multicast
    tile = fresh_tile(0);
    first = present(10, tile, 2'd0);
    step();
    second = present(11, tile, 2'd3);
    step();
    void'(present(12, tile, 2'd1));
    expect_outcome(11, second, ACCEPT, "merge in the next cycle");
    drain();
    at = 0;
    foreach (ar_log[index]) if (ar_log[index].tile == tile && ar_log[index].rise >= first) at++;
    if (at != 1) fail($sformatf("merged tile %h read %0d times", tile, at));

    // issued: requests around the read of the tile
    tile = fresh_tile(2);
    first = present(1, tile, 2'd0);
    step();
    void'(present(2, tile, 2'd1));
    step(window_now[2] + 6 - 9);
    for (int row = 3; row < 14; row++) begin
      void'(present(row, tile, 2'($urandom_range(3, 0))));
      step();
    end
    wait_read(tile, first, 100, rise);
    while (cycle < rise + 5) step();
    second = present(14, tile, 2'd2);
    step();
    void'(present(15, tile, 2'd3));
    expect_outcome(14, second, RETRY, "issued, 6 cycles after the read");
    expect_outcome(15, second + 1, RETRY, "issued, 7 cycles after the read");
    drain();

    // set full, and the last way taken by the earlier of two rows
    set = (fresh_set[1] + 50) % 128;
    for (int index = 0; index < 3; index++) begin
      fresh_tag = fresh_tag + 1;
      set_tiles[index] = make_tile(23'(fresh_tag), 7'(set), 2'd1);
    end
    first = present(4, set_tiles[0]);
    step();
    void'(present(5, set_tiles[1]));
    step();
    second = present(6, set_tiles[2]);
    expect_outcome(4, first, ACCEPT, "first way");
    expect_outcome(5, first + 1, ACCEPT, "last way");
    expect_outcome(6, second, RETRY, "set full");
    wait_accepted(6, set_tiles[2], second, at);
    first = multicast_start(set_tiles[0], first);
    limit = multicast_start(set_tiles[1], first);
    if (first == NONE || (limit != NONE && limit < first)) first = limit;
    foreach (outcome_log[index]) begin
      if (outcome_log[index].row == 6 && outcome_log[index].tile == set_tiles[2] && outcome_log[index].result == ACCEPT &&
          first != NONE && outcome_log[index].cycle <= first) begin
        fail($sformatf("tile %h accepted in cycle %0d while both ways of its set were live", set_tiles[2], outcome_log[index].cycle));
      end
    end
    drain();

    // slots full, and the last slot taken by the earlier of two rows
    for (int index = 0; index < SLOTS - 1; index++) begin
      fillers.push_back(fresh_tile(3));
      void'(present(7, fillers[index]));
      step();
    end
    tile = fresh_tile(3);
    other = fresh_tile(3);
    first = present(8, tile);
    step();
    second = present(9, other);
    expect_outcome(8, first, ACCEPT, "last fetch slot");
    expect_outcome(9, second, RETRY, "slots full");
    wait_accepted(9, other, second, at);
    limit = NONE;
    foreach (fillers[index]) begin
      last = multicast_start(fillers[index], first - 40);
      if (last != NONE && (limit == NONE || last < limit)) limit = last;
    end
    last = multicast_start(tile, first);
    if (last != NONE && (limit == NONE || last < limit)) limit = last;
    if (limit != NONE && at <= limit) fail($sformatf("tile %h accepted in cycle %0d with every fetch slot live", other, at));
    fillers.delete();
    drain();

    // held: row 1 is recorded at its first refusal and holds bank 0 from its fourth
    for (int row = 8; row < 16; row++) begin
      row_credit_mode[row] = CREDIT_HOLD;
      primer = fresh_tile(3);
      void'(present(row, primer));
    end
    step(80);
    for (int index = 0; index < SLOTS; index++) begin
      fillers.push_back(fresh_tile(0));
      void'(present(8 + index % 8, fillers[index]));
      step();
    end
    step(60);
    tile = fresh_tile(0);
    first = present(1, tile);

    // row 1 stops after its third presentation
    while (cycle < first + 2 * ROUND + 1) step();
    row_enable[1] = 1'b0;
    for (int refusal = 0; refusal < 3; refusal++) expect_outcome(1, first + ROUND * refusal, RETRY, "slots full");

    // a slot freed after three refusals is not held
    release_credit(8);
    wait_multicast_end(fillers[0], first - 200, last);
    other = fresh_tile(0);
    second = present(2, other);
    expect_outcome(2, second, ACCEPT, "allocation with the hold recorded, three refusals");

    // the fourth refusal makes the hold active
    row_enable[1] = 1'b1;
    presented = cycle + 1;
    step();
    row_enable[1] = 1'b0;
    expect_outcome(1, presented, RETRY, "slots full, fourth refusal");
    release_credit(9);
    wait_multicast_end(fillers[1], first - 200, last);
    third = fresh_tile(0);
    second = present(3, third);
    step();
    row_enable[3] = 1'b0;
    presented = present(4, fillers[SLOTS - 1], 2'd2);
    expect_outcome(3, second, RETRY, "held, last free fetch slot");
    expect_outcome(4, presented, ACCEPT, "merge while the hold is active");
    row_enable[1] = 1'b1;
    wait_accepted(1, tile, first, at);
    if (accepted_at(3, third, second) != NONE && accepted_at(3, third, second) < at) begin
      fail($sformatf("row 3 took the freed slot in cycle %0d before the holding row 1 (cycle %0d)", accepted_at(3, third, second), at));
    end

    // the hold passes to row 3, which waits, recorded with a count of 3, so a slot
    // freed before row 3 is refused again goes to any row
    release_credit(10);
    wait_multicast_end(fillers[2], first - 200, last);
    other = fresh_tile(0);
    presented = present(5, other);
    expect_outcome(5, presented, ACCEPT, "allocation while the passed hold is recorded");

    // row 3's next refusal makes the hold active
    passed_at = row_last_present[3];
    row_enable[3] = 1'b1;
    while (row_last_present[3] == passed_at) step();
    passed_at = row_last_present[3];
    expect_outcome(3, passed_at, RETRY, "slots full, refusal of the row that the hold passed to");
    held_tile = fresh_tile(0);
    second = present(6, held_tile);
    expect_outcome(6, second, RETRY, "held for the row that the hold passed to");
    release_credit(11);
    wait_accepted(3, third, passed_at, at);
    if (accepted_at(6, held_tile, second) != NONE && accepted_at(6, held_tile, second) < at) begin
      fail($sformatf("row 6 took the freed slot in cycle %0d before row 3 (cycle %0d), which held the bank",
                     accepted_at(6, held_tile, second), at));
    end
    fillers.delete();
    drain();

    crossbar_enable = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) bank_cases(bank);
    crossbar_enable = 1'b0;
  endtask

  // Every tile of a fairness phase has its own set, so that no request is refused for
  // set full and frees of fetch slots alone decide the bounds.
  function automatic logic [31:0] fairness_tile(input int row, input int index);
    fresh_tag = fresh_tag + 1;
    return make_tile(23'(fresh_tag), 7'((row + ROWS * index) % 128), 2'd0);
  endfunction

  // Bank 0's fetch slots are filled, then the rows with a phase of 0 or more ask it for
  // new tiles, one at a time, each presenting again every round at its own
  // phase (cycles ahead of the others).
  task automatic fairness_phase(input int phase [ROWS], input int tiles, input int group, output int start);
    set_fabric(1000, 8, 12, 0, 1'b0, 0, 0);
    fairness_accepts.delete();
    for (int index = 0; index < SLOTS; index++) begin
      void'(present(index % ROWS, fairness_tile(index % ROWS, 7 - index / ROWS), 2'($urandom_range(3, 0))));
      step();
    end
    for (int row = 0; row < ROWS; row++) begin
      if (phase[row] < 0) continue;
      row_gap[row] = ROUND;
      row_one_at_a_time[row] = 1'b1;
      row_enable[row] = 1'b0;
      for (int index = 0; index < tiles; index++) void'(present(row, fairness_tile(row, index), 2'($urandom_range(3, 0)), group));
    end
    step(2);
    start = cycle;
    for (int row = 0; row < ROWS; row++) begin
      if (phase[row] < 0) continue;
      row_last_present[row] = start - phase[row];
      row_enable[row] = 1'b1;
    end
    drain(8000);
    for (int row = 0; row < ROWS; row++) begin
      row_gap[row] = 1;
      row_one_at_a_time[row] = 1'b0;
    end
  endtask

  // Every slot free of the phase is known once it has drained. A request whose bound
  // needs frees that never came was accepted before them, and so within the bound.
  function automatic void check_fairness_bound(input string what, input int phase [ROWS], input int tiles, input int start);
    int latest;
    int checked;
    int margin;
    int rows;
    bit in_step;

    rows = 0;
    in_step = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      if (phase[row] < 0) continue;
      rows = rows + 1;
      if (phase[row] != 0) in_step = 1'b0;
    end
    if (rows < ROWS) in_step = 1'b0;

    checked = 0;
    margin = NONE;
    foreach (fairness_accepts[index]) begin
      fair_accept_t item;
      item = fairness_accepts[index];
      latest = recorded_latest(item.first, rows, in_step);
      if (latest == NONE) continue;
      checked = checked + 1;
      if (margin == NONE || latest - item.accepted < margin) margin = latest - item.accepted;
      if (item.accepted > latest) begin
        fail($sformatf("%s: row %0d tile %h first presented in cycle %0d accepted in cycle %0d, after the fairness bound (cycle %0d)",
                       what, item.row, item.tile, item.first, item.accepted, latest));
      end
    end
    if (fairness_accepts.size() != rows * tiles) begin
      fail($sformatf("%s: %0d of %0d fairness requests accepted", what, fairness_accepts.size(), rows * tiles));
    end
    if (checked == 0) fail($sformatf("%s: no fairness request was held to the bound", what));
    $display("fairness bound, %s: checked on %0d of %0d requests, least margin %0d cycles", what, checked, fairness_accepts.size(), margin);
  endfunction

  task automatic run_fairness();
    int phase [ROWS];
    int start;

    // the review case, rows in step
    for (int row = 0; row < ROWS; row++) phase[row] = 0;
    fairness_phase(phase, fairness_per_row, GROUP_FAIR, start);
    check_fairness_bound("rows in step", phase, fairness_per_row, start);

    // rows 3 and 10 present in the same cycles and row 2 one cycle ahead: the pointer
    // alone would give every cycle of rows 3 and 10 to row 3
    for (int row = 0; row < ROWS; row++) phase[row] = -1;
    phase[2] = 1;
    phase[3] = 0;
    phase[10] = 0;
    crossbar_enable = 1'b1;
    fairness_phase(phase, fairness_per_row, GROUP_FAIR_SPREAD, start);
    crossbar_enable = 1'b0;
    check_fairness_bound("rows 2, 3 and 10", phase, fairness_per_row, start);

    // every row at a random phase
    for (int row = 0; row < ROWS; row++) phase[row] = $urandom_range(ROUND - 1, 0);
    fairness_spread_wait_worst = 0;
    fairness_phase(phase, fairness_per_row, GROUP_FAIR_SPREAD, start);
    check_fairness_bound("rows at random phases", phase, fairness_per_row, start);

    $display("FIGURE fairness_wait_cycles %0d", fairness_wait_worst);
    $display("FIGURE fairness_spread_wait_cycles %0d", fairness_spread_wait_worst);
    $display("fairness bound %0d cycles in step with a slot freed every 16 cycles", fairness_bound_cycles);
  endtask

  // ==========================================================================
  // STARVATION CASES (DESIGN REVIEW RF-2 AND RF-3)
  // ==========================================================================

  // Both cases starve row 5 under the fairness rules of release 1.3, where a retry
  // for cause issued was no refusal and the holding row won over the turn with every
  // request. The run starve holds them to the fairness bound of release 1.4.

  // The victim is held to the bench's own fairness bound from its first presentation.
  function automatic void judge_victim(input string what, input int row, input logic [31:0] tile, input int first);
    int retries;
    int last;
    int accepted_cycle;

    retries = 0;
    last = first;
    accepted_cycle = NONE;
    foreach (outcome_log[index]) begin
      if (outcome_log[index].row != row || outcome_log[index].tile != tile || outcome_log[index].cycle < first) continue;
      if (accepted_cycle != NONE) break;
      if (outcome_log[index].result == ACCEPT) accepted_cycle = outcome_log[index].cycle;
      if (outcome_log[index].result == RETRY) begin
        retries = retries + 1;
        last = outcome_log[index].cycle;
      end
    end

    if (accepted_cycle == NONE) begin
      fail($sformatf("%s: row %0d retried %0d times in %0d cycles, never accepted (fairness bound %0d cycles)",
                     what, row, retries, last - first + 1, fairness_bound_cycles));
    end else if (accepted_cycle - first > fairness_bound_cycles) begin
      fail($sformatf("%s: row %0d retried %0d times and accepted %0d cycles after its first presentation (fairness bound %0d cycles)",
                     what, row, retries, accepted_cycle - first, fairness_bound_cycles));
    end else begin
      $display("%s: row %0d accepted %0d cycles after its first presentation, after %0d retries",
               what, row, accepted_cycle - first, retries);
    end
  endfunction

  // The rows of these runs re-present by script, so their own retry queue is parked.
  function automatic void park_retries(input int first_row, input int last_row, input int delay);
    for (int row = first_row; row <= last_row; row++) begin
      row_retry_delay[row] = delay;
      retry_queue[row].delete();
    end
  endfunction

  // Row 3 takes tile 0x100 in every cycle that rows 4, 5 and 6 leave free, and these
  // three present it together once a round, so the turn brings row 5 to bank 0 only
  // every third round. Row 3 allocates the tile again as each multicast ends.
  task automatic run_starve_issued();
    logic [31:0] tile;
    int first;
    int stop;

    // A read latency of 23 cycles makes each entry of the tile last 84 cycles, four
    // visits of row 5, so row 5 meets every entry at the same points.
    set_fabric(1000, 23, 23, 0, 1'b0, 0, 0);
    park_retries(3, 6, 1000000);
    tile = 32'h100;
    // rows 4 to 6 join 12 cycles after row 3, so row 5 reaches the bank only once the read is issued
    first = cycle + 13;
    stop = first + fairness_bound_cycles + 2 * ROUND;
    while (cycle + 1 < stop) begin
      if (cycle + 1 >= first && (cycle + 1 - first) % ROUND == 0) begin
        for (int row = 4; row <= 6; row++) void'(present(row, tile));
      end else begin
        void'(present(3, tile));
      end
      step();
      park_retries(3, 6, 1000000);
    end

    step(8);
    park_retries(3, 6, 0);
    judge_victim("starve_issued", 5, tile, first);
    drain();
  endtask

  // Rows 1 and 2 present a tile of one full set of bank 0 in every cycle, so the hold
  // passes between them and its holder always presents. Row 5 asks bank 0 for a tile
  // of another set once a round. The bank has free slots and the tile is outside the
  // hold's set, so it is accepted as soon as it reaches the bank.
  task automatic run_starve_holder();
    logic [31:0] tile;
    logic [31:0] full_set [2][ROUND + 1];
    int start;
    int first;
    int stop;

    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    park_retries(1, 5, 1000000);
    for (int index = 0; index <= ROUND; index++) begin
      full_set[0][index] = make_tile(23'(fresh_tag + 1 + index), 7'd5, 2'd0);
      full_set[1][index] = make_tile(23'(fresh_tag + 17 + index), 7'd5, 2'd0);
    end
    tile = make_tile(23'(fresh_tag + 33), 7'd6, 2'd0);
    fresh_tag = fresh_tag + 40;

    // the hold has passed between rows 1 and 2 for a while before row 5 starts
    start = cycle + 1;
    first = start + 300;
    stop = first + fairness_bound_cycles + 2 * ROUND;
    while (cycle + 1 < stop) begin
      void'(present(1, full_set[0][(cycle + 1 - start) % (ROUND + 1)]));
      void'(present(2, full_set[1][(cycle + 1 - start) % (ROUND + 1)]));
      if (cycle + 1 >= first && (cycle + 1 - first) % ROUND == 0) void'(present(5, tile));
      step();
      park_retries(1, 5, 1000000);
    end

    step(8);
    park_retries(1, 5, 0);
    judge_victim("starve_holder", 5, tile, first);
    drain();
  endtask

  // ==========================================================================
  // HOLD RULES
  // ==========================================================================

  // Rows of the hold cases. The row numbers are chosen so that the pointer alone would
  // give each contested cycle to the other row, and the hold passes from the holder
  // to the first waiting row.
  localparam int OWNER = 0;
  localparam int MERGER = 3;
  localparam int PROBE = 2;
  localparam int LATE_PROBE = 5;
  localparam int HOLDER = 9;
  localparam int NEXT_HOLDER = 11;
  localparam int LAST_HOLDER = 14;
  localparam int MERGE_TILES = 12;
  localparam int SETUP_ENTRIES = MERGE_TILES + 9;   // both ways, 7 staged tiles and the merge tiles

  logic [31:0] full_ways [2];
  logic [31:0] full_set_tiles [3];      // holder, next holder, last holder
  logic [31:0] merge_tiles [MERGE_TILES];
  logic [31:0] setup_tiles [$];         // the owner's tiles, oldest first
  int          activation_first;
  int          hold_bank = 0;           // bank of the cases built on hold_setup
  int          holder = HOLDER;         // row of the hold in the cases built on hold_setup

  // The hold bank with its staging full of the owner's tiles, which holds its credit. Way 0
  // of a set is staged first and way 1 waits with the merge tiles, so the set is full
  // while spare fetch slots stay free, and the merge tiles are never issued.
  task automatic hold_setup(input int spare = 3);
    logic [31:0] primer;
    int first;
    int last;
    int set;

    for (int row = 0; row < ROWS; row++) row_retry_delay[row] = 1000000;
    row_credit_mode[OWNER] = CREDIT_HOLD;
    primer = fresh_tile((hold_bank + 1) % BANKS);
    first = present(OWNER, primer);
    wait_multicast_end(primer, first, last);

    set = (fresh_set[hold_bank] + 64) % 128;
    fresh_tag = fresh_tag + 8;
    full_ways[0] = make_tile(23'(fresh_tag), 7'(set), 2'(hold_bank));
    full_ways[1] = make_tile(23'(fresh_tag + 1), 7'(set), 2'(hold_bank));
    for (int index = 0; index < 3; index++) full_set_tiles[index] = make_tile(23'(fresh_tag + 2 + index), 7'(set), 2'(hold_bank));
    setup_tiles.delete();
    setup_tiles.push_back(full_ways[0]);
    for (int index = 0; index < 7; index++) setup_tiles.push_back(fresh_tile(hold_bank));
    setup_tiles.push_back(full_ways[1]);
    for (int index = 0; index < MERGE_TILES; index++) begin
      merge_tiles[index] = fresh_tile(hold_bank);
      setup_tiles.push_back(merge_tiles[index]);
    end
    for (int index = 0; index < SLOTS - SETUP_ENTRIES - spare; index++) setup_tiles.push_back(fresh_tile(hold_bank));
    foreach (setup_tiles[index]) begin
      void'(present(OWNER, setup_tiles[index]));
      step();
    end
    step(60);
  endtask

  // The holder is refused for set full four times, two cycles apart. Activated is the
  // cycle of the request whose refusal makes the hold active.
  task automatic hold_activate(output int activated);
    activation_first = cycle + 1;
    for (int refusal = 0; refusal < HOLD_REFUSALS; refusal++) begin
      while (cycle + 1 < activation_first + 2 * refusal) step();
      activated = present(holder, full_set_tiles[0]);
    end
  endtask

  task automatic check_activation();
    for (int refusal = 0; refusal < HOLD_REFUSALS; refusal++) expect_outcome(holder, activation_first + 2 * refusal, RETRY, "set full");
  endtask

  // Way 0 of the full set and its fetch slot are freed.
  task automatic free_hold_way();
    int last;
    int first;
    first = cycle;
    row_release[OWNER] = 1'b1;
    wait_multicast_end(full_ways[0], first, last);
  endtask

  // The holder allocates its tile in cycle passed, once way 0 is free.
  task automatic hold_pass(output int passed);
    free_hold_way();
    passed = present(HOLDER, full_set_tiles[0]);
  endtask

  task automatic present_at(input int row, input logic [31:0] tile, input int at);
    while (cycle + 1 < at) step();
    if (cycle + 1 != at) fail($sformatf("request of row %0d placed in cycle %0d, expected %0d", row, cycle + 1, at));
    void'(present(row, tile));
  endtask

  // A core reset ends every case, so that the next one starts from known tables.
  task automatic hold_cleanup();
    core_reset_pulse(4);
    step(4);
    for (int row = 0; row < ROWS; row++) row_retry_delay[row] = 0;
    row_credit_mode[OWNER] = CREDIT_EAGER;
  endtask

  // The crossbar sees an activation and a passing four presentation cycles after the
  // request whose decision made it, and the bank from the next decision on. The
  // holder's tile wins on a new hold one cycle after the crossbar sees it, whatever
  // tile the bank's previous hold had.
  task automatic hold_lag_cases();
    int activated;
    int passed;
    int probe_at;

    // activation: held from the next decision, crossbar priority from p + 5. With one
    // slot free, the probe is held only by the last free slot.
    for (int offset = 4; offset <= 5; offset++) begin
      hold_setup(1);
      hold_activate(activated);
      probe_at = activated + 1;
      present_at(PROBE, fresh_tile(hold_bank), probe_at);
      present_at(HOLDER, full_set_tiles[0], activated + offset);
      void'(present(MERGER, merge_tiles[0]));
      check_activation();
      expect_outcome(PROBE, probe_at, RETRY, "last free slot, allocation decided right after the activation");
      expect_outcome(MERGER, activated + offset, offset == 4 ? ACCEPT : RETRY,
                     $sformatf("merge against the holder %0d cycles after the activation", offset));
      hold_cleanup();
    end

    // passing: crossbar priority of the old holder up to p + 3
    for (int offset = 3; offset <= 4; offset++) begin
      hold_setup();
      hold_activate(activated);
      check_activation();
      probe_at = present(NEXT_HOLDER, full_set_tiles[1]);
      expect_outcome(NEXT_HOLDER, probe_at, RETRY, "set of the hold's tile");
      hold_pass(passed);
      present_at(HOLDER, full_set_tiles[0], passed + offset);
      void'(present(MERGER, merge_tiles[1]));
      expect_outcome(HOLDER, passed, ACCEPT, "holder allocates once a way is free");
      expect_outcome(MERGER, passed + offset, offset == 3 ? RETRY : ACCEPT,
                     $sformatf("merge against the old holder %0d cycles after the passing", offset));
      hold_cleanup();
    end

    // second activation: at p + 4 the pointer still decides, also for a request of the
    // new holder for the previous hold's tile. The pointer stands after the next holder
    // and favours the merger.
    hold_setup();
    hold_activate(activated);
    check_activation();
    probe_at = present(NEXT_HOLDER, full_set_tiles[1]);
    expect_outcome(NEXT_HOLDER, probe_at, RETRY, "set of the hold's tile");
    hold_pass(passed);
    expect_outcome(HOLDER, passed, ACCEPT, "holder allocates once a way is free");
    activated = present(NEXT_HOLDER, full_set_tiles[1]);
    present_at(NEXT_HOLDER, full_set_tiles[0], activated + 4);
    void'(present(MERGER, merge_tiles[2]));
    expect_outcome(NEXT_HOLDER, activated, RETRY, "set full, passed hold made active");
    expect_outcome(MERGER, activated + 4, ACCEPT, "merge against the new holder's request for the previous hold's tile, 4 cycles after the activation");
    expect_outcome(NEXT_HOLDER, activated + 4, RETRY, "crossbar loser to the pointer, 4 cycles after the activation");
    hold_cleanup();
  endtask

  // A passed hold is recorded with a count of 3 and resolved at its row's first
  // request that the bank refuses or accepts. Kind 0: a merge is accepted and passes
  // it on. Kind 1: a retry as waiting leaves it recorded. Kind 2: a refusal makes it
  // active. The probes see the hold through the last free slot, which only an active
  // hold keeps.
  task automatic hold_resolution_case(input int kind);
    string what;
    int activated;
    int passed;
    int at;
    int resolved;

    what = kind == 0 ? "accepted" : kind == 1 ? "waiting" : "refused";
    hold_setup(3);
    at = present(NEXT_HOLDER, merge_tiles[2]);
    expect_outcome(NEXT_HOLDER, at, ACCEPT, "merge");
    hold_activate(activated);
    check_activation();
    at = present(NEXT_HOLDER, full_set_tiles[1]);
    step();
    void'(present(LAST_HOLDER, full_set_tiles[2]));
    expect_outcome(NEXT_HOLDER, at, RETRY, "set of the hold's tile");
    expect_outcome(LAST_HOLDER, at + 1, RETRY, "set of the hold's tile");
    hold_pass(passed);
    expect_outcome(HOLDER, passed, ACCEPT, "holder allocates once a way is free");
    at = present(PROBE, fresh_tile(hold_bank));
    expect_outcome(PROBE, at, ACCEPT, "allocation while the passed hold is recorded");

    case (kind)
      0: resolved = present(NEXT_HOLDER, merge_tiles[3]);
      1: resolved = present(NEXT_HOLDER, merge_tiles[2]);
      default: resolved = present(NEXT_HOLDER, full_set_tiles[1]);
    endcase
    expect_outcome(NEXT_HOLDER, resolved, kind == 0 ? ACCEPT : RETRY, $sformatf("passed hold resolved, %s", what));
    if (kind < 2) begin
      at = present(LAST_HOLDER, full_set_tiles[2]);
      expect_outcome(LAST_HOLDER, at, RETRY, "set full, refusal of the row after the next holder");
    end
    at = present(LATE_PROBE, fresh_tile(hold_bank));
    expect_outcome(LATE_PROBE, at, ACCEPT, $sformatf("allocation of another set with two slots free, %s", what));
    at = present(PROBE, fresh_tile(hold_bank));
    expect_outcome(PROBE, at, kind == 1 ? ACCEPT : RETRY, $sformatf("last free slot after the passed hold was resolved, %s", what));
  endtask

  // The last case leaves the next holder active and the last holder waiting. After a
  // core reset the old holder has no crossbar priority, and the bank holds nothing.
  task automatic hold_reset_case();
    logic [31:0] tile;
    int at;

    core_reset_pulse(4);
    step(4);
    for (int row = 0; row < ROWS; row++) row_retry_delay[row] = 0;
    row_credit_mode[OWNER] = CREDIT_EAGER;
    tile = fresh_tile(hold_bank);
    at = present(NEXT_HOLDER, full_set_tiles[1]);
    void'(present(MERGER, tile));
    expect_outcome(MERGER, at, ACCEPT, "allocation after a core reset in mid-hold");
    expect_outcome(NEXT_HOLDER, at, RETRY, "old holder after a core reset, pointer at row 0");
    at = present(LAST_HOLDER, fresh_tile(hold_bank));
    expect_outcome(LAST_HOLDER, at, ACCEPT, "allocation of a waiting row after a core reset");
    random_traffic(400, 16, 300);
    drain();
  endtask

  // B1: the holder presents its hold tile in every cycle and the merger presents a
  // new merge tile in every cycle. The merger loses, takes the turn, and then wins
  // at its first or second contest, so it never has more than five retries in a row.
  task automatic contest_case();
    int activated;
    int first;
    int run;
    int longest;
    int accepts;
    int result;

    hold_setup();
    hold_activate(activated);
    while (cycle + 1 < activated + 5) step();
    first = cycle + 1;
    for (int index = 0; index < MERGE_TILES; index++) begin
      void'(present(HOLDER, full_set_tiles[0]));
      void'(present(MERGER, merge_tiles[index]));
      step();
    end
    check_activation();
    while (cycle <= first + MERGE_TILES + 7) step();
    run = 0;
    longest = 0;
    accepts = 0;
    for (int at = first; at < first + MERGE_TILES; at++) begin
      result = outcome_of(MERGER, at);
      if (result == ACCEPT) begin
        accepts = accepts + 1;
        run = 0;
      end else begin
        run = run + 1;
        if (run > longest) longest = run;
      end
    end
    if (accepts == 0 || longest > 5) begin
      fail($sformatf("contest: a row with the turn accepted %0d times in %0d cycles, up to %0d retries in a row, against a holder that presents every cycle",
                     accepts, MERGE_TILES, longest));
    end else begin
      $display("contest: merger accepted %0d times in %0d cycles, at most %0d retries in a row", accepts, MERGE_TILES, longest);
    end
    hold_cleanup();
  endtask

  // B2, the case of RF-3a: the holder presents its hold tile and one cycle later a
  // tile that it already waits on, while the merger presents a new tile in every
  // cycle and so keeps taking the turn. Once the way is free, the first or second
  // presentation of the hold tile is accepted.
  task automatic turn_holder_case();
    logic [31:0] tile;
    int activated;
    int at;
    int free_seen;
    int accepted_cycle;
    int count;
    int first;

    hold_setup();
    at = present(HOLDER, merge_tiles[4]);
    expect_outcome(HOLDER, at, ACCEPT, "merge");
    hold_activate(activated);
    check_activation();
    tile = fresh_tile(hold_bank);
    first = cycle;
    row_release[OWNER] = 1'b1;
    free_seen = NONE;
    accepted_cycle = NONE;
    while (cycle < first + 400 && accepted_cycle == NONE) begin
      if ((cycle + 1 - first) % 2 == 0) void'(present(HOLDER, full_set_tiles[0]));
      else void'(present(HOLDER, merge_tiles[4]));
      void'(present(MERGER, tile));
      step();
      accepted_cycle = accepted_at(HOLDER, full_set_tiles[0], first);
    end
    wait_multicast_end(full_ways[0], first, free_seen);

    // The way is free once its last beat has been read from staging, at most 7 cycles
    // before the beat reaches the rows, so a request presented 4 cycles before that
    // is decided with the way free.
    if (accepted_cycle == NONE) begin
      fail("turn against the holder: the hold tile was not accepted");
    end else begin
      count = 0;
      for (int presented = free_seen - 4; presented <= accepted_cycle; presented++) begin
        if ((presented - first) % 2 == 0) count = count + 1;
      end
      if (count > 2) begin
        fail($sformatf("turn against the holder: hold tile accepted in cycle %0d, at its presentation %0d after the way was free (last beat in cycle %0d)",
                       accepted_cycle, count, free_seen));
      end else begin
        $display("turn against the holder: hold tile accepted in cycle %0d, last beat of the freed way in cycle %0d", accepted_cycle, free_seen);
      end
    end
    hold_cleanup();
  endtask

  // While the hold is active, allocations of other sets go on as long as two fetch
  // slots are free, and the last free slot is kept. This applies to the holder's own
  // tiles other than the hold's tile as well, and accepting one of them leaves the
  // hold active. Once a way of the hold's set is free, every new tile of that set
  // but the hold's tile is held until the holder has taken the way.
  task automatic reserve_case();
    logic [31:0] own_set_tile;
    int activated;
    int at;
    int passed;

    hold_setup(3);
    hold_activate(activated);
    check_activation();
    at = present(HOLDER, fresh_tile(hold_bank));
    expect_outcome(HOLDER, at, ACCEPT, $sformatf("bank %0d: holder's own tile of another set, three slots free", hold_bank));
    at = present(PROBE, fresh_tile(hold_bank));
    expect_outcome(PROBE, at, ACCEPT, $sformatf("bank %0d: allocation of another set, two slots free", hold_bank));
    at = present(LAST_HOLDER, fresh_tile(hold_bank));
    expect_outcome(LAST_HOLDER, at, RETRY, $sformatf("bank %0d: held, last free slot", hold_bank));
    at = present(HOLDER, fresh_tile(hold_bank));
    expect_outcome(HOLDER, at, RETRY, $sformatf("bank %0d: holder's own tile of another set held, last free slot", hold_bank));

    free_hold_way();
    fresh_tag = fresh_tag + 1;
    own_set_tile = make_tile(23'(fresh_tag), 7'(set_of(full_set_tiles[0])), 2'(hold_bank));
    at = present(HOLDER, own_set_tile);
    expect_outcome(HOLDER, at, RETRY, "holder's own other tile held, free way in the hold's set");
    at = present(NEXT_HOLDER, full_set_tiles[1]);
    step();
    passed = present(HOLDER, full_set_tiles[0]);
    expect_outcome(NEXT_HOLDER, at, RETRY, "held, free way in the set of the hold's tile");
    expect_outcome(HOLDER, passed, ACCEPT, "holder takes the free way for the hold's tile");
    hold_cleanup();
  endtask

  // Design review RV-1. Row 0 is retried as issued on tile 0x10, whose reader holds
  // its credit, and its fourth retry makes the hold active. Rows 2 to 5 then present
  // new tiles of other sets and are accepted at once, while a new tile of set 4 is
  // held until row 0 has allocated 0x10 again.
  task automatic issued_hold_case();
    logic [31:0] primer;
    logic [31:0] same_set;
    int first;
    int last;
    int at;
    int held_at;
    int accepted_cycle;
    int other_at;
    int late;

    row_credit_mode[1] = CREDIT_HOLD;
    primer = fresh_tile(1);
    first = present(1, primer);
    wait_multicast_end(primer, first, last);
    at = present(1, 32'h10);
    expect_outcome(1, at, ACCEPT, "allocation of tile 0x10");
    wait_staged(32'h10);

    first = present(0, 32'h10);
    late = first + HOLD_REFUSALS * ROUND;
    for (int row = 2; row <= 5; row++) present_at(row, 32'h10 + 32'(4 * (row - 1)), late + row - 1);
    same_set = make_tile(23'd1, 7'd4, 2'd0);
    held_at = late + 5;
    present_at(6, same_set, held_at);
    for (int refusal = 0; refusal < HOLD_REFUSALS; refusal++) expect_outcome(0, first + ROUND * refusal, RETRY, "issued");
    for (int row = 2; row <= 5; row++) expect_outcome(row, late + row - 1, ACCEPT, "new tile of another set while the hold from cause issued is active");
    expect_outcome(6, held_at, RETRY, "held, free way in the set of the hold's tile");

    row_credit_mode[1] = CREDIT_EAGER;
    release_credit(1);
    wait_accepted(0, 32'h10, first, accepted_cycle);
    other_at = accepted_at(6, same_set, held_at);
    if (other_at != NONE && accepted_cycle != NONE && other_at < accepted_cycle) begin
      fail($sformatf("row 6 allocated in the hold's set in cycle %0d, before row 0 took tile 0x10 again", other_at));
    end
    drain();
  endtask

  // Design review RV-2. The holder merges a tile of another set while its hold is
  // active. The hold stays with it, so the way freed next in the full set goes to the
  // hold's tile and not to the waiting row that presents a tile of the same set.
  task automatic holder_merge_case();
    int activated;
    int at;
    int merged;
    int passed;

    hold_setup(3);
    hold_activate(activated);
    check_activation();
    at = present(NEXT_HOLDER, full_set_tiles[1]);
    expect_outcome(NEXT_HOLDER, at, RETRY, "set of the hold's tile");
    merged = present(HOLDER, merge_tiles[5]);
    expect_outcome(HOLDER, merged, ACCEPT, "holder merges a tile of another set");

    free_hold_way();
    at = present(NEXT_HOLDER, full_set_tiles[1]);
    step();
    passed = present(HOLDER, full_set_tiles[0]);
    expect_outcome(NEXT_HOLDER, at, RETRY, "held after the holder's merge, free way in the hold's set");
    expect_outcome(HOLDER, passed, ACCEPT, "freed way to the hold's tile after the holder's merge");
    hold_cleanup();
  endtask

  function automatic logic [31:0] other_set_tile();
    logic [31:0] tile;
    tile = fresh_tile(hold_bank);
    while (set_of(tile) == set_of(full_set_tiles[0])) tile = fresh_tile(hold_bank);
    return tile;
  endfunction

  // The owner's entries are freed one at a time, oldest first, while the hold is
  // active, so the free slots walk through the whole fetch table. From the second
  // release on, two slots are free and an allocation of another set goes on and
  // takes one. The last free slot is then kept, wherever it sits.
  task automatic slot_sweep_case();
    int activated;
    int last;
    int at;

    hold_setup(0);
    hold_activate(activated);
    check_activation();
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      row_release[OWNER] = 1'b1;
      wait_multicast_end(setup_tiles[slot], activated, last);
      if (slot > 0) begin
        at = present(PROBE, other_set_tile());
        expect_outcome(PROBE, at, ACCEPT, $sformatf("bank %0d: allocation of another set, two slots free after %0d releases", hold_bank, slot + 1));
      end
      at = present(LATE_PROBE, other_set_tile());
      expect_outcome(LATE_PROBE, at, RETRY, $sformatf("bank %0d: held, last free slot after %0d releases", hold_bank, slot + 1));
    end
    hold_cleanup();
  endtask

  // A row retried as waiting is not refused, even while its set is full. The next
  // holder merges into way 1 of the full set and presents that tile again. When the
  // holder takes its tile, no other row waits, so the hold is released and the next
  // holder's refusal that follows only records a new one. The last free slot then
  // goes to the probe.
  task automatic waiting_row_case();
    int activated;
    int at;
    int passed;

    hold_setup(1);
    at = present(NEXT_HOLDER, full_ways[1]);
    expect_outcome(NEXT_HOLDER, at, ACCEPT, "merge into way 1 of the full set");
    at = present(NEXT_HOLDER, full_ways[1]);
    expect_outcome(NEXT_HOLDER, at, RETRY, "waiting, set full");
    hold_activate(activated);
    check_activation();
    hold_pass(passed);
    expect_outcome(HOLDER, passed, ACCEPT, "holder allocates once a way is free");

    at = present(NEXT_HOLDER, full_set_tiles[1]);
    expect_outcome(NEXT_HOLDER, at, RETRY, "set full, first refusal after the release");
    at = present(PROBE, fresh_tile(hold_bank));
    expect_outcome(PROBE, at, ACCEPT, $sformatf("bank %0d: last free slot after a release, a row only retried as waiting", hold_bank));
    hold_cleanup();
  endtask

  // The crossbar keeps the hold's tile of the activation while other rows' requests
  // reach the bank. After the probe's allocation the pointer favours the late probe
  // over the holder, and the holder's request for the hold's tile still wins.
  task automatic hold_tile_case();
    int activated;
    int at;

    hold_setup(3);
    hold_activate(activated);
    check_activation();
    while (cycle + 1 < activated + 5) step();
    at = present(PROBE, fresh_tile(hold_bank));
    expect_outcome(PROBE, at, ACCEPT, "allocation of another set, three slots free");
    at = present(HOLDER, full_set_tiles[0]);
    void'(present(LATE_PROBE, merge_tiles[6]));
    expect_outcome(LATE_PROBE, at, RETRY, $sformatf("bank %0d: crossbar loser to the hold's tile after another allocation", hold_bank));
    expect_outcome(HOLDER, at, RETRY, "set full");
    hold_cleanup();
  endtask

  // Every row but the owner holds every bank in turn. After the activation the
  // crossbar's pointer stands just after the holder, so the pointer alone would give
  // the next row the cycle in which both present: the next row's new tile of another
  // set must lose to the holder's hold tile in the crossbar.
  task automatic holder_sweep_case();
    int activated;
    int at;
    int loser;

    for (int bank = 0; bank < BANKS; bank++) begin
      hold_bank = bank;
      for (int row = 1; row < ROWS; row++) begin
        holder = row;
        loser = (row + 1) % ROWS == OWNER ? OWNER + 1 : (row + 1) % ROWS;
        hold_setup(3);
        hold_activate(activated);
        check_activation();
        while (cycle + 1 < activated + 5) step();
        at = present(holder, full_set_tiles[0]);
        void'(present(loser, fresh_tile(hold_bank)));
        expect_outcome(loser, at, RETRY, $sformatf("bank %0d: row %0d loses the crossbar to holder %0d's hold tile", bank, loser, row));
        expect_outcome(holder, at, RETRY, "set full");
        hold_cleanup();
      end
    end
    holder = HOLDER;
    hold_bank = 0;
  endtask

  task automatic run_hold_rules();
    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    crossbar_enable = 1'b1;
    hold_lag_cases();
    for (int kind = 0; kind < 3; kind++) begin
      hold_resolution_case(kind);
      if (kind < 2) hold_cleanup();
    end
    hold_reset_case();

    // reserve and hold tile in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      hold_bank = bank;
      reserve_case();
      slot_sweep_case();
      waiting_row_case();
      hold_tile_case();
    end
    hold_bank = 0;
    holder_sweep_case();

    issued_hold_case();
    crossbar_enable = 1'b0;
  endtask

  task automatic run_starve();
    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    crossbar_enable = 1'b1;
    contest_case();
    turn_holder_case();
    holder_merge_case();
    drain();
    crossbar_enable = 1'b0;
    run_starve_issued();
    run_starve_holder();
  endtask

  // Row 0 keeps the credit of its first tile, so its second tile of the waiting bank
  // keeps the turn. Rows 2 to 13 keep the next bank busy, and row 14's tile of the bank
  // after that must go round-robin with it. A busy tile granted just before row 14's
  // tile reached the root can still start after its read, so one such start is allowed.
  // In the second wait row 0 also asks the third bank for a tile, which must follow the
  // waiting bank's grant, since the busy bank had the last grant.
  task automatic tree_wait_case(input int wait_bank);
    logic [31:0] kept_tile;
    logic [31:0] waiting_tile;
    logic [31:0] apart_tile;
    logic [31:0] behind_tile;
    int busy_bank;
    int third_bank;
    int presented;
    int last;
    int limit;
    int read_done;
    int apart_beat;
    int waiting_beat;
    int behind_beat;
    int passed;

    busy_bank = (wait_bank + 1) % BANKS;
    third_bank = (wait_bank + 2) % BANKS;
    read_done = cycle;

    // first wait of the turn bank
    row_credit_mode[0] = CREDIT_HOLD;
    kept_tile = fresh_tile(wait_bank);
    presented = present(0, kept_tile);
    wait_multicast_end(kept_tile, presented, last);
    waiting_tile = fresh_tile(wait_bank);
    void'(present(0, waiting_tile));
    wait_staged(waiting_tile);
    step(20);

    // busy bank
    // R and the tree both carry one beat per cycle, so the busy bank keeps staged tiles
    // ahead of the tree only if its staging fills first. Its rows keep their first
    // tiles until all its staging slots are full.
    source_bank = busy_bank;
    for (int row = 2; row < 14; row++) begin
      row_credit_mode[row] = CREDIT_HOLD;
      row_source_permille[row] = 1000;
      row_outstanding_limit[row] = 2;
    end
    limit = cycle + 1000;
    while (staged[busy_bank].size() < 8 && cycle < limit) step();
    if (staged[busy_bank].size() < 8) fail($sformatf("bank %0d staged only %0d tiles for rows that hold no credit", busy_bank, staged[busy_bank].size()));
    for (int row = 2; row < 14; row++) begin
      row_credit_mode[row] = CREDIT_EAGER;
      row_release[row] = 1'b1;
    end
    step(40);

    // a tile of the third bank apart from the waiting mask
    row_credit_mode[14] = CREDIT_HOLD;
    apart_tile = fresh_tile(third_bank);
    void'(present(14, apart_tile));
    wait_staged(apart_tile);
    foreach (staged[third_bank][index]) begin
      if (staged[third_bank][index].tile == apart_tile) read_done = staged[third_bank][index].complete;
    end
    limit = cycle + 300;
    while (multicast_start(apart_tile, read_done) == NONE && cycle < limit) step();
    apart_beat = multicast_start(apart_tile, read_done);
    if (apart_beat == NONE) begin
      fail($sformatf("bank %0d waits for a credit: tile %h of bank %0d still waits %0d cycles after its read, while bank %0d was granted %0d tiles",
                     wait_bank, apart_tile, third_bank, cycle - read_done, busy_bank, multicasts_between(busy_bank, read_done, cycle)));
    end else begin
      passed = multicasts_between(busy_bank, read_done, apart_beat);
      if (passed > 1) begin
        fail($sformatf("bank %0d waits for a credit: tile %h of bank %0d started %0d cycles after its read, behind %0d tiles of bank %0d, bound 1",
                       wait_bank, apart_tile, third_bank, apart_beat - read_done, passed, busy_bank));
      end
    end
    release_credit(0);
    wait_multicast_end(waiting_tile, presented, last);
    wait_multicast_end(apart_tile, presented, last);

    // second wait, with a tile of the third bank behind it
    waiting_tile = fresh_tile(wait_bank);
    presented = present(0, waiting_tile);
    wait_staged(waiting_tile);
    step(30);
    behind_tile = fresh_tile(third_bank);
    void'(present(0, behind_tile));
    wait_staged(behind_tile);
    step(30);
    row_credit_mode[0] = CREDIT_EAGER;
    release_credit(0);
    wait_multicast_end(behind_tile, presented, last);
    waiting_beat = multicast_start(waiting_tile, presented);
    behind_beat = multicast_start(behind_tile, presented);
    passed = multicasts_between(busy_bank, waiting_beat, behind_beat);
    if (waiting_beat == NONE || behind_beat < waiting_beat) begin
      fail($sformatf("tile %h of bank %0d started before the waiting tile %h of bank %0d", behind_tile, third_bank, waiting_tile, wait_bank));
    end else if (passed > 0) begin
      fail($sformatf("bank %0d granted after its wait: tile %h of bank %0d, next in turn, started behind %0d more tile(s) of bank %0d",
                     wait_bank, behind_tile, third_bank, passed, busy_bank));
    end
    drain();
    source_bank = -1;
  endtask

  task automatic run_credits();
    logic [31:0] tiles [$];
    logic [31:0] first_tile;
    logic [31:0] shared_tile;
    logic [31:0] overlap_tile;
    logic [31:0] apart_tile;
    logic [31:0] left_tile;
    logic [31:0] right_tile;
    int presented;
    int last;
    int first_beat;
    int overlap_beat;
    int apart_beat;
    int left_end;
    int right_beat;

    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    probe_credit_to_beat(3);
    probe_credit_to_beat(12);

    // a pulse while the credit is held is ignored, and a staged tile waits past the stamp range
    row_credit_mode[4] = CREDIT_HOLD;
    row_force_pulse[4] = 1'b1;
    step(20);
    presented = cycle + 1;
    for (int index = 0; index < 10; index++) begin
      tiles.push_back(fresh_tile(1));
      void'(present(4, tiles[index], 2'(index)));
      step();
    end
    wait_multicast_end(tiles[0], presented, last);
    step(300);
    if (multicast_start(tiles[1], presented) != NONE) fail("second tile delivered to a row that holds no credit");
    if (read_rise(tiles[9], presented) != NONE) fail("tenth tile read while every staging slot is full");
    row_credit_mode[4] = CREDIT_STALL;
    row_drain_permille[4] = 250;
    wait_multicast_end(tiles[9], presented, last);
    tiles.delete();
    drain();

    // a bank waiting for a credit keeps its turn against overlapping masks only
    row_credit_mode[0] = CREDIT_HOLD;
    first_tile = fresh_tile(3);
    presented = present(0, first_tile);
    wait_multicast_end(first_tile, presented, last);
    shared_tile = fresh_tile(0);
    void'(present(0, shared_tile, 2'd1));
    void'(present(1, shared_tile, 2'd2));
    wait_staged(shared_tile);
    step(40);
    overlap_tile = fresh_tile(1);
    apart_tile = fresh_tile(2);
    void'(present(1, overlap_tile, 2'd3));
    void'(present(2, overlap_tile, 2'd0));
    void'(present(5, apart_tile, 2'd1));
    wait_staged(overlap_tile);
    wait_staged(apart_tile);
    step(60);
    apart_beat = multicast_start(apart_tile, presented);
    overlap_beat = multicast_start(overlap_tile, presented);
    if (apart_beat == NONE) fail("a tile with a disjoint mask waited behind a bank that waits for credits");
    if (overlap_beat != NONE) fail("a tile whose mask overlaps a waiting bank's mask went first");
    release_credit(0);
    row_credit_mode[0] = CREDIT_EAGER;
    wait_multicast_end(overlap_tile, presented, last);
    first_beat = multicast_start(shared_tile, presented);
    overlap_beat = multicast_start(overlap_tile, presented);
    if (first_beat == NONE || overlap_beat < first_beat) fail("the waiting bank lost its turn");
    drain();

    // two staged tiles released in one cycle follow each other with no idle cycle
    row_credit_mode[6] = CREDIT_HOLD;
    row_credit_mode[7] = CREDIT_HOLD;
    first_tile = fresh_tile(2);
    presented = present(6, first_tile);
    void'(present(7, first_tile));
    wait_multicast_end(first_tile, presented, last);
    left_tile = fresh_tile(0);
    right_tile = fresh_tile(1);
    void'(present(6, left_tile));
    void'(present(7, right_tile));
    wait_staged(left_tile);
    wait_staged(right_tile);
    step(40);
    row_release[6] = 1'b1;
    row_release[7] = 1'b1;
    step();
    wait_multicast_end(left_tile, presented, last);
    wait_multicast_end(right_tile, presented, last);
    left_end = multicast_finish(left_tile, presented);
    right_beat = multicast_start(right_tile, presented);
    if (right_beat < multicast_start(left_tile, presented)) begin
      left_end = multicast_finish(right_tile, presented);
      right_beat = multicast_start(left_tile, presented);
    end
    if (right_beat != left_end + 1) fail($sformatf("granted tiles %0d idle cycles apart", right_beat - left_end - 1));
    drain();

    // stalling rows return their credit only when empty, eager rows at the first beat
    set_fabric(900, 6, 30, 100, 1'b1, 0, 0);
    source_private_permille = 300;
    for (int index = 0; index < 24; index++) source_pool.push_back(fresh_tile(index % 4));
    for (int row = 0; row < ROWS; row++) begin
      row_credit_mode[row] = row < 8 ? CREDIT_STALL : CREDIT_EAGER;
      row_drain_permille[row] = 150 + 100 * (row % 4);
      row_source_permille[row] = 150;
      row_outstanding_limit[row] = 3;
    end
    step(2500);
    drain();
    source_pool.delete();

    // the other banks go round-robin while one waits, in two rotations of the banks
    set_fabric(1000, 1, 5, 0, 1'b0, 0, 0);
    program_windows(6, 6, 6, 6);
    tree_wait_case(1);
    tree_wait_case(3);
  endtask

  // Each bank takes every value of the list once. A window below WINDOW_MIN reads back,
  // and times its reads, as WINDOW_MIN.
  task automatic window_boundary();
    int written [6];
    int stored [6];
    int pick [BANKS];
    logic [135:0] image;
    logic [31:0] tile;
    int presented;

    written = '{0, 1, 5, 6, 7, 255};
    stored = '{6, 6, 6, 6, 7, 255};
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < BANKS; bank++) pick[bank] = (round + bank) % 6;
      program_windows(written[pick[0]], written[pick[1]], written[pick[2]], written[pick[3]]);

      // reads of every bank while the ring is read back
      fork
        ring_read(image);
        for (int bank = 0; bank < BANKS; bank++) begin
          tile = fresh_tile(bank);
          presented = present(4 * bank + round % 4, tile, 2'(round));
          expect_read_delay(tile, presented, stored[pick[bank]], $sformatf("bank %0d window written as %0d", bank, written[pick[bank]]));
          drain();
        end
      join

      for (int bank = 0; bank < BANKS; bank++) begin
        if (image[BANK_BASE[bank] + WINDOW_FIELD +: 8] != 8'(stored[pick[bank]])) begin
          fail($sformatf("bank %0d window written as %0d reads %0d, expected %0d", bank, written[pick[bank]],
                         image[BANK_BASE[bank] + WINDOW_FIELD +: 8], stored[pick[bank]]));
        end
      end
      check_ring_image(image, $sformatf("window boundary, round %0d", round));
    end
  endtask

  function automatic void check_map(input logic [135:0] image, input logic [7:0] window [BANKS], input logic [1:0] mode [BANKS],
                                    input logic [5:0] bit_index [BANKS], input int corrected [BANKS],
                                    input int uncorrectable [BANKS], input string what);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (image[BANK_BASE[bank] + WINDOW_FIELD +: 8] != window[bank]) begin
        fail($sformatf("%s: bank %0d window reads %0d, expected %0d", what, bank, image[BANK_BASE[bank] + WINDOW_FIELD +: 8], window[bank]));
      end
      if (image[BANK_BASE[bank] + INJECT_MODE_FIELD +: 2] != mode[bank]) begin
        fail($sformatf("%s: bank %0d inject_mode reads %0d, expected %0d", what, bank, image[BANK_BASE[bank] + INJECT_MODE_FIELD +: 2], mode[bank]));
      end
      if (image[BANK_BASE[bank] + INJECT_BIT_FIELD +: 6] != bit_index[bank]) begin
        fail($sformatf("%s: bank %0d inject_bit reads %0d, expected %0d", what, bank, image[BANK_BASE[bank] + INJECT_BIT_FIELD +: 6], bit_index[bank]));
      end
      if (image[BANK_BASE[bank] + CORRECTED_FIELD +: 8] != 8'(corrected[bank])) begin
        fail($sformatf("%s: bank %0d corrected reads %0d, expected %0d", what, bank, image[BANK_BASE[bank] + CORRECTED_FIELD +: 8], corrected[bank]));
      end
      if (image[BANK_BASE[bank] + UNCORRECTABLE_FIELD +: 8] != 8'(uncorrectable[bank])) begin
        fail($sformatf("%s: bank %0d uncorrectable reads %0d, expected %0d", what, bank,
                       image[BANK_BASE[bank] + UNCORRECTABLE_FIELD +: 8], uncorrectable[bank]));
      end
    end
    if (image[AXI_ERRORS_BASE +: 8] != 8'(axi_errors_expect)) begin
      fail($sformatf("%s: axi_errors reads %0d, expected %0d", what, image[AXI_ERRORS_BASE +: 8], axi_errors_expect % 256));
    end
  endfunction

  // Tiles of each bank in its own number, each asked for by four rows, one per slice.
  task automatic fill_banks(input int tiles [BANKS]);
    logic [31:0] tile;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < tiles[bank]; index++) begin
        tile = fresh_tile(bank);
        for (int slice = 0; slice < 4; slice++) begin
          void'(present(4 * slice + bank, tile, 2'(slice)));
          step();
        end
      end
    end
    drain();
  endtask

  // Every field read at its place in the ring register table. The banks hold other
  // settings and counts, so a bank or a field read from the wrong place does not match.
  task automatic ring_map();
    logic [7:0]   window [BANKS];
    logic [1:0]   mode [BANKS];
    logic [5:0]   bit_index [BANKS];
    int           tiles [BANKS];
    int           corrected [BANKS];
    int           uncorrectable [BANKS];
    logic [135:0] image;
    logic [135:0] marker;
    int           mismatches;
    bit           value;

    // settings alone, with a pattern shifted into the read-only cells
    window = '{8'd23, 8'd41, 8'd77, 8'd130};
    mode = '{2'd0, 2'd1, 2'd2, 2'd3};
    bit_index = '{6'd5, 6'd22, 6'd41, 6'd58};
    corrected = '{0, 0, 0, 0};
    uncorrectable = '{0, 0, 0, 0};
    image = settings_image(window, mode, bit_index);
    image[AXI_ERRORS_BASE +: 8] = 8'ha5;
    for (int bank = 0; bank < BANKS; bank++) begin
      image[BANK_BASE[bank] + CORRECTED_FIELD +: 8] = 8'h3c ^ 8'(bank);
      image[BANK_BASE[bank] + UNCORRECTABLE_FIELD +: 8] = 8'hc3 ^ 8'(bank);
    end
    ring_write(image);
    wait_settled();

    // capture, then a marker shifted through, which must leave ring_so after exactly 136 cells
    marker = {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
    @(negedge ring_clk);
    ring_idle(4);
    ring_step(1'b1, 1'b0, 1'b0, 1'b0, value);
    for (int index = 0; index < RING_CELLS; index++) ring_step(1'b0, 1'b1, 1'b0, marker[index], image[index]);
    mismatches = 0;
    for (int index = 0; index < RING_CELLS; index++) begin
      ring_step(1'b0, 1'b1, 1'b0, 1'b0, value);
      if (value != marker[index]) mismatches = mismatches + 1;
    end
    ring_idle(1);
    if (mismatches != 0) fail($sformatf("ring map: %0d of 136 marker bits did not come out 136 shifts later", mismatches));
    check_map(image, window, mode, bit_index, corrected, uncorrectable, "ring map, settings");

    // single errors, one to four tiles a bank
    window = '{8'd130, 8'd77, 8'd41, 8'd23};
    mode = '{2'd1, 2'd3, 2'd1, 2'd3};
    bit_index = '{6'd9, 6'd30, 6'd47, 6'd63};
    program_settings(window, mode, bit_index);
    tiles = '{1, 2, 3, 4};
    fill_banks(tiles);
    for (int bank = 0; bank < BANKS; bank++) corrected[bank] = BEATS * tiles[bank];

    // double errors in other numbers, with fabric errors for axi_errors
    window = '{8'd41, 8'd130, 8'd23, 8'd77};
    mode = '{2'd2, 2'd2, 2'd2, 2'd2};
    bit_index = '{6'd60, 6'd33, 6'd17, 6'd2};
    program_settings(window, mode, bit_index);
    set_fabric(1000, 8, 8, 0, 1'b0, 150, 0);
    tiles = '{3, 4, 1, 2};
    fill_banks(tiles);
    for (int bank = 0; bank < BANKS; bank++) uncorrectable[bank] = BEATS * tiles[bank];
    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);

    ring_read(image);
    check_map(image, window, mode, bit_index, corrected, uncorrectable, "ring map, counters");
    if (axi_errors_expect == 0) fail("ring map: the fabric returned no error beat, so axi_errors was not read");
    check_ring_image(image, "ring map");
  endtask

  // Every fetch slot times its own window. Entries of a long window take the lowest
  // slots while the short window is shifted in, and after the update eight probes a
  // bank take the next eight slots. Each probe is read with no other read waiting,
  // and the short windows keep the banks' reads in different cycles.
  task automatic slot_windows();
    logic [7:0]  window [BANKS];
    logic [1:0]  mode [BANKS];
    logic [5:0]  bit_index [BANKS];
    logic [31:0] probes [BANKS][8];
    int          presented [BANKS][8];

    for (int bank = 0; bank < BANKS; bank++) begin
      mode[bank] = 2'd0;
      bit_index[bank] = 6'd0;
    end
    for (int first = 0; first < SLOTS; first += 8) begin
      window = '{8'd255, 8'd255, 8'd255, 8'd255};
      program_settings(window, mode, bit_index);
      window = '{8'd12, 8'd16, 8'd20, 8'd8};
      @(negedge ring_clk);
      ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
      for (int index = 0; index < first; index++) begin
        for (int bank = 0; bank < BANKS; bank++) void'(present((index + 4 * bank) % ROWS, fresh_tile(bank)));
        step();
      end
      @(negedge ring_clk);
      ring_update_now();
      wait_settled();

      for (int index = 0; index < 8; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          probes[bank][index] = fresh_tile(bank);
          presented[bank][index] = present((4 * index + bank) % ROWS, probes[bank][index], 2'(index));
          step();
        end
      end
      for (int index = 0; index < 8; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          expect_read_delay(probes[bank][index], presented[bank][index], window[bank],
                            $sformatf("bank %0d, fetch slot %0d", bank, first + index));
        end
      end
      drain();
    end
  endtask

  // Due entries are issued oldest first, also when a slot is taken again. Slots 0 to 5
  // wait on slow reads, slot 6 is freed early, and slots 7 to 19 belong to rows that
  // hold their credit, so staging fills and slots 9 to 19 wait. Slot 6 is then taken
  // again, and slot 19 must be read before it.
  task automatic reused_slot_order();
    logic [31:0] primers [BANKS];
    logic [31:0] slow [BANKS][6];
    logic [31:0] quick [BANKS];
    int          first;
    int          rise;
    int          last;

    // rows 4 to 7 take their credit with a first tile and then hold it
    first = cycle + 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      row_credit_mode[4 + bank] = CREDIT_HOLD;
      primers[bank] = fresh_tile(bank);
      void'(present(4 + bank, primers[bank]));
    end
    for (int bank = 0; bank < BANKS; bank++) wait_multicast_end(primers[bank], first, last);

    // slots 0 to 5
    set_fabric(1000, 400, 400, 0, 1'b1, 0, 0);
    first = cycle + 1;
    for (int index = 0; index < 6; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        slow[bank][index] = fresh_tile(bank);
        void'(present(8 + 4 * (index % 2) + bank, slow[bank][index]));
      end
      step();
    end
    for (int index = 0; index < 6; index++) begin
      for (int bank = 0; bank < BANKS; bank++) wait_read(slow[bank][index], first, 300, rise);
    end

    // slot 6, then slots 7 to 19 with slower data, so that slot 6 is staged first
    first = cycle + 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      quick[bank] = fresh_tile(bank);
      void'(present(bank, quick[bank]));
    end
    set_fabric(1000, 8, 8, 0, 1'b1, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) wait_read(quick[bank], first, 300, rise);
    set_fabric(1000, 60, 60, 0, 1'b1, 0, 0);
    for (int index = 7; index < 20; index++) begin
      for (int bank = 0; bank < BANKS; bank++) void'(present(4 + bank, fresh_tile(bank)));
      step();
    end
    for (int bank = 0; bank < BANKS; bank++) wait_multicast_end(quick[bank], first, last);
    set_fabric(1000, 8, 8, 0, 1'b1, 0, 0);

    // slot 6 again, due before the held rows let staging drain
    for (int bank = 0; bank < BANKS; bank++) void'(present(bank, fresh_tile(bank)));
    step(40);
    for (int bank = 0; bank < BANKS; bank++) begin
      row_credit_mode[4 + bank] = CREDIT_EAGER;
      row_release[4 + bank] = 1'b1;
    end
    drain();
    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
  endtask

  task automatic run_window();
    logic [31:0] tile;
    logic [31:0] long_tile;
    logic [31:0] short_tile;
    logic [31:0] older_tile;
    logic [31:0] newer_tile;
    logic [31:0] blockers [$];
    logic [7:0]  window [BANKS];
    logic [1:0]  mode [BANKS];
    logic [5:0]  bit_index [BANKS];
    int presented;
    int long_presented;
    int short_presented;
    int older_rise;
    int newer_rise;
    int last;

    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      mode[bank] = 2'd0;
      bit_index[bank] = 6'd0;
    end

    // defaults, then the extremes of the window
    for (int bank = 0; bank < BANKS; bank++) begin
      tile = fresh_tile(bank);
      presented = present(bank * 4, tile);
      expect_read_delay(tile, presented, 16, "default window");
      drain();
    end
    window_boundary();

    // a change in mid-traffic
    source_private_permille = 1000;
    for (int row = 0; row < ROWS; row++) row_source_permille[row] = 60;
    window = '{8'd30, 8'd12, 8'd7, 8'd20};
    ring_write(settings_image(window, mode, bit_index));
    step(300);
    drain();
    for (int bank = 0; bank < BANKS; bank++) begin
      tile = fresh_tile(bank);
      presented = present($urandom_range(15, 0), tile);
      expect_read_delay(tile, presented, window_now[bank], "window changed in mid-traffic");
      drain();
    end
    check_counters("after the change");

    // long windows, then short ones: each entry keeps the window it was allocated with
    window = '{8'd16, 8'd60, 8'd200, 8'd16};
    program_settings(window, mode, bit_index);
    row_credit_mode[9] = CREDIT_HOLD;
    tile = fresh_tile(3);
    presented = present(9, tile);
    wait_multicast_end(tile, presented, last);
    for (int index = 0; index < 8; index++) begin
      blockers.push_back(fresh_tile(1));
      void'(present(9, blockers[index]));
      step();
    end
    foreach (blockers[index]) wait_staged(blockers[index]);
    window = '{8'd16, 8'd5, 8'd10, 8'd16};
    @(negedge ring_clk);
    ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
    long_tile = fresh_tile(2);
    older_tile = fresh_tile(1);
    long_presented = present(12, long_tile);
    step();
    void'(present(10, older_tile));
    step(20);
    @(negedge ring_clk);
    ring_update_now();
    wait_settled();
    short_tile = fresh_tile(2);
    newer_tile = fresh_tile(1);
    short_presented = present(13, short_tile);
    step();
    void'(present(11, newer_tile));
    expect_read_delay(short_tile, short_presented, 10, "short window after a long one");
    while (cycle < long_presented + 75) step();
    release_credit(9);
    wait_read(older_tile, long_presented, 600, older_rise);
    newer_rise = read_rise(newer_tile, long_presented);
    if (newer_rise != NONE && (older_rise == NONE || newer_rise < older_rise)) begin
      fail($sformatf("bank 1 read its newer due entry (cycle %0d) before the older one (cycle %0d)", newer_rise, older_rise));
    end
    row_credit_mode[9] = CREDIT_EAGER;
    release_credit(9);
    wait_read(newer_tile, long_presented, 600, newer_rise);
    expect_read_delay(long_tile, long_presented, 200, "long window kept after a shorter one");
    blockers.delete();
    drain();

    // a window lengthened after an allocation does not hold that entry
    tile = fresh_tile(2);
    window = '{8'd16, 8'd5, 8'd250, 8'd16};
    @(negedge ring_clk);
    ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
    presented = present(3, tile);
    step(4);
    @(negedge ring_clk);
    ring_update_now();
    expect_read_delay(tile, presented, 10, "window lengthened after the allocation");
    drain();

    slot_windows();
    reused_slot_order();
    ring_map();
  endtask

  task automatic ecc_batch(input int tiles_per_bank);
    logic [31:0] tile;
    for (int index = 0; index < tiles_per_bank; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        tile = fresh_tile(bank);
        for (int slice = 0; slice < 4; slice++) begin
          void'(present(4 * slice + bank, tile, 2'(slice)));
          step();
        end
      end
    end
    drain();
  endtask

  // Word k of the injection sweep: a double error in every fourth word, otherwise a
  // single error in the high half and then in the low half at each data bit in turn.
  function automatic logic [15:0] sweep_word(input int index);
    int single;
    if (index % 4 == 3) return {6'((index * 7) % 64), 2'd2, 8'd16};
    single = (index - index / 4) % 128;
    return {6'(single % 64), single < 64 ? 2'd3 : 2'd1, 8'd16};
  endfunction

  // Each update after a 16-cell shift hands every bank the next word of the sweep (bank
  // b takes word step + 2 * (3 - b)), while tiles of every bank are filled and read.
  // Tiles whose fill spans an update mix the two settings.
  task automatic ecc_sweep(input int first_word, input int steps);
    logic [16*16-1:0] stream;
    bit ignored;
    bit sweeping;
    for (int index = 0; index < 16; index++) stream[16*index +: 16] = sweep_word(first_word + index);
    sweeping = 1'b1;
    fork
      begin
        @(negedge ring_clk);
        ring_shift_in(stream[RING_CELLS-1:0], RING_CELLS);
        ring_update_now();
        for (int step_index = 0; step_index < steps; step_index++) begin
          for (int index = 0; index < 16; index++) begin
            int position;
            position = RING_CELLS + 16 * step_index + index;
            ring_step(1'b0, 1'b1, 1'b0, sweep_word(first_word + position / 16)[position % 16], ignored);
          end
          ring_update_now();
        end
        sweeping = 1'b0;
      end
      begin
        while (sweeping) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            void'(present(4 * $urandom_range(3, 0) + bank, fresh_tile(bank), 2'($urandom_range(3, 0))));
          end
          step($urandom_range(100, 70));
        end
      end
    join
    drain();
  endtask

  task automatic run_ecc();
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];

    set_fabric(1000, 8, 16, 0, 1'b1, 0, 0);
    window = '{8'd16, 8'd16, 8'd16, 8'd16};

    // single, double and high-half injection, and the wrap of a double error
    mode = '{2'd1, 2'd2, 2'd3, 2'd2};
    for (int bank = 0; bank < 3; bank++) bit_index[bank] = 6'($urandom_range(63, 0));
    bit_index[3] = 6'd63;
    program_settings(window, mode, bit_index);
    ecc_batch(3);
    check_counters("first injection");

    // fabric errors on top of the injection
    set_fabric(1000, 8, 16, 0, 1'b1, 150, 0);
    ecc_batch(3);
    check_counters("fabric errors");

    // the other modes on each bank
    set_fabric(1000, 8, 16, 50, 1'b1, 40, 0);
    mode = '{2'd3, 2'd1, 2'd2, 2'd1};
    for (int bank = 0; bank < 2; bank++) bit_index[bank] = 6'($urandom_range(63, 0));
    bit_index[2] = 6'd0;
    bit_index[3] = 6'd31;
    program_settings(window, mode, bit_index);
    ecc_batch(4);
    check_counters("second injection");

    // every data bit of both halves in every bank, with double errors between, read
    // back three times so that the low counter bits take many values
    set_fabric(1000, 6, 20, 100, 1'b1, 0, 0);
    for (int part = 0; part < 3; part++) begin
      ecc_sweep(60 * part, 62);
      check_counters($sformatf("injection sweep, part %0d", part));
    end

    // injection off
    mode = '{2'd0, 2'd0, 2'd0, 2'd0};
    set_fabric(1000, 8, 16, 0, 1'b0, 0, 0);
    program_settings(window, mode, bit_index);
    ecc_batch(2);
    check_counters("injection off");
  endtask

  task automatic random_traffic(input int cycles, input int pool_size, input int private_permille, input bit keep_pool = 1'b0);
    if (!keep_pool) begin
      source_pool.delete();
      for (int index = 0; index < pool_size; index++) source_pool.push_back(fresh_tile(index % 4));
      // tiles that share sets, so that ways run out
      for (int index = 0; index < 6; index++) begin
        fresh_tag = fresh_tag + 1;
        source_pool.push_back(make_tile(23'(fresh_tag), 7'(fresh_set[1]), 2'd1));
      end
    end
    source_private_permille = private_permille;
    for (int row = 0; row < ROWS; row++) begin
      row_source_permille[row] = $urandom_range(400, 50);
      row_outstanding_limit[row] = $urandom_range(5, 1);
      row_credit_mode[row] = $urandom_range(1, 0) ? CREDIT_STALL : CREDIT_EAGER;
      row_drain_permille[row] = $urandom_range(900, 100);
    end
    step(cycles);
  endtask

  // AR ROUND ROBIN
  // Pattern 0 keeps arready high, 1 raises it one cycle in four and 2 at random.
  // Arready in every second cycle is left out, because a pointer that moves only
  // while AR stalls would then give the right order.
  localparam int ROTATION_READS = 6;     // per bank, within its 8 staging slots

  task automatic ar_rotation_case(input int pattern);
    int presented [BANKS][ROTATION_READS];
    int issued [BANKS];
    int window_most;
    int previous;
    int bank;
    int total;
    int checked;
    int limit;
    bit all_waiting;

    // allocations, four banks per cycle
    set_fabric(0, 8, 16, 0, 1'b1, 0, 0);
    for (int index = 0; index < ROTATION_READS; index++) begin
      for (int row = 0; row < BANKS; row++) begin
        bank = (row + index) % BANKS;
        presented[bank][index] = present(row, fresh_tile(bank));
      end
      step();
    end

    // stall until every read is due
    window_most = 0;
    for (int index = 0; index < BANKS; index++) begin
      issued[index] = 0;
      if (int'(window_now[index]) > window_most) window_most = int'(window_now[index]);
    end
    while (cycle < presented[0][ROTATION_READS - 1] + window_most + 16) step();
    for (int row = 0; row < BANKS; row++) begin
      for (int index = 0; index < ROTATION_READS; index++) begin
        if (outcome_of(row, presented[(row + index) % BANKS][index]) != ACCEPT) begin
          fail($sformatf("AR rotation: row %0d not accepted in cycle %0d", row, presented[(row + index) % BANKS][index]));
        end
      end
    end

    // release and check the order
    previous = -1;
    total = 0;
    checked = 0;
    limit = cycle + 40 * BANKS * ROTATION_READS;
    while (total < BANKS * ROTATION_READS && cycle < limit) begin
      case (pattern)
        0: fabric_ready_permille = 1000;
        1: fabric_ready_permille = (cycle % 4 == 0) ? 1000 : 0;
        default: fabric_ready_permille = 400;
      endcase
      step();
      if (!(axi_arvalid && axi_arready)) continue;
      bank = int'(axi_arid[4:3]);
      all_waiting = 1'b1;
      for (int index = 0; index < BANKS; index++) if (issued[index] >= ROTATION_READS) all_waiting = 1'b0;
      if (previous >= 0 && all_waiting) begin
        checked = checked + 1;
        if (bank != (previous + 1) % BANKS) begin
          fail($sformatf("AR rotation, pattern %0d: read of bank %0d after one of bank %0d while every bank had reads waiting",
                         pattern, bank, previous));
        end
      end
      issued[bank] = issued[bank] + 1;
      previous = bank;
      total = total + 1;
    end
    if (total < BANKS * ROTATION_READS) fail($sformatf("AR rotation, pattern %0d: %0d of %0d reads on AR", pattern, total, BANKS * ROTATION_READS));
    if (checked == 0) fail($sformatf("AR rotation, pattern %0d: no read was checked", pattern));
    else $display("AR rotation, pattern %0d: %0d reads checked", pattern, checked);
    fabric_ready_permille = 1000;
    drain();
  endtask

  task automatic run_axi();
    for (int pattern = 0; pattern < 3; pattern++) ar_rotation_case(pattern);
    set_fabric(600, 5, 60, 200, 1'b1, 30, 30);
    random_traffic(2500, 40, 200);
    drain();
    check_counters("fabric errors");
    set_fabric(1000, 1, 3, 0, 1'b1, 10, 60);
    random_traffic(1500, 24, 100);
    drain();
    set_fabric(300, 20, 80, 300, 1'b1, 0, 20);
    random_traffic(1500, 24, 500);
    drain();
    check_counters("end");
    $display("FIGURE stray_beats %0d", stray_beats);
  endtask

  task automatic run_core_reset();
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];
    int lengths [3];

    set_fabric(900, 6, 30, 50, 1'b1, 20, 0);
    window = '{8'd50, 8'd50, 8'd50, 8'd50};
    mode = '{2'd1, 2'd0, 2'd3, 2'd0};
    bit_index = '{6'd5, 6'd0, 6'd40, 6'd0};
    program_settings(window, mode, bit_index);
    lengths = '{4, 5, 9};

    for (int round = 0; round < 3; round++) begin
      random_traffic($urandom_range(900, 500), 20, 300);
      for (int row = 0; row < ROWS; row++) row_source_permille[row] = 0;
      junk_in_reset = 1'b1;
      core_reset_pulse(lengths[round]);
      junk_in_reset = 1'b0;
      first_access_after_reset(0, window_now[3], "first access after a core reset");
      drain();
    end

    // the counters survive a core reset
    check_counters("before a quiet core reset");
    core_reset_pulse(4);
    step(10);
    check_counters("after a quiet core reset");

    // the same tiles again after a reset that cut them off
    random_traffic(600, 12, 0);
    core_reset_pulse(4);
    random_traffic(600, 0, 0, 1'b1);
    drain();
  endtask

  task automatic run_ring_reset();
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];
    logic [31:0] tile;
    int presented;

    set_fabric(950, 6, 20, 20, 1'b1, 0, 0);
    window = '{8'd40, 8'd40, 8'd40, 8'd40};
    mode = '{2'd0, 2'd0, 2'd1, 2'd3};
    bit_index = '{6'd0, 6'd0, 6'd17, 6'd2};
    program_settings(window, mode, bit_index);

    // ring reset alone in mid-traffic: traffic goes on, settings return to defaults
    random_traffic(500, 24, 300);
    ring_reset_pulse(4);
    step(400);
    drain();
    for (int bank = 0; bank < BANKS; bank++) begin
      tile = fresh_tile(bank);
      presented = present(bank, tile);
      expect_read_delay(tile, presented, 16, "default window after a ring reset");
      drain();
    end

    // the first ring operation after the reset takes effect in ring cycle 3
    window = '{8'd24, 8'd33, 8'd45, 8'd57};
    mode = '{2'd1, 2'd0, 2'd0, 2'd1};
    bit_index = '{6'd9, 6'd0, 6'd0, 6'd50};
    ring_reset_pulse(4);
    repeat (3) @(negedge ring_clk);
    ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
    ring_update_now();
    wait_settled();
    for (int bank = 0; bank < BANKS; bank++) begin
      tile = fresh_tile(bank);
      presented = present(bank + 4, tile);
      expect_read_delay(tile, presented, window_now[bank], "window written right after a ring reset");
      drain();
    end
    ecc_batch(2);
    check_counters("counters after a ring reset");

    // a quiet ring reset clears the counters
    ring_reset_pulse(4);
    step(20);
    check_counters("counters cleared by a ring reset");
  endtask

  task automatic run_resets();
    int kind;
    int offset;
    logic [31:0] tile;
    int presented;
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];

    window = '{8'd30, 8'd9, 8'd22, 8'd30};
    mode = '{2'd0, 2'd1, 2'd0, 2'd0};
    bit_index = '{6'd0, 6'd12, 6'd0, 6'd0};
    program_settings(window, mode, bit_index);

    for (int round = 0; round < 9; round++) begin
      set_fabric($urandom_range(1000, 500), $urandom_range(10, 2), $urandom_range(40, 10), $urandom_range(200, 0),
                 1'($urandom_range(1, 0)), 0, 0);
      junk_in_reset = 1'($urandom_range(1, 0));
      random_traffic($urandom_range(500, 150), $urandom_range(30, 8), $urandom_range(600, 0));
      kind = round % 3;
      offset = $urandom_range(40, 0);
      if (kind != 1) begin
        for (int row = 0; row < ROWS; row++) row_source_permille[row] = 0;
      end
      if (kind == 0) begin
        core_reset_pulse(4);
        first_access_after_reset(5, window_now[3], "first access after a core reset");
      end else if (kind == 1) begin
        ring_reset_pulse(4);
      end else begin
        fork
          ring_reset_pulse(4);
          begin
            step(offset);
            core_reset_pulse(4);
            first_access_after_reset(5, -1, "first access after both resets");
          end
        join
      end
      junk_in_reset = 1'b0;
      drain();
      if (kind != 0) begin
        tile = fresh_tile(3);
        presented = present(9, tile);
        expect_read_delay(tile, presented, 16, "default window after a ring reset");
        drain();
        program_settings(window, mode, bit_index);
      end
    end

    run_test_mode_resets();
  endtask

  // Test mode: the core reset pin low for two cycles, with the request presented in the
  // cycle in which it rises.
  task automatic test_mode_core_reset(input int row, input logic [31:0] tile, input logic [1:0] slice, output int presented);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    step();
    presented = present(row, tile, slice);
    core_rst_rising = 1'b1;
    step();
    core_rst_n = 1'b1;
    core_rst_rising = 1'b0;
    if (!fall_at(presented - 2)) fail($sformatf("test mode: request placed in cycle %0d, not in the cycle of the rise", presented));
  endtask

  // Test mode: window 100 in every bank after one or two updates since both resets,
  // then a core reset of two cycles or a ring reset of one ring cycle. Either reset
  // returns the core to window 16 until the next update. A handshake that the reset
  // leaves half done would show the parity of the updates instead.
  task automatic test_mode_default_window(input int updates, input bit ring);
    logic [7:0]  window [BANKS];
    logic [1:0]  mode [BANKS];
    logic [5:0]  bit_index [BANKS];
    logic [31:0] tiles [2];
    int presented [2];
    string what;

    what = $sformatf("test mode, window 100 from %0d update(s), then a %s reset", updates, ring ? "ring" : "core");
    fork
      ring_reset_pulse(4);
      core_reset_pulse(4);
    join
    window = '{8'd100, 8'd100, 8'd100, 8'd100};
    mode = '{2'd0, 2'd0, 2'd0, 2'd0};
    bit_index = '{6'd0, 6'd0, 6'd0, 6'd0};
    program_settings(window, mode, bit_index);
    if (updates == 2) begin
      @(negedge ring_clk);
      ring_update_now();
      wait_settled();
    end

    tiles[0] = fresh_tile(0);
    tiles[1] = fresh_tile(0);
    if (ring) begin
      ring_reset_pulse(1);
      step(cycles_from_ns(4.0 * ring_period_ns) + 12);
      presented[0] = present(7, tiles[0]);
    end else begin
      test_mode_core_reset(7, tiles[0], 2'd0, presented[0]);
    end
    while (cycle < presented[0] + 99) step();
    presented[1] = present(7, tiles[1]);
    for (int index = 0; index < 2; index++) begin
      expect_outcome(7, presented[index], ACCEPT, what);
      expect_read_delay(tiles[index], presented[index], 16, what);
    end
    drain();
  endtask

  // Test mode with scan_en at 0: each reset acts at the first edge at which its pin is
  // low, so the outputs are quiet from cycle 1 and a request in the cycle of the rise
  // is answered.
  task automatic run_test_mode_resets();
    logic [7:0]   window [BANKS];
    logic [1:0]   mode [BANKS];
    logic [5:0]   bit_index [BANKS];
    logic [135:0] image;
    logic [31:0]  tile;
    int presented;
    bit ignored;
    bit cleared;
    int corrected_before [BANKS];
    int uncorrectable_before [BANKS];
    int axi_errors_before;

    drain();
    test_mode = 1'b1;
    reset_lag = 0;
    window = '{8'd12, 8'd27, 8'd19, 8'd33};
    mode = '{2'd0, 2'd0, 2'd0, 2'd0};
    bit_index = '{6'd0, 6'd0, 6'd0, 6'd0};
    program_settings(window, mode, bit_index);

    // a core reset of one cycle in mid-traffic, then of two cycles with a request in
    // the cycle of the rise
    set_fabric(900, 4, 20, 50, 1'b1, 0, 0);
    junk_in_reset = 1'b1;
    random_traffic(300, 16, 300);
    core_reset_pulse(1);
    random_traffic(200, 0, 300, 1'b1);
    for (int row = 0; row < ROWS; row++) row_source_permille[row] = 0;
    tile = fresh_tile(3);
    test_mode_core_reset(6, tile, 2'd2, presented);
    junk_in_reset = 1'b0;
    expect_outcome(6, presented, ACCEPT, "test mode, request in the cycle in which the core reset rises");
    expect_read_delay(tile, presented, window_now[3], "test mode, request in the cycle in which the core reset rises");
    drain();

    // counters that read other than their reset values, then a ring reset of one ring
    // cycle with a capture in the cycle of the rise
    mode = '{2'd1, 2'd3, 2'd1, 2'd2};
    bit_index = '{6'd7, 6'd44, 6'd63, 6'd20};
    program_settings(window, mode, bit_index);
    set_fabric(1000, 4, 12, 0, 1'b1, 100, 0);
    ecc_batch(2);
    corrected_before = corrected_expect;
    uncorrectable_before = uncorrectable_expect;
    axi_errors_before = axi_errors_expect;
    ring_reset_pulse(1);
    ring_step(1'b1, 1'b0, 1'b0, 1'b0, ignored);
    for (int index = 0; index < RING_CELLS; index++) ring_step(1'b0, 1'b1, 1'b0, 1'b0, image[index]);

    // The core clears the counters through the ring reset's synchronizer, and they
    // reach the ring up to three ring cycles late, so this capture may read either
    // all the counts from before the reset or none.
    cleared = image[AXI_ERRORS_BASE +: 8] == 8'd0;
    for (int bank = 0; bank < BANKS; bank++) cleared = cleared && image[bank_base(bank) + CORRECTED_FIELD +: 16] == 16'd0;
    if (!cleared) begin
      corrected_expect = corrected_before;
      uncorrectable_expect = uncorrectable_before;
      axi_errors_expect = axi_errors_before;
    end
    check_ring_image(image, "test mode, capture in the cycle in which the ring reset rises");
    for (int bank = 0; bank < BANKS; bank++) begin
      corrected_expect[bank] = 0;
      uncorrectable_expect[bank] = 0;
    end
    axi_errors_expect = 0;
    mode = '{2'd0, 2'd0, 2'd0, 2'd0};
    bit_index = '{6'd0, 6'd0, 6'd0, 6'd0};
    program_settings(window, mode, bit_index);

    // a ring reset of one ring cycle, with the first shift of a ring write in the
    // cycle of the rise
    set_fabric(900, 4, 20, 50, 1'b1, 0, 0);
    random_traffic(200, 16, 300);
    window = '{8'd21, 8'd6, 8'd40, 8'd15};
    ring_reset_pulse(1);
    ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
    ring_update_now();
    wait_settled();
    drain();
    check_counters("test mode, ring write from the cycle in which the ring reset rises");
    for (int bank = 0; bank < BANKS; bank++) begin
      tile = fresh_tile(bank);
      presented = present(bank + 8, tile);
      expect_read_delay(tile, presented, window_now[bank], "test mode, window written from the ring reset's rise");
      drain();
    end

    // either reset and either parity of the updates
    test_mode_default_window(1, 1'b0);
    test_mode_default_window(2, 1'b0);
    test_mode_default_window(1, 1'b1);
    test_mode_default_window(2, 1'b1);

    test_mode = 1'b0;
    reset_lag = 2;
    step(4);
  endtask

  // Resets in each cycle of a ring-to-core settings transfer. Each step shifts one bank
  // word, so every bank takes its neighbour's window and bank 3 alternates between the
  // two values.
  task automatic run_transfer();
    logic [7:0] window [BANKS];
    logic [1:0] mode [BANKS];
    logic [5:0] bit_index [BANKS];
    logic [135:0] word;
    logic [31:0] tile;
    int presented;
    int reset_end;
    int transfer_cycles;
    int update_cycle;
    int values [2];

    set_fabric(1000, 6, 6, 0, 1'b0, 0, 0);
    values = '{3, 14};
    window = '{8'(values[1]), 8'(values[0]), 8'(values[1]), 8'(values[0])};
    mode = '{2'd0, 2'd0, 2'd0, 2'd0};
    bit_index = '{6'd0, 6'd0, 6'd0, 6'd0};
    word = settings_image(window, mode, bit_index);
    word[135:128] = 8'(values[0]);
    ring_write(word);
    wait_settled();
    transfer_cycles = 8 + cycles_from_ns(3.0 * ring_period_ns) + 2;

    // core reset: the transfer completes and the window is the programmed one
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      @(negedge ring_clk);
      word = '0;
      word[31:24] = 8'(values[offset % 2]);
      ring_shift_in(word, 32);
      ring_update_now();
      update_cycle = cycle;
      step(offset);
      core_reset_pulse(4);
      reset_end = cycle;
      while ($realtime < settle_time || cycle < reset_end + 3) step();
      tile = fresh_tile(3);
      presented = present(offset % ROWS, tile, 2'(offset));
      expect_read_delay(tile, presented, window_now[3], $sformatf("core reset %0d cycles into a transfer", reset_end - 4 - update_cycle));
    end
    drain();

    // ring reset: the settings return to their defaults
    for (int offset = 0; offset < 6; offset++) begin
      window = '{8'd7, 8'd9, 8'd11, 8'd3};
      @(negedge ring_clk);
      ring_shift_in(settings_image(window, mode, bit_index), RING_CELLS);
      if (offset == 0) begin
        ring_rst_n = 1'b0;
        ring_reset_falls();
      end
      ring_update_now();
      if (offset > 0) begin
        repeat (offset - 1) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_reset_falls();
      end
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_reset_rises();
      step(cycles_from_ns(4.0 * ring_period_ns) + 12);
      for (int bank = 0; bank < BANKS; bank += 3) begin
        tile = fresh_tile(bank);
        presented = present(offset + bank, tile);
        expect_read_delay(tile, presented, 16, $sformatf("ring reset %0d ring cycles after an update", offset));
        drain();
      end
    end
  endtask

  task automatic run_random();
    int window_start;
    int window_end;
    set_fabric(850, 4, 40, 100, 1'b1, 5, 0);
    window_start = cycle;
    accepts_total = 0;
    random_traffic(3000, 32, 250);
    set_fabric(1000, 8, 8, 0, 1'b0, 0, 0);
    random_traffic(3000, 12, 50);
    window_end = cycle;
    if (accepts_total > (window_end - window_start) + sustained_slack_accepts) begin
      fail($sformatf("%0d accepts in %0d cycles exceed the sustained bound", accepts_total, window_end - window_start));
    end
    $display("FIGURE random_accepts_per_cycle %0.4f", real'(accepts_total) / real'(window_end - window_start));
    drain();
    check_counters("end");
  endtask


  // Each run has its own process, because Verilator builds one coroutine per process.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "retry") begin
      run_retry();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fairness") begin
      run_fairness();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      run_credits();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      run_window();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      run_ecc();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      run_axi();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_ring_reset();
      run_resets();
      run_transfer();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "transfer") begin
      run_transfer();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "starve") begin
      run_starve();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hold_rules") begin
      run_hold_rules();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "starve_issued") begin
      run_starve_issued();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "starve_holder") begin
      run_starve_holder();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "retry", "fairness", "credits", "window", "ecc", "axi", "core_reset", "ring_reset",
                            "resets", "transfer", "random", "starve", "hold_rules", "starve_issued", "starve_holder"})) begin
      fail($sformatf("no run named %s", test_name));
      finished = 1'b1;
    end
  end

  // ==========================================================================
  // MAIN
  // ==========================================================================

  initial begin
    real watchdog_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0) core_period_ns = 0.943;
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) != 0) void'($urandom(seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("per_row=%d", fairness_per_row) == 0) fairness_per_row = 16;
    $readmemh("tests/cases/bench_limits.hex", limits);
    hold_record_cycles = limits[0];
    sustained_slack_accepts = limits[1];
    fairness_bound_cycles = limits[2];
    if (hold_record_cycles <= 0 || sustained_slack_accepts <= 0 || fairness_bound_cycles <= 0) begin
      $display("BENCH FAIL limits file tests/cases/bench_limits.hex not read");
      $finish;
    end

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_period_ns * real'($urandom_range(97, 3)) / 100.0);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    watchdog_ns = 120000.0 * core_period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
      begin
        wait (errors >= MOST_ERRORS);
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    join_none

    start_up();
    started = 1'b1;
    wait (finished);
    step(10);

    if (crossbar_overflows > 0) $display("crossbar followed from scratch %0d times, with too many possible states", crossbar_overflows);
    if (accept_latency_worst > 0) $display("FIGURE accept_cycles %0d", accept_latency_worst);
    if (credit_to_beat_worst > 0) $display("FIGURE credit_to_beat_cycles %0d", credit_to_beat_worst);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
