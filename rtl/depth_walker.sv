// Depth walker. A front end takes each batch descriptor, sets up the list
// readers of the batch's depths and the walker, and sends the row range to
// depth 0. The readers run ahead of the walk and queue an entry for every list
// that it will visit, and the leaf reader queues the leaf chunks. The walker
// consumes them depth first at one step a cycle, and because it keeps a
// last-child flag for every open depth, a pop of any number of depths is a
// priority choice inside the step and costs nothing.
module depth_walker
  import levelgen_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int CHUNKS = 8,
  parameter int SETUPS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic halt,

  // Batch descriptors from the stager
  input  logic header_valid,
  output logic header_ready,
  input  logic [10:0] header_rows,
  input  logic [3:0] header_first_repetition,
  input  logic [DEPTHS-1:0][31:0] header_first_offset,
  input  logic [DEPTHS-1:0][31:0] header_last_offset,
  input  logic [2:0] header_depth,
  input  logic [3:0] header_list_nullable,
  input  logic header_leaf_nullable,

  // Commands to the windows, one bus for each level (level 4 is the leaf)
  output logic [LEVELS-1:0] command_close,
  output logic [LEVELS-1:0] command_range,
  output logic [LEVELS-1:0][10:0] command_start,
  output logic [LEVELS-1:0][10:0] command_end,
  output logic [LEVELS-1:0][10:0] command_count,
  output logic [DEPTHS-1:0] offset_command_valid,
  input  logic [DEPTHS-1:0] offset_command_ready,
  output logic [LEVELS-1:0] bitmap_command_valid,
  input  logic [LEVELS-1:0] bitmap_command_ready,

  // Offset pairs from the offset windows
  input  logic [DEPTHS-1:0] offset_list_valid,
  output logic [DEPTHS-1:0] offset_list_ready,
  input  logic [DEPTHS-1:0] offset_list_close,
  input  logic [DEPTHS-1:0] offset_list_last,
  input  logic [DEPTHS-1:0][31:0] offset_list_start,
  input  logic [DEPTHS-1:0][31:0] offset_list_end,

  // Validity from the bitmap windows
  input  logic [LEVELS-1:0] bitmap_bits_valid,
  output logic [LEVELS-1:0] bitmap_bits_ready,
  input  logic [DEPTHS-1:0] list_bits,
  input  logic [SLOTS-1:0] leaf_bits,

  // Walker steps to the slot evaluator
  output logic step_valid,
  input  logic step_ready,
  output logic step_leaves,
  output logic [3:0] step_count,
  output logic [3:0] step_repetition,
  output logic [3:0] step_leaf_repetition,
  output logic [3:0] step_definition,
  output logic [3:0] step_null_definition,
  output logic [SLOTS-1:0] step_present,
  output logic [VALUE_ADDRESS_BITS-1:0] step_address,
  output logic step_last,
  output logic [VALUE_ROW_BITS-1:0] step_next_row,

  // Idle flags of the units around the walker
  input  logic [DEPTHS-1:0] offset_window_idle,
  input  logic [LEVELS-1:0] bitmap_window_idle,
  input  logic evaluator_idle,

  output logic batch_started,
  output logic walker_idle,
  output logic error_offsets,

  // Rows given to batches since the clear, for a check in the value compactor
  output logic [31:0] value_row_total
);

  localparam int ROW_BITS = VALUE_ROW_BITS;

  logic clear;
  logic halt_held;
  logic stopped;
  logic freeze;
  logic [DEPTHS-1:0] reader_error;

  assign clear = !core_reset_n || datapath_reset;
  assign freeze = halt_held || stopped;

  // Halt comes from the register block. One cycle more before the walk stops
  // is harmless and keeps its fan-out local.
  always_ff @(posedge clk) begin
    if (clear) begin
      halt_held <= 1'b0;
    end else begin
      halt_held <= halt;
    end
  end

  // Descriptor register. The setups and the command with the row range and
  // the close go out independently, so the setup push waits on nothing
  // outside this module.
  logic setups_pending;
  logic range_pending;
  logic command_pending;
  logic front_busy;
  logic [10:0] front_rows;
  logic [3:0] front_repetition;
  logic [DEPTHS-1:0][31:0] front_first;
  logic [DEPTHS-1:0][31:0] front_last;
  logic [2:0] front_depth;
  logic [DEPTHS-1:0] front_nullable;
  logic front_leaf_nullable;
  logic [DEPTHS-1:0][10:0] front_counts;
  logic take;
  logic setup_push;
  logic command_push;
  logic front_open_next;
  logic stager_open;
  logic started_open;
  logic take_open;

  assign front_busy = setups_pending || command_pending;

  // The ready is split by where its terms come from. The setups and the
  // freeze are kept as a register, three times over, so the stager, the
  // output units and the front registers' enable tree each have a copy of
  // their own. The depth 0 command waits on window 0, far from the
  // stager, so its flag joins after these registers. Each copy clears on a
  // take and equals !setups_pending && !freeze.
  assign front_open_next = !(setups_pending && !setup_push) && !halt && !stopped && !(|reader_error);

  always_ff @(posedge clk) begin
    if (clear) begin
      stager_open <= 1'b1;
      started_open <= 1'b1;
      take_open <= 1'b1;
    end else begin
      stager_open <= front_open_next && !(header_valid && stager_open && !command_pending);
      started_open <= front_open_next && !(header_valid && started_open && !command_pending);
      take_open <= front_open_next && !(header_valid && take_open && !command_pending);
    end
  end

  assign header_ready = stager_open && !command_pending && !clear;
  assign batch_started = header_valid && started_open && !command_pending && !clear;
  assign take = header_valid && take_open && !command_pending && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      setups_pending <= 1'b0;
      range_pending <= 1'b0;
      command_pending <= 1'b0;
    end else if (take) begin
      setups_pending <= 1'b1;
      range_pending <= (header_rows != 11'd0);
      command_pending <= 1'b1;
    end else begin
      if (setup_push) begin
        setups_pending <= 1'b0;
      end
      if (command_push) begin
        range_pending <= 1'b0;
        command_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      front_rows <= header_rows;
      front_repetition <= header_first_repetition;
      front_first <= header_first_offset;
      front_last <= header_last_offset;
      front_depth <= header_depth;
      front_nullable <= header_list_nullable;
      front_leaf_nullable <= header_leaf_nullable;
      for (int d = 0; d < DEPTHS; d++) begin
        front_counts[d] <= header_last_offset[d][10:0] - header_first_offset[d][10:0];
      end
    end
  end

  // Counts and definition levels of the batch. The child counts are taken
  // with the header, so that no subtract lies before the setup queues.
  logic [DEPTHS-1:0] depth_present;
  logic [DEPTHS-1:0] depth_innermost;
  logic [DEPTHS-1:0] child_nullable_of;
  logic [10:0] leaf_count;
  logic [DEPTHS-1:0][3:0] null_definition;
  logic [DEPTHS-1:0][3:0] empty_definition;
  logic [3:0] leaf_null_definition;
  logic [3:0] leaf_definition;
  logic [ROW_BITS-1:0] value_row;
  logic [ROW_BITS-1:0] next_value_row;

  // A list at depth d is defined one level past its parent, two if nullable
  always_comb begin
    logic [3:0] definition_base;
    definition_base = 4'd0;
    leaf_count = '0;
    leaf_null_definition = '0;
    for (int d = 0; d < DEPTHS; d++) begin
      depth_present[d] = (3'(d) < front_depth);
      depth_innermost[d] = (3'(d) == front_depth - 3'd1);
      child_nullable_of[d] = depth_innermost[d] ? front_leaf_nullable : front_nullable[(d < DEPTHS - 1) ? d + 1 : d];
      null_definition[d] = definition_base;
      empty_definition[d] = definition_base + 4'(front_nullable[d]);
      definition_base = definition_base + 4'd1 + 4'(front_nullable[d]);
      if (depth_innermost[d]) begin
        leaf_count = front_counts[d];
        leaf_null_definition = definition_base;
      end
    end
    leaf_definition = leaf_null_definition + 4'(front_leaf_nullable);
  end

  // A batch takes two value rows for every 16 leaves or part of 16. The part
  // goes in as the carry of the one add, rather than as an add of its own.
  assign next_value_row = {value_row[ROW_BITS-1:1] + (ROW_BITS - 1)'(leaf_count[10:4])
                           + (ROW_BITS - 1)'(|leaf_count[3:0]), value_row[0]};

  // Setup pushes, and the command for depth 0
  logic [DEPTHS-1:0] setup_ready;
  logic readers_ready;
  logic walker_setup_ready;
  logic order_ready;
  logic window_zero_ready;

  assign readers_ready = &(setup_ready | ~depth_present);
  assign setup_push = setups_pending && !freeze && readers_ready && walker_setup_ready && order_ready;
  assign window_zero_ready = offset_command_ready[0] && (!front_nullable[0] || bitmap_command_ready[0]);
  assign command_push = command_pending && !freeze && window_zero_ready;

  assign command_close[0] = 1'b1;
  assign command_range[0] = range_pending;
  assign command_start[0] = 11'd0;
  assign command_end[0] = front_rows;
  assign command_count[0] = front_rows;
  assign offset_command_valid[0] = command_push;
  assign bitmap_command_valid[0] = command_push && front_nullable[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      value_row <= '0;
    end else if (setup_push) begin
      value_row <= next_value_row;
    end
  end

  // The same count in full width. Nothing reads it but the compactor's check.
  always_ff @(posedge clk) begin
    if (clear) begin
      value_row_total <= '0;
    end else if (setup_push) begin
      value_row_total <= value_row_total + 32'(ROW_BITS'(next_value_row - value_row));
    end
  end

  // List readers
  logic [DEPTHS-1:0] entry_valid;
  logic [DEPTHS-1:0] entry_pop;
  logic [DEPTHS-1:0] entry_null;
  logic [DEPTHS-1:0] entry_item;
  logic [DEPTHS-1:0] entry_last;
  logic [DEPTHS-1:0] child_valid;
  logic [DEPTHS-1:0] child_ready;
  logic [DEPTHS-1:0] child_leaf;
  logic [DEPTHS-1:0] child_nullable;
  logic [DEPTHS-1:0] child_close;
  logic [DEPTHS-1:0] child_range;
  logic [DEPTHS-1:0][10:0] child_start;
  logic [DEPTHS-1:0][10:0] child_end;
  logic [DEPTHS-1:0][10:0] child_count;
  logic [DEPTHS-1:0][10:0] leaf_start;
  logic [DEPTHS-1:0][10:0] leaf_length;
  logic [DEPTHS-1:0] reader_idle;
  logic [DEPTHS-1:0] leaf_ready;

  for (genvar d = 0; d < DEPTHS; d++) begin : g_reader
    list_reader #(
      .ENTRIES(ENTRIES),
      .SETUPS(SETUPS)
    ) u_list_reader (
      .clk(clk),
      .scan_en(scan_en),
      .clear(clear),
      .stop(freeze),
      .setup_valid(setup_push && depth_present[d]),
      .setup_ready(setup_ready[d]),
      .setup_first_offset(front_first[d]),
      .setup_last_offset(front_last[d]),
      .setup_nullable(front_nullable[d]),
      .setup_leaf_children(depth_innermost[d]),
      .setup_child_nullable(child_nullable_of[d]),
      .setup_child_count(front_counts[d]),
      .list_valid(offset_list_valid[d]),
      .list_ready(offset_list_ready[d]),
      .list_close(offset_list_close[d]),
      .list_last(offset_list_last[d]),
      .list_start(offset_list_start[d]),
      .list_end(offset_list_end[d]),
      .bit_valid(bitmap_bits_valid[d]),
      .bit_ready(bitmap_bits_ready[d]),
      .bit_data(list_bits[d]),
      .entry_valid(entry_valid[d]),
      .entry_pop(entry_pop[d]),
      .entry_null(entry_null[d]),
      .entry_item(entry_item[d]),
      .entry_last(entry_last[d]),
      .child_valid(child_valid[d]),
      .child_ready(child_ready[d]),
      .child_leaf(child_leaf[d]),
      .child_nullable(child_nullable[d]),
      .child_close(child_close[d]),
      .child_range(child_range[d]),
      .child_start(child_start[d]),
      .child_end(child_end[d]),
      .child_count(child_count[d]),
      .leaf_start(leaf_start[d]),
      .leaf_length(leaf_length[d]),
      .error(reader_error[d]),
      .idle(reader_idle[d])
    );

    // A reader sends its child ranges to the windows of the depth below, or
    // to the leaf reader when its depth is the batch's innermost
    if (d < DEPTHS - 1) begin : g_below
      logic pair_ready;

      assign pair_ready = offset_command_ready[d + 1] && (!child_nullable[d] || bitmap_command_ready[d + 1]);
      assign child_ready[d] = child_leaf[d] ? leaf_ready[d] : pair_ready;
      assign offset_command_valid[d + 1] = child_valid[d] && !child_leaf[d] && pair_ready;
      assign bitmap_command_valid[d + 1] = child_valid[d] && !child_leaf[d] && child_nullable[d] && pair_ready;
      assign command_close[d + 1] = child_close[d];
      assign command_range[d + 1] = child_range[d];
      assign command_start[d + 1] = child_start[d];
      assign command_end[d + 1] = child_end[d];
      assign command_count[d + 1] = child_count[d];
    end else begin : g_last
      assign child_ready[d] = child_leaf[d] && leaf_ready[d];
    end
  end

  // Leaf feed. Batches of different depths feed the leaf reader from
  // different list readers, so the order queue keeps them in batch order.
  logic [1:0] order_head;
  logic order_have;
  logic order_full;
  logic order_pop;
  logic leaf_go;
  logic leaf_transfer;
  logic leaf_close;
  logic leaf_range;
  logic leaf_nullable;
  logic range_ready;

  stream_queue #(
    .WIDTH(2),
    .DEPTH(SETUPS + 2)
  ) u_order_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(setup_push),
    .push_data(2'(front_depth - 3'd1)),
    .pop(order_pop),
    .head(order_head),
    .head_valid(order_have),
    .full(order_full)
  );

  assign order_ready = !order_full;
  assign leaf_close = child_close[order_head];
  assign leaf_range = child_range[order_head];
  assign leaf_nullable = child_nullable[order_head];
  assign leaf_go = order_have && !freeze && (!leaf_range || range_ready)
                   && (!leaf_nullable || bitmap_command_ready[DEPTHS]);
  assign leaf_transfer = leaf_go && child_valid[order_head] && child_leaf[order_head];
  assign order_pop = leaf_transfer && leaf_close;

  // Each reader's ready takes its own range and nullable flags rather than
  // the selected ones, so that they need not go to the leaf feed and back.
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      leaf_ready[d] = order_have && !freeze && (order_head == 2'(d)) && (!child_range[d] || range_ready)
                      && (!child_nullable[d] || bitmap_command_ready[DEPTHS]);
    end
  end

  assign command_close[DEPTHS] = leaf_close;
  assign command_range[DEPTHS] = leaf_range;
  assign command_start[DEPTHS] = child_start[order_head];
  assign command_end[DEPTHS] = child_end[order_head];
  assign command_count[DEPTHS] = child_count[order_head];
  assign bitmap_command_valid[DEPTHS] = leaf_transfer && leaf_nullable;

  // Leaf reader
  logic chunk_valid;
  logic chunk_pop;
  logic [10:0] chunk_position;
  logic [3:0] chunk_count;
  logic [SLOTS-1:0] chunk_present;
  logic chunk_last;
  logic leaf_idle;

  leaf_reader #(
    .RANGES(4),
    .CHUNKS(CHUNKS)
  ) u_leaf_reader (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .stop(freeze),
    .range_valid(leaf_transfer && leaf_range),
    .range_ready(range_ready),
    .range_start(leaf_start[order_head]),
    .range_length(leaf_length[order_head]),
    .range_nullable(leaf_nullable),
    .bits_valid(bitmap_bits_valid[DEPTHS]),
    .bits_ready(bitmap_bits_ready[DEPTHS]),
    .bits_data(leaf_bits),
    .chunk_valid(chunk_valid),
    .chunk_pop(chunk_pop),
    .chunk_position(chunk_position),
    .chunk_count(chunk_count),
    .chunk_present(chunk_present),
    .chunk_last(chunk_last),
    .idle(leaf_idle)
  );

  // Walker setup queue
  localparam int SETUP_BITS = 48 + 2 * ROW_BITS;

  logic [SETUP_BITS-1:0] walker_setup_push;
  logic [SETUP_BITS-1:0] walker_setup;
  logic walker_have;
  logic walker_setup_full;
  logic walker_pop;
  logic batch_empty;
  logic [2:0] batch_depth;
  logic [3:0] batch_repetition;
  logic [DEPTHS-1:0][3:0] batch_null_definition;
  logic [DEPTHS-1:0][3:0] batch_empty_definition;
  logic [3:0] batch_leaf_null_definition;
  logic [3:0] batch_leaf_definition;
  logic [ROW_BITS-1:0] batch_row;
  logic [ROW_BITS-1:0] batch_next_row;

  assign walker_setup_push = {front_rows == 11'd0, front_depth, front_repetition, null_definition,
                              empty_definition, leaf_null_definition, leaf_definition, value_row,
                              next_value_row};

  stream_queue #(
    .WIDTH(SETUP_BITS),
    .DEPTH(SETUPS)
  ) u_walker_setup_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(setup_push),
    .push_data(walker_setup_push),
    .pop(walker_pop),
    .head(walker_setup),
    .head_valid(walker_have),
    .full(walker_setup_full)
  );

  assign walker_setup_ready = !walker_setup_full;
  assign {batch_empty, batch_depth, batch_repetition, batch_null_definition, batch_empty_definition,
          batch_leaf_null_definition, batch_leaf_definition, batch_row, batch_next_row} = walker_setup;

  // Walker step
  logic [1:0] depth_index;
  logic [DEPTHS-2:0] last_flags;
  logic [3:0] repetition;
  logic fresh;
  logic head_null;
  logic head_last;
  logic innermost;
  logic item;
  logic leaf_step;
  logic descend;
  logic finish;
  logic [3:0] repetition_now;
  logic [DEPTHS-1:0] open_flags;
  logic up_found;
  logic [1:0] up_depth;
  logic batch_end;
  logic slot_free;
  logic fire;
  logic fire_empty;
  logic record;
  logic walk_ready;
  logic [DEPTHS-1:0] depth_selected;
  logic [DEPTHS-1:0] depth_leaf;
  logic [DEPTHS-1:0] depth_fire;

  assign head_null = entry_null[depth_index];
  assign head_last = entry_last[depth_index];
  assign item = entry_item[depth_index];
  assign innermost = ({1'b0, depth_index} == batch_depth - 3'd1);
  assign leaf_step = !item && innermost;
  assign descend = !item && !innermost;
  assign finish = item || (leaf_step && chunk_last);
  assign repetition_now = fresh ? batch_repetition : repetition;

  // After a list ends, the walk goes on at the deepest open depth whose list
  // is not its parent's last child. With none, the batch is done.
  always_comb begin
    for (int j = 0; j < DEPTHS; j++) begin
      if (2'(j) < depth_index) begin
        open_flags[j] = !last_flags[(j < DEPTHS - 1) ? j : 0];
      end else if (2'(j) == depth_index) begin
        open_flags[j] = !head_last;
      end else begin
        open_flags[j] = 1'b0;
      end
    end
    up_found = |open_flags;
    up_depth = 2'd0;
    for (int j = 0; j < DEPTHS; j++) begin
      if (open_flags[j]) begin
        up_depth = 2'(j);
      end
    end
  end

  assign batch_end = finish && !up_found;
  assign slot_free = !step_valid || step_ready;
  assign fire_empty = walker_have && batch_empty && slot_free && !freeze;
  assign walk_ready = walker_have && !batch_empty && !freeze;

  // Fire and the entry pops are worked out for every depth from its own entry
  // head and only then selected by depth_index. A reader's pop then depends
  // on its own head and not on the select, which keeps the step loop short.
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      depth_selected[d] = (depth_index == 2'(d));
      depth_leaf[d] = (3'(d) == batch_depth - 3'd1);
      depth_fire[d] = walk_ready && entry_valid[d] && (entry_item[d] || !depth_leaf[d] || chunk_valid)
                      && ((!entry_item[d] && !depth_leaf[d]) || slot_free);
      entry_pop[d] = depth_selected[d] && depth_fire[d] && (entry_item[d] || !depth_leaf[d] || chunk_last);
    end
  end

  assign fire = |(depth_selected & depth_fire);
  assign chunk_pop = |(depth_selected & depth_fire & depth_leaf & ~entry_item);
  assign record = fire_empty || (fire && !descend);
  assign walker_pop = fire_empty || (fire && batch_end);

  always_ff @(posedge clk) begin
    if (clear) begin
      depth_index <= '0;
      last_flags <= '0;
      repetition <= '0;
      fresh <= 1'b1;
    end else if (fire) begin
      if (descend) begin
        for (int j = 0; j < DEPTHS - 1; j++) begin
          if (depth_index == 2'(j)) begin
            last_flags[j] <= head_last;
          end
        end
        depth_index <= depth_index + 2'd1;
        repetition <= repetition_now;
        fresh <= 1'b0;
      end else if (finish && up_found) begin
        depth_index <= up_depth;
        repetition <= {2'b00, up_depth};
        fresh <= 1'b0;
      end else if (finish) begin
        depth_index <= '0;
        fresh <= 1'b1;
      end else begin
        repetition <= {1'b0, batch_depth};
        fresh <= 1'b0;
      end
    end
  end

  // Step register toward the slot evaluator
  always_ff @(posedge clk) begin
    if (clear) begin
      step_valid <= 1'b0;
    end else if (record) begin
      step_valid <= 1'b1;
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      step_leaves <= !fire_empty && leaf_step;
      step_count <= fire_empty ? 4'd0 : (item ? 4'd1 : chunk_count);
      step_repetition <= repetition_now;
      step_leaf_repetition <= {1'b0, batch_depth};
      step_definition <= item ? (head_null ? batch_null_definition[depth_index]
                                           : batch_empty_definition[depth_index])
                              : batch_leaf_definition;
      step_null_definition <= batch_leaf_null_definition;
      step_present <= (!fire_empty && leaf_step) ? chunk_present : '0;
      step_address <= {batch_row, 3'b000} + VALUE_ADDRESS_BITS'((!fire_empty && leaf_step) ? chunk_position : 11'd0);
      step_last <= fire_empty || batch_end;
      step_next_row <= batch_next_row;
    end
  end

  // Offset errors halt the walk until the datapath is reset
  always_ff @(posedge clk) begin
    if (clear) begin
      stopped <= 1'b0;
      error_offsets <= 1'b0;
    end else begin
      stopped <= stopped || (|reader_error);
      error_offsets <= (|reader_error) && !stopped;
    end
  end

  a_open_copies : assert property (@(posedge clk) disable iff (clear)
                                   stager_open == (!setups_pending && !freeze) && started_open == stager_open
                                   && take_open == stager_open);

  assign walker_idle = !front_busy && !order_have && (&reader_idle) && leaf_idle && !walker_have
                       && !step_valid && evaluator_idle && (&offset_window_idle) && (&bitmap_window_idle);

endmodule
