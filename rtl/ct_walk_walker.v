module ct_walk_walker #(
  parameter BANKS = 8,
  parameter WALKER = 0
) (
  input                     clk,
  input                     reset,
  input                     scan_en,

  input                     offer_valid,
  input      [72:0]         offer_report,
  output                    offer_take,
  output                    head_busy,

  input      [255:0]        pending,
  input                     head_in_valid,
  input      [8:0]          head_in_queue,
  input      [11:0]         head_in_tag,
  input                     head_in_fence,
  output                    head_in_ready,
  input                     stage_valid,
  input      [8:0]          stage_queue,
  input                     tail_write_valid,
  input      [11:0]         tail_write_tag,
  input                     last_tail_write_valid,
  input      [11:0]         last_tail_write_tag,
  output                    clear_valid,
  output     [8:0]          clear_queue,
  input                     sample_read,
  input      [6:0]          sample_address,
  output     [63:0]         head_data,

  output                    step_valid,
  output     [11:0]         step_tag,
  input      [BANKS*2-1:0]  step_grant,
  input      [BANKS*15-1:0] link_data,
  input      [BANKS*2-1:0]  step_done,

  output reg                retire_valid,
  output reg [11:0]         retire_tag,
  output reg                retire_read,
  input      [BANKS*2-1:0]  retire_credit,
  input      [BANKS-1:0]    record_valid,
  input      [BANKS-1:0]    record_walker,
  input      [BANKS*38-1:0] record_data,

  output                    release_head_valid,
  output     [11:0]         release_head_tag,
  output                    release_park_valid,
  output     [11:0]         release_park_tag,

  output                    cpl_valid,
  output     [58:0]         cpl_data,
  input                     cpl_credit
);

  localparam [0:0] SIDE = WALKER;

  genvar bank;
  genvar lane;
  integer index;

  // chase step registers
  reg         s1_valid;
  reg  [7:0]  s1_queue;
  reg  [11:0] s1_tag;
  reg  [11:0] s1_retired;
  reg         s1_sent;
  reg         s1_speculative;
  reg         s2_valid;
  reg  [7:0]  s2_queue;
  reg  [11:0] s2_tag;
  reg  [11:0] s2_retired;
  reg         s2_sent;
  reg  [14:0] s2_link;

  // waiting steps, oldest in slot 0: {sent, retired, tag, queue}
  // sixteen open chases let reports keep flowing while the completion port is busy and the chases wait for order room
  localparam [4:0] WAITING_DEPTH = 5'd16;

  reg  [WAITING_DEPTH*33-1:0] waiting;
  reg  [4:0]   waiting_count;
  wire [7:0]   waiting_queue = waiting[7:0];
  wire [11:0]  waiting_tag = waiting[19:8];
  wire [11:0]  waiting_retired = waiting[31:20];
  wire         waiting_sent = waiting[32];

  // report stage, also carrying a serve
  reg         r1_valid;
  reg         r1_serve;
  reg         r1_roomy;
  reg         r1_chase_room;
  reg  [72:0] r1_report;
  reg  [4:0]  chases;
  wire [4:0]  order_used;

  // retire queue, oldest in slot 0: {read, tag}
  reg  [51:0] retiring;
  reg  [2:0]  retiring_count;
  reg  [64:0] retire_line;
  reg  [2:0]  retire_total;
  wire [12:0] retire_next = retire_line[12:0];
  wire        retire_load = retire_total != 3'd0;

  // bank selects
  wire [BANKS-1:0] s1_at;
  wire [BANKS-1:0] s2_at;
  wire [BANKS-1:0] waiting_at;
  wire [BANKS-1:0] grant;
  wire [BANKS-1:0] done;
  wire [BANKS-1:0] bank_ok;
  wire [BANKS-1:0] bank_spare;
  wire [BANKS-1:0] offer_at;
  wire [BANKS-1:0] r1_at;
  wire             s2_retire;
  wire             r1_jump;

  for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
    localparam [3:0] ID = bank;
    reg [2:0] credits;

    assign s1_at[bank] = s1_tag[11:8] == ID;
    assign s2_at[bank] = s2_tag[11:8] == ID;
    assign waiting_at[bank] = waiting_tag[11:8] == ID;
    assign grant[bank] = step_grant[bank*2 + WALKER];
    assign done[bank] = step_done[bank*2 + WALKER];
    assign offer_at[bank] = offer_report[20:17] == ID;
    assign r1_at[bank] = r1_report[20:17] == ID;

    // retire credits are taken when a retirement is decided, and a step or report that may decide one holds a credit
    wire [2:0] reserved = {2'd0, s1_valid & s1_at[bank]} + {2'd0, s2_valid & s2_at[bank]} + {2'd0, r1_valid & r1_at[bank]};

    assign bank_ok[bank] = credits > reserved;

    // a report needs a second free credit, because a step may take one in the same cycle
    assign bank_spare[bank] = credits > reserved + 3'd1;

    always @(posedge clk)
      if (reset)
        credits <= 3'd4;
      else
        credits <= credits - {2'd0, s2_retire & s2_at[bank]} - {2'd0, r1_jump & r1_at[bank]} + {2'd0, retire_credit[bank*2 + WALKER]};
  end

  reg [14:0] s1_link;

  always @* begin
    s1_link = 15'd0;
    for (index = 0; index < BANKS; index = index + 1)
      if (s1_at[index])
        s1_link = s1_link | link_data[index*15 +: 15];
  end

  wire s1_grant = |(s1_at & grant);
  wire s2_done = |(s2_at & done);

  // room for what a new step or report may need
  wire [5:0] order_taken = {1'b0, order_used} + {5'd0, s1_valid} + {5'd0, s2_valid} + {5'd0, r1_valid};
  wire       order_room = order_taken <= 6'd14;
  // open chases are kept within the waiting queue's depth, because each holds at most one waiting step
  wire       chase_room = chases + {4'd0, r1_valid} < WAITING_DEPTH;
  wire       retire_room = retiring_count <= 3'd1;

  // marked queues, served round-robin from the one after the last served
  reg  [255:0] marks;
  reg  [7:0]   last_served;
  reg          served;
  reg          serve_ready;
  reg  [7:0]   serve_lane;
  wire         r1_mark;
  wire [7:0]   r1_lane;

  function automatic [1:0] lowest_of_four(input [3:0] bits);
    casez (bits)
      4'b???1: lowest_of_four = 2'd0;
      4'b??10: lowest_of_four = 2'd1;
      4'b?100: lowest_of_four = 2'd2;
      default: lowest_of_four = 2'd3;
    endcase
  endfunction

  function automatic [4:0] lowest_of_sixteen(input [15:0] bits);
    reg [3:0] group_any;
    reg [7:0] group_low;
    reg [1:0] group;
    integer   quarter;
    begin
      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
        group_any[quarter] = |bits[quarter*4 +: 4];
        group_low[quarter*2 +: 2] = lowest_of_four(bits[quarter*4 +: 4]);
      end
      group = lowest_of_four(group_any);
      lowest_of_sixteen = {|group_any, group, group_low[group*2 +: 2]};
    end
  endfunction

  // the choice is registered, so a lane served is never chosen again in the next cycle
  wire [255:0] later_lanes;
  wire [255:0] pool;
  reg  [15:0]  pool_any;
  reg  [63:0]  pool_low;
  reg  [4:0]   pool_group;

  for (lane = 0; lane < 256; lane = lane + 1) begin : g_later
    localparam [7:0] LANE = lane;
    assign later_lanes[lane] = LANE > last_served;
  end

  assign pool = |(marks & later_lanes) ? marks & later_lanes : marks;

  always @* begin
    for (index = 0; index < 16; index = index + 1)
      {pool_any[index], pool_low[index*4 +: 4]} = lowest_of_sixteen(pool[index*16 +: 16]);
    pool_group = lowest_of_sixteen(pool_any);
  end

  always @(posedge clk)
    if (reset) begin
      serve_ready <= 1'b0;
      serve_lane <= 8'd0;
    end else begin
      serve_ready <= pool_group[4];
      serve_lane <= {pool_group[3:0], pool_low[pool_group[3:0]*4 +: 4]};
    end

  // a serve goes ahead of a report, never twice running
  wire offer_strict = offer_report[21];
  wire offer_ok = offer_valid & retire_room & |(offer_at & bank_spare) & (offer_strict | order_room & chase_room);
  wire serve_go = serve_ready & !served & order_room & chase_room;

  // r0 takes a report or a serve and reads the queue's head half
  assign offer_take = offer_ok & !serve_go;
  assign head_busy = offer_take | serve_go;

  wire [8:0]  serve_queue = {serve_lane[7:2], SIDE, serve_lane[1:0]};
  wire [72:0] serve_report = {64'd0, serve_queue};
  wire        report_clk;

  ct_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (head_busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (report_clk)
  );

  always @(posedge report_clk) begin
    r1_report <= serve_go ? serve_report : offer_report;
    r1_roomy <= order_room & chase_room;
    r1_chase_room <= chase_room;
  end

  always @(posedge clk)
    if (reset) begin
      r1_valid <= 1'b0;
      r1_serve <= 1'b0;
      served <= 1'b0;
      marks <= 256'd0;
      last_served <= 8'd0;
    end else begin
      r1_valid <= head_busy;
      r1_serve <= serve_go;
      served <= serve_go;
      if (serve_go)
        last_served <= serve_lane;
      for (index = 0; index < 256; index = index + 1)
        if (serve_go && serve_lane == index[7:0])
          marks[index] <= 1'b0;
        else if (r1_mark && r1_lane == index[7:0])
          marks[index] <= 1'b1;
    end

  // head table and the writes not yet seen by its read
  reg         park_valid;
  reg  [7:0]  park_queue;
  reg  [24:0] park_half;
  reg         last_valid;
  reg  [7:0]  last_queue;
  reg  [24:0] last_half;
  wire [63:0] head_read;

  // new heads wait behind parks for the write port, oldest in slot 0: {tag, queue}
  localparam [2:0] FRESH_DEPTH = 3'd4;

  reg  [2:0]               fresh_count;
  reg  [FRESH_DEPTH-1:0]   fresh_live;
  reg  [FRESH_DEPTH*20-1:0] fresh_entry;
  wire                     fresh_pop = fresh_count != 3'd0 & !park_valid;

  wire        head_write_valid = park_valid | (fresh_pop & fresh_live[0]);
  wire [7:0]  head_write_queue = park_valid ? park_queue : fresh_entry[7:0];
  wire [24:0] head_write_half = park_valid ? park_half : {1'b1, 12'd0, fresh_entry[19:8]};

  // the depth sampler reads only in a cycle without a report taken
  ct_regfile_128x64 u_head_table (
    .clk          (clk),
    .read_enable  (head_busy | sample_read),
    .read_addr    (serve_go ? {serve_queue[8:3], serve_queue[1]} : offer_take ? {offer_report[8:3], offer_report[1]} : sample_address),
    .read_data    (head_read),
    .write_enable (head_write_valid),
    .write_addr   ({head_write_queue[7:2], head_write_queue[1]}),
    .write_data   ({7'd0, head_write_half, 7'd0, head_write_half}),
    .write_mask   (head_write_queue[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff})
  );

  always @(posedge clk)
    if (reset)
      last_valid <= 1'b0;
    else
      last_valid <= head_write_valid;

  always @(posedge clk) begin
    last_queue <= head_write_queue;
    last_half <= head_write_half;
  end

  // r1 decision
  wire [8:0]  r1_queue = r1_report[8:0];
  assign      r1_lane = {r1_queue[8:3], r1_queue[1:0]};
  wire        r1_take = r1_valid & !r1_serve;
  wire [11:0] r1_tag = r1_report[20:9];
  wire        r1_strict = r1_report[21];
  wire        r1_linked = r1_report[38];
  wire [11:0] r1_next = r1_report[37:26];
  wire [24:0] table_half = r1_queue[0] ? head_read[56:32] : head_read[24:0];
  wire        park_match = park_valid & park_queue == r1_lane;
  reg         fresh_match;
  reg  [11:0] fresh_tag;

  always @* begin
    fresh_match = 1'b0;
    fresh_tag = 12'd0;
    for (index = 0; index < FRESH_DEPTH; index = index + 1)
      if (index < fresh_count && fresh_live[index] && fresh_entry[index*20 +: 8] == r1_lane) begin
        fresh_match = 1'b1;
        fresh_tag = fresh_entry[index*20 + 8 +: 12];
      end
  end

  wire        last_match = last_valid & last_queue == r1_lane;
  wire [24:0] head_half = park_match ? park_half : fresh_match ? {1'b1, 12'd0, fresh_tag} : last_match ? last_half : table_half;
  reg         r1_chased;

  // a queue with a step in flight or waiting is not parked, whatever its head half says
  always @* begin
    r1_chased = (s1_valid & s1_queue == r1_lane) | (s2_valid & s2_queue == r1_lane);
    for (index = 0; index < WAITING_DEPTH; index = index + 1)
      if (index < waiting_count && waiting[index*33 +: 8] == r1_lane)
        r1_chased = 1'b1;
  end

  // a report for the tag at s2 is that step's done bit and never a head hit
  wire r1_match = r1_take & s2_valid & s2_tag == r1_tag;
  wire r1_hit = r1_take & pending[r1_lane] & head_half[24] & head_half[11:0] == r1_tag & !r1_chased & !r1_match;
  wire r1_complete = r1_take & r1_roomy & (!r1_strict | r1_hit | r1_match);

  // a hit whose link word is known good retires its tag now and steps on to the next one
  assign r1_jump = r1_hit & r1_linked & r1_roomy;

  // without room a hit opens a chase at its own tag, or marks its queue
  wire r1_push = r1_hit & r1_chase_room | r1_serve;
  assign r1_mark = r1_hit & !r1_chase_room;

  // s2 outcome
  wire [8:0] s2_full_queue = {s2_queue[7:2], SIDE, s2_queue[1:0]};
  wire       s2_linked = s2_link[12];
  wire       s2_finished = s2_valid & (s2_done | r1_match);
  wire       s2_park = s2_valid & !s2_done & !r1_match;

  // read a tail again if a link write to it was registered too late for the step's read or is still to come
  wire tail_missed = (stage_valid & stage_queue == s2_full_queue) | (tail_write_valid & tail_write_tag == s2_tag) | (last_tail_write_valid & last_tail_write_tag == s2_tag);

  assign s2_retire = s2_finished & (s2_linked | !tail_missed);
  wire   s2_reread = s2_finished & !s2_linked & tail_missed;
  wire   s2_empty = s2_finished & !s2_linked & !tail_missed;
  wire   s2_follow = s2_finished & s2_linked & !s1_speculative;
  wire   s2_read = s2_link[14] & !s2_sent & !(r1_match & r1_roomy);

  // s0 step choice
  wire kill = s1_speculative & s2_park;
  wire s1_refused = s1_valid & !s1_grant;
  wire waiting_nonempty = waiting_count != 5'd0;
  wire repeat_go = s1_refused & !kill;
  wire waiting_go = waiting_nonempty & !s1_refused & order_room & retire_room & |(waiting_at & bank_ok);
  wire speculative_go = s1_valid & s1_grant & !kill & s1_link[12] & !waiting_nonempty & order_room & retire_room & &bank_ok;

  // in the chase loop the link data of the step at s1 passes one select on its way to step_tag
  wire from_link = !waiting_nonempty & !s1_refused;
  wire [11:0] held_tag = s1_refused ? s1_tag : waiting_tag;

  assign step_valid = repeat_go | waiting_go | speculative_go;
  assign step_tag = from_link ? s1_link[11:0] : held_tag;

  always @(posedge clk)
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= step_valid;
      s2_valid <= s1_valid & s1_grant & !kill;
    end

  always @(posedge clk) begin
    s1_speculative <= speculative_go;
    if (waiting_go) begin
      s1_queue <= waiting_queue;
      s1_tag <= waiting_tag;
      s1_retired <= waiting_retired;
      s1_sent <= waiting_sent;
    end else if (speculative_go) begin
      s1_tag <= s1_link[11:0];
      s1_retired <= s1_retired + 12'd1;
      s1_sent <= 1'b0;
    end
  end

  always @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_tag <= s1_tag;
    s2_retired <= s1_retired;
    s2_sent <= s1_sent;
    s2_link <= s1_link;
  end

  // a continuation or new read from s2 queues ahead of a head hit
  wire        s2_push = s2_follow | s2_reread;
  wire [32:0] s2_entry = s2_follow ? {1'b0, s2_retired + 12'd1, s2_link[11:0], s2_queue} : {s2_sent | r1_match & r1_roomy, s2_retired, s2_tag, s2_queue};
  wire [32:0] hit_entry = r1_jump ? {1'b0, head_half[23:12] + 12'd1, r1_next, r1_lane} : {r1_roomy & !r1_serve, head_half[23:12], head_half[11:0], r1_lane};
  wire [32:0] first_entry = s2_push ? s2_entry : hit_entry;
  wire [WAITING_DEPTH*33-1:0] shifted = waiting_go ? {33'd0, waiting[WAITING_DEPTH*33-1:33]} : waiting;
  wire [4:0]  kept = waiting_count - {4'd0, waiting_go};
  reg  [WAITING_DEPTH*33-1:0] waiting_next;

  always @* begin
    for (index = 0; index < WAITING_DEPTH; index = index + 1)
      if (index < kept)
        waiting_next[index*33 +: 33] = shifted[index*33 +: 33];
      else if (index[4:0] == kept)
        waiting_next[index*33 +: 33] = first_entry;
      else
        waiting_next[index*33 +: 33] = hit_entry;
  end

  always @(posedge clk)
    waiting <= waiting_next;

  always @(posedge clk)
    if (reset) begin
      waiting_count <= 5'd0;
      chases <= 5'd0;
    end else begin
      waiting_count <= kept + {4'd0, s2_push} + {4'd0, r1_push};
      chases <= chases + {4'd0, r1_push} - {4'd0, s2_park | s2_empty};
    end

  // parks take the head table's write port, and new heads queue behind them
  wire         head_in_mine = head_in_valid & head_in_queue[2] == SIDE;
  wire [2:0]   fresh_kept = fresh_count - {2'd0, fresh_pop};
  reg  [FRESH_DEPTH-1:0]    fresh_live_next;
  reg  [FRESH_DEPTH*20-1:0] fresh_entry_next;

  assign head_in_ready = fresh_count != FRESH_DEPTH | fresh_pop;

  // a park writes the whole half, so a new head of the same queue still waiting must not follow it
  always @* begin
    fresh_entry_next = fresh_pop ? {20'd0, fresh_entry[FRESH_DEPTH*20-1:20]} : fresh_entry;
    fresh_live_next = fresh_pop ? {1'b0, fresh_live[FRESH_DEPTH-1:1]} : fresh_live;
    for (index = 0; index < FRESH_DEPTH; index = index + 1) begin
      if (s2_park && fresh_entry_next[index*20 +: 8] == s2_queue)
        fresh_live_next[index] = 1'b0;
      if (head_in_mine && index[2:0] == fresh_kept) begin
        fresh_entry_next[index*20 +: 20] = {head_in_tag, head_in_queue[8:3], head_in_queue[1:0]};
        fresh_live_next[index] = 1'b1;
      end
    end
  end

  always @(posedge clk)
    if (reset) begin
      park_valid <= 1'b0;
      fresh_count <= 3'd0;
    end else begin
      park_valid <= s2_park;
      fresh_count <= fresh_kept + {2'd0, head_in_mine};
    end

  always @(posedge clk) begin
    fresh_entry <= fresh_entry_next;
    fresh_live <= fresh_live_next;
    if (s2_park) begin
      park_queue <= s2_queue;
      park_half <= {1'b1, s2_retired, s2_tag};
    end
  end

  // retirements leave the retire port in the order they were decided
  always @* begin
    retire_line = {13'd0, retiring};
    retire_total = retiring_count;
    if (s2_retire) begin
      for (index = 0; index < 5; index = index + 1)
        if (index[2:0] == retire_total)
          retire_line[index*13 +: 13] = {s2_read, s2_tag};
      retire_total = retire_total + 3'd1;
    end
    if (r1_jump) begin
      for (index = 0; index < 5; index = index + 1)
        if (index[2:0] == retire_total)
          retire_line[index*13 +: 13] = {1'b0, r1_tag};
      retire_total = retire_total + 3'd1;
    end
  end

  always @(posedge clk)
    if (reset) begin
      retiring_count <= 3'd0;
      retire_valid <= 1'b0;
    end else begin
      retiring_count <= retire_load ? retire_total - 3'd1 : 3'd0;
      retire_valid <= retire_load;
    end

  always @(posedge clk) begin
    retiring <= retire_line[64:13];
    retire_tag <= retire_next[11:0];
    retire_read <= retire_next[12];
  end

  // held steps, order entries and serves
  always @(posedge clk)
    if (!reset) begin
      assert (waiting_count <= chases && chases <= WAITING_DEPTH);
      assert (order_used <= 5'd16);
      assert (!r1_serve || (head_half[24] && pending[r1_lane] && !r1_chased));
      assert (!(r1_mark && marks[r1_lane]));
    end

  assign head_data = head_read;
  assign clear_valid = s2_empty;
  assign clear_queue = s2_full_queue;

  // fences
  assign release_head_valid = head_in_mine & head_in_fence;
  assign release_head_tag = head_in_tag;
  assign release_park_valid = s2_park & s2_link[13];
  assign release_park_tag = s2_tag;

  // completions in retirement order
  ct_walk_order #(
    .BANKS  (BANKS),
    .WALKER (WALKER)
  ) u_order (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .report_valid  (r1_complete),
    .report_id     ({r1_queue, r1_tag}),
    .report_record ({r1_report[25:22], r1_report[72:71], r1_report[70:39]}),
    .retire_valid  (s2_retire & s2_read),
    .retire_id     ({s2_full_queue, s2_tag}),
    .record_valid  (record_valid),
    .record_walker (record_walker),
    .record_data   (record_data),
    .used          (order_used),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_credit    (cpl_credit)
  );

endmodule
