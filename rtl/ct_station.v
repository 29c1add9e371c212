module ct_station #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  in_valid,
  input      [WIDTH-1:0] in_data,
  output reg             out_valid,
  output reg [WIDTH-1:0] out_data
);

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  generate
    if (WIDTH >= 16) begin : g_gated
      wire data_clk;

      ct_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk)
        out_data <= in_data;
    end else begin : g_plain
      wire unused_scan_en = scan_en;

      always @(posedge clk) begin
        if (in_valid)
          out_data <= in_data;
      end
    end
  endgenerate

endmodule
