// Scan shift of every chain of the gate-level fulvetta_fpe, checked bit by bit against the expected stream.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  // PORTS

  logic         clk;
  logic         ring_clk;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         desc_ready;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  fulvetta_fpe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (192'd0),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b0),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (6'd37),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both clock ports come from the tester at 100 MHz and in phase.

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  assign ring_clk = clk;

  // SETTINGS

  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), expected_inversions[chain])) begin
        expected_inversions[chain] = expected_length[chain];
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // PATTERN
  // A 16-bit marker, then a 23-bit pseudo-random sequence seeded per chain.

  localparam logic [15:0] MARKER = 16'b1111_0000_1100_1010;

  logic [22:0] lfsr [CHAINS];
  bit driven [CHAINS][MAX_CYCLES + 1];
  bit seen [CHAINS][MAX_CYCLES + 1];

  function automatic bit pattern_bit(int chain, int edge_number);
    bit value;
    if (edge_number <= 16) begin
      return MARKER[16 - edge_number];
    end
    value = lfsr[chain][22] ^ lfsr[chain][17];
    lfsr[chain] = {lfsr[chain][21:0], value};
    return value;
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, between the
  // edges that shift.

  initial begin
    int edge_number;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 23'h1F_0001 + 23'(chain * 7919);
    end
    #1;
    for (edge_number = 1; edge_number <= cycles; edge_number++) begin
      @(negedge clk);
      if (edge_number > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][edge_number - 1] = scan_out[chain];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][edge_number] = pattern_bit(chain, edge_number);
        scan_in[chain] = driven[chain][edge_number];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles] = scan_out[chain];
    end
    judge();
    $finish;
  end

  // JUDGEMENT
  // After edge t a chain of L flops shows the bit driven at edge t - L + 1,
  // inverted once per flop and per inverter on the path.

  function automatic int mismatches(int chain, int length, int inversions, output int first);
    int count;
    count = 0;
    first = -1;
    for (int edge_number = length; edge_number <= cycles; edge_number++) begin
      if (seen[chain][edge_number] != (driven[chain][edge_number - length + 1] ^ bit'(inversions % 2))) begin
        if (first < 0) begin
          first = edge_number;
        end
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit agrees(int chain, int length, int inversions);
    for (int edge_number = length; edge_number <= cycles; edge_number++) begin
      if (seen[chain][edge_number] != (driven[chain][edge_number - length + 1] ^ bit'(inversions % 2))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic judge();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first;
      int wrong;
      int toggles;
      int measured;
      string verdict;
      length = expected_length[chain];
      toggles = 0;
      for (int edge_number = length + 1; edge_number <= cycles; edge_number++) begin
        if (seen[chain][edge_number] != seen[chain][edge_number - 1]) begin
          toggles++;
        end
      end
      wrong = mismatches(chain, length, expected_inversions[chain], first);

      // A chain that fails is searched for the length that it really has,
      // taking one inversion per flop with the path's other inversions.
      measured = -1;
      if (wrong != 0) begin
        for (int trial = 1; trial <= cycles - MARGIN; trial++) begin
          if (agrees(chain, trial, expected_inversions[chain] - length + trial)) begin
            measured = trial;
            break;
          end
        end
      end

      if (toggles == 0) begin
        verdict = "FAIL, output never toggles";
      end else if (wrong == 0) begin
        verdict = "PASS";
      end else if (measured > 0) begin
        verdict = $sformatf("FAIL, shifts as %0d flops", measured);
      end else begin
        verdict = $sformatf("FAIL, %0d wrong bits from edge %0d", wrong, first);
      end
      if (toggles == 0 || wrong != 0) begin
        failed++;
      end
      $display("chain %0d length %0d bits %0d toggles %0d wrong %0d: %s", chain, length, cycles - length + 1,
               toggles, wrong, verdict);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
