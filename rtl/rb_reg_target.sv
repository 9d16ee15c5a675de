// Register target, core side
module rb_reg_target
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         xfer_req_sync,
  input  logic         xfer_write,
  input  logic [11:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic         xfer_error,
  output logic [31:0]  xfer_rdata,
  input  logic [NUM_LANES-1:0] lanes_up,
  input  logic         aligned,
  input  logic [FREE_BITS-1:0] free_count,
  input  logic [FREE_BITS-1:0] occupancy [NUM_PORTS],
  output logic [2:0]   threshold_shift [NUM_PORTS],
  output logic         table_write,
  output logic [TAG_BITS-1:0] table_addr,
  output logic [NUM_PORTS-1:0] table_wdata,
  input  logic [NUM_PORTS-1:0] table_rdata,
  output logic         counter_req,
  output logic [4:0]   counter_id,
  input  logic         counter_ack,
  input  logic [63:0]  counter_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5242_0100;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_READ,
    COUNTER_READ,
    ACK
  } state_t;

  state_t state;

  // Track the request level
  // A request that falls during an access ends it without an acknowledge.
  logic req_low_seen;
  logic accept;

  assign accept = (state == IDLE) && xfer_req_sync && req_low_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_low_seen <= 1'b1;
    end else if (accept) begin
      req_low_seen <= 1'b0;
    end else if (!xfer_req_sync) begin
      req_low_seen <= 1'b1;
    end
  end

  // Capture the access
  logic        access_write;
  logic [11:0] access_addr;
  logic [NUM_PORTS-1:0] access_wdata;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= xfer_write;
      access_addr <= xfer_addr;
      access_wdata <= xfer_wdata[NUM_PORTS-1:0];
    end
  end

  // Decode the address
  logic is_id;
  logic is_status;
  logic is_free_count;
  logic is_threshold;
  logic is_occupancy;
  logic is_table;
  logic is_counter;
  logic is_counter_low;
  logic writable;
  logic access_error;
  logic [2:0] port_index;

  assign is_id = (access_addr == 12'h000);
  assign is_status = (access_addr == 12'h001);
  assign is_free_count = (access_addr == 12'h002);
  assign is_threshold = (access_addr[11:3] == 9'h001);
  assign is_occupancy = (access_addr[11:3] == 9'h002);
  assign is_table = (access_addr[11:6] == 6'h01);
  assign is_counter = (access_addr[11:6] == 6'h04);
  assign is_counter_low = is_counter && !access_addr[0];
  assign writable = is_threshold || is_table;
  assign port_index = access_addr[2:0];

  assign access_error = access_write ? !writable
                                      : !(is_id || is_status || is_free_count || is_threshold
                                          || is_occupancy || is_table || is_counter);

  // Select read data
  logic [31:0] high_word;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = BLOCK_ID;
    end else if (is_status) begin
      read_value[NUM_LANES] = aligned;
      read_value[NUM_LANES-1:0] = lanes_up;
    end else if (is_free_count) begin
      read_value[FREE_BITS-1:0] = free_count;
    end else if (is_threshold) begin
      read_value[2:0] = threshold_shift[port_index];
    end else if (is_occupancy) begin
      read_value[FREE_BITS-1:0] = occupancy[port_index];
    end else if (is_counter) begin
      read_value = high_word;
    end
  end

  // Configuration registers
  logic do_write;

  assign do_write = (state == DECODE) && access_write && !access_error;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (rst) begin
        threshold_shift[p] <= 3'd1;
      end else if (do_write && is_threshold && port_index == p) begin
        threshold_shift[p] <= access_wdata[2:0];
      end
    end
  end

  assign table_addr = access_addr[TAG_BITS-1:0];
  assign table_wdata = access_wdata;
  assign counter_id = access_addr[5:1];

  // Keep the high word of the last counter read
  always_ff @(posedge clk) begin
    if (rst) begin
      high_word <= '0;
    end else if (counter_ack) begin
      high_word <= counter_data[63:32];
    end
  end

  // Access sequence
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    case (state)
      DECODE: begin
        finish = access_error || access_write || !(is_table || is_counter_low);
        finish_error = access_error;
        finish_data = (access_error || access_write) ? '0 : read_value;
      end
      TABLE_READ: begin
        finish = 1'b1;
        finish_data[NUM_PORTS-1:0] = table_rdata;
      end
      COUNTER_READ: begin
        finish = counter_ack;
        finish_data = counter_data[31:0];
      end
      default: begin
      end
    endcase
  end

  // Answer fields
  // The error flag and read data load only at the edge that raises the
  // acknowledge, and the core reset neither clears nor loads them. They hold
  // until the next acknowledge, which needs the request to fall and rise
  // again, so the register port reads them stable whatever the core's reset
  // does.
  always_ff @(posedge clk) begin
    if (!rst && finish && !req_low_seen) begin
      xfer_error <= finish_error;
      xfer_rdata <= finish_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xfer_ack <= 1'b0;
      table_write <= 1'b0;
      counter_req <= 1'b0;
    end else begin
      table_write <= do_write && is_table;
      counter_req <= (state == DECODE) && !access_error && !access_write && is_counter_low;
      if (state == IDLE) begin
        if (accept) begin
          state <= DECODE;
        end
      end else if (state == ACK) begin
        if (!xfer_req_sync) begin
          xfer_ack <= 1'b0;
          state <= IDLE;
        end
      end else if (finish) begin
        xfer_ack <= !req_low_seen;
        state <= req_low_seen ? IDLE : ACK;
      end else if (state == DECODE) begin
        state <= is_table ? TABLE_READ : COUNTER_READ;
      end
    end
  end

endmodule
