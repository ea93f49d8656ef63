module txs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txs_model_pkg::*;
  import txs_bench_pkg::*;

  localparam int LATENCY = (txs_pkg::COL_LANES == 1) ? 80 : 68;
  localparam int SLOT = (txs_pkg::COL_LANES == 1) ? 32 : 16;
  localparam int SCORED = (txs_pkg::COL_LANES == 1) ? 48 : 36;
  localparam int QUEUE_DEPTH = 8;
  localparam real CFG_PERIOD = 4.0;
  localparam realtime NEVER = 1.0e15;
  localparam int ACCESS_BOUND = 8;
  localparam int APPLY_WAIT_CYCLES = 60;
  localparam int RESET_ACCESS_BOUND = 24;
  localparam int ACCESS_LIMIT = 400;
  localparam int RESET_LOW_EDGE = 3;
  localparam int CORE_RELEASE_EDGE = 9;
  localparam int CFG_TAKE_EDGE = 10;
  localparam int CFG_RESET_CYCLES = 10;
  localparam int SYNC_STAGES = 2;
  localparam int ACCESS_EDGES_MIN = 3;
  localparam int ACCESS_EDGES_MAX = 4;
  localparam real CFG_START = 1.371;
  localparam real EDGE_CLEARANCE = 0.1;
  localparam int MAX_ERRORS = 8;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int RATE_BATCHES = 8;
  localparam int SWEEP_ROUNDS = 2;
  localparam int SWEEP_TRIES = 400;
  localparam realtime RUN_LIMIT = 2.0e6;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 200;
  localparam int SHIFT_SWEEP = 40;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n;
  logic res_valid;
  logic res_ready;
  logic res_first;
  logic [1:0] res_size;
  logic [87:0] res_data;
  logic dec_valid;
  logic dec_ready;
  logic [95:0] dec_data;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  txs dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_size(res_size),
    .res_data(res_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.893;
  real core_high;
  real core_low;
  real cfg_half = CFG_PERIOD / 2.0;
  realtime cfg_edge_time = 0.0;
  realtime core_edge_time = 0.0;
  real core_delay = 0.0;
  bit clocks_parking = 0;
  bit core_parked = 0;
  bit cfg_parked = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) clk_core = 1'b1;
      core_edge_time = $realtime;
      #(core_high) clk_core = 1'b0;
      if (clocks_parking) begin
        core_parked = 1;
        wait (!clocks_parking);
        core_parked = 0;
        #(core_delay);
      end
    end
  end

  // clk_cfg starts at an odd phase to clk_core
  initial begin
    #(CFG_START);
    forever begin
      #(cfg_half) clk_cfg = ~clk_cfg;
      if (clk_cfg) begin
        cfg_edge_time = $realtime;
      end
      if (clocks_parking && clk_cfg == 1'b0) begin
        cfg_parked = 1;
        wait (!clocks_parking);
        cfg_parked = 0;
      end
    end
  end

  // new periods from the next cycle of each clock
  task automatic change_periods(real core_period, real cfg_period);
    period_ns = core_period;
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    cfg_half = cfg_period / 2.0;
  endtask

  // both clocks stop low after a full cycle and start again together, clk_core delayed by
  // core_offset, as a tester changes clocks
  task automatic set_clocks(real core_period, real cfg_period, real core_offset);
    clocks_parking = 1;
    wait (core_parked && cfg_parked);
    change_periods(core_period, cfg_period);
    core_delay = core_offset;
    clocks_parking = 0;
  endtask

  // run status
  string test_name = "workload";
  string case_text = "";
  int errors = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("txs bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, test %s: %s", $realtime, test_name, message);
    if (case_text != "") begin
      $display("  case: %s", case_text);
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  // residual generator
  typedef struct {
    bit first;
    logic [1:0] size;
    logic [87:0] data;
    int gap;
  } transfer_t;

  transfer_t send_queue [$];
  bit presenting = 0;
  bit gap_loaded = 0;
  int gap_left = 0;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;

  // settings seen by the search: versions of the active set in order
  typedef struct {
    settings_t settings;
    realtime request_time;
    realtime ack_time;
  } version_t;

  version_t versions [$];
  int version_floor = 0;
  settings_t shadow;
  settings_t shadow_at_fall;
  bit unknown_at_fall = 0;
  logic [7:0] unknown_address_at_fall;
  longint unknown_value_at_fall;
  int reads_before_reset = 0;
  bit shadow_unknown = 0;
  logic [7:0] unknown_address;
  longint unknown_value;

  // blocks on their way
  typedef struct {
    block_t block;
    int number;
    int seq;
    realtime first_time;
    longint last_cycle;
  } pending_t;

  pending_t expected_queue [$];

  // input framing as the interface chapter states it
  bit in_block = 0;
  block_t frame;
  int frame_count = 0;
  realtime frame_first_time;
  int reserved = 0;
  int seq_count = 0;
  bit have_last = 0;
  longint last_cycle = 0;
  bit accepted_previous = 0;

  // core reset tracking
  typedef enum int {CORE_RUNNING, CORE_RESET, CORE_WAKING, CORE_TEST} core_state_t;
  core_state_t core_state = CORE_RESET;
  int core_edges_after_fall = 0;
  int core_resets = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit hold_checkable = 0;
  bit power_up = 1;
  bit scanned = 0;

  // reset release, counted in edges of the domain's clock from the rise of the pin
  bit core_release_open = 0;
  int core_release_edges = 0;
  int core_release_expected = 0;
  int core_releases = 0;
  int cfg_releases = 0;

  // register port tracking
  typedef enum int {CFG_RUNNING, CFG_RESET, CFG_TEST} cfg_state_t;
  cfg_state_t cfg_state = CFG_RESET;
  int cfg_edges_after_fall = 0;
  int cfg_resets = 0;
  realtime cfg_rise_time = 0.0;
  bit core_window = 1;
  int cfg_edges_after_core_fall = 0;
  bit cfg_busy = 0;
  bit cfg_reading = 0;
  realtime ack_rise_time = 0.0;

  // counters and figures
  longint cycle = 0;
  longint last_progress = 0;
  longint ready_low_cycle = -1;
  int blocks_completed = 0;
  int blocks_started = 0;
  int blocks_replaced = 0;
  int blocks_reset = 0;
  int strays = 0;
  int records = 0;
  int latency_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int interval_first = -1;
  int interval_last = -1;
  longint interval_start_cycle = 0;
  longint interval_end_cycle = 0;
  int accesses = 0;
  int applies = 0;
  int longest_access = 0;
  int longest_apply = 0;
  int ambiguous_records = 0;
  int late_settings = 0;
  int score_ties = 0;
  int cost_ties = 0;
  int row_saturations = 0;
  int cost_saturations = 0;
  int error_clamps = 0;
  bit rate_tracking = 0;
  logic [63:0] rate_reached = '0;

  // register map
  function automatic longint register_value(settings_t settings, logic [7:0] address);
    case (address)
      8'h00: return settings.qstep;
      8'h01: return settings.qscale;
      8'h02: return settings.qround;
      8'h03: return settings.lambda;
      default: begin
        if (address >= 8'h40 && address <= 8'h7F) begin
          return settings.rate[6'(address - 8'h40)];
        end
        return 0;
      end
    endcase
  endfunction

  function automatic void register_write(ref settings_t settings, input logic [7:0] address,
                                         input longint value);
    case (address)
      8'h00: settings.qstep = value & 64'hFFF;
      8'h01: settings.qscale = value & 64'hFFFF;
      8'h02: settings.qround = value & 64'hFFF;
      8'h03: settings.lambda = value & 64'hFFFF;
      default: begin
        if (address >= 8'h40 && address <= 8'h7F) begin
          settings.rate[6'(address - 8'h40)] = value & 64'hFF;
        end
      end
    endcase
  endfunction





  function automatic void send_transfers(block_t block, int count, int gap_max);
    transfer_t transfer;
    for (int index = 0; index < count; index++) begin
      transfer.first = (index == 0);
      transfer.size = 2'(block.size);
      transfer.data = pack_transfer(block, index);
      transfer.gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      send_queue.push_back(transfer);
    end
  endfunction

  function automatic void send_block(block_t block, int gap_max);
    send_transfers(block, transfer_count(block.size), gap_max);
  endfunction

  function automatic void send_stray(int count, int gap_max);
    transfer_t transfer;
    for (int index = 0; index < count; index++) begin
      transfer.first = 0;
      transfer.size = 2'($urandom());
      transfer.data = 88'({$urandom(), $urandom(), $urandom()});
      transfer.gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      send_queue.push_back(transfer);
    end
  endfunction

  function automatic string block_text(block_t block);
    string text;
    text = "  residuals";
    for (int i = 0; i < block_height(block.size); i++) begin
      text = {text, (i == 0) ? " " : " /"};
      for (int j = 0; j < block_width(block.size); j++) begin
        text = {text, $sformatf(" %0d", block.residual[i][j])};
      end
    end
    return text;
  endfunction

  // scoreboard
  function automatic void accept_transfer(logic first, logic [1:0] size, logic [87:0] data);
    longint sample;
    pending_t entry;
    if ($isunknown({first, size, data})) begin
      fail("bench drove an unknown transfer");
    end
    if (first) begin
      if (in_block) begin
        blocks_replaced++;
      end else begin
        reserved++;
        blocks_started++;
      end
      in_block = 1;
      frame.size = int'(size);
      frame.residual = '{default: '{default: 0}};
      frame_count = 0;
      frame_first_time = $realtime;
    end else if (!in_block) begin
      strays++;
      return;
    end
    for (int n = 0; n < 8; n++) begin
      sample = longint'($signed(data[11 * n +: 11]));
      if (block_width(frame.size) == 8) begin
        frame.residual[frame_count][n] = sample;
      end else begin
        frame.residual[2 * frame_count + n / 4][n % 4] = sample;
      end
    end
    frame_count++;
    if (frame_count == transfer_count(frame.size)) begin
      entry.block = frame;
      entry.number = blocks_completed;
      entry.seq = seq_count % 256;
      entry.first_time = frame_first_time;
      entry.last_cycle = cycle;
      expected_queue.push_back(entry);
      blocks_completed++;
      seq_count++;
      in_block = 0;
      have_last = 1;
      last_cycle = cycle;
    end
  endfunction

  function automatic void accept_record(logic [95:0] data);
    pending_t entry;
    record_t actual;
    trace_t trace;
    trace_t first_trace;
    int low;
    int high;
    int matched;
    int latency;
    bit differ;
    string message;

    actual = data;
    if (expected_queue.size() == 0) begin
      fail($sformatf("record without a block: %s", record_text(actual)));
      return;
    end
    entry = expected_queue.pop_front();
    records++;
    reserved--;

    // settings candidates by the rules of the interface chapter
    low = 0;
    high = 0;
    for (int v = 0; v < versions.size(); v++) begin
      if (versions[v].ack_time < entry.first_time) begin
        low = v;
      end
      if (versions[v].request_time <= $realtime) begin
        high = v;
      end
    end
    if (low < version_floor) begin
      low = version_floor;
    end
    matched = -1;
    differ = 0;
    for (int v = low; v <= high; v++) begin
      search(entry.block, versions[v].settings, entry.seq, trace);
      if (v == low) begin
        first_trace = trace;
      end else if (trace.record != first_trace.record) begin
        differ = 1;
      end
      if (matched < 0 && trace.record == actual) begin
        matched = v;
        if (rate_tracking) begin
          rate_reached |= rate_entries_read(entry.block, trace, versions[v].settings);
        end
        score_ties += trace.score_tie;
        cost_ties += trace.cost_tie;
        row_saturations += trace.row_saturations;
        cost_saturations += trace.cost_saturated;
        error_clamps += trace.error_clamped;
      end
    end
    if (differ) begin
      ambiguous_records++;
    end
    if (matched < 0) begin
      message = $sformatf("block %0d (size %0d, seq %0d) record mismatch\n", entry.number,
                          entry.block.size, entry.seq);
      message = {message, $sformatf("  expected %s", record_text(first_trace.record))};
      if (high > low) begin
        message = {message, $sformatf(" (or one of %0d later settings sets)", high - low)};
      end
      message = {message, $sformatf("\n  actual   %s\n", record_text(actual))};
      message = {message, $sformatf("  survivor types %0d and %0d, ",
                                    first_trace.survivor_type[0], first_trace.survivor_type[1])};
      message = {message, $sformatf("scores %0d and %0d, ",
          first_trace.score[first_trace.survivor_row[0]][first_trace.survivor_col[0]],
          first_trace.score[first_trace.survivor_row[1]][first_trace.survivor_col[1]])};
      message = {message, $sformatf("costs %0d and %0d\n", first_trace.cost[0],
                                    first_trace.cost[1])};
      fail({message, block_text(entry.block)});
    end else begin
      if (matched > low) begin
        late_settings++;
      end
      version_floor = matched;
    end

    // latency
    latency = int'(cycle - entry.last_cycle);
    if (latency < LATENCY) begin
      fail($sformatf("block %0d record after %0d cycles, before the fixed latency of %0d",
                     entry.number, latency, LATENCY));
    end
    if (ready_low_cycle < entry.last_cycle) begin
      latency_checked++;
      if (latency != LATENCY) begin
        fail($sformatf("block %0d latency %0d cycles with dec_ready high, expected %0d",
                       entry.number, latency, LATENCY));
      end
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (entry.number == interval_first) begin
      interval_start_cycle = cycle;
    end
    if (entry.number == interval_last) begin
      interval_end_cycle = cycle;
    end
  endfunction

  function automatic void flush_core();
    version_t reset_version;
    blocks_reset += expected_queue.size() + (in_block ? 1 : 0);
    expected_queue.delete();
    in_block = 0;
    frame_count = 0;
    reserved = 0;
    seq_count = 0;
    have_last = 0;
    accepted_previous = 0;
    reset_version.settings = default_settings();
    reset_version.request_time = $realtime;
    reset_version.ack_time = $realtime;
    versions.push_back(reset_version);
    version_floor = versions.size() - 1;
  endfunction

  // resets seen by the bench
  always @(negedge rst_core_n) begin
    core_state = CORE_RESET;
    core_edges_after_fall = 0;
    core_window = 1;
    cfg_edges_after_core_fall = 0;
    core_resets++;
    core_fall_time = $realtime;
    hold_checkable = 0;
    shadow_at_fall = shadow;
    unknown_at_fall = shadow_unknown;
    unknown_address_at_fall = unknown_address;
    unknown_value_at_fall = unknown_value;
    shadow = default_settings();
    shadow_unknown = 0;
    core_release_open = 0;
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
    core_release_open = 1;
    core_release_edges = 0;
    core_release_expected = CORE_RELEASE_EDGE - (test_mode ? SYNC_STAGES : 0);
  end

  always @(negedge rst_cfg_n) begin
    cfg_state = CFG_RESET;
    cfg_edges_after_fall = 0;
    cfg_resets++;
    cfg_req = 1'b0;
    cfg_busy = 0;
  end

  always @(posedge rst_cfg_n) begin
    cfg_rise_time = $realtime;
  end

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // core side: checks, scoreboard and drivers at every clk_core edge
  logic previous_valid_out = 1'b0;
  logic previous_ready_out = 1'b0;
  logic [95:0] previous_data_out;

  always @(posedge clk_core) begin : core_side
    logic valid;
    logic ready;
    logic first;
    logic [1:0] size;
    logic [87:0] data;
    logic valid_out;
    logic ready_out;
    logic [95:0] data_out;
    bit checking;
    bit accepted;
    bit last_next;
    transfer_t head;

    valid = res_valid;
    ready = res_ready;
    first = res_first;
    size = res_size;
    data = res_data;
    valid_out = dec_valid;
    ready_out = dec_ready;
    data_out = dec_data;
    cycle++;

    // res_ready rises at a fixed edge after rst_core_n rises
    if (core_release_open) begin
      core_release_edges++;
      if (ready === 1'b1) begin
        core_release_open = 0;
        core_releases++;
        if (core_release_edges - 1 != core_release_expected) begin
          fail($sformatf("res_ready rose at clk_core edge %0d after rst_core_n rose, expected %0d",
                         core_release_edges - 1, core_release_expected));
        end
      end
    end

    // reset window
    checking = (core_state == CORE_RUNNING);
    if (core_state == CORE_RESET) begin
      core_edges_after_fall++;
      if (core_edges_after_fall >= RESET_LOW_EDGE) begin
        if (ready !== 1'b0) begin
          fail($sformatf("res_ready not low at clk_core edge %0d of a core reset",
                       core_edges_after_fall));
        end
        if (valid_out !== 1'b0) begin
          fail($sformatf("dec_valid not low at clk_core edge %0d of a core reset",
                         core_edges_after_fall));
        end
        if (rst_core_n === 1'b1) begin
          core_state = CORE_WAKING;
        end
      end
    end else if (core_state == CORE_WAKING) begin
      if (valid_out !== 1'b0) begin
        fail("dec_valid high before the core has left reset");
      end
      if (ready === 1'b1) begin
        core_state = CORE_RUNNING;
        checking = 1;
      end else if (ready !== 1'b0) begin
        fail("res_ready unknown after a core reset");
      end
    end

    if (checking) begin
      if ($isunknown(ready) || $isunknown(valid_out)) begin
        fail("res_ready or dec_valid unknown");
      end
      if (valid_out === 1'b1 && $isunknown(data_out)) begin
        fail("dec_data unknown while dec_valid is high");
      end

      // record held under back-pressure
      if (hold_checkable && previous_valid_out === 1'b1 && previous_ready_out === 1'b0) begin
        if (valid_out !== 1'b1) begin
          fail("dec_valid fell before its record was accepted");
        end else if (data_out !== previous_data_out) begin
          fail("dec_data changed while dec_valid was high and dec_ready low");
        end
      end

      // res_ready rules
      last_next = in_block && frame_count == transfer_count(frame.size) - 1;
      if (accepted_previous) begin
        if (ready !== 1'b0) begin
          fail("res_ready high in the cycle after an accepted transfer");
        end
      end else if (!in_block && reserved >= QUEUE_DEPTH) begin
        if (ready !== 1'b0) begin
          fail($sformatf("res_ready high outside a block with %0d queue entries reserved",
                         reserved));
        end
      end else if (last_next && have_last && cycle - last_cycle < SLOT) begin
        if (ready !== 1'b0) begin
          fail($sformatf("res_ready high for a last transfer %0d cycles after the previous one",
                         cycle - last_cycle));
        end
      end else if (ready !== 1'b1) begin
        fail($sformatf("res_ready low without a cause (in block %0d, reserved %0d)",
                       in_block, reserved));
      end
    end

    // records
    if (valid_out === 1'b1 && ready_out === 1'b1) begin
      if (checking || (core_state == CORE_RESET && core_edges_after_fall < RESET_LOW_EDGE
                       && !power_up && !scanned)) begin
        accept_record(data_out);
        last_progress = cycle;
      end
    end
    if (ready_out !== 1'b1) begin
      ready_low_cycle = cycle;
    end

    // transfers
    accepted = (valid === 1'b1 && ready === 1'b1);
    if (accepted) begin
      last_progress = cycle;
      if (checking) begin
        accept_transfer(first, size, data);
      end
    end
    accepted_previous = accepted && checking;
    if (core_state == CORE_RESET && core_edges_after_fall == RESET_LOW_EDGE - 1) begin
      flush_core();
    end
    previous_valid_out = valid_out;
    previous_ready_out = ready_out;
    previous_data_out = data_out;
    hold_checkable = checking;

    // residual driver
    if (accepted) begin
      void'(send_queue.pop_front());
      presenting = 0;
      gap_loaded = 0;
    end
    if (!presenting && send_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = send_queue[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        presenting = 1;
      end
    end
    if (presenting) begin
      head = send_queue[0];
      res_valid <= 1'b1;
      res_first <= head.first;
      res_size <= head.size;
      res_data <= head.data;
    end else begin
      res_valid <= 1'b0;
      res_first <= 1'($urandom());
      res_size <= 2'($urandom());
      res_data <= 88'({$urandom(), $urandom(), $urandom()});
    end

    // output receiver
    case (ready_mode)
      READY_HIGH: dec_ready <= 1'b1;
      READY_LOW: dec_ready <= 1'b0;
      default: dec_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  // register port side: checks at every clk_cfg edge
  logic previous_ack = 1'b0;
  logic previous_request = 1'b0;
  logic [31:0] previous_rdata;
  int previous_resets = 0;

  always @(posedge clk_cfg) begin : cfg_side
    logic ack;
    logic request;
    logic [31:0] rdata;
    bit quiet;
    bit core_forcing;

    ack = cfg_ack;
    request = cfg_req;
    rdata = cfg_rdata;
    core_forcing = core_window;

    // reset windows
    if (cfg_state == CFG_RESET) begin
      cfg_edges_after_fall++;
      if (cfg_edges_after_fall >= RESET_LOW_EDGE && ack !== 1'b0) begin
        fail($sformatf("cfg_ack not low at clk_cfg edge %0d of a register port reset",
                       cfg_edges_after_fall));
      end
      if (cfg_edges_after_fall >= RESET_LOW_EDGE && rst_cfg_n === 1'b1) begin
        cfg_state = CFG_RUNNING;
      end
    end
    if (core_window) begin
      cfg_edges_after_core_fall++;
      if (cfg_edges_after_core_fall >= RESET_LOW_EDGE && ack !== 1'b0) begin
        fail($sformatf("cfg_ack not low at clk_cfg edge %0d of a core reset",
                       cfg_edges_after_core_fall));
      end
      if (cfg_edges_after_core_fall >= RESET_LOW_EDGE && rst_core_n === 1'b1) begin
        core_window = 0;
      end
    end

    // handshake
    quiet = (cfg_state == CFG_RUNNING) && (cfg_edges_after_fall >= RESET_LOW_EDGE)
         && (previous_resets == core_resets + cfg_resets);
    if (quiet) begin
      if ($isunknown(ack)) begin
        fail("cfg_ack unknown");
      end
      if (ack === 1'b1 && !cfg_busy) begin
        fail("cfg_ack high without an access");
      end
      if (ack === 1'b1 && cfg_reading && $isunknown(rdata)) begin
        fail("cfg_rdata unknown while cfg_ack is high");
      end
      if (previous_ack === 1'b1 && ack === 1'b0 && previous_request === 1'b1
          && request === 1'b1 && !core_forcing) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (previous_ack === 1'b1 && ack === 1'b1 && cfg_reading && rdata !== previous_rdata) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    previous_ack = ack;
    previous_request = request;
    previous_rdata = rdata;
    previous_resets = core_resets + cfg_resets;
    if (ack === 1'b1) begin
      last_progress = cycle;
    end
  end

  // register port master, four-phase, one access at a time in request order
  typedef struct {
    bit write;
    logic [7:0] address;
    longint value;
    int hold;
    bit immediate;
  } cfg_request_t;

  cfg_request_t cfg_requests [$];
  int cfg_issued = 0;
  int cfg_completed = 0;
  bit result_done [int];
  logic [31:0] result_rdata [int];
  int result_waited [int];
  event cfg_request_event;
  event cfg_done_event;

  task automatic cfg_access(input bit write, input logic [7:0] address, input longint value,
                            input int hold, input bit immediate, output bit done,
                            output logic [31:0] rdata, output int waited);
    cfg_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.value = value;
    request.hold = hold;
    request.immediate = immediate;
    cfg_requests.push_back(request);
    cfg_issued++;
    ticket = cfg_issued;
    -> cfg_request_event;
    while (cfg_completed < ticket) begin
      @(cfg_done_event);
    end
    done = result_done[ticket];
    rdata = result_rdata[ticket];
    waited = result_waited[ticket];
  endtask

  initial begin : cfg_master
    cfg_request_t request;
    bit done;
    logic [31:0] rdata;
    int waited;
    forever begin
      while (cfg_requests.size() == 0) begin
        @(cfg_request_event);
      end
      request = cfg_requests.pop_front();
      perform_access(request.write, request.address, request.value, request.hold,
                     request.immediate, done, rdata, waited);
      cfg_completed++;
      result_done[cfg_completed] = done;
      result_rdata[cfg_completed] = rdata;
      result_waited[cfg_completed] = waited;
      -> cfg_done_event;
    end
  end

  task automatic perform_access(input bit write, input logic [7:0] address, input longint value,
                                input int hold, input bit immediate, output bit done,
                                output logic [31:0] rdata, output int waited);
    int core_resets_start;
    int cfg_resets_start;
    int apply_index;
    int bound;
    int falling;
    int take_edge;
    bit apply;
    bit before_reset;
    bit recent_reset;
    bit at_release;
    bit release_test_mode;
    longint expected;
    longint alternative;
    bit alternative_valid;
    settings_t written;
    version_t version;
    realtime start;
    realtime reference;

    done = 0;
    rdata = '0;
    waited = 0;
    apply = write && address == 8'h04;
    if (!immediate) begin
      @(posedge clk_cfg);
    end
    while (rst_cfg_n !== 1'b1) begin
      @(posedge clk_cfg);
    end
    if (apply && shadow_unknown) begin
      fail("bench error: APPLY with an unresolved shadow value");
    end
    core_resets_start = core_resets;
    cfg_resets_start = cfg_resets;
    start = $realtime;
    at_release = immediate && rst_core_n === 1'b1 && rst_cfg_n === 1'b1;
    release_test_mode = (test_mode === 1'b1);
    if (immediate) begin
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = 32'(value);
      cfg_req = 1'b1;
    end else begin
      cfg_we <= write;
      cfg_addr <= address;
      cfg_wdata <= 32'(value);
      cfg_req <= 1'b1;
    end
    cfg_busy = 1;
    cfg_reading = !write;
    accesses++;
    if (apply) begin
      version.settings = shadow;
      version.request_time = $realtime;
      version.ack_time = NEVER;
      versions.push_back(version);
      apply_index = versions.size() - 1;
      applies++;
    end

    // request until acknowledge
    while (1) begin
      @(posedge clk_cfg);
      if (cfg_resets != cfg_resets_start) begin
        if (write && !apply) begin
          shadow_unknown = 1;
          unknown_address = address;
          unknown_value = value;
        end
        return;
      end
      waited++;
      if (cfg_ack === 1'b1) begin
        break;
      end
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no acknowledge for %s of 0x%02h after %0d clk_cfg cycles",
                       write ? "write" : "read", address, waited));
        finish_run();
      end
    end
    rdata = cfg_rdata;

    // a request raised as the later reset pin rises is taken at a fixed clk_cfg edge
    if (at_release && core_resets == core_resets_start && cfg_resets == cfg_resets_start
        && (start == core_rise_time || start == cfg_rise_time)) begin
      take_edge = CFG_TAKE_EDGE - (release_test_mode ? SYNC_STAGES : 0);
      cfg_releases++;
      if (waited - 1 < take_edge + ACCESS_EDGES_MIN
          || waited - 1 > take_edge + ACCESS_EDGES_MAX) begin
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d after a reset pin rose, expected %0d or %0d",
                       waited - 1, take_edge + ACCESS_EDGES_MIN, take_edge + ACCESS_EDGES_MAX));
      end
    end

    // time to acknowledge
    reference = start;
    if (core_rise_time > reference) begin
      reference = core_rise_time;
    end
    if (cfg_rise_time > reference) begin
      reference = cfg_rise_time;
    end
    recent_reset = (core_resets != core_resets_start) || (core_state != CORE_RUNNING)
                || (start - core_rise_time < 16 * CFG_PERIOD)
                || (start - cfg_rise_time < 16 * CFG_PERIOD);
    if (!recent_reset) begin
      if (apply && waited > longest_apply) begin
        longest_apply = waited;
      end
      if (!apply && waited > longest_access) begin
        longest_access = waited;
      end
      bound = ACCESS_BOUND;
      if (apply) begin
        bound += int'($ceil(APPLY_WAIT_CYCLES * period_ns / CFG_PERIOD));
      end
      if (waited > bound) begin
        fail($sformatf("%s of 0x%02h acknowledged after %0d clk_cfg cycles, bound %0d",
                       write ? "write" : "read", address, waited, bound));
      end
    end else if ($realtime - reference > (RESET_ACCESS_BOUND + (apply ? 14 : 0)) * CFG_PERIOD) begin
      fail($sformatf("%s of 0x%02h acknowledged %0.1f ns after a reset ended",
                     write ? "write" : "read", address, $realtime - reference));
    end

    // an acknowledge seen before cfg_ack is forced low rose before the core reset, and the
    // access counts as done and wiped, or as in progress and performed again
    before_reset = (core_resets != core_resets_start)
                && ($realtime - core_fall_time <= (RESET_LOW_EDGE - 1) * CFG_PERIOD);
    if (write) begin
      if (apply) begin
        versions[apply_index].ack_time = ack_rise_time;
      end else if (before_reset) begin
        shadow_unknown = 1;
        unknown_address = address;
        unknown_value = value;
      end else begin
        register_write(shadow, address, value);
        if (shadow_unknown && address == unknown_address) begin
          shadow_unknown = 0;
        end
      end
    end else begin
      alternative_valid = 0;
      if (before_reset) begin
        // no access is performed while the core is in reset, so a read acknowledged this
        // early was performed before it and returns the value at the fall
        reads_before_reset++;
        expected = register_value(shadow_at_fall, address);
        if (unknown_at_fall && address == unknown_address_at_fall) begin
          written = shadow_at_fall;
          register_write(written, address, unknown_value_at_fall);
          alternative = register_value(written, address);
          alternative_valid = 1;
        end
      end else begin
        expected = register_value(shadow, address);
        if (shadow_unknown && address == unknown_address) begin
          written = shadow;
          register_write(written, address, unknown_value);
          alternative = register_value(written, address);
          alternative_valid = 1;
        end
      end
      if (rdata === 32'(expected)) begin
        if (!before_reset && shadow_unknown && address == unknown_address) begin
          shadow_unknown = 0;
        end
      end else if (alternative_valid && rdata === 32'(alternative)) begin
        if (!before_reset && shadow_unknown && address == unknown_address) begin
          register_write(shadow, address, unknown_value);
          shadow_unknown = 0;
        end
      end else begin
        fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h%s", address, rdata,
                       32'(expected),
                       alternative_valid ? $sformatf(" or 0x%08h", 32'(alternative)) : ""));
      end
    end
    done = 1;

    // release
    repeat (hold) begin
      @(posedge clk_cfg);
      if (cfg_resets != cfg_resets_start) begin
        return;
      end
    end
    cfg_req <= 1'b0;
    cfg_we <= 1'($urandom());
    cfg_addr <= 8'($urandom());
    cfg_wdata <= $urandom();
    falling = 0;
    while (1) begin
      @(posedge clk_cfg);
      if (cfg_resets != cfg_resets_start) begin
        return;
      end
      if (cfg_ack === 1'b0) begin
        break;
      end
      falling++;
      if (falling > ACCESS_LIMIT) begin
        fail($sformatf("acknowledge of 0x%02h did not fall", address));
        finish_run();
      end
    end
    if (falling > ACCESS_BOUND && core_resets == core_resets_start) begin
      fail($sformatf("acknowledge of 0x%02h fell %0d clk_cfg cycles after cfg_req",
                     address, falling));
    end
    cfg_busy = 0;
    cfg_reading = 0;
  endtask

  task automatic cfg_write(input logic [7:0] address, input longint value);
    bit done;
    logic [31:0] rdata;
    int waited;
    cfg_access(1, address, value, 0, 0, done, rdata, waited);
  endtask

  task automatic cfg_read(input logic [7:0] address);
    bit done;
    logic [31:0] rdata;
    int waited;
    cfg_access(0, address, 0, 0, 0, done, rdata, waited);
  endtask

  task automatic cfg_apply(output int waited);
    bit done;
    logic [31:0] rdata;
    cfg_access(1, 8'h04, 0, 0, 0, done, rdata, waited);
  endtask


  task automatic write_settings(settings_t settings, int rate_entries);
    cfg_write(8'h00, settings.qstep);
    cfg_write(8'h01, settings.qscale);
    cfg_write(8'h02, settings.qround);
    cfg_write(8'h03, settings.lambda);
    for (int n = 0; n < rate_entries; n++) begin
      cfg_write(8'h40 + 8'(n), settings.rate[n]);
    end
  endtask

  task automatic apply_settings(settings_t settings, int rate_entries);
    int waited;
    write_settings(settings, rate_entries);
    cfg_apply(waited);
  endtask

  // waits
  task automatic wait_core(int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_cfg(int count);
    repeat (count) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (core_state != CORE_RUNNING) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("res_ready did not rise after a core reset");
        finish_run();
      end
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || presenting || expected_queue.size() > 0 || cfg_busy) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("not drained: %0d transfers to send, %0d records outstanding",
                       send_queue.size(), expected_queue.size()));
        finish_run();
      end
    end
    wait_core(LATENCY + 32);
  endtask

  task automatic wait_transfers_sent();
    while (send_queue.size() > 0 || presenting) begin
      @(negedge clk_core);
    end
  endtask

  function automatic bit near_edge(realtime edge_time, real period);
    real offset;
    offset = $realtime - edge_time;
    offset = offset - period * $floor(offset / period);
    return offset < EDGE_CLEARANCE || offset > period - EDGE_CLEARANCE;
  endfunction

  // rst_core_n also enters a clk_cfg synchronizer, so its release is moved off a clk_cfg
  // edge to keep the edge counts exact
  task automatic clear_of_cfg_edge();
    if (near_edge(cfg_edge_time, CFG_PERIOD)) begin
      #(2.0 * EDGE_CLEARANCE);
    end
  endtask

  // a core reset fall at a rising edge of either clock is seen before that edge in the RTL
  // and after it in a netlist, where the clocks pass buffers, so the fall is moved off both
  // clocks' rising edges to keep the edge counts exact
  task automatic clear_of_clock_edges();
    while (near_edge(core_edge_time, period_ns) || near_edge(cfg_edge_time, CFG_PERIOD)) begin
      #(2.0 * EDGE_CLEARANCE);
    end
  endtask

  task automatic core_reset_pulse(int cycles, real phase);
    #(phase * period_ns);
    clear_of_clock_edges();
    rst_core_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #(phase * period_ns);
    clear_of_cfg_edge();
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles, real phase);
    #(phase * CFG_PERIOD);
    rst_cfg_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_cfg);
    end
    #(phase * CFG_PERIOD);
    rst_cfg_n = 1'b1;
  endtask

  function automatic pattern_t random_pattern();
    case ($urandom_range(9))
      0: return PATTERN_UNIFORM;
      1: return PATTERN_EXTREME;
      2: return PATTERN_ZERO;
      3: return PATTERN_MIRROR_BOTH;
      4, 5: return PATTERN_MIXED;
      default: return PATTERN_TYPICAL;
    endcase
  endfunction

  // runs
  task automatic run_workload();
    int size;

    // sustained 8x8 blocks back to back
    interval_first = blocks_completed;
    interval_last = blocks_completed + 239;
    for (int b = 0; b < 240; b++) begin
      send_block(make_block(3, PATTERN_TYPICAL), 0);
    end
    wait_transfers_sent();

    // every size, back to back and with gaps
    for (int b = 0; b < 160; b++) begin
      size = $urandom_range(3);
      send_block(make_block(size, (b % 5 == 4) ? PATTERN_UNIFORM : PATTERN_TYPICAL),
                 (b < 120) ? 0 : 3);
    end
    drain();
  endtask

  task automatic run_backpressure();
    for (int b = 0; b < 6; b++) begin
      send_block(make_block(b % 4, PATTERN_TYPICAL), 0);
    end
    drain();

    // long stop: the queue fills and the input stops
    ready_mode = READY_LOW;
    for (int b = 0; b < 24; b++) begin
      send_block(make_block($urandom_range(3), random_pattern()), 0);
    end
    wait_core(900);
    if (reserved != QUEUE_DEPTH || in_block) begin
      fail($sformatf("input did not stop at %0d reserved entries under back-pressure (%0d)",
                     QUEUE_DEPTH, reserved));
    end
    if (records != 6) begin
      fail($sformatf("%0d records accepted while dec_ready was low", records - 6));
    end
    ready_mode = READY_HIGH;
    wait_core(400);

    // short stops and random readiness
    ready_mode = READY_LOW;
    wait_core(150);
    ready_mode = READY_HIGH;
    wait_core(3);
    ready_mode = READY_LOW;
    wait_core(40);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int b = 0; b < 40; b++) begin
      send_block(make_block($urandom_range(3), random_pattern()), ($urandom_range(1) == 1) ? 0 : 4);
    end
    wait_transfers_sent();
    ready_percent = 80;
    for (int b = 0; b < 20; b++) begin
      send_block(make_block($urandom_range(3), PATTERN_TYPICAL), 0);
    end
    wait_transfers_sent();
    ready_mode = READY_HIGH;
    drain();
  endtask

  function automatic void queue_blocks(int blocks, int gap_max);
    for (int b = 0; b < blocks; b++) begin
      send_block(make_block($urandom_range(3), random_pattern()), gap_max);
    end
  endfunction

  task automatic traffic(int blocks, int gap_max);
    for (int b = 0; b < blocks; b++) begin
      send_block(make_block($urandom_range(3), random_pattern()), gap_max);
      while (send_queue.size() > 16) begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic run_settings();
    settings_t settings;
    int waited;

    fork
      traffic(260, 2);
      begin
        for (int round = 0; round < 10; round++) begin
          settings = random_settings();
          write_settings(settings, (round % 3 == 0) ? 64 : 6);
          cfg_read(8'h00);
          cfg_read(8'h03);
          cfg_read(8'h45);
          wait_cfg($urandom_range(30));
          if (round != 4) begin
            cfg_apply(waited);
          end
          if (round == 7) begin
            cfg_apply(waited);
          end
          wait_cfg($urandom_range(60, 10));
        end
      end
    join
    drain();

    // an APPLY with no block in flight
    apply_settings(random_settings(), 4);
    traffic(12, 0);
    drain();
    if (ambiguous_records == 0 || applies < 10) begin
      fail("settings run did not exercise changing settings");
    end

    run_rate_table();
    run_apply_sweep();
  endtask

  // QSTEP 1, QSCALE 65535 and QROUND 1 make every level equal to its magnitude and every
  // distortion zero, so each cost is the bit count and every rate entry that a survivor's
  // coefficient reaches shows in the record; each pass writes values unlike the last ones
  task automatic run_rate_table();
    settings_t settings;
    int waited;
    int batches;

    settings = default_settings();
    settings.qstep = 1;
    settings.qscale = 65535;
    settings.qround = 1;
    settings.lambda = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 64; n++) begin
        settings.rate[n] = ((37 * n + 101) % 256) ^ ((pass == 1) ? 255 : 0);
      end
      write_settings(settings, 64);
      for (int n = 0; n < 64; n++) begin
        cfg_read(8'h40 + 8'(n));
      end
      cfg_apply(waited);

      rate_reached = '0;
      rate_tracking = 1;
      batches = 0;
      while (!(&rate_reached) && batches < RATE_BATCHES) begin
        for (int b = 0; b < 16; b++) begin
          send_block(make_block($urandom_range(3), PATTERN_TYPICAL), 0);
        end
        drain();
        batches++;
      end
      rate_tracking = 0;
      $display("rate table pass %0d: %0d of 64 entries reached in %0d blocks", pass,
               $countones(rate_reached), 16 * batches);
      if (!(&rate_reached)) begin
        fail($sformatf("rate table pass %0d reached only entries %016h", pass, rate_reached));
      end
    end
  endtask

  // APPLY requests taken at every clk_core phase of the slot, in each round, while blocks come
  // back to back; the two sets differ in every scalar, so a block that mixes them matches
  // neither
  task automatic run_apply_sweep();
    settings_t sets [2];
    logic [SLOT-1:0] swept;
    bit stop;
    bit done;
    logic [31:0] rdata;
    int waited;
    int index;
    int phase;
    int tries;
    int requests;
    longint edges;
    realtime edge_time;

    sets[0] = default_settings();
    sets[1] = default_settings();
    sets[1].qstep = 6;
    sets[1].qscale = 10923;
    sets[1].qround = 2;
    sets[1].lambda = 900;
    apply_settings(sets[0], 0);
    index = 0;
    requests = 0;
    stop = 0;
    fork
      begin
        while (!stop) begin
          send_block(make_block(3, PATTERN_UNIFORM), 0);
          while (send_queue.size() > 16 && !stop) begin
            @(negedge clk_core);
          end
        end
      end
      begin
        wait_core(4 * SLOT);
        for (int round = 0; round < SWEEP_ROUNDS; round++) begin
          swept = '0;
          while (!(&swept)) begin
            index = 1 - index;
            write_settings(sets[index], 0);

            // raise the request between clock edges, once the next clk_cfg edge falls on a
            // phase that this round has not taken yet
            tries = 0;
            do begin
              @(posedge clk_cfg);
              edge_time = $realtime;
              #(1.0);
              @(negedge clk_core);
              edges = longint'($floor((edge_time + CFG_PERIOD - core_low) / period_ns))
                    - longint'($floor(($realtime - core_low) / period_ns));
              phase = int'((cycle + edges - last_cycle) % SLOT);
              tries++;
              if (tries > SWEEP_TRIES) begin
                fail($sformatf("APPLY sweep found no clk_cfg edge at phases %08h", ~swept));
                finish_run();
              end
            end while (swept[phase]);
            swept[phase] = 1'b1;
            cfg_access(1, 8'h04, 0, 0, 1, done, rdata, waited);
            requests++;
          end
        end
        stop = 1;
      end
    join
    drain();
    $display("APPLY sweep: %0d requests over %0d rounds of %0d phases", requests, SWEEP_ROUNDS,
             SLOT);
  endtask

  task automatic run_apply_idle();
    int waited;

    // first access after reset, before any traffic
    write_settings(random_settings(), 64);
    cfg_apply(waited);
    if (waited > ACCESS_BOUND) begin
      fail($sformatf("idle APPLY after reset acknowledged after %0d clk_cfg cycles", waited));
    end
    traffic(12, 0);
    drain();

    // pipeline drained into the queue under back-pressure
    ready_mode = READY_LOW;
    queue_blocks(12, 0);
    while (reserved < QUEUE_DEPTH || in_block || cycle - last_cycle < LATENCY + 8) begin
      @(negedge clk_core);
    end
    write_settings(random_settings(), 8);
    cfg_apply(waited);
    if (waited > ACCESS_BOUND) begin
      fail($sformatf("APPLY with the pipeline drained acknowledged after %0d clk_cfg cycles",
                     waited));
    end
    ready_mode = READY_HIGH;
    drain();
    traffic(8, 0);
    drain();
  endtask

  task automatic run_core_reset();
    bit done;
    logic [31:0] rdata;
    int waited;

    apply_settings(random_settings(), 64);

    // mid-block, with the generator still sending
    traffic(6, 0);
    send_block(make_block(3, PATTERN_TYPICAL), 0);
    while (!(in_block && frame.size == 3 && frame_count == 3)) begin
      @(negedge clk_core);
    end
    fork
      core_reset_pulse(9, 0.37);
      begin
        wait_core(6);
        send_block(make_block(1, PATTERN_TYPICAL), 0);
      end
      begin
        @(posedge rst_core_n);
        cfg_access(0, 8'h03, 0, 0, 1, done, rdata, waited);
      end
    join
    traffic(10, 1);
    drain();

    // a write in flight
    apply_settings(random_settings(), 8);
    traffic(4, 0);
    fork
      cfg_write(8'h03, 16'h1234);
      begin
        wait_cfg(2);
        core_reset_pulse(12, 0.61);
      end
    join
    cfg_read(8'h03);
    cfg_read(8'h00);
    traffic(6, 0);
    drain();

    // records queued and one offered under back-pressure
    ready_mode = READY_LOW;
    queue_blocks(10, 0);
    while (reserved < QUEUE_DEPTH || in_block || cycle - last_cycle < LATENCY + 4) begin
      @(negedge clk_core);
    end
    core_reset_pulse(8, 0.2);
    wait_core(3);
    ready_mode = READY_HIGH;
    wait_transfers_sent();
    drain();

    // just before and just after the edge that takes a last transfer
    traffic(3, 0);
    send_block(make_block(0, PATTERN_TYPICAL), 0);
    while (!(in_block && frame.size == 0 && frame_count == 1 && presenting && res_ready === 1'b1)) begin
      @(negedge clk_core);
    end
    core_reset_pulse(10, 0.1);
    traffic(3, 0);
    send_block(make_block(2, PATTERN_TYPICAL), 0);
    wait (in_block && frame.size == 2 && frame_count == 3);
    wait (!in_block);
    @(negedge clk_core);
    core_reset_pulse(8, 0.3);
    traffic(4, 0);
    drain();

    // an APPLY in flight under traffic
    write_settings(random_settings(), 4);
    fork
      traffic(8, 0);
      begin
        fork
          cfg_apply(waited);
          begin
            wait_cfg(3);
            core_reset_pulse(10, 0.77);
          end
        join
      end
    join
    drain();

    // idle, then both resets together
    core_reset_pulse(8, 0.5);
    wait_running();
    apply_settings(random_settings(), 2);
    traffic(4, 0);
    fork
      cfg_reset_pulse(9, 0.25);
      core_reset_pulse(40, 0.45);
    join
    cfg_read(8'h00);
    traffic(6, 0);
    drain();

    // test mode with each reset pin released last, then functional mode again; test_mode
    // changes only while both resets are low
    for (int step = 0; step < 3; step++) begin
      wait_core(4);
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      wait_cfg(2);
      #(0.3 * CFG_PERIOD);
      test_mode = (step < 2);
      wait_cfg(8);
      if (step == 1) begin
        @(negedge clk_core);
        clear_of_cfg_edge();
        rst_core_n = 1'b1;
        wait_cfg(2);
        #(0.4 * CFG_PERIOD);
        rst_cfg_n = 1'b1;
      end else begin
        #(0.4 * CFG_PERIOD);
        rst_cfg_n = 1'b1;
        wait_cfg(2);
        @(negedge clk_core);
        clear_of_cfg_edge();
        rst_core_n = 1'b1;
      end
      cfg_access(0, 8'h00, 0, 0, 1, done, rdata, waited);
      wait_running();
      apply_settings(random_settings(), 4);
      traffic(6, 0);
      drain();
    end
    if (cfg_releases < 4) begin
      fail($sformatf("core reset run timed %0d register accesses at a release", cfg_releases));
    end

    // scan shift with blocks in flight
    run_scan_flight();
  endtask

  task automatic run_cfg_reset();
    bit done;
    logic [31:0] rdata;
    int waited;
    settings_t settings;

    apply_settings(random_settings(), 8);
    fork
      traffic(120, 1);
      begin
        // mid-write, before the acknowledge
        fork
          cfg_write(8'h03, 16'hBEEF);
          begin
            wait_cfg(2);
            cfg_reset_pulse(9, 0.3);
            cfg_access(0, 8'h03, 0, 0, 1, done, rdata, waited);
          end
        join

        // with the acknowledge high and the request held
        fork
          cfg_access(1, 8'h45, 8'h5A, 6, 0, done, rdata, waited);
          begin
            wait (cfg_ack === 1'b1);
            wait_cfg(1);
            cfg_reset_pulse(8, 0.6);
            cfg_access(0, 8'h45, 0, 0, 1, done, rdata, waited);
          end
        join

        // mid-read
        fork
          cfg_read(8'h01);
          begin
            wait_cfg(3);
            cfg_reset_pulse(10, 0.45);
            cfg_access(1, 8'h02, 8'h77, 0, 1, done, rdata, waited);
          end
        join

        // waiting for the acknowledge to fall
        fork
          cfg_write(8'h46, 8'h33);
          begin
            wait (cfg_ack === 1'b1);
            wait (cfg_req === 1'b0);
            cfg_reset_pulse(8, 0.15);
            cfg_access(0, 8'h46, 0, 0, 1, done, rdata, waited);
          end
        join

        // idle
        wait_cfg(5);
        cfg_reset_pulse(12, 0.8);
        cfg_access(0, 8'h02, 0, 0, 1, done, rdata, waited);

        // the port still applies settings
        settings = random_settings();
        apply_settings(settings, 4);
      end
    join
    drain();
    if (cfg_releases < 5) begin
      fail($sformatf("register port reset run timed %0d accesses at a release", cfg_releases));
    end

    // requests raised inside the reset
    run_cfg_reset_request();
  endtask

  task automatic run_short_core_reset();
    bit done;
    logic [31:0] rdata;
    int waited;

    // sweep the reset start across the write's handshake
    for (int offset = 0; offset < 28; offset++) begin
      fork
        cfg_write(8'h03, 1000 + offset);
        begin
          @(posedge cfg_req);
          #(offset * period_ns);
          @(posedge clk_core);
          core_reset_pulse(8, 0.12);
        end
      join
      cfg_read(8'h03);
      wait_running();
      traffic(1, 0);
    end

    // the same sweep across a read of a value unlike the reset value
    for (int offset = 0; offset < 28; offset++) begin
      cfg_write(8'h03, 4000 + offset);
      fork
        cfg_read(8'h03);
        begin
          @(posedge cfg_req);
          #(offset * period_ns);
          @(posedge clk_core);
          core_reset_pulse(8, 0.12);
        end
      join
      wait_running();
    end
    if (reads_before_reset == 0) begin
      fail("no read was acknowledged between a core reset and its blocking of cfg_ack");
    end

    // a rate entry, then a block that shows which value took
    cfg_write(8'h40, 8'h11);
    fork
      cfg_write(8'h40, 8'hC3);
      begin
        @(posedge cfg_req);
        #(9 * period_ns);
        @(posedge clk_core);
        core_reset_pulse(8, 0.12);
      end
    join
    cfg_read(8'h40);
    cfg_apply(waited);
    wait_running();
    traffic(4, 0);
    drain();

    // a write acknowledged just before the reset
    run_core_reset_ack();
  endtask

  // a request raised just after the first clk_cfg edge of a register port reset, dropped
  // just after edge drop_edge without an acknowledge, or held through the reset when
  // drop_edge is 0
  task automatic request_in_cfg_reset(bit write, logic [7:0] address, longint value,
                                      int drop_edge, real phase);
    logic [31:0] rdata_at_fall;
    logic [31:0] rdata;
    int rose_edge;
    int falling;
    bit held;
    bit rdata_changed;
    string access_text;
    string end_text;

    held = (drop_edge == 0);
    access_text = write ? "write" : "read";
    end_text = held ? "held through the reset" : $sformatf("dropped after edge %0d", drop_edge);
    // one literal format for each call, because some builds print a concatenated format as
    // a number
    case_text = {$sformatf("%s of 0x%02h raised after clk_cfg edge 1 of a register port reset ",
                           access_text, address),
                 $sformatf("that fell %0.2f periods after an edge, %s", phase, end_text)};

    // known value, and read data unlike the request's
    cfg_write(8'h00, 40);
    cfg_read(8'h03);
    wait_cfg(2);

    // reset
    @(posedge clk_cfg);
    #(phase * CFG_PERIOD);
    rst_cfg_n = 1'b0;
    rdata_at_fall = cfg_rdata;
    rdata_changed = 0;
    for (int edge_number = 1; edge_number <= CFG_RESET_CYCLES; edge_number++) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack high at clk_cfg edge %0d of a register port reset", edge_number));
      end
      if (cfg_rdata !== rdata_at_fall && !rdata_changed) begin
        rdata_changed = 1;
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h at clk_cfg edge %0d of a %s",
                       rdata_at_fall, cfg_rdata, edge_number, "register port reset"));
      end
      if (edge_number == 1) begin
        #(EDGE_CLEARANCE);
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = 32'(value);
        cfg_req = 1'b1;
        cfg_busy = 1;
        cfg_reading = !write;
      end else if (edge_number == drop_edge) begin
        #(EDGE_CLEARANCE);
        cfg_req = 1'b0;
        cfg_busy = 0;
        cfg_reading = 0;
      end
    end
    #(phase * CFG_PERIOD);
    rst_cfg_n = 1'b1;

    // a dropped request stays unanswered, a held one is taken at the usual edge
    rose_edge = 0;
    for (int edge_number = 1; edge_number <= RESET_ACCESS_BOUND; edge_number++) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        rose_edge = edge_number - 1;
        break;
      end
      if (cfg_rdata !== rdata_at_fall && !rdata_changed) begin
        rdata_changed = 1;
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h at clk_cfg edge %0d after %s",
                       rdata_at_fall, cfg_rdata, edge_number,
                       "rst_cfg_n rose, before any acknowledge"));
      end
      if (!held && edge_number > CFG_TAKE_EDGE + ACCESS_EDGES_MAX) begin
        break;
      end
    end
    if (!held) begin
      if (rose_edge > 0) begin
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d after rst_cfg_n rose, %s", rose_edge,
                       "for a request dropped in the reset"));
      end
    end else if (rose_edge == 0) begin
      fail("no acknowledge for a request held through a register port reset");
    end else begin
      if (rose_edge < CFG_TAKE_EDGE + ACCESS_EDGES_MIN
          || rose_edge > CFG_TAKE_EDGE + ACCESS_EDGES_MAX) begin
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d after rst_cfg_n rose, expected %0d or %0d",
                       rose_edge, CFG_TAKE_EDGE + ACCESS_EDGES_MIN,
                       CFG_TAKE_EDGE + ACCESS_EDGES_MAX));
      end
      rdata = cfg_rdata;
      if (write) begin
        register_write(shadow, address, value);
      end else if (rdata !== 32'(register_value(shadow, address))) begin
        fail($sformatf("read of 0x%02h held through a %s returned 0x%08h, expected 0x%08h",
                       address, "register port reset", rdata,
                       32'(register_value(shadow, address))));
      end
      cfg_req <= 1'b0;
      falling = 0;
      do begin
        @(posedge clk_cfg);
        falling++;
        if (falling > ACCESS_BOUND) begin
          fail("acknowledge of a request held through a register port reset did not fall");
          finish_run();
        end
      end while (cfg_ack !== 1'b0);
      cfg_busy = 0;
      cfg_reading = 0;
    end

    // the value the port now holds
    cfg_read(8'h00);
  endtask

  task automatic run_cfg_reset_request();
    real phases [3] = '{0.15, 0.5, 0.85};

    for (int p = 0; p < 3; p++) begin
      for (int drop_edge = 2; drop_edge <= 4; drop_edge++) begin
        request_in_cfg_reset(1, 8'h00, 100, drop_edge, phases[p]);
        request_in_cfg_reset(0, 8'h01, 0, drop_edge, phases[p]);
      end
      request_in_cfg_reset(1, 8'h00, 100, 0, phases[p]);
      request_in_cfg_reset(0, 8'h01, 0, 0, phases[p]);
    end
    case_text = "";

    // the port still applies settings
    apply_settings(random_settings(), 4);
    traffic(6, 0);
    drain();
  endtask

  // a QSTEP write acknowledged just before a short core reset, with its request still held,
  // must be undone by the reset in every phase
  task automatic run_core_reset_ack();
    bit done;
    logic [31:0] rdata;
    int waited;
    real delay;

    for (int hold = 2; hold <= 3; hold++) begin
      for (int cycles = 8; cycles <= 17; cycles++) begin
        for (int step = 0; 0.3 + 0.9 * step < hold * CFG_PERIOD - 0.2; step++) begin
          delay = 0.3 + 0.9 * step;
          case_text = {$sformatf("write acknowledged, rst_core_n falling %0d ps after the ",
                                 int'(delay * 1000.0)),
                       $sformatf("clk_cfg edge that saw cfg_ack and held %0d clk_core cycles, ",
                                 cycles),
                       $sformatf("cfg_req dropped %0d edges after cfg_ack", hold)};
          fork
            cfg_access(1, 8'h00, 100, hold, 0, done, rdata, waited);
            begin
              wait (cfg_ack === 1'b1);
              @(posedge clk_cfg);
              #(delay);
              clear_of_clock_edges();
              if (cfg_req !== 1'b1) begin
                fail("bench error: cfg_req dropped before the core reset");
              end
              rst_core_n = 1'b0;
              #(cycles * period_ns);
              @(negedge clk_core);
              clear_of_cfg_edge();
              rst_core_n = 1'b1;
            end
          join
          wait_running();
          cfg_read(8'h00);
        end
      end
    end
    case_text = "";

    // the port still applies settings
    apply_settings(random_settings(), 4);
    traffic(6, 0);
    drain();
  endtask

  // scan shift and capture with blocks in flight, then both resets and functional mode
  task automatic scan_flight(int shift_cycles);
    bit done;
    logic [31:0] rdata;
    int waited;
    real functional_period;

    case_text = $sformatf("%0d cycles of scan shift with blocks in flight", shift_cycles);

    // blocks in every stage
    for (int b = 0; b < 6; b++) begin
      send_block(make_block(3, PATTERN_TYPICAL), 0);
    end
    wait_core(100);

    // tester clocks, in phase
    functional_period = period_ns;
    set_clocks(SHIFT_PERIOD, SHIFT_PERIOD, 0.0);
    @(negedge clk_core);
    core_state = CORE_TEST;
    cfg_state = CFG_TEST;
    core_window = 0;
    scanned = 1;

    // shift, then one capture cycle
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (shift_cycles) begin
      scan_in = 16'($urandom());
      @(negedge clk_core);
    end
    scan_en = 1'b0;
    @(negedge clk_core);

    // both resets as test mode ends, held through the return to functional clocks; the
    // clocks do not stop here, because clk_cfg may stop only outside a reset
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wait_core(4);
    change_periods(functional_period, CFG_PERIOD);
    wait_cfg(CFG_RESET_CYCLES);
    #(0.4 * CFG_PERIOD);
    rst_cfg_n = 1'b1;
    wait_cfg(2);
    @(negedge clk_core);
    clear_of_cfg_edge();
    rst_core_n = 1'b1;
    cfg_access(0, 8'h00, 0, 0, 1, done, rdata, waited);
    wait_running();
    scanned = 0;

    // normal blocks with the reset settings
    traffic(4, 0);
    drain();
    case_text = "";
  endtask

  // the state that a shift leaves behind depends on its length, so a sweep of short shifts
  // follows the full one
  task automatic run_scan_flight();
    apply_settings(random_settings(), 8);
    scan_flight(SHIFT_CYCLES);
    for (int cycles = 1; cycles <= SHIFT_SWEEP; cycles++) begin
      scan_flight(cycles);
    end

    // new settings after the last one
    apply_settings(random_settings(), 8);
    traffic(12, 0);
    drain();
  endtask

  task automatic run_ties();
    pattern_t patterns [5] = '{PATTERN_ZERO, PATTERN_CONSTANT, PATTERN_MIRROR_ROWS,
                               PATTERN_MIRROR_COLUMNS, PATTERN_MIRROR_BOTH};
    for (int p = 0; p < 5; p++) begin
      for (int size = 0; size < 4; size++) begin
        for (int b = 0; b < 4; b++) begin
          send_block(make_block(size, patterns[p]), 0);
        end
      end
    end
    drain();

    // zero cost table: every survivor costs its distortion alone
    apply_settings('{qstep: 40, qscale: 65535, qround: 0, lambda: 0, rate: '{default: 0}}, 64);
    for (int size = 0; size < 4; size++) begin
      for (int b = 0; b < 4; b++) begin
        send_block(make_block(size, patterns[b % 5]), 0);
      end
    end
    drain();
    if (score_ties == 0 || cost_ties == 0) begin
      fail($sformatf("ties run reached %0d score ties and %0d cost ties", score_ties, cost_ties));
    end
  endtask

  task automatic run_extremes();
    pattern_t patterns [6] = '{PATTERN_HIGH, PATTERN_LOW, PATTERN_CHECKER, PATTERN_STRIPES,
                               PATTERN_EXTREME, PATTERN_UNIFORM};
    settings_t settings [3];

    settings[0] = default_settings();
    settings[1] = '{qstep: 4095, qscale: 0, qround: 4095, lambda: 65535, rate: '{default: 255}};
    settings[2] = '{qstep: 4095, qscale: 65535, qround: 4095, lambda: 65535,
                    rate: '{default: 255}};
    for (int s = 0; s < 3; s++) begin
      if (s > 0) begin
        apply_settings(settings[s], 64);
      end
      for (int p = 0; p < 6; p++) begin
        for (int size = 0; size < 4; size++) begin
          send_block(make_block(size, patterns[p]), 0);
        end
      end
      drain();
    end
    if (row_saturations == 0 || cost_saturations == 0 || error_clamps == 0) begin
      fail($sformatf("extremes run reached %0d saturated rows, %0d saturated costs, %0d clamps",
                     row_saturations, cost_saturations, error_clamps));
    end
  endtask

  // the run's plusargs start it from random register and memory values
  task automatic run_power_up();
    int completed;
    longint scored_cycle;

    // block offered as res_ready first rose
    if (!in_block || frame_count != 1) begin
      fail("first transfer after power-up not taken as res_ready rose");
    end
    traffic(3, 0);
    drain();

    // reset with a block behind the scorers, a partial block at the input and the scorers
    // idle, so the sum gate stays closed unless the reset itself opens it
    completed = blocks_completed;
    send_block(make_block(3, PATTERN_TYPICAL), 0);
    wait (blocks_completed > completed);
    scored_cycle = last_cycle + SCORED;
    while (cycle < scored_cycle - 14) begin
      @(negedge clk_core);
    end
    send_transfers(make_block(3, PATTERN_TYPICAL), 4, 0);
    while (cycle < scored_cycle + 2) begin
      @(negedge clk_core);
    end
    if (expected_queue.size() != 1 || !in_block || send_queue.size() > 0) begin
      fail("core reset not placed between a scored block and a partial one");
    end
    fork
      core_reset_pulse(10, 0.4);
      begin
        wait_core(5);
        send_block(make_block(3, PATTERN_TYPICAL), 0);
      end
    join
    wait_running();
    if (!in_block || frame_count != 1) begin
      fail("first transfer after the core reset not taken as res_ready rose");
    end
    traffic(3, 0);
    drain();
  endtask

  task automatic run_random();
    bit done;
    logic [31:0] rdata;
    int waited;
    bit stop;
    int size;
    logic [7:0] address;

    stop = 0;
    fork
      begin
        for (int b = 0; b < 700; b++) begin
          case ($urandom_range(15))
            0: begin
              size = $urandom_range(3);
              send_transfers(make_block(size, random_pattern()),
                             $urandom_range(transfer_count(size) - 1, 1), $urandom_range(3));
            end
            1: send_stray($urandom_range(3, 1), $urandom_range(3));
            default: ;
          endcase
          send_block(make_block($urandom_range(3), random_pattern()),
                     ($urandom_range(3) == 0) ? $urandom_range(12) : 0);
          while (send_queue.size() > 12) begin
            @(negedge clk_core);
          end
        end
        wait_transfers_sent();
        stop = 1;
      end

      // receiver readiness in phases
      while (!stop) begin
        ready_mode = ready_mode_t'($urandom_range(2));
        ready_percent = $urandom_range(95, 5);
        wait_core((ready_mode == READY_LOW) ? $urandom_range(300, 20) : $urandom_range(800, 100));
      end

      // register traffic
      while (!stop) begin
        case ($urandom_range(9))
          0, 1, 2: begin
            address = ($urandom_range(1)) ? 8'h40 + 8'($urandom_range(63)) : 8'($urandom_range(3));
            cfg_access(1, address, $urandom(), $urandom_range(2), 0, done, rdata, waited);
          end
          3, 4, 5: begin
            address = ($urandom_range(3) == 0) ? 8'($urandom()) : 8'($urandom_range(4));
            cfg_access(0, address, 0, $urandom_range(2), 0, done, rdata, waited);
          end
          6: begin
            address = 8'($urandom());
            cfg_access(1, address, $urandom(), 0, 0, done, rdata, waited);
          end
          7: cfg_apply(waited);
          default: wait_cfg($urandom_range(40));
        endcase
      end
    join
    ready_mode = READY_HIGH;
    drain();
  endtask

  // watchdog
  initial begin
    forever begin
      @(posedge clk_core);
      if ((send_queue.size() > 0 || expected_queue.size() > 0 || cfg_busy)
          && cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer, record or acknowledge for %0d cycles",
                       WATCHDOG_CYCLES));
        finish_run();
      end
      if ($realtime > RUN_LIMIT) begin
        fail("watchdog: run time limit");
        finish_run();
      end
    end
  end

  // main
  initial begin
    int seed;
    version_t initial_version;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // a run from random register values holds the RTL assertions off through the power-up
    // reset, since they fire on the first edge before the reset has acted
    if (test_name == "power_up") begin
      $assertoff;
    end

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    res_valid = 1'b0;
    res_first = 1'b0;
    res_size = '0;
    res_data = '0;
    dec_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    shadow = default_settings();
    initial_version.settings = default_settings();
    initial_version.request_time = 0.0;
    initial_version.ack_time = 0.0;
    versions.push_back(initial_version);

    // power-up reset, both domains, with a real falling edge for every simulator
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (10) begin
      @(posedge clk_cfg);
    end
    #0.3;
    rst_cfg_n = 1'b1;

    // a zero block ties every score, so a sum left over from power-up changes the survivors
    if (test_name == "power_up") begin
      send_block(make_block(3, PATTERN_ZERO), 0);
    end
    @(posedge clk_core);
    #(0.3 * period_ns);
    clear_of_cfg_edge();
    rst_core_n = 1'b1;
    wait_running();
    power_up = 0;
    $asserton;

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "settings": run_settings();
      "apply_idle": run_apply_idle();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "short_core_reset": run_short_core_reset();
      "ties": run_ties();
      "extremes": run_extremes();
      "power_up": run_power_up();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("blocks %0d started, %0d completed, %0d replaced, %0d lost to resets, %0d stray transfers",
             blocks_started, blocks_completed, blocks_replaced, blocks_reset, strays);
    $display("records %0d, latency %0d to %0d cycles, %0d checked at %0d",
             records, latency_min, latency_max, latency_checked, LATENCY);
    $display("register accesses %0d, applies %0d, records open to two settings sets %0d, %0d took the later",
             accesses, applies, ambiguous_records, late_settings);
    $display("longest access %0d clk_cfg cycles, longest APPLY %0d, outside resets",
             longest_access, longest_apply);
    $display("score ties %0d, cost ties %0d, saturated rows %0d, saturated costs %0d, clamps %0d",
             score_ties, cost_ties, row_saturations, cost_saturations, error_clamps);
    $display("reset releases timed: %0d at res_ready, %0d at cfg_ack", core_releases,
             cfg_releases);
    $display("reads acknowledged as a core reset began %0d", reads_before_reset);
    if (records == 0) begin
      fail("no record was checked");
    end
    if (test_name == "workload") begin
      if (interval_end_cycle <= interval_start_cycle) begin
        fail("sustained run gave no interval");
      end else begin
        $display("FIGURE block_interval_cycles %0.2f",
                 real'(interval_end_cycle - interval_start_cycle) / (interval_last - interval_first));
        if (interval_end_cycle - interval_start_cycle > SLOT * (interval_last - interval_first)) begin
          fail("sustained 8x8 blocks slower than one per slot");
        end
      end
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    finish_run();
  end

endmodule
