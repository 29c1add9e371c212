module ct_cpl (
  input              clk,
  input              reset,
  input              scan_en,
  input      [1:0]   in_valid,
  input      [117:0] in_data,
  output reg [1:0]   cpl_credit,
  output reg         cpl_valid,
  output     [63:0]  cpl_data,
  input              cpl_ready,
  output reg         cpl_pulse
);

  // Every row of the macro is used. The credit loop is five cycles, and the rest holds the backlog of one walker
  // while the other has the output register.
  localparam DEPTH = 32;

  wire         output_load = ~cpl_valid | cpl_ready;
  wire [1:0]   offer;
  wire [11:0]  backlog;
  wire [117:0] offer_words;
  reg          priority_walker;
  reg          output_walker;
  reg  [58:0]  output_word;

  wire [1:0] grant;
  assign grant[0] = output_load & offer[0] & (~offer[1] | ~priority_walker);
  assign grant[1] = output_load & offer[1] & (~offer[0] | priority_walker);

  // one queue a walker, so that both streams can be written in the same cycle
  genvar walker;
  generate
    for (walker = 0; walker < 2; walker = walker + 1) begin : g_queue
      wire [58:0] arriving = in_data[walker*59 +: 59];
      wire [45:0] head_lower;
      reg  [12:0] head_upper;
      reg  [45:0] direct_lower;
      reg         head_direct;
      reg         head_valid;
      reg  [4:0]  head_row;
      reg  [4:0]  write_pointer;
      reg  [4:0]  read_pointer;
      reg  [5:0]  count;
      reg  [12:0] upper [0:DEPTH-1];

      wire stored = head_valid | (count != 6'd0);
      wire bypass = grant[walker] & ~head_valid;
      wire head_leaves = grant[walker] & head_valid;
      wire head_free = ~head_valid | head_leaves;
      wire fetch = (count != 6'd0) & head_free;

      // a word that finds the queue empty goes straight into the head, to avoid a bubble for the regfile read
      wire load_direct = in_valid[walker] & ~bypass & (count == 6'd0) & head_free;
      wire push = in_valid[walker] & ~bypass & ~load_direct;
      wire hold_read = head_valid & ~head_leaves & ~head_direct;

      wire [4:0] write_pointer_next = write_pointer + 5'd1;
      wire [4:0] read_pointer_next = read_pointer + 5'd1;

      assign offer[walker] = head_valid | (~stored & in_valid[walker]);
      assign backlog[walker*6 +: 6] = count;
      wire [45:0] head_word_lower = head_direct ? direct_lower : head_lower;

      assign offer_words[walker*59 +: 59] = head_valid ? {head_upper, head_word_lower} : arriving;

      always @(posedge clk) begin
        if (reset) begin
          head_valid <= 1'b0;
          write_pointer <= 5'd0;
          read_pointer <= 5'd0;
          count <= 6'd0;
        end else begin
          head_valid <= fetch | load_direct | (head_valid & ~head_leaves);
          if (push)
            write_pointer <= write_pointer_next;
          if (fetch)
            read_pointer <= read_pointer_next;
          count <= count + {5'd0, push} - {5'd0, fetch};
        end
      end

      wire head_clk;

      ct_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (fetch | load_direct),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (head_clk)
      );

      always @(posedge head_clk) begin
        if (reset)
          head_direct <= 1'b0;
        else
          head_direct <= load_direct;
        head_row <= read_pointer;
        head_upper <= load_direct ? arriving[58:46] : upper[read_pointer];
        direct_lower <= arriving[45:0];
      end

      // the free row is written on every arrival, and kept only when pushed
      integer row;
      always @(posedge clk) begin
        for (row = 0; row < DEPTH; row = row + 1) begin
          if (in_valid[walker] & (write_pointer == row[4:0]))
            upper[row] <= arriving[58:46];
        end
      end

      // the head row is read again while it waits, as the kit's view drops read data without a read
      ct_regfile_32x46 u_fifo (
        .clk          (clk),
        .read_enable  (fetch | hold_read),
        .read_addr    (fetch ? read_pointer : head_row),
        .read_data    (head_lower),
        .write_enable (in_valid[walker]),
        .write_addr   (write_pointer),
        .write_data   (arriving[45:0]),
        .write_mask   ({46{1'b1}})
      );
    end
  endgenerate

  // output register
  wire output_clk;

  ct_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & (|offer)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    output_word <= grant[1] ? offer_words[117:59] : offer_words[58:0];
    output_walker <= grant[1];
  end

  always @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      priority_walker <= 1'b0;
      cpl_credit <= 2'b00;
      cpl_pulse <= 1'b0;
    end else begin
      if (output_load)
        cpl_valid <= |offer;
      // serve the longer queue first to keep credits on both walkers, because a walker
      // without credits holds back the other one's reports in the banks' report buffers
      if (backlog[11:6] != backlog[5:0])
        priority_walker <= backlog[11:6] > backlog[5:0];
      else if (|grant)
        priority_walker <= grant[0];
      cpl_credit[0] <= cpl_valid & cpl_ready & ~output_walker;
      cpl_credit[1] <= cpl_valid & cpl_ready & output_walker;
      cpl_pulse <= cpl_valid & cpl_ready;
    end
  end

  assign cpl_data = {5'd0, output_word};

endmodule
