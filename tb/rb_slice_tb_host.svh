// Register host, resets and end checks

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_FREE = 12'h002;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_OCCUPANCY = 12'h010;
  localparam bit [11:0] ADDR_CLASS = 12'h040;
  localparam bit [11:0] ADDR_COUNTER = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h52420100;

  // Counter numbers
  function automatic int counter_drops(int p);
    return 3 * p;
  endfunction

  function automatic int counter_partial(int p);
    return 3 * p + 1;
  endfunction

  function automatic int counter_high_water(int p);
    return 3 * p + 2;
  endfunction

  function automatic int counter_slips(int i);
    return 24 + 2 * i;
  endfunction

  function automatic int counter_marker_errors(int i);
    return 25 + 2 * i;
  endfunction

  // Host state
  bit      reg_busy = 1'b0;
  bit      reg_abort = 1'b0;
  bit      reg_waiting = 1'b0;
  realtime reg_ack_taken = -1.0;
  realtime reg_req_raised = -1.0;
  int      reg_low_cycles = 0;
  bit      reg_judged = 1'b0;
  int      reg_ack_count = 0;
  int      occupancy_seen [PORTS];

  function automatic void host_init();
    for (int p = 0; p < PORTS; p++) begin
      occupancy_seen[p] = 0;
    end
  endfunction

  // Register-port reset window
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_cycles++;
    end else begin
      reg_low_cycles = 0;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_low_cycles >= 3) begin
      reg_judged = 1'b1;
      checks++;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high while the register port is in reset");
      end
    end else if (reg_judged) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else if (reg_ack === 1'b1 && !reg_waiting && reg_ack_taken != $realtime && reg_rst_n === 1'b1) begin
        fail("reg_ack with no request waiting for it");
      end
    end
  end

  // Count every acknowledge
  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1) begin
      reg_ack_count++;
    end
  end

  // Wait 2.5 reg_clk cycles after core_rst_n rises before an access that must reach the core.
  // Core-ready rises up to four core cycles after the pin and then crosses the port's two-flop
  // synchronizer, so a request that rises up to 2.4 cycles after the pin can still be refused.
  localparam real CORE_READY_NS = 25.0;

  task automatic wait_core_ready();
    int cycles;
    cycles = int'(CORE_READY_NS / core_period_ns + 1.5);
    wait (core_rst_n === 1'b1 && core_high_cycles >= cycles);
  endtask

  // Raise the request on a falling edge and hold it until reg_ack is seen
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit acked,
                            input bit at_once = 1'b0);
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    if (!at_once) begin
      @(negedge reg_clk);
    end
    rdata = '0;
    error = 1'b0;
    acked = 1'b0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_req_raised = $realtime;
    reg_waiting = 1'b1;
    for (int n = 0; n < 400; n++) begin
      @(negedge reg_clk);
      if (reg_abort) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        error = reg_error;
        reg_ack_taken = $realtime;
        break;
      end
    end
    reg_req = 1'b0;
    reg_waiting = 1'b0;
    reg_busy = 1'b0;
    if (!acked && !reg_abort) begin
      fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", addr));
    end
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    bit acked;
    reg_access(1'b0, addr, '0, rdata, error, acked);
    checks++;
    if (acked && error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with reg_error", addr));
    end
    value = rdata;
  endtask

  task automatic reg_write_word(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    bit error;
    bit acked;
    reg_access(1'b1, addr, value, rdata, error, acked);
    checks++;
    if (acked && (error !== 1'b0 || rdata !== 32'h0)) begin
      fail($sformatf("write of 0x%03h ended with reg_error %b, reg_rdata %h", addr, error, rdata));
    end
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(addr, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", name, addr, value, expected));
    end
  endtask

  // Expect reg_error, reg_rdata 0 and no effect
  task automatic reg_expect_error(input bit write, input bit [11:0] addr, input bit [31:0] value, input string why);
    bit [31:0] rdata;
    bit error;
    bit acked;
    reg_access(write, addr, value, rdata, error, acked);
    checks++;
    if (acked && (error !== 1'b1 || rdata !== 32'h0)) begin
      fail($sformatf("%s of 0x%03h (%s) ended with reg_error %b, reg_rdata %h", write ? "write" : "read",
                     addr, why, error, rdata));
    end
  endtask

  // Raise a read at once when the next reg_clk edge is far enough, so that the first cycle samples it
  task automatic reg_read_first(input bit [11:0] addr, output bit [31:0] rdata, output bit error,
                                output bit acked);
    bit at_once;
    at_once = (10.0 - ($realtime - reg_rise_time)) > 0.5;
    reg_access(1'b0, addr, '0, rdata, error, acked, at_once);
  endtask

  task automatic read_counter(input int n, output longint unsigned value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(ADDR_COUNTER + 12'(2 * n), low);
    reg_read(ADDR_COUNTER + 12'(2 * n + 1), high);
    value = {high, low};
  endtask

  task automatic read_occupancy(input int p, output int value);
    bit [31:0] word;
    reg_read(ADDR_OCCUPANCY + 12'(p), word);
    checks++;
    if (word[31:11] !== '0) begin
      fail($sformatf("OCCUPANCY[%0d] unused bits set: %h", p, word));
    end
    value = int'(word[10:0]);
    if (value > occupancy_seen[p]) begin
      occupancy_seen[p] = value;
    end
  endtask

  task automatic read_free(output int value);
    bit [31:0] word;
    reg_read(ADDR_FREE, word);
    checks++;
    if (word[31:11] !== '0) begin
      fail($sformatf("FREE_COUNT unused bits set: %h", word));
    end
    value = int'(word[10:0]);
  endtask

  // Let recent and coming packets of a tag take a new mask as well as the old one
  function automatic void class_may_change(input int tag, input byte mask);
    realtime since;
    since = $realtime - 200.0;
    for (int id = packet_count - 1; id >= 1; id--) begin
      if (id != open_packet && packet_last_time[id] < since) begin
        break;
      end
      if (packet_tag[id] == tag && packet_kind[id] != KIND_ORPHAN) begin
        packet_mask_new[id] = mask;
      end
    end
    class_mask_next[tag] = mask;
    class_changing[tag] = 1'b1;
  endfunction

  // Write the classifier and keep its shadow in step
  task automatic set_class(input int tag, input byte mask);
    class_may_change(tag, mask);
    reg_write_word(ADDR_CLASS + 12'(tag), {24'h0, mask});
    #(20.0);
    class_mask[tag] = mask;
    class_changing[tag] = 1'b0;
  endtask

  task automatic set_threshold(input int p, input int shift);
    reg_write_word(ADDR_THRESHOLD + 12'(p), shift);
  endtask

  function automatic void shadow_core_reset();
    for (int t = 0; t < 64; t++) begin
      class_mask[t] = 8'h00;
      class_changing[t] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      occupancy_seen[p] = 0;
    end
  endfunction

  // Pulse a reset between falling edges of its own clock
  task automatic core_reset_pulse(input int cycles, input bit ready_after = 1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    shadow_core_reset();
    repeat (cycles) @(posedge core_clk);
    if (ready_after) begin
      set_ready_all(READY_HIGH, 0);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset_pulse(input int i, input int cycles);
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b0;
    repeat (cycles) @(posedge rx_clk[i]);
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;
  endtask

  task automatic reg_reset_assert();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
  endtask

  // Release on a falling edge, where an access with at_once raises reg_req in the same instant
  task automatic reg_reset_release(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // Release the resets held from time 0
  task automatic release_lane(input int i, input int cycles);
    repeat (cycles) @(posedge rx_clk[i]);
    @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;
  endtask

  task automatic power_on();
    fork
      release_lane(0, 24);
      release_lane(1, 24);
      release_lane(2, 24);
      release_lane(3, 24);
      begin
        repeat (80) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge core_clk);
  endtask

  // Poll STATUS until the lanes align
  task automatic wait_aligned(input real limit_ns);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    status = '0;
    while ($realtime - start < limit_ns) begin
      reg_read(ADDR_STATUS, status);
      if (status[4] === 1'b1) begin
        break;
      end
      #(50.0);
    end
    checks++;
    if (status !== 32'h1f) begin
      fail($sformatf("STATUS %h after waiting %0.0f ns, expected 1f (all lanes up and aligned)", status, limit_ns));
    end
  endtask

  // Bring up the slice
  task automatic bring_up();
    host_init();
    power_on();
    note("resets released");

    // Leave the first-cycle accesses to the reset runs
    #(50.0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    wait_aligned(2000.0);
    note("lanes aligned");
  endtask

  // Stop traffic and let every port empty
  task automatic drain(input int limit_cycles = 40000);
    int n;
    traffic_on = 1'b0;
    wait_queue_sent();
    set_ready_all(READY_HIGH, 0);
    repeat (2) @(negedge core_clk);
    for (n = 0; n < limit_cycles; n++) begin
      @(negedge core_clk);
      if (quiet_cycles >= 300) begin
        break;
      end
    end
    checks++;
    if (n >= limit_cycles) begin
      fail("ports did not go quiet during the drain");
    end
    repeat (100) @(posedge core_clk);
    note($sformatf("drained, %0d packets delivered", delivered_total));
  endtask

  // Check that the buffer is empty
  task automatic check_empty();
    int free;
    int occupancy;
    read_free(free);
    checks++;
    if (free != BUFFER_CELLS) begin
      fail($sformatf("FREE_COUNT %0d after the drain, expected %0d", free, BUFFER_CELLS));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_occupancy(p, occupancy);
      checks++;
      if (occupancy != 0) begin
        fail($sformatf("OCCUPANCY[%0d] %0d after the drain, expected 0", p, occupancy));
      end
    end
  endtask

  // Compare lane counters with their expected ranges
  task automatic check_lane_counters(input int slip_low [LANES], input int slip_high [LANES],
                                     input int marker_low [LANES], input int marker_high [LANES]);
    longint unsigned slips;
    longint unsigned markers;
    for (int i = 0; i < LANES; i++) begin
      read_counter(counter_slips(i), slips);
      read_counter(counter_marker_errors(i), markers);
      note($sformatf("lane %0d: %0d slips, %0d marker errors", i, slips, markers));
      checks += 2;
      if (slips < slip_low[i] || slips > slip_high[i]) begin
        fail($sformatf("lane %0d counted %0d slips, expected %0d to %0d", i, slips, slip_low[i], slip_high[i]));
      end
      if (markers < marker_low[i] || markers > marker_high[i]) begin
        fail($sformatf("lane %0d counted %0d marker errors, expected %0d to %0d", i, markers,
                       marker_low[i], marker_high[i]));
      end
    end
  endtask

  task automatic check_lanes_clean();
    int zero [LANES];
    for (int i = 0; i < LANES; i++) begin
      zero[i] = 0;
    end
    check_lane_counters(zero, zero, zero, zero);
  endtask

  // Balance each port's delivered packets and drop counters against the packets offered to it
  task automatic check_accounting(input bit no_loss, output longint unsigned drops [PORTS],
                                  output longint unsigned partials [PORTS]);
    int offered [PORTS];
    int maybe [PORTS];
    int lost [PORTS];
    int got [PORTS];
    byte either;
    byte both;
    longint unsigned high_water;
    longint unsigned total;
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      maybe[p] = 0;
      lost[p] = 0;
      got[p] = 0;
    end
    for (int id = 1; id < packet_count; id++) begin
      either = packet_mask_old[id] | packet_mask_new[id];
      both = packet_mask_old[id] & packet_mask_new[id];
      checks++;
      if ((packet_got[id] & ~either) != 0) begin
        fail($sformatf("packet %0d delivered to ports %02h outside its mask %02h", id, packet_got[id], either));
      end
      if (packet_kind[id] == KIND_ORPHAN) begin
        continue;
      end
      if (packet_first_row[id] < epoch_row) begin
        continue;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (packet_got[id][p]) begin
          got[p]++;
        end
        if (packet_unsure[id]) begin
          maybe[p] += either[p];
        end else begin
          offered[p] += both[p];
          maybe[p] += either[p] & ~both[p];
          if (packet_kind[id] == KIND_TRUNCATED || packet_doomed[id]) begin
            lost[p] += both[p];
          end
        end
      end
      if (no_loss && !packet_unsure[id] && packet_kind[id] == KIND_PACKET && !packet_doomed[id]) begin
        checks++;
        if (packet_got[id] != packet_mask_old[id] && packet_got[id] != packet_mask_new[id]) begin
          fail($sformatf("packet %0d (tag %0d, %0d cells, rows %0d to %0d) reached ports %02h, expected %02h",
                         id, packet_tag[id], packet_cells[id], packet_first_row[id], packet_last_row[id],
                         packet_got[id], packet_mask_old[id]));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      read_counter(counter_drops(p), drops[p]);
      read_counter(counter_partial(p), partials[p]);
      read_counter(counter_high_water(p), high_water);
      total = got[p] + drops[p] + partials[p];
      note($sformatf("port %0d: %0d offered, %0d unsure, %0d delivered, %0d drops, %0d partial drops, high water %0d",
                     p, offered[p], maybe[p], got[p], drops[p], partials[p], high_water));
      checks += 3;
      if (total < offered[p] || total > offered[p] + maybe[p]) begin
        fail($sformatf("port %0d: delivered + drops + partial drops = %0d, expected %0d to %0d",
                       p, total, offered[p], offered[p] + maybe[p]));
      end
      if (no_loss && drops[p] + partials[p] > lost[p] + maybe[p]) begin
        fail($sformatf("port %0d: %0d drops and partial drops where at most %0d were expected",
                       p, drops[p] + partials[p], lost[p] + maybe[p]));
      end
      if (high_water > BUFFER_CELLS || high_water < occupancy_seen[p] || (got[p] > 0 && high_water == 0)) begin
        fail($sformatf("port %0d: high-water mark %0d, with occupancy %0d seen and %0d packets delivered",
                       p, high_water, occupancy_seen[p], got[p]));
      end
    end
  endtask

  task automatic finish_checks(input bit no_loss);
    longint unsigned drops [PORTS];
    longint unsigned partials [PORTS];
    check_accounting(no_loss, drops, partials);
    check_empty();
  endtask
