// Admission, cell writer and occupancy
module rb_admission
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cls_valid,
  input  logic         cls_first,
  input  logic         cls_last,
  input  logic [NUM_PORTS-1:0] cls_mask,
  input  logic [CELL_BITS-1:0] cls_data,
  input  logic         cls_abort,
  input  logic [2:0]   threshold_shift [NUM_PORTS],
  input  logic [NUM_BANKS-1:0] found_valid,
  input  logic [ROW_AW-1:0] found_row [NUM_BANKS],
  input  logic [1:0]   free_sum,
  output logic [NUM_BANKS-1:0] alloc_take,
  output logic         bw_valid,
  output logic [1:0]   bw_bank,
  output logic [ROW_AW-1:0] bw_row,
  output logic [CELL_BITS-1:0] bw_data,
  output logic [1:0]   lw_valid,
  output logic [CELL_AW-1:0] lw_cell [2],
  output logic [CELL_AW-1:0] lw_next [2],
  output logic [3:0]   lw_count [2],
  output logic [1:0]   lw_last,
  output logic         drop_valid,
  output logic [CELL_AW-1:0] drop_head,
  output logic [CELL_AW-1:0] drop_tail,
  output logic [NUM_PORTS-1:0] dq_push,
  output logic [CELL_AW-1:0] dq_head,
  input  logic [NUM_PORTS-1:0] desc_pop,
  input  logic [NUM_PORTS-1:0] read_grant,
  output logic [FREE_BITS-1:0] free_count,
  output logic [FREE_BITS-1:0] occupancy [NUM_PORTS],
  output logic [NUM_PORTS-1:0] ev_drop,
  output logic [NUM_PORTS-1:0] ev_partial
);

  localparam int USED_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam logic [FREE_BITS-1:0] ALL_CELLS = FREE_BITS'(NUM_CELLS);

  // Open packet
  logic packet_open;
  logic data_clk;
  logic [NUM_PORTS-1:0] copies;
  logic [3:0] copy_count;
  logic [CELL_AW-1:0] head_cell;
  logic [CELL_AW-1:0] tail_cell;
  logic [FREE_BITS-1:0] stored_cells;

  // Per-port state
  logic [USED_BITS-1:0] used [NUM_PORTS];
  logic [FREE_BITS-1:0] closed_occupancy [NUM_PORTS];
  logic [FREE_BITS-1:0] limit [NUM_PORTS];
  logic [NUM_PORTS-1:0] drop_pending;
  logic [1:0] last_bank;

  // Decision
  logic first_cell;
  logic later_cell;
  logic found_any;
  logic drop_open;
  logic append;
  logic store;
  logic any_admit;
  logic [NUM_PORTS-1:0] release_port;
  logic [NUM_PORTS-1:0] room;
  logic [NUM_PORTS-1:0] below;
  logic [NUM_PORTS-1:0] admit;
  logic [NUM_PORTS-1:0] refused;
  logic [NUM_PORTS-1:0] refuse_drop;
  logic [3:0] admit_count;
  logic [1:0] bank;
  logic [CELL_AW-1:0] new_cell;

  // Updates
  logic [FREE_BITS-1:0] free_keep;
  logic [FREE_BITS-1:0] free_take;
  logic [FREE_BITS-1:0] limit_keep [NUM_PORTS];
  logic [FREE_BITS-1:0] limit_take [NUM_PORTS];
  logic [FREE_BITS-1:0] occupancy_hold [NUM_PORTS];
  logic [FREE_BITS-1:0] occupancy_up [NUM_PORTS];
  logic [FREE_BITS-1:0] occupancy_down [NUM_PORTS];
  logic [FREE_BITS-1:0] occupancy_swap [NUM_PORTS];
  logic [FREE_BITS-1:0] closed_hold [NUM_PORTS];
  logic [FREE_BITS-1:0] closed_up [NUM_PORTS];
  logic [FREE_BITS-1:0] closed_commit [NUM_PORTS];
  logic [USED_BITS-1:0] used_hold [NUM_PORTS];
  logic [USED_BITS-1:0] used_up [NUM_PORTS];
  logic [USED_BITS-1:0] used_down [NUM_PORTS];

  // Classify the incoming cell
  assign first_cell = cls_valid && cls_first;
  assign later_cell = packet_open && cls_valid && !cls_first && !cls_abort;
  assign found_any = |found_valid;

  // End the open packet on an abort, a new first cell or an empty free list
  assign drop_open = packet_open && (cls_abort || first_cell || (later_cell && !found_any));
  assign append = later_cell && found_any;
  assign release_port = drop_open ? copies : '0;

  // Judge the first cell per port
  // A first cell always ends the open packet, so it is judged against the
  // occupancy of closed packets and with the released reservation counted.
  // A count never passes 128, so its top bit alone marks a full queue.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      room[p] = !used[p][USED_BITS-1] || release_port[p];
      below[p] = closed_occupancy[p] < limit[p];
    end
  end

  assign admit = cls_mask & below & room & {NUM_PORTS{first_cell && found_any}};
  assign any_admit = |admit;
  assign refused = cls_mask & ~admit & {NUM_PORTS{first_cell}};
  assign refuse_drop = any_admit ? '0 : refused;
  assign store = append || any_admit;

  always_comb begin
    admit_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      admit_count = admit_count + {3'b0, admit[p]};
    end
  end

  // Choose the next bank with a found cell after the last one used
  always_comb begin
    bank = last_bank;
    for (int k = NUM_BANKS; k >= 1; k--) begin
      if (found_valid[last_bank + 2'(k)]) begin
        bank = last_bank + 2'(k);
      end
    end
  end

  assign new_cell = {found_row[bank], bank};

  always_comb begin
    alloc_take = '0;
    if (store) begin
      alloc_take[bank] = 1'b1;
    end
  end

  // Precompute every outcome of the counts
  // Only muxes follow the found cells and the admit decision, because both
  // arrive late in the cycle. The limits are registered, so a threshold
  // change takes effect one cycle after it reaches this unit.
  assign free_keep = free_count + {{(FREE_BITS-2){1'b0}}, free_sum};
  assign free_take = free_count + {{(FREE_BITS-2){1'b0}}, free_sum} - 1'b1;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      limit_keep[p] = free_keep >> threshold_shift[p];
      limit_take[p] = free_take >> threshold_shift[p];
      occupancy_hold[p] = occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]};
      occupancy_up[p] = occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]} + 1'b1;
      occupancy_down[p] = occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]} - stored_cells;
      occupancy_swap[p] = occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]} - stored_cells + 1'b1;
      closed_hold[p] = closed_occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]};
      closed_up[p] = closed_occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]} + 1'b1;
      closed_commit[p] = closed_occupancy[p] - {{(FREE_BITS-1){1'b0}}, read_grant[p]} + stored_cells + 1'b1;
      used_hold[p] = used[p] - {{(USED_BITS-1){1'b0}}, desc_pop[p]};
      used_up[p] = used[p] - {{(USED_BITS-1){1'b0}}, desc_pop[p]} + 1'b1;
      used_down[p] = used[p] - {{(USED_BITS-1){1'b0}}, desc_pop[p]} - 1'b1;
    end
  end

  // Free count, limits and per-port counts
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= ALL_CELLS;
      for (int p = 0; p < NUM_PORTS; p++) begin
        limit[p] <= ALL_CELLS >> threshold_shift[p];
        occupancy[p] <= '0;
        closed_occupancy[p] <= '0;
        used[p] <= '0;
      end
    end else begin
      free_count <= store ? free_take : free_keep;
      for (int p = 0; p < NUM_PORTS; p++) begin
        limit[p] <= store ? limit_take[p] : limit_keep[p];

        if (release_port[p]) begin
          occupancy[p] <= admit[p] ? occupancy_swap[p] : occupancy_down[p];
        end else if (admit[p] || (append && copies[p])) begin
          occupancy[p] <= occupancy_up[p];
        end else begin
          occupancy[p] <= occupancy_hold[p];
        end

        if (append && cls_last && copies[p]) begin
          closed_occupancy[p] <= closed_commit[p];
        end else if (admit[p] && cls_last) begin
          closed_occupancy[p] <= closed_up[p];
        end else begin
          closed_occupancy[p] <= closed_hold[p];
        end

        if (admit[p] == release_port[p]) begin
          used[p] <= used_hold[p];
        end else if (admit[p]) begin
          used[p] <= used_up[p];
        end else begin
          used[p] <= used_down[p];
        end
      end
    end
  end

  // Open packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      copies <= '0;
      copy_count <= '0;
      head_cell <= '0;
      tail_cell <= '0;
      stored_cells <= '0;
      last_bank <= 2'(NUM_BANKS - 1);
    end else begin
      if (drop_open || (append && cls_last)) begin
        packet_open <= 1'b0;
      end
      if (any_admit) begin
        packet_open <= !cls_last;
        copies <= admit;
        copy_count <= admit_count;
        head_cell <= new_cell;
        stored_cells <= FREE_BITS'(1);
      end else if (append) begin
        stored_cells <= stored_cells + 1'b1;
      end
      if (store) begin
        tail_cell <= new_cell;
        last_bank <= bank;
      end
    end
  end

  // Cell write, link writes, drops and descriptor pushes
  always_ff @(posedge clk) begin
    if (rst) begin
      bw_valid <= 1'b0;
      bw_bank <= '0;
      bw_row <= '0;
      lw_valid <= '0;
      lw_cell[0] <= '0;
      lw_cell[1] <= '0;
      lw_next[0] <= '0;
      lw_count[0] <= '0;
      lw_count[1] <= '0;
      drop_valid <= 1'b0;
      drop_head <= '0;
      drop_tail <= '0;
      dq_push <= '0;
      dq_head <= '0;
    end else begin
      bw_valid <= store;
      bw_bank <= bank;
      bw_row <= found_row[bank];
      lw_valid <= {store && cls_last, append};
      lw_cell[0] <= tail_cell;
      lw_next[0] <= new_cell;
      lw_count[0] <= copy_count;
      lw_cell[1] <= new_cell;
      lw_count[1] <= first_cell ? admit_count : copy_count;
      drop_valid <= drop_open;
      drop_head <= head_cell;
      drop_tail <= tail_cell;
      dq_push <= (append && cls_last) ? copies : (cls_last ? admit : '0);
      dq_head <= first_cell ? new_cell : head_cell;
    end
  end

  // Pass the write data behind a clock gate
  // The data is taken from every valid cell, a superset of the stored ones, so the enable comes
  // straight from a flop and not from the admission decision. It is read only with bw_valid, so
  // it needs no reset.
  rb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cls_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bw_data <= cls_data;
  end

  // Slot 0 always links to the next cell, slot 1 always ends a packet
  assign lw_next[1] = '0;
  assign lw_last = 2'b10;

  // Counter events
  // An abort and a refused first cell can both drop on one port in one
  // cycle. The second event is sent in a following cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop <= '0;
      ev_partial <= '0;
      drop_pending <= '0;
    end else begin
      ev_drop <= release_port | refuse_drop | drop_pending;
      ev_partial <= any_admit ? refused : '0;
      drop_pending <= (release_port & refuse_drop) | (drop_pending & (release_port | refuse_drop));
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) store |-> found_valid[bank])
    else $error("cell stored with no found cell in bank %0d", bank);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) store |-> free_count != '0)
    else $error("cell stored with a free count of zero");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) free_count <= ALL_CELLS)
    else $error("free count %0d above the buffer size", free_count);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) used[p] <= USED_BITS'(QUEUE_DEPTH))
      else $error("port %0d holds %0d descriptors", p, used[p]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        USED_BITS'(release_port[p]) + USED_BITS'(desc_pop[p]) <= used[p])
      else $error("port %0d releases more descriptors than it holds", p);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) read_grant[p] |-> closed_occupancy[p] != '0)
      else $error("port %0d read with no stored cell", p);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        occupancy[p] == closed_occupancy[p] + ((packet_open && copies[p]) ? stored_cells : '0))
      else $error("port %0d occupancy %0d disagrees with its packets", p, occupancy[p]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(release_port[p] && refuse_drop[p] && drop_pending[p]))
      else $error("port %0d has three drop events at once", p);
  end

endmodule
