// Reference model of the bucket arithmetic, per-lane ordering and release timing
package qos_ref_pkg;

  // descriptor fields
  function automatic int desc_domain(logic [63:0] data);
    return int'(data[63:59]);
  endfunction

  function automatic int desc_channel(logic [63:0] data);
    return int'(data[58:57]);
  endfunction

  function automatic int desc_class(logic [63:0] data);
    return int'(data[56]);
  endfunction

  function automatic int desc_tokens(logic [63:0] data);
    return 1 << data[55:54];
  endfunction

  function automatic logic [3:0] snoop_mask(logic [63:0] data);
    return data[58:55];
  endfunction

  // Scoreboard keys. The bench tags every request payload with its slice in
  // bits 53:52, because the memory link does not carry the source slice.
  function automatic int request_key(int slice, int domain, int channel, int kind);
    return ((slice * 32 + domain) * 4 + channel) * 2 + kind;
  endfunction

  function automatic int snoop_key(int cluster, int domain);
    return 4096 + cluster * 32 + domain;
  endfunction

  // Token bucket, counted in 1/256 token as the slice counts it
  class qos_bucket;
    int rate;
    int burst;
    bit enable;
    int count;

    function new();
      reset();
    endfunction

    function void reset();
      rate = 0;
      burst = 0;
      enable = 0;
      count = 0;
    endfunction

    function void configure(logic [31:0] value);
      enable = value[31];
      burst = int'(value[25:16]);
      rate = int'(value[11:0]);
    endfunction

    function int need(int tokens);
      return (tokens < burst ? tokens : burst) * 256;
    endfunction

    // count of this cycle after its refill, before any charge
    function int updated();
      return count + rate < burst * 256 ? count + rate : burst * 256;
    endfunction

    // A request is tested on the count updated in its own cycle, so a domain
    // that always has a request waiting gets exactly its rate.
    function bit eligible(int tokens);
      if (!enable)
        return 1;
      return updated() >= need(tokens);
    endfunction

    // one cycle of the count, with the tokens charged in that cycle
    function void step(int charge);
      if (!enable) begin
        count = burst * 256;
        return;
      end
      count = updated() - charge * 256;
    endfunction

    // A settings write in this cycle. The count of the cycle is updated with
    // the old settings, charge included, and the new ones apply from the
    // next update. A bucket that was disabled loads the written burst.
    function void write(logic [31:0] value, int charge);
      bit was_enabled = enable;
      step(charge);
      configure(value);
      if (!was_enabled)
        count = burst * 256;
    endfunction

    function bit ready();
      return !enable || count >= 0;
    endfunction
  endclass

  // Release timing of one request domain of one slice. The bench steps it once
  // per select cycle, after the releases of that cycle are known from the
  // memory link, and it checks each release against the bucket.
  class qos_meter;
    qos_bucket bucket;
    int select_cycle[$];
    int tokens[$];
    int head_since;
    int slack;
    int releases;
    int charged;
    int worst_latency;
    int worst_lateness;

    function new(logic [31:0] setting, int slack_cycles);
      bucket = new();
      bucket.configure(setting);
      bucket.count = bucket.burst * 256;
      slack = slack_cycles;
      head_since = -1;
      releases = 0;
      charged = 0;
      worst_latency = 0;
      worst_lateness = 0;
    endfunction

    function void arrive(int cycle, int size);
      select_cycle.push_back(cycle);
      tokens.push_back(size);
    endfunction

    function int pending();
      return select_cycle.size();
    endfunction

    // Returns an empty string or the fault. link_cycle is the cycle the
    // release was seen on the memory link, so its latency can be kept.
    function string step(int cycle, bit released, int size, int link_cycle);
      string fault = "";
      int charge = 0;

      // first cycle the head may leave
      if (head_since < 0 && select_cycle.size() != 0 && cycle >= select_cycle[0]) begin
        if (cycle == select_cycle[0] && bucket.eligible(tokens[0]))
          head_since = cycle;
        else if (cycle >= select_cycle[0] + 2 && bucket.eligible(tokens[0]))
          head_since = cycle;
      end

      if (released) begin
        if (select_cycle.size() == 0) begin
          fault = $sformatf("release in cycle %0d with nothing pending", cycle);
        end else if (tokens[0] != size) begin
          fault = $sformatf("release in cycle %0d of %0d tokens, head holds %0d", cycle, size, tokens[0]);
        end else if (bucket.enable && bucket.updated() + slack * bucket.rate < bucket.need(size)) begin
          fault = $sformatf("release in cycle %0d with updated count %0d below %0d", cycle, bucket.updated(), bucket.need(size));
        end else if (cycle < select_cycle[0]) begin
          fault = $sformatf("release in cycle %0d before its select cycle %0d", cycle, select_cycle[0]);
        end
        if (select_cycle.size() != 0) begin
          if (head_since >= 0) begin
            if (link_cycle - head_since > worst_latency)
              worst_latency = link_cycle - head_since;
            if (cycle - head_since > worst_lateness)
              worst_lateness = cycle - head_since;
          end
          void'(select_cycle.pop_front());
          void'(tokens.pop_front());
        end
        charge = bucket.enable ? size : 0;
        releases++;
        charged += size;
        head_since = -1;
      end else if (head_since >= 0 && cycle - head_since > slack) begin
        fault = $sformatf("head eligible since cycle %0d still waits in cycle %0d (count %0d)", head_since, cycle, bucket.count);
        head_since = cycle;
      end

      bucket.step(charge);
      return fault;
    endfunction
  endclass

  // One ordered lane of the scoreboard
  class qos_lane;
    logic [63:0] items[$];
    int sent[$];
  endclass

  // Every item accepted appears exactly once, unchanged and in lane order
  class qos_board;
    string name;
    qos_lane lanes[int];
    int outstanding;
    int delivered;

    function new(string board_name);
      name = board_name;
      outstanding = 0;
      delivered = 0;
    endfunction

    function void expect_item(int key, logic [63:0] data, int cycle);
      if (!lanes.exists(key))
        lanes[key] = new();
      lanes[key].items.push_back(data);
      lanes[key].sent.push_back(cycle);
      outstanding++;
    endfunction

    // In lossy mode earlier items of the lane may be missing, as after a
    // BIST start that discards parked entries.
    function string arrive(int key, logic [63:0] data, bit lossy, output int sent_cycle);
      int position;
      sent_cycle = -1;
      if (!lanes.exists(key) || lanes[key].items.size() == 0)
        return $sformatf("%s: unexpected %h", name, data);
      position = -1;
      if (lossy) begin
        foreach (lanes[key].items[index])
          if (position < 0 && lanes[key].items[index] == data)
            position = index;
      end else if (lanes[key].items[0] == data) begin
        position = 0;
      end
      if (position < 0)
        return $sformatf("%s: got %h, expected %h next in its lane", name, data, lanes[key].items[0]);
      for (int index = 0; index <= position; index++) begin
        sent_cycle = lanes[key].sent.pop_front();
        void'(lanes[key].items.pop_front());
        outstanding--;
      end
      delivered++;
      return "";
    endfunction

    function void clear();
      lanes.delete();
      outstanding = 0;
    endfunction

    function string first_missing();
      foreach (lanes[key])
        if (lanes[key].items.size() != 0)
          return $sformatf("%s: %0d missing, first %h sent in cycle %0d", name, outstanding, lanes[key].items[0], lanes[key].sent[0]);
      return "";
    endfunction
  endclass

  // Snoop deliveries of a domain whose bucket refills at burst 0
  // The count is 0 in cycle 0, the first cycle in which it is out of debt,
  // and a snoop reaches the bucket loop cycles after the count that let the
  // hub dispatch it. Returns the cycles in which the snoops are charged.
  function automatic void snoop_refill_cycles(int rate, int loop, int total, ref int cycles [$]);
    int count [$];
    bit arrive;
    cycles.delete();
    count.push_back(0);
    for (int t = 1; cycles.size() < total && t < 100000; t++) begin
      arrive = t >= loop && count[t - loop] >= 0;
      count.push_back((count[t - 1] + rate < 0 ? count[t - 1] + rate : 0) - (arrive ? 256 : 0));
      if (arrive)
        cycles.push_back(t);
    end
  endfunction

  // STATUS flags after one clk edge. A written 1 clears its flag and bits
  // 31:3 of the data are ignored. A drop recorded at the same edge sets its
  // flag all the same, so no drop goes unrecorded.
  function automatic logic [2:0] status_next(logic [2:0] flags, bit write, logic [31:0] data, logic [2:0] drops);
    return (flags & ~(write ? data[2:0] : 3'b000)) | drops;
  endfunction

  // Register-file fault
  // The macro models read these. With fault_armed set, the macro whose
  // hierarchical name ends in fault_macro (for example
  // "u_slice0.u_bank3.u_macro") reads bit fault_bit of word fault_address as
  // fault_value, like a stuck-at cell. fault_reads counts the reads that took
  // the fault, by macro, so the bench can see that exactly one macro did.
  bit    fault_armed = 0;
  string fault_macro = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 0;
  int    fault_reads [string];

  // Gate-level simulation flattens a partition and names each macro u_ and
  // its flattened path (u_u_bank3.u_macro for u_bank3.u_macro), so the
  // leading u_ of every level is dropped on both sides before the ends are
  // compared.
  function automatic string plain_path(string path);
    string result = "";
    string level;
    int start = 0;
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        level = path.substr(start, index - 1);
        while (level.len() > 2 && level.substr(0, 1) == "u_")
          level = level.substr(2, level.len() - 1);
        result = start == 0 ? level : {result, ".", level};
        start = index + 1;
      end
    end
    return result;
  endfunction

  // 1 when name ends in wanted at a level boundary
  function automatic bit ends_at_level(string name, string wanted);
    if (wanted.len() == 0 || name.len() < wanted.len())
      return 0;
    for (int index = 1; index <= wanted.len(); index++)
      if (name[name.len() - index] != wanted[wanted.len() - index])
        return 0;
    return name.len() == wanted.len() || name[name.len() - wanted.len() - 1] == ".";
  endfunction

  function automatic bit fault_at(string path);
    return ends_at_level(plain_path(path), plain_path(fault_macro));
  endfunction

  // The macro model calls this on each read that took the fault. It is kept
  // apart from fault_at: with this side effect inside the read condition, the
  // gate optimization of the simulator (version 5.046) stops with an internal
  // error in the coverage build.
  function automatic void note_fault_read(string path);
    if (fault_reads.exists(path))
      fault_reads[path] += 1;
    else
      fault_reads[path] = 1;
  endfunction

endpackage
