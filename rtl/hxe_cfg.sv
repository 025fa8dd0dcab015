// Configuration decoder, registers, counters and status packets.
module hxe_cfg (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         fab_rst_c,
  input  logic         scan_en,

  input  logic         config_valid,
  input  logic         beat_sop,
  input  logic         beat_last,
  input  logic [511:0] beat_data,

  output logic         status_valid,
  output logic         status_last,
  output logic [63:0]  status_data,
  input  logic         status_ready,
  input  logic         status_taken,

  output logic         list_write,
  output logic         list_buffer,
  output logic [7:0]   list_address,
  output logic [63:0]  list_data,

  output logic         walk_start,
  output logic         walk_buffer,
  input  logic         walking,

  output logic         epoch_clear,
  input  logic         clearing,
  input  logic         dedup_idle,
  output logic         batch_parity,
  input  logic [1:0]   reads_busy,
  input  logic [1:0]   claims_busy,
  input  logic         packer_idle,
  output logic         send_flush,

  output logic [2:0]   chip_id,
  output logic [31:0]  node_base,
  output logic [31:0]  row_base,
  output logic         rx_enable,

  output logic         map_wr_valid,
  output logic [7:0]   map_wr_set,
  output logic [255:0] map_wr_data,

  input  logic [2:0]   rows_sent,
  input  logic         packet_sent,
  input  logic         rows_lost,
  input  logic         stale_return,
  input  logic         fab_dropped,
  input  logic         tx_dropped,
  input  logic         rx_row_written,
  input  logic         rx_packet_done,
  input  logic         rx_error,
  input  logic         rx_row_dropped,
  input  logic         rx_map_miss
);

  localparam logic [7:0] OP_WRITE_REGISTER = 8'h01;
  localparam logic [7:0] OP_WRITE_LIST = 8'h02;
  localparam logic [7:0] OP_WRITE_MAPPING = 8'h03;
  localparam logic [7:0] OP_START_BATCH = 8'h04;
  localparam logic [7:0] OP_NEW_EPOCH = 8'h05;
  localparam logic [7:0] OP_STATUS = 8'h06;

  localparam logic [1:0] REASON_REQUEST = 2'd0;
  localparam logic [1:0] REASON_COMPLETE = 2'd1;
  localparam logic [1:0] REASON_REFUSED = 2'd2;

  typedef enum logic [1:0] {
    BODY_NONE,
    BODY_LIST,
    BODY_MAPPING,
    BODY_DISCARD
  } body_t;

  // BATCH STATE
  logic batch_running;
  logic batch_buffer;
  logic start_pending;
  logic epoch_broken;
  logic batch_complete;
  logic writes_busy;
  logic tail_pending;                 // a completed batch still has rows to place
  logic tail_parity;
  logic tail_settle;
  logic tail_flush;

  // COMMAND FIELDS
  logic [7:0]  opcode;
  logic [7:0]  argument_a;
  logic [6:0]  argument_b;            // only the bits that address a buffer or table
  logic [31:0] value;

  assign opcode = beat_data[7:0];
  assign argument_a = beat_data[15:8];
  assign argument_b = beat_data[22:16];
  assign value = beat_data[63:32];

  // DECODER
  // After a core or fabric reset the stream may resume inside a packet.
  // Beats are then dropped without count until a first beat.
  logic       hunting;
  body_t      body;
  logic [2:0] body_beats;
  logic       body_buffer;
  logic [6:0] body_base;

  logic header_beat;
  logic data_beat;
  logic stray_beat;
  logic command_error;
  logic cut_error;
  logic overrun_error;
  logic count_error;
  logic refuse;
  logic do_register;
  logic do_list;
  logic do_mapping;
  logic do_start;
  logic do_epoch;
  logic do_status;
  logic register_error;
  logic queue_full;
  logic queue_push;
  logic units_idle;
  logic engine_idle;

  // The idle flag can be a cycle old here, since a batch end keeps the tail
  // pending until its rows are in the pack slots. It keeps the unit idle
  // logic out of the decoder's paths.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      units_idle <= 1'b1;
    end else begin
      units_idle <= dedup_idle && (reads_busy == 2'b00) && packer_idle;
    end
  end

  assign engine_idle = !batch_running && !tail_pending && units_idle;

  assign header_beat = config_valid && beat_sop;
  assign data_beat = config_valid && !beat_sop && !hunting && ((body == BODY_LIST) || (body == BODY_MAPPING));
  assign stray_beat = config_valid && !beat_sop && !hunting && (body == BODY_NONE);

  // Packet cut short by a new first beat
  assign cut_error = header_beat && !hunting && ((body == BODY_LIST) || (body == BODY_MAPPING));

  always_comb begin
    do_register = 1'b0;
    do_list = 1'b0;
    do_mapping = 1'b0;
    do_start = 1'b0;
    do_epoch = 1'b0;
    do_status = 1'b0;
    refuse = 1'b0;
    command_error = 1'b0;
    if (header_beat) begin
      case (opcode)
        OP_WRITE_REGISTER: begin
          command_error = !beat_last;
          do_register = beat_last;
        end
        OP_WRITE_LIST: begin
          command_error = beat_last;
          refuse = !beat_last && batch_running && (batch_buffer == argument_a[0]);
          do_list = !beat_last && !refuse;
        end
        OP_WRITE_MAPPING: begin
          command_error = beat_last;
          do_mapping = !beat_last;
        end
        OP_START_BATCH: begin
          command_error = !beat_last;
          refuse = beat_last && (batch_running || epoch_broken);
          do_start = beat_last && !refuse;
        end
        OP_NEW_EPOCH: begin
          command_error = !beat_last;
          refuse = beat_last && !engine_idle;
          do_epoch = beat_last && !refuse;
        end
        OP_STATUS: begin
          command_error = !beat_last;
          do_status = beat_last;
        end
        default: begin
          command_error = 1'b1;
        end
      endcase
    end
  end

  assign register_error = do_register && (argument_a > 8'h03);
  assign count_error = data_beat && (body_beats == 3'd4);
  assign queue_push = data_beat && !count_error && !queue_full;
  assign overrun_error = data_beat && !count_error && queue_full;

  always_ff @(posedge clk) begin
    if (core_rst || fab_rst_c) begin
      hunting <= 1'b1;
      body <= BODY_NONE;
      body_beats <= 3'd0;
    end else if (config_valid) begin
      if (header_beat) begin
        hunting <= 1'b0;
        body_beats <= 3'd0;
        if (beat_last) begin
          body <= BODY_NONE;
        end else if (do_list) begin
          body <= BODY_LIST;
        end else if (do_mapping) begin
          body <= BODY_MAPPING;
        end else begin
          body <= BODY_DISCARD;
        end
      end else if (!hunting) begin
        if (beat_last) begin
          body <= BODY_NONE;
        end else if (stray_beat || count_error) begin
          body <= BODY_DISCARD;
        end
        if (data_beat) begin
          body_beats <= body_beats + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      body_buffer <= argument_a[0];
      body_base <= argument_b;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      chip_id <= 3'd0;
      node_base <= 32'd0;
      row_base <= 32'd0;
      rx_enable <= 1'b0;
    end else if (do_register) begin
      case (argument_a)
        8'h00: chip_id <= value[2:0];
        8'h01: node_base <= value;
        8'h02: row_base <= value;
        8'h03: rx_enable <= value[0];
        default: ;
      endcase
    end
  end

  // DATA BEAT QUEUE
  localparam int QUEUE_DEPTH = 4;

  logic [521:0] queue_entry [QUEUE_DEPTH];  // {data, mapping, buffer, address}
  logic [1:0]   queue_head;
  logic [1:0]   next_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [6:0]   beat_base;
  logic [7:0]   beat_address;
  logic         queue_pop;

  // Send-list beats cover 8 words and mapping beats 2 sets from the packet's base
  assign beat_base = body_base + {4'd0, body_beats};
  assign beat_address = (body == BODY_MAPPING) ? {beat_base, 1'b0} : {beat_base[4:0], 3'b000};
  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_head <= next_head;
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         load;
    logic         entry_clock;
    logic [521:0] stored;

    assign load = queue_push && (queue_tail == 2'(i));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {beat_data, body == BODY_MAPPING, body_buffer, beat_address};
    end

    assign queue_entry[i] = stored;
  end

  // TABLE WRITER
  // The entry and word are picked by one-hot selects that are registered
  // from the next head and word index, so the output muxes start at those
  // flops and not at a decode of the queue pointer.
  logic [9:0]   head;                 // {mapping, buffer, address}
  logic         head_mapping;
  logic [2:0]   word_index;
  logic [2:0]   next_word;
  logic         word_final;
  logic         write_step;
  logic         write_clock;
  logic [3:0]   entry_select;
  logic [31:0]  list_select;          // entry x 8 + word
  logic [7:0]   map_select;           // entry x 2 + half
  logic [63:0]  list_word;
  logic [255:0] map_word;

  assign write_step = (queue_count != 3'd0);
  assign word_final = head_mapping ? (word_index == 3'd1) : (word_index == 3'd7);
  assign queue_pop = write_step && word_final;
  assign next_head = queue_head + {1'b0, queue_pop};
  assign next_word = !write_step ? word_index : word_final ? 3'd0 : word_index + 3'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      word_index <= 3'd0;
      list_write <= 1'b0;
      map_wr_valid <= 1'b0;
    end else begin
      word_index <= next_word;
      list_write <= write_step && !head_mapping;
      map_wr_valid <= write_step && head_mapping;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_select <= 4'd1;
      list_select <= 32'd1;
      map_select <= 8'd1;
    end else begin
      entry_select <= 4'd1 << next_head;
      list_select <= 32'd1 << {next_head, next_word};
      map_select <= 8'd1 << {next_head, next_word[0]};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | (queue_entry[i][9:0] & {10{entry_select[i]}});
    end
    list_word = '0;
    for (int i = 0; i < 8 * QUEUE_DEPTH; i++) begin
      list_word = list_word | (queue_entry[i / 8][10 + 64 * (i % 8) +: 64] & {64{list_select[i]}});
    end
    map_word = '0;
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++) begin
      map_word = map_word | (queue_entry[i / 2][10 + 256 * (i % 2) +: 256] & {256{map_select[i]}});
    end
  end

  assign head_mapping = head[9];

  hxe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_step),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    list_buffer <= head[8];
    list_address <= head[7:0] + {5'd0, word_index};
    list_data <= list_word;
    map_wr_set <= head[7:0] + {7'd0, word_index[0]};
    map_wr_data <= map_word;
  end

  assign writes_busy = (queue_count != 3'd0) || list_write || map_wr_valid;

  // BATCH CONTROL
  // A batch starts once the writes queued ahead of its command have landed,
  // and completes once the tracker holds all its reads. Its last rows are
  // then placed and sent while the next batch runs. Reads and rows carry the
  // batch parity, so its short packets wait for exactly its own rows. The
  // next batch completes only after that flush, which keeps two parities
  // enough.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      batch_running <= 1'b0;
      batch_buffer <= 1'b0;
      batch_parity <= 1'b0;
      start_pending <= 1'b0;
      walk_start <= 1'b0;
      tail_pending <= 1'b0;
      tail_parity <= 1'b0;
      tail_settle <= 1'b0;
      send_flush <= 1'b0;
    end else begin
      walk_start <= start_pending && !writes_busy;
      if (do_start) begin
        batch_running <= 1'b1;
        batch_buffer <= argument_a[0];
        batch_parity <= !batch_parity;
        start_pending <= 1'b1;
      end else if (!writes_busy) begin
        start_pending <= 1'b0;
      end
      if (batch_complete) begin
        batch_running <= 1'b0;
        tail_parity <= batch_parity;
      end
      if (batch_complete) begin
        tail_pending <= 1'b1;
      end else if (tail_flush) begin
        tail_pending <= 1'b0;
      end
      tail_settle <= batch_complete;
      send_flush <= tail_flush;
    end
  end

  // The busy flags are registered, so one settling cycle lets them see the
  // batch's last read.
  assign tail_flush = tail_pending && !tail_settle && !reads_busy[tail_parity] && !claims_busy[tail_parity];

  assign walk_buffer = batch_buffer;
  assign batch_complete = batch_running && !start_pending && !walk_start && !walking && dedup_idle && !tail_pending;

  // EPOCH
  always_ff @(posedge clk) begin
    if (core_rst) begin
      epoch_broken <= 1'b1;
      epoch_clear <= 1'b0;
    end else begin
      epoch_clear <= do_epoch;
      if (fab_dropped || tx_dropped || rows_lost) begin
        epoch_broken <= 1'b1;
      end else if (do_epoch) begin
        epoch_broken <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic [31:0] batches_completed;
  logic [31:0] rows_sent_count;
  logic [31:0] packets_sent_count;
  logic [31:0] rows_received_count;
  logic [31:0] packets_received_count;
  logic [15:0] refused_count;
  logic [15:0] cfg_errors_count;
  logic [15:0] stale_returns_count;
  logic [15:0] map_misses_count;
  logic [15:0] rx_errors_count;
  logic [15:0] rx_dropped_count;
  logic [15:0] tx_flushed_count;
  logic [15:0] fab_dropped_count;
  logic        cfg_error;
  logic        complete_event;
  logic        refused_event;
  logic        cfg_error_event;
  logic        tx_dropped_event;

  assign cfg_error = command_error || cut_error || stray_beat || count_error || overrun_error || register_error;

  // Counter events are registered, so each increment starts from a flop
  always_ff @(posedge clk) begin
    if (core_rst) begin
      complete_event <= 1'b0;
      refused_event <= 1'b0;
      cfg_error_event <= 1'b0;
      tx_dropped_event <= 1'b0;
    end else begin
      complete_event <= batch_complete;
      refused_event <= refuse;
      cfg_error_event <= cfg_error;
      tx_dropped_event <= tx_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      batches_completed <= 32'd0;
      rows_sent_count <= 32'd0;
      packets_sent_count <= 32'd0;
      rows_received_count <= 32'd0;
      packets_received_count <= 32'd0;
      refused_count <= 16'd0;
      cfg_errors_count <= 16'd0;
      stale_returns_count <= 16'd0;
      map_misses_count <= 16'd0;
      rx_errors_count <= 16'd0;
      rx_dropped_count <= 16'd0;
      tx_flushed_count <= 16'd0;
      fab_dropped_count <= 16'd0;
    end else begin
      batches_completed <= batches_completed + {31'd0, complete_event};
      rows_sent_count <= rows_sent_count + {29'd0, rows_sent};
      packets_sent_count <= packets_sent_count + {31'd0, packet_sent};
      rows_received_count <= rows_received_count + {31'd0, rx_row_written};
      packets_received_count <= packets_received_count + {31'd0, rx_packet_done};
      refused_count <= refused_count + {15'd0, refused_event};
      cfg_errors_count <= cfg_errors_count + {15'd0, cfg_error_event};
      stale_returns_count <= stale_returns_count + {15'd0, stale_return};
      map_misses_count <= map_misses_count + {15'd0, rx_map_miss};
      rx_errors_count <= rx_errors_count + {15'd0, rx_error};
      rx_dropped_count <= rx_dropped_count + {15'd0, rx_row_dropped};
      tx_flushed_count <= tx_flushed_count + {15'd0, tx_dropped_event};
      fab_dropped_count <= fab_dropped_count + {15'd0, fab_dropped};
    end
  end

  // STATUS PACKETS
  // Requests and refusals queue up to four deep, and a batch completion has a
  // flag of its own. A report leaves its queue only when the fabric takes the
  // last beat of its packet. A fabric reset that shows before the take report
  // sends the packet again whole, so the completion flag is set again if the
  // cut packet carried it.
  // The completion flag follows the registered event, so that its packet
  // already carries the new batch count.
  localparam int REPORT_DEPTH = 4;

  logic [9:0] report_entry [REPORT_DEPTH];  // {reason, opcode}
  logic [1:0] report_head;
  logic [1:0] report_tail;
  logic [2:0] report_count;
  logic       report_push;
  logic       report_pop;
  logic [9:0] report_new;
  logic       complete_pending;
  logic [2:0] status_beat;
  logic       status_wait;            // last beat offered, not yet taken
  logic       from_complete;
  logic [1:0] reason;
  logic [7:0] refused_opcode;
  logic       packet_start;
  logic       packet_offered;

  assign report_push = (refuse || do_status) && (report_count != 3'(REPORT_DEPTH));
  assign report_new = refuse ? {REASON_REFUSED, opcode} : {REASON_REQUEST, 8'd0};
  assign packet_start = status_ready && (status_beat == 3'd0) && !fab_rst_c;
  assign packet_offered = status_ready && (status_beat == 3'd4);
  assign report_pop = status_taken && status_wait && !from_complete && !fab_rst_c;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      report_head <= 2'd0;
      report_tail <= 2'd0;
      report_count <= 3'd0;
    end else begin
      if (report_push) begin
        report_tail <= report_tail + 2'd1;
      end
      if (report_pop) begin
        report_head <= report_head + 2'd1;
      end
      report_count <= report_count + {2'd0, report_push} - {2'd0, report_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (report_push) begin
      report_entry[report_tail] <= report_new;
    end
  end

  // A completion that arrives while its flag is in a packet sets it again
  always_ff @(posedge clk) begin
    if (core_rst) begin
      complete_pending <= 1'b0;
    end else if (complete_event || (fab_rst_c && from_complete)) begin
      complete_pending <= 1'b1;
    end else if (packet_start) begin
      complete_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || fab_rst_c || (status_taken && status_wait)) begin
      status_beat <= 3'd0;
      status_wait <= 1'b0;
      from_complete <= 1'b0;
    end else if (status_ready) begin
      if (packet_start) begin
        from_complete <= complete_pending;
      end
      status_beat <= (status_beat == 3'd4) ? 3'd0 : status_beat + 3'd1;
      status_wait <= packet_offered;
    end
  end

  assign status_valid = (status_beat != 3'd0) || (!status_wait && (complete_pending || (report_count != 3'd0)));
  assign status_last = (status_beat == 3'd4);
  assign reason = complete_pending ? REASON_COMPLETE : report_entry[report_head][9:8];
  assign refused_opcode = complete_pending ? 8'd0 : report_entry[report_head][7:0];

  always_comb begin
    case (status_beat)
      3'd0: status_data = {batches_completed, 11'd0, rx_enable, batch_buffer, clearing, epoch_broken, batch_running,
                           refused_opcode, 6'd0, reason};
      3'd1: status_data = {packets_sent_count, rows_sent_count};
      3'd2: status_data = {packets_received_count, rows_received_count};
      3'd3: status_data = {map_misses_count, stale_returns_count, cfg_errors_count, refused_count};
      default: status_data = {fab_dropped_count, tx_flushed_count, rx_dropped_count, rx_errors_count};
    endcase
  end

endmodule
