// Gather tracker: fabric row reads by tag, return matching and the return skid queue.
module hxe_tracker #(
  parameter int GATHER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         fab_rst_c,
  input  logic         scan_en,

  input  logic [31:0]  row_base,

  input  logic         fetch_valid,
  input  logic [12:0]  fetch_node,
  input  logic [7:0]   fetch_mask,
  input  logic         fetch_batch,
  output logic         fetch_ready,

  output logic         request_valid,
  output logic [6:0]   request_tag,
  output logic [31:0]  request_address,
  input  logic         request_ready,
  input  logic         request_taken,
  input  logic [6:0]   request_taken_tag,

  input  logic         return_valid,
  input  logic [6:0]   beat_tag,
  input  logic [511:0] beat_data,
  output logic [2:0]   return_count,
  output logic         drain,

  output logic         row_valid,
  output logic [12:0]  row_node,
  output logic [7:0]   row_mask,
  output logic [511:0] row_data,
  output logic         row_batch,
  input  logic         row_ready,

  output logic [1:0]   batch_busy,
  output logic         stale_return,
  output logic         fab_dropped
);

  localparam int ENTRIES = GATHER_ENTRIES;
  localparam int GROUPS = (ENTRIES + 7) / 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int DRAIN_CYCLES = 2048;

  // ENTRIES
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] sent;                    // request taken at fab_out
  logic [21:0]        entry_fields [ENTRIES];  // {batch, mask, node}

  // ALLOCATION
  logic       free_ok;
  logic [6:0] free_tag;
  logic       issue_valid;
  logic [6:0] issue_tag;
  logic [12:0] issue_node;
  logic       issue_move;
  logic       allocate;

  assign issue_move = issue_valid && (!request_valid || request_ready);
  assign fetch_ready = free_ok && !drain && (!issue_valid || issue_move);
  assign allocate = fetch_valid && fetch_ready;

  // Two-level find-first-free over groups of eight entries, registered.
  // The offered tag is left out of the next search whether or not it is taken,
  // which keeps the allocate decision out of this path. With one entry free
  // the tag is then offered every second cycle.
  logic [GROUPS*8-1:0] candidate;
  logic [GROUPS-1:0]   group_any;
  logic [2:0]          group_first [GROUPS];
  logic [3:0]          chosen_group;
  logic [2:0]          chosen_first;
  logic                any_free;

  always_comb begin
    candidate = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = !live[i] && !(free_ok && (free_tag == 7'(i)));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |candidate[8*g +: 8];

    always_comb begin
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidate[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    chosen_group = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        chosen_group = 4'(g);
      end
    end
  end

  always_comb begin
    chosen_first = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_first = chosen_first | (group_first[g] & {3{chosen_group == 4'(g)}});
    end
  end

  assign any_free = |group_any;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_ok <= 1'b0;
      free_tag <= 7'd0;
    end else begin
      free_ok <= any_free;
      free_tag <= {chosen_group, chosen_first};
    end
  end

  // ENTRY REGISTERS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [21:0] stored;

    assign load = allocate && (free_tag == 7'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {fetch_batch, fetch_mask, fetch_node};
    end

    assign entry_fields[i] = stored;
  end

  // ISSUE STAGE
  // The row address is added from registers here, one stage ahead of the request
  always_ff @(posedge clk) begin
    if (core_rst || fab_rst_c) begin
      issue_valid <= 1'b0;
    end else if (allocate) begin
      issue_valid <= 1'b1;
    end else if (issue_move) begin
      issue_valid <= 1'b0;
    end
  end

  logic issue_clock;

  hxe_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_tag <= free_tag;
    issue_node <= fetch_node;
  end

  // REQUEST REGISTER
  logic request_clock;

  always_ff @(posedge clk) begin
    if (core_rst || fab_rst_c) begin
      request_valid <= 1'b0;
    end else if (issue_move) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  hxe_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue_move),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_tag <= issue_tag;
    request_address <= row_base + {19'd0, issue_node};
  end

  // DRAIN AFTER RESET
  logic [10:0] drain_count;
  logic        scanning;
  logic [6:0]  scan_index;
  logic        scan_hit;

  // Tags of dropped reads stay unused, and their late returns are discarded, for
  // the whole drain time.
  always_ff @(posedge clk) begin
    if (core_rst || fab_rst_c) begin
      drain <= 1'b1;
      drain_count <= 11'd0;
    end else if (drain) begin
      drain_count <= drain_count + 11'd1;
      if (drain_count == 11'(DRAIN_CYCLES - 1)) begin
        drain <= 1'b0;
      end
    end
  end

  // Reads dropped by a fabric reset are counted one entry per cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      scanning <= 1'b0;
      scan_index <= 7'd0;
    end else if (fab_rst_c) begin
      scanning <= 1'b1;
      scan_index <= 7'd0;
    end else if (scanning) begin
      scan_index <= scan_index + 7'd1;
      if (scan_index == 7'(ENTRIES - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  always_comb begin
    scan_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      scan_hit = scan_hit | (live[i] && (scan_index == 7'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fab_dropped <= 1'b0;
    end else begin
      fab_dropped <= scanning && !fab_rst_c && scan_hit;
    end
  end

  // RETURN MATCH
  // Only an entry whose request the fabric has taken is outstanding. A sent
  // entry is always live, so the match reads the sent bits alone.
  logic        match_valid;
  logic [21:0] match_fields;
  logic        tag_sent;
  logic [21:0] tag_fields;
  logic        return_hit;

  always_comb begin
    tag_sent = 1'b0;
    tag_fields = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      tag_sent = tag_sent | (sent[i] && (beat_tag == 7'(i)));
      tag_fields = tag_fields | (entry_fields[i] & {22{beat_tag == 7'(i)}});
    end
  end

  assign return_hit = return_valid && tag_sent && !drain && !fab_rst_c;

  // Clearing an entry that is not sent changes nothing, so the live and sent
  // bits check their own sent bit and skip the 64-way tag_sent reduction.
  logic return_clear;

  assign return_clear = return_valid && !drain && !fab_rst_c;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      match_valid <= 1'b0;
      stale_return <= 1'b0;
    end else begin
      match_valid <= return_hit;
      stale_return <= return_valid && !return_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      match_fields <= tag_fields;
    end
  end

  // LIVE AND SENT BITS
  // A take report reaches the sent bit two core cycles after its clk_fab edge,
  // one cycle after a return taken at that same edge reads it, so such a
  // return is stale and one taken at the next clk_fab edge matches.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      live <= '0;
      sent <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && (free_tag == 7'(i))) begin
          live[i] <= 1'b1;
        end else if (return_clear && sent[i] && (beat_tag == 7'(i))) begin
          live[i] <= 1'b0;
        end else if (scanning && !fab_rst_c && (scan_index == 7'(i))) begin
          live[i] <= 1'b0;
        end
        if (request_taken && (request_taken_tag == 7'(i))) begin
          sent[i] <= 1'b1;
        end else if (return_clear && (beat_tag == 7'(i))) begin
          sent[i] <= 1'b0;
        end else if (scanning && !fab_rst_c && (scan_index == 7'(i))) begin
          sent[i] <= 1'b0;
        end
      end
    end
  end

  // SKID QUEUE
  // The row data is still held by the fabric capture register when the match
  // stage pushes, so the row goes straight from there into the queue.
  logic [533:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;

  assign queue_push = match_valid;
  assign queue_pop = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         load;
    logic         entry_clock;
    logic [533:0] stored;

    assign load = queue_push && (queue_tail == 2'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {beat_data, match_fields};
    end

    assign queue_entry[i] = stored;
  end

  assign row_valid = (queue_count != 3'd0);
  assign row_node = queue_entry[queue_head][12:0];
  assign row_mask = queue_entry[queue_head][20:13];
  assign row_batch = queue_entry[queue_head][21];
  assign row_data = queue_entry[queue_head][533:22];
  assign return_count = queue_count;

  // BATCH TAIL
  // A batch's rows are still in the tracker while one of its reads is live or
  // one of its returns is in the match stage or the skid queue. The flag is
  // registered in the same cycle as the packer's claim flag, so a row moving
  // between the two is seen in exactly one of them.
  logic [1:0] live_batch;
  logic [1:0] queued_batch;
  logic [1:0] queue_offset [QUEUE_DEPTH];

  always_comb begin
    live_batch = 2'b00;
    for (int i = 0; i < ENTRIES; i++) begin
      live_batch[1] = live_batch[1] | (live[i] && entry_fields[i][21]);
      live_batch[0] = live_batch[0] | (live[i] && !entry_fields[i][21]);
    end
  end

  always_comb begin
    queued_batch = 2'b00;
    queued_batch[1] = match_valid && match_fields[21];
    queued_batch[0] = match_valid && !match_fields[21];
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_offset[i] = 2'(i) - queue_head;
      if ({1'b0, queue_offset[i]} < queue_count) begin
        queued_batch[1] = queued_batch[1] | queue_entry[i][21];
        queued_batch[0] = queued_batch[0] | !queue_entry[i][21];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      batch_busy <= 2'b00;
    end else begin
      batch_busy <= live_batch | queued_batch;
    end
  end

  // The fabric-side ready counts every return in flight and the queue never overflows
  assert property (@(posedge clk) disable iff (core_rst) !(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));

endmodule
