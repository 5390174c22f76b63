// Upolu-BRX wander canceller
module brx_wander_canceller
  import brx_pkg::*;
(
  input  logic lane_clk,
  input  logic training_clk,
  input  logic reset,
  input  logic load,
  input  logic lookahead_zero,
  input  logic update,
  input  logic [2:0] wander_step,
  input  logic [2:0][TAPS-1:0][COEF_BITS-1:0] coefficient,
  input  logic [LANES+LOOKAHEAD-1:0][5:0] amplitude,
  input  logic [LANES/2-1:0][RESIDUAL_BITS:0] residual_pair,
  output logic [LANES+LOOKAHEAD-1:0][5:0] ffe_input,
  output logic [WANDER_BITS-1:0] wander_value
);

  localparam int LANE_COUNT = LANES + LOOKAHEAD;
  localparam int THIRDS = 3;
  localparam int THIRD_PAIRS = LANES / THIRDS / 2;

  logic [THIRDS-1:0][5:0] broadcast;
  logic [THIRDS-1:0][16:0] third_sum;
  logic signed [19:0] integrator_sum;
  logic signed [WANDER_BITS-1:0] integrator;
  logic signed [WANDER_BITS-1:0] integrator_next;
  logic signed [6:0] broadcast_rounded;
  logic signed [5:0] broadcast_next;

  // Subtract the wander value in every lane in W0
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : lane_column
    localparam int THIRD = (lane < LANES) ? lane / (2 * THIRD_PAIRS) : THIRDS - 1;
    logic signed [6:0] corrected;
    logic signed [5:0] corrected_saturated;

    assign corrected = 7'($signed(amplitude[lane])) - 7'($signed(broadcast[THIRD]));
    assign corrected_saturated = (corrected > 7'sd31) ? 6'sd31 : (corrected < -7'sd32) ? -6'sd32 : corrected[5:0];

    if (lane == LANES) begin : lookahead
      // Zero the look-ahead lane of a block with no successor
      always_ff @(posedge lane_clk) begin
        ffe_input[lane] <= lookahead_zero ? 6'd0 : corrected_saturated;
      end
    end else begin : block_lane
      always_ff @(posedge lane_clk) begin
        ffe_input[lane] <= corrected_saturated;
      end
    end
  end

  // Sum the residuals of each third and apply the step in R1. Above a taps' sum S of 16 the
  // step drops by one for each doubling of S, since b is subtracted ahead of the FFE and the
  // loop gain grows with S. The integrator holds while S is 0 or less. Each third registers its
  // own shift from its tap broadcast register on the edge before R1.
  for (genvar third = 0; third < THIRDS; third++) begin : residual_third
    logic signed [9:0] sum_next;
    logic signed [7:0] tap_sum;
    logic [6:0] tap_sum_less;
    logic [3:0] tap_sum_bits;
    logic [2:0] reduction;
    logic [2:0] shift;
    logic hold;

    always_comb begin
      tap_sum = 8'sd0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_sum = tap_sum + 8'($signed(coefficient[third][tap]));
      end
      tap_sum_less = 7'(tap_sum - 8'sd1);
      tap_sum_bits = 4'd0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (tap_sum_less[bit_index]) begin
          tap_sum_bits = 4'(bit_index + 1);
        end
      end
      reduction = (tap_sum_bits > 4'd4) ? 3'(tap_sum_bits - 4'd4) : 3'd0;
    end

    (* keep *)
    always_ff @(posedge lane_clk) begin
      hold <= (tap_sum <= 8'sd0);
      shift <= (wander_step > reduction) ? wander_step - reduction : 3'd0;
    end

    always_comb begin
      sum_next = 10'sd0;
      for (int pair = 0; pair < THIRD_PAIRS; pair++) begin
        sum_next = sum_next + 10'($signed(residual_pair[THIRD_PAIRS*third + pair]));
      end
    end

    always_ff @(posedge training_clk) begin
      third_sum[third] <= hold ? 17'sd0 : 17'(sum_next) <<< shift;
    end
  end

  // Add the three sums to the integrator in R2
  assign integrator_sum = 20'(integrator) + 20'($signed(third_sum[0])) + 20'($signed(third_sum[1])) + 20'($signed(third_sum[2]));
  assign integrator_next = (integrator_sum > 20'sd32767) ? 16'sh7fff : (integrator_sum < -20'sd32768) ? 16'sh8000 : integrator_sum[15:0];

  always_ff @(posedge training_clk) begin
    if (reset | load) begin
      integrator <= 16'sd0;
    end else if (update) begin
      integrator <= integrator_next;
    end
  end

  assign wander_value = integrator;

  // Round the integrator to the wander value for BC
  assign broadcast_rounded = 7'(integrator >>> WANDER_FRACTION) + 7'(integrator[WANDER_FRACTION-1]);
  assign broadcast_next = (broadcast_rounded > 7'sd31) ? 6'sd31 : broadcast_rounded[5:0];

  // Each third loads its own copy, so that no broadcast wire crosses the die in the W0 cycle.
  for (genvar third = 0; third < THIRDS; third++) begin : broadcast_third
    logic [5:0] value;

    (* keep *)
    always_ff @(posedge training_clk) begin
      if (reset) begin
        value <= 6'd0;
      end else begin
        value <= broadcast_next;
      end
    end

    assign broadcast[third] = value;
  end

endmodule
