module ct_ring_registers (
  input             ring_clk,
  input             ring_reset,
  input             scan_en,

  input      [7:0]  address,
  input             write_valid,
  input      [31:0] write_data,
  output reg [31:0] read_data,

  output reg        config_req,
  output reg [4:0]  config_word,
  input             config_ack,

  output reg        status_req,
  input      [96:0] status_word,
  input             status_ack
);

  localparam [31:0] BLOCK_ID = 32'h4354_0001;

  reg  [3:0]  class_mode;
  reg         resume_request;
  reg  [31:0] scratch;
  reg         config_pending;
  reg         config_load;
  reg  [96:0] status_copy;
  wire        scratch_clk;
  wire        copy_clk;

  // acknowledges from the core
  wire [1:0] ack_sync;

  ct_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   ({status_ack, config_ack}),
    .q   (ack_sync)
  );

  wire config_ack_sync = ack_sync[0];
  wire status_ack_sync = ack_sync[1];

  // address decode
  wire       register_hit   = (address[7:5] == 3'd0) && (address[1:0] == 2'd0);
  wire [2:0] register_index = address[4:2];
  wire       write_hit      = write_valid && register_hit;
  wire       write_ctrl     = write_hit && (register_index == 3'd1);
  wire       write_class    = write_hit && (register_index == 3'd2);
  wire       write_scratch  = write_hit && (register_index == 3'd7);

  // writable registers
  always @(posedge ring_clk) begin
    if (ring_reset)
      class_mode <= 4'hF;
    else if (write_class)
      class_mode <= write_data[3:0];
  end

  ct_clock_gate u_scratch_gate (
    .clk         (ring_clk),
    .enable      (write_scratch),
    .test_enable (scan_en),
    .reset       (ring_reset),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (ring_reset)
      scratch <= 32'd0;
    else
      scratch <= write_data;
  end

  // configuration to the core
  // the resume request moves into the held word when a transfer starts, so a
  // second RESUME written while the first is in flight gets its own transfer.
  // the held word is loaded a cycle before the request rises, which gives it a
  // whole ring_clk period to settle at the core. it must not load in a ring
  // reset, because the core can still see the dropped request as high.
  wire config_start = config_pending && !config_load && !config_req && !config_ack_sync && !ring_reset;

  always @(posedge ring_clk) begin
    if (ring_reset)
      config_pending <= 1'b1;
    else if (write_ctrl || write_class)
      config_pending <= 1'b1;
    else if (config_start)
      config_pending <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_reset)
      resume_request <= 1'b0;
    else if (write_ctrl && write_data[0])
      resume_request <= 1'b1;
    else if (config_start)
      resume_request <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (config_start)
      config_word <= {class_mode, resume_request};
  end

  always @(posedge ring_clk) begin
    if (ring_reset)
      config_load <= 1'b0;
    else
      config_load <= config_start;
  end

  always @(posedge ring_clk) begin
    if (ring_reset)
      config_req <= 1'b0;
    else if (config_load)
      config_req <= 1'b1;
    else if (config_ack_sync)
      config_req <= 1'b0;
  end

  // status from the core
  wire status_load = status_req && status_ack_sync;

  always @(posedge ring_clk) begin
    if (ring_reset)
      status_req <= 1'b0;
    else
      status_req <= !status_ack_sync;
  end

  ct_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .reset       (ring_reset),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (ring_reset)
      status_copy <= 97'd0;
    else
      status_copy <= status_word;
  end

  // register read
  always @(*) begin
    read_data = 32'd0;
    if (register_hit) begin
      case (register_index)
        3'd0:    read_data = BLOCK_ID;
        3'd2:    read_data = {28'd0, class_mode};
        3'd3:    read_data = {31'd0, status_copy[96]};
        3'd4:    read_data = status_copy[95:64];
        3'd5:    read_data = status_copy[63:32];
        3'd6:    read_data = status_copy[31:0];
        3'd7:    read_data = scratch;
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
