module ct_ack #(
  parameter BANKS = 8
) (
  input              clk,
  input              reset,
  input              scan_en,
  input              ack_valid,
  input  [15:0]      ack_data,
  output             ack_ready,
  output             ackbus_valid,
  output [11:0]      ackbus_tag,
  output [3:0]       ackbus_status,
  output             ackbus_stale,
  input  [BANKS-1:0] ack_credit,
  output reg         drop_pulse,
  input              alloc_valid,
  input  [11:0]      alloc_tag,
  input              unhold_valid,
  input  [11:0]      unhold_tag
);

  // input register and skid, each word with a stale flag
  // An ack waits here for a bank credit for as long as the bank's reports
  // are held, so every allocation or release of its tag meanwhile marks it
  // stale. The bank then drops it, as the tag's state at the transfer asks.
  reg         input_valid;
  reg  [15:0] input_word;
  reg         input_stale;
  reg  [1:0]  skid_count;
  reg         skid_read;
  reg         skid_write;
  reg  [15:0] skid_word_0;
  reg  [15:0] skid_word_1;
  reg         skid_stale_0;
  reg         skid_stale_1;
  reg         in_ready;
  wire        head_take;

  assign ack_ready = in_ready;

  // the broadcasts are arguments, so that every caller is sensitive to them
  function touched;
    input [11:0] tag;
    input        alloc_seen;
    input [11:0] alloc_name;
    input        unhold_seen;
    input [11:0] unhold_name;
    begin
      touched = (alloc_seen & (alloc_name == tag)) | (unhold_seen & (unhold_name == tag));
    end
  endfunction

  wire take_in = ack_valid & in_ready;
  wire from_skid = skid_count != 2'd0;

  wire        head_valid = from_skid | input_valid;
  wire [15:0] head_word = !from_skid ? input_word : (skid_read ? skid_word_1 : skid_word_0);
  wire        head_stale = (!from_skid ? input_stale : (skid_read ? skid_stale_1 : skid_stale_0)) | touched(head_word[11:0], alloc_valid, alloc_tag, unhold_valid, unhold_tag);

  wire input_leaves = head_take & ~from_skid;
  wire skid_push = input_valid & ~input_leaves & take_in;
  wire skid_pop = head_take & from_skid;

  wire       input_valid_next = take_in | (input_valid & ~input_leaves);
  wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  wire [2:0] occupancy_next = {2'b00, input_valid_next} + {1'b0, skid_count_next};

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_count <= skid_count_next;
      if (skid_push)
        skid_write <= ~skid_write;
      if (skid_pop)
        skid_read <= ~skid_read;
      in_ready <= occupancy_next < 3'd3;
    end
  end

  // stale flags
  wire input_stale_now = input_stale | touched(input_word[11:0], alloc_valid, alloc_tag, unhold_valid, unhold_tag);

  always @(posedge clk) begin
    input_stale <= ~take_in & input_stale_now;
    if (skid_push & ~skid_write)
      skid_stale_0 <= input_stale_now;
    else
      skid_stale_0 <= skid_stale_0 | touched(skid_word_0[11:0], alloc_valid, alloc_tag, unhold_valid, unhold_tag);
    if (skid_push & skid_write)
      skid_stale_1 <= input_stale_now;
    else
      skid_stale_1 <= skid_stale_1 | touched(skid_word_1[11:0], alloc_valid, alloc_tag, unhold_valid, unhold_tag);
  end

  // word registers
  wire input_clk;
  wire skid_clk_0;
  wire skid_clk_1;

  ct_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take_in),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clk)
  );

  ct_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_push & ~skid_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (skid_clk_0)
  );

  ct_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_push & skid_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (skid_clk_1)
  );

  always @(posedge input_clk)
    input_word <= ack_data;

  always @(posedge skid_clk_0)
    skid_word_0 <= input_word;

  always @(posedge skid_clk_1)
    skid_word_1 <= input_word;

  // bank range and credit of the oldest word
  wire [3:0] head_bank = head_word[11:8];
  wire       in_range = {28'd0, head_bank} < BANKS;

  reg  [2:0]       credit_count [0:BANKS-1];
  wire [BANKS-1:0] credit_held;
  wire [BANKS-1:0] bank_select;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      assign bank_select[bank] = head_bank == bank;
      assign credit_held[bank] = credit_count[bank] != 3'd0;
    end
  endgenerate

  wire send = head_valid & in_range & |(credit_held & bank_select);
  wire drop = head_valid & ~in_range;

  assign head_take = send | drop;
  assign ackbus_valid = send;
  assign ackbus_tag = head_word[11:0];
  assign ackbus_status = head_word[15:12];
  assign ackbus_stale = head_stale;

  // credits, six a bank
  integer index;
  always @(posedge clk) begin
    for (index = 0; index < BANKS; index = index + 1) begin
      if (reset)
        credit_count[index] <= 3'd6;
      else
        credit_count[index] <= credit_count[index] + {2'b00, ack_credit[index]} - {2'b00, send & bank_select[index]};
    end
  end

  always @(posedge clk) begin
    if (reset)
      drop_pulse <= 1'b0;
    else
      drop_pulse <= drop;
  end

endmodule
