module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime RING_HALF = 5.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] ring_in = 8'h00;
  wire issue_ready;
  wire desc_valid;
  wire [83:0] desc_data;
  wire ack_ready;
  wire cpl_valid;
  wire [63:0] cpl_data;
  wire [47:0] credit_out;
  wire [7:0] ring_out;
  wire [15:0] scan_out;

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
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // edges counted from the one after each reset first acts
  int core_edges = 0;
  int ring_edges = 0;
  int core_low = 0;
  int ring_low = 0;
  bit core_reset_acted = 0;
  bit ring_reset_acted = 0;
  int unknown [string];
  int first_unknown [string];
  int ready_edge = -1;

  function automatic void judge(string name, logic value, int edge_number);
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first_unknown[name] = edge_number;
      unknown[name]++;
    end
  endfunction

  always @(posedge clk) begin
    core_low = rst_n ? 0 : core_low + 1;
    if (core_reset_acted) begin
      core_edges++;
      judge("issue_ready", issue_ready, core_edges);
      judge("ack_ready", ack_ready, core_edges);
      judge("desc_valid", desc_valid, core_edges);
      judge("cpl_valid", cpl_valid, core_edges);
      if (ready_edge < 0 && issue_ready === 1'b1)
        ready_edge = core_edges;
    end
    if (core_low == 3)
      core_reset_acted = 1;
  end

  always @(posedge ring_clk) begin
    ring_low = ring_rst_n ? 0 : ring_low + 1;
    if (ring_reset_acted) begin
      ring_edges++;
      judge("ring_out", ^ring_out, ring_edges);
    end
    if (ring_low == 3)
      ring_reset_acted = 1;
  end

  task automatic ring_send(logic [7:0] value);
    @(negedge ring_clk);
    ring_in = value;
  endtask

  initial begin
    string names [5];
    int failed;
    int edges;
    string run_name;

    names = '{"issue_ready", "ack_ready", "desc_valid", "cpl_valid", "ring_out"};
    failed = 0;
    if (!$value$plusargs("run=%s", run_name))
      run_name = "rtl";

    foreach (names[i]) begin
      unknown[names[i]] = 0;
      first_unknown[names[i]] = 0;
    end

    // both resets from the start, the ring released first
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge ring_clk);

    // CTRL.RESUME written through the ring to node 0
    ring_send(8'hC0);
    ring_send(8'h04);
    ring_send(8'h00);
    ring_send(8'h00);
    ring_send(8'h00);
    ring_send(8'h01);
    ring_send(8'h00);
    repeat (40) @(negedge ring_clk);

    foreach (names[i]) begin
      edges = names[i] == "ring_out" ? ring_edges : core_edges;
      if (unknown[names[i]] == 0) begin
        $display("PASS %s %s known at all %0d edges after its reset acted", run_name, names[i], edges);
      end else begin
        $display("FAIL %s %s unknown at %0d of %0d edges after its reset acted, first at edge %0d", run_name, names[i],
                 unknown[names[i]], edges, first_unknown[names[i]]);
        failed++;
      end
    end
    if (ready_edge > 0) begin
      $display("PASS %s resume issue_ready high at edge %0d, after the write of CTRL.RESUME", run_name, ready_edge);
    end else begin
      $display("FAIL %s resume issue_ready still low 40 ring_clk cycles after the write of CTRL.RESUME", run_name);
      failed++;
    end
    if (failed > 0)
      $error("%0d of the control outputs failed", failed);
    $finish;
  end
endmodule
