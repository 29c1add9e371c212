module ct_bank_link_port #(
  parameter BANK_ID = 0
) (
  input             clk,
  input             reset,
  input             scan_en,

  input      [1:0]  step_valid,
  input      [23:0] step_tag,
  output reg [1:0]  step_grant,
  output reg [7:0]  step_slot,
  output     [14:0] link_data,

  input      [1:0]  link_write_valid,
  input      [23:0] link_write_tag,
  input      [29:0] link_write_data,
  output reg        link_credit,

  input             ack_request,
  input      [7:0]  ack_slot,
  output            ack_grant
);

  localparam [3:0] BANK = BANK_ID;

  integer index;

  // requests for this bank
  wire [1:0] step_hit;
  wire [1:0] write_hit;

  assign step_hit[0] = step_valid[0] & (step_tag[11:8] == BANK);
  assign step_hit[1] = step_valid[1] & (step_tag[23:20] == BANK);
  assign write_hit[0] = link_write_valid[0] & (link_write_tag[11:8] == BANK);
  assign write_hit[1] = link_write_valid[1] & (link_write_tag[23:20] == BANK);

  // write buffer, entry 0 oldest
  // Loop: walk register, buffer entry, write, credit flop, counter is four cycles at an idle port, and two more
  // entries cover the cycles in which steps and ack reads hold the port.
  localparam DEPTH = 6;

  reg  [2:0]         buffer_fill;
  reg  [DEPTH*8-1:0]  buffer_slots;
  reg  [DEPTH*15-1:0] buffer_words;
  wire [DEPTH-1:0]   buffer_valid = ~({DEPTH{1'b1}} << buffer_fill);
  wire               buffer_full = buffer_fill == DEPTH;
  wire        buffer_empty = (buffer_fill == 3'd0);

  // port priority
  wire any_step = step_hit[0] | step_hit[1];
  wire write_now = buffer_full | (~any_step & ~ack_request & ~buffer_empty);
  wire read_now = ~buffer_full & (any_step | ack_request);
  wire [1:0] grant;

  assign grant[0] = ~buffer_full & step_hit[0];
  assign grant[1] = ~buffer_full & ~step_hit[0] & step_hit[1];
  assign ack_grant = ~buffer_full & ~any_step & ack_request;


  // buffer update
  wire [2:0] kept = buffer_fill - {2'd0, write_now};
  wire [2:0] second = kept + {2'd0, write_hit[0]};
  wire [DEPTH-1:0] first_place = write_hit[0] ? ({{(DEPTH-1){1'b0}}, 1'b1} << kept) : {DEPTH{1'b0}};
  wire [DEPTH-1:0] second_place = write_hit[1] ? ({{(DEPTH-1){1'b0}}, 1'b1} << second) : {DEPTH{1'b0}};

  reg [DEPTH*8-1:0]  next_slots;
  reg [DEPTH*15-1:0] next_words;

  always @* begin
    next_slots = write_now ? {8'd0, buffer_slots[DEPTH*8-1:8]} : buffer_slots;
    next_words = write_now ? {15'd0, buffer_words[DEPTH*15-1:15]} : buffer_words;
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (first_place[index]) begin
        next_slots[index*8 +: 8] = link_write_tag[7:0];
        next_words[index*15 +: 15] = link_write_data[14:0];
      end
      if (second_place[index]) begin
        next_slots[index*8 +: 8] = link_write_tag[19:12];
        next_words[index*15 +: 15] = link_write_data[29:15];
      end
    end
  end

  always @(posedge clk)
    if (reset)
      buffer_fill <= 3'd0;
    else
      buffer_fill <= kept + {2'd0, write_hit[0]} + {2'd0, write_hit[1]};

  // The gate stays open while the buffer holds a word, because the write
  // decision waits for the walkers' steps, which arrive late in the cycle.
  wire buffer_clk;

  ct_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (~buffer_empty | write_hit[0] | write_hit[1]),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_slots <= next_slots;
    buffer_words <= next_words;
  end

  // newest buffered or incoming word, {match, word}
  function [15:0] newest_word;
    input [7:0]  slot;
    input [DEPTH-1:0]    valid;
    input [DEPTH*8-1:0]  slots;
    input [DEPTH*15-1:0] words;
    input [1:0]  incoming;
    input [15:0] incoming_slots;
    input [29:0] incoming_words;
    integer entry;
    begin
      newest_word = {1'b0, words[14:0]};
      for (entry = 0; entry < DEPTH; entry = entry + 1)
        if (valid[entry] && slots[entry*8 +: 8] == slot)
          newest_word = {1'b1, words[entry*15 +: 15]};
      if (incoming[0] && incoming_slots[7:0] == slot)
        newest_word = {1'b1, incoming_words[14:0]};
      if (incoming[1] && incoming_slots[15:8] == slot)
        newest_word = {1'b1, incoming_words[29:15]};
    end
  endfunction

  wire [15:0] write_slots = {link_write_tag[19:12], link_write_tag[7:0]};

  // Each candidate address is compared on its own, and the late steps only
  // select a result.
  wire [15:0] step0_forward = newest_word(step_tag[7:0], buffer_valid, buffer_slots, buffer_words,
                                          write_hit, write_slots, link_write_data);
  wire [15:0] step1_forward = newest_word(step_tag[19:12], buffer_valid, buffer_slots, buffer_words,
                                          write_hit, write_slots, link_write_data);
  wire [15:0] ack_forward = newest_word(ack_slot, buffer_valid, buffer_slots, buffer_words,
                                        write_hit, write_slots, link_write_data);
  wire [15:0] forward_next = step_hit[0] ? step0_forward : step_hit[1] ? step1_forward : ack_forward;

  reg        forward_hit;
  reg [14:0] forward_word;

  always @(posedge clk)
    if (reset) begin
      step_grant <= 2'd0;
      link_credit <= 1'b0;
      forward_hit <= 1'b0;
    end else begin
      step_grant <= grant;
      link_credit <= write_now;
      forward_hit <= forward_next[15];
    end

  always @(posedge clk) begin
    forward_word <= forward_next[14:0];
    step_slot <= step_hit[0] ? step_tag[7:0] : step_tag[19:12];
  end

  // link SRAM, the step selects last
  wire [7:0]  idle_slot = ack_request ? ack_slot : buffer_slots[7:0];
  wire [7:0]  port_slot = buffer_full ? buffer_slots[7:0] : step_hit[0] ? step_tag[7:0] :
                          step_hit[1] ? step_tag[19:12] : idle_slot;
  wire [31:0] read_data;

  ct_sram_256x32 u_link_sram (
    .clk        (clk),
    .enable     (read_now | write_now),
    .write      (write_now),
    .addr       (port_slot),
    .write_data ({17'd0, buffer_words[14:0]}),
    .read_data  (read_data)
  );

  assign link_data = forward_hit ? forward_word : read_data[14:0];

endmodule
