// Tool-port sinks and scoreboard

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_EVERY = 3;
  localparam int READY_BURSTS = 4;

  int  ready_mode [PORTS];
  int  ready_arg [PORTS];
  int  ready_count [PORTS];
  int  ready_burst [PORTS];

  // Sink state per port
  int           sink_id [PORTS];
  int           sink_cell [PORTS];
  int           sink_beat [PORTS];
  bit           sink_bad [PORTS];
  int           sink_last_id [PORTS];
  logic [511:0] sink_expect [PORTS];
  bit           sink_held [PORTS];
  logic [127:0] sink_held_data [PORTS];
  logic         sink_held_last [PORTS];
  bit           stream_watch [PORTS];
  int           stream_checked [PORTS];
  int           delivered_total = 0;

  // Core reset tracking
  bit       core_judged = 1'b0;
  int       core_low_cycles = 0;
  int       core_high_cycles = 0;
  int       epoch_row = 0;
  int       next_epoch_row = 0;
  realtime  epoch_time = 0.0;

  // Throughput window
  bit       measuring = 1'b0;
  longint   window_beats = 0;
  int       quiet_cycles = 0;
  int       port_quiet [PORTS];

  function automatic void ports_init();
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      ready_arg[p] = 0;
      ready_count[p] = 0;
      ready_burst[p] = 0;
      sink_id[p] = 0;
      sink_cell[p] = 0;
      sink_beat[p] = 0;
      sink_bad[p] = 1'b0;
      sink_last_id[p] = 0;
      sink_expect[p] = '0;
      sink_held[p] = 1'b0;
      sink_held_data[p] = '0;
      sink_held_last[p] = 1'b0;
      stream_watch[p] = 1'b0;
      stream_checked[p] = 0;
      port_quiet[p] = 0;
    end
  endfunction

  function automatic bit next_ready(int p);
    ready_count[p]++;
    case (ready_mode[p])
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return !random_percent(ready_arg[p]);
      READY_EVERY: return (ready_count[p] % ready_arg[p]) != 0;
      READY_BURSTS: begin
        if (ready_burst[p] > 0) begin
          ready_burst[p]--;
          return 1'b0;
        end
        if (random_percent(ready_arg[p])) begin
          ready_burst[p] = random_range(0, 7);
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void set_ready(int p, int mode, int arg);
    ready_mode[p] = mode;
    ready_arg[p] = arg;
    ready_count[p] = 0;
    ready_burst[p] = 0;
  endfunction

  function automatic void set_ready_all(int mode, int arg);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, mode, arg);
    end
  endfunction

  function automatic void sink_restart(int p);
    sink_id[p] = 0;
    sink_cell[p] = 0;
    sink_beat[p] = 0;
    sink_bad[p] = 1'b0;
  endfunction

  // First beat of a packet
  function automatic void sink_open(int p, logic [127:0] data);
    int id;
    byte mask;
    id = int'(data[47:16]);
    sink_bad[p] = 1'b1;
    sink_id[p] = 0;
    checks++;
    if (data[0] !== 1'b1 || data[1] !== 1'b1) begin
      fail($sformatf("port %0d: packet starts with a cell that is not valid and first (header %h)", p, data[15:0]));
      return;
    end
    if (id <= 0 || id >= packet_count) begin
      fail($sformatf("port %0d: packet %0d was never sent", p, id));
      return;
    end
    if (packet_kind[id] != KIND_PACKET) begin
      fail($sformatf("port %0d: packet %0d delivered although it was %s", p, id,
                     packet_kind[id] == KIND_TRUNCATED ? "cut short by a new first cell" : "not a packet"));
      return;
    end
    if (packet_doomed[id]) begin
      fail($sformatf("port %0d: packet %0d delivered although alignment was lost inside it", p, id));
      return;
    end
    mask = packet_mask_old[id] | packet_mask_new[id];
    if (!mask[p]) begin
      fail($sformatf("port %0d: packet %0d (tag %0d, mask %02h) is not for this port", p, id, packet_tag[id], mask));
      return;
    end
    if (id <= sink_last_id[p]) begin
      fail($sformatf("port %0d: packet %0d after packet %0d, out of order or twice", p, id, sink_last_id[p]));
      return;
    end
    if (core_judged && epoch_time > 0.0 && packet_first_row[id] < epoch_row) begin
      fail($sformatf("port %0d: packet %0d from before the core reset delivered after it", p, id));
      return;
    end
    sink_id[p] = id;
    sink_bad[p] = 1'b0;
    sink_expect[p] = cell_bits(id, 0);
  endfunction

  // One transferred beat
  function automatic void sink_beat_in(int p, logic [127:0] data, logic last);
    int id;
    bit want_last;
    if (measuring) begin
      window_beats++;
    end
    if (sink_beat[p] == 0 && sink_cell[p] == 0) begin
      sink_open(p, data);
    end
    id = sink_id[p];
    if (sink_bad[p] || id == 0) begin
      if (last === 1'b1) begin
        sink_restart(p);
      end else begin
        sink_beat[p] = (sink_beat[p] + 1) % 4;
        if (sink_beat[p] == 0) begin
          sink_cell[p]++;
        end
      end
      return;
    end
    want_last = (sink_beat[p] == 3) && (sink_cell[p] == packet_cells[id] - 1);
    checks++;
    if (data !== sink_expect[p][128*sink_beat[p] +: 128]) begin
      fail($sformatf("port %0d: packet %0d cell %0d beat %0d is %h, expected %h", p, id, sink_cell[p],
                     sink_beat[p], data, sink_expect[p][128*sink_beat[p] +: 128]));
      sink_bad[p] = 1'b1;
    end
    if (last !== want_last) begin
      fail($sformatf("port %0d: packet %0d cell %0d beat %0d has tp_last %b, expected %b", p, id,
                     sink_cell[p], sink_beat[p], last, want_last));
      sink_bad[p] = 1'b1;
    end
    if (last === 1'b1 || want_last) begin
      if (!sink_bad[p] && want_last) begin
        packet_got[id][p] = 1'b1;
        sink_last_id[p] = id;
        delivered_total++;
      end
      if (last === 1'b1) begin
        sink_restart(p);
      end else begin
        sink_beat[p] = 0;
        sink_cell[p]++;
      end
      return;
    end
    sink_beat[p]++;
    if (sink_beat[p] == 4) begin
      sink_beat[p] = 0;
      sink_cell[p]++;
      sink_expect[p] = cell_bits(id, sink_cell[p]);
    end
  endfunction

  // Count core reset cycles on rising edges
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      if (core_high_cycles < 1000000) begin
        core_high_cycles++;
      end
    end
  end

  // Sample the ports away from the clock edge and choose the next ready
  always @(negedge core_clk) begin
    bit ready_next;
    bit quiet;
    bit in_reset;
    quiet = 1'b1;
    in_reset = (core_rst_n === 1'b0 && core_low_cycles >= 4) || (core_rst_n === 1'b1 && core_high_cycles < 2);
    if (core_rst_n === 1'b0 && core_low_cycles == 4) begin
      core_judged = 1'b1;
      epoch_row = next_epoch_row;
      epoch_time = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        sink_restart(p);
        sink_held[p] = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_next = next_ready(p);
      if (core_judged) begin
        if ($isunknown(tp_valid[p])) begin
          fail($sformatf("port %0d: tp_valid unknown", p));
        end
        if (in_reset) begin
          checks++;
          if (tp_valid[p] !== 1'b0) begin
            fail($sformatf("port %0d: tp_valid high while the core is in reset", p));
          end
        end
        if (sink_held[p] && core_rst_n === 1'b1) begin
          checks++;
          if (tp_valid[p] !== 1'b1) begin
            fail($sformatf("port %0d: tp_valid fell before the refused beat was taken", p));
          end else if (tp_data[p] !== sink_held_data[p] || tp_last[p] !== sink_held_last[p]) begin
            fail($sformatf("port %0d: tp_data or tp_last changed while tp_ready was low", p));
          end
        end
        if (stream_watch[p] && sink_id[p] != 0 && sink_cell[p] >= 1 && !sink_bad[p]) begin
          checks++;
          stream_checked[p]++;
          if (tp_valid[p] !== 1'b1) begin
            fail($sformatf("port %0d: bubble in packet %0d at cell %0d beat %0d", p, sink_id[p],
                           sink_cell[p], sink_beat[p]));
            stream_watch[p] = 1'b0;
          end
        end
      end
      tp_ready[p] = ready_next;
      if (tp_valid[p] === 1'b1) begin
        quiet = 1'b0;
        port_quiet[p] = 0;
      end else begin
        port_quiet[p]++;
      end
      sink_held[p] = core_judged && !in_reset && tp_valid[p] === 1'b1 && !ready_next;
      sink_held_data[p] = tp_data[p];
      sink_held_last[p] = tp_last[p];
      if (core_judged && !in_reset && tp_valid[p] === 1'b1 && ready_next) begin
        sink_beat_in(p, tp_data[p], tp_last[p]);
      end
    end
    if (quiet) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
  end
