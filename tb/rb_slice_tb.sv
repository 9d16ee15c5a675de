// Replication buffer slice testbench
`timescale 1ns/1fs

module rb_slice_tb;

  localparam int LANES = 4;
  localparam int PORTS = 8;
  localparam int MARKER_ROWS = 4096;
  localparam int BUFFER_CELLS = 1024;

  // Run settings
  string test_name;
  int unsigned seed = 1;
  real core_period_ns = 0.6779;
  real watchdog_us = 0.0;

  // Result tally
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  // Lane pins
  logic         rx_clk [LANES];
  logic         rx_rst_n [LANES];
  logic [127:0] rx_data [LANES];
  logic         rx_marker [LANES];

  // Core pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // Tool-port pins
  logic [127:0] tp_data [PORTS];
  logic         tp_valid [PORTS];
  logic         tp_last [PORTS];
  logic         tp_ready [PORTS];

  // Register-port pins
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // Scan pins
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  rb_slice dut (
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data0   (rx_data[0]),
    .rx_data1   (rx_data[1]),
    .rx_data2   (rx_data[2]),
    .rx_data3   (rx_data[3]),
    .rx_marker0 (rx_marker[0]),
    .rx_marker1 (rx_marker[1]),
    .rx_marker2 (rx_marker[2]),
    .rx_marker3 (rx_marker[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tp_data0   (tp_data[0]),
    .tp_data1   (tp_data[1]),
    .tp_data2   (tp_data[2]),
    .tp_data3   (tp_data[3]),
    .tp_data4   (tp_data[4]),
    .tp_data5   (tp_data[5]),
    .tp_data6   (tp_data[6]),
    .tp_data7   (tp_data[7]),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Checks and messages
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Hash and random numbers
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  bit [31:0] random_state = 32'h1;

  function automatic int unsigned random32();
    random_state = random_state + 32'h9e3779b9;
    return mix32(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Clock edge times
  realtime core_rise_time = 0.0;
  realtime reg_rise_time = 0.0;

  `include "rb_slice_tb_traffic.svh"
  `include "rb_slice_tb_ports.svh"
  `include "rb_slice_tb_host.svh"
  `include "rb_slice_tb_tests.svh"

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      core_rise_time = $realtime;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Offset reg_clk from the core clock's start
  task automatic run_reg_clock();
    #(3.217);
    forever begin
      reg_clk = 1'b1;
      reg_rise_time = $realtime;
      #(5.0);
      reg_clk = 1'b0;
      #(5.0);
    end
  endtask

  // Finish the run
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%s: %0d checks, %0d errors, %0d packets sent, %0d delivered, %0.3f us simulated",
             test_name, checks, errors, packet_count - 1, delivered_total, $realtime / 1000.0);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d checks", test_name, errors, checks);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
      finish_run();
    end
  end

  // Stop a run with too many errors
  always @(negedge core_clk) begin
    if (errors > 200 && !finished) begin
      $display("%s: too many errors, stopping", test_name);
      finish_run();
    end
  end

  // Read the plusargs, start the clocks and run the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = mix32(seed ^ 32'h5eed0001);
    traffic_key = mix32(seed ^ 32'hce11da7a);
    $display("%s: seed %0d, core_clk period %0.4f ns", test_name, seed, core_period_ns);

    for (int i = 0; i < LANES; i++) begin
      rx_clk[i] = 1'b0;
      rx_rst_n[i] = 1'b0;
      rx_data[i] = '0;
      rx_marker[i] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      tp_ready[p] = 1'b0;
    end
    traffic_init();
    ports_init();

    lane_defaults();
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    lane_plusargs();
    lanes_setup();

    fork
      run_core_clock();
      run_reg_clock();
    join_none
    for (int i = 0; i < LANES; i++) begin
      automatic int lane = i;
      fork
        run_lane(lane);
      join_none
    end

    case (test_name)
      "workload":        test_workload();
      "lanes_ppm":       test_lanes_ppm();
      "resets":          test_resets();
      "resets_together": test_resets_together();
      "congestion":      test_congestion();
      "lane_errors":     test_lane_errors();
      "backpressure":    test_backpressure();
      "descriptors":     test_descriptors();
      "registers":       test_registers();
      "fill":            test_fill();
      "markers":         test_markers();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
