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
  // leaves its own flush. The request and acknowledge synchronizers keep running
  // through the own reset, so that the handshake completes inside the minimum
  // reset length and a side never leaves its flush on a stale view of the other.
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
    .rst (1'b0),
    .d   (rd_request),
    .q   (rd_request_seen)
  );

  hxe_sync u_rd_ack_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_ack),
    .q   (rd_ack_seen)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_request <= 1'b1;
      wr_ack     <= 1'b0;
    end else begin
      wr_request <= wr_request & ~wr_done;
      wr_ack     <= rd_request_seen;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_acked <= wr_request & rd_ack_seen;
    wr_done  <= wr_acked;
  end

  assign wr_active = ~wr_rst & ~wr_request & ~rd_request_seen;
  assign wr_clear  = (wr_request & rd_ack_seen) | rd_request_seen;
  assign wr_hold   = ~wr_active;

  hxe_sync u_wr_request_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_request),
    .q   (wr_request_seen)
  );

  hxe_sync u_wr_ack_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_ack),
    .q   (wr_ack_seen)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_request <= 1'b1;
      rd_ack     <= 1'b0;
    end else begin
      rd_request <= rd_request & ~rd_done;
      rd_ack     <= wr_request_seen & rd_finished;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_acked <= rd_request & wr_ack_seen;
    rd_done  <= rd_acked;
  end

  assign rd_run    = ~rd_rst & ~rd_request;
  assign rd_active = rd_run & ~wr_request_seen;
  assign rd_clear  = (rd_request & wr_ack_seen) | (wr_request_seen & rd_finished);
  assign rd_hold   = ~rd_active;

  // STORAGE
  logic         read_enable;
  logic [5:0]   read_address;
  logic [255:0] read_data;
  logic         write;
  logic [6:0]   wr_pointer;

  for (genvar i = 0; i < 4; i++) begin : g_regfile
    hxe_regfile_64x64 u_regfile (
      .wclk  (wr_clk),
      .wen   (write),
      .waddr (wr_pointer[5:0]),
      .wdata (wr_data[64*i +: 64]),
      .rclk  (rd_clk),
      .ren   (read_enable),
      .raddr (read_address),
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

  // MACRO READ
  // The read is decided from registers alone, so rd_ready never reaches the
  // macro pins. A flit read in one cycle is caught in the next by the output
  // register or by the spare register, and when both are full and may stay
  // full the macro reads the same place again.
  logic [6:0] head;              // next place to read
  logic [5:0] last_read;         // place shown at the macro output
  logic       can_read;
  logic       repeat_read;
  logic       new_read;
  logic       macro_valid;       // the macro output holds a flit not yet caught
  logic       macro_sop;
  logic       out_flush;
  logic [3:0] spare_valid;       // one copy per 64-bit lane
  logic       take;

  assign repeat_read  = macro_valid & spare_valid[0];
  assign new_read     = ~repeat_read & can_read;
  assign read_enable  = repeat_read | new_read;
  assign read_address = repeat_read ? last_read : head[5:0];

  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_clear) begin
      head <= '0;
    end else if (new_read) begin
      head <= head + 7'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (new_read) begin
      last_read <= head[5:0];
    end
  end

  // A repeated read shows a flit that is caught in that same cycle if the
  // output register is taken, so the flit is then marked as gone.
  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_clear | out_flush) begin
      macro_valid <= 1'b0;
    end else if (repeat_read) begin
      macro_valid <= ~take;
    end else begin
      macro_valid <= new_read;
    end
  end

  // OUTPUT AND SPARE REGISTERS
  // Each lane has its own copy of the spare flag to keep the output mux select
  // after the macro at 64 loads. The copies always agree.
  logic         out_load;
  logic         out_clk;
  logic         spare_load;
  logic         spare_clk;
  logic [255:0] spare_data;
  logic         spare_sop;
  logic         spare_hit;

  assign take       = rd_valid & rd_ready;
  assign out_load   = (spare_valid[0] | macro_valid) & (~rd_valid | rd_ready);
  assign spare_hit  = spare_valid[0] ? take : rd_valid & ~rd_ready;
  assign spare_load = macro_valid & spare_hit;

  hxe_clock_gate u_out_gate (
    .clk       (rd_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_ff @(posedge out_clk) begin
      if (spare_valid[i]) begin
        rd_data[64*i +: 64] <= spare_data[64*i +: 64];
      end else begin
        rd_data[64*i +: 64] <= read_data[64*i +: 64];
      end
    end

    always_ff @(posedge rd_clk) begin
      if (out_flush) begin
        spare_valid[i] <= 1'b0;
      end else if (spare_valid[i]) begin
        spare_valid[i] <= ~take | macro_valid;
      end else begin
        spare_valid[i] <= macro_valid & rd_valid & ~rd_ready;
      end
    end
  end

  // Start of packet is a control output, so it is reset and kept on the free clock
  always_ff @(posedge rd_clk) begin
    if (out_flush) begin
      rd_sop <= 1'b0;
    end else if (out_load) begin
      rd_sop <= spare_valid[0] ? spare_sop : macro_sop;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (out_flush) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= (rd_valid & ~rd_ready) | spare_valid[0] | macro_valid;
    end
  end

  hxe_clock_gate u_spare_gate (
    .clk       (rd_clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= read_data;
    spare_sop  <= macro_sop;
  end

  // RELEASED POINTER
  // A place is free again once its flit has left the output register. The
  // take is registered first to keep rd_ready off the counter.
  // On the transmit side a take is held three more cycles, until a rst_lnk_n
  // that fell before it has reached rd_rst even through a late first stage,
  // and is dropped if it has. Such a flit is lost with the flush, so the core
  // side must still see it in the FIFO and count the flush in TX_FLUSHED.
  localparam int TAKE_STAGES = TRANSMIT ? 4 : 1;

  logic [TAKE_STAGES-1:0] taken;
  logic [6:0]             released;
  logic [6:0]             released_next;

  always_ff @(posedge rd_clk) begin
    if (rd_rst | rd_clear) begin
      taken <= '0;
    end else begin
      taken <= TAKE_STAGES'({taken, take});
    end
  end

  assign released_next = released + {6'd0, taken[TAKE_STAGES-1] & ~rd_rst};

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
    // The length of a packet is taken from its header at the macro output in
    // the cycle after the header is read. The two flits read meanwhile are
    // always part of the packet, because a packet carries at least one row.
    logic [5:0] packet_gray_seen;
    logic [5:0] packets_published;
    logic [5:0] packets_started;
    logic [6:0] packet_end;
    logic       header_pending;
    logic       at_header;
    logic       header_read;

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

    assign at_header   = ~header_pending & (head == packet_end);
    assign can_read    = rd_run & ~rd_clear & (~at_header | (rd_active & (packets_published != packets_started)));
    assign header_read = new_read & at_header;

    always_ff @(posedge rd_clk) begin
      if (rd_rst | rd_clear) begin
        packets_started <= '0;
        packet_end      <= '0;
        header_pending  <= 1'b0;
      end else begin
        packets_started <= packets_started + {5'd0, header_read};
        header_pending  <= header_read;
        if (header_pending) begin
          packet_end <= packet_end + 7'd1 + {2'd0, read_data[11:8], 1'b0};
        end
      end
    end

    always_ff @(posedge rd_clk) begin
      if (new_read) begin
        macro_sop <= at_header;
      end
    end

    // A started packet goes out completely before a flush asked by the core side.
    assign rd_finished = ~header_pending & (head == packet_end) & ~macro_valid & ~spare_valid[0] & ~rd_valid;
    assign out_flush   = rd_rst;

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
    assign can_read = rd_active & (head != wr_seen);

    always_ff @(posedge rd_clk) begin
      sop_prefetched <= sop_column[read_address];
    end

    assign macro_sop   = sop_prefetched;
    assign rd_finished = 1'b1;
    assign out_flush   = ~rd_active;

  end

endmodule
