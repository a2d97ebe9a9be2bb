// Rename model

class iq_rename;
  iq_scoreboard sb;
  iq_random rng;

  // register tags
  int tag_state[TAGS];
  int tag_uid[TAGS];
  int tag_refs[TAGS];
  bit reserved[TAGS];
  int free_tags[$];
  int pool[$];
  int pool_limit;
  int recent[$];
  int recent_limit;

  // groups
  int next_age;
  iq_group queue[$];
  int group_count;
  bit withdraw_pending;
  bit wait_low;
  int withdrawn_groups;
  bit log_accepted;
  iq_group accepted_log[$];

  // generator
  int mode;
  int group_percent;
  int full_percent;
  int cfg_percent;
  int illegal_percent;
  int weight[4];
  int intra_percent;
  int recent_percent;
  int mispredict_percent;
  int junk_alias_percent;
  bit exact_chains;
  int chain_uid[4];
  int half_anchor[2];
  int slow_index;
  int workload_loads[$];
  int workload_latency;
  int filler_sources[$];

  localparam int MODE_OFF = 0;
  localparam int MODE_MIXED = 1;
  localparam int MODE_CHAINS = 2;
  localparam int MODE_SLOW = 3;
  localparam int MODE_STREAM = 4;
  localparam int MODE_FILLER = 5;

  function new(iq_scoreboard scoreboard, iq_random random);
    sb = scoreboard;
    rng = random;
    pool_limit = 24;
    recent_limit = 24;
    next_age = 0;
    group_count = 0;
    withdraw_pending = 0;
    wait_low = 0;
    withdrawn_groups = 0;
    log_accepted = 0;
    mode = MODE_OFF;
    group_percent = 70;
    full_percent = 60;
    cfg_percent = 0;
    illegal_percent = 30;
    weight[ALU] = 55;
    weight[BRANCH] = 12;
    weight[MULDIV] = 8;
    weight[MEM] = 25;
    intra_percent = 15;
    recent_percent = 60;
    mispredict_percent = 10;
    junk_alias_percent = 60;
    exact_chains = 1;
    half_anchor[0] = -1;
    half_anchor[1] = -1;
    slow_index = 0;
    workload_latency = 30;
    for (int j = 0; j < 4; j++) chain_uid[j] = -1;
    reset_tags();
  endfunction

  // Set every register ready, as after a reset
  function void reset_tags();
    free_tags.delete();
    pool.delete();
    recent.delete();
    for (int t = 0; t < TAGS; t++) begin
      reserved[t] = 0;
      tag_uid[t] = -1;
      tag_refs[t] = 0;
      if (t < 32) begin
        tag_state[t] = TAG_READY;
        pool.push_back(t);
      end else begin
        tag_state[t] = TAG_FREE;
        free_tags.push_back(t);
      end
    end
  endfunction

  // sources
  function source_t source_none();
    source_t s;
    s.valid = 0;
    s.tag = 0;
    s.uid = -1;
    return s;
  endfunction

  function source_t source_pool();
    source_t s;
    s.valid = 1;
    s.tag = pool[rng.range(0, pool.size() - 1)];
    s.uid = tag_uid[s.tag];
    return s;
  endfunction

  function source_t source_of(int uid);
    source_t s;
    s.valid = 1;
    s.tag = sb.uops[uid].dst_tag;
    s.uid = uid;
    return s;
  endfunction

  // Take a destination tag from the free list
  function int allocate_tag(int wanted);
    int index;
    if (wanted >= 0) begin
      foreach (free_tags[i])
        if (free_tags[i] == wanted) begin
          free_tags.delete(i);
          reserved[wanted] = 0;
          return wanted;
        end
      sb.error($sformatf("testbench: tag %0d is not free", wanted));
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      int tag;
      index = rng.range(0, free_tags.size() - 1);
      tag = free_tags[index];
      if (tag_refs[tag] == 0 && !reserved[tag]) begin
        free_tags.delete(index);
        return tag;
      end
    end
    foreach (free_tags[i])
      if (tag_refs[free_tags[i]] == 0 && !reserved[free_tags[i]]) begin
        int tag;
        tag = free_tags[i];
        free_tags.delete(i);
        return tag;
      end
    sb.error("testbench: no free tag");
    return 0;
  endfunction

  function bit tag_is_free(int tag);
    return tag_state[tag] == TAG_FREE && tag_refs[tag] == 0 && !reserved[tag];
  endfunction

  // Tell whether n more micro-ops fit the age span and the free list
  function bit can_build(int n);
    if (age_distance(sb.oldest_age(), age_add(next_age, n)) > AGE_SPAN) return 0;
    return free_tags.size() >= n + 4;
  endfunction

  function iq_group begin_group();
    iq_group g;
    g = new(group_count);
    group_count++;
    return g;
  endfunction

  // Add a micro-op to slot s of a group
  function int add_uop(iq_group g, int s, int cls, source_t source1, bit long1, source_t source2, bit long2,
                       bit dst_valid, int queue_prediction = QUEUE_UNKNOWN, bit exact = 0, int extra = 0,
                       int wanted_tag = -1);
    int uid;
    int tag;
    if (!source1.valid) source1.tag = rng.range(0, 255);
    if (!source2.valid) source2.tag = rng.range(0, 255);
    tag = dst_valid ? allocate_tag(wanted_tag) : rng.range(0, 255);
    uid = sb.create(cls, next_age, source1, long1, source2, long2, dst_valid, tag);
    next_age = age_add(next_age, 1);
    sb.uops[uid].group = g.id;
    sb.uops[uid].slot = s;
    sb.uops[uid].queue = queue_prediction;
    sb.uops[uid].exact = exact;
    sb.uops[uid].extra = extra;
    if (dst_valid) begin
      tag_state[tag] = TAG_PENDING;
      tag_uid[tag] = uid;
    end
    if (source1.valid) tag_refs[source1.tag]++;
    if (source2.valid) tag_refs[source2.tag]++;
    g.valid[s] = 1;
    g.cfg[s] = 0;
    g.uid[s] = uid;
    g.payload[s] = sb.uops[uid].payload;
    return uid;
  endfunction

  // Add a configuration packet to slot s of a group
  function void add_cfg(iq_group g, int s, int register_index, int value);
    bit [63:0] word;
    word = {rng.next(), rng.next()};
    word[15:0] = 16'(value << 8 | register_index);
    word[7:2] = 6'b0;
    g.valid[s] = 1;
    g.cfg[s] = 1;
    g.uid[s] = -1;
    g.payload[s] = word;
    next_age = age_add(next_age, 1);
  endfunction

  // Fill the unused fields with junk and queue the group
  function void push(iq_group g, int not_before = 0);
    g.not_before = not_before;
    g.junk_src1_valid = 4'(rng.next());
    g.junk_src2_valid = 4'(rng.next());
    g.junk_src1_tag = rng.next();
    g.junk_src2_tag = rng.next();
    g.junk_long1 = 4'(rng.next());
    g.junk_long2 = 4'(rng.next());
    g.junk_dst_valid = 4'(rng.next());
    g.junk_dst_tag = rng.next();
    g.junk_class = 8'(rng.next());
    g.junk_age = {4'(rng.next()), rng.next()};

    // Point junk destinations at younger sources to catch unqualified compares
    for (int s = 0; s < 4; s++) begin
      if (g.valid[s] && !g.cfg[s]) continue;
      for (int y = s + 1; y < 4; y++)
        if (g.valid[y] && !g.cfg[y] && sb.uops[g.uid[y]].src1_valid &&
            rng.chance(junk_alias_percent)) begin
          g.junk_dst_valid[s] = 1'b1;
          g.junk_dst_tag[8*s+:8] = 8'(sb.uops[g.uid[y]].src1_tag);
        end
    end
    queue.push_back(g);
  endfunction

  // Return the group to drive in cycle c
  function iq_group offer(int c, logic ready);
    if (withdraw_pending) begin
      withdraw_pending = 0;
      if (queue.size() > 0) withdrawn_groups++;
      discard();
      wait_low = 1;
    end
    if (wait_low) begin
      if (ready === 1'b0) wait_low = 0;
      return null;
    end
    if (queue.size() == 0) generate_group(c);
    if (queue.size() > 0 && queue[0].not_before <= c) return queue[0];
    return null;
  endfunction

  function void on_accept(int c);
    iq_group g;
    g = queue.pop_front();
    sb.accept_group(g, c);
    if (log_accepted) accepted_log.push_back(g);
    for (int s = 0; s < 4; s++)
      if (g.valid[s] && !g.cfg[s] && sb.uops[g.uid[s]].dst_valid) begin
        recent.push_back(g.uid[s]);
        if (recent.size() > recent_limit) void'(recent.pop_front());
      end
  endfunction

  // Drop the references of a micro-op's sources
  function void release_sources(int uid);
    if (sb.uops[uid].released) return;
    sb.uops[uid].released = 1;
    if (sb.uops[uid].src1_valid) tag_refs[sb.uops[uid].src1_tag]--;
    if (sb.uops[uid].src2_valid) tag_refs[sb.uops[uid].src2_tag]--;
  endfunction

  // Free the destination tag of a micro-op
  function void free_destination(int uid);
    int tag;
    if (!sb.uops[uid].dst_valid) return;
    tag = sb.uops[uid].dst_tag;
    if (tag_uid[tag] != uid || tag_state[tag] == TAG_FREE) return;
    if (tag_state[tag] == TAG_READY)
      foreach (pool[i])
        if (pool[i] == tag) begin
          pool.delete(i);
          break;
        end
    tag_state[tag] = TAG_FREE;
    tag_uid[tag] = -1;
    free_tags.push_back(tag);
  endfunction

  // Withdraw every group not yet accepted
  function void discard();
    foreach (queue[q])
      for (int s = 0; s < 4; s++)
        if (queue[q].valid[s] && !queue[q].cfg[s]) begin
          int uid;
          uid = queue[q].uid[s];
          sb.uops[uid].withdrawn = 1;
          release_sources(uid);
          free_destination(uid);
        end
    queue.delete();
  endfunction

  function void on_issue(int uid);
    release_sources(uid);
    if ((sb.uops[uid].cls == ALU || sb.uops[uid].cls == BRANCH) && sb.uops[uid].flushed < 0 &&
        sb.uops[uid].killed < 0)
      on_wake(uid);
  endfunction

  function void on_wake(int uid);
    int tag;
    if (!sb.uops[uid].dst_valid) return;
    tag = sb.uops[uid].dst_tag;
    if (tag_uid[tag] == uid && tag_state[tag] == TAG_PENDING) begin
      tag_state[tag] = TAG_READY;
      pool.push_back(tag);
    end
  endfunction

  // Apply a flush in cycle c
  function void on_flush(int c, int flush_age);
    foreach (sb.last_flushed[i]) begin
      release_sources(sb.last_flushed[i]);
      free_destination(sb.last_flushed[i]);
    end
    if (!age_older(next_age, flush_age)) next_age = flush_age;
    withdraw_pending = 1;
    for (int j = 0; j < 4; j++) chain_uid[j] = -1;
  endfunction

  function void on_reset();
    discard();
    reset_tags();
    withdraw_pending = 0;
    wait_low = 0;
    half_anchor[0] = -1;
    half_anchor[1] = -1;
    workload_loads.delete();
    for (int j = 0; j < 4; j++) chain_uid[j] = -1;
  endfunction

  // Free the oldest ready registers that no waiting micro-op reads
  function void trim_pool();
    int i;
    i = 0;
    while (pool.size() > pool_limit && i < pool.size()) begin
      int tag;
      tag = pool[i];
      if (tag_refs[tag] == 0) begin
        pool.delete(i);
        tag_state[tag] = TAG_FREE;
        tag_uid[tag] = -1;
        free_tags.push_back(tag);
      end else begin
        i++;
      end
    end
  endfunction

  // Tell whether a producer still owns its tag
  function bit producer_live(int uid);
    if (uid < 0 || !sb.uops.exists(uid) || !sb.uops[uid].dst_valid) return 0;
    if (sb.uops[uid].flushed >= 0 || sb.uops[uid].killed >= 0 || sb.uops[uid].withdrawn) return 0;
    return tag_uid[sb.uops[uid].dst_tag] == uid && tag_state[sb.uops[uid].dst_tag] != TAG_FREE;
  endfunction

  // Predict a source's long-latency bit as a core would
  function bit predict_long(source_t s);
    int producer_class;
    if (s.uid < 0 || tag_state[s.tag] != TAG_PENDING) return rng.chance(5);
    producer_class = sb.uops[s.uid].cls;
    if (producer_class == MEM || producer_class == MULDIV) return !rng.chance(mispredict_percent);
    return rng.chance(mispredict_percent);
  endfunction

  // Pick a random source for slot s of a group
  function source_t random_source(iq_group g, int s);
    if (rng.chance(intra_percent)) begin
      int older[$];
      for (int y = 0; y < s; y++)
        if (g.valid[y] && !g.cfg[y] && sb.uops[g.uid[y]].dst_valid) older.push_back(g.uid[y]);
      if (older.size() > 0) return source_of(older[rng.range(0, older.size() - 1)]);
    end
    if (rng.chance(recent_percent) && recent.size() > 0) begin
      int uid;
      uid = recent[rng.range(0, recent.size() - 1)];
      if (producer_live(uid)) return source_of(uid);
    end
    return source_pool();
  endfunction

  function int random_class();
    int total;
    int draw;
    total = weight[0] + weight[1] + weight[2] + weight[3];
    draw = rng.range(0, total - 1);
    for (int k = 0; k < 4; k++) begin
      if (draw < weight[k]) return k;
      draw -= weight[k];
    end
    return ALU;
  endfunction

  // Add a random micro-op to slot s
  function void add_random_uop(iq_group g, int s);
    int cls;
    bit dst;
    source_t source1;
    source_t source2;
    bit long1;
    bit long2;
    cls = random_class();
    case (cls)
      ALU: dst = rng.chance(92);
      BRANCH: dst = rng.chance(30);
      MULDIV: dst = 1;
      default: dst = rng.chance(70);
    endcase
    source1 = rng.chance(85) ? random_source(g, s) : source_none();
    source2 = rng.chance(cls == MEM ? 35 : 60) ? random_source(g, s) : source_none();
    long1 = source1.valid ? predict_long(source1) : rng.chance(50);
    long2 = source2.valid ? predict_long(source2) : rng.chance(50);
    if (!source1.valid) source1.tag = rng.range(0, 255);
    if (!source2.valid) source2.tag = rng.range(0, 255);
    void'(add_uop(g, s, cls, source1, long1, source2, long2, dst));
  endfunction

  // Draw a configuration write, legal or not
  function void add_random_cfg(iq_group g, int s);
    int register_index;
    int value;
    register_index = rng.range(0, 3);
    if (rng.chance(illegal_percent)) begin
      case (register_index)
        CFG_THROTTLE: value = rng.chance(50) ? 0 : 7;
        CFG_ENABLES: value = rng.range(0, 63) & ~4;
        CFG_THRESHOLD: value = rng.range(9, 15);
        default: value = rng.range(0, 255);
      endcase
    end else begin
      case (register_index)
        CFG_THROTTLE: value = rng.range(2, 6);
        CFG_ENABLES: value = 4 | rng.range(1, 3) | (rng.range(1, 3) << 4) | (rng.range(0, 1) << 3);
        CFG_THRESHOLD: value = rng.range(0, 8);
        default: value = rng.range(0, 255);
      endcase
    end
    add_cfg(g, s, register_index, value);
  endfunction

  // Build the next group of the running generator
  function void generate_group(int c);
    iq_group g;
    case (mode)
      MODE_MIXED: begin
        int mask;
        if (!rng.chance(group_percent) || !can_build(4)) return;
        g = begin_group();
        mask = rng.chance(full_percent) ? 15 : rng.range(1, 15);
        for (int s = 0; s < 4; s++) begin
          if (!((mask >> s) & 1)) continue;
          if (rng.chance(cfg_percent)) add_random_cfg(g, s);
          else add_random_uop(g, s);
        end
        push(g);
      end
      MODE_CHAINS: begin
        if (!can_build(4)) return;
        if (rng.chance(100 - group_percent)) return;
        g = begin_group();
        for (int j = 0; j < 4; j++) begin
          source_t source1;
          source1 = producer_live(chain_uid[j]) ? source_of(chain_uid[j]) : source_pool();
          chain_uid[j] = add_uop(g, j, ALU, source1, 0, source_pool(), 0, 1, QUEUE_FAST, exact_chains);
        end
        push(g);
      end
      MODE_SLOW: begin
        if (!rng.chance(group_percent) || !can_build(4)) return;
        g = begin_group();
        for (int s = 0; s < 4; s++) begin
          int half;
          int cls;
          half = (slow_index % 8) < 3 ? 0 : 1;

          // Keep one held load for three tiles of a level fill and one for the other five
          if (!(producer_live(half_anchor[half]) && tag_state[sb.uops[half_anchor[half]].dst_tag] == TAG_PENDING)) begin
            half_anchor[half] = add_uop(g, s, MEM, source_pool(), 0, source_none(), 0, 1);
            sb.uops[half_anchor[half]].hold_return = 1;
            continue;
          end

          // Wait slow micro-op i on the load of its part, so that in a level fill one load holds five tiles
          cls = rng.chance(85) ? ALU : MEM;
          void'(add_uop(g, s, cls, source_of(half_anchor[half]), 1, source_pool(), rng.chance(50),
                        cls == ALU && rng.chance(50)));
          slow_index++;
        end
        push(g);
      end
      MODE_STREAM: begin
        int load;
        int consumed;
        source_t chain_source;
        if (!can_build(4)) return;
        g = begin_group();
        load = add_uop(g, 0, MEM, source_pool(), 0, source_none(), 0, 1, QUEUE_FAST, 1);
        chain_source = producer_live(chain_uid[0]) ? source_of(chain_uid[0]) : source_pool();
        chain_uid[0] = add_uop(g, 1, ALU, chain_source, 0, source_pool(), 0, 1, QUEUE_FAST, 1);
        consumed = workload_loads.size() >= 2 ? workload_loads[workload_loads.size() - 2] : -1;
        if (producer_live(consumed) && tag_state[sb.uops[consumed].dst_tag] == TAG_PENDING)
          void'(add_uop(g, 2, ALU, source_of(consumed), 1, source_pool(), 0, 1, QUEUE_SLOW, 1));
        else void'(add_uop(g, 2, ALU, source_pool(), 0, source_pool(), 0, 1, QUEUE_FAST, 1));
        chain_source = producer_live(chain_uid[1]) ? source_of(chain_uid[1]) : source_pool();
        chain_uid[1] = add_uop(g, 3, ALU, chain_source, 0, source_pool(), 0, 1, QUEUE_FAST, 1);
        workload_loads.push_back(load);
        if (workload_loads.size() > 4) void'(workload_loads.pop_front());
        push(g);
      end
      MODE_FILLER: begin
        int room;
        room = AGE_SPAN - age_distance(sb.oldest_age(), next_age);
        if (room <= 0 || filler_sources.size() == 0) return;
        g = begin_group();
        for (int s = 0; s < 4 && s < room; s++)
          void'(add_uop(g, s, ALU, source_of(filler_sources[rng.range(0, filler_sources.size() - 1)]), 0,
                        source_pool(), 0, 0));
        push(g);
      end
      default: ;
    endcase
  endfunction
endclass
