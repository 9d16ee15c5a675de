`timescale 1ns/1fs
// Lane front end unit testbench
module rb_lane_tb;
  import rb_pkg::*;

  localparam realtime CORE_PERIOD = 0.6779;
  localparam realtime PLUS_100PPM = 1.279872;
  localparam realtime MINUS_100PPM = 1.280128;
  localparam int LEAD_IN = 120;
  localparam int MAX_WORDS = 42000;

  // Clocks, resets and lane pins
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic rx_clk [NUM_LANES];
  logic rx_rst_n [NUM_LANES];
  logic [127:0] rx_data [NUM_LANES];
  logic rx_marker [NUM_LANES];

  // Lane settings, written by the test sequence
  realtime lane_period [NUM_LANES];
  realtime lane_start [NUM_LANES];
  bit lane_run [NUM_LANES];
  bit lane_stopped [NUM_LANES];
  int lane_pos [NUM_LANES];
  int drop_marker_lane = -1;
  int drop_marker_seq = 0;
  int extra_marker_lane = -1;
  int extra_marker_seq = 0;
  logic [15:0] header [MAX_WORDS];

  // Design under test
  logic [3:0] write_gray [NUM_LANES];
  logic lane_up [NUM_LANES];
  logic [128:0] entry [NUM_LANES][8];
  logic row_valid;
  logic [CELL_BITS-1:0] row_data;
  logic aligned;
  logic align_lost;
  logic [NUM_LANES-1:0] lanes_up;
  logic [NUM_LANES-1:0] ev_slip;
  logic [NUM_LANES-1:0] ev_marker_error;
  logic cell_valid;
  logic cell_first;
  logic cell_last;
  logic [TAG_BITS-1:0] cell_tag;
  logic [CELL_BITS-1:0] cell_data;
  logic cell_abort;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_fe
    rb_lane_fe u_fe (
      .rx_clk     (rx_clk[i]),
      .rx_rst_n   (rx_rst_n[i]),
      .scan_en    (scan_en),
      .rx_data    (rx_data[i]),
      .rx_marker  (rx_marker[i]),
      .write_gray (write_gray[i]),
      .lane_up    (lane_up[i]),
      .entry      (entry[i])
    );
  end

  rb_lane_align u_align (
    .clk             (core_clk),
    .rst             (rst),
    .write_gray      (write_gray),
    .lane_up         (lane_up),
    .entry           (entry),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .aligned         (aligned),
    .align_lost      (align_lost),
    .lanes_up        (lanes_up),
    .ev_slip         (ev_slip),
    .ev_marker_error (ev_marker_error)
  );

  rb_cell_pack u_pack (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .align_lost (align_lost),
    .cell_valid (cell_valid),
    .cell_first (cell_first),
    .cell_last  (cell_last),
    .cell_tag   (cell_tag),
    .cell_data  (cell_data),
    .cell_abort (cell_abort)
  );

  // Core clock
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Lane word contents
  function automatic logic [127:0] word_of(int lane, int seq);
    logic [31:0] hash;
    logic [15:0] low;
    hash = 32'(seq) * 32'h9E3779B1 + 32'(lane) * 32'h85EBCA77 + 32'h01234567;
    low = (lane == 0) ? header[seq] : hash[15:0];
    return {hash, ~hash, hash[7:0], 8'(lane), 32'(seq), low};
  endfunction

  function automatic bit marker_at(int lane, int seq);
    if (lane == extra_marker_lane && seq == extra_marker_seq) begin
      return 1'b1;
    end
    if (lane == drop_marker_lane && seq == drop_marker_seq) begin
      return 1'b0;
    end
    return seq >= 0 && seq % MARKER_PERIOD == 0;
  endfunction

  // Lane transmitters
  // Each lane sends word seq at its own clock. A lane clock starts lane_start after the
  // lanes are released, so the start times set both the word skew and the clock phase.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_tx
    initial begin
      rx_clk[i] = 1'b0;
      rx_data[i] = '0;
      rx_marker[i] = 1'b0;
      forever begin
        lane_pos[i] = -LEAD_IN;
        lane_stopped[i] = 1'b1;
        wait (lane_run[i]);
        lane_stopped[i] = 1'b0;
        #(lane_start[i]);
        lane_pos[i] = -LEAD_IN;
        while (lane_run[i]) begin
          rx_marker[i] = marker_at(i, lane_pos[i]);
          if (lane_pos[i] < 0 || rx_marker[i]) begin
            rx_data[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
          end else begin
            rx_data[i] = word_of(i, lane_pos[i]);
          end
          #(lane_period[i] / 2);
          rx_clk[i] = 1'b1;
          #(lane_period[i] / 2);
          rx_clk[i] = 1'b0;
          lane_pos[i] = lane_pos[i] + 1;
        end
      end
    end
  end

  // Packet headers for lane 0
  // Packets run over every marker, so each realignment starts in mid-packet. About one
  // packet in ten has no last cell, so the next first cell meets an open packet.
  task automatic make_headers();
    int remaining;
    bit cut;
    remaining = 0;
    cut = 1'b0;
    for (int seq = 0; seq < MAX_WORDS; seq++) begin
      header[seq] = 16'(seq & 32'hfe00);
      if (seq % MARKER_PERIOD == 0) begin
        continue;
      end
      if (remaining == 0 && seq % MARKER_PERIOD < MARKER_PERIOD - 8 && $urandom_range(0, 4) == 0) begin
        continue;
      end
      if (remaining > 0 && $urandom_range(0, 7) == 0) begin
        continue;
      end
      if (remaining == 0) begin
        remaining = (seq % MARKER_PERIOD >= MARKER_PERIOD - 8) ? 12 : int'($urandom_range(1, 12));
        cut = $urandom_range(0, 9) == 0;
        header[seq][HDR_FIRST] = 1'b1;
        header[seq][HDR_TAG_LSB +: TAG_BITS] = TAG_BITS'($urandom());
      end
      header[seq][HDR_VALID] = 1'b1;
      header[seq][HDR_LAST] = remaining == 1 && !cut;
      remaining--;
    end
  endtask

  // Event counts of the running session
  int errors = 0;
  int slips [NUM_LANES];
  int marker_errors [NUM_LANES];
  int losses;
  int locks;
  int rows;
  int first_seq;
  int last_seq;
  int resume_seq;
  bit have_last;
  bit was_aligned;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  // Check rows and count events
  always @(posedge core_clk) begin
    if (!rst) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        slips[i] += int'(ev_slip[i]);
        marker_errors[i] += int'(ev_marker_error[i]);
      end
      if (align_lost) begin
        losses++;
        have_last = 1'b0;
        resume_seq = -1;
      end
      if (aligned && !was_aligned) begin
        locks++;
      end
      was_aligned = aligned;
      if (row_valid) begin
        int seq;
        int expect_seq;
        seq = int'(row_data[47:16]);
        if (seq < 1 || seq >= MAX_WORDS) begin
          fail($sformatf("row with sequence %0d out of range", seq));
        end else begin
          for (int i = 0; i < NUM_LANES; i++) begin
            if (row_data[128*i +: 128] !== word_of(i, seq)) begin
              fail($sformatf("row %0d lane %0d holds %h", seq, i, row_data[128*i +: 128]));
            end
            if (marker_at(i, seq)) begin
              fail($sformatf("row %0d lane %0d is a marker and was delivered", seq, i));
            end
          end
          if (have_last) begin
            expect_seq = last_seq + 1;
            if (expect_seq % MARKER_PERIOD == 0) begin
              expect_seq++;
            end
            if (seq != expect_seq) begin
              fail($sformatf("row %0d follows row %0d", seq, last_seq));
            end
          end
          if (rows == 0) begin
            first_seq = seq;
          end
          if (resume_seq < 0) begin
            resume_seq = seq;
          end
          rows++;
          last_seq = seq;
          have_last = 1'b1;
        end
      end
    end
  end

  // Framing model
  bit model_open;
  bit model_armed;
  bit after_loss;
  logic expect_valid;
  logic expect_abort;
  logic [CELL_BITS-1:0] expect_data;
  int abort_on_loss;
  int abort_on_first;
  int discarded_after_loss;
  int packets_closed;

  always @(posedge core_clk) begin
    if (rst) begin
      model_open = 1'b0;
      model_armed = 1'b0;
      expect_valid = 1'b0;
      expect_abort = 1'b0;
    end else begin
      bit live;
      bit starts;
      if (model_armed) begin
        if (cell_valid !== expect_valid || cell_abort !== expect_abort) begin
          fail($sformatf("cell valid %b abort %b, model %b %b", cell_valid, cell_abort, expect_valid, expect_abort));
        end else if (cell_valid && (cell_data !== expect_data || cell_first !== expect_data[HDR_FIRST]
                     || cell_last !== expect_data[HDR_LAST]
                     || cell_tag !== expect_data[HDR_TAG_LSB +: TAG_BITS])) begin
          fail($sformatf("cell of row %0d differs from the model", int'(expect_data[47:16])));
        end
      end
      model_armed = 1'b1;
      live = row_valid && row_data[HDR_VALID] && !align_lost;
      starts = live && row_data[HDR_FIRST];
      expect_abort = model_open && (align_lost || starts);
      expect_valid = starts || (live && model_open);
      expect_data = row_data;
      if (align_lost) begin
        after_loss = 1'b1;
        abort_on_loss += int'(model_open);
      end
      if (starts) begin
        after_loss = 1'b0;
        abort_on_first += int'(model_open);
      end
      if (live && !starts && !model_open && after_loss) begin
        discarded_after_loss++;
      end
      if (expect_valid && row_data[HDR_LAST]) begin
        packets_closed++;
      end
      if (expect_valid) begin
        model_open = !row_data[HDR_LAST];
      end else if (align_lost) begin
        model_open = 1'b0;
      end
    end
  end

  // Check the packer's gated clocks
  localparam int GATES = 1;
  localparam int MIN_EDGES = 100000;

  int gate_loads = 0;
  int gate_holds = 0;
  int gate_errors = 0;

  function automatic string edge_text(input int rises);
    if (rises == 0) begin
      return "stayed low";
    end
    if (rises == 1) begin
      return "rose";
    end
    return "glitched";
  endfunction

  task automatic check_gate(input int group, input bit due, input int rises);
    if (rises != int'(due)) begin
      gate_errors++;
      if (gate_errors <= 10) begin
        fail($sformatf("packer clock of group %0d %s with enable %0b", group, edge_text(rises), due));
      end else begin
        errors++;
      end
    end else if (due) begin
      gate_loads++;
    end else begin
      gate_holds++;
    end
  endtask

  for (genvar g = 0; g < GATES; g++) begin : g_gate_check
    int rises = 0;
    int rises_before = 0;
    bit due = 1'b0;
    bit armed = 1'b0;

    always @(posedge u_pack.data_clk) begin
      rises++;
    end

    always @(negedge core_clk) begin
      if (armed) begin
        check_gate(g, due, rises - rises_before);
      end
      armed = 1'b1;
      due = row_valid || scan_en;
      rises_before = rises;
    end
  end

  // Session control
  task automatic wait_lane(int lane, int seq);
    wait (lane_pos[lane] >= seq);
  endtask

  task automatic wait_all(int seq);
    for (int i = 0; i < NUM_LANES; i++) begin
      wait_lane(i, seq);
    end
  endtask

  task automatic set_period(realtime period);
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_period[i] = period;
    end
  endtask

  // Start all domains from reset with the given lane start times, in lane periods
  task automatic start_session(string name, realtime period, real start [NUM_LANES]);
    real low;
    real high;
    $display("%t session: %s", $realtime, name);
    rst = 1'b1;
    for (int i = 0; i < NUM_LANES; i++) begin
      rx_rst_n[i] = 1'b0;
      lane_run[i] = 1'b0;
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      wait (lane_stopped[i]);
    end
    low = start[0];
    high = start[0];
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_period[i] = period;
      lane_start[i] = start[i] * period;
      low = (start[i] < low) ? start[i] : low;
      high = (start[i] > high) ? start[i] : high;
      slips[i] = 0;
      marker_errors[i] = 0;
    end
    $display("%t   lane skew %.3f words, period %.6f ns", $realtime, high - low, period);
    losses = 0;
    locks = 0;
    rows = 0;
    have_last = 1'b0;
    resume_seq = -1;
    drop_marker_lane = -1;
    extra_marker_lane = -1;
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_run[i] = 1'b1;
    end
    wait_all(-LEAD_IN + 24);
    for (int i = 0; i < NUM_LANES; i++) begin
      rx_rst_n[i] = 1'b1;
    end
    @(negedge core_clk);
    rst = 1'b0;
  endtask

  task automatic report_session();
    $display("%t   rows %0d (%0d to %0d), locks %0d, losses %0d, slips %0d %0d %0d %0d, marker errors %0d %0d %0d %0d",
             $realtime, rows, first_seq, last_seq, locks, losses, slips[0], slips[1], slips[2], slips[3],
             marker_errors[0], marker_errors[1], marker_errors[2], marker_errors[3]);
  endtask

  function automatic int total(int counts [NUM_LANES]);
    int sum;
    sum = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      sum += counts[i];
    end
    return sum;
  endfunction

  // Clean run: expect one lock, no loss and every row from 1 on
  task automatic expect_clean(int words);
    report_session();
    if (locks != 1 || losses != 0 || total(slips) != 0 || total(marker_errors) != 0) begin
      fail("clean run saw a slip, a marker error or an alignment loss");
    end
    if (first_seq != 1 || last_seq < words - 16 || !aligned) begin
      fail($sformatf("clean run delivered rows %0d to %0d", first_seq, last_seq));
    end
  endtask

  // Realignment: one loss, the given events, rows resuming after the given marker
  task automatic expect_realigned(int slip_total, int marker_lane, int resume);
    report_session();
    if (losses != 1 || total(slips) != slip_total || locks != 2 || !aligned) begin
      fail("expected exactly one loss and one realignment");
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      if (marker_errors[i] != int'(i == marker_lane)) begin
        fail($sformatf("lane %0d counted %0d marker errors", i, marker_errors[i]));
      end
    end
    if (resume_seq != resume) begin
      fail($sformatf("rows resumed at %0d, expected %0d", resume_seq, resume));
    end
  endtask

  real start [NUM_LANES];

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int i = 0; i < NUM_LANES; i++) begin
      rx_rst_n[i] = 1'b0;
      lane_run[i] = 1'b0;
      lane_period[i] = PLUS_100PPM;
      lane_start[i] = 0.0;
    end
    make_headers();

    // Long run, three words of skew, +100 then -100 ppm
    start = '{0.02, 1.41, 2.77, 3.95};
    start_session("three words of skew, +100 ppm then -100 ppm", PLUS_100PPM, start);
    wait_all(20000);
    $display("%t   at word 20000, rows %0d; lanes to -100 ppm", $realtime, rows);
    set_period(MINUS_100PPM);
    wait_all(40000);
    expect_clean(40000);

    // Swept phases
    for (int run = 0; run < 4; run++) begin
      int order [NUM_LANES];
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int i = 0; i < NUM_LANES; i++) begin
        start[i] = real'(order[i]) + real'($urandom_range(0, 999)) / 1000.0;
      end
      start_session($sformatf("swept phases, set %0d", run), (run % 2 == 0) ? MINUS_100PPM : PLUS_100PPM, start);
      wait_all(6000);
      set_period((run % 2 == 0) ? PLUS_100PPM : MINUS_100PPM);
      wait_all(12000);
      expect_clean(12000);
    end

    // Skew at the derived limit
    start = '{0.0, 4.35, 1.5, 3.0};
    start_session("skew at the derived limit", PLUS_100PPM, start);
    wait_all(6000);
    set_period(MINUS_100PPM);
    wait_all(12000);
    expect_clean(12000);

    // Skew growing past the limit
    start = '{0.3, 1.0, 2.1, 3.6};
    start_session("skew growing past the limit", PLUS_100PPM, start);
    wait_all(3000);
    $display("%t   lane 3 slowed by 1%%", $realtime);
    lane_period[3] = PLUS_100PPM * 1.01;
    wait_lane(3, 3300);
    lane_period[3] = PLUS_100PPM;
    wait_all(5000);
    report_session();
    if (total(slips) == 0 || losses == 0 || total(marker_errors) != 0 || last_seq < 3000) begin
      fail("growing skew did not end in a slip");
    end

    // Lost marker
    start = '{0.6, 0.0, 3.2, 2.4};
    start_session("lost marker on lane 1", MINUS_100PPM, start);
    drop_marker_lane = 1;
    drop_marker_seq = MARKER_PERIOD;
    wait_all(3 * MARKER_PERIOD - 100);
    expect_realigned(0, 1, 2 * MARKER_PERIOD + 1);

    // Marker out of place
    start = '{2.9, 0.5, 0.0, 1.7};
    start_session("marker out of place on lane 2", PLUS_100PPM, start);
    extra_marker_lane = 2;
    extra_marker_seq = MARKER_PERIOD + 1000;
    wait_all(3 * MARKER_PERIOD - 100);
    expect_realigned(0, 2, 2 * MARKER_PERIOD + 1);

    // Lane reset in mid-traffic
    start = '{0.0, 3.3, 1.2, 2.6};
    start_session("lane 1 reset in mid-traffic", PLUS_100PPM, start);
    wait_lane(1, 3000);
    rx_rst_n[1] = 1'b0;
    repeat (16) @(posedge rx_clk[1]);
    rx_rst_n[1] = 1'b1;
    wait_all(2 * MARKER_PERIOD - 100);
    expect_realigned(0, -1, MARKER_PERIOD + 1);

    // Core reset in mid-traffic
    start = '{1.1, 0.0, 2.5, 3.4};
    start_session("core reset in mid-traffic", MINUS_100PPM, start);
    wait_lane(0, 3000);
    @(negedge core_clk);
    rst = 1'b1;
    repeat (64) @(negedge core_clk);
    rst = 1'b0;
    have_last = 1'b0;
    resume_seq = -1;
    wait_all(2 * MARKER_PERIOD - 100);
    report_session();
    if (total(slips) != 0 || total(marker_errors) != 0 || locks != 2 || !aligned || resume_seq != MARKER_PERIOD + 1) begin
      fail($sformatf("core reset: rows resumed at %0d", resume_seq));
    end

    // Framing cases seen over all sessions
    $display("%t framing: %0d packets closed, %0d aborted by alignment loss, %0d by a new first cell, %0d rows discarded after a loss",
             $realtime, packets_closed, abort_on_loss, abort_on_first, discarded_after_loss);
    if (abort_on_loss == 0 || abort_on_first == 0 || discarded_after_loss == 0 || packets_closed == 0) begin
      fail("a framing case was not exercised");
    end
    $display("%t packer clocks: %0d edges passed and %0d blocked, %0d mismatches", $realtime, gate_loads, gate_holds, gate_errors);
    if (gate_loads < MIN_EDGES || gate_holds < MIN_EDGES) begin
      fail("too few packer clock edges checked");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
