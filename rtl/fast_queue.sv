// Fast issue queue

module fast_queue
  import akita_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [AGE_W-1:0]                     flush_filter_age,
  input  logic                                 flush_next_filter,
  input  logic                                 flush_next_from_pin,
  input  logic [AGE_W-1:0]                     flush_pin_age,
  input  logic [WAKE_W-1:0]                    wake_valid,
  input  logic [WAKE_W*TAG_W-1:0]              wake_tag,
  input  logic [DISPATCH_W-1:0]                fq_write,
  input  logic [DISPATCH_W-1:0]                fq_wr_src1_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_src1_tag,
  input  logic [DISPATCH_W-1:0]                fq_wr_src1_ready,
  input  logic [DISPATCH_W-1:0]                fq_wr_src2_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_src2_tag,
  input  logic [DISPATCH_W-1:0]                fq_wr_src2_ready,
  input  logic [DISPATCH_W-1:0]                fq_wr_dst_valid,
  input  logic [DISPATCH_W*TAG_W-1:0]          fq_wr_dst_tag,
  input  logic [DISPATCH_W*CLASS_W-1:0]        fq_wr_class,
  input  logic [DISPATCH_W*AGE_W-1:0]          fq_wr_age,
  input  logic [DISPATCH_W*PAYLOAD_W-1:0]      fq_wr_payload,
  input  logic [FAST_ENTRIES-1:0]              fq_issue,
  output logic [3:0]                           fq_count,
  output logic [FAST_ENTRIES-1:0]              fq_request,
  output logic [FAST_ENTRIES*FAST_ENTRIES-1:0] fq_older,
  output logic [FAST_ENTRIES*TAG_W-1:0]        fq_src1_tag,
  output logic [FAST_ENTRIES*TAG_W-1:0]        fq_src2_tag,
  output logic [FAST_ENTRIES-1:0]              fq_dst_valid,
  output logic [FAST_ENTRIES*TAG_W-1:0]        fq_dst_tag,
  output logic [FAST_ENTRIES*CLASS_W-1:0]      fq_class,
  output logic [FAST_ENTRIES*AGE_W-1:0]        fq_age,
  output logic [FAST_ENTRIES*PAYLOAD_W-1:0]    fq_payload
);

  localparam int ENTRIES = FAST_ENTRIES;
  localparam int SLOTS = DISPATCH_W;
  localparam int FIELDS_W = 3 * TAG_W + 1 + CLASS_W + AGE_W + PAYLOAD_W;

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] src1_ready;
  logic [ENTRIES-1:0] src2_ready;
  logic [ENTRIES-1:0] depend [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [3:0] count;
  logic [FIELDS_W-1:0] entry_fields [ENTRIES];
  logic [TAG_W-1:0] entry_src1_tag [ENTRIES];
  logic [TAG_W-1:0] entry_src2_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_dst_valid;
  logic [TAG_W-1:0] entry_dst_tag [ENTRIES];
  logic [CLASS_W-1:0] entry_class [ENTRIES];
  logic [AGE_W-1:0] entry_age [ENTRIES];

  // write slots
  logic [TAG_W-1:0] slot_src1_tag [SLOTS];
  logic [TAG_W-1:0] slot_src2_tag [SLOTS];
  logic [TAG_W-1:0] slot_dst_tag [SLOTS];
  logic [FIELDS_W-1:0] slot_fields [SLOTS];
  logic [SLOTS-1:0] slot_producer;
  logic [SLOTS-1:0] slot_src1_wait;
  logic [SLOTS-1:0] slot_src2_wait;

  // allocation
  logic [1:0] slot_rank [SLOTS];
  logic [2:0] free_rank [ENTRIES];
  logic [SLOTS-1:0] entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_write;

  // dependence at write
  logic [ENTRIES-1:0] entry_producer;
  logic [ENTRIES-1:0] src1_entry_match [SLOTS];
  logic [ENTRIES-1:0] src2_entry_match [SLOTS];
  logic [SLOTS-1:0] src1_group_match [SLOTS];
  logic [SLOTS-1:0] src2_group_match [SLOTS];
  logic [SLOTS-1:0] slot_src1_ready;
  logic [SLOTS-1:0] slot_src2_ready;
  logic [ENTRIES-1:0] slot_entry_depend [SLOTS];
  logic [SLOTS-1:0] slot_group_depend [SLOTS];
  logic [ENTRIES-1:0] write_depend [ENTRIES];
  logic [ENTRIES-1:0] write_older [ENTRIES];
  logic [ENTRIES-1:0] write_src1_ready;
  logic [ENTRIES-1:0] write_src2_ready;

  // wakeup, flush and next state
  logic [ENTRIES-1:0] src1_wake;
  logic [ENTRIES-1:0] src2_wake;
  logic [SLOTS-1:0] slot_flushed_next;
  logic [ENTRIES-1:0] entry_flushed_next;
  logic [AGE_W-1:0] next_age [ENTRIES];
  logic [ENTRIES-1:0] flushed_next;
  logic [ENTRIES-1:0] flushed_by_age;
  logic [ENTRIES-1:0] removed;
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] valid_next;

  // unpack the write slots
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic [CLASS_W-1:0] class_code;
    assign slot_src1_tag[s] = fq_wr_src1_tag[TAG_W*s +: TAG_W];
    assign slot_src2_tag[s] = fq_wr_src2_tag[TAG_W*s +: TAG_W];
    assign slot_dst_tag[s] = fq_wr_dst_tag[TAG_W*s +: TAG_W];
    assign class_code = fq_wr_class[CLASS_W*s +: CLASS_W];
    assign slot_fields[s] = {slot_src1_tag[s], slot_src2_tag[s], fq_wr_dst_valid[s], slot_dst_tag[s], class_code,
                             fq_wr_age[AGE_W*s +: AGE_W], fq_wr_payload[PAYLOAD_W*s +: PAYLOAD_W]};
    assign slot_producer[s] = fq_wr_dst_valid[s] & (class_code == CLASS_ALU || class_code == CLASS_BRANCH);
    assign slot_src1_wait[s] = fq_wr_src1_valid[s] & ~fq_wr_src1_ready[s];
    assign slot_src2_wait[s] = fq_wr_src2_valid[s] & ~fq_wr_src2_ready[s];
  end

  // rank writing slots and free entries
  always_comb begin
    slot_rank[0] = '0;
    for (int s = 1; s < SLOTS; s++) begin
      slot_rank[s] = slot_rank[s-1] + 2'(fq_write[s-1]);
    end
    free_rank[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      free_rank[e] = free_rank[e-1] + {2'b0, ~valid[e-1]};
    end
  end

  // place the k-th writing slot in the k-th free entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        entry_slot[e][s] = fq_write[s] & ~valid[e] & (free_rank[e] == {1'b0, slot_rank[s]});
      end
      entry_write[e] = |entry_slot[e];
    end
  end

  // match waiting sources with their producers
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_producer[j] = valid[j] & entry_dst_valid[j] & (entry_class[j] == CLASS_ALU || entry_class[j] == CLASS_BRANCH);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        src1_entry_match[s][j] = slot_src1_wait[s] & entry_producer[j] & (entry_dst_tag[j] == slot_src1_tag[s]);
        src2_entry_match[s][j] = slot_src2_wait[s] & entry_producer[j] & (entry_dst_tag[j] == slot_src2_tag[s]);
      end
      for (int older_slot = 0; older_slot < SLOTS; older_slot++) begin
        src1_group_match[s][older_slot] = 1'b0;
        src2_group_match[s][older_slot] = 1'b0;
        if (older_slot < s) begin
          src1_group_match[s][older_slot] = slot_src1_wait[s] & fq_write[older_slot] & slot_producer[older_slot] & (slot_dst_tag[older_slot] == slot_src1_tag[s]);
          src2_group_match[s][older_slot] = slot_src2_wait[s] & fq_write[older_slot] & slot_producer[older_slot] & (slot_dst_tag[older_slot] == slot_src2_tag[s]);
        end
      end
    end
  end

  // mark matched sources ready and keep the matrix bit only for producers not issued now
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_src1_ready[s] = ~slot_src1_wait[s] | (|src1_entry_match[s]) | (|src1_group_match[s]);
      slot_src2_ready[s] = ~slot_src2_wait[s] | (|src2_entry_match[s]) | (|src2_group_match[s]);
      slot_entry_depend[s] = (src1_entry_match[s] | src2_entry_match[s]) & ~fq_issue;
      slot_group_depend[s] = src1_group_match[s] | src2_group_match[s];
    end
  end

  // build the rows of written entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_depend[e] = '0;
      write_older[e] = '0;
      write_src1_ready[e] = 1'b0;
      write_src2_ready[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        write_src1_ready[e] = write_src1_ready[e] | (entry_slot[e][s] & slot_src1_ready[s]);
        write_src2_ready[e] = write_src2_ready[e] | (entry_slot[e][s] & slot_src2_ready[s]);
        for (int j = 0; j < ENTRIES; j++) begin
          write_depend[e][j] = write_depend[e][j] | (entry_slot[e][s] & slot_entry_depend[s][j]);
          write_older[e][j] = write_older[e][j] | (entry_slot[e][s] & valid[j]);
          for (int older_slot = 0; older_slot < SLOTS; older_slot++) begin
            if (older_slot < s) begin
              write_depend[e][j] = write_depend[e][j] | (entry_slot[e][s] & slot_group_depend[s][older_slot] & entry_slot[j][older_slot]);
              write_older[e][j] = write_older[e][j] | (entry_slot[e][s] & entry_slot[j][older_slot]);
            end
          end
        end
      end
    end
  end

  // compare waiting sources with the wakeup buses
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      src1_wake[e] = 1'b0;
      src2_wake[e] = 1'b0;
      for (int b = 0; b < WAKE_W; b++) begin
        src1_wake[e] = src1_wake[e] | (wake_valid[b] & (wake_tag[TAG_W*b +: TAG_W] == entry_src1_tag[e]));
        src2_wake[e] = src2_wake[e] | (wake_valid[b] & (wake_tag[TAG_W*b +: TAG_W] == entry_src2_tag[e]));
      end
    end
  end

  // flush of the next cycle
  // Removal is decided a cycle ahead against the next window and kept in a register, so that the request
  // vector, which starts the issue decision, carries no age compare. flushed_by_age holds the compare of each
  // entry with the window age, which a held age leaves as it is, so only the flush pins are compared here.
  // Each entry's age of the next cycle, the written slot's or its own, is chosen ahead of the compare with the
  // flush pins, so that the pins meet one compare and the removal bit. A written entry takes exactly one slot,
  // since the writing slots' ranks differ, so this equals comparing each slot's age and choosing the result.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_flushed_next[s] = age_flushed(fq_wr_age[AGE_W*s +: AGE_W], flush_filter_age);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      next_age[e] = entry_age[e];
      if (entry_write[e]) begin
        next_age[e] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          next_age[e] = next_age[e] | ({AGE_W{entry_slot[e][s]}} & fq_wr_age[AGE_W*s +: AGE_W]);
        end
      end
      entry_flushed_next[e] = entry_write[e] ? |(entry_slot[e] & slot_flushed_next) : flushed_by_age[e];
      flushed_next[e] = flush_next_from_pin ? age_flushed(next_age[e], flush_pin_age) : entry_flushed_next[e];
    end
  end

  always_ff @(posedge clk) begin
    flushed_by_age <= flushed_next;
    removed <= flushed_next & {ENTRIES{flush_next_filter}};
  end

  // request
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fq_request[e] = valid[e] & src1_ready[e] & src2_ready[e] & ~(|depend[e]) & ~removed[e];
    end
  end

  // free issued and removed entries
  always_comb begin
    freed = fq_issue | removed;
    valid_next = (valid & ~freed) | entry_write;
  end

  // count valid entries
  // The count is taken from the valid registers and not from their next state, which keeps the late issue
  // vector off this path. It carries the same value a count register loaded with the next state would hold.
  always_comb begin
    logic [1:0] pair [ENTRIES/2];
    logic [2:0] quad [ENTRIES/4];
    for (int i = 0; i < ENTRIES/2; i++) begin
      pair[i] = {1'b0, valid[2*i]} + {1'b0, valid[2*i+1]};
    end
    for (int i = 0; i < ENTRIES/4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    count = {1'b0, quad[0]} + {1'b0, quad[1]};
  end

  // state update
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_write[e]) begin
        src1_ready[e] <= write_src1_ready[e];
        src2_ready[e] <= write_src2_ready[e];
        depend[e] <= write_depend[e];
        older[e] <= write_older[e];
      end else begin
        src1_ready[e] <= src1_ready[e] | src1_wake[e];
        src2_ready[e] <= src2_ready[e] | src2_wake[e];
        depend[e] <= depend[e] & ~freed;
        older[e] <= older[e] & ~entry_write;
      end
    end
  end

  // entry fields under a clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic entry_clk;
    logic [FIELDS_W-1:0] fields;
    logic [FIELDS_W-1:0] fields_next;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // select the slot that writes this entry
    always_comb begin
      fields_next = '0;
      for (int s = 0; s < SLOTS; s++) begin
        fields_next = fields_next | ({FIELDS_W{entry_slot[e][s]}} & slot_fields[s]);
      end
    end

    always_ff @(posedge entry_clk) begin
      fields <= fields_next;
    end

    assign entry_fields[e] = fields;
    assign {entry_src1_tag[e], entry_src2_tag[e], entry_dst_valid[e], entry_dst_tag[e], entry_class[e], entry_age[e]} =
      fields[FIELDS_W-1:PAYLOAD_W];
  end

  // outputs
  always_comb begin
    fq_count = count;
    for (int e = 0; e < ENTRIES; e++) begin
      fq_older[ENTRIES*e +: ENTRIES] = older[e];
      fq_src1_tag[TAG_W*e +: TAG_W] = entry_src1_tag[e];
      fq_src2_tag[TAG_W*e +: TAG_W] = entry_src2_tag[e];
      fq_dst_valid[e] = entry_dst_valid[e];
      fq_dst_tag[TAG_W*e +: TAG_W] = entry_dst_tag[e];
      fq_class[CLASS_W*e +: CLASS_W] = entry_class[e];
      fq_age[AGE_W*e +: AGE_W] = entry_age[e];
      fq_payload[PAYLOAD_W*e +: PAYLOAD_W] = entry_fields[e][PAYLOAD_W-1:0];
    end
  end

endmodule
