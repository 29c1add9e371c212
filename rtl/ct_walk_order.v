module ct_walk_order #(
  parameter BANKS = 8,
  parameter WALKER = 0
) (
  input                     clk,
  input                     reset,
  input                     scan_en,

  input                     report_valid,
  input      [20:0]         report_id,
  input      [37:0]         report_record,
  input                     retire_valid,
  input      [20:0]         retire_id,

  input      [BANKS-1:0]    record_valid,
  input      [BANKS-1:0]    record_walker,
  input      [BANKS*38-1:0] record_data,

  output     [4:0]          used,
  output reg                cpl_valid,
  output reg [58:0]         cpl_data,
  input                     cpl_credit
);

  localparam [0:0] SIDE = WALKER;

  genvar entry;
  genvar bank;

  reg  [3:0]       head;
  reg  [4:0]       count;
  reg  [5:0]       credits;
  wire [15:0]      filled;
  wire [16*59-1:0] words;

  // output and credits, one for each row of this walker's completion queue
  wire       credit_ok = credits != 6'd0;
  wire       pop = count != 5'd0 & filled[head] & credit_ok;
  wire       bypass = report_valid & count == 5'd0 & credit_ok;
  wire       out_load = pop | bypass;
  wire       report_stored = report_valid & !bypass;
  wire [3:0] report_slot = head + count[3:0];
  wire [3:0] retire_slot = report_slot + {3'd0, report_stored};

  always @(posedge clk)
    if (reset) begin
      head <= 4'd0;
      count <= 5'd0;
      credits <= 6'd32;
      cpl_valid <= 1'b0;
    end else begin
      head <= head + {3'd0, pop};
      count <= count + {4'd0, report_stored} + {4'd0, retire_valid} - {4'd0, pop};
      credits <= credits - {5'd0, out_load} + {5'd0, cpl_credit};
      cpl_valid <= out_load;
    end

  wire [58:0] report_word = {report_id[13:12], report_id[20:14], report_record[33:32], report_record[37:34], report_id[11:0], report_record[31:0]};
  wire        cpl_clk;

  ct_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (cpl_clk)
  );

  always @(posedge cpl_clk)
    cpl_data <= pop ? words[head*59 +: 59] : report_word;

  assign used = count;

  // record returns, in order for each bank
  wire [BANKS-1:0]   mine = record_valid & (SIDE ? record_walker : ~record_walker);
  wire [BANKS*4-1:0] issued;
  wire [BANKS*4-1:0] received;
  wire [BANKS-1:0]   retire_at;
  reg  [3:0]         retire_number;
  integer            index;

  for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
    localparam [3:0] ID = bank;
    reg [3:0] allocated;
    reg [3:0] arrived;

    assign retire_at[bank] = retire_id[11:8] == ID;
    assign issued[bank*4 +: 4] = allocated;
    assign received[bank*4 +: 4] = arrived;

    always @(posedge clk)
      if (reset) begin
        allocated <= 4'd0;
        arrived <= 4'd0;
      end else begin
        allocated <= allocated + {3'd0, retire_valid & retire_at[bank]};
        arrived <= arrived + {3'd0, mine[bank]};
      end
  end

  always @* begin
    retire_number = 4'd0;
    for (index = 0; index < BANKS; index = index + 1)
      if (retire_at[index])
        retire_number = issued[index*4 +: 4];
  end

  // entries
  for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
    localparam [3:0] INDEX = entry;
    reg  [BANKS-1:0] source;
    reg  [3:0]       number;
    reg  [20:0]      id;
    reg  [37:0]      record;
    reg              waiting;
    reg              complete;
    reg              arrival;
    reg  [37:0]      arrived_record;
    wire             id_clk;
    wire             record_clk;
    integer          from;

    wire write_report = report_stored & report_slot == INDEX;
    wire write_retire = retire_valid & retire_slot == INDEX;
    wire fill = waiting & arrival;

    // the oldest waiting entry of a bank takes its next record
    always @* begin
      arrival = 1'b0;
      arrived_record = 38'd0;
      for (from = 0; from < BANKS; from = from + 1)
        if (source[from]) begin
          arrival = mine[from] & (received[from*4 +: 4] == number);
          arrived_record = record_data[from*38 +: 38];
        end
    end

    ct_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (write_report | write_retire),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (id_clk)
    );

    ct_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (write_report | fill),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (record_clk)
    );

    always @(posedge id_clk) begin
      id <= write_report ? report_id : retire_id;
      source <= write_report ? {BANKS{1'b0}} : retire_at;
      number <= retire_number;
    end

    always @(posedge record_clk)
      record <= write_report ? report_record : arrived_record;

    always @(posedge clk)
      if (reset) begin
        waiting <= 1'b0;
        complete <= 1'b0;
      end else if (write_report) begin
        waiting <= 1'b0;
        complete <= 1'b1;
      end else if (write_retire) begin
        waiting <= 1'b1;
        complete <= 1'b0;
      end else if (fill) begin
        waiting <= 1'b0;
        complete <= 1'b1;
      end

    assign filled[entry] = complete;
    assign words[entry*59 +: 59] = {id[13:12], id[20:14], record[33:32], record[37:34], id[11:0], record[31:0]};
  end

endmodule
