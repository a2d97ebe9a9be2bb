// Load and divide unit

class iq_load_unit;
  iq_scoreboard sb;
  iq_random rng;
  int uid[$];
  int due[$];
  bit hold[$];
  bit stale[$];
  bit duplicate[$];
  int forced_port[$];
  int stale_limit;
  int mem_min;
  int mem_max;
  int divide_min;
  int divide_max;
  int duplicate_percent;
  int port1_percent;
  bit return_valid[2];
  int return_tag[2];
  int return_uid[2];
  bit return_stale[2];

  function new(iq_scoreboard scoreboard, iq_random random);
    sb = scoreboard;
    rng = random;
    stale_limit = -1;
    mem_min = 2;
    mem_max = 12;
    divide_min = 4;
    divide_max = 20;
    duplicate_percent = 0;
    port1_percent = 30;
  endfunction

  // Take an issued load or divide
  function void on_issue(int id, int c);
    int latency;
    if (!sb.needs_return(id) || sb.uops[id].flushed >= 0 || sb.uops[id].killed >= 0) return;
    if (sb.uops[id].cls == MEM) latency = rng.range(mem_min, mem_max);
    else latency = rng.range(divide_min, divide_max);
    uid.push_back(id);
    due.push_back(c + latency);
    hold.push_back(sb.uops[id].hold_return);
    stale.push_back(0);
    duplicate.push_back(0);
    forced_port.push_back(-1);
  endfunction

  // Schedule a held return for a given cycle
  function bit schedule(int id, int cycle, bit both_ports = 0, int port = -1);
    foreach (uid[i])
      if (uid[i] == id && !stale[i]) begin
        hold[i] = 0;
        due[i] = cycle;
        duplicate[i] = both_ports;
        forced_port[i] = port;
        return 1;
      end
    return 0;
  endfunction

  function bit is_outstanding(int id);
    foreach (uid[i]) if (uid[i] == id && !stale[i]) return 1;
    return 0;
  endfunction

  function int outstanding();
    int n;
    n = 0;
    foreach (uid[i]) if (!stale[i]) n++;
    return n;
  endfunction

  function int held();
    int n;
    n = 0;
    foreach (uid[i]) if (!stale[i] && hold[i]) n++;
    return n;
  endfunction

  // Release every held return at random cycles from c on
  function void release_all(int c, int spread);
    foreach (uid[i])
      if (hold[i] && !stale[i]) begin
        hold[i] = 0;
        due[i] = c + rng.range(0, spread);
      end
  endfunction

  // Cancel returns across a reset, keeping those due while the block ignores them
  function void reset(int c, int k);
    int keep[$];
    stale_limit = c + k + 4;
    foreach (uid[i]) begin
      stale[i] = 1;
      if (!hold[i] && due[i] <= stale_limit) keep.push_back(i);
    end
    begin
      int new_uid[$];
      int new_due[$];
      bit new_hold[$];
      bit new_stale[$];
      bit new_duplicate[$];
      int new_port[$];
      foreach (keep[j]) begin
        new_uid.push_back(uid[keep[j]]);
        new_due.push_back(due[keep[j]]);
        new_hold.push_back(0);
        new_stale.push_back(1);
        new_duplicate.push_back(0);
        new_port.push_back(-1);
      end
      uid = new_uid;
      due = new_due;
      hold = new_hold;
      stale = new_stale;
      duplicate = new_duplicate;
      forced_port = new_port;
    end
  endfunction

  // Drop one entry
  function void remove(int i);
    uid.delete(i);
    due.delete(i);
    hold.delete(i);
    stale.delete(i);
    duplicate.delete(i);
    forced_port.delete(i);
  endfunction

  // Choose the return tags for cycle c
  function void step(int c);
    int chosen[$];
    int i;
    return_valid[0] = 0;
    return_valid[1] = 0;

    // Drop returns that the interface no longer allows
    i = 0;
    while (i < uid.size()) begin
      int flushed;
      flushed = sb.uops[uid[i]].flushed;
      if ((stale[i] && c > stale_limit) || (!stale[i] && flushed >= 0 && c >= flushed + 2)) remove(i);
      else i++;
    end

    // Take the two earliest due returns
    for (int pick = 0; pick < 2; pick++) begin
      int best;
      best = -1;
      foreach (uid[j]) begin
        bit taken;
        taken = 0;
        foreach (chosen[k]) if (chosen[k] == j) taken = 1;
        if (taken || hold[j] || due[j] > c) continue;
        if (best < 0 || due[j] < due[best]) best = j;
      end
      if (best >= 0) chosen.push_back(best);
    end
    if (chosen.size() == 0) return;

    if (chosen.size() == 1) begin
      int j;
      int port;
      j = chosen[0];
      port = forced_port[j] >= 0 ? forced_port[j] : (rng.chance(port1_percent) ? 1 : 0);
      return_valid[port] = 1;
      return_tag[port] = sb.uops[uid[j]].dst_tag;
      return_uid[port] = uid[j];
      return_stale[port] = stale[j];
      if (duplicate[j] || (!stale[j] && rng.chance(duplicate_percent))) begin
        return_valid[1 - port] = 1;
        return_tag[1 - port] = return_tag[port];
        return_uid[1 - port] = uid[j];
        return_stale[1 - port] = stale[j];
      end
    end else begin
      int first;
      int second;
      first = chosen[0];
      second = chosen[1];
      if (forced_port[first] == 1 || forced_port[second] == 0) begin
        first = chosen[1];
        second = chosen[0];
      end
      return_valid[0] = 1;
      return_tag[0] = sb.uops[uid[first]].dst_tag;
      return_uid[0] = uid[first];
      return_stale[0] = stale[first];
      return_valid[1] = 1;
      return_tag[1] = sb.uops[uid[second]].dst_tag;
      return_uid[1] = uid[second];
      return_stale[1] = stale[second];
    end

    // Remove what was returned, highest index first
    chosen.sort();
    for (int k = chosen.size() - 1; k >= 0; k--) remove(chosen[k]);
  endfunction
endclass
