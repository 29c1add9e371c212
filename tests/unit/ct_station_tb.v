module ct_station_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         reset = 1'b1;
  reg         in_valid = 1'b0;
  reg  [83:0] in_data = 84'd0;
  wire        narrow_valid;
  wire [11:0] narrow_data;
  wire        wide_valid;
  wire [83:0] wide_data;

  integer errors = 0;
  integer cycle;
  reg         expected_valid;
  reg  [83:0] expected_data;

  ct_station #(
    .WIDTH (12)
  ) u_narrow (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data[11:0]),
    .out_valid (narrow_valid),
    .out_data  (narrow_data)
  );

  ct_station #(
    .WIDTH (84)
  ) u_wide (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (wide_valid),
    .out_data  (wide_data)
  );

  initial begin
    repeat (3) @(posedge clk);
    #1;
    if (narrow_valid !== 1'b0 || wide_valid !== 1'b0) begin
      errors = errors + 1;
      $display("error: valid not cleared by reset");
    end
    reset = 1'b0;
    expected_valid = 1'b0;
    expected_data = 84'd0;

    for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
      in_valid = ($random & 1) == 1;
      in_data = {$random, $random, $random};
      @(posedge clk);
      #1;
      expected_valid = in_valid;
      if (in_valid)
        expected_data = in_data;
      if (narrow_valid !== expected_valid || wide_valid !== expected_valid) begin
        errors = errors + 1;
        $display("error at %0d: valid %b %b, expected %b", cycle, narrow_valid, wide_valid, expected_valid);
      end
      if (cycle > 0 && (narrow_data !== expected_data[11:0] || wide_data !== expected_data)) begin
        errors = errors + 1;
        $display("error at %0d: data %h, expected %h", cycle, wide_data, expected_data);
      end
    end

    if (errors == 0)
      $display("ct_station_tb PASS");
    else
      $fatal(1, "ct_station_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
