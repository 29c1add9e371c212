module ct_credit_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg  [47:0] credit_in = 48'd0;
  wire [47:0] credit_out;

  reg  [47:0] sampled [0:1023];
  integer errors = 0;
  integer edge_count;

  ct_credit u_dut (
    .clk        (clk),
    .credit_in  (credit_in),
    .credit_out (credit_out)
  );

  // what the neighbour samples at edge T must be what came in at edge T-3
  initial begin
    for (edge_count = 0; edge_count < 1024; edge_count = edge_count + 1) begin
      @(posedge clk);
      sampled[edge_count] = credit_in;
      if (edge_count >= 3 && credit_out !== sampled[edge_count - 3]) begin
        errors = errors + 1;
        $display("error at edge %0d: %h, expected %h", edge_count, credit_out, sampled[edge_count - 3]);
      end
      #1;
      credit_in = {$random, $random};
    end

    if (errors == 0)
      $display("ct_credit_tb PASS");
    else
      $fatal(1, "ct_credit_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
