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

  logic        [DEPTH-1:0] gated_clock;
  flow_entry_t             selected [DEPTH+1];
  logic        [5:0]       count [DEPTH+1];
  logic        [DEPTH:0]   taken;

  // ENTRIES
  // Each entry has its own gate, so an entry that is not written sees no edge.
  // A write always leaves the entry valid, both for a new flow and an update.
  // A clear is decided late in its cycle from the read data, too late for a
  // gate enable, so the valid bits run on the free clock.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    flow_entry_t entry;
    logic        entry_valid;
    logic        gate_enable;

    assign gate_enable = write_select[slot] | core_reset | clearing;

    fpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clock[slot])
    );

    always_ff @(posedge gated_clock[slot]) begin
      entry <= write_entry;
    end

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
