// Two-clock link FIFO of 64 flits with a reset flush handshake between its sides.
module hxe_link_fifo #(
  parameter bit TRANSMIT = 1'b0
) (
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic         wr_mark,        // receive: first flit of a packet, transmit: last flit
  input  logic [255:0] wr_data,
  output logic [6:0]   wr_space,       // free places after this cycle's write
  output logic         wr_hold,
  output logic         wr_dropped,     // transmit: a flush discarded flits

  // READ SIDE
  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_valid,
  output logic         rd_sop,
  output logic [255:0] rd_data,
  input  logic         rd_ready,
  output logic         rd_hold
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ {1'b0, value[6:1]};
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] code);
    logic [6:0] value;
    value[6] = code[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // FLUSH HANDSHAKE
  // A side that is reset raises its request and keeps it until the other side has
  // acknowledged and two more cycles have passed. Its published pointer is cleared
  // before the request falls, so the other side never sees a stale pointer when it
  // leaves its own flush.
  logic wr_request;
  logic wr_acked;
  logic wr_done;
  logic wr_ack;
  logic rd_request_seen;
  logic rd_ack_seen;
  logic wr_active;
  logic wr_clear;

  logic rd_request;
  logic rd_acked;
  logic rd_done;
  logic rd_ack;
  logic wr_request_seen;
  logic wr_ack_seen;
  logic rd_run;
  logic rd_active;
  logic rd_finished;
  logic rd_clear;

  hxe_sync u_rd_request_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_request),
    .q   (rd_request_seen)
  );

  hxe_sync u_rd_ack_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_ack),
    .q   (rd_ack_seen)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_request <= 1'b1;
      wr_acked   <= 1'b0;
      wr_done    <= 1'b0;
      wr_ack     <= 1'b0;
    end else begin
      wr_request <= wr_request & ~wr_done;
      wr_acked   <= wr_request & rd_ack_seen;
      wr_done    <= wr_acked;
      wr_ack     <= rd_request_seen;
    end
  end

  assign wr_active = ~wr_rst & ~wr_request & ~rd_request_seen;
  assign wr_clear  = (wr_request & rd_ack_seen) | rd_request_seen;
  assign wr_hold   = ~wr_active;

  hxe_sync u_wr_request_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_request),
    .q   (wr_request_seen)
  );

  hxe_sync u_wr_ack_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_ack),
    .q   (wr_ack_seen)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_request <= 1'b1;
      rd_acked   <= 1'b0;
      rd_done    <= 1'b0;
      rd_ack     <= 1'b0;
    end else begin
      rd_request <= rd_request & ~rd_done;
      rd_acked   <= rd_request & wr_ack_seen;
      rd_done    <= rd_acked;
      rd_ack     <= wr_request_seen & rd_finished;
    end
  end

  assign rd_run    = ~rd_rst & ~rd_request;
  assign rd_active = rd_run & ~wr_request_seen;
  assign rd_clear  = (rd_request & wr_ack_seen) | (wr_request_seen & rd_finished);
  assign rd_hold   = ~rd_active;

  // STORAGE
  logic         write;
  logic [6:0]   wr_pointer;
  logic         read_enable;
  logic [6:0]   head_next;
  logic [255:0] read_data;

  for (genvar i = 0; i < 4; i++) begin : g_regfile
    hxe_regfile_64x64 u_regfile (
      .wclk  (wr_clk),
      .wen   (write),
      .waddr (wr_pointer[5:0]),
      .wdata (wr_data[64*i +: 64]),
      .rclk  (rd_clk),
      .ren   (read_enable),
      .raddr (head_next[5:0]),
      .rdata (read_data[64*i +: 64])
    );
  end

  // WRITE POINTER AND SPACE
  logic [6:0] wr_pointer_next;
  logic [6:0] released_gray;
  logic [6:0] released_gray_seen;
  logic [6:0] released_seen;

  assign write           = wr_active & wr_valid;
  assign wr_pointer_next = wr_pointer + {6'd0, write};

  always_ff @(posedge wr_clk) begin
    if (wr_rst | wr_clear) begin
      wr_pointer <= '0;
    end else begin
      wr_pointer <= wr_pointer_next;
    end
  end

  hxe_sync #(
    .WIDTH (7)
  ) u_released_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (released_gray),
    .q   (released_gray_seen)
  );

  assign released_seen = from_gray(released_gray_seen);

  always_ff @(posedge wr_clk) begin
    if (~wr_active) begin
      wr_space <= '0;
    end else begin
      wr_space <= 7'd64 - (wr_pointer_next - released_seen);
    end
  end

  // READ POINTER
  logic [6:0] head;
  logic       accept;
  logic       readable;
  logic       prefetched;      // the macro output holds the flit at head
  logic       out_flush;
  logic       next_sop;
  logic [6:0] released;
  logic [6:0] released_next;

  assign head_next   = head + {6'd0, accept};
  assign read_enable = readable;

  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_clear) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      prefetched <= 1'b0;
    end else begin
      prefetched <= readable;
    end
  end

  // OUTPUT REGISTER
  // The macro is read again every cycle until this register takes the flit, so
  // backpressure needs no skid buffer behind the macro.
  logic out_clk;

  hxe_clock_gate u_out_gate (
    .clk       (rd_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rd_data <= read_data;
    rd_sop  <= next_sop;
  end

  always_ff @(posedge rd_clk) begin
    if (out_flush) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= accept | (rd_valid & ~rd_ready);
    end
  end

  // RELEASED POINTER
  // A place is free again once its flit has left the output register.
  assign released_next = released + {6'd0, rd_valid & rd_ready};

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      released      <= '0;
      released_gray <= '0;
    end else begin
      released      <= released_next;
      released_gray <= to_gray(released_next);
    end
  end

  if (TRANSMIT) begin : g_transmit

    // PACKET COUNT, CORE SIDE
    // Only whole packets are published, and the count moves by one per packet so
    // that its Gray code changes one bit at a time.
    logic [5:0] packet_count;
    logic [5:0] packet_count_next;
    logic [5:0] packet_gray;
    logic       wr_was_active;

    assign packet_count_next = packet_count + {5'd0, write & wr_mark};

    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        packet_count <= '0;
        packet_gray  <= '0;
      end else begin
        packet_count <= packet_count_next;
        packet_gray  <= packet_count_next ^ {1'b0, packet_count_next[5:1]};
      end
    end

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        wr_was_active <= 1'b0;
        wr_dropped    <= 1'b0;
      end else begin
        wr_was_active <= wr_active;
        wr_dropped    <= wr_was_active & ~wr_active & (wr_pointer != released_seen);
      end
    end

    // PACKET FRAMING, LINK SIDE
    // The length of a packet is taken from its header one cycle after the header
    // enters the output register. The two flits read meanwhile are always part of
    // the packet, because a packet carries at least one row.
    logic [5:0] packet_gray_seen;
    logic [5:0] packets_published;
    logic [5:0] packets_started;
    logic [5:0] packets_started_next;
    logic [6:0] packet_end;
    logic       header_pending;
    logic       at_header;
    logic       header_accept;

    hxe_sync #(
      .WIDTH (6)
    ) u_packet_sync (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (packet_gray),
      .q   (packet_gray_seen)
    );

    for (genvar i = 0; i < 6; i++) begin : g_count_binary
      assign packets_published[i] = ^packet_gray_seen[5:i];
    end

    assign at_header            = ~header_pending & (head == packet_end);
    assign accept               = prefetched & (~rd_valid | rd_ready) & rd_run & (~at_header | rd_active);
    assign header_accept        = accept & at_header;
    assign packets_started_next = packets_started + {5'd0, header_accept};

    assign readable = rd_run & ~rd_clear & ((head_next != packet_end) | (rd_active & (packets_published != packets_started_next)));

    always_ff @(posedge rd_clk) begin
      if (rd_rst | rd_clear) begin
        packets_started <= '0;
        packet_end      <= '0;
        header_pending  <= 1'b0;
      end else begin
        packets_started <= packets_started_next;
        header_pending  <= header_accept;
        if (header_pending) begin
          packet_end <= packet_end + 7'd1 + {2'd0, rd_data[11:8], 1'b0};
        end
      end
    end

    // A started packet goes out completely before a flush asked by the core side.
    assign rd_finished = ~header_pending & (head == packet_end) & ~rd_valid;
    assign out_flush   = rd_rst;
    assign next_sop    = at_header;

  end else begin : g_receive

    // WRITE POINTER AND START COLUMN, LINK SIDE
    logic [6:0]  wr_gray;
    logic [63:0] sop_column;

    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        wr_gray <= '0;
      end else if (write) begin
        wr_gray <= to_gray(wr_pointer_next);
      end
    end

    always_ff @(posedge wr_clk) begin
      if (write) begin
        sop_column[wr_pointer[5:0]] <= wr_mark;
      end
    end

    assign wr_dropped = 1'b0;

    // READ SIDE, CORE
    // The start column is read only at places that the synchronized write pointer
    // has passed, so its flops are stable when they are sampled.
    logic [6:0] wr_gray_seen;
    logic [6:0] wr_seen;
    logic       sop_prefetched;

    hxe_sync #(
      .WIDTH (7)
    ) u_pointer_sync (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (wr_gray),
      .q   (wr_gray_seen)
    );

    assign wr_seen  = from_gray(wr_gray_seen);
    assign accept   = prefetched & (~rd_valid | rd_ready) & rd_active;
    assign readable = rd_active & (head_next != wr_seen);

    always_ff @(posedge rd_clk) begin
      sop_prefetched <= sop_column[head_next[5:0]];
    end

    assign rd_finished = 1'b1;
    assign out_flush   = ~rd_active;
    assign next_sop    = sop_prefetched;

  end

endmodule
