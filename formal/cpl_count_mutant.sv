// no outputs, so that only the cone of the check is kept
module cpl_count_mutant (
  input         clk,
  input         reset,
  input         scan_en,
  input [1:0]   in_valid,
  input [117:0] in_data,
  input         cpl_ready
);

  ct_cpl u_cpl (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .cpl_credit (),
    .cpl_valid  (),
    .cpl_data   (),
    .cpl_ready  (cpl_ready),
    .cpl_pulse  ()
  );

  // start from reset, as the block does
  always @* if ($initstate) assume (reset);

endmodule
