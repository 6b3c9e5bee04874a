// Insert engine: carries one displaced or returning flow into the table.
module fpe_insert_engine
  import fpe_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clearing,
  input  logic         test_enable,
  // cycle 3 compare
  input  logic [103:0] key3,
  output logic         carry_hit3,
  // carried entry
  output flow_entry_t  carry,
  output logic         carry_valid,
  // pipeline writes in cycle 6
  input  logic         displace_load,
  input  logic         carry_write,
  input  logic         carry_close,
  input  flow_entry_t  pipeline_entry,
  // return of a stash flow
  input  logic         take,
  input  logic         take_window,
  input  flow_entry_t  stash_entry,
  input  logic         return_write,
  input  logic         return_close,
  input  logic         return_hold,
  output logic         return_active,
  output logic         return_done,
  // memory read data
  input  logic [127:0] key_word0,
  input  logic [255:0] forward_word0,
  input  logic [255:0] reverse_word0,
  input  logic [127:0] key_word1,
  input  logic [255:0] forward_word1,
  input  logic [255:0] reverse_word1,
  // planning in A slots
  input  logic [1:0]   way_free,
  input  logic         sweeper_own_valid,
  input  logic         sweeper_own_way,
  input  logic [7:0]   sweeper_own_index,
  input  logic         sweeper_pending_valid,
  input  logic         sweeper_pending_way,
  input  logic [7:0]   sweeper_pending_index,
  input  logic         candidate3,
  input  logic         target5,
  input  logic         carry_target5,
  input  logic         stash_full,
  input  logic         stash_create5,
  input  logic         space_ok,
  output logic         read_request,
  output logic         write_request,
  output logic         target_valid,
  output logic         target_way,
  output logic [7:0]   target_index,
  output logic         park,
  output logic         evict_handoff,
  output logic         evict_window,
  output logic         park_window,
  output logic         count_displace,
  output logic         count_park
);

  typedef enum logic [2:0] {
    ENGINE_IDLE    = 3'd0,
    ENGINE_READ    = 3'd1,
    ENGINE_CAPTURE = 3'd2,
    ENGINE_DATA    = 3'd3,
    ENGINE_HOLD    = 3'd4,
    ENGINE_COMMIT  = 3'd5,
    ENGINE_PUT     = 3'd6,
    ENGINE_EVICT   = 3'd7
  } engine_state_t;

  engine_state_t state;
  logic          returning;
  logic          parked_by_wait;
  logic          evicting;
  logic [3:0]    moves;
  logic [3:0]    wait_frames;
  localparam int HEAD_WIDTH = $bits(flow_entry_t) - 2 * $bits(record_t);

  flow_entry_t   victim;
  flow_entry_t   read_entry;
  logic          a_slot;
  logic          occupied;
  logic          conflict;
  logic          commit_ready;
  logic          stale;
  logic          give_up;
  logic          commit_now;
  logic          control_clock;
  logic          carry_clock;
  logic          carry_forward_clock;
  logic          carry_reverse_clock;
  logic          victim_clock;
  logic          victim_forward_clock;
  logic          victim_reverse_clock;
  flow_entry_t   carry_next;
  logic [HEAD_WIDTH-1:0] carry_head;
  record_t       carry_forward;
  record_t       carry_reverse;
  logic [HEAD_WIDTH-1:0] victim_head;
  record_t       victim_forward;
  record_t       victim_reverse;
  logic          control_enable;
  logic          carry_enable;
  logic          victim_enable;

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

  // TARGET LOCATION
  assign target_index = target_way ? carry.index1 : carry.index0;
  assign target_valid = carry_valid & ((state == ENGINE_READ) | (state == ENGINE_CAPTURE) | (state == ENGINE_DATA) | (state == ENGINE_HOLD) | (state == ENGINE_COMMIT));

  // CARRY COMPARE
  // A returning flow stays valid in its stash slot, and its packets hit
  // there. The carry holds a copy that follows their writes.
  assign carry_hit3 = carry_valid & ~evicting & ~returning & (carry.key == key3);
  assign return_active = carry_valid & returning;
  assign return_done = commit_now & returning;

  // READ DATA OF THE TARGET
  assign read_entry = target_way
                    ? entry_from_memory(key_word1, forward_word1, reverse_word1, 1'b1, target_index)
                    : entry_from_memory(key_word0, forward_word0, reverse_word0, 1'b0, target_index);

  // PLANNING
  // A commit waits while a packet of the carried flow or of the target's
  // occupant is in cycle 4 or 6 of the next B slot, so no tag in flight ever
  // needs to follow a commit.
  assign occupied = (state == ENGINE_DATA) ? read_entry.valid : victim.valid;
  assign conflict = (sweeper_own_valid & (sweeper_own_way == target_way) & (sweeper_own_index == target_index))
                  | (sweeper_pending_valid & (sweeper_pending_way == target_way) & (sweeper_pending_index == target_index));
  assign stale = target5;
  assign commit_ready = way_free[target_way] & ~conflict & ~candidate3 & ~carry_target5 & ~stale;
  assign give_up = wait_frames == 4'd8;

  always_comb begin
    read_request = 1'b0;
    write_request = 1'b0;
    park = 1'b0;
    evict_handoff = 1'b0;
    if (a_slot & carry_valid) begin
      case (state)
        ENGINE_READ: begin
          read_request = ~give_up & way_free[target_way] & ~conflict;
        end
        ENGINE_DATA,
        ENGINE_HOLD: begin
          write_request = ~give_up & ~(returning & (occupied | return_hold)) & commit_ready;
        end
        ENGINE_PUT: begin
          park = ~stash_full & ~stash_create5;
        end
        ENGINE_EVICT: begin
          // The sweeper yields join to this hand-off.
          evict_handoff = ~carry_target5;
        end
        default: begin
        end
      endcase
    end
  end

  assign commit_now = ~a_slot & (state == ENGINE_COMMIT);
  assign evict_window = a_slot & carry_valid & (state == ENGINE_EVICT);
  assign park_window = a_slot & carry_valid & (state == ENGINE_PUT);
  assign count_displace = commit_now & ~returning;
  assign count_park = park & parked_by_wait;

  // CLOCK GATES
  // A take is decided from the stash read data late in its cycle, too late
  // for a gate enable, so the gates open for the sweeper's whole stash window
  // instead. With no carry held, the carry and control registers load nothing
  // that is read.
  assign control_enable = carry_valid | displace_load | take_window | core_reset | clearing;
  assign carry_enable = displace_load | carry_write | return_write | (commit_now & ~returning & victim.valid) | (take_window & ~carry_valid) | core_reset | clearing;
  assign victim_enable = (a_slot & (state == ENGINE_DATA)) | core_reset | clearing;

  fpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  // The key and state, the forward record and the reverse record of the
  // carry and the victim each have a gate with the same enable, since their
  // registers lie beside their memories across the whole core.
  fpe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (test_enable),
    .gated_clk   (carry_clock)
  );

  fpe_clock_gate u_carry_forward_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (test_enable),
    .gated_clk   (carry_forward_clock)
  );

  fpe_clock_gate u_carry_reverse_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (test_enable),
    .gated_clk   (carry_reverse_clock)
  );

  fpe_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_enable),
    .test_enable (test_enable),
    .gated_clk   (victim_clock)
  );

  fpe_clock_gate u_victim_forward_gate (
    .clk         (clk),
    .enable      (victim_enable),
    .test_enable (test_enable),
    .gated_clk   (victim_forward_clock)
  );

  fpe_clock_gate u_victim_reverse_gate (
    .clk         (clk),
    .enable      (victim_enable),
    .test_enable (test_enable),
    .gated_clk   (victim_reverse_clock)
  );

  // CARRY AND VICTIM ENTRIES
  always_comb begin
    if (take) begin
      carry_next = stash_entry;
    end else if (commit_now) begin
      carry_next = victim;
    end else begin
      carry_next = pipeline_entry;
    end
  end

  always_ff @(posedge carry_clock) begin
    carry_head <= carry_next[HEAD_WIDTH-1:0];
  end

  always_ff @(posedge carry_forward_clock) begin
    carry_forward <= carry_next.forward;
  end

  always_ff @(posedge carry_reverse_clock) begin
    carry_reverse <= carry_next.reverse;
  end

  assign carry = {carry_reverse, carry_forward, carry_head};

  always_ff @(posedge victim_clock) begin
    victim_head <= read_entry[HEAD_WIDTH-1:0];
  end

  always_ff @(posedge victim_forward_clock) begin
    victim_forward <= read_entry.forward;
  end

  always_ff @(posedge victim_reverse_clock) begin
    victim_reverse <= read_entry.reverse;
  end

  assign victim = {victim_reverse, victim_forward, victim_head};

  // CONTROL
  always_ff @(posedge control_clock) begin
    if (core_reset | clearing) begin
      state <= ENGINE_IDLE;
      carry_valid <= 1'b0;
      evicting <= 1'b0;
      returning <= 1'b0;
      parked_by_wait <= 1'b0;
      moves <= 4'd0;
      wait_frames <= 4'd0;
      target_way <= 1'b0;
    end else if (carry_close | return_close) begin
      state <= ENGINE_IDLE;
      carry_valid <= 1'b0;
      evicting <= 1'b0;
    end else if (displace_load) begin
      state <= ENGINE_READ;
      carry_valid <= 1'b1;
      returning <= 1'b0;
      parked_by_wait <= 1'b0;
      moves <= 4'd0;
      wait_frames <= 4'd0;
      target_way <= 1'b1;
    end else if (take) begin
      state <= ENGINE_READ;
      carry_valid <= 1'b1;
      returning <= 1'b1;
      parked_by_wait <= 1'b0;
      moves <= 4'd0;
      wait_frames <= 4'd0;
      target_way <= 1'b0;
    end else if (a_slot) begin
      case (state)
        ENGINE_READ: begin
          if (give_up & returning) begin
            state <= ENGINE_IDLE;
            carry_valid <= 1'b0;
          end else if (give_up) begin
            state <= ENGINE_PUT;
            parked_by_wait <= 1'b1;
          end else if (read_request) begin
            state <= ENGINE_CAPTURE;
            wait_frames <= wait_frames + 4'd1;
          end else begin
            wait_frames <= wait_frames + 4'd1;
          end
        end
        ENGINE_DATA,
        ENGINE_HOLD: begin
          if (give_up & returning) begin
            state <= ENGINE_IDLE;
            carry_valid <= 1'b0;
          end else if (give_up) begin
            state <= ENGINE_PUT;
            parked_by_wait <= 1'b1;
          end else if (returning & occupied) begin
            // A returning flow never displaces: it tries way 1, and with both
            // full it stays where it is in the stash.
            if (target_way) begin
              state <= ENGINE_IDLE;
              carry_valid <= 1'b0;
            end else begin
              state <= ENGINE_READ;
            end
            target_way <= 1'b1;
          end else if (write_request) begin
            state <= ENGINE_COMMIT;
          end else begin
            if (stale) begin
              state <= ENGINE_READ;
            end else begin
              state <= ENGINE_HOLD;
            end
            wait_frames <= wait_frames + 4'd1;
          end
        end
        ENGINE_PUT: begin
          if (park) begin
            state <= ENGINE_IDLE;
            carry_valid <= 1'b0;
          end else if (stash_full & space_ok) begin
            // From here the carry is no longer matched, and it leaves once
            // the packets that did match it have written.
            state <= ENGINE_EVICT;
            evicting <= 1'b1;
          end
        end
        ENGINE_EVICT: begin
          if (evict_handoff) begin
            state <= ENGINE_IDLE;
            carry_valid <= 1'b0;
            evicting <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end else begin
      case (state)
        ENGINE_CAPTURE: begin
          state <= ENGINE_DATA;
        end
        ENGINE_COMMIT: begin
          if (~returning & victim.valid) begin
            moves <= moves + 4'd1;
            wait_frames <= 4'd0;
            target_way <= ~target_way;
            if (moves == 4'd7) begin
              state <= ENGINE_PUT;
            end else begin
              state <= ENGINE_READ;
            end
          end else begin
            state <= ENGINE_IDLE;
            carry_valid <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
