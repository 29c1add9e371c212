module ct_bank_tb;

  localparam [3:0] BANK = 4'd5;
  localparam FREE = 0;
  localparam OFFERED = 1;
  localparam ALLOCATED = 2;
  localparam LIVE = 3;
  localparam DONE = 4;
  localparam ACK_CREDITS = 6;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         reset;
  reg         alloc_valid;
  reg  [11:0] alloc_tag;
  reg  [63:0] alloc_record;
  reg         unhold_valid;
  reg  [11:0] unhold_tag;
  reg         ackbus_valid;
  reg  [11:0] ackbus_tag;
  reg  [3:0]  ackbus_status;
  reg         ackbus_stale;
  reg         report_credit;
  reg  [1:0]  step_valid;
  reg  [23:0] step_tag;
  reg  [1:0]  link_write_valid;
  reg  [23:0] link_write_tag;
  reg  [29:0] link_write_data;
  reg  [1:0]  retire_valid;
  reg  [23:0] retire_tag;
  reg  [1:0]  retire_read;

  wire        reserve_valid;
  wire [7:0]  reserve_slot;
  wire        ack_credit;
  wire        drop_pulse;
  wire        report_valid;
  wire [72:0] report_data;
  wire [1:0]  step_grant;
  wire [14:0] link_data;
  wire [1:0]  step_done;
  wire        link_credit;
  wire [1:0]  retire_credit;
  wire        record_valid;
  wire        record_walker;
  wire [37:0] record_data;

  ct_bank #(
    .BANK_ID (5)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_record     (alloc_record),
    .unhold_valid     (unhold_valid),
    .unhold_tag       (unhold_tag),
    .reserve_valid    (reserve_valid),
    .reserve_slot     (reserve_slot),
    .ackbus_valid     (ackbus_valid),
    .ackbus_tag       (ackbus_tag),
    .ackbus_status    (ackbus_status),
    .ackbus_stale     (ackbus_stale),
    .ack_credit       (ack_credit),
    .drop_pulse       (drop_pulse),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_credit    (report_credit),
    .step_valid       (step_valid),
    .step_tag         (step_tag),
    .step_grant       (step_grant),
    .link_data        (link_data),
    .step_done        (step_done),
    .link_write_valid (link_write_valid),
    .link_write_tag   (link_write_tag),
    .link_write_data  (link_write_data),
    .link_credit      (link_credit),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_read      (retire_read),
    .retire_credit    (retire_credit),
    .record_valid     (record_valid),
    .record_walker    (record_walker),
    .record_data      (record_data)
  );

  integer errors;
  integer cycle;
  integer seed;
  integer index;
  integer walker;

  // own generator, so that every simulator sees the same traffic
  reg [31:0] random_state;
  reg [31:0] roll;
  reg [31:0] value;

  function [31:0] random_word;
    input dummy;
    reg [31:0] word;
    begin
      word = random_state;
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      random_state = word;
      random_word = word;
    end
  endfunction

  task fail;
    input [8*64-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("error at cycle %0d: %0s", cycle, message);
    end
  endtask

  // model of the bank
  integer    state [0:255];
  reg        held [0:255];
  reg        reported [0:255];
  reg        retiring [0:255];
  reg        done_seen [0:255];
  integer    in_flight [0:255];
  reg [63:0] record_model [0:255];
  reg [14:0] link_model [0:255];
  reg        link_known [0:255];
  integer    held_count;

  reg [7:0]  offers [0:3];
  integer    offer_count;
  integer    offers_seen;
  integer    reserved_count;
  integer    initial_now;
  reg        offer_expected;
  reg        offer_known;

  // initial link words owed for allocations, in allocation order
  reg [7:0]  initial_slot [0:7];
  integer    initial_due [0:7];
  integer    initial_head;
  integer    initial_tail;

  // reports whose credit has not come back, oldest first
  reg [7:0]  outstanding_slot [0:3];
  integer    outstanding_head;
  integer    outstanding_tail;
  reg [255:0] report_mask;
  reg [255:0] searchable_before;
  integer    offered_acks;
  integer    waiting_acks;
  integer    flagged_acks;
  integer    allocations_over_acks;
  integer    unholds_over_acks;

  // expected ack results in order
  reg [72:0] result_word [0:15];
  reg [72:0] result_mask [0:15];
  reg        result_report [0:15];
  reg        result_waiting [0:15];
  reg [3:0]  result_status [0:15];
  reg [7:0]  result_slot [0:15];
  integer    result_head;
  integer    result_tail;
  integer    reports_seen;
  integer    drops_seen;

  // expected record reads per walker
  reg [37:0] read_word [0:1][0:7];
  reg [7:0]  read_slot [0:1][0:7];
  integer    read_head [0:1];
  integer    read_tail [0:1];
  integer    records_seen;

  // credits held by the model
  localparam LINK_DEPTH = 6;

  integer ack_credits;
  integer acks_sent;
  integer ack_credits_back;
  integer ack_results;
  integer link_pushes;
  integer link_pushes_now;
  integer link_writes_seen;
  integer retire_credits [0:1];
  integer report_owed;
  reg     hold_credits;

  // what was driven in this cycle
  reg [1:0] driven_step;
  reg [7:0] driven_slot [0:1];

  // expectations for the next cycle
  reg [1:0]  expect_grant;
  reg        expect_write;
  reg [14:0] expect_link [0:1];
  reg [1:0]  expect_link_known;
  reg [7:0]  grant_slot [0:1];
  reg [1:0]  expect_done;
  reg [255:0] free_before;
  reg        checking;

  task model_reset;
    begin
      for (index = 0; index < 256; index = index + 1) begin
        state[index] = FREE;
        held[index] = 1'b0;
        reported[index] = 1'b0;
        retiring[index] = 1'b0;
        done_seen[index] = 1'b0;
        in_flight[index] = 0;
      end
      held_count = 0;
      offer_count = 0;
      reserved_count = 0;
      initial_now = 0;
      offer_known = 1'b0;
      initial_head = 0;
      initial_tail = 0;
      outstanding_head = 0;
      outstanding_tail = 0;
      result_head = 0;
      result_tail = 0;
      read_head[0] = 0;
      read_tail[0] = 0;
      read_head[1] = 0;
      read_tail[1] = 0;
      ack_credits = ACK_CREDITS;
      acks_sent = 0;
      ack_credits_back = 0;
      ack_results = 0;
      link_pushes = 0;
      link_pushes_now = 0;
      link_writes_seen = 0;
      retire_credits[0] = 4;
      retire_credits[1] = 4;
      report_owed = 0;
      report_credit = 1'b0;
      expect_grant = 2'd0;
      expect_write = 1'b0;
      expect_link_known = 2'd0;
      expect_done = 2'd0;
      driven_step = 2'd0;
      free_before = {256{1'b1}};
      searchable_before = {256{1'b1}};
    end
  endtask

  // stimulus, driven just after the edge
  task next_cycle;
    begin
      @(posedge clk);
      #1;
      alloc_valid = 1'b0;
      unhold_valid = 1'b0;
      ackbus_valid = 1'b0;
      ackbus_stale = 1'b0;
      report_credit = 1'b0;
      step_valid = 2'd0;
      link_write_valid = 2'd0;
      retire_valid = 2'd0;
      retire_read = 2'd0;
      driven_step = 2'd0;
      link_pushes_now = 0;
      initial_now = 0;
      roll = random_word(0);
      if (report_owed > 0 && !hold_credits && roll[0]) begin
        report_credit = 1'b1;
        report_owed = report_owed - 1;
      end
    end
  endtask

  task wait_cycles;
    input integer count;
    integer step;
    begin
      for (step = 0; step < count; step = step + 1)
        next_cycle;
    end
  endtask

  function [63:0] make_record;
    input [31:0] cookie;
    input [1:0]  operation;
    input [6:0]  destination;
    input [1:0]  traffic_class;
    input        fence;
    input        strict;
    begin
      make_record = {15'd0, 4'd0, strict, fence, traffic_class, destination, operation, cookie};
    end
  endfunction

  task return_credit;
    begin
      if (report_owed == 0)
        fail("no report credit owed");
      report_credit = 1'b1;
      report_owed = report_owed - 1;
    end
  endtask

  // allocate the oldest offered slot
  task send_alloc;
    input [63:0] record;
    output [7:0] slot;
    begin
      slot = offers[0];
      if (offer_count == 0)
        fail("allocation without an offered slot");
      for (index = 0; index < 3; index = index + 1)
        offers[index] = offers[index + 1];
      offer_count = offer_count - 1;
      alloc_valid = 1'b1;
      alloc_tag = {BANK, slot};
      alloc_record = record;
      if (in_flight[slot] > 0)
        allocations_over_acks = allocations_over_acks + 1;
      record_model[slot] = record;
      state[slot] = ALLOCATED;
      reported[slot] = 1'b0;
      held[slot] = record[43];
      if (record[43])
        held_count = held_count + 1;
    end
  endtask

  // the initial link word ends the reservation
  task send_initial;
    input [7:0] slot;
    reg [63:0] record;
    integer position;
    begin
      if (state[slot] != ALLOCATED)
        fail("initial link word for a slot that is not allocated");
      record = record_model[slot];
      send_link(0, slot, {record[44], record[43], 13'd0});
      state[slot] = LIVE;
      reserved_count = reserved_count - 1;
      initial_now = 1;
      for (position = result_head; position < result_tail; position = position + 1)
        if (result_waiting[position % 16] && result_slot[position % 16] == slot) begin
          result_waiting[position % 16] = 1'b0;
          decide_result(position % 16);
        end
    end
  endtask

  // allocation and its initial link word three cycles later
  task allocate;
    input  [63:0] record;
    output [7:0]  slot;
    begin
      next_cycle;
      send_alloc(record, slot);
      wait_cycles(2);
      next_cycle;
      send_initial(slot);
    end
  endtask

  task send_unhold;
    input [7:0] slot;
    begin
      unhold_valid = 1'b1;
      unhold_tag = {BANK, slot};
      if (in_flight[slot] > 0)
        unholds_over_acks = unholds_over_acks + 1;
      if (held[slot])
        held_count = held_count - 1;
      held[slot] = 1'b0;
    end
  endtask

  task send_link;
    input       channel;
    input [7:0] slot;
    input [14:0] word;
    begin
      link_write_valid[channel] = 1'b1;
      link_write_tag[channel*12 +: 12] = {BANK, slot};
      link_write_data[channel*15 +: 15] = word;
      link_model[slot] = word;
      link_known[slot] = 1'b1;
      link_pushes = link_pushes + 1;
      link_pushes_now = link_pushes_now + 1;
    end
  endtask

  task send_step;
    input       walker_number;
    input [3:0] bank;
    input [7:0] slot;
    begin
      step_valid[walker_number] = 1'b1;
      step_tag[walker_number*12 +: 12] = {bank, slot};
      if (bank == BANK) begin
        driven_step[walker_number] = 1'b1;
        driven_slot[walker_number] = slot;
      end
    end
  endtask

  // report or drop from the slot's state at the check
  task decide_result;
    input integer position;
    reg [7:0]  slot;
    reg [63:0] record;
    reg [3:0]  status;
    begin
      slot = result_slot[position];
      status = result_status[position];
      record = record_model[slot];
      result_report[position] = (state[slot] == LIVE) && !held[slot];
      result_word[position] = {record[33:32], record[31:0], link_model[slot][12:0], status, record[44],
                               BANK, slot, record[40:34], record[42:41]};
      result_mask[position] = {34'h3_ffff_ffff, {13{link_known[slot]}}, 26'h3ff_ffff};
      if (result_report[position]) begin
        state[slot] = DONE;
        if (record[44] && status != 4'd0)
          record_model[slot][48:45] = status;
      end
    end
  endtask

  // An ack of an allocated slot is decided at its initial link word. One
  // that meets its slot's allocation sees it offered at the bypassed head or
  // is marked in the queue. The bench unholds held slots only, so an ack in
  // the unhold's cycle is dropped as held or as marked. The caller sets
  // ackbus_stale before the call.
  task send_ack;
    input [7:0] slot;
    input [3:0] status;
    reg offered;
    reg marked;
    begin
      if (ack_credits == 0)
        fail("ack sent without a credit");
      ack_credits = ack_credits - 1;
      acks_sent = acks_sent + 1;
      ackbus_valid = 1'b1;
      ackbus_tag = {BANK, slot};
      ackbus_status = status;
      offered = (state[slot] == OFFERED) || (state[slot] == ALLOCATED && alloc_valid && alloc_tag == {BANK, slot});
      marked = ackbus_stale || (unhold_valid && unhold_tag == {BANK, slot});
      result_slot[result_tail % 16] = slot;
      result_status[result_tail % 16] = status;
      result_waiting[result_tail % 16] = (state[slot] == ALLOCATED) && !offered && !marked;
      if (ackbus_stale)
        flagged_acks = flagged_acks + 1;
      if (offered || marked) begin
        if (offered)
          offered_acks = offered_acks + 1;
        result_report[result_tail % 16] = 1'b0;
      end else if (result_waiting[result_tail % 16]) begin
        waiting_acks = waiting_acks + 1;
      end else begin
        decide_result(result_tail % 16);
      end
      result_tail = result_tail + 1;
      in_flight[slot] = in_flight[slot] + 1;
    end
  endtask

  task send_retire;
    input       walker_number;
    input [7:0] slot;
    input       read;
    reg [63:0] record;
    begin
      if (retire_credits[walker_number] == 0)
        fail("retire sent without a credit");
      retire_credits[walker_number] = retire_credits[walker_number] - 1;
      retire_valid[walker_number] = 1'b1;
      retire_tag[walker_number*12 +: 12] = {BANK, slot};
      retire_read[walker_number] = read;
      retiring[slot] = 1'b1;
      state[slot] = FREE;
      if (read) begin
        record = record_model[slot];
        read_word[walker_number][read_tail[walker_number] % 8] = {record[48:45], record[33:0]};
        read_slot[walker_number][read_tail[walker_number] % 8] = slot;
        read_tail[walker_number] = read_tail[walker_number] + 1;
      end
    end
  endtask

  function [7:0] lowest_set;
    input [255:0] vector;
    integer position;
    begin
      lowest_set = 8'd0;
      for (position = 255; position >= 0; position = position - 1)
        if (vector[position])
          lowest_set = position[7:0];
    end
  endfunction

  // checks in the middle of each cycle
  integer    slot_index;
  integer    entry;
  integer    fill;
  reg [72:0] difference;

  always @(negedge clk)
    if (checking) begin
      if (offer_known && reserve_valid !== offer_expected)
        fail(reserve_valid ? "offer while none was possible" : "offer missing");
      if (reserve_valid) begin
        if (reserve_slot !== lowest_set(searchable_before))
          fail("reservation is not the lowest searchable slot");
        if (state[reserve_slot] != FREE || in_flight[reserve_slot] < 0)
          fail("reserved slot is not free in the model");
        state[reserve_slot] = OFFERED;
        retiring[reserve_slot] = 1'b0;
        done_seen[reserve_slot] = 1'b0;
        if (reserved_count >= 2)
          fail("more than two slots reserved");
        reserved_count = reserved_count + 1;
        offers[offer_count] = reserve_slot;
        offer_count = offer_count + 1;
        offers_seen = offers_seen + 1;
      end

      if (report_valid && drop_pulse)
        fail("report and drop in one cycle");
      if (report_valid || drop_pulse) begin
        entry = result_head % 16;
        if (result_head == result_tail) begin
          fail("ack result without an ack");
        end else begin
          slot_index = result_slot[entry];
          if (result_waiting[entry])
            fail("ack result before its initial link word");
          else if (report_valid !== result_report[entry])
            fail(report_valid ? "ack reported, expected a drop" : "ack dropped, expected a report");
          if (report_valid) begin
            difference = (report_data ^ result_word[entry]) & result_mask[entry];
            if (difference !== 73'd0) begin
              fail("report data");
              $display("  slot %0d got %h expected %h", slot_index, report_data, result_word[entry]);
            end
            done_seen[slot_index] = 1'b1;
            reported[slot_index] = 1'b1;
            report_owed = report_owed + 1;
            outstanding_slot[outstanding_tail % 4] = slot_index;
            outstanding_tail = outstanding_tail + 1;
            reports_seen = reports_seen + 1;
          end else begin
            drops_seen = drops_seen + 1;
          end
          in_flight[slot_index] = in_flight[slot_index] - 1;
          result_head = result_head + 1;
        end
      end
      // the credit comes back as the ack leaves the bank's queue, before its result
      if (ack_credit === 1'b1) begin
        ack_credits = ack_credits + 1;
        ack_credits_back = ack_credits_back + 1;
      end
      if (report_valid || drop_pulse)
        ack_results = ack_results + 1;
      if (ack_credits_back > acks_sent)
        fail("ack credit without an ack");
      if (ack_results > ack_credits_back)
        fail("ack result before its credit");

      // link port
      if (link_credit)
        link_writes_seen = link_writes_seen + 1;
      if (step_grant !== expect_grant)
        fail("step grant");
      if (expect_write && link_credit !== 1'b1)
        fail("full link buffer not written");
      for (walker = 0; walker < 2; walker = walker + 1)
        if (step_grant[walker] && expect_link_known[walker] && link_data !== expect_link[walker]) begin
          fail("link data of a step");
          $display("  slot %0d got %h expected %h", grant_slot[walker], link_data, expect_link[walker]);
        end
      if (step_done !== expect_done)
        fail("step done");
      expect_done[0] = step_grant[0] & done_seen[grant_slot[0]];
      expect_done[1] = step_grant[1] & done_seen[grant_slot[1]];

      fill = link_pushes - link_pushes_now - link_writes_seen;
      if (fill < 0 || fill > LINK_DEPTH)
        fail("link buffer count out of range");
      expect_write = (fill == LINK_DEPTH);
      expect_grant[0] = (fill != LINK_DEPTH) && driven_step[0];
      expect_grant[1] = (fill != LINK_DEPTH) && !driven_step[0] && driven_step[1];
      for (walker = 0; walker < 2; walker = walker + 1) begin
        grant_slot[walker] = driven_slot[walker];
        expect_link[walker] = link_model[driven_slot[walker]];
        expect_link_known[walker] = link_known[driven_slot[walker]];
      end

      // retirement
      for (walker = 0; walker < 2; walker = walker + 1)
        if (retire_credit[walker])
          retire_credits[walker] = retire_credits[walker] + 1;
      if (record_valid) begin
        walker = record_walker;
        entry = read_head[walker] % 8;
        if (read_head[walker] == read_tail[walker]) begin
          fail("record read without a retirement");
        end else begin
          slot_index = read_slot[walker][entry];
          if (record_data !== read_word[walker][entry]) begin
            fail("record data");
            $display("  slot %0d got %h expected %h", slot_index, record_data, read_word[walker][entry]);
          end
          if (free_before[slot_index] !== 1'b0 || dut.free[slot_index] !== 1'b1)
            fail("free bit not set at the record edge");
          read_head[walker] = read_head[walker] + 1;
          records_seen = records_seen + 1;
        end
      end

      // the bank sees a returned credit one edge later
      report_mask = 256'd0;
      for (entry = outstanding_head; entry < outstanding_tail; entry = entry + 1)
        report_mask[outstanding_slot[entry % 4]] = 1'b1;
      if (outstanding_tail - outstanding_head > 2)
        fail("more than two reports outstanding");
      if (report_credit) begin
        if (outstanding_head == outstanding_tail)
          fail("credit without an outstanding report");
        else
          outstanding_head = outstanding_head + 1;
      end

      free_before = dut.free;
      searchable_before = dut.free & ~report_mask;
      offer_expected = (reserved_count + initial_now < 2) && (searchable_before != 256'd0);
      offer_known = 1'b1;
    end

  always @(posedge clk)
    cycle = cycle + 1;

  // random traffic
  reg [7:0]  pick;
  reg [7:0]  slot;
  reg [63:0] record;
  integer    tries;
  integer    random_cycles;


  task send_due_initial;
    begin
      if (initial_head != initial_tail && initial_due[initial_head % 8] <= cycle && !link_write_valid[0] &&
          link_pushes - link_writes_seen < LINK_DEPTH) begin
        send_initial(initial_slot[initial_head % 8]);
        initial_head = initial_head + 1;
      end
    end
  endtask

  task random_cycle;
    begin
      // allocation, its initial link word three to six cycles later or
      // about 20 cycles late
      roll = random_word(0) % 100;
      record[31:0] = random_word(0);
      record[63:32] = random_word(0);
      pick = random_word(0);
      if (offer_count > 0 && roll < 30) begin
        record = make_record(record[31:0], record[33:32], record[40:34], record[42:41],
                             record[44] && record[63:60] < 4'd2 && held_count < 4, record[45]);
        send_alloc(record, slot);
        initial_slot[initial_tail % 8] = slot;
        initial_due[initial_tail % 8] = cycle + 3 + pick[1:0] + ((pick[4:2] == 3'd0) ? 20 : 0);
        initial_tail = initial_tail + 1;
      end else if (roll >= 95) begin
        alloc_valid = 1'b1;
        alloc_tag = {BANK + 4'd1, pick};
        alloc_record = record;
      end

      // unhold
      roll = random_word(0) % 100;
      pick = random_word(0) % 32;
      if (held[pick] && state[pick] == LIVE && roll < 20)
        send_unhold(pick);

      // link writes from both channels, never to a reserved slot, and with
      // the link valid bit on channel 0, which carries initial words only
      for (walker = 0; walker < 2; walker = walker + 1) begin
        roll = random_word(0) % 100;
        pick = random_word(0) % 32;
        value = random_word(0);
        if (walker == 0)
          value[12] = 1'b1;
        if (!link_write_valid[walker] && roll < 25 && in_flight[pick] == 0 &&
            state[pick] != OFFERED && state[pick] != ALLOCATED &&
            !(walker == 1 && link_write_valid[0] && link_write_tag[7:0] == pick)) begin
          if (link_pushes - link_writes_seen < LINK_DEPTH)
            send_link(walker, pick, value[14:0]);
        end else if (!link_write_valid[walker] && roll >= 95) begin
          link_write_valid[walker] = 1'b1;
          link_write_tag[walker*12 +: 12] = {BANK - 4'd1, value[22:15]};
          link_write_data[walker*15 +: 15] = value[14:0];
        end
      end

      // chase steps, mostly into this bank
      for (walker = 0; walker < 2; walker = walker + 1) begin
        roll = random_word(0) % 100;
        value = random_word(0);
        if (roll < 35)
          send_step(walker, (value[7:0] < 8'd192) ? BANK : BANK + 4'd2, value[31:8] % 32);
      end

      // acks, mostly for slots that are out, some for reserved ones
      roll = random_word(0) % 100;
      pick = random_word(0) % 32;
      for (tries = 0; tries < 8; tries = tries + 1) begin
        value = random_word(0);
        if (state[pick] != LIVE && value[7:0] < 8'd180)
          pick = value[31:8] % 32;
      end
      value = random_word(0);
      if (value[31:27] == 5'd0 && initial_head != initial_tail)
        pick = initial_slot[initial_head % 8];

      if (ack_credits > 0 && roll < 45) begin
        ackbus_stale = value[7:0] < 8'd20;
        send_ack(pick, (value % 100 < 30) ? value[31:28] : 4'd0);
      end else if (roll >= 95) begin
        ackbus_valid = 1'b1;
        ackbus_tag = {BANK + 4'd3, value[7:0]};
        ackbus_status = 4'd1;
      end

      // retirements of reported slots
      for (walker = 0; walker < 2; walker = walker + 1) begin
        roll = random_word(0) % 100;
        pick = random_word(0) % 32;
        value = random_word(0);
        if (retire_credits[walker] > 0 && reported[pick] && state[pick] == DONE && !retiring[pick] && roll < 40 &&
            !(walker == 1 && retire_valid[0] && retire_tag[7:0] == pick))
          send_retire(walker, pick, value % 100 < 60);
      end

      send_due_initial;
    end
  endtask

  task drain;
    begin
      hold_credits = 1'b0;
      for (tries = 0; tries < 200 && !(result_head == result_tail && report_owed == 0 && initial_head == initial_tail &&
           link_pushes == link_writes_seen && read_head[0] == read_tail[0] && read_head[1] == read_tail[1] &&
           retire_credits[0] == 4 && retire_credits[1] == 4 && ack_credits == ACK_CREDITS); tries = tries + 1) begin
        next_cycle;
        send_due_initial;
      end
      wait_cycles(4);
      if (result_head != result_tail)
        fail("acks left without a result");
      if (ack_credits != ACK_CREDITS || retire_credits[0] != 4 || retire_credits[1] != 4)
        fail("credits not returned");
      if (link_pushes != link_writes_seen)
        fail("link writes not performed");
      if (initial_head != initial_tail)
        fail("initial link words not sent");
      if (outstanding_head != outstanding_tail)
        fail("reports still outstanding");
      for (index = 0; index < 256; index = index + 1) begin
        if (dut.free[index] !== (state[index] == FREE))
          fail("free vector differs from the model");
        if ((state[index] == DONE && dut.done[index] !== 1'b1) ||
            (state[index] != DONE && state[index] != FREE && dut.done[index] !== 1'b0))
          fail("done vector differs from the model");
      end
    end
  endtask

  // directed cases, then random traffic
  reg [7:0] first;
  reg [7:0] second;
  reg [7:0] third;
  reg [7:0] fenced;
  reg [7:0] racing;
  reg [7:0] joined;
  reg [7:0] unheld;
  reg [7:0] straddled;
  reg [7:0] delayed;
  reg [7:0] reused;
  reg [7:0] bystander;
  reg [7:0] backlog [0:3];
  integer   mark;
  integer   drop_mark;
  integer   delay;
  integer   unholds_at_check;

  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    reports_seen = 0;
    drops_seen = 0;
    records_seen = 0;
    offered_acks = 0;
    waiting_acks = 0;
    flagged_acks = 0;
    allocations_over_acks = 0;
    unholds_over_acks = 0;
    unholds_at_check = 0;
    offers_seen = 0;
    hold_credits = 1'b0;
    checking = 1'b0;
    alloc_tag = 12'd0;
    alloc_record = 64'd0;
    unhold_tag = 12'd0;
    ackbus_tag = 12'd0;
    ackbus_status = 4'd0;
    ackbus_stale = 1'b0;
    step_tag = 24'd0;
    link_write_tag = 24'd0;
    link_write_data = 30'd0;
    retire_tag = 24'd0;
    for (index = 0; index < 256; index = index + 1) begin
      record_model[index] = 64'd0;
      link_model[index] = 15'd0;
      link_known[index] = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    random_state = 32'h2545_f491 ^ seed;
    model_reset;

    // reset, then offers of slots 0 and 1
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    checking = 1'b1;
    wait_cycles(4);
    if (offer_count != 2 || offers[0] != 8'd0 || offers[1] != 8'd1)
      fail("offers after reset are not slots 0 and 1");

    // strict allocation and a fenced relaxed one, offers 2 and 3 only after
    // their initial link words
    next_cycle;
    send_alloc(make_record(32'hA5A5_0001, 2'd2, 7'h11, 2'd1, 1'b0, 1'b1), first);
    next_cycle;
    send_alloc(make_record(32'h0BAD_F00D, 2'd1, 7'h22, 2'd2, 1'b1, 1'b0), fenced);
    wait_cycles(4);
    if (offer_count != 0)
      fail("slot offered before an initial link word");
    next_cycle;
    send_initial(first);
    next_cycle;
    send_initial(fenced);
    wait_cycles(4);
    if (offer_count != 2 || offers[0] != 8'd2 || offers[1] != 8'd3)
      fail("offers 2 and 3 missing");

    // uncontended ack, reported two edges after the ack cycle
    next_cycle;
    send_ack(first, 4'd5);
    mark = cycle;
    next_cycle;
    next_cycle;
    if (report_valid !== 1'b1 || cycle != mark + 2)
      fail("report latency");
    wait_cycles(2);

    // back-to-back acks to one slot
    allocate(make_record(32'h1234_5678, 2'd0, 7'h33, 2'd3, 1'b0, 1'b0), second);
    next_cycle;
    send_ack(second, 4'd0);
    next_cycle;
    send_ack(second, 4'd0);
    wait_cycles(4);

    // held, free, offered, done and other-bank acks, then the unhold
    next_cycle;
    send_ack(fenced, 4'd0);
    next_cycle;
    send_ack(8'd200, 4'd0);
    next_cycle;
    send_ack(offers[0], 4'd0);
    next_cycle;
    send_ack(first, 4'd3);
    next_cycle;
    ackbus_valid = 1'b1;
    ackbus_tag = {BANK + 4'd1, 8'd7};
    wait_cycles(4);
    next_cycle;
    send_unhold(fenced);
    next_cycle;
    send_ack(fenced, 4'd9);
    wait_cycles(4);
    if (drops_seen != 5 || reports_seen != 3)
      fail("directed ack results");

    // An ack in the cycle of the allocation is dropped. The next two wait
    // for the initial link word, then the first is reported and the second
    // finds the slot done.
    mark = reports_seen;
    drop_mark = drops_seen;
    next_cycle;
    send_alloc(make_record(32'h6666_BBBB, 2'd2, 7'h66, 2'd2, 1'b0, 1'b1), joined);
    send_ack(joined, 4'd4);
    next_cycle;
    send_ack(joined, 4'd4);
    next_cycle;
    send_ack(joined, 4'd4);
    wait_cycles(4);
    if (reports_seen != mark || drops_seen != drop_mark + 1 || state[joined] != ALLOCATED)
      fail("ack of an allocated slot not waiting");
    next_cycle;
    send_initial(joined);
    wait_cycles(4);
    next_cycle;
    send_ack(joined, 4'd4);
    wait_cycles(4);
    if (reports_seen != mark + 1 || drops_seen != drop_mark + 3 || state[joined] != DONE)
      fail("acks around the initial link word");

    // The initial link word comes 20 cycles late. The ack and one behind it
    // wait with their credits, while chase steps and link writes go on.
    allocate(make_record(32'h2020_0001, 2'd1, 7'h20, 2'd0, 1'b0, 1'b0), second);
    mark = reports_seen;
    drop_mark = drops_seen;
    next_cycle;
    send_alloc(make_record(32'h2020_0002, 2'd3, 7'h21, 2'd3, 1'b0, 1'b1), delayed);
    next_cycle;
    send_ack(delayed, 4'd6);
    next_cycle;
    send_ack(second, 4'd0);
    for (index = 0; index < 18; index = index + 1) begin
      next_cycle;
      send_step(index % 2, BANK, second);
      if (index == 6)
        send_link(1, 8'd42, 15'h0042);
    end
    if (reports_seen != mark || drops_seen != drop_mark || ack_credits != ACK_CREDITS - 2)
      fail("acks not waiting for a late initial link word");
    next_cycle;
    send_initial(delayed);
    wait_cycles(6);
    if (reports_seen != mark + 2 || drops_seen != drop_mark || ack_credits != ACK_CREDITS)
      fail("acks after a late initial link word");

    // both walkers step into the bank, walker 1 repeats
    next_cycle;
    send_step(0, BANK, first);
    send_step(1, BANK, second);
    next_cycle;
    send_step(1, BANK, second);
    next_cycle;
    if (step_grant !== 2'b10)
      fail("walker 1 not granted on its repeat");
    wait_cycles(2);

    // walker 0 keeps the port while the link buffer fills, then is refused
    next_cycle;
    send_step(0, BANK, first);
    send_link(0, first, 15'h1055);
    send_link(1, second, 15'h1066);
    next_cycle;
    send_step(0, BANK, first);
    send_link(0, 8'd40, 15'h1040);
    send_link(1, 8'd41, 15'h0041);
    next_cycle;
    send_step(0, BANK, first);
    send_link(0, 8'd43, 15'h1043);
    send_link(1, 8'd44, 15'h0044);
    next_cycle;
    send_step(0, BANK, second);
    next_cycle;
    if (step_grant !== 2'b00 || link_credit !== 1'b1)
      fail("step not refused at a full buffer");
    send_step(0, BANK, second);
    wait_cycles(6);

    // an incoming write forwarded to a chase read of the same cycle
    next_cycle;
    send_link(1, 8'd41, 15'h0141);
    send_step(0, BANK, 8'd41);
    wait_cycles(4);

    // a buffered write forwarded to an ack's link read
    allocate(make_record(32'h7777_0003, 2'd3, 7'h44, 2'd0, 1'b0, 1'b1), third);
    wait_cycles(4);
    next_cycle;
    send_link(1, third, 15'h1234);
    next_cycle;
    send_ack(third, 4'd0);
    wait_cycles(4);

    // ack racing its slot's allocation after its record read
    racing = offers[0];
    next_cycle;
    send_ack(racing, 4'd0);
    send_step(0, BANK, first);
    next_cycle;
    send_step(0, BANK, first);
    send_alloc(make_record(32'h5555_AAAA, 2'd1, 7'h55, 2'd1, 1'b0, 1'b0), racing);
    next_cycle;
    send_step(0, BANK, first);
    wait_cycles(4);
    next_cycle;
    send_initial(racing);
    next_cycle;
    send_ack(racing, 4'd2);
    wait_cycles(4);

    // An ack of an allocated slot while walker 0 holds the link port. It
    // makes no read before the initial link word and is reported after it.
    mark = reports_seen;
    next_cycle;
    send_alloc(make_record(32'h3333_CCCC, 2'd0, 7'h31, 2'd1, 1'b0, 1'b1), straddled);
    wait_cycles(2);
    next_cycle;
    send_ack(straddled, 4'd0);
    send_step(0, BANK, first);
    next_cycle;
    send_step(0, BANK, first);
    send_initial(straddled);
    next_cycle;
    send_step(0, BANK, first);
    wait_cycles(4);
    if (reports_seen != mark + 1)
      fail("ack waiting at the link port not reported");
    next_cycle;
    send_ack(straddled, 4'd0);
    wait_cycles(4);

    // a fenced allocation in the cycle of the ack, then an unhold in the
    // cycle of the ack, all three dropped
    drop_mark = drops_seen;
    next_cycle;
    send_alloc(make_record(32'h0FE0_0001, 2'd0, 7'h67, 2'd1, 1'b1, 1'b0), unheld);
    send_ack(unheld, 4'd0);
    wait_cycles(2);
    next_cycle;
    send_initial(unheld);
    next_cycle;
    send_ack(unheld, 4'd0);
    wait_cycles(4);
    next_cycle;
    send_unhold(unheld);
    send_ack(unheld, 4'd0);
    wait_cycles(4);
    if (drops_seen != drop_mark + 3)
      fail("acks around a fenced allocation and its unhold");

    // reports wait for a credit
    drain;
    allocate(make_record(32'h0000_00C1, 2'd0, 7'h01, 2'd0, 1'b0, 1'b0), first);
    wait_cycles(2);
    allocate(make_record(32'h0000_00C2, 2'd0, 7'h02, 2'd0, 1'b0, 1'b0), second);
    wait_cycles(2);
    allocate(make_record(32'h0000_00C3, 2'd0, 7'h03, 2'd0, 1'b0, 1'b1), third);
    wait_cycles(4);
    hold_credits = 1'b1;
    mark = reports_seen;
    next_cycle;
    send_ack(first, 4'd0);
    next_cycle;
    send_ack(second, 4'd0);
    next_cycle;
    send_ack(third, 4'd0);
    wait_cycles(10);
    if (reports_seen != mark + 2 || result_head == result_tail)
      fail("report sent without a credit");
    hold_credits = 1'b0;
    wait_cycles(30);
    if (reports_seen != mark + 3)
      fail("waiting report not sent");

    // retirements with and without a record read, then the lowest offers
    next_cycle;
    send_retire(0, 8'd0, 1'b1);
    send_retire(1, 8'd2, 1'b0);
    next_cycle;
    send_retire(0, fenced, 1'b1);
    send_retire(1, third, 1'b1);
    wait_cycles(6);
    if (records_seen != 3)
      fail("record reads missing");
    for (mark = 0; mark < 2; mark = mark + 1)
      allocate(make_record(random_word(0), 2'd0, 7'h03, 2'd0, 1'b0, 1'b0), slot);
    wait_cycles(4);
    if (offers[0] != 8'd0 || offers[1] != 8'd1)
      fail("freed slots not offered lowest first");
    drain;

    // Slots whose reports wait for their credits are retired. Neither is
    // offered again until its own credit is back.
    hold_credits = 1'b1;
    allocate(make_record(32'h0000_00D1, 2'd1, 7'h05, 2'd1, 1'b0, 1'b0), first);
    allocate(make_record(32'h0000_00D2, 2'd1, 7'h06, 2'd1, 1'b0, 1'b1), second);
    next_cycle;
    send_ack(first, 4'd0);
    next_cycle;
    send_ack(second, 4'd0);
    wait_cycles(4);
    next_cycle;
    send_retire(0, first, 1'b0);
    send_retire(1, second, 1'b1);
    wait_cycles(4);
    if (dut.free[first] !== 1'b1 || dut.free[second] !== 1'b1)
      fail("retired slots not free");
    for (mark = 0; mark < 2; mark = mark + 1)
      allocate(make_record(random_word(0), 2'd0, 7'h07, 2'd0, 1'b0, 1'b0), slot);
    wait_cycles(4);
    if (offer_count != 2 || offers[0] == first || offers[0] == second || offers[1] == first || offers[1] == second)
      fail("slot offered while its report is outstanding");
    next_cycle;
    return_credit;
    allocate(make_record(random_word(0), 2'd0, 7'h07, 2'd0, 1'b0, 1'b0), slot);
    wait_cycles(4);
    if (offers[1] != first)
      fail("slot not offered after its credit");
    next_cycle;
    return_credit;
    allocate(make_record(random_word(0), 2'd0, 7'h07, 2'd0, 1'b0, 1'b0), slot);
    wait_cycles(4);
    if (offers[0] != first || offers[1] != second)
      fail("second slot not offered after its credit");
    hold_credits = 1'b0;
    drain;

    // a flagged ack of a live slot is dropped, the same ack unflagged reported
    allocate(make_record(32'h0000_00E1, 2'd2, 7'h09, 2'd1, 1'b0, 1'b1), first);
    wait_cycles(2);
    mark = reports_seen;
    drop_mark = drops_seen;
    next_cycle;
    ackbus_stale = 1'b1;
    send_ack(first, 4'd7);
    wait_cycles(4);
    if (reports_seen != mark || drops_seen != drop_mark + 1)
      fail("flagged ack not dropped");
    next_cycle;
    send_ack(first, 4'd7);
    wait_cycles(4);
    if (reports_seen != mark + 1 || drops_seen != drop_mark + 1)
      fail("unflagged ack not reported");

    // Acks queue behind a report that waits for its credit. While they wait,
    // the offered slot of one is allocated and given its initial link word,
    // and the held slot of another is released. Both are dropped, and an ack
    // of a live slot behind them is still reported.
    drain;
    allocate(make_record(32'h0000_00E2, 2'd0, 7'h0a, 2'd0, 1'b0, 1'b0), backlog[0]);
    allocate(make_record(32'h0000_00E3, 2'd0, 7'h0a, 2'd0, 1'b0, 1'b0), backlog[1]);
    allocate(make_record(32'h0000_00E4, 2'd0, 7'h0a, 2'd0, 1'b0, 1'b0), backlog[2]);
    allocate(make_record(32'h0000_00E5, 2'd0, 7'h0a, 2'd0, 1'b0, 1'b0), backlog[3]);
    allocate(make_record(32'h0000_00E6, 2'd1, 7'h0c, 2'd3, 1'b0, 1'b1), bystander);
    allocate(make_record(32'h0000_00E7, 2'd1, 7'h0d, 2'd2, 1'b1, 1'b0), unheld);
    wait_cycles(4);
    hold_credits = 1'b1;
    mark = reports_seen;
    drop_mark = drops_seen;
    next_cycle;
    send_ack(backlog[0], 4'd0);
    next_cycle;
    send_ack(backlog[1], 4'd0);
    next_cycle;
    send_ack(backlog[2], 4'd0);
    next_cycle;
    send_ack(backlog[3], 4'd0);
    reused = offers[0];
    next_cycle;
    send_ack(reused, 4'd0);
    next_cycle;
    send_ack(unheld, 4'd0);
    next_cycle;
    send_ack(bystander, 4'd0);
    allocate(make_record(32'h0000_00E8, 2'd2, 7'h0e, 2'd1, 1'b0, 1'b0), slot);
    if (slot != reused)
      fail("backlog case allocated another slot");
    next_cycle;
    send_unhold(unheld);
    allocate(make_record(32'h0000_00E9, 2'd2, 7'h0e, 2'd1, 1'b0, 1'b0), slot);
    wait_cycles(4);
    if (reports_seen != mark + 2 || drops_seen != drop_mark || dut.ack_fill != 3'd4)
      fail("acks not queued behind a waiting report");
    hold_credits = 1'b0;
    wait_cycles(30);
    if (reports_seen != mark + 5 || drops_seen != drop_mark + 2)
      fail("acks after an allocation or unhold while queued");

    // A held slot's ack waits at the head of the queue until a report
    // credit returns, and the slot is unheld zero to three cycles after the
    // credit. One of these unholds meets the head's check.
    for (delay = 0; delay < 4; delay = delay + 1) begin
      drain;
      allocate(make_record(32'h0000_00F1, 2'd0, 7'h0f, 2'd0, 1'b0, 1'b0), first);
      allocate(make_record(32'h0000_00F2, 2'd0, 7'h0f, 2'd0, 1'b0, 1'b0), second);
      allocate(make_record(32'h0000_00F3, 2'd0, 7'h0f, 2'd0, 1'b0, 1'b0), third);
      allocate(make_record(32'h0000_00F4, 2'd1, 7'h10, 2'd2, 1'b1, 1'b0), unheld);
      wait_cycles(4);
      hold_credits = 1'b1;
      drop_mark = drops_seen;
      next_cycle;
      send_ack(first, 4'd0);
      next_cycle;
      send_ack(second, 4'd0);
      next_cycle;
      send_ack(third, 4'd0);
      next_cycle;
      send_ack(unheld, 4'd0);
      wait_cycles(4);
      next_cycle;
      return_credit;
      wait_cycles(delay);
      send_unhold(unheld);
      #1;
      if (dut.head_complete === 1'b1 && dut.head_slot == unheld)
        unholds_at_check = unholds_at_check + 1;
      hold_credits = 1'b0;
      wait_cycles(10);
      if (drops_seen != drop_mark + 1)
        fail("held head not dropped");
    end
    if (unholds_at_check == 0)
      fail("no unhold in the check cycle of a queued head");
    drain;
    $display("directed cases done, %0d reports, %0d drops, %0d records", reports_seen, drops_seen, records_seen);

    // random traffic
    random_cycles = 4000;
    if ($value$plusargs("cycles=%d", random_cycles))
      $display("%0d random cycles", random_cycles);
    for (mark = 0; mark < random_cycles; mark = mark + 1) begin
      next_cycle;
      hold_credits = (mark % 500) > 440;
      random_cycle;
    end
    next_cycle;
    drain;

    // a reset in the middle of traffic offers slots 0 and 1 again
    for (mark = 0; mark < 20; mark = mark + 1) begin
      next_cycle;
      random_cycle;
    end
    next_cycle;
    checking = 1'b0;
    reset = 1'b1;
    wait_cycles(3);
    model_reset;
    reset = 1'b0;
    checking = 1'b1;
    wait_cycles(4);
    if (offer_count != 2 || offers[0] != 8'd0 || offers[1] != 8'd1)
      fail("offers after the second reset are not slots 0 and 1");
    if (dut.free !== ~256'd3 || dut.done !== 256'd0)
      fail("vectors after reset");

    $display("%0d reports, %0d drops, %0d records, %0d offers, %0d acks of offered slots, %0d waiting acks",
             reports_seen, drops_seen, records_seen, offers_seen, offered_acks, waiting_acks);
    $display("%0d flagged acks, %0d allocations and %0d unholds of a slot with acks in the bank",
             flagged_acks, allocations_over_acks, unholds_over_acks);
    if (flagged_acks < 40 || allocations_over_acks < 15 || unholds_over_acks < 5)
      fail("a stale case was not reached");
    if (errors == 0)
      $display("ct_bank_tb PASS");
    else
      $display("ct_bank_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
