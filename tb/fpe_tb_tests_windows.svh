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
  stash_hold();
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
  sweep_pending();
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

// STASH RETURN THAT WAITS BEFORE ITS WRITE

// Flow S is put in an empty stash behind a displacement, with both of its
// locations full. Once they are free, S must move to its way 0 location at
// the next visit of its slot. Descriptors of S itself around the visit, or a
// stream that writes way 0 in every second B slot, make the return wait
// before its write. A visit that meets a descriptor of S in its cycle 3 or 5
// skips the slot, and S then returns at the following visit. A later flow M
// on S's way 0 index and G's way 1 location must then displace S.
localparam int HOLD_STASH_DEPTH = 11;   // STASH_DEPTH of the block
localparam int HOLD_LEVEL_DELAY = 1300; // counter copy age and ring read

typedef struct {
  flow_key_t stashed;
  flow_key_t neighbour;
  flow_key_t way1;
  flow_key_t way0;
  flow_key_t arriving;
  logic [7:0] index_f0;
  logic [7:0] index_g1;
  logic [7:0] index_s0;
  logic [7:0] index_s1;
  logic [7:0] index_e1;
} hold_flows_t;

longint hold_visit_offset;    // stash visit in its step
longint hold_visit_step;      // a step that visits the slot of S
logic [31:0] hold_retries;    // RETRY_COUNT at that step

function automatic longint step_start(longint step);
  return release_cycle + TABLE_CLEAR_CYCLES + step * STEP_CYCLES;
endfunction

function automatic longint step_of(longint when);
  return (when - release_cycle - TABLE_CLEAR_CYCLES) / STEP_CYCLES;
endfunction

// G and F1 share way 0 index f0, so F1 lies in way 1 at s1, and E0 lies in
// way 0 at s0. C then displaces G to its free way 1 location, and S, one
// frame behind C, finds the engine busy and both of its locations full.
task automatic hold_setup(output hold_flows_t flows, input string where);
  flows.index_f0 = free_index(0);
  flows.index_g1 = free_index(1);
  flows.index_s0 = free_index(0);
  flows.index_s1 = free_index(1);
  flows.index_e1 = free_index(1);
  flows.neighbour = key_at(flows.index_f0, flows.index_g1, 8'd6);
  flows.way1 = key_at(flows.index_f0, flows.index_s1, 8'd6);
  flows.way0 = key_at(flows.index_s0, flows.index_e1, 8'd6);
  flows.arriving = key_at(flows.index_f0, flows.index_s1, 8'd6);
  flows.stashed = key_at(flows.index_s0, flows.index_s1, 8'd6);
  place(flows.neighbour);
  place(flows.way1);
  place(flows.way0);
  send_packet(flows.arriving, 0, FLAG_SYN, 0);
  send_packet(flows.stashed, 0, FLAG_SYN, 0);
  wait_sent(1000);
  wait_cycles(200);
  expect_counter(ADDRESS_STASH_LEVEL, 32'd1, $sformatf("%s, S in the stash", where));
endtask

// Visit of the slot of S in the first step that starts at least margin cycles ahead
function automatic longint hold_next_visit(logic [31:0] retries, longint margin);
  longint step;
  step = hold_visit_step + longint'(retries - hold_retries);
  while (step_start(step) + hold_visit_offset < cycle + margin) begin
    step += HOLD_STASH_DEPTH;
  end
  return step_start(step) + hold_visit_offset;
endfunction

task automatic hold_calibrate();
  hold_flows_t flows;
  longint start;
  longint ended;
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  hold_setup(flows, "stash hold calibration");
  probe_time[key_text(flows.stashed)] = -1;
  start = cycle;
  while (probe_time[key_text(flows.stashed)] < 0 && cycle - start < (HOLD_STASH_DEPTH + 3) * STEP_CYCLES) begin
    @(negedge clk);
  end
  ended = probe_time[key_text(flows.stashed)] - longint'(JOIN_CYCLES + 1);
  probe_time.delete(key_text(flows.stashed));
  read_counter(ADDRESS_RETRY_COUNT, hold_retries);
  hold_visit_step = step_of(ended);
  hold_visit_offset = ended - step_start(hold_visit_step);
  $display("stash hold: idle stash flow ended %0d cycles into step %0d", hold_visit_offset, hold_visit_step);
  if (ended < 0) begin
    fail("stash hold: idle stash flow not ended within a round of the stash");
  end
  ring_write(ADDRESS_CONTROL, 32'h0);
  wait_cycles(CONFIG_DELAY_CYCLES);
  close_flow(flows.neighbour, 0, 0);
  close_flow(flows.way1, 1, 0);
  close_flow(flows.way0, 0, 1);
  close_flow(flows.arriving, 1, 0);
  wait_sent(1000);
  wait_cycles(200);
  expect_counter(ADDRESS_STASH_LEVEL, 32'd0, "stash hold calibration, closed");
endtask

// Kind 0 sends a burst of S from the given cycle after the visit. Kind 1
// has W write way 0 every 4 cycles around the visit, and kind 2 adds G's
// descriptors between those of W, so that every lookup in between reads a
// valid way 0 entry (C at G's way 0 index).
task automatic stash_hold_case(input int kind, input int first, input flow_key_t streaming,
                               inout logic [31:0] displaced);
  hold_flows_t flows;
  flow_key_t probe;
  logic [31:0] retries;
  logic [31:0] level;
  logic [31:0] displaced_after;
  longint visit;
  longint accepted [$];
  bit skipped;
  string where;
  case (kind)
    0: where = $sformatf("stash hold, 3 descriptors of S from %0d cycles after the visit", first);
    1: where = $sformatf("stash hold, way 0 written every 4 cycles, phase %0d", first);
    default: where = $sformatf("stash hold, way 0 and way 1 written in turn, phase %0d", first);
  endcase
  hold_setup(flows, where);
  read_counter(ADDRESS_RETRY_COUNT, retries);
  visit = hold_next_visit(retries, 400);

  // Both locations of S freed just before the visit, so that no earlier
  // visit can return it
  while (cycle < visit - 150) begin
    @(negedge clk);
  end
  close_flow(flows.way0, 0, 0);
  close_flow(flows.way1, 1, 1);
  wait_sent(100);

  // Traffic around the visit
  skipped = 0;
  if (kind == 0) begin
    while (cycle < visit + first - 1) begin
      @(negedge clk);
    end
    for (int number = 0; number < 3; number++) begin
      send_packet(flows.stashed, number % 2, FLAG_ACK, 0);
    end
    begin
      longint seen;
      longint start;
      seen = last_accept_cycle;
      start = cycle;
      while (accepted.size() < 3 && cycle - start < 100) begin
        @(negedge clk);
        if (last_accept_cycle != seen) begin
          seen = last_accept_cycle;
          accepted.push_back(seen);
        end
      end
    end
    wait_sent(100);
    if (accepted.size() != 3) begin
      fail($sformatf("%s: %0d of 3 descriptors of S accepted back to back", where, accepted.size()));
      accepted = '{visit, visit, visit};
    end
    foreach (accepted[number]) begin
      skipped |= visit - accepted[number] == 3 || visit - accepted[number] == 5;
    end
    where = $sformatf("%s (accepted %0d to %0d)", where, accepted[0] - visit, accepted[2] - visit);
  end else begin
    while (cycle < visit - 30 + first) begin
      @(negedge clk);
    end
    for (int number = 0; number < (kind == 1 ? 14 : 28); number++) begin
      if (kind == 1) begin
        send_paced(packet(streaming, number % 2, FLAG_ACK), number == 0 ? 0 : 2);
      end else begin
        send_paced(packet(number % 2 ? flows.neighbour : streaming, (number / 2) % 2, FLAG_ACK), 0);
      end
    end
    wait_sent(1000);
  end

  // One return per visit that is not skipped
  while (cycle < visit + HOLD_LEVEL_DELAY) begin
    @(negedge clk);
  end
  ring_read(ADDRESS_STASH_LEVEL, level);
  $display("%s: STASH_LEVEL %0d after the visit, slot %s", where, level, skipped ? "skipped" : "visited");
  if (level != (skipped ? 32'd1 : 32'd0)) begin
    fail($sformatf("%s: STASH_LEVEL %0d after the visit, expected %0d", where, level, skipped ? 1 : 0));
  end
  if (skipped) begin
    visit += HOLD_STASH_DEPTH * STEP_CYCLES;
    while (cycle < visit + HOLD_LEVEL_DELAY) begin
      @(negedge clk);
    end
    ring_read(ADDRESS_STASH_LEVEL, level);
    if (level != 32'd0) begin
      fail($sformatf("%s: STASH_LEVEL %0d after the next visit, expected 0", where, level));
    end
  end

  // S in way 0: M displaces it to its free way 1 location
  probe = key_at(flows.index_s0, flows.index_g1, 8'd6);
  read_counter(ADDRESS_DISPLACE_COUNT, displaced);
  place(probe);
  read_counter(ADDRESS_DISPLACE_COUNT, displaced_after);
  if (displaced_after - displaced != 32'd1) begin
    fail($sformatf("%s: DISPLACE_COUNT +%0d when M met S's way 0 location, expected +1", where,
                   displaced_after - displaced));
  end
  displaced = displaced_after;

  close_flow(flows.stashed, 1, 0);
  close_flow(probe, 0, 0);
  close_flow(flows.neighbour, 0, 1);
  close_flow(flows.arriving, 1, 0);
  wait_sent(1000);
  wait_cycles(200);
  if (board.pending_of(flows.stashed) + board.pending_of(probe) + board.pending_of(flows.neighbour) +
      board.pending_of(flows.arriving) != 0) begin
    fail($sformatf("%s: packets of the closed flows in no record", where));
  end
  expect_counter(ADDRESS_STASH_LEVEL, 32'd0, $sformatf("%s, closed", where));
  release_indexes(flows.index_f0, flows.index_g1);
  release_indexes(flows.index_s0, flows.index_s1);
  used_way1[flows.index_e1] = 0;
endtask

task automatic stash_hold();
  flow_key_t streaming;
  logic [31:0] displaced;
  hold_calibrate();
  streaming = key_at(free_index(0), free_index(1), 8'd6);
  place(streaming);
  for (int first = -9; first <= 5; first += 2) begin
    stash_hold_case(0, first, streaming, displaced);
  end
  for (int phase = 0; phase < 4; phase += 2) begin
    stash_hold_case(1, phase, streaming, displaced);
  end
  for (int phase = 0; phase < 8; phase += 2) begin
    stash_hold_case(2, phase, streaming, displaced);
  end
  close_flow(streaming, 0, 0);
  wait_sent(1000);
endtask

task automatic test_stash_hold();
  counters_t values;
  watchdog_cycles = cycle + 1_000_000;
  boot();
  stash_hold();
  check_counters("stash hold", values);
  drain("stash hold");
endtask

// SWEEPER HAND-OFF AGAINST A NEW FLOW

// Idle flow I lies in way 0 at the index of a known step. Two descriptors of
// flow W, which lives at another way 0 index, and then the first descriptor
// of a new flow N on I's way 0 index, arrive back to back around the visit.
// When W writes way 0 in the two B slots after the hand-off, I's
// invalidation waits, and N's cycle 4 follows the hand-off, N is created at
// that location and must live on. Every arrival must leave I's record once,
// or skip I's location, and N's packets must all be in N's own record.
localparam int PENDING_FIRST = -10;     // W's first arrival against the hand-off
localparam int PENDING_LAST = 10;

task automatic sweep_pending_case(input int offset, input longint visit_offset, input flow_key_t streaming);
  logic [31:0] retries;
  longint step;
  longint visit;
  longint arrival;
  logic [7:0] target;
  flow_key_t idle;
  flow_key_t arriving;
  string where;
  read_counter(ADDRESS_RETRY_COUNT, retries);
  step = step_of(cycle) + 2;
  target = 8'(step - 1 - longint'(retries));
  while (used_way0[target]) begin
    step++;
    target = 8'(step - 1 - longint'(retries));
  end
  used_way0[target] = 1;
  visit = step_start(step) + visit_offset;
  idle = key_at(target, free_index(1), 8'd17);
  arriving = key_at(target, free_index(1), 8'd6);
  probe_time[key_text(idle)] = -1;
  send_packet(idle, 0, 8'h00, 0);
  wait_sent(1000);

  // W, W and N back to back
  while (cycle < visit + offset - 6) begin
    @(negedge clk);
  end
  send_packet(streaming, 0, FLAG_ACK, 0);
  send_packet(streaming, 1, FLAG_ACK, 0);
  send_packet(arriving, 0, FLAG_SYN, 0);
  wait_sent(100);
  arrival = last_accept_cycle;
  where = $sformatf("sweep pending at index %0d, N accepted %0d cycles after the hand-off of a quiet step", target,
                    arrival - visit);

  // N's later packets count in N
  wait_cycles(100);
  send_packet(arriving, 1, FLAG_SYN | FLAG_ACK, 0);
  send_packet(arriving, 0, FLAG_ACK, 0);
  close_flow(arriving, 1, 0);
  wait_sent(1000);
  wait_cycles(200);
  if (probe_time[key_text(idle)] >= 0) begin
    if (probe_time[key_text(idle)] < step_start(step) || probe_time[key_text(idle)] >= step_start(step + 1)) begin
      fail($sformatf("%s: I exported at cycle %0d, outside the step of its visit", where, probe_time[key_text(idle)]));
    end
  end else if (board.pending_of(idle) != 1) begin
    fail($sformatf("%s: I neither exported nor left in the table", where));
  end
  if (probe_time[key_text(idle)] >= 0) begin
    $display("%s: I exported, N accepted %0d cycles after this hand-off", where,
             arrival - probe_time[key_text(idle)] + longint'(JOIN_CYCLES + 1));
  end else begin
    $display("%s: I skipped", where);
  end
  if (board.pending_of(arriving) != 0) begin
    fail($sformatf("%s: %0d packets of N in no record after its close", where, board.pending_of(arriving)));
  end
  probe_time.delete(key_text(idle));
endtask

// BACK-PRESSURE AT A VISIT

// I1 and I2 are idle at two indexes visited in a row. The queue is filled
// with close records while rec_ready is low, so the visit of I1 finds join
// without space in three steps. Each of them is retried with the index held,
// and once rec_ready rises I1 leaves in the next step and I2 in the one after.
localparam int HELD_STEPS = 3;
localparam int HELD_CLOSES = 56;

task automatic sweep_held_case();
  logic [31:0] retries;
  logic [31:0] retries_after;
  longint step;
  logic [7:0] target;
  logic [7:0] pairs [8];
  flow_key_t first;
  flow_key_t second;
  string where;
  where = "sweep held";
  read_counter(ADDRESS_RETRY_COUNT, retries);
  step = step_of(cycle) + 4;
  target = 8'(step - 1 - longint'(retries));
  while (used_way0[target] || used_way0[8'(target + 1)]) begin
    step++;
    target = 8'(step - 1 - longint'(retries));
  end
  used_way0[target] = 1;
  used_way0[8'(target + 1)] = 1;
  first = key_at(target, free_index(1), 8'd17);
  second = key_at(8'(target + 1), free_index(1), 8'd17);
  probe_time[key_text(first)] = -1;
  probe_time[key_text(second)] = -1;
  send_packet(first, 0, 8'h00, 0);
  send_packet(second, 0, 8'h00, 0);
  for (int position = 0; position < 8; position += 2) begin
    pairs[position] = free_index(0);
    pairs[position + 1] = free_index(1);
  end
  wait_sent(1000);

  // Queue filled before the visit of I1
  while (cycle < step_start(step) - 600) begin
    @(negedge clk);
  end
  rec_ready_mode = 1;
  for (int number = 0; number < HELD_CLOSES; number++) begin
    flow_key_t filler;
    filler = key_at(pairs[2 * (number % 4)], pairs[2 * (number % 4) + 1], 8'd6);
    close_flow(filler, number % 2, number % 3 == 0);
  end
  while (cycle < step_start(step + HELD_STEPS) + 100) begin
    @(negedge clk);
  end
  if (probe_time[key_text(first)] >= 0 || probe_time[key_text(second)] >= 0) begin
    fail($sformatf("%s: idle record left while rec_ready was low", where));
  end
  rec_ready_mode = 0;
  wait_sent(5000);
  while (cycle < step_start(step + HELD_STEPS + 2) + 100) begin
    @(negedge clk);
  end
  read_counter(ADDRESS_RETRY_COUNT, retries_after);
  $display("%s: RETRY_COUNT +%0d, I1 left %0d and I2 %0d cycles after rec_ready rose", where, retries_after - retries,
           probe_time[key_text(first)] - step_start(step + HELD_STEPS) - 100,
           probe_time[key_text(second)] - step_start(step + HELD_STEPS) - 100);
  if (retries_after - retries != 32'(HELD_STEPS)) begin
    fail($sformatf("%s: RETRY_COUNT +%0d with join full for %0d steps", where, retries_after - retries, HELD_STEPS));
  end
  if (probe_time[key_text(first)] < step_start(step + HELD_STEPS) ||
      probe_time[key_text(first)] >= step_start(step + HELD_STEPS + 1)) begin
    fail($sformatf("%s: I1 left at cycle %0d, expected in the step after rec_ready rose", where,
                   probe_time[key_text(first)]));
  end
  if (probe_time[key_text(second)] < step_start(step + HELD_STEPS + 1) ||
      probe_time[key_text(second)] >= step_start(step + HELD_STEPS + 2)) begin
    fail($sformatf("%s: I2 left at cycle %0d, expected one step after I1", where, probe_time[key_text(second)]));
  end
  probe_time.delete(key_text(first));
  probe_time.delete(key_text(second));
  for (int position = 0; position < 8; position += 2) begin
    release_indexes(pairs[position], pairs[position + 1]);
  end
endtask

task automatic sweep_pending();
  int offset;
  flow_key_t streaming;
  logic [7:0] index0;
  logic [7:0] index1;
  longint visit_offset;
  way0_visit_offset(offset);
  visit_offset = offset;
  ring_write(ADDRESS_CONTROL, 32'h1);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 1;
  index0 = free_index(0);
  index1 = free_index(1);
  streaming = key_at(index0, index1, 8'd6);
  place(streaming);
  for (int delay = PENDING_FIRST; delay <= PENDING_LAST; delay += 2) begin
    sweep_pending_case(delay, visit_offset, streaming);
  end
  close_flow(streaming, 0, 0);
  wait_sent(1000);
  release_indexes(index0, index1);
  sweep_held_case();
endtask

task automatic test_sweep_pending();
  counters_t values;
  watchdog_cycles = cycle + 1_000_000;
  boot();
  sweep_pending();
  check_counters("sweep pending", values);
  drain("sweep pending");
endtask

// SWEEP OF A LOCATION THAT A STREAM ONLY LOOKS UP

// Idle flow X lies in way 0 at an index of a known step. Flow Y has the same
// way 0 index but lives in way 1, so its descriptors look up X's location
// and write elsewhere. Y streams a descriptor every spacing cycles around
// the visit, at each phase that the spacing allows. X's location may be
// skipped only where a descriptor of Y is in its cycle 3 at the visit, when
// it could still be placed there. In every other phase, with one in its
// cycle 5 too, X must leave at the visit.
localparam int CANDIDATE_LEAD = 1200;   // stream start before the visit
localparam int CANDIDATE_TAIL = 1200;

task automatic sweep_candidate_case(input int spacing, input int shift, input longint visit_offset,
                                    output bit exported, output bit in_cycle3);
  logic [31:0] retries;
  longint step;
  longint visit;
  longint accepted [$];
  logic [7:0] target;
  logic [7:0] index_x1;
  logic [7:0] index_y1;
  flow_key_t idle;
  flow_key_t streaming;
  bit stream_done;
  bit regular;
  int idle_before;
  string cycles_seen;
  string where;

  // X and Y on the way 0 index of a step well ahead, Y's way 1 index half a
  // sweep away so that Y is not visited while it waits
  read_counter(ADDRESS_RETRY_COUNT, retries);
  step = step_of(cycle) + 10;
  target = 8'(step - 1 - longint'(retries));
  while (used_way0[target]) begin
    step++;
    target = 8'(step - 1 - longint'(retries));
  end
  used_way0[target] = 1;
  index_y1 = 8'(target + 128);
  while (used_way1[index_y1]) begin
    index_y1++;
  end
  used_way1[index_y1] = 1;
  index_x1 = free_index(1);
  visit = step_start(step) + visit_offset;
  idle = key_at(target, index_x1, 8'd6);
  streaming = key_at(target, index_y1, 8'd6);
  probe_time[key_text(idle)] = -1;
  place(idle);
  place(streaming);

  // Stream of Y around the visit, with its acceptances recorded
  while (cycle < visit - CANDIDATE_LEAD + shift) begin
    @(negedge clk);
  end
  idle_before = board.reason_count[REASON_IDLE];
  stream_done = 0;
  fork
    begin
      int count;
      count = 0;
      while (cycle < visit + CANDIDATE_TAIL) begin
        send_paced(packet(streaming, count % 5 == 4, FLAG_ACK), count == 0 ? 0 : spacing - 2);
        count++;
      end
      wait_sent(1000);
      stream_done = 1;
    end
    begin
      longint seen;
      seen = last_accept_cycle;
      while (!stream_done) begin
        @(negedge clk);
        if (last_accept_cycle != seen) begin
          seen = last_accept_cycle;
          accepted.push_back(seen);
        end
      end
    end
  join
  if (accepted.size() == 0 || accepted[$] != last_accept_cycle) begin
    accepted.push_back(last_accept_cycle);
  end
  wait_cycles(100);

  // Cycles of Y's descriptors at the visit
  regular = 1;
  in_cycle3 = 0;
  cycles_seen = "";
  foreach (accepted[number]) begin
    if (number > 0 && accepted[number] - accepted[number - 1] != spacing) begin
      regular = 0;
    end
    if (visit - accepted[number] >= 0 && visit - accepted[number] < 12) begin
      cycles_seen = $sformatf("%s %0d", cycles_seen, visit - accepted[number]);
    end
    in_cycle3 |= visit - accepted[number] == 3;
  end
  exported = probe_time[key_text(idle)] >= 0;
  where = $sformatf("sweep candidate, a descriptor every %0d cycles, phase %0d, Y in cycles%s at the visit", spacing,
                    shift, cycles_seen);
  if (exported) begin
    $display("%s: X exported at the visit", where);
  end else begin
    $display("%s: X skipped", where);
  end
  if (!regular || accepted[0] > visit - CANDIDATE_LEAD + 200 || accepted[$] < visit + CANDIDATE_TAIL - 200) begin
    fail($sformatf("%s: %0d descriptors of Y from cycle %0d to %0d, not one every %0d cycles around the visit at %0d",
                   where, accepted.size(), accepted[0], accepted[$], spacing, visit));
  end

  // Export at the visit unless Y is in its cycle 3 there
  if (exported) begin
    if (probe_time[key_text(idle)] != visit + longint'(JOIN_CYCLES + 1)) begin
      fail($sformatf("%s: X left at cycle %0d, expected %0d", where, probe_time[key_text(idle)],
                     visit + longint'(JOIN_CYCLES + 1)));
    end
    if (board.reason_count[REASON_IDLE] != idle_before + 1 || board.pending_of(idle) != 0) begin
      fail($sformatf("%s: %0d idle records, %0d packets of X pending", where,
                     board.reason_count[REASON_IDLE] - idle_before, board.pending_of(idle)));
    end
  end else if (board.pending_of(idle) != 1) begin
    fail($sformatf("%s: X neither exported nor left in the table", where));
  end
  if (exported && in_cycle3) begin
    fail($sformatf("%s: X exported with Y in its cycle 3 at the visit", where));
  end
  if (!exported && !in_cycle3) begin
    fail($sformatf("%s: X skipped with no descriptor of Y in its cycle 3 at the visit", where));
  end

  // Both flows closed, with every packet in a record
  if (!exported) begin
    close_flow(idle, 1, 0);
  end
  close_flow(streaming, 0, 1);
  wait_sent(1000);
  wait_cycles(200);
  if (board.pending_of(idle) + board.pending_of(streaming) != 0) begin
    fail($sformatf("%s: %0d packets of X and %0d of Y in no record", where, board.pending_of(idle),
                   board.pending_of(streaming)));
  end
  probe_time.delete(key_text(idle));
  release_indexes(target, index_x1);
  used_way1[index_y1] = 0;
endtask

task automatic test_sweep_candidate();
  counters_t values;
  int offset;
  int spacings [4] = '{4, 6, 8, 12};
  watchdog_cycles = cycle + 1_000_000;
  boot();
  way0_visit_offset(offset);
  ring_write(ADDRESS_CONTROL, 32'h1);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 1;
  foreach (spacings[position]) begin
    int exports;
    int skips_in_cycle3;
    exports = 0;
    skips_in_cycle3 = 0;
    for (int shift = 0; shift < spacings[position]; shift += 2) begin
      bit exported;
      bit in_cycle3;
      sweep_candidate_case(spacings[position], shift, offset, exported, in_cycle3);
      exports += exported;
      skips_in_cycle3 += in_cycle3 && !exported;
    end
    $display("sweep candidate, a descriptor every %0d cycles: X exported at the visit in %0d of %0d phases",
             spacings[position], exports, spacings[position] / 2);
    if (exports != spacings[position] / 2 - 1 || skips_in_cycle3 != 1) begin
      fail($sformatf("sweep candidate, a descriptor every %0d cycles: X exported in %0d of %0d phases, expected %0d",
                     spacings[position], exports, spacings[position] / 2, spacings[position] / 2 - 1));
    end
  end
  check_counters("sweep candidate", values);
  drain("sweep candidate");
endtask

// SWEEP OF A STASH SLOT WHILE A NEW FLOW GOES TO THE STASH

// Idle flow Z lies in stash slot 0 after eight moves of three flows on one
// index pair. Around the visit of slot 0 a third flow on the full pair a2/c2
// starts a chain of eight moves, and 4 cycles later a new flow N on the full
// pair a3/c3 finds the engine busy and goes to the stash. N's lookup points
// at slot 0, but its slot is chosen from the free slots only in its cycle 6,
// so Z must leave at the visit in every phase. N must go to slot 1 while Z
// holds slot 0, and may take slot 0 once Z has left it. The chain must make
// its eight moves with nothing evicted.
localparam int SLOT_FIRST = -21;        // N's acceptance against Z's end cycle
localparam int SLOT_LAST = 9;
localparam int SLOT_FILL_LEAD = 1700;   // fill start ahead of the earlier visit

// Free index that the sweeper reaches no sooner than 64 steps from now
function automatic logic [7:0] index_ahead(int way, logic [7:0] current);
  logic [7:0] index;
  for (int tries = 0; tries < 4096; tries++) begin
    index = 8'(current + 64 + random.below(160));
    if (way == 0 && !used_way0[index]) begin
      used_way0[index] = 1;
      return index;
    end
    if (way == 1 && !used_way1[index]) begin
      used_way1[index] = 1;
      return index;
    end
  end
  $display("no free index ahead of the sweeper in way %0d", way);
  return index;
endfunction

task automatic sweep_stash_slot_case(input int offset, inout logic [31:0] displaced, inout logic [31:0] retries,
                                     inout logic [31:0] evicted, output bit exported, output int arrival);
  logic [7:0] current;
  logic [7:0] index_a;
  logic [7:0] index_c;
  logic [7:0] index_a2;
  logic [7:0] index_c2;
  logic [7:0] index_a3;
  logic [7:0] index_c3;
  flow_key_t triple [3];
  flow_key_t chain [3];
  flow_key_t blockers [2];
  flow_key_t arriving;
  flow_key_t all_flows [$];
  logic [31:0] displaced_after;
  logic [31:0] evicted_after;
  logic [31:0] level;
  longint earlier;
  longint visit;
  longint accepted [$];
  longint left_at [$];
  int z_end;
  int z_count;
  int chain_left;
  longint n_left;
  bit may_wait;
  bit slot_taken;
  string where;

  // Indexes well ahead of the sweeper
  current = 8'(step_of(cycle) - 1 - longint'(retries));
  index_a = index_ahead(0, current);
  index_c = index_ahead(1, current);
  index_a2 = index_ahead(0, current);
  index_c2 = index_ahead(1, current);
  index_a3 = index_ahead(0, current);
  index_c3 = index_ahead(1, current);
  for (int member = 0; member < 3; member++) begin
    triple[member] = key_at(index_a, index_c, 8'd6);
    chain[member] = key_at(index_a2, index_c2, 8'd6);
  end
  blockers[0] = key_at(index_a3, index_c3, 8'd6);
  blockers[1] = key_at(index_a3, index_c3, 8'd6);
  arriving = key_at(index_a3, index_c3, 8'd6);
  all_flows = '{triple[0], triple[1], triple[2], chain[0], chain[1], chain[2], blockers[0], blockers[1], arriving};
  foreach (all_flows[number]) begin
    probe_time[key_text(all_flows[number])] = -1;
  end

  // Fill with ageing off, ending ahead of a visit of slot 0
  earlier = hold_next_visit(retries, SLOT_FILL_LEAD);
  while (cycle < earlier - SLOT_FILL_LEAD) begin
    @(negedge clk);
  end
  for (int member = 0; member < 3; member++) begin
    place(triple[member]);
    wait_cycles(220);
  end
  place(chain[0]);
  place(chain[1]);
  place(blockers[0]);
  place(blockers[1]);
  if (cycle > earlier - 100) begin
    fail($sformatf("sweep stash slot: fill ended at cycle %0d, after the visit of slot 0 at %0d", cycle, earlier));
  end

  // Ageing on after that visit, so that Z is idle at the next
  while (cycle < earlier + 16) begin
    @(negedge clk);
  end
  ring_write(ADDRESS_CONTROL, 32'h1);
  read_counter(ADDRESS_DISPLACE_COUNT, displaced_after);
  ring_read(ADDRESS_STASH_LEVEL, level);
  ring_read(ADDRESS_RETRY_COUNT, retries);
  if (displaced_after - displaced != 32'd8 || level != 32'd1) begin
    fail($sformatf("sweep stash slot: fill gave DISPLACE_COUNT +%0d and STASH_LEVEL %0d, expected +8 and 1",
                   displaced_after - displaced, level));
  end
  displaced = displaced_after;
  visit = hold_next_visit(retries, 200);
  if (visit != earlier + HOLD_STASH_DEPTH * STEP_CYCLES) begin
    fail($sformatf("sweep stash slot: visit of slot 0 at cycle %0d, expected %0d", visit,
                   earlier + HOLD_STASH_DEPTH * STEP_CYCLES));
  end

  // Chain flow, then N 4 cycles later
  while (cycle < visit + offset - 5) begin
    @(negedge clk);
  end
  send_packet(chain[2], 0, FLAG_SYN, 0);
  send_packet(arriving, 0, FLAG_SYN, 2);
  begin
    longint seen;
    longint start;
    seen = last_accept_cycle;
    start = cycle;
    while (accepted.size() < 2 && cycle - start < 100) begin
      @(negedge clk);
      if (last_accept_cycle != seen) begin
        seen = last_accept_cycle;
        accepted.push_back(seen);
      end
    end
  end
  if (accepted.size() != 2 || accepted[1] != visit + offset || accepted[1] - accepted[0] != 4) begin
    fail($sformatf("sweep stash slot: chain flow and N not accepted at cycles %0d and %0d", visit + offset - 4,
                   visit + offset));
    accepted = '{visit + offset - 4, visit + offset};
  end

  // Visits of slots 0, 1 and 2
  while (cycle < visit + 2 * STEP_CYCLES + 40) begin
    @(negedge clk);
  end
  foreach (all_flows[number]) begin
    longint left;
    left = probe_time[key_text(all_flows[number])];
    left_at.push_back(left < 0 ? -1 : left - longint'(JOIN_CYCLES + 1) - visit);
  end

  // The chain flow's write to way 0 during the step's table visits makes
  // them wait, which moves Z's end by one A slot.
  may_wait = accepted[0] + 6 >= visit - hold_visit_offset && accepted[0] + 6 < visit;
  z_count = 0;
  z_end = -1;
  for (int member = 0; member < 3; member++) begin
    if (left_at[member] >= 0) begin
      z_count++;
      z_end = int'(left_at[member]);
    end
  end
  exported = z_count == 1 && (z_end == 0 || (may_wait && z_end == 2));
  arrival = int'(accepted[1] - visit) - (exported ? z_end : 0);
  slot_taken = arrival + 5 > 0;
  chain_left = 0;
  for (int member = 3; member < 6; member++) begin
    chain_left += left_at[member] == STEP_CYCLES;
  end
  n_left = left_at[8];
  where = $sformatf("sweep stash slot, N accepted %0d cycles after Z's end cycle", arrival);
  if (exported && z_end > 0) begin
    $display("%s: Z exported at the visit after a wait of 2 cycles, N in slot %0d", where, n_left == STEP_CYCLES);
  end else if (exported) begin
    $display("%s: Z exported at the visit, N in slot %0d", where, n_left == STEP_CYCLES);
  end else if (z_count == 0) begin
    $display("%s: Z skipped", where);
    fail($sformatf("%s: Z skipped at the visit of its slot", where));
  end else begin
    $display("%s: Z left %0d cycles after its expected end cycle", where, z_end);
    fail($sformatf("%s: %0d flows of Z's index pair left, the last %0d cycles after Z's expected end cycle", where,
                   z_count, z_end));
  end

  // N in slot 1, or in slot 0 once Z has left it
  if (!slot_taken && (n_left != STEP_CYCLES || chain_left != 0)) begin
    fail($sformatf("%s: N left %0d cycles after Z's visit and %0d chain flows at the visit of slot 1, N not in slot 1",
                   where, n_left, chain_left));
  end
  if (slot_taken && (n_left != -1 || chain_left != 1)) begin
    fail($sformatf("%s: N left %0d cycles after Z's visit and %0d chain flows at the visit of slot 1, N not in slot 0",
                   where, n_left, chain_left));
  end
  if (left_at[6] != -1 || left_at[7] != -1) begin
    fail($sformatf("%s: a flow on N's index pair left the table", where));
  end

  // Live flows closed, with every packet in a record
  ring_write(ADDRESS_CONTROL, 32'h0);
  foreach (all_flows[number]) begin
    if (board.pending_of(all_flows[number]) != 0) begin
      close_flow(all_flows[number], number % 2, 0);
    end
  end
  wait_sent(1000);
  read_counter(ADDRESS_DISPLACE_COUNT, displaced_after);
  ring_read(ADDRESS_EVICT_COUNT, evicted_after);
  ring_read(ADDRESS_STASH_LEVEL, level);
  ring_read(ADDRESS_RETRY_COUNT, retries);
  if (displaced_after - displaced != 32'd8 || evicted_after != evicted || level != 32'd0) begin
    fail($sformatf("%s: DISPLACE_COUNT +%0d, EVICT_COUNT +%0d, STASH_LEVEL %0d after the closes, expected +8, +0 and 0",
                   where, displaced_after - displaced, evicted_after - evicted, level));
  end
  displaced = displaced_after;
  evicted = evicted_after;
  foreach (all_flows[number]) begin
    if (board.pending_of(all_flows[number]) != 0) begin
      fail($sformatf("%s: %0d packets of flow %0d in no record", where, board.pending_of(all_flows[number]), number));
    end
    probe_time.delete(key_text(all_flows[number]));
  end
  release_indexes(index_a, index_c);
  release_indexes(index_a2, index_c2);
  release_indexes(index_a3, index_c3);
endtask

task automatic test_sweep_stash_slot();
  counters_t values;
  logic [31:0] displaced;
  logic [31:0] retries;
  logic [31:0] evicted;
  int exports;
  int in_cycle5;
  watchdog_cycles = cycle + 500_000;
  boot();
  hold_calibrate();
  allow_idle = 1;
  allow_evict = 0;
  read_counter(ADDRESS_DISPLACE_COUNT, displaced);
  ring_read(ADDRESS_RETRY_COUNT, retries);
  ring_read(ADDRESS_EVICT_COUNT, evicted);
  exports = 0;
  in_cycle5 = 0;
  for (int offset = SLOT_FIRST; offset <= SLOT_LAST; offset += 2) begin
    bit exported;
    int arrival;
    sweep_stash_slot_case(offset, displaced, retries, evicted, exported, arrival);
    exports += exported;
    in_cycle5 += arrival == -5;
  end
  $display("sweep stash slot: Z exported at the visit in %0d of %0d phases, N in its cycle 5 at the visit in %0d",
           exports, (SLOT_LAST - SLOT_FIRST) / 2 + 1, in_cycle5);
  if (in_cycle5 == 0) begin
    fail("sweep stash slot: no phase with N in its cycle 5 at the visit");
  end
  allow_evict = 1;
  check_counters("sweep stash slot", values);
  drain("sweep stash slot");
endtask
