// ============================================================================
// rw_bind_tables.sv
// Collision checks on the gain and delay tables
// ============================================================================

// ============================================================================
// Gain table
// ============================================================================

// Both halves of a board share the write and aux addresses, so half 0
// stands for the pair. A read that meets a clear write is allowed and
// counted, as on the sigma table.
module rw_gain_table (
  input logic       clk,
  input logic       read_en,
  input logic [5:0] read_addr,
  input logic       write_en,
  input logic [5:0] write_addr,
  input logic       clearing
);

  rw_check #(.ADDR_W(6)) u_check (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .allowed    (clearing)
  );

endmodule

// ============================================================================
// Delay table
// ============================================================================

// The aux address passes two registers before the bank tables, and table
// writes land a cycle after the controller's copy and clear writes. The
// controller's hold then falls a cycle early, so a host read can still meet
// the copy write of its word. LUT RAM returns the word from before the write
// there, so that meeting is allowed and counted.
module rw_delay_table #(
  parameter int BANKS       = 32,
  parameter int GROUPS      = 8
) (
  input logic                   clk,
  input logic                   host_read,
  input logic                   copy_read,
  input logic                   clear_write,
  input logic [BANKS-1:0][5:0]  read_addr,
  input logic [BANKS-1:0]       write_en,
  input logic [GROUPS-1:0][5:0] write_addr,
  input logic [GROUPS-1:0]      copy_landing
);

  logic [1:0] copy_pipe  = '0;
  logic       clear_late = 1'b0;

  always_ff @(posedge clk) begin
    copy_pipe  <= {copy_pipe[0], copy_read};
    clear_late <= clear_write;
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    rw_check #(.ADDR_W(6)) u_check (
      .clk        (clk),
      .read_en    (host_read || copy_pipe[1]),
      .read_addr  (read_addr[i]),
      .write_en   (write_en[i]),
      .write_addr (write_addr[i / (BANKS / GROUPS)]),
      .allowed    (clear_late || (host_read && copy_landing[i / (BANKS / GROUPS)]))
    );
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind gain_taper rw_gain_table u_rw_gain_0 (
  .clk        (clk),
  .read_en    (u_bank.read_pipe[0] || u_bank.aux_copy),
  .read_addr  (g_board[0].g_half[0].aux_addr),
  .write_en   (g_board[0].g_half[0].write_en),
  .write_addr (g_board[0].g_half[0].write_addr),
  .clearing   (u_bank.clear_write)
);

bind gain_taper rw_gain_table u_rw_gain_1 (
  .clk        (clk),
  .read_en    (u_bank.read_pipe[0] || u_bank.aux_copy),
  .read_addr  (g_board[1].g_half[0].aux_addr),
  .write_en   (g_board[1].g_half[0].write_en),
  .write_addr (g_board[1].g_half[0].write_addr),
  .clearing   (u_bank.clear_write)
);

bind gain_taper rw_gain_table u_rw_gain_2 (
  .clk        (clk),
  .read_en    (u_bank.read_pipe[0] || u_bank.aux_copy),
  .read_addr  (g_board[2].g_half[0].aux_addr),
  .write_en   (g_board[2].g_half[0].write_en),
  .write_addr (g_board[2].g_half[0].write_addr),
  .clearing   (u_bank.clear_write)
);

bind gain_taper rw_gain_table u_rw_gain_3 (
  .clk        (clk),
  .read_en    (u_bank.read_pipe[0] || u_bank.aux_copy),
  .read_addr  (g_board[3].g_half[0].aux_addr),
  .write_en   (g_board[3].g_half[0].write_en),
  .write_addr (g_board[3].g_half[0].write_addr),
  .clearing   (u_bank.clear_write)
);

bind delay_sum rw_delay_table #(.BANKS(NUM_BANKS), .GROUPS(TABLE_GROUPS)) u_rw_delay_table (
  .clk          (clk),
  .host_read    (u_bank.read_pipe[2]),
  .copy_read    (u_bank.aux_copy),
  .clear_write  (u_bank.clear_write),
  .read_addr    (aux_bank_addr),
  .write_en     (table_write_en),
  .write_addr   (group_table_addr),
  .copy_landing (group_table_copy)
);
