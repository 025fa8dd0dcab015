// Reset synchronizer: assertion and release of an asynchronous pin, both taken on clk.
module hxe_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // Every flop here is a plain scan flop without an asynchronous reset, so
  // assertion is sampled too; the minimum reset length allows for it.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_pin_n};
  end

  // Test mode hands the reset to the tester
  assign rst = scan_mode ? ~rst_pin_n : ~stage[STAGES-1];

endmodule
