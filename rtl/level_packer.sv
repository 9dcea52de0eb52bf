// Level packer. Pair transfers of up to SLOTS pairs are appended to an
// accumulator of up to eight pairs, and completed beats wait in a short queue
// in front of a two-entry output queue. A full accumulator is held until the
// next pair or the batch end arrives, so the last beat of a batch always
// carries tlast. The output entries load whenever one is free and reach the
// pins through a multiplexer, so the pin's tready loads only a few flops.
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

  // Local reset of the accumulator and the beat queue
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

  // Accumulator, which changes only on a transfer or a clear
  logic accumulator_clk;

  clock_gate_strong u_clock_gate_accumulator (
    .clk(clk),
    .enable(transfer | queue_clear),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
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

  assign queue_count_next = queue_count + COUNT'(beats_made) - COUNT'(queue_pop);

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
      pairs_ready <= int'(queue_count_next) + BURST <= QUEUE;
    end
  end

  // Output queue. The head moves into a free entry whatever tready does, so
  // with tready high the count stays at one and a beat leaves every cycle.
  // The pins show the entry under the select, and tready reaches only the
  // count, select, write pointer, tvalid and batch tracking flops.
  logic beat_taken;
  logic head_ready;
  logic [1:0] output_count;
  logic output_select;
  logic output_write;
  logic output_space;
  logic [63:0] entry_data [2];
  logic [7:0] entry_keep [2];
  logic entry_last [2];
  logic [OPEN-1:0] open_up;
  logic [OPEN-1:0] open_down;
  logic offered_last;
  logic open_after_load;

  assign beat_taken = m_level_tvalid && m_level_tready;
  assign output_load = !m_level_tvalid || m_level_tready;
  assign beat_ended = beat_taken && m_level_tlast;
  assign head_ready = (queue_count != '0) && !halt;
  assign queue_pop = output_space && head_ready && !drain;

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

  // Next state with and without a beat taken, so that tready only picks. A
  // drain keeps the offered beat until it is taken and then offers an empty
  // tlast beat for each open batch, from whichever entry is not on the pins.
  // A halt lets only the offered beat leave, so it drops the beat behind it.
  logic [1:0] count_kept;
  logic [1:0] count_taken;

  always_comb begin
    if (drain) begin
      count_kept = {1'b0, m_level_tvalid || open_after_load};
      count_taken = {1'b0, open_after_load};
    end else if (output_count == 2'd2) begin
      count_kept = halt ? 2'd1 : 2'd2;
      count_taken = halt ? 2'd0 : 2'd1;
    end else begin
      count_kept = output_count + 2'(queue_pop);
      count_taken = output_count + 2'(queue_pop) - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_level_tvalid <= 1'b0;
      output_count <= '0;
      output_select <= 1'b0;
      output_write <= 1'b0;
      output_space <= 1'b1;
      open_batches <= '0;
      drain_done <= 1'b0;
    end else begin
      m_level_tvalid <= beat_taken ? (count_taken != '0) : (count_kept != '0);
      output_count <= beat_taken ? count_taken : count_kept;
      output_select <= output_select ^ beat_taken;
      output_write <= beat_taken ? (!output_select ^ (count_taken == 2'd1)) : (output_select ^ (count_kept == 2'd1));
      output_space <= beat_taken ? (count_taken != 2'd2) : (count_kept != 2'd2);
      open_batches <= open_batches_next;
      drain_done <= drain && output_load && !open_after_load;
    end
  end

  // Output entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;

    assign entry_load = (queue_pop && output_write == 1'(e))
                        || (drain && !(m_level_tvalid && output_select == 1'(e)));

    clock_gate_strong u_clock_gate (
      .clk(clk),
      .enable(!core_reset_n || entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_reset_n) begin
        data <= '0;
        keep <= '0;
        last <= 1'b0;
      end else if (drain) begin
        data <= '0;
        keep <= '0;
        last <= 1'b1;
      end else begin
        data <= head_data;
        keep <= head_keep;
        last <= head_last;
      end
    end

    assign entry_data[e] = data;
    assign entry_keep[e] = keep;
    assign entry_last[e] = last;
  end

  assign m_level_tdata = output_select ? entry_data[1] : entry_data[0];
  assign m_level_tkeep = output_select ? entry_keep[1] : entry_keep[0];
  assign m_level_tlast = output_select ? entry_last[1] : entry_last[0];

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
  a_output_state : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    output_count != 2'd3 && m_level_tvalid == (output_count != '0)
                                    && output_space == (output_count != 2'd2)
                                    && output_write == (output_select ^ (output_count == 2'd1)));

endmodule
