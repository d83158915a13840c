// Ring stage and descriptor fills of one slice
//
// The ring register takes the incoming word every cycle and passes it on, with valid cleared when
// the word's slice field is our own slice_id. Such a word goes into a two-word fill buffer and is
// written into the four descriptor RAMs in the first cycle that no lookup reads them, or at once
// when the buffer is full. The entry table is told one cycle after the RAM write, so that a lookup
// that sees the entry filled always reads the new data.
module srt_fill
  import srt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic [SLICE_W-1:0]  slice_id,

  // Ring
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

  // Descriptor RAM port, also read by the lookups
  input  logic                lookup_request,
  input  logic [ENTRY_W-1:0]  lookup_entry,
  output logic                lookup_blocked,
  output logic                ram_enable,
  output logic                ram_write,
  output logic [ENTRY_W-1:0]  ram_addr,
  output logic [DESC_W-1:0]   ram_write_data,

  // Fill written
  output logic                fill_valid,
  output logic [ENTRY_W-1:0]  fill_entry,
  output logic [ROW_W-1:0]    fill_row,
  output logic                fill_error,
  output logic                rsp_fill_done
);

  // Ring register
  logic               ring_valid_q;
  logic               ring_take_q;
  logic [SLICE_W-1:0] ring_slice_q;
  logic [ENTRY_W-1:0] ring_entry_q;
  logic [ROW_W-1:0]   ring_row_q;
  logic               ring_error_q;
  logic [DESC_W-1:0]  ring_data_q;
  logic               ours;

  assign ours = (ring_in_slice == slice_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid_q <= 1'b0;
      ring_take_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_in_valid && !ours;
      ring_take_q <= ring_in_valid && ours;
    end
  end

  always_ff @(posedge clk) begin
    ring_slice_q <= ring_in_slice;
    ring_entry_q <= ring_in_entry;
    ring_row_q <= ring_in_row;
    ring_error_q <= ring_in_error;
    ring_data_q <= ring_in_data;
  end

  assign ring_out_valid = ring_valid_q;
  assign ring_out_slice = ring_slice_q;
  assign ring_out_entry = ring_entry_q;
  assign ring_out_row = ring_row_q;
  assign ring_out_error = ring_error_q;
  assign ring_out_data = ring_data_q;

  // Fill buffer
  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [ROW_W-1:0]   row;
    logic               error;
    logic [DESC_W-1:0]  data;
  } fill_word_t;

  localparam int BUFFER_DEPTH = 2;

  logic       write_ptr_q;
  logic       read_ptr_q;
  logic [1:0] count_q;
  fill_word_t buffer_words [BUFFER_DEPTH];
  fill_word_t head;
  logic       buffer_full;
  logic       head_write;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic       load;
    logic       slot_clk;
    fill_word_t word_q;

    assign load = ring_take_q && (write_ptr_q == 1'(slot));

    srt_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= '{entry: ring_entry_q, row: ring_row_q, error: ring_error_q, data: ring_data_q};
    end

    assign buffer_words[slot] = word_q;
  end

  assign head = buffer_words[read_ptr_q];
  assign buffer_full = (count_q == 2'd2);

  // Lookups have the RAMs unless the buffer is full, then its oldest word takes them
  assign head_write = (count_q != 2'd0) && (buffer_full || !lookup_request);
  assign lookup_blocked = buffer_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (ring_take_q) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (head_write) begin
        read_ptr_q <= !read_ptr_q;
      end
      count_q <= count_q + 2'(ring_take_q) - 2'(head_write);
    end
  end

  // RAM port
  assign ram_enable = head_write || lookup_request;
  assign ram_write = head_write;
  assign ram_addr = head_write ? head.entry : lookup_entry;
  assign ram_write_data = head.data;

  // Fill event, one cycle after the RAM write
  logic               event_valid_q;
  logic               event_clk;
  logic [ENTRY_W-1:0] event_entry_q;
  logic [ROW_W-1:0]   event_row_q;
  logic               event_error_q;
  logic               done_q;

  srt_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (head_write),
    .test_enable(scan_mode),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_entry_q <= head.entry;
    event_row_q <= head.row;
    event_error_q <= head.error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      event_valid_q <= head_write;
      done_q <= event_valid_q;
    end
  end

  assign fill_valid = event_valid_q;
  assign fill_entry = event_entry_q;
  assign fill_row = event_row_q;
  assign fill_error = event_error_q;
  assign rsp_fill_done = done_q;

`ifndef SYNTHESIS
  // A random start state runs for a few cycles before the reset arrives,
  // and the unit's reset register can pulse low in them while the ring and
  // the top still carry garbage. The checks wait for a reset held for the
  // specification's four cycles.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles >= 3 && rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  no_buffer_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(buffer_full && ring_take_q && !head_write));
`endif

endmodule
