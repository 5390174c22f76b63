// Upolu-BRX two-flop synchronizer
module brx_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit crosses on its own, so a multi-bit value must not pass here.
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= '0;
      data_out <= '0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
