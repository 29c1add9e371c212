module ct_walk_release (
  input             clk,
  input             reset,
  input      [3:0]  push_valid,
  input      [47:0] push_tag,
  output reg        release_valid,
  output reg [11:0] release_tag
);

  integer slot;
  integer source;

  // four places suffice, because at most four fenced tags exist
  reg  [47:0] held;
  reg  [2:0]  count;
  reg  [59:0] line;
  reg  [3:0]  total;

  always @* begin
    line = {12'd0, held};
    total = {1'b0, count};
    for (source = 0; source < 4; source = source + 1)
      if (push_valid[source]) begin
        for (slot = 0; slot < 5; slot = slot + 1)
          if (slot[3:0] == total)
            line[slot*12 +: 12] = push_tag[source*12 +: 12];
        total = total + 4'd1;
      end
  end

  always @(posedge clk)
    if (reset) begin
      count <= 3'd0;
      release_valid <= 1'b0;
    end else begin
      count <= total == 4'd0 ? 3'd0 : total[2:0] - 3'd1;
      release_valid <= total != 4'd0;
    end

  always @(posedge clk) begin
    held <= line[59:12];
    release_tag <= line[11:0];
  end

endmodule
