// Replication buffer slice
module rb_slice (
  // Lanes
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [127:0] rx_data0,
  input  logic [127:0] rx_data1,
  input  logic [127:0] rx_data2,
  input  logic [127:0] rx_data3,
  input  logic         rx_marker0,
  input  logic         rx_marker1,
  input  logic         rx_marker2,
  input  logic         rx_marker3,

  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Tool ports
  output logic [127:0] tp_data0,
  output logic [127:0] tp_data1,
  output logic [127:0] tp_data2,
  output logic [127:0] tp_data3,
  output logic [127:0] tp_data4,
  output logic [127:0] tp_data5,
  output logic [127:0] tp_data6,
  output logic [127:0] tp_data7,
  output logic         tp_valid0,
  output logic         tp_valid1,
  output logic         tp_valid2,
  output logic         tp_valid3,
  output logic         tp_valid4,
  output logic         tp_valid5,
  output logic         tp_valid6,
  output logic         tp_valid7,
  output logic         tp_last0,
  output logic         tp_last1,
  output logic         tp_last2,
  output logic         tp_last3,
  output logic         tp_last4,
  output logic         tp_last5,
  output logic         tp_last6,
  output logic         tp_last7,
  input  logic         tp_ready0,
  input  logic         tp_ready1,
  input  logic         tp_ready2,
  input  logic         tp_ready3,
  input  logic         tp_ready4,
  input  logic         tp_ready5,
  input  logic         tp_ready6,
  input  logic         tp_ready7,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

endmodule
