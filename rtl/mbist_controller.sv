// March C- sequencer for every macro at once. It sweeps addresses 0 to 255
// through the six March elements, first with a solid and then with a
// checkerboard background, one operation a cycle, and broadcasts each
// operation to the collars. After the last read has passed the collars'
// pipeline it latches their fail flags and asks for a datapath reset.
module mbist_controller
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic bist_start,
  output bist_command_t bist_command,
  input  logic [MACROS-1:0] bist_fail,
  output logic bist_running,
  output logic bist_done,
  output logic bist_done_pulse,
  output logic bist_reset_request,
  output logic [MACROS-1:0] bist_pass
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] LAST_ADDRESS = 8'd255;

  // Last read to its fail flag: command, tile, read and compare registers, then the flag
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  // Local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~core_reset_n;
  end

  // March position
  logic sweeping_q;
  logic draining_q;
  logic [2:0] drain_count_q;
  logic background_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic second_q;

  // March C- elements, up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic single_operation;
  logic descending;
  logic read_operation;
  logic data_inverted;

  always_comb begin
    single_operation = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
    descending = (element_q == 3'd3) || (element_q == 3'd4);
    read_operation = (element_q != 3'd0) && !second_q;
    case (element_q)
      3'd1, 3'd3: data_inverted = second_q;
      3'd2, 3'd4: data_inverted = !second_q;
      default: data_inverted = 1'b0;
    endcase
  end

  logic element_end;
  logic address_end;
  logic sweep_end;
  logic next_descending;

  assign element_end = single_operation || second_q;
  assign address_end = descending ? (address_q == '0) : (address_q == LAST_ADDRESS);
  assign sweep_end = element_end && address_end && (element_q == LAST_ELEMENT) && background_q;
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweeping_q <= 1'b0;
      draining_q <= 1'b0;
      drain_count_q <= '0;
      background_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (!sweeping_q && !draining_q) begin
      if (bist_start) begin
        sweeping_q <= 1'b1;
        background_q <= 1'b0;
        element_q <= '0;
        address_q <= '0;
        second_q <= 1'b0;
      end
    end else if (sweeping_q) begin
      if (!element_end) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!address_end) begin
          address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
        end else if (element_q != LAST_ELEMENT) begin
          element_q <= element_q + 3'd1;
          address_q <= next_descending ? LAST_ADDRESS : '0;
        end else begin
          element_q <= '0;
          address_q <= '0;
          background_q <= 1'b1;
        end
      end
      if (sweep_end) begin
        sweeping_q <= 1'b0;
        draining_q <= 1'b1;
        drain_count_q <= DRAIN_CYCLES;
      end
    end else begin
      drain_count_q <= drain_count_q - 3'd1;
      if (drain_count_q == 3'd1) begin
        draining_q <= 1'b0;
      end
    end
  end

  // Broadcast command. It goes inactive two cycles before the result, so the
  // tiles' select registers are back on the functional inputs when
  // bist_done rises.
  logic finish;
  logic command_active;
  bist_command_t command_q;

  assign finish = draining_q && (drain_count_q == 3'd1);
  assign command_active = sweeping_q || (draining_q && (drain_count_q > 3'd2));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_q <= '0;
    end else begin
      command_q.active <= command_active;
      command_q.op <= !sweeping_q ? BIST_IDLE : read_operation ? BIST_READ : BIST_WRITE;
      command_q.address <= address_q;
      command_q.background <= background_q;
      command_q.inverted <= data_inverted;
    end
  end

  assign bist_command = command_q;

  // Results
  logic done_q;
  logic done_pulse_q;
  logic [MACROS-1:0] pass_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      done_q <= 1'b0;
      done_pulse_q <= 1'b0;
      pass_q <= '0;
    end else begin
      done_pulse_q <= finish;
      if (finish) begin
        done_q <= 1'b1;
        pass_q <= ~bist_fail;
      end else if (bist_start && !sweeping_q && !draining_q) begin
        done_q <= 1'b0;
        pass_q <= '0;
      end
    end
  end

  assign bist_running = sweeping_q || draining_q;
  assign bist_done = done_q;
  assign bist_done_pulse = done_pulse_q;
  assign bist_reset_request = done_pulse_q;
  assign bist_pass = pass_q;

endmodule
