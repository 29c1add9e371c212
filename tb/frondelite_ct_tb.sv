module frondelite_ct_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ct_reference::*;

  localparam int WHEEL = 1024;
  localparam int STOP_AFTER = 20;
  localparam longint REST_CYCLES = 4096;

  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] CTRL = 8'h04;
  localparam bit [7:0] CLASS_MODE = 8'h08;
  localparam bit [7:0] STATUS = 8'h0C;
  localparam bit [7:0] ACK_DROPS = 8'h10;
  localparam bit [7:0] ISSUE_COUNT = 8'h14;
  localparam bit [7:0] CPL_COUNT = 8'h18;
  localparam bit [7:0] SCRATCH = 8'h1C;
  localparam bit [7:0] QUEUE_SELECT = 8'h20;
  localparam bit [7:0] QUEUE_DEPTH = 8'h24;
  localparam bit [7:0] ACK_DROP_SOURCES = 8'h28;
  // clk edges from the core's take of a RESUME write to issue_ready high
  localparam int RESUME_EDGES = 2;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_ALL = 1;
  localparam int SOURCE_CLASS = 2;
  localparam int SOURCE_QUEUE = 3;
  localparam int SOURCE_ROTATE = 4;
  localparam int SOURCE_SPAN = 5;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic issue_valid = 0;
  logic [71:0] issue_data = '0;
  wire issue_ready;
  wire desc_valid;
  wire [83:0] desc_data;
  logic desc_ready = 1;
  logic ack_valid = 0;
  logic [15:0] ack_data = '0;
  wire ack_ready;
  wire cpl_valid;
  wire [63:0] cpl_data;
  logic cpl_ready = 1;
  logic [47:0] credit_in = '0;
  wire [47:0] credit_out;
  logic [7:0] ring_in = '0;
  wire [7:0] ring_out;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  frondelite_ct dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .issue_valid(issue_valid),
    .issue_data (issue_data),
    .issue_ready(issue_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .credit_in  (credit_in),
    .credit_out (credit_out),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk starts offset so that its edges rarely meet those of clk
  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // bench state

  ct_model model;
  ct_random rng_word;
  ct_random rng_ack;
  ct_random rng_port;
  ct_random rng_ring;
  ct_random rng_test;

  int unsigned seed = 0;
  int case_number = 0;
  string test_name;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 64'd200000;
  event edge_done;
  event ring_edge_done;

  // issue side
  logic [71:0] issue_directed[$];
  bit issue_from_directed = 0;
  bit issue_fired = 0;
  longint directed_issues_taken = 0;
  int source_mode = 0;
  int source_dest = 0;
  int source_class = 0;
  int source_span = 1;
  int source_top = 128;
  int source_fence_pct = 0;
  int issue_gap_pct = 0;
  int rotate_next = 0;
  int unsigned word_count = 0;
  bit manual_cookie[bit [31:0]];

  // acknowledgment side
  logic [15:0] ack_wheel[WHEEL][$];
  logic [15:0] ack_pool[$];
  logic [15:0] ack_directed[$];
  bit ack_from_directed = 0;
  bit ack_fired = 0;
  longint directed_acks_sent = 0;
  longint first_cycle_acks = 0;
  bit auto_ack = 0;
  bit ack_everything = 0;
  bit ack_in_order = 0;
  bit ack_paused = 0;
  int ack_delay_min = 10;
  int ack_delay_max = 100;
  int ack_junk_pct = 0;

  // completion and descriptor side
  bit desc_fired = 0;
  bit cpl_fired = 0;
  bit cpl_stalling = 0;
  int desc_ready_pct = 100;
  int cpl_ready_pct = 100;
  bit desc_waiting = 0;
  logic [83:0] desc_waiting_word = '0;
  bit cpl_waiting = 0;
  logic [63:0] cpl_waiting_word = '0;

  // counts at the ports
  longint issue_total = 0;
  longint desc_total = 0;
  longint ack_total = 0;
  longint cpl_total = 0;
  longint ack_idle_total = 0;
  longint issue_stall_total = 0;
  longint ack_stall_total = 0;
  longint last_busy = 0;

  // resets as the ports see them
  int core_low = 0;
  longint core_high = 0;
  bit core_reset_seen = 0;
  bit core_in_reset = 0;
  logic [3:0] handshake_sample = '0;
  logic [3:0] reset_edge_sample = '0;
  bit reset_outputs_reported = 0;
  bit unknown_reported = 0;
  bit hold_expected = 0;
  int ring_low = 0;
  longint ring_high = 0;
  bit ring_reset_seen = 0;
  longint ready_rise = 0;
  bit ready_before = 0;

  // credit feedthrough
  logic [47:0] credit_1 = '0;
  logic [47:0] credit_2 = '0;
  logic [47:0] credit_3 = '0;
  int credit_samples = 0;

  // register ring
  typedef struct packed {
    logic [7:0] value;
    logic [7:0] expected;
    logic capture;
    logic last;
    logic resume;
    logic [31:0] frame;
  } ring_byte_t;

  ring_byte_t ring_tx[$];
  ring_byte_t ring_now = '0;
  ring_byte_t ring_prev = '0;
  logic [31:0] ring_rx = '0;
  bit [31:0] ring_reply[int];
  int ring_frames_sent = 0;
  int ring_frames_done = 0;
  longint ring_last_edge = 0;
  bit [3:0] reg_class_mode = 4'hF;
  bit [31:0] reg_scratch = '0;
  bit [31:0] reg_queue_select = '0;

  function automatic void fail(string what);
    model.fail(what);
  endfunction

  // port monitor

  function automatic void check_outputs();
    bit running;
    bit lasting;
    running = core_reset_seen && !core_in_reset && (scan_mode ? core_low == 0 : core_low <= 3);
    lasting = scan_mode ? core_low == 0 : core_low <= 2;
    handshake_sample = {issue_ready, ack_ready, desc_valid, cpl_valid};

    if (core_in_reset && !reset_outputs_reported && handshake_sample !== 4'b0000) begin
      reset_outputs_reported = 1;
      fail($sformatf({"issue_ready %b, ack_ready %b, desc_valid %b, cpl_valid %b at the clk edge %0d after rst_n %s, ",
                      "all must be low until the core has left reset"}, issue_ready, ack_ready, desc_valid, cpl_valid,
                     rst_n ? core_high : longint'(core_low), rst_n ? "rose" : "fell"));
    end

    if (running) begin
      if (!unknown_reported && ($isunknown(handshake_sample) || (desc_valid === 1'b1 && $isunknown(desc_data)) ||
                                (cpl_valid === 1'b1 && $isunknown(cpl_data)))) begin
        unknown_reported = 1;
        fail("unknown value on a handshake output or on valid data after the core reset");
      end
      if (desc_waiting && (desc_valid !== 1'b1 || desc_data !== desc_waiting_word))
        fail($sformatf("descriptor %021h offered while desc_ready was low was withdrawn or changed", desc_waiting_word));
      if (cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== cpl_waiting_word))
        fail($sformatf("completion %016h offered while cpl_ready was low was withdrawn or changed", cpl_waiting_word));
      if (hold_expected && issue_ready === 1'b1)
        fail("issue_ready high during the issue hold, before CTRL.RESUME was written");
    end

    desc_waiting = running && lasting && desc_valid === 1'b1 && !desc_ready;
    desc_waiting_word = desc_data;
    cpl_waiting = running && lasting && cpl_valid === 1'b1 && !cpl_ready;
    cpl_waiting_word = cpl_data;
  endfunction

  // The synchronizers put the core in reset at the third clk edge after rst_n falls and take it out at the
  // third after it rises. With scan_mode high the pin acts at the first edge.
  function automatic void follow_core_reset();
    int edges;
    edges = scan_mode ? 1 : 3;
    if (core_low == edges)
      core_in_reset = 1;
    if (core_high == longint'(edges))
      core_in_reset = 0;
  endfunction

  function automatic void check_credit();
    if (credit_samples >= 3 && credit_out !== credit_3)
      fail($sformatf("credit_out %012h, credit_in three cycles earlier was %012h", credit_out, credit_3));
    credit_3 = credit_2;
    credit_2 = credit_1;
    credit_1 = credit_in;
    credit_samples++;
  endfunction

  function automatic bit [3:0] ack_status();
    if (rng_ack.chance(50))
      return 4'd0;
    return 4'(rng_ack.range(1, 15));
  endfunction

  function automatic void schedule_ack(ct_op op, int delay);
    op.ack_planned = 1;
    ack_wheel[int'((cycle + longint'(delay)) % longint'(WHEEL))].push_back({ack_status(), op.tag});
  endfunction

  function automatic void take_descriptor();
    ct_op op;
    op = model.descriptor(desc_data, cycle);
    desc_total++;
    if (op != null && auto_ack && !op.ack_planned && (ack_everything || !manual_cookie.exists(op.cookie)))
      schedule_ack(op, rng_ack.range(ack_delay_min, ack_delay_max));
  endfunction

  function automatic void take_ack();
    int kind;
    ct_op op;
    op = int'(ack_data[11:8]) < BANKS ? model.by_tag[ack_data[11:0]] : null;
    kind = model.ack(ack_data, cycle);
    if (kind == ACK_TAKEN && op.desc_edge == cycle - 1)
      first_cycle_acks++;
    ack_total++;
    if (ack_from_directed)
      directed_acks_sent++;
    if (kind == ACK_UNCLEAR)
      fail($sformatf("bench sent acknowledgment %04h while its tag may belong to an operation without a descriptor",
                     ack_data));
  endfunction

  function automatic void start_hold();
    hold_expected = 1;
    model.mode_unknown(reg_class_mode, cycle);
    for (int i = 0; i < WHEEL; i++)
      while (ack_wheel[i].size() > 0)
        ack_pool.push_back(ack_wheel[i].pop_front());
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;

    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_low = 0;
      core_high++;
    end

    // outputs are judged only once the first core reset has acted
    issue_fired = core_reset_seen && issue_valid && issue_ready === 1'b1;
    ack_fired = core_reset_seen && ack_valid && ack_ready === 1'b1;
    desc_fired = core_reset_seen && desc_valid === 1'b1 && desc_ready;
    cpl_fired = core_reset_seen && cpl_valid === 1'b1 && cpl_ready;

    check_outputs();
    check_credit();
    if (handshake_sample[3] === 1'b1 && !ready_before)
      ready_rise = cycle;
    ready_before = handshake_sample[3] === 1'b1;

    if (issue_fired) begin
      void'(model.issue(issue_data, cycle));
      issue_total++;
      if (issue_from_directed)
        directed_issues_taken++;
    end
    if (desc_fired)
      take_descriptor();
    if (cpl_fired) begin
      void'(model.completion(cpl_data, cycle));
      cpl_total++;
    end
    if (ack_fired)
      take_ack();

    if (issue_valid && !issue_fired)
      issue_stall_total++;
    if (ack_valid && !ack_fired)
      ack_stall_total++;
    if (!ack_valid)
      ack_idle_total++;
    if (issue_fired || desc_fired || ack_fired || cpl_fired || !desc_ready || !cpl_ready)
      last_busy = cycle;

    follow_core_reset();
    if (core_low == (scan_mode ? 1 : 3)) begin
      reset_edge_sample = handshake_sample;
      model.core_reset(cycle);
      core_reset_seen = 1;
      reset_outputs_reported = 0;
      start_hold();
    end

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
    if (model.errors >= STOP_AFTER)
      end_run();
    ->edge_done;
  end

  // port drivers

  function automatic logic [71:0] make_word(int destination, int class_id, bit fence, int operation);
    bit [31:0] cookie;
    bit [27:0] payload;
    word_count++;
    cookie = word_count * 32'h9E37_79B1;
    payload = 28'(rng_word.next());
    return {payload, cookie, fence, 2'(class_id), 7'(destination), 2'(operation)};
  endfunction

  function automatic logic [71:0] source_word();
    int destination;
    int class_id;
    bit fence;
    int operation;
    destination = source_dest;
    class_id = source_class;
    case (source_mode)
      SOURCE_ALL: begin
        destination = rng_word.below(source_top);
        class_id = rng_word.below(4);
      end
      SOURCE_CLASS:
        destination = rng_word.below(128);
      SOURCE_ROTATE: begin
        destination = source_dest + rotate_next;
        rotate_next = (rotate_next + 1) % source_span;
      end
      SOURCE_SPAN: begin
        destination = source_dest + rng_word.below(source_span);
        class_id = rng_word.below(4);
      end
      default: ;
    endcase
    // drawn one by one, as the order of evaluating arguments differs between simulators
    fence = source_fence_pct > 0 && rng_word.chance(source_fence_pct);
    operation = rng_word.below(3);
    return make_word(destination, class_id, fence, operation);
  endfunction

  function automatic void drive_issue();
    if (issue_valid && !issue_fired)
      return;
    issue_from_directed = 0;
    if (issue_directed.size() > 0) begin
      issue_data = issue_directed.pop_front();
      issue_valid = 1;
      issue_from_directed = 1;
    end else if (source_mode != SOURCE_OFF && !(issue_gap_pct > 0 && rng_word.chance(issue_gap_pct))) begin
      issue_data = source_word();
      issue_valid = 1;
    end else begin
      issue_valid = 0;
    end
  endfunction

  function automatic void drive_ack();
    int index;
    int slot;
    slot = int'(cycle % longint'(WHEEL));
    while (ack_wheel[slot].size() > 0)
      ack_pool.push_back(ack_wheel[slot].pop_front());

    if (ack_valid && !ack_fired)
      return;
    ack_from_directed = 0;
    if (ack_directed.size() > 0) begin
      ack_data = ack_directed.pop_front();
      ack_valid = 1;
      ack_from_directed = 1;
    end else if (ack_junk_pct > 0 && rng_ack.chance(ack_junk_pct)) begin
      ack_data = {ack_status(), 4'(rng_ack.range(BANKS, 15)), 8'(rng_ack.next())};
      ack_valid = 1;
    end else if (!ack_paused && ack_pool.size() > 0) begin
      if (ack_in_order) begin
        ack_data = ack_pool.pop_front();
      end else begin
        index = rng_ack.below(ack_pool.size());
        ack_data = ack_pool[index];
        ack_pool[index] = ack_pool[ack_pool.size() - 1];
        void'(ack_pool.pop_back());
      end
      ack_valid = 1;
    end else begin
      ack_valid = 0;
    end
  endfunction

  always @(negedge clk) begin
    bit [31:0] low;
    bit [31:0] high;
    drive_issue();
    drive_ack();
    desc_ready = desc_ready_pct >= 100 || (desc_ready_pct > 0 && rng_port.chance(desc_ready_pct));
    cpl_ready = cpl_ready_pct >= 100 || (cpl_ready_pct > 0 && rng_port.chance(cpl_ready_pct));
    low = rng_port.next();
    high = rng_port.next();
    credit_in = {high[15:0], low};
  end

  // register ring

  always @(negedge ring_clk) begin
    ring_now = ring_tx.size() > 0 ? ring_tx.pop_front() : '0;
    ring_in = ring_now.value;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
      if (ring_low == 4)
        ring_reset_seen = 1;
    end else begin
      ring_low = 0;
      ring_high++;
    end

    if (ring_reset_seen) begin
      if (ring_prev.capture) begin
        ring_rx = {ring_rx[23:0], ring_out};
        if (ring_prev.last)
          ring_reply[ring_prev.frame] = ring_rx;
      end else if (ring_out !== ring_prev.expected) begin
        fail($sformatf("ring_out %02h, expected %02h (ring cycle %0d, frame %0d)", ring_out, ring_prev.expected,
                       ring_cycle, ring_prev.frame));
      end
    end
    if (ring_prev.last)
      ring_frames_done++;
    if (ring_now.last) begin
      ring_last_edge = ring_cycle;
      if (ring_now.resume)
        hold_expected = 0;
    end
    ring_prev = ring_now;
    ->ring_edge_done;
  end

  // bench steps

  task automatic tick(int count = 1);
    repeat (count) @(edge_done);
  endtask

  task automatic ring_tick(int count = 1);
    repeat (count) @(ring_edge_done);
  endtask

  task automatic wait_ring_until(longint at);
    while (ring_cycle < at)
      @(ring_edge_done);
  endtask

  task automatic ring_frame(bit write, int node, bit [7:0] address, bit [31:0] data, output bit [31:0] reply);
    ring_byte_t entry;
    int frame;
    bit own_read;
    own_read = !write && node == 0;
    ring_frames_sent++;
    frame = ring_frames_sent;

    entry = '0;
    entry.frame = frame;
    entry.value = {1'b1, write, 6'(node)};
    entry.expected = entry.value;
    ring_tx.push_back(entry);
    entry.value = address;
    entry.expected = address;
    ring_tx.push_back(entry);
    for (int i = 3; i >= 0; i--) begin
      entry.value = data[8 * i +: 8];
      entry.expected = entry.value;
      entry.capture = own_read;
      entry.last = i == 0;
      entry.resume = write && node == 0 && address == CTRL && data[0] && i == 0;
      ring_tx.push_back(entry);
    end
    ring_tx.push_back('0);

    while (ring_frames_done < frame)
      @(ring_edge_done);
    reply = own_read ? ring_reply[frame] : data;
    if (own_read)
      ring_reply.delete(frame);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    int number;
    longint last;
    ring_frame(1, 0, address, data, unused);
    if (address == SCRATCH)
      reg_scratch = data;
    if (address == CTRL && data[1]) begin
      number = model.clear_open(cycle);
      last = ring_last_edge;
      fork
        begin
          wait_ring_until(last + 17);
          model.clear_close(number, cycle);
        end
      join_none
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_frame(0, 0, address, rng_ring.next(), value);
  endtask

  task automatic ring_check(bit [7:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  task automatic set_class_mode(bit [3:0] mode);
    model.mode_change(mode, cycle);
    ring_write(CLASS_MODE, {28'h0, mode});
    reg_class_mode = mode;
    wait_ring_until(ring_last_edge + 16);
    model.mode_settled(cycle);
  endtask

  task automatic resume();
    longint last;
    int grace = 0;
    ring_write(CTRL, 32'h1);
    last = ring_last_edge;
    while (issue_ready !== 1'b1) begin
      tick();
      if (ring_cycle > last + 16)
        grace++;
      if (grace > 4) begin
        fail("issue_ready still low 16 ring_clk cycles after the write of CTRL.RESUME");
        break;
      end
    end
    wait_ring_until(last + 16);
    model.mode_settled(cycle);
  endtask

  task automatic startup(bit ring_first, bit bypass = 0, int hold_drop = -1);
    if (rst_n || ring_rst_n) begin
      fork
        @(negedge clk) rst_n = 0;
        @(negedge ring_clk) ring_rst_n = 0;
      join
    end
    ring_tick(6);

    // switched only while both resets are low on both sides of the synchronizers
    scan_mode = bypass;
    ring_tick(2);

    if (ring_first) begin
      @(negedge ring_clk) ring_rst_n = 1;
      ring_tick(3);
      @(negedge clk) rst_n = 1;
    end else begin
      @(negedge clk) rst_n = 1;
      // a drop in the core before the ring's default configuration reaches it
      if (hold_drop >= 0) begin
        tick(5);
        send_drop(hold_drop);
        tick(15);
      end else begin
        tick(20);
      end
      @(negedge ring_clk) ring_rst_n = 1;
    end
    reg_class_mode = 4'hF;
    reg_scratch = 0;
    reg_queue_select = 0;
    model.mode_unknown(4'hF, cycle);
    ring_tick(4);

    ring_check(ID, ID_VALUE, "ID");
    ring_tick(16);
    ring_check(STATUS, 32'h1, "STATUS after power-up");
    resume();
    ring_tick(16);
    ring_check(STATUS, 32'h0, "STATUS after CTRL.RESUME");
  endtask

  // The ring_rst_n fall lands on the negedge that drives the first of these bytes. The first two pass, the
  // next six are taken in reset and come out idle, and the ninth is taken at the third edge after the rise.
  function automatic void ring_reset_bytes();
    ring_byte_t entry;
    for (int i = 0; i < 9; i++) begin
      entry = '0;
      if (i < 2) begin
        entry.value = 8'(rng_ring.below(128));
        entry.expected = entry.value;
      end else if (i < 8) begin
        entry.value = i == 2 ? 8'hC0 : 8'(rng_ring.next()) | {i[0], 7'h0};
      end
      ring_tx.push_back(entry);
    end
  endfunction

  task automatic reset_edges();
    tick(20);
    if (handshake_sample[3:2] !== 2'b11)
      fail("bench: issue_ready and ack_ready not both high with the block idle");
    @(negedge clk) rst_n = 0;
    for (int k = 1; k <= 3; k++) begin
      tick();
      if (handshake_sample[3:2] !== 2'b11)
        fail($sformatf("issue_ready %b and ack_ready %b at the clk edge %0d after rst_n fell, before the core reset",
                       handshake_sample[3], handshake_sample[2], k));
    end
    tick(3);
    @(negedge clk) rst_n = 1;
    tick(4);
    if (handshake_sample[2] !== 1'b1)
      fail("ack_ready low at the fourth clk edge after rst_n rose, with the core out of reset and the block idle");
    resume();
  endtask

  task automatic core_reset_pulse(int length, logic [15:0] first_ack);
    @(negedge clk) rst_n = 0;
    repeat (length - 1)
      @(negedge clk);
    // offered while the reset is still low, so it stands in the first cycle after it
    ack_directed.push_back(first_ack);
    @(negedge clk) rst_n = 1;
  endtask

  function automatic string source_bits(bit [31:0] value);
    string names;
    names = "";
    for (int source = 0; source < 32; source++)
      if (value[source])
        names = {names, names == "" ? "" : ", ", source == UNIT_SOURCE ? "unit" : $sformatf("bank %0d", source)};
    return names == "" ? "none" : names;
  endfunction

  // bits whose drop may have met a clear are not judged
  task automatic check_sources(string when);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] unsure;
    ring_read(ACK_DROP_SOURCES, value);
    expected = 32'(model.sources_set());
    unsure = 32'(model.sources_unsure());
    if ((value & ~unsure) !== expected)
      fail($sformatf("ACK_DROP_SOURCES reads %08h (%s) %s, expected %08h (%s)%s", value, source_bits(value),
                     when, expected, source_bits(expected),
                     unsure != 0 ? $sformatf(", %s either", source_bits(unsure)) : ""));
  endtask

  task automatic check_counters();
    ring_tick(17);
    ring_check(ISSUE_COUNT, model.issues, "ISSUE_COUNT");
    ring_check(CPL_COUNT, model.completions, "CPL_COUNT");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS");
    check_sources("at the end of a phase");
  endtask

  // queue depth

  task automatic select_queue(int queue_id, bit enable);
    reg_queue_select = {enable, 22'h0, 9'(queue_id)};
    ring_write(QUEUE_SELECT, reg_queue_select);
  endtask

  // the selection reaches the core within 16 ring_clk cycles and the next copy within 16 more
  task automatic wait_sample();
    wait_ring_until(ring_last_edge + 16);
    ring_tick(17);
  endtask

  task automatic wait_at_rest();
    longint waited = 0;
    while (cycle - last_busy < REST_CYCLES) begin
      tick();
      if (++waited > 5 * REST_CYCLES) begin
        fail("bench: the ports did not come to rest");
        break;
      end
    end
  endtask

  function automatic bit at_rest();
    return cycle - last_busy >= REST_CYCLES;
  endfunction

  function automatic string depth_fields(bit [31:0] value);
    return $sformatf("%08h (VALID %b, QUEUE %0d, DEPTH %0d)", value, value[31], value[24:16], value[11:0]);
  endfunction

  // a sample shown for a queue at rest must hold its depth
  function automatic bit depth_matches(bit [31:0] value);
    return !at_rest() || int'(value[11:0]) == model.depth(int'(value[24:16]));
  endfunction

  task automatic check_depth(int queue_id, string when);
    bit [31:0] value;
    ring_read(QUEUE_DEPTH, value);
    if (value[31] !== 1'b1 || int'(value[24:16]) != queue_id)
      fail($sformatf("QUEUE_DEPTH reads %s %s, expected a sample of queue %0d", depth_fields(value), when, queue_id));
    else if (!depth_matches(value))
      fail($sformatf("QUEUE_DEPTH reads %s %s, the queue holds %0d operations from its oldest not acknowledged",
                     depth_fields(value), when, model.depth(queue_id)));
  endtask

  task automatic check_depth_invalid(string when);
    bit [31:0] value;
    ring_read(QUEUE_DEPTH, value);
    if (value[31] !== 1'b0)
      fail($sformatf("QUEUE_DEPTH reads %s %s, VALID must be clear", depth_fields(value), when));
  endtask

  // Selects a queue at rest and checks the read straight after the write, which may still show the previous
  // sample, and the read once a copy has followed.
  task automatic sample_queue(int queue_id, string state);
    bit [31:0] previous;
    bit [31:0] value;
    string when;
    previous = reg_queue_select;
    select_queue(queue_id, 1);
    when = $sformatf("straight after QUEUE_SELECT went from %08h to %08h", previous, reg_queue_select);
    ring_read(QUEUE_DEPTH, value);
    if (!previous[31]) begin
      if (value[31] === 1'b1 && int'(value[24:16]) != queue_id)
        fail($sformatf("QUEUE_DEPTH reads %s %s, VALID must stay clear until the first sample", depth_fields(value),
                       when));
    end else if (value[31] !== 1'b1 || (int'(value[24:16]) != queue_id && value[24:16] != previous[8:0])) begin
      fail($sformatf("QUEUE_DEPTH reads %s %s, expected a sample of either queue", depth_fields(value), when));
    end
    if (value[31] === 1'b1 && !depth_matches(value))
      fail($sformatf("QUEUE_DEPTH reads %s %s, the queue holds %0d", depth_fields(value), when,
                     model.depth(int'(value[24:16]))));
    wait_sample();
    check_depth(queue_id, $sformatf("for the %s queue %0d", state, queue_id));
    ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT while sampling");
  endtask

  task automatic traffic(int source, int delay_min, int delay_max, bit in_order);
    auto_ack = 1;
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    ack_in_order = in_order;
    source_mode = source;
  endtask

  function automatic bit ack_queues_empty();
    for (int i = 0; i < WHEEL; i++)
      if (ack_wheel[i].size() > 0)
        return 0;
    return ack_pool.size() == 0 && ack_directed.size() == 0 && !ack_valid;
  endfunction

  // stop issuing, acknowledge everything and wait for every completion
  task automatic drain(int limit = 4000);
    ct_op op;
    int waited = 0;
    source_mode = SOURCE_OFF;
    issue_gap_pct = 0;
    ack_junk_pct = 0;
    ack_paused = 0;
    ack_everything = 1;
    auto_ack = 1;
    ack_delay_min = 0;
    ack_delay_max = 16;
    desc_ready_pct = 100;
    cpl_ready_pct = 100;
    foreach (model.by_cookie[cookie]) begin
      op = model.by_cookie[cookie];
      if (op.described && !op.acked && !op.ack_planned)
        schedule_ack(op, rng_ack.range(0, 16));
    end
    while (!(model.idle() && issue_directed.size() == 0 && !issue_valid && ack_queues_empty())) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("drain: %0d operations outstanding and %0d without completion after %0d cycles",
                       model.outstanding, model.uncompleted, limit));
        model.show_pending(8);
        break;
      end
    end
    ack_everything = 0;
    auto_ack = 0;
  endtask

  task automatic measure(int window, output int issue_rate, output int ack_rate);
    longint issues;
    longint acks;
    longint idle;
    longint issue_stalls;
    longint ack_stalls;
    longint completions;
    longint waiting;
    issues = issue_total;
    acks = ack_total;
    idle = ack_idle_total;
    issue_stalls = issue_stall_total;
    ack_stalls = ack_stall_total;
    completions = cpl_total;
    waiting = ack_total - model.total_drops - cpl_total;
    tick(window);
    issue_rate = int'((issue_total - issues) * 100 / longint'(window));
    ack_rate = int'((ack_total - acks) * 100 / longint'(window));
    if (ack_idle_total != idle)
      $display("note: the bench had no acknowledgment to give in %0d cycles of the window", ack_idle_total - idle);
    if (issue_stall_total != issue_stalls || ack_stall_total != ack_stalls)
      $display("note: in a window of %0d cycles issue_ready was low in %0d and ack_ready in %0d with a word offered",
               window, issue_stall_total - issue_stalls, ack_stall_total - ack_stalls);
    $display("note: %0d completions in the window, %0d acknowledged operations without completion at its start and %0d at its end",
             cpl_total - completions, waiting, ack_total - model.total_drops - cpl_total);
  endtask

  function automatic void shuffle(ref ct_op ops[$]);
    int index;
    ct_op op;
    for (int i = ops.size() - 1; i > 0; i--) begin
      index = rng_test.below(i + 1);
      op = ops[i];
      ops[i] = ops[index];
      ops[index] = op;
    end
  endfunction

  // cpl_ready low for long stretches until cpl_stalling is cleared
  task automatic start_cpl_stalls(int low_max, int high_max);
    cpl_stalling = 1;
    fork
      while (cpl_stalling) begin
        cpl_ready_pct = 0;
        tick(rng_port.range(10, low_max));
        cpl_ready_pct = 100;
        tick(rng_port.range(2, high_max));
      end
    join_none
  endtask

  // directed operations

  function automatic bit [31:0] issue_op(int destination, int class_id, bit fence = 0);
    logic [71:0] word;
    word = make_word(destination, class_id, fence, rng_word.below(3));
    manual_cookie[word[43:12]] = 1;
    issue_directed.push_back(word);
    return word[43:12];
  endfunction

  function automatic ct_op op_of(bit [31:0] cookie);
    ct_op op;
    op = model.find(cookie);
    if (op == null)
      fail($sformatf("bench: operation %08h was never taken", cookie));
    return op;
  endfunction

  function automatic void ack_op(bit [31:0] cookie, int status = -1);
    ct_op op;
    op = op_of(cookie);
    if (op == null)
      return;
    if (!op.described) begin
      fail($sformatf("bench: acknowledgment for %s before its descriptor", op.name()));
      return;
    end
    op.ack_planned = 1;
    ack_directed.push_back({status < 0 ? ack_status() : 4'(status), op.tag});
  endfunction

  task automatic wait_taken(bit [31:0] cookie, int limit = 200);
    int waited = 0;
    while (model.find(cookie) == null) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("operation %08h not taken within %0d cycles", cookie, limit));
        break;
      end
    end
  endtask

  task automatic wait_described(bit [31:0] cookie, int limit = 200);
    ct_op op;
    int waited = 0;
    wait_taken(cookie, limit);
    op = model.find(cookie);
    while (op != null && !op.described) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("no descriptor for %s within %0d cycles", op.name(), limit));
        break;
      end
    end
  endtask

  task automatic wait_completed(bit [31:0] cookie, int limit = 500);
    ct_op op;
    int waited = 0;
    op = op_of(cookie);
    while (op != null && !op.completed) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("no completion for %s within %0d cycles of the wait", op.name(), limit));
        model.show_pending(4);
        break;
      end
    end
  endtask

  task automatic wait_directed_acks();
    int waited = 0;
    while (ack_directed.size() > 0 || (ack_valid && ack_from_directed && !ack_fired)) begin
      tick();
      if (++waited > 20000) begin
        fail("directed acknowledgments not taken");
        break;
      end
    end
    tick();
  endtask

  function automatic void expect_held(bit [31:0] cookie, string why);
    ct_op op;
    op = model.find(cookie);
    if (op != null && op.described)
      fail($sformatf("descriptor of %s left, %s", op.name(), why));
  endfunction

  function automatic void expect_completed(bit [31:0] cookie, bit completed, string why);
    ct_op op;
    op = op_of(cookie);
    if (op != null && op.completed != completed)
      fail($sformatf("%s %s, %s", op.name(), completed ? string'("has no completion") : string'("completed"), why));
  endfunction

  task automatic expect_issue_stalled(int cycles, string why);
    int high = 0;
    for (int i = 0; i < cycles; i++) begin
      tick();
      if (handshake_sample[3] === 1'b1)
        high++;
    end
    if (high > 0)
      fail($sformatf("issue_ready high in %0d of %0d cycles while %s", high, cycles, why));
  endtask

  function automatic int latency(longint from_edge, longint to_edge);
    return int'(to_edge - from_edge);
  endfunction

  // runs

  task automatic test_workload();
    int issue_rate;
    int ack_rate;
    startup(0);
    set_class_mode(4'b0101);

    // hold acknowledgments back first so that the bench always has one to give
    ack_paused = 1;
    traffic(SOURCE_ALL, 20, 300, 0);
    tick(500);
    ack_paused = 0;
    tick(1000);
    measure(4000, issue_rate, ack_rate);
    tick(500);

    drain();
    check_counters();
    $display("FIGURE issue_rate_pct %0d", issue_rate);
    $display("FIGURE ack_rate_pct %0d", ack_rate);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_one_class();
    int random_issue;
    int random_ack;
    int order_issue;
    int order_ack;
    startup(1);
    source_class = 2;

    ack_paused = 1;
    traffic(SOURCE_CLASS, 20, 300, 0);
    tick(500);
    ack_paused = 0;
    tick(300);
    measure(2000, random_issue, random_ack);

    ack_in_order = 1;
    ack_delay_min = 150;
    ack_delay_max = 150;
    tick(800);
    measure(2000, order_issue, order_ack);

    drain();
    check_counters();
    $display("FIGURE one_class_random_issue_rate_pct %0d", random_issue);
    $display("FIGURE one_class_random_ack_rate_pct %0d", random_ack);
    $display("FIGURE one_class_in_order_issue_rate_pct %0d", order_issue);
    $display("FIGURE one_class_in_order_ack_rate_pct %0d", order_ack);
    $display("FIGURE one_class_issue_rate_pct %0d", random_issue < order_issue ? random_issue : order_issue);
    $display("FIGURE one_class_ack_rate_pct %0d", random_ack < order_ack ? random_ack : order_ack);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic fill_every_tag(int destination, int class_id);
    bit seen[4096] = '{default: 0};
    int distinct = 0;
    int banks_seen[16] = '{default: 0};
    longint described;
    int waited = 0;
    ct_op op;

    auto_ack = 0;
    described = desc_total;
    source_dest = destination;
    source_class = class_id;
    source_mode = SOURCE_QUEUE;
    while (desc_total - described < 2048) begin
      tick();
      if (++waited > 6000) begin
        fail($sformatf("only %0d of 2048 tags given out", desc_total - described));
        break;
      end
    end
    source_mode = SOURCE_OFF;

    // the word now offered must wait because no tag is left
    expect_issue_stalled(200, "every tag is outstanding");
    if (desc_total - described != 2048)
      fail($sformatf("%0d descriptors with 2048 operations outstanding and no acknowledgment",
                     desc_total - described));
    foreach (model.by_cookie[cookie]) begin
      op = model.by_cookie[cookie];
      if (op.described && !op.retired && !seen[op.tag]) begin
        seen[op.tag] = 1;
        distinct++;
        banks_seen[op.tag[11:8]]++;
      end
    end
    if (distinct != 2048)
      fail($sformatf("2048 operations outstanding hold %0d distinct tags", distinct));
    for (int bank = 0; bank < BANKS; bank++)
      if (banks_seen[bank] != 256)
        fail($sformatf("bank %0d holds %0d of the outstanding tags, expected 256", bank, banks_seen[bank]));
  endtask

  task automatic test_one_queue();
    int order_issue;
    int order_ack;
    int random_issue;
    int random_ack;
    int quick_issue;
    int quick_ack;
    startup(0);
    source_dest = 77;
    source_class = 1;

    ack_paused = 1;
    traffic(SOURCE_QUEUE, 60, 60, 1);
    tick(300);
    ack_paused = 0;
    tick(300);
    measure(2000, order_issue, order_ack);

    ack_in_order = 0;
    ack_delay_min = 20;
    ack_delay_max = 300;
    tick(600);
    measure(2000, random_issue, random_ack);
    drain();

    // back to back, acknowledged as soon as the descriptor is seen
    traffic(SOURCE_QUEUE, 0, 0, 1);
    tick(200);
    measure(1500, quick_issue, quick_ack);
    drain();

    fill_every_tag(77, 1);
    drain(8000);
    check_counters();

    $display("FIGURE one_queue_in_order_issue_rate_pct %0d", order_issue);
    $display("FIGURE one_queue_in_order_ack_rate_pct %0d", order_ack);
    $display("FIGURE one_queue_random_issue_rate_pct %0d", random_issue);
    $display("FIGURE one_queue_random_ack_rate_pct %0d", random_ack);
    $display("FIGURE one_queue_immediate_issue_rate_pct %0d", quick_issue);
    $display("FIGURE one_queue_issue_rate_pct %0d", random_issue < order_issue ? random_issue : order_issue);
    $display("FIGURE one_queue_ack_rate_pct %0d", random_ack < order_ack ? random_ack : order_ack);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic fence_classes(int destination, int class_id, bit strict);
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    bit [31:0] fenced;
    bit [31:0] after;
    string why;
    why = strict ? "strict, the oldest is not acknowledged" : "relaxed, acknowledged";

    first = issue_op(destination, class_id);
    second = issue_op(destination, class_id);
    third = issue_op(destination, class_id);
    fenced = issue_op(destination, class_id, 1);
    after = issue_op(destination, class_id);
    wait_described(third);
    ack_op(third);
    ack_op(second);
    tick(40);
    expect_completed(second, !strict, why);
    expect_completed(third, !strict, why);
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");
    expect_held(after, "it follows a held fence of its queue");

    ack_op(first);
    wait_described(fenced, 60);
    wait_described(after, 60);
    ack_op(after);
    ack_op(fenced);
    wait_completed(after);
    wait_completed(fenced);
  endtask

  // words offered behind one that waits at the head of the issue buffer
  task automatic expect_buffer_full(bit [31:0] waiting, bit [31:0] behind[$], string why);
    int words;
    ct_op op;
    wait_taken(waiting);
    op = op_of(waiting);
    if (op == null)
      return;
    tick(40);
    words = int'(model.total_issues - op.number) + 1;
    if (words != 3)
      fail($sformatf("%0d words taken from %s on while %s, the issue buffer holds three", words, op.name(), why));
    expect_issue_stalled(60, $sformatf("the issue buffer is full and %s", why));
    expect_held(waiting, why);
    foreach (behind[i])
      expect_held(behind[i], $sformatf("it is behind %s", op.name()));
  endtask

  // A fence behind one operation is released by its walker after that operation is acknowledged. The other
  // release is a fence to an empty queue, released at append (pair 0 and 1), or a second fence behind one
  // operation in a queue of the other walker (pair 2 and 3).
  task automatic fence_releases_meet(int offset, int pair);
    bit [31:0] first;
    bit [31:0] fenced;
    bit [31:0] other_first;
    bit [31:0] other;
    int destination;
    int class_id;
    destination = 84 + pair % 2;
    class_id = (offset + 10) % 4;
    first = issue_op(destination, class_id);
    fenced = issue_op(destination, class_id, 1);
    if (pair >= 2) begin
      other_first = issue_op(destination + 3, class_id);
      other = issue_op(destination + 3, class_id, 1);
      wait_described(other_first);
    end
    wait_described(first);
    tick(12);
    if (offset >= 0) begin
      ack_op(first);
      tick(offset);
      if (pair >= 2)
        ack_op(other_first);
      else
        other = issue_op(destination + 6, class_id, 1);
    end else begin
      if (pair >= 2)
        ack_op(other_first);
      else
        other = issue_op(destination + 6, class_id, 1);
      tick(-offset);
      ack_op(first);
    end
    wait_described(fenced, 60);
    wait_described(other, 60);
    ack_op(fenced);
    ack_op(other);
    wait_completed(fenced);
    wait_completed(other);
  endtask

  task automatic test_fences();
    bit [31:0] fenced;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] next;
    bit [31:0] other[6];
    bit [31:0] behind[$];
    bit [31:0] earlier[4];
    bit [31:0] held_fence[4];
    bit [31:0] fifth;
    bit [31:0] background[$];
    ct_op op;
    int each;
    int fence_latency = 0;

    startup(0);
    auto_ack = 0;

    // fenced operation to an empty queue, nothing else in flight
    for (int i = 0; i < 8; i++) begin
      fenced = issue_op(20 + i, i % 4, 1);
      wait_described(fenced, 50);
      op = op_of(fenced);
      each = latency(op.issue_edge, op.desc_edge);
      if (each != 10)
        fail($sformatf("fenced descriptor of %s to an empty queue left at T + %0d, not T + 10", op.name(), each));
      if (each > fence_latency)
        fence_latency = each;
      ack_op(fenced);
      wait_completed(fenced);
    end
    $display("FIGURE fence_empty_latency_cycles %0d", fence_latency);

    // words of its queue right behind it wait for its launch
    fenced = issue_op(28, 1, 1);
    first = issue_op(28, 1);
    second = issue_op(28, 1);
    next = issue_op(29, 2);
    wait_described(next, 60);
    ack_op(second);
    ack_op(first);
    ack_op(next);
    ack_op(fenced);
    wait_completed(second);
    wait_completed(next);

    // fence behind pending operations, acknowledged in reverse
    first = issue_op(30, 0);
    second = issue_op(30, 0);
    fenced = issue_op(30, 0, 1);
    wait_described(second);
    tick(100);
    expect_held(fenced, "two earlier operations of its queue are outstanding");
    ack_op(second);
    tick(40);
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");
    ack_op(first);
    wait_described(fenced, 60);
    ack_op(fenced);
    wait_completed(fenced);

    // a held fence stops its own queue while the others go on
    first = issue_op(40, 1);
    fenced = issue_op(40, 1, 1);
    wait_described(first);
    for (int i = 0; i < 6; i++)
      other[i] = issue_op(41 + i, i % 4);
    for (int i = 0; i < 6; i++)
      wait_described(other[i]);
    for (int i = 0; i < 6; i++)
      ack_op(other[i]);
    for (int i = 0; i < 6; i++)
      wait_completed(other[i]);
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");

    // the next word of that queue waits at the head and fills the issue buffer behind it
    next = issue_op(40, 1);
    behind.delete();
    for (int i = 0; i < 5; i++)
      behind.push_back(issue_op(42 + i, i % 4, i == 3));
    expect_buffer_full(next, behind, "a held fence of its queue waits");
    ack_op(first);
    wait_described(fenced, 60);
    wait_described(next, 60);
    foreach (behind[i])
      wait_described(behind[i], 60);
    ack_op(fenced);
    ack_op(next);
    foreach (behind[i])
      ack_op(behind[i]);
    foreach (behind[i])
      wait_completed(behind[i]);
    wait_completed(next);

    // a second fence to a queue that already holds one
    first = issue_op(50, 2);
    fenced = issue_op(50, 2, 1);
    second = issue_op(50, 2, 1);
    behind.delete();
    for (int i = 0; i < 4; i++)
      behind.push_back(issue_op(51 + i, i));
    wait_described(first);
    expect_buffer_full(second, behind, "a held fence of its queue waits");
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");
    ack_op(first);
    wait_described(fenced, 60);
    foreach (behind[i])
      wait_described(behind[i], 60);
    tick(60);
    expect_held(second, "the earlier fenced operation is not acknowledged");
    foreach (behind[i])
      ack_op(behind[i]);
    ack_op(fenced);
    wait_described(second, 60);
    ack_op(second);
    wait_completed(second);
    foreach (behind[i])
      wait_completed(behind[i]);

    // four held fences fill the slots and a fifth waits at the head
    for (int i = 0; i < 4; i++) begin
      earlier[i] = issue_op(60 + i, 3);
      held_fence[i] = issue_op(60 + i, 3, 1);
    end
    fifth = issue_op(70, 3, 1);
    behind.delete();
    for (int i = 0; i < 4; i++)
      behind.push_back(issue_op(71 + i, i));
    for (int i = 0; i < 4; i++)
      wait_described(earlier[i]);
    expect_buffer_full(fifth, behind, "four fenced operations are held");
    ack_op(earlier[2]);
    wait_described(held_fence[2], 60);
    wait_described(fifth, 60);
    foreach (behind[i])
      wait_described(behind[i], 60);
    for (int i = 0; i < 4; i++)
      if (i != 2)
        expect_held(held_fence[i], "the oldest operation of its queue is not acknowledged");
    for (int i = 0; i < 4; i++)
      if (i != 2)
        ack_op(earlier[i]);
    for (int i = 0; i < 4; i++)
      wait_described(held_fence[i], 60);
    for (int i = 0; i < 4; i++)
      ack_op(held_fence[i]);
    foreach (behind[i])
      ack_op(behind[i]);
    ack_op(fifth);
    wait_completed(fifth);

    // with 33 operations outstanding in every bank, fences take slots from 33 up, and are released both at
    // append and by the walkers
    for (int i = 0; i < 264; i++)
      background.push_back(issue_op(96 + i % 12, 3));
    wait_described(background[263], 400);
    for (int round = 0; round < 16; round++) begin
      first = issue_op(84 + round % 4, round / 4);
      fenced = issue_op(84 + round % 4, round / 4, 1);
      second = issue_op(88 + round % 4, round / 4, 1);
      wait_described(first);
      wait_described(second);
      tick(12);
      expect_held(fenced, "the oldest operation of its queue is not acknowledged");
      ack_op(second);
      ack_op(first);
      wait_described(fenced, 60);
      ack_op(fenced);
      wait_completed(fenced);
      wait_completed(second);
    end

    // two releases close together: a walker release against a release at append, and the two walkers
    for (int offset = -10; offset <= 10; offset++)
      for (int pair = 0; pair < 4; pair++)
        fence_releases_meet(offset, pair);

    foreach (background[i])
      ack_op(background[i]);
    foreach (background[i])
      wait_completed(background[i]);

    // fences with relaxed and strict classes
    set_class_mode(4'b1101);
    fence_classes(80, 1, 0);
    fence_classes(81, 0, 1);
    set_class_mode(4'hF);

    drain();
    check_counters();

    // walker releases of tags with bit 5 set
    fence_parks_high_slots();
    drain();
    check_counters();

    // four releases within two cycles
    fence_release_bursts();
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Fences of even destinations behind pending operations, on slots from 32 up, so that bit 5 of the tag
  // released by the walker that parks on them is set. A fence of an odd queue and, every fourth round, a
  // fence to an empty queue are released close to them.
  task automatic fence_parks_high_slots();
    bit [31:0] background[$];
    bit [31:0] first[3];
    bit [31:0] second[3];
    bit [31:0] fenced[3];
    bit [31:0] empty_fence;
    int destination[3] = '{64, 66, 69};
    ct_op op;
    int high = 0;

    for (int i = 0; i < 256; i++)
      background.push_back(issue_op(96 + i % 12, 3));
    wait_described(background[255], 400);

    for (int round = 0; round < 24; round++) begin
      for (int q = 0; q < 3; q++) begin
        first[q] = issue_op(destination[q], round % 4);
        second[q] = issue_op(destination[q], round % 4);
        fenced[q] = issue_op(destination[q], round % 4, 1);
      end
      for (int q = 0; q < 3; q++)
        wait_described(second[q]);
      tick(12);
      for (int q = 0; q < 3; q++)
        expect_held(fenced[q], "the earlier operations of its queue are not acknowledged");

      // rounds alternate between a release on the last acknowledgment and one at the end of a chase
      if (round % 2 == 0) begin
        for (int q = 0; q < 3; q++)
          ack_op(first[q]);
        wait_directed_acks();
        tick(round % 3);
        for (int q = 0; q < 3; q++)
          ack_op(second[q]);
      end else begin
        for (int q = 0; q < 3; q++)
          ack_op(second[q]);
        wait_directed_acks();
        tick(round % 3);
        for (int q = 0; q < 3; q++)
          ack_op(first[q]);
      end
      if (round % 4 == 3)
        empty_fence = issue_op(70, round % 4, 1);
      for (int q = 0; q < 3; q++)
        wait_described(fenced[q], 60);
      for (int q = 0; q < 3; q++) begin
        op = op_of(fenced[q]);
        if (op != null && q < 2 && op.tag[5])
          high++;
        ack_op(fenced[q]);
      end
      if (round % 4 == 3) begin
        wait_described(empty_fence, 60);
        ack_op(empty_fence);
        wait_completed(empty_fence);
      end
      for (int q = 0; q < 3; q++)
        wait_completed(fenced[q]);
    end

    $display("note: %0d fences of even destinations released by a park on a slot with bit 5 set", high);
    if (high < 24)
      fail($sformatf("bench: only %0d fences of even destinations on a slot with bit 5 set", high));
    foreach (background[i])
      ack_op(background[i]);
    foreach (background[i])
      wait_completed(background[i]);
  endtask

  // Four fences on slots from 32 up are released close together: a fence behind one operation in an odd and
  // in an even queue, released when their walkers park after the two acknowledgments, and fences to an empty
  // odd and even queue, released at append. The issues are swept against the acknowledgments. Where the odd
  // pair is released in one cycle and the even pair in the next, the even park release is third in line.
  // With at most four fences held, a release can be no further back than that.
  task automatic fence_release_bursts();
    bit [31:0] background[$];
    bit [31:0] odd_first;
    bit [31:0] odd_fence;
    bit [31:0] even_first;
    bit [31:0] even_fence;
    bit [31:0] odd_empty;
    bit [31:0] even_empty;
    ct_op park;
    ct_op empty;
    int park_latency[$];
    int empty_latency[$];
    int gap[$];
    bit high[$];
    int class_id;
    int alone;
    int third = 0;

    for (int i = 0; i < 256; i++)
      background.push_back(issue_op(96 + i % 12, 3));
    wait_described(background[255], 400);

    // tags come round every fourth burst, so each offset is run twice in all four classes
    for (int offset = -4; offset <= 6; offset++)
      for (int round = 0; round < 8; round++) begin
        class_id = round % 4;
        odd_first = issue_op(75, class_id);
        odd_fence = issue_op(75, class_id, 1);
        even_first = issue_op(76, class_id);
        even_fence = issue_op(76, class_id, 1);
        wait_described(odd_first);
        wait_described(even_first);
        tick(12);
        expect_held(odd_fence, "the oldest operation of its queue is not acknowledged");
        expect_held(even_fence, "the oldest operation of its queue is not acknowledged");

        if (offset >= 0) begin
          ack_op(odd_first);
          ack_op(even_first);
          tick(offset);
          odd_empty = issue_op(77, class_id, 1);
          even_empty = issue_op(78, class_id, 1);
        end else begin
          odd_empty = issue_op(77, class_id, 1);
          even_empty = issue_op(78, class_id, 1);
          tick(-offset);
          ack_op(odd_first);
          ack_op(even_first);
        end
        wait_described(odd_fence, 60);
        wait_described(even_fence, 60);
        wait_described(odd_empty, 60);
        wait_described(even_empty, 60);

        park = op_of(even_fence);
        empty = op_of(even_empty);
        if (park != null && empty != null) begin
          high.push_back(park.tag[5]);
          park_latency.push_back(latency(op_of(even_first).ack_edge, park.desc_edge));
          empty_latency.push_back(latency(empty.issue_edge, empty.desc_edge));
          gap.push_back(latency(empty.desc_edge, park.desc_edge));
        end
        ack_op(odd_fence);
        ack_op(even_fence);
        ack_op(odd_empty);
        ack_op(even_empty);
        wait_completed(odd_fence);
        wait_completed(even_fence);
        wait_completed(odd_empty);
        wait_completed(even_empty);
      end

    // the park release waited two cycles in line behind the odd park and the even append release
    alone = park_latency.min()[0];
    foreach (park_latency[i]) begin
      if (high[i] && park_latency[i] == alone + 2 && empty_latency[i] == 11 && gap[i] == 1)
        third++;
    end
    $display("note: %0d even park releases on a slot with bit 5 set were third in the release line", third);
    if (third < 2)
      fail($sformatf("bench: only %0d even park releases third in the release line", third));
    foreach (background[i])
      ack_op(background[i]);
    foreach (background[i])
      wait_completed(background[i]);
  endtask

  task automatic test_modes();
    bit [31:0] head[4];
    bit [31:0] later[4];
    bit [31:0] last[4];
    bit [31:0] old_head[2];
    bit [31:0] old_later[2];
    bit [31:0] new_later[2];
    bit [31:0] fresh_head[2];
    bit [31:0] fresh_later[2];
    bit relaxed;

    startup(1);
    auto_ack = 0;
    set_class_mode(4'b1010);

    // later operations acknowledged while the oldest waits
    for (int c = 0; c < 4; c++) begin
      head[c] = issue_op(90, c);
      later[c] = issue_op(90, c);
      last[c] = issue_op(90, c);
    end
    for (int c = 0; c < 4; c++)
      wait_described(last[c]);
    for (int c = 0; c < 4; c++) begin
      ack_op(last[c]);
      ack_op(later[c]);
    end
    tick(40);
    for (int c = 0; c < 4; c++) begin
      relaxed = !reg_class_mode[c];
      expect_completed(later[c], relaxed, relaxed ? "relaxed, acknowledged" : "strict, the oldest is not acknowledged");
      expect_completed(last[c], relaxed, relaxed ? "relaxed, acknowledged" : "strict, the oldest is not acknowledged");
    end
    for (int c = 0; c < 4; c++)
      ack_op(head[c]);
    for (int c = 0; c < 4; c++)
      wait_completed(last[c]);

    // mixed traffic over sixteen queues
    source_dest = 100;
    source_span = 4;
    traffic(SOURCE_SPAN, 5, 80, 0);
    issue_gap_pct = 30;
    tick(1500);

    // class 0 turns strict and class 1 relaxed while traffic runs
    for (int c = 0; c < 2; c++) begin
      old_head[c] = issue_op(110 + c, c);
      old_later[c] = issue_op(110 + c, c);
    end
    for (int c = 0; c < 2; c++)
      wait_described(old_later[c]);
    set_class_mode(4'b0101);
    for (int c = 0; c < 2; c++) begin
      new_later[c] = issue_op(110 + c, c);
      fresh_head[c] = issue_op(112 + c, c);
      fresh_later[c] = issue_op(112 + c, c);
    end
    for (int c = 0; c < 2; c++) begin
      wait_described(new_later[c]);
      wait_described(fresh_later[c]);
    end
    for (int c = 0; c < 2; c++) begin
      ack_op(old_later[c]);
      ack_op(new_later[c]);
      ack_op(fresh_later[c]);
    end
    tick(40);
    expect_completed(old_later[0], 1, "class 0 was relaxed when it was taken");
    expect_completed(new_later[0], 0, "class 0 was strict when it was taken");
    expect_completed(fresh_later[0], 0, "class 0 was strict when it was taken");
    expect_completed(old_later[1], 0, "class 1 was strict when it was taken");
    expect_completed(new_later[1], 1, "class 1 was relaxed when it was taken");
    expect_completed(fresh_later[1], 1, "class 1 was relaxed when it was taken");
    for (int c = 0; c < 2; c++) begin
      ack_op(old_head[c]);
      ack_op(fresh_head[c]);
    end
    for (int c = 0; c < 2; c++) begin
      wait_completed(new_later[c]);
      wait_completed(fresh_later[c]);
    end
    tick(1000);

    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_errors();
    bit [31:0] cookies[$];
    bit [31:0] first;
    bit [31:0] fenced;
    bit [31:0] earlier[4];
    bit [31:0] held_fence[4];
    bit [31:0] fillers[$];
    int bank;
    bit listed;
    int shared_bank = 0;
    bit [11:0] used_tags[$];
    bit [11:0] tag;
    ct_op op;
    ct_op order[$];
    int gap;
    longint drops;
    longint issue_stalls;
    longint ack_stalls;

    startup(0);
    auto_ack = 0;

    // tags never given out, and banks out of range
    for (int i = 0; i < 48; i++)
      ack_directed.push_back({ack_status(), 4'(rng_test.below(BANKS)), 8'(rng_test.next())});
    for (int i = 0; i < 16; i++)
      ack_directed.push_back({ack_status(), 4'(rng_test.range(BANKS, 15)), 8'(rng_test.next())});
    wait_directed_acks();
    if (model.drops != 64)
      fail($sformatf("bench: %0d of 64 acknowledgments of unused tags counted as drops", model.drops));
    check_counters();

    // tags freed after use
    traffic(SOURCE_ALL, 5, 60, 0);
    tick(300);
    drain();
    foreach (model.by_cookie[cookie])
      if (used_tags.size() < 64)
        used_tags.push_back(model.by_cookie[cookie].tag);
    foreach (used_tags[i])
      ack_directed.push_back({ack_status(), used_tags[i]});
    wait_directed_acks();
    check_counters();

    // every tag but one acknowledged while a held fenced operation holds one of them
    first = issue_op(5, 2);
    fenced = issue_op(5, 2, 1);
    wait_described(first);
    wait_taken(fenced);
    tick(20);
    op = op_of(first);
    for (int t = 0; t < BANKS * 256; t++)
      if (t != int'(op.tag))
        ack_directed.push_back({ack_status(), 12'(t)});
    for (int i = 0; i < 32; i++)
      ack_directed.push_back({ack_status(), 4'(rng_test.range(BANKS, 15)), 8'(rng_test.next())});
    drops = model.total_drops;
    wait_directed_acks();
    tick(30);
    if (model.total_drops - drops != BANKS * 256 - 1 + 32)
      fail($sformatf("bench: %0d of %0d sweep acknowledgments counted as drops", model.total_drops - drops,
                     BANKS * 256 - 1 + 32));
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");
    check_counters();
    ack_op(first);
    wait_described(fenced, 60);
    ack_op(fenced);
    wait_completed(fenced);

    // Four held fences eight launches apart share a bank under round-robin bank choice. The launch 32 after
    // the first fence shows that bank, and all its tags are acknowledged. Each round moves the fences one bank.
    for (int round = 0; round < BANKS; round++) begin
      fillers.delete();
      for (int k = 0; k < 4; k++)
        earlier[k] = issue_op(13 + k, 0);
      for (int i = 0; i < round; i++)
        fillers.push_back(issue_op(12, 2));
      for (int position = 0; position <= 32; position++)
        if (position % 8 == 0 && position < 32)
          held_fence[position / 8] = issue_op(13 + position / 8, 0, 1);
        else
          fillers.push_back(issue_op(12, 2));
      wait_described(fillers[fillers.size() - 1]);
      op = op_of(fillers[fillers.size() - 1]);
      bank = op == null ? 0 : int'(op.tag[11:8]);
      foreach (fillers[i])
        ack_op(fillers[i]);
      wait_completed(fillers[fillers.size() - 1]);
      used_tags.delete();
      for (int k = 0; k < 4; k++) begin
        op = op_of(earlier[k]);
        if (op != null)
          used_tags.push_back(op.tag);
      end
      for (int slot = 0; slot < 256; slot++) begin
        tag = {4'(bank), 8'(slot)};
        listed = 0;
        foreach (used_tags[i])
          if (used_tags[i] == tag)
            listed = 1;
        if (!listed)
          ack_directed.push_back({ack_status(), tag});
      end
      wait_directed_acks();
      for (int k = 0; k < 4; k++)
        expect_held(held_fence[k], "the oldest operation of its queue is not acknowledged");
      for (int k = 0; k < 4; k++)
        ack_op(earlier[k]);
      for (int k = 0; k < 4; k++) begin
        wait_described(held_fence[k], 60);
        ack_op(held_fence[k]);
      end
      for (int k = 0; k < 4; k++) begin
        wait_completed(held_fence[k]);
        op = op_of(held_fence[k]);
        if (op != null && int'(op.tag[11:8]) == bank)
          shared_bank++;
      end
    end
    $display("note: %0d of %0d fences held four to a bank were in the swept bank", shared_bank, 4 * BANKS);
    check_counters();

    // repeated acknowledgments, back to back and a few cycles apart
    for (int i = 0; i < 24; i++)
      cookies.push_back(issue_op(6 + i % 3, i % 4));
    foreach (cookies[i])
      wait_described(cookies[i]);
    foreach (cookies[i])
      order.push_back(op_of(cookies[i]));
    shuffle(order);
    foreach (order[i]) begin
      gap = rng_test.below(5);
      ack_op(order[i].cookie);
      if (gap == 0)
        ack_directed.push_back({ack_status(), order[i].tag});
      if (i >= 2)
        ack_directed.push_back({ack_status(), order[i - 2].tag});
    end
    ack_directed.push_back({ack_status(), order[order.size() - 2].tag});
    ack_directed.push_back({ack_status(), order[order.size() - 1].tag});
    wait_directed_acks();
    foreach (cookies[i])
      wait_completed(cookies[i]);

    // the same tags again, long after they retired
    foreach (order[i])
      ack_directed.push_back({ack_status(), order[i].tag});
    wait_directed_acks();
    check_counters();

    // an acknowledged tag repeated before the older operation of its queue retires it
    first = issue_op(9, 1);
    fenced = issue_op(9, 1);
    wait_described(fenced);
    op = op_of(fenced);
    ack_op(fenced);
    tick(3);
    ack_directed.push_back({ack_status(), op.tag});
    tick(20);
    ack_op(first);
    wait_completed(fenced);
    check_counters();

    // backpressure on both outputs, with gaps and junk on the inputs
    issue_stalls = issue_stall_total;
    ack_stalls = ack_stall_total;
    desc_ready_pct = 50;
    cpl_ready_pct = 50;
    issue_gap_pct = 20;
    ack_junk_pct = 2;
    source_fence_pct = 4;
    traffic(SOURCE_ALL, 5, 150, 0);
    for (int round = 0; round < 6; round++) begin
      tick(400);
      desc_ready_pct = 0;
      tick(200);
      desc_ready_pct = 50;
      tick(400);
      cpl_ready_pct = 0;
      tick(200);
      cpl_ready_pct = 50;
    end
    $display("note: issue waited %0d cycles and acknowledgments %0d cycles under backpressure",
             issue_stall_total - issue_stalls, ack_stall_total - ack_stalls);
    source_fence_pct = 0;
    drain(6000);
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_resets();
    bit [31:0] scratch;
    bit [31:0] value;
    bit [31:0] head;
    bit [31:0] later;
    bit [31:0] first;
    bit [31:0] second;
    logic [15:0] stale;
    bit [31:0] dropped_ops[$];
    int selected;
    ct_op op;
    longint issues;
    longint released;
    int waited = 0;

    // destinations from 112 up are kept for the directed checks
    source_top = 112;

    // core released first at power-up
    startup(0);
    set_class_mode(4'b0110);
    scratch = rng_test.next();
    ring_write(SCRATCH, scratch);
    selected = 4 * 118 + 2;
    sample_queue(selected, "idle");

    // core reset alone in mid-traffic, with operations of the sampled queue outstanding
    traffic(SOURCE_ALL, 10, 120, 0);
    tick(800);
    for (int i = 0; i < 3; i++)
      dropped_ops.push_back(issue_op(118, 2));
    wait_described(dropped_ops[2]);
    stale = 16'h0;
    foreach (model.by_cookie[cookie])
      if (model.by_cookie[cookie].described && !model.by_cookie[cookie].retired)
        stale = {4'h3, model.by_cookie[cookie].tag};
    fork
      begin
        ring_check(SCRATCH, scratch, "SCRATCH during the core reset");
        ring_check(CLASS_MODE, 32'h6, "CLASS_MODE during the core reset");
      end
      begin
        tick(24);
        desc_ready_pct = 0;
        cpl_ready_pct = 0;
        tick(6);
        core_reset_pulse(4 + rng_test.below(5), stale);
        desc_ready_pct = 100;
        cpl_ready_pct = 100;
      end
    join
    if (reset_edge_sample[1:0] !== 2'b11)
      fail("bench: no descriptor and completion held at the third clk edge after rst_n fell");

    // acknowledgments of dropped operations during the issue hold
    while (!ack_queues_empty()) begin
      tick();
      if (++waited > 2000) begin
        fail("acknowledgments not taken during the issue hold");
        break;
      end
    end
    tick(20);
    ring_tick(17);
    ring_check(STATUS, 32'h1, "STATUS during the issue hold");
    ring_check(SCRATCH, scratch, "SCRATCH after the core reset");
    ring_check(CLASS_MODE, 32'h6, "CLASS_MODE after the core reset");
    ring_check(ISSUE_COUNT, 0, "ISSUE_COUNT during the issue hold");
    ring_check(CPL_COUNT, 0, "CPL_COUNT during the issue hold");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS during the issue hold");
    check_sources("during the issue hold");
    check_depth_invalid("during the issue hold");
    ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT after the core reset");
    if (model.drops == 0)
      fail("bench: no acknowledgment of a dropped operation was sent during the hold");

    // The write that ends the hold starts sampling again. Issue stays off until the ports have been at rest
    // long enough for the depth to be defined.
    source_mode = SOURCE_OFF;
    resume();
    wait_sample();
    check_depth(selected, "after CTRL.RESUME");
    wait_at_rest();
    check_depth(selected, "at rest after the core reset");
    source_mode = SOURCE_ALL;

    // the core takes CLASS_MODE again with the write that ends the hold
    head = issue_op(116, 0);
    later = issue_op(116, 0);
    first = issue_op(117, 1);
    second = issue_op(117, 1);
    wait_described(second);
    ack_op(later);
    ack_op(second);
    tick(40);
    expect_completed(later, 1, "class 0 is relaxed in CLASS_MODE after the core reset");
    expect_completed(second, 0, "class 1 is strict in CLASS_MODE after the core reset");
    ack_op(head);
    ack_op(first);
    wait_completed(second);
    tick(800);

    // ring reset alone in mid-traffic, with class 0 relaxed until the defaults reach the core
    selected = 4 * 120 + 0;
    sample_queue(selected, "idle");
    auto_ack = 1;
    head = issue_op(120, 0);
    later = issue_op(120, 0);
    wait_described(later);
    tick(10);
    issues = issue_total;
    while (ring_tx.size() > 0)
      ring_tick();
    ring_tick();
    ring_reset_bytes();
    @(negedge ring_clk) ring_rst_n = 0;
    ring_tick(2);
    ack_op(later);
    ring_tick(4);
    @(negedge ring_clk) ring_rst_n = 1;
    model.mode_change(4'hF, cycle);
    reg_class_mode = 4'hF;
    reg_scratch = 0;
    reg_queue_select = 0;
    released = ring_cycle + 1;
    if (issue_total == issues)
      fail("no operation was taken during the ring reset");
    expect_completed(later, 1, "class 0 stays relaxed during the ring reset");

    // a frame from the cycle after the third edge, queued behind the last two reset bytes
    ring_check(CLASS_MODE, 32'hF, "CLASS_MODE right after the ring reset");
    check_depth_invalid("right after the ring reset");
    ring_check(QUEUE_SELECT, 32'h0, "QUEUE_SELECT after the ring reset");
    ring_check(SCRATCH, 32'h0, "SCRATCH after the ring reset");
    ring_check(ID, ID_VALUE, "ID after the ring reset");
    wait_ring_until(released + 16);
    model.mode_settled(cycle);
    ack_op(head);
    wait_completed(head);
    ring_tick(17);
    check_depth_invalid("once the core has taken the defaults after the ring reset");

    // every class strict again
    head = issue_op(121, 0);
    later = issue_op(121, 0);
    wait_described(later);
    ack_op(later);
    tick(40);
    expect_completed(later, 0, "class 0 is strict after the ring reset");
    ack_op(head);
    wait_completed(later);
    tick(400);
    drain();
    check_counters();

    // core reset with queues marked behind a stalled completion port, once the first serves have started
    auto_ack = 0;
    source_mode = SOURCE_OFF;
    dropped_ops.delete();
    for (int d = 0; d < 128; d++)
      for (int c = 0; c < 4; c += 2)
        dropped_ops.push_back(issue_op(d, c));
    wait_described(dropped_ops[dropped_ops.size() - 1], 2000);
    cpl_ready_pct = 0;
    foreach (dropped_ops[i])
      ack_op(dropped_ops[i]);
    wait_directed_acks();
    cpl_ready_pct = 100;
    tick(rng_test.range(24, 60));
    stale = {4'h5, op_of(dropped_ops[0]).tag};
    core_reset_pulse(4 + rng_test.below(5), stale);
    waited = 0;
    while (!ack_queues_empty()) begin
      tick();
      if (++waited > 2000) begin
        fail("acknowledgments not taken after a core reset with marks set");
        break;
      end
    end
    tick(20);
    resume();
    traffic(SOURCE_ALL, 10, 120, 0);
    auto_ack = 1;
    tick(600);
    drain();
    check_counters();
    reset_edges();

    // both resets again, ring released first
    startup(1);
    ring_check(QUEUE_SELECT, 32'h0, "QUEUE_SELECT after both resets");
    ring_check(QUEUE_DEPTH, 32'h0, "QUEUE_DEPTH after both resets");
    traffic(SOURCE_ALL, 10, 120, 0);
    tick(500);
    drain();
    check_counters();

    // reset synchronizers bypassed in scan_mode, each reset straight from its pin
    startup(0, 1);
    traffic(SOURCE_ALL, 10, 120, 0);
    tick(300);
    drain();
    check_counters();
    startup(1, 0);
    traffic(SOURCE_ALL, 10, 120, 0);
    tick(200);
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  function automatic void ack_each(bit [31:0] cookies[$], int indices[$]);
    foreach (indices[i])
      ack_op(cookies[indices[i]]);
  endfunction

  task automatic ring_depth_at_rest();
    bit [31:0] partial_relaxed[$];
    bit [31:0] partial_strict[$];
    bit [31:0] long_queue[$];
    bit [31:0] settled[$];
    bit [31:0] again[$];
    ct_op behind_head[$];
    int queue_relaxed;
    int queue_strict;
    int queue_long;
    int queue_settled;
    int queue_empty;

    // QUEUE_SELECT read back with sampling off
    ring_check(QUEUE_DEPTH, 32'h0, "QUEUE_DEPTH before any sample");
    for (int i = 0; i < 4; i++) begin
      select_queue(rng_ring.below(512), 0);
      ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT");
    end
    ring_write(QUEUE_DEPTH, rng_ring.next());
    wait_sample();
    ring_check(QUEUE_DEPTH, 32'h0, "QUEUE_DEPTH after a write to it, with ENABLE never set");
    ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT after a write to QUEUE_DEPTH");

    // queues in different states, classes 0 and 2 strict
    set_class_mode(4'b0101);
    queue_relaxed = 4 * 100 + 1;
    queue_strict = 4 * 101 + 0;
    queue_long = 4 * 102 + 2;
    queue_settled = 4 * 103 + 3;
    queue_empty = 4 * 104 + 0;
    for (int i = 0; i < 6; i++) begin
      partial_relaxed.push_back(issue_op(100, 1));
      partial_strict.push_back(issue_op(101, 0));
    end
    for (int i = 0; i < 300; i++)
      long_queue.push_back(issue_op(102, 2));
    for (int i = 0; i < 5; i++)
      settled.push_back(issue_op(103, 3));
    wait_described(settled[4], 1000);

    ack_each(partial_relaxed, '{2, 5, 4});
    ack_each(partial_strict, '{3, 1, 0});
    for (int i = 1; i < 300; i++)
      behind_head.push_back(op_of(long_queue[i]));
    shuffle(behind_head);
    foreach (behind_head[i])
      ack_op(behind_head[i].cookie);
    ack_each(settled, '{4, 3, 2, 1, 0});
    wait_directed_acks();
    wait_at_rest();

    sample_queue(queue_empty, "empty");
    sample_queue(queue_relaxed, "partly acknowledged relaxed");
    sample_queue(queue_strict, "partly acknowledged strict");
    sample_queue(queue_long, "300 deep, all but the oldest acknowledged,");
    sample_queue(queue_settled, "fully acknowledged");

    // VALID follows ENABLE
    select_queue(queue_settled, 0);
    wait_sample();
    check_depth_invalid("after ENABLE was cleared");
    ring_check(QUEUE_SELECT, reg_queue_select, "QUEUE_SELECT with ENABLE cleared");
    sample_queue(queue_strict, "partly acknowledged strict");

    // the long queue retires in one chase, then takes two operations and the newer is acknowledged
    ack_op(long_queue[0]);
    ack_each(partial_relaxed, '{1, 0, 3});
    ack_each(partial_strict, '{5, 2, 4});
    wait_directed_acks();
    wait_completed(long_queue[299], 2000);
    again.push_back(issue_op(102, 2));
    again.push_back(issue_op(102, 2));
    wait_described(again[1]);
    ack_op(again[1]);
    wait_directed_acks();
    wait_at_rest();
    sample_queue(queue_long, "emptied and given two operations");
    sample_queue(queue_relaxed, "fully acknowledged relaxed");
    sample_queue(queue_strict, "fully acknowledged strict");

    ack_op(again[0]);
    wait_completed(again[1]);
  endtask

  // The head half keeps the retire count from the last park. Queues of both walkers and both halves of a head
  // word park after an odd number of retirements, first through acknowledgments of the head one at a time and
  // then through a chase, so that the low bit of each retire count is read back.
  task automatic ring_depth_odd_retired();
    bit [31:0] parked[4][$];
    int destination[4] = '{110, 110, 111, 111};
    int class_id[4] = '{0, 1, 2, 3};

    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 8; i++)
        parked[q].push_back(issue_op(destination[q], class_id[q]));
    for (int q = 0; q < 4; q++)
      wait_described(parked[q][7], 200);

    // three retirements, one acknowledgment at a time
    for (int i = 0; i < 3; i++) begin
      for (int q = 0; q < 4; q++)
        ack_op(parked[q][i]);
      wait_directed_acks();
      tick(20);
    end
    wait_at_rest();
    for (int q = 0; q < 4; q++)
      sample_queue(4 * destination[q] + class_id[q], "parked after three retirements");

    // five retirements, the last two in one chase
    for (int q = 0; q < 4; q++)
      ack_each(parked[q], '{4, 3});
    wait_directed_acks();
    wait_at_rest();
    for (int q = 0; q < 4; q++)
      sample_queue(4 * destination[q] + class_id[q], "parked after five retirements");

    for (int q = 0; q < 4; q++)
      ack_each(parked[q], '{7, 6, 5});
    for (int q = 0; q < 4; q++)
      wait_completed(parked[q][7]);
    select_queue(4 * destination[0] + class_id[0], 0);
    wait_sample();
  endtask

  // Sampling must cost no issue or acknowledgment slot while both pipelines read the tables on every cycle.
  task automatic ring_sampling_rates(output int issue_rate, output int ack_rate);
    bit [31:0] value;
    int selected;
    int reads = 0;
    bit finished = 0;

    set_class_mode(4'hF);
    selected = 4 * 90 + 1;
    sample_queue(selected, "idle");

    source_dest = 90;
    source_class = 1;
    ack_paused = 1;
    traffic(SOURCE_QUEUE, 60, 60, 1);
    tick(300);
    ack_paused = 0;
    tick(300);
    fork
      begin
        measure(2000, issue_rate, ack_rate);
        finished = 1;
      end
      begin
        while (!finished) begin
          ring_read(QUEUE_DEPTH, value);
          reads++;
          if (value[31] !== 1'b1 || int'(value[24:16]) != selected)
            fail($sformatf("QUEUE_DEPTH reads %s under traffic, expected a sample of the selected queue %0d",
                           depth_fields(value), selected));
        end
      end
    join
    $display("note: %0d reads of QUEUE_DEPTH in the window", reads);
    if (issue_rate < 100 || ack_rate < 100)
      fail($sformatf("issue rate %0d and acknowledgment rate %0d per 100 cycles with sampling enabled, both must be 100",
                     issue_rate, ack_rate));

    drain();
    wait_at_rest();
    check_depth(selected, "at rest after the traffic");
    select_queue(selected, 0);
    wait_sample();
    check_depth_invalid("after ENABLE was cleared");
  endtask

  task automatic test_ring();
    bit [31:0] written[8];
    bit [31:0] value;
    bit [31:0] data;
    bit [7:0] address;
    bit [3:0] mode;
    int node;
    bit [31:0] cookies[$];
    ct_op op;
    int issue_max = 0;
    int low_bank;
    int high_bank;
    int low_max = 0;
    int high_max = 0;
    int each = 0;
    int sampling_issue;
    int sampling_ack;

    startup(1);
    auto_ack = 0;

    // every register written, then read
    for (int i = 0; i < 8; i++) begin
      written[i] = rng_ring.next();
      if (i == 2)
        written[i] = 32'(rng_ring.below(16));
      if (i == 1)
        written[i][0] = 0;
      if (i == 2) begin
        set_class_mode(written[i][3:0]);
      end else begin
        ring_write(8'(4 * i), written[i]);
      end
    end
    ring_tick(17);
    ring_check(ID, ID_VALUE, "ID after a write");
    ring_check(CTRL, 32'h0, "CTRL");
    ring_check(CLASS_MODE, written[2], "CLASS_MODE");
    ring_check(STATUS, 32'h0, "STATUS after a write");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a write");
    check_sources("after a write");
    ring_check(ISSUE_COUNT, model.issues, "ISSUE_COUNT after a write");
    ring_check(CPL_COUNT, model.completions, "CPL_COUNT after a write");
    ring_check(SCRATCH, written[7], "SCRATCH");
    for (int i = 0; i < 6; i++) begin
      address = 8'(4 * rng_ring.range(11, 63));
      ring_write(address, rng_ring.next());
      ring_check(address, 32'h0, "unused address");
    end

    // frames for other nodes pass unchanged and change nothing
    for (int i = 0; i < 16; i++) begin
      node = rng_ring.range(1, 63);
      address = i < 8 ? (i % 2 != 0 ? SCRATCH : CLASS_MODE) : 8'(4 * rng_ring.below(64));
      data = rng_ring.next();
      ring_frame(i % 3 != 0, node, address, data, value);
    end
    ring_check(SCRATCH, written[7], "SCRATCH after frames for other nodes");
    ring_check(CLASS_MODE, written[2], "CLASS_MODE after frames for other nodes");
    set_class_mode(4'hF);

    // latency from issue to descriptor, one operation at a time
    for (int i = 0; i < 24; i++) begin
      cookies.push_back(issue_op(i, i % 4));
      wait_described(cookies[i], 50);
      tick(4);
      op = op_of(cookies[i]);
      if (latency(op.issue_edge, op.desc_edge) > 6)
        fail($sformatf("descriptor of %s left %0d cycles after its issue, bound 6", op.name(),
                       latency(op.issue_edge, op.desc_edge)));
      if (latency(op.issue_edge, op.desc_edge) > issue_max)
        issue_max = latency(op.issue_edge, op.desc_edge);
    end

    // latency from acknowledgment of the oldest operation to its completion, per bank
    low_bank = 15;
    high_bank = 0;
    foreach (cookies[i]) begin
      op = op_of(cookies[i]);
      if (int'(op.tag[11:8]) < low_bank)
        low_bank = int'(op.tag[11:8]);
      if (int'(op.tag[11:8]) > high_bank)
        high_bank = int'(op.tag[11:8]);
    end
    foreach (cookies[i]) begin
      ack_op(cookies[i]);
      wait_completed(cookies[i], 50);
      tick(4);
      op = op_of(cookies[i]);
      each = latency(op.ack_edge, op.cpl_edge);
      if (each > 9)
        fail($sformatf("completion of %s left %0d cycles after its acknowledgment, bound 9", op.name(), each));
      if (int'(op.tag[11:8]) == low_bank && each > low_max)
        low_max = each;
      if (int'(op.tag[11:8]) == high_bank && each > high_max)
        high_max = each;
    end

    drain();
    check_counters();

    // queue depth at rest and sampling under traffic
    ring_depth_at_rest();
    ring_sampling_rates(sampling_issue, sampling_ack);
    check_counters();
    ring_depth_odd_retired();
    check_counters();

    $display("FIGURE issue_latency_cycles %0d", issue_max);
    $display("FIGURE ack_latency_low_bank_cycles %0d", low_max);
    $display("FIGURE ack_latency_high_bank_cycles %0d", high_max);
    $display("note: lowest bank seen %0d, highest %0d", low_bank, high_bank);
    $display("FIGURE ring_sampling_issue_rate_pct %0d", sampling_issue);
    $display("FIGURE ring_sampling_ack_rate_pct %0d", sampling_ack);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // hazard cases

  task automatic hazard_pairs();
    bit [31:0] first;
    bit [31:0] second;
    for (int i = 0; i < 24; i++) begin
      first = issue_op((i * 5) % 128, i % 4);
      second = issue_op((i * 5) % 128, i % 4);
      wait_described(second);
      ack_op(second);
      tick(i % 9);
      ack_op(first);
      wait_completed(first);
      wait_completed(second);
    end
  endtask

  task automatic hazard_ack_meets_issue();
    bit [31:0] only;
    bit [31:0] next;
    int destination;
    int class_id;
    int misses = 0;
    ct_op first;
    ct_op second;
    for (int round = 0; round < 4; round++) begin
      class_id = round < 2 ? 1 : 0;
      for (int offset = -8; offset <= 8; offset++) begin
        destination = 16 + 2 * (offset + 8) + round % 2;
        only = issue_op(destination, class_id);
        wait_described(only);
        tick(10);
        if (offset >= 0) begin
          ack_op(only);
          tick(offset);
          next = issue_op(destination, class_id);
        end else begin
          next = issue_op(destination, class_id);
          tick(-offset);
          ack_op(only);
        end
        wait_described(next);
        ack_op(next);
        wait_completed(only);
        wait_completed(next);
        first = op_of(only);
        second = op_of(next);
        if (first != null && second != null && second.issue_edge - first.ack_edge != longint'(offset))
          misses++;
      end
    end
    if (misses > 0)
      $display("note: %0d of 68 issue and acknowledgment pairs missed their planned offset", misses);
  endtask

  task automatic hazard_long_queue();
    bit [31:0] head[2];
    head[0] = issue_op(0, 1);
    head[1] = issue_op(1, 1);
    wait_described(head[1]);
    source_dest = 0;
    source_span = 8;
    source_class = 1;
    rotate_next = 2;
    traffic(SOURCE_ROTATE, 5, 40, 0);
    tick(1200);
    ack_op(head[0]);
    tick(300);
    ack_op(head[1]);
    tick(300);
    drain();
  endtask

  task automatic hazard_one_bank();
    ct_op op;
    ct_op first;
    ct_op bank_ops[$];
    ct_op rest[$];
    bit [31:0] cookies[$];
    bit [31:0] newcomer;
    bit [31:0] fenced;
    longint drops;
    int count[16] = '{default: 0};
    int bank;

    // every tag outstanding, eight queues in rotation so that each queue keeps to a bank
    for (int i = 0; i < 2048; i++)
      cookies.push_back(issue_op(i % 8, 3));
    newcomer = issue_op(100, 3);
    wait_described(cookies[2047], 4000);
    tick(50);
    expect_held(newcomer, "every tag is outstanding");

    // the one free tag goes to the waiting operation
    first = op_of(cookies[7]);
    ack_op(cookies[7]);
    wait_described(newcomer, 200);
    op = op_of(newcomer);
    if (op != null && first != null && op.tag != first.tag)
      fail($sformatf("%s got tag %03h, the only tag not outstanding was %03h", op.name(), op.tag, first.tag));

    // a repeat of the old acknowledgment cannot be told from the newcomer's and completes it
    if (op != null && first != null) begin
      op.ack_planned = 1;
      ack_directed.push_back({4'h9, first.tag});
      wait_completed(newcomer);
    end

    // a held fence takes the one free tag, and acknowledgments of it from its issue cycle on are dropped
    fenced = issue_op(0, 3, 1);
    drops = model.total_drops;
    if (first != null) begin
      for (int i = 0; i < 40; i++)
        ack_directed.push_back({ack_status(), first.tag});
      wait_directed_acks();
    end
    if (model.total_drops - drops != 40)
      fail($sformatf("bench: %0d of 40 acknowledgments of a reserved fenced tag counted as drops",
                     model.total_drops - drops));
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");

    // one bank acknowledged in reverse order of issue
    foreach (cookies[i]) begin
      op = op_of(cookies[i]);
      if (op != null && !op.acked)
        count[op.tag[11:8]]++;
    end
    bank = 0;
    for (int b = 1; b < BANKS; b++)
      if (count[b] > count[bank])
        bank = b;
    for (int i = cookies.size() - 1; i >= 0; i--) begin
      op = op_of(cookies[i]);
      if (op == null || op.acked || op.ack_planned)
        continue;
      if (int'(op.tag[11:8]) == bank)
        bank_ops.push_back(op);
      else
        rest.push_back(op);
    end
    foreach (bank_ops[i])
      ack_op(bank_ops[i].cookie, int'(ack_status()));
    wait_directed_acks();

    // sixty-four with non-zero statuses in random order, then the rest
    shuffle(rest);
    for (int i = 0; i < 64 && i < rest.size(); i++)
      ack_op(rest[i].cookie, rng_test.range(1, 15));
    wait_directed_acks();
    tick(50);
    drain(8000);
    op = op_of(fenced);
    if (op != null && first != null && op.tag != first.tag)
      fail($sformatf("%s got tag %03h, the only tag not outstanding was %03h", op.name(), op.tag, first.tag));
  endtask

  task automatic hazard_repeats();
    bit [31:0] first;
    bit [31:0] only;
    ct_op op;
    for (int gap = 1; gap <= 12; gap++) begin
      only = issue_op(30 + gap, gap % 4);
      wait_described(only);
      tick(4);
      op = op_of(only);
      ack_op(only);
      tick(gap - 1);
      ack_directed.push_back({ack_status(), op.tag});
      wait_directed_acks();
      wait_completed(only);

      first = issue_op(50 + gap, gap % 4);
      only = issue_op(50 + gap, gap % 4);
      wait_described(only);
      tick(4);
      op = op_of(only);
      ack_op(only);
      tick(gap - 1);
      ack_directed.push_back({ack_status(), op.tag});
      tick(gap);
      ack_op(first);
      wait_directed_acks();
      wait_completed(first);
      wait_completed(only);
    end
  endtask

  // Every tag is held, so each new operation takes a tag that has just retired, while reports of other
  // queues and a stalled completion port keep the reports of the retired tags waiting.
  task automatic hazard_late_reports();
    bit [31:0] queue_ops[32][$];
    bit [11:0] retired_tags[$];
    ct_op op;
    ct_op order[$];
    int queue;
    int other;
    int index;
    int reused = 0;
    int placed;

    for (int i = 0; i < 2048; i++)
      queue_ops[i % 32].push_back(issue_op(64 + i % 8, (i / 8) % 4));
    wait_described(queue_ops[31][63], 4000);

    // completions back up in long stretches
    start_cpl_stalls(120, 30);

    for (int round = 0; round < 96; round++) begin
      queue = rng_test.below(32);
      order.delete();
      for (int i = 0; i < 3; i++) begin
        wait_described(queue_ops[queue][i], 1000);
        order.push_back(op_of(queue_ops[queue][i]));
      end
      if (round % 3 == 1)
        order.reverse();
      else if (round % 3 == 2)
        order = {order[1], order[2], order[0]};

      // acknowledgments of later operations of other queues in between
      foreach (order[i]) begin
        if (order[i] != null && !order[i].ack_planned)
          ack_op(order[i].cookie, rng_test.range(1, 15));
        placed = 0;
        for (int attempt = 0; attempt < 8 && placed == 0; attempt++) begin
          other = rng_test.below(32);
          if (other == queue || queue_ops[other].size() < 2)
            continue;
          index = rng_test.range(1, queue_ops[other].size() - 1);
          op = model.find(queue_ops[other][index]);
          if (op != null && op.described && !op.ack_planned) begin
            ack_op(op.cookie, rng_test.range(0, 15));
            placed = 1;
          end
        end
      end

      // the next operations of the queue can take only the tags just freed
      retired_tags.delete();
      for (int i = 0; i < 3; i++) begin
        op = op_of(queue_ops[queue].pop_front());
        if (op != null)
          retired_tags.push_back(op.tag);
      end
      for (int i = 0; i < 3; i++)
        queue_ops[queue].push_back(issue_op(64 + queue % 8, queue / 8));
      wait_described(queue_ops[queue][queue_ops[queue].size() - 1], 1000);
      for (int i = 1; i <= 3; i++) begin
        op = op_of(queue_ops[queue][queue_ops[queue].size() - i]);
        foreach (retired_tags[j])
          if (op != null && op.tag == retired_tags[j])
            reused++;
      end
      tick(rng_test.range(2, 30));
    end
    cpl_stalling = 0;
    tick(150);
    $display("note: %0d of %0d new operations took a tag retired in their own queue in the same round", reused,
             96 * 3);
    drain(8000);
  endtask

  // Acknowledgments in the first cycle after each descriptor, with the block appending in every cycle
  task automatic hazard_quick_acks();
    longint drops;
    longint quick;
    drops = model.total_drops;
    quick = first_cycle_acks;

    source_dest = 90;
    source_class = 1;
    traffic(SOURCE_QUEUE, 0, 0, 1);
    tick(600);
    drain();

    source_dest = 0;
    source_span = 8;
    source_class = 3;
    rotate_next = 0;
    traffic(SOURCE_ROTATE, 0, 0, 1);
    tick(600);
    drain();

    source_dest = 96;
    source_span = 16;
    traffic(SOURCE_SPAN, 0, 0, 1);
    tick(600);
    drain();

    if (model.total_drops != drops)
      fail($sformatf("bench: %0d acknowledgments dropped, all were for described operations",
                     model.total_drops - drops));
    $display("note: %0d acknowledgments taken in the first cycle after their descriptor", first_cycle_acks - quick);
    if (first_cycle_acks - quick < 1500)
      fail($sformatf("bench: only %0d acknowledgments in the first cycle after their descriptor",
                     first_cycle_acks - quick));
  endtask

  // Relaxed completions use up the completion credits while cpl_ready is low, so the walkers stop taking
  // reports and reports of strict queues back up at every bank. The chase then runs among the waiting reports.
  task automatic hazard_report_backlog();
    bit [31:0] strict_ops[16][$];
    bit [31:0] relaxed_ops[$];
    ct_op heads[$];
    ct_op order[$];

    for (int round = 0; round < 6; round++) begin
      relaxed_ops.delete();
      for (int i = 0; i < 8; i++)
        for (int q = 0; q < 16; q++)
          strict_ops[q].push_back(issue_op(32 + q, q % 2 == 0 ? 1 : 3));
      for (int i = 0; i < 32; i++)
        relaxed_ops.push_back(issue_op(48 + i % 16, 2 * (i / 16)));
      wait_described(relaxed_ops[31], 400);

      cpl_ready_pct = 0;
      foreach (relaxed_ops[i])
        ack_op(relaxed_ops[i]);

      // later operations in random order, then the heads last, first, or mixed in
      heads.delete();
      order.delete();
      for (int q = 0; q < 16; q++) begin
        heads.push_back(op_of(strict_ops[q][0]));
        for (int i = 1; i < 8; i++)
          order.push_back(op_of(strict_ops[q][i]));
      end
      if (round % 3 == 2)
        order = {order, heads};
      shuffle(order);
      if (round % 3 == 0)
        order = {order, heads};
      else if (round % 3 == 1)
        order = {heads, order};
      foreach (order[i])
        if (order[i] != null)
          ack_op(order[i].cookie, rng_test.range(0, 15));
      tick(rng_test.range(20, 80));
      cpl_ready_pct = round % 2 == 0 ? 100 : 40;
      for (int q = 0; q < 16; q++) begin
        wait_completed(strict_ops[q][7], 3000);
        strict_ops[q].delete();
      end
      foreach (relaxed_ops[i])
        wait_completed(relaxed_ops[i]);
      cpl_ready_pct = 100;
    end

    // long queues under random acknowledgments with the completion port mostly stalled
    source_dest = 32;
    source_span = 4;
    traffic(SOURCE_SPAN, 2, 200, 0);
    start_cpl_stalls(80, 20);
    tick(3000);
    cpl_stalling = 0;
    source_mode = SOURCE_OFF;
    tick(100);
    drain(6000);
  endtask

  // Queues park after an odd and an even number of retirements and stay parked long enough for their head
  // halves to be read back from the table, then empty and take new operations. A tag that such a queue
  // fails to free shows when every tag is given out at the end.
  task automatic hazard_parked_counts();
    bit [31:0] ops[16][$];
    int count;

    for (int q = 0; q < 16; q++)
      for (int i = 0; i <= 1 + q % 5; i++)
        ops[q].push_back(issue_op(40 + q % 4, q / 4));
    for (int q = 0; q < 16; q++)
      wait_described(ops[q][ops[q].size() - 1]);
    for (int q = 0; q < 16; q++)
      for (int i = 0; i < ops[q].size() - 1; i++)
        ack_op(ops[q][i]);
    tick(100);

    for (int q = 0; q < 16; q++) begin
      ops[q].push_back(issue_op(40 + q % 4, q / 4));
      ops[q].push_back(issue_op(40 + q % 4, q / 4));
    end
    for (int q = 0; q < 16; q++)
      wait_described(ops[q][ops[q].size() - 1]);
    for (int q = 0; q < 16; q++) begin
      count = ops[q].size();
      ack_op(ops[q][count - 1]);
      ack_op(ops[q][count - 3]);
    end
    tick(100);

    for (int q = 0; q < 16; q++)
      ack_op(ops[q][ops[q].size() - 2]);
    for (int q = 0; q < 16; q++)
      wait_completed(ops[q][ops[q].size() - 1]);
    tick(50);

    for (int q = 0; q < 16; q++)
      ops[q].push_back(issue_op(40 + q % 4, q / 4));
    for (int q = 0; q < 16; q++) begin
      wait_described(ops[q][ops[q].size() - 1]);
      ack_op(ops[q][ops[q].size() - 1]);
    end
    for (int q = 0; q < 16; q++)
      wait_completed(ops[q][ops[q].size() - 1]);

    // every retired tag must be free again
    drain();
    fill_every_tag(120, 0);
    drain(8000);
  endtask

  // With cpl_ready low one completion waits at the port and one at the head of its walker's queue, so
  // depth + 2 completions of one walker leave depth words queued behind them. Odd patterns add completions
  // of the other walker.
  task automatic hazard_cpl_backlog();
    int depths[12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 20, 28};
    bit [31:0] even_ops[$];
    bit [31:0] odd_ops[$];
    longint completed;
    int waited;

    for (int pattern = 0; pattern < 4; pattern++)
      foreach (depths[d]) begin
        even_ops.delete();
        odd_ops.delete();
        for (int i = 0; i < depths[d] + 2; i++)
          even_ops.push_back(issue_op(56 + 2 * (d % 2), 1));
        if (pattern % 2 == 1)
          for (int i = 0; i < 3; i++)
            odd_ops.push_back(issue_op(57, 3));
        wait_described(even_ops[even_ops.size() - 1]);
        foreach (odd_ops[i])
          wait_described(odd_ops[i]);

        cpl_ready_pct = 0;
        completed = cpl_total;
        foreach (even_ops[i])
          ack_op(even_ops[i]);
        wait_directed_acks();
        tick(40);
        foreach (odd_ops[i])
          ack_op(odd_ops[i]);
        wait_directed_acks();
        tick(pattern % 2 == 1 ? 2 : 20);

        // release in single cycles, in pairs, at random or at once
        waited = 0;
        while (cpl_total - completed < longint'(even_ops.size() + odd_ops.size()) && waited < 2000) begin
          case (pattern)
            0: cpl_ready_pct = 100;
            1: cpl_ready_pct = waited % 2 == 0 ? 100 : 0;
            2: cpl_ready_pct = waited % 4 < 2 ? 100 : 0;
            default: cpl_ready_pct = 50;
          endcase
          tick();
          waited++;
        end
        cpl_ready_pct = 100;
        foreach (even_ops[i])
          wait_completed(even_ops[i], 100);
        foreach (odd_ops[i])
          wait_completed(odd_ops[i], 100);
        tick(10);
      end
  endtask

  // Behind a stalled completion port a walker keeps taking strict reports. Head hits without room open
  // chases at their own tags and, once 16 chases are open, mark their queues; the marks are served when
  // completions leave again. 256 queues take one or two operations each, so each walker sees more head
  // hits than its order buffer, completion queue and chases hold. Round 1 acknowledges the later
  // operations first, round 2 mixes them, and round 3 puts a fenced operation behind four of the heads.
  task automatic hazard_marked_heads();
    bit [31:0] heads[$];
    bit [31:0] later[$];
    bit [31:0] fenced[$];
    ct_op order[$];
    longint started;
    int taken_in;

    for (int round = 0; round < 4; round++) begin
      heads.delete();
      later.delete();
      fenced.delete();
      order.delete();
      for (int d = 0; d < 128; d++)
        for (int c = 1; c < 4; c += 2) begin
          heads.push_back(issue_op(d, c));
          if (round == 3 && d < 4 && c == 1)
            fenced.push_back(issue_op(d, c, 1));
          else if ((d + c + round) % 2 == 0)
            later.push_back(issue_op(d, c));
        end
      wait_described(heads[heads.size() - 1], 2000);
      foreach (later[i])
        wait_described(later[i], 2000);

      cpl_ready_pct = 0;
      foreach (heads[i])
        order.push_back(op_of(heads[i]));
      shuffle(order);
      if (round == 1)
        foreach (later[i])
          order.push_front(op_of(later[i]));
      else
        foreach (later[i])
          order.push_back(op_of(later[i]));
      if (round == 2)
        shuffle(order);

      // every acknowledgment is taken at one a cycle, completion port stalled or not
      started = cycle;
      foreach (order[i])
        ack_op(order[i].cookie, rng_test.range(0, 15));
      wait_directed_acks();
      taken_in = int'(cycle - started);
      if (taken_in > order.size() + 16)
        fail($sformatf("%0d acknowledgments took %0d cycles behind a stalled completion port", order.size(), taken_in));

      tick(rng_test.range(5, 40));
      cpl_ready_pct = round % 2 == 0 ? 100 : 40;
      foreach (fenced[i]) begin
        wait_described(fenced[i], 3000);
        ack_op(fenced[i]);
      end
      foreach (heads[i])
        wait_completed(heads[i], 3000);
      foreach (later[i])
        wait_completed(later[i], 3000);
      foreach (fenced[i])
        wait_completed(fenced[i], 3000);
      cpl_ready_pct = 100;
      tick(20);
    end
  endtask

  task automatic test_hazards();
    startup(0);
    auto_ack = 0;
    set_class_mode(4'b1010);
    if (case_number == 0 || case_number == 1)
      hazard_pairs();
    if (case_number == 0 || case_number == 2)
      hazard_ack_meets_issue();
    if (case_number == 0 || case_number == 3)
      hazard_long_queue();
    if (case_number == 0 || case_number == 4)
      hazard_one_bank();
    if (case_number == 0 || case_number == 5)
      hazard_repeats();
    if (case_number == 0 || case_number == 6)
      hazard_late_reports();
    if (case_number == 0 || case_number == 7)
      hazard_quick_acks();
    if (case_number == 0 || case_number == 8)
      hazard_report_backlog();
    if (case_number == 0 || case_number == 9)
      hazard_parked_counts();
    if (case_number == 0 || case_number == 10)
      hazard_cpl_backlog();
    if (case_number == 0 || case_number == 11)
      hazard_marked_heads();
    if (case_number < 0 || case_number > 11)
      fail($sformatf("no hazard case %0d", case_number));
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // acknowledgments that wait behind a completion backlog

  task automatic tick_until(longint at);
    while (cycle < at)
      tick();
  endtask

  function automatic bit [31:0] random_op();
    int destination;
    destination = rng_test.below(128);
    return issue_op(destination, rng_test.below(4));
  endfunction

  // With every class relaxed and cpl_ready low from T - 209, up to 64 acknowledgments a walker outside bank 0
  // fill the completion path, eight of bank 0 follow at T - 9, and four with status 15 at T - 1. These four
  // name the lowest tags of bank 0 that no operation holds, or repeat four of the eight. They wait for a bank 0
  // credit until long after cpl_ready rises at T + 145, while new operations take bank 0 tags and are not
  // acknowledged. The new operations start at T + 165, or for the repeats at T + 145 with cpl_ready high 30%
  // of the time, so that the repeated tags are given out again while the repeats still wait.
  task automatic late_backlog(bit repeats);
    bit [31:0] first[$];
    bit [31:0] fresh[$];
    ct_op op;
    ct_op bank_zero[$];
    ct_op acked[$];
    logic [15:0] late[$];
    int per_walker[2];
    longint at;
    longint last_late;

    // both walkers alike, so that neither holds more reports than the banks can keep
    for (int i = 0; i < 160; i++)
      first.push_back(issue_op(2 * rng_test.below(64) + i % 2, rng_test.below(4)));
    wait_described(first[159], 400);
    tick(20);

    at = cycle + 209;
    cpl_ready_pct = 0;
    per_walker = '{0, 0};
    foreach (first[i]) begin
      op = op_of(first[i]);
      if (op == null)
        continue;
      if (op.tag[11:8] == 4'd0) begin
        bank_zero.push_back(op);
      end else if (per_walker[op.destination[0]] < 64) begin
        per_walker[op.destination[0]]++;
        ack_op(op.cookie, rng_test.range(0, 14));
      end
    end
    tick_until(at - 10);

    // heads of their queues first, so that their tags retire once the completions drain
    foreach (bank_zero[i])
      if (acked.size() < 8 && model.waiting[bank_zero[i].queue][0] == bank_zero[i])
        acked.push_back(bank_zero[i]);
    foreach (bank_zero[i])
      if (acked.size() < 8 && model.waiting[bank_zero[i].queue][0] != bank_zero[i])
        acked.push_back(bank_zero[i]);
    if (acked.size() < 8)
      fail($sformatf("bench: only %0d of 160 operations in bank 0", acked.size()));
    foreach (acked[i])
      ack_op(acked[i].cookie, rng_test.range(0, 14));

    if (repeats) begin
      for (int i = 0; i < 4 && i < acked.size(); i++)
        late.push_back({4'hF, acked[i].tag});
    end else begin
      for (int slot = 0; slot < 256 && late.size() < 4; slot++) begin
        op = model.by_tag[slot];
        if (op == null || op.retired)
          late.push_back({4'hF, 4'd0, 8'(slot)});
      end
    end
    foreach (late[i])
      ack_directed.push_back(late[i]);

    // ack_ready may fall while cpl_ready is low, so the wait ends at T + 145 in any case
    last_late = -1;
    while (cycle < at + 145) begin
      tick();
      if (last_late < 0 && ack_fired && ack_from_directed && ack_directed.size() == 0)
        last_late = cycle;
    end
    if (last_late < 0)
      fail("bench: the late acknowledgments were not all taken before cpl_ready rose");
    else
      $display("note: acknowledgments %04h %04h %04h %04h with status 15, the last taken at T + %0d", late[0],
               late[1], late[2], late[3], last_late - at);

    cpl_ready_pct = repeats ? 30 : 100;
    wait_directed_acks();
    tick_until(at + (repeats ? 145 : 164));
    for (int i = 0; i < 128; i++)
      fresh.push_back(random_op());
    foreach (first[i]) begin
      op = op_of(first[i]);
      if (op != null && op.ack_planned)
        wait_completed(first[i], 1000);
    end
    wait_described(fresh[127], 400);
    cpl_ready_pct = 100;
    tick(300);
    drain();
  endtask

  // Every tag is outstanding, so a fence held behind the oldest operation of its queue takes the one tag just
  // freed. A repeat of that tag's last acknowledgment is sent while the fence is held, and waits in the bank
  // behind relaxed reports that have no completion room in walker 0. The fence's queue is of walker 1, whose
  // completion path is free, so acknowledging the oldest operation releases the fence before the repeat
  // reaches the head of its bank.
  task automatic late_fence();
    bit [31:0] oldest;
    bit [31:0] fenced;
    bit [31:0] fill[$];
    ct_op early;
    ct_op freed;
    ct_op op;
    ct_op backlog[$];
    ct_op in_bank[16][$];
    int bank_oldest;
    int bank_fence;

    oldest = issue_op(1, 0);
    for (int i = 0; i < 2047; i++)
      fill.push_back(issue_op(2 * (i % 64), (i / 64) % 4));
    wait_described(fill[2046], 4000);
    early = op_of(oldest);
    if (early == null)
      return;
    bank_oldest = int'(early.tag[11:8]);

    // the first 256 are the heads of their queues
    freed = null;
    for (int i = 0; i < 256 && freed == null; i++) begin
      op = op_of(fill[i]);
      if (op != null && int'(op.tag[11:8]) != bank_oldest)
        freed = op;
    end
    if (freed == null)
      return;
    bank_fence = int'(freed.tag[11:8]);
    ack_op(freed.cookie, 3);
    wait_completed(freed.cookie);
    fenced = issue_op(1, 0, 1);
    wait_taken(fenced);
    tick(30);
    expect_held(fenced, "the oldest operation of its queue is not acknowledged");

    // walker 0 out of completion room, then three reports and two acknowledgments waiting in the fence's bank
    for (int i = 256; i < fill.size(); i++) begin
      op = op_of(fill[i]);
      if (op != null)
        in_bank[op.tag[11:8]].push_back(op);
    end
    cpl_ready_pct = 0;
    for (int k = 0; k < 12; k++)
      for (int bank = 0; bank < BANKS; bank++)
        if (bank != bank_oldest && bank != bank_fence && in_bank[bank].size() > k) begin
          backlog.push_back(in_bank[bank][k]);
          ack_op(in_bank[bank][k].cookie, rng_test.range(0, 14));
        end
    wait_directed_acks();
    tick(30);
    for (int k = 0; k < 5 && k < in_bank[bank_fence].size(); k++) begin
      backlog.push_back(in_bank[bank_fence][k]);
      ack_op(in_bank[bank_fence][k].cookie, rng_test.range(0, 14));
    end
    wait_directed_acks();
    tick(20);

    ack_directed.push_back({4'hF, freed.tag});
    wait_directed_acks();
    tick(4);
    ack_op(oldest, 5);
    wait_described(fenced, 300);
    op = op_of(fenced);
    if (op != null && op.tag != freed.tag)
      fail($sformatf("bench: %s got tag %03h, the only tag not outstanding was %03h", op.name(), op.tag, freed.tag));

    tick(40);
    cpl_ready_pct = 100;
    foreach (backlog[i])
      wait_completed(backlog[i].cookie, 1000);
    wait_completed(oldest);
    tick(100);
    ack_op(fenced, 6);
    wait_completed(fenced);
    drain(8000);
  endtask

  task automatic test_late_drops();
    startup(0);
    auto_ack = 0;
    set_class_mode(4'h0);
    if (case_number == 0 || case_number == 1)
      late_backlog(0);
    if (case_number == 0 || case_number == 2)
      late_backlog(1);
    if (case_number == 0 || case_number == 3)
      late_fence();
    if (case_number < 0 || case_number > 3)
      fail($sformatf("no late_drops case %0d", case_number));
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // class mode kept from the issue transfer

  // The words checked follow an unacknowledged head in its queue. They are taken before a CLASS_MODE write
  // that flips their class, and leave the issue buffer after it, held there behind a word that waits for a
  // held fence or by desc_ready low.
  task automatic mode_flip(int class_id, bit strict_before, bit port_stalled);
    bit [3:0] first_mode;
    bit [31:0] head;
    bit [31:0] oldest;
    bit [31:0] fenced;
    bit [31:0] waiting;
    bit [31:0] taken[$];
    bit [31:0] others[$];
    bit [31:0] late[$];
    int other_class;
    ct_op op;
    string why;

    other_class = (class_id + 1) % 4;
    first_mode = strict_before ? 4'hF : 4'hF & ~(4'h1 << class_id);
    set_class_mode(first_mode);
    head = issue_op(20, class_id);
    wait_described(head);

    if (port_stalled) begin
      // eight leave the issue unit, the next three wait in its buffer and a twelfth at the port
      desc_ready_pct = 0;
      for (int i = 0; i < 8; i++)
        others.push_back(issue_op(40 + i, other_class));
      for (int i = 0; i < 3; i++)
        late.push_back(issue_op(20, class_id));
      others.push_back(issue_op(48, other_class));
      wait_taken(late[0]);
      tick(20);
      foreach (late[i])
        if (model.find(late[i]) != null)
          taken.push_back(late[i]);
    end else begin
      oldest = issue_op(30, other_class);
      wait_described(oldest);
      fenced = issue_op(30, other_class, 1);
      waiting = issue_op(30, other_class);
      taken.push_back(issue_op(20, class_id));
      wait_taken(taken[0]);
      tick(10);
      expect_held(fenced, "the oldest operation of its queue is not acknowledged");
      expect_held(waiting, "it follows a held fence of its queue");
      others = '{oldest, fenced, waiting};
    end
    foreach (taken[i])
      expect_held(taken[i], "it waits in the issue buffer");

    set_class_mode(first_mode ^ (4'h1 << class_id));
    ring_tick(14);
    if (port_stalled) begin
      desc_ready_pct = 100;
    end else begin
      ack_op(oldest);
      wait_described(fenced, 60);
      wait_described(waiting, 60);
    end
    foreach (taken[i])
      wait_described(taken[i], 60);
    foreach (late[i])
      wait_described(late[i], 60);

    why = $sformatf("class %0d was %s when it was taken", class_id,
                    strict_before ? string'("strict") : string'("relaxed"));
    foreach (taken[i])
      ack_op(taken[i], 9);
    tick(40);
    foreach (taken[i])
      expect_completed(taken[i], !strict_before, strict_before ? {why, " and the oldest is not acknowledged"} : why);

    ack_op(head);
    foreach (late[i]) begin
      op = op_of(late[i]);
      if (op != null && !op.ack_planned)
        ack_op(late[i]);
    end
    foreach (others[i]) begin
      op = op_of(others[i]);
      if (op != null && !op.ack_planned)
        ack_op(others[i]);
    end
    wait_completed(head);
    foreach (late[i])
      wait_completed(late[i]);
    foreach (others[i])
      wait_completed(others[i]);
  endtask

  task automatic test_mode_taken();
    startup(1);
    auto_ack = 0;
    for (int round = 0; round < 8; round++)
      mode_flip(round % 4, round % 2 == 0, round >= 4);
    set_class_mode(4'hF);
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ISSUE_COUNT with words waiting in the issue buffer

  task automatic count_waiting(bit port_stalled);
    bit [31:0] oldest;
    bit [31:0] fenced;
    bit [31:0] waiting;
    bit [31:0] behind[$];
    string why;

    if (port_stalled) begin
      desc_ready_pct = 0;
      for (int i = 0; i < 12; i++)
        behind.push_back(issue_op(70 + i, i % 4));
      tick(100);
      why = "desc_ready low";
      if (issue_total - desc_total < 4)
        fail($sformatf("bench: only %0d operations without descriptor with desc_ready low",
                       issue_total - desc_total));
    end else begin
      oldest = issue_op(60, 1);
      wait_described(oldest);
      fenced = issue_op(60, 1, 1);
      waiting = issue_op(60, 1);
      for (int i = 0; i < 4; i++)
        behind.push_back(issue_op(61 + i, i));
      expect_buffer_full(waiting, behind, "a held fence of its queue waits");
      why = "a word waiting for a held fence";
    end

    for (int i = 0; i < 3; i++) begin
      ring_tick(40);
      ring_check(ISSUE_COUNT, model.issues, $sformatf("ISSUE_COUNT with %s", why));
    end

    if (port_stalled) begin
      desc_ready_pct = 100;
    end else begin
      ack_op(oldest);
      wait_described(fenced, 60);
      wait_described(waiting, 60);
      ack_op(fenced);
      ack_op(waiting);
    end
    foreach (behind[i])
      wait_described(behind[i], 60);
    foreach (behind[i])
      ack_op(behind[i]);
    foreach (behind[i])
      wait_completed(behind[i]);
    if (!port_stalled)
      wait_completed(waiting);
  endtask

  task automatic test_issue_count();
    startup(0);
    auto_ack = 0;
    count_waiting(0);
    count_waiting(1);
    count_waiting(0);
    count_waiting(1);
    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // the three repaired defects in one run, which the sign-off bench takes
  // with its limit on the number of runs

  task automatic test_repairs();
    startup(0);
    auto_ack = 0;
    set_class_mode(4'h0);
    if (case_number == 0 || case_number == 1)
      late_backlog(0);
    if (case_number == 0 || case_number == 2)
      late_backlog(1);
    if (case_number == 0 || case_number == 3)
      late_fence();
    drain();
    if (case_number == 0 || case_number == 4) begin
      count_waiting(0);
      count_waiting(1);
      drain();
    end
    if (case_number == 0 || case_number == 5) begin
      for (int round = 0; round < 8; round++)
        mode_flip(round % 4, round % 2 == 0, round >= 4);
      set_class_mode(4'hF);
      drain();
    end
    if (case_number < 0 || case_number > 5)
      fail($sformatf("no repairs case %0d", case_number));
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // drop sources

  // only while no operation is outstanding, or in the issue hold, where every tag is free
  function automatic void send_drop(int source);
    int bank;
    bank = source == UNIT_SOURCE ? rng_test.range(BANKS, 15) : source;
    ack_directed.push_back({ack_status(), 4'(bank), 8'(rng_test.next())});
  endfunction

  function automatic void shuffle_sources(ref int sources[$]);
    int index;
    int source;
    sources.delete();
    for (int i = 0; i < DROP_SOURCES; i++)
      sources.push_back(i);
    for (int i = sources.size() - 1; i > 0; i--) begin
      index = rng_test.below(i + 1);
      source = sources[i];
      sources[i] = sources[index];
      sources[index] = source;
    end
  endfunction

  task automatic clear_sources();
    ring_write(CTRL, 32'h2);
    wait_ring_until(ring_last_edge + 18);
  endtask

  task automatic core_reset_alone(int length);
    @(negedge clk) rst_n = 0;
    repeat (length - 1)
      @(negedge clk);
    @(negedge clk) rst_n = 1;
    while (core_in_reset || core_high < 3)
      tick();
  endtask

  task automatic ring_reset_alone();
    while (ring_tx.size() > 0)
      ring_tick();
    ring_tick();
    ring_reset_bytes();
    @(negedge ring_clk) ring_rst_n = 0;
    ring_tick(6);
    @(negedge ring_clk) ring_rst_n = 1;
    model.mode_change(4'hF, cycle);
    reg_class_mode = 4'hF;
    reg_scratch = 0;
    reg_queue_select = 0;
  endtask

  // The rank of each source's drop since a start, in the order in which the core counts them.
  function automatic int count_rank(int source, longint since);
    int rank;
    if (model.source_drop[source] < since)
      return -1;
    rank = 0;
    for (int other = 0; other < DROP_SOURCES; other++)
      if (model.source_drop[other] >= since && model.drop_counted(other) < model.drop_counted(source))
        rank++;
    return rank;
  endfunction

  // Spaced drops from every source while both registers are read in consecutive frames, in both orders.
  task automatic drop_burst(output int pairs);
    int sources[$];
    bit [31:0] bits;
    bit [31:0] count;
    int base;
    int rank;
    longint since;
    bit done;
    clear_sources();
    base = model.drops;
    since = cycle;
    done = 0;
    pairs = 0;
    shuffle_sources(sources);
    fork
      begin
        foreach (sources[i]) begin
          tick(rng_test.range(20, 120));
          send_drop(sources[i]);
        end
        wait_directed_acks();
        tick(20);
        done = 1;
      end
      while (!done) begin
        ring_read(ACK_DROP_SOURCES, bits);
        ring_read(ACK_DROPS, count);
        for (int source = 0; source < DROP_SOURCES; source++) begin
          rank = count_rank(source, since);
          if (bits[source] && (rank < 0 || rank >= int'(count) - base))
            fail($sformatf({"ACK_DROP_SOURCES read %08h with %s set, and the next ACK_DROPS read %0d does not ",
                            "count its drop (%0d drops before the burst, its drop %0d)"},
                           bits, source_bits(32'h1 << source), count, base, rank + 1));
        end
        ring_read(ACK_DROPS, count);
        ring_read(ACK_DROP_SOURCES, bits);
        for (int source = 0; source < DROP_SOURCES; source++) begin
          rank = count_rank(source, since);
          if (!bits[source] && rank >= 0 && rank < int'(count) - base)
            fail($sformatf({"ACK_DROPS read %0d, and the next ACK_DROP_SOURCES read %08h lacks %s, ",
                            "drop %0d of the burst"}, count, bits, source_bits(32'h1 << source), rank + 1));
        end
        pairs++;
      end
    join
    ring_tick(17);
    check_sources("after a burst");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a burst");
  endtask

  // RESUME and DROP_CLEAR in one write after a core reset. issue_ready shows the core cycle of the take, and a
  // drop from each source is sent one a cycle around it.
  task automatic clear_meets_drops(inout int met, inout int split);
    int sources[$];
    int picks;
    longint take;
    longint written;
    longint last;
    int waited;
    bit [DROP_SOURCES-1:0] kept;
    core_reset_alone(4 + rng_test.below(4));
    shuffle_sources(sources);
    picks = rng_test.range(2, 6);
    for (int i = 0; i < picks; i++)
      send_drop(sources[i]);
    wait_directed_acks();
    ring_tick(17);
    ring_check(STATUS, 32'h1, "STATUS in the issue hold");
    check_sources("after drops in the issue hold");

    shuffle_sources(sources);
    ring_write(CTRL, 32'h3);
    written = cycle;
    last = ring_last_edge;
    tick(rng_test.below(3));
    foreach (sources[i])
      send_drop(sources[i]);
    waited = 0;
    while (ready_rise <= written) begin
      tick();
      if (++waited > 400) begin
        fail("issue_ready still low 400 cycles after the write of CTRL with RESUME and DROP_CLEAR");
        break;
      end
    end
    take = ready_rise - RESUME_EDGES;
    model.clear_exact(take);
    wait_directed_acks();
    wait_ring_until(last + 16);
    model.mode_settled(cycle);
    ring_tick(17);
    check_sources($sformatf("after RESUME and DROP_CLEAR taken at cycle %0d with drops around it", take));
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after RESUME and DROP_CLEAR");

    kept = '0;
    foreach (sources[i])
      if (model.drop_counted(sources[i]) == take)
        met++;
    kept = model.sources_set();
    if (kept != 0 && kept != {DROP_SOURCES{1'b1}})
      split++;

    // later drops set their bits again
    send_drop(sources[0]);
    send_drop(sources[1]);
    wait_directed_acks();
    ring_tick(17);
    check_sources("after drops that follow the clear");
  endtask

  // Class 0 and class 1 in opposite modes, each checked by a later operation acknowledged before its head.
  task automatic check_class_modes(bit [3:0] mode, string when);
    bit [31:0] head[2];
    bit [31:0] later[2];
    set_class_mode(mode);
    for (int c = 0; c < 2; c++) begin
      head[c] = issue_op(60 + c, c);
      later[c] = issue_op(60 + c, c);
    end
    for (int c = 0; c < 2; c++)
      wait_described(later[c]);
    for (int c = 0; c < 2; c++)
      ack_op(later[c]);
    tick(40);
    for (int c = 0; c < 2; c++)
      expect_completed(later[c], !mode[c], $sformatf("class %0d is %s %s", c, mode[c] ? "strict" : "relaxed", when));
    for (int c = 0; c < 2; c++)
      ack_op(head[c]);
    for (int c = 0; c < 2; c++)
      wait_completed(later[c]);
  endtask

  task automatic test_drop_sources();
    bit [31:0] value;
    bit [31:0] earlier;
    real fast_period;
    real slow_periods[4] = '{3.0, 4.5, 6.0, 7.5};
    int pairs;
    int all_pairs = 0;
    int met = 0;
    int split = 0;

    fast_period = period_ns;
    startup(0, 0, UNIT_SOURCE);
    auto_ack = 0;
    ring_check(ACK_DROP_SOURCES, 32'h100, "ACK_DROP_SOURCES after power-up with a drop before the ring's release");
    ring_write(CTRL, 32'hFFFF_FFFE);
    ring_check(CTRL, 32'h0, "CTRL with DROP_CLEAR and every other bit but RESUME written");
    ring_write(CTRL, 32'h2);
    ring_check(CTRL, 32'h0, "CTRL with DROP_CLEAR written");

    // one drop from each source, each after a clear
    for (int source = 0; source < DROP_SOURCES; source++) begin
      clear_sources();
      check_sources("after a clear");
      send_drop(source);
      wait_directed_acks();
      ring_tick(17);
      ring_check(ACK_DROP_SOURCES, 32'h1 << source, $sformatf("ACK_DROP_SOURCES after one drop from %s",
                                                                source_bits(32'h1 << source)));
      ring_check(ACK_DROPS, model.drops, "ACK_DROPS after one drop");
    end

    // writes without DROP_CLEAR keep the bits
    set_class_mode(4'hF);
    select_queue(5, 0);
    wait_ring_until(ring_last_edge + 16);
    ring_tick(17);
    check_sources("after CLASS_MODE and QUEUE_SELECT writes");

    // bank 3 and the unit counted in one core cycle, bank 6 in the next
    clear_sources();
    ack_directed.push_back({ack_status(), 4'd3, 8'(rng_test.next())});
    ack_directed.push_back({ack_status(), 4'd6, 8'(rng_test.next())});
    ack_directed.push_back({ack_status(), 4'(rng_test.range(BANKS, 15)), 8'(rng_test.next())});
    wait_directed_acks();
    ring_tick(17);
    check_sources("after two drops counted in one core cycle");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after two drops counted in one core cycle");

    // both registers read around spaced drops
    for (int burst = 0; burst < 3; burst++) begin
      drop_burst(pairs);
      all_pairs += pairs;
    end
    $display("note: %0d read pairs in each order during the drop bursts", all_pairs);

    // RESUME with DROP_CLEAR after a core reset
    for (int trial = 0; trial < 12; trial++)
      clear_meets_drops(met, split);
    $display("note: %0d of 12 clears met a drop in their core cycle, %0d left some swept bits set and others clear",
             met, split);
    if (met < 3 || split < 6)
      fail($sformatf("bench: only %0d clears met a drop and %0d split the swept drops", met, split));

    // core reset alone in mid-traffic, read in the first ring_clk cycle after it
    traffic(SOURCE_ALL, 10, 120, 0);
    ack_junk_pct = 2;
    tick(600);
    core_reset_alone(4 + rng_test.below(5));
    earlier = 32'(model.sources_before);
    ring_read(ACK_DROP_SOURCES, value);
    if ((value & ~(earlier | 32'(model.sources_set() | model.sources_unsure()))) != 0)
      fail($sformatf("ACK_DROP_SOURCES reads %08h in the first ring_clk cycle after a core reset, %08h before it",
                     value, earlier));
    ring_tick(17);
    check_sources("after a core reset in mid-traffic");
    ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a core reset in mid-traffic");
    resume();
    ring_tick(17);
    check_sources("after CTRL.RESUME alone");
    tick(400);

    // core reset alone, DROP_CLEAR written in the first ring_clk cycle after it
    ack_paused = 1;
    ack_junk_pct = 0;
    core_reset_alone(4 + rng_test.below(5));
    send_drop(1);
    send_drop(4);
    send_drop(UNIT_SOURCE);
    ring_write(CTRL, 32'h2);
    if (model.sources_unsure() != 0 || model.drop_counted(1) < 0 || model.drop_counted(4) < 0)
      fail("bench: the drops in the hold were not all counted before the DROP_CLEAR frame ended");
    wait_ring_until(ring_last_edge + 18);
    check_sources("after DROP_CLEAR in the first ring_clk cycle after a core reset");
    ack_paused = 0;
    ack_junk_pct = 2;
    tick(200);
    resume();
    tick(600);

    // ring reset alone in mid-traffic, read in the first ring_clk cycle after it
    ring_reset_alone();
    // a copy can land before the first read takes its value, so either outcome stands
    ring_read(ACK_DROP_SOURCES, value);
    if (value != 0 && (value & ~32'(model.sources_set() | model.sources_unsure())) != 0)
      fail($sformatf({"ACK_DROP_SOURCES reads %08h in the first ring_clk cycle after a ring reset, ",
                      "neither 0 nor the core's bits %08h"}, value, 32'(model.sources_set())));
    wait_ring_until(ring_cycle + 16);
    model.mode_settled(cycle);
    ring_tick(17);
    check_sources("after a ring reset in mid-traffic");
    tick(300);

    // ring reset alone, DROP_CLEAR written in the first ring_clk cycle after it
    ring_reset_alone();
    ring_write(CTRL, 32'h2);
    wait_ring_until(ring_last_edge + 18);
    model.mode_settled(cycle);
    check_sources("after DROP_CLEAR in the first ring_clk cycle after a ring reset");
    tick(300);

    drain();
    check_counters();

    // core resets of one edge in scan_mode, each meeting a drop on its way to the count
    startup(0, 1);
    for (int gap = 1; gap <= 5; gap++) begin
      send_drop(UNIT_SOURCE);
      tick(gap);
      @(negedge clk) rst_n = 0;
      @(negedge clk) rst_n = 1;
      tick(10);
      ring_tick(17);
      check_sources($sformatf("after a core reset of one edge %0d cycles after a drop", gap));
      ring_check(ACK_DROPS, model.drops, "ACK_DROPS after a core reset of one edge");
      resume();
    end
    startup(1);
    check_counters();

    // The core clock slowed so that the core takes a configuration one or two ring_clk cycles after the
    // request rises, which shows a held word that does not stay still.
    foreach (slow_periods[i]) begin
      @(negedge clk) period_ns = slow_periods[i];
      tick(4);
      check_class_modes(4'b1110, $sformatf("with clk at %0.1f ns", period_ns));
      check_class_modes(4'b1101, $sformatf("with clk at %0.1f ns", period_ns));
      check_sources($sformatf("with clk at %0.1f ns", period_ns));
    end
    @(negedge clk) period_ns = fast_period;
    set_class_mode(4'hF);
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ID after each reset

  task automatic check_id(string when);
    ring_check(ID, ID_VALUE, $sformatf("ID %s", when));
  endtask

  task automatic both_resets(bit ring_first);
    while (ring_tx.size() > 0)
      ring_tick();
    ring_tick();
    ring_reset_bytes();
    fork
      @(negedge clk) rst_n = 0;
      @(negedge ring_clk) ring_rst_n = 0;
    join
    ring_tick(6);
    if (ring_first) begin
      @(negedge ring_clk) ring_rst_n = 1;
      @(negedge clk) rst_n = 1;
    end else begin
      @(negedge clk) rst_n = 1;
      @(negedge ring_clk) ring_rst_n = 1;
    end
    reg_class_mode = 4'hF;
    reg_scratch = 0;
    reg_queue_select = 0;
    model.mode_unknown(4'hF, cycle);
  endtask

  task automatic test_id();
    bit [31:0] value;
    bit held;

    startup(0);
    check_id("after power-up");
    traffic(SOURCE_ALL, 10, 120, 0);
    tick(400);

    // core reset alone, with a whole frame read while the core is in reset
    check_id("before a core reset");
    @(negedge clk) rst_n = 0;
    tick(3);
    ring_read(ID, value);
    held = core_in_reset;
    @(negedge clk) rst_n = 1;
    if (!held)
      fail("bench: the core left reset before the ID frame ended");
    if (value !== ID_VALUE)
      fail($sformatf("register ID (00) reads %08h during a core reset, expected %08h", value, ID_VALUE));
    while (core_in_reset || core_high < 3)
      tick();
    check_id("in the first frame after a core reset");
    ring_tick(17);
    check_id("during the issue hold");
    resume();
    check_id("after CTRL.RESUME");
    tick(400);

    // ring reset alone, read in the first frame after it ends
    check_id("before a ring reset");
    ring_reset_alone();
    check_id("in the first frame after a ring reset");
    wait_ring_until(ring_cycle + 16);
    model.mode_settled(cycle);
    check_id("after a ring reset");
    tick(400);

    // both resets, each released first, read in the first frame after the ring reset ends
    for (int ring_first = 0; ring_first < 2; ring_first++) begin
      check_id("before both resets");
      both_resets(ring_first);
      check_id($sformatf("in the first frame after both resets, %s released first", ring_first ? "ring" : "core"));
      while (core_in_reset || core_high < 3)
        tick();
      ring_tick(17);
      check_id("during the issue hold after both resets");
      resume();
      check_id("after CTRL.RESUME after both resets");
      tick(400);
    end

    drain();
    check_counters();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // end of run

  task automatic end_run();
    if (model.errors == 0) begin
      $display("%s: %0d cycles, %0d operations, %0d completions, %0d acknowledgments taken, %0d dropped", test_name,
               cycle, model.total_issues, model.total_completions, model.total_taken_acks, model.total_drops);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, model.errors);
      $fatal(1, "frondelite_ct_tb failed");
    end
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_number = 0;
    void'($value$plusargs("case=%d", case_number));

    model = new();
    rng_word = new(64'(seed) * 8 + 1);
    rng_ack = new(64'(seed) * 8 + 2);
    rng_port = new(64'(seed) * 8 + 3);
    rng_ring = new(64'(seed) * 8 + 4);
    rng_test = new(64'(seed) * 8 + 5);
    $display("test %s, seed %0d", test_name, seed);

    if (test_name == "workload") begin
      cycle_limit = 20000;
      test_workload();
    end else if (test_name == "one_class") begin
      cycle_limit = 20000;
      test_one_class();
    end else if (test_name == "one_queue") begin
      cycle_limit = 30000;
      test_one_queue();
    end else if (test_name == "fences") begin
      cycle_limit = 20000;
      test_fences();
    end else if (test_name == "modes") begin
      cycle_limit = 20000;
      test_modes();
    end else if (test_name == "errors") begin
      cycle_limit = 30000;
      test_errors();
    end else if (test_name == "resets") begin
      cycle_limit = 40000;
      test_resets();
    end else if (test_name == "ring") begin
      cycle_limit = 60000;
      test_ring();
    end else if (test_name == "drop_sources") begin
      cycle_limit = 40000;
      test_drop_sources();
    end else if (test_name == "id") begin
      cycle_limit = 20000;
      test_id();
    end else if (test_name == "hazards") begin
      cycle_limit = 80000;
      test_hazards();
    end else if (test_name == "late_drops") begin
      cycle_limit = 20000;
      test_late_drops();
    end else if (test_name == "mode_taken") begin
      cycle_limit = 20000;
      test_mode_taken();
    end else if (test_name == "issue_count") begin
      cycle_limit = 20000;
      test_issue_count();
    end else if (test_name == "repairs") begin
      cycle_limit = 50000;
      test_repairs();
    end else begin
      fail($sformatf("no run named %s", test_name));
    end
    end_run();
  end

endmodule
