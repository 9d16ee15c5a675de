// Descriptor queues of one descriptor memory
module rb_desc_queue
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   push,
  input  logic [CELL_AW-1:0] push_head,
  output logic [3:0]   head_valid,
  output logic [CELL_AW-1:0] head_cell [4],
  input  logic [3:0]   head_pop
);

  localparam int QUEUES = 4;
  localparam int FIELDS = 4;
  localparam int FIELD_BITS = 16;

  // Queue indices, one bit past the 128 entries
  logic [7:0]         push_index [QUEUES];
  logic [7:0]         take_index [QUEUES];
  logic [CELL_AW-1:0] tail [QUEUES][FIELDS-1];

  // Row buffers, slot chosen by row bit 0
  logic [1:0]         row_valid [QUEUES];
  logic [CELL_AW-1:0] row_buffer [QUEUES][2][FIELDS];

  // Write queue, one full row per queue
  logic [QUEUES-1:0]  pending_valid;
  logic [4:0]         pending_row [QUEUES];
  logic [CELL_AW-1:0] pending_data [QUEUES][FIELDS];
  logic [1:0]         write_turn;

  // Memory ports
  logic               write_enable;
  logic [6:0]         write_addr;
  logic [63:0]        write_data;
  logic               read_enable;
  logic [6:0]         read_addr;
  logic [63:0]        read_data;
  logic [1:0]         read_queue;
  logic               read_slot;
  logic [QUEUES-1:0]  read_busy;
  logic [1:0]         read_turn;
  logic               return_valid;
  logic [1:0]         return_queue;
  logic               return_slot;

  // Per-queue decisions
  logic [5:0]         take_row [QUEUES];
  logic [5:0]         row_gap [QUEUES];
  logic [QUEUES-1:0]  from_tail;
  logic [QUEUES-1:0]  from_buffer;
  logic [QUEUES-1:0]  load;
  logic [QUEUES-1:0]  row_done;
  logic [QUEUES-1:0]  row_copy;
  logic [QUEUES-1:0]  first_ready;
  logic [QUEUES-1:0]  second_ready;
  logic [QUEUES-1:0]  read_want;
  logic [4:0]         read_row [QUEUES];
  logic [CELL_AW-1:0] tail_cell [QUEUES];
  logic [CELL_AW-1:0] next_cell [QUEUES];

  // Arbiter picks
  logic               write_go;
  logic [1:0]         write_pick;
  logic               read_go;
  logic [1:0]         read_pick;
  logic [1:0]         write_candidate;
  logic [1:0]         read_candidate;

  // Memory
  rb_regfile_128x64 u_mem (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // Locate the next descriptor of each queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      take_row[q] = take_index[q][7:2];
      row_gap[q] = push_index[q][7:2] - take_row[q];
      from_tail[q] = row_gap[q] == 6'd0 && take_index[q][1:0] != push_index[q][1:0];
      from_buffer[q] = row_valid[q][take_row[q][0]];
      load[q] = (!head_valid[q] || head_pop[q]) && (from_tail[q] || from_buffer[q]);

      case (take_index[q][1:0])
        2'd0: tail_cell[q] = tail[q][0];
        2'd1: tail_cell[q] = tail[q][1];
        default: tail_cell[q] = tail[q][2];
      endcase

      if (from_tail[q]) begin
        next_cell[q] = tail_cell[q];
      end else begin
        next_cell[q] = row_buffer[q][take_row[q][0]][take_index[q][1:0]];
      end
    end
  end

  // Decide row copies and prefetch reads
  // A completed tail goes straight into the row buffer when the head will need it next, so the
  // head never waits for the write queue. Any other row is read only once its write has left the
  // write queue, because the memory still holds the row written 128 descriptors earlier. A queued
  // row is always the one just below the tail row, so the row gap tells whether a read must wait.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      row_done[q] = push[q] && push_index[q][1:0] == 2'd3;
      row_copy[q] = row_done[q] && row_gap[q] <= 6'd1;

      first_ready[q] = row_gap[q] >= 6'd1
                    && !row_valid[q][take_row[q][0]]
                    && !(pending_valid[q] && row_gap[q] == 6'd1);
      second_ready[q] = row_gap[q] >= 6'd2
                     && !row_valid[q][!take_row[q][0]]
                     && !(pending_valid[q] && row_gap[q] == 6'd2);
      read_want[q] = !read_busy[q] && (first_ready[q] || second_ready[q]);

      if (first_ready[q]) begin
        read_row[q] = take_row[q][4:0];
      end else begin
        read_row[q] = 5'(take_row[q][4:0] + 5'd1);
      end
    end
  end

  // Pick one row write and one row read, round robin
  always_comb begin
    write_go = 1'b0;
    write_pick = write_turn;
    read_go = 1'b0;
    read_pick = read_turn;
    for (int step = QUEUES - 1; step >= 0; step--) begin
      write_candidate = write_turn + 2'(step);
      if (pending_valid[write_candidate]) begin
        write_go = 1'b1;
        write_pick = write_candidate;
      end
      read_candidate = read_turn + 2'(step);
      if (read_want[read_candidate]) begin
        read_go = 1'b1;
        read_pick = read_candidate;
      end
    end
  end

  // Update control state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUES; q++) begin
        push_index[q] <= '0;
        take_index[q] <= '0;
        row_valid[q] <= '0;
      end
      head_valid <= '0;
      pending_valid <= '0;
      write_turn <= '0;
      write_enable <= 1'b0;
      read_busy <= '0;
      read_turn <= '0;
      read_enable <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (push[q]) begin
          push_index[q] <= push_index[q] + 8'd1;
        end

        if (load[q]) begin
          take_index[q] <= take_index[q] + 8'd1;
          head_valid[q] <= 1'b1;
        end else if (head_pop[q]) begin
          head_valid[q] <= 1'b0;
        end

        if (load[q] && !from_tail[q] && take_index[q][1:0] == 2'd3) begin
          row_valid[q][take_row[q][0]] <= 1'b0;
        end
        if (row_copy[q]) begin
          row_valid[q][push_index[q][2]] <= 1'b1;
        end
        if (return_valid && return_queue == 2'(q)) begin
          row_valid[q][return_slot] <= 1'b1;
        end

        if (row_done[q]) begin
          pending_valid[q] <= 1'b1;
        end else if (write_go && write_pick == 2'(q)) begin
          pending_valid[q] <= 1'b0;
        end
      end

      write_enable <= write_go;
      if (write_go) begin
        write_turn <= write_pick + 2'd1;
      end

      read_enable <= read_go;
      return_valid <= read_enable;
      if (read_go) begin
        read_turn <= read_pick + 2'd1;
        read_busy[read_pick] <= 1'b1;
      end
      if (return_valid) begin
        read_busy[return_queue] <= 1'b0;
      end
    end
  end

  // Move descriptors and rows
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (push[q] && push_index[q][1:0] != 2'd3) begin
        tail[q][push_index[q][1:0]] <= push_head;
      end

      if (load[q]) begin
        head_cell[q] <= next_cell[q];
      end

      if (row_done[q]) begin
        pending_row[q] <= push_index[q][6:2];
        pending_data[q][0] <= tail[q][0];
        pending_data[q][1] <= tail[q][1];
        pending_data[q][2] <= tail[q][2];
        pending_data[q][3] <= push_head;
      end

      if (row_copy[q]) begin
        row_buffer[q][push_index[q][2]][0] <= tail[q][0];
        row_buffer[q][push_index[q][2]][1] <= tail[q][1];
        row_buffer[q][push_index[q][2]][2] <= tail[q][2];
        row_buffer[q][push_index[q][2]][3] <= push_head;
      end
      if (return_valid && return_queue == 2'(q)) begin
        for (int f = 0; f < FIELDS; f++) begin
          row_buffer[q][return_slot][f] <= read_data[FIELD_BITS*f +: CELL_AW];
        end
      end
    end

    if (write_go) begin
      write_addr <= {write_pick, pending_row[write_pick]};
      for (int f = 0; f < FIELDS; f++) begin
        write_data[FIELD_BITS*f +: FIELD_BITS] <= FIELD_BITS'(pending_data[write_pick][f]);
      end
    end

    if (read_go) begin
      read_addr <= {read_pick, read_row[read_pick]};
      read_queue <= read_pick;
      read_slot <= read_row[read_pick][0];
    end
    return_queue <= read_queue;
    return_slot <= read_slot;
  end

  // Invariants
  for (genvar q = 0; q < QUEUES; q++) begin : g_check
    a_no_read_of_queued_row : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_enable && read_addr[6:5] == 2'(q) |-> !(pending_valid[q] && pending_row[q] == read_addr[4:0]))
      else $error("queue %0d reads row %0d while it waits in the write queue", q, read_addr[4:0]);

    a_queued_row : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pending_valid[q] |-> pending_row[q] == 5'(push_index[q][6:2] - 5'd1))
      else $error("queue %0d write queue holds a row other than the last one", q);

    a_write_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      row_done[q] |-> !pending_valid[q] || (write_go && write_pick == 2'(q)))
      else $error("queue %0d completes a row while its last one is still queued", q);

    a_push_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      push[q] |-> 8'(push_index[q] - take_index[q]) + 8'(head_valid[q]) < 8'd128)
      else $error("queue %0d pushed beyond 128 descriptors", q);

    a_pop_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      head_pop[q] |-> head_valid[q])
      else $error("queue %0d popped while empty", q);

    a_one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(from_tail[q] && from_buffer[q]))
      else $error("queue %0d holds its tail row in the row buffer", q);

    a_copy_slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      row_copy[q] |-> !row_valid[q][push_index[q][2]]
                   && !(return_valid && return_queue == 2'(q) && return_slot == push_index[q][2]))
      else $error("queue %0d copies a row over a buffered row", q);

    a_return_slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      return_valid && return_queue == 2'(q) |-> read_busy[q] && !row_valid[q][return_slot])
      else $error("queue %0d read returns into a buffered row", q);
  end

  a_no_read_during_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_enable |-> !(write_enable && write_addr == read_addr))
    else $error("row %0d read and written at one edge", read_addr);

endmodule
