// Remote interface: remote issue, return buffer, invalidation sequencer and their crossings.
module rap_remote
  import rap_pkg::*;
(
  input  logic                clk_px,
  input  logic                clk_issue,
  input  logic                clk_d2d,
  input  logic                rst_px_n,
  input  logic                rst_d2d_n,
  input  logic                rst_ring_n,
  input  logic                rst_px,
  input  logic                rst_d2d,
  input  logic                scan_mode,

  // REMOTE LINK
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

  // PIPELINE
  input  logic                miss_valid,
  input  logic [39:0]         miss_line,
  input  logic [9:0]          miss_entry,
  output logic                issue_ready,
  output logic                ret_valid,
  output logic [9:0]          ret_entry,
  output logic [1:0]          ret_state,
  output logic                ret_error,
  input  logic                ret_claim,
  output logic [511:0]        ret_line,
  output logic                probe_valid,
  output logic [39:0]         probe_line,
  input  logic                probe_take,
  input  logic                probe_done,
  input  logic                probe_ack,

  // RESET RECOVERY
  input  logic                clear_done,
  output logic                px_ready,
  output logic                d2d_hold,
  output logic                sweep_start,
  input  logic                sweep_done,

  // ACTIVITY AND STATISTICS
  output logic                issue_active,
  output logic                crossing_pending,
  output logic                count_return,
  output logic                count_invalidation,
  output logic                count_drop
);

  // RESETS AND RECOVERY
  logic crossing_reset_px;
  logic request_discard;
  logic generation;
  logic px_reset_d2d;
  logic crossing_reset_d2d;
  logic link_start;
  logic drained;
  logic return_arrival;

  rap_remote_reset u_reset (
    .clk_px             (clk_px),
    .clk_d2d            (clk_d2d),
    .rst_px_n           (rst_px_n),
    .rst_d2d_n          (rst_d2d_n),
    .rst_ring_n         (rst_ring_n),
    .rst_px             (rst_px),
    .rst_d2d            (rst_d2d),
    .scan_mode          (scan_mode),
    .clear_done         (clear_done),
    .sweep_done         (sweep_done),
    .crossing_reset_px  (crossing_reset_px),
    .request_discard    (request_discard),
    .generation         (generation),
    .px_ready           (px_ready),
    .d2d_hold           (d2d_hold),
    .sweep_start        (sweep_start),
    .request_sent       (rmt_req_valid),
    .request_generation (rmt_req_data[RREQ_GEN_BIT]),
    .return_arrival     (return_arrival),
    .return_generation  (rmt_rsp_data[RRSP_GEN_BIT]),
    .px_reset_d2d       (px_reset_d2d),
    .crossing_reset_d2d (crossing_reset_d2d),
    .link_start         (link_start),
    .drained            (drained)
  );

  // REMOTE ISSUE
  rap_remote_issue u_issue (
    .clk_px             (clk_px),
    .clk_issue          (clk_issue),
    .clk_d2d            (clk_d2d),
    .rst_d2d            (rst_d2d),
    .crossing_reset_px  (crossing_reset_px),
    .crossing_reset_d2d (crossing_reset_d2d),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_entry         (miss_entry),
    .request_discard    (request_discard),
    .generation         (generation),
    .issue_ready        (issue_ready),
    .rmt_req_valid      (rmt_req_valid),
    .rmt_req_data       (rmt_req_data),
    .rmt_req_credit     (rmt_req_credit)
  );

  // RETURN BUFFER
  logic [3:0] invalidation_count;
  logic [6:0] return_count;
  logic [3:0] probe_done_count;
  logic [6:0] consumed_count;
  logic       return_drop;
  logic       return_pending;
  logic       return_issue_load;

  rap_return_buffer u_return (
    .clk_px             (clk_px),
    .clk_issue          (clk_issue),
    .clk_d2d            (clk_d2d),
    .rst_px             (rst_px),
    .rst_d2d            (rst_d2d),
    .crossing_reset_px  (crossing_reset_px),
    .crossing_reset_d2d (crossing_reset_d2d),
    .rmt_rsp_valid      (rmt_rsp_valid),
    .rmt_rsp_data       (rmt_rsp_data),
    .rmt_rsp_credit     (rmt_rsp_credit),
    .drained            (drained),
    .link_start         (link_start),
    .invalidation_count (invalidation_count),
    .return_arrival     (return_arrival),
    .return_count       (return_count),
    .generation         (generation),
    .px_ready           (px_ready),
    .probe_done_count   (probe_done_count),
    .ret_valid          (ret_valid),
    .ret_entry          (ret_entry),
    .ret_state          (ret_state),
    .ret_error          (ret_error),
    .ret_claim          (ret_claim),
    .ret_line           (ret_line),
    .return_drop        (return_drop),
    .consumed_count     (consumed_count),
    .return_pending     (return_pending),
    .issue_load         (return_issue_load)
  );

  // INVALIDATION SEQUENCER
  logic invalidation_pending;
  logic probe_issue_load;

  rap_inv_seq u_invalidation (
    .clk_px               (clk_px),
    .clk_issue            (clk_issue),
    .clk_d2d              (clk_d2d),
    .rst_px               (rst_px),
    .rst_d2d              (rst_d2d),
    .crossing_reset_px    (crossing_reset_px),
    .crossing_reset_d2d   (crossing_reset_d2d),
    .px_reset_d2d         (px_reset_d2d),
    .rmt_inv_valid        (rmt_inv_valid),
    .rmt_inv_data         (rmt_inv_data),
    .rmt_inv_credit       (rmt_inv_credit),
    .rmt_ack_valid        (rmt_ack_valid),
    .rmt_ack_data         (rmt_ack_data),
    .rmt_ack_credit       (rmt_ack_credit),
    .link_start           (link_start),
    .return_count         (return_count),
    .invalidation_count   (invalidation_count),
    .consumed_count       (consumed_count),
    .probe_valid          (probe_valid),
    .probe_line           (probe_line),
    .probe_take           (probe_take),
    .probe_done           (probe_done),
    .probe_ack            (probe_ack),
    .probe_done_count     (probe_done_count),
    .invalidation_pending (invalidation_pending),
    .issue_load           (probe_issue_load)
  );

  // ACTIVITY AND STATISTICS
  // clk_issue carries only data registers, each loaded on a miss, a header or probe load, a claim or
  // a px reset
  assign issue_active = rst_px | miss_valid | return_issue_load | probe_issue_load;
  assign crossing_pending = return_pending | invalidation_pending;
  assign count_return = ret_claim;
  assign count_invalidation = probe_take;
  assign count_drop = return_drop;

endmodule
