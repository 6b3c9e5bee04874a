// Shared types and field positions of the flow table.
package fpe_pkg;

  // DIRECTION RECORD, BITS 247:0 OF A RECORD WORD
  typedef struct packed {
    logic [31:0] turns;
    logic [47:0] max_turn_lag;
    logic [47:0] last_ts;
    logic [47:0] first_ts;
    logic [39:0] bytes;
    logic [31:0] packets;
  } record_t;

  // KEY ENTRY, ONE WORD OF A KEY MEMORY
  typedef struct packed {
    logic [9:0]   epoch;
    logic         fin_reverse;
    logic         fin_forward;
    logic         last_dir;
    logic         reverse_seen;
    logic         first_dir;
    logic [7:0]   other_index;
    logic [103:0] key;
    logic         valid;
  } key_entry_t;

  // FLOW STATE
  typedef struct packed {
    logic [9:0] epoch;
    logic       fin_reverse;
    logic       fin_forward;
    logic       last_dir;
    logic       reverse_seen;
    logic       first_dir;
  } flow_state_t;

  // FLOW ENTRY, AS HELD IN THE STASH, THE CARRY AND THE PIPELINE
  typedef struct packed {
    record_t      reverse;
    record_t      forward;
    flow_state_t  state;
    logic [7:0]   index1;
    logic [7:0]   index0;
    logic [103:0] key;
    logic         valid;
  } flow_entry_t;

  // ONE PACKET'S VIEW OF ITS FLOW, TAKEN BEFORE THE UPDATE
  typedef struct packed {
    logic        reverse_packet;
    logic        seen;
    logic        turn;
    logic [47:0] other_last;
    logic [47:0] base_max;
  } packet_view_t;

  // LOCATIONS
  typedef enum logic [1:0] {
    LOC_WAY0  = 2'd0,
    LOC_WAY1  = 2'd1,
    LOC_STASH = 2'd2,
    LOC_CARRY = 2'd3
  } location_kind_t;

  typedef struct packed {
    location_kind_t kind;
    logic [7:0]     index;
  } location_t;

  // PIPELINE OPERATIONS
  typedef enum logic [2:0] {
    OP_HIT      = 3'd0,
    OP_CLOSE    = 3'd1,
    OP_CREATE   = 3'd2,
    OP_STASH    = 3'd3,
    OP_DISPLACE = 3'd4,
    OP_EVICT    = 3'd5
  } table_op_t;

  // HAND-OFF REASONS
  localparam logic [1:0] REASON_CLOSE = 2'd0;
  localparam logic [1:0] REASON_IDLE = 2'd1;
  localparam logic [1:0] REASON_EVICT = 2'd2;

  // MEMORY WRITE SOURCES
  localparam logic [1:0] SOURCE_PIPE = 2'd0;
  localparam logic [1:0] SOURCE_ENGINE = 2'd1;
  localparam logic [1:0] SOURCE_ZERO = 2'd2;

  // Entry of way WAY at INDEX from the three memory words read there.
  function automatic flow_entry_t entry_from_memory(
    input logic [127:0] key_word,
    input logic [255:0] forward_word,
    input logic [255:0] reverse_word,
    input logic         way,
    input logic [7:0]   index
  );
    key_entry_t  stored;
    flow_entry_t entry;
    stored = key_word;
    entry.valid = stored.valid;
    entry.key = stored.key;
    entry.index0 = way ? stored.other_index : index;
    entry.index1 = way ? index : stored.other_index;
    entry.state.epoch = stored.epoch;
    entry.state.fin_reverse = stored.fin_reverse;
    entry.state.fin_forward = stored.fin_forward;
    entry.state.last_dir = stored.last_dir;
    entry.state.reverse_seen = stored.reverse_seen;
    entry.state.first_dir = stored.first_dir;
    entry.forward = forward_word[247:0];
    entry.reverse = reverse_word[247:0];
    return entry;
  endfunction

  // Key word that places ENTRY in way WAY.
  function automatic logic [127:0] key_word_of(input flow_entry_t entry, input logic way);
    key_entry_t stored;
    stored.valid = 1'b1;
    stored.key = entry.key;
    stored.other_index = way ? entry.index0 : entry.index1;
    stored.first_dir = entry.state.first_dir;
    stored.reverse_seen = entry.state.reverse_seen;
    stored.last_dir = entry.state.last_dir;
    stored.fin_forward = entry.state.fin_forward;
    stored.fin_reverse = entry.state.fin_reverse;
    stored.epoch = entry.state.epoch;
    return stored;
  endfunction

  // Entry of a flow whose first packet is the one given.
  function automatic flow_entry_t new_entry(
    input logic [103:0] key,
    input logic [7:0]   index0,
    input logic [7:0]   index1,
    input logic         direction,
    input logic         fin,
    input logic [15:0]  length,
    input logic [47:0]  timestamp,
    input logic [9:0]   epoch
  );
    flow_entry_t entry;
    entry.valid = 1'b1;
    entry.key = key;
    entry.index0 = index0;
    entry.index1 = index1;
    entry.state.epoch = epoch;
    entry.state.fin_reverse = 1'b0;
    entry.state.fin_forward = fin;
    entry.state.last_dir = 1'b0;
    entry.state.reverse_seen = 1'b0;
    entry.state.first_dir = direction;
    entry.forward.turns = 32'd0;
    entry.forward.max_turn_lag = 48'd0;
    entry.forward.last_ts = timestamp;
    entry.forward.first_ts = timestamp;
    entry.forward.bytes = {24'd0, length};
    entry.forward.packets = 32'd1;
    entry.reverse = '0;
    return entry;
  endfunction

  // View of ENTRY from a packet of canonical direction DIRECTION. A direction
  // not seen yet has no maximum, whatever its memory word holds.
  function automatic packet_view_t packet_view(input flow_entry_t entry, input logic direction);
    packet_view_t view;
    view.reverse_packet = direction ^ entry.state.first_dir;
    view.seen = ~view.reverse_packet | entry.state.reverse_seen;
    view.turn = entry.state.last_dir ^ view.reverse_packet;
    view.other_last = view.reverse_packet ? entry.forward.last_ts : entry.reverse.last_ts;
    view.base_max = view.reverse_packet
                  ? (entry.state.reverse_seen ? entry.reverse.max_turn_lag : 48'd0)
                  : entry.forward.max_turn_lag;
    return view;
  endfunction

endpackage
