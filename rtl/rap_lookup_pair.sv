// One bank pair of the pending-line table: two banks, their set images, L1 and L2, and the L3 patch.
module rap_lookup_pair (
  input  logic                 clk_lookup,
  input  logic                 rst_px,

  // L0 WINNER, REGISTERED HERE AT THE EDGE THAT LOADS L0
  input  logic                 winner_mine,           // an operation on this pair's banks
  input  logic                 winner_other,          // an operation on the other pair's banks
  input  logic                 winner_clear,
  input  logic                 winner_request,
  input  logic                 winner_probe,
  input  logic                 winner_reissue,
  input  logic                 winner_sweep,
  input  logic                 winner_bank,           // bank in the pair
  input  logic [5:0]           winner_set,
  input  logic [31:0]          winner_tag,
  input  logic [1:0]           winner_way,
  input  logic                 move_other,            // the other pair's operation leaves L0
  output logic                 l0_move,

  // CLAIM
  input  logic                 claim_ready,           // a return of this pair's banks may be claimed
  input  logic                 claim_bank,
  input  logic [5:0]           claim_set,
  input  logic [1:0]           claim_way,
  output logic                 claim_take,
  output logic [8:0]           claim_reads,
  output logic [8:0]           claim_head,
  output logic                 claim_mark,
  output logic                 claim_free,            // unmarked claim, its reserved slot is free
  output logic [8:0]           claim_tail,

  // L2 RESULT
  output logic                 result_hit,
  output logic                 result_room,
  output logic [1:0]           result_way,
  output logic                 result_valid,
  output logic                 result_issued,         // valid with its remote request outstanding
  output logic                 result_last,           // count 1
  output logic [8:0]           result_tail,
  output logic [31:0]          result_tag,

  // L3 SLOTS
  input  logic                 slot_alloc_ok,
  input  logic                 slot_merge_ok,
  input  logic [8:0]           update_head,           // first waiter of a miss, or the next head of a step
  input  logic [8:0]           update_tail_alloc,
  input  logic [8:0]           update_tail_merge,

  output logic                 dirty_any
);

  // WAY LAYOUT
  localparam int TAG_LSB = 0;
  localparam int VALID_BIT = 32;
  localparam int STATE_LSB = 33;
  localparam int MARK_BIT = 35;
  localparam int HEAD_LSB = 36;
  localparam int TAIL_LSB = 45;
  localparam int COUNT_LSB = 54;                   // bit 63 spare, 0

  localparam logic [1:0] STATE_ISSUED = 2'd0;      // remote request outstanding
  localparam logic [1:0] STATE_AWAITING = 2'd1;    // marked claim taken, second step not yet done

  // SET FIELDS
  function automatic logic [3:0] set_valid(input logic [255:0] set);
    for (int w = 0; w < 4; w++) begin
      set_valid[w] = set[64*w + VALID_BIT];
    end
  endfunction

  function automatic logic [3:0] set_match(input logic [255:0] set, input logic [31:0] tag);
    for (int w = 0; w < 4; w++) begin
      set_match[w] = set[64*w + VALID_BIT] && set[64*w + TAG_LSB +: 32] == tag;
    end
  endfunction

  // L0 COPY
  // The copy loads exactly when the arbiter's L0 register does, so the bank inputs start from a
  // register beside the banks.
  logic        l0_mine;
  logic        l0_other;
  logic        l0_clear;
  logic        l0_request;
  logic        l0_probe;
  logic        l0_reissue;
  logic        l0_sweep;
  logic        l0_bank;
  logic [5:0]  l0_set;
  logic [31:0] l0_tag;
  logic [1:0]  l0_way;
  logic        l0_hold;

  assign l0_hold = (l0_mine && !l0_move) || (l0_other && !move_other);

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      l0_mine <= 1'b0;
      l0_other <= 1'b0;
      l0_clear <= 1'b0;
      l0_request <= 1'b0;
      l0_probe <= 1'b0;
      l0_reissue <= 1'b0;
      l0_sweep <= 1'b0;
    end else if (!l0_hold) begin
      l0_mine <= winner_mine;
      l0_other <= winner_other;
      l0_clear <= winner_clear;
      l0_request <= winner_request;
      l0_probe <= winner_probe;
      l0_reissue <= winner_reissue;
      l0_sweep <= winner_sweep;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (!l0_hold) begin
      l0_bank <= winner_bank;
      l0_set <= winner_set;
      l0_tag <= winner_tag;
      l0_way <= winner_way;
    end
  end

  // L0: IMAGE FOR THE OPERATION AND THE CLAIM
  logic [6:0]  l0_key;
  logic [6:0]  claim_key;
  logic [3:0]  op_match;
  logic [3:0]  claim_match;
  logic        l0_has;
  logic [1:0]  l0_match_index;
  logic        claim_has;
  logic [1:0]  claim_match_index;
  logic [3:0]  pinned;
  logic [3:0]  op_held;
  logic [3:0]  claim_held;
  logic        free_any;
  logic        free_other;
  logic [1:0]  free_high;
  logic        op_free_any;
  logic [1:0]  free_low;
  logic        free_two;

  assign l0_key = {l0_bank, l0_set};
  assign claim_key = {claim_bank, claim_set};

  always_comb begin
    l0_has = |op_match;
    claim_has = |claim_match;
    l0_match_index = '0;
    claim_match_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (op_match[k]) begin
        l0_match_index = 2'(k);
      end
      if (claim_match[k]) begin
        claim_match_index = 2'(k);
      end
    end
  end

  // CLAIM
  // The claim goes ahead of L0 for the bank and the images, so it never waits behind an operation
  // and its decision waits for nothing of L0's. It is taken when its set has an image of this pair
  // or a free one can be taken, and it reads its bank only when it takes a new image.
  logic        claim_wants;                // needs a new image
  logic        claim_new;
  logic [1:0]  claim_image;

  assign claim_wants = claim_ready && !claim_has;
  assign claim_take = claim_ready && (claim_has || free_any);
  assign claim_new = claim_wants && free_any;
  assign claim_image = claim_has ? claim_match_index : free_high;

  // L0 ADVANCE
  // The operation leaves L0 when its set has an image or it can take a free one beside the claim.
  // It waits a cycle when the claim reads its bank, takes the only free image, takes a new image of
  // the same set, which it then finds, or takes its set's clean image because no other is free. A
  // new image of a set without a valid way starts from zeros and reads no bank, because every way is
  // cleared whole when it is freed.
  logic        l1_valid;
  logic        l2_valid;
  logic        claim_l1_valid;
  logic [1:0]  l1_image;
  logic [1:0]  l2_image;
  logic [1:0]  claim_l1_image;
  logic        l0_new;
  logic        l0_takes;                   // takes a new image
  logic [1:0][63:0] set_filled;            // the bank's copy of the set has a valid way
  logic        l0_empty;
  logic        l0_reads;
  logic        l0_lost;                    // the claim takes the image of L0's set
  logic [1:0]  l0_image;

  assign l0_new = l0_mine && !l0_has;
  assign l0_empty = !set_filled[l0_bank][l0_set];
  assign l0_lost = claim_new && !free_other;

  // L0 MOVE, CHOSEN LAST BY THE SET-FILLED FLAG
  // The flag's 128-way read is the latest input of l0_move, which crosses to the arbiter and the
  // other pair. Both outcomes are kept as wires, so that synthesis cannot fold the flag back into
  // the deep logic ahead of them.
  (* keep *) logic l0_move_filled;
  (* keep *) logic l0_move_empty;
  logic        l0_yield_filled;
  logic        l0_yield_empty;

  assign l0_yield_empty = claim_wants && (!free_two || claim_key == l0_key);
  assign l0_yield_filled = claim_wants && (!free_two || claim_key == l0_key || claim_bank == l0_bank);
  assign l0_move_empty = l0_mine && (l0_new ? op_free_any && !l0_yield_empty : !l0_lost);
  assign l0_move_filled = l0_mine && (l0_new ? op_free_any && !l0_yield_filled : !l0_lost);
  assign l0_move = l0_empty ? l0_move_empty : l0_move_filled;
  assign l0_takes = l0_move && l0_new;
  assign l0_reads = l0_takes && !l0_empty;
  assign l0_image = l0_has ? l0_match_index : free_low;

  // IMAGES HELD
  // The images held by L1, L2 and the claim beside L2 are kept one-hot, so the free choice starts
  // from registers.
  logic [3:0]  l1_pin;
  logic [3:0]  l2_pin;
  logic [3:0]  claim_l1_pin;

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      l1_pin <= '0;
      l2_pin <= '0;
      claim_l1_pin <= '0;
    end else begin
      l1_pin <= l0_move ? 4'(1) << l0_image : 4'd0;
      l2_pin <= l1_pin;
      claim_l1_pin <= claim_take ? 4'(1) << claim_image : 4'd0;
    end
  end

  assign pinned = l1_pin | l2_pin | claim_l1_pin;
  assign op_held = l0_mine ? op_match : 4'd0;
  assign claim_held = claim_ready ? claim_match : 4'd0;

  // BANKS
  // The claim's read goes first, and L0 reads only when it takes a new image beside the claim.
  // Without a free image neither reads, and the banks stay open so that an image drains.
  logic [1:0]          l0_bank_read;
  logic [1:0]          claim_bank_read;
  logic [1:0]          bank_read;
  logic [1:0]          bank_taken;          // read or cleared
  logic [1:0]          drain_wanted;
  logic [1:0]          drain_valid;
  logic [1:0][5:0]     drain_set;
  logic [1:0][255:0]   drain_data;
  logic [1:0][255:0]   bank_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      l0_bank_read[b] = l0_reads && l0_bank == b[0];
      claim_bank_read[b] = claim_new && claim_bank == b[0];
      bank_read[b] = l0_bank_read[b] || claim_bank_read[b];
      bank_taken[b] = bank_read[b] || l0_clear;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [5:0]   address;
    logic [255:0] write_data;

    always_comb begin
      if (claim_bank_read[b]) begin
        address = claim_set;
      end else if (l0_bank_read[b]) begin
        address = l0_set;
      end else if (l0_clear) begin
        address = l0_set;
      end else begin
        address = drain_set[b];
      end
      write_data = l0_clear ? 256'd0 : drain_data[b];
    end

    rap_sram_64x256 u_bank (
      .clk        (clk_lookup),
      .enable     (bank_read[b] || drain_wanted[b] || l0_clear),
      .write      (!bank_read[b]),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // BANK CONTENTS
  // Only the images' write port or the table clear writes a bank, and the clear follows every px
  // reset before any operation, so the summary starts empty and follows the image writes. It is
  // written a cycle after the bank, to keep the bank's read decision off its 128 enables. In that
  // cycle the written set still has its image, now clean, which L0 matches, so the stale bit is
  // never read.
  logic [1:0]      filled_write;
  logic [1:0][5:0] filled_set;
  logic [1:0]      filled_value;

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      filled_write <= '0;
    end else begin
      filled_write <= drain_valid;
    end
  end

  always_ff @(posedge clk_lookup) begin
    for (int b = 0; b < 2; b++) begin
      filled_set[b] <= drain_set[b];
      filled_value[b] <= |set_valid(drain_data[b]);
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      set_filled <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (filled_write[b]) begin
          set_filled[b][filled_set[b]] <= filled_value[b];
        end
      end
    end
  end

  // L1 REGISTERS
  logic        l1_request;
  logic        l1_probe;
  logic        l1_reissue;
  logic        l1_sweep;
  logic        l1_bank;
  logic [31:0] l1_tag;
  logic [1:0]  l1_way;
  logic        l1_use_bank;
  logic        l1_use_zero;
  logic        claim_l1_bank;
  logic [1:0]  claim_l1_way;
  logic        claim_l1_use_bank;

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      l1_valid <= 1'b0;
      l1_request <= 1'b0;
      l1_probe <= 1'b0;
      l1_reissue <= 1'b0;
      l1_sweep <= 1'b0;
      claim_l1_valid <= 1'b0;
    end else begin
      l1_valid <= l0_move;
      l1_request <= l0_move && l0_request;
      l1_probe <= l0_move && l0_probe;
      l1_reissue <= l0_move && l0_reissue;
      l1_sweep <= l0_move && l0_sweep;
      claim_l1_valid <= claim_take;
    end
  end

  // These load at every edge, since they count only with their valid, so that l0_move and
  // claim_take drive no enables here.
  always_ff @(posedge clk_lookup) begin
    l1_bank <= l0_bank;
    l1_tag <= l0_tag;
    l1_way <= l0_way;
    l1_image <= l0_image;
    l1_use_bank <= l0_new && !l0_empty;
    l1_use_zero <= l0_new && l0_empty;
    claim_l1_bank <= claim_bank;
    claim_l1_way <= claim_way;
    claim_l1_image <= claim_image;
    claim_l1_use_bank <= !claim_has;
  end

  // SET IMAGES
  logic [255:0] l1_image_data;
  logic [255:0] claim_image_data;
  logic [255:0] claim_new_set;
  logic [255:0] l3_set;
  logic         l3_changed;

  rap_set_images u_images (
    .clk_lookup           (clk_lookup),
    .rst_px               (rst_px),
    .op_key               (l0_key),
    .op_match             (op_match),
    .claim_key            (claim_key),
    .claim_match          (claim_match),
    .pinned               (pinned),
    .op_held              (op_held),
    .claim_held           (claim_held),
    .free_any             (free_any),
    .free_other           (free_other),
    .free_high            (free_high),
    .op_free_any          (op_free_any),
    .free_low             (free_low),
    .free_two             (free_two),
    .alloc_claim          (claim_new),
    .alloc_claim_index    (free_high),
    .alloc_op             (l0_takes),
    .alloc_op_index       (free_low),
    .read_op_index        (l1_image),
    .read_op_data         (l1_image_data),
    .read_claim_index     (claim_l1_image),
    .read_claim_data      (claim_image_data),
    .write_claim          (claim_l1_valid),
    .write_claim_index    (claim_l1_image),
    .write_claim_data     (claim_new_set),
    .write_update         (l2_valid),
    .write_update_index   (l2_image),
    .write_update_data    (l3_set),
    .write_update_changed (l3_changed),
    .bank_taken           (bank_taken),
    .drain_wanted         (drain_wanted),
    .drain_valid          (drain_valid),
    .drain_set            (drain_set),
    .drain_data           (drain_data),
    .dirty_any            (dirty_any)
  );

  // L2: SET SOURCES
  // A set comes from L3's update when L3 holds the same image, else from the bank when this
  // operation's image is new, else zeros for a new image of an empty set, else from the image itself.
  logic [255:0] l1_set;
  logic [255:0] claim_source;

  always_comb begin
    if (l2_valid && l2_image == l1_image) begin
      l1_set = l3_set;
    end else if (l1_use_bank) begin
      l1_set = bank_data[l1_bank];
    end else if (l1_use_zero) begin
      l1_set = '0;
    end else begin
      l1_set = l1_image_data;
    end
    if (l2_valid && l2_image == claim_l1_image) begin
      claim_source = l3_set;
    end else if (claim_l1_use_bank) begin
      claim_source = bank_data[claim_l1_bank];
    end else begin
      claim_source = claim_image_data;
    end
  end

  // L2: CLAIM BESIDE IT
  // An unmarked claim clears its way. A marked one keeps it valid and waiting for the second step.
  logic [63:0]  claim_old;
  logic         claim_hit;
  logic         claim_marked;
  logic [63:0]  claim_new_way;

  assign claim_old = claim_source[64*claim_l1_way +: 64];
  assign claim_hit = claim_old[VALID_BIT];
  assign claim_marked = claim_old[MARK_BIT];

  // The set is rebuilt way by way with constant part-selects, because a part-select of a variable
  // start on the left is lowered to a select with a negative start, which some simulators get wrong.
  always_comb begin
    claim_new_way = '0;
    if (claim_marked) begin
      claim_new_way = claim_old;
      claim_new_way[STATE_LSB +: 2] = STATE_AWAITING;
    end
    for (int w = 0; w < 4; w++) begin
      if (claim_l1_way == 2'(w)) begin
        claim_new_set[64*w +: 64] = claim_new_way;
      end else begin
        claim_new_set[64*w +: 64] = claim_source[64*w +: 64];
      end
    end
  end

  assign claim_reads = !claim_hit ? 9'd0 : (claim_marked ? 9'd1 : claim_old[COUNT_LSB +: 9]);
  assign claim_head = claim_old[HEAD_LSB +: 9];
  assign claim_mark = claim_marked;
  assign claim_tail = claim_old[TAIL_LSB +: 9];

  // No append can reach an unmarked list after its claim, so its reserved slot is free at once
  assign claim_free = claim_l1_valid && claim_hit && !claim_marked;

  // L2: WAY COMPARE
  // Tags are compared on each bank's output, on the image and on L3's update in parallel, and only
  // the four-bit results are selected. The claim beside L2 is ordered first: the way it clears counts
  // as invalid here.
  logic [1:0][3:0] bank_valid;
  logic [1:0][3:0] bank_match;
  logic [3:0]   source_valid;
  logic [3:0]   source_match;
  logic         same_claim;
  logic [3:0]   cleared;
  logic [3:0]   way_valid;
  logic [3:0]   way_match;
  logic         hit;
  logic [1:0]   hit_way;
  logic         room;
  logic [1:0]   room_way;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_valid[b] = set_valid(bank_data[b]);
      bank_match[b] = set_match(bank_data[b], l1_tag);
    end
    if (l2_valid && l2_image == l1_image) begin
      source_valid = set_valid(l3_set);
      source_match = set_match(l3_set, l1_tag);
    end else if (l1_use_bank) begin
      source_valid = bank_valid[l1_bank];
      source_match = bank_match[l1_bank];
    end else if (l1_use_zero) begin
      source_valid = '0;
      source_match = '0;
    end else begin
      source_valid = set_valid(l1_image_data);
      source_match = set_match(l1_image_data, l1_tag);
    end
  end

  assign same_claim = claim_l1_valid && claim_l1_image == l1_image;

  always_comb begin
    cleared = '0;
    if (same_claim && claim_hit && !claim_marked) begin
      cleared[claim_l1_way] = 1'b1;
    end
    way_valid = source_valid & ~cleared;
    way_match = source_match & ~cleared;
    hit = |way_match;
    hit_way = '0;
    room = !(&way_valid);
    room_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (way_match[w]) begin
        hit_way = 2'(w);
      end
      if (!way_valid[w]) begin
        room_way = 2'(w);
      end
    end
  end

  // L2 REGISTERS
  logic         l2_request;
  logic         l2_probe;
  logic         l2_reissue;
  logic         l2_hit;
  logic         l2_room;
  logic [31:0]  l2_tag;
  logic [1:0]   l2_way;
  logic [255:0] l2_set;

  always_ff @(posedge clk_lookup) begin
    if (rst_px) begin
      l2_valid <= 1'b0;
      l2_request <= 1'b0;
      l2_probe <= 1'b0;
      l2_reissue <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l2_request <= l1_request;
      l2_probe <= l1_probe;
      l2_reissue <= l1_reissue;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (l1_valid) begin
      l2_hit <= hit;
      l2_room <= room;
      l2_tag <= l1_tag;
      l2_image <= l1_image;
      l2_set <= same_claim ? claim_new_set : l1_set;
      if (l1_reissue || l1_sweep) begin
        l2_way <= l1_way;
      end else if (hit) begin
        l2_way <= hit_way;
      end else begin
        l2_way <= room_way;
      end
    end
  end

  // L2 RESULT TO THE CENTER
  logic [63:0] old_way;

  assign old_way = l2_set[64*l2_way +: 64];
  assign result_hit = l2_hit;
  assign result_room = l2_room;
  assign result_way = l2_way;
  assign result_valid = old_way[VALID_BIT];
  assign result_issued = old_way[VALID_BIT] && old_way[STATE_LSB +: 2] == STATE_ISSUED;
  assign result_last = old_way[COUNT_LSB +: 9] == 9'd1;
  assign result_tail = old_way[TAIL_LSB +: 9];
  assign result_tag = old_way[TAG_LSB +: 32];

  // L3: PATCH
  // The center makes the same decisions from the same registers for the waiter lists and remote
  // issue. Each way is updated from its own old value, so the bypass into L2 carries no way select.
  logic         do_alloc;
  logic         do_merge;
  logic         do_mark;
  logic [3:0]   way_selected;
  logic [3:0]   step_here;
  logic [3:0]   free_here;

  assign do_alloc = l2_request && !l2_hit && l2_room && slot_alloc_ok;
  assign do_merge = l2_request && l2_hit && slot_merge_ok;
  assign do_mark = l2_probe && l2_hit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_selected[w] = l2_way == 2'(w);
      step_here[w] = l2_reissue && way_selected[w] && l2_set[64*w + VALID_BIT];
      free_here[w] = step_here[w] && l2_set[64*w + COUNT_LSB +: 9] == 9'd1;
    end
  end

  assign l3_changed = do_alloc || do_merge || do_mark || |step_here;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] way;
      way = l2_set[64*w +: 64];
      if (way_selected[w] && do_alloc) begin
        way = '0;
        way[TAG_LSB +: 32] = l2_tag;
        way[VALID_BIT] = 1'b1;
        way[STATE_LSB +: 2] = STATE_ISSUED;
        way[HEAD_LSB +: 9] = update_head;
        way[TAIL_LSB +: 9] = update_tail_alloc;
        way[COUNT_LSB +: 9] = 9'd1;
      end else if (way_selected[w] && do_merge) begin
        way[TAIL_LSB +: 9] = update_tail_merge;
        way[COUNT_LSB +: 9] = way[COUNT_LSB +: 9] + 9'd1;
      end else if (way_selected[w] && do_mark) begin
        way[MARK_BIT] = 1'b1;
      end else if (free_here[w]) begin
        way = '0;
      end else if (step_here[w]) begin
        way[STATE_LSB +: 2] = STATE_ISSUED;
        way[MARK_BIT] = 1'b0;
        way[HEAD_LSB +: 9] = update_head;
        way[COUNT_LSB +: 9] = way[COUNT_LSB +: 9] - 9'd1;
      end
      l3_set[64*w +: 64] = way;
    end
  end

endmodule
