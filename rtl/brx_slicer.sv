// Upolu-BRX slicer
module brx_slicer
  import brx_pkg::*;
(
  input  logic lane_clk,
  input  logic [4:0] slicer_level,
  input  logic [LANES-1:0][5:0] equalized,
  output logic [LANES/2-1:0][RESIDUAL_BITS:0] residual_pair,
  output logic [NLMS_LANES-1:0][RESIDUAL_BITS-1:0] nlms_residual,
  output logic [LANES-1:0][SOFT_BITS-1:0] soft_value
);

  logic signed [RESIDUAL_BITS-1:0] level;
  logic [LANES-1:0][RESIDUAL_BITS-1:0] residual;

  assign level = RESIDUAL_BITS'(slicer_level);

  // Decide, form the residual and the soft value in SL
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_column
    logic signed [5:0] value;
    logic signed [6:0] rounded_sum;
    logic [SOFT_BITS-1:0] soft_next;

    assign value = equalized[lane];
    assign residual[lane] = value[5] ? 7'(value) + level : 7'(value) - level;
    assign rounded_sum = 7'(value) + 7'sd2;
    assign soft_next = (rounded_sum > 7'sd31) ? 4'd7 : 4'(rounded_sum >>> 2);

    always_ff @(posedge lane_clk) begin
      soft_value[lane] <= soft_next;
    end
  end

  // Add neighbouring residuals so that R1 starts from twelve pair sums.
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : lane_pair
    always_ff @(posedge lane_clk) begin
      residual_pair[pair] <= 8'($signed(residual[2*pair])) + 8'($signed(residual[2*pair+1]));
    end
  end

  // Keep the residuals of the NLMS lanes
  for (genvar index = 0; index < NLMS_LANES; index++) begin : nlms_lane
    always_ff @(posedge lane_clk) begin
      nlms_residual[index] <= residual[NLMS_LANE_FIRST + NLMS_LANE_SPACING * index];
    end
  end

endmodule
