// Merged-record arithmetic for a flow handed over by the table.
module fpe_join (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         handoff_valid,
  input  logic [1:0]   handoff_reason,
  input  logic [103:0] handoff_key,
  input  logic         handoff_first_dir,
  input  logic         handoff_reverse_seen,
  input  logic         handoff_last_dir,
  input  logic [255:0] handoff_forward,
  input  logic [255:0] handoff_reverse,
  output logic         join_valid,
  output logic [255:0] join_record
);

  localparam logic [15:0] SATURATED16 = 16'hffff;
  localparam logic [27:0] SATURATED28 = 28'hfff_ffff;

  // Bit length, 0 for 0.
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [27:0] saturate(input logic [47:0] value);
    return |value[47:28] ? SATURATED28 : value[27:0];
  endfunction

  // DIRECTION FIELDS
  // An unseen reverse record holds stale data, so its fields are forced to 0.
  logic [31:0] forward_packets;
  logic [39:0] forward_bytes;
  logic [47:0] forward_first;
  logic [47:0] forward_last;
  logic [47:0] forward_turn_lag;
  logic [31:0] forward_turns;
  logic [31:0] reverse_packets;
  logic [39:0] reverse_bytes;
  logic [47:0] reverse_first;
  logic [47:0] reverse_last;
  logic [47:0] reverse_turn_lag;
  logic [31:0] reverse_turns;

  assign forward_packets = handoff_forward[31:0];
  assign forward_bytes = handoff_forward[71:32];
  assign forward_first = handoff_forward[119:72];
  assign forward_last = handoff_forward[167:120];
  assign forward_turn_lag = handoff_forward[215:168];
  assign forward_turns = handoff_forward[247:216];

  assign reverse_packets = handoff_reverse_seen ? handoff_reverse[31:0] : 32'd0;
  assign reverse_bytes = handoff_reverse_seen ? handoff_reverse[71:32] : 40'd0;
  assign reverse_first = handoff_reverse[119:72];
  assign reverse_last = handoff_reverse[167:120];
  assign reverse_turn_lag = handoff_reverse_seen ? handoff_reverse[215:168] : 48'd0;
  assign reverse_turns = handoff_reverse_seen ? handoff_reverse[247:216] : 32'd0;

  // FIRST STAGE
  // Sweeper hand-offs come straight from the memories' read data, so this
  // stage holds only selections, saturations and bit lengths. The adds and
  // subtractions follow the register.
  logic        turn_high;
  logic [47:0] last_stamp;

  assign turn_high = |forward_turns[31:16] | |reverse_turns[31:16];
  assign last_stamp = handoff_last_dir ? reverse_last : forward_last;

  // REGISTER
  logic         gated_clk;
  logic [103:0] key;
  logic         first_dir;
  logic         reverse_seen;
  logic [1:0]   reason;
  logic [5:0]   forward_bytes_length;
  logic [5:0]   reverse_bytes_length;
  logic [5:0]   forward_packets_length;
  logic [5:0]   reverse_packets_length;
  logic [15:0]  forward_packets_saturated;
  logic [15:0]  reverse_packets_saturated;
  logic [15:0]  forward_turns_low;
  logic [15:0]  reverse_turns_low;
  logic         turn_saturated;
  logic [47:0]  first_stamp;
  logic [47:0]  reverse_first_stamp;
  logic [47:0]  final_stamp;
  logic [27:0]  forward_turn_lag_saturated;
  logic [27:0]  reverse_turn_lag_saturated;

  // The gate opens for a hand-off and for the cycle after it, when the valid
  // bit clears, so the data registers need no load enable.
  fpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (handoff_valid | join_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= handoff_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    key <= handoff_key;
    first_dir <= handoff_first_dir;
    reverse_seen <= handoff_reverse_seen;
    reason <= handoff_reason;
    forward_bytes_length <= bit_length(forward_bytes);
    reverse_bytes_length <= bit_length(reverse_bytes);
    forward_packets_length <= bit_length({8'd0, forward_packets});
    reverse_packets_length <= bit_length({8'd0, reverse_packets});
    forward_packets_saturated <= |forward_packets[31:16] ? SATURATED16 : forward_packets[15:0];
    reverse_packets_saturated <= |reverse_packets[31:16] ? SATURATED16 : reverse_packets[15:0];
    forward_turns_low <= forward_turns[15:0];
    reverse_turns_low <= reverse_turns[15:0];
    turn_saturated <= turn_high;
    first_stamp <= forward_first;
    reverse_first_stamp <= reverse_first;
    final_stamp <= last_stamp;
    forward_turn_lag_saturated <= saturate(forward_turn_lag);
    reverse_turn_lag_saturated <= saturate(reverse_turn_lag);
  end

  // SECOND STAGE
  // Differences are signed modulo 2^48 and clamped at zero.
  logic [16:0] turn_sum;
  logic [47:0] response_difference;
  logic [47:0] duration_difference;
  logic [7:0]  byte_ratio;
  logic [7:0]  packet_ratio;
  logic [15:0] turn_count;
  logic [27:0] response_lag;
  logic [27:0] max_turn_lag;
  logic [27:0] duration;

  assign turn_sum = {1'b0, forward_turns_low} + {1'b0, reverse_turns_low};
  assign response_difference = reverse_first_stamp - first_stamp;
  assign duration_difference = final_stamp - first_stamp;

  assign byte_ratio = {2'b00, forward_bytes_length} - {2'b00, reverse_bytes_length};
  assign packet_ratio = {2'b00, forward_packets_length} - {2'b00, reverse_packets_length};
  assign turn_count = turn_saturated | turn_sum[16] ? SATURATED16 : turn_sum[15:0];
  assign response_lag = reverse_seen & ~response_difference[47] ? saturate(response_difference) : 28'd0;
  assign max_turn_lag = forward_turn_lag_saturated > reverse_turn_lag_saturated ? forward_turn_lag_saturated : reverse_turn_lag_saturated;
  assign duration = duration_difference[47] ? 28'd0 : saturate(duration_difference);

  assign join_record = {duration, max_turn_lag, response_lag, turn_count, reverse_packets_saturated, forward_packets_saturated, packet_ratio, byte_ratio, reason, reverse_seen, first_dir, key};

endmodule
