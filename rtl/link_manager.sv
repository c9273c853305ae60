// ============================================================================
// link_manager.sv
// Board link loss detection, tap scan and relock
// ============================================================================

module link_manager #(
  parameter int TAPS              = 128,
  parameter int SETTLE_CYCLES     = 128,
  parameter int OBSERVE_CYCLES    = 1280,
  parameter int PASS_FRAMES       = 30,
  parameter int CLOCK_WAIT_CYCLES = 256,
  parameter int WATCHDOG_CYCLES   = 32,
  parameter int SILENCE_CYCLES    = 180,
  parameter int CHECK_SAMPLES     = 16,
  parameter int TAG_BAD_LIMIT     = 4,
  parameter int SYNC_ATTEMPTS     = 3
) (
  input  logic        clk,
  input  logic        rst,

  // ---- Receiver status, already in clk ----
  input  logic        link_beat,
  input  logic [3:0]  frame_good,
  input  logic [3:0]  frame_crc_bad,

  // ---- Tag check from the alignment reader ----
  input  logic        check_valid,
  input  logic [7:0]  check_sample,
  input  logic        check_tag_ok,
  input  logic        check_tag_bad,

  // ---- Timebase sync output ----
  input  logic        tb_sync,

  // ---- Register control ----
  input  logic        force_relock,

  // ---- Receiver control, registered ----
  output logic        eclk_stop,
  output logic        io_rst,
  output logic        link_rst_req,
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic        delay_direction,

  // ---- Status ----
  output logic        locked,
  output logic        lost,
  output logic [7:0]  relock_count,
  output logic [15:0] crc_error_count
);

  // ==========================================================================
  // Shared inputs
  // ==========================================================================

  // The tag check and the sync come from one place to all four managers,
  // which sit next to their boards on both sides of the die. Each manager
  // registers them first, and keep stops synthesis from merging the copies.
  logic       check_valid_q;
  logic [7:0] check_sample_q;
  logic       check_tag_ok_q;
  logic       check_tag_bad_q;
  logic       tb_sync_q;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_valid_q <= 1'b0;
      tb_sync_q     <= 1'b0;
    end else begin
      check_valid_q <= check_valid;
      tb_sync_q     <= tb_sync;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    check_sample_q  <= check_sample;
    check_tag_ok_q  <= check_tag_ok;
    check_tag_bad_q <= check_tag_bad;
  end

  // Check decode
  logic check_step;
  logic check_first;
  logic check_ok;
  logic check_bad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_step <= 1'b0;
    end else begin
      check_step <= check_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    check_first <= check_sample_q == 8'd0;
    check_ok    <= check_tag_ok_q;
    check_bad   <= check_tag_bad_q;
  end

  // ==========================================================================
  // States
  // ==========================================================================

  // One-hot, one bit per state
  localparam int ST_IO_RESET    = 0;
  localparam int ST_CLOCK_WAIT  = 1;
  localparam int ST_SCAN_LOAD   = 2;
  localparam int ST_SETTLE      = 3;
  localparam int ST_OBSERVE     = 4;
  localparam int ST_RECORD      = 5;
  localparam int ST_SCAN_MOVE   = 6;
  localparam int ST_CENTRE_LOAD = 7;
  localparam int ST_CENTRE_MOVE = 8;
  localparam int ST_SYNC_WAIT   = 9;
  localparam int ST_COUNT_CHECK = 10;
  localparam int ST_LOCKED      = 11;
  localparam int STATES         = 12;

  localparam logic [6:0] LAST_TAP = 7'(TAPS - 1);

  // The timer only has to reach the longest wait (24 cycles of I/O reset at
  // the least), and every good-frame count stops at the pass level.
  function automatic int longest_wait();
    int cycles;
    cycles = 24;
    if (CLOCK_WAIT_CYCLES > cycles) cycles = CLOCK_WAIT_CYCLES;
    if (SETTLE_CYCLES > cycles)     cycles = SETTLE_CYCLES;
    if (OBSERVE_CYCLES > cycles)    cycles = OBSERVE_CYCLES;
    return cycles;
  endfunction

  localparam int TIMER_W = $clog2(longest_wait() + 1);
  localparam int GOOD_W  = $clog2(PASS_FRAMES + 1);

  // ==========================================================================
  // Clock watchdog and frame silence
  // ==========================================================================

  // The flags are registered from the next counter values, and each counter
  // has a second flag for one cycle before its limit. A loss is still seen
  // after exactly 32 and 180 cycles.
  logic       beat_prev;
  logic       beat_same;
  logic [5:0] beat_idle;
  logic       dead_soon;
  logic       clock_dead;
  logic       dead_next;

  logic [3:0][7:0] silence;
  logic [3:0]      silent_soon;
  logic [3:0]      silent;
  logic [3:0]      silent_next;
  logic            fault;

  always_comb begin
    beat_same = link_beat == beat_prev;
    dead_next = beat_same && (clock_dead || dead_soon);
    for (int l = 0; l < 4; l++)
      silent_next[l] = !frame_good[l] && (silent[l] || silent_soon[l]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_prev   <= 1'b0;
      beat_idle   <= '0;
      dead_soon   <= 1'b0;
      clock_dead  <= 1'b0;
      silence     <= '0;
      silent_soon <= '0;
      silent      <= '0;
      fault       <= 1'b0;
    end else begin
      beat_prev <= link_beat;
      if (!beat_same)       beat_idle <= '0;
      else if (!clock_dead) beat_idle <= beat_idle + 6'd1;
      dead_soon  <= beat_same && !clock_dead && beat_idle == 6'(WATCHDOG_CYCLES - 2);
      clock_dead <= dead_next;

      for (int l = 0; l < 4; l++) begin
        if (frame_good[l])   silence[l] <= '0;
        else if (!silent[l]) silence[l] <= silence[l] + 8'd1;
        silent_soon[l] <= !frame_good[l] && !silent[l] && silence[l] == 8'(SILENCE_CYCLES - 2);
      end
      silent <= silent_next;
      fault  <= dead_next || |silent_next;
    end
  end

  // ==========================================================================
  // Relock sequence
  // ==========================================================================

  logic [STATES-1:0]       state;
  logic [STATES-1:0]       state_next;
  logic                    io_reset_prev;
  logic [TIMER_W-1:0]      timer;
  logic                    scanning;
  logic [6:0]              tap;
  logic [3:0][GOOD_W-1:0]  good_count;
  logic [3:0]              bad_seen;
  logic [3:0][6:0]         run_start;
  logic [3:0][7:0]         run_len;
  logic [3:0][6:0]         best_start;
  logic [3:0][7:0]         best_len;
  logic [3:0][6:0]         centre;
  logic [3:0]              centre_done;
  logic                    sync_prev;
  logic                    check_armed;
  logic [4:0]              ok_run;
  logic [1:0]              sync_attempt;
  logic [2:0]              tag_bad_run;
  logic                    force_q;
  logic                    force_prev;
  logic                    locked_loss;
  logic [2:0]              crc_events;
  logic [16:0]             crc_sum;

  // Conditions registered a cycle ahead of their use. Each operand is
  // steady for at least one cycle before the state that reads the flag.
  logic                    end_step;
  logic                    release_io;
  logic                    end_io_reset;
  logic                    end_clock_wait;
  logic                    end_settle;
  logic                    end_observe;
  logic                    centre_ready;
  logic                    observe_fail;
  logic                    centre_fail;
  logic                    check_passed;
  logic                    check_retry;
  logic                    check_abort;
  logic [3:0]              pass;
  logic [3:0]              pass_next;
  logic                    tap_last;
  logic                    window_missing;
  logic [3:0]              centred;

  // ---- Transitions ----
  logic io_entry;
  logic leave_io;
  logic leave_clock;
  logic leave_load;
  logic leave_settle;
  logic leave_observe;
  logic leave_move;
  logic leave_centre_load;
  logic leave_centre;
  logic sync_edge;
  logic check_event;
  logic check_pass;
  logic check_fail;
  logic last_attempt;
  logic loss;
  logic restart;
  logic timer_clear;

  always_comb begin
    io_entry          = state[ST_IO_RESET] && !io_reset_prev;
    leave_io          = state[ST_IO_RESET] && end_io_reset;
    leave_clock       = state[ST_CLOCK_WAIT] && end_clock_wait;
    leave_load        = state[ST_SCAN_LOAD] && end_step;
    leave_settle      = state[ST_SETTLE] && end_settle;
    leave_observe     = state[ST_OBSERVE] && end_observe;
    leave_move        = state[ST_SCAN_MOVE] && end_step;
    leave_centre_load = state[ST_CENTRE_LOAD] && end_step;
    leave_centre      = state[ST_CENTRE_MOVE] && centre_ready;

    for (int l = 0; l < 4; l++)
      pass_next[l] = good_count[l] == GOOD_W'(PASS_FRAMES) && !bad_seen[l];

    sync_edge    = tb_sync_q && !sync_prev;
    check_event  = check_step && (check_armed || check_first);
    check_pass   = check_event && check_ok && ok_run == 5'(CHECK_SAMPLES - 1);
    check_fail   = check_event && !check_ok;
    last_attempt = sync_attempt == 2'(SYNC_ATTEMPTS - 1);
    loss         = fault || locked_loss;

    restart = (state[ST_LOCKED] && loss)
           || ((state[ST_SYNC_WAIT] || state[ST_COUNT_CHECK]) && fault)
           || (|state[ST_CENTRE_MOVE:ST_SCAN_LOAD] && clock_dead)
           || check_abort || observe_fail || centre_fail;

    // A flag seen outside its own state can only follow a restart, and the
    // timer load at the I/O reset entry overrides the clear.
    timer_clear = end_io_reset || end_clock_wait || end_step || end_settle || end_observe
               || centre_ready || state[ST_RECORD] || (state[ST_CLOCK_WAIT] && clock_dead);

    state_next[ST_IO_RESET]    = state[ST_IO_RESET] && !leave_io;
    state_next[ST_CLOCK_WAIT]  = leave_io || (state[ST_CLOCK_WAIT] && !leave_clock);
    state_next[ST_SCAN_LOAD]   = leave_clock || (state[ST_SCAN_LOAD] && !leave_load);
    state_next[ST_SETTLE]      = leave_load || leave_move || leave_centre
                              || (state[ST_SETTLE] && !leave_settle);
    state_next[ST_OBSERVE]     = leave_settle || (state[ST_OBSERVE] && !leave_observe);
    state_next[ST_RECORD]      = leave_observe;
    state_next[ST_SCAN_MOVE]   = (state[ST_RECORD] && scanning && !tap_last)
                              || (state[ST_SCAN_MOVE] && !leave_move);
    state_next[ST_CENTRE_LOAD] = (state[ST_RECORD] && scanning && tap_last)
                              || (state[ST_CENTRE_LOAD] && !leave_centre_load);
    state_next[ST_CENTRE_MOVE] = leave_centre_load || (state[ST_CENTRE_MOVE] && !leave_centre);
    state_next[ST_SYNC_WAIT]   = (state[ST_RECORD] && !scanning)
                              || (state[ST_SYNC_WAIT] && !sync_edge)
                              || (state[ST_COUNT_CHECK] && check_retry);
    state_next[ST_COUNT_CHECK] = (state[ST_SYNC_WAIT] && sync_edge)
                              || (state[ST_COUNT_CHECK] && !check_passed && !check_retry);
    state_next[ST_LOCKED]      = (state[ST_COUNT_CHECK] && check_passed) || state[ST_LOCKED];
    if (restart)
      state_next = STATES'(1) << ST_IO_RESET;

    crc_sum = {1'b0, crc_error_count} + 17'(crc_events);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= STATES'(1) << ST_IO_RESET;
      io_reset_prev   <= 1'b1;
      timer           <= '0;
      end_step        <= 1'b0;
      release_io      <= 1'b0;
      end_io_reset    <= 1'b0;
      end_clock_wait  <= 1'b0;
      end_settle      <= 1'b0;
      end_observe     <= 1'b0;
      centre_ready    <= 1'b0;
      observe_fail    <= 1'b0;
      centre_fail     <= 1'b0;
      check_passed    <= 1'b0;
      check_retry     <= 1'b0;
      check_abort     <= 1'b0;
      pass            <= '0;
      tap_last        <= 1'b0;
      window_missing  <= 1'b0;
      centred         <= '0;
      scanning        <= 1'b1;
      tap             <= '0;
      good_count      <= '0;
      bad_seen        <= '0;
      run_start       <= '0;
      run_len         <= '0;
      best_start      <= '0;
      best_len        <= '0;
      centre_done     <= '0;
      centre          <= '0;
      sync_prev       <= 1'b0;
      check_armed     <= 1'b0;
      ok_run          <= '0;
      sync_attempt    <= '0;
      tag_bad_run     <= '0;
      force_q         <= 1'b0;
      force_prev      <= 1'b0;
      locked_loss     <= 1'b0;
      crc_events      <= '0;
      eclk_stop       <= 1'b1;
      io_rst          <= 1'b1;
      link_rst_req    <= 1'b1;
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      locked          <= 1'b0;
      lost            <= 1'b1;
      relock_count    <= '0;
      crc_error_count <= '0;
    end else begin
      state         <= state_next;
      io_reset_prev <= state[ST_IO_RESET];
      sync_prev     <= tb_sync_q;
      // The forced relock comes from the register engine in the middle of the
      // die, so it is registered before it reaches the loss logic.
      force_q    <= force_relock;
      force_prev <= force_q;

      // ---- Timer and its compares ----
      if (io_entry)         timer <= TIMER_W'(1);
      else if (timer_clear) timer <= '0;
      else                  timer <= timer + 1'b1;

      // Each flag is set from its own state only, so the next cycle sees it
      // in that state or in the I/O reset entry that a restart made. A dead
      // clock restarts the clock wait timer and drops that flag too.
      end_step       <= (state[ST_SCAN_LOAD] || state[ST_SCAN_MOVE] || state[ST_CENTRE_LOAD])
                     && timer == TIMER_W'(2);
      release_io     <= state[ST_IO_RESET] && !io_entry && timer == TIMER_W'(15);
      end_io_reset   <= state[ST_IO_RESET] && !io_entry && timer == TIMER_W'(23);
      end_clock_wait <= state[ST_CLOCK_WAIT] && !clock_dead
                     && timer == TIMER_W'(CLOCK_WAIT_CYCLES - 1);
      end_settle     <= state[ST_SETTLE] && timer == TIMER_W'(SETTLE_CYCLES - 1);
      end_observe    <= state[ST_OBSERVE] && timer == TIMER_W'(OBSERVE_CYCLES - 1);
      centre_ready   <= state[ST_CENTRE_MOVE] && timer[1:0] == 2'd0 && &centred;

      // ---- Frame counts and scan compares ----
      for (int l = 0; l < 4; l++) begin
        if (frame_good[l] && good_count[l] != GOOD_W'(PASS_FRAMES)) good_count[l] <= good_count[l] + 1'b1;
        if (frame_crc_bad[l])                         bad_seen[l]   <= 1'b1;
        pass[l]    <= pass_next[l];
        centred[l] <= centre_done[l] || tap == centre[l];
      end
      tap_last       <= tap == LAST_TAP;
      window_missing <= best_len[0] == 8'd0 || best_len[1] == 8'd0
                     || best_len[2] == 8'd0 || best_len[3] == 8'd0;

      // ---- Decisions registered for the next cycle ----
      observe_fail <= state[ST_OBSERVE] && end_observe && !scanning && !(&pass_next);
      centre_fail  <= state[ST_CENTRE_LOAD] && timer == TIMER_W'(2) && window_missing;
      check_passed <= state[ST_COUNT_CHECK] && check_pass;
      check_retry  <= state[ST_COUNT_CHECK] && check_fail && !last_attempt;
      check_abort  <= state[ST_COUNT_CHECK] && check_fail && last_attempt;

      // ---- Losses found while locked ----
      locked_loss <= state[ST_LOCKED]
                  && ((check_step && check_bad && tag_bad_run == 3'(TAG_BAD_LIMIT - 1))
                   || (force_q && !force_prev));
      crc_events  <= state[ST_LOCKED] ? 3'(frame_crc_bad[0]) + 3'(frame_crc_bad[1])
                                      + 3'(frame_crc_bad[2]) + 3'(frame_crc_bad[3]) : 3'd0;
      crc_error_count <= crc_sum[16] ? 16'hFFFF : crc_sum[15:0];

      case (1'b1)
        // ---- Stop the edge clock, reset divider and gearing ----
        state[ST_IO_RESET]: begin
          if (io_entry)        io_rst <= 1'b1;
          else if (release_io) io_rst <= 1'b0;
          locked       <= 1'b0;
          lost         <= 1'b1;
          link_rst_req <= 1'b1;
          eclk_stop    <= !leave_io;
          delay_move   <= '0;
          sync_attempt <= '0;
        end

        // ---- Link clock must run before the fabric leaves reset ----
        state[ST_CLOCK_WAIT]: begin
          link_rst_req <= 1'b0;
        end

        // ---- Tap scan ----
        state[ST_SCAN_LOAD]: begin
          delay_loadn     <= end_step ? '1 : '0;
          delay_direction <= 1'b0;
          tap             <= '0;
          run_len         <= '0;
          best_len        <= '0;
          scanning        <= 1'b1;
        end

        state[ST_SETTLE]: begin
          if (end_settle) begin
            good_count <= '0;
            bad_seen   <= '0;
          end
        end

        // The window's pass flags are registered, so the tap result is
        // taken one cycle after the window ends.
        state[ST_RECORD]: begin
          if (scanning) begin
            for (int l = 0; l < 4; l++) begin
              if (pass[l]) begin
                if (run_len[l] == 8'd0) run_start[l] <= tap;
                run_len[l] <= run_len[l] + 8'd1;
                if (run_len[l] >= best_len[l]) begin
                  best_len[l]   <= run_len[l] + 8'd1;
                  best_start[l] <= (run_len[l] == 8'd0) ? tap : run_start[l];
                end
              end else begin
                run_len[l] <= '0;
              end
            end
          end
        end

        state[ST_SCAN_MOVE]: begin
          delay_move <= timer[1] ? 4'h0 : 4'hF;
          if (end_step) tap <= tap + 7'd1;
        end

        // ---- Move every lane to the middle of its widest passing run ----
        state[ST_CENTRE_LOAD]: begin
          delay_loadn <= end_step ? '1 : '0;
          tap         <= '0;
          centre_done <= '0;
          for (int l = 0; l < 4; l++)
            centre[l] <= best_start[l] + 7'(best_len[l] >> 1);
        end

        // The tap steps in phase 2, so the registered centred flags are
        // current again by phase 0.
        state[ST_CENTRE_MOVE]: begin
          case (timer[1:0])
            2'd0: delay_move <= ~centred;
            2'd2: begin
              delay_move  <= '0;
              tap         <= tap + 7'd1;
              centre_done <= centred;
            end
            default: ;
          endcase
          if (leave_centre) begin
            scanning <= 1'b0;
          end
        end

        // ---- Board counter check against n_rt after a fresh sync ----
        state[ST_SYNC_WAIT]: begin
          check_armed <= 1'b0;
          ok_run      <= '0;
        end

        // The first sample that the fresh sync restarted is the next one
        // read with counter 0.
        state[ST_COUNT_CHECK]: begin
          if (check_event) begin
            check_armed <= 1'b1;
            if (check_ok) begin
              ok_run <= ok_run + 5'd1;
              if (check_pass) begin
                sync_attempt <= '0;
                tag_bad_run  <= '0;
              end
            end else begin
              sync_attempt <= sync_attempt + 2'd1;
            end
          end
        end

        // ---- Normal operation ----
        state[ST_LOCKED]: begin
          locked <= !loss;
          lost   <= loss;

          if (check_step) begin
            if (check_bad)     tag_bad_run <= tag_bad_run + 3'd1;
            else if (check_ok) tag_bad_run <= '0;
          end

          if (loss && relock_count != 8'hFF) relock_count <= relock_count + 8'd1;
        end

        default: ;
      endcase
    end
  end

endmodule
