// Upolu-BRX estimator third
module brx_estimator_third (
  input  logic training_clk,
  input  logic [7:0][8:0] difference,
  output logic [11:0] block_sum,
  output logic [8:0] block_maximum,
  output logic [8:0] block_minimum
);

  logic [3:0][8:0] pair_maximum;
  logic [3:0][8:0] pair_minimum;
  logic [1:0][8:0] quad_maximum;
  logic [1:0][8:0] quad_minimum;
  logic [1:0][10:0] half_sum;
  logic [11:0] quad_sum;
  logic [1:0][10:0] half_sum_next;

  // Order each pair of lanes and sum each half in E1
  for (genvar half = 0; half < 2; half++) begin : lane_half
    assign half_sum_next[half] = 11'($signed(difference[4*half])) + 11'($signed(difference[4*half+1])) + 11'($signed(difference[4*half+2])) + 11'($signed(difference[4*half+3]));
  end

  always_ff @(posedge training_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if ($signed(difference[2*pair]) > $signed(difference[2*pair+1])) begin
        pair_maximum[pair] <= difference[2*pair];
        pair_minimum[pair] <= difference[2*pair+1];
      end else begin
        pair_maximum[pair] <= difference[2*pair+1];
        pair_minimum[pair] <= difference[2*pair];
      end
    end
    half_sum <= half_sum_next;
  end

  // Reduce four to two and add the halves in E2
  always_ff @(posedge training_clk) begin
    for (int quad = 0; quad < 2; quad++) begin
      if ($signed(pair_maximum[2*quad]) > $signed(pair_maximum[2*quad+1])) begin
        quad_maximum[quad] <= pair_maximum[2*quad];
      end else begin
        quad_maximum[quad] <= pair_maximum[2*quad+1];
      end
      if ($signed(pair_minimum[2*quad]) < $signed(pair_minimum[2*quad+1])) begin
        quad_minimum[quad] <= pair_minimum[2*quad];
      end else begin
        quad_minimum[quad] <= pair_minimum[2*quad+1];
      end
    end
    quad_sum <= 12'($signed(half_sum[0])) + 12'($signed(half_sum[1]));
  end

  // Reduce two to one in E3
  always_ff @(posedge training_clk) begin
    if ($signed(quad_maximum[0]) > $signed(quad_maximum[1])) begin
      block_maximum <= quad_maximum[0];
    end else begin
      block_maximum <= quad_maximum[1];
    end
    if ($signed(quad_minimum[0]) < $signed(quad_minimum[1])) begin
      block_minimum <= quad_minimum[0];
    end else begin
      block_minimum <= quad_minimum[1];
    end
    block_sum <= quad_sum;
  end

endmodule
