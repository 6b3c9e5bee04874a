// Merged-record arithmetic for a flow handed over by the table.
module fpe_join (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         handoff_valid,
  input  logic         handoff_window,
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

  // INPUT REGISTER
  // Hand-offs of the sweeper come straight from the memories' read data, so
  // they are registered before any arithmetic. Only the stamp of the flow's
  // last packet is selected on the way in.
  logic         gated_clk;
  logic         input_valid;
  logic [103:0] input_key;
  logic         input_first_dir;
  logic         input_reverse_seen;
  logic [1:0]   input_reason;
  logic [247:0] input_forward;
  logic [247:0] input_reverse;
  logic [47:0]  input_last;

  // The gate opens in every cycle in which a hand-off can happen and for the
  // two cycles after one, when the valid bits clear. The idle decisions come
  // late in their cycle from the memories' read data, so the gate follows the
  // hand-off windows, which are known from flops. Data loaded without a
  // hand-off travels with a clear valid bit.
  fpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (handoff_window | input_valid | join_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      join_valid <= 1'b0;
    end else begin
      input_valid <= handoff_valid;
      join_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_key <= handoff_key;
    input_first_dir <= handoff_first_dir;
    input_reverse_seen <= handoff_reverse_seen;
    input_reason <= handoff_reason;
    input_forward <= handoff_forward[247:0];
    input_reverse <= handoff_reverse[247:0];
    input_last <= handoff_last_dir ? handoff_reverse[167:120] : handoff_forward[167:120];
  end

  // DIRECTION FIELDS
  // An unseen reverse record holds stale data, so its fields are forced to 0.
  logic [31:0] forward_packets;
  logic [39:0] forward_bytes;
  logic [47:0] forward_first;
  logic [47:0] forward_turn_lag;
  logic [31:0] forward_turns;
  logic [31:0] reverse_packets;
  logic [39:0] reverse_bytes;
  logic [47:0] reverse_first;
  logic [47:0] reverse_turn_lag;
  logic [31:0] reverse_turns;

  assign forward_packets = input_forward[31:0];
  assign forward_bytes = input_forward[71:32];
  assign forward_first = input_forward[119:72];
  assign forward_turn_lag = input_forward[215:168];
  assign forward_turns = input_forward[247:216];

  assign reverse_packets = input_reverse_seen ? input_reverse[31:0] : 32'd0;
  assign reverse_bytes = input_reverse_seen ? input_reverse[71:32] : 40'd0;
  assign reverse_first = input_reverse[119:72];
  assign reverse_turn_lag = input_reverse_seen ? input_reverse[215:168] : 48'd0;
  assign reverse_turns = input_reverse_seen ? input_reverse[247:216] : 32'd0;

  // FIELDS
  // Differences are signed modulo 2^48 and clamped at zero.
  logic [5:0]  forward_bytes_length;
  logic [5:0]  reverse_bytes_length;
  logic [5:0]  forward_packets_length;
  logic [5:0]  reverse_packets_length;
  logic [15:0] forward_packets_saturated;
  logic [15:0] reverse_packets_saturated;
  logic        turn_high;
  logic [16:0] turn_sum;
  logic [47:0] response_difference;
  logic [47:0] duration_difference;
  logic [27:0] forward_turn_lag_saturated;
  logic [27:0] reverse_turn_lag_saturated;
  logic [7:0]  byte_ratio;
  logic [7:0]  packet_ratio;
  logic [15:0] turn_count;
  logic [27:0] response_lag;
  logic [27:0] max_turn_lag;
  logic [27:0] duration;

  assign forward_bytes_length = bit_length(forward_bytes);
  assign reverse_bytes_length = bit_length(reverse_bytes);
  assign forward_packets_length = bit_length({8'd0, forward_packets});
  assign reverse_packets_length = bit_length({8'd0, reverse_packets});
  assign forward_packets_saturated = |forward_packets[31:16] ? SATURATED16 : forward_packets[15:0];
  assign reverse_packets_saturated = |reverse_packets[31:16] ? SATURATED16 : reverse_packets[15:0];

  assign turn_high = |forward_turns[31:16] | |reverse_turns[31:16];
  assign turn_sum = {1'b0, forward_turns[15:0]} + {1'b0, reverse_turns[15:0]};
  assign response_difference = reverse_first - forward_first;
  assign duration_difference = input_last - forward_first;
  assign forward_turn_lag_saturated = saturate(forward_turn_lag);
  assign reverse_turn_lag_saturated = saturate(reverse_turn_lag);

  assign byte_ratio = {2'b00, forward_bytes_length} - {2'b00, reverse_bytes_length};
  assign packet_ratio = {2'b00, forward_packets_length} - {2'b00, reverse_packets_length};
  assign turn_count = turn_high | turn_sum[16] ? SATURATED16 : turn_sum[15:0];
  assign response_lag = input_reverse_seen & ~response_difference[47] ? saturate(response_difference) : 28'd0;
  assign max_turn_lag = forward_turn_lag_saturated > reverse_turn_lag_saturated ? forward_turn_lag_saturated : reverse_turn_lag_saturated;
  assign duration = duration_difference[47] ? 28'd0 : saturate(duration_difference);

  // RECORD REGISTER
  // The queue memory takes its write data from here.
  always_ff @(posedge gated_clk) begin
    join_record <= {duration, max_turn_lag, response_lag, turn_count, reverse_packets_saturated, forward_packets_saturated, packet_ratio, byte_ratio, input_reason, input_reverse_seen, input_first_dir, input_key};
  end

endmodule
