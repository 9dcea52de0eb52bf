// Validity window of one level. A 64x256 macro holds a ring of 16,384 bits,
// written in two halves from a one-beat staging register in the cycles that
// reads leave free. The reader takes ranges in order and sends their bits in
// chunks of up to WIDTH, one chunk a cycle, from the current and the next
// 256-bit word, which it keeps in registers beside the macro.
module bitmap_window
  import levelgen_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic scan_en,
  input  bist_command_t bist_command,
  output logic bist_fail,

  // Beats from the stager
  input  logic [511:0] beat_data,
  input  logic beat_valid,
  output logic beat_ready,

  // Ranges, and the close of a batch with its bit count, alone or after the
  // batch's last range
  input  logic command_valid,
  output logic command_ready,
  input  logic command_close,
  input  logic command_range,
  input  logic [10:0] command_start,
  input  logic [10:0] command_end,
  input  logic [10:0] command_count,

  // Bits of each chunk, lowest position in bit 0, zero past the range
  output logic bits_valid,
  input  logic bits_ready,
  output logic [WIDTH-1:0] bits_data,

  output logic idle
);

  localparam int WIDTH_BITS = $clog2(WIDTH + 1);
  localparam int RING_BEATS = BITMAP_ENTRIES / 512;

  logic clear;

  assign clear = !core_reset_n || datapath_reset;

  // Command queue. Commands come from across the block, so they are taken
  // into a register first. The queue then keeps a range as its start and
  // length, and the chunk cut needs no subtraction. It also keeps the word
  // of the range's last bit and the beats of a closed batch.
  logic arriving_valid;
  logic arriving_close;
  logic arriving_range;
  logic [10:0] arriving_start;
  logic [10:0] arriving_end;
  logic [10:0] arriving_count;
  logic [10:0] arriving_last_bit;
  logic [1:0] arriving_beats;
  logic [28:0] command_head;
  logic command_have;
  logic command_full;
  logic command_pop;
  logic head_close;
  logic head_range;
  logic [1:0] head_beats;
  logic [2:0] head_last_word;
  logic [10:0] head_start;
  logic [10:0] head_length;

  assign arriving_last_bit = arriving_end - 11'd1;
  assign arriving_beats = 2'((arriving_count + 11'd511) >> 9);

  stream_queue #(
    .WIDTH(29),
    .DEPTH(4)
  ) u_command_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(arriving_valid && !command_full),
    .push_data({arriving_close, arriving_range, arriving_beats, arriving_last_bit[10:8], arriving_start,
                arriving_end - arriving_start}),
    .pop(command_pop),
    .head(command_head),
    .head_valid(command_have),
    .full(command_full)
  );

  assign command_ready = (!arriving_valid || !command_full) && !clear;

  // Closes in the queue
  logic [2:0] queued_closes;

  always_ff @(posedge clk) begin
    if (clear) begin
      queued_closes <= '0;
    end else begin
      queued_closes <= queued_closes + 3'(arriving_valid && !command_full && arriving_close)
                       - 3'(command_pop && head_close);
    end
  end

  // Last word of the open batch's latest range in the queue
  logic pushed_any;
  logic [2:0] pushed_last_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      pushed_any <= 1'b0;
      pushed_last_word <= '0;
    end else if (arriving_valid && !command_full) begin
      if (arriving_close) begin
        pushed_any <= 1'b0;
      end else if (arriving_range) begin
        pushed_any <= 1'b1;
        pushed_last_word <= arriving_last_bit[10:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      arriving_valid <= 1'b0;
    end else if (command_ready) begin
      arriving_valid <= command_valid;
    end
  end

  logic arriving_load;
  logic arriving_clk;

  assign arriving_load = command_valid && command_ready;

  clock_gate u_clock_gate_arriving (
    .clk(clk),
    .enable(arriving_load),
    .test_enable(scan_en),
    .gated_clk(arriving_clk)
  );

  always_ff @(posedge arriving_clk) begin
    arriving_close <= command_close;
    arriving_range <= command_range;
    arriving_start <= command_start;
    arriving_end <= command_end;
    arriving_count <= command_count;
  end

  assign head_close = command_head[28];
  assign head_range = command_head[27];
  assign head_beats = command_head[26:25];
  assign head_last_word = command_head[24:22];
  assign head_start = command_head[21:11];
  assign head_length = command_head[10:0];

  // Chunk at the current position
  logic started;
  logic [10:0] position;
  logic [10:0] left;
  logic [10:0] chunk_position;
  logic [10:0] remaining;
  logic chunk_tail;
  logic [WIDTH_BITS-1:0] chunk_count;
  logic [2:0] chunk_word;
  logic [8:0] chunk_reach;
  logic chunk_spans;
  logic chunk_leaves_word;

  assign chunk_position = started ? position : head_start;
  assign remaining = started ? left : head_length;
  assign chunk_tail = (remaining <= 11'(WIDTH));
  assign chunk_count = chunk_tail ? WIDTH_BITS'(remaining) : WIDTH_BITS'(WIDTH);
  assign chunk_word = chunk_position[10:8];

  // A chunk that ends past the last bit of its word needs the next word, and
  // one that ends at or past it makes the next word the current one
  assign chunk_reach = {1'b0, chunk_position[7:0]} + 9'(chunk_count);
  assign chunk_spans = chunk_reach > 9'd256;
  assign chunk_leaves_word = chunk_reach[8];

  // Word registers, tagged with the word's index in the batch's segment. The
  // next word can instead hold word 0 of the next batch's segment, marked
  // fresh, which becomes the current word when the batch closes.
  logic [255:0] current_data;
  logic [255:0] next_data;
  logic [2:0] current_tag;
  logic [2:0] next_tag;
  logic current_valid;
  logic next_valid;
  logic next_fresh;
  logic current_hit;
  logic next_usable;
  logic last_in_current;
  logic last_in_next;
  logic arriving_in_current;
  logic arriving_in_next;
  logic alone_in_current;
  logic [255:0] read_data;

  assign current_hit = current_valid && current_tag == chunk_word;
  assign next_usable = next_valid && !next_fresh && next_tag == current_tag + 3'd1;
  assign last_in_current = current_valid && current_tag == head_last_word;
  assign last_in_next = next_usable && head_last_word == current_tag + 3'd1;

  // A batch's last range that waits in the arriving register with no close
  // ahead of it belongs to the current word's batch
  assign arriving_in_current = arriving_valid && arriving_close && arriving_range && queued_closes == 3'd0
                               && current_valid && {1'b0, arriving_end} <= {4'(current_tag) + 4'd1, 8'd0};

  // The same for a close that comes alone, after ranges that end in the
  // current word or after none
  assign alone_in_current = arriving_valid && arriving_close && !arriving_range && queued_closes == 3'd0
                            && (!pushed_any || (current_valid && pushed_last_word == current_tag));

  // A batch's last range of one chunk that ends in the next word, with the
  // queue about to hand it to the chunk cut. Chunks of one bit never span two
  // words, so the narrow windows leave this out.
  assign arriving_in_next = WIDTH > 1 && arriving_valid && arriving_close && arriving_range && queued_closes == 3'd0
                            && next_usable && (!command_have || chunk_tail)
                            && arriving_end - arriving_start <= 11'(WIDTH)
                            && {1'b0, arriving_end} > {4'(current_tag) + 4'd1, 8'd0}
                            && {1'b0, arriving_end} <= {4'(current_tag) + 4'd2, 8'd0};

  logic emit;
  logic out_space;
  logic shift_on_emit;
  logic shift_alone;
  logic close_on_emit;

  assign emit = command_have && head_range && current_hit && (!chunk_spans || next_usable) && out_space;
  assign shift_on_emit = emit && chunk_leaves_word && next_usable;
  assign shift_alone = command_have && head_range && !current_hit && next_valid && !next_fresh
                       && next_tag == chunk_word;
  assign close_on_emit = emit && chunk_tail && head_close;

  // A read fetches the word at the position when the current one misses, or
  // else the word after the current one as soon as the stager has written it
  logic [7:0] base;
  logic [7:0] base_after;
  logic [7:0] release_beat;
  logic [1:0] low_beat;
  logic signed [6:0] written_beats;
  logic signed [6:0] written_closed;
  logic signed [6:0] written_if_none;
  logic signed [6:0] written_if_beat;
  logic inflight;
  logic inflight_next;
  logic inflight_fresh;
  logic inflight_straddle;
  logic straddle_tried;
  logic straddle_try;
  logic [2:0] inflight_tag;
  logic read_current;
  logic read_next;
  logic read_fresh;
  logic batch_in_current;
  logic [1:0] fresh_beats;
  logic [2:0] read_tag;
  logic close_now;
  logic close_fire;
  logic beat_written;

  assign read_current = command_have && head_range && !current_hit && !shift_alone && !inflight
                        && written_beats > $signed({5'd0, chunk_word[2:1]});
  assign read_next = !read_current && !inflight && current_valid && !next_usable && !next_fresh && !shift_alone
                     && !(command_have && head_close && (!head_range || last_in_current)) && !arriving_in_current
                     && !alone_in_current
                     && written_beats > $signed({5'd0, read_tag[2:1]});
  assign read_tag = read_current ? chunk_word : current_tag + 3'd1;

  // Once the batch's last range is known to end in the current word, word 0
  // of the next segment is read into the next word, so that the next batch
  // finds it in place. A read in the close's own cycle goes to the current
  // word.
  assign batch_in_current = (command_have && head_close && head_range && last_in_current) || arriving_in_current
                            || alone_in_current || (command_have && head_close && !head_range);

  // When the last range ends in the next word, both words stay in use up to
  // the close. The read is then made a cycle before the last chunk, once a
  // batch, and its word is taken into the current word only if the close
  // comes as it arrives. Otherwise it is dropped, and the next batch reads
  // word 0 itself.
  assign straddle_try = WIDTH > 1 && !straddle_tried && !batch_in_current
                        && ((command_have && head_close && head_range && chunk_tail && last_in_next) || arriving_in_next);
  assign fresh_beats = (queued_closes != 3'd0) ? head_beats : arriving_beats;
  assign read_fresh = (batch_in_current || straddle_try) && !inflight && !next_fresh
                      && written_beats > $signed({5'd0, fresh_beats});
  assign close_now = command_have && head_close && !head_range && (!inflight || inflight_fresh);
  assign close_fire = close_now || close_on_emit;
  assign command_pop = (emit && chunk_tail) || close_now;

  // The counts for either close are ready before the write decision, which
  // comes late
  assign written_closed = written_beats - 7'(head_beats);
  assign written_if_none = close_fire ? written_closed : written_beats;
  assign written_if_beat = close_fire ? written_closed + 7'd1 : written_beats + 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
      position <= '0;
      left <= '0;
      inflight <= 1'b0;
      inflight_next <= 1'b0;
      inflight_fresh <= 1'b0;
      inflight_straddle <= 1'b0;
      straddle_tried <= 1'b0;
      inflight_tag <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      next_fresh <= 1'b0;
      current_tag <= '0;
      next_tag <= '0;
      low_beat <= '0;
    end else begin
      inflight <= read_current || read_next || read_fresh;
      inflight_next <= read_next || (read_fresh && !read_current && !close_fire && !straddle_try);
      inflight_fresh <= read_fresh && !read_current && !close_fire && !straddle_try;
      inflight_straddle <= read_fresh && !read_current && !close_fire && straddle_try;

      if (close_fire) begin
        straddle_tried <= 1'b0;
      end else if (read_fresh && straddle_try && !read_current) begin
        straddle_tried <= 1'b1;
      end
      inflight_tag <= (read_current || read_next) ? read_tag : 3'd0;

      // The chunk registers load on emit, too late for a clock gate
      if (emit) begin
        started <= !chunk_tail;
        position <= chunk_position + 11'(WIDTH);
        left <= remaining - 11'(WIDTH);
      end

      if (close_fire) begin
        current_valid <= inflight_fresh || inflight_straddle || next_fresh;
        current_tag <= '0;
        next_valid <= 1'b0;
        next_fresh <= 1'b0;
        low_beat <= '0;
      end else if (inflight && !inflight_next && !inflight_straddle) begin
        current_valid <= 1'b1;
        current_tag <= inflight_tag;
        low_beat <= inflight_tag[2:1];
      end else if (inflight && inflight_next) begin
        next_valid <= 1'b1;
        next_tag <= inflight_tag;
        next_fresh <= inflight_fresh;
      end else if (shift_on_emit || shift_alone) begin
        current_tag <= next_tag;
        low_beat <= next_tag[2:1];
        next_valid <= 1'b0;
      end
    end
  end

  // Segment base. It moves on the chunk cut's emit, too late for a clock gate.
  assign base_after = base + 8'(head_beats);

  always_ff @(posedge clk) begin
    if (clear) begin
      base <= '0;
    end else if (close_fire) begin
      base <= base_after;
    end
  end

  // Word data. The shift into the current word follows the chunk cut's
  // carry, which settles too late for a clock gate, so that word keeps its
  // multiplexer. The early read of word 0 before a straddling last chunk does
  // not hold the shift back, as the tags take it too, and its data is dropped
  // unless the close comes as it arrives.
  logic next_load;
  logic next_clk;

  assign next_load = inflight && inflight_next;

  clock_gate_strong u_clock_gate_next (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (inflight && ((!inflight_next && !inflight_straddle) || ((inflight_fresh || inflight_straddle) && close_fire))) begin
      current_data <= read_data;
    end else if (close_fire || ((!inflight || inflight_straddle) && (shift_on_emit || shift_alone))) begin
      current_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      written_beats <= '0;
    end else begin
      written_beats <= beat_written ? written_if_beat : written_if_none;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      release_beat <= '0;
    end else begin
      release_beat <= base + 8'(low_beat);
    end
  end

  // Chunk extraction
  logic [511:0] window;
  logic [WIDTH-1:0] chunk_mask;
  logic [WIDTH-1:0] chunk_bits;

  assign window = {next_data, current_data};

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      chunk_mask[k] = (WIDTH_BITS'(k) < chunk_count);
    end
  end

  assign chunk_bits = WIDTH'(window >> chunk_position[7:0]) & chunk_mask;

  logic out_valid;
  logic out_full;

  // The push is the chunk cut's emit, too late for the ring's clock gate
  stream_queue #(
    .WIDTH(WIDTH),
    .DEPTH(2),
    .GATED(1'b0)
  ) u_output_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(emit),
    .push_data(chunk_bits),
    .pop(bits_valid && bits_ready),
    .head(bits_data),
    .head_valid(out_valid),
    .full(out_full)
  );

  assign out_space = !out_full;
  assign bits_valid = out_valid;

  // Staging register, written as two 256-bit halves
  logic staging_full;
  logic [511:0] staging_data;
  logic half_written;
  logic [7:0] write_beat;
  logic [7:0] write_beat_after;
  logic [7:0] ahead;
  logic space_ok;
  logic write_word;

  assign ahead = write_beat - release_beat;
  assign write_beat_after = write_beat + 8'd1;
  assign space_ok = $signed(ahead) < $signed(8'(RING_BEATS));
  assign write_word = staging_full && !read_current && !read_next && !read_fresh && space_ok;
  assign beat_written = write_word && half_written;
  assign beat_ready = !staging_full && !clear;

  // The beat count loads behind the read decision, so it stays ungated
  always_ff @(posedge clk) begin
    if (clear) begin
      staging_full <= 1'b0;
      half_written <= 1'b0;
      write_beat <= '0;
    end else begin
      if (beat_written) begin
        staging_full <= 1'b0;
        half_written <= 1'b0;
        write_beat <= write_beat_after;
      end else begin
        if (beat_valid && beat_ready) begin
          staging_full <= 1'b1;
        end
        if (write_word) begin
          half_written <= 1'b1;
        end
      end
    end
  end

  logic staging_load;
  logic staging_clk;

  assign staging_load = beat_valid && beat_ready;

  clock_gate_strong u_clock_gate_staging (
    .clk(clk),
    .enable(staging_load),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_data <= beat_data;
  end

  // Macro port
  logic [5:0] read_row;
  logic [5:0] fresh_row;
  logic [5:0] write_row;

  assign read_row = {base[4:0], 1'b0} + 6'(read_tag);
  assign fresh_row = {base[4:0] + 5'(fresh_beats), 1'b0};
  assign write_row = {write_beat[4:0], half_written};

  sram_64x256 u_sram (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .chip_enable(read_current || read_next || read_fresh || write_word),
    .write_enable(write_word),
    .address((read_current || read_next) ? read_row : (read_fresh ? fresh_row : write_row)),
    .write_data(half_written ? staging_data[511:256] : staging_data[255:0]),
    .read_data(read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  assign idle = !arriving_valid && !command_have && !out_valid && !staging_full && !inflight;

endmodule
