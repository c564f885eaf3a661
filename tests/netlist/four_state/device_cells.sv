// Four-state ECP5 registers and multiplier

`timescale 1ns/1ps

// Register with clock enable and asynchronous reset to a constant
// Every register starts at x. The device's configuration would clear it, and
// the run is meant to show that the design does not depend on that. Clocks
// are checked by the testbench as for the generic cells, so no rising edge
// is lost at time zero.
module four_state_register #(
  parameter RESET_VALUE = 1'b0
) (
  input      clock,
  input      enable,
  input      reset,
  input      d,
  output reg q
);

  reg  unknown = 1'bx;
  wire next = enable === 1'b1 ? d : (enable === 1'b0 ? q : (unknown ? d : q));

  initial q = 1'bx;

  always @(posedge clock or posedge reset) begin
    if (reset === 1'b1)
      q <= RESET_VALUE;
    else if (reset === 1'b0)
      q <= next;
    else
      q <= unknown ? RESET_VALUE : (unknown ? next : q);
  end

endmodule

// fabric flip-flops
module FD1S3AX #(parameter GSR = "ENABLED") (input D, input CK, output reg Q);
  initial Q = 1'bx;
  always @(posedge CK) Q <= D;
endmodule

module FD1S3DX #(parameter GSR = "ENABLED") (input D, input CK, input CD, output Q);
  four_state_register #(.RESET_VALUE(1'b0)) u_register (.clock(CK), .enable(1'b1), .reset(CD), .d(D), .q(Q));
endmodule

// I/O registers
module IFS1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output Q);
  four_state_register #(.RESET_VALUE(1'b1)) u_register (.clock(SCLK), .enable(SP), .reset(PD), .d(D), .q(Q));
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output Q);
  four_state_register #(.RESET_VALUE(1'b0)) u_register (.clock(SCLK), .enable(SP), .reset(CD), .d(D), .q(Q));
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output Q);
  four_state_register #(.RESET_VALUE(1'b1)) u_register (.clock(SCLK), .enable(SP), .reset(PD), .d(D), .q(Q));
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output Q);
  four_state_register #(.RESET_VALUE(1'b0)) u_register (.clock(SCLK), .enable(SP), .reset(CD), .d(D), .q(Q));
endmodule

// Multiplier
// Only registers on CLK0, CE0 and RST0 with a synchronous reset, or none, are
// modelled, which is what the design uses. The registers start at x.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // refuse register settings that are not modelled
  initial begin
    if (!(REG_INPUTA_CLK == "NONE" || (REG_INPUTA_CLK == "CLK0" && REG_INPUTA_CE == "CE0" && REG_INPUTA_RST == "RST0")) ||
        !(REG_INPUTB_CLK == "NONE" || (REG_INPUTB_CLK == "CLK0" && REG_INPUTB_CE == "CE0" && REG_INPUTB_RST == "RST0")) ||
        !(REG_PIPELINE_CLK == "NONE" || (REG_PIPELINE_CLK == "CLK0" && REG_PIPELINE_CE == "CE0" && REG_PIPELINE_RST == "RST0")) ||
        !(REG_OUTPUT_CLK == "NONE" || (REG_OUTPUT_CLK == "CLK0" && REG_OUTPUT_CE == "CE0" && REG_OUTPUT_RST == "RST0")) ||
        RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D four-state model: unsupported register setting");
  end

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg  [18:0] a_reg = 19'bx;
  reg  [18:0] b_reg = 19'bx;
  reg  [35:0] pipeline_reg = 36'bx;
  reg  [35:0] output_reg = 36'bx;
  reg         unknown = 1'bx;

  // operands with their sign flags
  wire [18:0] a_now = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_in} : a_reg;
  wire [18:0] b_now = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_in} : b_reg;
  wire [36:0] a_wide = {{19{a_now[18] & a_now[17]}}, a_now[17:0]};
  wire [36:0] b_wide = {{19{b_now[18] & b_now[17]}}, b_now[17:0]};
  wire [36:0] product_wide = a_wide * b_wide;
  wire [35:0] product = product_wide[35:0];
  wire [35:0] pipeline = REG_PIPELINE_CLK == "NONE" ? product : pipeline_reg;

  // next value of a register under CE0 and RST0
  function [35:0] step(input [35:0] current, input [35:0] d);
    reg [35:0] taken;
    begin
      taken = CE0 === 1'b1 ? d : (CE0 === 1'b0 ? current : (unknown ? d : current));
      step  = RST0 === 1'b0 ? taken : (RST0 === 1'b1 ? 36'd0 : (unknown ? 36'd0 : taken));
    end
  endfunction

  always @(posedge CLK0) begin
    a_reg        <= step({17'd0, a_reg}, {17'd0, SIGNEDA, a_in});
    b_reg        <= step({17'd0, b_reg}, {17'd0, SIGNEDB, b_in});
    pipeline_reg <= step(pipeline_reg, product);
    output_reg   <= step(output_reg, pipeline);
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} =
    REG_OUTPUT_CLK == "NONE" ? pipeline : output_reg;
  assign SIGNEDP = a_now[18] | b_now[18];

  // cascade outputs, not used by the design
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_now[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_now[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'd0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;

endmodule
