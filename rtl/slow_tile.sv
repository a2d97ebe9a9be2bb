// Slow issue tile

module slow_tile
  import akita_pkg::*;
#(
  parameter int ENTRIES = 25
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // Leave scan_in unread because the chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                   scan_out,
  input  logic                         wr_valid,
  input  logic                         wr_src1_valid,
  input  logic [TAG_W-1:0]             wr_src1_tag,
  input  logic                         wr_src1_ready,
  input  logic                         wr_src2_valid,
  input  logic [TAG_W-1:0]             wr_src2_tag,
  input  logic                         wr_src2_ready,
  input  logic                         wr_dst_valid,
  input  logic [TAG_W-1:0]             wr_dst_tag,
  input  logic [CLASS_W-1:0]           wr_class,
  input  logic [AGE_W-1:0]             wr_age,
  input  logic [PAYLOAD_W-1:0]         wr_payload,
  input  logic [WAKE_W-1:0]            wk_valid,
  input  logic [WAKE_W*TAG_W-1:0]      wk_tag,
  input  logic                         fl_valid,
  input  logic [AGE_W-1:0]             fl_age,
  input  logic                         gr_valid,
  input  logic [1:0]                   gr_accept,
  output logic                         rst_n_out,
  output logic                         scan_en_out,
  output logic [WAKE_W-1:0]            wk_valid_out,
  output logic [WAKE_W*TAG_W-1:0]      wk_tag_out,
  output logic                         fl_valid_out,
  output logic [AGE_W-1:0]             fl_age_out,
  output logic [1:0]                   cd_valid,
  output logic [2*TAG_W-1:0]           cd_src1_tag,
  output logic [2*TAG_W-1:0]           cd_src2_tag,
  output logic [1:0]                   cd_dst_valid,
  output logic [2*TAG_W-1:0]           cd_dst_tag,
  output logic [2*CLASS_W-1:0]         cd_class,
  output logic [2*AGE_W-1:0]           cd_age,
  output logic [2*PAYLOAD_W-1:0]       cd_payload,
  output logic [4:0]                   cr_free,
  input  logic                         next_wr_valid,
  input  logic                         next_wr_src1_valid,
  input  logic [TAG_W-1:0]             next_wr_src1_tag,
  input  logic                         next_wr_src1_ready,
  input  logic                         next_wr_src2_valid,
  input  logic [TAG_W-1:0]             next_wr_src2_tag,
  input  logic                         next_wr_src2_ready,
  input  logic                         next_wr_dst_valid,
  input  logic [TAG_W-1:0]             next_wr_dst_tag,
  input  logic [CLASS_W-1:0]           next_wr_class,
  input  logic [AGE_W-1:0]             next_wr_age,
  input  logic [PAYLOAD_W-1:0]         next_wr_payload,
  input  logic                         next_gr_valid,
  input  logic [1:0]                   next_gr_accept,
  output logic                         next_wr_valid_out,
  output logic                         next_wr_src1_valid_out,
  output logic [TAG_W-1:0]             next_wr_src1_tag_out,
  output logic                         next_wr_src1_ready_out,
  output logic                         next_wr_src2_valid_out,
  output logic [TAG_W-1:0]             next_wr_src2_tag_out,
  output logic                         next_wr_src2_ready_out,
  output logic                         next_wr_dst_valid_out,
  output logic [TAG_W-1:0]             next_wr_dst_tag_out,
  output logic [CLASS_W-1:0]           next_wr_class_out,
  output logic [AGE_W-1:0]             next_wr_age_out,
  output logic [PAYLOAD_W-1:0]         next_wr_payload_out,
  output logic                         next_gr_valid_out,
  output logic [1:0]                   next_gr_accept_out,
  input  logic [1:0]                   next_cd_valid,
  input  logic [2*TAG_W-1:0]           next_cd_src1_tag,
  input  logic [2*TAG_W-1:0]           next_cd_src2_tag,
  input  logic [1:0]                   next_cd_dst_valid,
  input  logic [2*TAG_W-1:0]           next_cd_dst_tag,
  input  logic [2*CLASS_W-1:0]         next_cd_class,
  input  logic [2*AGE_W-1:0]           next_cd_age,
  input  logic [2*PAYLOAD_W-1:0]       next_cd_payload,
  input  logic [4:0]                   next_cr_free,
  output logic [1:0]                   next_cd_valid_out,
  output logic [2*TAG_W-1:0]           next_cd_src1_tag_out,
  output logic [2*TAG_W-1:0]           next_cd_src2_tag_out,
  output logic [1:0]                   next_cd_dst_valid_out,
  output logic [2*TAG_W-1:0]           next_cd_dst_tag_out,
  output logic [2*CLASS_W-1:0]         next_cd_class_out,
  output logic [2*AGE_W-1:0]           next_cd_age_out,
  output logic [2*PAYLOAD_W-1:0]       next_cd_payload_out,
  output logic [4:0]                   next_cr_free_out
);

  localparam int CANDIDATES = 2;
  localparam int OFFER_STAGES = 3;

  typedef struct packed {
    logic [TAG_W-1:0]     src1_tag;
    logic [TAG_W-1:0]     src2_tag;
    logic                 dst_valid;
    logic [TAG_W-1:0]     dst_tag;
    logic [CLASS_W-1:0]   port_class;
    logic [AGE_W-1:0]     age;
    logic [PAYLOAD_W-1:0] payload;
  } entry_fields_t;

  logic                   rst;
  logic [ENTRIES-1:0]     valid;
  logic [ENTRIES-1:0]     valid_next;
  logic [ENTRIES-1:0]     offered;
  logic [ENTRIES-1:0]     offered_next;
  logic [ENTRIES-1:0]     src1_ready;
  logic [ENTRIES-1:0]     src2_ready;
  logic [ENTRIES-1:0]     src1_wake;
  logic [ENTRIES-1:0]     src2_wake;
  entry_fields_t          write_fields;
  entry_fields_t [ENTRIES-1:0] fields;
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     flush_kill;
  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     oldest;
  logic [ENTRIES-1:0]     second_oldest;
  logic [CANDIDATES-1:0][ENTRIES-1:0] answered_record;
  logic [CANDIDATES-1:0]  accepted;
  logic [ENTRIES-1:0]     answered;
  logic [ENTRIES-1:0]     granted;
  logic [CANDIDATES-1:0][ENTRIES-1:0] pick;
  logic [CANDIDATES-1:0][ENTRIES-1:0] offer;
  logic [OFFER_STAGES-1:0][CANDIDATES-1:0][ENTRIES-1:0] offer_record;
  entry_fields_t [CANDIDATES-1:0] candidate_fields;
  entry_fields_t [CANDIDATES-1:0] candidate;
  logic [CANDIDATES-1:0]  candidate_valid;
  logic [4:0]             free_count;

  assign scan_out = '0;

  // Forward the shared inputs to the next tile of the row
  assign rst_n_out = rst_n;
  assign scan_en_out = scan_en;
  assign wk_valid_out = wk_valid;
  assign wk_tag_out = wk_tag;
  assign fl_valid_out = fl_valid;
  assign fl_age_out = fl_age;

  // Carry the next tile's inputs from west to east
  assign next_wr_valid_out = next_wr_valid;
  assign next_wr_src1_valid_out = next_wr_src1_valid;
  assign next_wr_src1_tag_out = next_wr_src1_tag;
  assign next_wr_src1_ready_out = next_wr_src1_ready;
  assign next_wr_src2_valid_out = next_wr_src2_valid;
  assign next_wr_src2_tag_out = next_wr_src2_tag;
  assign next_wr_src2_ready_out = next_wr_src2_ready;
  assign next_wr_dst_valid_out = next_wr_dst_valid;
  assign next_wr_dst_tag_out = next_wr_dst_tag;
  assign next_wr_class_out = next_wr_class;
  assign next_wr_age_out = next_wr_age;
  assign next_wr_payload_out = next_wr_payload;
  assign next_gr_valid_out = next_gr_valid;
  assign next_gr_accept_out = next_gr_accept;

  // Carry the next tile's outputs from east to west
  assign next_cd_valid_out = next_cd_valid;
  assign next_cd_src1_tag_out = next_cd_src1_tag;
  assign next_cd_src2_tag_out = next_cd_src2_tag;
  assign next_cd_dst_valid_out = next_cd_dst_valid;
  assign next_cd_dst_tag_out = next_cd_dst_tag;
  assign next_cd_class_out = next_cd_class;
  assign next_cd_age_out = next_cd_age;
  assign next_cd_payload_out = next_cd_payload;
  assign next_cr_free_out = next_cr_free;

  // Reset, registered once more inside the tile
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Pick the lowest free entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic lower_free;
      lower_free = 1'b0;
      for (int lower = 0; lower < entry; lower++) begin
        lower_free = lower_free | !valid[lower];
      end
      write_select[entry] = wr_valid & !valid[entry] & !lower_free;
    end
  end

  // Entry fields
  assign write_fields.src1_tag = wr_src1_tag;
  assign write_fields.src2_tag = wr_src2_tag;
  assign write_fields.dst_valid = wr_dst_valid;
  assign write_fields.dst_tag = wr_dst_tag;
  assign write_fields.port_class = wr_class;
  assign write_fields.age = wr_age;
  assign write_fields.payload = wr_payload;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic entry_clk;
    entry_fields_t entry_fields;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_fields <= write_fields;
    end

    assign fields[entry] = entry_fields;
  end

  // Wakeup compare, pins straight to the ready bits
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      src1_wake[entry] = 1'b0;
      src2_wake[entry] = 1'b0;
      for (int bus = 0; bus < WAKE_W; bus++) begin
        src1_wake[entry] = src1_wake[entry] | (wk_valid[bus] & (fields[entry].src1_tag == wk_tag[TAG_W*bus +: TAG_W]));
        src2_wake[entry] = src2_wake[entry] | (wk_valid[bus] & (fields[entry].src2_tag == wk_tag[TAG_W*bus +: TAG_W]));
      end
    end
  end

  // Set ready bits, taking a write's ready state without a compare
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_select[entry]) begin
        src1_ready[entry] <= wr_src1_ready | !wr_src1_valid;
        src2_ready[entry] <= wr_src2_ready | !wr_src2_valid;
      end else begin
        src1_ready[entry] <= src1_ready[entry] | src1_wake[entry];
        src2_ready[entry] <= src2_ready[entry] | src2_wake[entry];
      end
    end
  end

  // Flush compare
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flush_kill[entry] = fl_valid & age_flushed(fields[entry].age, fl_age);
    end
  end

  // Pre-select
  assign eligible = valid & src1_ready & src2_ready & ~offered;

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk           (clk),
    .valid         (valid),
    .write_select  (write_select),
    .eligible      (eligible),
    .oldest        (oldest),
    .second_oldest (second_oldest)
  );

  assign pick[0] = oldest;
  assign pick[1] = second_oldest;

  // Mask the picks with the flush after the select. Entries arrive in age
  // order, so the flushed entries are the youngest and never change the rank
  // of the entries that stay.
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      offer[slot] = pick[slot] & ~flush_kill;
      candidate_valid[slot] = |offer[slot];
    end
  end

  // Candidate multiplexer
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      candidate_fields[slot] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pick[slot][entry]) begin
          candidate_fields[slot] = candidate_fields[slot] | fields[entry];
        end
      end
    end
  end

  // Candidate registers
  always_ff @(posedge clk) begin
    candidate <= candidate_fields;
    if (rst) begin
      cd_valid <= '0;
    end else begin
      cd_valid <= candidate_valid;
    end
  end

  for (genvar slot = 0; slot < CANDIDATES; slot++) begin : gen_candidate
    assign cd_src1_tag[TAG_W*slot +: TAG_W] = candidate[slot].src1_tag;
    assign cd_src2_tag[TAG_W*slot +: TAG_W] = candidate[slot].src2_tag;
    assign cd_dst_valid[slot] = candidate[slot].dst_valid;
    assign cd_dst_tag[TAG_W*slot +: TAG_W] = candidate[slot].dst_tag;
    assign cd_class[CLASS_W*slot +: CLASS_W] = candidate[slot].port_class;
    assign cd_age[AGE_W*slot +: AGE_W] = candidate[slot].age;
    assign cd_payload[PAYLOAD_W*slot +: PAYLOAD_W] = candidate[slot].payload;
  end

  // Offer records, one stage a cycle, the last answered by this cycle's grant.
  // Drop a record whose entry is flushed so that a later grant never frees
  // the entry's next occupant.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_record <= '0;
    end else begin
      offer_record[0] <= offer;
      for (int stage = 1; stage < OFFER_STAGES; stage++) begin
        for (int slot = 0; slot < CANDIDATES; slot++) begin
          offer_record[stage][slot] <= offer_record[stage-1][slot] & ~flush_kill;
        end
      end
    end
  end

  // Grant
  assign answered_record = offer_record[OFFER_STAGES-1];
  assign accepted = gr_accept & {CANDIDATES{gr_valid}};
  assign answered = answered_record[0] | answered_record[1];
  assign granted = (answered_record[0] & {ENTRIES{accepted[0]}}) | (answered_record[1] & {ENTRIES{accepted[1]}});

  // Entry state
  always_comb begin
    valid_next = (valid & ~flush_kill & ~granted) | write_select;
    offered_next = (offered & ~flush_kill & ~answered) | offer[0] | offer[1];
    if (rst) begin
      valid_next = '0;
      offered_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
    offered <= offered_next;
  end

  // Count free entries in groups of four, then add the groups as a tree
  function automatic logic [4:0] count_free(input logic [ENTRIES-1:0] free);
    logic [31:0] leaf;
    logic [7:0][2:0] group_count;
    logic [3:0][3:0] pair_count;
    logic [1:0][4:0] quad_count;
    leaf = 32'(free);
    for (int group = 0; group < 8; group++) begin
      group_count[group] = 3'(leaf[4*group]) + 3'(leaf[4*group+1]) + 3'(leaf[4*group+2]) + 3'(leaf[4*group+3]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_count[pair] = 4'(group_count[2*pair]) + 4'(group_count[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_count[quad] = 5'(pair_count[2*quad]) + 5'(pair_count[2*quad+1]);
    end
    count_free = quad_count[0] + quad_count[1];
  endfunction

  // Free count, registered from the state at the end of the cycle
  assign free_count = count_free(~valid_next);

  always_ff @(posedge clk) begin
    cr_free <= free_count;
  end

endmodule
