// Range builder and AXI read master. Allocation notices wait in one FIFO per lane, each
// marked at capture when its handle is one more than the lane's previous one within the
// same 4 KB page, so a head and the marked notices behind it leave as one INCR burst. The
// burst table by ARID turns each R beat into a ring word, and the AXI keeper at the bottom
// has its own reset, so that bursts started before a core reset can finish.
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
    logic                     joins;
    logic [ROW_W-1:0]         row;
    logic [ENTRY_W-1:0]       entry;
    logic [ADDR_HANDLE_W-1:0] handle;
  } notice_t;

  // Notice capture beside each slice. The capture register also holds the lane's previous
  // handle, which the new one is compared with.
  logic    [N_SLICES-1:0] notice_valid_q;
  notice_t [N_SLICES-1:0] notice_q;

  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_capture
    logic                     capture_clk;
    logic [ADDR_HANDLE_W-1:0] handle;
    logic [6:0]               page_offset;
    notice_t                  word_q;

    assign handle = alloc_handle[lane][ADDR_HANDLE_W-1:0];
    assign page_offset = desc_base[11:5] + handle[6:0];

    srt_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (alloc_valid[lane]),
      .test_enable(scan_mode),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q.joins <= (handle == word_q.handle + 1'b1) & (page_offset != 7'd0);
      word_q.row <= alloc_row[lane];
      word_q.entry <= alloc_entry[lane];
      word_q.handle <= handle;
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

  // Notice FIFOs and the burst each head could start
  logic [N_SLICES-1:0]                        lane_ready;
  logic [N_SLICES-1:0][PTR_W-1:0]             read_ptr;
  logic [N_SLICES-1:0][3:0]                   run_length;
  logic [N_SLICES-1:0][DEPTH-1:0][SPOT_W-1:0] lane_spots;
  logic [N_SLICES-1:0][ADDR_HANDLE_W-1:0]     lane_head;
  logic [N_SLICES-1:0]                        pop;
  logic [3:0]                                 pop_length;

  for (genvar lane = 0; lane < N_SLICES; lane++) begin : g_fifo
    notice_t [DEPTH-1:0] words;
    logic    [PTR_W-1:0] write_ptr_q;
    logic    [PTR_W-1:0] read_ptr_q;
    logic    [PTR_W:0]   count_q;
    logic    [PTR_W:0]   count_next;
    logic                ready_q;
    logic                push;
    logic    [DEPTH-1:0] chain;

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
      assign lane_spots[lane][slot] = {word_q.entry, word_q.row};
    end

    // Notices behind the head that join it, up to MAX_BURST in all
    assign chain[0] = 1'b1;
    for (genvar step = 1; step < DEPTH; step++) begin : g_chain
      assign chain[step] = chain[step-1] & (count_q > (PTR_W + 1)'(step))
                         & words[PTR_W'(read_ptr_q + PTR_W'(step))].joins
                         & (max_burst > 4'(step));
    end

    always_comb begin
      run_length[lane] = 4'd0;
      for (int step = 0; step < DEPTH; step++) begin
        run_length[lane] = run_length[lane] + 4'(chain[step]);
      end
    end

    assign count_next = count_q + (PTR_W + 1)'(push) - (pop[lane] ? run_length[lane] : 4'd0);
    assign lane_ready[lane] = ready_q;
    assign read_ptr[lane] = read_ptr_q;
    assign lane_head[lane] = words[read_ptr_q].handle;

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
          read_ptr_q <= read_ptr_q + PTR_W'(run_length[lane]);
        end
        count_q <= count_next;
        ready_q <= count_next != '0;
      end
    end
  end

  // Lane choice, round robin
  logic [PTR_W-1:0]    turn_q;
  logic [N_SLICES-1:0] ahead;
  logic [N_SLICES-1:0] lane_onehot;
  logic [PTR_W-1:0]    lane;
  logic                lane_any;

  function automatic logic [N_SLICES-1:0] first_lane(input logic [N_SLICES-1:0] bits);
    first_lane = bits & ~(bits - 1'b1);
  endfunction

  assign ahead = lane_ready & ({N_SLICES{1'b1}} << turn_q);
  assign lane_onehot = (|ahead) ? first_lane(ahead) : first_lane(lane_ready);
  assign lane_any = |lane_ready;

  always_comb begin
    lane = '0;
    for (int index = 0; index < N_SLICES; index++) begin
      lane = lane | (PTR_W'(index) & {PTR_W{lane_onehot[index]}});
    end
  end

  // ID offer and AR credits
  logic [N_IDS-1:0]    id_busy_q;
  logic                offer_valid_q;
  logic [AXI_ID_W-1:0] offer_id_q;
  logic [1:0]          ar_credit_q;
  logic                ar_taken_q;
  logic                fire;

  assign fire = rst_n & lane_any & offer_valid_q & (ar_credit_q != 2'd0);
  logic [ADDR_HANDLE_W-1:0]           head_handle;
  logic [PTR_W-1:0]                   head_slot;
  logic [DEPTH-1:0][SPOT_W-1:0]       head_spots;

  assign pop = fire ? lane_onehot : '0;

  always_comb begin
    pop_length = '0;
    head_handle = '0;
    head_slot = '0;
    head_spots = '0;
    for (int index = 0; index < N_SLICES; index++) begin
      pop_length = pop_length | (run_length[index] & {4{lane_onehot[index]}});
      head_handle = head_handle | (lane_head[index] & {ADDR_HANDLE_W{lane_onehot[index]}});
      head_slot = head_slot | (read_ptr[index] & {PTR_W{lane_onehot[index]}});
      head_spots = head_spots | (lane_spots[index] & {DEPTH*SPOT_W{lane_onehot[index]}});
    end
  end


  logic [N_IDS-1:0] id_free;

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
  logic [PTR_W-1:0]         burst_lane_q;
  logic [AXI_ID_W-1:0]      burst_id_q;
  logic [3:0]               burst_length_q;
  logic [ADDR_HANDLE_W-1:0] burst_handle_q;
  logic                     burst_clk;

  srt_clock_gate u_burst_gate (
    .clk        (clk),
    .enable     (fire),
    .test_enable(scan_mode),
    .gated_clk  (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_lane_q <= lane;
    burst_id_q <= offer_id_q;
    burst_length_q <= pop_length;
    burst_handle_q <= head_handle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= 1'b0;
      turn_q <= '0;
    end else begin
      burst_valid_q <= fire;
      if (fire) begin
        turn_q <= lane + 1'b1;
      end
    end
  end

  // The slice gets one credit back for each notice that leaves. The first credit of a
  // burst goes out on the edge of the pop, because the credit loop sets a lane's notice
  // rate. The rest of a burst of n is owed from the burst register and sent one a cycle.
  for (genvar index = 0; index < N_SLICES; index++) begin : g_credit
    logic       owed_more;
    logic       owed_sent;
    logic [3:0] owed_q;

    assign owed_more = burst_valid_q & (burst_lane_q == PTR_W'(index));
    assign owed_sent = ~pop[index] & (owed_q != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q <= '0;
        alloc_credit[index] <= 1'b0;
      end else begin
        owed_q <= owed_q + (owed_more ? burst_length_q - 1'b1 : 4'd0) - 4'(owed_sent);
        alloc_credit[index] <= pop[index] | (owed_q != 4'd0);
      end
    end
  end

  // Burst table: the lane, its first FIFO slot and the lane's FIFO words, by ARID
  logic [N_IDS-1:0][PTR_W-1:0]              table_lane;
  logic [N_IDS-1:0][PTR_W-1:0]              table_slot;
  logic [N_IDS-1:0][DEPTH-1:0][SPOT_W-1:0]  table_spots;

  for (genvar id = 0; id < N_IDS; id++) begin : g_table
    logic                          table_clk;
    logic [PTR_W-1:0]              lane_q;
    logic [PTR_W-1:0]              slot_q;
    logic [DEPTH-1:0][SPOT_W-1:0]  spots_q;

    srt_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (fire & (offer_id_q == AXI_ID_W'(id))),
      .test_enable(scan_mode),
      .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
      lane_q <= lane;
      slot_q <= head_slot;
      spots_q <= head_spots;
    end

    assign table_lane[id] = lane_q;
    assign table_slot[id] = slot_q;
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
  logic [PTR_W-1:0]             beat_slot;
  logic [SPOT_W-1:0]            beat_spot;

  assign beat_run = beat_valid_q & rst_n;
  assign beat_slot = table_slot[beat_id_q] + beat_count_q[beat_id_q];
  assign beat_spot = table_spots[beat_id_q][beat_slot];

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
  assign push_word = {desc_base + burst_handle_q, burst_id_q, 3'(burst_length_q - 1'b1)};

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
