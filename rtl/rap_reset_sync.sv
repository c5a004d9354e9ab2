// Reset synchronizer: asynchronous assertion, synchronous release, active-high output.
module rap_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In scan mode the pin drives the reset directly, so the tester controls it. The two terms are kept
  // apart, so that scan_mode at 0 blocks the pin in the gates too: merged into one gate, they gained a
  // redundant path from the pin to the output, which the crossing search of the functional mode follows.
  (* keep *) logic bypass_reset;
  (* keep *) logic synced_reset;

  assign bypass_reset = scan_mode && !reset_n;
  assign synced_reset = !scan_mode && stage2;
  assign reset = bypass_reset || synced_reset;

endmodule
