// Sweeper as written beside a mutant of it, on the same inputs.
module sweeper_miter
  import fpe_pkg::*;
#(
  parameter int DEPTH = 11
) (
  input logic         clk,
  input logic         core_reset,
  input logic [7:0]   timeout,
  input logic         age_enable,
  input logic         space_ok,
  input logic [1:0]   pipe_way_busy,
  input logic         pipe_write_valid,
  input logic         pipe_write_way,
  input logic [7:0]   pipe_write_index,
  input logic         way_in_flight_original,
  input logic         way_in_flight_mutant,
  input logic         engine_target_valid,
  input logic         engine_target_way,
  input logic [7:0]   engine_target_index,
  input logic [127:0] key_word0,
  input logic [127:0] key_word1,
  input flow_entry_t  stash_entry,
  input logic         slot_in_flight,
  input logic         engine_can_take,
  input logic         engine_handoff
);

  typedef struct packed {
    logic             clearing;
    logic [7:0]       clear_index;
    logic             table_ready;
    logic [9:0]       epoch;
    logic             sweep_way;
    logic             read_request;
    logic             invalidate_request;
    logic             pending_request;
    logic             pending_valid;
    logic             pending_way;
    logic [7:0]       pending_index;
    logic             own_valid;
    logic [DEPTH-1:0] stash_select;
    logic [DEPTH-1:0] stash_select_next;
    logic [DEPTH-1:0] stash_clear;
    logic             take;
    logic             handoff_way;
    logic             handoff_stash;
    logic             way_window;
    logic             stash_window;
    logic             count_idle;
    logic             count_retry;
  } sweeper_outputs_t;

  sweeper_outputs_t original;
  sweeper_outputs_t mutant;
  logic [7:0]       original_index;
  logic [7:0]       mutant_index;

  fpe_sweeper #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk                 (clk),
    .core_reset          (core_reset),
    .timeout             (timeout),
    .age_enable          (age_enable),
    .space_ok            (space_ok),
    .clearing            (original.clearing),
    .clear_index         (original.clear_index),
    .table_ready         (original.table_ready),
    .epoch               (original.epoch),
    .sweep_way           (original.sweep_way),
    .sweep_index         (original_index),
    .read_request        (original.read_request),
    .invalidate_request  (original.invalidate_request),
    .pending_request     (original.pending_request),
    .pending_valid       (original.pending_valid),
    .pending_way         (original.pending_way),
    .pending_index       (original.pending_index),
    .pipe_way_busy       (pipe_way_busy),
    .pipe_write_valid    (pipe_write_valid),
    .pipe_write_way      (pipe_write_way),
    .pipe_write_index    (pipe_write_index),
    .way_in_flight       (way_in_flight_original),
    .engine_target_valid (engine_target_valid),
    .engine_target_way   (engine_target_way),
    .engine_target_index (engine_target_index),
    .key_word0           (key_word0),
    .key_word1           (key_word1),
    .own_valid           (original.own_valid),
    .stash_select        (original.stash_select),
    .stash_select_next   (original.stash_select_next),
    .stash_entry         (stash_entry),
    .slot_in_flight      (slot_in_flight),
    .engine_can_take     (engine_can_take),
    .stash_clear         (original.stash_clear),
    .take                (original.take),
    .handoff_way         (original.handoff_way),
    .handoff_stash       (original.handoff_stash),
    .engine_handoff      (engine_handoff),
    .way_window          (original.way_window),
    .stash_window        (original.stash_window),
    .count_idle          (original.count_idle),
    .count_retry         (original.count_retry)
  );

  fpe_sweeper_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk                 (clk),
    .core_reset          (core_reset),
    .timeout             (timeout),
    .age_enable          (age_enable),
    .space_ok            (space_ok),
    .clearing            (mutant.clearing),
    .clear_index         (mutant.clear_index),
    .table_ready         (mutant.table_ready),
    .epoch               (mutant.epoch),
    .sweep_way           (mutant.sweep_way),
    .sweep_index         (mutant_index),
    .read_request        (mutant.read_request),
    .invalidate_request  (mutant.invalidate_request),
    .pending_request     (mutant.pending_request),
    .pending_valid       (mutant.pending_valid),
    .pending_way         (mutant.pending_way),
    .pending_index       (mutant.pending_index),
    .pipe_way_busy       (pipe_way_busy),
    .pipe_write_valid    (pipe_write_valid),
    .pipe_write_way      (pipe_write_way),
    .pipe_write_index    (pipe_write_index),
    .way_in_flight       (way_in_flight_mutant),
    .engine_target_valid (engine_target_valid),
    .engine_target_way   (engine_target_way),
    .engine_target_index (engine_target_index),
    .key_word0           (key_word0),
    .key_word1           (key_word1),
    .own_valid           (mutant.own_valid),
    .stash_select        (mutant.stash_select),
    .stash_select_next   (mutant.stash_select_next),
    .stash_entry         (stash_entry),
    .slot_in_flight      (slot_in_flight),
    .engine_can_take     (engine_can_take),
    .stash_clear         (mutant.stash_clear),
    .take                (mutant.take),
    .handoff_way         (mutant.handoff_way),
    .handoff_stash       (mutant.handoff_stash),
    .engine_handoff      (engine_handoff),
    .way_window          (mutant.way_window),
    .stash_window        (mutant.stash_window),
    .count_idle          (mutant.count_idle),
    .count_retry         (mutant.count_retry)
  );

  // SLOT PHASE
  // Reset and toggled like the copy in every unit that reads the index.
  logic a_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_slot <= 1'b0;
    end else begin
      a_slot <= ~a_slot;
    end
  end

  // TRACKER ANSWER
  // The tracker's way_in_flight is a function of its own state and of the
  // queried way and index, so the two answers agree where the indexes do.
  always_comb begin
    if (a_slot & ~original.clearing) begin
      assume (way_in_flight_original == way_in_flight_mutant);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (original == mutant);
    if (a_slot & ~original.clearing) begin
      assert (original_index == mutant_index);
    end
    if (original.clearing) begin
      assert (~original.own_valid & ~original.way_window);
    end
  end

endmodule
