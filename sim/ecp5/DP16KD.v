// ============================================================================
// DP16KD.v
// Behavioural model of the ECP5 18 Kbit block RAM
// ============================================================================

`timescale 1ps / 1ps

// Only writes on port A and reads on port B at one shared width are modelled,
// and the resets, chip selects, initial values and write modes are left out
// because the design does not use them.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDTH   = DATA_WIDTH_B;
  localparam LOW     = (WIDTH == 1) ? 0 : (WIDTH == 2) ? 1 : (WIDTH == 4) ? 2 :
                       (WIDTH == 9) ? 3 : (WIDTH == 18) ? 4 : 5;
  localparam OUT_REG = (REGMODE_B == "OUTREG");

  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                         DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};

  // Byte enables sit on ADA1 to ADA0 at 18 bits and ADA3 to ADA0 at 36 bits
  wire [3:0] byte_en = (WIDTH == 36) ? addr_a[3:0] :
                       (WIDTH == 18) ? {2'b00, addr_a[1:0]} : 4'b0001;
  wire [35:0] width_mask = (WIDTH == 36) ? {36{1'b1}} : ({36{1'b1}} >> (36 - WIDTH));
  wire [35:0] write_mask = width_mask & {{9{byte_en[3]}}, {9{byte_en[2]}}, {9{byte_en[1]}},
                                         (WIDTH >= 18) ? {9{byte_en[0]}} : {9{1'b1}}};

  reg  [35:0] mem [0:16383];
  reg  [35:0] array_q;
  reg  [35:0] out_q;
  integer     i;

  initial begin
    for (i = 0; i < 16384; i = i + 1)
      mem[i] = 36'd0;
    array_q = 36'd0;
    out_q   = 36'd0;
  end

  // Write port
  always @(posedge CLKA)
    if (CEA && WEA)
      mem[addr_a >> LOW] <= (mem[addr_a >> LOW] & ~write_mask) | (data_in & write_mask);

  // Read port and output register
  always @(posedge CLKB) begin
    if (CEB)
      array_q <= mem[addr_b >> LOW] & width_mask;
    if (OCEB)
      out_q <= array_q;
  end

  wire [35:0] data_out = OUT_REG ? out_q : array_q;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
         (WIDTH == 36) ? data_out[35:18] : data_out[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         (WIDTH == 36) ? data_out[17:0] : 18'd0;

endmodule
