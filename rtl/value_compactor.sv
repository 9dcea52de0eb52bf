// Value compactor. Leaf groups from the walker wait in a three-entry queue
// and each one reads its rows from the value window as it leaves the queue.
// The read data pass a read register, one select that aligns lanes and drops
// nulls, the beat packer and a two-entry output queue. The packer keeps the
// age of the oldest value it holds and sends a partial beat before that value
// would miss the port bound. The compactor also releases the window rows
// behind its reads and guards the value port across a soft reset.
module value_compactor
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic drain,
  output logic drain_done,
  input  logic batch_started,
  output logic compactor_idle,

  // Leaf groups from the walker
  input  logic group_valid,
  output logic group_ready,
  input  logic [VALUE_ADDRESS_BITS-1:0] group_address,
  input  logic [SLOTS-1:0] group_mask,
  input  logic group_last,
  input  logic [VALUE_ROW_BITS-1:0] group_next_row,

  // Value window
  output logic [3:0] read_enable,
  output logic [3:0][6:0] read_row,
  input  logic [3:0][63:0] read_data,
  input  logic [VALUE_ROW_BITS-1:0] write_pointer,
  output logic [VALUE_ROW_BITS-1:0] release_pointer,
  output logic release_step,
  input  logic [31:0] walker_row_total,

  // Value stream
  output logic [511:0] m_value_tdata,
  output logic [63:0] m_value_tkeep,
  output logic m_value_tlast,
  output logic m_value_tvalid,
  input  logic m_value_tready
);

  // Ages count cycles since a value's window read, leaving out cycles in
  // which the port holds a beat with tready low. A value must be at the port
  // by age AGE_LIMIT. One sent by the packer at age FLUSH_AGE still makes it,
  // from either entry of the output queue.
  localparam int AGE_LIMIT = 6;
  localparam int FLUSH_AGE = AGE_LIMIT - 2;
  localparam int QUEUE = 3;
  localparam int BEAT_LANES = 16;
  localparam int HELD_LANES = BEAT_LANES - 1;
  localparam int SHIFT_LANES = BEAT_LANES + HELD_LANES;
  localparam int SOURCES = 16;
  localparam int OPEN = 5;
  localparam int RANK_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [SLOTS-1:0] mask;
    logic [SLOTS-1:0][RANK_BITS-1:0] rank;
    logic [3:0] count;
    logic [2:0] lane;
    logic [VALUE_ROW_BITS-1:0] base_row;
    logic last;
    logic [VALUE_ROW_BITS-1:0] next_row;
    logic [VALUE_ROW_BITS-1:0] top_row;
    logic [3:0] needed;
    logic [3:0] both;
    logic [3:0][1:0] low_offset;
    logic [3:0][6:0] low_row;
    logic [3:0][6:0] high_row;
  } group_entry_t;

  function automatic logic [2:0] older(input logic [2:0] age, input logic step);
    return (age == 3'd7) ? age : age + {2'd0, step};
  endfunction

  logic clear;
  logic tick;
  logic counted;
  logic output_full;
  logic stalled;

  // Soft reset and drain clear everything behind the output queue, through
  // a local register. The pipeline moves only while the output queue has a
  // free entry, which is the one stall that goes upstream.
  always_ff @(posedge clk) begin
    clear <= ~core_reset_n | datapath_reset | drain;
  end

  assign tick = ~output_full;
  assign counted = ~m_value_tvalid | m_value_tready;

  // Pipeline flags and the read map, loaded in a tick or a clear
  logic control_load;
  logic control_clk;

  assign control_load = tick | clear;

  clock_gate_strong u_clock_gate_control (
    .clk,
    .enable(control_load),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // Rows of an incoming group. Slot k sits at lane (lane + k) mod 8 of row
  // offset (lane + k) / 8, so a group touches at most three rows and each
  // macro at most two of them. The rows are picked from base + 0, 1 and 2,
  // which are summed beside the need logic. Each slot also gets its rank
  // among the present slots, its place in the compacted group.
  group_entry_t incoming;
  logic [2:0][VALUE_ROW_BITS-1:0] incoming_rows;

  always_comb begin
    logic [23:0] placed;
    logic [3:0][2:0] need;
    logic [2:0][VALUE_ROW_BITS-1:0] row_plus;
    logic [1:0] top_offset;
    logic [3:0] present;
    present = '0;
    for (int k = 0; k < SLOTS; k++) begin
      incoming.rank[k] = RANK_BITS'(present);
      present = present + 4'(group_mask[k]);
    end
    incoming.count = present;
    placed = 24'(group_mask) << group_address[2:0];
    for (int m = 0; m < 4; m++) begin
      for (int o = 0; o < 3; o++) begin
        need[m][o] = placed[8 * o + 2 * m] | placed[8 * o + 2 * m + 1];
      end
    end
    for (int o = 0; o < 3; o++) begin
      row_plus[o] = group_address[VALUE_ADDRESS_BITS-1:3] + VALUE_ROW_BITS'(o);
    end

    incoming.mask = group_mask;
    incoming.lane = group_address[2:0];
    incoming.base_row = group_address[VALUE_ADDRESS_BITS-1:3];
    incoming.last = group_last;
    incoming.next_row = group_next_row;
    for (int m = 0; m < 4; m++) begin
      logic [1:0] low;
      logic [1:0] high;
      low = need[m][0] ? 2'd0 : (need[m][1] ? 2'd1 : 2'd2);
      high = need[m][2] ? 2'd2 : (need[m][1] ? 2'd1 : 2'd0);
      incoming.needed[m] = |need[m];
      incoming.both[m] = (need[m][0] & need[m][1]) | (need[m][1] & need[m][2]);
      incoming.low_offset[m] = low;
      incoming.low_row[m] = row_plus[low][6:0];
      incoming.high_row[m] = row_plus[high][6:0];
    end
    top_offset = (|placed[23:16]) ? 2'd2 : ((|placed[15:8]) ? 2'd1 : 2'd0);
    incoming.top_row = row_plus[top_offset];
    incoming_rows = row_plus;
  end

  // Group queue, head in entry 0. An entry learns that its rows are written
  // one cycle after it arrives, and three entries keep one group a cycle
  // going through that delay.
  group_entry_t queue [QUEUE];
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_written;
  logic [QUEUE-1:0] written_now;
  logic [1:0] queue_count;
  logic push;
  logic pop;

  assign push = group_valid & group_ready;

  // A row is written when it lies before the write pointer, counted from the
  // release pointer, which no queued group that reads is behind. Row numbers
  // cover every row in flight, so a group a whole ring or more ahead of the
  // write pointer is never taken for a written one. A group without values
  // that closes a batch keeps the batch's first row, which can lie behind the
  // release pointer, but it reads nothing. The three compares below stand in for
  // the two distances from the release pointer: the row and the write pointer
  // either sit on the same side of it, and then the plain order decides, or
  // the one that does not wrap comes first.
  logic write_unwrapped;

  assign write_unwrapped = write_pointer >= release_pointer;

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      logic top_unwrapped;
      top_unwrapped = queue[e].top_row >= release_pointer;
      if (top_unwrapped == write_unwrapped) begin
        written_now[e] = queue[e].top_row < write_pointer;
      end else begin
        written_now[e] = top_unwrapped;
      end
    end
  end

  always_comb begin
    queue_count = '0;
    for (int e = 0; e < QUEUE; e++) begin
      queue_count = queue_count + 2'(queue_valid[e]);
    end
  end

  // Each entry's next state is settled both for a pop and without one, and
  // the pop, which comes late, picks. A push lands in the first free entry
  // after the pop. That entry takes the incoming group's fields even without
  // a push, since a free entry's fields are never used, so only the valid
  // flags wait for the push. The entries keep their multiplexers instead of
  // a clock gate, because the pop is too late for a gate's enable.
  group_entry_t queue_kept [QUEUE];
  group_entry_t queue_moved [QUEUE];
  logic [QUEUE-1:0] valid_kept;
  logic [QUEUE-1:0] valid_moved;
  logic [QUEUE-1:0] written_kept;
  logic [QUEUE-1:0] written_moved;

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      logic push_kept;
      logic push_moved;
      push_kept = push && (queue_count == 2'(e));
      push_moved = push && (queue_count == 2'(e + 1));
      queue_kept[e] = (queue_count == 2'(e)) ? incoming : queue[e];
      valid_kept[e] = push_kept || queue_valid[e];
      written_kept[e] = !push_kept && (queue_written[e] || written_now[e]);
      if (e < QUEUE - 1) begin
        queue_moved[e] = (queue_count == 2'(e + 1)) ? incoming : queue[e + 1];
        valid_moved[e] = push_moved || queue_valid[e + 1];
        written_moved[e] = !push_moved && (queue_written[e + 1] || written_now[e + 1]);
      end else begin
        queue_moved[e] = queue[e];
        valid_moved[e] = 1'b0;
        written_moved[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      queue[e] <= pop ? queue_moved[e] : queue_kept[e];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_valid <= '0;
      queue_written <= '0;
      group_ready <= 1'b0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        queue_valid[e] <= pop ? valid_moved[e] : valid_kept[e];
        queue_written[e] <= pop ? written_moved[e] : written_kept[e];
      end
      group_ready <= pop ? (3'(queue_count) + 3'(push) <= 3'(QUEUE))
                         : (3'(queue_count) + 3'(push) < 3'(QUEUE));
    end
  end

  // Window reads. A macro that needs two rows for the head group reads the
  // lower one in the tick before, for the previous group, in a tick in which
  // no group goes, or in an extra tick of its own, and the select takes that
  // row from the previous
  // read register. Reuse needs the earlier read to be no older than one tick
  // that the port counted, or the value could start the select a cycle late.
  //
  // A group of more than eight slots needs two reads of some macro nearly
  // every time. There a macro that the head group does not need, or whose row
  // it already has from the tick before, reads the next group's lower row
  // ahead, so most of those groups still leave in one tick.
  localparam bit READ_AHEAD = SLOTS > 8;

  logic head_ready;
  logic head_go;
  logic split;
  logic [3:0] low_ready;
  logic [3:0] reuse_single;
  logic [3:0] take_previous;
  logic [3:0] read_ahead;
  logic [3:0] tick_read;
  logic [3:0][6:0] tick_row;
  logic [3:0] last_read;
  logic [3:0][6:0] last_row;
  logic [2:0] gap;

  assign head_ready = queue_valid[0] & (queue_written[0] | ~|queue[0].needed);

  // Whether each macro's lower row for the head group was read in the tick
  // before is kept in a register, so the read choice starts from it. The
  // head entry changes only by a pop, or by taking the incoming group into
  // an empty queue, and the rows it may meet are compared ahead.
  logic [3:0] low_ready_next;
  logic head_from_incoming;
  logic gap_clear_next;

  assign head_from_incoming = pop ? (queue_count == 2'd1) : (queue_count == 2'd0);
  assign gap_clear_next = (gap == 3'd0) && !counted;

  // A tick in which the head group waits for its rows, as after a walker
  // step without a group, reads the lower row of each macro that the head
  // needs twice once those rows are written. The head then leaves in one tick
  // where it would otherwise split and hold the walker.
  logic [3:0] early_read;

  assign early_read = {4{tick & ~clear & queue_valid[0] & written_now[0]}}
                      & (READ_AHEAD ? queue[0].needed : queue[0].both);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [2:0] high_meets_row;
      logic [2:0] last_meets_row;
      logic high_meets_next;
      logic last_meets_incoming;
      for (int o = 0; o < 3; o++) begin
        high_meets_row[o] = queue[0].high_row[m] == incoming_rows[o][6:0];
        last_meets_row[o] = last_row[m] == incoming_rows[o][6:0];
      end
      high_meets_next = head_from_incoming ? high_meets_row[incoming.low_offset[m]]
                                           : (queue[0].high_row[m] == queue[1].low_row[m]);
      last_meets_incoming = last_read[m] && last_meets_row[incoming.low_offset[m]];
      if (tick) begin
        low_ready_next[m] = head_go ? (tick_read[m] && (split || read_ahead[m] || high_meets_next)) : early_read[m];
      end else if (head_from_incoming) begin
        low_ready_next[m] = gap_clear_next && last_meets_incoming;
      end else begin
        low_ready_next[m] = gap_clear_next && low_ready[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      low_ready <= '0;
    end else begin
      low_ready <= low_ready_next;
    end
  end

  assign split = |(queue[0].both & ~low_ready);
  assign head_go = tick & head_ready & ~clear;
  assign pop = head_go & ~split;

  assign reuse_single = READ_AHEAD ? (queue[0].needed & ~queue[0].both & low_ready) : 4'd0;
  assign take_previous = queue[0].both | reuse_single;
  assign read_ahead = READ_AHEAD ? ((~queue[0].needed | reuse_single) & queue[1].needed
                                    & {4{queue_valid[1] & queue_written[1]}}) : 4'd0;

  always_comb begin
    tick_read = early_read;
    if (head_go) begin
      if (split) begin
        tick_read = READ_AHEAD ? queue[0].needed : queue[0].both;
      end else begin
        tick_read = (queue[0].needed & ~reuse_single) | read_ahead;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (split || !head_go) begin
        tick_row[m] = queue[0].low_row[m];
      end else if (read_ahead[m]) begin
        tick_row[m] = queue[1].low_row[m];
      end else begin
        tick_row[m] = queue[0].high_row[m];
      end
    end
  end

  // The read register loads only in a tick, and the macros' read data do not
  // hold past a cycle without a read, so every stall cycle reads the rows of
  // the last tick again
  assign read_enable = stalled ? last_read : tick_read;
  assign read_row = stalled ? last_row : tick_row;

  always_ff @(posedge control_clk) begin
    if (clear) begin
      last_read <= '0;
    end else begin
      last_read <= tick_read;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || tick) begin
      gap <= '0;
    end else begin
      gap <= older(gap, counted);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (tick_read[m]) begin
        last_row[m] <= tick_row[m];
      end
    end
  end

  // Release. Rows behind the last group read are given back one a cycle,
  // never past the write pointer, and the batch's last group moves the
  // target to the next batch's first row. Those rows stay until the next
  // tick, since a stall reads them again and a released row can be written.
  logic [VALUE_ROW_BITS-1:0] release_target;
  logic release_hold;
  logic release_target_load;
  logic release_target_clk;
  logic release_pointer_load;
  logic release_pointer_clk;

  assign release_step = (release_pointer != release_target) && (release_pointer != write_pointer)
                        && (tick || !release_hold);

  always_ff @(posedge clk) begin
    if (clear) begin
      release_hold <= 1'b0;
    end else if (tick) begin
      release_hold <= pop && queue[0].last;
    end
  end

  // Release target
  assign release_target_load = clear | (pop & (queue[0].last | (|queue[0].needed)));

  clock_gate u_clock_gate_release_target (
    .clk,
    .enable(release_target_load),
    .test_enable(scan_en),
    .gated_clk(release_target_clk)
  );

  always_ff @(posedge release_target_clk) begin
    if (clear) begin
      release_target <= '0;
    end else if (queue[0].last) begin
      release_target <= queue[0].next_row;
    end else begin
      release_target <= queue[0].base_row;
    end
  end

  // Release pointer
  assign release_pointer_load = clear | release_step;

  clock_gate u_clock_gate_release_pointer (
    .clk,
    .enable(release_pointer_load),
    .test_enable(scan_en),
    .gated_clk(release_pointer_clk)
  );

  always_ff @(posedge release_pointer_clk) begin
    if (clear) begin
      release_pointer <= '0;
    end else begin
      release_pointer <= release_pointer + 1'b1;
    end
  end

  // Group whose rows were just read. Output j of the compacted group takes the
  // slot of rank j, so its lane and whether that slot sits in its macro's
  // lower row are settled here, from the head entry alone.
  logic [SLOTS-1:0][7:0] head_lanes;
  logic [SLOTS-1:0] head_low;

  always_comb begin
    head_lanes = '0;
    head_low = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [4:0] position;
      logic [1:0] macro_index;
      logic low;
      position = 5'(queue[0].lane) + 5'(k);
      macro_index = position[2:1];
      low = position[4:3] == queue[0].low_offset[macro_index];
      for (int j = 0; j < SLOTS; j++) begin
        if (queue[0].mask[k] && queue[0].rank[k] == RANK_BITS'(j)) begin
          head_lanes[j][position[2:0]] = 1'b1;
          head_low[j] = low;
        end
      end
    end
  end

  logic issued_valid;
  logic [SLOTS-1:0][7:0] issued_lanes;
  logic [SLOTS-1:0] issued_low;
  logic [3:0] issued_count;
  logic [3:0] issued_previous;
  logic issued_last;
  logic [2:0] issued_age;
  logic issued_clk;

  always_ff @(posedge control_clk) begin
    if (clear) begin
      issued_valid <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      issued_valid <= pop;
      issued_last <= pop & queue[0].last;
    end
  end

  clock_gate_strong u_clock_gate_issued (
    .clk,
    .enable(tick),
    .test_enable(scan_en),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_lanes <= head_lanes;
    issued_low <= head_low;
    issued_count <= queue[0].count;
    issued_previous <= take_previous;
  end

  // Ages step on when the port counts the cycle, which is known last
  always_ff @(posedge clk) begin
    logic [2:0] base;
    logic step;
    base = tick ? ((|take_previous) ? gap : 3'd0) : issued_age;
    step = !tick || (|take_previous);
    issued_age <= (step && counted) ? older(base, 1'b1) : base;
  end

  // Select map. Position j of the compacted group takes its lane from the
  // current read (sources 0-7) or, for a macro's lower row read in the tick
  // before, from the previous read (sources 8-15).
  logic [SLOTS-1:0][SOURCES-1:0] select_map;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [3:0] macros;
      logic from_previous;
      for (int m = 0; m < 4; m++) begin
        macros[m] = issued_lanes[j][2 * m] | issued_lanes[j][2 * m + 1];
      end
      from_previous = issued_low[j] && |(macros & issued_previous);
      select_map[j] = from_previous ? {issued_lanes[j], 8'd0} : {8'd0, issued_lanes[j]};
    end
  end

  // Read registers
  logic [255:0] data_current;
  logic [255:0] data_previous;
  logic data_valid;
  logic [SLOTS-1:0][SOURCES-1:0] data_map;
  logic [3:0] data_count;
  logic data_last;
  logic [2:0] data_age;
  logic read_clk;

  always_ff @(posedge control_clk) begin
    if (clear) begin
      data_valid <= 1'b0;
      data_map <= '0;
      data_count <= '0;
      data_last <= 1'b0;
    end else begin
      data_valid <= issued_valid;
      data_map <= issued_valid ? select_map : '0;
      data_count <= issued_valid ? issued_count : 4'd0;
      data_last <= issued_last;
    end
  end

  clock_gate_strong u_clock_gate_read (
    .clk,
    .enable(tick),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    data_current <= read_data;
    data_previous <= data_current;
  end

  always_ff @(posedge clk) begin
    logic [2:0] base;
    base = tick ? issued_age : data_age;
    data_age <= counted ? older(base, 1'b1) : base;
  end

  // Lane alignment and null compaction in one select
  logic [SOURCES-1:0][31:0] source_lanes;
  logic [SLOTS-1:0][31:0] selected;

  assign source_lanes = {data_previous, data_current};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      selected[j] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected[j] = selected[j] | (source_lanes[s] & {32{data_map[j][s]}});
      end
    end
  end

  // Select register
  logic select_valid;
  logic [SLOTS-1:0][31:0] select_data;
  logic [3:0] select_count;
  logic select_last;
  logic [2:0] select_age;
  logic select_clk;

  always_ff @(posedge control_clk) begin
    if (clear) begin
      select_valid <= 1'b0;
      select_count <= '0;
      select_last <= 1'b0;
    end else begin
      select_valid <= data_valid;
      select_count <= data_count;
      select_last <= data_last;
    end
  end

  clock_gate_strong u_clock_gate_select (
    .clk,
    .enable(tick),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= selected;
  end

  always_ff @(posedge clk) begin
    logic [2:0] base;
    base = tick ? data_age : select_age;
    select_age <= counted ? older(base, 1'b1) : base;
  end

  // Beat packer. The held values come first and the new group follows them.
  // A beat leaves when it is full, at the batch end, or when a value has
  // reached FLUSH_AGE. Held values of a batch that has ended leave alone in
  // the next tick, ahead of the next batch's values. The shifter's selects,
  // one for each lane and source, the lane masks and the full-beat flag are
  // all kept in registers, the flag once for each quarter of the held lanes,
  // so the wide selects start from registers.
  localparam int FULL_COPIES = 4;
  localparam int COPY_LANES = (HELD_LANES + FULL_COPIES - 1) / FULL_COPIES;

  logic [HELD_LANES-1:0][31:0] pack_data;
  logic [3:0] pack_count;
  logic pack_last;
  logic [2:0] pack_age;
  logic [3:0] pack_shift;
  logic [SHIFT_LANES-1:0][SLOTS-1:0] shift_select;
  logic [HELD_LANES-1:0] held_lanes;
  logic [HELD_LANES-1:0] counted_lanes;
  logic [FULL_COPIES-1:0] full_copy;

  logic [3:0] pack_count_next;
  logic pack_last_next;
  logic [2:0] pack_age_base;
  logic pack_age_step;
  logic [3:0] pack_shift_next;
  logic emit_full_next;
  logic [SHIFT_LANES-1:0][31:0] shifted;
  logic [BEAT_LANES-1:0][31:0] beat;
  logic [4:0] total;
  logic flush_due;
  logic close_held;
  logic emit_full;
  logic emit_rest;
  logic emit_valid;
  logic [4:0] emit_count;
  logic emit_last;
  logic [BEAT_LANES-1:0] emit_keep;
  logic [2:0] emit_age;

  always_comb begin
    for (int i = 0; i < SHIFT_LANES; i++) begin
      shifted[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        shifted[i] = shifted[i] | (select_data[k] & {32{shift_select[i][k]}});
      end
    end
  end

  assign total = 5'(pack_shift) + 5'(select_count);

  always_comb begin
    for (int i = 0; i < HELD_LANES; i++) begin
      beat[i] = counted_lanes[i] ? pack_data[i] : (pack_last ? 32'd0 : shifted[i]);
    end
    beat[BEAT_LANES - 1] = pack_last ? 32'd0 : shifted[BEAT_LANES - 1];
  end

  assign flush_due = ((pack_count != '0) && (pack_age >= 3'(FLUSH_AGE)))
                     || ((select_count != '0) && (select_age >= 3'(FLUSH_AGE)));
  assign close_held = pack_last;
  assign emit_full = full_copy[0];
  assign emit_rest = ~pack_last & (total < 5'(BEAT_LANES)) & (select_last | flush_due);
  assign emit_valid = tick & ~clear & (close_held | emit_full | emit_rest);
  assign emit_last = close_held | (select_last & (total <= 5'(BEAT_LANES)));
  assign emit_age = (pack_last || pack_count != '0) ? pack_age : select_age;

  always_comb begin
    if (close_held) begin
      emit_count = 5'(pack_count);
    end else if (emit_full) begin
      emit_count = 5'(BEAT_LANES);
    end else begin
      emit_count = total;
    end
    for (int i = 0; i < BEAT_LANES; i++) begin
      emit_keep[i] = 5'(i) < emit_count;
    end
  end

  // Held lanes. A held value stays in its lane until a full beat leaves, so
  // every lane loads through a clock gate of its own.
  for (genvar i = 0; i < HELD_LANES; i++) begin : g_pack_lane
    logic pack_load;
    logic pack_clk;

    assign pack_load = tick & (full_copy[i / COPY_LANES] | ~held_lanes[i]);

    clock_gate u_clock_gate (
      .clk,
      .enable(pack_load),
      .test_enable(scan_en),
      .gated_clk(pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pack_data[i] <= full_copy[i / COPY_LANES] ? shifted[BEAT_LANES + i] : shifted[i];
    end
  end

  // The age steps on when the port counts the cycle, which is known last
  always_comb begin
    pack_count_next = pack_count;
    pack_last_next = pack_last;
    pack_age_base = pack_age;
    pack_age_step = 1'b1;
    if (tick) begin
      if (close_held) begin
        pack_count_next = select_count;
        pack_last_next = select_last;
        pack_age_base = select_age;
      end else if (emit_full) begin
        pack_count_next = 4'(total - 5'(BEAT_LANES));
        pack_last_next = select_last & (total > 5'(BEAT_LANES));
        pack_age_base = select_age;
      end else if (emit_rest) begin
        pack_count_next = '0;
        pack_last_next = 1'b0;
        pack_age_step = 1'b0;
      end else begin
        pack_count_next = 4'(total);
        pack_age_base = (pack_count != '0) ? pack_age : select_age;
      end
    end
    pack_shift_next = pack_last_next ? 4'd0 : pack_count_next;
  end

  // Full-beat flag for the next tick, from sums of the registers, following
  // the cases of the packer above
  always_comb begin
    logic [4:0] select_with_data;
    logic [5:0] total_with_data;
    select_with_data = 5'(select_count) + 5'(data_count);
    total_with_data = 6'(pack_shift) + 6'(select_count) + 6'(data_count);
    if (clear) begin
      emit_full_next = 1'b0;
    end else if (!tick) begin
      emit_full_next = emit_full;
    end else if (close_held) begin
      emit_full_next = !select_last && (select_with_data >= 5'(BEAT_LANES));
    end else if (emit_full) begin
      emit_full_next = !(select_last && (total > 5'(BEAT_LANES)))
                       && (total_with_data >= 6'(2 * BEAT_LANES));
    end else if (emit_rest) begin
      emit_full_next = 1'b0;
    end else begin
      emit_full_next = total_with_data >= 6'(BEAT_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pack_count <= '0;
      pack_last <= 1'b0;
      pack_age <= '0;
      pack_shift <= '0;
      shift_select <= '0;
      held_lanes <= '0;
      counted_lanes <= '0;
      full_copy <= '0;
    end else begin
      pack_count <= pack_count_next;
      pack_last <= pack_last_next;
      pack_age <= (pack_age_step && counted) ? older(pack_age_base, 1'b1) : pack_age_base;
      pack_shift <= pack_shift_next;
      for (int i = 0; i < SHIFT_LANES; i++) begin
        for (int k = 0; k < SLOTS; k++) begin
          shift_select[i][k] <= (i >= k) && (i - k < BEAT_LANES) && (pack_shift_next == 4'(i - k));
        end
      end
      for (int i = 0; i < HELD_LANES; i++) begin
        held_lanes[i] <= 4'(i) < pack_shift_next;
        counted_lanes[i] <= 4'(i) < pack_count_next;
      end
      full_copy <= {FULL_COPIES{emit_full_next}};
    end
  end

  // Output queue. A beat from the packer goes into the entry under the write
  // pointer whatever tready does, and the pins show the entry under the
  // select. tready reaches only the count, select, tvalid, batch tracking and
  // age flops. The select is kept once for each group of pins, beside them.
  localparam int OUT_GROUPS = 4;
  localparam int GROUP_BITS = 512 / OUT_GROUPS;

  logic beat_taken;
  logic output_load;
  logic [1:0] output_count;
  logic output_select;
  logic output_write;
  logic [OUT_GROUPS:0] pin_select;
  logic [1:0] entry_load;
  logic [GROUP_BITS-1:0] entry_data [2][OUT_GROUPS];
  logic [BEAT_LANES-1:0] entry_keep [2];
  logic entry_last [2];
  logic [1:0][2:0] entry_age;
  logic [BEAT_LANES-1:0] out_keep;
  logic beat_ended;
  logic offered_last;
  logic [OPEN-1:0] open_batches;
  logic [OPEN-1:0] open_batches_next;
  logic [OPEN-1:0] open_up;
  logic [OPEN-1:0] open_down;
  logic open_after_load;

  assign beat_taken = m_value_tvalid & m_value_tready;
  assign output_load = ~m_value_tvalid | m_value_tready;

  // Open batches after this cycle, with batch_started chosen last
  assign beat_ended = beat_taken & m_value_tlast;
  assign offered_last = m_value_tvalid & m_value_tlast;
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
  // drain keeps the offered beat until it is taken, drops the one behind it,
  // and then offers an empty tlast beat for each open batch, from whichever
  // entry is not on the pins.
  logic [1:0] count_kept;
  logic [1:0] count_taken;

  always_comb begin
    if (drain) begin
      count_kept = {1'b0, m_value_tvalid | open_after_load};
      count_taken = {1'b0, open_after_load};
    end else begin
      count_kept = output_count + 2'(emit_valid);
      count_taken = output_count + 2'(emit_valid) - 2'd1;
    end
  end

  // The full flag is kept twice. The copy (stalled) drives only the read
  // selects, which stay off the tick's wide enable tree to keep the macro
  // address path short.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_value_tvalid <= 1'b0;
      output_count <= '0;
      output_select <= 1'b0;
      output_write <= 1'b0;
      pin_select <= '0;
      output_full <= 1'b0;
      stalled <= 1'b0;
      open_batches <= '0;
      drain_done <= 1'b0;
    end else begin
      m_value_tvalid <= beat_taken ? (count_taken != '0) : (count_kept != '0);
      output_count <= beat_taken ? count_taken : count_kept;
      output_select <= output_select ^ beat_taken;
      output_write <= beat_taken ? (~output_select ^ (count_taken == 2'd1)) : (output_select ^ (count_kept == 2'd1));
      pin_select <= {(OUT_GROUPS + 1){output_select ^ beat_taken}};
      output_full <= beat_taken ? (count_taken == 2'd2) : (count_kept == 2'd2);
      stalled <= beat_taken ? (count_taken == 2'd2) : (count_kept == 2'd2);
      open_batches <= open_batches_next;
      drain_done <= drain && output_load && !open_after_load;
    end
  end

  // Output entries, each with a clock gate for every group of lanes and one
  // for the sideband
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_enable;
    logic sideband_clk;
    logic [BEAT_LANES-1:0] keep;
    logic last;

    assign entry_load[e] = drain ? ~(m_value_tvalid & (output_select == 1'(e)))
                                 : (emit_valid & (output_write == 1'(e)));
    assign entry_enable = ~core_reset_n | entry_load[e];

    clock_gate u_clock_gate_sideband (
      .clk,
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(sideband_clk)
    );

    always_ff @(posedge sideband_clk) begin
      if (!core_reset_n) begin
        keep <= '0;
        last <= 1'b0;
      end else if (drain) begin
        keep <= '0;
        last <= 1'b1;
      end else begin
        keep <= emit_keep;
        last <= emit_last;
      end
    end

    assign entry_keep[e] = keep;
    assign entry_last[e] = last;

    for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_group
      logic group_clk;
      logic [GROUP_BITS-1:0] data;

      clock_gate_strong u_clock_gate (
        .clk,
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (!core_reset_n || drain) begin
          data <= '0;
        end else begin
          data <= beat[g * GROUP_BITS / 32 +: GROUP_BITS / 32];
        end
      end

      assign entry_data[e][g] = data;
    end
  end

  // Pins
  for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_pins
    assign m_value_tdata[GROUP_BITS * g +: GROUP_BITS] = pin_select[g] ? entry_data[1][g] : entry_data[0][g];
  end

  assign out_keep = pin_select[OUT_GROUPS] ? entry_keep[1] : entry_keep[0];
  assign m_value_tlast = pin_select[OUT_GROUPS] ? entry_last[1] : entry_last[0];

  always_comb begin
    for (int i = 0; i < BEAT_LANES; i++) begin
      m_value_tkeep[4 * i +: 4] = {4{out_keep[i]}};
    end
  end

  // Age of each entry's beat, for the check below only. An entry that waits
  // behind the offered beat ages as the packer's values do.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      entry_age[e] <= older(entry_load[e] ? emit_age : entry_age[e], counted);
    end
  end

  assign compactor_idle = ~|queue_valid & ~issued_valid & ~data_valid & ~select_valid
                          & (pack_count == '0) & ~pack_last & ~m_value_tvalid
                          & (open_batches == '0);

  // Ages of the data that each macro's read registers actually hold, kept
  // from the read events alone so the checks below do not trust the read
  // schedule. A stall's reads repeat a row, and the age runs from the first.
  logic [3:0][2:0] macro_age;
  logic [3:0][2:0] current_age;
  logic [3:0][2:0] previous_age;
  logic sources_in_age;

  always_ff @(posedge clk) begin
    if (clear) begin
      macro_age <= '0;
      current_age <= '0;
      previous_age <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_age[m] <= tick_read[m] ? 3'd0 : older(macro_age[m], counted);
        current_age[m] <= older(tick ? macro_age[m] : current_age[m], counted);
        previous_age[m] <= older(tick ? current_age[m] : previous_age[m], counted);
      end
    end
  end

  always_comb begin
    sources_in_age = 1'b1;
    for (int j = 0; j < SLOTS; j++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (data_map[j][s] && ((s < 8) ? current_age[s / 2] : previous_age[(s - 8) / 2]) > data_age) begin
          sources_in_age = 1'b0;
        end
      end
    end
  end

  // Checks
  logic [31:0] release_total;
  logic [3:0] low_ready_reference;
  logic [QUEUE-1:0] written_reference;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      low_ready_reference[m] = last_read[m] && (last_row[m] == queue[0].low_row[m]) && (gap == 3'd0);
    end
    for (int e = 0; e < QUEUE; e++) begin
      written_reference[e] = VALUE_ROW_BITS'(queue[e].top_row - release_pointer)
                             < VALUE_ROW_BITS'(write_pointer - release_pointer);
    end
  end

  // Released rows in full width, against the walker's count of rows given
  // out, so that a row number running past the span fails the check below
  // rather than aliasing
  always_ff @(posedge clk) begin
    if (clear) begin
      release_total <= '0;
    end else if (release_step) begin
      release_total <= release_total + 32'd1;
    end
  end

  a_row_span : assert property (@(posedge clk) disable iff (!core_reset_n || clear || drain || datapath_reset)
                                walker_row_total - release_total <= 32'(VALUE_ROWS_AHEAD));
  a_pack_shift : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                  pack_shift == (pack_last ? 4'd0 : pack_count));
  a_full : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                            full_copy == {FULL_COPIES{!pack_last && (total >= 5'(BEAT_LANES))}});
  a_low_ready : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                 low_ready == low_ready_reference);
  a_written : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                               (written_now & queue_valid) == (written_reference & queue_valid));
  a_source_age : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                  (tick && data_valid) |-> sources_in_age);
  a_value_age : assert property (@(posedge clk) disable iff (!core_reset_n)
                                 (m_value_tvalid && out_keep != '0)
                                 |-> (4'(entry_age[output_select]) + 4'(counted) <= 4'(AGE_LIMIT)));
  a_arrival_age : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                   (tick && select_count != '0) |-> (select_age < 3'(FLUSH_AGE)));
  a_open_balance : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    beat_ended |-> (open_batches != '0) || batch_started);
  a_open_bound : assert property (@(posedge clk) disable iff (!core_reset_n)
                                  batch_started |-> (open_batches != '1) || beat_ended);
  a_output_state : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    output_count != 2'd3 && m_value_tvalid == (output_count != '0)
                                    && output_full == (output_count == 2'd2) && stalled == output_full
                                    && output_write == (output_select ^ (output_count == 2'd1))
                                    && pin_select == {(OUT_GROUPS + 1){output_select}});

endmodule
