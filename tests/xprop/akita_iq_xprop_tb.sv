// Four-state control output bench

`timescale 1ns/1ps

module akita_iq_xprop_tb;
  import akita_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int CLASS_ALU = 0;
  localparam int CLASS_BRANCH = 1;
  localparam int CLASS_MULDIV = 2;
  localparam int CLASS_MEM = 3;

  // Ports
  logic                            clk;
  logic                            rst_n;
  logic [DISPATCH_W-1:0]           disp_valid;
  logic                            disp_ready;
  logic [DISPATCH_W-1:0]           disp_cfg;
  logic [DISPATCH_W-1:0]           disp_src1_valid;
  logic [DISPATCH_W-1:0]           disp_src2_valid;
  logic [DISPATCH_W*TAG_W-1:0]     disp_src1_tag;
  logic [DISPATCH_W*TAG_W-1:0]     disp_src2_tag;
  logic [DISPATCH_W-1:0]           disp_src1_long;
  logic [DISPATCH_W-1:0]           disp_src2_long;
  logic [DISPATCH_W-1:0]           disp_dst_valid;
  logic [DISPATCH_W*TAG_W-1:0]     disp_dst_tag;
  logic [DISPATCH_W*CLASS_W-1:0]   disp_class;
  logic [DISPATCH_W*AGE_W-1:0]     disp_age;
  logic [DISPATCH_W*PAYLOAD_W-1:0] disp_payload;
  logic [RETURN_W-1:0]             ld_valid;
  logic [RETURN_W*TAG_W-1:0]       ld_tag;
  logic                            flush_valid;
  logic [AGE_W-1:0]                flush_age;
  logic [ISSUE_W-1:0]              iss_valid;
  logic [ISSUE_W*TAG_W-1:0]        iss_src1_tag;
  logic [ISSUE_W*TAG_W-1:0]        iss_src2_tag;
  logic [ISSUE_W-1:0]              iss_dst_valid;
  logic [ISSUE_W*TAG_W-1:0]        iss_dst_tag;
  logic [ISSUE_W*CLASS_W-1:0]      iss_class;
  logic [ISSUE_W*AGE_W-1:0]        iss_age;
  logic [ISSUE_W*PAYLOAD_W-1:0]    iss_payload;
  logic [35:0]                     scan_out;

  akita_iq dut (
    .clk             (clk),
    .scan_clk        (1'b0),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_cfg        (disp_cfg),
    .disp_src1_valid (disp_src1_valid),
    .disp_src2_valid (disp_src2_valid),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src2_tag   (disp_src2_tag),
    .disp_src1_long  (disp_src1_long),
    .disp_src2_long  (disp_src2_long),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst_tag    (disp_dst_tag),
    .disp_class      (disp_class),
    .disp_age        (disp_age),
    .disp_payload    (disp_payload),
    .ld_valid        (ld_valid),
    .ld_tag          (ld_tag),
    .flush_valid     (flush_valid),
    .flush_age       (flush_age),
    .iss_valid       (iss_valid),
    .iss_src1_tag    (iss_src1_tag),
    .iss_src2_tag    (iss_src2_tag),
    .iss_dst_valid   (iss_dst_valid),
    .iss_dst_tag     (iss_dst_tag),
    .iss_class       (iss_class),
    .iss_age         (iss_age),
    .iss_payload     (iss_payload)
  );

  // Tile control outputs
  logic [TILES*2-1:0] tile_cd_valid;
  logic [TILES*5-1:0] tile_cr_free;
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_probe
    assign tile_cd_valid[2*tile +: 2] = dut.gen_tile[tile].u_slow_tile.cd_valid;
    assign tile_cr_free[5*tile +: 5] = dut.gen_tile[tile].u_slow_tile.cr_free;
  end

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // Rename state
  bit        tag_busy [256];
  int        free_tags;
  int        next_age;
  int        return_due [$];
  int        return_tag [$];
  int        cycle;
  int        phase;
  int        reset_cycles;
  int        traffic_cycles;
  int        idle_percent;
  int        accepted;
  int        issued;
  int        returned;
  int        disp_start;
  int        issue_start;
  int        tile_start;
  int        unknown_cycles [string];
  int        first_unknown [string];
  int        checked_cycles [string];
  int        first_checked [string];

  // Take a free destination tag, or none when every tag is busy
  function automatic int take_tag();
    int start;
    if (free_tags == 0) return -1;
    start = $urandom_range(0, 255);
    for (int step = 0; step < 256; step++) begin
      if (!tag_busy[(start + step) % 256]) begin
        tag_busy[(start + step) % 256] = 1'b1;
        free_tags--;
        return (start + step) % 256;
      end
    end
    return -1;
  endfunction

  // Drive a new random group of micro-ops
  task automatic new_group();
    int pick;
    int tag;
    disp_valid = '0;
    disp_cfg = '0;
    if ($urandom_range(0, 99) < idle_percent) return;
    for (int slot = 0; slot < DISPATCH_W; slot++) begin
      if ($urandom_range(0, 99) >= 70) continue;
      disp_valid[slot] = 1'b1;
      disp_age[AGE_W*slot +: AGE_W] = next_age[AGE_W-1:0];
      next_age = (next_age + 1) % 512;
      disp_payload[PAYLOAD_W*slot +: PAYLOAD_W] = {$urandom, $urandom};
      disp_src1_valid[slot] = $urandom_range(0, 1);
      disp_src2_valid[slot] = $urandom_range(0, 1);
      disp_src1_tag[TAG_W*slot +: TAG_W] = $urandom_range(0, 255);
      disp_src2_tag[TAG_W*slot +: TAG_W] = $urandom_range(0, 255);
      disp_src1_long[slot] = $urandom_range(0, 4) == 0;
      disp_src2_long[slot] = $urandom_range(0, 4) == 0;
      pick = $urandom_range(0, 99);
      disp_class[CLASS_W*slot +: CLASS_W] = pick < 50 ? CLASS_ALU : pick < 65 ? CLASS_BRANCH : pick < 75 ? CLASS_MULDIV : CLASS_MEM;
      tag = $urandom_range(0, 9) == 0 ? -1 : take_tag();
      disp_dst_valid[slot] = tag >= 0;
      disp_dst_tag[TAG_W*slot +: TAG_W] = tag >= 0 ? tag[TAG_W-1:0] : '0;
    end
  endtask

  // Note issues and schedule the return tags of long producers
  task automatic watch_issue();
    int klass;
    int tag;
    for (int port = 0; port < ISSUE_W; port++) begin
      if (iss_valid[port] !== 1'b1) continue;
      issued++;
      if (iss_dst_valid[port] !== 1'b1) continue;
      klass = iss_class[CLASS_W*port +: CLASS_W];
      tag = iss_dst_tag[TAG_W*port +: TAG_W];
      if (klass == CLASS_MULDIV || klass == CLASS_MEM) begin
        return_due.push_back(cycle + $urandom_range(2, 12));
        return_tag.push_back(tag);
      end else if (tag_busy[tag]) begin
        tag_busy[tag] = 1'b0;
        free_tags++;
      end
    end
  endtask

  // Send due return tags, two a cycle at most, and free them
  task automatic drive_returns();
    int port;
    ld_valid = '0;
    port = 0;
    for (int index = 0; index < return_due.size() && port < RETURN_W; index++) begin
      if (return_due[index] > cycle) continue;
      ld_valid[port] = 1'b1;
      ld_tag[TAG_W*port +: TAG_W] = return_tag[index];
      if (tag_busy[return_tag[index]]) begin
        tag_busy[return_tag[index]] = 1'b0;
        free_tags++;
      end
      return_due.delete(index);
      return_tag.delete(index);
      index--;
      port++;
      returned++;
    end
  endtask

  // Count a control output that holds an unknown bit
  function automatic void check_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 1;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
      checked_cycles[name] = 0;
      first_checked[name] = phase;
    end
    checked_cycles[name]++;
    if ($isunknown(value & mask)) begin
      if (first_unknown[name] < 0) first_unknown[name] = phase;
      unknown_cycles[name]++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("cycles=%d", traffic_cycles)) traffic_cycles = 3000;
    if (!$value$plusargs("idle_percent=%d", idle_percent)) idle_percent = 20;
    free_tags = 256;
    next_age = 0;
    $display("xprop: reset of %0d cycles, then %0d cycles of random traffic, %0d%% idle", reset_cycles, traffic_cycles, idle_percent);

    // Hold every input at a known value, and the reset for its cycles
    rst_n = reset_cycles == 0;
    cycle = 0;
    disp_valid = '0;
    disp_cfg = '0;
    disp_src1_valid = '0;
    disp_src2_valid = '0;
    disp_src1_tag = '0;
    disp_src2_tag = '0;
    disp_src1_long = '0;
    disp_src2_long = '0;
    disp_dst_valid = '0;
    disp_dst_tag = '0;
    disp_class = '0;
    disp_age = '0;
    disp_payload = '0;
    ld_valid = '0;
    ld_tag = '0;
    flush_valid = 1'b0;
    flush_age = '0;

    // Check each output from the cycle in which the interface defines it
    // Cycle R is the first with rst_n low, k is the reset's length less one,
    // and the checks fall in the middle of cycle R + phase. disp_ready is low
    // from R + 1, the issue ports hold reset values from R + k + 2, and the
    // tiles show their cleared state from R + k + 3.
    disp_start = 1;
    issue_start = reset_cycles + 1;
    tile_start = reset_cycles + 2;
    for (cycle = 0; cycle < reset_cycles + traffic_cycles; cycle++) begin
      @(negedge clk);
      phase = cycle + 1;
      if (cycle == reset_cycles - 1) begin
        rst_n <= 1'b1;
      end
      if (phase >= disp_start) begin
        check_known("disp_ready", disp_ready, 1);
      end
      if (phase >= issue_start) begin
        check_known("iss_valid", iss_valid, ISSUE_W);
        check_known("iss_dst_valid of issuing ports", iss_dst_valid & iss_valid, ISSUE_W);
      end
      if (phase >= tile_start) begin
        for (int tile = 0; tile < TILES; tile++) begin
          check_known($sformatf("tile %0d cd_valid", tile), tile_cd_valid[2*tile +: 2], 2);
          check_known($sformatf("tile %0d cr_free", tile), tile_cr_free[5*tile +: 5], 5);
        end
      end
      if (cycle < reset_cycles) continue;
      watch_issue();
      drive_returns();
      if (disp_ready === 1'b1 && disp_valid != '0) begin
        accepted += $countones(disp_valid);
      end
      if (disp_ready === 1'b1 || disp_valid == '0) begin
        new_group();
      end
    end

    // Summary
    foreach (unknown_cycles[name]) begin
      $display("xprop: %s unknown in %0d of %0d cycles from R + %0d%s", name, unknown_cycles[name], checked_cycles[name],
               first_checked[name], first_unknown[name] >= 0 ? $sformatf(", first in R + %0d", first_unknown[name]) : "");
    end
    $display("xprop: %0d micro-ops accepted, %0d issued, %0d return tags", accepted, issued, returned);
    $display("xprop: bench done");
    $finish;
  end

endmodule
