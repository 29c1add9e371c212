--- a/rtl/ct_ring.v
+++ b/rtl/ct_ring.v
@@ -32,10 +32,10 @@
   // still while its handshake is in flight and is loaded only on an enable
   // that comes from a synchronized request or acknowledge.
   wire         config_req;
-  wire [14:0]  config_word;
+  wire [15:0]  config_word;
   wire         config_ack;
   wire         status_req;
-  wire [118:0] status_word;
+  wire [127:0] status_word;
   wire         status_ack;
 
   // ring domain
--- a/rtl/ct_ring_core.v
+++ b/rtl/ct_ring_core.v
@@ -18,11 +18,11 @@
   input      [20:0]         depth_sample,
 
   input                     config_req,
-  input      [14:0]         config_word,
+  input      [15:0]         config_word,
   output reg                config_ack,
 
   input                     status_req,
-  output reg [118:0]        status_word,
+  output reg [127:0]        status_word,
   output reg                status_ack
 );
 
@@ -32,6 +32,8 @@
   reg  [COUNT_WIDTH-1:0] drop_count;
   reg                    issue_seen;
   reg                    cpl_seen;
+  reg  [DROP_SOURCES-1:0] drop_seen;
+  reg  [DROP_SOURCES-1:0] drop_sources;
   reg  [31:0]            drops;
   reg  [31:0]            issues;
   reg  [31:0]            completions;
@@ -156,6 +158,26 @@
       resume <= config_take && config_word[0];
   end
 
+  // drop sources
+  // drop_seen lines each source bit up with the edge on which drops counts
+  // the same drop, so a copy never shows a bit without its count. a drop seen
+  // in the cycle of a clear stays set.
+  wire drop_clear = config_take && config_word[15];
+
+  always @(posedge clk) begin
+    if (core_reset)
+      drop_seen <= {DROP_SOURCES{1'b0}};
+    else
+      drop_seen <= drop_pulse;
+  end
+
+  always @(posedge clk) begin
+    if (core_reset)
+      drop_sources <= {DROP_SOURCES{1'b0}};
+    else
+      drop_sources <= (drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources) | drop_seen;
+  end
+
   // depth sampling
   // the held sample is dropped with ENABLE, and a sample that comes back
   // after that is not taken.
@@ -205,7 +227,7 @@
   );
 
   always @(posedge status_clk) begin
-    status_word <= {depth_held, hold, drops, issues, completions};
+    status_word <= {drop_sources, depth_held, hold, drops, issues, completions};
   end
 
 endmodule
--- a/rtl/ct_ring_registers.v
+++ b/rtl/ct_ring_registers.v
@@ -9,11 +9,11 @@
   output reg [31:0]  read_data,
 
   output reg         config_req,
-  output reg [14:0]  config_word,
+  output reg [15:0]  config_word,
   input              config_ack,
 
   output reg         status_req,
-  input      [118:0] status_word,
+  input      [127:0] status_word,
   input              status_ack
 );
 
@@ -21,12 +21,13 @@
 
   reg  [3:0]   class_mode;
   reg          resume_request;
+  reg          clear_request;
   reg  [31:0]  scratch;
   reg  [8:0]   select_queue;
   reg          select_enable;
   reg          config_pending;
   reg          config_load;
-  reg  [118:0] status_copy;
+  reg  [127:0] status_copy;
   wire         scratch_clk;
   wire         copy_clk;
 
@@ -113,8 +114,17 @@
   end
 
   always @(posedge ring_clk) begin
+    if (ring_reset)
+      clear_request <= 1'b0;
+    else if (write_ctrl && write_data[1])
+      clear_request <= 1'b1;
+    else if (config_start)
+      clear_request <= 1'b0;
+  end
+
+  always @(posedge ring_clk) begin
     if (config_start)
-      config_word <= {select_enable, select_queue, class_mode, resume_request};
+      config_word <= {clear_request, select_enable, select_queue, class_mode, resume_request};
   end
 
   always @(posedge ring_clk) begin
@@ -153,7 +163,7 @@
 
   always @(posedge copy_clk) begin
     if (ring_reset)
-      status_copy <= 119'd0;
+      status_copy <= 128'd0;
     else
       status_copy <= status_word;
   end
@@ -176,6 +186,7 @@
         4'd7:    read_data = scratch;
         4'd8:    read_data = {select_enable, 22'd0, select_queue};
         4'd9:    read_data = select_enable ? queue_depth : 32'd0;
+        4'd10:   read_data = {23'd0, status_copy[119], status_copy[127:120]};
         default: read_data = 32'd0;
       endcase
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,7 +35,7 @@
 Runs
 ----
 
-Cycle counts are for seed 1. All nine runs take about 20 s together in
+Cycle counts are for seed 1. All ten runs take about 20 s together in
 Verilator.
 
 .. list-table::
@@ -122,6 +122,25 @@
      - 47,200
      - the directed cases in the next table, classes 1 and 3 strict
      - as listed there
+   * - ``drop_sources``
+     - 32,400
+     - one drop from each bank and from the acknowledgment unit after a
+       ``CTRL.DROP_CLEAR``, two drops counted in one core cycle, three bursts
+       of spaced drops from every source, twelve core resets each followed by
+       a ``CTRL`` write of ``RESUME`` and ``DROP_CLEAR`` with a drop from each
+       source sent one a cycle around the core's take, core and ring resets
+       alone in mid-traffic with a read of ``ACK_DROP_SOURCES`` or a
+       ``DROP_CLEAR`` write as the first frame after each, core resets of
+       one edge in ``scan_mode`` 1 to 5 cycles after a drop, then
+       ``CLASS_MODE`` writes with the ``clk`` period at 3.0, 4.5, 6.0 and
+       7.5 ns
+     - the bit of the source and no other, ``CTRL`` reading 0 with bit 1
+       written, bits kept by ``CLASS_MODE``, ``QUEUE_SELECT`` and ``RESUME``
+       writes, the bit of a drop counted in the cycle of the take kept and
+       earlier ones cleared, ``ACK_DROP_SOURCES`` read before ``ACK_DROPS``
+       and after it, with every set bit counted and every counted drop's bit
+       set, 0 or the core's bits in the first frame after a ring reset, the modes of classes 0
+       and 1 taken by the core with the slow clocks
 
 Hazard cases
 ------------
@@ -223,8 +242,8 @@
   has been acknowledged, and in issue order within the queue.
 * No completion or descriptor appears for an operation dropped by a core
   reset, and none for a dropped acknowledgment.
-* ``ISSUE_COUNT``, ``CPL_COUNT`` and ``ACK_DROPS`` read through the ring match
-  the model at the end of each phase.
+* ``ISSUE_COUNT``, ``CPL_COUNT``, ``ACK_DROPS`` and ``ACK_DROP_SOURCES`` read
+  through the ring match the model at the end of each phase.
 * ``credit_out`` equals ``credit_in`` of three edges earlier in every cycle,
   through both resets.
 * A descriptor or completion offered while its ready is low is held unchanged.
@@ -314,6 +333,13 @@
   been taken since both resets, when the register reads zero.
 * ``VALID`` is taken as clear from the first frame after a ring reset, although
   the core may keep the old selection for 16 ``ring_clk`` cycles.
+* A ``CTRL.DROP_CLEAR`` is taken to land between the end of its frame and 16
+  ``ring_clk`` cycles after its last byte, and the bit of a drop counted in
+  that window is not judged. Where the exact cycle matters, ``RESUME`` is
+  written with it, and the take is placed 2 ``clk`` edges before
+  ``issue_ready`` rises. A drop is taken to be counted 3 edges after its
+  acknowledgment for the acknowledgment unit and 5 edges after it for a bank,
+  as the RTL's pipeline gives with the block idle.
 * The ring node passes the bytes taken at the first two ``ring_clk`` edges
   after ``ring_rst_n`` falls, and sends idle bytes for those taken from the
   third edge after the fall up to the second after the rise. A frame then
@@ -359,3 +385,11 @@
 equivalent and passes because each gives a counterexample. ``hazards`` case
 10 fills that queue to 2 to 30 words. The mutant is equivalent and stays
 alive.
+
+In the sign-off mutation run on the ECO's patched copy, a mutant that toggles
+a bit of the held configuration word in every ``ring_clk`` cycle survived the
+runs at the design clock, because at 850 MHz the core takes the word within
+the first ring cycle of its request. The ``drop_sources`` run therefore ends
+with ``CLASS_MODE`` writes at ``clk`` periods of 3.0 to 7.5 ns, where the take
+falls later and the toggled bit reaches the core; that phase kills it, and the
+mutant is also one of the ECO's hand-written mutants (``make eco-mutants``).
--- a/tb/ct_reference.sv
+++ b/tb/ct_reference.sv
@@ -5,6 +5,13 @@
   localparam int BANKS = 8;
   localparam int QUEUES = 512;
   localparam int TAGS = 4096;
+  localparam int DROP_SOURCES = BANKS + 1;
+  localparam int UNIT_SOURCE = BANKS;
+
+  // clk edges from a dropped acknowledgment's transfer to the cycle in which the core counts it, with the
+  // block idle; only the directed clear cases rely on them
+  localparam int UNIT_DROP_EDGES = 3;
+  localparam int BANK_DROP_EDGES = 5;
 
   localparam int ACK_DROP = 0;
   localparam int ACK_TAKEN = 1;
@@ -139,6 +146,13 @@
     longint total_drops;
     longint total_resets;
 
+    // drop sources: the edge of each source's latest drop and the window in which the last clear lands
+    longint source_drop[DROP_SOURCES];
+    longint clear_from;
+    longint clear_until;
+    int clear_number;
+    bit [DROP_SOURCES-1:0] sources_before;
+
     // class modes seen by the core, with the window in which a change may land
     bit [3:0] mode_before;
     bit [3:0] mode_known;
@@ -160,6 +174,11 @@
       total_taken_acks = 0;
       total_drops = 0;
       total_resets = 0;
+      clear_from = -1;
+      clear_until = -1;
+      clear_number = 0;
+      foreach (source_drop[i])
+        source_drop[i] = -1;
       mode_before = 4'hF;
       mode_after = 4'hF;
       mode_known = 4'hF;
@@ -224,6 +243,58 @@
       return mode_after;
     endfunction
 
+    // drop sources
+
+    function int drop_source(bit [11:0] tag);
+      return int'(tag[11:8]) < BANKS ? int'(tag[11:8]) : UNIT_SOURCE;
+    endfunction
+
+    // the cycle in which the core counts the source's latest drop, or -1
+    function longint drop_counted(int source);
+      if (source_drop[source] < 0)
+        return -1;
+      return source_drop[source] + (source == UNIT_SOURCE ? UNIT_DROP_EDGES : BANK_DROP_EDGES);
+    endfunction
+
+    // A DROP_CLEAR write lands at some cycle from its frame's end to 16 ring_clk cycles later. The window
+    // stays open until the bench closes it with the number that opened it.
+    function int clear_open(longint at);
+      clear_number++;
+      clear_from = at;
+      clear_until = 64'h7FFF_FFFF_FFFF_FFFF;
+      return clear_number;
+    endfunction
+
+    function void clear_close(int number, longint at);
+      if (number == clear_number)
+        clear_until = at;
+    endfunction
+
+    // a clear taken in a known core cycle, where a drop counted in that cycle keeps its bit
+    function void clear_exact(longint at);
+      clear_number++;
+      clear_from = at;
+      clear_until = at;
+    endfunction
+
+    function bit [DROP_SOURCES-1:0] sources_unsure();
+      bit [DROP_SOURCES-1:0] bits;
+      bits = '0;
+      for (int source = 0; source < DROP_SOURCES; source++)
+        if (drop_counted(source) >= clear_from && drop_counted(source) < clear_until)
+          bits[source] = 1;
+      return bits;
+    endfunction
+
+    function bit [DROP_SOURCES-1:0] sources_set();
+      bit [DROP_SOURCES-1:0] bits;
+      bits = '0;
+      for (int source = 0; source < DROP_SOURCES; source++)
+        if (drop_counted(source) >= 0 && drop_counted(source) >= clear_until)
+          bits[source] = 1;
+      return bits;
+    endfunction
+
     // port events, in the order issue, descriptor, completion, acknowledgment within one edge
 
     function ct_op issue(bit [71:0] word, longint at);
@@ -446,6 +517,7 @@
       end
       drops++;
       total_drops++;
+      source_drop[drop_source(tag)] = at;
       return ACK_DROP;
     endfunction
 
@@ -534,6 +606,12 @@
       drops = 0;
       outstanding = 0;
       uncompleted = 0;
+      sources_before = sources_set() | sources_unsure();
+      foreach (source_drop[i])
+        source_drop[i] = -1;
+      clear_from = -1;
+      clear_until = -1;
+      clear_number++;
       total_resets++;
     endfunction
 
--- a/tb/frondelite_ct_tb.sv
+++ b/tb/frondelite_ct_tb.sv
@@ -18,7 +18,10 @@
   localparam bit [7:0] SCRATCH = 8'h1C;
   localparam bit [7:0] QUEUE_SELECT = 8'h20;
   localparam bit [7:0] QUEUE_DEPTH = 8'h24;
+  localparam bit [7:0] ACK_DROP_SOURCES = 8'h28;
   localparam bit [31:0] ID_VALUE = 32'h4354_0001;
+  // clk edges from the core's take of a RESUME write to issue_ready high
+  localparam int RESUME_EDGES = 2;
 
   localparam int SOURCE_OFF = 0;
   localparam int SOURCE_ALL = 1;
@@ -179,6 +182,8 @@
   int ring_low = 0;
   longint ring_high = 0;
   bit ring_reset_seen = 0;
+  longint ready_rise = 0;
+  bit ready_before = 0;
 
   // credit feedthrough
   logic [47:0] credit_1 = '0;
@@ -330,6 +335,9 @@
 
     check_outputs();
     check_credit();
+    if (handshake_sample[3] === 1'b1 && !ready_before)
+      ready_rise = cycle;
+    ready_before = handshake_sample[3] === 1'b1;
 
     if (issue_fired) begin
       void'(model.issue(issue_data, cycle));
@@ -356,7 +364,7 @@
       last_busy = cycle;
 
     follow_core_reset();
-    if (core_low == 3) begin
+    if (core_low == (scan_mode ? 1 : 3)) begin
       reset_edge_sample = handshake_sample;
       model.core_reset(cycle);
       core_reset_seen = 1;
@@ -564,9 +572,21 @@
 
   task automatic ring_write(bit [7:0] address, bit [31:0] data);
     bit [31:0] unused;
+    int number;
+    longint last;
     ring_frame(1, 0, address, data, unused);
     if (address == SCRATCH)
       reg_scratch = data;
+    if (address == CTRL && data[1]) begin
+      number = model.clear_open(cycle);
+      last = ring_last_edge;
+      fork
+        begin
+          wait_ring_until(last + 17);
+          model.clear_close(number, cycle);
+        end
+      join_none
+    end
   endtask
 
   task automatic ring_read(bit [7:0] address, output bit [31:0] value);
@@ -606,7 +626,7 @@
     model.mode_settled(cycle);
   endtask
 
-  task automatic startup(bit ring_first, bit bypass = 0);
+  task automatic startup(bit ring_first, bit bypass = 0, int hold_drop = -1);
     if (rst_n || ring_rst_n) begin
       fork
         @(negedge clk) rst_n = 0;
@@ -625,7 +645,14 @@
       @(negedge clk) rst_n = 1;
     end else begin
       @(negedge clk) rst_n = 1;
-      tick(20);
+      // a drop in the core before the ring's default configuration reaches it
+      if (hold_drop >= 0) begin
+        tick(5);
+        send_drop(hold_drop);
+        tick(15);
+      end else begin
+        tick(20);
+      end
       @(negedge ring_clk) ring_rst_n = 1;
     end
     reg_class_mode = 4'hF;
@@ -686,11 +713,35 @@
     @(negedge clk) rst_n = 1;
   endtask
 
+  function automatic string source_bits(bit [31:0] value);
+    string names;
+    names = "";
+    for (int source = 0; source < 32; source++)
+      if (value[source])
+        names = {names, names == "" ? "" : ", ", source == UNIT_SOURCE ? "unit" : $sformatf("bank %0d", source)};
+    return names == "" ? "none" : names;
+  endfunction
+
+  // bits whose drop may have met a clear are not judged
+  task automatic check_sources(string when);
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [31:0] unsure;
+    ring_read(ACK_DROP_SOURCES, value);
+    expected = 32'(model.sources_set());
+    unsure = 32'(model.sources_unsure());
+    if ((value & ~unsure) !== expected)
+      fail($sformatf("ACK_DROP_SOURCES reads %08h (%s) %s, expected %08h (%s)%s", value, source_bits(value),
+                     when, expected, source_bits(expected),
+                     unsure != 0 ? $sformatf(", %s either", source_bits(unsure)) : ""));
+  endtask
+
   task automatic check_counters();
     ring_tick(17);
     ring_check(ISSUE_COUNT, model.issues, "ISSUE_COUNT");
     ring_check(CPL_COUNT, model.completions, "CPL_COUNT");
     ring_check(ACK_DROPS, model.drops, "ACK_DROPS");
+    check_sources("at the end of a phase");
   endtask
 
   // queue depth
@@ -1935,6 +1986,7 @@
     ring_check(ISSUE_COUNT, 0, "ISSUE_COUNT during the issue hold");
     ring_check(CPL_COUNT, 0, "CPL_COUNT during the issue hold");
     ring_check(ACK_DROPS, model.drops, "ACK_DROPS during the issue hold");
+    check_sources("during the issue hold");
     check_depth_invalid("during the issue hold");
     ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT after the core reset");
     if (model.drops == 0)
@@ -2292,11 +2344,12 @@
     ring_check(CLASS_MODE, written[2], "CLASS_MODE");
     ring_check(STATUS, 32'h0, "STATUS after a write");
     ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a write");
+    check_sources("after a write");
     ring_check(ISSUE_COUNT, model.issues, "ISSUE_COUNT after a write");
     ring_check(CPL_COUNT, model.completions, "CPL_COUNT after a write");
     ring_check(SCRATCH, written[7], "SCRATCH");
     for (int i = 0; i < 6; i++) begin
-      address = 8'(4 * rng_ring.range(10, 63));
+      address = 8'(4 * rng_ring.range(11, 63));
       ring_write(address, rng_ring.next());
       ring_check(address, 32'h0, "unused address");
     end
@@ -2936,6 +2989,356 @@
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // drop sources
+
+  // only while no operation is outstanding, or in the issue hold, where every tag is free
+  function automatic void send_drop(int source);
+    int bank;
+    bank = source == UNIT_SOURCE ? rng_test.range(BANKS, 15) : source;
+    ack_directed.push_back({ack_status(), 4'(bank), 8'(rng_test.next())});
+  endfunction
+
+  function automatic void shuffle_sources(ref int sources[$]);
+    int index;
+    int source;
+    sources.delete();
+    for (int i = 0; i < DROP_SOURCES; i++)
+      sources.push_back(i);
+    for (int i = sources.size() - 1; i > 0; i--) begin
+      index = rng_test.below(i + 1);
+      source = sources[i];
+      sources[i] = sources[index];
+      sources[index] = source;
+    end
+  endfunction
+
+  task automatic clear_sources();
+    ring_write(CTRL, 32'h2);
+    wait_ring_until(ring_last_edge + 18);
+  endtask
+
+  task automatic core_reset_alone(int length);
+    @(negedge clk) rst_n = 0;
+    repeat (length - 1)
+      @(negedge clk);
+    @(negedge clk) rst_n = 1;
+    while (core_in_reset || core_high < 3)
+      tick();
+  endtask
+
+  task automatic ring_reset_alone();
+    while (ring_tx.size() > 0)
+      ring_tick();
+    ring_tick();
+    ring_reset_bytes();
+    @(negedge ring_clk) ring_rst_n = 0;
+    ring_tick(6);
+    @(negedge ring_clk) ring_rst_n = 1;
+    model.mode_change(4'hF, cycle);
+    reg_class_mode = 4'hF;
+    reg_scratch = 0;
+    reg_queue_select = 0;
+  endtask
+
+  // The rank of each source's drop since a start, in the order in which the core counts them.
+  function automatic int count_rank(int source, longint since);
+    int rank;
+    if (model.source_drop[source] < since)
+      return -1;
+    rank = 0;
+    for (int other = 0; other < DROP_SOURCES; other++)
+      if (model.source_drop[other] >= since && model.drop_counted(other) < model.drop_counted(source))
+        rank++;
+    return rank;
+  endfunction
+
+  // Spaced drops from every source while both registers are read in consecutive frames, in both orders.
+  task automatic drop_burst(output int pairs);
+    int sources[$];
+    bit [31:0] bits;
+    bit [31:0] count;
+    int base;
+    int rank;
+    longint since;
+    bit done;
+    clear_sources();
+    base = model.drops;
+    since = cycle;
+    done = 0;
+    pairs = 0;
+    shuffle_sources(sources);
+    fork
+      begin
+        foreach (sources[i]) begin
+          tick(rng_test.range(20, 120));
+          send_drop(sources[i]);
+        end
+        wait_directed_acks();
+        tick(20);
+        done = 1;
+      end
+      while (!done) begin
+        ring_read(ACK_DROP_SOURCES, bits);
+        ring_read(ACK_DROPS, count);
+        for (int source = 0; source < DROP_SOURCES; source++) begin
+          rank = count_rank(source, since);
+          if (bits[source] && (rank < 0 || rank >= int'(count) - base))
+            fail($sformatf({"ACK_DROP_SOURCES read %08h with %s set, and the next ACK_DROPS read %0d does not ",
+                            "count its drop (%0d drops before the burst, its drop %0d)"},
+                           bits, source_bits(32'h1 << source), count, base, rank + 1));
+        end
+        ring_read(ACK_DROPS, count);
+        ring_read(ACK_DROP_SOURCES, bits);
+        for (int source = 0; source < DROP_SOURCES; source++) begin
+          rank = count_rank(source, since);
+          if (!bits[source] && rank >= 0 && rank < int'(count) - base)
+            fail($sformatf("ACK_DROPS read %0d, and the next ACK_DROP_SOURCES read %08h lacks %s, drop %0d of the burst",
+                           count, bits, source_bits(32'h1 << source), rank + 1));
+        end
+        pairs++;
+      end
+    join
+    ring_tick(17);
+    check_sources("after a burst");
+    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a burst");
+  endtask
+
+  // RESUME and DROP_CLEAR in one write after a core reset. issue_ready shows the core cycle of the take, and a
+  // drop from each source is sent one a cycle around it.
+  task automatic clear_meets_drops(inout int met, inout int split);
+    int sources[$];
+    int picks;
+    longint take;
+    longint written;
+    longint last;
+    int waited;
+    bit [DROP_SOURCES-1:0] kept;
+    core_reset_alone(4 + rng_test.below(4));
+    shuffle_sources(sources);
+    picks = rng_test.range(2, 6);
+    for (int i = 0; i < picks; i++)
+      send_drop(sources[i]);
+    wait_directed_acks();
+    ring_tick(17);
+    ring_check(STATUS, 32'h1, "STATUS in the issue hold");
+    check_sources("after drops in the issue hold");
+
+    shuffle_sources(sources);
+    ring_write(CTRL, 32'h3);
+    written = cycle;
+    last = ring_last_edge;
+    tick(rng_test.below(3));
+    foreach (sources[i])
+      send_drop(sources[i]);
+    waited = 0;
+    while (ready_rise <= written) begin
+      tick();
+      if (++waited > 400) begin
+        fail("issue_ready still low 400 cycles after the write of CTRL with RESUME and DROP_CLEAR");
+        break;
+      end
+    end
+    take = ready_rise - RESUME_EDGES;
+    model.clear_exact(take);
+    wait_directed_acks();
+    wait_ring_until(last + 16);
+    model.mode_settled(cycle);
+    ring_tick(17);
+    check_sources($sformatf("after RESUME and DROP_CLEAR taken at cycle %0d with drops around it", take));
+    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after RESUME and DROP_CLEAR");
+
+    kept = '0;
+    foreach (sources[i])
+      if (model.drop_counted(sources[i]) == take)
+        met++;
+    kept = model.sources_set();
+    if (kept != 0 && kept != {DROP_SOURCES{1'b1}})
+      split++;
+
+    // later drops set their bits again
+    send_drop(sources[0]);
+    send_drop(sources[1]);
+    wait_directed_acks();
+    ring_tick(17);
+    check_sources("after drops that follow the clear");
+  endtask
+
+  // Class 0 and class 1 in opposite modes, each checked by a later operation acknowledged before its head.
+  task automatic check_class_modes(bit [3:0] mode, string when);
+    bit [31:0] head[2];
+    bit [31:0] later[2];
+    set_class_mode(mode);
+    for (int c = 0; c < 2; c++) begin
+      head[c] = issue_op(60 + c, c);
+      later[c] = issue_op(60 + c, c);
+    end
+    for (int c = 0; c < 2; c++)
+      wait_described(later[c]);
+    for (int c = 0; c < 2; c++)
+      ack_op(later[c]);
+    tick(40);
+    for (int c = 0; c < 2; c++)
+      expect_completed(later[c], !mode[c], $sformatf("class %0d is %s %s", c, mode[c] ? "strict" : "relaxed", when));
+    for (int c = 0; c < 2; c++)
+      ack_op(head[c]);
+    for (int c = 0; c < 2; c++)
+      wait_completed(later[c]);
+  endtask
+
+  task automatic test_drop_sources();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    real fast_period;
+    real slow_periods[4] = '{3.0, 4.5, 6.0, 7.5};
+    int pairs;
+    int all_pairs = 0;
+    int met = 0;
+    int split = 0;
+
+    fast_period = period_ns;
+    startup(0, 0, UNIT_SOURCE);
+    auto_ack = 0;
+    ring_check(ACK_DROP_SOURCES, 32'h100, "ACK_DROP_SOURCES after power-up with a drop before the ring's release");
+    ring_write(CTRL, 32'hFFFF_FFFE);
+    ring_check(CTRL, 32'h0, "CTRL with DROP_CLEAR and every other bit but RESUME written");
+    ring_write(CTRL, 32'h2);
+    ring_check(CTRL, 32'h0, "CTRL with DROP_CLEAR written");
+
+    // one drop from each source, each after a clear
+    for (int source = 0; source < DROP_SOURCES; source++) begin
+      clear_sources();
+      check_sources("after a clear");
+      send_drop(source);
+      wait_directed_acks();
+      ring_tick(17);
+      ring_check(ACK_DROP_SOURCES, 32'h1 << source, $sformatf("ACK_DROP_SOURCES after one drop from %s",
+                                                                source_bits(32'h1 << source)));
+      ring_check(ACK_DROPS, model.drops, "ACK_DROPS after one drop");
+    end
+
+    // writes without DROP_CLEAR keep the bits
+    set_class_mode(4'hF);
+    select_queue(5, 0);
+    wait_ring_until(ring_last_edge + 16);
+    ring_tick(17);
+    check_sources("after CLASS_MODE and QUEUE_SELECT writes");
+
+    // bank 3 and the unit counted in one core cycle, bank 6 in the next
+    clear_sources();
+    ack_directed.push_back({ack_status(), 4'd3, 8'(rng_test.next())});
+    ack_directed.push_back({ack_status(), 4'd6, 8'(rng_test.next())});
+    ack_directed.push_back({ack_status(), 4'(rng_test.range(BANKS, 15)), 8'(rng_test.next())});
+    wait_directed_acks();
+    ring_tick(17);
+    check_sources("after two drops counted in one core cycle");
+    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after two drops counted in one core cycle");
+
+    // both registers read around spaced drops
+    for (int burst = 0; burst < 3; burst++) begin
+      drop_burst(pairs);
+      all_pairs += pairs;
+    end
+    $display("note: %0d read pairs in each order during the drop bursts", all_pairs);
+
+    // RESUME with DROP_CLEAR after a core reset
+    for (int trial = 0; trial < 12; trial++)
+      clear_meets_drops(met, split);
+    $display("note: %0d of 12 clears met a drop in their core cycle, %0d left some swept bits set and others clear",
+             met, split);
+    if (met < 3 || split < 6)
+      fail($sformatf("bench: only %0d clears met a drop and %0d split the swept drops", met, split));
+
+    // core reset alone in mid-traffic, read in the first ring_clk cycle after it
+    traffic(SOURCE_ALL, 10, 120, 0);
+    ack_junk_pct = 2;
+    tick(600);
+    core_reset_alone(4 + rng_test.below(5));
+    earlier = 32'(model.sources_before);
+    ring_read(ACK_DROP_SOURCES, value);
+    if ((value & ~(earlier | 32'(model.sources_set() | model.sources_unsure()))) != 0)
+      fail($sformatf("ACK_DROP_SOURCES reads %08h in the first ring_clk cycle after a core reset, %08h before it",
+                     value, earlier));
+    ring_tick(17);
+    check_sources("after a core reset in mid-traffic");
+    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a core reset in mid-traffic");
+    resume();
+    ring_tick(17);
+    check_sources("after CTRL.RESUME alone");
+    tick(400);
+
+    // core reset alone, DROP_CLEAR written in the first ring_clk cycle after it
+    ack_paused = 1;
+    ack_junk_pct = 0;
+    core_reset_alone(4 + rng_test.below(5));
+    send_drop(1);
+    send_drop(4);
+    send_drop(UNIT_SOURCE);
+    ring_write(CTRL, 32'h2);
+    if (model.sources_unsure() != 0 || model.drop_counted(1) < 0 || model.drop_counted(4) < 0)
+      fail("bench: the drops in the hold were not all counted before the DROP_CLEAR frame ended");
+    wait_ring_until(ring_last_edge + 18);
+    check_sources("after DROP_CLEAR in the first ring_clk cycle after a core reset");
+    ack_paused = 0;
+    ack_junk_pct = 2;
+    tick(200);
+    resume();
+    tick(600);
+
+    // ring reset alone in mid-traffic, read in the first ring_clk cycle after it
+    ring_reset_alone();
+    // a copy can land before the first read takes its value, so either outcome stands
+    ring_read(ACK_DROP_SOURCES, value);
+    if (value != 0 && (value & ~32'(model.sources_set() | model.sources_unsure())) != 0)
+      fail($sformatf("ACK_DROP_SOURCES reads %08h in the first ring_clk cycle after a ring reset, neither 0 nor the core's bits %08h",
+                     value, 32'(model.sources_set())));
+    wait_ring_until(ring_cycle + 16);
+    model.mode_settled(cycle);
+    ring_tick(17);
+    check_sources("after a ring reset in mid-traffic");
+    tick(300);
+
+    // ring reset alone, DROP_CLEAR written in the first ring_clk cycle after it
+    ring_reset_alone();
+    ring_write(CTRL, 32'h2);
+    wait_ring_until(ring_last_edge + 18);
+    model.mode_settled(cycle);
+    check_sources("after DROP_CLEAR in the first ring_clk cycle after a ring reset");
+    tick(300);
+
+    drain();
+    check_counters();
+
+    // core resets of one edge in scan_mode, each meeting a drop on its way to the count
+    startup(0, 1);
+    for (int gap = 1; gap <= 5; gap++) begin
+      send_drop(UNIT_SOURCE);
+      tick(gap);
+      @(negedge clk) rst_n = 0;
+      @(negedge clk) rst_n = 1;
+      tick(10);
+      ring_tick(17);
+      check_sources($sformatf("after a core reset of one edge %0d cycles after a drop", gap));
+      ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a core reset of one edge");
+      resume();
+    end
+    startup(1);
+    check_counters();
+
+    // The core clock slowed so that the core takes a configuration one or two ring_clk cycles after the
+    // request rises, which shows a held word that does not stay still.
+    foreach (slow_periods[i]) begin
+      @(negedge clk) period_ns = slow_periods[i];
+      tick(4);
+      check_class_modes(4'b1110, $sformatf("with clk at %0.1f ns", period_ns));
+      check_class_modes(4'b1101, $sformatf("with clk at %0.1f ns", period_ns));
+      check_sources($sformatf("with clk at %0.1f ns", period_ns));
+    end
+    @(negedge clk) period_ns = fast_period;
+    set_class_mode(4'hF);
+    check_counters();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
   // end of run
 
   task automatic end_run();
@@ -2990,6 +3393,9 @@
     end else if (test_name == "ring") begin
       cycle_limit = 60000;
       test_ring();
+    end else if (test_name == "drop_sources") begin
+      cycle_limit = 40000;
+      test_drop_sources();
     end else if (test_name == "hazards") begin
       cycle_limit = 80000;
       test_hazards();
