// Admission unit testbench
module rb_admission_tb;
  import rb_pkg::*;

  localparam int TAGS = 1 << TAG_BITS;
  localparam int FREE_DELAY = 6;
  localparam int MAX_ERRORS = 20;

  // Clock and reset
  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Packer side
  logic cell_valid = 1'b0;
  logic cell_first = 1'b0;
  logic cell_last = 1'b0;
  logic cell_abort = 1'b0;
  logic [TAG_BITS-1:0] cell_tag = '0;
  logic [CELL_BITS-1:0] cell_data = '0;

  // Register target side
  logic table_write = 1'b0;
  logic [TAG_BITS-1:0] table_addr = '0;
  logic [NUM_PORTS-1:0] table_wdata = '0;
  logic [NUM_PORTS-1:0] table_rdata;
  logic [2:0] threshold_shift [NUM_PORTS];

  // Classifier to admission
  logic cls_valid;
  logic cls_first;
  logic cls_last;
  logic [NUM_PORTS-1:0] cls_mask;
  logic [CELL_BITS-1:0] cls_data;
  logic cls_abort;

  // Admission and free list
  logic [NUM_BANKS-1:0] alloc_take;
  logic [NUM_BANKS-1:0] found_valid;
  logic [ROW_AW-1:0] found_row [NUM_BANKS];
  logic [1:0] free_sum;

  // Admission outputs
  logic bw_valid;
  logic [1:0] bw_bank;
  logic [ROW_AW-1:0] bw_row;
  logic [CELL_BITS-1:0] bw_data;
  logic [1:0] lw_valid;
  logic [CELL_AW-1:0] lw_cell [2];
  logic [CELL_AW-1:0] lw_next [2];
  logic [3:0] lw_count [2];
  logic [1:0] lw_last;
  logic drop_valid;
  logic [CELL_AW-1:0] drop_head;
  logic [CELL_AW-1:0] drop_tail;
  logic [NUM_PORTS-1:0] dq_push;
  logic [CELL_AW-1:0] dq_head;
  logic [FREE_BITS-1:0] free_count;
  logic [FREE_BITS-1:0] occupancy [NUM_PORTS];
  logic [NUM_PORTS-1:0] ev_drop;
  logic [NUM_PORTS-1:0] ev_partial;

  // Link engine and egress stand-in
  logic [1:0] fr_valid = '0;
  logic [CELL_AW-1:0] fr_cell [2];
  logic [NUM_PORTS-1:0] desc_pop = '0;
  logic [NUM_PORTS-1:0] read_grant = '0;

  rb_classifier u_classifier (
    .clk,
    .rst,
    .scan_en,
    .cell_valid,
    .cell_first,
    .cell_last,
    .cell_tag,
    .cell_data,
    .cell_abort,
    .table_write,
    .table_addr,
    .table_wdata,
    .table_rdata,
    .cls_valid,
    .cls_first,
    .cls_last,
    .cls_mask,
    .cls_data,
    .cls_abort
  );

  rb_admission u_admission (
    .clk,
    .rst,
    .scan_en,
    .cls_valid,
    .cls_first,
    .cls_last,
    .cls_mask,
    .cls_data,
    .cls_abort,
    .threshold_shift,
    .found_valid,
    .found_row,
    .free_sum,
    .alloc_take,
    .bw_valid,
    .bw_bank,
    .bw_row,
    .bw_data,
    .lw_valid,
    .lw_cell,
    .lw_next,
    .lw_count,
    .lw_last,
    .drop_valid,
    .drop_head,
    .drop_tail,
    .dq_push,
    .dq_head,
    .desc_pop,
    .read_grant,
    .free_count,
    .occupancy,
    .ev_drop,
    .ev_partial
  );

  rb_free_list u_free_list (
    .clk,
    .rst,
    .fr_valid,
    .fr_cell,
    .alloc_take,
    .found_valid,
    .found_row,
    .free_sum
  );

  // Result
  int errors = 0;
  longint cycle;

  longint first_error_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error_cycle = cycle;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  endtask

  // Classifier reference
  logic [NUM_PORTS-1:0] table_model [TAGS];
  logic expect_cls_valid = 1'b0;
  logic expect_cls_first = 1'b0;
  logic expect_cls_last = 1'b0;
  logic expect_cls_abort = 1'b0;
  logic [NUM_PORTS-1:0] expect_cls_mask = '0;
  logic [CELL_BITS-1:0] expect_cls_data = '0;

  // Admission reference
  bit model_open = 1'b0;
  bit [NUM_PORTS-1:0] model_copies = '0;
  int model_count = 0;
  int model_head = 0;
  int model_tail = 0;
  int model_stored = 0;
  int model_cells [$];
  int model_used [NUM_PORTS];
  int model_occupancy [NUM_PORTS];
  int model_free = NUM_CELLS;
  int model_shift [NUM_PORTS];
  int model_last_bank = NUM_BANKS - 1;
  int frees_last_cycle = 0;
  int model_drops [NUM_PORTS];
  int model_partials [NUM_PORTS];
  int seen_drops [NUM_PORTS];
  int seen_partials [NUM_PORTS];

  // Expected registered outputs for the next cycle
  bit expect_bw = 1'b0;
  int expect_bw_cell = 0;
  logic [CELL_BITS-1:0] expect_bw_data = '0;
  bit [1:0] expect_lw = '0;
  int expect_lw_cell [2];
  int expect_lw_next = 0;
  int expect_lw_count [2];
  bit expect_drop = 1'b0;
  int expect_drop_head = 0;
  int expect_drop_tail = 0;
  int expect_drop_cells [$];
  bit [NUM_PORTS-1:0] expect_dq = '0;
  int expect_dq_head = 0;

  // Link memory, ownership and egress stand-in
  bit owned [NUM_CELLS];
  int owned_count = 0;
  bit link_set [NUM_CELLS];
  int link_next [NUM_CELLS];
  bit link_last [NUM_CELLS];
  int remaining [NUM_CELLS];
  int free_queue_cell [$];
  longint free_queue_due [$];
  int desc_queue [NUM_PORTS][$];
  int current_cell [NUM_PORTS];
  bit egress_on [NUM_PORTS];
  int egress_percent = 60;
  int release_ask [NUM_PORTS];
  int release_done [NUM_PORTS];
  longint last_free_visible = 0;
  bit report_arrivals = 1'b0;

  // Coverage of the cases that must occur
  int cover_partial = 0;
  int cover_refuse_all = 0;
  int cover_starve = 0;
  int cover_abort = 0;
  int cover_abort_with_first = 0;
  int cover_double_drop = 0;
  int cover_queue_full = 0;
  int cover_count_without_found = 0;
  int cover_admit_after_free = 0;
  int cover_table_same_cycle = 0;
  int cover_mask_zero = 0;
  int cover_release_room = 0;
  int cover_closed_judgement = 0;

  // Compare the classifier outputs with the reference
  task automatic check_classifier();
    if (cls_valid !== expect_cls_valid || cls_abort !== expect_cls_abort) begin
      fail($sformatf("classifier valid %b abort %b, expected %b %b", cls_valid, cls_abort, expect_cls_valid, expect_cls_abort));
    end
    if (cls_valid && (cls_first !== expect_cls_first || cls_last !== expect_cls_last || cls_data !== expect_cls_data)) begin
      fail("classifier cell differs from the cell sent");
    end
    if (cls_valid && cls_mask !== expect_cls_mask) begin
      fail($sformatf("classifier mask %02h, expected %02h", cls_mask, expect_cls_mask));
    end
    if (table_rdata !== table_model[table_addr]) begin
      fail($sformatf("table read of tag %0d gives %02h, expected %02h", table_addr, table_rdata, table_model[table_addr]));
    end
  endtask

  // Step the classifier reference
  task automatic step_classifier();
    expect_cls_valid = cell_valid;
    expect_cls_first = cell_first;
    expect_cls_last = cell_last;
    expect_cls_abort = cell_abort;
    expect_cls_data = cell_data;
    if (cell_valid && cell_first) begin
      expect_cls_mask = table_model[cell_tag];
      if (table_write && table_addr == cell_tag && table_wdata != table_model[cell_tag]) begin
        cover_table_same_cycle++;
      end
    end
    if (table_write) begin
      table_model[table_addr] = table_wdata;
    end
  endtask

  // Compare registered admission outputs with the expectation of the last cycle
  task automatic check_outputs();
    int address;
    if (bw_valid !== expect_bw) begin
      fail($sformatf("cell write %b, expected %b", bw_valid, expect_bw));
    end else if (bw_valid) begin
      address = int'({bw_row, bw_bank});
      if (address != expect_bw_cell) begin
        fail($sformatf("cell written to %0d, expected %0d", address, expect_bw_cell));
      end
      if (bw_data !== expect_bw_data) begin
        fail("cell write data differs from the cell");
      end
    end
    if (lw_valid !== expect_lw) begin
      fail($sformatf("link writes %b, expected %b", lw_valid, expect_lw));
    end else begin
      if (lw_valid[0] && (int'(lw_cell[0]) != expect_lw_cell[0] || int'(lw_next[0]) != expect_lw_next || int'(lw_count[0]) != expect_lw_count[0])) begin
        fail($sformatf("link write %0d -> %0d count %0d, expected %0d -> %0d count %0d",
                       lw_cell[0], lw_next[0], lw_count[0], expect_lw_cell[0], expect_lw_next, expect_lw_count[0]));
      end
      if (lw_valid[1] && (int'(lw_cell[1]) != expect_lw_cell[1] || lw_next[1] != '0 || int'(lw_count[1]) != expect_lw_count[1])) begin
        fail($sformatf("last link write %0d count %0d, expected %0d count %0d",
                       lw_cell[1], lw_count[1], expect_lw_cell[1], expect_lw_count[1]));
      end
      if (lw_last !== 2'b10) begin
        fail("link write last flags wrong");
      end
    end
    if (drop_valid !== expect_drop) begin
      fail($sformatf("drop %b, expected %b", drop_valid, expect_drop));
    end else if (drop_valid && (int'(drop_head) != expect_drop_head || int'(drop_tail) != expect_drop_tail)) begin
      fail($sformatf("drop %0d..%0d, expected %0d..%0d", drop_head, drop_tail, expect_drop_head, expect_drop_tail));
    end
    if (dq_push !== expect_dq) begin
      fail($sformatf("descriptor push %02h, expected %02h", dq_push, expect_dq));
    end else if (dq_push != '0 && int'(dq_head) != expect_dq_head) begin
      fail($sformatf("descriptor head %0d, expected %0d", dq_head, expect_dq_head));
    end
  endtask

  // Count counter events and compare with the reference
  task automatic count_events();
    for (int p = 0; p < NUM_PORTS; p++) begin
      seen_drops[p] += int'(ev_drop[p]);
      seen_partials[p] += int'(ev_partial[p]);
      if (seen_partials[p] != model_partials[p]) begin
        fail($sformatf("port %0d partial drops %0d, expected %0d", p, seen_partials[p], model_partials[p]));
      end
      if (seen_drops[p] > model_drops[p] || seen_drops[p] + 1 < model_drops[p]) begin
        fail($sformatf("port %0d drops %0d, expected %0d", p, seen_drops[p], model_drops[p]));
      end
    end
  endtask

  // Check that every address is free, owned or in flight exactly once
  task automatic check_cells();
    int listed;
    int count;
    listed = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      listed += $countones(u_free_list.bitmap[b]);
      listed += $countones(u_free_list.ahead_valid[b]);
    end
    count = listed + owned_count + int'(bw_valid) + $countones(fr_valid);
    if (count != NUM_CELLS) begin
      fail($sformatf("free %0d + owned %0d + in flight %0d = %0d cells", listed, owned_count,
                     int'(bw_valid) + $countones(fr_valid), count));
    end
    if (int'(free_count) + int'(free_sum) != listed) begin
      fail($sformatf("free count %0d + frees in flight %0d differs from %0d free cells", free_count, free_sum, listed));
    end
  endtask

  // Take the registered outputs into the link memory, the queues and the free path
  task automatic take_outputs();
    int address;
    if (bw_valid) begin
      address = int'({bw_row, bw_bank});
      if (owned[address]) begin
        fail($sformatf("cell %0d allocated twice", address));
      end
      owned[address] = 1'b1;
      owned_count++;
      link_set[address] = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      if (lw_valid[k]) begin
        address = int'(lw_cell[k]);
        if (!owned[address]) begin
          fail($sformatf("link write to cell %0d, which is not allocated", address));
        end
        link_set[address] = 1'b1;
        link_next[address] = int'(lw_next[k]);
        link_last[address] = lw_last[k];
        remaining[address] = int'(lw_count[k]);
      end
    end
    if (drop_valid) begin
      for (int i = 0; i < expect_drop_cells.size(); i++) begin
        address = expect_drop_cells[i];
        if (i + 1 < expect_drop_cells.size()) begin
          if (!link_set[address] || link_next[address] != expect_drop_cells[i + 1]) begin
            fail($sformatf("dropped chain broken at cell %0d", address));
          end
        end
        free_queue_cell.push_back(address);
        free_queue_due.push_back(cycle + longint'($urandom_range(1, FREE_DELAY)));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (dq_push[p]) begin
        desc_queue[p].push_back(int'(dq_head));
      end
    end
  endtask

  // Judge the address at the admission input and predict the next outputs
  task automatic step_admission();
    bit first;
    bit later;
    bit found_any;
    bit drop_open;
    bit append;
    bit store;
    bit any_admit;
    bit [NUM_PORTS-1:0] admit;
    bit [NUM_PORTS-1:0] refused;
    bit [NUM_PORTS-1:0] released;
    bit [NUM_BANKS-1:0] take;
    int bank;
    int address;
    int limit;
    int occupancy_after;
    int used_after;

    // Compare state
    if (int'(free_count) != model_free) begin
      fail($sformatf("free count %0d, expected %0d", free_count, model_free));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (int'(occupancy[p]) != model_occupancy[p]) begin
        fail($sformatf("port %0d occupancy %0d, expected %0d", p, occupancy[p], model_occupancy[p]));
      end
      if (int'(u_admission.used[p]) != model_used[p]) begin
        fail($sformatf("port %0d holds %0d descriptors, expected %0d", p, u_admission.used[p], model_used[p]));
      end
    end

    // Decide
    first = cls_valid && cls_first;
    later = model_open && cls_valid && !cls_first && !cls_abort;
    found_any = found_valid != '0;
    drop_open = model_open && (cls_abort || first || (later && !found_any));
    append = later && found_any;
    admit = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      released[p] = drop_open && model_copies[p];
      if (first && cls_mask[p] && found_any) begin
        occupancy_after = model_occupancy[p] - (released[p] ? model_stored : 0);
        used_after = model_used[p] - int'(released[p]);
        limit = model_free >> model_shift[p];
        admit[p] = occupancy_after < limit && used_after < QUEUE_DEPTH;
        if (model_used[p] >= QUEUE_DEPTH) begin
          cover_queue_full++;
          if (admit[p]) begin
            cover_release_room++;
          end
        end
        if (released[p] && admit[p] && model_occupancy[p] >= limit) begin
          cover_closed_judgement++;
        end
      end
    end
    any_admit = admit != '0;
    refused = first ? (cls_mask & ~admit) : '0;
    store = append || any_admit;

    bank = model_last_bank;
    for (int k = NUM_BANKS; k >= 1; k--) begin
      if (found_valid[(model_last_bank + k) % NUM_BANKS]) begin
        bank = (model_last_bank + k) % NUM_BANKS;
      end
    end
    address = int'({found_row[bank], 2'(bank)});
    take = '0;
    if (store) begin
      take[bank] = 1'b1;
    end
    if (alloc_take !== take) begin
      fail($sformatf("bank take %b, expected %b", alloc_take, take));
    end

    if (report_arrivals && first) begin
      $display("[%0d] first cell %0d cycles after a free: free count %0d, found cells %b, %0s", cycle,
               cycle - last_free_visible, model_free, found_valid, any_admit ? "admitted" : "refused");
    end

    // Cover
    if (first && cls_mask != '0 && !found_any && model_free > 0) begin
      cover_count_without_found++;
    end
    if (first && any_admit && cycle - last_free_visible <= 4 && model_free <= 2) begin
      cover_admit_after_free++;
    end
    if (first && cls_mask == '0) begin
      cover_mask_zero++;
    end
    if (any_admit && refused != '0) begin
      cover_partial++;
    end
    if (first && !any_admit && cls_mask != '0) begin
      cover_refuse_all++;
    end
    if (drop_open && later && !found_any) begin
      cover_starve++;
    end
    if (drop_open && !(later && !found_any)) begin
      cover_abort++;
    end
    if (drop_open && first) begin
      cover_abort_with_first++;
    end
    if (!any_admit && (released & refused) != '0) begin
      cover_double_drop++;
    end

    // Predict registered outputs
    expect_bw = store;
    expect_bw_cell = address;
    expect_bw_data = cls_data;
    expect_lw = {store && cls_last, append};
    expect_lw_cell[0] = model_tail;
    expect_lw_next = address;
    expect_lw_count[0] = model_count;
    expect_lw_cell[1] = address;
    expect_lw_count[1] = first ? $countones(admit) : model_count;
    expect_drop = drop_open;
    expect_drop_head = model_head;
    expect_drop_tail = model_tail;
    expect_drop_cells = model_cells;
    expect_dq = (store && cls_last) ? (first ? admit : model_copies) : '0;
    expect_dq_head = first ? address : model_head;

    // Count events
    for (int p = 0; p < NUM_PORTS; p++) begin
      model_drops[p] += int'(released[p]) + int'(refused[p] && !any_admit);
      model_partials[p] += int'(refused[p] && any_admit);
    end

    // Update state
    for (int p = 0; p < NUM_PORTS; p++) begin
      model_occupancy[p] += -int'(read_grant[p]) - (released[p] ? model_stored : 0)
                            + int'((append && model_copies[p]) || admit[p]);
      model_used[p] += int'(admit[p]) - int'(released[p]) - int'(desc_pop[p]);
      model_shift[p] = int'(threshold_shift[p]);
    end
    model_free += frees_last_cycle - int'(store);
    frees_last_cycle = $countones(fr_valid);
    if (drop_open) begin
      model_open = 1'b0;
    end
    if (append) begin
      model_cells.push_back(address);
      model_stored++;
      model_tail = address;
      if (cls_last) begin
        model_open = 1'b0;
      end
    end
    if (any_admit) begin
      model_open = !cls_last;
      model_copies = admit;
      model_count = $countones(admit);
      model_head = address;
      model_tail = address;
      model_stored = 1;
      model_cells = {address};
    end
    if (store) begin
      model_last_bank = bank;
    end
  endtask

  // Pop descriptors and grant reads for the next cycle, at most two a cycle
  task automatic step_egress();
    bit [NUM_PORTS-1:0] pop_next;
    bit [NUM_PORTS-1:0] grant_next;
    int grants;
    int start;
    int port;
    int address;
    bit releasing;
    pop_next = '0;
    grant_next = '0;
    grants = 0;
    start = $urandom_range(0, NUM_PORTS - 1);
    for (int i = 0; i < NUM_PORTS; i++) begin
      port = (start + i) % NUM_PORTS;
      releasing = !egress_on[port] && release_ask[port] != release_done[port];
      if (!(releasing || (egress_on[port] && $urandom_range(0, 99) < egress_percent))) begin
        continue;
      end
      if (current_cell[port] < 0) begin
        if (desc_queue[port].size() > 0) begin
          current_cell[port] = desc_queue[port].pop_front();
          pop_next[port] = 1'b1;
        end
      end else if (grants < 2) begin
        address = current_cell[port];
        if (!owned[address] || !link_set[address] || remaining[address] <= 0) begin
          fail($sformatf("port %0d reads cell %0d, which has no live link entry", port, address));
        end
        remaining[address]--;
        if (remaining[address] == 0) begin
          free_queue_cell.push_back(address);
          free_queue_due.push_back(releasing ? cycle + 1 : cycle + longint'($urandom_range(1, FREE_DELAY)));
        end
        current_cell[port] = link_last[address] ? -1 : link_next[address];
        grant_next[port] = 1'b1;
        grants++;
        if (releasing) begin
          release_done[port]++;
        end
      end
    end
    desc_pop <= pop_next;
    read_grant <= grant_next;
  endtask

  // Send due frees, at most two a cycle
  task automatic step_frees();
    bit [1:0] valid_next;
    int cell_next [2];
    int sent;
    int i;
    valid_next = '0;
    cell_next[0] = 0;
    cell_next[1] = 0;
    sent = 0;
    i = 0;
    while (i < free_queue_cell.size() && sent < 2) begin
      if (free_queue_due[i] <= cycle) begin
        if (!owned[free_queue_cell[i]]) begin
          fail($sformatf("cell %0d freed while not allocated", free_queue_cell[i]));
        end
        owned[free_queue_cell[i]] = 1'b0;
        owned_count--;
        valid_next[sent] = 1'b1;
        cell_next[sent] = free_queue_cell[i];
        sent++;
        free_queue_cell.delete(i);
        free_queue_due.delete(i);
      end else begin
        i++;
      end
    end
    if (sent != 0) begin
      last_free_visible = cycle + 1;
    end
    fr_valid <= valid_next;
    fr_cell[0] <= CELL_AW'(cell_next[0]);
    fr_cell[1] <= CELL_AW'(cell_next[1]);
  endtask

  // Check and step every unit once a cycle
  always @(posedge clk) begin
    if (!rst) begin
      check_classifier();
      check_outputs();
      count_events();
      check_cells();
      take_outputs();
      step_admission();
      step_egress();
      step_frees();
      step_classifier();
    end
    cycle <= cycle + 1;
  end

  // Stop a few cycles after the first error, before the stand-ins act on wrong state
  always @(negedge clk) begin
    if (errors != 0 && cycle > first_error_cycle + 3) begin
      finish_run();
    end
  end

  // Check the gated clocks
  // The test drives its inputs on the falling edge, so the enables are sampled a quarter period
  // later, where the gate's latch is open and the inputs have settled. A table group opens on a
  // write to one of its eight entries and in reset.
  localparam int TABLE_GROUPS = TAGS / 8;
  localparam int DATA_GROUPS = 1;
  localparam int MIN_EDGES = 100;
  localparam string GATE_NAMES [3] = '{"class table", "classifier data", "admission data"};

  logic [2:0] gate_enable;
  int gate_loads [3] = '{0, 0, 0};
  int gate_holds [3] = '{0, 0, 0};

  assign gate_enable = {cls_valid, cell_valid, table_write};

  function automatic string edge_text(input int rises);
    if (rises == 0) begin
      return "stayed low";
    end
    if (rises == 1) begin
      return "rose";
    end
    return "glitched";
  endfunction

  task automatic check_gate(input int register, input int group, input bit due, input int rises);
    if (rises != int'(due)) begin
      fail($sformatf("%s clock of group %0d %s with enable %0b", GATE_NAMES[register], group, edge_text(rises), due));
    end else if (due) begin
      gate_loads[register]++;
    end else begin
      gate_holds[register]++;
    end
  endtask

  for (genvar g = 0; g < TABLE_GROUPS; g++) begin : g_table_check
    int rises = 0;
    int rises_before = 0;
    bit due = 1'b0;
    bit armed = 1'b0;

    always @(posedge u_classifier.g_table[g].table_clk) begin
      rises++;
    end

    always @(negedge clk) begin
      #0.5;
      if (armed) begin
        check_gate(0, g, due, rises - rises_before);
      end
      armed = 1'b1;
      due = rst || (gate_enable[0] && table_addr[TAG_BITS-1:3] == (TAG_BITS-3)'(g));
      rises_before = rises;
    end
  end

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data_check
    logic [2:1] gated;

    assign gated = {u_admission.data_clk, u_classifier.data_clk};

    for (genvar r = 1; r < 3; r++) begin : g_register
      int rises = 0;
      int rises_before = 0;
      bit due = 1'b0;
      bit armed = 1'b0;

      always @(posedge gated[r]) begin
        rises++;
      end

      always @(negedge clk) begin
        #0.5;
        if (armed) begin
          check_gate(r, g, due, rises - rises_before);
        end
        armed = 1'b1;
        due = gate_enable[r];
        rises_before = rises;
      end
    end
  end

  // Stimulus
  logic [NUM_PORTS-1:0] table_next_data = '0;
  int table_next_tag = -1;

  task automatic drive(input bit valid, input bit first, input bit last, input int tag, input bit abort);
    logic [CELL_BITS-1:0] data;
    @(negedge clk);
    for (int w = 0; w < CELL_BITS / 32; w++) begin
      data[w*32 +: 32] = $urandom();
    end
    data[HDR_VALID] = valid;
    data[HDR_FIRST] = first;
    data[HDR_LAST] = last;
    data[HDR_TAG_LSB +: TAG_BITS] = TAG_BITS'(tag);
    cell_valid = valid;
    cell_first = first;
    cell_last = last;
    cell_tag = TAG_BITS'(tag);
    cell_data = data;
    cell_abort = abort;
    if (table_next_tag >= 0) begin
      table_write = 1'b1;
      table_addr = TAG_BITS'(table_next_tag);
      table_wdata = table_next_data;
      table_next_tag = -1;
    end else begin
      table_write = 1'b0;
      table_addr = TAG_BITS'($urandom_range(0, TAGS - 1));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, 1'b0, 0, 1'b0);
    end
  endtask

  task automatic set_table(input int tag, input logic [NUM_PORTS-1:0] mask);
    table_next_tag = tag;
    table_next_data = mask;
    idle(1);
  endtask

  task automatic set_shift(input int port, input int shift);
    threshold_shift[port] = 3'(shift);
  endtask

  // Send one packet, with idle rows between its cells
  task automatic send_packet(input int length, input int tag, input int gap_percent, input bit abort_first);
    for (int i = 0; i < length; i++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        idle(1);
      end
      drive(1'b1, i == 0, i == length - 1, tag, abort_first && i == 0);
    end
  endtask

  // Send a packet that stops without its last address
  task automatic send_open_packet(input int length, input int tag, input bit abort_first);
    for (int i = 0; i < length; i++) begin
      drive(1'b1, i == 0, 1'b0, tag, abort_first && i == 0);
    end
  endtask

  function automatic bit drained();
    bit empty;
    empty = free_count == FREE_BITS'(NUM_CELLS) && owned_count == 0 && free_queue_cell.size() == 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      empty = empty && desc_queue[p].size() == 0 && current_cell[p] < 0 && occupancy[p] == '0;
    end
    return empty;
  endfunction

  // Close any open packet, let every port read and wait for all cells to return
  task automatic drain(input string name);
    int waited;
    drive(1'b0, 1'b0, 1'b0, 0, 1'b1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      egress_on[p] = 1'b1;
    end
    egress_percent = 80;
    waited = 0;
    while (!drained() && waited < 20000) begin
      idle(1);
      waited++;
    end
    idle(8);
    if (!drained()) begin
      fail($sformatf("%s: buffer did not drain, free count %0d", name, free_count));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (seen_drops[p] != model_drops[p]) begin
        fail($sformatf("%s: port %0d drops %0d, expected %0d", name, p, seen_drops[p], model_drops[p]));
      end
    end
    $display("[%0d] %s done, drained in %0d cycles, errors %0d", cycle, name, waited, errors);
  endtask

  task automatic stall_all();
    for (int p = 0; p < NUM_PORTS; p++) begin
      egress_on[p] = 1'b0;
    end
  endtask

  // Random traffic over the whole table
  task automatic random_traffic(input int packets, input int max_length, input int gap_percent);
    int length;
    int tag;
    for (int n = 0; n < packets; n++) begin
      length = $urandom_range(1, max_length);
      tag = $urandom_range(0, TAGS - 1);
      if ($urandom_range(0, 99) < 3) begin
        table_next_tag = $urandom_range(0, TAGS - 1);
        table_next_data = NUM_PORTS'($urandom());
        if ($urandom_range(0, 1) == 1) begin
          table_next_tag = tag;
        end
      end
      if ($urandom_range(0, 99) < 2) begin
        set_shift($urandom_range(0, NUM_PORTS - 1), $urandom_range(0, 7));
      end
      case ($urandom_range(0, 99))
        0, 1: begin
          send_open_packet($urandom_range(1, 4), tag, 1'b0);
        end
        2, 3: begin
          send_open_packet($urandom_range(1, 4), tag, 1'b0);
          drive(1'b0, 1'b0, 1'b0, 0, 1'b1);
        end
        4: begin
          drive(1'b1, 1'b0, 1'b0, tag, 1'b0);
        end
        5, 6: begin
          send_open_packet($urandom_range(1, 4), tag, 1'b0);
          send_packet(length, $urandom_range(0, TAGS - 1), gap_percent, 1'b1);
        end
        default: begin
          send_packet(length, tag, gap_percent, 1'b0);
        end
      endcase
    end
  endtask

  initial begin
    int seed;
    int trial;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      seed = 0;
    end
    $display("rb_admission_tb: seed %0d", seed);

    for (int t = 0; t < TAGS; t++) begin
      table_model[t] = '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      threshold_shift[p] = 3'd1;
      model_shift[p] = 1;
      model_used[p] = 0;
      model_occupancy[p] = 0;
      model_drops[p] = 0;
      model_partials[p] = 0;
      seen_drops[p] = 0;
      seen_partials[p] = 0;
      current_cell[p] = -1;
      egress_on[p] = 1'b1;
      release_ask[p] = 0;
      release_done[p] = 0;
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      owned[c] = 1'b0;
      link_set[c] = 1'b0;
      link_next[c] = 0;
      link_last[c] = 1'b0;
      remaining[c] = 0;
    end
    fr_cell[0] = '0;
    fr_cell[1] = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(4);

    // Load the table, with a few empty masks
    $display("[%0d] load the class table", cycle);
    for (int t = 0; t < TAGS; t++) begin
      set_table(t, ($urandom_range(0, 9) == 0) ? '0 : NUM_PORTS'($urandom_range(1, 255)));
    end

    // Write a tag in the cycle its first address is looked up
    $display("[%0d] table write beside a lookup", cycle);
    set_table(5, 8'h11);
    table_next_tag = 5;
    table_next_data = 8'h22;
    send_packet(2, 5, 0, 1'b0);
    send_packet(2, 5, 0, 1'b0);
    set_table(5, 8'h00);
    send_packet(1, 5, 0, 1'b0);
    drain("table write beside a lookup");

    // Light random traffic
    $display("[%0d] random traffic, light load", cycle);
    egress_percent = 70;
    random_traffic(1500, 6, 30);
    drain("random traffic, light load");

    // Heavy random traffic with slow ports and tight thresholds
    $display("[%0d] random traffic, heavy load", cycle);
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_shift(p, $urandom_range(0, 3));
    end
    egress_percent = 8;
    random_traffic(1500, 24, 5);
    drain("random traffic, heavy load");

    // Fill one descriptor queue
    $display("[%0d] descriptor queue full", cycle);
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_shift(p, 0);
    end
    set_table(60, 8'h01);
    set_table(61, 8'h03);
    egress_on[0] = 1'b0;
    for (int n = 0; n < QUEUE_DEPTH - 1; n++) begin
      send_packet(1, 60, 0, 1'b0);
    end
    idle(4);
    if (model_used[0] != QUEUE_DEPTH - 1) begin
      fail($sformatf("port 0 holds %0d descriptors after the burst", model_used[0]));
    end

    // An abort releases the reservation that the next first address needs
    send_open_packet(3, 60, 1'b0);
    send_open_packet(3, 60, 1'b0);
    drive(1'b0, 1'b0, 1'b0, 0, 1'b1);
    for (int n = 0; n < 10; n++) begin
      send_packet(1, 61, 0, 1'b0);
    end
    drain("descriptor queue full");

    // Run out of cells in mid-packet
    $display("[%0d] buffer runs out in mid-packet", cycle);
    set_table(62, 8'h26);
    stall_all();
    send_packet(1100, 62, 0, 1'b0);
    idle(20);
    send_packet(600, 62, 0, 1'b0);
    send_packet(600, 60, 0, 1'b0);
    drain("buffer runs out in mid-packet");

    // Arrivals within a few cycles of a free in a full buffer
    $display("[%0d] arrival beside a free in a full buffer", cycle);
    set_table(63, 8'h80);
    stall_all();
    send_packet(NUM_CELLS - 1, 60, 0, 1'b0);
    send_packet(1, 63, 0, 1'b0);
    idle(10);
    report_arrivals = 1'b1;
    for (trial = 0; trial < 24; trial++) begin
      if (free_count != '0) begin
        send_packet(1, 63, 0, 1'b0);
        idle(10);
      end
      if (free_count != '0) begin
        fail($sformatf("buffer not full before trial %0d", trial));
      end
      release_ask[7] = release_ask[7] + 1;
      idle(trial % 8);
      send_packet((trial >= 16) ? 2 : 1, 63, 0, 1'b0);
      idle(12);
    end
    report_arrivals = 1'b0;
    drain("arrival beside a free in a full buffer");

    // Judge a first address after the abort it causes
    $display("[%0d] abort and first cell in one cycle", cycle);
    set_table(40, 8'h04);
    set_table(41, 8'h0c);
    set_shift(2, 7);
    egress_on[2] = 1'b0;
    for (int n = 0; n < 3; n++) begin
      send_packet(1, 40, 0, 1'b0);
    end
    send_open_packet(6, 40, 1'b0);
    send_packet(2, 41, 0, 1'b1);
    send_open_packet(4, 41, 1'b0);
    send_packet(3, 40, 0, 1'b0);
    send_open_packet(5, 41, 1'b0);
    drive(1'b0, 1'b0, 1'b0, 0, 1'b1);
    send_open_packet(5, 40, 1'b0);
    drive(1'b1, 1'b1, 1'b1, 0, 1'b1);

    // Raise the threshold while a packet is open, so that one cycle drops twice on port 2
    set_shift(2, 0);
    send_open_packet(3, 40, 1'b0);
    set_shift(2, 7);
    idle(2);
    send_packet(1, 40, 0, 1'b0);
    idle(2);
    set_shift(2, 0);
    drain("abort and first cell in one cycle");

    // Partial drops by threshold
    $display("[%0d] partial drops", cycle);
    set_table(42, 8'h06);
    set_shift(1, 7);
    set_shift(2, 0);
    egress_on[1] = 1'b0;
    for (int n = 0; n < 20; n++) begin
      send_packet(2, 42, 10, 1'b0);
    end
    drain("partial drops");

    // Final state
    $display("[%0d] coverage: partial %0d, refused %0d, starved %0d, aborts %0d, abort with first %0d, double drops %0d",
             cycle, cover_partial, cover_refuse_all, cover_starve, cover_abort, cover_abort_with_first, cover_double_drop);
    $display("[%0d] coverage: queue full %0d, room by release %0d, judged after abort %0d, count without found cell %0d, admit after free %0d, table write beside lookup %0d, empty mask %0d",
             cycle, cover_queue_full, cover_release_room, cover_closed_judgement, cover_count_without_found,
             cover_admit_after_free, cover_table_same_cycle, cover_mask_zero);
    if (cover_partial == 0 || cover_refuse_all == 0 || cover_starve == 0 || cover_abort == 0
        || cover_abort_with_first == 0 || cover_double_drop == 0 || cover_queue_full == 0
        || cover_release_room == 0 || cover_closed_judgement == 0 || cover_count_without_found == 0
        || cover_admit_after_free == 0 || cover_table_same_cycle == 0 || cover_mask_zero == 0) begin
      fail("a required case never occurred");
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("port %0d: drops %0d, partial drops %0d", p, seen_drops[p], seen_partials[p]);
    end
    for (int r = 0; r < 3; r++) begin
      $display("[%0d] %s clocks: %0d edges passed and %0d blocked", cycle, GATE_NAMES[r], gate_loads[r], gate_holds[r]);
      if (gate_loads[r] < MIN_EDGES || gate_holds[r] < MIN_EDGES) begin
        fail($sformatf("too few %s clock edges checked", GATE_NAMES[r]));
      end
    end
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #4000000;
    fail("time limit reached");
    finish_run();
  end

endmodule
