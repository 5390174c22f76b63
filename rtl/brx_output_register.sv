// Upolu-BRX output register
module brx_output_register
  import brx_pkg::*;
(
  input  logic clk,
  input  logic lane_clk,
  input  logic reset,
  input  logic payload,
  input  logic payload_first,
  input  logic payload_last,
  input  logic [LANES-1:0][SOFT_BITS-1:0] soft_value,
  output logic soft_valid,
  output logic soft_first,
  output logic soft_last,
  output logic [SOFT_BUS_BITS-1:0] soft_data
);

  // Mark payload blocks
  always_ff @(posedge clk) begin
    if (reset) begin
      soft_valid <= 1'b0;
      soft_first <= 1'b0;
      soft_last <= 1'b0;
    end else begin
      soft_valid <= payload;
      soft_first <= payload_first;
      soft_last <= payload_last;
    end
  end

  // Drive the soft values of payload blocks and zero otherwise
  always_ff @(posedge lane_clk) begin
    if (reset | ~payload) begin
      soft_data <= '0;
    end else begin
      soft_data <= soft_value;
    end
  end

endmodule
