// ============================================================================
// rw_bind_fft.sv
// Collision checks on the FFT delay and spectrum buffer
// ============================================================================

// ============================================================================
// Feedback delay
// ============================================================================

// Only the 63-entry delay of the first butterfly is a block RAM. Its read
// data reaches the butterfly as head two cycles after the read, and head is
// used while a sample enters or a stored difference leaves. The addresses are
// delayed to meet that condition, so a meeting at power-up, before anything
// is valid, is not counted.
module rw_fft_delay #(
  parameter int ADDR_W = 6
) (
  input logic              clk,
  input logic              head_used,
  input logic [ADDR_W-1:0] read_addr,
  input logic [ADDR_W-1:0] write_addr
);

  logic [1:0][ADDR_W-1:0] read_pipe  = '0;
  logic [1:0][ADDR_W-1:0] write_pipe = '0;

  always_ff @(posedge clk) begin
    read_pipe  <= {read_pipe[0], read_addr};
    write_pipe <= {write_pipe[0], write_addr};
  end

  rw_check #(.ADDR_W(ADDR_W)) u_check (
    .clk        (clk),
    .read_en    (head_used),
    .read_addr  (read_pipe[1]),
    .write_en   (1'b1),
    .write_addr (write_pipe[1]),
    .allowed    (1'b0)
  );

endmodule

// ============================================================================
// Spectrum buffer
// ============================================================================

// The read issued with issue is the one that reaches loaded_data, for the
// direct and the mirror bin alike.
module rw_fft_spectrum (
  input logic       clk,
  input logic       read_en,
  input logic [7:0] read_addr,
  input logic       write_en,
  input logic [7:0] write_addr
);

  rw_check #(.ADDR_W(8)) u_check (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .allowed    (1'b0)
  );

endmodule

// ============================================================================
// Binds
// ============================================================================

bind fft_unit rw_fft_delay #(.ADDR_W(6)) u_rw_delay (
  .clk        (clk),
  .head_used  (g_pair[0].u_bf2i.in_valid || g_pair[0].u_bf2i.valid_line[63]),
  .read_addr  (g_pair[0].u_bf2i.u_feedback.g_ram.read_addr),
  .write_addr (g_pair[0].u_bf2i.u_feedback.g_ram.write_addr)
);

bind fft_separate rw_fft_spectrum u_rw_spectrum (
  .clk        (clk),
  .read_en    (issue),
  .read_addr  (read_addr),
  .write_en   (write_en),
  .write_addr (write_addr)
);
