module ct_walk_report #(
  parameter BANKS = 8
) (
  input                      clk,
  input                      reset,
  input                      scan_en,

  input      [BANKS-1:0]     report_valid,
  input      [BANKS*73-1:0]  report_data,
  output reg [BANKS-1:0]     report_credit,

  output     [1:0]           offer_valid,
  output     [145:0]         offer_report,
  input      [1:0]           offer_take
);

  genvar bank;
  genvar side;

  wire [BANKS-1:0]    head_valid;
  wire [BANKS-1:0]    head_side;
  wire [BANKS*73-1:0] head_report;
  wire [BANKS-1:0]    pop;
  wire [BANKS*2-1:0]  pick;

  // report fifo of each bank, bypassed when empty
  for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
    wire [72:0]  incoming = report_data[bank*73 +: 73];
    reg  [1:0]   count;
    reg          write_slot;
    reg          read_slot;
    wire [1:0]   store;
    wire [145:0] held;

    assign pop[bank] = (offer_take[0] & pick[bank]) | (offer_take[1] & pick[BANKS + bank]);
    assign store[0] = report_valid[bank] & !(count == 2'd0 & pop[bank]) & !write_slot;
    assign store[1] = report_valid[bank] & !(count == 2'd0 & pop[bank]) & write_slot;

    for (side = 0; side < 2; side = side + 1) begin : g_slot
      wire       slot_clk;
      reg [72:0] value;

      ct_clock_gate u_gate (
        .clk         (clk),
        .enable      (store[side]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk)
        value <= incoming;

      assign held[side*73 +: 73] = value;
    end

    always @(posedge clk)
      if (reset) begin
        count <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        count <= count + {1'b0, report_valid[bank]} - {1'b0, pop[bank]};
        write_slot <= write_slot ^ (|store);
        read_slot <= read_slot ^ (pop[bank] & count != 2'd0);
      end

    always @(posedge clk)
      if (reset)
        report_credit[bank] <= 1'b0;
      else
        report_credit[bank] <= pop[bank];

    wire [72:0] oldest = read_slot ? held[145:73] : held[72:0];

    assign head_valid[bank] = count != 2'd0 | report_valid[bank];
    assign head_report[bank*73 +: 73] = count != 2'd0 ? oldest : incoming;
    assign head_side[bank] = head_report[bank*73 + 2];
  end

  // one report a cycle for each walker, round robin over the banks
  for (side = 0; side < 2; side = side + 1) begin : g_side
    wire [BANKS-1:0] request = head_valid & (side == 0 ? ~head_side : head_side);
    reg  [BANKS-1:0] above;
    wire [BANKS-1:0] later = request & above;
    wire [BANKS-1:0] pool = |later ? later : request;
    wire [BANKS-1:0] chosen = pool & (~pool + {{(BANKS-1){1'b0}}, 1'b1});
    reg  [72:0]      report;
    integer          bank_index;

    always @* begin
      report = 73'd0;
      for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
        if (chosen[bank_index])
          report = head_report[bank_index*73 +: 73];
    end

    always @(posedge clk)
      if (reset)
        above <= {BANKS{1'b0}};
      else if (offer_take[side])
        above <= ~(chosen | (chosen - {{(BANKS-1){1'b0}}, 1'b1}));

    assign pick[side*BANKS +: BANKS] = chosen;
    assign offer_valid[side] = |request;
    assign offer_report[side*73 +: 73] = report;
  end

endmodule
