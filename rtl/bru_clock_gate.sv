// Clock gate wrapper

module bru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Integrated clock gate of the kit, latch closed while the clock is high
  ICGx1_ASAP7_75t_R gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
