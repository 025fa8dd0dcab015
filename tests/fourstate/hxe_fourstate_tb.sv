`timescale 1ns/1ps

module hxe_fourstate_tb;

  // TIMING
  localparam real CORE_HALF_NS = 0.5;
  localparam real LNK_HALF_NS = 0.502;      // 1.004 ns, so clk_lnk slides against clk_core
  localparam real LNK_START_NS = 0.237;
  localparam real RESET_NS = 16.0;          // minimum reset length of every pin
  localparam real RESET_MARGIN_NS = 4.25;   // also keeps the release off every clock edge
  localparam int IDLE_CYCLES = 32;
  localparam int WINDOW_CYCLES = 2200;      // passes the end of the 2,048-cycle read drain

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

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  // Rises together with clk_core
  initial begin
    clk_fab = 1'b0;
    #(CORE_HALF_NS);
    forever begin
      clk_fab = ~clk_fab;
      #(2.0 * CORE_HALF_NS);
    end
  end

  initial begin
    clk_lnk = 1'b0;
    #(LNK_START_NS);
    forever #(LNK_HALF_NS) clk_lnk = ~clk_lnk;
  end

  // INPUTS
  // Every input holds a known value from time zero, and the block stays idle.
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_lnk_n = 1'b0;
    lnk_tx_ready = 1'b1;
    lnk_rx_data = '0;
    lnk_rx_sop = 1'b0;
    lnk_rx_valid = 1'b0;
    fab_in_valid = 1'b0;
    fab_in_type = 1'b0;
    fab_in_sop = 1'b0;
    fab_in_last = 1'b0;
    fab_in_tag = '0;
    fab_in_data = '0;
    fab_out_ready = 1'b1;
    agg_req_valid = 1'b0;
    agg_req_addr = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // CONTROL OUTPUTS
  // Each output is sampled on the falling edge of its own clock, and only its
  // first unknown value is printed.
  localparam int OUTPUTS = 9;

  bit checking;
  int errors;
  int samples;
  bit reported [OUTPUTS];

  task automatic check_output(input int index, input string name, input logic value, input string clock);
    samples++;
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      errors++;
      $display("%0.3f ns UNKNOWN %s = %b at falling %s", $realtime, name, value, clock);
    end
  endtask

  always @(negedge clk_lnk) begin
    if (checking) begin
      check_output(0, "lnk_tx_sop", lnk_tx_sop, "clk_lnk");
      check_output(1, "lnk_tx_valid", lnk_tx_valid, "clk_lnk");
      check_output(2, "lnk_rx_ready", lnk_rx_ready, "clk_lnk");
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      check_output(3, "fab_in_ready", fab_in_ready, "clk_fab");
      check_output(4, "fab_out_valid", fab_out_valid, "clk_fab");
      check_output(5, "fab_out_type", fab_out_type, "clk_fab");
      check_output(6, "fab_out_last", fab_out_last, "clk_fab");
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      check_output(7, "agg_rsp_valid", agg_rsp_valid, "clk_core");
      check_output(8, "agg_ready", agg_ready, "clk_core");
    end
  end

  // SEQUENCE
  initial begin
    $display("INFO control outputs: lnk_tx_sop lnk_tx_valid lnk_rx_ready fab_in_ready fab_out_valid fab_out_type fab_out_last agg_rsp_valid agg_ready");

    #(RESET_NS + RESET_MARGIN_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_lnk_n = 1'b1;
    $display("%0.3f ns INFO resets released", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    $display("%0.3f ns INFO check window opens for %0d clk_core cycles", $realtime, WINDOW_CYCLES);

    repeat (WINDOW_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    if (errors == 0 && samples > 0) begin
      $display("FOURSTATE PASS: %0d samples of %0d control outputs, none unknown", samples, OUTPUTS);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d control outputs unknown in %0d samples", errors, OUTPUTS, samples);
    end
    $finish;
  end

endmodule
