// Upolu-BRX burst receiver
module upolu_brx
  import brx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     adc_valid,
  input  logic [BLOCK_BITS-1:0]    adc_data,
  input  logic                     burst_start,
  input  logic                     burst_end,
  input  logic [6:0]               burst_preamble,
  output logic                     soft_valid,
  output logic                     soft_first,
  output logic                     soft_last,
  output logic [SOFT_BUS_BITS-1:0] soft_data,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [ADDR_BITS-1:0]     reg_addr,
  input  logic [DATA_BITS-1:0]     reg_wdata,
  output logic                     reg_ack,
  output logic [DATA_BITS-1:0]     reg_rdata,
  input  logic                     scan_en,
  input  logic [8:0]               scan_in,
  output logic [8:0]               scan_out
);

  // synchronize the resets
  logic reset;
  logic reg_reset;

  brx_reset_synchronizer u_clk_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  brx_reset_synchronizer u_reg_reset (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // settings and status
  logic [1:0]  passes;
  logic        payload_adapt;
  logic        wander_en;
  logic        nlms_en;
  logic [2:0]  nlms_step;
  logic [2:0]  wander_step;
  logic [4:0]  slicer_level;
  logic [4:0]  gain_target;
  logic [23:0] tap_init;
  logic [7:0]  dc_value;
  logic [7:0]  gain_value;
  logic [23:0] tap_values;
  logic [15:0] wander_value;
  logic        datapath_busy;
  logic        buffer_busy;
  logic [4:0]  queued;
  logic        overflow_event;
  logic [1:0]  error_events;

  // burst buffer
  logic                              issue_valid;
  block_flags_t                      issue_flags;
  logic [BLOCK_BITS+SAMPLE_BITS-1:0] issue_data;
  logic                              load;

  brx_burst_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_preamble (burst_preamble),
    .passes         (passes),
    .payload_adapt  (payload_adapt),
    .wander_en      (wander_en),
    .nlms_en        (nlms_en),
    .issue_valid    (issue_valid),
    .issue_flags    (issue_flags),
    .issue_data     (issue_data),
    .load           (load),
    .queued         (queued),
    .busy           (buffer_busy),
    .overflow_event (overflow_event),
    .error_events   (error_events)
  );

  // lane datapath
  brx_datapath u_datapath (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_flags  (issue_flags),
    .issue_data   (issue_data),
    .load         (load),
    .nlms_step    (nlms_step),
    .wander_step  (wander_step),
    .slicer_level (slicer_level),
    .gain_target  (gain_target),
    .tap_init     (tap_init),
    .dc_value     (dc_value),
    .gain_value   (gain_value),
    .tap_values   (tap_values),
    .wander_value (wander_value),
    .busy         (datapath_busy),
    .soft_valid   (soft_valid),
    .soft_first   (soft_first),
    .soft_last    (soft_last),
    .soft_data    (soft_data)
  );

  // register file
  logic                 access;
  logic                 access_write;
  logic [ADDR_BITS-1:0] access_address;
  logic [DATA_BITS-1:0] access_wdata;
  logic [DATA_BITS-1:0] read_data;

  brx_register_file u_registers (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .buffer_busy    (buffer_busy),
    .datapath_busy  (datapath_busy),
    .queued         (queued),
    .dc_value       (dc_value),
    .gain_value     (gain_value),
    .tap_values     (tap_values),
    .wander_value   (wander_value),
    .soft_valid     (soft_valid),
    .soft_last      (soft_last),
    .overflow_event (overflow_event),
    .error_events   (error_events),
    .passes         (passes),
    .payload_adapt  (payload_adapt),
    .wander_en      (wander_en),
    .nlms_en        (nlms_en),
    .nlms_step      (nlms_step),
    .wander_step    (wander_step),
    .slicer_level   (slicer_level),
    .gain_target    (gain_target),
    .tap_init       (tap_init)
  );

  // register port and crossing
  brx_register_port u_port (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
