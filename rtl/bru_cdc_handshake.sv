// Request and acknowledge crossing

module bru_cdc_handshake #(
  parameter int ACK_WIDTH = 1
) (
  input  logic                 src_clk,
  input  logic                 src_req,
  output logic [ACK_WIDTH-1:0] src_ack,
  input  logic                 dst_clk,
  output logic                 dst_req,
  input  logic [ACK_WIDTH-1:0] dst_ack
);

  // Synchronize the request into the destination
  bru_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk(dst_clk),
    .d  (src_req),
    .q  (dst_req)
  );

  // Synchronize the acknowledge back to the source
  bru_sync #(
    .WIDTH(ACK_WIDTH)
  ) acknowledge_sync (
    .clk(src_clk),
    .d  (dst_ack),
    .q  (src_ack)
  );

endmodule
