// Behavioural model of fakeregfile_128x64, with stuck and late read-data faults for BIST tests
module fakeregfile_128x64 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out
);

  localparam int WIDTH = 64;
  localparam int ROWS = 128;

  logic [WIDTH-1:0] memory [ROWS];
  logic [WIDTH-1:0] read_word;

  // Write port, bit-masked
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, whose data are unknown after every read clock edge with the
  // read enable low
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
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

  always @(posedge rclk) begin
    if (ren_in) begin
      late_flip <= late_enable && (read_count >= late_after);
      read_count <= read_count + 1;
    end
  end

  always_comb begin
    rdata_out = read_word;
    if (stuck_enable) begin
      rdata_out[stuck_bit] = stuck_value;
    end
    if (late_flip) begin
      rdata_out[late_bit] = ~rdata_out[late_bit];
    end
  end

endmodule
