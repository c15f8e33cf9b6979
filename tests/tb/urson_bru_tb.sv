// Urson-BRU top-level testbench

module urson_bru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case table sizes
  localparam int TRIANGLE_LIMIT = 8192;
  localparam int DESCRIPTOR_LIMIT = 512;
  localparam int NODE_LIMIT = 512;
  localparam int META_WORDS = 16;
  localparam logic [31:0] NOT_MODELLED = 32'hFFFF_FFFF;

  // Port and clock constants
  localparam logic [63:0] NODE_BYTE_ENABLES = 64'h0000_00FF_FFFF_FFFF;
  localparam real DEFAULT_PERIOD_NS = 0.941176;
  localparam real REG_HALF_PERIOD_NS = 2.0;
  localparam real REG_PHASE_NS = 1.313;
  localparam real SETTLE_NS = 0.02;
  localparam int REG_TIMEOUT = 200;
  localparam int STAGING_DEPTH = 64;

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

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int START_REFUSED = 2;
  localparam int CORE_RESET = 3;

  // node_ready modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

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

  // Clocks
  real period_ns;
  real clk_half_ns;

  // Clock restart, parked low
  bit park_clocks = 1'b0;
  bit clk_parked = 1'b0;
  bit reg_clk_parked = 1'b0;
  real clk_restart_ns = 0.0;
  real reg_restart_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      if (!clk && park_clocks) begin
        clk_parked = 1'b1;
        wait (!park_clocks);
        clk_parked = 1'b0;
        #(clk_restart_ns);
      end
      clk = ~clk;
    end
  end

  // Give reg_clk a phase that never lines up with clk
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_PERIOD_NS);
      if (!reg_clk && park_clocks) begin
        reg_clk_parked = 1'b1;
        wait (!park_clocks);
        reg_clk_parked = 1'b0;
        #(reg_restart_ns);
      end
      reg_clk = ~reg_clk;
    end
  end

  // Park both clocks low, then restart them with a new clk period and first rising edges
  task automatic set_clocks(input real clk_period, input real clk_first_ns, input real reg_first_ns);
    park_clocks = 1'b1;
    wait (clk_parked && reg_clk_parked);
    clk_half_ns = clk_period / 2.0;
    clk_restart_ns = clk_first_ns;
    reg_restart_ns = reg_first_ns;
    #(1.0);
    park_clocks = 1'b0;
    @(posedge clk);
    @(posedge reg_clk);
  endtask

  // Failure report, led by the trial in progress where a test names one
  bit failed = 1'b0;
  string trial_label = "";

  task automatic fail(input string reason);
    string message;
    message = trial_label == "" ? reason : {trial_label, ": ", reason};
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    end
    $finish;
  endtask

  // Pseudo-random numbers, independent of the simulator's seed
  logic [31:0] random_state = 32'h1234_5679;

  function automatic logic [31:0] next_random();
    if (random_state == '0) begin
      random_state = 32'h1234_5679;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Case data
  string case_name = "";
  string case_root = "tests/cases";
  logic [31:0] meta [META_WORDS];
  logic [299:0] triangles [TRIANGLE_LIMIT];
  logic [63:0] descriptors [DESCRIPTOR_LIMIT];
  logic [351:0] expected_nodes [NODE_LIMIT];

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    for (int i = 0; i < META_WORDS; i++) begin
      meta[i] = 32'hDEAD_0000;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[1] === 32'hDEAD_0000 || meta[15] === 32'hDEAD_0000) begin
      fail({"case files missing or short in ", folder});
    end
    if (meta[3] > TRIANGLE_LIMIT || meta[4] > DESCRIPTOR_LIMIT || meta[15] > NODE_LIMIT) begin
      fail({"case too large for the bench tables: ", name});
    end
    if (meta[1] > 512 || meta[2] > 511 || meta[15] != meta[2] || meta[4] != meta[2]) begin
      fail({"case meta words are inconsistent: ", name});
    end
    if (meta[3] > 0) begin
      $readmemh({folder, "/tri.hex"}, triangles);
    end
    if (meta[4] > 0) begin
      $readmemh({folder, "/desc.hex"}, descriptors);
      $readmemh({folder, "/nodes.hex"}, expected_nodes);
    end
    case_name = name;
    $display("case %s: %0d leaves, %0d triangles, %0d parents", name, meta[1], meta[3], meta[2]);
  endtask

  // Pass state used by the checkers and the tests
  int clock_cycle = 0;
  logic [31:0] pass_base = '0;
  bit tri_open = 1'b0;
  int leaf_limit = 0;
  int tri_beats = 0;
  int tri_lasts = 0;
  bit sched_open = 1'b0;
  int parent_limit = 0;
  int descriptors_taken = 0;
  int node_limit = 0;
  int nodes_checked = 0;
  int nodes_seen = 0;
  int descriptor_total = 0;
  int node_cycle [NODE_LIMIT];
  int core_reset_aborts = 0;

  // Core reset tracking, counted in clk edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit core_judged = 1'b0;

  // Previous samples of the core outputs
  logic [2:0] core_handshake_settled = '0;
  bit core_settled_valid = 1'b0;
  logic previous_node_valid = 1'b0;
  logic previous_node_ready = 1'b0;
  logic [607:0] previous_node_outputs = '0;
  bit previous_node_sampled = 1'b0;

  // Sample the handshake outputs just after each edge
  always @(posedge clk) begin
    #(SETTLE_NS);
    core_handshake_settled = {tri_ready, sched_ready, node_valid};
    core_settled_valid = core_judged;
  end

  // Compare one accepted node with the expected list
  task automatic check_node();
    logic [351:0] expected;
    logic [31:0] expected_address;
    expected = expected_nodes[nodes_seen];
    expected_address = expected[351:320] - meta[0] + pass_base;
    if (nodes_seen < nodes_checked && (node_addr !== expected_address || node_data[319:0] !== expected[319:0])) begin
      $display("node %0d of case %s differs", nodes_seen, case_name);
      $display("  expected address %h data %h", expected_address, expected[319:0]);
      $display("  got      address %h data %h", node_addr, node_data[319:0]);
      fail($sformatf("node %0d mismatch at address %h, expected %h", nodes_seen, node_addr, expected_address));
    end
    node_cycle[nodes_seen] = clock_cycle;
    nodes_seen = nodes_seen + 1;
  endtask

  // Core-side stream checker
  always @(posedge clk) begin
    bit quiet;
    logic [607:0] node_outputs;
    quiet = (!rst_n && core_low_edges >= 3) || (rst_n && core_reset_acted && core_high_edges < 2);
    node_outputs = {node_addr, node_byte_en, node_data};

    // Abort the pass once the reset has acted
    if (quiet && !core_judged) begin
      core_judged = 1'b1;
    end
    if (quiet && (tri_open || sched_open || nodes_seen < node_limit)) begin
      tri_open = 1'b0;
      sched_open = 1'b0;
      node_limit = nodes_seen;
      core_reset_aborts = core_reset_aborts + 1;
      $display("core reset acted at cycle %0d, pass aborted after %0d nodes", clock_cycle, nodes_seen);
    end

    if (core_judged) begin
      // Handshake outputs in reset and between edges
      if ($isunknown({tri_ready, sched_ready, node_valid})) begin
        fail("unknown value on a core handshake output");
      end
      if (quiet && (tri_ready || sched_ready || node_valid)) begin
        fail("core handshake output high while the core reset is active");
      end
      if (quiet && (node_addr != '0 || node_data != '0)) begin
        fail("node outputs not cleared by the core reset");
      end
      if (core_settled_valid && {tri_ready, sched_ready, node_valid} != core_handshake_settled) begin
        fail("core handshake output changed away from a rising clk edge");
      end

      // Node stream form
      if (node_valid) begin
        if ($isunknown({node_addr, node_byte_en, node_data})) begin
          fail("unknown value on node outputs while node_valid");
        end
        if (node_byte_en != NODE_BYTE_ENABLES) begin
          fail($sformatf("node_byte_en %h", node_byte_en));
        end
        if (node_data[511:320] != '0) begin
          fail("node_data[511:320] not zero at the port");
        end
        if (nodes_seen >= node_limit) begin
          fail($sformatf("node presented at %h with no node due", node_addr));
        end
      end

      // Node stream hold rules
      if (previous_node_sampled && rst_n && core_high_edges >= 3) begin
        if (previous_node_valid && !previous_node_ready) begin
          if (!node_valid) begin
            fail("node_valid fell before node_ready");
          end
          if (node_outputs != previous_node_outputs) begin
            fail("node outputs changed while waiting for node_ready");
          end
        end else if (!node_valid && node_outputs != previous_node_outputs) begin
          fail("node outputs changed while node_valid is low");
        end
      end
      if (node_valid && node_ready) begin
        check_node();
      end

      // Triangle stream window
      if (tri_ready && (!tri_open || tri_lasts >= leaf_limit)) begin
        fail($sformatf("tri_ready high outside the leaf phase (%0d of %0d leaves)", tri_lasts, leaf_limit));
      end
      if (tri_valid && tri_ready) begin
        tri_beats = tri_beats + 1;
        if (tri_last) begin
          tri_lasts = tri_lasts + 1;
        end
      end

      // Schedule stream window
      if (sched_ready && (!sched_open || descriptors_taken >= parent_limit)) begin
        fail($sformatf("sched_ready high outside the pass (%0d of %0d descriptors)", descriptors_taken, parent_limit));
      end
      if (sched_valid && sched_ready) begin
        descriptors_taken = descriptors_taken + 1;
      end

      previous_node_valid = node_valid;
      previous_node_ready = node_ready;
      previous_node_outputs = node_outputs;
      previous_node_sampled = 1'b1;
    end

    // Count edges against the reset pin
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 2) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges = core_high_edges + 1;
      end
      if (core_high_edges >= 2) begin
        core_reset_acted = 1'b0;
      end
    end
    clock_cycle = clock_cycle + 1;
  end

  // Register reset tracking, counted in reg_clk edges
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_reset_acted = 1'b0;
  bit reg_judged = 1'b0;
  logic reg_ack_settled = 1'b0;
  bit reg_settled_valid = 1'b0;
  logic previous_reg_ack = 1'b0;
  logic previous_reg_req = 1'b0;
  int reg_cycle = 0;

  always @(posedge reg_clk) begin
    #(SETTLE_NS);
    reg_ack_settled = reg_ack;
    reg_settled_valid = reg_judged;
  end

  // Register-side handshake checker
  always @(posedge reg_clk) begin
    bit quiet;
    quiet = (!reg_rst_n && reg_low_edges >= 3) || (reg_rst_n && reg_reset_acted && reg_high_edges < 2);
    if (quiet) begin
      reg_judged = 1'b1;
    end
    if (reg_judged) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      if (quiet && reg_ack) begin
        fail("reg_ack high while the register reset is active");
      end
      if (reg_settled_valid && reg_ack != reg_ack_settled) begin
        fail("reg_ack changed away from a rising reg_clk edge");
      end

      // Four-phase order, outside resets
      if (reg_rst_n && reg_high_edges >= 3) begin
        if (reg_ack && !previous_reg_ack && !reg_req) begin
          fail("reg_ack rose without reg_req");
        end
        if (!reg_ack && previous_reg_ack && previous_reg_req) begin
          fail("reg_ack fell while reg_req was still high");
        end
      end
      previous_reg_ack = reg_ack;
      previous_reg_req = reg_req;
    end

    if (!reg_rst_n) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges >= 2) begin
        reg_reset_acted = 1'b1;
      end
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000) begin
        reg_high_edges = reg_high_edges + 1;
      end
      if (reg_high_edges >= 2) begin
        reg_reset_acted = 1'b0;
      end
    end
    reg_cycle = reg_cycle + 1;
  end

  // Register host
  int last_ack_cycle = 0;

  // Rise times of the last request and acknowledge
  real request_rise_ns = 0.0;
  real ack_rise_ns = 0.0;

  always @(posedge reg_req) begin
    request_rise_ns = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to word %0d got no reg_ack", address));
      end
    end
    read_data = reg_rdata;
    last_ack_cycle = clock_cycle;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("unknown reg_rdata from word %0d", address));
    end

    // Close the handshake
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'(next_random());
    reg_addr = 6'(next_random());
    reg_wdata = next_random();
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0) begin
        break;
      end
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after word %0d", address));
      end
    end
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_word(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: word %0d reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Poll STATUS until the core has left its reset notice
  task automatic wait_core_notice_clear();
    logic [31:0] status;
    for (int polls = 0; polls < 40; polls++) begin
      reg_read_word(STATUS, status);
      if (!status[CORE_RESET]) begin
        return;
      end
    end
    fail("STATUS.core_reset never cleared after the core reset");
  endtask

  // Stream drivers
  bit stop_streams = 1'b0;
  bit triangle_driver_busy = 1'b0;
  bit descriptor_driver_busy = 1'b0;
  int node_ready_mode = READY_HIGH;
  int ready_burst = 0;

  task automatic drive_triangle_idle();
    tri_valid = 1'b0;
    tri_vertices = {9{next_random()}};
    tri_slot = 9'(next_random());
    tri_last = 1'(next_random());
  endtask

  task automatic drive_descriptor_idle();
    sched_valid = 1'b0;
    sched_desc = {next_random(), next_random()};
  endtask

  task automatic triangle_driver(input int gap_percent, input bit offer_extra);
    int index;
    logic [299:0] beat;
    index = 0;
    triangle_driver_busy = 1'b1;
    while (!stop_streams && (index < int'(meta[3]) || offer_extra)) begin
      @(negedge clk);
      if (stop_streams) begin
        break;
      end
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        drive_triangle_idle();
        continue;
      end

      // Present one beat and hold it until taken
      if (index < int'(meta[3])) begin
        beat = triangles[index];
      end else begin
        beat = {2'b00, 1'b1, 9'(next_random()), {9{next_random()}}};
      end
      tri_valid = 1'b1;
      tri_last = beat[297];
      tri_slot = beat[296:288];
      tri_vertices = beat[287:0];
      do begin
        @(posedge clk);
      end while (!tri_ready && !stop_streams);
      if (tri_ready) begin
        index = index + 1;
      end
    end
    @(negedge clk);
    drive_triangle_idle();
    triangle_driver_busy = 1'b0;
  endtask

  task automatic descriptor_driver(input int gap_percent, input bit offer_extra);
    int index;
    index = 0;
    descriptor_driver_busy = 1'b1;
    while (!stop_streams && (index < descriptor_total || offer_extra)) begin
      @(negedge clk);
      if (stop_streams) begin
        break;
      end
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        drive_descriptor_idle();
        continue;
      end
      sched_valid = 1'b1;
      if (index < descriptor_total) begin
        sched_desc = descriptors[index];
      end else begin
        sched_desc = {next_random(), next_random()};
      end
      do begin
        @(posedge clk);
      end while (!sched_ready && !stop_streams);
      if (sched_ready) begin
        index = index + 1;
      end
    end
    @(negedge clk);
    drive_descriptor_idle();
    descriptor_driver_busy = 1'b0;
  endtask

  // Drive node_ready, with runs of either level in random mode
  always @(negedge clk) begin
    if (node_ready_mode == READY_LOW) begin
      node_ready = 1'b0;
    end else if (node_ready_mode == READY_HIGH) begin
      node_ready = 1'b1;
    end else if (node_ready_mode == READY_BURSTS) begin
      if (ready_burst == 0) begin
        node_ready = ~node_ready;
        ready_burst = 1 + random_below(3);
      end
      ready_burst = ready_burst - 1;
    end else begin
      if (ready_burst == 0) begin
        node_ready = random_below(100) < 60;
        ready_burst = 1 + random_below(6);
        if (random_below(100) < 3) begin
          node_ready = 1'b0;
          ready_burst = 30 + random_below(50);
        end
      end
      ready_burst = ready_burst - 1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_streams(input int tri_gap, input int sched_gap, input bit offer_extra);
    fork
      triangle_driver(tri_gap, offer_extra);
      descriptor_driver(sched_gap, offer_extra);
    join_none
    @(negedge clk);
  endtask

  task automatic stop_stream_drivers();
    @(negedge clk);
    stop_streams = 1'b1;
    while (triangle_driver_busy || descriptor_driver_busy) begin
      @(negedge clk);
    end
    stop_streams = 1'b0;
  endtask

  // Pass control
  int start_ack_cycle = 0;
  int pass_count = 0;

  task automatic program_pass(input logic [31:0] base, input logic [31:0] leaves, input logic [31:0] parents);
    reg_write_word(NODE_BASE, base);
    reg_write_word(LEAF_COUNT, leaves);
    reg_write_word(PARENT_COUNT, parents);
    expect_word(NODE_BASE, base, "NODE_BASE read-back");
    expect_word(LEAF_COUNT, leaves & 32'h3FF, "LEAF_COUNT read-back");
    expect_word(PARENT_COUNT, parents & 32'h3FF, "PARENT_COUNT read-back");
  endtask

  // Arm the checkers for a pass before its start can reach the core
  task automatic open_pass(input logic [31:0] base, input int leaves, input int parents);
    @(negedge clk);
    pass_base = base;
    nodes_seen = 0;
    node_limit = parents;
    nodes_checked = parents < int'(meta[2]) ? parents : int'(meta[2]);
    descriptor_total = parents;
    tri_beats = 0;
    tri_lasts = 0;
    leaf_limit = leaves;
    tri_open = 1'b1;
    descriptors_taken = 0;
    parent_limit = parents;
    sched_open = 1'b1;
  endtask

  task automatic start_pass();
    logic [31:0] status;
    reg_write_word(CONTROL, 32'h1);
    start_ack_cycle = last_ack_cycle;
    reg_read_word(STATUS, status);
    if (status[START_REFUSED]) begin
      fail("start refused while the core was idle");
    end
    if (nodes_seen < node_limit && (!status[BUSY] || status[DONE])) begin
      fail($sformatf("STATUS %h during a pass, expected busy and not done", status));
    end
    pass_count = pass_count + 1;
  endtask

  task automatic wait_pass_end(input int cycle_limit);
    logic [31:0] status;
    int waited;
    bit done;
    waited = 0;
    while (nodes_seen < node_limit) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > cycle_limit) begin
        fail($sformatf("pass stalled after %0d of %0d nodes", nodes_seen, node_limit));
      end
    end

    // Poll STATUS until done
    done = 1'b0;
    for (int polls = 0; polls < 20 && !done; polls++) begin
      reg_read_word(STATUS, status);
      done = status[DONE];
    end
    if (!done) begin
      fail("STATUS.done not set after every node was accepted");
    end
    if (status[BUSY]) begin
      fail("STATUS busy and done together");
    end
    if (tri_lasts != leaf_limit || descriptors_taken != parent_limit) begin
      fail($sformatf("pass done with %0d of %0d leaves and %0d of %0d descriptors taken",
                     tri_lasts, leaf_limit, descriptors_taken, parent_limit));
    end
    stop_stream_drivers();
  endtask

  logic [31:0] conflicts_read = '0;
  logic [31:0] conflicts_write = '0;

  task automatic check_results(input bit check_conflicts);
    if (node_limit == int'(meta[2])) begin
      for (int i = 0; i < 6; i++) begin
        expect_word(ROOT_BOX + 6'(i), meta[7 + i], "ROOT_BOX");
      end
    end else begin
      check_conflicts = 1'b0;
    end
    reg_read_word(CONFLICT_READ, conflicts_read);
    reg_read_word(CONFLICT_WRITE, conflicts_write);
    $display("pass %0d done: %0d nodes, conflicts read %0d write %0d", pass_count, nodes_seen,
             conflicts_read, conflicts_write);
    if (check_conflicts && meta[5] != NOT_MODELLED && conflicts_read != meta[5]) begin
      fail($sformatf("CONFLICT_READ %0d, expected %0d", conflicts_read, meta[5]));
    end
    if (check_conflicts && meta[6] != NOT_MODELLED && conflicts_write != meta[6]) begin
      fail($sformatf("CONFLICT_WRITE %0d, expected %0d", conflicts_write, meta[6]));
    end
  endtask

  function automatic int pass_cycle_limit();
    return 4000 + 40 * int'(meta[3] + meta[4]);
  endfunction

  // Run one pass of the loaded case, cut after the given number of parents
  task automatic run_cut_pass(input logic [31:0] base, input int parents, input int tri_gap, input int sched_gap,
                              input int ready_mode, input bit offer_extra);
    bit clean;
    clean = tri_gap == 0 && sched_gap == 0 && ready_mode == READY_HIGH;
    $display("pass %0d: case %s, %0d parents, base %h, gaps %0d/%0d, node_ready mode %0d", pass_count + 1,
             case_name, parents, base, tri_gap, sched_gap, ready_mode);
    program_pass(base, meta[1], parents);
    open_pass(base, int'(meta[1]), parents);
    node_ready_mode = ready_mode;
    start_streams(tri_gap, sched_gap, offer_extra);
    start_pass();
    wait_pass_end(pass_cycle_limit());
    check_results(clean);
  endtask

  task automatic run_pass(input logic [31:0] base, input int tri_gap, input int sched_gap, input int ready_mode,
                          input bit offer_extra);
    run_cut_pass(base, int'(meta[2]), tri_gap, sched_gap, ready_mode, offer_extra);
  endtask

  // Start without arming the checkers, for starts that must be refused
  task automatic refused_start(input string what);
    logic [31:0] status;
    reg_write_word(CONTROL, 32'h1);
    reg_read_word(STATUS, status);
    if (!status[START_REFUSED]) begin
      fail($sformatf("%s: start not refused, STATUS %h", what, status));
    end
  endtask

  task automatic check_config(output int banks);
    logic [31:0] config_word;
    reg_read_word(CONFIG, config_word);
    banks = int'(config_word[7:0]);
    if ((banks != 4 && banks != 8) || config_word[15:8] != 8'(STAGING_DEPTH) || config_word[19:16] != 4'd8 ||
        config_word[31:20] != '0) begin
      fail($sformatf("CONFIG reads %h", config_word));
    end
  endtask

  // Check the core results that a core reset clears
  task automatic check_core_cleared(input bit refused_flag);
    expect_word(STATUS, refused_flag ? 32'h4 : 32'h0, "STATUS after the core reset");
    expect_word(CONFLICT_READ, '0, "CONFLICT_READ after the core reset");
    expect_word(CONFLICT_WRITE, '0, "CONFLICT_WRITE after the core reset");
    for (int i = 0; i < 6; i++) begin
      expect_word(ROOT_BOX + 6'(i), '0, "ROOT_BOX after the core reset");
    end
  endtask

  // Assert the core reset away from both clock edges
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
  endtask

  task automatic assert_register_reset();
    @(posedge reg_clk);
    #(1.37);
    reg_rst_n = 1'b0;
  endtask

  // Release the register reset and wait out its synchronizer
  task automatic release_register_reset();
    @(posedge reg_clk);
    #(0.71);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
  endtask

  // Workload: full treelet, node_ready high
  task automatic test_workload();
    int banks;
    int first;
    int count;
    logic [31:0] before_read;
    logic [31:0] before_write;
    load_case(case_name);
    check_config(banks);
    first = int'(meta[13]);
    count = int'(meta[14]);
    if (meta[13] == NOT_MODELLED || first + count >= int'(meta[2]) || count < 64) begin
      fail("workload case names no measurable level of 64 parents or more");
    end
    if (meta[5] == NOT_MODELLED || meta[6] == NOT_MODELLED) begin
      fail("workload case has no modelled conflict counts");
    end

    run_pass(meta[0], 0, 0, READY_HIGH, 1'b0);
    $display("FIGURE cycles %0d", node_cycle[node_limit - 1] - start_ack_cycle);
    $display("FIGURE banks %0d", banks);
    $display("FIGURE level_parents %0d", count);
    $display("FIGURE level_cycles %0d", node_cycle[first + count] - node_cycle[first]);

    // Count the measured level's conflicts with passes cut at its ends
    before_read = '0;
    before_write = '0;
    if (first > 0) begin
      run_cut_pass(meta[0], first, 0, 0, READY_HIGH, 1'b0);
      before_read = conflicts_read;
      before_write = conflicts_write;
    end
    run_cut_pass(meta[0], first + count, 0, 0, READY_HIGH, 1'b0);
    $display("measured level: %0d read and %0d write conflicts", conflicts_read - before_read,
             conflicts_write - before_write);
    if (conflicts_read != before_read || conflicts_write != before_write) begin
      fail("conflict counters moved over the measured level");
    end
  endtask

  // Random stream timing over three passes
  task automatic test_random();
    load_case(case_name);
    run_pass(meta[0], 30, 30, READY_RANDOM, 1'b0);
    run_pass(meta[0] + 32'h0010_0000, 60, 10, READY_RANDOM, 1'b1);
    run_pass(meta[0] - 32'h0000_0400, 10, 85, READY_RANDOM, 1'b0);
  endtask

  // Clean pass with conflict counts, then random timing
  task automatic test_clean_then_random();
    load_case(case_name);
    run_pass(meta[0], 0, 0, READY_HIGH, 1'b0);
    run_pass(meta[0] ^ 32'h8000_0000, 20, 40, READY_RANDOM, 1'b0);
  endtask

  // Long L1 back-pressure that fills the staging buffer
  task automatic test_backpressure();
    int quiet_cycles;
    int taken;
    int waited;
    int released_at;
    int burst;
    int drained;
    bit counting;
    load_case(case_name);
    if (meta[2] < STAGING_DEPTH + 8) begin
      fail("case has too few parents to fill the staging buffer");
    end
    $display("pass 1: node_ready held low until the sequencer stops");
    program_pass(meta[0], meta[1], meta[2]);
    open_pass(meta[0], int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_LOW;
    start_streams(0, 0, 1'b0);
    start_pass();

    // Hold node_ready low until no descriptor has been taken for a while
    quiet_cycles = 0;
    waited = 0;
    taken = descriptors_taken;
    while (quiet_cycles < 300) begin
      @(negedge clk);
      waited = waited + 1;
      if (descriptors_taken != taken || !node_valid) begin
        quiet_cycles = 0;
        taken = descriptors_taken;
      end else begin
        quiet_cycles = quiet_cycles + 1;
      end
      if (waited > pass_cycle_limit()) begin
        fail("node stream never stalled with node_ready low");
      end
    end
    $display("stall: %0d descriptors taken, no node accepted", taken);
    if (taken < STAGING_DEPTH) begin
      fail($sformatf("sequencer stopped after %0d descriptors, before the staging buffer was full", taken));
    end
    if (taken >= int'(meta[2])) begin
      fail("every descriptor was taken during the stall, so the stall was not tested");
    end

    // Release and measure the drain burst
    node_ready_mode = READY_HIGH;
    released_at = nodes_seen;
    burst = 0;
    waited = 0;
    drained = -1;
    counting = 1'b1;
    while (waited < 4 * STAGING_DEPTH && counting) begin
      @(negedge clk);
      waited = waited + 1;
      if (nodes_seen == released_at + burst + 1) begin
        burst = burst + 1;
      end else if (burst > 0) begin
        counting = 1'b0;
      end
      if (drained < 0 && descriptors_taken > taken) begin
        drained = nodes_seen - released_at;
      end
    end
    $display("drain: %0d nodes back to back after release", burst);
    if (burst < STAGING_DEPTH) begin
      fail($sformatf("staged nodes left with gaps: %0d back to back after release", burst));
    end

    // The sequencer stays paused until the buffer has drained
    if (drained < 0) begin
      wait (descriptors_taken > taken || nodes_seen >= node_limit);
      drained = nodes_seen - released_at;
    end
    $display("first descriptor after release taken with %0d nodes drained", drained);
    if (drained < STAGING_DEPTH - 8) begin
      fail("sequencer resumed while the staging buffer was draining");
    end

    // Stall again mid-stream, then random
    wait (nodes_seen >= released_at + STAGING_DEPTH + 8 || nodes_seen >= node_limit);
    node_ready_mode = READY_LOW;
    wait_cycles(150);
    node_ready_mode = READY_RANDOM;
    wait_pass_end(pass_cycle_limit());
    check_results(1'b0);
    mixed_traffic_pass();
  endtask

  // Part-filled staging buffer drained in short node_ready bursts while nodes still arrive
  task automatic mixed_traffic_pass();
    logic [31:0] base;
    int waited;
    int stalls;
    int stalled;
    int arrivals;
    int peak;
    base = meta[0] + 32'h0040_0000;
    $display("pass %0d: staging part filled, then node_ready in bursts of 1 to 3 cycles", pass_count + 1);
    program_pass(base, meta[1], meta[2]);
    open_pass(base, int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_LOW;
    start_streams(0, 0, 1'b0);
    start_pass();

    // Wait for the first node, then alternate short stalls with bursts
    waited = 0;
    while (!node_valid) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > pass_cycle_limit()) begin
        fail("no node presented with node_ready low");
      end
    end
    stalls = 0;
    stalled = 0;
    peak = 0;
    while (nodes_seen < node_limit) begin
      arrivals = descriptors_taken;
      node_ready_mode = READY_LOW;
      stalls = stalls + 1;
      repeat (6 + random_below(30)) begin
        @(negedge clk);
        if (descriptors_taken - nodes_seen > peak) begin
          peak = descriptors_taken - nodes_seen;
        end
      end
      if (descriptors_taken > arrivals) begin
        stalled = stalled + 1;
      end
      ready_burst = 0;
      node_ready_mode = READY_BURSTS;
      repeat (20 + random_below(80)) begin
        @(negedge clk);
        if (descriptors_taken - nodes_seen > peak) begin
          peak = descriptors_taken - nodes_seen;
        end
      end
    end
    $display("%0d stalls, %0d of them took new descriptors, at most %0d nodes taken and not yet sent", stalls,
             stalled, peak);
    if (stalled == 0) begin
      fail("no descriptor was taken while node_ready was low");
    end
    wait_pass_end(pass_cycle_limit());
    check_results(1'b0);
  endtask

  // Core reset during a pass, with node_ready low, and the port traffic around it
  task automatic core_reset_in_pass(input int ready_mode_at_reset, input bit in_leaf_phase);
    logic [31:0] status;
    logic [31:0] data;
    int waited;
    int reset_cycle;
    int aborts;
    int banks;
    string phase;
    logic [31:0] base;
    base = meta[0] + 32'h0000_4000;
    aborts = core_reset_aborts;
    phase = in_leaf_phase ? "leaf" : "level";
    $display("pass %0d: core reset during the %s phase", pass_count + 1, phase);
    program_pass(base, meta[1], meta[2]);
    open_pass(base, int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_RANDOM;
    start_streams(in_leaf_phase ? 90 : 25, 25, 1'b0);
    start_pass();

    // Reach the point of the reset
    waited = 0;
    while (in_leaf_phase ? tri_lasts < int'(meta[1]) / 2 : nodes_seen < node_limit / 3) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > pass_cycle_limit()) begin
        fail("pass stalled before the core reset point");
      end
    end
    node_ready_mode = ready_mode_at_reset;
    if (ready_mode_at_reset == READY_LOW) begin
      waited = 0;
      while (!node_valid) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > pass_cycle_limit()) begin
          fail("no node waiting before the core reset");
        end
      end
      wait_cycles(5);
      if (nodes_seen >= node_limit) begin
        fail("pass ended before the core reset point");
      end
    end
    if (in_leaf_phase) begin
      assert_core_reset();
    end else begin
      fork
        reg_read_word(CONFLICT_READ, data);
        begin
          wait (reg_req === 1'b1);
          assert_core_reset();
        end
      join
    end
    reset_cycle = clock_cycle;

    // Register traffic while the core is in reset
    waited = 0;
    status = '0;
    while (!status[CORE_RESET]) begin
      reg_read_word(STATUS, status);
      waited = waited + 1;
      if (waited > 20) begin
        fail("STATUS.core_reset not set during the core reset");
      end
    end
    if (status[BUSY] || status[DONE]) begin
      fail($sformatf("STATUS %h during the core reset", status));
    end
    refused_start("start during the core reset");
    expect_word(NODE_BASE, base, "NODE_BASE during the core reset");
    reg_read_word(CONFLICT_READ, data);
    reg_read_word(ROOT_BOX, data);
    check_config(banks);
    stop_stream_drivers();
    node_ready_mode = READY_HIGH;
    wait (clock_cycle >= reset_cycle + 120);
    if (core_reset_aborts == aborts) begin
      fail("core reset did not act");
    end
    if (in_leaf_phase && tri_lasts >= int'(meta[1])) begin
      fail("core reset came after the leaf phase");
    end

    // Offer the next pass's first beats across the release
    @(negedge clk);
    tri_valid = 1'b1;
    tri_last = triangles[0][297];
    tri_slot = triangles[0][296:288];
    tri_vertices = triangles[0][287:0];
    sched_valid = 1'b1;
    sched_desc = descriptors[0];
    release_core_reset();

    // Access the register port in the first cycle after the core reset ends
    @(posedge clk);
    @(posedge clk);
    reg_read_word(STATUS, status);

    // No node of the aborted pass may appear with node_ready high
    wait_cycles(200);
    wait_core_notice_clear();
    check_core_cleared(1'b1);
  endtask

  task automatic test_core_reset();
    load_case(case_name);
    core_reset_in_pass(READY_LOW, 1'b0);
    run_pass(meta[0], 0, 0, READY_HIGH, 1'b0);
    core_reset_in_pass(READY_RANDOM, 1'b1);
    run_pass(meta[0] + 32'h0200_0000, 20, 20, READY_RANDOM, 1'b0);
  endtask

  // Register resets while the core refits
  task automatic test_register_reset();
    logic [31:0] status;
    logic [31:0] base;
    int banks;
    load_case(case_name);
    base = meta[0] + 32'h0003_0000;
    $display("pass %0d: register resets while the core refits", pass_count + 1);
    program_pass(base, meta[1], meta[2]);
    open_pass(base, int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_LOW;
    start_streams(20, 20, 1'b0);
    start_pass();
    refused_start("start while busy");
    node_ready_mode = READY_RANDOM;

    // Reset during a snapshot read, which stays requested across it
    reg_write_word(NODE_BASE, 32'h1234_5000);
    reg_write_word(LEAF_COUNT, 32'd5);
    reg_write_word(PARENT_COUNT, 32'd7);
    fork
      reg_read_word(STATUS, status);
      begin
        wait (reg_req === 1'b1);
        assert_register_reset();
        repeat (6) @(posedge reg_clk);
        release_register_reset();
      end
    join
    $display("register reset during a snapshot read, %0d of %0d nodes out", nodes_seen, node_limit);
    if (nodes_seen >= node_limit) begin
      fail("pass ended before the register reset");
    end
    expect_word(NODE_BASE, '0, "NODE_BASE after the register reset");
    expect_word(LEAF_COUNT, '0, "LEAF_COUNT after the register reset");
    expect_word(PARENT_COUNT, '0, "PARENT_COUNT after the register reset");
    reg_read_word(STATUS, status);
    if (status[START_REFUSED]) begin
      fail("STATUS.start_refused survived the register reset");
    end
    if (nodes_seen < node_limit && !status[BUSY]) begin
      fail("core not busy after a register reset during its pass");
    end

    // Reset during a local write, which may land before or after it
    reg_write_word(NODE_BASE, 32'h0BAD_0000);
    fork
      reg_write_word(LEAF_COUNT, 32'd9);
      begin
        wait (reg_req === 1'b1);
        assert_register_reset();
        repeat (3) @(posedge reg_clk);
        release_register_reset();
      end
    join
    expect_word(NODE_BASE, '0, "NODE_BASE after the register reset");
    reg_read_word(LEAF_COUNT, status);
    if (status != 32'd0 && status != 32'd9) begin
      fail($sformatf("LEAF_COUNT reads %h after a reset during its write", status));
    end

    // Reset while idle, then access in the first cycle after it ends
    reg_write_word(PARENT_COUNT, 32'd3);
    assert_register_reset();
    repeat (5) @(posedge reg_clk);
    release_register_reset();
    expect_word(PARENT_COUNT, '0, "first access after the register reset");
    check_config(banks);

    // The pass finishes as started
    wait_pass_end(pass_cycle_limit());
    check_results(1'b0);
    run_pass(meta[0], 10, 10, READY_RANDOM, 1'b0);
    cleared_snapshot_in_core_reset();
    for (int offset = 0; offset < 10; offset++) begin
      start_with_register_reset(offset);
    end
  endtask

  // Snapshot reads in a core reset that follows a register reset
  task automatic cleared_snapshot_in_core_reset();
    $display("register reset after a pass, then snapshot reads during a core reset");
    if ({meta[7], meta[8], meta[9], meta[10], meta[11], meta[12]} == '0) begin
      fail("case root box is zero, so cleared snapshot words cannot be told apart");
    end
    assert_register_reset();
    repeat (3) @(posedge reg_clk);
    release_register_reset();
    assert_core_reset();

    // Read nothing until the reset notice has crossed, so that no read takes a fresh snapshot
    repeat (8) @(posedge reg_clk);
    expect_word(STATUS, 32'h8, "STATUS in a core reset after a register reset");
    expect_word(CONFLICT_READ, '0, "CONFLICT_READ in a core reset after a register reset");
    expect_word(CONFLICT_WRITE, '0, "CONFLICT_WRITE in a core reset after a register reset");
    for (int i = 0; i < 6; i++) begin
      expect_word(ROOT_BOX + 6'(i), '0, "ROOT_BOX in a core reset after a register reset");
    end
    expect_word(STATUS, 32'h8, "STATUS at the end of the core reset");
    release_core_reset();
    wait_core_notice_clear();
    check_core_cleared(1'b0);
  endtask

  // Register reset around a start access, which the host keeps requesting
  task automatic start_with_register_reset(input int offset);
    logic [31:0] status;
    program_pass(meta[0], meta[1], meta[2]);
    open_pass(meta[0], int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_LOW;
    start_streams(0, 0, 1'b0);
    @(negedge reg_clk);
    fork
      begin
        repeat (4) @(posedge reg_clk);
        reg_write_word(CONTROL, 32'h1);
      end
      begin
        repeat (offset) @(posedge reg_clk);
        assert_register_reset();
        repeat (4) @(posedge reg_clk);
        release_register_reset();
      end
    join
    reg_read_word(STATUS, status);

    // Either the core took the first request, or the repeated one with the reset counts
    if (status[BUSY]) begin
      $display("register reset at %0d cycles: pass runs, start_refused %0d", offset, status[START_REFUSED]);
      pass_count = pass_count + 1;
      node_ready_mode = READY_RANDOM;
      wait_pass_end(pass_cycle_limit());
      check_results(1'b0);
    end else if (status[DONE] && !status[START_REFUSED]) begin
      $display("register reset at %0d cycles: empty pass with the reset counts", offset);
      if (tri_beats != 0 || descriptors_taken != 0) begin
        fail("empty pass took stream beats");
      end
      stop_stream_drivers();
      open_pass(meta[0], 0, 0);
    end else begin
      fail($sformatf("STATUS %h after a register reset during a start", status));
    end
  endtask

  // Three-cycle core resets around the start handshake
  task automatic start_with_reset(input bit after_tri_ready, input int offset);
    logic [31:0] status;
    int waited;
    reg_write_word(LEAF_COUNT, 32'd1);
    reg_write_word(PARENT_COUNT, '0);
    open_pass(pass_base, 1, 0);
    fork
      reg_write_word(CONTROL, 32'h1);
      begin
        if (after_tri_ready) begin
          waited = 0;
          do begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 400) begin
              fail("tri_ready never rose after a start");
            end
          end while (!tri_ready);
        end else begin
          wait (reg_req === 1'b1);
        end
        repeat (offset) @(posedge clk);
        #(period_ns * 0.41);
        rst_n = 1'b0;
        #(period_ns * 3.0);
        rst_n = 1'b1;
      end
    join

    // Let the reset notice cross before polling it
    repeat (4) @(posedge reg_clk);
    wait_core_notice_clear();
    reg_read_word(STATUS, status);
    if (status[BUSY] || status[DONE]) begin
      fail($sformatf("STATUS %h after a three-cycle reset at %0d cycles after the %s", status, offset,
                     after_tri_ready ? "core took the start" : "start request"));
    end

    reg_write_word(LEAF_COUNT, '0);
    empty_pass_accepted($sformatf("a three-cycle reset at offset %0d", offset));
  endtask

  // A new, empty pass must be accepted
  task automatic empty_pass_accepted(input string what);
    logic [31:0] status;
    open_pass(pass_base, 0, 0);
    reg_write_word(CONTROL, 32'h1);
    reg_read_word(STATUS, status);
    if (status[START_REFUSED]) begin
      fail({"start refused after ", what});
    end
    for (int polls = 0; polls < 20 && !status[DONE]; polls++) begin
      reg_read_word(STATUS, status);
    end
    if (!status[DONE] || status[BUSY]) begin
      fail({"empty pass not done after ", what});
    end
  endtask

  // Three-cycle core reset while idle, placed against a reg_clk edge
  task automatic short_core_reset(input real delay_ns);
    @(posedge reg_clk);
    #(delay_ns);
    rst_n = 1'b0;
    #(period_ns * 3.0);
    rst_n = 1'b1;
  endtask

  // The notice stays set until the register side acknowledges it, so the first read shows it
  task automatic status_after_short_reset(input real delay_ns);
    logic [31:0] status;
    short_core_reset(delay_ns);
    reg_read_word(STATUS, status);
    if (status[3:0] != 4'b1000) begin
      fail($sformatf("STATUS %h on the first read after a three-cycle reset %0.3f ns after reg_clk", status,
                     delay_ns));
    end
    wait_core_notice_clear();
  endtask

  // A start written at once after a short reset meets the notice and is refused
  task automatic start_after_short_reset(input real delay_ns);
    logic [31:0] status;
    short_core_reset(delay_ns);
    reg_write_word(CONTROL, 32'h1);
    reg_read_word(STATUS, status);
    if (!status[START_REFUSED] || status[BUSY] || status[DONE]) begin
      fail($sformatf("STATUS %h after a start at once after a three-cycle reset %0.3f ns after reg_clk", status,
                     delay_ns));
    end
    wait_core_notice_clear();
    empty_pass_accepted($sformatf("a refused start and a three-cycle reset %0.3f ns after reg_clk", delay_ns));
  endtask

  task automatic test_start_reset();
    int offsets [9] = '{0, 1, 2, 3, 4, 6, 8, 12, 16};
    foreach (offsets[i]) begin
      $display("three-cycle core reset %0d cycles after the core took the start", offsets[i]);
      start_with_reset(1'b1, offsets[i]);
    end
    for (int offset = 0; offset <= 24; offset += 4) begin
      $display("three-cycle core reset %0d cycles after the start request", offset);
      start_with_reset(1'b0, offset);
    end

    // Short resets while idle, each followed at once by a STATUS read or a start
    reg_write_word(LEAF_COUNT, '0);
    reg_write_word(PARENT_COUNT, '0);
    for (int step = 0; step < 16; step++) begin
      $display("three-cycle core reset %0.3f ns after reg_clk, then STATUS and a start", 0.25 * step);
      status_after_short_reset(0.25 * step);
      start_after_short_reset(0.25 * step + 0.125);
    end
  endtask

  // Register map and stream windows
  task automatic test_protocol();
    logic [31:0] status;
    int banks;
    load_case(case_name);

    // Reset values and register widths
    $display("register map");
    expect_word(STATUS, '0, "STATUS after reset");
    expect_word(NODE_BASE, '0, "NODE_BASE after reset");
    expect_word(LEAF_COUNT, '0, "LEAF_COUNT after reset");
    expect_word(PARENT_COUNT, '0, "PARENT_COUNT after reset");
    expect_word(CONFLICT_READ, '0, "CONFLICT_READ after reset");
    expect_word(CONFLICT_WRITE, '0, "CONFLICT_WRITE after reset");
    for (int i = 0; i < 6; i++) begin
      expect_word(ROOT_BOX + 6'(i), '0, "ROOT_BOX after reset");
    end
    check_config(banks);
    reg_write_word(NODE_BASE, 32'hA5C3_5A3C);
    expect_word(NODE_BASE, 32'hA5C3_5A3C, "NODE_BASE");
    reg_write_word(LEAF_COUNT, 32'hFFFF_FFFF);
    expect_word(LEAF_COUNT, 32'h3FF, "LEAF_COUNT width");
    reg_write_word(PARENT_COUNT, 32'hFFFF_FC00);
    expect_word(PARENT_COUNT, '0, "PARENT_COUNT width");
    reg_write_word(PARENT_COUNT, 32'h0000_0155);
    expect_word(PARENT_COUNT, 32'h155, "PARENT_COUNT");
    reg_write_word(CONFIG, '0);
    check_config(banks);
    reg_write_word(CONTROL, 32'hFFFF_FFFE);
    expect_word(CONTROL, '0, "CONTROL");
    expect_word(STATUS, '0, "STATUS after a CONTROL write without start");
    reg_write_word(6'd14, 32'hFFFF_FFFF);
    expect_word(6'd14, '0, "unused word 14");
    reg_write_word(6'd63, 32'hFFFF_FFFF);
    expect_word(6'd63, '0, "unused word 63");
    expect_word(6'd37, '0, "unused word 37");

    // Streams offered before any start
    $display("streams offered before any start");
    @(negedge clk);
    tri_valid = 1'b1;
    sched_valid = 1'b1;
    wait_cycles(64);
    drive_triangle_idle();
    drive_descriptor_idle();

    // Pass with a refused start and surplus beats on both streams
    $display("pass 1: surplus triangles and descriptors, start while busy");
    program_pass(meta[0], meta[1], meta[2]);
    open_pass(meta[0], int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_LOW;
    start_streams(0, 0, 1'b1);
    start_pass();
    refused_start("start while busy");
    reg_read_word(STATUS, status);
    if (!status[BUSY] || status[DONE]) begin
      fail($sformatf("STATUS %h after a refused start", status));
    end
    node_ready_mode = READY_RANDOM;
    wait_pass_end(pass_cycle_limit());
    check_results(1'b0);

    // Empty pass clears the refusal and takes no beat
    $display("pass 2: empty, with streams offered");
    program_pass(meta[0], 0, 0);
    open_pass(meta[0], 0, 0);
    start_streams(0, 0, 1'b1);
    start_pass();
    expect_word(CONFLICT_READ, '0, "CONFLICT_READ after a start");
    expect_word(CONFLICT_WRITE, '0, "CONFLICT_WRITE after a start");
    wait_cycles(100);
    wait_pass_end(pass_cycle_limit());
    run_pass(meta[0] + 32'h40, 0, 0, READY_HIGH, 1'b1);

    // A descriptor with no child gives an unspecified node, but the pass completes
    $display("pass 4: a descriptor with an empty child mask after the root");
    descriptors[meta[4]] = {14'h3FFF, 1'b1, 4'b0000, 36'(next_random()), 9'd511};
    program_pass(meta[0], meta[1], meta[2] + 1);
    open_pass(meta[0], int'(meta[1]), int'(meta[2]) + 1);
    node_ready_mode = READY_RANDOM;
    start_streams(10, 10, 1'b0);
    start_pass();
    wait_pass_end(pass_cycle_limit());
    check_results(1'b0);
  endtask

  // Clock ratios
  localparam real REG_PERIOD_NS = 2.0 * REG_HALF_PERIOD_NS;

  localparam logic [31:0] NEXT_PASS_BASE = 32'h8CC6_EF21;

  // Host steps after the reset
  localparam int AFTER_NOTHING = 0;
  localparam int AFTER_WRITE = 1;
  localparam int AFTER_START = 2;

  string ratio_label = "";

  // Restart the clocks with clk edges phase_ns ahead of reg_clk edges
  task automatic clock_ratio(input real clk_period, input real phase_ns);
    set_clocks(clk_period, 1.0, 1.0 + phase_ns);
    ratio_label = $sformatf("clk %0.2f ns, reg_clk %0.1f ns, phase %0.2f ns", clk_period, REG_PERIOD_NS, phase_ns);
  endtask

  function automatic string reset_place(input real lead_ns);
    if (lead_ns >= 0.0) begin
      return $sformatf("reset pin %0.1f ns before the start request", lead_ns);
    end
    return $sformatf("reset pin %0.1f ns after the start request", -lead_ns);
  endfunction

  function automatic real cycles_of(input real time_ns);
    return time_ns / REG_PERIOD_NS;
  endfunction

  // Raise a start at a falling reg_clk edge, with the register reset pin
  // falling lead_ns before it and held low for five reg_clk cycles. The host
  // drops the request once the reset has acted, unless it was acknowledged.
  task automatic start_against_register_reset(input real lead_ns, output bit acknowledged);
    int low_edges;
    acknowledged = 1'b0;
    @(posedge reg_clk);
    fork
      begin
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = CONTROL;
        reg_wdata = 32'h1;
        reg_req = 1'b1;

        // Hold the request
        low_edges = 0;
        while (!acknowledged && low_edges < 3) begin
          @(posedge reg_clk);
          #(SETTLE_NS);
          if (reg_ack === 1'b1) begin
            acknowledged = 1'b1;
          end else if (!reg_rst_n) begin
            low_edges = low_edges + 1;
          end
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_write = 1'(next_random());
        reg_addr = 6'(next_random());
        reg_wdata = next_random();
      end
      begin
        #(3.5 * REG_PERIOD_NS - lead_ns);
        reg_rst_n = 1'b0;
        #(5.0 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join

    // Wait for the synchronized reset to fall
    @(posedge reg_clk);
    @(posedge reg_clk);
  endtask

  // Write one register in the first cycles after the reset, answered locally
  task automatic write_after_reset(input logic [5:0] address, input logic [31:0] data);
    real trip;
    reg_write_word(address, data);
    trip = ack_rise_ns - request_rise_ns;
    if (trip > 2.0 * REG_PERIOD_NS) begin
      fail($sformatf("write of word %0d after the reset took %0.1f reg_clk cycles", address, cycles_of(trip)));
    end
  endtask

  // A register reset meets a start: the pass programmed before the start
  // runs with those words, or nothing changes. After the reset the host may
  // write the next pass's words, and may start that pass, which runs the
  // same case at another base.
  task automatic start_meets_register_reset(input real lead_ns, input int after, output bit held);
    logic [31:0] base;
    logic [31:0] status;
    logic [31:0] read_count;
    logic [31:0] write_count;
    logic [31:0] next_words [3];
    bit acknowledged;
    base = meta[0] + 32'h0100_0000 + 32'(pass_count) * 32'h0000_1000;
    next_words = '{NEXT_PASS_BASE, 32'd11, 32'd5};
    if (after == AFTER_START) begin
      next_words = '{NEXT_PASS_BASE, meta[1], meta[2]};
    end
    if (after == AFTER_NOTHING) begin
      next_words = '{'0, '0, '0};
    end
    held = 1'b0;
    trial_label = {ratio_label, ", ", reset_place(lead_ns)};
    program_pass(base, meta[1], meta[2]);
    open_pass(base, int'(meta[1]), int'(meta[2]));
    node_ready_mode = READY_HIGH;
    start_streams(0, 0, 1'b0);
    start_against_register_reset(lead_ns, acknowledged);

    // Write the next pass's words
    if (after != AFTER_NOTHING) begin
      foreach (next_words[i]) begin
        write_after_reset(6'(NODE_BASE + i), next_words[i]);
      end
    end

    // Start the next pass, which is refused only while the first one runs
    if (after == AFTER_START) begin
      reg_write_word(CONTROL, 32'h1);
      reg_read_word(STATUS, status);
      if (status[START_REFUSED]) begin
        $display("%s: start after the reset refused", trial_label);
      end else begin
        $display("%s: start after the reset accepted", trial_label);
        pass_base = NEXT_PASS_BASE;
      end
    end

    // Give a late start time to reach the core
    repeat (12) @(posedge clk);
    repeat (4) @(posedge reg_clk);

    // Judge by what the core did
    reg_read_word(STATUS, status);
    if (after == AFTER_START && !status[BUSY] && tri_beats == 0) begin
      fail($sformatf("no pass runs after two starts, STATUS %h", status));
    end
    if (status[BUSY] || tri_beats > 0 || descriptors_taken > 0 || nodes_seen > 0) begin
      held = !acknowledged && pass_base == base;
      if (acknowledged) begin
        $display("%s: pass ran, start acknowledged", trial_label);
      end else begin
        $display("%s: pass ran, start never acknowledged", trial_label);
      end
      pass_count = pass_count + 1;
      wait_pass_end(pass_cycle_limit());
      check_results(1'b1);
    end else begin
      $display("%s: no pass started", trial_label);
      if (status != 32'h2) begin
        fail($sformatf("STATUS %h with no pass started, expected 2 from the earlier pass", status));
      end
      reg_read_word(CONFLICT_READ, read_count);
      reg_read_word(CONFLICT_WRITE, write_count);
      if (read_count != meta[5] || write_count != meta[6]) begin
        fail($sformatf("no pass took a beat, but the counters read %0d and %0d, not the earlier pass's %0d and %0d",
                       read_count, write_count, meta[5], meta[6]));
      end
      stop_stream_drivers();
      @(negedge clk);
      tri_open = 1'b0;
      sched_open = 1'b0;
      node_limit = nodes_seen;
    end

    // The registers keep what the host wrote after the reset
    foreach (next_words[i]) begin
      expect_word(6'(NODE_BASE + i), next_words[i], "configuration word after the reset");
    end
    trial_label = "";
  endtask

  // Sweep the reset pin over the start request at one ratio and phase
  task automatic sweep_register_reset(input real clk_period, input real phase_ns, input int after);
    bit held;
    int held_count;
    string steps [3] = '{"", ", next pass written after it", ", next pass written and started after it"};
    clock_ratio(clk_period, phase_ns);
    $display("%s: register reset against a start%s", ratio_label, steps[after]);
    held_count = 0;
    for (int k = 2; k >= -6; k--) begin
      start_meets_register_reset(k * REG_PERIOD_NS + 0.3, after, held);
      held_count = held_count + int'(held);
    end
    $display("%s: %0d starts met by the reset ran without reg_ack", ratio_label, held_count);
    if (held_count == 0) begin
      fail({ratio_label, ": no reset met a start in flight"});
    end
  endtask

  // Round trips of starts and snapshot reads back to back, and of the first start after a reset
  real worst_after_reset_ns = 0.0;
  string worst_after_reset_ratio = "";

  task automatic round_trips(input real clk_period);
    real bound_ns;
    real trip;
    real worst_start_ns;
    real worst_snapshot_ns;
    real worst_reset_ns;
    logic [31:0] status;
    string kind;
    bit acknowledged;
    bit pattern [8] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    bound_ns = 4.0 * REG_PERIOD_NS + 6.0 * clk_period;
    worst_start_ns = 0.0;
    worst_snapshot_ns = 0.0;
    worst_reset_ns = 0.0;
    for (int phase = 0; phase < 4; phase++) begin
      clock_ratio(clk_period, (0.13 + 0.23 * phase) * (clk_period > REG_PERIOD_NS ? clk_period : REG_PERIOD_NS));
      trial_label = ratio_label;

      // Starts of empty passes and STATUS reads
      reg_write_word(LEAF_COUNT, '0);
      reg_write_word(PARENT_COUNT, '0);
      for (int i = 0; i < 16; i++) begin
        if (pattern[i % 8]) begin
          kind = "start";
          reg_write_word(CONTROL, 32'h1);
          trip = ack_rise_ns - request_rise_ns;
          worst_start_ns = trip > worst_start_ns ? trip : worst_start_ns;
        end else begin
          kind = "snapshot read";
          reg_read_word(STATUS, status);
          trip = ack_rise_ns - request_rise_ns;
          worst_snapshot_ns = trip > worst_snapshot_ns ? trip : worst_snapshot_ns;
        end
        if (trip > bound_ns) begin
          fail($sformatf("%s took %0.1f reg_clk cycles, above 4 reg_clk plus 6 clk cycles (%0.1f)", kind,
                         cycles_of(trip), cycles_of(bound_ns)));
        end
      end

      // First start after a register reset that met a start
      for (int k = 1; k >= -4; k--) begin
        start_against_register_reset(k * REG_PERIOD_NS + 0.3, acknowledged);
        reg_write_word(CONTROL, 32'h1);
        trip = ack_rise_ns - request_rise_ns;
        worst_reset_ns = trip > worst_reset_ns ? trip : worst_reset_ns;
        if (trip > worst_after_reset_ns) begin
          worst_after_reset_ns = trip;
          worst_after_reset_ratio = ratio_label;
        end
      end
    end
    trial_label = "";
    $display("round trips at clk %0.2f ns, reg_clk %0.1f ns, in reg_clk cycles: start %0.1f, snapshot %0.1f, bound %0.1f",
             clk_period, REG_PERIOD_NS, cycles_of(worst_start_ns), cycles_of(worst_snapshot_ns), cycles_of(bound_ns));
    $display("round trip of the first start after a reset that met a start, at clk %0.2f ns: %0.1f reg_clk cycles",
             clk_period, cycles_of(worst_reset_ns));
    // Check the first start after the reset against its own bound, which adds
    // the held start's answer and its return to zero
    if (worst_reset_ns > bound_ns + 6.0 * clk_period) begin
      fail($sformatf("first start after a reset took %0.1f reg_clk cycles, bound %0.1f", cycles_of(worst_reset_ns),
                     cycles_of(bound_ns + 6.0 * clk_period)));
    end
  endtask

  task automatic test_clock_ratios();
    real sweep_clocks [11] = '{4.0, 4.0, 4.0, 9.0, 9.0, 9.0, 16.0, 16.0, 40.0, 40.0, 40.0};
    real sweep_phases [11] = '{2.2, 0.7, 3.5, 0.5, 2.9, 6.1, 1.0, 9.0, 3.0, 23.0, 13.0};
    int sweep_steps [11] = '{AFTER_NOTHING, AFTER_NOTHING, AFTER_START, AFTER_NOTHING, AFTER_NOTHING, AFTER_START,
                             AFTER_WRITE, AFTER_START, AFTER_WRITE, AFTER_WRITE, AFTER_START};
    real trip_clocks [9] = '{DEFAULT_PERIOD_NS, 4.0, 10.0, 12.0, 13.7, 14.0, 40.0, 51.3, 60.0};
    load_case(case_name);
    if (meta[5] == 0 && meta[6] == 0) begin
      fail("case has no conflicts, so an unchanged counter cannot be told from a cleared one");
    end

    // Earlier pass, whose counters stand until a start is accepted
    clock_ratio(4.0, 2.2);
    $display("%s: earlier pass", ratio_label);
    run_pass(meta[0], 0, 0, READY_HIGH, 1'b0);

    // Register reset against a start
    foreach (sweep_clocks[i]) begin
      sweep_register_reset(sweep_clocks[i], sweep_phases[i], sweep_steps[i]);
    end

    // Round trips, with empty passes
    open_pass(pass_base, 0, 0);
    foreach (trip_clocks[i]) begin
      round_trips(trip_clocks[i]);
    end
    $display("round trip after reset: worst %0.1f reg_clk cycles at %s", cycles_of(worst_after_reset_ns),
             worst_after_reset_ratio);
  endtask

  // Watchdog
  real watchdog_us = 100.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", watchdog_us));
  end

`ifdef BENCH_CLOCK_GATING
  // Clock gating of the box banks, seen at the cells
  // Only the extra bench run defines BENCH_CLOCK_GATING. Monitors bound into
  // the clock-gate cells and the SRAM macros count, once the reset has been
  // released, each bank's macro reads and writes and the pulses of its read
  // and write-data gates. Each register must be clocked once per access, so a
  // gate that opens in other cycles, which wastes clock power unseen at the
  // ports, fails the run.
  bind ICGx1_ASAP7_75t_R bru_gate_monitor gating_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
  bind fakeram7_64x256 bru_macro_monitor gating_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  bit gating_counting = 1'b0;
  int unsigned bank_reads [8];
  int unsigned bank_read_loads [8];
  int unsigned bank_writes [8];
  int unsigned bank_write_loads [8];

  // A read register loads one cycle after its macro read, and a write-data
  // register one cycle before its macro write, so the counts may differ by
  // one at the end of the run
  task automatic check_clock_gating();
    for (int m = 0; m < 8; m++) begin
      $display("bank %0d: %0d reads, %0d read-register clocks, %0d writes, %0d write-data clocks",
               m, bank_reads[m], bank_read_loads[m], bank_writes[m], bank_write_loads[m]);
      if (bank_reads[m] == 0 || bank_writes[m] == 0) begin
        fail($sformatf("bank %0d: no macro access was counted", m));
      end
      if (bank_read_loads[m] > bank_reads[m] + 1 || bank_reads[m] > bank_read_loads[m] + 1) begin
        fail($sformatf("bank %0d read register clocked %0d times for %0d reads", m, bank_read_loads[m], bank_reads[m]));
      end
      if (bank_write_loads[m] > bank_writes[m] + 1 || bank_writes[m] > bank_write_loads[m] + 1) begin
        fail($sformatf("bank %0d write-data register clocked %0d times for %0d writes", m, bank_write_loads[m], bank_writes[m]));
      end
    end
  endtask
`endif

  // Test selection
  initial begin
    string test_name;
    int seed;

    // Quiet inputs and both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    node_ready = 1'b0;
    drive_triangle_idle();
    drive_descriptor_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("case_root=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    end
    $display("test %s", test_name);

    // Release both resets away from the edges
    repeat (12) @(posedge clk);
    #(period_ns * 0.33);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #(0.9);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    if (!core_judged || !reg_judged) begin
      fail("initial resets not seen to act");
    end
    wait_core_notice_clear();
`ifdef BENCH_CLOCK_GATING
    gating_counting = 1'b1;
`endif

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "conflicts": test_clean_then_random();
      "numeric": test_clean_then_random();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "start_reset": test_start_reset();
      "protocol": test_protocol();
      "clock_ratios": test_clock_ratios();
      default: fail({"unknown test ", test_name});
    endcase

`ifdef BENCH_CLOCK_GATING
    check_clock_gating();
`endif
    $display("BENCH PASS");
    $finish;
  end

endmodule
