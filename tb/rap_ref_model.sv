module rap_ref_model
  import rap_tb_pkg::*;
(
  input  logic                   clk_px,
  input  logic                   clk_d2d,
  input  logic                   rst_px_n,
  input  logic                   rst_d2d_n,
  input  logic                   rst_ring_n,
  input  logic [PORTS-1:0]       port_req_valid,
  input  logic [PORTS-1:0][95:0] port_req_data,
  input  logic [PORTS-1:0]       port_req_credit,
  input  logic [PORTS-1:0]       port_rsp_valid,
  input  logic [PORTS-1:0][271:0] port_rsp_data,
  input  logic [PORTS-1:0]       port_rsp_credit,
  input  logic                   rmt_req_valid,
  input  logic [95:0]            rmt_req_data,
  input  logic                   rmt_req_credit,
  input  logic                   rmt_rsp_valid,
  input  logic [271:0]           rmt_rsp_data,
  input  logic                   rmt_rsp_credit,
  input  logic                   rmt_inv_valid,
  input  logic [63:0]            rmt_inv_data,
  input  logic                   rmt_inv_credit,
  input  logic                   rmt_ack_valid,
  input  logic [15:0]            rmt_ack_data,
  input  logic                   rmt_ack_credit
);

  // RECORDS
  typedef struct {
    logic [39:0] line;
    realtime     accepted;
    longint      arrival;
  } mesh_request_t;

  typedef struct {
    logic [39:0] line;
    logic [9:0]  entry;
    bit          generation;
    realtime     sent;
    int          px_epoch;
  } remote_request_t;

  typedef struct {
    logic [39:0]  line;
    logic [9:0]   entry;
    bit           generation;
    realtime      requested;
    realtime      first_beat;
    realtime      second_beat;
    logic [1:0]   state;
    bit           error;
    logic [271:0] beat0;
    logic [511:0] data;
    bit           expect_drop;     // old generation, or requested before a px reset
    bit           retired;         // a px reset came after it
    bit           may_be_lost;     // a d2d reset came before any waiter was served
    bit           mark_required;
    int           served;
    int           oldest_port;
    longint       oldest_arrival;
    bit           latency_checked;
  } return_t;

  typedef struct {
    logic [15:0] id;
    logic [39:0] line;
    realtime     arrived;
    realtime     acked;
    bit          is_acked;
  } inv_t;

  mesh_request_t   pending [PORTS][int];
  remote_request_t live [int];
  remote_request_t old_live [int];
  int              live_by_line [logic [39:0]];
  logic [39:0]     reissue_expected [int];
  return_t         returns [int];
  int              marked_by_entry [int];
  inv_t            invs [$];
  int              unacked [$];

  // STATE AT THE PINS
  realtime last_posedge_px = 0;
  realtime last_posedge_d2d = 0;
  longint  arrival = 0;
  int      req_credit_out [PORTS];
  int      rsp_credit_held [PORTS];
  int      stray_taken [PORTS];
  bit      beat_expected [PORTS];
  logic [271:0] first_beat [PORTS];
  realtime first_beat_time [PORTS];
  bit      px_in_reset = 0;
  bit      px_recovering = 1;
  int      px_reset_cycles = 0;
  realtime px_reset_start = -1000.0;
  int      px_epoch = 0;
  bit      d2d_in_reset = 0;
  int      d2d_reset_cycles = 0;
  int      d2d_resets = 0;
  bit      generation_expected = 0;      // power-up sets it
  int      rmt_req_credits = 0;
  int      rmt_rsp_credits = 0;
  int      rmt_inv_credits = 0;
  int      rmt_ack_credits = 0;
  bit      return_in_progress = 0;
  return_t current;

  // STATISTICS
  int      responses = 0;
  int      accepted_requests = 0;
  int      remote_requests = 0;
  int      remote_returns = 0;
  int      acks = 0;
  bit      window_open = 0;
  longint  window_beats = 0;
  longint  window_cycles = 0;
  realtime max_request_latency = 0;
  realtime max_return_latency = 0;
  int      return_latency_samples = 0;
  int      max_request_cycles = 0;
  int      min_request_cycles = 1000;
  int      request_cycle_samples = 0;
  int      max_return_cycles = 0;
  int      min_return_cycles = 1000;
  int      return_cycle_samples = 0;
  bit      order_violation [PORTS];
  string   order_messages [PORTS][$];
  bit      request_log_enable = 0;
  realtime request_log_time [$];
  logic [39:0] request_log_line [$];

  initial begin
    foreach (req_credit_out[p]) begin
      req_credit_out[p] = 0;
      rsp_credit_held[p] = 0;
      stray_taken[p] = 0;
      beat_expected[p] = 0;
      order_violation[p] = 0;
    end
  end

  always @(posedge clk_px) begin
    last_posedge_px = $realtime;
  end

  // Whether the latest rising edge of clk_d2d came while the reset pin was low, and how many did
  bit      d2d_reset_edge = 0;
  int      d2d_reset_edges = 0;

  always @(posedge clk_d2d) begin
    last_posedge_d2d = $realtime;
    d2d_reset_edge = rst_d2d_n === 1'b0;
    d2d_reset_edges = d2d_reset_edge ? d2d_reset_edges + 1 : 0;
  end

  // A falling edge of the reset pin asserts the synchronizer at once. A pin that is low from time 0
  // asserts it only at the first rising edge, so the outputs may hold their power-up state until
  // the second.
  bit      d2d_reset_fell = 0;

  always @(negedge rst_d2d_n) begin
    d2d_reset_fell = 1;
  end

  // QUERIES FOR THE SEQUENCER
  function automatic int pending_requests();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += pending[p].size();
    end
    return count;
  endfunction

  function automatic bit idle();
    bit half_line;
    half_line = 0;
    for (int p = 0; p < PORTS; p++) begin
      half_line |= beat_expected[p];
    end
    return pending_requests() == 0 && live.size() == 0 && unacked.size() == 0 && !return_in_progress
           && !half_line;
  endfunction

  // RETRY ROUND ROBIN
  // The lowest due slot above the last slot taken from the due retries, wrapping round to slot 0. A
  // retry presented straight from its capture is not taken from them and leaves the position, so
  // the caller passes the last slot that was (-1 after a px reset).
  function automatic int next_due_retry(int last_taken, logic [31:0] due);
    for (int slot = last_taken + 1; slot < 32; slot++) begin
      if (due[slot]) begin
        return slot;
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (due[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic void start_window();
    window_open = 1;
    window_beats = 0;
    window_cycles = 0;
  endfunction

  function automatic void stop_window();
    window_open = 0;
  endfunction

  function automatic int first_return_served(logic [39:0] line);
    realtime earliest;
    int      served;
    earliest = -1.0;
    served = 0;
    foreach (returns[serial]) begin
      if (returns[serial].line == line && (earliest < 0 || returns[serial].first_beat < earliest)) begin
        earliest = returns[serial].first_beat;
        served = returns[serial].served;
      end
    end
    return served;
  endfunction

  function automatic void defer_order(int port, string message);
    order_violation[port] = 1;
    if (order_messages[port].size() < 5) begin
      order_messages[port].push_back(message);
    end
  endfunction

  // A port whose requests met a full set may see its own order changed, so these are reported
  // only when that port's RETRIES counter is zero.
  function automatic void report_order(int port);
    foreach (order_messages[port][i]) begin
      report_error(order_messages[port][i]);
    end
  endfunction

  function automatic bit line_waiting(logic [39:0] line);
    for (int p = 0; p < PORTS; p++) begin
      foreach (pending[p][txn]) begin
        if (pending[p][txn].line == line) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic realtime oldest_waiting(logic [39:0] line);
    realtime oldest;
    oldest = -1.0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (pending[p][txn]) begin
        if (pending[p][txn].line == line && (oldest < 0 || pending[p][txn].accepted < oldest)) begin
          oldest = pending[p][txn].accepted;
        end
      end
    end
    return oldest;
  endfunction

  // POWER-UP
  // The three resets asserted together set the generation to 0. A px reset alone keeps it, and every
  // other d2d reset flips it, one inside a px reset too.
  function automatic bit power_up();
    return rst_px_n === 1'b0 && rst_d2d_n === 1'b0 && rst_ring_n === 1'b0;
  endfunction

  always @(rst_px_n or rst_d2d_n or rst_ring_n) begin
    if (power_up()) begin
      generation_expected = 0;
    end
  end

  // PX RESET
  function automatic void on_px_reset();
    px_reset_start = $realtime;
    px_epoch++;
    for (int p = 0; p < PORTS; p++) begin
      pending[p].delete();
      req_credit_out[p] = 0;
      rsp_credit_held[p] = 0;
      beat_expected[p] = 0;
      order_violation[p] = 0;
      order_messages[p].delete();
    end
    foreach (returns[serial]) begin
      returns[serial].retired = 1;
    end

    // The reset is seen here up to a clk_px cycle after the pin fell, so a return whose first beat
    // came in between still counts as current. Its request was made before the reset all the same.
    if (return_in_progress) begin
      current.retired = 1;
    end
    px_recovering = 1;
  endfunction

  // The partitions leave a px reset only at px_ready, which waits until every line requested on the
  // link before the reset and since the last d2d reset has come back, so the first request credit
  // follows the last such return. A d2d reset takes its requests out of live.
  function automatic void check_drained(int port);
    int shown;
    shown = 0;
    foreach (live[entry]) begin
      if (live[entry].px_epoch != px_epoch && shown < 4) begin
        report_error($sformatf("port %0d: request credit after the px reset while the remote request of line 0x%010h (entry 0x%03h, sent at %0.3f ns) is still outstanding on the link",
                               port, live[entry].line, entry, live[entry].sent));
        shown++;
      end
    end
  endfunction

  // D2D RESET
  function automatic void on_d2d_reset();
    d2d_resets++;
    foreach (live[entry]) begin
      old_live[{live[entry].generation, entry[9:0]}] = live[entry];
      if (live[entry].px_epoch == px_epoch) begin
        reissue_expected[entry] = live[entry].line;
      end
    end
    live.delete();
    live_by_line.delete();
    foreach (returns[serial]) begin
      if (returns[serial].served == 0) begin
        returns[serial].may_be_lost = 1;
      end
    end
    return_in_progress = 0;
    unacked.delete();
    rmt_req_credits = 0;
    rmt_rsp_credits = 0;
    rmt_inv_credits = 0;
    rmt_ack_credits = 0;
    generation_expected = power_up() ? 1'b0 : !generation_expected;
  endfunction

  // RESPONSE AT A MESH PORT
  function automatic void take_response(int port, logic [11:0] txn, logic [1:0] state, bit error_flag,
                                        logic [511:0] data, realtime beat0_time, realtime beat1_time);
    mesh_request_t request;
    logic [39:0]   line;
    logic [4:0]    version;
    logic [15:0]   serial;
    return_t       ret;
    realtime       latency;
    int            marked_serial;
    int            cycles;

    responses++;
    if (!pending[port].exists(int'(txn))) begin
      report_error($sformatf("port %0d: response for txn 0x%03h, which has no outstanding request", port, txn));
      return;
    end
    request = pending[port][int'(txn)];
    pending[port].delete(int'(txn));

    if (!decode_line(data, line, version, serial)) begin
      report_error($sformatf("port %0d txn 0x%03h: response data is not a line that the remote side sent", port, txn));
      return;
    end
    if (line != request.line) begin
      report_error($sformatf("port %0d txn 0x%03h: data of line 0x%010h for a request of line 0x%010h",
                             port, txn, line, request.line));
    end
    if (!returns.exists(int'(serial))) begin
      report_error($sformatf("port %0d txn 0x%03h: data of line 0x%010h from no complete return", port, txn, line));
      return;
    end
    ret = returns[int'(serial)];
    if (ret.data !== data) begin
      report_error($sformatf("port %0d txn 0x%03h: data differs from return %0d", port, txn, serial));
    end
    if (ret.state !== state || ret.error !== error_flag) begin
      report_error($sformatf("port %0d txn 0x%03h: state %0d error %0d, the return had state %0d error %0d",
                             port, txn, state, error_flag, ret.state, ret.error));
    end
    if (ret.expect_drop) begin
      report_error($sformatf("port %0d txn 0x%03h: stale return %0d of line 0x%010h reached the port",
                             port, txn, serial, line));
    end
    if (ret.retired) begin
      report_error($sformatf("port %0d txn 0x%03h: return %0d from before the px reset reached the port",
                             port, txn, serial));
    end
    if (request.accepted > beat0_time) begin
      report_error($sformatf("port %0d txn 0x%03h: response before the request", port, txn));
    end

    // Every beat of a return that arrived before an invalidation leaves before that acknowledge
    foreach (invs[i]) begin
      if (invs[i].line == line && invs[i].arrived >= ret.first_beat && invs[i].is_acked
          && invs[i].acked <= beat1_time) begin
        report_error($sformatf("port %0d txn 0x%03h: line 0x%010h of a return at %0.3f ns left at %0.3f ns, after the acknowledge of invalidation 0x%04h (arrived %0.3f ns, acknowledged %0.3f ns)",
                               port, txn, line, ret.first_beat, beat1_time, invs[i].id, invs[i].arrived,
                               invs[i].acked));
      end
    end

    // ORDER OF ONE PORT ON ONE LINE
    foreach (pending[port][other]) begin
      if (pending[port][other].line == line && pending[port][other].arrival < request.arrival) begin
        defer_order(port, $sformatf("port %0d: txn 0x%03h of line 0x%010h answered before an earlier request of that line (txn 0x%03h)",
                                    port, txn, line, other));
      end
    end

    // MARKED CLAIM SERVES THE OLDEST WAITER
    if (ret.mark_required && ret.served == 0) begin
      returns[int'(serial)].oldest_port = port;
      returns[int'(serial)].oldest_arrival = request.arrival;
    end
    if (marked_by_entry.exists(int'(ret.entry))) begin
      marked_serial = marked_by_entry[int'(ret.entry)];
      if (marked_serial != int'(serial) && returns[marked_serial].line == line
          && returns[marked_serial].first_beat < ret.first_beat && returns[marked_serial].served > 0
          && returns[marked_serial].oldest_port == port
          && request.arrival < returns[marked_serial].oldest_arrival) begin
        defer_order(port, $sformatf("port %0d: marked return %0d of line 0x%010h served a younger waiter than txn 0x%03h",
                                    port, marked_serial, line, txn));
      end
    end
    returns[int'(serial)].served++;

    // RETURN LATENCY
    if (check_return_latency && !ret.latency_checked) begin
      returns[int'(serial)].latency_checked = 1;
      latency = beat0_time - ret.second_beat;
      return_latency_samples++;
      if (latency > max_return_latency) begin
        max_return_latency = latency;
      end
      if (latency > 11.0 + 0.001) begin
        report_error($sformatf("port %0d: first beat %0.3f ns after the edge that sampled the second beat on rmt_rsp, limit 11.0 ns",
                               port, latency));
      end

      // clk_px edges after the return buffer's write of the second beat, up to the first beat's edge
      if (return_write_time.exists(int'(serial))) begin
        cycles = int'($ceil((beat0_time - return_write_time[int'(serial)]) / period_px - 0.001));
        return_cycle_samples++;
        max_return_cycles = cycles > max_return_cycles ? cycles : max_return_cycles;
        min_return_cycles = cycles < min_return_cycles ? cycles : min_return_cycles;
        if (cycles > RETURN_FIRST_BEAT_LIMIT) begin
          report_error($sformatf("port %0d: first beat of line 0x%010h registered %0d clk_px cycles after the return buffer's write of its second beat, limit %0d",
                                 port, line, cycles, RETURN_FIRST_BEAT_LIMIT));
        end
      end
    end
  endfunction

  // PX SIDE
  always @(negedge clk_px) begin
    realtime       now;
    logic [11:0]   txn;
    logic [39:0]   line;
    logic [271:0]  beat;

    now = last_posedge_px;
    if (!rst_px_n) begin
      if (!px_in_reset) begin
        on_px_reset();
      end
      px_in_reset = 1;
      px_reset_cycles++;
      if (px_reset_cycles > 3) begin
        for (int p = 0; p < PORTS; p++) begin
          if (port_req_credit[p] || port_rsp_valid[p]) begin
            report_error($sformatf("port %0d: credit or response during the px reset", p));
          end
        end
      end
    end else begin
      px_in_reset = 0;
      px_reset_cycles = 0;
      for (int p = 0; p < PORTS; p++) begin

        // REQUEST CREDITS AND REQUESTS
        if (port_req_credit[p]) begin
          req_credit_out[p]++;
          if (req_credit_out[p] > (queue_depth > 0 ? queue_depth : QUEUE_DEPTH_MAX)) begin
            report_error($sformatf("port %0d: %0d request credits outstanding", p, req_credit_out[p]));
          end
          if (px_recovering) begin
            check_drained(p);
          end
          px_recovering = 0;
        end
        if (port_req_valid[p]) begin
          if (req_credit_out[p] <= 0) begin
            report_error($sformatf("port %0d: request without a credit", p));
          end
          req_credit_out[p]--;
          txn = port_req_data[p][57:46];
          line = port_req_data[p][45:6];
          if (pending[p].exists(int'(txn))) begin
            report_error($sformatf("port %0d: testbench reused txn 0x%03h", p, txn));
          end
          pending[p][int'(txn)] = '{line, now, arrival};
          arrival++;
          accepted_requests++;
        end

        // RESPONSE CREDITS AND BEATS
        // A credit that the mesh stop sent against the wake rule reaches a closed gate and is lost
        if (port_rsp_credit[p] && stop_stray_sent[p] > stray_taken[p]) begin
          stray_taken[p]++;
        end else if (port_rsp_credit[p]) begin
          rsp_credit_held[p]++;
          if (rsp_credit_held[p] > RSP_CREDITS_MAX) begin
            report_error($sformatf("port %0d: mesh stop gave more than 15 response credits", p));
          end
        end
        if (port_rsp_valid[p]) begin
          beat = port_rsp_data[p];
          if (rsp_credit_held[p] <= 0) begin
            report_error($sformatf("port %0d: response beat without a credit", p));
          end
          rsp_credit_held[p]--;
          if (!beat_expected[p]) begin
            if (beat[271]) begin
              report_error($sformatf("port %0d: second beat without a first", p));
            end else begin
              if (rsp_credit_held[p] < 1) begin
                report_error($sformatf("port %0d: line started with fewer than two response credits", p));
              end
              first_beat[p] = beat;
              first_beat_time[p] = now;
              beat_expected[p] = 1;
            end
          end else begin
            beat_expected[p] = 0;
            if (!beat[271]) begin
              report_error($sformatf("port %0d: first beat where the second was due", p));
            end else if (beat[270:256] !== first_beat[p][270:256]) begin
              report_error($sformatf("port %0d: header of the second beat differs from the first", p));
            end else begin
              take_response(p, beat[267:256], beat[269:268], beat[270], {beat[255:0], first_beat[p][255:0]},
                            first_beat_time[p], now);
            end
          end
        end else if (beat_expected[p]) begin
          report_error($sformatf("port %0d: second beat did not follow the first", p));
          beat_expected[p] = 0;
        end
      end
    end
  end

  // REMOTE REQUEST
  function automatic void take_remote_request(realtime now);
    remote_request_t request;
    realtime         oldest;
    int              cycles;

    remote_requests++;
    if (rmt_req_credits <= 0) begin
      report_error("remote request without a credit");
    end
    rmt_req_credits--;
    if (rmt_req_data[95:51] != '0) begin
      report_error($sformatf("remote request with reserved bits 0x%h", rmt_req_data[95:51]));
    end
    request.line = rmt_req_data[39:0];
    request.entry = rmt_req_data[49:40];
    request.generation = rmt_req_data[50];
    request.sent = now;
    request.px_epoch = (px_in_reset || px_recovering) ? px_epoch - 1 : px_epoch;
    if (request.entry[9:8] != request.line[1:0] || request.entry[7:2] != request.line[7:2]) begin
      report_error($sformatf("remote request: entry 0x%03h is not in the bank and set of line 0x%010h",
                             request.entry, request.line));
    end
    // Requests already past the crossing may still leave in the first cycles of a px reset
    if (px_in_reset || px_recovering) begin
      if ($realtime > px_reset_start + 10.0) begin
        report_error($sformatf("remote request for line 0x%010h while the px side recovers", request.line));
      end
    end else if (!line_waiting(request.line)) begin
      report_error($sformatf("remote request for line 0x%010h, which no mesh request waits for", request.line));
    end
    if (request.generation != generation_expected) begin
      report_error($sformatf("remote request with generation %0d, expected %0d", request.generation,
                             generation_expected));
    end
    // The earlier request stays answerable, so its return is still told apart by its line
    if (live.exists(int'(request.entry))) begin
      report_error($sformatf("entry 0x%03h has two live remote requests (lines 0x%010h and 0x%010h)",
                             request.entry, live[int'(request.entry)].line, request.line));
      old_live[{live[int'(request.entry)].generation, request.entry}] = live[int'(request.entry)];
      live_by_line.delete(live[int'(request.entry)].line);
    end
    if (live_by_line.exists(request.line)) begin
      report_error($sformatf("line 0x%010h has two live remote requests", request.line));
    end
    if (reissue_expected.exists(int'(request.entry))) begin
      if (reissue_expected[int'(request.entry)] != request.line) begin
        report_error($sformatf("entry 0x%03h issued again with line 0x%010h, it held 0x%010h", request.entry,
                               request.line, reissue_expected[int'(request.entry)]));
      end
      reissue_expected.delete(int'(request.entry));
    end
    live[int'(request.entry)] = request;
    live_by_line[request.line] = int'(request.entry);
    if (request_log_enable) begin
      request_log_time.push_back(now);
      request_log_line.push_back(request.line);
    end

    // The specification bounds the path to the request crossing at 9 clk_px periods. The crossing's
    // synchronizer, read and output register on clk_d2d come on top, so 30 ns without contention
    // means a request was held, not slow.
    if (check_return_latency) begin
      oldest = oldest_waiting(request.line);
      if (oldest >= 0 && now - oldest > max_request_latency) begin
        max_request_latency = now - oldest;
      end
      if (oldest >= 0 && now - oldest > 30.0) begin
        report_error($sformatf("remote request for line 0x%010h %0.3f ns after its mesh request, without contention",
                               request.line, now - oldest));
      end

      // Cycle 1 is the edge that sampled the mesh request, and the crossing write counts as its own cycle
      if (oldest >= 0 && crossing_write_time.exists(request.line)) begin
        cycles = int'((crossing_write_time[request.line] - oldest) / period_px) + 1;
        request_cycle_samples++;
        max_request_cycles = cycles > max_request_cycles ? cycles : max_request_cycles;
        min_request_cycles = cycles < min_request_cycles ? cycles : min_request_cycles;
        if (cycles > REQUEST_CROSSING_LIMIT) begin
          report_error($sformatf("request crossing written for line 0x%010h in cycle %0d after the port sampled it, limit %0d",
                                 request.line, cycles, REQUEST_CROSSING_LIMIT));
        end
      end
    end
  endfunction

  // RETURN BEATS
  bit current_shared = 0;               // a live request and an earlier one share the return's tag

  function automatic void take_live(int key);
    current.line = live[key].line;
    current.requested = live[key].sent;
    current.expect_drop = live[key].px_epoch != px_epoch;
    live_by_line.delete(live[key].line);
    live.delete(key);
  endfunction

  function automatic void take_old(int key);
    current.line = old_live[key].line;
    current.requested = old_live[key].sent;
    current.expect_drop = 1;
    old_live.delete(key);
  endfunction

  function automatic bit mark_due(logic [39:0] line, realtime requested, realtime first_beat);
    foreach (invs[i]) begin
      if (invs[i].line == line && invs[i].arrived > requested && invs[i].arrived < first_beat) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void take_return_beat(realtime now);
    logic [39:0] line;
    logic [4:0]  version;
    logic [15:0] serial;
    int          key;

    if (!return_in_progress) begin
      if (rmt_rsp_data[270]) begin
        report_error("remote side sent a second beat first");
        return;
      end
      if (rmt_rsp_credits <= 0) begin
        report_error("remote side sent a return without a credit");
      end
      rmt_rsp_credits--;
      current.line = '0;
      current.requested = 0.0;
      current.second_beat = 0.0;
      current.data = '0;
      current.expect_drop = 0;
      current.retired = 0;
      current.may_be_lost = 0;
      current.mark_required = 0;
      current.served = 0;
      current.oldest_port = -1;
      current.oldest_arrival = 0;
      current.latency_checked = 0;
      current.entry = rmt_rsp_data[265:256];
      current.generation = rmt_rsp_data[268];
      current.state = rmt_rsp_data[267:266];
      current.error = rmt_rsp_data[269];
      current.beat0 = rmt_rsp_data;
      current.first_beat = now;
      // When a read made before a reset carries the same tag as a live one, the line in the data
      // tells them apart at the second beat.
      key = int'(current.entry);
      current_shared = live.exists(key) && live[key].generation == current.generation
                       && old_live.exists({current.generation, current.entry});
      if (!current_shared) begin
        if (live.exists(key) && live[key].generation == current.generation) begin
          take_live(key);
        end else if (old_live.exists({current.generation, current.entry})) begin
          take_old({current.generation, current.entry});
        end else begin
          report_error($sformatf("return for entry 0x%03h generation %0d with no outstanding request",
                                 current.entry, current.generation));
          current.expect_drop = 1;
        end
        current.mark_required = mark_due(current.line, current.requested, now);
      end
      return_in_progress = 1;
    end else begin
      return_in_progress = 0;
      if (!rmt_rsp_data[270] || rmt_rsp_data[269:256] !== current.beat0[269:256]) begin
        report_error("remote side sent a second beat that does not match the first");
      end
      current.data = {rmt_rsp_data[255:0], current.beat0[255:0]};
      current.second_beat = now;
      if (current_shared) begin
        key = int'(current.entry);
        if (decode_line(current.data, line, version, serial) && line != live[key].line
            && line == old_live[{current.generation, current.entry}].line) begin
          take_old({current.generation, current.entry});
        end else begin
          take_live(key);
        end
        current.mark_required = mark_due(current.line, current.requested, current.first_beat);
        current_shared = 0;
      end
      if (!decode_line(current.data, line, version, serial) || line != current.line) begin
        report_error($sformatf("remote side returned wrong data for line 0x%010h", current.line));
        return;
      end
      returns[int'(serial)] = current;
      if (current.mark_required) begin
        marked_by_entry[int'(current.entry)] = int'(serial);
      end
      remote_returns++;
    end
  endfunction

  // D2D SIDE
  always @(negedge clk_d2d) begin
    realtime now;
    int      index;

    now = last_posedge_d2d;
    if (!rst_d2d_n) begin
      if (!d2d_in_reset) begin
        on_d2d_reset();
      end
      d2d_in_reset = 1;
      d2d_reset_cycles++;
      // The reset synchronizer asserts at once, so the first rising edge in the reset clears every
      // d2d output register.
      if (d2d_reset_edge && (d2d_reset_fell || d2d_reset_edges > 1) &&
          (rmt_req_valid || rmt_rsp_credit || rmt_inv_credit || rmt_ack_valid)) begin
        report_error($sformatf("remote port active in cycle %0d of the d2d reset: rmt_req_valid %b, rmt_rsp_credit %b, rmt_inv_credit %b, rmt_ack_valid %b",
                               d2d_reset_cycles, rmt_req_valid, rmt_rsp_credit, rmt_inv_credit, rmt_ack_valid));
      end
    end else begin
      d2d_in_reset = 0;
      d2d_reset_cycles = 0;

      if (rmt_req_credit) begin
        rmt_req_credits++;
        if (rmt_req_credits > RMT_REQ_CREDITS_MAX) begin
          report_error("remote side gave more than 63 request credits");
        end
      end
      if (rmt_req_valid) begin
        take_remote_request(now);
      end

      if (rmt_rsp_credit) begin
        rmt_rsp_credits++;
        if (rmt_rsp_credits > RETURN_LINES) begin
          report_error($sformatf("block gave %0d return credits, more than its 64 lines", rmt_rsp_credits));
        end
      end
      if (rmt_rsp_valid) begin
        take_return_beat(now);
      end else if (return_in_progress) begin
        report_error("remote side did not send the second beat in the next cycle");
        return_in_progress = 0;
      end

      if (rmt_inv_credit) begin
        rmt_inv_credits++;
        if (rmt_inv_credits + unacked.size() > INV_CREDITS) begin
          report_error($sformatf("block gave invalidation credits beyond its 8 entries (%0d held, %0d unacknowledged)",
                                 rmt_inv_credits, unacked.size()));
        end
      end
      if (rmt_inv_valid) begin
        if (rmt_inv_credits <= 0) begin
          report_error("remote side sent an invalidation without a credit");
        end
        rmt_inv_credits--;
        invs.push_back('{rmt_inv_data[55:40], rmt_inv_data[39:0], now, 0.0, 0});
        unacked.push_back(invs.size() - 1);
      end

      if (rmt_ack_credit) begin
        rmt_ack_credits++;
        if (rmt_ack_credits > RMT_ACK_CREDITS_MAX) begin
          report_error("remote side gave more than 15 acknowledge credits");
        end
      end
      if (rmt_ack_valid) begin
        acks++;
        if (rmt_ack_credits <= 0) begin
          report_error("acknowledge without a credit");
        end
        rmt_ack_credits--;
        if (unacked.size() == 0) begin
          report_error($sformatf("acknowledge 0x%04h with no invalidation outstanding", rmt_ack_data));
        end else begin
          index = unacked.pop_front();
          if (rmt_ack_data !== invs[index].id) begin
            report_error($sformatf("acknowledge 0x%04h, expected 0x%04h (arrival order)", rmt_ack_data,
                                   invs[index].id));
          end
          invs[index].acked = now;
          invs[index].is_acked = 1;
        end
      end

      if (window_open) begin
        window_cycles++;
        if (rmt_rsp_valid) begin
          window_beats++;
        end
      end
    end
  end

  // END OF RUN
  function automatic void final_check(bit expect_full_credits);
    int shown;
    int credit_value;

    for (int p = 0; p < PORTS; p++) begin
      shown = 0;
      foreach (pending[p][txn]) begin
        if (shown < 4) begin
          report_error($sformatf("port %0d: txn 0x%03h of line 0x%010h (accepted at %0.3f ns) never answered",
                                 p, txn, pending[p][txn].line, pending[p][txn].accepted));
        end
        shown++;
      end
      if (shown > 4) begin
        report_error($sformatf("port %0d: %0d more requests never answered", p, shown - 4));
      end
    end
    shown = 0;
    foreach (live[entry]) begin
      if (shown < 4) begin
        report_error($sformatf("remote request of line 0x%010h entry 0x%03h never answered by the remote side",
                               live[entry].line, entry));
      end
      shown++;
    end
    foreach (reissue_expected[entry]) begin
      report_error($sformatf("entry 0x%03h (line 0x%010h), outstanding at the d2d reset, was not requested again",
                             entry, reissue_expected[entry]));
    end
    foreach (unacked[i]) begin
      if (i < 4) begin
        report_error($sformatf("invalidation 0x%04h of line 0x%010h never acknowledged", invs[unacked[i]].id,
                               invs[unacked[i]].line));
      end
    end
    shown = 0;
    foreach (returns[serial]) begin
      if (!returns[serial].retired && !returns[serial].expect_drop && shown < 6) begin
        if (returns[serial].mark_required && returns[serial].served > 1) begin
          report_error($sformatf("return %0d of line 0x%010h followed an invalidation of its line but served %0d waiters, not only the oldest",
                                 serial, returns[serial].line, returns[serial].served));
          shown++;
        end else if (returns[serial].served == 0 && !returns[serial].may_be_lost) begin
          report_error($sformatf("return %0d of line 0x%010h entry 0x%03h served no waiter", serial,
                                 returns[serial].line, returns[serial].entry));
          shown++;
        end
      end
    end
    if (expect_full_credits) begin
      if (rmt_rsp_credits != RETURN_LINES) begin
        report_error($sformatf("remote side holds %0d return credits at the end, expected 64", rmt_rsp_credits));
      end
      if (rmt_inv_credits != INV_CREDITS) begin
        report_error($sformatf("remote side holds %0d invalidation credits at the end, expected 8", rmt_inv_credits));
      end
      credit_value = req_credit_out[0];
      for (int p = 0; p < PORTS; p++) begin
        if (req_credit_out[p] != credit_value || req_credit_out[p] < 8) begin
          report_error($sformatf("port %0d: mesh stop holds %0d request credits at the end, port 0 holds %0d",
                                 p, req_credit_out[p], credit_value));
        end
      end
    end
  endfunction

endmodule
