// Leaf reader. It cuts the leaf range of every walked innermost list into
// chunks of up to SLOTS leaves, one chunk a cycle, joins each with its
// validity bits from the leaf bitmap window, and queues them for the walker.
module leaf_reader
  import levelgen_pkg::*;
#(
  parameter int RANGES = 4,
  parameter int CHUNKS = 8
) (
  input  logic clk,
  input  logic scan_en,
  input  logic clear,
  input  logic stop,

  // Leaf ranges of walked innermost lists
  input  logic range_valid,
  output logic range_ready,
  input  logic [10:0] range_start,
  input  logic [10:0] range_length,
  input  logic range_nullable,

  // Validity chunks from the leaf bitmap window, cut the same way
  input  logic bits_valid,
  output logic bits_ready,
  input  logic [SLOTS-1:0] bits_data,

  // Chunks for the walker
  output logic chunk_valid,
  input  logic chunk_pop,
  output logic [10:0] chunk_position,
  output logic [3:0] chunk_count,
  output logic [SLOTS-1:0] chunk_present,
  output logic chunk_last,

  output logic idle
);

  // Range queue
  logic [22:0] range_head;
  logic range_have;
  logic range_full;
  logic range_push;
  logic range_pop;
  logic [10:0] head_start;
  logic [10:0] head_length;
  logic head_nullable;

  stream_queue #(
    .WIDTH(23),
    .DEPTH(RANGES)
  ) u_range_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(range_push),
    .push_data({range_nullable, range_start, range_length}),
    .pop(range_pop),
    .head(range_head),
    .head_valid(range_have),
    .full(range_full)
  );

  assign range_push = range_valid && range_ready;
  assign head_nullable = range_head[22];
  assign head_start = range_head[21:11];
  assign head_length = range_head[10:0];

  // Range ready. It is kept by a count of its own, not taken from the
  // queue's full flag, because the list readers' capture waits on it across
  // the block and must start at a register with no other load. A push comes
  // only while ready is set, so only a push into the last free entry can
  // clear it, and the late push just picks the next value.
  logic [$clog2(RANGES + 1)-1:0] range_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      range_count <= '0;
      range_ready <= 1'b1;
    end else begin
      if (range_push && !range_pop) begin
        range_count <= range_count + 1'b1;
      end else if (range_pop && !range_push) begin
        range_count <= range_count - 1'b1;
      end
      range_ready <= range_pop || (range_push ? (range_count != RANGES - 1) : range_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (range_ready == !range_full) else $error("leaf_reader: range count differs from the queue");
    end
  end

  // Cutting
  logic started;
  logic [10:0] position;
  logic [10:0] left;
  logic [10:0] cut_position;
  logic [10:0] remaining;
  logic cut_tail;
  logic [3:0] cut_count;
  logic [SLOTS-1:0] cut_mask;
  logic [SLOTS-1:0] cut_present;
  logic chunk_full;
  logic cut;

  assign cut_position = started ? position : head_start;
  assign remaining = started ? left : head_length;
  assign cut_tail = (remaining <= 11'(SLOTS));
  assign cut_count = cut_tail ? remaining[3:0] : 4'(SLOTS);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      cut_mask[k] = (4'(k) < cut_count);
    end
  end

  assign cut_present = head_nullable ? bits_data & cut_mask : cut_mask;
  assign cut = !stop && range_have && !chunk_full && (!head_nullable || bits_valid);
  assign bits_ready = cut && head_nullable;
  assign range_pop = cut && cut_tail;

  // Cut cursor
  logic cursor_load;
  logic cursor_clk;

  assign cursor_load = cut || clear;

  clock_gate u_clock_gate_cursor (
    .clk(clk),
    .enable(cursor_load),
    .test_enable(scan_en),
    .gated_clk(cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (clear) begin
      started <= 1'b0;
      position <= '0;
      left <= '0;
    end else begin
      started <= !cut_tail;
      position <= cut_position + 11'(SLOTS);
      left <= remaining - 11'(SLOTS);
    end
  end

  // Chunk queue toward the walker
  logic [SLOTS+15:0] chunk_head;

  stream_queue #(
    .WIDTH(SLOTS + 16),
    .DEPTH(CHUNKS)
  ) u_chunk_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(cut),
    .push_data({cut_tail, cut_present, cut_count, cut_position}),
    .pop(chunk_pop),
    .head(chunk_head),
    .head_valid(chunk_valid),
    .full(chunk_full)
  );

  assign chunk_position = chunk_head[10:0];
  assign chunk_count = chunk_head[14:11];
  assign chunk_present = chunk_head[SLOTS+14:15];
  assign chunk_last = chunk_head[SLOTS+15];

  assign idle = !range_have && !chunk_valid;

endmodule
