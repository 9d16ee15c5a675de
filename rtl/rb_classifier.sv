// Flow tag classifier
module rb_classifier
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cell_valid,
  input  logic         cell_first,
  input  logic         cell_last,
  input  logic [TAG_BITS-1:0] cell_tag,
  input  logic [CELL_BITS-1:0] cell_data,
  input  logic         cell_abort,
  input  logic         table_write,
  input  logic [TAG_BITS-1:0] table_addr,
  input  logic [NUM_PORTS-1:0] table_wdata,
  output logic [NUM_PORTS-1:0] table_rdata,
  output logic         cls_valid,
  output logic         cls_first,
  output logic         cls_last,
  output logic [NUM_PORTS-1:0] cls_mask,
  output logic [CELL_BITS-1:0] cls_data,
  output logic         cls_abort
);

  localparam int TAGS = 1 << TAG_BITS;
  localparam int GROUP_TAGS = 8;

  logic [NUM_PORTS-1:0] class_table [TAGS];
  logic                 data_clk;

  // Table writes from the register target
  // The table changes only on register writes and reset, so each group of eight entries has a
  // gate that opens on a write to the group.
  for (genvar g = 0; g < TAGS / GROUP_TAGS; g++) begin : g_table
    logic                 table_load;
    logic                 table_clk;
    logic [NUM_PORTS-1:0] entry_q [GROUP_TAGS];

    assign table_load = rst || (table_write && table_addr[TAG_BITS-1:3] == (TAG_BITS-3)'(g));

    rb_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_load),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      for (int e = 0; e < GROUP_TAGS; e++) begin
        if (rst) begin
          entry_q[e] <= '0;
        end else if (table_addr[2:0] == 3'(e)) begin
          entry_q[e] <= table_wdata;
        end
      end
    end

    for (genvar e = 0; e < GROUP_TAGS; e++) begin : g_entry
      assign class_table[GROUP_TAGS * g + e] = entry_q[e];
    end
  end

  assign table_rdata = class_table[table_addr];

  // Look up the mask at the first cell and hold it for the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_valid <= 1'b0;
      cls_first <= 1'b0;
      cls_last <= 1'b0;
      cls_abort <= 1'b0;
      cls_mask <= '0;
    end else begin
      cls_valid <= cell_valid;
      cls_first <= cell_first;
      cls_last <= cell_last;
      cls_abort <= cell_abort;
      if (cell_valid && cell_first) begin
        cls_mask <= class_table[cell_tag];
      end
    end
  end

  // Pass the cell data behind a clock gate
  // The data is read only with cls_valid, so it needs no reset.
  rb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cls_data <= cell_data;
  end

endmodule
