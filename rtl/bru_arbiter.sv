// Bank arbiter

module bru_arbiter #(
  parameter int BANKS = 8,
  localparam int SETS = (BANKS == 4) ? 2 : 1,
  localparam int LANES = 4 * SETS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,

  // Descriptor supply
  input  logic              desc_valid,
  input  logic [63:0]       desc,
  input  logic              reads_enabled,
  output logic              desc_take,

  // Write requests
  input  logic              leaf_write,
  input  logic [8:0]        leaf_slot,
  input  logic [191:0]      leaf_box,
  input  logic              merge_valid,
  input  logic [8:0]        merge_slot,
  input  logic [191:0]      merge_box,
  input  logic              merge_level_end,
  output logic              write_grant,
  output logic              writeback_grant,
  output logic [191:0]      writeback_box,

  // Box store requests
  output logic [7:0]        macro_req_valid,
  output logic [7:0]        macro_req_write,
  output logic [47:0]       macro_req_row,
  output logic [191:0]      macro_req_wdata,

  // Crossbar lanes and parent tag
  output logic [LANES-1:0]   lane_valid,
  output logic [3*LANES-1:0] lane_macro,
  output logic [SETS-1:0]   tag_valid,
  output logic [3:0]        tag_mask,
  output logic [8:0]        tag_slot,
  output logic [13:0]       tag_index,
  output logic              tag_level_end,

  // Conflict counters
  output logic [31:0]       conflict_read,
  output logic [31:0]       conflict_write
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam bit WINDOW = (SETS == 2);

  // Slot mapping: the bank is in the low slot bits, and with four banks slot[8] picks one of two macros
  localparam int HIGH_BIT = (BANKS == 8) ? 2 : 8;

  // Prefetch register
  logic                  next_valid;
  logic [3:0]            next_pending;
  logic                  next_set;
  logic [8:0]            next_parent;
  logic [13:0]           next_index;
  logic [3:0]            next_mask;
  logic                  next_level_end;
  logic [3:0][5:0]       next_row;
  logic [3:0][2:0]       next_macro;
  logic [3:0][7:0]       next_macro_hot;
  logic [3:0][BANKS-1:0] next_bank_hot;
  logic [3:0][3:0]       next_same;

  // Current parent
  logic                  current_valid;
  logic [3:0]            current_pending;
  logic                  current_set;
  logic [8:0]            current_parent;
  logic [13:0]           current_index;
  logic [3:0]            current_mask;
  logic                  current_level_end;
  logic [3:0][5:0]       current_row;
  logic [3:0][2:0]       current_macro;
  logic [3:0][7:0]       current_macro_hot;
  logic [3:0][BANKS-1:0] current_bank_hot;
  logic [3:0][3:0]       current_same;

  // Decoded incoming descriptor
  logic [3:0][5:0]       desc_row;
  logic [3:0][2:0]       desc_macro;
  logic [3:0][7:0]       desc_macro_hot;
  logic [3:0][BANKS-1:0] desc_bank_hot;
  logic [3:0][3:0]       desc_same;

  // Write port
  logic                  write_valid;
  logic [BANKS-1:0]      write_bank_hot;
  logic [2:0]            write_macro;
  logic [7:0]            write_macro_hot;
  logic [5:0]            write_row;
  logic [191:0]          write_box;

  // Grant terms
  logic                  barrier_closed;
  logic                  level_release;
  logic                  reads_allowed;
  logic [3:0]            write_hit;
  logic [3:0]            read_hit;
  logic [3:0]            current_grant;
  logic [BANKS-1:0]      claimed_banks;
  logic                  window_open;
  logic [3:0]            next_claim_hit;
  logic [3:0]            next_read_hit;
  logic [3:0]            next_open;
  logic [3:0]            next_highest;
  logic [3:0]            next_grant;
  logic                  retire;
  logic                  load_current;
  logic                  take_parity;

  // Box store request terms
  logic [7:0]            request_valid;
  logic [7:0][5:0]       request_row;

  // Crossbar terms
  logic [LANES-1:0]      lane_valid_next;
  logic [LANES-1:0][2:0] lane_macro_next;
  logic [SETS-1:0]       tag_valid_next;

  // Conflict events
  logic                  read_conflict;
  logic                  write_conflict;
  logic                  read_conflict_seen;
  logic                  write_conflict_seen;

  // Gated clocks
  logic                  next_clk;
  logic                  current_clk;
  logic                  wdata_clk;
  logic                  read_count_clk;
  logic                  write_count_clk;

  // Decode child banks and pair matches on entry
  for (genvar i = 0; i < 4; i++) begin : decode

    logic [8:0] child;

    assign child = desc[9*i+9 +: 9];
    assign desc_row[i] = child[BANK_BITS+5:BANK_BITS];
    assign desc_macro[i] = {child[HIGH_BIT], child[1:0]};
    assign desc_macro_hot[i] = 8'b1 << desc_macro[i];
    assign desc_bank_hot[i] = BANKS'(1) << child[BANK_BITS-1:0];

    for (genvar j = 0; j < 4; j++) begin : pair
      if (j < i) begin : lower
        assign desc_same[i][j] = (desc[9*j+9 +: BANK_BITS] == child[BANK_BITS-1:0]);
      end else begin : higher
        assign desc_same[i][j] = 1'b0;
      end
    end

  end

  // Select the write port source
  assign write_valid = leaf_write | merge_valid;
  assign write_macro = merge_valid ? {merge_slot[HIGH_BIT], merge_slot[1:0]} : {leaf_slot[HIGH_BIT], leaf_slot[1:0]};
  assign write_macro_hot = {8{write_valid}} & (8'b1 << write_macro);
  assign write_row = merge_valid ? merge_slot[BANK_BITS+5:BANK_BITS] : leaf_slot[BANK_BITS+5:BANK_BITS];
  assign write_box = merge_valid ? merge_box : leaf_box;

  // Check reads against writebacks only. Reads open one cycle after the last
  // leaf write, so a leaf write never meets a read and stays off the grant path.
  assign write_bank_hot = {BANKS{merge_valid}} & (BANKS'(1) << merge_slot[BANK_BITS-1:0]);

  assign write_grant = write_valid;
  assign writeback_grant = merge_valid;
  assign writeback_box = merge_box;

  // Open reads after the leaf phase and at the level-end writeback
  assign level_release = merge_valid & merge_level_end;
  assign reads_allowed = reads_enabled & (~barrier_closed | level_release);

  // Banks held by the writeback and the current parent
  assign claimed_banks = write_bank_hot
                       | ({BANKS{current_pending[0]}} & current_bank_hot[0])
                       | ({BANKS{current_pending[1]}} & current_bank_hot[1])
                       | ({BANKS{current_pending[2]}} & current_bank_hot[2])
                       | ({BANKS{current_pending[3]}} & current_bank_hot[3]);

  // Refuse reads on a held bank or behind a lower child
  for (genvar i = 0; i < 4; i++) begin : check
    assign write_hit[i] = |(write_bank_hot & current_bank_hot[i]);
    assign read_hit[i] = |(current_pending & current_same[i]);
    assign next_claim_hit[i] = |(claimed_banks & next_bank_hot[i]);
    assign next_read_hit[i] = |(next_pending & next_same[i]);
  end

  // Grant the current parent's children
  assign current_grant = current_pending & ~write_hit & ~read_hit & {4{reads_allowed}};

  // Grant the prefetched parent into banks that nothing else claims. Its
  // last child waits for the cycle after the current parent's last child:
  // when every pending child could go, the highest-numbered one waits.
  assign window_open = WINDOW & reads_allowed & current_valid & next_valid & ~current_level_end;
  assign next_open = next_pending & ~next_claim_hit & ~next_read_hit & {4{window_open}};
  assign next_highest = next_pending & ~{1'b0, next_pending[3], |next_pending[3:2], |next_pending[3:1]};
  assign next_grant = next_open & ~((next_open == next_pending) ? next_highest : 4'b0000);

  // Retire the parent when its last read is granted
  assign retire = current_valid & reads_allowed & (&(~current_pending | current_grant));
  assign load_current = next_valid & (retire | ~current_valid);
  assign desc_take = desc_valid & (~next_valid | load_current);

  // Prefetch control
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_pending <= '0;
      next_set <= 1'b0;
      take_parity <= 1'b0;
    end else begin
      next_valid <= desc_take | (next_valid & ~load_current);
      if (desc_take) begin
        next_pending <= desc[48:45];
        next_set <= WINDOW & take_parity;
        take_parity <= WINDOW & ~take_parity;
      end else begin
        next_pending <= next_pending & ~next_grant;
      end
    end
  end

  // Prefetch data
  bru_clock_gate next_gate (
    .clk        (clk),
    .enable     (desc_take | rst),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_parent <= desc[8:0];
    next_mask <= desc[48:45];
    next_level_end <= desc[49];
    next_index <= desc[63:50];
    next_row <= desc_row;
    next_macro <= desc_macro;
    next_macro_hot <= desc_macro_hot;
    next_bank_hot <= desc_bank_hot;
    next_same <= desc_same;
  end

  // Current parent control
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_pending <= '0;
      current_set <= 1'b0;
    end else begin
      current_valid <= load_current | (current_valid & ~retire);
      if (load_current) begin
        current_pending <= WINDOW ? (next_pending & ~next_grant) : next_mask;
        current_set <= next_set;
      end else begin
        current_pending <= current_pending & ~current_grant;
      end
    end
  end

  // Current parent data
  bru_clock_gate current_gate (
    .clk        (clk),
    .enable     (load_current | rst),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_parent <= next_parent;
    current_mask <= next_mask;
    current_level_end <= next_level_end;
    current_index <= next_index;
    current_row <= next_row;
    current_macro <= next_macro;
    current_macro_hot <= next_macro_hot;
    current_bank_hot <= next_bank_hot;
    current_same <= next_same;
  end

  // Close the barrier behind a level-end parent
  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_closed <= 1'b0;
    end else begin
      barrier_closed <= (retire & current_level_end) | (barrier_closed & ~level_release);
    end
  end

  // Build the per-macro requests
  for (genvar m = 0; m < 8; m++) begin : request

    logic [3:0] current_select;
    logic [3:0] next_select;
    logic [5:0] row;

    for (genvar i = 0; i < 4; i++) begin : child
      assign current_select[i] = current_grant[i] & current_macro_hot[i][m];
      assign next_select[i] = next_grant[i] & next_macro_hot[i][m];
    end

    always_comb begin
      row = {6{write_macro_hot[m]}} & write_row;
      for (int i = 0; i < 4; i++) begin
        row = row | ({6{current_select[i]}} & current_row[i]);
        row = row | ({6{next_select[i]}} & next_row[i]);
      end
    end

    assign request_valid[m] = write_macro_hot[m] | (|current_select) | (|next_select);
    assign request_row[m] = row;

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_req_valid <= '0;
      macro_req_write <= '0;
    end else begin
      macro_req_valid <= request_valid;
      macro_req_write <= write_macro_hot;
    end
  end

  always_ff @(posedge clk) begin
    macro_req_row <= request_row;
  end

  // Register the write data
  bru_clock_gate wdata_gate (
    .clk        (clk),
    .enable     (write_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    macro_req_wdata <= write_box;
  end

  // Steer reads to the child registers of their parent's set
  for (genvar s = 0; s < SETS; s++) begin : steer
    for (genvar i = 0; i < 4; i++) begin : lane
      assign lane_valid_next[4*s+i] = (current_set == 1'(s)) ? current_grant[i] : next_grant[i];
      assign lane_macro_next[4*s+i] = (current_set == 1'(s)) ? current_macro[i] : next_macro[i];
    end
    assign tag_valid_next[s] = retire & (current_set == 1'(s));
  end

  // Register lanes and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      tag_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
      tag_valid <= tag_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_macro <= lane_macro_next;
    tag_mask <= current_mask;
    tag_slot <= current_parent;
    tag_index <= current_index;
    tag_level_end <= current_level_end;
  end

  // Classify refused reads of the current parent
  assign write_conflict = reads_allowed & (|(current_pending & write_hit));
  assign read_conflict = reads_allowed & (|(current_pending & ~write_hit & read_hit));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_conflict_seen <= 1'b0;
      write_conflict_seen <= 1'b0;
    end else begin
      read_conflict_seen <= read_conflict;
      write_conflict_seen <= write_conflict;
    end
  end

  // Count conflicts one cycle behind the grant
  bru_clock_gate read_count_gate (
    .clk        (clk),
    .enable     (read_conflict_seen | start | rst),
    .test_enable(scan_en),
    .gated_clk  (read_count_clk)
  );

  always_ff @(posedge read_count_clk) begin
    if (rst | start) begin
      conflict_read <= '0;
    end else begin
      conflict_read <= conflict_read + 32'd1;
    end
  end

  bru_clock_gate write_count_gate (
    .clk        (clk),
    .enable     (write_conflict_seen | start | rst),
    .test_enable(scan_en),
    .gated_clk  (write_count_clk)
  );

  always_ff @(posedge write_count_clk) begin
    if (rst | start) begin
      conflict_write <= '0;
    end else begin
      conflict_write <= conflict_write + 32'd1;
    end
  end

endmodule
