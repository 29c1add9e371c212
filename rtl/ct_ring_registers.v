module ct_ring_registers (
  input              ring_clk,
  input              ring_reset,
  input              scan_en,

  input      [7:0]   address,
  input              write_valid,
  input      [31:0]  write_data,
  output reg [31:0]  read_data,

  output reg         config_req,
  output reg [15:0]  config_word,
  input              config_ack,

  output reg         status_req,
  input      [127:0] status_word,
  input              status_ack
);

  localparam [23:0] BLOCK_ID = 24'h4354_00;
  localparam [7:0]  REVISION = 8'h14;

  reg  [3:0]   class_mode;
  reg          resume_request;
  reg          clear_request;
  reg  [31:0]  scratch;
  reg  [8:0]   select_queue;
  reg          select_enable;
  reg          config_pending;
  reg          config_load;
  reg  [127:0] status_copy;
  wire         scratch_clk;
  wire         copy_clk;
  wire [7:0]   revision;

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
  wire       register_hit   = (address[7:6] == 2'd0) && (address[1:0] == 2'd0);
  wire [3:0] register_index = address[5:2];
  wire       write_hit      = write_valid && register_hit;
  wire       write_ctrl     = write_hit && (register_index == 4'd1);
  wire       write_class    = write_hit && (register_index == 4'd2);
  wire       write_scratch  = write_hit && (register_index == 4'd7);
  wire       write_select   = write_hit && (register_index == 4'd8);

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

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      select_queue <= 9'd0;
      select_enable <= 1'b0;
    end else if (write_select) begin
      select_queue <= write_data[8:0];
      select_enable <= write_data[31];
    end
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
    else if (write_ctrl || write_class || write_select)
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
    if (ring_reset)
      clear_request <= 1'b0;
    else if (write_ctrl && write_data[1])
      clear_request <= 1'b1;
    else if (config_start)
      clear_request <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (config_start)
      config_word <= {clear_request, select_enable, select_queue, class_mode, resume_request};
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
      status_copy <= 128'd0;
    else
      status_copy <= status_word;
  end

  // revision
  // each bit comes from a tie cell of its own that synthesis keeps, so a
  // metal-only change can move a bit's read onto a spare tie of the other value.
  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_revision
      ct_revision_bit #(
        .VALUE (REVISION[position])
      ) u_revision (
        .value (revision[position])
      );
    end
  endgenerate

  // register read
  // QUEUE_DEPTH reads zero while ENABLE is clear, so a clear or a ring reset
  // shows at once and not only after the core has dropped its sample.
  wire [31:0] queue_depth = {status_copy[118], 6'd0, status_copy[117:109], 4'd0, status_copy[108:97]};

  always @(*) begin
    read_data = 32'd0;
    if (register_hit) begin
      case (register_index)
        4'd0:    read_data = {BLOCK_ID, revision};
        4'd2:    read_data = {28'd0, class_mode};
        4'd3:    read_data = {31'd0, status_copy[96]};
        4'd4:    read_data = status_copy[95:64];
        4'd5:    read_data = status_copy[63:32];
        4'd6:    read_data = status_copy[31:0];
        4'd7:    read_data = scratch;
        4'd8:    read_data = {select_enable, 22'd0, select_queue};
        4'd9:    read_data = select_enable ? queue_depth : 32'd0;
        4'd10:   read_data = {23'd0, status_copy[119], status_copy[127:120]};
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
