// ============================================================================
// ping_seq.sv
// Ping sequencer, swap token and hop descriptors
// ============================================================================

module ping_seq
  import fls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // ---- Control registers ----
  input  logic                  ctrl_internal,
  input  logic                  ctrl_external,
  input  logic [15:0]           ping_period,

  // ---- External ping sync, asynchronous ----
  input  logic                  ping_sync_in,

  // ---- Alignment reader ----
  input  logic                  sample_start,
  input  logic [31:0]           sample_start_n,
  output logic                  ping_token,
  input  logic                  align_valid,
  input  logic [4:0]            align_elem,
  input  logic [31:0]           align_sample,
  input  logic [NUM_BOARDS-1:0] align_blank,
  input  logic [NUM_BOARDS-1:0] align_crc,

  // ---- Table controller ----
  input  logic                  commit_armed,
  input  logic                  tables_valid,
  input  logic [15:0]           table_identity,
  output logic                  token_take,

  // ---- Transmitter trigger ----
  output logic                  trigger,

  // ---- Hop descriptors to line assembly ----
  output logic                  desc_valid,
  output logic [31:0]           desc_hop,
  output logic [31:0]           desc_ping,
  output logic [15:0]           desc_range,
  output logic [15:0]           desc_table_id,
  output logic [15:0]           desc_flags,

  // ---- Status registers ----
  output logic [31:0]           ping_number,
  output logic [31:0]           hop_number
);

  localparam int HISTORY = 5;

  // ==========================================================================
  // External ping edge
  // ==========================================================================

  logic sync_level;
  logic sync_level_q;
  logic sync_edge;
  logic ext_pending;

  sync_bit #(.WIDTH(1)) ping_sync_bit (
    .clk (clk),
    .rst (rst),
    .d   (ping_sync_in),
    .q   (sync_level)
  );

  assign sync_edge = sync_level && !sync_level_q;

  // ==========================================================================
  // Boundary decision
  // ==========================================================================

  logic        boundary;
  logic        internal_q;
  logic        internal_rise;
  logic        internal_due;
  logic        ping_now;
  logic        take_now;
  logic [15:0] hops_since_ping;
  logic        period_done;

  // The period compare is registered, which is exact because the count only
  // moves at a boundary or a rise, and a rise sets it due. A ping-period
  // write is seen at a boundary from the second cycle after it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      period_done <= 1'b0;
    else
      period_done <= internal_rise || 17'(hops_since_ping) + 17'd1 >= 17'(ping_period);
  end

  // Enabling the internal source makes it due at once, and the count is held
  // at its saturated value until a ping starts, so a blocked boundary keeps it due.
  assign boundary      = sample_start && sample_start_n[5:0] == 6'd0;
  assign internal_rise = ctrl_internal && !internal_q;
  assign internal_due  = ctrl_internal && (internal_rise || period_done);

  // Pings are blocked while the tables are invalid, and an armed commit then
  // takes the boundary without a trigger.
  assign ping_now   = boundary && tables_valid && (internal_due || (ctrl_external && ext_pending));
  assign take_now   = boundary && commit_armed && (tables_valid ? ping_now : 1'b1);
  assign ping_token = take_now;
  assign token_take = take_now;

  // ==========================================================================
  // Ping state and current hop
  // ==========================================================================

  logic [5:0]  trigger_count;
  logic [25:0] ping_hop;
  logic [2:0]  transition_left;
  logic        hop_transition;
  logic        token_seen;
  logic        hop_invalid;
  logic        hop_ping_start;
  logic [31:0] hop_ping;
  logic [15:0] hop_range;
  logic [25:0] hop_distance;
  logic [25:0] hop_distance_q;
  logic        range_load;

  // Hop numbers wrap at 2^26, so the range cell is taken modulo 2^26.
  assign hop_distance = sample_start_n[31:6] - ping_hop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sync_level_q    <= 1'b0;
      ext_pending     <= 1'b0;
      internal_q      <= 1'b0;
      hops_since_ping <= 16'hFFFF;
      trigger         <= 1'b0;
      trigger_count   <= '0;
      ping_hop        <= '0;
      ping_number     <= '0;
      hop_number      <= '0;
      transition_left <= '0;
      hop_transition  <= 1'b0;
      hop_ping_start  <= 1'b0;
      hop_ping        <= '0;
      hop_range       <= '0;
      hop_distance_q  <= '0;
      range_load      <= 1'b0;
      token_seen      <= 1'b0;
      hop_invalid     <= 1'b1;
    end else begin
      sync_level_q <= sync_level;
      internal_q   <= ctrl_internal;
      range_load   <= boundary;

      // ---- External request ----
      // An edge in the boundary cycle is kept for the following boundary.
      if (boundary)       ext_pending <= sync_edge;
      else if (sync_edge) ext_pending <= 1'b1;

      // ---- Hops since the last ping ----
      if (boundary && ping_now)
        hops_since_ping <= '0;
      else if (internal_rise)
        hops_since_ping <= 16'hFFFF;
      else if (boundary && hops_since_ping != 16'hFFFF)
        hops_since_ping <= hops_since_ping + 16'd1;

      // ---- Range cell, saturated a cycle after the boundary ----
      // The descriptor of a hop takes hop_range at its last element, which
      // leaves in cycle 31 of a sample period, far from the boundary cycle 39.
      if (range_load)
        hop_range <= (hop_distance_q[25:16] != 10'd0) ? 16'hFFFF : hop_distance_q[15:0];

      // ---- Trigger for the sample period of n_P ----
      if (trigger_count != 6'd0) begin
        trigger_count <= trigger_count - 6'd1;
        if (trigger_count == 6'd1) trigger <= 1'b0;
      end

      if (boundary) begin
        hop_number <= {6'd0, sample_start_n[31:6]};

        if (ping_now) begin
          trigger         <= 1'b1;
          trigger_count   <= 6'(CYCLES_PER_SAMPLE);
          ping_hop        <= sample_start_n[31:6];
          ping_number     <= ping_number + 32'd1;
          hop_ping        <= ping_number + 32'd1;
          hop_distance_q  <= '0;
        end else begin
          hop_ping       <= ping_number;
          hop_distance_q <= hop_distance;
        end

        // ---- Hops before the first token after reset are invalid ----
        hop_invalid <= !(token_seen || take_now);
        if (take_now) token_seen <= 1'b1;

        // ---- Transition flag for hops P to P + 4 ----
        hop_ping_start <= ping_now;
        if (take_now) begin
          hop_transition  <= 1'b1;
          transition_left <= 3'd4;
        end else begin
          hop_transition  <= transition_left != 3'd0;
          if (transition_left != 3'd0) transition_left <= transition_left - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Blank and CRC masks over element blocks h - 5 to h
  // ==========================================================================

  logic                                block_done;
  logic [NUM_BOARDS-1:0]               block_blank;
  logic [NUM_BOARDS-1:0]               block_crc;
  logic [HISTORY-1:0][NUM_BOARDS-1:0]  history_blank;
  logic [HISTORY-1:0][NUM_BOARDS-1:0]  history_crc;
  logic [NUM_BOARDS-1:0]               mask_blank;
  logic [NUM_BOARDS-1:0]               mask_crc;

  assign block_done = align_valid && align_elem == 5'(ELEMS_PER_BOARD - 1)
                      && align_sample[5:0] == 6'(HOP_LEN - 1);

  always_comb begin
    mask_blank = block_blank | (align_valid ? align_blank : '0);
    mask_crc   = block_crc | (align_valid ? align_crc : '0);
    for (int i = 0; i < HISTORY; i++) begin
      mask_blank = mask_blank | history_blank[i];
      mask_crc   = mask_crc | history_crc[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_blank   <= '0;
      block_crc     <= '0;
      history_blank <= '0;
      history_crc   <= '0;
      desc_valid    <= 1'b0;
      desc_hop      <= '0;
      desc_ping     <= '0;
      desc_range    <= '0;
      desc_table_id <= '0;
      desc_flags    <= '0;
    end else begin
      desc_valid <= 1'b0;

      if (block_done) begin
        history_blank <= {history_blank[HISTORY-2:0], block_blank | align_blank};
        history_crc   <= {history_crc[HISTORY-2:0], block_crc | align_crc};
        block_blank   <= '0;
        block_crc     <= '0;

        desc_valid    <= 1'b1;
        desc_hop      <= {6'd0, align_sample[31:6]};
        desc_ping     <= hop_ping;
        desc_range    <= hop_range;
        desc_table_id <= table_identity;
        desc_flags    <= {3'd0, hop_ping_start, 2'd0, hop_invalid, hop_transition,
                          mask_crc, mask_blank};
      end else if (align_valid) begin
        block_blank <= block_blank | align_blank;
        block_crc   <= block_crc | align_crc;
      end
    end
  end

endmodule
