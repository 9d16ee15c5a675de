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

  // Wait out the synchronizer after reset or time-out
  // The synchronizer reads 0 while it refills, and a core that leaves reset
  // as the access times out can still send a short acknowledge. Either is
  // trusted to be low only after three more cycles.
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

  // Arm on a low request
  // A request that stays high through a whole reset belongs to an abandoned
  // access and is not taken, so that no write is repeated. The settle count
  // is still nonzero in the first cycle of a reset, which starts the search
  // for a low request anew.
  logic req_armed;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_armed <= !reg_req || (req_armed && settle_count == 2'd0);
    end else if (start) begin
      req_armed <= 1'b0;
    end else if (!reg_req) begin
      req_armed <= 1'b1;
    end
  end

  assign start = (state == IDLE) && reg_req && req_armed;

  // Time out on a core in reset
  // The core's ready status arrives late through its synchronizer, so an
  // access only fails here once the core has been seen in reset for eight
  // cycles. Shorter resets are answered by the core itself.
  logic [2:0] not_ready_count;
  logic       not_ready_long;

  always_ff @(posedge clk) begin
    if (rst || start || core_ready_sync) begin
      not_ready_count <= '0;
    end else if (!not_ready_long) begin
      not_ready_count <= not_ready_count + 1'b1;
    end
  end

  assign not_ready_long = (not_ready_count == 3'd7);
  assign timeout = (state == WAIT_ACK) && !ack_sync && not_ready_long;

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
          if (start) begin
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
