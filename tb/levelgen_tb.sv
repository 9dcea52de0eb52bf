// levelgen self-checking testbench, driven by the reference model's cases in tests/cases
module levelgen_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import levelgen_pkg::*;

  // Case memories
  localparam int MAX_BEATS = 16384;
  localparam int MAX_PAIRS = 131072;
  localparam int MAX_VALUES = 131072;
  localparam int MAX_BATCHES = 1024;

  // Scoreboard and received data, all rings
  localparam int QUEUE_SIZE = 4096;
  localparam int RECEIVED_SIZE = 65536;
  localparam int OUTPUT_SIZE = 4096;

  // Batch table flags
  localparam int FLAG_CHAINED = 0;
  localparam int FLAG_LENIENT = 1;
  localparam int FLAG_SPLIT = 3;
  localparam int FLAG_MEASURE = 4;
  localparam int FLAG_STALL = 5;

  localparam logic [31:0] FAULT_BITS = 32'h0000_003F;
  localparam logic [31:0] ALL_MACROS = 32'h0001_FFFF;
  localparam int REGISTER_TIMEOUT = 2000;

  // Ports
  logic clk;
  logic cfg_phase;
  logic rst_n;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [511:0] s_ingest_tdata;
  logic [3:0] s_ingest_tuser;
  logic s_ingest_tlast;
  logic s_ingest_tvalid;
  logic s_ingest_tready;
  logic [63:0] m_level_tdata;
  logic [7:0] m_level_tkeep;
  logic m_level_tlast;
  logic m_level_tvalid;
  logic m_level_tready;
  logic [511:0] m_value_tdata;
  logic [63:0] m_value_tkeep;
  logic m_value_tlast;
  logic m_value_tvalid;
  logic m_value_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  levelgen dut (
    .clk(clk),
    .cfg_phase(cfg_phase),
    .rst_n(rst_n),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_ingest_tdata(s_ingest_tdata),
    .s_ingest_tuser(s_ingest_tuser),
    .s_ingest_tlast(s_ingest_tlast),
    .s_ingest_tvalid(s_ingest_tvalid),
    .s_ingest_tready(s_ingest_tready),
    .m_level_tdata(m_level_tdata),
    .m_level_tkeep(m_level_tkeep),
    .m_level_tlast(m_level_tlast),
    .m_level_tvalid(m_level_tvalid),
    .m_level_tready(m_level_tready),
    .m_value_tdata(m_value_tdata),
    .m_value_tkeep(m_value_tkeep),
    .m_value_tlast(m_value_tlast),
    .m_value_tvalid(m_value_tvalid),
    .m_value_tready(m_value_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Run settings
  string test_name;
  int seed;
  int parity;
  real period_ns;
  int period_ps;
  int cycle_limit;
  int errors;

  // Case data
  logic [519:0] beat_memory [MAX_BEATS];
  logic [7:0] pair_memory [MAX_PAIRS];
  logic [31:0] value_memory [MAX_VALUES];
  logic [159:0] batch_memory [MAX_BATCHES];
  logic [255:0] name_memory [MAX_BATCHES];
  int batch_count;
  int beat_first [MAX_BATCHES + 1];
  int pair_first [MAX_BATCHES + 1];
  int value_first [MAX_BATCHES + 1];

  // Per-batch records
  int header_cycle [MAX_BATCHES];
  int ingest_last_cycle [MAX_BATCHES];
  int done_cycle [MAX_BATCHES];
  int first_level_cycle [MAX_BATCHES];

  // Clock, register clock phase and reset state
  int cycle;
  logic cfg_sampled;
  int reset_low_run;
  int since_reset;

  // Ingest driver
  bit drive_enable;
  bit drive_gate_off;
  int drive_index;
  int drive_limit;
  int drive_batch;
  int unsigned random_drive;

  // Output ready
  int ready_mode;
  int unsigned random_level;
  int unsigned random_value;
  int level_hold;
  int value_hold;

  // Value port stalls placed by the ring cases
  int stall_batch;
  int stall_base;
  int stall_trigger;
  int stall_crossing;
  int stall_cycle;
  int stall_hold;
  int stalls_placed;

  // Scoreboard: batches whose first beat was accepted, in order
  int queue_batch [QUEUE_SIZE];
  bit queue_lenient [QUEUE_SIZE];
  int queue_head;
  int queue_tail;
  int resolved;

  // Received level pairs and values
  logic [7:0] level_received [RECEIVED_SIZE];
  int level_received_cycle [RECEIVED_SIZE];
  int level_count;
  int level_open_start;
  int level_open_cycle;
  int level_batch_start [OUTPUT_SIZE];
  int level_batch_end [OUTPUT_SIZE];
  int level_batch_cycle [OUTPUT_SIZE];
  int level_batch_first [OUTPUT_SIZE];
  bit level_batch_empty_last [OUTPUT_SIZE];
  int level_done;
  bit level_waiting;
  logic [72:0] level_held;

  logic [31:0] value_received [RECEIVED_SIZE];
  int value_received_cycle [RECEIVED_SIZE];
  int value_count;
  int value_open_start;
  int value_batch_start [OUTPUT_SIZE];
  int value_batch_end [OUTPUT_SIZE];
  int value_done;
  bit value_waiting;
  logic [576:0] value_held;

  // What the block's counters must read
  int count_ingest_last;
  int count_level_last;
  int count_value_last;
  int count_pairs;
  int count_values;
  int count_level_beats;
  int count_value_beats;

  // Register port
  bit write_busy;
  bit read_busy;
  int write_taken_cycle;
  int read_taken_cycle;
  int write_accepted_cycle;
  logic [11:0] write_accepted_address;
  event write_accepted;
  int held_batch;
  int held_cycles;
  logic [31:0] schema_shadow;
  bit writer_on;
  bit irq_must_be_low;
  bit bist_active;
  bit soft_reset_window;
  int tally_cut;
  int tally_dropped;
  int tally_whole;
  int bist_ready_cycle;
  bit assertions_held;
  bit rewind_at_reset;

  // Failures

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
    if (errors >= 8) begin
      $finish;
    end
  endtask

  function automatic int unsigned shuffle(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Batch table fields

  function automatic int batch_beats(int batch);
    return int'(batch_memory[batch][15:0]);
  endfunction

  function automatic int batch_pairs(int batch);
    return int'(batch_memory[batch][31:16]);
  endfunction

  function automatic int batch_values(int batch);
    return int'(batch_memory[batch][47:32]);
  endfunction

  function automatic int batch_cycles(int batch);
    return int'(batch_memory[batch][63:48]);
  endfunction

  function automatic logic [31:0] batch_schema(int batch);
    return {16'h0, batch_memory[batch][79:64]};
  endfunction

  function automatic int batch_error(int batch);
    return int'(batch_memory[batch][83:80]) - 1;
  endfunction

  // ERROR bits of a malformed batch: its own and any that the same check sets with it
  function automatic logic [31:0] batch_error_bits(int batch);
    logic [31:0] bits;
    bits = '0;
    if (batch_error(batch) >= 0) begin
      bits[batch_error(batch)] = 1'b1;
    end
    if (batch_memory[batch][87:84] != 0) begin
      bits[int'(batch_memory[batch][87:84]) - 1] = 1'b1;
    end
    return bits;
  endfunction

  function automatic bit batch_flag(int batch, int flag);
    return batch_memory[batch][96 + flag];
  endfunction

  function automatic int batch_gap(int batch);
    return int'(batch_memory[batch][111:104]);
  endfunction

  function automatic int batch_group(int batch);
    return int'(batch_memory[batch][119:112]);
  endfunction

  // Value port stall of a batch: it starts stall_offset cycles after the beat holding value stall_trigger is taken
  // and lasts stall_length cycles. stall_crossing is the first value of the group that it is placed around.
  function automatic int batch_stall_offset(int batch);
    return int'(batch_memory[batch][123:120]);
  endfunction

  function automatic int batch_stall_length(int batch);
    return int'(batch_memory[batch][127:124]);
  endfunction

  function automatic int batch_stall_crossing(int batch);
    return int'(batch_memory[batch][143:128]);
  endfunction

  function automatic int batch_stall_trigger(int batch);
    return int'(batch_memory[batch][159:144]);
  endfunction

  function automatic string batch_name(int batch);
    string text;
    int length;
    if (batch < 0) begin
      return "closing batch";
    end
    text = $sformatf("%s", name_memory[batch]);
    length = text.len();
    while (length > 0 && (text[length-1] == " " || text[length-1] == 8'h00)) begin
      length--;
    end
    return text.substr(0, length - 1);
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  task automatic load_cases(input string set);
    string prefix;
    prefix = {"tests/cases/", set};
    for (int index = 0; index < MAX_BATCHES; index++) begin
      batch_memory[index] = '0;
    end
    $readmemh({prefix, "_batches.hex"}, batch_memory);
    $readmemh({prefix, "_names.hex"}, name_memory);
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_pairs.hex"}, pair_memory);
    $readmemh({prefix, "_values.hex"}, value_memory);
    batch_count = 0;
    while (batch_count < MAX_BATCHES && batch_beats(batch_count) != 0) begin
      batch_count++;
    end
    if (batch_count == 0) begin
      fail({"no batches in ", prefix, "_batches.hex"});
      return;
    end
    beat_first[0] = 0;
    pair_first[0] = 0;
    value_first[0] = 0;
    for (int batch = 0; batch < batch_count; batch++) begin
      beat_first[batch + 1] = beat_first[batch] + batch_beats(batch);
      pair_first[batch + 1] = pair_first[batch] + batch_pairs(batch);
      value_first[batch + 1] = value_first[batch] + batch_values(batch);
      header_cycle[batch] = -1;
      ingest_last_cycle[batch] = -1;
      done_cycle[batch] = -1;
      first_level_cycle[batch] = -1;
    end
    if (beat_memory[beat_first[batch_count] - 1][516] !== 1'b1) begin
      fail({"the last beat of ", prefix, "_beats.hex has no tlast"});
    end
    $display("cases %s: %0d batches, %0d beats, %0d pairs, %0d values", set, batch_count, beat_first[batch_count],
             pair_first[batch_count], value_first[batch_count]);
  endtask

  // Clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // Scoreboard

  function automatic void queue_push(int batch, bit lenient);
    queue_batch[queue_tail % QUEUE_SIZE] = batch;
    queue_lenient[queue_tail % QUEUE_SIZE] = lenient || soft_reset_window;
    queue_tail++;
  endfunction

  function automatic void mark_lenient();
    for (int position = queue_head; position < queue_tail; position++) begin
      queue_lenient[position % QUEUE_SIZE] = 1'b1;
    end
  endfunction

  // The batch that an output batch must be, -1 while a batch that may be cut or dropped lies before it, -2 for none
  function automatic int live_batch(int output_index);
    int position;
    position = queue_head + (output_index - resolved);
    if (position >= queue_tail) begin
      return -2;
    end
    for (int earlier = queue_head; earlier <= position; earlier++) begin
      if (queue_lenient[earlier % QUEUE_SIZE]) begin
        return -1;
      end
    end
    return queue_batch[position % QUEUE_SIZE];
  endfunction

  task automatic check_full(input int slot, input int batch);
    int start;
    int count;
    start = level_batch_start[slot];
    count = level_batch_end[slot] - start;
    if (count != batch_pairs(batch)) begin
      fail($sformatf("batch %0d (%s): %0d level pairs, the model gives %0d", batch, batch_name(batch), count,
                     batch_pairs(batch)));
    end
    for (int index = 0; index < count && index < batch_pairs(batch); index++) begin
      if (level_received[(start + index) % RECEIVED_SIZE] !== pair_memory[pair_first[batch] + index]) begin
        fail($sformatf("batch %0d (%s): level pair %0d is %02h at cycle %0d, the model gives %02h", batch,
                       batch_name(batch), index, level_received[(start + index) % RECEIVED_SIZE],
                       level_received_cycle[(start + index) % RECEIVED_SIZE], pair_memory[pair_first[batch] + index]));
        break;
      end
    end
    if (level_batch_empty_last[slot] && count > 0) begin
      fail($sformatf("batch %0d (%s): the level tlast beat has tkeep zero after %0d pairs", batch, batch_name(batch),
                     count));
    end
    start = value_batch_start[slot];
    count = value_batch_end[slot] - start;
    if (count != batch_values(batch)) begin
      fail($sformatf("batch %0d (%s): %0d values, the model gives %0d", batch, batch_name(batch), count,
                     batch_values(batch)));
    end
    for (int index = 0; index < count && index < batch_values(batch); index++) begin
      if (value_received[(start + index) % RECEIVED_SIZE] !== value_memory[value_first[batch] + index]) begin
        fail($sformatf("batch %0d (%s): value %0d is %08h at cycle %0d, the model gives %08h", batch, batch_name(batch),
                       index, value_received[(start + index) % RECEIVED_SIZE],
                       value_received_cycle[(start + index) % RECEIVED_SIZE], value_memory[value_first[batch] + index]));
        break;
      end
    end
  endtask

  // An output batch may be a prefix of a batch that a soft reset or an error cut short
  function automatic bit prefix_matches(int slot, int batch);
    int pairs;
    int values;
    int reference_pairs;
    int reference_values;
    pairs = level_batch_end[slot] - level_batch_start[slot];
    values = value_batch_end[slot] - value_batch_start[slot];
    if (batch < 0) begin
      return pairs == 0 && values == 0;
    end
    reference_pairs = batch_pairs(batch);
    reference_values = batch_values(batch);
    if (pairs > reference_pairs || values > reference_values) begin
      return 1'b0;
    end
    for (int index = 0; index < pairs && index < reference_pairs; index++) begin
      if (level_received[(level_batch_start[slot] + index) % RECEIVED_SIZE] !== pair_memory[pair_first[batch] + index]) begin
        return 1'b0;
      end
    end
    for (int index = 0; index < values && index < reference_values; index++) begin
      if (value_received[(value_batch_start[slot] + index) % RECEIVED_SIZE] !== value_memory[value_first[batch] + index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic resolve();
    int slot;
    int batch;
    bit matched;
    while (level_done > resolved && value_done > resolved) begin
      slot = resolved % OUTPUT_SIZE;
      matched = 1'b0;
      while (!matched && queue_head < queue_tail) begin
        batch = queue_batch[queue_head % QUEUE_SIZE];
        if (!queue_lenient[queue_head % QUEUE_SIZE]) begin
          check_full(slot, batch);
          matched = 1'b1;
        end else if (prefix_matches(slot, batch)) begin
          matched = 1'b1;
          if (batch >= 0 && level_batch_end[slot] - level_batch_start[slot] == batch_pairs(batch)
              && value_batch_end[slot] - value_batch_start[slot] == batch_values(batch)) begin
            tally_whole++;
          end else begin
            tally_cut++;
          end
        end else begin
          tally_dropped++;
        end
        if (matched && batch >= 0) begin
          done_cycle[batch] = level_batch_cycle[slot];
          first_level_cycle[batch] = level_batch_first[slot];
        end
        queue_head++;
      end
      if (!matched) begin
        fail($sformatf("output batch %0d (%0d pairs, %0d values, level tlast at cycle %0d) matches no batch taken at the ingest port",
                       resolved, level_batch_end[slot] - level_batch_start[slot],
                       value_batch_end[slot] - value_batch_start[slot], level_batch_cycle[slot]));
      end
      resolved++;
    end
  endtask

  // Output monitors

  task automatic level_beat();
    int pairs;
    int batch;
    int position;
    logic [63:0] outside;
    pairs = $countones(m_level_tkeep);
    count_level_beats++;
    if (m_level_tkeep !== 8'((9'h1 << pairs) - 1)) begin
      fail($sformatf("level tkeep %02h is not filled from byte 0", m_level_tkeep));
    end else if (!m_level_tlast && pairs != 8) begin
      fail($sformatf("level beat before tlast holds %0d pairs", pairs));
    end
    outside = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!m_level_tkeep[lane]) begin
        outside[8*lane +: 8] = 8'hFF;
      end
    end
    if ((m_level_tdata & outside) != 0) begin
      fail($sformatf("level bytes outside tkeep are not zero: %016h keep %02h", m_level_tdata, m_level_tkeep));
    end
    if (level_open_cycle < 0) begin
      level_open_cycle = cycle;
    end
    for (int lane = 0; lane < pairs && lane < 8; lane++) begin
      level_received[level_count % RECEIVED_SIZE] = m_level_tdata[8*lane +: 8];
      level_received_cycle[level_count % RECEIVED_SIZE] = cycle;
      batch = live_batch(level_done);
      position = level_count - level_open_start;
      if (batch == -2) begin
        fail($sformatf("level pair %02h for no batch taken at the ingest port", m_level_tdata[8*lane +: 8]));
      end else if (batch >= 0) begin
        if (position >= batch_pairs(batch)) begin
          fail($sformatf("batch %0d (%s): level pair %0d is more than the model's %0d", batch, batch_name(batch),
                         position, batch_pairs(batch)));
        end else if (m_level_tdata[8*lane +: 8] !== pair_memory[pair_first[batch] + position]) begin
          fail($sformatf("batch %0d (%s): level pair %0d is %02h, the model gives %02h", batch, batch_name(batch),
                         position, m_level_tdata[8*lane +: 8], pair_memory[pair_first[batch] + position]));
        end
      end
      level_count++;
    end
    count_pairs += pairs;
    if (m_level_tlast) begin
      level_batch_start[level_done % OUTPUT_SIZE] = level_open_start;
      level_batch_end[level_done % OUTPUT_SIZE] = level_count;
      level_batch_cycle[level_done % OUTPUT_SIZE] = cycle;
      level_batch_first[level_done % OUTPUT_SIZE] = level_open_cycle;
      level_batch_empty_last[level_done % OUTPUT_SIZE] = pairs == 0;
      level_done++;
      count_level_last++;
      level_open_start = level_count;
      level_open_cycle = -1;
      resolve();
    end
  endtask

  function automatic void next_stall(int first);
    stall_batch = -1;
    for (int batch = first; batch < batch_count; batch++) begin
      if (batch_flag(batch, FLAG_STALL)) begin
        stall_batch = batch;
        stall_trigger = stall_base + value_first[batch] + batch_stall_trigger(batch);
        stall_crossing = stall_base + value_first[batch] + batch_stall_crossing(batch);
        break;
      end
    end
  endfunction

  task automatic value_beat();
    int lanes;
    int batch;
    int position;
    logic [511:0] outside;
    lanes = $countones(m_value_tkeep) / 4;
    count_value_beats++;
    if (m_value_tkeep !== 64'((65'h1 << (4 * lanes)) - 1)) begin
      fail($sformatf("value tkeep %016h is not whole lanes filled from lane 0", m_value_tkeep));
    end else if (!m_value_tlast && lanes == 0) begin
      fail("value beat before tlast holds no value");
    end
    outside = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (!m_value_tkeep[lane]) begin
        outside[8*lane +: 8] = 8'hFF;
      end
    end
    if ((m_value_tdata & outside) != 0) begin
      fail($sformatf("value bytes outside tkeep %016h are not zero", m_value_tkeep));
    end
    for (int lane = 0; lane < lanes && lane < 16; lane++) begin
      value_received[value_count % RECEIVED_SIZE] = m_value_tdata[32*lane +: 32];
      value_received_cycle[value_count % RECEIVED_SIZE] = cycle;
      if (stall_batch >= 0 && value_count == stall_trigger) begin
        stall_cycle = cycle + batch_stall_offset(stall_batch);
        stall_hold = batch_stall_length(stall_batch);
        stalls_placed++;
      end
      if (stall_batch >= 0 && value_count == stall_crossing) begin
        $display("RING %s: value tready low from cycle %0d for %0d, crossing group's first value taken at cycle %0d (%0d after the stall began)",
                 padded(batch_name(stall_batch), 32), stall_cycle + 1, stall_hold, cycle,
                 cycle - stall_cycle - 1);
        next_stall(stall_batch + 1);
      end
      batch = live_batch(value_done);
      position = value_count - value_open_start;
      if (batch == -2) begin
        fail($sformatf("value %08h for no batch taken at the ingest port", m_value_tdata[32*lane +: 32]));
      end else if (batch >= 0) begin
        if (position >= batch_values(batch)) begin
          fail($sformatf("batch %0d (%s): value %0d is more than the model's %0d", batch, batch_name(batch), position,
                         batch_values(batch)));
        end else if (m_value_tdata[32*lane +: 32] !== value_memory[value_first[batch] + position]) begin
          fail($sformatf("batch %0d (%s): value %0d is %08h, the model gives %08h", batch, batch_name(batch),
                         position, m_value_tdata[32*lane +: 32], value_memory[value_first[batch] + position]));
        end
      end
      value_count++;
    end
    count_values += lanes;
    if (m_value_tlast) begin
      value_batch_start[value_done % OUTPUT_SIZE] = value_open_start;
      value_batch_end[value_done % OUTPUT_SIZE] = value_count;
      value_done++;
      count_value_last++;
      value_open_start = value_count;
      resolve();
    end
  endtask

  // Ingest driver

  function automatic int next_batch();
    if (drive_batch < batch_count && drive_index == beat_first[drive_batch]) begin
      return drive_batch;
    end
    return drive_batch + 1;
  endfunction

  task automatic beat_taken();
    int batch;
    batch = drive_batch;
    if (drive_index == beat_first[batch]) begin
      header_cycle[batch] = cycle;
      queue_push(batch, batch_flag(batch, FLAG_LENIENT));
      if (batch_flag(batch, FLAG_SPLIT)) begin
        queue_push(-1, 1'b1);
      end
    end
    if (beat_memory[drive_index][516]) begin
      ingest_last_cycle[batch] = cycle;
      count_ingest_last++;
    end
    drive_index++;
    if (drive_index == beat_first[batch + 1]) begin
      drive_batch++;
    end
  endtask

  task automatic ingest_step();
    bit offer;
    if (!drive_enable) begin
      s_ingest_tvalid <= 1'b0;
      return;
    end
    offer = 1'b0;
    if (s_ingest_tvalid === 1'b1 && s_ingest_tready === 1'b1 && rst_n) begin
      beat_taken();
    end else if (s_ingest_tvalid === 1'b1) begin
      offer = 1'b1;
    end
    if (!offer && drive_index < drive_limit && drive_batch < batch_count) begin
      offer = 1'b1;
      if (drive_index == beat_first[drive_batch] && !drive_gate_off && schema_shadow != batch_schema(drive_batch)) begin
        offer = 1'b0;
      end else if (batch_gap(drive_batch) > 0) begin
        random_drive = shuffle(random_drive);
        offer = random_drive % 100 >= batch_gap(drive_batch);
      end
    end
    s_ingest_tvalid <= offer;
    if (offer) begin
      s_ingest_tdata <= beat_memory[drive_index][511:0];
      s_ingest_tuser <= beat_memory[drive_index][515:512];
      s_ingest_tlast <= beat_memory[drive_index][516];
    end
  endtask

  // Random ready: one cycle in seven dropped alone, and now and then a stall of up to 24 cycles
  function automatic int ready_hold(int unsigned draw);
    if (draw % 1000 < 150) begin
      return 1;
    end
    if (draw % 1000 < 170) begin
      return 2 + int'((draw >> 12) % 24);
    end
    return 0;
  endfunction

  // Every cycle: ingest driver, output monitors, reset and stream rules

  always @(posedge clk) begin : monitor
    bit level_ready;
    bit value_ready;
    cycle <= cycle + 1;
    cfg_sampled <= cfg_phase;
    cfg_phase <= ~cfg_phase;

    // rst_n is registered once, so the streams are quiet from the cycle after its second low edge, and the
    // register port, which changes only on clk_cfg edges, one cycle later at most
    if (reset_low_run >= 2) begin
      if (s_ingest_tready === 1'b1 || m_level_tvalid === 1'b1 || m_value_tvalid === 1'b1) begin
        fail($sformatf("ready or valid during reset: ingest ready %b level valid %b value valid %b",
                       s_ingest_tready, m_level_tvalid, m_value_tvalid));
      end
    end
    if (reset_low_run >= 3) begin
      if (irq === 1'b1
          || s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1
          || s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) begin
        fail($sformatf("ready, valid or irq during reset: ingest ready %b level valid %b value valid %b irq %b aw %b w %b ar %b b %b r %b",
                       s_ingest_tready, m_level_tvalid, m_value_tvalid, irq, s_axil_awready, s_axil_wready,
                       s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
    if (irq_must_be_low && irq === 1'b1) begin
      irq_must_be_low = 1'b0;
      fail("irq is set with no error expected");
    end
    if (bist_active && s_ingest_tready === 1'b1 && bist_ready_cycle < 0) begin
      bist_ready_cycle = cycle;
    end

    // Cycles in which the header of held_batch is offered and not taken
    if (held_batch >= 0 && drive_batch == held_batch && drive_index == beat_first[held_batch]
        && s_ingest_tvalid === 1'b1 && s_ingest_tready !== 1'b1) begin
      held_cycles++;
    end

    // Ingest
    ingest_step();

    // Outputs, not counted while rst_n is low because the reset discards their batches
    if (level_waiting && rst_n && since_reset > 4) begin
      if (m_level_tvalid !== 1'b1) begin
        fail("m_level_tvalid fell before the beat was taken");
      end else if ({m_level_tdata, m_level_tkeep, m_level_tlast} !== level_held) begin
        fail("level beat changed before it was taken");
      end
    end
    level_waiting = m_level_tvalid === 1'b1 && m_level_tready !== 1'b1;
    level_held = {m_level_tdata, m_level_tkeep, m_level_tlast};
    if (m_level_tvalid === 1'b1 && m_level_tready === 1'b1 && rst_n) begin
      level_beat();
    end

    // Values
    if (value_waiting && rst_n && since_reset > 4) begin
      if (m_value_tvalid !== 1'b1) begin
        fail("m_value_tvalid fell before the beat was taken");
      end else if ({m_value_tdata, m_value_tkeep, m_value_tlast} !== value_held) begin
        fail("value beat changed before it was taken");
      end
    end
    value_waiting = m_value_tvalid === 1'b1 && m_value_tready !== 1'b1;
    value_held = {m_value_tdata, m_value_tkeep, m_value_tlast};
    if (m_value_tvalid === 1'b1 && m_value_tready === 1'b1 && rst_n) begin
      value_beat();
    end

    // Output ready, with single-cycle drops and longer stalls in the random mode
    if (ready_mode != 0 && level_hold == 0) begin
      random_level = shuffle(random_level);
      level_hold = ready_hold(random_level);
    end
    if (ready_mode != 0 && value_hold == 0) begin
      random_value = shuffle(random_value);
      value_hold = ready_hold(random_value);
    end
    if (cycle == stall_cycle) begin
      value_hold = stall_hold;
    end
    level_ready = level_hold == 0;
    value_ready = value_hold == 0;
    if (level_hold > 0) begin
      level_hold--;
    end
    if (value_hold > 0) begin
      value_hold--;
    end
    m_level_tready <= level_ready;
    m_value_tready <= value_ready;

    if (!rst_n) begin
      reset_low_run++;
      since_reset = 0;
    end else begin
      reset_low_run = 0;
      if (since_reset < 1000000) begin
        since_reset++;
      end
    end
  end

  // Register port master, on the edges of the block's register clock

  task automatic cfg_tick();
    do begin
      @(posedge clk);
    end while (cfg_sampled !== 1'b1);
  endtask

  // Inputs from a task change a quarter period after the edge, so that the block samples them at the next edge
  task automatic after_edge();
    #((period_ps / 4) * 1ps);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output bit ok);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    ok = 1'b0;
    while (write_busy) begin
      @(posedge clk);
    end
    write_busy = 1'b1;
    cfg_tick();
    if (!rst_n) begin
      write_busy = 1'b0;
      return;
    end
    after_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      cfg_tick();
      address_now = !address_done && s_axil_awready === 1'b1;
      data_now = !data_done && s_axil_wready === 1'b1;
      write_taken_cycle = cycle;
      after_edge();
      if (!rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (address_done && data_done) begin
        write_accepted_cycle = write_taken_cycle;
        write_accepted_address = address;
        -> write_accepted;
      end
      if (++waited > REGISTER_TIMEOUT) begin
        fail($sformatf("register write to %03h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      cfg_tick();
      if (!rst_n) begin
        after_edge();
        s_axil_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (++waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no write response from %03h", address));
        after_edge();
        s_axil_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("write response %b from %03h is not OKAY", s_axil_bresp, address));
    end
    after_edge();
    s_axil_bready = 1'b0;
    ok = 1'b1;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    bit address_done;
    bit address_now;
    int waited;
    ok = 1'b0;
    data = 'x;
    while (read_busy) begin
      @(posedge clk);
    end
    read_busy = 1'b1;
    cfg_tick();
    if (!rst_n) begin
      read_busy = 1'b0;
      return;
    end
    after_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_done = 1'b0;
    waited = 0;
    forever begin
      cfg_tick();
      if (!rst_n) begin
        after_edge();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      address_now = !address_done && s_axil_arready === 1'b1;
      if (address_now) begin
        address_done = 1'b1;
        read_taken_cycle = cycle;
      end
      if (s_axil_rvalid === 1'b1) begin
        if (!address_done) begin
          fail($sformatf("read data from %03h before its address was taken", address));
        end
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          fail($sformatf("read response %b from %03h is not OKAY", s_axil_rresp, address));
        end
        break;
      end
      if (++waited > REGISTER_TIMEOUT) begin
        fail($sformatf("register read from %03h not answered", address));
        after_edge();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (address_now) begin
        after_edge();
        s_axil_arvalid = 1'b0;
      end
    end
    after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    ok = 1'b1;
    read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit ok;
    axil_write(address, data, 4'hF, ok);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axil_read(address, data, ok);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    bit ok;
    axil_read(address, data, ok);
    if (ok && (data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, wanted, mask));
    end
  endtask

  task automatic set_schema(input logic [31:0] value);
    write_register(REG_SCHEMA, value);
    schema_shadow = value;
  endtask

  // The schema of the next batch goes in as soon as the batch before it has started
  initial begin : schema_writer
    int batch;
    logic [31:0] value;
    bit ok;
    forever begin
      @(posedge clk);
      if (writer_on && rst_n && drive_enable) begin
        batch = next_batch();
        if (batch < batch_count && beat_first[batch] < drive_limit && batch_schema(batch) != schema_shadow) begin
          value = batch_schema(batch);
          axil_write(REG_SCHEMA, value, 4'hF, ok);
          if (ok) begin
            schema_shadow = value;
          end
        end
      end
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (cycle_limit > 0);
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
    $finish;
  end

  // Common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cfg(input int count);
    repeat (count) cfg_tick();
  endtask

  function automatic void flush_after_reset();
    queue_head = queue_tail;
    resolved = 0;
    level_done = 0;
    value_done = 0;
    level_open_start = level_count;
    value_open_start = value_count;
    level_open_cycle = -1;
    level_waiting = 1'b0;
    value_waiting = 1'b0;
    count_ingest_last = 0;
    count_level_last = 0;
    count_value_last = 0;
    count_pairs = 0;
    count_values = 0;
    count_level_beats = 0;
    count_value_beats = 0;
    schema_shadow = 32'h1;
  endfunction

  // Hold rst_n low for length edges. A batch cut short at the ingest port is given up, and the next one is offered
  // from the first cycle after rst_n rises (with offer_at_once its schema is left to the caller).
  task automatic reset_block(input int length, input bit offer_at_once);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    drive_enable = 1'b0;
    repeat (length - 1) @(posedge clk);
    after_edge();
    flush_after_reset();
    if (rewind_at_reset) begin
      drive_batch = 0;
      drive_index = 0;
      drive_limit = 0;
      rewind_at_reset = 1'b0;
    end
    if (drive_batch < batch_count && drive_index != beat_first[drive_batch]) begin
      drive_batch++;
    end
    drive_index = beat_first[drive_batch];
    if (drive_limit < drive_index) begin
      drive_limit = drive_index;
    end
    drive_gate_off = offer_at_once;
    drive_enable = 1'b1;
    @(posedge clk);
    after_edge();
    if (assertions_held) begin
      $asserton;
      assertions_held = 1'b0;
    end
    rst_n = 1'b1;
  endtask

  task automatic start_block();
    reset_block(8, 1'b0);
    write_register(REG_IRQ_ENABLE, FAULT_BITS);
    write_register(REG_CTRL, 32'h1);
    irq_must_be_low = 1'b1;
  endtask

  task automatic send_through(input int batch);
    if (batch >= batch_count) begin
      batch = batch_count - 1;
    end
    if (beat_first[batch + 1] > drive_limit) begin
      drive_limit = beat_first[batch + 1];
    end
  endtask

  // Wait until everything offered has come out. Batches that may be dropped are given up after a quiet spell.
  task automatic wait_idle(input int limit, input string what);
    int waited;
    int quiet;
    int last_activity;
    bit all_lenient;
    waited = 0;
    quiet = 0;
    last_activity = count_level_beats + count_value_beats + drive_index;
    forever begin
      @(posedge clk);
      waited++;
      if (count_level_beats + count_value_beats + drive_index != last_activity) begin
        last_activity = count_level_beats + count_value_beats + drive_index;
        quiet = 0;
      end else begin
        quiet++;
      end
      all_lenient = 1'b1;
      for (int position = queue_head; position < queue_tail; position++) begin
        if (!queue_lenient[position % QUEUE_SIZE]) begin
          all_lenient = 1'b0;
        end
      end
      if (drive_index >= drive_limit && level_done == resolved && value_done == resolved
          && level_count == level_open_start && value_count == value_open_start) begin
        if (queue_head == queue_tail) begin
          break;
        end
        if (all_lenient && quiet > 200) begin
          tally_dropped += queue_tail - queue_head;
          queue_head = queue_tail;
          break;
        end
      end
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles: beat %0d of %0d offered, %0d batches waiting, %0d level and %0d value batches out, %0d resolved",
                       what, limit, drive_index, drive_limit, queue_tail - queue_head, level_done, value_done, resolved));
        report_state();
        break;
      end
    end
  endtask

  task automatic report_state();
    logic [31:0] status;
    logic [31:0] error;
    read_register(REG_STATUS, status);
    read_register(REG_ERROR, error);
    $display("cycle %0d: STATUS %08h ERROR %08h", cycle, status, error);
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_BATCHES_IN, count_ingest_last, 32'hFFFF_FFFF, {what, ": BATCHES_IN"});
    expect_register(REG_BATCHES_OUT, count_level_last, 32'hFFFF_FFFF, {what, ": BATCHES_OUT"});
    expect_register(REG_LEVEL_PAIRS, count_pairs, 32'hFFFF_FFFF, {what, ": LEVEL_PAIRS"});
    expect_register(REG_VALUES_OUT, count_values, 32'hFFFF_FFFF, {what, ": VALUES_OUT"});
    if (count_level_last != count_value_last) begin
      fail($sformatf("%s: %0d batches ended on the level stream, %0d on the value stream", what, count_level_last,
                     count_value_last));
    end
  endtask

  task automatic check_quiet(input string what);
    expect_register(REG_STATUS, 32'h1, 32'h0000_000F, {what, ": STATUS"});
    expect_register(REG_ERROR, 32'h0, FAULT_BITS, {what, ": ERROR"});
  endtask

  // Send batches first to last; a batch that is not chained waits for the one before it to finish
  task automatic run_batches(input int first, input int last, input int limit);
    for (int batch = first; batch <= last; batch++) begin
      if (batch > first && !batch_flag(batch, FLAG_CHAINED)) begin
        wait_idle(limit, batch_name(batch - 1));
      end
      send_through(batch);
    end
    wait_idle(limit, batch_name(last));
  endtask

  task automatic print_cycles(input int first, input int last);
    int measured;
    for (int batch = first; batch <= last; batch++) begin
      if (batch_flag(batch, FLAG_MEASURE) && done_cycle[batch] >= 0) begin
        measured = done_cycle[batch] - header_cycle[batch];
        $display("CYCLES %s model %0d measured %0d, first level beat after %0d", padded(batch_name(batch), 32),
                 batch_cycles(batch), measured, first_level_cycle[batch] - header_cycle[batch]);
      end
    end
  endtask

  // Soft reset through CTRL; returns once CTRL.soft_reset reads 0 again
  task automatic soft_reset(input int gap, input string what);
    logic [31:0] data;
    int open;
    int reads;
    bit ok;
    tally_cut = 0;
    tally_dropped = 0;
    tally_whole = 0;
    if (gap >= 0) begin
      write_register(REG_CTRL, 32'h1);
      wait_cfg(gap);
    end
    // Every batch inside the block from the write on may come out cut short
    mark_lenient();
    soft_reset_window = 1'b1;
    axil_write(REG_CTRL, 32'h3, 4'hF, ok);
    soft_reset_window = 1'b0;
    open = (drive_batch < batch_count && drive_index > beat_first[drive_batch]) ? drive_batch : -1;
    expect_register(REG_SCHEMA, schema_shadow, 32'h0000_01F7, {what, ": SCHEMA across a soft reset"});
    reads = 0;
    do begin
      axil_read(REG_CTRL, data, ok);
      reads++;
      if (reads > 500) begin
        fail({what, ": CTRL.soft_reset still reads 1"});
        report_state();
        return;
      end
    end while (ok && data[1] === 1'b1);
    if ((data & 32'h3) !== 32'h1) begin
      fail($sformatf("%s: CTRL reads %08h after the soft reset", what, data));
    end
    if (open >= 0 && ingest_last_cycle[open] < 0) begin
      fail($sformatf("%s: the soft reset ended before the open batch %0d (%s) was taken through its tlast", what, open,
                     batch_name(open)));
    end
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID after a soft reset"});
  endtask

  // Tests

  task automatic test_directed();
    load_cases("directed");
    start_block();
    run_batches(0, batch_count - 1, 40000);
    print_cycles(0, batch_count - 1);
    check_counters("directed");
    check_quiet("directed");
  endtask

  // Value ring wrap under a stall: back-to-back batches take the value window's ring across row 127 to row 0, and
  // the value port stalls around each leaf group that spans those two rows
  task automatic test_ring_wrap();
    int stalls;
    load_cases("ring");
    start_block();
    stall_base = value_count;
    next_stall(0);
    stalls = 0;
    for (int batch = 0; batch < batch_count; batch++) begin
      stalls += batch_flag(batch, FLAG_STALL);
    end
    run_batches(0, batch_count - 1, 200000);
    check_counters("ring_wrap");
    check_quiet("ring_wrap");
    if (stalls_placed != stalls) begin
      fail($sformatf("ring_wrap: %0d of %0d stalls were placed", stalls_placed, stalls));
    end
    $display("ring_wrap: %0d stalls placed around ring crossings", stalls_placed);
  endtask

  task automatic test_random();
    load_cases($sformatf("random_%0d", seed));
    start_block();
    ready_mode = 1;
    run_batches(0, batch_count - 1, 200000);
    check_counters("random");
    check_quiet("random");
  endtask

  task automatic test_empty();
    load_cases("empty");
    start_block();
    ready_mode = 1;
    run_batches(0, batch_count - 1, 20000);
    check_counters("empty");
    if (count_level_last != batch_count || count_value_last != batch_count) begin
      fail($sformatf("%0d batches sent, %0d ended on the level stream and %0d on the value stream", batch_count,
                     count_level_last, count_value_last));
    end
    expect_register(REG_BATCHES_IN, batch_count, 32'hFFFF_FFFF, "empty: BATCHES_IN");
    expect_register(REG_BATCHES_OUT, batch_count, 32'hFFFF_FFFF, "empty: BATCHES_OUT");
    check_quiet("empty");
  endtask

  task automatic test_malformed();
    logic [31:0] enable;
    logic [31:0] status;
    int waited;
    int level_beats;
    int value_beats;
    int fault;
    logic [31:0] faults;
    int case_number;
    string what;
    load_cases("malformed");
    start_block();
    run_batches(0, 0, 20000);
    case_number = 0;
    for (int batch = 1; batch + 1 < batch_count; batch += 2) begin
      what = batch_name(batch);
      fault = batch_error(batch);
      faults = batch_error_bits(batch);
      if (fault < 0) begin
        fail($sformatf("case %0d (%s) has no error in the table", batch, what));
        break;
      end
      enable = case_number % 3 == 1 ? 32'h0 : FAULT_BITS;
      irq_must_be_low = 1'b0;
      write_register(REG_IRQ_ENABLE, enable);
      send_through(batch);

      // The error halts the block
      waited = 0;
      do begin
        read_register(REG_STATUS, status);
        waited++;
      end while (status[1] !== 1'b1 && waited < 200);
      if (status[1] !== 1'b1) begin
        fail($sformatf("%s: STATUS %08h, the block did not halt", what, status));
        report_state();
        break;
      end
      expect_register(REG_ERROR, faults, FAULT_BITS, {what, ": ERROR"});
      wait_cfg(2);
      if (irq !== ((enable & faults) != 0 ? 1'b1 : 1'b0)) begin
        fail($sformatf("%s: irq is %b with IRQ_ENABLE %08h", what, irq, enable));
      end
      if (enable == 0) begin
        write_register(REG_IRQ_ENABLE, 32'h1 << fault);
        wait_cfg(2);
        if (irq !== 1'b1) begin
          fail({what, ": irq stays low once its error is enabled"});
        end
        write_register(REG_IRQ_ENABLE, FAULT_BITS & ~faults);
        wait_cfg(2);
        if (irq !== 1'b0) begin
          fail({what, ": irq is high with its error masked"});
        end
      end

      // Halted: no ingest, the level output finishes the beat that it offers and the value output at most three
      level_beats = count_level_beats;
      value_beats = count_value_beats;
      for (int step = 0; step < 40; step++) begin
        @(posedge clk);
        if (s_ingest_tready === 1'b1) begin
          fail({what, ": s_ingest_tready while halted"});
          break;
        end
      end
      if (count_level_beats > level_beats + 1 || count_value_beats > value_beats + 3) begin
        fail($sformatf("%s: %0d level and %0d value beats after the halt", what, count_level_beats - level_beats,
                       count_value_beats - value_beats));
      end

      // Soft reset, with the next good batch already offered
      send_through(batch + 1);
      soft_reset(-1, what);
      expect_register(REG_STATUS, 32'h0, 32'h0000_0002, {what, ": STATUS.halted after the soft reset"});
      expect_register(REG_ERROR, faults, FAULT_BITS, {what, ": ERROR kept by the soft reset"});
      write_register(REG_ERROR, faults);
      expect_register(REG_ERROR, 32'h0, FAULT_BITS, {what, ": ERROR after clearing"});
      write_register(REG_IRQ_ENABLE, FAULT_BITS);
      wait_cfg(2);
      if (irq !== 1'b0) begin
        fail({what, ": irq stays high after ERROR is cleared"});
      end
      irq_must_be_low = 1'b1;
      wait_idle(20000, {"good batch after ", what});
      $display("%s ERROR %02h, halted, then %0d batch cut short, %0d dropped, %0d whole", padded(what, 30), faults,
               tally_cut, tally_dropped, tally_whole);
      case_number++;
    end
    check_counters("malformed");
    check_quiet("malformed");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int next;
    bit ok;
    load_cases("traffic");
    start_block();
    ready_mode = 1;
    next = 0;

    // rst_n alone in mid-traffic, then a beat and register accesses from the first cycle after it
    for (int round = 0; round < 3; round++) begin
      send_through(next + 4);
      wait_cycles(80 + 37 * round);
      $display("cycle %0d: rst_n alone, %0d batches offered, %0d in flight", cycle, drive_batch, queue_tail - queue_head);
      reset_block(8, 1'b1);
      set_schema(batch_schema(drive_batch));
      expect_register(REG_BATCHES_OUT, 32'h0, 32'hFFFF_FFFF, "rst_n: BATCHES_OUT");
      expect_register(REG_CTRL, 32'h0, 32'h3, "rst_n: CTRL");
      write_register(REG_IRQ_ENABLE, FAULT_BITS);
      write_register(REG_CTRL, 32'h1);
      drive_gate_off = 1'b0;
      next = drive_batch + 1;
      send_through(next);
      wait_idle(40000, "after rst_n");
      check_counters("after rst_n");
      next = drive_batch;
    end

    // Soft reset alone in mid-traffic, 0 to 3 register cycles after another write crosses into the core
    for (int round = 0; round < 16; round++) begin
      send_through(next + 3);
      wait_cycles(40 + 13 * round + round % 2);
      $display("cycle %0d: soft reset %0d, %0d batches offered, %0d in flight", cycle, round, drive_batch,
               queue_tail - queue_head);
      soft_reset(round < 4 ? round : -1, $sformatf("soft reset %0d", round));
      send_through(drive_batch + 1);
      wait_idle(40000, "after a soft reset");
      $display("  %0d batches cut short, %0d dropped, %0d whole", tally_cut, tally_dropped, tally_whole);
      check_counters("after a soft reset");
      next = drive_batch;
    end

    // Both resets together: rst_n 0 to 3 cycles after the soft reset is taken
    for (int round = 0; round < 4; round++) begin
      send_through(next + 3);
      wait_cycles(60 + 11 * round);
      $display("cycle %0d: soft reset and rst_n %0d cycles apart", cycle, round);
      mark_lenient();
      soft_reset_window = 1'b1;
      axil_write(REG_CTRL, 32'h3, 4'hF, ok);
      soft_reset_window = 1'b0;
      wait_cycles(round);
      reset_block(8, 1'b1);
      set_schema(batch_schema(drive_batch));
      expect_register(REG_CTRL, 32'h0, 32'h3, "both resets: CTRL");
      expect_register(REG_LEVEL_PAIRS, 32'h0, 32'hFFFF_FFFF, "both resets: LEVEL_PAIRS");
      write_register(REG_IRQ_ENABLE, FAULT_BITS);
      write_register(REG_CTRL, 32'h1);
      drive_gate_off = 1'b0;
      send_through(drive_batch + 1);
      wait_idle(40000, "after both resets");
      check_counters("after both resets");
      next = drive_batch;
    end

    // rst_n in each cycle of a register write
    for (int round = 0; round < 4; round++) begin
      fork
        write_register(REG_IRQ_ENABLE, 32'h0000_0F0F);
      join_none
      wait_cycles(2 + round);
      $display("cycle %0d: rst_n %0d cycles into a register write", cycle, 2 + round);
      reset_block(8, 1'b0);
      wait_cycles(4);
      expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "rst_n during a write: IRQ_ENABLE");
      expect_register(REG_STATUS, 32'h1, 32'h1F, "rst_n during a write: STATUS");
    end
    write_register(REG_IRQ_ENABLE, FAULT_BITS);
    write_register(REG_CTRL, 32'h1);
    send_through(next + 2);
    wait_idle(40000, "after the last reset");
    check_counters("resets");
    check_quiet("resets");

    // The traffic cases start again for the checks below
    rewind_at_reset = 1'b1;
    reset_block(8, 1'b0);
    resume_traffic("rewound traffic");
    resets_first_cycle();
    resets_shortest_soft();
    resets_soft_overlapped();
    resets_register_transfer();
    check_quiet("resets");
  endtask

  // Reset checks at the interface's shortest lengths, in each cycle of a transfer between the clocks, and with an
  // access on every port in the first cycle after a reset ends

  // A register write and read offered together from the current cycle and held until taken, as a master may
  // offer them while the port is in reset
  task automatic access_held(input logic [11:0] write_address, input logic [31:0] write_data,
                             input logic [11:0] read_address, input logic [31:0] read_wanted, input string what);
    bit address_done;
    bit data_done;
    bit response_done;
    bit request_done;
    bit read_done;
    bit address_now;
    bit data_now;
    bit request_now;
    int first_cycle;
    int waited;
    write_busy = 1'b1;
    read_busy = 1'b1;
    first_cycle = cycle;
    s_axil_awaddr = write_address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    request_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(response_done && read_done) && waited < 64) begin
      cfg_tick();
      waited++;
      address_now = !address_done && s_axil_awready === 1'b1;
      data_now = !data_done && s_axil_wready === 1'b1;
      request_now = !request_done && s_axil_arready === 1'b1;
      if (address_done && data_done && !response_done && s_axil_bvalid === 1'b1) begin
        response_done = 1'b1;
        if (s_axil_bresp !== 2'b00) begin
          fail($sformatf("%s: write response %b from %03h is not OKAY", what, s_axil_bresp, write_address));
        end
      end
      if (!read_done && s_axil_rvalid === 1'b1) begin
        if (!request_done) begin
          fail($sformatf("%s: read data from %03h before its address was taken", what, read_address));
        end
        read_done = 1'b1;
        if (s_axil_rresp !== 2'b00 || s_axil_rdata !== read_wanted) begin
          fail($sformatf("%s: register %03h reads %08h (%b), expected %08h", what, read_address, s_axil_rdata,
                         s_axil_rresp, read_wanted));
        end
      end
      if (address_now && data_now && !address_done) begin
        $display("  %s: write taken %0d cycles after it was offered", what, cycle - first_cycle);
      end
      after_edge();
      if (address_now) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (request_now) begin
        request_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (response_done) begin
        s_axil_bready = 1'b0;
      end
      if (read_done) begin
        s_axil_rready = 1'b0;
      end
    end
    if (!(response_done && read_done)) begin
      fail($sformatf("%s: register write to %03h or read from %03h not served", what, write_address, read_address));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic wait_soft_reset_end(input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_register(REG_CTRL, data);
      reads++;
    end while (data[1] === 1'b1 && reads < 200);
    if (data[1] !== 1'b0) begin
      fail({what, ": CTRL.soft_reset still reads 1"});
      report_state();
    end
  endtask

  // Traffic again after a reset with nothing held: the block is enabled and one batch is sent through
  task automatic resume_traffic(input string what);
    write_register(REG_IRQ_ENABLE, FAULT_BITS);
    write_register(REG_CTRL, 32'h1);
    send_through(drive_batch + 1);
    wait_idle(40000, what);
    check_counters(what);
  endtask

  // rst_n of exactly 8 cycles in mid-traffic, released on either clk_cfg parity, with a register write and read, an
  // ingest header and both outputs' tready offered from the first cycle after rst_n rises. The write is IRQ_ENABLE,
  // or CTRL with the soft reset and enable, which then runs straight after rst_n.
  task automatic resets_first_cycle();
    logic [31:0] wanted;
    logic [11:0] read_address;
    string what;
    ready_mode = 0;
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("first cycle after rst_n, round %0d", round);
      send_through(drive_batch + 3);
      wait_cycles(50 + 7 * round);
      do begin
        @(posedge clk);
      end while (cfg_phase !== round[0]);
      writer_on = 1'b0;
      write_busy = 1'b1;
      read_busy = 1'b1;
      reset_block(8, round < 2);
      read_address = round[0] ? REG_SCHEMA : REG_ID;
      wanted = round[0] ? 32'h1 : ID_VALUE;
      if (round < 2) begin
        access_held(REG_IRQ_ENABLE, FAULT_BITS, read_address, wanted, what);
        expect_register(REG_IRQ_ENABLE, FAULT_BITS, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
        set_schema(batch_schema(drive_batch));
        write_register(REG_CTRL, 32'h1);
      end else begin
        access_held(REG_CTRL, 32'h3, read_address, wanted, what);
        wait_soft_reset_end(what);
        expect_register(REG_CTRL, 32'h1, 32'h3, {what, ": CTRL after the soft reset"});
        write_register(REG_IRQ_ENABLE, FAULT_BITS);
      end
      writer_on = 1'b1;
      drive_gate_off = 1'b0;
      send_through(drive_batch + 1);
      wait_idle(40000, what);
      check_counters(what);
    end
    ready_mode = 1;
  endtask

  // Soft reset at its shortest, on an idle block, with the next header, a register write and a register read
  // started k cycles after the soft reset's write is taken, for k over the reset and past its end. Both outputs
  // stay ready. A header taken before the write's response may be dropped, as in every soft reset here. The
  // first header that the soft reset holds must wait at least its 4 cycles.
  task automatic resets_shortest_soft();
    logic [31:0] data;
    int next;
    int accepted;
    int longest;
    string what;
    ready_mode = 0;
    writer_on = 1'b0;
    longest = 0;
    for (int k = 0; k < 16; k++) begin
      what = $sformatf("shortest soft reset, accesses %0d cycles after its write", k);
      wait_idle(40000, what);
      next = drive_batch;
      set_schema(batch_schema(next));
      tally_cut = 0;
      tally_dropped = 0;
      tally_whole = 0;
      held_batch = next;
      held_cycles = 0;
      fork
        begin
          mark_lenient();
          soft_reset_window = 1'b1;
          write_register(REG_CTRL, 32'h3);
          soft_reset_window = 1'b0;
        end
        begin
          do begin
            @(write_accepted);
          end while (write_accepted_address != REG_CTRL);
          accepted = write_accepted_cycle;
          wait_cycles(k);
          send_through(next);
          fork
            read_register(REG_STATUS, data);
            write_register(REG_IRQ_ENABLE, FAULT_BITS ^ 32'(k));
          join
        end
      join
      wait_soft_reset_end(what);
      expect_register(REG_IRQ_ENABLE, FAULT_BITS ^ 32'(k), 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
      expect_register(REG_CTRL, 32'h1, 32'h3, {what, ": CTRL"});
      write_register(REG_IRQ_ENABLE, FAULT_BITS);
      wait_idle(40000, what);
      check_counters(what);
      held_batch = -1;
      $display("  %s: header held %0d cycles and taken %0d after the write, %0d cut short, %0d dropped, %0d whole",
               what, held_cycles, header_cycle[next] - accepted, tally_cut, tally_dropped, tally_whole);
      if (held_cycles > longest) begin
        longest = held_cycles;
      end
    end
    if (longest < 4) begin
      fail($sformatf("shortest soft reset: a header offered at its start is held %0d cycles", longest));
    end
    writer_on = 1'b1;
    ready_mode = 1;
  endtask

  // rst_n of exactly 8 cycles starting k cycles after a soft reset's write is offered, over the write's crossing,
  // the soft reset and its completion, on an idle block in even rounds and in mid-traffic in odd ones
  task automatic resets_soft_overlapped();
    bit ok;
    string what;
    for (int k = 0; k < 24; k++) begin
      what = $sformatf("rst_n %0d cycles into a soft reset", k);
      if (k % 2 == 1) begin
        send_through(drive_batch + 3);
        wait_cycles(40 + k);
      end else begin
        wait_idle(40000, what);
      end
      fork
        begin
          mark_lenient();
          soft_reset_window = 1'b1;
          axil_write(REG_CTRL, 32'h3, 4'hF, ok);
          soft_reset_window = 1'b0;
        end
      join_none
      wait_cycles(k);
      reset_block(8, 1'b0);
      wait (!write_busy);
      soft_reset_window = 1'b0;
      expect_register(REG_CTRL, 32'h0, 32'h3, {what, ": CTRL"});
      expect_register(REG_STATUS, 32'h1, 32'h1F, {what, ": STATUS"});
      resume_traffic(what);
    end
  endtask

  // rst_n of exactly 8 cycles starting k cycles after a register write or read is offered, over its handshake and
  // its crossing into or out of the core. The write sets SCHEMA or CTRL.enable, and the read takes STATUS or a
  // counter from the core.
  task automatic resets_register_transfer();
    logic [31:0] data;
    string what;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 16; k++) begin
        what = $sformatf("rst_n %0d cycles into a %s write", k, round == 0 ? "SCHEMA" : "CTRL");
        wait_idle(40000, what);
        fork
          if (round == 0) begin
            write_register(REG_SCHEMA, 32'h0000_01F4);
          end else begin
            write_register(REG_CTRL, 32'h0);
          end
        join_none
        wait_cycles(k);
        reset_block(8, 1'b0);
        wait (!write_busy);
        expect_register(REG_SCHEMA, 32'h1, 32'hFFFF_FFFF, {what, ": SCHEMA"});
        expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
        expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
        resume_traffic(what);
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 14; k++) begin
        what = $sformatf("rst_n %0d cycles into a %s read", k, round == 0 ? "STATUS" : "BATCHES_IN");
        wait_idle(40000, what);
        fork
          read_register(round == 0 ? REG_STATUS : REG_BATCHES_IN, data);
        join_none
        wait_cycles(k);
        reset_block(8, 1'b0);
        wait (!read_busy);
        expect_register(REG_STATUS, 32'h1, 32'h1F, {what, ": STATUS"});
        expect_register(REG_BATCHES_IN, 32'h0, 32'hFFFF_FFFF, {what, ": BATCHES_IN"});
        resume_traffic(what);
      end
    end
  endtask

  task automatic check_register_port(input string what);
    logic [31:0] data;
    logic [31:0] previous;
    int write_cycle;
    int read_cycle;
    bit ok;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after reset"});
    expect_register(REG_SCHEMA, 32'h1, 32'hFFFF_FFFF, {what, ": SCHEMA after reset"});
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ": STATUS after reset"});
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR after reset"});
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE after reset"});
    expect_register(REG_BATCHES_IN, 32'h0, 32'hFFFF_FFFF, {what, ": BATCHES_IN after reset"});
    expect_register(REG_VALUES_OUT, 32'h0, 32'hFFFF_FFFF, {what, ": VALUES_OUT after reset"});
    expect_register(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_STATUS after reset"});
    expect_register(REG_BIST_PASS, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_PASS after reset"});

    // Byte strobes
    axil_write(REG_IRQ_ENABLE, 32'h0000_003F, 4'hF, ok);
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FF00, 4'b0010, ok);
    expect_register(REG_IRQ_ENABLE, 32'h0000_033F, 32'h0000_033F, {what, ": IRQ_ENABLE after a byte 1 write"});
    axil_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b0001, ok);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0300, 32'h0000_033F, {what, ": IRQ_ENABLE after a byte 0 write"});
    axil_write(REG_SCHEMA, 32'h0000_00F3, 4'b0001, ok);
    expect_register(REG_SCHEMA, 32'h0000_00F3, 32'h0000_01F7, {what, ": SCHEMA after a byte 0 write"});
    axil_write(REG_SCHEMA, 32'h0000_0100, 4'b0010, ok);
    expect_register(REG_SCHEMA, 32'h0000_01F3, 32'h0000_01F7, {what, ": SCHEMA after a byte 1 write"});
    set_schema(32'h1);

    // Read-only and unmapped addresses
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID after a write"});
    write_register(12'h018, 32'hDEAD_BEEF);
    expect_register(12'h018, 32'h0, 32'hFFFF_FFFF, {what, ": unmapped 018"});
    expect_register(12'h030, 32'h0, 32'hFFFF_FFFF, {what, ": unmapped 030"});
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, {what, ": unmapped FFC"});
    expect_register(12'h001, 32'h0, 32'hFFFF_FFFF, {what, ": unaligned 001"});
    expect_register(12'h016, 32'h0, 32'hFFFF_FFFF, {what, ": unaligned 016"});
    write_register(12'h015, 32'hFFFF_FFFF);
    expect_register(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_CTRL"});
    expect_register(REG_IRQ_ENABLE, 32'h0000_0300, 32'h0000_033F, {what, ": IRQ_ENABLE after unmapped writes"});

    // A read and a write of one register together
    read_register(REG_IRQ_ENABLE, previous);
    fork
      write_register(REG_IRQ_ENABLE, 32'h0000_0015);
      axil_read(REG_IRQ_ENABLE, data, ok);
    join
    write_cycle = write_taken_cycle;
    read_cycle = read_taken_cycle;
    if (read_cycle <= write_cycle && (data & 32'h33F) !== (previous & 32'h33F)) begin
      fail($sformatf("%s: read with a write to IRQ_ENABLE returns %08h, the value before is %08h", what, data, previous));
    end
    expect_register(REG_IRQ_ENABLE, 32'h0000_0015, 32'h0000_033F, {what, ": IRQ_ENABLE after the write"});
    write_register(REG_IRQ_ENABLE, FAULT_BITS);
  endtask

  task automatic test_phase();
    load_cases("traffic");
    ready_mode = 1;
    for (int round = 0; round < 2; round++) begin
      do begin
        @(posedge clk);
      end while (cfg_phase !== round[0]);
      reset_block(8, 1'b0);
      check_register_port($sformatf("release with cfg_phase %0d", round));
      write_register(REG_CTRL, 32'h1);
      irq_must_be_low = 1'b1;
      send_through(drive_batch + 5);
      wait_idle(40000, "phase traffic");
      check_counters("phase");
      check_quiet("phase");
      irq_must_be_low = 1'b0;
    end
  endtask

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Macros of the BIST map whose instance path contains the text of a plusarg
  function automatic logic [31:0] named_macros(input string option);
    string macro_path [17];
    string text;
    logic [31:0] mask;
    macro_path[0] = "u_offset_window_0.u_even";
    macro_path[1] = "u_offset_window_0.u_odd";
    macro_path[2] = "u_offset_window_1.u_even";
    macro_path[3] = "u_offset_window_1.u_odd";
    macro_path[4] = "u_offset_window_2.u_even";
    macro_path[5] = "u_offset_window_2.u_odd";
    macro_path[6] = "u_offset_window_3.u_even";
    macro_path[7] = "u_offset_window_3.u_odd";
    macro_path[8] = "u_bitmap_window_0.u_sram";
    macro_path[9] = "u_bitmap_window_1.u_sram";
    macro_path[10] = "u_bitmap_window_2.u_sram";
    macro_path[11] = "u_bitmap_window_3.u_sram";
    macro_path[12] = "u_bitmap_window_4.u_sram";
    macro_path[13] = "u_value_window.u_lane_0";
    macro_path[14] = "u_value_window.u_lane_1";
    macro_path[15] = "u_value_window.u_lane_2";
    macro_path[16] = "u_value_window.u_lane_3";
    mask = '0;
    if ($value$plusargs({option, "=%s"}, text)) begin
      for (int macro = 0; macro < 17; macro++) begin
        if (contains({"levelgen_tb.dut.", macro_path[macro], ".u_macro"}, text)) begin
          mask[macro] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Words of each macro: offsets 256, validity 64, values 128
  function automatic int macro_rows(input int macro);
    if (macro < 8) begin
      return 256;
    end
    return macro < 13 ? 64 : 128;
  endfunction

  // One BIST run: enable cleared and the block idle first, as software must. With soft_reset_during a soft reset is
  // written in the middle of the run, which must wait for the run to end.
  task automatic run_bist(input logic [31:0] failing, input bit soft_reset_during);
    logic [31:0] data;
    logic [31:0] passed;
    int start;
    int waited;
    bit ok;
    write_register(REG_IRQ_ENABLE, 32'h0000_0100);
    write_register(REG_CTRL, 32'h0);
    waited = 0;
    do begin
      read_register(REG_STATUS, data);
      waited++;
    end while (data[0] !== 1'b1 && waited < 100);
    if (data[0] !== 1'b1) begin
      fail($sformatf("BIST: STATUS %08h does not turn idle with CTRL.enable 0", data));
    end
    axil_write(REG_BIST_CTRL, 32'h1, 4'hF, ok);
    start = write_taken_cycle;
    bist_ready_cycle = -1;
    bist_active = 1'b1;
    read_register(REG_ERROR, data);
    if (data[9] === 1'b1) begin
      fail($sformatf("BIST: start refused (ERROR %08h) with STATUS.idle 1 and CTRL.enable 0", data));
    end
    expect_register(REG_STATUS, 32'h0000_0008, 32'h0000_0008, "BIST: STATUS.bist_running");
    expect_register(REG_BIST_STATUS, 32'h1, 32'h1, "BIST: BIST_STATUS.running");
    write_register(REG_BIST_CTRL, 32'h1);
    if (soft_reset_during) begin
      wait_cycles(1000);
      write_register(REG_CTRL, 32'h2);
      expect_register(REG_BIST_STATUS, 32'h1, 32'h1, "BIST: BIST_STATUS.running after a soft reset request");
    end
    waited = 0;
    while (irq !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    bist_active = 1'b0;
    if (irq !== 1'b1) begin
      fail("BIST: no ERROR.bist_done within 20,000 cycles of the start");
      report_state();
      return;
    end

    // tready may rise as the run ends, a few cycles before irq shows its end
    if (bist_ready_cycle >= 0 && bist_ready_cycle < cycle - 8) begin
      fail($sformatf("BIST: s_ingest_tready at cycle %0d, during the run", bist_ready_cycle));
    end
    $display("FIGURE bist_cycles %0d", cycle - start);
    if (cycle - start < 5120) begin
      fail($sformatf("BIST: the run ended after %0d cycles, March C- on 256 words takes 5,120", cycle - start));
    end
    expect_register(REG_BIST_STATUS, failing == 0 ? 32'h6 : 32'h2, 32'h7, "BIST: BIST_STATUS");
    expect_register(REG_BIST_PASS, ALL_MACROS & ~failing, 32'hFFFF_FFFF, "BIST: BIST_PASS");
    expect_register(REG_BIST_FAIL, failing, 32'hFFFF_FFFF, "BIST: BIST_FAIL");
    read_register(REG_BIST_PASS, passed);
    read_register(REG_BIST_FAIL, data);
    $display("BIST_PASS %08h BIST_FAIL %08h", passed, data);
    expect_register(REG_ERROR, 32'h0000_0100, 32'h0000_033F, "BIST: ERROR");
    if (soft_reset_during) begin
      waited = 0;
      do begin
        read_register(REG_CTRL, data);
        waited++;
      end while (data[1] === 1'b1 && waited < 100);
      if (data[1] !== 1'b0) begin
        fail("BIST: the soft reset written during the run does not end");
      end
    end
    expect_register(REG_STATUS, 32'h1, 32'h0000_000B, "BIST: STATUS after the run");
    write_register(REG_ERROR, 32'h0000_0100);
    wait_cfg(2);
    if (irq !== 1'b0) begin
      fail("BIST: irq stays high after ERROR.bist_done is cleared");
    end
    write_register(REG_IRQ_ENABLE, FAULT_BITS);
    write_register(REG_CTRL, 32'h1);
  endtask

  task automatic test_bist();
    load_cases("traffic");
    start_block();
    run_batches(0, 2, 20000);

    // A start with CTRL.enable set is refused
    expect_register(REG_STATUS, 32'h1, 32'h1, "BIST: STATUS.idle before a start with CTRL.enable 1");
    write_register(REG_BIST_CTRL, 32'h1);
    expect_register(REG_ERROR, 32'h0000_0200, 32'h0000_033F, "BIST: ERROR.bist_refused with CTRL.enable 1");
    expect_register(REG_BIST_STATUS, 32'h0, 32'h3, "BIST: BIST_STATUS after a start with CTRL.enable 1");
    write_register(REG_ERROR, 32'h0000_0200);

    // So is one while a batch waits inside, with CTRL.enable cleared in the middle of it
    drive_limit = beat_first[3] + 1;
    wait_cycles(30);
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h1, "BIST: STATUS.idle with a batch inside");
    write_register(REG_BIST_CTRL, 32'h1);
    expect_register(REG_ERROR, 32'h0000_0200, 32'h0000_033F, "BIST: ERROR.bist_refused with a batch inside");
    expect_register(REG_BIST_STATUS, 32'h0, 32'h3, "BIST: BIST_STATUS after a refused start");
    write_register(REG_CTRL, 32'h1);
    send_through(3);
    wait_idle(20000, "batch held over a refused BIST start");
    write_register(REG_ERROR, 32'h0000_0200);
    expect_register(REG_ERROR, 32'h0, 32'h0000_033F, "BIST: ERROR after clearing bist_refused");

    irq_must_be_low = 1'b0;
    run_bist(32'h0, 1'b1);
    irq_must_be_low = 1'b1;
    run_batches(4, 7, 20000);
    check_counters("bist");
    check_quiet("bist");
  endtask

  task automatic test_bist_fault();
    logic [31:0] stuck;
    logic [31:0] late;
    logic [31:0] failing;
    int late_after;
    stuck = named_macros("stuck_macro");
    late = named_macros("late_macro");
    if (stuck == 0 && late == 0) begin
      fail("bist_fault: neither +stuck_macro nor +late_macro names a macro of the BIST map");
    end
    if (!$value$plusargs("late_after=%d", late_after)) begin
      late_after = 0;
    end
    load_cases("traffic");
    start_block();
    irq_must_be_low = 1'b0;

    // March C- on two backgrounds reads every word ten times a run, so a late fault shows first in the run whose
    // reads pass +late_after. Set at the last read of the second run, it checks that the run compares that read.
    for (int run = 1; run <= 2; run++) begin
      failing = stuck;
      for (int macro = 0; macro < 17; macro++) begin
        if (late[macro] && run * 10 * macro_rows(macro) > late_after) begin
          failing[macro] = 1'b1;
        end
      end
      $display("BIST run %0d: expecting macros %05h to fail", run, failing);
      run_bist(failing, 1'b0);
    end
    irq_must_be_low = 1'b1;
    run_batches(0, 1, 20000);
    check_counters("bist_fault");
  endtask

  task automatic test_workload();
    int first;
    int last;
    int long_first;
    int long_last;
    int long_pairs;
    longint model_cycles;
    int measured;
    real rate;
    load_cases("workload");
    start_block();
    run_batches(0, batch_count - 1, 200000);
    check_counters("workload");
    check_quiet("workload");

    long_first = -1;
    long_last = -1;
    long_pairs = 0;
    model_cycles = 0;
    for (int batch = 0; batch < batch_count; batch++) begin
      model_cycles += batch_cycles(batch);
      if (batch_group(batch) == 1) begin
        if (long_first < 0) begin
          long_first = batch;
        end
        long_last = batch;
        long_pairs += batch_pairs(batch);
      end
    end
    first = 0;
    last = batch_count - 1;
    measured = done_cycle[last] - header_cycle[first];
    rate = real'(long_pairs) / real'(done_cycle[long_last] - first_level_cycle[long_first] + 1);
    $display("FIGURE slots %0d", SLOTS);
    $display("FIGURE inner_rate %0.3f", rate);
    $display("FIGURE model_cycles_pct %0.1f", 100.0 * real'(measured) / real'(model_cycles));
    $display("FIGURE cycles %0d", measured);
    $display("workload: %0d batches, %0d model cycles, %0d measured", batch_count, model_cycles, measured);
  endtask

  task automatic test_rate();
    int group_first;
    int group_last;
    int steady;
    int bound;
    load_cases("rate");
    start_block();
    run_batches(0, batch_count - 1, 200000);
    check_counters("rate");
    group_first = 0;
    while (group_first < batch_count) begin
      group_last = group_first;
      while (group_last + 1 < batch_count && batch_group(group_last + 1) == batch_group(group_first)) begin
        group_last++;
      end
      if (group_last > group_first) begin
        steady = (done_cycle[group_last] - done_cycle[group_first]) / (group_last - group_first);
        bound = (batch_cycles(group_first) * 105 + 99) / 100;
        $display("RATE %s model %0d measured %0d per batch", padded(batch_name(group_first), 32), batch_cycles(group_first),
                 steady);
        if (steady > bound) begin
          fail($sformatf("%s: %0d cycles a batch back to back, the cost model gives %0d", batch_name(group_first),
                         steady, batch_cycles(group_first)));
        end
      end
      group_first = group_last + 1;
    end
  endtask

  // Bench state, cleared before each test of a run
  function automatic void clear_bench();
    drive_enable = 1'b0;
    drive_gate_off = 1'b0;
    drive_index = 0;
    drive_limit = 0;
    drive_batch = 0;
    random_drive = 32'h1234_5678 ^ seed;
    random_level = 32'h0BAD_F00D ^ (seed * 7919);
    random_value = 32'h7EA5_1DE5 ^ (seed * 104729);
    ready_mode = 0;
    level_hold = 0;
    value_hold = 0;
    stall_batch = -1;
    stall_base = 0;
    stall_trigger = -1;
    stall_crossing = -1;
    stall_cycle = -1;
    stall_hold = 0;
    stalls_placed = 0;
    queue_head = 0;
    queue_tail = 0;
    resolved = 0;
    level_count = 0;
    level_open_start = 0;
    level_open_cycle = -1;
    level_done = 0;
    level_waiting = 1'b0;
    level_held = '0;
    value_count = 0;
    value_open_start = 0;
    value_done = 0;
    value_waiting = 1'b0;
    value_held = '0;
    count_ingest_last = 0;
    count_level_last = 0;
    count_value_last = 0;
    count_pairs = 0;
    count_values = 0;
    count_level_beats = 0;
    count_value_beats = 0;
    schema_shadow = 32'h1;
    writer_on = 1'b1;
    irq_must_be_low = 1'b0;
    bist_active = 1'b0;
    bist_ready_cycle = -1;
    soft_reset_window = 1'b0;
    tally_cut = 0;
    tally_dropped = 0;
    tally_whole = 0;
    batch_count = 0;
    rewind_at_reset = 1'b0;
    held_batch = -1;
    held_cycles = 0;
  endfunction

  task automatic run_test(input string name);
    clear_bench();
    cycle_limit = cycle + 400000;
    $display("levelgen_tb: test %s, seed %0d, period %0d ps, SLOTS %0d", name, seed, period_ps, SLOTS);
    case (name)
      "directed": test_directed();
      "ring_wrap": test_ring_wrap();
      "random": test_random();
      "empty": test_empty();
      "malformed": test_malformed();
      "resets": test_resets();
      "phase": test_phase();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "workload": test_workload();
      "rate": test_rate();
      default: fail({"unknown test ", name});
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("test %s done at cycle %0d", name, cycle);
    end
  endtask

  // Main. +test takes one test or several separated by commas, run in turn.

  initial begin : main
    string tests [$];
    int mark;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    mark = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(mark, index - 1));
        mark = index + 1;
      end
    end

    // The phase test starts cfg_phase on the other parity from power-up
    parity = tests[0] == "phase" ? 1 : 0;
    errors = 0;
    cycle = 0;
    cycle_limit = 0;
    cfg_phase = parity[0];
    cfg_sampled = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_ingest_tdata = '0;
    s_ingest_tuser = '0;
    s_ingest_tlast = 1'b0;
    s_ingest_tvalid = 1'b0;
    m_level_tready = 1'b1;
    m_value_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    reset_low_run = 0;
    since_reset = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_taken_cycle = 0;
    read_taken_cycle = 0;
    write_accepted_cycle = 0;
    write_accepted_address = '0;

    // The block's assertions wait for the first reset to act, since from a random start state they can fail
    // before it
    $assertoff;
    assertions_held = 1'b1;

    foreach (tests[index]) begin
      run_test(tests[index]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
