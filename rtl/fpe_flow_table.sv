// Flow table core: lookup pipeline, memories, stash, insert engine and sweeper.
module fpe_flow_table
  import fpe_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         slot_phase,
  // packets from ingress
  input  logic         pkt_valid,
  input  logic [191:0] pkt_data,
  // configuration
  input  logic [31:0]  seed0,
  input  logic [31:0]  seed1,
  input  logic [7:0]   timeout,
  input  logic         age_enable,
  input  logic         space_ok,
  output logic         table_ready,
  // hand-off to join
  output logic         handoff_valid,
  output logic         handoff_window,
  output logic [1:0]   handoff_reason,
  output logic [103:0] handoff_key,
  output logic         handoff_first_dir,
  output logic         handoff_reverse_seen,
  output logic         handoff_last_dir,
  output logic [255:0] handoff_forward,
  output logic [255:0] handoff_reverse,
  // event counts
  output logic         count_flow_created,
  output logic         count_close,
  output logic         count_idle,
  output logic         count_evict,
  output logic         count_displace,
  output logic         count_park,
  output logic         count_retry,
  output logic [5:0]   stash_level
);

  // CLEAR, EPOCH AND VALIDS
  logic                   clearing;
  logic [7:0]             clear_index;
  logic [9:0]             epoch;
  logic [6:1]             stage_valid;
  logic                   a_slot;

  // FRONT
  logic                   front_clock;
  logic                   front_enable;
  logic [103:0]           canon_key;
  logic                   canon_direction;
  logic [15:0]            canon_length;
  logic [47:0]            canon_timestamp;
  logic                   canon_fin;
  logic [103:0]           key2;
  logic                   direction2;
  logic [15:0]            length2;
  logic [47:0]            timestamp2;
  logic                   fin2;
  logic [7:0]             hash_index0;
  logic [7:0]             hash_index1;
  logic [103:0]           key3;
  logic                   direction3;
  logic [15:0]            length3;
  logic [47:0]            timestamp3;
  logic                   fin3;

  // LOOKUP AND UPDATE
  logic                   lookup_clock;
  logic                   lookup_enable;
  logic [103:0]           key4;
  logic                   direction4;
  logic [15:0]            length4;
  logic [47:0]            timestamp4;
  logic                   fin4;
  table_op_t              op4;
  location_t              location4;
  flow_entry_t            image4;
  packet_view_t           view4;
  logic [103:0]           key5;
  logic                   direction5;
  logic [15:0]            length5;
  logic [47:0]            timestamp5;
  logic                   fin5;
  flow_entry_t            image5;
  packet_view_t           view5;
  logic                   pass5;
  flow_entry_t            flow5;
  logic                   close5;
  logic                   state_changed5;
  logic [103:0]           key6;
  logic                   direction6;
  logic [15:0]            length6;
  logic [47:0]            timestamp6;
  logic                   fin6;
  flow_entry_t            flow6;
  logic                   record_reverse6;
  flow_entry_t            written6;
  logic                   create6;
  record_t                record6;

  // TAGS
  logic [7:0]             index0_4;
  logic [7:0]             index1_4;
  logic [STASH_DEPTH-1:0] stash4;
  logic [STASH_DEPTH-1:0] stash4_next;
  logic                   carry4;
  table_op_t              op5;
  location_t              location5;
  logic [7:0]             index0_6;
  logic [7:0]             index1_6;
  table_op_t              op6;
  location_t              location6;
  logic                   tag_match4;
  logic                   way_in_flight;
  logic                   slot_in_flight;
  logic                   engine_candidate3;
  logic                   engine_target5;
  logic                   carry_target5;

  // STASH
  logic [STASH_DEPTH-1:0] stash_match;
  logic [STASH_DEPTH-1:0] stash_read_select;
  flow_entry_t            stash_entry;
  logic [STASH_DEPTH-1:0] stash_write_select;
  flow_entry_t            stash_write_entry;
  logic [STASH_DEPTH-1:0] stash_clear_select;
  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_free;
  logic                   stash_full;
  logic [5:0]             stash_count;
  logic [STASH_DEPTH-1:0] pipe_stash_write;
  logic [STASH_DEPTH-1:0] pipe_stash_close;
  logic [STASH_DEPTH-1:0] created6;
  logic                   stash_full4;
  logic [4:0]             stash_slot4;

  // INSERT ENGINE
  logic                   carry_hit3;
  flow_entry_t            carry;
  logic                   carry_valid;
  logic                   engine_read;
  logic                   engine_write;
  logic                   engine_target_valid;
  logic                   engine_target_way;
  logic [7:0]             engine_target_index;
  logic                   park;
  logic                   engine_handoff;
  logic                   engine_evict_window;
  logic                   engine_park_window;
  logic                   engine_idle4;
  logic                   engine_can_take;
  logic                   return_active;
  logic                   return_done;
  logic                   return_write;
  logic                   return_close;
  logic                   return_hold;
  logic [4:0]             return_slot;
  location_t              return_location;
  logic [STASH_DEPTH-1:0] returned_slot;

  // SWEEPER
  logic                   sweep_way;
  logic [7:0]             sweep_index;
  logic                   sweep_read;
  logic                   sweep_invalidate;
  logic                   sweep_pending_request;
  logic                   sweep_pending;
  logic                   sweep_pending_way;
  logic [7:0]             sweep_pending_index;
  logic                   sweep_own;
  logic [STASH_DEPTH-1:0] sweep_stash_select;
  logic [STASH_DEPTH-1:0] sweep_stash_select_next;
  logic [STASH_DEPTH-1:0] sweep_stash_clear;
  logic                   sweep_take;
  logic                   sweep_handoff_way;
  logic                   sweep_handoff_stash;
  logic                   sweep_way_window;
  logic                   sweep_stash_window;

  // MEMORIES
  logic [1:0]             pipe_way_busy;
  logic [1:0]             engine_way_free;
  logic [5:0]             chip_enable;
  logic [5:0]             write_enable;
  logic [7:0]             address [6];
  logic [1:0]             key_source [2];
  logic [1:0]             record_source [2];
  logic [127:0]           key_write [2];
  logic [255:0]           forward_write [2];
  logic [255:0]           reverse_write [2];
  logic [127:0]           key_read [2];
  logic [255:0]           forward_read [2];
  logic [255:0]           reverse_read [2];
  logic                   pipe_write5;

  // HAND-OFF
  flow_entry_t            handoff_entry;
  flow_entry_t            swept_entry;
  logic                   pipe_handoff;

  function automatic logic [4:0] slot_number(input logic [STASH_DEPTH-1:0] select);
    logic [4:0] number;
    number = 5'd0;
    for (int slot = 0; slot < STASH_DEPTH; slot++) begin
      number = number | (select[slot] ? 5'(slot) : 5'd0);
    end
    return number;
  endfunction

  // LOCAL SLOT PHASE
  // A copy of the ingress phase flop, reset and toggled alike, so no one
  // flop drives the phase across the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_slot <= 1'b0;
    end else begin
      a_slot <= ~a_slot;
    end
  end

  // SWEEPER, CLEAR AND EPOCH
  fpe_sweeper #(
    .DEPTH (STASH_DEPTH)
  ) u_sweeper (
    .clk                 (clk),
    .core_reset          (core_reset),
    .timeout             (timeout),
    .age_enable          (age_enable),
    .space_ok            (space_ok),
    .clearing            (clearing),
    .clear_index         (clear_index),
    .table_ready         (table_ready),
    .epoch               (epoch),
    .sweep_way           (sweep_way),
    .sweep_index         (sweep_index),
    .read_request        (sweep_read),
    .invalidate_request  (sweep_invalidate),
    .pending_request     (sweep_pending_request),
    .pending_valid       (sweep_pending),
    .pending_way         (sweep_pending_way),
    .pending_index       (sweep_pending_index),
    .pipe_way_busy       (pipe_way_busy),
    .pipe_write_valid    (pipe_write5),
    .pipe_write_way      (location5.kind == LOC_WAY1),
    .pipe_write_index    (location5.index),
    .way_in_flight       (way_in_flight),
    .engine_target_valid (engine_target_valid),
    .engine_target_way   (engine_target_way),
    .engine_target_index (engine_target_index),
    .key_word0           (key_read[0]),
    .key_word1           (key_read[1]),
    .own_valid           (sweep_own),
    .stash_select        (sweep_stash_select),
    .stash_select_next   (sweep_stash_select_next),
    .stash_entry         (stash_entry),
    .slot_in_flight      (slot_in_flight),
    .engine_can_take     (engine_can_take),
    .stash_clear         (sweep_stash_clear),
    .take                (sweep_take),
    .handoff_way         (sweep_handoff_way),
    .handoff_stash       (sweep_handoff_stash),
    .engine_handoff      (engine_handoff),
    .way_window          (sweep_way_window),
    .stash_window        (sweep_stash_window),
    .count_idle          (count_idle),
    .count_retry         (count_retry)
  );

  // CLOCK GATES
  assign front_enable = stage_valid[1] | stage_valid[2] | core_reset | clearing;
  assign lookup_enable = |stage_valid[5:2] | core_reset | clearing;

  fpe_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  fpe_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  // CYCLE 1 CANONICALIZE
  fpe_canon u_canon (
    .descriptor (pkt_data),
    .key        (canon_key),
    .direction  (canon_direction),
    .length     (canon_length),
    .timestamp  (canon_timestamp),
    .fin        (canon_fin)
  );

  always_ff @(posedge front_clock) begin
    key2 <= canon_key;
    direction2 <= canon_direction;
    length2 <= canon_length;
    timestamp2 <= canon_timestamp;
    fin2 <= canon_fin;
  end

  // CYCLE 2 HASH AND STASH COMPARE
  fpe_hash u_hash (
    .key    (key2),
    .seed0  (seed0),
    .seed1  (seed1),
    .index0 (hash_index0),
    .index1 (hash_index1)
  );

  always_ff @(posedge front_clock) begin
    key3 <= key2;
    direction3 <= direction2;
    length3 <= length2;
    timestamp3 <= timestamp2;
    fin3 <= fin2;
  end

  // TAGS IN FLIGHT
  fpe_tracker #(
    .DEPTH (STASH_DEPTH)
  ) u_tracker (
    .clk               (clk),
    .lookup_clk        (lookup_clock),
    .core_reset        (core_reset),
    .clearing          (clearing),
    .packet_valid      (pkt_valid),
    .key2              (key2),
    .hash_index0       (hash_index0),
    .hash_index1       (hash_index1),
    .stash_match       (stash_match),
    .returned_slot     (returned_slot),
    .carry_hit3        (carry_hit3),
    .park              (park),
    .park_select       (stash_free),
    .key4              (key4),
    .op4               (op4),
    .location4         (location4),
    .close5            (close5),
    .stash_free        (stash_free),
    .key6              (key6),
    .stage_valid       (stage_valid),
    .index0_4          (index0_4),
    .index1_4          (index1_4),
    .stash4            (stash4),
    .stash4_next       (stash4_next),
    .carry4            (carry4),
    .op5               (op5),
    .location5         (location5),
    .index0_6          (index0_6),
    .index1_6          (index1_6),
    .op6               (op6),
    .location6         (location6),
    .tag_match4        (tag_match4),
    .query_way         (sweep_way),
    .query_index       (sweep_index),
    .way_in_flight     (way_in_flight),
    .query_slot        (sweep_stash_select),
    .slot_in_flight    (slot_in_flight),
    .engine_way        (engine_target_way),
    .engine_index      (engine_target_index),
    .engine_candidate3 (engine_candidate3),
    .engine_target5    (engine_target5),
    .carry_target5     (carry_target5)
  );

  // STASH
  // The read mux serves the lookup of cycle 4 in B slots and the sweeper in
  // A slots. The write bus carries pipeline writes in B slots and parks in A
  // slots.
  for (genvar slot = 0; slot < STASH_DEPTH; slot++) begin : g_stash_ports
    assign pipe_stash_write[slot] = stage_valid[6] & ((op6 == OP_HIT) | (op6 == OP_STASH)) & (location6 == {LOC_STASH, 8'(slot)});
    assign pipe_stash_close[slot] = stage_valid[6] & (op6 == OP_CLOSE) & (location6 == {LOC_STASH, 8'(slot)});
    assign created6[slot] = stage_valid[6] & (op6 == OP_STASH) & (location6 == {LOC_STASH, 8'(slot)});
  end

  // The read select is registered one cycle ahead, so the wide read mux
  // starts from flops: the lookup's slot for a B slot, the sweeper's for an
  // A slot.
  always_ff @(posedge clk) begin
    stash_read_select <= a_slot ? stash4_next : sweep_stash_select_next;
  end

  // READ SELECT CHECK
  logic select_checked;

  always_ff @(posedge clk) begin
    select_checked <= ~core_reset & ~clearing;
  end

  always_ff @(posedge clk) begin
    if (select_checked && !core_reset && !clearing) begin
      if (a_slot) begin
        assert (stash_read_select == sweep_stash_select)
          else $error("stash read select differs from the sweeper's slot");
      end else if (stage_valid[4]) begin
        assert (stash_read_select == stash4)
          else $error("stash read select differs from the lookup's slot");
      end
    end
  end

  assign stash_write_select = pipe_stash_write | (park ? stash_free : '0);
  // The bus carries the carry only where a park can happen, known from flops.
  // Selected by the slot phase, it changed every cycle while idle, and its
  // 640 bits reached every stash register's data pin.
  assign stash_write_entry = engine_park_window ? carry : written6;
  assign stash_clear_select = pipe_stash_close | sweep_stash_clear | returned_slot;

  fpe_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (clk),
    .core_reset   (core_reset),
    .clearing     (clearing),
    .test_enable  (scan_en),
    .lookup_key   (key2),
    .match        (stash_match),
    .read_select  (stash_read_select),
    .read_entry   (stash_entry),
    .write_select (stash_write_select),
    .write_entry  (stash_write_entry),
    .clear_select (stash_clear_select),
    .valid        (stash_valid),
    .first_free   (stash_free),
    .full         (stash_full),
    .level        (stash_count)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stash_level <= 6'd0;
    end else begin
      stash_level <= stash_count;
    end
  end

  // INSERT ENGINE
  assign engine_can_take = ~carry_valid & ~(stage_valid[5] & (op5 == OP_DISPLACE));

  // STASH RETURN
  // The returning flow keeps its stash slot until the engine writes it to the
  // table, and the slot is cleared in the same cycle. The write waits while a
  // packet of the slot is in cycle 6 of the next B slot, or a displacement
  // loads the carry then.
  always_ff @(posedge clk) begin
    if (sweep_take) begin
      return_slot <= slot_number(sweep_stash_select);
    end
  end

  assign return_location = {LOC_STASH, 3'd0, return_slot};
  assign return_write = return_active & stage_valid[6] & (op6 == OP_HIT) & (location6 == return_location);
  assign return_close = return_active & stage_valid[6] & (op6 == OP_CLOSE) & (location6 == return_location);
  assign return_hold = (stage_valid[5] & (location5 == return_location)) | (stage_valid[5] & (op5 == OP_DISPLACE));

  for (genvar slot = 0; slot < STASH_DEPTH; slot++) begin : g_returned
    assign returned_slot[slot] = return_done & (return_slot == 5'(slot));
  end

  fpe_insert_engine u_engine (
    .clk               (clk),
    .core_reset        (core_reset),
    .clearing          (clearing),
    .test_enable       (scan_en),
    .key3              (key3),
    .carry_hit3        (carry_hit3),
    .carry             (carry),
    .carry_valid       (carry_valid),
    .displace_load     (stage_valid[6] & (op6 == OP_DISPLACE)),
    .carry_write       (stage_valid[6] & (op6 == OP_HIT) & (location6.kind == LOC_CARRY)),
    .carry_close       (stage_valid[6] & (op6 == OP_CLOSE) & (location6.kind == LOC_CARRY)),
    .pipeline_entry    (flow6),
    .take              (sweep_take),
    .take_window       (sweep_stash_window),
    .stash_entry       (stash_entry),
    .return_write      (return_write),
    .return_close      (return_close),
    .return_hold       (return_hold),
    .return_active     (return_active),
    .return_done       (return_done),
    .key_word0         (key_read[0]),
    .forward_word0     (forward_read[0]),
    .reverse_word0     (reverse_read[0]),
    .key_word1         (key_read[1]),
    .forward_word1     (forward_read[1]),
    .reverse_word1     (reverse_read[1]),
    .way_free          (engine_way_free),
    .sweeper_own_valid (sweep_own),
    .sweeper_own_way   (sweep_way),
    .sweeper_own_index (sweep_index),
    .sweeper_pending_valid (sweep_pending),
    .sweeper_pending_way   (sweep_pending_way),
    .sweeper_pending_index (sweep_pending_index),
    .candidate3        (engine_candidate3),
    .target5           (engine_target5),
    .carry_target5     (carry_target5),
    .stash_full        (stash_full),
    .stash_create5     (stage_valid[5] & (op5 == OP_STASH)),
    .space_ok          (space_ok),
    .read_request      (engine_read),
    .write_request     (engine_write),
    .target_valid      (engine_target_valid),
    .target_way        (engine_target_way),
    .target_index      (engine_target_index),
    .park              (park),
    .evict_handoff     (engine_handoff),
    .evict_window      (engine_evict_window),
    .park_window       (engine_park_window),
    .count_displace    (count_displace),
    .count_park        (count_park)
  );

  // CYCLE 3 READ, CARRY COMPARE
  always_ff @(posedge lookup_clock) begin
    key4 <= key3;
    direction4 <= direction3;
    length4 <= length3;
    timestamp4 <= timestamp3;
    fin4 <= fin3;
  end

  // CYCLE 4 LOOKUP
  assign engine_idle4 = ~(carry_valid & ~return_active) & ~(stage_valid[6] & (op6 == OP_DISPLACE));
  assign stash_full4 = &(stash_valid | created6);
  assign stash_slot4 = slot_number(stash4);

  fpe_lookup u_lookup (
    .key           (key4),
    .direction     (direction4),
    .index0        (index0_4),
    .index1        (index1_4),
    .key_word0     (key_read[0]),
    .forward_word0 (forward_read[0]),
    .reverse_word0 (reverse_read[0]),
    .key_word1     (key_read[1]),
    .forward_word1 (forward_read[1]),
    .reverse_word1 (reverse_read[1]),
    .stash_hit     (|stash4),
    .stash_slot    (stash_slot4),
    .stash_entry   (stash_entry),
    .carry_hit     (carry4),
    .carry_entry   (carry),
    .tag_valid     (stage_valid[6]),
    .tag_op        (op6),
    .tag_location  (location6),
    .tag_match     (tag_match4),
    .tag_entry     (written6),
    .engine_idle   (engine_idle4),
    .stash_full    (stash_full4),
    .pending_valid (sweep_pending),
    .pending_way   (sweep_pending_way),
    .pending_index (sweep_pending_index),
    .op            (op4),
    .location      (location4),
    .image         (image4),
    .view          (view4)
  );

  always_ff @(posedge lookup_clock) begin
    key5 <= key4;
    direction5 <= direction4;
    length5 <= length4;
    timestamp5 <= timestamp4;
    fin5 <= fin4;
    image5 <= image4;
    view5 <= view4;
    pass5 <= (op4 == OP_DISPLACE) | (op4 == OP_EVICT);
  end

  // CYCLE 5 UPDATE
  fpe_update u_update (
    .image         (image5),
    .view          (view5),
    .pass          (pass5),
    .length        (length5),
    .timestamp     (timestamp5),
    .fin           (fin5),
    .epoch         (epoch),
    .flow          (flow5),
    .close         (close5),
    .state_changed (state_changed5)
  );

  always_ff @(posedge lookup_clock) begin
    key6 <= key5;
    direction6 <= direction5;
    length6 <= length5;
    timestamp6 <= timestamp5;
    fin6 <= fin5;
    flow6 <= flow5;
    create6 <= (op5 == OP_CREATE) | (op5 == OP_STASH) | (op5 == OP_DISPLACE) | (op5 == OP_EVICT);
    record_reverse6 <= (op5 == OP_HIT) & view5.reverse_packet;
  end

  // CYCLE 6 WRITE OR HAND-OFF
  // For a new flow the written entry is built here from the packet, and the
  // stage keeps the displaced or evicted occupant instead.
  assign written6 = create6 ? new_entry(key6, index0_6, index1_6, direction6, fin6, length6, timestamp6, epoch) : flow6;
  assign record6 = record_reverse6 ? written6.reverse : written6.forward;

  // MEMORY ACCESS PLAN
  assign pipe_write5 = stage_valid[5] & ((location5.kind == LOC_WAY0) | (location5.kind == LOC_WAY1)) & (op5 != OP_STASH);

  fpe_table_arbiter u_arbiter (
    .clk              (clk),
    .core_reset       (core_reset),
    .slot_phase       (slot_phase),
    .clearing         (clearing),
    .clear_index      (clear_index),
    .read_valid       (stage_valid[2]),
    .read_index0      (hash_index0),
    .read_index1      (hash_index1),
    .write_valid      (pipe_write5),
    .write_way        (location5.kind == LOC_WAY1),
    .write_index      (location5.index),
    .write_key        ((op5 != OP_HIT) | close5 | state_changed5),
    .write_forward    (((op5 == OP_CREATE) | (op5 == OP_DISPLACE) | (op5 == OP_EVICT)) | ((op5 == OP_HIT) & ~close5 & ~view5.reverse_packet)),
    .write_reverse    ((op5 == OP_HIT) & ~close5 & view5.reverse_packet),
    .sweep_read       (sweep_read),
    .sweep_way        (sweep_way),
    .sweep_index      (sweep_index),
    .sweep_invalidate (sweep_invalidate),
    .pending_invalidate (sweep_pending_request),
    .pending_way      (sweep_pending_way),
    .pending_index    (sweep_pending_index),
    .engine_read      (engine_read),
    .engine_write     (engine_write),
    .engine_way       (engine_target_way),
    .engine_index     (engine_target_index),
    .pipe_way_busy    (pipe_way_busy),
    .engine_way_free  (engine_way_free),
    .chip_enable      (chip_enable),
    .write_enable     (write_enable),
    .address          (address),
    .key_source       (key_source),
    .record_source    (record_source)
  );

  // WRITE DATA
  for (genvar way = 0; way < 2; way++) begin : g_write_data
    always_comb begin
      case (key_source[way])
        SOURCE_PIPE: key_write[way] = (op6 == OP_CLOSE) ? 128'd0 : key_word_of(written6, way[0]);
        SOURCE_ENGINE: key_write[way] = key_word_of(carry, way[0]);
        default: key_write[way] = 128'd0;
      endcase
    end

    assign forward_write[way][247:0] = (record_source[way] == SOURCE_ENGINE) ? carry.forward : record6;
    assign forward_write[way][255:248] = 8'd0;
    assign reverse_write[way][247:0] = (record_source[way] == SOURCE_ENGINE) ? carry.reverse : record6;
    assign reverse_write[way][255:248] = 8'd0;
  end

  // MEMORIES
  fpe_sram_key u_key_way0 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (key_write[0]),
    .read_data    (key_read[0])
  );

  fpe_sram_record u_fwd_way0 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (forward_write[0]),
    .read_data    (forward_read[0])
  );

  fpe_sram_record u_rev_way0 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (reverse_write[0]),
    .read_data    (reverse_read[0])
  );

  fpe_sram_key u_key_way1 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (key_write[1]),
    .read_data    (key_read[1])
  );

  fpe_sram_record u_fwd_way1 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable[4]),
    .address      (address[4]),
    .write_data   (forward_write[1]),
    .read_data    (forward_read[1])
  );

  fpe_sram_record u_rev_way1 (
    .clk          (clk),
    .test_mode    (scan_en),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable[5]),
    .address      (address[5]),
    .write_data   (reverse_write[1]),
    .read_data    (reverse_read[1])
  );

  // HAND-OFF
  // Pipeline hand-offs come in B slots; the engine and the sweeper use A
  // slots, and the sweeper yields to the engine, so at most one reaches join
  // in a cycle. The data is selected from flops alone, and only the valid
  // waits for the sweeper's idle decision.
  assign pipe_handoff = stage_valid[6] & ((op6 == OP_CLOSE) | (op6 == OP_EVICT));
  assign swept_entry = sweep_way
                     ? entry_from_memory(key_read[1], forward_read[1], reverse_read[1], 1'b1, sweep_index)
                     : entry_from_memory(key_read[0], forward_read[0], reverse_read[0], 1'b0, sweep_index);

  assign handoff_entry = (pipe_handoff ? flow6 : '0)
                       | (engine_handoff ? carry : '0)
                       | ((sweep_way_window & ~engine_handoff) ? swept_entry : '0)
                       | ((sweep_stash_window & ~engine_handoff) ? stash_entry : '0);

  assign handoff_valid = pipe_handoff | sweep_handoff_way | sweep_handoff_stash | engine_handoff;
  assign handoff_window = pipe_handoff | sweep_way_window | sweep_stash_window | engine_evict_window;

  // WINDOW CHECK
  // The join and insert-engine gates open on the windows, so every hand-off
  // and every take must fall inside one.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!handoff_valid || handoff_window)
        else $error("hand-off outside its window");
      assert (!sweep_take || sweep_stash_window)
        else $error("stash take outside the sweeper's stash window");
      assert (!park || engine_park_window)
        else $error("park outside the engine's park window");
    end
  end
  assign handoff_reason = ((pipe_handoff & (op6 == OP_CLOSE)) ? REASON_CLOSE : 2'd0)
                        | ((sweep_handoff_way | sweep_handoff_stash) ? REASON_IDLE : 2'd0)
                        | ((engine_handoff | (pipe_handoff & (op6 == OP_EVICT))) ? REASON_EVICT : 2'd0);
  assign handoff_key = handoff_entry.key;
  assign handoff_first_dir = handoff_entry.state.first_dir;
  assign handoff_reverse_seen = handoff_entry.state.reverse_seen;
  assign handoff_last_dir = handoff_entry.state.last_dir;
  assign handoff_forward[247:0] = handoff_entry.forward;
  assign handoff_forward[255:248] = 8'd0;
  assign handoff_reverse[247:0] = handoff_entry.reverse;
  assign handoff_reverse[255:248] = 8'd0;

  // EVENT COUNTS
  assign count_flow_created = stage_valid[6] & create6;
  assign count_close = stage_valid[6] & (op6 == OP_CLOSE);
  assign count_evict = (stage_valid[6] & (op6 == OP_EVICT)) | engine_handoff;

endmodule
