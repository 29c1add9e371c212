module ct_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  reset,
  output gated_clk
);

  // reset opens the gate so that gated registers see their reset branch
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
