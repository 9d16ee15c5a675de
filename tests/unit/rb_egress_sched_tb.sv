// Read scheduler unit test
module rb_egress_sched_tb;
  import rb_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [NUM_PORTS-1:0] req = '0;
  logic [CELL_AW-1:0]   req_cell [NUM_PORTS];
  logic                 bw_valid = 1'b0;
  logic [1:0]           bw_bank = '0;
  logic [1:0]           link_block = '0;
  logic [1:0]           gnt_valid;
  logic [CELL_AW-1:0]   gnt_cell [2];
  logic [2:0]           gnt_port [2];
  logic [NUM_PORTS-1:0] read_grant;

  rb_egress_sched u_dut (.*);

  always #5 clk = ~clk;

  // Ports 0 to 3 drop a granted request at once, ports 4 to 7 a cycle later
  bit                   pending [NUM_PORTS];
  bit                   granted [NUM_PORTS];
  int                   delay [NUM_PORTS];
  logic [CELL_AW-1:0]   wanted [NUM_PORTS];
  int                   waited [NUM_PORTS];

  // Inputs of the cycle before
  logic [NUM_PORTS-1:0] last_req;
  logic [CELL_AW-1:0]   last_cell [NUM_PORTS];
  logic                 last_bw_valid;
  logic [1:0]           last_bw_bank;
  logic [1:0]           last_block;
  logic [NUM_PORTS-1:0] last_grant;

  int errors = 0;
  int grants = 0;
  int conflicts = 0;
  int cycle = 0;
  int bank_mode = 0;
  int block_mode = 0;
  int load = 60;

  task automatic fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic bit eligible(input int p, input int m);
    return last_req[p]
        && last_cell[p][0] == 1'(m)
        && !(last_bw_valid && last_bw_bank == last_cell[p][1:0])
        && !last_block[m]
        && !last_grant[p];
  endfunction

  // Check the grants visible now; a port may only be passed over while it
  // stays eligible for at most seven grants of its macro against the inputs of the cycle before
  task automatic check_grants();
    logic [NUM_PORTS-1:0] expected_grant;
    expected_grant = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (!eligible(q, 0) && !eligible(q, 1)) begin
        waited[q] = 0;
      end
    end
    for (int m = 0; m < 2; m++) begin
      bit any;
      any = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        any |= eligible(p, m);
      end
      if (any && !gnt_valid[m]) begin
        fail($sformatf("macro %0d left idle with an eligible request", m));
      end
      if (gnt_valid[m]) begin
        int p;
        p = int'(gnt_port[m]);
        grants++;
        expected_grant[p] = 1'b1;
        if (!eligible(p, m)) begin
          fail($sformatf("port %0d granted on macro %0d against the rules", p, m));
        end
        if (gnt_cell[m] != last_cell[p]) begin
          fail($sformatf("port %0d granted cell %0d, asked for %0d", p, gnt_cell[m], last_cell[p]));
        end
        if (granted[p]) begin
          fail($sformatf("port %0d granted twice for cell %0d", p, wanted[p]));
        end
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p && eligible(q, m)) begin
            waited[q]++;
            if (waited[q] > NUM_PORTS - 1) begin
              fail($sformatf("port %0d passed over %0d times", q, waited[q]));
            end
          end
        end
        waited[p] = 0;
      end
    end
    if (read_grant != expected_grant) begin
      fail($sformatf("read_grant %b, expected %b", read_grant, expected_grant));
    end
  endtask

  // Step the ports and drive the inputs of this cycle
  task automatic step();
    @(negedge clk);
    cycle++;
    check_grants();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (granted[p] && p < 4) begin
        pending[p] = 1'b0;
        granted[p] = 1'b0;
        delay[p] = 2 + $urandom_range(2);
      end else if (granted[p]) begin
        granted[p] = 1'b0;
        delay[p] = 3 + $urandom_range(2);
      end else if (!pending[p] && delay[p] > 0) begin
        delay[p]--;
      end else if (!pending[p] && $urandom_range(99) < load) begin
        pending[p] = 1'b1;
        wanted[p] = CELL_AW'($urandom_range(NUM_CELLS - 1));
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (gnt_valid[m]) begin
        int p;
        p = int'(gnt_port[m]);
        if (p < 4) begin
          pending[p] = 1'b0;
          delay[p] = 2 + $urandom_range(2);
        end else begin
          granted[p] = 1'b1;
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      req[p] = pending[p];
      req_cell[p] = wanted[p];
      last_req[p] = pending[p];
      last_cell[p] = wanted[p];
    end
    case (bank_mode)
      0: bw_valid = ($urandom_range(99) < 50);
      default: bw_valid = 1'b1;
    endcase
    case (bank_mode)
      2: bw_bank = 2'(cycle);
      3: bw_bank = 2'(cycle / 3);
      default: bw_bank = 2'($urandom_range(3));
    endcase
    link_block = (block_mode != 0) ? 2'($urandom_range(3)) : 2'b00;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (pending[p] && bw_valid && bw_bank == wanted[p][1:0]) begin
        conflicts++;
      end
    end
    last_bw_valid = bw_valid;
    last_bw_bank = bw_bank;
    last_block = link_block;
    last_grant = read_grant;
  endtask

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pending[p] = 1'b0;
      granted[p] = 1'b0;
      delay[p] = 0;
      waited[p] = 0;
      wanted[p] = '0;
      req_cell[p] = '0;
    end
    last_req = '0;
    last_grant = '0;
    last_block = '0;
    last_bw_valid = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      last_cell[p] = '0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("sched: free running, random writes");
    repeat (5000) step();

    $display("sched: a write every cycle, banks in turn");
    bank_mode = 2;
    load = 100;
    repeat (3000) step();

    $display("sched: a write every cycle, each bank three cycles running");
    bank_mode = 3;
    repeat (3000) step();

    $display("sched: random writes and blocked macros");
    bank_mode = 1;
    block_mode = 1;
    load = 70;
    repeat (10000) step();

    $display("sched: %0d grants, %0d requests held by a write, %0d errors", grants, conflicts, errors);
    if (errors == 0 && grants > 10000 && conflicts > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end
endmodule
