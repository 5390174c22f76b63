// Upolu-BRX scan flush
`timescale 1ps / 1ps

module scan_flush_tb;

  localparam int PERIOD = 10000;
  localparam int REG_CLK_DELAY = 2500;
  localparam int PATTERN_BITS = 96;
  localparam int REPORT_SHIFTS = 200;
  localparam int ERRORS_SHOWN = 4;

  // CHAINS, LONGEST and one flush_chain call for each chain
  `include "scan_chains.svh"

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         adc_valid;
  logic [191:0] adc_data;
  logic         burst_start;
  logic         burst_end;
  logic [6:0]   burst_preamble;
  logic         soft_valid;
  logic         soft_first;
  logic         soft_last;
  logic [95:0]  soft_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  int chains_done = 0;
  int chains_failed = 0;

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

  // Enter shift mode
  // The functional inputs stay unknown, so that any path from them into a
  // chain shows up as an unknown bit at scan_out.
  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    adc_valid = 1'bx;
    adc_data = 'x;
    burst_start = 1'bx;
    burst_end = 1'bx;
    burst_preamble = 'x;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  // Run both clocks at the shift period
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_DELAY);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Give the bit that enters a chain at each shift
  // A 0011 run, a walking one and a walking zero, then zeros. Before the
  // first bit the chain holds the flops' unknown start state.
  function automatic logic pattern_bit(input int index);
    if (index < 0) begin
      return 1'bx;
    end
    if (index < 64) begin
      return index[1];
    end
    if (index < 80) begin
      return index == 72;
    end
    if (index < PATTERN_BITS) begin
      return index != 88;
    end
    return 1'b0;
  endfunction

  // Shift one chain and compare scan_out after every edge
  // The bit that entered on edge n leaves the last flop on edge n + length - 1
  // and is read at the falling edge after it.
  task automatic flush_chain(input int chain, input int length, input logic inverts, input logic on_reg_clk);
    int errors;
    int index;
    logic expected;
    logic observed;
    errors = 0;
    scan_in[chain] = pattern_bit(0);
    for (int shift = 0; shift < length + PATTERN_BITS - 1; shift++) begin
      if (on_reg_clk) begin
        @(posedge reg_clk);
        @(negedge reg_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      index = shift - length + 1;
      expected = pattern_bit(index) ^ inverts;
      observed = scan_out[chain];
      if (observed !== expected) begin
        errors++;
        if (errors <= ERRORS_SHOWN) begin
          $display("chain %0d: scan_out[%0d] = %b after shift %0d, expected %b (pattern bit %0d)",
                   chain, chain, observed, shift + 1, expected, index);
        end
      end
      scan_in[chain] = pattern_bit(shift + 1);
    end
    if (errors == 0) begin
      $display("chain %0d: %0d flops, %0d pattern bits out after %0d shifts, %0s, pass",
               chain, length, PATTERN_BITS, length, inverts ? "inverted" : "true");
    end else begin
      $display("chain %0d: %0d flops, %0d wrong bits at scan_out, fail", chain, length, errors);
      chains_failed++;
    end
    $fflush();
    chains_done++;
  endtask

  // Report progress on clk
  initial begin
    for (int shift = REPORT_SHIFTS; shift < LONGEST + PATTERN_BITS; shift += REPORT_SHIFTS) begin
      repeat (REPORT_SHIFTS) @(posedge clk);
      $display("[%0t ps] %0d shifts", $time, shift);
      $fflush();
    end
  end

  // Give the verdict once every chain is done
  initial begin
    wait (chains_done == CHAINS);
    if (chains_failed == 0) begin
      $display("SCAN FLUSH PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", chains_failed, CHAINS);
    end
    $finish;
  end

  // Stop a flush that hangs
  initial begin
    #((LONGEST + PATTERN_BITS + 8) * PERIOD + REG_CLK_DELAY);
    $display("SCAN FLUSH FAIL time-out with %0d of %0d chains done", chains_done, CHAINS);
    $finish;
  end

endmodule
