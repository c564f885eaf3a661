// Synchronous FIFO, first word fall-through

module rsld_post_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   free,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int AW    = DEPTH_LOG2;
  localparam int DEPTH = 1 << AW;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      wr_pointer, rd_pointer;
  logic             stage_valid, out_valid;
  logic [WIDTH-1:0] stage_data, out_data;
  logic             fetch, stage_move, pop;
  logic             filled;
  logic [AW:0]      wr_next;

  // Words in the two read registers still count as used, so free stays exact.
  // The memory's fill state is kept in a register of its own, because the
  // pointer compare in front of the read-register enables was the slowest
  // path of the output unit. Both outcomes of the read are compared ahead,
  // so fetch only selects one.
  // The free count is kept in a register too and moves only with writes and
  // pops, because the pointer subtraction in front of the writer's fill test
  // became the slowest path of the output unit in turn.
  assign pop        = out_valid && rd_ready;
  assign stage_move = stage_valid && (!out_valid || pop);
  assign fetch      = filled && (!stage_valid || stage_move);
  assign wr_next    = wr_valid ? wr_pointer + 1'b1 : wr_pointer;

  always_ff @(posedge clk) begin
    if (wr_valid) memory[wr_pointer[AW-1:0]] <= wr_data;
    if (fetch) stage_data <= memory[rd_pointer[AW-1:0]];
    if (stage_move) out_data <= stage_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pointer  <= '0;
      rd_pointer  <= '0;
      filled      <= 1'b0;
      free        <= (AW+1)'(DEPTH);
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      if (wr_valid) wr_pointer <= wr_pointer + 1'b1;
      if (fetch)    rd_pointer <= rd_pointer + 1'b1;
      filled <= fetch ? (wr_next != rd_pointer + 1'b1) : (wr_next != rd_pointer);

      if (wr_valid && !pop)      free <= free - 1'b1;
      else if (pop && !wr_valid) free <= free + 1'b1;

      if (fetch)           stage_valid <= 1'b1;
      else if (stage_move) stage_valid <= 1'b0;

      if (stage_move) out_valid <= 1'b1;
      else if (pop)   out_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // check the fill and free registers against the pointers once out of reset
  logic        checking;
  logic [AW:0] free_pointers;

  assign free_pointers = (AW+1)'(DEPTH) - (wr_pointer - rd_pointer) - (AW+1)'(stage_valid) - (AW+1)'(out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else        checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && filled != (rd_pointer != wr_pointer))
      $fatal(1, "post fifo: fill flag disagrees with the pointers");
    if (checking && free != free_pointers)
      $fatal(1, "post fifo: free count disagrees with the pointers");
  end
`endif

  assign rd_valid = out_valid;
  assign rd_data  = out_data;

endmodule
