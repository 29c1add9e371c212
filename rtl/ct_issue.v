module ct_issue #(
  parameter BANKS = 8
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input                  issue_valid,
  input  [71:0]          issue_data,
  output                 issue_ready,

  output reg             desc_valid,
  output reg [83:0]      desc_data,
  input                  desc_credit,

  output                 alloc_valid,
  output [11:0]          alloc_tag,
  output [63:0]          alloc_record,
  output reg             unhold_valid,
  output reg [11:0]      unhold_tag,

  output                 append_valid,
  output [8:0]           append_queue,
  output [11:0]          append_tag,
  output                 append_fence,
  output                 append_strict,
  input                  append_credit,

  input                  release_valid,
  input  [11:0]          release_tag,

  input  [BANKS-1:0]     reserve_valid,
  input  [BANKS*8-1:0]   reserve_slot,

  input  [3:0]           class_strict,
  input                  resume,
  output reg             hold,
  output reg             issue_pulse
);

  integer index;

  // issue hold
  always @(posedge clk) begin
    if (reset)
      hold <= 1'b1;
    else if (resume)
      hold <= 1'b0;
  end

  // input register and skid
  // The class mode is sampled as the word is taken at the port and travels
  // with it, because a later CLASS_MODE write must not reach a waiting word.
  wire        head_valid;
  wire [71:0] head_word;
  wire        head_strict;
  wire        head_take;

  ct_input_skid #(
    .WIDTH (73)
  ) u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow      (~hold | resume),
    .in_valid   (issue_valid),
    .in_data    ({class_strict[issue_data[10:9]], issue_data}),
    .in_ready   (issue_ready),
    .head_valid (head_valid),
    .head_data  ({head_strict, head_word}),
    .head_take  (head_take)
  );

  // operations taken at the port
  always @(posedge clk) begin
    if (reset)
      issue_pulse <= 1'b0;
    else
      issue_pulse <= issue_valid & issue_ready;
  end

  wire [8:0] head_queue = {head_word[8:2], head_word[10:9]};
  wire       head_fence = head_word[11];

  // reserved tags, two a bank, used in order
  reg  [BANKS-1:0]   bank_choice;
  wire [BANKS-1:0]   tag_available;
  wire [BANKS*8-1:0] front_slots;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_reserve
      reg  [1:0] count;
      reg  [7:0] front;
      reg  [7:0] back;
      wire       push = reserve_valid[bank];
      wire       pop = head_take & bank_choice[bank];
      wire [7:0] slot = reserve_slot[bank*8 +: 8];

      always @(posedge clk) begin
        if (reset)
          count <= 2'd0;
        else
          count <= count + {1'b0, push} - {1'b0, pop};
      end

      always @(posedge clk) begin
        if (pop) begin
          if (count == 2'd2)
            front <= back;
          else
            front <= slot;
        end else if (push & (count == 2'd0)) begin
          front <= slot;
        end
        if (push & (count == (pop ? 2'd2 : 2'd1)))
          back <= slot;
      end

      assign tag_available[bank] = count != 2'd0;
      assign front_slots[bank*8 +: 8] = front;
    end
  endgenerate

  // round robin from the bank after the last one chosen
  reg [3:0] last_bank;
  reg [3:0] chosen_bank;
  reg [7:0] chosen_slot;
  reg       found;

  always @(*) begin
    bank_choice = {BANKS{1'b0}};
    found = 1'b0;
    for (index = 0; index < BANKS; index = index + 1) begin
      if (tag_available[index] & ({28'd0, last_bank} < index) & ~found) begin
        bank_choice[index] = 1'b1;
        found = 1'b1;
      end
    end
    for (index = 0; index < BANKS; index = index + 1) begin
      if (tag_available[index] & ~found) begin
        bank_choice[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always @(*) begin
    chosen_bank = 4'd0;
    chosen_slot = 8'd0;
    for (index = 0; index < BANKS; index = index + 1) begin
      if (bank_choice[index]) begin
        chosen_bank = index[3:0];
        chosen_slot = front_slots[index*8 +: 8];
      end
    end
  end

  wire [11:0] new_tag = {chosen_bank, chosen_slot};

  // reset to 15 so that bank 0 is chosen first
  always @(posedge clk) begin
    if (reset)
      last_bank <= 4'd15;
    else if (head_take)
      last_bank <= chosen_bank;
  end

  // fence slots
  reg  [3:0]  slot_valid;
  reg  [3:0]  slot_released;
  reg         release_pending;
  reg  [11:0] release_pending_tag;
  wire [3:0]  slot_queue_match;
  wire [3:0]  slot_release_match;
  wire [47:0] slot_tags;
  wire [287:0] slot_words;

  always @(posedge clk) begin
    if (reset)
      release_pending <= 1'b0;
    else
      release_pending <= release_valid;
  end

  always @(posedge clk) begin
    if (release_valid)
      release_pending_tag <= release_tag;
  end

  wire [3:0] release_now = slot_valid & (slot_released | ({4{release_pending}} & slot_release_match));
  wire [3:0] release_pick = release_now & ~(release_now - 4'd1);
  wire [3:0] free_pick = ~slot_valid & (slot_valid + 4'd1);
  wire       release_waiting = |release_now;
  wire       slot_free = ~&slot_valid;
  wire       queue_held = |slot_queue_match;

  reg [11:0] release_slot_tag;
  reg [71:0] release_slot_word;

  always @(*) begin
    release_slot_tag = 12'd0;
    release_slot_word = 72'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (release_pick[index]) begin
        release_slot_tag = slot_tags[index*12 +: 12];
        release_slot_word = slot_words[index*72 +: 72];
      end
    end
  end

  // credits
  reg [3:0] append_credits;
  reg [3:0] desc_credits;

  wire append_credit_held = append_credits != 4'd0;
  wire desc_credit_held = desc_credits != 4'd0;

  // bank choice
  assign head_take = head_valid & ~hold & ~queue_held & (~head_fence | slot_free) & (|tag_available) & append_credit_held & desc_credit_held & ~release_waiting;

  wire launch_release = release_waiting & desc_credit_held;
  wire launch_new = head_take & ~head_fence;
  wire launch_desc = launch_new | launch_release;
  wire fill_slot = head_take & head_fence;

  always @(posedge clk) begin
    if (reset) begin
      append_credits <= 4'd8;
      desc_credits <= 4'd8;
    end else begin
      append_credits <= append_credits + {3'd0, append_credit} - {3'd0, head_take};
      desc_credits <= desc_credits + {3'd0, desc_credit} - {3'd0, launch_desc};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_fence
      wire        slot_clk;
      reg  [11:0] tag;
      reg  [71:0] word;

      always @(posedge clk) begin
        if (reset) begin
          slot_valid[slot] <= 1'b0;
          slot_released[slot] <= 1'b0;
        end else if (fill_slot & free_pick[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_released[slot] <= 1'b0;
        end else if (launch_release & release_pick[slot]) begin
          slot_valid[slot] <= 1'b0;
          slot_released[slot] <= 1'b0;
        end else if (release_now[slot]) begin
          slot_released[slot] <= 1'b1;
        end
      end

      ct_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_slot & free_pick[slot]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        tag <= new_tag;
        word <= head_word;
      end

      assign slot_queue_match[slot] = slot_valid[slot] & ({word[8:2], word[10:9]} == head_queue);
      assign slot_release_match[slot] = tag == release_pending_tag;
      assign slot_tags[slot*12 +: 12] = tag;
      assign slot_words[slot*72 +: 72] = word;
    end
  endgenerate

  // launch registers
  reg         launch_valid;
  reg  [11:0] launch_tag;
  reg  [31:0] launch_cookie;
  reg  [1:0]  launch_operation;
  reg  [8:0]  launch_queue;
  reg         launch_fence;
  reg         launch_strict;

  always @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      desc_valid <= 1'b0;
      unhold_valid <= 1'b0;
    end else begin
      launch_valid <= head_take;
      desc_valid <= launch_desc;
      unhold_valid <= launch_release;
    end
  end

  wire launch_clk;
  wire desc_clk;

  ct_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (launch_clk)
  );

  ct_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (launch_desc),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (desc_clk)
  );

  always @(posedge launch_clk) begin
    launch_tag <= new_tag;
    launch_cookie <= head_word[43:12];
    launch_operation <= head_word[1:0];
    launch_queue <= head_queue;
    launch_fence <= head_fence;
    launch_strict <= head_strict;
  end

  // a waiting fence release always goes ahead of a new word
  always @(posedge desc_clk) begin
    if (launch_release)
      desc_data <= {release_slot_tag, release_slot_word};
    else
      desc_data <= {new_tag, head_word};
  end

  always @(posedge clk) begin
    if (launch_release)
      unhold_tag <= release_slot_tag;
  end

  assign alloc_valid = launch_valid;
  assign append_valid = launch_valid;
  assign alloc_tag = launch_tag;
  assign append_tag = launch_tag;
  assign alloc_record = {15'd0, 4'd0, launch_strict, launch_fence, launch_queue[1:0], launch_queue[8:2], launch_operation, launch_cookie};
  assign append_queue = launch_queue;
  assign append_fence = launch_fence;
  assign append_strict = launch_strict;

endmodule
