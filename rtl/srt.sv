// Shader resource table preload block
module srt
  import srt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Command link
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [LINK_W-1:0]     cmd_data,
  input  logic [ROW_W-1:0]      cmd_row,
  input  logic [LANES-1:0]      cmd_mask,
  input  logic                  cmd_last,
  output logic [EPOCH_W-1:0]    cmd_epoch,

  // Tile dispatcher port 0
  input  logic                  disp0_req_valid,
  output logic                  disp0_req_ready,
  input  logic [SLOT_W-1:0]     disp0_req_slot,
  input  logic [EPOCH_W-1:0]    disp0_req_epoch,
  input  logic [TAG_W-1:0]      disp0_req_tag,
  output logic                  disp0_rsp_valid,
  output logic [TAG_W-1:0]      disp0_rsp_tag,
  output logic [1:0]            disp0_rsp_status,
  output logic [DESC_W-1:0]     disp0_rsp_data,

  // Tile dispatcher port 1
  input  logic                  disp1_req_valid,
  output logic                  disp1_req_ready,
  input  logic [SLOT_W-1:0]     disp1_req_slot,
  input  logic [EPOCH_W-1:0]    disp1_req_epoch,
  input  logic [TAG_W-1:0]      disp1_req_tag,
  output logic                  disp1_rsp_valid,
  output logic [TAG_W-1:0]      disp1_rsp_tag,
  output logic [1:0]            disp1_rsp_status,
  output logic [DESC_W-1:0]     disp1_rsp_data,

  // Tile events
  input  logic                  tile_launch_valid,
  input  logic [EPOCH_W-1:0]    tile_launch_epoch,
  input  logic                  tile_launch_last,
  input  logic                  tile_retire_valid,
  input  logic [EPOCH_W-1:0]    tile_retire_epoch,

  // APB, on its own clock
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // AXI4 read master to the L2
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_W-1:0]     scan_in,
  output logic [SCAN_W-1:0]     scan_out

);

  // Reset synchronizers
  logic core_sync_n;
  logic apb_sync_n;
  logic apb_core_sync_n;

  srt_sync u_core_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_sync_n)
  );

  srt_sync u_apb_reset_sync (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (apb_rst_n),
    .q    (apb_sync_n)
  );

  srt_sync u_apb_core_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (apb_rst_n),
    .q    (apb_core_sync_n)
  );

  // Core reset tree. The AXI keeper and the configuration registers are reset only when
  // both resets are applied. The core is held in reset until the keeper releases it.
  // The slices leave reset on the same edge as the top's units but enter it one edge
  // later, so a response that a slice loads before its reset is caught by a top unit
  // that is already in reset.
  logic                keeper_rst_n_q;
  logic                core_release;
  logic                release_q;
  logic [N_SLICES-1:0] slice_rst_n_q;
  logic                cmd_rst_n_q;
  logic                epoch_rst_n_q;
  logic                range_rst_n_q;
  logic                ring_rst_n_q;
  logic                xbar_rst_n_q;
  logic                apb_core_rst_n_q;

  always_ff @(posedge clk) begin
    keeper_rst_n_q <= core_sync_n | apb_core_sync_n;
    release_q <= core_release;
    slice_rst_n_q <= {N_SLICES{release_q}};
    cmd_rst_n_q <= release_q & core_release;
    epoch_rst_n_q <= release_q & core_release;
    range_rst_n_q <= release_q & core_release;
    ring_rst_n_q <= release_q & core_release;
    xbar_rst_n_q <= release_q & core_release;
    apb_core_rst_n_q <= release_q & core_release;
  end

  // Slice port signals
  logic [N_SLICES-1:0]               bind_valid;
  logic [N_SLICES-1:0]               bind_mask;
  logic [N_SLICES-1:0]               bind_last;
  logic [N_SLICES-1:0][EPOCH_W-1:0]  bind_epoch;
  logic [N_SLICES-1:0][ROW_W-1:0]    bind_row;
  logic [N_SLICES-1:0][HANDLE_W-1:0] bind_handle;
  logic [N_SLICES-1:0]               bind_credit;
  logic [N_SLICES-1:0]               bind_done_valid;
  logic [N_SLICES-1:0][EPOCH_W-1:0]  bind_done_epoch;

  logic [N_SLICES-1:0]               alloc_valid;
  logic [N_SLICES-1:0][ROW_W-1:0]    alloc_row;
  logic [N_SLICES-1:0][ENTRY_W-1:0]  alloc_entry;
  logic [N_SLICES-1:0][HANDLE_W-1:0] alloc_handle;
  logic [N_SLICES-1:0]               alloc_credit;

  logic [N_SLICES-1:0]               lk_valid;
  logic [N_SLICES-1:0][ROW_W-1:0]    lk_row;
  logic [N_SLICES-1:0][EPOCH_W-1:0]  lk_epoch;
  logic [N_SLICES-1:0]               lk_port;
  logic [N_SLICES-1:0][TAG_W-1:0]    lk_tag;

  logic [N_SLICES-1:0]               slice_rsp_valid;
  logic [N_SLICES-1:0]               slice_rsp_port;
  logic [N_SLICES-1:0][TAG_W-1:0]    slice_rsp_tag;
  logic [N_SLICES-1:0][2:0]          slice_rsp_status;
  logic [N_SLICES-1:0][DESC_W-1:0]   slice_rsp_data;
  logic [N_SLICES-1:0]               slice_fill_done;

  logic [N_SLICES-1:0]               drain_valid;
  logic [N_SLICES-1:0][EPOCH_W-1:0]  drain_epoch;

  logic [N_SLICES-1:0]               ring_out_valid;
  logic [N_SLICES-1:0][SLICE_W-1:0]  ring_out_slice;
  logic [N_SLICES-1:0][ENTRY_W-1:0]  ring_out_entry;
  logic [N_SLICES-1:0][ROW_W-1:0]    ring_out_row;
  logic [N_SLICES-1:0]               ring_out_error;
  logic [N_SLICES-1:0][DESC_W-1:0]   ring_out_data;

  logic [N_SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // Scan: the top's own chains are stitched in the layout
  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_scan
    assign scan_out[SLICE_CHAINS*slice +: SLICE_CHAINS] = slice_scan_out[slice];
  end
  assign scan_out[SCAN_W-1:N_SLICES*SLICE_CHAINS] = '0;

  // Command link
  logic               draw_start;
  logic               draw_end;
  logic [EPOCH_W-1:0] draw_epoch;
  logic [EPOCH_W:0]   live_count;

  srt_cmd u_cmd (
    .clk        (clk),
    .rst_n      (cmd_rst_n_q),
    .scan_mode  (scan_mode),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .cmd_row    (cmd_row),
    .cmd_mask   (cmd_mask),
    .cmd_last   (cmd_last),
    .cmd_epoch  (cmd_epoch),
    .draw_start (draw_start),
    .draw_end   (draw_end),
    .draw_epoch (draw_epoch),
    .live_count (live_count),
    .bind_valid (bind_valid),
    .bind_mask  (bind_mask),
    .bind_last  (bind_last),
    .bind_epoch (bind_epoch),
    .bind_row   (bind_row),
    .bind_handle(bind_handle),
    .bind_credit(bind_credit)
  );

  // Epochs
  logic [N_EPOCHS-1:0] live;
  logic [EPOCH_W-1:0]  oldest;
  logic [31:0]         event_error_count;

  srt_epoch u_epoch (
    .clk              (clk),
    .rst_n            (epoch_rst_n_q),
    .scan_mode        (scan_mode),
    .draw_start       (draw_start),
    .draw_end         (draw_end),
    .draw_epoch       (draw_epoch),
    .tile_launch_valid(tile_launch_valid),
    .tile_launch_epoch(tile_launch_epoch),
    .tile_launch_last (tile_launch_last),
    .tile_retire_valid(tile_retire_valid),
    .tile_retire_epoch(tile_retire_epoch),
    .bind_done_valid  (bind_done_valid),
    .bind_done_epoch  (bind_done_epoch),
    .drain_valid      (drain_valid),
    .drain_epoch      (drain_epoch),
    .live             (live),
    .oldest           (oldest),
    .live_count       (live_count),
    .event_error_count(event_error_count)
  );

  // Range builder and AXI keeper
  logic [AXI_ADDR_W-1:5] desc_base;
  logic [3:0]            max_burst;
  logic                  inject_valid;
  logic [SLICE_W-1:0]    inject_slice;
  logic [ENTRY_W-1:0]    inject_entry;
  logic [ROW_W-1:0]      inject_row;
  logic                  inject_error;
  logic [DESC_W-1:0]     inject_data;
  logic                  read_error;

  srt_range u_range (
    .clk         (clk),
    .rst_n       (range_rst_n_q),
    .keeper_rst_n(keeper_rst_n_q),
    .core_sync_n (core_sync_n),
    .scan_mode   (scan_mode),
    .core_release(core_release),
    .desc_base   (desc_base),
    .max_burst   (max_burst),
    .alloc_valid (alloc_valid),
    .alloc_row   (alloc_row),
    .alloc_entry (alloc_entry),
    .alloc_handle(alloc_handle),
    .alloc_credit(alloc_credit),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .ring_valid  (inject_valid),
    .ring_slice  (inject_slice),
    .ring_entry  (inject_entry),
    .ring_row    (inject_row),
    .ring_error  (inject_error),
    .ring_data   (inject_data),
    .read_error  (read_error)
  );

  // Fill ring
  logic                 ring_head_valid;
  logic [SLICE_W-1:0]   ring_head_slice;
  logic [ENTRY_W-1:0]   ring_head_entry;
  logic [ROW_W-1:0]     ring_head_row;
  logic                 ring_head_error;
  logic [DESC_W-1:0]    ring_head_data;
  logic                 ring_cross_valid;
  logic [SLICE_W-1:0]   ring_cross_slice;
  logic [ENTRY_W-1:0]   ring_cross_entry;
  logic [ROW_W-1:0]     ring_cross_row;
  logic                 ring_cross_error;
  logic [DESC_W-1:0]    ring_cross_data;
  logic                 ring_error;

  srt_ring u_ring (
    .clk         (clk),
    .rst_n       (ring_rst_n_q),
    .scan_mode   (scan_mode),
    .inject_valid(inject_valid),
    .inject_slice(inject_slice),
    .inject_entry(inject_entry),
    .inject_row  (inject_row),
    .inject_error(inject_error),
    .inject_data (inject_data),
    .head_valid  (ring_head_valid),
    .head_slice  (ring_head_slice),
    .head_entry  (ring_head_entry),
    .head_row    (ring_head_row),
    .head_error  (ring_head_error),
    .head_data   (ring_head_data),
    .row_a_valid (ring_out_valid[3]),
    .row_a_slice (ring_out_slice[3]),
    .row_a_entry (ring_out_entry[3]),
    .row_a_row   (ring_out_row[3]),
    .row_a_error (ring_out_error[3]),
    .row_a_data  (ring_out_data[3]),
    .cross_valid (ring_cross_valid),
    .cross_slice (ring_cross_slice),
    .cross_entry (ring_cross_entry),
    .cross_row   (ring_cross_row),
    .cross_error (ring_cross_error),
    .cross_data  (ring_cross_data),
    .tail_valid  (ring_out_valid[7]),
    .ring_error  (ring_error)
  );

  // Lookup crossbar
  logic [1:0] retry;

  srt_xbar u_xbar (
    .clk             (clk),
    .rst_n           (xbar_rst_n_q),
    .scan_mode       (scan_mode),
    .req_valid       ({disp1_req_valid, disp0_req_valid}),
    .req_ready       ({disp1_req_ready, disp0_req_ready}),
    .req_slot        ({disp1_req_slot, disp0_req_slot}),
    .req_epoch       ({disp1_req_epoch, disp0_req_epoch}),
    .req_tag         ({disp1_req_tag, disp0_req_tag}),
    .rsp_valid       ({disp1_rsp_valid, disp0_rsp_valid}),
    .rsp_tag         ({disp1_rsp_tag, disp0_rsp_tag}),
    .rsp_status      ({disp1_rsp_status, disp0_rsp_status}),
    .rsp_data        ({disp1_rsp_data, disp0_rsp_data}),
    .live            (live),
    .lk_valid        (lk_valid),
    .lk_row          (lk_row),
    .lk_epoch        (lk_epoch),
    .lk_port         (lk_port),
    .lk_tag          (lk_tag),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_port  (slice_rsp_port),
    .slice_rsp_tag   (slice_rsp_tag),
    .slice_rsp_status(slice_rsp_status),
    .slice_rsp_data  (slice_rsp_data),
    .slice_fill_done (slice_fill_done),
    .retry           (retry)
  );

  // APB registers
  srt_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (apb_core_rst_n_q),
    .handshake_rst_n  (apb_core_sync_n),
    .config_rst_n     (keeper_rst_n_q),
    .scan_mode        (scan_mode),
    .desc_base        (desc_base),
    .max_burst        (max_burst),
    .current_epoch    (cmd_epoch),
    .oldest_epoch     (oldest),
    .live_count       (live_count),
    .event_error_count(event_error_count),
    .fill_put         (inject_valid),
    .fill_returned    (ring_error),
    .read_error       (read_error),
    .ring_error       (ring_error),
    .retry            (retry)
  );

  // Slices
  srt_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[0]),
    .slice_id       (3'd0),
    .bind_valid     (bind_valid[0]),
    .bind_mask      (bind_mask[0]),
    .bind_last      (bind_last[0]),
    .bind_epoch     (bind_epoch[0]),
    .bind_row       (bind_row[0]),
    .bind_handle    (bind_handle[0]),
    .bind_credit    (bind_credit[0]),
    .bind_done_valid(bind_done_valid[0]),
    .bind_done_epoch(bind_done_epoch[0]),
    .alloc_valid    (alloc_valid[0]),
    .alloc_row      (alloc_row[0]),
    .alloc_entry    (alloc_entry[0]),
    .alloc_handle   (alloc_handle[0]),
    .alloc_credit   (alloc_credit[0]),
    .lk_valid       (lk_valid[0]),
    .lk_row         (lk_row[0]),
    .lk_epoch       (lk_epoch[0]),
    .lk_port        (lk_port[0]),
    .lk_tag         (lk_tag[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_port       (slice_rsp_port[0]),
    .rsp_tag        (slice_rsp_tag[0]),
    .rsp_status     (slice_rsp_status[0]),
    .rsp_data       (slice_rsp_data[0]),
    .rsp_fill_done  (slice_fill_done[0]),
    .drain_valid    (drain_valid[0]),
    .drain_epoch    (drain_epoch[0]),
    .ring_in_valid  (ring_head_valid),
    .ring_in_slice  (ring_head_slice),
    .ring_in_entry  (ring_head_entry),
    .ring_in_row    (ring_head_row),
    .ring_in_error  (ring_head_error),
    .ring_in_data   (ring_head_data),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_slice (ring_out_slice[0]),
    .ring_out_entry (ring_out_entry[0]),
    .ring_out_row   (ring_out_row[0]),
    .ring_out_error (ring_out_error[0]),
    .ring_out_data  (ring_out_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[0])
  );

  srt_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[1]),
    .slice_id       (3'd1),
    .bind_valid     (bind_valid[1]),
    .bind_mask      (bind_mask[1]),
    .bind_last      (bind_last[1]),
    .bind_epoch     (bind_epoch[1]),
    .bind_row       (bind_row[1]),
    .bind_handle    (bind_handle[1]),
    .bind_credit    (bind_credit[1]),
    .bind_done_valid(bind_done_valid[1]),
    .bind_done_epoch(bind_done_epoch[1]),
    .alloc_valid    (alloc_valid[1]),
    .alloc_row      (alloc_row[1]),
    .alloc_entry    (alloc_entry[1]),
    .alloc_handle   (alloc_handle[1]),
    .alloc_credit   (alloc_credit[1]),
    .lk_valid       (lk_valid[1]),
    .lk_row         (lk_row[1]),
    .lk_epoch       (lk_epoch[1]),
    .lk_port        (lk_port[1]),
    .lk_tag         (lk_tag[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_port       (slice_rsp_port[1]),
    .rsp_tag        (slice_rsp_tag[1]),
    .rsp_status     (slice_rsp_status[1]),
    .rsp_data       (slice_rsp_data[1]),
    .rsp_fill_done  (slice_fill_done[1]),
    .drain_valid    (drain_valid[1]),
    .drain_epoch    (drain_epoch[1]),
    .ring_in_valid  (ring_out_valid[0]),
    .ring_in_slice  (ring_out_slice[0]),
    .ring_in_entry  (ring_out_entry[0]),
    .ring_in_row    (ring_out_row[0]),
    .ring_in_error  (ring_out_error[0]),
    .ring_in_data   (ring_out_data[0]),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_slice (ring_out_slice[1]),
    .ring_out_entry (ring_out_entry[1]),
    .ring_out_row   (ring_out_row[1]),
    .ring_out_error (ring_out_error[1]),
    .ring_out_data  (ring_out_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[1])
  );

  srt_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[2]),
    .slice_id       (3'd2),
    .bind_valid     (bind_valid[2]),
    .bind_mask      (bind_mask[2]),
    .bind_last      (bind_last[2]),
    .bind_epoch     (bind_epoch[2]),
    .bind_row       (bind_row[2]),
    .bind_handle    (bind_handle[2]),
    .bind_credit    (bind_credit[2]),
    .bind_done_valid(bind_done_valid[2]),
    .bind_done_epoch(bind_done_epoch[2]),
    .alloc_valid    (alloc_valid[2]),
    .alloc_row      (alloc_row[2]),
    .alloc_entry    (alloc_entry[2]),
    .alloc_handle   (alloc_handle[2]),
    .alloc_credit   (alloc_credit[2]),
    .lk_valid       (lk_valid[2]),
    .lk_row         (lk_row[2]),
    .lk_epoch       (lk_epoch[2]),
    .lk_port        (lk_port[2]),
    .lk_tag         (lk_tag[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_port       (slice_rsp_port[2]),
    .rsp_tag        (slice_rsp_tag[2]),
    .rsp_status     (slice_rsp_status[2]),
    .rsp_data       (slice_rsp_data[2]),
    .rsp_fill_done  (slice_fill_done[2]),
    .drain_valid    (drain_valid[2]),
    .drain_epoch    (drain_epoch[2]),
    .ring_in_valid  (ring_out_valid[1]),
    .ring_in_slice  (ring_out_slice[1]),
    .ring_in_entry  (ring_out_entry[1]),
    .ring_in_row    (ring_out_row[1]),
    .ring_in_error  (ring_out_error[1]),
    .ring_in_data   (ring_out_data[1]),
    .ring_out_valid (ring_out_valid[2]),
    .ring_out_slice (ring_out_slice[2]),
    .ring_out_entry (ring_out_entry[2]),
    .ring_out_row   (ring_out_row[2]),
    .ring_out_error (ring_out_error[2]),
    .ring_out_data  (ring_out_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[2])
  );

  srt_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[3]),
    .slice_id       (3'd3),
    .bind_valid     (bind_valid[3]),
    .bind_mask      (bind_mask[3]),
    .bind_last      (bind_last[3]),
    .bind_epoch     (bind_epoch[3]),
    .bind_row       (bind_row[3]),
    .bind_handle    (bind_handle[3]),
    .bind_credit    (bind_credit[3]),
    .bind_done_valid(bind_done_valid[3]),
    .bind_done_epoch(bind_done_epoch[3]),
    .alloc_valid    (alloc_valid[3]),
    .alloc_row      (alloc_row[3]),
    .alloc_entry    (alloc_entry[3]),
    .alloc_handle   (alloc_handle[3]),
    .alloc_credit   (alloc_credit[3]),
    .lk_valid       (lk_valid[3]),
    .lk_row         (lk_row[3]),
    .lk_epoch       (lk_epoch[3]),
    .lk_port        (lk_port[3]),
    .lk_tag         (lk_tag[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_port       (slice_rsp_port[3]),
    .rsp_tag        (slice_rsp_tag[3]),
    .rsp_status     (slice_rsp_status[3]),
    .rsp_data       (slice_rsp_data[3]),
    .rsp_fill_done  (slice_fill_done[3]),
    .drain_valid    (drain_valid[3]),
    .drain_epoch    (drain_epoch[3]),
    .ring_in_valid  (ring_out_valid[2]),
    .ring_in_slice  (ring_out_slice[2]),
    .ring_in_entry  (ring_out_entry[2]),
    .ring_in_row    (ring_out_row[2]),
    .ring_in_error  (ring_out_error[2]),
    .ring_in_data   (ring_out_data[2]),
    .ring_out_valid (ring_out_valid[3]),
    .ring_out_slice (ring_out_slice[3]),
    .ring_out_entry (ring_out_entry[3]),
    .ring_out_row   (ring_out_row[3]),
    .ring_out_error (ring_out_error[3]),
    .ring_out_data  (ring_out_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[3])
  );

  srt_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[4]),
    .slice_id       (3'd4),
    .bind_valid     (bind_valid[4]),
    .bind_mask      (bind_mask[4]),
    .bind_last      (bind_last[4]),
    .bind_epoch     (bind_epoch[4]),
    .bind_row       (bind_row[4]),
    .bind_handle    (bind_handle[4]),
    .bind_credit    (bind_credit[4]),
    .bind_done_valid(bind_done_valid[4]),
    .bind_done_epoch(bind_done_epoch[4]),
    .alloc_valid    (alloc_valid[4]),
    .alloc_row      (alloc_row[4]),
    .alloc_entry    (alloc_entry[4]),
    .alloc_handle   (alloc_handle[4]),
    .alloc_credit   (alloc_credit[4]),
    .lk_valid       (lk_valid[4]),
    .lk_row         (lk_row[4]),
    .lk_epoch       (lk_epoch[4]),
    .lk_port        (lk_port[4]),
    .lk_tag         (lk_tag[4]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_port       (slice_rsp_port[4]),
    .rsp_tag        (slice_rsp_tag[4]),
    .rsp_status     (slice_rsp_status[4]),
    .rsp_data       (slice_rsp_data[4]),
    .rsp_fill_done  (slice_fill_done[4]),
    .drain_valid    (drain_valid[4]),
    .drain_epoch    (drain_epoch[4]),
    .ring_in_valid  (ring_cross_valid),
    .ring_in_slice  (ring_cross_slice),
    .ring_in_entry  (ring_cross_entry),
    .ring_in_row    (ring_cross_row),
    .ring_in_error  (ring_cross_error),
    .ring_in_data   (ring_cross_data),
    .ring_out_valid (ring_out_valid[4]),
    .ring_out_slice (ring_out_slice[4]),
    .ring_out_entry (ring_out_entry[4]),
    .ring_out_row   (ring_out_row[4]),
    .ring_out_error (ring_out_error[4]),
    .ring_out_data  (ring_out_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[4])
  );

  srt_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[5]),
    .slice_id       (3'd5),
    .bind_valid     (bind_valid[5]),
    .bind_mask      (bind_mask[5]),
    .bind_last      (bind_last[5]),
    .bind_epoch     (bind_epoch[5]),
    .bind_row       (bind_row[5]),
    .bind_handle    (bind_handle[5]),
    .bind_credit    (bind_credit[5]),
    .bind_done_valid(bind_done_valid[5]),
    .bind_done_epoch(bind_done_epoch[5]),
    .alloc_valid    (alloc_valid[5]),
    .alloc_row      (alloc_row[5]),
    .alloc_entry    (alloc_entry[5]),
    .alloc_handle   (alloc_handle[5]),
    .alloc_credit   (alloc_credit[5]),
    .lk_valid       (lk_valid[5]),
    .lk_row         (lk_row[5]),
    .lk_epoch       (lk_epoch[5]),
    .lk_port        (lk_port[5]),
    .lk_tag         (lk_tag[5]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_port       (slice_rsp_port[5]),
    .rsp_tag        (slice_rsp_tag[5]),
    .rsp_status     (slice_rsp_status[5]),
    .rsp_data       (slice_rsp_data[5]),
    .rsp_fill_done  (slice_fill_done[5]),
    .drain_valid    (drain_valid[5]),
    .drain_epoch    (drain_epoch[5]),
    .ring_in_valid  (ring_out_valid[4]),
    .ring_in_slice  (ring_out_slice[4]),
    .ring_in_entry  (ring_out_entry[4]),
    .ring_in_row    (ring_out_row[4]),
    .ring_in_error  (ring_out_error[4]),
    .ring_in_data   (ring_out_data[4]),
    .ring_out_valid (ring_out_valid[5]),
    .ring_out_slice (ring_out_slice[5]),
    .ring_out_entry (ring_out_entry[5]),
    .ring_out_row   (ring_out_row[5]),
    .ring_out_error (ring_out_error[5]),
    .ring_out_data  (ring_out_data[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[5])
  );

  srt_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[6]),
    .slice_id       (3'd6),
    .bind_valid     (bind_valid[6]),
    .bind_mask      (bind_mask[6]),
    .bind_last      (bind_last[6]),
    .bind_epoch     (bind_epoch[6]),
    .bind_row       (bind_row[6]),
    .bind_handle    (bind_handle[6]),
    .bind_credit    (bind_credit[6]),
    .bind_done_valid(bind_done_valid[6]),
    .bind_done_epoch(bind_done_epoch[6]),
    .alloc_valid    (alloc_valid[6]),
    .alloc_row      (alloc_row[6]),
    .alloc_entry    (alloc_entry[6]),
    .alloc_handle   (alloc_handle[6]),
    .alloc_credit   (alloc_credit[6]),
    .lk_valid       (lk_valid[6]),
    .lk_row         (lk_row[6]),
    .lk_epoch       (lk_epoch[6]),
    .lk_port        (lk_port[6]),
    .lk_tag         (lk_tag[6]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_port       (slice_rsp_port[6]),
    .rsp_tag        (slice_rsp_tag[6]),
    .rsp_status     (slice_rsp_status[6]),
    .rsp_data       (slice_rsp_data[6]),
    .rsp_fill_done  (slice_fill_done[6]),
    .drain_valid    (drain_valid[6]),
    .drain_epoch    (drain_epoch[6]),
    .ring_in_valid  (ring_out_valid[5]),
    .ring_in_slice  (ring_out_slice[5]),
    .ring_in_entry  (ring_out_entry[5]),
    .ring_in_row    (ring_out_row[5]),
    .ring_in_error  (ring_out_error[5]),
    .ring_in_data   (ring_out_data[5]),
    .ring_out_valid (ring_out_valid[6]),
    .ring_out_slice (ring_out_slice[6]),
    .ring_out_entry (ring_out_entry[6]),
    .ring_out_row   (ring_out_row[6]),
    .ring_out_error (ring_out_error[6]),
    .ring_out_data  (ring_out_data[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*6 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[6])
  );

  srt_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[7]),
    .slice_id       (3'd7),
    .bind_valid     (bind_valid[7]),
    .bind_mask      (bind_mask[7]),
    .bind_last      (bind_last[7]),
    .bind_epoch     (bind_epoch[7]),
    .bind_row       (bind_row[7]),
    .bind_handle    (bind_handle[7]),
    .bind_credit    (bind_credit[7]),
    .bind_done_valid(bind_done_valid[7]),
    .bind_done_epoch(bind_done_epoch[7]),
    .alloc_valid    (alloc_valid[7]),
    .alloc_row      (alloc_row[7]),
    .alloc_entry    (alloc_entry[7]),
    .alloc_handle   (alloc_handle[7]),
    .alloc_credit   (alloc_credit[7]),
    .lk_valid       (lk_valid[7]),
    .lk_row         (lk_row[7]),
    .lk_epoch       (lk_epoch[7]),
    .lk_port        (lk_port[7]),
    .lk_tag         (lk_tag[7]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_port       (slice_rsp_port[7]),
    .rsp_tag        (slice_rsp_tag[7]),
    .rsp_status     (slice_rsp_status[7]),
    .rsp_data       (slice_rsp_data[7]),
    .rsp_fill_done  (slice_fill_done[7]),
    .drain_valid    (drain_valid[7]),
    .drain_epoch    (drain_epoch[7]),
    .ring_in_valid  (ring_out_valid[6]),
    .ring_in_slice  (ring_out_slice[6]),
    .ring_in_entry  (ring_out_entry[6]),
    .ring_in_row    (ring_out_row[6]),
    .ring_in_error  (ring_out_error[6]),
    .ring_in_data   (ring_out_data[6]),
    .ring_out_valid (ring_out_valid[7]),
    .ring_out_slice (ring_out_slice[7]),
    .ring_out_entry (ring_out_entry[7]),
    .ring_out_row   (ring_out_row[7]),
    .ring_out_error (ring_out_error[7]),
    .ring_out_data  (ring_out_data[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SLICE_CHAINS*7 +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[7])
  );

endmodule
