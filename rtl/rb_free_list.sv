// Free cell bitmaps with find-first
module rb_free_list
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   fr_valid,
  input  logic [CELL_AW-1:0] fr_cell [2],
  input  logic [NUM_BANKS-1:0] alloc_take,
  output logic [NUM_BANKS-1:0] found_valid,
  output logic [ROW_AW-1:0] found_row [NUM_BANKS],
  output logic [1:0]   free_sum
);

  localparam int ROWS = 1 << ROW_AW;
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = ROWS / GROUP_BITS;
  localparam int GROUP_AW = $clog2(GROUPS);
  localparam int INDEX_AW = $clog2(GROUP_BITS);

  logic [ROWS-1:0] bitmap [NUM_BANKS];
  logic [ROWS-1:0] free_set [NUM_BANKS];
  logic [ROWS-1:0] pick_clear [NUM_BANKS];

  logic [GROUPS-1:0] scan_any [NUM_BANKS];
  logic [INDEX_AW-1:0] scan_first [NUM_BANKS][GROUPS];
  logic [GROUPS-1:0] group_any [NUM_BANKS];
  logic [INDEX_AW-1:0] group_first [NUM_BANKS][GROUPS];

  logic [NUM_BANKS-1:0] last_pick;
  logic [GROUP_AW-1:0] last_group [NUM_BANKS];
  logic [GROUPS-1:0] candidate [NUM_BANKS];
  logic [NUM_BANKS-1:0] pick;
  logic [GROUP_AW-1:0] pick_group [NUM_BANKS];
  logic [ROW_AW-1:0] pick_row [NUM_BANKS];

  logic [1:0] ahead_valid [NUM_BANKS];
  logic [ROW_AW-1:0] ahead_row [NUM_BANKS][2];

  // Decode frees
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_set[b] = '0;
    end
    for (int k = 0; k < 2; k++) begin
      if (fr_valid[k]) begin
        free_set[fr_cell[k][1:0]][fr_cell[k][CELL_AW-1:2]] = 1'b1;
      end
    end
  end

  // Summarize each group of the bitmap
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        scan_any[b][g] = |bitmap[b][g*GROUP_BITS +: GROUP_BITS];
        scan_first[b][g] = '0;
        for (int i = GROUP_BITS - 1; i >= 0; i--) begin
          if (bitmap[b][g*GROUP_BITS + i]) begin
            scan_first[b][g] = INDEX_AW'(i);
          end
        end
      end
    end
  end

  // Pick the lowest free row
  // The group picked in the last cycle is skipped, because its summary was
  // taken before that row was cleared and may still name it.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate[b] = group_any[b];
      if (last_pick[b]) begin
        candidate[b][last_group[b]] = 1'b0;
      end
      pick_group[b] = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (candidate[b][g]) begin
          pick_group[b] = GROUP_AW'(g);
        end
      end
      pick[b] = (|candidate[b]) && !ahead_valid[b][1];
      pick_row[b] = {pick_group[b], group_first[b][pick_group[b]]};
      pick_clear[b] = '0;
      if (pick[b]) begin
        pick_clear[b][pick_row[b]] = 1'b1;
      end
    end
  end

  // Update bitmaps and group summaries
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        bitmap[b] <= '1;
        group_any[b] <= '0;
        last_pick[b] <= 1'b0;
        last_group[b] <= '0;
        for (int g = 0; g < GROUPS; g++) begin
          group_first[b][g] <= '0;
        end
      end else begin
        bitmap[b] <= (bitmap[b] & ~pick_clear[b]) | free_set[b];
        group_any[b] <= scan_any[b];
        last_pick[b] <= pick[b];
        last_group[b] <= pick_group[b];
        for (int g = 0; g < GROUPS; g++) begin
          group_first[b][g] <= scan_first[b][g];
        end
      end
    end
  end

  // Keep up to two found rows per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        ahead_valid[b] <= '0;
        ahead_row[b][0] <= '0;
        ahead_row[b][1] <= '0;
      end else begin
        if (alloc_take[b]) begin
          ahead_valid[b] <= {1'b0, ahead_valid[b][1]};
          ahead_row[b][0] <= ahead_row[b][1];
        end
        if (pick[b]) begin
          if (ahead_valid[b][0] && !alloc_take[b]) begin
            ahead_valid[b][1] <= 1'b1;
            ahead_row[b][1] <= pick_row[b];
          end else begin
            ahead_valid[b][0] <= 1'b1;
            ahead_row[b][0] <= pick_row[b];
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      found_valid[b] = ahead_valid[b][0];
      found_row[b] = ahead_row[b][0];
    end
  end

  // Count frees for the free count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_sum <= '0;
    end else begin
      free_sum <= {1'b0, fr_valid[0]} + {1'b0, fr_valid[1]};
    end
  end

  // Checks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) pick[b] |-> bitmap[b][pick_row[b]])
      else $error("bank %0d picked row %0d, which is not free", b, pick_row[b]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_take[b] |-> ahead_valid[b][0])
      else $error("bank %0d taken with no found row", b);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (&ahead_valid[b]) |-> ahead_row[b][0] != ahead_row[b][1])
      else $error("bank %0d holds row %0d twice", b, ahead_row[b][0]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_free_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        fr_valid[k] |-> !bitmap[fr_cell[k][1:0]][fr_cell[k][CELL_AW-1:2]]
                        && !(ahead_valid[fr_cell[k][1:0]][0] && ahead_row[fr_cell[k][1:0]][0] == fr_cell[k][CELL_AW-1:2])
                        && !(ahead_valid[fr_cell[k][1:0]][1] && ahead_row[fr_cell[k][1:0]][1] == fr_cell[k][CELL_AW-1:2]))
      else $error("cell %0d freed while free", fr_cell[k]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (&fr_valid) |-> fr_cell[0] != fr_cell[1])
    else $error("cell %0d freed twice in one cycle", fr_cell[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(alloc_take))
    else $error("several banks taken in one cycle");

endmodule
