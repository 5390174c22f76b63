// Behavioural model of the fakeregfile_128x64 macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // The kit's Verilog model names its ports unlike the Liberty and LEF views,
  // so simulation takes this model, with their pins.
  logic [63:0] memory [128];

  // write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Flag a read and a write of one word in one cycle
  // The ring never reads the slot that it writes, and the macro's read data
  // would be undefined. The first 64 edges are skipped, since reset reaches
  // the enable flops only after a few cycles.
  int edges = 0;

  always @(posedge rclk) begin
    if (edges < 64) begin
      edges <= edges + 1;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("%m: read and write of word %0d in one cycle", raddr_in);
    end
  end

  // register the read word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
