// Behavioural model of fakeram7_64x256, with stuck and late read-data faults for BIST tests
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WIDTH = 256;
  localparam int ROWS = 64;

  logic [WIDTH-1:0] memory [ROWS];
  logic [WIDTH-1:0] read_word;

  // A write replaces the word, where the kit's own model ORs it in. Read data
  // are unknown after every edge that is not a read, as the kit's model makes
  // them with the chip enable low, and here after a write as well.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        read_word <= unknown_word();
      end else begin
        read_word <= memory[addr_in];
      end
    end else begin
      read_word <= unknown_word();
    end
  end

  // The two-state simulator has no X, so there the unknown word is a random
  // one, which a design that uses stale read data meets as wrong data
  function automatic logic [WIDTH-1:0] unknown_word();
`ifdef VERILATOR
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
`else
    return 'x;
`endif
  endfunction

  // Fault from +stuck_macro, +stuck_bit and +stuck_value, on every model whose
  // instance path contains the +stuck_macro text
  logic stuck_enable;
  int stuck_bit;
  logic stuck_value;

  function automatic bit path_contains(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  string stuck_macro;
  string path;
  int value;

  initial begin
    stuck_enable = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && path_contains(path, stuck_macro)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if (!$value$plusargs("stuck_value=%d", value)) begin
        value = 0;
      end
      stuck_value = (value != 0);
      stuck_enable = (stuck_bit >= 0) && (stuck_bit < WIDTH);
      $display("%s: read-data bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end
  end

  // Late fault from +late_macro, +late_bit and +late_after. The bit reads
  // inverted on every read after the model's first +late_after reads, so a
  // BIST test can place a fault that only the last reads of a run meet.
  logic late_enable;
  int late_bit;
  longint late_after;
  longint read_count;
  logic late_flip;
  string late_macro;

  initial begin
    late_enable = 1'b0;
    late_bit = 0;
    late_after = 0;
    read_count = 0;
    late_flip = 1'b0;
    if ($value$plusargs("late_macro=%s", late_macro) && path_contains($sformatf("%m"), late_macro)) begin
      if (!$value$plusargs("late_bit=%d", late_bit)) begin
        late_bit = 0;
      end
      if (!$value$plusargs("late_after=%d", late_after)) begin
        late_after = 0;
      end
      late_enable = (late_bit >= 0) && (late_bit < WIDTH);
      $display("%m: read-data bit %0d inverted after %0d reads", late_bit, late_after);
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      late_flip <= late_enable && (read_count >= late_after);
      read_count <= read_count + 1;
    end
  end

  always_comb begin
    rd_out = read_word;
    if (stuck_enable) begin
      rd_out[stuck_bit] = stuck_value;
    end
    if (late_flip) begin
      rd_out[late_bit] = ~rd_out[late_bit];
    end
  end

endmodule
