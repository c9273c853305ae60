// ============================================================================
// detect.sv
// Beam power over kept bins with shift table
// ============================================================================

module detect
  import fls_pkg::*;
#(
  parameter int NB = NUM_BINS
) (
  input  logic                 clk,
  input  logic                 rst,

  // Beam stream
  input  logic                 beam_valid,
  input  logic [6:0]           beam_index,
  input  logic [4:0]           beam_j,
  input  logic [BEAM_W-1:0]    beam_re,
  input  logic [BEAM_W-1:0]    beam_im,
  input  logic                 beam_first,
  input  logic                 beam_last,
  input  logic                 beam_token,

  // Table bus
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic [1:0]           cfg_status,
  input  logic                 tbl_lock,
  input  logic                 tbl_clear,
  output logic                 swap_busy,

  // Beam powers
  output logic                 pwr_valid,
  output logic [6:0]           pwr_beam,
  output logic [POWER_W-1:0]   pwr_word,
  output logic                 pwr_clip,
  output logic                 pwr_last
);

  localparam logic [15:0] SHIFT_ADDR = 16'h3201;
  localparam int ENERGY_W = 41;
  localparam int STAGES   = 6;

  // ==========================================================================
  // Shift table
  // ==========================================================================

  logic [3:0] shift_active;
  logic [3:0] shift_shadow;
  logic       swap_now;
  logic       copy_pending;
  logic       clear_pending;
  logic       cfg_hit;
  logic [1:0] write_status;

  assign swap_now = beam_valid && beam_first && beam_token;
  assign cfg_hit  = cfg_req && cfg_addr == SHIFT_ADDR;

  always_comb begin
    if (tbl_lock || swap_busy || swap_now) begin
      write_status = 2'd1;
    end else if (cfg_wdata > 32'd15) begin
      write_status = 2'd3;
    end else begin
      write_status = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_active  <= '0;
      shift_shadow  <= '0;
      copy_pending  <= 1'b0;
      clear_pending <= 1'b0;
    end else if (tbl_clear) begin
      shift_active  <= '0;
      shift_shadow  <= '0;
      copy_pending  <= 1'b0;
      clear_pending <= 1'b1;
    end else begin
      clear_pending <= 1'b0;
      copy_pending  <= swap_now;
      if (swap_now) begin
        shift_active <= shift_shadow;
        shift_shadow <= shift_active;
      end else if (copy_pending) begin
        shift_shadow <= shift_active;
      end else if (cfg_hit && cfg_we && write_status == 2'd0) begin
        shift_shadow <= cfg_wdata[3:0];
      end
    end
  end

  assign swap_busy = copy_pending || clear_pending;

  always_ff @(posedge clk) begin
    if (rst || !cfg_hit) begin
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= '0;
    end else begin
      cfg_ack    <= 1'b1;
      cfg_rdata  <= cfg_we ? '0 : {28'd0, shift_shadow};
      cfg_status <= cfg_we ? write_status : 2'd0;
    end
  end

  // ==========================================================================
  // Tags along the pipeline
  // ==========================================================================

  logic [STAGES-1:0]      valid_d;
  logic [3:0]             start_d;
  logic [STAGES-1:0]      end_d;
  logic [STAGES-1:0]      last_d;
  logic [STAGES-1:0][6:0] beam_d;
  logic [4:0][3:0]        shift_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[STAGES-2:0], beam_valid};
    end
    start_d <= {start_d[2:0], beam_j == '0};
    end_d   <= {end_d[STAGES-2:0], beam_j == 5'(NB - 1)};
    last_d  <= {last_d[STAGES-2:0], beam_last};
    beam_d  <= {beam_d[STAGES-2:0], beam_index};
    shift_d <= {shift_d[3:0], swap_now ? shift_shadow : shift_active};
  end

  // ==========================================================================
  // Rescale, square and sum
  // ==========================================================================

  logic signed [17:0]       re_0;
  logic signed [17:0]       im_0;
  logic signed [35:0]       square_re;
  logic signed [35:0]       square_im;
  logic [36:0]              square_sum;
  logic [ENERGY_W-1:0]      energy;
  logic [ENERGY_W-1:0]      shifted;

  function automatic logic signed [17:0] rescale(input logic signed [BEAM_W-1:0] value);
    logic signed [BEAM_W:0]   biased;
    logic signed [BEAM_W-6:0] rounded;
    biased  = (BEAM_W+1)'(value) + (BEAM_W+1)'(32);
    rounded = (BEAM_W-5)'(biased >>> 6);
    if (rounded > 19'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -19'sd131072) begin
      return -18'sd131072;
    end
    return 18'(rounded);
  endfunction

  // Rescale one stage early, so that the DSP input registers take the
  // place of the rescaled operands and see no logic in front of them.
  always_ff @(posedge clk) begin
    re_0 <= rescale(beam_re);
    im_0 <= rescale(beam_im);
  end

  dsp_mult18 u_square_re (.clk(clk), .a(re_0), .b(re_0), .p(square_re));
  dsp_mult18 u_square_im (.clk(clk), .a(im_0), .b(im_0), .p(square_im));

  always_ff @(posedge clk)
    square_sum <= 37'(square_re) + 37'(square_im);

  // ==========================================================================
  // Sum over bins, shift and clip
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (valid_d[3]) begin
      energy <= start_d[3] ? ENERGY_W'(square_sum) : energy + ENERGY_W'(square_sum);
    end
    shifted <= energy >> shift_d[4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pwr_valid <= 1'b0;
    end else begin
      pwr_valid <= valid_d[5] && end_d[5];
    end
    pwr_beam <= beam_d[5];
    pwr_last <= last_d[5];
    pwr_clip <= shifted[ENERGY_W-1:POWER_W] != '0;
    pwr_word <= (shifted[ENERGY_W-1:POWER_W] != '0) ? '1 : shifted[POWER_W-1:0];
  end

endmodule
