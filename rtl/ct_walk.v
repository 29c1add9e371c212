module ct_walk #(
  parameter BANKS = 8
) (
  input                   clk,
  input                   reset,
  input                   scan_en,

  input                   append_valid,
  input  [8:0]            append_queue,
  input  [11:0]           append_tag,
  input                   append_fence,
  input                   append_strict,
  output                  append_credit,

  output                  release_valid,
  output [11:0]           release_tag,

  input  [BANKS-1:0]      report_valid,
  input  [BANKS*73-1:0]   report_data,
  output [BANKS-1:0]      report_credit,

  output [1:0]            step_valid,
  output [23:0]           step_tag,
  input  [BANKS*2-1:0]    step_grant,
  input  [BANKS*15-1:0]   link_data,
  input  [BANKS*2-1:0]    step_done,

  output [1:0]            link_write_valid,
  output [23:0]           link_write_tag,
  output [29:0]           link_write_data,
  input  [BANKS-1:0]      link_credit,

  output [1:0]            retire_valid,
  output [23:0]           retire_tag,
  output [1:0]            retire_read,
  input  [BANKS*2-1:0]    retire_credit,

  input  [BANKS-1:0]      record_valid,
  input  [BANKS-1:0]      record_walker,
  input  [BANKS*38-1:0]   record_data,

  output [1:0]            cpl_valid,
  output [117:0]          cpl_data,
  input  [1:0]            cpl_credit,

  input                   depth_request,
  input  [8:0]            depth_queue,
  output                  depth_valid,
  output [20:0]           depth_sample
);

  genvar walker;
  genvar lane;

  wire [511:0] pending;
  wire [1:0]   clear_valid;
  wire [17:0]  clear_queue;
  wire         head_valid;
  wire [8:0]   head_queue;
  wire [11:0]  head_tag;
  wire         head_fence;
  wire [1:0]   head_ready;
  wire         stage_valid;
  wire [8:0]   stage_queue;
  wire         last_link_valid;
  wire [11:0]  last_link_tag;
  wire [1:0]   offer_valid;
  wire [145:0] offer_report;
  wire [1:0]   offer_take;
  wire [1:0]   head_busy;
  wire [1:0]   release_head_valid;
  wire [23:0]  release_head_tag;
  wire [1:0]   release_park_valid;
  wire [23:0]  release_park_tag;
  wire [1:0]   tail_busy;
  wire [127:0] tail_data;
  wire [127:0] head_data;
  wire [1:0]   sample_read;
  wire [6:0]   sample_address;

  // append pipeline and tail tables
  ct_walk_append #(
    .BANKS (BANKS)
  ) u_append (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .append_valid     (append_valid),
    .append_queue     (append_queue),
    .append_tag       (append_tag),
    .append_fence     (append_fence),
    .append_strict    (append_strict),
    .append_credit    (append_credit),
    .link_write_valid (link_write_valid),
    .link_write_tag   (link_write_tag),
    .link_write_data  (link_write_data),
    .link_credit      (link_credit),
    .pending          (pending),
    .clear_valid      (clear_valid),
    .clear_queue      (clear_queue),
    .head_valid       (head_valid),
    .head_queue       (head_queue),
    .head_tag         (head_tag),
    .head_fence       (head_fence),
    .head_ready       (head_ready),
    .stage_valid      (stage_valid),
    .stage_queue      (stage_queue),
    .last_link_valid  (last_link_valid),
    .last_link_tag    (last_link_tag),
    .tail_busy        (tail_busy),
    .tail_data        (tail_data),
    .sample_read      (sample_read),
    .sample_address   (sample_address)
  );

  // depth sampler on the tables' idle read ports
  ct_walk_depth u_depth (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .depth_request  (depth_request),
    .depth_queue    (depth_queue),
    .depth_valid    (depth_valid),
    .depth_sample   (depth_sample),
    .table_busy     (tail_busy | head_busy),
    .sample_read    (sample_read),
    .sample_address (sample_address),
    .pending        (pending),
    .tail_data      (tail_data),
    .head_data      (head_data)
  );

  // report fifos
  ct_walk_report #(
    .BANKS (BANKS)
  ) u_report (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_credit (report_credit),
    .offer_valid   (offer_valid),
    .offer_report  (offer_report),
    .offer_take    (offer_take)
  );

  // walkers, one for each destination parity
  for (walker = 0; walker < 2; walker = walker + 1) begin : g_walker
    wire [255:0] walker_pending;

    for (lane = 0; lane < 256; lane = lane + 1) begin : g_lane
      assign walker_pending[lane] = pending[(lane / 4) * 8 + walker * 4 + lane % 4];
    end

    ct_walk_walker #(
      .BANKS  (BANKS),
      .WALKER (walker)
    ) u_walker (
      .clk                   (clk),
      .reset                 (reset),
      .scan_en               (scan_en),
      .offer_valid           (offer_valid[walker]),
      .offer_report          (offer_report[walker*73 +: 73]),
      .offer_take            (offer_take[walker]),
      .head_busy             (head_busy[walker]),
      .pending               (walker_pending),
      .head_in_valid         (head_valid),
      .head_in_queue         (head_queue),
      .head_in_tag           (head_tag),
      .head_in_fence         (head_fence),
      .head_in_ready         (head_ready[walker]),
      .stage_valid           (stage_valid),
      .stage_queue           (stage_queue),
      .tail_write_valid      (link_write_valid[1]),
      .tail_write_tag        (link_write_tag[23:12]),
      .last_tail_write_valid (last_link_valid),
      .last_tail_write_tag   (last_link_tag),
      .clear_valid           (clear_valid[walker]),
      .clear_queue           (clear_queue[walker*9 +: 9]),
      .sample_read           (sample_read[walker]),
      .sample_address        (sample_address),
      .head_data             (head_data[walker*64 +: 64]),
      .step_valid            (step_valid[walker]),
      .step_tag              (step_tag[walker*12 +: 12]),
      .step_grant            (step_grant),
      .link_data             (link_data),
      .step_done             (step_done),
      .retire_valid          (retire_valid[walker]),
      .retire_tag            (retire_tag[walker*12 +: 12]),
      .retire_read           (retire_read[walker]),
      .retire_credit         (retire_credit),
      .record_valid          (record_valid),
      .record_walker         (record_walker),
      .record_data           (record_data),
      .release_head_valid    (release_head_valid[walker]),
      .release_head_tag      (release_head_tag[walker*12 +: 12]),
      .release_park_valid    (release_park_valid[walker]),
      .release_park_tag      (release_park_tag[walker*12 +: 12]),
      .cpl_valid             (cpl_valid[walker]),
      .cpl_data              (cpl_data[walker*59 +: 59]),
      .cpl_credit            (cpl_credit[walker])
    );
  end

  // fence releases of both walkers
  ct_walk_release u_release (
    .clk           (clk),
    .reset         (reset),
    .push_valid    ({release_park_valid[1], release_head_valid[1], release_park_valid[0], release_head_valid[0]}),
    .push_tag      ({release_park_tag[23:12], release_head_tag[23:12], release_park_tag[11:0], release_head_tag[11:0]}),
    .release_valid (release_valid),
    .release_tag   (release_tag)
  );

endmodule
