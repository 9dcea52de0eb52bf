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
  output logic drain,
  output logic soft_reset_complete
);

  localparam int MINIMUM_CYCLES = 4;

  // Release registers, one for each domain
  logic core_release_q;
  logic cfg_release_q;

  always_ff @(posedge clk) begin
    core_release_q <= rst_n;
    cfg_release_q <= rst_n;
  end

  // Every reset load hangs off a register, so the fan-out to all flops gets a
  // whole cycle. The port registers therefore clear one edge after rst_n is
  // first sampled low, and the interface says so.
  assign core_reset_n = core_release_q;
  assign cfg_reset_n = cfg_release_q;

  // Soft reset sequencer
  logic soft_active_q;
  logic [1:0] hold_count_q;
  logic datapath_reset_q;
  logic complete_q;
  logic start_soft;
  logic finish_soft;
  logic start_hold;

  // The request is still high in the cycle of the completion pulse, because
  // the register block clears it on that pulse. Ignore it there, or the
  // sequencer would start a second soft reset.
  assign start_soft = soft_reset_request & ~soft_active_q & ~complete_q;
  assign finish_soft = soft_active_q & (hold_count_q == '0) & (&drain_done);
  assign start_hold = start_soft | bist_reset_request;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      soft_active_q <= 1'b0;
      hold_count_q <= '0;
      datapath_reset_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      if (start_soft) begin
        soft_active_q <= 1'b1;
      end else if (finish_soft) begin
        soft_active_q <= 1'b0;
      end

      if (start_hold) begin
        hold_count_q <= 2'(MINIMUM_CYCLES - 1);
      end else if (hold_count_q != '0) begin
        hold_count_q <= hold_count_q - 2'd1;
      end

      datapath_reset_q <= start_hold | (hold_count_q != '0) | (soft_active_q & ~finish_soft);
      complete_q <= finish_soft;
    end
  end

  assign datapath_reset = datapath_reset_q;
  assign drain = soft_active_q;
  assign soft_reset_complete = complete_q;

endmodule
