// 128 x 64 two-port register file with its BIST collar and scan hold
module sram_128x64_2p
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  bist_command_t bist_command,
  output logic bist_fail
);

  localparam int WIDTH = 64;
  localparam int ADDRESS_BITS = 7;

  // BIST select register and the rest of the command register
  logic bist_select;
  bist_op_t bist_op_q;
  logic [7:0] bist_address_q;
  logic bist_background_q;
  logic bist_inverted_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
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

  // Addresses past row 127 are skipped, so the sweep never revisits a row
  assign in_range = ~bist_address_q[7];
  assign bist_read = bist_select & (bist_op_q == BIST_READ) & in_range;
  assign bist_write = bist_select & (bist_op_q == BIST_WRITE) & in_range;
  assign even_bit_value = bist_inverted_q ^ (bist_background_q & bist_address_q[0]);
  assign odd_bit_value = bist_inverted_q ^ (bist_background_q & ~bist_address_q[0]);
  assign bist_data = {(WIDTH / 2){odd_bit_value, even_bit_value}};

  // Macro inputs, held off during scan shift
  logic macro_write_enable;
  logic macro_read_enable;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic [WIDTH-1:0] macro_write_data;

  assign macro_write_enable = ~scan_en & (bist_select ? bist_write : write_enable);
  assign macro_read_enable = ~scan_en & (bist_select ? bist_read : read_enable);
  assign macro_write_address = bist_select ? bist_address_q[ADDRESS_BITS-1:0] : write_address;
  assign macro_read_address = bist_select ? bist_address_q[ADDRESS_BITS-1:0] : read_address;
  assign macro_write_data = bist_select ? bist_data : write_data;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write_enable),
    .waddr_in(macro_write_address),
    .wdata_in(macro_write_data),
    .wmask_in({WIDTH{1'b1}}),
    .rclk(clk),
    .ren_in(macro_read_enable),
    .raddr_in(macro_read_address),
    .rdata_out(read_data)
  );

  // Comparator and sticky fail flag, cleared when a run starts
  logic read_pending_q;
  logic expected_even_q;
  logic expected_odd_q;
  logic fail_q;
  logic mismatch;

  always_ff @(posedge clk) begin
    expected_even_q <= even_bit_value;
    expected_odd_q <= odd_bit_value;
  end

  assign mismatch = |(read_data ^ {(WIDTH / 2){expected_odd_q, expected_even_q}});

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_pending_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      read_pending_q <= bist_read;
      if (bist_command.active && !bist_select) begin
        fail_q <= 1'b0;
      end else if (read_pending_q && mismatch) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
