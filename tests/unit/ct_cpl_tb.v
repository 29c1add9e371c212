module ct_cpl_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg          reset = 1'b1;
  reg  [1:0]   in_valid = 2'b00;
  reg  [117:0] in_data = 118'd0;
  wire [1:0]   cpl_credit;
  wire         cpl_valid;
  wire [63:0]  cpl_data;
  reg          cpl_ready = 1'b0;
  wire         cpl_pulse;

  ct_cpl u_dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .cpl_credit (cpl_credit),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .cpl_pulse  (cpl_pulse)
  );

  // walker w numbers its words in bits 11:0 and marks itself in bit 12
  reg  [58:0] expected [0:1][0:4095];
  integer sent [0:1];
  integer received [0:1];
  integer credits [0:1];
  integer errors = 0;
  integer cycle;
  integer walker;
  integer ready_percent;
  integer send_percent [0:1];
  integer phase_transfers;
  integer held_count;
  reg         last_transfer = 1'b0;
  reg         last_walker = 1'b0;
  reg         last_stalled = 1'b0;
  reg  [63:0] last_data;
  reg         expect_bypass = 1'b0;
  reg  [58:0] bypass_word;
  reg  [58:0] word;

  task error;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("error at cycle %0d: %0s", cycle, what);
    end
  endtask

  task step;
    begin
      @(negedge clk);

      if (cpl_pulse !== last_transfer)
        error("completion pulse without a transfer");
      if (cpl_credit !== {last_transfer & last_walker, last_transfer & ~last_walker})
        error("credit pulse to the wrong walker");
      for (walker = 0; walker < 2; walker = walker + 1)
        if (cpl_credit[walker])
          credits[walker] = credits[walker] + 1;
      if (last_stalled && (cpl_valid !== 1'b1 || cpl_data !== last_data))
        error("completion changed while stalled");
      if (expect_bypass && (cpl_valid !== 1'b1 || cpl_data[58:0] !== bypass_word))
        error("bypass latency");

      cpl_ready = ($random % 100 + 100) % 100 < ready_percent;

      // transfer at the coming edge
      last_transfer = cpl_valid & cpl_ready;
      last_walker = cpl_data[12];
      last_stalled = cpl_valid & ~cpl_ready;
      last_data = cpl_data;
      held_count = sent[0] + sent[1] - received[0] - received[1];
      if (cpl_valid & cpl_ready) begin
        walker = cpl_data[12];
        if (cpl_data[63:59] !== 5'd0)
          error("upper completion bits not zero");
        if (received[walker] >= sent[walker] || cpl_data[58:0] !== expected[walker][received[walker] % 4096])
          error("wrong, repeated or reordered completion");
        received[walker] = received[walker] + 1;
        phase_transfers = phase_transfers + 1;
      end

      // walkers send while they hold credits
      for (walker = 0; walker < 2; walker = walker + 1) begin
        if (credits[walker] > 0 && ($random % 100 + 100) % 100 < send_percent[walker]) begin
          word = {$random, $random};
          word[11:0] = sent[walker][11:0];
          word[12] = walker;
          expected[walker][sent[walker] % 4096] = word;
          in_valid[walker] = 1'b1;
          in_data[walker*59 +: 59] = word;
          sent[walker] = sent[walker] + 1;
          credits[walker] = credits[walker] - 1;
        end else begin
          in_valid[walker] = 1'b0;
          in_data[walker*59 +: 59] = {$random, $random};
        end
      end
      expect_bypass = (in_valid == 2'b01 || in_valid == 2'b10) && (held_count == 0 || (held_count == 1 && cpl_valid && cpl_ready));
      bypass_word = in_valid[1] ? in_data[117:59] : in_data[58:0];
    end
  endtask

  task run;
    input integer cycles;
    input integer ready;
    input integer send_0;
    input integer send_1;
    begin
      ready_percent = ready;
      send_percent[0] = send_0;
      send_percent[1] = send_1;
      phase_transfers = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        step;
    end
  endtask

  initial begin
    for (walker = 0; walker < 2; walker = walker + 1) begin
      sent[walker] = 0;
      received[walker] = 0;
      credits[walker] = 12;
    end

    repeat (3) @(posedge clk);
    #1;
    if (cpl_valid !== 1'b0)
      error("valid during reset");
    reset = 1'b0;

    // random traffic and ready
    run(6000, 60, 40, 40);
    run(3000, 90, 70, 70);

    // one walker alone, then both, with ready high
    run(50, 100, 0, 0);
    run(500, 100, 100, 0);
    if (phase_transfers < 495)
      error("rate of one walker below one a cycle");
    run(500, 100, 100, 100);
    if (phase_transfers < 495)
      error("rate of two walkers below one a cycle");

    // every credit used while ready is low, then drained
    run(60, 0, 100, 100);
    if (sent[0] - received[0] != 12 || sent[1] - received[1] != 12)
      error("storage did not hold 24 completions");
    run(60, 100, 0, 0);

    // ready toggling on a full store
    run(60, 0, 100, 100);
    run(400, 50, 100, 100);
    run(100, 100, 0, 0);

    for (walker = 0; walker < 2; walker = walker + 1)
      if (sent[walker] != received[walker] || credits[walker] != 12)
        error("completions or credits missing at the end");

    if (errors == 0)
      $display("ct_cpl_tb PASS");
    else
      $fatal(1, "ct_cpl_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
