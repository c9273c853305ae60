// ============================================================================
// eth_mac_tx.sv
// Gigabit RGMII transmit MAC with padding and FCS
// ============================================================================

module eth_mac_tx (
  input  logic       clk,
  input  logic       rst,

  // ---- RGMII transmit, one TXC cycle ----
  output logic [1:0] tx_ctl,
  output logic [7:0] tx_data,

  // ---- Setting from clk_proc ----
  input  logic       eth_enable,

  // ---- Transmit FIFO read port ----
  input  logic       fifo_valid,
  input  logic [7:0] fifo_data,
  input  logic       fifo_last,
  output logic       fifo_ready,
  input  logic       fifo_flush
);

  import eth_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE, S_PREAMBLE, S_DATA, S_PAD, S_FCS, S_GAP, S_DISCARD
  } state_t;
  state_t state;

  logic [1:0]  enable_sync;
  logic [10:0] count;
  logic [31:0] crc;
  logic [1:0]  fcs_index;
  logic        tx_en, tx_er;
  logic [7:0]  tx_byte;

  assign fifo_ready = (state == S_DATA) || (state == S_DISCARD);

  // Kept out of the reset, so that a frame offered as soon as the FIFO read
  // side leaves its reset is sent rather than discarded
  always_ff @(posedge clk) enable_sync <= {enable_sync[0], eth_enable};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= S_IDLE;
      count       <= '0;
      crc         <= '1;
      fcs_index   <= '0;
      tx_en       <= 1'b0;
      tx_er       <= 1'b0;
      tx_byte     <= 8'd0;
    end else begin
      tx_en       <= 1'b0;
      tx_er       <= 1'b0;
      tx_byte     <= 8'd0;

      case (state)
        // Frames are complete in the FIFO before they become visible
        S_IDLE:
          if (fifo_valid && !fifo_flush) begin
            count     <= '0;
            crc       <= '1;
            fcs_index <= '0;
            if (enable_sync[1]) state <= S_PREAMBLE;
            else                state <= S_DISCARD;
          end

        S_PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= (count == 11'd7) ? 8'hD5 : 8'h55;
          count   <= (count == 11'd7) ? 11'd0 : count + 1'b1;
          if (count == 11'd7) state <= S_DATA;
        end

        S_DATA:
          // A frame cut by a FIFO reset ends with an error symbol
          if (!fifo_valid) begin
            tx_en <= 1'b1;
            tx_er <= 1'b1;
            count <= '0;
            state <= S_GAP;
          end else begin
            tx_en   <= 1'b1;
            tx_byte <= fifo_data;
            crc     <= crc32_byte(crc, fifo_data);
            count   <= count + 1'b1;
            if (fifo_last && count < 11'(ETH_MIN_FRAME - 1)) state <= S_PAD;
            else if (fifo_last)                               state <= S_FCS;
          end

        S_PAD: begin
          tx_en   <= 1'b1;
          crc     <= crc32_byte(crc, 8'h00);
          count   <= count + 1'b1;
          if (count == 11'(ETH_MIN_FRAME - 1)) state <= S_FCS;
        end

        S_FCS: begin
          tx_en     <= 1'b1;
          tx_byte   <= ~crc[7:0];
          crc       <= {8'hFF, crc[31:8]};
          fcs_index <= fcs_index + 1'b1;
          if (fcs_index == 2'd3) begin
            count <= '0;
            state <= S_GAP;
          end
        end

        S_GAP: begin
          count <= count + 1'b1;
          if (count >= 11'(ETH_IFG - 1)) begin
            count <= '0;
            state <= S_IDLE;
          end
        end

        S_DISCARD:
          if (!fifo_valid || fifo_last) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

  assign tx_ctl  = {tx_en ^ tx_er, tx_en};
  assign tx_data = tx_byte;

endmodule
