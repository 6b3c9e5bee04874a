// Flow pairing and feature engine: descriptors in, merged flow records out, registers on a ring.
module fulvetta_fpe #(
  parameter int STASH_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [191:0] desc_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic [5:0]   ring_id,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  fpe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_reset (core_reset),
    .ring_reset (ring_reset)
  );

  // INGRESS
  logic         table_ready;
  logic         config_ready;
  logic         space_ok;
  logic         slot_phase;
  logic         pkt_valid;
  logic [191:0] pkt_data;
  logic         count_desc;

  fpe_ingress u_ingress (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .table_ready  (table_ready),
    .config_ready (config_ready),
    .space_ok     (space_ok),
    .slot_phase   (slot_phase),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .count_desc   (count_desc)
  );

  // FLOW TABLE
  logic [31:0]  seed0;
  logic [31:0]  seed1;
  logic [7:0]   timeout;
  logic         age_enable;
  logic         handoff_valid;
  logic         handoff_window;
  logic [1:0]   handoff_reason;
  logic [103:0] handoff_key;
  logic         handoff_first_dir;
  logic         handoff_reverse_seen;
  logic         handoff_last_dir;
  logic [255:0] handoff_forward;
  logic [255:0] handoff_reverse;
  logic         count_flow_created;
  logic         count_close;
  logic         count_idle;
  logic         count_evict;
  logic         count_displace;
  logic         count_park;
  logic         count_retry;
  logic [5:0]   stash_level;

  fpe_flow_table #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_flow_table (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .slot_phase           (slot_phase),
    .pkt_valid            (pkt_valid),
    .pkt_data             (pkt_data),
    .seed0                (seed0),
    .seed1                (seed1),
    .timeout              (timeout),
    .age_enable           (age_enable),
    .space_ok             (space_ok),
    .table_ready          (table_ready),
    .handoff_valid        (handoff_valid),
    .handoff_window       (handoff_window),
    .handoff_reason       (handoff_reason),
    .handoff_key          (handoff_key),
    .handoff_first_dir    (handoff_first_dir),
    .handoff_reverse_seen (handoff_reverse_seen),
    .handoff_last_dir     (handoff_last_dir),
    .handoff_forward      (handoff_forward),
    .handoff_reverse      (handoff_reverse),
    .count_flow_created   (count_flow_created),
    .count_close          (count_close),
    .count_idle           (count_idle),
    .count_evict          (count_evict),
    .count_displace       (count_displace),
    .count_park           (count_park),
    .count_retry          (count_retry),
    .stash_level          (stash_level)
  );

  // JOIN
  logic         join_valid;
  logic [255:0] join_record;

  fpe_join u_join (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .handoff_valid        (handoff_valid),
    .handoff_window       (handoff_window),
    .handoff_reason       (handoff_reason),
    .handoff_key          (handoff_key),
    .handoff_first_dir    (handoff_first_dir),
    .handoff_reverse_seen (handoff_reverse_seen),
    .handoff_last_dir     (handoff_last_dir),
    .handoff_forward      (handoff_forward),
    .handoff_reverse      (handoff_reverse),
    .join_valid           (join_valid),
    .join_record          (join_record)
  );

  // EXPORT
  logic count_record;

  fpe_export u_export (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .join_valid   (join_valid),
    .join_record  (join_record),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .space_ok     (space_ok),
    .count_record (count_record)
  );

  // RING CROSSINGS
  logic        update_request;
  logic [10:0] update_data;
  logic        update_acknowledge;
  logic        fetch_request;
  logic        fetch_acknowledge;
  logic [72:0] fetch_data;
  logic        snapshot_request;
  logic [3:0]  snapshot_index;
  logic [31:0] snapshot_data;
  logic        snapshot_acknowledge;

  fpe_ring_bridge u_ring_bridge (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .count_desc           (count_desc),
    .count_record         (count_record),
    .count_flow_created   (count_flow_created),
    .count_close          (count_close),
    .count_idle           (count_idle),
    .count_evict          (count_evict),
    .count_displace       (count_displace),
    .count_park           (count_park),
    .count_retry          (count_retry),
    .stash_level          (stash_level),
    .update_request       (update_request),
    .update_data          (update_data),
    .update_acknowledge   (update_acknowledge),
    .fetch_request        (fetch_request),
    .fetch_acknowledge    (fetch_acknowledge),
    .fetch_data           (fetch_data),
    .snapshot_request     (snapshot_request),
    .snapshot_index       (snapshot_index),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .seed0                (seed0),
    .seed1                (seed1),
    .timeout              (timeout),
    .age_enable           (age_enable),
    .config_ready         (config_ready)
  );

  // RING NODE
  fpe_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_id              (ring_id),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .update_request       (update_request),
    .update_data          (update_data),
    .update_acknowledge   (update_acknowledge),
    .fetch_request        (fetch_request),
    .fetch_acknowledge    (fetch_acknowledge),
    .fetch_data           (fetch_data),
    .snapshot_request     (snapshot_request),
    .snapshot_index       (snapshot_index),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 12'd0;

endmodule
