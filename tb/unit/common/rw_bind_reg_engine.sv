// ============================================================================
// rw_bind_reg_engine.sv
// Collision check on the reply RAM
// ============================================================================

// The engine loads ram_raddr together with ram_wait = 3 and takes ram_rdata
// at ram_wait = 1, so the read whose data is used is made while ram_wait is 3.
module rw_reg_reply (
  input logic        clk,
  input logic        read_en,
  input logic [10:0] read_addr,
  input logic        write_en,
  input logic [10:0] write_addr
);

  rw_check #(.ADDR_W(11)) u_check (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .allowed    (1'b0)
  );

endmodule

bind reg_engine rw_reg_reply u_rw_reply (
  .clk        (clk),
  .read_en    (ram_wait == 2'd3),
  .read_addr  (ram_raddr),
  .write_en   (ram_we),
  .write_addr (ram_waddr)
);
