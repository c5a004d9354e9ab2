// Idle check of the regional clock gates, bound into the gate cell.

bind ICGx2_ASAP7_75t_R rap_gate_cell_probe u_gate_cell_probe (
  .gated_clk (GCLK)
);
