`timescale 1ps/1ps

module ct_ring_tb;

  localparam DROP_SOURCES = 9;
  localparam HISTORY = 256;

  localparam [7:0] READ_HEADER  = 8'h80;
  localparam [7:0] WRITE_HEADER = 8'hC0;

  localparam [7:0] ID_ADDRESS      = 8'h00;
  localparam [7:0] CTRL_ADDRESS    = 8'h04;
  localparam [7:0] CLASS_ADDRESS   = 8'h08;
  localparam [7:0] STATUS_ADDRESS  = 8'h0C;
  localparam [7:0] DROPS_ADDRESS   = 8'h10;
  localparam [7:0] ISSUES_ADDRESS  = 8'h14;
  localparam [7:0] CPL_ADDRESS     = 8'h18;
  localparam [7:0] SCRATCH_ADDRESS = 8'h1C;
  localparam [7:0] SELECT_ADDRESS  = 8'h20;
  localparam [7:0] DEPTH_ADDRESS   = 8'h24;

  localparam [31:0] BLOCK_ID = 32'h4354_0014;

  // run settings
  integer ring_period;
  integer core_period;
  integer core_offset;
  integer seed;
  integer age_limit;
  integer latency_limit;
  reg     configured = 1'b0;

  reg                     ring_clk = 1'b0;
  reg                     clk = 1'b0;
  reg                     ring_reset = 1'b1;
  reg                     core_reset = 1'b1;
  reg                     scan_en = 1'b0;
  reg  [7:0]              ring_in = 8'h00;
  wire [7:0]              ring_out;
  wire [3:0]              class_strict;
  wire                    resume;
  reg                     hold = 1'b1;
  reg  [DROP_SOURCES-1:0] drop_pulse = {DROP_SOURCES{1'b0}};
  reg                     issue_pulse = 1'b0;
  reg                     cpl_pulse = 1'b0;
  wire                    depth_request;
  wire [8:0]              depth_queue;
  reg                     depth_valid = 1'b0;
  reg  [20:0]             depth_sample = 21'd0;

  ct_ring #(
    .DROP_SOURCES (DROP_SOURCES)
  ) dut (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .class_strict (class_strict),
    .resume       (resume),
    .hold         (hold),
    .drop_pulse   (drop_pulse),
    .issue_pulse   (issue_pulse),
    .cpl_pulse     (cpl_pulse),
    .depth_request (depth_request),
    .depth_queue   (depth_queue),
    .depth_valid   (depth_valid),
    .depth_sample  (depth_sample)
  );

  // errors
  integer errors = 0;
  integer checks = 0;

  task note_error;
    begin
      errors = errors + 1;
      if (errors >= 20) begin
        $display("ct_ring_tb: too many errors");
        $fatal(1);
      end
    end
  endtask

  // random numbers
  reg [31:0] random_state;

  task draw(output [31:0] value);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      value = random_state;
    end
  endtask

  // clocks
  integer ring_cycle = 0;

  initial begin
    wait (configured);
    forever begin
      #(ring_period - ring_period / 2) ring_clk = 1'b1;
      #(ring_period / 2) ring_clk = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(core_offset);
    forever begin
      #(core_period - core_period / 2) clk = 1'b1;
      #(core_period / 2) clk = 1'b0;
    end
  end

  // core side stimulus
  // one block drives core_reset and the pulses, and keeps the expected counts.
  // scenarios ask for extra pulses through the burst flags.
  reg                     traffic = 1'b0;
  reg                     hold_changes = 1'b0;
  reg  [DROP_SOURCES-1:0] burst_drops = {DROP_SOURCES{1'b0}};
  reg                     burst_issue = 1'b0;
  reg                     burst_cpl = 1'b0;
  integer                 core_reset_cycles = 0;
  integer                 core_epoch = 0;
  reg  [31:0]             expected_drops = 32'd0;
  reg  [31:0]             expected_issues = 32'd0;
  reg  [31:0]             expected_completions = 32'd0;
  reg  [31:0]             core_draw;
  reg  [31:0]             mask_draw;
  reg  [32:0]             drop_sum;
  integer                 source;

  always @(negedge clk) begin
    drop_pulse = {DROP_SOURCES{1'b0}};
    issue_pulse = 1'b0;
    cpl_pulse = 1'b0;
    if (core_reset_cycles > 0) begin
      if (!core_reset)
        core_epoch = core_epoch + 1;
      core_reset = 1'b1;
      core_reset_cycles = core_reset_cycles - 1;
      expected_drops = 32'd0;
      expected_issues = 32'd0;
      expected_completions = 32'd0;
    end else begin
      core_reset = 1'b0;
      if (traffic) begin
        draw(core_draw);
        draw(mask_draw);
        drop_pulse = core_draw[DROP_SOURCES-1:0] & mask_draw[DROP_SOURCES-1:0];
        issue_pulse = core_draw[20];
        cpl_pulse = core_draw[21] & core_draw[22];
        if (hold_changes && core_draw[31:26] == 6'd0)
          hold = !hold;
      end
      drop_pulse = drop_pulse | burst_drops;
      issue_pulse = issue_pulse | burst_issue;
      cpl_pulse = cpl_pulse | burst_cpl;
      burst_drops = {DROP_SOURCES{1'b0}};
      burst_issue = 1'b0;
      burst_cpl = 1'b0;

      // expected counts
      drop_sum = {1'b0, expected_drops};
      for (source = 0; source < DROP_SOURCES; source = source + 1)
        drop_sum = drop_sum + drop_pulse[source];
      expected_drops = drop_sum[32] ? 32'hFFFF_FFFF : drop_sum[31:0];
      expected_issues = expected_issues + issue_pulse;
      expected_completions = expected_completions + cpl_pulse;
    end
  end

  task core_cycles(input integer cycles);
    begin
      repeat (cycles) @(negedge clk);
    end
  endtask

  // depth sampler stand-in
  // a request is answered a few cycles later with the queue and model_depth,
  // or held while depth_stall is set. a newer request replaces a waiting one.
  reg  [11:0] model_depth = 12'd0;
  reg         depth_stall = 1'b0;
  reg         depth_waiting = 1'b0;
  reg  [8:0]  depth_waiting_queue;
  integer     depth_delay = 0;
  integer     depth_requests = 0;

  always @(negedge clk) begin
    depth_valid = 1'b0;
    if (core_reset)
      depth_waiting = 1'b0;
    else if (depth_request === 1'b1) begin
      depth_requests = depth_requests + 1;
      depth_waiting = 1'b1;
      depth_waiting_queue = depth_queue;
      depth_delay = 2 + depth_requests % 4;
    end else if (depth_waiting && !depth_stall) begin
      if (depth_delay > 0)
        depth_delay = depth_delay - 1;
      else begin
        depth_valid = 1'b1;
        depth_sample = {depth_waiting_queue, model_depth};
        depth_waiting = 1'b0;
      end
    end
  end

  // outputs of the core side
  integer resume_count = 0;

  always @(posedge clk) begin
    if (!core_reset && configured && ring_cycle > 8) begin
      if (resume === 1'b1)
        resume_count = resume_count + 1;
      else if (resume !== 1'b0) begin
        $display("error: resume is %b at %0t", resume, $time);
        note_error;
      end
      if (^class_strict === 1'bx) begin
        $display("error: class_strict is %b at %0t", class_strict, $time);
        note_error;
      end
    end
  end

  // held words at the crossings
  // each side may sample the other side's held word only after the word has
  // stood still for the synchronizer's two cycles of the sampling clock.
  // both words move only on rising edges, so each is compared at the falling
  // edge of its own clock and dated to the rising edge before it.
  realtime   config_changed = 0;
  realtime   status_changed = 0;
  reg [15:0]  config_seen;
  reg [127:0] status_seen;

  always @(negedge ring_clk) begin
    if (dut.config_word !== config_seen)
      config_changed = $realtime - ring_period / 2;
    config_seen = dut.config_word;
  end

  always @(negedge clk) begin
    if (dut.status_word !== status_seen)
      status_changed = $realtime - core_period / 2;
    status_seen = dut.status_word;
  end

  always @(posedge clk) begin
    if (dut.u_core.config_take === 1'b1 && $realtime - config_changed < 2 * core_period) begin
      $display("error: config_word taken %0t after it changed at %0t", $realtime - config_changed, $time);
      note_error;
    end
  end

  always @(posedge ring_clk) begin
    if (dut.u_registers.status_load === 1'b1 && $realtime - status_changed < 2 * ring_period) begin
      $display("error: status_word copied %0t after it changed at %0t", $realtime - status_changed, $time);
      note_error;
    end
  end

  // ring monitor
  // every byte leaves one ring_clk cycle after it came in, except the data
  // bytes of a read of node 0, which the read tasks check. each ring cycle
  // also keeps the expected core counts for the age checks.
  reg [7:0]  sampled_in;
  reg        sampled_reset;
  reg        sampled_replaced;
  integer    model_index = 0;
  reg        model_read = 1'b0;
  reg [7:0]  out_log [0:HISTORY-1];
  reg [31:0] drops_history [0:HISTORY-1];
  reg [31:0] issues_history [0:HISTORY-1];
  reg [31:0] completions_history [0:HISTORY-1];
  reg        hold_history [0:HISTORY-1];
  integer    epoch_history [0:HISTORY-1];
  reg        checking = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    sampled_in = ring_in;
    sampled_reset = ring_reset;
    sampled_replaced = 1'b0;
    if (ring_reset)
      model_index = 0;
    else if (model_index == 0) begin
      if (ring_in[7]) begin
        model_index = 1;
        model_read = (ring_in[6] == 1'b0) && (ring_in[5:0] == 6'd0);
      end
    end else begin
      sampled_replaced = model_read && (model_index >= 2);
      model_index = (model_index == 5) ? 0 : model_index + 1;
    end
    drops_history[ring_cycle % HISTORY] = expected_drops;
    issues_history[ring_cycle % HISTORY] = expected_issues;
    completions_history[ring_cycle % HISTORY] = expected_completions;
    hold_history[ring_cycle % HISTORY] = hold;
    epoch_history[ring_cycle % HISTORY] = core_reset ? -1 : core_epoch;
  end

  always @(negedge ring_clk) begin
    out_log[ring_cycle % HISTORY] = ring_out;
    if (checking) begin
      if (sampled_reset && ring_out !== 8'h00) begin
        $display("error: ring_out %h in ring reset at %0t", ring_out, $time);
        note_error;
      end else if (!sampled_reset && !sampled_replaced && ring_out !== sampled_in) begin
        $display("error: ring_out %h, expected %h passed through at %0t", ring_out, sampled_in, $time);
        note_error;
      end
    end
  end

  // ring frames
  integer frame_start;

  task send_frame(input [7:0] header, input [7:0] address, input [31:0] data, input release_reset);
    integer k;
    begin
      for (k = 0; k < 6; k = k + 1) begin
        @(negedge ring_clk);
        if (k == 0) begin
          frame_start = ring_cycle + 1;
          if (release_reset)
            ring_reset = 1'b0;
        end
        case (k)
          0:       ring_in = header;
          1:       ring_in = address;
          2:       ring_in = data[31:24];
          3:       ring_in = data[23:16];
          4:       ring_in = data[15:8];
          default: ring_in = data[7:0];
        endcase
      end
    end
  endtask

  task ring_idle(input integer cycles);
    begin
      repeat (cycles) begin
        @(negedge ring_clk);
        ring_in = 8'h00;
      end
    end
  endtask

  task frame_data(input integer start, output [31:0] data);
    begin
      #1;
      data = {out_log[(start + 2) % HISTORY], out_log[(start + 3) % HISTORY],
              out_log[(start + 4) % HISTORY], out_log[(start + 5) % HISTORY]};
    end
  endtask

  task ring_write(input [7:0] address, input [31:0] data);
    begin
      send_frame(WRITE_HEADER, address, data, 1'b0);
      ring_idle(1);
    end
  endtask

  task ring_read(input [7:0] address, output [31:0] data);
    begin
      send_frame(READ_HEADER, address, 32'h0000_0000, 1'b0);
      ring_idle(1);
      frame_data(frame_start, data);
    end
  endtask

  task expect_read(input [7:0] address, input [31:0] expected);
    reg [31:0] value;
    begin
      ring_read(address, value);
      checks = checks + 1;
      if (value !== expected) begin
        $display("error: read %h gave %h, expected %h at %0t", address, value, expected, $time);
        note_error;
      end
    end
  endtask

  // counter reads against the history of the expected counts
  task check_count(input [7:0] address, input [31:0] value, input integer snapshot);
    integer oldest;
    integer cycle;
    reg [31:0] low;
    reg [31:0] high;
    reg        steady;
    begin
      oldest = snapshot - age_limit;
      steady = 1'b1;
      for (cycle = oldest; cycle <= snapshot; cycle = cycle + 1)
        if (epoch_history[cycle % HISTORY] != epoch_history[snapshot % HISTORY])
          steady = 1'b0;
      if (steady) begin
        checks = checks + 1;
        case (address)
          DROPS_ADDRESS: begin
            low = drops_history[oldest % HISTORY];
            high = drops_history[snapshot % HISTORY];
          end
          ISSUES_ADDRESS: begin
            low = issues_history[oldest % HISTORY];
            high = issues_history[snapshot % HISTORY];
          end
          default: begin
            low = completions_history[oldest % HISTORY];
            high = completions_history[snapshot % HISTORY];
          end
        endcase
        if (value < low || value > high) begin
          $display("error: read %h gave %0d, expected %0d to %0d at %0t", address, value, low, high, $time);
          note_error;
        end
      end
    end
  endtask

  task check_status(input [31:0] value, input integer snapshot);
    integer cycle;
    reg seen_low;
    reg seen_high;
    begin
      seen_low = 1'b0;
      seen_high = 1'b0;
      for (cycle = snapshot - age_limit; cycle <= snapshot; cycle = cycle + 1) begin
        if (hold_history[cycle % HISTORY])
          seen_high = 1'b1;
        else
          seen_low = 1'b1;
      end
      checks = checks + 1;
      if (value[31:1] != 31'd0 || (value[0] && !seen_high) || (!value[0] && !seen_low)) begin
        $display("error: STATUS read %h at %0t", value, $time);
        note_error;
      end
    end
  endtask

  task read_counters;
    reg [31:0] value;
    begin
      ring_read(DROPS_ADDRESS, value);
      check_count(DROPS_ADDRESS, value, frame_start + 2);
      ring_read(ISSUES_ADDRESS, value);
      check_count(ISSUES_ADDRESS, value, frame_start + 2);
      ring_read(CPL_ADDRESS, value);
      check_count(CPL_ADDRESS, value, frame_start + 2);
      ring_read(STATUS_ADDRESS, value);
      check_status(value, frame_start + 2);
    end
  endtask

  // core side waits
  integer latency;
  integer worst_latency = 0;

  task expect_class(input [3:0] expected, input integer written, input integer limit);
    begin
      while (class_strict !== expected && ring_cycle - written <= limit + 1)
        @(negedge ring_clk);
      latency = ring_cycle - written;
      checks = checks + 1;
      if (class_strict !== expected || latency > limit) begin
        $display("error: class_strict %h after %0d ring cycles, expected %h at %0t", class_strict, latency, expected, $time);
        note_error;
      end
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endtask

  task expect_resume(input integer expected, input integer written, input integer limit);
    begin
      while (resume_count < expected && ring_cycle - written <= limit + 1)
        @(negedge ring_clk);
      latency = ring_cycle - written;
      if (latency > worst_latency)
        worst_latency = latency;
      ring_idle(limit);
      checks = checks + 1;
      if (resume_count != expected || latency > limit) begin
        $display("error: %0d resume pulses after %0d ring cycles, expected %0d at %0t", resume_count, latency, expected, $time);
        note_error;
      end
    end
  endtask

  task write_class(input [31:0] data);
    begin
      ring_write(CLASS_ADDRESS, data);
      expect_class(data[3:0], frame_start + 5, latency_limit);
    end
  endtask

  // register model
  reg [3:0]  model_class;
  reg [31:0] model_scratch;

  task check_registers;
    begin
      expect_read(ID_ADDRESS, BLOCK_ID);
      expect_read(CTRL_ADDRESS, 32'd0);
      expect_read(CLASS_ADDRESS, {28'd0, model_class});
      expect_read(SCRATCH_ADDRESS, model_scratch);
    end
  endtask

  // scenarios
  reg [31:0] value;
  reg [31:0] pattern;
  integer    index;
  integer    offset;
  integer    resumes_before;
  integer    reset_end;
  integer    stride;
  reg [3:0]  old_class;
  reg [3:0]  new_class;

  task test_power_up;
    begin
      expect_class(4'hF, ring_cycle, latency_limit);
      ring_idle(age_limit);
      expect_read(STATUS_ADDRESS, 32'd1);
      expect_read(DROPS_ADDRESS, 32'd0);
      expect_read(ISSUES_ADDRESS, 32'd0);
      expect_read(CPL_ADDRESS, 32'd0);
      check_registers;
      if (resume_count != 0) begin
        $display("error: resume pulse after power-up");
        note_error;
      end
    end
  endtask

  task test_registers;
    begin
      // scratch patterns
      pattern = 32'hA5A5_5A5A;
      for (index = 0; index < 8; index = index + 1) begin
        ring_write(SCRATCH_ADDRESS, pattern);
        model_scratch = pattern;
        expect_read(SCRATCH_ADDRESS, model_scratch);
        draw(pattern);
      end
      ring_write(SCRATCH_ADDRESS, 32'hFFFF_FFFF);
      expect_read(SCRATCH_ADDRESS, 32'hFFFF_FFFF);
      ring_write(SCRATCH_ADDRESS, 32'h8000_0001);
      model_scratch = 32'h8000_0001;
      expect_read(SCRATCH_ADDRESS, model_scratch);

      // class modes keep four bits
      write_class(32'hFFFF_FFF5);
      model_class = 4'h5;
      expect_read(CLASS_ADDRESS, 32'h0000_0005);

      // read-only and unused addresses
      ring_write(ID_ADDRESS, 32'h0000_0000);
      ring_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
      ring_write(DROPS_ADDRESS, 32'h1234_5678);
      ring_write(ISSUES_ADDRESS, 32'h1234_5678);
      ring_write(CPL_ADDRESS, 32'h1234_5678);
      ring_write(DEPTH_ADDRESS, 32'hFFFF_FFFF);
      ring_write(8'h28, 32'hFFFF_FFFF);
      ring_write(8'h1D, 32'h0BAD_0BAD);
      ring_write(8'h9C, 32'h0BAD_0BAD);
      ring_write(8'hA8, 32'h0000_0000);
      ring_write(8'h0A, 32'h0000_0000);
      check_registers;
      expect_read(STATUS_ADDRESS, 32'd1);
      expect_read(DROPS_ADDRESS, 32'd0);
      expect_read(ISSUES_ADDRESS, 32'd0);
      expect_read(CPL_ADDRESS, 32'd0);
      expect_read(SELECT_ADDRESS, 32'd0);
      expect_read(DEPTH_ADDRESS, 32'd0);
      expect_read(8'h28, 32'd0);
      expect_read(8'h3C, 32'd0);
      expect_read(8'h88, 32'd0);
      expect_read(8'hFC, 32'd0);
      expect_read(8'h01, 32'd0);
      expect_read(8'h1E, 32'd0);
      expect_read(8'h0B, 32'd0);
      if (class_strict !== model_class) begin
        $display("error: class_strict moved on writes to other addresses");
        note_error;
      end
    end
  endtask

  task test_other_nodes;
    reg [7:0] node_header;
    begin
      resumes_before = resume_count;
      for (index = 0; index < 8; index = index + 1) begin
        node_header = 8'h80 | ((index < 6) ? (1 << index) : (index == 6) ? 8'h3F : 8'h25);
        send_frame(node_header | 8'h40, SCRATCH_ADDRESS, 32'hDEAD_BEEF, 1'b0);
        send_frame(node_header | 8'h40, CLASS_ADDRESS, 32'h0000_0000, 1'b0);
        send_frame(node_header | 8'h40, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
        send_frame(node_header, ID_ADDRESS, 32'h80C1_FF80, 1'b0);
        ring_idle(1);
        frame_data(frame_start, value);
        checks = checks + 1;
        if (value !== 32'h80C1_FF80) begin
          $display("error: frame to node %0d changed to %h", index, value);
          note_error;
        end
      end
      send_frame(8'hFF, SCRATCH_ADDRESS, 32'h0000_0000, 1'b0);
      ring_idle(1);

      // stray bytes between frames, and frames back to back
      @(negedge ring_clk);
      ring_in = 8'h35;
      @(negedge ring_clk);
      ring_in = 8'h7F;
      send_frame(WRITE_HEADER, SCRATCH_ADDRESS, 32'h0102_0304, 1'b0);
      send_frame(READ_HEADER, SCRATCH_ADDRESS, 32'hFFFF_FFFF, 1'b0);
      send_frame(8'hC1, SCRATCH_ADDRESS, 32'h9999_9999, 1'b0);
      index = frame_start;
      send_frame(READ_HEADER, ID_ADDRESS, 32'h0000_0000, 1'b0);
      ring_idle(1);
      frame_data(frame_start, value);
      checks = checks + 1;
      if (value !== BLOCK_ID) begin
        $display("error: ID read back to back gave %h", value);
        note_error;
      end
      frame_data(index - 6, value);
      checks = checks + 1;
      if (value !== 32'h0102_0304) begin
        $display("error: SCRATCH read back to back gave %h", value);
        note_error;
      end
      model_scratch = 32'h0102_0304;
      check_registers;
      ring_idle(latency_limit);
      checks = checks + 1;
      if (resume_count != resumes_before || class_strict !== model_class) begin
        $display("error: frames to other nodes reached the core");
        note_error;
      end
    end
  endtask

  task test_class_mode;
    begin
      for (index = 0; index < 16; index = index + 1) begin
        draw(pattern);
        write_class(pattern);
        model_class = pattern[3:0];
        expect_read(CLASS_ADDRESS, {28'd0, model_class});
      end

      // back to back, the last one wins
      send_frame(WRITE_HEADER, CLASS_ADDRESS, 32'h0000_0003, 1'b0);
      send_frame(WRITE_HEADER, CLASS_ADDRESS, 32'h0000_000C, 1'b0);
      ring_idle(1);
      expect_class(4'hC, frame_start + 5, latency_limit);
      model_class = 4'hC;
      ring_idle(latency_limit);
      checks = checks + 1;
      if (class_strict !== model_class) begin
        $display("error: class_strict %h after back-to-back writes", class_strict);
        note_error;
      end
    end
  endtask

  task test_resume;
    begin
      resumes_before = resume_count;
      ring_write(CTRL_ADDRESS, 32'h0000_0001);
      expect_resume(resumes_before + 1, frame_start + 5, latency_limit);
      expect_read(CTRL_ADDRESS, 32'd0);

      resumes_before = resume_count;
      ring_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
      expect_resume(resumes_before + 1, frame_start + 5, latency_limit);

      resumes_before = resume_count;
      ring_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
      expect_resume(resumes_before, frame_start + 5, latency_limit);

      resumes_before = resume_count;
      write_class(32'h0000_0006);
      model_class = 4'h6;
      expect_resume(resumes_before, frame_start + 5, latency_limit);

      // two RESUME writes back to back give two pulses
      resumes_before = resume_count;
      send_frame(WRITE_HEADER, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
      send_frame(WRITE_HEADER, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
      ring_idle(1);
      expect_resume(resumes_before + 2, frame_start + 5, latency_limit);

      // RESUME with a class mode change right behind it
      resumes_before = resume_count;
      send_frame(WRITE_HEADER, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
      send_frame(WRITE_HEADER, CLASS_ADDRESS, 32'h0000_0009, 1'b0);
      ring_idle(1);
      model_class = 4'h9;
      expect_class(model_class, frame_start + 5, latency_limit);
      expect_resume(resumes_before + 1, frame_start + 5, latency_limit);
      check_registers;
    end
  endtask

  task test_counters;
    begin
      traffic = 1'b1;
      hold_changes = 1'b1;
      for (index = 0; index < 12; index = index + 1) begin
        read_counters;
        draw(pattern);
        ring_idle(pattern % 8);
      end
      traffic = 1'b0;
      ring_idle(age_limit + 2);
      expect_read(DROPS_ADDRESS, expected_drops);
      expect_read(ISSUES_ADDRESS, expected_issues);
      expect_read(CPL_ADDRESS, expected_completions);
      expect_read(STATUS_ADDRESS, {31'd0, hold});
      hold_changes = 1'b0;
      hold = 1'b1;
      ring_idle(age_limit + 2);
      expect_read(STATUS_ADDRESS, 32'd1);
      hold = 1'b0;
      ring_idle(age_limit + 2);
      expect_read(STATUS_ADDRESS, 32'd0);
    end
  endtask

  task set_counts(input [31:0] drops, input [31:0] issues, input [31:0] completions);
    begin
      @(negedge clk);
      dut.u_core.drops = drops;
      dut.u_core.issues = issues;
      dut.u_core.completions = completions;
      expected_drops = drops;
      expected_issues = issues;
      expected_completions = completions;
    end
  endtask

  task burst(input [DROP_SOURCES-1:0] drops, input issue, input completion);
    begin
      @(posedge clk);
      burst_drops = drops;
      burst_issue = issue;
      burst_cpl = completion;
      core_cycles(2);
      ring_idle(age_limit + 2);
    end
  endtask

  task test_limits;
    begin
      // saturation and wrapping, with every drop source at once
      set_counts(32'hFFFF_FFF0, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
      ring_idle(age_limit + 2);
      expect_read(DROPS_ADDRESS, 32'hFFFF_FFF0);
      expect_read(ISSUES_ADDRESS, 32'hFFFF_FFFE);
      expect_read(CPL_ADDRESS, 32'hFFFF_FFFF);
      burst({DROP_SOURCES{1'b1}}, 1'b1, 1'b1);
      expect_read(DROPS_ADDRESS, 32'hFFFF_FFF0 + DROP_SOURCES);
      expect_read(ISSUES_ADDRESS, 32'hFFFF_FFFF);
      expect_read(CPL_ADDRESS, 32'h0000_0000);
      burst({DROP_SOURCES{1'b1}}, 1'b1, 1'b0);
      expect_read(DROPS_ADDRESS, 32'hFFFF_FFFF);
      expect_read(ISSUES_ADDRESS, 32'h0000_0000);
      burst({{(DROP_SOURCES - 1){1'b0}}, 1'b1}, 1'b0, 1'b1);
      expect_read(DROPS_ADDRESS, 32'hFFFF_FFFF);
      expect_read(CPL_ADDRESS, 32'h0000_0001);
      burst({1'b1, {(DROP_SOURCES - 1){1'b0}}}, 1'b0, 1'b0);
      expect_read(DROPS_ADDRESS, 32'hFFFF_FFFF);
      set_counts(32'd0, 32'd0, 32'd0);
      burst({DROP_SOURCES{1'b1}}, 1'b0, 1'b0);
      expect_read(DROPS_ADDRESS, DROP_SOURCES);
    end
  endtask

  // a ring reset lands at a different point of a configuration transfer each
  // time, or in the middle of a frame. the core must keep running and then
  // take the defaults.
  reg with_resume;

  task test_ring_reset;
    begin
      traffic = 1'b1;
      for (offset = -3; offset < 14; offset = offset + 1) begin
        old_class = model_class;
        new_class = old_class ^ 4'h5;
        with_resume = (offset >= 0) && offset[0];
        ring_write(SCRATCH_ADDRESS, 32'h5555_AAAA);
        resumes_before = resume_count;
        if (offset < 0) begin
          @(negedge ring_clk);
          ring_in = WRITE_HEADER;
          @(negedge ring_clk);
          ring_in = CLASS_ADDRESS;
          repeat (-offset) begin
            @(negedge ring_clk);
            ring_in = {4'h8, new_class};
          end
        end else begin
          if (with_resume)
            send_frame(WRITE_HEADER, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
          send_frame(WRITE_HEADER, CLASS_ADDRESS, {28'd0, new_class}, 1'b0);
          ring_idle(offset);
        end
        @(negedge ring_clk);
        ring_reset = 1'b1;
        repeat (4) begin
          draw(pattern);
          ring_in = pattern[7:0] | 8'h80;
          @(negedge ring_clk);
          ring_in = 8'h00;
          checks = checks + 1;
          if (class_strict !== old_class && class_strict !== new_class) begin
            $display("error: class_strict %h in ring reset, offset %0d", class_strict, offset);
            note_error;
          end
        end
        ring_reset = 1'b0;
        reset_end = ring_cycle + 1;
        expect_class(4'hF, reset_end, latency_limit - 2);
        model_class = 4'hF;
        model_scratch = 32'd0;
        check_registers;
        read_counters;
        checks = checks + 1;
        if (resume_count - resumes_before > (with_resume ? 1 : 0)) begin
          $display("error: %0d resume pulses around a ring reset, offset %0d", resume_count - resumes_before, offset);
          note_error;
        end
        write_class({28'd0, old_class});
        model_class = old_class;
      end
      traffic = 1'b0;
      ring_idle(age_limit + 2);
      expect_read(DROPS_ADDRESS, expected_drops);
      expect_read(ISSUES_ADDRESS, expected_issues);
      expect_read(CPL_ADDRESS, expected_completions);
    end
  endtask

  // a core reset lands at a different point of both transfers each time. reads
  // around it must show the counts from before the reset or zero, never a mix.
  task test_core_reset;
    reg [31:0] count_before;
    integer    read_index;
    begin
      stride = (12 * ring_period) / (16 * core_period);
      if (stride < 1)
        stride = 1;
      for (offset = 0; offset < 16; offset = offset + 1) begin
        ring_write(SCRATCH_ADDRESS, 32'hC3C3_3C3C ^ offset);
        model_scratch = 32'hC3C3_3C3C ^ offset;
        set_counts(32'd0, 32'hFFFF_FF00 | offset, 32'd0);
        count_before = expected_issues;
        ring_idle(age_limit + 2);
        expect_read(ISSUES_ADDRESS, count_before);
        old_class = model_class;
        new_class = old_class ^ 4'hA;
        resumes_before = resume_count;
        with_resume = offset[0];
        if (with_resume) begin
          new_class = old_class;
          send_frame(WRITE_HEADER, CTRL_ADDRESS, 32'h0000_0001, 1'b0);
        end else begin
          send_frame(WRITE_HEADER, CLASS_ADDRESS, {28'd0, new_class}, 1'b0);
        end
        model_class = new_class;
        fork
          begin
            core_cycles(offset * stride);
            core_reset_cycles = 4;
          end
          begin
            for (read_index = 0; read_index < 6; read_index = read_index + 1) begin
              ring_read(ISSUES_ADDRESS, value);
              checks = checks + 1;
              if (value !== count_before && value !== 32'd0) begin
                $display("error: ISSUE_COUNT read %h around a core reset, offset %0d", value, offset);
                note_error;
              end
            end
          end
        join
        ring_idle(age_limit + 2);
        checks = checks + 1;
        if (class_strict !== 4'hF && class_strict !== new_class) begin
          $display("error: class_strict %h after a core reset, offset %0d", class_strict, offset);
          note_error;
        end
        if (resume_count - resumes_before > (with_resume ? 1 : 0)) begin
          $display("error: %0d resume pulses around a core reset, offset %0d", resume_count - resumes_before, offset);
          note_error;
        end
        check_registers;
        expect_read(ISSUES_ADDRESS, 32'd0);
        expect_read(DROPS_ADDRESS, 32'd0);
        expect_read(CPL_ADDRESS, 32'd0);

        // the next RESUME brings the class modes
        resumes_before = resume_count;
        ring_write(CTRL_ADDRESS, 32'h0000_0001);
        expect_class(model_class, frame_start + 5, latency_limit);
        expect_resume(resumes_before + 1, frame_start + 5, latency_limit);
      end
    end
  endtask

  task test_frame_after_ring_reset;
    begin
      set_counts(32'h0000_0011, 32'h0000_0022, 32'h0000_0033);
      hold = 1'b1;
      ring_idle(age_limit + 2);
      expect_read(ISSUES_ADDRESS, 32'h0000_0022);

      // the first copy lands after this read, which shows the reset value
      @(negedge ring_clk);
      ring_reset = 1'b1;
      ring_idle(4);
      send_frame(READ_HEADER, ISSUES_ADDRESS, 32'h0000_0000, 1'b1);
      ring_idle(1);
      frame_data(frame_start, value);
      checks = checks + 1;
      if (value !== 32'd0) begin
        $display("error: ISSUE_COUNT read in the first cycle after ring reset gave %h", value);
        note_error;
      end
      model_class = 4'hF;
      model_scratch = 32'd0;
      expect_read(ISSUES_ADDRESS, 32'h0000_0022);
      expect_read(DROPS_ADDRESS, 32'h0000_0011);
      expect_read(CPL_ADDRESS, 32'h0000_0033);
      expect_read(STATUS_ADDRESS, 32'h0000_0001);

      @(negedge ring_clk);
      ring_reset = 1'b1;
      ring_idle(4);
      send_frame(WRITE_HEADER, SCRATCH_ADDRESS, 32'h1357_9BDF, 1'b1);
      ring_idle(1);
      model_scratch = 32'h1357_9BDF;
      model_class = 4'hF;
      expect_read(SCRATCH_ADDRESS, model_scratch);
      @(negedge ring_clk);
      ring_reset = 1'b1;
      ring_idle(4);
      model_scratch = 32'd0;
      send_frame(READ_HEADER, ID_ADDRESS, 32'h0000_0000, 1'b1);
      ring_idle(1);
      frame_data(frame_start, value);
      checks = checks + 1;
      if (value !== BLOCK_ID) begin
        $display("error: ID read in the first cycle after ring reset gave %h", value);
        note_error;
      end
      expect_class(4'hF, frame_start, latency_limit);
      check_registers;
    end
  endtask

  // queue depth sampling against the stand-in
  integer requests_before;

  task expect_no_requests(input [8*24-1:0] when);
    begin
      ring_idle(latency_limit + 2);
      requests_before = depth_requests;
      ring_idle(2 * age_limit);
      checks = checks + 1;
      if (depth_requests != requests_before || dut.u_core.depth_held !== 22'd0) begin
        $display("error: %0d depth requests, held sample %h %0s at %0t", depth_requests - requests_before,
                 dut.u_core.depth_held, when, $time);
        note_error;
      end
    end
  endtask

  task expect_sample(input [8:0] queue, input [11:0] depth);
    begin
      ring_idle(latency_limit + 2 * age_limit);
      expect_read(DEPTH_ADDRESS, {1'b1, 6'd0, queue, 4'd0, depth});
    end
  endtask

  task test_queue_depth;
    begin
      // select and enable, reserved bits read as zero
      expect_no_requests("while disabled");
      model_depth = 12'd37;
      ring_write(SELECT_ADDRESS, 32'h8000_01A5);
      expect_read(SELECT_ADDRESS, 32'h8000_01A5);
      expect_sample(9'h1A5, 12'd37);
      model_depth = 12'hFFF;
      ring_write(SELECT_ADDRESS, 32'hFFFF_FE0C);
      expect_read(SELECT_ADDRESS, 32'h8000_000C);
      expect_sample(9'h00C, 12'hFFF);
      checks = checks + 1;
      if (depth_queue !== 9'h00C) begin
        $display("error: depth_queue %h, expected 00c", depth_queue);
        note_error;
      end

      // a clear shows at once, and the core drops its sample and stops asking
      ring_write(SELECT_ADDRESS, 32'h7FFF_FE0C);
      expect_read(DEPTH_ADDRESS, 32'd0);
      expect_read(SELECT_ADDRESS, 32'h0000_000C);
      expect_no_requests("after a clear");

      // a sample that comes back after the clear is not taken
      depth_stall = 1'b1;
      ring_write(SELECT_ADDRESS, 32'h8000_0003);
      ring_idle(latency_limit + 2 * age_limit);
      ring_write(SELECT_ADDRESS, 32'h0000_0003);
      ring_idle(latency_limit + 2);
      depth_stall = 1'b0;
      expect_no_requests("after a late sample");

      // the first sample after ENABLE sets VALID
      model_depth = 12'd5;
      ring_write(SELECT_ADDRESS, 32'h8000_0100);
      expect_sample(9'h100, 12'd5);

      // a core reset clears VALID, and sampling waits for the next configuration write
      core_reset_cycles = 4;
      expect_no_requests("after a core reset");
      expect_read(DEPTH_ADDRESS, 32'd0);
      expect_read(SELECT_ADDRESS, 32'h8000_0100);
      resumes_before = resume_count;
      ring_write(CTRL_ADDRESS, 32'h0000_0001);
      expect_resume(resumes_before + 1, frame_start + 5, latency_limit);
      expect_sample(9'h100, 12'd5);

      // a ring reset returns both registers at once and ends sampling
      @(negedge ring_clk);
      ring_reset = 1'b1;
      ring_idle(4);
      send_frame(READ_HEADER, DEPTH_ADDRESS, 32'h0000_0000, 1'b1);
      ring_idle(1);
      frame_data(frame_start, value);
      checks = checks + 1;
      if (value !== 32'd0) begin
        $display("error: QUEUE_DEPTH read in the first cycle after ring reset gave %h", value);
        note_error;
      end
      model_class = 4'hF;
      model_scratch = 32'd0;
      expect_read(SELECT_ADDRESS, 32'd0);
      expect_read(DEPTH_ADDRESS, 32'd0);
      expect_no_requests("after a ring reset");
    end
  endtask

  // watchdog
  initial begin
    #(400_000_000);
    $display("ct_ring_tb: watchdog");
    $fatal(1);
  end

  // main sequence
  initial begin
    if (!$value$plusargs("ring_period=%d", ring_period))
      ring_period = 10000;
    if (!$value$plusargs("core_period=%d", core_period))
      core_period = 1176;
    if (!$value$plusargs("core_offset=%d", core_offset))
      core_offset = 337;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("age_limit=%d", age_limit))
      age_limit = 16;
    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = 16;
    random_state = 32'h9E37_79B9 ^ seed;
    model_class = 4'hF;
    model_scratch = 32'd0;

    // both resets at power-up, the core released first
    core_reset_cycles = (3 * ring_period) / core_period + 4;
    configured = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_reset = 1'b0;
    checking = 1'b1;

    test_power_up;
    test_registers;
    test_other_nodes;
    test_class_mode;
    test_resume;
    test_counters;
    test_limits;
    test_ring_reset;
    test_core_reset;
    test_frame_after_ring_reset;
    test_queue_depth;

    $display("ct_ring_tb: ring %0d ps, core %0d ps, seed %0d, %0d checks, %0d errors, worst latency %0d ring cycles",
             ring_period, core_period, seed, checks, errors, worst_latency);
    if (errors != 0)
      $fatal(1);
    $display("ct_ring_tb: PASS");
    $finish;
  end

endmodule
