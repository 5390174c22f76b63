// Upolu-BRX gain lane
module brx_gain_lane
  import brx_pkg::*;
(
  input  logic clk,
  input  logic lane_clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [SAMPLE_BITS-1:0] dc,
  input  logic [GAIN_BITS-1:0] gain,
  output logic [8:0] difference,
  output logic [5:0] amplitude
);

  // Each row is made unsigned by inverting its sign bit. This constant takes that bias back out and adds the rounding half.
  localparam logic [16:0] ROW_OFFSET = 17'h10140;

  logic [8:0] difference_next;
  logic [GAIN_BITS-1:0][16:0] row;
  logic [2:0][16:0] first_sum;
  logic [2:0][16:0] first_carry;
  logic [1:0][16:0] second_sum;
  logic [1:0][16:0] second_carry;
  logic [16:0] third_sum;
  logic [16:0] third_carry;
  logic [16:0] product_sum_next;
  logic [16:0] product_carry_next;
  logic [16:0] product_sum;
  logic [16:0] product_carry;
  logic signed [9:0] scaled;
  logic signed [5:0] amplitude_next;

  // Add three rows into a sum row and a carry row
  function automatic logic [33:0] compress(input logic [16:0] first, input logic [16:0] second, input logic [16:0] third);
    logic [16:0] sum;
    logic [16:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Subtract the DC value in G1
  assign difference_next = 9'($signed(sample)) - 9'($signed(dc));

  // The issue valid is only known in the G1 cycle, so this register runs on the free clock.
  always_ff @(posedge clk) begin
    difference <= difference_next;
  end

  // Form one row a gain bit in G2
  for (genvar bit_index = 0; bit_index < GAIN_BITS; bit_index++) begin : gain_row
    assign row[bit_index] = 17'({~(gain[bit_index] & difference[8]), {8{gain[bit_index]}} & difference[7:0]}) << bit_index;
  end

  // Reduce the rows to a sum and a carry
  assign {first_carry[0], first_sum[0]} = compress(row[0], row[1], row[2]);
  assign {first_carry[1], first_sum[1]} = compress(row[3], row[4], row[5]);
  assign {first_carry[2], first_sum[2]} = compress(row[6], row[7], ROW_OFFSET);
  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
  assign {third_carry, third_sum} = compress(second_sum[0], second_carry[0], second_sum[1]);
  assign {product_carry_next, product_sum_next} = compress(third_sum, third_carry, second_carry[1]);

  always_ff @(posedge lane_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // Add, round and saturate to six bits in G3
  assign scaled = 10'((product_sum + product_carry) >> 7);
  assign amplitude_next = (scaled > 10'sd31) ? 6'sd31 : (scaled < -10'sd32) ? -6'sd32 : scaled[5:0];

  always_ff @(posedge lane_clk) begin
    amplitude <= amplitude_next;
  end

endmodule
