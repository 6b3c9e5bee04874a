// IDLE WINDOW WITH A STASH FLOW THAT CANNOT RETURN

// The load window is the workload's, with the same stimulus, so that both
// runs give the same full-load power. The load is then drained, and three
// live flows share one index pair, so the one in the stash finds both of
// its table locations taken at every visit of its slot.
task automatic test_idle_stash();
  counters_t values;
  longint load_start;
  longint load_cycles;
  longint idle_start;
  longint idle_cycles;
  longint records_before;
  real load_start_ns;
  real load_end_ns;
  real idle_start_ns;
  real idle_end_ns;
  logic [7:0] h0;
  logic [7:0] h1;
  flow_key_t triple [3];
  logic [31:0] displace_before;
  logic [31:0] displace_after;
  logic [31:0] park_before;
  logic [31:0] park_after;
  logic [31:0] level;
  load_cycles = 16384;
  idle_cycles = 4096;
  watchdog_cycles = 300000;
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
  $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
  $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
  $display("load window: %0d descriptors in %0d cycles", measure_accepts, load_cycles);
  if (measure_accepts * 2 != load_cycles) begin
    fail($sformatf("load window took %0d descriptors in %0d cycles", measure_accepts, load_cycles));
  end
  traffic_stop = 1;
  wait_sent(4000);
  strict_rate = 0;
  traffic_stop = 0;
  drain("idle stash load");

  // Three live flows on one index pair
  ring_write(ADDRESS_CONTROL, 32'h1);
  ring_write(ADDRESS_TIMEOUT, 32'd255);
  wait_cycles(CONFIG_DELAY_CYCLES);
  allow_idle = 0;
  allow_evict = 0;
  h0 = free_index(0);
  h1 = free_index(1);
  for (int member = 0; member < 3; member++) begin
    triple[member] = key_at(h0, h1, 8'd6);
    place(triple[member]);
  end
  read_counter(ADDRESS_STASH_LEVEL, level);
  read_counter(ADDRESS_DISPLACE_COUNT, displace_before);
  read_counter(ADDRESS_PARK_COUNT, park_before);
  $display("idle stash: index pair %0d and %0d, STASH_LEVEL %0d before the idle window", h0, h1, level);
  if (level != 1) begin
    fail($sformatf("idle stash: STASH_LEVEL %0d before the idle window, expected 1", level));
  end

  // Idle window: the sweeper alone, with the stash flow visited in its slot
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

  // The flow keeps its slot through every visit, so every copy counts it.
  ring_read(ADDRESS_STASH_LEVEL, level);
  ring_read(ADDRESS_DISPLACE_COUNT, displace_after);
  ring_read(ADDRESS_PARK_COUNT, park_after);
  $display("idle stash: STASH_LEVEL %0d, DISPLACE_COUNT %0d then %0d, PARK_COUNT %0d then %0d over the idle window",
           level, displace_before, displace_after, park_before, park_after);
  if (level != 1) begin
    fail($sformatf("idle stash: STASH_LEVEL %0d at the end of the idle window, expected 1", level));
  end
  if (displace_after != displace_before || park_after != park_before) begin
    fail("idle stash: the stash flow was displaced or parked again in the idle window");
  end
  for (int member = 0; member < 3; member++) begin
    if (board.pending_of(triple[member]) != 1) begin
      fail($sformatf("idle stash: flow %0d holds %0d pending packets, expected 1", member,
                     board.pending_of(triple[member])));
    end
  end

  // Records after the window
  for (int member = 0; member < 3; member++) begin
    close_flow(triple[member], member % 2, member == 2);
  end
  wait_sent(1000);
  wait_cycles(400);
  expect_counter(ADDRESS_STASH_LEVEL, 32'd0, "idle stash, closed");
  if (board.pending_total != 0) begin
    fail($sformatf("idle stash: %0d descriptors in no record after the closes", board.pending_total));
  end
  check_counters("idle stash", values);
  release_indexes(h0, h1);
endtask
