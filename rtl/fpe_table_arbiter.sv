// Per-memory access plan of the six lookup memories, registered one cycle ahead.
module fpe_table_arbiter
  import fpe_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       slot_phase,
  input  logic       clearing,
  input  logic [7:0] clear_index,
  // lookup read of cycle 3
  input  logic       read_valid,
  input  logic [7:0] read_index0,
  input  logic [7:0] read_index1,
  // pipeline write of cycle 6
  input  logic       write_valid,
  input  logic       write_way,
  input  logic [7:0] write_index,
  input  logic       write_key,
  input  logic       write_forward,
  input  logic       write_reverse,
  // sweeper
  input  logic       sweep_read,
  input  logic       sweep_way,
  input  logic [7:0] sweep_index,
  input  logic       sweep_invalidate,
  input  logic       pending_invalidate,
  input  logic       pending_way,
  input  logic [7:0] pending_index,
  // insert engine
  input  logic       engine_read,
  input  logic       engine_write,
  input  logic       engine_way,
  input  logic [7:0] engine_index,
  // free ways for background work in the next B slot
  output logic [1:0] pipe_way_busy,
  output logic [1:0] engine_way_free,
  // memory controls, macro order key0, forward0, reverse0, key1, forward1, reverse1
  output logic [5:0] chip_enable,
  output logic [5:0] write_enable,
  output logic [7:0] address [6],
  output logic [1:0] key_source [2],
  output logic [1:0] record_source [2]
);

  logic [5:0] enable_next;
  logic [5:0] write_next;
  logic [7:0] address_next [6];
  logic [1:0] key_source_next [2];
  logic [1:0] sweep_use;
  logic [1:0] sweep_reads;
  logic [1:0] sweep_clears;
  logic [1:0] pending_clears;
  logic       a_slot;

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

  // BUSY WAYS
  // The pipeline write of a B slot is known from stage 5 in the A slot before.
  for (genvar way = 0; way < 2; way++) begin : g_busy
    assign pipe_way_busy[way] = write_valid & (write_way == way);
    assign sweep_reads[way] = sweep_read & (sweep_way == way);
    assign pending_clears[way] = pending_invalidate & (pending_way == way);
    assign sweep_clears[way] = (sweep_invalidate & (sweep_way == way)) | pending_clears[way];
    assign sweep_use[way] = sweep_reads[way] | sweep_clears[way];
    assign engine_way_free[way] = ~pipe_way_busy[way] & ~sweep_use[way];
  end

  // NEXT CYCLE PLAN
  always_comb begin
    enable_next = 6'd0;
    write_next = 6'd0;
    for (int macro = 0; macro < 6; macro++) begin
      address_next[macro] = address[macro];
    end
    for (int way = 0; way < 2; way++) begin
      key_source_next[way] = SOURCE_PIPE;
    end
    if (clearing) begin
      for (int way = 0; way < 2; way++) begin
        enable_next[3*way] = 1'b1;
        write_next[3*way] = 1'b1;
        address_next[3*way] = clear_index;
        key_source_next[way] = SOURCE_ZERO;
      end
    end else if (~a_slot) begin
      // B slot now, lookup read in the A slot that follows
      if (read_valid) begin
        enable_next = 6'b111111;
        for (int macro = 0; macro < 3; macro++) begin
          address_next[macro] = read_index0;
          address_next[macro+3] = read_index1;
        end
      end
    end else begin
      // A slot now: pipeline write first, then sweeper, then insert engine
      for (int way = 0; way < 2; way++) begin
        if (pipe_way_busy[way]) begin
          enable_next[3*way] = write_key;
          write_next[3*way] = write_key;
          enable_next[3*way+1] = write_forward;
          write_next[3*way+1] = write_forward;
          enable_next[3*way+2] = write_reverse;
          write_next[3*way+2] = write_reverse;
          for (int macro = 0; macro < 3; macro++) begin
            address_next[3*way+macro] = write_index;
          end
        end else if (sweep_use[way]) begin
          enable_next[3*way] = 1'b1;
          write_next[3*way] = sweep_clears[way];
          enable_next[3*way+1] = sweep_reads[way];
          enable_next[3*way+2] = sweep_reads[way];
          key_source_next[way] = SOURCE_ZERO;
          for (int macro = 0; macro < 3; macro++) begin
            address_next[3*way+macro] = pending_clears[way] ? pending_index : sweep_index;
          end
        end else if ((engine_read | engine_write) & (engine_way == way[0])) begin
          enable_next[3*way+:3] = 3'b111;
          write_next[3*way+:3] = {3{engine_write}};
          key_source_next[way] = SOURCE_ENGINE;
          for (int macro = 0; macro < 3; macro++) begin
            address_next[3*way+macro] = engine_index;
          end
        end
      end
    end
  end

  // REGISTERED CONTROLS
  // Each memory has its own address flops next to it, since one index fans
  // out to three macros.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chip_enable <= 6'd0;
      write_enable <= 6'd0;
    end else begin
      chip_enable <= enable_next;
      write_enable <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      address[macro] <= address_next[macro];
    end
    for (int way = 0; way < 2; way++) begin
      key_source[way] <= key_source_next[way];
    end
  end

  // RECORD SOURCE
  // The records come from the insert engine exactly when the key does, and
  // from the pipeline otherwise (a clear or a sweep writes no record), so
  // the record select is decoded from the key select rather than held in a
  // register of its own. A register of its own had the same next state as
  // key_source's low bit, synthesis merged the two, and sign-off's rtl check
  // then found no partner for key_source in the netlist.
  for (genvar way = 0; way < 2; way++) begin : g_record_source
    assign record_source[way] = (key_source[way] == SOURCE_ENGINE) ? SOURCE_ENGINE : SOURCE_PIPE;
  end

  // SLOT CHECK
  // Outside the table clear, no memory is written in an A slot, so a write
  // can never meet a lookup read, however the unit gates open and close.
  logic clearing_applied;

  always_ff @(posedge clk) begin
    clearing_applied <= clearing;
  end

  always_ff @(posedge clk) begin
    if (!core_reset && !clearing_applied) begin
      assert (!(slot_phase && (write_enable != 6'd0)))
        else $error("memory write in an A slot");
      assert (a_slot == slot_phase)
        else $error("local slot phase out of step");
    end
  end

endmodule
