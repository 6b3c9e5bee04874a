// TRAFFIC

typedef struct {
  flow_key_t key;
  bit [1:0] closed;
} live_flow_t;

live_flow_t traffic_flows [$];
flow_key_t retired_keys [$];
logic [15:0] hot_pairs [$];
bit traffic_stop;

initial begin
  traffic_stop = 0;
end

function automatic void make_hot_pairs(int count);
  hot_pairs.delete();
  for (int pair = 0; pair < count; pair++) begin
    hot_pairs.push_back(16'(random.next()));
  end
endfunction

// Mixed traffic, one descriptor per frame while the link allows: births
// (some on hot index pairs, some reusing closed keys), packets both ways,
// FIN and RST closes, and abandoned flows that age out.
task automatic traffic(input longint frames, input int birth_permille, input int close_permille,
                       input int hot_percent, input int live_limit);
  traffic_running++;
  for (longint frame = 0; frame < frames && !traffic_stop; frame++) begin
    int choice;
    choice = random.below(1000);
    if (traffic_flows.size() < 8 || choice < birth_permille) begin
      live_flow_t flow;
      logic [7:0] protocol;
      logic direction;
      protocol = random.chance(70) ? 8'd6 : 8'd17;
      if (hot_pairs.size() > 0 && random.chance(hot_percent)) begin
        logic [15:0] pair;
        pair = hot_pairs[random.below(hot_pairs.size())];
        flow.key = key_at(pair[7:0], pair[15:8], protocol);
      end else if (retired_keys.size() > 0 && random.chance(15)) begin
        int position;
        position = random.below(retired_keys.size());
        flow.key = retired_keys[position];
        retired_keys.delete(position);
      end else begin
        flow.key = fresh_key(protocol);
      end
      flow.closed = 2'b00;
      direction = random.chance(50);
      send_paced(packet(flow.key, direction, flow.key[103:96] == 8'd6 ? FLAG_SYN : 8'h00), 0);
      traffic_flows.push_back(flow);
    end else if (choice < birth_permille + close_permille) begin
      int position;
      logic side;
      logic [7:0] flags;
      position = random.below(traffic_flows.size());
      side = traffic_flows[position].closed[0] ? 1'b1 : (traffic_flows[position].closed[1] ? 1'b0 : random.chance(50));
      flags = random.chance(25) ? (FLAG_RST | FLAG_ACK) : (FLAG_FIN | FLAG_ACK);
      send_paced(packet(traffic_flows[position].key, side, flags), 0);
      traffic_flows[position].closed[side] = 1'b1;
      if (traffic_flows[position].closed == 2'b11) begin
        retired_keys.push_back(traffic_flows[position].key);
        traffic_flows.delete(position);
      end
    end else if (choice < birth_permille + close_permille + 15) begin
      traffic_flows.delete(random.below(traffic_flows.size()));
    end else begin
      int position;
      position = random.below(traffic_flows.size());
      send_paced(packet(traffic_flows[position].key, random.chance(50), FLAG_ACK), 0);
    end
    while (traffic_flows.size() > live_limit) begin
      traffic_flows.delete(0);
    end
    if (retired_keys.size() > 64) begin
      retired_keys.delete(0);
    end
  end
  traffic_running--;
endtask

// Flows that collide on both indexes, sent round robin.
task automatic collision_flood(input int flows, input int packets, input int close_every);
  flow_key_t group [$];
  logic [7:0] h0;
  logic [7:0] h1;
  traffic_running++;
  h0 = free_index(0);
  h1 = free_index(1);
  for (int member = 0; member < flows; member++) begin
    group.push_back(key_at(h0, h1, 8'd6));
  end
  for (int number = 0; number < packets && !traffic_stop; number++) begin
    flow_key_t key;
    key = group[number % flows];
    if (close_every > 0 && number % close_every == close_every - 1) begin
      send_paced(packet(key, 0, FLAG_FIN), 0);
      send_paced(packet(key, 1, FLAG_RST), 0);
    end else begin
      send_paced(packet(key, number % 3 == 0, FLAG_ACK), 0);
    end
  end
  traffic_running--;
endtask

// One packet of a new flow, then a pause long enough for any insert to end.
task automatic place(input flow_key_t key);
  send_paced(packet(key, 0, FLAG_SYN), 0);
  wait_sent(4000);
  wait_cycles(80);
endtask

task automatic expect_counter(input logic [7:0] address, input logic [31:0] expected, input string where);
  wait_quiet(1500, 20000);
  ring_check(address, expected, where);
endtask

task automatic read_counter(input logic [7:0] address, output logic [31:0] value);
  wait_quiet(1500, 20000);
  ring_read(address, value);
endtask

// WORKLOAD

task automatic test_workload();
  counters_t values;
  longint load_start;
  longint load_cycles;
  longint idle_start;
  longint idle_cycles;
  longint records_before;
  longint figure;
  real load_start_ns;
  real load_end_ns;
  real idle_start_ns;
  real idle_end_ns;
  load_cycles = 16384;
  idle_cycles = 4096;
  watchdog_cycles = 200000;
  boot();
  ring_write(ADDRESS_TIMEOUT, 32'd4);
  wait_cycles(CONFIG_DELAY_CYCLES);
  make_hot_pairs(24);
  strict_rate = 1;
  fork
    traffic(load_cycles / 2 + 2048, 60, 70, 10, 240);
  join_none

  // Sustained window
  wait_cycles(2048);
  load_start = cycle;
  load_start_ns = $realtime;
  measure_accepts = 0;
  measuring = 1;
  wait_cycles(load_cycles);
  measuring = 0;
  load_end_ns = $realtime;
  figure = measure_accepts * 64'd1000000 / (load_cycles * period_ps);
  $display("FIGURE mdesc_per_s %0d", figure);
  $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
  $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
  $display("load window: %0d descriptors in %0d cycles", measure_accepts, load_cycles);
  if (measure_accepts * 2 != load_cycles) begin
    fail($sformatf("load window took %0d descriptors in %0d cycles", measure_accepts, load_cycles));
  end
  traffic_stop = 1;
  wait_sent(4000);
  strict_rate = 0;

  // Idle window: the sweeper alone, with every flow kept
  ring_write(ADDRESS_TIMEOUT, 32'd255);
  wait_quiet(2 * CONFIG_DELAY_CYCLES, 20000);
  idle_start = cycle;
  idle_start_ns = $realtime;
  records_before = record_count_total;
  wait_cycles(idle_cycles);
  idle_end_ns = $realtime;
  $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
  if (record_count_total != records_before || last_accept_cycle >= idle_start) begin
    fail("traffic in the idle window");
  end
  check_counters("after load", values);
  if (values.displace_count == 0 || values.evict_count == 0 || values.close_count == 0) begin
    fail("the workload did not displace, evict and close flows");
  end
  traffic_stop = 0;
  drain("workload");
  $display("FIGURE cycles %0d", cycle);
endtask

// RESETS

task automatic test_resets();
  counters_t values;
  int frame;
  logic [31:0] data;
  bit answered;
  int timeout;
  watchdog_cycles = 400000;
  boot();
  make_hot_pairs(8);

  // Core reset alone in mid-traffic, descriptors offered throughout
  fork
    traffic(3000, 60, 30, 20, 200);
  join_none
  wait_cycles(2000);
  core_reset(8);
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "core reset alone");
  wait_traffic();
  check_counters("after core reset", values);

  // Ring reset alone in mid-traffic, with a frame in passage
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  ring_write(ADDRESS_CONTROL, 32'd1);
  fork
    traffic(2000, 60, 30, 20, 200);
  join_none
  wait_cycles(600);
  ring_frame(RING_READ, ring_id, ADDRESS_DESC_COUNT, 32'h0, 1, frame);
  while (!frame_last_cycle.exists(frame)) begin
    @(negedge clk);
  end
  ring_reset(4);
  ring_check(ADDRESS_CONTROL, 32'h1, "ring reset alone");
  ring_check(ADDRESS_SEED0, SEED_RESET, "ring reset alone");
  ring_check(ADDRESS_SEED1, SEED_RESET, "ring reset alone");
  ring_check(ADDRESS_TIMEOUT, 32'h20, "ring reset alone");
  wait_traffic();
  // The core keeps TIMEOUT 0, so flows left idle are still exported soon.
  begin
    longint count_before;
    longint start;
    count_before = board.reason_count[REASON_IDLE];
    start = cycle;
    while (board.reason_count[REASON_IDLE] == count_before && cycle - start < 40 * STEP_CYCLES) begin
      @(negedge clk);
    end
    if (board.reason_count[REASON_IDLE] == count_before) begin
      fail("no idle export after a ring reset alone: the core did not keep TIMEOUT 0");
    end
  end
  ring_write(ADDRESS_TIMEOUT, 32'd32);
  check_counters("after ring reset", values);

  // First ring frames after the ring reset ends
  ring_start_cycle = 3;
  ring_reset(4);
  ring_check(ADDRESS_ID, ID_BASE + 32'(ring_id), "header in the third cycle after release");
  ring_start_cycle = 2;
  ring_reset(4);
  ring_frame(RING_READ, ring_id, ADDRESS_ID, 32'h0, 1, frame);
  ring_start_cycle = 3;
  ring_wait(frame, data, answered);
  if (answered) begin
    fail("frame starting in the second cycle after release was answered");
  end
  ring_check(ADDRESS_ID, ID_BASE + 32'(ring_id), "first frame after a gap");
  ring_start_cycle = 1;
  ring_reset(4);
  ring_frame(RING_WRITE, ring_id, ADDRESS_TIMEOUT, 32'h11, 0, frame);
  ring_frame(RING_READ, ring_id, ADDRESS_ID, 32'h0, 1, frame);
  ring_start_cycle = 3;
  ring_wait(frame, data, answered);
  if (answered) begin
    fail("frame without a gap after release was answered");
  end
  ring_check(ADDRESS_TIMEOUT, 32'h20, "words before the first gap");

  // Both resets together, at their minimum lengths, in mid-traffic
  fork
    traffic(2000, 60, 30, 20, 200);
  join_none
  wait_cycles(1500);
  fork
    core_reset(8);
    ring_reset(4);
  join
  traffic_stop = 1;
  wait_traffic();
  traffic_stop = 0;
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "both resets");
  wait_sent(10000);
  if (core_seed0 !== SEED_RESET || core_seed1 !== SEED_RESET) begin
    fail("seeds after both resets are not the defaults");
  end
  check_counters("after both resets", values);

  // Core reset in each cycle of a ring write's crossing
  for (int offset = 0; offset < 80; offset++) begin
    timeout = 1 + offset % 7;
    ring_frame(RING_WRITE, ring_id, ADDRESS_TIMEOUT, 32'(timeout), 1, frame);
    while (!frame_last_cycle.exists(frame)) begin
      @(negedge clk);
    end
    wait_cycles(offset);
    send_packet(fresh_key(8'd17), 0, 8'h00, 0);
    core_reset(8);
    ring_wait(frame, data, answered);
    if (!answered || data !== 32'(timeout)) begin
      fail($sformatf("TIMEOUT write answered %0d/%08h", answered, data));
    end else begin
      ring_register_written(ADDRESS_TIMEOUT, 32'(timeout));
    end
    wait_ready(TABLE_CLEAR_CYCLES + 4000, $sformatf("core reset %0d cycles into a crossing", offset));
    wait_sent(2000);
  end
  timeout = 2;
  ring_write(ADDRESS_TIMEOUT, 32'(timeout));
  core_reset(8);
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "core reset after the crossing sweep");
  measure_timeout(timeout, "core resets in the crossing", 1);

  // Ring reset in each cycle of a ring write's crossing
  for (int offset = 0; offset < 16; offset++) begin
    ring_frame(RING_WRITE, ring_id, offset % 2 ? ADDRESS_TIMEOUT : ADDRESS_CONTROL, 32'(offset % 2 ? 9 : 1), 1,
               frame);
    while (!frame_last_cycle.exists(frame)) begin
      @(negedge clk);
    end
    repeat (offset) @(negedge ring_clk);
    ring_reset(4);
    send_packet(fresh_key(8'd17), 0, 8'h00, 0);
  end
  wait_cycles(100);
  timeout = 1;
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'(timeout));
  wait_cycles(CONFIG_DELAY_CYCLES);
  measure_timeout(timeout, "ring resets in the crossing", 3);
  ring_write(ADDRESS_TIMEOUT, 32'h20);
  check_counters("after the crossing sweeps", values);

  // Core reset from an idle block
  wait_traffic();
  wait_quiet(3000, 20000);
  core_reset(8);
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "core reset from idle");
  traffic(600, 80, 60, 0, 100);
  drain("resets");
endtask

// FLOW-TABLE MODEL CASES

// Step boundaries count from the end of the table clear. Waits for the next
// boundary plus the offset, at least a few cycles ahead.
task automatic wait_step_offset(input int offset);
  longint since;
  longint target;
  since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
  target = release_cycle + TABLE_CLEAR_CYCLES + (since / STEP_CYCLES + 1) * STEP_CYCLES + offset;
  if (target < cycle + 4) begin
    target = target + STEP_CYCLES;
  end
  while (cycle < target) begin
    @(negedge clk);
  end
endtask

function automatic void release_indexes(logic [7:0] h0, logic [7:0] h1);
  used_way0[h0] = 0;
  used_way1[h1] = 0;
endfunction

task automatic wait_stash_level(input logic [31:0] expected, input string where);
  logic [31:0] level;
  longint start;
  start = cycle;
  level = expected + 1;
  while (level != expected && cycle - start < STASH_DEPTH_MAX * STEP_CYCLES + 2 * CONFIG_DELAY_CYCLES) begin
    wait_cycles(CONFIG_DELAY_CYCLES);
    ring_read(ADDRESS_STASH_LEVEL, level);
  end
  if (level != expected) begin
    fail($sformatf("%s: STASH_LEVEL %0d, expected %0d", where, level, expected));
  end
endtask

task automatic wait_stash_empty(input string where);
  wait_stash_level(32'd0, where);
endtask

// CE1: the flows A, B and C share one index pair, so C moves A into the
// carry and the three chase each other until A closes.
task automatic model_case_fin_of_carry();
  logic [31:0] count_before;
  logic [31:0] count_after;
  logic [31:0] count_later;
  for (int delay = 0; delay < 10; delay++) begin
    logic [7:0] h0;
    logic [7:0] h1;
    logic [7:0] filler0;
    logic [7:0] filler1;
    flow_key_t flow_a;
    flow_key_t flow_b;
    flow_key_t flow_c;
    flow_key_t filler;
    string where;
    where = $sformatf("CE1, FIN %0d frames behind", delay);
    h0 = free_index(0);
    h1 = free_index(1);
    filler0 = free_index(0);
    filler1 = free_index(1);
    flow_a = key_at(h0, h1, 8'd6);
    flow_b = key_at(h0, h1, 8'd6);
    flow_c = key_at(h0, h1, 8'd6);
    filler = key_at(filler0, filler1, 8'd17);
    place(flow_a);
    place(flow_b);
    place(filler);
    read_counter(ADDRESS_DISPLACE_COUNT, count_before);
    send_packet(flow_c, 0, FLAG_SYN, 0);
    for (int frame = 0; frame < delay; frame++) begin
      send_packet(filler, 0, 8'h00, 0);
    end
    close_flow(flow_a, delay % 2, 0);
    wait_sent(1000);
    wait_cycles(400);
    read_counter(ADDRESS_DISPLACE_COUNT, count_after);
    wait_cycles(2000);
    read_counter(ADDRESS_DISPLACE_COUNT, count_later);
    $display("%s: %0d displacements", where, count_after - count_before);
    if (count_later != count_after) begin
      fail($sformatf("%s: DISPLACE_COUNT still rising (%0d then %0d) after A closed", where, count_after, count_later));
    end
    if (count_after - count_before > 32'd9) begin
      fail($sformatf("%s: %0d displacements from one insert", where, count_after - count_before));
    end
    if (board.pending_of(flow_a) != 0) begin
      fail($sformatf("%s: %0d packets of A in no record", where, board.pending_of(flow_a)));
    end
    if (board.pending_of(flow_b) != 1 || board.pending_of(flow_c) != 1) begin
      fail($sformatf("%s: B holds %0d and C %0d pending packets, expected 1 each", where, board.pending_of(flow_b),
                     board.pending_of(flow_c)));
    end
    // B and C fit the pair once A is gone, so a parked one comes back.
    wait_stash_empty(where);
    close_flow(flow_b, 0, 0);
    close_flow(flow_c, 1, 1);
    close_flow(filler, 0, 0);
    wait_sent(1000);
    wait_cycles(400);
    expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("%s, closed", where));
    release_indexes(h0, h1);
    release_indexes(filler0, filler1);
  end
endtask

// S goes to the stash while the engine is busy with a cycle of three flows
// on another pair, then the way 0 flow of its own pair closes.
// Flows: 0 and 1 on the first pair, 2 and 3 on the second, 4 the third flow
// of the first pair, 5 the stash flow S on the second pair.
task automatic stash_return_setup(output flow_key_t group [6], output logic [7:0] pairs [4], input bit check);
  pairs[0] = free_index(0);
  pairs[1] = free_index(1);
  pairs[2] = free_index(0);
  pairs[3] = free_index(1);
  group[0] = key_at(pairs[0], pairs[1], 8'd6);
  group[1] = key_at(pairs[0], pairs[1], 8'd6);
  group[2] = key_at(pairs[2], pairs[3], 8'd6);
  group[3] = key_at(pairs[2], pairs[3], 8'd6);
  group[4] = key_at(pairs[0], pairs[1], 8'd6);
  group[5] = key_at(pairs[2], pairs[3], 8'd6);
  for (int member = 0; member < 4; member++) begin
    place(group[member]);
  end
  send_packet(group[4], 0, FLAG_SYN, 0);
  send_packet(group[5], 0, FLAG_SYN, 2);
  wait_sent(1000);
  wait_cycles(400);
  if (check) begin
    expect_counter(ADDRESS_STASH_LEVEL, 32'd2, "stash return setup");
  end
  close_flow(group[2], 0, 0);
  wait_sent(1000);
endtask

task automatic stash_return_close(input flow_key_t group [6], input logic [7:0] pairs [4], input string where);
  close_flow(group[0], 0, 0);
  close_flow(group[1], 1, 0);
  close_flow(group[3], 0, 1);
  close_flow(group[4], 1, 0);
  close_flow(group[5], 0, 0);
  wait_sent(1000);
  wait_cycles(400);
  expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("%s, closed", where));
  release_indexes(pairs[0], pairs[1]);
  release_indexes(pairs[2], pairs[3]);
endtask

// CE3: packets of S at the same offset in every step, so that one of them
// meets the visit of its stash slot whichever slot it holds.
task automatic model_case_return_meets_packet();
  for (int delay = 0; delay < 10; delay++) begin
    flow_key_t group [6];
    logic [7:0] pairs [4];
    string where;
    where = $sformatf("CE3, packets %0d cycles from the step start", 2 * delay - 8);
    stash_return_setup(group, pairs, 1);
    for (int step = 0; step < STASH_DEPTH_MAX + 2; step++) begin
      wait_step_offset(2 * delay - 8);
      send_packet(group[5], step % 2, FLAG_ACK, 0);
    end
    wait_sent(1000);
    wait_cycles(400);
    if (board.pending_of(group[5]) != STASH_DEPTH_MAX + 3) begin
      fail($sformatf("%s: S holds %0d pending packets, expected %0d", where, board.pending_of(group[5]),
                     STASH_DEPTH_MAX + 3));
    end
    // S must now be back in the table, in one place. A visit of its slot
    // with a packet of S in flight skips the slot, so S returns at the first
    // visit after its last packet, up to one round of the stash later.
    wait_stash_level(32'd1, where);
    stash_return_close(group, pairs, where);
    $display("%s: done at cycle %0d", where, cycle);
  end
endtask

// CE4: S closes and a new flow of its key follows, in the step that visits
// its stash slot. The slot is not visible, so every step up to the deepest
// stash is tried at every offset.
task automatic model_case_reopen_in_return();
  for (int delay = 0; delay < 10; delay++) begin
    for (int steps = 0; steps < 16; steps++) begin
      flow_key_t group [6];
      logic [7:0] pairs [4];
      string where;
      where = $sformatf("CE4, close %0d steps after the free slot, %0d cycles from the step start", steps, 2 * delay - 8);
      stash_return_setup(group, pairs, 0);
      for (int step = 0; step < steps; step++) begin
        wait_step_offset(64);
      end
      wait_step_offset(2 * delay - 8);
      close_flow(group[5], 0, 0);
      send_packet(group[5], 1, FLAG_SYN, 0);
      wait_sent(1000);
      wait_cycles(400);
      if (board.pending_of(group[5]) != 1) begin
        fail($sformatf("%s: %0d packets of S pending, expected the one of the new flow", where,
                       board.pending_of(group[5])));
      end
      stash_return_close(group, pairs, where);
    end
    $display("CE4, %0d cycles from the step start: done at cycle %0d", 2 * delay - 8, cycle);
  end
endtask

// CE2: an idle flow A at index h0 of way 0, B on way 1 of the pair of C,
// and C arrives around the sweeper's visit of h0.
task automatic model_case_displace_in_sweep();
  logic [31:0] retries;
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 1;
  for (int delay = 0; delay < 10; delay++) begin
    longint since;
    longint visit;
    longint arrival;
    longint step;
    logic [7:0] target;
    flow_key_t flow_a;
    flow_key_t flow_b;
    flow_key_t flow_c;
    string where;
    bit skipped;
    read_counter(ADDRESS_RETRY_COUNT, retries);
    since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
    step = since / STEP_CYCLES;
    // The step that starts at boundary m visits index m - 1 less the retries.
    target = 8'(step + 3 - longint'(retries));
    visit = release_cycle + TABLE_CLEAR_CYCLES + (step + 4) * STEP_CYCLES;
    where = $sformatf("CE2, C %0d cycles from the visit step of index %0d", 2 * delay - 8, target);
    flow_a = key_at(target, 8'(target + 1), 8'd6);
    flow_b = key_at(8'(target + 100), 8'(target + 100), 8'd6);
    flow_c = key_at(target, 8'(target + 100), 8'd6);
    send_packet(flow_a, 0, FLAG_SYN, 0);
    send_packet(flow_b, 0, FLAG_SYN, 0);
    wait_sent(1000);
    probe_time[key_text(flow_a)] = -1;
    while (cycle < visit + 2 * delay - 8) begin
      @(negedge clk);
    end
    arrival = cycle;
    send_packet(flow_c, 0, FLAG_SYN, 0);
    wait_sent(1000);
    wait_cycles(3 * STEP_CYCLES);
    // A visit that C's descriptor may write skips A's location, and A is
    // then judged at the next visit of that location, one round later.
    skipped = probe_time[key_text(flow_a)] < 0 && board.pending_of(flow_a) == 1;
    if (skipped) begin
      $display("%s: A's location skipped at the visit", where);
    end else begin
      $display("%s: A exported %0d cycles after C was sent", where, probe_time[key_text(flow_a)] - arrival);
      if (probe_time[key_text(flow_a)] < 0 || board.pending_of(flow_a) != 0) begin
        fail($sformatf("%s: A not exported (%0d packets pending)", where, board.pending_of(flow_a)));
      end
    end
    if (board.pending_of(flow_c) != 1 || board.pending_of(flow_b) != 1) begin
      fail($sformatf("%s: B holds %0d and C %0d pending packets, expected 1 each", where, board.pending_of(flow_b),
                     board.pending_of(flow_c)));
    end
    close_flow(flow_b, 0, 0);
    close_flow(flow_c, 1, 0);
    wait_sent(1000);
    wait_cycles(400);
    if (skipped) begin
      while (probe_time[key_text(flow_a)] < 0 && cycle < visit + FULL_SWEEP_CYCLES + 2 * STEP_CYCLES) begin
        @(negedge clk);
      end
      $display("%s: A exported %0d cycles into the step that visits its location one round later", where,
               probe_time[key_text(flow_a)] - visit - FULL_SWEEP_CYCLES);
      if (probe_time[key_text(flow_a)] < visit + FULL_SWEEP_CYCLES ||
          probe_time[key_text(flow_a)] >= visit + FULL_SWEEP_CYCLES + STEP_CYCLES) begin
        fail($sformatf("%s: A's location skipped, then A exported at cycle %0d, expected at the next visit from cycle %0d",
                       where, probe_time[key_text(flow_a)], visit + FULL_SWEEP_CYCLES));
      end
    end
    probe_time.delete(key_text(flow_a));
    expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("%s, closed", where));
  end
  if (board.pending_total != 0) begin
    fail($sformatf("CE2: %0d descriptors in no record", board.pending_total));
  end
endtask

// PIPELINE CASES

flow_key_t watch_key;
bit watch_seen;
record_t watch_record;

initial begin
  watch_key = '0;
  watch_seen = 0;
  watch_record = '0;
end

always @(negedge clk) begin
  if (seen_rec_valid && rec_ready && seen_rec_data[103:0] == watch_key) begin
    watch_seen = 1;
    watch_record = seen_rec_data;
  end
end

// A flow of two packets stamped by hand, forward 1000 then reverse 998.
task automatic reversed_stamps();
  flow_key_t key;
  key = fresh_key(8'd6);
  watch_key = key;
  watch_seen = 0;
  send(key_descriptor(key, 0, 16'd60, 48'd1000, FLAG_SYN), 0);
  send(key_descriptor(key, 1, 16'd60, 48'd998, FLAG_SYN | FLAG_ACK), 0);
endtask

task automatic check_reversed_stamps();
  if (!watch_seen) begin
    fail("no record of the reversed-stamp flow");
  end else if (watch_record[227:200] != 0 || watch_record[199:172] != 0 || watch_record[255:228] != 0) begin
    fail($sformatf("reversed stamps give turn lag %0d, response lag %0d, duration %0d", watch_record[227:200],
                   watch_record[199:172], watch_record[255:228]));
  end
endtask

task automatic test_pipeline();
  counters_t values;
  logic [31:0] count_before;
  logic [31:0] count_after;
  logic [31:0] level;
  logic [31:0] level_before;
  logic [31:0] parks_before;
  logic [31:0] parks_after;
  watchdog_cycles = 300000;
  boot();
  ring_write(ADDRESS_CONTROL, 32'h0);
  allow_idle = 0;
  allow_evict = 0;
  wait_cycles(CONFIG_DELAY_CYCLES);

  // DR-1, free slot: second packet two and four cycles behind the first
  for (int variant = 0; variant < 4; variant++) begin
    flow_key_t flow;
    flow = key_at(free_index(0), free_index(1), 8'd6);
    send_packet(flow, variant % 2, FLAG_SYN, 0);
    send_packet(flow, variant / 2 ? !(variant % 2) : variant % 2, FLAG_ACK, variant >= 2 ? 2 : 0);
    send_packet(flow, variant % 2, FLAG_ACK, 0);
    wait_sent(1000);
    wait_cycles(40);
  end
  for (int variant = 0; variant < 4; variant++) begin
    flow_key_t flow;
    flow_key_t other;
    flow = key_at(free_index(0), free_index(1), 8'd17);
    other = fresh_key(8'd17);
    claim_indexes(other);
    send_packet(flow, 0, 8'h00, 0);
    send_packet(other, 0, 8'h00, 0);
    send_packet(flow, variant % 2, 8'h00, 0);
    wait_sent(1000);
    wait_cycles(40);
  end

  // DR-1, stash: the engine is busy with a cycle of three flows
  for (int variant = 0; variant < 4; variant++) begin
    logic [7:0] first0;
    logic [7:0] first1;
    logic [7:0] second0;
    logic [7:0] second1;
    flow_key_t group [6];
    first0 = free_index(0);
    first1 = free_index(1);
    second0 = free_index(0);
    second1 = free_index(1);
    group[0] = key_at(first0, first1, 8'd6);
    group[1] = key_at(first0, first1, 8'd6);
    group[2] = key_at(second0, second1, 8'd6);
    group[3] = key_at(second0, second1, 8'd6);
    group[4] = key_at(first0, first1, 8'd6);
    group[5] = key_at(second0, second1, 8'd6);
    for (int member = 0; member < 4; member++) begin
      place(group[member]);
    end
    send_packet(group[4], 0, FLAG_SYN, 0);
    send_packet(group[5], 0, FLAG_SYN, 2);
    send_packet(group[5], variant % 2, FLAG_ACK, variant >= 2 ? 2 : 0);
    send_packet(group[5], 0, FLAG_ACK, 0);
    send_packet(group[4], 1, FLAG_ACK, 0);
    wait_sent(1000);
    wait_cycles(400);
    expect_counter(ADDRESS_STASH_LEVEL, 32'd2, $sformatf("stash variant %0d", variant));
    for (int member = 0; member < 6; member++) begin
      close_flow(group[member], member % 2, member == 3);
    end
    wait_sent(2000);
    wait_cycles(400);
    expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("stash variant %0d closed", variant));
  end

  // DR-1, displacement: the new flow moves one occupant into the carry
  read_counter(ADDRESS_DISPLACE_COUNT, count_before);
  for (int variant = 0; variant < 4; variant++) begin
    logic [7:0] shared0;
    logic [7:0] other1;
    logic [7:0] free1;
    flow_key_t occupant;
    flow_key_t neighbour;
    flow_key_t flow;
    shared0 = free_index(0);
    other1 = free_index(1);
    free1 = free_index(1);
    occupant = key_at(shared0, free1, 8'd6);
    neighbour = key_at(shared0, other1, 8'd6);
    flow = key_at(shared0, other1, 8'd6);
    place(occupant);
    place(neighbour);
    send_packet(flow, 0, FLAG_SYN, 0);
    send_packet(variant >= 2 ? occupant : flow, variant % 2, FLAG_ACK, 0);
    send_packet(variant >= 2 ? flow : occupant, !(variant % 2), FLAG_ACK, 2);
    send_packet(flow, 1, FLAG_ACK, 0);
    wait_sent(1000);
    wait_cycles(200);
  end
  read_counter(ADDRESS_DISPLACE_COUNT, count_after);
  if (count_after - count_before != 32'd4) begin
    fail($sformatf("four single displacements counted %0d", count_after - count_before));
  end

  // DR-2: packets of each carried flow through a three-step displacement
  for (int delay = 0; delay < 10; delay++) begin
    logic [7:0] index_a;
    logic [7:0] index_b;
    logic [7:0] index_c;
    logic [7:0] index_d;
    logic [7:0] index_e;
    flow_key_t first;
    flow_key_t second;
    flow_key_t third;
    flow_key_t blocker;
    flow_key_t arriving;
    flow_key_t filler;
    index_a = free_index(0);
    index_c = free_index(0);
    index_b = free_index(1);
    index_d = free_index(1);
    index_e = free_index(1);
    first = key_at(index_a, index_b, 8'd6);
    third = key_at(index_c, index_d, 8'd6);
    second = key_at(index_c, index_b, 8'd6);
    blocker = key_at(index_a, index_e, 8'd6);
    arriving = key_at(index_a, index_e, 8'd6);
    filler = key_at(free_index(0), free_index(1), 8'd17);
    place(first);
    place(third);
    place(second);
    place(blocker);
    place(filler);
    read_counter(ADDRESS_DISPLACE_COUNT, count_before);
    ring_read(ADDRESS_PARK_COUNT, parks_before);
    ring_read(ADDRESS_STASH_LEVEL, level_before);
    send_packet(arriving, 0, FLAG_SYN, 0);
    for (int frame = 0; frame < delay; frame++) begin
      send_packet(filler, 0, 8'h00, 0);
    end
    for (int frame = 0; frame < 9; frame++) begin
      send_packet(frame % 3 == 0 ? first : (frame % 3 == 1 ? second : third), frame % 2, FLAG_ACK, 0);
    end
    send_packet(arriving, 1, FLAG_ACK, 0);
    wait_sent(1000);
    read_counter(ADDRESS_DISPLACE_COUNT, count_after);
    ring_read(ADDRESS_PARK_COUNT, parks_after);
    ring_read(ADDRESS_STASH_LEVEL, level);
    $display("DR-2: packets %0d frames behind, %0d displacements, %0d parks, stash %0d to %0d", delay,
             count_after - count_before, parks_after - parks_before, level_before, level);
    // The carry's own packets keep the macros busy, so a park before the
    // third move is allowed.
    if (count_after - count_before > 32'd3 ||
        (count_after - count_before < 32'd3 && parks_after - parks_before != 32'd1)) begin
      fail($sformatf("three-step displacement with packets %0d frames behind: %0d displacements and %0d parks",
                     delay, count_after - count_before, parks_after - parks_before));
    end
    // Each case starts with an empty stash and an idle engine, so the flows
    // of this one are closed before the next.
    close_flow(first, 0, 0);
    close_flow(second, 0, 0);
    close_flow(third, 0, 0);
    close_flow(blocker, 0, 0);
    close_flow(arriving, 0, 0);
    close_flow(filler, 0, 0);
    wait_sent(1000);
    wait_cycles(400);
    expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("DR-2 case %0d closed", delay));
  end
  // Counterexamples of the flow-table model
  watchdog_cycles = cycle + 3000000;
  model_case_fin_of_carry();
  model_case_return_meets_packet();
  model_case_reopen_in_return();
  check_counters("after the model cases", values);
  check_counters("after DR-1 and DR-2", values);

  // DR-3: one flow writes way 1 in every frame while the carry needs way 1
  begin
    logic [7:0] index_a;
    logic [7:0] index_b;
    logic [7:0] index_c;
    logic [7:0] index_d;
    logic [7:0] index_e;
    flow_key_t home;
    flow_key_t streaming;
    flow_key_t blocker;
    flow_key_t carried;
    flow_key_t arriving;
    longint start;
    index_a = free_index(0);
    index_c = free_index(0);
    index_b = free_index(1);
    index_d = free_index(1);
    index_e = free_index(1);
    home = key_at(index_a, free_index(1), 8'd6);
    streaming = key_at(index_a, index_b, 8'd17);
    blocker = key_at(index_a, index_e, 8'd6);
    carried = key_at(index_c, index_d, 8'd6);
    arriving = key_at(index_c, index_e, 8'd6);
    place(home);
    place(streaming);
    place(blocker);
    place(carried);
    read_counter(ADDRESS_PARK_COUNT, count_before);
    ring_read(ADDRESS_STASH_LEVEL, level_before);
    strict_rate = 1;
    for (int frame = 0; frame < 12; frame++) begin
      send_paced(packet(streaming, 0, 8'h00), 0);
    end
    send_paced(packet(arriving, 0, FLAG_SYN), 0);
    // The park must not wait for the stream to end, so PARK_COUNT is read
    // while the stream still holds way 1.
    fork
      begin
        for (int frame = 0; frame < 1500; frame++) begin
          send_paced(packet(streaming, 0, 8'h00), 0);
        end
      end
      begin
        wait_cycles(CONFIG_DELAY_CYCLES + 400);
        ring_read(ADDRESS_PARK_COUNT, parks_after);
        if (stimulus.size() == 0 || parks_after == count_before) begin
          fail($sformatf("DR-3: PARK_COUNT %0d against %0d before, a microsecond after the carried flow waited eight frames (stream %0s)",
                         parks_after, count_before, stimulus.size() == 0 ? "over" : "running"));
        end
      end
    join
    wait_sent(1000);
    strict_rate = 0;
    read_counter(ADDRESS_PARK_COUNT, count_after);
    $display("DR-3: PARK_COUNT rose by %0d", count_after - count_before);
    if (count_after == count_before) begin
      fail("DR-3: the carried flow was not parked while its way was busy");
    end
    start = cycle;
    level = level_before + 1;
    while (level != level_before && cycle - start < STASH_DEPTH_MAX * STEP_CYCLES + 2 * CONFIG_DELAY_CYCLES) begin
      wait_cycles(CONFIG_DELAY_CYCLES);
      ring_read(ADDRESS_STASH_LEVEL, level);
    end
    if (level != level_before) begin
      fail($sformatf("DR-3: STASH_LEVEL %0d, the parked flow did not return from the stash", level));
    end
    send_packet(carried, 1, FLAG_ACK, 0);
    send_packet(streaming, 1, 8'h00, 0);
  end

  // Reversed stamps across the two ports
  reversed_stamps();
  wait_sent(1000);
  check_counters("after DR-3", values);

  // DR-2 with all three moves, last so that the cases above keep their
  // timing against the sweeper's steps
  full_displacement();
  drain("pipeline");
  check_reversed_stamps();
endtask

// BACK-PRESSURE

task automatic test_backpressure();
  counters_t values;
  longint accepted_before;
  longint hold_start;
  watchdog_cycles = 300000;
  boot();
  make_hot_pairs(6);

  // Random back-pressure on the record link
  rec_ready_mode = 2;
  rec_ready_percent = 40;
  traffic(3000, 80, 200, 20, 60);
  wait_sent(10000);
  rec_ready_mode = 0;
  wait_quiet(200, 20000);

  // DR-4: rec_ready low through closes, evictions and sweeper exports
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  rec_ready_mode = 1;
  hold_start = cycle;
  accepted_before = accept_count;
  fork
    begin
      traffic(1500, 200, 400, 0, 40);
    end
    begin
      collision_flood(40, 1500, 7);
    end
  join_none
  wait_cycles(6000);
  traffic_stop = 1;
  $display("DR-4: %0d descriptors accepted with rec_ready low, last %0d cycles ago", accept_count - accepted_before,
           cycle - last_accept_cycle);
  if (cycle - last_accept_cycle < 3000) begin
    fail("DR-4: desc_ready did not stay low while rec_ready was held low");
  end
  if (accept_count - accepted_before < 32) begin
    fail("DR-4: fewer than 32 descriptors accepted before desc_ready fell");
  end
  rec_ready_mode = 0;
  wait_traffic();
  traffic_stop = 0;
  ring_write(ADDRESS_TIMEOUT, 32'd32);
  check_counters("after DR-4", values);
  if (values.evict_count == 0 || values.close_count == 0) begin
    fail("DR-4: the held link saw no eviction or no close");
  end

  // Full stash: the carried flow's own packets hold off its eviction, and
  // every one of them is in its evict record.
  begin
    logic [7:0] h0;
    logic [7:0] h1;
    flow_key_t first;
    flow_key_t second;
    flow_key_t arriving;
    logic [31:0] level;
    logic [31:0] evicts_before;
    logic [31:0] evicts_after;
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_cycles(CONFIG_DELAY_CYCLES);
    h0 = free_index(0);
    h1 = free_index(1);
    for (int member = 0; member < STASH_DEPTH_MAX + 2; member++) begin
      place(key_at(h0, h1, 8'd17));
    end
    read_counter(ADDRESS_STASH_LEVEL, level);
    read_counter(ADDRESS_EVICT_COUNT, evicts_before);
    h0 = free_index(0);
    h1 = free_index(1);
    first = key_at(h0, h1, 8'd17);
    second = key_at(h0, h1, 8'd17);
    arriving = key_at(h0, h1, 8'd17);
    place(first);
    place(second);
    send_paced(packet(arriving, 0, 8'h00), 0);
    for (int frame = 0; frame < 60; frame++) begin
      send_paced(packet(first, frame % 2, 8'h00), 0);
    end
    wait_sent(1000);
    read_counter(ADDRESS_EVICT_COUNT, evicts_after);
    $display("full stash: STASH_LEVEL %0d, %0d evictions of the carried flows", level, evicts_after - evicts_before);
    if (evicts_after == evicts_before) begin
      fail("full stash: no eviction of a carried flow");
    end
    ring_write(ADDRESS_CONTROL, 32'h1);
  end
  check_counters("after the full stash", values);

  // DR-11: eviction flood with the link free, at full rate
  strict_rate = 1;
  collision_flood(48, 3000, 0);
  wait_sent(1000);
  strict_rate = 0;
  check_counters("after DR-11", values);
  drain("backpressure");
endtask

// SWEEPER

task automatic test_sweeper();
  counters_t values;
  logic [31:0] level;
  logic [31:0] count_before;
  logic [31:0] count_after;
  flow_key_t pool [24];
  int gaps [16] = '{1, 2, 3, 4, 5, 6, 7, 8, 15, 16, 31, 32, 127, 128, 255, 257};
  watchdog_cycles = 400000;
  boot();

  // DR-5: bursts with odd and even idle gaps while the sweeper exports flows
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  for (int member = 0; member < 24; member++) begin
    pool[member] = fresh_key(member % 3 == 0 ? 8'd17 : 8'd6);
  end
  for (int burst = 0; burst < 360; burst++) begin
    int length;
    int gap;
    length = 1 + random.below(5);
    gap = random.chance(50) ? gaps[burst % 16] : 1 + random.below(600);
    for (int number = 0; number < length; number++) begin
      send_paced(packet(pool[random.below(24)], random.chance(50), random.chance(5) ? FLAG_FIN : FLAG_ACK),
                 number == 0 ? gap : 0);
    end
  end
  wait_sent(20000);
  ring_write(ADDRESS_TIMEOUT, 32'd32);
  check_counters("after DR-5", values);
  if (values.idle_count == 0) begin
    fail("DR-5: no flow aged out during the bursts");
  end

  // DR-6: stash flows that go idle are exported by the drain below
  ring_write(ADDRESS_CONTROL, 32'h0);
  ring_write(ADDRESS_TIMEOUT, 32'd32);
  wait_cycles(CONFIG_DELAY_CYCLES);
  check_counters("before the stash cases", values);
  allow_idle = 0;
  allow_evict = 0;
  begin
    flow_key_t groups [4][3];
    logic [7:0] pairs [4][2];
    flow_key_t waiting [3];
    logic [7:0] h0;
    logic [7:0] h1;
    for (int group = 0; group < 4; group++) begin
      pairs[group][0] = free_index(0);
      pairs[group][1] = free_index(1);
      for (int member = 0; member < 3; member++) begin
        groups[group][member] = key_at(pairs[group][0], pairs[group][1], 8'd6);
        place(groups[group][member]);
      end
    end
    expect_counter(ADDRESS_STASH_LEVEL, 32'd4, "DR-6 four stash flows");

    // A flow sent to the stash while the engine is busy returns to the table
    // once its two locations are freed.
    h0 = free_index(0);
    h1 = free_index(1);
    for (int member = 0; member < 3; member++) begin
      waiting[member] = key_at(h0, h1, 8'd6);
    end
    place(waiting[0]);
    place(waiting[1]);
    send_packet(key_at(pairs[0][0], pairs[0][1], 8'd6), 0, FLAG_SYN, 0);
    send_packet(waiting[2], 0, FLAG_SYN, 2);
    wait_sent(1000);
    wait_cycles(400);
    expect_counter(ADDRESS_STASH_LEVEL, 32'd6, "DR-6 two more stash flows");
    close_flow(waiting[0], 0, 0);
    close_flow(waiting[1], 1, 1);
    wait_sent(1000);
    begin
      longint start;
      start = cycle;
      level = 6;
      while (level != 5 && cycle - start < STASH_DEPTH_MAX * STEP_CYCLES + 2 * CONFIG_DELAY_CYCLES) begin
        wait_cycles(CONFIG_DELAY_CYCLES);
        ring_read(ADDRESS_STASH_LEVEL, level);
      end
      if (level != 5) begin
        fail($sformatf("DR-6: STASH_LEVEL %0d after the table locations of a stash flow were freed", level));
      end
      if (board.pending_of(waiting[2]) != 1) begin
        fail("DR-6: the returning stash flow left the block");
      end
    end
  end

  // Second review, case 1: three live flows on one index pair go quiet
  begin
    logic [7:0] h0;
    logic [7:0] h1;
    flow_key_t triple [3];
    h0 = free_index(0);
    h1 = free_index(1);
    for (int member = 0; member < 3; member++) begin
      triple[member] = key_at(h0, h1, 8'd6);
    end
    for (int number = 0; number < 90; number++) begin
      send_paced(packet(triple[number % 3], number % 2, FLAG_ACK), 0);
    end
    wait_sent(2000);
    read_counter(ADDRESS_DISPLACE_COUNT, count_before);
    read_counter(ADDRESS_STASH_LEVEL, level);
    if (level != 6) begin
      fail($sformatf("case 1: STASH_LEVEL %0d, expected the five earlier stash flows and one more", level));
    end
    wait_cycles(34 * STEP_CYCLES);
    read_counter(ADDRESS_DISPLACE_COUNT, count_after);
    $display("case 1: DISPLACE_COUNT %0d before the idle segment, %0d after", count_before, count_after);
    if (count_after != count_before) begin
      fail($sformatf("case 1: DISPLACE_COUNT rose by %0d with no traffic", count_after - count_before));
    end
  end
  check_counters("before the stash drain", values);
  drain("sweeper");
  visit_order("visit order");
  model_case_displace_in_sweep();
endtask

// VISIT ORDER

// In a quiet table step k visits index k mod 256, so once one reference flow
// shows where the sweep stands, the cycle of every later idle export is known.
// Each probe is sent in the middle of a step to the index visited
// TIMEOUT + 4 steps later, and must leave exactly at that visit. A moved
// probe is displaced into way 1 by a new flow in the same step, keeps the
// epoch of its own last packet, and must leave at the visit of its way 1
// index, two steps later again.
localparam int ORDER_TIMEOUT = 4;
localparam int ORDER_REFERENCES = 32;
localparam int ORDER_PROBES = 16;
localparam int ORDER_TOLERANCE = 16;

task automatic visit_order(input string where);
  flow_key_t references [ORDER_REFERENCES];
  flow_key_t probes [ORDER_PROBES];
  longint expected [ORDER_PROBES];
  flow_key_t moved [ORDER_PROBES];
  flow_key_t arrivals [ORDER_PROBES];
  flow_key_t blockers [2];
  longint moved_expected [ORDER_PROBES];
  logic [7:0] base;
  logic [7:0] first_index;
  longint first_cycle;
  longint start;
  logic [31:0] retries;
  int distance;
  distance = ORDER_TIMEOUT + 4;
  wait_traffic();
  rec_ready_mode = 0;
  allow_idle = 1;
  ring_write(ADDRESS_CONTROL, 32'h0);
  ring_write(ADDRESS_TIMEOUT, 32'(ORDER_TIMEOUT));
  wait_cycles(CONFIG_DELAY_CYCLES);

  // References on every eighth way 0 index, idle before ageing starts
  probe_time.delete();
  base = 8'(random.below(8));
  for (int number = 0; number < ORDER_REFERENCES; number++) begin
    references[number] = key_at(8'(base + 8 * number), 8'(random.below(256)), 8'd6);
    probe_time[key_text(references[number])] = -1;
    send_paced(packet(references[number], 0, 8'h00), 0);
  end
  wait_sent(2000);
  wait_cycles((ORDER_TIMEOUT + 2) * STEP_CYCLES);
  ring_write(ADDRESS_CONTROL, 32'h1);
  start_idle_bound(ORDER_TIMEOUT, CONFIG_DELAY_CYCLES);
  start = cycle;
  first_cycle = -1;
  while (first_cycle < 0 && cycle - start < 16 * STEP_CYCLES + 2 * CONFIG_DELAY_CYCLES) begin
    @(negedge clk);
    for (int number = 0; number < ORDER_REFERENCES; number++) begin
      if (probe_time[key_text(references[number])] >= 0) begin
        first_cycle = probe_time[key_text(references[number])];
        first_index = 8'(base + 8 * number);
      end
    end
  end
  if (first_cycle < 0) begin
    fail($sformatf("%s: no reference flow aged out", where));
    return;
  end

  // The other references end by FIN, well before the sweep reaches them
  for (int number = 0; number < ORDER_REFERENCES; number++) begin
    if (probe_time[key_text(references[number])] < 0) begin
      probe_time.delete(key_text(references[number]));
      close_flow(references[number], 0, 0);
    end
  end
  wait_sent(1000);

  // A blocker holds way 1 of every arriving flow below, so that each one
  // displaces a moved probe from way 0 into way 1.
  blockers[0] = key_at(8'(first_index + 200), 8'(first_index + 200), 8'd6);
  blockers[1] = key_at(8'(first_index + 200), 8'(first_index + 200), 8'd6);
  place(blockers[0]);
  place(blockers[1]);

  // Probes, one per step, and one moved probe that keeps its stored epoch
  for (int number = 0; number < ORDER_PROBES; number++) begin
    logic [7:0] index;
    index = 8'(first_index + 2 + number + distance);
    probes[number] = key_at(index, 8'(random.below(256)), 8'd17);
    probe_time[key_text(probes[number])] = -1;
    expected[number] = first_cycle + longint'(2 + number + distance) * STEP_CYCLES;
    moved[number] = key_at(8'(first_index + 30 + number + distance), 8'(first_index + 4 + number + distance), 8'd17);
    arrivals[number] = key_at(8'(first_index + 30 + number + distance), 8'(first_index + 200), 8'd6);
    probe_time[key_text(moved[number])] = -1;
    moved_expected[number] = first_cycle + longint'(4 + number + distance) * STEP_CYCLES;
    while (cycle < first_cycle + longint'(2 + number) * STEP_CYCLES + STEP_CYCLES / 2) begin
      @(negedge clk);
    end
    send(packet(probes[number], 0, 8'h00), 0);
    send(packet(moved[number], 0, 8'h00), 0);
    send(packet(arrivals[number], 0, 8'h00), 4);
  end
  while (cycle < moved_expected[ORDER_PROBES - 1] + 4 * ORDER_TOLERANCE) begin
    @(negedge clk);
  end
  read_counter(ADDRESS_RETRY_COUNT, retries);
  for (int number = 0; number < ORDER_PROBES; number++) begin
    longint exported;
    exported = probe_time[key_text(probes[number])];
    if (exported < 0 || exported < expected[number] - ORDER_TOLERANCE || exported > expected[number] + ORDER_TOLERANCE) begin
      fail($sformatf("%s: probe at index %0d exported at cycle %0d, expected at the visit %0d steps after it, cycle %0d (retries %0d)",
                     where, 8'(first_index + 2 + number + distance), exported, distance, expected[number],
                     retries - idle_bound_retries));
    end
  end
  for (int number = 0; number < ORDER_PROBES; number++) begin
    longint exported;
    exported = probe_time[key_text(moved[number])];
    if (exported < 0 || exported < moved_expected[number] - ORDER_TOLERANCE ||
        exported > moved_expected[number] + 3 * ORDER_TOLERANCE) begin
      fail($sformatf("%s: moved probe at way 1 index %0d exported at cycle %0d, expected at the visit %0d steps after its last packet, cycle %0d",
                     where, 8'(first_index + 4 + number + distance), exported, distance + 2, moved_expected[number]));
    end
    close_flow(arrivals[number], 0, 0);
  end
  close_flow(blockers[0], 0, 0);
  close_flow(blockers[1], 1, 1);
  wait_sent(1000);
  wait_quiet(200, 4000);
  // Steps count from the end of the table clear, and a retried step does
  // not advance the index.
  begin
    longint since_clear;
    longint steps;
    since_clear = first_cycle - release_cycle - TABLE_CLEAR_CYCLES;
    steps = since_clear / STEP_CYCLES - 1;
    $display("%s: reference at index %0d left %0d cycles into step %0d, %0d steps retried", where, first_index,
             since_clear % STEP_CYCLES, steps, retries);
    if (8'(steps - longint'(retries)) != first_index) begin
      fail($sformatf("%s: index %0d visited in step %0d after %0d retried steps, expected index %0d", where,
                     first_index, steps, retries, 8'(steps - longint'(retries))));
    end
  end
  check_idle_bound(where, retries);
  if (board.pending_total != 0) begin
    fail($sformatf("%s: %0d descriptors in no record", where, board.pending_total));
  end
  probe_time.delete();
  free_all_indexes();
endtask

// RING AND REGISTERS

task automatic test_ring();
  counters_t values;
  logic [31:0] data;
  int frame;
  bit answered;
  logic [7:0] unused [10] = '{8'h05, 8'h06, 8'h0A, 8'h0F, 8'h1A, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
  watchdog_cycles = 300000;
  boot();

  // Identity and defaults
  ring_check(ADDRESS_ID, ID_BASE + 32'(ring_id), "ID");
  ring_check(ADDRESS_CONTROL, 32'h1, "CONTROL default");
  ring_check(ADDRESS_SEED0, SEED_RESET, "SEED0 default");
  ring_check(ADDRESS_SEED1, SEED_RESET, "SEED1 default");
  ring_check(ADDRESS_TIMEOUT, 32'h20, "TIMEOUT default");
  for (int address = 8'h10; address <= 8'h19; address++) begin
    ring_check(8'(address), 32'h0, "counter after reset");
  end

  // Read-write registers keep their own bits only
  ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
  ring_check(ADDRESS_CONTROL, 32'h0, "CONTROL upper bits");
  ring_write(ADDRESS_CONTROL, 32'h8000_0001);
  ring_check(ADDRESS_CONTROL, 32'h1, "CONTROL bit 0");
  ring_write(ADDRESS_TIMEOUT, 32'h1234_56AB);
  ring_check(ADDRESS_TIMEOUT, 32'hAB, "TIMEOUT bits");
  ring_write(ADDRESS_SEED0, 32'h0123_4567);
  ring_check(ADDRESS_SEED0, 32'h0123_4567, "SEED0");
  ring_write(ADDRESS_SEED1, 32'h89AB_CDEF);
  ring_check(ADDRESS_SEED1, 32'h89AB_CDEF, "SEED1");
  ring_write(ADDRESS_SEED0, SEED_RESET);
  ring_write(ADDRESS_SEED1, SEED_RESET);
  ring_write(ADDRESS_TIMEOUT, 32'h20);

  // Read-only and unused addresses
  ring_access(RING_WRITE, ADDRESS_ID, 32'h0BAD_F00D, data);
  if (data !== ID_BASE + 32'(ring_id)) begin
    fail($sformatf("write to ID answered %08h", data));
  end
  ring_check(ADDRESS_ID, ID_BASE + 32'(ring_id), "ID after a write");
  ring_access(RING_WRITE, ADDRESS_DESC_COUNT, 32'h1234_5678, data);
  if (data !== 32'h0) begin
    fail($sformatf("write to DESC_COUNT answered %08h", data));
  end
  ring_check(ADDRESS_DESC_COUNT, 32'h0, "DESC_COUNT after a write");
  foreach (unused[position]) begin
    ring_access(RING_WRITE, unused[position], 32'hFFFF_FFFF, data);
    if (data !== 32'h0) begin
      fail($sformatf("write to unused address %02h answered %08h", unused[position], data));
    end
    ring_check(unused[position], 32'h0, "unused address");
  end

  // Frames for other nodes, and responses, pass unchanged
  for (int number = 0; number < 12; number++) begin
    logic [5:0] node;
    logic [1:0] operation;
    node = 6'(random.below(64));
    operation = 2'(random.below(4));
    if (node == ring_id && operation <= RING_READ) begin
      node = node ^ 6'h01;
    end
    ring_frame(operation, node, 8'(random.below(256)), random.next(), 1 + number % 3, frame);
    ring_wait(frame, data, answered);
    if (answered) begin
      fail($sformatf("frame op %0d for node %0d was answered", operation, node));
    end
  end

  // A write and a read of one register in back-to-back frames
  ring_frame(RING_WRITE, ring_id, ADDRESS_TIMEOUT, 32'h5C, 1, frame);
  ring_frame(RING_READ, ring_id, ADDRESS_TIMEOUT, 32'h0, 1, frame);
  ring_wait(frame, data, answered);
  if (data !== 32'h5C) begin
    fail($sformatf("read behind a write of TIMEOUT returned %08h", data));
  end
  ring_register_written(ADDRESS_TIMEOUT, 32'h5C);
  ring_frame(RING_READ, ring_id, ADDRESS_TIMEOUT, 32'h0, 1, frame);
  ring_frame(RING_WRITE, ring_id, ADDRESS_TIMEOUT, 32'h20, 1, frame);
  begin
    int first;
    first = frame - 1;
    ring_wait(first, data, answered);
    if (data !== 32'h5C) begin
      fail($sformatf("read ahead of a write of TIMEOUT returned %08h", data));
    end
    ring_wait(frame, data, answered);
    ring_register_written(ADDRESS_TIMEOUT, 32'h20);
  end

  // Counters against the scoreboard
  make_hot_pairs(8);
  traffic(3000, 60, 40, 20, 200);
  wait_sent(10000);
  check_counters("after traffic", values);

  // DR-7: seeds and TIMEOUT written, core reset alone in mid-traffic
  ring_write(ADDRESS_SEED0, 32'h1357_9BDF);
  ring_write(ADDRESS_SEED1, 32'h2468_ACE0);
  ring_write(ADDRESS_TIMEOUT, 32'd4);
  fork
    traffic(1000, 60, 40, 0, 200);
  join_none
  wait_cycles(1200);
  traffic_stop = 1;
  core_reset(8);
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "DR-7 reset");
  wait_traffic();
  traffic_stop = 0;
  if (core_seed0 !== 32'h1357_9BDF || core_seed1 !== 32'h2468_ACE0) begin
    fail("DR-7: the bench did not see the written seeds fetched");
  end
  measure_timeout(4, "DR-7", 1);
  place_seed_probes();
  check_counters("after DR-7", values);
  drain("DR-7");
  check_seed_probes();

  // DR-8: core reset from an idle block
  wait_traffic();
  wait_quiet(4 * STEP_CYCLES, 20000);
  core_reset(8);
  wait_ready(TABLE_CLEAR_CYCLES + 4000, "DR-8 reset");
  wait_cycles(CONFIG_DELAY_CYCLES + 200);
  for (int address = 8'h10; address <= 8'h19; address++) begin
    ring_check(8'(address), 32'h0, "counter after the idle reset");
  end
  traffic(500, 100, 100, 0, 60);
  drain("ring");
endtask

// SEED PROBES

// Keys that share an index under one seed share it under every seed, since
// the CRC is affine in the key. A seed only moves every index by one XOR
// constant, which shows in the order in which the sweeper reaches flows: for
// a reference at index r and a probe at r ^ 2^b, the sweeper reaches the probe
// 2^b steps after or before the reference as bit b of the index the core
// used is clear or set. Bit 7 moves every index by half a sweep and is not
// visible this way.

flow_key_t probe_reference [2];
flow_key_t probe_keys [2][8];
int probe_offsets [2][8];

task automatic place_seed_probes();
  logic [7:0] reference;
  logic [7:0] blocker_index;
  flow_key_t blocker;
  probe_time.delete();
  // Way 0 probes stay clear of the indexes of measure_timeout (1 mod 4).
  reference = 8'(4 * random.below(64) + 2);
  probe_reference[0] = key_at(reference, 8'(random.below(256)), 8'd17);
  for (int bit_number = 0; bit_number < 8; bit_number++) begin
    logic [7:0] index;
    index = reference ^ (8'd1 << bit_number);
    probe_keys[0][bit_number] = key_at(index, 8'(random.below(256)), 8'd17);
    probe_offsets[0][bit_number] = int'(8'(index - reference));
  end
  // Way 1 probes share one way 0 index, held by a blocker.
  blocker_index = 8'(4 * random.below(64));
  while (blocker_index == (reference ^ 8'd2)) begin
    blocker_index = 8'(4 * random.below(64));
  end
  reference = 8'(random.below(256));
  blocker = key_at(blocker_index, reference ^ 8'hFF, 8'd17);
  probe_reference[1] = key_at(blocker_index, reference, 8'd17);
  for (int bit_number = 0; bit_number < 8; bit_number++) begin
    logic [7:0] index;
    index = reference ^ (8'd1 << bit_number);
    probe_keys[1][bit_number] = key_at(blocker_index, index, 8'd17);
    probe_offsets[1][bit_number] = int'(8'(index - reference));
  end
  place(probe_reference[0]);
  place(blocker);
  place(probe_reference[1]);
  for (int way = 0; way < 2; way++) begin
    probe_time[key_text(probe_reference[way])] = -1;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      probe_time[key_text(probe_keys[way][bit_number])] = -1;
      place(probe_keys[way][bit_number]);
    end
  end
endtask

task automatic check_seed_probes();
  for (int way = 0; way < 2; way++) begin
    longint reference_time;
    reference_time = probe_time[key_text(probe_reference[way])];
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      longint probe_cycle;
      int steps;
      int distance;
      probe_cycle = probe_time[key_text(probe_keys[way][bit_number])];
      if (reference_time < 0 || probe_cycle < 0) begin
        fail($sformatf("DR-7: seed probe of way %0d bit %0d not exported", way, bit_number));
        continue;
      end
      steps = int'((((probe_cycle - reference_time) % FULL_SWEEP_CYCLES + FULL_SWEEP_CYCLES + STEP_CYCLES / 2)
                    % FULL_SWEEP_CYCLES) / STEP_CYCLES);
      distance = (steps - probe_offsets[way][bit_number] + 256) % 256;
      if (distance > 128) begin
        distance = 256 - distance;
      end
      if (distance > 4) begin
        fail($sformatf("DR-7: way %0d probe for index bit %0d exported %0d steps after its reference, expected %0d: the core did not hash with the written seed",
                       way, bit_number, steps, probe_offsets[way][bit_number]));
      end
    end
  end
  probe_time.delete();
endtask

// MODEL AGREEMENT

localparam int AGREE_ENTRIES = 4096;
logic [223:0] agree_stimulus [AGREE_ENTRIES];

task automatic test_agree();
  int count;
  watchdog_cycles = 200000;
  for (int entry = 0; entry < AGREE_ENTRIES; entry++) begin
    agree_stimulus[entry] = {8'd1, 216'd0};
  end
  $readmemh("tests/cases/agree.hex", agree_stimulus);
  boot();
  print_records = 1;
  allow_idle = 0;
  allow_evict = 0;
  count = 0;
  for (int entry = 0; entry < AGREE_ENTRIES; entry++) begin
    if (agree_stimulus[entry][207:200] != 8'd0) begin
      break;
    end
    send_paced(agree_stimulus[entry][191:0], int'(agree_stimulus[entry][199:192]));
    count++;
  end
  $display("agree: %0d descriptors", count);
  wait_sent(4000);
  drain("agree");
endtask

// CORNER CASES

// Endpoints that differ in one bit only, so that the order of the two
// endpoints is decided at that bit, and equal endpoints. Each flow starts in
// canonical direction 1 and is closed, so its record is checked at once.
task automatic endpoint_order();
  for (int position = 0; position <= 48; position++) begin
    flow_key_t key;
    logic [47:0] low;
    logic [47:0] high;
    low = {random.next(), 16'(random.next())};
    if (position < 48) begin
      low[position] = 1'b0;
      high = low;
      high[position] = 1'b1;
    end else begin
      high = low;
    end
    key[31:0] = low[47:16];
    key[63:32] = high[47:16];
    key[79:64] = low[15:0];
    key[95:80] = high[15:0];
    key[103:96] = 8'd6;
    claim_indexes(key);
    send_paced(packet(key, 1, FLAG_SYN), 0);
    send_paced(packet(key, 0, FLAG_SYN | FLAG_ACK), 0);
    send_paced(packet(key, 1, FLAG_ACK), 0);
    close_flow(key, position % 2, position % 3 == 0);
  end
  wait_sent(2000);
  wait_cycles(200);
endtask

// With the stash full, a carried flow whose packets keep its commit waiting
// is evicted. Its packets alternate with those of another flow, so that in
// one of the two phases the eviction waits one frame for a packet that
// matched the carried flow, and the next packet of the flow arrives in the
// frame in which the record leaves. That packet must land in a record too,
// in the evicted flow or in a new one. Each phase runs on two index pairs.
task automatic carried_eviction(input int phase);
  logic [7:0] h0;
  logic [7:0] h1;
  flow_key_t first;
  flow_key_t second;
  flow_key_t arriving;
  flow_key_t other;
  logic [31:0] evicts_before;
  logic [31:0] evicts_after;
  string where;
  where = $sformatf("carried eviction, phase %0d", phase);
  h0 = free_index(0);
  h1 = free_index(1);
  first = key_at(h0, h1, 8'd6);
  second = key_at(h0, h1, 8'd6);
  arriving = key_at(h0, h1, 8'd6);
  other = key_at(free_index(0), free_index(1), 8'd6);
  place(other);
  place(first);
  place(second);
  read_counter(ADDRESS_EVICT_COUNT, evicts_before);
  strict_rate = 1;
  send_paced(packet(arriving, 0, 8'h00), 0);
  for (int frame = 0; frame < 40; frame++) begin
    send_paced(packet((frame + phase) % 2 ? other : first, frame % 3 == 0, 8'h00), 0);
  end
  wait_sent(1000);
  strict_rate = 0;
  read_counter(ADDRESS_EVICT_COUNT, evicts_after);
  $display("%s: %0d evictions", where, evicts_after - evicts_before);
  if (evicts_after == evicts_before) begin
    fail($sformatf("%s: no eviction with the stash full", where));
  end
  close_flow(first, 0, 0);
  close_flow(second, 1, 0);
  close_flow(arriving, 0, 1);
  close_flow(other, 1, 0);
  wait_sent(1000);
  wait_cycles(400);
  if (board.pending_of(first) != 0 || board.pending_of(other) != 0) begin
    fail($sformatf("%s: %0d packets of the carried flow and %0d of the other flow in no record", where,
                   board.pending_of(first), board.pending_of(other)));
  end
endtask

task automatic test_corners();
  counters_t values;
  logic [7:0] fill0;
  logic [7:0] fill1;
  watchdog_cycles = 300000;
  boot();
  endpoint_order();
  check_counters("after the endpoint order", values);

  // Stash filled by flows of one index pair, with no ageing
  ring_write(ADDRESS_CONTROL, 32'h0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  fill0 = free_index(0);
  fill1 = free_index(1);
  for (int member = 0; member < STASH_DEPTH_MAX + 2; member++) begin
    place(key_at(fill0, fill1, 8'd17));
  end
  wait_cycles(400);
  for (int phase = 0; phase < 4; phase++) begin
    carried_eviction(phase);
  end
  eviction_order();
  ring_write(ADDRESS_CONTROL, 32'h1);
  check_counters("after the carried evictions", values);
  drain("corners");
endtask

// RECORD TIMING

// Cycles count from the cycle after a descriptor's transfer, where the bench
// sees the transfer. A record handed to join is offered three cycles later,
// and the bench sees it taken one cycle after that, so the cycle in which a
// flow ended is the record's cycle less four. That holds only while no
// record waits ahead, so it is judged only where rec_ready has been high for
// 256 cycles, long enough to empty the queue.
localparam int WRITE_LIMIT = 9;
localparam int JOIN_CYCLES = 3;
localparam int FOLLOW_LIMIT = 4;
localparam int FREE_CYCLES = 256;

longint rec_ready_low_cycle;
int timed_closes;
longint latest_write;
int timed_follows;
longint latest_follow;

typedef struct {
  longint cycle;
  int reason;
  int taken;
  longint next_cycle;
} order_entry_t;

bit order_watch [string];
order_entry_t order_log [string][$];

initial begin
  rec_ready_low_cycle = 0;
  timed_closes = 0;
  latest_write = -1;
  timed_follows = 0;
  latest_follow = -1000;
end

always @(negedge clk) begin
  if (!rec_ready) begin
    rec_ready_low_cycle = cycle;
  end
end

function automatic void check_record_timing(record_t value, match_t result);
  int reason;
  longint ended;
  reason = int'(value[107:106]);
  ended = cycle - longint'(JOIN_CYCLES + 1);

  // Fixed latency of a closing descriptor
  if (reason == REASON_CLOSE && rec_ready_low_cycle < result.last_cycle - FREE_CYCLES) begin
    longint write_cycle;
    write_cycle = ended - result.last_cycle;
    timed_closes++;
    if (write_cycle > latest_write) begin
      latest_write = write_cycle;
    end
    if (write_cycle > WRITE_LIMIT) begin
      fail($sformatf("close record %s handed to join in cycle %0d of its closing descriptor, limit %0d",
                     key_text(value[103:0]), write_cycle, WRITE_LIMIT));
    end
  end

  // End against the first descriptor of the key that the record does not hold
  if (result.next_cycle >= 0 && rec_ready_low_cycle < result.next_cycle - FREE_CYCLES) begin
    longint behind;
    behind = ended - result.next_cycle;
    timed_follows++;
    if (behind > latest_follow) begin
      latest_follow = behind;
    end
    if (behind > FOLLOW_LIMIT) begin
      fail($sformatf("record %s (reason %0d) ended in cycle %0d of the first descriptor of its key that it does not hold, limit %0d",
                     key_text(value[103:0]), reason, behind, FOLLOW_LIMIT));
    end
  end

  if (order_watch.exists(key_text(value[103:0]))) begin
    order_entry_t entry;
    entry.cycle = cycle;
    entry.reason = reason;
    entry.taken = result.taken;
    entry.next_cycle = result.next_cycle;
    order_log[key_text(value[103:0])].push_back(entry);
  end
endfunction

function automatic void timing_summary();
  if (timed_closes > 0) begin
    $display("record timing: %0d close records timed, latest hand-off in cycle %0d of the closing descriptor (limit %0d)",
             timed_closes, latest_write, WRITE_LIMIT);
  end
  if (timed_follows > 0) begin
    $display("record timing: %0d records left with a newer descriptor of the key pending, latest end in cycle %0d of that descriptor (limit %0d)",
             timed_follows, latest_follow, FOLLOW_LIMIT);
  end
endfunction

// FULL DISPLACEMENT

// DR-2 with all three moves: first, second and third each move once while a
// packet of one of them, or a sparse stream of all three, follows the
// arriving flow. Each packet is sent at its own frame offset, so across the
// cases a packet of the carried flow meets every cycle of every step.
task automatic full_displacement_case(input int choice, input int offset, input bit stream, inout logic [31:0] moves,
                                      inout logic [31:0] parks, output bit full);
  logic [7:0] index_a;
  logic [7:0] index_b;
  logic [7:0] index_c;
  logic [7:0] index_d;
  logic [7:0] index_e;
  flow_key_t movers [3];
  flow_key_t blocker;
  flow_key_t arriving;
  logic [31:0] moves_after;
  logic [31:0] parks_after;
  string where;
  where = stream ? $sformatf("DR-2 full, stream from frame %0d", offset)
                 : $sformatf("DR-2 full, packet of mover %0d at frame %0d", choice, offset);
  index_a = free_index(0);
  index_c = free_index(0);
  index_b = free_index(1);
  index_d = free_index(1);
  index_e = free_index(1);
  movers[0] = key_at(index_a, index_b, 8'd6);
  movers[2] = key_at(index_c, index_d, 8'd6);
  movers[1] = key_at(index_c, index_b, 8'd6);
  blocker = key_at(index_a, index_e, 8'd6);
  arriving = key_at(index_a, index_e, 8'd6);
  place(movers[0]);
  place(movers[2]);
  place(movers[1]);
  place(blocker);

  // The arriving flow moves the first mover into the carry, which displaces
  // the second, which displaces the third into its free way 1 location.
  send_paced(packet(arriving, 0, FLAG_SYN), 0);
  if (stream) begin
    for (int number = 0; number < 9; number++) begin
      send(packet(movers[number % 3], number % 2, FLAG_ACK), number == 0 ? 2 * offset : 2);
    end
  end else begin
    send(packet(movers[choice], offset % 2, FLAG_ACK), 2 * offset);
  end
  wait_sent(1000);
  read_counter(ADDRESS_DISPLACE_COUNT, moves_after);
  ring_read(ADDRESS_PARK_COUNT, parks_after);
  full = moves_after - moves == 32'd3 && parks_after == parks;
  if (!full) begin
    fail($sformatf("%s: %0d displacements and %0d parks, expected three moves and no park", where,
                   moves_after - moves, parks_after - parks));
  end
  moves = moves_after;
  parks = parks_after;
  for (int mover = 0; mover < 3; mover++) begin
    close_flow(movers[mover], mover % 2, 0);
  end
  close_flow(blocker, 0, 1);
  close_flow(arriving, 1, 0);
  wait_sent(1000);
  wait_cycles(200);
  for (int mover = 0; mover < 3; mover++) begin
    if (board.pending_of(movers[mover]) != 0) begin
      fail($sformatf("%s: %0d packets of mover %0d in no record", where, board.pending_of(movers[mover]), mover));
    end
  end
  if (board.pending_of(blocker) != 0 || board.pending_of(arriving) != 0) begin
    fail($sformatf("%s: packets of the blocker or the arriving flow in no record", where));
  end
  release_indexes(index_a, index_b);
  release_indexes(index_c, index_d);
  used_way1[index_e] = 0;
endtask

// Placing the five flows of a case moves nothing, so the counters read
// after one case are the start of the next.
localparam int FULL_OFFSETS = 12;

task automatic full_displacement();
  int full_cases;
  bit full;
  logic [31:0] moves;
  logic [31:0] parks;
  full_cases = 0;
  claim_pending();
  read_counter(ADDRESS_DISPLACE_COUNT, moves);
  ring_read(ADDRESS_PARK_COUNT, parks);
  for (int choice = 0; choice < 3; choice++) begin
    for (int offset = 0; offset < FULL_OFFSETS; offset++) begin
      full_displacement_case(choice, offset, 0, moves, parks, full);
      full_cases += full;
    end
  end
  for (int offset = 0; offset < 6; offset++) begin
    full_displacement_case(0, offset, 1, moves, parks, full);
    full_cases += full;
  end
  $display("DR-2 full: %0d of %0d cases made all three moves with no park", full_cases, 3 * FULL_OFFSETS + 6);
endtask

// EVICTION ORDER

// The insert engine evicts the carried flow, with the stash full, after the
// flow's own packets have kept it from moving for eight frames. The packets
// go on, so the engine has stopped matching the carry while packets that
// follow the ones that matched it are still counted in it. After a gap a
// FIN in each direction follows: the first one the evicted flow does not
// hold starts a newer flow of the key, which then closes at once. The evicted
// record must leave first, by cycle 4 of that descriptor.
task automatic eviction_order_case(input int frames, input int gap, output bit newer);
  logic [7:0] h0;
  logic [7:0] h1;
  flow_key_t occupant;
  flow_key_t neighbour;
  flow_key_t arriving;
  string name;
  string where;
  where = $sformatf("eviction order, %0d frames then a gap of %0d", frames, gap);
  h0 = free_index(0);
  h1 = free_index(1);
  occupant = key_at(h0, h1, 8'd6);
  neighbour = key_at(h0, h1, 8'd6);
  arriving = key_at(h0, h1, 8'd6);
  place(occupant);
  place(neighbour);
  name = key_text(occupant);
  order_watch[name] = 1;
  order_log.delete(name);
  strict_rate = 1;
  send_paced(packet(arriving, 0, FLAG_SYN), 0);
  for (int frame = 0; frame < frames; frame++) begin
    send_paced(packet(occupant, frame % 3 == 1, FLAG_ACK), 0);
  end
  send(packet(occupant, 0, FLAG_FIN | FLAG_ACK), 2 * gap);
  send(packet(occupant, 1, FLAG_FIN | FLAG_ACK), 0);
  wait_sent(1000);
  strict_rate = 0;
  wait_cycles(200);
  newer = 0;
  if (board.pending_of(occupant) != 0) begin
    fail($sformatf("%s: %0d packets of the carried flow in no record", where, board.pending_of(occupant)));
  end else if (order_log[name].size() == 2 && order_log[name][0].reason == REASON_EVICT &&
               order_log[name][1].reason == REASON_CLOSE && order_log[name][1].taken == 2) begin
    newer = 1;
    $display("%s: evict record of %0d packets at cycle %0d, %0d cycles after the newer flow's first descriptor; its close record at cycle %0d",
             where, order_log[name][0].taken, order_log[name][0].cycle,
             order_log[name][0].cycle - order_log[name][0].next_cycle, order_log[name][1].cycle);
  end else begin
    $display("%s: %0d records of the carried key, the first of reason %0d holding %0d packets", where,
             order_log[name].size(), order_log[name].size() > 0 ? order_log[name][0].reason : -1,
             order_log[name].size() > 0 ? order_log[name][0].taken : 0);
  end
  order_watch.delete(name);
  close_flow(neighbour, 0, 0);
  close_flow(arriving, 1, 0);
  wait_sent(1000);
  wait_cycles(200);
  if (board.pending_of(neighbour) != 0 || board.pending_of(arriving) != 0) begin
    fail($sformatf("%s: packets of the other two flows of the pair in no record", where));
  end
  release_indexes(h0, h1);
endtask

task automatic eviction_order();
  int frame_counts [9] = '{4, 8, 9, 10, 11, 12, 14, 16, 24};
  int newer_cases;
  bit newer;
  newer_cases = 0;
  foreach (frame_counts[position]) begin
    for (int gap = 1; gap <= 2; gap++) begin
      eviction_order_case(frame_counts[position], gap, newer);
      newer_cases += newer;
    end
  end
  $display("eviction order: %0d of %0d cases evicted the carried flow with a newer flow of its key behind it", newer_cases,
           2 * 9);
  if (newer_cases == 0) begin
    fail("eviction order: no case evicted a carried flow with a newer flow of its key behind it");
  end
endtask

// SEEDS

// Seed pairs written on the ring reach the core at the next core reset. The
// first pair is random and the second its complement, so every seed input
// of the hash rises and falls. After each reset probe flows are placed at
// indexes that the sweeper reaches a few steps later: with TIMEOUT 0 each
// leaves at the visit of its own index, which shows that the core hashes
// with the pair the ring holds.
localparam int SEED_PAIRS = 4;
localparam int SEED_PROBES = 3;
localparam int PROBE_WINDOW = 64;

bit seed_high [64];
bit seed_fell [64];

function automatic void note_seeds();
  logic [63:0] both;
  both = {core_seed1, core_seed0};
  for (int position = 0; position < 64; position++) begin
    if (both[position]) begin
      seed_high[position] = 1;
    end else if (seed_high[position]) begin
      seed_fell[position] = 1;
    end
  end
endfunction

function automatic int seeds_toggled();
  int count;
  count = 0;
  for (int position = 0; position < 64; position++) begin
    count += seed_fell[position];
  end
  return count;
endfunction

function automatic logic [7:0] index_from(int way, int low);
  for (int index = low; index < 256; index++) begin
    if (way == 0 && !used_way0[index]) begin
      used_way0[index] = 1;
      return 8'(index);
    end
    if (way == 1 && !used_way1[index]) begin
      used_way1[index] = 1;
      return 8'(index);
    end
  end
  $display("no free index from %0d in way %0d", low, way);
  return 8'(low);
endfunction

// Flows with descriptors pending hold their indexes.
function automatic void claim_pending();
  foreach (board.flows[name]) begin
    if (board.flows[name].items.size() > 0) begin
      claim_indexes(descriptor_key(board.flows[name].items[0].descriptor));
    end
  end
endfunction

task automatic check_seed_indexes(input string where);
  flow_key_t probes [2][SEED_PROBES];
  logic [7:0] indexes [2][SEED_PROBES];
  logic [31:0] retries_before;
  logic [31:0] retries_after;
  longint since;
  longint first;
  longint last_visit;
  // The ring's counter copies hold their values from before the reset
  // until the first refresh.
  wait_sent(2000);
  wait_cycles(CONFIG_DELAY_CYCLES + 100);
  free_all_indexes();
  claim_pending();
  ring_read(ADDRESS_RETRY_COUNT, retries_before);

  // Step m, from boundary m after the table clear, visits index m - 1.
  since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
  first = since / STEP_CYCLES + 3;
  for (int number = 0; number < SEED_PROBES; number++) begin
    indexes[0][number] = index_from(0, int'(first) + 2 * number);
    probes[0][number] = key_at(indexes[0][number], free_index(1), 8'd17);
  end
  // Way 1 probes share way 0's first probe index, so they go to way 1.
  for (int number = 0; number < SEED_PROBES; number++) begin
    indexes[1][number] = index_from(1, int'(first) + 2 * number + 1);
    probes[1][number] = key_at(indexes[0][0], indexes[1][number], 8'd17);
  end
  probe_time.delete();
  for (int way = 0; way < 2; way++) begin
    for (int number = 0; number < SEED_PROBES; number++) begin
      probe_time[key_text(probes[way][number])] = -1;
      send_paced(packet(probes[way][number], 0, 8'h00), 0);
    end
  end
  wait_sent(1000);
  last_visit = 0;
  for (int way = 0; way < 2; way++) begin
    for (int number = 0; number < SEED_PROBES; number++) begin
      longint visit;
      visit = release_cycle + TABLE_CLEAR_CYCLES + (longint'(indexes[way][number]) + 1) * STEP_CYCLES;
      if (visit > last_visit) begin
        last_visit = visit;
      end
    end
  end
  while (cycle < last_visit + 4 * STEP_CYCLES) begin
    @(negedge clk);
  end
  ring_read(ADDRESS_RETRY_COUNT, retries_after);
  for (int way = 0; way < 2; way++) begin
    for (int number = 0; number < SEED_PROBES; number++) begin
      longint visit;
      longint exported;
      longint late;
      exported = probe_time[key_text(probes[way][number])];
      visit = release_cycle + TABLE_CLEAR_CYCLES + (longint'(indexes[way][number]) + 1) * STEP_CYCLES;
      late = longint'(PROBE_WINDOW) + longint'(32'(retries_after - retries_before)) * STEP_CYCLES;
      if (exported < visit || exported > visit + late) begin
        fail($sformatf("%s: way %0d probe at index %0d left at cycle %0d, expected in the %0d cycles from %0d: the core did not hash with seeds %08h %08h",
                       where, way, indexes[way][number], exported, PROBE_WINDOW, visit, core_seed0, core_seed1));
      end else if (number == 0) begin
        $display("%s: way %0d probe at index %0d left %0d cycles into the step that visits it", where, way,
                 indexes[way][number], exported - visit);
      end
    end
  end
  probe_time.delete();
  free_all_indexes();
endtask

task automatic test_seeds();
  logic [31:0] pairs [SEED_PAIRS][2];
  watchdog_cycles = 1500000;
  for (int position = 0; position < 64; position++) begin
    seed_high[position] = 0;
    seed_fell[position] = 0;
  end
  pairs[0][0] = random.next();
  pairs[0][1] = random.next();
  pairs[1][0] = ~pairs[0][0];
  pairs[1][1] = ~pairs[0][1];
  for (int pair = 2; pair < SEED_PAIRS; pair++) begin
    pairs[pair][0] = random.next();
    pairs[pair][1] = random.next();
  end
  boot();
  note_seeds();
  ring_write(ADDRESS_TIMEOUT, 32'd2);
  make_hot_pairs(16);
  fork
    traffic(1500, 60, 60, 25, 150);
  join_none
  wait_cycles(1500);

  for (int pair = 0; pair < SEED_PAIRS; pair++) begin
    string where;
    where = $sformatf("seed pair %0d (%08h %08h)", pair, pairs[pair][0], pairs[pair][1]);

    // Seeds and TIMEOUT written during traffic, then the core reset alone
    strict_rate = 0;
    ring_write(ADDRESS_SEED0, pairs[pair][0]);
    ring_write(ADDRESS_SEED1, pairs[pair][1]);
    ring_write(ADDRESS_TIMEOUT, 32'd0);
    wait_cycles(400);
    traffic_stop = 1;
    core_reset(8);
    wait_ready(TABLE_CLEAR_CYCLES + 4000, where);
    wait_traffic();
    traffic_stop = 0;
    if (core_seed0 !== pairs[pair][0] || core_seed1 !== pairs[pair][1]) begin
      fail($sformatf("%s: the ring holds %08h %08h after the reset", where, ring_seed0, ring_seed1));
    end
    note_seeds();
    check_seed_indexes(where);

    // Traffic on index pairs hashed with the new seeds
    ring_write(ADDRESS_TIMEOUT, 32'd4);
    make_hot_pairs(16);
    strict_rate = 1;
    fork
      traffic(4000, 60, 70, 25, 150);
    join_none
    wait_cycles(6000);
  end
  strict_rate = 0;
  traffic_stop = 1;
  wait_traffic();
  traffic_stop = 0;
  $display("seeds: %0d of the 64 seed inputs rose and fell", seeds_toggled());
  if (seeds_toggled() != 64) begin
    fail($sformatf("seeds: only %0d of the 64 seed inputs rose and fell", seeds_toggled()));
  end
  drain("seeds");
endtask
