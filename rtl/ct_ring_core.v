module ct_ring_core #(
  parameter DROP_SOURCES = 9
) (
  input                     clk,
  input                     core_reset,
  input                     scan_en,

  output reg [3:0]          class_strict,
  output reg                resume,
  input                     hold,
  input  [DROP_SOURCES-1:0] drop_pulse,
  input                     issue_pulse,
  input                     cpl_pulse,

  output reg                depth_request,
  output reg [8:0]          depth_queue,
  input                     depth_valid,
  input      [20:0]         depth_sample,

  input                     config_req,
  input      [15:0]         config_word,
  output reg                config_ack,

  input                     status_req,
  output reg [127:0]        status_word,
  output reg                status_ack
);

  localparam COUNT_WIDTH = $clog2(DROP_SOURCES + 1);

  reg  [COUNT_WIDTH-1:0] drop_sum;
  reg  [COUNT_WIDTH-1:0] drop_count;
  reg                    issue_seen;
  reg                    cpl_seen;
  reg  [DROP_SOURCES-1:0] drop_seen;
  reg  [DROP_SOURCES-1:0] drop_sources;
  reg  [31:0]            drops;
  reg  [31:0]            issues;
  reg  [31:0]            completions;
  reg                    depth_enable;
  reg  [21:0]            depth_held;
  wire                   drop_clk;
  wire                   issue_clk;
  wire                   cpl_clk;
  wire                   status_clk;
  wire                   depth_clk;
  integer                source;

  // requests from the ring
  wire [1:0] req_sync;

  ct_sync #(
    .WIDTH (2)
  ) u_req_sync (
    .clk (clk),
    .d   ({status_req, config_req}),
    .q   (req_sync)
  );

  wire config_req_sync = req_sync[0];
  wire status_req_sync = req_sync[1];

  // event capture
  always @(*) begin
    drop_sum = {COUNT_WIDTH{1'b0}};
    for (source = 0; source < DROP_SOURCES; source = source + 1)
      drop_sum = drop_sum + {{(COUNT_WIDTH - 1){1'b0}}, drop_pulse[source]};
  end

  always @(posedge clk) begin
    if (core_reset) begin
      drop_count <= {COUNT_WIDTH{1'b0}};
      issue_seen <= 1'b0;
      cpl_seen <= 1'b0;
    end else begin
      drop_count <= drop_sum;
      issue_seen <= issue_pulse;
      cpl_seen <= cpl_pulse;
    end
  end

  // counters
  wire [32:0] drop_total = {1'b0, drops} + {{(33 - COUNT_WIDTH){1'b0}}, drop_count};

  ct_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_count != {COUNT_WIDTH{1'b0}}),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (drop_clk)
  );

  always @(posedge drop_clk) begin
    if (core_reset)
      drops <= 32'd0;
    else if (drop_total[32])
      drops <= 32'hFFFF_FFFF;
    else
      drops <= drop_total[31:0];
  end

  ct_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_seen),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (core_reset)
      issues <= 32'd0;
    else
      issues <= issues + 32'd1;
  end

  ct_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (cpl_seen),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (cpl_clk)
  );

  always @(posedge cpl_clk) begin
    if (core_reset)
      completions <= 32'd0;
    else
      completions <= completions + 32'd1;
  end

  // handshakes
  // the acknowledges have no reset and follow their requests through a core
  // reset too, so an acknowledge only rises with a take and nothing is taken
  // twice. a reset must not raise them on its own: the ring could then copy a
  // status word that a take right after the reset is changing. a configuration
  // taken during the reset is lost, and issue stays held until the next RESUME.
  wire config_take = config_req_sync && !config_ack;
  wire status_take = status_req_sync && !status_ack;

  always @(posedge clk) begin
    config_ack <= config_req_sync;
    status_ack <= status_req_sync;
  end

  // configuration
  always @(posedge clk) begin
    if (core_reset)
      class_strict <= 4'hF;
    else if (config_take)
      class_strict <= config_word[4:1];
  end

  always @(posedge clk) begin
    if (core_reset)
      resume <= 1'b0;
    else
      resume <= config_take && config_word[0];
  end

  // drop sources
  // drop_seen lines each source bit up with the edge on which drops counts
  // the same drop, so a copy never shows a bit without its count. a drop seen
  // in the cycle of a clear stays set.
  wire drop_clear = config_take && config_word[15];

  always @(posedge clk) begin
    if (core_reset)
      drop_seen <= {DROP_SOURCES{1'b0}};
    else
      drop_seen <= drop_pulse;
  end

  always @(posedge clk) begin
    if (core_reset)
      drop_sources <= {DROP_SOURCES{1'b0}};
    else
      drop_sources <= (drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources) | drop_seen;
  end

  // depth sampling
  // the held sample is dropped with ENABLE, and a sample that comes back
  // after that is not taken.
  always @(posedge clk) begin
    if (core_reset) begin
      depth_enable <= 1'b0;
      depth_queue <= 9'd0;
    end else if (config_take) begin
      depth_enable <= config_word[14];
      depth_queue <= config_word[13:5];
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      depth_request <= 1'b0;
    else
      depth_request <= status_take && depth_enable;
  end

  wire depth_drop = config_take && !config_word[14];
  wire depth_load = depth_valid && depth_enable;

  ct_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (depth_drop || depth_load),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (depth_clk)
  );

  always @(posedge depth_clk) begin
    if (core_reset || depth_drop)
      depth_held <= 22'd0;
    else
      depth_held <= {1'b1, depth_sample};
  end

  // held status word
  // no reset opens this gate, so the word only moves at a take.
  ct_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_take),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    status_word <= {drop_sources, depth_held, hold, drops, issues, completions};
  end

endmodule
