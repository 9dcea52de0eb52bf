// levelgen self-checking testbench, driven by the reference model's cases in tests/cases
module levelgen_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import levelgen_pkg::*;

  // Case memories
  localparam int MAX_BEATS = 40960;
  localparam int MAX_PAIRS = 524288;
  localparam int MAX_VALUES = 524288;
  localparam int MAX_BATCHES = 2048;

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

  // Release 1.2
  localparam logic [31:0] RELEASE_ID = 32'h4C47_0101;

  // Counters, in register order from BATCHES_IN, and the ports that the counter_clear test gates
  localparam int COUNTER_IN = 0;
  localparam int COUNTER_OUT = 1;
  localparam int COUNTER_PAIRS = 2;
  localparam int COUNTER_VALUES = 3;
  localparam int PORT_INGEST = 0;
  localparam int PORT_LEVEL = 1;
  localparam int PORT_VALUE = 2;
  localparam int UNLIMITED = 32'h7FFF_FFFF;

  // Counter clear timing: edges of count history kept, reads checked from W - 12 to W + 24, runs of 6 beats
  localparam int HISTORY = 64;
  localparam int READ_BEFORE = 12;
  localparam int READ_AFTER = 24;
  localparam int RUN = 6;
  localparam int REQUEST_IDLE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_WRITE = 2;
  localparam int REQUEST_CTRL = 3;
  localparam int REQUEST_BATCH = 4;
  localparam int REQUEST_CHECK = 5;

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
  int failure_limit;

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

  // Output ready: 0 always, 1 random drops and stalls on both ports, or the value port alone paced by value_lap
  localparam int READY_VALUE_FIFTH = 2;
  localparam int READY_VALUE_RANDOM = 3;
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

  // Counter clear test: what each counter must hold after every edge, the clears and the port gates
  int tally [4];
  int tally_history [HISTORY][4];
  bit clear_history [HISTORY];
  int clear_edge;
  int clear_writes [$];
  bit gates_on;
  bit port_held [3];
  int window_first [3];
  int window_last [3];
  int limit [4];
  int ingest_stop;
  int batch_repeat [MAX_BATCHES];
  int drive_repeats;
  int cfg_parity;
  int write_delay;
  int write_shift [2];
  int reads_until;
  int reads_checked;
  int recent_read_edge [16];
  int recent_read_counter [16];
  bit read_seen [4][READ_BEFORE + READ_AFTER + 1];
  int beat_at_clear [4];
  int beat_after_clear [4];
  int carry_at_clear [4];

  // Requests to the process that runs the counter_clear test's long tasks
  bit counter_clear_running;
  bit request_pending;
  int request_kind;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] request_mask;
  int request_offer;
  int request_reads;
  int request_phase;
  int request_taken;
  int request_rows;
  int request_leaves;
  int request_repeats;
  bit request_broken;
  string request_what;

  // Failures

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
    if (errors >= failure_limit) begin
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
    tally[COUNTER_PAIRS] += pairs;
    tally[COUNTER_OUT] += int'(m_level_tlast);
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
    tally[COUNTER_VALUES] += lanes;
    if (m_value_tlast) begin
      value_batch_start[value_done % OUTPUT_SIZE] = value_open_start;
      value_batch_end[value_done % OUTPUT_SIZE] = value_count;
      value_done++;
      count_value_last++;
      value_open_start = value_count;
      resolve();
    end
  endtask

  // Counter record and port gates of the counter_clear test

  // Counts after this edge's beats. A clear acting at this edge drops them, so the history holds what a read
  // taken five edges later returns.
  function automatic void record_tally();
    int slot;
    int previous;
    int earlier;
    slot = cycle % HISTORY;
    previous = (cycle + HISTORY - 1) % HISTORY;
    earlier = (cycle + HISTORY - 2) % HISTORY;
    if (!rst_n) begin
      for (int counter = 0; counter < 4; counter++) begin
        tally[counter] = 0;
      end
    end
    if (cycle == clear_edge) begin
      for (int counter = 0; counter < 4; counter++) begin
        if (tally[counter] != tally_history[previous][counter]) begin
          beat_at_clear[counter]++;
        end
        if (tally[counter] >> 8 != tally_history[earlier][counter] >> 8) begin
          carry_at_clear[counter]++;
        end
        tally[counter] = 0;
      end
    end else if (cycle == clear_edge + 1) begin
      for (int counter = 0; counter < 4; counter++) begin
        if (tally[counter] != 0) begin
          beat_after_clear[counter]++;
        end
      end
    end
    for (int counter = 0; counter < 4; counter++) begin
      tally_history[slot][counter] = tally[counter];
    end
    clear_history[slot] = cycle == clear_edge;
  endfunction

  // A held port takes beats only inside its window. Any other port takes a beat only if each counter that the beat
  // adds to stays below its limit, and an output beat not yet seen is taken to be the largest.
  function automatic bit window_open(int port);
    return cycle + 1 >= window_first[port] && cycle + 1 <= window_last[port];
  endfunction

  function automatic bit fits(int counter, int amount);
    return tally[counter] + amount < limit[counter];
  endfunction

  function automatic bit ingest_admits();
    if (!gates_on || window_open(PORT_INGEST)) begin
      return 1'b1;
    end
    if (port_held[PORT_INGEST]) begin
      return 1'b0;
    end
    return drive_index < ingest_stop && fits(COUNTER_IN, int'(beat_memory[drive_index][516]));
  endfunction

  function automatic bit level_admits();
    if (!gates_on || window_open(PORT_LEVEL)) begin
      return 1'b1;
    end
    if (port_held[PORT_LEVEL]) begin
      return 1'b0;
    end
    if (m_level_tvalid === 1'b1 && m_level_tready !== 1'b1) begin
      return fits(COUNTER_PAIRS, $countones(m_level_tkeep)) && fits(COUNTER_OUT, int'(m_level_tlast === 1'b1));
    end
    return fits(COUNTER_PAIRS, 8) && fits(COUNTER_OUT, 1);
  endfunction

  function automatic bit value_admits();
    if (!gates_on || window_open(PORT_VALUE)) begin
      return 1'b1;
    end
    if (port_held[PORT_VALUE]) begin
      return 1'b0;
    end
    if (m_value_tvalid === 1'b1 && m_value_tready !== 1'b1) begin
      return fits(COUNTER_VALUES, $countones(m_value_tkeep) / 4);
    end
    return fits(COUNTER_VALUES, 16);
  endfunction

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
      tally[COUNTER_IN]++;
    end
    drive_index++;
    if (drive_index == beat_first[batch + 1]) begin
      if (drive_repeats < batch_repeat[batch]) begin
        drive_repeats++;
        drive_index = beat_first[batch];
      end else begin
        drive_repeats = 0;
        drive_batch++;
      end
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
      if (offer && !ingest_admits()) begin
        offer = 1'b0;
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
    record_tally();

    // Output ready, with single-cycle drops and longer stalls in the random mode
    if (ready_mode == 1 && level_hold == 0) begin
      random_level = shuffle(random_level);
      level_hold = ready_hold(random_level);
    end
    if (ready_mode == 1 && value_hold == 0) begin
      random_value = shuffle(random_value);
      value_hold = ready_hold(random_value);
    end
    if (cycle == stall_cycle) begin
      value_hold = stall_hold;
    end
    level_ready = level_hold == 0 && level_admits();
    value_ready = value_hold == 0 && value_admits();

    // Value port alone, one cycle in five
    if (ready_mode == READY_VALUE_FIFTH) begin
      value_ready = value_ready && cycle % 5 == 0;
    end else if (ready_mode == READY_VALUE_RANDOM) begin
      random_value = shuffle(random_value);
      value_ready = value_ready && random_value % 1000 < 200;
    end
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
    drive_repeats = 0;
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
    expect_register(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, {what, ": ID after a soft reset"});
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

  // Value rows two laps ahead of the rows being read. Each triple is a batch of values, a batch whose 1,024 leaves
  // all lie under a null list, and a batch whose nine values end its lap, back to back while the value port takes a
  // beat in one cycle of five, first regularly and then, from a fresh reset, at random. Every value of a wrong batch
  // is reported, so each part gets its own allowance of 64 failures and the random part runs even when the regular
  // one has failed.
  task automatic test_value_lap();
    int errors_at_start;
    load_cases("lap");
    for (int part = 0; part < 2; part++) begin
      errors_at_start = errors;
      failure_limit = errors + 64;
      rewind_at_reset = 1'b1;
      start_block();
      ready_mode = part == 0 ? READY_VALUE_FIFTH : READY_VALUE_RANDOM;
      run_batches(0, batch_count - 1, 40000);
      check_counters("value_lap");
      check_quiet("value_lap");
      $display("value_lap: %s, %0d batches, %0d values, %0d failures", part == 0 ? "value tready one cycle in five"
               : "value tready at random, one cycle in five", batch_count, count_values, errors - errors_at_start);
    end
    failure_limit = 8;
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
      wanted = round[0] ? 32'h1 : RELEASE_ID;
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
    expect_register(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, {what, ": ID"});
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
    expect_register(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, {what, ": ID after a write"});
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

  // A group passes when its batches after the first end within 105% of the model's cycles each, or of the batch's
  // beats where it has more, because the ingest port takes one beat a cycle. The figures are printed for every group
  // before any failure, because the eighth failure ends the run.
  task automatic test_rate();
    int group_first;
    int group_last;
    int batches;
    int bound;
    longint span;
    longint model_span;
    string figures;
    string slow [$];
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
        batches = group_last - group_first;
        span = done_cycle[group_last] - done_cycle[group_first];
        bound = batch_cycles(group_first);
        figures = $sformatf("model %0d", bound);
        if (batch_beats(group_first) != bound) begin
          figures = $sformatf("%s beats %0d", figures, batch_beats(group_first));
        end
        if (batch_beats(group_first) > bound) begin
          bound = batch_beats(group_first);
        end
        model_span = longint'(batches) * bound;
        $display("RATE %s %s measured %0.2f per batch", padded(batch_name(group_first), 32), figures,
                 real'(span) / real'(batches));
        if (span * 100 > model_span * 105) begin
          slow.push_back($sformatf("%s: %0d cycles for %0d batches back to back, %0.1f%% of the bound's %0d",
                                   batch_name(group_first), span, batches, 100.0 * real'(span) / real'(model_span),
                                   model_span));
        end
      end
      group_first = group_last + 1;
    end
    foreach (slow[index]) begin
      fail(slow[index]);
    end
  endtask

  // Counter clear test

  function automatic logic [11:0] counter_address(int counter);
    return REG_BATCHES_IN + 12'(4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNTER_IN: return "BATCHES_IN";
      COUNTER_OUT: return "BATCHES_OUT";
      COUNTER_PAIRS: return "LEVEL_PAIRS";
      default: return "VALUES_OUT";
    endcase
  endfunction

  // An edge relative to W, as W+3 or W-2
  function automatic string from_w(int offset);
    return offset < 0 ? $sformatf("W-%0d", -offset) : $sformatf("W+%0d", offset);
  endfunction

  function automatic void start_batches();
    batch_count = 0;
    beat_first[0] = 0;
    pair_first[0] = 0;
    value_first[0] = 0;
  endfunction

  // A batch at depth 1 with nothing nullable: rows - 1 empty lists, then one list of leaves. The driver sends it
  // repeats more times before the next one. A broken batch ends with a beat of kind 11 instead of its values.
  function automatic void make_batch(int rows, int leaves, int repeats, string name, bit broken);
    int batch;
    int beat;
    int pair;
    int value;
    logic [511:0] data;
    batch = batch_count;
    beat = beat_first[batch];
    pair = pair_first[batch];
    value = value_first[batch];
    if (batch + 1 >= MAX_BATCHES || beat + 3 + rows / 16 + leaves / 16 > MAX_BEATS || pair + rows + leaves > MAX_PAIRS
        || value + leaves > MAX_VALUES) begin
      $display("cycle %0d: counter_clear: no room for batch %0d", cycle, batch);
      errors++;
      return;
    end

    // Header, offsets and values
    data = '0;
    data[31:0] = 32'(rows);
    data[127:96] = 32'(leaves);
    beat_memory[beat++] = {4'b0000, KIND_HEADER, data};
    for (int entry = 0; entry <= rows; entry += 16) begin
      data = '0;
      if (rows - entry < 16) begin
        data[32 * (rows - entry) +: 32] = 32'(leaves);
      end
      beat_memory[beat++] = {4'b0000, KIND_OFFSETS0, data};
    end
    if (broken) begin
      beat_memory[beat++] = {4'b0000, 4'd11, 512'h0};
    end else begin
      for (int entry = 0; entry < leaves; entry += 16) begin
        data = '0;
        for (int lane = 0; lane < 16 && entry + lane < leaves; lane++) begin
          data[32 * lane +: 32] = {12'(batch), 20'(entry + lane)} ^ 32'h5A3C_0F96;
          value_memory[value++] = data[32 * lane +: 32];
        end
        beat_memory[beat++] = {4'b0000, KIND_VALUES, data};
      end
    end
    beat_memory[beat - 1][516] = 1'b1;

    // Pairs: an empty list is (0, 0), a row's first leaf (0, 1) and every other leaf (1, 1)
    for (int row = 1; row < rows; row++) begin
      pair_memory[pair++] = 8'h00;
    end
    if (rows > 0 && leaves == 0) begin
      pair_memory[pair++] = 8'h00;
    end
    for (int leaf = 0; leaf < leaves; leaf++) begin
      pair_memory[pair++] = leaf == 0 ? 8'h10 : 8'h11;
    end
    if (broken) begin
      value = value_first[batch];
    end

    batch_memory[batch] = '0;
    batch_memory[batch][15:0] = 16'(beat - beat_first[batch]);
    batch_memory[batch][31:16] = 16'(pair - pair_first[batch]);
    batch_memory[batch][47:32] = 16'(value - value_first[batch]);
    batch_memory[batch][79:64] = 16'h0001;
    batch_memory[batch][96 + FLAG_LENIENT] = broken;
    name_memory[batch] = {32{8'h20}};
    for (int index = 0; index < name.len() && index < 32; index++) begin
      name_memory[batch][255 - 8 * index -: 8] = name[index];
    end
    batch_repeat[batch] = repeats;
    header_cycle[batch] = -1;
    ingest_last_cycle[batch] = -1;
    done_cycle[batch] = -1;
    first_level_cycle[batch] = -1;
    batch_count++;
    beat_first[batch_count] = beat;
    pair_first[batch_count] = pair;
    value_first[batch_count] = value;
  endfunction

  // Gates: every port free, held until its window, or stopped short of a count
  function automatic void free_ports();
    gates_on = 1'b1;
    for (int port = 0; port < 3; port++) begin
      port_held[port] = 1'b0;
      window_first[port] = -1;
      window_last[port] = -1;
    end
    for (int counter = 0; counter < 4; counter++) begin
      limit[counter] = UNLIMITED;
    end
    ingest_stop = UNLIMITED;
  endfunction

  function automatic void hold_port(int port, int first, int length);
    port_held[port] = 1'b1;
    window_first[port] = first;
    window_last[port] = first + length - 1;
  endfunction

  function automatic int next_cfg_edge(int after);
    return (after + 1) % 2 == cfg_parity ? after + 1 : after + 2;
  endfunction

  // The count that a read handshaked at read_edge returns: what was taken up to read_edge - 5, or 0 when a clear
  // acted at one of the four edges after that
  function automatic int counter_expected(int counter, int read_edge);
    for (int back = 1; back <= 4; back++) begin
      if (clear_history[(read_edge - back) % HISTORY]) begin
        return 0;
      end
    end
    return tally_history[(read_edge - 5) % HISTORY][counter];
  endfunction

  task automatic check_counter_read(input logic [11:0] address, input int read_edge, input logic [31:0] data,
                                    input logic [1:0] response, input string what);
    int counter;
    int wanted;
    counter = int'(address - REG_BATCHES_IN) / 4;
    wanted = counter_expected(counter, read_edge);
    reads_checked++;
    if (response !== 2'b00 || data !== 32'(wanted)) begin
      fail($sformatf("%s: %s read at edge %0d returns %08h (%b), expected %08h; last clear's W at edge %0d", what,
                     counter_name(counter), read_edge, data, response, wanted,
                     clear_writes.size() > 0 ? clear_writes[clear_writes.size() - 1] : -1));
    end
    recent_read_edge[reads_checked % 16] = read_edge;
    recent_read_counter[reads_checked % 16] = counter;
    if (clear_writes.size() > 0) begin
      note_read(counter, read_edge, clear_writes[clear_writes.size() - 1]);
    end
  endtask

  // Reads around a clear, for the coverage at the end. Reads before W are noted once W is known.
  function automatic void note_read(int counter, int read_edge, int write_edge);
    int offset;
    offset = read_edge - write_edge;
    if (offset >= -READ_BEFORE && offset <= READ_AFTER) begin
      read_seen[counter][offset + READ_BEFORE] = 1'b1;
    end
  endfunction

  // Counter reads back to back, from the register clock edge before first until one is taken at reads_until or
  // later, each checked against the counts seen at the ports. The first read goes to counter phase % 4, one
  // register clock edge later for phase 4 to 7.
  task automatic counter_reads(input int first, input int phase, input string what);
    logic [11:0] addresses [$];
    int edges [$];
    int counter;
    int now;
    int waited;
    bit offered;
    bit taken;
    while (read_busy) begin
      @(posedge clk);
    end
    read_busy = 1'b1;
    while (cycle < first - 2) begin
      @(posedge clk);
    end
    cfg_tick();
    if (phase >= 4) begin
      cfg_tick();
    end
    after_edge();
    counter = phase % 4;
    s_axil_araddr = counter_address(counter);
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    offered = 1'b1;
    waited = 0;
    while (offered || addresses.size() > 0) begin
      cfg_tick();
      now = cycle;
      taken = offered && s_axil_arready === 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        if (addresses.size() == 0) begin
          fail({what, ": read data with no read taken"});
        end else begin
          check_counter_read(addresses.pop_front(), edges.pop_front(), s_axil_rdata, s_axil_rresp, what);
        end
      end
      if (taken) begin
        addresses.push_back(s_axil_araddr);
        edges.push_back(now);
        waited = 0;
      end
      after_edge();
      if (taken && now >= reads_until) begin
        offered = 1'b0;
        s_axil_arvalid = 1'b0;
      end else if (taken) begin
        counter = (counter + 1) % 4;
        s_axil_araddr = counter_address(counter);
      end
      if (++waited > REGISTER_TIMEOUT) begin
        fail({what, ": counter read not answered"});
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // CTRL write offered after edge offer, or at once for -1, and held until taken. taken is its W, and a write of
  // clear_counters under strobe 0 is noted to act at W + 2.
  task automatic ctrl_write(input int offer, input logic [31:0] data, input logic [3:0] strobe, output int taken,
                            input string what);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    taken = -1;
    while (write_busy) begin
      @(posedge clk);
    end
    write_busy = 1'b1;
    if (offer >= 0) begin
      while (cycle < offer) begin
        @(posedge clk);
      end
      after_edge();
    end
    s_axil_awaddr = REG_CTRL;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited <= REGISTER_TIMEOUT) begin
      cfg_tick();
      waited++;
      address_now = !address_done && s_axil_awready === 1'b1;
      data_now = !data_done && s_axil_wready === 1'b1;
      address_done |= address_now;
      data_done |= data_now;
      if (address_done && data_done) begin
        taken = cycle;
        if (data[2] && strobe[0]) begin
          clear_edge = taken + 2;
          clear_writes.push_back(taken);
          for (int index = 0; index < 16 && index < reads_checked; index++) begin
            note_read(recent_read_counter[index], recent_read_edge[index], taken);
          end
        end
      end
      after_edge();
      if (address_now) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_now) begin
        s_axil_wvalid = 1'b0;
      end
    end
    waited = 0;
    while (taken >= 0 && waited <= REGISTER_TIMEOUT) begin
      cfg_tick();
      waited++;
      if (s_axil_bvalid === 1'b1) begin
        break;
      end
    end
    if (taken < 0 || s_axil_bvalid !== 1'b1) begin
      fail($sformatf("%s: CTRL write of %08h not served", what, data));
    end else if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("%s: write response %b from CTRL is not OKAY", what, s_axil_bresp));
    end
    after_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  // Requests to the process below. The sign-off build expands a task or function at every call, so the long
  // register tasks, the batch maker and the wait for idle stand once, in that process, and the counter_clear test
  // posts requests to it.
  function automatic void post_ctrl(int offer, logic [31:0] data, logic [3:0] strobe, int reads_from, int phase,
                                    string what);
    request_kind = REQUEST_CTRL;
    request_offer = offer;
    request_data = data;
    request_strobe = strobe;
    request_reads = reads_from;
    request_phase = phase;
    request_what = what;
    request_pending = 1'b1;
  endfunction

  // CTRL write offered after edge offer (at once for -1, none for a zero strobe), with counter reads from edge
  // reads_from unless it is -1
  task automatic request_ctrl(input int offer, input logic [31:0] data, input logic [3:0] strobe,
                              input int reads_from, input int phase, output int taken, input string what);
    post_ctrl(offer, data, strobe, reads_from, phase, what);
    wait (!request_pending);
    taken = request_taken;
  endtask

  task automatic request_write(input logic [11:0] address, input logic [31:0] data);
    request_kind = REQUEST_WRITE;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic request_read(input logic [11:0] address, output logic [31:0] data);
    request_kind = REQUEST_READ;
    request_address = address;
    request_pending = 1'b1;
    wait (!request_pending);
    data = request_data;
  endtask

  task automatic request_check(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                               input string what);
    request_kind = REQUEST_CHECK;
    request_address = address;
    request_data = wanted;
    request_mask = mask;
    request_what = what;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic add_batch(input int rows, input int leaves, input int repeats, input string name,
                           input bit broken = 1'b0);
    request_kind = REQUEST_BATCH;
    request_rows = rows;
    request_leaves = leaves;
    request_repeats = repeats;
    request_broken = broken;
    request_what = name;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic request_idle(input string what);
    request_kind = REQUEST_IDLE;
    request_what = what;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic soft_reset_done(input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      request_read(REG_CTRL, data);
      reads++;
    end while (data[1] === 1'b1 && reads < 200);
    if (data[1] !== 1'b0) begin
      fail({what, ": CTRL.soft_reset still reads 1"});
    end
  endtask

  initial begin : request_process
    bit ok;
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      case (request_kind)
        REQUEST_IDLE: wait_idle(40000, request_what);
        REQUEST_READ: axil_read(request_address, request_data, ok);
        REQUEST_CHECK: expect_register(request_address, request_data, request_mask, request_what);
        REQUEST_WRITE: axil_write(request_address, request_data, 4'hF, ok);
        REQUEST_BATCH: make_batch(request_rows, request_leaves, request_repeats, request_what, request_broken);
        default: begin
          request_taken = -1;
          fork
            if (request_reads >= 0) begin
              counter_reads(request_reads, request_phase, request_what);
            end
            if (request_strobe != 0) begin
              ctrl_write(request_offer, request_data, request_strobe, request_taken, request_what);
            end
          join
        end
      endcase
      request_pending = 1'b0;
    end
  end

  // A clear timed so that its W is the edge target, offered after a register clock edge or, with late, after the
  // core edge between two of them; reads run from W - 12 to W + 24. A read in flight holds a write back by one
  // register clock cycle, so the offer is moved by what the same reads did to a trial write.
  task automatic clear_at(input int target, input bit late, input logic [31:0] data, input int phase,
                          output int taken, input string what);
    reads_until = target + READ_AFTER;
    request_ctrl(target - write_delay - write_shift[phase / 4] - 2 + int'(late), data, 4'hF, target - READ_BEFORE - 4,
                 phase, taken, what);
    if (taken != target) begin
      $display("  %s: W is edge %0d, %0d from the edge aimed at", what, taken, taken - target);
    end
  endtask

  task automatic wait_tally(input int counter, input int count, input string what, input int longest = 40000);
    int waited;
    waited = 0;
    while (tally[counter] < count && waited < longest) begin
      @(posedge clk);
      waited++;
    end
    if (tally[counter] < count) begin
      fail($sformatf("%s: %s stays at %0d, short of %0d", what, counter_name(counter), tally[counter], count));
    end
  endtask

  // Beats on every port from W + offset. Both outputs stop one beat short of a multiple of 256, reached at the end
  // of one batch so that neither output waits for the other, and the ingest port stops short of a run of empty
  // batches. Each port then crosses into its window at W + offset.
  task automatic clear_sweep_round(input int offset, input bit late, input int phase);
    int pairs_limit;
    int values_limit;
    int leaves;
    int first;
    int target;
    int taken;
    string what;
    what = $sformatf("clear with beats from %s, %s", from_w(offset),
                     late ? "offered between register edges" : "offered on a register edge");
    request_idle(what);
    values_limit = ((tally[COUNTER_VALUES] + 48) / 256 + 1) * 256;
    pairs_limit = ((tally[COUNTER_PAIRS] + 48) / 256 + 1) * 256;
    leaves = values_limit - tally[COUNTER_VALUES];
    if (pairs_limit - tally[COUNTER_PAIRS] < leaves + 1) begin
      pairs_limit += 256;
    end
    first = batch_count;
    add_batch(pairs_limit - tally[COUNTER_PAIRS] - leaves, 0, 0, "sweep empty lists");
    while (leaves > 64) begin
      add_batch(1, 64, 0, "sweep 64 leaves");
      leaves -= 64;
    end
    add_batch(1, leaves, 0, "sweep crossing");
    add_batch(1, 64, 0, "sweep 64 leaves");
    add_batch(1, 9, 0, "sweep 9 leaves");
    add_batch(3, 0, 0, "sweep 3 empty lists");
    add_batch(0, 0, RUN, "sweep run");
    free_ports();
    limit[COUNTER_IN] = tally[COUNTER_IN] + batch_count - first;
    limit[COUNTER_PAIRS] = pairs_limit;
    limit[COUNTER_VALUES] = values_limit;
    send_through(batch_count - 1);
    wait_tally(COUNTER_PAIRS, pairs_limit - 8, what);
    wait_tally(COUNTER_VALUES, values_limit - 16, what);
    wait_tally(COUNTER_IN, limit[COUNTER_IN] - 1, what);
    wait_cycles(24);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    for (int port = 0; port < 3; port++) begin
      hold_port(port, target + offset, RUN);
    end
    clear_at(target, late, 32'h5, phase, taken, what);
    free_ports();
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
  endtask

  // BATCHES_IN and BATCHES_OUT one batch short of a multiple of 256, each crossing it in its window. A clear taken
  // with three batches held at the outputs leaves BATCHES_OUT three ahead, so that the level port stops three
  // batches before the ingest port does.
  task automatic batches_carry_round(input int ingest_offset, input int level_offset, input int phase);
    int lead;
    int ahead;
    int level_batches;
    int ingest_batches;
    int target;
    int taken;
    string what;
    what = $sformatf("batch counts crossing 256 at %s in and %s out", from_w(ingest_offset), from_w(level_offset));
    request_idle(what);
    free_ports();
    port_held[PORT_LEVEL] = 1'b1;
    port_held[PORT_VALUE] = 1'b1;
    lead = tally[COUNTER_IN] + 3;
    add_batch(0, 0, 2, "carry lead");
    send_through(batch_count - 1);
    wait_tally(COUNTER_IN, lead, what);
    wait_cycles(8);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, 32'h5, phase, taken, {what, ", lead"});
    free_ports();
    request_idle(what);

    ahead = (tally[COUNTER_OUT] - tally[COUNTER_IN]) % 256;
    level_batches = (tally[COUNTER_OUT] / 256 + 1) * 256 - tally[COUNTER_OUT];
    ingest_batches = level_batches + ahead;
    add_batch(0, 0, ingest_batches + RUN, "carry empty batches");
    limit[COUNTER_IN] = tally[COUNTER_IN] + ingest_batches;
    limit[COUNTER_OUT] = tally[COUNTER_OUT] + level_batches;
    send_through(batch_count - 1);
    wait_tally(COUNTER_IN, limit[COUNTER_IN] - 1, what);
    wait_tally(COUNTER_OUT, limit[COUNTER_OUT] - 1, what);
    wait_cycles(24);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    hold_port(PORT_INGEST, target + ingest_offset, RUN);
    hold_port(PORT_LEVEL, target + level_offset, RUN);
    clear_at(target, 1'b0, 32'h5, phase, taken, what);
    free_ports();
  endtask

  // CTRL = 0x5 on a disabled block with a batch offered opens the ingest port exactly as CTRL = 0x1 does
  task automatic enable_round(input bit clear, input int phase, output int delay);
    int first;
    int target;
    int taken;
    string what;
    what = clear ? "enable with clear_counters" : "enable alone";
    request_idle(what);
    request_write(REG_CTRL, 32'h0);
    first = batch_count;
    add_batch(0, 0, 0, "enable first");
    add_batch(0, 0, 2, "enable empty batches");
    add_batch(1, 20, 0, "enable 20 leaves");
    send_through(batch_count - 1);
    wait_cycles(24);
    if (s_ingest_tvalid !== 1'b1 || s_ingest_tready !== 1'b0 || header_cycle[first] >= 0) begin
      fail({what, ": the header is not held with CTRL.enable 0"});
    end
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, clear ? 32'h5 : 32'h1, phase, taken, what);
    delay = header_cycle[first] - taken;
    $display("  %s: the first header is taken at %s", what, from_w(delay));
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
  endtask

  // Outputs stopped with batches inside and a batch open at the ingest port, as a soft reset meets them
  task automatic fill_for_soft_reset(input string what);
    int open;
    request_idle(what);
    free_ports();
    port_held[PORT_LEVEL] = 1'b1;
    port_held[PORT_VALUE] = 1'b1;
    add_batch(1, 40, 0, "soft reset 40 leaves");
    add_batch(5, 12, 0, "soft reset 16 pairs");
    add_batch(1, 24, 0, "soft reset 24 leaves");
    open = batch_count;
    add_batch(1, 48, 0, "soft reset open");
    add_batch(0, 0, 3, "after soft reset");
    ingest_stop = beat_first[open] + 2;
    send_through(batch_count - 1);
    while (drive_index < ingest_stop) begin
      @(posedge clk);
    end
    wait_cycles(30);
  endtask

  // clear_counters in the same write as soft_reset, with enable kept (0x7) or cleared (0x6). The outputs take
  // what they hold and the closing beats from W + 1, and the ingest port the rest of the open batch from W + 3.
  task automatic soft_reset_with_clear(input logic [31:0] data, input int phase);
    int target;
    int taken;
    string what;
    what = $sformatf("CTRL = %0h", data);
    fill_for_soft_reset(what);
    tally_cut = 0;
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    hold_port(PORT_LEVEL, target + 1, 40);
    hold_port(PORT_VALUE, target + 1, 40);
    hold_port(PORT_INGEST, target + 3, 40);
    mark_lenient();
    soft_reset_window = 1'b1;
    clear_at(target, 1'b0, data, phase, taken, what);
    soft_reset_window = 1'b0;
    free_ports();
    soft_reset_done(what);
    request_check(REG_CTRL, data & 32'h1, 32'hFFFF_FFFF, {what, ": CTRL after the soft reset"});
    if (!data[0]) begin
      request_write(REG_CTRL, 32'h1);
    end
    request_idle(what);
    check_quiet(what);
    if (tally_cut == 0) begin
      fail({what, ": no batch was cut short, so the soft reset did not act"});
    end
  endtask

  // clear_counters while a soft reset waits for the outputs and for the open batch's tlast, with the closing beats
  // taken from W + offset
  task automatic clear_during_soft_reset(input int offset, input int phase);
    int target;
    int taken;
    string what;
    what = $sformatf("clear during a soft reset, closing beats from %s", from_w(offset));
    fill_for_soft_reset(what);
    tally_cut = 0;
    mark_lenient();
    soft_reset_window = 1'b1;
    request_ctrl(-1, 32'h3, 4'hF, -1, 0, taken, what);
    soft_reset_window = 1'b0;
    port_held[PORT_INGEST] = 1'b1;
    wait_cycles(20);
    request_check(REG_CTRL, 32'h3, 32'hFFFF_FFFF, {what, ": CTRL before the clear"});
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    hold_port(PORT_LEVEL, target + offset, RUN);
    hold_port(PORT_VALUE, target + offset, RUN);
    clear_at(target, 1'b0, 32'h5, phase, taken, what);
    request_check(REG_CTRL, 32'h3, 32'hFFFF_FFFF, {what, ": CTRL after the clear"});
    free_ports();
    soft_reset_done(what);
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL after the soft reset"});
    request_idle(what);
    check_quiet(what);
    if (tally_cut == 0) begin
      fail({what, ": no batch was cut short"});
    end
  endtask

  // A clear at step register cycles after the open batch's tlast lets a soft reset end, so that the steps pass
  // the first register cycle after its end. The next header shows when it ended.
  task automatic clear_after_soft_reset(input int step, input int phase);
    int open;
    int release_edge;
    int target;
    int taken;
    string what;
    what = $sformatf("clear %0d register cycles after a soft reset's last beat", step);
    request_idle(what);
    free_ports();
    open = batch_count;
    add_batch(1, 40, 0, "soft reset open");
    add_batch(0, 0, 3, "after soft reset");
    ingest_stop = beat_first[open] + 2;
    send_through(batch_count - 1);
    while (drive_index < ingest_stop) begin
      @(posedge clk);
    end
    wait_cycles(8);
    mark_lenient();
    soft_reset_window = 1'b1;
    request_ctrl(-1, 32'h3, 4'hF, -1, 0, taken, what);
    soft_reset_window = 1'b0;
    port_held[PORT_INGEST] = 1'b1;
    release_edge = next_cfg_edge(cycle + 2 * READ_BEFORE);
    hold_port(PORT_INGEST, release_edge - 2, 1000);
    target = release_edge + 2 * step;
    clear_at(target, 1'b0, 32'h5, phase, taken, what);
    $display("  %s: open batch's tlast at %s, next header at %s", what, from_w(ingest_last_cycle[open] - taken),
             from_w(header_cycle[open + 1] - taken));
    free_ports();
    soft_reset_done(what);
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
    request_idle(what);
  endtask

  // A clear while the block is halted by an error leaves ERROR, STATUS and the halt as they were
  task automatic clear_while_halted(input int phase);
    logic [31:0] status;
    int waited;
    int target;
    int taken;
    string what;
    what = "clear while halted";
    request_idle(what);
    irq_must_be_low = 1'b0;
    add_batch(1, 16, 0, "halt kind 11", 1'b1);
    add_batch(1, 30, 0, "after the halt");
    send_through(batch_count - 2);
    waited = 0;
    do begin
      request_read(REG_STATUS, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 200);
    if (status[1] !== 1'b1) begin
      fail({what, ": the block does not halt on a beat of kind 11"});
    end
    send_through(batch_count - 1);
    wait_cycles(20);
    request_read(REG_STATUS, status);
    request_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, {what, ": ERROR before the clear"});
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, 32'h5, phase, taken, what);
    request_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, {what, ": ERROR after the clear"});
    request_check(REG_STATUS, status, 32'hFFFF_FFFF, {what, ": STATUS after the clear"});
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
    for (int step = 0; step < 40; step++) begin
      @(posedge clk);
      if (s_ingest_tready === 1'b1) begin
        fail({what, ": s_ingest_tready after the clear"});
        break;
      end
    end
    if (irq !== 1'b1) begin
      fail({what, ": irq fell with the clear"});
    end
    mark_lenient();
    soft_reset_window = 1'b1;
    request_ctrl(-1, 32'h3, 4'hF, -1, 0, taken, what);
    soft_reset_window = 1'b0;
    soft_reset_done(what);
    request_check(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, {what, ": ID after the soft reset"});
    request_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, {what, ": ERROR after the soft reset"});
    request_write(REG_ERROR, 32'h1);
    request_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR after clearing"});
    wait_cfg(2);
    if (irq !== 1'b0) begin
      fail({what, ": irq stays high after ERROR is cleared"});
    end
    irq_must_be_low = 1'b1;
    request_idle(what);
  endtask

  // rst_n released with cfg_phase at parity, then clear_counters with enable offered from the first cycle after
  // it, with empty batches offered as well and counter reads from the next register clock edge
  task automatic clear_after_rst_n(input int parity, input int phase);
    int released;
    int taken;
    string what;
    what = $sformatf("clear from the first cycle after rst_n, released with cfg_phase %0d", parity);
    request_idle(what);
    request_write(REG_CTRL, 32'h0);
    add_batch(0, 0, 3, "after rst_n");
    add_batch(1, 30, 0, "after rst_n 30 leaves");
    send_through(batch_count - 1);
    do begin
      @(posedge clk);
    end while (cfg_phase !== parity[0]);
    reset_block(8, 1'b1);
    released = cycle;
    reads_until = cycle + READ_AFTER;
    request_ctrl(-1, 32'h5, 4'hF, cycle, phase, taken, what);
    $display("  %s: W is %0d cycles after the first edge with rst_n high", what, taken - released);
    request_write(REG_IRQ_ENABLE, FAULT_BITS);
    drive_gate_off = 1'b0;
    request_idle(what);
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
  endtask

  // A write of clear_counters without strobe 0 clears nothing and keeps enable
  task automatic clear_without_strobe(input int phase);
    int target;
    int taken;
    string what;
    what = "clear_counters without strobe 0";
    request_idle(what);
    add_batch(1, 64, 3, "strobe 64 leaves");
    add_batch(0, 0, 3, "strobe empty batches");
    send_through(batch_count - 1);
    wait_cycles(40);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    reads_until = target + READ_AFTER;
    request_ctrl(target - write_delay - write_shift[phase / 4] - 2, 32'h0000_0004, 4'b1110, target - READ_BEFORE - 4,
                 phase, taken, what);
    request_idle(what);
    request_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": CTRL"});
    request_check(REG_BATCHES_IN, tally[COUNTER_IN], 32'hFFFF_FFFF, {what, ": BATCHES_IN"});
    request_check(REG_LEVEL_PAIRS, tally[COUNTER_PAIRS], 32'hFFFF_FFFF, {what, ": LEVEL_PAIRS"});
  endtask

  // CTRL = 0x4 clears the counters and enable together. A BIST run takes a clear in its middle and keeps its
  // length and results, which a clear after the run keeps as well.
  task automatic clear_with_bist(input int phase);
    logic [31:0] status;
    int start;
    int waited;
    int target;
    int taken;
    string what;
    what = "clear with BIST";
    request_idle(what);
    add_batch(1, 50, 2, "BIST 50 leaves");
    send_through(batch_count - 1);
    request_idle(what);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, 32'h4, phase, taken, {what, ", CTRL = 4"});
    request_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after CTRL = 4"});
    add_batch(0, 0, 0, "BIST held");
    send_through(batch_count - 1);
    wait_cycles(30);
    if (s_ingest_tready !== 1'b0 || header_cycle[batch_count - 1] >= 0) begin
      fail({what, ": the ingest port takes a header after CTRL = 4"});
    end
    request_write(REG_CTRL, 32'h1);
    request_idle(what);
    add_batch(1, 70, 1, "BIST 70 leaves");
    send_through(batch_count - 1);
    request_idle(what);

    // Run with a clear in the middle
    irq_must_be_low = 1'b0;
    request_write(REG_IRQ_ENABLE, 32'h0000_0100);
    request_write(REG_CTRL, 32'h0);
    request_check(REG_STATUS, 32'h1, 32'h0000_001F, {what, ": STATUS before the run"});
    request_write(REG_BIST_CTRL, 32'h1);
    start = write_taken_cycle;
    bist_ready_cycle = -1;
    bist_active = 1'b1;
    wait_cycles(1500);
    request_read(REG_STATUS, status);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, 32'h4, phase, taken, {what, ", during the run"});
    request_check(REG_STATUS, status, 32'hFFFF_FFFF, {what, ": STATUS after the clear"});
    request_check(REG_BIST_STATUS, 32'h1, 32'h0000_0007, {what, ": BIST_STATUS after the clear"});
    request_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR after the clear"});
    waited = 0;
    while (irq !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    bist_active = 1'b0;
    $display("  %s: the run takes %0d cycles, W at %0d", what, cycle - start, taken - start);
    if (cycle - start != 5131) begin
      fail($sformatf("%s: the run with a clear takes %0d cycles, 5,131 without", what, cycle - start));
    end
    if (bist_ready_cycle >= 0 && bist_ready_cycle < cycle - 8) begin
      fail($sformatf("%s: s_ingest_tready at cycle %0d, during the run", what, bist_ready_cycle));
    end

    // Results, and a clear after the run
    for (int round = 0; round < 2; round++) begin
      request_check(REG_BIST_STATUS, 32'h6, 32'hFFFF_FFFF, {what, ": BIST_STATUS"});
      request_check(REG_BIST_PASS, ALL_MACROS, 32'hFFFF_FFFF, {what, ": BIST_PASS"});
      request_check(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_FAIL"});
      request_check(REG_ERROR, 32'h0000_0100, 32'hFFFF_FFFF, {what, ": ERROR"});
      request_check(REG_STATUS, 32'h0000_0011, 32'h0000_001F, {what, ": STATUS"});
      if (round == 0) begin
        target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
        clear_at(target, 1'b0, 32'h4, phase, taken, {what, ", after the run"});
      end
    end
    request_write(REG_ERROR, 32'h0000_0100);
    wait_cfg(2);
    if (irq !== 1'b0) begin
      fail({what, ": irq stays high after ERROR.bist_done is cleared"});
    end
    request_write(REG_IRQ_ENABLE, FAULT_BITS);
    request_write(REG_CTRL, 32'h1);
    irq_must_be_low = 1'b1;
    request_idle(what);
  endtask

  // Both outputs at full rate until LEVEL_PAIRS and VALUES_OUT pass 2^20, then stopped one beat short of
  // 0x0010_0B00 and crossing it at W + 2 (levels) and W + 1 (values). The batch counts stop near 1,027, so their
  // upper part stays 0, since 2^20 batches would take far too long.
  task automatic counter_pump(input int phase);
    int target;
    int taken;
    int pump_batches;
    string what;
    what = "long run";
    pump_batches = 1026;
    request_idle(what);
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    clear_at(target, 1'b0, 32'h5, phase, taken, {what, ", start"});
    add_batch(6, 1000, 0, "pump 1005 pairs");
    add_batch(1, 1024, pump_batches - 1, "pump 1024 leaves");
    add_batch(0, 0, RUN, "pump run");
    free_ports();
    limit[COUNTER_IN] = tally[COUNTER_IN] + pump_batches + 2;
    limit[COUNTER_PAIRS] = tally[COUNTER_PAIRS] + 32'h0010_0B00;
    limit[COUNTER_VALUES] = tally[COUNTER_VALUES] + 32'h0010_0B00;
    send_through(batch_count - 1);
    reads_until = UNLIMITED;
    post_ctrl(-1, 32'h0, 4'h0, cycle + 8, phase, what);
    wait_tally(COUNTER_PAIRS, limit[COUNTER_PAIRS] - 8, what, 200000);
    wait_tally(COUNTER_VALUES, limit[COUNTER_VALUES] - 16, what);
    wait_tally(COUNTER_IN, limit[COUNTER_IN] - 1, what);
    reads_until = cycle;
    wait (!request_pending);
    wait_cycles(24);
    $display("  %s: %0d cycles, counts before the clear %08h %08h %08h %08h", what, cycle - taken,
             tally[COUNTER_IN], tally[COUNTER_OUT], tally[COUNTER_PAIRS], tally[COUNTER_VALUES]);
    for (int counter = 0; counter < 4; counter++) begin
      if (tally[counter][7:0] == 0 || tally[counter][19:8] == 0
          || (counter >= COUNTER_PAIRS && tally[counter][31:20] == 0)) begin
        fail($sformatf("%s: %s is %08h before the clear", what, counter_name(counter), tally[counter]));
      end
    end
    target = next_cfg_edge(cycle + READ_BEFORE + write_delay + 8);
    hold_port(PORT_INGEST, target + 2, RUN);
    hold_port(PORT_LEVEL, target + 2, RUN);
    hold_port(PORT_VALUE, target + 1, RUN);
    clear_at(target, 1'b0, 32'h5, phase, taken, what);
    free_ports();
    request_idle(what);
  endtask

  task automatic test_counter_clear();
    int offer;
    int taken;
    int opened [2];
    string missing;
    start_batches();
    start_block();
    request_check(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, "counter_clear: ID");
    cfg_tick();
    cfg_parity = cycle % 2;
    free_ports();

    // Register write timing, from the first register clock edge that sees the write to its W
    offer = next_cfg_edge(cycle + 2);
    request_ctrl(offer, 32'h1, 4'hF, -1, 0, taken, "write timing");
    write_delay = taken - offer - 2;
    write_shift = '{0, 0};
    for (int phase = 0; phase < 8; phase += 4) begin
      offer = next_cfg_edge(cycle + 40);
      clear_at(offer, 1'b0, 32'h1, phase, taken, "write timing");
      write_shift[phase / 4] = taken - offer;
    end
    $display("counter_clear: CTRL writes taken %0d cycles after first seen, %0d and %0d more with reads running",
             write_delay, write_shift[0], write_shift[1]);

    // Clears around runs of beats, with reads in every register cycle around them
    for (int round = 0; round < 24; round++) begin
      clear_sweep_round(round % 12 - 7, round >= 12, round % 8);
    end
    for (int round = 0; round < 2; round++) begin
      batches_carry_round(2 - round, 1 + round, 1 + 5 * round);
    end

    // Clears meeting other requests
    clear_without_strobe(3);
    for (int round = 0; round < 2; round++) begin
      enable_round(round[0], 2, opened[round]);
    end
    if (opened[1] != opened[0]) begin
      fail($sformatf("CTRL = 5 opens the ingest port at %s, CTRL = 1 at %s", from_w(opened[1]), from_w(opened[0])));
    end
    for (int round = 0; round < 2; round++) begin
      soft_reset_with_clear(round == 0 ? 32'h7 : 32'h6, 4 + round);
    end
    for (int round = 0; round < 2; round++) begin
      clear_during_soft_reset(2 * round - 1, 7 * round);
    end
    for (int step = 0; step < 10; step++) begin
      clear_after_soft_reset(step, step % 8);
    end
    clear_while_halted(1);
    for (int round = 0; round < 2; round++) begin
      clear_after_rst_n(round, 5 * round);
    end
    clear_with_bist(2);

    // Past 2^20
    counter_pump(3);
    request_idle("counter_clear");

    // Every counter read in every register cycle from W - 12 to W + 24, and a beat at W + 2, at W + 3 and a carry
    // at some clear
    $display("counter_clear: %0d counter reads checked, %0d clears", reads_checked, clear_writes.size());
    for (int counter = 0; counter < 4; counter++) begin
      missing = "";
      for (int offset = -READ_BEFORE; offset <= READ_AFTER; offset += 2) begin
        if (!read_seen[counter][offset + READ_BEFORE]) begin
          missing = {missing, " ", from_w(offset)};
        end
      end
      $display("  %s beat at W+2 in %0d clears, at W+3 in %0d, carry in %0d, reads missing at:%s",
               padded(counter_name(counter), 12), beat_at_clear[counter], beat_after_clear[counter],
               carry_at_clear[counter], missing.len() > 0 ? missing : " none");
      if (missing.len() > 0 || beat_at_clear[counter] == 0 || beat_after_clear[counter] == 0
          || carry_at_clear[counter] == 0) begin
        fail({"counter_clear: not every case was reached for ", counter_name(counter)});
      end
    end
    check_quiet("counter_clear");
  endtask

  // The counter_clear test runs in a process of its own, so that the sign-off build compiles it apart from the
  // other tests
  initial begin : counter_clear_process
    counter_clear_running = 1'b0;
    forever begin
      wait (counter_clear_running);
      test_counter_clear();
      counter_clear_running = 1'b0;
    end
  end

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
    for (int batch = 0; batch < MAX_BATCHES; batch++) begin
      batch_repeat[batch] = 0;
    end
    drive_repeats = 0;
    gates_on = 1'b0;
    for (int port = 0; port < 3; port++) begin
      port_held[port] = 1'b0;
      window_first[port] = -1;
      window_last[port] = -1;
    end
    for (int counter = 0; counter < 4; counter++) begin
      limit[counter] = UNLIMITED;
      beat_at_clear[counter] = 0;
      beat_after_clear[counter] = 0;
      carry_at_clear[counter] = 0;
      for (int offset = 0; offset <= READ_BEFORE + READ_AFTER; offset++) begin
        read_seen[counter][offset] = 1'b0;
      end
    end
    ingest_stop = UNLIMITED;
    clear_edge = -10;
    clear_writes.delete();
    reads_checked = 0;
  endfunction

  task automatic run_test(input string name);
    clear_bench();
    cycle_limit = cycle + 400000;
    $display("levelgen_tb: test %s, seed %0d, period %0d ps, SLOTS %0d", name, seed, period_ps, SLOTS);
    case (name)
      "directed": test_directed();
      "ring_wrap": test_ring_wrap();
      "value_lap": test_value_lap();
      "random": test_random();
      "empty": test_empty();
      "malformed": test_malformed();
      "resets": test_resets();
      "phase": test_phase();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "workload": test_workload();
      "rate": test_rate();
      "counter_clear": begin
        counter_clear_running = 1'b1;
        wait (!counter_clear_running);
      end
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
    failure_limit = 8;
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
