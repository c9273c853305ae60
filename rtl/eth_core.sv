// ============================================================================
// eth_core.sv
// Gigabit MAC, packet FIFOs and packet engine
// ============================================================================

module eth_core #(
  parameter int FIFO_ADDR_W   = 12,
  parameter int REPLY_TIMEOUT = 100000
) (
  // ---- RGMII receive (clk_eth_rx) ----
  input  logic         clk_eth_rx,
  input  logic         rst_eth_rx,
  input  logic [1:0]   rgmii_rx_ctl,
  input  logic [7:0]   rgmii_rxd,

  // ---- RGMII transmit (clk_eth_tx) ----
  input  logic         clk_eth_tx,
  input  logic         rst_eth_tx,
  output logic [1:0]   rgmii_tx_ctl,
  output logic [7:0]   rgmii_txd,

  // ---- Processing domain ----
  input  logic         clk_proc,
  input  logic         rst_proc,
  input  logic         eth_enable,

  input  logic [47:0]  head_mac,
  input  logic [31:0]  head_ip,
  input  logic [15:0]  reg_port,
  input  logic         line_enable,
  input  logic [47:0]  line_dst_mac,
  input  logic [31:0]  line_dst_ip,
  input  logic [15:0]  line_dst_port,

  input  logic         line_valid,
  input  logic [7:0]   line_data,
  input  logic         line_last,
  input  logic [15:0]  line_length,
  output logic         line_ready,

  output logic         req_valid,
  output logic [7:0]   req_data,
  output logic         req_last,
  input  logic         req_ready,
  output logic [47:0]  req_mac,
  output logic [31:0]  req_ip,
  output logic [15:0]  req_port,
  input  logic         rep_valid,
  input  logic [7:0]   rep_data,
  input  logic         rep_last,
  output logic         rep_ready,

  output logic [15:0]  frames_received,
  output logic [15:0]  frames_dropped,
  output logic [31:0]  lines_sent
);

  // Each FIFO flush is the FIFO's joint reset, asserted asynchronously and
  // released on the consumer's clock. The MACs and the engine use it only to
  // abandon the packet in flight, so the early edge is harmless.
  /* verilator lint_off SYNCASYNCNET */
  logic rxw_flush, rxr_flush, txw_flush, txr_flush;
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic       rxw_valid, rxw_last, rxw_drop, rxw_ready;
  logic [7:0] rxw_data;
  logic       rxr_valid, rxr_last, rxr_ready;
  logic [7:0] rxr_data;
  logic [15:0] good_gray, drop_gray;

  eth_mac_rx mac_rx (
    .clk        (clk_eth_rx),
    .rst        (rst_eth_rx),
    .rx_ctl     (rgmii_rx_ctl),
    .rx_data    (rgmii_rxd),
    .eth_enable,
    .head_mac,
    .fifo_valid (rxw_valid),
    .fifo_data  (rxw_data),
    .fifo_last  (rxw_last),
    .fifo_drop  (rxw_drop),
    .fifo_ready (rxw_ready),
    .fifo_flush (rxw_flush),
    .good_gray,
    .drop_gray
  );

  pkt_fifo #(.ADDR_W(FIFO_ADDR_W)) rx_fifo (
    .wr_clk   (clk_eth_rx),
    .wr_rst   (rst_eth_rx),
    .wr_valid (rxw_valid),
    .wr_data  (rxw_data),
    .wr_last  (rxw_last),
    .wr_drop  (rxw_drop),
    .wr_ready (rxw_ready),
    .wr_flush (rxw_flush),
    .rd_clk   (clk_proc),
    .rd_rst   (rst_proc),
    .rd_valid (rxr_valid),
    .rd_data  (rxr_data),
    .rd_last  (rxr_last),
    .rd_ready (rxr_ready),
    .rd_flush (rxr_flush)
  );

  // ==========================================================================
  // Packet engine
  // ==========================================================================
  logic       txw_valid, txw_last, txw_drop, txw_ready;
  logic [7:0] txw_data;

  pkt_engine #(.REPLY_TIMEOUT(REPLY_TIMEOUT)) engine (
    .clk      (clk_proc),
    .rst      (rst_proc),
    .rx_valid (rxr_valid),
    .rx_data  (rxr_data),
    .rx_last  (rxr_last),
    .rx_ready (rxr_ready),
    .rx_flush (rxr_flush),
    .tx_valid (txw_valid),
    .tx_data  (txw_data),
    .tx_last  (txw_last),
    .tx_drop  (txw_drop),
    .tx_ready (txw_ready),
    .tx_flush (txw_flush),
    .head_mac, .head_ip, .reg_port, .line_enable,
    .line_dst_mac, .line_dst_ip, .line_dst_port,
    .line_valid, .line_data, .line_last, .line_length, .line_ready,
    .req_valid, .req_data, .req_last, .req_ready, .req_mac, .req_ip, .req_port,
    .rep_valid, .rep_data, .rep_last, .rep_ready,
    .lines_sent
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  logic       txr_valid, txr_last, txr_ready;
  logic [7:0] txr_data;

  pkt_fifo #(.ADDR_W(FIFO_ADDR_W)) tx_fifo (
    .wr_clk   (clk_proc),
    .wr_rst   (rst_proc),
    .wr_valid (txw_valid),
    .wr_data  (txw_data),
    .wr_last  (txw_last),
    .wr_drop  (txw_drop),
    .wr_ready (txw_ready),
    .wr_flush (txw_flush),
    .rd_clk   (clk_eth_tx),
    .rd_rst   (rst_eth_tx),
    .rd_valid (txr_valid),
    .rd_data  (txr_data),
    .rd_last  (txr_last),
    .rd_ready (txr_ready),
    .rd_flush (txr_flush)
  );

  eth_mac_tx mac_tx (
    .clk        (clk_eth_tx),
    .rst        (rst_eth_tx),
    .tx_ctl     (rgmii_tx_ctl),
    .tx_data    (rgmii_txd),
    .eth_enable,
    .fifo_valid (txr_valid),
    .fifo_data  (txr_data),
    .fifo_last  (txr_last),
    .fifo_ready (txr_ready),
    .fifo_flush (txr_flush)
  );

  // ==========================================================================
  // Receive counts into clk_proc
  // ==========================================================================
  // The Gray decode is split over two registers, parities of four bits and
  // then four of those, so each stage is one LUT deep.
  function automatic logic [15:0] parity4(input logic [15:0] value, input int stride);
    logic [15:0] p;
    for (int i = 0; i < 16; i++) begin
      p[i] = 1'b0;
      for (int k = 0; k < 4; k++)
        if (i + k * stride < 16) p[i] ^= value[i + k * stride];
    end
    return p;
  endfunction

  logic [15:0] good_meta, good_sync, drop_meta, drop_sync;
  logic [15:0] good_part, drop_part;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      good_meta       <= '0;
      good_sync       <= '0;
      drop_meta       <= '0;
      drop_sync       <= '0;
      good_part       <= '0;
      drop_part       <= '0;
      frames_received <= '0;
      frames_dropped  <= '0;
    end else begin
      good_meta       <= good_gray;
      good_sync       <= good_meta;
      drop_meta       <= drop_gray;
      drop_sync       <= drop_meta;
      good_part       <= parity4(good_sync, 1);
      drop_part       <= parity4(drop_sync, 1);
      frames_received <= parity4(good_part, 4);
      frames_dropped  <= parity4(drop_part, 4);
    end
  end

endmodule
