// Upolu-BRX register port
module brx_register_port
  import brx_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 reg_reset,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [ADDR_BITS-1:0] reg_addr,
  input  logic [DATA_BITS-1:0] reg_wdata,
  output logic                 reg_ack,
  output logic [DATA_BITS-1:0] reg_rdata,
  input  logic                 clk,
  input  logic                 reset,
  output logic                 access,
  output logic                 access_write,
  output logic [ADDR_BITS-1:0] access_address,
  output logic [DATA_BITS-1:0] access_wdata,
  input  logic [DATA_BITS-1:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CONFIRM_FIRST,
    CONFIRM_SECOND,
    ACKNOWLEDGE
  } port_state_t;

  port_state_t          state;
  logic                 request_level;
  logic                 acknowledge_level;
  logic                 ready;
  logic                 request_seen;
  logic                 acknowledge_seen;
  logic                 ready_seen;
  logic                 held_write;
  logic [ADDR_BITS-1:0] held_address;
  logic [DATA_BITS-1:0] held_wdata;
  logic [DATA_BITS-1:0] held_read;
  logic                 take;
  logic                 confirmed;
  logic                 spent;
  logic                 reset_held;
  logic [1:0]           request_low;

  // bring the clk side's levels into reg_clk
  brx_synchronizer #(
    .WIDTH (2)
  ) u_reg_synchronizer (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  ({acknowledge_level, ready}),
    .data_out ({acknowledge_seen, ready_seen})
  );

  assign take = reg_req & ~spent & ready_seen & ~acknowledge_seen;
  assign confirmed = acknowledge_seen & ready_seen;

  // Raise reg_ack only once ready has stayed high for two cycles past the
  // acknowledge, so that a clk reset just after the access is seen first and
  // the access is issued again. A clk reset after reg_ack drops the request
  // level with reg_ack, so that the clk side does not carry the acknowledged
  // access out again once it is ready.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
            request_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (~ready_seen) begin
            state <= IDLE;
            request_level <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= CONFIRM_FIRST;
          end
        end
        CONFIRM_FIRST: begin
          if (confirmed) begin
            state <= CONFIRM_SECOND;
          end else begin
            state <= IDLE;
            request_level <= 1'b0;
          end
        end
        CONFIRM_SECOND: begin
          if (confirmed) begin
            state <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
            reg_rdata <= held_read;
          end else begin
            state <= IDLE;
            request_level <= 1'b0;
          end
        end
        ACKNOWLEDGE: begin
          if (~reg_req | ~ready_seen) begin
            state <= IDLE;
            request_level <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // A reg_req level is spent once its access is acknowledged, or when it has
  // stayed high since reg_rst_n fell, and stays spent until reg_req is seen
  // low. A spent level starts no access, so neither reset makes the front end
  // carry out an acknowledged or cut access again or acknowledge it in place
  // of the next one. The first edge of the reset is the third after the fall,
  // so a low sampled at either of the two edges before it counts too.
  always_ff @(posedge reg_clk) begin
    reset_held <= reg_reset;
    request_low <= {request_low[0], ~reg_req};
    if (~reg_req) begin
      spent <= 1'b0;
    end else if (reg_reset ? ~reset_held & ~|request_low : (state == CONFIRM_SECOND) & confirmed) begin
      spent <= 1'b1;
    end
  end

  // Hold the access from the rise of the request level. Neither reset clears
  // it, so a reset of one side never changes what the other side takes.
  always_ff @(posedge reg_clk) begin
    if ((state == IDLE) & take) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // bring the request level into clk
  brx_synchronizer #(
    .WIDTH (1)
  ) u_clk_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // hold off ready after a clk reset
  logic [3:0] holdoff;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= '0;
      ready <= 1'b0;
    end else if (~ready) begin
      holdoff <= holdoff + 4'd1;
      ready <= holdoff == 4'(READY_HOLDOFF - 1);
    end
  end

  // Access the register file once per request level, and acknowledge the
  // cycle after the write has taken effect.
  logic start;
  logic complete;

  assign start = request_seen & ready & ~acknowledge_level & ~access & ~complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      complete <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= start;
      complete <= access;
      acknowledge_level <= complete | (acknowledge_level & request_seen);
    end
  end

  // Copy the held access into clk when it starts, so that the register
  // decode never reads a reg_clk flop directly.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      held_read <= access_write ? '0 : read_data;
    end
  end

endmodule
