// ============================================================================
// DP16KD.v
// Behavioural model of the ECP5 18 Kbit block RAM
// ============================================================================

`timescale 1ps / 1ps

// Writes on port A and reads on both ports at one shared width are modelled.
// Port A reads only below 36 bits and without its output register. Initial
// values are loaded at 18 and 36 bits, where synthesis places ROMs. Resets,
// chip selects and write modes are left out because the design does not use
// them. A port B write, a reset or two port widths stop the simulation rather
// than being ignored.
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
  parameter GSR                 = "ENABLED",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter [319:0] INITVAL_00    = 320'h0,
  parameter [319:0] INITVAL_01    = 320'h0,
  parameter [319:0] INITVAL_02    = 320'h0,
  parameter [319:0] INITVAL_03    = 320'h0,
  parameter [319:0] INITVAL_04    = 320'h0,
  parameter [319:0] INITVAL_05    = 320'h0,
  parameter [319:0] INITVAL_06    = 320'h0,
  parameter [319:0] INITVAL_07    = 320'h0,
  parameter [319:0] INITVAL_08    = 320'h0,
  parameter [319:0] INITVAL_09    = 320'h0,
  parameter [319:0] INITVAL_0A    = 320'h0,
  parameter [319:0] INITVAL_0B    = 320'h0,
  parameter [319:0] INITVAL_0C    = 320'h0,
  parameter [319:0] INITVAL_0D    = 320'h0,
  parameter [319:0] INITVAL_0E    = 320'h0,
  parameter [319:0] INITVAL_0F    = 320'h0,
  parameter [319:0] INITVAL_10    = 320'h0,
  parameter [319:0] INITVAL_11    = 320'h0,
  parameter [319:0] INITVAL_12    = 320'h0,
  parameter [319:0] INITVAL_13    = 320'h0,
  parameter [319:0] INITVAL_14    = 320'h0,
  parameter [319:0] INITVAL_15    = 320'h0,
  parameter [319:0] INITVAL_16    = 320'h0,
  parameter [319:0] INITVAL_17    = 320'h0,
  parameter [319:0] INITVAL_18    = 320'h0,
  parameter [319:0] INITVAL_19    = 320'h0,
  parameter [319:0] INITVAL_1A    = 320'h0,
  parameter [319:0] INITVAL_1B    = 320'h0,
  parameter [319:0] INITVAL_1C    = 320'h0,
  parameter [319:0] INITVAL_1D    = 320'h0,
  parameter [319:0] INITVAL_1E    = 320'h0,
  parameter [319:0] INITVAL_1F    = 320'h0,
  parameter [319:0] INITVAL_20    = 320'h0,
  parameter [319:0] INITVAL_21    = 320'h0,
  parameter [319:0] INITVAL_22    = 320'h0,
  parameter [319:0] INITVAL_23    = 320'h0,
  parameter [319:0] INITVAL_24    = 320'h0,
  parameter [319:0] INITVAL_25    = 320'h0,
  parameter [319:0] INITVAL_26    = 320'h0,
  parameter [319:0] INITVAL_27    = 320'h0,
  parameter [319:0] INITVAL_28    = 320'h0,
  parameter [319:0] INITVAL_29    = 320'h0,
  parameter [319:0] INITVAL_2A    = 320'h0,
  parameter [319:0] INITVAL_2B    = 320'h0,
  parameter [319:0] INITVAL_2C    = 320'h0,
  parameter [319:0] INITVAL_2D    = 320'h0,
  parameter [319:0] INITVAL_2E    = 320'h0,
  parameter [319:0] INITVAL_2F    = 320'h0,
  parameter [319:0] INITVAL_30    = 320'h0,
  parameter [319:0] INITVAL_31    = 320'h0,
  parameter [319:0] INITVAL_32    = 320'h0,
  parameter [319:0] INITVAL_33    = 320'h0,
  parameter [319:0] INITVAL_34    = 320'h0,
  parameter [319:0] INITVAL_35    = 320'h0,
  parameter [319:0] INITVAL_36    = 320'h0,
  parameter [319:0] INITVAL_37    = 320'h0,
  parameter [319:0] INITVAL_38    = 320'h0,
  parameter [319:0] INITVAL_39    = 320'h0,
  parameter [319:0] INITVAL_3A    = 320'h0,
  parameter [319:0] INITVAL_3B    = 320'h0,
  parameter [319:0] INITVAL_3C    = 320'h0,
  parameter [319:0] INITVAL_3D    = 320'h0,
  parameter [319:0] INITVAL_3E    = 320'h0,
  parameter [319:0] INITVAL_3F    = 320'h0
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

  // ==========================================================================
  // Initial values
  // ==========================================================================
  // Each INITVAL row holds 16 words of 18 bits, each padded to 20 bits. A
  // 36-bit word takes two of them, the odd one as its high half.

  function [319:0] initval_row(input [5:0] row);
    case (row)
      6'h00: initval_row = INITVAL_00;
      6'h01: initval_row = INITVAL_01;
      6'h02: initval_row = INITVAL_02;
      6'h03: initval_row = INITVAL_03;
      6'h04: initval_row = INITVAL_04;
      6'h05: initval_row = INITVAL_05;
      6'h06: initval_row = INITVAL_06;
      6'h07: initval_row = INITVAL_07;
      6'h08: initval_row = INITVAL_08;
      6'h09: initval_row = INITVAL_09;
      6'h0A: initval_row = INITVAL_0A;
      6'h0B: initval_row = INITVAL_0B;
      6'h0C: initval_row = INITVAL_0C;
      6'h0D: initval_row = INITVAL_0D;
      6'h0E: initval_row = INITVAL_0E;
      6'h0F: initval_row = INITVAL_0F;
      6'h10: initval_row = INITVAL_10;
      6'h11: initval_row = INITVAL_11;
      6'h12: initval_row = INITVAL_12;
      6'h13: initval_row = INITVAL_13;
      6'h14: initval_row = INITVAL_14;
      6'h15: initval_row = INITVAL_15;
      6'h16: initval_row = INITVAL_16;
      6'h17: initval_row = INITVAL_17;
      6'h18: initval_row = INITVAL_18;
      6'h19: initval_row = INITVAL_19;
      6'h1A: initval_row = INITVAL_1A;
      6'h1B: initval_row = INITVAL_1B;
      6'h1C: initval_row = INITVAL_1C;
      6'h1D: initval_row = INITVAL_1D;
      6'h1E: initval_row = INITVAL_1E;
      6'h1F: initval_row = INITVAL_1F;
      6'h20: initval_row = INITVAL_20;
      6'h21: initval_row = INITVAL_21;
      6'h22: initval_row = INITVAL_22;
      6'h23: initval_row = INITVAL_23;
      6'h24: initval_row = INITVAL_24;
      6'h25: initval_row = INITVAL_25;
      6'h26: initval_row = INITVAL_26;
      6'h27: initval_row = INITVAL_27;
      6'h28: initval_row = INITVAL_28;
      6'h29: initval_row = INITVAL_29;
      6'h2A: initval_row = INITVAL_2A;
      6'h2B: initval_row = INITVAL_2B;
      6'h2C: initval_row = INITVAL_2C;
      6'h2D: initval_row = INITVAL_2D;
      6'h2E: initval_row = INITVAL_2E;
      6'h2F: initval_row = INITVAL_2F;
      6'h30: initval_row = INITVAL_30;
      6'h31: initval_row = INITVAL_31;
      6'h32: initval_row = INITVAL_32;
      6'h33: initval_row = INITVAL_33;
      6'h34: initval_row = INITVAL_34;
      6'h35: initval_row = INITVAL_35;
      6'h36: initval_row = INITVAL_36;
      6'h37: initval_row = INITVAL_37;
      6'h38: initval_row = INITVAL_38;
      6'h39: initval_row = INITVAL_39;
      6'h3A: initval_row = INITVAL_3A;
      6'h3B: initval_row = INITVAL_3B;
      6'h3C: initval_row = INITVAL_3C;
      6'h3D: initval_row = INITVAL_3D;
      6'h3E: initval_row = INITVAL_3E;
      6'h3F: initval_row = INITVAL_3F;
    endcase
  endfunction

  function [17:0] initval_word(input [9:0] index);
    reg [319:0] row;
    begin
      row = initval_row(index[9:4]);
      initval_word = row[20 * index[3:0] +: 18];
    end
  endfunction

  reg [17:0] array_a_q;
  reg        has_init;

  initial begin
    for (i = 0; i < 16384; i = i + 1)
      mem[i] = 36'd0;
    array_q   = 36'd0;
    out_q     = 36'd0;
    array_a_q = 18'd0;
    has_init  = 1'b0;
    for (i = 0; i < 64; i = i + 1)
      if (initval_row(6'(i)) != 320'h0) has_init = 1'b1;
    if (WIDTH == 18)
      for (i = 0; i < 1024; i = i + 1)
        mem[i] = {18'd0, initval_word(10'(i))};
    else if (WIDTH == 36)
      for (i = 0; i < 512; i = i + 1)
        mem[i] = {initval_word(10'(2 * i + 1)), initval_word(10'(2 * i))};
    else if (has_init)
      $fatal(1, "DP16KD: initial values modelled only at 18 and 36 bits");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD: inverted clocks not modelled");
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD: different port widths not modelled");
  end

  // Unmodelled use
  always @(posedge CLKB)
    if (CEB && WEB) $fatal(1, "DP16KD: port B write not modelled");

  always @(posedge RSTA or posedge RSTB)
    $fatal(1, "DP16KD: output reset not modelled");

  // Write port
  always @(posedge CLKA)
    if (CEA && WEA)
      mem[addr_a >> LOW] <= (mem[addr_a >> LOW] & ~write_mask) | (data_in & write_mask);

  // Port A read below 36 bits
  always @(posedge CLKA)
    if (CEA && !WEA)
      array_a_q <= mem[addr_a >> LOW][17:0];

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
         (WIDTH == 36) ? data_out[17:0] : array_a_q;

endmodule
