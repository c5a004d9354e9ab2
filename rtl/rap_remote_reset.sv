// Reset crossing between px and d2d, drain report after a px reset and recovery after a d2d reset.
module rap_remote_reset (
  input  logic clk_px,
  input  logic clk_d2d,
  input  logic rst_px_n,
  input  logic rst_d2d_n,
  input  logic rst_ring_n,
  input  logic rst_px,
  input  logic rst_d2d,
  input  logic scan_mode,

  // PX SIDE
  input  logic clear_done,
  input  logic sweep_done,
  output logic crossing_reset_px,
  output logic request_discard,
  output logic generation,
  output logic px_ready,
  output logic d2d_hold,
  output logic sweep_start,

  // D2D SIDE
  input  logic request_sent,
  input  logic request_generation,
  input  logic return_arrival,
  input  logic return_generation,
  output logic px_reset_d2d,          // px reset level as seen in d2d
  output logic crossing_reset_d2d,
  output logic link_start,
  output logic drained
);

  // D2D RESET INTO PX
  logic d2d_reset_async;
  logic d2d_reset_px;                 // d2d reset level as seen in px

  rap_reset_sync u_d2d_reset_sync (
    .clk       (clk_px),
    .reset_n   (rst_d2d_n),
    .scan_mode (scan_mode),
    .reset     (d2d_reset_async)
  );

  // The reset synchronizer asserts asynchronously, so its level passes two more flops before it
  // reaches logic that lives through the reset
  rap_sync u_d2d_reset_level (
    .clk      (clk_px),
    .reset    (1'b0),
    .async_in (d2d_reset_async),
    .sync_out (d2d_reset_px)
  );

  // The crossing's px registers are cleared from the reset synchronizer registered once, one edge
  // ahead of the level, because a cleared d2d pointer also passes two flops and could otherwise be
  // used a cycle before the level when the two first stages resolve apart. The level ends the reset,
  // and rst_px keeps this flop apart from the level's first stage, which has the same input.
  logic d2d_reset_early;              // d2d reset registered once in px

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      d2d_reset_early <= 1'b0;
    end else begin
      d2d_reset_early <= d2d_reset_async;
    end
  end

  assign crossing_reset_px = rst_px | d2d_reset_early | d2d_reset_px;

  // D2D RESET RECOVERY
  logic sweeping;                     // sweep_start sent, sweep_done not yet seen
  logic sweep_running;                // a sweep in the pipeline has not ended
  logic sweep_launch;

  assign sweep_launch = d2d_hold & !sweeping & !d2d_reset_px & !sweep_running & clear_done;

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      d2d_hold <= 1'b0;
      sweeping <= 1'b0;
    end else if (d2d_reset_px) begin
      d2d_hold <= 1'b1;
      sweeping <= 1'b0;
    end else if (sweep_launch) begin
      sweeping <= 1'b1;
    end else if (sweeping & sweep_done) begin
      d2d_hold <= 1'b0;
      sweeping <= 1'b0;
    end
  end

  // A sweep cut short by a second d2d reset still runs to its sweep_done, and the next one waits
  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      sweep_running <= 1'b0;
    end else if (sweep_launch) begin
      sweep_running <= 1'b1;
    end else if (sweep_done) begin
      sweep_running <= 1'b0;
    end
  end

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= sweep_launch;
    end
  end

  // GENERATION
  // The generation lives through a px reset, because reads made before it may still be answered. It
  // flips at every d2d reset, also one during a px reset, so that no read made before a link reset
  // matches after it. Only power-up, with all three resets asserted together, sets it.
  logic ring_reset_async;
  logic ring_reset_px;                // ring reset level as seen in px
  logic d2d_reset_seen;
  logic power_up;

  rap_reset_sync u_ring_reset_px_sync (
    .clk       (clk_px),
    .reset_n   (rst_ring_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset_async)
  );

  rap_sync u_ring_reset_level (
    .clk      (clk_px),
    .reset    (1'b0),
    .async_in (ring_reset_async),
    .sync_out (ring_reset_px)
  );

  assign power_up = rst_px & d2d_reset_px & ring_reset_px;

  always_ff @(posedge clk_px) begin
    d2d_reset_seen <= d2d_reset_px;
    if (power_up) begin
      generation <= 1'b0;
    end else if (d2d_reset_px & !d2d_reset_seen) begin
      generation <= !generation;
    end
  end

  // Misses are dropped from the reset up to and including the sweep_start cycle, since any miss in
  // that cycle was made before the pipeline saw sweep_start, so every entry gets exactly one request
  assign request_discard = crossing_reset_px | (d2d_hold & !sweeping) | sweep_start;

  // PX READY
  logic drained_px;

  rap_sync u_drained_sync (
    .clk      (clk_px),
    .reset    (rst_px),
    .async_in (drained),
    .sync_out (drained_px)
  );

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      px_ready <= 1'b0;
    end else begin
      px_ready <= clear_done & drained_px;
    end
  end

  // PX RESET INTO D2D
  logic px_reset_async;

  rap_reset_sync u_px_reset_sync (
    .clk       (clk_d2d),
    .reset_n   (rst_px_n),
    .scan_mode (scan_mode),
    .reset     (px_reset_async)
  );

  rap_sync u_px_reset_level (
    .clk      (clk_d2d),
    .reset    (1'b0),
    .async_in (px_reset_async),
    .sync_out (px_reset_d2d)
  );

  // The d2d registers are cleared the same way, so that no return credit, request read or acknowledge
  // release follows a px pointer that the px reset has already cleared
  logic px_reset_early;               // px reset registered once in d2d

  always_ff @(posedge clk_d2d) begin
    if (rst_d2d) begin
      px_reset_early <= 1'b0;
    end else begin
      px_reset_early <= px_reset_async;
    end
  end

  assign crossing_reset_d2d = rst_d2d | px_reset_early | px_reset_d2d;

  // LINK START
  logic link_waiting;                 // initial credits not yet given since the d2d reset

  // Cleared only when the start is given, because px_reset_early can hold the start off for a cycle
  // in which px_reset_d2d is still 0
  always_ff @(posedge clk_d2d) begin
    if (rst_d2d) begin
      link_waiting <= 1'b1;
    end else if (link_start) begin
      link_waiting <= 1'b0;
    end
  end

  assign link_start = link_waiting & !crossing_reset_d2d;

  // LINES OUTSTANDING ON THE LINK
  // Requests sent since the d2d reset all carry one generation, so only returns of that generation
  // answer them. A return of an older request may still come and is not counted.
  logic [8:0] outstanding;
  logic [8:0] outstanding_next;
  logic       sent_generation;
  logic       return_counted;

  always_ff @(posedge clk_d2d) begin
    if (request_sent) begin
      sent_generation <= request_generation;
    end
  end

  assign return_counted = return_arrival & (return_generation == sent_generation) & (outstanding != '0);
  assign outstanding_next = outstanding + 9'(request_sent) - 9'(return_counted);

  always_ff @(posedge clk_d2d) begin
    if (rst_d2d) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // DRAIN AFTER A PX RESET
  always_ff @(posedge clk_d2d) begin
    if (rst_d2d) begin
      drained <= 1'b1;
    end else begin
      drained <= !px_reset_d2d & (drained | (outstanding_next == '0));
    end
  end

endmodule
