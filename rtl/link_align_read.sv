// ============================================================================
// link_align_read.sv
// Alignment buffer reader for the four boards
// ============================================================================

module link_align_read
  import fls_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // ---- Timebase ----
  input  logic [5:0]                          tb_cycle,
  input  logic [31:0]                         tb_sample,

  // ---- Alignment buffers ----
  output logic [9:0]                          rd_addr,
  input  logic [NUM_BOARDS-1:0][17:0]         rd_data,
  input  logic [NUM_BOARDS-1:0][7:0]          complete_ptr,
  input  logic [NUM_BOARDS-1:0]               complete_valid,
  input  logic [NUM_BOARDS-1:0]               board_lost,

  // ---- Ping token ----
  output logic                                sample_start,
  output logic [31:0]                         sample_start_n,
  input  logic                                ping_token_in,

  // ---- Element stream ----
  output logic                                align_valid,
  output logic                                align_first,
  output logic [4:0]                          align_elem,
  output logic [31:0]                         align_sample,
  output logic [NUM_BOARDS-1:0][ADC_W-1:0]    align_data,
  output logic [NUM_BOARDS-1:0]               align_blank,
  output logic [NUM_BOARDS-1:0]               align_crc,
  output logic                                align_token,

  // ---- Per-sample tag check ----
  output logic                                check_valid,
  output logic [31:0]                         check_sample,
  output logic [NUM_BOARDS-1:0]               check_tag_ok,
  output logic [NUM_BOARDS-1:0]               check_tag_bad
);

  // Addresses are issued seven cycles ahead, so element e of sample n leaves
  // in cycle e of the period with n_rt = n + L. The read takes six of them,
  // one register next to each buffer on the way out, the lane select there
  // and one register here on the way back, because the buffers sit on both
  // sides of the die.
  localparam int LEAD  = 7;
  localparam int DEPTH = LEAD - 1;

  // ==========================================================================
  // Complete pointers
  // ==========================================================================

  // The pointers come from receivers on both sides of the die, so they are
  // registered here first. A view one cycle late only delays when an entry
  // counts as written.
  logic [NUM_BOARDS-1:0][7:0] complete_ptr_q;
  logic [NUM_BOARDS-1:0]      complete_valid_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      complete_ptr_q   <= '0;
      complete_valid_q <= '0;
    end else begin
      complete_ptr_q   <= complete_ptr;
      complete_valid_q <= complete_valid;
    end
  end

  // ==========================================================================
  // Address issue
  // ==========================================================================

  // The issue decode is registered a cycle ahead and written as a lookup on
  // tb_cycle, because adders on a 6-bit count map to carry chains. The full
  // issue sample picks tb_sample or a registered tb_sample + 1, which is
  // current again one cycle after the period end. Reset values are those of
  // tb_cycle 0 just after the timebase reset.
  localparam int LAST_CYCLE = CYCLES_PER_SAMPLE - 1;

  // Entry: lead wrap, sample step, issue, issue cycle (5:0)
  function automatic logic [8:0] issue_entry(input int cycle);
    int   lead;
    logic wrap;
    lead = (cycle == LAST_CYCLE) ? LEAD : cycle + 1 + LEAD;
    wrap = lead >= CYCLES_PER_SAMPLE;
    if (wrap) lead -= CYCLES_PER_SAMPLE;
    return {wrap, cycle == LAST_CYCLE || wrap, lead < ELEMS_PER_BOARD, 6'(lead)};
  endfunction

  function automatic logic [8:0] issue_decode(input logic [5:0] cycle);
    logic [8:0] entry;
    entry = issue_entry(0);
    for (int c = 1; c < CYCLES_PER_SAMPLE; c++)
      if (cycle == 6'(c)) entry = issue_entry(c);
    return entry;
  endfunction

  logic [8:0]  decode;
  logic        lead_wrap;
  logic [5:0]  issue_cycle;
  logic        issue;
  logic [7:0]  issue_low;
  logic [31:0] sample_next;
  logic [31:0] issue_sample;
  logic [NUM_BOARDS-1:0] issue_written;

  assign decode = issue_decode(tb_cycle);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lead_wrap   <= 1'b0;
      issue_cycle <= 6'(LEAD);
      issue       <= 1'b1;
      issue_low   <= 8'(-ALIGN_LATENCY);
      sample_next <= '0;
    end else begin
      lead_wrap   <= decode[8];
      issue_low   <= decode[7] ? sample_next[7:0] : tb_sample[7:0];
      issue       <= decode[6];
      issue_cycle <= decode[5:0];
      sample_next <= tb_sample + 32'd1;
    end
  end

  always_comb begin
    issue_sample = lead_wrap ? sample_next : tb_sample;

    // Sample n is written once the complete pointer is past it by 1 to 127.
    for (int b = 0; b < NUM_BOARDS; b++) begin
      logic [7:0] ahead;
      ahead = complete_ptr_q[b] - issue_low;
      issue_written[b] = complete_valid_q[b] && ahead != 8'd0 && !ahead[7];
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Whole samples only: the stream starts at element 0 after a reset
  logic                        started;
  logic [DEPTH-1:0]                 stage_valid;
  logic [DEPTH-1:0][4:0]            stage_elem;
  logic [DEPTH-1:0][31:0]           stage_sample;
  logic [DEPTH-1:0][NUM_BOARDS-1:0] stage_written;
  logic [NUM_BOARDS-1:0][17:0]      rd_data_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_addr        <= '0;
      stage_valid    <= '0;
      stage_elem     <= '0;
      stage_sample   <= '0;
      stage_written  <= '0;
      sample_start   <= 1'b0;
      sample_start_n <= '0;
      started        <= 1'b0;
    end else begin
      rd_addr          <= {issue_low[4:0], issue_cycle[4:0]};
      stage_valid[0]   <= issue && (started || issue_cycle == 6'd0);
      if (issue && issue_cycle == 6'd0)
        started <= 1'b1;
      stage_elem[0]    <= issue_cycle[4:0];
      stage_sample[0]  <= issue_sample;
      stage_written[0] <= issue_written;
      for (int s = 1; s < DEPTH; s++) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_elem[s]    <= stage_elem[s-1];
        stage_sample[s]  <= stage_sample[s-1];
        stage_written[s] <= stage_written[s-1];
      end

      sample_start   <= tb_cycle == 6'(CYCLES_PER_SAMPLE - 2);
      sample_start_n <= tb_sample + 32'd1;
    end
  end

  // ==========================================================================
  // Entry check
  // ==========================================================================

  // Entry layout: bit 15 CRC good, bits 14:12 counter[7:5], bits 11:0 sample.
  always_ff @(posedge clk) begin
    rd_data_q <= rd_data;
  end

  logic [NUM_BOARDS-1:0] entry_tag_match;
  logic [NUM_BOARDS-1:0] entry_good;
  logic [NUM_BOARDS-1:0] entry_crc_bad;

  logic [NUM_BOARDS-1:0][2:0]       entry_tag;
  logic [NUM_BOARDS-1:0]            entry_crc_good;
  logic [NUM_BOARDS-1:0][ADC_W-1:0] entry_sample;

  for (genvar b = 0; b < NUM_BOARDS; b++) begin : g_entry
    assign entry_tag[b]       = rd_data_q[b][14:12];
    assign entry_crc_good[b]  = rd_data_q[b][15];
    assign entry_sample[b]    = rd_data_q[b][11:0];
    assign entry_tag_match[b] = stage_written[DEPTH-1][b] && entry_tag[b] == stage_sample[DEPTH-1][7:5];
    assign entry_good[b]      = entry_tag_match[b] && entry_crc_good[b] && !board_lost[b];
    assign entry_crc_bad[b]   = entry_tag_match[b] && !entry_crc_good[b] && !board_lost[b];
  end

  logic [NUM_BOARDS-1:0] sample_all_match;
  logic [NUM_BOARDS-1:0] sample_any_mismatch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      align_valid         <= 1'b0;
      align_first         <= 1'b0;
      align_elem          <= '0;
      align_sample        <= '0;
      align_data          <= '0;
      align_blank         <= '0;
      align_crc           <= '0;
      align_token         <= 1'b0;
      sample_all_match    <= '0;
      sample_any_mismatch <= '0;
      check_valid         <= 1'b0;
      check_sample        <= '0;
      check_tag_ok        <= '0;
      check_tag_bad       <= '0;
    end else begin
      align_valid  <= stage_valid[DEPTH-1];
      align_first  <= stage_valid[DEPTH-1] && stage_elem[DEPTH-1] == 5'd0;
      align_elem   <= stage_elem[DEPTH-1];
      align_sample <= stage_sample[DEPTH-1];
      for (int b = 0; b < NUM_BOARDS; b++)
        align_data[b] <= entry_good[b] ? entry_sample[b] : '0;
      align_blank  <= stage_valid[DEPTH-1] ? ~entry_good : '0;
      align_crc    <= stage_valid[DEPTH-1] ? entry_crc_bad : '0;

      // The token is sampled in the sample_start cycle, which is the cycle
      // in which element 0 reaches this stage.
      align_token  <= stage_valid[DEPTH-1] && stage_elem[DEPTH-1] == 5'd0 && ping_token_in;

      // Tag check over the 32 elements, for the link managers
      check_valid <= 1'b0;
      if (stage_valid[DEPTH-1]) begin
        logic [NUM_BOARDS-1:0] all_match;
        logic [NUM_BOARDS-1:0] any_mismatch;
        all_match    = (stage_elem[DEPTH-1] == 5'd0) ? entry_tag_match
                                               : sample_all_match & entry_tag_match;
        any_mismatch = ((stage_elem[DEPTH-1] == 5'd0) ? '0 : sample_any_mismatch)
                     | (stage_written[DEPTH-1] & ~entry_tag_match);
        sample_all_match    <= all_match;
        sample_any_mismatch <= any_mismatch;
        if (stage_elem[DEPTH-1] == 5'(ELEMS_PER_BOARD - 1)) begin
          check_valid   <= 1'b1;
          check_sample  <= stage_sample[DEPTH-1];
          check_tag_ok  <= all_match;
          check_tag_bad <= any_mismatch;
        end
      end
    end
  end

endmodule
