// ============================================================================
// link_board_model.sv
// Front-end board driver for the link receiver testbench
// ============================================================================

`timescale 1ps / 1ps

module link_board_model #(
  parameter int BOARD           = 0,
  parameter int DIVIDER_PHASE   = 0,
  parameter int CABLE_REF_PS    = 5000,
  parameter int CABLE_SYNC_PS   = 5000,
  parameter int CLOCK_PHASE_PS  = 7000,
  parameter int SKEW0_PS        = 0,
  parameter int SKEW1_PS        = 0,
  parameter int SKEW2_PS        = 0,
  parameter int SKEW3_PS        = 0,
  parameter int JITTER_PS       = 0,
  parameter int WANDER_PS       = 0,
  parameter int LATENCY_PERIODS = 2,
  parameter int SEED            = 1
) (
  input  logic        ref_in,
  input  logic        sync_in,
  input  longint      edge0_ps,

  // ---- Faults ----
  input  logic        link_fault,
  input  logic        clock_fault,
  input  longint      error_stamp,
  input  int          error_lane,
  input  int          error_bit,
  input  longint      bad_tag_stamp,

  output logic        pad_clk,
  output logic [3:0]  pad_lane
);

  localparam int REF_PS    = 100000;
  localparam int BIT_PS    = 2500;
  localparam int RING_BITS = 1024;

  // ==========================================================================
  // Cables
  // ==========================================================================

  // The reference cable is a blocking wait and the sync cable a lookup of
  // recorded transitions. A forked delayed assignment per edge gave wrong
  // cable delays in Verilator 5.046.
  longint sync_change_time [8];
  logic   sync_change_value [8];
  int     sync_changes;

  initial sync_changes = 0;

  always @(sync_in) begin
    sync_change_time[sync_changes % 8]  = $time;
    sync_change_value[sync_changes % 8] = sync_in;
    sync_changes++;
  end

  function automatic logic sync_at_board(input longint now);
    logic   value;
    longint latest;
    value  = 1'b0;
    latest = -1;
    for (int i = 0; i < 8; i++)
      if (i < sync_changes && sync_change_time[i] + CABLE_SYNC_PS <= now && sync_change_time[i] > latest) begin
        latest = sync_change_time[i];
        value  = sync_change_value[i];
      end
    return value;
  endfunction

  // ==========================================================================
  // Sample values
  // ==========================================================================

  // The checker in tb_link_rx.sv holds the same function.
  function automatic logic [11:0] sample_value(input int element, input longint stamp);
    logic [31:0] mix;
    mix = 32'(element) * 32'd2654435761 + 32'(stamp) * 32'd40503 + 32'(stamp >> 3) * 32'd977;
    return mix[11:0];
  endfunction

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================

  // Sub-blocks are written abcdei and fghj, first bit on the wire leftmost,
  // in their RD- form.
  function automatic logic [5:0] six_minus(input logic [4:0] x);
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

  function automatic logic [3:0] four_minus(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;
      3'd3: return 4'b1100;  3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [5:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) count += int'(bits[i]);
    return count;
  endfunction

  // Returns the code group with bit 0 first on the wire, and updates rd_plus.
  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, inout logic rd_plus);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    logic       alternate;

    if (k) begin
      code    = rd_plus ? 10'b1100000101 : 10'b0011111010;
      rd_plus = ~rd_plus;
    end else begin
      six = six_minus(value[4:0]);
      if (rd_plus && (ones(six, 6) != 3 || six == 6'b111000)) six = ~six;
      if (ones(six, 6) > 3 || six == 6'b000111)      rd_plus = 1'b1;
      else if (ones(six, 6) < 3 || six == 6'b111000) rd_plus = 1'b0;

      alternate = (!rd_plus && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
               || (rd_plus && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
      four = four_minus(value[7:5], alternate);
      if (rd_plus && (ones({2'b00, four}, 6) != 2 || four == 4'b1100)) four = ~four;
      if (ones({2'b00, four}, 6) > 2 || four == 4'b0011)      rd_plus = 1'b1;
      else if (ones({2'b00, four}, 6) < 2 || four == 4'b1100) rd_plus = 1'b0;

      code = {six, four};
    end

    // reverse so that a lands in bit 0
    for (int i = 0; i < 10; i++) encode[i] = code[9 - i];
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic logic [15:0] crc16(input logic [12:0][7:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int j = 0; j < 13; j++) begin
      crc ^= {bytes[j], 8'h00};
      for (int i = 0; i < 8; i++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  logic [3:0]             rd_plus;
  logic [3:0][RING_BITS-1:0] ring;

  initial begin
    rd_plus = '0;
    ring    = '0;
  end

  task automatic send_frame(input int lane, input logic [7:0] counter, input longint stamp);
    logic [95:0]       field;
    logic [12:0][7:0]  payload;
    logic [15:0]       crc;
    logic [159:0]      bits;
    logic              rd;
    longint            slot;

    for (int i = 0; i < 8; i++)
      field[12 * i +: 12] = sample_value(32 * BOARD + 8 * lane + i, stamp);
    payload[0] = counter;
    for (int j = 0; j < 12; j++) payload[j + 1] = field[8 * j +: 8];
    crc = crc16(payload);

    rd = rd_plus[lane];
    bits[9:0] = encode(8'hBC, 1'b1, rd);
    for (int c = 1; c < 14; c++) bits[10 * c +: 10] = encode(payload[c - 1], 1'b0, rd);
    bits[149:140] = encode(crc[15:8], 1'b0, rd);
    bits[159:150] = encode(crc[7:0], 1'b0, rd);
    rd_plus[lane] = rd;

    if (stamp == error_stamp && lane == error_lane) bits[error_bit] = ~bits[error_bit];

    slot = 40 * (stamp + LATENCY_PERIODS);
    for (int i = 0; i < 160; i++) ring[lane][(slot + i) % RING_BITS] = bits[i];
  endtask

  // ==========================================================================
  // Divider, sync and conversions
  // ==========================================================================

  int          divider;
  logic [7:0]  counter;
  logic        sync_seen;
  longint      stamp;
  longint      conversions;
  int unsigned random_state;

  initial begin
    random_state = SEED;
    divider      = (4 - DIVIDER_PHASE) % 4;
    counter      = 8'(SEED * 37);
    sync_seen    = 1'b0;
    conversions  = 0;
  end

  longint edge_time [16];
  longint last_stamp;
  event   board_edge;

  initial begin
    last_stamp = -1;
    forever begin
      logic sync_board;
      @(posedge ref_in);
      #(CABLE_REF_PS);
      stamp = ($time - CABLE_REF_PS - edge0_ps + REF_PS / 2) / REF_PS;
      sync_board = sync_at_board($time);

      // Restart on the first edge that captures sync high
      if (sync_board && !sync_seen) begin
        divider = 0;
        counter = 8'd0;
      end
      sync_seen = sync_board;

      // Four conversions from bad_tag_stamp carry a counter one buffer turn
      // ahead, under a good CRC
      if (divider == 0) begin
        logic [7:0] sent;
        sent = (bad_tag_stamp >= 0 && stamp >= bad_tag_stamp && stamp < bad_tag_stamp + 16)
             ? counter + 8'd32 : counter;
        for (int lane = 0; lane < 4; lane++) send_frame(lane, sent, stamp);
        counter     = counter + 8'd1;
        conversions = conversions + 1;
      end
      divider = (divider + 1) % 4;

      edge_time[stamp % 16] = $time;
      last_stamp = stamp;
      -> board_edge;
    end
  end

  // ==========================================================================
  // Forwarded clock and lanes
  // ==========================================================================

  function automatic int wander(input longint now);
    return int'($rtoi(WANDER_PS * $sin(6.283185307 * real'(now) / 1.0e9)));
  endfunction

  function automatic int jitter();
    random_state = random_state * 1103515245 + 12345;
    return (JITTER_PS == 0) ? 0 : int'((random_state >> 8) % (2 * JITTER_PS + 1)) - JITTER_PS;
  endfunction

  initial begin
    pad_clk  = 1'b0;
    pad_lane = '0;
  end

  // Each output is one long-lived process that steps through its bit slots.
  // Slot i of period p starts at the board edge of p plus the clock phase.
  localparam int SKEW [5] = '{SKEW0_PS, SKEW1_PS, SKEW2_PS, SKEW3_PS, 0};

  for (genvar output_index = 0; output_index < 5; output_index++) begin : g_output
    localparam bit IS_CLOCK = output_index == 4;

    longint period;
    longint at;
    longint slot;

    initial begin
      wait (last_stamp >= 0);
      period = last_stamp;
      forever begin
        for (int i = 0; i < 40; i++) begin
          at = edge_time[period % 16] + CLOCK_PHASE_PS + wander(edge_time[period % 16])
             + SKEW[output_index] + BIT_PS * i;
          if (!IS_CLOCK) at += jitter();
          if (at > $time) #(at - $time);
          if (IS_CLOCK) begin
            pad_clk = clock_fault ? 1'b0 : ~i[0];
          end else begin
            slot = (40 * period + i) % RING_BITS;
            if (clock_fault)     pad_lane[output_index] = 1'b0;
            else if (link_fault) pad_lane[output_index] = 1'(jitter() & 1);
            else                 pad_lane[output_index] = ring[output_index][slot];
            ring[output_index][slot] = 1'b0;
          end
        end
        period++;
        while (last_stamp < period) @(board_edge);
      end
    end
  end

endmodule
