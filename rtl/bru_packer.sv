// Output packer

module bru_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  cfg_node_base,
  input  logic         quant_valid,
  input  logic [95:0]  quant_lower,
  input  logic [26:0]  quant_exponents,
  input  logic [3:0]   quant_mask,
  input  logic [191:0] quant_offsets,
  input  logic [13:0]  quant_index,
  output logic         node_valid,
  input  logic         node_ready,
  output logic [511:0] node_data,
  output logic [63:0]  node_byte_en,
  output logic [31:0]  node_addr,
  output logic [6:0]   staging_count,
  output logic         output_stalled,
  output logic         node_accepted
);

  logic [191:0] child_offsets;
  logic [333:0] arrival_node;
  // Macro bits above the index, and bit 127, are written as zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] low_read;
  logic [255:0] high_read;
  logic [333:0] source_node;
  logic [333:0] output_source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [333:0] staged_node;
  logic [5:0]   write_pointer;
  logic [5:0]   head_pointer;
  logic [5:0]   read_address;
  logic [5:0]   macro_address;
  logic         read_ready;
  logic         output_free;
  logic         load_from_staging;
  logic         bypass;
  logic         load_output;
  logic         stage_write;
  logic         stage_read;
  logic         more_staged;
  logic         out_valid;
  logic         byte_enable;
  logic         output_clk;
  logic [318:0] out_node;
  logic         output_open;
  logic         output_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_clk;
  logic [333:0] skid_node;

  // Write the empty code for absent children
  for (genvar child = 0; child < 4; child++) begin : child_code
    assign child_offsets[48*child+:24] = quant_offsets[48*child+:24] | {24{~quant_mask[child]}};
    assign child_offsets[48*child+24+:24] = quant_offsets[48*child+24+:24] & {24{quant_mask[child]}};
  end

  // Assemble the node with its index in bits 333:320
  assign arrival_node = {quant_index, child_offsets, 1'b0, quant_mask, quant_exponents, quant_lower};

  // Serve staged nodes before a new arrival
  // The output stage takes a node whenever its skid register is empty, so node_ready,
  // which arrives late from L1, reaches only the output and skid registers.
  assign output_free = ~skid_valid;
  assign load_from_staging = output_free & read_ready;
  assign bypass = output_free & quant_valid & (staging_count == '0);
  assign load_output = load_from_staging | bypass;
  assign stage_write = quant_valid & ~bypass;

  // Read the next staged node in a cycle without an arrival
  assign more_staged = read_ready ? (staging_count > 7'd1) : (staging_count != '0);
  assign stage_read = ~quant_valid & more_staged & (~read_ready | output_free);
  assign read_address = read_ready ? head_pointer + 6'd1 : head_pointer;
  assign macro_address = stage_write ? write_pointer : read_address;

  // Staging buffer, node bits 255:0 and 511:256
  bru_sram_64x256 staging_low (
    .clk         (clk),
    .chip_enable (stage_write | stage_read),
    .write_enable(stage_write),
    .address     (macro_address),
    .write_data  (arrival_node[255:0]),
    .read_data   (low_read)
  );

  bru_sram_64x256 staging_high (
    .clk         (clk),
    .chip_enable (stage_write | stage_read),
    .write_enable(stage_write),
    .address     (macro_address),
    .write_data  ({178'd0, arrival_node[333:256]}),
    .read_data   (high_read)
  );

  assign staged_node = {high_read[77:0], low_read};

  // Track the pointers and the held read
  // A write may disturb the macro output, so a held read is dropped and repeated after any write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      head_pointer <= '0;
      staging_count <= '0;
      read_ready <= 1'b0;
    end else begin
      if (stage_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (load_from_staging) begin
        head_pointer <= head_pointer + 6'd1;
      end
      staging_count <= staging_count + {6'd0, stage_write} - {6'd0, load_from_staging};
      read_ready <= stage_read | (read_ready & ~load_from_staging & ~stage_write);
    end
  end

  // Output and skid registers
  assign source_node = read_ready ? staged_node : arrival_node;
  assign output_open = ~out_valid | node_ready;
  assign output_load = output_open & (skid_valid | load_output);
  assign skid_load = load_output & ~output_open;
  assign output_source = skid_valid ? skid_node : source_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      byte_enable <= 1'b0;
    end else begin
      out_valid <= ~output_open | skid_valid | load_output;
      skid_valid <= skid_valid ? ~output_open : skid_load;
      if (output_load) begin
        byte_enable <= 1'b1;
      end
    end
  end

  // Gate both registers on internal state alone
  // A gate enable is due well before the clock edge at the gate, which is early in the
  // tree, so node_ready only selects between load and hold at the output register.
  bru_clock_gate skid_gate (
    .clk        (clk),
    .enable     (load_output | rst),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_node <= source_node;
  end

  bru_clock_gate output_gate (
    .clk        (clk),
    .enable     (load_output | skid_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_node <= '0;
      node_addr <= '0;
    end else if (output_open) begin
      out_node <= {output_source[319:128], output_source[126:0]};
      node_addr <= cfg_node_base + {12'd0, output_source[333:320], 6'd0};
    end
  end

  // Report the handshake a cycle late to keep node_ready off the sequencer's paths
  always_ff @(posedge clk) begin
    if (rst) begin
      output_stalled <= 1'b0;
      node_accepted <= 1'b0;
    end else begin
      output_stalled <= out_valid & ~node_ready;
      node_accepted <= out_valid & node_ready;
    end
  end

  // Port and status
  assign node_valid = out_valid & ~rst;
  assign node_data = {192'd0, out_node[318:127], 1'b0, out_node[126:0]};
  assign node_byte_en = {24'd0, {40{byte_enable}}};

endmodule
