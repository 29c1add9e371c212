module ct_bank_record_port (
  input         clk,
  input         reset,
  input         scan_en,

  input         alloc_valid,
  input  [7:0]  alloc_slot,
  input  [48:0] alloc_word,

  input         writeback_valid,
  input  [7:0]  writeback_slot,
  input  [48:0] writeback_word,

  input         ack_request,
  input  [7:0]  ack_slot,
  output        ack_grant,

  input         retire_request,
  input  [7:0]  retire_slot,
  output        retire_grant,

  output [48:0] record_word
);

  integer index;

  // write buffer, entry 0 oldest
  reg  [1:0]   buffer_fill;
  reg  [23:0]  buffer_slots;
  reg  [146:0] buffer_words;

  // Writes go first, so the buffer is empty at every read. Reads still get
  // the port, because a bank holds at most two reserved slots and every
  // write-back needs a read. After a read at most two allocations and two
  // write-backs enter while a word leaves at each later edge, hence three
  // entries.
  wire write_now = (buffer_fill != 2'd0);
  reg  last_retire;

  assign ack_grant = ~write_now & ack_request & (~retire_request | last_retire);
  assign retire_grant = ~write_now & retire_request & (~ack_request | ~last_retire);

  wire read_now = ack_grant | retire_grant;
  wire [7:0] read_slot = ack_grant ? ack_slot : retire_slot;

  always @(posedge clk)
    if (reset)
      last_retire <= 1'b0;
    else if (read_now)
      last_retire <= retire_grant;

  // buffer update
  wire [1:0] kept = buffer_fill - {1'b0, write_now};
  wire [1:0] second = kept + {1'b0, alloc_valid};
  wire [2:0] alloc_place = alloc_valid ? (3'd1 << kept) : 3'd0;
  wire [2:0] writeback_place = writeback_valid ? (3'd1 << second) : 3'd0;

  reg [23:0]  next_slots;
  reg [146:0] next_words;

  always @* begin
    next_slots = write_now ? {8'd0, buffer_slots[23:8]} : buffer_slots;
    next_words = write_now ? {49'd0, buffer_words[146:49]} : buffer_words;
    for (index = 0; index < 3; index = index + 1) begin
      if (alloc_place[index]) begin
        next_slots[index*8 +: 8] = alloc_slot;
        next_words[index*49 +: 49] = alloc_word;
      end
      if (writeback_place[index]) begin
        next_slots[index*8 +: 8] = writeback_slot;
        next_words[index*49 +: 49] = writeback_word;
      end
    end
  end

  always @(posedge clk)
    if (reset)
      buffer_fill <= 2'd0;
    else
      buffer_fill <= kept + {1'b0, alloc_valid} + {1'b0, writeback_valid};

  // buffer bound
  always @(posedge clk)
    if (!reset)
      assert ({1'b0, kept} + {2'd0, alloc_valid} + {2'd0, writeback_valid} <= 3'd3);

  wire buffer_clk;

  ct_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (write_now | alloc_valid | writeback_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_slots <= next_slots;
    buffer_words <= next_words;
  end

  // record SRAM
  // A read needs no forwarding of an allocation entering at its edge,
  // because that slot is still offered in the read's cycle. The ack that
  // made the read is then dropped, and a retirement never names a reserved
  // slot.
  wire [63:0] read_data;

  ct_sram_256x64 u_record_sram (
    .clk        (clk),
    .enable     (write_now | read_now),
    .write      (write_now),
    .addr       (write_now ? buffer_slots[7:0] : read_slot),
    .write_data ({15'd0, buffer_words[48:0]}),
    .read_data  (read_data)
  );

  assign record_word = read_data[48:0];

endmodule
