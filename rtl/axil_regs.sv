// AXI4-Lite register block. The bus side and the configuration registers run
// on clk_cfg, while ERROR, the halt flag, the counters and the control pulses
// run on clk. Each accepted write flips a toggle on clk_cfg, and the core side
// turns each flip into a pulse of one clk cycle, because a clk_cfg cycle
// spans two clk cycles. CTRL.clear_counters zeroes the four counters through
// their own branch of the clk-side reset.
module axil_regs
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic clk_cfg,
  input  logic core_reset_n,
  input  logic cfg_reset_n,
  input  logic datapath_reset,

  // Register port
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  // Bytes 2 and 3 hold no register bit
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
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
  input  logic s_axil_rready,
  output logic irq,

  // Configuration and control
  output logic ctrl_enable,
  output logic [2:0] schema_depth,
  output logic [3:0] schema_list_nullable,
  output logic schema_leaf_nullable,
  output logic soft_reset_request,
  output logic bist_start,
  output logic halt,

  // Status and events
  input  logic soft_reset_complete,
  input  logic datapath_idle,
  input  logic error_kind,
  input  logic error_header,
  input  logic error_length,
  input  logic error_capacity,
  input  logic error_offsets,
  input  logic error_schema,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_done_pulse,
  input  logic [MACROS-1:0] bist_pass,
  input  logic [MACROS-1:0] bist_fail,

  // Port handshakes for the counters
  input  logic ingest_last_accepted,
  input  logic level_accepted,
  input  logic [7:0] level_tkeep,
  input  logic level_tlast,
  input  logic value_accepted,
  input  logic [63:0] value_tkeep
);

  // ERROR is stored in 8 bits, with register bits 9 and 8 in bits 7 and 6
  // and the error events in bits 5 to 0.
  localparam int EVENT_BITS = 8;
  localparam int HALT_BITS = 6;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  function automatic logic [31:0] event_word(input logic [EVENT_BITS-1:0] packed_bits);
    event_word = {22'd0, packed_bits[7:6], 2'd0, packed_bits[5:0]};
  endfunction

  // Write channel
  logic write_ready_q;
  logic bvalid_q;
  logic write_accept;

  assign write_accept = write_ready_q & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_accept) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready = write_ready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = RESPONSE_OKAY;

  // Write decode
  logic write_ctrl;
  logic write_schema;
  logic write_error;
  logic write_irq_enable;
  logic write_bist_ctrl;
  logic [EVENT_BITS-1:0] write_event_data;
  logic [EVENT_BITS-1:0] write_event_strobe;

  assign write_ctrl = write_accept & (s_axil_awaddr == REG_CTRL);
  assign write_schema = write_accept & (s_axil_awaddr == REG_SCHEMA);
  assign write_error = write_accept & (s_axil_awaddr == REG_ERROR);
  assign write_irq_enable = write_accept & (s_axil_awaddr == REG_IRQ_ENABLE);
  assign write_bist_ctrl = write_accept & (s_axil_awaddr == REG_BIST_CTRL);
  assign write_event_data = {s_axil_wdata[9:8], s_axil_wdata[5:0]};
  assign write_event_strobe = {{2{s_axil_wstrb[1]}}, {6{s_axil_wstrb[0]}}};

  // Configuration registers
  logic ctrl_enable_q;
  logic [2:0] schema_depth_q;
  logic [3:0] schema_list_nullable_q;
  logic schema_leaf_nullable_q;
  logic [EVENT_BITS-1:0] irq_enable_q;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      ctrl_enable_q <= 1'b0;
      schema_depth_q <= 3'd1;
      schema_list_nullable_q <= '0;
      schema_leaf_nullable_q <= 1'b0;
      irq_enable_q <= '0;
    end else begin
      if (write_ctrl && s_axil_wstrb[0]) begin
        ctrl_enable_q <= s_axil_wdata[0];
      end

      if (write_schema && s_axil_wstrb[0]) begin
        schema_depth_q <= s_axil_wdata[2:0];
        schema_list_nullable_q <= s_axil_wdata[7:4];
      end
      if (write_schema && s_axil_wstrb[1]) begin
        schema_leaf_nullable_q <= s_axil_wdata[8];
      end

      if (write_irq_enable) begin
        irq_enable_q <= (irq_enable_q & ~write_event_strobe) | (write_event_data & write_event_strobe);
      end
    end
  end

  assign ctrl_enable = ctrl_enable_q;
  assign schema_depth = schema_depth_q;
  assign schema_list_nullable = schema_list_nullable_q;
  assign schema_leaf_nullable = schema_leaf_nullable_q;

  // Commands to the core side
  logic command_toggle_q;
  logic [EVENT_BITS-1:0] error_clear_q;
  logic soft_reset_write_q;
  logic counter_clear_write_q;
  logic bist_start_write_q;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      command_toggle_q <= 1'b0;
      error_clear_q <= '0;
      soft_reset_write_q <= 1'b0;
      counter_clear_write_q <= 1'b0;
      bist_start_write_q <= 1'b0;
    end else if (write_accept) begin
      command_toggle_q <= ~command_toggle_q;
      error_clear_q <= write_error ? (write_event_data & write_event_strobe) : '0;
      soft_reset_write_q <= write_ctrl & s_axil_wstrb[0] & s_axil_wdata[1];
      counter_clear_write_q <= write_ctrl & s_axil_wstrb[0] & s_axil_wdata[2];
      bist_start_write_q <= write_bist_ctrl & s_axil_wstrb[0] & s_axil_wdata[0];
    end
  end

  // Local reset of the clk side
  logic clear_q;

  always_ff @(posedge clk) begin
    clear_q <= ~core_reset_n;
  end

  // One clk pulse per register write
  logic command_seen_q;
  logic command_pulse;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      command_seen_q <= 1'b0;
    end else begin
      command_seen_q <= command_toggle_q;
    end
  end

  assign command_pulse = command_toggle_q ^ command_seen_q;

  // Counter clear
  // The clear joins the counters' reset after the local reset register, so it
  // reaches every counter flop by the path that rst_n takes.
  logic counter_clear_q;
  logic counter_reset;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      counter_clear_q <= 1'b0;
    end else begin
      counter_clear_q <= command_pulse & counter_clear_write_q;
    end
  end

  assign counter_reset = clear_q | counter_clear_q;

  // Soft reset request and BIST start
  logic soft_reset_request_q;
  logic bist_start_q;
  logic bist_start_asked;
  logic bist_refused;

  assign bist_start_asked = command_pulse & bist_start_write_q & ~bist_running;
  assign bist_refused = bist_start_asked & (~datapath_idle | ctrl_enable_q | soft_reset_request_q);

  always_ff @(posedge clk) begin
    if (clear_q) begin
      soft_reset_request_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      soft_reset_request_q <= (soft_reset_request_q & ~soft_reset_complete) | (command_pulse & soft_reset_write_q);
      bist_start_q <= bist_start_asked & ~bist_refused;
    end
  end

  // A soft reset asked for during a BIST run waits for the run to end, and
  // CTRL.soft_reset reads 1 meanwhile
  assign soft_reset_request = soft_reset_request_q & ~bist_running;
  assign bist_start = bist_start_q;

  // Errors and halt
  logic [EVENT_BITS-1:0] error_q;
  logic [EVENT_BITS-1:0] error_set;
  logic [EVENT_BITS-1:0] error_clear;
  logic halt_q;

  assign error_set = {bist_refused, bist_done_pulse, error_schema, error_offsets, error_capacity, error_length, error_header, error_kind};
  assign error_clear = command_pulse ? error_clear_q : '0;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      error_q <= '0;
      halt_q <= 1'b0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      if (datapath_reset) begin
        halt_q <= 1'b0;
      end else if (|error_set[HALT_BITS-1:0]) begin
        halt_q <= 1'b1;
      end
    end
  end

  assign halt = halt_q;

  // Interrupt
  logic irq_q;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(error_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // Counter inputs, registered at the ports, and each counter's step
  localparam int COUNTERS = 4;
  localparam int COUNT_BATCHES_IN = 0;
  localparam int COUNT_BATCHES_OUT = 1;
  localparam int COUNT_LEVEL_PAIRS = 2;
  localparam int COUNT_VALUES_OUT = 3;

  logic [15:0] value_lanes;
  logic batch_in_q;
  logic batch_out_q;
  logic [7:0] level_keep_q;
  logic [15:0] value_keep_q;
  logic [3:0] level_count;
  logic [4:0] value_count;
  logic [COUNTERS-1:0][4:0] step_q;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      value_lanes[lane] = value_tkeep[4 * lane];
    end
  end

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      batch_in_q <= 1'b0;
      batch_out_q <= 1'b0;
      level_keep_q <= '0;
      value_keep_q <= '0;
    end else begin
      batch_in_q <= ingest_last_accepted;
      batch_out_q <= level_accepted & level_tlast;
      level_keep_q <= level_accepted ? level_tkeep : '0;
      value_keep_q <= value_accepted ? value_lanes : '0;
    end
  end

  always_comb begin
    level_count = '0;
    for (int pair = 0; pair < 8; pair++) begin
      level_count = level_count + 4'(level_keep_q[pair]);
    end
  end

  // Value lanes fill from lane 0, so the count is the first empty lane. A 16-lane population
  // count here left three of its bits to random cycles in the equivalence of the netlist, since
  // synthesis builds it as another adder tree than the RTL's.
  always_comb begin
    value_count = 5'd16;
    for (int lane = 15; lane >= 0; lane--) begin
      if (!value_keep_q[lane]) begin
        value_count = 5'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_q && value_accepted) begin
      assert ((value_lanes & (value_lanes + 16'd1)) == '0)
        else $error("axil_regs: value tkeep lanes %h do not fill from lane 0", value_lanes);
    end
  end

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      step_q <= '0;
    end else begin
      step_q[COUNT_BATCHES_IN] <= 5'(batch_in_q);
      step_q[COUNT_BATCHES_OUT] <= 5'(batch_out_q);
      step_q[COUNT_LEVEL_PAIRS] <= 5'(level_count);
      step_q[COUNT_VALUES_OUT] <= value_count;
    end
  end

  // Counters, in segments of 8, 12 and 12 bits. Each segment's carry is
  // registered on its way to the next, so no carry runs through more than 12
  // bits in a cycle. The two lower segments are read through delay registers
  // that line them up with the upper one, so a read always returns a value
  // that the counter held.
  localparam int LOW_BITS = 8;
  localparam int MIDDLE_BITS = 12;
  localparam int HIGH_BITS = 12;

  logic [COUNTERS-1:0][LOW_BITS-1:0] low_q;
  logic [COUNTERS-1:0] low_carry_q;
  logic [COUNTERS-1:0][MIDDLE_BITS-1:0] middle_q;
  logic [COUNTERS-1:0] middle_carry_q;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] high_q;
  logic [COUNTERS-1:0][LOW_BITS-1:0] low_delay_q;
  logic [COUNTERS-1:0][LOW_BITS-1:0] low_view_q;
  logic [COUNTERS-1:0][MIDDLE_BITS-1:0] middle_view_q;
  logic [COUNTERS-1:0][31:0] counter_value;

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      low_q <= '0;
      low_carry_q <= '0;
      middle_q <= '0;
      middle_carry_q <= '0;
      high_q <= '0;
      low_delay_q <= '0;
      low_view_q <= '0;
      middle_view_q <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {low_carry_q[c], low_q[c]} <= {1'b0, low_q[c]} + (LOW_BITS + 1)'(step_q[c]);
        {middle_carry_q[c], middle_q[c]} <= {1'b0, middle_q[c]} + (MIDDLE_BITS + 1)'(low_carry_q[c]);
        high_q[c] <= high_q[c] + HIGH_BITS'(middle_carry_q[c]);
        low_delay_q[c] <= low_q[c];
        low_view_q[c] <= low_delay_q[c];
        middle_view_q[c] <= middle_q[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_value[c] = {high_q[c], middle_view_q[c], low_view_q[c]};
    end
  end

  // Read channel
  logic arready_q;
  logic rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {30'd0, soft_reset_request_q, ctrl_enable_q};
      REG_SCHEMA: read_value = {23'd0, schema_leaf_nullable_q, schema_list_nullable_q, 1'b0, schema_depth_q};
      REG_STATUS: read_value = {27'd0, bist_done, bist_running, soft_reset_request_q, halt_q, datapath_idle};
      REG_ERROR: read_value = event_word(error_q);
      REG_IRQ_ENABLE: read_value = event_word(irq_enable_q);
      REG_BATCHES_IN: read_value = counter_value[COUNT_BATCHES_IN];
      REG_BATCHES_OUT: read_value = counter_value[COUNT_BATCHES_OUT];
      REG_LEVEL_PAIRS: read_value = counter_value[COUNT_LEVEL_PAIRS];
      REG_VALUES_OUT: read_value = counter_value[COUNT_VALUES_OUT];
      REG_BIST_STATUS: read_value = {29'd0, &bist_pass, bist_done, bist_running};
      REG_BIST_PASS: read_value = 32'(bist_pass);
      REG_BIST_FAIL: read_value = 32'(bist_fail);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (arready_q && s_axil_arvalid) begin
        arready_q <= 1'b0;
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
      end else if (rvalid_q && s_axil_rready) begin
        arready_q <= 1'b1;
        rvalid_q <= 1'b0;
      end else if (!rvalid_q) begin
        arready_q <= 1'b1;
      end
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = RESPONSE_OKAY;

endmodule
