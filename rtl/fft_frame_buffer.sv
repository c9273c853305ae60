// ============================================================================
// fft_frame_buffer.sv
// Frame buffer for the 30 streams of one unit
// ============================================================================

module fft_frame_buffer #(
  parameter int UNIT = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             dsum_valid,
  input  logic [2:0]       dsum_sector,
  input  logic [31:0]      dsum_sample,
  input  logic [14:0][17:0] dsum_data,

  output logic             hop_ready,
  output logic [31:0]      hop_sample,

  input  logic             read_valid,
  input  logic [3:0]       read_k,
  input  logic [31:0]      read_sample,
  input  logic [6:0]       read_pos,

  output logic             data_valid,
  output logic [6:0]       data_pos,
  output logic [17:0]      data_re,
  output logic [17:0]      data_im
);

  localparam logic [2:0] SECTOR_RE = 3'(2 * UNIT);
  localparam logic [2:0] SECTOR_IM = 3'(2 * UNIT + 1);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // The sums bus comes from the delay stage across the die, so it is
  // registered here before any decode or arithmetic uses it.
  logic              in_valid;
  logic [2:0]        in_sector;
  logic [31:0]       in_sample;
  logic [14:0][17:0] in_data;

  always_ff @(posedge clk) begin
    in_valid  <= !rst && dsum_valid;
    in_sector <= dsum_sector;
    in_sample <= dsum_sample;
    in_data   <= dsum_data;
  end

  // ---------------------------------------------------------------------------
  // Row capture
  // ---------------------------------------------------------------------------

  // One sector row of 15 sums is written four subarrays a cycle, subarray k
  // into bank k mod 4 at {k / 4, n mod 256}.
  logic              row_imag;
  logic [31:0]       row_sample;
  logic              row_busy;
  logic [1:0]        row_step;
  logic              capture;
  logic [14:0][17:0] sums_q;

  assign capture = in_valid && (in_sector == SECTOR_RE || in_sector == SECTOR_IM);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_busy <= 1'b0;
      row_step <= 2'd0;
    end else if (capture) begin
      row_busy <= 1'b1;
      row_step <= 2'd0;
    end else if (row_busy) begin
      row_busy <= (row_step != 2'd3);
      row_step <= row_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      row_imag   <= (in_sector == SECTOR_IM);
      row_sample <= in_sample;
    end
  end

  // The sums are registered every cycle so that the row enable can come from
  // registers. Subarrays 0 to 3 are written straight from this register.
  always_ff @(posedge clk)
    sums_q <= in_data;

  // ---------------------------------------------------------------------------
  // Bank write registers
  // ---------------------------------------------------------------------------

  logic [3:0]        write_re;
  logic [3:0]        write_im;
  logic [9:0]        write_addr;
  logic [3:0][17:0]  write_data;
  logic [15:0][17:0] row_in;

  assign row_in = {18'd0, sums_q};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      write_re[b] <= !rst && row_busy && !row_imag && !(row_step == 2'd3 && b == 3);
      write_im[b] <= !rst && row_busy &&  row_imag && !(row_step == 2'd3 && b == 3);
    end
    write_addr <= {row_step, row_sample[7:0]};
  end

  // Each bank keeps its own copies of the row enable and the step count, so
  // that neither net spreads over all 270 row bits. The keep attribute stops
  // Yosys from merging the copies.
  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic             load;
    logic [1:0]       step;
    logic [2:0][17:0] row;

    (* keep *)
    always_ff @(posedge clk)
      load <= capture;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        step <= 2'd0;
      else if (capture)
        step <= 2'd0;
      else if (row_busy)
        step <= step + 2'd1;
    end

    // Subarrays b + 4, b + 8 and b + 12
    always_ff @(posedge clk) begin
      if (load)
        for (int s = 0; s < 3; s++)
          row[s] <= row_in[4 * s + 4 + b];
      case (step)
        2'd0:    write_data[b] <= row_in[b];
        2'd1:    write_data[b] <= row[0];
        2'd2:    write_data[b] <= row[1];
        default: write_data[b] <= row[2];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Hop completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_ready <= 1'b0;
    end else begin
      hop_ready <= row_busy && row_imag && row_step == 2'd3 && row_sample[5:0] == 6'd63;
    end
    hop_sample <= row_sample;
  end

  // ---------------------------------------------------------------------------
  // Start-up mask
  // ---------------------------------------------------------------------------

  // Samples before the first row captured after reset were never written, so
  // they read as zero until 256 samples have been written.
  logic        started;
  logic        primed;
  logic        first_load;
  logic [31:0] first_sample;
  logic [31:0] row_span;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] written_span;
  // verilator lint_on UNUSEDSIGNAL

  assign first_load = capture && !started && in_sector == SECTOR_RE;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      primed  <= 1'b0;
    end else begin
      if (first_load) begin
        started      <= 1'b1;
        first_sample <= in_sample;
      end
      if (started && row_busy && !written_span[31] && written_span[30:8] != '0)
        primed <= 1'b1;
    end
  end

  // Written span
  // The span is registered from row_sample and first_sample only, because the
  // sample bus arrives from the delay stage across the die and has no time
  // left for the carry chain. In the first cycle of a row the register still
  // holds the span of the row before, which primed has already seen, so the
  // mask opens at most one cycle later.
  assign row_span = row_sample - first_sample;

  always_ff @(posedge clk) begin
    if (first_load)
      written_span <= '0;
    else
      written_span <= row_span;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic              read_valid_q;
  logic [6:0]        read_pos_q;
  logic [1:0]        read_bank_q;
  logic [9:0]        read_addr_q;
  logic              read_zero_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]       read_span;
  // verilator lint_on UNUSEDSIGNAL

  assign read_span = read_sample - first_sample;

  always_ff @(posedge clk) begin
    read_valid_q <= !rst && read_valid;
    read_pos_q   <= read_pos;
    read_bank_q  <= read_k[1:0];
    read_addr_q  <= {read_k[3:2], read_sample[7:0]};
    read_zero_q  <= !started || (!primed && read_span[31]);
  end

  logic [3:0][17:0] bank_re;
  logic [3:0][17:0] bank_im;

  // The banks are instantiated with the block RAM output register, because
  // the inferred read leaves the 5 ns array access in front of the bank select.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bram_sdp #(.WIDTH(18), .ADDR_W(10)) u_ram_re (
      .wr_clk  (clk),
      .wr_en   (write_re[b]),
      .wr_addr (write_addr),
      .wr_data (write_data[b]),
      .rd_clk  (clk),
      .rd_addr (read_addr_q),
      .rd_data (bank_re[b])
    );

    bram_sdp #(.WIDTH(18), .ADDR_W(10)) u_ram_im (
      .wr_clk  (clk),
      .wr_en   (write_im[b]),
      .wr_addr (write_addr),
      .wr_data (write_data[b]),
      .rd_clk  (clk),
      .rd_addr (read_addr_q),
      .rd_data (bank_im[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  logic             valid_d1;
  logic             valid_d2;
  logic [6:0]       pos_d1;
  logic [6:0]       pos_d2;
  logic [1:0]       bank_d1;
  logic [1:0]       bank_d2;
  logic             zero_d1;
  logic             zero_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d1   <= 1'b0;
      valid_d2   <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      valid_d1   <= read_valid_q;
      valid_d2   <= valid_d1;
      data_valid <= valid_d2;
    end
    pos_d1    <= read_pos_q;
    pos_d2    <= pos_d1;
    data_pos  <= pos_d2;
    bank_d1   <= read_bank_q;
    bank_d2   <= bank_d1;
    zero_d1   <= read_zero_q;
    zero_d2   <= zero_d1;
    data_re   <= zero_d2 ? 18'd0 : bank_re[bank_d2];
    data_im   <= zero_d2 ? 18'd0 : bank_im[bank_d2];
  end

endmodule
