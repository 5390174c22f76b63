// Upolu-BRX gain stage
module brx_gain_stage
  import brx_pkg::*;
(
  input  logic clk,
  input  logic lane_clk,
  input  logic training_clk,
  input  logic reset,
  input  logic load,
  input  logic [SAMPLE_BITS*(LANES+LOOKAHEAD)-1:0] samples,
  input  logic [SAMPLE_BITS-1:0] estimate_dc,
  input  logic [GAIN_BITS-1:0] estimate_gain,
  output logic [SAMPLE_BITS-1:0] dc_value,
  output logic [GAIN_BITS-1:0] gain_value,
  output logic [LANES-1:0][8:0] difference,
  output logic [LANES+LOOKAHEAD-1:0][5:0] amplitude
);

  localparam int LANE_COUNT = LANES + LOOKAHEAD;
  localparam int THIRDS = 3;
  localparam int THIRD_LANES = LANES / THIRDS;

  logic [THIRDS-1:0][SAMPLE_BITS-1:0] third_dc;
  logic [THIRDS-1:0][GAIN_BITS-1:0] third_gain;

  // Each third loads its own copy of dc and g, so that no broadcast crosses the die in G1 or G2.
  for (genvar third = 0; third < THIRDS; third++) begin : burst_value
    logic [SAMPLE_BITS-1:0] dc_copy;
    logic [GAIN_BITS-1:0] gain_copy;

    (* keep *)
    always_ff @(posedge training_clk) begin
      if (reset) begin
        dc_copy <= '0;
        gain_copy <= GAIN_BITS'(128);
      end else if (load) begin
        dc_copy <= estimate_dc;
        gain_copy <= estimate_gain;
      end
    end

    assign third_dc[third] = dc_copy;
    assign third_gain[third] = gain_copy;
  end

  assign dc_value = third_dc[1];
  assign gain_value = third_gain[1];

  // One column a lane, the look-ahead lane at the east end
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : lane_column
    localparam int THIRD = (lane < LANES) ? lane / THIRD_LANES : THIRDS - 1;

    if (lane < LANES) begin : block_lane
      brx_gain_lane gain_lane (
        .clk(clk),
        .lane_clk(lane_clk),
        .sample(samples[SAMPLE_BITS*lane +: SAMPLE_BITS]),
        .dc(third_dc[THIRD]),
        .gain(third_gain[THIRD]),
        .difference(difference[lane]),
        .amplitude(amplitude[lane])
      );
    end else begin : lookahead_lane
      // Leave the look-ahead difference unread
      logic [8:0] unused_difference;

      brx_gain_lane gain_lane (
        .clk(clk),
        .lane_clk(lane_clk),
        .sample(samples[SAMPLE_BITS*lane +: SAMPLE_BITS]),
        .dc(third_dc[THIRD]),
        .gain(third_gain[THIRD]),
        .difference(unused_difference),
        .amplitude(amplitude[lane])
      );
    end
  end

endmodule
