// Bank macro model
module fakeram7_256x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;

  reg    [255:0] mem [0:255];
  reg    [255:0] rd_out;

  // Leave the read data unknown after a write, so that no user relies on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
