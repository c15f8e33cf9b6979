// Box store

module bru_box_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Requests from the arbiter
  input  logic [7:0]    macro_req_valid,
  input  logic [7:0]    macro_req_write,
  input  logic [47:0]   macro_req_row,
  input  logic [191:0]  macro_req_wdata,

  // Read registers
  output logic [1535:0] read_data
);

  for (genvar m = 0; m < 8; m++) begin : bank

    logic         request_valid;
    logic         request_write;
    logic [5:0]   request_row;
    logic [191:0] request_wdata;
    logic         read_pending;
    logic [255:0] macro_rdata;
    logic [191:0] read_box;
    logic [63:0]  unused_rdata;
    logic         wdata_clk;
    logic         read_clk;

    // Request register beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        request_valid <= 1'b0;
        request_write <= 1'b0;
      end else begin
        request_valid <= macro_req_valid[m];
        request_write <= macro_req_write[m];
      end
    end

    always_ff @(posedge clk) begin
      request_row <= macro_req_row[6*m +: 6];
    end

    bru_clock_gate wdata_gate (
      .clk        (clk),
      .enable     ((macro_req_valid[m] & macro_req_write[m]) | rst),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      request_wdata <= macro_req_wdata;
    end

    // Bank macro, upper 64 bits unused
    bru_sram_64x256 sram (
      .clk         (clk),
      .chip_enable (request_valid),
      .write_enable(request_write),
      .address     (request_row),
      .write_data  ({64'd0, request_wdata}),
      .read_data   (macro_rdata)
    );

    assign unused_rdata = macro_rdata[255:192];

    // Read register beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= request_valid & ~request_write;
      end
    end

    bru_clock_gate read_gate (
      .clk        (clk),
      .enable     (read_pending | rst),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_box <= macro_rdata[191:0];
    end

    assign read_data[192*m +: 192] = read_box;

  end

endmodule
