// Level packer. Pair transfers of up to SLOTS pairs are appended to an
// accumulator of up to eight pairs, and completed beats wait in a short queue
// in front of the output register. A full accumulator is held until the next
// pair or the batch end arrives, so the last beat of a batch always carries
// tlast. The pin's tready loads the output register directly, and only
// pairs_ready, taken from the queue's free space, is registered.
module level_packer
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic drain,
  input  logic halt,
  input  logic batch_started,
  output logic drain_done,
  output logic packer_idle,

  // Pairs from the slot evaluator
  input  logic pairs_valid,
  output logic pairs_ready,
  input  logic [3:0] pairs_count,
  input  logic [SLOTS*8-1:0] pairs_data,
  input  logic pairs_last,

  // Level stream
  output logic [63:0] m_level_tdata,
  output logic [7:0] m_level_tkeep,
  output logic m_level_tlast,
  output logic m_level_tvalid,
  input  logic m_level_tready
);

  // One transfer can complete up to BURST beats, when the accumulator holds
  // eight pairs and the transfer ends the batch.
  localparam int WIDE = 8 + SLOTS;
  localparam int BURST = (WIDE + 7) / 8;
  localparam int QUEUE = BURST + 2;
  localparam int POINTER = $clog2(QUEUE);
  localparam int COUNT = $clog2(QUEUE + 1);

  // Batches started by the walker and not yet ended at the pin
  localparam int OPEN = 5;

  logic [7:0][7:0] accumulator;
  logic [3:0] accumulator_count;
  logic [8:0] accumulator_place;

  logic transfer;
  logic [SLOTS-1:0][7:0] pairs_masked;
  logic [BURST*8-1:0][7:0] combined;
  logic [4:0] total;
  logic [1:0] beats_made;
  logic [7:0][7:0] accumulator_next;
  logic [3:0] accumulator_count_next;

  logic [63:0] queue_data [QUEUE];
  logic [7:0] queue_keep [QUEUE];
  logic queue_last [QUEUE];
  logic [POINTER-1:0] queue_write_pointer;
  logic [POINTER-1:0] queue_read_pointer;
  logic [COUNT-1:0] queue_count;
  logic [COUNT-1:0] queue_count_next;
  logic queue_pop;
  logic queue_clear;
  logic [63:0] head_data;
  logic [7:0] head_keep;
  logic head_last;

  logic output_load;
  logic beat_ended;
  logic [OPEN-1:0] open_batches;
  logic [OPEN-1:0] open_batches_next;

  // Local reset of everything behind the output register
  always_ff @(posedge clk) begin
    queue_clear <= ~core_reset_n | datapath_reset | drain;
  end

  assign transfer = pairs_valid & pairs_ready;

  // Pairs past the count are forced to zero, so bytes outside tkeep stay zero
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pairs_masked[k] = (4'(k) < pairs_count) ? pairs_data[8 * k +: 8] : 8'd0;
    end
  end

  // Accumulator followed by the new pairs. Accumulator bytes past its count
  // are zero, so an OR joins them. The count is also kept one-hot, so the
  // shift selects come straight from registers.
  always_comb begin
    logic [BURST*8-1:0][7:0] shifted;
    for (int i = 0; i < BURST * 8; i++) begin
      shifted[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (i - k >= 0 && i - k <= 8) begin
          shifted[i] = shifted[i] | (pairs_masked[k] & {8{accumulator_place[i - k]}});
        end
      end
    end
    combined = shifted | (BURST * 64)'(accumulator);
    total = 5'(accumulator_count) + 5'(pairs_count);
  end

  // Beats completed by this transfer. Without the batch end, one to eight
  // pairs stay in the accumulator. With it everything goes out, and an empty
  // batch still makes one beat.
  always_comb begin
    beats_made = '0;
    accumulator_next = accumulator;
    accumulator_count_next = accumulator_count;
    if (transfer) begin
      if (pairs_last) begin
        beats_made = (total == 5'd0) ? 2'd1 : 2'((total + 5'd7) >> 3);
        accumulator_next = '0;
        accumulator_count_next = '0;
      end else begin
        beats_made = (total > 5'd8) ? 2'((total - 5'd1) >> 3) : 2'd0;
        for (int b = 0; b < BURST; b++) begin
          if (beats_made == 2'(b)) begin
            accumulator_next = combined[8 * b +: 8];
          end
        end
        accumulator_count_next = 4'(total - 5'(8 * beats_made));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      accumulator <= '0;
      accumulator_count <= '0;
      accumulator_place <= 9'd1;
    end else begin
      accumulator <= accumulator_next;
      accumulator_count <= accumulator_count_next;
      for (int n = 0; n <= 8; n++) begin
        accumulator_place[n] <= (accumulator_count_next == 4'(n));
      end
    end
  end

  // Beat thresholds. They feed the beat queue's gate enables, which must
  // settle ahead of the gate's early clock, so they skip the adder behind
  // beats_made and compare the new count against the one-hot place instead.
  logic [BURST:1] beats_at_least;

  function automatic logic total_above(input logic [8:0] place, input logic [3:0] count, input int limit);
    logic above;
    above = 1'b0;
    for (int n = 0; n <= 8; n++) begin
      if (place[n] && int'(count) > limit - n) begin
        above = 1'b1;
      end
    end
    return above;
  endfunction

  always_comb begin
    for (int m = 1; m <= BURST; m++) begin
      if (pairs_last) begin
        beats_at_least[m] = transfer && (m == 1 || total_above(accumulator_place, pairs_count, 8 * (m - 1)));
      end else begin
        beats_at_least[m] = transfer && total_above(accumulator_place, pairs_count, 8 * m);
      end
    end
  end

  // Beat queue. The data select falls back on beat 0 without a hold term,
  // because an entry's gate opens only for the beat that lands in it.
  for (genvar q = 0; q < QUEUE; q++) begin : g_beat
    logic beat_load;
    logic beat_clk;
    logic [63:0] beat_data;
    logic [7:0] beat_keep;
    logic beat_last;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;

    always_comb begin
      beat_load = 1'b0;
      for (int j = 0; j < BURST; j++) begin
        if (beats_at_least[j + 1] && queue_slot(queue_write_pointer, j) == POINTER'(q)) begin
          beat_load = 1'b1;
        end
      end
    end

    always_comb begin
      beat_data = combined[0 +: 8];
      beat_keep = keep_mask(total, 0);
      beat_last = pairs_last && (beats_made == 2'd1);
      for (int j = 1; j < BURST; j++) begin
        if (queue_slot(queue_write_pointer, j) == POINTER'(q)) begin
          beat_data = combined[8 * j +: 8];
          beat_keep = keep_mask(total, j);
          beat_last = pairs_last && (2'(j + 1) == beats_made);
        end
      end
    end

    clock_gate_strong u_clock_gate (
      .clk(clk),
      .enable(beat_load),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    // Each entry's registers stay in its own block, so that no array is
    // written from several gated clocks.
    always_ff @(posedge beat_clk) begin
      data <= beat_data;
      keep <= beat_keep;
      last <= beat_last;
    end

    assign queue_data[q] = data;
    assign queue_keep[q] = keep;
    assign queue_last[q] = last;
  end

  function automatic logic [POINTER-1:0] queue_slot(input logic [POINTER-1:0] base, input int step);
    int slot;
    slot = int'(base) + step;
    if (slot >= QUEUE) begin
      slot = slot - QUEUE;
    end
    return POINTER'(slot);
  endfunction

  function automatic logic [7:0] keep_mask(input logic [4:0] pairs, input int beat);
    int left;
    left = int'(pairs) - 8 * beat;
    if (left >= 8) begin
      return 8'hFF;
    end
    return 8'((1 << left) - 1);
  endfunction

  // The pop follows tready, so the count is found with and without it
  logic [COUNT-1:0] count_kept;
  logic [COUNT-1:0] count_popped;

  assign count_kept = queue_count + COUNT'(beats_made);
  assign count_popped = count_kept - COUNT'(1);
  assign queue_count_next = queue_pop ? count_popped : count_kept;

  // Queue head
  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_read_pointer == POINTER'(q)) begin
        head_data = queue_data[q];
        head_keep = queue_keep[q];
        head_last = queue_last[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      pairs_ready <= 1'b0;
    end else begin
      queue_write_pointer <= queue_slot(queue_write_pointer, int'(beats_made));
      queue_read_pointer <= queue_slot(queue_read_pointer, int'(queue_pop));
      queue_count <= queue_count_next;
      pairs_ready <= queue_pop ? (int'(count_popped) + BURST <= QUEUE) : (int'(count_kept) + BURST <= QUEUE);
    end
  end

  // Output register, loaded straight from the pin's tready. While draining it
  // finishes the beat it offers and then closes every open batch with an
  // empty tlast beat. Everything that the load chooses between is settled
  // without tready, which only enables the load.
  logic head_ready;
  logic offered_last;
  logic [OPEN-1:0] open_up;
  logic [OPEN-1:0] open_down;
  logic open_after_load;
  logic next_valid;
  logic next_load;
  logic [63:0] next_data;
  logic [7:0] next_keep;
  logic next_last;

  assign output_load = !m_level_tvalid || m_level_tready;
  assign beat_ended = m_level_tvalid && m_level_tready && m_level_tlast;
  assign head_ready = (queue_count != '0) && !halt;
  assign queue_pop = output_load && head_ready && !drain;

  // Open batches after this cycle, with batch_started chosen last
  assign offered_last = m_level_tvalid && m_level_tlast;
  assign open_up = open_batches + OPEN'(1);
  assign open_down = open_batches - OPEN'(1);

  always_comb begin
    if (batch_started && !beat_ended) begin
      open_batches_next = open_up;
    end else if (!batch_started && beat_ended) begin
      open_batches_next = open_down;
    end else begin
      open_batches_next = open_batches;
    end
    if (batch_started) begin
      open_after_load = offered_last ? (open_batches != '0) : 1'b1;
    end else begin
      open_after_load = offered_last ? (open_batches != OPEN'(1)) : (open_batches != '0);
    end
  end

  always_comb begin
    if (drain) begin
      next_valid = open_after_load;
      next_load = 1'b1;
      next_data = '0;
      next_keep = '0;
      next_last = 1'b1;
    end else begin
      next_valid = head_ready;
      next_load = head_ready;
      next_data = head_data;
      next_keep = head_keep;
      next_last = head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_level_tvalid <= 1'b0;
      open_batches <= '0;
      drain_done <= 1'b0;
    end else begin
      open_batches <= open_batches_next;
      drain_done <= drain && output_load && !open_after_load;
      if (output_load) begin
        m_level_tvalid <= next_valid;
      end
    end
  end

  // Output beat. The pin's tready drives this gate's enable, which must settle
  // ahead of the gate's early clock and its setup. That leaves tready about
  // 340 ps after its 360 ps port budget, against 516 ps at a flop.
  logic output_beat_load;
  logic output_clk;

  assign output_beat_load = !core_reset_n || (output_load && next_load);

  clock_gate_strong u_clock_gate_output (
    .clk(clk),
    .enable(output_beat_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!core_reset_n) begin
      m_level_tdata <= '0;
      m_level_tkeep <= '0;
      m_level_tlast <= 1'b0;
    end else begin
      m_level_tdata <= next_data;
      m_level_tkeep <= next_keep;
      m_level_tlast <= next_last;
    end
  end

  assign packer_idle = (accumulator_count == '0) && (queue_count == '0) && !m_level_tvalid
                       && (open_batches == '0);

  // Checks
  a_place : assert property (@(posedge clk) disable iff (!core_reset_n || queue_clear)
                             accumulator_place == 9'(1 << accumulator_count));
  a_queue_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                   int'(queue_count) <= QUEUE);
  a_pairs_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                   pairs_valid |-> int'(pairs_count) <= SLOTS);
  a_open_balance : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    beat_ended |-> (open_batches != '0) || batch_started);
  a_open_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                  batch_started |-> (open_batches != '1) || beat_ended);

endmodule
