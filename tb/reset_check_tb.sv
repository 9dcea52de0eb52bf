// Four-state reset check: the control outputs are known once rst_n has been low for its shortest pulse
module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import levelgen_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;
  localparam int OUTPUTS = 16;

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

  // Inputs, all known from the start
  initial begin
    clk = 1'b0;
    cfg_phase = 1'b0;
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
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
  end

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // Control outputs, by name
  string names [OUTPUTS] = '{
    "s_ingest_tready", "m_level_tvalid", "m_level_tlast", "m_level_tkeep", "m_value_tvalid", "m_value_tlast",
    "m_value_tkeep", "irq", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
    "s_axil_rvalid", "s_axil_rresp", "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(s_ingest_tready);
    unknown[1] = $isunknown(m_level_tvalid);
    unknown[2] = $isunknown(m_level_tlast);
    unknown[3] = $isunknown(m_level_tkeep);
    unknown[4] = $isunknown(m_value_tvalid);
    unknown[5] = $isunknown(m_value_tlast);
    unknown[6] = $isunknown(m_value_tkeep);
    unknown[7] = $isunknown(irq);
    unknown[8] = $isunknown(s_axil_awready);
    unknown[9] = $isunknown(s_axil_wready);
    unknown[10] = $isunknown(s_axil_bvalid);
    unknown[11] = $isunknown(s_axil_bresp);
    unknown[12] = $isunknown(s_axil_arready);
    unknown[13] = $isunknown(s_axil_rvalid);
    unknown[14] = $isunknown(s_axil_rresp);
    unknown[15] = $isunknown(scan_out);
    return unknown;
  endfunction

  // Sequence
  logic [OUTPUTS-1:0] unknown_before;
  int first_unknown [OUTPUTS];
  int failures;

  initial begin
    failures = 0;
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end

    // The assertions are held off until rst_n has acted, because their own disable condition starts unknown.
    $assertoff;

    // rst_n low from the start for exactly RESET_CYCLES rising edges of clk. The registers start unknown, and
    // if no output shows that before the first edge, the check would prove nothing.
    #0.25;
    unknown_before = unknown_outputs();
    $display("reset check: %0d of %0d control outputs unknown at the start", $countones(unknown_before), OUTPUTS);
    if (unknown_before == '0) begin
      $display("reset check: the registers did not start unknown");
      failures++;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $asserton;

    // Every output known in every cycle after the release
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      logic [OUTPUTS-1:0] unknown;
      @(posedge clk);
      #0.25;
      unknown = unknown_outputs();
      foreach (names[index]) begin
        if (unknown[index] && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end

    foreach (names[index]) begin
      if (first_unknown[index] < 0) begin
        $display("reset check: %s known", names[index]);
      end else begin
        $display("reset check: %s unknown from cycle %0d after release", names[index], first_unknown[index]);
        failures++;
      end
    end
    $display("reset check: rst_n low for %0d cycles, %0d outputs over %0d cycles after release", RESET_CYCLES,
             OUTPUTS, RUN_CYCLES);
    if (failures == 0) begin
      $display("reset check: PASS");
    end else begin
      $display("reset check: FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
