// Control outputs after reset
`timescale 1ns/1ps
module xcheck_tb;

  // Reset lengths from the specification, in cycles of each domain
  localparam int LANE_RESET_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 4;
  localparam realtime CORE_HALF = 0.33895ns;
  localparam realtime LANE_HALF = 0.6399ns;
  localparam realtime REG_HALF = 5ns;
  localparam realtime CHECK_TIME = 400ns;

  logic         core_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = '0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [7:0]   tp_valid;
  logic [7:0]   tp_last;
  logic [7:0]   tp_ready = '1;
  logic [20:0]  scan_out;
  logic         checking = 1'b0;
  int           samples = 0;
  int           unknown = 0;
  int           missing = 0;

  // Run the clocks at their functional rates, the lanes out of phase
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane * 0.21ns);
      forever #(LANE_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  rb_slice u_dut (
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data0   ('0),
    .rx_data1   ('0),
    .rx_data2   ('0),
    .rx_data3   ('0),
    .rx_marker0 (1'b0),
    .rx_marker1 (1'b0),
    .rx_marker2 (1'b0),
    .rx_marker3 (1'b0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tp_data0   (),
    .tp_data1   (),
    .tp_data2   (),
    .tp_data3   (),
    .tp_data4   (),
    .tp_data5   (),
    .tp_data6   (),
    .tp_data7   (),
    .tp_valid0  (tp_valid[0]),
    .tp_valid1  (tp_valid[1]),
    .tp_valid2  (tp_valid[2]),
    .tp_valid3  (tp_valid[3]),
    .tp_valid4  (tp_valid[4]),
    .tp_valid5  (tp_valid[5]),
    .tp_valid6  (tp_valid[6]),
    .tp_valid7  (tp_valid[7]),
    .tp_last0   (tp_last[0]),
    .tp_last1   (tp_last[1]),
    .tp_last2   (tp_last[2]),
    .tp_last3   (tp_last[3]),
    .tp_last4   (tp_last[4]),
    .tp_last5   (tp_last[5]),
    .tp_last6   (tp_last[6]),
    .tp_last7   (tp_last[7]),
    .tp_ready0  (tp_ready[0]),
    .tp_ready1  (tp_ready[1]),
    .tp_ready2  (tp_ready[2]),
    .tp_ready3  (tp_ready[3]),
    .tp_ready4  (tp_ready[4]),
    .tp_ready5  (tp_ready[5]),
    .tp_ready6  (tp_ready[6]),
    .tp_ready7  (tp_ready[7]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_error  (reg_error),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Hold each reset for its specified length from power-up
  initial begin
    $timeformat(-9, 1, " ns", 8);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core reset released at %t", $realtime);
  end
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      $display("xcheck: lane %0d reset released at %t", lane, $realtime);
    end
  end
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    $display("xcheck: register reset released at %t", $realtime);
  end

  // Sample every control output at each core clock edge
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({tp_valid, tp_last, reg_ack, reg_error, scan_out})) begin
        if (unknown < 5)
          $display("xcheck: unknown at %t: tp_valid %b tp_last %b reg_ack %b reg_error %b scan_out %b",
                   $realtime, tp_valid, tp_last, reg_ack, reg_error, scan_out);
        unknown++;
      end
    end
  end

  // Read one register, then watch the outputs idle
  initial begin
    wait (core_rst_n && reg_rst_n && &rx_rst_n);
    checking = 1'b1;
    $display("xcheck: every reset released at %t, checking", $realtime);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 12'h000;
    fork
      begin
        @(posedge reg_clk iff reg_ack === 1'b1);
        $display("xcheck: ID read gave %h, error %b", reg_rdata, reg_error);
      end
      begin
        #(CHECK_TIME / 2);
        $display("xcheck: no acknowledge to the ID read");
        missing++;
      end
    join_any
    disable fork;
    reg_req <= 1'b0;
    #(CHECK_TIME);
    $display("xcheck: %0d samples of %0d control outputs, %0d with an unknown value", samples,
             $bits({tp_valid, tp_last, reg_ack, reg_error, scan_out}), unknown);
    if (unknown == 0 && missing == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
