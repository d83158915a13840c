// Shader resource table slice: 128 slots, their version chains and N_ENTRIES descriptors
module srt_slice
  import srt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SLICE_W-1:0]  slice_id,

  // Bind lane from the command unit
  input  logic                bind_valid,
  input  logic                bind_mask,
  input  logic                bind_last,
  input  logic [EPOCH_W-1:0]  bind_epoch,
  input  logic [ROW_W-1:0]    bind_row,
  input  logic [HANDLE_W-1:0] bind_handle,
  output logic                bind_credit,
  output logic                bind_done_valid,
  output logic [EPOCH_W-1:0]  bind_done_epoch,

  // Allocation notices to the range builder
  output logic                alloc_valid,
  output logic [ROW_W-1:0]    alloc_row,
  output logic [ENTRY_W-1:0]  alloc_entry,
  output logic [HANDLE_W-1:0] alloc_handle,
  input  logic                alloc_credit,

  // Lookups from the crossbar
  input  logic                lk_valid,
  input  logic [ROW_W-1:0]    lk_row,
  input  logic [EPOCH_W-1:0]  lk_epoch,
  input  logic                lk_port,
  input  logic [TAG_W-1:0]    lk_tag,

  // Responses to the crossbar
  output logic                rsp_valid,
  output logic                rsp_port,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [2:0]          rsp_status,
  output logic [DESC_W-1:0]   rsp_data,
  output logic                rsp_fill_done,

  // Epoch drain broadcast
  input  logic                drain_valid,
  input  logic [EPOCH_W-1:0]  drain_epoch,

  // Fill ring
  input  logic                ring_in_valid,
  input  logic [SLICE_W-1:0]  ring_in_slice,
  input  logic [ENTRY_W-1:0]  ring_in_entry,
  input  logic [ROW_W-1:0]    ring_in_row,
  input  logic                ring_in_error,
  input  logic [DESC_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [SLICE_W-1:0]  ring_out_slice,
  output logic [ENTRY_W-1:0]  ring_out_entry,
  output logic [ROW_W-1:0]    ring_out_row,
  output logic                ring_out_error,
  output logic [DESC_W-1:0]   ring_out_data,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int CHAIN_W = CHAIN_DEPTH * VERSION_W;

  // Handle regfile
  logic                handle_read_en;
  logic [ROW_W-1:0]    handle_read_row;
  logic [HANDLE_W-1:0] handle_read_data;
  logic                handle_write_en;
  logic [ROW_W-1:0]    handle_write_row;
  logic [HANDLE_W-1:0] handle_write_data;

  // Reset copies
  // The pin's reset is registered once for each unit, so that each unit's reset
  // tree has a whole cycle. The slice therefore leaves reset one cycle after its pin.
  logic rst_entry_n;
  logic rst_free_n;
  logic rst_bind_n;
  logic rst_lookup_n;
  logic rst_fill_n;

  always_ff @(posedge clk) begin
    rst_entry_n <= rst_n;
    rst_free_n <= rst_n;
    rst_bind_n <= rst_n;
    rst_lookup_n <= rst_n;
    rst_fill_n <= rst_n;
  end

  srt_regfile u_handle_rf (
    .clk       (clk),
    .read_en   (handle_read_en),
    .read_addr (handle_read_row),
    .read_data (handle_read_data),
    .write_en  (handle_write_en),
    .write_addr(handle_write_row),
    .write_data(handle_write_data)
  );

  // Chain regfile, read by the lookup's L1 unless a waited bind mismatch claims it
  logic               lookup_reading;
  logic [ROW_W-1:0]   lookup_row;
  logic               bind_reading;
  logic               chain_claim;
  logic [ROW_W-1:0]   bind_chain_row;
  logic [ROW_W-1:0]   chain_read_row;
  logic [CHAIN_W-1:0] chain_read_data;
  logic               chain_write_en;
  logic [ROW_W-1:0]   chain_write_row;
  logic [CHAIN_W-1:0] chain_write_data;

  assign chain_read_row = (lookup_reading && !chain_claim) ? lookup_row : bind_chain_row;

  srt_regfile u_chain_rf (
    .clk       (clk),
    .read_en   (lookup_reading || bind_reading),
    .read_addr (chain_read_row),
    .read_data (chain_read_data),
    .write_en  (chain_write_en),
    .write_addr(chain_write_row),
    .write_data(chain_write_data)
  );

  // Descriptor RAMs, 64 bits of each descriptor apiece
  logic               ram_enable;
  logic               ram_write;
  logic [ENTRY_W-1:0] ram_addr;
  logic [DESC_W-1:0]  ram_write_data;
  logic [DESC_W-1:0]  ram_read_data;

  srt_desc_ram u_desc_ram0 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .write_data(ram_write_data[63:0]),
    .read_data (ram_read_data[63:0])
  );

  srt_desc_ram u_desc_ram1 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .write_data(ram_write_data[127:64]),
    .read_data (ram_read_data[127:64])
  );

  srt_desc_ram u_desc_ram2 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .write_data(ram_write_data[191:128]),
    .read_data (ram_read_data[191:128])
  );

  srt_desc_ram u_desc_ram3 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .write_data(ram_write_data[255:192]),
    .read_data (ram_read_data[255:192])
  );

  // Entry table
  logic                           compare_valid;
  logic [EPOCH_W-1:0]             compare_epoch;
  logic [EPOCH_W-1:0]             oldest_epoch;
  logic                           alloc_event;
  logic [ENTRY_W-1:0]             alloc_event_entry;
  logic [EPOCH_W-1:0]             alloc_event_epoch;
  logic                           retire_event;
  logic [ENTRY_W-1:0]             retire_event_entry;
  logic [EPOCH_W-1:0]             retire_event_epoch;
  logic                           retire_event_now;
  logic                           fill_valid;
  logic [ENTRY_W-1:0]             fill_entry;
  logic [ROW_W-1:0]               fill_row;
  logic                           fill_error;
  logic                           fill_dropped;
  logic [N_ENTRIES-1:0]           release_mask;
  logic [CHAIN_DEPTH*ENTRY_W-1:0] chain_entries;
  logic [CHAIN_DEPTH-1:0]         chain_settled;
  logic [ENTRY_W-1:0]             state_entry;
  logic [1:0]                     entry_state;

  for (genvar version = 0; version < CHAIN_DEPTH; version++) begin : g_chain_entry
    assign chain_entries[ENTRY_W*version +: ENTRY_W] = chain_read_data[VERSION_W*version + 3 +: ENTRY_W];
  end

  srt_entry_table u_entry_table (
    .clk           (clk),
    .rst_n         (rst_entry_n),
    .drain_valid   (drain_valid),
    .drain_epoch   (drain_epoch),
    .compare_valid (compare_valid),
    .compare_epoch (compare_epoch),
    .oldest_epoch  (oldest_epoch),
    .alloc_valid   (alloc_event),
    .alloc_entry   (alloc_event_entry),
    .alloc_epoch   (alloc_event_epoch),
    .retire_valid  (retire_event),
    .retire_entry  (retire_event_entry),
    .retire_epoch  (retire_event_epoch),
    .retire_now    (retire_event_now),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_dropped  (fill_dropped),
    .release_mask  (release_mask),
    .chain_entries (chain_entries),
    .chain_settled (chain_settled),
    .state_entry   (state_entry),
    .entry_state   (entry_state)
  );

  // Free list
  logic               free_valid;
  logic [ENTRY_W-1:0] free_entry;
  logic               free_take;

  srt_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_free_n),
    .scan_mode   (scan_mode),
    .release_mask(release_mask),
    .head_valid  (free_valid),
    .head_entry  (free_entry),
    .head_take   (free_take)
  );

  // Bind pipeline
  logic [N_ROWS-1:0]   slot_valid;
  logic [N_EPOCHS-1:0] epoch_bound;

  srt_bind u_bind (
    .clk               (clk),
    .rst_n             (rst_bind_n),
    .scan_mode         (scan_mode),
    .bind_valid        (bind_valid),
    .bind_mask         (bind_mask),
    .bind_last         (bind_last),
    .bind_epoch        (bind_epoch),
    .bind_row          (bind_row),
    .bind_handle       (bind_handle),
    .bind_credit       (bind_credit),
    .bind_done_valid   (bind_done_valid),
    .bind_done_epoch   (bind_done_epoch),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_entry       (alloc_entry),
    .alloc_handle      (alloc_handle),
    .alloc_credit      (alloc_credit),
    .handle_read_en    (handle_read_en),
    .handle_read_row   (handle_read_row),
    .handle_read_data  (handle_read_data),
    .handle_write_en   (handle_write_en),
    .handle_write_row  (handle_write_row),
    .handle_write_data (handle_write_data),
    .lookup_reading    (lookup_reading),
    .chain_read_en     (bind_reading),
    .chain_claim       (chain_claim),
    .chain_read_row    (bind_chain_row),
    .chain_read_data   (chain_read_data),
    .chain_write_en    (chain_write_en),
    .chain_write_row   (chain_write_row),
    .chain_write_data  (chain_write_data),
    .settle_flags      (chain_settled),
    .oldest_epoch      (oldest_epoch),
    .drain_now_valid   (compare_valid),
    .drain_now_epoch   (compare_epoch),
    .alloc_event       (alloc_event),
    .alloc_event_entry (alloc_event_entry),
    .alloc_event_epoch (alloc_event_epoch),
    .retire_event      (retire_event),
    .retire_event_entry(retire_event_entry),
    .retire_event_epoch(retire_event_epoch),
    .retire_event_now  (retire_event_now),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_take         (free_take),
    .refetch_set       (fill_valid && fill_error && !fill_dropped),
    .refetch_row       (fill_row),
    .slot_valid        (slot_valid),
    .epoch_bound       (epoch_bound)
  );

  // Lookup pipeline
  logic               lookup_ram_request;
  logic [ENTRY_W-1:0] lookup_ram_entry;
  logic               lookup_ram_blocked;

  srt_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_lookup_n),
    .scan_mode      (scan_mode),
    .lk_valid       (lk_valid),
    .lk_row         (lk_row),
    .lk_epoch       (lk_epoch),
    .lk_port        (lk_port),
    .lk_tag         (lk_tag),
    .chain_reading  (lookup_reading),
    .chain_row      (lookup_row),
    .chain_claim    (chain_claim),
    .chain_write_en (chain_write_en),
    .chain_write_row(chain_write_row),
    .chain_read_data(chain_read_data),
    .slot_valid     (slot_valid),
    .epoch_bound    (epoch_bound),
    .oldest_epoch   (oldest_epoch),
    .entry_settled  (chain_settled),
    .state_entry    (state_entry),
    .entry_state    (entry_state),
    .ram_request    (lookup_ram_request),
    .ram_entry      (lookup_ram_entry),
    .ram_blocked    (lookup_ram_blocked),
    .ram_read_data  (ram_read_data),
    .rsp_valid      (rsp_valid),
    .rsp_port       (rsp_port),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data)
  );

  // Ring and fills
  srt_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_fill_n),
    .scan_mode     (scan_mode),
    .slice_id      (slice_id),
    .ring_in_valid (ring_in_valid),
    .ring_in_slice (ring_in_slice),
    .ring_in_entry (ring_in_entry),
    .ring_in_row   (ring_in_row),
    .ring_in_error (ring_in_error),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_slice(ring_out_slice),
    .ring_out_entry(ring_out_entry),
    .ring_out_row  (ring_out_row),
    .ring_out_error(ring_out_error),
    .ring_out_data (ring_out_data),
    .lookup_request(lookup_ram_request),
    .lookup_entry  (lookup_ram_entry),
    .lookup_blocked(lookup_ram_blocked),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_addr      (ram_addr),
    .ram_write_data(ram_write_data),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_row      (fill_row),
    .fill_error    (fill_error),
    .rsp_fill_done (rsp_fill_done)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
