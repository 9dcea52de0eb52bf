// Scan flush of a layout netlist in the shift mode, with its set-up written beside the run
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_flush_sizes.svh"

  logic clk;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [ENABLES-1:0] macro_enable;

  `include "scan_flush_dut.svh"

  // Shift clock, 10 ns, rising at 5 ns into each cycle
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
  end

  // Macro enables, first fault of each pin
  int cycle = 0;
  int dump;
  int fault_cycle [ENABLES];
  logic fault_value [ENABLES];

  initial begin
    foreach (fault_cycle[index]) begin
      fault_cycle[index] = -1;
    end
  end

  // A rise between two samples, a glitch included, counts as a fault too.
  for (genvar index = 0; index < ENABLES; index++) begin : g_enable
    always @(posedge macro_enable[index]) begin
      if (fault_cycle[index] < 0) begin
        fault_cycle[index] = cycle;
        fault_value[index] = macro_enable[index];
      end
    end
  end

  // Shift
  logic [CHAINS-1:0] pattern [CYCLES];

  initial begin
    $readmemb(PATTERN_FILE, pattern);
    dump = $fopen(DUMP_FILE, "w");
    if (dump == 0) begin
      $fatal(1, "cannot write %s", DUMP_FILE);
    end
    test_mode = 1'b1;
    scan_en = 1'b1;

    // scan_in changes on the falling edge, and scan_out is sampled 1 ns before the rising one.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(dump, "out %0d %b", cycle, scan_out);
      foreach (fault_cycle[index]) begin
        if (macro_enable[index] !== 1'b0 && fault_cycle[index] < 0) begin
          fault_cycle[index] = cycle;
          fault_value[index] = macro_enable[index];
        end
      end
      #6;
    end

    foreach (fault_cycle[index]) begin
      if (fault_cycle[index] >= 0) begin
        $fdisplay(dump, "enable %0d %0d %b", index, fault_cycle[index], fault_value[index]);
      end
    end
    $fdisplay(dump, "end %0d", CYCLES);
    $fclose(dump);
    $finish;
  end

endmodule
