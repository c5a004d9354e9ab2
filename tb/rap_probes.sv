// The testbench's probes, bound into the design for the project's own runs only.

bind rap_remote_issue rap_issue_probe u_latency_probe (
  .write_clk    (u_request_line.write_clk),
  .write_enable (u_request_line.write_enable),
  .write_data   (u_request_line.write_data)
);

bind rap_return_buffer rap_return_probe u_latency_probe (
  .write_clk    (g_part[4].u_line.write_clk),
  .write_enable (g_part[4].u_line.write_enable),
  .write_data   (g_part[4].u_line.write_data)
);

bind rap_clock_control rap_gate_probe u_gate_probe (
  .clk_px          (clk_px),
  .rst_px          (rst_px),
  .port_wake       (port_wake),
  .port_req_valid  (port_req_valid),
  .port_rsp_credit (port_rsp_credit),
  .port_busy       (port_busy),
  .clk_port        (clk_port),
  .clk_lookup      (clk_lookup),
  .clk_fanout      (clk_fanout),
  .clk_issue       (clk_issue)
);

bind rap_port rap_port_probe u_slot_probe (
  .clk_px        (clk_px),
  .rst_px_n      (rst_px_n),
  .bc_valid      (bc_valid),
  .bc_data       (bc_data),
  .arb_req_valid (arb_req_valid),
  .arb_req_data  (arb_req_data)
);
