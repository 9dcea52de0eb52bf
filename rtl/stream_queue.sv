// Small FIFO with its head in a register and the entries behind it in a ring
module stream_queue
  import levelgen_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic clear,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic head_valid,
  output logic full
);

  localparam int BEHIND = DEPTH - 1;
  localparam int POINTER_BITS = (BEHIND > 1) ? $clog2(BEHIND) : 1;
  localparam int COUNT_BITS = $clog2(BEHIND + 1);

  logic [WIDTH-1:0] memory [BEHIND];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] behind_count;
  logic behind_any;
  logic leaves_behind;
  logic [WIDTH-1:0] head_if_pop;
  logic [WIDTH-1:0] head_if_stay;
  logic [COUNT_BITS-1:0] count_if_pop;
  logic [COUNT_BITS-1:0] count_if_stay;
  logic [POINTER_BITS-1:0] write_if_pop;
  logic [POINTER_BITS-1:0] write_if_stay;

  assign behind_any = (behind_count != '0);
  assign full = head_valid && behind_count == COUNT_BITS'(BEHIND);

  // Where the pointer has more codes than the ring has words, the codes past
  // the last word never occur. They read the last word, so that the read is
  // never unknown to the equivalence check.
  if ((1 << POINTER_BITS) > BEHIND) begin : g_bounded
    assign read_index = (read_pointer > POINTER_BITS'(BEHIND - 1)) ? POINTER_BITS'(BEHIND - 1) : read_pointer;
  end else begin : g_whole
    assign read_index = read_pointer;
  end

  // The pop arrives late, so it only selects between prepared values
  assign head_if_pop = behind_any ? memory[read_index] : push_data;
  assign head_if_stay = head_valid ? head : push_data;
  assign leaves_behind = pop && behind_any;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(BEHIND - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Count and write pointer for either pop, so that the pop picks last
  assign count_if_pop = (behind_any && !push) ? behind_count - COUNT_BITS'(1) : behind_count;
  assign count_if_stay = (push && head_valid) ? behind_count + COUNT_BITS'(1) : behind_count;
  assign write_if_pop = (push && behind_any) ? step(write_pointer) : write_pointer;
  assign write_if_stay = (push && head_valid) ? step(write_pointer) : write_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      behind_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      head_valid <= pop ? (behind_any || push) : (head_valid || push);
      behind_count <= pop ? count_if_pop : count_if_stay;
      write_pointer <= pop ? write_if_pop : write_if_stay;
      if (leaves_behind) begin
        read_pointer <= step(read_pointer);
      end
    end
  end

  // The pop arrives late, so the head keeps its multiplexer
  always_ff @(posedge clk) begin
    head <= pop ? head_if_pop : head_if_stay;
  end

  // A push that goes straight to the head also lands in the free ring slot,
  // where it is never read. Entries of eight bits or more load through a
  // clock gate of their own.
  if (GATED && WIDTH >= 8) begin : g_gated
    for (genvar entry = 0; entry < BEHIND; entry++) begin : g_entry
      logic entry_load;
      logic entry_clk;
      logic [WIDTH-1:0] word;

      assign entry_load = push && !full && write_pointer == POINTER_BITS'(entry);

      if (WIDTH > 32) begin : g_strong
        clock_gate_strong u_clock_gate (
          .clk(clk),
          .enable(entry_load),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );
      end else begin : g_single
        clock_gate u_clock_gate (
          .clk(clk),
          .enable(entry_load),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );
      end

      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end

      assign memory[entry] = word;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push && !full) begin
        memory[write_pointer] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(push && full)) else $error("stream_queue: push into a full queue");
      assert (!(pop && !head_valid)) else $error("stream_queue: pop from an empty queue");
    end
  end

endmodule
