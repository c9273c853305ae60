// ============================================================================
// fft_twiddle.sv
// Twiddle multiply of one radix-2^2 stage pair
// ============================================================================

module fft_twiddle #(
  parameter int BLOCK = 128
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [6:0]  in_pos,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,

  output logic        out_valid,
  output logic [6:0]  out_pos,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int ADDR_W  = $clog2(BLOCK);
  localparam int LATENCY = 6;

  // ---------------------------------------------------------------------------
  // Twiddle ROM and data delay
  // ---------------------------------------------------------------------------

  logic [35:0] rom [0:BLOCK-1];

  if (BLOCK == 128) begin : g_rom128
    initial $readmemh("rtl/rom/twiddle128.hex", rom);
  end else if (BLOCK == 32) begin : g_rom32
    initial $readmemh("rtl/rom/twiddle32.hex", rom);
  end else begin : g_rom8
    initial $readmemh("rtl/rom/twiddle8.hex", rom);
  end

  // The ROM word passes a fabric register before the DSP input registers,
  // because the 128-entry ROM is a block RAM with 5 ns clock-to-output.
  logic [35:0] rom_q;
  logic [35:0] rom_d;
  logic [17:0] data_re_q;
  logic [17:0] data_im_q;
  logic [17:0] data_re_d;
  logic [17:0] data_im_d;

  always_ff @(posedge clk) begin
    rom_q     <= rom[in_pos[ADDR_W-1:0]];
    rom_d     <= rom_q;
    data_re_q <= in_re;
    data_im_q <= in_im;
    data_re_d <= data_re_q;
    data_im_d <= data_im_q;
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic signed [17:0] w_re;
  logic signed [17:0] w_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;
  // verilator lint_on UNUSEDSIGNAL

  assign w_re = rom_d[35:18];
  assign w_im = rom_d[17:0];
  assign x_re = data_re_d;
  assign x_im = data_im_d;

  // The operand registers are the DSP input registers, so the array delay
  // never lies between two fabric registers.
  dsp_mult18 u_mult_rr (.clk(clk), .a(x_re), .b(w_re), .p(product_rr));
  dsp_mult18 u_mult_ii (.clk(clk), .a(x_im), .b(w_im), .p(product_ii));
  dsp_mult18 u_mult_ri (.clk(clk), .a(x_re), .b(w_im), .p(product_ri));
  dsp_mult18 u_mult_ir (.clk(clk), .a(x_im), .b(w_re), .p(product_ir));

  // ---------------------------------------------------------------------------
  // Sums, rounding and saturation
  // ---------------------------------------------------------------------------

  // Bits 13 to 0 of each product are truncated and bit 35 repeats bit 34
  // (|W| <= 2^16), so only bits 34 to 14 leave the DSP.
  localparam int LSB  = 14;
  localparam int HALF = 1 << (15 - LSB);

  logic signed [34-LSB:0] high_rr;
  logic signed [34-LSB:0] high_ii;
  logic signed [34-LSB:0] high_ri;
  logic signed [34-LSB:0] high_ir;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35-LSB:0] sum_re;
  logic signed [35-LSB:0] sum_im;
  // verilator lint_on UNUSEDSIGNAL

  assign high_rr = product_rr[34:LSB];
  assign high_ii = product_ii[34:LSB];
  assign high_ri = product_ri[34:LSB];
  assign high_ir = product_ir[34:LSB];

  always_ff @(posedge clk) begin
    sum_re <= (36-LSB)'(high_rr) - (36-LSB)'(high_ii) + (36-LSB)'(HALF);
    sum_im <= (36-LSB)'(high_ri) + (36-LSB)'(high_ir) + (36-LSB)'(HALF);
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (product_rr[35] != product_rr[34] || product_ii[35] != product_ii[34] ||
        product_ri[35] != product_ri[34] || product_ir[35] != product_ir[34]) begin
      $error("fft_twiddle: product bit 35 differs from bit 34");
    end
  end
`endif

  function automatic logic [17:0] saturate(input logic [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111)
      return value[17:0];
    else
      return value[19] ? 18'h20000 : 18'h1FFFF;
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(sum_re[35-LSB:16-LSB]);
    out_im <= saturate(sum_im[35-LSB:16-LSB]);
  end

  // ---------------------------------------------------------------------------
  // Tag alignment
  // ---------------------------------------------------------------------------

  logic [LATENCY-1:0]      valid_line;
  logic [LATENCY-1:0][6:0] pos_line;

  always_ff @(posedge clk) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    pos_line <= {pos_line[LATENCY-2:0], in_pos};
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_pos   = pos_line[LATENCY-1];

endmodule
