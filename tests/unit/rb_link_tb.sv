// Link engine unit test

// Behavioural link macro for this test, with a random row when a read meets a write
module rb_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
  logic [63:0] rows [128];
  int          clashes = 0;

  initial begin
    for (int r = 0; r < 128; r++) begin
      rows[r] = {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (read_enable && write_enable && read_addr == write_addr) begin
      read_data <= {$urandom, $urandom};
      clashes <= clashes + 1;
    end else if (read_enable) begin
      read_data <= rows[read_addr];
    end
    if (write_enable) begin
      rows[write_addr] <= (rows[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end
endmodule

module rb_link_tb;
  import rb_pkg::*;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [1:0]         lw_valid = '0;
  logic [CELL_AW-1:0] lw_cell [2];
  logic [CELL_AW-1:0] lw_next [2];
  logic [3:0]         lw_count [2];
  logic [1:0]         lw_last = '0;
  logic               drop_valid = 1'b0;
  logic [CELL_AW-1:0] drop_head = '0;
  logic [CELL_AW-1:0] drop_tail = '0;
  logic [1:0]         gnt_valid = '0;
  logic [CELL_AW-1:0] gnt_cell [2];
  logic [2:0]         gnt_port [2];
  logic [1:0]         link_block;
  logic [1:0]         lr_valid;
  logic [2:0]         lr_port [2];
  logic [CELL_AW-1:0] lr_cell [2];
  logic [CELL_AW-1:0] lr_next [2];
  logic [1:0]         lr_last;
  logic [1:0]         fr_valid;
  logic [CELL_AW-1:0] fr_cell [2];

  rb_link u_dut (.*);

  always #5 clk = ~clk;

  localparam int FREE = 0;
  localparam int BUILDING = 1;
  localparam int LIVE = 2;
  localparam int DROPPED = 3;
  localparam int MAX_LEN = 8;
  localparam int MAX_PACKETS = 60000;

  // Scoreboard of every cell
  int state [NUM_CELLS];
  int copies_left [NUM_CELLS];
  int pool [$];

  // Packets
  int packet_cell [MAX_PACKETS][MAX_LEN];
  int packet_len [MAX_PACKETS];
  int packets = 0;

  // Ports: queued packets, the packet being read and the request
  int port_queue [NUM_PORTS][$];
  bit port_active [NUM_PORTS];
  int port_packet [NUM_PORTS];
  int port_index [NUM_PORTS];
  bit port_pending [NUM_PORTS];
  int port_cell [NUM_PORTS];

  // Grants: the one for the next cycle and those in flight
  bit next_valid [2];
  int next_port [2];
  int next_cell [2];
  bit sent_valid [4][2];
  int sent_port [4][2];
  int sent_cell [4][2];

  // Writer: next cycle's link writes, drop and descriptors
  bit next_lw_valid [2];
  int next_lw_cell [2];
  int next_lw_next [2];
  int next_lw_count [2];
  bit next_lw_last [2];
  bit next_drop;
  int next_drop_head;
  int next_drop_tail;
  int next_publish;

  // Packet under construction
  bit building = 1'b0;
  int build_packet;
  int build_len;
  int build_copies;
  int build_drop_at;
  bit drop_later = 1'b0;

  // Knobs of each phase
  bit admit = 1'b1;
  int cell_chance = 80;
  int drop_chance = 0;
  int min_len = 1;
  int max_len = 1;
  int min_copies = 1;
  int max_copies = 1;
  int grant_chance = 100;
  int late_drop_chance = 50;
  bit crowd = 1'b0;

  // Results and coverage
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int frees = 0;
  int drops = 0;
  int cover_result_hit = 0;
  int cover_queue_hit = 0;
  int cover_writer_hit = 0;
  int cover_junction = 0;
  int cover_hand_over = 0;
  int cover_held = 0;
  int cover_blocked = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // Start a packet for each port that is idle and has one queued
  task automatic start_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!port_active[p] && port_queue[p].size() > 0) begin
        port_active[p] = 1'b1;
        port_packet[p] = port_queue[p].pop_front();
        port_index[p] = 0;
        port_pending[p] = 1'b1;
        port_cell[p] = packet_cell[port_packet[p]][0];
      end
    end
  endtask

  // Give the finished packet to distinct random ports
  task automatic publish(input int packet, input int copies);
    int order [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      order[p] = p;
    end
    for (int p = NUM_PORTS - 1; p > 0; p--) begin
      int k;
      int t;
      k = $urandom_range(p);
      t = order[p];
      order[p] = order[k];
      order[k] = t;
    end
    for (int k = 0; k < copies; k++) begin
      port_queue[order[k]].push_back(packet);
    end
  endtask

  // Check link returns against the packets
  task automatic check_returns();
    int slot;
    slot = (cycle + 2) % 4;
    for (int m = 0; m < 2; m++) begin
      if (lr_valid[m] != sent_valid[slot][m]) begin
        fail($sformatf("lr_valid[%0d] is %0b, grant two cycles ago %0b", m, lr_valid[m], sent_valid[slot][m]));
      end else if (lr_valid[m]) begin
        int p;
        int x;
        int packet;
        bit last;
        p = int'(lr_port[m]);
        x = int'(lr_cell[m]);
        packet = port_packet[p];
        last = (port_index[p] == packet_len[packet] - 1);
        reads++;
        if (p != sent_port[slot][m] || x != sent_cell[slot][m]) begin
          fail($sformatf("lr on macro %0d: port %0d cell %0d, granted port %0d cell %0d", m, p, x, sent_port[slot][m], sent_cell[slot][m]));
        end
        if (x != packet_cell[packet][port_index[p]]) begin
          fail($sformatf("port %0d read cell %0d, packet holds %0d", p, x, packet_cell[packet][port_index[p]]));
        end
        if (lr_last[m] != last) begin
          fail($sformatf("cell %0d: lr_last %0b, expected %0b", x, lr_last[m], last));
        end
        if (!last && int'(lr_next[m]) != packet_cell[packet][port_index[p] + 1]) begin
          fail($sformatf("cell %0d: lr_next %0d, expected %0d", x, lr_next[m], packet_cell[packet][port_index[p] + 1]));
        end
        if (state[x] != LIVE || copies_left[x] <= 0) begin
          fail($sformatf("cell %0d read in state %0d with %0d copies left", x, state[x], copies_left[x]));
        end
        copies_left[x]--;
        if (last) begin
          port_active[p] = 1'b0;
        end else begin
          port_index[p]++;
          port_pending[p] = 1'b1;
          port_cell[p] = int'(lr_next[m]);
        end
      end
      sent_valid[slot][m] = 1'b0;
    end
  endtask

  // Check frees against the scoreboard
  task automatic check_frees();
    for (int m = 0; m < 2; m++) begin
      if (fr_valid[m]) begin
        int x;
        x = int'(fr_cell[m]);
        frees++;
        if (x % 2 != m) begin
          fail($sformatf("cell %0d freed on macro %0d", x, m));
        end
        if (state[x] == LIVE && copies_left[x] == 0) begin
          state[x] = FREE;
        end else if (state[x] == DROPPED) begin
          state[x] = FREE;
        end else begin
          fail($sformatf("cell %0d freed in state %0d with %0d copies left", x, state[x], copies_left[x]));
        end
        if ($urandom_range(1) == 0) begin
          pool.push_back(x);
        end else begin
          pool.push_front(x);
        end
      end
    end
  endtask

  // Choose the grants of the next cycle
  task automatic choose_grants();
    for (int m = 0; m < 2; m++) begin
      int candidates [$];
      next_valid[m] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_pending[p] && port_cell[p] % 2 == m) begin
          candidates.push_back(p);
        end
      end
      if (candidates.size() > 0 && link_block[m]) begin
        cover_blocked++;
      end
      if (candidates.size() > 0 && !link_block[m] && $urandom_range(99) < grant_chance) begin
        int p;
        p = candidates[$urandom_range(candidates.size() - 1)];
        next_valid[m] = 1'b1;
        next_port[m] = p;
        next_cell[m] = port_cell[p];
        port_pending[p] = 1'b0;
      end
    end
  endtask

  // Store cells and write links as the writer would
  task automatic choose_writes();
    next_lw_valid[0] = 1'b0;
    next_lw_valid[1] = 1'b0;
    next_drop = 1'b0;
    next_publish = 0;
    if (drop_later) begin
      drop_later = 1'b0;
      building = 1'b0;
      next_drop = 1'b1;
      next_drop_head = packet_cell[build_packet][0];
      next_drop_tail = packet_cell[build_packet][packet_len[build_packet] - 1];
      return;
    end
    if (!building && admit && packets < MAX_PACKETS) begin
      building = 1'b1;
      build_packet = packets;
      packets++;
      packet_len[build_packet] = 0;
      build_len = $urandom_range(max_len, min_len);
      build_copies = $urandom_range(max_copies, min_copies);
      build_drop_at = ($urandom_range(99) < drop_chance) ? $urandom_range(build_len, 1) : 0;
    end
    if (building && pool.size() > 0 && $urandom_range(99) < cell_chance) begin
      int x;
      int n;
      int pick;
      pick = 0;
      if (crowd) begin
        pick = -1;
        for (int k = 0; k < pool.size(); k++) begin
          if (pick < 0 && pool[k] % 2 == 0 && pool[k] / 8 < 4) begin
            pick = k;
          end
        end
      end
      if (pick < 0) begin
        return;
      end
      x = pool[pick];
      pool.delete(pick);
      n = packet_len[build_packet];
      if (state[x] != FREE) begin
        fail($sformatf("pool handed out cell %0d in state %0d", x, state[x]));
      end
      state[x] = BUILDING;
      if (n > 0) begin
        next_lw_valid[0] = 1'b1;
        next_lw_cell[0] = packet_cell[build_packet][n - 1];
        next_lw_next[0] = x;
        next_lw_count[0] = build_copies;
        next_lw_last[0] = 1'b0;
      end
      packet_cell[build_packet][n] = x;
      packet_len[build_packet] = n + 1;
      if (build_drop_at == n + 1) begin
        drops++;
        for (int k = 0; k <= n; k++) begin
          state[packet_cell[build_packet][k]] = DROPPED;
        end
        if ($urandom_range(99) < late_drop_chance) begin
          drop_later = 1'b1;
        end else begin
          next_drop = 1'b1;
          next_drop_head = packet_cell[build_packet][0];
          next_drop_tail = x;
        end
        building = drop_later;
      end else if (n + 1 == build_len) begin
        next_lw_valid[1] = 1'b1;
        next_lw_cell[1] = x;
        next_lw_next[1] = $urandom_range(NUM_CELLS - 1);
        next_lw_count[1] = build_copies;
        next_lw_last[1] = 1'b1;
        for (int k = 0; k <= n; k++) begin
          state[packet_cell[build_packet][k]] = LIVE;
          copies_left[packet_cell[build_packet][k]] = build_copies;
        end
        next_publish = build_copies;
        building = 1'b0;
      end
    end
  endtask

  // Drive the inputs of this cycle
  task automatic drive();
    int slot;
    slot = cycle % 4;
    for (int m = 0; m < 2; m++) begin
      gnt_valid[m] = next_valid[m];
      gnt_cell[m] = next_valid[m] ? CELL_AW'(next_cell[m]) : CELL_AW'($urandom);
      gnt_port[m] = 3'(next_port[m]);
      sent_valid[slot][m] = next_valid[m];
      sent_port[slot][m] = next_port[m];
      sent_cell[slot][m] = next_cell[m];
    end
    for (int k = 0; k < 2; k++) begin
      lw_valid[k] = next_lw_valid[k];
      lw_cell[k] = CELL_AW'(next_lw_cell[k]);
      lw_next[k] = CELL_AW'(next_lw_next[k]);
      lw_count[k] = 4'(next_lw_count[k]);
      lw_last[k] = next_lw_last[k];
    end
    drop_valid = next_drop;
    drop_head = CELL_AW'(next_drop_head);
    drop_tail = CELL_AW'(next_drop_tail);
    if (next_publish > 0) begin
      publish(packets - 1, next_publish);
    end
  endtask

  // Count the cases the test is meant to reach
  task automatic sample_cover();
    for (int m = 0; m < 2; m++) begin
      if (u_dut.fetch_valid[m] && !u_dut.fetch_walk[m]) begin
        cover_result_hit += int'(u_dut.result_hit[m]);
        cover_queue_hit += int'(u_dut.wb_hit[m] && !u_dut.result_hit[m]);
        cover_writer_hit += int'(u_dut.lw_hit[m]);
      end
      cover_held += int'(u_dut.lw_fill[m] != 0 && !u_dut.lw_write[m]);
    end
    cover_junction += int'(u_dut.junction_valid);
    cover_hand_over += int'(u_dut.step_valid && u_dut.step_end && u_dut.pend_valid && drop_valid);
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    drive();
    #1;
    check_returns();
    check_frees();
    start_ports();
    sample_cover();
    choose_grants();
    choose_writes();
  endtask

  task automatic drain(input string name);
    int idle;
    int limit;
    admit = 1'b0;
    idle = 0;
    limit = cycle + 20000;
    while (idle < 40 && cycle < limit) begin
      step();
      if (building || drop_later || pool.size() != NUM_CELLS) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
    for (int x = 0; x < NUM_CELLS; x++) begin
      if (state[x] != FREE) begin
        fail($sformatf("%s: cell %0d left in state %0d", name, x, state[x]));
      end
    end
    if (pool.size() != NUM_CELLS) begin
      fail($sformatf("%s: %0d cells back in the pool", name, pool.size()));
    end
    $display("link: %s done at cycle %0d, %0d reads, %0d frees, %0d drops, %0d errors", name, cycle, reads, frees, drops, errors);
    admit = 1'b1;
  endtask

  initial begin
    for (int x = 0; x < NUM_CELLS; x++) begin
      state[x] = FREE;
      copies_left[x] = 0;
      pool.push_back(x);
    end
    pool.shuffle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_active[p] = 1'b0;
      port_pending[p] = 1'b0;
    end
    for (int m = 0; m < 2; m++) begin
      next_valid[m] = 1'b0;
      next_port[m] = 0;
      next_cell[m] = 0;
      gnt_cell[m] = '0;
      gnt_port[m] = '0;
      lw_cell[m] = '0;
      lw_next[m] = '0;
      lw_count[m] = '0;
      next_lw_valid[m] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        sent_valid[s][m] = 1'b0;
      end
    end
    next_drop = 1'b0;
    next_publish = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("link: multicast, one cell read by eight ports");
    min_copies = 8;
    max_copies = 8;
    min_len = 1;
    max_len = 3;
    cell_chance = 100;
    repeat (3000) step();
    drain("multicast");
    if (cover_result_hit < 100 || cover_queue_hit < 100) begin
      fail($sformatf("multicast reached %0d back-to-back and %0d queued forwards", cover_result_hit, cover_queue_hit));
    end

    $display("link: one-cell packets read straight after their link write");
    min_copies = 1;
    max_copies = 2;
    min_len = 1;
    max_len = 1;
    cell_chance = 25;
    repeat (4000) step();
    drain("writer forwarding");
    if (cover_writer_hit < 500) begin
      fail($sformatf("writer forwarding reached %0d times", cover_writer_hit));
    end

    $display("link: dropped chains appended while the walker runs");
    drop_chance = 100;
    cell_chance = 100;
    min_len = 1;
    max_len = 5;
    min_copies = 1;
    max_copies = 3;
    repeat (2000) step();
    drain("walker");
    if (cover_junction < 100) begin
      fail($sformatf("walker appended only %0d chains", cover_junction));
    end

    $display("link: sixteen cells in four rows of one macro");
    crowd = 1'b1;
    drop_chance = 10;
    min_len = 1;
    max_len = 4;
    min_copies = 1;
    max_copies = 8;
    cell_chance = 100;
    repeat (6000) step();
    drain("crowded rows");
    crowd = 1'b0;

    $display("link: random traffic with a scoreboard of every cell");
    drop_chance = 15;
    min_len = 1;
    max_len = 8;
    min_copies = 1;
    max_copies = 8;
    cell_chance = 90;
    grant_chance = 85;
    repeat (40000) step();
    drain("random");

    $display("link: coverage %0d back-to-back, %0d queued, %0d writer forwards, %0d appends (%0d at a hand-over), %0d writes held, %0d blocked cycles, %0d macro clashes",
             cover_result_hit, cover_queue_hit, cover_writer_hit, cover_junction, cover_hand_over, cover_held, cover_blocked,
             u_dut.u_mem0.clashes + u_dut.u_mem1.clashes);
    if (u_dut.u_mem0.clashes + u_dut.u_mem1.clashes != 0) begin
      fail("a read met a write of its row in a macro");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end
endmodule
