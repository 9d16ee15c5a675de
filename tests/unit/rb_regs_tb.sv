// Register path and counter unit test
`timescale 1ns/1ps

module rb_regs_tb;
  import rb_pkg::*;

  // Clocks
  logic core_clk;
  logic reg_clk;

  initial begin
    core_clk = 1'b0;
    forever #0.33895 core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #5 reg_clk = ~reg_clk;
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst;
  logic reg_rst;

  rb_reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  rb_reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // Host side
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // Core side inputs
  logic [NUM_LANES-1:0] lanes_up = '0;
  logic                 aligned = 1'b0;
  logic [FREE_BITS-1:0] free_count = '0;
  logic [FREE_BITS-1:0] occupancy [NUM_PORTS];
  logic [NUM_PORTS-1:0] ev_drop = '0;
  logic [NUM_PORTS-1:0] ev_partial = '0;
  logic [NUM_LANES-1:0] ev_slip = '0;
  logic [NUM_LANES-1:0] ev_marker_error = '0;

  // Crossing
  logic        core_ready;
  logic        core_ready_sync;
  logic        xfer_req;
  logic        xfer_req_sync;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  rb_sync #(.WIDTH(1)) u_ready_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  rb_reg_port u_reg_port (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .core_ready_sync (core_ready_sync),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata)
  );

  // Keep the request synchronizer out of the core reset, so that it follows
  // the request level through a core reset.
  rb_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (xfer_req),
    .q   (xfer_req_sync)
  );

  // Target and counters
  logic [2:0]           threshold_shift [NUM_PORTS];
  logic                 table_write;
  logic [TAG_BITS-1:0]  table_addr;
  logic [NUM_PORTS-1:0] table_wdata;
  logic [NUM_PORTS-1:0] table_rdata;
  logic                 counter_req;
  logic [4:0]           counter_id;
  logic                 counter_ack;
  logic [63:0]          counter_data;

  rb_reg_target u_reg_target (
    .clk             (core_clk),
    .rst             (core_rst),
    .xfer_req_sync   (xfer_req_sync),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata),
    .lanes_up        (lanes_up),
    .aligned         (aligned),
    .free_count      (free_count),
    .occupancy       (occupancy),
    .threshold_shift (threshold_shift),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .counter_req     (counter_req),
    .counter_id      (counter_id),
    .counter_ack     (counter_ack),
    .counter_data    (counter_data)
  );

  rb_counters u_counters (
    .clk             (core_clk),
    .rst             (core_rst),
    .ev_drop         (ev_drop),
    .ev_partial      (ev_partial),
    .occupancy       (occupancy),
    .ev_slip         (ev_slip),
    .ev_marker_error (ev_marker_error),
    .read_req        (counter_req),
    .read_id         (counter_id),
    .read_ack        (counter_ack),
    .read_data       (counter_data)
  );

  // Classifier table stand-in, read through a register as the classifier does
  logic [NUM_PORTS-1:0] class_table [64];
  int                   table_writes;

  initial begin
    table_writes = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int t = 0; t < 64; t++) begin
        class_table[t] <= '0;
      end
    end else if (table_write) begin
      class_table[table_addr] <= table_wdata;
      table_writes <= table_writes + 1;
    end
  end

  always_ff @(posedge core_clk) begin
    table_rdata <= class_table[table_addr];
  end

  // Expected counters
  logic [63:0] expected [NUM_COUNTERS];
  int          errors = 0;

  task automatic clear_expected();
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      expected[n] = '0;
    end
  endtask

  task automatic fail(input string what);
    errors++;
    $display("  FAIL at %t: %s", $realtime, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Watch the acknowledge pulse
  logic ack_last;

  always @(posedge reg_clk) begin
    if (reg_ack && ack_last === 1'b1) begin
      fail("reg_ack longer than one cycle");
    end
    ack_last <= reg_ack;
  end

  // Run one register access
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int cycles;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address 0x%03h", addr));
    end
    rdata = reg_rdata;
    error = reg_error;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    access(1'b0, addr, 32'h0, rdata, error);
    check(!error, $sformatf("read of 0x%03h gave reg_error", addr));
    check(rdata == value, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, addr, value, rdata, error);
    check(!error, $sformatf("write of 0x%03h gave reg_error", addr));
    check(rdata == 0, $sformatf("write of 0x%03h gave rdata 0x%08h", addr, rdata));
  endtask

  task automatic error_expect(input bit write, input logic [11:0] addr);
    logic [31:0] rdata;
    bit          error;
    access(write, addr, 32'hffff_ffff, rdata, error);
    check(error, $sformatf("%s of 0x%03h gave no reg_error", write ? "write" : "read", addr));
    check(rdata == 0, $sformatf("erroneous access of 0x%03h gave rdata 0x%08h", addr, rdata));
  endtask

  task automatic counter_expect(input int n);
    read_expect(12'h100 + 12'(2 * n), expected[n][31:0]);
    read_expect(12'h101 + 12'(2 * n), expected[n][63:32]);
  endtask

  // Reset each domain
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  // Wait until the core is seen ready at the next edge
  // Start an access then, so that it reaches the counters during their clear.
  task automatic wait_ready();
    do begin
      @(negedge reg_clk);
    end while (!u_ready_sync.sync_q1);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Drive events
  task automatic pulse_events(input int port, input int lane, input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge core_clk);
      #0.1;
      ev_drop[port] = 1'b1;
      ev_partial[(port + 1) % NUM_PORTS] = (k % 2 == 0);
      ev_slip[lane] = (k % 3 == 0);
      ev_marker_error[(lane + 1) % NUM_LANES] = 1'b1;
      expected[3*port] += 1;
      if (k % 2 == 0) begin
        expected[3*((port + 1) % NUM_PORTS) + 1] += 1;
      end
      if (k % 3 == 0) begin
        expected[3*NUM_PORTS + 2*lane] += 1;
      end
      expected[3*NUM_PORTS + 2*((lane + 1) % NUM_LANES) + 1] += 1;
    end
    @(posedge core_clk);
    #0.1;
    ev_drop = '0;
    ev_partial = '0;
    ev_slip = '0;
    ev_marker_error = '0;
  endtask

  task automatic drive_occupancy(input int port, input int value);
    @(posedge core_clk);
    #0.1;
    occupancy[port] = FREE_BITS'(value);
    if (64'(value) > expected[3*port+2]) begin
      expected[3*port+2] = 64'(value);
    end
  endtask

  // Write a counter row behind the engine's back
  // Wait for the engine's own write of the row, so that its next visit
  // reads the new value.
  task automatic preload(input logic [4:0] n, input logic [63:0] value);
    do begin
      @(negedge core_clk);
    end while (!(u_counters.write_valid && u_counters.write_row == {1'b0, n}));
    @(posedge core_clk);
    #0.1;
    u_counters.u_mem.u_macro.mem[{1'b0, n}] = value;
    expected[n] = value;
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

  // Test sequence
  logic [31:0] rdata;
  bit          error;
  int          reads_in_clear;
  int          reset_errors;
  logic [31:0] old_value;

  always @(posedge core_clk) begin
    if (counter_req && u_counters.clearing) begin
      reads_in_clear <= reads_in_clear + 1;
    end
  end

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      occupancy[p] = '0;
    end
    clear_expected();

    $timeformat(-9, 3, " ns", 0);
    reads_in_clear = 0;
    reset_errors = 0;
    $display("reset both domains");
    repeat (8) @(posedge reg_clk);
    #1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core(80);

    $display("read fixed and status registers");
    lanes_up = 4'b1011;
    aligned = 1'b1;
    free_count = 11'd1000;
    read_expect(12'h000, 32'h5242_0100);
    read_expect(12'h001, 32'h0000_001b);
    read_expect(12'h002, 32'd1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      occupancy[p] = FREE_BITS'(3 * p + 1);
      expected[3*p+2] = 64'(3 * p + 1);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(12'h010 + 12'(p), 32'(3 * p + 1));
    end

    $display("write and read thresholds");
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(12'h008 + 12'(p), 32'd1);
    end
    write_expect(12'h00b, 32'hffff_fff5);
    read_expect(12'h00b, 32'd5);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(threshold_shift[p] == ((p == 3) ? 3'd5 : 3'd1), $sformatf("threshold_shift[%0d] is %0d", p, threshold_shift[p]));
    end

    $display("write and read the classifier table");
    write_expect(12'h04a, 32'h1234_56a5);
    read_expect(12'h04a, 32'h0000_00a5);
    read_expect(12'h04b, 32'h0);
    write_expect(12'h07f, 32'h0000_003c);
    read_expect(12'h07f, 32'h0000_003c);
    check(table_writes == 2, $sformatf("%0d table writes for 2 accesses", table_writes));

    $display("unmapped addresses and read-only writes");
    error_expect(1'b0, 12'h003);
    error_expect(1'b0, 12'h007);
    error_expect(1'b0, 12'h018);
    error_expect(1'b0, 12'h03f);
    error_expect(1'b0, 12'h080);
    error_expect(1'b0, 12'h0ff);
    error_expect(1'b0, 12'h140);
    error_expect(1'b0, 12'hfff);
    error_expect(1'b1, 12'h000);
    error_expect(1'b1, 12'h001);
    error_expect(1'b1, 12'h002);
    error_expect(1'b1, 12'h013);
    error_expect(1'b1, 12'h100);
    error_expect(1'b1, 12'h13f);
    error_expect(1'b1, 12'h200);
    read_expect(12'h00b, 32'd5);
    check(table_writes == 2, "an erroneous access wrote the table");

    $display("count events at the highest rate");
    pulse_events(0, 1, 500);
    pulse_events(6, 3, 37);
    drive_occupancy(4, 250);
    drive_occupancy(4, 12);
    drive_occupancy(7, 1000);
    drive_occupancy(7, 0);
    wait_core(100);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      counter_expect(n);
    end

    $display("capture the high word");
    preload(1, 64'h0000_0001_ffff_fff0);
    pulse_events(7, 0, 64);
    wait_core(100);
    read_expect(12'h102, expected[1][31:0]);
    read_expect(12'h100, expected[0][31:0]);
    read_expect(12'h103, expected[0][63:32]);
    read_expect(12'h102, expected[1][31:0]);
    check(expected[1] == 64'h0000_0002_0000_0010, "expected carry into the high word");
    read_expect(12'h101, 32'h0000_0002);
    read_expect(12'h103, 32'h0000_0002);

    $display("register port reset in each cycle of an access");
    for (int delay = 0; delay < 10; delay++) begin
      @(posedge reg_clk);
      #1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = 12'h008;
      reg_wdata = 32'd7;
      repeat (delay) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      #1;
      reg_req = 1'b0;
      reg_write = 1'b0;
      repeat (2) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b1;
      write_expect(12'h008, 32'd2);
      wait_core(40);
      read_expect(12'h008, 32'd2);
    end

    $display("access in the first cycle after a register port reset");
    reg_reset(4);
    write_expect(12'h009, 32'd6);
    read_expect(12'h009, 32'd6);

    $display("core reset in each cycle of an access");
    for (int delay = 0; delay < 8; delay++) begin
      old_value = expected[0][31:0];
      fork
        begin
          access(1'b0, 12'h100, 32'h0, rdata, error);
        end
        begin
          repeat (15 * delay) @(posedge core_clk);
          core_reset(64);
        end
      join
      check(error || rdata == old_value, $sformatf("delay %0d: no error and wrong data", delay));
      check(!error || rdata == 0, $sformatf("delay %0d: error with data", delay));
      if (error) begin
        reset_errors++;
      end
      clear_expected();
      wait_core(120);
    end
    check(reset_errors > 0, "no access ended in reg_error on a core reset");
    clear_expected();
    for (int p = 0; p < NUM_PORTS; p++) begin
      occupancy[p] = '0;
    end
    read_expect(12'h008, 32'd1);
    read_expect(12'h04a, 32'd0);

    $display("write during a short core reset");
    fork
      core_reset(64);
      begin
        wait_core(8);
        error_expect(1'b1, 12'h00a);
      end
    join
    wait_ready();
    read_expect(12'h00a, 32'd1);

    // A request that rises in the first register cycle after the pin rises meets core-ready still
    // low, so it is refused with no effect; the next access is carried out.
    $display("access in the first cycle after a core reset");
    core_reset(64);
    error_expect(1'b1, 12'h00c);
    read_expect(12'h000, 32'h5242_0100);
    read_expect(12'h00c, 32'd1);
    write_expect(12'h00c, 32'd3);
    read_expect(12'h00c, 32'd3);
    wait_core(120);

    $display("access while the core is in reset");
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    error_expect(1'b0, 12'h000);
    error_expect(1'b1, 12'h008);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;

    $display("counter read during the clear");
    wait_ready();
    read_expect(12'h100, 32'h0);
    check(reads_in_clear > 0, "no counter read met the clear");
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      counter_expect(n);
    end

    $display("register port reset while a counter read waits on the clear");
    pulse_events(2, 2, 9);
    core_reset(64);
    reads_in_clear = 0;
    clear_expected();
    wait_ready();
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_addr = 12'h106;
    repeat (3) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    read_expect(12'h000, 32'h5242_0100);
    check(reads_in_clear > 0, "the abandoned counter read missed the clear");
    read_expect(12'h106, 32'h0);

    $display("counters after the core reset");
    pulse_events(5, 0, 20);
    wait_core(100);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      counter_expect(n);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
