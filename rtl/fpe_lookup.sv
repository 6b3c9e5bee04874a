// Lookup decision of cycle 4: hit location or placement, and the entry image.
module fpe_lookup
  import fpe_pkg::*;
(
  input  logic [103:0] key,
  input  logic         direction,
  input  logic [7:0]   index0,
  input  logic [7:0]   index1,
  input  logic [127:0] key_word0,
  input  logic [255:0] forward_word0,
  input  logic [255:0] reverse_word0,
  input  logic [127:0] key_word1,
  input  logic [255:0] forward_word1,
  input  logic [255:0] reverse_word1,
  input  logic         stash_hit,
  input  logic [4:0]   stash_slot,
  input  flow_entry_t  stash_entry,
  input  logic         carry_hit,
  input  flow_entry_t  carry_entry,
  input  logic         tag_valid,
  input  table_op_t    tag_op,
  input  location_t    tag_location,
  input  logic         tag_match,
  input  flow_entry_t  tag_entry,
  input  logic         engine_idle,
  input  logic         stash_full,
  input  logic         pending_valid,
  input  logic         pending_way,
  input  logic [7:0]   pending_index,
  output table_op_t    op,
  output location_t    location,
  output flow_entry_t  image,
  output packet_view_t view
);

  flow_entry_t memory_entry0;
  flow_entry_t memory_entry1;
  logic        memory_valid0;
  logic        memory_valid1;
  logic        memory_match0;
  logic        memory_match1;
  logic        tag_at0;
  logic        tag_at1;
  logic        tag_live;
  logic        live_valid0;
  logic        live_valid1;
  logic        live_match0;
  logic        live_match1;
  logic        displaced_hit;
  logic        closed_before;
  logic        select_tag;
  logic        select_memory0;
  logic        select_memory1;
  logic        select_stash;
  logic        select_carry;

  // MEMORY WORDS AS ENTRIES
  assign memory_entry0 = entry_from_memory(key_word0, forward_word0, reverse_word0, 1'b0, index0);
  assign memory_entry1 = entry_from_memory(key_word1, forward_word1, reverse_word1, 1'b1, index1);

  // A location that the sweeper has handed to join and not yet invalidated
  // reads as empty.
  assign memory_valid0 = memory_entry0.valid & ~(pending_valid & ~pending_way & (pending_index == index0));
  assign memory_valid1 = memory_entry1.valid & ~(pending_valid & pending_way & (pending_index == index1));
  assign memory_match0 = memory_valid0 & (memory_entry0.key == key);
  assign memory_match1 = memory_valid1 & (memory_entry1.key == key);

  // WRITE OF THE PACKET TWO AHEAD
  // The packet in cycle 6 writes at the end of this cycle, after this
  // packet's read, so its location is taken from its tag instead.
  assign tag_at0 = tag_valid & (tag_location == {LOC_WAY0, index0});
  assign tag_at1 = tag_valid & (tag_location == {LOC_WAY1, index1});
  assign tag_live = tag_op != OP_CLOSE;

  assign live_valid0 = tag_at0 ? tag_live : memory_valid0;
  assign live_valid1 = tag_at1 ? tag_live : memory_valid1;
  assign live_match0 = tag_at0 ? (tag_live & tag_match) : memory_match0;
  assign live_match1 = tag_at1 ? (tag_live & tag_match) : memory_match1;

  // The flow read at way 0 has just moved into the carry.
  assign displaced_hit = tag_valid & (tag_op == OP_DISPLACE) & tag_at0 & memory_match0;

  // A packet behind the one that closes its flow starts a new flow.
  assign closed_before = tag_valid & tag_match & ~tag_live;

  // DECISION
  always_comb begin
    op = OP_HIT;
    location = {LOC_WAY0, index0};
    select_tag = 1'b0;
    select_memory0 = 1'b0;
    select_memory1 = 1'b0;
    select_stash = 1'b0;
    select_carry = 1'b0;
    if (tag_valid & tag_match & tag_live) begin
      location = tag_location;
      select_tag = 1'b1;
    end else if (~closed_before & live_match0) begin
      select_memory0 = 1'b1;
    end else if (~closed_before & live_match1) begin
      location = {LOC_WAY1, index1};
      select_memory1 = 1'b1;
    end else if (~closed_before & stash_hit) begin
      location = {LOC_STASH, 3'd0, stash_slot};
      select_stash = 1'b1;
    end else if (~closed_before & carry_hit) begin
      location = {LOC_CARRY, 8'd0};
      select_carry = 1'b1;
    end else if (~closed_before & displaced_hit) begin
      location = {LOC_CARRY, 8'd0};
      select_memory0 = 1'b1;
    end else if (~live_valid0) begin
      op = OP_CREATE;
    end else if (~live_valid1) begin
      op = OP_CREATE;
      location = {LOC_WAY1, index1};
    end else begin
      // The occupant of way 0 leaves, into the carry or to join.
      if (engine_idle) begin
        op = OP_DISPLACE;
      end else if (~stash_full) begin
        op = OP_STASH;
        location = {LOC_STASH, 8'd0};
      end else begin
        op = OP_EVICT;
      end
      select_tag = tag_at0 & (engine_idle | stash_full);
      select_memory0 = ~tag_at0 & (engine_idle | stash_full);
    end
  end

  // IMAGE SELECT
  assign image = (select_tag ? tag_entry : '0)
               | (select_memory0 ? memory_entry0 : '0)
               | (select_memory1 ? memory_entry1 : '0)
               | (select_stash ? stash_entry : '0)
               | (select_carry ? carry_entry : '0);

  // VIEW SELECT
  // Each source's view is formed beside the key compare and selected like
  // the image, so the update of cycle 5 starts its lag arithmetic from flops.
  // With no source selected the view is zero, which no hit ever sees.
  assign view = (select_tag ? packet_view(tag_entry, direction) : '0)
              | (select_memory0 ? packet_view(memory_entry0, direction) : '0)
              | (select_memory1 ? packet_view(memory_entry1, direction) : '0)
              | (select_stash ? packet_view(stash_entry, direction) : '0)
              | (select_carry ? packet_view(carry_entry, direction) : '0);

endmodule
