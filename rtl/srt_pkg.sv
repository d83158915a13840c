// Shared sizes and codes of the shader resource table block
package srt_pkg;

  // Geometry
  localparam int N_SLICES = 8;
  localparam int SLICE_W = 3;
  localparam int N_ROWS = 128;
  localparam int ROW_W = 7;
  localparam int SLOT_W = 10;
  localparam int N_ENTRIES = 192;
  localparam int ENTRY_W = 8;
  localparam int CHAIN_DEPTH = 4;

  // Field widths
  localparam int EPOCH_W = 4;
  localparam int N_EPOCHS = 16;
  localparam int HANDLE_W = 64;
  localparam int DESC_W = 256;
  localparam int TAG_W = 4;
  localparam int LANES = 8;
  localparam int LINK_W = LANES * HANDLE_W;

  // One chain version in the chain regfile: {valid, start epoch, entry}, padded to 16 bits
  localparam int VERSION_W = 16;

  // Ring word: {valid, slice, entry, row, error, data}
  localparam int RING_W = 1 + SLICE_W + ENTRY_W + ROW_W + 1 + DESC_W;

  // AXI4 read master
  localparam int AXI_ADDR_W = 48;
  localparam int AXI_ID_W = 4;
  localparam int AXI_DATA_W = 256;

  // APB
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W = N_SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Slice lookup status (rsp_status of a slice)
  localparam logic [2:0] LK_OK = 3'd0;
  localparam logic [2:0] LK_ERROR = 3'd1;
  localparam logic [2:0] LK_REPLAY_BUSY = 3'd4;
  localparam logic [2:0] LK_REPLAY_FETCH = 3'd5;
  localparam logic [2:0] LK_REPLAY_UNBOUND = 3'd6;

  // Dispatcher response status (dispN_rsp_status)
  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_ERROR = 2'd1;
  localparam logic [1:0] RSP_RETRY = 2'd2;

  // Entry states
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_FETCHING = 2'd1;
  localparam logic [1:0] ENTRY_FILLED = 2'd2;
  localparam logic [1:0] ENTRY_ERROR = 2'd3;

endpackage
