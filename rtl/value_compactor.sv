// Value compactor. Leaf groups from the walker wait in a three-entry queue
// and each one reads its rows from the value window as it leaves the queue.
// The read data pass a read register, one select that aligns lanes and drops
// nulls, the beat packer and the output register. The packer keeps the age of
// the oldest value it holds and sends a partial beat before that value would
// miss the port bound. The compactor also releases the window rows behind its
// reads and guards the value port across a soft reset.
module value_compactor
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic drain,
  output logic drain_done,
  input  logic batch_started,
  output logic compactor_idle,

  // Leaf groups from the walker
  input  logic group_valid,
  output logic group_ready,
  input  logic [10:0] group_address,
  input  logic [SLOTS-1:0] group_mask,
  input  logic group_last,
  input  logic [7:0] group_next_row,

  // Value window
  output logic [3:0] read_enable,
  output logic [3:0][6:0] read_row,
  input  logic [3:0][63:0] read_data,
  input  logic [7:0] write_pointer,
  output logic [7:0] release_pointer,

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
  // by the output register or, after a stall, by the skid register.
  localparam int AGE_LIMIT = 6;
  localparam int FLUSH_AGE = AGE_LIMIT - 2;
  localparam int QUEUE = 3;
  localparam int BEAT_LANES = 16;
  localparam int HELD_LANES = BEAT_LANES - 1;
  localparam int SHIFT_LANES = BEAT_LANES + HELD_LANES;
  localparam int SOURCES = 16;
  localparam int OPEN = 5;

  typedef struct packed {
    logic [SLOTS-1:0] mask;
    logic [2:0] lane;
    logic [7:0] base_row;
    logic last;
    logic [7:0] next_row;
    logic [7:0] top_row;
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
  logic skid_valid;

  // Soft reset and drain clear everything behind the port register. The
  // pipeline moves only while the skid register is empty, which is the one
  // stall that goes upstream.
  assign clear = datapath_reset | drain;
  assign tick = ~skid_valid;
  assign counted = ~m_value_tvalid | m_value_tready;

  // Rows of an incoming group. Slot k sits at lane (lane + k) mod 8 of row
  // offset (lane + k) / 8, so a group touches at most three rows and each
  // macro at most two of them. The rows are picked from base + 0, 1 and 2,
  // which are summed beside the need logic.
  group_entry_t incoming;

  always_comb begin
    logic [23:0] placed;
    logic [3:0][2:0] need;
    logic [2:0][7:0] row_plus;
    logic [1:0] top_offset;
    placed = 24'(group_mask) << group_address[2:0];
    for (int m = 0; m < 4; m++) begin
      for (int o = 0; o < 3; o++) begin
        need[m][o] = placed[8 * o + 2 * m] | placed[8 * o + 2 * m + 1];
      end
    end
    for (int o = 0; o < 3; o++) begin
      row_plus[o] = group_address[10:3] + 8'(o);
    end

    incoming.mask = group_mask;
    incoming.lane = group_address[2:0];
    incoming.base_row = group_address[10:3];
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
  end

  // Group queue, head in entry 0. An entry learns that its rows are written
  // one cycle after it arrives, and three entries keep one group a cycle
  // going through that delay.
  group_entry_t queue [QUEUE];
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_written;
  logic [QUEUE-1:0] written_now;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic [1:0] push_slot;
  logic push;
  logic pop;

  assign push = group_valid & group_ready;

  // Distances are taken from the release pointer, which no queued row is
  // behind, so the compare holds even when a row is more than half a ring
  // ahead of the write pointer.
  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      written_now[e] = 8'(queue[e].top_row - release_pointer) < 8'(write_pointer - release_pointer);
    end
  end

  always_comb begin
    queue_count = '0;
    for (int e = 0; e < QUEUE; e++) begin
      queue_count = queue_count + 2'(queue_valid[e]);
    end
    push_slot = queue_count - 2'(pop);
    queue_count_next = push_slot + 2'(push);
  end

  group_entry_t queue_above [QUEUE];
  logic [QUEUE-1:0] valid_above;
  logic [QUEUE-1:0] written_above;

  always_comb begin
    for (int e = 0; e < QUEUE - 1; e++) begin
      queue_above[e] = queue[e + 1];
    end
    queue_above[QUEUE - 1] = queue[QUEUE - 1];
    valid_above = {1'b0, queue_valid[QUEUE-1:1]};
    written_above = {1'b0, queue_written[QUEUE-1:1] | written_now[QUEUE-1:1]};
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (push && push_slot == 2'(e)) begin
        queue[e] <= incoming;
      end else if (pop) begin
        queue[e] <= queue_above[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      queue_valid <= '0;
      queue_written <= '0;
      group_ready <= 1'b0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (push && push_slot == 2'(e)) begin
          queue_valid[e] <= 1'b1;
          queue_written[e] <= 1'b0;
        end else if (pop) begin
          queue_valid[e] <= valid_above[e];
          queue_written[e] <= written_above[e];
        end else begin
          queue_written[e] <= queue_written[e] | written_now[e];
        end
      end
      group_ready <= queue_count_next < 2'(QUEUE);
    end
  end

  // Window reads. A macro that needs two rows for the head group reads the
  // lower one in the tick before, either for the previous group or in an
  // extra tick of its own, and the select takes that row from the previous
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
  logic [3:0] last_read;
  logic [3:0][6:0] last_row;
  logic [2:0] gap;

  assign head_ready = queue_valid[0] & (queue_written[0] | ~|queue[0].needed);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      low_ready[m] = last_read[m] && (last_row[m] == queue[0].low_row[m]) && (gap == 3'd0);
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
    read_enable = '0;
    if (head_go) begin
      if (split) begin
        read_enable = READ_AHEAD ? queue[0].needed : queue[0].both;
      end else begin
        read_enable = (queue[0].needed & ~reuse_single) | read_ahead;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (split) begin
        read_row[m] = queue[0].low_row[m];
      end else if (read_ahead[m]) begin
        read_row[m] = queue[1].low_row[m];
      end else begin
        read_row[m] = queue[0].high_row[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      last_read <= '0;
      gap <= '0;
    end else if (tick) begin
      last_read <= read_enable;
      gap <= '0;
    end else begin
      gap <= older(gap, counted);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (tick && read_enable[m]) begin
        last_row[m] <= read_row[m];
      end
    end
  end

  // Release. Rows behind the last group read are given back one a cycle,
  // never past the write pointer, and the batch's last group moves the
  // target to the next batch's first row.
  logic [7:0] release_target;

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      release_target <= '0;
      release_pointer <= '0;
    end else begin
      if (pop && queue[0].last) begin
        release_target <= queue[0].next_row;
      end else if (pop && |queue[0].needed) begin
        release_target <= queue[0].base_row;
      end
      if (release_pointer != release_target && release_pointer != write_pointer) begin
        release_pointer <= release_pointer + 8'd1;
      end
    end
  end

  // Group whose rows were just read
  logic issued_valid;
  logic [SLOTS-1:0] issued_mask;
  logic [2:0] issued_lane;
  logic [3:0] issued_previous;
  logic [3:0][1:0] issued_low_offset;
  logic issued_last;
  logic [2:0] issued_age;

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      issued_valid <= 1'b0;
      issued_mask <= '0;
      issued_last <= 1'b0;
    end else if (tick) begin
      issued_valid <= pop;
      issued_mask <= pop ? queue[0].mask : '0;
      issued_last <= pop & queue[0].last;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      issued_lane <= queue[0].lane;
      issued_previous <= take_previous;
      issued_low_offset <= queue[0].low_offset;
      issued_age <= (|take_previous) ? older(gap, counted) : 3'd0;
    end else begin
      issued_age <= older(issued_age, counted);
    end
  end

  // Select map. Position j of the compacted group takes the j-th present
  // slot, from the current read (sources 0-7) or, for a macro's lower row
  // read in the tick before, from the previous read (sources 8-15).
  logic [SLOTS-1:0][SOURCES-1:0] select_map;
  logic [3:0] issued_count;

  always_comb begin
    int rank;
    select_map = '0;
    rank = 0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [4:0] position;
      logic [1:0] macro_index;
      logic from_previous;
      position = 5'(issued_lane) + 5'(k);
      macro_index = position[2:1];
      from_previous = issued_previous[macro_index] && (position[4:3] == issued_low_offset[macro_index]);
      if (issued_mask[k]) begin
        select_map[rank][{from_previous, position[2:0]}] = 1'b1;
        rank = rank + 1;
      end
    end
    issued_count = 4'(rank);
  end

  // Read registers
  logic [255:0] data_current;
  logic [255:0] data_previous;
  logic data_valid;
  logic [SLOTS-1:0][SOURCES-1:0] data_map;
  logic [3:0] data_count;
  logic data_last;
  logic [2:0] data_age;

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      data_valid <= 1'b0;
      data_map <= '0;
      data_count <= '0;
      data_last <= 1'b0;
    end else if (tick) begin
      data_valid <= issued_valid;
      data_map <= select_map;
      data_count <= issued_count;
      data_last <= issued_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      data_current <= read_data;
      data_previous <= data_current;
      data_age <= older(issued_age, counted);
    end else begin
      data_age <= older(data_age, counted);
    end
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

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      select_valid <= 1'b0;
      select_count <= '0;
      select_last <= 1'b0;
    end else if (tick) begin
      select_valid <= data_valid;
      select_count <= data_count;
      select_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      select_data <= selected;
      select_age <= older(data_age, counted);
    end else begin
      select_age <= older(select_age, counted);
    end
  end

  // Beat packer. The held values come first and the new group follows them.
  // A beat leaves when it is full, at the batch end, or when a value has
  // reached FLUSH_AGE. Held values of a batch that has ended leave alone in
  // the next tick, ahead of the next batch's values.
  logic [HELD_LANES-1:0][31:0] pack_data;
  logic [3:0] pack_count;
  logic pack_last;
  logic [2:0] pack_age;

  logic [3:0] pack_shift;
  logic [SHIFT_LANES-1:0][31:0] shifted;
  logic [HELD_LANES-1:0][31:0] merged;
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

  assign pack_shift = pack_last ? 4'd0 : pack_count;
  assign shifted = (SHIFT_LANES * 32)'(select_data) << {pack_shift, 5'd0};
  assign total = 5'(pack_shift) + 5'(select_count);

  always_comb begin
    for (int i = 0; i < HELD_LANES; i++) begin
      merged[i] = (4'(i) < pack_shift) ? pack_data[i] : shifted[i];
      beat[i] = (4'(i) < pack_count) ? pack_data[i] : (pack_last ? 32'd0 : shifted[i]);
    end
    beat[BEAT_LANES - 1] = pack_last ? 32'd0 : shifted[BEAT_LANES - 1];
  end

  assign flush_due = ((pack_count != '0) && (pack_age >= 3'(FLUSH_AGE)))
                     || ((select_count != '0) && (select_age >= 3'(FLUSH_AGE)));
  assign close_held = pack_last;
  assign emit_full = ~pack_last & (total >= 5'(BEAT_LANES));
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

  always_ff @(posedge clk) begin
    if (tick) begin
      for (int i = 0; i < HELD_LANES; i++) begin
        pack_data[i] <= emit_full ? shifted[BEAT_LANES + i] : merged[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      pack_count <= '0;
      pack_last <= 1'b0;
      pack_age <= '0;
    end else if (tick) begin
      if (close_held) begin
        pack_count <= select_count;
        pack_last <= select_last;
        pack_age <= older(select_age, counted);
      end else if (emit_full) begin
        pack_count <= 4'(total - 5'(BEAT_LANES));
        pack_last <= select_last & (total > 5'(BEAT_LANES));
        pack_age <= older(select_age, counted);
      end else if (emit_rest) begin
        pack_count <= '0;
        pack_last <= 1'b0;
      end else begin
        pack_count <= 4'(total);
        pack_age <= older((pack_count != '0) ? pack_age : select_age, counted);
      end
    end else begin
      pack_age <= older(pack_age, counted);
    end
  end

  // Skid register, filled when a beat leaves the packer while the port holds
  // a beat with tready low
  logic [511:0] skid_data;
  logic [BEAT_LANES-1:0] skid_keep;
  logic skid_last;
  logic [2:0] skid_age;
  logic output_load;

  assign output_load = ~m_value_tvalid | m_value_tready;

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (emit_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load && emit_valid) begin
      skid_data <= beat;
      skid_keep <= emit_keep;
      skid_last <= emit_last;
      skid_age <= emit_age;
    end else begin
      skid_age <= older(skid_age, counted);
    end
  end

  // Output register, loaded straight from the pin's tready. While draining
  // it finishes the beat it offers and then closes every open batch with an
  // empty tlast beat.
  logic [BEAT_LANES-1:0] out_keep;
  logic [2:0] out_age;
  logic beat_ended;
  logic [OPEN-1:0] open_batches;
  logic [OPEN-1:0] open_batches_next;

  assign beat_ended = m_value_tvalid & m_value_tready & m_value_tlast;
  assign open_batches_next = open_batches + OPEN'(batch_started) - OPEN'(beat_ended);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_value_tvalid <= 1'b0;
      m_value_tdata <= '0;
      m_value_tlast <= 1'b0;
      out_keep <= '0;
      open_batches <= '0;
      drain_done <= 1'b0;
    end else begin
      open_batches <= open_batches_next;
      drain_done <= drain && output_load && (open_batches_next == '0);
      if (output_load) begin
        if (drain) begin
          m_value_tvalid <= open_batches_next != '0;
          m_value_tdata <= '0;
          m_value_tlast <= 1'b1;
          out_keep <= '0;
        end else if (skid_valid) begin
          m_value_tvalid <= 1'b1;
          m_value_tdata <= skid_data;
          m_value_tlast <= skid_last;
          out_keep <= skid_keep;
        end else begin
          m_value_tvalid <= emit_valid;
          if (emit_valid) begin
            m_value_tdata <= beat;
            m_value_tlast <= emit_last;
            out_keep <= emit_keep;
          end
        end
      end
    end
  end

  // Age of the beat at the port, for the check below only
  always_ff @(posedge clk) begin
    if (output_load) begin
      out_age <= skid_valid ? older(skid_age, counted) : older(emit_age, counted);
    end
  end

  always_comb begin
    for (int i = 0; i < BEAT_LANES; i++) begin
      m_value_tkeep[4 * i +: 4] = {4{out_keep[i]}};
    end
  end

  assign compactor_idle = ~|queue_valid & ~issued_valid & ~data_valid & ~select_valid
                          & (pack_count == '0) & ~pack_last & ~skid_valid & ~m_value_tvalid
                          & (open_batches == '0);

  // Ages of the data that each macro's read registers actually hold, kept
  // from the read events alone so the checks below do not trust the read
  // schedule
  logic [3:0][2:0] macro_age;
  logic [3:0][2:0] current_age;
  logic [3:0][2:0] previous_age;
  logic sources_in_age;

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear) begin
      macro_age <= '0;
      current_age <= '0;
      previous_age <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_age[m] <= read_enable[m] ? 3'd0 : older(macro_age[m], counted);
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
  a_source_age : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                  (tick && data_valid) |-> sources_in_age);
  a_value_age : assert property (@(posedge clk) disable iff (!core_reset_n)
                                 (m_value_tvalid && out_keep != '0)
                                 |-> (4'(out_age) + 4'(counted) <= 4'(AGE_LIMIT)));
  a_arrival_age : assert property (@(posedge clk) disable iff (!core_reset_n || clear)
                                   (tick && select_count != '0) |-> (select_age < 3'(FLUSH_AGE)));
  a_open_balance : assert property (@(posedge clk) disable iff (!core_reset_n)
                                    beat_ended |-> (open_batches != '0) || batch_started);

endmodule
