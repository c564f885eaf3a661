// Local reset register

// Each core unit takes its reset from a register of its own, so the reset net
// from the shell reaches a few flip-flops instead of every unit on the die. The
// register is kept apart from its twins and samples the reset itself, which is
// high once released, so it needs no constant at its data input.
module rsld_reset_local (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

`ifdef SYNTHESIS
  (* keep *) FD1S3DX u_ff (.CK(clk), .CD(!arst_n), .D(arst_n), .Q(rst_n));
`else
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) rst_n <= 1'b0;
    else         rst_n <= arst_n;
  end
`endif

endmodule
