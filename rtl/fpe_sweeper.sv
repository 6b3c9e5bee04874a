// Table clear after reset, epoch counter and idle sweep of the table and stash.
module fpe_sweeper
  import fpe_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [7:0]       timeout,
  input  logic             age_enable,
  input  logic             space_ok,
  // clear and epoch
  output logic             clearing,
  output logic [7:0]       clear_index,
  output logic             table_ready,
  output logic [9:0]       epoch,
  // table visit
  output logic             sweep_way,
  output logic [7:0]       sweep_index,
  output logic             read_request,
  output logic             invalidate_request,
  output logic             pending_request,
  output logic             pending_valid,
  output logic             pending_way,
  output logic [7:0]       pending_index,
  input  logic [1:0]       pipe_way_busy,
  input  logic             pipe_write_valid,
  input  logic             pipe_write_way,
  input  logic [7:0]       pipe_write_index,
  input  logic             way_in_flight,
  input  logic             engine_target_valid,
  input  logic             engine_target_way,
  input  logic [7:0]       engine_target_index,
  input  logic [127:0]     key_word0,
  input  logic [127:0]     key_word1,
  output logic             own_valid,
  // stash visit
  output logic [DEPTH-1:0] stash_select,
  output logic [DEPTH-1:0] stash_select_next,
  input  flow_entry_t      stash_entry,
  input  logic             slot_in_flight,
  input  logic             engine_can_take,
  output logic [DEPTH-1:0] stash_clear,
  output logic             take,
  // hand-off and counts
  output logic             handoff_way,
  output logic             handoff_stash,
  input  logic             engine_handoff,
  output logic             way_window,
  output logic             stash_window,
  output logic             count_idle,
  output logic             count_retry
);

  typedef enum logic [2:0] {
    SWEEP_IDLE  = 3'd0,
    SWEEP_PLAN  = 3'd1,
    SWEEP_WAIT  = 3'd2,
    SWEEP_DATA  = 3'd3,
    SWEEP_CLEAR = 3'd4,
    SWEEP_STASH = 3'd5
  } sweep_state_t;

  sweep_state_t state;
  logic [7:0]   timer;
  logic [4:0]   slot;
  logic [3:0]   busy_slots;
  logic         tick;
  logic         a_slot;
  key_entry_t   visited;
  logic         visited_idle;
  logic         stash_idle;
  logic         engine_blocks;
  logic         pending_blocks;
  logic         way_written;
  logic         give_up;
  logic         invalidate_later;
  logic         pending_sent;
  logic         pending_overwritten;
  logic         complete;
  logic         next_way;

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

  // TABLE CLEAR
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      clearing <= clear_index != 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    table_ready <= ~core_reset & ~clearing;
  end

  // STEP TIMER AND EPOCH
  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      timer <= 8'd0;
      epoch <= 10'd0;
    end else begin
      timer <= timer + 8'd1;
      if (tick) begin
        epoch <= epoch + 10'd1;
      end
    end
  end

  assign tick = table_ready & (timer == 8'd255);

  // IDLE WINDOW
  // A flow is live while its epoch lies from window_low up to window_high,
  // modulo 1024. The bounds are registered, so a word read from a memory
  // meets two compares and no subtraction. They lag the epoch by one cycle,
  // and no visit is judged in the first cycles of a step.
  logic [9:0] window_low;
  logic [9:0] window_high;
  logic       window_wrap;

  always_ff @(posedge clk) begin
    window_low <= epoch - {2'd0, timeout};
    window_high <= epoch;
    window_wrap <= epoch < {2'd0, timeout};
  end

  // IDLE TESTS
  function automatic logic idle_since(input logic [9:0] stored);
    logic above_low;
    logic below_high;
    logic live;
    above_low = stored >= window_low;
    below_high = stored <= window_high;
    live = window_wrap ? (above_low | below_high) : (above_low & below_high);
    return age_enable & ~live;
  endfunction

  assign visited = sweep_way ? key_word1 : key_word0;
  assign visited_idle = idle_since(visited.epoch);
  assign stash_idle = idle_since(stash_entry.state.epoch);
  assign engine_blocks = engine_target_valid & (engine_target_way == sweep_way) & (engine_target_index == sweep_index);
  assign pending_blocks = pending_valid & (pending_way == sweep_way);
  assign way_written = pipe_way_busy[sweep_way];
  assign give_up = way_written & (busy_slots == 4'd15);

  // STASH SLOT OF THE STEP
  // The slot of the next A slot is also given one B slot ahead. From a B
  // slot the step can only stay in the stash visit or enter it from the
  // clear of way 1, and the slot does not move.
  logic stash_next;

  assign stash_next = ~core_reset & ~clearing & ~tick & ((state == SWEEP_STASH) | ((state == SWEEP_CLEAR) & sweep_way));

  for (genvar position = 0; position < DEPTH; position++) begin : g_select
    assign stash_select[position] = (state == SWEEP_STASH) & (slot == 5'(position));
    assign stash_select_next[position] = stash_next & (slot == 5'(position));
  end

  // ACTIONS
  // A visited location is handed to join straight from the memory read data,
  // so the step keeps no copy of it. A location that a descriptor in flight
  // may write is skipped and judged at its next visit. A way written in 16 B
  // slots in a row is skipped too, so one stream cannot hold the whole step.
  always_comb begin
    read_request = 1'b0;
    handoff_way = 1'b0;
    handoff_stash = 1'b0;
    take = 1'b0;
    complete = 1'b0;
    next_way = 1'b0;
    if (a_slot & ~tick) begin
      case (state)
        SWEEP_PLAN: begin
          read_request = ~way_written & ~engine_blocks & ~pending_blocks;
          next_way = give_up;
        end
        SWEEP_DATA: begin
          if (~way_in_flight & visited.valid & visited_idle) begin
            handoff_way = space_ok & ~engine_handoff & ~(pending_valid & way_written);
          end
          next_way = way_in_flight | ~(visited.valid & visited_idle);
        end
        SWEEP_STASH: begin
          if (~stash_entry.valid | slot_in_flight) begin
            complete = 1'b1;
          end else if (stash_idle) begin
            handoff_stash = space_ok & ~engine_handoff;
            complete = handoff_stash;
          end else begin
            take = engine_can_take;
            complete = engine_can_take;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // INVALIDATION
  // A handed-off location is invalidated in the next B slot if its way is
  // free then, and otherwise in the first later B slot in which it is. Until
  // that write the lookup reads the location as empty and the insert engine
  // keeps away from it. A pipeline write to the location replaces the flow,
  // and the invalidation is dropped. A pending invalidation is never on the
  // way of the visit, so both can use the same B slot.
  assign invalidate_request = handoff_way & ~way_written;
  assign invalidate_later = handoff_way & way_written;
  assign pending_overwritten = pipe_write_valid & (pipe_write_way == pending_way) & (pipe_write_index == pending_index);
  assign pending_request = a_slot & pending_valid & ~pending_sent & ~pipe_way_busy[pending_way];

  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      pending_valid <= 1'b0;
      pending_sent <= 1'b0;
    end else if (invalidate_later) begin
      pending_valid <= 1'b1;
      pending_way <= sweep_way;
      pending_index <= sweep_index;
    end else if (pending_sent) begin
      pending_valid <= 1'b0;
      pending_sent <= 1'b0;
    end else if (a_slot & pending_valid) begin
      if (pending_overwritten) begin
        pending_valid <= 1'b0;
      end else if (pending_request) begin
        pending_sent <= 1'b1;
      end
    end
  end

  assign stash_clear = handoff_stash ? stash_select : '0;

  // HAND-OFF WINDOWS
  // The A slots in which a hand-off of each kind can happen, known from
  // flops, so the hand-off data can be selected before the idle decision.
  assign way_window = a_slot & (state == SWEEP_DATA);
  assign stash_window = a_slot & (state == SWEEP_STASH);
  assign own_valid = ((state == SWEEP_WAIT) | (state == SWEEP_DATA) | (state == SWEEP_CLEAR));
  assign count_idle = handoff_way | handoff_stash;
  assign count_retry = tick & (state != SWEEP_IDLE);

  // BUSY SLOTS
  always_ff @(posedge clk) begin
    if ((state != SWEEP_PLAN) | tick | next_way) begin
      busy_slots <= 4'd0;
    end else if (a_slot) begin
      busy_slots <= way_written ? busy_slots + 4'd1 : 4'd0;
    end
  end

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      state <= SWEEP_IDLE;
      sweep_way <= 1'b0;
      sweep_index <= 8'd0;
      slot <= 5'd0;
    end else if (tick) begin
      state <= SWEEP_PLAN;
      sweep_way <= 1'b0;
    end else if (complete) begin
      state <= SWEEP_IDLE;
      sweep_index <= sweep_index + 8'd1;
      slot <= (slot == 5'(DEPTH - 1)) ? 5'd0 : slot + 5'd1;
    end else begin
      case (state)
        SWEEP_PLAN: begin
          if (read_request) begin
            state <= SWEEP_WAIT;
          end else if (next_way) begin
            if (sweep_way) begin
              state <= SWEEP_STASH;
            end
            sweep_way <= 1'b1;
          end
        end
        SWEEP_WAIT: begin
          state <= SWEEP_DATA;
        end
        SWEEP_DATA: begin
          if (handoff_way) begin
            state <= SWEEP_CLEAR;
          end else if (next_way) begin
            if (sweep_way) begin
              state <= SWEEP_STASH;
            end else begin
              state <= SWEEP_PLAN;
            end
            sweep_way <= 1'b1;
          end else if (a_slot) begin
            state <= SWEEP_PLAN;
          end
        end
        SWEEP_CLEAR: begin
          if (sweep_way) begin
            state <= SWEEP_STASH;
          end else begin
            state <= SWEEP_PLAN;
          end
          sweep_way <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
