// ============================================================================
// ODDRX1F.v
// Behavioural model of the ECP5 x1 output DDR register
// ============================================================================

`timescale 1ps / 1ps

module ODDRX1F #(
  parameter GSR = "DISABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg d1_q;
  reg q_q;

  initial begin
    d1_q = 1'b0;
    q_q  = 1'b0;
  end

  // Both inputs are taken on the rising edge. D0 drives the pad while SCLK is
  // high and D1 while it is low. The pad is a register written once on each
  // SCLK edge, because a mux on SCLK in front of the registers shows their old
  // value for one delta cycle, which an event-driven observer sees as a
  // zero-width pulse.
  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      d1_q <= 1'b0;
      q_q  <= 1'b0;
    end else if (SCLK) begin
      d1_q <= D1;
      q_q  <= D0;
    end else begin
      q_q  <= d1_q;
    end
  end

  assign Q = q_q;

endmodule
