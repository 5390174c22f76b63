// Upolu-BRX burst buffer
module brx_burst_buffer
  import brx_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              adc_valid,
  input  logic [BLOCK_BITS-1:0]             adc_data,
  input  logic                              burst_start,
  input  logic                              burst_end,
  input  logic [6:0]                        burst_preamble,
  input  logic [1:0]                        passes,
  input  logic                              payload_adapt,
  input  logic                              wander_en,
  input  logic                              nlms_en,
  output logic                              issue_valid,
  output block_flags_t                      issue_flags,
  output logic [BLOCK_BITS+SAMPLE_BITS-1:0] issue_data,
  output logic                              load,
  output logic [4:0]                        queued,
  output logic                              busy,
  output logic                              overflow_event,
  output logic [1:0]                        error_events
);

  localparam int COLUMNS = 3;
  localparam int COLUMN_BITS = BLOCK_BITS / COLUMNS;

  logic [1:0]   write_enable;
  logic [6:0]   write_address;
  logic [1:0]   read_enable;
  logic [6:0]   read_address;
  block_flags_t read_flags;
  logic         read_tag;
  logic         drop;
  logic         drop_tag;
  logic         control_busy;

  // scheduler and descriptor queue
  brx_burst_control u_control (
    .clk            (clk),
    .reset          (reset),
    .adc_valid      (adc_valid),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_preamble (burst_preamble),
    .passes         (passes),
    .payload_adapt  (payload_adapt),
    .wander_en      (wander_en),
    .nlms_en        (nlms_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_flags     (read_flags),
    .read_tag       (read_tag),
    .drop           (drop),
    .drop_tag       (drop_tag),
    .load           (load),
    .queued         (queued),
    .busy           (control_busy),
    .overflow_event (overflow_event),
    .error_events   (error_events)
  );

  // capture the block at the pins and hold it for the write
  logic [BLOCK_BITS-1:0] input_data;
  logic [BLOCK_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    input_data <= adc_data;
    write_data <= input_data;
  end

  // store the ring in two banks of three columns
  logic [COLUMN_BITS-1:0] bank_data [2][COLUMNS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      brx_sram_128x64 u_sram (
        .clk           (clk),
        .write_enable  (write_enable[bank]),
        .write_address (write_address),
        .write_data    (write_data[column*COLUMN_BITS +: COLUMN_BITS]),
        .read_enable   (read_enable[bank]),
        .read_address  (read_address),
        .read_data     (bank_data[bank][column])
      );
    end
  end

  // RD second cycle
  logic         read_valid;
  logic         rd_valid;
  logic         rd_bank;
  block_flags_t rd_flags;
  logic         rd_tag;

  assign read_valid = |read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_flags <= '0;
      rd_tag <= 1'b0;
    end else begin
      rd_valid <= read_valid & ~(drop & (read_tag == drop_tag));
      rd_flags <= read_flags;
      rd_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= read_enable[1];
  end

  // RR read register
  logic                  rr_valid;
  block_flags_t          rr_flags;
  logic                  rr_tag;
  logic [BLOCK_BITS-1:0] rr_data;
  logic                  rr_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rr_valid <= 1'b0;
      rr_flags <= '0;
      rr_tag <= 1'b0;
    end else begin
      rr_valid <= rd_valid & ~(drop & (rd_tag == drop_tag));
      rr_flags <= rd_flags;
      rr_tag <= rd_tag;
    end
  end

  // Clock RR only in the cycle after a read, the SRAM data being valid only then.
  brx_clock_gate u_rr_gate (
    .clk       (clk),
    .enable    (rd_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (rr_clk)
  );

  // select the bank of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_select
    always_ff @(posedge rr_clk) begin
      rr_data[column*COLUMN_BITS +: COLUMN_BITS] <= rd_bank ? bank_data[1][column] : bank_data[0][column];
    end
  end

  // LA look-ahead register
  logic                  la_valid;
  block_flags_t          la_flags;
  logic                  la_tag;
  logic [BLOCK_BITS-1:0] la_data;
  logic                  la_clk;

  // LA is empty or leaves whenever RR holds a block, so RR always moves on.
  always_ff @(posedge clk) begin
    if (reset) begin
      la_valid <= 1'b0;
      la_flags <= '0;
      la_tag <= 1'b0;
    end else if (rr_valid) begin
      la_valid <= ~(drop & (rr_tag == drop_tag));
      la_flags <= rr_flags;
      la_tag <= rr_tag;
    end else if (issue_valid) begin
      la_valid <= 1'b0;
    end else begin
      la_valid <= la_valid & ~(drop & (la_tag == drop_tag));
    end
  end

  // clock LA when RR moves on
  brx_clock_gate u_la_gate (
    .clk       (clk),
    .enable    (rr_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (la_clk)
  );

  always_ff @(posedge la_clk) begin
    la_data <= rr_data;
  end

  // issue LA to the gain stage with RR's lane 0 as lane 24
  assign issue_valid = la_valid & (la_flags.last | rr_valid);
  assign issue_flags = la_flags;
  assign issue_data = {rr_data[SAMPLE_BITS-1:0], la_data};

  assign busy = control_busy | rd_valid | rr_valid | la_valid;

endmodule
