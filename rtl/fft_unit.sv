// ============================================================================
// fft_unit.sv
// Windowed 128-point radix-2^2 FFT with stream separation
// ============================================================================

module fft_unit #(
  parameter int UNIT         = 0,
  parameter int NB           = fls_pkg::NUM_BINS,
  parameter bit TABLE_ANSWER = (UNIT == 0)
) (
  input  logic              clk,
  input  logic              rst,

  // Subarray sums
  input  logic              dsum_valid,
  input  logic [2:0]        dsum_sector,
  input  logic [31:0]       dsum_sample,
  input  logic [14:0][17:0] dsum_data,
  input  logic              dsum_token,

  // Separated bins
  output logic              bin_valid,
  output logic [3:0]        bin_k,
  output logic [2:0]        bin_sector,
  output logic [4:0]        bin_j,
  output logic [17:0]       bin_re,
  output logic [17:0]       bin_im,
  output logic [31:0]       bin_hop,
  output logic              bin_last,
  output logic              bin_token,

  // Table bus
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_status,
  input  logic              tbl_lock,
  input  logic              tbl_clear,
  output logic              swap_busy
);

  // ---------------------------------------------------------------------------
  // First kept bin
  // ---------------------------------------------------------------------------

  logic       swap;
  logic       swap_strobe;
  logic [5:0] active_bin;

  // The token strobe passes one more register, as the sums do at the input of
  // the frame buffer, so the swap keeps its place against hop_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_strobe <= 1'b0;
      swap        <= 1'b0;
    end else begin
      swap_strobe <= dsum_valid && dsum_sector == 3'd0 && dsum_token;
      swap        <= swap_strobe;
    end
  end

  fft_first_bin #(.NB(NB), .TABLE_ANSWER(TABLE_ANSWER)) u_first_bin (
    .clk        (clk),
    .rst        (rst),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_status (cfg_status),
    .tbl_lock   (tbl_lock),
    .tbl_clear  (tbl_clear),
    .swap       (swap),
    .swap_busy  (swap_busy),
    .active_bin (active_bin)
  );

  // ---------------------------------------------------------------------------
  // Frame buffer
  // ---------------------------------------------------------------------------

  logic        hop_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] hop_sample;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_valid;
  logic [3:0]  read_k;
  logic [31:0] read_sample;
  logic [6:0]  read_pos;
  logic        frame_valid;
  logic [6:0]  frame_pos;
  logic [17:0] frame_re;
  logic [17:0] frame_im;

  fft_frame_buffer #(.UNIT(UNIT)) u_frame_buffer (
    .clk         (clk),
    .rst         (rst),
    .dsum_valid  (dsum_valid),
    .dsum_sector (dsum_sector),
    .dsum_sample (dsum_sample),
    .dsum_data   (dsum_data),
    .hop_ready   (hop_ready),
    .hop_sample  (hop_sample),
    .read_valid  (read_valid),
    .read_k      (read_k),
    .read_sample (read_sample),
    .read_pos    (read_pos),
    .data_valid  (frame_valid),
    .data_pos    (frame_pos),
    .data_re     (frame_re),
    .data_im     (frame_im)
  );

  // ---------------------------------------------------------------------------
  // Frame scheduler
  // ---------------------------------------------------------------------------

  // The hop number, token and first bin of a frame are taken when its last
  // sample is written. The token of hop P arrives with the next sample, after
  // the frame of hop P - 1 has been taken with the old bin.
  logic        token_pending;
  logic        frame_pending;
  logic [31:0] frame_hop;
  logic        frame_token;
  logic [5:0]  frame_bin;
  logic [31:0] frame_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending <= 1'b0;
      frame_hop     <= '0;
      frame_token   <= 1'b0;
      frame_bin     <= '0;
    end else if (hop_ready) begin
      token_pending <= swap;
      frame_hop     <= {6'd0, hop_sample[31:6]};
      frame_token   <= token_pending;
      frame_bin     <= active_bin;
    end else if (swap) begin
      token_pending <= 1'b1;
    end
    if (hop_ready)
      frame_base <= {hop_sample[31:6] - 26'd1, 6'd0};
  end

  // The point counter runs freely so that every pipeline stage sees
  // consecutive positions. A frame starts at position 0.
  logic [6:0] point;
  logic       running;
  logic [3:0] transform;

  always_ff @(posedge clk) begin
    if (rst) begin
      point         <= 7'd0;
      running       <= 1'b0;
      frame_pending <= 1'b0;
      transform     <= 4'd0;
    end else begin
      point <= point + 7'd1;
      if (hop_ready)
        frame_pending <= 1'b1;
      if (!running && frame_pending && point == 7'd127) begin
        running       <= 1'b1;
        frame_pending <= hop_ready;
        transform     <= 4'd0;
      end else if (running && point == 7'd127) begin
        if (transform == 4'd14)
          running <= 1'b0;
        transform <= transform + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_valid  <= running && !rst;
    read_k      <= transform;
    read_pos    <= point;
    read_sample <= frame_base + {25'd0, point};
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic        window_valid;
  logic [6:0]  window_pos;
  logic [17:0] window_re;
  logic [17:0] window_im;

  fft_window u_window (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (frame_valid),
    .in_pos    (frame_pos),
    .in_re     (frame_re),
    .in_im     (frame_im),
    .out_valid (window_valid),
    .out_pos   (window_pos),
    .out_re    (window_re),
    .out_im    (window_im)
  );

  // ---------------------------------------------------------------------------
  // Radix-2^2 pipeline
  // ---------------------------------------------------------------------------

  // Stage taps, tap 0 is the window output
  localparam int STAGES = 10;

  logic [STAGES:0]       stage_valid;
  logic [STAGES:0][6:0]  stage_pos;
  logic [STAGES:0][17:0] stage_re;
  logic [STAGES:0][17:0] stage_im;

  assign stage_valid[0] = window_valid;
  assign stage_pos[0]   = window_pos;
  assign stage_re[0]    = window_re;
  assign stage_im[0]    = window_im;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    localparam int HALF = 64 >> (2 * pair);

    fft_butterfly #(.DELAY(HALF), .ROTATE(1'b1)) u_bf2i (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (stage_valid[3*pair]),
      .in_pos    (stage_pos[3*pair]),
      .in_re     (stage_re[3*pair]),
      .in_im     (stage_im[3*pair]),
      .out_valid (stage_valid[3*pair+1]),
      .out_pos   (stage_pos[3*pair+1]),
      .out_re    (stage_re[3*pair+1]),
      .out_im    (stage_im[3*pair+1])
    );

    fft_butterfly #(.DELAY(HALF / 2), .ROTATE(1'b0)) u_bf2ii (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (stage_valid[3*pair+1]),
      .in_pos    (stage_pos[3*pair+1]),
      .in_re     (stage_re[3*pair+1]),
      .in_im     (stage_im[3*pair+1]),
      .out_valid (stage_valid[3*pair+2]),
      .out_pos   (stage_pos[3*pair+2]),
      .out_re    (stage_re[3*pair+2]),
      .out_im    (stage_im[3*pair+2])
    );

    fft_twiddle #(.BLOCK(2 * HALF)) u_twiddle (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (stage_valid[3*pair+2]),
      .in_pos    (stage_pos[3*pair+2]),
      .in_re     (stage_re[3*pair+2]),
      .in_im     (stage_im[3*pair+2]),
      .out_valid (stage_valid[3*pair+3]),
      .out_pos   (stage_pos[3*pair+3]),
      .out_re    (stage_re[3*pair+3]),
      .out_im    (stage_im[3*pair+3])
    );
  end

  fft_butterfly #(.DELAY(1), .ROTATE(1'b0)) u_bf2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stage_valid[9]),
    .in_pos    (stage_pos[9]),
    .in_re     (stage_re[9]),
    .in_im     (stage_im[9]),
    .out_valid (stage_valid[10]),
    .out_pos   (stage_pos[10]),
    .out_re    (stage_re[10]),
    .out_im    (stage_im[10])
  );

  // ---------------------------------------------------------------------------
  // Separation
  // ---------------------------------------------------------------------------

  fft_separate #(.UNIT(UNIT), .NB(NB)) u_separate (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (stage_valid[10]),
    .in_pos      (stage_pos[10]),
    .in_re       (stage_re[10]),
    .in_im       (stage_im[10]),
    .frame_hop   (frame_hop),
    .frame_token (frame_token),
    .frame_bin   (frame_bin),
    .bin_valid   (bin_valid),
    .bin_k       (bin_k),
    .bin_sector  (bin_sector),
    .bin_j       (bin_j),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_hop     (bin_hop),
    .bin_last    (bin_last),
    .bin_token   (bin_token)
  );

endmodule
