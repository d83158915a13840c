// Physical descriptor entries of one slice: state, start epoch, retire epoch and their flags
//
// Every entry holds its state, a release-pending flag, the epoch it was allocated in with a flag
// that is set once that epoch has drained, and the epoch after which it is no longer visible with
// a retired flag. A drain is registered at the slice edge and copied into four registers, each
// driving a quarter of the entries, and in the next cycle every entry compares it: a retired entry
// whose retire epoch matches is freed, and an entry whose start epoch matches is settled. An entry
// released while its fetch is outstanding is only marked, and the fill frees it.
module srt_entry_table
  import srt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Drain broadcast
  input  logic                           drain_valid,
  input  logic [EPOCH_W-1:0]             drain_epoch,
  output logic                           compare_valid,
  output logic [EPOCH_W-1:0]             compare_epoch,
  output logic [EPOCH_W-1:0]             oldest_epoch,

  // Events from the bind pipeline
  input  logic                           alloc_valid,
  input  logic [ENTRY_W-1:0]             alloc_entry,
  input  logic [EPOCH_W-1:0]             alloc_epoch,
  input  logic                           retire_valid,
  input  logic [ENTRY_W-1:0]             retire_entry,
  input  logic [EPOCH_W-1:0]             retire_epoch,
  input  logic                           retire_now,

  // Events from the fill stage
  input  logic                           fill_valid,
  input  logic [ENTRY_W-1:0]             fill_entry,
  input  logic                           fill_error,

  output logic                           fill_dropped,
  output logic [N_ENTRIES-1:0]           release_mask,

  // Settled flags of the chain on the regfile output, and the state of a picked entry
  input  logic [CHAIN_DEPTH*ENTRY_W-1:0] chain_entries,
  output logic [CHAIN_DEPTH-1:0]         chain_settled,
  input  logic [ENTRY_W-1:0]             state_entry,
  output logic [1:0]                     entry_state
);

  localparam int DRAIN_COPIES = 4;
  localparam int COPY_SPAN = (N_ENTRIES + DRAIN_COPIES - 1) / DRAIN_COPIES;

  // Drain input register and fanout copies
  logic                    drain_in_valid_q;
  logic [EPOCH_W-1:0]      drain_in_epoch_q;
  logic [DRAIN_COPIES-1:0] copy_valid_q;
  logic [EPOCH_W-1:0]      copy_epoch_q [DRAIN_COPIES];
  logic [EPOCH_W-1:0]      oldest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_in_valid_q <= 1'b0;
      drain_in_epoch_q <= '0;
      copy_valid_q <= '0;
      oldest_q <= '0;
    end else begin
      drain_in_valid_q <= drain_valid;
      drain_in_epoch_q <= drain_epoch;
      copy_valid_q <= {DRAIN_COPIES{drain_in_valid_q}};
      if (copy_valid_q[0]) begin
        oldest_q <= copy_epoch_q[0] + EPOCH_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int copy = 0; copy < DRAIN_COPIES; copy++) begin
        copy_epoch_q[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < DRAIN_COPIES; copy++) begin
        copy_epoch_q[copy] <= drain_in_epoch_q;
      end
    end
  end

  // The oldest live epoch changes at the edge where the table takes the drain, so that it always
  // agrees with the settled flags read in the same cycle.
  assign compare_valid = copy_valid_q[0];
  assign compare_epoch = copy_epoch_q[0];
  assign oldest_epoch = oldest_q;

  // Entry fields
  logic [1:0]           state_q   [N_ENTRIES];
  logic [N_ENTRIES-1:0] pending_q;
  logic [N_ENTRIES-1:0] settled_q;
  logic [N_ENTRIES-1:0] retired_q;
  logic [EPOCH_W-1:0]   start_q   [N_ENTRIES];
  logic [EPOCH_W-1:0]   retire_q  [N_ENTRIES];

  logic [1:0]           state_d   [N_ENTRIES];
  logic [N_ENTRIES-1:0] pending_d;
  logic [N_ENTRIES-1:0] settled_d;
  logic [N_ENTRIES-1:0] retired_d;
  logic [N_ENTRIES-1:0] start_load;
  logic [N_ENTRIES-1:0] retire_load;

  // Per-entry next state
  logic               drain_here;
  logic [EPOCH_W-1:0] drain_here_epoch;
  logic               alloc_hit;
  logic               retire_hit;
  logic               fill_hit;
  logic               drain_release;
  logic               release_hit;
  logic               release_any;

  always_comb begin
    fill_dropped = 1'b0;
    for (int entry = 0; entry < N_ENTRIES; entry++) begin
      drain_here = copy_valid_q[entry / COPY_SPAN];
      drain_here_epoch = copy_epoch_q[entry / COPY_SPAN];

      alloc_hit = alloc_valid && (alloc_entry == ENTRY_W'(entry));
      retire_hit = retire_valid && (retire_entry == ENTRY_W'(entry));
      fill_hit = fill_valid && (fill_entry == ENTRY_W'(entry));
      drain_release = drain_here && retired_q[entry] && (state_q[entry] != ENTRY_FREE)
                      && (retire_q[entry] == drain_here_epoch);
      release_hit = drain_release || (retire_hit && retire_now);
      release_any = release_hit || pending_q[entry];

      state_d[entry] = state_q[entry];
      pending_d[entry] = pending_q[entry];
      settled_d[entry] = settled_q[entry]
                         || (drain_here && (state_q[entry] != ENTRY_FREE)
                             && (start_q[entry] == drain_here_epoch));
      retired_d[entry] = retired_q[entry];
      start_load[entry] = 1'b0;
      retire_load[entry] = 1'b0;
      release_mask[entry] = 1'b0;

      if (alloc_hit) begin
        state_d[entry] = ENTRY_FETCHING;
        pending_d[entry] = 1'b0;
        settled_d[entry] = 1'b0;
        retired_d[entry] = 1'b0;
        start_load[entry] = 1'b1;
      end else begin
        if (retire_hit && !retire_now) begin
          retired_d[entry] = 1'b1;
          retire_load[entry] = 1'b1;
        end

        if (fill_hit) begin
          if (release_any) begin
            fill_dropped = 1'b1;
            state_d[entry] = ENTRY_FREE;
            pending_d[entry] = 1'b0;
            retired_d[entry] = 1'b0;
            release_mask[entry] = 1'b1;
          end else if (fill_error) begin
            state_d[entry] = ENTRY_ERROR;
          end else begin
            state_d[entry] = ENTRY_FILLED;
          end
        end else if (release_hit) begin
          if (state_q[entry] == ENTRY_FETCHING) begin
            pending_d[entry] = 1'b1;
          end else begin
            state_d[entry] = ENTRY_FREE;
            pending_d[entry] = 1'b0;
            retired_d[entry] = 1'b0;
            release_mask[entry] = 1'b1;
          end
        end
      end
    end
  end

  // Control flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < N_ENTRIES; entry++) begin
        state_q[entry] <= ENTRY_FREE;
      end
      pending_q <= '0;
      settled_q <= '0;
      retired_q <= '0;
    end else begin
      for (int entry = 0; entry < N_ENTRIES; entry++) begin
        state_q[entry] <= state_d[entry];
      end
      pending_q <= pending_d;
      settled_q <= settled_d;
      retired_q <= retired_d;
    end
  end

  // Epoch fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < N_ENTRIES; entry++) begin
      if (start_load[entry]) begin
        start_q[entry] <= alloc_epoch;
      end
      if (retire_load[entry]) begin
        retire_q[entry] <= retire_epoch;
      end
    end
  end

  // Flag lookups. The chain regfile has one read port, so its output is the bind's chain or the
  // lookup's, never both, and one set of lookups serves the two pipelines.
  // An invalid version or an unbound slot can hold any entry number, also one past the
  // table, so the lookups read a table padded to the full index range.
  localparam int INDEX_RANGE = 2 ** ENTRY_W;

  logic [INDEX_RANGE-1:0] settled_padded;
  logic [1:0]             state_padded [INDEX_RANGE];

  assign settled_padded = INDEX_RANGE'(settled_q);

  always_comb begin
    for (int entry = 0; entry < INDEX_RANGE; entry++) begin
      state_padded[entry] = (entry < N_ENTRIES) ? state_q[entry] : ENTRY_FREE;
    end
  end

  always_comb begin
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      chain_settled[version] = settled_padded[chain_entries[ENTRY_W*version +: ENTRY_W]];
    end
  end

  assign entry_state = state_padded[state_entry];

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

  alloc_only_free : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    alloc_valid |-> (state_q[alloc_entry] == ENTRY_FREE));
  fill_only_fetching : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fill_valid |-> (state_q[fill_entry] == ENTRY_FETCHING));
`endif

endmodule
