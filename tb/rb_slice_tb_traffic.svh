// Lane drivers and packet generator

  localparam int STORE_ROWS = 1024;
  localparam int PACKET_MAX = 65536;
  localparam real LANE_NOMINAL_FS = 1280000.0;

  // Request kinds
  localparam int KIND_PACKET = 0;
  localparam int KIND_TRUNCATED = 1;
  localparam int KIND_ORPHAN = 2;
  localparam int KIND_IDLE = 3;
  localparam int KIND_IDLE_UNTIL = 4;

  typedef struct packed {
    int kind;
    int tag;
    int cells;
    int sent;
  } request_t;

  // Lane clock and word state
  real     lane_ppm [LANES];
  real     lane_ppm_next [LANES];
  longint  lane_switch_cycle [LANES];
  longint  lane_period_fs [LANES];
  longint  lane_phase_fs [LANES];
  longint  lane_stretch_fs [LANES];
  int      lane_stretch_left [LANES];
  int      lane_skew [LANES];
  int      lane_offset [LANES];
  longint  lane_words [LANES];
  longint  lane_cycles [LANES];
  int      lane_row [LANES];
  realtime lane_rise_time [LANES];
  int      lost_marker_row [LANES];
  int      extra_marker_row [LANES];
  int      rows_done = -1000000;
  int      first_marker_words = 200;

  // Row store, filled on demand by the lane that runs ahead
  logic [511:0] store_bits [STORE_ROWS];
  bit           store_marker [STORE_ROWS];
  int           store_row [STORE_ROWS];
  int           generate_next = 0;
  int           generate_floor = 0;
  bit [31:0]    traffic_key = 32'h0;

  // Packet records, indexed by packet number
  int          packet_count = 1;
  byte         packet_kind [PACKET_MAX];
  byte         packet_tag [PACKET_MAX];
  int          packet_cells [PACKET_MAX];
  int          packet_sent [PACKET_MAX];
  byte         packet_mask_old [PACKET_MAX];
  byte         packet_mask_new [PACKET_MAX];
  byte         packet_got [PACKET_MAX];
  bit          packet_unsure [PACKET_MAX];
  bit          packet_doomed [PACKET_MAX];
  int          packet_first_row [PACKET_MAX];
  int          packet_last_row [PACKET_MAX];
  realtime     packet_last_time [PACKET_MAX];

  // Generator state
  int       open_packet = 0;
  int       open_cell = 0;
  int       idle_left = 0;
  int       idle_until = 0;
  bit       truncated_open = 1'b0;
  request_t request_queue [$];
  bit       traffic_on = 1'b0;
  int       traffic_idle_percent = 0;
  int       traffic_gap_percent = 0;
  int       traffic_single_percent = 50;
  int       traffic_max_cells = 8;
  int       traffic_tags [$];
  int       unsure_until_row = -1;

  // Shadow of the classifier table
  byte      class_mask [64];
  bit       class_changing [64];
  byte      class_mask_next [64];

  function automatic void traffic_init();
    for (int r = 0; r < STORE_ROWS; r++) begin
      store_row[r] = -1;
      store_marker[r] = 1'b0;
      store_bits[r] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      class_mask[t] = 8'h00;
      class_changing[t] = 1'b0;
      class_mask_next[t] = 8'h00;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_ppm[i] = 0.0;
      lane_ppm_next[i] = 0.0;
      lane_switch_cycle[i] = -1;
      lane_phase_fs[i] = 0;
      lane_stretch_fs[i] = 0;
      lane_stretch_left[i] = 0;
      lane_skew[i] = 0;
      lane_words[i] = 0;
      lane_cycles[i] = 0;
      lane_row[i] = -1000000;
      lane_rise_time[i] = 0.0;
      lost_marker_row[i] = -1;
      extra_marker_row[i] = -1;
    end
    packet_count = 1;
    request_queue.delete();
    traffic_tags.delete();
  endfunction

  function automatic longint period_for_ppm(real ppm);
    return longint'(LANE_NOMINAL_FS / (1.0 + ppm * 1.0e-6));
  endfunction

  // Place marker row 0 shortly after the resets end
  function automatic void lanes_setup();
    for (int i = 0; i < LANES; i++) begin
      lane_period_fs[i] = period_for_ppm(lane_ppm[i]);
      lane_offset[i] = first_marker_words + lane_skew[i];
    end
  endfunction

  // Cell contents
  function automatic logic [511:0] cell_bits(int id, int index);
    logic [511:0] bits;
    bit [31:0] key;
    key = traffic_key ^ (id * 32'h9e3779b1);
    for (int w = 0; w < 16; w++) begin
      bits[32*w +: 32] = mix32(key ^ ((index * 16 + w) * 32'h85ebca77));
    end
    bits[0] = 1'b1;
    bits[1] = (packet_kind[id] != KIND_ORPHAN) && (index == 0);
    if (packet_kind[id] == KIND_PACKET) begin
      bits[2] = (index == packet_cells[id] - 1);
    end else if (packet_kind[id] == KIND_TRUNCATED) begin
      bits[2] = 1'b0;
    end
    if (bits[1]) begin
      bits[8:3] = packet_tag[id];
    end
    bits[47:16] = id;
    bits[63:48] = index;
    return bits;
  endfunction

  function automatic logic [511:0] filler_bits(int row);
    logic [511:0] bits;
    bit [31:0] key;
    key = traffic_key ^ 32'h1d1e0000 ^ (row * 32'h27d4eb2f);
    for (int w = 0; w < 16; w++) begin
      bits[32*w +: 32] = mix32(key ^ (w * 32'h165667b1));
    end
    bits[0] = 1'b0;
    return bits;
  endfunction

  // Mark packets whose fate an event leaves open
  function automatic void mark_unsure(realtime since, int until_row);
    for (int id = packet_count - 1; id >= 1; id--) begin
      if (id != open_packet && packet_last_time[id] < since) begin
        break;
      end
      if (!packet_doomed[id]) begin
        packet_unsure[id] = 1'b1;
      end
    end
    if (until_row > unsure_until_row) begin
      unsure_until_row = until_row;
    end
  endfunction

  // Start a packet record
  function automatic int open_record(int kind, int tag, int cells, int sent, int row);
    int id;
    id = packet_count;
    if (id >= PACKET_MAX) begin
      fail("packet table full");
      return 0;
    end
    packet_count++;
    packet_kind[id] = kind;
    packet_tag[id] = tag;
    packet_cells[id] = cells;
    packet_sent[id] = sent;
    packet_mask_old[id] = class_mask[tag];
    packet_mask_new[id] = class_changing[tag] ? class_mask_next[tag] : class_mask[tag];
    packet_got[id] = 8'h00;
    packet_unsure[id] = 1'b0;
    packet_doomed[id] = 1'b0;
    packet_first_row[id] = row;
    packet_last_row[id] = row;
    packet_last_time[id] = $realtime;
    return id;
  endfunction

  function automatic int random_length();
    if (random_percent(traffic_single_percent) || traffic_max_cells < 2) begin
      return 1;
    end
    return random_range(2, traffic_max_cells);
  endfunction

  // Build the next cell row of the stream
  function automatic logic [511:0] next_cell_row(int row);
    request_t request;
    int id;
    if (open_packet == 0) begin
      if (idle_left > 0) begin
        idle_left--;
        return filler_bits(row);
      end
      if (row < idle_until) begin
        return filler_bits(row);
      end
      if (request_queue.size() > 0) begin
        request = request_queue.pop_front();
        case (request.kind)
          KIND_IDLE: begin
            idle_left = request.cells - 1;
            return filler_bits(row);
          end
          KIND_IDLE_UNTIL: begin
            idle_until = request.cells;
            return filler_bits(row);
          end
          KIND_ORPHAN: begin
            if (truncated_open) begin
              fail("bench: orphan row queued behind a truncated packet");
            end
            id = open_record(KIND_ORPHAN, request.tag, 2, 1, row);
            return cell_bits(id, 1);
          end
          default: begin
            open_packet = open_record(request.kind, request.tag, request.cells,
                                      request.kind == KIND_TRUNCATED ? request.sent : request.cells, row);
            open_cell = 0;
          end
        endcase
      end else if (traffic_on && traffic_tags.size() > 0) begin
        if (random_percent(traffic_idle_percent)) begin
          return filler_bits(row);
        end
        open_packet = open_record(KIND_PACKET, traffic_tags[random_range(0, traffic_tags.size() - 1)],
                                  0, 0, row);
        packet_cells[open_packet] = random_length();
        packet_sent[open_packet] = packet_cells[open_packet];
        open_cell = 0;
      end else begin
        return filler_bits(row);
      end
    end else if (open_cell > 0 && random_percent(traffic_gap_percent)) begin
      return filler_bits(row);
    end

    id = open_packet;
    truncated_open = 1'b0;
    if (row <= unsure_until_row && !packet_doomed[id]) begin
      packet_unsure[id] = 1'b1;
    end
    packet_last_row[id] = row;
    packet_last_time[id] = $realtime;
    open_cell++;
    if (open_cell == packet_sent[id]) begin
      open_packet = 0;
      truncated_open = (packet_kind[id] == KIND_TRUNCATED);
    end
    return cell_bits(id, open_cell - 1);
  endfunction

  // Fill the store up to a row
  function automatic void generate_to(int row);
    int slot;
    while (generate_next <= row) begin
      slot = generate_next % STORE_ROWS;
      store_row[slot] = generate_next;
      if (generate_next % MARKER_ROWS == 0) begin
        store_bits[slot] = filler_bits(generate_next);
        store_marker[slot] = 1'b1;
      end else begin
        store_bits[slot] = next_cell_row(generate_next);
        store_marker[slot] = 1'b0;
      end
      generate_next++;
    end
  endfunction

  // Take lane i's word of a row
  function automatic void lane_word(int i, int row, output logic [127:0] data, output logic marker);
    logic [511:0] bits;
    int slot;
    if (row < generate_floor) begin
      bits = filler_bits(row);
      data = bits[128*i +: 128];
      marker = 1'b0;
      return;
    end
    generate_to(row);
    slot = row % STORE_ROWS;
    if (store_row[slot] != row) begin
      fail($sformatf("bench: row %0d of lane %0d left the store", row, i));
    end
    data = store_bits[slot][128*i +: 128];
    marker = store_marker[slot];
    if (row == lost_marker_row[i]) begin
      marker = 1'b0;
    end
    if (row == extra_marker_row[i]) begin
      marker = 1'b1;
    end
  endfunction

  function automatic void lane_drive(int i);
    int row;
    int lowest;
    logic [127:0] data;
    logic marker;
    row = int'(lane_words[i]) - lane_offset[i];
    lane_words[i]++;
    lane_word(i, row, data, marker);
    rx_data[i] = data;
    rx_marker[i] = marker;
    lane_row[i] = row;
    lowest = lane_row[0];
    for (int j = 1; j < LANES; j++) begin
      if (lane_row[j] < lowest) begin
        lowest = lane_row[j];
      end
    end
    rows_done = lowest;
  endfunction

  // Run a lane clock and change its word on the falling edge
  task automatic run_lane(int i);
    longint period;
    longint high;
    #(lane_phase_fs[i] * 1.0e-6);
    forever begin
      if (lane_switch_cycle[i] >= 0 && lane_cycles[i] == lane_switch_cycle[i]) begin
        lane_ppm[i] = lane_ppm_next[i];
        lane_period_fs[i] = period_for_ppm(lane_ppm[i]);
      end
      period = lane_period_fs[i];
      if (lane_stretch_left[i] > 0) begin
        period += lane_stretch_fs[i];
        lane_stretch_left[i]--;
      end
      high = period / 2;
      rx_clk[i] = 1'b1;
      lane_rise_time[i] = $realtime;
      lane_cycles[i]++;
      #(high * 1.0e-6);
      rx_clk[i] = 1'b0;
      lane_drive(i);
      #((period - high) * 1.0e-6);
    end
  endtask

  // Lengthen the next cycles of a lane clock by a fixed amount, or shorten them with a negative one.
  // The lane keeps one word a cycle, so this moves it in time against the other lanes, as a lane with
  // a slower or faster recovered clock does.
  task automatic stretch_lane(int i, longint stretch_fs, int cycles);
    lane_stretch_fs[i] = stretch_fs;
    lane_stretch_left[i] = cycles;
    wait (lane_stretch_left[i] == 0);
    @(posedge rx_clk[i]);
  endtask

  // Row helpers
  function automatic int next_marker_after(int row);
    return ((row / MARKER_ROWS) + 1) * MARKER_ROWS;
  endfunction

  task automatic wait_rows(int row);
    wait (rows_done >= row);
  endtask

  task automatic wait_lane_row(int i, int row);
    wait (lane_row[i] >= row);
  endtask

  // Queue helpers
  function automatic void send_packet(int tag, int cells);
    request_t request;
    request.kind = KIND_PACKET;
    request.tag = tag;
    request.cells = cells;
    request.sent = cells;
    request_queue.push_back(request);
  endfunction

  function automatic void send_truncated(int tag, int cells, int sent);
    request_t request;
    request.kind = KIND_TRUNCATED;
    request.tag = tag;
    request.cells = cells;
    request.sent = sent;
    request_queue.push_back(request);
  endfunction

  function automatic void send_orphan(int tag);
    request_t request;
    request.kind = KIND_ORPHAN;
    request.tag = tag;
    request.cells = 2;
    request.sent = 1;
    request_queue.push_back(request);
  endfunction

  function automatic void send_idle(int rows);
    request_t request;
    request.kind = KIND_IDLE;
    request.tag = 0;
    request.cells = rows;
    request.sent = 0;
    request_queue.push_back(request);
  endfunction

  function automatic void send_idle_until(int row);
    request_t request;
    request.kind = KIND_IDLE_UNTIL;
    request.tag = 0;
    request.cells = row;
    request.sent = 0;
    request_queue.push_back(request);
  endfunction

  // Wait until queued requests have left every lane
  task automatic wait_queue_sent();
    int row;
    wait (request_queue.size() == 0 && open_packet == 0 && idle_left == 0);
    row = generate_next;
    wait_rows(row + 2);
  endtask

  // Restart every lane's marker phase after all lanes were reset together
  function automatic int restart_markers(real delay_ns);
    int restart_row;
    int delay_words;
    if (open_packet != 0) begin
      packet_doomed[open_packet] = 1'b1;
      open_packet = 0;
    end
    idle_left = 0;
    truncated_open = 1'b0;
    restart_row = next_marker_after(generate_next + MARKER_ROWS);
    delay_words = int'(delay_ns * 1.0e6 / LANE_NOMINAL_FS);
    for (int i = 0; i < LANES; i++) begin
      lane_offset[i] = int'(lane_words[i]) + delay_words + lane_skew[i] - restart_row;
    end
    generate_next = restart_row;
    generate_floor = restart_row;
    return restart_row;
  endfunction
