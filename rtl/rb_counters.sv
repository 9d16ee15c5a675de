// Event counters
module rb_counters
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [NUM_PORTS-1:0] ev_drop,
  input  logic [NUM_PORTS-1:0] ev_partial,
  input  logic [FREE_BITS-1:0] occupancy [NUM_PORTS],
  input  logic [NUM_LANES-1:0] ev_slip,
  input  logic [NUM_LANES-1:0] ev_marker_error,
  input  logic         read_req,
  input  logic [4:0]   read_id,
  output logic         read_ack,
  output logic [63:0]  read_data
);

  // A counter is visited at least once every 64 cycles, so at most 64 events
  // wait in its accumulator.
  localparam int EVENT_BITS = 7;
  localparam int ROW_BITS = 6;
  localparam int ID_BITS = 5;

  // Clear sequence
  // The clear writes rows 32 to 63 with zero, then rows 0 to 31 with what
  // each counter gathered since reset, which makes it the first visit.
  logic                clearing;
  logic [ROW_BITS-1:0] clear_step;
  logic                clear_visit;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_step <= '0;
    end else if (clearing) begin
      clear_step <= clear_step + 1'b1;
      if (clear_step == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_visit = clearing && clear_step[ROW_BITS-1];

  // Register read request
  logic               reg_pending;
  logic [ID_BITS-1:0] reg_id;
  logic               grant_reg;
  logic               grant_engine;
  logic               sum_valid;
  logic [ROW_BITS-1:0] sum_row;
  logic               issue_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_pending <= 1'b0;
    end else if (read_req) begin
      reg_pending <= 1'b1;
    end else if (grant_reg) begin
      reg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      reg_id <= read_id;
    end
  end

  // Share the read port
  // A register read waits while the write port writes its row at the edge
  // that would read it, because the macro's read data is then unknown.
  logic reg_collides;

  assign reg_collides = sum_valid && (sum_row == {1'b0, reg_id});
  assign grant_reg = reg_pending && !clearing && !reg_collides && !issue_reg;
  assign grant_engine = !clearing && !grant_reg;

  // Visit order
  logic [ID_BITS-1:0] visit_id;
  logic [ID_BITS-1:0] select_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_id <= '0;
    end else if (grant_engine) begin
      visit_id <= visit_id + 1'b1;
    end
  end

  assign select_id = clearing ? clear_step[ID_BITS-1:0] : visit_id;

  // Gather events between visits
  logic [NUM_COUNTERS-1:0] visit_take;
  logic [FREE_BITS-1:0]    pending_value [NUM_COUNTERS];

  always_comb begin
    visit_take = '0;
    visit_take[select_id] = grant_engine || clear_visit;
  end

  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    if (n < 3 * NUM_PORTS && n % 3 == 2) begin : g_high_water
      logic [FREE_BITS-1:0] high_seen;

      always_ff @(posedge clk) begin
        if (rst) begin
          high_seen <= '0;
        end else if (visit_take[n]) begin
          high_seen <= occupancy[n/3];
        end else if (occupancy[n/3] > high_seen) begin
          high_seen <= occupancy[n/3];
        end
      end

      assign pending_value[n] = high_seen;
    end else begin : g_events
      logic [EVENT_BITS-1:0] events;
      logic                  event_in;

      // Pick the counter's event
      if (n < 3 * NUM_PORTS && n % 3 == 0) begin : g_drop
        assign event_in = ev_drop[n/3];
      end else if (n < 3 * NUM_PORTS) begin : g_partial
        assign event_in = ev_partial[n/3];
      end else if (n % 2 == 0) begin : g_slip
        assign event_in = ev_slip[(n-3*NUM_PORTS)/2];
      end else begin : g_marker_error
        assign event_in = ev_marker_error[(n-3*NUM_PORTS)/2];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          events <= '0;
        end else if (visit_take[n]) begin
          events <= {{(EVENT_BITS-1){1'b0}}, event_in};
        end else if (event_in && events != '1) begin
          events <= events + 1'b1;
        end
      end

      assign pending_value[n] = {{(FREE_BITS-EVENT_BITS){1'b0}}, events};
    end
  end

  // Classify counters
  logic [NUM_COUNTERS-1:0] is_high_water;

  always_comb begin
    is_high_water = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      is_high_water[3*p+2] = 1'b1;
    end
  end

  // Issue reads
  logic                issue_valid;
  logic [ROW_BITS-1:0] issue_row;
  logic [FREE_BITS-1:0] issue_value;
  logic                issue_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_reg <= 1'b0;
    end else begin
      issue_valid <= grant_engine;
      issue_reg <= grant_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_reg) begin
      issue_row <= {1'b0, reg_id};
    end else if (grant_engine) begin
      issue_row <= {1'b0, visit_id};
      issue_value <= pending_value[select_id];
      issue_high <= is_high_water[select_id];
    end
  end

  // Track the macro read
  logic                fetch_valid;
  logic                fetch_reg;
  logic [ROW_BITS-1:0] fetch_row;
  logic [FREE_BITS-1:0] fetch_value;
  logic                fetch_high;
  logic [63:0]         macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_reg <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_reg <= issue_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fetch_row <= issue_row;
      fetch_value <= issue_value;
      fetch_high <= issue_high;
    end
  end

  // Register the macro output
  logic [63:0]          stored;
  logic [FREE_BITS-1:0] sum_value;
  logic                 sum_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      sum_valid <= fetch_valid;
      read_ack <= fetch_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid || fetch_reg) begin
      stored <= macro_data;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      sum_row <= fetch_row;
      sum_value <= fetch_value;
      sum_high <= fetch_high;
    end
  end

  assign read_data = stored;

  // Update the counter
  logic [63:0] wide_value;
  logic [63:0] updated;

  assign wide_value = {{(64-FREE_BITS){1'b0}}, sum_value};

  always_comb begin
    if (!sum_high) begin
      updated = stored + wide_value;
    end else if (wide_value > stored) begin
      updated = wide_value;
    end else begin
      updated = stored;
    end
  end

  // Register the write
  logic                write_valid;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sum_valid || clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_row <= {~clear_step[ROW_BITS-1], clear_step[ID_BITS-1:0]};
      write_data <= clear_visit ? {{(64-FREE_BITS){1'b0}}, pending_value[select_id]} : '0;
    end else if (sum_valid) begin
      write_row <= sum_row;
      write_data <= updated;
    end
  end

  // Counter memory
  rb_regfile_64x64 u_mem (
    .clk          (clk),
    .read_enable  (issue_valid || issue_reg),
    .read_addr    (issue_row),
    .read_data    (macro_data),
    .write_enable (write_valid),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

endmodule
