// ============================================================================
// fft_window.sv
// Hann window on both stream components
// ============================================================================

module fft_window (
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

  localparam int LATENCY = 5;

  // ---------------------------------------------------------------------------
  // Window ROM and data delay
  // ---------------------------------------------------------------------------

  logic [17:0] rom [0:127];

  initial $readmemh("rtl/rom/window.hex", rom);

  // The ROM word passes a fabric register before the DSP input register,
  // because the block RAM clock-to-output alone takes 5 ns.
  logic [17:0] rom_q;
  logic [17:0] rom_d;
  logic [17:0] data_re_q;
  logic [17:0] data_im_q;
  logic [17:0] data_re_d;
  logic [17:0] data_im_d;

  always_ff @(posedge clk) begin
    rom_q     <= rom[in_pos];
    rom_d     <= rom_q;
    data_re_q <= in_re;
    data_im_q <= in_im;
    data_re_d <= data_re_q;
    data_im_d <= data_im_q;
  end

  // ---------------------------------------------------------------------------
  // Products and rounding
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  // verilator lint_on UNUSEDSIGNAL

  // The operand registers are the DSP input registers, so the array delay
  // never lies between two fabric registers.
  dsp_mult18 u_mult_re (.clk(clk), .a(data_re_d), .b(rom_d), .p(product_re));
  dsp_mult18 u_mult_im (.clk(clk), .a(data_im_d), .b(rom_d), .p(product_im));

  // The window never exceeds 2^17 - 1, so the rounded product always fits.
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] rounded_re;
  logic [35:0] rounded_im;
  // verilator lint_on UNUSEDSIGNAL

  assign rounded_re = product_re + 36'd65536;
  assign rounded_im = product_im + 36'd65536;

  always_ff @(posedge clk) begin
    out_re <= rounded_re[34:17];
    out_im <= rounded_im[34:17];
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
