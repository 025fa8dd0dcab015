// Packer: shared pack slots, per-peer row lists and packet writes into the transmit FIFO.
module hxe_packer (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [12:0]  row_node,
  input  logic [7:0]   row_mask,
  input  logic [511:0] row_data,
  input  logic         row_batch,
  output logic         row_ready,

  input  logic         send_flush,
  input  logic [2:0]   chip_id,
  input  logic [31:0]  node_base,

  input  logic [6:0]   tx_space,
  input  logic         tx_flush,
  output logic         tx_wr_valid,
  output logic         tx_wr_sop,
  output logic         tx_wr_eop,
  output logic [255:0] tx_wr_data,

  output logic [1:0]   claim_busy,
  output logic         packer_idle,
  output logic [2:0]   rows_sent,
  output logic         packet_sent,
  output logic         rows_lost
);

  localparam int SLOTS = 64;
  localparam int PEERS = 8;
  localparam int PACKET_ROWS = 7;

  typedef enum logic [1:0] {
    FLIT_NONE,
    FLIT_HEADER,
    FLIT_LOW,
    FLIT_HIGH
  } flit_kind_t;

  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_POP,
    PREP_WAIT,
    PREP_DONE
  } prep_state_t;

  // Pack buffer macros
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  // Sender state used by the claim stage
  logic       launch;
  flit_kind_t flit_kind;
  logic [2:0] rows_remaining;
  logic [5:0] send_slot [PACKET_ROWS];
  logic       read_now;

  // Rows are read one at a time, both halves together: at launch, then while
  // the low flit of the row before is presented. Claims write in the other cycles.
  assign read_now = launch || ((flit_kind == FLIT_LOW) && (rows_remaining != 3'd0));

  // FREE SLOT FIFO
  // The front slot is kept in a register of its own, which keeps the 64-way
  // select away from the macro address and the slot clock gates.
  logic [5:0] free_slot [SLOTS];
  logic [5:0] free_second;            // index behind the front slot
  logic [5:0] free_tail;
  logic [6:0] free_count;
  logic [5:0] free_front;
  logic       free_pop;
  logic       free_push;

  assign free_push = read_now;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_front <= 6'd0;
    end else if (free_pop && (free_count != 7'd1)) begin
      free_front <= free_slot[free_second];
    end else if (free_push && (free_count == {6'd0, free_pop})) begin
      free_front <= send_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_second <= 6'd1;
      free_tail <= 6'd0;
      free_count <= 7'(SLOTS);
      for (int i = 0; i < SLOTS; i++) begin
        free_slot[i] <= 6'(i);
      end
    end else begin
      if (free_pop) begin
        free_second <= free_second + 6'd1;
      end
      if (free_push) begin
        free_tail <= free_tail + 6'd1;
        free_slot[free_tail] <= send_slot[0];
      end
      free_count <= free_count + {6'd0, free_push} - {6'd0, free_pop};
    end
  end

  // CLAIM STAGE
  logic         claim_valid;
  logic [12:0]  claim_node;
  logic [7:0]   claim_mask;
  logic [511:0] claim_row;
  logic [2:0]   claim_peer;
  logic         claim_batch;
  logic [7:0]   claim_rest;
  logic         claim_write;
  logic         claim_clock;
  logic         claim_load;

  always_comb begin
    claim_peer = 3'd0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (claim_mask[p]) begin
        claim_peer = 3'(p);
      end
    end
  end

  assign claim_rest = claim_mask & ~(8'd1 << claim_peer);
  assign claim_write = claim_valid && (free_count != 7'd0) && !read_now;
  assign free_pop = claim_write;
  assign row_ready = !claim_valid || (claim_write && (claim_rest == 8'd0));
  assign claim_load = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      claim_valid <= 1'b0;
    end else if (claim_load) begin
      claim_valid <= (row_mask != 8'd0);
    end else if (claim_write && (claim_rest == 8'd0)) begin
      claim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_load) begin
      claim_node <= row_node;
      claim_mask <= row_mask;
      claim_batch <= row_batch;
    end else if (claim_write) begin
      claim_mask <= claim_rest;
    end
  end

  hxe_clock_gate u_claim_gate (
    .clk       (clk),
    .enable    (claim_load),
    .scan_en   (scan_en),
    .gated_clk (claim_clock)
  );

  always_ff @(posedge claim_clock) begin
    claim_row <= row_data;
  end

  // Registered with the tracker's batch flags, see there
  always_ff @(posedge clk) begin
    if (core_rst) begin
      claim_busy <= 2'b00;
    end else begin
      claim_busy <= {claim_valid && claim_batch, claim_valid && !claim_batch};
    end
  end

  // PACK BUFFERS
  assign macro_ce = read_now || claim_write;
  assign macro_we = !read_now;
  assign macro_address = read_now ? send_slot[0] : free_front;

  hxe_sram_64x256 u_low_half (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (claim_row[255:0]),
    .rdata (low_rdata)
  );

  hxe_sram_64x256 u_high_half (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (claim_row[511:256]),
    .rdata (high_rdata)
  );

  // SLOT NODES AND LINKS
  logic [12:0] slot_node [SLOTS];
  logic [5:0]  slot_next [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        load;
    logic        slot_clock;
    logic [12:0] stored;

    assign load = claim_write && (free_front == 6'(s));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= claim_node;
    end

    assign slot_node[s] = stored;
  end

  // PEER LISTS
  logic [5:0]  peer_head [PEERS];
  logic [5:0]  peer_tail [PEERS];
  logic [6:0]  peer_count [PEERS];
  logic        popping;
  prep_state_t prep_state;
  logic [2:0]  prep_peer;
  logic [5:0]  prep_cursor;
  logic [5:0]  cursor_next;
  logic        link_write;
  logic [5:0]  link_slot;

  assign popping = (prep_state == PREP_POP);
  assign cursor_next = slot_next[prep_cursor];
  assign link_write = claim_write && (peer_count[claim_peer] != 7'd0);
  assign link_slot = peer_tail[claim_peer];

  // A row appended behind the tail links it from there
  always_ff @(posedge clk) begin
    if (link_write) begin
      slot_next[link_slot] <= free_front;
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    logic append_here;
    logic pop_here;

    assign append_here = claim_write && (claim_peer == 3'(p));
    assign pop_here = popping && (prep_peer == 3'(p));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        peer_count[p] <= 7'd0;
      end else begin
        peer_count[p] <= peer_count[p] + {6'd0, append_here} - {6'd0, pop_here};
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        peer_tail[p] <= free_front;
      end
      if (pop_here) begin
        peer_head[p] <= (append_here && (peer_count[p] == 7'd1)) ? free_front : cursor_next;
      end else if (append_here && (peer_count[p] == 7'd0)) begin
        peer_head[p] <= free_front;
      end
    end
  end

  // PACKET PREPARATION
  logic [7:0]  eligible;
  logic [2:0]  round_robin;
  logic [2:0]  chosen_peer;
  logic        any_eligible;
  logic [15:0] eligible_twice;
  logic [7:0]  rotated;
  logic [2:0]  rotated_first;
  logic [2:0]  prep_rows;
  logic [2:0]  prep_index;
  logic [5:0]  prep_slot [PACKET_ROWS];
  logic [31:0] prep_id [PACKET_ROWS];
  logic        id_valid;
  logic [2:0]  id_index;
  logic [12:0] id_node;
  logic        id_last;
  logic        launch_ok;

  // Eligibility is registered. Only this stage pops rows, and it returns to
  // idle at least two cycles after its last pop, so a registered flag never
  // points at an empty peer. A peer below seven rows that is marked not full
  // can have gained one row since, which the row count below picks up.
  logic [7:0] peer_full;

  // FLUSH AT A BATCH END
  // A flush marks every row that a peer holds at that moment, and the peer
  // stays eligible until the packets started since have taken them all. Rows
  // of a packet already being popped are not marked again.
  logic [6:0] flush_left [PEERS];
  logic [6:0] flush_base [PEERS];
  logic [6:0] flush_next [PEERS];
  logic [2:0] start_rows [PEERS];
  logic [2:0] popping_left;

  assign popping_left = prep_rows - prep_index;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      flush_base[p] = flush_left[p];
      if (send_flush) begin
        flush_base[p] = peer_count[p];
        if (popping && (prep_peer == 3'(p))) begin
          flush_base[p] = peer_count[p] - {4'd0, popping_left};
        end
      end
      start_rows[p] = 3'd0;
      if ((prep_state == PREP_IDLE) && any_eligible && (chosen_peer == 3'(p))) begin
        start_rows[p] = peer_full[p] ? 3'(PACKET_ROWS) : peer_count[p][2:0];
      end
      flush_next[p] = (flush_base[p] > {4'd0, start_rows[p]}) ? flush_base[p] - {4'd0, start_rows[p]} : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      eligible <= 8'd0;
      peer_full <= 8'd0;
      for (int p = 0; p < PEERS; p++) begin
        flush_left[p] <= 7'd0;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        peer_full[p] <= (peer_count[p] >= 7'(PACKET_ROWS));
        eligible[p] <= (peer_count[p] >= 7'(PACKET_ROWS)) || ((flush_next[p] != 7'd0) && (peer_count[p] != 7'd0));
        flush_left[p] <= flush_next[p];
      end
    end
  end

  // Round robin from the peer after the last one chosen
  assign eligible_twice = {eligible, eligible};
  assign rotated = eligible_twice[{1'b0, round_robin} +: 8];
  assign any_eligible = (eligible != 8'd0);

  always_comb begin
    rotated_first = 3'd0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (rotated[p]) begin
        rotated_first = 3'(p);
      end
    end
  end

  assign chosen_peer = round_robin + rotated_first;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      prep_state <= PREP_IDLE;
      round_robin <= 3'd0;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (any_eligible) begin
            prep_state <= PREP_POP;
            round_robin <= chosen_peer + 3'd1;
          end
        end
        PREP_POP: begin
          if (prep_index == prep_rows - 3'd1) begin
            prep_state <= PREP_WAIT;
          end
        end
        PREP_WAIT: begin
          if (id_valid && id_last) begin
            prep_state <= PREP_DONE;
          end
        end
        PREP_DONE: begin
          if (launch) begin
            prep_state <= PREP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((prep_state == PREP_IDLE) && any_eligible) begin
      prep_peer <= chosen_peer;
      prep_cursor <= peer_head[chosen_peer];
      prep_index <= 3'd0;
      if (peer_full[chosen_peer]) begin
        prep_rows <= 3'(PACKET_ROWS);
      end else begin
        prep_rows <= peer_count[chosen_peer][2:0];
      end
    end else if (popping) begin
      prep_cursor <= cursor_next;
      prep_index <= prep_index + 3'd1;
      prep_slot[prep_index] <= prep_cursor;
    end
  end

  // Global IDs one stage after the pop
  always_ff @(posedge clk) begin
    if (core_rst) begin
      id_valid <= 1'b0;
    end else begin
      id_valid <= popping;
    end
  end

  always_ff @(posedge clk) begin
    if (popping) begin
      id_index <= prep_index;
      id_node <= slot_node[prep_cursor];
      id_last <= (prep_index == prep_rows - 3'd1);
    end
  end

  for (genvar i = 0; i < PACKET_ROWS; i++) begin : g_id
    logic        load;
    logic        id_clock;
    logic [31:0] stored;

    assign load = id_valid && (id_index == 3'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (id_clock)
    );

    always_ff @(posedge id_clock) begin
      stored <= node_base + {19'd0, id_node};
    end

    assign prep_id[i] = stored;
  end

  // Header flit
  logic [255:0] header_flit;

  always_comb begin
    header_flit = '0;
    header_flit[7:0] = 8'h01;
    header_flit[11:8] = {1'b0, prep_rows};
    header_flit[14:12] = prep_peer;
    header_flit[18:16] = chip_id;
    for (int i = 0; i < PACKET_ROWS; i++) begin
      if (3'(i) < prep_rows) begin
        header_flit[32*i+32 +: 32] = prep_id[i];
      end
    end
  end

  // LAUNCH DECISION
  // Space is reserved for every flit still to come from launched packets and
  // one more, since tx_space may not yet count the flit written last cycle.
  logic [4:0] flits_owed;
  logic [4:0] flits_needed;
  logic [7:0] space_wanted;
  logic       sender_free;
  logic       flit_active;

  assign flit_active = (flit_kind != FLIT_NONE);
  assign flits_needed = {1'b0, prep_rows, 1'b1};
  assign space_wanted = {3'd0, flits_needed} + {3'd0, flits_owed} + 8'd1;
  assign sender_free = !launch && (!flit_active || ((flit_kind != FLIT_HEADER) && (rows_remaining == 3'd0)));
  assign launch_ok = (prep_state == PREP_DONE) && sender_free && !tx_flush && ({1'b0, tx_space} >= space_wanted);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      launch <= 1'b0;
      flits_owed <= 5'd0;
    end else begin
      launch <= launch_ok;
      flits_owed <= flits_owed - {4'd0, flit_active} + (launch_ok ? flits_needed : 5'd0);
    end
  end

  // FLIT SEQUENCE
  logic [2:0]   send_rows;
  logic [2:0]   packet_rows;
  logic         dropping;
  logic         packet_end;
  logic         packet_lost;
  flit_kind_t   next_kind;
  logic         next_dropping;
  logic         flit_load;
  logic         flit_clock;
  logic         high_load;
  logic         high_clock;
  logic [255:0] high_hold;

  always_ff @(posedge clk) begin
    if (launch_ok) begin
      send_rows <= prep_rows;
      for (int i = 0; i < PACKET_ROWS; i++) begin
        send_slot[i] <= prep_slot[i];
      end
    end else if (read_now) begin
      for (int i = 0; i < PACKET_ROWS - 1; i++) begin
        send_slot[i] <= send_slot[i+1];
      end
    end
  end

  always_comb begin
    next_kind = FLIT_NONE;
    if (launch) begin
      next_kind = FLIT_HEADER;
    end else begin
      case (flit_kind)
        FLIT_HEADER: next_kind = FLIT_LOW;
        FLIT_LOW: next_kind = FLIT_HIGH;
        FLIT_HIGH: begin
          if (rows_remaining != 3'd0) begin
            next_kind = FLIT_LOW;
          end
        end
        default: next_kind = FLIT_NONE;
      endcase
    end
  end

  // A flush seen at any point of a packet loses the whole packet
  assign packet_end = (flit_kind == FLIT_HIGH) && (rows_remaining == 3'd0);
  assign packet_lost = dropping || tx_flush;
  assign next_dropping = launch ? tx_flush : (dropping || tx_flush);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flit_kind <= FLIT_NONE;
      dropping <= 1'b0;
      tx_wr_valid <= 1'b0;
      tx_wr_sop <= 1'b0;
      tx_wr_eop <= 1'b0;
      rows_sent <= 3'd0;
      packet_sent <= 1'b0;
      rows_lost <= 1'b0;
    end else begin
      flit_kind <= next_kind;
      dropping <= next_dropping;
      tx_wr_valid <= (next_kind != FLIT_NONE) && !next_dropping;
      tx_wr_sop <= (next_kind == FLIT_HEADER);
      tx_wr_eop <= (next_kind == FLIT_HIGH) && (rows_remaining == 3'd0);
      rows_sent <= (packet_end && !packet_lost) ? packet_rows : 3'd0;
      packet_sent <= packet_end && !packet_lost;
      rows_lost <= packet_end && packet_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      rows_remaining <= send_rows;
      packet_rows <= send_rows;
    end else if (next_kind == FLIT_LOW) begin
      rows_remaining <= rows_remaining - 3'd1;
    end
  end

  assign flit_load = (next_kind != FLIT_NONE);
  assign high_load = (next_kind == FLIT_LOW);

  hxe_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (flit_load),
    .scan_en   (scan_en),
    .gated_clk (flit_clock)
  );

  hxe_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  // Pack buffer data goes straight into the flit and hold registers
  always_ff @(posedge flit_clock) begin
    case (next_kind)
      FLIT_HEADER: tx_wr_data <= header_flit;
      FLIT_LOW: tx_wr_data <= low_rdata;
      default: tx_wr_data <= high_hold;
    endcase
  end

  always_ff @(posedge high_clock) begin
    high_hold <= high_rdata;
  end

  // IDLE
  logic rows_waiting;

  always_comb begin
    rows_waiting = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      rows_waiting = rows_waiting || (peer_count[p] != 7'd0);
    end
  end

  assign packer_idle = !claim_valid && !rows_waiting && (prep_state == PREP_IDLE) && !launch && !flit_active;

  // A chosen peer always has a row
  assert property (@(posedge clk) disable iff (core_rst) !((prep_state == PREP_IDLE) && any_eligible && (peer_count[chosen_peer] == 7'd0)));

endmodule
