// Replication buffer slice
module rb_slice
  import rb_pkg::*;
(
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

  // Core and register resets
  logic core_rst;
  logic reg_rst;

  rb_reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  rb_reset_sync u_reg_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // Lane front ends
  logic [3:0]   write_gray [NUM_LANES];
  logic         lane_up [NUM_LANES];
  logic [128:0] lane_entry [NUM_LANES][8];

  rb_lane_fe u_lane0 (
    .rx_clk     (rx_clk0),
    .rx_rst_n   (rx_rst_n0),
    .scan_en    (scan_en),
    .rx_data    (rx_data0),
    .rx_marker  (rx_marker0),
    .write_gray (write_gray[0]),
    .lane_up    (lane_up[0]),
    .entry      (lane_entry[0])
  );

  rb_lane_fe u_lane1 (
    .rx_clk     (rx_clk1),
    .rx_rst_n   (rx_rst_n1),
    .scan_en    (scan_en),
    .rx_data    (rx_data1),
    .rx_marker  (rx_marker1),
    .write_gray (write_gray[1]),
    .lane_up    (lane_up[1]),
    .entry      (lane_entry[1])
  );

  rb_lane_fe u_lane2 (
    .rx_clk     (rx_clk2),
    .rx_rst_n   (rx_rst_n2),
    .scan_en    (scan_en),
    .rx_data    (rx_data2),
    .rx_marker  (rx_marker2),
    .write_gray (write_gray[2]),
    .lane_up    (lane_up[2]),
    .entry      (lane_entry[2])
  );

  rb_lane_fe u_lane3 (
    .rx_clk     (rx_clk3),
    .rx_rst_n   (rx_rst_n3),
    .scan_en    (scan_en),
    .rx_data    (rx_data3),
    .rx_marker  (rx_marker3),
    .write_gray (write_gray[3]),
    .lane_up    (lane_up[3]),
    .entry      (lane_entry[3])
  );

  // Alignment
  logic                 row_valid;
  logic [CELL_BITS-1:0] row_data;
  logic                 aligned;
  logic                 align_lost;
  logic [NUM_LANES-1:0] lanes_up;
  logic [NUM_LANES-1:0] ev_slip;
  logic [NUM_LANES-1:0] ev_marker_error;

  rb_lane_align u_align (
    .clk             (core_clk),
    .rst             (core_rst),
    .write_gray      (write_gray),
    .lane_up         (lane_up),
    .entry           (lane_entry),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .aligned         (aligned),
    .align_lost      (align_lost),
    .lanes_up        (lanes_up),
    .ev_slip         (ev_slip),
    .ev_marker_error (ev_marker_error)
  );

  // Cell packer
  logic                 cell_valid;
  logic                 cell_first;
  logic                 cell_last;
  logic [TAG_BITS-1:0]  cell_tag;
  logic [CELL_BITS-1:0] cell_data;
  logic                 cell_abort;

  rb_cell_pack u_pack (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .align_lost (align_lost),
    .cell_valid (cell_valid),
    .cell_first (cell_first),
    .cell_last  (cell_last),
    .cell_tag   (cell_tag),
    .cell_data  (cell_data),
    .cell_abort (cell_abort)
  );

  // Classifier
  logic                 table_write;
  logic [TAG_BITS-1:0]  table_addr;
  logic [NUM_PORTS-1:0] table_wdata;
  logic [NUM_PORTS-1:0] table_rdata;
  logic                 cls_valid;
  logic                 cls_first;
  logic                 cls_last;
  logic [NUM_PORTS-1:0] cls_mask;
  logic [CELL_BITS-1:0] cls_data;
  logic                 cls_abort;

  rb_classifier u_classifier (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .cell_valid  (cell_valid),
    .cell_first  (cell_first),
    .cell_last   (cell_last),
    .cell_tag    (cell_tag),
    .cell_data   (cell_data),
    .cell_abort  (cell_abort),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata),
    .cls_valid   (cls_valid),
    .cls_first   (cls_first),
    .cls_last    (cls_last),
    .cls_mask    (cls_mask),
    .cls_data    (cls_data),
    .cls_abort   (cls_abort)
  );

  // Admission and free list
  logic [2:0]           threshold_shift [NUM_PORTS];
  logic [NUM_BANKS-1:0] found_valid;
  logic [ROW_AW-1:0]    found_row [NUM_BANKS];
  logic [1:0]           free_sum;
  logic [NUM_BANKS-1:0] alloc_take;
  logic                 bw_valid;
  logic [1:0]           bw_bank;
  logic [ROW_AW-1:0]    bw_row;
  logic [CELL_BITS-1:0] bw_data;
  logic [1:0]           lw_valid;
  logic [CELL_AW-1:0]   lw_cell [2];
  logic [CELL_AW-1:0]   lw_next [2];
  logic [3:0]           lw_count [2];
  logic [1:0]           lw_last;
  logic                 drop_valid;
  logic [CELL_AW-1:0]   drop_head;
  logic [CELL_AW-1:0]   drop_tail;
  logic [NUM_PORTS-1:0] dq_push;
  logic [CELL_AW-1:0]   dq_head;
  logic [NUM_PORTS-1:0] head_pop;
  logic [NUM_PORTS-1:0] read_grant;
  logic [FREE_BITS-1:0] free_count;
  logic [FREE_BITS-1:0] occupancy [NUM_PORTS];
  logic [NUM_PORTS-1:0] ev_drop;
  logic [NUM_PORTS-1:0] ev_partial;
  logic [1:0]           fr_valid;
  logic [CELL_AW-1:0]   fr_cell [2];

  rb_admission u_admission (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cls_valid       (cls_valid),
    .cls_first       (cls_first),
    .cls_last        (cls_last),
    .cls_mask        (cls_mask),
    .cls_data        (cls_data),
    .cls_abort       (cls_abort),
    .threshold_shift (threshold_shift),
    .found_valid     (found_valid),
    .found_row       (found_row),
    .free_sum        (free_sum),
    .alloc_take      (alloc_take),
    .bw_valid        (bw_valid),
    .bw_bank         (bw_bank),
    .bw_row          (bw_row),
    .bw_data         (bw_data),
    .lw_valid        (lw_valid),
    .lw_cell         (lw_cell),
    .lw_next         (lw_next),
    .lw_count        (lw_count),
    .lw_last         (lw_last),
    .drop_valid      (drop_valid),
    .drop_head       (drop_head),
    .drop_tail       (drop_tail),
    .dq_push         (dq_push),
    .dq_head         (dq_head),
    .desc_pop        (head_pop),
    .read_grant      (read_grant),
    .free_count      (free_count),
    .occupancy       (occupancy),
    .ev_drop         (ev_drop),
    .ev_partial      (ev_partial)
  );

  rb_free_list u_free_list (
    .clk         (core_clk),
    .rst         (core_rst),
    .fr_valid    (fr_valid),
    .fr_cell     (fr_cell),
    .alloc_take  (alloc_take),
    .found_valid (found_valid),
    .found_row   (found_row),
    .free_sum    (free_sum)
  );

  // Scheduler grants
  logic [1:0]         gnt_valid;
  logic [CELL_AW-1:0] gnt_cell [2];
  logic [2:0]         gnt_port [2];

  // Decode writes and grants per bank
  // Bank b is served by grant b[0] when that grant's cell has bank bit 1
  // equal to b[1].
  logic [NUM_BANKS-1:0] bank_wr_valid;
  logic [NUM_BANKS-1:0] bank_rd_valid;
  logic [ROW_AW-1:0]    bank_rd_row [NUM_BANKS];
  logic [2:0]           bank_rd_port [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_out_valid;
  logic [2:0]           bank_out_port [NUM_BANKS];
  logic [CELL_BITS-1:0] bank_out_data [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_wr_valid[b] = bw_valid && (bw_bank == b[1:0]);
      bank_rd_valid[b] = gnt_valid[b%2] && (gnt_cell[b%2][1] == b[1]);
      bank_rd_row[b] = gnt_cell[b%2][CELL_AW-1:2];
      bank_rd_port[b] = gnt_port[b%2];
    end
  end

  // Banks

  rb_bank u_bank0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (bank_wr_valid[0]),
    .wr_row    (bw_row),
    .wr_data   (bw_data),
    .rd_valid  (bank_rd_valid[0]),
    .rd_row    (bank_rd_row[0]),
    .rd_port   (bank_rd_port[0]),
    .out_valid (bank_out_valid[0]),
    .out_port  (bank_out_port[0]),
    .out_data  (bank_out_data[0])
  );

  rb_bank u_bank1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (bank_wr_valid[1]),
    .wr_row    (bw_row),
    .wr_data   (bw_data),
    .rd_valid  (bank_rd_valid[1]),
    .rd_row    (bank_rd_row[1]),
    .rd_port   (bank_rd_port[1]),
    .out_valid (bank_out_valid[1]),
    .out_port  (bank_out_port[1]),
    .out_data  (bank_out_data[1])
  );

  rb_bank u_bank2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (bank_wr_valid[2]),
    .wr_row    (bw_row),
    .wr_data   (bw_data),
    .rd_valid  (bank_rd_valid[2]),
    .rd_row    (bank_rd_row[2]),
    .rd_port   (bank_rd_port[2]),
    .out_valid (bank_out_valid[2]),
    .out_port  (bank_out_port[2]),
    .out_data  (bank_out_data[2])
  );

  rb_bank u_bank3 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (bank_wr_valid[3]),
    .wr_row    (bw_row),
    .wr_data   (bw_data),
    .rd_valid  (bank_rd_valid[3]),
    .rd_row    (bank_rd_row[3]),
    .rd_port   (bank_rd_port[3]),
    .out_valid (bank_out_valid[3]),
    .out_port  (bank_out_port[3]),
    .out_data  (bank_out_data[3])
  );

  // East bus registers
  // Banks m and m+2 share read return bus m, and the scheduler grants at
  // most one of them a cycle.
  logic [1:0]           east_valid;
  logic [2:0]           east_port [2];
  logic [CELL_BITS-1:0] east_data [2];

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (core_rst) begin
        east_valid[m] <= 1'b0;
        east_port[m] <= '0;
      end else begin
        east_valid[m] <= bank_out_valid[m] || bank_out_valid[m+2];
        if (bank_out_valid[m+2]) begin
          east_port[m] <= bank_out_port[m+2];
        end else if (bank_out_valid[m]) begin
          east_port[m] <= bank_out_port[m];
        end
      end
    end
  end

  // Load the east bus data behind clock gates
  // The bus carries a cell on about half the cycles, and its gate opens with either bank's output.
  for (genvar m = 0; m < 2; m++) begin : g_east
    logic                 east_load;
    logic                 east_clk;
    logic [CELL_BITS-1:0] data_q;

    assign east_load = bank_out_valid[m] || bank_out_valid[m+2];

    rb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (east_load),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge east_clk) begin
      data_q <= bank_out_valid[m+2] ? bank_out_data[m+2] : bank_out_data[m];
    end

    assign east_data[m] = data_q;
  end

  // Check one bank per bus
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      for (int m = 0; m < 2; m++) begin
        assert (!(bank_out_valid[m] && bank_out_valid[m+2]));
      end
    end
  end

  // Link memory
  logic [1:0]         link_block;
  logic [1:0]         lr_valid;
  logic [2:0]         lr_port [2];
  logic [CELL_AW-1:0] lr_cell [2];
  logic [CELL_AW-1:0] lr_next [2];
  logic [1:0]         lr_last;

  rb_link u_link (
    .clk        (core_clk),
    .rst        (core_rst),
    .lw_valid   (lw_valid),
    .lw_cell    (lw_cell),
    .lw_next    (lw_next),
    .lw_count   (lw_count),
    .lw_last    (lw_last),
    .drop_valid (drop_valid),
    .drop_head  (drop_head),
    .drop_tail  (drop_tail),
    .gnt_valid  (gnt_valid),
    .gnt_cell   (gnt_cell),
    .gnt_port   (gnt_port),
    .link_block (link_block),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_cell    (lr_cell),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .fr_valid   (fr_valid),
    .fr_cell    (fr_cell)
  );

  // Descriptor queues
  logic [NUM_PORTS-1:0] head_valid;
  logic [CELL_AW-1:0]   desc_head0 [4];
  logic [CELL_AW-1:0]   desc_head1 [4];

  rb_desc_queue u_desc0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (dq_push[3:0]),
    .push_head  (dq_head),
    .head_valid (head_valid[3:0]),
    .head_cell  (desc_head0),
    .head_pop   (head_pop[3:0])
  );

  rb_desc_queue u_desc1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .push       (dq_push[7:4]),
    .push_head  (dq_head),
    .head_valid (head_valid[7:4]),
    .head_cell  (desc_head1),
    .head_pop   (head_pop[7:4])
  );

  // Read scheduler
  logic [NUM_PORTS-1:0] port_req;
  logic [CELL_AW-1:0]   port_req_cell [NUM_PORTS];

  rb_egress_sched u_sched (
    .clk        (core_clk),
    .rst        (core_rst),
    .req        (port_req),
    .req_cell   (port_req_cell),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .link_block (link_block),
    .gnt_valid  (gnt_valid),
    .gnt_cell   (gnt_cell),
    .gnt_port   (gnt_port),
    .read_grant (read_grant)
  );

  // Tool ports

  rb_egress_port #(.PORT(0)) u_port0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[0]),
    .head_cell  (desc_head0[0]),
    .head_pop   (head_pop[0]),
    .req        (port_req[0]),
    .req_cell   (port_req_cell[0]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data0),
    .tp_valid   (tp_valid0),
    .tp_last    (tp_last0),
    .tp_ready   (tp_ready0)
  );

  rb_egress_port #(.PORT(1)) u_port1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[1]),
    .head_cell  (desc_head0[1]),
    .head_pop   (head_pop[1]),
    .req        (port_req[1]),
    .req_cell   (port_req_cell[1]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data1),
    .tp_valid   (tp_valid1),
    .tp_last    (tp_last1),
    .tp_ready   (tp_ready1)
  );

  rb_egress_port #(.PORT(2)) u_port2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[2]),
    .head_cell  (desc_head0[2]),
    .head_pop   (head_pop[2]),
    .req        (port_req[2]),
    .req_cell   (port_req_cell[2]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data2),
    .tp_valid   (tp_valid2),
    .tp_last    (tp_last2),
    .tp_ready   (tp_ready2)
  );

  rb_egress_port #(.PORT(3)) u_port3 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[3]),
    .head_cell  (desc_head0[3]),
    .head_pop   (head_pop[3]),
    .req        (port_req[3]),
    .req_cell   (port_req_cell[3]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data3),
    .tp_valid   (tp_valid3),
    .tp_last    (tp_last3),
    .tp_ready   (tp_ready3)
  );

  rb_egress_port #(.PORT(4)) u_port4 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[4]),
    .head_cell  (desc_head1[0]),
    .head_pop   (head_pop[4]),
    .req        (port_req[4]),
    .req_cell   (port_req_cell[4]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data4),
    .tp_valid   (tp_valid4),
    .tp_last    (tp_last4),
    .tp_ready   (tp_ready4)
  );

  rb_egress_port #(.PORT(5)) u_port5 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[5]),
    .head_cell  (desc_head1[1]),
    .head_pop   (head_pop[5]),
    .req        (port_req[5]),
    .req_cell   (port_req_cell[5]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data5),
    .tp_valid   (tp_valid5),
    .tp_last    (tp_last5),
    .tp_ready   (tp_ready5)
  );

  rb_egress_port #(.PORT(6)) u_port6 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[6]),
    .head_cell  (desc_head1[2]),
    .head_pop   (head_pop[6]),
    .req        (port_req[6]),
    .req_cell   (port_req_cell[6]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data6),
    .tp_valid   (tp_valid6),
    .tp_last    (tp_last6),
    .tp_ready   (tp_ready6)
  );

  rb_egress_port #(.PORT(7)) u_port7 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .head_valid (head_valid[7]),
    .head_cell  (desc_head1[3]),
    .head_pop   (head_pop[7]),
    .req        (port_req[7]),
    .req_cell   (port_req_cell[7]),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .lr_valid   (lr_valid),
    .lr_port    (lr_port),
    .lr_next    (lr_next),
    .lr_last    (lr_last),
    .rd_valid   (east_valid),
    .rd_port    (east_port),
    .rd_data    (east_data),
    .tp_data    (tp_data7),
    .tp_valid   (tp_valid7),
    .tp_last    (tp_last7),
    .tp_ready   (tp_ready7)
  );

  // Counters
  logic        counter_req;
  logic [4:0]  counter_id;
  logic        counter_ack;
  logic [63:0] counter_data;

  rb_counters u_counters (
    .clk             (core_clk),
    .rst             (core_rst),
    .ev_drop         (ev_drop),
    .ev_partial      (ev_partial),
    .occupancy       (occupancy),
    .ev_slip         (ev_slip),
    .ev_marker_error (ev_marker_error),
    .read_req        (counter_req),
    .read_id         (counter_id),
    .read_ack        (counter_ack),
    .read_data       (counter_data)
  );

  // Core ready status
  logic core_ready;
  logic core_ready_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  rb_sync #(.WIDTH(1)) u_ready_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Register port
  logic        xfer_req;
  logic        xfer_req_sync;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;

  rb_reg_port u_reg_port (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .core_ready_sync (core_ready_sync),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata)
  );

  // Keep the request synchronizer out of the core reset, so that it follows
  // the request level through a core reset.
  rb_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (xfer_req),
    .q   (xfer_req_sync)
  );

  rb_reg_target u_reg_target (
    .clk             (core_clk),
    .rst             (core_rst),
    .xfer_req_sync   (xfer_req_sync),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_error      (xfer_error),
    .xfer_rdata      (xfer_rdata),
    .lanes_up        (lanes_up),
    .aligned         (aligned),
    .free_count      (free_count),
    .occupancy       (occupancy),
    .threshold_shift (threshold_shift),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .counter_req     (counter_req),
    .counter_id      (counter_id),
    .counter_ack     (counter_ack),
    .counter_data    (counter_data)
  );

  // Scan chains are inserted in the layout flow
  assign scan_out = '0;

endmodule
