// Small test image for the hold check: a shift register, a counter and a
// distributed RAM, all on one clock. Written for tests/unit/flow/test_hold.py.
module shift_ram (input clk, input d, input [3:0] a, output q, output [7:0] o);
  reg [7:0] r;
  reg [3:0] s;
  reg [7:0] mem [0:15];
  reg [7:0] o_r;
  always @(posedge clk) begin
    r <= {r[6:0], d};
    s <= s + a;
    mem[s] <= r;
    o_r <= mem[a] ^ {r[3:0], s};
  end
  assign q = r[7] ^ r[5];
  assign o = o_r;
endmodule
