module ct_issue_tb;

  parameter BANKS = 8;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg                reset = 1'b1;
  reg                issue_valid = 1'b0;
  reg  [71:0]        issue_data = 72'd0;
  wire               issue_ready;
  wire               desc_valid;
  wire [83:0]        desc_data;
  reg                desc_credit = 1'b0;
  wire               alloc_valid;
  wire [11:0]        alloc_tag;
  wire [63:0]        alloc_record;
  wire               unhold_valid;
  wire [11:0]        unhold_tag;
  wire               append_valid;
  wire [8:0]         append_queue;
  wire [11:0]        append_tag;
  wire               append_fence;
  wire               append_strict;
  reg                append_credit = 1'b0;
  reg                release_valid = 1'b0;
  reg  [11:0]        release_tag = 12'd0;
  reg  [BANKS-1:0]   reserve_valid = {BANKS{1'b0}};
  reg  [BANKS*8-1:0] reserve_slot = {BANKS*8{1'b0}};
  reg  [3:0]         class_strict = 4'hf;
  reg                resume = 1'b0;
  wire               hold;
  wire               issue_pulse;

  ct_issue #(
    .BANKS (BANKS)
  ) u_dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .issue_ready   (issue_ready),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_record  (alloc_record),
    .unhold_valid  (unhold_valid),
    .unhold_tag    (unhold_tag),
    .append_valid  (append_valid),
    .append_queue  (append_queue),
    .append_tag    (append_tag),
    .append_fence  (append_fence),
    .append_strict (append_strict),
    .append_credit (append_credit),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .reserve_valid (reserve_valid),
    .reserve_slot  (reserve_slot),
    .class_strict  (class_strict),
    .resume        (resume),
    .hold          (hold),
    .issue_pulse   (issue_pulse)
  );

  integer errors = 0;
  integer cycle;
  integer now = 0;
  integer index;
  integer bank;
  integer trial;

  task error;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("error at edge %0d: %0s", now, what);
    end
  endtask

  // traffic settings of a phase
  integer valid_percent;
  integer fence_percent;
  integer queue_mask;
  integer offer_percent;
  integer append_return_percent;
  integer desc_return_percent;
  integer release_delay;
  integer strict_percent;

  // sender, which holds its word until it is taken
  reg  [71:0] taken_words [0:16383];
  integer     taken_edge [0:16383];
  reg         taken_strict [0:16383];
  integer     taken = 0;
  integer     pulses = 0;
  integer     launched = 0;
  integer     phase_takes;
  reg         sender_taken = 1'b0;

  // banks: reserved slots in offer order, with the edge they entered the unit
  integer offer_slot [0:BANKS-1][0:15];
  integer offer_edge [0:BANKS-1][0:15];
  integer offer_head [0:BANKS-1];
  integer offer_tail [0:BANKS-1];
  integer next_slot [0:BANKS-1];
  integer last_bank = BANKS - 1;
  integer expected_bank;

  // credits held by the unit, as seen from outside
  integer append_outstanding = 0;
  integer append_returns = 0;
  integer desc_outstanding = 0;
  integer desc_returns = 0;

  // fenced words: tag, queue, word, release edge, state (1 held, 2 released, 0 gone)
  integer     fence_tag [0:15];
  integer     fence_queue [0:15];
  reg  [71:0] fence_word [0:15];
  integer     fence_due [0:15];
  integer     fence_release_edge [0:15];
  integer     fence_state [0:15];
  integer     fences_held;

  reg  [71:0] word;
  reg  [8:0]  queue;
  reg         found;
  integer     latency_edge;
  integer     latency_checks = 0;
  integer     release_launches = 0;
  integer     full_fence_waits = 0;
  integer     queue_waits = 0;
  integer     strict_changes = 0;
  reg         strict;

  task observe;
    begin
      // transfers at the port, seen one edge later
      if (issue_pulse !== sender_taken)
        error("issue pulse is not the port transfer");
      if (issue_pulse === 1'b1)
        pulses = pulses + 1;

      // launches of the previous edge
      if (append_valid !== alloc_valid)
        error("alloc and append differ");

      if (alloc_valid) begin
        word = taken_words[launched % 16384];
        queue = {word[8:2], word[10:9]};

        // the class mode of the transfer, not of the launch edge
        strict = taken_strict[launched % 16384];
        if (strict != class_strict[word[10:9]])
          strict_changes = strict_changes + 1;

        // round robin over banks whose tag had arrived by the previous edge
        expected_bank = -1;
        for (index = 1; index <= BANKS; index = index + 1) begin
          bank = (last_bank + index) % BANKS;
          if (expected_bank < 0 && offer_head[bank] != offer_tail[bank] && offer_edge[bank][offer_head[bank] % 16] < now - 1)
            expected_bank = bank;
        end
        if (alloc_tag[11:8] != expected_bank)
          error("bank out of round robin order");
        bank = alloc_tag[11:8];
        if (offer_head[bank] == offer_tail[bank] || alloc_tag[7:0] != offer_slot[bank][offer_head[bank] % 16])
          error("tag not the oldest reserved slot of its bank");
        offer_head[bank] = offer_head[bank] + 1;
        last_bank = bank;

        if (alloc_record !== {15'd0, 4'd0, strict, word[11], word[10:9], word[8:2], word[1:0], word[43:12]})
          error("record word");
        if (append_tag !== alloc_tag || append_queue !== queue || append_fence !== word[11] || append_strict !== strict)
          error("append fields");
        if (taken_edge[launched % 16384] == latency_edge) begin
          latency_checks = latency_checks + 1;
          if (now - 1 != latency_edge + 1)
            error("issue latency");
        end

        append_outstanding = append_outstanding + 1;
        append_returns = append_returns + 1;
        if (append_outstanding > 8)
          error("append credit overrun");

        // no word of a queue with a held fence, and no new word ahead of a due release
        for (index = 0; index < 16; index = index + 1) begin
          if (fence_state[index] != 0 && fence_queue[index] == queue)
            error("word taken behind a held fence of its queue");
          if (fence_state[index] == 2 && fence_release_edge[index] < now - 1 && desc_outstanding < 8)
            error("new word ahead of a released fence");
        end

        if (word[11]) begin
          if (desc_valid && !unhold_valid)
            error("descriptor of a fenced word sent at issue");
          if (fences_held >= 4)
            error("fifth fence taken");
          found = 1'b0;
          for (index = 0; index < 16; index = index + 1) begin
            if (!found && fence_state[index] == 0) begin
              found = 1'b1;
              fence_state[index] = 1;
              fence_tag[index] = alloc_tag;
              fence_queue[index] = queue;
              fence_word[index] = word;
              fence_due[index] = now + release_delay + ($random % 4 + 4) % 4;
            end
          end
          fences_held = fences_held + 1;
        end else begin
          if (!desc_valid || unhold_valid || desc_data !== {alloc_tag, word})
            error("descriptor of an unfenced word");
        end
        launched = launched + 1;
      end

      // a fenced descriptor leaves with its unhold
      if (unhold_valid) begin
        found = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
          if (fence_state[index] == 2 && fence_tag[index] == unhold_tag) begin
            found = 1'b1;
            if (!desc_valid || desc_data !== {unhold_tag, fence_word[index]})
              error("released descriptor");
            fence_state[index] = 0;
            fences_held = fences_held - 1;
            release_launches = release_launches + 1;
          end
        end
        if (!found)
          error("unhold of a tag not released");
      end else if (desc_valid && !(alloc_valid && !append_fence)) begin
        error("descriptor without a launch");
      end

      if (desc_valid) begin
        desc_outstanding = desc_outstanding + 1;
        desc_returns = desc_returns + 1;
        if (desc_outstanding > 8)
          error("descriptor credit overrun");
      end
    end
  endtask

  task drive;
    begin
      // banks offer while fewer than two of their slots wait in the unit
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        reserve_valid[bank] = offer_tail[bank] - offer_head[bank] < 2 && ($random % 100 + 100) % 100 < offer_percent;
        if (reserve_valid[bank]) begin
          reserve_slot[bank*8 +: 8] = next_slot[bank];
          offer_slot[bank][offer_tail[bank] % 16] = next_slot[bank] % 256;
          offer_edge[bank][offer_tail[bank] % 16] = now;
          offer_tail[bank] = offer_tail[bank] + 1;
          next_slot[bank] = next_slot[bank] + 7;
        end
      end

      // credit returns
      append_credit = append_returns > 0 && ($random % 100 + 100) % 100 < append_return_percent;
      if (append_credit) begin
        append_returns = append_returns - 1;
        append_outstanding = append_outstanding - 1;
      end
      desc_credit = desc_returns > 0 && ($random % 100 + 100) % 100 < desc_return_percent;
      if (desc_credit) begin
        desc_returns = desc_returns - 1;
        desc_outstanding = desc_outstanding - 1;
      end

      // releases of fenced tags, one a cycle
      release_valid = 1'b0;
      for (index = 0; index < 16; index = index + 1) begin
        if (!release_valid && fence_state[index] == 1 && fence_due[index] <= now) begin
          release_valid = 1'b1;
          release_tag = fence_tag[index];
          fence_state[index] = 2;
          fence_release_edge[index] = now;
        end
      end

      if (($random % 100 + 100) % 100 < strict_percent)
        class_strict = $random;

      // coverage of the waits
      if (issue_valid && issue_data[11] && fences_held == 4)
        full_fence_waits = full_fence_waits + 1;
      for (index = 0; index < 16; index = index + 1)
        if (issue_valid && fence_state[index] != 0 && fence_queue[index] == {issue_data[8:2], issue_data[10:9]})
          queue_waits = queue_waits + 1;

      // sender
      if (sender_taken)
        issue_valid = 1'b0;
      if (!issue_valid && ($random % 100 + 100) % 100 < valid_percent) begin
        issue_valid = 1'b1;
        issue_data = {$random, $random, $random};
        issue_data[8:2] = issue_data[8:2] & queue_mask[8:2];
        issue_data[10:9] = issue_data[10:9] & queue_mask[1:0];
        issue_data[11] = ($random % 100 + 100) % 100 < fence_percent;
        issue_data[27:12] = taken[15:0];
      end
      sender_taken = issue_valid & issue_ready;
      if (sender_taken) begin
        taken_words[taken % 16384] = issue_data;
        taken_edge[taken % 16384] = now;
        taken_strict[taken % 16384] = class_strict[issue_data[10:9]];
        taken = taken + 1;
        phase_takes = phase_takes + 1;
      end
    end
  endtask

  task step;
    begin
      @(negedge clk);
      observe;
      drive;
      now = now + 1;
    end
  endtask

  task run;
    input integer cycles;
    begin
      phase_takes = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        step;
    end
  endtask

  task settle;
    begin
      valid_percent = 0;
      offer_percent = 100;
      append_return_percent = 100;
      desc_return_percent = 100;
      run(60);
    end
  endtask

  initial begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      offer_head[bank] = 0;
      offer_tail[bank] = 0;
      next_slot[bank] = bank * 3;
    end
    for (index = 0; index < 16; index = index + 1)
      fence_state[index] = 0;
    fences_held = 0;
    latency_edge = -10;
    valid_percent = 100;
    fence_percent = 0;
    queue_mask = 9'h1ff;
    offer_percent = 100;
    append_return_percent = 100;
    desc_return_percent = 100;
    release_delay = 4;
    strict_percent = 2;

    // reset, then the hold keeps ready low until resume
    repeat (3) @(posedge clk);
    reset = 1'b0;
    run(20);
    if (hold !== 1'b1 || taken != 0)
      error("hold after reset");
    resume = 1'b1;
    step;
    resume = 1'b0;
    run(5);
    if (hold !== 1'b0 || taken == 0)
      error("resume did not end the hold");

    // full rate, spread and single queue
    run(500);
    if (phase_takes < 495)
      error("rate below one a cycle");
    queue_mask = 0;
    run(500);
    if (phase_takes < 495)
      error("rate of one queue below one a cycle");

    // latency of a lone word
    queue_mask = 9'h1ff;
    for (trial = 0; trial < 4; trial = trial + 1) begin
      settle;
      latency_edge = now;
      valid_percent = 100;
      step;
      valid_percent = 0;
      run(5);
    end

    // fences on few queues with random credits and tags
    queue_mask = 9'h005;
    fence_percent = 30;
    valid_percent = 80;
    offer_percent = 60;
    append_return_percent = 50;
    desc_return_percent = 50;
    release_delay = 6;
    run(6000);

    // many fences, slow releases, so that a fifth fence waits
    queue_mask = 9'h1ff;
    fence_percent = 60;
    release_delay = 30;
    valid_percent = 100;
    offer_percent = 100;
    append_return_percent = 100;
    desc_return_percent = 100;
    run(3000);

    // releases while descriptor credits are short
    queue_mask = 9'h00f;
    fence_percent = 40;
    release_delay = 2;
    desc_return_percent = 10;
    run(4000);

    // class mode writes while words wait for append credits
    queue_mask = 9'h1ff;
    fence_percent = 0;
    append_return_percent = 15;
    desc_return_percent = 100;
    strict_percent = 100;
    run(2000);
    strict_percent = 2;

    settle;
    if (launched != taken || fences_held != 0 || append_outstanding != 0 || desc_outstanding != 0)
      error("words, fences or credits left at the end");
    if (pulses != taken)
      error("issue pulses differ from port transfers");
    if (latency_checks != 4 || release_launches < 100 || full_fence_waits < 100 || queue_waits < 100 || strict_changes < 100)
      error("a case was not reached");
    $display("latency checks %0d, fenced launches %0d, waits on four fences %0d, waits on a held queue %0d",
             latency_checks, release_launches, full_fence_waits, queue_waits);
    $display("issue pulses %0d of %0d transfers, launches whose class mode changed after the transfer %0d",
             pulses, taken, strict_changes);

    if (errors == 0)
      $display("ct_issue_tb PASS");
    else
      $fatal(1, "ct_issue_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
