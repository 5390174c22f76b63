// Upolu-BRX equalizer lane
module brx_ffe_lane
  import brx_pkg::*;
(
  input  logic lane_clk,
  input  logic [TAPS-1:0][5:0] window,
  input  logic [TAPS-1:0][COEF_BITS-1:0] coefficient,
  output logic [5:0] equalized
);

  localparam int PRODUCT_BITS = 12;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(8);

  logic [TAPS-1:0][PRODUCT_BITS-1:0] product;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-5:0] scaled;
  logic signed [5:0] equalized_next;

  // Multiply each input by its tap in F1
  always_ff @(posedge lane_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= $signed(coefficient[tap]) * $signed(window[tap]);
    end
  end

  // Sum, round and saturate to six bits in F2
  always_comb begin
    sum = ROUND_HALF;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum = sum + SUM_BITS'($signed(product[tap]));
    end
  end

  assign scaled = sum[SUM_BITS-1:4];
  assign equalized_next = (scaled > (SUM_BITS-4)'(31)) ? 6'sd31 : (scaled < -(SUM_BITS-4)'(32)) ? -6'sd32 : scaled[5:0];

  always_ff @(posedge lane_clk) begin
    equalized <= equalized_next;
  end

endmodule
