// Bind pipeline of one slice: compares each lane word with its slot and builds the new chain
//
// A lane word passes B0 (lane FIFO), B1 (handle regfile read), B2 (compare), B3 (chain read and
// settled flags), B4 (chain build, allocation and retire) and B5 (regfile writes), one a cycle.
// A two-word queue sits between B3 and B4, and a mismatch leaves B2, claiming the chain read
// port, only while that queue has room, so a chain that was read is never dropped while B4 holds.
// Until its write lands, every mismatch ahead is seen by the B2 handle bypass, and a word leaving
// B4 hands its new chain to every later word of the same row that has already read its chain.
module srt_bind
  import srt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,

  // Lane words from the command unit
  input  logic                             bind_valid,
  input  logic                             bind_mask,
  input  logic                             bind_last,
  input  logic [EPOCH_W-1:0]               bind_epoch,
  input  logic [ROW_W-1:0]                 bind_row,
  input  logic [HANDLE_W-1:0]              bind_handle,
  output logic                             bind_credit,
  output logic                             bind_done_valid,
  output logic [EPOCH_W-1:0]               bind_done_epoch,

  // Allocation notices
  output logic                             alloc_valid,
  output logic [ROW_W-1:0]                 alloc_row,
  output logic [ENTRY_W-1:0]               alloc_entry,
  output logic [HANDLE_W-1:0]              alloc_handle,
  input  logic                             alloc_credit,

  // Handle regfile
  output logic                             handle_read_en,
  output logic [ROW_W-1:0]                 handle_read_row,
  input  logic [HANDLE_W-1:0]              handle_read_data,
  output logic                             handle_write_en,
  output logic [ROW_W-1:0]                 handle_write_row,
  output logic [HANDLE_W-1:0]              handle_write_data,

  // Chain regfile, whose read port the lookup's L1 also uses
  input  logic                             lookup_reading,
  output logic                             chain_read_en,
  output logic                             chain_claim,
  output logic [ROW_W-1:0]                 chain_read_row,
  input  logic [CHAIN_DEPTH*VERSION_W-1:0] chain_read_data,
  output logic                             chain_write_en,
  output logic [ROW_W-1:0]                 chain_write_row,
  output logic [CHAIN_DEPTH*VERSION_W-1:0] chain_write_data,

  // Entry table
  input  logic [CHAIN_DEPTH-1:0]           settle_flags,
  input  logic [EPOCH_W-1:0]               oldest_epoch,
  input  logic                             drain_now_valid,
  input  logic [EPOCH_W-1:0]               drain_now_epoch,
  output logic                             alloc_event,
  output logic [ENTRY_W-1:0]               alloc_event_entry,
  output logic [EPOCH_W-1:0]               alloc_event_epoch,
  output logic                             retire_event,
  output logic [ENTRY_W-1:0]               retire_event_entry,
  output logic [EPOCH_W-1:0]               retire_event_epoch,
  output logic                             retire_event_now,

  // Free list
  input  logic                             free_valid,
  input  logic [ENTRY_W-1:0]               free_entry,
  output logic                             free_take,

  // Slot flags and bound epochs
  input  logic                             refetch_set,
  input  logic [ROW_W-1:0]                 refetch_row,
  output logic [N_ROWS-1:0]                slot_valid,
  output logic [N_EPOCHS-1:0]              epoch_bound
);

  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_DEPTH = 2;
  localparam int AHEAD = 6;
  localparam logic [3:0] NOTICE_CREDITS = 4'd8;
  localparam logic [2:0] PORT_WAIT = 3'd4;

  typedef struct packed {
    logic                mask;
    logic                last;
    logic [EPOCH_W-1:0]  epoch;
    logic [ROW_W-1:0]    row;
    logic [HANDLE_W-1:0] handle;
  } bind_word_t;

  typedef struct packed {
    logic               valid;
    logic [EPOCH_W-1:0] start;
    logic [ENTRY_W-1:0] entry;
  } version_t;

  typedef version_t [CHAIN_DEPTH-1:0] chain_t;

  typedef struct packed {
    bind_word_t word;
    logic       mismatch;
    chain_t     chain;
  } queued_t;

  // Each version carries a flag that the epoch before its start has drained, so the version after
  // it in the chain is dead. The newest version also carries its settled flag, which tells a
  // rebind in the same draw from one exactly 16 epochs later. Both flags only go from 0 to 1, so
  // every stage that keeps a chain ORs in each drain as it arrives.
  typedef struct packed {
    logic                   newest_settled;
    logic [CHAIN_DEPTH-1:0] before_drained;
  } chain_flags_t;

  function automatic chain_flags_t refresh_flags(
    input chain_t             chain,
    input chain_flags_t       flags,
    input logic               arrived_valid,
    input logic [EPOCH_W-1:0] arrived_epoch
  );
    logic [EPOCH_W-1:0] before_start;
    refresh_flags.newest_settled = flags.newest_settled
                                   || (arrived_valid && (arrived_epoch == chain[0].start));
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      before_start = chain[version].start - EPOCH_W'(1);
      refresh_flags.before_drained[version] = flags.before_drained[version]
                                              || (arrived_valid && (arrived_epoch == before_start));
    end
  endfunction

  function automatic chain_t unpack_chain(input logic [CHAIN_DEPTH*VERSION_W-1:0] bits);
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      unpack_chain[version].valid = bits[VERSION_W*version + 15];
      unpack_chain[version].start = bits[VERSION_W*version + 11 +: EPOCH_W];
      unpack_chain[version].entry = bits[VERSION_W*version + 3 +: ENTRY_W];
    end
  endfunction

  function automatic logic [CHAIN_DEPTH*VERSION_W-1:0] pack_chain(input chain_t chain);
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      pack_chain[VERSION_W*version +: VERSION_W] = {chain[version].valid, chain[version].start,
                                                     chain[version].entry, 3'b000};
    end
  endfunction

  // Stage registers ahead of B2, declared here for the bypass
  logic                   b3_valid_q;
  bind_word_t             b3_word_q;
  logic                   b3_mismatch_q;
  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  queued_t                queue_q [QUEUE_DEPTH];
  chain_flags_t           queue_flags_q [QUEUE_DEPTH];
  logic                   b4_valid_q;
  queued_t                b4_q;
  chain_flags_t           b4_flags_q;
  logic                   b5_valid_q;
  logic                   b5_write_q;
  logic                   b5_last_q;
  logic [EPOCH_W-1:0]     b5_epoch_q;
  logic [ROW_W-1:0]       b5_row_q;
  logic [HANDLE_W-1:0]    b5_handle_q;
  chain_t                 b5_chain_q;
  chain_flags_t           b5_flags_q;
  logic                   b6_write_q;
  logic                   b6_done_q;
  logic [ROW_W-1:0]       b6_row_q;
  logic [HANDLE_W-1:0]    b6_handle_q;
  logic [EPOCH_W-1:0]     b6_epoch_q;
  chain_t                 b6_chain_q;
  chain_flags_t           b6_flags_q;
  logic [N_ROWS-1:0]      slot_valid_q;
  logic [N_ROWS-1:0]      refetch_q;
  logic                   b4_depart;

  // Input register
  logic       in_valid_q;
  bind_word_t in_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= bind_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= '{mask: bind_mask, last: bind_last, epoch: bind_epoch, row: bind_row, handle: bind_handle};
  end

  // B0 lane FIFO
  logic [2:0] fifo_write_ptr_q;
  logic [2:0] fifo_read_ptr_q;
  logic [3:0] fifo_count_q;
  bind_word_t fifo_words [FIFO_DEPTH];
  logic       fifo_pop;
  logic       b1_ready;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic       load;
    logic       slot_clk;
    bind_word_t word_q;

    assign load = in_valid_q && (fifo_write_ptr_q == 3'(slot));

    srt_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= in_word_q;
    end

    assign fifo_words[slot] = word_q;
  end

  assign fifo_pop = (fifo_count_q != 4'd0) && b1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr_q <= '0;
      fifo_read_ptr_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (in_valid_q) begin
        fifo_write_ptr_q <= fifo_write_ptr_q + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr_q <= fifo_read_ptr_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + 4'(in_valid_q) - 4'(fifo_pop);
    end
  end

  // B1 handle read
  logic       b1_valid_q;
  bind_word_t b1_word_q;
  logic       b1_clk;
  logic       b1_move;
  logic       b2_ready;

  srt_clock_gate u_b1_gate (
    .clk        (clk),
    .enable     (fifo_pop),
    .test_enable(scan_mode),
    .gated_clk  (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_word_q <= fifo_words[fifo_read_ptr_q];
  end

  assign b1_ready = !b1_valid_q || b2_ready;
  assign b1_move = b1_valid_q && b2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid_q <= 1'b0;
    end else if (b1_ready) begin
      b1_valid_q <= fifo_pop;
    end
  end

  // The handle regfile is read every cycle a word waits in B1, so the word always compares
  // against the read at the edge on which it moves to B2.
  assign handle_read_en = b1_valid_q;
  assign handle_read_row = b1_word_q.row;

  // B2 handle compare
  logic                b2_valid_q;
  bind_word_t          b2_word_q;
  logic                b2_row_valid_q;
  logic                b2_row_refetch_q;
  logic                b2_first_q;
  logic                b2_mismatch_q;
  logic [2:0]          b2_wait_q;
  logic                b2_clk;
  logic [AHEAD-1:0]    ahead_hit;
  logic [HANDLE_W-1:0] ahead_handle [AHEAD];
  logic [AHEAD-1:0]    ahead_differs;
  logic                bypass_hit;
  logic                regfile_mismatch;
  logic                bypass_mismatch;
  logic                first_mismatch;
  logic                b2_mismatch;
  logic                queue_room;
  logic                port_waited;
  logic                b2_move;

  srt_clock_gate u_b2_gate (
    .clk        (clk),
    .enable     (b1_move),
    .test_enable(scan_mode),
    .gated_clk  (b2_clk)
  );

  // The slot flags are taken with the word. A write landing on the same edge is still in B6 and
  // seen by the bypass, and a refetch flag set on that edge may be missed, which the
  // specification leaves free.
  always_ff @(posedge b2_clk) begin
    b2_word_q <= b1_word_q;
    b2_row_valid_q <= slot_valid_q[b1_word_q.row];
    b2_row_refetch_q <= refetch_q[b1_word_q.row];
  end

  // Mismatches still ahead of their regfile write, youngest first. B6 holds the word whose
  // write landed on the edge of our read, which the regfile does not return.
  always_comb begin
    ahead_hit[0] = b3_valid_q && b3_mismatch_q && (b3_word_q.row == b2_word_q.row);
    ahead_handle[0] = b3_word_q.handle;
    ahead_hit[1] = queue_valid_q[1] && queue_q[1].mismatch && (queue_q[1].word.row == b2_word_q.row);
    ahead_handle[1] = queue_q[1].word.handle;
    ahead_hit[2] = queue_valid_q[0] && queue_q[0].mismatch && (queue_q[0].word.row == b2_word_q.row);
    ahead_handle[2] = queue_q[0].word.handle;
    ahead_hit[3] = b4_valid_q && b4_q.mismatch && (b4_q.word.row == b2_word_q.row);
    ahead_handle[3] = b4_q.word.handle;
    ahead_hit[4] = b5_write_q && (b5_row_q == b2_word_q.row);
    ahead_handle[4] = b5_handle_q;
    ahead_hit[5] = b6_write_q && (b6_row_q == b2_word_q.row);
    ahead_handle[5] = b6_handle_q;

    for (int position = 0; position < AHEAD; position++) begin
      ahead_differs[position] = (ahead_handle[position] != b2_word_q.handle);
    end

    bypass_hit = 1'b0;
    bypass_mismatch = 1'b0;
    for (int position = AHEAD - 1; position >= 0; position--) begin
      if (ahead_hit[position]) begin
        bypass_hit = 1'b1;
        bypass_mismatch = ahead_differs[position];
      end
    end
  end

  // Compare straight off the regfile output in the first B2 cycle, then keep the result
  assign regfile_mismatch = !b2_row_valid_q || b2_row_refetch_q || (handle_read_data != b2_word_q.handle);
  assign first_mismatch = b2_word_q.mask && (bypass_hit ? bypass_mismatch : regfile_mismatch);
  assign b2_mismatch = b2_first_q ? first_mismatch : b2_mismatch_q;

  // A mismatch moves on when the queue can take it and the port is free, or has been waited for
  assign queue_room = !queue_valid_q[1] && !(queue_valid_q[0] && b3_valid_q);
  assign port_waited = (b2_wait_q == PORT_WAIT);
  assign b2_move = b2_valid_q && queue_room && (!b2_mismatch || !lookup_reading || port_waited);
  assign b2_ready = !b2_valid_q || b2_move;

  assign chain_read_en = b2_valid_q;
  assign chain_claim = b2_valid_q && port_waited && queue_room;
  assign chain_read_row = b2_word_q.row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid_q <= 1'b0;
      b2_first_q <= 1'b0;
      b2_mismatch_q <= 1'b0;
      b2_wait_q <= '0;
    end else begin
      if (b2_ready) begin
        b2_valid_q <= b1_move;
      end
      b2_first_q <= b1_move;
      b2_mismatch_q <= b2_mismatch;
      if (b1_move || !b2_valid_q) begin
        b2_wait_q <= '0;
      end else if (b2_mismatch && queue_room && lookup_reading && !port_waited) begin
        b2_wait_q <= b2_wait_q + 3'd1;
      end
    end
  end

  // B3 chain read and settled flags
  logic                   b3_clk;
  chain_t                 regfile_chain;
  chain_flags_t           regfile_flags;
  chain_flags_t           b5_flags_now;
  chain_flags_t           b6_flags_now;
  logic                   forward_b5;
  logic                   forward_b6;
  chain_t                 b3_chain;
  chain_flags_t           b3_flags;
  logic [EPOCH_W-1:0]     regfile_before_start;
  logic                   b3_row_valid_q;

  srt_clock_gate u_b3_gate (
    .clk        (clk),
    .enable     (b2_move),
    .test_enable(scan_mode),
    .gated_clk  (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_word_q <= b2_word_q;
    b3_mismatch_q <= b2_mismatch;
    b3_row_valid_q <= slot_valid_q[b2_word_q.row];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid_q <= 1'b0;
    end else begin
      b3_valid_q <= b2_move;
    end
  end

  assign b5_flags_now = refresh_flags(b5_chain_q, b5_flags_q, drain_now_valid, drain_now_epoch);
  assign b6_flags_now = refresh_flags(b6_chain_q, b6_flags_q, drain_now_valid, drain_now_epoch);

  // An unwritten slot reads as an empty chain
  always_comb begin
    regfile_chain = unpack_chain(chain_read_data);
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      regfile_chain[version].valid = regfile_chain[version].valid && b3_row_valid_q;
      regfile_before_start = regfile_chain[version].start - EPOCH_W'(1);
      regfile_flags.before_drained[version] = settle_flags[version]
                                              || (regfile_chain[version].start == oldest_epoch)
                                              || (drain_now_valid
                                                  && (drain_now_epoch == regfile_before_start));
    end
    regfile_flags.newest_settled = settle_flags[0]
                                   || (drain_now_valid && (drain_now_epoch == regfile_chain[0].start));
  end

  // Writes of B5 and B6 had not landed when this chain was read
  assign forward_b5 = b5_write_q && (b5_row_q == b3_word_q.row);
  assign forward_b6 = b6_write_q && (b6_row_q == b3_word_q.row);

  always_comb begin
    if (forward_b5) begin
      b3_chain = b5_chain_q;
      b3_flags = b5_flags_now;
    end else if (forward_b6) begin
      b3_chain = b6_chain_q;
      b3_flags = b6_flags_now;
    end else begin
      b3_chain = regfile_chain;
      b3_flags = regfile_flags;
    end
  end

  // B4 results that the queue needs
  chain_t                 new_chain;
  chain_flags_t           new_flags;
  chain_flags_t           b4_flags_now;
  logic                   b4_write;

  assign b4_flags_now = refresh_flags(b4_q.chain, b4_flags_q, drain_now_valid, drain_now_epoch);
  assign b4_write = b4_depart && b4_q.mismatch;

  // Queue between B3 and B4. The word leaving B4 hands its chain to later words of its row
  queued_t                b3_entry;
  chain_flags_t           b3_entry_flags;
  queued_t                queue_now [QUEUE_DEPTH];
  chain_flags_t           queue_flags_now [QUEUE_DEPTH];
  queued_t                queue_d [QUEUE_DEPTH];
  chain_flags_t           queue_flags_d [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_d;
  logic                   b4_accept;
  logic                   b4_load;
  logic                   queue_pop;
  logic                   queue_push;
  logic                   queue_load;
  queued_t                b4_next;
  chain_flags_t           b4_next_flags;

  always_comb begin
    b3_entry = '{word: b3_word_q, mismatch: b3_mismatch_q, chain: b3_chain};
    b3_entry_flags = b3_flags;
    if (b4_write && b3_mismatch_q && (b3_word_q.row == b4_q.word.row)) begin
      b3_entry.chain = new_chain;
      b3_entry_flags = new_flags;
    end

    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_now[slot] = queue_q[slot];
      queue_flags_now[slot] = refresh_flags(queue_q[slot].chain, queue_flags_q[slot],
                                            drain_now_valid, drain_now_epoch);
      if (b4_write && queue_q[slot].mismatch && (queue_q[slot].word.row == b4_q.word.row)) begin
        queue_now[slot].chain = new_chain;
        queue_flags_now[slot] = new_flags;
      end
    end
  end

  assign b4_accept = !b4_valid_q || b4_depart;
  assign b4_load = b4_accept && (queue_valid_q[0] || b3_valid_q);
  assign queue_pop = b4_accept && queue_valid_q[0];
  assign queue_push = b3_valid_q && (queue_valid_q[0] || !b4_accept);
  assign queue_load = queue_pop || queue_push || b4_write;
  assign b4_next = queue_valid_q[0] ? queue_now[0] : b3_entry;
  assign b4_next_flags = queue_valid_q[0] ? queue_flags_now[0] : b3_entry_flags;

  always_comb begin
    queue_valid_d[0] = queue_pop ? queue_valid_q[1] : queue_valid_q[0];
    queue_d[0] = queue_pop ? queue_now[1] : queue_now[0];
    queue_flags_d[0] = queue_pop ? queue_flags_now[1] : queue_flags_now[0];
    queue_valid_d[1] = queue_pop ? 1'b0 : queue_valid_q[1];
    queue_d[1] = queue_now[1];
    queue_flags_d[1] = queue_flags_now[1];
    if (queue_push) begin
      if (!queue_valid_d[0]) begin
        queue_valid_d[0] = 1'b1;
        queue_d[0] = b3_entry;
        queue_flags_d[0] = b3_entry_flags;
      end else begin
        queue_valid_d[1] = 1'b1;
        queue_d[1] = b3_entry;
        queue_flags_d[1] = b3_entry_flags;
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic    slot_clk;
    queued_t entry_q;

    srt_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_load),
      .test_enable(scan_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= queue_d[slot];
    end

    assign queue_q[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_flags_q[slot] <= queue_flags_d[slot];
    end
  end

  // B4 registers
  logic b4_clk;

  srt_clock_gate u_b4_gate (
    .clk        (clk),
    .enable     (b4_load),
    .test_enable(scan_mode),
    .gated_clk  (b4_clk)
  );

  always_ff @(posedge b4_clk) begin
    b4_q <= b4_next;
  end

  always_ff @(posedge clk) begin
    b4_flags_q <= b4_load ? b4_next_flags : b4_flags_now;
  end

  // B4 chain build
  logic [EPOCH_W-1:0]     b4_epoch;
  logic [EPOCH_W-1:0]     previous_epoch;
  logic                   previous_drained;
  logic                   same_draw;
  version_t               older [CHAIN_DEPTH-1];
  logic [CHAIN_DEPTH-2:0] older_flags;
  logic [CHAIN_DEPTH-2:0] keep;
  logic                   kept;
  logic                   chain_full;
  logic [3:0]             credit_q;
  logic                   b4_hold;

  always_comb begin
    b4_epoch = b4_q.word.epoch;
    previous_epoch = b4_epoch - EPOCH_W'(1);
    previous_drained = (b4_epoch == oldest_epoch) || (drain_now_valid && (drain_now_epoch == previous_epoch));

    // A rebind within the same draw replaces the newest version in place
    same_draw = b4_q.chain[0].valid && (b4_q.chain[0].start == b4_epoch) && !b4_flags_now.newest_settled;
    for (int position = 0; position < CHAIN_DEPTH - 1; position++) begin
      older[position] = same_draw ? b4_q.chain[position + 1] : b4_q.chain[position];
      older_flags[position] = same_draw ? b4_flags_now.before_drained[position + 1]
                                        : b4_flags_now.before_drained[position];
    end

    // Versions behind the first dead one are dead too
    kept = older[0].valid && !previous_drained;
    keep[0] = kept;
    for (int position = 1; position < CHAIN_DEPTH - 1; position++) begin
      kept = kept && older[position].valid && !older_flags[position - 1];
      keep[position] = kept;
    end
    chain_full = !same_draw && keep[CHAIN_DEPTH - 2] && b4_q.chain[CHAIN_DEPTH - 1].valid
                 && !b4_flags_now.before_drained[CHAIN_DEPTH - 2];

    new_chain[0] = '{valid: 1'b1, start: b4_epoch, entry: free_entry};
    new_flags.newest_settled = 1'b0;
    new_flags.before_drained[0] = previous_drained;
    for (int position = 0; position < CHAIN_DEPTH - 1; position++) begin
      new_chain[position + 1] = keep[position] ? older[position] : '0;
      new_flags.before_drained[position + 1] = older_flags[position];
    end
  end

  assign b4_hold = b4_valid_q && b4_q.mismatch && (chain_full || !free_valid || (credit_q == 4'd0));
  assign b4_depart = b4_valid_q && !b4_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid_q <= 1'b0;
    end else begin
      b4_valid_q <= b4_load || b4_hold;
    end
  end

  // Allocation and retire of the old newest version
  assign free_take = b4_write;
  assign alloc_event = b4_write;
  assign alloc_event_entry = free_entry;
  assign alloc_event_epoch = b4_epoch;
  assign retire_event = b4_write && b4_q.chain[0].valid;
  assign retire_event_entry = b4_q.chain[0].entry;
  assign retire_event_epoch = previous_epoch;
  assign retire_event_now = same_draw || previous_drained;

  // Notice credits
  logic alloc_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit_q <= 1'b0;
      credit_q <= NOTICE_CREDITS;
    end else begin
      alloc_credit_q <= alloc_credit;
      credit_q <= credit_q - 4'(b4_write) + 4'(alloc_credit_q);
    end
  end

  // B5 regfile writes
  logic b5_clk;

  srt_clock_gate u_b5_gate (
    .clk        (clk),
    .enable     (b4_depart),
    .test_enable(scan_mode),
    .gated_clk  (b5_clk)
  );

  always_ff @(posedge b5_clk) begin
    b5_last_q <= b4_q.word.last;
    b5_epoch_q <= b4_q.word.epoch;
    b5_row_q <= b4_q.word.row;
    b5_handle_q <= b4_q.word.handle;
    b5_chain_q <= new_chain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b5_valid_q <= 1'b0;
      b5_write_q <= 1'b0;
    end else begin
      b5_valid_q <= b4_depart;
      b5_write_q <= b4_write;
    end
  end

  always_ff @(posedge clk) begin
    b5_flags_q <= b4_depart ? new_flags : b5_flags_now;
  end

  assign handle_write_en = b5_write_q;
  assign handle_write_row = b5_row_q;
  assign handle_write_data = b5_handle_q;
  assign chain_write_en = b5_write_q;
  assign chain_write_row = b5_row_q;
  assign chain_write_data = pack_chain(b5_chain_q);

  // B6 landed write and outputs
  logic b6_clk;

  srt_clock_gate u_b6_gate (
    .clk        (clk),
    .enable     (b5_valid_q),
    .test_enable(scan_mode),
    .gated_clk  (b6_clk)
  );

  always_ff @(posedge b6_clk) begin
    b6_row_q <= b5_row_q;
    b6_handle_q <= b5_handle_q;
    b6_epoch_q <= b5_epoch_q;
    b6_chain_q <= b5_chain_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b6_write_q <= 1'b0;
      b6_done_q <= 1'b0;
    end else begin
      b6_write_q <= b5_write_q;
      b6_done_q <= b5_valid_q && b5_last_q;
    end
  end

  always_ff @(posedge clk) begin
    b6_flags_q <= b5_valid_q ? b5_flags_now : b6_flags_now;
  end

  assign alloc_valid = b6_write_q;
  assign alloc_row = b6_row_q;
  assign alloc_entry = b6_chain_q[0].entry;
  assign alloc_handle = b6_handle_q;
  assign bind_done_valid = b6_done_q;
  assign bind_done_epoch = b6_epoch_q;

  // Slot valid and refetch flags. A rebind clears the refetch flag even if an error fill for the
  // slot's older entry sets it in the same cycle, because the new entry is fetched anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      refetch_q <= '0;
    end else begin
      for (int row = 0; row < N_ROWS; row++) begin
        if (b5_write_q && (b5_row_q == ROW_W'(row))) begin
          slot_valid_q[row] <= 1'b1;
          refetch_q[row] <= 1'b0;
        end else if (refetch_set && (refetch_row == ROW_W'(row))) begin
          refetch_q[row] <= 1'b1;
        end
      end
    end
  end

  assign slot_valid = slot_valid_q;

  // Epochs whose draw this slice has written, until they drain
  logic [N_EPOCHS-1:0] bound_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_q <= '0;
    end else begin
      for (int epoch = 0; epoch < N_EPOCHS; epoch++) begin
        if (b5_valid_q && b5_last_q && (b5_epoch_q == EPOCH_W'(epoch))) begin
          bound_q[epoch] <= 1'b1;
        end else if (drain_now_valid && (drain_now_epoch == EPOCH_W'(epoch))) begin
          bound_q[epoch] <= 1'b0;
        end
      end
    end
  end

  assign epoch_bound = bound_q;

  // Lane credit
  logic bind_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_credit_q <= 1'b0;
    end else begin
      bind_credit_q <= fifo_pop;
    end
  end

  assign bind_credit = bind_credit_q;

`ifndef SYNTHESIS
  // A random start state runs for a few cycles before the reset arrives,
  // and the unit's reset register can pulse low in them while the ring and
  // the top still carry garbage. The checks wait for a reset held for the
  // specification's four cycles.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles >= 3 && rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  no_fifo_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(in_valid_q && (fifo_count_q == 4'(FIFO_DEPTH)) && !fifo_pop));
  no_queue_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(queue_push && queue_valid_q[1] && !queue_pop));
`endif

endmodule
