// STASH RETURN AGAINST A NEW FLOW

// The stash is filled to one below its depth and then to its depth with
// flows whose two table locations are full, so that nearly every sweeper
// step visits a stash flow that cannot return. A new flow N then arrives in
// the cycles around that visit with both of its locations full.
// Whatever the sweeper is doing, N must take way 0's location and move its
// occupant X on to X's free way 1 location, nothing may be evicted, and
// STASH_LEVEL must keep counting the visited flow.
localparam int RETURN_DEPTH = 11;       // STASH_DEPTH of the block
localparam int RETURN_FIRST = -6;       // N's arrival against the way 0 visit
localparam int RETURN_LAST = 24;
localparam int LEVEL_SPACING = 600;     // about one counter copy round

// Hand-off cycle of a way 0 visit in its step
task automatic way0_visit_offset(output int offset);
  logic [31:0] retries;
  longint since;
  longint step;
  longint visit;
  longint start;
  logic [7:0] target;
  flow_key_t probe;
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 1;
  read_counter(ADDRESS_RETRY_COUNT, retries);
  since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
  step = since / STEP_CYCLES;
  target = 8'(step + 3 - longint'(retries));
  visit = release_cycle + TABLE_CLEAR_CYCLES + (step + 4) * STEP_CYCLES;
  probe = key_at(target, 8'(random.below(256)), 8'd17);
  probe_time[key_text(probe)] = -1;
  send_paced(packet(probe, 0, 8'h00), 0);
  wait_sent(1000);
  start = cycle;
  while (probe_time[key_text(probe)] < 0 && cycle - start < 6 * STEP_CYCLES) begin
    @(negedge clk);
  end
  offset = int'(probe_time[key_text(probe)] - longint'(JOIN_CYCLES + 1) - visit);
  $display("stash return: idle way 0 flow at index %0d ended %0d cycles into the step that visits it", target, offset);
  if (probe_time[key_text(probe)] < 0 || offset < 0 || offset >= STEP_CYCLES) begin
    fail($sformatf("stash return: idle way 0 flow at index %0d not ended in the step that visits it", target));
    offset = 0;
  end
  probe_time.delete(key_text(probe));
  ring_write(ADDRESS_CONTROL, 32'h0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 0;
endtask

// Reads spread over many counter copies
task automatic stash_level_reads(input int reads, input logic [31:0] expected, input string where);
  logic [31:0] level;
  int wrong;
  logic [31:0] seen;
  wrong = 0;
  seen = expected;
  wait_quiet(1500, 20000);
  for (int number = 0; number < reads; number++) begin
    ring_read(ADDRESS_STASH_LEVEL, level);
    if (level != expected) begin
      wrong++;
      seen = level;
    end
    wait_cycles(LEVEL_SPACING + random.below(STEP_CYCLES));
  end
  $display("%s: %0d of %0d reads of STASH_LEVEL differ from %0d", where, wrong, reads, expected);
  if (wrong > 0) begin
    fail($sformatf("%s: STASH_LEVEL read %0d in %0d of %0d reads with %0d flows in the stash", where, seen, wrong,
                   reads, expected));
  end
endtask

task automatic stash_return_case(input int offset, input int visit, input logic [31:0] level, input string kind,
                                 inout logic [31:0] displaced, inout logic [31:0] evicted);
  logic [7:0] index_x0;
  logic [7:0] index_x1;
  logic [7:0] index_w0;
  logic [7:0] index_w1;
  logic [7:0] index_n1;
  flow_key_t moved;
  flow_key_t first;
  flow_key_t second;
  flow_key_t arriving;
  logic [31:0] displaced_after;
  logic [31:0] evicted_after;
  logic [31:0] level_after;
  longint into_step;
  int arrival;
  string where;
  index_x0 = free_index(0);
  index_x1 = free_index(1);
  index_w0 = free_index(0);
  index_w1 = free_index(1);
  index_n1 = free_index(1);
  moved = key_at(index_x0, index_x1, 8'd6);
  first = key_at(index_w0, index_w1, 8'd6);
  second = key_at(index_w0, index_n1, 8'd6);
  arriving = key_at(index_x0, index_n1, 8'd6);
  place(moved);
  place(first);
  place(second);

  // N around the stash visit
  wait_step_offset(visit + offset);
  send(packet(arriving, 0, FLAG_SYN), 0);
  wait_sent(1000);
  into_step = (last_accept_cycle - release_cycle - TABLE_CLEAR_CYCLES) % STEP_CYCLES;
  arrival = int'(into_step) - visit;
  if (arrival >= STEP_CYCLES / 2) begin
    arrival -= STEP_CYCLES;
  end
  where = $sformatf("stash return, %s, N accepted %0d cycles after the way 0 visit", kind, arrival);

  read_counter(ADDRESS_DISPLACE_COUNT, displaced_after);
  ring_read(ADDRESS_EVICT_COUNT, evicted_after);
  ring_read(ADDRESS_STASH_LEVEL, level_after);
  $display("%s: DISPLACE_COUNT +%0d, EVICT_COUNT +%0d, STASH_LEVEL %0d", where, displaced_after - displaced,
           evicted_after - evicted, level_after);
  if (displaced_after - displaced != 32'd1 || evicted_after != evicted || level_after != level) begin
    fail($sformatf("%s: DISPLACE_COUNT +%0d, EVICT_COUNT +%0d, STASH_LEVEL %0d, expected +1, +0 and %0d", where,
                   displaced_after - displaced, evicted_after - evicted, level_after, level));
  end
  displaced = displaced_after;
  evicted = evicted_after;

  // X and N both live, then closed
  send_packet(moved, 1, FLAG_ACK, 0);
  send_packet(arriving, 1, FLAG_ACK, 0);
  close_flow(moved, 0, 0);
  close_flow(arriving, 1, 0);
  close_flow(first, 0, 1);
  close_flow(second, 1, 0);
  wait_sent(1000);
  wait_cycles(400);
  if (board.pending_of(moved) + board.pending_of(arriving) + board.pending_of(first) + board.pending_of(second) != 0) begin
    fail($sformatf("%s: packets of the closed flows in no record", where));
  end
  release_indexes(index_x0, index_x1);
  release_indexes(index_w0, index_w1);
  used_way1[index_n1] = 0;
endtask

task automatic test_stash_return();
  counters_t values;
  int visit;
  int level_reads;
  logic [31:0] displaced;
  logic [31:0] evicted;
  flow_key_t triples [RETURN_DEPTH][3];
  watchdog_cycles = cycle + 1_500_000;
  level_reads = 300;
  void'($value$plusargs("level_reads=%d", level_reads));
  boot();
  way0_visit_offset(visit);
  allow_evict = 0;

  // Stash filled with flows that cannot return, one slot left free
  for (int pair = 0; pair < RETURN_DEPTH; pair++) begin
    logic [7:0] h0;
    logic [7:0] h1;
    h0 = free_index(0);
    h1 = free_index(1);
    for (int member = 0; member < 3; member++) begin
      triples[pair][member] = key_at(h0, h1, 8'd6);
    end
  end
  for (int pair = 0; pair < RETURN_DEPTH - 1; pair++) begin
    for (int member = 0; member < 3; member++) begin
      place(triples[pair][member]);
      wait_cycles(220);
    end
  end
  expect_counter(ADDRESS_STASH_LEVEL, 32'(RETURN_DEPTH - 1), "stash return, one slot free");
  stash_level_reads(level_reads / 3, 32'(RETURN_DEPTH - 1), "stash return, one slot free");
  read_counter(ADDRESS_DISPLACE_COUNT, displaced);
  ring_read(ADDRESS_EVICT_COUNT, evicted);
  for (int offset = RETURN_FIRST; offset <= RETURN_LAST; offset += 2) begin
    stash_return_case(offset, visit, 32'(RETURN_DEPTH - 1), "one slot free", displaced, evicted);
  end

  // Full stash
  for (int member = 0; member < 3; member++) begin
    place(triples[RETURN_DEPTH - 1][member]);
    wait_cycles(220);
  end
  expect_counter(ADDRESS_STASH_LEVEL, 32'(RETURN_DEPTH), "stash return, stash filled");
  stash_level_reads(level_reads, 32'(RETURN_DEPTH), "stash return, full stash");
  read_counter(ADDRESS_DISPLACE_COUNT, displaced);
  ring_read(ADDRESS_EVICT_COUNT, evicted);
  for (int offset = RETURN_FIRST; offset <= RETURN_LAST; offset += 2) begin
    stash_return_case(offset, visit, 32'(RETURN_DEPTH), "full stash", displaced, evicted);
  end
  check_counters("stash return", values);
  drain("stash return");
endtask

// SWEEP DURING A STREAM

// Forty idle flows, 30 in way 0 and 10 in way 1, lie at indexes that the
// sweeper visits in the next 150 steps, and flow E at the index visited
// first streams a descriptor every spacing cycles for 40,000 cycles. E's own
// location is skipped while it has a descriptor in flight, and every idle
// flow must be exported at the visit of its location while E streams. With a
// descriptor in every accept slot E writes way 0 in every B slot, so only
// way 0's visits may be skipped, and they are judged again once E stops.
localparam int STREAM_CYCLES = 40000;
localparam int STREAM_WAY0 = 30;
localparam int STREAM_WAY1 = 10;

task automatic sweep_stream_case(input int spacing);
  logic [31:0] retries;
  logic [31:0] retries_after;
  longint since;
  longint first_step;
  longint start;
  longint stop;
  longint visit;
  longint exported;
  logic [7:0] base;
  flow_key_t idle [STREAM_WAY0 + STREAM_WAY1];
  int offsets [STREAM_WAY0 + STREAM_WAY1];
  flow_key_t streaming;
  int descriptors;
  int missed [2];
  int early [2];
  int during [2];
  string example [2];
  string where;
  where = spacing > 0 ? $sformatf("sweep stream, a descriptor every %0d cycles", spacing)
                      : "sweep stream, gaps of 2 or 4 cycles";

  // The step from boundary m visits index m - 1 less the retries
  read_counter(ADDRESS_RETRY_COUNT, retries);
  since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
  first_step = since / STEP_CYCLES + 4;
  base = 8'(first_step - 1 - longint'(retries));

  // Idle flows, way 1 ones behind a way 0 flow of the same way 0 index
  for (int number = 0; number < STREAM_WAY0; number++) begin
    offsets[number] = 2 + 5 * number;
    idle[number] = key_at(8'(base + offsets[number]), 8'(random.below(256)), 8'd17);
  end
  for (int number = 0; number < STREAM_WAY1; number++) begin
    offsets[STREAM_WAY0 + number] = 4 + 14 * number;
    idle[STREAM_WAY0 + number] = key_at(8'(base + offsets[3 * number]), 8'(base + offsets[STREAM_WAY0 + number]),
                                        8'd17);
  end
  probe_time.delete();
  foreach (idle[number]) begin
    probe_time[key_text(idle[number])] = -1;
    send_paced(packet(idle[number], 0, 8'h00), 0);
  end
  streaming = key_at(base, 8'(base + 200), 8'd6);
  wait_sent(1000);

  // Stream, in phase with the steps so that with spacings that divide the
  // step E has a descriptor in flight at every visit of its index
  send_paced(packet(streaming, 0, FLAG_SYN), 0);
  wait_step_offset(-3);
  descriptors = 0;
  start = cycle;
  while (cycle - start < STREAM_CYCLES) begin
    int gap;
    gap = spacing > 0 ? spacing - 2 : (random.chance(30) ? 0 : 2);
    if (descriptors == 0) begin
      gap = 0;
    end
    send_paced(packet(streaming, descriptors % 5 == 4, FLAG_ACK), gap);
    descriptors++;
  end
  wait_sent(1000);
  stop = cycle;
  read_counter(ADDRESS_RETRY_COUNT, retries_after);

  // Every idle flow at the step that visits its index
  for (int way = 0; way < 2; way++) begin
    missed[way] = 0;
    early[way] = 0;
    during[way] = 0;
    example[way] = "";
  end
  foreach (idle[number]) begin
    int way;
    way = number < STREAM_WAY0 ? 0 : 1;
    visit = release_cycle + TABLE_CLEAR_CYCLES + (first_step + longint'(offsets[number])) * STEP_CYCLES;
    exported = probe_time[key_text(idle[number])];
    if (exported >= 0 && exported < visit) begin
      early[way]++;
    end
    if (exported >= 0 && exported < stop) begin
      during[way]++;
    end
    if (spacing == 2 && way == 0) begin
      continue;
    end
    if (exported < visit || exported >= visit + STEP_CYCLES) begin
      missed[way]++;
      if (example[way] == "") begin
        example[way] = $sformatf("index %0d left at cycle %0d, visit from cycle %0d", 8'(base + offsets[number]),
                                 exported, visit);
      end
    end
  end
  $display("%s: %0d descriptors of E, RETRY_COUNT +%0d, idle flows exported while E streamed: way 0 %0d, way 1 %0d",
           where, descriptors + 1, retries_after - retries, during[0], during[1]);
  for (int way = 0; way < 2; way++) begin
    if (early[way] > 0) begin
      fail($sformatf("%s: %0d idle flows of way %0d exported before the step that visits them", where, early[way],
                     way));
    end
    if (missed[way] > 0) begin
      fail($sformatf("%s: %0d of %0d idle flows of way %0d not exported at their visits while E streamed (%s)", where,
                     missed[way], way == 0 ? STREAM_WAY0 : STREAM_WAY1, way, example[way]));
    end
  end

  // E closes and every flow left must age out
  close_flow(streaming, 0, 0);
  wait_sent(1000);
  probe_time.delete();
  drain(where);
endtask

task automatic test_sweep_stream();
  int spacings [6] = '{2, 4, 6, 8, 16, 0};
  watchdog_cycles = cycle + 2_000_000;
  boot();
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  foreach (spacings[position]) begin
    sweep_stream_case(spacings[position]);
  end
endtask

// COUNTER COPIES AFTER A CORE RESET

// Core resets at random moments of the counter refresh, after traffic with
// many closes. Until the first refresh after a reset DESC_COUNT must read
// its value from the microsecond before the reset, and after it the new
// count, which stays 0 because no descriptor is offered before the reads.
localparam int SNAPSHOT_RESETS = 40;
localparam int COPY_AGE_CYCLES = 1300;  // refresh interval and crossing
localparam int HISTORY_CYCLES = 4096;

int accepted_history [HISTORY_CYCLES];

always @(negedge clk) begin
  accepted_history[int'(cycle % HISTORY_CYCLES)] = board.accepted;
end

function automatic void check_desc_copy(logic [31:0] value, int lower, int upper, string where);
  if (value != 32'd0 && (value < 32'(lower) || value > 32'(upper))) begin
    fail($sformatf("%s: DESC_COUNT reads %0d, expected 0 or %0d to %0d", where, value, lower, upper));
  end
endfunction

task automatic test_snapshot_reset();
  counters_t values;
  logic [31:0] value;
  longint round_start;
  longint reset_cycle;
  int lower;
  int upper;
  int reads_old;
  watchdog_cycles = cycle + 1_000_000;
  boot();
  make_hot_pairs(8);
  reads_old = 0;
  round_start = cycle;
  for (int round = 0; round < SNAPSHOT_RESETS; round++) begin
    string where;
    int delay;

    // Traffic, stopped at a random moment
    fork
      traffic(100000, 60, 150, 10, 80);
    join_none
    wait_cycles(2500 + random.below(1000));
    traffic_stop = 1;
    wait_traffic();
    traffic_stop = 0;
    delay = random.chance(25) ? random.below(1200) : random.below(8);
    wait_cycles(delay);

    // Values the copy may hold
    reset_cycle = cycle + 1;
    upper = board.accepted;
    lower = reset_cycle - COPY_AGE_CYCLES <= round_start ? 0
            : accepted_history[int'((reset_cycle - COPY_AGE_CYCLES) % HISTORY_CYCLES)];
    where = $sformatf("snapshot reset %0d, %0d cycles after the traffic", round, delay);
    core_reset(8);

    // Reads in the table clear and right after desc_ready rises
    ring_read(ADDRESS_DESC_COUNT, value);
    check_desc_copy(value, lower, upper, $sformatf("%s, in the table clear", where));
    reads_old += value != 0;
    wait_ready(TABLE_CLEAR_CYCLES + 4000, where);
    ring_read(ADDRESS_DESC_COUNT, value);
    check_desc_copy(value, lower, upper, $sformatf("%s, after desc_ready rose", where));
    reads_old += value != 0;
    round_start = cycle;
  end
  $display("snapshot reset: %0d resets, %0d reads of the old copy", SNAPSHOT_RESETS, reads_old);
  wait_cycles(CONFIG_DELAY_CYCLES);
  check_counters("snapshot reset", values);
  drain("snapshot reset");
endtask
