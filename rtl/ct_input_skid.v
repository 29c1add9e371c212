module ct_input_skid #(
  parameter WIDTH = 16
) (
  input              clk,
  input              reset,
  input              scan_en,
  input              allow,
  input              in_valid,
  input  [WIDTH-1:0] in_data,
  output reg         in_ready,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  input              head_take
);

  reg             input_valid;
  reg [WIDTH-1:0] input_word;
  reg [1:0]       skid_count;
  reg             skid_read;
  reg             skid_write;
  reg [WIDTH-1:0] skid_word_0;
  reg [WIDTH-1:0] skid_word_1;

  wire take_in = in_valid & in_ready;

  // the skid holds words older than the input register
  wire from_skid = skid_count != 2'd0;

  assign head_valid = from_skid | input_valid;
  assign head_data = !from_skid ? input_word : (skid_read ? skid_word_1 : skid_word_0);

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
      // ready only if a word arriving at the next edge fits with nothing taken out
      in_ready <= allow & (occupancy_next < 3'd3);
    end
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
    input_word <= in_data;

  always @(posedge skid_clk_0)
    skid_word_0 <= input_word;

  always @(posedge skid_clk_1)
    skid_word_1 <= input_word;

endmodule
