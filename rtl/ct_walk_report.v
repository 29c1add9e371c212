module ct_walk_report #(
  parameter BANKS = 8
) (
  input                      clk,
  input                      reset,
  input                      scan_en,

  input      [BANKS-1:0]     report_valid,
  input      [BANKS*73-1:0]  report_data,
  output reg [BANKS-1:0]     report_credit,

  input      [1:0]           retire_valid,
  input      [23:0]          retire_tag,
  input                      stage_valid,
  input      [11:0]          stage_tag,
  input                      initial_valid,
  input      [11:0]          initial_tag,

  output     [1:0]           offer_valid,
  output     [145:0]         offer_report,
  output     [1:0]           offer_stale,
  output     [1:0]           offer_trusted,
  input      [1:0]           offer_take
);

  genvar bank;
  genvar side;

  wire [BANKS-1:0]    head_valid;
  wire [BANKS-1:0]    head_side;
  wire [BANKS-1:0]    head_stale;
  wire [BANKS-1:0]    head_trusted;
  wire [BANKS*73-1:0] head_report;
  wire [BANKS-1:0]    pop;
  wire [BANKS*2-1:0]  pick;

  // the last initial link word registered
  reg        last_initial_valid;
  reg [11:0] last_initial_tag;

  always @(posedge clk)
    if (reset)
      last_initial_valid <= 1'b0;
    else
      last_initial_valid <= initial_valid;

  always @(posedge clk)
    last_initial_tag <= initial_tag;

  // report fifo of each bank, bypassed when empty
  for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
    wire [72:0]  incoming = report_data[bank*73 +: 73];
    wire [11:0]  incoming_tag = incoming[20:9];
    reg  [1:0]   count;
    reg          write_slot;
    reg          read_slot;
    wire [1:0]   store;
    wire [145:0] held;
    wire [1:0]   stale;
    wire [1:0]   trusted;

    // distrust a report's link word if its tag had an initial word written after the bank's read, two edges before the report
    wire incoming_trusted = !(stage_valid & stage_tag == incoming_tag)
                            & !(initial_valid & initial_tag == incoming_tag)
                            & !(last_initial_valid & last_initial_tag == incoming_tag);

    assign pop[bank] = (offer_take[0] & pick[bank]) | (offer_take[1] & pick[BANKS + bank]);
    assign store[0] = report_valid[bank] & !(count == 2'd0 & pop[bank]) & !write_slot;
    assign store[1] = report_valid[bank] & !(count == 2'd0 & pop[bank]) & write_slot;

    for (side = 0; side < 2; side = side + 1) begin : g_slot
      wire       slot_clk;
      reg [72:0] value;
      reg        marked;
      reg        fresh;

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
      assign stale[side] = marked;
      assign trusted[side] = fresh;

      // mark a waiting report stale once the chase retires its tag, because the tag's next owner may become a head
      wire [11:0] retired = value[2] ? retire_tag[23:12] : retire_tag[11:0];
      wire        hit = retire_valid[value[2]] & (retired == value[20:9]);

      always @(posedge clk)
        if (store[side])
          marked <= 1'b0;
        else if (hit)
          marked <= 1'b1;

      // an append of the tag passing while the report waits writes the initial word after the link read
      always @(posedge clk)
        if (store[side])
          fresh <= incoming_trusted;
        else if (stage_valid && stage_tag == value[20:9])
          fresh <= 1'b0;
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
    assign head_stale[bank] = count != 2'd0 & stale[read_slot];
    assign head_trusted[bank] = count != 2'd0 ? trusted[read_slot] : incoming_trusted;
  end

  // one report a cycle for each walker, round robin over the banks
  for (side = 0; side < 2; side = side + 1) begin : g_side
    wire [BANKS-1:0] request = head_valid & (side == 0 ? ~head_side : head_side);
    reg  [BANKS-1:0] above;
    wire [BANKS-1:0] later = request & above;
    wire [BANKS-1:0] pool = |later ? later : request;
    wire [BANKS-1:0] chosen = pool & (~pool + {{(BANKS-1){1'b0}}, 1'b1});
    reg  [72:0]      report;
    reg              stale;
    reg              trusted;
    integer          bank_index;

    always @* begin
      report = 73'd0;
      stale = 1'b0;
      trusted = 1'b0;
      for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
        if (chosen[bank_index]) begin
          report = head_report[bank_index*73 +: 73];
          stale = head_stale[bank_index];
          trusted = head_trusted[bank_index];
        end
    end

    always @(posedge clk)
      if (reset)
        above <= {BANKS{1'b0}};
      else if (offer_take[side])
        above <= ~(chosen | (chosen - {{(BANKS-1){1'b0}}, 1'b1}));

    assign pick[side*BANKS +: BANKS] = chosen;
    assign offer_valid[side] = |request;
    assign offer_report[side*73 +: 73] = report;
    assign offer_stale[side] = stale;
    assign offer_trusted[side] = trusted;
  end

endmodule
