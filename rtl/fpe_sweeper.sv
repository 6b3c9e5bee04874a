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
  input  logic [1:0]       pipe_way_busy,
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
  logic         aborted;
  logic         tick;
  logic         a_slot;
  key_entry_t   visited;
  logic         visited_idle;
  logic         stash_idle;
  logic         engine_blocks;
  logic         abort;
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
  // A visited location is handed to join straight from the memory read data
  // and invalidated in the next B slot, so the step keeps no copy of it.
  always_comb begin
    read_request = 1'b0;
    invalidate_request = 1'b0;
    handoff_way = 1'b0;
    handoff_stash = 1'b0;
    take = 1'b0;
    abort = 1'b0;
    complete = 1'b0;
    next_way = 1'b0;
    if (a_slot & ~tick) begin
      case (state)
        SWEEP_PLAN: begin
          read_request = ~pipe_way_busy[sweep_way] & ~engine_blocks;
        end
        SWEEP_DATA: begin
          abort = way_in_flight;
          if (~way_in_flight & visited.valid & visited_idle) begin
            handoff_way = space_ok & ~pipe_way_busy[sweep_way] & ~engine_handoff;
            invalidate_request = handoff_way;
          end
          next_way = ~way_in_flight & ~(visited.valid & visited_idle);
        end
        SWEEP_STASH: begin
          if (~stash_entry.valid) begin
            complete = 1'b1;
          end else if (slot_in_flight) begin
            abort = 1'b1;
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

  assign stash_clear = (handoff_stash | take) ? stash_select : '0;

  // HAND-OFF WINDOWS
  // The A slots in which a hand-off of each kind can happen, known from
  // flops, so the hand-off data can be selected before the idle decision.
  assign way_window = a_slot & (state == SWEEP_DATA);
  assign stash_window = a_slot & (state == SWEEP_STASH);
  assign own_valid = ((state == SWEEP_WAIT) | (state == SWEEP_DATA) | (state == SWEEP_CLEAR));
  assign count_idle = handoff_way | handoff_stash;
  assign count_retry = tick & (aborted | (state != SWEEP_IDLE));

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      state <= SWEEP_IDLE;
      aborted <= 1'b0;
      sweep_way <= 1'b0;
      sweep_index <= 8'd0;
      slot <= 5'd0;
    end else if (tick) begin
      state <= SWEEP_PLAN;
      aborted <= 1'b0;
      sweep_way <= 1'b0;
    end else if (abort) begin
      state <= SWEEP_IDLE;
      aborted <= 1'b1;
    end else if (complete) begin
      state <= SWEEP_IDLE;
      sweep_index <= sweep_index + 8'd1;
      slot <= (slot == 5'(DEPTH - 1)) ? 5'd0 : slot + 5'd1;
    end else begin
      case (state)
        SWEEP_PLAN: begin
          if (read_request) begin
            state <= SWEEP_WAIT;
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
