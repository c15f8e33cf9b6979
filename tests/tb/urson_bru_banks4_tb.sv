// Urson-BRU four-bank testbench

module urson_bru_banks4_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DEFAULT_PERIOD_NS = 0.941176;
  localparam real REG_HALF_PERIOD_NS = 2.0;
  localparam real REG_PHASE_NS = 1.313;
  localparam int REG_TIMEOUT = 200;
  localparam logic [31:0] NODE_BASE_VALUE = 32'h4000_1000;
  localparam logic [31:0] CONFIG_VALUE = 32'h0008_4004;
  localparam logic [63:0] NODE_BYTE_ENABLES = 64'h0000_00FF_FFFF_FFFF;

  // Register addresses
  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;
  localparam logic [5:0] NODE_BASE = 6'd2;
  localparam logic [5:0] LEAF_COUNT = 6'd3;
  localparam logic [5:0] PARENT_COUNT = 6'd4;
  localparam logic [5:0] CONFLICT_READ = 6'd5;
  localparam logic [5:0] CONFLICT_WRITE = 6'd6;
  localparam logic [5:0] CONFIG = 6'd7;
  localparam logic [5:0] ROOT_BOX = 6'd8;

  // One triangle a leaf, in the order of their slots 3, 0, 1, 6, 2 and 10
  localparam int LEAVES = 6;
  localparam logic [299:0] TRIANGLES [LEAVES] = '{
    300'h203bf00000040e00000400000003f8000003e80000040900000c0400000400000003f800000,
    300'h20040800000bf800000c08000004110000040600000c0000000400000003f800000c0c00000,
    300'h20141400000c0a000003fc0000040c00000c00000004040000040400000c10000003f000000,
    300'h206415000004160000041300000412800004130000041400000412000004120000041200000,
    300'h202c000000040000000000000003f8000003f8000003f800000bf800000bf800000bf800000,
    300'h20a3f800000c080000040c0000040200000000000004110000000000000c040000040a00000
  };

  // Parents 300 to 303 of one level, reading banks 3, then 0 and 1, then 2, then 2 twice
  localparam int PARENTS = 4;
  localparam logic [63:0] DESCRIPTORS [PARENTS] = '{
    64'h0000_2000_0000_072c,
    64'h0004_6000_0004_012d,
    64'h0008_2000_0000_0d2e,
    64'h000e_6000_0028_052f
  };

  // Expected nodes from the reference model, address above data
  localparam logic [351:0] NODES [PARENTS] = '{
    352'h40001000_000000ffffff000000ffffff000000ffffff80d8e00000000a5d2e96c04000003e8000003f800000,
    352'h40001040_000000ffffff000000ffffffa0609010006870b8400070001a61309840000000c1000000c0c00000,
    352'h40001080_000000ffffff000000ffffff000000ffffffc080800000000a592e96412000004120000041200000,
    352'h400010c0_000000ffffff000000ffffff9080a040006060c0200060001a5d2e98c0000000c0800000bf800000
  };
  localparam logic [31:0] ROOT_WORDS [6] = '{
    32'hbf80_0000, 32'hc080_0000, 32'hc000_0000, 32'h4110_0000, 32'h4000_0000, 32'h4020_0000
  };

  // Node spacing after node 0 and conflict counts by the arbiter rule
  localparam int SPACING [PARENTS] = '{0, 1, 2, 4};
  localparam logic [31:0] EXPECTED_CONFLICT_READ = 32'd1;
  localparam logic [31:0] EXPECTED_CONFLICT_WRITE = 32'd0;

  // Design ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic tri_valid;
  logic tri_ready;
  logic [287:0] tri_vertices;
  logic [8:0] tri_slot;
  logic tri_last;
  logic sched_valid;
  logic sched_ready;
  logic [63:0] sched_desc;
  logic node_valid;
  logic node_ready;
  logic [511:0] node_data;
  logic [63:0] node_byte_en;
  logic [31:0] node_addr;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  urson_bru #(
    .BANKS(4)
  ) dut (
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

  // Clocks
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_PERIOD_NS);
      reg_clk = ~reg_clk;
    end
  end

  // Failure report
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Count clk cycles and record each accepted node
  int clock_cycle = 0;
  int nodes_seen = 0;
  int node_cycle [PARENTS];

  always @(posedge clk) begin
    if (node_valid && node_ready) begin
      if (nodes_seen >= PARENTS) begin
        fail($sformatf("node %0d presented at %h, beyond the pass", nodes_seen, node_addr));
      end else if (node_addr !== NODES[nodes_seen][351:320] || node_data[319:0] !== NODES[nodes_seen][319:0] ||
                   node_data[511:320] !== '0 || node_byte_en !== NODE_BYTE_ENABLES) begin
        $display("  expected address %h data %h", NODES[nodes_seen][351:320], NODES[nodes_seen][319:0]);
        $display("  got      address %h data %h", node_addr, node_data[319:0]);
        $display("  byte enables %h, data bits 511:320 %h", node_byte_en, node_data[511:320]);
        fail($sformatf("node %0d differs", nodes_seen));
      end else begin
        node_cycle[nodes_seen] = clock_cycle;
      end
      nodes_seen = nodes_seen + 1;
    end
    clock_cycle = clock_cycle + 1;
  end

  // Register host
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to word %0d got no reg_ack", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after word %0d", address));
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_word(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("%s: word %0d reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Stream drivers
  task automatic drive_triangles();
    for (int i = 0; i < LEAVES; i++) begin
      @(negedge clk);
      tri_valid = 1'b1;
      tri_last = TRIANGLES[i][297];
      tri_slot = TRIANGLES[i][296:288];
      tri_vertices = TRIANGLES[i][287:0];
      do begin
        @(posedge clk);
      end while (!tri_ready);
    end
    @(negedge clk);
    tri_valid = 1'b0;
  endtask

  task automatic drive_descriptors();
    for (int i = 0; i < PARENTS; i++) begin
      @(negedge clk);
      sched_valid = 1'b1;
      sched_desc = DESCRIPTORS[i];
      do begin
        @(posedge clk);
      end while (!sched_ready);
    end
    @(negedge clk);
    sched_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    #(20000.0);
    fail("watchdog after 20 us");
  end

  // Four-bank pass
  initial begin
    logic [31:0] status;
    int waited;

    // Quiet inputs and both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    node_ready = 1'b1;
    tri_valid = 1'b0;
    tri_vertices = '0;
    tri_slot = '0;
    tri_last = 1'b0;
    sched_valid = 1'b0;
    sched_desc = '0;

    // Release both resets away from the edges
    repeat (12) @(posedge clk);
    #(period_ns * 0.33);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #(0.9);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    // Wait for the core reset notice to clear
    waited = 0;
    do begin
      reg_access(1'b0, STATUS, '0, status);
      waited = waited + 1;
      if (waited > 40) begin
        fail("STATUS.core_reset never cleared after reset");
      end
    end while (status[3]);
    expect_word(CONFIG, CONFIG_VALUE, "CONFIG with four banks");

    // Program and start one pass
    $display("pass: %0d leaves, %0d parents of one level, node_ready high", LEAVES, PARENTS);
    reg_write_word(NODE_BASE, NODE_BASE_VALUE);
    reg_write_word(LEAF_COUNT, 32'(LEAVES));
    reg_write_word(PARENT_COUNT, 32'(PARENTS));
    fork
      drive_descriptors();
      drive_triangles();
    join_none
    reg_write_word(CONTROL, 32'h1);

    // Wait for every node
    waited = 0;
    while (nodes_seen < PARENTS) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("pass stalled after %0d of %0d nodes", nodes_seen, PARENTS));
      end
    end
    wait_cycles(20);
    if (nodes_seen != PARENTS) begin
      fail($sformatf("%0d nodes sent for %0d parents", nodes_seen, PARENTS));
    end

    // Node spacing follows the last read grant of each parent
    for (int i = 0; i < PARENTS; i++) begin
      $display("node %0d left %0d cycles after node 0", i, node_cycle[i] - node_cycle[0]);
    end
    for (int i = 1; i < PARENTS; i++) begin
      if (node_cycle[i] - node_cycle[0] != SPACING[i]) begin
        fail($sformatf("node %0d left %0d cycles after node 0, expected %0d", i, node_cycle[i] - node_cycle[0],
                       SPACING[i]));
      end
    end

    // Status, counters and root box
    waited = 0;
    do begin
      reg_access(1'b0, STATUS, '0, status);
      waited = waited + 1;
      if (waited > 20) begin
        fail("STATUS.done not set after every node was accepted");
      end
    end while (!status[1]);
    expect_word(STATUS, 32'h2, "STATUS after the pass");
    expect_word(CONFLICT_READ, EXPECTED_CONFLICT_READ, "CONFLICT_READ");
    expect_word(CONFLICT_WRITE, EXPECTED_CONFLICT_WRITE, "CONFLICT_WRITE");
    for (int i = 0; i < 6; i++) begin
      expect_word(ROOT_BOX + 6'(i), ROOT_WORDS[i], "ROOT_BOX");
    end
    $display("conflicts read %0d write %0d, as the arbiter rule gives", EXPECTED_CONFLICT_READ,
             EXPECTED_CONFLICT_WRITE);
    $display("BENCH PASS");
    $finish;
  end

endmodule
