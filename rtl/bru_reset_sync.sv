// Reset synchronizer

module bru_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_sync
);

  logic first_stage;

  // Assert and release on the clock, two edges after the pin
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_pin;
    rst_sync <= first_stage;
  end

endmodule
