// Upolu-BRX testbench
`timescale 1ns / 1ps

module upolu_brx_tb;

  // command codes written by model/gen_cases.py
  localparam int OP_NOTE = 'h01;
  localparam int OP_WRITE = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_TRAFFIC = 'h04;
  localparam int OP_WAIT_TRAFFIC = 'h05;
  localparam int OP_AT = 'h06;
  localparam int OP_READ_TRACE = 'h07;
  localparam int OP_WRITE_MARK = 'h08;
  localparam int OP_READ_RANGE = 'h09;
  localparam int OP_RESET_CLK = 'h0A;
  localparam int OP_RESET_REG = 'h0B;
  localparam int OP_FIGURE = 'h0C;
  localparam int OP_TAP_MOVE = 'h0D;
  localparam int OP_LATENCY = 'h0E;
  localparam int OP_WATCHDOG = 'h0F;
  localparam int OP_SOFT_LAPS = 'h10;
  localparam int OP_READ_CLEARED = 'h11;
  localparam int OP_RESET_REG_HELD = 'h12;
  localparam int OP_RESET_CLK_HELD = 'h13;
  localparam int OP_RESET_REG_CUT = 'h14;
  localparam int OP_KEEP_DECISIONS = 'h15;
  localparam int OP_SAME_DECISIONS = 'h16;
  localparam int OP_WANDER_SWING = 'h17;
  localparam int OP_END = 'hFF;

  localparam int AT_CYCLE = 0;
  localparam int AT_REQUEST = 1;
  localparam int AT_ACKNOWLEDGE = 2;

  // access that follows a request held across reg_rst_n
  localparam int NEXT_WRITE = 0;
  localparam int NEXT_READ = 1;
  localparam int NEXT_COUNT = 2;

  // access cut by reg_rst_n and requested again
  localparam int CUT_WRITE = 0;
  localparam int CUT_COUNT_READ = 1;
  localparam int CUT_COUNT_CLEAR = 2;

  // case memories
  localparam int STIM_DEPTH = 32768;
  localparam int SOFT_DEPTH = 16384;
  localparam int COMMAND_DEPTH = 1024;
  localparam int TRACE_DEPTH = 4096;
  localparam int SEGMENT_DEPTH = 65536;
  localparam int DECISION_DEPTH = 4096;

  // limits of the checks
  // Soft values may go on for RESET_PREFIX cycles after rst_n falls, while its synchronizer
  // acts. An acknowledge up to CLK_GRACE after rst_n falls, or REG_GRACE after reg_rst_n
  // falls, can still belong to an access that finished before the reset, because the
  // ready level crosses the same kind of synchronizer as the acknowledge. Both windows are
  // three reg_clk cycles, so reg_ack is low from the third edge after a reset falls.
  localparam int RESET_PREFIX = 5;
  localparam int LATE_LIMIT = 64;
  localparam int ACK_TIMEOUT = 600;
  localparam int RANGE_MARGIN = 3;
  localparam int TRACE_MARGIN = 4;
  localparam int READY_HOLDOFF = 16;
  localparam logic [15:0] WANDER_ADDRESS = 16'h000B;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.3;
  localparam real CLK_GRACE = 3 * REG_PERIOD;
  localparam real REG_GRACE = 3 * REG_PERIOD;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.941;

  // design ports
  logic adc_valid = 1'b0;
  logic [191:0] adc_data = '0;
  logic burst_start = 1'b0;
  logic burst_end = 1'b0;
  logic [6:0] burst_preamble = '0;
  logic soft_valid;
  logic soft_first;
  logic soft_last;
  logic [95:0] soft_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  upolu_brx dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .burst_start(burst_start),
    .burst_end(burst_end),
    .burst_preamble(burst_preamble),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .soft_data(soft_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [203:0] stim [STIM_DEPTH];
  logic [159:0] expected [SOFT_DEPTH];
  logic [255:0] commands [COMMAND_DEPTH];
  logic [31:0] trace [TRACE_DEPTH];
  string test_name;

  // end of run, and outputs judged only once the first reset has acted
  bit finished = 1'b0;
  bit started = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t ps] mismatch: %s", $time, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // The decision and swing checks fail the run at its end, so that every burst's count and
  // swing is reported.
  int late_failures = 0;

  task automatic fail_at_end(input string message);
    late_failures++;
    $display("[%0t ps] mismatch: %s", $time, message);
  endtask

  // compute clock from +period_ns, register clock at 4 ns with its own phase
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // cycle count: during clk cycle k, cycle holds k
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reset history for the output and handshake checks
  real clk_reset_fall = 0.0;
  real clk_reset_rise = -1.0;
  real reg_reset_fall = 0.0;
  real ack_rise = 0.0;
  int ack_rise_cycle = 0;
  int ack_rises = 0;

  always @(posedge rst_n) clk_reset_rise = $realtime;

  // no acknowledge while either domain is in reset, nor before ready returns
  always @(posedge reg_ack) begin
    ack_rise = $realtime;
    ack_rise_cycle = cycle;
    ack_rises++;
    if (!rst_n && $realtime > clk_reset_fall + CLK_GRACE)
      fail($sformatf("reg_ack rose %0.3f ns into a clk reset", $realtime - clk_reset_fall));
    if (rst_n && clk_reset_rise >= clk_reset_fall && $realtime > clk_reset_fall + CLK_GRACE
        && $realtime < clk_reset_rise + READY_HOLDOFF * period_ns)
      fail($sformatf("reg_ack rose %0.3f ns after a clk reset ended, before ready",
                     $realtime - clk_reset_rise));
    if (!reg_rst_n && $realtime > reg_reset_fall + REG_GRACE)
      fail("reg_ack rose during a reg_clk reset");
  end

  always @(posedge reg_clk) begin
    if (started && !reg_rst_n && $realtime > reg_reset_fall + REG_GRACE && (reg_ack || reg_rdata != '0))
      fail($sformatf("reg_ack %0b reg_rdata %08h during a reg_clk reset", reg_ack, reg_rdata));
  end

  // segment state shared by the driver, the checker and the command process
  bit segment_request = 1'b0;
  bit segment_active = 1'b0;
  int segment_start = 0;
  int stim_first = 0;
  int stim_count = 0;
  int stim_repeat = 1;
  int soft_next = 0;
  int soft_end = 0;
  int lap_first = 0;
  int soft_lap = 0;
  int soft_laps = 1;
  int soft_lap_cycles = 0;
  int segment_length = 0;
  int delivered = 0;
  bit reset_seen = 1'b0;
  bit stopped = 1'b0;
  int reset_cycle = 0;
  int last_end_cycle = -1;
  int last_soft_last = -1;
  int unsigned outputs_before [SEGMENT_DEPTH];
  int soft_checked = 0;

  // decisions of the segment's soft values at the ports, and of a payload kept before
  logic [23:0] decisions [DECISION_DEPTH];
  logic [23:0] kept_decisions [DECISION_DEPTH];
  int decided = 0;
  int kept = 0;
  bit payload_begun = 1'b0;
  bit payload_ended = 1'b0;

  // drive one block per cycle from the stimulus
  always @(posedge clk) begin
    int index;
    logic [203:0] word;
    if (segment_request) begin
      segment_request = 1'b0;
      segment_active = 1'b1;
      segment_start = cycle + 1;
      index = 0;
    end else begin
      index = cycle + 1 - segment_start;
    end
    word = '0;
    if (segment_active && index >= 0 && index < stim_count * stim_repeat)
      word = stim[stim_first + index % stim_count];
    adc_data <= word[191:0];
    adc_valid <= word[192];
    burst_start <= word[193];
    burst_end <= word[194];
    burst_preamble <= word[201:195];
    if (word[192] && word[194])
      last_end_cycle <= cycle + 1;
  end

  // compare the soft values of the cycle that just ended
  always @(posedge clk) begin
    if (started)
      check_cycle();
  end

  task automatic check_cycle();
    int ended;
    int position;
    bit due;
    logic [159:0] entry;
    ended = cycle;
    position = ended - segment_start;
    due = 1'b0;
    entry = '0;
    if (segment_active && position >= 0 && soft_next < soft_end) begin
      entry = expected[soft_next];
      due = int'(entry[159:128]) + soft_lap * soft_lap_cycles == position;
    end
    if (segment_active && position >= 0 && position + 1 < SEGMENT_DEPTH)
      outputs_before[position + 1] = outputs_before[position] + int'(soft_valid);

    // record the sign of every soft value, whatever the model expects
    if (segment_active && soft_valid) begin
      if (decided < DECISION_DEPTH)
        for (int lane = 0; lane < 24; lane++)
          decisions[decided][lane] = soft_data[4 * lane + 3];
      decided++;
      payload_begun |= soft_first;
      payload_ended |= soft_last;
    end
    if (soft_valid && soft_last)
      last_soft_last = ended;

    if (reset_seen && ended >= reset_cycle) begin
      // outputs while the reset synchronizer acts: a prefix of the expected stream
      if (ended <= reset_cycle + RESET_PREFIX && !stopped) begin
        if (due && soft_valid)
          compare_soft(entry, ended, position);
        else if (due)
          stopped = 1'b1;
        else if (soft_valid || soft_first || soft_last)
          fail($sformatf("cycle %0d: soft_valid %0b first %0b last %0b not expected after rst_n",
                         position, soft_valid, soft_first, soft_last));
      end else begin
        stopped = 1'b1;
        soft_next = soft_end;
        if (soft_valid || soft_first || soft_last)
          fail($sformatf("cycle %0d: soft output %0d cycles after rst_n fell", position,
                         ended - reset_cycle));
        if (!rst_n && soft_data != '0)
          fail($sformatf("cycle %0d: soft_data %024h during reset", position, soft_data));
      end
    end else if (due) begin
      if (!soft_valid)
        fail($sformatf("cycle %0d (absolute %0d): soft_valid low, expected a block (first %0b last %0b)",
                       position, ended, entry[96], entry[97]));
      compare_soft(entry, ended, position);
    end else if (soft_valid || soft_first || soft_last) begin
      fail($sformatf("cycle %0d (absolute %0d): unexpected soft_valid %0b first %0b last %0b, next expected at %0d",
                     position, ended, soft_valid, soft_first, soft_last,
                     soft_next < soft_end ? int'(expected[soft_next][159:128]) + soft_lap * soft_lap_cycles
                                          : -1));
    end
  endtask

  task automatic compare_soft(input logic [159:0] entry, input int ended, input int position);
    if (soft_first !== entry[96] || soft_last !== entry[97])
      fail($sformatf("cycle %0d: soft_first %0b soft_last %0b, expected %0b %0b",
                     position, soft_first, soft_last, entry[96], entry[97]));
    for (int lane = 0; lane < 24; lane++) begin
      if (soft_data[4 * lane +: 4] !== entry[4 * lane +: 4])
        fail($sformatf("cycle %0d (absolute %0d) block %0d lane %0d: soft %0d, expected %0d%s",
                       position, ended, soft_checked, lane,
                       $signed(soft_data[4 * lane +: 4]), $signed(entry[4 * lane +: 4]),
                       reset_seen ? $sformatf(", rst_n fell in cycle %0d", reset_cycle - segment_start)
                                  : ""));
    end
    soft_next++;
    delivered++;
    soft_checked++;

    // move to the next lap of a repeated stream
    if (soft_next == soft_end && soft_lap + 1 < soft_laps) begin
      soft_next = lap_first;
      soft_lap++;
    end
  endtask

  // assert a reset and note when, before any monitor can see it; rst_n in a segment
  // switches the checker to the prefix rule
  task automatic assert_clk_reset();
    clk_reset_fall = $realtime;
    if (segment_active) begin
      reset_seen = 1'b1;
      reset_cycle = cycle;
    end
    rst_n = 1'b0;
  endtask

  task automatic assert_reg_reset();
    reg_reset_fall = $realtime;
    reg_rst_n = 1'b0;
  endtask

  // register port: four-phase handshake on reg_clk
  bit abort_access = 1'b0;
  bit request_raised = 1'b0;
  logic [31:0] access_data;
  real access_request_time;
  real access_ack_time;
  real access_release_time;
  int access_request_cycle;
  int access_ack_cycle;
  int access_rises;
  bit access_acked;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input bit raise_now = 1'b0, input int linger = 0);
    int waited;
    if (!raise_now)
      @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    access_request_time = $realtime;
    access_request_cycle = cycle;
    access_acked = 1'b0;
    request_raised = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (abort_access) begin
        request_raised = 1'b0;
        return;
      end
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    access_ack_time = ack_rise;
    access_ack_cycle = cycle;
    access_acked = 1'b1;
    access_data = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));

    // a slow master keeps its request up for a while after the acknowledge
    repeat (linger) begin
      @(posedge reg_clk);
      if (abort_access) begin
        request_raised = 1'b0;
        return;
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (abort_access) begin
        request_raised = 1'b0;
        return;
      end
      if (waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stays high after %04h", address));
    end while (reg_ack !== 1'b0);
    request_raised = 1'b0;
  endtask

  // The access task drives the port at the rising edge of reg_clk, which Icarus shows to the
  // block at the next edge and Verilator can show at the same edge. A sequence whose cycles must
  // hold against a reset drives the port and samples reg_ack at the falling edge instead, where
  // the block never samples or changes them.
  task automatic wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT && level)
        fail($sformatf("no reg_ack for %s", what));
      if (waited > ACK_TIMEOUT && !level)
        fail($sformatf("reg_ack stays high after %s", what));
    end while (reg_ack !== level);
  endtask

  // Access at falling edges, answering each change of reg_ack one cycle later, as a master
  // clocked on the rising edge does. reg_req is first sampled high at the next rising edge, and
  // low at the second rising edge plus linger after the acknowledge. access_rises counts the
  // acknowledges until reg_ack is low.
  task automatic clocked_access(input bit write, input logic [15:0] address,
                                input logic [31:0] data, input int linger = 0,
                                input bit raise_now = 1'b0);
    string what;
    int rises;
    what = $sformatf("%s of %04h", write ? "write" : "read", address);
    if (!raise_now)
      @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    access_request_time = $realtime;
    access_request_cycle = cycle;
    access_acked = 1'b0;
    rises = ack_rises;
    wait_ack(1'b1, what);
    access_ack_time = ack_rise;
    access_ack_cycle = ack_rise_cycle;
    access_acked = 1'b1;
    access_data = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
    repeat (linger + 1) @(negedge reg_clk);
    reg_req <= 1'b0;
    access_release_time = $realtime;
    wait_ack(1'b0, what);
    access_rises = ack_rises - rises;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] value,
                            input logic [31:0] mask);
    access(1'b0, address, '0);
    if (((access_data ^ value) & mask) != '0)
      fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, access_data,
                     value, mask));
  endtask

  // check a counter cleared during traffic against the model's count for a clearing write
  // in each clk cycle of the access
  task automatic check_cleared(input logic [15:0] address, input int start, input int first,
                               input int count, input int request, input int acknowledge);
    int low;
    int high;
    bit found;
    check_read(address, 32'h0, 32'h0);
    low = request - TRACE_MARGIN;
    high = acknowledge + TRACE_MARGIN;
    if (low < first || high >= first + count)
      fail($sformatf("write of %04h at cycles %0d to %0d is outside its table", address, low, high));
    found = 1'b0;
    for (int position = low; position <= high; position++)
      if (trace[start + position - first] == access_data)
        found = 1'b1;
    if (!found)
      fail($sformatf("%04h cleared in cycles %0d to %0d reads %0d, which no clk cycle of the write gives",
                     address, low, high, access_data));
    $display("[%0t ps] %04h cleared in cycles %0d to %0d during traffic reads %0d", $time, address,
             low, high, access_data);
  endtask

  // wait for the start of a segment cycle
  task automatic wait_segment_cycle(input int target);
    int now;
    @(posedge clk);
    while (cycle + 1 - segment_start < target)
      @(posedge clk);
    now = cycle + 1 - segment_start;
    if (now > target + LATE_LIMIT)
      fail($sformatf("command due at segment cycle %0d ran at %0d", target, now));
  endtask

  // Read WANDER back to back from the segment's first soft value to its last, and hold every
  // read within the bound. The payload is found at the ports, not from the model.
  task automatic check_wander_swing(input int bound, input int least_reads);
    int value;
    int lowest;
    int highest;
    int reads;

    // wait for the first payload block
    while (!payload_begun) begin
      @(posedge clk);
      if (cycle - segment_start > segment_length)
        fail("no payload block for the WANDER swing check");
    end

    // read until the last payload block has left
    lowest = 0;
    highest = 0;
    reads = 0;
    while (!payload_ended) begin
      access(1'b0, WANDER_ADDRESS, '0);
      value = int'($signed(access_data[15:0]));
      if (reads == 0 || value < lowest)
        lowest = value;
      if (reads == 0 || value > highest)
        highest = value;
      reads++;
      if (!payload_ended && cycle - segment_start > segment_length)
        fail("no last payload block for the WANDER swing check");
    end

    // judge the swing
    $display("[%0t ps] WANDER during the payload: %0d to %0d in %0d reads, bound %0d", $time,
             lowest, highest, reads, bound);
    if (reads < least_reads)
      fail($sformatf("%0d reads of WANDER during the payload, at least %0d needed", reads,
                     least_reads));
    if (lowest < -bound || highest > bound)
      fail_at_end($sformatf("WANDER swings from %0d to %0d during the payload, bound %0d", lowest,
                            highest, bound));
  endtask

  // keep the decisions of the segment for the next one
  task automatic keep_decisions();
    if (decided == 0 || decided > DECISION_DEPTH)
      fail($sformatf("%0d payload blocks to keep, the bench holds 1 to %0d", decided,
                     DECISION_DEPTH));
    for (int block = 0; block < decided; block++)
      kept_decisions[block] = decisions[block];
    kept = decided;
    $display("[%0t ps] decisions of %0d payload blocks kept", $time, kept);
  endtask

  // compare the decisions of the segment with the kept ones, lane by lane
  task automatic check_same_decisions(input int blocks);
    int differ;
    if (kept != blocks || decided != blocks)
      fail($sformatf("decisions of %0d payload blocks kept and %0d now, expected %0d", kept,
                     decided, blocks));
    differ = 0;
    for (int block = 0; block < blocks; block++)
      differ += $countones(kept_decisions[block] ^ decisions[block]);
    $display("[%0t ps] decisions: %0d of %0d differ from the payload kept", $time, differ,
             24 * blocks);
    if (differ != 0)
      fail_at_end($sformatf("%0d of %0d decisions differ from the payload kept", differ,
                            24 * blocks));
    kept = 0;
  endtask

  // resets of one domain, alone, with or without an access in flight
  task automatic reset_test(input bit clk_domain, input int mode, input bit is_write,
                            input int linger, input int offset_ps, input int hold,
                            input logic [15:0] address, input logic [31:0] data,
                            input logic [31:0] previous, input logic [31:0] after,
                            input logic [31:0] mask);
    real latency;
    real target;
    real fall;
    real rise;
    real acknowledged;
    bit acked;
    int rises;
    string when;
    string edge_name;
    string held;
    string kind;
    latency = 0.0;
    rises = 0;
    kind = is_write ? "write" : "read";
    edge_name = "acknowledge";
    if (mode == AT_REQUEST)
      edge_name = "request";
    held = "";
    if (linger > 0)
      held = ", request held";

    if (mode == AT_CYCLE) begin
      if (clk_domain) begin
        #0.1 assert_clk_reset();
        repeat (hold) @(posedge clk);
        rst_n <= 1'b1;
        check_read(address, after, mask);
        $display("[%0t ps] rst_n for %0d cycles, then a read in the first reg_clk cycle: %08h",
                 $time, hold, access_data);
      end else begin
        @(posedge reg_clk);
        #0.1 assert_reg_reset();
        repeat (hold) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        access(1'b0, address, '0, 1'b1);
        if (((access_data ^ after) & mask) != '0)
          fail($sformatf("read after reg_rst_n gave %08h, expected %08h", access_data, after));
        $display("[%0t ps] reg_rst_n for %0d cycles, then a read in the first cycle: %08h",
                 $time, hold, access_data);
      end
      return;
    end

    // learn the request-to-acknowledge time of this register from an idle port
    if (mode == AT_ACKNOWLEDGE) begin
      check_read(address, previous, mask);
      latency = access_ack_time - access_request_time;
      repeat (8) @(posedge reg_clk);
    end

    fork
      access(is_write, address, data, 1'b0, linger);
      begin
        wait (request_raised);
        target = access_request_time + latency + offset_ps / 1000.0;
        if (target > $realtime)
          #(target - $realtime);
        fall = $realtime;
        if (clk_domain) begin
          assert_clk_reset();
          repeat (hold) @(posedge clk);
          rst_n <= 1'b1;
          @(posedge clk);
        end else begin
          assert_reg_reset();
          rises = ack_rises;
          abort_access = 1'b1;
          reg_req = 1'b0;
          repeat (hold) @(posedge reg_clk);
          abort_access = 1'b0;
          rises = ack_rises - rises;
          reg_rst_n <= 1'b1;
        end
        rise = $realtime;
      end
    join

    acknowledged = access_ack_time;
    acked = access_acked;
    if (clk_domain) begin
      // an acknowledge after the reset means the access took effect after it
      if (acknowledged < fall)
        when = "before";
      else if (acknowledged <= fall + CLK_GRACE)
        when = "around";
      else
        when = "after";
      if (when == "after" && acknowledged < rise + READY_HOLDOFF * period_ns)
        fail("reg_ack before the clk side was ready");
      if (!is_write) begin
        if (when == "before" && access_data != previous
            || when == "around" && access_data != previous && access_data != after
            || when == "after" && access_data != after)
          fail($sformatf("read acknowledged %s rst_n gave %08h (before %08h, reset %08h)", when,
                         access_data, previous, after));
      end
      check_read(address, 32'h0, 32'h0);
      if (is_write) begin
        if (when == "before" && access_data != after
            || when == "around" && access_data != after && access_data != (data & mask)
            || when == "after" && access_data != (data & mask))
          fail($sformatf("write of %08h acknowledged %s rst_n reads %08h (reset %08h)", data & mask,
                         when, access_data, after));
      end
      $display("[%0t ps] rst_n at %0d ps from the %s edge%s: %s acknowledged %s it (%0.3f ns), reads %08h",
               $time, offset_ps, edge_name, held, kind, when,
               acknowledged - fall, access_data);
    end else begin
      // reg_ack may still rise once before the front end's reset acts
      if (rises > 1)
        fail($sformatf("reg_ack rose %0d times after reg_rst_n fell", rises));

      // An access cut before its acknowledge may or may not have taken effect. One whose
      // reg_ack rose after the fall was performed by the clk side, which the reset leaves alone.
      if (acked)
        when = "acknowledged";
      else if (rises > 0)
        when = "acknowledged in reset";
      else
        when = "abandoned";
      acked = acked || rises > 0;
      access(1'b0, address, '0, 1'b1);
      if (is_write && acked && access_data != (data & mask)
          || is_write && !acked && access_data != (data & mask) && access_data != previous
          || !is_write && access_data != previous)
        fail($sformatf("after reg_rst_n %04h reads %08h (before %08h, written %08h)", address,
                       access_data, previous, data & mask));
      $display("[%0t ps] reg_rst_n at %0d ps from the %s edge: %s %s, reads %08h", $time, offset_ps,
               edge_name, kind, when, access_data);
    end
  endtask

  // reg_rst_n at a fixed time after reg_ack of a write rose, while the master may still hold
  // its request. The block samples reg_req low from the second edge after the acknowledge plus
  // delay, and the master raises the next request in the cycle after it sees reg_ack low.
  task automatic reset_reg_held_test(input int next_kind, input int delay, input int hold,
                                     input int offset_ps, input logic [15:0] first_address,
                                     input logic [31:0] first_data,
                                     input logic [31:0] first_after,
                                     input logic [15:0] next_address,
                                     input logic [31:0] next_data,
                                     input logic [31:0] next_after,
                                     input logic [31:0] previous);
    real latency;
    real taken;
    real fall;
    int extra;
    int first_request;
    int first_ack;
    int sample_edge;
    int lowest;
    int highest;
    bit next_write;
    bit fell;
    bit early;
    string kind;
    string when;
    next_write = next_kind == NEXT_WRITE;
    kind = next_write ? "write" : "read";

    // set the register, then time the same kind of access on an idle port
    clocked_access(next_write, next_address, previous);
    repeat (4) @(posedge reg_clk);
    clocked_access(next_write, next_address, previous);
    latency = access_ack_time - access_request_time;
    repeat (4) @(posedge reg_clk);

    fell = 1'b0;
    fork
      begin
        clocked_access(1'b1, first_address, first_data, delay);
        first_request = access_request_cycle;
        first_ack = access_ack_cycle;
        extra = access_rises - 1;

        // A next request raised before the fall is an access that the reset cuts, which this
        // sequence does not test.
        @(negedge reg_clk);
        if (!fell)
          fail($sformatf("bad sequence: %s of %04h raised before reg_rst_n fell", kind,
                         next_address));
        clocked_access(next_write, next_address, next_data, 0, 1'b1);
      end
      begin
        @(posedge reg_ack);
        #(offset_ps / 1000.0);
        fall = $realtime;
        fell = 1'b1;
        assert_reg_reset();
        #(hold * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join

    taken = access_ack_time - access_request_time;
    sample_edge = $rtoi($ceil((access_request_time - fall) / REG_PERIOD));
    early = sample_edge <= 3;
    lowest = access_request_cycle - first_ack;
    highest = access_ack_cycle - first_request + 1;
    when = $sformatf(" first sampled at edge %0d after the fall", sample_edge);
    if (next_kind == NEXT_COUNT)
      when = {when, $sformatf(" (%0d to %0d counted since the clear)", lowest, highest)};
    $display("[%0t ps] reg_rst_n %0d ps after reg_ack, reg_req low %0d cycles after it: %s of %04h%s in %0.3f ns (%0.3f idle), %08h",
             $time, offset_ps, delay, kind, next_address, when, taken, latency, access_data);

    // A request held across the reset starts nothing. The next one, if raised during the
    // reset, is acknowledged after it, which the reset checks of reg_ack cover.
    if (extra != 0)
      fail($sformatf("reg_ack rose %0d more times for the write of %04h held across reg_rst_n",
                     extra, first_address));

    // A request raised after the third edge of the reset is not answered early. The crossing
    // may take one reg_clk cycle less than on the idle port, with the phase of clk. One that
    // the third edge or an earlier one samples is only bound to be taken after the reset.
    if (!early && $rtoi(taken / REG_PERIOD + 0.5) < $rtoi(latency / REG_PERIOD + 0.5) - 1)
      fail($sformatf("%s of %04h after reg_rst_n acknowledged %0.3f ns after its request, %0.3f ns on an idle port",
                     kind, next_address, taken, latency));

    // the next access gives its own data
    if (next_kind == NEXT_READ && access_data != next_after)
      fail($sformatf("read of %04h after reg_rst_n gave %08h, expected %08h", next_address,
                     access_data, next_after));

    // Every clk cycle of the traffic carries one error. The clear takes effect in a cycle
    // between its request and its reg_ack, and the read gives the count of a cycle within it.
    if (next_kind == NEXT_COUNT) begin
      if (access_ack_cycle - segment_start >= stim_count * stim_repeat)
        fail("traffic ended before the counter was read");
      if (access_data < lowest || access_data > highest)
        fail($sformatf("%04h cleared, then read after reg_rst_n, gives %0d, expected %0d to %0d",
                       next_address, access_data, lowest, highest));
    end

    // both writes hold
    if (next_write)
      check_read(next_address, next_after, 32'hFFFF_FFFF);
    if (next_kind != NEXT_COUNT)
      check_read(first_address, first_after, 32'hFFFF_FFFF);
  endtask

  // reg_rst_n while a request raised before it is still high, offset_ps after the request rose
  // or one or two cycles later, so before its acknowledge can rise. The level must start no
  // access however long it stays high. The master lowers it for one cycle, high_cycles after
  // the reset or, with low_edge set, so that that edge after the fall samples it low, and
  // then requests the access again.
  task automatic reset_reg_cut_test(input int cut_kind, input int edges, input int hold,
                                    input int low_edge, input int offset_ps,
                                    input int high_cycles, input logic [15:0] address,
                                    input logic [31:0] data, input logic [31:0] after);
    real raised;
    real fall;
    int rises;
    int held_rises;
    int clear_request;
    int clear_ack;
    int again_request;
    int again_ack;
    int lowest;
    int highest;
    bit write;
    bit fell;
    bit done;
    string kind;
    string low;
    string counted;
    write = cut_kind != CUT_COUNT_READ;
    kind = write ? "write" : "read";

    // clear the counter that the read gives
    clear_request = 0;
    clear_ack = 0;
    if (cut_kind == CUT_COUNT_READ) begin
      clocked_access(1'b1, address, 32'hFFFF_FFFF);
      clear_request = access_request_cycle;
      clear_ack = access_ack_cycle;
    end
    repeat (4) @(posedge reg_clk);

    fell = 1'b0;
    done = 1'b0;
    fork
      begin
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        raised = $realtime;
        rises = ack_rises;

        // hold the request, then lower it for one cycle
        if (low_edge > 0) begin
          wait (fell);
          repeat (low_edge - 1) @(negedge reg_clk);
        end else begin
          wait (done);
          repeat (high_cycles) @(negedge reg_clk);
        end
        held_rises = ack_rises - rises;
        reg_req <= 1'b0;
        clocked_access(write, address, data);
      end
      begin
        @(negedge reg_clk);
        #(offset_ps / 1000.0 + edges * REG_PERIOD);
        fall = $realtime;
        fell = 1'b1;
        assert_reg_reset();
        #(hold * REG_PERIOD);

        // An acknowledge before the reset acts belongs to an access that was already due,
        // which this sequence does not test.
        if (ack_rises != rises && ack_rise < fall + REG_GRACE)
          fail($sformatf("bad sequence: reg_ack rose %0.3f ns from the fall of reg_rst_n, before the reset acted",
                         ack_rise - fall));
        reg_rst_n = 1'b1;
        done = 1'b1;
      end
    join

    again_request = access_request_cycle;
    again_ack = access_ack_cycle;

    // The access raised again gives its own data. Every clk cycle of the traffic carries one
    // error, so a counter shows the cycle in which a read or a clear took effect.
    case (cut_kind)
      CUT_WRITE:
        check_read(address, after, 32'hFFFF_FFFF);
      CUT_COUNT_READ: begin
        lowest = again_request - clear_ack;
        highest = again_ack - clear_request + 1;
      end
      CUT_COUNT_CLEAR: begin
        clocked_access(1'b0, address, '0);
        lowest = access_request_cycle - again_ack;
        highest = access_ack_cycle - again_request + 1;
      end
      default:
        fail($sformatf("unknown cut access %0d", cut_kind));
    endcase
    low = $sformatf("high %0d cycles past the reset", high_cycles);
    if (low_edge > 0)
      low = $sformatf("low at edge %0d after the fall", low_edge);
    counted = "";
    if (cut_kind != CUT_WRITE)
      counted = $sformatf(" (%0d to %0d counted)", lowest, highest);
    $display("[%0t ps] reg_rst_n %0.3f ns after reg_req rose for a %s of %04h, %s: %0d reg_ack, raised again: %04h reads %08h%s",
             $time, fall - raised, kind, address, low, held_rises, address, access_data, counted);

    // nothing until the level has been low
    if (held_rises != 0)
      fail($sformatf("reg_ack rose %0d times for the %s of %04h held high across reg_rst_n",
                     held_rises, kind, address));
    if (cut_kind != CUT_WRITE && access_ack_cycle - segment_start >= stim_count * stim_repeat)
      fail("traffic ended before the counter was read");
    if (cut_kind == CUT_COUNT_READ && (access_data < lowest || access_data > highest))
      fail($sformatf("read of %04h raised again after reg_rst_n gives %0d, expected %0d to %0d",
                     address, access_data, lowest, highest));
    if (cut_kind == CUT_COUNT_CLEAR && (access_data < lowest || access_data > highest))
      fail($sformatf("%04h cleared again after reg_rst_n, then read, gives %0d, expected %0d to %0d",
                     address, access_data, lowest, highest));
  endtask

  // rst_n after reg_ack of a write, before the master lowers reg_req. The write took effect
  // before the reset, so the register reads its reset value afterwards.
  task automatic reset_clk_held_test(input int delay, input int hold, input int offset_ps,
                                     input logic [15:0] address, input logic [31:0] data,
                                     input logic [31:0] after);
    real fall;
    real release_time;
    fork
      begin
        clocked_access(1'b1, address, data, delay);
        release_time = access_release_time;
        clocked_access(1'b0, address, '0);
      end
      begin
        @(posedge reg_ack);
        #(offset_ps / 1000.0);
        fall = $realtime;
        assert_clk_reset();
        #(hold * period_ns);
        rst_n = 1'b1;
      end
    join

    $display("[%0t ps] rst_n %0d ps after reg_ack for %0d cycles, reg_req low %0d cycles after it: %04h reads %08h",
             $time, offset_ps, hold, delay, address, access_data);
    if (fall >= release_time)
      fail($sformatf("bad sequence: rst_n fell %0.3f ns after reg_req was lowered",
                     fall - release_time));
    if (access_data != after)
      fail($sformatf("write of %08h to %04h, rst_n %0d ps after reg_ack for %0d cycles, then %04h reads %08h, expected %08h",
                     data, address, offset_ps, hold, address, access_data, after));
  endtask

  // command fields
  function automatic logic [31:0] field(input int index, input int number);
    return commands[index][32 * number +: 32];
  endfunction

  function automatic string note_text(input int index);
    string text;
    logic [31:0] word;
    byte character;
    text = "";
    for (int number = 1; number <= 7; number++) begin
      word = field(index, number);
      for (int position = 3; position >= 0; position--) begin
        character = byte'(word[8 * position +: 8]);
        text = {text, string'(character)};
      end
    end
    return text;
  endfunction

  // read one case's files and set its watchdog
  real watchdog_deadline = 0.0;
  int watchdog_us = 0;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    foreach (commands[index])
      commands[index] = '0;
    $readmemh({path, ".cmd.hex"}, commands);
    $readmemh({path, ".stim.hex"}, stim);
    $readmemh({path, ".soft.hex"}, expected);
    $readmemh({path, ".trace.hex"}, trace);

    // a run without its case files cannot pass
    if (name == "" || field(0, 0) != OP_WATCHDOG) begin
      fail($sformatf("no case files for +test=%s in tests/cases", name));
      wait (1'b0);
    end
    $display("[%0t ps] test %s, clk period %0.3f ns, reg_clk period %0.1f ns", $time, name,
             period_ns, REG_PERIOD);
    watchdog_us = field(0, 1);
    watchdog_deadline = $realtime + watchdog_us * 1000.0;
  endtask

  // run one case's commands up to its end
  task automatic run_commands();
    int index;
    int op;
    int mode;
    int mark_request;
    int mark_ack;

    mark_request = 0;
    mark_ack = 0;
    for (index = 1; index < COMMAND_DEPTH; index++) begin
      op = int'(field(index, 0) & 32'hFF);
      mode = int'(field(index, 0) >> 8 & 32'hFF);
      case (op)
        OP_NOTE:
          $display("[%0t ps] %s", $time, note_text(index));
        OP_WRITE: begin
          access(1'b1, 16'(field(index, 1)), field(index, 2));
        end
        OP_READ:
          check_read(16'(field(index, 1)), field(index, 2), field(index, 3));
        OP_TRAFFIC: begin
          stim_first = field(index, 1);
          stim_count = field(index, 2);
          stim_repeat = field(index, 7);
          soft_next = field(index, 3);
          soft_end = field(index, 3) + field(index, 4);
          lap_first = soft_next;
          soft_lap = 0;
          segment_length = field(index, 6);
          delivered = 0;
          decided = 0;
          payload_begun = 1'b0;
          payload_ended = 1'b0;
          reset_seen = 1'b0;
          stopped = 1'b0;
          outputs_before[0] = 0;
          @(posedge clk);
          segment_request = 1'b1;
          @(posedge clk);
          while (!segment_active)
            @(posedge clk);
          $display("[%0t ps] traffic: %0d cycles, %0d soft values expected", $time,
                   stim_count * stim_repeat, field(index, 4) * soft_laps);
        end
        OP_WAIT_TRAFFIC: begin
          @(posedge clk);
          while (cycle - segment_start < segment_length || soft_next < soft_end && !stopped)
            @(posedge clk);
          segment_active = 1'b0;
          soft_laps = 1;
          soft_lap_cycles = 0;
          $display("[%0t ps] traffic done: %0d soft values checked%s", $time, delivered,
                   stopped ? ", the rest cut by rst_n" : "");
          repeat (field(index, 1)) @(posedge clk);
        end
        OP_AT:
          wait_segment_cycle(field(index, 1));
        OP_READ_TRACE: begin
          int first;
          int count;
          int low;
          int high;
          bit found;
          access(1'b0, 16'(field(index, 1)), '0);
          first = int'(field(index, 4));
          count = field(index, 5);
          low = access_request_cycle - segment_start - TRACE_MARGIN;
          high = access_ack_cycle - segment_start + TRACE_MARGIN;
          if (low < first || high >= first + count)
            fail($sformatf("read of %04h at cycles %0d to %0d is outside its trace", field(index, 1),
                           low, high));
          found = 1'b0;
          for (int position = low; position <= high; position++)
            if (((trace[field(index, 2) + position - first] ^ access_data) & field(index, 3)) == '0)
              found = 1'b1;
          if (!found)
            fail($sformatf("read of %04h in cycles %0d to %0d gave %08h, the model never holds it",
                           field(index, 1), low, high, access_data));
          $display("[%0t ps] read of %04h during traffic: %08h", $time, field(index, 1), access_data);
        end
        OP_WRITE_MARK: begin
          access(1'b1, 16'(field(index, 1)), field(index, 2));
          mark_request = access_request_cycle - segment_start;
          mark_ack = access_ack_cycle - segment_start;
        end
        OP_READ_RANGE: begin
          int total;
          int low;
          int high;
          total = outputs_before[segment_length];
          low = total - outputs_before[mark_ack + RANGE_MARGIN];
          high = total - outputs_before[mark_request > RANGE_MARGIN ? mark_request - RANGE_MARGIN : 0];
          check_read(16'(field(index, 1)), 32'h0, 32'h0);
          if (access_data < low || access_data > high || access_data == 0)
            fail($sformatf("counter %04h cleared in cycles %0d to %0d reads %0d, expected %0d to %0d",
                           field(index, 1), mark_request, mark_ack, access_data, low, high));
          $display("[%0t ps] counter cleared while counting reads %0d (%0d to %0d)", $time,
                   access_data, low, high);
        end
        OP_SOFT_LAPS: begin
          soft_lap_cycles = field(index, 1);
          soft_laps = field(index, 2);
        end
        OP_READ_CLEARED:
          check_cleared(16'(field(index, 1)), field(index, 2), field(index, 3), field(index, 4),
                        mark_request, mark_ack);
        OP_RESET_CLK, OP_RESET_REG:
          reset_test(op == OP_RESET_CLK, mode & 3, 1'(mode >> 4), int'(field(index, 0) >> 16 & 32'hFF),
                     int'(field(index, 1)), field(index, 2), 16'(field(index, 3)), field(index, 4),
                     field(index, 5), field(index, 6), field(index, 7));
        OP_RESET_REG_HELD:
          reset_reg_held_test(mode, int'(field(index, 0) >> 16 & 32'hFF),
                              int'(field(index, 0) >> 24 & 32'hFF), int'(field(index, 7)),
                              16'(field(index, 1)), field(index, 2), field(index, 3),
                              16'(field(index, 1) >> 16), field(index, 4), field(index, 5),
                              field(index, 6));
        OP_RESET_CLK_HELD:
          reset_clk_held_test(int'(field(index, 0) >> 16 & 32'hFF),
                              int'(field(index, 0) >> 24 & 32'hFF), int'(field(index, 4)),
                              16'(field(index, 1)), field(index, 2), field(index, 3));
        OP_RESET_REG_CUT:
          reset_reg_cut_test(mode, int'(field(index, 0) >> 16 & 32'hFF),
                             int'(field(index, 0) >> 24 & 32'hFF), int'(field(index, 6)),
                             int'(field(index, 4)), int'(field(index, 5)), 16'(field(index, 1)),
                             field(index, 2), field(index, 3));
        OP_KEEP_DECISIONS:
          keep_decisions();
        OP_SAME_DECISIONS:
          check_same_decisions(int'(field(index, 1)));
        OP_WANDER_SWING:
          check_wander_swing(int'(field(index, 1)), int'(field(index, 2)));
        OP_FIGURE: begin
          $display("payload blocks delivered %0d of %0d offered", delivered, field(index, 1));
          $display("FIGURE throughput_pct %0.2f", 100.0 * delivered / field(index, 1));
        end
        OP_TAP_MOVE: begin
          int tap;
          check_read(16'h000A, 32'h0, 32'h0);
          tap = int'($signed(access_data[21:16]));
          if (int'(field(index, 1)) - tap < int'(field(index, 2)))
            fail($sformatf("c(1) moved from %0d to %0d, the model moves it by %0d",
                           int'(field(index, 1)), tap, field(index, 2)));
          $display("[%0t ps] c(1) moved from %0d to %0d, at least %0d steps as in the model", $time,
                   int'(field(index, 1)), tap, field(index, 2));
        end
        OP_LATENCY: begin
          if (last_soft_last - last_end_cycle != int'(field(index, 1)))
            fail($sformatf("soft_last %0d cycles after burst_end, expected %0d",
                           last_soft_last - last_end_cycle, field(index, 1)));
          $display("[%0t ps] soft_last %0d cycles after burst_end", $time,
                   last_soft_last - last_end_cycle);
        end
        OP_END:
          return;
        default:
          fail($sformatf("unknown command %02h at line %0d", op, index));
      endcase
    end
    fail("command list has no end");
  endtask

  // command process
  initial begin
    string names [$];
    string name;
    byte character;

    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "";
    void'($value$plusargs("test=%s", test_name));

    // cases of the run, separated by commas
    name = "";
    for (int position = 0; position < test_name.len(); position++) begin
      character = test_name[position];
      if (character == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(character)};
      end
    end
    names.push_back(name);

    // watchdog of the case in progress
    fork
      forever begin
        #1000.0;
        if ($realtime > watchdog_deadline)
          fail($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    // each case from both resets
    foreach (names[number]) begin
      load_case(names[number]);
      if (number > 0) begin
        assert_clk_reset();
        assert_reg_reset();
      end
      repeat (8) @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      repeat (24) @(posedge clk);
      rst_n <= 1'b1;
      started = 1'b1;
      $display("[%0t ps] resets released", $time);
      run_commands();
    end

    // $finish ends the run only after this time step, so a check that failed in it
    // must not be followed by a pass
    if (late_failures > 0)
      fail($sformatf("%0d decision or WANDER swing checks failed", late_failures));
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t ps] %0d soft values and all register reads matched", $time, soft_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
