module ct_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output reset
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // scan mode hands the reset to the pin
  assign reset = scan_mode ? ~rst_n : ~second_stage;

endmodule
