// Slot evaluator. It turns each walker step into up to SLOTS level pairs for
// the level packer and, for steps over leaves and batch ends, a leaf group
// for the value compactor. Both outputs are registers.
module slot_evaluator
  import levelgen_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic datapath_reset,
  input  logic halt,

  // Walker steps
  input  logic step_valid,
  output logic step_ready,
  input  logic step_leaves,
  input  logic [3:0] step_count,
  input  logic [3:0] step_repetition,
  input  logic [3:0] step_leaf_repetition,
  input  logic [3:0] step_definition,
  input  logic [3:0] step_null_definition,
  input  logic [SLOTS-1:0] step_present,
  input  logic [VALUE_ADDRESS_BITS-1:0] step_address,
  input  logic step_last,
  input  logic [VALUE_ROW_BITS-1:0] step_next_row,

  // Level pairs to the level packer
  output logic pairs_valid,
  input  logic pairs_ready,
  output logic [3:0] pairs_count,
  output logic [SLOTS*8-1:0] pairs_data,
  output logic pairs_last,

  // Leaf groups to the value compactor
  output logic group_valid,
  input  logic group_ready,
  output logic [VALUE_ADDRESS_BITS-1:0] group_address,
  output logic [SLOTS-1:0] group_mask,
  output logic group_last,
  output logic [VALUE_ROW_BITS-1:0] group_next_row,

  output logic evaluator_idle
);

  logic clear;
  logic pairs_held;
  logic group_held;
  logic pairs_free;
  logic group_free;
  logic needs_group;
  logic take;

  assign clear = !core_reset_n || datapath_reset;

  // Nothing new is offered while the block is halted
  assign pairs_valid = pairs_held && !halt;
  assign group_valid = group_held && !halt;
  assign pairs_free = !pairs_held || (pairs_valid && pairs_ready);
  assign group_free = !group_held || (group_valid && group_ready);
  assign needs_group = step_leaves || step_last;
  assign step_ready = !halt && pairs_free && (!needs_group || group_free);
  assign take = step_valid && step_ready;

  // The first pair takes the step's repetition and the others the leaf
  // repetition. A leaf takes the null definition where its validity bit is 0.
  logic [SLOTS-1:0][7:0] pairs_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [3:0] definition;
      logic [3:0] repetition;
      definition = (step_leaves && !step_present[k]) ? step_null_definition : step_definition;
      repetition = (k == 0) ? step_repetition : step_leaf_repetition;
      pairs_next[k] = (4'(k) < step_count) ? {definition, repetition} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pairs_held <= 1'b0;
      group_held <= 1'b0;
    end else begin
      if (take) begin
        pairs_held <= 1'b1;
      end else if (pairs_valid && pairs_ready) begin
        pairs_held <= 1'b0;
      end
      if (take && needs_group) begin
        group_held <= 1'b1;
      end else if (group_valid && group_ready) begin
        group_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pairs_count <= step_count;
      pairs_data <= pairs_next;
      pairs_last <= step_last;
    end
    if (take && needs_group) begin
      group_address <= step_address;
      group_mask <= step_leaves ? step_present : '0;
      group_last <= step_last;
      group_next_row <= step_next_row;
    end
  end

  assign evaluator_idle = !pairs_held && !group_held;

endmodule
