module frondelite_ct #(
  parameter BANKS = 8
) (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,

  input          issue_valid,
  input  [71:0]  issue_data,
  output         issue_ready,

  output         desc_valid,
  output [83:0]  desc_data,
  input          desc_ready,

  input          ack_valid,
  input  [15:0]  ack_data,
  output         ack_ready,

  output         cpl_valid,
  output [63:0]  cpl_data,
  input          cpl_ready,

  input  [47:0]  credit_in,
  output [47:0]  credit_out,

  input  [7:0]   ring_in,
  output [7:0]   ring_out,

  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam REPORT_WIDTH = 73;

  wire core_reset;
  wire ring_reset;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets
  ct_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ct_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // issue bus, west side
  wire         issue_desc_valid;
  wire [83:0]  issue_desc_data;
  wire         issue_alloc_valid;
  wire [11:0]  issue_alloc_tag;
  wire [63:0]  issue_alloc_record;
  wire         issue_unhold_valid;
  wire [11:0]  issue_unhold_tag;
  wire         issue_append_valid;
  wire [23:0]  issue_append_word;

  // issue bus, after the mid station
  wire         mid_desc_valid;
  wire [83:0]  mid_desc_data;
  wire         alloc_valid;
  wire [75:0]  alloc_word;
  wire         unhold_valid;
  wire [11:0]  unhold_tag;
  wire         append_valid;
  wire [23:0]  append_word;

  wire         desc_credit_east;
  wire         desc_credit_west;
  wire         append_credit;
  wire         release_valid;
  wire [11:0]  release_tag;

  wire [BANKS-1:0]   reserve_valid;
  wire [BANKS*8-1:0] reserve_slot;

  // ack bus
  wire         ack_bus_valid_east;
  wire [16:0]  ack_bus_word_east;
  wire         ackbus_valid;
  wire [16:0]  ackbus_word;
  wire [BANKS-1:0] ack_credit;

  // bank and walk
  wire [BANKS-1:0]              report_valid;
  wire [BANKS*REPORT_WIDTH-1:0] report_data;
  wire [BANKS-1:0]              report_credit;
  wire [1:0]                    step_valid;
  wire [23:0]                   step_tag;
  wire [BANKS*2-1:0]            step_grant;
  wire [BANKS*15-1:0]           link_data;
  wire [BANKS*2-1:0]            step_done;
  wire [1:0]                    link_write_valid;
  wire [23:0]                   link_write_tag;
  wire [29:0]                   link_write_data;
  wire [BANKS-1:0]              link_credit;
  wire [1:0]                    retire_valid;
  wire [23:0]                   retire_tag;
  wire [1:0]                    retire_read;
  wire [BANKS*2-1:0]            retire_credit;
  wire [BANKS-1:0]              record_valid;
  wire [BANKS-1:0]              record_walker;
  wire [BANKS*38-1:0]           record_data;
  wire [BANKS-1:0]              bank_drop;

  // completion path
  wire [1:0]   walk_cpl_valid;
  wire [117:0] walk_cpl_data;
  wire [1:0]   west_cpl_valid;
  wire [117:0] west_cpl_data;
  wire [1:0]   cpl_credit_west;
  wire [1:0]   cpl_credit_mid;

  // ring and status
  wire [3:0]   class_strict;
  wire         resume;
  wire         hold;
  wire         issue_pulse;
  wire         cpl_pulse;
  wire         ack_drop;
  wire         depth_request;
  wire [8:0]   depth_queue;
  wire         depth_valid;
  wire [20:0]  depth_sample;

  // issue unit
  ct_issue #(
    .BANKS (BANKS)
  ) u_issue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .issue_ready    (issue_ready),
    .desc_valid     (issue_desc_valid),
    .desc_data      (issue_desc_data),
    .desc_credit    (desc_credit_west),
    .alloc_valid    (issue_alloc_valid),
    .alloc_tag      (issue_alloc_tag),
    .alloc_record   (issue_alloc_record),
    .unhold_valid   (issue_unhold_valid),
    .unhold_tag     (issue_unhold_tag),
    .append_valid   (issue_append_valid),
    .append_queue   (issue_append_word[8:0]),
    .append_tag     (issue_append_word[20:9]),
    .append_fence   (issue_append_word[21]),
    .append_strict  (issue_append_word[22]),
    .append_credit  (append_credit),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .reserve_valid  (reserve_valid),
    .reserve_slot   (reserve_slot),
    .class_strict   (class_strict),
    .resume         (resume),
    .hold           (hold),
    .issue_pulse    (issue_pulse)
  );

  assign issue_append_word[23] = 1'b0;

  // mid stations of the issue bus
  ct_station #(
    .WIDTH (84)
  ) u_station_desc (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (issue_desc_valid),
    .in_data   (issue_desc_data),
    .out_valid (mid_desc_valid),
    .out_data  (mid_desc_data)
  );

  ct_station #(
    .WIDTH (76)
  ) u_station_alloc (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (issue_alloc_valid),
    .in_data   ({issue_alloc_tag, issue_alloc_record}),
    .out_valid (alloc_valid),
    .out_data  (alloc_word)
  );

  ct_station #(
    .WIDTH (12)
  ) u_station_unhold (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (issue_unhold_valid),
    .in_data   (issue_unhold_tag),
    .out_valid (unhold_valid),
    .out_data  (unhold_tag)
  );

  ct_station #(
    .WIDTH (24)
  ) u_station_append (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (issue_append_valid),
    .in_data   (issue_append_word),
    .out_valid (append_valid),
    .out_data  (append_word)
  );

  ct_station #(
    .WIDTH (1)
  ) u_station_desc_credit (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (desc_credit_east),
    .in_data   (1'b0),
    .out_valid (desc_credit_west),
    .out_data  ()
  );

  // descriptor port, east
  ct_desc_port u_desc_port (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .in_valid    (mid_desc_valid),
    .in_data     (mid_desc_data),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .desc_credit (desc_credit_east)
  );

  // ack unit, east
  ct_ack #(
    .BANKS (BANKS)
  ) u_ack (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_ready     (ack_ready),
    .ackbus_valid  (ack_bus_valid_east),
    .ackbus_tag    (ack_bus_word_east[11:0]),
    .ackbus_status (ack_bus_word_east[15:12]),
    .ackbus_stale  (ack_bus_word_east[16]),
    .ack_credit    (ack_credit),
    .drop_pulse    (ack_drop),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_word[75:64]),
    .unhold_valid  (unhold_valid),
    .unhold_tag    (unhold_tag)
  );

  ct_station #(
    .WIDTH (17)
  ) u_station_ack (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (ack_bus_valid_east),
    .in_data   (ack_bus_word_east),
    .out_valid (ackbus_valid),
    .out_data  (ackbus_word)
  );

  // banks
  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      ct_bank #(
        .BANK_ID (bank)
      ) u_bank (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .alloc_valid      (alloc_valid),
        .alloc_tag        (alloc_word[75:64]),
        .alloc_record     (alloc_word[63:0]),
        .unhold_valid     (unhold_valid),
        .unhold_tag       (unhold_tag),
        .reserve_valid    (reserve_valid[bank]),
        .reserve_slot     (reserve_slot[bank*8 +: 8]),
        .ackbus_valid     (ackbus_valid),
        .ackbus_tag       (ackbus_word[11:0]),
        .ackbus_status    (ackbus_word[15:12]),
        .ackbus_stale     (ackbus_word[16]),
        .ack_credit       (ack_credit[bank]),
        .drop_pulse       (bank_drop[bank]),
        .report_valid     (report_valid[bank]),
        .report_data      (report_data[bank*REPORT_WIDTH +: REPORT_WIDTH]),
        .report_credit    (report_credit[bank]),
        .step_valid       (step_valid),
        .step_tag         (step_tag),
        .step_grant       (step_grant[bank*2 +: 2]),
        .link_data        (link_data[bank*15 +: 15]),
        .step_done        (step_done[bank*2 +: 2]),
        .link_write_valid (link_write_valid),
        .link_write_tag   (link_write_tag),
        .link_write_data  (link_write_data),
        .link_credit      (link_credit[bank]),
        .retire_valid     (retire_valid),
        .retire_tag       (retire_tag),
        .retire_read      (retire_read),
        .retire_credit    (retire_credit[bank*2 +: 2]),
        .record_valid     (record_valid[bank]),
        .record_walker    (record_walker[bank]),
        .record_data      (record_data[bank*38 +: 38])
      );
    end
  endgenerate

  // walk unit, mid-length
  ct_walk #(
    .BANKS (BANKS)
  ) u_walk (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .append_valid     (append_valid),
    .append_queue     (append_word[8:0]),
    .append_tag       (append_word[20:9]),
    .append_fence     (append_word[21]),
    .append_strict    (append_word[22]),
    .append_credit    (append_credit),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_credit    (report_credit),
    .step_valid       (step_valid),
    .step_tag         (step_tag),
    .step_grant       (step_grant),
    .link_data        (link_data),
    .step_done        (step_done),
    .link_write_valid (link_write_valid),
    .link_write_tag   (link_write_tag),
    .link_write_data  (link_write_data),
    .link_credit      (link_credit),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_read      (retire_read),
    .retire_credit    (retire_credit),
    .record_valid     (record_valid),
    .record_walker    (record_walker),
    .record_data      (record_data),
    .cpl_valid        (walk_cpl_valid),
    .cpl_data         (walk_cpl_data),
    .cpl_credit       (cpl_credit_mid),
    .depth_request    (depth_request),
    .depth_queue      (depth_queue),
    .depth_valid      (depth_valid),
    .depth_sample     (depth_sample)
  );

  // west stations of the completion path
  genvar walker;
  generate
    for (walker = 0; walker < 2; walker = walker + 1) begin : g_cpl_station
      ct_station #(
        .WIDTH (59)
      ) u_station_cpl (
        .clk       (clk),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .in_valid  (walk_cpl_valid[walker]),
        .in_data   (walk_cpl_data[walker*59 +: 59]),
        .out_valid (west_cpl_valid[walker]),
        .out_data  (west_cpl_data[walker*59 +: 59])
      );

      ct_station #(
        .WIDTH (1)
      ) u_station_cpl_credit (
        .clk       (clk),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .in_valid  (cpl_credit_west[walker]),
        .in_data   (1'b0),
        .out_valid (cpl_credit_mid[walker]),
        .out_data  ()
      );
    end
  endgenerate

  // completion unit, west
  ct_cpl u_cpl (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .in_valid   (west_cpl_valid),
    .in_data    (west_cpl_data),
    .cpl_credit (cpl_credit_west),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .cpl_pulse  (cpl_pulse)
  );

  // register ring node
  ct_ring #(
    .DROP_SOURCES (BANKS + 1)
  ) u_ring (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .class_strict  (class_strict),
    .resume        (resume),
    .hold          (hold),
    .drop_pulse    ({bank_drop, ack_drop}),
    .issue_pulse   (issue_pulse),
    .cpl_pulse     (cpl_pulse),
    .depth_request (depth_request),
    .depth_queue   (depth_queue),
    .depth_valid   (depth_valid),
    .depth_sample  (depth_sample)
  );

  // credit feedthrough
  ct_credit u_credit (
    .clk        (clk),
    .credit_in  (credit_in),
    .credit_out (credit_out)
  );

endmodule
