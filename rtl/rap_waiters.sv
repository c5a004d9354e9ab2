// Waiter lists: two waiter SRAMs, their write buffer, the walk read and the free-slot bitmaps.
module rap_waiters (
  input  logic                clk_fanout,
  input  logic                rst_px,

  // APPEND FROM L3
  input  logic                append_valid,
  input  logic [8:0]          append_slot,
  input  logic [16:0]         append_data,         // {next, tracker slot, port}

  // FREE SLOTS FOR L3
  output logic [1:0][1:0][8:0] supply_slot,        // [SRAM][queue position]
  output logic [1:0][1:0]     supply_count,
  input  logic [1:0][1:0]     supply_take,         // slots taken from each queue at this edge

  // FREED SLOTS
  input  logic                free_claim_valid,    // reserved slot of an unmarked claim
  input  logic [8:0]          free_claim_slot,
  input  logic                free_step_valid,     // reserved slot of a way freed by a second step
  input  logic [8:0]          free_step_slot,

  // WALK
  input  logic                read_valid,
  input  logic [8:0]          read_slot,
  output logic [16:0]         read_data,           // in the cycle after read_valid
  output logic                walk_yield,

  output logic                waiters_busy
);

  localparam int BUFFER_DEPTH = 4;

  // WRITE BUFFER
  logic [BUFFER_DEPTH-1:0]        buffer_valid;
  logic [BUFFER_DEPTH-1:0][8:0]   buffer_slot;
  logic [BUFFER_DEPTH-1:0][16:0]  buffer_data;
  logic [BUFFER_DEPTH-1:0]        buffer_insert;
  logic [BUFFER_DEPTH-1:0]        buffer_drain;
  logic [BUFFER_DEPTH-1:0]        buffer_bypass;
  logic [2:0]                     buffer_used;

  always_comb begin
    buffer_used = '0;
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      buffer_used = buffer_used + {2'd0, buffer_valid[j]};
    end
  end

  always_comb begin
    buffer_insert = '0;
    for (int j = BUFFER_DEPTH - 1; j >= 0; j--) begin
      if (!buffer_valid[j]) begin
        buffer_insert = '0;
        buffer_insert[j] = append_valid;
      end
    end
  end

  // WALK READ AND BYPASS
  // A read always enables its SRAM, so no drain goes there in that cycle. When the slot is still in
  // the write buffer, its data is taken from there and the entry is dropped, since the slot is free.
  logic [1:0]  sram_read;
  logic        bypass_hit;
  logic [16:0] bypass_data_next;

  always_comb begin
    sram_read[0] = read_valid && !read_slot[8];
    sram_read[1] = read_valid && read_slot[8];
    bypass_hit = 1'b0;
    bypass_data_next = '0;
    buffer_bypass = '0;
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      if (read_valid && buffer_valid[j] && buffer_slot[j] == read_slot) begin
        bypass_hit = 1'b1;
        bypass_data_next = buffer_data[j];
        buffer_bypass[j] = 1'b1;
      end
    end
  end

  // DRAIN
  logic [1:0]       drain_found;
  logic [1:0][1:0]  drain_entry;
  logic [1:0]       sram_drain;

  always_comb begin
    drain_found = '0;
    drain_entry = '0;
    for (int k = 0; k < 2; k++) begin
      for (int j = BUFFER_DEPTH - 1; j >= 0; j--) begin
        if (buffer_valid[j] && buffer_slot[j][8] == k[0]) begin
          drain_found[k] = 1'b1;
          drain_entry[k] = 2'(j);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sram_drain[k] = drain_found[k] && !sram_read[k];
    end
    buffer_drain = '0;
    for (int k = 0; k < 2; k++) begin
      if (sram_drain[k]) begin
        buffer_drain[drain_entry[k]] = 1'b1;
      end
    end
  end

  // At most three entries are held at the start of a cycle, so an append always finds a free entry.
  // With three held, a write drains in any case when they cover both SRAMs, because the walk reads
  // only one. Otherwise the walk skips a cycle so that their SRAM takes one.
  assign walk_yield = buffer_used >= 3'd3 && !(drain_found[0] && drain_found[1]);

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_drain & ~buffer_bypass) | buffer_insert;
    end
  end

  always_ff @(posedge clk_fanout) begin
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      if (buffer_insert[j]) begin
        buffer_slot[j] <= append_slot;
        buffer_data[j] <= append_data;
      end
    end
  end

  // SRAMS
  logic [1:0][31:0] sram_read_data;

  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic [7:0]  address;
    logic [31:0] write_data;

    assign address = sram_read[k] ? read_slot[7:0] : buffer_slot[drain_entry[k]][7:0];
    assign write_data = {15'd0, buffer_data[drain_entry[k]]};

    rap_sram_256x32 u_sram (
      .clk        (clk_fanout),
      .enable     (sram_read[k] || sram_drain[k]),
      .write      (!sram_read[k]),
      .address    (address),
      .write_data (write_data),
      .read_data  (sram_read_data[k])
    );
  end

  // READ DATA
  logic        read_pending;
  logic        read_sram;
  logic        read_bypass;
  logic [16:0] read_bypass_data;
  logic [8:0]  read_freed;

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (read_valid) begin
      read_freed <= read_slot;
      read_sram <= read_slot[8];
      read_bypass <= bypass_hit;
      read_bypass_data <= bypass_data_next;
    end
  end

  assign read_data = read_bypass ? read_bypass_data : sram_read_data[read_sram][16:0];

  // FREE BITMAPS AND SLOT QUEUES
  // Each SRAM keeps a bitmap of its free slots and a two-slot queue in front of it, refilled with the
  // lowest free slot once a cycle, so L3 always finds one slot of each SRAM while neither is full.
  logic [1:0][255:0] free_map;
  logic [1:0][255:0] free_set;
  logic [1:0][255:0] free_clear;
  logic [1:0]        find_any;
  logic [1:0][7:0]   find_index;
  logic [1:0]        refill;
  logic [1:0][1:0]   count_after;

  // A slot that the walk reads is freed at the next edge, from the registered slot
  always_comb begin
    free_set = '0;
    if (read_pending) begin
      free_set[read_freed[8]][read_freed[7:0]] = 1'b1;
    end
    if (free_claim_valid) begin
      free_set[free_claim_slot[8]][free_claim_slot[7:0]] = 1'b1;
    end
    if (free_step_valid) begin
      free_set[free_step_slot[8]][free_step_slot[7:0]] = 1'b1;
    end
  end

  // The lowest free slot is found as a one-hot vector, the first non-empty group of 16 and the first
  // bit within it, so that clearing it needs no decode of its index.
  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] || bits[i-1];
    end
    first_of_16 = bits & ~below;
  endfunction

  logic [1:0][15:0]  group_any;
  logic [1:0][15:0]  group_first;
  logic [1:0][255:0] find_onehot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < 16; g++) begin
        group_any[k][g] = |free_map[k][16*g +: 16];
      end
      group_first[k] = first_of_16(group_any[k]);
      find_any[k] = |group_any[k];
      find_index[k] = '0;
      for (int g = 0; g < 16; g++) begin
        find_onehot[k][16*g +: 16] = first_of_16(free_map[k][16*g +: 16]) & {16{group_first[k][g]}};
      end
      for (int i = 0; i < 256; i++) begin
        if (find_onehot[k][i]) begin
          find_index[k] = find_index[k] | 8'(i);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      count_after[k] = supply_count[k] - supply_take[k];
      refill[k] = find_any[k] && count_after[k] != 2'd2;
      free_clear[k] = refill[k] ? find_onehot[k] : 256'd0;
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~free_clear) | free_set;
    end
  end

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      supply_count <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        supply_count[k] <= count_after[k] + {1'b0, refill[k]};
      end
    end
  end

  always_ff @(posedge clk_fanout) begin
    for (int k = 0; k < 2; k++) begin
      if (supply_take[k] == 2'd1) begin
        supply_slot[k][0] <= supply_slot[k][1];
      end
      if (refill[k]) begin
        supply_slot[k][count_after[k][0]] <= {k[0], find_index[k]};
      end
    end
  end

  // ACTIVITY
  // Appends, supply takes and frees come from the lookup with its L2 or claim stage valid, which the
  // pipeline adds to the fan-out's activity, so they are left out here. A refill needs a supply queue
  // below two or a take. Both keep the path to the clock gate's enable short.
  always_comb begin
    waiters_busy = |buffer_valid || read_valid || read_pending;
    waiters_busy = waiters_busy || supply_count[0] != 2'd2 || supply_count[1] != 2'd2;
  end

  // CHECKS
  // Checks start once the reset has been seen, because registers start at random values. The flag
  // is two-state, so it starts at 0, and only checks read it, so synthesis keeps no register for it.
  bit reset_seen;

  always_ff @(posedge clk_fanout) begin
    if (rst_px) begin
      reset_seen <= 1'b1;
    end
  end

  buffer_room: assert property (@(posedge clk_fanout) disable iff (rst_px || !reset_seen) !(&buffer_valid));

endmodule
