// ============================================================================
// tb_link_rx.sv
// Four link receivers against board drivers
// ============================================================================

`timescale 1ps / 1ps

module tb_link_rx;

  import fls_pkg::*;

  localparam longint MS_PS        = 64'd1_000_000_000;
  localparam longint RELOCK_PS    = 10 * MS_PS;
  localparam int     LOST_BOARD   = 2;
  localparam int     CLOCK_BOARD  = 1;
  localparam longint OUTAGE_PS    = 100_000_000;
  localparam int     ERROR_AFTER  = 100;
  localparam int     OUTAGE_AFTER = 250;
  localparam int     TAIL_SAMPLES = 400;
  localparam int     TAG_BOARD    = 0;
  localparam int     FORCE_BOARD  = 3;
  localparam int     TAG_AFTER    = 100;
  localparam int     FORCE_AFTER  = 64;

  // ==========================================================================
  // Processing clock, reset and timebase
  // ==========================================================================

  logic clk_proc;
  logic proc_rst;

  initial begin
    clk_proc = 1'b0;
    forever #5000 clk_proc = ~clk_proc;
  end

  initial begin
    proc_rst = 1'b1;
    repeat (20) @(posedge clk_proc);
    proc_rst <= 1'b0;
  end

  logic [5:0]  tb_cycle;
  logic [31:0] tb_n_rt;
  logic [31:0] tb_sample;
  logic        tb_ref;
  logic        tb_sync;

  timebase timing (
    .clk       (clk_proc),
    .rst       (proc_rst),
    .tb_cycle  (tb_cycle),
    .tb_n_rt   (tb_n_rt),
    .tb_sample (tb_sample),
    .tb_ref    (tb_ref),
    .tb_sync   (tb_sync)
  );

  // Reference edge 1 is the first rising edge after reset (sample 0, cycle 10)
  longint edge0_ps;

  initial begin
    edge0_ps = 0;
    @(negedge proc_rst);
    @(posedge tb_ref);
    edge0_ps = $time - 100000;
  end

  // ==========================================================================
  // Boards and receivers
  // ==========================================================================

  logic [3:0]       link_fault;
  logic [3:0]       clock_fault;
  longint           error_stamp [4];
  int               error_lane  [4];
  int               error_bit   [4];
  longint           bad_tag_stamp [4];
  logic [3:0]       force_relock;

  logic [3:0]       pad_clk;
  logic [3:0][3:0]  pad_lane;

  logic [3:0]            eclk_stop, io_rst, link_rst_req, delay_direction;
  logic [3:0][3:0]       delay_loadn, delay_move;
  logic [9:0]            rd_addr;
  logic [3:0][17:0]      rd_data;
  logic [3:0][7:0]       complete_ptr;
  logic [3:0]            complete_valid;
  logic [3:0]            link_beat;
  logic [3:0][3:0]       frame_good, frame_crc_bad;
  logic [3:0]            locked, lost;
  logic [3:0][7:0]       relock_count;
  logic [3:0][15:0]      crc_error_count;

  logic                  check_valid;
  logic [31:0]           check_sample;
  logic [3:0]            check_tag_ok, check_tag_bad;

  initial begin
    link_fault  = '0;
    clock_fault = '0;
    for (int b = 0; b < 4; b++) begin
      error_stamp[b] = -1;
      error_lane[b]  = 0;
      error_bit[b]   = 0;
      bad_tag_stamp[b] = -1;
    end
    force_relock = '0;
  end

  // Divider phases 0 to 3, cables 3 to 27 ns with sync skew up to 27 ns,
  // lane skew up to 7.4 ns, 60 ps jitter and 300 ps of wander
  link_board_model #(.BOARD(0), .DIVIDER_PHASE(2), .CABLE_REF_PS(3000),  .CABLE_SYNC_PS(30000),
                     .CLOCK_PHASE_PS(7100), .SKEW0_PS(0), .SKEW1_PS(700), .SKEW2_PS(3100), .SKEW3_PS(7400),
                     .JITTER_PS(60), .WANDER_PS(300), .SEED(11))
    board0 (.ref_in(tb_ref), .sync_in(tb_sync), .edge0_ps(edge0_ps), .link_fault(link_fault[0]),
            .clock_fault(clock_fault[0]), .error_stamp(error_stamp[0]), .error_lane(error_lane[0]),
            .error_bit(error_bit[0]), .bad_tag_stamp(bad_tag_stamp[0]), .pad_clk(pad_clk[0]), .pad_lane(pad_lane[0]));

  link_board_model #(.BOARD(1), .DIVIDER_PHASE(0), .CABLE_REF_PS(11000), .CABLE_SYNC_PS(2000),
                     .CLOCK_PHASE_PS(4300), .SKEW0_PS(1900), .SKEW1_PS(0), .SKEW2_PS(600), .SKEW3_PS(2300),
                     .JITTER_PS(60), .WANDER_PS(300), .SEED(23))
    board1 (.ref_in(tb_ref), .sync_in(tb_sync), .edge0_ps(edge0_ps), .link_fault(link_fault[1]),
            .clock_fault(clock_fault[1]), .error_stamp(error_stamp[1]), .error_lane(error_lane[1]),
            .error_bit(error_bit[1]), .bad_tag_stamp(bad_tag_stamp[1]), .pad_clk(pad_clk[1]), .pad_lane(pad_lane[1]));

  link_board_model #(.BOARD(2), .DIVIDER_PHASE(3), .CABLE_REF_PS(19000), .CABLE_SYNC_PS(25000),
                     .CLOCK_PHASE_PS(9900), .SKEW0_PS(5200), .SKEW1_PS(4100), .SKEW2_PS(0), .SKEW3_PS(1300),
                     .JITTER_PS(60), .WANDER_PS(300), .SEED(37))
    board2 (.ref_in(tb_ref), .sync_in(tb_sync), .edge0_ps(edge0_ps), .link_fault(link_fault[2]),
            .clock_fault(clock_fault[2]), .error_stamp(error_stamp[2]), .error_lane(error_lane[2]),
            .error_bit(error_bit[2]), .bad_tag_stamp(bad_tag_stamp[2]), .pad_clk(pad_clk[2]), .pad_lane(pad_lane[2]));

  link_board_model #(.BOARD(3), .DIVIDER_PHASE(1), .CABLE_REF_PS(27000), .CABLE_SYNC_PS(8000),
                     .CLOCK_PHASE_PS(2600), .SKEW0_PS(300), .SKEW1_PS(2800), .SKEW2_PS(1700), .SKEW3_PS(0),
                     .JITTER_PS(60), .WANDER_PS(300), .SEED(41))
    board3 (.ref_in(tb_ref), .sync_in(tb_sync), .edge0_ps(edge0_ps), .link_fault(link_fault[3]),
            .clock_fault(clock_fault[3]), .error_stamp(error_stamp[3]), .error_lane(error_lane[3]),
            .error_bit(error_bit[3]), .bad_tag_stamp(bad_tag_stamp[3]), .pad_clk(pad_clk[3]), .pad_lane(pad_lane[3]));

  for (genvar b = 0; b < 4; b++) begin : g_board
    link_rx receiver (
      .pad_clk         (pad_clk[b]),
      .pad_lane        (pad_lane[b]),
      .clk_proc        (clk_proc),
      .proc_rst        (proc_rst),
      .eclk_stop       (eclk_stop[b]),
      .io_rst          (io_rst[b]),
      .link_rst_req    (link_rst_req[b]),
      .delay_loadn     (delay_loadn[b]),
      .delay_move      (delay_move[b]),
      .delay_direction (delay_direction[b]),
      .rd_addr         (rd_addr),
      .rd_data         (rd_data[b]),
      .complete_ptr    (complete_ptr[b]),
      .complete_valid  (complete_valid[b]),
      .link_beat       (link_beat[b]),
      .frame_good      (frame_good[b]),
      .frame_crc_bad   (frame_crc_bad[b])
    );

    link_manager manager (
      .clk             (clk_proc),
      .rst             (proc_rst),
      .link_beat       (link_beat[b]),
      .frame_good      (frame_good[b]),
      .frame_crc_bad   (frame_crc_bad[b]),
      .check_valid     (check_valid),
      .check_sample    (check_sample[7:0]),
      .check_tag_ok    (check_tag_ok[b]),
      .check_tag_bad   (check_tag_bad[b]),
      .tb_sync         (tb_sync),
      .force_relock    (force_relock[b]),
      .eclk_stop       (eclk_stop[b]),
      .io_rst          (io_rst[b]),
      .link_rst_req    (link_rst_req[b]),
      .delay_loadn     (delay_loadn[b]),
      .delay_move      (delay_move[b]),
      .delay_direction (delay_direction[b]),
      .locked          (locked[b]),
      .lost            (lost[b]),
      .relock_count    (relock_count[b]),
      .crc_error_count (crc_error_count[b])
    );
  end

  // ==========================================================================
  // Alignment reader
  // ==========================================================================

  logic                   sample_start;
  logic [31:0]            sample_start_n;
  logic                   align_valid;
  logic                   align_first;
  logic [4:0]             align_elem;
  logic [31:0]            align_sample;
  logic [3:0][11:0]       align_data;
  logic [3:0]             align_blank;
  logic [3:0]             align_crc;
  logic                   align_token;

  link_align_read reader (
    .clk            (clk_proc),
    .rst            (proc_rst),
    .tb_cycle       (tb_cycle),
    .tb_sample      (tb_sample),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .complete_ptr   (complete_ptr),
    .complete_valid (complete_valid),
    .board_lost     (lost),
    .sample_start   (sample_start),
    .sample_start_n (sample_start_n),
    .ping_token_in  (1'b0),
    .align_valid    (align_valid),
    .align_first    (align_first),
    .align_elem     (align_elem),
    .align_sample   (align_sample),
    .align_data     (align_data),
    .align_blank    (align_blank),
    .align_crc      (align_crc),
    .align_token    (align_token),
    .check_valid    (check_valid),
    .check_sample   (check_sample),
    .check_tag_ok   (check_tag_ok),
    .check_tag_bad  (check_tag_bad)
  );

  // ==========================================================================
  // Expected samples
  // ==========================================================================

  function automatic logic [11:0] sample_value(input int element, input longint stamp);
    logic [31:0] mix;
    mix = 32'(element) * 32'd2654435761 + 32'(stamp) * 32'd40503 + 32'(stamp >> 3) * 32'd977;
    return mix[11:0];
  endfunction

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  // Per board and sample: any blank, any CRC, any element wrong.
  logic [3:0]  sample_blank, sample_crc, sample_wrong;
  longint      stream_samples;
  longint      stream_errors;
  longint      wrong_elements [4];
  longint      blanked_samples [4];
  longint      crc_samples [4];
  logic [31:0] last_sample;
  logic [4:0]  last_elem;
  logic        stream_started;
  int          first_valid_elem;
  longint      first_valid_sample;

  // Scenario bookkeeping in sample indices
  longint      all_locked_sample;
  longint      all_locked_ps;
  longint      error_sample [4];
  longint      outage_start_sample [4];
  longint      outage_end_ps [4];
  longint      outage_end_sample [4];
  longint      relock_sample [4];
  longint      relock_ps [4];
  longint      late_blank [4];
  longint      stray_crc [4];
  logic [3:0]  error_seen_blank, error_seen_crc;
  longint      error_lane_wrong [4];
  longint      outage_clean [4];

  // Bad tags and forced relock
  event            outage_started;
  logic            tag_armed;
  logic            tag_done;
  logic [3:0]      lost_prev;
  longint          lost_rise_ps [4];
  longint          lost_rise_sample [4];
  longint          first_blank_sample [4];
  longint          tag_sample;
  longint          force_ps;
  logic [3:0][7:0] counts_before;

  initial begin
    stream_samples    = 0;
    stream_errors     = 0;
    stream_started    = 1'b0;
    all_locked_sample = -1;
    all_locked_ps     = -1;
    for (int b = 0; b < 4; b++) begin
      wrong_elements[b]      = 0;
      blanked_samples[b]     = 0;
      crc_samples[b]         = 0;
      error_sample[b]        = -1;
      outage_start_sample[b] = -1;
      outage_end_ps[b]       = -1;
      outage_end_sample[b]   = -1;
      relock_sample[b]       = -1;
      relock_ps[b]           = -1;
      late_blank[b]          = 0;
      stray_crc[b]           = 0;
      error_lane_wrong[b]    = 0;
      outage_clean[b]        = 0;
    end
    error_seen_blank = '0;
    error_seen_crc   = '0;
  end

  function automatic logic in_outage(input int b, input longint n);
    return outage_start_sample[b] >= 0 && n >= outage_start_sample[b]
        && (relock_sample[b] < 0 || n < relock_sample[b]);
  endfunction

  always @(posedge clk_proc) begin
    if (!proc_rst && align_valid) begin

      // continuity of the element stream
      if (!stream_started) begin
        first_valid_elem   = int'(align_elem);
        first_valid_sample = longint'($signed(align_sample));
      end else if (align_first != (align_elem == 5'd0)
                   || (align_elem == 5'd0 ? (align_sample != last_sample + 32'd1 || last_elem != 5'd31)
                                          : (align_sample != last_sample || align_elem != last_elem + 5'd1))) begin
        stream_errors++;
        if (stream_errors <= 4)
          $display("INFO  stream break at %0t: sample %0d element %0d after sample %0d element %0d",
                   $time, $signed(align_sample), align_elem, $signed(last_sample), last_elem);
      end
      stream_started = 1'b1;
      last_sample    = align_sample;
      last_elem      = align_elem;

      // every unblanked entry carries the sent sample, every blanked one zero
      if (align_elem == 5'd0) begin
        sample_blank = '0;
        sample_crc   = '0;
        sample_wrong = '0;
      end
      for (int b = 0; b < 4; b++) begin
        logic [11:0] sent;
        sent = sample_value(32 * b + int'(align_elem), 4 * longint'(align_sample));
        if (align_blank[b]) begin
          if (align_data[b] != 12'd0) sample_wrong[b] = 1'b1;
        end else if (align_data[b] != sent) begin
          sample_wrong[b] = 1'b1;
        end
        sample_blank[b] |= align_blank[b];
        sample_crc[b]   |= align_crc[b];
        if (longint'(align_sample) == error_sample[b] && int'(align_elem[4:3]) == error_lane[b]
            && !align_blank[b])
          error_lane_wrong[b]++;
      end

      if (align_elem == 5'd31) begin
        longint n;
        n = longint'(align_sample);
        stream_samples++;
        for (int b = 0; b < 4; b++) begin
          if (sample_wrong[b]) wrong_elements[b]++;
          if (sample_blank[b]) blanked_samples[b]++;
          if (sample_crc[b])   crc_samples[b]++;
          if (all_locked_sample >= 0 && n >= all_locked_sample) begin
            if (n == error_sample[b]) begin
              error_seen_blank[b] = sample_blank[b];
              error_seen_crc[b]   = sample_crc[b];
            end else if (in_outage(b, n)) begin
              if (!sample_blank[b] && outage_end_ps[b] < 0 && n > outage_start_sample[b] + 64)
                outage_clean[b]++;
            end else begin
              if (sample_blank[b]) late_blank[b]++;
              if (sample_crc[b])   stray_crc[b]++;
            end
          end

          // relock: first clean sample after the outage has ended
          if (outage_end_ps[b] >= 0 && relock_sample[b] < 0 && $time > outage_end_ps[b]
              && !sample_blank[b] && !sample_wrong[b]) begin
            relock_sample[b] = n;
            relock_ps[b]     = $time;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  int passed;
  int failed;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) passed++;
    else    failed++;
    $display("%s  %-34s %s", ok ? "PASS" : "FAIL", name, detail);
    $fflush;
  endtask

  task automatic wait_sample(input longint n);
    while (longint'(align_sample) < n || !align_valid) @(posedge clk_proc);
  endtask

  initial begin
    longint start_ps;
    longint lost_detect_ps;
    passed = 0;
    failed = 0;

    // Power-up lock of all four boards
    fork
      begin
        wait (&locked);
      end
      begin
        #(RELOCK_PS);
      end
    join_any
    disable fork;
    all_locked_ps = $time;
    check("power-up lock of four boards", &locked,
          $sformatf("at %0.3f ms", real'($time) / 1.0e9));
    if (!(&locked)) finish_run();

    // Clean traffic from the next whole sample on
    @(posedge clk_proc iff align_valid && align_elem == 5'd0);
    all_locked_sample = longint'(align_sample) + 1;

    // One bit error on board 0 (counter character) and board 3 (sample bits)
    error_sample[0] = all_locked_sample + ERROR_AFTER;
    error_lane[0]   = 1;
    error_bit[0]    = 13;
    error_stamp[0]  = 4 * error_sample[0];
    error_sample[3] = all_locked_sample + ERROR_AFTER + 37;
    error_lane[3]   = 3;
    error_bit[3]    = 87;
    error_stamp[3]  = 4 * error_sample[3];

    // Loss of link on board 2 and of the forwarded clock on board 1, with
    // bad tags on board 0 and a forced relock of board 3 during the outage
    wait_sample(all_locked_sample + OUTAGE_AFTER);
    start_ps = $time;
    outage_start_sample[LOST_BOARD]  = longint'(align_sample);
    outage_start_sample[CLOCK_BOARD] = longint'(align_sample);
    link_fault[LOST_BOARD]   = 1'b1;
    clock_fault[CLOCK_BOARD] = 1'b1;
    -> outage_started;
    lost_detect_ps = -1;
    fork
      begin
        wait (lost[LOST_BOARD] && lost[CLOCK_BOARD]);
        lost_detect_ps = $time;
      end
      #(OUTAGE_PS);
    join
    link_fault[LOST_BOARD]   = 1'b0;
    clock_fault[CLOCK_BOARD] = 1'b0;
    outage_end_ps[LOST_BOARD]  = $time;
    outage_end_ps[CLOCK_BOARD] = $time;
    check("loss declared on both boards", lost_detect_ps >= 0,
          $sformatf("after %0.1f us", real'(lost_detect_ps - start_ps) / 1.0e6));

    // Relock within the limit, then a tail of clean samples
    fork
      wait (relock_ps[LOST_BOARD] >= 0 && relock_ps[CLOCK_BOARD] >= 0);
      #(RELOCK_PS + MS_PS);
    join_any
    disable fork;
    for (int b = 1; b <= 2; b++)
      check($sformatf("board %0d relock time", b),
            relock_ps[b] >= 0 && relock_ps[b] - outage_end_ps[b] < RELOCK_PS,
            relock_ps[b] < 0 ? "never relocked"
                             : $sformatf("%0.3f ms after the signal returned, sample %0d",
                                         real'(relock_ps[b] - outage_end_ps[b]) / 1.0e9, relock_sample[b]));
    fork
      wait (tag_done);
      #(RELOCK_PS + MS_PS);
    join_any
    disable fork;
    check("relock counts, one per board", relock_count[0] == counts_before[0] + 8'd1
          && relock_count[1] == counts_before[1] + 8'd1 && relock_count[2] == counts_before[2] + 8'd1
          && relock_count[3] == counts_before[3] + 8'd1,
          $sformatf("%0d %0d %0d %0d, before %0d %0d %0d %0d", relock_count[0], relock_count[1],
                    relock_count[2], relock_count[3], counts_before[0], counts_before[1],
                    counts_before[2], counts_before[3]));
    if (relock_ps[1] >= 0 && relock_ps[2] >= 0 && tag_done)
      wait_sample(longint'(align_sample) + TAIL_SAMPLES);
    finish_run();
  end

  // ==========================================================================
  // Bad tags and forced relock, clocks running
  // ==========================================================================

  // Both come during the outage of boards 1 and 2, so the four relocks
  // overlap. The published complete pointer steps through a whole turn after
  // the bad counters, so a few samples before the first bad tag read as
  // unwritten.
  localparam int TAG_MARGIN = 16;

  initial begin
    tag_armed = 1'b0;
    tag_done  = 1'b0;
    lost_prev = '1;
    for (int b = 0; b < 4; b++) begin
      lost_rise_ps[b]       = -1;
      lost_rise_sample[b]   = -1;
      first_blank_sample[b] = -1;
    end
  end

  always @(posedge clk_proc) begin
    for (int b = 0; b < 4; b += 3) begin
      if (tag_armed && lost[b] && !lost_prev[b] && lost_rise_ps[b] < 0) begin
        lost_rise_ps[b]     = $time;
        lost_rise_sample[b] = longint'($signed(align_sample));
      end
      if (tag_armed && align_valid && align_blank[b] && first_blank_sample[b] < 0)
        first_blank_sample[b] = longint'($signed(align_sample));
    end
    lost_prev = lost;
  end

  initial begin
    @(outage_started);
    counts_before = relock_count;
    tag_armed = 1'b1;

    // Bad tags on one board
    tag_sample = longint'(align_sample) + TAG_AFTER;
    outage_start_sample[TAG_BOARD] = tag_sample - TAG_MARGIN;
    bad_tag_stamp[TAG_BOARD] = 4 * tag_sample;

    // Forced relock of another a hop later
    wait_sample(tag_sample + FORCE_AFTER);
    outage_start_sample[FORCE_BOARD] = longint'(align_sample);
    force_ps = $time;
    force_relock[FORCE_BOARD] = 1'b1;
    fork
      wait (lost_rise_ps[FORCE_BOARD] >= 0);
      #(MS_PS);
    join_any
    disable fork;

    // The signal stays valid, so relock is timed from the loss, and the
    // first clean sample after it must lie beyond the sample in delivery
    for (int b = 0; b < 4; b += 3)
      if (lost_rise_ps[b] >= 0) outage_end_ps[b] = lost_rise_ps[b] + 2 * 400000;
    check("loss on the fourth bad tag", lost_rise_ps[TAG_BOARD] >= 0 && lost_rise_sample[TAG_BOARD] == tag_sample + 3,
          lost_rise_ps[TAG_BOARD] < 0 ? "never lost"
          : $sformatf("board %0d lost while sample %0d was delivered, bad tags on %0d to %0d, first blank %0d",
                      TAG_BOARD, lost_rise_sample[TAG_BOARD], tag_sample, tag_sample + 3,
                      first_blank_sample[TAG_BOARD]));
    check("loss on the forced relock", lost_rise_ps[FORCE_BOARD] >= force_ps
          && lost_rise_ps[FORCE_BOARD] - force_ps <= 10 * 10000,
          lost_rise_ps[FORCE_BOARD] < 0 ? "never lost"
          : $sformatf("board %0d lost %0d ns after the force while sample %0d was delivered",
                      FORCE_BOARD, (lost_rise_ps[FORCE_BOARD] - force_ps) / 1000,
                      lost_rise_sample[FORCE_BOARD]));

    fork
      wait (relock_ps[TAG_BOARD] >= 0 && relock_ps[FORCE_BOARD] >= 0);
      #(RELOCK_PS + MS_PS);
    join_any
    disable fork;
    check("forced board blanked from the loss", first_blank_sample[FORCE_BOARD] >= lost_rise_sample[FORCE_BOARD]
          && first_blank_sample[FORCE_BOARD] <= lost_rise_sample[FORCE_BOARD] + 1,
          $sformatf("first blank sample %0d, lost while %0d was delivered", first_blank_sample[FORCE_BOARD],
                    lost_rise_sample[FORCE_BOARD]));
    for (int b = 0; b < 4; b += 3)
      check($sformatf("board %0d relock time", b),
            relock_ps[b] >= 0 && lost_rise_ps[b] >= 0 && relock_ps[b] - lost_rise_ps[b] < RELOCK_PS,
            relock_ps[b] < 0 ? "never relocked"
                             : $sformatf("%0.3f ms after the loss, sample %0d",
                                         real'(relock_ps[b] - lost_rise_ps[b]) / 1.0e9, relock_sample[b]));
    tag_done = 1'b1;
  end

  // Neither wait above can exceed the relock limit, so this only catches a
  // stream that stops advancing.
  initial begin
    #(2 * RELOCK_PS + 3 * MS_PS);
    check("scenario finished in time", 1'b0, $sformatf("stopped at %0.3f ms", real'($time) / 1.0e9));
    finish_run();
  end

  task automatic finish_run();
    // Reads run ahead of delivery, so sample -L would need reads issued before
    // the reset ends, and the first whole sample is -L + 1
    check("first sample after reset whole", first_valid_elem == 0 && first_valid_sample == 1 - ALIGN_LATENCY,
          $sformatf("starts at sample %0d element %0d", first_valid_sample, first_valid_elem));
    check("element stream continuous", stream_errors == 0 && stream_samples > 0,
          $sformatf("%0d samples, %0d breaks", stream_samples, stream_errors));
    for (int b = 0; b < 4; b++)
      check($sformatf("board %0d unblanked data equals sent", b), wrong_elements[b] == 0,
            $sformatf("%0d samples wrong, %0d blanked, %0d CRC", wrong_elements[b], blanked_samples[b],
                      crc_samples[b]));
    for (int b = 0; b < 4; b++)
      check($sformatf("board %0d clean outside faults", b), late_blank[b] == 0 && stray_crc[b] == 0,
            $sformatf("%0d blanked, %0d CRC", late_blank[b], stray_crc[b]));
    for (int b = 0; b < 4; b += 3)
      check($sformatf("board %0d bit error flagged", b),
            error_sample[b] >= 0 && error_seen_blank[b] && error_seen_crc[b] && error_lane_wrong[b] == 0,
            $sformatf("sample %0d blank %0b CRC %0b", error_sample[b], error_seen_blank[b], error_seen_crc[b]));
    for (int b = 0; b < 4; b++)
      check($sformatf("board %0d blank until relock", b), outage_clean[b] == 0,
            $sformatf("%0d unblanked samples inside the outage", outage_clean[b]));
    for (int b = 0; b < 4; b++)
      $display("INFO  board %0d relocks %0d CRC errors counted %0d", b, relock_count[b], crc_error_count[b]);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    $finish;
  endtask

endmodule
