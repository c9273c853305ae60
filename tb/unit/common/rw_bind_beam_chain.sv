// ============================================================================
// rw_bind_beam_chain.sv
// Collision checks on the sigma table and lane buffers
// ============================================================================

// A read that meets a clear write is allowed and counted, because the tables
// are invalid from the reset until the next commit. No other meeting is.
module rw_beam_sigma (
  input logic       clk,
  input logic       read_en,
  input logic [7:0] read_addr,
  input logic       write_en,
  input logic [7:0] write_addr,
  input logic       clearing
);

  rw_check #(.ADDR_W(8)) u_check (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .allowed    (clearing)
  );

endmodule

// The buffer address passes ADDR_DELAY registers after the chain input, so
// the read that feeds the lane is the one made that many cycles after in_valid.
module rw_beam_lane #(
  parameter int DELAY = 5
) (
  input logic       clk,
  input logic       in_valid,
  input logic [8:0] read_addr,
  input logic       write_en,
  input logic [8:0] write_addr
);

  logic [DELAY-1:0] valid_pipe = '0;

  always_ff @(posedge clk)
    valid_pipe <= {valid_pipe[DELAY-2:0], in_valid};

  rw_check #(.ADDR_W(9)) u_check (
    .clk        (clk),
    .read_en    (valid_pipe[DELAY-1]),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .allowed    (1'b0)
  );

endmodule

bind beam_chain rw_beam_sigma u_rw_sigma (
  .clk        (clk),
  .read_en    (head_fetch || u_sigma_bank.aux_copy || u_sigma_bank.read_pipe[0]),
  .read_addr  (read_addr),
  .write_en   (write_en),
  .write_addr (write_addr),
  .clearing   (clear_write)
);

bind beam_lane rw_beam_lane #(.DELAY(ADDR_DELAY)) u_rw_lane (
  .clk        (clk),
  .in_valid   (in_valid),
  .read_addr  (addr_pipe[ADDR_DELAY-1]),
  .write_en   (buffer_we),
  .write_addr (buffer_wa)
);
