// Register clock, clk divided by two under the chip's phase input
module cfg_clock_divider (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic clk_cfg
);

  // The phase register has no reset on purpose. clk_cfg must keep running
  // while rst_n is low, because the register domain is reset on its edges.
  logic phase_q;

  always_ff @(posedge clk) begin
    phase_q <= cfg_phase;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(phase_q),
    .test_enable(test_mode),
    .gated_clk(clk_cfg)
  );

endmodule
