// 64 x 256 single-port SRAM with its BIST collar and scan hold
module sram_64x256
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  bist_command_t bist_command,
  output logic bist_fail
);

  localparam int WIDTH = 256;
  localparam int ADDRESS_BITS = 6;

  // BIST select register and the rest of the command register
  logic bist_select;
  bist_op_t bist_op_q;
  logic [7:0] bist_address_q;
  logic bist_background_q;
  logic bist_inverted_q;

  // Local reset, so the block's reset tree stays off the collar's logic
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~core_reset_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= bist_command.active;
    end
  end

  always_ff @(posedge clk) begin
    bist_op_q <= bist_command.op;
    bist_address_q <= bist_command.address;
    bist_background_q <= bist_command.background;
    bist_inverted_q <= bist_command.inverted;
  end

  // Collar data, solid or checkerboard by bit and row
  logic in_range;
  logic bist_read;
  logic bist_write;
  logic even_bit_value;
  logic odd_bit_value;
  logic [WIDTH-1:0] bist_data;

  // Addresses past row 63 are skipped, so the sweep never revisits a row
  assign in_range = (bist_address_q[7:ADDRESS_BITS] == '0);
  assign bist_read = bist_select & (bist_op_q == BIST_READ) & in_range;
  assign bist_write = bist_select & (bist_op_q == BIST_WRITE) & in_range;
  assign even_bit_value = bist_inverted_q ^ (bist_background_q & bist_address_q[0]);
  assign odd_bit_value = bist_inverted_q ^ (bist_background_q & ~bist_address_q[0]);
  assign bist_data = {(WIDTH / 2){odd_bit_value, even_bit_value}};

  // Macro inputs, held off during scan shift
  logic macro_chip_enable;
  logic macro_write_enable;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [WIDTH-1:0] macro_write_data;

  assign macro_chip_enable = ~scan_en & (bist_select ? (bist_read | bist_write) : chip_enable);
  assign macro_write_enable = ~scan_en & (bist_select ? bist_write : write_enable);
  assign macro_address = bist_select ? bist_address_q[ADDRESS_BITS-1:0] : address;
  assign macro_write_data = bist_select ? bist_data : write_data;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_chip_enable),
    .we_in(macro_write_enable),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(read_data)
  );

  // Comparator and sticky fail flag, cleared when a run starts. Each group of 16 bits is
  // compared into a register of its own and the fail flag takes the groups a cycle later, so
  // the compare never shares a cycle with the macro's read delay.
  localparam int GROUPS = WIDTH / 16;

  logic read_pending_q;
  logic check_q;
  logic expected_even_q;
  logic expected_odd_q;
  logic [WIDTH-1:0] expected_data;
  logic [GROUPS-1:0] group_mismatch_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    expected_even_q <= even_bit_value;
    expected_odd_q <= odd_bit_value;
  end

  assign expected_data = {(WIDTH / 2){expected_odd_q, expected_even_q}};

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch_q[g] <= |(read_data[16 * g +: 16] ^ expected_data[16 * g +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pending_q <= 1'b0;
      check_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      read_pending_q <= bist_read;
      check_q <= read_pending_q;
      if (bist_command.active && !bist_select) begin
        fail_q <= 1'b0;
      end else if (check_q && |group_mismatch_q) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
