// ============================================================================
// tb_bram.sv
// Block RAM wrapper against a behavioural memory
// ============================================================================

`timescale 1ps / 1ps

module tb_bram;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The read clock is unrelated to the write clock except in the shared-clock
  // instances, which take the write clock on both ports.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic running = 1'b1;

  always #4000 wr_clk = ~wr_clk;
  always #3050 rd_clk = ~rd_clk;

  // ==========================================================================
  // Shapes under test
  // ==========================================================================
  // Each shape is width, address bits and whether both ports share a clock
  localparam int SHAPES = 11;

  localparam logic [SHAPES*24-1:0] SHAPE = {
    {8'd18, 8'd10, 8'd1},
    {8'd9,  8'd8,  8'd0},
    {8'd20, 8'd9,  8'd1},
    {8'd36, 8'd9,  8'd0},
    {8'd12, 8'd10, 8'd1},
    {8'd18, 8'd10, 8'd0},
    {8'd8,  8'd11, 8'd1},
    {8'd9,  8'd11, 8'd0},
    {8'd4,  8'd12, 8'd0},
    {8'd2,  8'd13, 8'd0},
    {8'd1,  8'd14, 8'd0}};

  int errors [SHAPES];
  int checks [SHAPES];

  for (genvar s = 0; s < SHAPES; s++) begin : g_shape
    localparam int W = int'(SHAPE[s*24+16 +: 8]);
    localparam int A = int'(SHAPE[s*24+8 +: 8]);

    logic          read_clk;
    logic          wr_en;
    logic [A-1:0]  wr_addr, rd_addr;
    logic [W-1:0]  wr_data, rd_data;
    logic [W-1:0]  expect_q1, expect_q2;
    logic [1:0]    primed;
    logic [W-1:0]  model [1 << A];
    logic [A:0]    fill;
    int            shape_errors, shape_checks;

    assign errors[s] = shape_errors;
    assign checks[s] = shape_checks;

    assign read_clk = SHAPE[s*24] ? wr_clk : rd_clk;

    bram_sdp #(.WIDTH(W), .ADDR_W(A)) dut (
      .wr_clk, .wr_en, .wr_addr, .wr_data,
      .rd_clk (read_clk),
      .rd_addr,
      .rd_data
    );

    initial begin
      for (int i = 0; i < (1 << A); i++) model[i] = '0;
      wr_en     = 1'b0;
      wr_addr   = '0;
      wr_data   = '0;
      rd_addr   = '0;
      primed    = '0;
      fill      = '0;
      expect_q1 = '0;
      expect_q2 = '0;
      shape_errors = 0;
      shape_checks = 0;
    end

    // ---- Write stimulus ----
    // Every address is written once in order, then random writes follow,
    // half of them into the lowest 16 words so that reads meet fresh data.
    always @(posedge wr_clk) begin
      if (wr_en) model[wr_addr] <= wr_data;
      if (fill < (A+1)'(1 << A)) begin
        wr_en   <= 1'b1;
        wr_addr <= fill[A-1:0];
        fill    <= fill + 1'b1;
      end else begin
        wr_en   <= ($urandom % 3) != 32'd0;
        wr_addr <= (($urandom % 2) != 0) ? A'($urandom % 16) : A'($urandom);
      end
      wr_data <= W'({$urandom, $urandom});
    end

    // ---- Read stimulus and check ----
    always @(posedge read_clk) begin
      rd_addr   <= (($urandom % 2) != 0) ? A'($urandom % 16) : A'($urandom);
      expect_q1 <= model[rd_addr];
      expect_q2 <= expect_q1;
      primed    <= {primed[0], 1'b1};
      if (primed[1] && running) begin
        shape_checks <= shape_checks + 1;
        if (rd_data !== expect_q2) begin
          shape_errors <= shape_errors + 1;
          if (shape_errors < 5)
            $display("FAIL %0dx%0d at %0t: read %h, expected %h", 1 << A, W, $time, rd_data, expect_q2);
        end
      end
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================
  initial begin
    int total_errors, total_checks;

    // 16384 fill writes at 8 ns, then random traffic
    #(16384 * 8000 + 40000 * 8000);
    running = 1'b0;
    #20000;

    total_errors = 0;
    total_checks = 0;
    for (int s = 0; s < SHAPES; s++) begin
      $display("shape %0d x %0d, clocks %0d: %0d reads, %0d errors", 1 << SHAPE[s*24+8 +: 8],
               SHAPE[s*24+16 +: 8], 2 - SHAPE[s*24], checks[s], errors[s]);
      total_errors += errors[s];
      total_checks += checks[s];
    end
    if (total_errors == 0 && total_checks > 0)
      $display("PASS tb_bram: %0d reads checked", total_checks);
    else
      $display("FAIL tb_bram: %0d of %0d reads wrong", total_errors, total_checks);
    $finish;
  end

endmodule
