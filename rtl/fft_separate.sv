// ============================================================================
// fft_separate.sv
// Kept-bin selection and stream separation
// ============================================================================

module fft_separate #(
  parameter int UNIT = 0,
  parameter int NB   = 20
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [6:0]  in_pos,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,

  input  logic [31:0] frame_hop,
  input  logic        frame_token,
  input  logic [5:0]  frame_bin,

  output logic        bin_valid,
  output logic [3:0]  bin_k,
  output logic [2:0]  bin_sector,
  output logic [4:0]  bin_j,
  output logic [17:0] bin_re,
  output logic [17:0] bin_im,
  output logic [31:0] bin_hop,
  output logic        bin_last,
  output logic        bin_token
);

  localparam logic [2:0] SECTOR_A = 3'(2 * UNIT);
  localparam logic [2:0] SECTOR_C = 3'(2 * UNIT + 1);

  // ---------------------------------------------------------------------------
  // Spectrum buffer
  // ---------------------------------------------------------------------------

  // Position i of the pipeline output holds bin bitrev(i). Each transform is
  // stored by bin in one half of the buffer while the other half is read.
  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    for (int i = 0; i < 7; i++)
      bit_reverse[i] = value[6-i];
  endfunction

  logic        write_en;
  logic [7:0]  write_addr;
  logic [35:0] write_data;
  logic        write_half;
  logic [3:0]  write_k;
  logic        ready;
  logic        ready_half;
  logic [3:0]  ready_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en   <= 1'b0;
      write_half <= 1'b0;
      write_k    <= 4'd0;
      ready      <= 1'b0;
    end else begin
      write_en <= in_valid;
      ready    <= in_valid && in_pos == 7'd127;
      if (in_valid && in_pos == 7'd127) begin
        write_half <= !write_half;
        write_k    <= write_k + 4'd1;
      end else if (!in_valid) begin
        write_k <= 4'd0;
      end
    end
    write_addr <= {write_half, bit_reverse(in_pos)};
    write_data <= {in_re, in_im};
    ready_half <= write_half;
    ready_k    <= write_k;
  end

  // A half is read only after its transform is complete and is written again
  // a transform later, so the ports never meet on one address.
  (* no_rw_check *)
  logic [35:0] spectrum [0:255];
  logic [7:0]  read_addr;
  logic [35:0] read_data;

  always_ff @(posedge clk) begin
    if (write_en)
      spectrum[write_addr] <= write_data;
    read_data <= spectrum[read_addr];
  end

  // ---------------------------------------------------------------------------
  // Pair reader
  // ---------------------------------------------------------------------------

  // Bin b0 + j is read in even steps and its mirror 128 - b0 - j in odd steps.
  logic       reading;
  logic       read_half;
  logic [3:0] read_k;
  logic [5:0] read_step;
  logic [6:0] bin;
  logic       issue;
  logic       issue_mirror;
  logic [4:0] issue_j;
  logic [3:0] issue_k;

  assign bin = 7'(frame_bin) + 7'(read_step[5:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      issue   <= 1'b0;
    end else begin
      issue <= reading;
      if (ready) begin
        reading   <= 1'b1;
        read_step <= 6'd0;
        read_half <= ready_half;
        read_k    <= ready_k;
      end else if (reading) begin
        read_step <= read_step + 6'd1;
        if (read_step == 6'(2 * NB - 1))
          reading <= 1'b0;
      end
    end
    read_addr    <= {read_half, read_step[0] ? 7'(-bin) : bin};
    issue_mirror <= read_step[0];
    issue_j      <= read_step[5:1];
    issue_k      <= read_k;
  end

  // ---------------------------------------------------------------------------
  // Read alignment
  // ---------------------------------------------------------------------------

  logic        fetched;
  logic        fetched_mirror;
  logic [4:0]  fetched_j;
  logic [3:0]  fetched_k;
  logic        loaded;
  logic        loaded_mirror;
  logic [4:0]  loaded_j;
  logic [3:0]  loaded_k;
  logic [35:0] loaded_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      loaded  <= 1'b0;
    end else begin
      fetched <= issue;
      loaded  <= fetched;
    end
    fetched_mirror <= issue_mirror;
    fetched_j      <= issue_j;
    fetched_k      <= issue_k;
    loaded_mirror  <= fetched_mirror;
    loaded_j       <= fetched_j;
    loaded_k       <= fetched_k;
    loaded_data    <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Separation
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [17:0] half_sum(input logic [17:0] a, input logic [17:0] b);
    logic [18:0] total;
    total = {a[17], a} + {b[17], b} + 19'd1;
    return total[18:1];
  endfunction

  function automatic logic [17:0] half_difference(input logic [17:0] a, input logic [17:0] b);
    logic [18:0] total;
    total = {a[17], a} - {b[17], b} + 19'd1;
    return total[18:1];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [17:0] direct_re;
  logic [17:0] direct_im;
  logic [17:0] mirror_re;
  logic [17:0] mirror_im;
  logic        pair;
  logic [4:0]  pair_j;
  logic [3:0]  pair_k;
  logic [17:0] a_re;
  logic [17:0] a_im;
  logic [17:0] c_re;
  logic [17:0] c_im;

  assign mirror_re = loaded_data[35:18];
  assign mirror_im = loaded_data[17:0];

  always_ff @(posedge clk) begin
    if (loaded && !loaded_mirror) begin
      direct_re <= loaded_data[35:18];
      direct_im <= loaded_data[17:0];
    end
    if (rst)
      pair <= 1'b0;
    else
      pair <= loaded && loaded_mirror;
    pair_j <= loaded_j;
    pair_k <= loaded_k;
    a_re   <= half_sum(direct_re, mirror_re);
    a_im   <= half_difference(direct_im, mirror_im);
    c_re   <= half_sum(direct_im, mirror_im);
    c_im   <= half_difference(mirror_re, direct_re);
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  // A leaves in the cycle after the pair, C in the cycle after that.
  logic        c_pending;
  logic [17:0] c_re_q;
  logic [17:0] c_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      c_pending <= 1'b0;
    end else begin
      bin_valid <= pair || c_pending;
      c_pending <= pair;
    end
    if (pair) begin
      bin_sector <= SECTOR_A;
      bin_re     <= a_re;
      bin_im     <= a_im;
      bin_k      <= pair_k;
      bin_j      <= pair_j;
      bin_last   <= 1'b0;
      c_re_q     <= c_re;
      c_im_q     <= c_im;
    end else begin
      bin_sector <= SECTOR_C;
      bin_re     <= c_re_q;
      bin_im     <= c_im_q;
      bin_last   <= c_pending && bin_k == 4'd14 && bin_j == 5'(NB - 1);
    end
    bin_hop   <= frame_hop;
    bin_token <= frame_token;
  end

endmodule
