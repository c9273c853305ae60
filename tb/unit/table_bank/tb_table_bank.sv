// ============================================================================
// tb_table_bank.sv
// Table bank controller for each owner's parameters
// ============================================================================

`timescale 1ns / 1ps

module tb_table_bank;

  localparam int BENCHES = 6;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [BENCHES-1:0] done;
  int                 failures [BENCHES];

  // ==========================================================================
  // Parameter sets
  // ==========================================================================

  table_bank_bench #(
    .NAME ("sigma"), .INDEX_W (7), .COPY_WORDS (96), .CLEAR_W (8), .CLEAR_WORDS (256),
    .DATA_W (24), .DATA_SIGNED (1'b1), .READ_LATENCY (3), .COPY_LATENCY (2),
    .WRITE_LANDING (1'b0), .HOLD (1'b1), .SEED (53)
  ) sigma_bench (.clk, .done (done[4]), .failures (failures[4]));

  table_bank_bench #(
    .NAME ("rsum"),  .INDEX_W (7), .COPY_WORDS (6), .CLEAR_W (4), .CLEAR_WORDS (16),
    .DATA_W (12), .DATA_SIGNED (1'b0), .READ_LATENCY (2), .COPY_LATENCY (1),
    .WRITE_LANDING (1'b0), .SEED (61)
  ) rsum_bench (.clk, .done (done[5]), .failures (failures[5]));

  // The last set is no owner's. It fills the index range, lands late with
  // signed data and has the longest copy pipeline.
  table_bank_bench #(
    .NAME ("gain"),  .INDEX_W (5), .COPY_WORDS (32), .CLEAR_W (6), .CLEAR_WORDS (64),
    .DATA_W (18), .DATA_SIGNED (1'b1), .READ_LATENCY (2), .COPY_LATENCY (1),
    .WRITE_LANDING (1'b0), .SEED (11)
  ) gain_bench (.clk, .done (done[0]), .failures (failures[0]));

  table_bank_bench #(
    .NAME ("delay"), .INDEX_W (5), .COPY_WORDS (24), .CLEAR_W (6), .CLEAR_WORDS (48),
    .DATA_W (8), .DATA_SIGNED (1'b0), .READ_LATENCY (6), .COPY_LATENCY (2),
    .WRITE_LANDING (1'b1), .SEED (23)
  ) delay_bench (.clk, .done (done[1]), .failures (failures[1]));

  table_bank_bench #(
    .NAME ("shade"), .INDEX_W (7), .COPY_WORDS (90), .CLEAR_W (8), .CLEAR_WORDS (256),
    .DATA_W (18), .DATA_SIGNED (1'b1), .READ_LATENCY (3), .COPY_LATENCY (2),
    .WRITE_LANDING (1'b0), .SEED (37)
  ) shade_bench (.clk, .done (done[2]), .failures (failures[2]));

  table_bank_bench #(
    .NAME ("wide"),  .INDEX_W (6), .COPY_WORDS (64), .CLEAR_W (8), .CLEAR_WORDS (130),
    .DATA_W (16), .DATA_SIGNED (1'b1), .READ_LATENCY (4), .COPY_LATENCY (3),
    .WRITE_LANDING (1'b1), .SEED (41)
  ) wide_bench (.clk, .done (done[3]), .failures (failures[3]));

  // ==========================================================================
  // Summary
  // ==========================================================================

  initial begin
    int total;

    fork
      wait (&done);
      begin
        #2ms;
        $display("tb_table_bank: FAIL time-out, benches done %b", done);
      end
    join_any

    total = (&done) ? 0 : 1;
    for (int b = 0; b < BENCHES; b++)
      total += failures[b];
    $display("%0d failed", total);
    $finish;
  end

endmodule
