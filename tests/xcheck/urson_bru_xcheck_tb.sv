// Four-state reset check

module urson_bru_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 0.470588;
  localparam real REG_HALF_NS = 2.0;
  localparam real REG_PHASE_NS = 0.7;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int REG_TIMEOUT = 100;
  localparam int PASS_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;

  // Register addresses and STATUS bits
  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;
  localparam logic [5:0] NODE_BASE = 6'd2;
  localparam logic [5:0] LEAF_COUNT = 6'd3;
  localparam logic [5:0] PARENT_COUNT = 6'd4;
  localparam logic [5:0] CONFIG = 6'd7;
  localparam int BUSY = 0;
  localparam int DONE = 1;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         tri_valid;
  logic         tri_ready;
  logic [287:0] tri_vertices;
  logic [8:0]   tri_slot;
  logic         tri_last;
  logic         sched_valid;
  logic         sched_ready;
  logic [63:0]  sched_desc;
  logic         node_valid;
  logic         node_ready;
  logic [511:0] node_data;
  logic [63:0]  node_byte_en;
  logic [31:0]  node_addr;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  urson_bru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_vertices(tri_vertices),
    .tri_slot    (tri_slot),
    .tri_last    (tri_last),
    .sched_valid (sched_valid),
    .sched_ready (sched_ready),
    .sched_desc  (sched_desc),
    .node_valid  (node_valid),
    .node_ready  (node_ready),
    .node_data   (node_data),
    .node_byte_en(node_byte_en),
    .node_addr   (node_addr),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int core_reset_cycles = 8;
  int reg_reset_cycles = 4;
  int core_edges = 0;
  int reg_edges = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int unknowns = 0;
  int failures = 0;
  logic [31:0] read_word;

  // Run both clocks from time zero
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  function automatic int count_unknown(input logic [511:0] value, input int width);
    int total = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        total++;
      end
    end
    return total;
  endfunction

  // Report an output with unknown bits
  task automatic check_output(input string name, input logic [511:0] value, input int width);
    int bits;
    bits = count_unknown(value, width);
    if (bits > 0) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xcheck: unknown %s at %0.3f ns: %0d of %0d bits X or Z", name, $realtime, bits, width);
      end
    end
  endtask

  // Check core outputs in mid-cycle once the core reset has acted
  always @(negedge clk) begin
    if (core_edges >= CHECK_FROM_EDGE) begin
      core_checks++;
      check_output("tri_ready", 512'(tri_ready), 1);
      check_output("sched_ready", 512'(sched_ready), 1);
      check_output("node_valid", 512'(node_valid), 1);
      check_output("node_addr", 512'(node_addr), 32);
      check_output("node_byte_en", 512'(node_byte_en), 64);
      check_output("node_data", node_data, 512);
      check_output("scan_out", 512'(scan_out), 8);
    end
  end

  // Check register-port outputs likewise
  always @(negedge reg_clk) begin
    if (reg_edges >= CHECK_FROM_EDGE) begin
      reg_checks++;
      check_output("reg_ack", 512'(reg_ack), 1);
      check_output("reg_rdata", 512'(reg_rdata), 32);
      check_output("scan_out", 512'(scan_out), 8);
    end
  end

  task automatic fail(input string reason);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("xcheck: error %s at %0.3f ns", reason, $realtime);
    end
  endtask

  // Four-phase register access
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %0d", address));
    end
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Wait for a handshake output of the core
  function automatic logic core_flag(input int which);
    case (which)
      0: return tri_ready;
      1: return sched_ready;
      default: return node_valid;
    endcase
  endfunction

  task automatic wait_core(input int which, input string name);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (core_flag(which) !== 1'b1 && waited < PASS_TIMEOUT);
    if (core_flag(which) !== 1'b1) begin
      fail($sformatf("%s stayed low", name));
    end
  endtask

  // Run a pass of one leaf and one parent, stopping at the first error
  task automatic run_pass();
    // Configure the pass
    reg_access(1'b1, NODE_BASE, 32'h4000_0000, read_word);
    reg_access(1'b1, LEAF_COUNT, 32'd1, read_word);
    reg_access(1'b1, PARENT_COUNT, 32'd1, read_word);
    reg_access(1'b0, CONFIG, '0, read_word);
    if (failures > 0) begin
      return;
    end
    $display("xcheck: CONFIG 0x%08h", read_word);
    reg_access(1'b1, CONTROL, 32'd1, read_word);
    reg_access(1'b0, STATUS, '0, read_word);
    $display("xcheck: STATUS 0x%08h after start", read_word);
    if (read_word[BUSY] !== 1'b1) begin
      fail("start not accepted");
      return;
    end

    // Send one triangle and one descriptor
    @(negedge clk);
    tri_vertices = {32'h4080_0000, 32'h4040_0000, 32'h4000_0000,
                    32'h3F80_0000, 32'h0000_0000, 32'hBF80_0000,
                    32'h3F00_0000, 32'h4000_0000, 32'h3F80_0000};
    tri_slot = 9'd0;
    tri_last = 1'b1;
    tri_valid = 1'b1;
    wait_core(0, "tri_ready");
    if (failures > 0) begin
      return;
    end
    @(negedge clk);
    tri_valid = 1'b0;
    sched_desc = {14'd0, 1'b1, 4'b0001, 9'd0, 9'd0, 9'd0, 9'd0, 9'd8};
    sched_valid = 1'b1;
    wait_core(1, "sched_ready");
    if (failures > 0) begin
      return;
    end
    @(negedge clk);
    sched_valid = 1'b0;
    wait_core(2, "node_valid");
    if (failures > 0) begin
      return;
    end
    $display("xcheck: node at 0x%08h", node_addr);

    // Wait for done
    for (int poll = 0; poll < 20; poll++) begin
      reg_access(1'b0, STATUS, '0, read_word);
      if (read_word[DONE] === 1'b1 || failures > 0) begin
        break;
      end
    end
    $display("xcheck: STATUS 0x%08h at the end", read_word);
    if (read_word[DONE] !== 1'b1) begin
      fail("pass not done");
    end
  endtask

  initial begin
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin end
    if ($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles)) begin end
    $display("xcheck: core reset %0d cycles, register reset %0d cycles", core_reset_cycles, reg_reset_cycles);

    // Idle inputs
    tri_valid = 1'b0;
    tri_vertices = '0;
    tri_slot = '0;
    tri_last = 1'b0;
    sched_valid = 1'b0;
    sched_desc = '0;
    node_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    fork
      begin
        // A count of zero gives a pulse that spans no rising edge
        if (core_reset_cycles == 0) begin
          #(CLK_HALF_NS / 2.0);
        end else begin
          repeat (core_reset_cycles) @(posedge clk);
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
      begin
        if (reg_reset_cycles == 0) begin
          #(REG_PHASE_NS / 2.0);
        end else begin
          repeat (reg_reset_cycles) @(posedge reg_clk);
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
    join
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Idle after reset
    repeat (20) @(posedge reg_clk);
    $display("xcheck: idle %0d core and %0d register checks, %0d unknown", core_checks, reg_checks, unknowns);

    run_pass();

    repeat (4) @(posedge reg_clk);
    $display("xcheck: total %0d core and %0d register checks, %0d unknown, %0d errors",
             core_checks, reg_checks, unknowns, failures);
    if (unknowns == 0 && failures == 0 && core_checks > 0 && reg_checks > 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("xcheck: error watchdog at %0.3f ns", $realtime);
    $display("xcheck: FAIL");
    $finish;
  end

endmodule
