// List reader of one depth. It joins the offset pair and the validity bit of
// each list that the walk will visit, checks the pair against the batch's
// first and last offsets, queues a (null, empty, last) entry for the walker,
// and sends the child range of every non-null, non-empty list to the next
// depth's windows, or to the leaf reader below the innermost depth.
module list_reader
  import levelgen_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int SETUPS = 2
) (
  input  logic clk,
  input  logic scan_en,
  input  logic clear,
  input  logic stop,

  // Batch setup, one per batch that has this depth
  input  logic setup_valid,
  output logic setup_ready,
  input  logic [31:0] setup_first_offset,
  input  logic [31:0] setup_last_offset,
  input  logic setup_nullable,
  input  logic setup_leaf_children,
  input  logic setup_child_nullable,
  input  logic [10:0] setup_child_count,

  // Offset pairs and validity of this depth. A close comes alone, or on the
  // last pair of the batch's last range (list_close with list_last).
  input  logic list_valid,
  output logic list_ready,
  input  logic list_close,
  input  logic list_last,
  input  logic [31:0] list_start,
  input  logic [31:0] list_end,
  input  logic bit_valid,
  output logic bit_ready,
  input  logic bit_data,

  // Entries for the walker
  output logic entry_valid,
  input  logic entry_pop,
  output logic entry_null,
  output logic entry_item,
  output logic entry_last,

  // Child ranges, and the close of the batch with the child count, either
  // alone or after the range in the same command
  output logic child_valid,
  input  logic child_ready,
  output logic child_leaf,
  output logic child_nullable,
  output logic child_close,
  output logic child_range,
  output logic [10:0] child_start,
  output logic [10:0] child_end,
  output logic [10:0] child_count,

  // Leaf range of the held list
  output logic [10:0] leaf_start,
  output logic [10:0] leaf_length,

  output logic error,
  output logic idle
);

  logic stopped;
  logic freeze;

  assign freeze = stop || stopped;

  // Setup queue
  logic [77:0] setup_head;
  logic setup_have;
  logic setup_full;
  logic setup_pop;
  logic [31:0] first_offset;
  logic [31:0] last_offset;
  logic nullable;
  logic leaf_children;
  logic child_nullable_setup;
  logic [10:0] batch_child_count;

  stream_queue #(
    .WIDTH(78),
    .DEPTH(SETUPS)
  ) u_setup_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(setup_valid && setup_ready),
    .push_data({setup_first_offset, setup_last_offset, setup_nullable, setup_leaf_children,
                setup_child_nullable, setup_child_count}),
    .pop(setup_pop),
    .head(setup_head),
    .head_valid(setup_have),
    .full(setup_full)
  );

  assign setup_ready = !setup_full;
  assign first_offset = setup_head[77:46];
  assign last_offset = setup_head[45:14];
  assign nullable = setup_head[13];
  assign leaf_children = setup_head[12];
  assign child_nullable_setup = setup_head[11];
  assign batch_child_count = setup_head[10:0];

  // Capture. The range checks are split into 16-bit halves on the way into
  // the held register and joined there, to keep the wide compares apart
  // from the wires that bring the offsets across the block.
  logic held;
  logic held_pair;
  logic held_close;
  logic held_last;
  logic held_null;
  logic held_empty;
  logic held_leaf;
  logic held_child_nullable;
  logic [10:0] held_child_count;
  logic [10:0] held_start;
  logic [10:0] held_end;
  logic [10:0] held_length;
  logic [3:0] held_high_less;
  logic [3:0] held_high_equal;
  logic [3:0] held_low_less;
  logic held_previous_valid;
  logic previous_valid;
  logic [31:0] previous_end;
  logic capture;
  logic advance;
  logic pair;
  logic need_bit;
  logic is_null;
  logic [3:0][31:0] compare_small;
  logic [3:0][31:0] compare_large;
  logic held_bad;

  assign pair = !list_close || list_last;
  assign need_bit = pair && nullable;
  assign capture = !freeze && setup_have && list_valid && (!need_bit || bit_valid) && (!held || advance);
  assign list_ready = capture;
  assign bit_ready = capture && need_bit;
  assign setup_pop = capture && list_close;
  assign is_null = nullable && !bit_data;

  // A walked list must stay inside the header's offsets and may not start
  // below the end of the walked list before it at this depth. Each check
  // asks whether compare_small is below compare_large.
  assign compare_small[0] = list_start;
  assign compare_large[0] = first_offset;
  assign compare_small[1] = last_offset;
  assign compare_large[1] = list_end;
  assign compare_small[2] = list_end;
  assign compare_large[2] = list_start;
  assign compare_small[3] = list_start;
  assign compare_large[3] = previous_end;

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (capture) begin
        held <= 1'b1;
      end else if (advance) begin
        held <= 1'b0;
      end
      if (capture && list_close) begin
        previous_valid <= 1'b0;
      end else if (capture && !is_null) begin
        previous_valid <= 1'b1;
      end
    end
  end

  // Held list
  logic held_clk;

  clock_gate_strong u_clock_gate_held (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pair <= pair;
    held_close <= list_close;
    held_last <= list_last;
    held_null <= is_null;
    held_empty <= (list_start == list_end);
    held_leaf <= leaf_children;
    held_child_nullable <= child_nullable_setup;
    held_child_count <= batch_child_count;
    held_start <= list_start[10:0] - first_offset[10:0];
    held_end <= list_end[10:0] - first_offset[10:0];
    held_length <= list_end[10:0] - list_start[10:0];
    held_previous_valid <= previous_valid;
    for (int c = 0; c < 4; c++) begin
      held_high_less[c] <= compare_small[c][31:16] < compare_large[c][31:16];
      held_high_equal[c] <= compare_small[c][31:16] == compare_large[c][31:16];
      held_low_less[c] <= compare_small[c][15:0] < compare_large[c][15:0];
    end
  end

  // End of the last walked list
  logic previous_end_load;
  logic previous_end_clk;

  assign previous_end_load = capture && pair && !is_null;

  clock_gate u_clock_gate_previous_end (
    .clk(clk),
    .enable(previous_end_load),
    .test_enable(scan_en),
    .gated_clk(previous_end_clk)
  );

  always_ff @(posedge previous_end_clk) begin
    previous_end <= list_end;
  end

  always_comb begin
    logic [3:0] less;
    less = held_high_less | (held_high_equal & held_low_less);
    held_bad = !held_null && (less[0] || less[1] || less[2] || (held_previous_valid && less[3]));
  end

  // Action on the held list. A pair that closes the batch sends its entry,
  // its child range and the close together.
  logic entry_full;
  logic has_children;
  logic pair_clear;
  logic entry_push;

  assign has_children = !held_null && !held_empty;
  assign pair_clear = !held_pair || (!held_bad && !entry_full);
  assign child_valid = held && !freeze && (held_close || (held_pair && has_children)) && pair_clear;
  assign entry_push = held && !freeze && held_pair && !held_bad && !entry_full
                      && (!(held_close || has_children) || child_ready);
  assign advance = held_pair ? entry_push : (child_valid && child_ready);
  assign child_leaf = held_leaf;
  assign child_nullable = held_child_nullable;
  assign child_close = held_close;
  assign child_range = held_pair && has_children;
  assign child_start = held_start;
  assign child_end = held_end;
  assign child_count = held_child_count;
  assign leaf_start = held_start;
  assign leaf_length = held_length;
  assign error = held && !freeze && held_pair && held_bad;

  always_ff @(posedge clk) begin
    if (clear) begin
      stopped <= 1'b0;
    end else if (error) begin
      stopped <= 1'b1;
    end
  end

  // Entry queue toward the walker. It holds the walker's item test (null or
  // empty) as one bit, which the walker's step reads without a gate in front.
  logic [2:0] entry_head;

  stream_queue #(
    .WIDTH(3),
    .DEPTH(ENTRIES)
  ) u_entry_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(entry_push),
    .push_data({held_null, !has_children, held_last}),
    .pop(entry_pop),
    .head(entry_head),
    .head_valid(entry_valid),
    .full(entry_full)
  );

  assign entry_null = entry_head[2];
  assign entry_item = entry_head[1];
  assign entry_last = entry_head[0];

  assign idle = !held && !setup_have && !entry_valid;

endmodule
