// ============================================================================
// MULT18X18D.v
// Behavioural model of the ECP5 18 by 18 multiplier
// ============================================================================

`timescale 1ps / 1ps

// Only the clock, enable and reset of group 0 are modelled, and the cascade,
// shift and C ports are left out because the design does not use them.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter GSR              = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  SIGNEDA,
  input  SIGNEDB,
  input  CLK0,
  input  CE0,
  input  RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  localparam IN_A_REG = (REG_INPUTA_CLK   != "NONE");
  localparam IN_B_REG = (REG_INPUTB_CLK   != "NONE");
  localparam PIPE_REG = (REG_PIPELINE_CLK != "NONE");
  localparam OUT_REG  = (REG_OUTPUT_CLK   != "NONE");

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg  [17:0] a_q;
  reg  [17:0] b_q;
  reg         sign_a_q;
  reg         sign_b_q;
  reg  [35:0] pipe_q;
  reg  [35:0] out_q;

  initial begin
    if (RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D: only RESETMODE \"SYNC\" is modelled");
    a_q      = 18'd0;
    b_q      = 18'd0;
    sign_a_q = 1'b0;
    sign_b_q = 1'b0;
    pipe_q   = 36'd0;
    out_q    = 36'd0;
  end

  // Input registers
  always @(posedge CLK0) begin
    if (RST0) begin
      a_q      <= 18'd0;
      b_q      <= 18'd0;
      sign_a_q <= 1'b0;
      sign_b_q <= 1'b0;
    end else if (CE0) begin
      a_q      <= a_in;
      b_q      <= b_in;
      sign_a_q <= SIGNEDA;
      sign_b_q <= SIGNEDB;
    end
  end

  wire [17:0] a_use      = IN_A_REG ? a_q : a_in;
  wire [17:0] b_use      = IN_B_REG ? b_q : b_in;
  wire        sign_a_use = IN_A_REG ? sign_a_q : SIGNEDA;
  wire        sign_b_use = IN_B_REG ? sign_b_q : SIGNEDB;

  // Array
  wire [35:0] a_ext   = {{18{sign_a_use & a_use[17]}}, a_use};
  wire [35:0] b_ext   = {{18{sign_b_use & b_use[17]}}, b_use};
  wire [35:0] product = a_ext * b_ext;

  // Pipeline and output registers
  always @(posedge CLK0) begin
    if (RST0) begin
      pipe_q <= 36'd0;
      out_q  <= 36'd0;
    end else if (CE0) begin
      pipe_q <= product;
      out_q  <= PIPE_REG ? pipe_q : product;
    end
  end

  wire [35:0] p_out = OUT_REG ? out_q : (PIPE_REG ? pipe_q : product);

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_out;
  assign SIGNEDP = sign_a_use | sign_b_use;

endmodule
