// Command link. Beats are taken into the link register at the west end, numbered with the
// epoch of their draw and split into one lane word per slice, which a register beside each
// slice drives onto its bind port. cmd_ready is computed a cycle ahead from the bind
// credits of every slice and from the number of live epochs.
module srt_cmd
  import srt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // Command link
  input  logic                              cmd_valid,
  output logic                              cmd_ready,
  input  logic [LINK_W-1:0]                 cmd_data,
  input  logic [ROW_W-1:0]                  cmd_row,
  input  logic [LANES-1:0]                  cmd_mask,
  input  logic                              cmd_last,
  output logic [EPOCH_W-1:0]                cmd_epoch,

  // Draw events to the epoch unit
  output logic                              draw_start,
  output logic                              draw_end,
  output logic [EPOCH_W-1:0]                draw_epoch,
  input  logic [EPOCH_W:0]                  live_count,

  // Lane words to the slices
  output logic [N_SLICES-1:0]               bind_valid,
  output logic [N_SLICES-1:0]               bind_mask,
  output logic [N_SLICES-1:0]               bind_last,
  output logic [N_SLICES-1:0][EPOCH_W-1:0]  bind_epoch,
  output logic [N_SLICES-1:0][ROW_W-1:0]    bind_row,
  output logic [N_SLICES-1:0][HANDLE_W-1:0] bind_handle,
  input  logic [N_SLICES-1:0]               bind_credit
);

  localparam int CREDITS = 8;
  localparam int CREDIT_W = 4;

  logic                accept;
  logic                ready_q;
  logic                boundary_q;
  logic [EPOCH_W-1:0]  epoch_q;

  assign accept = cmd_valid & ready_q;
  assign cmd_ready = ready_q;
  assign cmd_epoch = epoch_q;

  // Draw numbering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      boundary_q <= 1'b1;
    end else if (accept) begin
      boundary_q <= cmd_last;
      if (cmd_last) begin
        epoch_q <= epoch_q + 1'b1;
      end
    end
  end

  assign draw_start = accept & boundary_q;
  assign draw_end = accept & cmd_last;
  assign draw_epoch = epoch_q;

  // Link input register
  logic                in_valid_q;
  logic [LINK_W-1:0]   in_data_q;
  logic [ROW_W-1:0]    in_row_q;
  logic [LANES-1:0]    in_mask_q;
  logic                in_last_q;
  logic [EPOCH_W-1:0]  in_epoch_q;
  logic                in_clk;

  srt_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_mode),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= cmd_data;
    in_row_q <= cmd_row;
    in_mask_q <= cmd_mask;
    in_last_q <= cmd_last;
    in_epoch_q <= epoch_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // Lane registers, one beside each slice. The handle is held inverted: the library's
  // flops have only a QN output, so both ends of this bank then need no inverters.
  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_lane
    logic                word_valid;
    logic                lane_clk;
    logic                mask_q;
    logic                last_q;
    logic [EPOCH_W-1:0]  lane_epoch_q;
    logic [ROW_W-1:0]    row_q;
    logic [HANDLE_W-1:0] handle_n_q;

    assign word_valid = in_valid_q & (in_mask_q[lane] | in_last_q);

    srt_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (word_valid),
      .test_enable(scan_mode),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      mask_q <= in_mask_q[lane];
      last_q <= in_last_q;
      lane_epoch_q <= in_epoch_q;
      row_q <= in_row_q;
      handle_n_q <= ~in_data_q[HANDLE_W*lane +: HANDLE_W];
    end

    assign bind_mask[lane] = mask_q;
    assign bind_last[lane] = last_q;
    assign bind_epoch[lane] = lane_epoch_q;
    assign bind_row[lane] = row_q;
    assign bind_handle[lane] = ~handle_n_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bind_valid[lane] <= 1'b0;
      end else begin
        bind_valid[lane] <= word_valid;
      end
    end
  end

  // Bind credits
  logic [N_SLICES-1:0]               credit_return_q;
  logic [N_SLICES-1:0][CREDIT_W-1:0] credits_q;
  logic [N_SLICES-1:0]               spend;
  logic [N_SLICES-1:0]               lane_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= bind_credit;
    end
  end

  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_credit
    logic have_one;
    logic have_two;

    assign spend[lane] = accept & (cmd_mask[lane] | cmd_last);
    assign have_one = credits_q[lane] != '0;
    assign have_two = credits_q[lane] > CREDIT_W'(1);

    // A returned credit always leaves one, so only a spend needs a second. Written this
    // way, the link pins stay a few gates from cmd_ready.
    assign lane_ok[lane] = credit_return_q[lane] | (spend[lane] ? have_two : have_one);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[lane] <= CREDIT_W'(CREDITS);
      end else if (spend[lane] != credit_return_q[lane]) begin
        if (spend[lane]) begin
          credits_q[lane] <= credits_q[lane] - 1'b1;
        end else begin
          credits_q[lane] <= credits_q[lane] + 1'b1;
        end
      end
    end
  end

  // Link ready for the next cycle
  logic boundary_next;
  logic epochs_full_next;

  assign boundary_next = accept ? cmd_last : boundary_q;
  assign epochs_full_next = (live_count == (EPOCH_W + 1)'(N_EPOCHS))
                          | ((live_count == (EPOCH_W + 1)'(N_EPOCHS - 1)) & draw_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (&lane_ok) & ~(boundary_next & epochs_full_next);
    end
  end

endmodule
