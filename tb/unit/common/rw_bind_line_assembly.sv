// ============================================================================
// rw_bind_line_assembly.sv
// Collision checks on the line power and bin RAMs
// ============================================================================

// A read feeds the payload only when the generator issues a byte of the
// matching segment in the same cycle. Reads while the generator waits for
// credit or sits in another segment are dropped.
module rw_line_assembly (
  input logic       clk,
  input logic       issue,
  input logic       power_segment,
  input logic       bins_segment,
  input logic [8:0] power_read_addr,
  input logic       power_write_en,
  input logic [8:0] power_write_addr,
  input logic [8:0] bins_read_addr,
  input logic       bins_write_en,
  input logic [8:0] bins_write_addr
);

  rw_check #(.ADDR_W(9)) u_power (
    .clk        (clk),
    .read_en    (issue && power_segment),
    .read_addr  (power_read_addr),
    .write_en   (power_write_en),
    .write_addr (power_write_addr),
    .allowed    (1'b0)
  );

  rw_check #(.ADDR_W(9)) u_bins (
    .clk        (clk),
    .read_en    (issue && bins_segment),
    .read_addr  (bins_read_addr),
    .write_en   (bins_write_en),
    .write_addr (bins_write_addr),
    .allowed    (1'b0)
  );

endmodule

bind line_assembly rw_line_assembly u_rw_line (
  .clk              (clk),
  .issue            (gen_issue),
  .power_segment    (gen_segment == SEG_POWER),
  .bins_segment     (gen_segment == SEG_BINS),
  .power_read_addr  ({send_buf, gen_index}),
  .power_write_en   (pwr_valid && fill_open),
  .power_write_addr ({fill_buf, pwr_beam}),
  .bins_read_addr   ({send_buf, read_slot, gen_index[4:0]}),
  .bins_write_en    (bins_we_q),
  .bins_write_addr  (bins_addr_q)
);
