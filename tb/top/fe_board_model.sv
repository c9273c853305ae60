// ============================================================================
// fe_board_model.sv
// Front-end board: ADC timing, framing, 8b/10b lanes
// ============================================================================

`timescale 1ps/1ps

`ifndef TB_N_RT
`define TB_N_RT tb_top.dut.u_timebase.tb_n_rt
`endif
`ifndef TB_COMPLETE_PTR
`define TB_COMPLETE_PTR tb_top.dut.link_complete_ptr
`endif

module fe_board_model #(
  parameter int BOARD = 0
) (
  input  logic ref_in,
  input  logic sync_in,
  output logic clk_out,
  output logic [3:0] lane_out
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int cable_ps;
  int latency_slots;
  int jitter_ps;
  int drift_ps;
  int drift_period_ns;
  real ppm;
  longint ppm_period_ns;
  int skew_ps [4];
  int power_phase;
  longint loss_start_ns;
  longint loss_end_ns;
  longint biterr_ns;
  int biterr_lane;
  logic biterr_done;
  longint biterr_sample;
  int biterr_char;
  longint bad_tag_sample;
  int bad_tag_count;
  int bad_tag_offset;
  int bad_tags_sent;
  longint bad_tag_first_ns;
  string sample_file;

  // Room for 1024 hops, which covers a case that runs past a settings load
  localparam int MAX_SAMPLES = 65536;
  logic [383:0] samples [MAX_SAMPLES];
  int num_samples;

  initial begin
    string name;
    cable_ps = 2000 + 1500 * BOARD;
    latency_slots = 400;
    jitter_ps = 40;
    drift_ps = 200;
    drift_period_ns = 50000;
    ppm = 0.0;
    ppm_period_ns = 400000;
    power_phase = BOARD % 4;
    loss_start_ns = -1;
    loss_end_ns = -1;
    biterr_ns = -1;
    biterr_lane = 0;
    biterr_done = 1'b0;
    biterr_sample = -1;
    biterr_char = -1;
    bad_tag_sample = -1;
    bad_tag_count = 4;
    bad_tag_offset = 32;
    bad_tags_sent = 0;
    bad_tag_first_ns = -1;
    for (int lane = 0; lane < 4; lane++) skew_ps[lane] = 150 * lane + 70 * BOARD;

    void'($value$plusargs($sformatf("b%0d_cable_ps=%%d", BOARD), cable_ps));
    void'($value$plusargs($sformatf("b%0d_phase=%%d", BOARD), power_phase));
    void'($value$plusargs($sformatf("b%0d_latency_slots=%%d", BOARD), latency_slots));
    void'($value$plusargs($sformatf("b%0d_loss_start_ns=%%d", BOARD), loss_start_ns));
    void'($value$plusargs($sformatf("b%0d_loss_end_ns=%%d", BOARD), loss_end_ns));
    void'($value$plusargs($sformatf("b%0d_biterr_ns=%%d", BOARD), biterr_ns));
    void'($value$plusargs($sformatf("b%0d_biterr_lane=%%d", BOARD), biterr_lane));
    void'($value$plusargs($sformatf("b%0d_bad_tag_sample=%%d", BOARD), bad_tag_sample));
    void'($value$plusargs($sformatf("b%0d_bad_tags=%%d", BOARD), bad_tag_count));
    void'($value$plusargs($sformatf("b%0d_bad_tag_offset=%%d", BOARD), bad_tag_offset));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("drift_ps=%d", drift_ps));
    void'($value$plusargs($sformatf("b%0d_ppm=%%f", BOARD), ppm));
    void'($value$plusargs($sformatf("b%0d_ppm_period_ns=%%d", BOARD), ppm_period_ns));
    for (int lane = 0; lane < 4; lane++)
      void'($value$plusargs($sformatf("b%0d_skew%0d_ps=%%d", BOARD, lane), skew_ps[lane]));

    for (int n = 0; n < MAX_SAMPLES; n++) samples[n] = '0;
    num_samples = 16384;
    void'($value$plusargs("board_samples=%d", num_samples));
    if (num_samples < 0 || num_samples > MAX_SAMPLES)
      $fatal(1, "board %0d: record of %0d samples, the memory holds %0d", BOARD, num_samples, MAX_SAMPLES);
    if ($value$plusargs($sformatf("b%0d_samples=%%s", BOARD), sample_file)) begin
      $readmemh(sample_file, samples);
    end
  end

  // ==========================================================================
  // Event log
  // ==========================================================================

  // One line per link event, with the sample index it concerns. The file is
  // named by +b<board>_events, or placed beside the timeline otherwise.
  int event_handle;

  function automatic string folder_of(input string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") return path.substr(0, i);
    return "";
  endfunction

  initial begin
    string path;
    string timeline;
    if (!$value$plusargs($sformatf("b%0d_events=%%s", BOARD), path)) begin
      if (!$value$plusargs("timeline=%s", timeline)) timeline = "";
      path = {folder_of(timeline), $sformatf("board%0d_events.txt", BOARD)};
    end
    event_handle = $fopen(path, "w");
    if (event_handle == 0) $fatal(1, "board %0d: cannot open %s", BOARD, path);
    $fdisplay(event_handle, "SETUP 0 %0d %0d %0d", cable_ps, latency_slots, power_phase);
  end

  final $fclose(event_handle);

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================

  // Code groups are returned with bit 0 = a, the first bit on the wire
  function automatic logic [5:0] code6_neg(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_neg(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;
      3'd3: return 4'b1100;  3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] v, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += v[i];
    return count;
  endfunction

  // Returns {disparity_out, code[9:0]} with code written abcdei fghj from the left
  function automatic logic [10:0] encode(input logic [7:0] data, input logic is_k,
                                         input logic rd_positive);
    logic [5:0] six;
    logic [3:0] four;
    logic rd;
    logic [4:0] x;
    logic [2:0] y;
    x = data[4:0];
    y = data[7:5];
    rd = rd_positive;

    if (is_k) six = 6'b001111;
    else      six = code6_neg(x);
    if (rd && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    if (ones({4'b0, six}, 6) != 3) rd = ~rd;

    if (is_k) begin
      four = 4'b0101;
      if (rd) four = ~four;
    end else begin
      four = code4_neg(y);
      if (y == 3'd7 && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                        (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
        four = 4'b0111;
      if (rd && (ones({6'b0, four}, 4) != 2 || four == 4'b1100)) four = ~four;
    end
    if (ones({6'b0, four}, 4) != 2) rd = ~rd;

    return {rd, six, four};
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  logic lane_rd [4];
  logic [159:0] frame_bits [4][$];
  longint frame_start [4][$];
  longint frame_sample [4][$];

  initial for (int lane = 0; lane < 4; lane++) lane_rd[lane] = 1'b0;

  // Line bits of one frame, bit 0 first on the wire
  function automatic logic [160:0] frame_code(input logic [7:0] counter, input logic [95:0] payload,
                                             input logic rd_start);
    logic [7:0] chars [16];
    logic [15:0] crc;
    logic [159:0] bits;
    logic [10:0] coded;
    logic rd;

    chars[0] = 8'hBC;
    chars[1] = counter;
    for (int j = 0; j < 12; j++) chars[2 + j] = payload[8 * j +: 8];
    crc = 16'hFFFF;
    for (int j = 1; j < 14; j++) crc = crc16_byte(crc, chars[j]);
    chars[14] = crc[15:8];
    chars[15] = crc[7:0];

    rd = rd_start;
    for (int c = 0; c < 16; c++) begin
      coded = encode(chars[c], c == 0, rd);
      rd = coded[10];
      for (int i = 0; i < 10; i++) bits[10 * c + i] = coded[9 - i];
    end
    return {rd, bits};
  endfunction

  task automatic push_frame(input int lane, input logic [7:0] counter,
                            input logic [95:0] payload, input longint start_slot,
                            input longint sample_index);
    logic [160:0] coded;

    coded = frame_code(counter, payload, lane_rd[lane]);
    lane_rd[lane] = coded[160];
    frame_bits[lane].push_back(coded[159:0]);
    frame_start[lane].push_back(start_slot);
    frame_sample[lane].push_back(sample_index);
  endtask

  // ==========================================================================
  // ADC timing
  // ==========================================================================

  logic ref_delayed, sync_delayed;
  logic sync_seen;
  int divider;
  logic [7:0] counter;
  longint sample_base;
  longint conversions_since_sync;
  logic synced;
  logic powered;
  longint slot;

  always @(ref_in) ref_delayed <= #(cable_ps) ref_in;
  always @(sync_in) sync_delayed <= #(cable_ps) sync_in;

  initial begin
    divider = 0;
    counter = 8'(37 * BOARD + 11);
    synced = 1'b0;
    sync_seen = 1'b0;
    sample_base = 0;
    conversions_since_sync = 0;
    powered = 1'b1;
  end

  function automatic longint nearest_sync_sample(input longint n_rt);
    return ((n_rt + 128) / 256) * 256;
  endfunction

  longint last_start;
  initial last_start = -1000;

  task automatic convert();
    longint index;
    logic [383:0] word;
    longint start;
    logic [7:0] sent;
    sent = counter;
    if (synced) begin
      index = sample_base + conversions_since_sync;
      word = (index >= 0 && index < num_samples) ? samples[index] : '0;
    end else begin
      word = '0;
    end

    // Bad tags: a good CRC over a counter moved by whole buffer turns
    if (synced && bad_tag_sample >= 0 && index >= bad_tag_sample && bad_tags_sent < bad_tag_count) begin
      sent = counter + 8'(bad_tag_offset);
      if (bad_tags_sent == 0) bad_tag_first_ns = $time / 1000;
      $fdisplay(event_handle, "TAG %0d %0d %0d", $time, index, sent);
      bad_tags_sent++;
    end

    // Keep frames back to back unless the divider phase moved
    start = slot + latency_slots;
    if (start >= last_start + 158 && start <= last_start + 162) start = last_start + 160;
    last_start = start;
    for (int lane = 0; lane < 4; lane++)
      push_frame(lane, sent, word[96 * lane +: 96], start, synced ? index : -1);
  endtask

  // Reference lost: no rising edge for three periods while powered
  localparam longint REFERENCE_TIMEOUT_PS = 300000;
  longint reference_edge_ps;
  logic   reference_running;

  initial begin
    reference_edge_ps = 0;
    reference_running = 1'b0;
  end

  always @(posedge ref_delayed) begin
    reference_edge_ps = $time;
    if (!reference_running) begin
      reference_running = 1'b1;
      $fdisplay(event_handle, "REFERENCE %0d 1 %0d", $time, synced ? sample_base + conversions_since_sync : -1);
    end
  end

  always @(posedge ref_delayed) begin
    if (powered) begin
      if (sync_delayed && !sync_seen) begin
        // Restart on the first edge with sync high, then count from zero
        if (synced && sample_base + conversions_since_sync + 1 != nearest_sync_sample(`TB_N_RT))
          $display("board %0d: sample index drift at sync, %0d against %0d",
                   BOARD, sample_base + conversions_since_sync + 1, nearest_sync_sample(`TB_N_RT));
        if (!synced || sample_base + conversions_since_sync + 1 != nearest_sync_sample(`TB_N_RT))
          $fdisplay(event_handle, "RESTART %0d %0d", $time, nearest_sync_sample(`TB_N_RT));
        divider = 0;
        counter = 8'd0;
        sample_base = nearest_sync_sample(`TB_N_RT);
        conversions_since_sync = 0;
        synced = 1'b1;
        convert();
      end else begin
        divider = (divider + 1) % 4;
        if (divider == power_phase % 4 && !synced) begin
          counter = counter + 8'd1;
          convert();
        end else if (divider == 0 && synced) begin
          counter = counter + 8'd1;
          conversions_since_sync++;
          convert();
        end
      end
      sync_seen = sync_delayed;
    end
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================

  logic [3:0] lane_bit;
  longint edge_count;
  longint last_sent_sample;

  initial last_sent_sample = -1;

  function automatic int wander(input longint time_ps);
    longint phase;
    longint period_ps;
    if (drift_ps == 0) return 0;
    period_ps = longint'(drift_period_ns) * 1000;
    phase = time_ps % period_ps;
    if (phase < period_ps / 2) return int'(-drift_ps + (4 * drift_ps * phase) / period_ps);
    return int'(3 * drift_ps - (4 * drift_ps * phase) / period_ps);
  endfunction

  // The board PLL follows the reference, so its frequency error swings about
  // zero (ppm * cos) and the phase it builds up stays bounded. A lasting
  // offset would slip whole bits against the one-frame-per-sample schedule.
  function automatic longint ppm_phase(input longint time_ps);
    real angle;
    if (ppm == 0.0) return 0;
    angle = 6.283185307179586 * real'(time_ps) / (real'(ppm_period_ns) * 1000.0);
    return longint'(ppm * 1.0e-6 * real'(ppm_period_ns) * 1000.0 / 6.283185307179586 * $sin(angle));
  endfunction

  initial begin
    longint ideal;
    longint target;
    clk_out = 1'b0;
    lane_bit = '0;
    slot = 0;
    edge_count = 0;
    ideal = BOARD * 317 + 100;
    void'($value$plusargs($sformatf("b%0d_clock_start_ps=%%d", BOARD), ideal));
    #(ideal);
    forever begin
      longint now_ns;
      now_ns = $time / 1000;

      if (loss_start_ns >= 0 && now_ns >= loss_start_ns && now_ns < loss_end_ns) begin
        // Board loses power: clock and lanes stop, divider phase is lost
        if (powered) $fdisplay(event_handle, "POWER %0d 0 %0d", $time, last_sent_sample);
        powered = 1'b0;
        synced = 1'b0;
        clk_out = 1'b0;
        lane_bit = '0;
        for (int lane = 0; lane < 4; lane++) begin
          frame_bits[lane].delete();
          frame_start[lane].delete();
          frame_sample[lane].delete();
        end
        #1000;
        ideal = $time;
        continue;
      end
      if (!powered) begin
        powered = 1'b1;
        $fdisplay(event_handle, "POWER %0d 1 -1", $time);
        power_phase = (power_phase + 1) % 4;
        divider = 0;
      end

      if (reference_running && $time - reference_edge_ps > REFERENCE_TIMEOUT_PS) begin
        reference_running = 1'b0;
        $fdisplay(event_handle, "REFERENCE %0d 0 %0d", $time, synced ? sample_base + conversions_since_sync : -1);
      end

      // Edge-aligned DDR: one bit per clock edge
      for (int lane = 0; lane < 4; lane++) begin
        logic [9:0] comma;
        logic value;
        while (frame_bits[lane].size() > 1 && frame_start[lane][1] <= slot) begin
          void'(frame_bits[lane].pop_front());
          void'(frame_start[lane].pop_front());
          void'(frame_sample[lane].pop_front());
        end
        if (frame_bits[lane].size() > 0 && frame_start[lane][0] <= slot &&
            slot < frame_start[lane][0] + 160) begin
          value = frame_bits[lane][0][slot - frame_start[lane][0]];
          if (lane == 3 && slot == frame_start[lane][0] + 159) last_sent_sample = frame_sample[lane][0];
        end else begin
          // Idle comma fill between frames
          comma = ((slot / 10) % 2 == 0) ? 10'b0011111010 : 10'b1100000101;
          value = comma[9 - slot % 10];
        end
        // One bit flipped at the first edge from biterr_ns, inside a frame
        if (biterr_ns >= 0 && !biterr_done && lane == biterr_lane && now_ns >= biterr_ns &&
            frame_bits[lane].size() > 0 && frame_start[lane][0] <= slot &&
            slot < frame_start[lane][0] + 160) begin
          value = ~value;
          biterr_sample = frame_sample[lane][0];
          biterr_char = int'((slot - frame_start[lane][0]) / 10);
          biterr_done = 1'b1;
          $fdisplay(event_handle, "CRC %0d %0d %0d %0d", $time, biterr_sample, lane, biterr_char);
        end
        lane_bit[lane] = value;
      end
      clk_out = ~clk_out;
      slot++;
      edge_count++;

      // Jitter and wander move each edge about its ideal time without accumulating
      ideal += 2500;
      target = ideal + wander(ideal) + ppm_phase(ideal) +
               ((jitter_ps > 0) ? longint'($urandom_range(2 * jitter_ps)) - jitter_ps : 0);
      if (target <= $time) target = $time + 1;
      #(target - $time);
    end
  end

  // Lane skew after the serializer. Each edge gets its own process, because a
  // pending intra-assignment update is dropped by Verilator when the next one
  // is scheduled, which lost bits whenever a skew exceeded one bit period.
  task automatic skew_edge(input int lane, input logic value);
    #(skew_ps[lane]) lane_out[lane] = value;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    always @(lane_bit[lane]) begin
      if (skew_ps[lane] == 0)
        lane_out[lane] = lane_bit[lane];
      else
        fork
          skew_edge(lane, lane_bit[lane]);
        join_none
    end
  end

  // ==========================================================================
  // Receiver pointer watch
  // ==========================================================================

  // The complete pointer of this board's receiver, as the alignment reader
  // takes it, is logged while it steps faster than once a sample period, as
  // after a counter jump or a link reset. When the stepping starts is set by
  // the receiver alone, so the entries it shows as not written are predicted
  // from these records. The change before a burst is logged with the burst.
`ifndef NETLIST_VIEW
  localparam longint POINTER_BURST_PS = 200000;
  logic [7:0] pointer_seen;
  logic [7:0] pointer_value;
  longint     pointer_time;
  logic       pointer_logged;

  assign pointer_seen = `TB_COMPLETE_PTR[BOARD];

  initial begin
    pointer_value = '0;
    pointer_time = -POINTER_BURST_PS;
    pointer_logged = 1'b0;
  end

  always @(pointer_seen) begin
    if ($time - pointer_time < POINTER_BURST_PS) begin
      if (!pointer_logged) $fdisplay(event_handle, "POINTER %0d %0d", pointer_time, pointer_value);
      $fdisplay(event_handle, "POINTER %0d %0d", $time, pointer_seen);
      pointer_logged = 1'b1;
    end else begin
      pointer_logged = 1'b0;
    end
    pointer_time = $time;
    pointer_value = pointer_seen;
  end
`endif

endmodule
