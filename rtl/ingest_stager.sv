// Ingest stager. Beats from the ingest port land in a six-entry buffer at the
// pins and are decoded in arrival order against their batch header, with the
// kind of a beat read from one register at the tuser pins in the cycle after
// it arrives. Each beat is then offered to its window through one broadcast
// register, out of arrival order across windows and in order within one, so a
// window that is busy writing its SRAM never holds up the others. Headers are
// sized, checked and queued for the walker over the four cycles after their
// decode.
module ingest_stager
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic drain,
  input  logic drain_request,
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

  localparam int ENTRIES = 6;
  localparam int WINDOWS = 10;
  localparam int VALUE_WINDOW = 9;
  localparam int QUEUE = 2;
  localparam int KINDS = 16;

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

  // Header sizing steps after the capture: the differences in parts, then
  // their borrows and the capacity checks, then the expected segment lengths,
  // then the length checks
  localparam logic [2:0] STAGE_PARTS = 3'd1;
  localparam logic [2:0] STAGE_CHECK = 3'd2;
  localparam logic [2:0] STAGE_COUNTS = 3'd3;
  localparam logic [2:0] STAGE_SIZES = 3'd4;

  // Parts of the 32-bit differences. The count takes the low 11 bits, the
  // lowest part and five bits of the next. A part's bits from 2048 up to bit
  // 31 put a count over any limit.
  localparam int PART_BITS = 6;
  localparam int PARTS = (32 + PART_BITS - 1) / PART_BITS;
  localparam int GROUPS = PARTS / 2;
  localparam logic [PARTS-1:0][PART_BITS-1:0] UPPER_MASK = {
    6'b000011, 6'b111111, 6'b111111, 6'b111111, 6'b100000, 6'b000000
  };

  // The offer is chosen once for each quarter of the broadcast register
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 512 / SLICES;

  // Beat buffer
  logic [511:0] entry_data [ENTRIES];
  logic [WINDOWS-1:0] entry_window [ENTRIES];
  logic [ENTRIES-1:0] entry_header;
  logic [ENTRIES-1:0] entry_segment;
  logic [ENTRIES-1:0] entry_fast;
  logic [7:0] entry_schema [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_decoded;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;
  logic [ENTRIES-1:0] load_select;

  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_next;
  logic [ENTRIES-1:0] fresh;

  // Sideband of the beat taken at the last edge
  logic [3:0] port_kind;
  logic [WINDOWS-1:0] port_window;
  logic port_header;
  logic port_last;

  // Local reset of everything behind the port guard, a cycle after it
  logic clear_q;

  // Port guard
  logic open_batch;
  logic open_batch_next;
  logic port_accept;
  logic draining;
  logic tready_next;
  logic [ENTRIES-1:0] load_select_next;

  // Decode
  logic frozen;
  logic stopped;
  logic stopped_next;
  logic halt_seen;
  logic in_batch;
  logic in_batch_next;
  logic end_pending;
  logic [ENTRIES-1:0] undecoded;
  logic [ENTRIES-1:0] decode_target;
  logic [ENTRIES-1:0] decode_target_next;
  logic [ENTRIES-1:0] decode_kept;
  logic [ENTRIES-1:0] arrival_next;
  logic take_load;
  logic [ENTRIES-1:0] decode_rest;
  logic decode_advance;
  logic decode_any;
  logic decode_arrival;
  logic [WINDOWS-1:0] kept_window;
  logic [WINDOWS-1:0] kept_window_next;
  logic kept_header;
  logic kept_header_next;
  logic kept_segment;
  logic kept_segment_next;
  logic kept_last;
  logic kept_last_next;
  logic [ENTRIES-1:0] schema_bad_next;
  logic decode_schema_bad;
  logic decode_present;
  logic [WINDOWS-1:0] decode_window;
  logic decode_last;
  logic [7:0] decode_schema;
  logic [2:0] decode_depth;
  logic decode_is_header;
  logic decode_is_segment;
  logic decode_is_invalid;
  logic header_open;
  logic header_capture;
  logic segment_fire;
  logic [ENTRIES-1:0] header_release;

  // Header unit
  logic [2:0] context_stage;
  logic [2:0] context_stage_next;
  logic descriptor_pending;
  logic descriptor_pending_next;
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
  logic parts_load;
  logic check_load;
  logic check_clk;
  logic [DEPTHS-1:0][10:0] count_parts;
  logic [DEPTHS-1:0][GROUPS-1:0][1:0] group_borrow;
  logic [DEPTHS-1:0][GROUPS-1:0][1:0] group_upper;
  logic [DEPTHS-1:0][10:0] child_count;
  logic [DEPTHS:0][10:0] list_count;
  logic counts_valid;
  logic sizes_valid;
  logic [DEPTHS-1:0] over_lists_next;
  logic [DEPTHS-1:0] over_leaves_next;
  logic [DEPTHS-1:0] below_first_next;
  logic [7:0] capacity_bad_next;
  logic [7:0] capacity_bad_depth;
  logic capacity_bad;
  logic repetition_bad;
  logic [10:0] leaf_count_next;
  logic [10:0] leaf_count;
  logic descriptor_push;

  // Segment lengths
  logic [WINDOWS-1:0][6:0] beats_seen;
  logic [WINDOWS-1:0][6:0] beats_expected;
  logic [WINDOWS-1:0][6:0] beats_expected_next;
  logic expected_load;
  logic expected_clk;
  logic length_excess;
  logic length_mismatch;

  // Errors
  logic kind_error_now;
  logic header_error_now;
  logic repetition_error_now;
  logic length_error_now;
  logic capacity_error_now;
  logic schema_error_now;
  logic any_error_now;

  // Broadcast register
  logic [WINDOWS-1:0] beat_valid;
  logic [ENTRIES-1:0] beat_entry;
  logic [WINDOWS-1:0] window_ready;
  logic [WINDOWS-1:0] window_open;
  logic beat_accepted;
  logic [ENTRIES-1:0] entry_taken;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] value_next;
  logic [ENTRIES-1:0] offerable_next;
  logic [ENTRIES-1:0] target_segment_next;
  logic [ENTRIES-1:0] busy_next;
  logic [ENTRIES-1:0] member_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] beaten_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_window;
  logic [KINDS-1:0] arrival_wins_next;
  logic [SLICES-1:0][ENTRIES-1:0] slice_pick;
  logic [ENTRIES-1:0] pick;
  logic [WINDOWS-1:0] pick_window;

  // Descriptor queue
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_valid_next;
  logic [QUEUE-1:0] queue_valid_kept;
  logic [QUEUE-1:0] queue_valid_popped;
  logic [QUEUE-1:0] fill_kept;
  logic [QUEUE-1:0] fill_popped;
  logic header_valid_kept;
  logic header_valid_popped;
  logic queue_read_pointer_next;
  logic queue_write;
  logic [QUEUE-1:0] queue_fill;
  logic [QUEUE-1:0] queue_fill_next;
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

  always_ff @(posedge clk) begin
    clear_q <= ~core_reset_n | datapath_reset | drain;
  end

  // Halt comes from the register block across the die. It is taken a cycle
  // late, which is harmless because a stager error stops the stager at once.
  always_ff @(posedge clk) begin
    if (clear_q) begin
      halt_seen <= 1'b0;
    end else begin
      halt_seen <= halt;
    end
  end

  assign frozen = stopped | halt_seen;

  // Sideband at the pins. Each tuser pin drives this register alone, and the
  // beat's kind is decoded from it in the cycle after the beat is taken. The
  // beat's last flag is the complement of open_batch, which the port guard has
  // just loaded from tlast.
  always_ff @(posedge clk) begin
    port_kind <= s_ingest_tuser;
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      port_window[w] = (port_kind == WINDOW_KIND[w]);
    end
  end

  assign port_header = (port_kind == KIND_HEADER);
  assign port_last = !open_batch;

  // Entries loaded at the last edge, whose kind is still in the pins' register
  always_ff @(posedge clk) begin
    if (clear_q) begin
      fresh <= '0;
    end else begin
      fresh <= load_select;
    end
  end

  // Port acceptance and buffer occupancy. The beat is written under the load
  // select alone; only the valid flag waits for tvalid.
  assign port_accept = s_ingest_tvalid & s_ingest_tready;
  assign entry_load = load_select & {ENTRIES{s_ingest_tvalid}};
  assign entry_release = header_release | entry_taken;
  assign entry_valid_next = (entry_valid & ~entry_release) | entry_load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (load_select[i]) begin
          older_next[i][j] = 1'b0;
        end else if (load_select[j] && j != i) begin
          older_next[i][j] = 1'b1;
        end else begin
          older_next[i][j] = entry_older[i][j];
        end
      end
    end
  end

  // The lowest free entry takes the next beat. Its select is registered, so
  // it can gate the clock of the data registers at the pins. The window
  // handshake and the port's tvalid come late: the select is found for each
  // of their outcomes, and a beat taken by a window always leaves an entry
  // free, so the handshake only picks between two selects and forces tready.
  // tvalid makes the last choice, a gate before the registers.
  always_comb begin
    logic [ENTRIES-1:0] free_kept;
    logic [ENTRIES-1:0] free_loaded;
    logic [1:0][ENTRIES-1:0] free_left;
    logic [1:0][ENTRIES-1:0] free_taken;
    logic [1:0][ENTRIES-1:0] lowest_left;
    logic [1:0][ENTRIES-1:0] lowest_taken;
    logic [1:0] ready_for;
    logic [1:0][ENTRIES-1:0] select_for;
    logic port_open;
    free_kept = ~entry_valid | header_release;
    free_loaded = free_kept & ~load_select;
    free_left = {free_loaded, free_kept};
    free_taken = {free_loaded | beat_entry, free_kept | beat_entry};
    for (int c = 0; c < 2; c++) begin
      lowest_left[c] = '0;
      lowest_taken[c] = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (free_left[c][i]) begin
          lowest_left[c] = '0;
          lowest_left[c][i] = 1'b1;
        end
        if (free_taken[c][i]) begin
          lowest_taken[c] = '0;
          lowest_taken[c][i] = 1'b1;
        end
      end
    end
    port_open = !drain && !drain_request && !datapath_reset && ingest_enable && !stopped;
    for (int c = 0; c < 2; c++) begin
      ready_for[c] = port_open && (beat_accepted || |free_left[c]);
      if (!port_open) begin
        select_for[c] = '0;
      end else if (beat_accepted) begin
        select_for[c] = lowest_taken[c];
      end else begin
        select_for[c] = lowest_left[c];
      end
    end
    if (drain || drain_request) begin
      tready_next = open_batch_next;
    end else begin
      tready_next = s_ingest_tvalid ? ready_for[1] : ready_for[0];
    end
    load_select_next = s_ingest_tvalid ? select_for[1] : select_for[0];
  end

  assign open_batch_next = port_accept ? !s_ingest_tlast : open_batch;

  // During a soft reset the port only swallows the rest of an open batch. The
  // port guard follows the datapath reset and the drain at once, while the
  // buffer behind it is cleared a cycle later. tready is registered, so it
  // already follows the register block's request, a cycle ahead of the drain,
  // or the port would take a new header in the soft reset's first cycle.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s_ingest_tready <= 1'b0;
      load_select <= '0;
      open_batch <= 1'b0;
      draining <= 1'b0;
    end else begin
      s_ingest_tready <= tready_next;
      load_select <= load_select_next;
      open_batch <= open_batch_next;
      draining <= drain;
    end
  end

  // The drain is done once no batch is open. It is formed after the
  // registers, so tlast and tvalid stop at open_batch.
  assign drain_done = draining && !open_batch;

  // Each entry loads through clock gates of its own, enabled by registers. The
  // schema is taken with each beat, so a header sees SCHEMA as it was when the
  // port accepted it. The beat has a gate for each slice, since the slices lie
  // under their own stretches of the ingest pins, and the schema, which lies by
  // the register block, has one of its own.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [511:0] data;
    logic schema_clk;
    logic [7:0] schema;
    logic kind_load;
    logic kind_clk;
    logic header;
    logic last;
    logic [WINDOWS-1:0] window;
    logic segment;
    logic fast;

    // Beat and schema
    for (genvar s = 0; s < SLICES; s++) begin : g_part
      logic data_clk;
      logic [SLICE_BITS-1:0] word;

      clock_gate_strong u_clock_gate_data (
        .clk(clk),
        .enable(load_select[i]),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        word <= s_ingest_tdata[SLICE_BITS * s +: SLICE_BITS];
      end

      assign data[SLICE_BITS * s +: SLICE_BITS] = word;
    end

    clock_gate u_clock_gate_schema (
      .clk(clk),
      .enable(load_select[i]),
      .test_enable(scan_en),
      .gated_clk(schema_clk)
    );

    always_ff @(posedge schema_clk) begin
      schema <= {schema_leaf_nullable, schema_list_nullable, schema_depth};
    end

    // Kind and last flag, copied from the pins a cycle after the beat
    assign kind_load = fresh[i] | clear_q;

    clock_gate u_clock_gate_kind (
      .clk(clk),
      .enable(kind_load),
      .test_enable(scan_en),
      .gated_clk(kind_clk)
    );

    always_ff @(posedge kind_clk) begin
      if (clear_q) begin
        header <= 1'b0;
        last <= 1'b0;
        window <= '0;
        segment <= 1'b0;
        fast <= 1'b0;
      end else begin
        header <= port_header;
        last <= port_last;
        window <= port_window;
        segment <= |port_window;
        fast <= |(port_window & FAST_WINDOWS);
      end
    end

    assign entry_data[i] = data;
    assign entry_schema[i] = schema;
    assign entry_header[i] = fresh[i] ? port_header : header;
    assign entry_last[i] = fresh[i] ? port_last : last;
    assign entry_window[i] = fresh[i] ? port_window : window;
    assign entry_segment[i] = fresh[i] ? |port_window : segment;
    assign entry_fast[i] = fresh[i] ? |(port_window & FAST_WINDOWS) : fast;
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      entry_valid <= '0;
      entry_decoded <= '0;
      entry_older <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_older <= older_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (load_select[i]) begin
          entry_decoded[i] <= 1'b0;
        end else if (decode_target[i] && segment_fire) begin
          entry_decoded[i] <= 1'b1;
        end
      end
    end
  end

  // Oldest undecoded beat, kept in a register. When it is decoded the next
  // oldest takes its place, or the beat arriving now if none is left.
  assign undecoded = entry_valid & ~entry_decoded;
  assign decode_rest = undecoded & ~decode_target;
  assign decode_advance = segment_fire | header_capture;

  always_comb begin
    if (decode_advance) begin
      decode_kept = oldest(decode_rest);
      take_load = !(|decode_rest);
    end else begin
      decode_kept = decode_target;
      take_load = !(|undecoded);
    end
    arrival_next = load_select & {ENTRIES{take_load && s_ingest_tvalid}};
    decode_target_next = decode_kept | arrival_next;
  end

  // The decode's class and checks are set up with the target, so the error
  // logic starts from registers rather than from the target's wide select. A
  // beat decoded as it arrives takes them from the pins' register instead.
  always_comb begin
    logic depth_bad;
    kept_window_next = '0;
    kept_header_next = 1'b0;
    kept_segment_next = 1'b0;
    kept_last_next = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      kept_window_next = kept_window_next | (entry_window[i] & {WINDOWS{decode_kept[i]}});
      kept_header_next = kept_header_next | (entry_header[i] & decode_kept[i]);
      kept_segment_next = kept_segment_next | (entry_segment[i] & decode_kept[i]);
      kept_last_next = kept_last_next | (entry_last[i] & decode_kept[i]);
      depth_bad = (entry_schema[i][2:0] == 3'd0) || (entry_schema[i][2:0] > 3'd4);
      if (load_select[i]) begin
        depth_bad = (schema_depth == 3'd0) || (schema_depth > 3'd4);
      end
      schema_bad_next[i] = depth_bad;
    end
  end

  // The schema flag leaves tvalid out, as it is only read along with a target
  always_ff @(posedge clk) begin
    if (clear_q) begin
      decode_target <= '0;
      decode_any <= 1'b0;
      decode_arrival <= 1'b0;
      kept_window <= '0;
      kept_header <= 1'b0;
      kept_segment <= 1'b0;
      kept_last <= 1'b0;
      decode_schema_bad <= 1'b0;
    end else begin
      decode_target <= decode_target_next;
      decode_any <= |decode_target_next;
      decode_arrival <= |arrival_next;
      kept_window <= kept_window_next;
      kept_header <= kept_header_next;
      kept_segment <= kept_segment_next;
      kept_last <= kept_last_next;
      decode_schema_bad <= |((decode_kept | (load_select & {ENTRIES{take_load}})) & schema_bad_next);
    end
  end

  assign decode_window = kept_window | (port_window & {WINDOWS{decode_arrival}});
  assign decode_is_header = kept_header || (decode_arrival && port_header);
  assign decode_is_segment = kept_segment || (decode_arrival && |port_window);
  assign decode_last = kept_last || (decode_arrival && port_last);

  always_comb begin
    decode_schema = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      decode_schema = decode_schema | (entry_schema[i] & {8{decode_target[i]}});
    end
  end

  assign decode_depth = decode_schema[2:0];

  assign decode_present = decode_any && !frozen;
  assign decode_is_invalid = !decode_is_header && !decode_is_segment;

  // A header waits until the previous batch has been pushed and checked.
  assign header_open = !in_batch && !descriptor_pending && !end_pending;
  assign header_capture = decode_present && decode_is_header && header_open;
  assign segment_fire = decode_present && decode_is_segment && in_batch;
  assign header_release = decode_target & {ENTRIES{header_capture}};

  // Decode errors
  assign kind_error_now = decode_present && decode_is_invalid;
  assign header_error_now = decode_present && ((decode_is_header && in_batch)
                                               || (decode_is_segment && !in_batch));
  assign schema_error_now = header_capture && decode_schema_bad;

  // Batch state
  always_comb begin
    in_batch_next = in_batch;
    if (header_capture || segment_fire) begin
      in_batch_next = !decode_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      in_batch <= 1'b0;
      end_pending <= 1'b0;
      beats_seen <= '0;
    end else begin
      in_batch <= in_batch_next;
      if (header_capture) begin
        beats_seen <= '0;
      end else if (segment_fire) begin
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

  // Header capture. The capture registers follow the decoded beat whenever no
  // header is being sized or checked, so they hold the header from its
  // capture on, and their load does not wait for the decode.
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

  // Each depth's list range lies beside that depth's list reader, so each has a
  // gate of its own, as do the parts and the descriptors below. The row count
  // lies by the first reader and the other fields by the walker, so they are
  // gated apart too.
  logic rows_clk;
  logic captured_clk;

  clock_gate u_clock_gate_rows (
    .clk(clk),
    .enable(header_open),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    captured_rows <= captured_rows_next;
  end

  clock_gate u_clock_gate_captured (
    .clk(clk),
    .enable(header_open),
    .test_enable(scan_en),
    .gated_clk(captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_repetition <= captured_repetition_next;
    captured_depth <= decode_depth;
    captured_list_nullable <= decode_schema[6:3];
    captured_leaf_nullable <= decode_schema[7];
  end

  for (genvar d = 0; d < DEPTHS; d++) begin : g_captured
    logic range_clk;
    logic [31:0] first;
    logic [31:0] last;

    clock_gate_strong u_clock_gate_range (
      .clk(clk),
      .enable(header_open),
      .test_enable(scan_en),
      .gated_clk(range_clk)
    );

    always_ff @(posedge range_clk) begin
      first <= captured_first_next[d];
      last <= captured_last_next[d];
    end

    assign captured_first[d] = first;
    assign captured_last[d] = last;
  end

  // Sizing. Each list count is a 32-bit difference, taken in parts of six
  // bits side by side, each part for both values of the borrow it may get
  // from the part below, with a note of whether it holds bits at 2048 and
  // above. Pairs of parts are joined at once, and in the next cycle the
  // borrows run through the three pairs and the capacity check is made for
  // each depth. The expected segment lengths follow, and the length checks
  // use them from the cycle after that.
  always_comb begin
    context_stage_next = context_stage;
    descriptor_pending_next = descriptor_pending;
    if (header_capture) begin
      context_stage_next = STAGE_PARTS;
      descriptor_pending_next = 1'b1;
    end else if (context_stage != '0 && context_stage != STAGE_SIZES) begin
      context_stage_next = context_stage + 3'd1;
    end
    if (descriptor_push) begin
      descriptor_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      context_stage <= '0;
      descriptor_pending <= 1'b0;
    end else begin
      context_stage <= context_stage_next;
      descriptor_pending <= descriptor_pending_next;
    end
  end

  // Differences in parts
  assign parts_load = (context_stage == STAGE_PARTS);

  for (genvar d = 0; d < DEPTHS; d++) begin : g_parts
    logic parts_clk;
    logic [10:0] count;
    logic [GROUPS-1:0][1:0] borrow_q;
    logic [GROUPS-1:0][1:0] upper_q;

    clock_gate u_clock_gate_parts (
      .clk(clk),
      .enable(parts_load),
      .test_enable(scan_en),
      .gated_clk(parts_clk)
    );

    always_ff @(posedge parts_clk) begin
      logic [PART_BITS*PARTS-1:0] last_wide;
      logic [PART_BITS*PARTS-1:0] first_wide;
      logic [PART_BITS-1:0] count_low;
      logic [1:0][4:0] count_high;
      logic [PARTS-1:0][1:0] borrow;
      logic [PARTS-1:0][1:0] upper;
      last_wide = (PART_BITS * PARTS)'(captured_last[d]);
      first_wide = (PART_BITS * PARTS)'(captured_first[d]);
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < 2; b++) begin
          logic [PART_BITS:0] part;
          part = part_difference(last_wide[PART_BITS * p +: PART_BITS],
                                 first_wide[PART_BITS * p +: PART_BITS], 1'(b));
          if (p == 0 && b == 0) begin
            count_low = part[PART_BITS-1:0];
          end
          if (p == 1) begin
            count_high[b] = part[4:0];
          end
          borrow[p][b] = part[PART_BITS];
          upper[p][b] = part_upper(last_wide[PART_BITS * p +: PART_BITS],
                                   first_wide[PART_BITS * p +: PART_BITS], 1'(b), UPPER_MASK[p], part);
        end
      end
      count <= {count_high[borrow[0][0]], count_low};
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < 2; b++) begin
          if (g > 0 || b == 0) begin
            borrow_q[g][b] <= borrow[2 * g + 1][borrow[2 * g][b]];
            upper_q[g][b] <= upper[2 * g][b] || upper[2 * g + 1][borrow[2 * g][b]];
          end
        end
      end
    end

    assign count_parts[d] = count;
    assign group_borrow[d] = borrow_q;
    assign group_upper[d] = upper_q;
  end

  // The low 11 bits of a difference are its count. The count is over the
  // limit when it or any higher bit is set, and the list range runs backward
  // when the borrow leaves the top part.
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      logic borrow;
      logic upper;
      borrow = 1'b0;
      upper = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        upper = upper || group_upper[d][g][borrow];
        borrow = group_borrow[d][g][borrow];
      end
      over_lists_next[d] = upper || (count_parts[d] > 11'(MAX_LISTS));
      over_leaves_next[d] = upper || (count_parts[d] > 11'(MAX_LEAVES));
      below_first_next[d] = borrow;
    end
  end

  // The capacity check for each value of the batch's depth
  always_comb begin
    logic [DEPTHS:0] lists_over;
    logic [DEPTHS:0] leaves_over;
    logic [DEPTHS:0] backward;
    lists_over = {over_lists_next, captured_rows > 32'(MAX_LISTS)};
    leaves_over = {over_leaves_next, 1'b0};
    backward = {below_first_next, 1'b0};
    for (int depth = 0; depth < 8; depth++) begin
      capacity_bad_next[depth] = 1'b0;
      for (int m = 0; m <= DEPTHS; m++) begin
        if (m < depth) begin
          capacity_bad_next[depth] = capacity_bad_next[depth] || lists_over[m];
        end
        if (m == depth) begin
          capacity_bad_next[depth] = capacity_bad_next[depth] || leaves_over[m];
        end
        if (m >= 1 && m <= depth) begin
          capacity_bad_next[depth] = capacity_bad_next[depth] || backward[m];
        end
      end
    end
  end

  // Borrows and checks
  assign check_load = (context_stage == STAGE_CHECK);

  clock_gate_strong u_clock_gate_check (
    .clk(clk),
    .enable(check_load),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    child_count <= count_parts;
    capacity_bad_depth <= capacity_bad_next;
    repetition_bad <= captured_repetition > {1'b0, captured_depth};
    leaf_count <= leaf_count_next;
  end

  // Depth 0 counts rows, which the header gives directly
  assign list_count = {child_count, captured_rows[10:0]};
  assign capacity_bad = capacity_bad_depth[captured_depth];

  assign counts_valid = (context_stage == STAGE_COUNTS) || (context_stage == STAGE_SIZES);
  assign sizes_valid = (context_stage == STAGE_SIZES);

  always_comb begin
    leaf_count_next = '0;
    for (int m = 0; m <= DEPTHS; m++) begin
      if (m == int'(captured_depth)) begin
        leaf_count_next = (m == 0) ? captured_rows[10:0] : count_parts[m - 1];
      end
    end
  end

  // Expected beats of each segment
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      beats_expected_next[d] = '0;
      beats_expected_next[4 + d] = '0;
      if (d < int'(captured_depth)) begin
        beats_expected_next[d] = 7'(list_count[d] >> 4) + 7'd1;
        if (captured_list_nullable[d]) begin
          beats_expected_next[4 + d] = bitmap_beats(list_count[d]);
        end
      end
    end
    beats_expected_next[8] = captured_leaf_nullable ? bitmap_beats(leaf_count) : 7'd0;
    beats_expected_next[VALUE_WINDOW] = value_beats(leaf_count);
  end

  assign expected_load = (context_stage == STAGE_COUNTS);

  clock_gate_strong u_clock_gate_expected (
    .clk(clk),
    .enable(expected_load),
    .test_enable(scan_en),
    .gated_clk(expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    beats_expected <= beats_expected_next;
  end

  // A part minus a part and a borrow, with the borrow out on top. Each borrow
  // is found from the bits below it directly. Written as two subtractions, it
  // became a subtractor feeding a decrementer, the sizing's longest path.
  function automatic logic [PART_BITS:0] part_difference(input logic [PART_BITS-1:0] minuend,
                                                         input logic [PART_BITS-1:0] subtrahend,
                                                         input logic borrow_in);
    logic [PART_BITS-1:0] borrow_here;
    logic [PART_BITS-1:0] borrow_through;
    logic [PART_BITS:0] borrow;
    borrow_here = ~minuend & subtrahend;
    borrow_through = ~(minuend ^ subtrahend);
    for (int k = 0; k <= PART_BITS; k++) begin
      logic passed;
      borrow[k] = 1'b0;
      passed = 1'b1;
      for (int m = k - 1; m >= 0; m--) begin
        borrow[k] = borrow[k] || (passed && borrow_here[m]);
        passed = passed && borrow_through[m];
      end
      borrow[k] = borrow[k] || (passed && borrow_in);
    end
    return {borrow[PART_BITS], minuend ^ subtrahend ^ borrow[PART_BITS-1:0]};
  endfunction

  // Whether a part's difference has a bit under the mask. Under a mask of low
  // bits the difference is zero exactly when the last value equals the first
  // plus the borrow there, so the flag comes from the operands and not from
  // the difference, whose top bits come last.
  function automatic logic part_upper(input logic [PART_BITS-1:0] minuend,
                                      input logic [PART_BITS-1:0] subtrahend,
                                      input logic borrow_in,
                                      input logic [PART_BITS-1:0] mask,
                                      input logic [PART_BITS:0] difference);
    logic [PART_BITS-1:0] flipped;
    if ((mask & (mask + 1'b1)) != '0) begin
      return (difference[PART_BITS-1:0] & mask) != '0;
    end
    for (int k = 0; k < PART_BITS; k++) begin
      flipped[k] = borrow_in && (&(subtrahend | ~PART_BITS'((1 << k) - 1)));
    end
    return ((minuend ^ subtrahend) & mask) != (flipped & mask);
  endfunction

  function automatic logic [6:0] bitmap_beats(input logic [10:0] count);
    if (count == 11'd0) begin
      return 7'd0;
    end else if (count > 11'd512) begin
      return 7'd2;
    end
    return 7'd1;
  endfunction

  function automatic logic [6:0] value_beats(input logic [10:0] count);
    return 7'(count >> 4) + 7'(count[3:0] != 4'd0);
  endfunction

  always_comb begin
    length_excess = 1'b0;
    length_mismatch = 1'b0;
    for (int w = 0; w < WINDOWS; w++) begin
      length_excess = length_excess || (beats_seen[w] > beats_expected[w]);
      length_mismatch = length_mismatch || (beats_seen[w] != beats_expected[w]);
    end
  end

  // Sizing errors and a first repetition above the depth are judged once the
  // counts are known
  assign capacity_error_now = !frozen && counts_valid && descriptor_pending && capacity_bad;
  assign repetition_error_now = !frozen && counts_valid && descriptor_pending && repetition_bad;
  assign length_error_now = !frozen && sizes_valid && !capacity_bad && !repetition_bad
                            && (length_excess || (end_pending && length_mismatch));
  assign descriptor_push = !stopped && counts_valid && descriptor_pending && !capacity_bad && !repetition_bad
                           && !(&queue_valid);

  assign any_error_now = kind_error_now || header_error_now || repetition_error_now || schema_error_now
                         || capacity_error_now || length_error_now;
  assign stopped_next = stopped || any_error_now;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stopped_next;
    end
  end

  // The error flags leave for the register block, so they follow the datapath
  // reset at once, as the port guard does.
  always_ff @(posedge clk) begin
    if (!core_reset_n || datapath_reset) begin
      error_kind <= 1'b0;
      error_header <= 1'b0;
      error_length <= 1'b0;
      error_capacity <= 1'b0;
      error_schema <= 1'b0;
    end else begin
      error_kind <= kind_error_now;
      error_header <= header_error_now || repetition_error_now;
      error_length <= length_error_now;
      error_capacity <= capacity_error_now;
      error_schema <= schema_error_now;
    end
  end

  // Window handshakes. The port side sees whether the offer is taken, and
  // each entry whether it is taken itself, found apart to keep the late
  // ready wires on small loads.
  assign window_ready = {value_beat_ready, bitmap_beat_ready, offset_beat_ready};
  assign beat_accepted = |(beat_valid & window_ready);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_taken[i] = beat_entry[i] && |(entry_window[i] & window_ready);
    end
  end

  // Offers. A beat may be offered once it is decoded, or in its decode cycle.
  // The choice uses each window's ready of the previous cycle, to keep the
  // ready wires from across the block off the 512-bit select. A window's ready
  // falls only when it takes a beat, so a window that was ready, took nothing
  // then and is not offered a beat now is certain to take the next offer.
  // Other offers are a guess that the window frees its staging register in
  // time. The value and bitmap windows write a beat in two cycles, so they are
  // guessed first. A window offered a beat now may be taking it, so it gets no
  // offer in the next cycle. A value beat goes first of all, even as a guess,
  // because the value window's write port must take a beat every other cycle
  // at the full rate, and the other windows then still get every second
  // cycle. Among the other beats, a certain one goes before a guess, and the
  // oldest goes first within each class, which keeps each window's beats in
  // order.
  //
  // Everything the choice needs is set up a cycle ahead in registers: which
  // beats may be offered (decoded segment beats, and the beat being decoded
  // while a batch is open, less those whose window has an offer now), which
  // beat is arriving, whether a batch is open, and for each pair of entries
  // which one goes first. Each quarter of the broadcast register keeps its own
  // copy, so each choice drives a quarter of the select. A stopped or
  // halted stager may still choose, since the offer registers drop every
  // choice while it is frozen.
  //
  // A beat decoded in the cycle it arrives is the exception, because its kind
  // is only known from the pins' register in that cycle. Every other candidate
  // then is an older decoded beat, so for each kind code we set up whether a
  // beat of that kind would win against them, and the arriving beat's kind
  // reads its flag directly, without the window decode. The entry rows of the
  // pair registers for a beat being loaded are left as they fall and never
  // used.
  assign window_open = window_ready & ~beat_valid;

  always_comb begin
    logic [ENTRIES-1:0] older_member;
    logic older_ready;
    logic older_ready_or_fast;
    logic older_value;
    for (int i = 0; i < ENTRIES; i++) begin
      ready_next[i] = |(entry_window[i] & window_open);
      value_next[i] = entry_window[i][VALUE_WINDOW];
      offerable_next[i] = entry_valid[i] && entry_segment[i] && !entry_taken[i]
                          && (entry_decoded[i] || (decode_target[i] && segment_fire));
      target_segment_next[i] = decode_kept[i] && entry_segment[i];
      for (int j = 0; j < ENTRIES; j++) begin
        same_window[i][j] = |(entry_window[i] & entry_window[j]);
      end
    end

    // Windows offered now are busy in the next cycle
    for (int i = 0; i < ENTRIES; i++) begin
      busy_next[i] = !frozen && |(pick & same_window[i]);
    end
    member_next = (offerable_next | (target_segment_next & {ENTRIES{in_batch_next}})) & ~busy_next;

    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic better;
        logic same;
        better = (value_next[j] && !value_next[i])
                 || (!value_next[j] && !value_next[i] && ready_next[j] && !ready_next[i])
                 || (!value_next[j] && !value_next[i] && !ready_next[j] && !ready_next[i]
                     && entry_fast[j] && !entry_fast[i]);
        same = (value_next[j] && value_next[i])
               || (!value_next[j] && !value_next[i] && (ready_next[j] == ready_next[i])
                   && (ready_next[j] || (entry_fast[j] == entry_fast[i])));
        beaten_next[j][i] = (j != i) && (better || (same && older_next[j][i]));
      end
    end

    // An arriving beat goes first only if no older candidate ranks as high.
    // Codes of no window (the header and 11 to 15) never win.
    older_member = offerable_next & ~busy_next;
    older_ready = |(older_member & ready_next);
    older_ready_or_fast = |(older_member & (ready_next | entry_fast));
    older_value = |(older_member & value_next);
    arrival_wins_next = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (w == VALUE_WINDOW) begin
        arrival_wins_next[WINDOW_KIND[w]] = (frozen || !pick_window[w]) && !older_value;
      end else begin
        arrival_wins_next[WINDOW_KIND[w]] = (frozen || !pick_window[w]) && !older_value
                                            && (!(|older_member)
                                                || (window_open[w] && !older_ready)
                                                || (FAST_WINDOWS[w] && !window_open[w]
                                                    && !older_ready_or_fast));
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [ENTRIES-1:0] member;
    logic in_batch_copy;
    logic [ENTRIES-1:0][ENTRIES-1:0] beaten;
    logic [ENTRIES-1:0] arrival;
    logic [KINDS-1:0] arrival_wins;
    logic [ENTRIES-1:0] member_pick;
    logic arrival_offer;
    logic slice_offer;
    logic [SLICE_BITS-1:0] member_data;
    logic [SLICE_BITS-1:0] arrival_data;
    logic [SLICE_BITS-1:0] slice_data;

    always_ff @(posedge clk) begin
      if (clear_q) begin
        member <= '0;
        in_batch_copy <= 1'b0;
        beaten <= '0;
        arrival <= '0;
        arrival_wins <= '0;
      end else begin
        member <= member_next;
        in_batch_copy <= in_batch_next;
        beaten <= beaten_next;
        arrival <= arrival_next;
        arrival_wins <= arrival_wins_next;
      end
    end

    // Both candidates' data are selected from registers alone, and the
    // arriving beat's kind only picks between them at the end.
    always_comb begin
      arrival_offer = |arrival && in_batch_copy && arrival_wins[port_kind];
      slice_offer = |member || arrival_offer;
      for (int i = 0; i < ENTRIES; i++) begin
        logic overtaken;
        overtaken = 1'b0;
        for (int j = 0; j < ENTRIES; j++) begin
          overtaken = overtaken || (member[j] && beaten[j][i]);
        end
        member_pick[i] = member[i] && !overtaken;
      end
      slice_pick[s] = arrival_offer ? arrival : member_pick;
      member_data = '0;
      arrival_data = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        logic [SLICE_BITS-1:0] entry_slice;
        entry_slice = entry_data[i][SLICE_BITS * s +: SLICE_BITS];
        member_data = member_data | (entry_slice & {SLICE_BITS{member_pick[i]}});
        arrival_data = arrival_data | (entry_slice & {SLICE_BITS{arrival[i]}});
      end
      slice_data = arrival_offer ? arrival_data : member_data;
    end

    // Some entry is picked exactly when some entry may be offered. The offer
    // comes from this slice's own registers and the pins' register, so it is
    // early enough for the clock gates. Each half of the slice has its own,
    // since the halves can lie in different tiles.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic beat_clk;
      logic [SLICE_BITS/2-1:0] beat;

      clock_gate_strong u_clock_gate_beat (
        .clk(clk),
        .enable(slice_offer),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= slice_data[SLICE_BITS / 2 * h +: SLICE_BITS / 2];
      end

      assign beat_data[SLICE_BITS * s + SLICE_BITS / 2 * h +: SLICE_BITS / 2] = beat;
    end
  end

  assign pick = slice_pick[0];

  always_comb begin
    pick_window = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_window = pick_window | (entry_window[i] & {WINDOWS{pick[i]}});
    end
  end

  // The broadcast register is reloaded every cycle. An offer that is not taken
  // is simply dropped, because its beat stays in the buffer until a window
  // takes it.
  always_ff @(posedge clk) begin
    if (clear_q) begin
      beat_valid <= '0;
      beat_entry <= '0;
    end else begin
      beat_valid <= frozen ? '0 : pick_window;
      beat_entry <= frozen ? '0 : pick;
    end
  end

  assign offset_beat_valid = beat_valid[3:0];
  assign bitmap_beat_valid = beat_valid[8:4];
  assign value_beat_valid = beat_valid[VALUE_WINDOW];

  // Descriptor queue, two entries, filled from the header unit. A free slot
  // takes the descriptor as soon as the counts are known, and the push, which
  // waits for the checks, only marks it valid.
  assign queue_write = descriptor_push;

  // The walker's ready comes from across the die, so the queue's next state
  // is worked out for either value of it, and header_ready picks last.
  assign queue_pop = header_valid && header_ready;

  always_comb begin
    queue_valid_kept = queue_valid;
    if (queue_write) begin
      queue_valid_kept[queue_write_pointer] = 1'b1;
    end
    queue_valid_popped = queue_valid_kept;
    if (header_valid) begin
      queue_valid_popped[queue_read_pointer] = 1'b0;
    end
    queue_valid_next = header_ready ? queue_valid_popped : queue_valid_kept;
    queue_read_pointer_next = queue_read_pointer ^ queue_pop;
  end

  // The fill of each slot is a register of its own, set a cycle ahead, so the
  // wide load starts from a register.
  always_comb begin
    logic write_pointer_next;
    logic fill_stage;
    write_pointer_next = queue_write ? !queue_write_pointer : queue_write_pointer;
    fill_stage = (context_stage_next == STAGE_COUNTS || context_stage_next == STAGE_SIZES)
                 && descriptor_pending_next;
    for (int q = 0; q < QUEUE; q++) begin
      fill_kept[q] = fill_stage && !queue_valid_kept[q] && (write_pointer_next == 1'(q));
      fill_popped[q] = fill_stage && !queue_valid_popped[q] && (write_pointer_next == 1'(q));
    end
    queue_fill_next = header_ready ? fill_popped : fill_kept;
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      queue_fill <= '0;
    end else begin
      queue_fill <= queue_fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      queue_valid <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_read_pointer <= queue_read_pointer_next;
      if (queue_write) begin
        queue_write_pointer <= !queue_write_pointer;
      end
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : g_descriptor
    logic rows_clk;
    logic descriptor_clk;
    logic [10:0] rows;
    logic [3:0] repetition;
    logic [DEPTHS-1:0][31:0] first;
    logic [DEPTHS-1:0][31:0] last;
    logic [2:0] depth;
    logic [3:0] list_nullable;
    logic leaf_nullable;

    clock_gate u_clock_gate_rows (
      .clk(clk),
      .enable(queue_fill[q]),
      .test_enable(scan_en),
      .gated_clk(rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      rows <= list_count[0];
    end

    clock_gate u_clock_gate_descriptor (
      .clk(clk),
      .enable(queue_fill[q]),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      repetition <= captured_repetition;
      depth <= captured_depth;
      list_nullable <= captured_list_nullable;
      leaf_nullable <= captured_leaf_nullable;
    end

    for (genvar d = 0; d < DEPTHS; d++) begin : g_range
      logic range_clk;
      logic [31:0] range_first;
      logic [31:0] range_last;

      clock_gate_strong u_clock_gate_range (
        .clk(clk),
        .enable(queue_fill[q]),
        .test_enable(scan_en),
        .gated_clk(range_clk)
      );

      always_ff @(posedge range_clk) begin
        range_first <= captured_first[d];
        range_last <= captured_last[d];
      end

      assign first[d] = range_first;
      assign last[d] = range_last;
    end

    assign queue_rows[q] = rows;
    assign queue_repetition[q] = repetition;
    assign queue_first[q] = first;
    assign queue_last[q] = last;
    assign queue_depth[q] = depth;
    assign queue_list_nullable[q] = list_nullable;
    assign queue_leaf_nullable[q] = leaf_nullable;
  end

  // The head's valid flag is a register of its own, so the walker's start
  // does not wait for the pointer's select.
  always_comb begin
    header_valid_kept = queue_valid_kept[queue_read_pointer];
    header_valid_popped = header_valid ? queue_valid_kept[!queue_read_pointer] : header_valid_kept;
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_ready ? header_valid_popped : header_valid_kept;
    end
  end

  assign header_rows = queue_rows[queue_read_pointer];
  assign header_first_repetition = queue_repetition[queue_read_pointer];
  assign header_first_offset = queue_first[queue_read_pointer];
  assign header_last_offset = queue_last[queue_read_pointer];
  assign header_depth = queue_depth[queue_read_pointer];
  assign header_list_nullable = queue_list_nullable[queue_read_pointer];
  assign header_leaf_nullable = queue_leaf_nullable[queue_read_pointer];

  assign stager_idle = !(|entry_valid) && !(|beat_valid) && !in_batch && !descriptor_pending
                       && !end_pending && !(|queue_valid) && !open_batch;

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

  // Checks on the registers that stand in for decode and offer logic
  logic [ENTRIES-1:0] busy_reference;
  logic [WINDOWS-1:0] window_reference;
  logic header_reference;
  logic segment_reference;
  logic last_reference;
  logic schema_bad_reference;

  always_comb begin
    window_reference = '0;
    header_reference = 1'b0;
    segment_reference = 1'b0;
    last_reference = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      busy_reference[i] = |(entry_window[i] & beat_valid);
      window_reference = window_reference | (entry_window[i] & {WINDOWS{decode_target[i]}});
      header_reference = header_reference | (entry_header[i] & decode_target[i]);
      segment_reference = segment_reference | (entry_segment[i] & decode_target[i]);
      last_reference = last_reference | (entry_last[i] & decode_target[i]);
    end
    schema_bad_reference = decode_depth == 3'd0 || decode_depth > 3'd4;
  end

  a_decode_target : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                     decode_target == oldest(entry_valid & ~entry_decoded));
  a_member : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                              g_slice[0].member == (((entry_valid & entry_segment & entry_decoded)
                                                     | (decode_target & ~g_slice[0].arrival & entry_segment
                                                        & {ENTRIES{in_batch}}))
                                                    & ~busy_reference));
  a_in_batch : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                g_slice[0].in_batch_copy == in_batch);
  a_arrival : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                               g_slice[0].arrival == (decode_target & fresh & {ENTRIES{decode_arrival}}));
  a_arrival_only : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                    decode_arrival |-> decode_target == g_slice[0].arrival);
  a_decode_class : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                    decode_any == |decode_target
                                    && decode_window == window_reference
                                    && decode_is_header == header_reference
                                    && decode_is_segment == segment_reference
                                    && decode_last == last_reference
                                    && (!decode_any || decode_schema_bad == schema_bad_reference));
  a_header_valid : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                    header_valid == queue_valid[queue_read_pointer]);
  a_queue_fill : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                  queue_fill == ({QUEUE{counts_valid && descriptor_pending}}
                                                 & ~queue_valid & (QUEUE'(1) << queue_write_pointer)));
  a_taken : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                             entry_taken == (beat_entry & {ENTRIES{beat_accepted}}));
  a_slices : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                              slice_pick[SLICES - 1] == pick);

endmodule
