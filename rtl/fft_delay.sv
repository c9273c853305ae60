// ============================================================================
// fft_delay.sv
// Fixed delay line for the feedback paths
// ============================================================================

module fft_delay #(
  parameter int WIDTH  = 36,
  parameter int LENGTH = 1
) (
  // verilator lint_off UNUSEDSIGNAL
  input  logic             clk,
  input  logic             rst,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (LENGTH == 0) begin : g_wire

    assign out_data = in_data;

  end else if (LENGTH < 15) begin : g_shift

    logic [LENGTH-1:0][WIDTH-1:0] taps;

    always_ff @(posedge clk) begin
      taps[0] <= in_data;
      for (int i = 1; i < LENGTH; i++)
        taps[i] <= taps[i-1];
    end

    assign out_data = taps[LENGTH-1];

  end else begin : g_ram

    // Ring buffer with registered write, address and read data. The read
    // address trails by LENGTH - 3 to absorb those three registers.
    localparam int ADDR_W = $clog2(LENGTH);

    logic [ADDR_W-1:0] count;
    logic [ADDR_W-1:0] write_addr;
    logic [ADDR_W-1:0] read_addr;
    logic [WIDTH-1:0]  write_data;
    logic [WIDTH-1:0]  read_data;
    logic [WIDTH-1:0]  out_q;

    if (LENGTH >= 63) begin : g_block
      // The read address trails the write address by LENGTH - 3 entries, so
      // the two never meet and no collision bypass is needed before out_q.
      (* ram_style = "block", no_rw_check *)
      logic [WIDTH-1:0] ring [0:(1<<ADDR_W)-1];

      always_ff @(posedge clk) begin
        ring[write_addr] <= write_data;
        read_data        <= ring[read_addr];
      end
    end else begin : g_lut
      (* ram_style = "distributed" *)
      logic [WIDTH-1:0] ring [0:(1<<ADDR_W)-1];

      always_ff @(posedge clk) begin
        ring[write_addr] <= write_data;
        read_data        <= ring[read_addr];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        count <= '0;
      else
        count <= count + 1'b1;
    end

    always_ff @(posedge clk) begin
      write_addr <= count;
      write_data <= in_data;
      read_addr  <= count - ADDR_W'(LENGTH - 3);
      out_q      <= read_data;
    end

    assign out_data = out_q;

  end

endmodule
