// Level sequencer

module bru_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   cfg_leaf_count,
  input  logic [9:0]   cfg_parent_count,

  // Schedule stream
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [63:0]  sched_desc,

  // Arbiter
  output logic         desc_valid,
  output logic [63:0]  desc,
  output logic         reads_enabled,
  input  logic         desc_take,
  input  logic         write_grant,
  input  logic         writeback_grant,
  input  logic [191:0] writeback_box,

  // Quantizer and packer
  input  logic         quant_valid,
  input  logic [6:0]   staging_count,
  input  logic         output_stalled,
  input  logic         node_accepted,

  // Pass status
  output logic         busy,
  output logic         done,
  output logic [191:0] root_box
);

  localparam int STAGING_DEPTH = 64;

  // Descriptor queue
  logic [1:0][63:0] queue_entry;
  logic [1:0]       queue_count;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;

  // Pass counters
  logic [9:0]       descriptors_remaining;
  logic [9:0]       leaves_remaining;
  logic [9:0]       writebacks_remaining;
  logic [9:0]       nodes_remaining;
  logic             leaf_grant;
  logic             pass_done;

  // Staging credit
  logic [6:0]       inflight;
  logic [6:0]       inflight_hold;
  logic [6:0]       inflight_up;
  logic [7:0]       occupancy;
  logic             credit;

  // Root box
  logic             root_load;
  logic             root_clk;

  // Accept descriptors in a pass up to the parent count, never in reset
  assign sched_ready = busy & (descriptors_remaining != 10'd0) & (queue_count != 2'd2) & ~rst;
  assign push = sched_valid & sched_ready;

  for (genvar k = 0; k < 2; k++) begin : queue

    logic        entry_clk;
    logic [63:0] entry;

    bru_clock_gate entry_gate (
      .clk        (clk),
      .enable     ((push & (write_pointer == 1'(k))) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= sched_desc;
    end

    assign queue_entry[k] = entry;

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(desc_take);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ desc_take;
    end
  end

  // Offer the head while the staging buffer has room and is not draining
  // Register the credit from the previous cycle's counts
  // At most one descriptor is taken a cycle, so a sum below 63 a cycle ago keeps the
  // sum at 64 or below now.
  assign occupancy = {1'b0, inflight} + {1'b0, staging_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= (occupancy < 8'(STAGING_DEPTH - 1)) & ((staging_count == 7'd0) | output_stalled);
    end
  end

  assign desc_valid = (queue_count != 2'd0) & credit;
  assign desc = read_pointer ? queue_entry[1] : queue_entry[0];

  // Count parents between the arbiter and the packer
  assign inflight_hold = inflight - 7'(quant_valid);
  assign inflight_up = inflight_hold + 7'd1;

  // Select on the take last, it arrives late from the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else begin
      inflight <= desc_take ? inflight_up : inflight_hold;
    end
  end

  // Track the pass
  assign leaf_grant = write_grant & ~writeback_grant;
  assign pass_done = busy & reads_enabled & (writebacks_remaining == 10'd0) & (nodes_remaining == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      reads_enabled <= 1'b0;
      descriptors_remaining <= '0;
      leaves_remaining <= '0;
      writebacks_remaining <= '0;
      nodes_remaining <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      reads_enabled <= (cfg_leaf_count == 10'd0);
      descriptors_remaining <= cfg_parent_count;
      leaves_remaining <= cfg_leaf_count;
      writebacks_remaining <= cfg_parent_count;
      nodes_remaining <= cfg_parent_count;
    end else begin
      if (pass_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (leaf_grant && leaves_remaining == 10'd1) begin
        reads_enabled <= 1'b1;
      end
      if (push) begin
        descriptors_remaining <= descriptors_remaining - 10'd1;
      end
      if (leaf_grant) begin
        leaves_remaining <= leaves_remaining - 10'd1;
      end
      if (writeback_grant) begin
        writebacks_remaining <= writebacks_remaining - 10'd1;
      end
      if (node_accepted) begin
        nodes_remaining <= nodes_remaining - 10'd1;
      end
    end
  end

  // Keep the box of the last writeback
  assign root_load = writeback_grant & (writebacks_remaining == 10'd1);

  bru_clock_gate root_gate (
    .clk        (clk),
    .enable     (root_load | rst),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      root_box <= '0;
    end else begin
      root_box <= writeback_box;
    end
  end

endmodule
