// Lane deskew and row assembly
module rb_lane_align
  import rb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   write_gray [NUM_LANES],
  input  logic         lane_up [NUM_LANES],
  input  logic [128:0] entry [NUM_LANES][8],
  output logic         row_valid,
  output logic [CELL_BITS-1:0] row_data,
  output logic         aligned,
  output logic         align_lost,
  output logic [NUM_LANES-1:0] lanes_up,
  output logic [NUM_LANES-1:0] ev_slip,
  output logic [NUM_LANES-1:0] ev_marker_error
);

  localparam int ROW_COUNT_BITS = $clog2(MARKER_PERIOD);

  logic [3:0]           gray_sync [NUM_LANES];
  logic [NUM_LANES-1:0] ready;
  logic [NUM_LANES-1:0] has_word;
  logic [NUM_LANES-1:0] head_marker;
  logic [NUM_LANES-1:0] over;
  logic [NUM_LANES-1:0] drop;
  logic [NUM_LANES-1:0] mismatch;
  logic                 all_ready;
  logic                 row_ready;
  logic                 marker_due;
  logic                 lock;
  logic                 pop;
  logic                 consume;
  logic                 lose;
  logic                 aligned_q;
  logic                 align_lost_q;
  logic                 row_valid_q;
  logic [NUM_LANES-1:0] ev_slip_q;
  logic [NUM_LANES-1:0] ev_marker_error_q;
  logic [ROW_COUNT_BITS-1:0] row_count_q;
  logic [WORD_BITS-1:0] word_q [NUM_LANES];

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    logic [3:0] fresh;
    logic [3:0] seen_q;
    logic [3:0] read_q;
    logic [3:0] lead;
    logic [2:0] settle_q;
    logic       ready_q;
    logic [7:0] mark_q;

    // Synchronize pointer and status
    rb_sync #(.WIDTH(4)) u_gray_sync (
      .clk (clk),
      .rst (rst),
      .d   (write_gray[i]),
      .q   (gray_sync[i])
    );

    rb_sync #(.WIDTH(1)) u_up_sync (
      .clk (clk),
      .rst (rst),
      .d   (lane_up[i]),
      .q   (lanes_up[i])
    );

    // Convert the pointer to binary
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        fresh[b] = ^(gray_sync[i] >> b);
      end
    end

    // Wait for the pointer to settle
    // The pointer is trusted once the status has been high for eight cycles. Until then
    // the read pointer follows the delayed write pointer, so it starts level with it.
    always_ff @(posedge clk) begin
      if (rst || !lanes_up[i]) begin
        settle_q <= 3'd0;
        ready_q <= 1'b0;
      end else if (settle_q == 3'd7) begin
        ready_q <= 1'b1;
      end else begin
        settle_q <= settle_q + 3'd1;
      end
    end

    // Capture each marker bit as its entry is seen written
    // The load is qualified by the synchronized pointer, so the bit is taken at the same edge
    // as seen_q moves past its entry, two core cycles after the synchronizer's first stage.
    for (genvar k = 0; k < 8; k++) begin : g_mark
      always_ff @(posedge clk) begin
        if (fresh != seen_q && seen_q[2:0] == 3'(k)) begin
          mark_q[k] <= entry[i][k][WORD_BITS];
        end
      end
    end

    // Read pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        seen_q <= 4'd0;
        read_q <= 4'd0;
      end else begin
        seen_q <= fresh;
        if (!ready_q) begin
          read_q <= seen_q;
        end else if (pop || lock || consume || (!aligned_q && drop[i])) begin
          read_q <= read_q + 4'd1;
        end
      end
    end

    // Capture the head word
    // This is the qualified crossing from the lane's entry flops. Nothing but the read
    // mux may sit between those flops and this register.
    always_ff @(posedge clk) begin
      word_q[i] <= entry[i][read_q[2:0]][WORD_BITS-1:0];
    end

    // Head state
    // The slip check takes the synchronizer output, a cycle fresher than seen_q, so the lead
    // bounds every write that can land before the head is captured.
    assign lead = fresh - read_q;
    assign ready[i] = ready_q;
    assign has_word[i] = seen_q != read_q;
    assign head_marker[i] = mark_q[read_q[2:0]];
    assign over[i] = lead >= 4'(SLIP_LEAD);
    assign drop[i] = over[i] || (has_word[i] && !head_marker[i]);

    // Invariants
    a_lead_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ready_q |-> lead <= 4'(SLIP_LEAD + 1))
      else $error("lane %0d read pointer lapped", i);

    a_seen_behind: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ready_q |-> 4'(fresh - seen_q) <= 4'd1 && 4'(seen_q - read_q) <= lead)
      else $error("lane %0d delayed pointer out of order", i);

    a_sync_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ready[i] && $past(ready[i]) |-> $countones(gray_sync[i] ^ $past(gray_sync[i])) <= 1)
      else $error("lane %0d synchronized pointer moved by more than one step", i);
  end

  // Row decisions
  // While hunting, a lane parked on a marker gives it up without a count once its lead
  // reaches SLIP_LEAD, because another lane may already have passed the same marker.
  // A row that shows a marker error is consumed on every lane, so no lane's head keeps a
  // marker out of place and the lanes align on the next marker row after it.
  assign all_ready = &ready;
  assign row_ready = all_ready && &has_word && !(|over);
  assign marker_due = row_count_q == '0;
  assign mismatch = head_marker ^ {NUM_LANES{marker_due}};
  assign lock = !aligned_q && row_ready && &head_marker;
  assign pop = aligned_q && row_ready && !(|mismatch);
  assign consume = aligned_q && row_ready && |mismatch;
  assign lose = aligned_q && (!all_ready || |over || (row_ready && |mismatch));

  // Alignment state and events
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      align_lost_q <= 1'b0;
      row_valid_q <= 1'b0;
      ev_slip_q <= '0;
      ev_marker_error_q <= '0;
      row_count_q <= '0;
    end else begin
      aligned_q <= lock || (aligned_q && !lose);
      align_lost_q <= lose;
      row_valid_q <= pop && !marker_due;
      ev_slip_q <= (aligned_q && all_ready) ? over : '0;
      ev_marker_error_q <= (aligned_q && row_ready) ? mismatch : '0;
      if (lock) begin
        row_count_q <= ROW_COUNT_BITS'(1);
      end else if (pop) begin
        row_count_q <= (row_count_q == ROW_COUNT_BITS'(MARKER_PERIOD - 1)) ? '0 : row_count_q + 1'b1;
      end
    end
  end

  // Outputs
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_row
    assign row_data[WORD_BITS*i +: WORD_BITS] = word_q[i];
  end

  assign row_valid = row_valid_q;
  assign aligned = aligned_q;
  assign align_lost = align_lost_q;
  assign ev_slip = ev_slip_q;
  assign ev_marker_error = ev_marker_error_q;

  // Invariants
  a_row_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0) row_valid |-> aligned)
    else $error("row delivered without alignment");

  a_row_not_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(row_valid && align_lost))
    else $error("row delivered with an alignment loss");

  a_lost_pulse: assert property (@(posedge clk) disable iff (rst !== 1'b0) align_lost |-> !aligned && $past(aligned))
    else $error("alignment loss without prior alignment");

  a_event_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0) (|ev_slip || |ev_marker_error) |-> align_lost)
    else $error("lane event without an alignment loss");

  a_pop_safe: assert property (@(posedge clk) disable iff (rst !== 1'b0) (pop || lock || consume) |-> all_ready && &has_word && !(|over))
    else $error("row taken from a lane that is not safe to read");

endmodule
