// Upolu-BRX reset synchronizer
module brx_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // Sample the raw reset twice. ASAP7 scan flops have no asynchronous
  // reset, so both assertion and release reach the domain on a clock edge.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
