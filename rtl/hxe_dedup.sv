// Sent-bit check and update for send-list entries, one entry per cycle.
module hxe_dedup (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [12:0] entry_node,
  input  logic [7:0]  entry_mask,
  output logic        entry_ready,

  input  logic        epoch_clear,
  output logic        clearing,
  output logic        dedup_idle,

  output logic        fetch_valid,
  output logic [12:0] fetch_node,
  output logic [7:0]  fetch_mask,
  input  logic        fetch_ready
);

  localparam int QUEUE_DEPTH = 8;

  // PIPELINE STATE
  logic        s1_valid;
  logic [12:0] s1_node;
  logic [7:0]  s1_mask;
  logic        s1_read;               // needs a macro read
  logic        s2_valid;
  logic [12:0] s2_node;
  logic [7:0]  s2_mask;
  logic        s2_read;
  logic        s3_valid;
  logic [12:0] s3_node;
  logic [7:0]  s3_mask;
  logic [127:0] read_word;            // macro data, registered

  // WORDS IN FLIGHT
  logic         pending_valid;
  logic [8:0]   pending_index;
  logic [127:0] pending_bits;
  logic         write_valid;
  logic [8:0]   write_index;
  logic [127:0] write_bits;
  logic         written_valid;
  logic [8:0]   written_index;
  logic [127:0] written_bits;

  // CLEAR
  logic [7:0] clear_address;

  // OUTPUT QUEUE
  logic [20:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;

  // Macro ports
  logic         macro_ce [2];
  logic         macro_we [2];
  logic [7:0]   macro_address [2];
  logic [127:0] macro_wdata [2];
  logic [127:0] macro_rdata [2];

  // ACCEPT
  logic       pipeline_empty;
  logic [3:0] in_flight;
  logic       s1_go;
  logic       accept;
  logic       entry_skip;

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid;
  assign in_flight = queue_count + {3'd0, s1_valid} + {3'd0, s2_valid} + {3'd0, s3_valid};

  // A write owns its macro for the cycle and a read of that macro waits
  assign s1_go = s1_valid && !(s1_read && write_valid && (write_index[0] == s1_node[4]));

  assign entry_ready = !clearing && (!s1_valid || s1_go) && (in_flight < 4'(QUEUE_DEPTH));
  assign accept = entry_valid && entry_ready;

  // The youngest entry in the pipeline is the previous one, and its word ends up pending
  logic [8:0] youngest_index;

  always_comb begin
    if (s1_valid) begin
      youngest_index = s1_node[12:4];
    end else if (s2_valid) begin
      youngest_index = s2_node[12:4];
    end else begin
      youngest_index = s3_node[12:4];
    end
  end

  assign entry_skip = !pipeline_empty && (entry_node[12:4] == youngest_index);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (accept) begin
        s1_valid <= 1'b1;
      end else if (s1_go) begin
        s1_valid <= 1'b0;
      end
      s2_valid <= s1_go;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_node <= entry_node;
      s1_mask <= entry_mask;
      s1_read <= !entry_skip;
    end
    if (s1_go) begin
      s2_node <= s1_node;
      s2_mask <= s1_mask;
      s2_read <= s1_read;
    end
    if (s2_valid) begin
      s3_node <= s2_node;
      s3_mask <= s2_mask;
    end
  end

  // READ DATA REGISTER
  logic read_load;
  logic read_clock;

  assign read_load = s2_valid && s2_read;

  hxe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= s2_node[4] ? macro_rdata[1] : macro_rdata[0];
  end

  // MERGE
  logic         use_pending;
  logic         use_write;
  logic         use_written;
  logic [127:0] current_bits;
  logic [7:0]   current_byte;
  logic [7:0]   pending_byte;
  logic [7:0]   write_byte;
  logic [7:0]   written_byte;
  logic [7:0]   read_byte;
  logic [7:0]   surviving;
  logic [127:0] merged_bits;
  logic [127:0] mask_bits;

  // Youngest copy of the word wins
  assign use_pending = pending_valid && (pending_index == s3_node[12:4]);
  assign use_write = write_valid && (write_index == s3_node[12:4]);
  assign use_written = written_valid && (written_index == s3_node[12:4]);

  always_comb begin
    if (use_pending) begin
      current_bits = pending_bits;
    end else if (use_write) begin
      current_bits = write_bits;
    end else if (use_written) begin
      current_bits = written_bits;
    end else begin
      current_bits = read_word;
    end
  end

  // The node's byte is picked from each copy alongside the compares, which
  // keeps the 128-bit select off the surviving mask and the queue push.
  assign pending_byte = pending_bits[{s3_node[3:0], 3'b000} +: 8];
  assign write_byte = write_bits[{s3_node[3:0], 3'b000} +: 8];
  assign written_byte = written_bits[{s3_node[3:0], 3'b000} +: 8];
  assign read_byte = read_word[{s3_node[3:0], 3'b000} +: 8];

  always_comb begin
    if (use_pending) begin
      current_byte = pending_byte;
    end else if (use_write) begin
      current_byte = write_byte;
    end else if (use_written) begin
      current_byte = written_byte;
    end else begin
      current_byte = read_byte;
    end
  end

  assign surviving = s3_mask & ~current_byte;
  assign mask_bits = {120'd0, s3_mask} << {s3_node[3:0], 3'b000};
  assign merged_bits = current_bits | mask_bits;

  // PENDING AND WRITE-BACK
  logic retire_pending;

  // A run ends when a different word merges, or when nothing is left behind it
  assign retire_pending = pending_valid && (s3_valid ? (pending_index != s3_node[12:4]) : pipeline_empty);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      if (s3_valid) begin
        pending_valid <= 1'b1;
      end else if (retire_pending) begin
        pending_valid <= 1'b0;
      end
      write_valid <= retire_pending;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      pending_index <= s3_node[12:4];
    end
    if (retire_pending) begin
      write_index <= pending_index;
    end
    if (write_valid) begin
      written_index <= write_index;
    end
  end

  logic pending_clock;
  logic write_clock;
  logic written_clock;

  hxe_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  hxe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (retire_pending),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  hxe_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (written_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_bits <= merged_bits;
  end

  always_ff @(posedge write_clock) begin
    write_bits <= pending_bits;
  end

  always_ff @(posedge written_clock) begin
    written_bits <= write_bits;
  end

  // EPOCH CLEAR
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clearing <= 1'b0;
      clear_address <= 8'd0;
    end else if (epoch_clear) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // SENT-BIT MACROS
  // Even words (node[4] = 0) in macro 0, odd words in macro 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_index[0] == 1'(m));
    assign read_here = s1_go && s1_read && (s1_node[4] == 1'(m));

    assign macro_ce[m] = clearing || write_here || read_here;
    assign macro_we[m] = clearing || write_here;
    assign macro_address[m] = clearing ? clear_address : (write_here ? write_index[8:1] : s1_node[12:5]);
    assign macro_wdata[m] = clearing ? 128'd0 : write_bits;

    hxe_sram_256x128 u_sent_bits (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_address[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // OUTPUT QUEUE
  logic queue_push;
  logic queue_pop;

  assign queue_push = s3_valid && (surviving != 8'd0);
  assign queue_pop = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        load;
    logic        entry_clock;
    logic [20:0] stored;

    // Entries are accepted only with room for every one in flight, which
    // leaves the tail entry free whenever an entry merges. It is written
    // before the surviving mask is known.
    assign load = s3_valid && (queue_tail == 3'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {surviving, s3_node};
    end

    assign queue_entry[i] = stored;
  end

  assign fetch_valid = (queue_count != 4'd0);
  assign fetch_node = queue_entry[queue_head][12:0];
  assign fetch_mask = queue_entry[queue_head][20:13];

  assign dedup_idle = pipeline_empty && !pending_valid && !write_valid && (queue_count == 4'd0);

endmodule
