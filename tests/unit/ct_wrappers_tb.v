module ct_wrappers_tb;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  integer errors = 0;
  integer cycle;

  // clock gate
  reg        gate_enable = 1'b0;
  reg        gate_test_enable = 1'b0;
  reg        gate_reset = 1'b0;
  wire       gated_clk;
  reg  [7:0] source_count = 8'd0;
  reg  [7:0] gated_copy = 8'd0;
  reg  [7:0] expected_copy = 8'd0;

  ct_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .reset       (gate_reset),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk)
    source_count <= source_count + 8'd1;

  always @(posedge gated_clk)
    gated_copy <= source_count;

  // reference register on the free clock with a load enable
  always @(posedge clk)
    if (gate_enable | gate_test_enable | gate_reset)
      expected_copy <= source_count;

  // srams
  reg         ram_enable = 1'b0;
  reg         ram_write = 1'b0;
  reg  [7:0]  ram_addr = 8'd0;
  reg  [63:0] ram_write_data = 64'd0;
  wire [63:0] ram64_read_data;
  wire [31:0] ram32_read_data;

  ct_sram_256x64 u_ram64 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram64_read_data)
  );

  ct_sram_256x32 u_ram32 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data[31:0]),
    .read_data  (ram32_read_data)
  );

  // regfiles
  reg         rf_read_enable = 1'b0;
  reg  [6:0]  rf_read_addr = 7'd0;
  reg         rf_write_enable = 1'b0;
  reg  [6:0]  rf_write_addr = 7'd0;
  reg  [63:0] rf_write_data = 64'd0;
  reg  [63:0] rf_write_mask = 64'd0;
  wire [63:0] rf128_read_data;
  wire [45:0] rf32_read_data;

  ct_regfile_128x64 u_rf128 (
    .clk          (clk),
    .read_enable  (rf_read_enable),
    .read_addr    (rf_read_addr),
    .read_data    (rf128_read_data),
    .write_enable (rf_write_enable),
    .write_addr   (rf_write_addr),
    .write_data   (rf_write_data),
    .write_mask   (rf_write_mask)
  );

  ct_regfile_32x46 u_rf32 (
    .clk          (clk),
    .read_enable  (rf_read_enable),
    .read_addr    (rf_read_addr[4:0]),
    .read_data    (rf32_read_data),
    .write_enable (rf_write_enable),
    .write_addr   (rf_write_addr[4:0]),
    .write_data   (rf_write_data[45:0]),
    .write_mask   (rf_write_mask[45:0])
  );

  // synchronizers
  reg  [3:0] sync_in = 4'd0;
  wire [3:0] sync_out;
  reg        rst_n = 1'b1;
  reg        scan_mode = 1'b0;
  wire       sync_reset;

  ct_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  ct_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (sync_reset)
  );

  task check;
    input        condition;
    input [8*40-1:0] what;
    begin
      if (!condition) begin
        errors = errors + 1;
        $display("error at %0t: %0s", $time, what);
      end
    end
  endtask

  task tick;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    // clock gate, random enables
    repeat (3) tick;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      gate_enable = ($random & 3) == 0;
      gate_test_enable = ($random & 15) == 0;
      gate_reset = ($random & 31) == 0;
      tick;
      check(gated_copy === expected_copy, "gated register");
    end
    gate_enable = 1'b0;
    gate_test_enable = 1'b0;
    gate_reset = 1'b0;

    // srams: write, read, hold after write and idle
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = cycle * 13;
      ram_write_data = {$random, $random};
      tick;
      ram_write = 1'b0;
      tick;
      check(ram64_read_data === ram_write_data, "sram 64 read");
      check(ram32_read_data === ram_write_data[31:0], "sram 32 read");
      ram_enable = 1'b0;
      ram_addr = ram_addr + 8'd1;
      tick;
      check(ram64_read_data === ram_write_data, "sram 64 idle hold");
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_write_data = ~ram_write_data;
      tick;
      check(ram64_read_data === ~ram_write_data, "sram 64 write hold");
      check(ram32_read_data === ~ram_write_data[31:0], "sram 32 write hold");
    end
    ram_enable = 1'b0;
    ram_write = 1'b0;

    // regfiles: full write, masked write, same-edge read returns old word
    rf_write_enable = 1'b1;
    rf_write_addr = 7'd5;
    rf_write_data = 64'h0123_4567_89ab_cdef;
    rf_write_mask = {64{1'b1}};
    tick;
    rf_write_data = 64'hffff_ffff_ffff_ffff;
    rf_write_mask = 64'h0000_0f00_0000_00f0;
    rf_read_enable = 1'b1;
    rf_read_addr = 7'd5;
    tick;
    rf_write_enable = 1'b0;
    check(rf128_read_data === 64'h0123_4567_89ab_cdef, "regfile 128 old word");
    check(rf32_read_data === 46'h0567_89ab_cdef, "regfile 32 old word");
    tick;
    check(rf128_read_data === 64'h0123_4f67_89ab_cdff, "regfile 128 masked word");
    check(rf32_read_data === 46'h0f67_89ab_cdff, "regfile 32 masked word");
    rf_read_enable = 1'b0;
    rf_read_addr = 7'd6;
    tick;
    check(rf128_read_data === 64'h0123_4f67_89ab_cdff, "regfile 128 hold");

    // ct_sync: two edges
    sync_in = 4'ha;
    tick;
    check(sync_out !== 4'ha, "sync after one edge");
    tick;
    check(sync_out === 4'ha, "sync after two edges");

    // reset sync: acts from the third edge after rst_n falls
    tick;
    check(sync_reset === 1'b0, "reset idle");
    @(negedge clk);
    rst_n = 1'b0;
    tick;
    check(sync_reset === 1'b0, "reset after one edge");
    tick;
    check(sync_reset === 1'b1, "reset after two edges");
    scan_mode = 1'b1;
    rst_n = 1'b1;
    #1;
    check(sync_reset === 1'b0, "reset in scan mode");
    scan_mode = 1'b0;
    tick;
    check(sync_reset === 1'b1, "reset release after one edge");
    tick;
    check(sync_reset === 1'b0, "reset release after two edges");

    if (errors == 0)
      $display("ct_wrappers_tb PASS");
    else
      $fatal(1, "ct_wrappers_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
