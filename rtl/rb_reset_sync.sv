// Reset synchronizer
module rb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The kit's scan flops have no asynchronous reset, so both edges of the
  // pin are synchronized and reset_q1 samples an asynchronous input.
  logic reset_q1;
  logic reset_q2;

  always_ff @(posedge clk) begin
    reset_q1 <= ~rst_n;
    reset_q2 <= reset_q1;
  end

  assign rst = reset_q2;

endmodule
