module ct_ack_tb;

  parameter BANKS = 8;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg              reset = 1'b1;
  reg              ack_valid = 1'b0;
  reg  [15:0]      ack_data = 16'd0;
  wire             ack_ready;
  wire             ackbus_valid;
  wire [11:0]      ackbus_tag;
  wire [3:0]       ackbus_status;
  wire             ackbus_stale;
  reg  [BANKS-1:0] ack_credit = {BANKS{1'b0}};
  wire             drop_pulse;
  reg              alloc_valid = 1'b0;
  reg  [11:0]      alloc_tag = 12'd0;
  reg              unhold_valid = 1'b0;
  reg  [11:0]      unhold_tag = 12'd0;

  ct_ack #(
    .BANKS (BANKS)
  ) u_dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_ready     (ack_ready),
    .ackbus_valid  (ackbus_valid),
    .ackbus_tag    (ackbus_tag),
    .ackbus_status (ackbus_status),
    .ackbus_stale  (ackbus_stale),
    .ack_credit    (ack_credit),
    .drop_pulse    (drop_pulse),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .unhold_valid  (unhold_valid),
    .unhold_tag    (unhold_tag)
  );

  reg  [15:0] accepted [0:16383];
  reg  [1:0]  accepted_touch [0:16383];
  integer     accepted_cycle [0:16383];
  integer taken = 0;
  integer left = 0;
  integer drops = 0;
  integer errors = 0;
  integer cycle;
  integer now = 0;
  integer bank;
  integer outstanding [0:BANKS-1];
  integer returning [0:BANKS-1];
  integer valid_percent;
  integer return_percent;
  integer top_bank;
  integer stuck_bank;
  integer phase_transfers;
  integer low_ready_cycles;
  integer broadcast_percent;
  integer position;
  integer clean_sends = 0;
  integer alloc_stale_sends = 0;
  integer unhold_stale_sends = 0;
  integer late_stale_sends = 0;
  integer time_in_unit;
  reg         expect_pass = 1'b0;
  reg         sender_taken = 1'b0;
  reg  [15:0] pass_word;

  task error;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("error at cycle %0d: %0s", cycle, what);
    end
  endtask

  // a broadcast names a word inside the unit or, less often, any tag
  task broadcast;
    output        valid;
    output [11:0] tag;
    reg    [31:0] roll;
    begin
      roll = $random;
      valid = (roll[7:0] % 100) < broadcast_percent;
      tag = $random;
      if (roll[8] && taken > left)
        tag = accepted[(left + roll[31:16] % (taken - left)) % 16384][11:0];
    end
  endtask

  task step;
    begin
      @(negedge clk);

      // a drop reported now happened at the previous edge
      if (drop_pulse) begin
        if (left >= taken || accepted[left % 16384][11:8] < BANKS)
          error("unexpected drop");
        left = left + 1;
        drops = drops + 1;
      end

      // Broadcasts of this cycle mark every word inside the unit, also the
      // one on the bus now. A word taken at the coming edge is not marked.
      broadcast(alloc_valid, alloc_tag);
      broadcast(unhold_valid, unhold_tag);
      for (position = left; position < taken; position = position + 1) begin
        if (alloc_valid && alloc_tag == accepted[position % 16384][11:0])
          accepted_touch[position % 16384][0] = 1'b1;
        if (unhold_valid && unhold_tag == accepted[position % 16384][11:0])
          accepted_touch[position % 16384][1] = 1'b1;
      end
      #1;

      if (expect_pass && !(ackbus_valid && {ackbus_status, ackbus_tag} == pass_word))
        error("ack not on the bus in the cycle after its transfer");
      expect_pass = 1'b0;

      // the station takes the bus word at the next edge
      if (ackbus_valid) begin
        bank = ackbus_tag[11:8];
        if (left >= taken || {ackbus_status, ackbus_tag} !== accepted[left % 16384])
          error("wrong, repeated or reordered ack");
        if (ackbus_stale !== |accepted_touch[left % 16384])
          error(ackbus_stale === 1'b1 ? "stale flag of an untouched ack" : "stale flag missing");
        time_in_unit = now - accepted_cycle[left % 16384];
        if (ackbus_stale !== 1'b1)
          clean_sends = clean_sends + 1;
        else if (accepted_touch[left % 16384][0])
          alloc_stale_sends = alloc_stale_sends + 1;
        else
          unhold_stale_sends = unhold_stale_sends + 1;
        if (ackbus_stale === 1'b1 && time_in_unit > 4)
          late_stale_sends = late_stale_sends + 1;
        left = left + 1;
        outstanding[bank] = outstanding[bank] + 1;
        returning[bank] = returning[bank] + 1;
        if (outstanding[bank] > 6)
          error("bank credit overrun");
      end

      // credit returns from the banks
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        ack_credit[bank] = returning[bank] > 0 && bank != stuck_bank && ($random % 100 + 100) % 100 < return_percent;
        if (ack_credit[bank]) begin
          returning[bank] = returning[bank] - 1;
          outstanding[bank] = outstanding[bank] - 1;
        end
      end

      // the sender holds its word until it is taken
      if (sender_taken)
        ack_valid = 1'b0;
      if (!ack_valid && ($random % 100 + 100) % 100 < valid_percent) begin
        ack_valid = 1'b1;
        ack_data = $random;
        ack_data[11:8] = ($random % (top_bank + 1) + top_bank + 1) % (top_bank + 1);
      end
      sender_taken = ack_valid & ack_ready;
      if (sender_taken) begin
        accepted[taken % 16384] = ack_data;
        accepted_touch[taken % 16384] = 2'b00;
        accepted_cycle[taken % 16384] = now;
        expect_pass = left == taken && ack_data[11:8] < BANKS && outstanding[ack_data[11:8]] < 4;
        pass_word = ack_data;
        taken = taken + 1;
        phase_transfers = phase_transfers + 1;
      end
      if (!ack_ready)
        low_ready_cycles = low_ready_cycles + 1;
      now = now + 1;
      #1;
    end
  endtask

  initial begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      outstanding[bank] = 0;
      returning[bank] = 0;
    end
    stuck_bank = -1;
    top_bank = 9;
    valid_percent = 0;
    return_percent = 50;
    phase_transfers = 0;
    low_ready_cycles = 0;
    broadcast_percent = 0;

    repeat (3) @(posedge clk);
    #1;
    if (ack_ready !== 1'b0)
      error("ready during reset");
    reset = 1'b0;

    // random traffic with some banks out of range
    valid_percent = 80;
    for (cycle = 0; cycle < 5000; cycle = cycle + 1)
      step;

    // allocations and releases of tags while their acks wait for credits
    return_percent = 10;
    broadcast_percent = 40;
    for (cycle = 0; cycle < 3000; cycle = cycle + 1)
      step;
    broadcast_percent = 10;
    return_percent = 50;

    // full rate, credits back at once
    top_bank = BANKS - 1;
    valid_percent = 100;
    return_percent = 100;
    phase_transfers = 0;
    for (cycle = 0; cycle < 1000; cycle = cycle + 1)
      step;
    if (phase_transfers < 990)
      error("rate below one a cycle");

    // a bank without credit stops the stream and ready falls, while
    // broadcasts mark the acks that wait behind it
    stuck_bank = 3;
    low_ready_cycles = 0;
    broadcast_percent = 30;
    for (cycle = 0; cycle < 300; cycle = cycle + 1)
      step;
    if (low_ready_cycles < 150)
      error("ready stayed up behind a bank without credit");
    stuck_bank = -1;
    valid_percent = 0;
    broadcast_percent = 0;
    for (cycle = 0; cycle < 100; cycle = cycle + 1)
      step;

    if (left != taken)
      error("acks left inside at the end");
    for (bank = 0; bank < BANKS; bank = bank + 1)
      if (outstanding[bank] != 0)
        error("credits not returned");
    if (clean_sends < 1000 || alloc_stale_sends < 100 || unhold_stale_sends < 100 || late_stale_sends < 50)
      error("a stale case was not reached");
    $display("sent clean %0d, stale by allocation %0d, by release %0d, stale after more than four cycles inside %0d",
             clean_sends, alloc_stale_sends, unhold_stale_sends, late_stale_sends);

    if (errors == 0)
      $display("ct_ack_tb PASS");
    else
      $fatal(1, "ct_ack_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
