// Akita-IQ testbench

module akita_iq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import akita_tb_pkg::*;

  // pins
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic [3:0] disp_valid;
  logic disp_ready;
  logic [3:0] disp_cfg;
  logic [3:0] disp_src1_valid;
  logic [3:0] disp_src2_valid;
  logic [31:0] disp_src1_tag;
  logic [31:0] disp_src2_tag;
  logic [3:0] disp_src1_long;
  logic [3:0] disp_src2_long;
  logic [3:0] disp_dst_valid;
  logic [31:0] disp_dst_tag;
  logic [7:0] disp_class;
  logic [35:0] disp_age;
  logic [255:0] disp_payload;
  logic [1:0] ld_valid;
  logic [15:0] ld_tag;
  logic flush_valid;
  logic [8:0] flush_age;
  logic [5:0] iss_valid;
  logic [47:0] iss_src1_tag;
  logic [47:0] iss_src2_tag;
  logic [5:0] iss_dst_valid;
  logic [47:0] iss_dst_tag;
  logic [11:0] iss_class;
  logic [53:0] iss_age;
  logic [383:0] iss_payload;

  akita_iq dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_cfg(disp_cfg),
    .disp_src1_valid(disp_src1_valid),
    .disp_src2_valid(disp_src2_valid),
    .disp_src1_tag(disp_src1_tag),
    .disp_src2_tag(disp_src2_tag),
    .disp_src1_long(disp_src1_long),
    .disp_src2_long(disp_src2_long),
    .disp_dst_valid(disp_dst_valid),
    .disp_dst_tag(disp_dst_tag),
    .disp_class(disp_class),
    .disp_age(disp_age),
    .disp_payload(disp_payload),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .flush_valid(flush_valid),
    .flush_age(flush_age),
    .iss_valid(iss_valid),
    .iss_src1_tag(iss_src1_tag),
    .iss_src2_tag(iss_src2_tag),
    .iss_dst_valid(iss_dst_valid),
    .iss_dst_tag(iss_dst_tag),
    .iss_class(iss_class),
    .iss_age(iss_age),
    .iss_payload(iss_payload)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;
  int cycle;
  bit finished;
  bit verbose;

  iq_random rng;
  iq_scoreboard sb;
  iq_rename rn;
  iq_load_unit lu;

  // requests from the test to the cycle engine
  int reset_request;
  int reset_at;
  int reset_left;
  int reset_cycle;
  bit flush_request;
  int flush_request_age;
  int flush_cycle;
  int flush_last_age;
  int flush_count;
  int flush_wrap_count;
  int flush_ignored_count;
  int stall_cycles;
  int offer_cycles;
  int credit_floor;
  string credit_rule;
  int accept_history[16];

  // pin words for the test-mode case
  localparam int INPUT_BITS = $bits({rst_n, scan_en, scan_in, disp_valid, disp_cfg, disp_src1_valid, disp_src2_valid,
                                     disp_src1_tag, disp_src2_tag, disp_src1_long, disp_src2_long, disp_dst_valid,
                                     disp_dst_tag, disp_class, disp_age, disp_payload, ld_valid, ld_tag, flush_valid,
                                     flush_age});
  localparam int OUTPUT_BITS = $bits({disp_ready, iss_valid, iss_src1_tag, iss_src2_tag, iss_dst_valid, iss_dst_tag,
                                      iss_class, iss_age, iss_payload, scan_out});

  function automatic logic [INPUT_BITS-1:0] input_pins();
    return {rst_n, scan_en, scan_in, disp_valid, disp_cfg, disp_src1_valid, disp_src2_valid, disp_src1_tag,
            disp_src2_tag, disp_src1_long, disp_src2_long, disp_dst_valid, disp_dst_tag, disp_class, disp_age,
            disp_payload, ld_valid, ld_tag, flush_valid, flush_age};
  endfunction

  function automatic void restore_inputs(logic [INPUT_BITS-1:0] word);
    {rst_n, scan_en, scan_in, disp_valid, disp_cfg, disp_src1_valid, disp_src2_valid, disp_src1_tag, disp_src2_tag,
     disp_src1_long, disp_src2_long, disp_dst_valid, disp_dst_tag, disp_class, disp_age, disp_payload, ld_valid, ld_tag,
     flush_valid, flush_age} = word;
  endfunction

  function automatic logic [OUTPUT_BITS-1:0] output_pins();
    return {disp_ready, iss_valid, iss_src1_tag, iss_src2_tag, iss_dst_valid, iss_dst_tag, iss_class, iss_age,
            iss_payload, scan_out};
  endfunction

  // age-order cases: the owner of each entry in the fill and in the refill, and the group being built
  int fill_owner[TILE_ENTRIES];
  int refill_owner[TILE_ENTRIES];
  iq_group waiter_group;
  iq_group waiter_last;
  int waiter_slot;
  bit waiter_on_second;

  // workload measurements
  int burst_from;
  int burst_to;
  int burst_issue_short;
  longint occupancy_sum;
  int occupancy_min;
  int bus_last[8];
  int bus_distance_sum[8];
  int bus_distance_count[8];

  // clock control for the test-mode case
  bit clock_stop = 1'b0;
  bit scan_clock_stop = 1'b0;
  bit engine_paused = 1'b0;

  // Stop a clock only while it is low, so that a stop never cuts a pulse
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_stop) clk = ~clk;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      if (scan_clk || !scan_clock_stop) scan_clk = ~scan_clk;
    end
  end

  // Stop a run that no longer makes progress
  initial begin
    #1ms;
    $display("ERROR: watchdog, simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // Skip the engine while the test-mode case runs clk on its own
  always @(negedge clk) begin
    if (!engine_paused) begin
      cycle++;
      sb.cycle = cycle;
      if (cycle >= cycle_limit && !finished) begin
        $display("ERROR cycle %0d: watchdog, cycle limit %0d reached in test %s", cycle, cycle_limit, test_name);
        sb.report_stuck(10);
        $display("BENCH FAIL");
        $finish;
      end
      engine_step();
      if (cycle % 2000 == 0)
        $display("progress cycle %0d accepted %0d issued %0d flushed %0d killed %0d live %0d errors %0d", cycle,
                 sb.accepted_count, sb.issued_count, sb.flushed_count, sb.killed_count, sb.live_count, sb.errors);
    end
  end

  // Drive idle slots with junk that the block must ignore
  function automatic void drive_idle();
    disp_valid = '0;
    disp_cfg = 4'(rng.next());
    disp_src1_valid = 4'(rng.next());
    disp_src2_valid = 4'(rng.next());
    disp_src1_tag = rng.next();
    disp_src2_tag = rng.next();
    disp_src1_long = 4'(rng.next());
    disp_src2_long = 4'(rng.next());
    disp_dst_valid = 4'(rng.next());
    disp_dst_tag = rng.next();
    disp_class = 8'(rng.next());
    disp_age = {4'(rng.next()), rng.next()};
    for (int s = 0; s < 4; s++) disp_payload[64*s+:64] = {rng.next(), rng.next()};
  endfunction

  // Drive one group on the dispatch pins
  function automatic void drive_group(iq_group g);
    disp_valid = '0;
    disp_cfg = '0;
    disp_src1_valid = g.junk_src1_valid;
    disp_src2_valid = g.junk_src2_valid;
    disp_src1_tag = g.junk_src1_tag;
    disp_src2_tag = g.junk_src2_tag;
    disp_src1_long = g.junk_long1;
    disp_src2_long = g.junk_long2;
    disp_dst_valid = g.junk_dst_valid;
    disp_dst_tag = g.junk_dst_tag;
    disp_class = g.junk_class;
    disp_age = g.junk_age;
    for (int s = 0; s < 4; s++) begin
      disp_payload[64*s+:64] = g.payload[s];
      if (!g.valid[s]) continue;
      disp_valid[s] = 1'b1;
      if (g.cfg[s]) begin
        disp_cfg[s] = 1'b1;
        continue;
      end
      begin
        uop_t u;
        u = sb.uops[g.uid[s]];
        disp_src1_valid[s] = u.src1_valid;
        disp_src2_valid[s] = u.src2_valid;
        disp_src1_tag[8*s+:8] = 8'(u.src1_tag);
        disp_src2_tag[8*s+:8] = 8'(u.src2_tag);
        disp_src1_long[s] = u.src1_long;
        disp_src2_long[s] = u.src2_long;
        disp_dst_valid[s] = u.dst_valid;
        disp_dst_tag[8*s+:8] = 8'(u.dst_tag);
        disp_class[2*s+:2] = 2'(u.cls);
        disp_age[9*s+:9] = 9'(u.age);
      end
    end

    // Give configuration packets the age of their place in the group
    for (int s = 0; s < 4; s++) begin
      int age;
      if (!(g.valid[s] && g.cfg[s])) continue;
      age = -1;
      for (int y = s - 1; y >= 0 && age < 0; y--)
        if (g.valid[y] && !g.cfg[y]) age = age_add(sb.uops[g.uid[y]].age, s - y);
      for (int y = s + 1; y < 4 && age < 0; y++)
        if (g.valid[y] && !g.cfg[y]) age = (sb.uops[g.uid[y]].age - (y - s)) & 511;
      if (age >= 0) disp_age[9*s+:9] = 9'(age);
    end
  endfunction

  // Choose a flush age inside the window
  function automatic int choose_flush_age();
    int draw;
    int candidates[$];
    draw = rng.range(0, 99);
    if (sb.order.size() == 0 || draw < 10) return sb.next_committed_age;
    if (draw < 15) return sb.uops[sb.order[0]].age;
    if (draw < 65) begin
      foreach (sb.order[i]) begin
        int uid;
        uid = sb.order[i];
        if (sb.uops[uid].issued < 0) candidates.push_back(uid);
      end
      if (candidates.size() > 0) return sb.uops[candidates[rng.range(0, candidates.size() - 1)]].age;
    end
    return sb.uops[sb.order[rng.range(0, sb.order.size() - 1)]].age;
  endfunction

  // One cycle of rename, load unit, flush and reset, evaluated mid-cycle
  function automatic void engine_step();
    logic ready;
    iq_group g;
    bit flushing;
    bit resetting;
    int occupancy;
    ready = disp_ready;

    // Count as held only micro-ops accepted four or more cycles earlier, which have left the dispatch pipeline
    occupancy = sb.live_count - accept_history[(cycle - 1) & 15] - accept_history[(cycle - 2) & 15] -
                accept_history[(cycle - 3) & 15];
    accept_history[cycle & 15] = 0;

    // checks of the cycle's outputs
    sb.apply_config(cycle);
    sb.check_ready(cycle, ready);
    sb.check_issue(cycle, iss_valid, iss_src1_tag, iss_src2_tag, iss_dst_valid, iss_dst_tag, iss_class, iss_age,
                   iss_payload);
    foreach (sb.issued_now[i]) begin
      if (verbose)
        $display("trace cycle %0d issue %s port %0d", cycle, sb.describe(sb.issued_now[i]), sb.uops[sb.issued_now[i]].port);
      rn.on_issue(sb.issued_now[i]);
      lu.on_issue(sb.issued_now[i], cycle);
    end

    // return tags
    lu.step(cycle);
    ld_valid = 2'b00;
    ld_tag = 16'(rng.next());
    for (int p = 0; p < 2; p++) begin
      if (!lu.return_valid[p]) continue;
      ld_valid[p] = 1'b1;
      ld_tag[8*p+:8] = 8'(lu.return_tag[p]);
      if (verbose) $display("trace cycle %0d return port %0d tag %0d uid %0d", cycle, p, lu.return_tag[p], lu.return_uid[p]);
      if (!lu.return_stale[p]) begin
        sb.on_return(lu.return_uid[p], cycle);
        rn.on_wake(lu.return_uid[p]);
      end
    end

    // dispatch
    sb.retire();
    g = rn.offer(cycle, ready);
    if (g == null) begin
      drive_idle();
    end else begin
      drive_group(g);
      offer_cycles++;
      if (verbose) $display("trace cycle %0d offer group %0d ready %b cfg %b", cycle, g.id, ready, g.has_cfg());

      // Take a stalled group as accepted on request, as a design that ignores its credits would
      if (ready === 1'b1 || (sb.inject == 5 && rn.mode == iq_rename::MODE_SLOW)) begin
        int count_before;
        count_before = sb.accepted_count;
        rn.on_accept(cycle);
        accept_history[cycle & 15] = sb.accepted_count - count_before;
      end else begin
        stall_cycles++;
        if (credit_floor > 0) sb.check_credit_stall(cycle, credit_floor, credit_rule);
      end
    end

    // flush
    flushing = 0;
    flush_valid = 1'b0;
    flush_age = 9'(rng.next());
    resetting = reset_request >= 0 && reset_left == 0 && cycle >= reset_at;
    if (flush_request) begin
      int age;
      flush_request = 0;
      age = flush_request_age >= 0 ? flush_request_age : choose_flush_age();
      flush_valid = 1'b1;
      flush_age = 9'(age);
      flush_last_age = age;
      flush_cycle = cycle;
      if (resetting || reset_left > 0 || sb.in_reset_window(cycle)) begin
        flush_ignored_count++;
      end else begin
        flushing = 1;
        flush_count++;
        if (((sb.oldest_age() >> 8) & 1) != ((sb.next_committed_age >> 8) & 1)) flush_wrap_count++;
        sb.flush(cycle, age);
        rn.on_flush(cycle, age);
      end
    end

    // reset
    if (resetting) begin
      reset_left = reset_request + 1;
      reset_cycle = cycle;
      sb.reset(cycle, reset_request);
      rn.on_reset();
      lu.reset(cycle, reset_request);
      reset_request = -1;
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    sb.steer_step(cycle);
    sb.retire();
    rn.trim_pool();
    if (cycle % 128 == 0) sb.check_starvation(cycle, 400);

    // workload measurements
    if (cycle >= burst_from && cycle <= burst_to) begin
      occupancy_sum += occupancy;
      if (occupancy < occupancy_min) occupancy_min = occupancy;
      if (sb.issue_count_now != 6) burst_issue_short++;
      for (int p = 0; p < 6; p++)
        if (iss_valid[p] && iss_dst_valid[p] && iss_class[2*p+1] == 1'b0) bus_sample(p, int'(iss_dst_tag[8*p+:8]),
                                                                                     cycle > burst_from);
      for (int p = 0; p < 2; p++)
        if (ld_valid[p]) bus_sample(6 + p, int'(ld_tag[8*p+:8]), cycle > burst_from);
    end
  endfunction

  function automatic void bus_sample(int bus, int tag, bit count);
    if (count && bus_last[bus] >= 0) begin
      bus_distance_sum[bus] += popcount8(bus_last[bus] ^ tag);
      bus_distance_count[bus]++;
    end
    bus_last[bus] = tag;
  endfunction

  // waiting helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_accepted(iq_group g);
    while (g.accepted < 0) @(posedge clk);
  endtask

  task automatic wait_issued(int uid);
    while (sb.uops[uid].issued < 0 && sb.uops[uid].flushed < 0 && sb.uops[uid].killed < 0) @(posedge clk);
  endtask

  // Wait end_cycle everything accepted has issued and every return is back
  task automatic wait_quiet(int limit = 3000);
    int start;
    start = cycle;
    while (!(rn.queue.size() == 0 && sb.live_count == 0 && lu.outstanding() == lu.held())) begin
      if (cycle - start > limit) begin
        $display("ERROR cycle %0d: the block did not drain within %0d cycles (test %s)", cycle, limit, test_name);
        sb.report_stuck(10);
        sb.errors++;
        return;
      end
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic request_flush(int age = -1);
    flush_request = 1;
    flush_request_age = age;
    while (flush_request) @(posedge clk);
  endtask

  // Reset for k + 1 cycles from the next cycle, or from cycle at
  task automatic request_reset(int k, int at = 0);
    reset_at = at;
    reset_request = k;
    while (reset_request >= 0) @(posedge clk);
  endtask

  // Release a held return once its micro-op has issued
  task automatic release_return(int uid, int at_cycle, bit both_ports = 0, int port = -1);
    wait_issued(uid);
    if (!lu.schedule(uid, at_cycle, both_ports, port))
      $display("ERROR cycle %0d: testbench could not release the return of uid %0d", cycle, uid);
  endtask

  task automatic push_config(int register_index, int value);
    iq_group g;
    g = rn.begin_group();
    rn.add_cfg(g, 0, register_index, value);
    rn.push(g, cycle + 1);
    wait_accepted(g);
  endtask

  task automatic restore_config();
    iq_group g;
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_THROTTLE, 6);
    rn.add_cfg(g, 1, CFG_ENABLES, 63);
    rn.add_cfg(g, 2, CFG_THRESHOLD, 8);
    rn.push(g, cycle + 1);
    wait_accepted(g);
    wait_cycles(4);
  endtask

  // shorthands for directed micro-ops
  function automatic source_t pool();
    return rn.source_pool();
  endfunction

  function automatic source_t of(int uid);
    return rn.source_of(uid);
  endfunction

  function automatic source_t none();
    return rn.source_none();
  endfunction

  // Add a directed micro-op whose uncontended issue cycle is checked
  function automatic int op(iq_group g, int s, int cls, source_t a, bit long_a, source_t b, bit long_b, int queue,
                            int extra = 0, bit hold = 0);
    int uid;
    uid = rn.add_uop(g, s, cls, a, long_a, b, long_b, cls != BRANCH, queue, queue != QUEUE_UNKNOWN, extra);
    sb.uops[uid].hold_return = hold;
    return uid;
  endfunction

  // Add a held load whose return the test schedules
  function automatic int held_load(iq_group g, int s, int cls = MEM);
    return op(g, s, cls, pool(), 0, none(), 0, QUEUE_FAST, 0, 1);
  endfunction

  // Predict the queue of a micro-op whose only source predicted long wakes on a bus in bus_cycle
  function automatic int steered_queue(int bus_cycle, int accept_cycle);
    return bus_cycle <= accept_cycle + 2 - (sb.inject == 8) ? QUEUE_FAST : QUEUE_SLOW;
  endfunction

  // Run random traffic for a number of cycles
  task automatic run_traffic(int mode, int cycles, int flush_every = 0, int cfg_percent = 0);
    int end_cycle;
    rn.mode = mode;
    rn.cfg_percent = cfg_percent;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      @(posedge clk);
      if (flush_every > 0 && rng.range(1, flush_every) == 1) begin
        request_flush();
        if (rng.chance(35)) begin
          int first_age;
          first_age = flush_last_age;
          wait_cycles(rng.range(0, 2));
          if (rng.chance(50)) request_flush();
          else request_flush(age_add(first_age, rng.range(1, 3)));
        end
      end
    end
    rn.mode = iq_rename::MODE_OFF;
    rn.cfg_percent = 0;
  endtask

  // Stop traffic, release held returns and wait for the block to empty
  task automatic drain(int limit = 4000);
    rn.mode = iq_rename::MODE_OFF;
    wait_cycles(2);
    foreach (sb.order[i]) sb.uops[sb.order[i]].hold_return = 0;
    lu.release_all(cycle + 1, 8);
    wait_quiet(limit);
  endtask

  // R1: dependencies inside one group
  task automatic test_intra_group();
    iq_group g;
    int u[8];
    $display("test intra_group: chains and loads inside one group");
    rn.junk_alias_percent = 100;

    // Chain four micro-ops through one group
    g = rn.begin_group();
    u[0] = op(g, 0, ALU, pool(), 0, none(), 0, QUEUE_FAST);
    u[1] = op(g, 1, ALU, of(u[0]), 0, pool(), 0, QUEUE_FAST);
    u[2] = op(g, 2, ALU, pool(), 0, of(u[1]), 0, QUEUE_FAST);
    u[3] = op(g, 3, BRANCH, of(u[2]), 0, of(u[0]), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    wait_quiet();

    // Consume a load of slot 0 in the fast queue and in a tile
    g = rn.begin_group();
    u[0] = held_load(g, 0);
    u[1] = op(g, 1, ALU, of(u[0]), 0, none(), 0, QUEUE_FAST);
    u[2] = op(g, 2, ALU, of(u[1]), 0, pool(), 0, QUEUE_FAST);
    u[3] = op(g, 3, ALU, pool(), 0, of(u[0]), 1, QUEUE_SLOW);
    rn.push(g, cycle + 1);
    release_return(u[0], cycle + 6);
    wait_quiet();

    // Leave slot 2 empty with a junk destination equal to slot 3's source
    g = rn.begin_group();
    u[0] = op(g, 0, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
    u[1] = held_load(g, 1, MULDIV);
    u[3] = op(g, 3, ALU, pool(), 0, of(u[1]), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    release_return(u[1], cycle + 9);
    wait_quiet();

    // Put a configuration packet with junk fields before a ready micro-op
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_NONE, 0);
    u[1] = op(g, 1, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
    rn.add_cfg(g, 2, CFG_NONE, 255);
    u[3] = op(g, 3, ALU, pool(), 0, of(u[1]), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    wait_quiet();

    // Feed a fast consumer from a tile producer of the same group
    g = rn.begin_group();
    u[0] = held_load(g, 0);
    u[1] = op(g, 1, ALU, of(u[0]), 1, none(), 0, QUEUE_SLOW);
    u[2] = op(g, 2, ALU, of(u[1]), 0, none(), 0, QUEUE_FAST);
    u[3] = op(g, 3, ALU, of(u[1]), 1, pool(), 0, QUEUE_SLOW);
    rn.push(g, cycle + 1);
    release_return(u[0], cycle + 5);
    wait_quiet();

    // Send a consumer of an ALU producer to a tile by its prediction
    g = rn.begin_group();
    u[0] = op(g, 0, ALU, pool(), 0, none(), 0, QUEUE_FAST);
    u[1] = op(g, 1, ALU, of(u[0]), 1, none(), 0, QUEUE_SLOW);
    u[2] = held_load(g, 2);
    u[3] = op(g, 3, ALU, of(u[0]), 0, of(u[2]), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    release_return(u[2], cycle + 3);
    wait_quiet();

    // Read one producer twice and another of the group once
    g = rn.begin_group();
    u[0] = held_load(g, 0);
    u[1] = op(g, 1, ALU, of(u[0]), 0, of(u[0]), 0, QUEUE_FAST);
    u[2] = op(g, 2, MEM, of(u[1]), 0, of(u[0]), 0, QUEUE_FAST);
    u[3] = op(g, 3, ALU, of(u[2]), 1, of(u[1]), 0, QUEUE_SLOW, 0, 0);
    rn.push(g, cycle + 1);
    release_return(u[0], cycle + 4);
    release_return(u[2], cycle + 2);
    wait_quiet();

    // Run random groups rich in dependencies
    $display("test intra_group: random phase");
    rn.junk_alias_percent = 60;
    rn.intra_percent = 60;
    rn.recent_percent = 30;
    run_traffic(iq_rename::MODE_MIXED, 2500);
    drain();
  endtask

  // R2: back-to-back chains across groups
  task automatic test_chains();
    iq_group g;
    int load;
    int producer;
    int consumer[4];
    int start_issued;
    int start_cycle;
    $display("test chains: four dependent chains, one group a cycle");

    // Dispatch consumers one to three cycles after their producer
    for (int gap = 1; gap <= 3; gap++) begin
      g = rn.begin_group();
      for (int j = 0; j < 4; j++) consumer[j] = op(g, j, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
      rn.push(g, cycle + 1);
      g = rn.begin_group();
      for (int j = 0; j < 4; j++) void'(op(g, j, ALU, of(consumer[j]), 0, pool(), 0, QUEUE_FAST));
      rn.push(g, cycle + 1 + gap);
      wait_quiet();
    end

    // Sustain chains with a group every cycle
    rn.group_percent = 100;
    start_issued = sb.issued_count;
    start_cycle = cycle;
    run_traffic(iq_rename::MODE_CHAINS, 2000);
    wait_quiet();
    $display("test chains: %0d micro-ops issued in %0d cycles", sb.issued_count - start_issued, cycle - start_cycle);

    // Leave random bubbles between groups
    rn.group_percent = 75;
    run_traffic(iq_rename::MODE_CHAINS, 1000);
    wait_quiet();

    // Wake a fast consumer from a tile producer
    for (int gap = 0; gap < 3; gap++) begin
      g = rn.begin_group();
      load = held_load(g, 0);
      producer = op(g, 1, ALU, of(load), 1, none(), 0, QUEUE_SLOW);
      rn.push(g, cycle + 1);
      g = rn.begin_group();
      void'(op(g, 0, ALU, of(producer), 0, pool(), 0, QUEUE_FAST));
      void'(op(g, 2, BRANCH, of(producer), 0, none(), 0, QUEUE_FAST));
      rn.push(g, cycle + 2 + gap);
      release_return(load, cycle + 4);
      wait_quiet();
    end

    // Wake consumers in every tile from every wakeup bus, on both sources
    $display("test chains: every wakeup bus into every tile");
    for (int bus = 0; bus < 8; bus++) wake_bus_case(bus);

    // Wake every entry from every bus, with a destination tag and then its complement
    $display("test chains: every wakeup bus into every entry, with complementary tags");
    for (int bus = 0; bus < 8; bus++) begin
      int tag;
      tag = -1;
      for (int t = 0; t < TAGS && tag < 0; t++) if (rn.tag_is_free(t) && rn.tag_is_free(255 - t)) tag = t;
      if (tag < 0) begin
        sb.error("testbench setup: no free pair of complementary tags");
        break;
      end
      rn.reserved[255 - tag] = 1;
      wake_bus_fill(bus, tag);
      wake_bus_fill(bus, 255 - tag);
    end
  endtask

  // Fill all tile entries with consumers that read one producer on both sources, woken from one bus
  task automatic wake_bus_fill(int bus, int tag);
    iq_group g;
    int load;
    int producer;
    g = rn.begin_group();
    load = rn.add_uop(g, 0, MEM, pool(), 0, none(), 0, 1, QUEUE_FAST, 1, 0, bus >= 6 ? tag : -1);
    sb.uops[load].hold_return = 1;
    producer = load;

    // Give the producer of the bus the chosen tag
    if (bus < 6) begin
      for (int p = 0; p < 6; p++) begin
        int uid;
        if (p == 3) begin
          rn.push(g, cycle + 1);
          g = rn.begin_group();
        end
        uid = rn.add_uop(g, p < 3 ? p + 1 : p - 3, ALU, of(load), 0, none(), 0, 1, QUEUE_FAST, 1, 0,
                         p == bus ? tag : -1);
        if (p == bus) producer = uid;
      end
    end
    rn.push(g, cycle + 1);

    // Fill every entry of every tile
    for (int n = 0; n < TILE_TOTAL / 4; n++) begin
      g = rn.begin_group();
      for (int s = 0; s < 4; s++) void'(rn.add_uop(g, s, ALU, of(producer), 1, of(producer), 0, 0, QUEUE_SLOW));
      rn.push(g, cycle + 1);
    end
    wait_accepted(g);
    wait_cycles(4);
    release_return(load, cycle + 1, 0, bus == 7 ? 1 : 0);
    wait_quiet();
  endtask

  // Wake sixteen tile consumers from one bus, an issue port or for buses 6 and 7 a return port
  task automatic wake_bus_case(int bus);
    iq_group g;
    int load;
    int producer;
    int producers[6];
    int consumers[$];
    g = rn.begin_group();
    load = held_load(g, 0);
    producer = load;

    // Release six ALU producers together, which issue on ports 0 to 5 in age order
    if (bus < 6) begin
      for (int s = 1; s < 4; s++) producers[s - 1] = op(g, s, ALU, of(load), 0, none(), 0, QUEUE_FAST);
      rn.push(g, cycle + 1);
      g = rn.begin_group();
      for (int s = 0; s < 3; s++) producers[s + 3] = op(g, s, ALU, of(load), 0, none(), 0, QUEUE_FAST);
      producer = producers[bus];
    end
    rn.push(g, cycle + 1);

    // Put sixteen consumers into the rotation, so that each tile holds one on each source
    for (int n = 0; n < 4; n++) begin
      g = rn.begin_group();
      for (int s = 0; s < 4; s++)
        if (n < 2) consumers.push_back(op(g, s, ALU, of(producer), 1, pool(), 0, QUEUE_SLOW));
        else consumers.push_back(op(g, s, ALU, pool(), 0, of(producer), 1, QUEUE_SLOW));
      rn.push(g, cycle + 1);
    end
    wait_accepted(g);

    // Expect six, six and four issues four cycles apart, since each tile offers both of its consumers at once
    foreach (consumers[i]) sb.uops[consumers[i]].extra = 4 * (i / 6);
    release_return(load, cycle + 5, 0, bus == 7 ? 1 : 0);
    wait_quiet();
  endtask

  // R3: all-slow dispatch into full tiles
  // Return the held load of one half of the tile rotation
  task automatic release_half(int half);
    int anchor;
    anchor = rn.half_anchor[half];
    if (anchor < 0) return;
    if (lu.is_outstanding(anchor)) void'(lu.schedule(anchor, cycle + 1, rng.chance(20)));
    else sb.uops[anchor].hold_return = 0;
    rn.half_anchor[half] = -1;
  endtask

  // Count the micro-ops still waiting on a load
  function automatic int waiting_on(int load);
    int n;
    n = 0;
    foreach (sb.order[i]) if (sb.uops[sb.order[i]].issued < 0 && sb.uops[sb.order[i]].src1_uid == load) n++;
    return n;
  endfunction

  // Offer slow groups until none is accepted for 30 cycles, and tell whether the credits stopped them
  task automatic fill_until_stalled(int limit, output bit stalled);
    int idle_run;
    int start;
    int accepted;
    idle_run = 0;
    start = cycle;
    accepted = sb.accepted_count;
    while (idle_run < 30 && cycle < start + limit) begin
      @(posedge clk);
      if (sb.accepted_count == accepted) idle_run++;
      else idle_run = 0;
      accepted = sb.accepted_count;
    end
    stalled = idle_run >= 30 && rn.queue.size() > 0 && disp_ready === 1'b0;
  endtask

  task automatic test_full_tiles();
    int end_cycle;
    int low_run;
    int full_events;
    int longest_low;
    int window_run;
    int credit_stalls;
    int most_live;
    int level_held;
    int first_anchor;
    int first_held;
    int three_free;
    int refill_held;
    int five_room;
    int beyond_three;
    bit stalled;
    $display("test full_tiles: slow micro-ops only, into nearly full and full tiles");
    rn.mode = iq_rename::MODE_SLOW;
    rn.group_percent = 100;
    lu.mem_min = 3;
    lu.mem_max = 30;
    end_cycle = cycle + 6000;
    credit_stalls = stall_cycles;

    // Fill the empty tiles with both loads held, so that most-free-first steering keeps them level
    credit_floor = LEVEL_STALL_FLOOR;
    credit_rule = "a level fill of the tiles";
    fill_until_stalled(500, stalled);
    level_held = sb.tile_held;
    $display("test full_tiles: the level fill stalled with %0d tile micro-ops held, %0d entries in the tiles",
             level_held, TILE_TOTAL);
    if (!stalled) sb.error("dispatch did not stall on the filled tiles");

    // Drain the five tiles of the second load, which most-free-first steering refills ahead of the other three
    first_anchor = rn.half_anchor[0];
    first_held = waiting_on(first_anchor);
    three_free = 3 * TILE_ENTRIES - first_held;
    rn.half_anchor[0] = -1;
    credit_floor = STALL_FLOOR;
    credit_rule = "the credit rule";
    rn.accepted_log.delete();
    rn.log_accepted = 1;
    release_half(1);
    fill_until_stalled(800, stalled);
    rn.log_accepted = 0;
    refill_held = 0;
    foreach (rn.accepted_log[i])
      for (int s = 0; s < 4; s++)
        if (rn.accepted_log[i].valid[s] && !rn.accepted_log[i].cfg[s] &&
            sb.uops[rn.accepted_log[i].uid[s]].steer == STEER_TILE &&
            sb.uops[rn.accepted_log[i].uid[s]].issued < 0) refill_held++;

    // The age span stops this refill before the credits do, because the held micro-ops of the first load are old
    $display("test full_tiles: with five tiles drained, %0d tile micro-ops were refilled into the three tiles with %0d free entries and the five drained ones, %0d held, stopped by %s",
             refill_held, three_free, sb.tile_held, stalled ? "the credits" : "the age span");
    if (refill_held < 2 * three_free) sb.error("the refill stopped short of twice the room left in the three nearly full tiles");

    // room left in the five refilled tiles
    five_room = TILE_TOTAL - refill_held - first_held;

    // Misread the held micro-ops on request, to show that the check fires
    if (sb.inject == 6) five_room = TILE_TOTAL - 2 * (refill_held + first_held);

    // Drain the three tiles of the first load, so that every group needs an entry in the five refilled tiles
    rn.accepted_log.delete();
    rn.log_accepted = 1;
    void'(lu.schedule(first_anchor, cycle + 1));
    fill_until_stalled(800, stalled);
    rn.log_accepted = 0;
    beyond_three = 0;
    foreach (rn.accepted_log[i]) begin
      int tile_count;
      tile_count = 0;
      for (int s = 0; s < 4; s++)
        if (rn.accepted_log[i].valid[s] && !rn.accepted_log[i].cfg[s] &&
            sb.uops[rn.accepted_log[i].uid[s]].steer == STEER_TILE) tile_count++;
      if (tile_count > 3) beyond_three += tile_count - 3;
    end
    $display("test full_tiles: with three tiles drained, %0d groups put %0d micro-ops beyond three tiles, the five refilled tiles had at most %0d free entries",
             rn.accepted_log.size(), beyond_three, five_room);
    if (!stalled) sb.error("dispatch did not stall again with three tiles drained");
    if (beyond_three > five_room)
      sb.error($sformatf("groups put %0d micro-ops beyond three tiles, the five refilled tiles had at most %0d free entries",
                         beyond_three, five_room));
    rn.accepted_log.delete();
    release_half(0);

    // Hold the tiles full for a while, then release every load
    release_half(1);
    low_run = 0;
    full_events = 0;
    longest_low = 0;
    window_run = 0;
    most_live = 0;
    while (cycle < end_cycle) begin
      @(posedge clk);
      if (rn.queue.size() > 0 && disp_ready === 1'b0) low_run++;
      else low_run = 0;
      if (low_run > longest_low) longest_low = low_run;
      if (sb.live_count > most_live) most_live = sb.live_count;
      if (rn.can_build(4) && low_run < 12) window_run = 0;
      else window_run++;
      if (low_run == 12) full_events++;
      if (window_run == 20) begin
        release_half(0);
        release_half(1);
        window_run = 0;
      end else if (rng.chance(1)) begin
        release_half(0);
      end
    end
    credit_stalls = stall_cycles - credit_stalls;
    $display("test full_tiles: %0d micro-ops held at most, %0d of them in the tiles, %0d offer cycles stalled, %0d stalls of 12 cycles or more, longest %0d",
             most_live, sb.tile_held_most, credit_stalls, full_events, longest_low);
    if (credit_stalls == 0) sb.error("dispatch never stalled on the tiles");
    credit_floor = 0;
    drain(6000);
    four_tiles_case();
  endtask

  // Fill every entry with one load for each tile, then drain three tiles, which leaves no room for a group of four,
  // and then a fourth, whose first issue opens dispatch in the next cycle
  task automatic four_tiles_case();
    iq_group g;
    iq_group first_group;
    iq_group last;
    iq_group waiting;
    int loads[$];
    int waiters[TILE_TOTAL];
    int first;
    int limit;
    $display("test full_tiles: every entry held, one load for each tile, three tiles drained and then a fourth");
    hold_loads(TILES, loads);

    // Slow micro-op i of a level fill lands in tile (p + i) mod 8
    for (int n = 0; n < TILE_TOTAL; n += 4) begin
      g = rn.begin_group();
      for (int s = 0; s < 4; s++)
        waiters[n + s] = rn.add_uop(g, s, ALU, of(loads[(n + s) % TILES]), 1, none(), 0, 0, QUEUE_SLOW);
      rn.push(g, cycle + 1);
      if (n == 0) first_group = g;
      last = g;
    end
    waiting = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(rn.add_uop(waiting, s, ALU, of(loads[TILES - 1]), 1, none(), 0, 0, QUEUE_SLOW));
    rn.push(waiting, cycle + 1);
    wait_accepted(last);
    wait_cycles(10);
    if (waiting.accepted >= 0 || disp_ready !== 1'b0) sb.error("dispatch is open with every tile entry held");

    // Level tiles keep room for k groups of four until their last 4k entries, so the fill never stalls
    $display("test full_tiles: the %0d groups of the fill were accepted in cycles %0d to %0d", TILE_TOTAL / 4,
             first_group.accepted, last.accepted);
    if (last.accepted - first_group.accepted != TILE_TOTAL / 4 - 1)
      sb.error($sformatf("the level fill of every entry took %0d cycles for %0d groups",
                         last.accepted - first_group.accepted + 1, TILE_TOTAL / 4));

    // Drain three tiles
    void'(lu.schedule(loads[0], cycle + 1));
    void'(lu.schedule(loads[1], cycle + 1));
    void'(lu.schedule(loads[2], cycle + 2));
    for (int i = 0; i < TILE_TOTAL; i++) if (i % TILES < 3) wait_issued(waiters[i]);
    wait_cycles(10);
    if (waiting.accepted >= 0)
      sb.error($sformatf("a group of four was accepted in cycle %0d with three tiles free", waiting.accepted));

    // Drain a fourth and find the first issue from it
    void'(lu.schedule(loads[3], cycle + 1));
    first = -1;
    limit = cycle + 40;
    while (waiting.accepted < 0 && cycle < limit) begin
      @(posedge clk);
      for (int i = 3; i < TILE_TOTAL; i += TILES)
        if (sb.uops[waiters[i]].issued >= 0 && (first < 0 || sb.uops[waiters[i]].issued < first))
          first = sb.uops[waiters[i]].issued;
    end
    $display("test full_tiles: the fourth tile first issues in cycle %0d, the waiting group is accepted in %0d", first,
             waiting.accepted);
    if (first < 0 || waiting.accepted != first + 1)
      sb.error($sformatf("the waiting group was accepted in cycle %0d, not in the cycle after the fourth tile's first issue in %0d",
                         waiting.accepted, first));
    drain();
  endtask

  // R4: MULDIV and MEM producers with fast consumers
  task automatic test_long_producers();
    iq_group g;
    int load;
    int load2;
    int consumer;
    int return_cycle;
    $display("test long_producers: return tags against fast and tile consumers");

    // Accept consumers around the return cycle of their producer
    for (int cls = MULDIV; cls <= MEM; cls++)
      for (int offset = -8; offset <= 3; offset++) begin
        g = rn.begin_group();
        load = held_load(g, 0, cls);
        rn.push(g, cycle + 1);
        wait_issued(load);
        return_cycle = cycle + 12;
        void'(lu.schedule(load, return_cycle, offset == 0, offset == 1 ? 1 : -1));
        g = rn.begin_group();
        void'(op(g, 0, ALU, of(load), 0, pool(), 0, QUEUE_FAST));
        void'(op(g, 1, MEM, pool(), 0, of(load), 0, QUEUE_FAST));
        void'(op(g, 2, ALU, of(load), 1, none(), 0, steered_queue(return_cycle + 1, return_cycle + offset)));
        void'(op(g, 3, BRANCH, of(load), 0, none(), 0, QUEUE_FAST));
        rn.push(g, return_cycle + offset);
        wait_accepted(g);
        if (g.accepted != return_cycle + offset)
          sb.error($sformatf("testbench setup: group accepted in %0d, planned %0d", g.accepted,
                             return_cycle + offset));
        wait_quiet();
      end

    // Multiply then add, both in the fast queue
    g = rn.begin_group();
    load = held_load(g, 0, MULDIV);
    consumer = op(g, 1, ALU, of(load), 0, pool(), 0, QUEUE_FAST);
    void'(op(g, 2, ALU, of(consumer), 0, none(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    release_return(load, cycle + 14);
    wait_quiet();

    // Wait on two loads returned in different cycles
    for (int gap = -2; gap <= 2; gap++) begin
      g = rn.begin_group();
      load = held_load(g, 0);
      load2 = held_load(g, 1);
      void'(op(g, 2, ALU, of(load), 0, of(load2), 0, QUEUE_FAST));
      void'(op(g, 3, ALU, of(load2), 1, of(load), 1, QUEUE_SLOW));
      rn.push(g, cycle + 1);
      wait_issued(load2);
      void'(lu.schedule(load, cycle + 6, 0, 0));
      void'(lu.schedule(load2, cycle + 6 + gap, 0, 1));
      wait_quiet();
    end

    // Return the same tag on both ports to a crowd of consumers
    g = rn.begin_group();
    load = held_load(g, 0);
    for (int s = 1; s < 4; s++) void'(op(g, s, ALU, of(load), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, of(load), 1, QUEUE_SLOW));
    rn.push(g, cycle + 2);
    release_return(load, cycle + 8, 1);
    wait_quiet();

    // Run random traffic rich in loads and divides
    $display("test long_producers: random phase");
    rn.weight[ALU] = 40;
    rn.weight[BRANCH] = 10;
    rn.weight[MULDIV] = 15;
    rn.weight[MEM] = 35;
    rn.mispredict_percent = 35;
    lu.duplicate_percent = 10;
    run_traffic(iq_rename::MODE_MIXED, 3000);
    drain();
  endtask

  // R5: flushes
  task automatic test_flush();
    iq_group g;
    int waiting;
    int withdrawn;
    int stalled_flushes;
    $display("test flush: flushes in traffic, back to back, across the age wrap");
    rn.weight[MEM] = 30;
    rn.weight[MULDIV] = 10;
    lu.mem_min = 1;
    lu.mem_max = 10;
    run_traffic(iq_rename::MODE_MIXED, 5000, 25);
    $display("test flush: %0d flushes, %0d with the window across the age wrap, %0d groups withdrawn",
             flush_count, flush_wrap_count, rn.withdrawn_groups);
    if (flush_wrap_count == 0) sb.error("no flush met a window across the age wrap");
    drain();

    // Flush back to back with the second age older, then younger
    for (int order_case = 0; order_case < 2; order_case++) begin
      rn.mode = iq_rename::MODE_MIXED;
      wait_cycles(60);
      request_flush();
      wait_cycles(order_case);
      if (order_case == 0) request_flush(sb.oldest_age());
      else request_flush(age_add(flush_last_age, 2));
      wait_cycles(40);
      rn.mode = iq_rename::MODE_OFF;
      drain();
    end

    // Stall a group on full tiles and withdraw it across a flush
    $display("test flush: group stalled on full tiles across a flush");
    stalled_flushes = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      rn.mode = iq_rename::MODE_SLOW;
      rn.group_percent = 100;
      waiting = 0;
      for (int t = 0; t < 1500 && waiting < 2; t++) begin
        @(posedge clk);
        if (rn.queue.size() > 0 && disp_ready === 1'b0) waiting++;
        else waiting = 0;
        if (t % 60 == 59) begin
          release_half(0);
          release_half(1);
        end
      end
      rn.mode = iq_rename::MODE_OFF;
      withdrawn = rn.withdrawn_groups;
      if (waiting >= 2) request_flush(sb.uops[sb.order[sb.order.size() / 2]].age);
      wait_cycles(3);
      if (rn.withdrawn_groups != withdrawn) stalled_flushes++;
      g = rn.begin_group();
      for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_UNKNOWN));
      rn.push(g, cycle + 1);
      drain(6000);
    end
    $display("test flush: %0d groups stalled on the tiles withdrawn across a flush, %0d withdrawn in all",
             stalled_flushes, rn.withdrawn_groups);
    if (rn.withdrawn_groups == 0) sb.error("no waiting group was withdrawn across a flush");

    flush_low_byte_case();
  endtask

  // Flush at an age with bit 3 of its low byte set, just above kept micro-ops of entry 16
  task automatic flush_low_byte_case();
    int loads[$];
    int occupant[18][TILES];
    int flush_age;
    int kept;
    $display("test flush: micro-ops of entry 16 kept by a flush age with bit 3 of its low byte set");
    hold_loads(1, loads);
    for (int e = 0; e < 18; e++)
      for (int t = 0; t < TILES; t++) occupant[e][t] = add_waiter(loads[0], 0);
    wait_accepted(waiter_last);
    wait_cycles(4);

    // Pick the oldest later age with bit 3 set that keeps a micro-op of entry 16 within eight ages below it
    flush_age = -1;
    for (int i = 1; i < 2 * TILES && flush_age < 0; i++) begin
      int age;
      age = sb.uops[occupant[16 + i / TILES][i % TILES]].age;
      if (age[3] == 0) continue;
      for (int t = 0; t < TILES; t++) begin
        int older;
        older = sb.uops[occupant[16][t]].age;
        if (older[8] == age[8] && older[7:0] < age[7:0] && older[7:0] >= age[7:0] - 8) flush_age = age;
      end
    end
    if (flush_age < 0) begin
      sb.error("testbench setup: no flush age for the bit 3 case");
      flush_age = sb.uops[occupant[17][0]].age;
    end
    kept = 0;
    for (int t = 0; t < TILES; t++) if (age_older(sb.uops[occupant[16][t]].age, flush_age)) kept++;
    $display("test flush: flush age %0d keeps %0d micro-ops of entry 16", flush_age, kept);
    request_flush(flush_age);
    wait_cycles(4);

    // Every kept entry must issue once its load returns
    void'(lu.schedule(loads[0], cycle + 1));
    wait_quiet();
  endtask

  // R6: resets
  task automatic reset_case(int k, bit flush_inside, bit slow_first);
    iq_group g;
    int u[4];
    int start;
    int planned;
    rn.mode = iq_rename::MODE_OFF;
    if (flush_inside) begin
      fork
        request_reset(k);
        begin
          wait_cycles(rng.range(0, k + 4));
          request_flush();
        end
      join
    end else begin
      request_reset(k);
    end
    start = reset_cycle;
    planned = start + k + 5;

    // Offer a group that must be accepted in the first ready cycle
    g = rn.begin_group();
    if (slow_first) begin
      u[0] = held_load(g, 0);
      u[1] = op(g, 1, ALU, of(u[0]), 1, pool(), 0, QUEUE_SLOW);
      u[2] = op(g, 2, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
      u[3] = op(g, 3, ALU, of(u[2]), 0, of(u[0]), 0, QUEUE_FAST);
    end else begin
      for (int s = 0; s < 4; s++) u[s] = op(g, s, s == 3 ? BRANCH : ALU, pool(), 0, pool(), 0, QUEUE_FAST);
    end
    rn.push(g, start + k + 1);
    wait_accepted(g);
    if (g.accepted != planned) sb.error($sformatf("first group after the reset in cycle %0d accepted in %0d, not %0d",
                                                  start, g.accepted, planned));
    if (slow_first) release_return(u[0], cycle + 3);
  endtask

  // Accept packets and micro-ops in the last cycles before a planned reset, none of which may survive it
  task automatic reset_edge_case(int k);
    iq_group g;
    iq_group late_group[4];
    int early_load;
    int late_load;
    int start;
    int planned;
    rn.mode = iq_rename::MODE_OFF;

    // Tile consumers of returns that would issue in R + 1 and R + 2
    g = rn.begin_group();
    early_load = held_load(g, 0);
    late_load = held_load(g, 1);
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    void'(op(g, 0, ALU, of(early_load), 1, pool(), 0, QUEUE_SLOW));
    void'(op(g, 1, ALU, of(late_load), 1, pool(), 0, QUEUE_SLOW));
    void'(op(g, 2, ALU, of(late_load), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    wait_accepted(g);
    wait_issued(early_load);
    wait_issued(late_load);
    start = cycle + 12;
    void'(lu.schedule(early_load, start - 5));
    void'(lu.schedule(late_load, start - 4));

    // Ready micro-ops in R - 3 to R, with packets in R - 2 to R
    late_group[0] = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(late_group[0], s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(late_group[0], start - 3);
    late_group[1] = rn.begin_group();
    rn.add_cfg(late_group[1], 0, CFG_THROTTLE, 1);
    for (int s = 1; s < 4; s++) void'(op(late_group[1], s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(late_group[1], start - 2);
    late_group[2] = rn.begin_group();
    rn.add_cfg(late_group[2], 0, CFG_ENABLES, 6'b010101);
    rn.add_cfg(late_group[2], 1, CFG_THRESHOLD, 0);
    for (int s = 2; s < 4; s++) void'(op(late_group[2], s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(late_group[2], start - 1);
    late_group[3] = rn.begin_group();
    rn.add_cfg(late_group[3], 0, CFG_THROTTLE, 2);
    rn.add_cfg(late_group[3], 1, CFG_ENABLES, 6'b100110);
    rn.add_cfg(late_group[3], 2, CFG_THRESHOLD, 1);
    void'(op(late_group[3], 3, BRANCH, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(late_group[3], start);
    request_reset(k, start);
    for (int i = 0; i < 4; i++)
      if (late_group[i].accepted != start - 3 + i)
        sb.error($sformatf("testbench setup: group %0d before the reset accepted in %0d, planned %0d", i,
                           late_group[i].accepted, start - 3 + i));
    if (reset_cycle != start) sb.error($sformatf("testbench setup: reset in %0d, planned %0d", reset_cycle, start));

    // Check the reset values with a full group in A + 4, six issues on six ports and a full fast group
    planned = start + k + 5;
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, s == 0 ? BRANCH : ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, start + k + 1);
    wait_accepted(g);
    if (g.accepted != planned) sb.error($sformatf("first group after the reset in cycle %0d accepted in %0d, not %0d",
                                                  start, g.accepted, planned));
    wait_quiet();
    probe_rate(6);
    probe_threshold(8);
    wait_quiet();
  endtask

  // Run scan_clk alone with scan_en low, reset the block on it, and check that a ready group issues in A + 4
  task automatic scan_clock_phase();
    bit [63:0] scan_payload[4];
    int scan_age;
    scan_age = 9'(rng.next());
    for (int s = 0; s < 4; s++) scan_payload[s] = {32'h5CA9_0000 | 32'(s), rng.next()};
    rst_n = 1'b0;
    scan_clock_stop = 0;

    // Cycle 0 is the reset cycle and cycle 5 the first with disp_ready high
    for (int c = 1; c <= 16; c++) begin
      @(negedge scan_clk);
      rst_n = 1'b1;
      disp_valid = '0;
      if (c <= 4 && disp_ready !== 1'b0)
        sb.error($sformatf("scan_clk cycle %0d after a reset on scan_clk: disp_ready is %b, must be low", c,
                           disp_ready));
      if (c == 5) begin
        if (disp_ready !== 1'b1)
          sb.error($sformatf("scan_clk cycle 5 after a reset on scan_clk: disp_ready is %b, must rise", disp_ready));
        disp_valid = 4'b1111;
        disp_cfg = '0;
        disp_src1_valid = 4'b1111;
        disp_src2_valid = 4'b0101;
        disp_src1_long = '0;
        disp_src2_long = '0;
        disp_dst_valid = 4'b1111;
        disp_class = '0;
        for (int s = 0; s < 4; s++) begin
          disp_src1_tag[8*s+:8] = 8'(3 * s + 1);
          disp_src2_tag[8*s+:8] = 8'(3 * s + 2);
          disp_dst_tag[8*s+:8] = 8'(100 + s);
          disp_age[9*s+:9] = 9'(scan_age + s);
          disp_payload[64*s+:64] = scan_payload[s];
        end
      end

      // Accepted in cycle 5, the group issues from the fast queue in cycle 9 on ports 0 to 3
      if (c >= 2 && c != 9 && iss_valid !== 6'b000000)
        sb.error($sformatf("scan_clk cycle %0d after a reset on scan_clk: iss_valid is %b, no issue is due", c,
                           iss_valid));
      if (c == 9) begin
        if (iss_valid !== 6'b001111)
          sb.error($sformatf("scan_clk cycle 9: iss_valid is %b, the group of cycle 5 must issue on ports 0 to 3",
                             iss_valid));
        for (int p = 0; p < 4; p++) begin
          if (!iss_valid[p]) continue;
          if (iss_payload[64*p+:64] !== scan_payload[p] || iss_age[9*p+:9] !== 9'(scan_age + p) ||
              iss_class[2*p+:2] !== 2'd0 || iss_dst_valid[p] !== 1'b1 || iss_dst_tag[8*p+:8] !== 8'(100 + p) ||
              iss_src1_tag[8*p+:8] !== 8'(3 * p + 1) || (p % 2 == 0 && iss_src2_tag[8*p+:8] !== 8'(3 * p + 2)))
            sb.error($sformatf("scan_clk cycle 9: port %0d issues payload %h age %0d, not slot %0d of the group", p,
                               iss_payload[64*p+:64], iss_age[9*p+:9], p));
        end
      end
    end

    // Stop scan_clk low
    scan_clock_stop = 1;
    #20;
  endtask

  // Stop both clocks, set test_mode, and check that clk no longer reaches the block and that scan_clk does
  task automatic test_mode_case(int k);
    iq_group g;
    int start;
    int planned;
    int changes;
    logic [INPUT_BITS-1:0] saved_inputs;
    logic [OUTPUT_BITS-1:0] frozen_outputs;
    $display("test reset: test mode with both clocks stopped");
    rn.mode = iq_rename::MODE_OFF;

    // Accept four ready micro-ops that are still in flight when the clocks stop
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    wait_accepted(g);
    start = g.accepted + 2;

    // Let the engine drive rst_n low for cycle start, then stop both clocks before its edge
    reset_at = start;
    reset_request = k;
    wait (reset_request < 0);
    clock_stop = 1;
    engine_paused = 1;
    scan_clock_stop = 1;
    #(period_ns);
    wait (scan_clk == 1'b0);
    #1;
    saved_inputs = input_pins();
    rst_n = 1'b1;
    disp_valid = '0;
    ld_valid = '0;
    flush_valid = 1'b0;
    scan_en = 1'b0;
    #1;
    test_mode = 1'b1;
    #1;

    // Run clk alone, which must reach no register in test mode
    frozen_outputs = output_pins();
    clock_stop = 0;
    changes = 0;
    repeat (12) begin
      @(negedge clk);
      if (output_pins() !== frozen_outputs) changes++;
    end
    clock_stop = 1;
    #(period_ns);
    if (changes > 0)
      sb.error($sformatf("the outputs changed in %0d of 12 cycles of clk with test_mode set and scan_clk stopped",
                         changes));

    scan_clock_phase();

    // Return to functional mode with both clocks stopped, under the reset that the engine drives
    test_mode = 1'b0;
    #1;
    restore_inputs(saved_inputs);
    scan_clock_stop = 0;
    #1;
    engine_paused = 0;
    clock_stop = 0;

    // Offer a group that must be accepted in the first ready cycle, with its exact issue cycle
    planned = start + k + 5;
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, s == 2 ? BRANCH : ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, start + k + 1);
    wait_accepted(g);
    if (g.accepted != planned)
      sb.error($sformatf("first group after the test-mode reset in cycle %0d accepted in %0d, not %0d", start,
                         g.accepted, planned));
    wait_quiet();
  endtask

  task automatic test_reset();
    int lengths[6] = '{0, 12, 1, 0, 4, 20};
    $display("test reset: one-cycle and long resets in traffic");
    rn.weight[MEM] = 30;
    rn.weight[MULDIV] = 15;
    lu.mem_min = 4;
    lu.mem_max = 25;
    lu.divide_min = 10;
    lu.divide_max = 40;
    for (int i = 0; i < 6; i++) begin
      run_traffic(iq_rename::MODE_MIXED, rng.range(150, 400), i >= 4 ? 30 : 0);
      $display("test reset: reset of %0d cycles with %0d returns outstanding and %0d micro-ops waiting", lengths[i] + 1,
               lu.outstanding(), sb.live_count);
      reset_case(lengths[i], i % 2 == 1, i >= 2);
      run_traffic(iq_rename::MODE_MIXED, 100);
      drain();
    end

    // Assert reset and flush in one cycle
    rn.mode = iq_rename::MODE_MIXED;
    wait_cycles(100);
    fork
      request_reset(2);
      request_flush();
    join
    rn.mode = iq_rename::MODE_OFF;
    reset_case(0, 0, 0);
    drain();

    // Packets and micro-ops just before planned resets of one and seven cycles
    $display("test reset: packets and micro-ops accepted in R - 3 to R");
    reset_edge_case(0);
    drain();
    reset_edge_case(6);
    drain();

    // Stop both clocks and change test_mode, with a reset after it
    test_mode_case(3);
    drain();
  endtask

  // R7: configuration
  // Release six waiting ALU micro-ops at once and check the issue rate
  task automatic probe_rate(int rate, int config_register = -1, int config_value = 0, int config_delay = 0);
    iq_group g;
    int load;
    int waiters[6];
    int return_cycle;
    g = rn.begin_group();
    load = held_load(g, 0);
    for (int s = 1; s < 4; s++) waiters[s - 1] = op(g, s, ALU, of(load), 0, pool(), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    for (int s = 0; s < 3; s++) waiters[s + 3] = op(g, s, ALU, pool(), 0, of(load), 0, QUEUE_FAST);
    rn.push(g, cycle + 2);
    wait_issued(load);
    wait_accepted(g);
    return_cycle = cycle + 8;
    for (int i = 0; i < 6; i++) sb.uops[waiters[i]].extra = i / rate;
    void'(lu.schedule(load, return_cycle));

    // Land a configuration write so that it applies from a chosen cycle
    if (config_register >= 0) begin
      g = rn.begin_group();
      rn.add_cfg(g, 0, config_register, config_value);
      rn.push(g, return_cycle + config_delay);
      wait_accepted(g);
      if (g.accepted != return_cycle + config_delay)
        sb.error($sformatf("testbench setup: configuration accepted in %0d, planned %0d", g.accepted,
                           return_cycle + config_delay));
    end
    wait_quiet();
  endtask

  // Dispatch four ready ALU micro-ops and check where the threshold sends them
  task automatic probe_threshold(int threshold, int occupied = 0);
    iq_group g;
    int fast;
    fast = (threshold < 8 ? threshold : 8) - occupied;
    if (fast < 0) fast = 0;
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, s < fast ? QUEUE_FAST : QUEUE_SLOW));
    rn.push(g, cycle + 1);
    wait_accepted(g);
  endtask

  task automatic test_config();
    iq_group g;
    int u[4];
    $display("test config: throttle, enables and threshold");

    // Throttle written in the group of its micro-ops
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_THROTTLE, 2);
    u[1] = op(g, 1, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
    u[2] = op(g, 2, ALU, pool(), 0, pool(), 0, QUEUE_FAST);
    u[3] = op(g, 3, ALU, pool(), 0, pool(), 0, QUEUE_FAST, 1);
    rn.push(g, cycle + 1);
    wait_quiet();
    restore_config();

    // Throttle and enables at A+3 on queued micro-ops, and not one cycle earlier
    probe_rate(1, CFG_THROTTLE, 1, 0);
    restore_config();
    probe_rate(6, CFG_THROTTLE, 1, 1);
    restore_config();
    probe_rate(3, CFG_ENABLES, 6'b010101, 0);
    restore_config();
    probe_rate(6, CFG_ENABLES, 6'b010101, 1);
    restore_config();
    probe_rate(3, CFG_ENABLES, 6'b100110, 0);
    restore_config();

    // Illegal writes leave the registers alone
    push_config(CFG_THROTTLE, 3);
    foreach (u[i]) u[i] = 0;
    push_config(CFG_THROTTLE, 0);
    probe_rate(3);
    push_config(CFG_THROTTLE, 7);
    probe_rate(3);
    push_config(CFG_NONE, 1);
    probe_rate(3);
    restore_config();
    push_config(CFG_ENABLES, 6'b111011);
    probe_rate(6);
    push_config(CFG_ENABLES, 6'b111100);
    probe_rate(6);
    push_config(CFG_ENABLES, 6'b001111);
    probe_rate(6);
    push_config(CFG_ENABLES, 6'b000000);
    probe_rate(6);
    push_config(CFG_THRESHOLD, 2);
    push_config(CFG_THRESHOLD, 9);
    probe_threshold(2);
    wait_quiet();
    push_config(CFG_THRESHOLD, 15);
    probe_threshold(2);
    wait_quiet();
    restore_config();

    // The highest legal slot wins within a group
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_THROTTLE, 1);
    rn.add_cfg(g, 1, CFG_THROTTLE, 4);
    rn.add_cfg(g, 2, CFG_THROTTLE, 0);
    rn.add_cfg(g, 3, CFG_THROTTLE, 7);
    rn.push(g, cycle + 1);
    wait_accepted(g);
    probe_rate(4);
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_ENABLES, 6'b010101);
    rn.add_cfg(g, 1, CFG_ENABLES, 6'b011011);
    rn.add_cfg(g, 2, CFG_ENABLES, 6'b100110);
    rn.add_cfg(g, 3, CFG_THROTTLE, 6);
    rn.push(g, cycle + 1);
    wait_accepted(g);
    probe_rate(3);
    restore_config();

    // Several registers in one group
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_THROTTLE, 3);
    rn.add_cfg(g, 1, CFG_ENABLES, 6'b110111);
    rn.add_cfg(g, 2, CFG_THRESHOLD, 1);
    rn.add_cfg(g, 3, CFG_NONE, 77);
    rn.push(g, cycle + 1);
    wait_accepted(g);
    probe_threshold(1);
    wait_quiet();
    push_config(CFG_THRESHOLD, 8);
    probe_rate(3);
    restore_config();

    // The threshold applies from the next group
    g = rn.begin_group();
    rn.add_cfg(g, 0, CFG_THRESHOLD, 0);
    for (int s = 1; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    probe_threshold(0);
    wait_quiet();
    restore_config();

    // Restricted classes on their remaining ports
    push_config(CFG_ENABLES, 6'b100110);
    g = rn.begin_group();
    void'(op(g, 0, BRANCH, pool(), 0, none(), 0, QUEUE_FAST));
    void'(op(g, 1, MEM, pool(), 0, none(), 0, QUEUE_FAST));
    void'(op(g, 2, BRANCH, pool(), 0, none(), 0, QUEUE_FAST, 1));
    void'(op(g, 3, MEM, pool(), 0, none(), 0, QUEUE_FAST, 1));
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    void'(op(g, 0, MULDIV, pool(), 0, none(), 0, QUEUE_FAST));
    void'(op(g, 1, MULDIV, pool(), 0, none(), 0, QUEUE_FAST, 1));
    void'(op(g, 2, ALU, pool(), 0, none(), 0, QUEUE_FAST, 1));
    rn.push(g, cycle + 1);
    wait_quiet();
    restore_config();

    // Random configuration writes in traffic
    $display("test config: random phase");
    run_traffic(iq_rename::MODE_MIXED, 2500, 0, 4);
    drain();
    restore_config();
  endtask

  // R11: oldest first within a decision
  task automatic test_oldest_first();
    iq_group g;
    int first_load;
    int second_load;
    int return_cycle;
    int waiters[$];
    $display("test oldest_first: fast queue, tiles and both");

    // Younger micro-ops in lower fast-queue slots
    push_config(CFG_THROTTLE, 2);
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST, s / 2));
    rn.push(g, cycle + 1);
    wait_quiet();
    g = rn.begin_group();
    first_load = held_load(g, 0);
    second_load = held_load(g, 1);
    rn.push(g, cycle + 1);
    wait_issued(second_load);
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) waiters.push_back(op(g, s, ALU, of(first_load), 0, pool(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) void'(op(g, s, ALU, pool(), 0, pool(), 0, QUEUE_FAST, s / 2));
    rn.push(g, cycle + 6);
    wait_accepted(g);
    wait_cycles(8);
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) waiters.push_back(op(g, s, ALU, pool(), 0, of(second_load), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    wait_accepted(g);
    foreach (waiters[i]) sb.uops[waiters[i]].extra = i / 2;
    return_cycle = cycle + 5;
    void'(lu.schedule(first_load, return_cycle, 0, 1));
    void'(lu.schedule(second_load, return_cycle, 0, 0));
    wait_quiet();
    restore_config();

    // Tile candidates, one and two to a tile, rejected and offered again
    for (int per_tile = 1; per_tile <= 2; per_tile++) begin
      push_config(CFG_THROTTLE, 3);
      g = rn.begin_group();
      first_load = held_load(g, 0);
      rn.push(g, cycle + 1);
      waiters.delete();
      for (int n = 0; n < 2 * per_tile; n++) begin
        g = rn.begin_group();
        for (int s = 0; s < 4; s++) waiters.push_back(op(g, s, ALU, of(first_load), 1, pool(), 0, QUEUE_SLOW));
        rn.push(g, cycle + 1);
      end
      wait_accepted(g);
      foreach (waiters[i]) sb.uops[waiters[i]].extra = 4 * (i / 3);
      release_return(first_load, cycle + 4);
      wait_quiet();
      restore_config();
    end

    // A young fast micro-op before an old tile candidate
    push_config(CFG_THROTTLE, 1);
    g = rn.begin_group();
    first_load = held_load(g, 0);
    second_load = op(g, 1, MEM, pool(), 0, none(), 0, QUEUE_FAST, 1, 1);
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    void'(op(g, 0, ALU, of(first_load), 1, none(), 0, QUEUE_SLOW, 4));
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    void'(op(g, 0, ALU, of(second_load), 0, none(), 0, QUEUE_FAST));
    rn.push(g, cycle + 1);
    wait_accepted(g);
    wait_issued(second_load);
    return_cycle = cycle + 6;
    void'(lu.schedule(first_load, return_cycle));
    void'(lu.schedule(second_load, return_cycle + 3));
    wait_quiet();
    restore_config();

    // Restricted classes take their places in age order
    for (int rate = 6; rate >= 3; rate -= 3) begin
      int classes[6] = '{MEM, MEM, MEM, ALU, ALU, ALU};
      int extra6[6] = '{0, 0, 1, 0, 0, 0};
      int extra3[6] = '{0, 0, 1, 0, 1, 1};
      push_config(CFG_THROTTLE, rate);
      g = rn.begin_group();
      first_load = held_load(g, 0);
      rn.push(g, cycle + 1);
      waiters.delete();
      g = rn.begin_group();
      for (int s = 0; s < 4; s++) waiters.push_back(op(g, s, classes[s], of(first_load), 0, pool(), 0, QUEUE_FAST));
      rn.push(g, cycle + 1);
      g = rn.begin_group();
      for (int s = 0; s < 2; s++) waiters.push_back(op(g, s, classes[s + 4], of(first_load), 0, none(), 0,
                                                       QUEUE_FAST));
      rn.push(g, cycle + 1);
      wait_accepted(g);
      foreach (waiters[i]) sb.uops[waiters[i]].extra = rate == 6 ? extra6[i] : extra3[i];
      release_return(first_load, cycle + 3);
      wait_quiet();
      restore_config();
    end

    // Three branches with both branch ports
    g = rn.begin_group();
    first_load = held_load(g, 0);
    for (int s = 1; s < 4; s++) void'(op(g, s, BRANCH, of(first_load), 0, none(), 0, QUEUE_FAST, s == 3));
    rn.push(g, cycle + 1);
    release_return(first_load, cycle + 3);
    wait_quiet();

    test_age_order();
  endtask

  // Append a tile micro-op that waits on a load to the group being built, and queue the group once it holds four
  function automatic int add_waiter(int load, bit exact);
    int uid;
    if (age_distance(sb.oldest_age(), age_add(rn.next_age, 1)) > AGE_SPAN)
      sb.error("testbench setup: an age-order case exceeds the age span");
    if (waiter_group == null) begin
      waiter_group = rn.begin_group();
      waiter_slot = 0;
    end
    if (waiter_on_second)
      uid = rn.add_uop(waiter_group, waiter_slot, ALU, none(), 0, of(load), 1, 0, QUEUE_SLOW, exact);
    else
      uid = rn.add_uop(waiter_group, waiter_slot, ALU, of(load), 1, none(), 0, 0, QUEUE_SLOW, exact);
    waiter_slot++;
    if (waiter_slot == 4) begin
      rn.push(waiter_group, cycle + 1);
      waiter_last = waiter_group;
      waiter_group = null;
    end
    return uid;
  endfunction

  // Hold loads four to a group, each group issued before the next so that the fast queue never fills
  task automatic hold_loads(int count, output int loads[$]);
    iq_group g;
    loads.delete();
    for (int i = 0; i < count; i += 4) begin
      g = rn.begin_group();

      // Expect two loads a cycle on ports 4 and 5
      for (int s = 0; s < 4 && i + s < count; s++) begin
        loads.push_back(held_load(g, s));
        sb.uops[loads[loads.size() - 1]].extra = s / 2;
      end
      rn.push(g, cycle + 1);
      wait_issued(loads[loads.size() - 1]);
    end
  endtask

  // Fill every tile to entry fill - 1 in rotation order, free the quick fillers, refill the lowest free entries,
  // then wake the entries of each owner, two tiles at a time
  task automatic age_order_case(int fill, int owners);
    int quick_load;
    int filler_load;
    int loads[$];
    int wake[$];
    int occupant[TILE_ENTRIES][TILES];
    int free_entries[$];
    int refill_count;
    int first_kept;
    first_kept = fill;
    for (int e = fill - 1; e >= 0; e--) if (fill_owner[e] >= 0) first_kept = e;

    // Hold the wake loads just before the first kept entry, which keeps the age span short
    hold_loads(1, loads);
    quick_load = loads[0];
    for (int e = 0; e < fill; e++) begin
      if (e == first_kept) hold_loads(4 * owners, wake);
      for (int t = 0; t < TILES; t++)
        occupant[e][t] = add_waiter(fill_owner[e] >= 0 ? wake[4 * fill_owner[e] + t / 2] : quick_load,
                                    fill_owner[e] >= 0);
    end
    wait_accepted(waiter_last);
    wait_cycles(4);

    // Free the quick fillers
    void'(lu.schedule(quick_load, cycle + 1));
    for (int e = 0; e < fill; e++)
      if (fill_owner[e] < 0)
        for (int t = 0; t < TILES; t++) wait_issued(occupant[e][t]);
    wait_cycles(4);

    // Expect dispatch open, since every tile now has a free entry and no group waits
    for (int i = 0; i < 16 && disp_ready !== 1'b1; i++) @(posedge clk);
    if (disp_ready !== 1'b1) begin
      sb.error("disp_ready stays low in an age-order case with a free entry in every tile");
      $display("BENCH FAIL");
      $finish;
    end

    // Refill the lowest free entries, fillers below the targets
    free_entries.delete();
    for (int e = 0; e < TILE_ENTRIES; e++) if (e >= fill || fill_owner[e] < 0) free_entries.push_back(e);
    refill_count = 0;
    foreach (free_entries[i]) if (refill_owner[free_entries[i]] >= 0) refill_count = i + 1;
    if (refill_count > 0) begin
      hold_loads(1, loads);
      filler_load = loads[0];
      for (int i = 0; i < refill_count; i++)
        for (int t = 0; t < TILES; t++)
          occupant[free_entries[i]][t] = add_waiter(refill_owner[free_entries[i]] >= 0 ?
                                                    wake[4 * refill_owner[free_entries[i]] + t / 2] : filler_load,
                                                    refill_owner[free_entries[i]] >= 0);
      wait_accepted(waiter_last);
      wait_cycles(4);
    end

    // Wake each owner in two tiles at a time: each tile offers two a cycle, the kept entries before the refilled ones
    for (int k = 0; k < owners; k++)
      for (int q = 0; q < 4; q++) begin
        for (int t = 2 * q; t < 2 * q + 2; t++) begin
          int rank;
          rank = 0;
          for (int e = 0; e < fill; e++)
            if (fill_owner[e] == k) begin
              sb.uops[occupant[e][t]].extra = rank / 2;
              rank++;
            end
          for (int i = 0; i < refill_count; i++)
            if (refill_owner[free_entries[i]] == k) begin
              sb.uops[occupant[free_entries[i]][t]].extra = rank / 2;
              rank++;
            end
        end
        void'(lu.schedule(wake[4 * k + q], cycle + 1));
        wait_cycles(3);
      end

    // Free the remaining fillers
    if (refill_count > 0) void'(lu.schedule(filler_load, cycle + 8));
    wait_quiet();
  endtask

  // Put old entries 21, 22 and 24 ahead of younger entries of their tile, two younger ones for each in each case
  task automatic test_age_order();
    int below[$];
    $display("test oldest_first: old entries 21, 22 and 24 ahead of younger entries in every tile");

    // Entries 21, 22 and 24 in fill order
    foreach (fill_owner[e]) fill_owner[e] = -1;
    foreach (refill_owner[e]) refill_owner[e] = -1;
    fill_owner[21] = 0;
    fill_owner[22] = 0;
    fill_owner[24] = 0;
    age_order_case(TILE_ENTRIES, 1);

    // Each of the three ahead of two refilled entries, every entry in turn
    for (int e = 0; e < TILE_ENTRIES; e++) if (e != 21 && e != 22 && e != 24) below.push_back(e);
    for (int round = 0; round < below.size() / 2; round++) begin
      foreach (fill_owner[e]) fill_owner[e] = -1;
      foreach (refill_owner[e]) refill_owner[e] = -1;
      fill_owner[21] = 0;
      fill_owner[22] = 1;
      fill_owner[24] = 2;
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 2; j++) refill_owner[below[(2 * round + 2 * k + j) % below.size()]] = k;
      age_order_case(TILE_ENTRIES, 3);
    end

    // Entry 24 ahead of refilled entries 21 and 22
    foreach (fill_owner[e]) fill_owner[e] = -1;
    foreach (refill_owner[e]) refill_owner[e] = -1;
    fill_owner[24] = 0;
    refill_owner[21] = 0;
    refill_owner[22] = 0;
    age_order_case(TILE_ENTRIES, 1);

    // Entry 22 ahead of refilled entry 21
    foreach (fill_owner[e]) fill_owner[e] = -1;
    foreach (refill_owner[e]) refill_owner[e] = -1;
    fill_owner[22] = 0;
    refill_owner[21] = 0;
    age_order_case(23, 1);

    // Put kept entry 23 ahead of two refilled lower entries, every entry below it in turn
    $display("test oldest_first: old entry 23 ahead of refilled entries 0 to 22");
    below.delete();
    for (int e = 0; e < 23; e++) below.push_back(e);
    for (int round = 0; round < 12; round++) begin
      clear_owners();
      fill_owner[23] = 0;
      for (int j = 0; j < 2; j++) refill_owner[below[(2 * round + j) % below.size()]] = 0;
      age_order_case(24, 1);
    end

    // Second-oldest pick behind entry 2, entries 6 and 4 below entries 22 and 21, kept entry 19 ahead of refilled 7
    $display("test oldest_first: pairs of old entries woken alone, waiting on the second source");
    clear_owners();
    fill_owner[2] = 0;
    fill_owner[6] = 0;
    fill_owner[22] = 0;
    fill_owner[4] = 1;
    fill_owner[21] = 1;
    fill_owner[19] = 2;
    refill_owner[7] = 2;
    waiter_on_second = 1;
    age_order_case(TILE_ENTRIES, 3);
    waiter_on_second = 0;

    // Refill one hole below a free entry, then write the next entry
    $display("test oldest_first: a refilled hole below the free entries 14, 15 and 24");
    hole_case(14, 9);
    hole_case(15, 8);
    hole_case(24, 10);

    // Tiles whose only free entries are 4 and 5
    $display("test oldest_first: every tile full except entries 4 and 5");
    clear_owners();
    for (int e = 0; e < TILE_ENTRIES; e++) fill_owner[e] = e < 22 ? e / 6 : 4;
    fill_owner[4] = -1;
    fill_owner[5] = -1;
    refill_owner[4] = 4;
    refill_owner[5] = 4;
    age_order_case(TILE_ENTRIES, 5);
  endtask

  task automatic clear_owners();
    foreach (fill_owner[e]) fill_owner[e] = -1;
    foreach (refill_owner[e]) refill_owner[e] = -1;
  endtask

  // Fill every entry below fill and free the hole, then refill the hole and entry fill. Both wake together behind
  // the two youngest kept entries. An owner holds at most six entries of a tile so that each wake ends before the next.
  task automatic hole_case(int fill, int hole);
    int kept;
    int owner;
    clear_owners();
    kept = 0;
    owner = 0;
    for (int e = fill - 1; e >= 0; e--) begin
      if (e == hole) continue;
      if (kept == 2 || (kept > 2 && (kept - 2) % 6 == 0)) owner++;
      fill_owner[e] = owner;
      kept++;
    end

    // Wake the oldest entries first
    for (int e = 0; e < fill; e++) if (fill_owner[e] >= 0) fill_owner[e] = owner - fill_owner[e];
    refill_owner[hole] = owner;
    refill_owner[fill] = owner;
    age_order_case(fill, owner + 1);
  endtask

  // R12: steering at and around the threshold
  task automatic steering_case(int occupied, int threshold, bit mixed);
    iq_group g;
    int load;
    int slow_load;
    int waiters[$];
    int fast;
    int picks;
    g = rn.begin_group();
    load = held_load(g, 0);
    slow_load = held_load(g, 1);
    rn.push(g, cycle + 1);

    // Fill the fast queue with micro-ops waiting on a load predicted short
    for (int n = 0; n < occupied; n += 4) begin
      g = rn.begin_group();
      for (int s = 0; s < 4 && n + s < occupied; s++) waiters.push_back(op(g, s, ALU, of(load), 0, pool(), 0,
                                                                            QUEUE_FAST));
      rn.push(g, cycle + 1);
    end
    if (threshold != 8) begin
      g = rn.begin_group();
      rn.add_cfg(g, 0, CFG_THRESHOLD, threshold);
      rn.push(g, cycle + 1);
    end

    // Probe with a full group
    fast = (threshold < 8 ? threshold : 8) - occupied;
    if (fast < 0) fast = 0;
    picks = 0;
    g = rn.begin_group();
    for (int s = 0; s < 4; s++) begin
      if (mixed && s == 1) begin
        void'(op(g, s, ALU, of(slow_load), 1, pool(), 0, QUEUE_SLOW));
      end else begin
        void'(op(g, s, ALU, pool(), 0, pool(), 0, picks < fast ? QUEUE_FAST : QUEUE_SLOW));
        picks++;
      end
    end
    rn.push(g, cycle + 1);
    wait_accepted(g);
    wait_cycles(10);
    foreach (waiters[i]) sb.uops[waiters[i]].extra = i / 6;
    release_return(load, cycle + 2);
    release_return(slow_load, cycle + 2);
    wait_quiet();
    if (threshold != 8) push_config(CFG_THRESHOLD, 8);
  endtask

  // Accept a consumer predicted long around the issue cycle I of its ALU producer
  task automatic steering_read_case(bit tile_producer, int lead);
    iq_group g;
    int load;
    int producer;
    int return_cycle;
    int wake;
    g = rn.begin_group();
    load = held_load(g, 0);
    producer = op(g, 1, ALU, of(load), tile_producer, none(), 0, tile_producer ? QUEUE_SLOW : QUEUE_FAST);
    rn.push(g, cycle + 1);
    wait_issued(load);
    return_cycle = cycle + 12;
    void'(lu.schedule(load, return_cycle));
    wake = return_cycle + (tile_producer ? 6 : 3);

    // Steering reads the ready state of A + 2, so the consumer is fast from A = I - 2 on
    g = rn.begin_group();
    void'(op(g, 0, ALU, of(producer), 1, pool(), 0, steered_queue(wake, wake + lead)));
    rn.push(g, wake + lead);
    wait_accepted(g);
    if (g.accepted != wake + lead)
      sb.error($sformatf("testbench setup: group accepted in %0d, planned %0d", g.accepted, wake + lead));
    wait_quiet();
  endtask

  task automatic test_steering();
    int occupied[16] = '{0, 0, 0, 0, 2, 2, 3, 4, 4, 5, 5, 6, 7, 8, 8, 1};
    int threshold[16] = '{8, 4, 1, 0, 4, 5, 5, 6, 4, 8, 5, 8, 8, 8, 3, 2};
    $display("test steering: full groups at and around the threshold");
    for (int i = 0; i < 16; i++) begin
      steering_case(occupied[i], threshold[i], 0);
      steering_case(occupied[i], threshold[i], 1);
    end
    $display("test steering: consumers accepted around the wakeup of their ALU producer");
    for (int tile_producer = 0; tile_producer < 2; tile_producer++)
      for (int lead = -5; lead <= 1; lead++) steering_read_case(tile_producer, lead);
  endtask

  // random mixed traffic
  task automatic test_random();
    $display("test random: mixed traffic with flushes, configuration and a reset");
    rn.weight[MEM] = 28;
    rn.weight[MULDIV] = 10;
    lu.duplicate_percent = 5;
    run_traffic(iq_rename::MODE_MIXED, 3000, 60, 2);
    rn.mode = iq_rename::MODE_MIXED;
    wait_cycles(50);
    request_reset(rng.range(0, 6));
    run_traffic(iq_rename::MODE_MIXED, 3000, 60, 2);
    drain();
  endtask

  // workload: throughput and the power burst
  // Pick the free tag farthest from the last one, skipping taken tags
  function automatic int farthest_tag(int last, ref bit taken[TAGS]);
    int best;
    int best_distance;
    best = -1;
    best_distance = -1;
    for (int t = 0; t < TAGS; t++) begin
      int distance;
      if (taken[t] || !rn.tag_is_free(t)) continue;
      distance = last < 0 ? 0 : popcount8(last ^ t);
      if (distance > best_distance) begin
        best = t;
        best_distance = distance;
      end
    end
    taken[best] = 1;
    rn.reserved[best] = 1;
    return best;
  endfunction

  task automatic test_workload();
    iq_group g;
    int start_cycle;
    int start_accepted;
    int start_issued;
    real dispatch_rate;
    real issue_rate;
    real figure;
    int chain_load;
    int wakers[5];
    int wave[20][6];
    int return_loads[20];
    int issue_tags[20][6];
    int return_tags[20];
    bit taken[TAGS];
    int last[6];
    int last_return;
    int slot;
    int burst_start;
    real start_ns;
    real end_ns;

    // Phase one: sustained dispatch and issue
    $display("test workload: sustained phase");
    lu.mem_min = rn.workload_latency;
    lu.mem_max = rn.workload_latency;
    rn.mode = iq_rename::MODE_STREAM;
    wait_cycles(400);
    start_cycle = cycle;
    start_accepted = sb.accepted_count;
    start_issued = sb.issued_count;
    wait_cycles(3000);
    dispatch_rate = real'(sb.accepted_count - start_accepted) / real'(cycle - start_cycle);
    issue_rate = real'(sb.issued_count - start_issued) / real'(cycle - start_cycle);
    figure = dispatch_rate < issue_rate ? dispatch_rate : issue_rate;
    $display("test workload: %0d cycles, dispatched %.3f and issued %.3f micro-ops a cycle", cycle - start_cycle,
             dispatch_rate, issue_rate);
    $display("FIGURE uops_per_cycle %.2f", figure);
    if (figure < 3.995) sb.error($sformatf("sustained throughput %.3f is below four micro-ops a cycle", figure));
    rn.mode = iq_rename::MODE_OFF;
    wait_quiet();

    // Phase two: fill every entry for the six-wide burst
    $display("test workload: filling the queues for the burst");
    restore_config();
    rn.pool_limit = 4;
    rn.trim_pool();
    foreach (taken[t]) taken[t] = 0;
    for (int p = 0; p < 6; p++) last[p] = -1;
    last_return = -1;
    for (int c = 0; c < 20; c++) begin
      for (int p = 0; p < 6; p++) begin
        issue_tags[c][p] = farthest_tag(last[p], taken);
        last[p] = issue_tags[c][p];
      end
      return_tags[c] = farthest_tag(last_return, taken);
      last_return = return_tags[c];
    end

    // Chain of five wakers, one issue a cycle, behind one load
    g = rn.begin_group();
    chain_load = held_load(g, 0);
    wakers[0] = op(g, 1, ALU, of(chain_load), 0, pool(), 0, QUEUE_FAST);
    wakers[1] = op(g, 2, ALU, of(wakers[0]), 0, pool(), 0, QUEUE_FAST);
    wakers[2] = op(g, 3, ALU, of(wakers[1]), 0, pool(), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);
    g = rn.begin_group();
    wakers[3] = op(g, 0, ALU, of(wakers[2]), 0, pool(), 0, QUEUE_FAST);
    wakers[4] = op(g, 1, ALU, of(wakers[3]), 0, pool(), 0, QUEUE_FAST);
    rn.push(g, cycle + 1);

    // Waves of six tile micro-ops, each woken by the wave five cycles earlier
    slot = 0;
    g = rn.begin_group();
    for (int c = 0; c < 20; c++)
      for (int p = 0; p < 6; p++) begin
        source_t producer;
        producer = c < 5 ? of(wakers[c]) : of(wave[c-5][p]);
        wave[c][p] = rn.add_uop(g, slot, ALU, producer, 1, pool(), 0, 1, QUEUE_SLOW, 1, 0, issue_tags[c][p]);
        slot++;
        if (slot == 4) begin
          rn.push(g, cycle + 1);
          g = rn.begin_group();
          slot = 0;
        end
      end

    // Loads for the return buses
    for (int c = 0; c < 20; c++) begin
      if (slot == 4) begin
        rn.push(g, cycle + 1);
        g = rn.begin_group();
        slot = 0;
      end
      return_loads[c] = rn.add_uop(g, slot, MEM, pool(), 0, none(), 0, 1, QUEUE_UNKNOWN, 0, 0, return_tags[c]);
      sb.uops[return_loads[c]].hold_return = 1;
      slot++;
    end
    rn.push(g, cycle + 1);
    wait_accepted(g);
    wait_issued(return_loads[19]);

    // Fill the rest of the window with micro-ops that the last wave wakes after the burst
    for (int p = 0; p < 6; p++) rn.filler_sources.push_back(wave[19][p]);
    rn.mode = iq_rename::MODE_FILLER;
    wait_cycles(40);
    $display("test workload: %0d micro-ops wait in the block before the burst", sb.live_count);

    // Schedule the wake chain and the return tags around the burst
    burst_start = cycle + 14;
    void'(lu.schedule(chain_load, burst_start - 8));
    for (int c = 0; c < 20; c++) void'(lu.schedule(return_loads[c], burst_start + c, 1));
    burst_from = burst_start;
    burst_to = burst_start + 19;
    occupancy_sum = 0;
    occupancy_min = 1 << 30;
    burst_issue_short = 0;
    for (int b = 0; b < 8; b++) begin
      bus_last[b] = -1;
      bus_distance_sum[b] = 0;
      bus_distance_count[b] = 0;
    end

    // Refill from dispatch through the burst
    while (cycle < burst_to) begin
      @(posedge clk);
      if (cycle == burst_start - 1) start_ns = $realtime;
    end
    end_ns = $realtime;
    rn.mode = iq_rename::MODE_OFF;
    rn.filler_sources.delete();
    $display("FIGURE virus_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE virus_end_ns %0d", $rtoi(end_ns + 0.999));
    $display("test workload: occupancy counts the micro-ops accepted four or more cycles before and not yet issued, over %0d entries (%0d in the fast queue and %0d tiles of %0d)",
             ENTRIES_TOTAL, FAST_ENTRIES, TILES, TILE_ENTRIES);
    $display("FIGURE occupancy_pct %0d", $rtoi(100.0 * real'(occupancy_sum) / (20.0 * real'(ENTRIES_TOTAL))));
    $display("test workload: mean occupancy %.1f, lowest %0d of %0d entries, %0d burst cycles short of six issues",
             real'(occupancy_sum) / 20.0, occupancy_min, ENTRIES_TOTAL, burst_issue_short);
    for (int b = 0; b < 8; b++)
      $display("FIGURE hamming_bus%0d %.2f", b,
               bus_distance_count[b] > 0 ? real'(bus_distance_sum[b]) / real'(bus_distance_count[b]) : 0.0);
    if (burst_issue_short > 0) sb.error($sformatf("%0d burst cycles issued fewer than six", burst_issue_short));
    // The 80% occupancy bound is a goal on FIGURE occupancy_pct in the sign-off
    // configuration, so that this run still gives the activity for power.
    if (100.0 * real'(occupancy_sum) / (20.0 * real'(ENTRIES_TOTAL)) < 80.0)
      $display("test workload: mean occupancy in the burst is below 80 percent, a miss of the occupancy goal");
    burst_from = -1;
    burst_to = -2;
    rn.pool_limit = 24;
    drain();
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 60000;
    verbose = $test$plusargs("trace");
    rng = new(seed);
    sb = new();
    lu = new(sb, rng);
    rn = new(sb, rng);
    if (!$value$plusargs("inject=%d", sb.inject)) sb.inject = 0;
    cycle = 0;
    finished = 0;
    reset_request = -1;
    reset_at = 0;
    reset_left = 0;
    reset_cycle = -1;
    credit_floor = 0;
    credit_rule = "";
    foreach (accept_history[i]) accept_history[i] = 0;
    flush_request = 0;
    flush_count = 0;
    flush_wrap_count = 0;
    flush_ignored_count = 0;
    stall_cycles = 0;
    offer_cycles = 0;
    burst_from = -1;
    burst_to = -2;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    flush_valid = 1'b0;
    flush_age = '0;
    ld_valid = '0;
    ld_tag = '0;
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
    $display("bench: test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    @(posedge clk);
    request_reset(3);
    wait_cycles(10);

    case (test_name)
      "intra_group": test_intra_group();
      "chains": test_chains();
      "full_tiles": test_full_tiles();
      "long_producers": test_long_producers();
      "flush": test_flush();
      "reset": test_reset();
      "config": test_config();
      "oldest_first": test_oldest_first();
      "steering": test_steering();
      "random": test_random();
      "workload": test_workload();
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase

    // Check that everything accepted has drained
    drain();
    finished = 1;
    $display("bench: %0d cycles, %0d micro-ops accepted, %0d issued, %0d flushed, %0d removed by reset", cycle,
             sb.accepted_count, sb.issued_count, sb.flushed_count, sb.killed_count);
    $display("bench: %0d flushes (%0d ignored in reset), %0d groups withdrawn, %0d offer cycles stalled of %0d",
             flush_count, flush_ignored_count, rn.withdrawn_groups, stall_cycles, offer_cycles);
    $display("bench: %0d issue cycles checked against their uncontended value", sb.exact_checked);
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors == 0) $display("BENCH PASS");
    else begin
      $display("bench: %0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
