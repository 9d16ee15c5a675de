// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int EXTRA_BITS = 256;
  localparam int CYCLES = LONGEST_CHAIN + EXTRA_BITS;

  logic        clk = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        received [CHAINS][CYCLES];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          failures;

  // Run every clock at 100 MHz
  always #5 clk = ~clk;

  rb_slice u_dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .rx_clk0    (clk),
    .rx_clk1    (clk),
    .rx_clk2    (clk),
    .rx_clk3    (clk),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_data0   ('0),
    .rx_data1   ('0),
    .rx_data2   ('0),
    .rx_data3   ('0),
    .rx_marker0 (1'b0),
    .rx_marker1 (1'b0),
    .rx_marker2 (1'b0),
    .rx_marker3 (1'b0),
    .tp_data0   (),
    .tp_data1   (),
    .tp_data2   (),
    .tp_data3   (),
    .tp_data4   (),
    .tp_data5   (),
    .tp_data6   (),
    .tp_data7   (),
    .tp_valid0  (),
    .tp_valid1  (),
    .tp_valid2  (),
    .tp_valid3  (),
    .tp_valid4  (),
    .tp_valid5  (),
    .tp_valid6  (),
    .tp_valid7  (),
    .tp_last0   (),
    .tp_last1   (),
    .tp_last2   (),
    .tp_last3   (),
    .tp_last4   (),
    .tp_last5   (),
    .tp_last6   (),
    .tp_last7   (),
    .tp_ready0  (1'b0),
    .tp_ready1  (1'b0),
    .tp_ready2  (1'b0),
    .tp_ready3  (1'b0),
    .tp_ready4  (1'b0),
    .tp_ready5  (1'b0),
    .tp_ready6  (1'b0),
    .tp_ready7  (1'b0),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_error  (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Find the shift and polarity that the chain shows instead
  task automatic report_best_shift(int chain);
    int best_shift = -1;
    int best_agree = 0;
    bit best_inverts = 0;
    string polarity;
    for (int shift = CHAIN_LENGTH[chain] - 16; shift <= CHAIN_LENGTH[chain] + 16; shift++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        int agree = 0;
        for (int cycle = CHAIN_LENGTH[chain] + 16; cycle < CYCLES; cycle++) begin
          if (received[chain][cycle] === (sent[chain][cycle - shift] ^ inverts[0])) agree++;
        end
        if (agree > best_agree) begin
          best_agree = agree;
          best_shift = shift;
          best_inverts = inverts[0];
        end
      end
    end
    polarity = "keeping polarity";
    if (best_inverts) polarity = "inverting";
    $display("scan: chain %0d acts as %0d flops %s (%0d of %0d bits agree)", chain, best_shift, polarity,
             best_agree, CYCLES - CHAIN_LENGTH[chain] - 16);
  endtask

  // Shift the pattern in and compare it at the far end
  // A bit driven before edge t is held by the last flop after edge t + length - 1, so the
  // output is read at the falling edge, before the next bit is driven.
  initial begin
    logic        expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) | 32'h1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains, longest %0d flops", CYCLES, CHAINS, LONGEST_CHAIN);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d, %4d flops, %0d bits checked, %0d mismatches", chain, CHAIN_LENGTH[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA_BITS) begin
        failures++;
        report_best_shift(chain);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
