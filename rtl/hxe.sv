// Bentbill-HXE halo exchange engine.
module hxe #(
  parameter int GATHER_ENTRIES = 56
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_lnk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_lnk_n,

  // LINK
  output logic [255:0] lnk_tx_data,
  output logic         lnk_tx_sop,
  output logic         lnk_tx_valid,
  input  logic         lnk_tx_ready,
  input  logic [255:0] lnk_rx_data,
  input  logic         lnk_rx_sop,
  input  logic         lnk_rx_valid,
  output logic         lnk_rx_ready,

  // FABRIC
  input  logic         fab_in_valid,
  input  logic         fab_in_type,
  input  logic         fab_in_sop,
  input  logic         fab_in_last,
  input  logic [6:0]   fab_in_tag,
  input  logic [511:0] fab_in_data,
  output logic         fab_in_ready,
  output logic         fab_out_valid,
  output logic         fab_out_type,
  output logic [6:0]   fab_out_tag,
  output logic         fab_out_last,
  output logic [63:0]  fab_out_data,
  input  logic         fab_out_ready,

  // AGGREGATION
  input  logic         agg_req_valid,
  input  logic [9:0]   agg_req_addr,
  output logic         agg_rsp_valid,
  output logic [255:0] agg_rsp_data,
  output logic         agg_ready,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic fab_rst_c;
  logic fab_rst_f;
  logic core_rst_f;
  logic lnk_rst;

  hxe_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  hxe_reset_sync u_fab_rst_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst_c)
  );

  hxe_reset_sync u_fab_rst_sync (
    .clk       (clk_fab),
    .rst_pin_n (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst_f)
  );

  hxe_reset_sync u_core_rst_fab_sync (
    .clk       (clk_fab),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_f)
  );

  hxe_reset_sync u_lnk_rst_sync (
    .clk       (clk_lnk),
    .rst_pin_n (rst_lnk_n),
    .scan_mode (scan_mode),
    .rst       (lnk_rst)
  );

  // SCAN
  // The chains are stitched in the scan stage.
  assign scan_out = '0;

  // FABRIC INTERFACE
  logic         beat_sop;
  logic         beat_last;
  logic [6:0]   beat_tag;
  logic [511:0] beat_data;
  logic         return_valid;
  logic         config_valid;
  logic [2:0]   return_count;
  logic         drain;
  logic         request_valid;
  logic [6:0]   request_tag;
  logic [31:0]  request_address;
  logic         request_ready;
  logic         request_taken;
  logic [6:0]   request_taken_tag;
  logic         status_valid;
  logic         status_last;
  logic [63:0]  status_data;
  logic         status_ready;
  logic         status_taken;

  hxe_fab_if u_fab_if (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .core_rst          (core_rst),
    .fab_rst_c         (fab_rst_c),
    .fab_rst_f         (fab_rst_f),
    .core_rst_f        (core_rst_f),
    .scan_en           (scan_en),
    .fab_in_valid      (fab_in_valid),
    .fab_in_type       (fab_in_type),
    .fab_in_sop        (fab_in_sop),
    .fab_in_last       (fab_in_last),
    .fab_in_tag        (fab_in_tag),
    .fab_in_data       (fab_in_data),
    .fab_in_ready      (fab_in_ready),
    .fab_out_valid     (fab_out_valid),
    .fab_out_type      (fab_out_type),
    .fab_out_tag       (fab_out_tag),
    .fab_out_last      (fab_out_last),
    .fab_out_data      (fab_out_data),
    .fab_out_ready     (fab_out_ready),
    .beat_sop          (beat_sop),
    .beat_last         (beat_last),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .return_valid      (return_valid),
    .config_valid      (config_valid),
    .return_count      (return_count),
    .drain             (drain),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_address   (request_address),
    .request_ready     (request_ready),
    .request_taken     (request_taken),
    .request_taken_tag (request_taken_tag),
    .status_valid      (status_valid),
    .status_last       (status_last),
    .status_data       (status_data),
    .status_ready      (status_ready),
    .status_taken      (status_taken)
  );

  // CONFIGURATION AND STATUS
  logic         list_write;
  logic         list_buffer;
  logic [7:0]   list_address;
  logic [63:0]  list_data;
  logic         walk_start;
  logic         walk_buffer;
  logic         walking;
  logic         epoch_clear;
  logic         clearing;
  logic         dedup_idle;
  logic         batch_parity;
  logic [1:0]   reads_busy;
  logic [1:0]   claims_busy;
  logic         packer_idle;
  logic         send_flush;
  logic [2:0]   chip_id;
  logic [31:0]  node_base;
  logic [31:0]  row_base;
  logic         rx_enable;
  logic         map_wr_valid;
  logic [7:0]   map_wr_set;
  logic [255:0] map_wr_data;
  logic [2:0]   rows_sent;
  logic         packet_sent;
  logic         rows_lost;
  logic         stale_return;
  logic         fab_dropped;
  logic         tx_dropped;
  logic         rx_row_written;
  logic         rx_packet_done;
  logic         rx_error;
  logic         rx_row_dropped;
  logic         rx_map_miss;

  hxe_cfg u_cfg (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .fab_rst_c      (fab_rst_c),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .beat_sop       (beat_sop),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .status_valid   (status_valid),
    .status_last    (status_last),
    .status_data    (status_data),
    .status_ready   (status_ready),
    .status_taken   (status_taken),
    .list_write     (list_write),
    .list_buffer    (list_buffer),
    .list_address   (list_address),
    .list_data      (list_data),
    .walk_start     (walk_start),
    .walk_buffer    (walk_buffer),
    .walking        (walking),
    .epoch_clear    (epoch_clear),
    .clearing       (clearing),
    .dedup_idle     (dedup_idle),
    .batch_parity   (batch_parity),
    .reads_busy     (reads_busy),
    .claims_busy    (claims_busy),
    .packer_idle    (packer_idle),
    .send_flush     (send_flush),
    .chip_id        (chip_id),
    .node_base      (node_base),
    .row_base       (row_base),
    .rx_enable      (rx_enable),
    .map_wr_valid   (map_wr_valid),
    .map_wr_set     (map_wr_set),
    .map_wr_data    (map_wr_data),
    .rows_sent      (rows_sent),
    .packet_sent    (packet_sent),
    .rows_lost      (rows_lost),
    .stale_return   (stale_return),
    .fab_dropped    (fab_dropped),
    .tx_dropped     (tx_dropped),
    .rx_row_written (rx_row_written),
    .rx_packet_done (rx_packet_done),
    .rx_error       (rx_error),
    .rx_row_dropped (rx_row_dropped),
    .rx_map_miss    (rx_map_miss)
  );

  // SEND LIST WALKER
  logic         entry_valid;
  logic [12:0]  entry_node;
  logic [7:0]   entry_mask;
  logic         entry_ready;

  hxe_walker u_walker (
    .clk          (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .list_write   (list_write),
    .list_buffer  (list_buffer),
    .list_address (list_address),
    .list_data    (list_data),
    .walk_start   (walk_start),
    .walk_buffer  (walk_buffer),
    .walking      (walking),
    .entry_valid  (entry_valid),
    .entry_node   (entry_node),
    .entry_mask   (entry_mask),
    .entry_ready  (entry_ready)
  );

  // DEDUP
  logic         fetch_valid;
  logic [12:0]  fetch_node;
  logic [7:0]   fetch_mask;
  logic         fetch_ready;

  hxe_dedup u_dedup (
    .clk         (clk_core),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry_node  (entry_node),
    .entry_mask  (entry_mask),
    .entry_ready (entry_ready),
    .epoch_clear (epoch_clear),
    .clearing    (clearing),
    .dedup_idle  (dedup_idle),
    .fetch_valid (fetch_valid),
    .fetch_node  (fetch_node),
    .fetch_mask  (fetch_mask),
    .fetch_ready (fetch_ready)
  );

  // GATHER TRACKER
  logic         row_valid;
  logic [12:0]  row_node;
  logic [7:0]   row_mask;
  logic [511:0] row_data;
  logic         row_batch;
  logic         row_ready;

  hxe_tracker #(
    .GATHER_ENTRIES (GATHER_ENTRIES)
  ) u_tracker (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .fab_rst_c         (fab_rst_c),
    .scan_en           (scan_en),
    .row_base          (row_base),
    .fetch_valid       (fetch_valid),
    .fetch_node        (fetch_node),
    .fetch_mask        (fetch_mask),
    .fetch_batch       (batch_parity),
    .fetch_ready       (fetch_ready),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_address   (request_address),
    .request_ready     (request_ready),
    .request_taken     (request_taken),
    .request_taken_tag (request_taken_tag),
    .return_valid      (return_valid),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .return_count      (return_count),
    .drain             (drain),
    .row_valid         (row_valid),
    .row_node          (row_node),
    .row_mask          (row_mask),
    .row_data          (row_data),
    .row_batch         (row_batch),
    .row_ready         (row_ready),
    .batch_busy        (reads_busy),
    .stale_return      (stale_return),
    .fab_dropped       (fab_dropped)
  );

  // PACKER
  logic [6:0]   tx_space;
  logic         tx_flush;
  logic         tx_wr_valid;
  logic         tx_wr_eop;
  logic [255:0] tx_wr_data;

  hxe_packer u_packer (
    .clk         (clk_core),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_node    (row_node),
    .row_mask    (row_mask),
    .row_data    (row_data),
    .row_batch   (row_batch),
    .row_ready   (row_ready),
    .send_flush  (send_flush),
    .chip_id     (chip_id),
    .node_base   (node_base),
    .tx_space    (tx_space),
    .tx_flush    (tx_flush),
    .tx_wr_valid (tx_wr_valid),
    .tx_wr_sop   (),
    .tx_wr_eop   (tx_wr_eop),
    .tx_wr_data  (tx_wr_data),
    .claim_busy  (claims_busy),
    .packer_idle (packer_idle),
    .rows_sent   (rows_sent),
    .packet_sent (packet_sent),
    .rows_lost   (rows_lost)
  );

  // TRANSMIT FIFO
  // Its output register drives the link transmit pins.
  hxe_link_fifo #(
    .TRANSMIT (1'b1)
  ) u_tx_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_core),
    .wr_rst     (core_rst),
    .wr_valid   (tx_wr_valid),
    .wr_mark    (tx_wr_eop),
    .wr_data    (tx_wr_data),
    .wr_space   (tx_space),
    .wr_hold    (tx_flush),
    .wr_dropped (tx_dropped),
    .rd_clk     (clk_lnk),
    .rd_rst     (lnk_rst),
    .rd_valid   (lnk_tx_valid),
    .rd_sop     (lnk_tx_sop),
    .rd_data    (lnk_tx_data),
    .rd_ready   (lnk_tx_ready),
    .rd_hold    ()
  );

  // RECEIVE PORT AND FIFO
  logic         rx_valid;
  logic         rx_sop;
  logic [255:0] rx_data;
  logic [6:0]   rx_space;
  logic         flit_valid;
  logic         flit_sop;
  logic [255:0] flit_data;
  logic         flit_ready;
  logic         rx_flush;

  hxe_link_if u_link_if (
    .clk          (clk_lnk),
    .rst          (lnk_rst),
    .scan_en      (scan_en),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_sop   (lnk_rx_sop),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_data      (rx_data),
    .rx_space     (rx_space)
  );

  hxe_link_fifo #(
    .TRANSMIT (1'b0)
  ) u_rx_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_lnk),
    .wr_rst     (lnk_rst),
    .wr_valid   (rx_valid),
    .wr_mark    (rx_sop),
    .wr_data    (rx_data),
    .wr_space   (rx_space),
    .wr_hold    (),
    .wr_dropped (),
    .rd_clk     (clk_core),
    .rd_rst     (core_rst),
    .rd_valid   (flit_valid),
    .rd_sop     (flit_sop),
    .rd_data    (flit_data),
    .rd_ready   (flit_ready),
    .rd_hold    (rx_flush)
  );

  // UNPACKER
  logic [3:0]   halo_push;
  logic [8:0]   halo_row;
  logic         halo_half;
  logic [255:0] halo_data;
  logic         halo_cancel;
  logic [1:0]   halo_cancel_bank;
  logic [3:0]   halo_room;

  hxe_unpacker u_unpacker (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_sop         (flit_sop),
    .flit_data        (flit_data),
    .flit_ready       (flit_ready),
    .flush            (rx_flush),
    .map_wr_valid     (map_wr_valid),
    .map_wr_set       (map_wr_set),
    .map_wr_data      (map_wr_data),
    .rx_enable        (rx_enable),
    .halo_push        (halo_push),
    .halo_row         (halo_row),
    .halo_half        (halo_half),
    .halo_data        (halo_data),
    .halo_cancel      (halo_cancel),
    .halo_cancel_bank (halo_cancel_bank),
    .halo_room        (halo_room),
    .rx_row_written   (rx_row_written),
    .rx_packet_done   (rx_packet_done),
    .rx_error         (rx_error),
    .rx_row_dropped   (rx_row_dropped),
    .rx_map_miss      (rx_map_miss)
  );

  // HALO CACHE
  hxe_halo u_halo (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .agg_req_valid  (agg_req_valid),
    .agg_req_addr   (agg_req_addr),
    .agg_rsp_valid  (agg_rsp_valid),
    .agg_rsp_data   (agg_rsp_data),
    .agg_ready      (agg_ready),
    .wr_push        (halo_push),
    .wr_row         (halo_row),
    .wr_half        (halo_half),
    .wr_data        (halo_data),
    .wr_cancel      (halo_cancel),
    .wr_cancel_bank (halo_cancel_bank),
    .wr_room        (halo_room)
  );

endmodule
