// Test runs

  real window_us = 12.0;

  // Rows that a lane reset keeps from the ports
  int hold_first_row [LANES];
  int hold_end_row [LANES];

  // Set lane clocks, skews and the watchdog for each run
  function automatic void lane_defaults();
    real period;
    period = LANE_NOMINAL_FS;
    watchdog_us = 60.0;
    for (int i = 0; i < LANES; i++) begin
      lane_skew[i] = i;
      lane_phase_fs[i] = longint'(period * (0.15 + 0.23 * i));
    end
    case (test_name)
      "workload": begin
        watchdog_us = 40.0;
      end
      "lanes_ppm": begin
        watchdog_us = 80.0;

        // Switch lane 3 first and lane 0 last, so that the lanes drift 0.75 of a word apart and their
        // relative phases sweep while the skew stays within the four words covered
        for (int i = 0; i < LANES; i++) begin
          lane_ppm[i] = 100.0;
          lane_ppm_next[i] = -100.0;
          lane_switch_cycle[i] = 19000 + 1250 * (3 - i);
          lane_phase_fs[i] = longint'(period * (0.3 - 0.1 * i / 3.0));
        end
      end
      "resets": begin
        lane_skew[0] = 0;
        lane_skew[1] = 2;
        lane_skew[2] = 1;
        lane_skew[3] = 3;
      end
      "resets_together": begin
        watchdog_us = 40.0;
        lane_skew[0] = 1;
        lane_skew[1] = 0;
        lane_skew[2] = 2;
        lane_skew[3] = 1;
        for (int i = 0; i < LANES; i++) begin
          lane_ppm[i] = real'(random_range(-50, 50));
          lane_phase_fs[i] = longint'(period * real'(random_range(0, 99)) / 100.0);
        end
      end
      "lane_errors": begin
        watchdog_us = 70.0;

        // Lane 2 trails lane 0 by exactly 4.0 word times at the same phase, the skew limit that the
        // specification derives, and every lane runs at +100 ppm. Lane 1 trails lane 0 by 0.8 word
        // times and lane 3 by 2.1.
        for (int i = 0; i < LANES; i++) begin
          lane_ppm[i] = 100.0;
        end
        lane_skew[0] = 0;
        lane_skew[1] = 1;
        lane_skew[2] = 4;
        lane_skew[3] = 2;
        lane_phase_fs[0] = longint'(period * 0.5);
        lane_phase_fs[1] = longint'(period * 0.3);
        lane_phase_fs[2] = longint'(period * 0.5);
        lane_phase_fs[3] = longint'(period * 0.6);
      end
      "registers": begin
        watchdog_us = 100.0;
      end
      "markers": begin
        watchdog_us = 80.0;
      end
      "fill": begin
        watchdog_us = 60.0;
      end
      default: begin
        watchdog_us = 40.0;
      end
    endcase
  endfunction

  function automatic void lane_plusargs();
    real value;
    int number;
    for (int i = 0; i < LANES; i++) begin
      if ($value$plusargs($sformatf("ppm%0d=%%f", i), value)) begin
        lane_ppm[i] = value;
      end
      if ($value$plusargs($sformatf("phase_ps%0d=%%f", i), value)) begin
        lane_phase_fs[i] = longint'(value * 1000.0);
      end
      if ($value$plusargs($sformatf("skew%0d=%%d", i), number)) begin
        lane_skew[i] = number;
      end
    end
    void'($value$plusargs("window_us=%f", window_us));
  endfunction

  // Report progress
  initial begin
    #(5000.0);
    forever begin
      if (!finished) begin
        note($sformatf("progress: %0d packets sent, %0d delivered, %0d errors", packet_count - 1,
                       delivered_total, errors));
      end
      #(5000.0);
    end
  end

  // Tag plans
  function automatic byte pair_mask(int tag);
    if (tag >= 1 && tag <= 8) begin
      return byte'((1 << (tag - 1)) | (1 << (tag % 8)));
    end
    return byte'((1 << (tag - 9)) | (1 << (tag - 5)));
  endfunction

  // Tags 1 to 12 carry two copies each, and every port is in three of them
  task automatic configure_pairs();
    traffic_tags.delete();
    for (int tag = 1; tag <= 12; tag++) begin
      set_class(tag, pair_mask(tag));
      traffic_tags.push_back(tag);
    end
  endtask

  task automatic configure_singles();
    for (int p = 0; p < PORTS; p++) begin
      set_class(16 + p, byte'(1 << p));
    end
  endtask

  function automatic void traffic_profile(int idle, int gap, int single, int longest);
    traffic_idle_percent = idle;
    traffic_gap_percent = gap;
    traffic_single_percent = single;
    traffic_max_cells = longest;
  endfunction

  task automatic settle();
    wait_queue_sent();
    repeat (300) @(posedge core_clk);
  endtask

  task automatic wait_ports_quiet();
    int n;
    for (n = 0; n < 40000; n++) begin
      @(negedge core_clk);
      if (quiet_cycles >= 300) begin
        break;
      end
    end
    checks++;
    if (n >= 40000) begin
      fail("ports did not go quiet");
    end
    repeat (100) @(posedge core_clk);
  endtask

  // Capture the packet a queued request opens
  task automatic wait_open_from(input int row, output int id);
    wait (open_packet != 0 && packet_first_row[open_packet] >= row);
    id = open_packet;
  endtask

  // Sustained case: 400 Gb/s in, two copies of every packet
  task automatic test_workload();
    realtime start;
    realtime stop;
    real gbps;
    bring_up();
    configure_pairs();
    traffic_profile(0, 0, 50, 8);
    set_ready_all(READY_HIGH, 0);
    traffic_on = 1'b1;
    note("traffic on, every row a cell");
    #(1500.0);
    @(negedge core_clk);
    window_beats = 0;
    measuring = 1'b1;
    start = $realtime;
    #(window_us * 1000.0);
    @(negedge core_clk);
    measuring = 1'b0;
    stop = $realtime;
    gbps = real'(window_beats) * 128.0 / (stop - start);
    note($sformatf("%0d beats in %0.1f ns", window_beats, stop - start));
    $display("FIGURE egress_gbps %0.2f", gbps);
    check(gbps >= 798.0, $sformatf("egress %0.2f Gb/s is below 798 Gb/s", gbps));
    drain();
    finish_checks(1'b1);
    check_lanes_clean();
  endtask

  // 40,000 lane cycles, +100 ppm then -100 ppm, three words of skew
  task automatic test_lanes_ppm();
    bit [31:0] status;
    bring_up();
    configure_pairs();
    traffic_profile(20, 5, 40, 12);
    traffic_on = 1'b1;
    note("traffic on, lanes at +100 ppm");
    for (int k = 5000; k <= 35000; k += 5000) begin
      wait (lane_cycles[0] >= k);
      note($sformatf("lane cycle %0d, lane 0 at %0.0f ppm, lane 3 at %0.0f ppm", k, lane_ppm[0], lane_ppm[3]));
    end
    wait (lane_cycles[0] >= 39000);
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS");
    drain();
    wait (lane_cycles[0] >= 40000 && lane_cycles[3] >= 40000);
    note($sformatf("lane cycles %0d %0d %0d %0d", lane_cycles[0], lane_cycles[1], lane_cycles[2], lane_cycles[3]));
    finish_checks(1'b1);
    check_lanes_clean();
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS");
  endtask

  // Reset a lane once its clock rises in a given twelfth of the core cycle
  task automatic lane_reset_at_phase(input int i, input int bin);
    real phase;
    for (int n = 0; n < 400; n++) begin
      @(posedge rx_clk[i]);
      phase = $realtime - core_rise_time;
      if (int'(phase * 12.0 / core_period_ns - 0.5) == bin) begin
        break;
      end
    end
    note($sformatf("lane %0d reset, its clock rising %0.0f ps after core_clk", i, phase * 1000.0));
    lane_reset_pulse(i, 16);
  endtask

  // Reset the register port k cycles into a write, then read in the first cycle after it
  task automatic reg_reset_during_write(input int k);
    int p;
    bit [31:0] rdata;
    bit error;
    bit acked;
    p = k % PORTS;
    @(negedge reg_clk);
    fork
      reg_access(1'b1, ADDR_THRESHOLD + 12'(p), 32'h3, rdata, error, acked, 1'b1);
      begin
        repeat (k) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_abort = 1'b1;
        reg_req = 1'b0;
      end
    join
    reg_reset_release(4);
    reg_access(1'b0, ADDR_THRESHOLD + 12'(p), '0, rdata, error, acked, 1'b1);
    checks++;
    if (!acked || error !== 1'b0 || (rdata !== 32'h1 && rdata !== 32'h3)) begin
      fail($sformatf("read after a register-port reset %0d cycles into a write: ack %b, error %b, data %h",
                     k, acked, error, rdata));
    end else begin
      note($sformatf("register-port reset %0d cycles into a write: the write %s", k,
                     rdata === 32'h3 ? "took effect" : "was dropped"));
    end
    set_threshold(p, 1);
  endtask

  // Reset the core k register cycles into a write. The write may finish before the reset or end with
  // reg_error, but the threshold must read its reset value afterwards in both cases.
  task automatic core_reset_during_write(input int k);
    int p;
    bit [31:0] rdata;
    bit error;
    bit acked;
    p = k % PORTS;
    @(negedge reg_clk);
    fork
      reg_access(1'b1, ADDR_THRESHOLD + 12'(p), 32'h6, rdata, error, acked, 1'b1);
      begin
        repeat (k) @(negedge reg_clk);
        #(real'(k) * 0.61);
        core_reset_pulse(64, 1'b0);
      end
    join
    wait_core_ready();
    checks++;
    if (!acked || (error === 1'b1 && rdata !== 32'h0)) begin
      fail($sformatf("write with a core reset %0d cycles into it: ack %b, error %b, data %h", k, acked, error,
                     rdata));
    end
    reg_expect(ADDR_THRESHOLD + 12'(p), 32'h1, $sformatf("THRESHOLD_SHIFT[%0d] after a core reset %0d cycles into a write to it", p, k));
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    bit [31:0] rdata;
    bit error;
    bit acked;
    int target;
    bring_up();
    configure_pairs();
    traffic_profile(10, 5, 40, 8);
    set_ready_all(READY_RANDOM, 20);
    traffic_on = 1'b1;
    note("traffic on");

    // Core reset with a write arriving while it holds
    wait_rows(MARKER_ROWS - 2900);
    note("core reset with a register write during it");
    next_epoch_row = MARKER_ROWS;
    fork
      core_reset_pulse(64);
      begin
        wait (core_low_cycles >= 4);
        reg_expect_error(1'b1, ADDR_THRESHOLD + 12'd2, 32'h5, "core in reset");
      end
    join
    wait_core_ready();
    reg_expect(ADDR_THRESHOLD + 12'd2, 32'h1, "THRESHOLD_SHIFT[2] after a write during core reset");

    // Core resets swept over a register write
    note("core resets during register writes");
    for (int k = 0; k < 8; k++) begin
      core_reset_during_write(k);
    end

    // Core reset with an access in the first cycle after it, which still meets core-ready low
    wait_rows(MARKER_ROWS - 1300);
    note("core reset with an access in the first cycle after it");
    set_ready_all(READY_LOW, 0);
    core_reset_pulse(64);
    reg_read_first(ADDR_COUNTER + 12'(2 * counter_slips(0)), rdata, error, acked);
    check(acked && error === 1'b1 && rdata === 32'h0,
          $sformatf("slip counter read in the first cycle after core reset: ack %b, error %b, data %h",
                    acked, error, rdata));
    wait_core_ready();
    reg_expect(ADDR_COUNTER + 12'(2 * counter_slips(0)), 32'h0, "slip counter after core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after core reset");
    reg_expect(ADDR_CLASS + 12'd1, 32'h0, "CLASS_TABLE[1] after core reset");
    configure_pairs();
    set_ready_all(READY_RANDOM, 20);
    wait_rows(MARKER_ROWS + 200);
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS after core reset");

    // Register-port resets swept over the handshake
    note("register-port resets");
    for (int k = 1; k <= 8; k++) begin
      reg_reset_during_write(k);
    end

    // Lane resets, one held and three swept over the core clock phase
    for (int i = 0; i < LANES; i++) begin
      target = (i + 2) * MARKER_ROWS;
      wait_rows(target - 700);
      note($sformatf("lane %0d resets", i));
      mark_unsure($realtime - 60.0, target);
      hold_first_row[i] = lane_row[i] + 12;
      hold_end_row[i] = target;
      lane_reset_held(i);
      for (int n = 0; n < 3; n++) begin
        lane_reset_at_phase(i, i + 4 * n);
        repeat (40) @(posedge rx_clk[i]);
      end
      check(lane_row[i] < target - 100, $sformatf("bench: lane %0d resets ran up to row %0d", i, lane_row[i]));
      wait_rows(target + 300);
      reg_expect(ADDR_STATUS, 32'h1f, $sformatf("STATUS after lane %0d resets", i));
    end

    wait_rows(5 * MARKER_ROWS + 1500);
    drain();
    finish_checks(1'b1);
    check_lanes_clean();
    check_hold_windows();
  endtask

  // Hold a lane in reset and read STATUS while it is held
  task automatic lane_reset_held(input int i);
    bit [31:0] status;
    bit [31:0] expected;
    expected = 32'h0f & ~(32'h1 << i);
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b0;
    #(30.0);
    reg_read(ADDR_STATUS, status);
    check(status === expected, $sformatf("STATUS %h with lane %0d held in reset, expected %h", status, i, expected));
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;
    note($sformatf("lane %0d held in reset up to row %0d, STATUS %h", i, lane_row[i], status));
  endtask

  // No packet sent after a lane reset and before the next marker may reach a port
  task automatic check_hold_windows();
    for (int i = 0; i < LANES; i++) begin
      for (int id = 1; id < packet_count; id++) begin
        if (packet_first_row[id] < hold_first_row[i] || packet_last_row[id] >= hold_end_row[i]) begin
          continue;
        end
        checks++;
        if (packet_got[id] != 0) begin
          fail($sformatf("packet %0d (rows %0d to %0d) reached ports %02h although lane %0d was reset from row %0d",
                         id, packet_first_row[id], packet_last_row[id], packet_got[id], i, hold_first_row[i]));
        end
      end
    end
  endtask

  // Step away from every clock's rising edge
  task automatic wait_clear_of_edges();
    real gap;
    real period;
    bit close;
    for (int n = 0; n < 1000; n++) begin
      close = 1'b0;
      gap = $realtime - core_rise_time;
      if (gap < 0.06 || core_period_ns - gap < 0.06) close = 1'b1;
      gap = $realtime - reg_rise_time;
      if (gap < 0.06 || 10.0 - gap < 0.06) close = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        period = real'(lane_period_fs[i]) * 1.0e-6;
        gap = $realtime - lane_rise_time[i];
        if (gap < 0.06 || period - gap < 0.06) close = 1'b1;
      end
      if (!close) begin
        break;
      end
      #(0.037);
    end
  endtask

  task automatic release_lane_after(input int i, input int cycles);
    repeat (cycles) @(posedge rx_clk[i]);
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;
  endtask

  // Every reset together at its minimum length, from traffic and registers in random states
  task automatic test_resets_together();
    bit [31:0] rdata;
    bit error;
    bit acked;
    bit [31:0] status;
    int restart_row;
    realtime core_release;
    realtime reg_release;
    realtime taken_as_raised;
    bring_up();

    note("random configuration and traffic");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, random_range(0, 7));
    end
    traffic_tags.delete();
    for (int tag = 1; tag <= 16; tag++) begin
      set_class(tag, byte'(random_range(0, 255)));
      traffic_tags.push_back(tag);
    end
    traffic_tags.push_back(63);
    traffic_profile(5, 10, 30, 16);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, random_range(0, 4), random_range(2, 60));
    end
    traffic_on = 1'b1;
    wait_rows(generate_next + random_range(600, 1400));
    fork
      begin
        bit junk_write;
        int junk_tag;
        bit [31:0] junk_wdata;
        bit [31:0] junk_data;
        bit junk_error;
        bit junk_acked;
        junk_write = random_percent(50);
        junk_tag = random_range(1, 16);
        junk_wdata = random32();
        // A write cut off by the resets may still land before them, and packets of its tag then
        // go to the new mask's ports until the core's reset.
        if (junk_write) begin
          class_may_change(junk_tag, junk_wdata[7:0]);
        end
        reg_access(junk_write, ADDR_CLASS + 12'(junk_tag), junk_wdata, junk_data, junk_error, junk_acked);
      end
    join_none
    repeat (random_range(1, 8)) @(negedge reg_clk);
    #(real'(random_range(0, 9999)) / 1000.0);
    wait_clear_of_edges();

    note("every reset asserted");
    for (int i = 0; i < LANES; i++) begin
      rx_rst_n[i] = 1'b0;
    end
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    shadow_core_reset();
    restart_row = restart_markers(400.0);
    next_epoch_row = restart_row;
    core_release = 0.0;
    fork
      release_lane_after(0, 16);
      release_lane_after(1, 16);
      release_lane_after(2, 16);
      release_lane_after(3, 16);
      begin
        repeat (64) @(posedge core_clk);
        set_ready_all(READY_HIGH, 0);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
        reg_abort = 1'b0;
        reg_access(1'b0, ADDR_ID, '0, rdata, error, acked, 1'b1);
      end
    join
    note("every reset released");

    // Judge the first read by the interface's window, counted from the core's release in 10 ns
    // reg_clk cycles. A request held through the port's reset counts as rising just before the
    // seventh rising edge of reg_clk after reg_rst_n rises, which here falls 6.5 cycles after the
    // release at a falling edge. A read that counts as rising before the core's release or less
    // than 1.1 cycles after it ends with reg_error, one from 1.1 to 2.4 cycles after it may end
    // either way, and a later one returns the value.
    taken_as_raised = reg_req_raised > reg_release + 6.5 * 10.0 ? reg_req_raised : reg_release + 6.5 * 10.0;
    checks++;
    note($sformatf("first read counts as raised %0.3f ns after the core's release", taken_as_raised - core_release));
    if (!acked) begin
      fail("no reg_ack for the read in the first cycle after the register-port reset");
    end else if (error === 1'b1) begin
      if (rdata !== 32'h0) begin
        fail($sformatf("read ended with reg_error and reg_rdata %h", rdata));
      end
      if (taken_as_raised > core_release + 2.4 * 10.0) begin
        fail($sformatf("read counted as raised %0.3f ns after the core's release ended with reg_error",
                       taken_as_raised - core_release));
      end
    end else if (taken_as_raised < core_release + 1.1 * 10.0) begin
      fail($sformatf("read counted as raised %0.3f ns after the core's release ended without reg_error",
                     taken_as_raised - core_release));
    end else if (rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %h in the first cycle after reset", rdata));
    end

    // Check reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT after reset");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(ADDR_THRESHOLD + 12'(p), 32'h1, $sformatf("THRESHOLD_SHIFT[%0d] after reset", p));
      reg_expect(ADDR_OCCUPANCY + 12'(p), 32'h0, $sformatf("OCCUPANCY[%0d] after reset", p));
    end
    for (int tag = 1; tag <= 16; tag++) begin
      reg_expect(ADDR_CLASS + 12'(tag), 32'h0, $sformatf("CLASS_TABLE[%0d] after reset", tag));
    end
    for (int n = 0; n < 32; n++) begin
      reg_expect(ADDR_COUNTER + 12'(2 * n), 32'h0, $sformatf("COUNTER_LO[%0d] after reset", n));
    end
    reg_read(ADDR_STATUS, status);
    check(status[3:0] === 4'hf, $sformatf("STATUS %h after reset, lanes not up", status));

    note("full function after the resets");
    configure_pairs();
    traffic_tags.push_back(63);
    traffic_profile(10, 5, 40, 8);
    wait_aligned(1000.0);
    wait_rows(restart_row + 1500);
    drain();
    finish_checks(1'b1);
    check_lanes_clean();
  endtask

  // Thresholds, partial drops and whole drops
  task automatic test_congestion();
    int free;
    int occupancy [PORTS];
    int total;
    longint unsigned drops [PORTS];
    longint unsigned partials [PORTS];
    bring_up();
    configure_singles();
    set_class(24, 8'h18);
    traffic_on = 1'b0;

    note("port 0 fills at shift 1 with 8-cell packets");
    set_ready(0, READY_LOW, 0);
    for (int n = 0; n < 60; n++) begin
      send_packet(16, 8);
      if (n % 10 == 5) begin
        send_packet(63, 2);
      end
    end
    settle();
    read_occupancy(0, occupancy[0]);
    read_free(free);
    note($sformatf("OCCUPANCY[0] %0d, FREE_COUNT %0d", occupancy[0], free));
    check(free + occupancy[0] == BUFFER_CELLS, "FREE_COUNT + OCCUPANCY[0] is not 1024");
    check(occupancy[0] >= (free >> 1), "port 0 admitted past its threshold");
    check(occupancy[0] - 8 < ((free + 8) >> 1), "port 0 refused a packet under its threshold");

    note("port 1 fills at shift 3 with 4-cell packets");
    set_threshold(1, 3);
    set_ready(1, READY_LOW, 0);
    for (int n = 0; n < 40; n++) begin
      send_packet(17, 4);
    end
    settle();
    read_occupancy(1, occupancy[1]);
    read_free(free);
    note($sformatf("OCCUPANCY[1] %0d, FREE_COUNT %0d", occupancy[1], free));
    check(free + occupancy[0] + occupancy[1] == BUFFER_CELLS, "FREE_COUNT + OCCUPANCY[0..1] is not 1024");
    check(occupancy[1] >= (free >> 3), "port 1 admitted past its threshold");
    check(occupancy[1] - 4 < ((free + 4) >> 3), "port 1 refused a packet under its threshold");

    note("port 2 reaches 128 descriptors with one-cell packets");
    set_threshold(2, 0);
    set_ready(2, READY_LOW, 0);
    for (int n = 0; n < 140; n++) begin
      send_packet(18, 1);
    end
    settle();
    read_occupancy(2, occupancy[2]);
    read_free(free);
    note($sformatf("OCCUPANCY[2] %0d, FREE_COUNT %0d", occupancy[2], free));
    check(occupancy[2] >= 124 && occupancy[2] <= 132,
          $sformatf("port 2 holds %0d one-cell packets, expected about 128", occupancy[2]));
    check(free + occupancy[0] + occupancy[1] + occupancy[2] == BUFFER_CELLS,
          "FREE_COUNT + OCCUPANCY[0..2] is not 1024");

    note("port 5 fills at shift 7");
    set_threshold(5, 7);
    set_ready(5, READY_LOW, 0);
    for (int n = 0; n < 40; n++) begin
      send_packet(21, 1);
    end
    settle();
    read_occupancy(5, occupancy[5]);
    read_free(free);
    note($sformatf("OCCUPANCY[5] %0d, FREE_COUNT %0d", occupancy[5], free));
    check(occupancy[5] >= (free >> 7), "port 5 admitted past its threshold");
    check(occupancy[5] - 1 < ((free + 1) >> 7), "port 5 refused a packet under its threshold");
    set_threshold(5, 1);
    set_ready_all(READY_HIGH, 0);
    wait_ports_quiet();
    check_empty();

    note("port 3 refused while port 4 takes every copy");
    set_threshold(3, 2);
    set_ready(3, READY_LOW, 0);
    for (int n = 0; n < 100; n++) begin
      send_packet(24, 4);
    end
    settle();
    wait (port_quiet[4] >= 300);
    read_occupancy(3, occupancy[3]);
    read_occupancy(4, occupancy[4]);
    read_free(free);
    note($sformatf("OCCUPANCY[3] %0d, OCCUPANCY[4] %0d, FREE_COUNT %0d", occupancy[3], occupancy[4], free));
    check(occupancy[4] == 0, "port 4 did not drain");
    check(free + occupancy[3] == BUFFER_CELLS, "FREE_COUNT + OCCUPANCY[3] is not 1024");
    check(occupancy[3] >= (free >> 2), "port 3 admitted past its threshold");
    set_ready_all(READY_HIGH, 0);
    wait_ports_quiet();
    check_empty();

    note("buffer runs out inside 150-cell packets");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 0);
    end
    set_ready_all(READY_LOW, 0);
    for (int p = 0; p < PORTS; p++) begin
      send_packet(16 + p, 150);
    end
    settle();
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      read_occupancy(p, occupancy[p]);
      total += occupancy[p];
    end
    read_free(free);
    note($sformatf("occupancies %0d %0d %0d %0d %0d %0d %0d %0d, FREE_COUNT %0d", occupancy[0], occupancy[1],
                   occupancy[2], occupancy[3], occupancy[4], occupancy[5], occupancy[6], occupancy[7], free));
    check(occupancy[6] == 0 && occupancy[7] == 0, "ports 6 and 7 keep cells of dropped packets");
    check(free + total == BUFFER_CELLS, "FREE_COUNT + occupancies is not 1024 after the whole drops");
    for (int n = 0; n < 4; n++) begin
      send_packet(22, 2);
    end
    settle();
    read_occupancy(6, occupancy[6]);
    read_free(free);
    check(occupancy[6] > 0, "port 6 admits nothing after the whole drop");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 1);
    end
    set_ready_all(READY_HIGH, 0);
    wait_ports_quiet();

    check_accounting(1'b0, drops, partials);
    check_empty();
    check(drops[0] > 0 && drops[1] > 0 && drops[2] > 0, "ports 0 to 2 counted no drops past their limits");
    check(partials[0] == 0 && partials[1] == 0 && partials[2] == 0, "single-port packets counted partial drops");
    check(partials[3] > 0 && drops[3] == 0, $sformatf("port 3: %0d partial drops, %0d drops", partials[3], drops[3]));
    check(drops[4] == 0 && partials[4] == 0, "port 4 counted drops");
    check(drops[5] > 0 && partials[5] == 0, "port 5 counted no drops past its threshold");
    check(drops[6] == 1 && drops[7] == 1, $sformatf("ports 6 and 7 counted %0d and %0d drops, expected 1 each",
                                                    drops[6], drops[7]));
    check_lanes_clean();
  endtask

  // Poll FREE_COUNT until it reads a value
  task automatic wait_free(input int expected, input string when, output int free);
    for (int n = 0; n < 20; n++) begin
      read_free(free);
      if (free == expected) begin
        break;
      end
      #(50.0);
    end
    check(free == expected, $sformatf("FREE_COUNT %0d %s, expected %0d", free, when, expected));
  endtask

  // Fill the buffer to its last cell with every port stopped, then empty it.
  // A stopped port still reads three cells into its slots once a packet has been queued to it,
  // and those cells are freed when no other port needs them, so the free count is taken with
  // 3 cells a port already read. Ports 0 to 6 take three 41-cell packets each, and port 7
  // then finds 184 cells. A 185-cell packet must run out and be dropped whole, and a 184-cell
  // one must fit. Port 2 is then emptied alone and refilled with a packet that takes every free
  // cell again, this time from frees spread unevenly over the banks.
  task automatic fill_buffer(input string when);
    int first_id;
    int over_id;
    int refused_id;
    int free;
    int occupancy;
    int total;
    byte expected;
    longint unsigned drops [PORTS];
    longint unsigned partials [PORTS];
    note($sformatf("buffer filled %s", when));
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 0);
    end
    set_ready_all(READY_LOW, 0);
    first_id = packet_count;

    // Take 861 cells on ports 0 to 6
    for (int p = 0; p < PORTS - 1; p++) begin
      for (int n = 0; n < 3; n++) begin
        send_packet(16 + p, 41);
      end
    end
    settle();
    wait_free(BUFFER_CELLS - 861 + 3 * (PORTS - 1), "after 861 cells", free);
    for (int p = 0; p < PORTS - 1; p++) begin
      read_occupancy(p, occupancy);
      check(occupancy == 120, $sformatf("OCCUPANCY[%0d] %0d after 123 cells with 3 read, expected 120", p,
                                        occupancy));
    end

    // Run out at the last cell of a packet, which must be dropped whole
    over_id = packet_count;
    send_packet(23, free + 1);
    settle();
    wait_free(184, "after a packet ran out of cells", free);
    read_occupancy(7, occupancy);
    check(occupancy == 0, $sformatf("OCCUPANCY[7] %0d after its packet ran out of cells", occupancy));

    // Take every cell left
    send_packet(23, free);
    settle();
    wait_free(3, "with every cell taken and 3 read by port 7", free);
    total = free;
    for (int p = 0; p < PORTS; p++) begin
      read_occupancy(p, occupancy);
      total += occupancy;
    end
    check(total == BUFFER_CELLS, $sformatf("FREE_COUNT + OCCUPANCY is %0d with every cell taken", total));
    refused_id = packet_count;
    send_packet(16, 1);
    settle();
    wait_free(3, "after a packet into the full buffer", free);

    // Empty port 2 alone and refill its cells
    note("port 2 emptied and refilled");
    set_ready(2, READY_HIGH, 0);
    repeat (20) @(negedge core_clk);
    wait (port_quiet[2] >= 300);
    set_ready(2, READY_LOW, 0);
    wait_free(123, "after port 2 emptied", free);
    send_packet(18, free);
    settle();
    wait_free(3, "after port 2 refilled", free);

    // Release every port and check what each one got
    set_ready_all(READY_HIGH, 0);
    wait_ports_quiet();
    total = 0;
    for (int id = first_id; id < packet_count; id++) begin
      expected = (id == over_id || id == refused_id) ? 8'h00 : packet_mask_old[id];
      checks++;
      if (packet_got[id] != expected) begin
        fail($sformatf("packet %0d (%0d cells, tag %0d) reached ports %02h, expected %02h", id, packet_cells[id],
                       packet_tag[id], packet_got[id], expected));
      end
      if (packet_got[id] != 0) begin
        total += packet_cells[id];
      end
    end
    check(total == 861 + 184 + 123, $sformatf("%0d cells delivered, expected %0d", total, 861 + 184 + 123));
    check_accounting(1'b0, drops, partials);
    check_empty();
    for (int p = 0; p < PORTS; p++) begin
      check(partials[p] == 0 && drops[p] == ((p == 0 || p == 7) ? 1 : 0),
            $sformatf("port %0d counted %0d drops and %0d partial drops", p, drops[p], partials[p]));
      set_threshold(p, 1);
    end
  endtask

  // Fill the buffer with one-cell packets to the ports in turn, so that the writer's turn over the
  // banks puts all of port p's cells in one bank, shared only with port p+4. Emptying ports 1 and 5
  // then leaves free cells in a single bank, and one packet must take them all from that bank.
  task automatic fill_one_bank();
    int first_id;
    int free;
    int occupancy;
    note("buffer filled with one-cell packets, then refilled from one bank");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 0);
    end
    set_ready_all(READY_LOW, 0);
    first_id = packet_count;
    for (int n = 0; n < 96; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_packet(16 + p, 1);
      end
    end
    settle();
    wait_free(BUFFER_CELLS - 768 + 3 * PORTS, "after 768 one-cell packets", free);
    send_packet(16, free);
    settle();
    wait_free(0, "after the buffer was filled with one-cell packets", free);

    // Empty ports 1 and 5 and refill from their bank
    set_ready(1, READY_HIGH, 0);
    set_ready(5, READY_HIGH, 0);
    repeat (20) @(negedge core_clk);
    wait (port_quiet[1] >= 300 && port_quiet[5] >= 300);
    set_ready(1, READY_LOW, 0);
    set_ready(5, READY_LOW, 0);
    wait_free(2 * 93, "after ports 1 and 5 emptied", free);
    send_packet(17, free);
    settle();
    wait_free(3, "after port 1 refilled from one bank", free);
    read_occupancy(1, occupancy);
    check(occupancy == 2 * 93 - 3, $sformatf("OCCUPANCY[1] %0d after its refill, expected %0d", occupancy, 2 * 93 - 3));

    set_ready_all(READY_HIGH, 0);
    wait_ports_quiet();
    for (int id = first_id; id < packet_count; id++) begin
      checks++;
      if (packet_got[id] != packet_mask_old[id]) begin
        fail($sformatf("packet %0d (%0d cells, tag %0d) reached ports %02h, expected %02h", id, packet_cells[id],
                       packet_tag[id], packet_got[id], packet_mask_old[id]));
      end
    end
    check_empty();
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 1);
    end
  endtask

  // The buffer filled exactly after power-up and after a core reset in mid-traffic
  task automatic test_fill();
    int epoch;
    bring_up();
    configure_singles();
    traffic_on = 1'b0;
    fill_buffer("after power-up");

    note("traffic on, core reset");
    configure_pairs();
    traffic_profile(10, 5, 40, 8);
    set_ready_all(READY_RANDOM, 30);
    traffic_on = 1'b1;
    epoch = next_marker_after(rows_done + 900);
    wait_rows(epoch - 600);
    next_epoch_row = epoch;
    core_reset_pulse(64);
    traffic_on = 1'b0;
    send_idle_until(epoch + 20);
    wait_rows(epoch + 100);
    wait_aligned(1000.0);
    reg_expect(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT after core reset");
    configure_singles();
    fill_buffer("after a core reset in mid-traffic");
    fill_one_bank();
    check_lanes_clean();
  endtask

  // Framing errors, a misplaced and a lost marker at the skew limit, then a slip from lane 2 drifting
  task automatic test_lane_errors();
    int long_id;
    int slip_low [LANES];
    int slip_high [LANES];
    int marker_count [LANES];
    int zero [LANES];
    int delivered_before;
    longint stretch_fs;
    longint unsigned slips;
    bring_up();
    configure_pairs();
    traffic_profile(15, 5, 40, 6);
    traffic_on = 1'b1;
    note("traffic on, lanes at +100 ppm, lane 2 trailing lane 0 by 4.0 word times at the same phase");

    wait_rows(1200);
    check_lanes_clean();

    // Framing
    wait_rows(2300);
    traffic_on = 1'b0;
    send_idle(3);
    send_orphan(1);
    send_idle(2);
    send_truncated(2, 6, 2);
    send_packet(2, 3);
    send_orphan(3);
    send_truncated(3, 4, 1);
    send_truncated(4, 5, 3);
    send_packet(5, 1);
    wait_queue_sent();
    traffic_on = 1'b1;
    note("framing errors sent");

    // Marker out of place on lane 1, inside a packet
    wait_rows(2800);
    traffic_on = 1'b0;
    send_idle_until(2980);
    send_packet(5, 40);
    wait_open_from(2980, long_id);
    packet_doomed[long_id] = 1'b1;
    extra_marker_row[1] = 3000;
    wait_lane_row(1, 3000);
    mark_unsure($realtime - 60.0, MARKER_ROWS);
    note("marker out of place on lane 1");
    wait (open_packet != long_id);
    traffic_on = 1'b1;
    wait_rows(3300);
    reg_expect(ADDR_STATUS, 32'h0f, "STATUS while hunting");

    // Marker missing on lane 0 at marker 2, inside a packet
    wait_rows(2 * MARKER_ROWS - 200);
    traffic_on = 1'b0;
    send_idle_until(2 * MARKER_ROWS - 30);
    send_packet(3, 60);
    wait_open_from(2 * MARKER_ROWS - 30, long_id);
    packet_doomed[long_id] = 1'b1;
    lost_marker_row[0] = 2 * MARKER_ROWS;
    wait_lane_row(2, 2 * MARKER_ROWS - 20);
    mark_unsure($realtime - 60.0, 3 * MARKER_ROWS);
    note("marker missing on lane 0");
    wait (open_packet != long_id);
    traffic_on = 1'b1;
    wait_rows(2 * MARKER_ROWS + 1000);
    reg_expect(ADDR_STATUS, 32'h0f, "STATUS while hunting");

    // Check the counters after three marker periods at the skew limit
    wait_rows(3 * MARKER_ROWS + 300);
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS after the marker errors");
    for (int i = 0; i < LANES; i++) begin
      zero[i] = 0;
      marker_count[i] = (i <= 1) ? 1 : 0;
    end
    note("no slip expected at 4.0 word times of skew");
    check_lane_counters(zero, zero, marker_count, marker_count);

    // Slow lane 2 by 2% while aligned. Every 50 cycles it falls one more word behind, so after 500
    // cycles it trails lane 0 by 14 word times and the other lanes' leads must have reached 7.
    stretch_fs = longint'(LANE_NOMINAL_FS * 0.02);
    wait_rows(3 * MARKER_ROWS + 1500);
    mark_unsure($realtime - 60.0, 5 * MARKER_ROWS);
    note("lane 2 clock 2% slow for 500 cycles");
    stretch_lane(2, stretch_fs, 500);
    note("lane 2 now 14 word times behind lane 0");
    read_counter(counter_slips(0), slips);
    check(slips == 1, $sformatf("lane 0 counted %0d slips while lane 2 fell 14 word times behind, expected 1",
                                slips));
    reg_expect(ADDR_STATUS, 32'h0f, "STATUS after lane 2 fell behind");

    // Let marker 4 pass with lane 2 far behind, which must neither align nor count
    wait_rows(4 * MARKER_ROWS + 200);
    reg_expect(ADDR_STATUS, 32'h0f, "STATUS after marker 4 with lane 2 14 word times behind");

    // Bring lane 2 back to 4.0 word times
    note("lane 2 clock 2% fast for 500 cycles");
    stretch_lane(2, -stretch_fs, 500);
    note("lane 2 back at 4.0 word times behind lane 0");
    reg_expect(ADDR_STATUS, 32'h0f, "STATUS before marker 5");
    wait_rows(5 * MARKER_ROWS + 300);
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS after lane 2 caught up");
    delivered_before = delivered_total;
    wait_rows(5 * MARKER_ROWS + 1500);
    drain();
    check(delivered_total > delivered_before, "no packet delivered after the lanes aligned again");
    finish_checks(1'b1);

    // Lane 0 leads every other lane, so it reaches a lead of 7 first and counts the one slip. Lane 1
    // trails it by 0.8 word times (1.5 core cycles) and may reach 7 before alignment has fallen. Lane 3
    // trails it by 2.1 word times and lane 2 is the lane behind, so neither reaches 7 while aligned.
    for (int i = 0; i < LANES; i++) begin
      slip_low[i] = (i == 0) ? 1 : 0;
      slip_high[i] = (i <= 1) ? 1 : 0;
    end
    check_lane_counters(slip_low, slip_high, marker_count, marker_count);
  endtask

  // Rows between a stray marker and the real markers
  int dropped_first [$];
  int dropped_last [$];

  // Move a lane to a new skew in words, one word every 50 of its cycles
  task automatic move_lane(input int i, input int skew);
    longint step_fs;
    step_fs = longint'(LANE_NOMINAL_FS * 0.02);
    if (skew > lane_skew[i]) begin
      stretch_lane(i, step_fs, 50 * (skew - lane_skew[i]));
    end else if (skew < lane_skew[i]) begin
      stretch_lane(i, -step_fs, 50 * (lane_skew[i] - skew));
    end
    lane_skew[i] = skew;
  endtask

  task automatic set_skews(input int skew [LANES]);
    fork
      move_lane(0, skew[0]);
      move_lane(1, skew[1]);
      move_lane(2, skew[2]);
      move_lane(3, skew[3]);
    join
    note($sformatf("lanes now trail by %0d %0d %0d %0d words", skew[0], skew[1], skew[2], skew[3]));
  endtask

  // Set one lane's marker flag on an idle row a few words before the real markers. That lane must count
  // one marker error, the row is consumed on every lane, and the lanes align again on the marker row
  // with their true offsets. The hunt drops the rows in between.
  task automatic stray_marker(input int lane, input int words, inout int marker_errors [LANES]);
    int marker_row;
    int stray_row;
    int rows;
    int zero [LANES];
    marker_row = next_marker_after(rows_done + 400);
    stray_row = marker_row - words;
    wait_rows(marker_row - 300);

    // Queue one-cell packets up to the stray row and leave that row idle
    rows = stray_row - generate_next;
    if (rows < 1 || open_packet != 0) begin
      fail($sformatf("bench: rows up to %0d already generated", generate_next - 1));
      return;
    end
    for (int n = 0; n < rows; n++) begin
      send_packet(traffic_tags[random_range(0, traffic_tags.size() - 1)], 1);
    end
    send_idle(1);
    extra_marker_row[lane] = stray_row;
    note($sformatf("marker on lane %0d at row %0d, %0d words before marker row %0d", lane, stray_row, words,
                   marker_row));

    // Aligned again right after the marker row
    wait_rows(marker_row + 2);
    for (int id = packet_count - 1; id >= 1 && packet_last_row[id] > stray_row; id--) begin
      if (packet_first_row[id] < marker_row) begin
        packet_unsure[id] = 1'b1;
      end
    end
    dropped_first.push_back(stray_row + 1);
    dropped_last.push_back(marker_row - 1);
    reg_expect(ADDR_STATUS, 32'h1f, $sformatf("STATUS just after marker row %0d", marker_row));

    // One marker error on that lane and no other event
    marker_errors[lane]++;
    wait_rows(marker_row + 100);
    for (int i = 0; i < LANES; i++) begin
      zero[i] = 0;
    end
    check_lane_counters(zero, zero, marker_errors, marker_errors);
  endtask

  // No packet from the rows that the hunt drops may reach a port
  task automatic check_dropped_rows();
    foreach (dropped_first[n]) begin
      for (int id = 1; id < packet_count; id++) begin
        if (packet_first_row[id] < dropped_first[n] || packet_last_row[id] > dropped_last[n]) begin
          continue;
        end
        checks++;
        if (packet_got[id] != 0) begin
          fail($sformatf("packet %0d on row %0d, between a stray marker and the marker row, reached ports %02h",
                         id, packet_first_row[id], packet_got[id]));
        end
      end
    end
  endtask

  // A stray marker on lanes 1 to 3 just before the real markers, at three sets of lane skews. Every lane
  // meets two of them, and every distance from 2 to 4 words is used twice.
  task automatic test_markers();
    int skews [3][LANES] = '{'{0, 1, 2, 3}, '{0, 0, 0, 0}, '{3, 2, 1, 0}};
    int stray_lane [6] = '{1, 3, 2, 1, 3, 2};
    int stray_words [6] = '{2, 4, 3, 4, 3, 2};
    int marker_errors [LANES];
    int zero [LANES];
    bring_up();
    configure_pairs();
    traffic_profile(0, 0, 100, 1);
    set_ready_all(READY_HIGH, 0);
    traffic_on = 1'b1;
    note("traffic on, a one-cell packet on every row");
    for (int i = 0; i < LANES; i++) begin
      marker_errors[i] = 0;
      zero[i] = 0;
    end

    for (int n = 0; n < 6; n++) begin
      if (n > 0 && n % 2 == 0) begin
        set_skews(skews[n / 2]);
      end
      stray_marker(stray_lane[n], stray_words[n], marker_errors);
    end

    drain();
    finish_checks(1'b1);
    check_dropped_rows();
    check_lane_counters(zero, zero, marker_errors, marker_errors);
  endtask

  // Ready dropped at every beat position and at random, then one long packet streaming
  task automatic test_backpressure();
    int stream_before;
    bring_up();
    configure_pairs();
    set_class(18, 8'h04);
    traffic_profile(30, 5, 40, 8);
    set_ready(0, READY_EVERY, 5);
    set_ready(1, READY_EVERY, 7);
    set_ready(2, READY_EVERY, 9);
    set_ready(3, READY_EVERY, 13);
    set_ready(4, READY_RANDOM, 20);
    set_ready(5, READY_RANDOM, 50);
    set_ready(6, READY_BURSTS, 10);
    set_ready(7, READY_BURSTS, 15);
    traffic_on = 1'b1;
    note("traffic on, tp_ready dropped");
    wait_rows(rows_done + 3000);
    drain();

    note("long packets on port 2 with tp_ready high");
    stream_watch[2] = 1'b1;
    stream_before = stream_checked[2];
    send_packet(18, 64);
    send_idle(40);
    send_packet(18, 48);
    send_packet(18, 48);
    settle();
    wait_ports_quiet();
    stream_watch[2] = 1'b0;
    check(stream_checked[2] - stream_before >= 3 * (64 + 48 + 48) - 6,
          $sformatf("only %0d streaming beats checked on port 2", stream_checked[2] - stream_before));
    finish_checks(1'b1);
    check_lanes_clean();
  endtask

  // Descriptor bursts, then eight-copy multicast under back-pressure
  task automatic test_descriptors();
    int free;
    int occupancy;
    longint unsigned drops [PORTS];
    longint unsigned partials [PORTS];
    bring_up();
    configure_singles();
    set_class(20, 8'h0f);
    set_class(21, 8'h03);
    set_class(22, 8'hf0);
    set_class(30, 8'hff);
    traffic_on = 1'b0;
    set_ready_all(READY_HIGH, 0);

    note("burst of one-cell packets at mask 0f");
    for (int n = 0; n < 180; n++) begin
      send_packet(20, 1);
    end
    drain();
    check_empty();
    note("burst of one-cell packets at mask 03");
    for (int n = 0; n < 200; n++) begin
      send_packet(21, 1);
    end
    drain();
    check_empty();
    note("burst of one-cell packets at mask f0");
    for (int n = 0; n < 180; n++) begin
      send_packet(22, 1);
    end
    drain();
    check_accounting(1'b1, drops, partials);
    check_empty();

    note("buffer filled, then eight-copy packets");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 0);
    end
    set_ready_all(READY_LOW, 0);
    for (int n = 0; n < 10; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_packet(16 + p, 10);
      end
    end
    for (int n = 0; n < 30; n++) begin
      send_packet(30, 4);
    end
    settle();
    read_free(free);
    note($sformatf("FREE_COUNT %0d with every port stopped", free));
    for (int p = 0; p < PORTS; p++) begin
      read_occupancy(p, occupancy);
    end
    note("eight-copy packets under back-pressure");
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, p % 2 == 0 ? READY_RANDOM : READY_BURSTS, p % 2 == 0 ? 50 : 20);
    end
    for (int n = 0; n < 200; n++) begin
      send_packet(30, random_range(1, 3));
      send_idle(8);
    end
    settle();
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 1);
    end
    drain();
    finish_checks(1'b0);
    check_lanes_clean();
  endtask

  // Hold a read through a register-port reset of 4 reg_clk cycles. The reset falls fall_ns and the
  // request rises request_ns after the next reg_clk rising edge, and the host keeps the request high
  // until it samples reg_ack, which must come once and only after the port has left reset.
  localparam int HOLD_WATCH_CORE_CYCLES = 3000;

  int held_good = 0;

  task automatic read_through_port_reset(input bit [11:0] addr, input bit [31:0] expected, input string name,
                                         input real fall_ns, input real request_ns);
    realtime released;
    realtime answered;
    bit [31:0] rdata;
    bit error;
    int acks;
    string what;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    @(posedge reg_clk);
    acks = reg_ack_count;
    released = 0.0;
    answered = 0.0;
    rdata = '0;
    error = 1'b0;
    fork
      begin
        #(fall_ns);
        reg_rst_n = 1'b0;
        #(40.0);
        reg_rst_n = 1'b1;
        released = $realtime;
      end
      begin
        #(request_ns);
        reg_write = 1'b0;
        reg_addr = addr;
        reg_wdata = '0;
        reg_req = 1'b1;
        reg_waiting = 1'b1;
        forever begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            answered = $realtime;
            rdata = reg_rdata;
            error = reg_error;
            reg_ack_taken = $realtime;
            break;
          end
          if (released > 0.0 && $realtime - released > HOLD_WATCH_CORE_CYCLES * core_period_ns) begin
            break;
          end
        end
        reg_req = 1'b0;
        reg_waiting = 1'b0;
      end
    join
    repeat (3) @(negedge reg_clk);
    reg_busy = 1'b0;

    // One answer, after the reset, with the register's value
    acks = reg_ack_count - acks;
    if (request_ns < fall_ns) begin
      what = $sformatf("%s read held through a register-port reset, raised %0.3f cycles before it falls", name,
                       (fall_ns - request_ns) / 10.0);
    end else begin
      what = $sformatf("%s read held through a register-port reset, raised %0.3f cycles after it falls", name,
                       (request_ns - fall_ns) / 10.0);
    end
    checks += 2;
    if (answered == 0.0) begin
      fail($sformatf("%s: no reg_ack within %0d core cycles after the port left reset", what,
                     HOLD_WATCH_CORE_CYCLES));
    end else if (answered < released) begin
      fail($sformatf("%s: reg_ack before the port left reset", what));
    end else if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("%s: reg_error %b, reg_rdata %h, expected %h", what, error, rdata, expected));
    end
    if (acks > 1) begin
      fail($sformatf("%s: %0d acknowledges", what, acks));
    end else if (answered > released && error === 1'b0 && rdata === expected) begin
      held_good++;
    end
  endtask

  // Reads of the classifier held through register-port resets, then counter reads during the clear
  task automatic held_requests();
    byte masks [8];
    int tag;
    real fall_ns;
    real request_ns;
    for (int t = 0; t < 8; t++) begin
      masks[t] = byte'(8'h5a + 8'h2f * t);
      set_class(48 + t, masks[t]);
    end

    // Sweep the request from 1.25 cycles before the reset falls to 2 cycles after it, in eighths at one
    // reset phase and in quarters at another. Each read starts with the port idle, 3 cycles after the last.
    note("reads held through register-port resets");
    held_good = 0;
    for (int phase = 0; phase < 2; phase++) begin
      fall_ns = (phase == 0) ? 13.0 : 18.0;
      for (int k = -10; k <= 16; k++) begin
        if (phase == 1 && k % 2 != 0) begin
          continue;
        end
        tag = (k + 10) % 8;
        repeat (3) @(posedge reg_clk);
        read_through_port_reset(ADDR_CLASS + 12'(48 + tag), 32'(masks[tag] & 8'hff),
                                $sformatf("CLASS_TABLE[%0d]", 48 + tag), fall_ns, fall_ns + 1.25 * k);
        tag = (tag + 1) % 8;
        reg_expect(ADDR_CLASS + 12'(48 + tag), 32'(masks[tag] & 8'hff),
                   $sformatf("CLASS_TABLE[%0d] after a held read", 48 + tag));
      end
    end
    note($sformatf("%0d of 41 held reads answered once after the reset with the right value", held_good));

    // Counter reads raised 2.5 to 3.25 cycles after a core reset, inside the 64-cycle counter clear, with
    // the register-port reset falling while they wait for it
    note("counter reads held through a register-port reset during the counter clear");
    held_good = 0;
    for (int k = 0; k < 4; k++) begin
      core_reset_pulse(64);
      request_ns = $realtime + 10.0 * (2.5 + 0.25 * k) - (reg_rise_time + 10.0);
      read_through_port_reset(ADDR_COUNTER + 12'(2 * (5 + 7 * k)), 32'h0, $sformatf("COUNTER_LO[%0d]", 5 + 7 * k),
                              request_ns + 2.5 * (k + 1), request_ns);
      reg_expect(ADDR_COUNTER + 12'(2 * (5 + 7 * k) + 1), 32'h0,
                 $sformatf("COUNTER_HI[%0d] after a held read", 5 + 7 * k));
    end
    note($sformatf("%0d of 4 held counter reads answered once after the reset with the right value", held_good));
    wait_core_ready();
    reg_expect(ADDR_ID, ID_VALUE, "ID after the held reads");
  endtask

  // Read a register while a core reset of 64 cycles falls 1.3 to 3.3 reg_clk cycles after the request
  // rises, in 64 steps. The answer is either the register or reg_error with reg_rdata 0.
  task automatic reads_across_core_reset(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] rdata;
    bit error;
    bit acked;
    int acks;
    int refused;
    int wrong;
    real delay_ns;
    refused = 0;
    wrong = 0;
    for (int k = 0; k < 64; k++) begin
      delay_ns = 10.0 * (1.3 + k / 32.0);
      wait_core_ready();
      @(negedge reg_clk);
      acks = reg_ack_count;
      fork
        reg_access(1'b0, addr, '0, rdata, error, acked, 1'b1);
        begin
          #(delay_ns);
          core_rst_n = 1'b0;
          shadow_core_reset();
          repeat (64) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      repeat (3) @(posedge reg_clk);
      wait_core_ready();
      acks = reg_ack_count - acks;
      checks += 2;
      if (acks != 1) begin
        fail($sformatf("%s read with a core reset %0.3f cycles after it: %0d acknowledges", name, delay_ns / 10.0,
                       acks));
      end
      if (acked && error === 1'b1) begin
        refused++;
        if (rdata !== 32'h0) begin
          wrong++;
          fail($sformatf("%s read with a core reset %0.3f cycles after it: reg_error with reg_rdata %h", name,
                         delay_ns / 10.0, rdata));
        end
      end else if (acked && (error !== 1'b0 || rdata !== expected)) begin
        wrong++;
        fail($sformatf("%s read with a core reset %0.3f cycles after it: reg_error %b, reg_rdata %h, expected %h",
                       name, delay_ns / 10.0, error, rdata, expected));
      end
    end
    note($sformatf("%s read across 64 core resets: %0d with reg_error, %0d with the value, %0d wrong", name, refused,
                   64 - refused - wrong, wrong));
    wait_core_ready();
    reg_expect(addr, expected, $sformatf("%s after the core resets", name));
  endtask

  // Register map
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped [$];
    byte masks [64];
    int old_id;
    int new_id;
    bit switched;
    bring_up();

    note("reset values");
    reg_expect(ADDR_STATUS, 32'h1f, "STATUS");
    reg_expect(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(ADDR_THRESHOLD + 12'(p), 32'h1, $sformatf("THRESHOLD_SHIFT[%0d]", p));
      reg_expect(ADDR_OCCUPANCY + 12'(p), 32'h0, $sformatf("OCCUPANCY[%0d]", p));
    end
    for (int tag = 0; tag < 64; tag++) begin
      reg_expect(ADDR_CLASS + 12'(tag), 32'h0, $sformatf("CLASS_TABLE[%0d]", tag));
    end
    for (int n = 0; n < 32; n++) begin
      reg_expect(ADDR_COUNTER + 12'(2 * n), 32'h0, $sformatf("COUNTER_LO[%0d]", n));
      reg_expect(ADDR_COUNTER + 12'(2 * n + 1), 32'h0, $sformatf("COUNTER_HI[%0d]", n));
    end

    note("writes and reads");
    for (int p = 0; p < PORTS; p++) begin
      reg_write_word(ADDR_THRESHOLD + 12'(p), 32'hfffffff8 | (p ^ 5));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(ADDR_THRESHOLD + 12'(p), (p ^ 5) & 7, $sformatf("THRESHOLD_SHIFT[%0d]", p));
    end
    for (int tag = 0; tag < 64; tag++) begin
      masks[tag] = byte'(mix32(tag + 32'h77));
      reg_write_word(ADDR_CLASS + 12'(tag), {random32() & 32'hffffff00} | 32'(masks[tag] & 8'hff));
    end
    for (int tag = 0; tag < 64; tag++) begin
      reg_expect(ADDR_CLASS + 12'(tag), 32'(masks[tag] & 8'hff), $sformatf("CLASS_TABLE[%0d]", tag));
    end

    note("errors");
    unmapped = '{12'h003, 12'h004, 12'h007, 12'h018, 12'h020, 12'h03f, 12'h080, 12'h0ff,
                 12'h140, 12'h1ff, 12'h200, 12'h800, 12'hfff};
    foreach (unmapped[n]) begin
      reg_expect_error(1'b0, unmapped[n], '0, "unmapped address");
      reg_expect_error(1'b1, unmapped[n], 32'hffffffff, "unmapped address");
    end
    reg_expect_error(1'b1, ADDR_ID, 32'h0, "read-only");
    reg_expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "read-only");
    reg_expect_error(1'b1, ADDR_FREE, 32'h0, "read-only");
    reg_expect_error(1'b1, ADDR_OCCUPANCY + 12'd3, 32'h7ff, "read-only");
    reg_expect_error(1'b1, ADDR_COUNTER, 32'h1234, "read-only");
    reg_expect_error(1'b1, ADDR_COUNTER + 12'd15, 32'h1234, "read-only");
    reg_expect_error(1'b1, ADDR_COUNTER + 12'd62, 32'h1234, "read-only");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write to it");
    reg_expect(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT after a write to it");
    reg_expect(ADDR_OCCUPANCY + 12'd3, 32'h0, "OCCUPANCY[3] after a write to it");
    reg_expect(ADDR_COUNTER, 32'h0, "COUNTER_LO[0] after a write to it");
    reg_expect(ADDR_COUNTER + 12'd15, 32'h0, "COUNTER_HI[7] after a write to it");
    reg_expect(ADDR_THRESHOLD + 12'd7, 32'h2, "THRESHOLD_SHIFT[7] after the errors");
    reg_expect(ADDR_CLASS + 12'd63, 32'(masks[63] & 8'hff), "CLASS_TABLE[63] after the errors");

    note("counter high word follows the last low read");
    reg_expect(ADDR_COUNTER + 12'd10, 32'h0, "COUNTER_LO[5]");
    reg_expect(ADDR_COUNTER + 12'd19, 32'h0, "COUNTER_HI[9] after COUNTER_LO[5]");

    note("classifier write while its tag is in use");
    for (int p = 0; p < PORTS; p++) begin
      set_threshold(p, 1);
    end
    for (int tag = 0; tag < 64; tag++) begin
      class_mask[tag] = masks[tag];
    end
    set_class(40, 8'h01);
    traffic_tags.delete();
    traffic_tags.push_back(40);
    traffic_profile(60, 0, 100, 1);
    set_ready_all(READY_HIGH, 0);
    old_id = packet_count;
    traffic_on = 1'b1;
    wait_rows(rows_done + 600);
    set_class(40, 8'h06);
    new_id = packet_count;
    wait_rows(rows_done + 600);
    drain();
    finish_checks(1'b1);
    switched = 1'b0;
    for (int id = old_id; id < packet_count; id++) begin
      if (packet_kind[id] != KIND_PACKET || packet_tag[id] != 40) begin
        continue;
      end
      checks++;
      if (packet_got[id] == 8'h06) begin
        switched = 1'b1;
      end else if (packet_got[id] == 8'h01 && switched) begin
        fail($sformatf("packet %0d took the old mask after a later packet took the new one", id));
      end
    end
    check(switched, "no packet took the new mask");

    note("STATUS during a long lane reset");
    @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b0;
    #(300.0);
    reg_expect(ADDR_STATUS, 32'h0d, "STATUS with lane 1 in reset");
    @(negedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    #(200.0);
    reg_read(ADDR_STATUS, value);
    check(value[3:0] === 4'hf, $sformatf("STATUS %h after lane 1 left reset", value));

    note("accesses during a long core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    shadow_core_reset();
    #(100.0);
    reg_expect_error(1'b0, ADDR_ID, '0, "core in reset");
    reg_expect_error(1'b1, ADDR_THRESHOLD, 32'h4, "core in reset");
    reg_expect_error(1'b0, ADDR_FREE, '0, "core in reset");
    reg_expect_error(1'b0, ADDR_COUNTER, '0, "core in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDR_THRESHOLD, 32'h1, "THRESHOLD_SHIFT[0] after core reset");
    for (int tag = 60; tag < 64; tag++) begin
      reg_expect(ADDR_CLASS + 12'(tag), 32'h0, $sformatf("CLASS_TABLE[%0d] after core reset", tag));
    end
    reg_expect(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT after core reset");

    held_requests();

    note("reads answered across a core reset");
    reads_across_core_reset(ADDR_ID, ID_VALUE, "ID");
    reads_across_core_reset(ADDR_FREE, BUFFER_CELLS, "FREE_COUNT");
  endtask
