// Upolu-BRX four-state reset check
`timescale 1ps / 1fs

module reset_xcheck_tb;

  localparam real CLK_HALF = 470.5;
  localparam int REG_HALF = 2000;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int AFTER_CYCLES = 20;
  localparam int ACK_TIMEOUT = 64;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_001B;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic [191:0] adc_data = 'x;
  logic         burst_start = 1'bx;
  logic         burst_end = 1'bx;
  logic [6:0]   burst_preamble = 'x;
  logic         soft_valid;
  logic         soft_first;
  logic         soft_last;
  logic [95:0]  soft_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;

  upolu_brx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_preamble (burst_preamble),
    .soft_valid     (soft_valid),
    .soft_first     (soft_first),
    .soft_last      (soft_last),
    .soft_data      (soft_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run both clocks
  always #(CLK_HALF) clk = ~clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Hold each reset for its cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%t] rst_n released", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%t] reg_rst_n released", $realtime);
  end

  // Record the first unknown output
  int    failures = 0;
  string first_failure = "";

  task automatic fail(input string text);
    if (failures == 0) begin
      first_failure = $sformatf("%s at %t", text, $realtime);
      $display("[%t] first failure: %s", $realtime, text);
    end
    failures++;
  endtask

  // Check the outputs just after every clk edge
  bit clk_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit reg_rdata_zero = 1'b0;
  bit reading_control = 1'b0;

  always @(clk) begin
    #1;
    if (clk_checking) begin
      if ($isunknown(soft_valid)) fail($sformatf("soft_valid=%b", soft_valid));
      if ($isunknown(soft_first)) fail($sformatf("soft_first=%b", soft_first));
      if ($isunknown(soft_last)) fail($sformatf("soft_last=%b", soft_last));
      if (soft_valid === 1'b1 && $isunknown(soft_data)) fail($sformatf("soft_data=%h with soft_valid 1", soft_data));
      // Hold soft_data to its reset value, because no block enters after reset.
      if (soft_valid === 1'b0 && soft_data !== '0) fail($sformatf("soft_data=%h with soft_valid 0 after reset", soft_data));
      if ($isunknown(scan_out)) fail($sformatf("scan_out=%b", scan_out));
    end
    if (reg_checking) begin
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack=%b", reg_ack));
      if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata=%h", reg_rdata));
      if (reg_rdata_zero && reg_ack === 1'b0 && reg_rdata !== '0) fail($sformatf("reg_rdata=%h with reg_ack 0 after reset", reg_rdata));
      if (reading_control && reg_ack === 1'b1 && reg_rdata !== CONTROL_RESET) fail($sformatf("CONTROL read %h, not %h", reg_rdata, CONTROL_RESET));
    end
  end

  // Wait for reg_ack to reach a level
  task automatic wait_ack(input logic level, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT && !seen; cycle++) begin
      @(posedge reg_clk);
      #1;
      seen = (reg_ack === level);
    end
  endtask

  // Check, then read CONTROL once
  bit seen;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    $display("[%t] reset check starts, every input X except clocks, resets, scan_en, adc_valid and reg_req", $realtime);
    wait (rst_n === 1'b1);
    @(posedge clk);
    clk_checking = 1'b1;
    $display("[%t] checking the clk outputs at every clk edge", $realtime);
    wait (reg_rst_n === 1'b1);
    @(posedge reg_clk);
    reg_checking = 1'b1;
    reg_rdata_zero = 1'b1;
    $display("[%t] checking the reg_clk outputs too", $realtime);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 50 == 0) begin
        $display("[%t] %0d clk cycles checked, %0d failures", $realtime, cycle, failures);
      end
    end

    // raise the request
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = CONTROL_ADDRESS;
    reg_wdata = '0;
    reg_req = 1'b1;
    reading_control = 1'b1;
    $display("[%t] reading CONTROL", $realtime);
    wait_ack(1'b1, seen);
    if (!seen) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles", ACK_TIMEOUT));
    end else begin
      $display("[%t] reg_ack high, reg_rdata=%h", $realtime, reg_rdata);
    end

    // Stop holding reg_rdata to 0, because it keeps the read value after the access.
    reg_rdata_zero = 1'b0;

    // lower the request
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
    end else begin
      $display("[%t] reg_ack low, access complete", $realtime);
    end
    reading_control = 1'b0;
    reg_write = 1'bx;

    // check a little longer
    repeat (AFTER_CYCLES) @(posedge clk);
    $display("[%t] check ends with %0d failures", $realtime, failures);
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL %s", first_failure);
    end
    $finish(0);
  end

endmodule
