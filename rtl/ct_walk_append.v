module ct_walk_append #(
  parameter BANKS = 8
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input                  append_valid,
  input      [8:0]       append_queue,
  input      [11:0]      append_tag,
  input                  append_fence,
  input                  append_strict,
  output reg             append_credit,

  output reg [1:0]       link_write_valid,
  output reg [23:0]      link_write_tag,
  output reg [29:0]      link_write_data,
  input      [BANKS-1:0] link_credit,

  output     [511:0]     pending,
  input      [1:0]       clear_valid,
  input      [17:0]      clear_queue,

  output                 head_valid,
  output     [8:0]       head_queue,
  output     [11:0]      head_tag,
  output                 head_fence,
  input      [1:0]       head_ready,

  output                 stage_valid,
  output     [8:0]       stage_queue,
  output reg             last_link_valid,
  output reg [11:0]      last_link_tag,

  output     [1:0]       tail_busy,
  output     [127:0]     tail_data,
  input      [1:0]       sample_read,
  input      [6:0]       sample_address
);

  genvar slot;
  genvar bank;
  genvar group;

  // append queue
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [3:0]   count;
  wire [183:0] entries;
  wire         a0_advance;

  for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
    localparam [2:0] INDEX = slot;
    wire       load = append_valid & (write_pointer == INDEX);
    wire       entry_clk;
    reg [22:0] entry;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk)
      entry <= {append_strict, append_fence, append_tag, append_queue};

    assign entries[slot*23 +: 23] = entry;
  end

  always @(posedge clk)
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, append_valid};
      read_pointer <= read_pointer + {2'd0, a0_advance};
      count <= count + {3'd0, append_valid} - {3'd0, a0_advance};
    end

  always @(posedge clk)
    if (reset)
      append_credit <= 1'b0;
    else
      append_credit <= a0_advance;

  // a0 reads the tail half and the pending bit
  wire        a0_valid = count != 4'd0;
  wire [22:0] a0_entry = entries[read_pointer*23 +: 23];
  wire [8:0]  a0_queue = a0_entry[8:0];
  wire [8:0]  a0_clear_queue = a0_queue[2] ? clear_queue[17:9] : clear_queue[8:0];
  wire        a0_cleared = clear_valid[a0_queue[2]] & (a0_clear_queue == a0_queue);
  wire        a0_pending = pending[a0_queue] & !a0_cleared;

  // a1 decides and writes
  reg         a1_valid;
  reg  [8:0]  a1_queue;
  reg  [11:0] a1_tag;
  reg         a1_fence;
  reg         a1_strict;
  reg         a1_pending;
  reg         a1_from_table;
  reg  [25:0] a1_held_half;
  wire [63:0] tail_read_0;
  wire [63:0] tail_read_1;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] a1_word = a1_queue[2] ? tail_read_1 : tail_read_0;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [25:0] a1_read_half = a1_queue[0] ? a1_word[57:32] : a1_word[25:0];
  wire [25:0] a1_half = a1_from_table ? a1_read_half : a1_held_half;
  wire [11:0] old_tail = a1_half[11:0];
  wire [11:0] old_count = a1_half[23:12];
  wire        old_fence = a1_half[24];
  wire        old_strict = a1_half[25];
  wire [11:0] new_count = a1_pending ? old_count + 12'd1 : 12'd1;
  wire [25:0] new_half = {a1_strict, a1_fence, new_count, a1_tag};

  // link credits, six a bank to match the bank's link write buffer
  wire [BANKS-1:0] credit_ok;
  wire             a1_go;

  for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
    localparam [3:0] ID = bank;
    wire       first = a1_tag[11:8] == ID;
    wire       second = a1_pending & (old_tail[11:8] == ID);
    wire [2:0] need = {2'd0, first} + {2'd0, second};
    reg  [2:0] credits;

    assign credit_ok[bank] = credits >= need;

    always @(posedge clk)
      if (reset)
        credits <= 3'd6;
      else
        credits <= credits - (a1_go ? need : 3'd0) + {2'd0, link_credit[bank]};
  end

  wire a1_head_blocked = !a1_pending & !head_ready[a1_queue[2]];
  assign a1_go = a1_valid & (&credit_ok) & !a1_head_blocked;
  assign a0_advance = a0_valid & (!a1_valid | a1_go);
  wire forward = a1_go & (a1_queue == a0_queue);

  always @(posedge clk)
    if (reset)
      a1_valid <= 1'b0;
    else if (a0_advance)
      a1_valid <= 1'b1;
    else if (a1_go)
      a1_valid <= 1'b0;

  // forward the previous append to the queue, because the table read misses a write at its own edge
  always @(posedge clk)
    if (a0_advance) begin
      a1_queue <= a0_queue;
      a1_tag <= a0_entry[20:9];
      a1_fence <= a0_entry[21];
      a1_strict <= a0_entry[22];
      a1_pending <= forward | a0_pending;
      a1_from_table <= !forward;
      a1_held_half <= new_half;
    end else begin
      a1_from_table <= 1'b0;
      a1_held_half <= a1_half;
    end

  // tail tables
  // a0 reads its macro whenever it holds an append, even while a1 stalls, so
  // the depth sampler gets a macro only while a0 is empty or on the other one.
  wire [6:0]  a0_address = {a0_queue[8:3], a0_queue[1]};
  wire [1:0]  a0_reads = {a0_valid & a0_queue[2], a0_valid & !a0_queue[2]};
  wire [63:0] tail_write_data = {6'd0, new_half, 6'd0, new_half};
  wire [63:0] tail_write_mask = a1_queue[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  ct_regfile_128x64 u_tail_table_0 (
    .clk          (clk),
    .read_enable  (a0_reads[0] | sample_read[0]),
    .read_addr    (a0_reads[0] ? a0_address : sample_address),
    .read_data    (tail_read_0),
    .write_enable (a1_go & !a1_queue[2]),
    .write_addr   ({a1_queue[8:3], a1_queue[1]}),
    .write_data   (tail_write_data),
    .write_mask   (tail_write_mask)
  );

  ct_regfile_128x64 u_tail_table_1 (
    .clk          (clk),
    .read_enable  (a0_reads[1] | sample_read[1]),
    .read_addr    (a0_reads[1] ? a0_address : sample_address),
    .read_data    (tail_read_1),
    .write_enable (a1_go & a1_queue[2]),
    .write_addr   ({a1_queue[8:3], a1_queue[1]}),
    .write_data   (tail_write_data),
    .write_mask   (tail_write_mask)
  );

  // link writes
  wire link_clk;

  ct_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (a1_go),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (link_clk)
  );

  always @(posedge clk)
    if (reset) begin
      link_write_valid <= 2'd0;
      last_link_valid <= 1'b0;
    end else begin
      link_write_valid <= {a1_go & a1_pending, a1_go};
      last_link_valid <= link_write_valid[1];
    end

  always @(posedge link_clk) begin
    link_write_tag <= {old_tail, a1_tag};
    link_write_data <= {old_strict, old_fence, 1'b1, a1_tag, a1_strict, a1_fence, 13'd0};
  end

  always @(posedge clk)
    last_link_tag <= link_write_tag[23:12];

  // pending vector
  for (group = 0; group < 16; group = group + 1) begin : g_pending
    localparam [3:0] ID = group;
    reg  [31:0] bits;
    reg  [31:0] set;
    reg  [31:0] clear;
    wire        group_clk;
    integer     side;

    always @* begin
      set = 32'd0;
      clear = 32'd0;
      if (a1_go && a1_queue[8:5] == ID)
        set[a1_queue[4:0]] = 1'b1;
      for (side = 0; side < 2; side = side + 1)
        if (clear_valid[side] && clear_queue[side*9+5 +: 4] == ID)
          clear[clear_queue[side*9 +: 5]] = 1'b1;
    end

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      (|set | |clear),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (group_clk)
    );

    always @(posedge group_clk)
      if (reset)
        bits <= 32'd0;
      else
        bits <= (bits & ~clear) | set;

    assign pending[group*32 +: 32] = bits;
  end

  // towards the depth sampler
  assign tail_busy = a0_reads;
  assign tail_data = {tail_read_1, tail_read_0};

  // towards the walkers
  assign head_valid = a1_go & !a1_pending;
  assign head_queue = a1_queue;
  assign head_tag = a1_tag;
  assign head_fence = a1_fence;
  assign stage_valid = a1_valid;
  assign stage_queue = a1_queue;

endmodule
