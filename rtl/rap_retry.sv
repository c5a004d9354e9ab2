// Retry delay of the tracker slots and round-robin choice of the next retried slot to present again.
module rap_retry (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] retry_delay,

  // RETRY BROADCAST FROM THE INPUT REGISTER
  input  logic       fresh_valid,
  input  logic [4:0] fresh_slot,

  // TO THE ARBITER OUTPUT
  output logic       retry_valid,
  output logic [4:0] retry_slot,
  input  logic       retry_take,

  output logic       busy
);

  localparam int SLOTS = 32;

  logic [SLOTS-1:0]      pending_q;    // delay running or due, not yet picked
  logic [SLOTS-1:0][7:0] count_q;      // cycles left until the slot may be picked
  logic [SLOTS-1:0]      due_q;        // pending with count at most 1
  logic [SLOTS-1:0]      above_q;      // slots above the last pick, for round robin
  logic                  pick_valid_q;
  logic [SLOTS-1:0]      pick_onehot_q;
  logic                  pick_due_q;   // the pick came from the due slots in the previous cycle
  logic                  due_any_q;
  logic                  upper_any_q;  // a due slot above the round-robin mask

  // DELAY
  // With a delay of D, the value in force when the retry is captured, the slot is presented D cycles
  // after the capture; a later write does not change the wait of a captured retry. The pick register
  // takes one of those cycles, so the count starts at D - 2, and delays of 1 and 2 skip the count.
  logic [7:0] delay;
  logic [7:0] start_count;

  assign delay = (retry_delay == 8'd0) ? 8'd1 : retry_delay;
  assign start_count = (delay <= 8'd2) ? 8'd0 : delay - 8'd2;

  // ROUND-ROBIN PICK
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] upper_onehot;
  logic [SLOTS-1:0] lower_onehot;

  assign upper = due_q & above_q;

  rap_find_first #(.WIDTH(SLOTS)) u_upper (
    .request (upper),
    .onehot  (upper_onehot),
    /* verilator lint_off PINCONNECTEMPTY */
    .index   (),
    .found   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  rap_find_first #(.WIDTH(SLOTS)) u_lower (
    .request (due_q),
    .onehot  (lower_onehot),
    /* verilator lint_off PINCONNECTEMPTY */
    .index   (),
    .found   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // PICK REGISTER
  // The pick is held one-hot. Its slot leaves the due set and moves the round-robin mask in the
  // next cycle, from the register, which keeps both off the search path. The register is loaded
  // only while empty, so the slot cannot be picked twice, and the grant never reaches the 32 slot
  // counters. Retries taken from the due slots are then presented at most every other cycle, which
  // the two arbiter credits already allow. Under a delay of 0 or 1 a retry that goes straight to
  // presentation can follow another in the next cycle.
  logic [4:0]       pick_index;
  logic [SLOTS-1:0] above_pick;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick_onehot_q[i]) begin
        pick_index = pick_index | 5'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      above_pick[i] = (5'(i) > pick_index);
    end
  end

  // PRESENT
  // A delay of 1 presents the broadcast's slot straight from the input register when nothing older waits
  logic fresh_to_pick;
  logic fast;
  logic pick_from_due;
  logic pick_from_fresh;
  logic fresh_pending;

  assign fresh_to_pick = fresh_valid && !pick_valid_q && !due_any_q && (delay <= 8'd2);
  assign fast = fresh_to_pick && (delay == 8'd1);
  assign retry_valid = pick_valid_q || fast;
  assign retry_slot = pick_valid_q ? pick_index : fresh_slot;

  assign pick_from_due = !pick_valid_q && due_any_q;
  assign pick_from_fresh = fresh_to_pick && !(fast && retry_take);
  assign fresh_pending = fresh_valid && !fresh_to_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      pick_onehot_q <= '0;
      pick_due_q <= 1'b0;
    end else begin
      if (pick_valid_q) begin
        pick_valid_q <= !retry_take;
      end else begin
        pick_valid_q <= pick_from_due || pick_from_fresh;
      end
      if (pick_from_due) begin
        pick_onehot_q <= upper_any_q ? upper_onehot : lower_onehot;
      end else if (pick_from_fresh) begin
        pick_onehot_q <= SLOTS'(1) << fresh_slot;
      end
      pick_due_q <= pick_from_due;
    end
  end

  // SLOT COUNTERS
  // The any-due flags are registered with the due bits, so the choices above start from flops.
  logic [SLOTS-1:0] picked;
  logic [SLOTS-1:0] set;
  logic [SLOTS-1:0] due_next;
  logic [SLOTS-1:0] above_next;

  assign picked = pick_due_q ? pick_onehot_q : '0;
  assign set = fresh_pending ? (SLOTS'(1) << fresh_slot) : '0;
  assign above_next = pick_due_q ? above_pick : above_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (set[s]) begin
        due_next[s] = (start_count <= 8'd1);
      end else begin
        due_next[s] = pending_q[s] && !picked[s] && (count_q[s] <= 8'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      count_q <= '0;
      due_q <= '0;
      due_any_q <= 1'b0;
      above_q <= '0;
      upper_any_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (set[s]) begin
          pending_q[s] <= 1'b1;
          count_q[s] <= start_count;
        end else begin
          if (picked[s]) begin
            pending_q[s] <= 1'b0;
          end
          if (pending_q[s] && count_q[s] != 8'd0) begin
            count_q[s] <= count_q[s] - 8'd1;
          end
        end
      end
      due_q <= due_next;
      due_any_q <= |due_next;
      above_q <= above_next;
      upper_any_q <= |(due_next & above_next);
    end
  end

  assign busy = (pending_q != '0) || pick_valid_q;

  // CHECKS
  // Checks start once the reset has been seen, because registers start at random values. The flag
  // is two-state, so it starts at 0, and only checks read it, so synthesis keeps no register for it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  fresh_slot_idle: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !fresh_valid || (!pending_q[fresh_slot] && !(pick_valid_q && pick_onehot_q[fresh_slot])));

endmodule
