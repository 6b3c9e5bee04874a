// Tags of the packets in flight: valid, candidate indexes, location and key matches.
module fpe_tracker
  import fpe_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             lookup_clk,
  input  logic             core_reset,
  input  logic             clearing,
  input  logic             packet_valid,
  // cycle 2
  input  logic [103:0]     key2,
  input  logic [7:0]       hash_index0,
  input  logic [7:0]       hash_index1,
  input  logic [DEPTH-1:0] stash_match,
  input  logic [DEPTH-1:0] returned_slot,
  // cycle 3
  input  logic             carry_hit3,
  input  logic             park,
  input  logic [DEPTH-1:0] park_select,
  // cycle 4
  input  logic [103:0]     key4,
  input  table_op_t        op4,
  input  location_t        location4,
  // cycle 5
  input  logic             close5,
  input  logic [DEPTH-1:0] stash_free,
  // cycle 6
  input  logic [103:0]     key6,
  // tags
  output logic [6:1]       stage_valid,
  output logic [7:0]       index0_4,
  output logic [7:0]       index1_4,
  output logic [DEPTH-1:0] stash4,
  output logic [DEPTH-1:0] stash4_next,
  output logic             carry4,
  output table_op_t        op5,
  output location_t        location5,
  output logic [7:0]       index0_6,
  output logic [7:0]       index1_6,
  output table_op_t        op6,
  output location_t        location6,
  output logic             tag_match4,
  // in-flight queries, answered for stages 3 and 5 in A slots
  input  logic             query_way,
  input  logic [7:0]       query_index,
  output logic             way_in_flight,
  input  logic [DEPTH-1:0] query_slot,
  output logic             slot_in_flight,
  input  logic             engine_way,
  input  logic [7:0]       engine_index,
  output logic             engine_candidate3,
  output logic             engine_target5,
  output logic             carry_target5
);

  logic [DEPTH-1:0] stash_next;
  logic [DEPTH-1:0] closing_slot;
  logic [DEPTH-1:0] created_slot;
  logic             created_match;
  location_t        location_next;
  table_op_t        op_next;
  logic [7:0]       query_candidate3;
  logic [7:0]       engine_candidate;
  logic [7:0]       index0_3;
  logic [7:0]       index1_3;
  logic [DEPTH-1:0] stash3;
  logic [7:0]       index0_5;
  logic [7:0]       index1_5;

  function automatic logic [7:0] slot_number(input logic [DEPTH-1:0] select);
    logic [7:0] number;
    number = 8'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      number = number | (select[slot] ? 8'(slot) : 8'd0);
    end
    return number;
  endfunction

  // VALID PIPE
  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], packet_valid};
    end
  end

  // STASH MATCH OF CYCLE 2
  // The CAM sees the stash before the write of the packet in cycle 6, so an
  // entry created or closed by that packet is corrected from its tag. A slot
  // whose flow returns to the table in this cycle matches nothing, and the
  // packet finds the flow in its memory read.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    assign closing_slot[slot] = stage_valid[6] & (op6 == OP_CLOSE) & (location6 == {LOC_STASH, 8'(slot)});
    assign created_slot[slot] = stage_valid[6] & (op6 == OP_STASH) & (location6 == {LOC_STASH, 8'(slot)});
  end

  assign created_match = key2 == key6;
  assign stash_next = (stash_match & ~closing_slot & ~returned_slot) | (created_match ? created_slot : '0);

  // STAGE 3 TAGS
  always_ff @(posedge lookup_clk) begin
    index0_3 <= hash_index0;
    index1_3 <= hash_index1;
    stash3 <= stash_next;
  end

  // STAGE 4 TAGS
  // A park at the end of cycle 3 moves the carried flow into the stash, and
  // a packet that has just matched the carry follows it there.
  assign stash4_next = stash3 | ((carry_hit3 & park) ? park_select : '0);

  always_ff @(posedge lookup_clk) begin
    index0_4 <= index0_3;
    index1_4 <= index1_3;
    stash4 <= stash4_next;
    carry4 <= carry_hit3 & ~park;
  end

  // STAGE 5 TAGS
  always_ff @(posedge lookup_clk) begin
    index0_5 <= index0_4;
    index1_5 <= index1_4;
    op5 <= op4;
    location5 <= location4;
  end

  // STAGE 6 TAGS
  always_comb begin
    location_next = location5;
    op_next = op5;
    if (op5 == OP_STASH) begin
      location_next = {LOC_STASH, slot_number(stash_free)};
    end else if ((location5.kind == LOC_CARRY) & park) begin
      location_next = {LOC_STASH, slot_number(park_select)};
    end
    if ((op5 == OP_HIT) & close5) begin
      op_next = OP_CLOSE;
    end
  end

  always_ff @(posedge lookup_clk) begin
    index0_6 <= index0_5;
    index1_6 <= index1_5;
    op6 <= op_next;
    location6 <= location_next;
  end

  // KEY MATCH AGAINST THE PACKET IN CYCLE 6
  assign tag_match4 = key4 == key6;

  // IN-FLIGHT QUERIES
  assign query_candidate3 = query_way ? index1_3 : index0_3;
  assign way_in_flight = (stage_valid[3] & (query_candidate3 == query_index))
                       | (stage_valid[5] & (location5 == {query_way ? LOC_WAY1 : LOC_WAY0, query_index}));

  assign slot_in_flight = (stage_valid[3] & |(stash3 & query_slot))
                        | (stage_valid[5] & (op5 != OP_STASH) & (location5 == {LOC_STASH, slot_number(query_slot)}) & |query_slot);

  assign engine_candidate = engine_way ? index1_3 : index0_3;
  assign engine_candidate3 = stage_valid[3] & (engine_candidate == engine_index);
  assign engine_target5 = stage_valid[5] & (location5 == {engine_way ? LOC_WAY1 : LOC_WAY0, engine_index});
  assign carry_target5 = stage_valid[5] & (location5.kind == LOC_CARRY);

endmodule
