// Control outputs of srt known from the end of reset on, in four states
`timescale 1ns/1ps

module reset_x_tb;
  import srt_pkg::*;

  localparam int RESET_APB_CYCLES = 8;
  localparam int CORE_CYCLES = 400;
  localparam int APB_CYCLES = 40;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cmd_valid = 1'b0;
  wire                   cmd_ready;
  logic [LINK_W-1:0]     cmd_data = '0;
  logic [ROW_W-1:0]      cmd_row = '0;
  logic [LANES-1:0]      cmd_mask = '0;
  logic                  cmd_last = 1'b0;
  wire  [EPOCH_W-1:0]    cmd_epoch;
  logic                  disp0_req_valid = 1'b0;
  wire                   disp0_req_ready;
  logic [SLOT_W-1:0]     disp0_req_slot = '0;
  logic [EPOCH_W-1:0]    disp0_req_epoch = '0;
  logic [TAG_W-1:0]      disp0_req_tag = '0;
  wire                   disp0_rsp_valid;
  wire  [TAG_W-1:0]      disp0_rsp_tag;
  wire  [1:0]            disp0_rsp_status;
  wire  [DESC_W-1:0]     disp0_rsp_data;
  logic                  disp1_req_valid = 1'b0;
  wire                   disp1_req_ready;
  logic [SLOT_W-1:0]     disp1_req_slot = '0;
  logic [EPOCH_W-1:0]    disp1_req_epoch = '0;
  logic [TAG_W-1:0]      disp1_req_tag = '0;
  wire                   disp1_rsp_valid;
  wire  [TAG_W-1:0]      disp1_rsp_tag;
  wire  [1:0]            disp1_rsp_status;
  wire  [DESC_W-1:0]     disp1_rsp_data;
  logic                  tile_launch_valid = 1'b0;
  logic [EPOCH_W-1:0]    tile_launch_epoch = '0;
  logic                  tile_launch_last = 1'b0;
  logic                  tile_retire_valid = 1'b0;
  logic [EPOCH_W-1:0]    tile_retire_epoch = '0;
  logic                  apb_clk = 1'b0;
  logic                  apb_rst_n = 1'b0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [APB_DATA_W-1:0] apb_pwdata = '0;
  wire  [APB_DATA_W-1:0] apb_prdata;
  wire                   apb_pready;
  wire                   apb_pslverr;
  wire                   axi_arvalid;
  logic                  axi_arready = 1'b0;
  wire  [AXI_ADDR_W-1:0] axi_araddr;
  wire  [AXI_ID_W-1:0]   axi_arid;
  wire  [7:0]            axi_arlen;
  wire  [2:0]            axi_arsize;
  wire  [1:0]            axi_arburst;
  logic                  axi_rvalid = 1'b0;
  wire                   axi_rready;
  logic [AXI_DATA_W-1:0] axi_rdata = '0;
  logic [AXI_ID_W-1:0]   axi_rid = '0;
  logic [1:0]            axi_rresp = '0;
  logic                  axi_rlast = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [SCAN_W-1:0]     scan_in = '0;
  wire  [SCAN_W-1:0]     scan_out;

  srt dut (.*);

  // The APB clock starts out of phase with clk, since the two are asynchronous
  always #0.4545 clk = ~clk;

  initial begin
    #1.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  int unknown;
  string level;

  task automatic expect_known(string name, logic [EPOCH_W-1:0] value, int cycle);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%s is %0b in cycle %0d after the reset", name, value, cycle);
      end
    end
  endtask

  // Both resets applied together from power-up, then every control output
  // watched in each cycle of its own clock. The design's assertions are held
  // off until the reset has been applied, since its registers start unknown.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("level=%s", level)) begin
      level = "rtl";
    end
    unknown = 0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    $asserton(0, dut);
    @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    fork
      for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
        @(negedge clk);
        expect_known("cmd_ready", cmd_ready, cycle);
        expect_known("cmd_epoch", cmd_epoch, cycle);
        expect_known("disp0_req_ready", disp0_req_ready, cycle);
        expect_known("disp1_req_ready", disp1_req_ready, cycle);
        expect_known("disp0_rsp_valid", disp0_rsp_valid, cycle);
        expect_known("disp1_rsp_valid", disp1_rsp_valid, cycle);
        expect_known("axi_arvalid", axi_arvalid, cycle);
        expect_known("axi_rready", axi_rready, cycle);
      end
      for (int cycle = 0; cycle < APB_CYCLES; cycle++) begin
        @(negedge apb_clk);
        expect_known("apb_pready", apb_pready, cycle);
        expect_known("apb_pslverr", apb_pslverr, cycle);
      end
    join

    if (unknown == 0) begin
      $display("PASS reset x %s: 10 control outputs known for %0d core and %0d APB cycles after reset",
               level, CORE_CYCLES, APB_CYCLES);
    end else begin
      $display("FAIL reset x %s: %0d unknown control output samples after reset", level, unknown);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
