// APB registers, which live in the core domain. The APB side captures an access and flips
// a request toggle, and the core side performs or refuses it in one clk cycle and flips an
// acknowledge toggle back, each seen through a synchronizer. The core half of the handshake
// is reset with the APB reset only, so an access during a core reset still gets PSLVERR.
module srt_apb
  import srt_pkg::*;
(
  // APB side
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

  // Core side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  handshake_rst_n,
  input  logic                  config_rst_n,
  input  logic                  scan_mode,

  // Configuration
  output logic [AXI_ADDR_W-1:5] desc_base,
  output logic [3:0]            max_burst,

  // Status
  input  logic [EPOCH_W-1:0]    current_epoch,
  input  logic [EPOCH_W-1:0]    oldest_epoch,
  input  logic [EPOCH_W:0]      live_count,
  input  logic [31:0]           event_error_count,

  // Counter events
  input  logic                  fill_put,
  input  logic                  fill_returned,
  input  logic                  read_error,
  input  logic                  ring_error,
  input  logic [1:0]            retry
);

  localparam logic [31:0] ID_VALUE = 32'h5352_5401;

  localparam logic [APB_ADDR_W-1:0] ADDR_ID          = 12'h000;
  localparam logic [APB_ADDR_W-1:0] ADDR_BASE_LO     = 12'h008;
  localparam logic [APB_ADDR_W-1:0] ADDR_BASE_HI     = 12'h00C;
  localparam logic [APB_ADDR_W-1:0] ADDR_MAX_BURST   = 12'h010;
  localparam logic [APB_ADDR_W-1:0] ADDR_STATUS      = 12'h020;
  localparam logic [APB_ADDR_W-1:0] ADDR_FILLS       = 12'h024;
  localparam logic [APB_ADDR_W-1:0] ADDR_READ_ERRORS = 12'h028;
  localparam logic [APB_ADDR_W-1:0] ADDR_RING_ERRORS = 12'h02C;
  localparam logic [APB_ADDR_W-1:0] ADDR_EVENTS      = 12'h030;
  localparam logic [APB_ADDR_W-1:0] ADDR_RETRIES     = 12'h034;

  // APB side: capture and request
  logic                  busy_q;
  logic                  request_q;
  logic                  ack_seen_q;
  logic                  ack_sync;
  logic                  done;
  logic                  pready_q;
  logic                  pslverr_q;
  logic [APB_DATA_W-1:0] prdata_q;
  logic                  write_q;
  logic [APB_ADDR_W-1:0] addr_q;
  logic [APB_DATA_W-1:0] wdata_q;
  logic                  start;
  logic                  capture_clk;
  logic                  result_clk;

  logic                  core_error_q;
  logic [APB_DATA_W-1:0] core_rdata_q;
  logic                  ack_q;

  assign start = apb_psel & ~busy_q & ~pready_q;
  assign done = busy_q & (ack_sync != ack_seen_q);

  srt_clock_gate u_capture_gate (
    .clk        (apb_clk),
    .enable     (start),
    .test_enable(scan_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= apb_pwrite;
    addr_q <= apb_paddr;
    wdata_q <= apb_pwdata;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      ack_seen_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        request_q <= ~request_q;
      end else if (done) begin
        busy_q <= 1'b0;
        ack_seen_q <= ack_sync;
      end
      pready_q <= done;
      pslverr_q <= done & core_error_q;
    end
  end

  // Read data is held only for the cycle with PREADY, so it is loaded once more to clear it.
  srt_clock_gate u_result_gate (
    .clk        (apb_clk),
    .enable     (done | pready_q | ~apb_rst_n),
    .test_enable(scan_mode),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!apb_rst_n || !done) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= core_rdata_q;
    end
  end

  srt_sync u_ack_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (ack_q),
    .q    (ack_sync)
  );

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Core side: perform or refuse
  logic                  request_sync;
  logic                  request_seen_q;
  logic                  perform;
  logic                  mapped;
  logic                  writable;
  logic                  refuse;
  logic [APB_DATA_W-1:0] read_value;
  logic                  core_clk;

  logic [31:5]           base_lo_q;
  logic [AXI_ADDR_W-1:32] base_hi_q;
  logic [3:0]            max_burst_q;
  logic [31:0]           fills_q;
  logic [31:0]           read_errors_q;
  logic [31:0]           ring_errors_q;
  logic [31:0]           retries_q;

  srt_sync u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (request_q),
    .q    (request_sync)
  );

  assign perform = request_sync != request_seen_q;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (addr_q)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_BASE_LO: begin
        writable = 1'b1;
        read_value = {base_lo_q, 5'd0};
      end
      ADDR_BASE_HI: begin
        writable = 1'b1;
        read_value = {16'd0, base_hi_q};
      end
      ADDR_MAX_BURST: begin
        writable = 1'b1;
        read_value = {28'd0, max_burst_q};
      end
      ADDR_STATUS: begin
        read_value = {11'd0, live_count, 4'd0, oldest_epoch, 4'd0, current_epoch};
      end
      ADDR_FILLS: begin
        read_value = fills_q;
      end
      ADDR_READ_ERRORS: begin
        read_value = read_errors_q;
      end
      ADDR_RING_ERRORS: begin
        read_value = ring_errors_q;
      end
      ADDR_EVENTS: begin
        read_value = event_error_count;
      end
      ADDR_RETRIES: begin
        read_value = retries_q;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign refuse = ~rst_n | ~mapped | (write_q & ~writable);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (perform) begin
      request_seen_q <= request_sync;
      ack_q <= ~ack_q;
    end
  end

  srt_clock_gate u_core_gate (
    .clk        (clk),
    .enable     (perform),
    .test_enable(scan_mode),
    .gated_clk  (core_clk)
  );

  always_ff @(posedge core_clk) begin
    core_error_q <= refuse;
    core_rdata_q <= (refuse | write_q) ? '0 : read_value;
  end

  // Configuration, kept through a reset of either domain alone
  logic write_base_lo;
  logic write_base_hi;
  logic write_max_burst;
  logic base_lo_clk;
  logic base_hi_clk;
  logic max_burst_clk;

  assign write_base_lo = perform & ~refuse & write_q & (addr_q == ADDR_BASE_LO);
  assign write_base_hi = perform & ~refuse & write_q & (addr_q == ADDR_BASE_HI);
  assign write_max_burst = perform & ~refuse & write_q & (addr_q == ADDR_MAX_BURST);

  srt_clock_gate u_base_lo_gate (
    .clk        (clk),
    .enable     (write_base_lo | ~config_rst_n),
    .test_enable(scan_mode),
    .gated_clk  (base_lo_clk)
  );

  srt_clock_gate u_base_hi_gate (
    .clk        (clk),
    .enable     (write_base_hi | ~config_rst_n),
    .test_enable(scan_mode),
    .gated_clk  (base_hi_clk)
  );

  srt_clock_gate u_max_burst_gate (
    .clk        (clk),
    .enable     (write_max_burst | ~config_rst_n),
    .test_enable(scan_mode),
    .gated_clk  (max_burst_clk)
  );

  always_ff @(posedge base_lo_clk) begin
    if (!config_rst_n) begin
      base_lo_q <= '0;
    end else begin
      base_lo_q <= wdata_q[31:5];
    end
  end

  always_ff @(posedge base_hi_clk) begin
    if (!config_rst_n) begin
      base_hi_q <= '0;
    end else begin
      base_hi_q <= wdata_q[15:0];
    end
  end

  always_ff @(posedge max_burst_clk) begin
    if (!config_rst_n) begin
      max_burst_q <= 4'd8;
    end else if (wdata_q == 32'd0) begin
      max_burst_q <= 4'd1;
    end else if (wdata_q > 32'd8) begin
      max_burst_q <= 4'd8;
    end else begin
      max_burst_q <= wdata_q[3:0];
    end
  end

  assign desc_base = {base_hi_q, base_lo_q};
  assign max_burst = max_burst_q;

  // Counters, cleared by the core reset. Their events are registered first, to keep the
  // adders off the paths that make them.
  logic        fill_put_q;
  logic        fill_returned_q;
  logic        read_error_q;
  logic        ring_error_q;
  logic [1:0]  retry_q;
  logic [31:0] fills_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_put_q <= 1'b0;
      fill_returned_q <= 1'b0;
      read_error_q <= 1'b0;
      ring_error_q <= 1'b0;
      retry_q <= '0;
    end else begin
      fill_put_q <= fill_put;
      fill_returned_q <= fill_returned;
      read_error_q <= read_error;
      ring_error_q <= ring_error;
      retry_q <= retry;
    end
  end

  logic        fills_clk;
  logic        read_errors_clk;
  logic        ring_errors_clk;
  logic        retries_clk;

  always_comb begin
    fills_next = fills_q;
    if (fill_put_q & ~fill_returned_q) begin
      fills_next = fills_q + 1'b1;
    end else if (fill_returned_q & ~fill_put_q) begin
      fills_next = fills_q - 1'b1;
    end
  end

  srt_clock_gate u_fills_gate (
    .clk        (clk),
    .enable     ((fill_put_q != fill_returned_q) | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (fills_clk)
  );

  srt_clock_gate u_read_errors_gate (
    .clk        (clk),
    .enable     (read_error_q | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (read_errors_clk)
  );

  srt_clock_gate u_ring_errors_gate (
    .clk        (clk),
    .enable     (ring_error_q | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (ring_errors_clk)
  );

  srt_clock_gate u_retries_gate (
    .clk        (clk),
    .enable     ((|retry_q) | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (retries_clk)
  );

  always_ff @(posedge fills_clk) begin
    if (!rst_n) begin
      fills_q <= '0;
    end else begin
      fills_q <= fills_next;
    end
  end

  always_ff @(posedge read_errors_clk) begin
    if (!rst_n) begin
      read_errors_q <= '0;
    end else begin
      read_errors_q <= read_errors_q + 1'b1;
    end
  end

  always_ff @(posedge ring_errors_clk) begin
    if (!rst_n) begin
      ring_errors_q <= '0;
    end else begin
      ring_errors_q <= ring_errors_q + 1'b1;
    end
  end

  always_ff @(posedge retries_clk) begin
    if (!rst_n) begin
      retries_q <= '0;
    end else begin
      retries_q <= retries_q + 32'(retry_q[0]) + 32'(retry_q[1]);
    end
  end

endmodule
