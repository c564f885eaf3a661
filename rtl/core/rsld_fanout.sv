// Registered fan-out tree

// A signal that must reach every lane in a cycle cannot cross the die from one
// flip-flop. This tree copies it into a few branch registers and then into one
// leaf register per lane group, all kept apart in synthesis, so the placer can
// put each level part of the way. Every leaf carries the input two cycles late.
module rsld_fanout #(
  parameter int W = 1,
  parameter int BRANCHES = 3,
  parameter int LEAVES = 9
) (
  input  logic                         clk,
  input  logic [W-1:0]                 d,
  output logic [LEAVES-1:0][W-1:0]     q
);

  logic [BRANCHES-1:0][W-1:0] branch;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    rsld_keep_reg #(.W(W)) u_copy (.clk, .d, .q(branch[b]));
  end

  // neighbouring leaves share a branch
  for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
    rsld_keep_reg #(.W(W)) u_copy (.clk, .d(branch[l * BRANCHES / LEAVES]), .q(q[l]));
  end

endmodule
