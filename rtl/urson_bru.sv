// Urson-BRU top level

module urson_bru #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Triangle stream
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [287:0] tri_vertices,
  input  logic [8:0]   tri_slot,
  input  logic         tri_last,

  // Schedule stream
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [63:0]  sched_desc,

  // Node writes to L1
  output logic         node_valid,
  input  logic         node_ready,
  output logic [511:0] node_data,
  output logic [63:0]  node_byte_en,
  output logic [31:0]  node_addr,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SETS = (BANKS == 4) ? 2 : 1;
  localparam int LANES = 4 * SETS;

  // Resets
  logic                rst;
  logic                reg_rst;

  // Configuration and status
  logic                start;
  logic [31:0]         cfg_node_base;
  logic [9:0]          cfg_leaf_count;
  logic [9:0]          cfg_parent_count;
  logic                busy;
  logic                done;
  logic [191:0]        root_box;
  logic [31:0]         conflict_read;
  logic [31:0]         conflict_write;

  // Leaf writes
  logic                leaf_write;
  logic [8:0]          leaf_slot;
  logic [191:0]        leaf_box;

  // Sequencer and arbiter
  logic                desc_valid;
  logic [63:0]         desc;
  logic                reads_enabled;
  logic                desc_take;
  logic                write_grant;
  logic                writeback_grant;
  logic [191:0]        writeback_box;

  // Box store requests and reads
  logic [7:0]          macro_req_valid;
  logic [7:0]          macro_req_write;
  logic [47:0]         macro_req_row;
  logic [191:0]        macro_req_wdata;
  logic [1535:0]       read_data;

  // Lanes and tag
  logic [LANES-1:0]    lane_valid;
  logic [3*LANES-1:0]  lane_macro;
  logic [SETS-1:0]     tag_valid;
  logic [3:0]          tag_mask;
  logic [8:0]          tag_slot;
  logic [13:0]         tag_index;
  logic                tag_level_end;

  // Child registers
  logic                child_valid;
  logic [767:0]        child_boxes;
  logic [3:0]          child_mask;
  logic [8:0]          child_slot;
  logic [13:0]         child_index;
  logic                child_level_end;

  // Merge results
  logic                merge_valid;
  logic [191:0]        merge_box;
  logic [767:0]        merge_children;
  logic [3:0]          merge_mask;
  logic [13:0]         merge_index;
  logic [8:0]          merge_slot;
  logic                merge_level_end;

  // Quantizer results
  logic                quant_valid;
  logic [95:0]         quant_lower;
  logic [26:0]         quant_exponents;
  logic [3:0]          quant_mask;
  logic [191:0]        quant_offsets;
  logic [13:0]         quant_index;

  // Packer status
  logic [6:0]          staging_count;
  logic                output_stalled;
  logic                node_accepted;

  // Scan ports
  logic [7:0]          unused_scan_in;

  // Synchronize both resets
  bru_reset_sync core_reset_sync (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .rst_sync (rst)
  );

  bru_reset_sync reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_pin(reg_rst_n),
    .rst_sync (reg_rst)
  );

  // Register port
  bru_regs #(
    .BANKS(BANKS)
  ) regs (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start),
    .cfg_node_base   (cfg_node_base),
    .cfg_leaf_count  (cfg_leaf_count),
    .cfg_parent_count(cfg_parent_count),
    .busy            (busy),
    .done            (done),
    .conflict_read   (conflict_read),
    .conflict_write  (conflict_write),
    .root_box        (root_box)
  );

  // Leaf bounds
  bru_leaf_bounds leaf_bounds (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .leaf_count  (cfg_leaf_count),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_vertices(tri_vertices),
    .tri_slot    (tri_slot),
    .tri_last    (tri_last),
    .leaf_write  (leaf_write),
    .leaf_slot   (leaf_slot),
    .leaf_box    (leaf_box)
  );

  // Level sequencer
  bru_sequencer sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start),
    .cfg_leaf_count  (cfg_leaf_count),
    .cfg_parent_count(cfg_parent_count),
    .sched_valid     (sched_valid),
    .sched_ready     (sched_ready),
    .sched_desc      (sched_desc),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .reads_enabled   (reads_enabled),
    .desc_take       (desc_take),
    .write_grant     (write_grant),
    .writeback_grant (writeback_grant),
    .writeback_box   (writeback_box),
    .quant_valid     (quant_valid),
    .staging_count   (staging_count),
    .output_stalled  (output_stalled),
    .node_accepted   (node_accepted),
    .busy            (busy),
    .done            (done),
    .root_box        (root_box)
  );

  // Bank arbiter
  bru_arbiter #(
    .BANKS(BANKS)
  ) arbiter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .desc_valid     (desc_valid),
    .desc           (desc),
    .reads_enabled  (reads_enabled),
    .desc_take      (desc_take),
    .leaf_write     (leaf_write),
    .leaf_slot      (leaf_slot),
    .leaf_box       (leaf_box),
    .merge_valid    (merge_valid),
    .merge_slot     (merge_slot),
    .merge_box      (merge_box),
    .merge_level_end(merge_level_end),
    .write_grant    (write_grant),
    .writeback_grant(writeback_grant),
    .writeback_box  (writeback_box),
    .macro_req_valid(macro_req_valid),
    .macro_req_write(macro_req_write),
    .macro_req_row  (macro_req_row),
    .macro_req_wdata(macro_req_wdata),
    .lane_valid     (lane_valid),
    .lane_macro     (lane_macro),
    .tag_valid      (tag_valid),
    .tag_mask       (tag_mask),
    .tag_slot       (tag_slot),
    .tag_index      (tag_index),
    .tag_level_end  (tag_level_end),
    .conflict_read  (conflict_read),
    .conflict_write (conflict_write)
  );

  // Box store
  bru_box_store box_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .macro_req_valid(macro_req_valid),
    .macro_req_write(macro_req_write),
    .macro_req_row  (macro_req_row),
    .macro_req_wdata(macro_req_wdata),
    .read_data      (read_data)
  );

  // Crossbar
  bru_crossbar #(
    .BANKS(BANKS)
  ) crossbar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_macro     (lane_macro),
    .tag_valid      (tag_valid),
    .tag_mask       (tag_mask),
    .tag_slot       (tag_slot),
    .tag_index      (tag_index),
    .tag_level_end  (tag_level_end),
    .read_data      (read_data),
    .child_valid    (child_valid),
    .child_boxes    (child_boxes),
    .child_mask     (child_mask),
    .child_slot     (child_slot),
    .child_index    (child_index),
    .child_level_end(child_level_end)
  );

  // Merge
  bru_merge merge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .child_valid    (child_valid),
    .child_boxes    (child_boxes),
    .child_mask     (child_mask),
    .child_slot     (child_slot),
    .child_index    (child_index),
    .child_level_end(child_level_end),
    .merge_valid    (merge_valid),
    .merge_box      (merge_box),
    .merge_children (merge_children),
    .merge_mask     (merge_mask),
    .merge_index    (merge_index),
    .merge_slot     (merge_slot),
    .merge_level_end(merge_level_end)
  );

  // Quantizer
  bru_quantize quantize (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .merge_valid    (merge_valid),
    .merge_box      (merge_box),
    .merge_children (merge_children),
    .merge_mask     (merge_mask),
    .merge_index    (merge_index),
    .quant_valid    (quant_valid),
    .quant_lower    (quant_lower),
    .quant_exponents(quant_exponents),
    .quant_mask     (quant_mask),
    .quant_offsets  (quant_offsets),
    .quant_index    (quant_index)
  );

  // Output packer
  bru_packer packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_node_base  (cfg_node_base),
    .quant_valid    (quant_valid),
    .quant_lower    (quant_lower),
    .quant_exponents(quant_exponents),
    .quant_mask     (quant_mask),
    .quant_offsets  (quant_offsets),
    .quant_index    (quant_index),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_data      (node_data),
    .node_byte_en   (node_byte_en),
    .node_addr      (node_addr),
    .staging_count  (staging_count),
    .output_stalled (output_stalled),
    .node_accepted  (node_accepted)
  );

  // Tie off scan, chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

endmodule
