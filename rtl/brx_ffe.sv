// Upolu-BRX feed-forward equalizer
module brx_ffe
  import brx_pkg::*;
(
  input  logic lane_clk,
  input  logic clear_previous,
  input  logic load_previous,
  input  logic [LANES+LOOKAHEAD-1:0][5:0] ffe_input,
  input  logic [2:0][TAPS-1:0][COEF_BITS-1:0] coefficient,
  output logic [LANES-1:0][5:0] equalized
);

  localparam int THIRD_LANES = LANES / 3;
  localparam int PREVIOUS_LANES = TAP_FIRST + TAPS - 1;

  logic [PREVIOUS_LANES-1:0][5:0] previous;

  // Keep the last lanes of the previous block at the west end
  always_ff @(posedge lane_clk) begin
    if (clear_previous) begin
      previous <= '0;
    end else if (load_previous) begin
      for (int lane = 0; lane < PREVIOUS_LANES; lane++) begin
        previous[lane] <= ffe_input[LANES-1-lane];
      end
    end
  end

  // Gather each lane's inputs and equalize
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_column
    logic [TAPS-1:0][5:0] window;

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_source
      localparam int SOURCE = lane - TAP_FIRST - tap;
      if (SOURCE < 0) begin : from_previous
        assign window[tap] = previous[-SOURCE-1];
      end else begin : from_block
        assign window[tap] = ffe_input[SOURCE];
      end
    end

    brx_ffe_lane ffe_lane (
      .lane_clk(lane_clk),
      .window(window),
      .coefficient(coefficient[lane / THIRD_LANES]),
      .equalized(equalized[lane])
    );
  end

endmodule
