// Tool port unit testbench
module rb_egress_port_tb;
  import rb_pkg::*;

  localparam int PORT = 5;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 head_valid;
  logic [CELL_AW-1:0]   head_cell;
  logic                 head_pop;
  logic                 req;
  logic [CELL_AW-1:0]   req_cell;
  logic [1:0]           gnt_valid;
  logic [2:0]           gnt_port [2];
  logic [1:0]           lr_valid;
  logic [2:0]           lr_port [2];
  logic [CELL_AW-1:0]   lr_next [2];
  logic [1:0]           lr_last;
  logic [1:0]           rd_valid;
  logic [2:0]           rd_port [2];
  logic [CELL_BITS-1:0] rd_data [2];
  logic [WORD_BITS-1:0] tp_data;
  logic                 tp_valid;
  logic                 tp_last;
  logic                 tp_ready;

  rb_egress_port #(.PORT(PORT)) dut (.*);

  always #1 clk = ~clk;

  typedef struct {
    logic [WORD_BITS-1:0] data;
    logic                 last;
    int                   position;
  } beat_t;

  typedef struct {
    logic               bus;
    logic [CELL_AW-1:0] next;
    logic               last;
  } link_t;

  typedef struct {
    logic               bus;
    logic [CELL_AW-1:0] address;
  } read_t;

  // Cell store and link memory model
  logic [CELL_BITS-1:0] store [NUM_CELLS];
  logic [CELL_AW-1:0]   next_of [NUM_CELLS];
  logic                 last_of [NUM_CELLS];
  int unsigned          fresh = 0;

  // Expected traffic
  int unsigned  waiting [$];
  int unsigned  walk [$];
  beat_t        beats [$];
  link_t        link_at [longint];
  read_t        read_at [longint];

  // Settings
  int           grant_rate = 100;
  int           head_rate = 100;
  int           noise_rate = 30;
  int           ready_mode = 0;
  int           ready_rate = 100;
  int           period = 5;
  int           max_cells = 6;
  int           packets_left = 0;

  // Results
  longint       cycle = 0;
  int           errors = 0;
  int           granted_cells = 0;
  int           sent_cells = 0;
  int           sent_beats = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  int           refused [5] = '{0, 0, 0, 0, 0};
  bit           holding = 0;
  logic [WORD_BITS-1:0] held_data;
  logic         held_last;
  bit           last_req = 0;
  logic [CELL_AW-1:0] last_req_cell;
  bit           last_granted = 0;

  function automatic int other_port();
    int value;
    value = $urandom_range(6);
    return value >= PORT ? value + 1 : value;
  endfunction

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] value;
    for (int w = 0; w < CELL_BITS / 32; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // Build one packet in the model
  function automatic void new_packet(int cells);
    int unsigned address;
    int unsigned previous;
    previous = 0;
    for (int i = 0; i < cells; i++) begin
      fresh = (fresh + $urandom_range(3, 1)) % NUM_CELLS;
      address = fresh;
      store[address] = random_cell();
      last_of[address] = i == cells - 1;
      if (i == 0) begin
        waiting.push_back(address);
      end else begin
        next_of[previous] = CELL_AW'(address);
      end
      walk.push_back(address);
      for (int k = 0; k < BEATS; k++) begin
        beat_t beat;
        beat.data = store[address][WORD_BITS*k +: WORD_BITS];
        beat.last = i == cells - 1 && k == BEATS - 1;
        beat.position = k;
        beats.push_back(beat);
      end
      previous = address;
    end
    next_of[previous] = CELL_AW'($urandom);
  endfunction

  function automatic void clear_model();
    waiting.delete();
    walk.delete();
    beats.delete();
    link_at.delete();
    read_at.delete();
    holding = 0;
    last_req = 0;
    last_granted = 0;
    granted_cells = 0;
    sent_cells = 0;
  endfunction

  // Scheduler, link and bank model
  always @(posedge clk) begin
    logic [1:0] own_grant;
    cycle <= cycle + 1;
    own_grant = '0;
    if (rst) begin
      head_valid <= 1'b0;
      gnt_valid <= '0;
      lr_valid <= '0;
      rd_valid <= '0;
      tp_ready <= 1'b0;
      clear_model();
    end else begin
      // Check the output
      if (holding && !(tp_valid && tp_data == held_data && tp_last == held_last)) begin
        $display("ERROR cycle %0d: refused beat changed", cycle);
        errors++;
      end
      holding = tp_valid && !tp_ready;
      held_data = tp_data;
      held_last = tp_last;
      if (tp_valid && !tp_ready && beats.size() > 0) begin
        refused[beats[0].position]++;
        if (beats[0].last) begin
          refused[4]++;
        end
      end
      if (tp_valid && tp_ready) begin
        if (beats.size() == 0) begin
          $display("ERROR cycle %0d: beat with none expected", cycle);
          errors++;
        end else begin
          if (tp_data != beats[0].data || tp_last != beats[0].last) begin
            $display("ERROR cycle %0d: beat %0d of a cell: data %0s, last %0d, expected last %0d", cycle,
                     beats[0].position, tp_data == beats[0].data ? "right" : "wrong", tp_last, beats[0].last);
            errors++;
          end
          if (beats[0].position == BEATS - 1) begin
            sent_cells++;
          end
          void'(beats.pop_front());
        end
        sent_beats++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end

      // Check the request protocol
      if (last_req && !last_granted && !(req && req_cell == last_req_cell)) begin
        $display("ERROR cycle %0d: request withdrawn before its grant", cycle);
        errors++;
      end

      // Serve the head
      if (head_pop) begin
        if (!head_valid) begin
          $display("ERROR cycle %0d: pop without a head", cycle);
          errors++;
        end
        void'(waiting.pop_front());
      end
      if (waiting.size() < 3 && packets_left > 0) begin
        new_packet($urandom_range(max_cells, 1));
        packets_left--;
      end
      if (!(head_valid && !head_pop)) begin
        head_valid <= waiting.size() > 0 && $urandom_range(99) < head_rate;
        head_cell <= waiting.size() > 0 ? CELL_AW'(waiting[0]) : CELL_AW'(0);
      end

      // Grant a request
      last_req = req;
      last_req_cell = req_cell;
      last_granted = 0;
      if (req && $urandom_range(99) < grant_rate) begin
        if (walk.size() == 0 || req_cell != CELL_AW'(walk[0])) begin
          $display("ERROR cycle %0d: request for cell %03x out of walk order", cycle, req_cell);
          errors++;
        end else begin
          void'(walk.pop_front());
        end
        own_grant[req_cell[0]] = 1'b1;
        link_at[cycle + 3] = '{bus: req_cell[0], next: next_of[req_cell], last: last_of[req_cell]};
        read_at[cycle + 6] = '{bus: req_cell[0], address: req_cell};
        granted_cells++;
        last_granted = 1;
        if (granted_cells - sent_cells > 4) begin
          $display("ERROR cycle %0d: %0d cells granted and not sent", cycle, granted_cells - sent_cells);
          errors++;
        end
      end

      // Drive the buses of the next cycle, other ports filling idle slots
      for (int m = 0; m < 2; m++) begin
        gnt_valid[m] <= own_grant[m] || $urandom_range(99) < noise_rate;
        gnt_port[m] <= own_grant[m] ? 3'(PORT) : 3'(other_port());
        if (link_at.exists(cycle + 1) && link_at[cycle + 1].bus == 1'(m)) begin
          lr_valid[m] <= 1'b1;
          lr_port[m] <= 3'(PORT);
          lr_next[m] <= link_at[cycle + 1].next;
          lr_last[m] <= link_at[cycle + 1].last;
        end else begin
          lr_valid[m] <= $urandom_range(99) < noise_rate;
          lr_port[m] <= 3'(other_port());
          lr_next[m] <= CELL_AW'($urandom);
          lr_last[m] <= 1'($urandom);
        end
        if (read_at.exists(cycle + 1) && read_at[cycle + 1].bus == 1'(m)) begin
          rd_valid[m] <= 1'b1;
          rd_port[m] <= 3'(PORT);
          rd_data[m] <= store[read_at[cycle + 1].address];
        end else begin
          rd_valid[m] <= $urandom_range(99) < noise_rate;
          rd_port[m] <= 3'(other_port());
          rd_data[m] <= random_cell();
        end
      end
      link_at.delete(cycle + 1);
      read_at.delete(cycle + 1);

      // Drive tp_ready
      case (ready_mode)
        0: tp_ready <= 1'b1;
        1: tp_ready <= ((cycle + 1) % period) != 0;
        default: tp_ready <= $urandom_range(99) < ready_rate;
      endcase
    end
  end

  // Check the gated clocks
  // The test changes rst and scan_en on the falling edge, so the enables are sampled a quarter
  // period later, where the gate's latch is open and the inputs have settled.
  localparam int SLOTS = 3;
  localparam int GATES = 1;
  localparam int SCAN_CYCLES = 32;
  localparam int MIN_EDGES = 1500;

  int gate_loads [SLOTS] = '{0, 0, 0};
  int gate_holds [SLOTS] = '{0, 0, 0};
  int shift_edges = 0;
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

  task automatic check_gate(input int slot, input int group, input bit due, input bit shift, input int rises);
    if (rises != int'(due)) begin
      gate_errors++;
      errors++;
      if (gate_errors <= 10) begin
        $display("ERROR cycle %0d: clock of slot %0d group %0d %s with enable %0b", cycle, slot, group, edge_text(rises), due);
      end
    end else if (shift) begin
      shift_edges++;
    end else if (due) begin
      gate_loads[slot]++;
    end else begin
      gate_holds[slot]++;
    end
  endtask

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_check
    for (genvar g = 0; g < GATES; g++) begin : g_group_check
      int rises = 0;
      int rises_before = 0;
      bit due = 1'b0;
      bit shift = 1'b0;
      bit armed = 1'b0;

      always @(posedge dut.g_slot[s].slot_clk) begin
        rises++;
      end

      always @(negedge clk) begin
        #0.5;
        if (armed) begin
          check_gate(s, g, due, shift, rises - rises_before);
        end
        armed = 1'b1;
        due = (dut.read_due[4] && dut.fill_slot[s]) || scan_en;
        shift = scan_en;
        rises_before = rises;
      end
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    int limit;
    limit = 0;
    while ((packets_left > 0 || beats.size() > 0 || waiting.size() > 0) && limit < 100000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 100000) begin
      $display("ERROR: traffic did not drain, %0d beats left", beats.size());
      errors++;
    end
    run(10);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("egress port unit test, port %0d, seed %0d", PORT, seed);
    for (int c = 0; c < NUM_CELLS; c++) begin
      store[c] = '0;
      next_of[c] = '0;
      last_of[c] = 1'b0;
    end
    run(4);
    @(negedge clk);
    rst = 1'b0;

    // One long packet, ready held high
    $display("phase 1: one packet of 64 cells, tp_ready high");
    ready_mode = 0;
    grant_rate = 100;
    head_rate = 100;
    run(5);
    first_beat_cycle = -1;
    sent_beats = 0;
    new_packet(64);
    settle();
    $display("  %0d beats from cycle %0d to %0d", sent_beats, first_beat_cycle, last_beat_cycle);
    if (sent_beats != 256 || last_beat_cycle - first_beat_cycle != 255) begin
      $display("ERROR: the packet did not stream one beat a cycle");
      errors++;
    end

    // One-cell packets back to back
    $display("phase 2: 200 one-cell packets, tp_ready high");
    run(5);
    first_beat_cycle = -1;
    sent_beats = 0;
    max_cells = 1;
    packets_left = 200;
    settle();
    $display("  %0d beats from cycle %0d to %0d", sent_beats, first_beat_cycle, last_beat_cycle);
    if (sent_beats != 800 || last_beat_cycle - first_beat_cycle != 799) begin
      $display("ERROR: one-cell packets did not stream one beat a cycle");
      errors++;
    end

    // Ready dropped for one cycle at each beat position
    $display("phase 3: tp_ready low one cycle in every few");
    ready_mode = 1;
    max_cells = 6;
    for (int p = 5; p <= 13; p++) begin
      period = p;
      grant_rate = p % 2 == 0 ? 100 : 60;
      packets_left = 40;
      settle();
    end
    $display("  refused beats by position: %0d %0d %0d %0d, on a packet's last beat %0d",
             refused[0], refused[1], refused[2], refused[3], refused[4]);
    if (refused[0] == 0 || refused[1] == 0 || refused[2] == 0 || refused[3] == 0 || refused[4] == 0) begin
      $display("ERROR: ready was not dropped at every beat position");
      errors++;
    end

    // Random ready, grant delay and head delay
    $display("phase 4: random tp_ready, grants and heads");
    ready_mode = 2;
    for (int block = 0; block < 40; block++) begin
      ready_rate = $urandom_range(100, 20);
      grant_rate = $urandom_range(100, 20);
      head_rate = $urandom_range(100, 30);
      max_cells = $urandom_range(8, 1);
      packets_left = 30;
      settle();
    end

    // Core reset in mid-traffic
    $display("phase 5: reset in mid-traffic");
    for (int round = 0; round < 20; round++) begin
      packets_left = 20;
      run($urandom_range(200, 20));
      @(negedge clk);
      rst = 1'b1;
      repeat (4) begin
        @(negedge clk);
        if (tp_valid) begin
          $display("ERROR: tp_valid high in reset");
          errors++;
        end
      end
      rst = 1'b0;
      @(negedge clk);
      if (tp_valid) begin
        $display("ERROR: tp_valid high in the first cycle after reset");
        errors++;
      end
      packets_left = 20;
      settle();
    end

    // Shift with every slot clock open
    $display("phase 6: shift with scan_en high, %0d cycles", SCAN_CYCLES);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    run(4);

    $display("%0d beats checked", sent_beats);
    for (int s = 0; s < SLOTS; s++) begin
      $display("slot %0d clocks: %0d edges passed and %0d blocked", s, gate_loads[s], gate_holds[s]);
      if (gate_loads[s] < MIN_EDGES || gate_holds[s] < MIN_EDGES) begin
        $display("ERROR: too few slot %0d clock edges checked", s);
        errors++;
      end
    end
    $display("%0d edges passed in shift, %0d gated clock mismatches", shift_edges, gate_errors);
    if (shift_edges != SCAN_CYCLES * SLOTS * GATES) begin
      $display("ERROR: %0d edges checked in shift, expected %0d", shift_edges, SCAN_CYCLES * SLOTS * GATES);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR: time limit");
    $display("UNIT FAIL");
    $finish;
  end
endmodule
