// SWEEPER AND INSERT ENGINE ON ONE LOCATION

// Flow O sits in way 0 and its way-1 location is the index that the sweeper
// visits at a known step. Flow N takes O's place just before that visit, so
// O is carried to the very location that the sweeper is judging. With an
// occupant there, O displaces it and a third flow is moved as well. The
// specification leaves the cycles of each move open, so only what it fixes
// is checked: every packet in exactly one record, equal to the serial
// result, the moves that the placement rules give, and an empty stash once
// the flows have closed. With ageing on, every flow placed before the step is
// idle, so the sweeper ends the occupant in the very step that the carried
// flow heads for it, and the number of moves is no longer fixed.
task automatic sweep_meeting_case(input int delay, input bit occupied, input bit ageing, inout int cases);
  logic [31:0] retries;
  logic [31:0] displaced_before;
  logic [31:0] parked_before;
  logic [31:0] displaced_after;
  logic [31:0] parked_after;
  longint since;
  longint step;
  longint visit;
  logic [7:0] target;
  logic [7:0] index0;
  logic [7:0] index1;
  logic [7:0] other0;
  logic [7:0] other1;
  flow_key_t moved;
  flow_key_t partner;
  flow_key_t arrival;
  flow_key_t occupant;
  flow_key_t neighbour;
  string where;
  int expected_moves;

  read_counter(ADDRESS_DISPLACE_COUNT, displaced_before);
  read_counter(ADDRESS_PARK_COUNT, parked_before);
  read_counter(ADDRESS_RETRY_COUNT, retries);
  since = cycle - release_cycle - TABLE_CLEAR_CYCLES;
  step = since / STEP_CYCLES;
  // The step that starts at boundary m visits index m - 1 less the retries.
  target = 8'(step + 3 - longint'(retries));
  visit = release_cycle + TABLE_CLEAR_CYCLES + (step + 4) * STEP_CYCLES;
  where = $sformatf("meeting at index %0d, N %0d cycles from the step, occupant %0d, ageing %0d", target, delay,
                    occupied, ageing);

  used_way1[target] = 1;
  index0 = free_index(0);
  index1 = free_index(1);
  moved = key_at(index0, target, 8'd6);
  partner = key_at(index0, index1, 8'd6);
  arrival = key_at(index0, index1, 8'd6);
  expected_moves = 1;
  if (occupied) begin
    other0 = free_index(0);
    other1 = free_index(1);
    neighbour = key_at(other0, other1, 8'd6);
    occupant = key_at(other0, target, 8'd6);
    place(neighbour);
    place(occupant);
    expected_moves = 3;
  end
  place(moved);
  place(partner);
  if (cycle > visit + delay - 40) begin
    fail($sformatf("%s: setup ran past the visit", where));
  end

  while (cycle < visit + delay) begin
    @(negedge clk);
  end
  send_packet(arrival, 0, FLAG_SYN, 0);
  wait_sent(1000);
  $display("%s: N accepted %0d cycles after the step began", where, last_accept_cycle - visit);
  wait_cycles(200);

  // A packet of each flow behind the moves, then the close of all of them
  send_packet(moved, 1, FLAG_ACK, 0);
  send_packet(partner, 1, FLAG_ACK, 0);
  send_packet(arrival, 1, FLAG_ACK, 0);
  close_flow(moved, 0, 0);
  close_flow(partner, 1, 0);
  close_flow(arrival, 0, 1);
  if (occupied) begin
    send_packet(occupant, 1, FLAG_ACK, 0);
    send_packet(neighbour, 1, FLAG_ACK, 0);
    close_flow(occupant, 1, 1);
    close_flow(neighbour, 0, 0);
  end
  wait_sent(2000);
  wait_cycles(400);

  read_counter(ADDRESS_DISPLACE_COUNT, displaced_after);
  read_counter(ADDRESS_PARK_COUNT, parked_after);
  if (!ageing && parked_after == parked_before && displaced_after - displaced_before != 32'(expected_moves)) begin
    fail($sformatf("%s: %0d flows moved, the placement rules give %0d", where, displaced_after - displaced_before,
                   expected_moves));
  end
  // An idle record between the two FIN packets of a close would leave a new
  // flow open, so with ageing on the drain at the end checks what is left.
  if (!ageing) begin
    if (board.pending_of(moved) + board.pending_of(partner) + board.pending_of(arrival) != 0 ||
        (occupied && board.pending_of(occupant) + board.pending_of(neighbour) != 0)) begin
      fail($sformatf("%s: packets of the closed flows in no record", where));
    end
    expect_counter(ADDRESS_STASH_LEVEL, 32'd0, where);
  end

  used_way1[target] = 0;
  release_indexes(index0, index1);
  if (occupied) begin
    release_indexes(other0, other1);
  end
  cases++;
endtask

task automatic test_sweep_meeting();
  counters_t values;
  int cases;
  int first;
  int offsets;
  int rounds;
  int ageing_rounds;
  first = 0;
  offsets = 1;
  rounds = 20;
  ageing_rounds = 10;
  void'($value$plusargs("meeting_first=%d", first));
  void'($value$plusargs("meeting_offsets=%d", offsets));
  void'($value$plusargs("meeting_rounds=%d", rounds));
  void'($value$plusargs("meeting_ageing_rounds=%d", ageing_rounds));
  watchdog_cycles = 1_500_000;
  boot();
  ring_write(ADDRESS_CONTROL, 32'h0);
  allow_idle = 0;
  allow_evict = 0;
  strict_single = 1;
  wait_cycles(CONFIG_DELAY_CYCLES);
  cases = 0;
  for (int round = 0; round < rounds; round++) begin
    for (int offset = 0; offset < offsets; offset++) begin
      for (int occupied = 0; occupied < 2; occupied++) begin
        sweep_meeting_case(first + 2 * offset, occupied[0], 1'b0, cases);
      end
    end
  end
  $display("sweep meeting: %0d cases", cases);
  check_counters("sweep meeting", values);
  if (values.idle_count != 0 || values.evict_count != 0) begin
    fail("sweep meeting: a flow was aged or evicted with ageing off and the stash never full");
  end
  strict_single = 0;

  // Ageing on
  allow_idle = 1;
  ring_write(ADDRESS_TIMEOUT, 32'd0);
  ring_write(ADDRESS_CONTROL, 32'h1);
  wait_cycles(CONFIG_DELAY_CYCLES);
  for (int round = 0; round < ageing_rounds; round++) begin
    for (int offset = 0; offset < offsets; offset++) begin
      for (int occupied = 0; occupied < 2; occupied++) begin
        sweep_meeting_case(first + 2 * offset, occupied[0], 1'b1, cases);
      end
    end
  end
  $display("sweep meeting: %0d cases in all", cases);
  drain("sweep meeting");
endtask
