module ct_credit (
  input         clk,
  input  [47:0] credit_in,
  output [47:0] credit_out
);

  reg [47:0] credit_east;
  reg [47:0] credit_middle;
  reg [47:0] credit_west;

  always @(posedge clk) begin
    credit_east <= credit_in;
    credit_middle <= credit_east;
    credit_west <= credit_middle;
  end

  assign credit_out = credit_west;

endmodule
