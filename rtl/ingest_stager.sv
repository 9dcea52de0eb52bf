// Ingest stager. Beats from the ingest port land in a four-entry buffer at the
// pins and are decoded in arrival order against their batch header. Each beat
// is then offered to its window through one broadcast register, out of arrival
// order across windows and in order within one, so a window that is busy
// writing its SRAM never holds up the others. Headers are sized, checked and
// queued for the walker over the three cycles after their decode.
module ingest_stager
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic drain,
  output logic drain_done,
  input  logic halt,
  input  logic ingest_enable,
  input  logic [2:0] schema_depth,
  input  logic [3:0] schema_list_nullable,
  input  logic schema_leaf_nullable,

  // Ingest port
  input  logic [511:0] s_ingest_tdata,
  input  logic [3:0] s_ingest_tuser,
  input  logic s_ingest_tlast,
  input  logic s_ingest_tvalid,
  output logic s_ingest_tready,

  // Broadcast beat to the windows
  output logic [511:0] beat_data,
  output logic [3:0] offset_beat_valid,
  input  logic [3:0] offset_beat_ready,
  output logic [4:0] bitmap_beat_valid,
  input  logic [4:0] bitmap_beat_ready,
  output logic value_beat_valid,
  input  logic value_beat_ready,

  // Batch descriptors to the walker
  output logic header_valid,
  input  logic header_ready,
  output logic [10:0] header_rows,
  output logic [3:0] header_first_repetition,
  output logic [DEPTHS-1:0][31:0] header_first_offset,
  output logic [DEPTHS-1:0][31:0] header_last_offset,
  output logic [2:0] header_depth,
  output logic [3:0] header_list_nullable,
  output logic header_leaf_nullable,

  // Errors and status
  output logic error_kind,
  output logic error_header,
  output logic error_length,
  output logic error_capacity,
  output logic error_schema,
  output logic stager_idle
);

  localparam int ENTRIES = 4;
  localparam int WINDOWS = 10;
  localparam int VALUE_WINDOW = 9;
  localparam int QUEUE = 2;

  // Windows 0-3 take offsets, 4-8 validity bitmaps and 9 values
  localparam logic [WINDOWS-1:0][3:0] WINDOW_KIND = {
    KIND_VALUES,
    KIND_LEAF_VALIDITY,
    KIND_VALIDITY0 + 4'd3,
    KIND_VALIDITY0 + 4'd2,
    KIND_VALIDITY0 + 4'd1,
    KIND_VALIDITY0,
    KIND_OFFSETS0 + 4'd3,
    KIND_OFFSETS0 + 4'd2,
    KIND_OFFSETS0 + 4'd1,
    KIND_OFFSETS0
  };
  localparam logic [WINDOWS-1:0] FAST_WINDOWS = 10'b11_1111_0000;

  // Beat buffer
  logic [511:0] entry_data [ENTRIES];
  logic [WINDOWS-1:0] entry_window [ENTRIES];
  logic [ENTRIES-1:0] entry_header;
  logic [ENTRIES-1:0] entry_segment;
  logic [7:0] entry_schema [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_decoded;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;
  logic [ENTRIES-1:0] load_select;

  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] load_select_next;
  logic [WINDOWS-1:0] port_window;

  // Port guard
  logic open_batch;
  logic open_batch_next;
  logic port_accept;
  logic tready_next;
  logic buffer_clear;

  // Decode
  logic frozen;
  logic stopped;
  logic halt_seen;
  logic in_batch;
  logic end_pending;
  logic [ENTRIES-1:0] undecoded;
  logic [ENTRIES-1:0] decode_target;
  logic decode_present;
  logic [WINDOWS-1:0] decode_window;
  logic decode_last;
  logic [7:0] decode_schema;
  logic [2:0] decode_depth;
  logic decode_is_header;
  logic decode_is_segment;
  logic decode_is_invalid;
  logic header_capture;
  logic segment_fire;
  logic [ENTRIES-1:0] header_release;

  // Header unit
  logic [1:0] context_stage;
  logic descriptor_pending;
  logic [31:0] captured_rows;
  logic [3:0] captured_repetition;
  logic [DEPTHS-1:0][31:0] captured_first;
  logic [DEPTHS-1:0][31:0] captured_last;
  logic [31:0] captured_rows_next;
  logic [3:0] captured_repetition_next;
  logic [DEPTHS-1:0][31:0] captured_first_next;
  logic [DEPTHS-1:0][31:0] captured_last_next;
  logic [2:0] captured_depth;
  logic [3:0] captured_list_nullable;
  logic captured_leaf_nullable;
  logic [DEPTHS-1:0][10:0] child_count;
  logic [DEPTHS-1:0] child_over_lists;
  logic [DEPTHS-1:0] child_over_leaves;
  logic [DEPTHS-1:0] child_below_first;
  logic [DEPTHS:0][10:0] list_count;
  logic [DEPTHS:0] over_lists;
  logic [DEPTHS:0] over_leaves;
  logic [DEPTHS:0] below_first;
  logic counts_valid;
  logic sizes_valid;
  logic capacity_bad;
  logic descriptor_push;

  // Segment lengths
  logic [WINDOWS-1:0][6:0] beats_seen;
  logic [WINDOWS-1:0][6:0] beats_expected;
  logic [WINDOWS-1:0][6:0] beats_expected_next;
  logic [10:0] leaf_count;
  logic length_excess;
  logic length_mismatch;

  // Errors
  logic kind_error_now;
  logic header_error_now;
  logic length_error_now;
  logic capacity_error_now;
  logic schema_error_now;
  logic any_error_now;

  // Broadcast register
  logic [WINDOWS-1:0] beat_valid;
  logic [ENTRIES-1:0] beat_entry;
  logic [WINDOWS-1:0] window_ready;
  logic [WINDOWS-1:0] window_taking;
  logic [WINDOWS-1:0] ready_seen;
  logic [WINDOWS-1:0] taking_seen;
  logic [WINDOWS-1:0] window_certain;
  logic beat_accepted;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] class_certain;
  logic [ENTRIES-1:0] class_fast;
  logic [ENTRIES-1:0] class_slow;
  logic [ENTRIES-1:0] pick_certain;
  logic [ENTRIES-1:0] pick_fast;
  logic [ENTRIES-1:0] pick_slow;
  logic [ENTRIES-1:0] pick;
  logic [511:0] pick_data;
  logic [WINDOWS-1:0] pick_window;

  // Descriptor queue
  logic [QUEUE-1:0] queue_valid;
  logic queue_write;
  logic queue_write_pointer;
  logic queue_read_pointer;
  logic [10:0] queue_rows [QUEUE];
  logic [3:0] queue_repetition [QUEUE];
  logic [DEPTHS-1:0][31:0] queue_first [QUEUE];
  logic [DEPTHS-1:0][31:0] queue_last [QUEUE];
  logic [2:0] queue_depth [QUEUE];
  logic [3:0] queue_list_nullable [QUEUE];
  logic queue_leaf_nullable [QUEUE];
  logic queue_pop;

  assign buffer_clear = datapath_reset | drain;

  // Halt comes from the register block across the die. It is taken a cycle
  // late, which is harmless because a stager error stops the stager at once.
  always_ff @(posedge clk) begin
    if (!core_reset_n || buffer_clear) begin
      halt_seen <= 1'b0;
    end else begin
      halt_seen <= halt;
    end
  end

  assign frozen = stopped | halt_seen;

  // Window of the beat at the port, kept with the beat as a one-hot word
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      port_window[w] = (s_ingest_tuser == WINDOW_KIND[w]);
    end
  end

  // Port acceptance and buffer occupancy
  assign port_accept = s_ingest_tvalid & s_ingest_tready;
  assign entry_load = load_select & {ENTRIES{s_ingest_tvalid}};
  assign entry_release = header_release | (beat_entry & {ENTRIES{beat_accepted}});

  always_comb begin
    entry_valid_next = (entry_valid & ~entry_release) | entry_load;
    if (buffer_clear) begin
      entry_valid_next = '0;
    end
  end

  // The lowest free entry takes the next beat. Its select is registered, so the
  // pins drive the data registers through a plain load enable.
  always_comb begin
    load_select_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid_next[i]) begin
        load_select_next = '0;
        load_select_next[i] = 1'b1;
      end
    end
  end

  assign open_batch_next = port_accept ? !s_ingest_tlast : open_batch;

  // During a soft reset the port only swallows the rest of an open batch.
  always_comb begin
    if (drain) begin
      tready_next = open_batch_next;
    end else begin
      tready_next = !datapath_reset && ingest_enable && !stopped && !(&entry_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s_ingest_tready <= 1'b0;
      load_select <= '0;
      open_batch <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      s_ingest_tready <= tready_next;
      load_select <= (tready_next && !drain) ? load_select_next : '0;
      open_batch <= open_batch_next;
      drain_done <= drain && !open_batch_next;
    end
  end

  // The schema is taken with each beat, so a header sees SCHEMA as it was
  // when the port accepted it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (load_select[i]) begin
        entry_data[i] <= s_ingest_tdata;
        entry_schema[i] <= {schema_leaf_nullable, schema_list_nullable, schema_depth};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
      entry_decoded <= '0;
      entry_older <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_window[i] <= '0;
      end
      entry_header <= '0;
      entry_segment <= '0;
      entry_last <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_load[i]) begin
          entry_window[i] <= port_window;
          entry_header[i] <= (s_ingest_tuser == KIND_HEADER);
          entry_segment[i] <= |port_window;
          entry_last[i] <= s_ingest_tlast;
          entry_decoded[i] <= 1'b0;
          for (int j = 0; j < ENTRIES; j++) begin
            entry_older[i][j] <= 1'b0;
            if (j != i) begin
              entry_older[j][i] <= 1'b1;
            end
          end
        end else if (decode_target[i] && segment_fire) begin
          entry_decoded[i] <= 1'b1;
        end
      end
    end
  end

  // Oldest undecoded beat
  assign undecoded = entry_valid & ~entry_decoded;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      decode_target[i] = undecoded[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && undecoded[j] && entry_older[j][i]) begin
          decode_target[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    decode_window = '0;
    decode_is_header = 1'b0;
    decode_is_segment = 1'b0;
    decode_last = 1'b0;
    decode_schema = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      decode_window = decode_window | (entry_window[i] & {WINDOWS{decode_target[i]}});
      decode_is_header = decode_is_header | (entry_header[i] & decode_target[i]);
      decode_is_segment = decode_is_segment | (entry_segment[i] & decode_target[i]);
      decode_last = decode_last | (entry_last[i] & decode_target[i]);
      decode_schema = decode_schema | (entry_schema[i] & {8{decode_target[i]}});
    end
  end

  assign decode_depth = decode_schema[2:0];

  assign decode_present = |decode_target && !frozen;
  assign decode_is_invalid = !decode_is_header && !decode_is_segment;

  // A header waits until the previous batch has been pushed and checked.
  assign header_capture = decode_present && decode_is_header && !in_batch
                          && !descriptor_pending && !end_pending;
  assign segment_fire = decode_present && decode_is_segment && in_batch;
  assign header_release = decode_target & {ENTRIES{header_capture}};

  // Decode errors
  assign kind_error_now = decode_present && decode_is_invalid;
  assign header_error_now = decode_present && ((decode_is_header && in_batch)
                                               || (decode_is_segment && !in_batch));
  assign schema_error_now = header_capture && (decode_depth == 3'd0 || decode_depth > 3'd4);

  // Batch state
  always_ff @(posedge clk) begin
    if (!core_reset_n || datapath_reset) begin
      in_batch <= 1'b0;
      end_pending <= 1'b0;
      beats_seen <= '0;
    end else begin
      if (header_capture) begin
        in_batch <= !decode_last;
        beats_seen <= '0;
      end else if (segment_fire) begin
        in_batch <= !decode_last;
        for (int w = 0; w < WINDOWS; w++) begin
          if (decode_window[w]) begin
            beats_seen[w] <= beats_seen[w] + 7'd1;
          end
        end
      end
      if ((header_capture || segment_fire) && decode_last) begin
        end_pending <= 1'b1;
      end else if (end_pending && sizes_valid && !frozen) begin
        end_pending <= 1'b0;
      end
    end
  end

  // Header capture
  always_comb begin
    logic [511:0] header_beat;
    header_beat = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      header_beat = header_beat | (entry_data[i] & {512{decode_target[i]}});
    end
    captured_rows_next = header_beat[31:0];
    captured_repetition_next = header_beat[35:32];
    for (int d = 0; d < DEPTHS; d++) begin
      captured_first_next[d] = header_beat[64 + 64 * d +: 32];
      captured_last_next[d] = header_beat[96 + 64 * d +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (header_capture) begin
      captured_rows <= captured_rows_next;
      captured_repetition <= captured_repetition_next;
      captured_first <= captured_first_next;
      captured_last <= captured_last_next;
      captured_depth <= decode_depth;
      captured_list_nullable <= decode_schema[6:3];
      captured_leaf_nullable <= decode_schema[7];
    end
  end

  // Sizing: list counts in the cycle after capture, then the capacity check
  // and the expected segment lengths, which the length checks use from the
  // cycle after that
  always_ff @(posedge clk) begin
    if (!core_reset_n || datapath_reset) begin
      context_stage <= 2'd0;
      descriptor_pending <= 1'b0;
    end else begin
      if (header_capture) begin
        context_stage <= 2'd1;
        descriptor_pending <= 1'b1;
      end else if (context_stage == 2'd1 || context_stage == 2'd2) begin
        context_stage <= context_stage + 2'd1;
      end
      if (descriptor_push) begin
        descriptor_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_stage == 2'd1) begin
      for (int d = 0; d < DEPTHS; d++) begin
        logic [32:0] difference;
        difference = {1'b0, captured_last[d]} - {1'b0, captured_first[d]};
        child_count[d] <= difference[10:0];
        child_over_lists[d] <= difference[31:0] > 32'(MAX_LISTS);
        child_over_leaves[d] <= difference[31:0] > 32'(MAX_LEAVES);
        child_below_first[d] <= difference[32];
      end
    end
  end

  // Depth 0 counts rows, which the header gives directly
  assign list_count = {child_count, captured_rows[10:0]};
  assign over_lists = {child_over_lists, captured_rows > 32'(MAX_LISTS)};
  assign over_leaves = {child_over_leaves, 1'b0};
  assign below_first = {child_below_first, 1'b0};

  assign counts_valid = context_stage[1];
  assign sizes_valid = (context_stage == 2'd3);

  always_comb begin
    capacity_bad = 1'b0;
    leaf_count = '0;
    for (int m = 0; m <= DEPTHS; m++) begin
      if (m < int'(captured_depth)) begin
        capacity_bad = capacity_bad || over_lists[m];
      end
      if (m == int'(captured_depth)) begin
        capacity_bad = capacity_bad || over_leaves[m];
        leaf_count = list_count[m];
      end
      if (m >= 1 && m <= int'(captured_depth)) begin
        capacity_bad = capacity_bad || below_first[m];
      end
    end
  end

  // Expected beats of each segment
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      beats_expected_next[d] = '0;
      beats_expected_next[4 + d] = '0;
      if (d < int'(captured_depth)) begin
        beats_expected_next[d] = 7'((list_count[d] + 11'd16) >> 4);
        if (captured_list_nullable[d]) begin
          beats_expected_next[4 + d] = bitmap_beats(list_count[d]);
        end
      end
    end
    beats_expected_next[8] = captured_leaf_nullable ? bitmap_beats(leaf_count) : 7'd0;
    beats_expected_next[VALUE_WINDOW] = value_beats(leaf_count);
  end

  always_ff @(posedge clk) begin
    if (context_stage == 2'd2) begin
      beats_expected <= beats_expected_next;
    end
  end

  function automatic logic [6:0] bitmap_beats(input logic [10:0] count);
    if (count == 11'd0) begin
      return 7'd0;
    end else if (count > 11'd512) begin
      return 7'd2;
    end
    return 7'd1;
  endfunction

  function automatic logic [6:0] value_beats(input logic [10:0] count);
    return 7'((count + 11'd15) >> 4);
  endfunction

  always_comb begin
    length_excess = 1'b0;
    length_mismatch = 1'b0;
    for (int w = 0; w < WINDOWS; w++) begin
      length_excess = length_excess || (beats_seen[w] > beats_expected[w]);
      length_mismatch = length_mismatch || (beats_seen[w] != beats_expected[w]);
    end
  end

  // Sizing errors are judged once the counts are known
  assign capacity_error_now = !frozen && counts_valid && descriptor_pending && capacity_bad;
  assign length_error_now = !frozen && sizes_valid && !capacity_bad
                            && (length_excess || (end_pending && length_mismatch));
  assign descriptor_push = !stopped && counts_valid && descriptor_pending && !capacity_bad
                           && !(&queue_valid);

  assign any_error_now = kind_error_now || header_error_now || schema_error_now
                         || capacity_error_now || length_error_now;

  always_ff @(posedge clk) begin
    if (!core_reset_n || datapath_reset) begin
      stopped <= 1'b0;
      error_kind <= 1'b0;
      error_header <= 1'b0;
      error_length <= 1'b0;
      error_capacity <= 1'b0;
      error_schema <= 1'b0;
    end else begin
      stopped <= stopped || any_error_now;
      error_kind <= kind_error_now;
      error_header <= header_error_now;
      error_length <= length_error_now;
      error_capacity <= capacity_error_now;
      error_schema <= schema_error_now;
    end
  end

  // Window handshakes
  assign window_ready = {value_beat_ready, bitmap_beat_ready, offset_beat_ready};
  assign window_taking = beat_valid & window_ready;
  assign beat_accepted = |window_taking;

  always_ff @(posedge clk) begin
    if (!core_reset_n || buffer_clear) begin
      ready_seen <= '0;
      taking_seen <= '0;
    end else begin
      ready_seen <= window_ready;
      taking_seen <= window_taking;
    end
  end

  // A beat may be offered once it is decoded, or in its decode cycle. Beats
  // for one window always fall in the same class below and decode in order,
  // so taking the oldest of a class keeps each window's beats in order.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = entry_valid[i] && entry_segment[i]
                     && (entry_decoded[i] || (decode_target[i] && in_batch && !frozen));
    end
  end

  // Offer classes. The choice uses each window's ready of the previous cycle,
  // to keep the ready wires from across the block off the 512-bit select. A
  // window's ready falls only when it takes a beat, so a window that was ready,
  // took nothing then and is not offered a beat now is certain to take the
  // next offer. Other offers are a guess that the window frees its staging
  // register in time. The value and bitmap windows write a beat in two cycles,
  // so they are guessed first. A window offered a beat now may be taking it,
  // so it gets no offer in the next cycle.
  assign window_certain = ready_seen & ~taking_seen & ~beat_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic certain;
      logic open;
      logic fast;
      certain = |(entry_window[i] & window_certain);
      open = !(|(entry_window[i] & beat_valid));
      fast = |(entry_window[i] & FAST_WINDOWS);
      class_certain[i] = candidate[i] && certain;
      class_fast[i] = candidate[i] && open && !certain && fast;
      class_slow[i] = candidate[i] && open && !certain && !fast;
    end
  end

  always_comb begin
    pick_certain = oldest(class_certain);
    pick_fast = oldest(class_fast);
    pick_slow = oldest(class_slow);
    if (|class_certain) begin
      pick = pick_certain;
    end else if (|class_fast) begin
      pick = pick_fast;
    end else begin
      pick = pick_slow;
    end
  end

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] members);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = members[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && members[j] && entry_older[j][i]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    pick_data = '0;
    pick_window = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_data = pick_data | (entry_data[i] & {512{pick[i]}});
      pick_window = pick_window | (entry_window[i] & {WINDOWS{pick[i]}});
    end
  end

  // The broadcast register is reloaded every cycle. An offer that is not taken
  // is simply dropped, because its beat stays in the buffer until a window
  // takes it.
  always_ff @(posedge clk) begin
    if (!core_reset_n || buffer_clear) begin
      beat_valid <= '0;
      beat_entry <= '0;
    end else begin
      beat_valid <= frozen ? '0 : pick_window;
      beat_entry <= frozen ? '0 : pick;
    end
  end

  always_ff @(posedge clk) begin
    if (|pick) begin
      beat_data <= pick_data;
    end
  end

  assign offset_beat_valid = beat_valid[3:0];
  assign bitmap_beat_valid = beat_valid[8:4];
  assign value_beat_valid = beat_valid[VALUE_WINDOW];

  // Descriptor queue, two entries, filled from the header unit
  assign queue_write = descriptor_push;
  assign queue_pop = header_valid && header_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n || datapath_reset) begin
      queue_valid <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_valid[queue_write_pointer] <= 1'b1;
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_valid[queue_read_pointer] <= 1'b0;
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_write && queue_write_pointer == 1'(q)) begin
        queue_rows[q] <= list_count[0];
        queue_repetition[q] <= captured_repetition;
        queue_first[q] <= captured_first;
        queue_last[q] <= captured_last;
        queue_depth[q] <= captured_depth;
        queue_list_nullable[q] <= captured_list_nullable;
        queue_leaf_nullable[q] <= captured_leaf_nullable;
      end
    end
  end

  assign header_valid = queue_valid[queue_read_pointer];
  assign header_rows = queue_rows[queue_read_pointer];
  assign header_first_repetition = queue_repetition[queue_read_pointer];
  assign header_first_offset = queue_first[queue_read_pointer];
  assign header_last_offset = queue_last[queue_read_pointer];
  assign header_depth = queue_depth[queue_read_pointer];
  assign header_list_nullable = queue_list_nullable[queue_read_pointer];
  assign header_leaf_nullable = queue_leaf_nullable[queue_read_pointer];

  assign stager_idle = !(|entry_valid) && !(|beat_valid) && !in_batch && !descriptor_pending
                       && !end_pending && !(|queue_valid) && !open_batch;

endmodule
