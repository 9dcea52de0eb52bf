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

  logic transfer;
  logic [SLOTS-1:0][7:0] pairs_masked;
  logic [BURST*8-1:0][7:0] combined;
  logic [4:0] total;
  logic [1:0] beats_made;
  logic [7:0][7:0] accumulator_next;
  logic [3:0] accumulator_count_next;

  logic [63:0] queue_data [QUEUE];
  logic [7:0] queue_keep [QUEUE];
  logic [QUEUE-1:0] queue_last;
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

  assign queue_clear = datapath_reset | drain;
  assign transfer = pairs_valid & pairs_ready;

  // Pairs past the count are forced to zero, so bytes outside tkeep stay zero
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pairs_masked[k] = (4'(k) < pairs_count) ? pairs_data[8 * k +: 8] : 8'd0;
    end
  end

  // Accumulator followed by the new pairs. Accumulator bytes past its count
  // are zero, so an OR joins them.
  always_comb begin
    logic [BURST*64-1:0] shifted;
    shifted = (BURST * 64)'(pairs_masked) << (8 * accumulator_count);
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
    if (!core_reset_n || queue_clear) begin
      accumulator <= '0;
      accumulator_count <= '0;
    end else begin
      accumulator <= accumulator_next;
      accumulator_count <= accumulator_count_next;
    end
  end

  // Beat queue
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      for (int j = 0; j < BURST; j++) begin
        if (2'(j) < beats_made && queue_slot(queue_write_pointer, j) == POINTER'(q)) begin
          queue_data[q] <= combined[8 * j +: 8];
          queue_keep[q] <= keep_mask(total, j);
          queue_last[q] <= pairs_last && (2'(j + 1) == beats_made);
        end
      end
    end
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

  assign queue_count_next = queue_count + COUNT'(beats_made) - COUNT'(queue_pop);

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
    if (!core_reset_n || queue_clear) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      pairs_ready <= 1'b0;
    end else begin
      queue_write_pointer <= queue_slot(queue_write_pointer, int'(beats_made));
      queue_read_pointer <= queue_slot(queue_read_pointer, int'(queue_pop));
      queue_count <= queue_count_next;
      pairs_ready <= (int'(queue_count_next) + BURST <= QUEUE);
    end
  end

  // Output register, loaded straight from the pin's tready. While draining it
  // finishes the beat it offers and then closes every open batch with an
  // empty tlast beat.
  assign output_load = !m_level_tvalid || m_level_tready;
  assign beat_ended = m_level_tvalid && m_level_tready && m_level_tlast;
  assign queue_pop = output_load && (queue_count != '0) && !halt && !drain;

  assign open_batches_next = open_batches + OPEN'(batch_started) - OPEN'(beat_ended);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_level_tvalid <= 1'b0;
      m_level_tdata <= '0;
      m_level_tkeep <= '0;
      m_level_tlast <= 1'b0;
      open_batches <= '0;
      drain_done <= 1'b0;
    end else begin
      open_batches <= open_batches_next;
      drain_done <= drain && output_load && (open_batches_next == '0);
      if (output_load) begin
        if (drain) begin
          m_level_tvalid <= (open_batches_next != '0);
          m_level_tdata <= '0;
          m_level_tkeep <= '0;
          m_level_tlast <= 1'b1;
        end else begin
          m_level_tvalid <= queue_pop;
          if (queue_pop) begin
            m_level_tdata <= head_data;
            m_level_tkeep <= head_keep;
            m_level_tlast <= head_last;
          end
        end
      end
    end
  end

  assign packer_idle = (accumulator_count == '0) && (queue_count == '0) && !m_level_tvalid
                       && (open_batches == '0);

  // Checks
  a_queue_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                   int'(queue_count) <= QUEUE);
  a_pairs_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                   pairs_valid |-> int'(pairs_count) <= SLOTS);
  a_open_balance : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    beat_ended |-> (open_batches != '0) || batch_started);
  a_open_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                  batch_started |-> (open_batches != '1) || beat_ended);

endmodule
