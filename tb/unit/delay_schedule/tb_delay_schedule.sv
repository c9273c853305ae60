// ============================================================================
// tb_delay_schedule.sv
// Bank write and read cycles of the delay-and-sum
// ============================================================================

`timescale 1ns / 1ps

module tb_delay_schedule;
  import fls_pkg::*;

  localparam int SAMPLES      = 6;
  localparam int PERIOD       = 40;
  localparam int FIRST_READ   = 32;
  localparam int LAST_READ    = 55;
  localparam int READS        = 24;

  // Stage of the read pipeline that holds the bank read address
  parameter int ADDR_STAGE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                               gain_valid  = 1'b0;
  logic                               gain_first  = 1'b0;
  logic                               gain_token  = 1'b0;
  logic [4:0]                         gain_elem   = '0;
  logic [31:0]                        gain_sample = '0;
  logic [NUM_BOARDS-1:0][ELEM_W-1:0]  gain_data   = '0;

  logic                               dsum_valid;
  logic                               dsum_token;
  logic [2:0]                         dsum_sector;
  logic [31:0]                        dsum_sample;
  logic [NUM_SUBARRAYS-1:0][SUM_W-1:0] dsum_data;
  logic                               cfg_ack;
  logic [31:0]                        cfg_rdata;
  logic [1:0]                         cfg_status;
  logic                               swap_busy;
  logic                               r_wr_en;
  logic [3:0]                         r_wr_k;
  logic [2:0]                         r_wr_s;
  logic [RSUM_W-1:0]                  r_wr_data;
  logic                               r_done;

  delay_sum dut (
    .clk, .rst,
    .gain_valid, .gain_first, .gain_elem, .gain_sample, .gain_data, .gain_token,
    .dsum_valid, .dsum_sector, .dsum_sample, .dsum_data, .dsum_token,
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'd0),
    .cfg_wdata (32'd0),
    .cfg_ack, .cfg_rdata, .cfg_status,
    .tbl_lock  (1'b0),
    .tbl_clear (1'b0),
    .swap_busy,
    .r_start   (1'b0),
    .r_wr_en, .r_wr_k, .r_wr_s, .r_wr_data, .r_done
  );

  // ==========================================================================
  // Cycle log
  // ==========================================================================

  // Cycle 0 of a sample is its first bank write, and a read belongs to the
  // sample of the last sector 0, slot 0 read before it.
  integer cycle       = 0;
  integer sample_base = -1;
  integer writes      [SAMPLES];
  integer reads       [SAMPLES];
  integer write_first [SAMPLES];
  integer write_last  [SAMPLES];
  integer read_first  [SAMPLES];
  integer read_last   [SAMPLES];
  integer start_cycle [SAMPLES];
  integer written     = -1;
  integer read_index  = -1;
  integer errors      = 0;

  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      writes[n]      = 0;
      reads[n]       = 0;
      write_first[n] = -1;
      write_last[n]  = -1;
      read_first[n]  = -1;
      read_last[n]   = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && |dut.bank_write_en) begin
      if (sample_base < 0 || cycle - sample_base >= PERIOD) begin
        sample_base = cycle;
        written     = written + 1;
        if (written < SAMPLES) start_cycle[written] = cycle;
      end
      if (written < SAMPLES) begin
        if (write_first[written] < 0) write_first[written] = cycle - sample_base;
        write_last[written] = cycle - sample_base;
        writes[written]     = writes[written] + 1;
      end
    end
    if (!rst && dut.pipe_valid[ADDR_STAGE]) begin
      if (dut.pipe_sector[ADDR_STAGE] == 3'd0 && dut.pipe_slot[ADDR_STAGE] == 2'd0)
        read_index = read_index + 1;
      if (read_index >= 0 && read_index < SAMPLES) begin
        if (read_first[read_index] < 0)
          read_first[read_index] = cycle - start_cycle[read_index];
        read_last[read_index] = cycle - start_cycle[read_index];
        reads[read_index]     = reads[read_index] + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("PASS %s", what);
    end else begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    for (int n = 0; n < SAMPLES; n++) begin
      for (int c = 0; c < PERIOD; c++) begin
        gain_valid  <= c < 32;
        gain_elem   <= 5'(c);
        gain_first  <= c == 0;
        gain_sample <= 32'(n);
        @(posedge clk);
      end
    end
    gain_valid <= 1'b0;
    repeat (3 * PERIOD) @(posedge clk);

    for (int n = 0; n < SAMPLES; n++) begin
      check(writes[n] == 32 && write_first[n] == 0 && write_last[n] == 31,
            $sformatf("sample %0d writes %0d in cycles %0d to %0d", n, writes[n], write_first[n], write_last[n]));
      check(reads[n] == READS && read_first[n] == FIRST_READ && read_last[n] == LAST_READ,
            $sformatf("sample %0d reads %0d in cycles %0d to %0d", n, reads[n], read_first[n], read_last[n]));
    end
    $display("%0d failed", errors);
    $finish;
  end

endmodule
