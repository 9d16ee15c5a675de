// Cell data bank, two macros wide
module rb_bank
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [ROW_AW-1:0] wr_row,
  input  logic [CELL_BITS-1:0] wr_data,
  input  logic         rd_valid,
  input  logic [ROW_AW-1:0] rd_row,
  input  logic [2:0]   rd_port,
  output logic         out_valid,
  output logic [2:0]   out_port,
  output logic [CELL_BITS-1:0] out_data
);

  localparam int HALF_BITS = CELL_BITS / 2;

  logic                 stage_valid;
  logic [ROW_AW-1:0]    stage_row;
  logic [CELL_BITS-1:0] stage_data;
  logic                 channel_enable;
  logic                 channel_write;
  logic                 channel_read;
  logic [ROW_AW-1:0]    channel_row;
  logic [2:0]           channel_port;
  logic [CELL_BITS-1:0] channel_data;
  logic                 macro_read;
  logic [2:0]           macro_port;
  logic [CELL_BITS-1:0] macro_data;
  logic                 sample_valid;
  logic [2:0]           sample_port;
  logic [CELL_BITS-1:0] sample_data;
  logic                 stage_clk;
  logic                 channel_clk;
  logic                 sample_clk;
  logic                 out_clk;

  // Stage the write
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wr_valid;
    end
  end

  // Load the channel register, a staged write before a read
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= 1'b0;
      channel_write <= 1'b0;
      channel_read <= 1'b0;
    end else begin
      channel_enable <= stage_valid | rd_valid;
      channel_write <= stage_valid;
      channel_read <= rd_valid & ~stage_valid;
    end
    channel_row <= stage_valid ? stage_row : rd_row;
    channel_port <= rd_port;
  end

  // Bank macros
  rb_sram_256x256 u_ram0 (
    .clk   (clk),
    .ce    (channel_enable),
    .we    (channel_write),
    .addr  (channel_row),
    .wdata (channel_data[HALF_BITS-1:0]),
    .rdata (macro_data[HALF_BITS-1:0])
  );

  rb_sram_256x256 u_ram1 (
    .clk   (clk),
    .ce    (channel_enable),
    .we    (channel_write),
    .addr  (channel_row),
    .wdata (channel_data[CELL_BITS-1:HALF_BITS]),
    .rdata (macro_data[CELL_BITS-1:HALF_BITS])
  );

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= channel_read;
    end
    macro_port <= channel_port;
  end

  // Register the macro output beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= macro_read;
    end
    sample_port <= macro_port;
  end

  // Second read register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sample_valid;
    end
    out_port <= sample_port;
  end

  // Gate the wide registers
  // Each bank writes on about one cycle in eight and reads on one in four, so the write stage,
  // the channel data and both read registers are clocked only when they load.
  rb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  rb_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  rb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  rb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row <= wr_row;
    stage_data <= wr_data;
  end

  always_ff @(posedge channel_clk) begin
    channel_data <= stage_data;
  end

  always_ff @(posedge sample_clk) begin
    sample_data <= macro_data;
  end

  always_ff @(posedge out_clk) begin
    out_data <= sample_data;
  end

  // A write and a read never meet in the channel
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(stage_valid && rd_valid))
    else $error("bank read granted against a staged write");

endmodule
