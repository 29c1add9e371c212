module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 8192;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire issue_ready;
  wire desc_valid;
  wire [83:0] desc_data;
  wire ack_ready;
  wire cpl_valid;
  wire [63:0] cpl_data;
  wire [47:0] credit_out;
  wire [7:0] ring_out;

  frondelite_ct dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .issue_valid(1'b0),
    .issue_data (72'd0),
    .issue_ready(issue_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (1'b1),
    .ack_valid  (1'b0),
    .ack_data   (16'd0),
    .ack_ready  (ack_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (1'b1),
    .credit_in  (48'd0),
    .credit_out (credit_out),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit sent [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];
  int shifts;
  int unsigned state = 32'h1D87_2B41;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    int length;
    int mismatches;
    bit inverted;

    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 4096;
    if (shifts > MAX_SHIFTS)
      shifts = MAX_SHIFTS;

    // Both clocks run at the shift period and in step. A new bit goes in
    // while they are low, and the chain outputs are read before the rise.
    for (int t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = next_bit();
        scan_in[chain] = sent[chain][t];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      #1;
      clk = 1;
      ring_clk = 1;
      #5;
      clk = 0;
      ring_clk = 0;
    end

    // The flops start unknown, so a chain's output turns known only once the
    // first bit sent has passed every flop of the chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int t = 0; t < shifts && length < 0; t++)
        if (!$isunknown(seen[chain][t]))
          length = t;
      if (length < 0) begin
        $display("chain %0d length none inverts none mismatches %0d", chain, shifts);
        continue;
      end
      inverted = seen[chain][length] !== sent[chain][0];
      mismatches = 0;
      for (int t = length; t < shifts; t++)
        if (seen[chain][t] !== (sent[chain][t - length] ^ inverted))
          mismatches++;
      $display("chain %0d length %0d inverts %s mismatches %0d", chain, length, inverted ? "yes" : "no",
               mismatches);
    end
    $finish;
  end
endmodule
