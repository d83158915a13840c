// Fill ring registers of the strip, for injection, the west crossing and the return check
module srt_ring
  import srt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // Word from the range builder
  input  logic                inject_valid,
  input  logic [SLICE_W-1:0]  inject_slice,
  input  logic [ENTRY_W-1:0]  inject_entry,
  input  logic [ROW_W-1:0]    inject_row,
  input  logic                inject_error,
  input  logic [DESC_W-1:0]   inject_data,

  // Into slice 0
  output logic                head_valid,
  output logic [SLICE_W-1:0]  head_slice,
  output logic [ENTRY_W-1:0]  head_entry,
  output logic [ROW_W-1:0]    head_row,
  output logic                head_error,
  output logic [DESC_W-1:0]   head_data,

  // Out of slice 3
  input  logic                row_a_valid,
  input  logic [SLICE_W-1:0]  row_a_slice,
  input  logic [ENTRY_W-1:0]  row_a_entry,
  input  logic [ROW_W-1:0]    row_a_row,
  input  logic                row_a_error,
  input  logic [DESC_W-1:0]   row_a_data,

  // Into slice 4
  output logic                cross_valid,
  output logic [SLICE_W-1:0]  cross_slice,
  output logic [ENTRY_W-1:0]  cross_entry,
  output logic [ROW_W-1:0]    cross_row,
  output logic                cross_error,
  output logic [DESC_W-1:0]   cross_data,

  // Out of slice 7
  input  logic                tail_valid,
  output logic                ring_error
);

  // Injection register. The data is held inverted because the library's flops have only
  // a QN output, so the R register before it and the slice after it need no inverters.
  logic              inject_clk;
  logic [DESC_W-1:0] head_data_n_q;

  srt_clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (inject_valid),
    .test_enable(scan_mode),
    .gated_clk  (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    head_slice <= inject_slice;
    head_entry <= inject_entry;
    head_row <= inject_row;
    head_error <= inject_error;
    head_data_n_q <= ~inject_data;
  end

  assign head_data = ~head_data_n_q;

  // Crossing register
  logic cross_clk;

  srt_clock_gate u_cross_gate (
    .clk        (clk),
    .enable     (row_a_valid),
    .test_enable(scan_mode),
    .gated_clk  (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_slice <= row_a_slice;
    cross_entry <= row_a_entry;
    cross_row <= row_a_row;
    cross_error <= row_a_error;
    cross_data <= row_a_data;
  end

  // Valid bits and the return check. A word still valid after slice 7 was taken by no
  // slice, so it is only counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      cross_valid <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      head_valid <= inject_valid;
      cross_valid <= row_a_valid;
      ring_error <= tail_valid;
    end
  end

endmodule
