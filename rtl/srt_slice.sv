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

endmodule
