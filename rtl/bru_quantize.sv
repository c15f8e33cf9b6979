// Child offset quantizer

module bru_quantize (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         merge_valid,
  input  logic [191:0] merge_box,
  input  logic [767:0] merge_children,
  input  logic [3:0]   merge_mask,
  input  logic [13:0]  merge_index,
  output logic         quant_valid,
  output logic [95:0]  quant_lower,
  output logic [26:0]  quant_exponents,
  output logic [3:0]   quant_mask,
  output logic [191:0] quant_offsets,
  output logic [13:0]  quant_index
);

  // Exponent of the integer scale plus one, so denormals share level 1
  function automatic logic [7:0] level_of(input logic [7:0] exponent_field);
    return (exponent_field == 8'd0) ? 8'd1 : exponent_field;
  endfunction

  function automatic logic [23:0] significand_of(input logic [30:0] magnitude);
    return {|magnitude[30:23], magnitude[22:0]};
  endfunction

  // Stage valids
  logic order_valid;
  logic align_valid;
  logic extent_valid;
  logic lead_valid;
  logic scale_valid;
  logic window_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
      align_valid <= 1'b0;
      extent_valid <= 1'b0;
      lead_valid <= 1'b0;
      scale_valid <= 1'b0;
      window_valid <= 1'b0;
      sum_valid <= 1'b0;
      quant_valid <= 1'b0;
    end else begin
      order_valid <= merge_valid;
      align_valid <= order_valid;
      extent_valid <= align_valid;
      lead_valid <= extent_valid;
      scale_valid <= lead_valid;
      window_valid <= scale_valid;
      sum_valid <= window_valid;
      quant_valid <= sum_valid;
    end
  end

  // Clock gates
  logic order_clk;
  logic align_clk;
  logic extent_clk;
  logic lead_clk;
  logic scale_clk;
  logic window_clk;
  logic sum_clk;
  logic quant_clk;

  bru_clock_gate order_gate (
    .clk        (clk),
    .enable     (merge_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  bru_clock_gate align_gate (
    .clk        (clk),
    .enable     (order_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  bru_clock_gate extent_gate (
    .clk        (clk),
    .enable     (align_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (extent_clk)
  );

  bru_clock_gate lead_gate (
    .clk        (clk),
    .enable     (extent_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (lead_clk)
  );

  bru_clock_gate scale_gate (
    .clk        (clk),
    .enable     (lead_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  bru_clock_gate window_gate (
    .clk        (clk),
    .enable     (scale_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  bru_clock_gate sum_gate (
    .clk        (clk),
    .enable     (window_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  bru_clock_gate quant_gate (
    .clk        (clk),
    .enable     (sum_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (quant_clk)
  );

  // Carry the parent fields, packed as index, mask and lower corner
  logic [113:0] order_parent;
  logic [113:0] align_parent;
  logic [113:0] extent_parent;
  logic [113:0] lead_parent;
  logic [113:0] scale_parent;
  logic [113:0] window_parent;
  logic [113:0] sum_parent;
  logic [26:0]  scale_exponents;
  logic [26:0]  window_exponents;
  logic [26:0]  sum_exponents;

  always_ff @(posedge order_clk) begin
    order_parent <= {merge_index, merge_mask, merge_box[95:0]};
  end

  always_ff @(posedge align_clk) begin
    align_parent <= order_parent;
  end

  always_ff @(posedge extent_clk) begin
    extent_parent <= align_parent;
  end

  always_ff @(posedge lead_clk) begin
    lead_parent <= extent_parent;
  end

  always_ff @(posedge scale_clk) begin
    scale_parent <= lead_parent;
  end

  always_ff @(posedge window_clk) begin
    window_parent <= scale_parent;
    window_exponents <= scale_exponents;
  end

  always_ff @(posedge sum_clk) begin
    sum_parent <= window_parent;
    sum_exponents <= window_exponents;
  end

  always_ff @(posedge quant_clk) begin
    quant_lower <= sum_parent[95:0];
    quant_mask <= sum_parent[99:96];
    quant_index <= sum_parent[113:100];
    quant_exponents <= sum_exponents;
  end

  // Order the extent operands by magnitude
  logic [767:0] order_children;
  logic [23:0]  order_upper [3];
  logic [2:0]   order_upper_major;
  logic [7:0]   order_distance [3];
  logic [2:0]   order_subtract;
  logic [7:0]   order_major_level [3];

  always_ff @(posedge order_clk) begin
    order_children <= merge_children;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : order_axes
    logic        lower_sign;
    logic [7:0]  lower_field;
    logic [31:0] upper_word;
    logic [7:0]  lower_level;
    logic [7:0]  upper_level;
    logic [7:0]  upper_excess;
    logic [7:0]  lower_excess;
    logic        upper_not_smaller;
    logic        same_sign;
    logic        upper_major;

    assign lower_sign = merge_box[32 * axis + 31];
    assign lower_field = merge_box[32 * axis + 23 +: 8];
    assign upper_word = merge_box[96 + 32 * axis +: 32];
    assign lower_level = level_of(lower_field);
    assign upper_level = level_of(upper_word[30:23]);
    assign upper_excess = upper_level - lower_level;
    assign lower_excess = lower_level - upper_level;
    assign upper_not_smaller = (upper_word[30:23] >= lower_field) | (lower_field[7:1] == 7'd0);
    assign same_sign = lower_sign == upper_word[31];
    assign upper_major = same_sign ? ~upper_word[31] : upper_not_smaller;

    always_ff @(posedge order_clk) begin
      order_upper[axis] <= significand_of(upper_word[30:0]);
      order_upper_major[axis] <= upper_major;
      order_distance[axis] <= upper_major ? upper_excess : lower_excess;
      order_subtract[axis] <= same_sign;
      order_major_level[axis] <= upper_major ? upper_level : lower_level;
    end
  end

  // Flag upper bounds that differ from the origin
  logic [11:0] order_distinct;
  logic [11:0] align_distinct;
  logic [11:0] extent_distinct;
  logic [11:0] lead_distinct;
  logic [11:0] scale_distinct;

  for (genvar i = 0; i < 4; i++) begin : distinct_children
    for (genvar axis = 0; axis < 3; axis++) begin : distinct_axes
      always_ff @(posedge order_clk) begin
        order_distinct[3 * i + axis] <= merge_children[192 * i + 96 + 32 * axis +: 32] != merge_box[32 * axis +: 32];
      end
    end
  end

  always_ff @(posedge align_clk) begin
    align_distinct <= order_distinct;
  end

  always_ff @(posedge extent_clk) begin
    extent_distinct <= align_distinct;
  end

  always_ff @(posedge lead_clk) begin
    lead_distinct <= extent_distinct;
  end

  always_ff @(posedge scale_clk) begin
    scale_distinct <= lead_distinct;
  end

  // Align the minor operand, keeping a sticky bit
  // One guard bit is enough because a sticky bit is only set when the levels differ by two
  // or more, and then at most one leading bit cancels.
  logic [767:0] align_children;
  logic [23:0]  align_major [3];
  logic [25:0]  align_addend [3];
  logic [2:0]   align_carry;
  logic [2:0]   align_sticky;
  logic [8:0]   align_base [3];
  logic [9:0]   align_reference [3];

  always_ff @(posedge align_clk) begin
    align_children <= order_children;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : align_axes
    logic [23:0] lower;
    logic [23:0] major;
    logic [23:0] minor;
    logic [4:0]  distance;
    logic [24:0] minor_extended;
    logic [24:0] aligned;
    logic        sticky;

    assign lower = significand_of(order_parent[32 * axis +: 31]);
    assign major = order_upper_major[axis] ? order_upper[axis] : lower;
    assign minor = order_upper_major[axis] ? lower : order_upper[axis];
    assign distance = (order_distance[axis] > 8'd25) ? 5'd25 : order_distance[axis][4:0];
    assign minor_extended = {minor, 1'b0};
    assign aligned = minor_extended >> distance;
    assign sticky = |(minor_extended & ~(25'h1FF_FFFF << distance));

    // Keep the major level less 2 as the exponent base and less 55 as the shift reference
    always_ff @(posedge align_clk) begin
      align_major[axis] <= major;
      align_addend[axis] <= order_subtract[axis] ? ~{1'b0, aligned} : {1'b0, aligned};
      align_carry[axis] <= order_subtract[axis] & ~sticky;
      align_sticky[axis] <= sticky;
      align_base[axis] <= {1'b0, order_major_level[axis]} - 9'd2;
      align_reference[axis] <= {2'b0, order_major_level[axis]} - 10'd55;
    end
  end

  // Subtract or add the aligned magnitudes
  logic [25:0] extent_window [3];
  logic [2:0]  extent_sticky;
  logic [8:0]  extent_base [3];

  for (genvar axis = 0; axis < 3; axis++) begin : extent_axes
    always_ff @(posedge extent_clk) begin
      extent_window[axis] <= {1'b0, align_major[axis], 1'b0} + align_addend[axis] + {25'd0, align_carry[axis]};
      extent_sticky[axis] <= align_sticky[axis];
      extent_base[axis] <= align_base[axis];
    end
  end

  // Find each coordinate's level relative to the major operand
  // Coordinates 0 to 23 are the child bounds in output byte order and 24 to 26 the origin of
  // each axis. Each keeps its sign and significand beside the level offset.
  logic [24:0] extent_coordinates [27];
  logic [9:0]  extent_offsets [27];

  for (genvar n = 0; n < 27; n++) begin : extent_lanes
    localparam int Axis = n % 3;

    logic [31:0] coordinate;

    if (n < 24) begin : child
      assign coordinate = align_children[32 * n +: 32];
    end else begin : origin
      assign coordinate = align_parent[32 * Axis +: 32];
    end

    always_ff @(posedge extent_clk) begin
      extent_coordinates[n] <= {coordinate[31], significand_of(coordinate[30:0])};
      extent_offsets[n] <= {2'b0, level_of(coordinate[30:23])} - align_reference[Axis];
    end
  end

  // Find the leading one of the extent
  logic [24:0] lead_coordinates [27];
  logic [9:0]  lead_offsets [27];
  logic [4:0]  lead_position [3];
  logic [2:0]  lead_increment;
  logic [2:0]  lead_flat;
  logic [8:0]  lead_base [3];

  for (genvar n = 0; n < 27; n++) begin : lead_lanes
    always_ff @(posedge lead_clk) begin
      lead_coordinates[n] <= extent_coordinates[n];
      lead_offsets[n] <= extent_offsets[n];
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : lead_axes
    logic [25:0] window;
    logic [25:0] above_any;
    logic [18:0] below_any;
    logic [25:0] leading;
    logic [25:0] saturated;
    logic [4:0]  position;

    assign window = extent_window[axis];
    assign above_any[25] = 1'b0;
    assign below_any[0] = extent_sticky[axis];
    assign saturated[6:0] = '0;

    for (genvar k = 0; k < 25; k++) begin : above
      assign above_any[k] = |window[25:k + 1];
    end

    for (genvar k = 1; k < 19; k++) begin : below
      assign below_any[k] = extent_sticky[axis] | (|window[k - 1:0]);
    end

    for (genvar k = 7; k < 26; k++) begin : saturation
      assign saturated[k] = (&window[k - 1 -: 7]) & below_any[k - 7];
    end

    assign leading = window & ~above_any;

    always_comb begin
      position = 5'd0;
      for (int k = 0; k < 26; k++) begin
        position = position | (leading[k] ? 5'(k) : 5'd0);
      end
    end

    // An extent just above 255 steps moves the leading one up by a place
    always_ff @(posedge lead_clk) begin
      lead_position[axis] <= position;
      lead_increment[axis] <= |(leading & saturated);
      lead_flat[axis] <= ~|window;
      lead_base[axis] <= extent_base[axis];
    end
  end

  // Form the exponent field and the shift of every coordinate
  // The shift places the significand in a 55-bit field whose bits 54:23 form the window.
  logic [24:0] scale_coordinates [27];
  logic [9:0]  scale_shifts [27];
  logic [2:0]  scale_flat;

  always_ff @(posedge scale_clk) begin
    scale_flat <= lead_flat;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : scale_axes
    always_ff @(posedge scale_clk) begin
      scale_exponents[9 * axis +: 9] <= lead_flat[axis] ? 9'd0 : lead_base[axis] + {4'd0, lead_position[axis]} + {8'd0, lead_increment[axis]};
    end
  end

  // Subtract the lead and its increment as one add with a carry
  for (genvar n = 0; n < 27; n++) begin : scale_lanes
    always_ff @(posedge scale_clk) begin
      scale_coordinates[n] <= lead_coordinates[n];
      scale_shifts[n] <= lead_offsets[n] + {5'h1F, ~lead_position[n % 3]} + {9'd0, ~lead_increment[n % 3]};
    end
  end

  // Align the origin to the window of each axis
  logic [31:0] window_origin [3];
  logic [2:0]  window_origin_sticky;
  logic [2:0]  window_origin_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : window_axes
    logic        sign;
    logic [23:0] significand;
    logic [9:0]  shift;
    logic        under;
    logic        over;
    logic [54:0] spread;
    logic [31:0] aligned;
    logic        dropped;

    assign {sign, significand} = scale_coordinates[24 + axis];
    assign shift = scale_shifts[24 + axis];
    assign under = shift[9];
    assign over = ~shift[9] & (shift[8:0] > 9'd54);
    assign spread = {31'd0, significand} << shift[5:0];
    assign aligned = (under | over) ? 32'd0 : spread[54:23];
    assign dropped = under ? |significand : ~over & |spread[22:0];

    // Negate the origin rounded up, leaving the lane a single add
    always_ff @(posedge window_clk) begin
      window_origin[axis] <= aligned ^ {32{~sign}};
      window_origin_sticky[axis] <= dropped;
      window_origin_carry[axis] <= ~sign & ~dropped;
    end
  end

  // Offset lanes, child i at lanes 6i to 6i+5 in output byte order
  for (genvar n = 0; n < 24; n++) begin : lanes
    localparam int Child = n / 6;
    localparam int Axis = n % 3;
    localparam bit Upper = (n % 6) >= 3;

    bru_quant_lane #(
      .ROUND_UP(Upper)
    ) lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .load         (scale_valid),
      .shift        (scale_shifts[n]),
      .sign         (scale_coordinates[n][24]),
      .significand  (scale_coordinates[n][23:0]),
      .present      (scale_parent[96 + Child]),
      .flat         (scale_flat[Axis]),
      .distinct     (Upper ? scale_distinct[3 * Child + Axis] : 1'b0),
      .origin_window(window_origin[Axis]),
      .origin_sticky(window_origin_sticky[Axis]),
      .origin_carry (window_origin_carry[Axis]),
      .offset       (quant_offsets[8 * n +: 8])
    );
  end

endmodule
