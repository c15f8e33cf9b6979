// Child offset lane

module bru_quant_lane #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [9:0]  shift,
  input  logic        sign,
  input  logic [23:0] significand,
  input  logic        present,
  input  logic        flat,
  input  logic        distinct,
  input  logic [31:0] origin_window,
  input  logic        origin_sticky,
  input  logic        origin_carry,
  output logic [7:0]  offset
);

  // Align the coordinate to the window
  logic        under;
  logic        over;
  logic [54:0] spread;
  logic [31:0] aligned;
  logic        dropped;

  assign under = shift[9];
  assign over = ~shift[9] & (shift[8:0] > 9'd54);
  assign spread = {31'd0, significand} << shift[5:0];
  assign aligned = (under | over) ? 32'd0 : spread[54:23];
  assign dropped = under ? |significand : ~over & |spread[22:0];

  // Window stage
  logic        window_clk;
  logic [31:0] window;
  logic        window_sticky;
  logic        window_sign;
  logic        window_present;
  logic        window_flat;
  logic        window_distinct;

  bru_clock_gate window_gate (
    .clk        (clk),
    .enable     (load | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= aligned ^ {32{sign}};
    window_sticky <= dropped;
    window_sign <= sign;
    window_present <= present;
    window_flat <= flat;
    window_distinct <= distinct;
  end

  // Subtract the origin
  // A negative coordinate always has a negative origin, so the lane and origin carries never
  // both apply and one carry input is enough.
  logic       carry;
  logic       low_carry;
  logic       low_zero;
  logic [7:0] floor_value;

  assign carry = window_sign ? ~window_sticky : origin_carry;
  assign low_carry = 1'(({1'b0, window[23:0]} + {1'b0, origin_window[23:0]} + 25'(carry)) >> 24);
  assign floor_value = window[31:24] + origin_window[31:24] + {7'd0, low_carry};

  // Detect a zero low part beside the adder instead of after it
  // The low sum is zero exactly when each bit's half sum equals the carry that a zero sum
  // would bring in from the bit below.
  assign low_zero = (window[23:0] ^ origin_window[23:0]) == {window[22:0] | origin_window[22:0], carry};

  // Sum stage, clocked every cycle because it is narrow
  logic [7:0] sum_floor;
  logic       sum_inexact;
  logic       sum_tiny;
  logic       sum_present;
  logic       sum_flat;
  logic       sum_distinct;

  always_ff @(posedge clk) begin
    sum_floor <= floor_value;
    sum_inexact <= ~low_zero | window_sticky | origin_sticky;
    sum_tiny <= window_sticky & origin_sticky;
    sum_present <= window_present;
    sum_flat <= window_flat;
    sum_distinct <= window_distinct;
  end

  // Round to the offset
  // Both operands inexact means both lie within half a step of zero, so the window difference
  // is not exact there and the offset follows from equality alone.
  logic [7:0] rounded;

  always_comb begin
    if (!sum_present) begin
      rounded = ROUND_UP ? 8'h00 : 8'hFF;
    end else if (sum_flat) begin
      rounded = 8'h00;
    end else if (sum_tiny) begin
      rounded = ROUND_UP ? {7'd0, sum_distinct} : 8'h00;
    end else if (ROUND_UP) begin
      rounded = sum_floor + {7'd0, sum_inexact};
    end else begin
      rounded = sum_floor;
    end
  end

  always_ff @(posedge clk) begin
    offset <= rounded;
  end

endmodule
