module ct_desc_port_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         reset = 1'b1;
  reg         in_valid = 1'b0;
  reg  [83:0] in_data = 84'd0;
  reg         desc_ready = 1'b0;
  wire        desc_valid;
  wire [83:0] desc_data;
  wire        desc_credit;

  ct_desc_port u_dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .desc_credit (desc_credit)
  );

  reg  [83:0] expected [0:8191];
  integer sent = 0;
  integer received = 0;
  integer credits = 8;
  integer errors = 0;
  integer cycle;
  integer phase_transfers;
  integer ready_percent;
  integer send_percent;
  reg         last_transfer = 1'b0;
  reg         last_stalled = 1'b0;
  reg  [83:0] last_data;
  reg         expect_bypass = 1'b0;
  reg  [83:0] bypass_word;

  task error;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("error at cycle %0d: %0s", cycle, what);
    end
  endtask

  // one cycle: inputs change at the falling edge, transfers happen at the next rising edge
  task step;
    begin
      @(negedge clk);

      if (desc_credit !== last_transfer)
        error("credit pulse without a transfer");
      if (desc_credit)
        credits = credits + 1;
      if (last_stalled && (desc_valid !== 1'b1 || desc_data !== last_data))
        error("word changed while stalled");
      if (expect_bypass && (desc_valid !== 1'b1 || desc_data !== bypass_word))
        error("bypass latency");

      desc_ready = ($random % 100 + 100) % 100 < ready_percent;
      expect_bypass = 1'b0;
      if (credits > 0 && ($random % 100 + 100) % 100 < send_percent) begin
        in_valid = 1'b1;
        in_data = {$random, $random, $random};
        in_data[83:72] = sent[11:0];
        expected[sent % 8192] = in_data;
        expect_bypass = sent == received && !desc_valid;
        bypass_word = in_data;
        sent = sent + 1;
        credits = credits - 1;
      end else begin
        in_valid = 1'b0;
      end

      last_transfer = desc_valid & desc_ready;
      last_stalled = desc_valid & ~desc_ready;
      last_data = desc_data;
      if (desc_valid & desc_ready) begin
        if (received >= sent || desc_data !== expected[received % 8192])
          error("wrong or repeated descriptor");
        received = received + 1;
        phase_transfers = phase_transfers + 1;
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // random ready and traffic
    ready_percent = 60;
    send_percent = 70;
    for (cycle = 0; cycle < 4000; cycle = cycle + 1)
      step;

    // full rate with ready high
    ready_percent = 100;
    send_percent = 100;
    phase_transfers = 0;
    for (cycle = 0; cycle < 500; cycle = cycle + 1)
      step;
    if (phase_transfers < 495)
      error("rate below one a cycle");

    // fill all eight entries, then drain
    ready_percent = 0;
    for (cycle = 0; cycle < 40; cycle = cycle + 1)
      step;
    if (sent - received != 8)
      error("buffer did not hold eight words");
    ready_percent = 100;
    send_percent = 0;
    for (cycle = 0; cycle < 40; cycle = cycle + 1)
      step;

    if (sent != received || credits != 8)
      error("words or credits missing at the end");

    if (errors == 0)
      $display("ct_desc_port_tb PASS");
    else
      $fatal(1, "ct_desc_port_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
