// Flow tag classifier
module rb_classifier
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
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

  logic [NUM_PORTS-1:0] class_table [TAGS];

  // Table writes from the register target
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        class_table[t] <= '0;
      end
    end else if (table_write) begin
      class_table[table_addr] <= table_wdata;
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
      cls_data <= '0;
    end else begin
      cls_valid <= cell_valid;
      cls_first <= cell_first;
      cls_last <= cell_last;
      cls_abort <= cell_abort;
      cls_data <= cell_data;
      if (cell_valid && cell_first) begin
        cls_mask <= class_table[cell_tag];
      end
    end
  end

endmodule
