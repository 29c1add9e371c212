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
  input  [BANKS-1:0] ack_credit,
  output reg         drop_pulse
);

  wire        head_valid;
  wire [15:0] head_word;
  wire        head_take;

  ct_input_skid #(
    .WIDTH (16)
  ) u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow      (1'b1),
    .in_valid   (ack_valid),
    .in_data    (ack_data),
    .in_ready   (ack_ready),
    .head_valid (head_valid),
    .head_data  (head_word),
    .head_take  (head_take)
  );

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
