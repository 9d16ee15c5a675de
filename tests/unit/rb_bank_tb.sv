// Bank unit test

// Behavioural bank macro for this test, with unknown data after a write
module rb_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  logic [255:0] rows [256];

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    for (int r = 0; r < 256; r++) begin
      rows[r] = noise();
    end
  end

  always @(posedge clk) begin
    if (ce && we) begin
      rows[addr] <= wdata;
      rdata <= noise();
    end else if (ce) begin
      rdata <= rows[addr];
    end
  end
endmodule

module rb_bank_tb;
  import rb_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 wr_valid = 1'b0;
  logic [ROW_AW-1:0]    wr_row = '0;
  logic [CELL_BITS-1:0] wr_data = '0;
  logic                 rd_valid = 1'b0;
  logic [ROW_AW-1:0]    rd_row = '0;
  logic [2:0]           rd_port = '0;
  logic                 out_valid;
  logic [2:0]           out_port;
  logic [CELL_BITS-1:0] out_data;

  rb_bank u_dut (.*);

  always #5 clk = ~clk;

  // Reference rows and what each cycle must show
  logic [CELL_BITS-1:0] model [256];
  logic                 known [256];
  logic [CELL_BITS-1:0] land_data [int];
  int                   land_row [int];
  int                   sample_row [int];
  int                   sample_port [int];
  logic [CELL_BITS-1:0] expect_data [int];
  int                   expect_port [int];
  int                   cycle = 0;
  int                   errors = 0;
  int                   reads_checked = 0;
  bit                   wrote_last = 1'b0;

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] value;
    for (int w = 0; w < CELL_BITS / 32; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    return value;
  endfunction

  // Drive one cycle, then step the model at the edge
  task automatic step(input bit do_write, input int write_row, input bit do_read, input int read_row, input int port);
    wr_valid = do_write;
    wr_row = ROW_AW'(write_row);
    wr_data = random_cell();
    rd_valid = do_read;
    rd_row = ROW_AW'(read_row);
    rd_port = 3'(port);
    #1;
    if (expect_port.exists(cycle)) begin
      if (!out_valid || out_port != 3'(expect_port[cycle])) begin
        $display("FAIL cycle %0d: out_valid %0b port %0d, expected a read for port %0d", cycle, out_valid, out_port, expect_port[cycle]);
        errors++;
      end else if (out_data !== expect_data[cycle]) begin
        $display("FAIL cycle %0d: read data differs from the model", cycle);
        errors++;
      end
      reads_checked++;
    end else if (out_valid) begin
      $display("FAIL cycle %0d: unexpected out_valid", cycle);
      errors++;
    end
    if (do_write) begin
      land_row[cycle + 3] = write_row;
      land_data[cycle + 3] = wr_data;
    end
    if (do_read) begin
      sample_row[cycle + 2] = read_row;
      sample_port[cycle + 2] = port;
    end
    @(negedge clk);
    cycle++;
    if (sample_row.exists(cycle + 1)) begin
      if (!known[sample_row[cycle + 1]]) begin
        $display("FAIL: test reads row %0d before writing it", sample_row[cycle + 1]);
        errors++;
      end
      expect_data[cycle + 3] = model[sample_row[cycle + 1]];
      expect_port[cycle + 3] = sample_port[cycle + 1];
    end
    if (land_row.exists(cycle + 1)) begin
      model[land_row[cycle + 1]] = land_data[cycle + 1];
      known[land_row[cycle + 1]] = 1'b1;
    end
    wrote_last = do_write;
  endtask

  // Check the gated clocks
  // The test drives its inputs on the falling edge, so the enables are sampled a quarter period
  // later, where the gate's latch is open and the inputs have settled.
  localparam int GATES = 1;
  localparam int SCAN_CYCLES = 32;
  localparam int MIN_EDGES = 2000;
  localparam string GATE_NAMES [4] = '{"stage", "channel", "sample", "out"};

  logic [3:0] gate_enable;
  int         gate_loads [4] = '{0, 0, 0, 0};
  int         gate_holds [4] = '{0, 0, 0, 0};
  int         shift_edges = 0;
  int         gate_errors = 0;

  assign gate_enable = {4{scan_en}} | {u_dut.sample_valid, u_dut.macro_read, u_dut.stage_valid, wr_valid};

  function automatic string edge_text(input int rises);
    if (rises == 0) begin
      return "stayed low";
    end
    if (rises == 1) begin
      return "rose";
    end
    return "glitched";
  endfunction

  task automatic check_gate(input int register, input int group, input bit due, input bit shift, input int rises);
    if (rises != int'(due)) begin
      gate_errors++;
      if (gate_errors <= 10) begin
        $display("FAIL cycle %0d: %s clock of group %0d %s with enable %0b", cycle, GATE_NAMES[register], group, edge_text(rises), due);
      end
    end else if (shift) begin
      shift_edges++;
    end else if (due) begin
      gate_loads[register]++;
    end else begin
      gate_holds[register]++;
    end
  endtask

  for (genvar g = 0; g < GATES; g++) begin : g_gate_check
    logic [3:0] gated;

    assign gated = {u_dut.out_clk, u_dut.sample_clk, u_dut.channel_clk, u_dut.stage_clk};

    for (genvar r = 0; r < 4; r++) begin : g_register
      int rises = 0;
      int rises_before = 0;
      bit due = 1'b0;
      bit shift = 1'b0;
      bit armed = 1'b0;

      always @(posedge gated[r]) begin
        rises++;
      end

      always @(negedge clk) begin
        #2.5;
        if (armed) begin
          check_gate(r, g, due, shift, rises - rises_before);
        end
        armed = 1'b1;
        due = gate_enable[r];
        shift = scan_en;
        rises_before = rises;
      end
    end
  end

  initial begin
    for (int r = 0; r < 256; r++) begin
      known[r] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("bank: fill every row");
    for (int r = 0; r < 256; r++) begin
      step(1'b1, r, 1'b0, 0, 0);
    end
    repeat (4) step(1'b0, 0, 1'b0, 0, 0);

    $display("bank: read back, one a cycle");
    for (int r = 0; r < 256; r++) begin
      step(1'b0, 0, 1'b1, r, r % 8);
    end

    $display("bank: read beside a write of the same row");
    for (int r = 0; r < 32; r++) begin
      step(1'b1, r, 1'b1, r, 1);
      step(1'b0, 0, 1'b0, 0, 0);
      step(1'b0, 0, 1'b1, r, 2);
      step(1'b1, r, 1'b0, 0, 0);
      step(1'b1, r + 1, 1'b0, 0, 0);
      step(1'b0, 0, 1'b0, 0, 0);
      step(1'b0, 0, 1'b1, r + 1, 3);
      step(1'b0, 0, 1'b1, r, 4);
    end

    $display("bank: random writes and reads, 20000 cycles");
    for (int n = 0; n < 20000; n++) begin
      bit do_write;
      bit do_read;
      do_write = ($urandom_range(99) < 45);
      do_read = !wrote_last && ($urandom_range(99) < 70);
      step(do_write, $urandom_range(255), do_read, $urandom_range(255), $urandom_range(7));
    end
    repeat (6) step(1'b0, 0, 1'b0, 0, 0);

    $display("bank: shift with scan_en high, %0d cycles", SCAN_CYCLES);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) step(1'b0, 0, 1'b0, 0, 0);
    scan_en = 1'b0;
    repeat (4) step(1'b0, 0, 1'b0, 0, 0);

    $display("bank: %0d reads checked, %0d errors", reads_checked, errors);
    for (int r = 0; r < 4; r++) begin
      $display("bank: %s clocks, %0d edges passed and %0d blocked", GATE_NAMES[r], gate_loads[r], gate_holds[r]);
    end
    $display("bank: %0d edges passed in shift, %0d gated clock mismatches", shift_edges, gate_errors);
    for (int r = 0; r < 4; r++) begin
      if (gate_loads[r] < MIN_EDGES || gate_holds[r] < MIN_EDGES) begin
        $display("FAIL: too few %s clock edges checked", GATE_NAMES[r]);
        gate_errors++;
      end
    end
    if (shift_edges != SCAN_CYCLES * GATES * 4) begin
      $display("FAIL: %0d edges checked in shift, expected %0d", shift_edges, SCAN_CYCLES * GATES * 4);
      gate_errors++;
    end
    if (errors == 0 && reads_checked > 5000 && gate_errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end
endmodule
