// Link memory engine
module rb_link
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   lw_valid,
  input  logic [CELL_AW-1:0] lw_cell [2],
  input  logic [CELL_AW-1:0] lw_next [2],
  input  logic [3:0]   lw_count [2],
  input  logic [1:0]   lw_last,
  input  logic         drop_valid,
  input  logic [CELL_AW-1:0] drop_head,
  input  logic [CELL_AW-1:0] drop_tail,
  input  logic [1:0]   gnt_valid,
  input  logic [CELL_AW-1:0] gnt_cell [2],
  input  logic [2:0]   gnt_port [2],
  output logic [1:0]   link_block,
  output logic [1:0]   lr_valid,
  output logic [2:0]   lr_port [2],
  output logic [CELL_AW-1:0] lr_cell [2],
  output logic [CELL_AW-1:0] lr_next [2],
  output logic [1:0]   lr_last,
  output logic [1:0]   fr_valid,
  output logic [CELL_AW-1:0] fr_cell [2]
);

  localparam int LW_DEPTH = 8;
  localparam int WB_DEPTH = 6;
  localparam int FILL_BITS = 4;
  localparam int PUSHES = 3;

  // Reads stop while the link write queue holds this many. Reads already
  // granted can still hold the head for two more edges, and the entries above
  // the limit take that and the writer's bursts of two or three.
  localparam int LW_LIMIT = 3;

  typedef struct packed {
    logic [6:0]         row;
    logic [1:0]         field;
    logic               last;
    logic [3:0]         count;
    logic [CELL_AW-1:0] next;
  } link_write_t;

  typedef struct packed {
    logic               free;
    logic [CELL_AW-1:0] target;
    logic [3:0]         count;
  } write_back_t;

  // Walker
  logic               walk_busy;
  logic               walk_request;
  logic [CELL_AW-1:0] walk_cell;
  logic [CELL_AW-1:0] walk_end;
  logic               pend_valid;
  logic [CELL_AW-1:0] pend_head;
  logic [CELL_AW-1:0] pend_tail;
  logic [1:0]         walk_slot;
  logic               junction_valid;
  logic               step_valid;
  logic               step_macro;
  logic               step_end;
  logic [CELL_AW-1:0] step_next;

  // Read pipeline: slot, fetch, result
  logic [1:0]         slot_valid;
  logic [CELL_AW-1:0] slot_cell [2];
  logic [1:0]         fetch_valid;
  logic [1:0]         fetch_walk;
  logic [CELL_AW-1:0] fetch_cell [2];
  logic [2:0]         fetch_port [2];
  logic [1:0]         result_valid;
  logic [1:0]         result_walk;
  logic [CELL_AW-1:0] result_cell [2];
  logic [2:0]         result_port [2];
  logic [CELL_AW-1:0] result_next [2];
  logic [1:0]         result_last;
  logic [3:0]         result_count [2];
  logic [1:0]         return_valid;

  // Forwarding
  logic [15:0]        memory_entry [2];
  logic [1:0]         lw_hit;
  link_write_t        lw_hit_entry [2];
  logic [1:0]         wb_hit;
  logic [3:0]         wb_hit_count [2];
  logic [1:0]         result_hit;
  logic [CELL_AW-1:0] fetch_next [2];
  logic [1:0]         fetch_last;
  logic [3:0]         fetch_count [2];

  // Link write queues
  link_write_t        lw_queue [2][LW_DEPTH];
  link_write_t        lw_queue_next [2][LW_DEPTH];
  logic [FILL_BITS-1:0] lw_fill [2];
  logic [FILL_BITS-1:0] lw_fill_next [2];
  logic [PUSHES-1:0]  push_valid [2];
  link_write_t        push_entry [PUSHES];
  link_write_t        push_ordered [2][PUSHES];
  logic [1:0]         push_count [2];

  // Write-back queues
  write_back_t        wb_queue [2][WB_DEPTH];
  write_back_t        wb_queue_next [2][WB_DEPTH];
  logic [FILL_BITS-1:0] wb_fill [2];
  logic [FILL_BITS-1:0] wb_fill_next [2];
  write_back_t        wb_entry [2];

  // Write port
  logic [1:0]         lw_first;
  logic [1:0]         candidate_valid;
  logic [6:0]         candidate_row [2];
  logic [1:0]         candidate_field [2];
  logic [15:0]        candidate_data [2];
  logic [15:0]        candidate_mask [2];
  logic [1:0]         lw_write;
  logic [1:0]         wb_write;
  logic [1:0]         wb_pop;
  logic [1:0]         queue_block;
  logic [1:0]         free_valid;
  logic [CELL_AW-1:0] free_cell [2];

  // Macro pins
  logic [1:0]         mem_read_enable;
  logic [6:0]         mem_read_addr [2];
  logic [63:0]        mem_read_data [2];
  logic [1:0]         mem_write_enable;
  logic [6:0]         mem_write_addr [2];
  logic [63:0]        mem_write_data [2];
  logic [63:0]        mem_write_mask [2];

  // Read slots, the grant or the walker
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      slot_valid[m] = gnt_valid[m] | walk_slot[m];
      slot_cell[m] = walk_slot[m] ? walk_cell : gnt_cell[m];
      mem_read_enable[m] = slot_valid[m];
      mem_read_addr[m] = slot_cell[m][CELL_AW-1:3];
    end
  end

  // Block reads while a queue could overflow or the walker wants the slot
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      queue_block[m] = (32'(wb_fill[m]) + 32'(slot_valid[m]) + 32'(fetch_valid[m]) + 32'(result_valid[m]) >= WB_DEPTH)
                     | (32'(lw_fill[m]) >= LW_LIMIT);
      link_block[m] = queue_block[m] | (walk_request & (walk_cell[0] == 1'(m)));
    end
  end

  // Choose the write of this edge
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      // A queued link write goes first and a write-back waits for an empty link
      // write queue, so the candidate is picked from queue state alone and only
      // the enable waits for the row compare.
      lw_first[m] = lw_fill[m] != '0;
      if (lw_first[m]) begin
        candidate_row[m] = lw_queue[m][0].row;
        candidate_field[m] = lw_queue[m][0].field;
        candidate_data[m] = {1'b0, lw_queue[m][0].last, lw_queue[m][0].count, lw_queue[m][0].next};
        candidate_mask[m] = 16'hffff;
      end else begin
        candidate_row[m] = wb_queue[m][0].target[CELL_AW-1:3];
        candidate_field[m] = wb_queue[m][0].target[2:1];
        candidate_data[m] = {2'b00, wb_queue[m][0].count, 10'd0};
        candidate_mask[m] = 16'h3c00;
      end
      candidate_valid[m] = lw_first[m] | ((wb_fill[m] != '0) & ~wb_queue[m][0].free);

      // Hold a write whose row is read at the same edge, because the macro then
      // returns an unknown row. The read still sees the write by forwarding.
      mem_write_enable[m] = candidate_valid[m] & ~(slot_valid[m] & (slot_cell[m][CELL_AW-1:3] == candidate_row[m]));
      mem_write_addr[m] = candidate_row[m];
      mem_write_data[m] = {4{candidate_data[m]}};
      mem_write_mask[m] = 64'(candidate_mask[m]) << (16 * candidate_field[m]);

      lw_write[m] = lw_first[m] & mem_write_enable[m];
      wb_write[m] = ~lw_first[m] & mem_write_enable[m];
      wb_pop[m] = (wb_fill[m] != '0) & (wb_queue[m][0].free | wb_write[m]);
    end
  end

  // Link macros
  rb_regfile_128x64 u_mem0 (
    .clk          (clk),
    .read_enable  (mem_read_enable[0]),
    .read_addr    (mem_read_addr[0]),
    .read_data    (mem_read_data[0]),
    .write_enable (mem_write_enable[0]),
    .write_addr   (mem_write_addr[0]),
    .write_data   (mem_write_data[0]),
    .write_mask   (mem_write_mask[0])
  );

  rb_regfile_128x64 u_mem1 (
    .clk          (clk),
    .read_enable  (mem_read_enable[1]),
    .read_addr    (mem_read_addr[1]),
    .read_data    (mem_read_data[1]),
    .write_enable (mem_write_enable[1]),
    .write_addr   (mem_write_addr[1]),
    .write_data   (mem_write_data[1]),
    .write_mask   (mem_write_mask[1])
  );

  // Forward queued and in-flight updates into the fetched entry
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_entry[m] = mem_read_data[m][16 * fetch_cell[m][2:1] +: 16];

      lw_hit[m] = 1'b0;
      lw_hit_entry[m] = lw_queue[m][0];
      for (int i = 0; i < LW_DEPTH; i++) begin
        if ((FILL_BITS'(i) < lw_fill[m]) && ({lw_queue[m][i].row, lw_queue[m][i].field} == fetch_cell[m][CELL_AW-1:1])) begin
          lw_hit[m] = 1'b1;
          lw_hit_entry[m] = lw_queue[m][i];
        end
      end

      wb_hit[m] = 1'b0;
      wb_hit_count[m] = wb_queue[m][0].count;
      for (int i = 0; i < WB_DEPTH; i++) begin
        if ((FILL_BITS'(i) < wb_fill[m]) && !wb_queue[m][i].free && (wb_queue[m][i].target == fetch_cell[m])) begin
          wb_hit[m] = 1'b1;
          wb_hit_count[m] = wb_queue[m][i].count;
        end
      end

      result_hit[m] = result_valid[m] & ~result_walk[m] & (result_cell[m] == fetch_cell[m]);

      fetch_next[m] = lw_hit[m] ? lw_hit_entry[m].next : memory_entry[m][CELL_AW-1:0];
      fetch_last[m] = lw_hit[m] ? lw_hit_entry[m].last : memory_entry[m][14];
      if (result_hit[m]) begin
        fetch_count[m] = result_count[m] - 4'd1;
      end else if (wb_hit[m]) begin
        fetch_count[m] = wb_hit_count[m];
      end else if (lw_hit[m]) begin
        fetch_count[m] = lw_hit_entry[m].count;
      end else begin
        fetch_count[m] = memory_entry[m][13:10];
      end
    end
  end

  // Advance the read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      fetch_walk <= '0;
      result_valid <= '0;
      result_walk <= '0;
      return_valid <= '0;
    end else begin
      fetch_valid <= slot_valid;
      fetch_walk <= walk_slot;
      result_valid <= fetch_valid;
      result_walk <= fetch_walk;
      return_valid <= fetch_valid & ~fetch_walk;
    end
    fetch_cell <= slot_cell;
    fetch_port <= gnt_port;
    result_cell <= fetch_cell;
    result_port <= fetch_port;
    result_next <= fetch_next;
    result_last <= fetch_last;
    result_count <= fetch_count;
  end

  assign lr_valid = return_valid;
  assign lr_port = result_port;
  assign lr_cell = result_cell;
  assign lr_next = result_next;
  assign lr_last = result_last;

  // Collect link writes, oldest first
  always_comb begin
    push_entry[0] = {lw_cell[0][CELL_AW-1:1], lw_last[0], lw_count[0], lw_next[0]};
    push_entry[1] = {lw_cell[1][CELL_AW-1:1], lw_last[1], lw_count[1], lw_next[1]};
    push_entry[2] = {pend_tail[CELL_AW-1:1], 1'b0, 4'd0, drop_head};
    for (int m = 0; m < 2; m++) begin
      push_valid[m][0] = lw_valid[0] & (lw_cell[0][0] == 1'(m));
      push_valid[m][1] = lw_valid[1] & (lw_cell[1][0] == 1'(m));
      push_valid[m][2] = junction_valid & (pend_tail[0] == 1'(m));
      push_count[m] = 2'(push_valid[m][0]) + 2'(push_valid[m][1]) + 2'(push_valid[m][2]);
      if (push_valid[m][0]) begin
        push_ordered[m][0] = push_entry[0];
      end else if (push_valid[m][1]) begin
        push_ordered[m][0] = push_entry[1];
      end else begin
        push_ordered[m][0] = push_entry[2];
      end
      push_ordered[m][1] = (push_valid[m][0] & push_valid[m][1]) ? push_entry[1] : push_entry[2];
      push_ordered[m][2] = push_entry[2];
    end
  end

  // Shift the link write queues
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [FILL_BITS-1:0] base;
      logic [FILL_BITS-1:0] offset;
      base = lw_fill[m] - FILL_BITS'(lw_write[m]);
      for (int i = 0; i < LW_DEPTH; i++) begin
        offset = FILL_BITS'(i) - base;
        if (FILL_BITS'(i) < base) begin
          lw_queue_next[m][i] = (lw_write[m] && i < LW_DEPTH - 1) ? lw_queue[m][(i + 1) % LW_DEPTH] : lw_queue[m][i];
        end else if (offset == '0) begin
          lw_queue_next[m][i] = push_ordered[m][0];
        end else if (offset == FILL_BITS'(1)) begin
          lw_queue_next[m][i] = push_ordered[m][1];
        end else begin
          lw_queue_next[m][i] = push_ordered[m][2];
        end
      end
      lw_fill_next[m] = base + FILL_BITS'(push_count[m]);
    end
  end

  // Shift the write-back queues
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [FILL_BITS-1:0] base;
      wb_entry[m].free = result_walk[m] | (result_count[m] <= 4'd1);
      wb_entry[m].target = result_cell[m];
      wb_entry[m].count = result_count[m] - 4'd1;
      base = wb_fill[m] - FILL_BITS'(wb_pop[m]);
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (FILL_BITS'(i) < base) begin
          wb_queue_next[m][i] = (wb_pop[m] && i < WB_DEPTH - 1) ? wb_queue[m][(i + 1) % WB_DEPTH] : wb_queue[m][i];
        end else begin
          wb_queue_next[m][i] = wb_entry[m];
        end
      end
      wb_fill_next[m] = base + FILL_BITS'(result_valid[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_fill <= '{default: '0};
      wb_fill <= '{default: '0};
      free_valid <= '0;
    end else begin
      lw_fill <= lw_fill_next;
      wb_fill <= wb_fill_next;
      for (int m = 0; m < 2; m++) begin
        free_valid[m] <= wb_pop[m] & wb_queue[m][0].free;
      end
    end
    lw_queue <= lw_queue_next;
    wb_queue <= wb_queue_next;
    for (int m = 0; m < 2; m++) begin
      free_cell[m] <= wb_queue[m][0].target;
    end
  end

  assign fr_valid = free_valid;
  assign fr_cell = free_cell;

  // Walker step results
  always_comb begin
    step_valid = |(result_valid & result_walk);
    step_macro = result_valid[1] & result_walk[1];
    step_end = result_cell[step_macro] == walk_end;
    step_next = result_next[step_macro];
  end

  // Append each new drop to the pending chain through the old tail's link
  assign junction_valid = drop_valid & pend_valid;

  // Walk dropped chains, one cell a step
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_request <= 1'b0;
      walk_slot <= '0;
      walk_cell <= '0;
      walk_end <= '0;
      pend_valid <= 1'b0;
      pend_head <= '0;
      pend_tail <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        walk_slot[m] <= walk_request & (walk_cell[0] == 1'(m)) & ~queue_block[m];
      end
      if (walk_request && !queue_block[walk_cell[0]]) begin
        walk_request <= 1'b0;
      end

      if (!walk_busy) begin
        if (drop_valid) begin
          walk_busy <= 1'b1;
          walk_request <= 1'b1;
          walk_cell <= drop_head;
          walk_end <= drop_tail;
        end
      end else if (step_valid && !step_end) begin
        walk_request <= 1'b1;
        walk_cell <= step_next;
        if (drop_valid) begin
          pend_valid <= 1'b1;
          pend_tail <= drop_tail;
          if (!pend_valid) begin
            pend_head <= drop_head;
          end
        end
      end else if (step_valid) begin
        if (pend_valid) begin
          walk_request <= 1'b1;
          walk_cell <= pend_head;
          walk_end <= drop_valid ? drop_tail : pend_tail;
          pend_valid <= 1'b0;
        end else if (drop_valid) begin
          walk_request <= 1'b1;
          walk_cell <= drop_head;
          walk_end <= drop_tail;
        end else begin
          walk_busy <= 1'b0;
        end
      end else if (drop_valid) begin
        pend_valid <= 1'b1;
        pend_tail <= drop_tail;
        if (!pend_valid) begin
          pend_head <= drop_head;
        end
      end
    end
  end

  // Invariants
  logic [1:0] check_read_freed;
  logic [1:0] check_double_free;
  logic [1:0] check_write_freed;
  logic [FILL_BITS:0] check_lw_room [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      check_read_freed[m] = fetch_valid[m] & ~fetch_walk[m] & result_hit[m] & (result_count[m] <= 4'd1);
      check_double_free[m] = 1'b0;
      check_write_freed[m] = 1'b0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        if ((FILL_BITS'(i) < wb_fill[m]) && wb_queue[m][i].free) begin
          if (fetch_valid[m] && !fetch_walk[m] && wb_queue[m][i].target == fetch_cell[m]) begin
            check_read_freed[m] = 1'b1;
          end
          if (result_valid[m] && wb_entry[m].free && wb_queue[m][i].target == result_cell[m]) begin
            check_double_free[m] = 1'b1;
          end
          for (int k = 0; k < 2; k++) begin
            if (lw_valid[k] && wb_queue[m][i].target == lw_cell[k]) begin
              check_write_freed[m] = 1'b1;
            end
          end
        end
      end
      if (result_valid[m] && wb_entry[m].free && free_valid[m] && free_cell[m] == result_cell[m]) begin
        check_double_free[m] = 1'b1;
      end
      check_lw_room[m] = (FILL_BITS + 1)'(lw_fill[m]) + (FILL_BITS + 1)'(push_count[m]) - (FILL_BITS + 1)'(lw_write[m]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) check_lw_room[m] <= (FILL_BITS + 1)'(LW_DEPTH))
      else $error("link write queue %0d overflow", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_valid[m] && wb_fill[m] == FILL_BITS'(WB_DEPTH) && !wb_pop[m]))
      else $error("write-back queue %0d overflow", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(gnt_valid[m] && walk_slot[m]))
      else $error("grant on macro %0d in a walker slot", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !gnt_valid[m] || gnt_cell[m][0] == 1'(m))
      else $error("grant on macro %0d names a cell of the other macro", m);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_valid[m] && !result_walk[m] && result_count[m] == 4'd0))
      else $error("read of cell %0d with no copies left", result_cell[m]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !check_read_freed[m])
      else $error("read of cell %0d after its free", fetch_cell[m]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !check_double_free[m])
      else $error("cell %0d freed twice", result_cell[m]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !check_write_freed[m])
      else $error("link write to a cell whose free is still queued");
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_valid[0] && result_walk[0] && result_valid[1] && result_walk[1]))
    else $error("two walker steps at once");

endmodule
