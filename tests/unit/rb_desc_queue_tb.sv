// Descriptor queue unit testbench

// Register file stand-in
// A read and a write of one row at one edge return random data, as the macro leaves them unspecified.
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

  initial begin
    for (int r = 0; r < 128; r++) begin
      rows[r] = {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (read_enable && write_enable && read_addr == write_addr) begin
      read_data <= {$urandom, $urandom};
    end else if (read_enable) begin
      read_data <= rows[read_addr];
    end
    if (write_enable) begin
      rows[write_addr] <= (rows[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end
endmodule

module rb_desc_queue_tb;
  import rb_pkg::*;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [3:0]         push = '0;
  logic [CELL_AW-1:0] push_head = '0;
  logic [3:0]         head_valid;
  logic [CELL_AW-1:0] head_cell [4];
  logic [3:0]         head_pop = '0;

  rb_desc_queue dut (.*);

  always #1 clk = ~clk;

  // Reference queues
  int unsigned expected [4][$];
  int          errors = 0;
  longint      cycle = 0;
  int          delivered [4];
  int          misses = 0;
  int          holds = 0;
  int          copies = 0;
  int          reads = 0;
  int          collisions = 0;
  int          worst_latency = 0;
  longint      empty_push [4] = '{-1, -1, -1, -1};

  // Stimulus settings
  int          push_rate = 0;
  bit          push_all = 0;
  int          pop_rate = 0;
  int          cadence = 0;
  int          phase [4] = '{0, 0, 0, 0};
  int          push_limit = 128;

  function automatic int room(int q);
    return 128 - expected[q].size();
  endfunction

  // Drive pushes and pops away from the clock edge
  always @(negedge clk) begin
    if (rst) begin
      push <= '0;
      head_pop <= '0;
    end else begin
      logic [3:0] next_push;
      next_push = '0;
      if (push_all) begin
        bit fits;
        fits = 1;
        for (int q = 0; q < 4; q++) begin
          fits &= expected[q].size() < push_limit;
        end
        if (fits && $urandom_range(99) < push_rate) begin
          next_push = 4'hF;
        end
      end else begin
        for (int q = 0; q < 4; q++) begin
          if (expected[q].size() < push_limit && $urandom_range(99) < push_rate) begin
            next_push[q] = 1'b1;
          end
        end
      end
      push <= next_push;
      push_head <= CELL_AW'($urandom);

      for (int q = 0; q < 4; q++) begin
        if (cadence != 0) begin
          head_pop[q] <= head_valid[q] && (cycle % cadence) == phase[q];
        end else begin
          head_pop[q] <= head_valid[q] && $urandom_range(99) < pop_rate;
        end
      end
    end
  end

  // Check every head against the reference
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int q = 0; q < 4; q++) begin
        if (head_valid[q]) begin
          if (expected[q].size() == 0) begin
            $display("ERROR cycle %0d: queue %0d shows a head while empty", cycle, q);
            errors++;
          end else if (head_cell[q] != CELL_AW'(expected[q][0])) begin
            $display("ERROR cycle %0d: queue %0d head %03x, expected %03x", cycle, q, head_cell[q], expected[q][0]);
            errors++;
          end
        end
        if (head_pop[q] && head_valid[q]) begin
          void'(expected[q].pop_front());
          delivered[q]++;
        end
        if (cadence != 0 && (cycle % cadence) == phase[q] && !head_valid[q] && expected[q].size() > 0) begin
          misses++;
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (head_valid[q] && empty_push[q] >= 0) begin
          worst_latency = int'(cycle - empty_push[q]) > worst_latency ? int'(cycle - empty_push[q]) : worst_latency;
          empty_push[q] = -1;
        end
        if (push[q] && expected[q].size() == 0) begin
          empty_push[q] = cycle;
        end
        if (push[q]) begin
          expected[q].push_back(int'(push_head));
        end
      end
    end
  end

  // Count the paths taken
  always @(posedge clk) begin
    if (!rst) begin
      for (int q = 0; q < 4; q++) begin
        if (dut.row_gap[q] >= 6'd1 && !dut.row_valid[q][dut.take_row[q][0]]
            && dut.pending_valid[q] && dut.pending_row[q] == dut.take_row[q][4:0]) begin
          holds++;
        end
        if (dut.row_gap[q] >= 6'd2 && !dut.row_valid[q][!dut.take_row[q][0]]
            && dut.pending_valid[q] && dut.pending_row[q] == 5'(dut.take_row[q][4:0] + 5'd1)) begin
          holds++;
        end
        if (dut.row_copy[q]) begin
          copies++;
        end
      end
      if (dut.read_enable) begin
        reads++;
      end
      if (dut.read_enable && dut.write_enable && dut.read_addr == dut.write_addr) begin
        collisions++;
      end
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    push_rate = 0;
    cadence = 0;
    pop_rate = 100;
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0) begin
      @(posedge clk);
    end
    run(4);
  endtask

  function automatic void clear_counts();
    for (int q = 0; q < 4; q++) begin
      delivered[q] = 0;
    end
    misses = 0;
  endfunction

  initial begin
    int seed;
    int start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("desc queue unit test, seed %0d", seed);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;


    // Four tails complete in one cycle after the heads used them
    $display("phase 1: four tails at once");
    for (int round = 0; round < 200; round++) begin
      int fill;
      fill = $urandom_range(3);
      push_all = 1;
      pop_rate = 100;
      push_rate = 100;
      repeat (fill) @(negedge clk);
      push_rate = 0;
      run(6);
      push_rate = 100;
      run($urandom_range(12, 1));
      push_rate = 0;
      run($urandom_range(6));
    end
    drain();

    // Fill at the maximum rate, then drain every cycle
    $display("phase 2: fill to 128 and drain");
    push_all = 1;
    push_rate = 100;
    pop_rate = 0;
    run(140);
    for (int q = 0; q < 4; q++) begin
      if (expected[q].size() != 128) begin
        $display("ERROR: queue %0d holds %0d after the fill", q, expected[q].size());
        errors++;
      end
    end
    clear_counts();
    push_rate = 0;
    pop_rate = 100;
    start = int'(cycle);
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0) begin
      @(posedge clk);
    end
    $display("drained 512 descriptors in %0d cycles", int'(cycle) - start);
    if (int'(cycle) - start > 512 + 16) begin
      $display("ERROR: drain slower than one descriptor a cycle per memory");
      errors++;
    end
    drain();

    // One pop every four cycles on each queue while pushes continue
    $display("phase 3: pops every four cycles");
    foreach (phase[q]) begin
      phase[q] = 0;
    end
    for (int pass = 0; pass < 2; pass++) begin
      push_all = 1;
      push_rate = 100;
      pop_rate = 0;
      cadence = 0;
      push_limit = 24;
      run(40);
      clear_counts();
      cadence = 4;
      push_rate = 30;
      run(2000);
      $display("  phases %0d %0d %0d %0d: %0d %0d %0d %0d popped, %0d missed", phase[0], phase[1], phase[2], phase[3],
               delivered[0], delivered[1], delivered[2], delivered[3], misses);
      if (misses != 0) begin
        $display("ERROR: a queue missed its four-cycle pop");
        errors++;
      end
      foreach (phase[q]) begin
        phase[q] = q;
      end
      push_limit = 128;
      drain();
    end

    // Random pushes and pops at changing rates
    $display("phase 4: random traffic");
    for (int block = 0; block < 60; block++) begin
      push_all = $urandom_range(1);
      push_rate = $urandom_range(100, 20);
      pop_rate = $urandom_range(100, 10);
      run(500);
    end
    drain();

    $display("push into an empty queue to head_valid: at most %0d cycles", worst_latency);
    if (worst_latency > 2) begin
      $display("ERROR: head_valid later than two cycles after a push into an empty queue");
      errors++;
    end
    $display("row copies %0d, memory reads %0d, reads held for the write queue %0d, read and write of one row %0d",
             copies, reads, holds, collisions);
    if (copies == 0 || reads == 0 || holds == 0) begin
      $display("ERROR: a path was never taken");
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
    #2000000;
    $display("ERROR: time limit");
    $display("UNIT FAIL");
    $finish;
  end
endmodule
