module ct_walk_tb;

  localparam BANKS = 8;
  localparam TAGS = 4096;
  localparam OPS = 65536;
  localparam QUEUES = 512;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  // dut
  reg                   reset = 1'b1;
  reg                   append_valid = 1'b0;
  reg  [8:0]            append_queue = 9'd0;
  reg  [11:0]           append_tag = 12'd0;
  reg                   append_fence = 1'b0;
  reg                   append_strict = 1'b0;
  wire                  append_credit;
  wire                  release_valid;
  wire [11:0]           release_tag;
  reg  [BANKS-1:0]      report_valid = {BANKS{1'b0}};
  reg  [BANKS*73-1:0]   report_data = {BANKS*73{1'b0}};
  wire [BANKS-1:0]      report_credit;
  wire [1:0]            step_valid;
  wire [23:0]           step_tag;
  reg  [BANKS*2-1:0]    step_grant = {BANKS*2{1'b0}};
  reg  [BANKS*15-1:0]   link_data = {BANKS*15{1'b0}};
  reg  [BANKS*2-1:0]    step_done = {BANKS*2{1'b0}};
  wire [1:0]            link_write_valid;
  wire [23:0]           link_write_tag;
  wire [29:0]           link_write_data;
  reg  [BANKS-1:0]      link_credit = {BANKS{1'b0}};
  wire [1:0]            retire_valid;
  wire [23:0]           retire_tag;
  wire [1:0]            retire_read;
  reg  [BANKS*2-1:0]    retire_credit = {BANKS*2{1'b0}};
  reg  [BANKS-1:0]      record_valid = {BANKS{1'b0}};
  reg  [BANKS-1:0]      record_walker = {BANKS{1'b0}};
  reg  [BANKS*38-1:0]   record_data = {BANKS*38{1'b0}};
  wire [1:0]            cpl_valid;
  wire [117:0]          cpl_data;
  reg  [1:0]            cpl_credit = 2'd0;
  reg                   depth_request = 1'b0;
  reg  [8:0]            depth_queue = 9'd0;
  wire                  depth_valid;
  wire [20:0]           depth_sample;

  ct_walk #(
    .BANKS (BANKS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .append_valid     (append_valid),
    .append_queue     (append_queue),
    .append_tag       (append_tag),
    .append_fence     (append_fence),
    .append_strict    (append_strict),
    .append_credit    (append_credit),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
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
    .record_data      (record_data),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .depth_request    (depth_request),
    .depth_queue      (depth_queue),
    .depth_valid      (depth_valid),
    .depth_sample     (depth_sample)
  );

  // random numbers
  reg [31:0] seed = 32'h2f6e_9a41;

  task draw(output integer value, input integer range);
    begin
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      value = (range <= 1) ? 0 : (seed % range);
    end
  endtask

  task chance(output reg hit, input integer percent);
    integer value;
    begin
      draw(value, 100);
      hit = value < percent;
    end
  endtask

  // scenario settings
  integer lane_count;
  integer lanes [0:511];
  integer append_percent;
  integer strict_percent;
  integer fence_percent;
  integer ack_percent;
  integer acks_per_cycle;
  integer ack_delay;
  integer ack_in_order;
  integer refuse_percent;
  integer retire_stall_percent;
  integer record_delay;
  integer credit_delay;
  integer credit_stall_percent;
  integer fixed_bank;
  integer reuse_delay;
  integer slots_used;
  integer appending;

  // operations, by issue number
  integer op_count;
  integer op_tag [0:OPS-1];
  integer op_queue [0:OPS-1];
  integer op_sequence [0:OPS-1];
  integer op_status [0:OPS-1];
  integer op_kind [0:OPS-1];
  reg     op_strict [0:OPS-1];
  reg     op_fence [0:OPS-1];
  reg     op_acked [0:OPS-1];
  reg     op_retired [0:OPS-1];
  reg     op_completed [0:OPS-1];
  reg     op_released [0:OPS-1];
  integer op_ack_at [0:OPS-1];

  // tags and queues
  integer tag_op [0:TAGS-1];
  reg     tag_busy [0:TAGS-1];
  integer tag_free_at [0:TAGS-1];
  reg     tag_written [0:TAGS-1];
  reg     tag_reported [0:TAGS-1];
  integer tag_report_taken_at [0:TAGS-1];
  integer queue_issued [0:QUEUES-1];
  integer queue_retired [0:QUEUES-1];
  integer queue_decided [0:QUEUES-1];
  integer queue_last_strict [0:QUEUES-1];
  reg     queue_fenced [0:QUEUES-1];
  integer fences_held;

  // ack candidates: a pool for random order, a ring for issue order
  integer pool [0:OPS-1];
  integer pool_count;
  integer ring [0:4095];
  integer ring_head;
  integer ring_count;
  integer release_wait [0:63];
  integer release_wait_at [0:63];
  integer release_wait_count;

  // bank model
  reg [14:0] link_memory [0:TAGS-1];
  reg        done_memory [0:TAGS-1];
  integer    buffer_count [0:BANKS-1];
  integer    buffer_tag [0:BANKS*8-1];
  reg [14:0] buffer_word [0:BANKS*8-1];
  reg        read_valid [0:BANKS-1];
  integer    read_walker [0:BANKS-1];
  integer    read_tag [0:BANKS-1];
  integer    report_credits [0:BANKS-1];
  integer    report_tag [0:BANKS*2-1];
  reg        checked_valid [0:BANKS-1];
  integer    checked_op [0:BANKS-1];
  reg [14:0] checked_link [0:BANKS-1];
  integer    ack_queue [0:BANKS*256-1];
  integer    ack_head [0:BANKS-1];
  integer    ack_count [0:BANKS-1];
  integer    retire_queue [0:BANKS*16-1];
  reg        retire_queue_read [0:BANKS*16-1];
  integer    retire_head [0:BANKS*2-1];
  integer    retire_count [0:BANKS*2-1];
  integer    record_queue_op [0:BANKS*16-1];
  integer    record_queue_walker [0:BANKS*16-1];
  integer    record_queue_at [0:BANKS*16-1];
  integer    record_head [0:BANKS-1];
  integer    record_count [0:BANKS-1];
  integer    credit_at [0:63];
  integer    credit_head [0:1];
  integer    credit_count [0:1];
  integer    append_credits;
  integer    next_bank;

  // results
  integer now;
  integer errors;
  integer retires;
  integer completions;
  integer releases;
  integer last_progress;
  integer busy_cycles;
  integer busy_appends;
  integer busy_reports;
  integer busy_retires;

  task fail(input [8*64-1:0] what, input integer value);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s (%0d)", now, what, value);
    end
  endtask

  function [14:0] link_read(input integer tag);
    integer bank;
    integer index;
    begin
      bank = tag / 256;
      link_read = link_memory[tag];
      for (index = 0; index < buffer_count[bank]; index = index + 1)
        if (buffer_tag[bank*8 + index] == tag)
          link_read = buffer_word[bank*8 + index];
    end
  endfunction

  // retirements as the walkers decide them, which the retire port may carry a few cycles later
  task decide(input integer tag);
    integer op;
    begin
      op = tag_op[tag];
      if (op_sequence[op] != queue_decided[op_queue[op]])
        fail("retirement decided out of issue order", tag);
      queue_decided[op_queue[op]] = queue_decided[op_queue[op]] + 1;
    end
  endtask

  task take_decisions;
    begin
      if (dut.g_walker[0].u_walker.s2_retire)
        decide(dut.g_walker[0].u_walker.s2_tag);
      if (dut.g_walker[0].u_walker.r1_jump)
        decide(dut.g_walker[0].u_walker.r1_tag);
      if (dut.g_walker[1].u_walker.s2_retire)
        decide(dut.g_walker[1].u_walker.s2_tag);
      if (dut.g_walker[1].u_walker.r1_jump)
        decide(dut.g_walker[1].u_walker.r1_tag);
    end
  endtask

  // retire commands come in issue order, once for each operation and only when it is done
  task take_retires;
    integer walker;
    integer tag;
    integer op;
    integer slot;
    integer bank;
    begin
      for (walker = 0; walker < 2; walker = walker + 1)
        if (retire_valid[walker]) begin
          tag = retire_tag[walker*12 +: 12];
          bank = tag / 256;
          op = tag_op[tag];
          if (!tag_busy[tag])
            fail("retire of a free tag", tag);
          else if (op_retired[op])
            fail("tag retired twice", tag);
          else if (!done_memory[tag])
            fail("retire of a tag not acknowledged", tag);
          else if (op_queue[op] % 8 / 4 != walker)
            fail("retire by the wrong walker", tag);
          else if (op_sequence[op] != queue_retired[op_queue[op]])
            fail("retire out of issue order", tag);
          else if (retire_read[walker] && !op_strict[op])
            fail("record read for a relaxed tag", tag);
          op_retired[op] = 1'b1;
          queue_retired[op_queue[op]] = queue_retired[op_queue[op]] + 1;
          retires = retires + 1;
          last_progress = now;
          if (retire_count[bank*2 + walker] >= 4)
            fail("retire without a credit", tag);
          slot = bank*16 + walker*8 + (retire_head[bank*2 + walker] + retire_count[bank*2 + walker]) % 8;
          retire_queue[slot] = tag;
          retire_queue_read[slot] = retire_read[walker];
          retire_count[bank*2 + walker] = retire_count[bank*2 + walker] + 1;
        end
    end
  endtask

  // each operation completes once with its acknowledgment's status, and strict ones in issue order at retirement
  task take_completions;
    integer walker;
    integer op;
    integer queue;
    reg [58:0] word;
    begin
      for (walker = 0; walker < 2; walker = walker + 1)
        if (cpl_valid[walker]) begin
          word = cpl_data[walker*59 +: 59];
          op = word[31:0];
          queue = {word[56:50], word[58:57]};
          if (op >= op_count)
            fail("completion with an unknown cookie", op);
          else if (op_completed[op])
            fail("second completion", op);
          else if (!op_acked[op])
            fail("completion before the acknowledgment", op);
          else if (word[43:32] != op_tag[op] || queue != op_queue[op] || word[47:44] != op_status[op] || word[49:48] != op_kind[op])
            fail("completion word wrong", op);
          else if (queue % 8 / 4 != walker)
            fail("completion from the wrong walker", op);
          else if (op_strict[op] && queue_decided[queue] < op_sequence[op])
            fail("strict completion before an earlier operation retired", op);
          else if (op_strict[op] && queue_last_strict[queue] >= op_sequence[op])
            fail("strict completion out of order", op);
          if (op < op_count) begin
            op_completed[op] = 1'b1;
            if (op_strict[op])
              queue_last_strict[queue] = op_sequence[op];
          end
          completions = completions + 1;
          last_progress = now;
          credit_at[walker*32 + (credit_head[walker] + credit_count[walker]) % 32] = now + credit_delay;
          credit_count[walker] = credit_count[walker] + 1;
        end
    end
  endtask

  // a fence is released once, when every earlier operation of its queue has retired
  task take_release;
    integer op;
    integer delay;
    begin
      if (release_valid) begin
        op = tag_op[release_tag];
        if (!tag_busy[release_tag] || !op_fence[op])
          fail("release of a tag that is not fenced", release_tag);
        else if (op_released[op])
          fail("second release", release_tag);
        else if (queue_decided[op_queue[op]] != op_sequence[op])
          fail("release before the earlier operations retired", release_tag);
        op_released[op] = 1'b1;
        queue_fenced[op_queue[op]] = 1'b0;
        fences_held = fences_held - 1;
        releases = releases + 1;
        draw(delay, 6);
        release_wait[release_wait_count] = op;
        release_wait_at[release_wait_count] = now + 2 + delay;
        release_wait_count = release_wait_count + 1;
      end
    end
  endtask

  // link port: incoming writes, then the steps, then a buffered write when the port is free
  task link_port;
    integer bank;
    integer channel;
    integer tag;
    integer walker;
    integer index;
    reg     full;
    reg     refuse;
    reg     granted;
    begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        full = buffer_count[bank] >= 6;
        for (channel = 0; channel < 2; channel = channel + 1)
          if (link_write_valid[channel] && link_write_tag[channel*12 + 8 +: 4] == bank) begin
            buffer_tag[bank*8 + buffer_count[bank]] = link_write_tag[channel*12 +: 12];
            buffer_word[bank*8 + buffer_count[bank]] = link_write_data[channel*15 +: 15];
            buffer_count[bank] = buffer_count[bank] + 1;
            if (buffer_count[bank] > 6)
              fail("link write without a credit", bank);
            if (channel == 0)
              tag_written[link_write_tag[11:0]] = 1'b1;
          end
        chance(refuse, refuse_percent);
        granted = 1'b0;
        read_valid[bank] = 1'b0;
        if (!full && !refuse)
          for (walker = 0; walker < 2; walker = walker + 1)
            if (!granted && step_valid[walker] && step_tag[walker*12 + 8 +: 4] == bank) begin
              granted = 1'b1;
              tag = step_tag[walker*12 +: 12];
              step_grant[bank*2 + walker] <= 1'b1;
              link_data[bank*15 +: 15] <= link_read(tag);
              read_valid[bank] = 1'b1;
              read_walker[bank] = walker;
              read_tag[bank] = tag;
            end
        if (!granted && buffer_count[bank] != 0) begin
          link_memory[buffer_tag[bank*8]] = buffer_word[bank*8];
          for (index = 0; index < 7; index = index + 1) begin
            buffer_tag[bank*8 + index] = buffer_tag[bank*8 + index + 1];
            buffer_word[bank*8 + index] = buffer_word[bank*8 + index + 1];
          end
          buffer_count[bank] = buffer_count[bank] - 1;
          link_credit[bank] <= 1'b1;
        end
      end
    end
  endtask

  // done bits of the steps granted at the previous edge
  task done_reads;
    integer bank;
    begin
      for (bank = 0; bank < BANKS; bank = bank + 1)
        if (read_valid[bank])
          step_done[bank*2 + read_walker[bank]] <= done_memory[read_tag[bank]];
    end
  endtask

  // reports use the bank's two credits, and the link word is read an edge before the report is registered.
  // as in the bank, an acknowledgment waits at the head until its tag's initial link word is buffered,
  // and a tag is not given out again while its report is outstanding.
  task reports;
    integer bank;
    integer op;
    integer tag;
    reg [1:0]  kind;
    reg [3:0]  status;
    reg [31:0] cookie;
    reg [11:0] tag_bits;
    reg [8:0]  queue_bits;
    begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        report_credits[bank] = report_credits[bank] + report_credit[bank];
        if (report_credits[bank] > 2)
          fail("report credits above two", bank);
        if (report_credit[bank]) begin
          tag_reported[report_tag[bank*2]] = 1'b0;
          tag_report_taken_at[report_tag[bank*2]] = now;
          report_tag[bank*2] = report_tag[bank*2 + 1];
        end
        if (checked_valid[bank]) begin
          op = checked_op[bank];
          tag = op_tag[op];
          done_memory[tag] = 1'b1;
          op_acked[op] = 1'b1;
          kind = op_kind[op];
          status = op_status[op];
          cookie = op;
          tag_bits = tag;
          queue_bits = op_queue[op];
          report_valid[bank] <= 1'b1;
          report_data[bank*73 +: 73] <= {kind, cookie, checked_link[bank][12:0], status, op_strict[op], tag_bits, queue_bits};
          busy_reports = busy_reports + (appending != 0);
        end
        checked_valid[bank] = 1'b0;
        if (report_credits[bank] != 0 && ack_count[bank] != 0 && tag_written[op_tag[ack_queue[bank*256 + ack_head[bank]]]]) begin
          op = ack_queue[bank*256 + ack_head[bank]];
          ack_head[bank] = (ack_head[bank] + 1) % 256;
          ack_count[bank] = ack_count[bank] - 1;
          report_credits[bank] = report_credits[bank] - 1;
          checked_valid[bank] = 1'b1;
          checked_op[bank] = op;
          checked_link[bank] = link_read(op_tag[op]);
          report_tag[bank*2 + 1 - report_credits[bank]] = op_tag[op];
          tag_reported[op_tag[op]] = 1'b1;
        end
      end
    end
  endtask

  // a retire entry reads the record of a strict tag, then frees the tag
  task retire_entries;
    integer bank;
    integer walker;
    integer first;
    integer tag;
    integer op;
    integer slot;
    integer delay;
    reg     stall;
    reg     done;
    reg [1:0]  kind;
    reg [3:0]  status;
    reg [31:0] cookie;
    begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        chance(stall, retire_stall_percent);
        draw(first, 2);
        done = stall;
        for (walker = 0; walker < 2; walker = walker + 1)
          if (!done && retire_count[bank*2 + (first + walker) % 2] != 0) begin
            done = 1'b1;
            slot = bank*16 + ((first + walker) % 2)*8 + retire_head[bank*2 + (first + walker) % 2];
            tag = retire_queue[slot];
            op = tag_op[tag];
            if (retire_queue_read[slot]) begin
              draw(delay, record_delay + 1);
              record_queue_op[bank*16 + (record_head[bank] + record_count[bank]) % 16] = op;
              record_queue_walker[bank*16 + (record_head[bank] + record_count[bank]) % 16] = (first + walker) % 2;
              record_queue_at[bank*16 + (record_head[bank] + record_count[bank]) % 16] = now + 1 + delay;
              record_count[bank] = record_count[bank] + 1;
            end
            tag_busy[tag] = 1'b0;
            done_memory[tag] = 1'b0;
            draw(delay, 4);
            tag_free_at[tag] = now + reuse_delay + delay;
            retire_head[bank*2 + (first + walker) % 2] = (retire_head[bank*2 + (first + walker) % 2] + 1) % 8;
            retire_count[bank*2 + (first + walker) % 2] = retire_count[bank*2 + (first + walker) % 2] - 1;
            retire_credit[bank*2 + (first + walker) % 2] <= 1'b1;
          end
        if (record_count[bank] != 0 && record_queue_at[bank*16 + record_head[bank]] <= now) begin
          op = record_queue_op[bank*16 + record_head[bank]];
          record_valid[bank] <= 1'b1;
          record_walker[bank] <= record_queue_walker[bank*16 + record_head[bank]];
          kind = op_kind[op];
          status = op_status[op];
          cookie = op;
          record_data[bank*38 +: 38] <= {status, kind, cookie};
          record_head[bank] = (record_head[bank] + 1) % 16;
          record_count[bank] = record_count[bank] - 1;
        end
      end
    end
  endtask

  // completion credits come back after the station and the completion fifo
  task return_credits;
    integer walker;
    reg     stall;
    begin
      for (walker = 0; walker < 2; walker = walker + 1) begin
        chance(stall, credit_stall_percent);
        if (!stall && credit_count[walker] != 0 && credit_at[walker*32 + credit_head[walker]] <= now) begin
          cpl_credit[walker] <= 1'b1;
          credit_head[walker] = (credit_head[walker] + 1) % 32;
          credit_count[walker] = credit_count[walker] - 1;
        end
      end
    end
  endtask

  // new operation, tag from the next bank with a free one
  task issue;
    integer lane;
    integer queue;
    integer bank;
    integer tries;
    integer slot;
    integer tag;
    integer value;
    reg     go;
    reg     fenced;
    reg     strict;
    begin
      append_credits = append_credits + append_credit;
      chance(go, append_percent);
      draw(lane, lane_count);
      queue = lanes[lane];
      tag = -1;
      if (go && appending && append_credits != 0 && !queue_fenced[queue] && op_count < OPS) begin
        for (tries = 0; tries < BANKS && tag < 0; tries = tries + 1) begin
          bank = fixed_bank >= 0 ? fixed_bank : (next_bank + tries) % BANKS;
          for (slot = 0; slot < slots_used && tag < 0; slot = slot + 1)
            if (!tag_busy[bank*256 + slot] && !tag_reported[bank*256 + slot] && tag_free_at[bank*256 + slot] <= now)
              tag = bank*256 + slot;
        end
      end
      if (tag >= 0) begin
        next_bank = (tag / 256 + 1) % BANKS;
        chance(fenced, fence_percent);
        fenced = fenced && fences_held < 4;
        op_tag[op_count] = tag;
        op_queue[op_count] = queue;
        op_sequence[op_count] = queue_issued[queue];
        chance(strict, strict_percent);
        op_strict[op_count] = strict;
        op_fence[op_count] = fenced;
        draw(value, 4);
        op_kind[op_count] = value;
        draw(value, 16);
        op_status[op_count] = value < 10 ? 0 : value;
        op_acked[op_count] = 1'b0;
        op_retired[op_count] = 1'b0;
        op_completed[op_count] = 1'b0;
        op_released[op_count] = 1'b0;
        op_ack_at[op_count] = now + ack_delay;
        seen_quick_reuse = seen_quick_reuse + (now - tag_report_taken_at[tag] <= 2);
        tag_op[tag] = op_count;
        tag_busy[tag] = 1'b1;
        tag_written[tag] = 1'b0;
        queue_issued[queue] = queue_issued[queue] + 1;
        append_valid <= 1'b1;
        append_queue <= queue;
        append_tag <= tag;
        append_fence <= fenced;
        append_strict <= strict;
        append_credits = append_credits - 1;
        if (fenced) begin
          queue_fenced[queue] = 1'b1;
          fences_held = fences_held + 1;
        end else
          add_candidate(op_count);
        op_count = op_count + 1;
      end
    end
  endtask

  // candidates wait in issue order until they may be acknowledged, then in random order go to the pool
  task add_candidate(input integer op);
    begin
      ring[(ring_head + ring_count) % 4096] = op;
      ring_count = ring_count + 1;
    end
  endtask

  // acknowledgments go to the bank of their tag
  task acknowledge;
    integer number;
    integer index;
    integer op;
    integer bank;
    reg     go;
    begin
      index = 0;
      while (index < release_wait_count)
        if (release_wait_at[index] <= now) begin
          add_candidate(release_wait[index]);
          release_wait[index] = release_wait[release_wait_count - 1];
          release_wait_at[index] = release_wait_at[release_wait_count - 1];
          release_wait_count = release_wait_count - 1;
        end else
          index = index + 1;
      while (ack_in_order == 0 && ring_count != 0 && op_ack_at[ring[ring_head]] <= now) begin
        pool[pool_count] = ring[ring_head];
        pool_count = pool_count + 1;
        ring_head = (ring_head + 1) % 4096;
        ring_count = ring_count - 1;
      end
      for (number = 0; number < acks_per_cycle; number = number + 1) begin
        chance(go, ack_percent);
        op = -1;
        if (go && ack_in_order != 0 && ring_count != 0 && op_ack_at[ring[ring_head]] <= now) begin
          op = ring[ring_head];
          ring_head = (ring_head + 1) % 4096;
          ring_count = ring_count - 1;
        end
        if (go && ack_in_order == 0 && pool_count != 0) begin
          draw(index, pool_count);
          op = pool[index];
          pool[index] = pool[pool_count - 1];
          pool_count = pool_count - 1;
        end
        if (op >= 0) begin
          bank = op_tag[op] / 256;
          ack_queue[bank*256 + (ack_head[bank] + ack_count[bank]) % 256] = op;
          ack_count[bank] = ack_count[bank] + 1;
        end
      end
    end
  endtask

  // one clock of the bank model and the issue side
  always @(posedge clk)
    if (!reset) begin
      now = now + 1;
      append_valid <= 1'b0;
      report_valid <= {BANKS{1'b0}};
      step_grant <= {BANKS*2{1'b0}};
      step_done <= {BANKS*2{1'b0}};
      link_credit <= {BANKS{1'b0}};
      retire_credit <= {BANKS*2{1'b0}};
      record_valid <= {BANKS{1'b0}};
      cpl_credit <= 2'd0;
      done_reads;
      take_decisions;
      take_retires;
      take_completions;
      take_release;
      link_port;
      reports;
      retire_entries;
      return_credits;
      issue;
      acknowledge;
    end

  // coverage of the hazard paths
  integer seen_forward;
  integer seen_park_race;
  integer seen_report_match;
  integer seen_reread;
  integer seen_cleared_in_a0;
  integer seen_shared_bank;
  integer seen_kill;
  integer seen_quick_reuse;
  integer seen_head_release;
  integer seen_park_release;
  integer seen_spec;
  integer seen_head_behind_park;
  integer seen_waiting_head_hit;
  integer seen_superseded;
  integer seen_append_blocked;
  integer seen_retire_credit_out;
  integer seen_jump;
  integer seen_two_retires;
  integer seen_retire_queue;

  // a park of a queue whose new head still waits for the table's write port
  function integer superseded(input integer walker);
    integer slot;
    reg [2:0] count;
    reg [3:0] live;
    reg [79:0] entry;
    reg park;
    reg [7:0] queue;
    begin
      if (walker == 0) begin
        count = dut.g_walker[0].u_walker.fresh_count;
        live = dut.g_walker[0].u_walker.fresh_live;
        entry = dut.g_walker[0].u_walker.fresh_entry;
        park = dut.g_walker[0].u_walker.s2_park;
        queue = dut.g_walker[0].u_walker.s2_queue;
      end else begin
        count = dut.g_walker[1].u_walker.fresh_count;
        live = dut.g_walker[1].u_walker.fresh_live;
        entry = dut.g_walker[1].u_walker.fresh_entry;
        park = dut.g_walker[1].u_walker.s2_park;
        queue = dut.g_walker[1].u_walker.s2_queue;
      end
      superseded = 0;
      for (slot = 0; slot < 4; slot = slot + 1)
        if (park && slot < count && live[slot] && entry[slot*20 +: 8] == queue)
          superseded = 1;
    end
  endfunction

  always @(posedge clk)
    if (!reset) begin
      seen_forward = seen_forward + (dut.u_append.a0_advance && dut.u_append.forward);
      seen_cleared_in_a0 = seen_cleared_in_a0 + (dut.u_append.a0_advance && dut.u_append.a0_cleared);
      seen_park_race = seen_park_race + (dut.g_walker[0].u_walker.r1_hit && dut.g_walker[0].u_walker.park_match)
                                      + (dut.g_walker[1].u_walker.r1_hit && dut.g_walker[1].u_walker.park_match);
      seen_report_match = seen_report_match + dut.g_walker[0].u_walker.r1_match + dut.g_walker[1].u_walker.r1_match;
      seen_reread = seen_reread + dut.g_walker[0].u_walker.s2_reread + dut.g_walker[1].u_walker.s2_reread;
      seen_kill = seen_kill + dut.g_walker[0].u_walker.kill + dut.g_walker[1].u_walker.kill;
      seen_spec = seen_spec + dut.g_walker[0].u_walker.speculative_go + dut.g_walker[1].u_walker.speculative_go;
      seen_shared_bank = seen_shared_bank + (step_valid == 2'b11 && step_tag[11:8] == step_tag[23:20]);
      seen_head_release = seen_head_release + dut.g_walker[0].u_walker.release_head_valid + dut.g_walker[1].u_walker.release_head_valid;
      seen_park_release = seen_park_release + dut.g_walker[0].u_walker.release_park_valid + dut.g_walker[1].u_walker.release_park_valid;
      seen_head_behind_park = seen_head_behind_park + (dut.g_walker[0].u_walker.fresh_count != 0 && dut.g_walker[0].u_walker.park_valid)
                                                  + (dut.g_walker[1].u_walker.fresh_count != 0 && dut.g_walker[1].u_walker.park_valid);
      seen_waiting_head_hit = seen_waiting_head_hit + (dut.g_walker[0].u_walker.r1_hit && dut.g_walker[0].u_walker.fresh_match)
                                                  + (dut.g_walker[1].u_walker.r1_hit && dut.g_walker[1].u_walker.fresh_match);
      seen_append_blocked = seen_append_blocked + (dut.u_append.a1_valid && dut.u_append.a1_head_blocked);
      seen_superseded = seen_superseded + superseded(0) + superseded(1);
      seen_retire_credit_out = seen_retire_credit_out + (dut.g_walker[0].u_walker.bank_ok != 8'hff) + (dut.g_walker[1].u_walker.bank_ok != 8'hff);
      seen_jump = seen_jump + dut.g_walker[0].u_walker.r1_jump + dut.g_walker[1].u_walker.r1_jump;
      seen_two_retires = seen_two_retires + (dut.g_walker[0].u_walker.r1_jump && dut.g_walker[0].u_walker.s2_retire)
                                          + (dut.g_walker[1].u_walker.r1_jump && dut.g_walker[1].u_walker.s2_retire);
      seen_retire_queue = seen_retire_queue + (dut.g_walker[0].u_walker.retiring_count >= 2) + (dut.g_walker[1].u_walker.retiring_count >= 2);
      busy_retires = busy_retires + (appending != 0 ? retire_valid[0] + retire_valid[1] : 0);
      busy_cycles = busy_cycles + (appending != 0);
    end

  // depth sampler
  // requests come at random under traffic. a table read of the sampler must
  // find the port idle, and its result must come two cycles later with its
  // queue. at rest a sample must match the model.
  integer sample_percent;
  integer sample_cycle [0:2];
  integer sample_queue [0:2];
  integer samples;
  integer seen_sample_wait;
  integer seen_sample_replaced;
  integer sampled_depth;
  integer sampled_queue;
  integer forced_queue;
  integer rest_depth;

  // a generator of its own, so the other stimulus draws as before
  reg [31:0] sample_seed = 32'h6b43_a9b5;

  always @(negedge clk)
    if (!reset) begin
      sample_seed = sample_seed ^ (sample_seed << 13);
      sample_seed = sample_seed ^ (sample_seed >> 17);
      sample_seed = sample_seed ^ (sample_seed << 5);
      depth_request = 1'b0;
      if (forced_queue >= 0) begin
        depth_request = 1'b1;
        depth_queue = forced_queue;
        forced_queue = -1;
      end else if (sample_seed[31:25] < sample_percent && lane_count != 0) begin
        depth_request = 1'b1;
        depth_queue = lanes[sample_seed[15:0] % lane_count];
      end
    end

  always @(posedge clk)
    if (!reset) begin
      sample_cycle[2] = sample_cycle[1];
      sample_queue[2] = sample_queue[1];
      sample_cycle[1] = sample_cycle[0];
      sample_queue[1] = sample_queue[0];
      sample_cycle[0] = -1;
      if (dut.u_depth.go) begin
        sample_cycle[0] = now;
        sample_queue[0] = dut.u_depth.waiting_queue;
        if ((dut.u_depth.sample_read[0] && (dut.u_append.a0_reads[0] || dut.g_walker[0].u_walker.offer_take))
            || (dut.u_depth.sample_read[1] && (dut.u_append.a0_reads[1] || dut.g_walker[1].u_walker.offer_take)))
          fail("depth sample read a busy table", dut.u_depth.waiting_queue);
      end
      if (depth_valid) begin
        samples = samples + 1;
        sampled_queue = depth_sample[20:12];
        sampled_depth = depth_sample[11:0];
        if (sample_cycle[2] < 0 || sample_queue[2] != sampled_queue)
          fail("depth sample not two cycles after its read", sampled_queue);
      end else if (sample_cycle[2] >= 0)
        fail("depth sample missing after its read", sample_queue[2]);
      seen_sample_wait = seen_sample_wait + (dut.u_depth.waiting && !dut.u_depth.go);
      seen_sample_replaced = seen_sample_replaced + (depth_request && dut.u_depth.waiting);
    end

  // one queue sampled at rest against the model
  task check_depth(input integer queue);
    integer wait_cycles;
    begin
      sample_percent = 0;
      sampled_queue = -1;
      forced_queue = queue;
      wait_cycles = 0;
      while (sampled_queue != queue && wait_cycles < 8) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (sampled_queue != queue)
        fail("no depth sample at rest", queue);
      else if (sampled_depth != queue_issued[queue] - queue_retired[queue])
        fail("depth at rest differs from the model", queue);
      rest_depth = rest_depth + sampled_depth;
    end
  endtask

  // settings shared by most scenarios
  task defaults;
    begin
      lane_count = 0;
      append_percent = 90;
      strict_percent = 60;
      fence_percent = 0;
      ack_percent = 90;
      acks_per_cycle = 1;
      ack_delay = 6;
      ack_in_order = 0;
      refuse_percent = 10;
      retire_stall_percent = 20;
      record_delay = 3;
      credit_delay = 6;
      credit_stall_percent = 0;
      fixed_bank = -1;
      reuse_delay = 3;
      slots_used = 256;
      sample_percent = 10;
    end
  endtask

  task add_lane(input integer queue);
    begin
      lanes[lane_count] = queue;
      lane_count = lane_count + 1;
    end
  endtask

  // nothing left in the bank model or on the way back to the walkers
  function idle(input integer unused);
    integer bank;
    begin
      idle = credit_count[0] == 0 && credit_count[1] == 0;
      for (bank = 0; bank < BANKS; bank = bank + 1)
        if (buffer_count[bank] != 0 || ack_count[bank] != 0 || record_count[bank] != 0 || checked_valid[bank]
            || retire_count[bank*2] != 0 || retire_count[bank*2 + 1] != 0)
          idle = 1'b0;
    end
  endfunction

  // run a scenario, then let it drain and check that nothing is left behind
  task run(input [8*32-1:0] name, input integer cycles);
    integer sampling;
    integer first_op;
    integer op;
    integer start;
    integer bank;
    begin
      first_op = op_count;
      start = now;
      busy_cycles = 0;
      busy_retires = 0;
      busy_reports = 0;
      appending = 1;
      repeat (cycles) @(negedge clk);
      appending = 0;
      last_progress = now;
      ack_percent = 100;
      acks_per_cycle = 1;
      credit_stall_percent = 0;
      sampling = sample_percent;
      sample_percent = 0;
      while (!(retires == op_count && completions == op_count && idle(0)) && now - last_progress < 3000)
        @(negedge clk);
      repeat (10) @(negedge clk);
      for (op = first_op; op < op_count; op = op + 1) begin
        if (!op_retired[op])
          fail("operation never retired", op);
        if (!op_completed[op])
          fail("operation without a completion", op);
        if (op_fence[op] && !op_released[op])
          fail("fence never released", op);
      end
      if (dut.u_append.pending != 512'd0)
        fail("pending bits left set", 0);
      if (dut.g_walker[0].u_walker.chases != 0 || dut.g_walker[1].u_walker.chases != 0)
        fail("chases left open", 0);
      if (dut.g_walker[0].u_walker.order_used != 0 || dut.g_walker[1].u_walker.order_used != 0)
        fail("completions left in an order buffer", 0);
      if (dut.g_walker[0].u_walker.u_order.credits != 32 || dut.g_walker[1].u_walker.u_order.credits != 32)
        fail("completion credits not returned", 0);
      for (bank = 0; bank < BANKS; bank = bank + 1)
        if (buffer_count[bank] != 0 || retire_count[bank*2] != 0 || retire_count[bank*2 + 1] != 0)
          fail("bank work left over", bank);
      if (dut.u_depth.waiting)
        fail("depth request left waiting", 0);
      sample_percent = sampling;
      busy_appends = op_count - first_op;
      $display("%0s: %0d operations, %0d cycles; in %0d loaded cycles %0d appends, %0d reports, %0d retires; errors %0d",
               name, op_count - first_op, now - start, busy_cycles, busy_appends, busy_reports, busy_retires, errors);
    end
  endtask

  integer rate_retires;
  integer rate_cycles;
  integer index;

  // one append and one report every cycle once the scenario is loaded
  task check_rates;
    begin
      if (busy_appends * 1000 < busy_cycles * 995)
        fail("appends held back", busy_appends);
      if (busy_reports * 100 < (busy_cycles - ack_delay) * 97)
        fail("reports held back", busy_reports);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", index))
      seed = index;
    now = 0;
    errors = 0;
    retires = 0;
    completions = 0;
    releases = 0;
    op_count = 0;
    fences_held = 0;
    pool_count = 0;
    ring_head = 0;
    ring_count = 0;
    release_wait_count = 0;
    append_credits = 8;
    next_bank = 0;
    appending = 0;
    seen_forward = 0;
    seen_park_race = 0;
    seen_report_match = 0;
    seen_reread = 0;
    seen_cleared_in_a0 = 0;
    seen_shared_bank = 0;
    seen_kill = 0;
    seen_quick_reuse = 0;
    seen_head_release = 0;
    seen_park_release = 0;
    seen_spec = 0;
    seen_head_behind_park = 0;
    seen_waiting_head_hit = 0;
    seen_superseded = 0;
    seen_append_blocked = 0;
    seen_retire_credit_out = 0;
    seen_jump = 0;
    seen_two_retires = 0;
    seen_retire_queue = 0;
    samples = 0;
    seen_sample_wait = 0;
    seen_sample_replaced = 0;
    forced_queue = -1;
    rest_depth = 0;
    sample_cycle[0] = -1;
    sample_cycle[1] = -1;
    sample_cycle[2] = -1;
    busy_cycles = 0;
    busy_retires = 0;
    busy_reports = 0;
    busy_appends = 0;
    for (index = 0; index < TAGS; index = index + 1) begin
      tag_busy[index] = 1'b0;
      tag_free_at[index] = 0;
      tag_written[index] = 1'b0;
      tag_reported[index] = 1'b0;
      tag_report_taken_at[index] = -100;
      tag_op[index] = 0;
      done_memory[index] = 1'b0;
      link_memory[index] = 15'h5a5a ^ index;
    end
    for (index = 0; index < QUEUES; index = index + 1) begin
      queue_issued[index] = 0;
      queue_retired[index] = 0;
      queue_decided[index] = 0;
      queue_last_strict[index] = -1;
      queue_fenced[index] = 1'b0;
    end
    for (index = 0; index < BANKS; index = index + 1) begin
      buffer_count[index] = 0;
      read_valid[index] = 1'b0;
      report_credits[index] = 2;
      checked_valid[index] = 1'b0;
      ack_head[index] = 0;
      ack_count[index] = 0;
      record_head[index] = 0;
      record_count[index] = 0;
    end
    for (index = 0; index < BANKS*2; index = index + 1) begin
      retire_head[index] = 0;
      retire_count[index] = 0;
    end
    credit_head[0] = 0;
    credit_head[1] = 0;
    credit_count[0] = 0;
    credit_count[1] = 0;
    defaults;
    add_lane(0);

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // mixed traffic on a few queues of both walkers, some sharing a table word
    defaults;
    add_lane(9'h000);
    add_lane(9'h001);
    add_lane(9'h002);
    add_lane(9'h003);
    add_lane(9'h004);
    add_lane(9'h005);
    add_lane(9'h006);
    add_lane(9'h007);
    add_lane(9'h0a9);
    add_lane(9'h1f3);
    add_lane(9'h10e);
    add_lane(9'h07c);
    fence_percent = 4;
    run("mixed queues", 4000);

    // one queue, one append and one acknowledgment a cycle in order
    defaults;
    add_lane(9'h04a);
    append_percent = 100;
    strict_percent = 100;
    ack_percent = 100;
    ack_in_order = 1;
    ack_delay = 8;
    refuse_percent = 0;
    retire_stall_percent = 0;
    record_delay = 1;
    credit_delay = 4;
    run("one queue in order", 2000);
    rate_retires = busy_retires;
    rate_cycles = busy_cycles;
    if (rate_retires * 100 < rate_cycles * 97)
      fail("one queue retired less than one tag a cycle", rate_retires);
    check_rates;

    // every queue, acknowledgments in random order
    defaults;
    for (index = 0; index < 512; index = index + 1)
      add_lane(index);
    append_percent = 100;
    ack_percent = 100;
    ack_delay = 8;
    refuse_percent = 0;
    retire_stall_percent = 0;
    run("every queue", 3000);
    check_rates;

    // one class over every destination, random and in order
    defaults;
    for (index = 0; index < 128; index = index + 1)
      add_lane(index * 4 + 2);
    append_percent = 100;
    ack_percent = 100;
    ack_delay = 8;
    refuse_percent = 0;
    retire_stall_percent = 0;
    run("one class", 3000);
    check_rates;
    ack_in_order = 1;
    run("one class in order", 3000);
    check_rates;

    // one class with acknowledgments long after issue, so a head hit finds the next operation queued
    ack_in_order = 0;
    ack_delay = 250;
    run("one class, late acks", 3000);
    check_rates;
    ack_in_order = 1;
    run("one class, late acks in order", 3000);
    check_rates;

    // back-to-back appends to one queue with acknowledgments in any order
    defaults;
    add_lane(9'h0f1);
    add_lane(9'h0f1);
    add_lane(9'h0f1);
    add_lane(9'h0f5);
    append_percent = 100;
    ack_delay = 3;
    run("back to back", 2000);

    // reports racing the chase of their queue
    defaults;
    add_lane(9'h020);
    add_lane(9'h024);
    append_percent = 60;
    ack_percent = 60;
    ack_in_order = 1;
    ack_delay = 4;
    refuse_percent = 5;
    run("reports racing parks", 2500);

    // short queues, whose tails retire while appends to them are in flight
    defaults;
    add_lane(9'h030);
    add_lane(9'h034);
    append_percent = 35;
    ack_percent = 100;
    ack_in_order = 1;
    ack_delay = 5;
    refuse_percent = 0;
    retire_stall_percent = 0;
    run("tails with appends in flight", 2500);

    // both walkers chasing in one bank
    defaults;
    add_lane(9'h041);
    add_lane(9'h045);
    add_lane(9'h0c2);
    add_lane(9'h0c6);
    fixed_bank = 3;
    append_percent = 100;
    ack_in_order = 1;
    ack_delay = 10;
    refuse_percent = 0;
    run("one bank, both walkers", 2000);

    // retire credits run out in one bank
    defaults;
    add_lane(9'h049);
    add_lane(9'h04d);
    fixed_bank = 5;
    append_percent = 100;
    ack_in_order = 1;
    ack_percent = 100;
    refuse_percent = 0;
    retire_stall_percent = 80;
    run("retire credits short", 1500);

    // the same with several queues a walker, so head hits and steps want credits of one bank together
    defaults;
    for (index = 0; index < 6; index = index + 1)
      add_lane(index * 8 + index % 4 + (index % 2) * 4);
    fixed_bank = 5;
    append_percent = 100;
    ack_percent = 100;
    ack_delay = 4;
    refuse_percent = 0;
    retire_stall_percent = 80;
    run("retire credits short, random", 3000);

    // completion back-pressure makes parks come in bursts, and new heads wait behind them while their reports arrive
    defaults;
    for (index = 0; index < 8; index = index + 1)
      add_lane((index * 37) % 512);
    acks_per_cycle = 2;
    ack_percent = 70;
    ack_delay = 1;
    reuse_delay = 0;
    fence_percent = 3;
    credit_stall_percent = 50;
    retire_stall_percent = 40;
    record_delay = 6;
    run("new heads behind parks", 6000);

    // fences
    defaults;
    add_lane(9'h150);
    add_lane(9'h151);
    add_lane(9'h154);
    add_lane(9'h155);
    fence_percent = 25;
    ack_delay = 4;
    run("fences", 3000);

    // overload: several reports a cycle, early acknowledgments, quick tag reuse, completion back-pressure
    defaults;
    for (index = 0; index < 24; index = index + 1)
      add_lane((index * 37) % 512);
    acks_per_cycle = 3;
    ack_percent = 70;
    ack_delay = 1;
    reuse_delay = 0;
    fence_percent = 3;
    credit_stall_percent = 60;
    retire_stall_percent = 40;
    record_delay = 6;
    run("overload", 4000);

    // three tags a bank, each given out again as soon as the walker has taken its report
    defaults;
    for (index = 0; index < 8; index = index + 1)
      add_lane(index * 8 + index % 4);
    append_percent = 100;
    acks_per_cycle = 8;
    ack_percent = 100;
    ack_delay = 1;
    reuse_delay = 0;
    slots_used = 3;
    refuse_percent = 0;
    retire_stall_percent = 0;
    credit_stall_percent = 20;
    run("reused tags", 8000);

    // queues left holding operations, sampled at rest
    defaults;
    for (index = 0; index < 8; index = index + 1)
      add_lane(index * 65 % 512);
    add_lane(9'h1ff);
    append_percent = 60;
    ack_percent = 40;
    ack_delay = 4;
    appending = 1;
    repeat (600) @(negedge clk);
    appending = 0;
    ack_percent = 0;
    last_progress = now;
    while (!idle(0) && now - last_progress < 3000)
      @(negedge clk);
    repeat (50) @(negedge clk);
    for (index = 0; index < 9; index = index + 1)
      check_depth(lanes[index]);
    check_depth(9'h0fe);
    run("depth at rest", 0);
    for (index = 0; index < 9; index = index + 1)
      check_depth(lanes[index]);

    // a core reset drops a request between its read and its result
    forced_queue = 9'h041;
    @(negedge clk);
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    if (dut.u_depth.waiting || dut.u_depth.read_valid || depth_valid || depth_sample != 21'd0)
      fail("depth sampler not cleared by reset", 0);

    $display("coverage: forwards %0d, park races %0d, report matches %0d, re-reads %0d, clears seen in a0 %0d",
             seen_forward, seen_park_race, seen_report_match, seen_reread, seen_cleared_in_a0);
    $display("coverage: shared bank %0d, kills %0d, speculative %0d, reuse right after the report %0d, releases %0d head %0d park %0d",
             seen_shared_bank, seen_kill, seen_spec, seen_quick_reuse, releases, seen_head_release, seen_park_release);
    $display("coverage: new heads behind parks %0d (hit there %0d), appends held for the head table %0d, superseded %0d, retire credits short %0d",
             seen_head_behind_park, seen_waiting_head_hit, seen_append_blocked, seen_superseded, seen_retire_credit_out);
    $display("coverage: jumps %0d, two retirements in a cycle %0d, retire queue two or more %0d",
             seen_jump, seen_two_retires, seen_retire_queue);
    $display("one queue in order: %0d retires in %0d cycles", rate_retires, rate_cycles);
    $display("coverage: depth samples %0d, cycles a request waited %0d, requests replacing a waiting one %0d, depth at rest %0d",
             samples, seen_sample_wait, seen_sample_replaced, rest_depth);
    if (samples == 0 || seen_sample_wait == 0 || seen_sample_replaced == 0 || rest_depth == 0)
      fail("a depth sampler path was not exercised", 4);
    if (seen_forward == 0 || seen_park_race == 0 || seen_reread == 0 || seen_cleared_in_a0 == 0 || seen_shared_bank == 0)
      fail("a hazard path was not exercised", 0);
    if (seen_kill == 0 || seen_head_release == 0 || seen_park_release == 0 || seen_quick_reuse == 0)
      fail("a hazard path was not exercised", 1);
    if (seen_head_behind_park == 0 || seen_waiting_head_hit == 0 || seen_retire_credit_out == 0)
      fail("a hazard path was not exercised", 2);
    if (seen_jump == 0 || seen_two_retires == 0 || seen_retire_queue == 0)
      fail("a hazard path was not exercised", 3);
    if (errors == 0)
      $display("WALK UNIT PASS");
    else
      $display("WALK UNIT FAIL: %0d errors", errors);
    $finish(0);
  end

endmodule
