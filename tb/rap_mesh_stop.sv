module rap_mesh_stop
  import rap_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_px,
  input  logic         rst_px_n,
  output logic         wake,
  output logic         req_valid,
  output logic [95:0]  req_data,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic [271:0] rsp_data,
  output logic         rsp_credit
);

  longint      cycle = 0;
  int          credits = 0;
  bit          ready = 0;
  int          initial_due = 0;
  int          given = 0;                // response credits that the partition holds
  int          owed = 0;                 // beats whose credit has not gone back, floored at 0
  longint      credit_due [$];
  bit          txn_used [4096];
  int          outstanding = 0;
  bit          active_1 = 0;             // request valid or response credit one cycle back
  bit          active_2 = 0;
  bit          wake_1 = 0;
  bit          wake_2 = 0;
  int          since_request = 1000;
  int          late_wait = 0;
  bit          auto_pending = 0;
  logic [39:0] auto_line;
  logic [39:0] pair_inbox [$];

  initial begin
    wake = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_credit = 1'b0;
    foreach (txn_used[i]) begin
      txn_used[i] = 0;
    end
  end

  function automatic logic [11:0] free_txn();
    logic [11:0] txn;
    txn = 12'(random32(STREAM_STOP + PORT));
    while (txn_used[txn]) begin
      txn = txn + 1;
    end
    return txn;
  endfunction

  // A new random line is also offered to one other stop with probability pair_per_mille, and that
  // stop asks for it next.
  function automatic logic [39:0] next_auto_line();
    logic [39:0] line;
    int          target;
    if (auto_source == SOURCE_POOL && line_pool.size() > 0) begin
      return line_pool[random_below(line_pool.size(), STREAM_STOP + PORT)];
    end
    if (pair_inbox.size() > 0) begin
      return pair_inbox.pop_front();
    end
    line = random_line(STREAM_STOP + PORT);
    if (chance(pair_per_mille, STREAM_STOP + PORT)) begin
      target = (PORT + 1 + int'(random_below(PORTS - 1, STREAM_STOP + PORT))) % PORTS;
      pair_box[PORT][target].push_back(line);
    end
    return line;
  endfunction

  // OFFERED LINES
  always @(posedge clk_px) begin
    for (int source = 0; source < PORTS; source++) begin
      while (pair_box[source][PORT].size() > 0) begin
        if (pair_inbox.size() < 8) begin
          pair_inbox.push_back(pair_box[source][PORT][0]);
        end
        void'(pair_box[source][PORT].pop_front());
      end
    end
  end

  // Inputs are driven on the falling edge, so the block samples them half a cycle later without a race
  always @(negedge clk_px) begin
    bit          want_request;
    bit          want_credit;
    bit          allowed;
    bit          send_request;
    bit          send_credit;
    bit          send_stray;
    bit          send_late;
    bit          drive_wake;
    logic [39:0] line;
    logic [11:0] txn;
    logic [95:0] request;

    cycle++;
    if (!rst_px_n) begin

      // RESET WITH THE BLOCK
      credits = 0;
      ready = 0;
      initial_due = 0;
      given = 0;
      owed = 0;
      credit_due.delete();
      if (outstanding != 0 || stop_outstanding[PORT] != 0) begin
        foreach (txn_used[i]) begin
          txn_used[i] = 0;
        end
      end
      outstanding = 0;
      active_1 = 0;
      active_2 = 0;
      wake_2 = wake_1;
      wake_1 = stop_wake[PORT] == WAKE_HIGH;
      since_request = 1000;
      stop_credits[PORT] = 0;
      stop_rsp_owed[PORT] = 0;
      stop_rsp_given[PORT] = 0;
      stop_ready[PORT] = 0;
      stop_outstanding[PORT] = 0;
      stop_sent_since_reset[PORT] = 0;
      stop_lines_since_reset[PORT] = 0;
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      wake <= stop_wake[PORT] == WAKE_HIGH;
    end else begin

      // CREDITS AND BEATS FROM THE PARTITION
      if (req_credit) begin
        credits++;
        if (!ready) begin
          ready = 1;
          initial_due = stop_rsp_initial[PORT];
          stop_ready_time[PORT] = $realtime;
        end
      end
      if (rsp_valid) begin
        given--;
        owed++;
        credit_due.push_back(cycle + longint'(stop_rsp_delay[PORT]));
        if (rsp_data[271]) begin
          if (txn_used[rsp_data[267:256]]) begin
            txn_used[rsp_data[267:256]] = 0;
            outstanding--;
          end
          stop_lines[PORT]++;
          stop_lines_since_reset[PORT]++;
        end
      end

      // WHAT THE STOP WANTS TO SEND
      // Granted credits go out even while the stop withholds the ones it owes
      want_credit = 0;
      if (ready && given < RSP_CREDITS_MAX) begin
        if (stop_rsp_grant[PORT] > 0) begin
          want_credit = 1;
        end else if (!stop_rsp_hold[PORT]) begin
          want_credit = initial_due > 0 || (credit_due.size() > 0 && credit_due[0] <= cycle);
        end
      end

      want_request = 0;
      if (ready && credits > 0 && outstanding < 4000) begin
        if (stop_program[PORT].size() > 0) begin
          want_request = since_request >= stop_program[PORT][0].gap;
        end else if (stop_auto[PORT]) begin
          if (!auto_pending && chance(stop_rate[PORT], STREAM_STOP + PORT)) begin
            auto_pending = 1;
            auto_line = next_auto_line();
          end
          want_request = auto_pending;
        end
      end

      // WAKE RULE
      // A transfer needs activity in one of the two cycles before it, or wake in both of them.
      allowed = active_1 || active_2 || (wake_1 && wake_2);
      send_request = want_request && allowed;
      send_credit = want_credit && allowed;
      drive_wake = stop_wake[PORT] == WAKE_HIGH || ((want_request || want_credit) && !allowed);

      // STRAY CREDIT
      // Sent only after two quiet cycles without wake, so it meets the closed gate of an idle port
      // and is lost. The stop does not count it as given.
      send_stray = stop_wake[PORT] == WAKE_RULE && stop_rsp_stray[PORT] > 0 && !want_request && !want_credit
                   && !active_1 && !active_2 && !wake_1 && !wake_2;
      if (send_stray) begin
        stop_rsp_stray[PORT]--;
        stop_stray_sent[PORT]++;
      end

      // LATE CREDIT
      // A wake pulse after two quiet cycles, then one credit stop_rsp_late cycles after it with nothing
      // between, against the wake rule. A credit counted as stray is not given.
      send_late = 0;
      if (late_wait > 0) begin
        late_wait--;
        send_late = late_wait == 0;
      end else if (stop_wake[PORT] == WAKE_RULE && stop_rsp_late[PORT] > 0 && !want_request && !want_credit
                   && !active_1 && !active_2 && !wake_1 && !wake_2) begin
        late_wait = stop_rsp_late[PORT];
        stop_rsp_late[PORT] = 0;
        drive_wake = 1;
      end
      if (send_late) begin
        if (stop_rsp_late_lost[PORT]) begin
          stop_stray_sent[PORT]++;
        end else begin
          given++;
          owed -= owed > 0 ? 1 : 0;
        end
      end

      // DRIVE
      if (send_request) begin
        if (stop_program[PORT].size() > 0) begin
          line = stop_program[PORT][0].line;
          void'(stop_program[PORT].pop_front());
        end else begin
          line = auto_line;
          auto_pending = 0;
        end
        txn = free_txn();
        txn_used[txn] = 1;
        outstanding++;
        credits--;
        since_request = 0;
        stop_sent_since_reset[PORT]++;
        request[95:64] = random32(STREAM_STOP + PORT);
        request[63:58] = 6'(random32(STREAM_STOP + PORT));
        request[57:46] = txn;
        request[45:6] = line;
        request[5:0] = 6'(random32(STREAM_STOP + PORT));
        req_data <= request;
      end else begin
        since_request++;
      end
      req_valid <= send_request;

      if (send_credit) begin
        given++;
        owed -= owed > 0 ? 1 : 0;
        if (stop_rsp_grant[PORT] > 0) begin
          stop_rsp_grant[PORT]--;
        end else if (initial_due > 0) begin
          initial_due--;
        end else begin
          void'(credit_due.pop_front());
        end
      end
      rsp_credit <= send_credit || send_stray || send_late;
      wake <= drive_wake;

      active_2 = active_1;
      active_1 = send_request || send_credit;
      wake_2 = wake_1;
      wake_1 = drive_wake;
      stop_credits[PORT] = credits;
      stop_rsp_owed[PORT] = owed;
      stop_rsp_given[PORT] = given;
      stop_ready[PORT] = ready;
      stop_outstanding[PORT] = outstanding;
    end
  end

endmodule
