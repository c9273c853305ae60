// ============================================================================
// tb_top.sv
// Top-level testbench: boards, PHY, oscillator
// ============================================================================

`timescale 1ps/1ps

`ifndef TB_N_RT
`define TB_N_RT tb_top.dut.u_timebase.tb_n_rt
`endif

`ifndef TB_FLASH
`define TB_FLASH tb_top.dut.u_flash
`endif

`ifndef TB_FLASH_SCK
`define TB_FLASH_SCK tb_top.dut.u_flash.usrmclk.cclk
`endif

// The netlist view fixes the flash times at synthesis and has no divider
`ifdef NETLIST_VIEW
`define TB_FLASH_PARAMETERS
`else
`define TB_FLASH_PARAMETERS , .TIME_DIVIDE (TIME_DIVIDE)
`endif

module tb_top #(
  parameter int LINK_OBSERVE_CYCLES = 320,
  parameter int LINK_PASS_FRAMES    = 6,
  parameter int TIME_DIVIDE         = 1000
);

  // ==========================================================================
  // Oscillator, reset, ping sync
  // ==========================================================================

  logic clk_25m;
  logic reset_n;
  logic ping_sync_in;
  logic trigger_out;
  longint timeout_ns;
  longint ping_sync_ns;

  initial begin
    clk_25m = 1'b0;
    forever #20000 clk_25m = ~clk_25m;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [3:0]  fe_clk_p;
  logic [15:0] fe_lane_p;
  logic [3:0]  fe_ref_p;
  logic [3:0]  fe_sync_p;
  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        mdc, phy_reset_n, phy_int_n;
  wire         mdio;
  logic        flash_cs_n, flash_mosi, flash_miso;

  fls_top #(
    .PHY_RESET_CYCLES  (2000),
    .PHY_SETTLE_CYCLES (2000),
    .PHY_CHECK_CYCLES  (50000),
    .LINK_OBSERVE_CYCLES (LINK_OBSERVE_CYCLES),
    .LINK_PASS_FRAMES    (LINK_PASS_FRAMES)
    `TB_FLASH_PARAMETERS
  ) dut (
    .clk_25m      (clk_25m),
    .reset_n      (reset_n),
    .trigger_out  (trigger_out),
    .ping_sync_in (ping_sync_in),
    .fe_clk_p     (fe_clk_p),
    .fe_lane_p    (fe_lane_p),
    .fe_ref_p     (fe_ref_p),
    .fe_sync_p    (fe_sync_p),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (phy_int_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso)
  );

  // ==========================================================================
  // Front-end boards
  // ==========================================================================

  for (genvar board = 0; board < 4; board++) begin : g_board
    fe_board_model #(.BOARD(board)) u_board (
      .ref_in   (fe_ref_p[board]),
      .sync_in  (fe_sync_p[board]),
      .clk_out  (fe_clk_p[board]),
      .lane_out (fe_lane_p[4 * board +: 4])
    );
  end

  // ==========================================================================
  // PHY and host
  // ==========================================================================

  logic dut_reset_request, host_done, host_failed;

  // The host script's wait_enable also waits for the settings load, because
  // the head refuses table and stored-register writes until it ends
  logic head_ready;

`ifdef NETLIST_VIEW
  assign head_ready = dut.eth_enable;
`else
  assign head_ready = dut.eth_enable && `TB_FLASH.load_running === 1'b0;
`endif

  rgmii_phy_model #(
    .PHY_ADDRESS  (0),
    .DELAY_REG    (20),
    .RX_DELAY_BIT (7),
    .TX_DELAY_BIT (1)
  ) u_phy (
    .rgmii_rxc         (rgmii_rxc),
    .rgmii_rxd         (rgmii_rxd),
    .rgmii_rx_ctl      (rgmii_rx_ctl),
    .rgmii_txc         (rgmii_txc),
    .rgmii_txd         (rgmii_txd),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
    .mdc               (mdc),
    .mdio              (mdio),
    .phy_reset_n       (phy_reset_n),
    .phy_int_n         (phy_int_n),
    .traffic_enable    (head_ready),
    .dut_reset_request (dut_reset_request),
    .done              (host_done),
    .failed            (host_failed)
  );

  // ==========================================================================
  // Reset and run control
  // ==========================================================================

  initial begin
    reset_n = 1'b0;
    #2000000;
    reset_n = 1'b1;
  end

  always @(dut_reset_request) begin
    if (dut_reset_request) reset_n = 1'b0;
    else if ($time > 2000000) reset_n = 1'b1;
  end

  initial begin
    ping_sync_in = 1'b0;
    if ($value$plusargs("ping_sync_ns=%d", ping_sync_ns)) begin
      #(ping_sync_ns * 1000);
      ping_sync_in = 1'b1;
      #1000000;
      ping_sync_in = 1'b0;
    end
  end

  // Sample timeline at the device pins, for the latency check
  int timeline_handle;
  string timeline_file;
  logic sync_was_high;

  initial begin
    if (!$value$plusargs("timeline=%s", timeline_file)) timeline_file = "timeline.txt";
    timeline_handle = $fopen(timeline_file, "w");
    sync_was_high = 1'b0;
  end

  always @(posedge fe_ref_p[0]) begin
    if (fe_sync_p[0] && !sync_was_high)
      $fdisplay(timeline_handle, "SYNC %0d %0d", $time, ((`TB_N_RT + 128) / 256) * 256);
    sync_was_high = fe_sync_p[0];
  end

  always @(posedge trigger_out) $fdisplay(timeline_handle, "TRIGGER %0d", $time);

  // Events for the relock, reset and PHY checks
  always @(reset_n)
    if ($time > 2000000) $fdisplay(timeline_handle, "RESET %0d %0d", $time, !reset_n);

  always @(dut.link_locked) $fdisplay(timeline_handle, "LOCKED %0d %0d", $time, dut.link_locked);

  always @(dut.eth_enable) $fdisplay(timeline_handle, "ENABLE %0d %0d", $time, dut.eth_enable);

  always @(u_phy.rx_delay_on or u_phy.tx_delay_on)
    $fdisplay(timeline_handle, "PHYDELAY %0d %0d", $time, u_phy.rx_delay_on && u_phy.tx_delay_on);

  for (genvar board = 0; board < 4; board++) begin : g_board_log
    always @(g_board[board].u_board.powered)
      $fdisplay(timeline_handle, "POWER %0d %0d %0d", board, $time, g_board[board].u_board.powered);
    always @(posedge g_board[board].u_board.biterr_done)
      $fdisplay(timeline_handle, "BITERR %0d %0d %0d %0d", board, $time,
                g_board[board].u_board.biterr_sample, g_board[board].u_board.biterr_char);
  end

  // The netlist view has none of the internal nets that the reset checks
  // force and watch, so the netlist run leaves them out.
  int port_violations = 0;

`ifndef NETLIST_VIEW
  // ==========================================================================
  // Domain resets alone
  // ==========================================================================

  // A reset is held by forcing the asynchronous input of its synchronizer, so
  // every other domain keeps running
  longint reset_length_ns;
  logic   proc_reset_held, eth_rx_reset_held;

  initial begin
    proc_reset_held = 1'b0;
    eth_rx_reset_held = 1'b0;
    if (!$value$plusargs("reset_length_ns=%d", reset_length_ns)) reset_length_ns = 2000;
  end

  int proc_reset_count = 0;

  task automatic hold_proc_reset();
    force dut.u_shell.proc_reset.rst_async = 1'b1;
    proc_reset_held = 1'b1;
    proc_reset_count++;
    $fdisplay(timeline_handle, "RESET %0d 1", $time);
    #(reset_length_ns * 1000);
    release dut.u_shell.proc_reset.rst_async;
    $fdisplay(timeline_handle, "RESET %0d 0", $time);
  endtask

  initial begin
    longint at_ns;
    if ($value$plusargs("proc_reset_ns=%d", at_ns)) begin
      #(at_ns * 1000);
      hold_proc_reset();
    end
  end

  initial begin
    longint at_ns;
    if ($value$plusargs("eth_rx_reset_ns=%d", at_ns)) begin
      #(at_ns * 1000);
      force dut.u_shell.eth_rx_reset.rst_async = 1'b1;
      eth_rx_reset_held = 1'b1;
      #(reset_length_ns * 1000);
      release dut.u_shell.eth_rx_reset.rst_async;
    end
  end

  initial begin
    longint at_ns;
    if ($value$plusargs("eth_tx_reset_ns=%d", at_ns)) begin
      #(at_ns * 1000);
      force dut.u_shell.eth_tx_reset.rst_async = 1'b1;
      #(reset_length_ns * 1000);
      release dut.u_shell.eth_tx_reset.rst_async;
    end
  end

  // Every assertion after start-up is logged from the domain's own reset, so
  // a reset that reaches another domain shows there. Releases are logged at
  // the edge of the first cycle out of reset.
  always @(posedge dut.rst_proc)
    if ($time > 2000000) $fdisplay(timeline_handle, "DRESET proc %0d 1", $time);

  always @(posedge dut.rst_eth_rx)
    if ($time > 2000000) $fdisplay(timeline_handle, "DRESET eth_rx %0d 1", $time);

  always @(posedge dut.rst_eth_tx)
    if ($time > 2000000) $fdisplay(timeline_handle, "DRESET eth_tx %0d 1", $time);

  logic regs_rst_seen, eth_rx_rst_seen, eth_tx_rst_seen;
  logic [3:0] link_rst_seen;

  initial begin
    regs_rst_seen = 1'b1;
    eth_rx_rst_seen = 1'b1;
    eth_tx_rst_seen = 1'b1;
    link_rst_seen = '1;
  end

  always @(posedge dut.clk_proc) begin
    if (regs_rst_seen && !dut.rst_copy[21] && $time > 2000000)
      $fdisplay(timeline_handle, "DRESET proc %0d 0", $time);
    regs_rst_seen = dut.rst_copy[21];
  end

  always @(posedge dut.clk_eth_rx) begin
    if (eth_rx_rst_seen && !dut.rst_eth_rx && $time > 2000000)
      $fdisplay(timeline_handle, "DRESET eth_rx %0d 0", $time);
    eth_rx_rst_seen = dut.rst_eth_rx;
  end

  always @(posedge dut.clk_eth_tx) begin
    if (eth_tx_rst_seen && !dut.rst_eth_tx && $time > 2000000)
      $fdisplay(timeline_handle, "DRESET eth_tx %0d 0", $time);
    eth_tx_rst_seen = dut.rst_eth_tx;
  end

  always @(phy_reset_n)
    if ($time > 2000000) $fdisplay(timeline_handle, "DRESET phy %0d %0d", $time, !phy_reset_n);

  for (genvar board = 0; board < 4; board++) begin : g_link_log
    always @(posedge dut.g_link[board].u_rx.link_rst)
      $fdisplay(timeline_handle, "DRESET link%0d %0d 1", board, $time);
    always @(posedge dut.g_link[board].u_rx.clk_link) begin
      if (link_rst_seen[board] && !dut.g_link[board].u_rx.link_rst)
        $fdisplay(timeline_handle, "DRESET link%0d %0d 0", board, $time);
      link_rst_seen[board] = dut.g_link[board].u_rx.link_rst;
    end
  end

  // ==========================================================================
  // No transfer into logic held in reset
  // ==========================================================================

  task automatic port_violation(input string port);
    port_violations++;
    if (port_violations <= 10) $display("tb_top: %0d ns %s accepted a transfer in reset", $time / 1000, port);
    $fdisplay(timeline_handle, "VIOLATION %0d %s", $time, port);
  endtask

  always @(posedge dut.clk_proc) begin
    if (dut.rst_copy[21] && dut.req_valid && dut.req_ready) port_violation("register_request");
    if (dut.rst_copy[22] && dut.eth_line_valid && dut.eth_line_ready) port_violation("line_input");
    if (dut.rst_eth_tx && dut.u_eth.tx_fifo.wr_en) port_violation("tx_fifo_write");
    if (dut.rst_eth_rx && dut.u_eth.rxr_valid && dut.u_eth.rxr_ready) port_violation("rx_fifo_read");
  end

  always @(posedge dut.clk_eth_rx)
    if ((dut.rst_eth_rx || dut.rst_copy[22]) && dut.u_eth.rx_fifo.wr_en) port_violation("rx_fifo_write");

  always @(posedge dut.clk_eth_tx)
    if ((dut.rst_eth_tx || !phy_reset_n) && dut.eth_tx_en) port_violation("rgmii_transmit");

  always @(posedge mdc)
    if (!phy_reset_n && dut.mgmt_mdio_oe) port_violation("mdio");

  for (genvar board = 0; board < 4; board++) begin : g_link_check
    always @(posedge dut.g_link[board].u_rx.clk_link)
      if (dut.g_link[board].u_rx.link_rst && dut.g_link[board].u_rx.core.wr_en)
        port_violation($sformatf("alignment_write%0d", board));
  end

  // ==========================================================================
  // Accesses in the first cycle after a reset
  // ==========================================================================

  // Processing: a register request in the host's session is held on the
  // register engine port through the reset and into the first cycle after it,
  // because the packet engine leaves reset with the engine and the host
  // cannot time a frame to one cycle. It is repeated after every forced
  // processing reset.
  logic [7:0] access_bytes [$];
  logic [7:0] access_reply [$];

  task automatic load_bytes(input string path);
    int handle;
    int value;
    access_bytes.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("tb_top: cannot open %s", path);
      port_violations++;
      return;
    end
    while ($fscanf(handle, "%x", value) == 1) access_bytes.push_back(8'(value));
    $fclose(handle);
  endtask

  initial begin
    string path;
    longint presented, accepted;
    int index;
    logic ready;
    int handled;
    handled = 0;
    if ($value$plusargs("proc_access=%s", path)) forever begin
      load_bytes(path);
      wait (proc_reset_count > handled && dut.rst_copy[21] === 1'b1);
      handled = proc_reset_count;
      access_bytes[4] = u_phy.head_session[15:8];
      access_bytes[5] = u_phy.head_session[7:0];
      force dut.req_valid = 1'b1;
      force dut.req_data = access_bytes[0];
      force dut.req_last = access_bytes.size() == 1;
      @(negedge dut.rst_copy[21]);
      presented = $time + 10000;
      accepted = -1;
      index = 0;
      while (index < access_bytes.size()) begin
        @(negedge dut.clk_proc);
        ready = dut.req_ready;
        @(posedge dut.clk_proc);
        if (ready) begin
          if (index == 0) accepted = $time;
          index++;
          #1;
          if (index < access_bytes.size()) begin
            force dut.req_data = access_bytes[index];
            force dut.req_last = index == access_bytes.size() - 1;
          end
        end
      end
      release dut.req_valid;
      release dut.req_data;
      release dut.req_last;
      access_reply.delete();
      forever begin
        @(posedge dut.clk_proc);
        if (dut.rep_valid && dut.rep_ready) begin
          access_reply.push_back(dut.rep_data);
          if (dut.rep_last) break;
        end
      end
      begin
        string text;
        text = "";
        foreach (access_reply[i]) text = {text, $sformatf("%02x", access_reply[i])};
        $fdisplay(timeline_handle, "ACCESS proc %0d %0d %s", presented, accepted, text);
        $display("tb_top: %0d ns request presented in the first cycle after the processing reset",
                 presented / 1000);
      end
    end
  end

  // Ethernet receive: a register request frame is driven on the MAC input once
  // while the receive reset is held, where it must be lost, and again from the
  // first cycle after it, where it must be taken. Both carry the session that
  // the host holds, so a wrongly taken first copy shows as a second reply.
  function automatic logic [31:0] frame_crc(input logic [7:0] body [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (body[i]) begin
      crc ^= {24'h0, body[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  logic [7:0] wire_bytes [$];

  task automatic drive_frame(output longint first_edge);
    force dut.eth_rx_er = 1'b0;
    foreach (wire_bytes[i]) begin
      force dut.eth_rx_dv = 1'b1;
      force dut.eth_rx_data = wire_bytes[i];
      @(posedge dut.clk_eth_rx);
      if (i == 0) first_edge = $time;
      #1;
    end
    force dut.eth_rx_dv = 1'b0;
    force dut.eth_rx_data = 8'h00;
    repeat (12) @(posedge dut.clk_eth_rx);
    #1;
    release dut.eth_rx_dv;
    release dut.eth_rx_er;
    release dut.eth_rx_data;
  endtask

  initial begin
    string path;
    logic [31:0] crc;
    longint presented, during;
    if ($value$plusargs("eth_rx_access=%s", path)) begin
      load_bytes(path);
      wait (eth_rx_reset_held === 1'b1 && dut.rst_eth_rx === 1'b1);
      access_bytes[46] = u_phy.head_session[15:8];
      access_bytes[47] = u_phy.head_session[7:0];
      crc = frame_crc(access_bytes);
      repeat (7) wire_bytes.push_back(8'h55);
      wire_bytes.push_back(8'hD5);
      foreach (access_bytes[i]) wire_bytes.push_back(access_bytes[i]);
      for (int i = 0; i < 4; i++) wire_bytes.push_back(crc[8 * i +: 8]);

      @(posedge dut.clk_eth_rx);
      #1;
      drive_frame(during);
      if (dut.rst_eth_rx !== 1'b1) begin
        $display("tb_top: receive reset too short for a frame inside it");
        port_violations++;
      end
      @(negedge dut.rst_eth_rx);
      drive_frame(presented);
      $fdisplay(timeline_handle, "ACCESS eth_rx %0d %0d -", presented, during);
      $display("tb_top: %0d ns frame presented in the first cycle after the receive reset, one at %0d ns inside it",
               presented / 1000, during / 1000);
    end
  end

  // ==========================================================================
  // Ethernet floods and first accesses after Ethernet and PHY resets
  // ==========================================================================

  task automatic read_hex(input string path, ref logic [7:0] bytes [$]);
    int handle;
    int value;
    bytes.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("tb_top: cannot open %s", path);
      port_violations++;
      return;
    end
    while ($fscanf(handle, "%x", value) == 1) bytes.push_back(8'(value));
    $fclose(handle);
  endtask

  // A failed access check fails the run the way a port violation does
  task automatic access_failure(input string text);
    port_violations++;
    $display("tb_top: %0d ns %s", $time / 1000, text);
  endtask

  // Wire bytes of a register request with the host's session and its FCS
  task automatic request_wire(input logic [7:0] body [$], ref logic [7:0] wire_out [$]);
    logic [31:0] crc;
    body[46] = u_phy.head_session[15:8];
    body[47] = u_phy.head_session[7:0];
    crc = frame_crc(body);
    wire_out.delete();
    repeat (7) wire_out.push_back(8'h55);
    wire_out.push_back(8'hD5);
    foreach (body[i]) wire_out.push_back(body[i]);
    for (int i = 0; i < 4; i++) wire_out.push_back(crc[8 * i +: 8]);
  endtask

  // ---- Shortest gap between frames at the receive MAC ----
  int rx_idle_run = 0;
  int rx_gap_min = 1 << 30;

  always @(posedge dut.clk_eth_rx) begin
    if (dut.eth_rx_dv) begin
      if (rx_idle_run > 0 && rx_idle_run < rx_gap_min && $time > 2000000) begin
        rx_gap_min = rx_idle_run;
        $fdisplay(timeline_handle, "RXGAP %0d %0d", $time, rx_gap_min);
      end
      rx_idle_run = 0;
    end else begin
      rx_idle_run++;
    end
  end

  // ---- Receive FIFO peak, in bytes held ----
  int rx_fifo_peak = 0;

  always @(posedge dut.clk_eth_rx) begin
    int held;
    held = int'(dut.u_eth.rx_fifo.wr_ptr - dut.u_eth.rx_fifo.rd_ptr_seen) & 13'h1FFF;
    if (!dut.rst_eth_rx && held > rx_fifo_peak) begin
      rx_fifo_peak = held;
      $fdisplay(timeline_handle, "RXPEAK %0d %0d", $time, held);
    end
  end

  // ---- Receive reset requested by the host ----
  // A register request frame goes onto the MAC input from the first cycle
  // after the reset that a register write asked for.
  initial begin
    string path;
    logic [7:0] body [$];
    longint presented;
    if ($value$plusargs("eth_rx_request_access=%s", path)) begin
      read_hex(path, body);
      wait (dut.eth_enable === 1'b1);
      @(posedge dut.rst_eth_rx);
      request_wire(body, wire_bytes);
      @(negedge dut.rst_eth_rx);
      drive_frame(presented);
      $fdisplay(timeline_handle, "ACCESS eth_rx %0d -1 -", presented);
      $display("tb_top: %0d ns frame presented in the first cycle after the requested receive reset",
               presented / 1000);
    end
  end

  // ---- Transmit reset ----
  // A frame is offered at the transmit FIFO read port from inside the reset.
  // The MAC must start it exactly when the FIFO read side leaves its own
  // reset, two cycles after the first cycle out of the domain reset. The
  // FIFO must hold nothing of its own meanwhile, or its frame would be lost.
  initial begin
    string path;
    logic [7:0] body [$];
    longint presented, started;
    int index, cycles;
    logic ready, queued;
    if ($value$plusargs("eth_tx_access=%s", path)) begin
      read_hex(path, body);
      wait (dut.eth_enable === 1'b1);
      @(posedge dut.rst_eth_tx);
      #1;
      force dut.u_eth.txr_valid = 1'b1;
      force dut.u_eth.txr_data = body[0];
      force dut.u_eth.txr_last = 1'b0;
      @(negedge dut.rst_eth_tx);
      @(posedge dut.clk_eth_tx);
      presented = $time;
      #1;
      started = (dut.u_eth.mac_tx.state != 0) ? 0 : -1;
      cycles = 0;
      index = 0;
      queued = 1'b0;
      while (index < body.size()) begin
        @(negedge dut.clk_eth_tx);
        ready = dut.u_eth.txr_ready;
        if (dut.u_eth.tx_fifo.rd_ptr != dut.u_eth.tx_fifo.rd_limit) queued = 1'b1;
        @(posedge dut.clk_eth_tx);
        cycles++;
        #1;
        if (started < 0 && dut.u_eth.mac_tx.state != 0) started = cycles;
        if (ready) begin
          index++;
          if (index < body.size()) begin
            force dut.u_eth.txr_data = body[index];
            force dut.u_eth.txr_last = index == body.size() - 1;
          end
        end
        if (cycles > 200) begin
          access_failure("transmit access not taken within 200 cycles");
          break;
        end
      end
      release dut.u_eth.txr_valid;
      release dut.u_eth.txr_data;
      release dut.u_eth.txr_last;
      if (started != 2)
        access_failure($sformatf("frame at the transmit FIFO started %0d cycles after the first cycle out of reset, expected 2",
                                 started));
      if (queued) access_failure("transmit FIFO held a frame of its own during the offered frame");
      $fdisplay(timeline_handle, "ACCESS eth_tx %0d %0d -", presented, started);
      $display("tb_top: %0d ns frame offered in the first cycle after the transmit reset, started %0d cycles later",
               presented / 1000, started);
    end
  end

  // ---- PHY reset ----
  // The sequencer's first MDIO frame must start in the first cycle after the
  // settle time. A request frame sent while traffic is held off must be
  // ignored, and one whose preamble starts in the first cycle the receive
  // MAC takes after traffic is enabled must be answered.
  initial begin
    string path, closed_path;
    logic [7:0] body [$];
    logic [7:0] closed_body [$];
    longint presented, closed_at;
    int settle, writes_before;
    if ($value$plusargs("phy_access=%s", path) && $value$plusargs("phy_access_closed=%s", closed_path)) begin
      read_hex(path, body);
      read_hex(closed_path, closed_body);
      wait (dut.eth_enable === 1'b1);
      @(negedge dut.mgmt_phy_reset_n);
      @(posedge dut.mgmt_phy_reset_n);

      fork
        begin
          settle = 0;
          @(negedge dut.clk_proc);
          while (!(dut.u_phy_init.start && dut.u_phy_init.seq_request) && settle <= dut.PHY_SETTLE_CYCLES) begin
            @(negedge dut.clk_proc);
            settle++;
          end
          if (settle != dut.PHY_SETTLE_CYCLES)
            access_failure($sformatf("first sequencer MDIO frame %0d cycles after the PHY reset, settle time %0d",
                                     settle, dut.PHY_SETTLE_CYCLES));
          $fdisplay(timeline_handle, "MDIOFIRST %0d %0d", $time, settle);
        end
        begin
          @(posedge dut.clk_eth_rx);
          #1;
          writes_before = dut.u_eth.mac_rx.good_count + dut.u_eth.mac_rx.drop_count;
          request_wire(closed_body, wire_bytes);
          drive_frame(closed_at);
          if (dut.eth_enable !== 1'b0) access_failure("closed frame ended after traffic was enabled");
          if (dut.u_eth.mac_rx.good_count + dut.u_eth.mac_rx.drop_count != writes_before)
            access_failure("frame sent while traffic was held off was counted");
        end
      join

      // The receive MAC leaves its wait state at the first edge that sees the
      // synchronized enable with an idle cycle before it, so the preamble
      // may reach its input at that very edge
      wait (dut.eth_enable === 1'b1);
      do begin
        @(posedge dut.clk_eth_rx);
        #1;
      end while (dut.u_eth.mac_rx.enable_sync[1] !== 1'b1);
      request_wire(body, wire_bytes);
      fork
        drive_frame(presented);
        begin
          repeat (2) @(posedge dut.clk_eth_rx);
          #1;
          if (dut.u_eth.mac_rx.state != 2)
            access_failure("frame after traffic returned not taken in the first cycle the receive MAC accepts");
        end
      join
      $fdisplay(timeline_handle, "ACCESS phy %0d %0d -", presented, closed_at);
      $display("tb_top: %0d ns frame presented in the first receive cycle after traffic returned, one at %0d ns before",
               presented / 1000, closed_at / 1000);
    end
  end

`endif

  // Progress log
  logic [3:0] locked_seen;
  logic       valid_seen, enable_seen;
  logic [15:0] frames_seen, dropped_seen;

  initial begin
    locked_seen = '0;
    valid_seen = 1'b0;
    enable_seen = 1'b0;
    frames_seen = '0;
    dropped_seen = '0;
  end

  always @(posedge dut.clk_proc) begin
    if (dut.link_locked != locked_seen) begin
      $display("tb_top: %0d ns boards locked %b", $time / 1000, dut.link_locked);
      locked_seen = dut.link_locked;
    end
    if (dut.eth_enable != enable_seen) begin
      $display("tb_top: %0d ns Ethernet enable %b", $time / 1000, dut.eth_enable);
      enable_seen = dut.eth_enable;
    end
    if (dut.tables_valid != valid_seen) begin
      $display("tb_top: %0d ns tables valid %b", $time / 1000, dut.tables_valid);
      valid_seen = dut.tables_valid;
    end
    if (dut.req_valid && dut.req_ready && dut.req_last)
      $display("tb_top: %0d ns register request received", $time / 1000);
    if (dut.rep_valid && dut.rep_ready && dut.rep_last)
      $display("tb_top: %0d ns register reply sent", $time / 1000);
    if (dut.commit_req)
      $display("tb_top: %0d ns commit requested", $time / 1000);
    if (dut.frames_received != frames_seen || dut.frames_dropped != dropped_seen) begin
      $display("tb_top: %0d ns frames received %0d dropped %0d", $time / 1000,
               dut.frames_received, dut.frames_dropped);
      frames_seen = dut.frames_received;
      dropped_seen = dut.frames_dropped;
    end
  end

  // Receive bytes at the MAC, for debugging the RGMII path
  int rx_dump;
  initial if (!$value$plusargs("rx_dump=%d", rx_dump)) rx_dump = 0;
  always @(posedge dut.clk_eth_rx) begin
    if (rx_dump > 0 && (dut.eth_rx_dv || dut.eth_rx_er)) begin
      $display("tb_top: rx %0d ns %02x dv %b er %b", $time / 1000, dut.eth_rx_data,
               dut.eth_rx_dv, dut.eth_rx_er);
      rx_dump--;
    end
  end

  function automatic int flash_model_errors();
`ifdef NETLIST_VIEW
    return 0;
`else
    return u_flash_model.errors;
`endif
  endfunction

  initial begin
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) timeout_ns = 20000000;
    fork
      begin
        wait (host_done === 1'b1);
      end
      begin
        #(timeout_ns * 1000);
        $display("tb_top: time-out after %0d ns", timeout_ns);
      end
    join_any
    $fflush(timeline_handle);
    if (port_violations > 0) $display("tb_top: %0d transfers accepted in reset", port_violations);
    if (flash_model_errors() > 0) $display("tb_top: flash model reported %0d errors", flash_model_errors());
    if (host_done !== 1'b1 || host_failed || port_violations > 0 || flash_model_errors() > 0) begin
      $display("tb_top: FAILED");
      $fatal(1);
    end
    $display("tb_top: host script complete");
    $finish;
  end

  // ==========================================================================
  // Ping sync edges and host MDIO commands
  // ==========================================================================

`ifdef NETLIST_VIEW
  assign flash_miso = 1'b0;
`endif

  // Edge times in ns, one a line, each followed by a 1 us high pulse
  initial begin
    string edge_file;
    int edge_handle, edge_status;
    longint edge_ns;
    if ($value$plusargs("ping_edges=%s", edge_file)) begin
      edge_handle = $fopen(edge_file, "r");
      if (edge_handle == 0) $fatal(1, "tb_top: cannot open %s", edge_file);
      while ($fscanf(edge_handle, "%d", edge_ns) == 1) begin
        #(edge_ns * 1000 - $time);
        ping_sync_in = 1'b1;
        $fdisplay(timeline_handle, "PINGSYNC %0d", $time);
        #1000000;
        ping_sync_in = 1'b0;
      end
    end
  end

`ifndef NETLIST_VIEW
  always @(posedge dut.clk_proc) begin
    if (dut.mdio_go) $fdisplay(timeline_handle, "MDIOGO %0d", $time);
  end
`endif

`ifndef NETLIST_VIEW
  // ==========================================================================
  // Configuration flash
  // ==========================================================================

  // The flash clock exists only inside USRMCLK, so the model probes that net
  spi_flash_model #(.TIME_DIVIDE (TIME_DIVIDE)) u_flash_model (
    .sck  (`TB_FLASH_SCK),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  localparam longint FLASH_NEVER   = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     CYCLE_PS      = 10000;
  localparam int     SETTINGS_BASE = 24'h800000;

  // ---- Transactions at the pins ----
  // One record per chip-select window, from the model's own decode:
  // FLASHOP start end command address bytes ignored busy_end, where
  // busy_end is -1 for a command that starts no operation and -2 for one
  // held busy for good
  logic [7:0] flash_op_command;
  int         flash_op_count [256];
  int         flash_history_seen = 0;
  int         load_count = 0;

  initial foreach (flash_op_count[i]) flash_op_count[i] = 0;

  always @(posedge `TB_FLASH.load_running) load_count++;

  always @(posedge flash_cs_n) begin
    #1;
    while (flash_history_seen < u_flash_model.history.size()) begin
      automatic longint busy_end = -1;
      flash_op_command = u_flash_model.history[flash_history_seen].command;
      if (!u_flash_model.history[flash_history_seen].ignored &&
          flash_op_command inside {8'h02, 8'h20, 8'hD8})
        busy_end = u_flash_model.busy_until == FLASH_NEVER ? -2 : u_flash_model.busy_until;
      $fdisplay(timeline_handle, "FLASHOP %0d %0d %0d %0d %0d %0d %0d",
                u_flash_model.history[flash_history_seen].start,
                u_flash_model.history[flash_history_seen].finish, flash_op_command,
                u_flash_model.history[flash_history_seen].address,
                u_flash_model.history[flash_history_seen].bytes,
                u_flash_model.history[flash_history_seen].ignored, busy_end);
      if (!u_flash_model.history[flash_history_seen].ignored) flash_op_count[flash_op_command]++;
      flash_history_seen++;
    end
  end

  // ---- Engine commands and settings loads ----
  // FLASHCMD accepted done code address result, LOAD start end status. A
  // refused command shows busy for the cycles of its check and is logged
  // with its refusal.
  logic        engine_busy_seen, engine_load_seen;
  longint      command_accepted, load_started;
  logic [31:0] command_code_seen;
  logic [23:0] command_address_seen;

  initial begin
    engine_busy_seen = 1'b0;
    engine_load_seen = 1'b0;
    command_accepted = -1;
  end

  // A command cut by a processing reset is logged with result 15
  always @(negedge dut.clk_proc) begin
    if (`TB_FLASH.load_running && !engine_load_seen) begin
      load_started = $time;
      if (command_accepted >= 0)
        $fdisplay(timeline_handle, "FLASHCMD %0d %0d %0d %0d 15", command_accepted, $time,
                  command_code_seen, command_address_seen);
      command_accepted = -1;
    end
    if (!`TB_FLASH.load_running && engine_load_seen)
      $fdisplay(timeline_handle, "LOAD %0d %0d %0d", load_started, $time, `TB_FLASH.status);
    if (`TB_FLASH.busy && !engine_busy_seen && !`TB_FLASH.load_running) begin
      command_accepted = $time;
      command_code_seen = `TB_FLASH.command_code;
      command_address_seen = `TB_FLASH.address;
    end
    if (!`TB_FLASH.busy && engine_busy_seen && command_accepted >= 0) begin
      $fdisplay(timeline_handle, "FLASHCMD %0d %0d %0d %0d %0d", command_accepted, $time,
                command_code_seen, command_address_seen, `TB_FLASH.status[7:4]);
      if (command_code_seen == 3 && `TB_FLASH.status[7:4] inside {4'd1, 4'd2}) page_report(command_accepted, $time);
      command_accepted = -1;
    end
    engine_busy_seen = `TB_FLASH.busy;
    engine_load_seen = `TB_FLASH.load_running;
  end

  // Cycles of a page program from its acceptance to busy clear, with the
  // 02h shift and the flash's own program time taken from the pins
  task automatic page_report(input longint accepted, input longint done);
    longint shift, flash_time;
    shift = -1;
    flash_time = 0;
    for (int i = u_flash_model.history.size() - 1; i >= 0; i--) begin
      if (u_flash_model.history[i].start < accepted) break;
      if (u_flash_model.history[i].command == 8'h02 && !u_flash_model.history[i].ignored) begin
        shift = (u_flash_model.history[i].finish - u_flash_model.history[i].start) / CYCLE_PS;
        flash_time = u_flash_model.PAGE_TIME / TIME_DIVIDE / CYCLE_PS;
      end
    end
    $display("tb_top: %0d ns page program: %0d cycles from acceptance to busy clear, %0d without the flash's program time of %0d cycles, 02h shift %0d cycles",
             done / 1000, (done - accepted) / CYCLE_PS, (done - accepted) / CYCLE_PS - flash_time, flash_time, shift);
  endtask

  // ---- Processing resets placed on flash events ----
  // +flash_reset<k>=<event> holds processing reset k, taken in order, a delay
  // (+flash_reset<k>_delay_ns) after its event: the end of a transaction
  // with that command code (hexadecimal) or the start of a settings load
  // (load). +flash_reset<k>_skip counts the events since start-up to pass
  // over first. With +flash_reset<k>_gap the reset waits after its delay
  // for the end of the next chip-select frame and comes 20 ns later, inside
  // the gap between two frames, because the flash model stops the run on a
  // frame cut inside a byte.
  initial begin
    string  event_name;
    longint delay_ns;
    int     skip;
    logic [7:0] opcode;
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs($sformatf("flash_reset%0d=%%s", k), event_name)) break;
      if (!$value$plusargs($sformatf("flash_reset%0d_delay_ns=%%d", k), delay_ns)) delay_ns = 0;
      if (!$value$plusargs($sformatf("flash_reset%0d_skip=%%d", k), skip)) skip = 0;
      if (event_name == "load") begin
        wait (load_count > skip);
      end else begin
        opcode = 8'(event_name.atohex());
        wait (flash_op_count[opcode] > skip);
      end
      #(delay_ns * 1000);
      if ($test$plusargs($sformatf("flash_reset%0d_gap", k))) begin
        @(posedge flash_cs_n);
        #20000;
      end
      hold_proc_reset();
    end
  end

  // Chip select after every processing reset, in clk_proc cycles from the
  // domain reset: FLASHRESET time cycles, 0 when it was already high
  always @(posedge dut.rst_proc) begin
    int cycles;
    longint asserted;
    asserted = $time;
    cycles = 0;
    while (flash_cs_n === 1'b0 && cycles < 100) begin
      @(posedge dut.clk_proc);
      cycles++;
    end
    if ($time > 2000000) $fdisplay(timeline_handle, "FLASHRESET %0d %0d", asserted, cycles);
  end

  // ---- New flash contents at a power cycle ----
  // +flash_image<k>=<file> replaces both settings copies when reset_n falls
  // for the k-th time after start-up, as if the flash had been written
  // while the head was off
  initial begin
    string file;
    #2000001;
    for (int k = 1; k < 8; k++) begin
      if (!$value$plusargs($sformatf("flash_image%0d=%%s", k), file)) break;
      @(negedge reset_n);
      u_flash_model.erase_range(SETTINGS_BASE, 1 << 17);
      u_flash_model.load_hex_address_words(file);
      $fdisplay(timeline_handle, "FLASHIMAGE %0d %0d", $time, k);
    end
  end

  // ---- Write-in-progress held for good ----
  // With +flash_stuck_release the operation held by +flash_stuck_busy ends
  // once the engine has given up on it, so later commands can run
  initial begin
    if ($test$plusargs("flash_stuck_release")) forever begin
      @(negedge `TB_FLASH.busy);
      if (u_flash_model.busy_until == FLASH_NEVER) begin
        u_flash_model.release_busy();
        $fdisplay(timeline_handle, "FLASHRELEASE %0d", $time);
      end
    end
  end

`endif

`ifndef NETLIST_VIEW
  // ==========================================================================
  // Link loss, relock and first access after a link reset
  // ==========================================================================

  // Alignment reader output, one record per sample and board with an invalid
  // or CRC-flagged entry. compare.py takes the board flags of its model from
  // these records.
  logic [3:0][31:0] probe_invalid, probe_crc;
  logic             probe_started;

  initial probe_started = 1'b0;

  always @(posedge dut.clk_proc) begin
    if (!probe_started) begin
      $fdisplay(timeline_handle, "PROBE %0d", $time);
      probe_started = 1'b1;
    end
    if (dut.align_valid) begin
      for (int board = 0; board < 4; board++) begin
        if (dut.align_elem == 5'd0) begin
          probe_invalid[board] = '0;
          probe_crc[board] = '0;
        end
        probe_invalid[board][dut.align_elem] = dut.align_blank[board];
        probe_crc[board][dut.align_elem] = dut.align_crc[board];
        if (dut.align_elem == 5'd31 && (probe_invalid[board] != 0 || probe_crc[board] != 0))
          $fdisplay(timeline_handle, "ALIGN %0d %0d %0d %0d %0d", $time, $signed(dut.align_sample),
                    board, probe_invalid[board], probe_crc[board]);
      end
    end
  end

  // Loss, forced relock, counts and the tap scan of each relock
  task automatic log_counts();
    $fdisplay(timeline_handle, "COUNTS %0d %0d %0d %0d %0d %0d %0d", $time,
              dut.link_relock_count[0], dut.link_relock_count[1], dut.link_relock_count[2],
              dut.link_relock_count[3], dut.frames_received, dut.frames_dropped);
  endtask

  always @(dut.link_lost) begin
    $fdisplay(timeline_handle, "LOST %0d %0d", $time, dut.link_lost);
    log_counts();
  end

  always @(dut.link_force_relock)
    $fdisplay(timeline_handle, "FORCE %0d %0d", $time, dut.link_force_relock);

  final log_counts();

  for (genvar board = 0; board < 4; board++) begin : g_link_scan
    always @(posedge dut.g_link[board].u_manager.state[7])
      $fdisplay(timeline_handle, "SCAN %0d %0d %0d %0d", board, $time,
                dut.g_link[board].u_manager.tap + 1, LINK_OBSERVE_CYCLES);
    always @(g_board[board].u_board.bad_tags_sent)
      if (g_board[board].u_board.bad_tags_sent == g_board[board].u_board.bad_tag_count)
        $fdisplay(timeline_handle, "BADTAG %0d %0d %0d %0d", board,
                  g_board[board].u_board.bad_tag_first_ns * 1000,
                  g_board[board].u_board.bad_tag_sample, g_board[board].u_board.bad_tag_count);
  end

  // A frame is put on the gearing outputs of lanes 0 and 1 so that its comma
  // enters in the first clk_link cycle after a relock's link reset, and one
  // cycle earlier on lanes 2 and 3, where its first nibble meets the reset.
  // The first must be written to the alignment buffer, the second never.
  // The frame is forced behind IDDRX2F rather than sent from the board,
  // because the DELAYF tap is not yet scanned in the clock wait and pad bits
  // may be sampled on an edge.
  localparam int ACCESS_CYCLES = 40;
  localparam int ACCESS_WATCH  = 70;

  // The last nibble of the frame is taken at edge 40, and the lane and its
  // writer add 7 cycles. Every lane has a writer of its own.
  localparam int ACCESS_FIRST_WRITE = 47;

  int link_access_mask;

  initial if (!$value$plusargs("link_access=%d", link_access_mask)) link_access_mask = 0;

  for (genvar board = 0; board < 4; board++) begin : g_link_access
    initial begin
      logic [160:0] code;
      logic [159:0] frame [4];
      logic [7:0]   counter;
      logic [95:0]  payload [4];
      logic [3:0][3:0] nibbles;
      int           first_write, refused, wrong;
      int           written [4];
      longint       release_ps;

      wait (link_access_mask != 0);
      if (link_access_mask[board]) forever begin
        // A relock: the board was locked and is lost again
        wait (dut.link_locked[board] === 1'b1);
        wait (dut.link_lost[board] === 1'b1);

        // Last clk_link cycle in reset: its first edge takes the chain to 10
        do begin
          @(posedge dut.g_link[board].u_rx.clk_link);
          #1;
        end while (dut.g_link[board].u_rx.link_reset.chain !== 2'b10);

        counter = g_board[board].u_board.counter;
        for (int lane = 0; lane < 4; lane++)
          for (int i = 0; i < 8; i++)
            payload[lane][12 * i +: 12] = 12'(12'h5A0 + 16 * board + 8 * lane + i);
        for (int lane = 0; lane < 4; lane++) begin
          code = g_board[board].u_board.frame_code(counter, payload[lane], 1'b0);
          frame[lane] = code[159:0];
        end

        // Cycle -1 holds the refused frame's first nibble, cycles 0 to 39 the
        // accepted frame, then zeros until the watch ends
        for (int cycle = -1; cycle < ACCESS_WATCH; cycle++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int index;
            index = (lane < 2) ? cycle : cycle + 1;
            nibbles[lane] = (index >= 0 && index < ACCESS_CYCLES) ? frame[lane][4 * index +: 4] : 4'h0;
          end
          force dut.g_link[board].u_rx.lane_bits = nibbles;
          if (cycle == 0) begin
            if (dut.g_link[board].u_rx.link_rst !== 1'b0)
              $display("tb_top: link %0d reset not released at the expected edge", board);
            first_write = -1;
            refused = 0;
            wrong = 0;
            for (int lane = 0; lane < 4; lane++) written[lane] = 0;
          end
          @(posedge dut.g_link[board].u_rx.clk_link);
          if (cycle == 0)
            release_ps = dut.g_link[board].u_rx.link_rst === 1'b0 ? $time : -1;

          // Writes of this edge, counted from the first edge out of reset (1)
          if (cycle >= 0) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (dut.g_link[board].u_rx.core.wr_en[lane]) begin
                logic [7:0]  address;
                logic [15:0] data;
                int          element;
                address = dut.g_link[board].u_rx.core.wr_addr[lane];
                data = dut.g_link[board].u_rx.core.wr_data[lane];
                element = address[2:0];
                if (first_write < 0) first_write = cycle + 1;
                written[lane]++;
                if (lane >= 2) refused++;
                else if (address[7:3] != counter[4:0] ||
                         data != {1'b1, counter[7:5], payload[lane][12 * element +: 12]})
                  wrong++;
              end
            end
          end
          #1;
        end
        release dut.g_link[board].u_rx.lane_bits;

        $fdisplay(timeline_handle, "LINKACCESS %0d %0d %0d %0d %0d %0d %0d %0d %0d", board, release_ps,
                  first_write, written[0], written[1], written[2], written[3], wrong, ACCESS_FIRST_WRITE);
        $display("tb_top: link %0d frame in the first cycle after the link reset, first write in cycle %0d, writes %0d %0d %0d %0d",
                 board, first_write, written[0], written[1], written[2], written[3]);
        if (first_write != ACCESS_FIRST_WRITE || written[0] != 8 || written[1] != 8 || wrong != 0)
          $display("tb_top: link %0d frame after the link reset not written as sent", board);
        if (refused != 0) port_violation($sformatf("alignment_write%0d_from_reset", board));
      end
    end
  end

  // ==========================================================================
  // Lane, shading and corner-turn monitors
  // ==========================================================================

  localparam int KEPT_BINS     = fls_pkg::NUM_BINS;
  localparam int LANES         = fls_pkg::NUM_SUBARRAYS;
  localparam int HOP_CYCLES    = 2560;
  localparam int HOP_ITEMS     = fls_pkg::NUM_BEAMS * KEPT_BINS;
  localparam int HOP_VALUES    = LANES * fls_pkg::NUM_SECTORS * KEPT_BINS;
  localparam int LANE_FILL     = fls_pkg::NUM_SECTORS * KEPT_BINS;
  localparam int LOAD_WINDOW   = 128;
  localparam int FIFO_CAPACITY = 511;
  // A lane reads its buffer six cycles after the item enters it (ADDR_DELAY
  // in beam_lane), so the read is dated from a delayed copy of in_valid.
  localparam int READ_DELAY    = 6;

  // ---- Lane buffer ports ----
  logic [LANES-1:0]      lane_write;
  logic [LANES-1:0][8:0] lane_write_addr;
  logic [LANES-1:0][8:0] lane_read_addr;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_probe
    assign lane_write[k]      = dut.u_beam.u_chain.g_lane[k].u_lane.buffer_we;
    assign lane_write_addr[k] = dut.u_beam.u_chain.g_lane[k].u_lane.buffer_wa;
    assign lane_read_addr[k]  = dut.u_beam.u_chain.g_lane[k].u_lane.addr_pipe[READ_DELAY-1];
  end

  // ---- Planted monitor inputs ----
  // +monitor_plant=<name> corrupts what one monitor sees in the second hop of
  // the lanes, to show that its branch fails (make top-monitor-plant). The
  // design is not touched. lost_hop shows a hop pending when the next hop
  // arrives and hides its start; wrong_half flips the buffer half of a lane 0
  // read; busy_long adds the cycles that take the hop past 2560; busy_short
  // takes one cycle off.
  string                 monitor_plant;
  initial if (!$value$plusargs("monitor_plant=%s", monitor_plant)) monitor_plant = "";

  // ---- Monitor state ----
  longint                monitor_cycle;

  logic                  busy_open;
  longint                busy_hop, busy_cycles, busy_start, busy_previous;
  longint                busy_min, busy_max, busy_hops;

  longint                reading_hop;
  logic [READ_DELAY-1:0] read_pipe         [LANES];
  longint                entry_written     [LANES][512];
  longint                phase_hop         [LANES][2];
  longint                phase_first       [LANES][2];
  longint                phase_previous    [LANES][2];
  longint                phase_last_read   [LANES][2];
  longint                phase_first_write [LANES][2];
  longint                phase_writes      [LANES][2];
  longint                margin_min, margin_count, margin_lane, margin_cycle;
  longint                bad_reads;

  int                    arrivals [LOAD_WINDOW];
  longint                window_sum, window_peak, hop_window_peak;
  longint                shading_values, shading_hops, shading_min, shading_max;
  longint                fifo_peak [3];

  task automatic monitor_report();
    if (busy_hops > 0)
      $display("tb_top: lane busy per hop min %0d max %0d of %0d cycles over %0d hops",
               busy_min, busy_max, HOP_CYCLES, busy_hops);
    else
      $display("tb_top: lane busy per hop: no hop finished");
    if (margin_count > 0)
      $display("tb_top: lane buffer reuse margin min %0d cycles over %0d reuses, lane %0d at cycle %0d, %0d bad reads",
               margin_min, margin_count, margin_lane, margin_cycle, bad_reads);
    else
      $display("tb_top: lane buffer reuse margin: no half reused");
    if (shading_hops > 0)
      $display("tb_top: shading path values per hop min %0d max %0d over %0d hops, peak %0d values per %0d cycles",
               shading_min, shading_max, shading_hops, window_peak, LOAD_WINDOW);
    else
      $display("tb_top: shading path: no hop finished");
    $display("tb_top: corner-turn FIFO peak %0d %0d %0d", fifo_peak[0], fifo_peak[1], fifo_peak[2]);
  endtask

  task automatic monitor_fail(input string text);
    $display("tb_top: %0d ns %s", $time / 1000, text);
    monitor_report();
    $display("tb_top: FAILED");
    $fatal(1);
  endtask

  initial begin
    monitor_cycle = 0;
    busy_open = 1'b0;
    busy_previous = -1;
    busy_min = -1;
    busy_max = 0;
    busy_hops = 0;
    reading_hop = -1;
    margin_min = -1;
    margin_count = 0;
    bad_reads = 0;
    window_sum = 0;
    window_peak = 0;
    hop_window_peak = 0;
    shading_values = 0;
    shading_hops = 0;
    shading_min = -1;
    shading_max = 0;
    foreach (arrivals[i]) arrivals[i] = 0;
    foreach (fifo_peak[u]) fifo_peak[u] = 0;
    for (int k = 0; k < LANES; k++) begin
      read_pipe[k] = '0;
      for (int a = 0; a < 512; a++) entry_written[k][a] = -1;
      for (int p = 0; p < 2; p++) begin
        phase_hop[k][p] = -1;
        phase_first[k][p] = -1;
        phase_previous[k][p] = -1;
        phase_last_read[k][p] = -1;
        phase_first_write[k][p] = -1;
        phase_writes[k][p] = 0;
      end
    end
  end

  // Every figure is taken in one block, so all of them count the same cycle
  always @(posedge dut.clk_proc) begin
    monitor_cycle++;

    // ---- Lane busy cycles per hop ----
    if (dut.u_beam.u_chain.rst) begin
      busy_open = 1'b0;
      busy_previous = -1;
      reading_hop = -1;
    end else begin
      automatic logic plant_lost = monitor_plant == "lost_hop" && busy_hops == 1 && dut.u_beam.u_chain.hop_ready_q;
      if (dut.u_beam.u_chain.hop_ready_q && (dut.u_beam.u_chain.pending_valid || plant_lost)
          && !(dut.u_beam.u_chain.start && !plant_lost))
        monitor_fail($sformatf("lane hop %0d lost, a hop was still pending", dut.u_beam.u_chain.hop_q));
      if (dut.u_beam.u_chain.start) begin
        busy_open = 1'b1;
        busy_hop = dut.u_beam.u_chain.start_hop;
        busy_cycles = 0;
        busy_start = monitor_cycle;
        reading_hop = dut.u_beam.u_chain.start_hop;
      end
      if (dut.u_beam.u_chain.running && busy_open) busy_cycles++;
      if (dut.u_beam.u_chain.last_item && busy_open) begin
        if (monitor_plant == "busy_long" && busy_hops == 1) busy_cycles += HOP_CYCLES - HOP_ITEMS + 1;
        if (monitor_plant == "busy_short" && busy_hops == 1) busy_cycles -= 1;
        $display("tb_top: lane hop %0d busy %0d of %0d cycles, started %0d after the previous",
                 busy_hop, busy_cycles, HOP_CYCLES, busy_previous < 0 ? 0 : busy_start - busy_previous);
        busy_min = busy_min < 0 || busy_cycles < busy_min ? busy_cycles : busy_min;
        busy_max = busy_cycles > busy_max ? busy_cycles : busy_max;
        busy_hops++;
        busy_open = 1'b0;
        busy_previous = busy_start;
        if (busy_cycles > HOP_CYCLES)
          monitor_fail($sformatf("lane hop %0d busy %0d cycles, longer than the %0d cycles of a hop", busy_hop,
                                 busy_cycles, HOP_CYCLES));
        if (busy_cycles != HOP_ITEMS)
          monitor_fail($sformatf("lane hop %0d busy %0d cycles, %0d items expected", busy_hop, busy_cycles,
                                 HOP_ITEMS));
      end
    end

    // ---- Lane buffer reuse ----
    for (int k = 0; k < LANES; k++) begin
      if (dut.u_beam.u_chain.rst || dut.u_beam.u_chain.lane_rst[k]) begin
        read_pipe[k] = '0;
        for (int p = 0; p < 2; p++) begin
          phase_hop[k][p] = -1;
          phase_first[k][p] = -1;
          phase_previous[k][p] = -1;
          phase_first_write[k][p] = -1;
          phase_writes[k][p] = 0;
        end
        continue;
      end

      // Read in this cycle, of the hop that started last
      if (read_pipe[k][READ_DELAY-1]) begin
        automatic int address = lane_read_addr[k];
        automatic int half = (address >> 8) ^ ((monitor_plant == "wrong_half" && k == 0 && busy_hops == 1) ? 1 : 0);
        if (reading_hop < 0 || half != (reading_hop & 1))
          monitor_fail($sformatf("lane %0d read half %0d, hop %0d", k, half, reading_hop));

        // First read of a hop closes the reuse of its half
        if (reading_hop != phase_hop[k][half]) begin
          if (phase_first[k][half] >= 0) begin
            if (phase_first_write[k][half] >= 0) begin
              automatic longint margin = phase_first_write[k][half] - phase_last_read[k][half];
              if (margin_min < 0 || margin < margin_min) begin
                margin_min = margin;
                margin_lane = k;
                margin_cycle = phase_first_write[k][half];
              end
              margin_count++;
              if (margin < 0)
                monitor_fail($sformatf("lane %0d half %0d written %0d cycles before its last read",
                                       k, half, -margin));
            end
            if (phase_writes[k][half] != LANE_FILL)
              monitor_fail($sformatf("lane %0d half %0d filled by %0d writes before hop %0d, %0d expected",
                                     k, half, phase_writes[k][half], reading_hop, LANE_FILL));
          end
          phase_hop[k][half] = reading_hop;
          phase_previous[k][half] = phase_first[k][half];
          phase_first[k][half] = monitor_cycle;
          phase_first_write[k][half] = -1;
          phase_writes[k][half] = 0;
        end

        // The entry must hold this hop's value, written after the half's
        // previous hop began reading and before this one began
        if (entry_written[k][address] < 0 || entry_written[k][address] >= phase_first[k][half]
            || entry_written[k][address] <= phase_previous[k][half]) begin
          bad_reads++;
          monitor_fail($sformatf("lane %0d hop %0d read entry %0d written at cycle %0d, outside cycles %0d to %0d",
                                 k, reading_hop, address, entry_written[k][address],
                                 phase_previous[k][half], phase_first[k][half]));
        end
        phase_last_read[k][half] = monitor_cycle;
      end
      read_pipe[k] = {read_pipe[k][READ_DELAY-2:0], dut.u_beam.u_chain.lane_valid[k]};

      // Write in this cycle
      if (lane_write[k]) begin
        automatic int address = lane_write_addr[k];
        automatic int half = address >> 8;
        entry_written[k][address] = monitor_cycle;
        phase_writes[k][half]++;
        if (phase_first[k][half] >= 0 && phase_first_write[k][half] < 0)
          phase_first_write[k][half] = monitor_cycle;
      end
    end

    // ---- Shading path load ----
    window_sum -= arrivals[monitor_cycle % LOAD_WINDOW];
    arrivals[monitor_cycle % LOAD_WINDOW] = $countones(dut.u_corner.bin_valid);
    window_sum += arrivals[monitor_cycle % LOAD_WINDOW];
    if (window_sum > window_peak) window_peak = window_sum;
    if (window_sum > hop_window_peak) hop_window_peak = window_sum;

    if (dut.u_corner.rst) begin
      shading_values = 0;
    end else begin
      if (dut.u_corner.ct_hop_ready) begin
        $display("tb_top: shading hop %0d values %0d, peak %0d values per %0d cycles",
                 dut.u_corner.ct_hop, shading_values, hop_window_peak, LOAD_WINDOW);
        shading_min = shading_min < 0 || shading_values < shading_min ? shading_values : shading_min;
        shading_max = shading_values > shading_max ? shading_values : shading_max;
        shading_hops++;
        if (shading_values != HOP_VALUES)
          monitor_fail($sformatf("shading hop %0d wrote %0d values, %0d expected", dut.u_corner.ct_hop,
                                 shading_values, HOP_VALUES));
        shading_values = 0;
        hop_window_peak = 0;
      end
      if (dut.u_corner.ct_wr_en) shading_values++;
    end

    // ---- Corner-turn FIFOs ----
    if (dut.u_corner.g_unit[0].u_fifo.occupancy > fifo_peak[0]) fifo_peak[0] = dut.u_corner.g_unit[0].u_fifo.occupancy;
    if (dut.u_corner.g_unit[1].u_fifo.occupancy > fifo_peak[1]) fifo_peak[1] = dut.u_corner.g_unit[1].u_fifo.occupancy;
    if (dut.u_corner.g_unit[2].u_fifo.occupancy > fifo_peak[2]) fifo_peak[2] = dut.u_corner.g_unit[2].u_fifo.occupancy;
    // A FIFO one entry short of full fails here, a cycle before the FIFO's
    // own drop assertion would stop the run without the report
    if (fifo_peak[0] >= FIFO_CAPACITY - 1 || fifo_peak[1] >= FIFO_CAPACITY - 1
        || fifo_peak[2] >= FIFO_CAPACITY - 1)
      monitor_fail($sformatf("corner-turn FIFO full, peaks %0d %0d %0d of %0d", fifo_peak[0], fifo_peak[1],
                             fifo_peak[2], FIFO_CAPACITY));
  end

  final monitor_report();
`endif

endmodule
