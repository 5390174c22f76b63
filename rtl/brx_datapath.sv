// Upolu-BRX lane datapath
module brx_datapath
  import brx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic issue_valid,
  input  block_flags_t issue_flags,
  input  logic [199:0] issue_data,
  input  logic load,
  input  logic [2:0] nlms_step,
  input  logic [2:0] wander_step,
  input  logic [4:0] slicer_level,
  input  logic [4:0] gain_target,
  input  logic [23:0] tap_init,
  output logic [7:0] dc_value,
  output logic [7:0] gain_value,
  output logic [23:0] tap_values,
  output logic [15:0] wander_value,
  output logic busy,
  output logic soft_valid,
  output logic soft_first,
  output logic soft_last,
  output logic [95:0] soft_data
);

  localparam int LANE_COUNT = LANES + LOOKAHEAD;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic wander;
    logic taps;
    logic payload;
    logic payload_first;
    logic payload_last;
  } front_control_t;

  typedef struct packed {
    logic valid;
    logic wander;
    logic taps;
    logic payload;
    logic payload_first;
    logic payload_last;
  } back_control_t;

  front_control_t issue_control;
  front_control_t g2_control;
  front_control_t g3_control;
  front_control_t w0_control;
  back_control_t f1_control;
  back_control_t f2_control;
  back_control_t sl_control;
  back_control_t r1_control;
  logic r2_wander;
  logic r2_taps;
  logic bc_wander;
  logic n3_taps;
  logic tb_taps;

  logic load_pending;
  logic loaded;
  logic lane_request;
  logic training_request;
  logic lane_enable;
  logic training_enable;
  logic lane_clk;
  logic training_clk;

  logic estimator_request;
  logic estimator_active;
  logic [7:0] estimate_dc;
  logic [7:0] estimate_gain;

  logic [LANES-1:0][8:0] difference;
  logic [LANE_COUNT-1:0][5:0] amplitude;
  logic [LANE_COUNT-1:0][5:0] ffe_input;
  logic [LANES-1:0][5:0] equalized;
  logic [LANES/2-1:0][7:0] residual_pair;
  logic [LANES-1:0][3:0] soft_value;
  logic [2:0][TAPS-1:0][5:0] coefficient;
  logic [NLMS_LANES-1:0][TAPS-1:0][5:0] nlms_window;
  logic [NLMS_LANES-1:0][6:0] nlms_residual;

  // Qualify the issue flags
  assign issue_control.valid = issue_valid;
  assign issue_control.first = issue_valid & issue_flags.first;
  assign issue_control.last = issue_valid & issue_flags.last;
  assign issue_control.wander = issue_valid & issue_flags.adapt_wander;
  assign issue_control.taps = issue_valid & issue_flags.adapt_taps;
  assign issue_control.payload = issue_valid & issue_flags.payload;
  assign issue_control.payload_first = issue_valid & issue_flags.payload_first;
  assign issue_control.payload_last = issue_valid & issue_flags.payload_last;

  // Carry each block's control from G2 to TB
  always_ff @(posedge clk) begin
    if (reset) begin
      g2_control <= '0;
      g3_control <= '0;
      w0_control <= '0;
      f1_control <= '0;
      f2_control <= '0;
      sl_control <= '0;
      r1_control <= '0;
      r2_wander <= 1'b0;
      r2_taps <= 1'b0;
      bc_wander <= 1'b0;
      n3_taps <= 1'b0;
      tb_taps <= 1'b0;
    end else begin
      g2_control <= issue_control;
      g3_control <= g2_control;
      w0_control <= g3_control;
      f1_control.valid <= w0_control.valid;
      f1_control.wander <= w0_control.wander;
      f1_control.taps <= w0_control.taps;
      f1_control.payload <= w0_control.payload;
      f1_control.payload_first <= w0_control.payload_first;
      f1_control.payload_last <= w0_control.payload_last;
      f2_control <= f1_control;
      sl_control <= f2_control;
      r1_control <= sl_control;
      r2_wander <= r1_control.wander;
      r2_taps <= r1_control.taps;
      bc_wander <= r2_wander;
      n3_taps <= r2_taps;
      tb_taps <= n3_taps;
    end
  end

  // Hold the training gate open from the last window block to the load
  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      loaded <= 1'b0;
    end else begin
      loaded <= load;
      if (load) begin
        load_pending <= 1'b0;
      end else if (issue_valid & issue_flags.measure_last) begin
        load_pending <= 1'b1;
      end
    end
  end

  // Request clock edges one cycle ahead
  assign lane_request = issue_valid | g2_control.valid | g3_control.valid | w0_control.valid | f1_control.valid | f2_control.valid | sl_control.valid | r1_control.valid;
  assign training_request = estimator_request | load_pending | load | sl_control.wander | r1_control.wander | r2_wander | sl_control.taps | r1_control.taps | r2_taps | n3_taps;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= 1'b0;
      training_enable <= 1'b0;
    end else begin
      lane_enable <= lane_request;
      training_enable <= training_request;
    end
  end

  // Gate the lane pipeline and the training logic
  brx_clock_gate lane_gate (
    .clk(clk),
    .enable(lane_enable | reset),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  brx_clock_gate training_gate (
    .clk(clk),
    .enable(training_enable | reset),
    .scan_en(scan_en),
    .gated_clk(training_clk)
  );

  assign busy = lane_request | r2_wander | r2_taps | bc_wander | n3_taps | tb_taps | estimator_active | load | loaded;

  // Scale every lane in G1 to G3
  brx_gain_stage gain_stage (
    .clk(clk),
    .lane_clk(lane_clk),
    .training_clk(training_clk),
    .reset(reset),
    .load(load),
    .samples(issue_data[SAMPLE_BITS*LANE_COUNT-1:0]),
    .estimate_dc(estimate_dc),
    .estimate_gain(estimate_gain),
    .dc_value(dc_value),
    .gain_value(gain_value),
    .difference(difference),
    .amplitude(amplitude)
  );

  // Estimate DC and gain from the window
  brx_dc_gain_estimator estimator (
    .clk(clk),
    .training_clk(training_clk),
    .reset(reset),
    .issue_valid(issue_valid),
    .issue_first(issue_flags.first),
    .issue_measure(issue_flags.measure),
    .issue_measure_last(issue_flags.measure_last),
    .difference(difference),
    .dc_value(dc_value),
    .gain_target(gain_target),
    .estimate_dc(estimate_dc),
    .estimate_gain(estimate_gain),
    .clock_request(estimator_request),
    .active(estimator_active)
  );

  // Cancel the wander in W0 to BC
  brx_wander_canceller wander_canceller (
    .lane_clk(lane_clk),
    .training_clk(training_clk),
    .reset(reset),
    .load(load),
    .lookahead_zero(w0_control.last),
    .update(r2_wander),
    .wander_step(wander_step),
    .coefficient(coefficient),
    .amplitude(amplitude),
    .residual_pair(residual_pair),
    .ffe_input(ffe_input),
    .wander_value(wander_value)
  );

  // Equalize in F1 and F2
  brx_ffe ffe (
    .lane_clk(lane_clk),
    .clear_previous(w0_control.first),
    .load_previous(f1_control.valid),
    .ffe_input(ffe_input),
    .coefficient(coefficient),
    .equalized(equalized)
  );

  // Slice in SL
  brx_slicer slicer (
    .lane_clk(lane_clk),
    .slicer_level(slicer_level),
    .equalized(equalized),
    .residual_pair(residual_pair),
    .nlms_residual(nlms_residual),
    .soft_value(soft_value)
  );

  // Pick the inputs around each NLMS lane
  for (genvar lane = 0; lane < NLMS_LANES; lane++) begin : nlms_source
    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_source
      assign nlms_window[lane][tap] = ffe_input[NLMS_LANE_FIRST + NLMS_LANE_SPACING * lane - TAP_FIRST - tap];
    end
  end

  // Adapt the taps in N1 to TB
  brx_nlms_engine nlms_engine (
    .lane_clk(lane_clk),
    .training_clk(training_clk),
    .reset(reset),
    .load(load),
    .update(n3_taps),
    .nlms_step(nlms_step),
    .slicer_level(slicer_level),
    .tap_init(tap_init),
    .window(nlms_window),
    .residual(nlms_residual),
    .coefficient(coefficient),
    .tap_values(tap_values)
  );

  // Register the soft values in OUT
  brx_output_register output_register (
    .clk(clk),
    .lane_clk(lane_clk),
    .reset(reset),
    .payload(r1_control.payload),
    .payload_first(r1_control.payload_first),
    .payload_last(r1_control.payload_last),
    .soft_value(soft_value),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .soft_data(soft_data)
  );

endmodule
