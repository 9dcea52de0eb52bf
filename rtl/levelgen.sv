module levelgen
  import levelgen_pkg::*;
(
  // Clock, reset and register clock phase
  input  logic clk,
  input  logic cfg_phase,
  input  logic rst_n,
  output logic irq,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingest stream
  input  logic [511:0] s_ingest_tdata,
  input  logic [3:0] s_ingest_tuser,
  input  logic s_ingest_tlast,
  input  logic s_ingest_tvalid,
  output logic s_ingest_tready,

  // Level stream
  output logic [63:0] m_level_tdata,
  output logic [7:0] m_level_tkeep,
  output logic m_level_tlast,
  output logic m_level_tvalid,
  input  logic m_level_tready,

  // Value stream
  output logic [511:0] m_value_tdata,
  output logic [63:0] m_value_tkeep,
  output logic m_value_tlast,
  output logic m_value_tvalid,
  input  logic m_value_tready,

  // Register port
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready
);

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Clocks, resets and control
  logic clk_cfg;
  logic core_reset_n;
  logic cfg_reset_n;
  logic datapath_reset;
  logic [2:0] drain_done;
  logic soft_reset_request;
  logic soft_reset_complete;
  logic [2:0] port_reset_n;
  logic [2:0] port_datapath_reset;
  logic [2:0] port_drain;
  logic ctrl_enable;
  logic halt;
  logic ingest_enable;
  logic datapath_idle;
  logic [2:0] schema_depth;
  logic [3:0] schema_list_nullable;
  logic schema_leaf_nullable;

  // Memory BIST
  logic bist_start;
  bist_command_t bist_command;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] bist_pass;
  logic bist_running;
  logic bist_done;
  logic bist_done_pulse;
  logic bist_reset_request;

  // Errors
  logic error_kind;
  logic error_header;
  logic error_length;
  logic error_capacity;
  logic error_offsets;
  logic error_schema;

  // Stager to windows and walker
  logic [511:0] beat_data;
  logic [DEPTHS-1:0] offset_beat_valid;
  logic [DEPTHS-1:0] offset_beat_ready;
  logic [LEVELS-1:0] bitmap_beat_valid;
  logic [LEVELS-1:0] bitmap_beat_ready;
  logic value_beat_valid;
  logic value_beat_ready;
  logic header_valid;
  logic header_ready;
  logic [10:0] header_rows;
  logic [3:0] header_first_repetition;
  logic [DEPTHS-1:0][31:0] header_first_offset;
  logic [DEPTHS-1:0][31:0] header_last_offset;
  logic [2:0] header_depth;
  logic [3:0] header_list_nullable;
  logic header_leaf_nullable;

  // Walker and windows
  logic [LEVELS-1:0] command_close;
  logic [LEVELS-1:0] command_range;
  logic [LEVELS-1:0][10:0] command_count;
  logic [LEVELS-1:0][10:0] command_start;
  logic [LEVELS-1:0][10:0] command_end;
  logic [DEPTHS-1:0] offset_command_valid;
  logic [DEPTHS-1:0] offset_command_ready;
  logic [LEVELS-1:0] bitmap_command_valid;
  logic [LEVELS-1:0] bitmap_command_ready;
  logic [DEPTHS-1:0] offset_list_valid;
  logic [DEPTHS-1:0] offset_list_ready;
  logic [DEPTHS-1:0] offset_list_close;
  logic [DEPTHS-1:0] offset_list_last;
  logic [DEPTHS-1:0][31:0] offset_list_start;
  logic [DEPTHS-1:0][31:0] offset_list_end;
  logic [LEVELS-1:0] bitmap_bits_valid;
  logic [LEVELS-1:0] bitmap_bits_ready;
  logic [DEPTHS-1:0] list_bits;
  logic [SLOTS-1:0] leaf_bits;
  logic [DEPTHS-1:0] offset_window_idle;
  logic [LEVELS-1:0] bitmap_window_idle;

  // Walker to slot evaluator
  logic step_valid;
  logic step_ready;
  logic step_leaves;
  logic [3:0] step_count;
  logic [3:0] step_repetition;
  logic [3:0] step_leaf_repetition;
  logic [3:0] step_definition;
  logic [3:0] step_null_definition;
  logic [SLOTS-1:0] step_present;
  logic [VALUE_ADDRESS_BITS-1:0] step_address;
  logic step_last;
  logic [VALUE_ROW_BITS-1:0] step_next_row;

  // Slot evaluator to the output units
  logic pairs_valid;
  logic pairs_ready;
  logic [3:0] pairs_count;
  logic [SLOTS*8-1:0] pairs_data;
  logic pairs_last;
  logic group_valid;
  logic group_ready;
  logic [VALUE_ADDRESS_BITS-1:0] group_address;
  logic [SLOTS-1:0] group_mask;
  logic group_last;
  logic [VALUE_ROW_BITS-1:0] group_next_row;

  // Value window and compactor
  logic [3:0] value_read_enable;
  logic [3:0][6:0] value_read_row;
  logic [3:0][63:0] value_read_data;
  logic [VALUE_ROW_BITS-1:0] value_write_pointer;
  logic [VALUE_ROW_BITS-1:0] value_release_pointer;
  logic [31:0] value_row_total;
  logic value_release_step;

  // Idle and batch flags
  logic batch_started;
  logic stager_idle;
  logic walker_idle;
  logic evaluator_idle;
  logic packer_idle;
  logic compactor_idle;

  // The BIST reset request also closes the ingest port. The controller drops
  // bist_running in the cycle of the request and the datapath reset starts a
  // cycle later, so a beat taken in between would be cleared and lost.
  assign ingest_enable = ctrl_enable & ~halt & ~bist_running & ~bist_reset_request;

  // The idle flags come from every corner of the block, so their AND is
  // registered before it reaches STATUS and the BIST start check.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      datapath_idle <= 1'b1;
    end else begin
      datapath_idle <= stager_idle & walker_idle & packer_idle & compactor_idle;
    end
  end

  cfg_clock_divider u_cfg_clock_divider (
    .clk,
    .cfg_phase,
    .test_mode,
    .clk_cfg
  );

  reset_pipeline u_reset_pipeline (
    .clk,
    .rst_n,
    .soft_reset_request,
    .bist_reset_request,
    .drain_done,
    .core_reset_n,
    .cfg_reset_n,
    .datapath_reset,
    .soft_reset_complete,
    .port_reset_n,
    .port_datapath_reset,
    .port_drain
  );

  axil_regs u_axil_regs (
    .clk,
    .clk_cfg,
    .core_reset_n,
    .cfg_reset_n,
    .datapath_reset,
    .s_axil_awaddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .irq,
    .ctrl_enable,
    .schema_depth,
    .schema_list_nullable,
    .schema_leaf_nullable,
    .soft_reset_request,
    .bist_start,
    .halt,
    .soft_reset_complete,
    .datapath_idle,
    .error_kind,
    .error_header,
    .error_length,
    .error_capacity,
    .error_offsets,
    .error_schema,
    .bist_running,
    .bist_done,
    .bist_done_pulse,
    .bist_pass,
    .bist_fail,
    .ingest_last_accepted(s_ingest_tvalid & s_ingest_tready & s_ingest_tlast),
    .level_accepted(m_level_tvalid & m_level_tready),
    .level_tkeep(m_level_tkeep),
    .level_tlast(m_level_tlast),
    .value_accepted(m_value_tvalid & m_value_tready),
    .value_tkeep(m_value_tkeep)
  );

  mbist_controller u_mbist_controller (
    .clk,
    .core_reset_n,
    .bist_start,
    .bist_command,
    .bist_fail,
    .bist_running,
    .bist_done,
    .bist_done_pulse,
    .bist_reset_request,
    .bist_pass
  );

  // Ingest
  // The three port units take the reset pipeline's copies made for them
  ingest_stager u_ingest_stager (
    .clk,
    .scan_en,
    .core_reset_n(port_reset_n[0]),
    .datapath_reset(port_datapath_reset[0]),
    .drain(port_drain[0]),
    .drain_request(soft_reset_request),
    .drain_done(drain_done[0]),
    .halt,
    .ingest_enable,
    .schema_depth,
    .schema_list_nullable,
    .schema_leaf_nullable,
    .s_ingest_tdata,
    .s_ingest_tuser,
    .s_ingest_tlast,
    .s_ingest_tvalid,
    .s_ingest_tready,
    .beat_data,
    .offset_beat_valid,
    .offset_beat_ready,
    .bitmap_beat_valid,
    .bitmap_beat_ready,
    .value_beat_valid,
    .value_beat_ready,
    .header_valid,
    .header_ready,
    .header_rows,
    .header_first_repetition,
    .header_first_offset,
    .header_last_offset,
    .header_depth,
    .header_list_nullable,
    .header_leaf_nullable,
    .error_kind,
    .error_header,
    .error_length,
    .error_capacity,
    .error_schema,
    .stager_idle
  );

  // Offset windows, BIST bits 2d (even words) and 2d + 1 (odd words)
  offset_window u_offset_window_0 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[1:0]),
    .beat_data,
    .beat_valid(offset_beat_valid[0]),
    .beat_ready(offset_beat_ready[0]),
    .command_valid(offset_command_valid[0]),
    .command_ready(offset_command_ready[0]),
    .command_close(command_close[0]),
    .command_range(command_range[0]),
    .command_start(command_start[0]),
    .command_end(command_end[0]),
    .command_count(command_count[0]),
    .list_valid(offset_list_valid[0]),
    .list_ready(offset_list_ready[0]),
    .list_close(offset_list_close[0]),
    .list_last(offset_list_last[0]),
    .list_start(offset_list_start[0]),
    .list_end(offset_list_end[0]),
    .idle(offset_window_idle[0])
  );

  offset_window u_offset_window_1 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[3:2]),
    .beat_data,
    .beat_valid(offset_beat_valid[1]),
    .beat_ready(offset_beat_ready[1]),
    .command_valid(offset_command_valid[1]),
    .command_ready(offset_command_ready[1]),
    .command_close(command_close[1]),
    .command_range(command_range[1]),
    .command_start(command_start[1]),
    .command_end(command_end[1]),
    .command_count(command_count[1]),
    .list_valid(offset_list_valid[1]),
    .list_ready(offset_list_ready[1]),
    .list_close(offset_list_close[1]),
    .list_last(offset_list_last[1]),
    .list_start(offset_list_start[1]),
    .list_end(offset_list_end[1]),
    .idle(offset_window_idle[1])
  );

  offset_window u_offset_window_2 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[5:4]),
    .beat_data,
    .beat_valid(offset_beat_valid[2]),
    .beat_ready(offset_beat_ready[2]),
    .command_valid(offset_command_valid[2]),
    .command_ready(offset_command_ready[2]),
    .command_close(command_close[2]),
    .command_range(command_range[2]),
    .command_start(command_start[2]),
    .command_end(command_end[2]),
    .command_count(command_count[2]),
    .list_valid(offset_list_valid[2]),
    .list_ready(offset_list_ready[2]),
    .list_close(offset_list_close[2]),
    .list_last(offset_list_last[2]),
    .list_start(offset_list_start[2]),
    .list_end(offset_list_end[2]),
    .idle(offset_window_idle[2])
  );

  offset_window u_offset_window_3 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[7:6]),
    .beat_data,
    .beat_valid(offset_beat_valid[3]),
    .beat_ready(offset_beat_ready[3]),
    .command_valid(offset_command_valid[3]),
    .command_ready(offset_command_ready[3]),
    .command_close(command_close[3]),
    .command_range(command_range[3]),
    .command_start(command_start[3]),
    .command_end(command_end[3]),
    .command_count(command_count[3]),
    .list_valid(offset_list_valid[3]),
    .list_ready(offset_list_ready[3]),
    .list_close(offset_list_close[3]),
    .list_last(offset_list_last[3]),
    .list_start(offset_list_start[3]),
    .list_end(offset_list_end[3]),
    .idle(offset_window_idle[3])
  );

  // Validity windows of the list depths, one bit a chunk, BIST bits 8 to 11
  bitmap_window #(
    .WIDTH(1)
  ) u_bitmap_window_0 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[8]),
    .beat_data,
    .beat_valid(bitmap_beat_valid[0]),
    .beat_ready(bitmap_beat_ready[0]),
    .command_valid(bitmap_command_valid[0]),
    .command_ready(bitmap_command_ready[0]),
    .command_close(command_close[0]),
    .command_range(command_range[0]),
    .command_start(command_start[0]),
    .command_end(command_end[0]),
    .command_count(command_count[0]),
    .bits_valid(bitmap_bits_valid[0]),
    .bits_ready(bitmap_bits_ready[0]),
    .bits_data(list_bits[0]),
    .idle(bitmap_window_idle[0])
  );

  bitmap_window #(
    .WIDTH(1)
  ) u_bitmap_window_1 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[9]),
    .beat_data,
    .beat_valid(bitmap_beat_valid[1]),
    .beat_ready(bitmap_beat_ready[1]),
    .command_valid(bitmap_command_valid[1]),
    .command_ready(bitmap_command_ready[1]),
    .command_close(command_close[1]),
    .command_range(command_range[1]),
    .command_start(command_start[1]),
    .command_end(command_end[1]),
    .command_count(command_count[1]),
    .bits_valid(bitmap_bits_valid[1]),
    .bits_ready(bitmap_bits_ready[1]),
    .bits_data(list_bits[1]),
    .idle(bitmap_window_idle[1])
  );

  bitmap_window #(
    .WIDTH(1)
  ) u_bitmap_window_2 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[10]),
    .beat_data,
    .beat_valid(bitmap_beat_valid[2]),
    .beat_ready(bitmap_beat_ready[2]),
    .command_valid(bitmap_command_valid[2]),
    .command_ready(bitmap_command_ready[2]),
    .command_close(command_close[2]),
    .command_range(command_range[2]),
    .command_start(command_start[2]),
    .command_end(command_end[2]),
    .command_count(command_count[2]),
    .bits_valid(bitmap_bits_valid[2]),
    .bits_ready(bitmap_bits_ready[2]),
    .bits_data(list_bits[2]),
    .idle(bitmap_window_idle[2])
  );

  bitmap_window #(
    .WIDTH(1)
  ) u_bitmap_window_3 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[11]),
    .beat_data,
    .beat_valid(bitmap_beat_valid[3]),
    .beat_ready(bitmap_beat_ready[3]),
    .command_valid(bitmap_command_valid[3]),
    .command_ready(bitmap_command_ready[3]),
    .command_close(command_close[3]),
    .command_range(command_range[3]),
    .command_start(command_start[3]),
    .command_end(command_end[3]),
    .command_count(command_count[3]),
    .bits_valid(bitmap_bits_valid[3]),
    .bits_ready(bitmap_bits_ready[3]),
    .bits_data(list_bits[3]),
    .idle(bitmap_window_idle[3])
  );

  // Leaf validity, SLOTS bits a chunk, BIST bit 12
  bitmap_window #(
    .WIDTH(SLOTS)
  ) u_bitmap_window_4 (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[12]),
    .beat_data,
    .beat_valid(bitmap_beat_valid[4]),
    .beat_ready(bitmap_beat_ready[4]),
    .command_valid(bitmap_command_valid[4]),
    .command_ready(bitmap_command_ready[4]),
    .command_close(command_close[4]),
    .command_range(command_range[4]),
    .command_start(command_start[4]),
    .command_end(command_end[4]),
    .command_count(command_count[4]),
    .bits_valid(bitmap_bits_valid[4]),
    .bits_ready(bitmap_bits_ready[4]),
    .bits_data(leaf_bits),
    .idle(bitmap_window_idle[4])
  );

  // Walk
  depth_walker u_depth_walker (
    .clk,
    .scan_en,
    .core_reset_n,
    .datapath_reset,
    .halt,
    .header_valid,
    .header_ready,
    .header_rows,
    .header_first_repetition,
    .header_first_offset,
    .header_last_offset,
    .header_depth,
    .header_list_nullable,
    .header_leaf_nullable,
    .command_close,
    .command_range,
    .command_start,
    .command_end,
    .command_count,
    .offset_command_valid,
    .offset_command_ready,
    .bitmap_command_valid,
    .bitmap_command_ready,
    .offset_list_valid,
    .offset_list_ready,
    .offset_list_close,
    .offset_list_last,
    .offset_list_start,
    .offset_list_end,
    .bitmap_bits_valid,
    .bitmap_bits_ready,
    .list_bits,
    .leaf_bits,
    .step_valid,
    .step_ready,
    .step_leaves,
    .step_count,
    .step_repetition,
    .step_leaf_repetition,
    .step_definition,
    .step_null_definition,
    .step_present,
    .step_address,
    .step_last,
    .step_next_row,
    .offset_window_idle,
    .bitmap_window_idle,
    .evaluator_idle,
    .batch_started,
    .walker_idle,
    .error_offsets,
    .value_row_total
  );

  slot_evaluator u_slot_evaluator (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .halt,
    .step_valid,
    .step_ready,
    .step_leaves,
    .step_count,
    .step_repetition,
    .step_leaf_repetition,
    .step_definition,
    .step_null_definition,
    .step_present,
    .step_address,
    .step_last,
    .step_next_row,
    .pairs_valid,
    .pairs_ready,
    .pairs_count,
    .pairs_data,
    .pairs_last,
    .group_valid,
    .group_ready,
    .group_address,
    .group_mask,
    .group_last,
    .group_next_row,
    .evaluator_idle
  );

  // Level stream
  level_packer u_level_packer (
    .clk,
    .scan_en,
    .core_reset_n(port_reset_n[1]),
    .datapath_reset(port_datapath_reset[1]),
    .drain(port_drain[1]),
    .halt,
    .batch_started,
    .drain_done(drain_done[1]),
    .packer_idle,
    .pairs_valid,
    .pairs_ready,
    .pairs_count,
    .pairs_data,
    .pairs_last,
    .m_level_tdata,
    .m_level_tkeep,
    .m_level_tlast,
    .m_level_tvalid,
    .m_level_tready
  );

  // Values, BIST bits 13 to 16
  value_window u_value_window (
    .clk,
    .core_reset_n,
    .datapath_reset,
    .scan_en,
    .bist_command,
    .bist_fail(bist_fail[16:13]),
    .beat_data,
    .value_beat_valid,
    .value_beat_ready,
    .read_enable(value_read_enable),
    .read_row(value_read_row),
    .read_data(value_read_data),
    .write_pointer(value_write_pointer),
    .release_pointer(value_release_pointer),
    .release_step(value_release_step)
  );

  value_compactor u_value_compactor (
    .clk,
    .scan_en,
    .core_reset_n(port_reset_n[2]),
    .datapath_reset(port_datapath_reset[2]),
    .drain(port_drain[2]),
    .drain_done(drain_done[2]),
    .batch_started,
    .compactor_idle,
    .group_valid,
    .group_ready,
    .group_address,
    .group_mask,
    .group_last,
    .group_next_row,
    .read_enable(value_read_enable),
    .read_row(value_read_row),
    .read_data(value_read_data),
    .write_pointer(value_write_pointer),
    .release_pointer(value_release_pointer),
    .release_step(value_release_step),
    .walker_row_total(value_row_total),
    .m_value_tdata,
    .m_value_tkeep,
    .m_value_tlast,
    .m_value_tvalid,
    .m_value_tready
  );

endmodule
