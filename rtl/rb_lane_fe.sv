// Lane front end, write side
module rb_lane_fe (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         scan_en,
  input  logic [127:0] rx_data,
  input  logic         rx_marker,
  output logic [3:0]   write_gray,
  output logic         lane_up,
  output logic [128:0] entry [8]
);

  logic         rst;
  logic [127:0] data_q;
  logic         marker_q;
  logic [2:0]   stop_q;
  logic         up_q;
  logic [3:0]   gray_q;
  logic [3:0]   count;
  logic [3:0]   next_count;
  logic         write_enable;
  logic [7:0]   entry_clk;

  rb_reset_sync u_rst_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .rst   (rst)
  );

  // Input registers
  always_ff @(posedge rx_clk) begin
    data_q <= rx_data;
    marker_q <= rx_marker;
  end

  // Reset sequence
  // The status bit drops at the first reset edge and the pointer is cleared at the third
  // edge after it, while stop_q[2] is set. The core has then stopped trusting the pointer
  // before it jumps. The status returns only after the last clearing edge.
  always_ff @(posedge rx_clk) begin
    stop_q <= {stop_q[1:0], rst};
    up_q <= !rst && stop_q == 3'b000;
  end

  assign write_enable = up_q && !rst;

  // Gray write pointer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      count[b] = ^(gray_q >> b);
    end
  end

  assign next_count = count + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (stop_q[2]) begin
      gray_q <= 4'd0;
    end else if (write_enable) begin
      gray_q <= next_count ^ (next_count >> 1);
    end
  end

  // Buffer entries, one clock gate each
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [128:0] entry_q;

    rb_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable && count[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry_q <= {marker_q, data_q};
    end

    assign entry[k] = entry_q;
  end

  assign write_gray = gray_q;
  assign lane_up = up_q;

  // Invariants
  a_gray_step: assert property (@(posedge rx_clk) disable iff (rst !== 1'b0)
    $past(up_q) && up_q |-> $countones(gray_q ^ $past(gray_q)) <= 1)
    else $error("lane pointer moved by more than one Gray step while the lane was up");

  a_clear_while_down: assert property (@(posedge rx_clk) disable iff ($isunknown(rst))
    $countones(gray_q ^ $past(gray_q)) > 1 |-> !$past(up_q, 1) && !$past(up_q, 2) && !$past(up_q, 3))
    else $error("lane pointer jumped within three cycles of the status being up");

  a_up_from_zero: assert property (@(posedge rx_clk) disable iff ($isunknown(rst)) $rose(up_q) |-> gray_q == 4'd0)
    else $error("lane status rose with a nonzero pointer");

endmodule
