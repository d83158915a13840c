// Range builder and AXI read master. Allocation notices wait in one FIFO per lane, and one
// head a cycle is taken into the open burst, which grows while each handle is one more than
// the last, within one 4 KB page and MAX_BURST beats, and otherwise closes into the AR
// register. The burst table by ARID turns each R beat into a ring word, and the AXI keeper at
// the bottom has its own reset, so that bursts started before a core reset can finish.
module srt_range
  import srt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              keeper_rst_n,
  input  logic                              core_sync_n,
  input  logic                              scan_mode,
  output logic                              core_release,

  // Configuration
  input  logic [AXI_ADDR_W-1:5]             desc_base,
  input  logic [3:0]                        max_burst,

  // Allocation notices from the slices
  input  logic [N_SLICES-1:0]               alloc_valid,
  input  logic [N_SLICES-1:0][ROW_W-1:0]    alloc_row,
  input  logic [N_SLICES-1:0][ENTRY_W-1:0]  alloc_entry,
  input  logic [N_SLICES-1:0][HANDLE_W-1:0] alloc_handle,
  output logic [N_SLICES-1:0]               alloc_credit,

  // AXI4 read master
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_ADDR_W-1:0]             axi_araddr,
  output logic [AXI_ID_W-1:0]               axi_arid,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [AXI_DATA_W-1:0]             axi_rdata,
  input  logic [AXI_ID_W-1:0]               axi_rid,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // Ring word to the injection register
  output logic                              ring_valid,
  output logic [SLICE_W-1:0]                ring_slice,
  output logic [ENTRY_W-1:0]                ring_entry,
  output logic [ROW_W-1:0]                  ring_row,
  output logic                              ring_error,
  output logic [DESC_W-1:0]                 ring_data,

  // Counter event
  output logic                              read_error
);

  // The address is DESC_BASE + handle * 32 modulo 2^48, so only the low 43 bits of a
  // handle reach it. The FIFOs keep those bits alone, and the range check uses no more.
  localparam int ADDR_HANDLE_W = AXI_ADDR_W - 5;
  localparam int DEPTH = 8;
  localparam int PTR_W = 3;
  localparam int N_IDS = 1 << AXI_ID_W;
  localparam int SPOT_W = ENTRY_W + ROW_W;

  typedef struct packed {
    logic [ROW_W-1:0]         row;
    logic [ENTRY_W-1:0]       entry;
    logic [ADDR_HANDLE_W-1:0] handle;
  } notice_t;

  // Whether a handle is the one after another. The bits in which they differ must be a run of
  // ones from bit 0, and the older handle must hold ones below the top of that run and a zero
  // at its top. This needs no carry chain. A wrap to zero does not count, which only ends a
  // burst early.
  function automatic logic follows(input logic [ADDR_HANDLE_W-1:0] next,
                                   input logic [ADDR_HANDLE_W-1:0] value);
    logic [ADDR_HANDLE_W:0]   flips;
    logic [ADDR_HANDLE_W-1:0] run_ok;
    logic [ADDR_HANDLE_W-1:0] value_ok;
    flips = {1'b0, next ^ value};
    for (int index = 0; index < ADDR_HANDLE_W; index++) begin
      run_ok[index] = flips[index] | ~flips[index + 1];
      value_ok[index] = ~flips[index] | (value[index] == flips[index + 1]);
    end
    follows = flips[0] & (&run_ok) & (&value_ok);
  endfunction

  function automatic logic [N_SLICES-1:0] first_lane(input logic [N_SLICES-1:0] bits);
    for (int index = 0; index < N_SLICES; index++) begin
      first_lane[index] = bits[index] & ~|(bits & N_SLICES'((1 << index) - 1));
    end
  endfunction

  // Notice capture beside each slice. The wire from the slice takes most of the cycle, so the
  // notice is registered as it comes and every decision waits for the next stage.
  logic    [N_SLICES-1:0] notice_valid_q;
  notice_t [N_SLICES-1:0] notice_q;

  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_capture
    logic    capture_clk;
    notice_t word_q;

    srt_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (alloc_valid[lane]),
      .test_enable(scan_mode),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q.row <= alloc_row[lane];
      word_q.entry <= alloc_entry[lane];
      word_q.handle <= alloc_handle[lane][ADDR_HANDLE_W-1:0];
    end

    assign notice_q[lane] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid_q <= '0;
    end else begin
      notice_valid_q <= alloc_valid;
    end
  end

  // Notice FIFOs
  logic    [N_SLICES-1:0] lane_ready;
  logic    [N_SLICES-1:0] pop;
  notice_t [N_SLICES-1:0] lane_head;

  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_fifo
    notice_t [DEPTH-1:0] words;
    logic    [PTR_W-1:0] write_ptr_q;
    logic    [PTR_W-1:0] read_ptr_q;
    logic    [PTR_W:0]   count_q;
    logic    [PTR_W:0]   count_next;
    logic                ready_q;
    logic                push;

    assign push = notice_valid_q[lane];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_word
      logic    word_clk;
      notice_t word_q;

      srt_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (push & (write_ptr_q == PTR_W'(slot))),
        .test_enable(scan_mode),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= notice_q[lane];
      end

      assign words[slot] = word_q;
    end

    assign count_next = count_q + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop[lane]);
    assign lane_ready[lane] = ready_q;
    assign lane_head[lane] = words[read_ptr_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
        ready_q <= 1'b0;
      end else begin
        if (push) begin
          write_ptr_q <= write_ptr_q + 1'b1;
        end
        if (pop[lane]) begin
          read_ptr_q <= read_ptr_q + 1'b1;
        end
        count_q <= count_next;
        ready_q <= count_next != '0;
      end
    end
  end

  // ID offer
  logic [N_IDS-1:0]    id_busy_q;
  logic                offer_valid_q;
  logic [AXI_ID_W-1:0] offer_id_q;
  logic [1:0]          ar_credit_q;
  logic                ar_taken_q;
  logic [N_IDS-1:0]    id_free;
  logic                ar_ok;

  assign ar_ok = offer_valid_q & (ar_credit_q != 2'd0);

  always_comb begin
    id_free = ~id_busy_q;
    if (offer_valid_q) begin
      id_free[offer_id_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      offer_id_q <= '0;
    end else begin
      offer_valid_q <= |id_free;
      for (int id = N_IDS - 1; id >= 0; id--) begin
        if (id_free[id]) begin
          offer_id_q <= AXI_ID_W'(id);
        end
      end
    end
  end

  // Lane choice, one head a cycle. The lane taken last keeps its turn for up to MAX_BURST
  // notices in a row, so that the round robin does not split a run of consecutive handles.
  logic                taken_valid_q;
  logic                take_ready;
  logic                take;
  logic                stay;
  logic                stay_q;
  logic [3:0]          run_q;
  logic [3:0]          run_next;
  logic [N_SLICES-1:0] last_lane_q;
  logic [N_SLICES-1:0] after_q;
  logic [N_SLICES-1:0] ahead;
  logic [N_SLICES-1:0] grant;
  logic [PTR_W-1:0]    grant_lane;
  notice_t             grant_notice;

  assign ahead = lane_ready & after_q;
  assign stay = stay_q & (|(lane_ready & last_lane_q));
  assign take = (|lane_ready) & take_ready;
  assign pop = take ? grant : '0;
  assign run_next = stay ? run_q + 4'd1 : 4'd1;

  always_comb begin
    if (stay) begin
      grant = last_lane_q;
    end else if (|ahead) begin
      grant = first_lane(ahead);
    end else begin
      grant = first_lane(lane_ready);
    end

    grant_lane = '0;
    grant_notice = '0;
    for (int index = 0; index < N_SLICES; index++) begin
      grant_lane = grant_lane | (PTR_W'(index) & {PTR_W{grant[index]}});
      grant_notice = grant_notice | (lane_head[index] & {$bits(notice_t){grant[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane_q <= '0;
      after_q <= '1;
      run_q <= '0;
      stay_q <= 1'b0;
    end else if (take) begin
      last_lane_q <= grant;
      for (int index = 0; index < N_SLICES; index++) begin
        after_q[index] <= |(grant & N_SLICES'((1 << index) - 1));
      end
      run_q <= run_next;
      stay_q <= run_next < max_burst;
    end
  end

  // Taken notice
  logic             taken_clk;
  logic [PTR_W-1:0] taken_lane_q;
  notice_t          taken_q;

  srt_clock_gate u_taken_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_mode),
    .gated_clk  (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_lane_q <= grant_lane;
    taken_q <= grant_notice;
  end

  // Open burst. The taken notice extends it when it comes from the same lane with the next
  // handle, in the same page and within MAX_BURST. Otherwise the burst closes into the burst
  // register, as it also does in a cycle with no notice, and the notice opens the next one.
  logic                         open_valid_q;
  logic [PTR_W-1:0]             open_lane_q;
  logic [3:0]                   open_length_q;
  logic [ADDR_HANDLE_W-1:0]     open_address_q;
  logic [6:0]                   open_page_base_q;
  logic [3:0]                   open_max_q;
  logic [ADDR_HANDLE_W-1:0]     open_last_q;
  logic                         open_page_end_q;
  logic [6:0]                   page_base;
  logic [DEPTH-1:0][SPOT_W-1:0] open_spots;
  logic                         extend;
  logic                         start;
  logic                         fire;
  logic                         open_clk;
  logic                         last_clk;

  assign extend = taken_valid_q & open_valid_q & (taken_lane_q == open_lane_q)
                & follows(taken_q.handle, open_last_q) & ~open_page_end_q
                & (open_length_q < open_max_q);
  assign start = taken_valid_q & ~extend & (~open_valid_q | ar_ok);
  assign fire = rst_n & open_valid_q & ~extend & ar_ok;

  // A new head is taken while the open burst can close, without waiting for the compare of
  // the taken notice, which keeps the compare off the FIFO pointers. While the AR side is
  // full, a taken notice that extends the burst still leaves, and no head follows it.
  assign take_ready = ~taken_valid_q | ~open_valid_q | ar_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid_q <= 1'b0;
    end else if (take_ready) begin
      taken_valid_q <= take;
    end else if (extend) begin
      taken_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
      open_lane_q <= '0;
      open_length_q <= '0;
    end else if (start) begin
      open_valid_q <= 1'b1;
      open_lane_q <= taken_lane_q;
      open_length_q <= 4'd1;
    end else if (extend) begin
      open_length_q <= open_length_q + 4'd1;
    end else if (fire) begin
      open_valid_q <= 1'b0;
    end
  end

  srt_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_mode),
    .gated_clk  (open_clk)
  );

  // A burst takes DESC_BASE and MAX_BURST once, as it opens, and keeps them until it leaves,
  // so that its page check and its address use one base even when a register write comes
  // while it waits behind a full AR side.
  always_ff @(posedge open_clk) begin
    open_address_q <= desc_base + taken_q.handle;
    open_page_base_q <= desc_base[11:5];
    open_max_q <= max_burst;
  end

  // The page ends after this notice when its offset in the page, DESC_BASE[11:5] plus
  // handle[6:0], is all ones, so the adder is replaced by a compare with ~DESC_BASE[11:5].
  assign page_base = extend ? open_page_base_q : desc_base[11:5];

  srt_clock_gate u_last_gate (
    .clk        (clk),
    .enable     (start | extend),
    .test_enable(scan_mode),
    .gated_clk  (last_clk)
  );

  always_ff @(posedge last_clk) begin
    open_last_q <= taken_q.handle;
    open_page_end_q <= taken_q.handle[6:0] == ~page_base;
  end

  for (genvar spot = 0; spot < DEPTH; spot++) begin : g_spot
    logic              spot_clk;
    logic [SPOT_W-1:0] spot_q;

    srt_clock_gate u_spot_gate (
      .clk        (clk),
      .enable     (spot == 0 ? start : extend & (open_length_q == 4'(spot))),
      .test_enable(scan_mode),
      .gated_clk  (spot_clk)
    );

    always_ff @(posedge spot_clk) begin
      spot_q <= {taken_q.entry, taken_q.row};
    end

    assign open_spots[spot] = spot_q;
  end

  // AR credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credit_q <= 2'd2;
    end else if (fire & ~ar_taken_q) begin
      ar_credit_q <= ar_credit_q - 1'b1;
    end else if (ar_taken_q & ~fire) begin
      ar_credit_q <= ar_credit_q + 1'b1;
    end
  end

  // Burst register
  logic                     burst_valid_q;
  logic [AXI_ID_W-1:0]      burst_id_q;
  logic [3:0]               burst_length_q;
  logic [ADDR_HANDLE_W-1:0] burst_address_q;
  logic                     burst_clk;

  srt_clock_gate u_burst_gate (
    .clk        (clk),
    .enable     (fire),
    .test_enable(scan_mode),
    .gated_clk  (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_id_q <= offer_id_q;
    burst_length_q <= open_length_q;
    burst_address_q <= open_address_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= 1'b0;
    end else begin
      burst_valid_q <= fire;
    end
  end

  // A credit goes back to the slice as each notice leaves its FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit <= '0;
    end else begin
      alloc_credit <= pop;
    end
  end

  // Burst table: the lane and the open burst's targets, by ARID
  logic [N_IDS-1:0][PTR_W-1:0]             table_lane;
  logic [N_IDS-1:0][DEPTH-1:0][SPOT_W-1:0] table_spots;

  for (genvar id = 0; id < N_IDS; id++) begin : g_table
    logic                         table_clk;
    logic [PTR_W-1:0]             lane_q;
    logic [DEPTH-1:0][SPOT_W-1:0] spots_q;

    srt_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (fire & (offer_id_q == AXI_ID_W'(id))),
      .test_enable(scan_mode),
      .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
      lane_q <= open_lane_q;
      spots_q <= open_spots;
    end

    assign table_lane[id] = lane_q;
    assign table_spots[id] = spots_q;
  end

  // R beats onto the ring
  logic                         beat_valid_q;
  logic [AXI_ID_W-1:0]          beat_id_q;
  logic [1:0]                   beat_resp_q;
  logic                         beat_last_q;
  logic [AXI_DATA_W-1:0]        beat_data_q;
  logic                         beat_run;
  logic [N_IDS-1:0][PTR_W-1:0]  beat_count_q;
  logic [N_IDS-1:0][SPOT_W-1:0] id_spot;
  logic [SPOT_W-1:0]            beat_spot;

  assign beat_run = beat_valid_q & rst_n;

  for (genvar id = 0; id < N_IDS; id++) begin : g_id_spot
    assign id_spot[id] = table_spots[id][beat_count_q[id]];
  end

  assign beat_spot = id_spot[beat_id_q];

  assign ring_valid = beat_run;
  assign ring_slice = table_lane[beat_id_q];
  assign ring_entry = beat_spot[SPOT_W-1:ROW_W];
  assign ring_row = beat_spot[ROW_W-1:0];
  assign ring_error = beat_resp_q != 2'b00;
  assign ring_data = beat_data_q;
  assign read_error = beat_run & (beat_resp_q != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
    end else if (beat_run) begin
      if (beat_last_q) begin
        beat_count_q[beat_id_q] <= '0;
      end else begin
        beat_count_q[beat_id_q] <= beat_count_q[beat_id_q] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy_q <= '0;
    end else begin
      if (fire) begin
        id_busy_q[offer_id_q] <= 1'b1;
      end
      if (beat_run & beat_last_q) begin
        id_busy_q[beat_id_q] <= 1'b0;
      end
    end
  end

  // Address stage
  localparam int AR_W = ADDR_HANDLE_W + AXI_ID_W + 3;

  logic            ar_push;
  logic [AR_W-1:0] push_word;

  assign ar_push = burst_valid_q & rst_n;
  assign push_word = {burst_address_q, burst_id_q, 3'(burst_length_q - 1'b1)};

  // AXI keeper: the AR output register with a skid register behind it, the R input
  // register and the count of bursts in flight. None of it is touched by a core reset
  // alone. The credits above keep the skid register free whenever a word is pushed.
  logic            ar_valid_q;
  logic            skid_valid_q;
  logic [AR_W-1:0] ar_word_q;
  logic [AR_W-1:0] skid_word_q;
  logic            ar_load;
  logic            ar_pop;
  logic            ar_clk;
  logic            skid_clk;
  logic [4:0]      bursts_q;
  logic            keeper_busy;
  logic            draining_q;
  logic            rready_q;

  assign ar_pop = ar_valid_q & axi_arready;
  assign ar_load = ~ar_valid_q | axi_arready;

  srt_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (ar_push),
    .test_enable(scan_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word_q <= push_word;
  end

  srt_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_load),
    .test_enable(scan_mode),
    .gated_clk  (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word_q <= skid_valid_q ? skid_word_q : push_word;
  end

  // During a core reset the word in the skid register was never shown on the bus, so it
  // is dropped. The word on the bus stays until ARREADY.
  always_ff @(posedge clk) begin
    if (!keeper_rst_n) begin
      ar_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ar_taken_q <= 1'b0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= rst_n & (skid_valid_q | ar_push);
        skid_valid_q <= rst_n & skid_valid_q & ar_push;
      end else begin
        skid_valid_q <= rst_n & (skid_valid_q | ar_push);
      end
      ar_taken_q <= ar_pop;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = {ar_word_q[AR_W-1:AXI_ID_W+3], 5'd0};
  assign axi_arid = ar_word_q[AXI_ID_W+3-1:3];
  assign axi_arlen = {5'd0, ar_word_q[2:0]};
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_rready = rready_q;

  // R input register
  logic r_clk;

  srt_clock_gate u_r_gate (
    .clk        (clk),
    .enable     (axi_rvalid & rready_q),
    .test_enable(scan_mode),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    beat_id_q <= axi_rid;
    beat_resp_q <= axi_rresp;
    beat_last_q <= axi_rlast;
    beat_data_q <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!keeper_rst_n) begin
      beat_valid_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      beat_valid_q <= axi_rvalid & rready_q;
      rready_q <= 1'b1;
    end
  end

  // Bursts in flight and the hold on the core
  assign keeper_busy = (bursts_q != 5'd0) | ar_valid_q | skid_valid_q | ar_taken_q;

  always_ff @(posedge clk) begin
    if (!keeper_rst_n) begin
      bursts_q <= 5'd0;
      draining_q <= 1'b1;
    end else begin
      bursts_q <= bursts_q + 5'(ar_taken_q) - 5'(beat_valid_q & beat_last_q);
      draining_q <= ~core_sync_n | (draining_q & keeper_busy);
    end
  end

  assign core_release = core_sync_n & ~(draining_q & keeper_busy);

endmodule
