// Link receive port registers.
module hxe_link_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PINS
  input  logic [255:0] lnk_rx_data,
  input  logic         lnk_rx_sop,
  input  logic         lnk_rx_valid,
  output logic         lnk_rx_ready,

  // RECEIVE FIFO
  output logic         rx_valid,
  output logic         rx_sop,
  output logic [255:0] rx_data,
  input  logic [6:0]   rx_space
);

  logic take;
  logic data_clk;

  assign take = lnk_rx_valid & lnk_rx_ready;

  // INPUT REGISTER
  hxe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data <= lnk_rx_data;
    rx_sop  <= lnk_rx_sop;
  end

  // READY
  // Ready and the space both lag by a cycle, so three free places are needed: one
  // for the flit in the input register and two for flits taken before ready falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid     <= 1'b0;
      lnk_rx_ready <= 1'b0;
    end else begin
      rx_valid     <= take;
      lnk_rx_ready <= rx_space >= 7'd3;
    end
  end

endmodule
