// Send-list buffers and the walker that reads one entry per cycle from the active buffer.
module hxe_walker (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        list_write,
  input  logic        list_buffer,
  input  logic [7:0]  list_address,
  input  logic [63:0] list_data,

  input  logic        walk_start,
  input  logic        walk_buffer,
  output logic        walking,

  output logic        entry_valid,
  output logic [12:0] entry_node,
  output logic [7:0]  entry_mask,
  input  logic        entry_ready
);

  // WALK STATE
  logic       buffer;
  logic [7:0] read_address;
  logic       reads_done;
  logic       read_pending;
  logic       read_issue;
  logic [63:0] list_rdata [2];

  // WORD QUEUE
  logic [43:0] queue_word [2];          // two entries, bits above the last flag dropped
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        half;
  logic [7:0]  head_address;
  logic [21:0] head_entry;
  logic        entry_take;
  logic        entry_last;
  logic        word_done;
  logic        queue_push;

  // A read is issued only when the queue has room for it
  assign read_issue = walking && !reads_done && (({1'b0, queue_count} + {2'd0, read_pending}) < 3'd2)
                   && !(list_write && (list_buffer == buffer));
  assign queue_push = read_pending && walking;

  assign head_entry = half ? queue_word[queue_head][43:22] : queue_word[queue_head][21:0];
  assign entry_valid = walking && (queue_count != 2'd0);
  assign entry_node = head_entry[12:0];
  assign entry_mask = head_entry[20:13];
  assign entry_take = entry_valid && entry_ready;

  // The walk ends after an entry with the last flag, or at the end of the buffer
  assign entry_last = head_entry[21] || (half && (head_address == 8'd255));
  assign word_done = half || head_entry[21];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walking <= 1'b0;
      buffer <= 1'b0;
      read_address <= 8'd0;
      reads_done <= 1'b0;
      read_pending <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      half <= 1'b0;
      head_address <= 8'd0;
    end else if (walk_start) begin
      walking <= 1'b1;
      buffer <= walk_buffer;
      read_address <= 8'd0;
      reads_done <= 1'b0;
      read_pending <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      half <= 1'b0;
      head_address <= 8'd0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_address <= read_address + 8'd1;
        if (read_address == 8'd255) begin
          reads_done <= 1'b1;
        end
      end
      if (queue_push) begin
        queue_tail <= !queue_tail;
      end
      if (entry_take) begin
        half <= !word_done;
        if (word_done) begin
          queue_head <= !queue_head;
          head_address <= head_address + 8'd1;
        end
        if (entry_last) begin
          walking <= 1'b0;
        end
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, entry_take && word_done};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        load;
    logic        word_clock;
    logic [43:0] stored;

    assign load = queue_push && (queue_tail == 1'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= {list_rdata[buffer][53:32], list_rdata[buffer][21:0]};
    end

    assign queue_word[i] = stored;
  end

  // SEND-LIST MACROS
  // The decoder never writes the buffer of a running batch. Should a write and
  // a read still meet on one macro, the write wins and the read waits.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = list_write && (list_buffer == 1'(m));
    assign read_here = read_issue && (buffer == 1'(m));

    hxe_sram_256x64 u_list (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? list_address : read_address),
      .wdata (list_data),
      .rdata (list_rdata[m])
    );
  end

endmodule
