// ============================================================================
// eth_mac_rx.sv
// Gigabit RGMII receive MAC with FCS check
// ============================================================================

module eth_mac_rx (
  input  logic        clk,
  input  logic        rst,

  // ---- RGMII receive, one RXC cycle ----
  input  logic [1:0]  rx_ctl,
  input  logic [7:0]  rx_data,

  // ---- Settings from clk_proc ----
  input  logic        eth_enable,
  input  logic [47:0] head_mac,

  // ---- Receive FIFO write port ----
  output logic        fifo_valid,
  output logic [7:0]  fifo_data,
  output logic        fifo_last,
  output logic        fifo_drop,
  input  logic        fifo_ready,
  input  logic        fifo_flush,

  // ---- Counts, Gray coded ----
  output logic [15:0] good_gray,
  output logic [15:0] drop_gray
);

  import eth_pkg::*;

  localparam int MIN_WITH_FCS = ETH_MIN_FRAME + 4;
  localparam int MAX_WITH_FCS = ETH_MAX_FRAME + 4;

  // ==========================================================================
  // Input registers and setting synchronizers
  // ==========================================================================
  logic       dv, er;
  logic [7:0] byte_in;
  logic [1:0] enable_sync;
  logic [47:0] mac_meta, mac_sample, mac_delayed, mac_local;
  logic [3:0]  mac_agree;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dv          <= 1'b0;
      er          <= 1'b0;
      byte_in     <= 8'd0;
      mac_meta    <= '0;
      mac_sample  <= '0;
      mac_delayed <= '0;
      mac_agree   <= '0;
      mac_local   <= '0;
    end else begin
      dv          <= rx_ctl[0];
      er          <= rx_ctl[0] ^ rx_ctl[1];
      byte_in     <= rx_data;

      // The head address is quasi-static, so it is taken only when two
      // successive samples agree, which excludes a sample caught mid-change.
      // The compare is registered in four parts, because a 48-bit compare
      // into the enable of 48 registers missed 125 MHz on the whole device.
      mac_meta    <= head_mac;
      mac_sample  <= mac_meta;
      mac_delayed <= mac_sample;
      for (int i = 0; i < 4; i++)
        mac_agree[i] <= mac_meta[12*i +: 12] == mac_sample[12*i +: 12];
      if (&mac_agree) mac_local <= mac_delayed;
    end
  end

  // Kept out of the reset so that a frame starting right after a receive
  // reset is taken
  always_ff @(posedge clk) enable_sync <= {enable_sync[0], eth_enable};

  // ==========================================================================
  // Frame state
  // ==========================================================================
  typedef enum logic [2:0] {S_WAIT, S_IDLE, S_PREAMBLE, S_DATA, S_END} state_t;
  state_t state;

  logic [11:0]    length;
  logic [31:0]    crc;
  logic [4:0][7:0] delay_line;
  logic [2:0]     held;
  logic           addr_match, addr_group, bad_symbol, overflow;
  logic [15:0]    good_count, drop_count;
  logic           frame_good, checks_good, room_left;

  assign frame_good = checks_good && fifo_ready;

  // ---- FIFO port ----
  // The write port is driven straight from state so that the ready seen at
  // the end of a frame is the one the commit or drop acts on.
  logic write_byte, frame_end;

  assign write_byte = (state == S_DATA) && dv && (held == 3'd5) && room_left;
  assign frame_end  = (state == S_END);
  assign fifo_valid = write_byte || (frame_end && frame_good);
  assign fifo_data  = delay_line[4];
  assign fifo_last  = frame_end;
  assign fifo_drop  = frame_end && !frame_good;

  // ---- Expected destination ----
  // The head address follows the synchronized copy outside a frame and
  // shifts up one byte per data byte, so the filter compares one fixed byte.
  logic [47:0] addr_expect;

  always_ff @(posedge clk or posedge rst)
    if (rst)                  addr_expect <= '0;
    else if (state != S_DATA) addr_expect <= mac_local;
    else if (dv)              addr_expect <= {addr_expect[39:0], 8'd0};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= S_WAIT;
      length     <= '0;
      crc        <= '1;
      delay_line <= '0;
      held       <= '0;
      addr_match <= 1'b0;
      addr_group <= 1'b0;
      bad_symbol <= 1'b0;
      overflow    <= 1'b0;
      room_left   <= 1'b0;
      checks_good <= 1'b0;
      good_count  <= '0;
      drop_count <= '0;
      good_gray  <= '0;
      drop_gray  <= '0;
    end else begin
      case (state)
        // Start only on a frame seen from its beginning
        S_WAIT:
          if (!dv && enable_sync[1]) state <= S_IDLE;

        S_IDLE:
          if (!enable_sync[1]) state <= S_WAIT;
          else if (dv) begin
            length     <= '0;
            crc        <= '1;
            held       <= '0;
            addr_match <= 1'b1;
            addr_group <= 1'b0;
            bad_symbol <= 1'b0;
            overflow   <= 1'b0;
            room_left  <= 1'b1;
            if (byte_in == 8'h55)      state <= S_PREAMBLE;
            else if (byte_in == 8'hD5) state <= S_DATA;
            else                       state <= S_WAIT;
          end

        S_PREAMBLE:
          if (!dv)                   state <= S_IDLE;
          else if (byte_in == 8'hD5) state <= S_DATA;
          else if (byte_in != 8'h55) state <= S_WAIT;

        S_DATA:
          if (dv) begin
            crc <= crc32_byte(crc, byte_in);
            if (length != 12'hFFF) length <= length + 1'b1;
            if (length == 12'(MAX_WITH_FCS - 1)) room_left <= 1'b0;
            if (er) bad_symbol <= 1'b1;

            // Destination filter
            if (length < 12'd6 && byte_in != addr_expect[47:40])
              addr_match <= 1'b0;
            if (length == 12'd0) addr_group <= byte_in[0];

            // The last four bytes are the FCS, so each byte is written five
            // bytes late and the fifth-last carries the end marker.
            delay_line <= {delay_line[3:0], byte_in};
            if (held != 3'd5) held <= held + 1'b1;
            if ((write_byte && !fifo_ready) || fifo_flush) overflow <= 1'b1;
          end else begin
            checks_good <= (crc == CRC_RESIDUE) && (length >= 12'(MIN_WITH_FCS)) &&
                           (length <= 12'(MAX_WITH_FCS)) && !bad_symbol && !overflow &&
                           (addr_match || addr_group);
            state       <= S_END;
          end

        // Commit or drop, one cycle after the end so the checks are registered
        S_END: begin
          state <= S_IDLE;
          if (frame_good) begin
            good_count <= good_count + 1'b1;
            good_gray  <= bin2gray(good_count + 1'b1);
          end else begin
            drop_count <= drop_count + 1'b1;
            drop_gray  <= bin2gray(drop_count + 1'b1);
          end
        end

        default: state <= S_WAIT;
      endcase
    end
  end

endmodule
