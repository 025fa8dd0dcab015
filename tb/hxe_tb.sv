`timescale 1ns/1ps

module hxe_tb;

  // PORTS

  logic         clk_core;
  logic         clk_fab;
  logic         clk_lnk;
  logic         rst_core_n;
  logic         rst_fab_n;
  logic         rst_lnk_n;
  logic [255:0] lnk_tx_data;
  logic         lnk_tx_sop;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [255:0] lnk_rx_data;
  logic         lnk_rx_sop;
  logic         lnk_rx_valid;
  logic         lnk_rx_ready;
  logic         fab_in_valid;
  logic         fab_in_type;
  logic         fab_in_sop;
  logic         fab_in_last;
  logic [6:0]   fab_in_tag;
  logic [511:0] fab_in_data;
  logic         fab_in_ready;
  logic         fab_out_valid;
  logic         fab_out_type;
  logic [6:0]   fab_out_tag;
  logic         fab_out_last;
  logic [63:0]  fab_out_data;
  logic         fab_out_ready;
  logic         agg_req_valid;
  logic [9:0]   agg_req_addr;
  logic         agg_rsp_valid;
  logic [255:0] agg_rsp_data;
  logic         agg_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hxe dut (.*);

  // CONSTANTS

  localparam int MAX_GATHER_ENTRIES = 96;    // the top parameter may be set from 32 to 96
  localparam int NODES = 8192;
  localparam int HALF_ROWS = 1024;
  localparam int CORE = 0;
  localparam int FAB = 1;
  localparam int LNK = 2;

  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_SEND_LIST = 8'h02;
  localparam logic [7:0] OP_MAPPING = 8'h03;
  localparam logic [7:0] OP_START = 8'h04;
  localparam logic [7:0] OP_NEW_EPOCH = 8'h05;
  localparam logic [7:0] OP_STATUS = 8'h06;

  localparam logic [7:0] REG_CHIP_ID = 8'h00;
  localparam logic [7:0] REG_NODE_BASE = 8'h01;
  localparam logic [7:0] REG_ROW_BASE = 8'h02;
  localparam logic [7:0] REG_CONTROL = 8'h03;

  localparam int REASON_REQUEST = 0;
  localparam int REASON_COMPLETE = 1;
  localparam int REASON_REFUSED = 2;

  localparam logic [2:0] DEFAULT_CHIP_ID = 3'd5;
  localparam logic [31:0] DEFAULT_NODE_BASE = 32'h00A0_0000;
  localparam logic [31:0] DEFAULT_ROW_BASE = 32'h0040_0000;
  localparam logic [31:0] DEDUP_NODE_BASE = 32'h7FFF_FF00;

  localparam real RESET_SETTLE_NS = 10.0;    // pin to port, through three synchronizer stages of clk_fab
  localparam real MIN_RESET_NS = 16.0;
  localparam int DRAIN_CYCLES = 2048;
  localparam int LANDED_CYCLES = 400;        // a half-row older than this is taken as written
  localparam int FLUSH_IDLE_CYCLES = 1;      // slack for the phase of clk_lnk

  // RUN CONTROL

  string      test_name;
  int         seed;
  real        core_period;
  real        lnk_period;
  real        drive_core;
  real        drive_fab;
  real        drive_lnk;
  int         errors;
  string      first_error;
  bit         judge;
  longint     core_cycle;
  longint     fab_cycle;
  longint     lnk_cycle;

  function automatic real now_ns();
    return $realtime;
  endfunction

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("INFO %0d reads, %0d returns, %0d rows and %0d packets sent, %0d flits received, %0d aggregation responses checked",
             reads_taken, returns_taken, tx_rows, tx_packets, rx_flits_taken, agg_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("%0.3f ns ERROR %s", now_ns(), message);
    if (errors >= 25) begin
      finish_run();
    end
  endtask

  // ROW CONTENTS

  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] row_data(input logic [31:0] key);
    logic [511:0] row;
    logic [31:0] salt;
    for (int index = 0; index < 16; index++) begin
      salt = 32'(index + 1) * 32'h9E3779B9;
      row[32*index +: 32] = hash32(key ^ salt);
    end
    return row;
  endfunction

  function automatic int popcount8(input logic [7:0] mask);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += int'(mask[bit_index]);
    end
    return count;
  endfunction

  // CASE FILES

  logic [31:0]  list_words [0:8191];
  logic [31:0]  expect_words [0:8191];
  logic [31:0]  packet_words [0:127];        // packets of each peer in each batch
  logic [343:0] rx_lines [0:511];
  logic [63:0]  map_words [0:1023];
  logic [35:0]  halo_words [0:511];
  logic [31:0]  count_words [0:7];

  int list_start [0:15];
  int list_length [0:15];
  int list_count;
  int batch_start [0:15];
  int batch_length [0:15];
  int batch_count;
  int rx_packet_count;

  task automatic read_lists(input string name);
    int position;
    for (int index = 0; index < 8192; index++) begin
      list_words[index] = 32'hFFFF_FFFF;
      expect_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", name, "_lists.hex"}, list_words);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_words);
    for (int index = 0; index < 128; index++) begin
      packet_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", name, "_packets.hex"}, packet_words);
    position = 0;
    list_count = 0;
    while (list_words[position] != 32'hFFFF_FFFF && list_words[position][31]) begin
      list_start[list_count] = position + 1;
      list_length[list_count] = int'(list_words[position][15:0]);
      position += 1 + list_length[list_count];
      list_count++;
    end
    position = 0;
    batch_count = 0;
    while (expect_words[position] != 32'hFFFF_FFFF && expect_words[position][31]) begin
      batch_start[batch_count] = position + 1;
      batch_length[batch_count] = int'(expect_words[position][15:0]);
      position += 1 + batch_length[batch_count];
      batch_count++;
    end
    if (list_count == 0 || batch_count == 0 || packet_words[8 * batch_count - 1] == 32'hFFFF_FFFF) begin
      fail($sformatf("case files of %s missing or empty", name));
    end
  endtask

  task automatic read_stream(input string name);
    logic [343:0] lines [0:511];
    for (int index = 0; index < 512; index++) begin
      lines[index] = '0;
    end
    $readmemh({"tests/cases/", name, "_rx.hex"}, lines);
    rx_packet_count = int'(lines[0][15:0]);
    for (int index = 0; index < 511; index++) begin
      rx_lines[index] = lines[index + 1];
    end
    if (rx_packet_count == 0) begin
      fail($sformatf("receive stream %s missing or empty", name));
    end
  endtask

  task automatic read_map();
    for (int index = 0; index < 1024; index++) begin
      map_words[index] = '0;
    end
    $readmemh("tests/cases/map.hex", map_words);
    if (map_words[0] == '0 && map_words[1] == '0 && map_words[2] == '0 && map_words[1023] == '0) begin
      fail("mapping table case file missing");
    end
  endtask

  // RESETS

  realtime reset_assert_time [0:2];
  realtime reset_release_time [0:2];
  bit      reset_pin_low [0:2];

  function automatic bit in_reset(input int domain);
    return reset_pin_low[domain] && now_ns() >= reset_assert_time[domain] + RESET_SETTLE_NS;
  endfunction

  function automatic bit reset_near(input int domain, input real window_ns);
    return reset_pin_low[domain] || now_ns() < reset_release_time[domain] + window_ns;
  endfunction

  function automatic bit reset_since(input int domain, input real since_ns);
    return reset_pin_low[domain] || reset_release_time[domain] >= since_ns;
  endfunction

  task automatic drive_reset_pin(input int domain, input logic value);
    case (domain)
      CORE: rst_core_n = value;
      FAB: rst_fab_n = value;
      default: rst_lnk_n = value;
    endcase
  endtask

  task automatic assert_reset(input int domain);
    reset_assert_time[domain] = now_ns();
    reset_pin_low[domain] = 1'b1;
    drive_reset_pin(domain, 1'b0);
    reset_asserted_hook(domain);
  endtask

  task automatic release_reset(input int domain);
    reset_release_time[domain] = now_ns();
    reset_pin_low[domain] = 1'b0;
    drive_reset_pin(domain, 1'b1);
    reset_released_hook(domain);
  endtask

  task automatic pulse_resets(input bit [2:0] domains, input real length_ns);
    for (int domain = 0; domain < 3; domain++) begin
      if (domains[domain]) begin
        assert_reset(domain);
      end
    end
    #(length_ns);
    for (int domain = 0; domain < 3; domain++) begin
      if (domains[domain]) begin
        release_reset(domain);
      end
    end
  endtask

  // Ports become ready within their stated bound once the last reset behind them ends.
  task automatic check_ready_after(input int port);
    realtime ended;
    realtime limit;
    bit seen;
    case (port)
      0: begin
        ended = reset_release_time[CORE] > reset_release_time[FAB] ? reset_release_time[CORE] : reset_release_time[FAB];
        limit = ended + 17 * core_period;
      end
      1: begin
        ended = reset_release_time[CORE] > reset_release_time[LNK] ? reset_release_time[CORE] : reset_release_time[LNK];
        limit = ended + 17 * lnk_period + (reset_release_time[CORE] == ended ? 16 * core_period : 0.0);
      end
      default: begin
        ended = reset_release_time[CORE];
        limit = ended + 9 * core_period;
      end
    endcase
    seen = 1'b0;
    while (now_ns() <= limit && !seen) begin
      case (port)
        0: begin
          @(posedge clk_fab);
          seen = fab_in_ready;
        end
        1: begin
          @(posedge clk_lnk);
          seen = lnk_rx_ready;
        end
        default: begin
          @(posedge clk_core);
          seen = agg_ready;
        end
      endcase
    end
    if (port == 1 && !lnk_rx_valid) begin
      seen = 1'b1;
    end
    if (!seen && !reset_pin_low[CORE] && !reset_pin_low[FAB] && !reset_pin_low[LNK]) begin
      fail($sformatf("%s not ready %0.1f ns after the reset ended at %0.3f",
                     port == 0 ? "fab_in_ready" : port == 1 ? "lnk_rx_ready" : "agg_ready", limit - ended, ended));
    end
  endtask

  // CLOCKS

  task automatic run_core_clocks();
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_fab = ~clk_fab;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_link_clock();
    #(0.37 * core_period);
    forever begin
      #(lnk_period / 2.0);
      clk_lnk = 1'b1;
      #(lnk_period / 2.0);
      clk_lnk = 1'b0;
    end
  endtask

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_fab) fab_cycle++;
  always @(posedge clk_lnk) lnk_cycle++;

  // The core learns the fabric phase from its own register, so every clk_fab edge must fall on a clk_core edge.
  always @(posedge clk_fab) begin
    if (clk_core !== 1'b1) begin
      fail("clk_fab edge without a clk_core edge");
    end
  end

  // REGISTERS AS WRITTEN

  logic [2:0]  chip_id;
  logic [31:0] node_base;
  logic [31:0] row_base;
  bit          rx_enable;
  realtime     rx_enable_changed;

  // SEND SCOREBOARD

  logic [7:0] allow_mask [0:NODES-1];        // pairs that may be sent in this epoch
  logic [7:0] expect_mask [0:NODES-1];       // pairs that must be sent by the next check
  logic [7:0] sent_mask [0:NODES-1];
  bit         exact_epoch;
  int         reads_expected;
  int         packets_expected;
  int         rows_expected;
  int         batches_expected;
  bit         rows_sent_exact;

  int         ret_node [0:16383];
  int         ret_total;
  int         peer_last_return [0:7];

  int         tx_rows;                       // rows completed at lnk_tx since power-on
  int         tx_rows_since_reset;
  int         tx_packets;
  int         tx_packets_since_reset;
  longint     tx_row_cycle [0:16383];
  longint     tx_last_flit_cycle;
  int         tx_peer_packets [0:7];
  int         expect_peer_packets [0:7];
  int         expect_peer_rows [0:7];
  bit         packets_exact;                 // no batch started while rows of an earlier one were on their way
  int         rows_at_last_start;            // rows seen at lnk_tx when the last batch was started

  task automatic clear_epoch();
    for (int node = 0; node < NODES; node++) begin
      allow_mask[node] = '0;
      expect_mask[node] = '0;
      sent_mask[node] = '0;
    end
    exact_epoch = 1'b1;
  endtask

  // Rows of a batch are allowed at once; they must all have arrived at the next epoch check.
  task automatic expect_batch(input int batch);
    int reads;
    int peer_rows [0:7];
    logic [31:0] word;
    reads = 0;
    for (int peer = 0; peer < 8; peer++) begin
      peer_rows[peer] = 0;
    end
    for (int index = 0; index < batch_length[batch]; index++) begin
      word = expect_words[batch_start[batch] + index];
      allow_mask[word[12:0]] |= word[23:16];
      expect_mask[word[12:0]] |= word[23:16];
      if (word[23:16] != 0) begin
        reads++;
      end
      for (int peer = 0; peer < 8; peer++) begin
        peer_rows[peer] += int'(word[16 + peer]);
      end
    end
    reads_expected += reads;
    for (int peer = 0; peer < 8; peer++) begin
      packets_expected += int'(packet_words[8 * batch + peer]);
      expect_peer_packets[peer] += int'(packet_words[8 * batch + peer]);
      expect_peer_rows[peer] += peer_rows[peer];
      rows_expected += peer_rows[peer];
    end
  endtask

  function automatic int batch_rows(input int batch);
    int rows;
    logic [31:0] word;
    rows = 0;
    for (int index = 0; index < batch_length[batch]; index++) begin
      word = expect_words[batch_start[batch] + index];
      rows += popcount8(word[23:16]);
    end
    return rows;
  endfunction

  task automatic check_epoch_complete(input string where);
    int missing;
    int first_node;
    missing = 0;
    first_node = -1;
    for (int node = 0; node < NODES; node++) begin
      if (sent_mask[node] != expect_mask[node]) begin
        missing++;
        if (first_node < 0) begin
          first_node = node;
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d nodes not sent as expected, first node %0d sent %02h expected %02h",
                     where, missing, first_node, sent_mask[first_node], expect_mask[first_node]));
    end
  endtask

  task automatic record_pair(input int peer, input int node);
    int position;
    if (!allow_mask[node][peer]) begin
      fail($sformatf("row of node %0d sent to peer %0d, which no batch of this epoch asks for", node, peer));
      return;
    end
    if (sent_mask[node][peer]) begin
      fail($sformatf("row of node %0d sent twice to peer %0d in one epoch", node, peer));
      return;
    end
    sent_mask[node][peer] = 1'b1;
    position = peer_last_return[peer] + 1;
    while (position < ret_total && ret_node[position] != node) begin
      position++;
    end
    if (position >= ret_total) begin
      fail($sformatf("row of node %0d to peer %0d out of the order of its returns", node, peer));
    end else begin
      peer_last_return[peer] = position;
    end
  endtask

  // LINK TRANSMIT MONITOR

  int          tx_ready_mode;                // 0 always, 1 random, 2 held low
  int          tx_ready_percent;
  bit          tx_in_packet;
  int          tx_flit_index;
  int          tx_row_count;
  int          tx_peer;
  int          tx_nodes [0:6];
  bit          tx_prev_valid;
  bit          tx_prev_taken;
  logic [256:0] tx_prev_flit;
  bit          tx_reset_seen;
  realtime     tx_first_sop_time;
  longint      tx_first_sop_cycle;
  int          tx_flits;
  longint      tx_longest_gap;               // idle link cycles between flits since tx_first_sop_time was cleared

  task automatic tx_flit(input logic sop, input logic [255:0] data);
    logic [31:0] global_id;
    logic [31:0] node;
    logic [511:0] row;
    int row_index;
    if (tx_in_packet && sop) begin
      fail("lnk_tx packet cut short by a new sop");
      tx_in_packet = 1'b0;
    end
    if (!tx_in_packet) begin
      if (!sop) begin
        fail("lnk_tx flit outside a packet without sop");
        return;
      end
      if (tx_first_sop_time < 0) begin
        tx_first_sop_time = now_ns();
        tx_first_sop_cycle = lnk_cycle;
      end
      if (data[7:0] != 8'h01) fail($sformatf("lnk_tx header type %02h", data[7:0]));
      if (data[11:8] == 0 || data[11:8] > 7) begin
        fail($sformatf("lnk_tx header row count %0d", data[11:8]));
        return;
      end
      if (data[15] != 1'b0 || data[31:19] != '0) fail("lnk_tx header reserved bits set");
      if (data[18:16] != chip_id) fail($sformatf("lnk_tx source chip %0d, CHIP_ID is %0d", data[18:16], chip_id));
      tx_row_count = int'(data[11:8]);
      tx_peer = int'(data[14:12]);
      for (int index = 0; index < 7; index++) begin
        global_id = data[32*index + 32 +: 32];
        if (index < tx_row_count) begin
          node = global_id - node_base;
          if (node >= NODES) begin
            fail($sformatf("lnk_tx global ID %08h is not NODE_BASE plus a node index", global_id));
            node = 0;
          end
          tx_nodes[index] = int'(node);
        end else if (global_id != '0) begin
          fail($sformatf("lnk_tx unused ID slot %0d holds %08h", index, global_id));
        end
      end
      tx_in_packet = 1'b1;
      tx_flit_index = 1;
      return;
    end
    row_index = (tx_flit_index - 1) / 2;
    row = row_data(row_base + 32'(tx_nodes[row_index]));
    if (data != row[256*((tx_flit_index - 1) % 2) +: 256]) begin
      fail($sformatf("lnk_tx row data of node %0d (peer %0d, half %0d) does not match its ID",
                     tx_nodes[row_index], tx_peer, (tx_flit_index - 1) % 2));
    end
    if ((tx_flit_index - 1) % 2 == 1) begin
      tx_row_cycle[tx_rows % 16384] = lnk_cycle;
      tx_rows++;
    end
    tx_flit_index++;
    if (tx_flit_index == 1 + 2 * tx_row_count) begin
      tx_in_packet = 1'b0;
      if ($test$plusargs("trace_packets")) begin
        $display("%0.3f PACKET peer %0d rows %0d first %0d last %0d", now_ns(), tx_peer, tx_row_count, tx_nodes[0], tx_nodes[tx_row_count - 1]);
      end
      tx_packets++;
      tx_packets_since_reset++;
      tx_peer_packets[tx_peer]++;
      for (int index = 0; index < tx_row_count; index++) begin
        record_pair(tx_peer, tx_nodes[index]);
        tx_rows_since_reset++;
      end
    end
  endtask

  always @(posedge clk_lnk) begin
    bit taken;
    taken = lnk_tx_valid && lnk_tx_ready && !reset_pin_low[LNK];
    if (judge) begin
      if (in_reset(LNK) && lnk_tx_valid) fail("lnk_tx_valid high during link reset");
      if (tx_prev_valid && !tx_prev_taken && !tx_reset_seen && !reset_pin_low[LNK]) begin
        if (!lnk_tx_valid || {lnk_tx_sop, lnk_tx_data} != tx_prev_flit) begin
          fail("lnk_tx flit changed or withdrawn before it was taken");
        end
      end
      if (taken) begin
        if (tx_first_sop_time >= 0 && lnk_cycle - tx_last_flit_cycle - 1 > tx_longest_gap) begin
          tx_longest_gap = lnk_cycle - tx_last_flit_cycle - 1;
        end
        tx_flit(lnk_tx_sop, lnk_tx_data);
        tx_flits++;
        tx_last_flit_cycle = lnk_cycle;
      end
    end
    tx_prev_valid = lnk_tx_valid;
    tx_prev_taken = taken;
    tx_prev_flit = {lnk_tx_sop, lnk_tx_data};
    tx_reset_seen = reset_pin_low[LNK];
    #(drive_lnk);

    // The link controller is reset together with rst_lnk_n.
    if (reset_pin_low[LNK]) begin
      lnk_tx_ready = 1'b0;
    end else case (tx_ready_mode)
      0: lnk_tx_ready = 1'b1;
      1: lnk_tx_ready = ($urandom_range(99) < tx_ready_percent);
      default: lnk_tx_ready = 1'b0;
    endcase
  end

  // FABRIC MODEL

  typedef struct packed {
    logic [6:0]  tag;
    logic [31:0] address;
    logic [63:0] due_ps;
    logic        late;                       // read dropped at a reset, returned anyway
    logic        injected;                   // tag with no read behind it
  } fabric_return_t;

  typedef struct packed {
    logic         sop;
    logic         last;
    logic         spaced;                    // wait for the send-list spacing
    logic         list_data;                 // first data beat of a send-list packet
    logic [15:0]  hold;                      // idle fabric cycles before this beat
    logic [511:0] data;
  } config_beat_t;

  localparam int OUT_UNKNOWN = 0;
  localparam int OUT_CLEARED = 1;             // reset seen, no beat since
  localparam int OUT_HELD = 2;

  fabric_return_t pending_returns [$];
  config_beat_t   config_queue [$];

  int          fab_latency_ns;
  int          fab_extra_ns;                 // extra latency for out-of-order returns
  logic [63:0] return_floor_ps;              // no return is due before this time
  logic [31:0] latency_salt;
  int          fab_out_ready_percent;
  int          fab_in_gap_percent;
  bit          fab_out_hold_low;
  bit          outstanding [0:127];
  int          outstanding_count;
  longint      reads_settled_cycle;          // lnk_cycle of the last return taken or reads forgotten at a reset
  int          max_outstanding;
  int          highest_tag;
  int          tracker_size;                 // learned from a full tracker, 0 until then
  int          reads_taken;
  int          returns_taken;
  int          stale_expected;
  int          config_stalled;               // cycles a configuration beat waited behind a return
  int          returns_stalled;
  int          stale_slack;
  int          dropped_slack;
  int          dropped_at_reset;
  realtime     config_last_taken_time;
  realtime     list_start_times [$];
  realtime     drain_until;
  realtime     last_list_data_time;
  int          config_pushed;
  int          config_taken;
  bit          config_in_packet;
  int          config_hold;
  int          fab_in_source;                // 0 idle, 1 return, 2 configuration
  fabric_return_t fab_in_return;
  bit          fab_out_prev_valid;
  bit          fab_out_prev_taken;
  logic [72:0] fab_out_prev_beat;
  bit          fab_out_reset_seen;
  int          fab_out_idle_state;
  logic [72:0] fab_out_held_beat;
  bit          fab_out_data_known;           // a beat has been shown since power-on
  int          status_beat_index;
  logic [319:0] status_bits;
  logic [319:0] status_queue [$];
  bit          prefer_config;
  int          status_stop_beats;            // beats of a status packet taken before fab_out_ready is held low, or -1
  int          status_beats_lost;            // status beats taken after a core or fabric reset pin fell
  int          chain_buffer [$];             // start batch sent right after the next batch-complete status
  int          chain_batch [$];
  int          chain_started [$];
  bit          chain_due;
  int          chain_waits;                  // fabric cycles a chained start waited beyond the first
  int          chain_late;                   // chained starts queued behind configuration beats

  function automatic logic [63:0] now_ps();
    return 64'(longint'(now_ns() * 1000.0));
  endfunction

  // Extra latency comes from the address and the read count rather than from $urandom, so a run
  // returns in the same order whatever the random seed of the simulator.
  function automatic int extra_latency(input logic [31:0] address);
    if (fab_extra_ns == 0) return 0;
    return int'(hash32(address ^ hash32(32'(reads_taken) ^ latency_salt)) % 32'(fab_extra_ns + 1));
  endfunction

  task automatic fabric_request(input logic [6:0] tag, input logic [63:0] data, input logic last);
    fabric_return_t read;
    logic [31:0] node;
    if (!last) fail("fab_out read request without last");
    if (status_beat_index != 0) fail("fab_out read request inside a status packet");
    if (tag >= MAX_GATHER_ENTRIES) fail($sformatf("fab_out tag %0d above the largest tracker size", tag));
    if (tracker_size != 0 && tag >= tracker_size) fail($sformatf("fab_out tag %0d above the tracker size %0d", tag, tracker_size));
    if (int'(tag) > highest_tag) highest_tag = int'(tag);
    if (outstanding[tag]) fail($sformatf("fab_out tag %0d reused while its read is outstanding", tag));
    if (data[63:32] != '0) fail("fab_out request data above bit 31 not zero");
    node = data[31:0] - row_base;
    if (node >= NODES) fail($sformatf("fab_out row address %08h is not ROW_BASE plus a node index", data[31:0]));
    if (now_ns() < drain_until) fail($sformatf("read issued %0.1f ns before the drain time ends", drain_until - now_ns()));
    read.tag = tag;
    read.address = data[31:0];
    read.due_ps = now_ps() + 64'(fab_latency_ns * 1000) + 64'(extra_latency(data[31:0]) * 1000);
    if (read.due_ps < return_floor_ps) read.due_ps = return_floor_ps;
    read.injected = 1'b0;
    reads_taken++;

    // A read taken while its reset has not yet acted is dropped by the engine.
    if (reset_pin_low[CORE] || reset_pin_low[FAB]) begin
      read.late = 1'b1;
      dropped_slack++;
      pending_returns.push_back(read);
      return;
    end
    if ($test$plusargs("trace_packets")) $display("%0.3f REQUEST node %0d tag %0d", now_ns(), node, tag);
    outstanding[tag] = 1'b1;
    outstanding_count++;
    if (outstanding_count > max_outstanding) max_outstanding = outstanding_count;
    read.late = 1'b0;
    pending_returns.push_back(read);
  endtask

  task automatic fabric_status(input logic [6:0] tag, input logic [63:0] data, input logic last);
    if (tag != '0) fail("fab_out status beat with a nonzero tag");
    status_bits[64*status_beat_index +: 64] = data;
    if (last != (status_beat_index == 4)) fail($sformatf("fab_out status beat %0d with last %0d", status_beat_index, last));
    if (last || status_beat_index == 4) begin
      if ($test$plusargs("trace_packets")) begin
        $display("%0.3f STATUS reason %0d opcode %02h busy %0d rows sent %0d", now_ns(), status_bits[7:0], status_bits[15:8], status_bits[16], status_bits[95:64]);
      end
      status_queue.push_back(status_bits);
      status_beat_index = 0;
      if (int'(status_bits[7:0]) == REASON_COMPLETE && chain_batch.size() != 0) begin
        if (config_queue.size() == 0) begin
          chain_due = 1'b1;
        end else begin
          // A list still being loaded goes first, so the start waits behind it.
          push_beat(1'b1, 1'b1, 512'(command(OP_START, 8'(chain_buffer.pop_front()), 16'h0, 32'h0)));
          chain_started.push_back(chain_batch.pop_front());
          chain_late++;
        end
      end
    end else begin
      status_beat_index++;
    end
    if (status_stop_beats > 0 && status_beat_index == status_stop_beats) fab_out_hold_low = 1'b1;
  endtask

  task automatic present_chained_start();
    config_beat_t beat;
    beat = '0;
    beat.sop = 1'b1;
    beat.last = 1'b1;
    beat.data = 512'(command(OP_START, 8'(chain_buffer.pop_front()), 16'h0, 32'h0));
    config_queue.push_front(beat);
    config_pushed++;
    chain_started.push_back(chain_batch.pop_front());
    chain_due = 1'b0;
    present_config();
  endtask

  task automatic fabric_return_taken(input fabric_return_t read);
    logic [31:0] node;
    reads_settled_cycle = lnk_cycle;
    // A return taken between a reset pin and its effect may be used or dropped.
    if (read.late && (reset_pin_low[CORE] || reset_pin_low[FAB])) begin
      stale_slack++;
      dropped_slack++;
      ret_node[ret_total % 16384] = int'(read.address - row_base);
      ret_total++;
      return;
    end
    if (read.late || read.injected) begin
      stale_expected++;
      return;
    end
    outstanding[read.tag] = 1'b0;
    outstanding_count--;
    returns_taken++;
    node = read.address - row_base;
    if ($test$plusargs("trace_packets")) $display("%0.3f RETURN node %0d tag %0d", now_ns(), node, read.tag);
    ret_node[ret_total % 16384] = int'(node);
    ret_total++;
  endtask

  // Reads in flight at a core or fabric reset are forgotten by the engine, but the
  // memory system still returns them, so they become late returns.
  task automatic forget_outstanding();
    dropped_at_reset = outstanding_count;
    for (int index = 0; index < pending_returns.size(); index++) begin
      pending_returns[index].late = 1'b1;
    end
    if (fab_in_source == 1) begin
      fab_in_return.late = 1'b1;
    end
    for (int tag = 0; tag < 128; tag++) begin
      outstanding[tag] = 1'b0;
    end
    outstanding_count = 0;
    reads_settled_cycle = lnk_cycle;
  endtask

  function automatic int due_return();
    int chosen;
    logic [63:0] now;
    chosen = -1;
    now = now_ps();
    for (int index = 0; index < pending_returns.size(); index++) begin
      if (pending_returns[index].due_ps <= now && (chosen < 0 || pending_returns[index].due_ps < pending_returns[chosen].due_ps)) begin
        chosen = index;
      end
    end
    return chosen;
  endfunction

  function automatic bit config_available();
    if (config_queue.size() == 0 || config_hold > 0) return 1'b0;
    if (config_queue[0].spaced && now_ns() < last_list_data_time + 28.0 * core_period) return 1'b0;
    return 1'b1;
  endfunction

  task automatic present_config();
    config_beat_t beat;
    beat = config_queue[0];
    fab_in_source = 2;
    fab_in_valid = 1'b1;
    fab_in_type = 1'b1;
    fab_in_sop = beat.sop;
    fab_in_last = beat.last;
    fab_in_tag = '0;
    fab_in_data = beat.data;
  endtask

  task automatic present_return(input int index);
    fab_in_return = pending_returns[index];
    pending_returns.delete(index);
    fab_in_source = 1;
    fab_in_valid = 1'b1;
    fab_in_type = 1'b0;
    fab_in_sop = 1'b1;
    fab_in_last = 1'b1;
    fab_in_tag = fab_in_return.tag;
    fab_in_data = row_data(fab_in_return.injected ? ~fab_in_return.address : fab_in_return.address);
  endtask

  task automatic fab_in_idle();
    fab_in_source = 0;
    fab_in_valid = 1'b0;
    fab_in_type = 1'b0;
    fab_in_sop = 1'b0;
    fab_in_last = 1'b0;
    fab_in_tag = '0;
    fab_in_data = '0;
  endtask

  always @(posedge clk_fab) begin
    bit out_taken;
    bit in_taken;
    int chosen;
    config_beat_t beat;
    out_taken = fab_out_valid && fab_out_ready;
    in_taken = fab_in_valid && fab_in_ready;
    if (judge) begin
      if ((in_reset(CORE) || in_reset(FAB)) && fab_in_ready) fail("fab_in_ready high during a core or fabric reset");
      if ((in_reset(CORE) || in_reset(FAB)) && fab_out_valid) fail("fab_out_valid high during a core or fabric reset");
      if (fab_out_prev_valid && !fab_out_prev_taken && !fab_out_reset_seen && !reset_pin_low[CORE] && !reset_pin_low[FAB]) begin
        if (!fab_out_valid || {fab_out_type, fab_out_tag, fab_out_last, fab_out_data} != fab_out_prev_beat) begin
          fail("fab_out beat changed or withdrawn before it was taken");
        end
      end

      // Between beats the outputs keep the last beat. A reset clears the controls until the next
      // beat; it may act at any time in the 10 ns after its pin falls, so that window is not judged.
      if (in_reset(CORE) || in_reset(FAB)) begin
        fab_out_idle_state = OUT_CLEARED;
      end
      if (!fab_out_valid && !(reset_pin_low[CORE] && !in_reset(CORE)) && !(reset_pin_low[FAB] && !in_reset(FAB))) begin
        if (fab_out_idle_state == OUT_CLEARED && {fab_out_type, fab_out_tag, fab_out_last} != '0) begin
          fail($sformatf("fab_out_type %0d, fab_out_tag %0d, fab_out_last %0d after a core or fabric reset, before any beat",
                         fab_out_type, fab_out_tag, fab_out_last));
        end
        if (fab_out_idle_state == OUT_HELD && {fab_out_type, fab_out_tag, fab_out_last, fab_out_data} != fab_out_held_beat) begin
          fail("fab_out outputs changed while fab_out_valid was low");
        end

        // fab_out_data is not reset, so it too keeps the last beat until the next one.
        if (fab_out_idle_state == OUT_CLEARED && fab_out_data_known && fab_out_data != fab_out_held_beat[63:0]) begin
          fail($sformatf("fab_out_data changed from %016h to %016h while fab_out_valid was low after a core or fabric reset; it must keep the last beat",
                         fab_out_held_beat[63:0], fab_out_data));
          fab_out_held_beat[63:0] = fab_out_data;
        end
      end
      if (fab_out_valid) begin
        fab_out_idle_state = OUT_HELD;
        fab_out_held_beat = {fab_out_type, fab_out_tag, fab_out_last, fab_out_data};
        fab_out_data_known = 1'b1;
      end
      if (out_taken) begin
        if (fab_out_type == 1'b0) begin
          fabric_request(fab_out_tag, fab_out_data, fab_out_last);
        end else if (reset_pin_low[CORE] || reset_pin_low[FAB]) begin
          // A status beat taken once a reset pin has fallen is lost with the packet that the reset cuts.
          status_beats_lost++;
        end else begin
          fabric_status(fab_out_tag, fab_out_data, fab_out_last);
        end
      end
      if (fab_in_valid && !fab_in_ready && config_queue.size() != 0) begin
        config_stalled++;
      end
      if (fab_in_valid && !fab_in_ready && fab_in_source == 1) begin
        returns_stalled++;
      end
      if (in_taken) begin
        if (fab_in_source == 1) begin
          fabric_return_taken(fab_in_return);
        end else if (fab_in_source == 2) begin
          beat = config_queue.pop_front();
          config_taken++;
          config_in_packet = !beat.last;
          if (beat.list_data) last_list_data_time = now_ns();
          if (beat.spaced) list_start_times.push_back(now_ns());
          config_last_taken_time = now_ns();
        end
        fab_in_source = 0;
      end
    end
    fab_out_prev_valid = fab_out_valid;
    fab_out_prev_taken = out_taken;
    fab_out_prev_beat = {fab_out_type, fab_out_tag, fab_out_last, fab_out_data};
    fab_out_reset_seen = reset_pin_low[CORE] || reset_pin_low[FAB];
    #(drive_fab);

    // Router port, reset together with rst_fab_n
    if (reset_pin_low[FAB] || !judge) begin
      if (fab_in_source == 1) begin
        pending_returns.push_front(fab_in_return);
      end
      fab_in_idle();
      fab_out_ready = 1'b0;
    end else begin
      fab_out_ready = !fab_out_hold_low && ($urandom_range(99) < fab_out_ready_percent);
      if (fab_in_source != 0 && !in_taken) begin
        // beat held until taken
        if (chain_due) chain_waits++;
      end else begin
        fab_in_idle();
        if (config_hold > 0) begin
          config_hold--;
        end else if (config_queue.size() > 0 && config_queue[0].hold != 0) begin
          config_hold = int'(config_queue[0].hold);
          config_queue[0].hold = '0;
        end
        if (chain_due && !config_in_packet) begin
          present_chained_start();
        end else if (fab_in_gap_percent != 0 && $urandom_range(99) < fab_in_gap_percent) begin
          // idle cycle
        end else if (config_in_packet) begin
          if (config_available()) present_config();
        end else begin
          chosen = due_return();
          if (config_available() && (chosen < 0 || prefer_config)) begin
            present_config();
          end else if (chosen >= 0) begin
            present_return(chosen);
          end
          prefer_config = !prefer_config;
        end
        if (chain_due) chain_waits++;
      end
    end
  end

  // CONFIGURATION AND STATUS

  function automatic logic [63:0] command(input logic [7:0] opcode, input logic [7:0] argument_a,
                                          input logic [15:0] argument_b, input logic [31:0] value);
    return {value, argument_b, argument_a, opcode};
  endfunction

  task automatic push_beat(input logic sop, input logic last, input logic [511:0] data,
                           input bit spaced = 1'b0, input bit list_data = 1'b0, input int hold = 0);
    config_beat_t beat;
    beat.sop = sop;
    beat.last = last;
    beat.spaced = spaced;
    beat.list_data = list_data;
    beat.hold = 16'(hold);
    beat.data = data;
    config_queue.push_back(beat);
    config_pushed++;
  endtask

  task automatic wait_config_taken(input real timeout_ns = 20000.0);
    realtime limit;
    limit = now_ns() + timeout_ns;
    while (config_taken < config_pushed) begin
      if (now_ns() > limit) begin
        fail($sformatf("configuration beats not taken, %0d of %0d", config_taken, config_pushed));
        return;
      end
      @(posedge clk_fab);
    end
  endtask

  task automatic send_command(input logic [7:0] opcode, input logic [7:0] argument_a = 8'h00,
                              input logic [15:0] argument_b = 16'h0000, input logic [31:0] value = 32'h0);
    push_beat(1'b1, 1'b1, 512'(command(opcode, argument_a, argument_b, value)));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_command(OP_WRITE_REG, address, 16'h0, value);
    case (address)
      REG_CHIP_ID: chip_id = value[2:0];
      REG_NODE_BASE: node_base = value;
      REG_ROW_BASE: row_base = value;
      REG_CONTROL: begin
        rx_enable = value[0];
        rx_enable_changed = now_ns();
      end
      default: ;
    endcase
  endtask

  // Loads a list image from entry 0, in packets of up to four data beats.
  task automatic load_list(input int list, input int buffer);
    logic [511:0] data;
    int beats;
    beats = list_length[list] / 16;
    /* verilator unroll_disable */
    for (int first = 0; first < beats; first += 4) begin
      push_beat(1'b1, 1'b0, 512'(command(OP_SEND_LIST, 8'(buffer), 16'(first), 32'h0)), 1'b1);
      /* verilator unroll_disable */
      for (int beat = first; beat < first + 4 && beat < beats; beat++) begin
        /* verilator unroll_disable */
        for (int slot = 0; slot < 16; slot++) begin
          data[32*slot +: 32] = list_words[list_start[list] + 16 * beat + slot];
        end
        push_beat(1'b0, beat == first + 3 || beat == beats - 1, data, 1'b0, beat == first);
      end
    end
  endtask

  task automatic load_map();
    logic [511:0] data;
    /* verilator unroll_disable */
    for (int first = 0; first < 128; first += 4) begin
      push_beat(1'b1, 1'b0, 512'(command(OP_MAPPING, 8'h00, 16'(first), 32'h0)), 1'b1);
      /* verilator unroll_disable */
      for (int beat = first; beat < first + 4; beat++) begin
        /* verilator unroll_disable */
        for (int way = 0; way < 8; way++) begin
          data[64*way +: 64] = map_words[8 * beat + way];
        end
        push_beat(1'b0, beat == first + 3, data);
      end
    end
  endtask

  task automatic wait_status(input int reason, input int opcode, output logic [319:0] status,
                             input real timeout_ns = 20000.0);
    realtime limit;
    limit = now_ns() + timeout_ns;
    forever begin
      for (int index = 0; index < status_queue.size(); index++) begin
        if (int'(status_queue[index][7:0]) == reason && int'(status_queue[index][15:8]) == opcode) begin
          status = status_queue[index];
          status_queue.delete(index);
          return;
        end
      end
      if (now_ns() > limit) begin
        fail($sformatf("no status packet with reason %0d and opcode %02h", reason, opcode));
        status = '0;
        return;
      end
      @(posedge clk_fab);
    end
  endtask

  task automatic request_status(output logic [319:0] status);
    send_command(OP_STATUS);
    wait_status(REASON_REQUEST, 0, status);
  endtask

  task automatic expect_refusal(input logic [7:0] opcode, input int walker_busy = -1, input real timeout_ns = 20000.0);
    logic [319:0] status;
    wait_status(REASON_REFUSED, int'(opcode), status, timeout_ns);
    refused_expected++;
    if (walker_busy >= 0 && status != '0 && status[16] != 1'(walker_busy)) begin
      fail($sformatf("refusal of opcode %02h reports walker busy %0d", opcode, status[16]));
    end
  endtask

  task automatic check_no_stray_status();
    for (int index = 0; index < status_queue.size(); index++) begin
      fail($sformatf("status packet nobody asked for: reason %0d opcode %02h",
                     status_queue[index][7:0], status_queue[index][15:8]));
    end
    status_queue.delete();
  endtask

  // COUNTERS

  int refused_expected;
  int config_errors_expected;

  task automatic check_field(input string name, input longint value, input longint low, input longint high);
    if (value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("status %s is %0d, expected %0d", name, value, low));
      end else begin
        fail($sformatf("status %s is %0d, expected %0d to %0d", name, value, low, high));
      end
    end
  endtask

  // BATCHES

  task automatic start_batch(input int buffer, input int batch);
    send_command(OP_START, 8'(buffer));
    note_batch_start(batch);
  endtask

  // A batch may complete with rows still on their way, and the next batch's rows may then
  // join its peers' short packets, so packet counts are exact only while no batch overlaps.
  task automatic note_batch_start(input int batch);
    if (tx_rows_since_reset != rows_expected || tx_in_packet) packets_exact = 1'b0;
    rows_at_last_start = tx_rows_since_reset;
    expect_batch(batch);
    batches_expected++;
  endtask

  task automatic wait_batch_complete(input int buffer, input real timeout_ns = 30000.0);
    logic [319:0] status;
    wait_status(REASON_COMPLETE, 0, status, timeout_ns);
    if (status == '0) return;
    if (status[19] != 1'(buffer)) fail($sformatf("batch-complete status names buffer %0d", status[19]));
    if (status[16]) fail("batch-complete status with the walker busy");
    if (exact_epoch && rows_sent_exact) begin
      check_field("batches completed", longint'(status[63:32]), batches_expected, batches_expected);
      check_field("ROWS_SENT at batch end", longint'(status[95:64]), rows_at_last_start, rows_expected);
    end
  endtask

  // The quiet time counts from the last return as well as from the last flit, because a batch
  // completes before its last returns and the rows held for its end are packed only after them.
  task automatic wait_tx_idle(input int quiet_cycles = 200, input real timeout_ns = 40000.0);
    realtime limit;
    limit = now_ns() + timeout_ns;
    while (lnk_cycle - tx_last_flit_cycle < quiet_cycles || lnk_cycle - reads_settled_cycle < quiet_cycles ||
           tx_in_packet || lnk_tx_valid || outstanding_count != 0) begin
      if (now_ns() > limit) begin
        fail("transmit link did not go idle");
        return;
      end
      @(posedge clk_lnk);
    end
  endtask

  task automatic check_sends(input string where);
    check_epoch_complete(where);
    if (reads_taken != reads_expected) fail($sformatf("%s: %0d fabric reads, expected %0d", where, reads_taken, reads_expected));
    if (packets_exact) begin
      if (tx_packets_since_reset != packets_expected) begin
        fail($sformatf("%s: %0d packets sent, expected %0d", where, tx_packets_since_reset, packets_expected));
      end
      for (int peer = 0; peer < 8; peer++) begin
        if (tx_peer_packets[peer] != expect_peer_packets[peer]) begin
          fail($sformatf("%s: peer %0d got %0d packets, expected %0d", where, peer, tx_peer_packets[peer], expect_peer_packets[peer]));
        end
      end
      return;
    end

    // overlapping batches: no fewer packets than the rows need, no more than one short packet per batch end
    for (int peer = 0; peer < 8; peer++) begin
      if (tx_peer_packets[peer] < (expect_peer_rows[peer] + 6) / 7 || tx_peer_packets[peer] > expect_peer_packets[peer]) begin
        fail($sformatf("%s: peer %0d got %0d packets for %0d rows, expected %0d to %0d with batches overlapping",
                       where, peer, tx_peer_packets[peer], expect_peer_rows[peer], (expect_peer_rows[peer] + 6) / 7,
                       expect_peer_packets[peer]));
      end
    end
  endtask

  // Runs send new epoch only with the transmit side idle, where it must be accepted.
  task automatic new_epoch(input bit wait_clear = 1'b1);
    send_command(OP_NEW_EPOCH);
    wait_config_taken();
    clear_epoch();
    if (wait_clear) begin
      repeat (300) @(posedge clk_core);
      for (int index = 0; index < status_queue.size(); index++) begin
        if (status_queue[index][15:0] == {OP_NEW_EPOCH, 8'(REASON_REFUSED)}) begin
          fail($sformatf("new epoch refused with the transmit side idle, walker busy %0d", status_queue[index][16]));
          status_queue.delete(index);
          refused_expected++;
          break;
        end
      end
    end
  endtask

  task automatic reset_send_counts();
    reads_taken = 0;
    reads_expected = 0;
    packets_expected = 0;
    rows_expected = 0;
    batches_expected = 0;
    tx_packets_since_reset = 0;
    tx_rows_since_reset = 0;
    for (int peer = 0; peer < 8; peer++) begin
      tx_peer_packets[peer] = 0;
      expect_peer_packets[peer] = 0;
      expect_peer_rows[peer] = 0;
    end
    packets_exact = 1'b1;
    rows_at_last_start = 0;
  endtask

  // LINK RECEIVE DRIVER

  typedef struct packed {
    logic         sop;
    logic         last;
    logic [15:0]  packet;
    logic [15:0]  gap;                       // idle link cycles before this flit
    logic [255:0] data;
  } rx_flit_t;

  rx_flit_t rx_queue [$];
  int       rx_source;                       // 0 idle, 1 presenting
  rx_flit_t rx_current;
  int       rx_gap;
  int       rx_gap_percent;
  int       rx_flits_taken;
  int       stalled_flits;
  realtime  rx_packet_first [0:255];
  realtime  rx_row_last [0:255][0:6];        // when each row's second flit was taken
  int       rx_position;
  logic [343:0] rx_packet_line [0:255];
  int       rx_packets_queued;

  task automatic queue_packet(input int index, input int gap);
    logic [343:0] line;
    logic [255:0] header;
    logic [511:0] row;
    int flits;
    rx_flit_t flit;
    line = rx_lines[index];
    header = line[255:0];
    flits = int'(line[333:326]);
    rx_packet_line[rx_packets_queued % 256] = line;
    /* verilator unroll_disable */
    for (int position = 0; position < flits; position++) begin
      flit.sop = (position == 0);
      flit.last = (position == flits - 1);
      flit.packet = 16'(rx_packets_queued % 256);
      flit.gap = position == 0 ? 16'(gap) : 16'h0;
      if (position == 0) begin
        flit.data = header;
      end else begin
        row = row_data((position - 1) / 2 < 7 ? header[32 * ((position - 1) / 2) + 32 +: 32] : 32'h0);
        flit.data = row[256 * ((position - 1) % 2) +: 256];
      end
      rx_queue.push_back(flit);
    end
    rx_packets_queued++;
  endtask

  task automatic queue_stream(input int first, input int count, input int gap);
    /* verilator unroll_disable */
    for (int index = first; index < first + count && index < rx_packet_count; index++) begin
      queue_packet(index, gap);
    end
  endtask

  task automatic wait_rx_idle(input real timeout_ns = 40000.0);
    realtime limit;
    limit = now_ns() + timeout_ns;
    while (rx_queue.size() != 0 || rx_source != 0) begin
      if (now_ns() > limit) begin
        fail("receive stream was not taken");
        return;
      end
      @(posedge clk_lnk);
    end
  endtask

  always @(posedge clk_lnk) begin
    bit taken;
    taken = lnk_rx_valid && lnk_rx_ready;
    if (judge) begin
      if ((in_reset(LNK) || in_reset(CORE)) && lnk_rx_ready) fail("lnk_rx_ready high during a link or core reset");
      if (lnk_rx_valid && !lnk_rx_ready) stalled_flits++;
      if (taken && rx_source == 1) begin
        rx_flits_taken++;
        if (rx_current.sop) begin
          rx_packet_first[rx_current.packet] = now_ns();
          rx_position = 0;
        end else begin
          rx_position++;
        end
        if (!rx_current.sop && rx_position % 2 == 0 && rx_position <= 14) begin
          rx_row_last[rx_current.packet][rx_position / 2 - 1] = now_ns();
        end
        if (rx_current.last) rx_packet_taken(int'(rx_current.packet), now_ns());
        rx_source = 0;
      end
    end
    #(drive_lnk);
    if (!judge) begin
      lnk_rx_valid = 1'b0;
    end else if (rx_source == 1) begin
      // flit held until taken
    end else if (rx_gap > 0) begin
      rx_gap--;
      lnk_rx_valid = 1'b0;
    end else if (rx_queue.size() != 0 && rx_queue[0].gap != 0) begin
      rx_gap = int'(rx_queue[0].gap) - 1;
      rx_queue[0].gap = '0;
      lnk_rx_valid = 1'b0;
    end else if (rx_queue.size() != 0 && !(rx_gap_percent != 0 && $urandom_range(99) < rx_gap_percent)) begin
      rx_current = rx_queue.pop_front();
      rx_source = 1;
      lnk_rx_valid = 1'b1;
      lnk_rx_sop = rx_current.sop;
      lnk_rx_data = rx_current.data;
    end else begin
      lnk_rx_valid = 1'b0;
    end
  end

  // HALO SCOREBOARD

  localparam int HALF_UNKNOWN = 0;
  localparam int HALF_KNOWN = 1;
  localparam int HALF_PENDING = 2;

  int          half_state [0:HALF_ROWS-1];
  logic [31:0] half_id [0:HALF_ROWS-1];      // known ID, or the old one while pending
  bit          half_old_known [0:HALF_ROWS-1];
  logic [31:0] half_new_id [0:HALF_ROWS-1];
  realtime     half_time [0:HALF_ROWS-1];
  realtime     bank_last_request [0:3];

  int rows_received_low;
  int rows_received_high;
  int packets_received_low;
  int packets_received_high;
  int map_misses_low;
  int map_misses_high;
  int rx_errors_low;
  int rx_errors_high;
  int rx_dropped_low;
  int rx_dropped_high;

  task automatic clear_halo();
    for (int half = 0; half < HALF_ROWS; half++) begin
      half_state[half] = HALF_UNKNOWN;
      half_id[half] = '0;
      half_old_known[half] = 1'b0;
      half_new_id[half] = '0;
      half_time[half] = -1.0e9;
    end
  endtask

  task automatic clear_rx_counts();
    rows_received_low = 0;
    rows_received_high = 0;
    packets_received_low = 0;
    packets_received_high = 0;
    map_misses_low = 0;
    map_misses_high = 0;
    rx_errors_low = 0;
    rx_errors_high = 0;
    rx_dropped_low = 0;
    rx_dropped_high = 0;
  endtask

  task automatic half_written(input int half, input logic [31:0] global_id, input realtime taken, input bit certain);
    if (!certain) begin
      half_state[half] = HALF_UNKNOWN;
      return;
    end
    if (half_state[half] == HALF_PENDING) begin
      half_old_known[half] = (taken - half_time[half] >= LANDED_CYCLES * core_period);
      half_id[half] = half_new_id[half];
    end else begin
      half_old_known[half] = (half_state[half] == HALF_KNOWN);
    end
    half_state[half] = HALF_PENDING;
    half_new_id[half] = global_id;
    half_time[half] = taken;
  endtask

  int check_queue_half [$];
  realtime check_queue_due [$];
  bit stream_checks;
  int strict_checks;
  string strict_note;

  // A packet counts once its last flit has been taken at lnk_rx.
  task automatic rx_packet_taken(input int packet, input realtime taken);
    logic [343:0] line;
    logic [255:0] header;
    int kind;
    int count;
    bit certain;
    bit write;
    int row;
    int half;
    bit scheduled;
    realtime row_taken;
    line = rx_packet_line[packet];
    header = line[255:0];
    kind = int'(line[335:334]);
    count = int'(header[11:8]);
    certain = !reset_since(CORE, rx_packet_first[packet] - 1.0) && !reset_since(LNK, rx_packet_first[packet] - 1.0)
              && taken - rx_enable_changed > 30.0 * core_period;
    if (kind != 0) begin
      if (certain) begin
        rx_errors_low++;
      end
      rx_errors_high++;
    end else begin
      if (certain) packets_received_low++;
      packets_received_high++;
    end
    for (int index = 0; index < 7; index++) begin
      write = line[256 + 10 * index + 9];
      row = int'(line[256 + 10 * index +: 9]);
      if (kind == 0 && index < count) begin
        if (!rx_enable) begin
          if (certain) rx_dropped_low++;
          rx_dropped_high++;
        end else if (!write) begin
          if (certain) map_misses_low++;
          map_misses_high++;
        end
        if (!certain) begin
          rx_dropped_high++;
          map_misses_high++;
        end
      end
      if (write && (rx_enable || !certain) && kind != 1) begin
        // The latency bound runs from the row's own last flit, not from the end of its packet.
        row_taken = kind == 0 ? rx_row_last[packet][index] : taken;
        if (kind == 0 && certain) rows_received_low++;
        rows_received_high++;
        half_written(2 * row, header[32 * index + 32 +: 32], row_taken, certain && kind == 0);
        half_written(2 * row + 1, header[32 * index + 32 +: 32], row_taken, certain && kind == 0);
        if (stream_checks && certain && kind == 0) begin
          half = 2 * row + int'(packet % 2);
          scheduled = 1'b0;
          for (int position = 0; position < check_queue_half.size(); position++) begin
            if (check_queue_half[position][2:1] == half[2:1]) scheduled = 1'b1;
          end
          if (!scheduled && bank_last_request[half[2:1]] < row_taken) begin
            check_queue_half.push_back(half);
            check_queue_due.push_back(row_taken + 2.0 * lnk_period + 12.0 * core_period);
          end
        end
      end
    end
  endtask

  // AGGREGATION READER

  localparam int AGG_IDLE = 0;
  localparam int AGG_RANDOM = 1;
  localparam int AGG_STREAM = 2;
  localparam int AGG_SCAN = 3;
  localparam int AGG_BANK = 4;
  localparam int AGG_CHECK = 5;              // scheduled checks only, each at its deadline

  typedef struct packed {
    logic        valid;
    logic [9:0]  half;
    logic [1:0]  rule;                       // 0 any, 1 exactly id_a, 2 id_a or id_b, 3 id_a or anything
    logic        strict;
    logic [31:0] id_a;
    logic [31:0] id_b;
    logic [63:0] made_ps;
  } agg_expect_t;

  agg_expect_t agg_slots [0:7];
  int          agg_mode;
  int          agg_percent;
  int          agg_filler;
  int          agg_bank;
  int          agg_pause;                    // core cycles left without a request
  int          agg_scan_position;
  int          agg_scan_end;
  int          agg_checked;
  bit          agg_req_prev_valid;
  agg_expect_t agg_pending_expect;

  function automatic agg_expect_t expectation(input int half, input realtime made);
    agg_expect_t entry;
    realtime deadline;
    entry = '0;
    entry.valid = 1'b1;
    entry.half = 10'(half);
    entry.made_ps = 64'(longint'(made * 1000.0));
    case (half_state[half])
      HALF_KNOWN: begin
        entry.rule = 2'd1;
        entry.id_a = half_id[half];
      end
      HALF_PENDING: begin
        deadline = half_time[half] + 2.0 * lnk_period + 12.0 * core_period;
        entry.id_a = half_new_id[half];
        entry.id_b = half_id[half];
        if ((made >= deadline && bank_last_request[half[2:1]] < half_time[half])
            || made >= half_time[half] + LANDED_CYCLES * core_period) begin
          entry.rule = 2'd1;
          entry.strict = 1'b1;
        end else if (half_old_known[half]) begin
          entry.rule = 2'd2;
        end else begin
          entry.rule = 2'd3;
        end
      end
      default: entry.rule = 2'd0;
    endcase
    return entry;
  endfunction

  task automatic agg_check(input agg_expect_t entry, input logic [255:0] data);
    logic [511:0] row_a;
    logic [511:0] row_b;
    logic [511:0] row_new;
    bit match_a;
    bit match_b;
    bit match_new;
    int half;
    half = int'(entry.half);
    row_a = row_data(entry.id_a);
    row_b = row_data(entry.id_b);
    row_new = row_data(half_new_id[half]);
    match_a = (data == row_a[256 * half[0] +: 256]);
    match_b = (data == row_b[256 * half[0] +: 256]);
    match_new = half_state[half] == HALF_PENDING && half_time[half] * 1000.0 > real'(entry.made_ps)
                && data == row_new[256 * half[0] +: 256];
    case (entry.rule)
      2'd1: begin
        agg_checked++;
        if (!match_a && !match_new) begin
          fail($sformatf("agg_rsp_data of row %0d half %0d is not the row of ID %08h%s%s", half / 2, half % 2, entry.id_a,
                         entry.strict ? " written 12 core cycles and 2 link cycles before the request" : "",
                         entry.strict ? strict_note : ""));
        end else if (entry.strict && match_a && half_state[half] == HALF_PENDING && half_new_id[half] == entry.id_a) begin
          half_state[half] = HALF_KNOWN;
          half_id[half] = entry.id_a;
          strict_checks++;
        end
      end
      2'd2: begin
        agg_checked++;
        if (!match_a && !match_b && !match_new) begin
          fail($sformatf("agg_rsp_data of row %0d half %0d is neither the old nor the new row", half / 2, half % 2));
        end
      end
      default: ;
    endcase
  endtask

  function automatic int next_request();
    int half;
    realtime made;
    made = now_ns();
    if (agg_pause > 0) begin
      agg_pause--;
      return -1;
    end
    case (agg_mode)
      AGG_RANDOM: begin
        if (!reset_pin_low[CORE] && made - reset_release_time[CORE] < core_period) begin
          return int'($urandom_range(HALF_ROWS - 1));
        end
        if ($urandom_range(99) >= agg_percent) return -1;
        return int'($urandom_range(HALF_ROWS - 1));
      end
      AGG_STREAM: begin
        if (check_queue_half.size() != 0 && check_queue_due[0] <= made) begin
          half = check_queue_half.pop_front();
          void'(check_queue_due.pop_front());
          return half;
        end
        agg_filler = (agg_filler + 1) % 256;
        return 2 * (4 * (agg_filler / 2) + 3) + agg_filler % 2;
      end
      AGG_CHECK: begin
        if (check_queue_half.size() != 0 && check_queue_due[0] <= made - drive_core) begin
          half = check_queue_half.pop_front();
          void'(check_queue_due.pop_front());
          return half;
        end
        return -1;
      end
      AGG_BANK: begin
        agg_filler = (agg_filler + 1) % 256;
        return 8 * (agg_filler / 2) + 2 * agg_bank + agg_filler % 2;
      end
      AGG_SCAN: begin
        if (agg_scan_position >= agg_scan_end) return -1;
        agg_scan_position++;
        return agg_scan_position - 1;
      end
      default: return -1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    agg_expect_t entry;
    int half;
    int slot;
    slot = int'(core_cycle % 8);
    entry = agg_slots[slot];
    agg_slots[slot] = '0;
    if (judge) begin
      if (in_reset(CORE) && agg_ready) fail("agg_ready high during a core reset");
      if (in_reset(CORE) && agg_rsp_valid) fail("agg_rsp_valid high during a core reset");
      if (!reset_near(CORE, 20.0 * core_period)) begin
        if (entry.valid && !agg_rsp_valid) begin
          fail($sformatf("no agg_rsp_valid 4 cycles after the request for row %0d", entry.half / 2));
        end else if (!entry.valid && agg_rsp_valid) begin
          fail("agg_rsp_valid without a request 4 cycles before");
        end else if (entry.valid) begin
          agg_check(entry, agg_rsp_data);
        end
      end
      if (agg_req_prev_valid && agg_ready) begin
        agg_slots[int'((core_cycle + 4) % 8)] = agg_pending_expect;
      end
    end
    #(drive_core);
    half = judge ? next_request() : -1;
    agg_req_prev_valid = (half >= 0);
    if (half >= 0) begin
      agg_pending_expect = expectation(half, now_ns() - drive_core);
      bank_last_request[half[2:1]] = now_ns() - drive_core;
      agg_req_valid = 1'b1;
      agg_req_addr = 10'(half);
    end else begin
      agg_req_valid = 1'b0;
      agg_req_addr = 10'($urandom_range(1023));
    end
  end

  task automatic reset_asserted_hook(input int domain);
    if (domain == CORE || domain == FAB) begin
      forget_outstanding();
      status_beat_index = 0;
    end
    if (domain == CORE) begin
      clear_halo();
      check_queue_half.delete();
      check_queue_due.delete();
      refused_expected = 0;
      config_errors_expected = 0;
      batches_expected = 0;
      rows_sent_exact = 1'b0;
      rx_enable = 1'b0;
      rx_enable_changed = now_ns();
      status_queue.delete();
    end
    if (domain == LNK) begin
      tx_in_packet = 1'b0;
    end
  endtask

  task automatic reset_released_hook(input int domain);
    if (domain == CORE || domain == FAB) begin
      drain_until = now_ns() + DRAIN_CYCLES * core_period;
    end
    if (domain == CORE || domain == FAB) begin
      status_beat_index = 0;
    end
    if (domain == CORE) begin
      stale_expected = 0;
      stale_slack = 0;
      clear_rx_counts();
    end
  endtask

  task automatic scan_halo(input int first, input int count);
    agg_scan_position = first;
    agg_scan_end = first + count;
    agg_mode = AGG_SCAN;
    while (agg_scan_position < agg_scan_end) @(posedge clk_core);
    repeat (8) @(posedge clk_core);
    agg_mode = AGG_IDLE;
  endtask

  task automatic check_rx_counters(input logic [319:0] status, input int rows_extra = 0);
    check_field("ROWS_RECEIVED", longint'(status[159:128]), rows_received_low, rows_received_high + rows_extra);
    check_field("PACKETS_RECEIVED", longint'(status[191:160]), packets_received_low, packets_received_high);
    check_field("MAP_MISSES", longint'(status[255:240]), map_misses_low, map_misses_high);
    check_field("RX_ERRORS", longint'(status[271:256]), rx_errors_low, rx_errors_high);
    check_field("RX_DROPPED", longint'(status[287:272]), rx_dropped_low, rx_dropped_high);
  endtask

  // BRING-UP

  task automatic init_bench();
    errors = 0;
    finished = 1'b0;
    run_known = 1'b0;
    first_error = "";
    judge = 1'b0;
    core_cycle = 0;
    fab_cycle = 0;
    lnk_cycle = 0;
    clk_core = 1'b0;
    clk_fab = 1'b0;
    clk_lnk = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_lnk_n = 1'b0;
    for (int domain = 0; domain < 3; domain++) begin
      reset_assert_time[domain] = 0.0;
      reset_release_time[domain] = -1.0e9;
      reset_pin_low[domain] = 1'b1;
    end
    lnk_tx_ready = 1'b0;
    lnk_rx_data = '0;
    lnk_rx_sop = 1'b0;
    lnk_rx_valid = 1'b0;
    fab_in_idle();
    fab_out_ready = 1'b0;
    agg_req_valid = 1'b0;
    agg_req_addr = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    chip_id = '0;
    node_base = '0;
    row_base = '0;
    rx_enable = 1'b0;
    rx_enable_changed = 0.0;
    clear_epoch();
    reset_send_counts();
    ret_total = 0;
    for (int peer = 0; peer < 8; peer++) peer_last_return[peer] = -1;
    tx_rows = 0;
    tx_packets = 0;
    tx_last_flit_cycle = 0;
    tx_ready_mode = 0;
    tx_ready_percent = 100;
    tx_in_packet = 1'b0;
    tx_flit_index = 0;
    tx_row_count = 0;
    tx_peer = 0;
    tx_prev_valid = 1'b0;
    tx_prev_taken = 1'b0;
    tx_prev_flit = '0;
    tx_reset_seen = 1'b1;
    tx_first_sop_time = -1.0;
    tx_first_sop_cycle = 0;
    tx_flits = 0;
    tx_longest_gap = 0;
    fab_latency_ns = 96;
    fab_extra_ns = 0;
    return_floor_ps = '0;
    latency_salt = 32'h0;
    fab_out_ready_percent = 100;
    fab_in_gap_percent = 0;
    fab_out_hold_low = 1'b0;
    for (int tag = 0; tag < 128; tag++) begin
      outstanding[tag] = 1'b0;
    end
    outstanding_count = 0;
    reads_settled_cycle = 0;
    max_outstanding = 0;
    highest_tag = -1;
    tracker_size = 0;
    stale_expected = 0;
    config_stalled = 0;
    returns_stalled = 0;
    stale_slack = 0;
    dropped_slack = 0;
    dropped_at_reset = 0;
    config_last_taken_time = 0.0;
    rows_sent_exact = 1'b1;
    drain_until = 0.0;
    last_list_data_time = -1.0e9;
    config_pushed = 0;
    config_taken = 0;
    config_in_packet = 1'b0;
    config_hold = 0;
    fab_in_source = 0;
    fab_in_return = '0;
    fab_out_prev_valid = 1'b0;
    fab_out_prev_taken = 1'b0;
    fab_out_prev_beat = '0;
    fab_out_reset_seen = 1'b1;
    fab_out_idle_state = OUT_UNKNOWN;
    fab_out_held_beat = '0;
    fab_out_data_known = 1'b0;
    status_beat_index = 0;
    status_bits = '0;
    prefer_config = 1'b0;
    status_stop_beats = -1;
    status_beats_lost = 0;
    chain_buffer.delete();
    chain_batch.delete();
    chain_started.delete();
    chain_due = 1'b0;
    chain_waits = 0;
    chain_late = 0;
    refused_expected = 0;
    config_errors_expected = 0;
    rx_source = 0;
    rx_current = '0;
    rx_gap = 0;
    rx_gap_percent = 0;
    rx_flits_taken = 0;
    stalled_flits = 0;
    rx_packets_queued = 0;
    rx_position = 0;
    clear_halo();
    clear_rx_counts();
    for (int bank = 0; bank < 4; bank++) bank_last_request[bank] = -1.0e9;
    stream_checks = 1'b0;
    strict_checks = 0;
    strict_note = "";
    for (int slot = 0; slot < 8; slot++) agg_slots[slot] = '0;
    agg_mode = AGG_IDLE;
    agg_percent = 0;
    agg_filler = 0;
    agg_bank = 0;
    agg_pause = 0;
    agg_scan_position = 0;
    agg_scan_end = 0;
    agg_checked = 0;
    agg_req_prev_valid = 1'b0;
    agg_pending_expect = '0;
    for (int packet = 0; packet < 256; packet++) begin
      rx_packet_first[packet] = 0.0;
      for (int row = 0; row < 7; row++) rx_row_last[packet][row] = 0.0;
      rx_packet_line[packet] = '0;
    end
  endtask

  // Power-on: all resets low from a random state, then released one by one.
  task automatic power_on();
    #(1.5 * core_period);
    #(12.0);
    judge = 1'b1;
    #(30.0);
    release_reset(CORE);
    #(3.3);
    release_reset(FAB);
    #(2.1);
    release_reset(LNK);
    fork
      check_ready_after(0);
      check_ready_after(1);
      check_ready_after(2);
    join_none
    repeat (30) @(posedge clk_core);
  endtask

  task automatic configure(input logic [31:0] base, input bit receive_on);
    write_register(REG_CHIP_ID, 32'(DEFAULT_CHIP_ID));
    write_register(REG_NODE_BASE, base);
    write_register(REG_ROW_BASE, DEFAULT_ROW_BASE);
    write_register(REG_CONTROL, 32'(receive_on));
    wait_config_taken();
  endtask

  task automatic final_status_check(input bit exact_receive);
    logic [319:0] status;
    request_status(status);
    check_field("REFUSED", longint'(status[207:192]), refused_expected, refused_expected);
    check_field("CFG_ERRORS", longint'(status[223:208]), config_errors_expected, config_errors_expected);
    check_field("STALE_RETURNS", longint'(status[239:224]), stale_expected, stale_expected + stale_slack);
    if (exact_epoch && rows_sent_exact) begin
      check_field("batches completed", longint'(status[63:32]), batches_expected, batches_expected);
      check_field("ROWS_SENT with the link idle", longint'(status[95:64]), rows_expected, rows_expected);
    end
    if (exact_receive) check_rx_counters(status);
    check_no_stray_status();
  endtask

  // RUNS

  // Loops in the run sequences carry unroll_disable, because unrolled task calls make the
  // generated C++ too large to compile in reasonable time.

  task automatic report_rate(input string figure, input int first_batch, input int batches);
    longint cycles;
    longint rows;
    int first_row;
    int length;
    cycles = 0;
    rows = 0;
    for (int batch = first_batch; batch < first_batch + batches; batch++) begin
      first_row = batch_first_row[batch];
      length = batch_rows(batch);
      cycles += tx_row_cycle[(first_row + length - 64) % 16384] - tx_row_cycle[(first_row + 64) % 16384];
      rows += length - 128;
    end
    if (cycles <= 0) begin
      fail($sformatf("%s: no steady window", figure));
      return;
    end
    $display("FIGURE %s %0d", figure, rows * 1000 / cycles);
    if (rows * 1000 / cycles < 443) begin
      fail($sformatf("%s is %0d rows per 1,000 link cycles, below 443", figure, rows * 1000 / cycles));
    end
  endtask

  int batch_first_row [0:15];

  task automatic run_batch(input int buffer, input int batch);
    batch_first_row[batch] = tx_rows;
    start_batch(buffer, batch);
  endtask

  task automatic set_link_period(input real period);
    lnk_period = period;
    drive_lnk = 0.2 * period;
  endtask

  // The start batch that the fabric model sent right after a batch-complete status.
  task automatic note_chained_start();
    realtime limit;
    limit = now_ns() + 2000.0;
    while (chain_started.size() == 0 && now_ns() < limit) @(posedge clk_fab);
    if (chain_started.size() == 0) begin
      fail("chained start batch was never sent");
      return;
    end
    batch_first_row[chain_started[0]] = tx_rows;
    note_batch_start(chain_started.pop_front());
  endtask

  // Six batches of 512 entries from list and batch `first` on, in a new epoch. Each next list is
  // loaded while a batch runs, and each start batch follows the last beat of the previous
  // batch-complete status in the next fabric cycle. The rate counts every row from the first
  // flit to the last, boundaries included, with clk_lnk at 1.0 GHz.
  task automatic run_back_to_back(input int first, input string figure);
    int first_rows;
    int rows;
    int expected_rows;
    longint cycles;
    real saved_period;
    saved_period = lnk_period;
    set_link_period(core_period);
    new_epoch();
    repeat (2100) @(posedge clk_core);
    load_list(first, 0);
    wait_config_taken();
    tx_first_sop_time = -1.0;
    tx_longest_gap = 0;
    chain_waits = 0;
    chain_late = 0;
    first_rows = tx_rows;
    expected_rows = 0;
    run_batch(0, first);
    load_list(first + 1, 1);
    /* verilator unroll_disable */
    for (int step = 1; step < 6; step++) begin
      chain_buffer.push_back(step % 2);
      chain_batch.push_back(first + step);
      wait_batch_complete((step - 1) % 2);
      note_chained_start();
      if (step < 5) load_list(first + step + 1, (step + 1) % 2);
    end
    wait_batch_complete(1);
    wait_tx_idle();
    /* verilator unroll_disable */
    for (int batch = first; batch < first + 6; batch++) expected_rows += batch_rows(batch);
    rows = tx_rows - first_rows;
    cycles = tx_last_flit_cycle - tx_first_sop_cycle + 1;
    $display("INFO back-to-back batches: %0d rows in %0d link cycles, longest idle gap %0d link cycles, chained starts waited %0d fabric cycles, %0d behind a list",
             rows, cycles, tx_longest_gap, chain_waits, chain_late);
    if (rows != expected_rows) fail($sformatf("back-to-back batches sent %0d rows, expected %0d", rows, expected_rows));
    $display("FIGURE %s %0d", figure, longint'(rows) * 1000 / cycles);
    if (longint'(rows) * 1000 / cycles < 443) begin
      fail($sformatf("%s is %0d rows per 1,000 link cycles over six back-to-back batches, below 443: the send rate must hold across batch boundaries",
                     figure, longint'(rows) * 1000 / cycles));
    end
    set_link_period(saved_period);
  endtask

  task automatic test_workload();
    read_lists("workload");
    read_stream("workload");
    read_map();
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    new_epoch();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();
    queue_stream(0, rx_packet_count, 40);
    agg_percent = 50;
    agg_mode = AGG_RANDOM;
    run_batch(0, 0);
    wait_batch_complete(0);
    run_batch(1, 1);
    load_list(2, 0);
    wait_batch_complete(1);
    run_batch(0, 2);
    load_list(3, 1);
    wait_batch_complete(0);
    run_batch(1, 3);
    wait_batch_complete(1);
    wait_tx_idle();
    wait_rx_idle();
    check_sends("workload");
    report_rate("tx_batch_rows_per_kcycle", 0, 4);
    $display("INFO most reads outstanding %0d", max_outstanding);
    repeat (LANDED_CYCLES) @(posedge clk_core);
    agg_mode = AGG_IDLE;
    scan_halo(0, HALF_ROWS);

    // Sign-off's power window ends here, so that its activity stays that of release 1.0's workload.
    $display("FIGURE power_window_end_ns %0d", longint'(now_ns()));

    // the same rate across batch boundaries, one peer per node over all eight
    run_back_to_back(4, "tx_rows_per_kcycle");
    check_sends("workload, back-to-back batches");
    final_status_check(1'b1);
  endtask

  task automatic test_single_peer();
    read_lists("single_peer");
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b0);
    new_epoch();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();
    run_batch(0, 0);
    wait_batch_complete(0);
    run_batch(1, 1);
    wait_batch_complete(1);
    wait_tx_idle();
    check_sends("single peer");
    report_rate("tx_single_peer_batch_rows_per_kcycle", 0, 2);
    run_back_to_back(2, "tx_single_peer_rows_per_kcycle");
    check_sends("single peer, back-to-back batches");
    final_status_check(1'b0);
  endtask

  task automatic test_dedup();
    read_lists("dedup");
    power_on();
    configure(DEDUP_NODE_BASE, 1'b0);
    new_epoch();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();
    run_batch(0, 0);
    wait_batch_complete(0);
    run_batch(1, 1);
    wait_batch_complete(1);
    load_list(2, 0);
    wait_config_taken();
    run_batch(0, 2);
    wait_batch_complete(0);
    wait_tx_idle();
    check_sends("dedup, one epoch");
    new_epoch(1'b0);
    run_batch(1, 3);
    wait_batch_complete(1);
    wait_tx_idle();
    check_sends("dedup, new epoch");
    final_status_check(1'b0);
  endtask

  task automatic inject_stale(input int tag);
    fabric_return_t read;
    read.tag = 7'(tag);
    read.address = 32'h5A5A_0000 + 32'(tag);
    read.due_ps = now_ps();
    read.late = 1'b0;
    read.injected = 1'b1;
    pending_returns.push_back(read);
  endtask

  task automatic test_tracker();
    read_lists("tracker");
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b0);
    new_epoch();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();

    // tracker full behind a slow fabric
    fab_latency_ns = 700;
    run_batch(0, 0);
    repeat (1500) @(posedge clk_core);
    // The tags of a full tracker are its entries 0 to GATHER_ENTRIES - 1.
    tracker_size = max_outstanding;
    $display("INFO tracker holds %0d reads", tracker_size);
    if (tracker_size < 32 || tracker_size > MAX_GATHER_ENTRIES || highest_tag != tracker_size - 1) begin
      fail($sformatf("tracker held %0d reads behind a slow fabric with tags up to %0d", tracker_size, highest_tag));
    end
    for (int tag = MAX_GATHER_ENTRIES; tag < 128; tag += 9) inject_stale(tag);
    wait_batch_complete(0, 60000.0);

    // out-of-order returns, stale tags while idle
    wait_tx_idle();
    /* verilator unroll_disable */
    for (int tag = 0; tag < tracker_size; tag += 7) inject_stale(tag);
    repeat (100) @(posedge clk_core);
    // This return order ends the batch with its last row still waiting to join its peers' packets.
    fab_latency_ns = 96;
    fab_extra_ns = 900;
    latency_salt = 32'h2;
    run_batch(1, 1);
    wait_batch_complete(1, 60000.0);
    wait_tx_idle();
    check_sends("tracker");

    // returns on the tag of a read that the fabric has not taken yet
    fab_extra_ns = 0;
    write_register(REG_ROW_BASE, 32'h0);
    load_list(2, 0);
    wait_config_taken();
    /* verilator unroll_disable */
    for (int placement = 0; placement < 3; placement++) stray_return(placement, 2 + placement);
    final_status_check(1'b0);
  endtask

  // The first read of a batch waits at fab_out with fab_out_ready low. Placement 0 returns its tag
  // at fab_in while it waits, placement 1 at the edge where the fabric takes it; both returns are
  // stale. Placement 2 sends no stray, and the fabric returns the read at the next clk_fab edge.
  task automatic stray_return(input int placement, input int batch);
    logic [319:0] earlier;
    logic [319:0] later;
    logic [6:0] tag;
    realtime limit;
    int reads;
    int stale;
    int returns;
    string where;
    where = placement == 0 ? "stray return while the read waits" :
            placement == 1 ? "stray return at the take of the read" : "return at the edge after the take";
    // 2,100 idle core cycles from the new epoch, which waits 300 of them itself
    new_epoch();
    repeat (1800) @(posedge clk_core);
    request_status(earlier);

    // first read waits at fab_out
    fab_out_hold_low = 1'b1;
    run_batch(0, batch);
    limit = now_ns() + 4000.0;
    while (!(fab_out_valid && !fab_out_type) && now_ns() < limit) @(posedge clk_fab);
    if (!(fab_out_valid && !fab_out_type)) begin
      fail($sformatf("%s: no read request waited at fab_out", where));
      fab_out_hold_low = 1'b0;
      return;
    end
    tag = fab_out_tag;
    $display("INFO %s, tag %0d, row address %08h", where, tag, fab_out_data[31:0]);
    reads = reads_taken;
    stale = stale_expected;
    returns = returns_taken;

    case (placement)
      0: begin
        inject_stale(int'(tag));
        limit = now_ns() + 200.0;
        while (stale_expected == stale && now_ns() < limit) @(posedge clk_fab);
        if (stale_expected == stale) fail($sformatf("%s: the return was never taken at fab_in", where));
        repeat (2) @(posedge clk_fab);
        if (reads_taken != reads) fail($sformatf("%s: the read was taken with fab_out_ready low", where));
        fab_out_hold_low = 1'b0;
      end
      1: begin
        // Both are driven after the model's own drive step, so that one edge takes them together.
        @(posedge clk_fab);
        #(drive_fab + 0.1);
        inject_stale(int'(tag));
        present_return(pending_returns.size() - 1);
        fab_out_hold_low = 1'b0;
        fab_out_ready = 1'b1;
        @(posedge clk_fab);
        #(0.05);
        if (reads_taken != reads + 1 || stale_expected != stale + 1) begin
          fail($sformatf("%s: the return and the read were not taken at one clk_fab edge", where));
        end
      end
      default: begin
        fab_out_hold_low = 1'b0;
        limit = now_ns() + 200.0;
        while (reads_taken == reads && now_ns() < limit) begin
          @(posedge clk_fab);
          #(0.05);
        end

        // due at once, so the model offers it at the next edge
        for (int index = 0; index < pending_returns.size(); index++) begin
          if (pending_returns[index].tag == tag && !pending_returns[index].late) pending_returns[index].due_ps = now_ps();
        end
        @(posedge clk_fab);
        #(0.05);
        if (returns_taken != returns + 1) fail($sformatf("%s: the return was not taken at the clk_fab edge after the read", where));
      end
    endcase

    wait_batch_complete(0, 20000.0);
    wait_tx_idle();
    check_sends($sformatf("tracker, %s", where));
    request_status(later);
    check_field($sformatf("STALE_RETURNS added by the %s", where), longint'(16'(later[239:224] - earlier[239:224])),
                placement < 2 ? 1 : 0, placement < 2 ? 1 : 0);
  endtask

  task automatic test_flush();
    int first_flit;
    int flits;
    int idle;
    read_lists("flush");
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b0);
    new_epoch();
    /* verilator unroll_disable */
    for (int batch = 0; batch < 4; batch++) begin
      load_list(batch, batch % 2);
      wait_config_taken();
      run_batch(batch % 2, batch);
      wait_batch_complete(batch % 2);
    end

    // the last returns of a batch wait for pack slots behind a stopped link
    load_list(4, 0);
    wait_config_taken();
    tx_ready_mode = 2;
    returns_stalled = 0;
    run_batch(0, 4);
    for (int cycle = 0; cycle < 20000 && returns_stalled < 20; cycle++) @(posedge clk_fab);
    if (returns_stalled < 20) fail("returns never waited for pack slots");
    tx_ready_mode = 1;
    tx_ready_percent = 10;
    wait_batch_complete(0);
    tx_ready_mode = 0;
    wait_tx_idle();

    // Three rows for each peer wait for the batch end, and then their packets leave back to back.
    load_list(5, 1);
    wait_config_taken();
    first_flit = tx_flits;
    tx_first_sop_time = -1.0;
    run_batch(1, 5);
    wait_batch_complete(1);
    wait_tx_idle();
    flits = tx_flits - first_flit;
    idle = int'(tx_last_flit_cycle - tx_first_sop_cycle) + 1 - flits;
    $display("INFO batch end of 3-row packets: %0d flits, %0d idle link cycles", flits, idle);
    if (flits != 8 * 7) fail($sformatf("batch end of 3-row packets sent %0d flits, expected 56", flits));
    if (lnk_period >= core_period && idle > FLUSH_IDLE_CYCLES) begin
      fail($sformatf("packets of 3 rows at a batch end left %0d idle link cycles between them", idle));
    end
    check_sends("flush");
    batch_end_one_packet(6);
    final_status_check(1'b0);
  endtask

  // Three entries whose returns arrive in consecutive fabric cycles while the link is stopped;
  // the link opens 6 ns after the last return, as the claims of the last row are landing.
  // Each peer's rows of the batch end must leave as one short packet. The three returns share
  // one due time, because the batch-complete status may pass the last read request at fab_out.
  task automatic batch_end_one_packet(input int batch);
    int packets_before [0:7];
    int first_return;
    longint return_cycles [0:2];
    int seen;
    int got;
    realtime limit;
    load_list(batch, 0);
    wait_config_taken();
    /* verilator unroll_disable */
    for (int peer = 0; peer < 8; peer++) packets_before[peer] = tx_peer_packets[peer];
    first_return = returns_taken;
    tx_ready_mode = 2;
    return_floor_ps = now_ps() + 64'(500000);
    run_batch(0, batch);
    limit = now_ns() + 5000.0;
    seen = 0;
    while (seen < 3 && now_ns() < limit) begin
      @(posedge clk_fab);
      #(0.5);
      while (seen < returns_taken - first_return && seen < 3) begin
        return_cycles[seen] = fab_cycle;
        seen++;
      end
    end
    if (returns_taken < first_return + 3) fail("batch-end returns never arrived");
    return_floor_ps = '0;
    #(6.0);
    tx_ready_mode = 0;
    $display("INFO batch-end returns in fabric cycles %0d, %0d, %0d", return_cycles[0], return_cycles[1], return_cycles[2]);
    if (return_cycles[2] - return_cycles[0] != 2) fail("batch-end returns were not taken in consecutive fabric cycles");
    wait_batch_complete(0);
    wait_tx_idle();
    /* verilator unroll_disable */
    for (int peer = 0; peer < 8; peer++) begin
      got = tx_peer_packets[peer] - packets_before[peer];
      if (got != int'(packet_words[8 * batch + peer])) begin
        fail($sformatf("peer %0d got %0d packets for its rows of one batch end, expected %0d: the remaining rows of a batch leave as one short packet",
                       peer, got, packet_words[8 * batch + peer]));
      end
    end
    check_sends("flush, batch end with claims landing");
  endtask

  task automatic test_config();
    logic [319:0] status;
    read_lists("config");
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b0);
    new_epoch();

    // send-list packets at the minimum spacing
    list_start_times.delete();
    load_list(0, 0);
    wait_config_taken();
    /* verilator unroll_disable */
    for (int index = 1; index < list_start_times.size(); index++) begin
      if (list_start_times[index] - list_start_times[index - 1] > 32.5 * core_period) begin
        fail("bench did not load the send list at the minimum spacing");
      end
    end

    // malformed configuration packets
    push_beat(1'b1, 1'b1, 512'(command(8'h00, 8'h00, 16'h0, 32'h0)));
    push_beat(1'b1, 1'b1, 512'(command(8'h07, 8'h00, 16'h0, 32'h0)));
    push_beat(1'b1, 1'b0, 512'(command(OP_WRITE_REG, REG_CONTROL, 16'h0, 32'h1)));
    push_beat(1'b0, 1'b1, '0);
    push_beat(1'b1, 1'b0, 512'(command(OP_START, 8'h01, 16'h0, 32'h0)));
    push_beat(1'b0, 1'b1, '0);
    push_beat(1'b1, 1'b1, 512'(command(OP_SEND_LIST, 8'h01, 16'h0, 32'h0)));
    push_beat(1'b0, 1'b1, 512'(command(OP_WRITE_REG, REG_CONTROL, 16'h0, 32'h1)));
    push_beat(1'b1, 1'b1, 512'(command(OP_WRITE_REG, 8'h04, 16'h0, 32'h7)));
    config_errors_expected += 7;
    request_status(status);
    check_field("CFG_ERRORS after malformed packets", longint'(status[223:208]), 7, 7);
    if (status[20]) fail("malformed packets set RX_ENABLE");
    if (status[16]) fail("malformed start batch left the walker busy");

    // configuration under pack-slot backpressure
    tx_ready_mode = 2;
    run_batch(0, 0);
    for (int cycle = 0; cycle < 20000 && returns_stalled < 20; cycle++) @(posedge clk_fab);
    load_list(1, 0);
    load_list(2, 1);
    send_command(OP_START, 8'h01);
    send_command(OP_NEW_EPOCH);
    write_register(REG_CONTROL, 32'h1);
    send_command(OP_STATUS);
    repeat (2500) @(posedge clk_core);
    tx_ready_mode = 0;
    $display("INFO configuration waited %0d fabric cycles behind returns", config_stalled);
    if (config_stalled == 0) fail("fab_in_ready never fell under pack-slot backpressure");
    expect_refusal(OP_SEND_LIST, 1);
    expect_refusal(OP_START, 1);
    expect_refusal(OP_NEW_EPOCH, 1);
    wait_status(REASON_REQUEST, 0, status);
    if (!status[20]) fail("RX_ENABLE written behind returns is not set");
    wait_batch_complete(0);
    wait_tx_idle();
    check_sends("config, first batch");

    // malformed commands that would clear the sent bits or send a status
    push_beat(1'b1, 1'b0, 512'(command(OP_NEW_EPOCH, 8'h00, 16'h0, 32'h0)));
    push_beat(1'b0, 1'b1, '0);
    push_beat(1'b1, 1'b0, 512'(command(OP_STATUS, 8'h00, 16'h0, 32'h0)));
    push_beat(1'b0, 1'b1, '0);
    push_beat(1'b1, 1'b1, 512'(command(OP_MAPPING, 8'h00, 16'h0, 32'h0)), 1'b1);
    config_errors_expected += 3;
    wait_config_taken();
    repeat (300) @(posedge clk_core);

    // the refused new epoch left the sent bits alone
    run_batch(1, 1);
    wait_batch_complete(1);
    wait_tx_idle();
    check_sends("config, same epoch");

    // new epoch followed at once by a start batch
    new_epoch(1'b0);
    run_batch(0, 2);
    wait_batch_complete(0);
    wait_tx_idle();
    check_sends("config, new epoch");
    final_status_check(1'b0);
  endtask

  function automatic int stream_segment(input int index);
    return int'(rx_lines[index][343:336]);
  endfunction

  task automatic queue_segment(input int segment, input int gap);
    /* verilator unroll_disable */
    for (int index = 0; index < rx_packet_count; index++) begin
      if (stream_segment(index) == segment) queue_packet(index, gap);
    end
  endtask

  // A header cut at once by a one-row packet, then one read of that row at its deadline and
  // no other aggregation read. The pairs are spaced unevenly, so the read meets the deadline
  // at several phases of clk_lnk.
  task automatic read_after_cut();
    int checks;
    int errors_before;
    int pair;
    checks = strict_checks;
    errors_before = errors;
    strict_note = ", in a one-row packet right after a packet cut by a new header";
    stream_checks = 1'b1;
    agg_mode = AGG_CHECK;
    pair = 0;
    /* verilator unroll_disable */
    for (int index = 0; index + 1 < rx_packet_count; index++) begin
      if (stream_segment(index) == 6 && rx_lines[index][333:326] == 8'd1) begin
        queue_packet(index, 20 + 13 * pair);
        queue_packet(index + 1, 0);
        wait_rx_idle();
        while (check_queue_half.size() != 0) @(posedge clk_core);
        repeat (8) @(posedge clk_core);
        pair++;
      end
    end
    stream_checks = 1'b0;
    agg_mode = AGG_IDLE;
    strict_note = "";
    $display("INFO %0d rows read at the deadline after a cut packet, %0d of them with the new data", pair, strict_checks - checks);
    if (pair == 0) fail("receive stream has no cut-header segment");
    if (strict_checks - checks + errors - errors_before < pair) fail("a row after a cut packet was not read at its deadline");
    strict_checks = checks;
  endtask

  task automatic test_receive();
    logic [319:0] status;
    longint first_cycle;
    int first_flits;
    int rows_low;
    int rows_high;
    int packets;
    int held_first;
    realtime limit;
    read_stream("receive");
    read_map();
    /* verilator unroll_disable */
    for (int row = 0; row < 512; row++) halo_words[row] = '0;
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) count_words[index] = '0;
    $readmemh("tests/cases/receive_halo.hex", halo_words);
    $readmemh("tests/cases/receive_counts.hex", count_words);
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    wait_config_taken();
    repeat (40) @(posedge clk_core);
    read_after_cut();

    // bank 3 rows and special sets at a slow pace
    queue_segment(0, 12);
    wait_rx_idle();
    repeat (LANDED_CYCLES) @(posedge clk_core);

    // link rate under aggregation reads every cycle
    stream_checks = 1'b1;
    agg_mode = AGG_STREAM;
    first_cycle = lnk_cycle;
    first_flits = rx_flits_taken;
    queue_segment(1, 0);
    wait_rx_idle();
    $display("FIGURE rx_flits_per_kcycle %0d", longint'(rx_flits_taken - first_flits) * 1000 / (lnk_cycle - first_cycle));
    repeat (40) @(posedge clk_core);
    stream_checks = 1'b0;
    while (check_queue_half.size() != 0) @(posedge clk_core);
    $display("INFO %0d half-rows read back at the receive latency bound", strict_checks);
    if (strict_checks < 40) fail($sformatf("only %0d half-rows checked at the receive latency bound", strict_checks));

    // reads hold one bank while its rows arrive, so its writes back up
    for (int bank = 0; bank < 3; bank++) begin
      agg_bank = bank;
      agg_mode = AGG_BANK;
      stalled_flits = 0;
      queue_segment(1, 0);
      repeat (300) @(posedge clk_core);
      agg_mode = AGG_IDLE;
      wait_rx_idle();
      $display("INFO bank %0d held by reads: link receive stalled %0d cycles", bank, stalled_flits);
    end

    // A row that is dropped waits for no bank. Two rows for the bank that the reads hold fill
    // its three places, and one cycle without a read lets the fourth half in, so the queue is
    // full with nothing of that bank left behind it. The misses and the rows for the other
    // banks that follow must then pass while the reads go on.
    held_first = 0;
    while (held_first < rx_packet_count && stream_segment(held_first) != 5) held_first++;
    if (held_first + 32 > rx_packet_count) fail("receive stream has no held-bank segment");
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      repeat (100) @(posedge clk_core);
      agg_bank = bank;
      agg_mode = AGG_BANK;
      queue_packet(held_first + 8 * bank, 0);
      wait_rx_idle();
      repeat (30) @(posedge clk_core);
      agg_pause = 1;
      repeat (10) @(posedge clk_core);
      queue_stream(held_first + 8 * bank + 1, 7, 0);
      limit = now_ns() + (7 * 15 + 60) * lnk_period;
      while ((rx_queue.size() != 0 || rx_source != 0) && now_ns() < limit) @(posedge clk_lnk);
      if (rx_queue.size() != 0 || rx_source != 0) begin
        fail($sformatf("misses and rows for other banks held up while reads keep the queue of bank %0d full", bank));
      end
      agg_mode = AGG_IDLE;
      wait_rx_idle();
    end

    repeat (LANDED_CYCLES) @(posedge clk_core);

    // The same mapping table is written again while short packets arrive, so that lookups
    // meet mapping writes. No way changes, so every row must still find its halo row.
    load_map();
    load_map();
    queue_segment(4, 10);
    wait_config_taken();
    wait_rx_idle();
    repeat (LANDED_CYCLES) @(posedge clk_core);

    // misses and malformed packets
    agg_mode = AGG_RANDOM;
    agg_percent = 30;
    queue_segment(2, 4);
    wait_rx_idle();
    repeat (100) @(posedge clk_core);

    // RX_ENABLE clear
    write_register(REG_CONTROL, 32'h0);
    wait_config_taken();
    repeat (40) @(posedge clk_core);
    queue_segment(3, 2);
    wait_rx_idle();
    agg_mode = AGG_IDLE;
    repeat (LANDED_CYCLES) @(posedge clk_core);

    // halo contents against the model
    /* verilator unroll_disable */
    for (int row = 0; row < 512; row++) begin
      /* verilator unroll_disable */
      for (int half = 2 * row; half < 2 * row + 2; half++) begin
        if (halo_words[row][35:32] == 4'h1) begin
          if (!(half_state[half] == HALF_KNOWN && half_id[half] == halo_words[row][31:0])
              && !(half_state[half] == HALF_PENDING && half_new_id[half] == halo_words[row][31:0])) begin
            fail($sformatf("bench and model disagree on halo row %0d", row));
          end
          half_state[half] = HALF_KNOWN;
          half_id[half] = halo_words[row][31:0];
        end else begin
          half_state[half] = HALF_UNKNOWN;
        end
      end
    end
    scan_halo(0, HALF_ROWS);

    request_status(status);
    // the model counts segment 1 once, and the bank-held pass repeated it three times
    rows_low = int'(count_words[0]);
    rows_high = int'(count_words[1]);
    packets = int'(count_words[2]);
    for (int index = 0; index < rx_packet_count; index++) begin
      if (stream_segment(index) == 1) begin
        packets += 3;
        for (int row = 0; row < 7; row++) begin
          rows_low += 3 * int'(rx_lines[index][256 + 10 * row + 9]);
          rows_high += 3 * int'(rx_lines[index][256 + 10 * row + 9]);
        end
      end
    end
    check_field("ROWS_RECEIVED", longint'(status[159:128]), rows_low, rows_high);
    check_field("PACKETS_RECEIVED", longint'(status[191:160]), packets, packets);
    check_field("MAP_MISSES", longint'(status[255:240]), count_words[3], count_words[3]);
    check_field("RX_ERRORS", longint'(status[271:256]), count_words[4], count_words[4]);
    check_field("RX_DROPPED", longint'(status[287:272]), count_words[5], count_words[5]);
    check_rx_counters(status);
    final_status_check(1'b0);
  endtask

  task automatic vary_link_ready(input int rounds);
    /* verilator unroll_disable */
    for (int round = 0; round < rounds; round++) begin
      case ($urandom_range(4))
        0: tx_ready_mode = 2;
        1: begin
          tx_ready_mode = 1;
          tx_ready_percent = 20;
        end
        2: begin
          tx_ready_mode = 1;
          tx_ready_percent = 60;
        end
        3: begin
          tx_ready_mode = 1;
          tx_ready_percent = 90;
        end
        default: tx_ready_mode = 0;
      endcase
      fab_out_ready_percent = 40 + $urandom_range(60);
      fab_in_gap_percent = $urandom_range(50);
      rx_gap_percent = $urandom_range(60);
      repeat (100 + $urandom_range(300)) @(posedge clk_core);
    end
    tx_ready_mode = 0;
    fab_out_ready_percent = 100;
    fab_in_gap_percent = 0;
    rx_gap_percent = 0;
  endtask

  task automatic test_backpressure();
    read_lists("backpressure");
    read_stream("backpressure");
    read_map();
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    new_epoch();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();
    fab_extra_ns = 300;
    agg_mode = AGG_RANDOM;
    agg_percent = 60;
    queue_stream(0, rx_packet_count, 3);
    run_batch(0, 0);
    vary_link_ready(12);
    wait_batch_complete(0, 60000.0);
    run_batch(1, 1);
    vary_link_ready(8);
    wait_batch_complete(1, 60000.0);
    wait_tx_idle();
    wait_rx_idle();
    check_sends("backpressure");
    agg_mode = AGG_IDLE;
    repeat (LANDED_CYCLES) @(posedge clk_core);
    scan_halo(0, HALF_ROWS);
    final_status_check(1'b1);
  endtask

  // A send-list packet whose data, decoded as a command, would write a register.
  task automatic push_cut_packet(input logic [7:0] register, input logic [31:0] value);
    logic [511:0] data;
    data = '0;
    data[63:0] = command(OP_WRITE_REG, register, 16'h0, value);
    push_beat(1'b1, 1'b0, 512'(command(OP_SEND_LIST, 8'h01, 16'h0, 32'h0)), 1'b1);
    push_beat(1'b0, 1'b0, data, 1'b0, 1'b1);
    push_beat(1'b0, 1'b0, data, 1'b0, 1'b0, 60);
    push_beat(1'b0, 1'b0, data);
    push_beat(1'b0, 1'b1, data);
  endtask

  task automatic wait_mid_packets(input real timeout_ns = 20000.0);
    realtime limit;
    limit = now_ns() + timeout_ns;
    while (!(tx_in_packet && tx_flit_index >= 3 && rx_source == 1 && !rx_current.sop)) begin
      if (now_ns() > limit) begin
        fail("traffic never stood mid-packet on both link directions");
        return;
      end
      @(posedge clk_lnk);
    end
  endtask

  task automatic check_broken(input string where);
    logic [319:0] status;
    request_status(status);
    if (!status[17]) fail($sformatf("%s: epoch not marked broken", where));
    send_command(OP_START, 8'h00);
    expect_refusal(OP_START, 0);
  endtask

  task automatic replay(input int buffer, input int batch, input string where);
    new_epoch();
    run_batch(buffer, batch);
    wait_batch_complete(buffer, 60000.0);
    wait_tx_idle();
    check_epoch_complete(where);
  endtask

  task automatic begin_reset_run(input string name);
    read_lists(name);
    read_stream("reset");
    read_map();
    power_on();
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    new_epoch();
    load_list(0, 0);
    wait_config_taken();
    exact_epoch = 1'b0;
    rows_sent_exact = 1'b0;
    agg_mode = AGG_RANDOM;
    agg_percent = 60;
    queue_stream(0, 40, 2);
    run_batch(0, 0);
    while (tx_rows < 60) @(posedge clk_lnk);
  endtask

  task automatic end_reset_run(input int rows_extra);
    logic [319:0] status;
    queue_stream(40, 40, 2);
    wait_rx_idle();
    agg_mode = AGG_IDLE;
    repeat (LANDED_CYCLES) @(posedge clk_core);
    scan_halo(0, HALF_ROWS);
    request_status(status);
    check_rx_counters(status, rows_extra);
    final_status_check(1'b0);
  endtask

  // The link partner here keeps taking flits after rst_lnk_n has fallen, as a controller whose
  // own reset comes later would, so ready is raised just after the ready driver's update.
  task automatic take_after_pin(input real lead_ns, input int late_flits, input int node, input int peer,
                                inout int flushed);
    logic [319:0] status;
    logic [511:0] entries;
    realtime limit;
    realtime take_time;
    realtime fall_time;
    real lead;
    int first_flit;
    bit offered;

    // one row for one peer, held in the transmit FIFO
    new_epoch();
    tx_ready_mode = 2;
    entries = '0;
    entries[31:0] = {10'd0, 1'b1, 8'(1 << peer), 13'(node)};
    push_beat(1'b1, 1'b0, 512'(command(OP_SEND_LIST, 8'h01, 16'h0, 32'h0)), 1'b1);
    push_beat(1'b0, 1'b1, entries, 1'b0, 1'b1);
    send_command(OP_START, 8'h01);
    wait_status(REASON_COMPLETE, 0, status);
    limit = now_ns() + 2000.0;
    while (!lnk_tx_valid && now_ns() < limit) @(posedge clk_lnk);
    if (!lnk_tx_valid) begin
      fail("one-row packet never offered at lnk_tx");
      tx_ready_mode = 0;
      return;
    end

    // early flits taken with the pin high
    first_flit = tx_flits;
    limit = now_ns() + 200.0;
    while (tx_flits - first_flit < 3 - late_flits && now_ns() < limit) begin
      @(posedge clk_lnk);
      #(drive_lnk + 0.1);
      if (tx_flits - first_flit < 3 - late_flits) lnk_tx_ready = 1'b1;
    end
    repeat (12) @(posedge clk_lnk);

    // last flits taken after the pin falls
    @(posedge clk_lnk);
    take_time = now_ns() + 4 * lnk_period;
    fall_time = take_time - lead_ns;
    offered = 1'b1;
    fork
      begin
        #(fall_time - now_ns());
        assert_reset(LNK);
      end
      begin
        repeat (4 - late_flits) @(posedge clk_lnk);
        repeat (late_flits) begin
          #(drive_lnk + 0.1);
          offered &= lnk_tx_valid;
          lnk_tx_ready = 1'b1;
          @(posedge clk_lnk);
        end
      end
    join
    lead = now_ns() - reset_assert_time[LNK];
    if (!offered || tx_flits - first_flit != 3 - late_flits) begin
      fail($sformatf("lnk_tx did not offer its last %0d flit(s) for the take %0.3f ns after rst_lnk_n fell", late_flits, lead));
    end
    #(fall_time + 20.0 - now_ns());
    release_reset(LNK);
    tx_ready_mode = 0;
    repeat (50) @(posedge clk_core);

    // the flush lost those flits
    request_status(status);
    $display("INFO %0d flit(s) taken, the last %0.3f ns after rst_lnk_n fell: TX_FLUSHED %0d, epoch broken %0d",
             late_flits, lead, status[303:288], status[17]);
    check_field($sformatf("TX_FLUSHED after %0d flit(s) taken, the last %0.3f ns after rst_lnk_n fell", late_flits, lead),
                longint'(status[303:288]), flushed + 1, flushed + 1);
    if (!status[17]) begin
      fail($sformatf("epoch not marked broken after %0d flit(s) taken, the last %0.3f ns after rst_lnk_n fell", late_flits, lead));
    end
    flushed = int'(status[303:288]);
  endtask

  task automatic test_reset_lnk();
    logic [319:0] status;
    bit flits_waiting;
    int flushed;
    real late_leads [0:5];                           // ns from the pin's fall to the last take
    late_leads = '{0.1, 0.7, 1.3, 1.9, 2.4, 2.9};
    begin_reset_run("reset_lnk");

    // transmit FIFO full, then the link reset cuts both directions mid-packet
    tx_ready_mode = 2;
    repeat (300) @(posedge clk_core);
    tx_ready_mode = 0;
    queue_stream(40, 10, 0);
    wait_mid_packets();
    flits_waiting = lnk_tx_valid;
    pulse_resets(3'b100, 20.0);
    fork
      check_ready_after(1);
    join_none
    wait_batch_complete(0, 60000.0);
    wait_tx_idle();
    request_status(status);
    $display("INFO link reset with flits waiting %0d, TX_FLUSHED %0d, rows seen %0d, ROWS_SENT %0d",
             flits_waiting, status[303:288], tx_rows_since_reset, status[95:64]);
    check_field("TX_FLUSHED", longint'(status[303:288]), flits_waiting ? 1 : 0, 1);
    check_field("FAB_DROPPED", longint'(status[319:304]), 0, 0);
    check_field("ROWS_SENT", longint'(status[95:64]), tx_rows_since_reset, tx_rows_since_reset + 64);
    check_broken("link reset");
    replay(0, 1, "link reset replay");
    end_reset_run(0);

    // flits taken between the pin and its synchronizer
    request_status(status);
    flushed = int'(status[303:288]);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      take_after_pin(late_leads[trial], trial % 3 == 2 ? 2 : 1, 200 + 37 * trial, trial, flushed);
    end
    check_no_stray_status();
  endtask

  task automatic test_reset_fab();
    logic [319:0] status;
    realtime ended;
    int dropped;
    begin_reset_run("reset_fab");
    fab_extra_ns = 700;
    write_register(REG_CONTROL, 32'h1);
    push_cut_packet(REG_NODE_BASE, 32'h0);
    while (config_taken < config_pushed - 3) @(posedge clk_fab);
    pulse_resets(3'b010, 20.0);
    dropped = dropped_at_reset;
    ended = now_ns();
    fork
      check_ready_after(0);
    join_none

    // fab_in_ready stays high through the drain time
    while (now_ns() < ended + (DRAIN_CYCLES - 8) * core_period) begin
      @(posedge clk_fab);
      if (now_ns() > ended + 17 * core_period && !fab_in_ready) begin
        fail("fab_in_ready low during the drain time after a fabric reset");
        break;
      end
    end
    wait_batch_complete(0, 80000.0);
    wait_tx_idle();
    request_status(status);
    $display("INFO fabric reset dropped %0d reads (%0d uncertain), FAB_DROPPED %0d, late returns %0d, STALE_RETURNS %0d",
             dropped, dropped_slack, status[319:304], stale_expected, status[239:224]);
    check_field("FAB_DROPPED", longint'(status[319:304]), dropped - dropped_slack, dropped + 3);
    check_field("STALE_RETURNS", longint'(status[239:224]), stale_expected, stale_expected + stale_slack);
    if (stale_expected == 0) fail("no late return reached the engine after the fabric reset");
    check_broken("fabric reset");
    replay(0, 1, "fabric reset replay");

    // status packets cut by a fabric reset, idle block and clean epoch
    wait_rx_idle();
    /* verilator unroll_disable */
    for (int beats = 0; beats < 5; beats++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset < 4; offset++) cut_status(beats, 0.1 + 0.5 * offset, REASON_REQUEST);
    end

    // the batch-complete status of a one-row batch, the batch's only completion notice
    load_list(1, 1);
    wait_config_taken();
    /* verilator unroll_disable */
    for (int beats = 3; beats < 5; beats++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset < 4; offset++) begin
        new_epoch();
        cut_status(beats, 0.1 + 0.5 * offset, REASON_COMPLETE);
        wait_tx_idle();
      end
    end

    // last status beat taken after the pin fell, a requested packet and the completion of a three-row batch
    load_list(2, 1);
    wait_config_taken();
    new_epoch();
    /* verilator unroll_disable */
    for (int step = 0; step < 9; step++) take_status_in_reset(step == 8 ? 3.9 : 0.1 + 0.5 * step, REASON_REQUEST);
    /* verilator unroll_disable */
    for (int step = 0; step < 9; step++) begin
      new_epoch();
      take_status_in_reset(step == 8 ? 3.9 : 0.1 + 0.5 * step, REASON_COMPLETE);

      // reads held back by the drain would make the next new epoch a refusal
      while (now_ns() < drain_until + 100.0 * core_period) @(posedge clk_core);
      wait_tx_idle();
    end
    end_reset_run(0);
  endtask

  // A requested status packet, or the completion of the given batch from buffer 1, is sent, and
  // the fabric takes the given number of beats before it holds fab_out_ready low.
  task automatic hold_status_packet(input int beats, input int reason, input int batch, output bit waiting);
    realtime limit;
    status_stop_beats = beats;
    fab_out_hold_low = (beats == 0);
    if (reason == REASON_REQUEST) begin
      send_command(OP_STATUS);
    end else begin
      run_batch(1, batch);
    end
    limit = now_ns() + 8000.0;
    while (!(fab_out_hold_low && fab_out_valid && fab_out_type) && now_ns() < limit) @(posedge clk_fab);
    waiting = fab_out_hold_low && fab_out_valid && fab_out_type;
  endtask

  // The fabric takes `beats` beats of a status packet, requested or the completion of a batch
  // from buffer 1, and then holds fab_out_ready low. A fabric reset starts `offset` ns after a
  // clk_fab edge, and the port is ready again from its release. The packet must come again
  // whole, and fab_out_data must keep the beat that waited until fab_out_valid rises.
  task automatic cut_status(input int beats, input real offset, input int reason);
    realtime limit;
    bit sent;
    bit waiting;
    string kind;
    hold_status_packet(beats, reason, 2, waiting);
    if (!waiting) fail($sformatf("status packet never waited at fab_out after %0d beats", beats));
    if (reason == REASON_COMPLETE) $display("INFO batch-complete status waiting at fab_out after %0d beats, %0d reads outstanding", beats, outstanding_count);
    repeat (3) @(posedge clk_fab);
    #(offset);
    assert_reset(FAB);
    status_stop_beats = -1;
    fab_out_hold_low = 1'b0;
    #(MIN_RESET_NS);
    release_reset(FAB);
    fork
      check_ready_after(0);
    join_none
    sent = 1'b0;
    limit = now_ns() + 5000.0;
    while (!sent && now_ns() < limit) begin
      @(posedge clk_fab);
      /* verilator unroll_disable */
      for (int index = 0; index < status_queue.size(); index++) begin
        if (!sent && status_queue[index][15:0] == 16'(reason)) begin
          sent = 1'b1;
          status_queue.delete(index);
        end
      end
    end
    if (!sent) begin
      kind = reason == REASON_REQUEST ? "requested" : "batch-complete";
      fail($sformatf("%s status packet cut by a fabric reset %0.1f ns after a clk_fab edge, with %0d beats taken, was not sent again whole within 5,000 ns",
                     kind, offset, beats));
    end
    repeat (10) @(posedge clk_fab);
  endtask

  // The fabric takes beats 0 to 3 of a status packet, requested or the completion of batch 3 from
  // buffer 1, and beat 4 waits at fab_out. rst_fab_n falls `lead` ns before a clk_fab edge, and
  // fab_out_ready rises after the edge before, so the fabric takes beat 4 at that edge while
  // fab_out_valid is still high. That take is lost with the reset, and the packet must come again
  // whole.
  task automatic take_status_in_reset(input real lead, input int reason);
    logic [319:0] earlier;
    logic [319:0] status;
    realtime edge_time;
    realtime limit;
    int lost;
    bit sent;
    bit waiting;
    string kind;
    kind = reason == REASON_REQUEST ? "requested" : "batch-complete";
    request_status(earlier);

    // beat 4 waits at fab_out
    hold_status_packet(4, reason, 3, waiting);
    status_stop_beats = -1;
    if (!waiting) begin
      fail($sformatf("%s status packet never waited at fab_out with beat 4", kind));
      fab_out_hold_low = 1'b0;
      return;
    end

    // pin falls `lead` ns before the edge, and the fabric takes beat 4 at it
    repeat (2) @(posedge clk_fab);
    edge_time = now_ns() + 4.0 * core_period;
    lost = status_beats_lost;
    fork
      begin
        #(4.0 * core_period - lead);
        assert_reset(FAB);
      end
      begin
        #(2.0 * core_period + drive_fab + 0.1);
        fab_out_ready = 1'b1;
      end
    join
    #(edge_time + 0.1 - now_ns());
    fab_out_hold_low = 1'b0;
    $display("INFO %s status, rst_fab_n %0.1f ns before the edge, beats taken in reset %0d",
             kind, lead, status_beats_lost - lost);
    #(reset_assert_time[FAB] + MIN_RESET_NS - now_ns());
    release_reset(FAB);
    fab_out_ready = 1'b1;
    fork
      check_ready_after(0);
    join_none

    // the packet again, whole
    sent = 1'b0;
    limit = now_ns() + 5000.0 * core_period;
    while (!sent && now_ns() < limit) begin
      @(posedge clk_fab);
      /* verilator unroll_disable */
      for (int index = 0; index < status_queue.size(); index++) begin
        if (!sent && int'(status_queue[index][7:0]) == reason) begin
          status = status_queue[index];
          status_queue.delete(index);
          sent = 1'b1;
        end
      end
    end
    if (!sent) begin
      fail($sformatf("%s status packet whose last beat the fabric took after rst_fab_n fell %0.1f ns before the clk_fab edge was not sent again whole within 5,000 core cycles",
                     kind, lead));
      return;
    end
    check_field($sformatf("opcode of the %s status sent again", kind), longint'(status[15:8]), 0, 0);
    check_field($sformatf("batches completed in the %s status sent again", kind), longint'(status[63:32]),
                longint'(earlier[63:32]) + (reason == REASON_COMPLETE ? 1 : 0), longint'(earlier[63:32]) + (reason == REASON_COMPLETE ? 1 : 0));
    if (reason == REASON_COMPLETE && status[19] != 1'b1) fail("batch-complete status sent again names buffer 0");
    if (reason == REASON_COMPLETE && status[16]) fail("batch-complete status sent again with the walker busy");
  endtask

  task automatic test_reset_core();
    logic [319:0] status;
    begin_reset_run("reset_core");
    write_register(REG_CONTROL, 32'h1);
    push_cut_packet(REG_CONTROL, 32'h1);
    while (config_taken < config_pushed - 3) @(posedge clk_fab);
    queue_stream(40, 10, 0);
    wait_mid_packets();
    pulse_resets(3'b001, 24.0);
    fork
      check_ready_after(0);
      check_ready_after(1);
      check_ready_after(2);
    join_none
    repeat (300) @(posedge clk_core);
    request_status(status);
    if (status[20]) fail("configuration beats cut by the core reset were decoded");
    if (!status[17]) fail("epoch not marked broken after a core reset");
    check_field("CFG_ERRORS after core reset", longint'(status[223:208]), 0, 0);
    check_field("batches completed after core reset", longint'(status[63:32]), 0, 0);
    send_command(OP_START, 8'h00);
    expect_refusal(OP_START, 0);

    // software reloads what the reset lost
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    load_list(0, 0);
    wait_config_taken();
    repeat (40) @(posedge clk_core);
    replay(0, 1, "core reset replay");
    $display("INFO late returns after the core reset %0d", stale_expected);
    if (stale_expected == 0) fail("no late return reached the engine after the core reset");
    end_reset_run(0);
  endtask

  task automatic test_reset_all();
    logic [319:0] status;
    realtime command_time;
    realtime delay;
    realtime first_flit;
    int packet;
    begin_reset_run("reset_all");
    load_list(1, 1);
    wait_config_taken();

    // all resets together at minimum length from a random point
    repeat ($urandom_range(1500)) @(posedge clk_core);
    #(0.001 * $urandom_range(999));
    pulse_resets(3'b111, MIN_RESET_NS);
    fork
      check_ready_after(0);
      check_ready_after(1);
      check_ready_after(2);
    join_none
    repeat (100) @(posedge clk_core);
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    load_list(0, 0);
    load_list(1, 1);
    wait_config_taken();
    replay(0, 1, "replay after all resets");
    queue_stream(40, 10, 2);
    wait_rx_idle();

    // transmit crossing: measure, then sweep a link reset over it
    new_epoch();
    run_batch(1, 2);
    wait_config_taken();
    command_time = config_last_taken_time;
    tx_first_sop_time = -1.0;
    wait_batch_complete(1);
    wait_tx_idle();
    check_epoch_complete("transmit crossing reference");
    delay = tx_first_sop_time - command_time;

    // Without a reference the sweep has no place to start; a negative delay would stop the simulator.
    if (tx_first_sop_time < 0) begin
      fail("transmit crossing reference sent no flit");
      delay = 200.0;
    end
    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset++) begin
      new_epoch(1'b0);
      while (now_ns() < drain_until) @(posedge clk_core);
      run_batch(1, 2);
      wait_config_taken();
      #(config_last_taken_time + delay - 12.0 + offset - now_ns());
      pulse_resets(3'b100, MIN_RESET_NS);
      wait_batch_complete(1);
      wait_tx_idle();
    end

    // the same with a core reset, which lets a started packet finish
    /* verilator unroll_disable */
    for (int offset = 0; offset < 12; offset += 2) begin
      configure(DEFAULT_NODE_BASE, 1'b1);
      load_list(1, 1);
      wait_config_taken();
      new_epoch(1'b0);
      while (now_ns() < drain_until) @(posedge clk_core);
      run_batch(1, 2);
      wait_config_taken();
      #(config_last_taken_time + delay - 8.0 + offset - now_ns());
      pulse_resets(3'b001, MIN_RESET_NS);
      repeat (200) @(posedge clk_core);
      wait_tx_idle();
      status_queue.delete();
    end

    // receive crossing: a link reset, then a core reset, in each cycle of a packet's transfer
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    wait_config_taken();
    repeat (40) @(posedge clk_core);
    /* verilator unroll_disable */
    for (int offset = 0; offset < 24; offset++) begin
      packet = 50 + offset % 30;
      queue_packet(packet, 0);
      while (rx_source == 0) @(posedge clk_lnk);
      first_flit = now_ns();
      #(first_flit + 10.0 + offset - now_ns());
      pulse_resets(offset < 16 ? 3'b100 : 3'b001, MIN_RESET_NS);
      wait_rx_idle();
      if (offset >= 16) begin
        configure(DEFAULT_NODE_BASE, 1'b1);
        load_map();
        wait_config_taken();
        repeat (40) @(posedge clk_core);
      end
      queue_packet(packet, 0);
      wait_rx_idle();
    end
    status_queue.delete();
    load_list(1, 1);
    wait_config_taken();
    replay(1, 2, "replay after the sweeps");
    agg_mode = AGG_IDLE;
    repeat (LANDED_CYCLES) @(posedge clk_core);
    scan_halo(0, HALF_ROWS);
    request_status(status);
    check_rx_counters(status);
    check_no_stray_status();

    // scan_mode passes each reset pin straight through its synchronizer
    scan_mode = 1'b1;
    repeat (20) @(posedge clk_core);
    assert_reset(CORE);
    assert_reset(LNK);
    #(2.5 * core_period);
    if (agg_ready) fail("agg_ready high 2 core cycles into a core reset with scan_mode set");
    #(MIN_RESET_NS - 2.5 * core_period);
    release_reset(CORE);
    release_reset(LNK);
    fork
      check_ready_after(2);
    join_none
    repeat (20) @(posedge clk_core);
    configure(DEFAULT_NODE_BASE, 1'b1);
    load_map();
    wait_config_taken();
    repeat (40) @(posedge clk_core);
    queue_stream(60, 10, 2);
    wait_rx_idle();
    repeat (LANDED_CYCLES) @(posedge clk_core);
    scan_halo(0, HALF_ROWS);
    request_status(status);
    check_rx_counters(status);
    check_no_stray_status();
    scan_mode = 1'b0;
  endtask

  // Each run is its own process, so that the simulator compiles each sequence separately.
  event start_run;
  bit   run_known;

  initial begin
    @(start_run);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "single_peer") begin
      run_known = 1'b1;
      test_single_peer();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "dedup") begin
      run_known = 1'b1;
      test_dedup();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "tracker") begin
      run_known = 1'b1;
      test_tracker();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "flush") begin
      run_known = 1'b1;
      test_flush();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "config") begin
      run_known = 1'b1;
      test_config();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "receive") begin
      run_known = 1'b1;
      test_receive();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "backpressure") begin
      run_known = 1'b1;
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_core") begin
      run_known = 1'b1;
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_fab") begin
      run_known = 1'b1;
      test_reset_fab();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_lnk") begin
      run_known = 1'b1;
      test_reset_lnk();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (test_name == "reset_all") begin
      run_known = 1'b1;
      test_reset_all();
      finish_run();
    end
  end

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("lnk_period_ns=%f", lnk_period)) lnk_period = core_period * 1.004;
    drive_core = 0.2 * core_period;
    drive_fab = 0.2 * core_period;
    drive_lnk = 0.2 * lnk_period;
    void'($urandom(seed));
    $display("INFO test %s seed %0d clk_core %0.3f ns clk_lnk %0.3f ns", test_name, seed, core_period, lnk_period);
    fork
      run_core_clocks();
      run_link_clock();
    join_none
    fork
      begin
        #(150000.0 * core_period);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none
    #(0.1);
    ->start_run;
    #(1.0);
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
