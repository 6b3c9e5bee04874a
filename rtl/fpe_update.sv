// Record read-modify-write of one packet on its flow entry.
module fpe_update
  import fpe_pkg::*;
(
  input  flow_entry_t  image,
  input  packet_view_t view,
  input  logic         pass,
  input  logic [15:0]  length,
  input  logic [47:0]  timestamp,
  input  logic         fin,
  input  logic [9:0]   epoch,
  output flow_entry_t  flow,
  output logic         close,
  output logic         state_changed
);

  record_t     current;
  record_t     result;
  logic [31:0] base_packets;
  logic [39:0] base_bytes;
  logic [31:0] base_turns;
  logic [47:0] lag;
  logic [47:0] lag_sum;
  logic [47:0] lag_carry;
  logic [47:0] excess;
  logic        take_lag;
  logic        write_forward;
  logic        write_reverse;
  flow_state_t state;

  // RECORD OF THIS DIRECTION
  // A direction not seen yet starts from zero, whatever its memory word holds.
  assign current = view.reverse_packet ? image.reverse : image.forward;
  assign base_packets = view.seen ? current.packets : 32'd0;
  assign base_bytes = view.seen ? current.bytes : 40'd0;
  assign base_turns = view.seen ? current.turns : 32'd0;

  // TURN LAG
  // The lag and its excess over the maximum are formed side by side from
  // flops, the excess through one carry-save step. Lags and maxima are below
  // 2^47, so bit 47 of the excess is the sign of lag minus maximum.
  assign lag = timestamp - view.other_last;
  assign lag_sum = timestamp ^ ~view.other_last ^ ~view.base_max;
  assign lag_carry = {(timestamp[46:0] & ~view.other_last[46:0]) | (timestamp[46:0] & ~view.base_max[46:0]) | (~view.other_last[46:0] & ~view.base_max[46:0]), 1'b1};
  assign excess = lag_sum + lag_carry + 48'd1;
  assign take_lag = view.turn & ~lag[47] & ~excess[47];

  // RECORD
  assign result.packets = base_packets + 32'd1;
  assign result.bytes = base_bytes + {24'd0, length};
  assign result.first_ts = view.seen ? current.first_ts : timestamp;
  assign result.last_ts = timestamp;
  assign result.max_turn_lag = take_lag ? lag : view.base_max;
  assign result.turns = base_turns + {31'd0, view.turn};

  // FLOW STATE
  assign state.epoch = epoch;
  assign state.fin_reverse = image.state.fin_reverse | (fin & view.reverse_packet);
  assign state.fin_forward = image.state.fin_forward | (fin & ~view.reverse_packet);
  assign state.last_dir = view.reverse_packet;
  assign state.reverse_seen = image.state.reverse_seen | view.reverse_packet;
  assign state.first_dir = image.state.first_dir;

  assign close = state.fin_forward & state.fin_reverse;
  assign state_changed = state != image.state;

  // ENTRY TO WRITE
  // A displaced or evicted occupant passes unchanged.
  assign write_forward = ~pass & ~view.reverse_packet;
  assign write_reverse = ~pass & view.reverse_packet;

  always_comb begin
    flow = image;
    if (~pass) begin
      flow.state = state;
    end
    if (write_forward) begin
      flow.forward = result;
    end
    if (write_reverse) begin
      flow.reverse = result;
    end
  end

endmodule
