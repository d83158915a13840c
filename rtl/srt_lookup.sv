// Lookup pipeline of one slice, answering every lookup four cycles after its input register
//
// L1 reads the slot's chain, L2 registers the chain with the settled flags of its four entries,
// L3 picks the newest version visible at the lookup's epoch, reads the descriptor RAMs at its
// entry and looks up that entry's state, and L4 loads the response register. A lookup that cannot
// be answered in that time is returned with a replay status and no data, so the latency never
// changes. Every response field is zero in a cycle without a response, because the crossbar
// merges the slices with AND-OR.
module srt_lookup
  import srt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,

  // Lookups from the crossbar
  input  logic                           lk_valid,
  input  logic [ROW_W-1:0]               lk_row,
  input  logic [EPOCH_W-1:0]             lk_epoch,
  input  logic                           lk_port,
  input  logic [TAG_W-1:0]               lk_tag,

  // Chain regfile
  output logic                           chain_reading,
  output logic [ROW_W-1:0]               chain_row,
  input  logic                           chain_claim,
  input  logic                           chain_write_en,
  input  logic [ROW_W-1:0]               chain_write_row,
  input  logic [CHAIN_DEPTH*VERSION_W-1:0] chain_read_data,

  // Slot and epoch state
  input  logic [N_ROWS-1:0]              slot_valid,
  input  logic [N_EPOCHS-1:0]            epoch_bound,
  input  logic [EPOCH_W-1:0]             oldest_epoch,

  // Entry flags
  input  logic [CHAIN_DEPTH-1:0]         entry_settled,
  output logic [ENTRY_W-1:0]             state_entry,
  input  logic [1:0]                     entry_state,

  // Descriptor RAMs
  output logic                           ram_request,
  output logic [ENTRY_W-1:0]             ram_entry,
  input  logic                           ram_blocked,
  input  logic [DESC_W-1:0]              ram_read_data,

  // Response register
  output logic                           rsp_valid,
  output logic                           rsp_port,
  output logic [TAG_W-1:0]               rsp_tag,
  output logic [2:0]                     rsp_status,
  output logic [DESC_W-1:0]              rsp_data
);

  // L0 input register
  logic               l0_valid_q;
  logic [ROW_W-1:0]   l0_row_q;
  logic [EPOCH_W-1:0] l0_epoch_q;
  logic               l0_port_q;
  logic [TAG_W-1:0]   l0_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid_q <= 1'b0;
    end else begin
      l0_valid_q <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_row_q <= lk_row;
    l0_epoch_q <= lk_epoch;
    l0_port_q <= lk_port;
    l0_tag_q <= lk_tag;
  end

  // L1 chain read
  assign chain_reading = l0_valid_q;
  assign chain_row = l0_row_q;

  typedef struct packed {
    logic               port;
    logic [TAG_W-1:0]   tag;
    logic [EPOCH_W-1:0] epoch;
    logic               busy;
    logic               unbound;
    logic               row_valid;
  } l2_info_t;

  logic     l2_valid_q;
  l2_info_t l2_info_d;
  l2_info_t l2_info_q;
  logic     l2_clk;

  // A chain row written on the read edge reads old data, so that lookup is replayed
  always_comb begin
    l2_info_d.port = l0_port_q;
    l2_info_d.tag = l0_tag_q;
    l2_info_d.epoch = l0_epoch_q;
    l2_info_d.busy = chain_claim || (chain_write_en && (chain_write_row == l0_row_q));
    l2_info_d.unbound = !epoch_bound[l0_epoch_q];
    l2_info_d.row_valid = slot_valid[l0_row_q];
  end

  srt_clock_gate u_l2_gate (
    .clk        (clk),
    .enable     (l0_valid_q),
    .test_enable(scan_mode),
    .gated_clk  (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_info_q <= l2_info_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
    end else begin
      l2_valid_q <= l0_valid_q;
    end
  end

  // L2 chain and entry flags
  typedef struct packed {
    logic                               port;
    logic [TAG_W-1:0]                   tag;
    logic                               busy;
    logic                               unbound;
    logic [CHAIN_DEPTH-1:0]             version_valid;
    logic [CHAIN_DEPTH-1:0]             version_settled;
    logic [CHAIN_DEPTH-1:0]             version_older;
    logic [CHAIN_DEPTH*ENTRY_W-1:0]     version_entry;
  } l3_info_t;

  logic               l3_valid_q;
  l3_info_t           l3_info_d;
  l3_info_t           l3_info_q;
  logic               l3_clk;
  logic [EPOCH_W-1:0] version_start;
  logic [EPOCH_W-1:0] start_age;
  logic [EPOCH_W-1:0] lookup_age;

  // Epochs are ranked by their distance from the oldest live epoch. The oldest epoch and the
  // settled flags are read in the same cycle, so they always agree.
  always_comb begin
    lookup_age = l2_info_q.epoch - oldest_epoch;
    l3_info_d.port = l2_info_q.port;
    l3_info_d.tag = l2_info_q.tag;
    l3_info_d.busy = l2_info_q.busy;
    l3_info_d.unbound = l2_info_q.unbound;
    for (int version = 0; version < CHAIN_DEPTH; version++) begin
      version_start = chain_read_data[VERSION_W*version + 11 +: EPOCH_W];
      start_age = version_start - oldest_epoch;
      l3_info_d.version_valid[version] = chain_read_data[VERSION_W*version + 15] && l2_info_q.row_valid;
      l3_info_d.version_older[version] = (start_age <= lookup_age);
      l3_info_d.version_entry[ENTRY_W*version +: ENTRY_W] = chain_read_data[VERSION_W*version + 3 +: ENTRY_W];
    end
    l3_info_d.version_settled = entry_settled;
  end

  srt_clock_gate u_l3_gate (
    .clk        (clk),
    .enable     (l2_valid_q),
    .test_enable(scan_mode),
    .gated_clk  (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_info_q <= l3_info_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid_q <= 1'b0;
    end else begin
      l3_valid_q <= l2_valid_q;
    end
  end

  // L3 pick, RAM read and state of the picked entry
  logic [CHAIN_DEPTH-1:0] visible;
  logic                   found;
  logic [ENTRY_W-1:0]     picked_entry;
  logic [2:0]             l3_status;
  logic                   l3_read;

  // A visible version is read at once, and its entry's state decides the status in L4. The
  // state is looked up in the cycle of the RAM read and a fill updates it a cycle after its
  // write, so a filled state always comes with the new data.
  always_comb begin
    visible = l3_info_q.version_valid & (l3_info_q.version_settled | l3_info_q.version_older);
    found = 1'b0;
    picked_entry = '0;
    for (int version = CHAIN_DEPTH - 1; version >= 0; version--) begin
      if (visible[version]) begin
        found = 1'b1;
        picked_entry = l3_info_q.version_entry[ENTRY_W*version +: ENTRY_W];
      end
    end

    ram_request = l3_valid_q && !l3_info_q.unbound && !l3_info_q.busy && found;
    ram_entry = picked_entry;
    state_entry = picked_entry;
    l3_read = ram_request && !ram_blocked;

    if (l3_info_q.unbound) begin
      l3_status = LK_REPLAY_UNBOUND;
    end else if (l3_info_q.busy || (ram_request && ram_blocked)) begin
      l3_status = LK_REPLAY_BUSY;
    end else begin
      l3_status = LK_ERROR;
    end
  end

  // L4 RAM data and status
  logic             l4_valid_q;
  logic             l4_read_q;
  logic             l4_port_q;
  logic [TAG_W-1:0] l4_tag_q;
  logic [2:0]       l4_early_status_q;
  logic [1:0]       l4_state_q;
  logic             l4_clk;
  logic [2:0]       l4_status;
  logic             l4_ok;

  srt_clock_gate u_l4_gate (
    .clk        (clk),
    .enable     (l3_valid_q),
    .test_enable(scan_mode),
    .gated_clk  (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_port_q <= l3_info_q.port;
    l4_tag_q <= l3_info_q.tag;
    l4_early_status_q <= l3_status;
    l4_state_q <= entry_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid_q <= 1'b0;
      l4_read_q <= 1'b0;
    end else begin
      l4_valid_q <= l3_valid_q;
      l4_read_q <= l3_read;
    end
  end

  always_comb begin
    l4_status = l4_early_status_q;
    if (l4_read_q) begin
      case (l4_state_q)
        ENTRY_FILLED: l4_status = LK_OK;
        ENTRY_FETCHING: l4_status = LK_REPLAY_FETCH;
        default: l4_status = LK_ERROR;
      endcase
    end
    l4_ok = l4_valid_q && l4_read_q && (l4_state_q == ENTRY_FILLED);
  end

  // Response register
  logic              rsp_valid_q;
  logic              rsp_port_q;
  logic [TAG_W-1:0]  rsp_tag_q;
  logic [2:0]        rsp_status_q;
  logic              rsp_ok_q;
  logic [DESC_W-1:0] rsp_data_q;
  logic              rsp_data_load;
  logic              rsp_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_port_q <= 1'b0;
      rsp_tag_q <= '0;
      rsp_status_q <= '0;
      rsp_ok_q <= 1'b0;
    end else begin
      rsp_valid_q <= l4_valid_q;
      rsp_port_q <= l4_valid_q && l4_port_q;
      rsp_tag_q <= l4_valid_q ? l4_tag_q : '0;
      rsp_status_q <= l4_valid_q ? l4_status : '0;
      rsp_ok_q <= l4_ok;
    end
  end

  // The data register loads zeros once after each descriptor and during reset
  assign rsp_data_load = l4_ok || rsp_ok_q || !rst_n;

  srt_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (rsp_data_load),
    .test_enable(scan_mode),
    .gated_clk  (rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    rsp_data_q <= (l4_ok && rst_n) ? ram_read_data : '0;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_port = rsp_port_q;
  assign rsp_tag = rsp_tag_q;
  assign rsp_status = rsp_status_q;
  assign rsp_data = rsp_data_q;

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

  picked_entry_in_use : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (l4_valid_q && l4_read_q) |-> (l4_state_q != ENTRY_FREE));
`endif

endmodule
