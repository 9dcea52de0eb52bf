// Reset fan-out and the soft reset sequencer. Both domains' resets follow
// rst_n through one register, in and out. A soft reset
// request holds the datapath in reset and asks the three port guards to
// drain, and lets go once every guard is done and the reset has lasted at
// least four cycles. A request from the BIST controller gives the same
// four-cycle reset without a drain.
module reset_pipeline
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic soft_reset_request,
  input  logic bist_reset_request,
  input  logic [2:0] drain_done,
  output logic core_reset_n,
  output logic cfg_reset_n,
  output logic datapath_reset,
  output logic soft_reset_complete,

  // Copies for the ingest, level and value port guards
  output logic [2:0] port_reset_n,
  output logic [2:0] port_datapath_reset,
  output logic [2:0] port_drain
);

  localparam int MINIMUM_CYCLES = 4;
  localparam int PORTS = 3;

  // Release registers, one for each domain, and one for each port guard
  logic core_release_q;
  logic cfg_release_q;
  logic [PORTS-1:0] port_release_q;

  always_ff @(posedge clk) begin
    core_release_q <= rst_n;
    cfg_release_q <= rst_n;
    port_release_q <= {PORTS{rst_n}};
  end

  // Every reset load hangs off a register, so the fan-out to all flops gets a
  // whole cycle. The port registers therefore clear one edge after rst_n is
  // first sampled low, and the interface says so.
  assign core_reset_n = core_release_q;
  assign cfg_reset_n = cfg_release_q;
  assign port_reset_n = port_release_q;

  // Soft reset sequencer
  logic soft_active_q;
  logic [1:0] hold_count_q;
  logic datapath_reset_q;
  logic complete_q;
  logic start_soft;
  logic finish_soft;
  logic start_hold;
  logic soft_active_next;
  logic datapath_reset_next;

  // The request is still high in the cycle of the completion pulse, because
  // the register block clears it on that pulse. Ignore it there, or the
  // sequencer would start a second soft reset.
  assign start_soft = soft_reset_request & ~soft_active_q & ~complete_q;
  assign finish_soft = soft_active_q & (hold_count_q == '0) & (&drain_done);
  assign start_hold = start_soft | bist_reset_request;

  always_comb begin
    if (!core_reset_n) begin
      soft_active_next = 1'b0;
      datapath_reset_next = 1'b0;
    end else begin
      if (start_soft) begin
        soft_active_next = 1'b1;
      end else if (finish_soft) begin
        soft_active_next = 1'b0;
      end else begin
        soft_active_next = soft_active_q;
      end
      datapath_reset_next = start_hold | (hold_count_q != '0) | (soft_active_q & ~finish_soft);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hold_count_q <= '0;
      complete_q <= 1'b0;
    end else begin
      if (start_hold) begin
        hold_count_q <= 2'(MINIMUM_CYCLES - 1);
      end else if (hold_count_q != '0) begin
        hold_count_q <= hold_count_q - 2'd1;
      end
      complete_q <= finish_soft;
    end
  end

  // The port guards take the drain and the datapath reset in the same cycle as
  // the rest of the block, from registers of their own beside them.
  logic [PORTS-1:0] port_drain_q;
  logic [PORTS-1:0] port_datapath_reset_q;

  always_ff @(posedge clk) begin
    soft_active_q <= soft_active_next;
    datapath_reset_q <= datapath_reset_next;
    port_drain_q <= {PORTS{soft_active_next}};
    port_datapath_reset_q <= {PORTS{datapath_reset_next}};
  end

  assign datapath_reset = datapath_reset_q;
  assign soft_reset_complete = complete_q;
  assign port_drain = port_drain_q;
  assign port_datapath_reset = port_datapath_reset_q;

endmodule
