// Stash of flow entries in flops, with a key CAM and one shared write bus.
module fpe_stash
  import fpe_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                clearing,
  input  logic                test_enable,
  input  logic [103:0]        lookup_key,
  output logic [DEPTH-1:0]    match,
  input  logic [DEPTH-1:0]    read_select,
  output flow_entry_t         read_entry,
  input  logic [DEPTH-1:0]    write_select,
  input  flow_entry_t         write_entry,
  input  logic [DEPTH-1:0]    clear_select,
  output logic [DEPTH-1:0]    valid,
  output logic [DEPTH-1:0]    first_free,
  output logic                full,
  output logic [5:0]          level
);

  flow_entry_t             selected [DEPTH+1];
  logic        [5:0]       count [DEPTH+1];
  logic        [DEPTH:0]   taken;

  // ENTRIES
  // Each entry has its own gates, so an entry that is not written sees no
  // edge. A write always leaves the entry valid, both for a new flow and an
  // update. A clear is decided late in its cycle from the read data, too late
  // for a gate enable, so the valid bits run on the free clock.
  // The key and state, the forward record and the reverse record each have a
  // gate with the same enable: their registers lie beside the key, forward
  // and reverse memories, across the whole core, and one gate for all of
  // them made branches of the clock tree that spanned the core.
  localparam int HEAD_WIDTH = $bits(flow_entry_t) - 2 * $bits(record_t);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    flow_entry_t           entry;
    logic [HEAD_WIDTH-1:0] entry_head;
    record_t               entry_forward;
    record_t               entry_reverse;
    logic                  entry_valid;
    logic                  gate_enable;
    logic                  head_clock;
    logic                  forward_clock;
    logic                  reverse_clock;

    assign gate_enable = write_select[slot] | core_reset | clearing;

    fpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (head_clock)
    );

    fpe_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (forward_clock)
    );

    fpe_clock_gate u_reverse_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (reverse_clock)
    );

    always_ff @(posedge head_clock) begin
      entry_head <= write_entry[HEAD_WIDTH-1:0];
    end

    always_ff @(posedge forward_clock) begin
      entry_forward <= write_entry.forward;
    end

    always_ff @(posedge reverse_clock) begin
      entry_reverse <= write_entry.reverse;
    end

    assign entry = {entry_reverse, entry_forward, entry_head};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid <= 1'b0;
      end else if (write_select[slot]) begin
        entry_valid <= 1'b1;
      end else if (clear_select[slot]) begin
        entry_valid <= 1'b0;
      end
    end

    assign valid[slot] = entry_valid;

    // KEY COMPARE
    assign match[slot] = entry_valid & (entry.key == lookup_key);

    // READ MUX
    assign selected[slot+1] = selected[slot] | (read_select[slot] ? entry : '0);
  end

  assign selected[0] = '0;

  always_comb begin
    read_entry = selected[DEPTH];
    read_entry.valid = |(read_select & valid);
  end

  // FREE SLOT AND LEVEL
  assign taken[0] = 1'b0;
  assign count[0] = 6'd0;
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_free
    assign first_free[slot] = ~valid[slot] & ~taken[slot];
    assign taken[slot+1] = taken[slot] | ~valid[slot];
    assign count[slot+1] = count[slot] + {5'd0, valid[slot]};
  end

  assign full = &valid;
  assign level = count[DEPTH];

endmodule
