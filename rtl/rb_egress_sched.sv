// Read scheduler
module rb_egress_sched
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [NUM_PORTS-1:0] req,
  input  logic [CELL_AW-1:0] req_cell [NUM_PORTS],
  input  logic         bw_valid,
  input  logic [1:0]   bw_bank,
  input  logic [1:0]   link_block,
  output logic [1:0]   gnt_valid,
  output logic [CELL_AW-1:0] gnt_cell [2],
  output logic [2:0]   gnt_port [2],
  output logic [NUM_PORTS-1:0] read_grant
);

  logic [2:0]           pointer [2];
  logic [NUM_PORTS-1:0] eligible [2];
  logic [NUM_PORTS-1:0] upper [2];
  logic [NUM_PORTS-1:0] choice [2];
  logic [2:0]           choice_port [2];
  logic [CELL_AW-1:0]   choice_cell [2];
  logic [CELL_AW-1:1]   grant_upper [2];

  // Sort requests by link macro and drop those that may not be granted
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        // Skip a port whose grant is visible now, because a registered request
        // still shows the granted cell in this cycle.
        eligible[m][p] = req[p]
                       & (req_cell[p][0] == 1'(m))
                       & ~(bw_valid & (bw_bank == req_cell[p][1:0]))
                       & ~read_grant[p]
                       & ~link_block[m];
      end
    end
  end

  // Pick the first eligible port at or after the pointer
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [NUM_PORTS-1:0] from_pointer;
      logic [NUM_PORTS-1:0] pool;
      from_pointer = {NUM_PORTS{1'b1}} << pointer[m];
      upper[m] = eligible[m] & from_pointer;
      pool = (upper[m] != '0) ? upper[m] : eligible[m];
      choice[m] = pool & (~pool + 1'b1);
      choice_port[m] = '0;
      choice_cell[m] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        choice_port[m] = choice_port[m] | ({3{choice[m][p]}} & 3'(p));
        choice_cell[m] = choice_cell[m] | ({CELL_AW{choice[m][p]}} & req_cell[p]);
      end
    end
  end

  // Register the grants
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
      read_grant <= '0;
      pointer <= '{default: '0};
    end else begin
      read_grant <= choice[0] | choice[1];
      for (int m = 0; m < 2; m++) begin
        gnt_valid[m] <= eligible[m] != '0;
        if (eligible[m] != '0) begin
          pointer[m] <= choice_port[m] + 3'd1;
        end
      end
    end
    for (int m = 0; m < 2; m++) begin
      grant_upper[m] <= choice_cell[m][CELL_AW-1:1];
    end
    gnt_port <= choice_port;
  end

  // The link macro gives the low cell bit
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      gnt_cell[m] = {grant_upper[m], 1'(m)};
    end
  end

  // Grant rules
  for (genvar m = 0; m < 2; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(choice[m]))
      else $error("two grants on macro %0d", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (choice[m] & ~req) == '0)
      else $error("grant on macro %0d without a request", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(link_block[m] && choice[m] != '0))
      else $error("grant on blocked macro %0d", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bw_valid && choice[m] != '0 && choice_cell[m][1:0] == bw_bank))
      else $error("read granted on bank %0d while it is written", bw_bank);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (choice[0] & choice[1]) == '0)
    else $error("one port granted on both macros");

endmodule
