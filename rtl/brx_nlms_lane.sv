// Upolu-BRX NLMS lane
module brx_nlms_lane
  import brx_pkg::*;
(
  input  logic lane_clk,
  input  logic training_clk,
  input  logic [TAPS-1:0][5:0] window,
  input  logic [RESIDUAL_BITS-1:0] residual,
  output logic [TAPS-1:0][12:0] product,
  output logic [11:0] square
);

  localparam int CENTER = -TAP_FIRST;

  logic [TAPS-1:0][5:0] f2_window;
  logic [TAPS-1:0][5:0] sl_window;
  logic [TAPS-1:0][5:0] n1_window;

  // Delay the FFE inputs to meet the block's residual
  always_ff @(posedge lane_clk) begin
    f2_window <= window;
    sl_window <= f2_window;
    n1_window <= sl_window;
  end

  // Form the residual products and the squared input in N1
  always_ff @(posedge training_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= 13'($signed(residual)) * 13'($signed(n1_window[tap]));
    end
    square <= 12'($signed(n1_window[CENTER])) * 12'($signed(n1_window[CENTER]));
  end

endmodule
