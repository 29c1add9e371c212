module ct_revision_bit #(
  parameter [0:0] VALUE = 1'b0
) (
  output value
);

  assign value = VALUE;

endmodule
