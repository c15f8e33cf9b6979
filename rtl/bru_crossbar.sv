// Read crossbar

module bru_crossbar #(
  parameter int BANKS = 8,
  localparam int SETS = (BANKS == 4) ? 2 : 1,
  localparam int LANES = 4 * SETS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Lanes and parent tag from the arbiter
  input  logic [LANES-1:0]   lane_valid,
  input  logic [3*LANES-1:0] lane_macro,
  input  logic [SETS-1:0]   tag_valid,
  input  logic [3:0]        tag_mask,
  input  logic [8:0]        tag_slot,
  input  logic [13:0]       tag_index,
  input  logic              tag_level_end,

  // Read registers of the box store
  input  logic [1535:0]     read_data,

  // Child registers
  output logic              child_valid,
  output logic [767:0]      child_boxes,
  output logic [3:0]        child_mask,
  output logic [8:0]        child_slot,
  output logic [13:0]       child_index,
  output logic              child_level_end
);

  localparam int TAG_BITS = 4 + 9 + 14 + 1;

  // Lane and tag delay line, E2 to E4
  logic [2:0][LANES-1:0]    lane_valid_delay;
  logic [1:0][3*LANES-1:0]  lane_macro_delay;
  logic [LANES-1:0][7:0]    lane_select;
  logic [2:0][SETS-1:0]     tag_valid_delay;
  logic [TAG_BITS-1:0]      tag_first;
  logic [TAG_BITS-1:0]      tag_second;
  logic [TAG_BITS-1:0]      tag_third;
  logic [2:0]               tag_clk;

  // Child register sets
  logic [SETS-1:0][3:0][191:0] child_register;
  logic [LANES-1:0][191:0]     lane_box;
  logic                        output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_delay <= '0;
      tag_valid_delay <= '0;
    end else begin
      lane_valid_delay[0] <= lane_valid;
      lane_valid_delay[1] <= lane_valid_delay[0];
      lane_valid_delay[2] <= lane_valid_delay[1];
      tag_valid_delay[0] <= tag_valid;
      tag_valid_delay[1] <= tag_valid_delay[0];
      tag_valid_delay[2] <= tag_valid_delay[1];
    end
  end

  // Decode lane selects into one-hot at E4
  always_ff @(posedge clk) begin
    lane_macro_delay[0] <= lane_macro;
    lane_macro_delay[1] <= lane_macro_delay[0];
  end

  for (genvar i = 0; i < LANES; i++) begin : decode
    always_ff @(posedge clk) begin
      lane_select[i] <= 8'b1 << lane_macro_delay[1][3*i +: 3];
    end
  end

  // Move the tag only with a parent
  bru_clock_gate first_tag_gate (
    .clk        (clk),
    .enable     (|tag_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (tag_clk[0])
  );

  bru_clock_gate second_tag_gate (
    .clk        (clk),
    .enable     (|tag_valid_delay[0] | rst),
    .test_enable(scan_en),
    .gated_clk  (tag_clk[1])
  );

  bru_clock_gate third_tag_gate (
    .clk        (clk),
    .enable     (|tag_valid_delay[1] | rst),
    .test_enable(scan_en),
    .gated_clk  (tag_clk[2])
  );

  always_ff @(posedge tag_clk[0]) begin
    tag_first <= {tag_mask, tag_slot, tag_index, tag_level_end};
  end

  always_ff @(posedge tag_clk[1]) begin
    tag_second <= tag_first;
  end

  always_ff @(posedge tag_clk[2]) begin
    tag_third <= tag_second;
  end

  // Select one read register per lane
  for (genvar i = 0; i < LANES; i++) begin : mux

    logic [7:0]   select;
    logic [191:0] box;

    assign select = lane_select[i];

    always_comb begin
      box = '0;
      for (int m = 0; m < 8; m++) begin
        box = box | ({192{select[m]}} & read_data[192*m +: 192]);
      end
    end

    assign lane_box[i] = box;

  end

  // Load a child register whenever its lane returns a read
  for (genvar s = 0; s < SETS; s++) begin : child_set
    for (genvar i = 0; i < 4; i++) begin : lane

      logic         child_clk;
      logic [191:0] child_box;

      bru_clock_gate child_gate (
        .clk        (clk),
        .enable     (lane_valid_delay[2][4*s+i] | rst),
        .test_enable(scan_en),
        .gated_clk  (child_clk)
      );

      always_ff @(posedge child_clk) begin
        child_box <= lane_box[4*s+i];
      end

      assign child_register[s][i] = child_box;

    end
  end

  // Present the tagged parent at E5
  always_ff @(posedge clk) begin
    if (rst) begin
      child_valid <= 1'b0;
    end else begin
      child_valid <= |tag_valid_delay[2];
    end
  end

  bru_clock_gate output_gate (
    .clk        (clk),
    .enable     (|tag_valid_delay[2] | rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {child_mask, child_slot, child_index, child_level_end} <= tag_third;
  end

  // Present the tagged set, through a mux when there are two
  if (SETS == 2) begin : two_sets

    logic output_set;

    always_ff @(posedge clk) begin
      if (rst) begin
        output_set <= 1'b0;
      end else if (|tag_valid_delay[2]) begin
        output_set <= tag_valid_delay[2][SETS-1];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : present
      assign child_boxes[192*i +: 192] = output_set ? child_register[SETS-1][i] : child_register[0][i];
    end

  end else begin : one_set

    assign child_boxes = child_register[0];

  end

endmodule
