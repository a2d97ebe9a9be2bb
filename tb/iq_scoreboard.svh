// Issue scoreboard

class iq_scoreboard;
  uop_t uops[int];
  int order[$];
  int next_uid;
  int cycle;
  int errors;
  int error_limit;
  int live_count;
  int accepted_count;
  int issued_count;
  int flushed_count;
  int killed_count;
  int next_committed_age;
  int issued_now[$];
  int last_flushed[$];
  int issue_count_now;
  int exact_checked;
  int inject;

  // configuration in force at the issue ports
  int throttle;
  int enables;
  int threshold;
  int pending_cycle[$];
  int pending_register[$];
  int pending_value[$];

  // tile micro-ops known from the steering rule
  int steer_queue[$];
  int tile_held;
  int tile_held_most;
  int issue_history[16];

  // disp_ready expectations
  bit checking;
  int check_from;
  int low_until;
  string low_reason;
  int high_at;
  int reset_start;
  int reset_end;

  function new();
    next_uid = 1;
    cycle = 0;
    errors = 0;
    error_limit = 40;
    live_count = 0;
    accepted_count = 0;
    issued_count = 0;
    flushed_count = 0;
    killed_count = 0;
    exact_checked = 0;
    inject = 0;
    next_committed_age = 0;
    throttle = 6;
    enables = 63;
    threshold = 8;
    tile_held = 0;
    tile_held_most = 0;
    foreach (issue_history[i]) issue_history[i] = 0;
    checking = 0;
    check_from = 0;
    low_until = -1;
    low_reason = "";
    high_at = -1;
    reset_start = -100;
    reset_end = -100;
  endfunction

  function void error(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == error_limit) $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endfunction

  function string describe(int uid);
    uop_t u;
    if (!uops.exists(uid)) return $sformatf("uid %0d (unknown)", uid);
    u = uops[uid];
    return $sformatf("uid %0d %s age %0d grp %0d slot %0d A=%0d", uid, class_name(u.cls), u.age, u.group, u.slot,
                     u.accepted);
  endfunction

  // Create the record of a new micro-op
  function int create(int cls, int age, source_t source1, bit long1, source_t source2, bit long2, bit dst_valid,
                      int dst_tag);
    uop_t u;
    u.uid = next_uid;
    next_uid++;
    u.group = -1;
    u.slot = -1;
    u.cls = cls;
    u.age = age;
    u.src1_valid = source1.valid;
    u.src1_tag = source1.tag;
    u.src1_uid = source1.valid ? source1.uid : -1;
    u.src1_long = long1;
    u.src2_valid = source2.valid;
    u.src2_tag = source2.tag;
    u.src2_uid = source2.valid ? source2.uid : -1;
    u.src2_long = long2;
    u.dst_valid = dst_valid;
    u.dst_tag = dst_tag;
    u.payload = payload_of(u.uid);
    u.accepted = -1;
    u.issued = -1;
    u.port = -1;
    u.wake = -1;
    u.flushed = -1;
    u.killed = -1;
    u.withdrawn = 0;
    u.released = 0;
    u.queue = QUEUE_UNKNOWN;
    u.exact = 0;
    u.extra = 0;
    u.hold_return = 0;
    u.starved = 0;
    u.steer = STEER_UNKNOWN;
    u.tile_counted = 0;
    uops[u.uid] = u;
    return u.uid;
  endfunction

  function bit needs_return(int uid);
    return (uops[uid].cls == MULDIV || uops[uid].cls == MEM) && uops[uid].dst_valid;
  endfunction

  // Record a group that transferred at the end of cycle c
  function void accept_group(iq_group group, int c);
    int new_value[4];
    int last_age;
    for (int r = 0; r < 4; r++) new_value[r] = -1;
    last_age = -1;
    group.accepted = c;
    for (int s = 0; s < 4; s++) begin
      if (!group.valid[s]) continue;
      if (group.cfg[s]) begin
        int register_index;
        int value;
        register_index = int'(group.payload[s][1:0]);
        value = int'(group.payload[s][15:8]);
        if (config_legal(register_index, value)) new_value[register_index] = value;
        continue;
      end
      uops[group.uid[s]].accepted = c;
      order.push_back(group.uid[s]);
      steer_queue.push_back(group.uid[s]);
      live_count++;
      accepted_count++;
      last_age = uops[group.uid[s]].age;
    end
    if (last_age >= 0) next_committed_age = age_add(last_age, 1);
    if (new_value[CFG_THROTTLE] >= 0) begin
      pending_cycle.push_back(c + 3);
      pending_register.push_back(CFG_THROTTLE);
      pending_value.push_back(new_value[CFG_THROTTLE]);
    end
    if (new_value[CFG_ENABLES] >= 0) begin
      pending_cycle.push_back(c + 3);
      pending_register.push_back(CFG_ENABLES);
      pending_value.push_back(new_value[CFG_ENABLES]);
    end
    if (new_value[CFG_THRESHOLD] >= 0) threshold = new_value[CFG_THRESHOLD];
  endfunction

  // Apply configuration changes that take effect in cycle c
  function void apply_config(int c);
    while (pending_cycle.size() > 0 && pending_cycle[0] <= c) begin
      if (pending_register[0] == CFG_THROTTLE) throttle = pending_value[0];
      else enables = pending_value[0];
      void'(pending_cycle.pop_front());
      void'(pending_register.pop_front());
      void'(pending_value.pop_front());
    end
  endfunction

  // Check disp_ready against the flush and reset windows
  function void check_ready(int c, logic ready);
    if (!checking || c < check_from) return;
    if ($isunknown(ready)) begin
      error("disp_ready is unknown");
      return;
    end
    if (c <= low_until && ready) error($sformatf("disp_ready is high, must stay low through cycle %0d (%s)", low_until,
                                                 low_reason));
    if (c == high_at && !ready) error($sformatf("disp_ready is low, must rise in cycle %0d after the reset", high_at));
  endfunction

  // Tell whether a source counts as ready for the steering of its group
  function bit steering_ready(int uid, int producer);
    uop_t p;
    int bus_cycle;
    int read_cycle;
    if (producer < 0) return 1;
    p = uops[producer];
    if (p.group == uops[uid].group && p.slot < uops[uid].slot) return 0;
    if (p.wake < 0) return 0;

    // Return tags reach the wakeup buses one cycle after the pins
    bus_cycle = p.wake + ((p.cls == MULDIV || p.cls == MEM) ? 1 : 0);
    read_cycle = uops[uid].accepted + 2 - (inject == 8);
    return bus_cycle <= read_cycle;
  endfunction

  // Tell whether the steering rule sends a micro-op to a tile whatever the fast queue holds
  function int steering_of(int uid);
    uop_t u;
    u = uops[uid];
    if (u.src1_valid && u.src1_long && !steering_ready(uid, u.src1_uid)) return STEER_TILE;
    if (u.src2_valid && u.src2_long && !steering_ready(uid, u.src2_uid)) return STEER_TILE;
    return STEER_OPEN;
  endfunction

  // Classify the micro-ops steered in cycle c and check the tile capacity
  function void steer_step(int c);
    while (steer_queue.size() > 0 && uops[steer_queue[0]].accepted <= c - 2) begin
      int uid;
      uid = steer_queue.pop_front();
      if (uops[uid].flushed >= 0 || uops[uid].killed >= 0) continue;
      uops[uid].steer = steering_of(uid);
      if (uops[uid].steer == STEER_TILE && uops[uid].issued < 0) begin
        uops[uid].tile_counted = 1;
        tile_held++;
      end
    end
    if (tile_held > tile_held_most) tile_held_most = tile_held;
    if (tile_held > TILE_TOTAL)
      error($sformatf("%0d micro-ops that the steering rule sends to the tiles are held, the tiles have %0d entries",
                      tile_held, TILE_TOTAL));
  endfunction

  // Drop a micro-op from the tile count when it leaves the block
  function void tile_leave(int uid);
    if (!uops[uid].tile_counted) return;
    uops[uid].tile_counted = 0;
    tile_held--;
  endfunction

  // Sum the issues of the last n cycles up to c
  function int recent_issues(int c, int n);
    int sum;
    sum = 0;
    for (int i = 0; i < n && i < 16; i++) sum += issue_history[(c - i) & 15];
    return sum;
  endfunction

  // Check that a group waits on the tile credits only while the tiles are nearly full
  function void check_credit_stall(int c, int floor, string rule);
    int held;
    held = live_count + recent_issues(c, 10);
    if (inject == 6) held = held / 2;
    if (held < floor)
      error($sformatf("disp_ready is low with at most %0d micro-ops in the block, %s needs %0d", held, rule, floor));
  endfunction

  // Compute the uncontended issue cycle of a directed micro-op
  function int expected_issue(int uid);
    uop_t u;
    int expected;
    bit fast;
    u = uops[uid];
    if (u.queue == QUEUE_UNKNOWN) return -1;
    fast = u.queue == QUEUE_FAST;
    expected = u.accepted + (fast ? 4 : 7);
    for (int i = 0; i < 2; i++) begin
      int producer;
      int latency;
      uop_t p;
      if (i == 0 && !u.src1_valid) continue;
      if (i == 1 && !u.src2_valid) continue;
      producer = i == 0 ? u.src1_uid : u.src2_uid;
      if (producer < 0) continue;
      p = uops[producer];
      if (p.wake < 0) return -1;
      if (p.cls == ALU || p.cls == BRANCH) begin
        if (fast && p.queue == QUEUE_UNKNOWN) return -1;
        latency = fast ? (p.queue == QUEUE_FAST ? 1 : 2) : 5;
      end else begin
        latency = fast ? 3 : 6;
      end
      if (p.wake + latency > expected) expected = p.wake + latency;
    end
    return expected + u.extra;
  endfunction

  // Check one source of an issuing micro-op
  function void check_source(int c, int uid, int which, int producer);
    int woke;
    if (producer < 0) return;
    woke = uops[producer].wake;
    if (woke < 0) error($sformatf("%s issued on port %0d before source %0d (tag %0d) woke: producer %s has not woken",
                                  describe(uid), uops[uid].port, which,
                                  which == 1 ? uops[uid].src1_tag : uops[uid].src2_tag, describe(producer)));
    else if (c < woke + 1) error($sformatf("%s issued in the wakeup cycle %0d of source %0d (producer %s)",
                                           describe(uid), woke, which, describe(producer)));
  endfunction

  // Check the six issue ports in cycle c
  function void check_issue(int c, logic [5:0] valid, logic [47:0] src1, logic [47:0] src2, logic [5:0] dst_valid,
                            logic [47:0] dst, logic [11:0] cls, logic [53:0] age, logic [383:0] payload);
    int port_uid[6];
    int port_class[6];
    int expected_class[6];
    int count[4];
    int issued;
    issued_now.delete();
    issue_count_now = 0;
    issue_history[c & 15] = 0;

    // Skip R + 1 of the first reset, whose issue registers may still hold power-up values
    if (!checking || c <= check_from) return;
    if ($isunknown(valid)) begin
      error($sformatf("iss_valid is unknown (%b)", valid));
      return;
    end
    for (int k = 0; k < 4; k++) count[k] = 0;
    issued = 0;
    for (int p = 0; p < 6; p++) begin
      bit [63:0] word;
      int uid;
      port_uid[p] = -1;
      port_class[p] = -1;
      expected_class[p] = -1;
      if (!valid[p]) continue;
      issued++;
      word = payload[64*p+:64];

      // Corrupt the observation on request, to show that the checks fire
      if (inject == 1 && c >= 400) begin
        word[40] = ~word[40];
        inject = 0;
      end
      if (inject == 2 && c >= 400) begin
        inject = 0;
        continue;
      end
      uid = int'(word[31:0]);
      port_class[p] = int'(cls[2*p+:2]);
      if (port_class[p] < 4) count[port_class[p]]++;
      if (word != payload_of(uid) || !uops.exists(uid)) begin
        error($sformatf("port %0d issues an unknown payload %h", p, word));
        continue;
      end
      if (uops[uid].accepted < 0) begin
        error($sformatf("port %0d issues %s, which was never accepted", p, describe(uid)));
        continue;
      end
      port_uid[p] = uid;

      // fields
      if (int'(cls[2*p+:2]) != uops[uid].cls)
        error($sformatf("port %0d %s: class %0d on the port", p, describe(uid), cls[2*p+:2]));
      if (int'(age[9*p+:9]) != uops[uid].age)
        error($sformatf("port %0d %s: age %0d on the port", p, describe(uid), age[9*p+:9]));
      if (dst_valid[p] != uops[uid].dst_valid)
        error($sformatf("port %0d %s: dst_valid %0d on the port", p, describe(uid), dst_valid[p]));
      if (uops[uid].dst_valid && int'(dst[8*p+:8]) != uops[uid].dst_tag)
        error($sformatf("port %0d %s: dst tag %0d on the port, %0d dispatched", p, describe(uid), dst[8*p+:8],
                        uops[uid].dst_tag));
      if (uops[uid].src1_valid && int'(src1[8*p+:8]) != uops[uid].src1_tag)
        error($sformatf("port %0d %s: src1 tag %0d on the port, %0d dispatched", p, describe(uid), src1[8*p+:8],
                        uops[uid].src1_tag));
      if (uops[uid].src2_valid && int'(src2[8*p+:8]) != uops[uid].src2_tag)
        error($sformatf("port %0d %s: src2 tag %0d on the port, %0d dispatched", p, describe(uid), src2[8*p+:8],
                        uops[uid].src2_tag));

      // lifetime
      if (uops[uid].issued >= 0) begin
        error($sformatf("%s issues again on port %0d (first in cycle %0d on port %0d)", describe(uid), p,
                        uops[uid].issued, uops[uid].port));
        continue;
      end
      if (c <= uops[uid].accepted) error($sformatf("%s issues in or before its acceptance cycle", describe(uid)));
      if (uops[uid].flushed >= 0 && c >= uops[uid].flushed + 2)
        error($sformatf("%s issues on port %0d after its flush in cycle %0d", describe(uid), p, uops[uid].flushed));
      if (uops[uid].killed >= 0 && c >= uops[uid].killed + 2)
        error($sformatf("%s issues on port %0d after the reset in cycle %0d", describe(uid), p, uops[uid].killed));
      uops[uid].issued = c;
      uops[uid].port = p;
      tile_leave(uid);

      // sources
      if (uops[uid].src1_valid) check_source(c, uid, 1, uops[uid].src1_uid);
      if (uops[uid].src2_valid) check_source(c, uid, 2, uops[uid].src2_uid);

      // latency of directed micro-ops
      if (uops[uid].exact && uops[uid].flushed < 0 && uops[uid].killed < 0) begin
        int expected;
        expected = expected_issue(uid);
        if (expected >= 0) exact_checked++;
        if (expected >= 0 && expected != c)
          error($sformatf("%s (%s queue) issues in cycle %0d on port %0d, uncontended cycle is %0d", describe(uid),
                          uops[uid].queue == QUEUE_FAST ? "fast" : "tile", c, p, expected));
      end

      issued_now.push_back(uid);
      issued_count++;
      if (uops[uid].flushed < 0 && uops[uid].killed < 0) live_count--;
    end
    issue_count_now = issued;
    issue_history[c & 15] = issued;

    // Record wakeups after every port is checked, so that a same-cycle consumer fails
    foreach (issued_now[i]) begin
      int uid;
      uid = issued_now[i];
      if ((uops[uid].cls == ALU || uops[uid].cls == BRANCH) && uops[uid].dst_valid) uops[uid].wake = c + (inject == 3);
    end

    if (issued == 0) return;

    // throttle
    if (inject == 4 && c >= 400) throttle = 1;
    if (issued > throttle) error($sformatf("%0d micro-ops issue with the throttle at %0d", issued, throttle));

    // Assign ports by class as the select must
    begin
      int placed;
      placed = 0;
      for (int p = 0; p < 2; p++)
        if (((enables >> p) & 1) && placed < count[BRANCH]) begin
          expected_class[p] = BRANCH;
          placed++;
        end
      if (placed < count[BRANCH]) error($sformatf("%0d BRANCH micro-ops issue with enables %b", count[BRANCH],
                                                  6'(enables)));
      if (count[MULDIV] > 1) error($sformatf("%0d MULDIV micro-ops issue", count[MULDIV]));
      if (count[MULDIV] > 0) expected_class[2] = MULDIV;
      placed = 0;
      for (int p = 4; p < 6; p++)
        if (((enables >> p) & 1) && placed < count[MEM]) begin
          expected_class[p] = MEM;
          placed++;
        end
      if (placed < count[MEM]) error($sformatf("%0d MEM micro-ops issue with enables %b", count[MEM], 6'(enables)));
      placed = 0;
      for (int p = 0; p < 6; p++)
        if (((enables >> p) & 1) && expected_class[p] < 0 && placed < count[ALU]) begin
          expected_class[p] = ALU;
          placed++;
        end
      for (int p = 0; p < 6; p++)
        if (port_class[p] != expected_class[p]) begin
          string got;
          string want;
          got = port_class[p] < 0 ? "idle" : class_name(port_class[p]);
          want = expected_class[p] < 0 ? "idle" : class_name(expected_class[p]);
          error($sformatf("port %0d is %s, the port rules give %s (enables %b, issue classes %0d/%0d/%0d/%0d)", p,
                          got, want, 6'(enables), count[ALU], count[BRANCH], count[MULDIV], count[MEM]));
        end
    end

    // Check priority order within each class where queues are known
    for (int p = 0; p < 6; p++) begin
      if (port_uid[p] < 0 || uops[port_uid[p]].queue == QUEUE_UNKNOWN) continue;
      for (int q = p + 1; q < 6; q++) begin
        int a;
        int b;
        if (port_uid[q] < 0 || uops[port_uid[q]].queue == QUEUE_UNKNOWN) continue;
        a = port_uid[p];
        b = port_uid[q];
        if (uops[a].cls != uops[b].cls) continue;
        if (uops[a].queue > uops[b].queue ||
            (uops[a].queue == uops[b].queue && age_older(uops[b].age, uops[a].age)))
          error($sformatf("priority order: port %0d has %s, port %0d has %s", p, describe(a), q, describe(b)));
      end
    end
  endfunction

  // Record a return tag on the pins in cycle c
  function void on_return(int uid, int c);
    if (uops[uid].wake < 0) uops[uid].wake = c;
  endfunction

  // Remove micro-ops at or younger than the flush age
  function void flush(int c, int flush_age);
    int keep[$];
    last_flushed.delete();
    foreach (order[i]) begin
      int uid;
      uid = order[i];
      if (uops[uid].flushed < 0 && uops[uid].killed < 0 && age_flushed(uops[uid].age, flush_age)) begin
        uops[uid].flushed = c;
        flushed_count++;
        tile_leave(uid);
        if (uops[uid].issued < 0) live_count--;
        last_flushed.push_back(uid);
      end else begin
        keep.push_back(uid);
      end
    end
    order = keep;
    if (!age_older(next_committed_age, flush_age)) next_committed_age = flush_age;
    if (c + 3 > low_until) begin
      low_until = c + 3;
      low_reason = $sformatf("flush in cycle %0d", c);
    end
  endfunction

  // Kill every accepted micro-op at a reset in cycle c of k + 1 cycles
  function void reset(int c, int k);
    foreach (order[i]) begin
      int uid;
      uid = order[i];
      if (uops[uid].flushed < 0 && uops[uid].killed < 0) begin
        uops[uid].killed = c;
        killed_count++;
        tile_leave(uid);
        if (uops[uid].issued < 0) live_count--;
      end
    end
    order.delete();

    // Keep the writes due by R + 1, whose issues were selected before the reset
    begin
      int keep_cycle[$];
      int keep_register[$];
      int keep_value[$];
      foreach (pending_cycle[i])
        if (pending_cycle[i] <= c + 1 || inject == 7) begin
          keep_cycle.push_back(pending_cycle[i]);
          keep_register.push_back(pending_register[i]);
          keep_value.push_back(pending_value[i]);
        end
      pending_cycle = keep_cycle;
      pending_register = keep_register;
      pending_value = keep_value;
    end

    // Return to the reset values from R + 2, or keep the old ones on request to show that the checks fire
    if (inject != 7) begin
      pending_cycle.push_back(c + 2);
      pending_register.push_back(CFG_THROTTLE);
      pending_value.push_back(6);
      pending_cycle.push_back(c + 2);
      pending_register.push_back(CFG_ENABLES);
      pending_value.push_back(63);
      threshold = 8;
    end
    if (!checking) begin
      checking = 1;
      check_from = c + 1;
    end
    low_until = c + k + 4;
    low_reason = $sformatf("reset in cycles %0d to %0d", c, c + k);
    high_at = c + k + 5;
    reset_start = c;
    reset_end = c + k + 4;
  endfunction

  // Tell whether cycle c lies where flush and return tags are ignored
  function bit in_reset_window(int c);
    return c >= reset_start && c <= reset_end;
  endfunction

  // Retire finished micro-ops in program order
  function void retire();
    while (order.size() > 0) begin
      int uid;
      uid = order[0];
      if (uops[uid].flushed >= 0 || uops[uid].killed >= 0 ||
          (uops[uid].issued >= 0 && !(needs_return(uid) && uops[uid].wake < 0)))
        void'(order.pop_front());
      else break;
    end
  endfunction

  function int oldest_age();
    if (order.size() > 0) return uops[order[0]].age;
    return next_committed_age;
  endfunction

  // Report micro-ops left waiting long after their sources woke
  function void check_starvation(int c, int limit);
    foreach (order[i]) begin
      int uid;
      int ready_cycle;
      uid = order[i];
      if (uops[uid].issued >= 0 || uops[uid].flushed >= 0 || uops[uid].killed >= 0 || uops[uid].starved) continue;
      ready_cycle = uops[uid].accepted;
      if (uops[uid].src1_valid && uops[uid].src1_uid >= 0) begin
        if (uops[uops[uid].src1_uid].wake < 0) continue;
        if (uops[uops[uid].src1_uid].wake > ready_cycle) ready_cycle = uops[uops[uid].src1_uid].wake;
      end
      if (uops[uid].src2_valid && uops[uid].src2_uid >= 0) begin
        if (uops[uops[uid].src2_uid].wake < 0) continue;
        if (uops[uops[uid].src2_uid].wake > ready_cycle) ready_cycle = uops[uops[uid].src2_uid].wake;
      end
      if (c - ready_cycle > limit) begin
        uops[uid].starved = 1;
        error($sformatf("%s has not issued %0d cycles after its sources woke in cycle %0d", describe(uid), c - ready_cycle,
                        ready_cycle));
      end
    end
  endfunction

  // List micro-ops that never issued
  function void report_stuck(int limit);
    int shown;
    shown = 0;
    foreach (order[i]) begin
      int uid;
      uid = order[i];
      if (uops[uid].issued >= 0 || uops[uid].flushed >= 0 || uops[uid].killed >= 0) continue;
      if (shown < limit)
        $display("ERROR cycle %0d: %s never issued (src1 %0d tag %0d producer %0d woke %0d, src2 %0d tag %0d producer %0d woke %0d, queue %0d)",
                 cycle, describe(uid), uops[uid].src1_valid, uops[uid].src1_tag, uops[uid].src1_uid,
                 uops[uid].src1_uid >= 0 ? uops[uops[uid].src1_uid].wake : -1, uops[uid].src2_valid,
                 uops[uid].src2_tag, uops[uid].src2_uid, uops[uid].src2_uid >= 0 ? uops[uops[uid].src2_uid].wake : -1,
                 uops[uid].queue);
      shown++;
    end
    if (shown > 0) begin
      errors++;
      $display("ERROR cycle %0d: %0d accepted micro-ops never issued", cycle, shown);
    end
  endfunction
endclass
