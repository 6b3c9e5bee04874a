// Self-checking top-level testbench of fulvetta_fpe.
`timescale 1ns/1ps

module fpe_tb;

  import fpe_tb_pkg::*;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [191:0] desc_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [5:0]   ring_id;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  fulvetta_fpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SETTINGS

  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int STEP_CYCLES = 256;
  localparam int FULL_SWEEP_CYCLES = 65536;
  localparam int CONFIG_DELAY_CYCLES = 1000;
  localparam int STASH_DEPTH_MAX = 32;

  string test_name;
  real period_ns;
  longint period_ps;
  int seed;
  longint watchdog_cycles;
  Random random;
  Scoreboard board;

  // BENCH STATE

  longint cycle;
  int errors;
  bit core_judging;
  bit ring_judging;

  bit print_records;
  bit strict_rate;
  bit strict_single;
  bit allow_idle;
  bit allow_evict;
  int rec_ready_mode;       // 0 high, 1 low, 2 random
  int rec_ready_percent;

  // FAILURE REPORTING

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    timing_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $error("BENCH FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS

  real ring_phase_ns;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = period_ns * (0.31 + 0.07 * (seed % 9));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(period_ns * 5.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // Rising edges that sampled each reset low, counted at the edges
  // themselves so that a clock that starts high cannot add one.
  int core_low_edges;
  int ring_low_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
  end

  // WATCHDOG

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("watchdog expired at cycle %0d in test %s", cycle, test_name);
      errors++;
      finish_run();
    end
  end

  // CORE CONFIGURATION SEEN BY THE BENCH

  // Ring registers as the node holds them.
  logic [31:0] ring_control;
  logic [31:0] ring_seed0;
  logic [31:0] ring_seed1;
  logic [31:0] ring_timeout;

  // Seeds the core hashes with, taken at the end of each core reset.
  logic [31:0] core_seed0;
  logic [31:0] core_seed1;

  typedef struct {
    longint cycle;
    int timeout;
    bit age_enable;
  } config_entry_t;

  config_entry_t config_log [$];

  function automatic void ring_defaults();
    ring_control = 32'h0000_0001;
    ring_seed0 = SEED_RESET;
    ring_seed1 = SEED_RESET;
    ring_timeout = 32'h0000_0020;
  endfunction

  function automatic void log_config(longint when, logic [31:0] timeout, logic [31:0] control);
    config_entry_t entry;
    entry.cycle = when;
    entry.timeout = int'(timeout[7:0]);
    entry.age_enable = control[0];
    config_log.push_back(entry);
  endfunction

  // Smallest TIMEOUT the core may have used between two cycles, since a ring
  // write takes up to a microsecond to reach it.
  function automatic int timeout_floor(longint first, longint last);
    int lowest;
    lowest = 255;
    for (int position = 0; position < config_log.size(); position++) begin
      bit in_window;
      in_window = config_log[position].cycle <= last &&
                  (position == config_log.size() - 1 || config_log[position + 1].cycle > first - CONFIG_DELAY_CYCLES);
      if (in_window && config_log[position].timeout < lowest) begin
        lowest = config_log[position].timeout;
      end
    end
    return lowest;
  endfunction

  function automatic bit age_possible(longint first, longint last);
    for (int position = 0; position < config_log.size(); position++) begin
      bit in_window;
      in_window = config_log[position].cycle <= last &&
                  (position == config_log.size() - 1 || config_log[position + 1].cycle > first - CONFIG_DELAY_CYCLES);
      if (in_window && config_log[position].age_enable) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // DESCRIPTOR DRIVER AND CORE MONITOR

  typedef struct {
    descriptor_t descriptor;
    int gap;
  } stimulus_t;

  stimulus_t stimulus [$];
  bit drive_busy;
  int gap_left;
  descriptor_t drive_data;

  bit seen_desc_ready;
  bit seen_rec_valid;
  logic [255:0] seen_rec_data;
  bit seen_rst_n;

  int core_low;
  longint release_cycle;
  longint last_accept_cycle;
  longint last_record_cycle;
  longint accept_count;
  longint record_count_total;
  int accept_parity;
  int last_close_serial;
  bit ready_since_release;
  int rec_low_samples;      // samples before this one with rec_valid low

  // Load window counters
  bit measuring;
  longint measure_accepts;

  // Flows whose first idle record measures the core's TIMEOUT
  bit measure_keys [string];

  // Flows whose export cycles show the indexes the core hashed them to
  longint probe_time [string];
  longint measure_first;
  longint measure_wait;

  // Upper bound on idle records while TIMEOUT and age_enable stay fixed
  longint idle_bound_from;
  int idle_bound_timeout;
  longint idle_bound_worst;

  initial begin
    cycle = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
    errors = 0;
    core_judging = 0;
    ring_judging = 0;
    print_records = 0;
    strict_rate = 0;
    strict_single = 0;
    allow_idle = 1;
    allow_evict = 1;
    rec_ready_mode = 0;
    rec_ready_percent = 50;
    drive_busy = 0;
    gap_left = 0;
    drive_data = '0;
    seen_desc_ready = 0;
    seen_rec_valid = 0;
    seen_rec_data = '0;
    seen_rst_n = 0;
    core_low = 0;
    release_cycle = -1;
    last_accept_cycle = 0;
    last_record_cycle = 0;
    accept_count = 0;
    record_count_total = 0;
    accept_parity = -1;
    last_close_serial = -1;
    ready_since_release = 0;
    rec_low_samples = 0;
    measuring = 0;
    measure_accepts = 0;
    measure_first = -1;
    measure_wait = 0;
    idle_bound_from = -1;
    idle_bound_timeout = 0;
    idle_bound_worst = 0;
    watchdog_cycles = 2_000_000;
    ring_defaults();
    core_seed0 = SEED_RESET;
    core_seed1 = SEED_RESET;
    rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    rec_ready = 1'b1;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_id = 6'd37;
    scan_en = 1'b0;
    scan_in = '0;
    board = new();
  end

  function automatic void on_accept(descriptor_t descriptor);
    board.accept(descriptor, cycle);
    last_accept_cycle = cycle;
    accept_count++;
    if (measuring) begin
      measure_accepts++;
    end
  endfunction

  function automatic void on_record(record_t value);
    match_t result;
    int reason;
    last_record_cycle = cycle;
    record_count_total++;
    if (print_records) begin
      $display("RECORD %064h", value);
    end
    reason = int'(value[107:106]);
    result = board.take(value);
    if (result.message != "") begin
      fail($sformatf("record %s: %s", key_text(value[103:0]), result.message));
      return;
    end
    check_record_timing(value, result);
    if (strict_single && result.left != 0) begin
      fail($sformatf("record %s holds %0d packets but %0d more of the flow are pending", key_text(value[103:0]),
                     result.taken, result.left));
    end
    if (probe_time.exists(key_text(value[103:0]))) begin
      probe_time[key_text(value[103:0])] = cycle;
    end
    if (measure_first < 0 && measure_keys.exists(key_text(value[103:0]))) begin
      measure_first = cycle;
      measure_wait = cycle - result.last_cycle;
    end
    if (reason == REASON_IDLE) begin
      int floor;
      floor = timeout_floor(result.last_cycle, cycle);
      if (!allow_idle) begin
        fail($sformatf("idle record %s where none is expected", key_text(value[103:0])));
      end
      if (cycle - result.last_cycle < longint'(floor) * STEP_CYCLES - 16) begin
        fail($sformatf("idle record %s only %0d cycles after its last packet, TIMEOUT at least %0d",
                       key_text(value[103:0]), cycle - result.last_cycle, floor));
      end
      if (!age_possible(result.last_cycle, cycle)) begin
        fail($sformatf("idle record %s while age_enable is clear", key_text(value[103:0])));
      end
      if (idle_bound_from >= 0) begin
        longint since;
        since = cycle - (result.last_cycle > idle_bound_from ? result.last_cycle : idle_bound_from);
        if (since > idle_bound_worst) begin
          idle_bound_worst = since;
        end
      end
    end
    if (reason == REASON_EVICT && !allow_evict) begin
      fail($sformatf("evict record %s where none is expected", key_text(value[103:0])));
    end
    if (reason == REASON_CLOSE) begin
      if (result.last_serial < last_close_serial) begin
        fail($sformatf("close record %s leaves after a later close", key_text(value[103:0])));
      end
      last_close_serial = result.last_serial;
    end
  endfunction

  function automatic bit rec_ready_policy();
    case (rec_ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      default: return random.chance(rec_ready_percent);
    endcase
  endfunction

  always @(negedge clk) begin
    bit in_reset_window;

    // Transfers at the last rising edge
    if (desc_valid && seen_desc_ready) begin
      on_accept(desc_data);
      drive_busy = 0;
    end
    if (seen_rec_valid && rec_ready && core_judging && core_low < 3) begin
      on_record(seen_rec_data);
    end

    // Core reset tracking
    if (core_low_edges > 0) begin
      core_low = core_low_edges;
    end else begin
      if (core_low > 0) begin
        release_cycle = cycle;
        ready_since_release = 0;
      end
      core_low = 0;
    end
    if (core_low == 3) begin
      board.clear();
      accept_parity = -1;
      last_close_serial = -1;
      core_judging = 1;
      release_cycle = -1;
    end
    in_reset_window = core_low >= 3 || (release_cycle >= 0 && cycle < release_cycle + TABLE_CLEAR_CYCLES);

    // Port rules
    if (core_judging) begin
      if (in_reset_window && desc_ready) begin
        fail($sformatf("desc_ready high while the core is in reset or clearing its table (low %0d, release %0d)", core_low, release_cycle));
      end
      if (in_reset_window && rec_valid) begin
        fail("rec_valid high while the core is in reset or clearing its table");
      end
      if (desc_ready && seen_desc_ready && !in_reset_window) begin
        fail("desc_ready high in two cycles in a row");
      end
      // Between records rec_data holds from the second cycle after the last
      // transfer, so an idle block shows no activity on the record bus.
      if (!in_reset_window && core_low == 0 && !rec_valid && rec_low_samples >= 2 && rec_data !== seen_rec_data) begin
        fail("rec_data changed while rec_valid stayed low");
      end
      if (seen_rec_valid && !rec_ready && core_low == 0) begin
        if (!rec_valid) begin
          fail("rec_valid fell before its record was taken");
        end else if (rec_data !== seen_rec_data) begin
          fail("rec_data changed before its record was taken");
        end
      end
      if (desc_ready && !in_reset_window) begin
        if (!ready_since_release) begin
          ready_since_release = 1;
          log_config(cycle, ring_timeout, ring_control);
          core_seed0 = ring_seed0;
          core_seed1 = ring_seed1;
        end
        if (accept_parity < 0) begin
          accept_parity = int'(cycle % 2);
        end else if (int'(cycle % 2) != accept_parity) begin
          fail("desc_ready moved to the other slot phase");
        end
      end
      if (strict_rate && accept_parity >= 0 && int'(cycle % 2) == accept_parity && desc_valid &&
          !desc_ready && core_low == 0) begin
        fail("desc_ready low in an accept cycle while records flow freely");
      end
    end

    // Samples for the next edge
    rec_low_samples = rec_valid ? 0 : rec_low_samples + 1;
    seen_desc_ready = desc_ready;
    seen_rec_valid = rec_valid;
    seen_rec_data = rec_data;

    // Descriptor driver
    if (!drive_busy && stimulus.size() > 0) begin
      stimulus_t item;
      item = stimulus.pop_front();
      drive_busy = 1;
      gap_left = item.gap;
      drive_data = item.descriptor;
    end
    if (drive_busy && gap_left == 0) begin
      desc_valid <= 1'b1;
      desc_data <= drive_data;
    end else begin
      if (drive_busy) begin
        gap_left--;
      end
      desc_valid <= 1'b0;
      desc_data <= {6{32'hDEAD_BEEF}};
    end

    rec_ready <= rec_ready_policy();
  end

  // RING DRIVER AND MONITOR

  typedef struct {
    bit valid;
    logic [15:0] data;
    int frame;
    int position;
    int earliest;
  } ring_word_t;

  typedef enum {
    EXPECT_NONE,
    EXPECT_DROPPED,
    EXPECT_SAME,
    EXPECT_ANSWER
  } ring_expect_t;

  ring_word_t ring_words [$];
  ring_word_t ring_driven;
  ring_expect_t ring_expect;
  ring_word_t ring_expect_word;
  int ring_low;
  int ring_since;
  bit ring_previous_valid;
  bit ring_frame_answered;
  int ring_frame_position;
  int next_frame;
  logic [47:0] frame_out [int];
  bit frame_done [int];
  bit frame_answered [int];
  logic [15:0] answer_header;
  int ring_reset_left;      // ring_clk cycles of ring reset still to drive
  int drive_since;          // cycle after release of the word being driven
  int ring_start_cycle;     // earliest cycle after release for a header
  longint frame_last_cycle [int];

  initial begin
    ring_reset_left = 8;
    drive_since = 0;
    ring_start_cycle = 3;
    ring_driven.valid = 0;
    ring_driven.data = '0;
    ring_driven.frame = -1;
    ring_driven.position = 0;
    ring_driven.earliest = 0;
    ring_expect = EXPECT_NONE;
    ring_expect_word = ring_driven;
    ring_low = 0;
    ring_since = 0;
    ring_previous_valid = 1;
    ring_frame_answered = 0;
    ring_frame_position = 0;
    next_frame = 0;
    answer_header = '0;
  end

  function automatic void ring_capture(ring_word_t word, logic [15:0] data);
    logic [47:0] words;
    if (word.frame < 0) begin
      return;
    end
    words = frame_out.exists(word.frame) ? frame_out[word.frame] : 48'h0;
    case (word.position)
      0: words[15:0] = data;
      1: words[31:16] = data;
      default: words[47:32] = data;
    endcase
    frame_out[word.frame] = words;
    if (word.position == 2) begin
      frame_done[word.frame] = 1;
    end
  endfunction

  // Applies a register write that the node answered to the bench's copy.
  function automatic void ring_register_written(logic [7:0] address, logic [31:0] value);
    case (address)
      ADDRESS_CONTROL: begin
        ring_control = {31'd0, value[0]};
        log_config(cycle, ring_timeout, ring_control);
      end
      ADDRESS_SEED0: ring_seed0 = value;
      ADDRESS_SEED1: ring_seed1 = value;
      ADDRESS_TIMEOUT: begin
        ring_timeout = {24'd0, value[7:0]};
        log_config(cycle, ring_timeout, ring_control);
      end
      default: ;
    endcase
  endfunction

  logic [47:0] ring_frame_in [int];

  always @(negedge ring_clk) begin
    ring_word_t word;

    // Ring reset tracking
    if (ring_low_edges > 0) begin
      ring_low = ring_low_edges;
      ring_since = 0;
    end else begin
      ring_low = 0;
      ring_since++;
    end
    if (ring_low == 3) begin
      ring_defaults();
      ring_judging = 1;
      ring_frame_answered = 0;
      ring_frame_position = 0;
    end

    // What the word sampled at this edge must become
    word = ring_driven;
    if (ring_since == 0) begin
      ring_expect = EXPECT_NONE;
      ring_frame_answered = 0;
    end else if (ring_since <= 2) begin
      ring_expect = EXPECT_DROPPED;
      ring_frame_answered = 0;
    end else if (!word.valid) begin
      ring_expect = EXPECT_SAME;
    end else if (!ring_previous_valid) begin
      ring_frame_answered = word.data[13:8] == ring_id && word.data[15:14] <= RING_READ;
      ring_frame_position = 0;
      if (ring_frame_answered) begin
        answer_header = {RING_RESPONSE, word.data[13:0]};
        ring_expect = EXPECT_ANSWER;
      end else begin
        ring_expect = EXPECT_SAME;
      end
    end else begin
      ring_frame_position++;
      ring_expect = ring_frame_answered ? EXPECT_ANSWER : EXPECT_SAME;
    end
    ring_expect_word = word;
    ring_previous_valid = word.valid;

    // Output of the word sampled at this edge
    if (ring_judging) begin
      if (ring_low >= 3 && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      case (ring_expect)
        EXPECT_DROPPED: begin
          if (ring_out_valid) begin
            fail($sformatf("ring word %04h passed in the first two cycles after release", ring_out_data));
          end
        end
        EXPECT_SAME: begin
          if (ring_out_valid !== ring_expect_word.valid ||
              (ring_expect_word.valid && ring_out_data !== ring_expect_word.data)) begin
            fail($sformatf("ring passed %0d/%04h where %0d/%04h went in", ring_out_valid, ring_out_data,
                           ring_expect_word.valid, ring_expect_word.data));
          end
          if (ring_out_valid) begin
            ring_capture(ring_expect_word, ring_out_data);
          end
        end
        EXPECT_ANSWER: begin
          if (ring_out_valid !== 1'b1) begin
            fail("ring answer word missing");
          end else if (ring_expect_word.position == 0 && ring_out_data !== answer_header) begin
            fail($sformatf("ring answer header %04h, expected %04h", ring_out_data, answer_header));
          end
          ring_capture(ring_expect_word, ring_out_data);
          if (ring_expect_word.frame >= 0) begin
            frame_answered[ring_expect_word.frame] = 1;
          end
        end
        default: ;
      endcase
    end

    // Ring reset and next word
    if (ring_reset_left > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left--;
      drive_since = 0;
    end else begin
      ring_rst_n <= 1'b1;
      drive_since++;
    end
    if (ring_words.size() > 0 && (ring_words[0].position != 0 || !ring_words[0].valid ||
                                  drive_since >= ring_words[0].earliest)) begin
      ring_driven = ring_words.pop_front();
      if (ring_driven.valid && ring_driven.position == 2) begin
        frame_last_cycle[ring_driven.frame] = cycle;
      end
    end else begin
      ring_driven.valid = 0;
      ring_driven.data = 16'h5A5A;
      ring_driven.frame = -1;
      ring_driven.position = 0;
      ring_driven.earliest = 0;
    end
    ring_in_valid <= ring_driven.valid;
    ring_in_data <= ring_driven.valid ? ring_driven.data : 16'hA5A5;
  end

  // RING ACCESS

  task automatic ring_frame(input logic [1:0] operation, input logic [5:0] node, input logic [7:0] address,
                            input logic [31:0] data, input int gap, output int frame);
    ring_word_t word;
    logic [15:0] header;
    header = {operation, node, address};
    frame = next_frame;
    next_frame++;
    frame_done[frame] = 0;
    frame_answered[frame] = 0;
    ring_frame_in[frame] = {data, header};
    for (int position = 0; position < 3; position++) begin
      word.valid = 1;
      word.frame = frame;
      word.position = position;
      word.earliest = ring_start_cycle;
      word.data = position == 0 ? header : (position == 1 ? data[15:0] : data[31:16]);
      ring_words.push_back(word);
    end
    for (int idle = 0; idle < gap; idle++) begin
      word.valid = 0;
      word.frame = -1;
      word.position = 0;
      word.earliest = 0;
      word.data = 16'h0;
      ring_words.push_back(word);
    end
  endtask

  task automatic ring_wait(input int frame, output logic [31:0] data, output bit answered);
    int waited;
    waited = 0;
    while (!frame_done[frame] && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!frame_done[frame]) begin
      fail($sformatf("ring frame %0d did not come back", frame));
      data = '0;
      answered = 0;
      return;
    end
    data = frame_out[frame][47:16];
    answered = frame_answered[frame];
  endtask

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return 32'h0000_0001;
      ADDRESS_SEED0: return 32'hFFFF_FFFF;
      ADDRESS_SEED1: return 32'hFFFF_FFFF;
      ADDRESS_TIMEOUT: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // Register accesses go through one server process, so that the frame code
  // is compiled once rather than at every call.
  typedef struct {
    logic [1:0] operation;
    logic [7:0] address;
    logic [31:0] data;
    int serial;
  } ring_request_t;

  ring_request_t ring_requests [$];
  logic [31:0] ring_results [int];
  int ring_request_serial;

  initial begin
    ring_request_serial = 0;
    forever begin
      ring_request_t request;
      logic [31:0] response;
      @(negedge ring_clk);
      while (ring_requests.size() > 0) begin
        request = ring_requests.pop_front();
        ring_serve(request.operation, request.address, request.data, response);
        ring_results[request.serial] = response;
      end
    end
  end

  task automatic ring_access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] response);
    ring_request_t request;
    request.operation = operation;
    request.address = address;
    request.data = data;
    request.serial = ring_request_serial;
    ring_request_serial++;
    ring_requests.push_back(request);
    while (!ring_results.exists(request.serial)) begin
      @(negedge ring_clk);
    end
    response = ring_results[request.serial];
    ring_results.delete(request.serial);
  endtask

  task automatic ring_serve(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] response);
    int frame;
    bit answered;
    ring_frame(operation, ring_id, address, data, 1, frame);
    ring_wait(frame, response, answered);
    if (!answered) begin
      fail($sformatf("ring frame to register %02h was not answered", address));
    end
    if (operation == RING_WRITE && register_mask(address) != 0) begin
      if (response !== (data & register_mask(address))) begin
        fail($sformatf("write of %08h to register %02h answered %08h", data, address, response));
      end
      ring_register_written(address, data);
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] response;
    ring_access(RING_WRITE, address, data, response);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(RING_READ, address, 32'h0, data);
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, expected));
    end
  endtask

  // WAITS

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  int traffic_running;

  initial begin
    traffic_running = 0;
  end

  task automatic wait_traffic();
    while (traffic_running > 0) begin
      @(negedge clk);
    end
    wait_sent(20000);
  endtask

  task automatic wait_sent(input longint limit);
    longint start;
    start = cycle;
    while ((stimulus.size() > 0 || drive_busy) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (stimulus.size() > 0 || drive_busy) begin
      fail("descriptors still waiting for desc_ready");
    end
  endtask

  // No descriptor accepted and no record for the given number of cycles.
  task automatic wait_quiet(input int quiet, input longint limit);
    longint start;
    start = cycle;
    while ((cycle - last_accept_cycle < quiet || cycle - last_record_cycle < quiet || stimulus.size() > 0 ||
            drive_busy) && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ready(input longint limit, input string where);
    longint start;
    start = cycle;
    while (!(ready_since_release && core_low == 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!ready_since_release) begin
      fail($sformatf("%s: desc_ready did not rise within %0d cycles", where, limit));
    end
  endtask

  // RESETS

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // The ring process drives the reset, so that frames can be placed in exact
  // cycles after its release.
  task automatic ring_reset(input int length);
    ring_reset_left = length;
    @(negedge ring_clk);
    while (ring_reset_left > 0) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic boot();
    rst_n <= 1'b0;
    ring_reset(8);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_ready(TABLE_CLEAR_CYCLES + 4000, "boot");
  endtask

  // FLOWS

  int key_serial;
  logic [47:0] stamp_base;
  bit used_way0 [256];
  bit used_way1 [256];

  initial begin
    key_serial = 0;
    stamp_base = 48'hFFFF_FFFF_FFFF - 48'd60000;
    for (int index = 0; index < 256; index++) begin
      used_way0[index] = 0;
      used_way1[index] = 0;
    end
  end

  function automatic flow_key_t fresh_key(logic [7:0] protocol);
    flow_key_t key;
    key_serial++;
    // Random middle address bits reach every bit of the endpoint compare;
    // the serial in the low bits keeps keys apart.
    key[31:0] = {8'h0A, 12'(random.next()), 12'(key_serial * 2)};
    key[63:32] = {8'hC0, 12'(random.next()), 12'(key_serial * 3 + random.below(2))};
    key[79:64] = 16'(random.next());
    key[95:80] = 16'(random.next());
    key[103:96] = protocol;
    return key;
  endfunction

  function automatic flow_key_t key_at(logic [7:0] h0, logic [7:0] h1, logic [7:0] protocol);
    return solve_key(fresh_key(protocol), h0, h1, core_seed0, core_seed1);
  endfunction

  function automatic logic [7:0] free_index(int way);
    int index;
    for (int tries = 0; tries < 4096; tries++) begin
      index = random.below(256);
      if (way == 0 && !used_way0[index]) begin
        used_way0[index] = 1;
        return 8'(index);
      end
      if (way == 1 && !used_way1[index]) begin
        used_way1[index] = 1;
        return 8'(index);
      end
    end
    $display("no free index left in way %0d", way);
    return 8'(index);
  endfunction

  // A flow made with random indexes must claim them too, or a later case
  // that asks for a free index can land on it.
  function automatic void claim_indexes(flow_key_t key);
    logic [15:0] pair;
    pair = index_pair(key, core_seed0, core_seed1);
    used_way0[pair[7:0]] = 1;
    used_way1[pair[15:8]] = 1;
  endfunction

  function automatic void free_all_indexes();
    for (int index = 0; index < 256; index++) begin
      used_way0[index] = 0;
      used_way1[index] = 0;
    end
  endfunction

  // Stamps follow the core cycle with a few ticks of skew between the ports,
  // so that a quick reply can carry an older stamp than the packet before it.
  function automatic logic [47:0] stamp_now(logic direction);
    logic [47:0] stamp;
    stamp = stamp_base + 48'(cycle) * 3;
    if (direction) begin
      stamp = stamp + 48'(random.below(25)) - 48'd12;
    end
    return stamp;
  endfunction

  function automatic descriptor_t packet(flow_key_t key, logic direction, logic [7:0] flags);
    logic [15:0] length;
    length = 16'(40 + random.below(1460));
    if (random.chance(3)) begin
      length = 16'hFFFF - 16'(random.below(16));
    end
    return key_descriptor(key, direction, length, stamp_now(direction), flags);
  endfunction

  task automatic send(input descriptor_t descriptor, input int gap);
    stimulus_t item;
    item.descriptor = descriptor;
    item.gap = gap;
    stimulus.push_back(item);
  endtask

  task automatic send_packet(input flow_key_t key, input logic direction, input logic [7:0] flags, input int gap);
    send(packet(key, direction, flags), gap);
  endtask

  // Sends while the queue is short, so that stamps follow the cycle.
  task automatic send_paced(input descriptor_t descriptor, input int gap);
    while (stimulus.size() > 1) begin
      @(negedge clk);
    end
    send(descriptor, gap);
  endtask

  task automatic close_flow(input flow_key_t key, input logic first_side, input bit use_reset);
    logic [7:0] flags;
    flags = use_reset ? FLAG_RST : (FLAG_FIN | FLAG_ACK);
    send_packet(key, first_side, flags, 0);
    send_packet(key, !first_side, FLAG_FIN | FLAG_ACK, 0);
  endtask

  // COUNTERS

  typedef struct {
    logic [31:0] desc_count;
    logic [31:0] record_count;
    logic [31:0] flow_count;
    logic [31:0] close_count;
    logic [31:0] idle_count;
    logic [31:0] evict_count;
    logic [31:0] displace_count;
    logic [31:0] park_count;
    logic [31:0] retry_count;
    logic [31:0] stash_level;
  } counters_t;

  task automatic read_counters(output counters_t values);
    ring_read(ADDRESS_DESC_COUNT, values.desc_count);
    ring_read(ADDRESS_RECORD_COUNT, values.record_count);
    ring_read(ADDRESS_FLOW_COUNT, values.flow_count);
    ring_read(ADDRESS_CLOSE_COUNT, values.close_count);
    ring_read(ADDRESS_IDLE_COUNT, values.idle_count);
    ring_read(ADDRESS_EVICT_COUNT, values.evict_count);
    ring_read(ADDRESS_DISPLACE_COUNT, values.displace_count);
    ring_read(ADDRESS_PARK_COUNT, values.park_count);
    ring_read(ADDRESS_RETRY_COUNT, values.retry_count);
    ring_read(ADDRESS_STASH_LEVEL, values.stash_level);
  endtask

  function automatic void show_counters(string where, counters_t values);
    $display("COUNTERS %s: desc %0d records %0d flows %0d close %0d idle %0d evict %0d displace %0d park %0d retry %0d stash %0d",
             where, values.desc_count, values.record_count, values.flow_count, values.close_count,
             values.idle_count, values.evict_count, values.displace_count, values.park_count,
             values.retry_count, values.stash_level);
  endfunction

  // Reads the counters once the block has been quiet for longer than the
  // refresh interval and compares them with the scoreboard.
  task automatic check_counters(input string where, output counters_t values);
    logic [31:0] control;
    control = ring_control;
    wait_traffic();
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_cycles(CONFIG_DELAY_CYCLES);
    wait_quiet(1500, 20000);
    read_counters(values);
    ring_write(ADDRESS_CONTROL, control);
    show_counters(where, values);
    if (values.desc_count != 32'(board.accepted)) begin
      fail($sformatf("%s: DESC_COUNT %0d, accepted %0d", where, values.desc_count, board.accepted));
    end
    if (values.record_count != 32'(board.records)) begin
      fail($sformatf("%s: RECORD_COUNT %0d, received %0d", where, values.record_count, board.records));
    end
    if (values.flow_count != 32'(board.records + board.live_keys())) begin
      fail($sformatf("%s: FLOW_COUNT %0d, expected %0d records plus %0d live flows", where, values.flow_count,
                     board.records, board.live_keys()));
    end
    if (values.close_count != 32'(board.reason_count[REASON_CLOSE])) begin
      fail($sformatf("%s: CLOSE_COUNT %0d, received %0d", where, values.close_count, board.reason_count[REASON_CLOSE]));
    end
    if (values.idle_count != 32'(board.reason_count[REASON_IDLE])) begin
      fail($sformatf("%s: IDLE_COUNT %0d, received %0d", where, values.idle_count, board.reason_count[REASON_IDLE]));
    end
    if (values.evict_count != 32'(board.reason_count[REASON_EVICT])) begin
      fail($sformatf("%s: EVICT_COUNT %0d, received %0d", where, values.evict_count, board.reason_count[REASON_EVICT]));
    end
    if (values.stash_level > STASH_DEPTH_MAX || values.stash_level > 32'(board.live_keys())) begin
      fail($sformatf("%s: STASH_LEVEL %0d with %0d live flows", where, values.stash_level, board.live_keys()));
    end
    if (values.park_count > values.displace_count + values.flow_count) begin
      fail($sformatf("%s: PARK_COUNT %0d out of range", where, values.park_count));
    end
  endtask

  // From the given cycle on, with no traffic, a flow idle for more than
  // (TIMEOUT + 1) steps leaves at the next visit of its location, so every
  // idle record is at most that plus one full sweep and the retried steps
  // behind its last packet, or behind the time the settings took effect.
  logic [31:0] idle_bound_retries;

  task automatic start_idle_bound(input int timeout, input longint settle);
    idle_bound_from = cycle + settle;
    idle_bound_timeout = timeout;
    idle_bound_worst = 0;
    ring_read(ADDRESS_RETRY_COUNT, idle_bound_retries);
  endtask

  task automatic check_idle_bound(input string where, input logic [31:0] retries);
    longint limit;
    limit = longint'(idle_bound_timeout + 1) * STEP_CYCLES + FULL_SWEEP_CYCLES +
            longint'(retries - idle_bound_retries) * STEP_CYCLES + 64;
    $display("%s: latest idle record %0d cycles after its flow went idle, limit %0d", where, idle_bound_worst, limit);
    if (idle_bound_worst > limit) begin
      fail($sformatf("%s: idle record %0d cycles after its last packet, TIMEOUT %0d allows %0d", where,
                     idle_bound_worst, idle_bound_timeout, limit));
    end
    idle_bound_from = -1;
  endtask

  // Ends every flow by ageing and checks that nothing is left.
  task automatic drain(input string where);
    counters_t values;
    longint start;
    wait_traffic();
    rec_ready_mode = 0;
    wait_quiet(64, 20000);
    strict_single = 1;
    allow_idle = 1;
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_write(ADDRESS_TIMEOUT, 32'h0);
    start_idle_bound(0, CONFIG_DELAY_CYCLES);
    start = cycle;
    while (board.pending_total > 0 && cycle - start < FULL_SWEEP_CYCLES + 8 * STEP_CYCLES + 2 * CONFIG_DELAY_CYCLES) begin
      @(negedge clk);
    end
    if (board.pending_total > 0) begin
      fail($sformatf("%s: %0d descriptors of %0d flows in no record after a full sweep", where,
                     board.pending_total, board.live_keys()));
    end
    $display("%s: drained in %0d cycles", where, cycle - start);
    wait_cycles(2 * STEP_CYCLES);
    check_counters(where, values);
    if (values.stash_level != 0) begin
      fail($sformatf("%s: STASH_LEVEL %0d after the drain", where, values.stash_level));
    end
    check_idle_bound(where, values.retry_count);
    strict_single = 0;
    free_all_indexes();
  endtask

  // Time of the first idle record after a set of flows stopped, against the
  // TIMEOUT the core should be using.
  task automatic measure_timeout(input int timeout, input string where, input int residue);
    longint start;
    flow_key_t key;
    measure_keys.delete();
    measure_first = -1;
    for (int slot = 0; slot < 64; slot++) begin
      key = key_at(8'(slot * 4 + residue), 8'(random.below(256)), 8'd17);
      measure_keys[key_text(key)] = 1;
      send_paced(packet(key, 0, 8'h0), 0);
    end
    wait_sent(2000);
    start = cycle;
    while (measure_first < 0 && cycle - start < longint'(timeout + 8) * STEP_CYCLES + 4 * CONFIG_DELAY_CYCLES) begin
      @(negedge clk);
    end
    if (measure_first < 0) begin
      fail($sformatf("%s: no idle record within %0d cycles for TIMEOUT %0d", where, cycle - start, timeout));
    end else begin
      $display("%s: first idle record %0d cycles after its last packet, TIMEOUT %0d", where, measure_wait, timeout);
      if (measure_wait < longint'(timeout) * STEP_CYCLES - 16 || measure_wait > longint'(timeout + 6) * STEP_CYCLES + 64) begin
        fail($sformatf("%s: first idle record after %0d cycles does not fit TIMEOUT %0d", where, measure_wait, timeout));
      end
    end
    measure_keys.delete();
  endtask

  `include "fpe_tb_tests.svh"
  `include "fpe_tb_tests_idle.svh"
  `include "fpe_tb_tests_mutants.svh"
  `include "fpe_tb_tests_windows.svh"

  // TEST SELECTION

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    #0;
    random = new(64'(seed) * 64'd1000003 + 64'd17);
    $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "pipeline": test_pipeline();
      "backpressure": test_backpressure();
      "sweeper": test_sweeper();
      "ring": test_ring();
      "agree": test_agree();
      "corners": begin
        test_corners();
        test_stash_return();
        test_sweep_stream();
        test_snapshot_reset();
        test_sweep_candidate();
        test_sweep_stash_slot();
      end
      "seeds": test_seeds();
      "idle_stash": test_idle_stash();
      "sweep_meeting": test_sweep_meeting();
      "stash_return": test_stash_return();
      "sweep_stream": test_sweep_stream();
      "snapshot_reset": test_snapshot_reset();
      "stash_hold": test_stash_hold();
      "sweep_pending": test_sweep_pending();
      "sweep_candidate": test_sweep_candidate();
      "sweep_stash_slot": test_sweep_stash_slot();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
