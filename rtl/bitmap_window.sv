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

  // Ranges, or the close of a batch with its bit count in command_end
  input  logic command_valid,
  output logic command_ready,
  input  logic command_close,
  input  logic [10:0] command_start,
  input  logic [10:0] command_end,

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
  // length, and the chunk cut needs no subtraction.
  logic arriving_valid;
  logic arriving_close;
  logic [10:0] arriving_start;
  logic [10:0] arriving_end;
  logic [22:0] command_head;
  logic command_have;
  logic command_full;
  logic command_pop;
  logic head_close;
  logic [10:0] head_start;
  logic [10:0] head_length;
  logic [10:0] head_count;

  stream_queue #(
    .WIDTH(23),
    .DEPTH(4)
  ) u_command_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(arriving_valid && !command_full),
    .push_data({arriving_close, arriving_start, arriving_close ? arriving_end : arriving_end - arriving_start}),
    .pop(command_pop),
    .head(command_head),
    .head_valid(command_have),
    .full(command_full)
  );

  assign command_ready = (!arriving_valid || !command_full) && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      arriving_valid <= 1'b0;
    end else if (command_ready) begin
      arriving_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      arriving_close <= command_close;
      arriving_start <= command_start;
      arriving_end <= command_end;
    end
  end
  assign head_close = command_head[22];
  assign head_start = command_head[21:11];
  assign head_length = command_head[10:0];
  assign head_count = command_head[10:0];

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

  // Word registers, tagged with the word's index in the batch's segment
  logic [255:0] current_data;
  logic [255:0] next_data;
  logic [2:0] current_tag;
  logic [2:0] next_tag;
  logic current_valid;
  logic next_valid;
  logic current_hit;
  logic next_usable;
  logic [255:0] read_data;

  assign current_hit = current_valid && current_tag == chunk_word;
  assign next_usable = next_valid && next_tag == current_tag + 3'd1;

  logic emit;
  logic out_space;
  logic shift_on_emit;
  logic shift_alone;

  assign emit = command_have && !head_close && current_hit && (!chunk_spans || next_usable) && out_space;
  assign shift_on_emit = emit && chunk_leaves_word && next_usable;
  assign shift_alone = command_have && !head_close && !current_hit && next_valid && next_tag == chunk_word;

  // A read fetches the word at the position when the current one misses, or
  // else the word after the current one as soon as the stager has written it
  logic [7:0] base;
  logic [7:0] release_beat;
  logic [1:0] low_beat;
  logic signed [6:0] written_beats;
  logic signed [6:0] written_if_none;
  logic signed [6:0] written_if_beat;
  logic inflight;
  logic inflight_next;
  logic [2:0] inflight_tag;
  logic read_current;
  logic read_next;
  logic [2:0] read_tag;
  logic close_now;
  logic [1:0] close_beats;
  logic beat_written;

  assign read_current = command_have && !head_close && !current_hit && !shift_alone && !inflight
                        && written_beats > $signed({5'd0, chunk_word[2:1]});
  assign read_next = !read_current && !inflight && current_valid && !next_usable && !shift_alone
                     && !(command_have && head_close)
                     && written_beats > $signed({5'd0, read_tag[2:1]});
  assign read_tag = read_current ? chunk_word : current_tag + 3'd1;
  assign close_now = command_have && head_close && !inflight;
  assign close_beats = 2'((head_count + 11'd511) >> 9);
  assign command_pop = (emit && chunk_tail) || close_now;

  // Both counts are ready before the write decision, which comes late
  assign written_if_none = written_beats - (close_now ? 7'(close_beats) : 7'd0);
  assign written_if_beat = written_if_none + 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
      position <= '0;
      left <= '0;
      inflight <= 1'b0;
      inflight_next <= 1'b0;
      inflight_tag <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_tag <= '0;
      next_tag <= '0;
      low_beat <= '0;
      base <= '0;
    end else begin
      inflight <= read_current || read_next;
      inflight_next <= read_next;
      inflight_tag <= read_tag;

      if (emit) begin
        started <= !chunk_tail;
        position <= chunk_position + 11'(WIDTH);
        left <= remaining - 11'(WIDTH);
      end

      if (close_now) begin
        current_valid <= 1'b0;
        next_valid <= 1'b0;
        low_beat <= '0;
        base <= base + 8'(close_beats);
      end else if (inflight && !inflight_next) begin
        current_valid <= 1'b1;
        current_tag <= inflight_tag;
        low_beat <= inflight_tag[2:1];
      end else if (inflight && inflight_next) begin
        next_valid <= 1'b1;
        next_tag <= inflight_tag;
      end else if (shift_on_emit || shift_alone) begin
        current_tag <= next_tag;
        low_beat <= next_tag[2:1];
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inflight && !inflight_next) begin
      current_data <= read_data;
    end else if (inflight && inflight_next) begin
      next_data <= read_data;
    end else if (shift_on_emit || shift_alone) begin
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

  stream_queue #(
    .WIDTH(WIDTH),
    .DEPTH(2)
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
  assign write_word = staging_full && !read_current && !read_next && space_ok;
  assign beat_written = write_word && half_written;
  assign beat_ready = !staging_full && !clear;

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

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      staging_data <= beat_data;
    end
  end

  // Macro port
  logic [5:0] read_row;
  logic [5:0] write_row;

  assign read_row = {base[4:0], 1'b0} + 6'(read_tag);
  assign write_row = {write_beat[4:0], half_written};

  sram_64x256 u_sram (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .chip_enable(read_current || read_next || write_word),
    .write_enable(write_word),
    .address((read_current || read_next) ? read_row : write_row),
    .write_data(half_written ? staging_data[511:256] : staging_data[255:0]),
    .read_data(read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  assign idle = !arriving_valid && !command_have && !out_valid && !staging_full && !inflight;

endmodule
