module ct_bank #(
  parameter BANK_ID = 0
) (
  input             clk,
  input             reset,
  input             scan_en,

  input             alloc_valid,
  input      [11:0] alloc_tag,
  input      [63:0] alloc_record,
  input             unhold_valid,
  input      [11:0] unhold_tag,
  output reg        reserve_valid,
  output reg [7:0]  reserve_slot,

  input             ackbus_valid,
  input      [11:0] ackbus_tag,
  input      [3:0]  ackbus_status,
  input             ackbus_stale,
  output reg        ack_credit,
  output reg        drop_pulse,
  output reg        report_valid,
  output     [72:0] report_data,
  input             report_credit,

  input      [1:0]  step_valid,
  input      [23:0] step_tag,
  output     [1:0]  step_grant,
  output     [14:0] link_data,
  output reg [1:0]  step_done,
  input      [1:0]  link_write_valid,
  input      [23:0] link_write_tag,
  input      [29:0] link_write_data,
  output            link_credit,

  input      [1:0]  retire_valid,
  input      [23:0] retire_tag,
  input      [1:0]  retire_read,
  output reg [1:0]  retire_credit,
  output reg        record_valid,
  output reg        record_walker,
  output reg [37:0] record_data
);

  localparam [3:0] BANK = BANK_ID;

  integer index;
  genvar  group;
  genvar  slot;
  genvar  walker;

  // requests for this bank
  wire       alloc_hit = alloc_valid & (alloc_tag[11:8] == BANK);
  wire       unhold_hit = unhold_valid & (unhold_tag[11:8] == BANK);
  wire       ack_hit = ackbus_valid & (ackbus_tag[11:8] == BANK);
  wire [1:0] retire_hit;

  assign retire_hit[0] = retire_valid[0] & (retire_tag[11:8] == BANK);
  assign retire_hit[1] = retire_valid[1] & (retire_tag[23:20] == BANK);

  wire [255:0] free;
  wire [255:0] done;
  wire [48:0]  record_word;
  wire         result_free;
  wire         result_report;
  wire [7:0]   step_slot;
  reg          retire_stage_valid;
  reg  [7:0]   retire_stage_slot;
  reg  [7:0]   result_slot;

  // Slots of outstanding reports are kept as one-hot halves, so the search
  // mask is a single gate on flops and the find-and-clear stays short.
  reg  [1:0]  outstanding;
  reg         outstanding_write;
  reg         outstanding_read;
  reg  [31:0] outstanding_high;
  reg  [31:0] outstanding_low;
  wire [31:0] outstanding_live = outstanding_high & {{16{outstanding[1]}}, {16{outstanding[0]}}};
  wire        outstanding_clk;

  always @(posedge clk)
    if (reset) begin
      outstanding <= 2'd0;
      outstanding_write <= 1'b0;
      outstanding_read <= 1'b0;
    end else begin
      outstanding <= (outstanding | (result_report ? 2'd1 << outstanding_write : 2'd0)) &
                     ~(report_credit ? 2'd1 << outstanding_read : 2'd0);
      outstanding_write <= outstanding_write ^ result_report;
      outstanding_read <= outstanding_read ^ report_credit;
    end

  ct_clock_gate u_outstanding_gate (
    .clk         (clk),
    .enable      (result_report),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (outstanding_clk)
  );

  always @(posedge outstanding_clk)
    if (outstanding_write) begin
      outstanding_high[31:16] <= 16'd1 << result_slot[7:4];
      outstanding_low[31:16] <= 16'd1 << result_slot[3:0];
    end else begin
      outstanding_high[15:0] <= 16'd1 << result_slot[7:4];
      outstanding_low[15:0] <= 16'd1 << result_slot[3:0];
    end

  // A slot whose report is still outstanding is left out of the search,
  // because a late report would otherwise meet the next operation on it.
  wire [255:0] report_mask;
  wire [255:0] searchable = free & ~report_mask;

  generate
    for (slot = 0; slot < 256; slot = slot + 1) begin : g_mask
      assign report_mask[slot] = (outstanding_live[slot / 16] & outstanding_low[slot % 16]) |
                                 (outstanding_live[16 + slot / 16] & outstanding_low[16 + slot % 16]);
    end
  endgenerate

  // lowest free slot
  function [31:0] lowest_of;
    input [31:0] word;
    integer position;
    reg seen;
    begin
      seen = 1'b0;
      for (position = 0; position < 32; position = position + 1) begin
        lowest_of[position] = word[position] & ~seen;
        seen = seen | word[position];
      end
    end
  endfunction

  wire [7:0]   group_any;
  wire [7:0]   group_first = group_any & ~(group_any - 8'd1);
  wire [255:0] lowest_free;

  generate
    for (group = 0; group < 8; group = group + 1) begin : g_find
      assign group_any[group] = |searchable[group*32 +: 32];
      assign lowest_free[group*32 +: 32] = group_first[group] ? lowest_of(searchable[group*32 +: 32]) : 32'd0;
    end
  endgenerate

  reg [7:0] reserve_index;

  always @* begin
    reserve_index = 8'd0;
    for (index = 0; index < 256; index = index + 1)
      reserve_index = reserve_index | ({8{lowest_free[index]}} & index[7:0]);
  end

  // reserved slots, entry 0 oldest
  reg  [1:0]  reserved_fill;
  reg  [1:0]  allocated_fill;
  reg  [15:0] reserved_slots;
  reg  [15:0] reserved_next;
  wire        reserve_fire = ~reserved_fill[1] & (|group_any);

  // A reservation ends when the initial link word of its slot enters the
  // link write buffer. Allocations and initial words both keep offer order.
  wire initial_hit = link_write_valid[0] & (link_write_tag[11:8] == BANK) & ~link_write_data[12] &
                     (link_write_tag[7:0] == reserved_slots[7:0]) & (allocated_fill != 2'd0);
  wire [1:0] reserved_kept = reserved_fill - {1'b0, initial_hit};

  always @* begin
    reserved_next = initial_hit ? {8'd0, reserved_slots[15:8]} : reserved_slots;
    if (reserve_fire && reserved_kept == 2'd0)
      reserved_next[7:0] = reserve_index;
    if (reserve_fire && reserved_kept == 2'd1)
      reserved_next[15:8] = reserve_index;
  end

  always @(posedge clk)
    if (reset) begin
      reserved_fill <= 2'd0;
      allocated_fill <= 2'd0;
      reserve_valid <= 1'b0;
    end else begin
      reserved_fill <= reserved_kept + {1'b0, reserve_fire};
      allocated_fill <= allocated_fill + {1'b0, alloc_hit} - {1'b0, initial_hit};
      reserve_valid <= reserve_fire;
    end

  always @(posedge clk)
    reserve_slot <= reserve_index;

  wire reserved_clk;

  ct_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      (~reserved_fill[1] | initial_hit),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (reserved_clk)
  );

  always @(posedge reserved_clk)
    reserved_slots <= reserved_next;

  // allocation and initial word order
  always @(posedge clk)
    if (!reset && alloc_hit)
      assert (allocated_fill < reserved_fill &&
              reserved_slots[allocated_fill[0]*8 +: 8] == alloc_tag[7:0]);

  always @(posedge clk)
    if (!reset && link_write_valid[0] && link_write_tag[11:8] == BANK && !link_write_data[12])
      assert (initial_hit);

  // held list
  reg  [3:0]  held_valid;
  reg  [31:0] held_slots;
  reg  [3:0]  held_remove;
  wire        held_insert = alloc_hit & alloc_record[43];
  wire [3:0]  held_place = ~held_valid & (held_valid + 4'd1);

  always @*
    for (index = 0; index < 4; index = index + 1)
      held_remove[index] = unhold_hit & held_valid[index] & (held_slots[index*8 +: 8] == unhold_tag[7:0]);

  always @(posedge clk)
    if (reset)
      held_valid <= 4'd0;
    else
      held_valid <= (held_valid & ~held_remove) | (held_insert ? held_place : 4'd0);

  always @(posedge clk)
    for (index = 0; index < 4; index = index + 1)
      if (held_insert && held_place[index])
        held_slots[index*8 +: 8] <= alloc_tag[7:0];

  // ack queue, entry 0 oldest, {stale, status, slot} each
  // An entry turns stale when its slot is allocated or unheld while it
  // waits, so that it acts on the slot as it was at the ack's transfer.
  localparam ACK_DEPTH = 6;

  reg  [2:0]             ack_fill;
  reg  [ACK_DEPTH*13-1:0] ack_entries;
  reg  [ACK_DEPTH*13-1:0] ack_marked;
  reg         head_record_done;
  reg         head_link_done;
  reg         head_stale;
  wire        queue_empty = (ack_fill == 3'd0);

  // head, bypassed when the queue is empty
  wire        head_valid = ~queue_empty | ack_hit;
  wire [7:0]  head_slot = queue_empty ? ackbus_tag[7:0] : ack_entries[7:0];
  wire [3:0]  head_status = queue_empty ? ackbus_status : ack_entries[11:8];
  wire        head_marked = queue_empty ? ackbus_stale : ack_entries[12];

  // An ack whose slot is offered at any time while it is the head is
  // dropped, even if the slot is allocated before the check, because no
  // descriptor for the slot can have left. An ack of an allocated slot waits
  // without reads until the initial link word is in the link buffer, so it
  // never reads the previous operation's link word.
  wire        head_offered = (reserved_fill != 2'd0 && allocated_fill == 2'd0 && reserved_slots[7:0] == head_slot) ||
                             (reserved_fill[1] && !allocated_fill[1] && reserved_slots[15:8] == head_slot);
  wire        head_allocated = (allocated_fill != 2'd0 && reserved_slots[7:0] == head_slot) ||
                               (allocated_fill[1] && reserved_slots[15:8] == head_slot);
  wire        head_stale_now = head_stale | head_offered | head_marked;
  wire        head_wait = head_allocated & ~head_stale_now;

  // Reads start only when the result stage can take the ack. One set of
  // saved words then serves both stages.
  wire        ack_record_request = head_valid & ~head_wait & ~head_record_done & result_free;
  wire        ack_link_request = head_valid & ~head_wait & ~head_link_done & result_free;
  wire        ack_record_grant;
  wire        ack_link_grant;
  wire        head_complete = head_valid & ~head_wait &
                              (head_record_done | ack_record_grant) & (head_link_done | ack_link_grant);

  wire        ack_pop = ~queue_empty & head_complete;
  wire        ack_push = ack_hit & ~(queue_empty & head_complete);
  wire [2:0]  ack_kept = ack_fill - {2'd0, ack_pop};
  wire [ACK_DEPTH-1:0]   ack_place = ack_push ? ({{(ACK_DEPTH-1){1'b0}}, 1'b1} << ack_kept) : {ACK_DEPTH{1'b0}};
  reg  [ACK_DEPTH*13-1:0] ack_next;

  // the broadcasts are arguments, so that every caller is sensitive to them
  function touched;
    input [7:0] slot_index;
    input       alloc_seen;
    input [7:0] alloc_slot;
    input       unhold_seen;
    input [7:0] unhold_slot;
    begin
      touched = (alloc_seen & (alloc_slot == slot_index)) | (unhold_seen & (unhold_slot == slot_index));
    end
  endfunction

  always @* begin
    ack_marked = ack_entries;
    for (index = 0; index < ACK_DEPTH; index = index + 1)
      ack_marked[index*13 + 12] = ack_entries[index*13 + 12] | touched(ack_entries[index*13 +: 8], alloc_hit, alloc_tag[7:0], unhold_hit, unhold_tag[7:0]);
    ack_next = ack_pop ? {13'd0, ack_marked[ACK_DEPTH*13-1:13]} : ack_marked;
    for (index = 0; index < ACK_DEPTH; index = index + 1)
      if (ack_place[index])
        ack_next[index*13 +: 13] = {ackbus_stale | touched(ackbus_tag[7:0], alloc_hit, alloc_tag[7:0], unhold_hit, unhold_tag[7:0]), ackbus_status, ackbus_tag[7:0]};
  end

  always @(posedge clk)
    if (reset) begin
      ack_fill <= 3'd0;
      head_record_done <= 1'b0;
      head_link_done <= 1'b0;
      head_stale <= 1'b0;
    end else begin
      ack_fill <= ack_kept + {2'd0, ack_push};
      if (head_complete) begin
        head_record_done <= 1'b0;
        head_link_done <= 1'b0;
        head_stale <= 1'b0;
      end else if (head_valid) begin
        head_record_done <= head_record_done | ack_record_grant;
        head_link_done <= head_link_done | ack_link_grant;
        head_stale <= head_stale_now;
      end
    end

  // A head that saw its slot offered is stale and never waits, and a slot is
  // offered for at least one cycle before its allocation. A waiting head has
  // therefore made no read.
  always @(posedge clk)
    if (!reset && head_valid && head_wait)
      assert (!head_record_done && !head_link_done);

  // The gate opens whenever the queue holds an ack, because the pop waits
  // for the link grant and with it for the walkers' late steps.
  wire ack_clk;

  ct_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (ack_hit | ~queue_empty),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (ack_clk)
  );

  always @(posedge ack_clk)
    ack_entries <= ack_next;

  // result stage
  reg        result_valid;
  reg [3:0]  result_status;
  reg        result_drop;
  reg        record_live;
  reg        link_live;
  reg [44:0] record_saved;
  reg [12:0] link_saved;

  wire [44:0] result_record = record_live ? record_word[44:0] : record_saved;
  wire [12:0] result_link = link_live ? link_data[12:0] : link_saved;

  wire credit_ready = ~&outstanding;
  wire result_fire = result_valid & (result_drop | credit_ready);
  assign result_report = result_valid & ~result_drop & credit_ready;
  wire writeback_valid = result_report & result_record[44] & (result_status != 4'd0);

  assign result_free = ~result_valid | result_fire;

  // The slot is checked in the cycle in which the head moves on, with the
  // changes of that edge folded in, and the result stage starts from the
  // registered outcome. A slot that passes cannot change while its report
  // waits for a credit.
  reg  head_held;

  always @* begin
    head_held = 1'b0;
    for (index = 0; index < 4; index = index + 1)
      if (held_valid[index] && held_slots[index*8 +: 8] == head_slot)
        head_held = 1'b1;
  end

  wire head_freed = retire_stage_valid & (retire_stage_slot == head_slot);
  wire head_reported = result_report & (result_slot == head_slot);
  // a release in the check's own cycle is after the ack's transfer, so a
  // slot still held then drops the ack
  wire head_drop = head_stale_now | free[head_slot] | head_freed |
                   done[head_slot] | head_reported | head_held;

  // The ack credit returns as the ack leaves the queue, since the queue is what the credits count.
  // Loop: ack unit send, station, queue head, credit flop, counter. Four credits cover its three cycles and a lost
  // grant, and two more hold a burst of random acks to one bank while write-backs and report credits slow its head.
  always @(posedge clk)
    if (reset) begin
      result_valid <= 1'b0;
      record_live <= 1'b0;
      link_live <= 1'b0;
      report_valid <= 1'b0;
      ack_credit <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      result_valid <= head_complete | (result_valid & ~result_fire);
      record_live <= ack_record_grant;
      link_live <= ack_link_grant;
      report_valid <= result_report;
      ack_credit <= head_complete;
      drop_pulse <= result_valid & result_drop;
    end

  always @(posedge clk)
    if (head_complete) begin
      result_slot <= head_slot;
      result_status <= head_status;
      result_drop <= head_drop;
    end

  // words saved after their read
  wire record_saved_clk;

  ct_clock_gate u_record_saved_gate (
    .clk         (clk),
    .enable      (record_live),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (record_saved_clk)
  );

  always @(posedge record_saved_clk)
    record_saved <= record_word[44:0];

  always @(posedge clk)
    if (link_live)
      link_saved <= link_data[12:0];

  // report
  reg  [68:0] report_word;
  wire        report_clk;

  ct_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (result_report),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (report_clk)
  );

  always @(posedge report_clk)
    report_word <= {result_record[33:0], result_link[12:0], result_status, result_record[44], result_slot,
                    result_record[40:34], result_record[42:41]};

  assign report_data = {report_word[68:17], BANK, report_word[16:0]};

  // retire queues, one per walker, {read, slot} each
  wire [1:0]  retire_ready;
  wire [17:0] retire_head;
  wire [1:0]  retire_pop;
  wire        retire_record_grant;
  reg         retire_turn;

  generate
    for (walker = 0; walker < 2; walker = walker + 1) begin : g_retire
      reg  [2:0]  fill;
      reg  [35:0] entries;
      reg  [35:0] next_entries;
      wire [2:0]  kept = fill - {2'd0, retire_pop[walker]};
      wire [3:0]  place = retire_hit[walker] ? (4'd1 << kept) : 4'd0;
      wire        entries_clk;

      always @* begin
        next_entries = retire_pop[walker] ? {9'd0, entries[35:9]} : entries;
        for (index = 0; index < 4; index = index + 1)
          if (place[index])
            next_entries[index*9 +: 9] = {retire_read[walker], retire_tag[walker*12 +: 8]};
      end

      always @(posedge clk)
        if (reset)
          fill <= 3'd0;
        else
          fill <= kept + {2'd0, retire_hit[walker]};

      ct_clock_gate u_entries_gate (
        .clk         (clk),
        .enable      (retire_hit[walker] | retire_pop[walker]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (entries_clk)
      );

      always @(posedge entries_clk)
        entries <= next_entries;

      assign retire_ready[walker] = (fill != 3'd0);
      assign retire_head[walker*9 +: 9] = entries[8:0];
    end
  endgenerate

  // one entry at a time, walkers in turn
  wire       retire_any = retire_ready[0] | retire_ready[1];
  wire       retire_pick = (retire_ready[0] & retire_ready[1]) ? retire_turn : retire_ready[1];
  wire [8:0] retire_entry = retire_pick ? retire_head[17:9] : retire_head[8:0];
  wire       retire_record_request = retire_any & retire_entry[8];
  wire       retire_serve = retire_any & (~retire_entry[8] | retire_record_grant);

  assign retire_pop[0] = retire_serve & ~retire_pick;
  assign retire_pop[1] = retire_serve & retire_pick;

  // Set the free bit one edge after the entry leaves, with the record word
  // of a read, to keep a strict tag from reuse until its record is out.
  reg       retire_stage_read;
  reg       retire_stage_walker;

  always @(posedge clk)
    if (reset) begin
      retire_turn <= 1'b0;
      retire_credit <= 2'd0;
      retire_stage_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (retire_serve)
        retire_turn <= ~retire_pick;
      retire_credit <= retire_pop;
      retire_stage_valid <= retire_serve;
      record_valid <= retire_stage_valid & retire_stage_read;
    end

  always @(posedge clk) begin
    retire_stage_read <= retire_entry[8];
    retire_stage_walker <= retire_pick;
    retire_stage_slot <= retire_entry[7:0];
    record_walker <= retire_stage_walker;
  end

  wire record_clk;

  ct_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (retire_stage_valid & retire_stage_read),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk)
    record_data <= {record_word[48:45], record_word[33:0]};

  // free and done vectors, gated by groups of 32 slots
  wire [255:0] clear_mask = reserve_fire ? lowest_free : 256'd0;
  wire [255:0] free_next = (free & ~clear_mask) | (retire_stage_valid ? (256'd1 << retire_stage_slot) : 256'd0);
  wire [255:0] done_next = (done & ~clear_mask) | (result_report ? (256'd1 << result_slot) : 256'd0);
  wire [7:0]   reserve_group = reserve_fire ? group_first : 8'd0;
  wire [7:0]   free_group = retire_stage_valid ? (8'd1 << retire_stage_slot[7:5]) : 8'd0;
  wire [7:0]   done_group = result_report ? (8'd1 << result_slot[7:5]) : 8'd0;

  generate
    for (group = 0; group < 8; group = group + 1) begin : g_vector
      reg  [31:0] free_bits;
      reg  [31:0] done_bits;
      wire        free_clk;
      wire        done_clk;

      ct_clock_gate u_free_gate (
        .clk         (clk),
        .enable      (reserve_group[group] | free_group[group]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (free_clk)
      );

      ct_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (reserve_group[group] | done_group[group]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (done_clk)
      );

      always @(posedge free_clk)
        if (reset)
          free_bits <= {32{1'b1}};
        else
          free_bits <= free_next[group*32 +: 32];

      always @(posedge done_clk)
        if (reset)
          done_bits <= 32'd0;
        else
          done_bits <= done_next[group*32 +: 32];

      assign free[group*32 +: 32] = free_bits;
      assign done[group*32 +: 32] = done_bits;
    end
  endgenerate

  // done bit of the step granted at the last edge
  always @(posedge clk)
    if (reset)
      step_done <= 2'd0;
    else
      step_done <= step_grant & {2{done[step_slot]}};

  // SRAM ports
  ct_bank_record_port u_record_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_hit),
    .alloc_slot      (alloc_tag[7:0]),
    .alloc_word      (alloc_record[48:0]),
    .writeback_valid (writeback_valid),
    .writeback_slot  (result_slot),
    .writeback_word  ({result_status, result_record}),
    .ack_request     (ack_record_request),
    .ack_slot        (head_slot),
    .ack_grant       (ack_record_grant),
    .retire_request  (retire_record_request),
    .retire_slot     (retire_entry[7:0]),
    .retire_grant    (retire_record_grant),
    .record_word     (record_word)
  );

  ct_bank_link_port #(
    .BANK_ID (BANK_ID)
  ) u_link_port (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_tag         (step_tag),
    .step_grant       (step_grant),
    .step_slot        (step_slot),
    .link_data        (link_data),
    .link_write_valid (link_write_valid),
    .link_write_tag   (link_write_tag),
    .link_write_data  (link_write_data),
    .link_credit      (link_credit),
    .ack_request      (ack_link_request),
    .ack_slot         (head_slot),
    .ack_grant        (ack_link_grant)
  );

endmodule
