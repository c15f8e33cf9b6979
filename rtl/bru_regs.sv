// Register file and core handshakes

module bru_regs #(
  parameter int BANKS = 8
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         start,
  output logic [31:0]  cfg_node_base,
  output logic [9:0]   cfg_leaf_count,
  output logic [9:0]   cfg_parent_count,
  input  logic         busy,
  input  logic         done,
  input  logic [31:0]  conflict_read,
  input  logic [31:0]  conflict_write,
  input  logic [191:0] root_box
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'd0;
  localparam logic [5:0] ADDRESS_STATUS = 6'd1;
  localparam logic [5:0] ADDRESS_NODE_BASE = 6'd2;
  localparam logic [5:0] ADDRESS_LEAF_COUNT = 6'd3;
  localparam logic [5:0] ADDRESS_PARENT_COUNT = 6'd4;
  localparam logic [5:0] ADDRESS_CONFLICT_READ = 6'd5;
  localparam logic [5:0] ADDRESS_CONFLICT_WRITE = 6'd6;
  localparam logic [5:0] ADDRESS_CONFIG = 6'd7;
  localparam logic [5:0] ADDRESS_ROOT_FIRST = 6'd8;
  localparam logic [5:0] ADDRESS_ROOT_LAST = 6'd13;
  localparam logic [7:0] STAGING_DEPTH = 8'd64;
  localparam logic [3:0] LOOP_LENGTH = 4'd8;

  // Register side
  logic         acknowledge;
  logic         start_request;
  logic         start_held;
  logic         snapshot_request;
  logic         notice_ack;
  logic         start_refused;
  logic         snapshot_valid;
  logic [31:0]  node_base;
  logic [9:0]   leaf_count;
  logic [9:0]   parent_count;
  logic [31:0]  launch_node_base;
  logic [9:0]   launch_leaf_count;
  logic [9:0]   launch_parent_count;
  logic [1:0]   start_answer_sync;
  logic         snapshot_ack_sync;
  logic         notice_sync;
  logic         access_idle;
  logic         start_write;
  logic         snapshot_read;
  logic         local_finish;
  logic         start_launch;
  logic         snapshot_launch;
  logic         start_answered;
  logic         held_answered;
  logic         start_accepted;
  logic         start_refused_now;
  logic         snapshot_answered;
  logic         start_finish;
  logic         read_finish;
  logic         node_base_write;
  logic         node_base_clk;
  logic         launch_clk;
  logic         read_data_clk;
  logic [31:0]  local_word;
  logic [31:0]  captured_word;
  logic [31:0]  config_word;
  logic         captured_known;

  // Core side
  logic         start_request_core;
  logic         snapshot_request_core;
  logic         notice_ack_core;
  logic [1:0]   start_answer;
  logic         snapshot_ack;
  logic         notice;
  logic         start_take;
  logic         start_accept;
  logic         snapshot_take;
  logic         config_clk;
  logic         snapshot_clk;
  logic         captured_busy;
  logic         captured_done;
  logic [31:0]  captured_conflict_read;
  logic [31:0]  captured_conflict_write;
  logic [191:0] captured_root_box;

  // Crossings
  // The start answer is two-rail (bit 0 accepted, bit 1 refused), so no answer word is sampled across the core reset.
  bru_cdc_handshake #(
    .ACK_WIDTH(2)
  ) start_crossing (
    .src_clk(reg_clk),
    .src_req(start_request),
    .src_ack(start_answer_sync),
    .dst_clk(clk),
    .dst_req(start_request_core),
    .dst_ack(start_answer)
  );

  bru_cdc_handshake #(
    .ACK_WIDTH(1)
  ) snapshot_crossing (
    .src_clk(reg_clk),
    .src_req(snapshot_request),
    .src_ack(snapshot_ack_sync),
    .dst_clk(clk),
    .dst_req(snapshot_request_core),
    .dst_ack(snapshot_ack)
  );

  bru_cdc_handshake #(
    .ACK_WIDTH(1)
  ) notice_crossing (
    .src_clk(clk),
    .src_req(notice),
    .src_ack(notice_ack_core),
    .dst_clk(reg_clk),
    .dst_req(notice_sync),
    .dst_ack(notice_ack)
  );

  // Decode the host access
  assign reg_ack = acknowledge & ~reg_rst;
  // A start request held across a register reset belongs to no host access
  assign access_idle = reg_req & ~acknowledge & ~(start_request & ~start_held) & ~snapshot_request;
  assign start_write = reg_write & (reg_addr == ADDRESS_CONTROL) & reg_wdata[0];
  assign snapshot_read = ~reg_write & ((reg_addr == ADDRESS_STATUS) | (reg_addr == ADDRESS_CONFLICT_READ) | (reg_addr == ADDRESS_CONFLICT_WRITE) | ((reg_addr >= ADDRESS_ROOT_FIRST) & (reg_addr <= ADDRESS_ROOT_LAST)));
  assign local_finish = access_idle & ~start_write & ~snapshot_read;

  // Launch a core request once the previous one has been answered and the answer has returned to zero
  assign start_launch = access_idle & start_write & ~start_request & ~notice_sync & (start_answer_sync == 2'b00) & ~reg_rst;
  assign snapshot_launch = access_idle & snapshot_read & ~notice_sync & ~snapshot_ack_sync;

  // Finish a core access, from the notice when the core is in reset
  assign start_answered = start_answer_sync[0] | start_answer_sync[1] | notice_sync;
  assign held_answered = start_request & start_held & start_answered;
  assign start_accepted = start_request & ~start_held & start_answer_sync[0];
  assign start_refused_now = (access_idle & start_write & notice_sync) | (start_request & ~start_held & ~start_answer_sync[0] & (start_answer_sync[1] | notice_sync));
  assign snapshot_answered = (access_idle & snapshot_read & notice_sync) | (snapshot_request & (snapshot_ack_sync | notice_sync));
  assign start_finish = start_accepted | start_refused_now;
  assign read_finish = (local_finish & ~reg_write) | snapshot_answered;

  // Access sequence
  // A register reset keeps a start request raised until the core answers it
  // (accepted, refused, or in reset), unacknowledged and marked as held, so
  // that the core takes a start either with the words copied at its launch
  // or not at all.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      acknowledge <= 1'b0;
      start_request <= start_request & ~start_answered;
      start_held <= start_request & ~start_answered;
      snapshot_request <= 1'b0;
      start_refused <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (start_launch) begin
        start_request <= 1'b1;
      end else if (start_finish | held_answered) begin
        start_request <= 1'b0;
      end
      if (held_answered) begin
        start_held <= 1'b0;
      end
      if (snapshot_launch) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_answered) begin
        snapshot_request <= 1'b0;
      end
      if (local_finish | start_finish | snapshot_answered) begin
        acknowledge <= 1'b1;
      end else if (~reg_req) begin
        acknowledge <= 1'b0;
      end
      if (start_accepted) begin
        start_refused <= 1'b0;
      end else if (start_refused_now) begin
        start_refused <= 1'b1;
      end
      if (snapshot_request & snapshot_ack_sync) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  // Acknowledge the core reset notice once no request is raised
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      notice_ack <= 1'b0;
    end else begin
      notice_ack <= notice_sync & ~start_request & ~snapshot_request;
    end
  end

  // Local registers
  assign node_base_write = local_finish & reg_write & (reg_addr == ADDRESS_NODE_BASE);

  bru_clock_gate node_base_gate (
    .clk        (reg_clk),
    .enable     (node_base_write | reg_rst),
    .test_enable(scan_en),
    .gated_clk  (node_base_clk)
  );

  always_ff @(posedge node_base_clk) begin
    if (reg_rst) begin
      node_base <= '0;
    end else begin
      node_base <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      leaf_count <= '0;
      parent_count <= '0;
    end else begin
      if (local_finish & reg_write & (reg_addr == ADDRESS_LEAF_COUNT)) begin
        leaf_count <= reg_wdata[9:0];
      end
      if (local_finish & reg_write & (reg_addr == ADDRESS_PARENT_COUNT)) begin
        parent_count <= reg_wdata[9:0];
      end
    end
  end

  // Copy of the configuration words at each start launch, which the core
  // captures; it changes only at a launch, which waits for the previous
  // start's answer to return to zero
  bru_clock_gate launch_gate (
    .clk        (reg_clk),
    .enable     (start_launch),
    .test_enable(scan_en),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_node_base <= node_base;
    launch_leaf_count <= leaf_count;
    launch_parent_count <= parent_count;
  end

  // Read data
  assign config_word = {12'd0, LOOP_LENGTH, STAGING_DEPTH, 8'(BANKS)};

  always_comb begin
    case (reg_addr)
      ADDRESS_NODE_BASE: local_word = node_base;
      ADDRESS_LEAF_COUNT: local_word = {22'd0, leaf_count};
      ADDRESS_PARENT_COUNT: local_word = {22'd0, parent_count};
      ADDRESS_CONFIG: local_word = config_word;
      default: local_word = '0;
    endcase
  end

  // Captured words, zero until the first snapshot after a register reset
  assign captured_known = snapshot_valid | snapshot_ack_sync;

  always_comb begin
    case (reg_addr)
      ADDRESS_STATUS: captured_word = {28'd0, notice_sync, start_refused, captured_done & captured_known & ~notice_sync, captured_busy & captured_known & ~notice_sync};
      ADDRESS_CONFLICT_READ: captured_word = captured_known ? captured_conflict_read : '0;
      ADDRESS_CONFLICT_WRITE: captured_word = captured_known ? captured_conflict_write : '0;
      6'd8: captured_word = captured_known ? captured_root_box[31:0] : '0;
      6'd9: captured_word = captured_known ? captured_root_box[63:32] : '0;
      6'd10: captured_word = captured_known ? captured_root_box[95:64] : '0;
      6'd11: captured_word = captured_known ? captured_root_box[127:96] : '0;
      6'd12: captured_word = captured_known ? captured_root_box[159:128] : '0;
      6'd13: captured_word = captured_known ? captured_root_box[191:160] : '0;
      default: captured_word = '0;
    endcase
  end

  bru_clock_gate read_data_gate (
    .clk        (reg_clk),
    .enable     (read_finish | reg_rst),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (snapshot_read) begin
      reg_rdata <= captured_word;
    end else begin
      reg_rdata <= local_word;
    end
  end

  // Core reset notice, set by the core reset and cleared by the register side
  always_ff @(posedge clk) begin
    if (rst) begin
      notice <= 1'b1;
    end else if (notice_ack_core & ~start_request_core & ~snapshot_request_core) begin
      notice <= 1'b0;
    end
  end

  // Answer the start request
  assign start_take = start_request_core & (start_answer == 2'b00) & ~notice;
  assign start_accept = start_take & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_answer <= 2'b00;
      start <= 1'b0;
    end else begin
      start <= start_accept;
      if (~start_request_core) begin
        start_answer <= 2'b00;
      end else if (start_take) begin
        start_answer <= {busy, ~busy};
      end
    end
  end

  // Capture the configuration with an accepted start
  bru_clock_gate config_gate (
    .clk        (clk),
    .enable     (start_accept | rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_node_base <= '0;
      cfg_leaf_count <= '0;
      cfg_parent_count <= '0;
    end else begin
      cfg_node_base <= launch_node_base;
      cfg_leaf_count <= launch_leaf_count;
      cfg_parent_count <= launch_parent_count;
    end
  end

  // Answer the snapshot request
  assign snapshot_take = snapshot_request_core & ~snapshot_ack & ~notice & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else if (~snapshot_request_core) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end
  end

  // Capture the core results at once
  // The gate takes no reset term and the words have no reset, because the register side reads them during a core reset.
  bru_clock_gate snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    captured_busy <= busy;
    captured_done <= done;
    captured_conflict_read <= conflict_read;
    captured_conflict_write <= conflict_write;
    captured_root_box <= root_box;
  end

endmodule
