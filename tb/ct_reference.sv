package ct_reference;
  timeunit 1ns;
  timeprecision 1ps;

  // ID in release 1.4, the block identifier 0x4354_00 with REVISION 0x14
  localparam bit [31:0] ID_VALUE = 32'h4354_0014;

  localparam int BANKS = 8;
  localparam int QUEUES = 512;
  localparam int TAGS = 4096;
  localparam int DROP_SOURCES = BANKS + 1;
  localparam int UNIT_SOURCE = BANKS;

  // clk edges from a dropped acknowledgment's transfer to the cycle in which the core counts it, with the
  // block idle; only the directed clear cases rely on them
  localparam int UNIT_DROP_EDGES = 3;
  localparam int BANK_DROP_EDGES = 5;

  localparam int ACK_DROP = 0;
  localparam int ACK_TAKEN = 1;
  localparam int ACK_UNCLEAR = 2;

  localparam int EITHER = -1;

  // xorshift64, so that both simulators see the same stimulus for a seed
  class ct_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return int'(state >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class ct_op;
    bit [71:0] word;
    bit [31:0] cookie;
    bit [1:0] operation;
    bit [6:0] destination;
    bit [1:0] class_id;
    bit fence;
    int queue;
    int strict;
    bit [11:0] tag;
    bit [3:0] status;
    longint issue_edge;
    longint desc_edge;
    longint ack_edge;
    longint retire_edge;
    longint cpl_edge;
    longint tagged_by;
    bit described;
    bit acked;
    bit retired;
    bit completed;
    bit dropped;
    bit ack_planned;
    ct_op blockers[$];
    int words_behind;
    longint number;

    function new(bit [71:0] issue_word, longint at);
      word = issue_word;
      operation = issue_word[1:0];
      destination = issue_word[8:2];
      class_id = issue_word[10:9];
      fence = issue_word[11];
      cookie = issue_word[43:12];
      queue = int'({issue_word[8:2], issue_word[10:9]});
      issue_edge = at;
      desc_edge = -1;
      ack_edge = -1;
      retire_edge = -1;
      cpl_edge = -1;
      tagged_by = -1;
      strict = 0;
      tag = 0;
      status = 0;
      described = 0;
      acked = 0;
      retired = 0;
      completed = 0;
      dropped = 0;
      ack_planned = 0;
      words_behind = 0;
      number = 0;
    endfunction

    function string name();
      string kind;
      kind = fence ? "fenced " : "";
      return $sformatf("%soperation %08h (queue %0d.%0d, taken at %0d)", kind, cookie, destination, class_id,
                       issue_edge);
    endfunction
  endclass

  class ct_model;
    longint now;
    int errors;
    int shown;
    int show_limit = 20;

    ct_op by_cookie[bit [31:0]];
    bit reset_dropped[bit [31:0]];
    ct_op by_tag[TAGS];
    ct_op tag_holders[TAGS][$];
    ct_op waiting[QUEUES][$];
    ct_op strict_order[QUEUES][$];
    ct_op desc_order[$];
    ct_op held[$];
    ct_op blocked[$];
    int held_in_queue[QUEUES];
    longint last_retire[QUEUES];

    // counts since the core reset, as the registers keep them
    int unsigned issues;
    int unsigned completions;
    int unsigned drops;
    int outstanding;
    int uncompleted;

    longint total_issues;
    longint total_completions;
    longint total_taken_acks;
    longint total_drops;
    longint total_resets;

    // drop sources: the edge of each source's latest drop and the window in which the last clear lands
    longint source_drop[DROP_SOURCES];
    longint clear_from;
    longint clear_until;
    int clear_number;
    bit [DROP_SOURCES-1:0] sources_before;

    // class modes seen by the core, with the window in which a change may land
    bit [3:0] mode_before;
    bit [3:0] mode_known;
    bit [3:0] mode_after;
    longint mode_from;
    longint mode_until;

    function new();
      now = 0;
      errors = 0;
      shown = 0;
      issues = 0;
      completions = 0;
      drops = 0;
      outstanding = 0;
      uncompleted = 0;
      total_issues = 0;
      total_completions = 0;
      total_taken_acks = 0;
      total_drops = 0;
      total_resets = 0;
      clear_from = -1;
      clear_until = -1;
      clear_number = 0;
      foreach (source_drop[i])
        source_drop[i] = -1;
      mode_before = 4'hF;
      mode_after = 4'hF;
      mode_known = 4'hF;
      mode_from = 0;
      mode_until = -1;
      for (int q = 0; q < QUEUES; q++) begin
        last_retire[q] = -1;
        held_in_queue[q] = 0;
      end
      for (int t = 0; t < TAGS; t++)
        by_tag[t] = null;
    endfunction

    function void fail(string what);
      errors++;
      if (shown < show_limit) begin
        shown++;
        $display("BENCH FAIL cycle %0d: %s", now, what);
      end
    endfunction

    // class modes

    function void mode_change(bit [3:0] value, longint at);
      bit [3:0] settled;
      settled = mode_after;
      if (mode_until < 0 || at <= mode_until) begin
        mode_known = mode_known & ~(mode_before ^ mode_after);
        settled = mode_before;
      end else begin
        mode_known = 4'hF;
      end
      mode_before = settled;
      mode_after = value;
      mode_from = at;
      mode_until = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void mode_unknown(bit [3:0] value, longint at);
      mode_before = value;
      mode_after = value;
      mode_known = 4'h0;
      mode_from = at;
      mode_until = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void mode_settled(longint at);
      mode_until = at;
    endfunction

    function int strict_for(bit [1:0] class_id, longint at);
      if (at < mode_from)
        return mode_known[class_id] ? int'(mode_before[class_id]) : EITHER;
      if (at > mode_until)
        return int'(mode_after[class_id]);
      if (mode_known[class_id] && mode_before[class_id] == mode_after[class_id])
        return int'(mode_after[class_id]);
      return EITHER;
    endfunction

    function bit [3:0] mode_now();
      return mode_after;
    endfunction

    // drop sources

    function int drop_source(bit [11:0] tag);
      return int'(tag[11:8]) < BANKS ? int'(tag[11:8]) : UNIT_SOURCE;
    endfunction

    // the cycle in which the core counts the source's latest drop, or -1
    function longint drop_counted(int source);
      if (source_drop[source] < 0)
        return -1;
      return source_drop[source] + (source == UNIT_SOURCE ? UNIT_DROP_EDGES : BANK_DROP_EDGES);
    endfunction

    // A DROP_CLEAR write lands at some cycle from its frame's end to 16 ring_clk cycles later. The window
    // stays open until the bench closes it with the number that opened it.
    function int clear_open(longint at);
      clear_number++;
      clear_from = at;
      clear_until = 64'h7FFF_FFFF_FFFF_FFFF;
      return clear_number;
    endfunction

    function void clear_close(int number, longint at);
      if (number == clear_number)
        clear_until = at;
    endfunction

    // a clear taken in a known core cycle, where a drop counted in that cycle keeps its bit
    function void clear_exact(longint at);
      clear_number++;
      clear_from = at;
      clear_until = at;
    endfunction

    function bit [DROP_SOURCES-1:0] sources_unsure();
      bit [DROP_SOURCES-1:0] bits;
      bits = '0;
      for (int source = 0; source < DROP_SOURCES; source++)
        if (drop_counted(source) >= clear_from && drop_counted(source) < clear_until)
          bits[source] = 1;
      return bits;
    endfunction

    function bit [DROP_SOURCES-1:0] sources_set();
      bit [DROP_SOURCES-1:0] bits;
      bits = '0;
      for (int source = 0; source < DROP_SOURCES; source++)
        if (drop_counted(source) >= 0 && drop_counted(source) >= clear_until)
          bits[source] = 1;
      return bits;
    endfunction

    // port events, in the order issue, descriptor, completion, acknowledgment within one edge

    function ct_op issue(bit [71:0] word, longint at);
      ct_op op;
      op = new(word, at);
      if (by_cookie.exists(op.cookie)) begin
        fail($sformatf("issue word with cookie %08h taken twice", op.cookie));
        return by_cookie[op.cookie];
      end
      op.strict = strict_for(op.class_id, at);
      count_behind_blocked();
      if (held_in_queue[op.queue] > 0) begin
        foreach (held[i])
          if (held[i].queue == op.queue)
            op.blockers.push_back(held[i]);
      end else if (op.fence && held.size() >= 4) begin
        op.blockers = held;
      end
      if (op.blockers.size() > 0)
        blocked.push_back(op);
      by_cookie[op.cookie] = op;
      waiting[op.queue].push_back(op);
      if (op.fence) begin
        held.push_back(op);
        held_in_queue[op.queue]++;
      end else begin
        desc_order.push_back(op);
      end
      if (op.strict == 1)
        strict_order[op.queue].push_back(op);
      issues++;
      total_issues++;
      op.number = total_issues;
      outstanding++;
      uncompleted++;
      return op;
    endfunction

    // issue buffer

    // A word waiting at the head of the issue buffer is certainly still there while no fence that holds it
    // back has been released, and a fence is released only once every earlier operation of its queue retired.
    function bit certainly_blocked(ct_op op);
      if (op.described)
        return 0;
      foreach (op.blockers[i])
        if (op.blockers[i].described || waiting[op.blockers[i].queue][0] == op.blockers[i])
          return 0;
      return 1;
    endfunction

    function void count_behind_blocked();
      foreach (blocked[i])
        if (certainly_blocked(blocked[i])) begin
          blocked[i].words_behind++;
          if (blocked[i].words_behind == 3)
            fail($sformatf("a fourth word taken while %s waits at the head of the issue buffer", blocked[i].name()));
        end
    endfunction

    function bit released_blocker(ct_op op);
      foreach (op.blockers[i])
        if (op.blockers[i].described)
          return 1;
      return 0;
    endfunction

    function void check_blocked(ct_op op);
      foreach (blocked[i])
        if (blocked[i] != op && blocked[i].issue_edge < op.issue_edge &&
            (blocked[i].fence ? !released_blocker(blocked[i]) : !blocked[i].described))
          fail($sformatf("descriptor of %s passed %s, which waits at the head of the issue buffer", op.name(),
                         blocked[i].name()));
    endfunction

    function void prune_blocked();
      for (int i = blocked.size() - 1; i >= 0; i--)
        if (blocked[i].described || (blocked[i].fence && released_blocker(blocked[i])))
          blocked.delete(i);
    endfunction

    // holders retired before this edge can no longer overlap an operation still to be described
    function longint prune_limit();
      longint limit;
      limit = now;
      foreach (held[i])
        if (held[i].tagged_by >= 0 && held[i].tagged_by < limit)
          limit = held[i].tagged_by;
      return limit;
    endfunction

    function ct_op descriptor(bit [83:0] word, longint at);
      bit [11:0] tag;
      bit [31:0] cookie;
      ct_op op;
      ct_op other;
      longint holding_from;
      longint limit;
      int index;

      tag = word[83:72];
      cookie = word[43:12];
      if (!by_cookie.exists(cookie)) begin
        if (reset_dropped.exists(cookie))
          fail($sformatf("descriptor %021h for an operation dropped by the core reset", word));
        else
          fail($sformatf("descriptor %021h for an issue word that was never taken", word));
        return null;
      end
      op = by_cookie[cookie];
      if (op.word != word[71:0])
        fail($sformatf("descriptor of %s carries issue word %018h, taken as %018h", op.name(), word[71:0], op.word));
      if (op.described) begin
        fail($sformatf("second descriptor for %s (tag %03h, first with tag %03h at %0d)", op.name(), tag, op.tag,
                       op.desc_edge));
        return null;
      end
      if (int'(tag[11:8]) >= BANKS)
        fail($sformatf("descriptor of %s has tag %03h, bank %0d out of range", op.name(), tag, tag[11:8]));

      // order
      check_blocked(op);
      if (!op.fence) begin
        index = -1;
        foreach (desc_order[i])
          if (desc_order[i] == op) begin
            index = i;
            break;
          end
        if (index != 0 && desc_order.size() > 0)
          fail($sformatf("descriptor of %s ahead of the earlier %s", op.name(), desc_order[0].name()));
        if (index >= 0)
          desc_order.delete(index);
        if (held_in_queue[op.queue] > 0)
          foreach (held[i])
            if (held[i].queue == op.queue && held[i].issue_edge < op.issue_edge)
              fail($sformatf("descriptor of %s ahead of the held %s", op.name(), held[i].name()));
        // issue is in order, so a fence taken earlier had its tag before this descriptor left
        foreach (held[i])
          if (held[i].issue_edge < op.issue_edge && held[i].tagged_by < 0)
            held[i].tagged_by = at;
      end else begin
        if (waiting[op.queue].size() == 0 || waiting[op.queue][0] != op)
          fail($sformatf("fenced descriptor of %s before every earlier operation of its queue retired (oldest %s)",
                         op.name(), waiting[op.queue].size() > 0 ? waiting[op.queue][0].name() : "none"));
        else if (last_retire[op.queue] >= at)
          fail($sformatf("fenced descriptor of %s in the cycle of the retiring acknowledgment", op.name()));
        foreach (held[i])
          if (held[i] == op) begin
            held.delete(i);
            break;
          end
        held_in_queue[op.queue]--;
      end

      // An operation may wait inside the block after its issue, so it is known to hold its tag only from
      // its descriptor edge. A held fence is known to hold it from the first later descriptor.
      holding_from = at;
      if (op.tagged_by >= 0 && op.tagged_by < at)
        holding_from = op.tagged_by;
      for (int i = 0; i < tag_holders[tag].size(); i++) begin
        other = tag_holders[tag][i];
        if (other == op)
          continue;
        if (!other.retired)
          fail($sformatf("tag %03h of %s is held by the outstanding %s", tag, op.name(), other.name()));
        else if (other.retire_edge >= holding_from)
          fail($sformatf("tag %03h of %s, held since %0d at the latest, was held by %s until %0d", tag, op.name(),
                         holding_from, other.name(), other.retire_edge));
      end
      limit = prune_limit();
      while (tag_holders[tag].size() > 0 && tag_holders[tag][0].retired && tag_holders[tag][0].retire_edge < limit)
        void'(tag_holders[tag].pop_front());
      tag_holders[tag].push_back(op);
      by_tag[tag] = op;

      op.tag = tag;
      op.described = 1;
      op.desc_edge = at;
      prune_blocked();
      return op;
    endfunction

    // may the acknowledgment reach a tag whose holder the ports have not shown yet
    function bit unclear_holders();
      if (desc_order.size() > 0)
        return 1;
      foreach (held[i])
        if (waiting[held[i].queue][0] == held[i])
          return 1;
      return 0;
    endfunction

    function int ack(bit [15:0] word, longint at);
      bit [11:0] tag;
      ct_op op;
      ct_op head;
      int queue_id;

      tag = word[11:0];
      if (int'(tag[11:8]) < BANKS) begin
        op = by_tag[tag];
        // at the edge of its descriptor the tag has not been shown yet
        if (op != null && op.desc_edge == at)
          return ACK_UNCLEAR;
        if (op != null && !op.retired && !op.acked) begin
          op.acked = 1;
          op.ack_edge = at;
          op.status = word[15:12];
          total_taken_acks++;
          queue_id = op.queue;
          while (waiting[queue_id].size() > 0 && waiting[queue_id][0].acked) begin
            head = waiting[queue_id].pop_front();
            head.retired = 1;
            head.retire_edge = at;
            last_retire[queue_id] = at;
            outstanding--;
          end
          return ACK_TAKEN;
        end
        if ((op == null || op.retired) && unclear_holders())
          return ACK_UNCLEAR;
      end
      drops++;
      total_drops++;
      source_drop[drop_source(tag)] = at;
      return ACK_DROP;
    endfunction

    function ct_op completion(bit [63:0] word, longint at);
      bit [31:0] cookie;
      ct_op op;
      int index;

      cookie = word[31:0];
      if (!by_cookie.exists(cookie)) begin
        if (reset_dropped.exists(cookie))
          fail($sformatf("completion %016h for an operation dropped by the core reset", word));
        else
          fail($sformatf("completion %016h for an operation never taken", word));
        return null;
      end
      op = by_cookie[cookie];
      if (op.completed) begin
        fail($sformatf("second completion for %s", op.name()));
        return null;
      end
      if (!op.acked || op.ack_edge >= at)
        fail($sformatf("completion of %s before its acknowledgment", op.name()));
      else if (word[47:44] != op.status)
        fail($sformatf("completion of %s has status %0d, acknowledged with %0d", op.name(), word[47:44], op.status));
      if (!op.described || word[43:32] != op.tag)
        fail($sformatf("completion of %s has tag %03h, descriptor had %03h", op.name(), word[43:32], op.tag));
      if (word[49:48] != op.operation || word[56:50] != op.destination || word[58:57] != op.class_id)
        fail($sformatf("completion of %s has operation %0d, destination %0d, class %0d", op.name(), word[49:48],
                       word[56:50], word[58:57]));
      if (word[63:59] != 0)
        fail($sformatf("completion of %s has bits 63:59 = %02h", op.name(), word[63:59]));

      if (op.strict == 1) begin
        if (!op.retired || op.retire_edge >= at)
          fail($sformatf("strict completion of %s before every earlier operation of its queue was acknowledged",
                         op.name()));
        index = -1;
        for (int i = 0; i < strict_order[op.queue].size(); i++)
          if (strict_order[op.queue][i] == op) begin
            index = i;
            break;
          end
        if (index > 0)
          fail($sformatf("strict completion of %s ahead of the earlier %s", op.name(),
                         strict_order[op.queue][0].name()));
        if (index >= 0)
          strict_order[op.queue].delete(index);
      end

      op.completed = 1;
      op.cpl_edge = at;
      completions++;
      total_completions++;
      uncompleted--;
      return op;
    endfunction

    function void core_reset(longint at);
      foreach (by_cookie[cookie]) begin
        if (!by_cookie[cookie].completed || !by_cookie[cookie].retired) begin
          by_cookie[cookie].dropped = 1;
          reset_dropped[cookie] = 1;
        end
        if (!by_cookie[cookie].retired) begin
          by_cookie[cookie].retired = 1;
          by_cookie[cookie].retire_edge = at;
        end
      end
      by_cookie.delete();
      for (int t = 0; t < TAGS; t++) begin
        by_tag[t] = null;
        tag_holders[t].delete();
      end
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q].delete();
        strict_order[q].delete();
        held_in_queue[q] = 0;
        last_retire[q] = -1;
      end
      desc_order.delete();
      held.delete();
      blocked.delete();
      issues = 0;
      completions = 0;
      drops = 0;
      outstanding = 0;
      uncompleted = 0;
      sources_before = sources_set() | sources_unsure();
      foreach (source_drop[i])
        source_drop[i] = -1;
      clear_from = -1;
      clear_until = -1;
      clear_number++;
      total_resets++;
    endfunction

    // operations from the oldest not yet acknowledged to the newest, as a queue at rest shows them
    function int depth(int queue_id);
      foreach (waiting[queue_id][i])
        if (!waiting[queue_id][i].acked)
          return waiting[queue_id].size() - i;
      return 0;
    endfunction

    function ct_op find(bit [31:0] cookie);
      if (by_cookie.exists(cookie))
        return by_cookie[cookie];
      return null;
    endfunction

    function bit idle();
      return desc_order.size() == 0 && held.size() == 0 && outstanding == 0 && uncompleted == 0;
    endfunction

    function void show_pending(int limit);
      int count;
      foreach (by_cookie[cookie]) begin
        if (by_cookie[cookie].completed && by_cookie[cookie].retired)
          continue;
        if (count++ >= limit)
          break;
        $display("  pending %s: described %0d, acknowledged %0d, retired %0d, completed %0d, tag %03h",
                 by_cookie[cookie].name(), by_cookie[cookie].described, by_cookie[cookie].acked,
                 by_cookie[cookie].retired, by_cookie[cookie].completed, by_cookie[cookie].tag);
      end
    endfunction
  endclass

endpackage
