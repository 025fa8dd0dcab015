// Receive unpacker: packet framing, mapping lookup and halo writes.
module hxe_unpacker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RECEIVE FIFO
  input  logic         flit_valid,
  input  logic         flit_sop,
  input  logic [255:0] flit_data,
  output logic         flit_ready,
  input  logic         flush,

  // CONFIGURATION
  input  logic         map_wr_valid,
  input  logic [7:0]   map_wr_set,
  input  logic [255:0] map_wr_data,
  input  logic         rx_enable,

  // HALO WRITES
  output logic [3:0]   halo_push,          // one bit per bank: bank b takes the write
  output logic [8:0]   halo_row,
  output logic         halo_half,
  output logic [255:0] halo_data,
  output logic         halo_cancel,
  output logic [1:0]   halo_cancel_bank,
  input  logic [3:0]   halo_room,

  // EVENTS
  output logic         rx_row_written,
  output logic         rx_packet_done,
  output logic         rx_error,
  output logic         rx_row_dropped,
  output logic         rx_map_miss
);

  localparam int ROW_SLOTS    = 4;
  localparam int RESULT_SLOTS = 8;

  // FRAMING
  logic       in_packet;
  logic [3:0] flits_left;
  logic [3:0] header_rows;
  logic       header_good;
  logic       header_free;
  logic       take;
  logic       header_take;
  logic       cut;
  logic       row_take;
  logic [2:0] row_count;
  logic       error_pending;
  logic [1:0] errors_now;
  logic [1:0] errors_total;

  assign header_rows = flit_data[11:8];
  assign header_good = (flit_data[7:0] == 8'h01) & (header_rows != 4'd0) & ~header_rows[3];

  // A start of packet inside a packet waits only for the rows ahead of it to
  // leave the row queue, so that every whole row of the cut packet is written.
  // The cut packet's remaining lookups and results are dropped as it is taken.
  always_comb begin
    if (flit_sop) begin
      flit_ready = in_packet ? (row_count == 3'd0) : header_free;
    end else begin
      flit_ready = ~in_packet | (row_count != 3'(ROW_SLOTS));
    end
  end

  assign take        = flit_valid & flit_ready;
  assign header_take = take & flit_sop;
  assign cut         = header_take & in_packet;
  assign row_take    = take & ~flit_sop & in_packet;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      in_packet <= 1'b0;
    end else if (header_take) begin
      in_packet <= header_good;
    end else if (row_take & (flits_left == 4'd1)) begin
      in_packet <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      flits_left <= {header_rows[2:0], 1'b0};
    end else if (row_take) begin
      flits_left <= flits_left - 4'd1;
    end
  end

  // A cut packet and a bad header behind it are two errors in one cycle, so the
  // second pulse is sent a cycle later.
  assign errors_now   = {1'b0, cut} + {1'b0, header_take & ~header_good};
  assign errors_total = errors_now + {1'b0, error_pending};

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_error       <= 1'b0;
      error_pending  <= 1'b0;
      rx_packet_done <= 1'b0;
    end else begin
      rx_error       <= errors_total != 2'd0;
      error_pending  <= errors_total[1];
      rx_packet_done <= row_take & (flits_left == 4'd1);
    end
  end

  // HEADER REGISTER
  logic [2:0]   lookups_left;
  logic [223:0] header_ids;
  logic         header_load;
  logic         header_clk;
  logic [3:0]   lookups_in_flight;
  logic         lookup_room;
  logic         issue_from_flit;
  logic         issue_from_register;
  logic         issue;
  logic [31:0]  lookup_id;
  logic [7:0]   lookup_set;
  logic [3:0]   result_count;
  logic         l1_valid;
  logic         l2_valid;

  assign header_free = lookups_left == 3'd0;

  assign lookups_in_flight = result_count + {3'd0, l1_valid} + {3'd0, l2_valid};
  assign lookup_room       = ~map_wr_valid & (lookups_in_flight < 4'(RESULT_SLOTS));

  // The first ID is looked up straight from the flit, a cycle ahead of the
  // header register, to keep row 0 within the receive latency.
  assign issue_from_flit     = header_take & header_good & lookup_room;
  assign issue_from_register = ~header_free & lookup_room & ~flush & ~header_take;
  assign issue               = issue_from_flit | issue_from_register;
  assign header_load         = (header_take & header_good) | issue_from_register;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lookups_left <= '0;
    end else if (header_take) begin
      lookups_left <= header_good ? header_rows[2:0] - {2'd0, issue_from_flit} : 3'd0;
    end else if (issue_from_register) begin
      lookups_left <= lookups_left - 3'd1;
    end
  end

  hxe_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (issue_from_register) begin
      header_ids <= {32'd0, header_ids[223:32]};
    end else if (issue_from_flit) begin
      header_ids <= {32'd0, flit_data[255:64]};
    end else begin
      header_ids <= flit_data[255:32];
    end
  end

  assign lookup_id  = issue_from_flit ? flit_data[63:32] : header_ids[31:0];
  assign lookup_set = lookup_id[7:0] ^ lookup_id[15:8] ^ lookup_id[23:16] ^ lookup_id[31:24];

  // MAPPING TABLE
  // Ways 0 and 1 sit in macro A, ways 2 and 3 in macro B. A write from the
  // configuration decoder takes the macros, and the lookup waits.
  logic         map_enable;
  logic [7:0]   map_addr;
  logic [255:0] map_rdata;

  assign map_enable = map_wr_valid | issue;
  assign map_addr   = map_wr_valid ? map_wr_set : lookup_set;

  for (genvar m = 0; m < 2; m++) begin : g_map
    hxe_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (map_enable),
      .we    (map_wr_valid),
      .addr  (map_addr),
      .wdata (map_wr_data[128*m +: 128]),
      .rdata (map_rdata[128*m +: 128])
    );
  end

  // LOOKUP PIPELINE
  logic [31:0] l1_id;
  logic [31:0] l2_id;
  logic [3:0]  way_valid;
  logic [31:0] way_id  [4];
  logic [8:0]  way_row [4];
  logic        ways_clk;
  logic [3:0]  match;
  logic        result_hit;
  logic [8:0]  result_row;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
      l2_valid <= l1_valid & ~cut;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      l1_id <= lookup_id;
    end
  end

  hxe_clock_gate u_ways_gate (
    .clk       (clk),
    .enable    (l1_valid),
    .scan_en   (scan_en),
    .gated_clk (ways_clk)
  );

  always_ff @(posedge ways_clk) begin
    l2_id <= l1_id;
    for (int w = 0; w < 4; w++) begin
      way_valid[w] <= map_rdata[64*w + 63];
      way_id[w]    <= map_rdata[64*w +: 32];
      way_row[w]   <= map_rdata[64*w + 32 +: 9];
    end
  end

  // COMPARE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = way_valid[w] & (way_id[w] == l2_id);
    end
  end

  assign result_hit = |match;

  always_comb begin
    if (match[0]) begin
      result_row = way_row[0];
    end else if (match[1]) begin
      result_row = way_row[1];
    end else if (match[2]) begin
      result_row = way_row[2];
    end else begin
      result_row = way_row[3];
    end
  end

  // RESULT QUEUE
  wire  [9:0] results [RESULT_SLOTS];
  logic [2:0] result_write;
  logic [2:0] result_read;
  logic [2:0] next_result_read;
  logic       result_pop;
  logic [9:0] head_result;
  logic       head_hit;
  logic [8:0] head_row;

  always_ff @(posedge clk) begin
    if (rst | flush | cut) begin
      result_write <= '0;
      result_read  <= '0;
      result_count <= '0;
    end else begin
      result_write <= result_write + {2'd0, l2_valid};
      result_read  <= result_read + {2'd0, result_pop};
      result_count <= result_count + {3'd0, l2_valid} - {3'd0, result_pop};
    end
  end

  // Each place is a register of its own rather than a memory, so that
  // synthesis keeps the head register below on the data side of the read mux.
  for (genvar slot = 0; slot < RESULT_SLOTS; slot++) begin : g_result
    logic [9:0] entry;

    always_ff @(posedge clk) begin
      if (l2_valid && (result_write == 3'(slot))) begin
        entry <= {result_hit, result_row};
      end
    end

    assign results[slot] = entry;
  end

  // The head result is registered from the read pointer's next value, so the
  // join below starts at a flop and not at the queue's read mux. A result
  // written into the place that becomes the head is taken as it arrives.
  assign next_result_read = result_read + {2'd0, result_pop};

  logic [9:0] next_head_result;
  logic [3:0] head_bank;

  assign next_head_result = (l2_valid && (result_write == next_result_read)) ?
                            {result_hit, result_row} : results[next_result_read];

  // The head row's bank is also kept one-hot, so that each bank's push below
  // is decoded from flops and not through a select of the room.
  always_ff @(posedge clk) begin
    head_result <= next_head_result;
    head_bank   <= 4'b0001 << next_head_result[1:0];
  end

  assign head_hit = head_result[9];
  assign head_row = head_result[8:0];

  // ROW QUEUE
  wire  [255:0] row_data [ROW_SLOTS];
  wire  [3:0]   row_half;
  logic [1:0]   row_write;
  logic [1:0]   row_read;
  logic [1:0]   next_row_read;
  logic         row_pop;
  logic         head_half;
  logic         row_valid;
  logic         first_half;
  logic         second_half;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      row_write <= '0;
      row_read  <= '0;
      row_count <= '0;
    end else begin
      row_write <= row_write + {1'b0, row_take};
      row_read  <= row_read + {1'b0, row_pop};
      row_count <= row_count + {2'd0, row_take} - {2'd0, row_pop};
    end
  end

  for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : g_row_slot
    logic         slot_load;
    logic         slot_clk;
    logic [255:0] slot_data;
    logic         slot_half;

    assign slot_load = row_take & (row_write == 2'(slot));

    hxe_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= flit_data;
      slot_half <= flits_left[0];
    end

    assign row_data[slot] = slot_data;
    assign row_half[slot] = slot_half;
  end

  // The head flit's half is registered in the same way as the head result.
  assign next_row_read = row_read + {1'b0, row_pop};

  always_ff @(posedge clk) begin
    if (row_take && (row_write == next_row_read)) begin
      head_half <= flits_left[0];
    end else begin
      head_half <= row_half[next_row_read];
    end
  end

  assign row_valid   = row_count != 3'd0;
  assign first_half  = row_valid & ~head_half;
  assign second_half = row_valid & head_half;

  // JOIN
  // Half 0 takes the row's lookup result, and half 1 follows it to the same row.
  logic       store;
  logic       fire_first;
  logic       fire_second;
  logic       pending_write;
  logic       pending_drop;
  logic       pending_miss;
  logic [8:0] pending_row;
  logic [3:0] pending_bank;

  assign store       = rx_enable & head_hit;
  assign fire_first  = ~flush & first_half & (result_count != 4'd0) & (~store | halo_room[head_row[1:0]]);
  assign fire_second = ~flush & second_half & (~pending_write | halo_room[pending_row[1:0]]);
  assign row_pop     = fire_first | fire_second;
  assign result_pop  = fire_first;

  // Bank b takes a write when the head's first half is stored there or the
  // pending row's second half follows it there, and bank b has room. This is
  // fire_first & store or fire_second & pending_write, decoded by bank.
  for (genvar b = 0; b < 4; b++) begin : g_push
    assign halo_push[b] = ~flush & halo_room[b] &
                          ((first_half & (result_count != 4'd0) & store & head_bank[b]) |
                           (second_half & pending_write & pending_bank[b]));
  end

  assign halo_row   = second_half ? pending_row : head_row;
  assign halo_half  = second_half;
  assign halo_data  = row_data[row_read];

  // A half 0 left without its half 1 by a cut or a flush is taken back.
  assign halo_cancel      = (flush | cut) & pending_write;
  assign halo_cancel_bank = pending_row[1:0];

  always_ff @(posedge clk) begin
    if (rst | flush | cut) begin
      pending_write <= 1'b0;
      pending_drop  <= 1'b0;
    end else if (fire_first) begin
      pending_write <= store;
      pending_drop  <= ~store;
    end else if (fire_second) begin
      pending_write <= 1'b0;
      pending_drop  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_first) begin
      pending_miss <= rx_enable;
      pending_row  <= head_row;
      pending_bank <= head_bank;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_row_written <= 1'b0;
      rx_row_dropped <= 1'b0;
      rx_map_miss    <= 1'b0;
    end else begin
      rx_row_written <= fire_second & pending_write;
      rx_row_dropped <= fire_second & pending_drop & ~pending_miss;
      rx_map_miss    <= fire_second & pending_drop & pending_miss;
    end
  end

endmodule
