// Fan-out: claimed lines, the waiter walk, the broadcast register, egress credits and acknowledge release.
module rap_fanout (
  input  logic                clk_fanout,
  input  logic                clk_px,
  input  logic                rst_px,

  // CLAIM FROM THE LOOKUP
  input  logic                claim_valid,         // claim beside L2, registered at this edge
  input  logic [8:0]          claim_reads,         // waiters to read, 1 for a marked claim
  input  logic [8:0]          claim_head,
  input  logic                claim_mark,
  input  logic [9:0]          claim_entry,
  input  logic [1:0]          claim_state,
  input  logic                claim_error,
  input  logic                claim_buffer,
  input  logic [511:0]        ret_line,
  output logic [1:0]          line_free,           // line register free for a claim made in this cycle
  output logic [2:0]          walks_finished,

  // WAITER READS
  output logic                read_valid,
  output logic [8:0]          read_slot,
  input  logic [16:0]         read_data,
  input  logic                walk_yield,

  // SECOND STEP
  output logic                reissue_push,
  output logic [9:0]          reissue_entry,
  output logic [8:0]          reissue_next,

  // RETRIES FROM L3
  input  logic                retry_push,
  input  logic [2:0]          retry_port,
  input  logic [4:0]          retry_slot,
  output logic [2:0]          retry_count,

  // BROADCAST
  output logic [7:0]          bc_valid,
  output logic [527:0]        bc_data,
  input  logic [7:0]          bc_credit,
  output logic [7:0]          port_up,

  // ACKNOWLEDGE RELEASE
  input  logic                probe_done,
  input  logic [2:0]          claims_started,
  output logic                probe_ack,

  output logic                fanout_busy
);

  localparam int RETRY_DEPTH = 4;

  // LINE REGISTERS
  // Two line registers let a claim enter while the previous line waits for its first broadcast. A
  // line moves into the broadcast register with its head waiter and stays there for the rest of its
  // walk, so its line register is free from that edge on.
  logic [1:0][511:0] line_buffer;
  logic [1:0]        line_full;
  logic              line_consume;         // head waiter's data arrives in this cycle

  always_ff @(posedge clk_fanout) begin
    if (claim_valid) begin
      line_buffer[claim_buffer] <= ret_line;
    end
  end

  // WALK DESCRIPTORS
  logic [1:0]         desc_valid;
  logic               desc_read;           // oldest descriptor
  logic               desc_write;
  logic [1:0][8:0]    desc_reads;
  logic [1:0][8:0]    desc_head;
  logic [1:0]         desc_mark;
  logic [1:0][9:0]    desc_entry;
  logic [1:0][1:0]    desc_state;
  logic [1:0]         desc_error;
  logic [1:0]         desc_buffer;
  logic               desc_push;
  logic               desc_pop;
  logic               claim_empty;

  assign claim_empty = claim_valid && claim_reads == 9'd0;
  assign desc_push = claim_valid && !claim_empty;

  always_ff @(posedge clk_fanout) begin
    if (desc_push) begin
      desc_reads[desc_write] <= claim_reads;
      desc_head[desc_write] <= claim_head;
      desc_mark[desc_write] <= claim_mark;
      desc_entry[desc_write] <= claim_entry;
      desc_state[desc_write] <= claim_state;
      desc_error[desc_write] <= claim_error;
      desc_buffer[desc_write] <= claim_buffer;
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      desc_valid <= '0;
      desc_read <= 1'b0;
      desc_write <= 1'b0;
    end else begin
      if (desc_push) begin
        desc_write <= !desc_write;
      end
      if (desc_pop) begin
        desc_read <= !desc_read;
      end
      for (int k = 0; k < 2; k++) begin
        if (desc_push && desc_write == k[0]) begin
          desc_valid[k] <= 1'b1;
        end else if (desc_pop && desc_read == k[0]) begin
          desc_valid[k] <= 1'b0;
        end
      end
    end
  end

  // WALK ENGINE
  logic [8:0]  walk_remaining;             // reads still to issue
  logic [8:0]  walk_pointer;
  logic        walk_mark;
  logic [9:0]  walk_entry;
  logic [1:0]  walk_state;
  logic        walk_error;
  logic        walk_buffer;
  logic        read_pending;               // waiter data arrives in this cycle
  logic        read_first;
  logic        read_last;
  logic [2:0]  waiter_port;
  logic [4:0]  waiter_slot;
  logic [8:0]  waiter_next;

  assign waiter_port = read_data[2:0];
  assign waiter_slot = read_data[7:3];
  assign waiter_next = read_data[16:8];

  // EGRESS CREDITS
  logic [7:0][1:0] egress_count;
  logic [7:0]      egress_use;
  logic [7:0]      egress_ok;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      egress_ok[i] = egress_count[i] != 2'd0;
    end
  end

  // HOLD FOR A WAITER WITHOUT EGRESS CREDIT
  logic        hold_valid;
  logic [2:0]  hold_port;
  logic [4:0]  hold_slot;
  logic        hold_last;

  // BROADCAST CHOICE
  // A data broadcast goes when its partition has an egress credit. A waiter without one waits in the
  // hold register and stops the walk, and a retry broadcast takes every cycle without a data broadcast.
  logic        send_read;
  logic        send_hold;
  logic        send_data;
  logic        send_last;
  logic [2:0]  send_port;
  logic [4:0]  send_slot;
  logic        hold_next;
  logic        retry_nonempty;
  logic        send_retry;
  logic        read_ok;

  assign send_read = read_pending && egress_ok[waiter_port];
  assign send_hold = !read_pending && hold_valid && egress_ok[hold_port];
  assign send_data = send_read || send_hold;
  assign send_last = read_pending ? read_last : hold_last;
  assign send_port = read_pending ? waiter_port : hold_port;
  assign send_slot = read_pending ? waiter_slot : hold_slot;
  assign hold_next = read_pending ? !egress_ok[waiter_port] : hold_valid && !egress_ok[hold_port];
  assign send_retry = !send_data && retry_nonempty;

  // A read is issued only when its data can leave or wait in the hold register at the next edge
  assign read_ok = !hold_next && !walk_yield;
  assign line_consume = read_pending && read_first;

  always_comb begin
    desc_pop = 1'b0;
    read_valid = 1'b0;
    read_slot = read_pending ? waiter_next : walk_pointer;
    if (walk_remaining != 9'd0) begin
      read_valid = read_ok;
    end else if (desc_valid[desc_read]) begin
      read_valid = read_ok;
      desc_pop = read_ok;
      read_slot = desc_head[desc_read];
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      walk_remaining <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
      if (desc_pop) begin
        walk_remaining <= desc_reads[desc_read] - 9'd1;
      end else if (read_valid) begin
        walk_remaining <= walk_remaining - 9'd1;
      end
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (read_pending) begin
      walk_pointer <= waiter_next;
    end
    if (read_valid) begin
      read_first <= desc_pop;
      read_last <= desc_pop ? desc_reads[desc_read] == 9'd1 : walk_remaining == 9'd1;
    end
    if (desc_pop) begin
      walk_mark <= desc_mark[desc_read];
      walk_entry <= desc_entry[desc_read];
      walk_state <= desc_state[desc_read];
      walk_error <= desc_error[desc_read];
      walk_buffer <= desc_buffer[desc_read];
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      line_full <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (desc_push && claim_buffer == k[0]) begin
          line_full[k] <= 1'b1;
        end else if (line_consume && walk_buffer == k[0]) begin
          line_full[k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_free[k] = !line_full[k] || (line_consume && walk_buffer == k[0]);
    end
  end

  // SECOND STEP OF A MARKED CLAIM
  assign reissue_push = read_pending && read_first && walk_mark;
  assign reissue_entry = walk_entry;
  assign reissue_next = waiter_next;

  // HOLD REGISTER
  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (read_pending) begin
      hold_port <= waiter_port;
      hold_slot <= waiter_slot;
      hold_last <= read_last;
    end
  end

  // RETRY QUEUE
  logic [RETRY_DEPTH-1:0][7:0] retry_queue;
  logic [1:0]                  retry_write;
  logic [1:0]                  retry_read;
  logic [7:0]                  retry_head;

  assign retry_nonempty = retry_count != 3'd0;
  assign retry_head = retry_queue[retry_read];

  always_ff @(posedge clk_fanout) begin
    if (retry_push) begin
      retry_queue[retry_write] <= {retry_slot, retry_port};
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      retry_write <= '0;
      retry_read <= '0;
      retry_count <= '0;
    end else begin
      if (retry_push) begin
        retry_write <= retry_write + 2'd1;
      end
      if (send_retry) begin
        retry_read <= retry_read + 2'd1;
      end
      retry_count <= retry_count + {2'd0, retry_push} - {2'd0, send_retry};
    end
  end

  // BROADCAST REGISTER
  // The line field keeps the walk's line through retry broadcasts and is masked on the bus instead,
  // so that a retry can take any cycle of a walk.
  logic [511:0] bc_line;
  logic [4:0]   bc_slot;
  logic [1:0]   bc_state;
  logic         bc_error;
  logic         bc_retry;

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= '0;
      if (send_data) begin
        bc_valid[send_port] <= 1'b1;
      end else if (send_retry) begin
        bc_valid[retry_head[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (line_consume) begin
      bc_line <= line_buffer[walk_buffer];
    end
    if (send_data) begin
      bc_slot <= send_slot;
      bc_state <= walk_state;
      bc_error <= walk_error;
      bc_retry <= 1'b0;
    end else if (send_retry) begin
      bc_slot <= retry_head[7:3];
      bc_state <= '0;
      bc_error <= 1'b0;
      bc_retry <= 1'b1;
    end
  end

  assign bc_data = {7'd0, bc_retry, bc_error, bc_state, bc_slot, bc_line & {512{!bc_retry}}};

  // WALK COMPLETION
  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      walks_finished <= '0;
    end else begin
      walks_finished <= walks_finished + {2'd0, send_data && send_last} + {2'd0, claim_empty};
    end
  end

  // EGRESS CREDIT COUNTERS
  always_comb begin
    egress_use = '0;
    if (send_data) begin
      egress_use[send_port] = 1'b1;
    end
  end

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      egress_count <= '0;
      port_up <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        egress_count[i] <= egress_count[i] + {1'b0, bc_credit[i]} - {1'b0, egress_use[i]};
      end
      port_up <= port_up | bc_credit;
    end
  end

  // ACKNOWLEDGE RELEASE
  // The acknowledge waits for every walk claimed before its probe passed L3, whatever its line, and
  // then for every line held in an egress queue once those walks have ended. Egress queues send their
  // lines in order, so those lines have left once as many credits are back.
  logic [3:0]      ack_pending;
  logic            ack_waiting;
  logic            ack_egress;
  logic [2:0]      ack_target;
  logic [7:0][1:0] ack_owed;
  logic            ack_release;

  assign ack_release = ack_egress && ack_owed == '0;

  always_ff @(posedge clk_px) begin
    if (rst_px) begin
      ack_pending <= '0;
      ack_waiting <= 1'b0;
      ack_egress <= 1'b0;
      probe_ack <= 1'b0;
    end else begin
      ack_pending <= ack_pending + {3'd0, probe_done} - {3'd0, ack_release};
      probe_ack <= ack_release;
      if (!ack_waiting && !ack_egress && ack_pending != 4'd0) begin
        ack_waiting <= 1'b1;
        ack_target <= claims_started;
      end else if (ack_waiting && walks_finished == ack_target) begin
        ack_waiting <= 1'b0;
        ack_egress <= 1'b1;
        for (int i = 0; i < 8; i++) begin
          ack_owed[i] <= port_up[i] ? 2'd3 - egress_count[i] - {1'b0, bc_credit[i]} : 2'd0;
        end
      end else if (ack_release) begin
        ack_egress <= 1'b0;
      end else if (ack_egress) begin
        for (int i = 0; i < 8; i++) begin
          if (bc_credit[i] && ack_owed[i] != 2'd0) begin
            ack_owed[i] <= ack_owed[i] - 2'd1;
          end
        end
      end
    end
  end

  // ACTIVITY
  // A retry push comes with the lookup's L2 stage valid, which the pipeline adds to the activity.
  always_comb begin
    fanout_busy = claim_valid || |desc_valid || walk_remaining != 9'd0 || read_pending || hold_valid;
    fanout_busy = fanout_busy || |bc_valid || retry_nonempty || |line_full;
  end

endmodule
