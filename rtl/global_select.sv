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

  // candidate stage inputs
  logic [WORD_W-1:0] arrive_word [SLOW];
  logic [CLASS_W-1:0] arrive_class [SLOW];
  logic [AGE_W-1:0] arrive_age [SLOW];
  logic [SLOW-1:0] arrive_valid;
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

  // slow candidates
  logic [SLOW-1:0] slow_valid;
  logic [CLASS_W-1:0] slow_class_code [SLOW];
  logic [SLOW-1:0] slow_alu;
  logic [SLOW-1:0] slow_branch;
  logic [SLOW-1:0] slow_muldiv;
  logic [SLOW-1:0] slow_memory;
  logic [1:0] slow_branch_rank [SLOW];
  logic [SLOW-1:0] slow_muldiv_rank;
  logic [1:0] slow_memory_rank [SLOW];
  logic [4:0] slow_alu_rank [SLOW];
  logic [SLOW-1:0] slow_admitted;
  logic [4:0] slow_admitted_before [SLOW];
  logic [SLOW-1:0] slow_issue;

  // all candidates in priority order
  logic [CANDIDATES-1:0] issue;
  logic [CANDIDATES-1:0] cand_alu;
  logic [CANDIDATES-1:0] cand_branch;
  logic [CANDIDATES-1:0] cand_muldiv;
  logic [CANDIDATES-1:0] cand_memory;
  logic [CANDIDATES-1:0] cand_first;
  logic [CANDIDATES-1:0] cand_producer;
  logic [PORTS-1:0] cand_alu_rank [CANDIDATES];
  logic [WORD_W-1:0] cand_word [CANDIDATES];

  // port assignment
  logic branch_first_issued;
  logic branch_second_issued;
  logic muldiv_issued;
  logic memory_first_issued;
  logic memory_second_issued;
  logic [PORTS-1:0] alu_ports;
  logic [PORTS-1:0] port_alu_rank [PORTS];
  logic [CANDIDATES-1:0] port_select [PORTS];
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_wake;
  logic [WORD_W-1:0] port_word [PORTS];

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
  function automatic logic [1:0] count_two(input logic [SLOW-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < SLOW; i++) begin
      twice = twice | (seen & bits[i]);
      seen = seen | bits[i];
    end
    count_two = {twice, seen & ~twice};
  endfunction

  // add two counts that saturate at two
  function automatic logic [1:0] add_two(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_two = (sum > 3'd2) ? 2'd2 : sum[1:0];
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

  // copy the wakeup buses once per tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst) begin
        wk_valid[WAKE_W*t +: WAKE_W] <= '0;
      end else begin
        wk_valid[WAKE_W*t +: WAKE_W] <= wake_valid;
      end
      wk_tag[WAKE_W*TAG_W*t +: WAKE_W*TAG_W] <= wake_tag;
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
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      arrive_valid[k] = cd_valid[k] & ~settle & ~(flush_filter & age_flushed(arrive_age[k], flush_filter_age));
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
    end else begin
      slow_registered <= arrive_valid;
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

  // slow issue after the fast candidates
  always_comb begin
    for (int k = 0; k < SLOW; k++) begin
      logic [1:0] branch_limited;
      logic [1:0] memory_limited;
      logic [2:0] restricted;
      slow_class_code[k] = slow_word[k][PAYLOAD_W+AGE_W +: CLASS_W];
      slow_valid[k] = slow_registered[k] & ~(flush_filter & age_flushed(slow_word[k][PAYLOAD_W +: AGE_W], flush_filter_age));
      slow_alu[k] = slow_valid[k] & (slow_class_code[k] == CLASS_ALU);
      slow_branch[k] = slow_valid[k] & (slow_class_code[k] == CLASS_BRANCH);
      slow_muldiv[k] = slow_valid[k] & (slow_class_code[k] == CLASS_MULDIV);
      slow_memory[k] = slow_valid[k] & (slow_class_code[k] == CLASS_MEM);
      slow_branch_rank[k] = add_two(fast_branch_total, slow_branch_before[k]);
      slow_muldiv_rank[k] = fast_muldiv_total | slow_muldiv_before[k];
      slow_memory_rank[k] = add_two(fast_memory_total, slow_memory_before[k]);
      slow_alu_rank[k] = {1'b0, fast_alu_total} + {2'b0, slow_alu_before[k]};
      slow_admitted[k] = slow_alu[k];
      slow_admitted[k] = slow_admitted[k] | (slow_branch[k] & (slow_branch_rank[k] < branch_places));
      slow_admitted[k] = slow_admitted[k] | (slow_muldiv[k] & ~slow_muldiv_rank[k] & muldiv_places);
      slow_admitted[k] = slow_admitted[k] | (slow_memory[k] & (slow_memory_rank[k] < memory_places));
      branch_limited = limit_two(slow_branch_rank[k], branch_places);
      memory_limited = limit_two(slow_memory_rank[k], memory_places);
      restricted = {1'b0, branch_limited} + {1'b0, memory_limited} + {2'b0, slow_muldiv_rank[k] & muldiv_places};
      slow_admitted_before[k] = slow_alu_rank[k] + {2'b0, restricted};
      slow_issue[k] = slow_admitted[k] & (slow_admitted_before[k] < {2'b0, issue_limit});
    end
  end

  // gather all candidates
  always_comb begin
    for (int i = 0; i < FAST; i++) begin
      issue[i] = fq_issue[i];
      cand_alu[i] = fast_alu[i];
      cand_branch[i] = fast_branch[i];
      cand_muldiv[i] = fast_muldiv[i];
      cand_memory[i] = fast_memory[i];
      cand_first[i] = (fast_branch[i] & (fast_branch_before[i] == 2'd0)) | (fast_memory[i] & (fast_memory_before[i] == 2'd0));
      cand_alu_rank[i] = rank_one_hot({1'b0, fast_alu_before[i]});
      cand_producer[i] = (fast_alu[i] | fast_branch[i]) & fq_dst_valid[i];
      cand_word[i] = fast_word[i];
    end
    for (int k = 0; k < SLOW; k++) begin
      issue[FAST+k] = slow_issue[k];
      cand_alu[FAST+k] = slow_alu[k];
      cand_branch[FAST+k] = slow_branch[k];
      cand_muldiv[FAST+k] = slow_muldiv[k];
      cand_memory[FAST+k] = slow_memory[k];
      cand_first[FAST+k] = (slow_branch[k] & (slow_branch_rank[k] == 2'd0)) | (slow_memory[k] & (slow_memory_rank[k] == 2'd0));
      cand_alu_rank[FAST+k] = rank_one_hot(slow_alu_rank[k]);
      cand_producer[FAST+k] = (slow_alu[k] | slow_branch[k]) & slow_word[k][PAYLOAD_W+AGE_W+CLASS_W+TAG_W];
      cand_word[FAST+k] = slow_word[k];
    end
  end

  // ports left to ALU candidates
  always_comb begin
    branch_first_issued = |(issue & cand_branch & cand_first);
    branch_second_issued = |(issue & cand_branch & ~cand_first);
    muldiv_issued = |(issue & cand_muldiv);
    memory_first_issued = |(issue & cand_memory & cand_first);
    memory_second_issued = |(issue & cand_memory & ~cand_first);
    alu_ports[0] = port_enable[0] & ~branch_first_issued;
    alu_ports[1] = port_enable[1] & ~(port_enable[0] ? branch_second_issued : branch_first_issued);
    alu_ports[2] = port_enable[2] & ~muldiv_issued;
    alu_ports[3] = port_enable[3];
    alu_ports[4] = port_enable[4] & ~memory_first_issued;
    alu_ports[5] = port_enable[5] & ~(port_enable[4] ? memory_second_issued : memory_first_issued);
  end

  // rank of the ALU candidate each port takes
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
  end

  // select one candidate per port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int x = 0; x < CANDIDATES; x++) begin
        port_select[p][x] = cand_alu[x] & (|(cand_alu_rank[x] & port_alu_rank[p]));
        port_select[p][x] = port_select[p][x] | (cand_muldiv[x] & (p == 2));
      end
    end
    for (int x = 0; x < CANDIDATES; x++) begin
      port_select[0][x] = port_select[0][x] | (cand_branch[x] & cand_first[x] & port_enable[0]);
      port_select[1][x] = port_select[1][x] | (cand_branch[x] & (cand_first[x] ^ port_enable[0]));
      port_select[4][x] = port_select[4][x] | (cand_memory[x] & cand_first[x] & port_enable[4]);
      port_select[5][x] = port_select[5][x] | (cand_memory[x] & (cand_first[x] ^ port_enable[4]));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_select[p] = port_select[p] & issue;
    end
  end

  // issue multiplexer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_word[p] = '0;
      for (int x = 0; x < CANDIDATES; x++) begin
        port_word[p] = port_word[p] | ({WORD_W{port_select[p][x]}} & cand_word[x]);
      end
      port_valid[p] = |port_select[p];
      port_wake[p] = |(port_select[p] & cand_producer);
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

  // issue fields under a clock gate per port
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic port_clk;
    logic [WORD_W-1:0] word;
    logic [TAG_W-1:0] wake_copy;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_valid[p]),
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
