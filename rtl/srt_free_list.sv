// Free descriptor entries of one slice, handed out one a cycle
//
// The free entries are a bit vector of flops. A find-first over four groups of a quarter each is
// registered, and a second stage picks one of the groups and moves that entry into a four-entry
// queue, from which the bind pipeline takes one entry a cycle. The group picked in one cycle is
// skipped in the next, because its registered find-first still points at the entry just taken.
module srt_free_list
  import srt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic [N_ENTRIES-1:0] release_mask,

  output logic                 head_valid,
  output logic [ENTRY_W-1:0]   head_entry,
  input  logic                 head_take
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = (N_ENTRIES + GROUPS - 1) / GROUPS;
  localparam int INDEX_W = ENTRY_W - 2;
  localparam int QUEUE_DEPTH = 4;

  // Free vector
  logic [N_ENTRIES-1:0] free_q;
  logic [N_ENTRIES-1:0] taken_mask;

  // Group find-first
  localparam int SPAN = 1 << INDEX_W;

  logic [GROUPS-1:0]  group_any_d;
  logic [INDEX_W-1:0] group_index_d [GROUPS];
  logic [GROUPS-1:0]  group_any_q;
  logic [INDEX_W-1:0] group_index_q [GROUPS];

  // Lowest set bit in two levels: the first set bit of each octet, then the first octet that
  // has one, so the depth grows with the log of the group and not with its size
  localparam int OCTETS = SPAN / 8;

  function automatic logic [INDEX_W:0] first_free(input logic [SPAN-1:0] bits);
    logic [OCTETS-1:0]  octet_any;
    logic [OCTETS-1:0]  octet_first;
    logic [2:0]         octet_index [OCTETS];
    logic [INDEX_W-1:0] index;
    for (int octet = 0; octet < OCTETS; octet++) begin
      octet_any[octet] = |bits[8 * octet +: 8];
      octet_index[octet] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (bits[8 * octet + bit_index]) begin
          octet_index[octet] = 3'(bit_index);
        end
      end
    end
    for (int octet = 0; octet < OCTETS; octet++) begin
      octet_first[octet] = octet_any[octet] & ~|(octet_any & OCTETS'((1 << octet) - 1));
    end
    index = '0;
    for (int octet = 0; octet < OCTETS; octet++) begin
      index = index | ({INDEX_W{octet_first[octet]}} & {(INDEX_W - 3)'(octet), octet_index[octet]});
    end
    first_free = {|octet_any, index};
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [SPAN-1:0] members;

    always_comb begin
      members = '0;
      for (int bit_index = 0; bit_index < GROUP_SIZE; bit_index++) begin
        if (group * GROUP_SIZE + bit_index < N_ENTRIES) begin
          members[bit_index] = free_q[group * GROUP_SIZE + bit_index];
        end
      end
    end

    assign {group_any_d[group], group_index_d[group]} = first_free(members);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_index_q[group] <= group_index_d[group];
    end
  end

  // Group pick
  logic [2:0]         queue_count_q;
  logic [1:0]         last_group_q;
  logic               last_pick_q;
  logic [GROUPS-1:0]  candidates;
  logic               pick_valid;
  logic [1:0]         pick_group;
  logic [1:0]         rotated_group;
  logic [ENTRY_W-1:0] pick_entry;

  always_comb begin
    candidates = group_any_q;
    if (last_pick_q) begin
      candidates[last_group_q] = 1'b0;
    end

    // Round robin from the group after the last one picked
    pick_valid = 1'b0;
    pick_group = '0;
    for (int step = GROUPS; step >= 1; step--) begin
      rotated_group = last_group_q + 2'(step);
      if (candidates[rotated_group]) begin
        pick_valid = 1'b1;
        pick_group = rotated_group;
      end
    end
    if (queue_count_q == 3'(QUEUE_DEPTH)) begin
      pick_valid = 1'b0;
    end

    pick_entry = ENTRY_W'(int'(pick_group) * GROUP_SIZE) + ENTRY_W'(group_index_q[pick_group]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group_q <= '0;
      last_pick_q <= 1'b0;
    end else begin
      last_pick_q <= pick_valid;
      if (pick_valid) begin
        last_group_q <= pick_group;
      end
    end
  end

  // Free vector update
  always_comb begin
    taken_mask = '0;
    if (pick_valid) begin
      taken_mask[pick_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~taken_mask) | release_mask;
    end
  end

  // Prefetch queue
  logic [1:0]         write_ptr_q;
  logic [1:0]         read_ptr_q;
  logic [ENTRY_W-1:0] queue_entries [QUEUE_DEPTH];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic               load;
    logic               slot_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign load = pick_valid && (write_ptr_q == 2'(slot));

    srt_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= pick_entry;
    end

    assign queue_entries[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (pick_valid) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (head_take) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(pick_valid) - 3'(head_take);
    end
  end

  assign head_valid = (queue_count_q != 3'd0);
  assign head_entry = queue_entries[read_ptr_q];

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

  take_only_when_ready : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) head_take |-> head_valid);
`endif

endmodule
