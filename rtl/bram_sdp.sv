// ============================================================================
// bram_sdp.sv
// Simple dual-port block RAM with output register
// ============================================================================

module bram_sdp #(
  parameter int WIDTH  = 9,
  parameter int ADDR_W = 11
) (
  // ---- Write port ----
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  // ---- Read port ----
  input  logic              rd_clk,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // ==========================================================================
  // Port shape
  // ==========================================================================
  // The block always runs at the narrowest DP16KD width that holds a word.
  // The address pins carry the word address above the bits that select a
  // position inside the 18-bit word, so low pins are constant in the wider
  // modes and hold the byte enables in the 18 and 36-bit modes.
  localparam int MODE  = (WIDTH <= 1) ? 1 : (WIDTH <= 2) ? 2 : (WIDTH <= 4) ? 4 :
                         (WIDTH <= 9) ? 9 : (WIDTH <= 18) ? 18 : 36;
  localparam int LOW   = (MODE == 1) ? 0 : (MODE == 2) ? 1 : (MODE == 4) ? 2 :
                         (MODE == 9) ? 3 : (MODE == 18) ? 4 : 5;
  localparam bit WIDE  = (MODE == 36);

  if (WIDTH < 1 || WIDTH > 36 || ADDR_W < 1 || ADDR_W > 14 - LOW) begin : g_shape_check
    $error("bram_sdp: %0d x %0d does not fit one DP16KD", 1 << ADDR_W, WIDTH);
  end

  // ==========================================================================
  // Pin mapping
  // ==========================================================================
  logic [13:0] addr_a, addr_b;
  logic [35:0] data_in;
  logic [17:0] out_a, out_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_a, clock_en_a;

  always_comb begin
    addr_a = 14'(wr_addr) << LOW;
    addr_b = 14'(rd_addr) << LOW;
    if (MODE == 18) addr_a[1:0] = 2'b11;
    if (MODE == 36) addr_a[3:0] = {4{wr_en}};
  end

  // In 36-bit mode the write is gated by the byte enables on ADA3 to ADA0
  // and WEA stays high, as in the pseudo dual-port primitive.
  assign write_a    = WIDE ? 1'b1 : wr_en;
  assign clock_en_a = 1'b1;
  assign data_in    = 36'(wr_data);

  // Both halves of a 36-bit word leave through the read port, low half on DOA
  assign data_out = WIDE ? {out_b, out_a} : {18'd0, out_b};
  assign rd_data  = data_out[WIDTH-1:0];

  // ==========================================================================
  // Block RAM
  // ==========================================================================
  // REGMODE OUTREG puts the read register of the block after the array, so
  // fabric logic sees a short clock-to-output instead of the array access.
  // Port B never writes and port A never reads below 36 bits.

  DP16KD #(
    .DATA_WIDTH_A        (MODE),
    .DATA_WIDTH_B        (MODE),
    .REGMODE_A           (WIDE ? "OUTREG" : "NOREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) u_ram (
    // Port A
    .CLKA (wr_clk),
    .CEA  (clock_en_a),
    .OCEA (1'b1),
    .WEA  (write_a),
    .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13(addr_a[13]), .ADA12(addr_a[12]), .ADA11(addr_a[11]), .ADA10(addr_a[10]),
    .ADA9 (addr_a[9]),  .ADA8 (addr_a[8]),  .ADA7 (addr_a[7]),  .ADA6 (addr_a[6]),
    .ADA5 (addr_a[5]),  .ADA4 (addr_a[4]),  .ADA3 (addr_a[3]),  .ADA2 (addr_a[2]),
    .ADA1 (addr_a[1]),  .ADA0 (addr_a[0]),
    .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
    .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
    .DIA9 (data_in[9]),  .DIA8 (data_in[8]),  .DIA7 (data_in[7]),  .DIA6 (data_in[6]),
    .DIA5 (data_in[5]),  .DIA4 (data_in[4]),  .DIA3 (data_in[3]),  .DIA2 (data_in[2]),
    .DIA1 (data_in[1]),  .DIA0 (data_in[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
    .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
    .DOA9 (out_a[9]),  .DOA8 (out_a[8]),  .DOA7 (out_a[7]),  .DOA6 (out_a[6]),
    .DOA5 (out_a[5]),  .DOA4 (out_a[4]),  .DOA3 (out_a[3]),  .DOA2 (out_a[2]),
    .DOA1 (out_a[1]),  .DOA0 (out_a[0]),

    // Port B
    .CLKB (rd_clk),
    .CEB  (1'b1),
    .OCEB (1'b1),
    .WEB  (1'b0),
    .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13(addr_b[13]), .ADB12(addr_b[12]), .ADB11(addr_b[11]), .ADB10(addr_b[10]),
    .ADB9 (addr_b[9]),  .ADB8 (addr_b[8]),  .ADB7 (addr_b[7]),  .ADB6 (addr_b[6]),
    .ADB5 (addr_b[5]),  .ADB4 (addr_b[4]),  .ADB3 (addr_b[3]),  .ADB2 (addr_b[2]),
    .ADB1 (addr_b[1]),  .ADB0 (addr_b[0]),
    .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]), .DIB14(data_in[32]),
    .DIB13(data_in[31]), .DIB12(data_in[30]), .DIB11(data_in[29]), .DIB10(data_in[28]),
    .DIB9 (data_in[27]), .DIB8 (data_in[26]), .DIB7 (data_in[25]), .DIB6 (data_in[24]),
    .DIB5 (data_in[23]), .DIB4 (data_in[22]), .DIB3 (data_in[21]), .DIB2 (data_in[20]),
    .DIB1 (data_in[19]), .DIB0 (data_in[18]),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
    .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
    .DOB9 (out_b[9]),  .DOB8 (out_b[8]),  .DOB7 (out_b[7]),  .DOB6 (out_b[6]),
    .DOB5 (out_b[5]),  .DOB4 (out_b[4]),  .DOB3 (out_b[3]),  .DOB2 (out_b[2]),
    .DOB1 (out_b[1]),  .DOB0 (out_b[0])
  );

endmodule
