module ct_desc_port (
  input             clk,
  input             reset,
  input             scan_en,
  input             in_valid,
  input      [83:0] in_data,
  output reg        desc_valid,
  output reg [83:0] desc_data,
  input             desc_ready,
  output reg        desc_credit
);

  // seven buffer entries behind the output register make the eight credits
  localparam DEPTH = 7;

  reg  [2:0]           write_pointer;
  reg  [2:0]           read_pointer;
  reg  [2:0]           buffer_count;
  wire [DEPTH*84-1:0]  buffer_words;
  reg  [83:0]          buffer_head;

  wire buffer_empty = buffer_count == 3'd0;
  wire output_load = ~desc_valid | desc_ready;
  wire bypass = output_load & buffer_empty & in_valid;
  wire pop = output_load & ~buffer_empty;
  wire push = in_valid & ~bypass;

  wire [2:0] write_pointer_next = (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
  wire [2:0] read_pointer_next = (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      buffer_count <= 3'd0;
      desc_valid <= 1'b0;
      desc_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer_next;
      if (pop)
        read_pointer <= read_pointer_next;
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, pop};
      if (output_load)
        desc_valid <= ~buffer_empty | in_valid;
      desc_credit <= desc_valid & desc_ready;
    end
  end

  // buffer entries
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [83:0] word;

      ct_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == entry)),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        word <= in_data;

      assign buffer_words[entry*84 +: 84] = word;
    end
  endgenerate

  integer index;
  always @(*) begin
    buffer_head = buffer_words[83:0];
    for (index = 1; index < DEPTH; index = index + 1) begin
      if (read_pointer == index[2:0])
        buffer_head = buffer_words[index*84 +: 84];
    end
  end

  // output register
  wire output_clk;

  ct_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (bypass | pop),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    desc_data <= buffer_empty ? in_data : buffer_head;

endmodule
