// Core side of the ring crossings: register updates, the fetch after reset and counter snapshots.
module fpe_ring_bridge (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        count_desc,
  input  logic        count_record,
  input  logic        count_flow_created,
  input  logic        count_close,
  input  logic        count_idle,
  input  logic        count_evict,
  input  logic        count_displace,
  input  logic        count_park,
  input  logic        count_retry,
  input  logic [5:0]  stash_level,
  input  logic        update_request,
  input  logic [10:0] update_data,
  output logic        update_acknowledge,
  output logic        fetch_request,
  input  logic        fetch_acknowledge,
  input  logic [72:0] fetch_data,
  output logic        snapshot_request,
  output logic [3:0]  snapshot_index,
  output logic [31:0] snapshot_data,
  input  logic        snapshot_acknowledge,
  output logic [31:0] seed0,
  output logic [31:0] seed1,
  output logic [7:0]  timeout,
  output logic        age_enable,
  output logic        config_ready
);

  localparam logic [7:0] TIMEOUT_RESET = 8'h20;
  localparam logic [3:0] LAST_INDEX = 4'd9;

  // SYNCHRONIZERS
  logic update_request_sync;
  logic fetch_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  fpe_sync u_update_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (update_request_sync)
  );

  fpe_sync u_fetch_acknowledge_sync (
    .clk (clk),
    .d   (fetch_acknowledge),
    .q   (fetch_acknowledge_sync)
  );

  fpe_sync u_snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // HANDSHAKE STEPS
  // Each request rises only after its acknowledge has been seen low, so an
  // acknowledge left over from before a reset is never taken for a new one.
  // Snapshots start only after the fetch: the ring answered a request raised
  // after the reset, so it has also seen the snapshot request low and cannot
  // still be taking the old word when a new one is loaded.
  logic update_take;
  logic fetch_start;
  logic fetch_take;
  logic snapshot_start;
  logic snapshot_done;

  assign update_take = update_request_sync & ~update_acknowledge;
  assign fetch_start = ~config_ready & ~fetch_request & ~fetch_acknowledge_sync;
  assign fetch_take = fetch_request & fetch_acknowledge_sync;
  assign snapshot_start = config_ready & ~snapshot_request & ~snapshot_acknowledge_sync;
  assign snapshot_done = snapshot_request & snapshot_acknowledge_sync;

  // EVENT REGISTER
  // The table's event pulses are registered on the free clock before they
  // reach the gate enable, since some of them follow memory read data. The
  // descriptor and record pulses already come from flops.
  logic [6:0] table_events;
  logic       count_event;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_events <= 7'd0;
    end else begin
      table_events <= {count_retry, count_park, count_displace, count_evict, count_idle, count_close, count_flow_created};
    end
  end

  assign count_event = |table_events | count_desc | count_record;

  // CLOCK GATE
  logic gated_clk;
  logic enable;

  assign enable = (update_request_sync ^ update_acknowledge) | fetch_start | fetch_take | snapshot_start | snapshot_done | count_event | core_reset;

  fpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COUNTERS
  logic [31:0] desc_count;
  logic [31:0] record_count;
  logic [31:0] flow_count;
  logic [31:0] close_count;
  logic [31:0] idle_count;
  logic [31:0] evict_count;
  logic [31:0] displace_count;
  logic [31:0] park_count;
  logic [31:0] retry_count;

  fpe_counters u_counters (
    .clk                (gated_clk),
    .core_reset         (core_reset),
    .count_desc         (count_desc),
    .count_record       (count_record),
    .count_flow_created (table_events[0]),
    .count_close        (table_events[1]),
    .count_idle         (table_events[2]),
    .count_evict        (table_events[3]),
    .count_displace     (table_events[4]),
    .count_park         (table_events[5]),
    .count_retry        (table_events[6]),
    .desc_count         (desc_count),
    .record_count       (record_count),
    .flow_count         (flow_count),
    .close_count        (close_count),
    .idle_count         (idle_count),
    .evict_count        (evict_count),
    .displace_count     (displace_count),
    .park_count         (park_count),
    .retry_count        (retry_count)
  );

  // SNAPSHOT SELECT
  // Index order follows the register addresses from DESC_COUNT up.
  logic [3:0]  snapshot_next;
  logic [31:0] snapshot_value;

  always_comb begin
    case (snapshot_next)
      4'd0: snapshot_value = desc_count;
      4'd1: snapshot_value = record_count;
      4'd2: snapshot_value = flow_count;
      4'd3: snapshot_value = close_count;
      4'd4: snapshot_value = idle_count;
      4'd5: snapshot_value = evict_count;
      4'd6: snapshot_value = displace_count;
      4'd7: snapshot_value = park_count;
      4'd8: snapshot_value = retry_count;
      default: snapshot_value = {26'd0, stash_level};
    endcase
  end

  // HANDSHAKE REGISTERS
  // CONTROL and TIMEOUT take their reset values only until the fetch, which
  // overwrites them before the table takes a descriptor.
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      update_acknowledge <= 1'b0;
      fetch_request <= 1'b0;
      config_ready <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_next <= 4'd0;
      age_enable <= 1'b1;
      timeout <= TIMEOUT_RESET;
    end else begin
      update_acknowledge <= update_request_sync;
      if (update_take & update_data[9]) begin
        age_enable <= update_data[0];
      end
      if (update_take & update_data[10]) begin
        timeout <= update_data[8:1];
      end

      if (fetch_start) begin
        fetch_request <= 1'b1;
      end
      if (fetch_take) begin
        fetch_request <= 1'b0;
        config_ready <= 1'b1;
        age_enable <= fetch_data[0];
        timeout <= fetch_data[8:1];
      end

      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_done) begin
        snapshot_request <= 1'b0;
        snapshot_next <= snapshot_next == LAST_INDEX ? 4'd0 : snapshot_next + 4'd1;
      end
    end
  end

  // HELD DATA
  // Seeds change only with the fetch, and the snapshot word and its index
  // only as the request rises, so all are stable while the other side
  // samples them. Neither the word nor the index has a reset, because a
  // core reset can fall after the ring has caught the request.
  always_ff @(posedge gated_clk) begin
    if (fetch_take) begin
      seed0 <= fetch_data[40:9];
      seed1 <= fetch_data[72:41];
    end
    if (snapshot_start) begin
      snapshot_data <= snapshot_value;
      snapshot_index <= snapshot_next;
    end
  end

endmodule
