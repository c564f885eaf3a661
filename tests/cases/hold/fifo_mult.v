// Second test image for the hold check: a distributed-RAM queue read into
// the flip-flops of its own slices, a multiplier with all its registers in
// use and a multiplier without registers between two flip-flop stages, all
// on one clock. Written for tests/unit/flow/test_hold.py.
module fifo_mult (input clk, input we, input [3:0] wa, input [3:0] ra, input [7:0] d,
                  input [17:0] x, input [17:0] y, output [7:0] o, output [35:0] p, output [35:0] q);
  reg [7:0] mem [0:15];
  reg [7:0] o_r;
  reg [17:0] xr, yr;
  reg [35:0] qr;
  always @(posedge clk) begin
    if (we) mem[wa] <= d;
    o_r <= mem[ra];
    xr <= x;
    yr <= y;
    qr <= xr * yr;
  end
  assign o = o_r;
  assign q = qr;
  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_PIPELINE_CLK("CLK0"),
               .REG_OUTPUT_CLK("CLK0")) u_mult (
    .A17(xr[17]), .A16(xr[16]), .A15(xr[15]), .A14(xr[14]), .A13(xr[13]), .A12(xr[12]), .A11(xr[11]),
    .A10(xr[10]), .A9(xr[9]), .A8(xr[8]), .A7(xr[7]), .A6(xr[6]), .A5(xr[5]), .A4(xr[4]), .A3(xr[3]),
    .A2(xr[2]), .A1(xr[1]), .A0(xr[0]),
    .B17(yr[17]), .B16(yr[16]), .B15(yr[15]), .B14(yr[14]), .B13(yr[13]), .B12(yr[12]), .B11(yr[11]),
    .B10(yr[10]), .B9(yr[9]), .B8(yr[8]), .B7(yr[7]), .B6(yr[6]), .B5(yr[5]), .B4(yr[4]), .B3(yr[3]),
    .B2(yr[2]), .B1(yr[1]), .B0(yr[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
    .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
    .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
    .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]),
    .P2(p[2]), .P1(p[1]), .P0(p[0]));
endmodule
