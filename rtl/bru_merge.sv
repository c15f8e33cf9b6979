// Parent box merge

module bru_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         child_valid,
  input  logic [767:0] child_boxes,
  input  logic [3:0]   child_mask,
  input  logic [8:0]   child_slot,
  input  logic [13:0]  child_index,
  input  logic         child_level_end,
  output logic         merge_valid,
  output logic [191:0] merge_box,
  output logic [767:0] merge_children,
  output logic [3:0]   merge_mask,
  output logic [13:0]  merge_index,
  output logic [8:0]   merge_slot,
  output logic         merge_level_end
);

  // Pick the second value when it lies further out, with -0 below +0
  function automatic logic further_out(input logic [31:0] first, input logic [31:0] second, input logic upper);
    logic toward_larger;
    toward_larger = upper ^ first[31];
    if (first[31] != second[31]) begin
      return ~toward_larger;
    end
    return toward_larger ? (second[30:0] > first[30:0]) : (second[30:0] < first[30:0]);
  endfunction

  // Stage valids
  logic held_valid;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      pair_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      held_valid <= child_valid;
      pair_valid <= held_valid;
      merge_valid <= pair_valid;
    end
  end

  // Clock gates
  logic held_clk;
  logic pair_clk;
  logic merge_clk;

  bru_clock_gate held_gate (
    .clk        (clk),
    .enable     (child_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  bru_clock_gate pair_gate (
    .clk        (clk),
    .enable     (held_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  bru_clock_gate merge_gate (
    .clk        (clk),
    .enable     (pair_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  // Copy the child registers, which may reload with the next parent's reads in the next cycle
  logic [767:0] held_boxes;
  logic [3:0]   held_mask;
  logic [8:0]   held_slot;
  logic [13:0]  held_index;
  logic         held_level_end;

  always_ff @(posedge held_clk) begin
    held_boxes <= child_boxes;
    held_mask <= child_mask;
    held_slot <= child_slot;
    held_index <= child_index;
    held_level_end <= child_level_end;
  end

  // Merge children 0 with 1 and 2 with 3
  logic [767:0] pair_boxes;
  logic [3:0]   pair_mask;
  logic [8:0]   pair_slot;
  logic [13:0]  pair_index;
  logic         pair_level_end;
  logic [31:0]  pair_first [6];
  logic [31:0]  pair_second [6];

  for (genvar bound = 0; bound < 6; bound++) begin : pair_bounds
    logic [31:0] child [4];
    logic        take_second [2];

    for (genvar i = 0; i < 4; i++) begin : children
      assign child[i] = held_boxes[192 * i + 32 * bound +: 32];
    end

    for (genvar p = 0; p < 2; p++) begin : pairs
      assign take_second[p] = ~held_mask[2 * p] | (held_mask[2 * p + 1] & further_out(child[2 * p], child[2 * p + 1], bound >= 3));
    end

    always_ff @(posedge pair_clk) begin
      pair_first[bound] <= take_second[0] ? child[1] : child[0];
      pair_second[bound] <= take_second[1] ? child[3] : child[2];
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_boxes <= held_boxes;
    pair_mask <= held_mask;
    pair_slot <= held_slot;
    pair_index <= held_index;
    pair_level_end <= held_level_end;
  end

  // Merge the two pairs into the parent box
  logic first_present;
  logic second_present;

  assign first_present = |pair_mask[1:0];
  assign second_present = |pair_mask[3:2];

  for (genvar bound = 0; bound < 6; bound++) begin : parent_bounds
    logic take_second;

    assign take_second = ~first_present | (second_present & further_out(pair_first[bound], pair_second[bound], bound >= 3));

    always_ff @(posedge merge_clk) begin
      merge_box[32 * bound +: 32] <= take_second ? pair_second[bound] : pair_first[bound];
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_children <= pair_boxes;
    merge_mask <= pair_mask;
    merge_slot <= pair_slot;
    merge_index <= pair_index;
    merge_level_end <= pair_level_end;
  end

endmodule
