// ============================================================================
// link_core.sv
// Board receiver fabric from gearing to alignment buffer
// ============================================================================

module link_core #(
  parameter int LANES = 4
) (
  // ---- Link domain ----
  input  logic                  clk_link,
  input  logic                  link_rst,
  input  logic [LANES-1:0][3:0] lane_bits,

  // ---- Processing domain ----
  input  logic                  clk_proc,
  input  logic                  proc_rst,
  input  logic [9:0]            rd_addr,
  output logic [17:0]           rd_data,
  output logic [7:0]            complete_ptr,
  output logic                  complete_valid,
  output logic                  link_beat,
  output logic [LANES-1:0]      frame_good,
  output logic [LANES-1:0]      frame_crc_bad
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_crc_good;
  logic [LANES-1:0][7:0]   lane_counter;
  logic [LANES-1:0][95:0]  lane_field;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    link_lane lane (
      .clk            (clk_link),
      .rst            (link_rst),
      .bits           (lane_bits[l]),
      .frame_valid    (lane_valid[l]),
      .frame_crc_good (lane_crc_good[l]),
      .frame_counter  (lane_counter[l]),
      .frame_field    (lane_field[l])
    );
  end

  // ==========================================================================
  // Lane writers
  // ==========================================================================

  // Every lane has its own buffer and writer, so the four lanes of a sample
  // are written in parallel and the complete pointer follows the last frame
  // by the eight writes of one lane. A frame with a bad CRC goes to the slot
  // after the lane's previous frame, because its own counter cannot be
  // trusted. Before the first good frame there is no such slot and the frame
  // is dropped.
  logic [LANES-1:0]        write_busy;
  logic [LANES-1:0][2:0]   write_elem;
  logic [LANES-1:0]        write_last;
  logic [LANES-1:0]        accept;
  logic [LANES-1:0][7:0]   frame_slot;
  logic [LANES-1:0][7:0]   expected;
  logic [LANES-1:0]        expected_valid;
  logic [LANES-1:0][7:0]   slot;
  logic [LANES-1:0][7:0]   slot_next;
  logic [LANES-1:0]        slot_good;
  logic [LANES-1:0][95:0]  held_field;
  logic [LANES-1:0][7:0]   lane_ptr;
  logic [LANES-1:0]        lane_ptr_valid;

  logic [LANES-1:0]        wr_en;
  logic [LANES-1:0][7:0]   wr_addr;
  logic [LANES-1:0][15:0]  wr_data;

  // Held fields viewed as eight samples, so each writer picks one with a
  // plain 8-way mux instead of a shifter.
  logic [LANES-1:0][11:0]  write_sample;

  for (genvar l = 0; l < LANES; l++) begin : g_sample
    logic [7:0][11:0] held_samples;

    assign held_samples    = held_field[l];
    assign write_sample[l] = held_samples[write_elem[l]];
  end

  always_ff @(posedge clk_link or posedge link_rst) begin
    if (link_rst) wr_en <= '0;
    else          wr_en <= write_busy;
  end

  // A frame that finds its writer still busy is lost. Frames are at least 40
  // cycles apart and a lane writes in 8, so this cannot happen.
  for (genvar l = 0; l < LANES; l++) begin : g_writer
    assign write_last[l] = write_busy[l] && write_elem[l] == 3'd7;
    assign accept[l]     = lane_valid[l] && !write_busy[l] && (lane_crc_good[l] || expected_valid[l]);
    assign frame_slot[l] = lane_crc_good[l] ? lane_counter[l] : expected[l];

    always_ff @(posedge clk_link or posedge link_rst) begin
      if (link_rst) begin
        write_busy[l]     <= 1'b0;
        write_elem[l]     <= '0;
        expected_valid[l] <= 1'b0;
        lane_ptr[l]       <= '0;
        lane_ptr_valid[l] <= 1'b0;
      end else begin
        if (lane_valid[l] && lane_crc_good[l])
          expected_valid[l] <= 1'b1;

        if (accept[l]) begin
          write_busy[l] <= 1'b1;
          write_elem[l] <= '0;
        end else if (write_last[l]) begin
          write_busy[l] <= 1'b0;
        end else if (write_busy[l]) begin
          write_elem[l] <= write_elem[l] + 3'd1;
        end

        if (write_last[l]) begin
          lane_ptr[l]       <= slot_next[l];
          lane_ptr_valid[l] <= 1'b1;
        end
      end
    end

    // The held values are only read while the writer is busy, so they have
    // no reset and the link reset stays off the 384 field registers.
    always_ff @(posedge clk_link) begin
      if (lane_valid[l])
        expected[l] <= frame_slot[l] + 8'd1;

      if (accept[l]) begin
        slot[l]       <= frame_slot[l];
        slot_next[l]  <= frame_slot[l] + 8'd1;
        slot_good[l]  <= lane_crc_good[l];
        held_field[l] <= lane_field[l];
      end

      if (write_busy[l]) begin
        wr_addr[l] <= {slot[l][4:0], write_elem[l]};
        wr_data[l] <= {slot_good[l], slot[l][7:5], write_sample[l]};
      end
    end
  end

  // ==========================================================================
  // Alignment buffer
  // ==========================================================================

  // The reader sits in the middle of the die and the buffers at the banks, so
  // the address is registered again next to the block RAMs. Every board takes
  // the same address, and the keep attribute stops Yosys from merging the
  // four boards' copies into one register that spans the die.
  logic [9:0]             rd_addr_q;
  logic [1:0]             lane_sel_q;
  logic [1:0]             lane_sel_qq;
  logic [LANES-1:0][15:0] lane_q;

  (* keep *)
  always_ff @(posedge clk_proc) begin
    rd_addr_q <= rd_addr;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    bram_sdp #(
      .WIDTH  (16),
      .ADDR_W (8)
    ) u_ram (
      .wr_clk  (clk_link),
      .wr_en   (wr_en[l]),
      .wr_addr (wr_addr[l]),
      .wr_data (wr_data[l]),
      .rd_clk  (clk_proc),
      .rd_addr ({rd_addr_q[9:5], rd_addr_q[2:0]}),
      .rd_data (lane_q[l])
    );
  end

  // Lane select, in step with the block RAM read and its output register
  always_ff @(posedge clk_proc) begin
    lane_sel_q  <= rd_addr_q[4:3];
    lane_sel_qq <= lane_sel_q;
    rd_data     <= {2'b00, lane_q[lane_sel_qq]};
  end

  // ==========================================================================
  // Complete pointer
  // ==========================================================================

  // The slowest lane sets the pointer. Lanes are within a few samples of one
  // another, so the minimum is taken on differences to lane 0, in four
  // register stages that only delay the pointer. The published pointer then
  // steps by one per cycle toward it, which keeps the Gray crossing legal
  // across frame drops and counter restarts.
  logic [LANES-1:1][7:0] spread;
  logic [7:0]            base;
  logic                  base_valid;
  logic signed [7:0]     lag_low;
  logic signed [7:0]     lag_high;
  logic [7:0]            base_q;
  logic                  base_valid_q;
  logic signed [7:0]     lag_min;
  logic [7:0]            base_qq;
  logic                  base_valid_qq;
  logic [7:0]            target;
  logic                  target_valid;
  logic [7:0]            published;
  logic                  published_valid;

  function automatic logic signed [7:0] smin(input logic signed [7:0] a, input logic signed [7:0] b);
    return (a < b) ? a : b;
  endfunction

  always_ff @(posedge clk_link or posedge link_rst) begin
    if (link_rst) begin
      spread          <= '0;
      base            <= '0;
      base_valid      <= 1'b0;
      lag_low         <= '0;
      lag_high        <= '0;
      base_q          <= '0;
      base_valid_q    <= 1'b0;
      lag_min         <= '0;
      base_qq         <= '0;
      base_valid_qq   <= 1'b0;
      target          <= '0;
      target_valid    <= 1'b0;
      published       <= '0;
      published_valid <= 1'b0;
    end else begin
      for (int l = 1; l < LANES; l++)
        spread[l] <= lane_ptr[l] - lane_ptr[0];
      base       <= lane_ptr[0];
      base_valid <= &lane_ptr_valid;

      lag_low      <= smin(8'sd0, $signed(spread[1]));
      lag_high     <= smin($signed(spread[2]), $signed(spread[3]));
      base_q       <= base;
      base_valid_q <= base_valid;

      lag_min       <= smin(lag_low, lag_high);
      base_qq       <= base_q;
      base_valid_qq <= base_valid_q;

      target        <= base_qq + 8'(lag_min);
      target_valid  <= base_valid_qq;

      if (target_valid && published != target)
        published <= published + 8'd1;
      if (target_valid && published == target)
        published_valid <= 1'b1;
    end
  end

  sync_gray #(
    .WIDTH (8)
  ) complete_sync (
    .src_clk (clk_link),
    .src_rst (link_rst),
    .src_bin (published),
    .dst_clk (clk_proc),
    .dst_rst (proc_rst),
    .dst_bin (complete_ptr)
  );

  // ==========================================================================
  // Status toggles
  // ==========================================================================

  logic [2:0]       beat_count;
  logic             beat;
  logic [LANES-1:0] good_toggle;
  logic [LANES-1:0] bad_toggle;

  always_ff @(posedge clk_link or posedge link_rst) begin
    if (link_rst) begin
      beat_count  <= '0;
      beat        <= 1'b0;
      good_toggle <= '0;
      bad_toggle  <= '0;
    end else begin
      beat_count  <= beat_count + 3'd1;
      if (beat_count == 3'd7) beat <= ~beat;
      good_toggle <= good_toggle ^ (lane_valid & lane_crc_good);
      bad_toggle  <= bad_toggle ^ (lane_valid & ~lane_crc_good);
    end
  end

  logic [2*LANES+1:0] status_sync;
  logic [2*LANES-1:0] toggle_prev;

  sync_bit #(
    .WIDTH (2 * LANES + 2)
  ) status_bits (
    .clk (clk_proc),
    .rst (proc_rst),
    .d   ({published_valid, beat, bad_toggle, good_toggle}),
    .q   (status_sync)
  );

  always_ff @(posedge clk_proc or posedge proc_rst) begin
    if (proc_rst) begin
      toggle_prev   <= '0;
      frame_good    <= '0;
      frame_crc_bad <= '0;
    end else begin
      toggle_prev   <= status_sync[2*LANES-1:0];
      frame_good    <= status_sync[LANES-1:0] ^ toggle_prev[LANES-1:0];
      frame_crc_bad <= status_sync[2*LANES-1:LANES] ^ toggle_prev[2*LANES-1:LANES];
    end
  end

  assign link_beat      = status_sync[2*LANES];
  assign complete_valid = status_sync[2*LANES+1];

endmodule
