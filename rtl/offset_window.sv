// Offset window of one list depth. Two 256x64 macros hold a ring of 1,024
// offsets, even 64-bit words in u_even and odd words in u_odd, written from a
// one-beat staging register in the cycles that reads leave free. The reader
// takes child ranges in order and sends the raw (start, end) offset pair of
// every list in them, one list a cycle, from a short queue of fetched words.
module offset_window
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic scan_en,
  input  bist_command_t bist_command,
  output logic [1:0] bist_fail,

  // Beats from the stager
  input  logic [511:0] beat_data,
  input  logic beat_valid,
  output logic beat_ready,

  // Child ranges, and the close of a batch with its list count, alone or
  // after the batch's last range
  input  logic command_valid,
  output logic command_ready,
  input  logic command_close,
  input  logic command_range,
  input  logic [10:0] command_start,
  input  logic [10:0] command_end,
  input  logic [10:0] command_count,

  // One offset pair a list. A close rides on the last pair of its range
  // (list_close with list_last), or comes alone when it has no range.
  output logic list_valid,
  input  logic list_ready,
  output logic list_close,
  output logic list_last,
  output logic [31:0] list_start,
  output logic [31:0] list_end,

  output logic idle
);

  localparam int COMMANDS = 4;
  localparam int WORDS = 4;
  localparam int RING_BEATS = OFFSET_ENTRIES / 16;

  logic clear;

  assign clear = !core_reset_n || datapath_reset;

  // Commands get ring word addresses as they arrive. Every window sees its
  // batches in order, so the base that the push side keeps is the base of
  // the batch that a command belongs to.
  logic batch_fresh;
  logic [10:0] pushed_end;
  logic [7:0] push_base;
  logic [10:0] base_word;
  logic [6:0] command_beats;
  logic [7:0] next_base;
  logic command_seek;
  logic [10:0] command_first_word;
  logic [10:0] command_last_word;
  logic command_push;
  logic fetch_full;
  logic output_full;
  logic close_waiting;
  logic [10:0] close_word;

  assign base_word = {push_base, 3'b000};
  assign command_beats = command_count[10:4] + 7'd1;
  assign next_base = push_base + 8'(command_beats);
  assign command_seek = batch_fresh || (command_start != pushed_end);
  assign command_first_word = command_range ? base_word + 11'(command_start[10:1]) : {next_base, 3'b000};
  assign command_last_word = base_word + 11'(command_end[10:1]);
  assign command_ready = !fetch_full && !output_full && !close_waiting;
  assign command_push = command_valid && command_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      batch_fresh <= 1'b1;
    end else if (command_push) begin
      batch_fresh <= command_close;
    end
  end

  // Batch base and the last range's end
  logic push_base_load;
  logic push_base_clk;
  logic pushed_end_clk;

  assign push_base_load = clear || (command_push && command_close);

  clock_gate u_clock_gate_push_base (
    .clk(clk),
    .enable(push_base_load),
    .test_enable(scan_en),
    .gated_clk(push_base_clk)
  );

  always_ff @(posedge push_base_clk) begin
    if (clear) begin
      push_base <= '0;
    end else begin
      push_base <= next_base;
    end
  end

  clock_gate u_clock_gate_pushed_end (
    .clk(clk),
    .enable(command_push),
    .test_enable(scan_en),
    .gated_clk(pushed_end_clk)
  );

  always_ff @(posedge pushed_end_clk) begin
    pushed_end <= command_end;
  end

  // A close that comes with a range enters the fetch queue a cycle after
  // it, and the port waits for that cycle
  logic close_word_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      close_waiting <= 1'b0;
    end else if (command_push) begin
      close_waiting <= command_close && command_range;
    end else if (!fetch_full) begin
      close_waiting <= 1'b0;
    end
  end

  clock_gate u_clock_gate_close_word (
    .clk(clk),
    .enable(command_push),
    .test_enable(scan_en),
    .gated_clk(close_word_clk)
  );

  always_ff @(posedge close_word_clk) begin
    close_word <= {next_base, 3'b000};
  end

  // Fetch side
  logic [23:0] fetch_head;
  logic fetch_have;
  logic fetch_pop;
  logic fetch_close;
  logic fetch_seek;
  logic [10:0] fetch_first;
  logic [10:0] fetch_last;
  logic fetch_started;
  logic [10:0] fetch_word;
  logic [10:0] keep_word;
  logic [10:0] first_word;
  logic nothing_left;
  logic first_available;
  logic second_available;
  logic [7:0] write_beat_before;
  logic [2:0] word_count;
  logic [1:0] inflight_count;
  logic inflight_odd_first;
  logic [2:0] occupancy;
  logic read_even;
  logic read_odd;
  logic read_even_last;
  logic read_odd_last;
  logic read_single;
  logic read_double;
  logic fetch_done;
  logic fetch_skip;
  logic fetch_close_now;
  logic beat_written;
  logic [7:0] write_beat;

  stream_queue #(
    .WIDTH(24),
    .DEPTH(COMMANDS)
  ) u_fetch_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(command_push || (close_waiting && !fetch_full)),
    .push_data(close_waiting ? {2'b11, close_word, 11'd0}
                             : {!command_range, command_seek, command_first_word, command_last_word}),
    .pop(fetch_pop),
    .head(fetch_head),
    .head_valid(fetch_have),
    .full(fetch_full)
  );

  assign fetch_close = fetch_head[23];
  assign fetch_seek = fetch_head[22];
  assign fetch_first = fetch_head[21:11];
  assign fetch_last = fetch_head[10:0];

  // A contiguous range already holds the word with its start offset
  assign first_word = (fetch_started || !fetch_seek) ? fetch_word : fetch_first;
  assign nothing_left = !fetch_started && !fetch_seek && keep_word == fetch_last;

  // Stall on beats that the stager has not written yet. Pointers on the
  // 256-beat ring never drift more than 128 apart, so the ring order is the
  // order of the low seven bits, turned over when the top bits differ.
  function automatic logic ring_below(input logic [7:0] beat, input logic [7:0] limit);
    return (beat[6:0] < limit[6:0]) ^ (beat[7] ^ limit[7]);
  endfunction

  assign first_available = ring_below(first_word[10:3], write_beat);
  assign second_available = (first_word[2:0] == 3'd7) ? ring_below(first_word[10:3], write_beat_before)
                                                      : first_available;

  assign occupancy = word_count + 3'(inflight_count);

  // The reads keep one word slot spare. A batch's close frees it for the next
  // batch's first words, while the closed batch's last list still waits for
  // its two words. Reading that far ahead all the time would take more write
  // cycles from the stager.
  logic spare_word;
  logic close_done;
  logic room_single;
  logic room_double;

  assign room_single = occupancy < 3'(WORDS - 1) || (spare_word && occupancy == 3'(WORDS - 1));
  assign room_double = occupancy < 3'(WORDS - 2) || (spare_word && occupancy == 3'(WORDS - 2));

  always_ff @(posedge clk) begin
    if (clear) begin
      spare_word <= 1'b0;
    end else if (fetch_close_now) begin
      spare_word <= 1'b1;
    end else if (close_done) begin
      spare_word <= 1'b0;
    end
  end

  // Each macro is read at most every other cycle, which leaves the other
  // cycles to the stager's writes. Both are read at once only to re-seek.
  always_comb begin
    read_single = 1'b0;
    read_double = 1'b0;
    if (fetch_have && !fetch_close && !nothing_left) begin
      if (fetch_seek && !fetch_started && first_word != fetch_last && !read_even_last
          && !read_odd_last && first_available && second_available && room_double) begin
        read_double = 1'b1;
      end else if ((first_word[0] ? !read_odd_last : !read_even_last) && first_available && room_single) begin
        read_single = 1'b1;
      end
    end
  end

  assign read_even = read_double || (read_single && !first_word[0]);
  assign read_odd = read_double || (read_single && first_word[0]);
  assign fetch_done = read_single ? first_word == fetch_last : (first_word + 11'd1) == fetch_last;
  assign fetch_skip = fetch_have && !fetch_close && nothing_left;
  assign fetch_close_now = fetch_have && fetch_close;
  assign fetch_pop = ((read_single || read_double) && fetch_done) || fetch_skip || fetch_close_now;

  // The fetch registers load on the read decision, which is too late for a
  // clock gate, so they keep their multiplexers
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_started <= 1'b0;
      fetch_word <= '0;
      keep_word <= '0;
      read_even_last <= 1'b0;
      read_odd_last <= 1'b0;
      inflight_count <= '0;
      inflight_odd_first <= 1'b0;
    end else begin
      read_even_last <= read_even;
      read_odd_last <= read_odd;
      inflight_count <= 2'(read_even) + 2'(read_odd);
      inflight_odd_first <= first_word[0];
      if (read_single || read_double) begin
        fetch_word <= first_word + (read_double ? 11'd2 : 11'd1);
        keep_word <= first_word + (read_double ? 11'd1 : 11'd0);
        fetch_started <= !fetch_done;
      end else if (fetch_close_now) begin
        keep_word <= fetch_first;
      end
    end
  end

  // Fetched words, lowest first. Head and the word after it are registers.
  logic [63:0] word_slot [WORDS];
  logic [1:0] word_pop;
  logic [63:0] arriving_low;
  logic [63:0] arriving_high;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  assign arriving_low = inflight_odd_first ? odd_read_data : even_read_data;
  assign arriving_high = inflight_odd_first ? even_read_data : odd_read_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 3'(inflight_count) - 3'(word_pop);
    end
  end

  // Slot values for each pop count are prepared first, because the pop
  // count is decided late in the cycle
  logic [63:0] word_shifted [3][WORDS];

  always_comb begin
    for (int shift = 0; shift < 3; shift++) begin
      for (int i = 0; i < WORDS; i++) begin
        logic [2:0] source;
        source = 3'(i + shift);
        if (source < word_count) begin
          word_shifted[shift][i] = word_slot[(source < 3'(WORDS)) ? source[1:0] : 2'(i)];
        end else if (source == word_count && inflight_count != 2'd0) begin
          word_shifted[shift][i] = arriving_low;
        end else if (source == word_count + 3'd1 && inflight_count == 2'd2) begin
          word_shifted[shift][i] = arriving_high;
        end else begin
          word_shifted[shift][i] = word_slot[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      word_slot[i] <= word_shifted[word_pop][i];
    end
  end

  // Output side, with its own copy of the commands
  logic [24:0] output_slot [COMMANDS];
  logic [2:0] output_count;
  logic output_pop;
  logic output_have;
  logic output_range;
  logic output_close;
  logic output_seek;
  logic [10:0] output_start;
  logic [10:0] output_final;
  logic following_have;
  logic following_seek;
  logic output_started;
  logic [10:0] output_list;
  logic stale;
  logic [10:0] list_index;
  logic [10:0] list_next;
  logic list_final;
  logic drop_stale;
  logic emit_list;
  logic emit_close;
  logic out_space;
  logic [65:0] out_entry;
  logic [31:0] pair_start;
  logic [31:0] pair_end;

  logic [24:0] command_entry;
  logic [24:0] output_stay [COMMANDS];
  logic [24:0] output_move [COMMANDS];

  // A lone close is marked as a seek, since the batch after it starts afresh
  assign command_entry = {command_range, command_close, command_seek || !command_range, command_start,
                          command_end - 11'd1};
  assign output_full = (output_count == 3'(COMMANDS));

  always_ff @(posedge clk) begin
    if (clear) begin
      output_count <= '0;
    end else if (command_push && !output_pop) begin
      output_count <= output_count + 3'd1;
    end else if (output_pop && !command_push) begin
      output_count <= output_count - 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < COMMANDS; i++) begin
      output_stay[i] = (command_push && output_count == 3'(i)) ? command_entry : output_slot[i];
      if (i < COMMANDS - 1) begin
        output_move[i] = (command_push && output_count == 3'(i + 1)) ? command_entry
                                                                     : output_slot[(i < COMMANDS - 1) ? i + 1 : i];
      end else begin
        output_move[i] = command_entry;
      end
    end
  end

  // The late pop only picks between prepared entries, so the slots stay ungated
  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      output_slot[i] <= output_pop ? output_move[i] : output_stay[i];
    end
  end

  assign output_have = (output_count != 3'd0);
  assign output_range = output_slot[0][24];
  assign output_close = output_slot[0][23];
  assign output_seek = output_slot[0][22];
  assign output_start = output_slot[0][21:11];
  assign output_final = output_slot[0][10:0];
  assign following_have = (output_count >= 3'd2);
  assign following_seek = output_slot[1][22];

  assign list_index = output_started ? output_list : output_start;
  assign list_next = list_index + 11'd1;
  assign list_final = (list_index == output_final);

  // The word holding the last end offset of a range stays at the head until
  // the next range shows whether it starts there, and a re-seek drops it.
  // A range that closes its batch drops that word with its last list.
  assign drop_stale = output_have && stale && !output_started && output_seek;

  assign emit_close = output_have && !output_range && out_space;
  assign emit_list = output_have && output_range && !drop_stale && out_space
                     && (list_index[0] ? word_count >= 3'd2 : word_count >= 3'd1);

  // Odd lists take their start from one word and their end from the next
  assign pair_start = list_index[0] ? word_slot[0][63:32] : word_slot[0][31:0];
  assign pair_end = list_index[0] ? word_slot[1][31:0] : word_slot[0][63:32];

  always_comb begin
    word_pop = 2'd0;
    if (drop_stale) begin
      word_pop = 2'd1;
    end else if (emit_list) begin
      word_pop = 2'(list_index[0]) + 2'(list_final && (output_close || (following_have && following_seek)));
    end
  end

  assign output_pop = emit_close || (emit_list && list_final);
  assign close_done = output_pop && output_close;

  always_ff @(posedge clk) begin
    if (clear) begin
      stale <= 1'b0;
    end else if (emit_close || drop_stale) begin
      stale <= 1'b0;
    end else if (emit_list) begin
      stale <= list_final && !following_have && !output_close;
    end
  end

  // List position. An emitted list is never a close or a drop.
  logic list_load;
  logic list_clk;

  assign list_load = clear || emit_list;

  clock_gate u_clock_gate_list (
    .clk(clk),
    .enable(list_load),
    .test_enable(scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (clear) begin
      output_started <= 1'b0;
      output_list <= '0;
    end else begin
      output_list <= list_next;
      output_started <= !list_final;
    end
  end

  assign out_entry = emit_close ? {1'b1, 1'b0, 64'd0} : {output_close && list_final, list_final, pair_end, pair_start};

  // Output queue toward the list reader
  logic [65:0] out_head;
  logic out_full;
  logic out_valid;

  stream_queue #(
    .WIDTH(66),
    .DEPTH(2)
  ) u_output_queue (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .push(emit_close || emit_list),
    .push_data(out_entry),
    .pop(list_valid && list_ready),
    .head(out_head),
    .head_valid(out_valid),
    .full(out_full)
  );

  assign out_space = !out_full;
  assign list_valid = out_valid;
  assign list_close = out_head[65];
  assign list_last = out_head[64];
  assign list_end = out_head[63:32];
  assign list_start = out_head[31:0];

  // Staging register and the write sequence: four words to each macro. The
  // first word of each macro is written straight from the arriving beat when
  // the macro is free, which brings a beat down to four cycles.
  logic staging_full;
  logic [511:0] staging_data;
  logic [2:0] even_written;
  logic [2:0] odd_written;
  logic space_ok;
  logic loading;
  logic write_even;
  logic write_odd;
  logic even_finished;
  logic odd_finished;
  logic [7:0] ahead;
  logic [63:0] even_write_data;
  logic [63:0] odd_write_data;

  assign ahead = write_beat - keep_word[10:3];
  assign space_ok = $signed(ahead) < $signed(8'(RING_BEATS));
  assign loading = beat_valid && beat_ready;
  assign write_even = (loading || (staging_full && !even_written[2])) && !read_even && space_ok;
  assign write_odd = (loading || (staging_full && !odd_written[2])) && !read_odd && space_ok;
  assign even_write_data = staging_full ? staging_data[128 * even_written[1:0] +: 64] : beat_data[63:0];
  assign odd_write_data = staging_full ? staging_data[128 * odd_written[1:0] + 64 +: 64] : beat_data[127:64];
  assign even_finished = even_written[2] || (write_even && even_written == 3'd3);
  assign odd_finished = odd_written[2] || (write_odd && odd_written == 3'd3);
  assign beat_written = staging_full && even_finished && odd_finished;
  assign beat_ready = !staging_full && !clear;

  // The beat counts load when the last macro write finishes, which depends on
  // the read decision, so they stay ungated
  always_ff @(posedge clk) begin
    if (clear) begin
      staging_full <= 1'b0;
      even_written <= '0;
      odd_written <= '0;
      write_beat <= '0;
      write_beat_before <= 8'hFF;
    end else begin
      if (beat_written) begin
        staging_full <= 1'b0;
        even_written <= '0;
        odd_written <= '0;
        write_beat <= write_beat + 8'd1;
        write_beat_before <= write_beat;
      end else begin
        if (loading) begin
          staging_full <= 1'b1;
        end
        if (write_even) begin
          even_written <= even_written + 3'd1;
        end
        if (write_odd) begin
          odd_written <= odd_written + 3'd1;
        end
      end
    end
  end

  // The even words go to the west macro and the odd words to the east one, and
  // each set has its own gate beside that macro's pins.
  for (genvar side = 0; side < 2; side++) begin : g_staging
    logic staging_clk;
    logic [3:0][63:0] words;

    clock_gate_strong u_clock_gate_staging (
      .clk(clk),
      .enable(loading),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      for (int w = 0; w < 4; w++) begin
        words[w] <= beat_data[128 * w + 64 * side +: 64];
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign staging_data[128 * w + 64 * side +: 64] = words[w];
    end
  end

  // Macro ports: reads first, then the staged words
  logic [7:0] second_row;
  logic [7:0] even_read_row;
  logic [7:0] odd_read_row;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  assign second_row = first_word[8:1] + 8'(first_word[0]);
  assign even_read_row = first_word[0] ? second_row : first_word[8:1];
  assign odd_read_row = first_word[0] ? first_word[8:1] : second_row;
  assign even_address = read_even ? even_read_row : {write_beat[5:0], even_written[1:0]};
  assign odd_address = read_odd ? odd_read_row : {write_beat[5:0], odd_written[1:0]};

  sram_256x64 u_even (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .chip_enable(read_even || write_even),
    .write_enable(write_even),
    .address(even_address),
    .write_data(even_write_data),
    .read_data(even_read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail[0])
  );

  sram_256x64 u_odd (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .chip_enable(read_odd || write_odd),
    .write_enable(write_odd),
    .address(odd_address),
    .write_data(odd_write_data),
    .read_data(odd_read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail[1])
  );

  assign idle = !output_have && word_count == 3'd0 && inflight_count == 2'd0 && !out_valid && !staging_full
                && !close_waiting;

  // Checks, off while either reset is asserted
  a_occupancy : assert property (@(posedge clk) disable iff (!core_reset_n || datapath_reset)
    occupancy <= 3'(WORDS)) else $error("offset_window: word queue overflow");
  a_list_range : assert property (@(posedge clk) disable iff (!core_reset_n || datapath_reset)
    !(emit_list && list_index > output_final)) else $error("offset_window: list past its range");

endmodule
