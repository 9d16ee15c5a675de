// Register port, register clock side
module rb_reg_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,
  input  logic         core_ready_sync,
  output logic         xfer_req,
  output logic         xfer_write,
  output logic [11:0]  xfer_addr,
  output logic [31:0]  xfer_wdata,
  input  logic         xfer_ack,
  input  logic         xfer_error,
  input  logic [31:0]  xfer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state;

  // Synchronize the acknowledge
  logic ack_sync;

  rb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  // Wait out the synchronizers after reset or an error answer
  // The synchronizers read 0 while they refill, and a core that leaves reset
  // as an access is refused can still send a short acknowledge. The
  // acknowledge is trusted to be low, and core-ready to be current, only
  // after three more cycles.
  logic [1:0] settle_count;
  logic       settled;
  logic       timeout;

  always_ff @(posedge clk) begin
    if (rst || timeout) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // Arm on a low request, or on the port's own reset
  // After an access the port waits for the host to lower the request. A reset
  // abandons any access, and the host may hold its request through it, so a
  // request still high when the port leaves reset is taken as a new access.
  // Every write of the register map is idempotent, so a write repeated that
  // way is harmless.
  logic req_armed;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_armed <= 1'b1;
    end else if (start) begin
      req_armed <= 1'b0;
    end else if (!reg_req) begin
      req_armed <= 1'b1;
    end
  end

  assign start = (state == IDLE) && reg_req && req_armed;

  // Refuse while the core is not ready
  // An access that starts while the synchronized core-ready is low is answered
  // with an error at once and is not passed to the core. One already passed to
  // the core is answered with an error as soon as core-ready is seen low,
  // unless its acknowledge arrives in the same cycle.
  logic refuse;

  assign refuse = start && !core_ready_sync;
  assign timeout = (state == WAIT_ACK) && !ack_sync && !core_ready_sync;

  // Capture the access
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_RELEASE;
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      case (state)
        IDLE: begin
          if (refuse) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            state <= WAIT_RELEASE;
          end else if (start) begin
            xfer_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_error <= xfer_error;
            reg_rdata <= xfer_rdata;
            xfer_req <= 1'b0;
            state <= WAIT_RELEASE;
          end else if (timeout) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            xfer_req <= 1'b0;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (settled && !ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
