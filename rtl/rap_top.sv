// Top of Merula-RAP: eight port partitions, the lookup pipeline, the remote interface and all SRAMs.
module rap_top
  import rap_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk_px,
  input  logic                clk_d2d,
  input  logic                clk_ring,
  input  logic                scan_clk,
  input  logic                rst_px_n,
  input  logic                rst_d2d_n,
  input  logic                rst_ring_n,

  // TEST
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  // MESH STOP 0
  input  logic                port0_req_valid,
  input  logic [95:0]         port0_req_data,
  output logic                port0_req_credit,
  output logic                port0_rsp_valid,
  output logic [271:0]        port0_rsp_data,
  input  logic                port0_rsp_credit,
  input  logic                port0_wake,

  // MESH STOP 1
  input  logic                port1_req_valid,
  input  logic [95:0]         port1_req_data,
  output logic                port1_req_credit,
  output logic                port1_rsp_valid,
  output logic [271:0]        port1_rsp_data,
  input  logic                port1_rsp_credit,
  input  logic                port1_wake,

  // MESH STOP 2
  input  logic                port2_req_valid,
  input  logic [95:0]         port2_req_data,
  output logic                port2_req_credit,
  output logic                port2_rsp_valid,
  output logic [271:0]        port2_rsp_data,
  input  logic                port2_rsp_credit,
  input  logic                port2_wake,

  // MESH STOP 3
  input  logic                port3_req_valid,
  input  logic [95:0]         port3_req_data,
  output logic                port3_req_credit,
  output logic                port3_rsp_valid,
  output logic [271:0]        port3_rsp_data,
  input  logic                port3_rsp_credit,
  input  logic                port3_wake,

  // MESH STOP 4
  input  logic                port4_req_valid,
  input  logic [95:0]         port4_req_data,
  output logic                port4_req_credit,
  output logic                port4_rsp_valid,
  output logic [271:0]        port4_rsp_data,
  input  logic                port4_rsp_credit,
  input  logic                port4_wake,

  // MESH STOP 5
  input  logic                port5_req_valid,
  input  logic [95:0]         port5_req_data,
  output logic                port5_req_credit,
  output logic                port5_rsp_valid,
  output logic [271:0]        port5_rsp_data,
  input  logic                port5_rsp_credit,
  input  logic                port5_wake,

  // MESH STOP 6
  input  logic                port6_req_valid,
  input  logic [95:0]         port6_req_data,
  output logic                port6_req_credit,
  output logic                port6_rsp_valid,
  output logic [271:0]        port6_rsp_data,
  input  logic                port6_rsp_credit,
  input  logic                port6_wake,

  // MESH STOP 7
  input  logic                port7_req_valid,
  input  logic [95:0]         port7_req_data,
  output logic                port7_req_credit,
  output logic                port7_rsp_valid,
  output logic [271:0]        port7_rsp_data,
  input  logic                port7_rsp_credit,
  input  logic                port7_wake,

  // REMOTE
  output logic                rmt_req_valid,
  output logic [95:0]         rmt_req_data,
  input  logic                rmt_req_credit,
  input  logic                rmt_rsp_valid,
  input  logic [271:0]        rmt_rsp_data,
  output logic                rmt_rsp_credit,
  input  logic                rmt_inv_valid,
  input  logic [63:0]         rmt_inv_data,
  output logic                rmt_inv_credit,
  output logic                rmt_ack_valid,
  output logic [15:0]         rmt_ack_data,
  input  logic                rmt_ack_credit,

  // REGISTER RING
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_valid,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_valid,
  output logic                ring_out_frame
);

  // CLOCK ROOTS
  logic clk_px_root;
  logic clk_d2d_root;
  logic clk_ring_root;

  rap_clock_mux u_px_root_mux (
    .clk_functional (clk_px),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_px_root)
  );

  rap_clock_mux u_d2d_root_mux (
    .clk_functional (clk_d2d),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_d2d_root)
  );

  rap_clock_mux u_ring_root_mux (
    .clk_functional (clk_ring),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_ring_root)
  );

  // RESET SYNCHRONIZERS
  logic rst_px;
  logic rst_d2d;
  logic rst_ring;

  rap_reset_sync u_px_reset_sync (
    .clk       (clk_px_root),
    .reset_n   (rst_px_n),
    .scan_mode (scan_mode),
    .reset     (rst_px)
  );

  rap_reset_sync u_d2d_reset_sync (
    .clk       (clk_d2d_root),
    .reset_n   (rst_d2d_n),
    .scan_mode (scan_mode),
    .reset     (rst_d2d)
  );

  rap_reset_sync u_ring_reset_sync (
    .clk       (clk_ring_root),
    .reset_n   (rst_ring_n),
    .scan_mode (scan_mode),
    .reset     (rst_ring)
  );

  // Partitions stay in reset until the table is clear and every stale return has drained
  logic px_ready;
  logic port_reset;
  logic port_reset_n;
  logic port_ring_reset_n;

  assign port_reset = rst_px | !px_ready;
  assign port_reset_n = !port_reset;
  assign port_ring_reset_n = !rst_ring;

  // PORT BUNDLES
  logic [7:0]         mesh_req_valid;
  logic [7:0][95:0]   mesh_req_data;
  logic [7:0]         mesh_req_credit;
  logic [7:0]         mesh_rsp_valid;
  logic [7:0][271:0]  mesh_rsp_data;
  logic [7:0]         mesh_rsp_credit;
  logic [7:0]         mesh_wake;

  assign mesh_req_valid[0] = port0_req_valid;
  assign mesh_req_data[0] = port0_req_data;
  assign mesh_rsp_credit[0] = port0_rsp_credit;
  assign mesh_wake[0] = port0_wake;
  assign port0_req_credit = mesh_req_credit[0];
  assign port0_rsp_valid = mesh_rsp_valid[0];
  assign port0_rsp_data = mesh_rsp_data[0];

  assign mesh_req_valid[1] = port1_req_valid;
  assign mesh_req_data[1] = port1_req_data;
  assign mesh_rsp_credit[1] = port1_rsp_credit;
  assign mesh_wake[1] = port1_wake;
  assign port1_req_credit = mesh_req_credit[1];
  assign port1_rsp_valid = mesh_rsp_valid[1];
  assign port1_rsp_data = mesh_rsp_data[1];

  assign mesh_req_valid[2] = port2_req_valid;
  assign mesh_req_data[2] = port2_req_data;
  assign mesh_rsp_credit[2] = port2_rsp_credit;
  assign mesh_wake[2] = port2_wake;
  assign port2_req_credit = mesh_req_credit[2];
  assign port2_rsp_valid = mesh_rsp_valid[2];
  assign port2_rsp_data = mesh_rsp_data[2];

  assign mesh_req_valid[3] = port3_req_valid;
  assign mesh_req_data[3] = port3_req_data;
  assign mesh_rsp_credit[3] = port3_rsp_credit;
  assign mesh_wake[3] = port3_wake;
  assign port3_req_credit = mesh_req_credit[3];
  assign port3_rsp_valid = mesh_rsp_valid[3];
  assign port3_rsp_data = mesh_rsp_data[3];

  assign mesh_req_valid[4] = port4_req_valid;
  assign mesh_req_data[4] = port4_req_data;
  assign mesh_rsp_credit[4] = port4_rsp_credit;
  assign mesh_wake[4] = port4_wake;
  assign port4_req_credit = mesh_req_credit[4];
  assign port4_rsp_valid = mesh_rsp_valid[4];
  assign port4_rsp_data = mesh_rsp_data[4];

  assign mesh_req_valid[5] = port5_req_valid;
  assign mesh_req_data[5] = port5_req_data;
  assign mesh_rsp_credit[5] = port5_rsp_credit;
  assign mesh_wake[5] = port5_wake;
  assign port5_req_credit = mesh_req_credit[5];
  assign port5_rsp_valid = mesh_rsp_valid[5];
  assign port5_rsp_data = mesh_rsp_data[5];

  assign mesh_req_valid[6] = port6_req_valid;
  assign mesh_req_data[6] = port6_req_data;
  assign mesh_rsp_credit[6] = port6_rsp_credit;
  assign mesh_wake[6] = port6_wake;
  assign port6_req_credit = mesh_req_credit[6];
  assign port6_rsp_valid = mesh_rsp_valid[6];
  assign port6_rsp_data = mesh_rsp_data[6];

  assign mesh_req_valid[7] = port7_req_valid;
  assign mesh_req_data[7] = port7_req_data;
  assign mesh_rsp_credit[7] = port7_rsp_credit;
  assign mesh_wake[7] = port7_wake;
  assign port7_req_credit = mesh_req_credit[7];
  assign port7_rsp_valid = mesh_rsp_valid[7];
  assign port7_rsp_data = mesh_rsp_data[7];

  // PARTITION SIGNALS
  logic [7:0]         clk_port;
  logic [7:0]         arb_req_valid;
  logic [7:0][44:0]   arb_req_data;
  logic [7:0]         arb_req_credit;
  logic [7:0]         bc_valid;
  logic [527:0]       bc_data;
  logic [7:0]         bc_credit;
  logic [7:0]         port_busy;
  logic [7:0]         port_ring_wake;
  logic [8:0][7:0]    ring_data;
  logic [8:0]         ring_valid;
  logic [8:0]         ring_frame;
  logic [7:0]         top_ring_out_data;
  logic               top_ring_out_valid;
  logic               top_ring_out_frame;

  // Ring order: ports 0 to 3, the top's node, ports 4 to 7
  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;
  assign ring_frame[0] = ring_in_frame;
  assign ring_out_data = ring_data[8];
  assign ring_out_valid = ring_valid[8];
  assign ring_out_frame = ring_frame[8];

  rap_port u_port0 (
    .clk_px          (clk_port[0]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .mesh_req_valid  (mesh_req_valid[0]),
    .mesh_req_data   (mesh_req_data[0]),
    .mesh_req_credit (mesh_req_credit[0]),
    .mesh_rsp_valid  (mesh_rsp_valid[0]),
    .mesh_rsp_data   (mesh_rsp_data[0]),
    .mesh_rsp_credit (mesh_rsp_credit[0]),
    .arb_req_valid   (arb_req_valid[0]),
    .arb_req_data    (arb_req_data[0]),
    .arb_req_credit  (arb_req_credit[0]),
    .bc_valid        (bc_valid[0]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[0]),
    .busy            (port_busy[0]),
    .ring_wake       (port_ring_wake[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_frame   (ring_frame[0]),
    .ring_out_data   (ring_data[1]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_frame  (ring_frame[1])
  );

  rap_port u_port1 (
    .clk_px          (clk_port[1]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .mesh_req_valid  (mesh_req_valid[1]),
    .mesh_req_data   (mesh_req_data[1]),
    .mesh_req_credit (mesh_req_credit[1]),
    .mesh_rsp_valid  (mesh_rsp_valid[1]),
    .mesh_rsp_data   (mesh_rsp_data[1]),
    .mesh_rsp_credit (mesh_rsp_credit[1]),
    .arb_req_valid   (arb_req_valid[1]),
    .arb_req_data    (arb_req_data[1]),
    .arb_req_credit  (arb_req_credit[1]),
    .bc_valid        (bc_valid[1]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[1]),
    .busy            (port_busy[1]),
    .ring_wake       (port_ring_wake[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_frame   (ring_frame[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_frame  (ring_frame[2])
  );

  rap_port u_port2 (
    .clk_px          (clk_port[2]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .mesh_req_valid  (mesh_req_valid[2]),
    .mesh_req_data   (mesh_req_data[2]),
    .mesh_req_credit (mesh_req_credit[2]),
    .mesh_rsp_valid  (mesh_rsp_valid[2]),
    .mesh_rsp_data   (mesh_rsp_data[2]),
    .mesh_rsp_credit (mesh_rsp_credit[2]),
    .arb_req_valid   (arb_req_valid[2]),
    .arb_req_data    (arb_req_data[2]),
    .arb_req_credit  (arb_req_credit[2]),
    .bc_valid        (bc_valid[2]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[2]),
    .busy            (port_busy[2]),
    .ring_wake       (port_ring_wake[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_frame   (ring_frame[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_frame  (ring_frame[3])
  );

  rap_port u_port3 (
    .clk_px          (clk_port[3]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .mesh_req_valid  (mesh_req_valid[3]),
    .mesh_req_data   (mesh_req_data[3]),
    .mesh_req_credit (mesh_req_credit[3]),
    .mesh_rsp_valid  (mesh_rsp_valid[3]),
    .mesh_rsp_data   (mesh_rsp_data[3]),
    .mesh_rsp_credit (mesh_rsp_credit[3]),
    .arb_req_valid   (arb_req_valid[3]),
    .arb_req_data    (arb_req_data[3]),
    .arb_req_credit  (arb_req_credit[3]),
    .bc_valid        (bc_valid[3]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[3]),
    .busy            (port_busy[3]),
    .ring_wake       (port_ring_wake[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_frame   (ring_frame[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_frame  (ring_frame[4])
  );

  rap_port u_port4 (
    .clk_px          (clk_port[4]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .mesh_req_valid  (mesh_req_valid[4]),
    .mesh_req_data   (mesh_req_data[4]),
    .mesh_req_credit (mesh_req_credit[4]),
    .mesh_rsp_valid  (mesh_rsp_valid[4]),
    .mesh_rsp_data   (mesh_rsp_data[4]),
    .mesh_rsp_credit (mesh_rsp_credit[4]),
    .arb_req_valid   (arb_req_valid[4]),
    .arb_req_data    (arb_req_data[4]),
    .arb_req_credit  (arb_req_credit[4]),
    .bc_valid        (bc_valid[4]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[4]),
    .busy            (port_busy[4]),
    .ring_wake       (port_ring_wake[4]),
    .ring_in_data    (top_ring_out_data),
    .ring_in_valid   (top_ring_out_valid),
    .ring_in_frame   (top_ring_out_frame),
    .ring_out_data   (ring_data[5]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_frame  (ring_frame[5])
  );

  rap_port u_port5 (
    .clk_px          (clk_port[5]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .mesh_req_valid  (mesh_req_valid[5]),
    .mesh_req_data   (mesh_req_data[5]),
    .mesh_req_credit (mesh_req_credit[5]),
    .mesh_rsp_valid  (mesh_rsp_valid[5]),
    .mesh_rsp_data   (mesh_rsp_data[5]),
    .mesh_rsp_credit (mesh_rsp_credit[5]),
    .arb_req_valid   (arb_req_valid[5]),
    .arb_req_data    (arb_req_data[5]),
    .arb_req_credit  (arb_req_credit[5]),
    .bc_valid        (bc_valid[5]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[5]),
    .busy            (port_busy[5]),
    .ring_wake       (port_ring_wake[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_frame   (ring_frame[5]),
    .ring_out_data   (ring_data[6]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_frame  (ring_frame[6])
  );

  rap_port u_port6 (
    .clk_px          (clk_port[6]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .mesh_req_valid  (mesh_req_valid[6]),
    .mesh_req_data   (mesh_req_data[6]),
    .mesh_req_credit (mesh_req_credit[6]),
    .mesh_rsp_valid  (mesh_rsp_valid[6]),
    .mesh_rsp_data   (mesh_rsp_data[6]),
    .mesh_rsp_credit (mesh_rsp_credit[6]),
    .arb_req_valid   (arb_req_valid[6]),
    .arb_req_data    (arb_req_data[6]),
    .arb_req_credit  (arb_req_credit[6]),
    .bc_valid        (bc_valid[6]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[6]),
    .busy            (port_busy[6]),
    .ring_wake       (port_ring_wake[6]),
    .ring_in_data    (ring_data[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_frame   (ring_frame[6]),
    .ring_out_data   (ring_data[7]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_frame  (ring_frame[7])
  );

  rap_port u_port7 (
    .clk_px          (clk_port[7]),
    .clk_ring        (clk_ring_root),
    .rst_px_n        (port_reset_n),
    .rst_ring_n      (port_ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .mesh_req_valid  (mesh_req_valid[7]),
    .mesh_req_data   (mesh_req_data[7]),
    .mesh_req_credit (mesh_req_credit[7]),
    .mesh_rsp_valid  (mesh_rsp_valid[7]),
    .mesh_rsp_data   (mesh_rsp_data[7]),
    .mesh_rsp_credit (mesh_rsp_credit[7]),
    .arb_req_valid   (arb_req_valid[7]),
    .arb_req_data    (arb_req_data[7]),
    .arb_req_credit  (arb_req_credit[7]),
    .bc_valid        (bc_valid[7]),
    .bc_data         (bc_data),
    .bc_credit       (bc_credit[7]),
    .busy            (port_busy[7]),
    .ring_wake       (port_ring_wake[7]),
    .ring_in_data    (ring_data[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_frame   (ring_frame[7]),
    .ring_out_data   (ring_data[8]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_frame  (ring_frame[8])
  );

  // PIPELINE TO REMOTE
  logic               clk_lookup;
  logic               clk_fanout;
  logic               clk_issue;
  logic               miss_valid;
  logic [39:0]        miss_line;
  logic [9:0]         miss_entry;
  logic               issue_ready;
  logic               ret_valid;
  logic [9:0]         ret_entry;
  logic [1:0]         ret_state;
  logic               ret_error;
  logic               ret_claim;
  logic [511:0]       ret_line;
  logic               probe_valid;
  logic [39:0]        probe_line;
  logic               probe_take;
  logic               probe_done;
  logic               probe_ack;
  logic               clear_done;
  logic               d2d_hold;
  logic               sweep_start;
  logic               sweep_done;
  logic               lookup_active;
  logic               fanout_active;
  logic               issue_active;
  logic               crossing_pending;
  logic               cfg_hold;
  logic               count_request;
  logic               count_merge;
  logic               count_miss;
  logic               count_retry;
  logic               count_return;
  logic               count_invalidation;
  logic               count_drop;

  rap_pipeline u_pipeline (
    .clk_px         (clk_px_root),
    .clk_lookup     (clk_lookup),
    .clk_fanout     (clk_fanout),
    .rst_px         (rst_px),
    .arb_req_valid  (arb_req_valid),
    .arb_req_data   (arb_req_data),
    .arb_req_credit (arb_req_credit),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_credit      (bc_credit),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_entry     (miss_entry),
    .issue_ready    (issue_ready),
    .ret_valid      (ret_valid),
    .ret_entry      (ret_entry),
    .ret_state      (ret_state),
    .ret_error      (ret_error),
    .ret_claim      (ret_claim),
    .ret_line       (ret_line),
    .probe_valid    (probe_valid),
    .probe_line     (probe_line),
    .probe_take     (probe_take),
    .probe_done     (probe_done),
    .probe_ack      (probe_ack),
    .clear_done     (clear_done),
    .d2d_hold       (d2d_hold),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .cfg_hold       (cfg_hold),
    .lookup_active  (lookup_active),
    .fanout_active  (fanout_active),
    .count_request  (count_request),
    .count_merge    (count_merge),
    .count_miss     (count_miss),
    .count_retry    (count_retry)
  );

  rap_remote u_remote (
    .clk_px             (clk_px_root),
    .clk_issue          (clk_issue),
    .clk_d2d            (clk_d2d_root),
    .rst_px_n           (rst_px_n),
    .rst_d2d_n          (rst_d2d_n),
    .rst_ring_n         (rst_ring_n),
    .rst_px             (rst_px),
    .rst_d2d            (rst_d2d),
    .scan_mode          (scan_mode),
    .rmt_req_valid      (rmt_req_valid),
    .rmt_req_data       (rmt_req_data),
    .rmt_req_credit     (rmt_req_credit),
    .rmt_rsp_valid      (rmt_rsp_valid),
    .rmt_rsp_data       (rmt_rsp_data),
    .rmt_rsp_credit     (rmt_rsp_credit),
    .rmt_inv_valid      (rmt_inv_valid),
    .rmt_inv_data       (rmt_inv_data),
    .rmt_inv_credit     (rmt_inv_credit),
    .rmt_ack_valid      (rmt_ack_valid),
    .rmt_ack_data       (rmt_ack_data),
    .rmt_ack_credit     (rmt_ack_credit),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_entry         (miss_entry),
    .issue_ready        (issue_ready),
    .ret_valid          (ret_valid),
    .ret_entry          (ret_entry),
    .ret_state          (ret_state),
    .ret_error          (ret_error),
    .ret_claim          (ret_claim),
    .ret_line           (ret_line),
    .probe_valid        (probe_valid),
    .probe_line         (probe_line),
    .probe_take         (probe_take),
    .probe_done         (probe_done),
    .probe_ack          (probe_ack),
    .clear_done         (clear_done),
    .px_ready           (px_ready),
    .d2d_hold           (d2d_hold),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .issue_active       (issue_active),
    .crossing_pending   (crossing_pending),
    .count_return       (count_return),
    .count_invalidation (count_invalidation),
    .count_drop         (count_drop)
  );

  // CLOCK CONTROL
  rap_clock_control u_clock_control (
    .clk_px           (clk_px_root),
    .rst_px           (rst_px),
    .scan_en          (scan_en),
    .port_wake        (mesh_wake),
    .port_req_valid   (mesh_req_valid),
    .port_rsp_credit  (mesh_rsp_credit),
    .port_busy        (port_busy),
    .port_ring_wake   (port_ring_wake),
    .port_reset       (port_reset),
    .lookup_active    (lookup_active),
    .fanout_active    (fanout_active),
    .issue_active     (issue_active),
    .crossing_pending (crossing_pending),
    .clk_port         (clk_port),
    .clk_lookup       (clk_lookup),
    .clk_fanout       (clk_fanout),
    .clk_issue        (clk_issue)
  );

  // TOP REGISTERS
  rap_top_regs u_top_regs (
    .clk_px             (clk_px_root),
    .rst_px             (rst_px),
    .clk_ring           (clk_ring_root),
    .rst_ring           (rst_ring),
    .ring_in_data       (ring_data[4]),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_frame      (ring_frame[4]),
    .ring_out_data      (top_ring_out_data),
    .ring_out_valid     (top_ring_out_valid),
    .ring_out_frame     (top_ring_out_frame),
    .px_ready           (px_ready),
    .d2d_hold           (d2d_hold),
    .count_request      (count_request),
    .count_merge        (count_merge),
    .count_miss         (count_miss),
    .count_retry        (count_retry),
    .count_return       (count_return),
    .count_invalidation (count_invalidation),
    .count_drop         (count_drop),
    .cfg_hold           (cfg_hold)
  );

endmodule
