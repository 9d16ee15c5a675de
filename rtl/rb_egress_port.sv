// Tool port
module rb_egress_port
  import rb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [CELL_AW-1:0] head_cell,
  output logic         head_pop,
  output logic         req,
  output logic [CELL_AW-1:0] req_cell,
  input  logic [1:0]   gnt_valid,
  input  logic [2:0]   gnt_port [2],
  input  logic [1:0]   lr_valid,
  input  logic [2:0]   lr_port [2],
  input  logic [CELL_AW-1:0] lr_next [2],
  input  logic [1:0]   lr_last,
  input  logic [1:0]   rd_valid,
  input  logic [2:0]   rd_port [2],
  input  logic [CELL_BITS-1:0] rd_data [2],
  output logic [127:0] tp_data,
  output logic         tp_valid,
  output logic         tp_last,
  input  logic         tp_ready
);

  localparam int SLOTS = 3;
  localparam int STEPS = SLOTS * BEATS;
  localparam int READ_DELAY = 5;
  localparam logic [2:0] PORT_ID = 3'(PORT);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_LINK,
    LINK
  } walk_t;

  // Packet walker
  walk_t              walk_state;
  logic [CELL_AW-1:0] cell_address;
  logic [1:0]         own_grant;
  logic               granted;
  logic               link_last;
  logic [CELL_AW-1:0] link_next;
  logic               retry;
  logic               continue_packet;
  logic               end_packet;
  logic               slot_free;

  // Reads in flight, one stage a cycle from the grant
  logic [READ_DELAY-1:0] read_due;
  logic [READ_DELAY-1:0] read_bus;

  // Cell slots, taken in turn
  logic [SLOTS-1:0]     grant_slot;
  logic [SLOTS-1:0]     link_slot;
  logic [SLOTS-1:0]     fill_slot;
  logic [SLOTS-1:0]     slot_busy;
  logic [SLOTS-1:0]     slot_full;
  logic [SLOTS-1:0]     slot_last;
  logic [SLOTS-1:0]     slot_fill;
  logic [CELL_BITS-1:0] fill_data;
  logic [CELL_BITS-1:0] slot_data [SLOTS];

  // Beat pointer
  logic [SLOTS-1:0]     read_slot;
  logic [BEATS-1:0]     read_beat;
  logic [STEPS-1:0]     beat_select;
  logic [SLOTS-1:0]     final_beat;
  logic                 next_valid;
  logic                 next_last;
  logic [WORD_BITS-1:0] next_beat;
  logic                 load_output;
  logic                 advance;

  // Decode own grants
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      own_grant[m] = gnt_valid[m] && gnt_port[m] == PORT_ID;
    end
  end

  assign granted = |own_grant;

  // Take the link return by its fixed latency
  // The link return comes two cycles after the grant on the macro named by cell bit 0, so the
  // walker uses its own state rather than decoding lr_valid and lr_port on the request path.
  assign link_last = lr_last[cell_address[0]];
  assign link_next = lr_next[cell_address[0]];

  // Request one cell at a time, only into a free slot
  // A grant shows one cycle after its request, so the request drops in that cycle to avoid a second grant.
  assign slot_free = |(grant_slot & ~slot_busy);
  assign retry = walk_state == REQUEST && !granted;
  assign continue_packet = walk_state == LINK && !link_last;
  assign end_packet = walk_state == IDLE || (walk_state == LINK && link_last);
  assign head_pop = end_packet && head_valid;
  assign req = slot_free && (retry || continue_packet || head_pop);

  always_comb begin
    if (retry) begin
      req_cell = cell_address;
    end else if (continue_packet) begin
      req_cell = link_next;
    end else begin
      req_cell = head_cell;
    end
  end

  // Walk the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= IDLE;
    end else begin
      case (walk_state)
        REQUEST: begin
          if (granted) begin
            walk_state <= WAIT_LINK;
          end
        end
        WAIT_LINK: begin
          walk_state <= LINK;
        end
        LINK: begin
          if (continue_packet || head_pop) begin
            walk_state <= REQUEST;
          end else begin
            walk_state <= IDLE;
          end
        end
        default: begin
          if (head_pop) begin
            walk_state <= REQUEST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (continue_packet) begin
      cell_address <= link_next;
    end else if (head_pop) begin
      cell_address <= head_cell;
    end
  end

  // Time the cell data from the grant
  // Data returns exactly five cycles after the grant, so the slot write enable and the bus select
  // come from these flops and not from rd_valid, which would fan out to every slot bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_due <= '0;
    end else begin
      read_due <= {read_due[READ_DELAY-2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    read_bus <= {read_bus[READ_DELAY-2:0], cell_address[0]};
  end

  // Select the next beat
  always_comb begin
    next_beat = '0;
    for (int k = 0; k < STEPS; k++) begin
      next_beat = next_beat | ({WORD_BITS{beat_select[k]}} & slot_data[k / BEATS][WORD_BITS * (k % BEATS) +: WORD_BITS]);
    end
  end

  assign final_beat = read_slot & {SLOTS{read_beat[BEATS-1]}};
  assign next_valid = |(read_slot & slot_full);
  assign next_last = |(final_beat & slot_last);

  // Keep tp_ready shallow
  // tp_ready drives the output load enable and the few flops of the beat pointer and slot release.
  // Nothing else sees it, so its input budget covers only these gates.
  assign load_output = tp_ready || !tp_valid;
  assign advance = load_output && next_valid;

  // Track slots and the beat pointer
  // beat_select repeats read_slot and read_beat as one-hot selects for the data mux, so the
  // control logic never waits on the heavily loaded select flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_slot <= SLOTS'(1);
      link_slot <= SLOTS'(1);
      fill_slot <= SLOTS'(1);
      slot_busy <= '0;
      slot_full <= '0;
      read_slot <= SLOTS'(1);
      read_beat <= BEATS'(1);
      beat_select <= STEPS'(1);
    end else begin
      if (granted) begin
        grant_slot <= {grant_slot[SLOTS-2:0], grant_slot[SLOTS-1]};
        link_slot <= grant_slot;
      end
      if (read_due[READ_DELAY-1]) begin
        fill_slot <= {fill_slot[SLOTS-2:0], fill_slot[SLOTS-1]};
      end
      if (advance) begin
        read_beat <= {read_beat[BEATS-2:0], read_beat[BEATS-1]};
        beat_select <= {beat_select[STEPS-2:0], beat_select[STEPS-1]};
      end
      if (advance && read_beat[BEATS-1]) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (granted && grant_slot[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (advance && final_beat[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (read_due[READ_DELAY-1] && fill_slot[s]) begin
          slot_full[s] <= 1'b1;
        end else if (advance && final_beat[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // Store link flags
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (walk_state == LINK && link_slot[s]) begin
        slot_last[s] <= link_last;
      end
    end
  end

  // Register each slot's fill a cycle ahead
  // A slot's clock gate is clocked well before the slot's registers, so its enable comes
  // straight from a flop. It equals fill_slot & read_due[READ_DELAY-1] in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_fill <= '0;
    end else if (read_due[READ_DELAY-2]) begin
      slot_fill <= read_due[READ_DELAY-1] ? {fill_slot[SLOTS-2:0], fill_slot[SLOTS-1]} : fill_slot;
    end else begin
      slot_fill <= '0;
    end
  end

  // Store cells behind clock gates
  // A slot loads once in three cells, so its registers are clocked only on its fill.
  assign fill_data = rd_data[read_bus[READ_DELAY-1]];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 slot_clk;
    logic [CELL_BITS-1:0] data_q;

    rb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_fill[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= fill_data;
    end

    assign slot_data[s] = data_q;
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      tp_valid <= 1'b0;
      tp_last <= 1'b0;
    end else if (load_output) begin
      tp_valid <= next_valid;
      tp_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      tp_data <= next_beat;
    end
  end

  // Invariants
  a_one_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(own_grant[0] && own_grant[1]))
    else $error("port %0d granted on both macros", PORT);

  a_grant_requested : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    granted |-> walk_state == REQUEST && $past(req) && own_grant[cell_address[0]])
    else $error("port %0d granted without a request", PORT);

  a_grant_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    granted |-> slot_free)
    else $error("port %0d granted into a busy slot", PORT);

  a_link_due : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    walk_state == LINK |-> lr_valid[cell_address[0]] && lr_port[cell_address[0]] == PORT_ID)
    else $error("port %0d link return missing", PORT);

  a_link_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (lr_valid[0] && lr_port[0] == PORT_ID) || (lr_valid[1] && lr_port[1] == PORT_ID)
    |-> walk_state == LINK && !(lr_valid[!cell_address[0]] && lr_port[!cell_address[0]] == PORT_ID))
    else $error("port %0d link return out of its cycle", PORT);

  a_read_due : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_due[READ_DELAY-1] |-> rd_valid[read_bus[READ_DELAY-1]] && rd_port[read_bus[READ_DELAY-1]] == PORT_ID)
    else $error("port %0d cell data missing", PORT);

  a_read_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (rd_valid[0] && rd_port[0] == PORT_ID) || (rd_valid[1] && rd_port[1] == PORT_ID)
    |-> read_due[READ_DELAY-1] && !(rd_valid[!read_bus[READ_DELAY-1]] && rd_port[!read_bus[READ_DELAY-1]] == PORT_ID))
    else $error("port %0d cell data out of its cycle", PORT);

  a_read_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_due[READ_DELAY-1] |-> |(fill_slot & slot_busy & ~slot_full))
    else $error("port %0d cell data with no reserved slot", PORT);

  a_slot_fill : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_fill == (fill_slot & {SLOTS{read_due[READ_DELAY-1]}}))
    else $error("port %0d slot fill enable out of step", PORT);

  a_hold_refused_beat : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tp_valid && !tp_ready |=> tp_valid && $stable(tp_data) && $stable(tp_last))
    else $error("port %0d changed a refused beat", PORT);

endmodule
