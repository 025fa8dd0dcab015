// Halo cache of 512 rows in four banks, with a fixed-latency read port and a write queue per bank.
module hxe_halo #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // AGGREGATION PORT
  input  logic         agg_req_valid,
  input  logic [9:0]   agg_req_addr,       // {row, half}
  output logic         agg_rsp_valid,
  output logic [255:0] agg_rsp_data,
  output logic         agg_ready,

  // RECEIVED WRITES
  input  logic [3:0]   wr_push,            // one bit per bank, from the row's bits [1:0]
  input  logic [8:0]   wr_row,
  input  logic         wr_half,            // half 1 also commits the half 0 before it
  input  logic [255:0] wr_data,
  input  logic         wr_cancel,          // drop the uncommitted half 0 of a bank
  input  logic [1:0]   wr_cancel_bank,
  output logic [3:0]   wr_room
);

  // REQUEST STAGE
  // The bank is decoded at the pins, so each bank's macro enable and address
  // come from one flop of its own in the next cycle.
  logic [3:0] request_next;
  logic [3:0] request_read;
  logic [7:0] request_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_next[b] = agg_req_valid & agg_ready & (agg_req_addr[2:1] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      agg_ready    <= 1'b0;
      request_read <= '0;
    end else begin
      agg_ready    <= 1'b1;
      request_read <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= {agg_req_addr[9:3], agg_req_addr[0]};
  end

  // MACRO STAGE
  logic [3:0]   macro_read;
  logic [255:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= '0;
    end else begin
      macro_read <= request_read;
    end
  end

  // DATA STAGE
  // Every bank registers its own macro output, and only the bank that was read
  // is clocked. The bank mux moves behind these registers, where its select
  // has a whole cycle to reach 256 bits.
  logic         data_valid;
  logic [3:0]   data_select;
  wire  [255:0] bank_data [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid    <= 1'b0;
      agg_rsp_valid <= 1'b0;
    end else begin
      data_valid    <= |macro_read;
      agg_rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_select <= macro_read;
  end

  for (genvar b = 0; b < 4; b++) begin : g_data
    logic         data_clk;
    logic [255:0] word;

    hxe_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (macro_read[b]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= bank_rdata[b];
    end

    assign bank_data[b] = word;
  end

  // RESPONSE STAGE
  logic         response_clk;
  logic [255:0] response;

  always_comb begin
    response = '0;
    for (int b = 0; b < 4; b++) begin
      response = response | (bank_data[b] & {256{data_select[b]}});
    end
  end

  hxe_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    agg_rsp_data <= response;
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank

    // WRITE QUEUE
    // The head is place 0 and the queue moves up on each write. A half 0 waits
    // uncommitted until its half 1 arrives, so a packet cut between the two halves
    // leaves the row unchanged.
    logic                       read;
    logic                       write;
    logic                       push;
    logic                       cancel;
    logic [QUEUE_DEPTH-1:0]     slot_valid;
    logic [QUEUE_DEPTH-1:0]     slot_commit;
    logic [7:0]                 slot_index [QUEUE_DEPTH];
    wire  [255:0]               slot_data  [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]     kept_valid;
    logic [QUEUE_DEPTH-1:0]     kept_commit;
    logic [QUEUE_DEPTH-1:0]     kept_tail;
    logic [QUEUE_DEPTH-1:0]     push_slot;
    logic [QUEUE_DEPTH-1:0]     slot_load;
    logic [QUEUE_DEPTH-1:0]     shift;
    logic [QUEUE_DEPTH-1:0]     next_valid;
    logic [QUEUE_DEPTH-1:0]     next_commit;
    logic                       next_write;
    logic                       room;
    logic [7:0]                 head_index;
    logic [255:0]               head_data;

    assign read   = request_read[b];
    assign write  = slot_valid[0] & slot_commit[0] & ~read;
    assign push   = wr_push[b];
    assign cancel = wr_cancel & (wr_cancel_bank == b);

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i == QUEUE_DEPTH - 1) begin
          kept_valid[i]  = slot_valid[i] & ~write;
          kept_commit[i] = slot_commit[i];
        end else begin
          kept_valid[i]  = write ? slot_valid[i+1] : slot_valid[i];
          kept_commit[i] = write ? slot_commit[i+1] : slot_commit[i];
        end
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i == QUEUE_DEPTH - 1) begin
          kept_tail[i] = kept_valid[i];
        end else begin
          kept_tail[i] = kept_valid[i] & ~kept_valid[i+1];
        end
        if (i == 0) begin
          push_slot[i] = push & ~kept_valid[i];
        end else begin
          push_slot[i] = push & kept_valid[i-1] & ~kept_valid[i];
        end
        if (i == QUEUE_DEPTH - 1) begin
          shift[i] = 1'b0;
        end else begin
          shift[i] = write & slot_valid[i+1];
        end
        slot_load[i] = push_slot[i] | shift[i];
      end
    end

    // A half 1 commits the entry ahead of it, which is its own half 0.
    always_comb begin
      if (cancel) begin
        next_valid = kept_valid & ~kept_tail;
      end else begin
        next_valid = kept_valid | push_slot;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_slot[i]) begin
          next_commit[i] = wr_half;
        end else begin
          next_commit[i] = kept_commit[i] | (push & wr_half & kept_tail[i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      slot_commit <= next_commit;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_slot[i]) begin
          slot_index[i] <= {wr_row[8:2], wr_half};
        end else if (i < QUEUE_DEPTH - 1 && write) begin
          slot_index[i] <= slot_index[i+1];
        end
      end
    end

    // WRITE ROOM
    // The room for a cycle is registered at the edge before it, from the
    // queue's next state and the read registered at the same edge. The
    // unpacker's push then starts at this flop and not at the bank's read.
    assign next_write = next_valid[0] & next_commit[0] & ~request_next[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        room <= 1'b1;
      end else begin
        room <= ~next_valid[QUEUE_DEPTH-1] | next_write;
      end
    end

    assign wr_room[b] = room;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
      logic         slot_clk;
      logic [255:0] word;

      hxe_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load[i]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      if (i == QUEUE_DEPTH - 1) begin : g_last
        always_ff @(posedge slot_clk) begin
          word <= wr_data;
        end
      end else begin : g_inner
        // The shift selects the source, so the push from the unpacker reaches
        // only the clock gate and not the select of 256 bits.
        always_ff @(posedge slot_clk) begin
          word <= shift[i] ? slot_data[i+1] : wr_data;
        end
      end

      assign slot_data[i] = word;
    end

    assign head_index = slot_index[0];
    assign head_data  = slot_data[0];

    // MACROS
    // A read wins the bank, and the write waits in the queue.
    logic       macro_enable;
    logic [7:0] macro_addr;

    assign macro_enable = read | write;
    assign macro_addr   = read ? request_index : head_index;

    for (genvar m = 0; m < 2; m++) begin : g_macro
      hxe_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (macro_enable),
        .we    (write),
        .addr  (macro_addr),
        .wdata (head_data[128*m +: 128]),
        .rdata (bank_rdata[b][128*m +: 128])
      );
    end

  end

endmodule
