// Upolu-BRX register file
module brx_register_file
  import brx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 access,
  input  logic                 access_write,
  input  logic [ADDR_BITS-1:0] access_address,
  input  logic [DATA_BITS-1:0] access_wdata,
  output logic [DATA_BITS-1:0] read_data,
  input  logic                 buffer_busy,
  input  logic                 datapath_busy,
  input  logic [4:0]           queued,
  input  logic [7:0]           dc_value,
  input  logic [7:0]           gain_value,
  input  logic [23:0]          tap_values,
  input  logic [15:0]          wander_value,
  input  logic                 soft_valid,
  input  logic                 soft_last,
  input  logic                 overflow_event,
  input  logic [1:0]           error_events,
  output logic [1:0]           passes,
  output logic                 payload_adapt,
  output logic                 wander_en,
  output logic                 nlms_en,
  output logic [2:0]           nlms_step,
  output logic [2:0]           wander_step,
  output logic [4:0]           slicer_level,
  output logic [4:0]           gain_target,
  output logic [23:0]          tap_init
);

  // register map
  localparam logic [ADDR_BITS-1:0] ID_ADDRESS = 16'h0000;
  localparam logic [ADDR_BITS-1:0] CONTROL_ADDRESS = 16'h0001;
  localparam logic [ADDR_BITS-1:0] STEP_ADDRESS = 16'h0002;
  localparam logic [ADDR_BITS-1:0] LEVEL_ADDRESS = 16'h0003;
  localparam logic [ADDR_BITS-1:0] TAP_INIT_ADDRESS = 16'h0004;
  localparam logic [ADDR_BITS-1:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [ADDR_BITS-1:0] ESTIMATE_ADDRESS = 16'h0009;
  localparam logic [ADDR_BITS-1:0] TAPS_ADDRESS = 16'h000A;
  localparam logic [ADDR_BITS-1:0] WANDER_ADDRESS = 16'h000B;
  localparam logic [ADDR_BITS-1:0] BURSTS_ADDRESS = 16'h0010;
  localparam logic [ADDR_BITS-1:0] OVERFLOWS_ADDRESS = 16'h0011;
  localparam logic [ADDR_BITS-1:0] ERRORS_ADDRESS = 16'h0012;
  localparam logic [ADDR_BITS-1:0] BLOCKS_ADDRESS = 16'h0013;
  localparam logic [DATA_BITS-1:0] ID_VALUE = 32'h4252_5801;

  // Mask the TAPS fields of tap positions that this size does not use.
  localparam logic [23:0] TAP_MASK = {
    {6{TAP_FIRST + TAPS > 2}},
    {6{TAP_FIRST + TAPS > 1}},
    {6{TAP_FIRST + TAPS > 0}},
    {6{TAP_FIRST < 0}}
  };

  // decode the held address
  logic config_address;

  assign config_address = (access_address >= CONTROL_ADDRESS) & (access_address <= TAP_INIT_ADDRESS);

  // Delay writes by one cycle, so that the clock gate enable is a register.
  logic write_pending;
  logic config_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      config_write <= 1'b0;
    end else begin
      write_pending <= access & access_write;
      config_write <= access & access_write & config_address;
    end
  end

  // gate the settings
  logic config_clk;

  brx_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  logic [5:0] tap_field [4];

  always_ff @(posedge config_clk) begin
    if (reset) begin
      passes <= 2'd3;
      payload_adapt <= 1'b0;
      wander_en <= 1'b1;
      nlms_en <= 1'b1;
      nlms_step <= 3'd5;
      wander_step <= 3'd3;
      slicer_level <= 5'd16;
      gain_target <= 5'd16;
      tap_field[0] <= 6'd0;
      tap_field[1] <= 6'd16;
      tap_field[2] <= 6'd0;
      tap_field[3] <= 6'd0;
    end else begin
      if (access_address == CONTROL_ADDRESS) begin
        passes <= access_wdata[1:0];
        payload_adapt <= access_wdata[2];
        wander_en <= access_wdata[3];
        nlms_en <= access_wdata[4];
      end
      if (access_address == STEP_ADDRESS) begin
        nlms_step <= access_wdata[2:0];
        wander_step <= access_wdata[10:8];
      end
      if (access_address == LEVEL_ADDRESS) begin
        slicer_level <= access_wdata[4:0];
        gain_target <= access_wdata[12:8];
      end
      if (access_address == TAP_INIT_ADDRESS) begin
        tap_field[0] <= access_wdata[5:0];
        tap_field[1] <= access_wdata[13:8];
        tap_field[2] <= access_wdata[21:16];
        tap_field[3] <= access_wdata[29:24];
      end
    end
  end

  assign tap_init = {tap_field[3], tap_field[2], tap_field[1], tap_field[0]};

  // Count on the ungated clock, since events come in any cycle. A clear and
  // events in one cycle leave the count at the number of events.
  logic [15:0] burst_count;
  logic [15:0] overflow_count;
  logic [15:0] error_count;
  logic [31:0] block_count;
  logic [16:0] overflow_sum;
  logic [16:0] error_sum;
  logic        clear_bursts;
  logic        clear_overflows;
  logic        clear_errors;
  logic        clear_blocks;

  assign clear_bursts = write_pending & (access_address == BURSTS_ADDRESS);
  assign clear_overflows = write_pending & (access_address == OVERFLOWS_ADDRESS);
  assign clear_errors = write_pending & (access_address == ERRORS_ADDRESS);
  assign clear_blocks = write_pending & (access_address == BLOCKS_ADDRESS);

  // Add OVERFLOWS and ERRORS one bit wider and hold them at 0xFFFF on a
  // carry, which also stops ERRORS at 0xFFFE plus two errors in one cycle.
  assign overflow_sum = 17'(clear_overflows ? 16'd0 : overflow_count) + 17'(overflow_event);
  assign error_sum = 17'(clear_errors ? 16'd0 : error_count) + 17'(error_events);

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_count <= '0;
      overflow_count <= '0;
      error_count <= '0;
      block_count <= '0;
    end else begin
      burst_count <= (clear_bursts ? 16'd0 : burst_count) + {15'd0, soft_valid & soft_last};
      overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      block_count <= (clear_blocks ? 32'd0 : block_count) + {31'd0, soft_valid};
    end
  end

  // select the read word
  logic [23:0] tap_word;

  assign tap_word = tap_values & TAP_MASK;

  always_comb begin
    case (access_address)
      ID_ADDRESS: read_data = ID_VALUE;
      CONTROL_ADDRESS: read_data = {27'd0, nlms_en, wander_en, payload_adapt, passes};
      STEP_ADDRESS: read_data = {21'd0, wander_step, 5'd0, nlms_step};
      LEVEL_ADDRESS: read_data = {19'd0, gain_target, 3'd0, slicer_level};
      TAP_INIT_ADDRESS: read_data = {2'd0, tap_field[3], 2'd0, tap_field[2], 2'd0, tap_field[1], 2'd0, tap_field[0]};
      STATUS_ADDRESS: read_data = {23'd0, queued, 3'd0, buffer_busy | datapath_busy};
      ESTIMATE_ADDRESS: read_data = {16'd0, gain_value, dc_value};
      TAPS_ADDRESS: read_data = {2'd0, tap_word[23:18], 2'd0, tap_word[17:12], 2'd0, tap_word[11:6], 2'd0, tap_word[5:0]};
      WANDER_ADDRESS: read_data = {16'd0, wander_value};
      BURSTS_ADDRESS: read_data = {16'd0, burst_count};
      OVERFLOWS_ADDRESS: read_data = {16'd0, overflow_count};
      ERRORS_ADDRESS: read_data = {16'd0, error_count};
      BLOCKS_ADDRESS: read_data = block_count;
      default: read_data = '0;
    endcase
  end

endmodule
