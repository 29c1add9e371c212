module ct_ring_node (
  input             ring_clk,
  input             ring_reset,
  input             scan_en,

  input      [7:0]  ring_in,
  output reg [7:0]  ring_out,

  output reg [7:0]  address,
  output            write_valid,
  output     [31:0] write_data,
  input      [31:0] read_data
);

  localparam [5:0] NODE = 6'd0;

  reg  [2:0]  byte_index;
  reg         frame_local;
  reg         frame_write;
  reg  [23:0] data_shift;
  wire        data_clk;

  wire header       = (byte_index == 3'd0) && ring_in[7];
  wire first_data   = (byte_index == 3'd2);
  wire later_data   = (byte_index >= 3'd3);
  wire local_read   = frame_local && !frame_write;
  wire shift_enable = frame_local && (byte_index >= 3'd2) && (byte_index <= 3'd4);

  // position in the frame
  always @(posedge ring_clk) begin
    if (ring_reset)
      byte_index <= 3'd0;
    else if (byte_index == 3'd0)
      byte_index <= {2'b00, ring_in[7]};
    else if (byte_index == 3'd5)
      byte_index <= 3'd0;
    else
      byte_index <= byte_index + 3'd1;
  end

  // header and address
  always @(posedge ring_clk) begin
    if (header) begin
      frame_local <= (ring_in[5:0] == NODE);
      frame_write <= ring_in[6];
    end
  end

  always @(posedge ring_clk) begin
    if (byte_index == 3'd1)
      address <= ring_in;
  end

  // data bytes
  // a read takes its register once, at the first data byte, so the four bytes
  // are one value even if a status copy lands during the frame. the shift
  // register has no reset, and its gate is not opened by one.
  ct_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (first_data && !frame_write)
      data_shift <= read_data[23:0];
    else
      data_shift <= {data_shift[15:0], ring_in};
  end

  assign write_valid = frame_local && frame_write && (byte_index == 3'd5);
  assign write_data  = {data_shift, ring_in};

  // outgoing byte
  always @(posedge ring_clk) begin
    if (ring_reset)
      ring_out <= 8'h00;
    else if (local_read && first_data)
      ring_out <= read_data[31:24];
    else if (local_read && later_data)
      ring_out <= data_shift[23:16];
    else
      ring_out <= ring_in;
  end

endmodule
