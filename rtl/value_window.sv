// Value window. Leaf value beats from the stager wait in two beat registers
// and are written one row of eight values a cycle into four two-port macros,
// macro m holding lanes 2m and 2m+1 of every row. The 128 rows form a ring
// that is written up to the compactor's release pointer, and the compactor
// reads each macro on its own read port.
module value_window
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic scan_en,
  input  bist_command_t bist_command,
  output logic [3:0] bist_fail,

  // Beats from the stager
  input  logic [511:0] beat_data,
  input  logic value_beat_valid,
  output logic value_beat_ready,

  // Read ports, one for each macro
  input  logic [3:0] read_enable,
  input  logic [3:0][6:0] read_row,
  output logic [3:0][63:0] read_data,

  // Ring pointers, in row numbers that run on past the ring
  output logic [VALUE_ROW_BITS-1:0] write_pointer,
  input  logic [VALUE_ROW_BITS-1:0] release_pointer,
  input  logic release_step
);

  logic [511:0] staging [2];
  logic [1:0] staging_valid;
  logic staging_head;
  logic staging_tail;
  logic row_half;

  logic beat_taken;
  logic ring_full;
  logic row_write;
  logic beat_written;
  logic [255:0] row_data;
  logic [3:0][63:0] lane_data;

  // Local reset
  logic clear_q;

  always_ff @(posedge clk) begin
    clear_q <= ~core_reset_n | datapath_reset;
  end

  // Staging
  assign value_beat_ready = ~&staging_valid;
  assign beat_taken = value_beat_valid & value_beat_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_staging
    logic staging_load;
    logic staging_clk;
    logic [511:0] word;

    assign staging_load = beat_taken & (staging_tail == 1'(entry));

    clock_gate_strong u_clock_gate (
      .clk(clk),
      .enable(staging_load),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word <= beat_data;
    end

    assign staging[entry] = word;
  end

  // Row writes. The ring is full when the write pointer is a whole ring
  // ahead of the release pointer. The rows between the two are counted here
  // from the release steps, so the full flag is a register.
  logic [7:0] fill;
  logic [7:0] fill_up;
  logic [7:0] fill_down;
  logic fill_load;
  logic fill_clk;

  assign fill_up = fill + 8'd1;
  assign fill_down = fill - 8'd1;
  assign fill_load = clear_q | (row_write ^ release_step);

  clock_gate u_clock_gate_fill (
    .clk(clk),
    .enable(fill_load),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (clear_q) begin
      fill <= '0;
    end else if (row_write) begin
      fill <= fill_up;
    end else begin
      fill <= fill_down;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      ring_full <= 1'b0;
    end else if (row_write && !release_step) begin
      ring_full <= (fill == 8'd127);
    end else if (!row_write && release_step) begin
      ring_full <= (fill == 8'd129);
    end else begin
      ring_full <= (fill == 8'd128);
    end
  end

  assign row_write = staging_valid[staging_head] & ~ring_full;
  assign beat_written = row_write & row_half;
  assign row_data = row_half ? staging[staging_head][511:256] : staging[staging_head][255:0];
  assign lane_data = row_data;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      staging_valid <= '0;
      staging_head <= 1'b0;
      staging_tail <= 1'b0;
    end else begin
      if (beat_taken) begin
        staging_valid[staging_tail] <= 1'b1;
        staging_tail <= ~staging_tail;
      end
      if (beat_written) begin
        staging_valid[staging_head] <= 1'b0;
        staging_head <= ~staging_head;
      end
    end
  end

  // Write pointer and row half
  logic row_load;
  logic row_clk;

  assign row_load = clear_q | row_write;

  clock_gate u_clock_gate_row (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (clear_q) begin
      row_half <= 1'b0;
      write_pointer <= '0;
    end else begin
      row_half <= ~row_half;
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Macros
  sram_128x64_2p u_lane_0 (
    .clk,
    .core_reset_n,
    .scan_en,
    .write_enable(row_write),
    .write_address(write_pointer[6:0]),
    .write_data(lane_data[0]),
    .read_enable(read_enable[0]),
    .read_address(read_row[0]),
    .read_data(read_data[0]),
    .bist_command,
    .bist_fail(bist_fail[0])
  );

  sram_128x64_2p u_lane_1 (
    .clk,
    .core_reset_n,
    .scan_en,
    .write_enable(row_write),
    .write_address(write_pointer[6:0]),
    .write_data(lane_data[1]),
    .read_enable(read_enable[1]),
    .read_address(read_row[1]),
    .read_data(read_data[1]),
    .bist_command,
    .bist_fail(bist_fail[1])
  );

  sram_128x64_2p u_lane_2 (
    .clk,
    .core_reset_n,
    .scan_en,
    .write_enable(row_write),
    .write_address(write_pointer[6:0]),
    .write_data(lane_data[2]),
    .read_enable(read_enable[2]),
    .read_address(read_row[2]),
    .read_data(read_data[2]),
    .bist_command,
    .bist_fail(bist_fail[2])
  );

  sram_128x64_2p u_lane_3 (
    .clk,
    .core_reset_n,
    .scan_en,
    .write_enable(row_write),
    .write_address(write_pointer[6:0]),
    .write_data(lane_data[3]),
    .read_enable(read_enable[3]),
    .read_address(read_row[3]),
    .read_data(read_data[3]),
    .bist_command,
    .bist_fail(bist_fail[3])
  );

  // Checks
  logic [VALUE_ROW_BITS-1:0] pointer_distance;

  assign pointer_distance = write_pointer - release_pointer;

  a_release_behind_write : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                            pointer_distance <= VALUE_ROW_BITS'(VALUE_RING_ROWS));
  a_fill : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                            VALUE_ROW_BITS'(fill) == pointer_distance);
  a_ring_full : assert property (@(posedge clk) disable iff (!core_reset_n || clear_q)
                                 ring_full == (pointer_distance == VALUE_ROW_BITS'(VALUE_RING_ROWS)));

endmodule
