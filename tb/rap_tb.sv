module rap_tb;
  import rap_tb_pkg::*;
  timeunit 1ns;
  timeprecision 100fs;

  // CLOCKS, RESETS AND TEST PINS
  logic                    clk_px = 1'b0;
  logic                    clk_d2d = 1'b0;
  logic                    clk_ring = 1'b0;
  logic                    scan_clk = 1'b0;
  logic                    rst_px_n = 1'b0;
  logic                    rst_d2d_n = 1'b0;
  logic                    rst_ring_n = 1'b0;
  logic                    scan_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  logic [15:0]             scan_out;

  // MESH STOPS
  logic [PORTS-1:0]        port_wake;
  logic [PORTS-1:0]        port_req_valid;
  logic [PORTS-1:0][95:0]  port_req_data;
  logic [PORTS-1:0]        port_req_credit;
  logic [PORTS-1:0]        port_rsp_valid;
  logic [PORTS-1:0][271:0] port_rsp_data;
  logic [PORTS-1:0]        port_rsp_credit;

  // REMOTE LINK
  logic                    rmt_req_valid;
  logic [95:0]             rmt_req_data;
  logic                    rmt_req_credit;
  logic                    rmt_rsp_valid;
  logic [271:0]            rmt_rsp_data;
  logic                    rmt_rsp_credit;
  logic                    rmt_inv_valid;
  logic [63:0]             rmt_inv_data;
  logic                    rmt_inv_credit;
  logic                    rmt_ack_valid;
  logic [15:0]             rmt_ack_data;
  logic                    rmt_ack_credit;

  // REGISTER RING
  logic [7:0]              ring_in_data;
  logic                    ring_in_valid;
  logic                    ring_in_frame;
  logic [7:0]              ring_out_data;
  logic                    ring_out_valid;
  logic                    ring_out_frame;

  // DESIGN UNDER TEST
  rap_top dut (
    .clk_px           (clk_px),
    .clk_d2d          (clk_d2d),
    .clk_ring         (clk_ring),
    .scan_clk         (scan_clk),
    .rst_px_n         (rst_px_n),
    .rst_d2d_n        (rst_d2d_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .port0_req_valid  (port_req_valid[0]),
    .port0_req_data   (port_req_data[0]),
    .port0_req_credit (port_req_credit[0]),
    .port0_rsp_valid  (port_rsp_valid[0]),
    .port0_rsp_data   (port_rsp_data[0]),
    .port0_rsp_credit (port_rsp_credit[0]),
    .port0_wake       (port_wake[0]),
    .port1_req_valid  (port_req_valid[1]),
    .port1_req_data   (port_req_data[1]),
    .port1_req_credit (port_req_credit[1]),
    .port1_rsp_valid  (port_rsp_valid[1]),
    .port1_rsp_data   (port_rsp_data[1]),
    .port1_rsp_credit (port_rsp_credit[1]),
    .port1_wake       (port_wake[1]),
    .port2_req_valid  (port_req_valid[2]),
    .port2_req_data   (port_req_data[2]),
    .port2_req_credit (port_req_credit[2]),
    .port2_rsp_valid  (port_rsp_valid[2]),
    .port2_rsp_data   (port_rsp_data[2]),
    .port2_rsp_credit (port_rsp_credit[2]),
    .port2_wake       (port_wake[2]),
    .port3_req_valid  (port_req_valid[3]),
    .port3_req_data   (port_req_data[3]),
    .port3_req_credit (port_req_credit[3]),
    .port3_rsp_valid  (port_rsp_valid[3]),
    .port3_rsp_data   (port_rsp_data[3]),
    .port3_rsp_credit (port_rsp_credit[3]),
    .port3_wake       (port_wake[3]),
    .port4_req_valid  (port_req_valid[4]),
    .port4_req_data   (port_req_data[4]),
    .port4_req_credit (port_req_credit[4]),
    .port4_rsp_valid  (port_rsp_valid[4]),
    .port4_rsp_data   (port_rsp_data[4]),
    .port4_rsp_credit (port_rsp_credit[4]),
    .port4_wake       (port_wake[4]),
    .port5_req_valid  (port_req_valid[5]),
    .port5_req_data   (port_req_data[5]),
    .port5_req_credit (port_req_credit[5]),
    .port5_rsp_valid  (port_rsp_valid[5]),
    .port5_rsp_data   (port_rsp_data[5]),
    .port5_rsp_credit (port_rsp_credit[5]),
    .port5_wake       (port_wake[5]),
    .port6_req_valid  (port_req_valid[6]),
    .port6_req_data   (port_req_data[6]),
    .port6_req_credit (port_req_credit[6]),
    .port6_rsp_valid  (port_rsp_valid[6]),
    .port6_rsp_data   (port_rsp_data[6]),
    .port6_rsp_credit (port_rsp_credit[6]),
    .port6_wake       (port_wake[6]),
    .port7_req_valid  (port_req_valid[7]),
    .port7_req_data   (port_req_data[7]),
    .port7_req_credit (port_req_credit[7]),
    .port7_rsp_valid  (port_rsp_valid[7]),
    .port7_rsp_data   (port_rsp_data[7]),
    .port7_rsp_credit (port_rsp_credit[7]),
    .port7_wake       (port_wake[7]),
    .rmt_req_valid    (rmt_req_valid),
    .rmt_req_data     (rmt_req_data),
    .rmt_req_credit   (rmt_req_credit),
    .rmt_rsp_valid    (rmt_rsp_valid),
    .rmt_rsp_data     (rmt_rsp_data),
    .rmt_rsp_credit   (rmt_rsp_credit),
    .rmt_inv_valid    (rmt_inv_valid),
    .rmt_inv_data     (rmt_inv_data),
    .rmt_inv_credit   (rmt_inv_credit),
    .rmt_ack_valid    (rmt_ack_valid),
    .rmt_ack_data     (rmt_ack_data),
    .rmt_ack_credit   (rmt_ack_credit),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_frame   (ring_out_frame)
  );

  // BENCH MODELS
  for (genvar p = 0; p < PORTS; p++) begin : g_stop
    rap_mesh_stop #(
      .PORT (p)
    ) u_stop (
      .clk_px     (clk_px),
      .rst_px_n   (rst_px_n),
      .wake       (port_wake[p]),
      .req_valid  (port_req_valid[p]),
      .req_data   (port_req_data[p]),
      .req_credit (port_req_credit[p]),
      .rsp_valid  (port_rsp_valid[p]),
      .rsp_data   (port_rsp_data[p]),
      .rsp_credit (port_rsp_credit[p])
    );
  end

  rap_remote_home u_home (
    .clk_d2d        (clk_d2d),
    .rst_d2d_n      (rst_d2d_n),
    .rmt_req_valid  (rmt_req_valid),
    .rmt_req_data   (rmt_req_data),
    .rmt_req_credit (rmt_req_credit),
    .rmt_rsp_valid  (rmt_rsp_valid),
    .rmt_rsp_data   (rmt_rsp_data),
    .rmt_rsp_credit (rmt_rsp_credit),
    .rmt_inv_valid  (rmt_inv_valid),
    .rmt_inv_data   (rmt_inv_data),
    .rmt_inv_credit (rmt_inv_credit),
    .rmt_ack_valid  (rmt_ack_valid),
    .rmt_ack_data   (rmt_ack_data),
    .rmt_ack_credit (rmt_ack_credit)
  );

  rap_ring_ctrl u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  rap_ref_model u_model (
    .clk_px          (clk_px),
    .clk_d2d         (clk_d2d),
    .rst_px_n        (rst_px_n),
    .rst_d2d_n       (rst_d2d_n),
    .rst_ring_n      (rst_ring_n),
    .port_req_valid  (port_req_valid),
    .port_req_data   (port_req_data),
    .port_req_credit (port_req_credit),
    .port_rsp_valid  (port_rsp_valid),
    .port_rsp_data   (port_rsp_data),
    .port_rsp_credit (port_rsp_credit),
    .rmt_req_valid   (rmt_req_valid),
    .rmt_req_data    (rmt_req_data),
    .rmt_req_credit  (rmt_req_credit),
    .rmt_rsp_valid   (rmt_rsp_valid),
    .rmt_rsp_data    (rmt_rsp_data),
    .rmt_rsp_credit  (rmt_rsp_credit),
    .rmt_inv_valid   (rmt_inv_valid),
    .rmt_inv_data    (rmt_inv_data),
    .rmt_inv_credit  (rmt_inv_credit),
    .rmt_ack_valid   (rmt_ack_valid),
    .rmt_ack_data    (rmt_ack_data),
    .rmt_ack_credit  (rmt_ack_credit)
  );

  // CLOCKS
  // Each clock starts at its own random phase and keeps its own period, so the domains drift.
  bit      clocks_go = 0;
  realtime phase_px;
  realtime phase_d2d;
  realtime phase_ring;

  function automatic realtime high_time(realtime period);
    return real'(int'(period * 500.0)) / 1000.0;
  endfunction

  initial begin
    wait (clocks_go);
    #(phase_px);
    forever begin
      clk_px = 1'b1;
      #(high_time(period_px));
      clk_px = 1'b0;
      #(period_px - high_time(period_px));
    end
  end

  initial begin
    wait (clocks_go);
    #(phase_d2d);
    forever begin
      clk_d2d = 1'b1;
      #(high_time(period_d2d));
      clk_d2d = 1'b0;
      #(period_d2d - high_time(period_d2d));
    end
  end

  realtime first_ring_edge;

  initial begin
    wait (clocks_go);
    #(phase_ring);
    first_ring_edge = $realtime;
    forever begin
      clk_ring = 1'b1;
      #(high_time(period_ring));
      clk_ring = 1'b0;
      #(period_ring - high_time(period_ring));
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  end

  // WAITING
  // The sequencer acts half a picosecond after the edge or event it waited for. Every clock edge
  // falls on a whole picosecond, so the sequencer never shares a time step with a mesh stop, the
  // remote side or the ring controller, and what they see does not depend on the process order.
  localparam realtime STEP = 0.0005;

  task automatic px_cycles(int count);
    if (count > 0) begin
      repeat (count) @(negedge clk_px);
      #(STEP);
    end
  endtask

  task automatic d2d_cycles(int count);
    if (count > 0) begin
      repeat (count) @(negedge clk_d2d);
      #(STEP);
    end
  endtask

  task automatic random_delay(realtime limit);
    #(real'(random_below(int'(limit * 1000.0) + 1)) / 1000.0);
  endtask

  function automatic bit programs_empty();
    for (int p = 0; p < PORTS; p++) begin
      if (stop_program[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ready(realtime limit, string when);
    realtime start;
    bit      all_ready;
    start = $realtime;
    do begin
      px_cycles(1);
      all_ready = 1;
      for (int p = 0; p < PORTS; p++) begin
        all_ready &= stop_ready[p];
      end
      if ($realtime - start > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!stop_ready[p]) begin
            report_error($sformatf("port %0d: no request credit %0.0f ns %s", p, limit, when));
          end
        end
        return;
      end
    end while (!all_ready);
  endtask

  task automatic wait_lines(int port, int count, realtime limit, string what);
    realtime start;
    start = $realtime;
    while (stop_lines[port] < count) begin
      px_cycles(1);
      if ($realtime - start > limit) begin
        report_error($sformatf("port %0d: %s did not arrive within %0.0f ns", port, what, limit));
        return;
      end
    end
  endtask

  // RING ACCESS
  task automatic ring_transfer(input int hops, input bit write, input logic [7:0] address,
                               input logic [31:0] write_data, output logic [31:0] read_data, output bit ok);
    u_ring.access(hops, write, address, write_data, read_data, ok);
    #(STEP);
  endtask

  task automatic ring_read(int hops, logic [7:0] address, output logic [31:0] data);
    bit ok;
    ring_transfer(hops, 0, address, 32'h0, data, ok);
    if (!ok) begin
      report_error($sformatf("ring read of 0x%02h at hops %0d was lost", address, hops));
    end
  endtask

  task automatic ring_write(int hops, logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    ring_transfer(hops, 1, address, data, unused, ok);
    if (!ok) begin
      report_error($sformatf("ring write of 0x%02h at hops %0d was lost", address, hops));
    end
  endtask

  task automatic ring_expect(int hops, logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(hops, address, value);
    if (value !== expected) begin
      report_error($sformatf("%s (hops %0d, 0x%02h) reads 0x%08h, expected 0x%08h", what, hops, address, value,
                             expected));
    end
  endtask

  task automatic set_retry_delay(int delay);
    for (int p = 0; p < PORTS; p++) begin
      ring_write(port_hops(p), 8'h04, 32'(delay));
    end
  endtask

  function automatic int logged_requests(logic [39:0] line);
    int count;
    count = 0;
    foreach (u_model.request_log_line[i]) begin
      if (u_model.request_log_line[i] == line) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic start_log();
    u_model.request_log_time.delete();
    u_model.request_log_line.delete();
    u_model.request_log_enable = 1;
  endtask

  task automatic wait_return_start(logic [39:0] line, realtime limit);
    realtime start;
    start = $realtime;
    while (home_last_first_line != line) begin
      @(posedge clk_d2d);
      #(STEP);
      if ($realtime - start > limit) begin
        report_error($sformatf("line 0x%010h was not returned within %0.0f ns", line, limit));
        return;
      end
    end
  endtask

  // TRAFFIC
  task automatic all_stops(int rate, wake_mode_t wake);
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, rate, wake);
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      stop_auto[p] = 0;
    end
  endtask

  task automatic random_pool(int count);
    line_pool.delete();
    repeat (count) begin
      line_pool.push_back(random_line());
    end
    auto_source = SOURCE_POOL;
  endtask

  task automatic drain(realtime limit);
    realtime start;
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 0;
    end
    home_return_hold = 0;
    home_line_hold.delete();
    home_hold_arrivals = 0;
    u_home.release_held($realtime);
    home_req_credit_hold = 0;
    home_ack_credit_hold = 0;
    home_inv_per_mille = 0;
    start = $realtime;
    while (!(programs_empty() && u_model.idle() && home_outstanding == 0 && home_unacked == 0
             && home_inv_queue.size() == 0)) begin
      px_cycles(16);
      if ($realtime - start > limit) begin
        report_error($sformatf("not drained after %0.0f ns: %0d mesh requests waiting, %0d remote requests with the remote side, %0d invalidations unacknowledged",
                               limit, u_model.pending_requests(), home_outstanding, home_unacked));
        return;
      end
    end
    px_cycles(200);
  endtask

  // RESETS
  task automatic pulse_px_reset(int cycles);
    random_delay(period_px);
    rst_px_n = 1'b0;
    note("px reset asserted");
    px_cycles(cycles);
    random_delay(period_px);
    rst_px_n = 1'b1;
    note("px reset released");
  endtask

  task automatic pulse_d2d_reset(int cycles);
    rst_d2d_n = 1'b0;
    note("d2d reset asserted");
    d2d_cycles(cycles);
    random_delay(period_d2d);
    rst_d2d_n = 1'b1;
    note("d2d reset released");
  endtask

  task automatic power_up();
    realtime release_px;
    realtime release_d2d;
    realtime release_ring;
    release_px = real'(random_below(12001)) / 1000.0;
    release_d2d = real'(random_below(12001)) / 1000.0;
    release_ring = real'(random_below(12001)) / 1000.0;
    #(40.0);
    fork
      begin
        #(release_px);
        rst_px_n = 1'b1;
      end
      begin
        #(release_d2d);
        rst_d2d_n = 1'b1;
      end
      begin
        #(release_ring);
        rst_ring_n = 1'b1;
      end
    join
    wait_ready(5000.0, "after power-up");
    if (error_count > 0) begin
      finish_run(1);
    end
    px_cycles(100);
    queue_depth = stop_credits[0];
    for (int p = 0; p < PORTS; p++) begin
      if (stop_credits[p] != queue_depth) begin
        report_error($sformatf("port %0d: %0d initial request credits, port 0 got %0d", p, stop_credits[p], queue_depth));
      end
    end
    if (queue_depth < 8 || queue_depth > QUEUE_DEPTH_MAX) begin
      report_error($sformatf("%0d initial request credits, outside 8 to 24", queue_depth));
    end
    wait_sweep("after power-up");
    note($sformatf("block ready, %0d request credits per port", queue_depth));
  endtask

  // The end of a d2d reset, power-up included, starts a sweep of the table, and L0 admits no port
  // request until it ends. STATUS shows it as d2d_hold.
  task automatic wait_sweep(string when);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do begin
      ring_read(TOP_NODE, 8'h24, status);
      if ($realtime - start > 20000.0) begin
        report_error($sformatf("top STATUS reads 0x%08h 20 us %s", status, when));
        return;
      end
    end while (status !== 32'h1);
    note($sformatf("top STATUS 0x1 %0.0f ns %s", $realtime - start, when));
  endtask

  task automatic defaults();
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 0, WAKE_HIGH);
      stop_rsp_initial[p] = RSP_CREDITS_MAX;
      stop_rsp_delay[p] = 0;
      stop_rsp_hold[p] = 0;
      stop_rsp_grant[p] = 0;
    end
    auto_source = SOURCE_PAIRS;
    home_latency_min = 30;
    home_latency_max = 80;
    home_error_per_mille = 10;
    home_inv_per_mille = 0;
  endtask

  // WORKLOAD
  task automatic run_workload();
    realtime gbps;
    longint  idle_no_credit;
    longint  idle_not_ready;
    longint  idle_empty;
    power_up();
    auto_source = SOURCE_PAIRS;
    pair_per_mille = 500;
    home_latency_min = 40;
    home_latency_max = 100;
    home_inv_per_mille = 2;
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 1000, p < 4 ? WAKE_HIGH : WAKE_RULE);
    end
    #(3000.0);
    u_model.start_window();
    idle_no_credit = home_idle_no_credit;
    idle_not_ready = home_idle_not_ready;
    idle_empty = home_idle_empty;
    wait (u_model.window_cycles >= 16384);
    #(STEP);
    u_model.stop_window();
    note($sformatf("remote side idle in the window: %0d cycles without a return credit, %0d without a ready line (%0d with no request outstanding)",
                   home_idle_no_credit - idle_no_credit, home_idle_not_ready - idle_not_ready,
                   home_idle_empty - idle_empty));
    gbps = 32.0 * real'(u_model.window_beats) / (real'(u_model.window_cycles) * period_d2d);
    note($sformatf("%0d beats in %0d clk_d2d cycles, %0d responses so far", u_model.window_beats,
                   u_model.window_cycles, u_model.responses));
    $display("FIGURE remote_gbps %0.2f", gbps);
    drain(20000.0);
  endtask

  // BURST
  // A burst of 32 requests per port is loaded behind the top's hold bit and then released. Every
  // port's first request is a miss and its last a miss of its own line, so the first and the last
  // remote request bound the admission of all 256 requests, in any arbitration order.
  logic [39:0] burst_probe = '0;

  realtime     burst_span;                 // first to last remote request of the latest phase

  task automatic burst_phase(string name, logic [39:0] first_line [PORTS], logic [39:0] stream [$],
                             int stride, logic [39:0] markers [PORTS], int expected_misses, bit rate_target,
                             bit print_rate = 1);
    logic [31:0] start_count [3];
    logic [31:0] end_count [3];
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    realtime     first_time;
    realtime     last_time;
    realtime     rate;
    bit          found;

    home_return_hold = 1;
    ring_read(TOP_NODE, 8'h08, start_count[0]);
    ring_read(TOP_NODE, 8'h0C, start_count[1]);
    ring_read(TOP_NODE, 8'h10, start_count[2]);
    ring_read(TOP_NODE, 8'h14, retries_before);
    ring_write(TOP_NODE, 8'h04, 32'h1);
    for (int p = 0; p < PORTS; p++) begin
      push_request(p, first_line[p], 0);
      for (int i = 0; i < 30; i++) begin
        push_request(p, stream[(p * stride + i) % stream.size()], 0);
      end
      push_request(p, markers[p], 0);
    end
    px_cycles(300);
    u_model.request_log_enable = 1;
    u_model.request_log_time.delete();
    u_model.request_log_line.delete();
    ring_write(TOP_NODE, 8'h04, 32'h0);
    if (burst_probe != '0) begin
      home_inv_queue.push_back(burst_probe);
    end

    for (int wait_cycles = 0; wait_cycles < 5000 && u_model.request_log_time.size() < expected_misses; wait_cycles++) begin
      px_cycles(1);
    end
    px_cycles(100);
    u_model.request_log_enable = 0;
    if (u_model.request_log_time.size() != expected_misses) begin
      report_error($sformatf("burst %s: %0d remote requests, expected %0d", name, u_model.request_log_time.size(),
                             expected_misses));
    end
    if (!programs_empty()) begin
      report_error($sformatf("burst %s: the mesh stops could not send all 256 requests", name));
    end
    burst_span = 0.0;
    if (u_model.request_log_time.size() > 0) begin
      first_time = u_model.request_log_time[0];
      last_time = first_time;
      for (int p = 0; p < PORTS; p++) begin
        found = 0;
        foreach (u_model.request_log_line[i]) begin
          if (u_model.request_log_line[i] == markers[p]) begin
            found = 1;
            if (u_model.request_log_time[i] > last_time) begin
              last_time = u_model.request_log_time[i];
            end
          end
        end
        if (!found) begin
          report_error($sformatf("burst %s: no remote request for the last request of port %0d", name, p));
        end
      end
      burst_span = last_time - first_time;
      rate = 255.0 * period_px / (last_time - first_time);
      note($sformatf("burst %s: 256 requests admitted in %0.3f ns", name, last_time - first_time));
      if (print_rate) begin
        $display("FIGURE burst_%s_rate %0.3f", name, rate);
      end
      // One clk_d2d period of slack at each end, since both requests cross to clk_d2d
      if (rate_target && last_time - first_time > 255.0 * period_px + 2.0 * period_d2d) begin
        report_error($sformatf("burst %s: lookup admitted 256 requests in %0.3f ns, more than 255 cycles of clk_px (%0.3f requests per cycle)",
                               name, last_time - first_time, rate));
      end
    end

    ring_read(TOP_NODE, 8'h08, end_count[0]);
    ring_read(TOP_NODE, 8'h0C, end_count[1]);
    ring_read(TOP_NODE, 8'h10, end_count[2]);
    ring_read(TOP_NODE, 8'h14, retries_after);
    if (end_count[0] - start_count[0] != 256 + (retries_after - retries_before)) begin
      report_error($sformatf("burst %s: REQUESTS grew by %0d, 256 requests were sent and %0d retried", name,
                             end_count[0] - start_count[0], retries_after - retries_before));
    end
    if (retries_after == retries_before) begin
      if (end_count[2] - start_count[2] != 32'(expected_misses)) begin
        report_error($sformatf("burst %s: MISSES grew by %0d, expected %0d", name, end_count[2] - start_count[2], expected_misses));
      end
      if (end_count[1] - start_count[1] != 32'(256 - expected_misses)) begin
        report_error($sformatf("burst %s: MERGES grew by %0d, expected %0d", name, end_count[1] - start_count[1],
                               256 - expected_misses));
      end
    end else begin
      report_error($sformatf("burst %s: %0d retries in a burst that never fills a set", name,
                             retries_after - retries_before));
    end
    home_return_hold = 0;
    drain(20000.0);
  endtask

  task automatic run_burst();
    logic [39:0] first_line [PORTS];
    logic [39:0] markers [PORTS];
    logic [39:0] stream [$];
    logic [39:0] line;
    logic [5:0]  next_set [4];
    logic [1:0]  bank;

    power_up();
    home_latency_min = 10;
    home_latency_max = 40;

    // eight ports on one line
    line = make_line(random32(), 6'd0, 2'd0);
    stream.delete();
    stream.push_back(line);
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = line;
      markers[p] = make_line(random32(), 6'(p + 1), 2'd0);
    end
    burst_phase("line", first_line, stream, 0, markers, 9, 1);

    // one bank, four sets, two lines a set, and two ports' own lines in each set
    stream.delete();
    for (int tag = 0; tag < 2; tag++) begin
      line = make_line(random32(), 6'd0, 2'd0);
      for (int set = 0; set < 4; set++) begin
        stream.push_back(make_line(line[39:8], 6'(16 + set), 2'd0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = stream[p];
      markers[p] = make_line(random32(), 6'(16 + p % 4), 2'd0);
    end
    burst_phase("four_sets", first_line, stream, 1, markers, 16, 1);

    // 256 new lines, each bank drawn at random and each line in a set of its own bank, as in common
    // traffic. Every request misses.
    stream.delete();
    foreach (next_set[b]) begin
      next_set[b] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      bank = 2'(random32());
      stream.push_back(make_line(random32(), next_set[bank], bank));
      next_set[bank]++;
    end
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = stream.pop_front();
    end
    for (int p = 0; p < PORTS; p++) begin
      markers[p] = stream.pop_front();
    end
    burst_phase("four_banks", first_line, stream, 30, markers, 256, 1);

    // One bank, eight sets, three lines a set, and each port's own line in its set. The rate is printed
    // and not checked, because a bank pair holds only four set images.
    stream.delete();
    for (int tag = 0; tag < 3; tag++) begin
      line = make_line(random32(), 6'd0, 2'd0);
      for (int set = 0; set < 8; set++) begin
        stream.push_back(make_line(line[39:8], 6'(8 + set), 2'd0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = stream[p * 3];
      markers[p] = make_line(random32(), 6'(8 + p), 2'd0);
    end
    burst_phase("eight_sets", first_line, stream, 3, markers, 32, 0);

    // one bank, all 64 sets, where a bubble is allowed whenever the write-back buffer is full
    stream.delete();
    for (int tag = 0; tag < 2; tag++) begin
      line = make_line(random32(), 6'd0, 2'd0);
      for (int set = 0; set < 64; set++) begin
        stream.push_back(make_line(line[39:8], 6'(set), 2'd0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = stream[p * 16];
      markers[p] = make_line(random32(), 6'(p * 8), 2'd0);
    end
    burst_phase("all_sets", first_line, stream, 16, markers, 136, 0);

    // the same stream with an invalidation of an unrelated line of the bank in it
    for (int i = 0; i < stream.size(); i++) begin
      stream[i][39:8] = stream[i][39:8] + 32'd1;
    end
    for (int p = 0; p < PORTS; p++) begin
      first_line[p] = stream[p * 16];
      markers[p] = make_line(random32(), 6'(p * 8 + 1), 2'd0);
    end
    burst_probe = random_line();
    burst_probe[1:0] = 2'd0;
    burst_phase("all_sets_probe", first_line, stream, 16, markers, 136, 0);
    burst_probe = '0;

    // two lines of one set in quick turns while another bank keeps the write-back buffer busy
    for (int round = 0; round < 4; round++) begin
      bypass_case(1 + round % 4, 1 + (round + 1) % 4);
    end

    random_bank_draws(BURST_DRAWS);
  endtask

  // RANDOM BANKS AND SETS
  // Each draw is 256 new lines, each in a bank and a set drawn at random, with at most four lines in
  // a set so that every one misses. Admission is round robin, so the k-th request of port p is line
  // 8k+p of the draw. Every draw is measured against 255 cycles on its own. A draw over that is
  // noted and counted, not failed, because the lookup is known to miss it; the sign-off's goal on
  // FIGURE burst_random_banks_missed judges the count.
  localparam int BURST_DRAWS = 64;

  task automatic random_bank_draws(int draws);
    logic [39:0] first_line [PORTS];
    logic [39:0] markers [PORTS];
    logic [39:0] stream [$];
    logic [39:0] order [256];
    int          in_set [1024];
    bit          used [logic [39:0]];
    logic [1:0]  bank;
    logic [5:0]  set;
    realtime     worst;
    int          missed;

    worst = 0.0;
    missed = 0;
    for (int draw = 0; draw < draws; draw++) begin
      foreach (in_set[i]) begin
        in_set[i] = 0;
      end
      used.delete();
      for (int i = 0; i < 256; i++) begin
        bank = 2'(random32());
        do begin
          set = 6'(random32());
        end while (in_set[{bank, set}] == 4);
        in_set[{bank, set}]++;
        do begin
          order[i] = make_line(random32(), set, bank);
        end while (used.exists(order[i]));
        used[order[i]] = 1;
      end
      stream.delete();
      for (int p = 0; p < PORTS; p++) begin
        first_line[p] = order[p];
        markers[p] = order[248 + p];
        for (int k = 1; k < 31; k++) begin
          stream.push_back(order[8 * k + p]);
        end
      end
      burst_phase($sformatf("random_banks_%0d", draw), first_line, stream, 30, markers, 256, 0, 0);
      if (burst_span > worst) begin
        worst = burst_span;
      end
      if (burst_span > 255.0 * period_px + 2.0 * period_d2d) begin
        missed++;
        note($sformatf("burst random_banks_%0d: missed, 256 requests admitted in %0.3f ns, more than %0.3f ns",
                       draw, burst_span, 255.0 * period_px + 2.0 * period_d2d));
      end
    end
    note($sformatf("burst random_banks: %0d draws, %0d over 255 cycles, longest %0.3f ns", draws, missed,
                   worst));
    $display("FIGURE burst_random_banks_rate %0.3f", worst > 0.0 ? 255.0 * period_px / worst : 0.0);
    $display("FIGURE burst_random_banks_missed %0d", missed);
  endtask

  task automatic bypass_case(int first_gap, int second_gap);
    logic [39:0] first;
    logic [39:0] second;

    first = random_line();
    first[1:0] = 2'd2;
    second = make_line(random32(), first[7:2], 2'd2);
    home_line_hold[first] = 1;
    home_line_hold[second] = 1;
    for (int p = 0; p < 6; p++) begin
      for (int i = 0; i < 12; i++) begin
        push_request(p, make_line(random32(), 6'(p * 10 + i), 2'd1), 0);
      end
    end
    start_log();
    px_cycles(8);
    push_request(6, first, 0);
    px_cycles(first_gap);
    push_request(7, second, 0);
    px_cycles(second_gap);
    push_request(6, first, 0);
    px_cycles(150);
    u_model.request_log_enable = 0;
    if (logged_requests(first) != 1 || logged_requests(second) != 1) begin
      report_error($sformatf("bypass case: %0d remote requests for the first line and %0d for the second, expected one each",
                             logged_requests(first), logged_requests(second)));
    end
    drain(20000.0);
  endtask

  // MERGE AND CLAIM
  // Same-line requests from n ports entering L0 back to back or with a small gap: one miss, n-1 merges.
  task automatic back_to_back_case(int count, int gap);
    logic [39:0] line;
    logic [31:0] merges [2];
    logic [31:0] misses [2];
    int          requests_before;

    line = random_line();
    home_line_hold[line] = 1;
    ring_read(TOP_NODE, 8'h0C, merges[0]);
    ring_read(TOP_NODE, 8'h10, misses[0]);
    requests_before = u_model.remote_requests;
    for (int p = 0; p < count; p++) begin
      push_request(p, line, 0);
      px_cycles(gap);
    end
    px_cycles(100);
    ring_read(TOP_NODE, 8'h0C, merges[1]);
    ring_read(TOP_NODE, 8'h10, misses[1]);
    if (u_model.remote_requests != requests_before + 1 || misses[1] - misses[0] != 1
        || merges[1] - merges[0] != 32'(count - 1)) begin
      report_error($sformatf("%0d requests of one line %0d cycles apart: %0d remote requests, MISSES +%0d, MERGES +%0d",
                             count, gap, u_model.remote_requests - requests_before, misses[1] - misses[0],
                             merges[1] - merges[0]));
    end
    home_line_hold[line] = 0;
    drain(10000.0);
  endtask

  // A line with two waiters returns while eight more requests of it enter L0 one per cycle around its
  // claim. Those in L2 before the claim get this return, the rest share one new remote request.
  task automatic claim_stagger_case(int offset, output int new_requests, output int first_served);
    logic [39:0] line;

    line = random_line();
    home_line_hold[line] = 1;
    push_request(0, line, 0);
    push_request(1, line, 0);
    px_cycles(60);
    start_log();
    fork
      begin
        px_cycles(offset < 0 ? -offset : 0);
        home_line_hold[line] = 0;
      end
      begin
        px_cycles(offset > 0 ? offset : 0);
        for (int p = 0; p < PORTS; p++) begin
          push_request(p, line, 0);
          px_cycles(1);
        end
      end
    join
    drain(10000.0);
    u_model.request_log_enable = 0;
    new_requests = logged_requests(line);
    first_served = u_model.first_return_served(line);
    if (new_requests > 1) begin
      report_error($sformatf("claim stagger: %0d new remote requests for one line after one claim", new_requests));
    end
  endtask

  task automatic run_merge_claim();
    logic [39:0] line;
    int          remote_requests;
    int          straddled;
    int          first_served;
    int          outstanding_limit;

    power_up();
    home_latency_min = 8;
    home_latency_max = 20;
    for (int count = 2; count <= 8; count = count == 3 ? 8 : count + 1) begin
      for (int gap = 0; gap < 3; gap++) begin
        back_to_back_case(count, gap);
      end
    end
    straddled = 0;
    for (int offset = -10; offset <= 4; offset++) begin
      claim_stagger_case(offset, remote_requests, first_served);
      if (remote_requests == 1 && first_served > 2) begin
        straddled++;
      end
      if (first_served + (remote_requests == 0 ? 0 : 1) < 2 || (remote_requests == 0 && first_served != 10)) begin
        report_error($sformatf("claim stagger: first return served %0d of 10 waiters with %0d new remote requests",
                               first_served, remote_requests));
      end
    end
    note($sformatf("claim stagger: %0d of 15 cases split the requests between two returns", straddled));
    if (straddled == 0) begin
      report_error("claim stagger: no case put the claim between the staggered requests");
    end

    // many short-lived lines, so that every walk must give its waiter slots back
    home_latency_min = 4;
    home_latency_max = 12;
    outstanding_limit = 4;
    for (int i = 0; i < 1800; i++) begin
      while (u_model.pending_requests() + (programs_empty() ? 0 : 2) >= outstanding_limit) begin
        px_cycles(1);
      end
      line = random_line();
      push_request(i % PORTS, line, 0);
      if (i >= 1200) begin
        push_request((i + 3) % PORTS, line, 0);
      end
    end
    drain(20000.0);
    home_latency_min = 8;
    home_latency_max = 60;
    line = random_line();
    line_pool.delete();
    line_pool.push_back(line);
    auto_source = SOURCE_POOL;

    // one line from every port, a request in every cycle around each claim
    all_stops(1000, WAKE_HIGH);
    px_cycles(3000);

    // every return of the line marked, so each claim keeps the way and re-issues
    home_inv_before[line] = 40;
    px_cycles(3000);
    home_inv_before.delete();
    drain(20000.0);

    // the line, another line of its set and a line of another set of its bank
    line_pool.push_back(make_line(random32(), line[7:2], line[1:0]));
    line_pool.push_back(make_line(random32(), line[7:2] + 6'd1, line[1:0]));
    home_inv_per_mille = 15;
    all_stops(700, WAKE_RULE);
    px_cycles(3000);
    drain(20000.0);
  endtask

  // INVALIDATION ORDER
  // Twenty waiters of one line, with the invalidation placed against the return's first beat.
  task automatic inv_case(int offset);
    logic [39:0] line;
    int          requests_before;

    line = random_line();
    home_line_hold[line] = 1;
    requests_before = u_model.remote_requests;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < (p < 4 ? 3 : 2); i++) begin
        push_request(p, line, random_range(0, 6));
      end
    end
    while (!programs_empty()) begin
      px_cycles(1);
    end
    px_cycles(60);
    if (u_model.remote_requests != requests_before + 1) begin
      report_error($sformatf("inv_order: %0d remote requests for 20 waiters of one line",
                             u_model.remote_requests - requests_before));
    end
    stop_rsp_hold[2] = 1;
    stop_rsp_hold[5] = 1;
    if (offset < 0) begin
      home_inv_before[line] = 1;
    end else begin
      home_inv_offset[line] = offset;
    end
    home_line_hold[line] = 0;
    px_cycles(300);
    stop_rsp_hold[2] = 0;
    stop_rsp_hold[5] = 0;
    drain(20000.0);
  endtask

  task automatic run_inv_order();
    int offsets [$];
    int swap;
    int offset;

    power_up();
    home_latency_min = 20;
    home_latency_max = 40;
    offsets = '{-1, 0, 1, 2, 5, -1, 0, 1, 2, 8};

    // shuffled with the sequencer's stream, since shuffle() draws from the simulator's own generator
    for (int i = offsets.size() - 1; i > 0; i--) begin
      swap = random_range(0, i);
      offset = offsets[i];
      offsets[i] = offsets[swap];
      offsets[swap] = offset;
    end
    foreach (offsets[i]) begin
      note($sformatf("invalidation at %0d clk_d2d cycles from the first beat", offsets[i]));
      inv_case(offsets[i]);
    end

    // random invalidations against a small set of busy lines
    random_pool(12);
    home_inv_per_mille = 40;
    all_stops(300, WAKE_RULE);
    px_cycles(3000);
    drain(20000.0);
  endtask

  // RE-ISSUE
  // Ports 0 and 1 wait for a marked line, and port 2 asks for it around the marked claim. Port 0 gets
  // the marked return, ports 1 and 2 the re-issued one, in that order.
  task automatic marked_merge_case(int delay, bit only_oldest);
    logic [39:0] line;
    int          lines_before [3];
    realtime     arrival [3];
    int          requests_before;

    line = random_line();
    home_line_hold[line] = 1;
    for (int p = 0; p < 3; p++) begin
      lines_before[p] = stop_lines[p];
      arrival[p] = -1.0;
    end
    requests_before = u_model.remote_requests;
    push_request(0, line, 0);
    if (!only_oldest) begin
      px_cycles(10);
      push_request(1, line, 0);
    end
    px_cycles(40);
    home_inv_before[line] = 1;
    home_line_hold[line] = 0;
    wait_return_start(line, 2000.0);
    px_cycles(1);
    px_cycles(delay);
    push_request(2, line, 0);
    for (int wait_cycles = 0; wait_cycles < 3000; wait_cycles++) begin
      px_cycles(1);
      for (int p = 0; p < 3; p++) begin
        if (arrival[p] < 0 && stop_lines[p] > lines_before[p]) begin
          arrival[p] = $realtime;
        end
      end
      if (arrival[0] >= 0 && arrival[2] >= 0 && (only_oldest || arrival[1] >= 0)) begin
        break;
      end
    end
    if (arrival[0] < 0 || arrival[2] < 0 || (!only_oldest && arrival[1] < 0)) begin
      report_error($sformatf("marked merge: a waiter was not served (delay %0d)", delay));
    end else if (!only_oldest && !(arrival[0] < arrival[1] && arrival[1] < arrival[2])) begin
      report_error($sformatf("marked merge: lines reached ports 0, 1, 2 at %0.3f, %0.3f, %0.3f ns, expected in that order",
                             arrival[0], arrival[1], arrival[2]));
    end
    if (!only_oldest && u_model.remote_requests != requests_before + 2) begin
      report_error($sformatf("marked merge: %0d remote requests, expected the first and one re-issue",
                             u_model.remote_requests - requests_before));
    end
    drain(10000.0);
  endtask

  task automatic run_reissue();
    logic [39:0] line;
    logic [39:0] neighbours [3];
    int          neighbour;
    int          gap;

    power_up();
    home_latency_min = 10;
    home_latency_max = 20;
    for (int delay = 0; delay < 10; delay++) begin
      marked_merge_case(delay, 0);
    end
    for (int delay = 0; delay < 8; delay += 2) begin
      marked_merge_case(delay, 1);
    end
    home_latency_min = 20;
    home_latency_max = 60;
    for (int round = 0; round < 4; round++) begin
      line = random_line();
      for (int i = 0; i < 3; i++) begin
        neighbours[i] = make_line(random32(), line[7:2], line[1:0]);
      end
      home_line_hold[line] = 1;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++) begin
          push_request(p, line, random_range(0, 4));
        end
      end
      push_request(4, neighbours[0], 0);
      push_request(5, neighbours[1], 0);
      px_cycles(60);

      // marked return, an invalidation between the claim and its second step, another during the re-issue
      home_inv_before[line] = 1;
      home_inv_offset[line] = round % 3;
      home_inv_on_request[line] = 1;
      home_line_hold[line] = 0;

      // new requests of the line and its set while this goes on
      for (int i = 0; i < 12; i++) begin
        gap = random_range(2, 12);
        push_request(6, line, gap);
        neighbour = random_below(3);
        gap = random_range(2, 12);
        push_request(7, neighbours[neighbour], gap);
      end
      px_cycles(400);
      drain(20000.0);
      home_inv_on_request.delete();
    end

    // random mix on four lines of one set
    line = random_line();
    line_pool.delete();
    line_pool.push_back(line);
    for (int i = 0; i < 3; i++) begin
      line_pool.push_back(make_line(random32(), line[7:2], line[1:0]));
    end
    auto_source = SOURCE_POOL;
    home_inv_per_mille = 25;
    foreach (line_pool[i]) begin
      home_inv_on_request[line_pool[i]] = 6;
    end
    all_stops(250, WAKE_HIGH);
    px_cycles(3000);
    home_inv_on_request.delete();
    drain(20000.0);
  endtask

  // FULL SET AND RETRY
  // Each port partition logs the retries it captures and the requests it presents to the arbiter
  // (rap_port_probe). The cases below give chosen tracker slots of port 0 lines of a full set and
  // fill the slots below them with lines that the remote side holds, since a port takes its lowest
  // free slot.
  logic [39:0] full_set_lines [4];
  logic [39:0] held_lines [$];
  logic [39:0] slot_line [int];                 // port 0's line of each programmed slot

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / period_px);
  endfunction

  task automatic start_slot_log();
    for (int p = 0; p < PORTS; p++) begin
      retry_log[p].delete();
      present_log[p].delete();
    end
    slot_log_enable = 1;
  endtask

  // Four lines of one set from ports 1 to 4, held by the remote side
  task automatic fill_set(logic [5:0] set, logic [1:0] bank);
    int requests_before;
    requests_before = u_model.remote_requests;
    for (int i = 0; i < 4; i++) begin
      full_set_lines[i] = make_line(random32(), set, bank);
      home_line_hold[full_set_lines[i]] = 1;
      push_request(i + 1, full_set_lines[i], 0);
    end
    for (int wait_cycles = 0; wait_cycles < 400 && u_model.remote_requests < requests_before + 4; wait_cycles++) begin
      px_cycles(1);
    end
    if (u_model.remote_requests != requests_before + 4) begin
      report_error($sformatf("retry schedule: %0d remote requests for the four lines of the full set",
                             u_model.remote_requests - requests_before));
    end
  endtask

  // Port 0's requests for slots first to last: a line of the full set for each slot in retried, a
  // held line of another set of the bank for every other slot
  task automatic program_slots(int first, int last, int retried [$], logic [5:0] set, logic [1:0] bank);
    logic [39:0] line;
    for (int slot = first; slot <= last; slot++) begin
      if (slot inside {retried}) begin
        line = make_line(random32(), set, bank);
      end else begin
        line = make_line(random32(), set + 6'(slot + 1), bank);
        home_line_hold[line] = 1;
        held_lines.push_back(line);
      end
      slot_line[slot] = line;
      push_request(0, line, 0);
    end
  endtask

  task automatic release_held_lines();
    foreach (full_set_lines[i]) begin
      home_line_hold[full_set_lines[i]] = 0;
    end
    foreach (held_lines[i]) begin
      home_line_hold[held_lines[i]] = 0;
    end
    held_lines.delete();
  endtask

  function automatic int captures_of(int port, int slot);
    int count;
    count = 0;
    foreach (retry_log[port][i]) begin
      if (retry_log[port][i].slot == 5'(slot)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic realtime capture_time(int port, int slot, int index);
    int count;
    count = 0;
    foreach (retry_log[port][i]) begin
      if (retry_log[port][i].slot == 5'(slot)) begin
        if (count == index) begin
          return retry_log[port][i].edge_time;
        end
        count++;
      end
    end
    return -1.0;
  endfunction

  function automatic int presented_after(int port, int slot, realtime from);
    foreach (present_log[port][i]) begin
      if (present_log[port][i].slot == 5'(slot) && present_log[port][i].edge_time > from) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_captures(int port, int slot, int count, int limit, string what);
    for (int wait_cycles = 0; wait_cycles < limit && captures_of(port, slot) < count; wait_cycles++) begin
      px_cycles(1);
    end
    if (captures_of(port, slot) < count) begin
      report_error($sformatf("%s: slot %0d of port %0d was retried %0d times within %0d cycles, expected %0d",
                             what, slot, port, captures_of(port, slot), limit, count));
    end
  endtask

  // A retried request is presented again with its line exactly retry_delay cycles (0 acts as 1)
  // after the retry was captured. Retries whose presentation another request of the port could
  // share within two cycles are left out, since the port then alternates.
  task automatic check_retry_delays(int port, realtime from, int delay, int slots [$], int min_checked,
                                    string what);
    slot_event_t capture;
    realtime     expected;
    int          effective;
    int          prior;
    int          next;
    int          checked;
    bit          shared;

    effective = delay == 0 ? 1 : delay;
    checked = 0;
    foreach (retry_log[port][i]) begin
      capture = retry_log[port][i];
      if (capture.edge_time < from || (slots.size() > 0 && !(int'(capture.slot) inside {slots}))) begin
        continue;
      end
      prior = -1;
      next = -1;
      foreach (present_log[port][j]) begin
        if (present_log[port][j].slot == capture.slot) begin
          if (present_log[port][j].edge_time < capture.edge_time) begin
            prior = j;
          end else if (next < 0) begin
            next = j;
          end
        end
      end
      if (next < 0) begin
        report_error($sformatf("%s: port %0d slot %0d, retried at %0.3f ns, was never presented again", what, port,
                               capture.slot, capture.edge_time));
        continue;
      end
      if (prior >= 0 && present_log[port][prior].line != present_log[port][next].line) begin
        report_error($sformatf("%s: port %0d slot %0d presented line 0x%010h again after a retry of line 0x%010h", what,
                               port, capture.slot, present_log[port][next].line, present_log[port][prior].line));
      end
      expected = capture.edge_time + real'(effective) * period_px;
      shared = 0;
      foreach (present_log[port][j]) begin
        if (j != next && present_log[port][j].edge_time > expected - 2.5 * period_px
            && present_log[port][j].edge_time < expected + 2.5 * period_px) begin
          shared = 1;
        end
      end
      if (shared) begin
        continue;
      end
      checked++;
      if (cycles_between(capture.edge_time, present_log[port][next].edge_time) != effective) begin
        report_error($sformatf("%s: port %0d slot %0d presented again %0d cycles after its retry was captured at %0.3f ns, retry_delay %0d",
                               what, port, capture.slot, cycles_between(capture.edge_time, present_log[port][next].edge_time),
                               capture.edge_time, delay));
      end
    end
    if (checked < min_checked) begin
      report_error($sformatf("%s: %0d retries of port %0d timed alone, expected at least %0d", what, checked, port,
                             min_checked));
    end
    note($sformatf("%s: %0d retries of port %0d timed alone, each presented again after %0d cycles", what, checked,
                   port, effective));
  endtask

  // Slots 10 and 22 of port 0 hold lines of a full set, so they are retried again and again, each
  // time presented again exactly retry_delay cycles after the capture. Once the set has free ways,
  // each slot's next presentation allocates and its line is requested on the link. The limit beyond
  // the delay covers the returns of the full set, one more retry and the request path. The
  // full_set_retry run at seeds 1 to 5 took 13 to 35 cycles from the release.
  localparam int SLOT_REQUEST_LIMIT = 120;

  task automatic retry_slots_case(int delay);
    logic [5:0]  set;
    logic [1:0]  bank;
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    realtime     from;
    realtime     released;
    realtime     issued [2];
    int          slots [2];

    slots = '{10, 22};
    ring_write(port_hops(0), 8'h04, 32'(delay));
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    ring_read(port_hops(0), 8'h10, retries_before);
    program_slots(0, 22, '{10, 22}, set, bank);
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    px_cycles(4);
    from = $realtime;
    if (port_probe_bound[0]) begin
      wait_captures(0, 22, 6, 600, "retry schedule");
    end else begin
      px_cycles(400);
    end
    ring_read(port_hops(0), 8'h10, retries_after);
    if (retries_after - retries_before < 6) begin
      report_error($sformatf("retry schedule: port 0 counts %0d retries of slots 10 and 22 under a full set, expected at least 6",
                             retries_after - retries_before));
    end

    // the set freed, and each slot's line requested on the link
    start_log();
    release_held_lines();
    released = $realtime;
    foreach (issued[i]) begin
      issued[i] = -1.0;
    end
    for (int wait_cycles = 0; wait_cycles < delay + SLOT_REQUEST_LIMIT && (issued[0] < 0 || issued[1] < 0);
         wait_cycles++) begin
      px_cycles(1);
      foreach (slots[i]) begin
        foreach (u_model.request_log_line[j]) begin
          if (issued[i] < 0 && u_model.request_log_line[j] == slot_line[slots[i]]) begin
            issued[i] = u_model.request_log_time[j];
          end
        end
      end
    end
    u_model.request_log_enable = 0;
    foreach (slots[i]) begin
      if (issued[i] < 0) begin
        report_error($sformatf("retry schedule: the line of slot %0d of port 0 was not requested within %0d cycles after the full set was released, retry_delay %0d",
                               slots[i], delay + SLOT_REQUEST_LIMIT, delay));
      end else begin
        note($sformatf("retry schedule: the line of slot %0d of port 0 requested %0d cycles after the full set was released",
                       slots[i], cycles_between(released, issued[i])));
      end
    end
    drain(20000.0);
    slot_log_enable = 0;
    if (port_probe_bound[0]) begin
      check_retry_delays(0, from, delay, '{10}, 3, $sformatf("retry schedule of slot 10, delay %0d", delay));
      check_retry_delays(0, from, delay, '{22}, 3, $sformatf("retry schedule of slot 22, delay %0d", delay));
    end
  endtask

  // A request retried once, whose set frees long before its delay ends, allocates when it is
  // presented again. With the same stimulus and no contention only retry_delay then changes the
  // latency from the port to the link, so slots 10 and 22 of port 0 are each retried once under
  // retry_delays of 255 and 200, and each slot's two latencies must differ by the 55 cycles between
  // the delays, give or take DELAY_DIFFERENCE_LIMIT cycles for the phase of the clk_d2d crossing.
  localparam int DELAY_DIFFERENCE_LIMIT = 2;

  task automatic retry_once(int slot, int delay, output int cycles);
    logic [5:0]  set;
    logic [1:0]  bank;
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    realtime     accepted;
    realtime     issued;

    cycles = -1;
    ring_write(port_hops(0), 8'h04, 32'(delay));
    ring_read(port_hops(0), 8'h10, retries_before);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_log();
    program_slots(0, slot, '{slot}, set, bank);
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    wait_queue_empty(0, "retry delay");
    accepted = u_model.oldest_waiting(slot_line[slot]);

    // the set freed while the delay runs
    px_cycles(30);
    foreach (full_set_lines[i]) begin
      home_line_hold[full_set_lines[i]] = 0;
    end
    issued = -1.0;
    for (int wait_cycles = 0; wait_cycles < delay + 200 && issued < 0; wait_cycles++) begin
      px_cycles(1);
      foreach (u_model.request_log_line[j]) begin
        if (u_model.request_log_line[j] == slot_line[slot]) begin
          issued = u_model.request_log_time[j];
        end
      end
    end
    u_model.request_log_enable = 0;
    ring_read(port_hops(0), 8'h10, retries_after);
    if (retries_after - retries_before != 1) begin
      report_error($sformatf("retry delay: port 0 counts %0d retries for slot %0d, expected 1", retries_after - retries_before,
                             slot));
    end
    if (accepted < 0 || issued < 0) begin
      report_error($sformatf("retry delay: the line of slot %0d of port 0 was not requested within %0d cycles after its set was freed, retry_delay %0d",
                             slot, delay + 200, delay));
    end else begin
      cycles = int'((issued - accepted) / period_px + 0.5);
    end
    release_held_lines();
    drain(20000.0);
  endtask

  task automatic retry_delay_difference_case();
    int slots [2];
    int delays [2];
    int cycles [2];

    slots = '{10, 22};
    delays = '{255, 200};
    foreach (slots[i]) begin
      foreach (delays[k]) begin
        retry_once(slots[i], delays[k], cycles[k]);
      end
      if (cycles[0] >= 0 && cycles[1] >= 0) begin
        note($sformatf("retry delay: slot %0d of port 0 requested on the link %0d and %0d cycles after the port took it, retry_delay %0d and %0d",
                       slots[i], cycles[0], cycles[1], delays[0], delays[1]));
        if (cycles[0] - cycles[1] > delays[0] - delays[1] + DELAY_DIFFERENCE_LIMIT
            || cycles[0] - cycles[1] < delays[0] - delays[1] - DELAY_DIFFERENCE_LIMIT) begin
          report_error($sformatf("retry delay: slot %0d of port 0 requested %0d cycles later under a retry_delay of %0d than of %0d, expected %0d",
                                 slots[i], cycles[0] - cycles[1], delays[0], delays[1], delays[0] - delays[1]));
        end
      end
    end
  endtask

  // A request whose set stays full is retried at every presentation, so its retries recur every
  // retry_delay cycles plus a round trip that the delay does not change. Port 0's RETRIES counter
  // over PERIOD_WINDOW cycles under retry_delays of 1, 2 and 3 gives three periods, and each must be
  // one cycle longer than the one before, within PERIOD_TOLERANCE for the ring's sampling of the
  // window.
  localparam int PERIOD_WINDOW = 1500;
  localparam real PERIOD_TOLERANCE = 0.4;

  task automatic retry_period_case();
    logic [5:0]  set;
    logic [1:0]  bank;
    logic [31:0] first_count;
    logic [31:0] last_count;
    realtime     first_time;
    real         period [3];

    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    ring_write(port_hops(0), 8'h04, 32'd1);
    push_request(0, make_line(random32(), set, bank), 0);
    for (int delay = 1; delay <= 3; delay++) begin
      ring_write(port_hops(0), 8'h04, 32'(delay));
      px_cycles(100);
      ring_read(port_hops(0), 8'h10, first_count);
      first_time = $realtime;
      px_cycles(PERIOD_WINDOW);
      ring_read(port_hops(0), 8'h10, last_count);
      if (last_count == first_count) begin
        report_error($sformatf("retry period: no retry of port 0 in %0d cycles under a full set, retry_delay %0d",
                               PERIOD_WINDOW, delay));
        period[delay - 1] = 0.0;
      end else begin
        period[delay - 1] = ($realtime - first_time) / period_px / real'(last_count - first_count);
      end
    end
    release_held_lines();
    drain(20000.0);
    note($sformatf("retry period: a retried request of port 0 came back every %0.2f, %0.2f and %0.2f cycles under retry_delays of 1, 2 and 3",
                   period[0], period[1], period[2]));
    for (int delay = 2; delay <= 3; delay++) begin
      if (period[delay - 1] - period[delay - 2] > 1.0 + PERIOD_TOLERANCE
          || period[delay - 1] - period[delay - 2] < 1.0 - PERIOD_TOLERANCE) begin
        report_error($sformatf("retry period: %0.2f cycles under a retry_delay of %0d and %0.2f under %0d, expected one cycle more",
                               period[delay - 1], delay, period[delay - 2], delay - 1));
      end
    end
  endtask

  // Slots 16, 24 and 25 of port 0 are retried while the top's hold bit keeps the port's two arbiter
  // credits in the input buffer. Slot 16 becomes due first and waits in the port. Slots 24 and 25
  // become due behind it, and when the credits come back they follow in round-robin order: 16, 24, 25.
  task automatic retry_order_case();
    logic [5:0]  set;
    logic [1:0]  bank;
    realtime     due [3];
    int          order [3];
    int          slots [3];
    int          index;

    slots = '{16, 24, 25};
    ring_write(port_hops(0), 8'h04, 32'd255);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    program_slots(0, 25, '{16, 24, 25}, set, bank);
    foreach (slots[i]) begin
      wait_captures(0, slots[i], 1, 300, "retry order");
      if (captures_of(0, slots[i]) < 1) begin
        release_held_lines();
        drain(20000.0);
        return;
      end
      due[i] = capture_time(0, slots[i], 0) + 255.0 * period_px;
    end

    // the hold bit, and two new requests that take both credits
    ring_write(TOP_NODE, 8'h04, 32'h1);
    program_slots(26, 27, '{}, set, bank);
    px_cycles(20);
    if ($realtime > due[0] - 2.0 * period_px || presented_after(0, 27, 0.0) < 0) begin
      report_error($sformatf("retry order: the port's arbiter credits were not taken before slot 16 was due at %0.3f ns",
                             due[0]));
    end
    while ($realtime < due[2] + 10.0 * period_px) begin
      px_cycles(1);
    end
    ring_write(TOP_NODE, 8'h04, 32'h0);
    px_cycles(40);
    index = 0;
    foreach (present_log[0][i]) begin
      if (present_log[0][i].edge_time > due[0] - period_px && index < 3) begin
        order[index] = present_log[0][i].slot;
        index++;
      end
    end
    if (index < 3 || order[0] != 16 || order[1] != 24 || order[2] != 25) begin
      report_error($sformatf("retry order: slots presented as %0d, %0d, %0d after the credits came back, expected 16, 24, 25",
                             index > 0 ? order[0] : -1, index > 1 ? order[1] : -1, index > 2 ? order[2] : -1));
    end else begin
      note("retry order: slots 16, 24 and 25 of port 0 presented in that order after the credits came back");
    end
    release_held_lines();
    drain(20000.0);
    slot_log_enable = 0;
  endtask

  // Slot 30 of port 0 is retried and presented again, which moves the round robin past it, and is
  // retried again. Its delay then ends in the same cycle as the first delay of slot 31, whose request
  // is sent so that its retry is captured 200 cycles later under a retry_delay of 55. Slot 31 must
  // go first.
  localparam int TURN_GAP = 200;

  task automatic retry_turn_case();
    logic [5:0]  set;
    logic [1:0]  bank;
    realtime     first_capture;
    realtime     second_capture;
    realtime     new_present;
    realtime     sample_target;
    realtime     due;
    int          round_trip;
    int          first;
    int          second;

    ring_write(port_hops(0), 8'h04, 32'd255);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    program_slots(0, 30, '{30}, set, bank);
    wait_captures(0, 30, 1, 400, "retry turn");
    if (captures_of(0, 30) < 1 || presented_after(0, 30, 0.0) < 0) begin
      release_held_lines();
      drain(20000.0);
      return;
    end
    first_capture = capture_time(0, 30, 0);
    new_present = present_log[0][presented_after(0, 30, 0.0)].edge_time;
    round_trip = cycles_between(new_present, first_capture);
    wait_captures(0, 30, 2, 255 + round_trip + 40, "retry turn");
    if (captures_of(0, 30) < 2) begin
      release_held_lines();
      drain(20000.0);
      return;
    end
    second_capture = capture_time(0, 30, 1);
    if (cycles_between(first_capture, second_capture) != 255 + round_trip) begin
      report_error($sformatf("retry turn: slot 30 retried again %0d cycles after its first retry, expected %0d",
                             cycles_between(first_capture, second_capture), 255 + round_trip));
    end

    // The new request of slot 31 is sampled at the port a cycle before its presentation, and the
    // mesh stop drives it on the falling edge after the sequencer's call.
    ring_write(port_hops(0), 8'h04, 32'(255 - TURN_GAP));
    sample_target = second_capture + real'(TURN_GAP - round_trip - 1) * period_px;
    while ($realtime - STEP + 1.5 * period_px < sample_target - 0.5 * period_px) begin
      px_cycles(1);
    end
    if ($realtime - STEP + 1.5 * period_px > sample_target + 0.5 * period_px) begin
      report_error("retry turn: the retry_delay write took too long to send the request of slot 31 in time");
    end
    push_request(0, make_line(random32(), set, bank), 0);
    wait_captures(0, 31, 1, TURN_GAP + 40, "retry turn");
    if (cycles_between(second_capture, capture_time(0, 31, 0)) != TURN_GAP) begin
      report_error($sformatf("retry turn: slot 31 retried %0d cycles after slot 30, expected %0d", cycles_between(
                             second_capture, capture_time(0, 31, 0)), TURN_GAP));
    end
    due = second_capture + 255.0 * period_px;
    while ($realtime < due + 10.0 * period_px) begin
      px_cycles(1);
    end
    first = presented_after(0, 31, due - period_px);
    second = presented_after(0, 30, due - period_px);
    if (first < 0 || second < 0 || second < first) begin
      report_error($sformatf("retry turn: slots 30 and 31 due in the same cycle after slot 30 was presented were presented at %0.3f and %0.3f ns, expected slot 31 first",
                             second < 0 ? -1.0 : present_log[0][second].edge_time,
                             first < 0 ? -1.0 : present_log[0][first].edge_time));
    end else begin
      note($sformatf("retry turn: slots 31 and 30 of port 0, due at %0.3f ns, presented %0d cycles apart, slot 31 first",
                     due, cycles_between(present_log[0][first].edge_time, present_log[0][second].edge_time)));
    end
    release_held_lines();
    drain(20000.0);
    slot_log_enable = 0;
  endtask

  task automatic wait_queue_empty(int port, string what);
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (stop_program[port].size() == 0 && stop_credits[port] == queue_depth) begin
        return;
      end
      px_cycles(1);
    end
    report_error($sformatf("%s: port %0d did not take its requests within 2000 cycles", what, port));
  endtask

  // Slots 16 and 24 of port 0 are retried under a retry_delay of 255. Slot 8 is then freed, taken
  // again by a line of the full set and retried too. Slot 16 becomes due first and waits behind the
  // top's hold bit while 24 and 8 become due, so round robin must take 24 after 16 and then wrap to
  // 8. The set is freed before the hold is released, so each of the three misses when it is
  // presented, and the order of their remote requests shows the order at the block's pins.
  task automatic retry_wrap_case();
    logic [5:0]  set;
    logic [1:0]  bank;
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    realtime     sent;
    realtime     refill_sent;
    realtime     due [3];
    realtime     issued [3];
    int          slots [3];
    int          lines_before [PORTS];
    int          order [3];
    int          index;

    slots = '{16, 24, 8};
    ring_write(port_hops(0), 8'h04, 32'd255);
    ring_read(port_hops(0), 8'h10, retries_before);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    program_slots(0, 24, '{16, 24}, set, bank);
    while (stop_program[0].size() > 8) begin
      px_cycles(1);
    end
    sent = $realtime;
    wait_queue_empty(0, "retry wrap");

    // Slot 8 is freed once every request has its slot and is taken again by a line of the full set.
    // The hold bit reaches the top at least 40 cycles after its write starts, long after that
    // request has passed L0.
    lines_before[0] = stop_lines[0];
    home_line_hold[slot_line[8]] = 0;
    wait_lines(0, lines_before[0] + 1, 1000.0, "the line of slot 8");
    slot_line[8] = make_line(random32(), set, bank);
    push_request(0, slot_line[8], 0);
    refill_sent = $realtime;
    ring_write(TOP_NODE, 8'h04, 32'h1);

    // Two new requests take both credits. The request of slot 16 left the mesh stop at sent, so
    // slot 16 cannot be due before sent + 255 cycles.
    program_slots(25, 26, '{}, set, bank);
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    px_cycles(6);
    note($sformatf("retry wrap: credits taken %0d cycles after the request of slot 16 was sent",
                   cycles_between(sent, $realtime)));
    if (cycles_between(sent, $realtime) > 250) begin
      report_error($sformatf("retry wrap: the port's arbiter credits were taken %0d cycles after the request of slot 16 was sent, too late for a retry_delay of 255",
                             cycles_between(sent, $realtime)));
    end

    // the set freed behind the hold bit
    for (int i = 0; i < 4; i++) begin
      lines_before[i + 1] = stop_lines[i + 1];
      home_line_hold[full_set_lines[i]] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_lines(i + 1, lines_before[i + 1] + 1, 2000.0, "a line of the full set");
    end
    while ($realtime < refill_sent + 300.0 * period_px) begin
      px_cycles(1);
    end
    ring_read(port_hops(0), 8'h10, retries_after);
    if (retries_after - retries_before != 3) begin
      report_error($sformatf("retry wrap: port 0 counts %0d retries before the hold bit is cleared, expected 3 (slots 16, 24 and 8 once each)",
                             retries_after - retries_before));
    end
    if (port_probe_bound[0]) begin
      foreach (slots[i]) begin
        if (captures_of(0, slots[i]) != 1) begin
          report_error($sformatf("retry wrap: slot %0d of port 0 retried %0d times before the hold bit is cleared, expected once",
                                 slots[i], captures_of(0, slots[i])));
        end
        due[i] = capture_time(0, slots[i], 0) + 255.0 * period_px;
      end
      if (!(due[0] < due[1] && due[0] < due[2] && presented_after(0, 26, 0.0) >= 0
            && present_log[0][presented_after(0, 26, 0.0)].edge_time < due[0] - 2.0 * period_px)) begin
        report_error("retry wrap: slot 16 was not due alone behind the withheld credits");
      end
      if (due[1] > $realtime || due[2] > $realtime) begin
        report_error("retry wrap: slots 24 and 8 were not both due before the hold bit is cleared");
      end
    end

    // order at the pins, from the remote requests of the three lines
    start_log();
    ring_write(TOP_NODE, 8'h04, 32'h0);
    foreach (issued[i]) begin
      issued[i] = -1.0;
    end
    for (int wait_cycles = 0; wait_cycles < 400 && (issued[0] < 0 || issued[1] < 0 || issued[2] < 0); wait_cycles++) begin
      px_cycles(1);
      foreach (slots[i]) begin
        foreach (u_model.request_log_line[j]) begin
          if (issued[i] < 0 && u_model.request_log_line[j] == slot_line[slots[i]]) begin
            issued[i] = u_model.request_log_time[j];
          end
        end
      end
    end
    u_model.request_log_enable = 0;
    foreach (slots[i]) begin
      if (issued[i] < 0) begin
        report_error($sformatf("retry wrap: no remote request for the line of slot %0d after the hold bit was cleared",
                               slots[i]));
      end
    end
    if (issued[0] >= 0 && issued[1] >= 0 && issued[2] >= 0) begin
      if (!(issued[0] < issued[1] && issued[1] < issued[2])) begin
        report_error($sformatf("retry wrap: remote requests of the lines of slots 16, 24 and 8 at %0.3f, %0.3f and %0.3f ns, expected in that order",
                               issued[0], issued[1], issued[2]));
      end else begin
        note("retry wrap: remote requests of the lines of slots 16, 24 and 8 of port 0 leave in that order");
      end
    end

    // order at the partition's pins
    if (port_probe_bound[0]) begin
      index = 0;
      foreach (present_log[0][i]) begin
        if (present_log[0][i].edge_time > due[0] - period_px && int'(present_log[0][i].slot) inside {slots}
            && index < 3) begin
          order[index] = present_log[0][i].slot;
          index++;
        end
      end
      if (index < 3 || order[0] != 16 || order[1] != 24 || order[2] != 8) begin
        report_error($sformatf("retry wrap: slots presented as %0d, %0d, %0d after the credits came back, expected 16, 24, 8",
                               index > 0 ? order[0] : -1, index > 1 ? order[1] : -1, index > 2 ? order[2] : -1));
      end else begin
        note("retry wrap: slots 16, 24 and 8 of port 0 presented in that order after the credits came back");
      end
    end
    release_held_lines();
    drain(20000.0);
    slot_log_enable = 0;
  endtask

  // Slot 31 of port 0 is retried under a retry_delay of 255 while slots 0 to 30 hold lines that the
  // remote side holds. Slots 2 and 30 are then freed and taken again by lines of the full set, and
  // slots 4 and 5 by new requests that use both arbiter credits behind the top's hold bit. Slot 31
  // becomes due first and waits, and slots 2 and 30 become due behind it. No slot lies above 31, so
  // round robin must wrap to 2 and take 30 last. As in the wrap case, the set is freed before the
  // hold bit is cleared, and the remote requests show the order at the block's pins.
  task automatic retry_top_wrap_case();
    logic [5:0]  set;
    logic [1:0]  bank;
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    logic [39:0] line;
    realtime     sent;
    realtime     refill_sent;
    realtime     cleared;
    realtime     issued [3];
    int          slots [3];
    int          lines_before [PORTS];
    int          order [3];
    int          index;

    slots = '{31, 2, 30};
    ring_write(port_hops(0), 8'h04, 32'd255);
    ring_read(port_hops(0), 8'h10, retries_before);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    program_slots(0, 31, '{31}, set, bank);
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    sent = $realtime;
    wait_queue_empty(0, "retry top wrap");

    // slots 2 and 30 freed and taken again by lines of the full set
    lines_before[0] = stop_lines[0];
    home_line_hold[slot_line[2]] = 0;
    home_line_hold[slot_line[30]] = 0;
    wait_lines(0, lines_before[0] + 2, 1000.0, "the lines of slots 2 and 30");
    slot_line[2] = make_line(random32(), set, bank);
    slot_line[30] = make_line(random32(), set, bank);
    push_request(0, slot_line[2], 0);
    push_request(0, slot_line[30], 0);
    refill_sent = $realtime;

    // Slots 4 and 5 are freed while the hold bit is written, and taken by new requests once it is
    // set. Their lines are held again.
    lines_before[0] = stop_lines[0];
    home_line_hold[slot_line[4]] = 0;
    home_line_hold[slot_line[5]] = 0;
    ring_write(TOP_NODE, 8'h04, 32'h1);
    wait_lines(0, lines_before[0] + 2, 1000.0, "the lines of slots 4 and 5");
    for (int slot = 4; slot <= 5; slot++) begin
      line = make_line(random32(), set + 6'(slot + 1), bank);
      home_line_hold[line] = 1;
      held_lines.push_back(line);
      slot_line[slot] = line;
      push_request(0, line, 0);
    end
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    px_cycles(6);
    note($sformatf("retry top wrap: credits taken %0d cycles after the request of slot 31 was sent",
                   cycles_between(sent, $realtime)));
    if (cycles_between(sent, $realtime) > 250) begin
      report_error($sformatf("retry top wrap: the port's arbiter credits were taken %0d cycles after the request of slot 31 was sent, too late for a retry_delay of 255",
                             cycles_between(sent, $realtime)));
    end

    // the set freed behind the hold bit
    for (int i = 0; i < 4; i++) begin
      lines_before[i + 1] = stop_lines[i + 1];
      home_line_hold[full_set_lines[i]] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_lines(i + 1, lines_before[i + 1] + 1, 2000.0, "a line of the full set");
    end
    while ($realtime < refill_sent + 300.0 * period_px) begin
      px_cycles(1);
    end
    ring_read(port_hops(0), 8'h10, retries_after);
    if (retries_after - retries_before != 3) begin
      report_error($sformatf("retry top wrap: port 0 counts %0d retries before the hold bit is cleared, expected 3 (slots 31, 2 and 30 once each)",
                             retries_after - retries_before));
    end

    // order at the pins, from the remote requests of the three lines
    start_log();
    cleared = $realtime;
    ring_write(TOP_NODE, 8'h04, 32'h0);
    foreach (issued[i]) begin
      issued[i] = -1.0;
    end
    for (int wait_cycles = 0; wait_cycles < 400 && (issued[0] < 0 || issued[1] < 0 || issued[2] < 0); wait_cycles++) begin
      px_cycles(1);
      foreach (slots[i]) begin
        foreach (u_model.request_log_line[j]) begin
          if (issued[i] < 0 && u_model.request_log_line[j] == slot_line[slots[i]]) begin
            issued[i] = u_model.request_log_time[j];
          end
        end
      end
    end
    u_model.request_log_enable = 0;
    foreach (slots[i]) begin
      if (issued[i] < 0) begin
        report_error($sformatf("retry top wrap: no remote request for the line of slot %0d after the hold bit was cleared",
                               slots[i]));
      end
    end
    if (issued[0] >= 0 && issued[1] >= 0 && issued[2] >= 0) begin
      if (!(issued[0] < issued[1] && issued[1] < issued[2])) begin
        report_error($sformatf("retry top wrap: remote requests of the lines of slots 31, 2 and 30 at %0.3f, %0.3f and %0.3f ns, expected in that order",
                               issued[0], issued[1], issued[2]));
      end else begin
        note("retry top wrap: remote requests of the lines of slots 31, 2 and 30 of port 0 leave in that order");
      end
    end

    // order at the partition's pins
    if (port_probe_bound[0]) begin
      index = 0;
      foreach (present_log[0][i]) begin
        if (present_log[0][i].edge_time > cleared && int'(present_log[0][i].slot) inside {slots} && index < 3) begin
          order[index] = present_log[0][i].slot;
          index++;
        end
      end
      if (index < 3 || order[0] != 31 || order[1] != 2 || order[2] != 30) begin
        report_error($sformatf("retry top wrap: slots presented as %0d, %0d, %0d after the credits came back, expected 31, 2, 30",
                               index > 0 ? order[0] : -1, index > 1 ? order[1] : -1, index > 2 ? order[2] : -1));
      end
    end
    release_held_lines();
    drain(20000.0);
    slot_log_enable = 0;
  endtask

  // A retry presented straight from its capture does not move the round robin (*Merula-RAP interface*,
  // section Request, response and retry). Under a retry_delay of 255 slot 20 of the port is retried,
  // presented again from the due slots, and allocates. Slots 4 and 21 are then retried one cycle apart,
  // and slot 22's new request is timed so that its retry, captured under a retry_delay of 2 with
  // nothing due, holds the pick register in the cycle in which slot 4 becomes due. Both are due when
  // the register is free again, and the position left by slot 20 gives 21 first. A position moved by
  // slot 22 would give 4 first. The set of slots 20, 4 and 21 is freed before they come back, so the
  // order of their remote requests shows the pick at the block's pins, and slot 22's line stays in a
  // set that the remote side keeps full.
  localparam int FRESH_DELAY = 255;
  localparam int FRESH_GAP = FRESH_DELAY - 5;           // idle cycles from slot 21's request to slot 22's

  task automatic fill_set_for(int port, logic [5:0] set, logic [1:0] bank, output logic [39:0] lines [4]);
    int requests_before;
    requests_before = u_model.remote_requests;
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(random32(), set, bank);
      home_line_hold[lines[i]] = 1;
      push_request((port + 1 + i) % PORTS, lines[i], 0);
    end
    for (int wait_cycles = 0; wait_cycles < 400 && u_model.remote_requests < requests_before + 4; wait_cycles++) begin
      px_cycles(1);
    end
    if (u_model.remote_requests != requests_before + 4) begin
      report_error($sformatf("fresh pick at port %0d: %0d remote requests for the four lines of a full set", port,
                             u_model.remote_requests - requests_before));
    end
  endtask

  task automatic retry_fresh_pick_case(int port);
    logic [5:0]  set;
    logic [5:0]  fresh_set;
    logic [1:0]  bank;
    logic [39:0] set_lines [4];
    logic [39:0] fresh_set_lines [4];
    logic [39:0] line [32];
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    realtime     issued [2];
    realtime     capture [3];
    int          lines_before;
    int          first;
    int          slots [2];

    slots = '{21, 4};
    ring_write(port_hops(port), 8'h04, 32'(FRESH_DELAY));
    set = 6'(random32());
    bank = 2'(random32());
    fresh_set = set + 6'd32;
    fill_set_for(port, set, bank, set_lines);
    fill_set_for(port, fresh_set, bank, fresh_set_lines);
    start_slot_log();
    ring_read(port_hops(port), 8'h10, retries_before);

    // slots 0 to 19 held by the remote side, slot 20 in the full set
    for (int slot = 0; slot <= 20; slot++) begin
      if (slot == 20) begin
        line[slot] = make_line(random32(), set, bank);
      end else begin
        line[slot] = make_line(random32(), set + 6'(slot + 1), bank);
      end
      home_line_hold[line[slot]] = 1;
      push_request(port, line[slot], 0);
    end
    wait_queue_empty(port, "fresh pick");

    // slot 4 freed and taken again, then slots 21 and 22
    lines_before = stop_lines[port];
    home_line_hold[line[4]] = 0;
    wait_lines(port, lines_before + 1, 1000.0, "the line of slot 4");
    line[4] = make_line(random32(), set, bank);
    line[21] = make_line(random32(), set, bank);
    line[22] = make_line(random32(), fresh_set, bank);
    foreach (slots[i]) begin
      home_line_hold[line[slots[i]]] = 1;
    end
    push_request(port, line[4], 0);
    push_request(port, line[21], 0);
    push_request(port, line[22], FRESH_GAP);

    // the set of slots 20, 4 and 21 freed, and the short delay for slot 22's retry
    px_cycles(40);
    foreach (set_lines[i]) begin
      home_line_hold[set_lines[i]] = 0;
    end
    ring_write(port_hops(port), 8'h04, 32'd2);
    start_log();
    foreach (issued[i]) begin
      issued[i] = -1.0;
    end
    for (int wait_cycles = 0; wait_cycles < FRESH_DELAY + 300 && (issued[0] < 0 || issued[1] < 0); wait_cycles++) begin
      px_cycles(1);
      foreach (slots[i]) begin
        foreach (u_model.request_log_line[j]) begin
          if (issued[i] < 0 && u_model.request_log_line[j] == line[slots[i]]) begin
            issued[i] = u_model.request_log_time[j];
          end
        end
      end
    end
    u_model.request_log_enable = 0;
    first = u_model.next_due_retry(20, (32'd1 << 4) | (32'd1 << 21));
    if (issued[0] < 0 || issued[1] < 0) begin
      report_error($sformatf("fresh pick at port %0d: no remote request for the line of slot %0d", port,
                             issued[0] < 0 ? 21 : 4));
    end else if ((issued[0] < issued[1] ? 21 : 4) != first) begin
      report_error($sformatf("fresh pick at port %0d: slot %0d was presented first after the retry of slot 22 went straight to presentation, the reference model takes slot %0d",
                             port, issued[0] < issued[1] ? 21 : 4, first));
    end else begin
      note($sformatf("fresh pick at port %0d: slot %0d was presented first, the round robin stayed at slot 20", port, first));
    end

    // the timing that the case needs, with the partition probed
    if (port_probe_bound[port]) begin
      capture[0] = capture_time(port, 4, 0);
      capture[1] = capture_time(port, 21, 0);
      capture[2] = capture_time(port, 22, 0);
      if (captures_of(port, 20) < 1 || capture_time(port, 20, 0) > capture[0] || capture[0] < 0 || capture[1] < 0
          || capture[2] < 0 || cycles_between(capture[0], capture[1]) != 1
          || cycles_between(capture[0], capture[2]) != FRESH_DELAY - 3) begin
        report_error($sformatf("fresh pick at port %0d: retries of slots 4, 21 and 22 captured at %0.3f, %0.3f and %0.3f ns, expected 1 and %0d cycles after the first",
                               port, capture[0], capture[1], capture[2], FRESH_DELAY - 3));
      end
    end
    ring_read(port_hops(port), 8'h10, retries_after);
    if (retries_after - retries_before < 4) begin
      report_error($sformatf("fresh pick at port %0d: %0d retries counted, expected at least 4", port,
                             retries_after - retries_before));
    end
    ring_write(port_hops(port), 8'h04, 32'd16);
    drain(20000.0);
    slot_log_enable = 0;
  endtask

  // The slots of the group hold lines of a full set under a retry_delay of 1, so each is retried at
  // every presentation and due again at once. Between a slot's retry and its next presentation,
  // round robin presents every other retried slot of the group at most once. A slot's first request
  // is a new one, which alternates with retries by its own rule, so only presentations that follow a
  // retry of their slot count.
  task automatic retry_rotation_case(int slots [$], int rounds);
    logic [5:0]  set;
    logic [1:0]  bank;
    int          group [$];
    realtime     group_time [$];
    bit          group_retried [$];
    realtime     previous [32];
    int          presented [32];
    int          last;
    int          served;
    int          next;
    int          others;
    int          worst;
    int          checked;
    bit          seen [32];
    bit          repeated;
    string       name;
    string       listing;

    name = "retry rotation of slots";
    last = 0;
    foreach (slots[k]) begin
      if (k == 0) begin
        name = {name, $sformatf(" %0d", slots[k])};
      end else begin
        name = {name, $sformatf(", %0d", slots[k])};
      end
      last = slots[k] > last ? slots[k] : last;
    end
    ring_write(port_hops(0), 8'h04, 32'd1);
    set = 6'(random32());
    bank = 2'(random32());
    fill_set(set, bank);
    start_slot_log();
    program_slots(0, last, slots, set, bank);
    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      px_cycles(1);
      served = 0;
      foreach (present_log[0][i]) begin
        if (int'(present_log[0][i].slot) inside {slots}) begin
          served++;
        end
      end
      if (served >= rounds * slots.size()) begin
        break;
      end
    end
    release_held_lines();
    drain(20000.0);
    slot_log_enable = 0;

    // presentations of the group, each marked when a retry of its slot came since the slot's last one
    foreach (previous[s]) begin
      previous[s] = -1.0;
      presented[s] = 0;
    end
    foreach (present_log[0][i]) begin
      if (int'(present_log[0][i].slot) inside {slots}) begin
        group.push_back(present_log[0][i].slot);
        group_time.push_back(present_log[0][i].edge_time);
        group_retried.push_back(0);
        foreach (retry_log[0][k]) begin
          if (retry_log[0][k].slot == present_log[0][i].slot && retry_log[0][k].edge_time > previous[present_log[0][i].slot]
              && retry_log[0][k].edge_time < present_log[0][i].edge_time) begin
            group_retried[group.size() - 1] = 1;
          end
        end
        previous[present_log[0][i].slot] = present_log[0][i].edge_time;
        presented[present_log[0][i].slot]++;
        if (group.size() <= 40) begin
          listing = {listing, $sformatf(" %0d", present_log[0][i].slot)};
        end
      end
    end
    note($sformatf("%s: first presentations%s", name, listing));
    foreach (slots[k]) begin
      if (presented[slots[k]] < rounds / 2) begin
        report_error($sformatf("%s: slot %0d presented %0d times in %0d presentations of the group", name, slots[k],
                               presented[slots[k]], group.size()));
      end
    end

    worst = 0;
    checked = 0;
    foreach (retry_log[0][i]) begin
      if (!(int'(retry_log[0][i].slot) inside {slots})) begin
        continue;
      end
      next = -1;
      foreach (group[j]) begin
        if (next < 0 && group[j] == int'(retry_log[0][i].slot) && group_time[j] > retry_log[0][i].edge_time) begin
          next = j;
        end
      end
      if (next < 0) begin
        report_error($sformatf("%s: slot %0d of port 0, retried at %0.3f ns, was never presented again", name,
                               retry_log[0][i].slot, retry_log[0][i].edge_time));
        continue;
      end
      foreach (seen[s]) begin
        seen[s] = 0;
      end
      others = 0;
      repeated = 0;
      foreach (group[j]) begin
        if (j < next && group_retried[j] && group_time[j] > retry_log[0][i].edge_time) begin
          repeated |= seen[group[j]];
          seen[group[j]] = 1;
          others++;
        end
      end
      checked++;
      worst = others > worst ? others : worst;
      if (repeated || others > slots.size() - 1) begin
        report_error($sformatf("%s: slot %0d of port 0, retried at %0.3f ns, waited while %0d retried presentations of the group went to other slots%s",
                               name, retry_log[0][i].slot, retry_log[0][i].edge_time, others,
                               repeated ? ", one slot twice" : ""));
      end
    end
    if (checked < rounds * slots.size() / 2) begin
      report_error($sformatf("%s: %0d retries checked, expected at least %0d", name, checked,
                             rounds * slots.size() / 2));
    end
    note($sformatf("%s: %0d retries checked, at most %0d other slots presented before a retried slot", name, checked,
                   worst));
  endtask

  task automatic retry_case(int delay);
    logic [39:0] lines [5];
    logic [31:0] tag;
    logic [5:0]  set;
    logic [1:0]  bank;
    int          requests_before;
    realtime     sent;
    realtime     issued;
    int          effective;

    set = 6'(random32());
    bank = 2'(random32());
    for (int i = 0; i < 5; i++) begin
      lines[i] = make_line(random32(), set, bank);
      home_line_hold[lines[i]] = 1;
    end
    requests_before = u_model.remote_requests;
    for (int i = 0; i < 4; i++) begin
      push_request(i + 1, lines[i], 0);
    end
    push_request(5, lines[0], 4);
    for (int wait_cycles = 0; wait_cycles < 400 && u_model.remote_requests < requests_before + 4; wait_cycles++) begin
      px_cycles(1);
    end
    px_cycles(30);
    if (u_model.remote_requests != requests_before + 4) begin
      report_error($sformatf("full_set_retry: %0d remote requests for four lines", u_model.remote_requests - requests_before));
    end

    // the fifth line is retried, then the four pending lines return and free before it comes back
    start_slot_log();
    u_model.request_log_enable = 1;
    u_model.request_log_time.delete();
    u_model.request_log_line.delete();
    push_request(0, lines[4], 0);
    while (stop_program[0].size() > 0) begin
      px_cycles(1);
    end
    sent = $realtime;
    px_cycles(30);
    for (int i = 0; i < 4; i++) begin
      home_line_hold[lines[i]] = 0;
    end
    issued = -1.0;
    for (int wait_cycles = 0; wait_cycles < 3000 && issued < 0; wait_cycles++) begin
      px_cycles(1);
      foreach (u_model.request_log_line[i]) begin
        if (u_model.request_log_line[i] == lines[4]) begin
          issued = u_model.request_log_time[i];
        end
      end
    end
    u_model.request_log_enable = 0;
    home_line_hold[lines[4]] = 0;
    effective = delay == 0 ? 1 : delay;
    if (issued < 0) begin
      report_error($sformatf("full_set_retry: the fifth line was never requested (retry_delay %0d)", delay));
    end else begin
      note($sformatf("retry_delay %0d: fifth line requested %0.1f cycles after it was sent", delay,
                     (issued - sent) / period_px));
      if (issued - sent < real'(effective) * period_px) begin
        report_error($sformatf("full_set_retry: fifth line requested %0.3f ns after it was sent, retry_delay is %0d",
                               issued - sent, delay));
      end
      if (delay >= 64 && issued - sent > real'(delay + 80) * period_px) begin
        report_error($sformatf("full_set_retry: fifth line requested %0.1f cycles after it was sent, retry_delay %0d and nothing else pending",
                               (issued - sent) / period_px, delay));
      end
    end
    drain(20000.0);
    slot_log_enable = 0;
    if (port_probe_bound[0]) begin
      check_retry_delays(0, 0.0, delay, '{}, 1, $sformatf("full_set_retry, delay %0d", delay));
    end
  endtask

  // Each port in turn fills all 32 of its tracker slots with lines of a set that four other ports
  // hold full, so every slot is retried. The port presents each again after retry_delay and waits
  // for no other event (*Merula-RAP interface*, section Request, response and retry), so once the
  // set is freed all 32 lines reach the link, four at a time as the set's ways come free. Every
  // partition holds its own retry logic and every slot its own delay count, so a fault in one slot
  // of one port shows only there.
  localparam int TRACKER_SLOTS = 32;
  localparam int PORT_RETRY_LIMIT = 3000;

  task automatic retry_at_every_port_case(int delay);
    logic [39:0] lines [4];
    logic [39:0] slot_lines [$];
    logic [39:0] line;
    logic [31:0] retries_before;
    logic [31:0] retries_after;
    logic [5:0]  set;
    logic [1:0]  bank;
    int          requests_before;
    int          missing;
    int          first_missing;
    realtime     sent;
    realtime     released;

    for (int port = 0; port < PORTS; port++) begin
      set = 6'(random32());
      bank = 2'(random32());
      for (int i = 0; i < 4; i++) begin
        lines[i] = make_line(random32(), set, bank);
        home_line_hold[lines[i]] = 1;
      end

      // set filled by four ports
      requests_before = u_model.remote_requests;
      for (int i = 0; i < 4; i++) begin
        push_request((port + 1 + i) % PORTS, lines[i], 0);
      end
      for (int wait_cycles = 0; wait_cycles < 400 && u_model.remote_requests < requests_before + 4; wait_cycles++) begin
        px_cycles(1);
      end
      px_cycles(30);
      if (u_model.remote_requests != requests_before + 4) begin
        report_error($sformatf("retry at port %0d: %0d remote requests for the four lines of the full set", port,
                               u_model.remote_requests - requests_before));
      end

      // Every tracker slot retried once. Under a retry_delay of 255 no slot comes back before that
      // many cycles after the first request was sent, so a count read back before then is exactly
      // one retry for each slot.
      ring_write(port_hops(port), 8'h04, 32'd255);
      ring_read(port_hops(port), 8'h10, retries_before);
      start_log();
      slot_lines.delete();
      sent = $realtime;
      while (slot_lines.size() < TRACKER_SLOTS) begin
        line = make_line(random32(), set, bank);
        if (!(line inside {slot_lines}) && !(line inside {lines})) begin
          slot_lines.push_back(line);
          push_request(port, line, 0);
        end
      end
      while (stop_program[port].size() > 0) begin
        px_cycles(1);
      end
      px_cycles(40);
      ring_read(port_hops(port), 8'h10, retries_after);
      if (cycles_between(sent, $realtime) >= 255) begin
        report_error($sformatf("retry at port %0d: RETRIES read %0d cycles after the first request, too late to count each slot once",
                               port, cycles_between(sent, $realtime)));
      end
      if (retries_after - retries_before != TRACKER_SLOTS) begin
        report_error($sformatf("retry at port %0d: the port counts %0d retries for %0d lines of a full set, expected one for each tracker slot",
                               port, retries_after - retries_before, TRACKER_SLOTS));
      end
      ring_write(port_hops(port), 8'h04, 32'(delay));

      // set freed, every line on the link
      for (int i = 0; i < 4; i++) begin
        home_line_hold[lines[i]] = 0;
      end
      released = $realtime;
      missing = TRACKER_SLOTS;
      for (int wait_cycles = 0; wait_cycles < 255 + delay + PORT_RETRY_LIMIT && missing > 0; wait_cycles++) begin
        px_cycles(1);
        missing = 0;
        foreach (slot_lines[i]) begin
          if (logged_requests(slot_lines[i]) == 0) begin
            missing++;
          end
        end
      end
      u_model.request_log_enable = 0;

      if (missing > 0) begin
        first_missing = -1;
        foreach (slot_lines[i]) begin
          if (first_missing < 0 && logged_requests(slot_lines[i]) == 0) begin
            first_missing = i;
          end
        end
        report_error($sformatf("retry at port %0d: %0d of %0d retried lines were not requested within %0d cycles after the full set was released, the first of them request %0d, retry_delay %0d",
                               port, missing, TRACKER_SLOTS, 255 + delay + PORT_RETRY_LIMIT, first_missing, delay));
      end else begin
        note($sformatf("retry at port %0d: %0d retries, all %0d lines requested %0d cycles after the full set was released",
                       port, retries_after - retries_before, TRACKER_SLOTS, cycles_between(released, $realtime)));
      end
      drain(20000.0);
    end
  endtask

  task automatic run_full_set_retry();
    logic [31:0] port_retries [PORTS];
    logic [31:0] top_retries;
    logic [31:0] sum;
    logic [39:0] line;
    int          delays [$];

    power_up();
    home_latency_min = 10;
    home_latency_max = 30;
    delays = '{255, 0, 1, 16};
    foreach (delays[i]) begin
      set_retry_delay(delays[i]);
      retry_case(delays[i]);
    end

    // every tracker slot retried at each port
    retry_at_every_port_case(16);

    // chosen tracker slots of port 0: order behind withheld credits, two delays ending together, the
    // exact delay of slots retried again and again, the rotation of slots kept due, and the wrap of
    // the round robin, which the remote requests also show at the block's pins
    if (port_probe_bound[0]) begin
      retry_order_case();
      retry_turn_case();

      // Three slots never give the pick a choice, because each comes back only after the other two
      // were presented. Eight slots keep several due at once.
      retry_rotation_case('{1, 2, 3}, 30);
      retry_rotation_case('{1, 2, 3, 4, 5, 6, 7, 8}, 30);
    end else begin
      note("retry order behind withheld credits, two delays ending together and the rotation of slots kept due not checked: the design has no port partition module to probe");
    end
    retry_slots_case(16);
    retry_delay_difference_case();
    retry_period_case();
    retry_wrap_case();
    retry_top_wrap_case();
    for (int p = 0; p < PORTS; p++) begin
      retry_fresh_pick_case(p);
    end

    // Five lines of one set from every port, with returns coming and going. The run's retry wait
    // counts from here, since the cases above hold their sets full on purpose.
    if (port_probe_bound[0]) begin
      note($sformatf("longest retry wait %0d cycles in the cases with held sets", retry_wait_worst));
    end
    retry_wait_worst = 0;
    retry_wait_port = -1;
    set_retry_delay(3);
    line = random_line();
    line_pool.delete();
    for (int i = 0; i < 5; i++) begin
      line_pool.push_back(make_line(random32(), line[7:2], line[1:0]));
    end
    auto_source = SOURCE_POOL;
    home_latency_min = 10;
    home_latency_max = 200;
    all_stops(200, WAKE_RULE);
    px_cycles(3000);
    drain(30000.0);

    sum = 0;
    for (int p = 0; p < PORTS; p++) begin
      ring_read(port_hops(p), 8'h10, port_retries[p]);
      sum += port_retries[p];
    end
    ring_read(TOP_NODE, 8'h14, top_retries);
    note($sformatf("%0d retries, port 0 received %0d", top_retries, port_retries[0]));
    if (sum != top_retries) begin
      report_error($sformatf("the partitions count %0d retries, the top made %0d", sum, top_retries));
    end
    if (port_retries[0] < 4) begin
      report_error($sformatf("port 0 counts %0d retries, expected at least one for each of the 4 full-set cases",
                             port_retries[0]));
    end
    set_retry_delay(16);
  endtask

  // CREDITS AT ZERO
  task automatic run_credits_zero();
    int min_value;

    power_up();
    random_pool(96);
    home_latency_min = 20;
    home_latency_max = 100;
    home_inv_per_mille = 3;
    all_stops(300, WAKE_RULE);
    px_cycles(1000);

    // response credits: egress full, walk stopped, return buffer full
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 1;
    end
    min_value = RETURN_LINES;
    repeat (3000) begin
      px_cycles(1);
      if (home_rsp_credits < min_value) begin
        min_value = home_rsp_credits;
      end
    end
    if (min_value != 0) begin
      report_error($sformatf("credits_zero: return credits never reached zero (lowest %0d)", min_value));
    end
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 0;
    end
    px_cycles(1500);

    // remote request credits: request crossing full, lookup stopped, queues full
    home_req_credit_hold = 1;
    min_value = 100;
    repeat (3000) begin
      px_cycles(1);
      for (int p = 0; p < PORTS; p++) begin
        if (stop_credits[p] < min_value) begin
          min_value = stop_credits[p];
        end
      end
    end
    if (min_value != 0) begin
      report_error($sformatf("credits_zero: mesh request credits never reached zero (lowest %0d)", min_value));
    end
    home_req_credit_hold = 0;
    px_cycles(1500);

    // acknowledge credits: invalidations pile up until their credits are gone
    home_ack_credit_hold = 1;
    home_inv_per_mille = 60;
    min_value = 100;
    repeat (3000) begin
      px_cycles(1);
      if (home_inv_credits < min_value) begin
        min_value = home_inv_credits;
      end
    end
    if (min_value != 0 || home_unacked != INV_CREDITS) begin
      report_error($sformatf("credits_zero: invalidation credits never reached zero (lowest %0d, %0d unacknowledged)",
                             min_value, home_unacked));
    end
    home_ack_credit_hold = 0;
    home_inv_per_mille = 3;
    px_cycles(1500);

    // everything at once
    home_req_credit_hold = 1;
    home_ack_credit_hold = 1;
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 1;
    end
    px_cycles(2000);
    drain(40000.0);
  endtask

  // IDLE AND WAKE
  // The port is made idle holding an odd number of response credits, none owed back, and its mesh
  // stop then sends one more credit offset cycles after a lone wake pulse. The stop withholds the
  // credits that the lines use, so with one line for every two credits the last of the requests
  // leaves only if that credit was taken. Every port has its own gate and hold count, so each port
  // is tried in turn.
  task automatic late_credit_case(int port, int offset, bit lost);
    int      held;
    int      requests;
    int      expected;
    int      lines_before;
    int      returns_before;
    bit      hold_before;
    realtime start;

    // idle port, odd credits held
    px_cycles(200);
    stop_rsp_grant[port] += stop_rsp_owed[port];
    px_cycles(20);
    if (stop_rsp_given[port] % 2 == 0) begin
      stop_rsp_grant[port] += 1;
    end
    px_cycles(100);
    held = stop_rsp_given[port];
    if (held % 2 == 0 || held >= RSP_CREDITS_MAX || stop_rsp_owed[port] != 0) begin
      report_error($sformatf("idle_wake: port %0d holds %0d response credits with %0d owed, so a late credit cannot be tried",
                             port, held, stop_rsp_owed[port]));
      return;
    end

    // late credit
    stop_rsp_late_lost[port] = lost;
    stop_rsp_late[port] = offset;
    px_cycles(20);
    if (stop_rsp_late[port] != 0) begin
      report_error($sformatf("idle_wake: port %0d's mesh stop found no quiet cycle for its late credit", port));
    end

    // one line per two credits
    hold_before = stop_rsp_hold[port];
    stop_rsp_hold[port] = 1;
    requests = (held + 1) / 2;
    expected = lost ? requests - 1 : requests;
    lines_before = stop_lines[port];
    returns_before = home_returns;
    for (int i = 0; i < requests; i++) begin
      push_request(port, random_line(), 0);
    end
    start = $realtime;
    while (home_returns < returns_before + requests && $realtime - start < 3000.0) begin
      px_cycles(1);
    end
    px_cycles(50);
    if (stop_lines[port] - lines_before != expected) begin
      report_error($sformatf("idle_wake: port %0d sent %0d lines on %0d held credits and one sent %0d cycles after a lone wake pulse, expected %0d",
                             port, stop_lines[port] - lines_before, held, offset, expected));
    end else if (lost) begin
      note($sformatf("idle_wake: port %0d's credit sent %0d cycles after a lone wake pulse was lost at the closed gate",
                     port, offset));
    end else begin
      note($sformatf("idle_wake: port %0d's credit sent %0d cycles after a lone wake pulse was taken at the last held edge",
                     port, offset));
    end

    // The withheld credits go back, or port 5, which keeps withholding, gets one more for a line still
    // waiting. A credit granted beside withheld ones would later go back twice.
    stop_rsp_hold[port] = hold_before;
    if (hold_before && stop_lines[port] - lines_before < requests) begin
      stop_rsp_grant[port] += 1;
    end
    wait_lines(port, lines_before + requests, 2000.0, "a line after a late credit");
  endtask

  task automatic run_idle_wake();
    int          port;
    int          gate_cells;
    int          lines_before;
    int          acks_before;
    int          returns_before;
    realtime     start;
    logic [39:0] line;

    for (int p = 0; p < PORTS; p++) begin
      stop_wake[p] = WAKE_RULE;
    end
    // Ports other than 5 start with 13 response credits, so that each holds an odd count when idle
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_initial[p] = 13;
    end
    stop_rsp_initial[5] = 0;
    stop_rsp_hold[5] = 1;
    stop_rsp_delay[3] = 50;
    power_up();
    home_latency_min = 20;
    home_latency_max = 40;
    home_error_per_mille = 0;

    // single requests with idle gaps, no contention
    check_return_latency = 1;
    repeat (16) begin
      port = random_range(0, 6);
      if (port == 5) begin
        port = 7;
      end
      lines_before = stop_lines[port];
      push_request(port, random_line(), 0);
      wait_lines(port, lines_before + 1, 2000.0, "a single read");

      // every gate closed once the read and its credits are done
      px_cycles(100);
      gates_closed_expected = 1;
      px_cycles(40);
      gates_closed_expected = 0;
      gate_idle_windows++;
      px_cycles(random_range(10, 160));
    end
    check_return_latency = 0;
    $display("FIGURE return_latency_ns %0.3f", u_model.max_return_latency);
    $display("FIGURE request_pin_latency_ns %0.3f", u_model.max_request_latency);
    if (u_model.return_latency_samples < 16) begin
      report_error($sformatf("idle_wake: %0d return latencies measured, expected 16", u_model.return_latency_samples));
    end
    if (issue_probe_bound && return_probe_bound) begin
      note($sformatf("request crossing written in cycle %0d to %0d, first beat out %0d to %0d cycles after the return buffer write",
                     u_model.min_request_cycles, u_model.max_request_cycles, u_model.min_return_cycles,
                     u_model.max_return_cycles));
      $display("FIGURE request_crossing_cycles %0d", u_model.max_request_cycles);
      $display("FIGURE return_first_beat_cycles %0d", u_model.max_return_cycles);
      if (u_model.request_cycle_samples < 16 || u_model.return_cycle_samples < 16) begin
        report_error($sformatf("idle_wake: %0d request and %0d return latencies counted in cycles, expected 16 each",
                               u_model.request_cycle_samples, u_model.return_cycle_samples));
      end
    end else begin
      note("latency budgets not counted in cycles: the design has no request crossing or return buffer module to probe");
    end
    if (!gate_probe_bound) begin
      note("partition gates not checked for opening: the design has no clock control module to probe");
    end
    gate_cells = 0;
    foreach (gate_cell_bound[g]) begin
      gate_cells += gate_cell_bound[g];
    end
    if ($test$plusargs("gate_cells") && gate_cells != PORTS + 3) begin
      report_error($sformatf("idle_wake: %0d of the %0d clock gate cells found, so the gates were not all checked in idle",
                             gate_cells, PORTS + 3));
    end else if (gate_cells == 0) begin
      note("clock gates not checked in idle: no gate cell is probed in this build");
    end else begin
      note($sformatf("clock gates: %0d gate cells closed in %0d idle windows", gate_cells, gate_idle_windows));
    end

    // invalidations into an idle block
    repeat (4) begin
      px_cycles(200);
      acks_before = home_acks;
      home_inv_queue.push_back(random_line());
      start = $realtime;
      while (home_acks == acks_before && $realtime - start < 2000.0) begin
        px_cycles(1);
      end
      if (home_acks == acks_before) begin
        report_error("idle_wake: no acknowledge of an invalidation into an idle block within 2000 ns");
      end
    end

    // Port 5 holds three response credits and has every beat's credit back, so it is not busy and
    // its gate closes. A credit that its mesh stop then sends against the wake rule is lost, and of
    // two new lines only one may leave before a further credit.
    px_cycles(200);
    lines_before = stop_lines[5];
    stop_rsp_grant[5] += 2;
    push_request(5, random_line(), 0);
    wait_lines(5, lines_before + 1, 2000.0, "a line with two granted credits");
    stop_rsp_grant[5] += 3;
    px_cycles(100);
    stop_rsp_stray[5] += 1;
    px_cycles(20);
    if (stop_rsp_stray[5] != 0) begin
      report_error("idle_wake: port 5's mesh stop found no quiet cycle for its stray credit");
    end
    lines_before = stop_lines[5];
    returns_before = home_returns;
    push_request(5, random_line(), 0);
    push_request(5, random_line(), 0);
    start = $realtime;
    while (home_returns < returns_before + 2 && $realtime - start < 2000.0) begin
      px_cycles(1);
    end
    px_cycles(50);
    if (stop_lines[5] != lines_before + 1) begin
      report_error($sformatf("idle_wake: port 5 sent %0d lines on three response credits and one sent while its gate was closed, expected 1",
                             stop_lines[5] - lines_before));
    end else begin
      note("idle_wake: port 5 sent one line on three response credits, the credit sent to its closed gate was lost");
    end
    stop_rsp_grant[5] += 1;
    wait_lines(5, lines_before + 2, 2000.0, "a line after the credit lost at the closed gate");

    // The gate stays open for three cycles after the last cycle that the top sampled with wake
    // (*Merula-RAP interface*, section Wake). A credit sent against the wake rule four cycles after a
    // lone wake pulse meets the last held edge and is taken, one sent five cycles after is lost. The
    // lost credit comes first, since a taken one leaves an even count of credits held.
    for (int p = 0; p < PORTS; p++) begin
      late_credit_case(p, 5, 1);
      late_credit_case(p, 4, 0);
    end

    // port 5 gives its response credits only 50 cycles after the line has returned
    repeat (6) begin
      px_cycles(200);
      lines_before = stop_lines[5];
      returns_before = home_returns;
      line = random_line();
      push_request(5, line, 0);
      start = $realtime;
      while (!(home_returns > returns_before && home_last_line == line) && $realtime - start < 2000.0) begin
        px_cycles(1);
      end
      px_cycles(50);
      if (stop_lines[5] != lines_before) begin
        report_error("idle_wake: port 5 got a line without a response credit");
      end
      stop_rsp_grant[5] += 2;
      wait_lines(5, lines_before + 1, 2000.0, "a line after its withheld credits");
    end
    px_cycles(200);
    lines_before = stop_lines[5];
    for (int i = 0; i < 4; i++) begin
      push_request(5, random_line(), 0);
    end
    px_cycles(400);
    stop_rsp_grant[5] += 8;
    wait_lines(5, lines_before + 4, 3000.0, "four lines after withheld credits");

    // port 3 returns each response credit 50 cycles after its beat
    repeat (4) begin
      lines_before = stop_lines[3];
      push_request(3, random_line(), 0);
      push_request(3, random_line(), 1);
      wait_lines(3, lines_before + 2, 3000.0, "two reads with late credits");
      px_cycles(random_range(100, 200));
    end

    // bursts from every port after long idle gaps
    repeat (3) begin
      px_cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        stop_rsp_grant[5] += p == 5 ? 4 : 0;
        push_request(p, random_line(), 0);
        push_request(p, random_line(), 0);
      end
    end
    drain(20000.0);

    // A partition's credits held plus beats owed never fall below its initial credits, so a port
    // that started with all 15 could not hold 13 with none owed for the late credit. The full count
    // is tried after a px reset instead, with every mesh stop sending all 15 under the wake rule.
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_initial[p] = RSP_CREDITS_MAX;
      stop_rsp_hold[p] = 0;
      stop_rsp_grant[p] = 0;
    end
    pulse_px_reset(12);
    wait_ready(20000.0, "after the px reset");
    px_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      full_credits_case(p);
    end
    drain(20000.0);
  endtask

  // With the credits of its beats withheld, a port holding all 15 response credits sends seven of
  // eight lines, and the eighth once one more credit comes.
  task automatic full_credits_case(int port);
    int      lines_before;
    int      returns_before;
    realtime start;

    if (stop_rsp_given[port] != RSP_CREDITS_MAX || stop_rsp_owed[port] != 0) begin
      report_error($sformatf("idle_wake: port %0d holds %0d response credits with %0d owed, expected all %0d",
                             port, stop_rsp_given[port], stop_rsp_owed[port], RSP_CREDITS_MAX));
    end
    stop_rsp_hold[port] = 1;
    lines_before = stop_lines[port];
    returns_before = home_returns;
    for (int i = 0; i < 8; i++) begin
      push_request(port, random_line(), 0);
    end
    start = $realtime;
    while (home_returns < returns_before + 8 && $realtime - start < 3000.0) begin
      px_cycles(1);
    end
    px_cycles(50);
    if (stop_lines[port] - lines_before != 7) begin
      report_error($sformatf("idle_wake: port %0d sent %0d lines on its %0d initial response credits, expected 7",
                             port, stop_lines[port] - lines_before, RSP_CREDITS_MAX));
    end
    stop_rsp_grant[port] += 1;
    wait_lines(port, lines_before + 8, 2000.0, "the eighth line after one more credit");
    stop_rsp_hold[port] = 0;
    px_cycles(50);
  endtask

  // PX RESET ALONE
  task automatic run_reset_px();
    bit          write_done;
    realtime     start;
    logic [31:0] status;

    power_up();
    random_pool(48);
    home_latency_min = 40;
    home_latency_max = 250;
    home_inv_per_mille = 8;
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 250, p < 4 ? WAKE_HIGH : WAKE_RULE);
    end
    px_cycles(2000);

    // lines held in the return buffer and invalidations queued behind them
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 1;
    end
    px_cycles(400);
    repeat (6) begin
      home_inv_queue.push_back(line_pool[random_below(line_pool.size())]);
    end
    d2d_cycles(random_range(2, 12));

    // a register write that reaches its partition while the px side is in reset
    write_done = 0;
    fork
      begin
        px_cycles(3);
        ring_write(port_hops(1), 8'h04, 32'h33);
        write_done = 1;
      end
    join_none
    pulse_px_reset(12);
    for (int p = 0; p < PORTS; p++) begin
      stop_rsp_hold[p] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      push_request(p, random_line(), 0);
    end
    start = $realtime;
    wait_ready(20000.0, "after the px reset");
    note($sformatf("ports ready %0.1f ns after the px reset", $realtime - start));
    while (!write_done) begin
      px_cycles(10);
    end
    ring_expect(port_hops(1), 8'h04, 32'h33, "port 1 CONTROL written during the px reset");
    ring_expect(port_hops(2), 8'h04, 32'h10, "port 2 CONTROL after the px reset");
    px_cycles(1500);

    // lines far out on the link and no traffic after the reset, so the drain outlasts the table clear
    home_latency_min = 300;
    home_latency_max = 400;
    px_cycles(300);
    stop_traffic();
    px_cycles(60);
    pulse_px_reset(8);
    start = $realtime;

    // the top node answers while the partitions wait for px_ready
    ring_read(TOP_NODE, 8'h24, status);
    if (!stop_ready[0] && status[0] !== 1'b0) begin
      report_error($sformatf("top STATUS reads 0x%08h before any port has a request credit", status));
    end
    wait_ready(20000.0, "after a px reset with a long drain");
    note($sformatf("ports ready %0.1f ns after the second px reset", $realtime - start));
    home_latency_min = 30;
    home_latency_max = 120;
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 250, p < 4 ? WAKE_HIGH : WAKE_RULE);
    end
    px_cycles(1500);

    // Every return held on the link through a px reset, for longer than the table clear and the
    // d2d side's count could take, so the ports may not get a credit before the returns come.
    home_return_hold = 1;
    px_cycles(200);
    stop_traffic();
    px_cycles(60);
    if (home_outstanding == 0) begin
      report_error("reset_px: no remote request outstanding when the returns are held");
    end
    pulse_px_reset(6);
    px_cycles(1200);
    for (int p = 0; p < PORTS; p++) begin
      if (stop_ready[p]) begin
        report_error($sformatf("port %0d: request credit after a px reset while %0d remote requests wait on the link",
                               p, home_outstanding));
      end
    end
    home_return_hold = 0;
    start = $realtime;
    wait_ready(20000.0, "after a px reset with the returns held");
    note($sformatf("ports ready %0.1f ns after the held returns were released", $realtime - start));
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 250, p < 4 ? WAKE_HIGH : WAKE_RULE);
    end
    px_cycles(1000);
    drain(30000.0);
    check_port_counters();
    ring_expect(TOP_NODE, 8'h20, 32'h0, "top DROPS, which counts no drop of a px reset");
  endtask

  task automatic check_port_counters();
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(port_hops(p), 8'h08, 32'(stop_sent_since_reset[p]), $sformatf("port %0d REQUESTS", p));
      ring_expect(port_hops(p), 8'h0C, 32'(stop_lines_since_reset[p]), $sformatf("port %0d LINES", p));
    end
  endtask

  // D2D RESET ALONE
  task automatic run_reset_d2d();
    logic [31:0] drops;
    realtime     mark;
    int          count;

    power_up();
    random_pool(64);
    home_latency_min = 20;
    home_latency_max = 150;
    home_inv_per_mille = 5;
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 250, p < 4 ? WAKE_HIGH : WAKE_RULE);
    end
    px_cycles(1500);

    // mid-traffic, and the remote side answers four old requests after the reset
    home_stale_after_reset = 1;
    random_delay(10.0);
    pulse_d2d_reset(random_range(5, 12));
    home_stale_after_reset = 0;
    px_cycles(1500);

    // just after a claim: a few cycles after a second beat
    mark = home_last_second_beat;
    while (home_last_second_beat == mark) begin
      @(posedge clk_d2d);
      #(STEP);
    end
    d2d_cycles(random_range(2, 8));
    pulse_d2d_reset(6);
    px_cycles(1200);

    // between the two beats of a return
    mark = home_last_first_beat;
    while (home_last_first_beat == mark) begin
      @(posedge clk_d2d);
      #(STEP);
    end
    #(0.2 * period_d2d);
    pulse_d2d_reset(6);
    px_cycles(1200);

    // just after a miss has been issued, while the ports keep sending through the sweep
    count = u_model.remote_requests;
    while (u_model.remote_requests == count) begin
      @(posedge clk_px);
      #(STEP);
    end
    pulse_d2d_reset(5);
    px_cycles(1200);

    // a second reset while the first one's return credits are still being given, so also during its sweep
    pulse_d2d_reset(6);
    mark = $realtime;
    while (home_rsp_credits == 0 && $realtime - mark < 2000.0) begin
      d2d_cycles(1);
    end
    if (home_rsp_credits == 0) begin
      report_error("reset_d2d: no return credit within 2000 ns of the d2d reset");
    end
    d2d_cycles(random_range(4, 20));
    pulse_d2d_reset(6);
    px_cycles(1500);

    // while px only waits for returns
    stop_traffic();
    home_return_hold = 1;
    px_cycles(500);
    pulse_d2d_reset(8);
    home_return_hold = 0;
    drain(30000.0);

    ring_read(TOP_NODE, 8'h20, drops);
    if (drops != 32'(home_stale_sent)) begin
      report_error($sformatf("DROPS reads %0d, the remote side sent %0d returns of the old generation", drops,
                             home_stale_sent));
    end
    if (home_stale_sent == 0) begin
      report_error("reset_d2d: no return of the old generation was sent");
    end
  endtask

  // STALE RETURNS AFTER A PX RESET
  // Eight reads of new lines in eight sets are held by the remote side through the resets of each
  // case. After the px reset, new lines of the same sets take the same entries, and only then are the
  // old reads answered, as the interface allows until the next link reset. Every old return must be
  // dropped with its credit given back, and every new read served by a return of its own line.
  logic [39:0] stale_old [PORTS];
  logic [39:0] stale_new [PORTS];

  function automatic bit ports_ready();
    for (int p = 0; p < PORTS; p++) begin
      if (!stop_ready[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A read of a new line at port 0 shows the generation in force on the link
  task automatic generation_in_force(output bit generation);
    int count;
    count = u_model.remote_requests;
    push_request(0, random_line(), 0);
    for (int cycles = 0; cycles < 2000 && u_model.remote_requests == count; cycles++) begin
      px_cycles(1);
    end
    if (u_model.remote_requests == count) begin
      report_error("no remote request for a read of a new line");
    end
    generation = home_last_generation;
    drain(20000.0);
  endtask

  task automatic force_generation(bit wanted);
    bit generation;
    generation_in_force(generation);
    if (generation != wanted) begin
      pulse_d2d_reset(6);
      wait_sweep("after the d2d reset that flips the generation");
      generation_in_force(generation);
    end
    if (generation != wanted) begin
      report_error($sformatf("generation %0d in force after a d2d reset, expected %0d", generation, wanted));
    end
    note($sformatf("generation %0d in force", generation));
  endtask

  // Eight sets, one a port, and for each a second line of the same set
  task automatic stale_lines();
    bit used [256];
    logic [39:0] line;
    foreach (used[i]) begin
      used[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      do begin
        line = random_line();
      end while (used[line[7:0]]);
      used[line[7:0]] = 1;
      stale_old[p] = line;
      stale_new[p] = make_line(line[39:8] ^ (random32() | 32'h1), line[7:2], line[1:0]);
    end
  endtask

  task automatic wait_held(int count, string what);
    for (int cycles = 0; cycles < 5000 && home_held < count; cycles++) begin
      px_cycles(1);
    end
    if (home_held < count) begin
      report_error($sformatf("%s: %0d reads held by the remote side, expected %0d", what, home_held, count));
    end
  endtask

  task automatic wait_answered(realtime received_before, string what);
    for (int cycles = 0; cycles < 5000 && u_home.reads_before(received_before) > 0; cycles++) begin
      px_cycles(1);
    end
    if (u_home.reads_before(received_before) > 0) begin
      report_error($sformatf("%s: %0d reads still unanswered", what, u_home.reads_before(received_before)));
    end
  endtask

  task automatic send_held(logic [39:0] lines [PORTS], string what);
    int held;
    held = home_held;
    home_hold_arrivals = 1;
    for (int p = 0; p < PORTS; p++) begin
      push_request(p, lines[p], 0);
    end
    wait_held(held + PORTS, what);
    note($sformatf("%s: %0d reads held, generation %0d", what, home_held - held, home_last_generation));
  endtask

  // The ports wait for px_ready. Should it rise while reads from before the px reset may still be
  // answered, new lines take their entries first. Should it wait, the old reads are answered first.
  task automatic stale_after_px_reset(string name, realtime reset_time, realtime release_time);
    int          old_reads;
    int          held;
    int          crossed_sent;
    int          crossed_after_ready;
    int          lines_before [PORTS];
    logic [31:0] status;
    logic [31:0] drops;

    old_reads = u_home.reads_before(reset_time);
    if (old_reads != PORTS) begin
      report_error($sformatf("%s: %0d reads from before the px reset held on the link, expected %0d", name,
                             old_reads, PORTS));
    end
    for (int cycles = 0; cycles < 1500 && !ports_ready(); cycles++) begin
      px_cycles(1);
    end
    for (int p = 0; p < PORTS; p++) begin
      lines_before[p] = stop_lines[p];
    end
    crossed_sent = home_crossed_sent;

    if (ports_ready()) begin
      note($sformatf("%s: px_ready rose with %0d reads from before the px reset held on the link", name,
                     u_home.reads_before(reset_time)));
      held = home_held;
      home_hold_arrivals = 1;
      for (int p = 0; p < PORTS; p++) begin
        push_request(p, stale_new[p], 0);
      end
      wait_held(held + PORTS, $sformatf("%s new reads", name));
      note($sformatf("%s: new reads on the link, generation %0d", name, home_last_generation));
      u_home.release_held(reset_time);
      wait_answered(reset_time, $sformatf("%s reads from before the px reset", name));
      crossed_after_ready = home_crossed_sent - crossed_sent;
      note($sformatf("%s: %0d reads from before the px reset answered, %0d of them made before a link reset",
                     name, old_reads, crossed_after_ready));
      d2d_cycles(40);
      home_hold_arrivals = 0;
      u_home.release_held($realtime);
    end else begin
      ring_read(TOP_NODE, 8'h24, status);
      if (status[0] !== 1'b0 && !ports_ready()) begin
        report_error($sformatf("%s: top STATUS reads 0x%08h while no port has a request credit", name, status));
      end
      note($sformatf("%s: px_ready waits for %0d reads from before the px reset", name,
                     u_home.reads_before(reset_time)));
      home_hold_arrivals = 0;
      u_home.release_held(reset_time);
      wait_answered(reset_time, $sformatf("%s reads from before the px reset", name));
      note($sformatf("%s: %0d reads from before the px reset answered, %0d of them made before a link reset",
                     name, old_reads, home_crossed_sent - crossed_sent));
      wait_ready(20000.0, $sformatf("in %s once the reads from before the px reset were answered", name));
      crossed_after_ready = 0;
      for (int p = 0; p < PORTS; p++) begin
        push_request(p, stale_new[p], 0);
      end
    end

    // px_ready comes after the table clear
    for (int p = 0; p < PORTS; p++) begin
      if (stop_ready_time[p] - release_time < 64.0 * period_px) begin
        report_error($sformatf("%s: port %0d request credit %0.3f ns after the px reset, before the table clear",
                               name, p, stop_ready_time[p] - release_time));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_lines(p, lines_before[p] + 1, 20000.0, $sformatf("%s: the response to line 0x%010h", name, stale_new[p]));
    end
    drain(20000.0);
    wait_sweep($sformatf("after %s", name));

    // Drops of the px reset's drain are not counted, and DROPS restarts at the px reset, so it holds
    // the returns of reads made before a link reset that came after px_ready.
    ring_read(TOP_NODE, 8'h20, drops);
    if (drops != 32'(crossed_after_ready)) begin
      report_error($sformatf("%s: DROPS reads %0d after the px reset, the remote side answered %0d reads made before a link reset after px_ready",
                             name, drops, crossed_after_ready));
    end
  endtask

  task automatic stale_case_a();
    realtime reset_time;
    int      lines_before [PORTS];

    force_generation(0);
    stale_lines();
    send_held(stale_old, "case A");

    // the held reads live through the link reset, and the sweep's requests are answered
    for (int p = 0; p < PORTS; p++) begin
      lines_before[p] = stop_lines[p];
    end
    home_hold_arrivals = 0;
    pulse_d2d_reset(6);
    for (int p = 0; p < PORTS; p++) begin
      wait_lines(p, lines_before[p] + 1, 20000.0, "case A: the response to the sweep's request");
    end
    wait_sweep("after the link reset of case A");

    reset_time = $realtime;
    pulse_px_reset(6);
    stale_after_px_reset("case A", reset_time, $realtime);
  endtask

  task automatic stale_case_b();
    realtime reset_time;
    realtime release_time;

    force_generation(1);
    stale_lines();
    send_held(stale_old, "case B");

    // a link reset while the px reset drains
    reset_time = $realtime;
    pulse_px_reset(6);
    release_time = $realtime;
    px_cycles(100);
    if (ports_ready()) begin
      note("case B: px_ready rose within 100 cycles of the px reset");
    end
    pulse_d2d_reset(6);
    stale_after_px_reset("case B", reset_time, release_time);
  endtask

  task automatic stale_case_c();
    realtime     link_time;
    realtime     reset_time;
    logic [31:0] drops_before;
    logic [31:0] drops;

    force_generation(1);
    stale_lines();
    ring_read(TOP_NODE, 8'h20, drops_before);
    send_held(stale_old, "case C");

    // the sweep's requests are held and only the old reads are answered, all of them dropped
    link_time = $realtime;
    pulse_d2d_reset(6);
    wait_held(2 * PORTS, "case C, the sweep's requests");
    wait_sweep("after the link reset of case C");
    note($sformatf("case C: the sweep's requests on the link, generation %0d", home_last_generation));
    u_home.release_held(link_time);
    wait_answered(link_time, "case C reads from before the link reset");
    px_cycles(100);
    ring_read(TOP_NODE, 8'h20, drops);
    if (drops - drops_before != 32'(PORTS)) begin
      report_error($sformatf("case C: DROPS grew by %0d, the remote side answered %0d reads of the old generation",
                             drops - drops_before, PORTS));
    end

    reset_time = $realtime;
    pulse_px_reset(6);
    stale_after_px_reset("case C", reset_time, $realtime);
  endtask

  task automatic stale_case_d();
    realtime reset_time;

    force_generation(0);
    stale_lines();
    send_held(stale_old, "case D");

    // a link reset inside the px reset
    reset_time = $realtime;
    random_delay(period_px);
    rst_px_n = 1'b0;
    note("px reset asserted");
    px_cycles(6);
    pulse_d2d_reset(6);
    px_cycles(40);
    rst_px_n = 1'b1;
    note("px reset released");
    stale_after_px_reset("case D", reset_time, $realtime);
  endtask

  // Every credit of the dropped returns is back: the remote side holds all 64 with 64 reads waiting,
  // and sends their returns back to back.
  task automatic check_return_credits(string name);
    int held;
    if (u_model.rmt_rsp_credits != RETURN_LINES) begin
      report_error($sformatf("%s: remote side holds %0d return credits after the drain, expected %0d", name,
                             u_model.rmt_rsp_credits, RETURN_LINES));
    end
    held = home_held;
    home_hold_arrivals = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < RETURN_LINES / PORTS; i++) begin
        push_request(p, random_line(), 0);
      end
    end
    wait_held(held + RETURN_LINES, $sformatf("%s, reads for the credit check", name));
    if (home_rsp_credits != RETURN_LINES) begin
      report_error($sformatf("%s: remote side holds %0d return credits with %0d reads waiting, expected %0d", name,
                             home_rsp_credits, RETURN_LINES, RETURN_LINES));
    end
    home_hold_arrivals = 0;
    u_home.release_held($realtime);
    drain(20000.0);
  endtask

  // Sign-off's bench holds at most twelve runs, so reset_px goes on with the four stale-return cases,
  // each from a power-up of its own, with all three resets asserted together again.
  task automatic power_down();
    rst_px_n = 1'b0;
    rst_d2d_n = 1'b0;
    rst_ring_n = 1'b0;
    defaults();
  endtask

  task automatic run_reset_stale(string name);
    power_up();
    home_latency_min = 20;
    home_latency_max = 60;
    home_error_per_mille = 250;
    case (name)
      "reset_stale_a": stale_case_a();
      "reset_stale_b": stale_case_b();
      "reset_stale_c": stale_case_c();
      default: stale_case_d();
    endcase
    check_return_credits(name);
  endtask

  // RING RESET ALONE
  task automatic run_reset_ring();
    logic [31:0] expected [PORTS];
    logic [31:0] value;
    logic [31:0] written;
    int          port;

    power_up();
    random_pool(64);
    home_inv_per_mille = 4;
    for (int p = 0; p < PORTS; p++) begin
      stop_configure(p, 150, p % 2 == 0 ? WAKE_HIGH : WAKE_RULE);
    end
    for (int p = 0; p < PORTS; p++) begin
      expected[p] = 32'h20 + 32'(p);
      ring_write(port_hops(p), 8'h04, expected[p]);
    end
    for (int round = 0; round < 7; round++) begin
      port = random_range(0, PORTS - 1);
      written = 32'(random_range(1, 255));
      if (round < 6) begin
        fork
          begin
            logic [31:0] unused;
            bit          ok;
            ring_transfer(port_hops(port), 1, 8'h04, written, unused, ok);
          end
        join_none
        random_delay(40.0 + 20.0 * real'(round));
      end else begin
        px_cycles(100);
      end
      rst_ring_n = 1'b0;
      note("ring reset asserted");
      repeat (random_range(4, 8)) @(negedge clk_ring);
      #(STEP);
      random_delay(period_ring);
      rst_ring_n = 1'b1;
      note("ring reset released");

      // the controller's next packet starts at the third edge after the release
      ring_read(port_hops(port), 8'h04, value);
      if (value !== expected[port] && !(round < 6 && value === written)) begin
        report_error($sformatf("port %0d CONTROL reads 0x%08h after the ring reset, expected 0x%08h or the written 0x%08h",
                               port, value, expected[port], written));
      end
      expected[port] = value;
      for (int p = 0; p < PORTS; p++) begin
        ring_expect(port_hops(p), 8'h04, expected[p], $sformatf("port %0d CONTROL after a ring reset", p));
      end
      ring_expect(TOP_NODE, 8'h04, 32'h0, "top CONTROL after a ring reset");
    end
    drain(20000.0);
    set_retry_delay(16);
    scan_mode_ring_case();
  endtask

  // SCAN MODE
  // With scan_mode at 1 every root takes scan_clk and each reset follows its pin directly. A byte
  // with hops 15 passes all nine nodes while rst_ring_n is high and none while it is low. The block is
  // idle, so the px and d2d domains only idle on scan_clk meanwhile.
  task automatic scan_mode_ring_case();
    int          seen;
    int          edge_count;
    logic [7:0]  last_byte;
    logic        last_frame;

    gate_checks_off = 1;
    u_ring.scan_owned = 1;
    px_cycles(4);
    scan_mode = 1'b1;
    note("scan mode on");
    for (int held = 0; held < 2; held++) begin
      @(negedge scan_clk);
      rst_ring_n = held ? 1'b0 : 1'b1;
      repeat (3) @(negedge scan_clk);
      u_ring.drive_byte(1'b1, 1'b1, 8'hF0);
      @(negedge scan_clk);
      u_ring.drive_byte(1'b0, 1'b0, 8'h00);
      seen = 0;
      edge_count = 0;
      last_byte = '0;
      last_frame = 1'b0;
      for (int cycle = 2; cycle <= 14; cycle++) begin
        @(negedge scan_clk);
        if (ring_out_valid === 1'b1) begin
          seen++;
          edge_count = cycle;
          last_byte = ring_out_data;
          last_frame = ring_out_frame;
        end
      end
      if (!held && (seen != 1 || edge_count != 9 || last_byte !== 8'h60 || last_frame !== 1'b1)) begin
        report_error($sformatf("scan mode, rst_ring_n high: %0d bytes at ring_out, the last 0x%02h (frame %b) after %0d scan_clk edges, expected one framed byte 0x60 after 9",
                               seen, last_byte, last_frame, edge_count));
      end
      if (held && seen != 0) begin
        report_error($sformatf("scan mode, rst_ring_n low: %0d bytes passed the ring held in reset", seen));
      end
    end
    rst_ring_n = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    note("scan mode off");
    repeat (4) @(negedge clk_ring);
    #(STEP);
    u_ring.scan_owned = 0;
    px_cycles(8);
    gate_checks_off = 0;
    ring_expect(TOP_NODE, 8'h00, 32'h5250_0200, "top ID after scan mode");
  endtask

  // REGISTERS
  task automatic run_ring_access();
    logic [7:0]  port_registers [6];
    logic [7:0]  top_registers [10];
    logic [31:0] value;
    logic [31:0] counters [10];
    logic [31:0] requests_sum;
    logic [31:0] retries_sum;
    logic [39:0] line;
    bit          passed;

    power_up();
    port_registers = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14};
    top_registers = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24};

    // reset values
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(port_hops(p), 8'h00, {16'h5250, 8'h01, 8'(queue_depth)}, $sformatf("port %0d ID", p));
      ring_expect(port_hops(p), 8'h04, 32'h10, $sformatf("port %0d CONTROL", p));
      for (int i = 2; i < 6; i++) begin
        ring_expect(port_hops(p), port_registers[i], 32'h0, $sformatf("port %0d register after reset", p));
      end
    end
    ring_expect(TOP_NODE, 8'h00, 32'h5250_0200, "top ID");
    for (int i = 1; i < 9; i++) begin
      ring_expect(TOP_NODE, top_registers[i], 32'h0, "top register after reset");
    end
    ring_expect(TOP_NODE, 8'h24, 32'h1, "top STATUS");

    // read-only and unmapped addresses ignore writes
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        if (i != 1) begin
          ring_write(port_hops(p), port_registers[i], 32'hFFFF_FFFF);
        end
      end
      ring_write(port_hops(p), 8'h18, 32'hFFFF_FFFF);
      ring_write(port_hops(p), 8'hFC, 32'hA5A5_A5A5);
      ring_expect(port_hops(p), 8'h00, {16'h5250, 8'h01, 8'(queue_depth)}, $sformatf("port %0d ID after a write", p));
      for (int i = 2; i < 6; i++) begin
        ring_expect(port_hops(p), port_registers[i], 32'h0, $sformatf("port %0d read-only register after a write", p));
      end
      ring_expect(port_hops(p), 8'h18, 32'h0, $sformatf("port %0d unmapped 0x18", p));
      ring_expect(port_hops(p), 8'h40, 32'h0, $sformatf("port %0d unmapped 0x40", p));
      ring_expect(port_hops(p), 8'hFC, 32'h0, $sformatf("port %0d unmapped 0xFC", p));
    end
    for (int i = 0; i < 10; i++) begin
      if (i != 1) begin
        ring_write(TOP_NODE, top_registers[i], 32'hFFFF_FFFF);
      end
    end
    ring_write(TOP_NODE, 8'h28, 32'hFFFF_FFFF);
    ring_write(TOP_NODE, 8'hFC, 32'h5A5A_5A5A);
    ring_expect(TOP_NODE, 8'h00, 32'h5250_0200, "top ID after a write");
    for (int i = 2; i < 9; i++) begin
      ring_expect(TOP_NODE, top_registers[i], 32'h0, "top read-only register after a write");
    end
    ring_expect(TOP_NODE, 8'h24, 32'h1, "top STATUS after a write");
    ring_expect(TOP_NODE, 8'h28, 32'h0, "top unmapped 0x28");
    ring_expect(TOP_NODE, 8'h80, 32'h0, "top unmapped 0x80");
    ring_expect(TOP_NODE, 8'hFC, 32'h0, "top unmapped 0xFC");

    // read-write bits
    for (int p = 0; p < PORTS; p++) begin
      value = {24'hFFFF_FF, 8'(random32())};
      ring_write(port_hops(p), 8'h04, value);
      ring_expect(port_hops(p), 8'h04, {24'h0, value[7:0]}, $sformatf("port %0d CONTROL", p));
      ring_write(port_hops(p), 8'h04, 32'h0);
      ring_expect(port_hops(p), 8'h04, 32'h0, $sformatf("port %0d CONTROL", p));
      ring_write(port_hops(p), 8'h04, 32'h10);
    end
    ring_write(TOP_NODE, 8'h04, 32'hFFFF_FFFE);
    ring_expect(TOP_NODE, 8'h04, 32'h0, "top CONTROL with bit 0 clear");
    ring_write(TOP_NODE, 8'h04, 32'h1);
    ring_expect(TOP_NODE, 8'h04, 32'h1, "top CONTROL hold");
    ring_write(TOP_NODE, 8'h04, 32'h0);
    ring_expect(TOP_NODE, 8'h04, 32'h0, "top CONTROL");

    // requests that pass every node
    for (int hops = 9; hops < 16; hops += 3) begin
      ring_transfer(hops, 0, 8'h04, 32'h0, value, passed);
      ring_transfer(hops, 1, 8'h04, 32'hDEAD_BEEF, value, passed);
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(port_hops(p), 8'h04, 32'h10, $sformatf("port %0d CONTROL after passing requests", p));
    end

    // counters against the bench, with a full set so that retries happen
    random_pool(40);
    line = random_line();
    for (int i = 0; i < 6; i++) begin
      line_pool.push_back(make_line(random32(), line[7:2], line[1:0]));
    end
    home_latency_min = 20;
    home_latency_max = 150;
    set_retry_delay(2);
    all_stops(200, WAKE_RULE);
    px_cycles(2500);
    drain(30000.0);
    check_port_counters();
    requests_sum = 0;
    retries_sum = 0;
    for (int p = 0; p < PORTS; p++) begin
      requests_sum += 32'(stop_sent_since_reset[p]);
      ring_read(port_hops(p), 8'h10, value);
      retries_sum += value;
      ring_expect(port_hops(p), 8'h14, 32'h0, $sformatf("port %0d STATUS when idle", p));
    end
    for (int i = 2; i < 10; i++) begin
      ring_read(TOP_NODE, top_registers[i], counters[i]);
    end
    note($sformatf("REQUESTS %0d MERGES %0d MISSES %0d RETRIES %0d RETURNS %0d", counters[2], counters[3],
                   counters[4], counters[5], counters[6]));
    if (counters[5] != retries_sum) begin
      report_error($sformatf("top RETRIES %0d, the partitions count %0d", counters[5], retries_sum));
    end
    if (counters[5] == 0) begin
      report_error("ring_access: the full set made no retry");
    end
    if (counters[2] != requests_sum + counters[5]) begin
      report_error($sformatf("top REQUESTS %0d, expected %0d accepted plus %0d retried", counters[2], requests_sum,
                             counters[5]));
    end
    if (counters[2] != counters[3] + counters[4] + counters[5]) begin
      report_error("top REQUESTS differs from MERGES + MISSES + RETRIES");
    end
    if (counters[4] != 32'(u_model.remote_requests)) begin
      report_error($sformatf("top MISSES %0d, %0d remote requests were sent", counters[4], u_model.remote_requests));
    end
    if (counters[6] != 32'(u_model.remote_returns)) begin
      report_error($sformatf("top RETURNS %0d, %0d returns were sent", counters[6], u_model.remote_returns));
    end
    if (counters[7] != 0 || counters[8] != 0) begin
      report_error("top INVALIDATIONS or DROPS counted without invalidations or stale returns");
    end
    ring_expect(TOP_NODE, 8'h24, 32'h1, "top STATUS when idle");

    // invalidations into an idle block
    for (int i = 0; i < 10; i++) begin
      home_inv_queue.push_back(i < 5 ? line_pool[i] : random_line());
    end
    drain(10000.0);
    ring_expect(TOP_NODE, 8'h1C, 32'd10, "top INVALIDATIONS");

    // access while the gates are closed
    px_cycles(500);
    ring_expect(port_hops(7), 8'h08, 32'(stop_sent_since_reset[7]), "port 7 REQUESTS with its gate closed");
    if (u_ring.longest_access > 3000.0) begin
      report_error($sformatf("ring: an access took %0.0f ns", u_ring.longest_access));
    end

    // The last access of the other nodes before the px reset is a write, which the reset must not repeat
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6) begin
        ring_write(port_hops(p), 8'h04, 32'h20 + 32'(p));
      end
    end

    // access during a px reset is made after the reset, so it reads the reset value
    ring_write(port_hops(6), 8'h04, 32'h44);
    ring_expect(port_hops(6), 8'h04, 32'h44, "port 6 CONTROL");
    fork
      pulse_px_reset(20);
    join_none
    px_cycles(4);
    ring_expect(port_hops(6), 8'h04, 32'h10, "port 6 CONTROL read during a px reset");
    wait_ready(20000.0, "after the px reset");
    for (int p = 0; p < PORTS; p++) begin
      ring_expect(port_hops(p), 8'h04, 32'h10, $sformatf("port %0d CONTROL after a px reset that followed a write", p));
    end
    ring_expect(port_hops(6), 8'h08, 32'h0, "port 6 REQUESTS after the px reset");
    ring_expect(TOP_NODE, 8'h08, 32'h0, "top REQUESTS after the px reset");
    all_stops(200, WAKE_HIGH);
    px_cycles(800);
    drain(20000.0);
    check_port_counters();
    for (int p = 0; p < PORTS; p++) begin
      held_access_case(p);
    end
    if ($test$plusargs("request_carry")) begin
      request_carry_phase(0);
    end
  endtask

  // ACCESS HELD THROUGH A PX RESET
  // A read reaches the partition's ring node while the px reset holds it, and the node launches it
  // after the partition's reset ends (E0). The px reset reaches the ring half through the two flops
  // of its synchronizer and the hold register, and the launch takes one more edge, so the request
  // toggles at the fourth clk_ring edge after E0. The acknowledge comes back through two flops, the
  // response starts at the next edge and the node's output register loads its first byte at the
  // eighth. Each node after it adds one edge. E0 is not at the pins. The partition's first request
  // credit is registered after it, so the mesh stop samples it two clk_px edges after E0.
  localparam int HELD_ACCESS_EDGES = 8;

  function automatic longint ring_edges_until(realtime time_ns);
    return longint'($floor((time_ns - first_ring_edge) / period_ring + 1.0e-6)) + 1;
  endfunction

  logic [31:0] held_value;
  bit          held_done;

  task automatic held_read(int port);
    ring_read(port_hops(port), 8'h04, held_value);
    held_done = 1;
  endtask

  task automatic held_access_case(int port);
    realtime reset_end;
    longint  edges;

    drain(20000.0);
    @(negedge clk_px);
    #(STEP);
    rst_px_n = 1'b0;
    held_done = 0;
    fork
      held_read(port);
    join_none
    px_cycles(120);
    rst_px_n = 1'b1;
    while (!held_done) begin
      px_cycles(1);
    end
    wait_ready(20000.0, "after a px reset with a held ring access");
    if (held_value !== 32'h10) begin
      report_error($sformatf("held access: port %0d CONTROL read 0x%08h through a px reset, expected 0x10", port,
                             held_value));
    end
    reset_end = stop_ready_time[port] - 2.0 * period_px;
    edges = ring_edges_until(u_ring.frame_time) - ring_edges_until(reset_end) - longint'(8 - port_hops(port));
    if (edges != HELD_ACCESS_EDGES) begin
      report_error($sformatf("held access: port %0d's node loaded its response to a read held through a px reset %0d clk_ring edges after the partition's reset ended, expected %0d",
                             port, edges, HELD_ACCESS_EDGES));
    end else begin
      note($sformatf("held access: port %0d's node loaded its response %0d clk_ring edges after the partition's reset ended",
                     port, edges));
    end
  endtask

  // REQUESTS CARRY
  // A counter's upper half steps on the request that takes the lower half from all ones to zero. The
  // port's count is brought to 0xFFFE, and the next two requests are made one at a time with the port
  // idle around each, as the counter must hold its state between events. At two lines per request at
  // the response port, the 65,536 requests take about 131,000 cycles.
  task automatic request_carry_phase(int port);
    logic [31:0] value;
    int          sent;
    realtime     start;

    home_latency_min = 4;
    home_latency_max = 8;
    home_error_per_mille = 0;
    stop_configure(port, 1000, WAKE_HIGH);
    start = $realtime;
    while (stop_sent_since_reset[port] < 32'hFFFE - 40 && $realtime - start < 250000.0) begin
      px_cycles(100);
    end
    stop_configure(port, 0, WAKE_HIGH);
    px_cycles(20);
    sent = stop_sent_since_reset[port];
    note($sformatf("requests carry: port %0d sent %0d requests in %0d cycles", port, sent,
                   cycles_between(start, $realtime)));
    for (int i = sent; i < 32'hFFFE; i++) begin
      push_request(port, random_line(), 0);
    end
    drain(20000.0);
    ring_expect(port_hops(port), 8'h08, 32'h0000_FFFE, $sformatf("port %0d REQUESTS below the carry", port));
    push_request(port, random_line(), 0);
    drain(20000.0);
    ring_expect(port_hops(port), 8'h08, 32'h0000_FFFF, $sformatf("port %0d REQUESTS with the lower half full", port));
    push_request(port, random_line(), 0);
    drain(20000.0);
    ring_expect(port_hops(port), 8'h08, 32'h0001_0000, $sformatf("port %0d REQUESTS after the carry", port));
    if (stop_sent_since_reset[port] != 32'h1_0000) begin
      report_error($sformatf("requests carry: port %0d sent %0d requests, expected 65536", port,
                             stop_sent_since_reset[port]));
    end
  endtask

  // KNOWN CONTROL OUTPUTS
  // From the eighth cycle after a domain's reset pin was first released, every valid, credit and
  // frame output of that domain is checked for unknown bits in every cycle, later resets included.
  // A two-state simulator never shows one.
  int px_released = 0;
  int d2d_released = 0;
  int ring_released = 0;

  always @(negedge clk_px) begin
    if (px_released < 8) begin
      px_released = rst_px_n === 1'b1 ? px_released + 1 : 0;
    end else if ($isunknown({port_req_credit, port_rsp_valid})) begin
      report_error($sformatf("unknown px control output: req_credit %b, rsp_valid %b", port_req_credit,
                             port_rsp_valid));
    end
  end

  always @(negedge clk_d2d) begin
    if (d2d_released < 8) begin
      d2d_released = rst_d2d_n === 1'b1 ? d2d_released + 1 : 0;
    end else if ($isunknown({rmt_req_valid, rmt_rsp_credit, rmt_inv_credit, rmt_ack_valid})) begin
      report_error($sformatf("unknown d2d control output: rmt_req_valid %b, rmt_rsp_credit %b, rmt_inv_credit %b, rmt_ack_valid %b",
                             rmt_req_valid, rmt_rsp_credit, rmt_inv_credit, rmt_ack_valid));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_released < 8) begin
      ring_released = rst_ring_n === 1'b1 ? ring_released + 1 : 0;
    end else if ($isunknown({ring_out_valid, ring_out_frame})) begin
      report_error($sformatf("unknown ring control output: ring_out_valid %b, ring_out_frame %b", ring_out_valid,
                             ring_out_frame));
    end
  end

  // END OF RUN
  bit finishing = 0;

  task automatic finish_run(bit from_watchdog);
    logic [31:0] retries;
    if (finishing) begin
      return;
    end
    finishing = 1;
    u_model.final_check(!from_watchdog && !u_model.d2d_in_reset);
    if (!from_watchdog) begin
      for (int p = 0; p < PORTS; p++) begin
        if (u_model.order_violation[p]) begin
          ring_read(port_hops(p), 8'h10, retries);
          if (retries == 0) begin
            u_model.report_order(p);
          end else begin
            note($sformatf("port %0d met a full set %0d times, so its order on one line is free", p, retries));
          end
        end
      end
    end
    note($sformatf("%0d requests, %0d responses, %0d remote requests, %0d returns, %0d invalidations, %0d ring accesses",
                   u_model.accepted_requests, u_model.responses, u_model.remote_requests, u_model.remote_returns,
                   u_model.acks, u_ring.accesses));
    $display("FIGURE cycles %0d", longint'($realtime / period_px));
    if (port_probe_bound[0]) begin
      if (retry_wait_port >= 0) begin
        note($sformatf("longest retry wait %0d cycles, slot %0d of port %0d", retry_wait_worst, retry_wait_slot,
                       retry_wait_port));
      end
      $display("FIGURE retry_wait_cycles %0d", retry_wait_worst);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  always @(negedge clk_px) begin
    if (error_count >= 40) begin
      note("too many errors, run stopped");
      finish_run(1);
    end
  end

  localparam string STALE_CASES [4] = '{"reset_stale_a", "reset_stale_b", "reset_stale_c", "reset_stale_d"};

  // Each run sits in its own process, which keeps the simulator's code for each of them apart.
  bit test_started = 0;

  function automatic bit known_test(string name);
    return name inside {"workload", "burst", "merge_claim", "inv_order", "reissue", "full_set_retry",
                        "credits_zero", "idle_wake", "reset_px", "reset_d2d", "reset_stale_a", "reset_stale_b",
                        "reset_stale_c", "reset_stale_d", "reset_ring", "ring_access"};
  endfunction

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "burst") begin
      run_burst();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "merge_claim") begin
      run_merge_claim();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "inv_order") begin
      run_inv_order();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reissue") begin
      run_reissue();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_set_retry") begin
      run_full_set_retry();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "credits_zero") begin
      run_credits_zero();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle_wake") begin
      run_idle_wake();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_px") begin
      run_reset_px();
      foreach (STALE_CASES[i]) begin
        power_down();
        note($sformatf("reset_px goes on with %s", STALE_CASES[i]));
        run_reset_stale(STALE_CASES[i]);
      end
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_d2d") begin
      run_reset_d2d();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name inside {"reset_stale_a", "reset_stale_b", "reset_stale_c", "reset_stale_d"}) begin
      run_reset_stale(test_name);
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      finish_run(0);
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_access") begin
      run_ring_access();
      finish_run(0);
    end
  end

  // RUN SELECTION
  initial begin
    string       name;
    int unsigned seed;
    realtime     value;
    int unsigned hash;

    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      seed_value = seed;
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      period_px = value;
    end
    hash = seed_value;
    for (int i = 0; i < test_name.len(); i++) begin
      hash = hash * 31 + 32'(test_name.getc(i));
    end
    random_seed(hash);
    phase_px = real'(random_below(1000)) / 1000.0;
    phase_d2d = real'(random_below(1000)) / 1000.0;
    phase_ring = real'(random_below(5000)) / 1000.0;
    defaults();
    $display("test %s seed %0d clk_px %0.3f ns", test_name, seed_value, period_px);
    clocks_go = 1;
    #(STEP);

    fork
      begin
        #(400000.0);
        report_error("watchdog: the run did not finish within 400 us");
        finish_run(1);
      end
    join_none

    test_started = 1;
    if (!known_test(test_name)) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run(1);
    end
  end

endmodule

// PROBES
// These modules are bound into RTL modules of the top by tb/rap_probes.sv, which only the project's
// own runs compile, since the sign-off's bench may not reach inside the design. Without the binds,
// and in a netlist, which has no such modules, the probes' flags stay 0.
module rap_issue_probe
  import rap_tb_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [63:0] write_data
);

  initial begin
    issue_probe_bound = 1;
  end

  // write port of the request crossing's line macro
  always @(posedge write_clk) begin
    if (write_enable === 1'b1) begin
      crossing_write_time[write_data[39:0]] = $realtime;
    end
  end

endmodule

module rap_return_probe
  import rap_tb_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [63:0] write_data
);

  initial begin
    return_probe_bound = 1;
  end

  // Write port of the return buffer macro that holds word 4, the first word of the second beat. The
  // word carries the return's serial number in bits 60:45.
  always @(posedge write_clk) begin
    if (write_enable === 1'b1) begin
      return_write_time[int'(write_data[60:45])] = $realtime;
    end
  end

endmodule

module rap_gate_probe
  import rap_tb_pkg::*;
(
  input  logic       clk_px,
  input  logic       rst_px,
  input  logic [7:0] port_wake,
  input  logic [7:0] port_req_valid,
  input  logic [7:0] port_rsp_credit,
  input  logic [7:0] port_busy,
  input  logic [7:0] clk_port,
  input  logic       clk_lookup,
  input  logic       clk_fanout,
  input  logic       clk_issue
);
  timeunit 1ns;
  timeprecision 100fs;

  localparam int GATES = PORTS + 3;

  initial begin
    gate_probe_bound = 1;
  end

  // GATED EDGES
  int edges [GATES];
  int seen [GATES];

  initial begin
    foreach (edges[g]) begin
      edges[g] = 0;
      seen[g] = 0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge clk_port[p]) begin
      edges[p]++;
    end
  end

  always @(posedge clk_lookup) begin
    edges[PORTS]++;
  end

  always @(posedge clk_fanout) begin
    edges[PORTS + 1]++;
  end

  always @(posedge clk_issue) begin
    edges[PORTS + 2]++;
  end

  function automatic string gate_name(int g);
    if (g < PORTS) begin
      return $sformatf("clk_port[%0d]", g);
    end
    return g == PORTS ? "clk_lookup" : (g == PORTS + 1 ? "clk_fanout" : "clk_issue");
  endfunction

  // PARTITION GATES OPEN
  // A partition's gate passes the edge after the top samples its wake, request valid, response
  // credit or busy at 1, and the three edges after that. Sources are read a fraction of a picosecond
  // after the falling edge, when the values that the next rising edge samples have settled, and each
  // check looks at the rising edge just passed. history[k] holds the sources sampled k edges before
  // the next one.
  logic [PORTS-1:0] history [5];

  initial begin
    foreach (history[k]) begin
      history[k] = '0;
    end
  end

  always @(negedge clk_px) begin
    logic [PORTS-1:0] must_open;
    bit               passed;
    #(0.0002);
    must_open = history[1] | history[2] | history[3] | history[4];
    for (int g = 0; g < GATES; g++) begin
      passed = edges[g] != seen[g];
      seen[g] = edges[g];
      if (gate_checks_off || rst_px !== 1'b0) begin
        continue;
      end
      if (g < PORTS && must_open[g] && !passed) begin
        report_error($sformatf("%s did not pass the edge at %0.3f ns, within three cycles after the top sampled wake, request valid, response credit or busy",
                               gate_name(g), $realtime - period_px / 2.0));
      end
    end
    for (int k = 4; k > 1; k--) begin
      history[k] = history[k - 1];
    end
    history[1] = history[0];
    if (rst_px !== 1'b0 || gate_checks_off) begin
      history[0] = '0;
    end else begin
      history[0] = port_wake | port_req_valid | port_rsp_credit | port_busy;
    end
  end

endmodule

// Bound into the clock gate cell, which keeps its type and instance name in the RTL and in a design
// flattened down to cells, so the idle check also runs where the design has no clock control module.
// The gate comes from the instance name. A netlist flattened into primitives has no cell to bind to,
// and +gate_cells then fails the run.
module rap_gate_cell_probe
  import rap_tb_pkg::*;
(
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 100fs;

  int    gate = -1;
  string name = "";

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "g_port_gate[" && path.getc(i + 12) >= "0" && path.getc(i + 12) <= "7"
          && path.getc(i + 13) == "]") begin
        gate = path.getc(i + 12) - "0";
        name = $sformatf("clk_port[%0d]", gate);
      end
    end
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 12) == "u_lookup_gate") begin
        gate = PORTS;
        name = "clk_lookup";
      end else if (path.substr(i, i + 12) == "u_fanout_gate") begin
        gate = PORTS + 1;
        name = "clk_fanout";
      end
    end
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_issue_gate") begin
        gate = PORTS + 2;
        name = "clk_issue";
      end
    end
    if (gate >= 0) begin
      gate_cell_bound[gate] = 1;
    end
  end

  // GATES CLOSED IN IDLE
  always @(posedge gated_clk) begin
    if (gate >= 0 && gates_closed_expected && !gate_checks_off) begin
      report_error($sformatf("%s passed an edge while the block is idle", name));
    end
  end

endmodule

// Bound into every port partition by its pin names, so it also finds a partition built flat. The
// port number comes from the instance name, u_port<k>.
module rap_port_probe
  import rap_tb_pkg::*;
(
  input  logic         clk_px,
  input  logic         rst_px_n,
  input  logic         bc_valid,
  input  logic [527:0] bc_data,
  input  logic         arb_req_valid,
  input  logic [44:0]  arb_req_data
);
  timeunit 1ns;
  timeprecision 100fs;

  int      port = -1;
  realtime last_edge = -1.0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_port" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "7") begin
        port = path.getc(i + 6) - "0";
      end
    end
    if (port >= 0) begin
      port_probe_bound[port] = 1;
    end
  end

  // RETRY WAIT
  // A slot's wait starts at its first retry. A presentation after a retry is the same request again,
  // and one with no retry since is a new request, which ends the wait.
  realtime wait_start [32];
  bit      retried [32];

  initial begin
    foreach (wait_start[s]) begin
      wait_start[s] = -1.0;
      retried[s] = 0;
    end
  end

  // Inputs are read as the edge samples them. The output register was loaded at the previous edge.
  always @(posedge clk_px) begin
    realtime now;
    int      slot;
    int      waited;
    now = $realtime;
    if (port >= 0 && slot_log_enable && rst_px_n === 1'b1) begin
      if (bc_valid === 1'b1 && bc_data[520] === 1'b1) begin
        retry_log[port].push_back('{now, bc_data[516:512], 40'h0});
      end
      if (arb_req_valid === 1'b1 && last_edge >= 0.0) begin
        present_log[port].push_back('{last_edge, arb_req_data[44:40], arb_req_data[39:0]});
      end
    end
    if (port >= 0 && rst_px_n !== 1'b1) begin
      foreach (wait_start[s]) begin
        wait_start[s] = -1.0;
        retried[s] = 0;
      end
    end else if (port >= 0) begin
      if (arb_req_valid === 1'b1 && last_edge >= 0.0) begin
        slot = int'(arb_req_data[44:40]);
        if (retried[slot] && wait_start[slot] >= 0.0) begin
          waited = int'((last_edge - wait_start[slot]) / period_px + 0.5);
          if (waited > retry_wait_worst) begin
            retry_wait_worst = waited;
            retry_wait_port = port;
            retry_wait_slot = slot;
          end
        end else begin
          wait_start[slot] = -1.0;
        end
        retried[slot] = 0;
      end
      if (bc_valid === 1'b1 && bc_data[520] === 1'b1) begin
        slot = int'(bc_data[516:512]);
        if (wait_start[slot] < 0.0) begin
          wait_start[slot] = now;
        end
        retried[slot] = 1;
      end
    end
    last_edge = now;
  end

endmodule
