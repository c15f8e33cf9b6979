// Leaf bounds unit

module bru_leaf_bounds (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   leaf_count,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [287:0] tri_vertices,
  input  logic [8:0]   tri_slot,
  input  logic         tri_last,
  output logic         leaf_write,
  output logic [8:0]   leaf_slot,
  output logic [191:0] leaf_box
);

  // Order FP32 values with -0 below +0
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic key_less(input logic [31:0] left, input logic [31:0] right);
    return order_key(left) < order_key(right);
  endfunction

  logic         ready_flop;
  logic         accept;
  logic [9:0]   leaves_left;
  logic         input_valid;
  logic [287:0] input_vertices;
  logic [8:0]   input_slot;
  logic         input_last;
  logic         input_clk;
  logic [191:0] triangle_box;
  logic         box_valid;
  logic [191:0] box_triangle;
  logic [8:0]   box_slot;
  logic         box_last;
  logic         box_clk;
  logic         leaf_open;
  logic [191:0] merged_box;
  logic         leaf_clk;

  // Port handshake
  assign tri_ready = ready_flop & ~rst;
  assign accept = tri_valid & tri_ready;

  // Count leaves of the pass at the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      leaves_left <= '0;
      ready_flop <= 1'b0;
    end else if (start) begin
      leaves_left <= leaf_count;
      ready_flop <= (leaf_count != '0);
    end else if (accept & tri_last) begin
      leaves_left <= leaves_left - 10'd1;
      ready_flop <= (leaves_left != 10'd1);
    end
  end

  // Register the triangle at the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  bru_clock_gate input_gate (
    .clk        (clk),
    .enable     (accept | rst),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_vertices <= tri_vertices;
    input_slot <= tri_slot;
    input_last <= tri_last;
  end

  // Bound the triangle on each axis
  for (genvar axis = 0; axis < 3; axis++) begin : triangle_axis
    logic [31:0] vertex_0;
    logic [31:0] vertex_1;
    logic [31:0] vertex_2;
    logic        less_01;
    logic        less_02;
    logic        less_12;

    assign vertex_0 = input_vertices[32*axis+:32];
    assign vertex_1 = input_vertices[96+32*axis+:32];
    assign vertex_2 = input_vertices[192+32*axis+:32];
    assign less_01 = key_less(vertex_0, vertex_1);
    assign less_02 = key_less(vertex_0, vertex_2);
    assign less_12 = key_less(vertex_1, vertex_2);

    // Equal keys mean equal bits, so ties may pick either vertex
    always_comb begin
      if (less_01 & less_02) begin
        triangle_box[32*axis+:32] = vertex_0;
      end else if (~less_01 & less_12) begin
        triangle_box[32*axis+:32] = vertex_1;
      end else begin
        triangle_box[32*axis+:32] = vertex_2;
      end
    end

    always_comb begin
      if (~less_01 & ~less_02) begin
        triangle_box[96+32*axis+:32] = vertex_0;
      end else if (less_01 & ~less_12) begin
        triangle_box[96+32*axis+:32] = vertex_1;
      end else begin
        triangle_box[96+32*axis+:32] = vertex_2;
      end
    end
  end

  // Triangle box register
  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= input_valid;
    end
  end

  bru_clock_gate box_gate (
    .clk        (clk),
    .enable     (input_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_triangle <= triangle_box;
    box_slot <= input_slot;
    box_last <= input_last;
  end

  // Merge the triangle into the open leaf
  for (genvar axis = 0; axis < 3; axis++) begin : leaf_axis
    logic [31:0] box_lower;
    logic [31:0] box_upper;
    logic [31:0] leaf_lower;
    logic [31:0] leaf_upper;

    assign box_lower = box_triangle[32*axis+:32];
    assign box_upper = box_triangle[96+32*axis+:32];
    assign leaf_lower = leaf_box[32*axis+:32];
    assign leaf_upper = leaf_box[96+32*axis+:32];

    always_comb begin
      if (leaf_open & ~key_less(box_lower, leaf_lower)) begin
        merged_box[32*axis+:32] = leaf_lower;
      end else begin
        merged_box[32*axis+:32] = box_lower;
      end
    end

    always_comb begin
      if (leaf_open & ~key_less(leaf_upper, box_upper)) begin
        merged_box[96+32*axis+:32] = leaf_upper;
      end else begin
        merged_box[96+32*axis+:32] = box_upper;
      end
    end
  end

  // Leaf register, which is also the running box of the open leaf
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_open <= 1'b0;
      leaf_write <= 1'b0;
    end else begin
      leaf_write <= box_valid & box_last;
      if (box_valid) begin
        leaf_open <= ~box_last;
      end
    end
  end

  bru_clock_gate leaf_gate (
    .clk        (clk),
    .enable     (box_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    if (rst) begin
      leaf_box <= '0;
      leaf_slot <= '0;
    end else begin
      leaf_box <= merged_box;
      leaf_slot <= box_slot;
    end
  end

endmodule
