// Cell packer and packet framing
module rb_cell_pack
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [CELL_BITS-1:0] row_data,
  input  logic         align_lost,
  output logic         cell_valid,
  output logic         cell_first,
  output logic         cell_last,
  output logic [TAG_BITS-1:0] cell_tag,
  output logic [CELL_BITS-1:0] cell_data,
  output logic         cell_abort
);

  logic live;
  logic first;
  logic last;
  logic starts;
  logic accept;
  logic abort;
  logic open_q;
  logic data_clk;

  // Framing
  // A row that arrives with an alignment loss is dropped with the open packet.
  assign live = row_valid && row_data[HDR_VALID] && !align_lost;
  assign first = row_data[HDR_FIRST];
  assign last = row_data[HDR_LAST];
  assign starts = live && first;
  assign accept = starts || (live && open_q);
  assign abort = open_q && (align_lost || starts);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      cell_valid <= 1'b0;
      cell_abort <= 1'b0;
    end else begin
      open_q <= accept ? !last : (open_q && !align_lost);
      cell_valid <= accept;
      cell_abort <= abort;
    end
  end

  // Cell pass-through
  always_ff @(posedge clk) begin
    cell_first <= first;
    cell_last <= last;
    cell_tag <= row_data[HDR_TAG_LSB +: TAG_BITS];
  end

  // Pass the row data behind a clock gate
  rb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cell_data <= row_data;
  end

  // Invariants
  a_continue_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cell_valid && !cell_first |-> $past(open_q))
    else $error("continuation cell passed with no open packet");

  a_abort_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) cell_abort |-> $past(open_q))
    else $error("abort with no open packet");

  a_closed_after_loss: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(align_lost) |-> !open_q)
    else $error("packet left open across an alignment loss");

endmodule
