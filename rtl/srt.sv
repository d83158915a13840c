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

endmodule
