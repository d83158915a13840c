// Lookup crossbar between the two dispatcher ports and the eight slices. Each port issues
// one request a cycle from its four-entry queue, the oldest that avoids the slice the other
// port takes, in turns with lookups that a slice sent back for replay, which a table by tag
// keeps. Responses are captured beside each slice and merged by AND-OR into the port
// registers, and a lookup of an epoch that is not live is answered here at the same latency.
module srt_xbar
  import srt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // Dispatcher ports, by port number
  input  logic [1:0]                        req_valid,
  output logic [1:0]                        req_ready,
  input  logic [1:0][SLOT_W-1:0]            req_slot,
  input  logic [1:0][EPOCH_W-1:0]           req_epoch,
  input  logic [1:0][TAG_W-1:0]             req_tag,
  output logic [1:0]                        rsp_valid,
  output logic [1:0][TAG_W-1:0]             rsp_tag,
  output logic [1:0][1:0]                   rsp_status,
  output logic [1:0][DESC_W-1:0]            rsp_data,

  // Live epochs
  input  logic [N_EPOCHS-1:0]               live,

  // Lookups to the slices, one register beside each slice
  output logic [N_SLICES-1:0]               lk_valid,
  output logic [N_SLICES-1:0][ROW_W-1:0]    lk_row,
  output logic [N_SLICES-1:0][EPOCH_W-1:0]  lk_epoch,
  output logic [N_SLICES-1:0]               lk_port,
  output logic [N_SLICES-1:0][TAG_W-1:0]    lk_tag,

  // Responses from the slices
  input  logic [N_SLICES-1:0]               slice_rsp_valid,
  input  logic [N_SLICES-1:0]               slice_rsp_port,
  input  logic [N_SLICES-1:0][TAG_W-1:0]    slice_rsp_tag,
  input  logic [N_SLICES-1:0][2:0]          slice_rsp_status,
  input  logic [N_SLICES-1:0][DESC_W-1:0]   slice_rsp_data,
  input  logic [N_SLICES-1:0]               slice_fill_done,

  // RETRY answers this cycle, by port
  output logic [1:0]                        retry
);

  localparam int PORTS = 2;
  localparam int QUEUE = 4;
  localparam int N_TAGS = 1 << TAG_W;
  // Edges from the grant register to the slice response capture, less one
  localparam int ERROR_DELAY = 7;

  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic [EPOCH_W-1:0] epoch;
    logic [TAG_W-1:0]   tag;
  } request_t;

  function automatic logic [TAG_W-1:0] first_of_tags(input logic [N_TAGS-1:0] bits);
    first_of_tags = '0;
    for (int index = N_TAGS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        first_of_tags = TAG_W'(index);
      end
    end
  endfunction

  // Request queues: four slots a port, with an age matrix so that a slot is freed in
  // place when its request is granted
  request_t [PORTS-1:0][QUEUE-1:0]             queue;
  logic     [PORTS-1:0][QUEUE-1:0]             queue_valid_q;
  logic     [PORTS-1:0][QUEUE-1:0][QUEUE-1:0]  older_q;
  logic     [PORTS-1:0]                        ready_q;
  logic     [PORTS-1:0]                        accept;

  assign req_ready = ready_q;

  // Replay candidates, one a port
  logic     [PORTS-1:0]            candidate_valid_q;
  request_t [PORTS-1:0]            candidate_q;

  // Grant choice
  logic                            first_port_q;
  logic     [PORTS-1:0]            turn_q;
  logic     [PORTS-1:0][QUEUE-1:0] oldest;
  logic     [PORTS-1:0]            queue_any;
  logic     [PORTS-1:0]            first_candidate;
  logic     [PORTS-1:0]            first_any;
  logic     [PORTS-1:0][SLICE_W-1:0] first_slice;
  logic     [PORTS-1:0][QUEUE-1:0] queue_ok;
  logic     [PORTS-1:0][QUEUE-1:0] oldest_ok;
  logic     [PORTS-1:0]            candidate_ok;
  logic     [PORTS-1:0]            second_candidate;
  logic     [PORTS-1:0]            second_any;
  logic     [PORTS-1:0]            grant_any;
  logic     [PORTS-1:0]            grant_candidate;
  logic     [PORTS-1:0]            grant_queue;
  logic     [PORTS-1:0][QUEUE-1:0] grant_slot;
  request_t [PORTS-1:0]            grant_word;

  function automatic logic [QUEUE-1:0] oldest_of(input logic [QUEUE-1:0] bits,
                                                 input logic [QUEUE-1:0][QUEUE-1:0] older);
    for (int slot = 0; slot < QUEUE; slot++) begin
      oldest_of[slot] = bits[slot] & ~(|(bits & older[slot]));
    end
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_choice
    localparam int OTHER = 1 - port;
    request_t queue_oldest;

    // older_q[port][slot][other] is set when slot other holds an older request than slot
    assign oldest[port] = oldest_of(queue_valid_q[port], older_q[port]);
    assign queue_any[port] = |queue_valid_q[port];

    always_comb begin
      queue_oldest = '0;
      for (int slot = 0; slot < QUEUE; slot++) begin
        queue_oldest = queue_oldest | (queue[port][slot] & {$bits(request_t){oldest[port][slot]}});
      end
    end

    // Pick when this port goes first
    assign first_candidate[port] = candidate_valid_q[port] & (turn_q[port] | ~queue_any[port]);
    assign first_any[port] = candidate_valid_q[port] | queue_any[port];
    assign first_slice[port] = first_candidate[port] ? candidate_q[port].slot[SLICE_W-1:0]
                                                     : queue_oldest.slot[SLICE_W-1:0];

    // Pick when this port goes second, around the slice the other port takes
    for (genvar slot = 0; slot < QUEUE; slot++) begin : g_ok
      assign queue_ok[port][slot] = queue_valid_q[port][slot]
                                  & (~first_any[OTHER]
                                     | (queue[port][slot].slot[SLICE_W-1:0] != first_slice[OTHER]));
    end

    assign oldest_ok[port] = oldest_of(queue_ok[port], older_q[port]);
    assign candidate_ok[port] = candidate_valid_q[port]
                              & (~first_any[OTHER]
                                 | (candidate_q[port].slot[SLICE_W-1:0] != first_slice[OTHER]));
    assign second_candidate[port] = candidate_ok[port] & (turn_q[port] | ~(|queue_ok[port]));
    assign second_any[port] = candidate_ok[port] | (|queue_ok[port]);

    // The port that picks first alternates every cycle
    always_comb begin
      if (first_port_q == 1'(port)) begin
        grant_any[port] = first_any[port];
        grant_candidate[port] = first_candidate[port];
        grant_slot[port] = first_candidate[port] ? '0 : oldest[port];
      end else begin
        grant_any[port] = second_any[port];
        grant_candidate[port] = second_candidate[port];
        grant_slot[port] = second_candidate[port] ? '0 : oldest_ok[port];
      end
    end

    assign grant_queue[port] = grant_any[port] & ~grant_candidate[port];

    always_comb begin
      grant_word[port] = grant_candidate[port] ? candidate_q[port] : '0;
      for (int slot = 0; slot < QUEUE; slot++) begin
        grant_word[port] = grant_word[port] | (queue[port][slot] & {$bits(request_t){grant_slot[port][slot]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port_q <= 1'b0;
      turn_q <= '0;
    end else begin
      first_port_q <= ~first_port_q;
      for (int port = 0; port < PORTS; port++) begin
        if (grant_any[port]) begin
          turn_q[port] <= grant_queue[port];
        end
      end
    end
  end

  // Queue update: a new request takes the first free slot and is younger than all others
  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    logic [QUEUE-1:0] free_slot;
    logic [QUEUE-1:0] take;
    logic [2:0]       count;
    request_t         incoming;

    always_comb begin
      free_slot = '0;
      for (int slot = QUEUE - 1; slot >= 0; slot--) begin
        if (!queue_valid_q[port][slot]) begin
          free_slot = '0;
          free_slot[slot] = 1'b1;
        end
      end
    end

    assign accept[port] = req_valid[port] & ready_q[port];
    assign take = accept[port] ? free_slot : '0;
    assign incoming = '{slot: req_slot[port], epoch: req_epoch[port], tag: req_tag[port]};

    always_comb begin
      count = '0;
      for (int slot = 0; slot < QUEUE; slot++) begin
        count = count + 3'(queue_valid_q[port][slot]);
      end
    end

    for (genvar slot = 0; slot < QUEUE; slot++) begin : g_slot
      logic     entry_clk;
      request_t entry_q;

      srt_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (take[slot]),
        .test_enable(scan_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= incoming;
      end

      assign queue[port][slot] = entry_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid_q[port][slot] <= 1'b0;
        end else if (take[slot]) begin
          queue_valid_q[port][slot] <= 1'b1;
        end else if (grant_queue[port] & grant_slot[port][slot]) begin
          queue_valid_q[port][slot] <= 1'b0;
        end
      end

      // Every request already queued is older than a new one in this slot, and a new
      // request in another slot is younger than this one.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older_q[port][slot] <= '0;
        end else if (take[slot]) begin
          older_q[port][slot] <= queue_valid_q[port] & ~(grant_queue[port] ? grant_slot[port] : '0);
        end else begin
          older_q[port][slot] <= older_q[port][slot] & ~take;
        end
      end
    end

    // Ready for the next cycle, with the grant's removal as the last choice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[port] <= 1'b0;
      end else if (grant_queue[port]) begin
        ready_q[port] <= (count + 3'(accept[port])) <= 3'(QUEUE);
      end else begin
        ready_q[port] <= (count + 3'(accept[port])) < 3'(QUEUE);
      end
    end
  end

  // Grant register
  logic     [PORTS-1:0] grant_valid_q;
  request_t [PORTS-1:0] grant_q;

  for (genvar port = 0; port < PORTS; port++) begin : g_grant
    logic     grant_clk;
    request_t word_q;

    srt_clock_gate u_grant_gate (
      .clk        (clk),
      .enable     (grant_any[port]),
      .test_enable(scan_mode),
      .gated_clk  (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      word_q <= grant_word[port];
    end

    assign grant_q[port] = word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid_q[port] <= 1'b0;
      end else begin
        grant_valid_q[port] <= grant_any[port];
      end
    end
  end

  // Route register beside each slice. A request of an epoch that is not live has taken
  // its port's turn and a slice in the choice above, and goes to the ERROR line instead.
  logic [PORTS-1:0] issue;
  logic [PORTS-1:0] refuse;

  for (genvar port = 0; port < PORTS; port++) begin : g_issue
    assign issue[port] = grant_valid_q[port] & live[grant_q[port].epoch];
    assign refuse[port] = grant_valid_q[port] & ~live[grant_q[port].epoch];
  end

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_route
    logic [PORTS-1:0]   hit;
    logic               from_second;
    logic               route_clk;
    logic               port_q;
    logic [ROW_W-1:0]   row_q;
    logic [EPOCH_W-1:0] epoch_q;
    logic [TAG_W-1:0]   tag_q;

    for (genvar port = 0; port < PORTS; port++) begin : g_hit
      assign hit[port] = issue[port] & (grant_q[port].slot[SLICE_W-1:0] == SLICE_W'(slice));
    end

    // The choice never gives one slice to both ports, so the data select needs no
    // liveness term.
    assign from_second = grant_valid_q[1] & (grant_q[1].slot[SLICE_W-1:0] == SLICE_W'(slice));

    srt_clock_gate u_route_gate (
      .clk        (clk),
      .enable     (|hit),
      .test_enable(scan_mode),
      .gated_clk  (route_clk)
    );

    always_ff @(posedge route_clk) begin
      port_q <= from_second;
      row_q <= from_second ? grant_q[1].slot[SLOT_W-1:SLICE_W] : grant_q[0].slot[SLOT_W-1:SLICE_W];
      epoch_q <= from_second ? grant_q[1].epoch : grant_q[0].epoch;
      tag_q <= from_second ? grant_q[1].tag : grant_q[0].tag;
    end

    assign lk_port[slice] = port_q;
    assign lk_row[slice] = row_q;
    assign lk_epoch[slice] = epoch_q;
    assign lk_tag[slice] = tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lk_valid[slice] <= 1'b0;
      end else begin
        lk_valid[slice] <= |hit;
      end
    end
  end

  // Not-live epochs: ERROR through a delay line that matches the slice's path
  logic [PORTS-1:0][ERROR_DELAY-1:0]            error_valid_q;
  logic [PORTS-1:0][ERROR_DELAY-1:0][TAG_W-1:0] error_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        error_valid_q[port] <= {error_valid_q[port][ERROR_DELAY-2:0], refuse[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      error_tag_q[port] <= {error_tag_q[port][ERROR_DELAY-2:0], grant_q[port].tag};
    end
  end

  // Response capture beside each slice
  logic [N_SLICES-1:0]              capture_valid_q;
  logic [N_SLICES-1:0]              capture_port_q;
  logic [N_SLICES-1:0][TAG_W-1:0]   capture_tag_q;
  logic [N_SLICES-1:0][2:0]         capture_status_q;
  logic [N_SLICES-1:0][PORTS-1:0]   capture_select_q;
  logic [N_SLICES-1:0][DESC_W-1:0]  capture_data_q;
  logic [N_SLICES-1:0]              fill_seen_q;

  for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_capture
    logic              data_ok;
    logic              data_clk;
    logic [DESC_W-1:0] data_q;

    assign data_ok = slice_rsp_valid[slice] & (slice_rsp_status[slice] == LK_OK);

    srt_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (data_ok),
      .test_enable(scan_mode),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= slice_rsp_data[slice];
    end

    assign capture_data_q[slice] = data_q;

    always_ff @(posedge clk) begin
      capture_port_q[slice] <= slice_rsp_port[slice];
      capture_tag_q[slice] <= slice_rsp_tag[slice];
      capture_status_q[slice] <= slice_rsp_status[slice];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_valid_q[slice] <= 1'b0;
        capture_select_q[slice] <= '0;
        fill_seen_q[slice] <= 1'b0;
      end else begin
        capture_valid_q[slice] <= slice_rsp_valid[slice];
        capture_select_q[slice] <= {data_ok & slice_rsp_port[slice], data_ok & ~slice_rsp_port[slice]};
        fill_seen_q[slice] <= slice_fill_done[slice];
      end
    end
  end

  // Merge and port output registers
  logic [PORTS-1:0]          merged_replay;
  logic [PORTS-1:0]          merged_busy;
  logic [PORTS-1:0][TAG_W-1:0] merged_tag;

  for (genvar port = 0; port < PORTS; port++) begin : g_merge
    logic [N_SLICES-1:0] hit;
    logic [N_SLICES-1:0] select;
    logic                merged_valid;
    logic [2:0]          merged_status;
    logic                merged_final;
    logic [1:0]          final_status;
    logic [DESC_W-1:0]   merged_data;
    logic                error_out;
    logic                data_live_q;
    logic                data_clk;
    logic [DESC_W-1:0]   data_n_q;

    for (genvar slice = 0; slice < N_SLICES; slice++) begin : g_hit
      assign hit[slice] = capture_valid_q[slice] & (capture_port_q[slice] == 1'(port));
      assign select[slice] = capture_select_q[slice][port];
    end

    always_comb begin
      merged_tag[port] = '0;
      merged_status = '0;
      merged_data = '0;
      for (int slice = 0; slice < N_SLICES; slice++) begin
        merged_tag[port] = merged_tag[port] | (capture_tag_q[slice] & {TAG_W{hit[slice]}});
        merged_status = merged_status | (capture_status_q[slice] & {3{hit[slice]}});
        merged_data = merged_data | (capture_data_q[slice] & {DESC_W{select[slice]}});
      end
    end

    assign merged_valid = |hit;
    assign merged_busy[port] = merged_status == LK_REPLAY_BUSY;
    assign merged_replay[port] = merged_valid
                               & ((merged_status == LK_REPLAY_BUSY) | (merged_status == LK_REPLAY_FETCH));
    assign merged_final = merged_valid & ~merged_replay[port];
    assign error_out = error_valid_q[port][ERROR_DELAY-1];
    assign retry[port] = merged_final & (merged_status == LK_REPLAY_UNBOUND);

    always_comb begin
      if (merged_status == LK_OK) begin
        final_status = RSP_OK;
      end else if (merged_status == LK_REPLAY_UNBOUND) begin
        final_status = RSP_RETRY;
      end else begin
        final_status = RSP_ERROR;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[port] <= 1'b0;
        rsp_tag[port] <= '0;
        rsp_status[port] <= '0;
        data_live_q <= 1'b0;
      end else begin
        rsp_valid[port] <= merged_final | error_out;
        if (merged_final) begin
          rsp_tag[port] <= merged_tag[port];
          rsp_status[port] <= final_status;
        end else if (error_out) begin
          rsp_tag[port] <= error_tag_q[port][ERROR_DELAY-1];
          rsp_status[port] <= RSP_ERROR;
        end else begin
          rsp_tag[port] <= '0;
          rsp_status[port] <= '0;
        end
        data_live_q <= |select;
      end
    end

    // The data register is loaded when a descriptor arrives and once more to clear it. It
    // holds the data inverted, since the library's flops have only a QN output and the
    // merge can as well produce the complement.
    srt_clock_gate u_data_gate (
      .clk        (clk),
      .enable     ((|select) | data_live_q | ~rst_n),
      .test_enable(scan_mode),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_n_q <= '1;
      end else begin
        data_n_q <= ~merged_data;
      end
    end

    assign rsp_data[port] = ~data_n_q;
  end

  // Tag tables and replay candidates
  for (genvar port = 0; port < PORTS; port++) begin : g_tags
    logic [N_TAGS-1:0]               wait_busy_q;
    logic [N_TAGS-1:0]               wait_fetch_q;
    logic [N_TAGS-1:0]               fill_after_q;
    logic [N_TAGS-1:0]               ready;
    logic [N_TAGS-1:0][SLOT_W-1:0]   slot;
    logic [N_TAGS-1:0][EPOCH_W-1:0]  epoch;
    logic                            issued_q;
    logic [TAG_W-1:0]                issued_tag_q;
    logic [TAG_W-1:0]                pointer_q;
    logic [N_TAGS-1:0]               ahead;
    logic [TAG_W-1:0]                pick;
    logic                            pick_any;
    logic                            load;
    logic                            candidate_clk;
    request_t                        candidate_word_q;

    // Slot and epoch of every issued lookup, written at its issue
    for (genvar tag = 0; tag < N_TAGS; tag++) begin : g_entry
      logic               write;
      logic               entry_clk;
      logic [SLOT_W-1:0]  slot_q;
      logic [EPOCH_W-1:0] epoch_q;
      logic               fill_here;

      assign write = issue[port] & (grant_q[port].tag == TAG_W'(tag));

      srt_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q <= grant_q[port].slot;
        epoch_q <= grant_q[port].epoch;
      end

      assign slot[tag] = slot_q;
      assign epoch[tag] = epoch_q;

      // A fill counts only from the cycle in which the lookup is at the slice's pins. The
      // capture register shows the pulse of the cycle before in that cycle, so it is masked.
      assign fill_here = fill_seen_q[slot_q[SLICE_W-1:0]]
                       & ~(issued_q & (issued_tag_q == TAG_W'(tag)));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wait_busy_q[tag] <= 1'b0;
          wait_fetch_q[tag] <= 1'b0;
          fill_after_q[tag] <= 1'b0;
        end else begin
          if (write) begin
            fill_after_q[tag] <= 1'b0;
          end else if (fill_here) begin
            fill_after_q[tag] <= 1'b1;
          end
          if (merged_replay[port] & (merged_tag[port] == TAG_W'(tag))) begin
            wait_busy_q[tag] <= merged_busy[port];
            wait_fetch_q[tag] <= ~merged_busy[port];
          end else if (load & (pick == TAG_W'(tag))) begin
            wait_busy_q[tag] <= 1'b0;
            wait_fetch_q[tag] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_q <= 1'b0;
      end else begin
        issued_q <= issue[port];
      end
    end

    always_ff @(posedge clk) begin
      issued_tag_q <= grant_q[port].tag;
    end

    // Next replay, round robin from the pointer
    assign ready = wait_busy_q | (wait_fetch_q & fill_after_q);

    assign ahead = ready & ({N_TAGS{1'b1}} << pointer_q);

    assign pick = (|ahead) ? first_of_tags(ahead) : first_of_tags(ready);
    assign pick_any = |ready;
    // The candidate register is refilled only once it is empty, which keeps the grant off
    // this path. Replays and new requests take turns anyway, so a port still issues a
    // replay every other cycle.
    assign load = pick_any & ~candidate_valid_q[port];

    srt_clock_gate u_candidate_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_mode),
      .gated_clk  (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      candidate_word_q.slot <= slot[pick];
      candidate_word_q.epoch <= epoch[pick];
      candidate_word_q.tag <= pick;
    end

    assign candidate_q[port] = candidate_word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid_q[port] <= 1'b0;
        pointer_q <= '0;
      end else begin
        if (load) begin
          candidate_valid_q[port] <= 1'b1;
          pointer_q <= pick + 1'b1;
        end else if (grant_candidate[port]) begin
          candidate_valid_q[port] <= 1'b0;
        end
      end
    end
  end

endmodule
