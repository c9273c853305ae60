// ============================================================================
// tb_oddrx1f.sv
// Output edges and data of the ODDRX1F model
// ============================================================================

`timescale 1ps / 1ps

module tb_oddrx1f;

  localparam longint PERIOD = 10000;
  localparam int     CYCLES = 400;

  logic sclk = 1'b0;
  logic rst  = 1'b1;
  logic d0   = 1'b0;
  logic d1   = 1'b0;
  logic q;

  ODDRX1F dut (
    .SCLK (sclk),
    .RST  (rst),
    .D0   (d0),
    .D1   (d1),
    .Q    (q)
  );

  always #(PERIOD / 2) sclk = ~sclk;

  // Data from fabric registers on the same clock
  int cycle = 0;

  always @(posedge sclk) begin
    cycle <= cycle + 1;
    if (cycle == 3) rst <= 1'b0;
    d0 <= 1'($urandom);
    d1 <= 1'($urandom);
  end

  // ==========================================================================
  // Edge count
  // ==========================================================================

  // Every change of Q is logged with its time, so two changes in one time
  // step count as a zero-width pulse however the simulator orders them.
  int     edges [CYCLES + 2];
  int     zero_width = 0;
  int     zero_width_rising = 0;
  longint last_change = -1;

  always @(q) begin
    if ($time == last_change) begin
      zero_width++;
      if (sclk) zero_width_rising++;
    end
    last_change = $time;
    if ($time / PERIOD < CYCLES + 2) edges[$time / PERIOD]++;
  end

  // ==========================================================================
  // Data at the pad
  // ==========================================================================

  // Q carries D0 of the last rising edge while SCLK is high and D1 of that
  // edge while SCLK is low, sampled a quarter period after each edge.
  logic d0_taken, d1_taken, running;
  int   data_errors = 0;
  int   data_checks = 0;

  always @(posedge sclk) begin
    d0_taken = d0;
    d1_taken = d1;
    running  = !rst;
    #(PERIOD / 4);
    if (running) begin
      data_checks++;
      if (q !== d0_taken) data_errors++;
    end
  end

  always @(negedge sclk) begin
    #(PERIOD / 4);
    if (running) begin
      data_checks++;
      if (q !== d1_taken) data_errors++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int worst;
    int worst_period;
    foreach (edges[i]) edges[i] = 0;
    #(PERIOD * CYCLES);
    worst = 0;
    worst_period = 0;
    for (int i = 1; i < CYCLES; i++)
      if (edges[i] > worst) begin
        worst = edges[i];
        worst_period = i;
      end
    $display("tb_oddrx1f: %0d periods, most edges in one period %0d (period %0d), %0d zero-width pulses (%0d at rising SCLK), %0d of %0d data samples wrong",
             CYCLES, worst, worst_period, zero_width, zero_width_rising, data_errors, data_checks);
    if (worst > 2 || zero_width != 0 || data_errors != 0 || data_checks < CYCLES)
      $display("FAIL tb_oddrx1f");
    else
      $display("PASS tb_oddrx1f");
    $finish;
  end

endmodule
