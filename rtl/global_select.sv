// Global issue select

module global_select
  import akita_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 settle,
  input  logic                                 inputs_live,
  input  logic [RETURN_W-1:0]                  ld_valid,
  input  logic [RETURN_W*TAG_W-1:0]            ld_tag,
  input  logic [2:0]                           throttle,
  input  logic [ISSUE_W-1:0]                   port_enable,
  input  logic                                 flush_filter,
  input  logic [AGE_W-1:0]                     flush_filter_age,
  input  logic                                 flush_next_filter,
  input  logic                                 flush_next_from_pin,
  input  logic [AGE_W-1:0]                     flush_pin_age,
  input  logic [FAST_ENTRIES-1:0]              fq_request,
  input  logic [FAST_ENTRIES*FAST_ENTRIES-1:0] fq_older,
  input  logic [FAST_ENTRIES*TAG_W-1:0]        fq_src1_tag,
  input  logic [FAST_ENTRIES*TAG_W-1:0]        fq_src2_tag,
  input  logic [FAST_ENTRIES-1:0]              fq_dst_valid,
  input  logic [FAST_ENTRIES*TAG_W-1:0]        fq_dst_tag,
  input  logic [FAST_ENTRIES*CLASS_W-1:0]      fq_class,
  input  logic [FAST_ENTRIES*AGE_W-1:0]        fq_age,
  input  logic [FAST_ENTRIES*PAYLOAD_W-1:0]    fq_payload,
  input  logic [2*TILES-1:0]                   cd_valid,
  input  logic [2*TILES*TAG_W-1:0]             cd_src1_tag,
  input  logic [2*TILES*TAG_W-1:0]             cd_src2_tag,
  input  logic [2*TILES-1:0]                   cd_dst_valid,
  input  logic [2*TILES*TAG_W-1:0]             cd_dst_tag,
  input  logic [2*TILES*CLASS_W-1:0]           cd_class,
  input  logic [2*TILES*AGE_W-1:0]             cd_age,
  input  logic [2*TILES*PAYLOAD_W-1:0]         cd_payload,
  output logic [FAST_ENTRIES-1:0]              fq_issue,
  output logic [ISSUE_W-1:0]                   iss_valid,
  output logic [ISSUE_W*TAG_W-1:0]             iss_src1_tag,
  output logic [ISSUE_W*TAG_W-1:0]             iss_src2_tag,
  output logic [ISSUE_W-1:0]                   iss_dst_valid,
  output logic [ISSUE_W*TAG_W-1:0]             iss_dst_tag,
  output logic [ISSUE_W*CLASS_W-1:0]           iss_class,
  output logic [ISSUE_W*AGE_W-1:0]             iss_age,
  output logic [ISSUE_W*PAYLOAD_W-1:0]         iss_payload,
  output logic [WAKE_W-1:0]                    wake_valid,
  output logic [WAKE_W*TAG_W-1:0]              wake_tag,
  output logic [TILES*WAKE_W-1:0]              wk_valid,
  output logic [TILES*WAKE_W*TAG_W-1:0]        wk_tag,
  output logic [TILES-1:0]                     gr_valid,
  output logic [2*TILES-1:0]                   gr_accept
);

  localparam int FAST = FAST_ENTRIES;
  localparam int SLOW = 2 * TILES;
  localparam int CANDIDATES = FAST + SLOW;
  localparam int PORTS = ISSUE_W;
  localparam int WORD_W = 3 * TAG_W + 1 + CLASS_W + AGE_W + PAYLOAD_W;

  // return tags
  logic [RETURN_W-1:0] return_valid;
  logic [TAG_W-1:0] return_tag [RETURN_W];

  // wakeup copies of the issue registers
  logic [PORTS-1:0] issue_wake_valid;
  logic [TAG_W-1:0] issue_wake_tag [PORTS];

  // wakeup buses of the arms
  logic [ARMS*WAKE_W-1:0] arm_wk_valid;
  logic [ARMS*WAKE_W*TAG_W-1:0] arm_wk_tag;

  // candidate stage inputs
  logic [WORD_W-1:0] arrive_word [SLOW];
  logic [CLASS_W-1:0] arrive_class [SLOW];
  logic [AGE_W-1:0] arrive_age [SLOW];
  logic [SLOW-1:0] arrive_valid;
  logic [SLOW-1:0] arrive_live;
  logic [SLOW-1:0] arrive_older [SLOW];
  logic [SLOW-1:0] arrive_alu;
  logic [SLOW-1:0] arrive_branch;
  logic [SLOW-1:0] arrive_muldiv;
  logic [SLOW-1:0] arrive_memory;
  logic [2:0] arrive_alu_before [SLOW];
  logic [1:0] arrive_branch_before [SLOW];
  logic [SLOW-1:0] arrive_muldiv_before;
  logic [1:0] arrive_memory_before [SLOW];

  // candidate registers
  logic [SLOW-1:0] slow_registered;
  logic [SLOW-1:0] slow_alu;
  logic [SLOW-1:0] slow_branch;
  logic [SLOW-1:0] slow_muldiv;
  logic [SLOW-1:0] slow_memory;
  logic [WORD_W-1:0] slow_word [SLOW];
  logic [2:0] slow_alu_before [SLOW];
  logic [1:0] slow_branch_before [SLOW];
  logic [SLOW-1:0] slow_muldiv_before;
  logic [1:0] slow_memory_before [SLOW];

  // decision limits
  logic [2:0] enabled_ports;
  logic [2:0] issue_limit;
  logic [1:0] branch_places;
  logic muldiv_places;
  logic [1:0] memory_places;

  // fast candidates
  logic [WORD_W-1:0] fast_word [FAST];
  logic [CLASS_W-1:0] fast_class_code [FAST];
  logic [FAST-1:0] fast_alu;
  logic [FAST-1:0] fast_branch;
  logic [FAST-1:0] fast_muldiv;
  logic [FAST-1:0] fast_memory;
  logic [FAST-1:0] fast_older_row [FAST];
  logic [3:0] fast_alu_before [FAST];
  logic [1:0] fast_branch_before [FAST];
  logic [FAST-1:0] fast_muldiv_before;
  logic [1:0] fast_memory_before [FAST];
  logic [FAST-1:0] fast_admitted;
  logic [3:0] fast_admitted_before [FAST];
  logic [3:0] fast_alu_total;
  logic [1:0] fast_branch_total;
  logic fast_muldiv_total;
  logic [1:0] fast_memory_total;

  // room left to slow candidates
  logic [1:0] fast_branch_taken;
  logic fast_muldiv_taken;
  logic [1:0] fast_memory_taken;
  logic [4:0] fast_admitted_total;
  logic [2:0] slow_room;
  logic [1:0] slow_branch_places;
  logic slow_muldiv_places;
  logic [1:0] slow_memory_places;

  // slow candidates
  logic [SLOW-1:0] slow_admitted;
  logic [3:0] slow_admitted_before [SLOW];
  logic [SLOW-1:0] slow_issue;

  // candidate roles in priority order
  logic [CANDIDATES-1:0] issue;
  logic [CANDIDATES-1:0] cand_producer;
  logic [CANDIDATES-1:0] role_branch_first;
  logic [CANDIDATES-1:0] role_branch_second;
  logic [CANDIDATES-1:0] role_muldiv;
  logic [CANDIDATES-1:0] role_memory_first;
  logic [CANDIDATES-1:0] role_memory_second;
  logic [PORTS-1:0] role_alu_rank [CANDIDATES];
  logic [WORD_W-1:0] cand_word [CANDIDATES];

  // issued roles
  logic branch_first_issued;
  logic branch_second_issued;
  logic muldiv_issued;
  logic memory_first_issued;
  logic memory_second_issued;
  logic [PORTS-1:0] alu_rank_issued;
  logic branch_first_producer;
  logic branch_second_producer;
  logic [PORTS-1:0] alu_rank_producer;

  // port assignment
  logic [PORTS-1:0] alu_ports;
  logic [PORTS-1:0] port_alu_rank [PORTS];
  logic [WORD_W-1:0] alu_rank_word [PORTS];
  logic [WORD_W-1:0] branch_first_word;
  logic [WORD_W-1:0] branch_second_word;
  logic [WORD_W-1:0] muldiv_word;
  logic [WORD_W-1:0] memory_first_word;
  logic [WORD_W-1:0] memory_second_word;
  logic [PORTS-1:0] port_branch_first;
  logic [PORTS-1:0] port_branch_second;
  logic [PORTS-1:0] port_muldiv;
  logic [PORTS-1:0] port_memory_first;
  logic [PORTS-1:0] port_memory_second;
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_wake;
  logic [WORD_W-1:0] port_word [PORTS];
  logic candidate_present;

  // count set bits of eight
  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    count_eight = {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // count set bits up to two
  // Pairs combine in a tree, so the count of sixteen bits takes four levels.
  function automatic logic [1:0] count_two(input logic [SLOW-1:0] bits);
    logic [SLOW-1:0] one;
    logic [SLOW-1:0] two;
    one = bits;
    two = '0;
    for (int width = SLOW / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    count_two = {two[0], one[0] & ~two[0]};
  endfunction

  // smaller of a count and the places of its class
  function automatic logic [1:0] limit_two(input logic [1:0] count, input logic [1:0] places);
    limit_two = (count < places) ? count : places;
  endfunction

  // decode a rank below the port count
  function automatic logic [PORTS-1:0] rank_one_hot(input logic [4:0] rank);
    for (int r = 0; r < PORTS; r++) begin
      rank_one_hot[r] = rank == 5'(r);
    end
  endfunction

  // register return tags while inputs are live
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= ld_valid & {RETURN_W{inputs_live}};
    end
    for (int k = 0; k < RETURN_W; k++) begin
      if (ld_valid[k] & inputs_live) begin
        return_tag[k] <= ld_tag[TAG_W*k +: TAG_W];
      end
    end
  end

  // form the wakeup buses of this cycle
  always_comb begin
    wake_valid = {return_valid, issue_wake_valid};
    for (int p = 0; p < PORTS; p++) begin
      wake_tag[TAG_W*p +: TAG_W] = issue_wake_tag[p];
    end
    for (int k = 0; k < RETURN_W; k++) begin
      wake_tag[TAG_W*(PORTS+k) +: TAG_W] = return_tag[k];
    end
  end

  // copy the wakeup buses once per arm
  always_ff @(posedge clk) begin
    for (int a = 0; a < ARMS; a++) begin
      if (rst) begin
        arm_wk_valid[WAKE_W*a +: WAKE_W] <= '0;
      end else begin
        arm_wk_valid[WAKE_W*a +: WAKE_W] <= wake_valid;
      end
      arm_wk_tag[WAKE_W*TAG_W*a +: WAKE_W*TAG_W] <= wake_tag;
    end
  end

  // share each copy among the tiles of its arm
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      wk_valid[WAKE_W*t +: WAKE_W] = arm_wk_valid[WAKE_W*tile_arm(t) +: WAKE_W];
      wk_tag[WAKE_W*TAG_W*t +: WAKE_W*TAG_W] = arm_wk_tag[WAKE_W*TAG_W*tile_arm(t) +: WAKE_W*TAG_W];
    end
  end

  // unpack tile candidates
  for (genvar k = 0; k < SLOW; k++) begin : gen_arrive
    assign arrive_class[k] = cd_class[CLASS_W*k +: CLASS_W];
    assign arrive_age[k] = cd_age[AGE_W*k +: AGE_W];
    assign arrive_word[k] = {cd_src1_tag[TAG_W*k +: TAG_W], cd_src2_tag[TAG_W*k +: TAG_W], cd_dst_valid[k],
                             cd_dst_tag[TAG_W*k +: TAG_W], arrive_class[k], arrive_age[k],
                             cd_payload[PAYLOAD_W*k +: PAYLOAD_W]};
    assign arrive_alu[k] = cd_valid[k] & (arrive_class[k] == CLASS_ALU);
    assign arrive_branch[k] = cd_valid[k] & (arrive_class[k] == CLASS_BRANCH);
    assign arrive_muldiv[k] = cd_valid[k] & (arrive_class[k] == CLASS_MULDIV);
    assign arrive_memory[k] = cd_valid[k] & (arrive_class[k] == CLASS_MEM);
  end

  // drop candidates in settle and flushed candidates
  // A candidate that the window of the next cycle removes is registered as not live, so the decision applies
  // that window without an age compare of its own.
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      logic flushed_now;
      logic flushed_next;
      flushed_now = age_flushed(arrive_age[k], flush_filter_age);
      flushed_next = flush_next_from_pin ? age_flushed(arrive_age[k], flush_pin_age) : flushed_now;
      arrive_valid[k] = cd_valid[k] & ~settle & ~(flush_filter & flushed_now);
      arrive_live[k] = arrive_valid[k] & ~(flush_next_filter & flushed_next);
    end
  end

  // order arriving candidates by age
  // Slot 0 of a tile is older than its slot 1, so only pairs from different tiles compare ages.
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      for (int j = 0; j < SLOW; j++) begin
        if (j / 2 == k / 2) begin
          arrive_older[k][j] = j < k;
        end else begin
          arrive_older[k][j] = age_older(arrive_age[j], arrive_age[k]);
        end
      end
    end
  end

  // count older candidates per class
  // A flushed candidate is younger than every candidate that survives the flush, so raw valid bits count.
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      logic [3:0] low_count;
      logic [3:0] high_count;
      logic [4:0] alu_count;
      low_count = count_eight(arrive_alu[7:0] & arrive_older[k][7:0]);
      high_count = count_eight(arrive_alu[15:8] & arrive_older[k][15:8]);
      alu_count = {1'b0, low_count} + {1'b0, high_count};
      arrive_alu_before[k] = (alu_count > 5'd7) ? 3'd7 : alu_count[2:0];
      arrive_branch_before[k] = count_two(arrive_branch & arrive_older[k]);
      arrive_muldiv_before[k] = |(arrive_muldiv & arrive_older[k]);
      arrive_memory_before[k] = count_two(arrive_memory & arrive_older[k]);
    end
  end

  // candidate registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slow_registered <= '0;
      slow_alu <= '0;
      slow_branch <= '0;
      slow_muldiv <= '0;
      slow_memory <= '0;
    end else begin
      slow_registered <= arrive_valid;
      slow_alu <= arrive_live & arrive_alu;
      slow_branch <= arrive_live & arrive_branch;
      slow_muldiv <= arrive_live & arrive_muldiv;
      slow_memory <= arrive_live & arrive_memory;
    end
  end

  for (genvar k = 0; k < SLOW; k++) begin : gen_candidate
    logic candidate_clk;
    logic [WORD_W-1:0] word;
    logic [2:0] alu_before;
    logic [1:0] branch_before;
    logic muldiv_before;
    logic [1:0] memory_before;

    clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (cd_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      word <= arrive_word[k];
      alu_before <= arrive_alu_before[k];
      branch_before <= arrive_branch_before[k];
      muldiv_before <= arrive_muldiv_before[k];
      memory_before <= arrive_memory_before[k];
    end

    assign slow_word[k] = word;
    assign slow_alu_before[k] = alu_before;
    assign slow_branch_before[k] = branch_before;
    assign slow_muldiv_before[k] = muldiv_before;
    assign slow_memory_before[k] = memory_before;
  end

  // limits from the enables and throttle
  always_comb begin
    enabled_ports = '0;
    for (int p = 0; p < PORTS; p++) begin
      enabled_ports = enabled_ports + 3'(port_enable[p]);
    end
    issue_limit = (throttle < enabled_ports) ? throttle : enabled_ports;
    branch_places = {1'b0, port_enable[0]} + {1'b0, port_enable[1]};
    muldiv_places = port_enable[2];
    memory_places = {1'b0, port_enable[4]} + {1'b0, port_enable[5]};
  end

  // unpack fast candidates
  for (genvar i = 0; i < FAST; i++) begin : gen_fast
    assign fast_class_code[i] = fq_class[CLASS_W*i +: CLASS_W];
    assign fast_word[i] = {fq_src1_tag[TAG_W*i +: TAG_W], fq_src2_tag[TAG_W*i +: TAG_W], fq_dst_valid[i],
                           fq_dst_tag[TAG_W*i +: TAG_W], fast_class_code[i], fq_age[AGE_W*i +: AGE_W],
                           fq_payload[PAYLOAD_W*i +: PAYLOAD_W]};
    assign fast_alu[i] = fq_request[i] & (fast_class_code[i] == CLASS_ALU);
    assign fast_branch[i] = fq_request[i] & (fast_class_code[i] == CLASS_BRANCH);
    assign fast_muldiv[i] = fq_request[i] & (fast_class_code[i] == CLASS_MULDIV);
    assign fast_memory[i] = fq_request[i] & (fast_class_code[i] == CLASS_MEM);
    assign fast_older_row[i] = fq_older[FAST*i +: FAST] & ~(FAST'(1) << i);
  end

  // fast issue
  // The fast candidates precede every slow one, so this set depends on fast entries only.
  always_comb begin
    for (int i = 0; i < FAST; i++) begin
      logic [1:0] branch_limited;
      logic [1:0] memory_limited;
      logic [2:0] restricted;
      fast_alu_before[i] = count_eight(fast_alu & fast_older_row[i]);
      fast_branch_before[i] = count_two({8'b0, fast_branch & fast_older_row[i]});
      fast_muldiv_before[i] = |(fast_muldiv & fast_older_row[i]);
      fast_memory_before[i] = count_two({8'b0, fast_memory & fast_older_row[i]});
      fast_admitted[i] = fast_alu[i];
      fast_admitted[i] = fast_admitted[i] | (fast_branch[i] & (fast_branch_before[i] < branch_places));
      fast_admitted[i] = fast_admitted[i] | (fast_muldiv[i] & ~fast_muldiv_before[i] & muldiv_places);
      fast_admitted[i] = fast_admitted[i] | (fast_memory[i] & (fast_memory_before[i] < memory_places));
      branch_limited = limit_two(fast_branch_before[i], branch_places);
      memory_limited = limit_two(fast_memory_before[i], memory_places);
      restricted = {1'b0, branch_limited} + {1'b0, memory_limited} + {2'b0, fast_muldiv_before[i] & muldiv_places};
      fast_admitted_before[i] = fast_alu_before[i] + {1'b0, restricted};
      fq_issue[i] = fast_admitted[i] & (fast_admitted_before[i] < {1'b0, issue_limit});
    end
  end

  // fast totals per class
  always_comb begin
    fast_alu_total = count_eight(fast_alu);
    fast_branch_total = count_two({8'b0, fast_branch});
    fast_muldiv_total = |fast_muldiv;
    fast_memory_total = count_two({8'b0, fast_memory});
  end

  // room left to slow candidates
  always_comb begin
    fast_branch_taken = limit_two(fast_branch_total, branch_places);
    fast_muldiv_taken = fast_muldiv_total & muldiv_places;
    fast_memory_taken = limit_two(fast_memory_total, memory_places);
    fast_admitted_total = {1'b0, fast_alu_total} + {3'b0, fast_branch_taken} + {4'b0, fast_muldiv_taken} + {3'b0, fast_memory_taken};
    slow_room = (fast_admitted_total < {2'b0, issue_limit}) ? issue_limit - fast_admitted_total[2:0] : 3'd0;
    slow_branch_places = branch_places - fast_branch_taken;
    slow_muldiv_places = muldiv_places & ~fast_muldiv_taken;
    slow_memory_places = memory_places - fast_memory_taken;
  end

  // slow issue after the fast candidates
  // Only admitted slow candidates before this one count against the room the fast ones leave.
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      logic [1:0] branch_limited;
      logic [1:0] memory_limited;
      logic [2:0] restricted;
      slow_admitted[k] = slow_alu[k];
      slow_admitted[k] = slow_admitted[k] | (slow_branch[k] & (slow_branch_before[k] < slow_branch_places));
      slow_admitted[k] = slow_admitted[k] | (slow_muldiv[k] & ~slow_muldiv_before[k] & slow_muldiv_places);
      slow_admitted[k] = slow_admitted[k] | (slow_memory[k] & (slow_memory_before[k] < slow_memory_places));
      branch_limited = limit_two(slow_branch_before[k], slow_branch_places);
      memory_limited = limit_two(slow_memory_before[k], slow_memory_places);
      restricted = {1'b0, branch_limited} + {1'b0, memory_limited} + {2'b0, slow_muldiv_before[k] & slow_muldiv_places};
      slow_admitted_before[k] = {1'b0, slow_alu_before[k]} + {1'b0, restricted};
      slow_issue[k] = slow_admitted[k] & (slow_admitted_before[k] < {1'b0, slow_room});
    end
  end

  // roles of the candidates
  // Each role is held by one candidate at most, and a port takes a role, so the port select needs no issue bit
  // of its own.
  always_comb begin
    for (int i = 0; i < FAST; i++) begin
      issue[i] = fq_issue[i];
      role_branch_first[i] = fast_branch[i] & (fast_branch_before[i] == 2'd0);
      role_branch_second[i] = fast_branch[i] & (fast_branch_before[i] == 2'd1);
      role_muldiv[i] = fast_muldiv[i] & ~fast_muldiv_before[i];
      role_memory_first[i] = fast_memory[i] & (fast_memory_before[i] == 2'd0);
      role_memory_second[i] = fast_memory[i] & (fast_memory_before[i] == 2'd1);
      role_alu_rank[i] = {PORTS{fast_alu[i]}} & rank_one_hot({1'b0, fast_alu_before[i]});
      cand_producer[i] = (fast_alu[i] | fast_branch[i]) & fq_dst_valid[i];
      cand_word[i] = fast_word[i];
    end
    for (int k = 0; k < SLOW; k++) begin
      logic [2:0] branch_rank;
      logic [2:0] memory_rank;
      branch_rank = {1'b0, fast_branch_total} + {1'b0, slow_branch_before[k]};
      memory_rank = {1'b0, fast_memory_total} + {1'b0, slow_memory_before[k]};
      issue[FAST+k] = slow_issue[k];
      role_branch_first[FAST+k] = slow_branch[k] & (branch_rank == 3'd0);
      role_branch_second[FAST+k] = slow_branch[k] & (branch_rank == 3'd1);
      role_muldiv[FAST+k] = slow_muldiv[k] & ~fast_muldiv_total & ~slow_muldiv_before[k];
      role_memory_first[FAST+k] = slow_memory[k] & (memory_rank == 3'd0);
      role_memory_second[FAST+k] = slow_memory[k] & (memory_rank == 3'd1);
      role_alu_rank[FAST+k] = {PORTS{slow_alu[k]}} & rank_one_hot({1'b0, fast_alu_total} + {2'b0, slow_alu_before[k]});
      cand_producer[FAST+k] = (slow_alu[k] | slow_branch[k]) & slow_word[k][PAYLOAD_W+AGE_W+CLASS_W+TAG_W];
      cand_word[FAST+k] = slow_word[k];
    end
  end

  // issued roles
  always_comb begin
    branch_first_issued = |(issue & role_branch_first);
    branch_second_issued = |(issue & role_branch_second);
    muldiv_issued = |(issue & role_muldiv);
    memory_first_issued = |(issue & role_memory_first);
    memory_second_issued = |(issue & role_memory_second);
    branch_first_producer = |(cand_producer & role_branch_first);
    branch_second_producer = |(cand_producer & role_branch_second);
    for (int r = 0; r < PORTS; r++) begin
      alu_rank_issued[r] = 1'b0;
      alu_rank_producer[r] = 1'b0;
      for (int x = 0; x < CANDIDATES; x++) begin
        alu_rank_issued[r] = alu_rank_issued[r] | (issue[x] & role_alu_rank[x][r]);
        alu_rank_producer[r] = alu_rank_producer[r] | (cand_producer[x] & role_alu_rank[x][r]);
      end
    end
  end

  // ports left to ALU candidates
  always_comb begin
    alu_ports[0] = port_enable[0] & ~branch_first_issued;
    alu_ports[1] = port_enable[1] & ~(port_enable[0] ? branch_second_issued : branch_first_issued);
    alu_ports[2] = port_enable[2] & ~muldiv_issued;
    alu_ports[3] = port_enable[3];
    alu_ports[4] = port_enable[4] & ~memory_first_issued;
    alu_ports[5] = port_enable[5] & ~(port_enable[4] ? memory_second_issued : memory_first_issued);
  end

  // role each port takes
  // The ALU rank a port takes follows from the restricted ports alone. Whether that rank issues only gates the
  // valid bit, because the fields are undefined while it is low.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] below;
      below = '0;
      for (int q = 0; q < p; q++) begin
        below = below + 3'(alu_ports[q]);
      end
      for (int r = 0; r < PORTS; r++) begin
        port_alu_rank[p][r] = alu_ports[p] & (below == 3'(r));
      end
    end
    port_branch_first = '0;
    port_branch_second = '0;
    port_muldiv = '0;
    port_memory_first = '0;
    port_memory_second = '0;
    port_branch_first[0] = port_enable[0] & branch_first_issued;
    port_branch_first[1] = ~port_enable[0] & branch_first_issued;
    port_branch_second[1] = port_enable[0] & branch_second_issued;
    port_muldiv[2] = muldiv_issued;
    port_memory_first[4] = port_enable[4] & memory_first_issued;
    port_memory_first[5] = ~port_enable[4] & memory_first_issued;
    port_memory_second[5] = port_enable[4] & memory_second_issued;
  end

  // pick the word of each role
  // The role of a candidate is known before the decision, so these multiplexers work beside it.
  always_comb begin
    branch_first_word = '0;
    branch_second_word = '0;
    muldiv_word = '0;
    memory_first_word = '0;
    memory_second_word = '0;
    for (int r = 0; r < PORTS; r++) begin
      alu_rank_word[r] = '0;
    end
    for (int x = 0; x < CANDIDATES; x++) begin
      branch_first_word = branch_first_word | ({WORD_W{role_branch_first[x]}} & cand_word[x]);
      branch_second_word = branch_second_word | ({WORD_W{role_branch_second[x]}} & cand_word[x]);
      muldiv_word = muldiv_word | ({WORD_W{role_muldiv[x]}} & cand_word[x]);
      memory_first_word = memory_first_word | ({WORD_W{role_memory_first[x]}} & cand_word[x]);
      memory_second_word = memory_second_word | ({WORD_W{role_memory_second[x]}} & cand_word[x]);
      for (int r = 0; r < PORTS; r++) begin
        alu_rank_word[r] = alu_rank_word[r] | ({WORD_W{role_alu_rank[x][r]}} & cand_word[x]);
      end
    end
  end

  // issue multiplexer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_word[p] = '0;
      for (int r = 0; r <= p; r++) begin
        port_word[p] = port_word[p] | ({WORD_W{port_alu_rank[p][r]}} & alu_rank_word[r]);
      end
      port_word[p] = port_word[p] | ({WORD_W{port_branch_first[p]}} & branch_first_word);
      port_word[p] = port_word[p] | ({WORD_W{port_branch_second[p]}} & branch_second_word);
      port_word[p] = port_word[p] | ({WORD_W{port_muldiv[p]}} & muldiv_word);
      port_word[p] = port_word[p] | ({WORD_W{port_memory_first[p]}} & memory_first_word);
      port_word[p] = port_word[p] | ({WORD_W{port_memory_second[p]}} & memory_second_word);
      port_valid[p] = (|(port_alu_rank[p] & alu_rank_issued)) | port_branch_first[p] | port_branch_second[p];
      port_valid[p] = port_valid[p] | port_muldiv[p] | port_memory_first[p] | port_memory_second[p];
      port_wake[p] = |(port_alu_rank[p] & alu_rank_issued & alu_rank_producer);
      port_wake[p] = port_wake[p] | (port_branch_first[p] & branch_first_producer);
      port_wake[p] = port_wake[p] | (port_branch_second[p] & branch_second_producer);
    end
  end

  // issue valid, grants and wakeup valid
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= '0;
      issue_wake_valid <= '0;
      gr_valid <= '0;
      gr_accept <= '0;
    end else begin
      iss_valid <= port_valid;
      issue_wake_valid <= port_wake;
      for (int t = 0; t < TILES; t++) begin
        gr_valid[t] <= slow_registered[2*t] | slow_registered[2*t+1];
      end
      gr_accept <= slow_issue;
    end
  end

  // any candidate in this decision
  assign candidate_present = (|fq_request) | (|slow_alu) | (|slow_branch) | (|slow_muldiv) | (|slow_memory);

  // issue fields under a clock gate per port
  // The gate opens whenever a candidate is present and the port is enabled, not only when the port issues,
  // because the decision is too late for the gate's enable. The fields are undefined while iss_valid is low.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic port_clk;
    logic [WORD_W-1:0] word;
    logic [TAG_W-1:0] wake_copy;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable[p] & candidate_present),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      word <= port_word[p];
      wake_copy <= port_word[p][PAYLOAD_W+AGE_W+CLASS_W +: TAG_W];
    end

    assign issue_wake_tag[p] = wake_copy;
    assign {iss_src1_tag[TAG_W*p +: TAG_W], iss_src2_tag[TAG_W*p +: TAG_W], iss_dst_valid[p], iss_dst_tag[TAG_W*p +: TAG_W],
            iss_class[CLASS_W*p +: CLASS_W], iss_age[AGE_W*p +: AGE_W], iss_payload[PAYLOAD_W*p +: PAYLOAD_W]} = word;
  end

endmodule
