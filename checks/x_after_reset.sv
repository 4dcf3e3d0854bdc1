`timescale 1ns / 1ps

`ifndef SPEC_REVISION
`define SPEC_REVISION 2
`endif
`ifndef DENSITY_TOP
`define DENSITY_TOP density_engine
`endif

module x_after_reset_tb;

  // CLOCKS AND RESETS
  localparam real CLK_HALF_NS = `CLK_PERIOD_NS / 2;   // CLK_PERIOD_NS from the design description
  localparam real REG_CLK_HALF_NS = 10.0;
  localparam real RESET_LOW_NS = 80.0;       // the specification's minimum for both resets
  localparam int RESET_ACTS_EDGES = 3;       // two synchronizer stages and the reset tree
  localparam int READY_LIMIT = 16;           // clk cycles from the reset's release
  localparam int STALL_LIMIT = 1024;         // clk cycles a bin may wait, at 512 words a bank
  localparam int ACCESS_LIMIT = 64;          // reg_clk cycles
  localparam int TRIGGER_LIMIT = 64;         // clk cycles after the spectrum
  localparam real WATCHDOG_NS = 500000.0;
  localparam int REPORTED_MISSES = 4;        // per output

  // REGISTER MAP
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h001;
  localparam bit [11:0] COMMAND = 12'h002;
  localparam bit [11:0] TRIGGER_COUNT = 12'h009;
  localparam bit [11:0] LAST_TRIGGER = 12'h00B;
  localparam bit [11:0] MASK = 12'h100;
  localparam bit [15:0] ID_TAG = 16'h4445;
  localparam bit [7:0] ID_VERSION = 8'(`SPEC_REVISION);   // of the specification that the RTL builds
  localparam bit [31:0] COMMAND_READOUT = 32'h2;

  // Both resets are low from time 0 and every other input is driven. Registers and
  // SRAM words start unknown.
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic fft_valid = 0;
  logic fft_last = 0;
  logic [17:0] fft_i = 0;
  logic [17:0] fft_q = 0;
  logic bmp_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire fft_ready;
  wire bmp_valid;
  wire bmp_last;
  wire [63:0] bmp_data;
  wire trig_hit;
  wire [7:0] trig_bin;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  `DENSITY_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fft_valid(fft_valid),
    .fft_last(fft_last),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_ready(fft_ready),
    .bmp_valid(bmp_valid),
    .bmp_last(bmp_last),
    .bmp_data(bmp_data),
    .bmp_ready(bmp_ready),
    .trig_hit(trig_hit),
    .trig_bin(trig_bin),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  // Outputs are sampled at the falling edge of their own clock, once the reset
  // has passed its synchronizers. scan_out is left out: with test_mode low it
  // shows the last register of its chain, which can hold SRAM data that no
  // reset clears.
  localparam int CLK_OUTPUTS = 4;
  localparam int REG_CLK_OUTPUTS = 1;
  localparam int OUTPUTS = CLK_OUTPUTS + REG_CLK_OUTPUTS;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"fft_ready", "bmp_valid", "bmp_last", "trig_hit", "reg_ack"};

  wire [CLK_OUTPUTS-1:0] clk_outputs = {trig_hit, bmp_last, bmp_valid, fft_ready};
  wire [REG_CLK_OUTPUTS-1:0] reg_clk_outputs = {reg_ack};

  int clk_edges = 0;
  int reg_clk_edges = 0;
  int clk_samples = 0;
  int reg_clk_samples = 0;
  int unknown [OUTPUTS];
  longint first_unknown_ns [OUTPUTS];

  always @(posedge clk) clk_edges++;
  always @(posedge reg_clk) reg_clk_edges++;

  function automatic void judge(int index, logic value);
    if (!$isunknown(value)) begin
      return;
    end
    if (unknown[index] == 0) begin
      first_unknown_ns[index] = longint'($realtime);
    end
    unknown[index]++;
    if (unknown[index] <= REPORTED_MISSES) begin
      $error("%s is %b at %0.3f ns, after reset has acted", OUTPUT_NAME[index], value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (clk_edges >= RESET_ACTS_EDGES) begin
      clk_samples++;
      for (int index = 0; index < CLK_OUTPUTS; index++) begin
        judge(index, clk_outputs[index]);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_edges >= RESET_ACTS_EDGES) begin
      reg_clk_samples++;
      for (int index = 0; index < REG_CLK_OUTPUTS; index++) begin
        judge(CLK_OUTPUTS + index, reg_clk_outputs[index]);
      end
    end
  end

  // TRAFFIC MONITORS
  int triggers = 0;
  logic [7:0] last_trigger_bin = 0;
  int readout_words = 0;
  int readout_lasts = 0;

  always @(posedge clk) begin
    if (trig_hit === 1'b1) begin
      triggers++;
      last_trigger_bin = trig_bin;
    end
    if (bmp_valid === 1'b1 && bmp_ready === 1'b1) begin
      readout_words++;
      if (bmp_last === 1'b1) begin
        readout_lasts++;
      end
    end
  end

  // REGISTER PORT
  // Inputs change at the falling edge, and a level read there holds until the next
  // rising edge.
  task automatic access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        $fatal(1, "access to %03h not acknowledged within %0d reg_clk cycles", address, ACCESS_LIMIT);
      end
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        $fatal(1, "reg_ack of the access to %03h stayed high", address);
      end
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    access(0, address, 0, value);
    if (value !== expected) begin
      $error("register %03h reads %h, expected %h", address, value, expected);
    end
  endtask

  // FFT INPUT
  // A sweep of deeper banks takes longer, so the limit follows the depth in ID.
  int stall_limit = STALL_LIMIT;

  task automatic send_bin(bit [17:0] i, bit [17:0] q, bit last);
    int waited = 0;
    @(negedge clk);
    fft_valid = 1;
    fft_i = i;
    fft_q = q;
    fft_last = last;
    while (fft_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > stall_limit) begin
        $fatal(1, "a bin waited %0d clk cycles for fft_ready", waited);
      end
    end
    @(negedge clk);
    fft_valid = 0;
    fft_last = 0;
  endtask

  // RUN
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
  end

  initial begin
    int waited;
    int failed;
    bit [31:0] id;
    int readout_length;

    // Both resets low for their minimum length, released together.
    #(RESET_LOW_NS);
    rst_n = 1;
    reg_rst_n = 1;

    waited = 0;
    while (fft_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > READY_LIMIT) begin
        $fatal(1, "fft_ready not high within %0d clk cycles of the reset's release", READY_LIMIT);
      end
    end

    // The readout length follows the bank depth code and the bank count in ID.
    access(0, ID, 0, id);
    if (id[31:16] !== ID_TAG || id[7:0] !== ID_VERSION) begin
      $error("ID reads %h", id);
    end
    readout_length = (8 << id[15:14]) * int'(id[13:8]) * 64;
    stall_limit = STALL_LIMIT << id[15:14];

    // Mask words 0 to 3, where only bin 2 is limited, then the trigger.
    for (int word = 0; word < 4; word++) begin
      write_register(MASK + 12'(word), word == 2 ? 32'h0000_0000 : 32'hFFFF_0000);
    end
    write_register(CONTROL, 32'h1);

    // One bin with fft_last frames the input. The next spectrum ends early at bin 3.
    send_bin(0, 0, 1);
    for (int bin = 0; bin < 4; bin++) begin
      send_bin(18'(1000 + 100 * bin), 18'(500), bin == 3);
    end
    repeat (TRIGGER_LIMIT) @(negedge clk);
    expect_register(TRIGGER_COUNT, 32'd1);
    expect_register(LAST_TRIGGER, 32'd2);

    // A whole readout, with bmp_ready toggling.
    write_register(COMMAND, COMMAND_READOUT);
    waited = 0;
    while (readout_lasts == 0) begin
      @(negedge clk);
      bmp_ready = (waited % 5) != 0;
      if (++waited > 4 * readout_length) begin
        $fatal(1, "readout of %0d words did not end", readout_length);
      end
    end
    bmp_ready = 0;
    repeat (8) @(negedge reg_clk);

    // SUMMARY
    if (triggers != 1 || last_trigger_bin != 8'd2) begin
      $error("%0d triggers seen, the last at bin %0d; expected one at bin 2", triggers, last_trigger_bin);
    end
    if (readout_words != readout_length || readout_lasts != 1) begin
      $error("readout gave %0d words and %0d lasts, expected %0d and 1", readout_words, readout_lasts, readout_length);
    end
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("FAIL %s unknown in %0d samples, first at %0d ns", OUTPUT_NAME[index], unknown[index],
                 first_unknown_ns[index]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("X AFTER RESET FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("X AFTER RESET PASS: %0d control outputs known in %0d clk and %0d reg_clk samples", OUTPUTS,
               clk_samples, reg_clk_samples);
    end
    $finish;
  end

endmodule
