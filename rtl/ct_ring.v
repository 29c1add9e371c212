module ct_ring #(
  parameter DROP_SOURCES = 9
) (
  input                     ring_clk,
  input                     ring_reset,
  input                     clk,
  input                     core_reset,
  input                     scan_en,

  input  [7:0]              ring_in,
  output [7:0]              ring_out,

  output [3:0]              class_strict,
  output                    resume,
  input                     hold,
  input  [DROP_SOURCES-1:0] drop_pulse,
  input                     issue_pulse,
  input                     cpl_pulse,

  output                    depth_request,
  output [8:0]              depth_queue,
  input                     depth_valid,
  input  [20:0]             depth_sample
);

  wire [7:0]  address;
  wire        write_valid;
  wire [31:0] write_data;
  wire [31:0] read_data;

  // config_word and status_word cross without synchronizers. each is held
  // still while its handshake is in flight and is loaded only on an enable
  // that comes from a synchronized request or acknowledge.
  wire         config_req;
  wire [15:0]  config_word;
  wire         config_ack;
  wire         status_req;
  wire [127:0] status_word;
  wire         status_ack;

  // ring domain
  ct_ring_node u_node (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .address     (address),
    .write_valid (write_valid),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  ct_ring_registers u_registers (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .scan_en     (scan_en),
    .address     (address),
    .write_valid (write_valid),
    .write_data  (write_data),
    .read_data   (read_data),
    .config_req  (config_req),
    .config_word (config_word),
    .config_ack  (config_ack),
    .status_req  (status_req),
    .status_word (status_word),
    .status_ack  (status_ack)
  );

  // core domain
  ct_ring_core #(
    .DROP_SOURCES (DROP_SOURCES)
  ) u_core (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .class_strict  (class_strict),
    .resume        (resume),
    .hold          (hold),
    .drop_pulse    (drop_pulse),
    .issue_pulse   (issue_pulse),
    .cpl_pulse     (cpl_pulse),
    .depth_request (depth_request),
    .depth_queue   (depth_queue),
    .depth_valid   (depth_valid),
    .depth_sample  (depth_sample),
    .config_req    (config_req),
    .config_word   (config_word),
    .config_ack    (config_ack),
    .status_req    (status_req),
    .status_word   (status_word),
    .status_ack    (status_ack)
  );

endmodule
