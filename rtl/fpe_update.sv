// Record read-modify-write of one packet on its flow entry.
module fpe_update
  import fpe_pkg::*;
(
  input  flow_entry_t image,
  input  logic        direction,
  input  logic [15:0] length,
  input  logic [47:0] timestamp,
  input  logic        fin,
  input  logic [9:0]  epoch,
  output flow_entry_t updated,
  output logic        reverse_packet,
  output logic        close,
  output logic        state_changed
);

  record_t     current;
  record_t     result;
  logic [47:0] other_last;
  logic        seen;
  logic        turn;
  logic [31:0] base_packets;
  logic [39:0] base_bytes;
  logic [47:0] base_max;
  logic [31:0] base_turns;
  logic [47:0] lag;
  logic [47:0] excess;
  logic        take_lag;
  flow_state_t state;

  // DIRECTION OF THE PACKET IN ITS FLOW
  assign reverse_packet = direction ^ image.state.first_dir;
  assign current = reverse_packet ? image.reverse : image.forward;
  assign other_last = reverse_packet ? image.forward.last_ts : image.reverse.last_ts;
  assign seen = ~reverse_packet | image.state.reverse_seen;
  assign turn = image.state.last_dir ^ reverse_packet;

  // BASE OF THIS DIRECTION
  // A direction not seen yet starts from zero, whatever its memory word holds.
  assign base_packets = seen ? current.packets : 32'd0;
  assign base_bytes = seen ? current.bytes : 40'd0;
  assign base_max = seen ? current.max_turn_lag : 48'd0;
  assign base_turns = seen ? current.turns : 32'd0;

  // TURN LAG
  // Both differences are taken at once so that the maximum does not wait for
  // the lag. Lags and maxima are below 2^47, so bit 47 of the second
  // difference is the sign of lag minus maximum.
  assign lag = timestamp - other_last;
  assign excess = timestamp - other_last - base_max;
  assign take_lag = turn & ~lag[47] & ~excess[47];

  // RECORD
  assign result.packets = base_packets + 32'd1;
  assign result.bytes = base_bytes + {24'd0, length};
  assign result.first_ts = seen ? current.first_ts : timestamp;
  assign result.last_ts = timestamp;
  assign result.max_turn_lag = take_lag ? lag : base_max;
  assign result.turns = base_turns + {31'd0, turn};

  // FLOW STATE
  assign state.epoch = epoch;
  assign state.fin_reverse = image.state.fin_reverse | (fin & reverse_packet);
  assign state.fin_forward = image.state.fin_forward | (fin & ~reverse_packet);
  assign state.last_dir = reverse_packet;
  assign state.reverse_seen = image.state.reverse_seen | reverse_packet;
  assign state.first_dir = image.state.first_dir;

  assign close = state.fin_forward & state.fin_reverse;
  assign state_changed = state != image.state;

  // UPDATED ENTRY
  always_comb begin
    updated = image;
    updated.state = state;
    if (reverse_packet) begin
      updated.reverse = result;
    end else begin
      updated.forward = result;
    end
  end

endmodule
