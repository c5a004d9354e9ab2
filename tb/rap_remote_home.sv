module rap_remote_home
  import rap_tb_pkg::*;
(
  input  logic         clk_d2d,
  input  logic         rst_d2d_n,
  input  logic         rmt_req_valid,
  input  logic [95:0]  rmt_req_data,
  output logic         rmt_req_credit,
  output logic         rmt_rsp_valid,
  output logic [271:0] rmt_rsp_data,
  input  logic         rmt_rsp_credit,
  output logic         rmt_inv_valid,
  output logic [63:0]  rmt_inv_data,
  input  logic         rmt_inv_credit,
  input  logic         rmt_ack_valid,
  input  logic [15:0]  rmt_ack_data,
  output logic         rmt_ack_credit
);

  typedef struct {
    logic [39:0] line;
    logic [9:0]  entry;
    bit          generation;
    longint      ready_cycle;
    bit          stale;
    bit          held;                  // kept back until the sequencer releases it
    bit          crossed;               // received before the latest link reset
    realtime     received;
  } home_request_t;

  typedef struct {
    logic [15:0] id;
    logic [39:0] line;
  } home_inv_t;

  typedef struct {
    logic [39:0] line;
    longint      cycle;
  } inv_plan_t;

  home_request_t requests [$];
  home_inv_t     unacked [$];
  inv_plan_t     inv_plan [$];
  logic [4:0]    version [logic [39:0]];
  logic [39:0]   recent_lines [$];
  longint        cycle = 0;
  int            edges_since_release = 0;
  int            req_credits_owed = 0;
  int            ack_credits_owed = 0;
  int            rsp_credits = 0;
  int            inv_credits = 0;
  bit            started = 0;
  bit            in_reset = 0;
  bit            second_due = 0;
  logic [271:0]  second_beat;
  logic [39:0]   second_line;
  bit            chosen_valid = 0;
  home_request_t chosen;
  logic [15:0]   next_inv_id = 16'h0100;
  logic [15:0]   serial = 0;

  initial begin
    rmt_req_credit = 1'b0;
    rmt_rsp_valid = 1'b0;
    rmt_rsp_data = '0;
    rmt_inv_valid = 1'b0;
    rmt_inv_data = '0;
    rmt_ack_credit = 1'b0;
  end

  // The block counts credits from the third rising edge after the reset pin rises
  always @(posedge clk_d2d) begin
    if (!rst_d2d_n) begin
      edges_since_release <= 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  function automatic logic [4:0] version_of(logic [39:0] line);
    return version.exists(line) ? version[line] : 5'd0;
  endfunction

  function automatic bit any_ready();
    foreach (requests[i]) begin
      if (requests[i].ready_cycle <= cycle && !requests[i].held
          && !(home_line_hold.exists(requests[i].line) && home_line_hold[requests[i].line])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pick_ready();
    int eligible [$];
    foreach (requests[i]) begin
      if (requests[i].ready_cycle <= cycle && !requests[i].held
          && !(home_line_hold.exists(requests[i].line) && home_line_hold[requests[i].line])) begin
        if (requests[i].stale) begin
          return i;
        end
        eligible.push_back(i);
        if (eligible.size() == 4) begin
          break;
        end
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    return eligible[random_below(eligible.size(), STREAM_HOME)];
  endfunction

  function automatic logic [39:0] invalidation_target();
    int choice;
    choice = random_range(0, 9, STREAM_HOME);
    if (choice < 4 && requests.size() > 0) begin
      return requests[random_below(requests.size(), STREAM_HOME)].line;
    end
    if (choice < 7 && recent_lines.size() > 0) begin
      return recent_lines[random_below(recent_lines.size(), STREAM_HOME)];
    end
    if (line_pool.size() > 0 && choice < 9) begin
      return line_pool[random_below(line_pool.size(), STREAM_HOME)];
    end
    return random_line(STREAM_HOME);
  endfunction

  // HELD READS
  // Reads taken while home_hold_arrivals is 1 wait until the sequencer releases them, and a held read
  // lives through one link reset. The interface lets the remote side answer a read received before a
  // link reset only until the next one, so a held read that meets a second link reset is lost.
  function automatic void release_held(realtime cutoff);
    foreach (requests[i]) begin
      if (requests[i].received < cutoff) begin
        requests[i].held = 0;
      end
    end
  endfunction

  function automatic int held_reads();
    int count;
    count = 0;
    foreach (requests[i]) begin
      count += requests[i].held ? 1 : 0;
    end
    return count;
  endfunction

  // reads not yet answered that arrived before the given time
  function automatic int reads_before(realtime cutoff);
    int count;
    count = 0;
    foreach (requests[i]) begin
      count += requests[i].received < cutoff ? 1 : 0;
    end
    if (chosen_valid && chosen.received < cutoff) begin
      count++;
    end
    return count;
  endfunction

  // Two reads with one tag cannot be told apart by their returns
  function automatic void check_tag(home_request_t request);
    string when;
    foreach (requests[i]) begin
      if (requests[i].entry == request.entry && requests[i].generation == request.generation) begin
        when = requests[i].crossed ? ", before the latest link reset" : "";
        report_error($sformatf("remote request of line 0x%010h with entry 0x%03h generation %0d while the remote side may still answer the read of line 0x%010h with that entry and generation (received at %0.3f ns%s)",
                               request.line, request.entry, request.generation, requests[i].line,
                               requests[i].received, when));
      end
    end
  endfunction

  always @(negedge clk_d2d) begin
    home_request_t request;
    home_request_t keep [$];
    home_request_t held_keep [$];
    home_inv_t     invalidation;
    logic [511:0]  data;
    logic [1:0]    state;
    bit            error_flag;
    bit            send_inv;
    logic [39:0]   inv_line;
    bit            start_return;
    int            index;

    cycle++;
    if (!rst_d2d_n) begin

      // RESET WITH THE LINK
      // The remote side loses its requests and invalidations. In a stale run it keeps up to four
      // requests and answers them after the reset with their old generation, which the block must drop.
      // Held reads are kept through one link reset.
      if (!in_reset) begin
        in_reset = 1;
        keep.delete();
        held_keep.delete();
        foreach (requests[i]) begin
          if (requests[i].held) begin
            if (!requests[i].crossed) begin
              request = requests[i];
              request.crossed = 1;
              held_keep.push_back(request);
            end
          end else if (home_stale_after_reset && keep.size() < 4 && !requests[i].stale) begin
            request = requests[i];
            request.stale = 1;
            request.ready_cycle = 0;
            keep.push_back(request);
          end
        end
        requests = {keep, held_keep};
        unacked.delete();
        inv_plan.delete();
      end
      req_credits_owed = 0;
      ack_credits_owed = 0;
      rsp_credits = 0;
      inv_credits = 0;
      started = 0;
      second_due = 0;
      chosen_valid = 0;
      rmt_req_credit <= 1'b0;
      rmt_rsp_valid <= 1'b0;
      rmt_inv_valid <= 1'b0;
      rmt_ack_credit <= 1'b0;
    end else begin
      in_reset = 0;
      if (!started && edges_since_release >= 2) begin
        started = 1;
        req_credits_owed = RMT_REQ_CREDITS_MAX;
        ack_credits_owed = RMT_ACK_CREDITS_MAX;
      end

      // REQUESTS, CREDITS AND ACKNOWLEDGES FROM THE BLOCK
      if (rmt_req_valid) begin
        request.line = rmt_req_data[39:0];
        request.entry = rmt_req_data[49:40];
        request.generation = rmt_req_data[50];
        request.ready_cycle = cycle + longint'(random_range(home_latency_min, home_latency_max, STREAM_HOME));
        request.stale = 0;
        request.held = home_hold_arrivals;
        request.crossed = 0;
        request.received = $realtime;
        check_tag(request);
        requests.push_back(request);
        home_last_generation = request.generation;
        req_credits_owed++;
        if (home_inv_on_request.exists(request.line) && home_inv_on_request[request.line] > 0) begin
          home_inv_on_request[request.line]--;
          inv_plan.push_back('{request.line, cycle + longint'(random_range(1, 3, STREAM_HOME))});
        end
      end
      if (rmt_rsp_credit) begin
        rsp_credits++;
      end
      if (rmt_inv_credit) begin
        inv_credits++;
      end
      if (rmt_ack_valid) begin
        ack_credits_owed++;
        home_acks++;
        if (unacked.size() > 0) begin
          invalidation = unacked.pop_front();
        end
      end

      // CREDITS TO THE BLOCK
      rmt_req_credit <= started && req_credits_owed > 0 && !home_req_credit_hold;
      if (started && req_credits_owed > 0 && !home_req_credit_hold) begin
        req_credits_owed--;
      end
      rmt_ack_credit <= started && ack_credits_owed > 0 && !home_ack_credit_hold;
      if (started && ack_credits_owed > 0 && !home_ack_credit_hold) begin
        ack_credits_owed--;
      end

      // RETURNS
      send_inv = 0;
      inv_line = '0;
      start_return = 0;
      if (second_due) begin
        rmt_rsp_valid <= 1'b1;
        rmt_rsp_data <= second_beat;
        second_due = 0;
        home_last_second_beat = $realtime;
        home_last_line = second_line;
      end else if (chosen_valid) begin
        request = chosen;
        chosen_valid = 0;
        start_return = 1;
      end else if (started && rsp_credits == 0 && !home_return_hold) begin
        rmt_rsp_valid <= 1'b0;
        if (any_ready()) begin
          home_idle_no_credit++;
        end
      end else if (started && rsp_credits > 0 && !home_return_hold) begin
        index = pick_ready();
        if (index < 0) begin
          home_idle_not_ready++;
          if (requests.size() == 0) begin
            home_idle_empty++;
          end
        end
        if (index >= 0) begin
          request = requests[index];
          requests.delete(index);
          rsp_credits--;
          if (home_inv_before.exists(request.line) && home_inv_before[request.line] > 0 && inv_credits > 0) begin
            home_inv_before[request.line]--;
            send_inv = 1;
            inv_line = request.line;
            chosen = request;
            chosen_valid = 1;
            rmt_rsp_valid <= 1'b0;
          end else begin
            start_return = 1;
          end
        end else begin
          rmt_rsp_valid <= 1'b0;
        end
      end else begin
        rmt_rsp_valid <= 1'b0;
      end

      if (start_return) begin
        data = line_data(request.line, version_of(request.line), serial);
        serial++;
        state = 2'(random32(STREAM_HOME));
        error_flag = chance(home_error_per_mille, STREAM_HOME);
        rmt_rsp_valid <= 1'b1;
        rmt_rsp_data <= {1'(random32(STREAM_HOME)), 1'b0, error_flag, request.generation, state, request.entry, data[255:0]};
        second_beat = {1'(random32(STREAM_HOME)), 1'b1, error_flag, request.generation, state, request.entry, data[511:256]};
        second_line = request.line;
        second_due = 1;
        home_returns++;
        home_last_first_beat = $realtime;
        home_last_first_line = request.line;
        if (request.stale) begin
          home_stale_sent++;
        end
        if (request.crossed) begin
          home_crossed_sent++;
        end
        recent_lines.push_back(request.line);
        if (recent_lines.size() > 16) begin
          void'(recent_lines.pop_front());
        end
        if (home_inv_offset.exists(request.line)) begin
          inv_plan.push_back('{request.line, cycle + longint'(home_inv_offset[request.line])});
          home_inv_offset.delete(request.line);
        end
      end

      // INVALIDATIONS
      if (!send_inv && started && inv_credits > 0) begin
        index = -1;
        foreach (inv_plan[i]) begin
          if (index < 0 && inv_plan[i].cycle <= cycle) begin
            index = i;
          end
        end
        if (index >= 0) begin
          send_inv = 1;
          inv_line = inv_plan[index].line;
          inv_plan.delete(index);
        end
        if (!send_inv && home_inv_queue.size() > 0) begin
          send_inv = 1;
          inv_line = home_inv_queue.pop_front();
        end
        if (!send_inv && chance(home_inv_per_mille, STREAM_HOME)) begin
          send_inv = 1;
          inv_line = invalidation_target();
        end
      end
      // The write behind an invalidation is made when it is sent, so no later return of the line
      // carries older data.
      if (send_inv) begin
        version[inv_line] = version_of(inv_line) + 5'd1;
        inv_credits--;
        unacked.push_back('{next_inv_id, inv_line});
        rmt_inv_data <= {8'(random32(STREAM_HOME)), next_inv_id, inv_line};
        next_inv_id++;
      end
      rmt_inv_valid <= send_inv;
    end

    home_outstanding = requests.size() + (chosen_valid ? 1 : 0);
    home_held = held_reads();
    home_unacked = unacked.size();
    home_rsp_credits = rsp_credits;
    home_inv_credits = inv_credits;
  end

endmodule
