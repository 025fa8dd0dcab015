// Behavioural model of the kit's ICGx4 (SLVT) clock gate that the clock trees use, for simulations outside sign-off.
module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
