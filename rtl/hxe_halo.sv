// Halo cache of 512 rows in four banks, with a fixed-latency read port and a write queue per bank.
module hxe_halo (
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
  input  logic         wr_valid,
  input  logic [8:0]   wr_row,
  input  logic         wr_half,            // half 1 also commits the half 0 before it
  input  logic [255:0] wr_data,
  input  logic         wr_cancel,          // drop the uncommitted half 0 of a bank
  input  logic [1:0]   wr_cancel_bank,
  output logic [3:0]   wr_room
);

  // REQUEST STAGE
  logic       request_valid;
  logic [9:0] request_addr;
  logic [1:0] request_bank;
  logic [7:0] request_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      agg_ready     <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      agg_ready     <= 1'b1;
      request_valid <= agg_req_valid & agg_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= agg_req_addr;
  end

  assign request_bank  = request_addr[2:1];
  assign request_index = {request_addr[9:3], request_addr[0]};

  // MACRO STAGE
  logic         macro_valid;
  logic [1:0]   macro_bank;
  logic [255:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_bank <= request_bank;
  end

  // DATA AND RESPONSE STAGES
  logic         data_valid;
  logic [255:0] data;
  logic         data_clk;
  logic         response_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid    <= 1'b0;
      agg_rsp_valid <= 1'b0;
    end else begin
      data_valid    <= macro_valid;
      agg_rsp_valid <= data_valid;
    end
  end

  hxe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (macro_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= bank_rdata[macro_bank];
  end

  hxe_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    agg_rsp_data <= data;
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank

    // WRITE QUEUE
    // Two places, the head in place 0. A half 0 waits uncommitted until its half 1
    // arrives, so a packet cut between the two halves leaves the row unchanged.
    logic         read;
    logic         write;
    logic         push;
    logic         cancel;
    logic         head_valid;
    logic         head_commit;
    logic [7:0]   head_index;
    logic [255:0] head_data;
    logic         tail_valid;
    logic         tail_commit;
    logic [7:0]   tail_index;
    logic [255:0] tail_data;
    logic         shift;
    logic         head_load;
    logic         tail_load;
    logic         kept_head_valid;
    logic         kept_tail_valid;
    logic         head_clk;
    logic         tail_clk;

    assign read   = request_valid & (request_bank == b);
    assign write  = head_valid & head_commit & ~read;
    assign push   = wr_valid & (wr_row[1:0] == b);
    assign cancel = wr_cancel & (wr_cancel_bank == b);

    assign wr_room[b] = ~tail_valid | write;

    assign shift           = write & tail_valid;
    assign kept_head_valid = write ? tail_valid : head_valid;
    assign kept_tail_valid = tail_valid & ~write;
    assign head_load       = shift | (push & ~kept_head_valid);
    assign tail_load       = push & kept_head_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else if (cancel) begin
        head_valid <= kept_head_valid & kept_tail_valid;
        tail_valid <= 1'b0;
      end else begin
        head_valid <= kept_head_valid | push;
        tail_valid <= kept_tail_valid | tail_load;
      end
    end

    // A half 1 commits the entry ahead of it, which is its own half 0.
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_commit <= shift ? (tail_commit | (push & wr_half)) : wr_half;
      end else if (push & wr_half) begin
        head_commit <= 1'b1;
      end
      if (tail_load) begin
        tail_commit <= wr_half;
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        head_index <= shift ? tail_index : {wr_row[8:2], wr_half};
      end
      if (tail_load) begin
        tail_index <= {wr_row[8:2], wr_half};
      end
    end

    hxe_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= shift ? tail_data : wr_data;
    end

    hxe_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_data <= wr_data;
    end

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
