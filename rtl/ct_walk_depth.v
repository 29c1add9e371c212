module ct_walk_depth (
  input              clk,
  input              reset,
  input              scan_en,

  input              depth_request,
  input      [8:0]   depth_queue,
  output reg         depth_valid,
  output reg [20:0]  depth_sample,

  input      [1:0]   table_busy,
  output     [1:0]   sample_read,
  output     [6:0]   sample_address,
  input      [511:0] pending,
  input      [127:0] tail_data,
  input      [127:0] head_data
);

  // waiting request, a newer one replaces it
  reg       waiting;
  reg [8:0] waiting_queue;

  // read only where neither pipeline reads the tail macro or head table of
  // the queue's parity, because a pipeline uses the read data in the cycle
  // after its own read and a read of the sampler would change them.
  wire side = waiting_queue[2];
  wire go = waiting & !table_busy[side];

  always @(posedge clk) begin
    if (reset)
      waiting <= 1'b0;
    else if (depth_request)
      waiting <= 1'b1;
    else if (go)
      waiting <= 1'b0;
  end

  always @(posedge clk) begin
    if (depth_request)
      waiting_queue <= depth_queue;
  end

  assign sample_read = {go & side, go & !side};
  assign sample_address = {waiting_queue[8:3], waiting_queue[1]};

  // read stage
  reg       read_valid;
  reg [8:0] read_queue;
  reg       read_pending;

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= go;
  end

  always @(posedge clk) begin
    if (go) begin
      read_queue <= waiting_queue;
      read_pending <= pending[waiting_queue];
    end
  end

  // issue count less retire count
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] tail_word = read_queue[2] ? tail_data[127:64] : tail_data[63:0];
  wire [63:0] head_word = read_queue[2] ? head_data[127:64] : head_data[63:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0] issue_count = read_queue[0] ? tail_word[55:44] : tail_word[23:12];
  wire [11:0] retire_count = read_queue[0] ? head_word[55:44] : head_word[23:12];
  wire [11:0] depth = read_pending ? issue_count - retire_count : 12'd0;

  // result
  wire sample_clk;

  ct_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sample_clk)
  );

  always @(posedge clk) begin
    if (reset)
      depth_valid <= 1'b0;
    else
      depth_valid <= read_valid;
  end

  always @(posedge sample_clk) begin
    if (reset)
      depth_sample <= 21'd0;
    else
      depth_sample <= {read_queue, depth};
  end

endmodule
