// Epoch reference counters and the drain broadcast. Each epoch keeps its tile count and
// the draw's own reference apart, with flags for its last beat and for the slices that
// have written its draw. The oldest live epoch drains once all of these allow it, at most
// one a cycle and always in epoch order.
module srt_epoch
  import srt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // Draw events from the command unit
  input  logic                              draw_start,
  input  logic                              draw_end,
  input  logic [EPOCH_W-1:0]                draw_epoch,

  // Tile events
  input  logic                              tile_launch_valid,
  input  logic [EPOCH_W-1:0]                tile_launch_epoch,
  input  logic                              tile_launch_last,
  input  logic                              tile_retire_valid,
  input  logic [EPOCH_W-1:0]                tile_retire_epoch,

  // Bound-epoch reports from the slices
  input  logic [N_SLICES-1:0]               bind_done_valid,
  input  logic [N_SLICES-1:0][EPOCH_W-1:0]  bind_done_epoch,

  // Drain broadcast, one register beside each slice
  output logic [N_SLICES-1:0]               drain_valid,
  output logic [N_SLICES-1:0][EPOCH_W-1:0]  drain_epoch,

  // Live window
  output logic [N_EPOCHS-1:0]               live,
  output logic [EPOCH_W-1:0]                oldest,
  output logic [EPOCH_W:0]                  live_count,
  output logic [31:0]                       event_error_count
);

  localparam int TILE_W = 12;

  // Draw events, registered to keep the link pins away from the counters
  logic               start_q;
  logic               end_q;
  logic [EPOCH_W-1:0] draw_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      start_q <= draw_start;
      end_q <= draw_end;
    end
  end

  always_ff @(posedge clk) begin
    draw_epoch_q <= draw_epoch;
  end

  // Tile events, two registers deep so that an event meets the draw events of the same
  // edge in the same cycle
  logic               launch_in_q;
  logic               last_in_q;
  logic               retire_in_q;
  logic [EPOCH_W-1:0] launch_epoch_in_q;
  logic [EPOCH_W-1:0] retire_epoch_in_q;
  logic               launch_q;
  logic               last_q;
  logic               retire_q;
  logic [EPOCH_W-1:0] launch_epoch_q;
  logic [EPOCH_W-1:0] retire_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_in_q <= 1'b0;
      last_in_q <= 1'b0;
      retire_in_q <= 1'b0;
      launch_q <= 1'b0;
      last_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      launch_in_q <= tile_launch_valid;
      last_in_q <= tile_launch_last;
      retire_in_q <= tile_retire_valid;
      launch_q <= launch_in_q;
      last_q <= last_in_q;
      retire_q <= retire_in_q;
    end
  end

  always_ff @(posedge clk) begin
    launch_epoch_in_q <= tile_launch_epoch;
    retire_epoch_in_q <= tile_retire_epoch;
    launch_epoch_q <= launch_epoch_in_q;
    retire_epoch_q <= retire_epoch_in_q;
  end

  // Bound-epoch capture
  logic [N_SLICES-1:0]              done_valid_q;
  logic [N_SLICES-1:0][EPOCH_W-1:0] done_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= bind_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_epoch_q <= bind_done_epoch;
  end

  // Per-epoch state
  logic [N_EPOCHS-1:0]                 live_q;
  logic [N_EPOCHS-1:0]                 draw_ref_q;
  logic [N_EPOCHS-1:0]                 last_taken_q;
  logic [N_EPOCHS-1:0]                 tiles_zero_q;
  logic [N_EPOCHS-1:0][N_SLICES-1:0]   bound_q;
  logic [N_EPOCHS-1:0][TILE_W-1:0]     tiles_q;
  logic [EPOCH_W-1:0]                  oldest_q;
  logic [EPOCH_W:0]                    live_count_q;

  // A start still in its register already counts, so that the link sees every live epoch
  assign live = live_q;
  assign oldest = oldest_q;
  assign live_count = live_count_q + (EPOCH_W + 1)'(start_q);

  // Event checks
  logic              launch_live;
  logic              retire_live;
  logic              launch_ok;
  logic              last_ok;
  logic              retire_ok;
  logic              same_epoch;
  logic [TILE_W-1:0] launch_count;
  logic [TILE_W-1:0] retire_count;
  logic [TILE_W-1:0] launch_count_next;
  logic [TILE_W-1:0] retire_count_next;
  logic              launch_count_full;
  logic              retire_count_zero;

  assign launch_live = live_q[launch_epoch_q];
  assign retire_live = live_q[retire_epoch_q];
  assign same_epoch = launch_epoch_q == retire_epoch_q;

  assign launch_ok = launch_q & launch_live & ~launch_count_full;
  assign last_ok = last_q & launch_live & draw_ref_q[launch_epoch_q];

  // A launch of the same epoch in the same cycle is counted first, so it covers the retire.
  assign retire_ok = retire_q & retire_live
                   & (~tiles_zero_q[retire_epoch_q] | (launch_ok & same_epoch));

  assign launch_count = tiles_q[launch_epoch_q];
  assign retire_count = tiles_q[retire_epoch_q];
  assign launch_count_next = launch_count + 1'b1;
  assign retire_count_next = retire_count - 1'b1;
  assign launch_count_full = &launch_count;
  assign retire_count_zero = retire_count == TILE_W'(1);

  // Event errors, counted a cycle later
  logic [1:0]  error_adds;
  logic [1:0]  error_adds_q;
  logic        error_any;
  logic        error_clk;
  logic [31:0] error_count_q;

  assign error_adds = 2'(launch_q && !launch_ok)
                    + 2'(last_q && !last_ok)
                    + 2'(retire_q && !retire_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_adds_q <= 2'd0;
    end else begin
      error_adds_q <= error_adds;
    end
  end

  assign error_any = error_adds_q != 2'd0;
  assign event_error_count = error_count_q;

  srt_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (error_any | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_count_q <= '0;
    end else begin
      error_count_q <= error_count_q + 32'(error_adds_q);
    end
  end

  // Drain decision
  logic [N_EPOCHS-1:0] drainable;
  logic                launch_at_oldest;
  logic                drain_now;

  for (genvar epoch = 0; epoch < N_EPOCHS; epoch++) begin : g_drainable
    assign drainable[epoch] = live_q[epoch] & tiles_zero_q[epoch] & ~draw_ref_q[epoch]
                            & last_taken_q[epoch] & (&bound_q[epoch]);
  end

  // A launch into an epoch whose count is already zero must not be lost in a drain.
  assign launch_at_oldest = launch_q & (launch_epoch_q == oldest_q);
  assign drain_now = drainable[oldest_q] & ~launch_at_oldest;

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_drain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_valid[slice] <= 1'b0;
      end else begin
        drain_valid[slice] <= drain_now;
      end
    end

    always_ff @(posedge clk) begin
      drain_epoch[slice] <= oldest_q;
    end
  end

  // Window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= '0;
      live_count_q <= '0;
    end else begin
      if (drain_now) begin
        oldest_q <= oldest_q + 1'b1;
      end
      if (start_q & ~drain_now) begin
        live_count_q <= live_count_q + 1'b1;
      end else if (drain_now & ~start_q) begin
        live_count_q <= live_count_q - 1'b1;
      end
    end
  end

  // Epoch flags
  for (genvar epoch = 0; epoch < N_EPOCHS; epoch++) begin : g_epoch
    logic start_here;
    logic launch_here;
    logic retire_here;
    logic tiles_write;
    logic [TILE_W-1:0] tiles_next;
    logic tiles_clk;
    logic [TILE_W-1:0] count_q;
    logic [N_SLICES-1:0] bound_set;

    assign start_here = start_q & (draw_epoch_q == EPOCH_W'(epoch));
    assign launch_here = launch_ok & (launch_epoch_q == EPOCH_W'(epoch));
    assign retire_here = retire_ok & (retire_epoch_q == EPOCH_W'(epoch));

    for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_bound
      assign bound_set[slice] = done_valid_q[slice] & (done_epoch_q[slice] == EPOCH_W'(epoch));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q[epoch] <= 1'b0;
        draw_ref_q[epoch] <= 1'b0;
        last_taken_q[epoch] <= 1'b0;
        bound_q[epoch] <= '0;
      end else if (start_here) begin
        live_q[epoch] <= 1'b1;
        draw_ref_q[epoch] <= 1'b1;
        last_taken_q[epoch] <= end_q;
        bound_q[epoch] <= '0;
      end else begin
        if (drain_now & (oldest_q == EPOCH_W'(epoch))) begin
          live_q[epoch] <= 1'b0;
        end
        if (last_ok & (launch_epoch_q == EPOCH_W'(epoch))) begin
          draw_ref_q[epoch] <= 1'b0;
        end
        if (end_q & (draw_epoch_q == EPOCH_W'(epoch))) begin
          last_taken_q[epoch] <= 1'b1;
        end
        bound_q[epoch] <= bound_q[epoch] | bound_set;
      end
    end

    // Tile count: a launch and a retire of this epoch in one cycle cancel.
    assign tiles_write = start_here | (launch_here != retire_here);

    always_comb begin
      if (start_here) begin
        tiles_next = '0;
      end else if (launch_here) begin
        tiles_next = launch_count_next;
      end else begin
        tiles_next = retire_count_next;
      end
    end

    srt_clock_gate u_tiles_gate (
      .clk        (clk),
      .enable     (tiles_write),
      .test_enable(scan_mode),
      .gated_clk  (tiles_clk)
    );

    always_ff @(posedge tiles_clk) begin
      count_q <= tiles_next;
    end

    assign tiles_q[epoch] = count_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tiles_zero_q[epoch] <= 1'b1;
      end else if (start_here) begin
        tiles_zero_q[epoch] <= 1'b1;
      end else if (launch_here & ~retire_here) begin
        tiles_zero_q[epoch] <= 1'b0;
      end else if (retire_here & ~launch_here) begin
        tiles_zero_q[epoch] <= retire_count_zero;
      end
    end
  end

endmodule
