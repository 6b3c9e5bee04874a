// Reference arithmetic and scoreboard for the fulvetta_fpe testbench.
package fpe_tb_pkg;

  // CONSTANTS

  localparam logic [31:0] POLY_WAY0 = 32'hEDB8_8320;
  localparam logic [31:0] POLY_WAY1 = 32'h82F6_3B78;
  localparam logic [31:0] SEED_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_BASE = 32'h4650_0100;

  localparam int REASON_CLOSE = 0;
  localparam int REASON_IDLE = 1;
  localparam int REASON_EVICT = 2;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SEED0 = 8'h02;
  localparam logic [7:0] ADDRESS_SEED1 = 8'h03;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_DESC_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_RECORD_COUNT = 8'h11;
  localparam logic [7:0] ADDRESS_FLOW_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_CLOSE_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_IDLE_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_EVICT_COUNT = 8'h15;
  localparam logic [7:0] ADDRESS_DISPLACE_COUNT = 8'h16;
  localparam logic [7:0] ADDRESS_PARK_COUNT = 8'h17;
  localparam logic [7:0] ADDRESS_RETRY_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_STASH_LEVEL = 8'h19;

  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_RESERVED = 2'd3;

  typedef logic [191:0] descriptor_t;
  typedef logic [103:0] flow_key_t;
  typedef logic [255:0] record_t;

  // RANDOM NUMBERS

  // A generator of our own keeps every run repeatable whatever the simulator
  // does with $urandom.
  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FLOW KEY, HASH AND RECORD ARITHMETIC

  // Loop bounds are variables, and the functions are class methods, so that
  // the simulator compiles each once instead of unrolling it at every call.
  int key_bytes = 13;
  int byte_bits = 8;
  int port_bits = 32;
  int length_top = 39;

  class Arith;

    static function logic [7:0] crc_index(flow_key_t key, logic [31:0] seed, logic [31:0] poly);
      logic [31:0] crc;
      crc = seed;
      for (int k = 0; k < key_bytes; k++) begin
        crc = crc ^ {24'd0, key[8*k +: 8]};
        for (int step = 0; step < byte_bits; step++) begin
          if (crc[0]) begin
            crc = (crc >> 1) ^ poly;
          end else begin
            crc = crc >> 1;
          end
        end
      end
      return crc[7:0];
    endfunction

    static function logic [15:0] index_pair(flow_key_t key, logic [31:0] seed0, logic [31:0] seed1);
      return {crc_index(key, seed1, POLY_WAY1), crc_index(key, seed0, POLY_WAY0)};
    endfunction

    static function void canonical(input descriptor_t descriptor, output flow_key_t key, output logic direction);
      logic [47:0] source;
      logic [47:0] destination;
      source = {descriptor[31:0], descriptor[79:64]};
      destination = {descriptor[63:32], descriptor[95:80]};
      if (source <= destination) begin
        direction = 1'b0;
        key = {descriptor[103:96], descriptor[95:80], descriptor[79:64], descriptor[63:32], descriptor[31:0]};
      end else begin
        direction = 1'b1;
        key = {descriptor[103:96], descriptor[79:64], descriptor[95:80], descriptor[31:0], descriptor[63:32]};
      end
    endfunction

    static function flow_key_t descriptor_key(descriptor_t descriptor);
      flow_key_t key;
      logic direction;
      canonical(descriptor, key, direction);
      return key;
    endfunction

    static function logic descriptor_direction(descriptor_t descriptor);
      flow_key_t key;
      logic direction;
      canonical(descriptor, key, direction);
      return direction;
    endfunction

    // Descriptor of a flow key sent in canonical direction 0 (low to high) or 1.
    static function descriptor_t key_descriptor(flow_key_t key, logic direction, logic [15:0] length,
                                                   logic [47:0] stamp, logic [7:0] flags);
      descriptor_t descriptor;
      descriptor = '0;
      if (!direction) begin
        descriptor[31:0] = key[31:0];
        descriptor[63:32] = key[63:32];
        descriptor[79:64] = key[79:64];
        descriptor[95:80] = key[95:80];
      end else begin
        descriptor[31:0] = key[63:32];
        descriptor[63:32] = key[31:0];
        descriptor[79:64] = key[95:80];
        descriptor[95:80] = key[79:64];
      end
      descriptor[103:96] = key[103:96];
      descriptor[119:104] = length;
      descriptor[167:120] = stamp;
      descriptor[175:168] = flags;
      descriptor[191:176] = 16'hA5C3;
      return descriptor;
    endfunction

    // Flips port bits of base so that it hashes to the pair. The pair is affine
    // in the key bits and a bit's effect does not depend on the seed, so a
    // linear solve over GF(2) finds the flips.
    static function flow_key_t solve_key(flow_key_t base, logic [7:0] h0, logic [7:0] h1,
                                            logic [31:0] seed0, logic [31:0] seed1);
      logic [15:0] start;
      logic [15:0] want;
      logic [15:0] effect;
      logic [31:0] mask;
      logic [31:0] flips;
      logic [15:0] basis_effect [16];
      logic [31:0] basis_mask [16];
      bit basis_used [16];
      for (int pivot = 0; pivot < 16; pivot++) begin
        basis_used[pivot] = 0;
        basis_effect[pivot] = '0;
        basis_mask[pivot] = '0;
      end
      start = index_pair(base, seed0, seed1);
      want = start ^ {h1, h0};
      for (int bit_number = 0; bit_number < port_bits; bit_number++) begin
        flow_key_t probe;
        probe = base;
        probe[64 + bit_number] = ~probe[64 + bit_number];
        effect = index_pair(probe, seed0, seed1) ^ start;
        mask = 32'd1 << bit_number;
        for (int pivot = 15; pivot >= 0; pivot--) begin
          if (effect[pivot] && basis_used[pivot]) begin
            effect = effect ^ basis_effect[pivot];
            mask = mask ^ basis_mask[pivot];
          end
        end
        for (int pivot = 15; pivot >= 0; pivot--) begin
          if (effect[pivot]) begin
            basis_used[pivot] = 1;
            basis_effect[pivot] = effect;
            basis_mask[pivot] = mask;
            break;
          end
        end
      end
      flips = '0;
      for (int pivot = 15; pivot >= 0; pivot--) begin
        if (want[pivot] && basis_used[pivot]) begin
          want = want ^ basis_effect[pivot];
          flips = flips ^ basis_mask[pivot];
        end
      end
      base[95:64] = base[95:64] ^ flips;
      return base;
    endfunction

    static function string key_text(flow_key_t key);
      return $sformatf("%026h", key);
    endfunction


    static function logic [47:0] lag(logic [47:0] later, logic [47:0] earlier);
      logic [47:0] difference;
      difference = later - earlier;
      if (difference[47]) begin
        return '0;
      end
      return difference;
    endfunction

    static function int bit_length(logic [39:0] value);
      for (int position = length_top; position >= 0; position--) begin
        if (value[position]) begin
          return position + 1;
        end
      end
      return 0;
    endfunction

    static function logic [27:0] saturate28(logic [47:0] value);
      if (value > 48'h0FFF_FFFF) begin
        return 28'hFFF_FFFF;
      end
      return value[27:0];
    endfunction

    static function logic [15:0] saturate16(logic [32:0] value);
      if (value > 33'h0_0000_FFFF) begin
        return 16'hFFFF;
      end
      return value[15:0];
    endfunction

    static function bit closes_side(descriptor_t descriptor);
      return descriptor[103:96] == 8'd6 && (descriptor[168] || descriptor[170]);
    endfunction
  endclass

  function automatic logic [7:0] crc_index(flow_key_t key, logic [31:0] seed, logic [31:0] poly);
    return Arith::crc_index(key, seed, poly);
  endfunction

  function automatic logic [15:0] index_pair(flow_key_t key, logic [31:0] seed0, logic [31:0] seed1);
    return Arith::index_pair(key, seed0, seed1);
  endfunction

  function automatic void canonical(input descriptor_t descriptor, output flow_key_t key, output logic direction);
    Arith::canonical(descriptor, key, direction);
  endfunction

  function automatic flow_key_t descriptor_key(descriptor_t descriptor);
    return Arith::descriptor_key(descriptor);
  endfunction

  function automatic logic descriptor_direction(descriptor_t descriptor);
    return Arith::descriptor_direction(descriptor);
  endfunction

  function automatic descriptor_t key_descriptor(flow_key_t key, logic direction, logic [15:0] length,
                                                 logic [47:0] stamp, logic [7:0] flags);
    return Arith::key_descriptor(key, direction, length, stamp, flags);
  endfunction

  function automatic flow_key_t solve_key(flow_key_t base, logic [7:0] h0, logic [7:0] h1,
                                          logic [31:0] seed0, logic [31:0] seed1);
    return Arith::solve_key(base, h0, h1, seed0, seed1);
  endfunction

  function automatic string key_text(flow_key_t key);
    return $sformatf("%026h", key);
  endfunction

  function automatic logic [47:0] lag(logic [47:0] later, logic [47:0] earlier);
    return Arith::lag(later, earlier);
  endfunction

  function automatic int bit_length(logic [39:0] value);
    return Arith::bit_length(value);
  endfunction

  function automatic logic [27:0] saturate28(logic [47:0] value);
    return Arith::saturate28(value);
  endfunction

  function automatic logic [15:0] saturate16(logic [32:0] value);
    return Arith::saturate16(value);
  endfunction

  function automatic bit closes_side(descriptor_t descriptor);
    return Arith::closes_side(descriptor);
  endfunction

  // Serial processing of one flow, as the specification defines it.
  class FlowState;
    flow_key_t key;
    logic first_dir;
    bit started;
    bit seen [2];
    logic [31:0] packets [2];
    logic [39:0] bytes [2];
    logic [47:0] first_ts [2];
    logic [47:0] last_ts [2];
    logic [47:0] max_turn_lag [2];
    logic [31:0] turns [2];
    bit closed [2];
    int last_side;
    logic [47:0] last_stamp;

    function new(flow_key_t flow_key);
      key = flow_key;
      first_dir = 0;
      started = 0;
      last_side = -1;
      last_stamp = '0;
      for (int side = 0; side < 2; side++) begin
        seen[side] = 0;
        packets[side] = '0;
        bytes[side] = '0;
        first_ts[side] = '0;
        last_ts[side] = '0;
        max_turn_lag[side] = '0;
        turns[side] = '0;
        closed[side] = 0;
      end
    endfunction

    // Returns 1 when the packet leaves both directions closed.
    function bit update(descriptor_t descriptor);
      logic direction;
      int side;
      logic [47:0] stamp;
      logic [47:0] turn_lag;
      direction = descriptor_direction(descriptor);
      stamp = descriptor[167:120];
      if (!started) begin
        started = 1;
        first_dir = direction;
      end
      side = (direction == first_dir) ? 0 : 1;
      if (!seen[side]) begin
        seen[side] = 1;
        first_ts[side] = stamp;
      end
      if (last_side >= 0 && last_side != side) begin
        turns[side] = turns[side] + 1;
        turn_lag = lag(stamp, last_ts[1 - side]);
        if (turn_lag > max_turn_lag[side]) begin
          max_turn_lag[side] = turn_lag;
        end
      end
      packets[side] = packets[side] + 1;
      bytes[side] = bytes[side] + 40'(descriptor[119:104]);
      last_ts[side] = stamp;
      last_side = side;
      last_stamp = stamp;
      if (closes_side(descriptor)) begin
        closed[side] = 1;
      end
      return closed[0] && closed[1];
    endfunction

    function record_t merged(int reason);
      record_t value;
      logic [31:0] reverse_packets;
      logic [39:0] reverse_bytes;
      logic [47:0] largest_lag;
      logic [47:0] response;
      int byte_ratio;
      int packet_ratio;
      reverse_packets = seen[1] ? packets[1] : '0;
      reverse_bytes = seen[1] ? bytes[1] : '0;
      byte_ratio = bit_length(bytes[0]) - bit_length(reverse_bytes);
      packet_ratio = bit_length({8'd0, packets[0]}) - bit_length({8'd0, reverse_packets});
      largest_lag = max_turn_lag[0];
      if (seen[1] && max_turn_lag[1] > largest_lag) begin
        largest_lag = max_turn_lag[1];
      end
      response = seen[1] ? lag(first_ts[1], first_ts[0]) : '0;
      value = '0;
      value[103:0] = key;
      value[104] = first_dir;
      value[105] = seen[1];
      value[107:106] = 2'(reason);
      value[115:108] = 8'(byte_ratio);
      value[123:116] = 8'(packet_ratio);
      value[139:124] = saturate16({1'b0, packets[0]});
      value[155:140] = saturate16({1'b0, reverse_packets});
      value[171:156] = saturate16({1'b0, turns[0]} + {1'b0, (seen[1] ? turns[1] : 32'd0)});
      value[199:172] = saturate28(response);
      value[227:200] = saturate28(largest_lag);
      value[255:228] = saturate28(lag(last_stamp, first_ts[0]));
      return value;
    endfunction
  endclass

  function automatic string record_text(record_t value);
    return $sformatf("key=%026h dir=%0d rev=%0d reason=%0d bratio=%0d pratio=%0d fwd=%0d rev=%0d turns=%0d resp=%0d maxlag=%0d dur=%0d",
                     value[103:0], value[104], value[105], value[107:106], $signed(value[115:108]),
                     $signed(value[123:116]), value[139:124], value[155:140], value[171:156],
                     value[199:172], value[227:200], value[255:228]);
  endfunction

  // SCOREBOARD

  typedef struct {
    descriptor_t descriptor;
    longint cycle;
    int serial;
  } pending_t;

  class PendingFlow;
    pending_t items [$];
  endclass

  // Result of matching one record against the pending descriptors.
  typedef struct {
    bit ok;
    int taken;
    int left;
    longint last_cycle;
    int last_serial;
    longint next_cycle;       // first descriptor of the key left pending, or -1
    string message;
  } match_t;

  class Scoreboard;
    PendingFlow flows [string];
    int pending_total;
    int accepted;
    int serial;
    int records;
    int reason_count [4];

    function new();
      pending_total = 0;
      accepted = 0;
      serial = 0;
      records = 0;
      for (int reason = 0; reason < 4; reason++) begin
        reason_count[reason] = 0;
      end
    endfunction

    // A core reset drops every flow and restarts the counters.
    function void clear();
      flows.delete();
      pending_total = 0;
      accepted = 0;
      records = 0;
      for (int reason = 0; reason < 4; reason++) begin
        reason_count[reason] = 0;
      end
    endfunction

    function void accept(descriptor_t descriptor, longint cycle);
      string name;
      pending_t item;
      name = key_text(descriptor_key(descriptor));
      if (!flows.exists(name)) begin
        flows[name] = new();
      end
      item.descriptor = descriptor;
      item.cycle = cycle;
      item.serial = serial;
      flows[name].items.push_back(item);
      serial++;
      accepted++;
      pending_total++;
    endfunction

    function int pending_of(flow_key_t key);
      string name;
      name = key_text(key);
      if (!flows.exists(name)) begin
        return 0;
      end
      return flows[name].items.size();
    endfunction

    // Keys with descriptors in no record yet.
    function int live_keys();
      int count;
      count = 0;
      foreach (flows[name]) begin
        if (flows[name].items.size() > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    // Whether the record equals a run that starts after the first of the key's
    // pending descriptors, so that it belongs to a newer flow of the key.
    // Used only to name a record that overtook an older one.
    function bit newer_run(string name, record_t value);
      for (int start = 1; start < flows[name].items.size(); start++) begin
        FlowState flow;
        flow = new(value[103:0]);
        for (int position = start; position < flows[name].items.size(); position++) begin
          bit closed;
          closed = flow.update(flows[name].items[position].descriptor);
          if (flow.merged(int'(value[107:106])) === value) begin
            return 1;
          end
          if (closed) begin
            break;
          end
        end
      end
      return 0;
    endfunction

    // Takes the run of the key's pending descriptors whose packet counts match
    // the record, and compares every field with serial processing of the run.
    function match_t take(record_t value);
      match_t result;
      string name;
      FlowState flow;
      bit closed;
      int count;
      int reason;
      record_t expected;
      bit overtaking;
      result.ok = 0;
      result.taken = 0;
      result.left = 0;
      result.last_cycle = 0;
      result.last_serial = -1;
      result.next_cycle = -1;
      result.message = "";
      reason = int'(value[107:106]);
      name = key_text(value[103:0]);
      if (reason == 3) begin
        result.message = "reserved reason code";
        return result;
      end
      if (!flows.exists(name) || flows[name].items.size() == 0) begin
        result.message = "no pending descriptor has this key";
        return result;
      end
      flow = new(value[103:0]);
      closed = 0;
      count = 0;
      foreach (flows[name].items[position]) begin
        closed = flow.update(flows[name].items[position].descriptor);
        count++;
        if (saturate16({1'b0, flow.packets[0]}) == value[139:124] &&
            saturate16({1'b0, (flow.seen[1] ? flow.packets[1] : 32'd0)}) == value[155:140]) begin
          break;
        end
        if (closed) begin
          break;
        end
      end
      expected = flow.merged(reason);
      overtaking = expected !== value && newer_run(name, value);
      result.taken = count;
      result.last_cycle = flows[name].items[count - 1].cycle;
      result.last_serial = flows[name].items[count - 1].serial;
      for (int step = 0; step < count; step++) begin
        void'(flows[name].items.pop_front());
      end
      pending_total -= count;
      result.left = flows[name].items.size();
      if (result.left > 0) begin
        result.next_cycle = flows[name].items[0].cycle;
      end
      records++;
      reason_count[reason]++;
      if (overtaking) begin
        result.message = $sformatf("record of a newer flow of the key left before an older record of the key\n  received %s",
                                   record_text(value));
        return result;
      end
      if (closed && reason != REASON_CLOSE) begin
        result.message = $sformatf("run of %0d packets closes but the reason is %0d", count, reason);
        return result;
      end
      if (!closed && reason == REASON_CLOSE) begin
        result.message = $sformatf("close record of %0d packets does not end at a closing packet", count);
        return result;
      end
      if (expected !== value) begin
        result.message = $sformatf("fields differ\n  expected %s\n  received %s", record_text(expected), record_text(value));
        return result;
      end
      result.ok = 1;
      return result;
    endfunction
  endclass

endpackage
