// Four-state generic cells

`timescale 1ns/1ps

// The testbench fails the run when a clock of these cells is x or z after
// time zero, or 1 at its end, so every rising edge here is a clean one and
// none is lost at time zero. Falling-edge cells ignore the edge at time zero,
// when the nets leave x. Each net read in a process costs a dynamic cast in
// vvp, so the rising-edge flip-flop reads nothing but D.

// Flip-flop ($dff)
// Q starts at INIT, which is x unless the source gives an initial value.
module four_state_dff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter [WIDTH-1:0] INIT = {WIDTH{1'bx}}
) (
  input                  CLK,
  input      [WIDTH-1:0] D,
  output reg [WIDTH-1:0] Q
);

  initial Q = INIT;

  if (CLK_POLARITY) begin : g_rising
    always @(posedge CLK) Q <= D;
  end else begin : g_falling
    reg started = 1'b0;
    initial #0.001 started = 1'b1;
    always @(negedge CLK) if (started) Q <= D;
  end

endmodule

// Flip-flop with asynchronous load ($aldff)
// The load is a level. While it is x, Q is the merge of AD with what Q would
// be without it.
module four_state_aldff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter ALOAD_POLARITY = 1'b1,
  parameter [WIDTH-1:0] INIT = {WIDTH{1'bx}}
) (
  input                  CLK,
  input                  ALOAD,
  input      [WIDTH-1:0] AD,
  input      [WIDTH-1:0] D,
  output reg [WIDTH-1:0] Q
);

  reg  unknown = 1'bx;
  wire load = ALOAD_POLARITY ? ALOAD : !ALOAD;

  initial Q = INIT;

  // An event with the load low is a clock edge. With the load x it may be
  // either one, so D, Q and AD are merged.
  if (CLK_POLARITY) begin : g_rising
    always @(posedge CLK or posedge load) begin
      if (load === 1'b0)
        Q <= D;
      else if (load === 1'b1)
        Q <= AD;
      else
        Q <= unknown ? AD : (unknown ? D : Q);
    end
  end else begin : g_falling
    reg started = 1'b0;
    initial #0.001 started = 1'b1;
    always @(negedge CLK or posedge load) begin
      if (load === 1'b0) begin
        if (started) Q <= D;
      end else if (load === 1'b1)
        Q <= AD;
      else
        Q <= unknown ? AD : (unknown ? D : Q);
    end
  end

  // AD changing while the load is on
  always @(AD)
    if (load === 1'b1) Q <= AD;

endmodule

// Memory ($mem_v2)
// Reads are asynchronous and there is at most one write port, which is what
// the generic netlist keeps after memory_map. A write with an x enable bit
// merges that bit, and a write with an x address merges the data into every
// word, since any word could have been written.
module four_state_memory #(
  parameter MEMID = "",
  parameter SIZE = 4,
  parameter OFFSET = 0,
  parameter ABITS = 2,
  parameter WIDTH = 8,
  parameter [SIZE*WIDTH-1:0] INIT = {SIZE*WIDTH{1'bx}},
  parameter RD_PORTS = 1,
  parameter RD_CLK_ENABLE = 1'b0,
  parameter RD_CLK_POLARITY = 1'b0,
  parameter RD_TRANSPARENCY_MASK = 1'b0,
  parameter RD_COLLISION_X_MASK = 1'b0,
  parameter RD_WIDE_CONTINUATION = 1'b0,
  parameter RD_CE_OVER_SRST = 1'b0,
  parameter RD_ARST_VALUE = 1'b0,
  parameter RD_SRST_VALUE = 1'b0,
  parameter RD_INIT_VALUE = 1'b0,
  parameter WR_PORTS = 1,
  parameter WR_CLK_ENABLE = 1'b1,
  parameter WR_CLK_POLARITY = 1'b1,
  parameter WR_PRIORITY_MASK = 1'b0,
  parameter WR_WIDE_CONTINUATION = 1'b0
) (
  input  [RD_PORTS-1:0]       RD_CLK,
  input  [RD_PORTS-1:0]       RD_EN,
  input  [RD_PORTS-1:0]       RD_ARST,
  input  [RD_PORTS-1:0]       RD_SRST,
  input  [RD_PORTS*ABITS-1:0] RD_ADDR,
  output [RD_PORTS*WIDTH-1:0] RD_DATA,
  input  [WR_PORTS-1:0]       WR_CLK,
  input  [WR_PORTS*WIDTH-1:0] WR_EN,
  input  [WR_PORTS*ABITS-1:0] WR_ADDR,
  input  [WR_PORTS*WIDTH-1:0] WR_DATA
);

  reg [WIDTH-1:0] memory [0:SIZE-1];
  integer word;

  // refuse port kinds that are not modelled
  initial begin
    if (WR_PORTS > 1 || RD_CLK_ENABLE != 0 || RD_WIDE_CONTINUATION != 0 || WR_WIDE_CONTINUATION != 0)
      $fatal(1, "four_state_memory %0s: more than one write port, clocked reads and wide ports are not modelled", MEMID);
    if (WR_PORTS == 1 && WR_CLK_ENABLE !== 1'b1)
      $fatal(1, "four_state_memory %0s: asynchronous writes are not modelled", MEMID);

    // A part select of a wide parameter is slow in Icarus, so an unknown INIT is left to the default.
    if (INIT !== {SIZE*WIDTH{1'bx}})
      for (word = 0; word < SIZE; word = word + 1)
        memory[word] = INIT[word*WIDTH +: WIDTH];
  end

  // asynchronous reads, x for an unknown or absent address
  genvar port;
  for (port = 0; port < RD_PORTS; port = port + 1) begin : g_read
    assign RD_DATA[port*WIDTH +: WIDTH] = memory[RD_ADDR[port*ABITS +: ABITS] - OFFSET];
  end

  if (WR_PORTS == 1) begin : g_write
    reg     started = 1'b0;
    reg     unknown = 1'bx;
    reg     blank;
    integer position;
    integer scattered = 0;
    wire    clock = WR_CLK_POLARITY ? WR_CLK : !WR_CLK;

    // While no known value has been written, a merge cannot change a word.
    initial begin
      blank = INIT === {SIZE*WIDTH{1'bx}};
      #0.001 started = 1'b1;
    end

    always @(posedge clock) begin
      if (!started || WR_EN === {WIDTH{1'b0}}) begin
      end else if (^WR_ADDR === 1'bx) begin
        // unknown address
        scattered = scattered + 1;
        if (scattered <= 3 && !blank)
          $display("four_state: %0.3f us write with address %b to %0s merged into every word",
                   $realtime / 1000.0, WR_ADDR, MEMID);
        if (!blank)
          for (word = 0; word < SIZE; word = word + 1)
            for (position = 0; position < WIDTH; position = position + 1)
              if (WR_EN[position] !== 1'b0)
                memory[word][position] <= unknown ? WR_DATA[position] : memory[word][position];
        if (WR_DATA === {WIDTH{1'bx}} && !(|(~WR_EN) === 1'b1))
          blank = 1'b1;
      end else begin
        // known address
        if (WR_DATA !== {WIDTH{1'bx}})
          blank = 1'b0;
        if (WR_EN === {WIDTH{1'b1}})
          memory[WR_ADDR - OFFSET] <= WR_DATA;
        else
          for (position = 0; position < WIDTH; position = position + 1)
            if (WR_EN[position] === 1'b1)
              memory[WR_ADDR - OFFSET][position] <= WR_DATA[position];
            else if (WR_EN[position] !== 1'b0)
              memory[WR_ADDR - OFFSET][position] <= unknown ? WR_DATA[position] : memory[WR_ADDR - OFFSET][position];
      end
    end
  end

endmodule

// Bitwise multiplexer ($bwmux)
// Each bit is a multiplexer of its own, so an x select keeps the bits on which
// A and B agree.
module four_state_bwmux #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input  [WIDTH-1:0] S,
  output [WIDTH-1:0] Y
);

  genvar index;
  for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
    assign Y[index] = S[index] ? B[index] : A[index];
  end

endmodule
