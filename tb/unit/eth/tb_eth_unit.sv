// ============================================================================
// tb_eth_unit.sv
// Gigabit MAC, packet FIFOs and packet engine testbench
// ============================================================================

`timescale 1ns/100fs

module tb_eth_unit;

  `include "rx_frames.svh"

  localparam logic [47:0] HEAD_MAC  = 48'h02_00_00_46_4C_53;
  localparam logic [31:0] HEAD_IP   = 32'hC0A8_0132;
  localparam logic [15:0] REG_PORT  = 16'd6000;
  localparam logic [47:0] LINE_MAC  = 48'h02_00_00_00_CC_03;
  localparam logic [31:0] LINE_IP   = 32'hC0A8_0114;
  localparam logic [15:0] LINE_PORT = 16'd6001;

  localparam int QUIET_TX   = 5000;
  localparam int WAIT_LIMIT = 200000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The receive clock runs 100 ppm slow against the transmit clock, as a
  // PHY recovering a remote clock would.
  logic clk_eth_rx = 1'b0;
  logic clk_eth_tx = 1'b0;
  logic clk_proc   = 1'b0;

  always #4.0004 clk_eth_rx = ~clk_eth_rx;
  always #4.0    clk_eth_tx = ~clk_eth_tx;
  always #5.0    clk_proc   = ~clk_proc;

  logic rst_eth_rx = 1'b1;
  logic rst_eth_tx = 1'b1;
  logic rst_proc   = 1'b1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [1:0]  rgmii_rx_ctl = 2'b00;
  logic [7:0]  rgmii_rxd    = 8'h00;
  logic [1:0]  rgmii_tx_ctl;
  logic [7:0]  rgmii_txd;
  logic        eth_enable   = 1'b0;
  logic        line_enable  = 1'b0;
  logic        line_valid   = 1'b0;
  logic [7:0]  line_data    = 8'h00;
  logic        line_last    = 1'b0;
  logic [15:0] line_length  = 16'd0;
  logic        line_ready;
  logic        req_valid, req_last, req_ready;
  logic [7:0]  req_data;
  logic [47:0] req_mac;
  logic [31:0] req_ip;
  logic [15:0] req_port;
  logic        rep_valid = 1'b0;
  logic [7:0]  rep_data  = 8'h00;
  logic        rep_last  = 1'b0;
  logic        rep_ready;
  logic [15:0] frames_received, frames_dropped;
  logic [31:0] lines_sent;

  eth_core dut (
    .clk_eth_rx, .rst_eth_rx, .rgmii_rx_ctl, .rgmii_rxd,
    .clk_eth_tx, .rst_eth_tx, .rgmii_tx_ctl, .rgmii_txd,
    .clk_proc, .rst_proc, .eth_enable,
    .head_mac      (HEAD_MAC),
    .head_ip       (HEAD_IP),
    .reg_port      (REG_PORT),
    .line_enable,
    .line_dst_mac  (LINE_MAC),
    .line_dst_ip   (LINE_IP),
    .line_dst_port (LINE_PORT),
    .line_valid, .line_data, .line_last, .line_length, .line_ready,
    .req_valid, .req_data, .req_last, .req_ready, .req_mac, .req_ip, .req_port,
    .rep_valid, .rep_data, .rep_last, .rep_ready,
    .frames_received, .frames_dropped, .lines_sent
  );

  // ==========================================================================
  // Log and checks
  // ==========================================================================
  int    log_file;
  string phase = "start";

  task automatic note(input string text);
    $fdisplay(log_file, "%s", text);
  endtask

  task automatic check(input bit ok, input string what);
    $fdisplay(log_file, "CHECK %0d %s %s", ok, phase, what);
  endtask

  task automatic start_phase(input string name);
    phase = name;
    note($sformatf("PHASE %s", name));
  endtask

  task automatic counts(input string tag);
    repeat (8) proc_edge();
    note($sformatf("COUNT %s %0d %0d %0d", tag, frames_received, frames_dropped, lines_sent));
  endtask

  // ==========================================================================
  // Receive frame driver
  // ==========================================================================
  logic [8:0]  wire_words [WIRE_WORDS];
  logic [63:0] frame_index [FRAME_COUNT];

  initial begin
    $readmemh("rx_frames.mem", wire_words);
    $readmemh("rx_index.mem", frame_index);
  end

  // Stimulus changes half a nanosecond after an edge to stay clear of the
  // sampling flops. A frame sent right after a reset release is therefore
  // sampled at the first edge out of reset.
  int rx_byte = -1;

  task automatic rx_edge();
    @(posedge clk_eth_rx);
    #0.5;
  endtask

  task automatic proc_edge();
    @(posedge clk_proc);
    #0.5;
  endtask

  task automatic tx_edge();
    @(posedge clk_eth_tx);
    #0.5;
  endtask

  task automatic rx_word(input logic [8:0] word);
    rgmii_rx_ctl = {~word[8], 1'b1};
    rgmii_rxd    = word[7:0];
    rx_edge();
  endtask

  task automatic rx_idle(input int cycles);
    rgmii_rx_ctl = 2'b00;
    rgmii_rxd    = 8'h00;
    repeat (cycles) rx_edge();
  endtask

  task automatic send(input int id);
    int start, length;
    start  = int'(frame_index[id][63:32]);
    length = int'(frame_index[id][31:0]);
    for (int k = 0; k < length; k++) begin
      rx_byte = k;
      rx_word(wire_words[start + k]);
    end
    rx_byte = -1;
    rx_idle(12);
  endtask

  // ==========================================================================
  // Transmit capture
  // ==========================================================================
  int      tx_gap = 100000;
  int      tx_quiet = 0;
  bit      tx_error;
  byte     tx_bytes [$];
  bit      tx_active = 1'b0;

  always @(posedge clk_eth_tx) begin
    if (rgmii_tx_ctl[0]) begin
      if (!tx_active) begin
        tx_bytes.delete();
        tx_error = 1'b0;
      end
      tx_active = 1'b1;
      tx_bytes.push_back(rgmii_txd);
      if (!rgmii_tx_ctl[1]) tx_error = 1'b1;
      tx_quiet = 0;
    end else begin
      if (rgmii_tx_ctl[1]) check(1'b0, "carrier extension or false carrier on tx_ctl");
      if (tx_active) begin
        string text;
        text = $sformatf("TX %0d %0d ", tx_gap, tx_error);
        foreach (tx_bytes[k]) text = {text, $sformatf("%02x", tx_bytes[k])};
        note(text);
        tx_gap = 0;
      end
      tx_active = 1'b0;
      tx_gap++;
      tx_quiet++;
    end
  end

  task automatic wait_tx_quiet();
    int limit;
    limit = 0;
    tx_quiet = 0;
    @(posedge clk_eth_tx);
    while (tx_quiet < QUIET_TX && limit < WAIT_LIMIT) begin
      @(posedge clk_eth_tx);
      limit++;
    end
    check(limit < WAIT_LIMIT, "transmit line went quiet");
  endtask

  // ==========================================================================
  // Register engine stand-in
  // ==========================================================================
  // Every request is answered with its own bytes under the reply magic, so a
  // reply frame shows which request it belongs to.
  byte         request [$];
  byte         reply [$];
  logic [47:0] held_mac;
  logic [31:0] held_ip;
  logic [15:0] held_port;
  int          reply_delay = 0;
  int          replies_given = 0;
  bit          req_hold = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      request.delete();
      reply.delete();
      reply_delay <= 0;
      req_ready   <= 1'b0;
      rep_valid   <= 1'b0;
      rep_last    <= 1'b0;
    end else begin
      ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      req_ready  <= !req_hold && (ready_lfsr[3:0] != 4'd0);

      // Request intake
      if (req_valid && req_ready) begin
        if (request.size() == 0) begin
          held_mac  = req_mac;
          held_ip   = req_ip;
          held_port = req_port;
        end else if (req_mac != held_mac || req_ip != held_ip || req_port != held_port) begin
          check(1'b0, "requester address changed within a request");
        end
        request.push_back(req_data);
        if (req_last) begin
          string text;
          text = $sformatf("REQ %012x %08x %04x ", held_mac, held_ip, held_port);
          foreach (request[k]) text = {text, $sformatf("%02x", request[k])};
          note(text);
          check(reply.size() == 0, "no reply owed when a request arrives");
          reply.delete();
          reply.push_back(8'h52);
          reply.push_back(8'h50);
          for (int k = 2; k < request.size() && k < 1023; k++) reply.push_back(request[k]);
          request.delete();
          reply_delay <= 12;
        end
      end

      // Reply output
      if (rep_valid && rep_ready) begin
        void'(reply.pop_front());
        if (rep_last) replies_given++;
      end
      if (reply_delay > 0) reply_delay <= reply_delay - 1;
      if (reply_delay == 0 && reply.size() != 0) begin
        rep_valid <= 1'b1;
        rep_data  <= reply[0];
        rep_last  <= reply.size() == 1;
      end else begin
        rep_valid <= 1'b0;
        rep_last  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line assembly stand-in
  // ==========================================================================
  function automatic logic [7:0] line_byte(input int seed, input int k);
    return 8'((seed + 11 * k + (k >> 8)) & 255);
  endfunction

  int line_resume = 1;

  task automatic send_line(input int seed, input int length, input int pause_at = -1);
    int k, limit;
    note($sformatf("LINE %0d %0d %0d", seed, length, line_enable));
    k = 0;
    while (k < length) begin
      if (k == pause_at) begin
        line_valid = 1'b0;
        limit = 0;
        while (line_resume == 0 && limit < WAIT_LIMIT) begin
          proc_edge();
          limit++;
        end
      end
      line_valid  = 1'b1;
      line_data   = line_byte(seed, k);
      line_last   = (k == length - 1);
      line_length = 16'(length);

      // Ready is settled by the falling edge
      limit = 0;
      @(negedge clk_proc);
      while (!line_ready && limit < WAIT_LIMIT) begin
        @(negedge clk_proc);
        limit++;
      end
      proc_edge();
      if (limit >= WAIT_LIMIT) begin
        check(1'b0, "line byte never accepted");
        k = length;
      end
      k++;
    end
    line_valid = 1'b0;
    line_last  = 1'b0;
  endtask

  // ==========================================================================
  // Ports held in reset
  // ==========================================================================
  int reset_requests = 0;
  int reset_replies  = 0;
  int reset_lines    = 0;

  always @(posedge clk_proc)
    if (rst_proc) begin
      if (req_valid)  reset_requests++;
      if (rep_ready)  reset_replies++;
      if (line_ready) reset_lines++;
    end

  // ==========================================================================
  // Parser rate on a queued burst
  // ==========================================================================
  longint proc_cycle = 0;
  longint flood_first = 0;
  longint flood_end = 0;
  int     flood_lasts = 0;
  bit     flood_watch = 1'b0;

  always @(posedge clk_proc) begin
    proc_cycle++;
    if (flood_watch && dut.engine.parse.accept && dut.engine.parse.rx_last) begin
      if (flood_lasts == 0) flood_first = proc_cycle;
      flood_end = proc_cycle;
      flood_lasts++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int limit;
  int given;

  initial begin
    string log_name;
    if (!$value$plusargs("log=%s", log_name)) log_name = "sim.log";
    log_file = $fopen(log_name, "w");

    // Reset release
    repeat (20) proc_edge();
    rst_proc = 1'b0;
    tx_edge();
    rst_eth_tx = 1'b0;
    rx_edge();
    rst_eth_rx = 1'b0;
    repeat (20) rx_edge();

    // Traffic disabled at start
    start_phase("disabled");
    send(F_ARP_HEAD);
    send(F_REQ_HOST);
    wait_tx_quiet();
    counts("disabled");

    proc_edge();
    eth_enable = 1'b1;
    repeat (40) rx_edge();

    start_phase("arp");
    send(F_ARP_OTHER);
    send(F_ARP_HEAD);
    wait_tx_quiet();
    counts("arp");

    start_phase("icmp");
    send(F_ICMP_0);
    send(F_ICMP_32);
    send(F_ICMP_33);
    send(F_ICMP_1472);
    send(F_ICMP_BAD_SUM);
    wait_tx_quiet();
    counts("icmp");

    start_phase("request");
    send(F_REQ_HOST);
    wait_tx_quiet();
    send(F_REQ_OTHER);
    wait_tx_quiet();
    send(F_REQ_ZERO_SUM);
    wait_tx_quiet();
    send(F_REQ_BAD_UDP);
    wait_tx_quiet();
    counts("request");

    start_phase("drops");
    send(F_DROP_FCS);
    send(F_DROP_RX_ER);
    send(F_DROP_RUNT);
    send(F_DROP_LONG);
    send(F_DROP_FOREIGN);
    send(F_DROP_IP_SUM);
    wait_tx_quiet();
    counts("drops");

    // Lines
    start_phase("lines");
    proc_edge();
    line_enable = 1'b1;
    send_line(1, 1048);
    send_line(2, 10);
    send_line(3, 408);
    send_line(4, 1);
    wait_tx_quiet();
    counts("lines");

    // A line and a reply wait together at the end of a line
    start_phase("priority");
    line_resume = 0;
    given = replies_given;
    fork
      send_line(5, 1048, 300);
      begin
        send(F_REQ_PRIORITY);
        limit = 0;
        while (replies_given == given && limit < WAIT_LIMIT) begin
          proc_edge();
          limit++;
        end
        repeat (200) proc_edge();
        line_resume = 1;
      end
    join
    send_line(6, 408);
    wait_tx_quiet();
    counts("priority");

    start_phase("line_disabled");
    proc_edge();
    line_enable = 1'b0;
    repeat (4) proc_edge();
    send_line(7, 408);
    wait_tx_quiet();
    counts("line_disabled");
    proc_edge();
    line_enable = 1'b1;

    // Back-to-back minimum frames queue behind a request that the register
    // engine holds, then drain at the parser's own rate
    start_phase("flood");
    counts("flood_before");
    req_hold = 1'b1;
    send(F_REQ_FLOOD);
    for (int k = 0; k < FLOOD_FRAMES; k++) send(F_ARP_OTHER);
    send(F_ARP_HEAD);
    repeat (4) proc_edge();
    flood_watch = 1'b1;
    req_hold = 1'b0;
    wait_tx_quiet();
    flood_watch = 1'b0;
    check(flood_lasts == FLOOD_FRAMES + 1, $sformatf("flood frames parsed after release (%0d of %0d)",
                                                     flood_lasts, FLOOD_FRAMES + 1));
    check(flood_end - flood_first <= 60 * FLOOD_FRAMES,
          $sformatf("parser takes at most 60 cycles per minimum frame (%0d cycles for %0d frames)",
                    flood_end - flood_first, FLOOD_FRAMES));

    // ARP replies wait behind a line held in the builder, and the frames
    // after the first request are read meanwhile
    line_resume = 0;
    fork
      send_line(8, 1048, 300);
      begin
        repeat (600) proc_edge();
        flood_lasts = 0;
        flood_watch = 1'b1;
        send(F_ARP_HEAD);
        for (int k = 0; k < 16; k++) send(F_ARP_OTHER);
        send(F_ARP_HEAD);
        repeat (200) proc_edge();
        flood_watch = 1'b0;
        check(flood_lasts == 18, $sformatf("frames behind a waiting ARP reply are read (%0d of 18)", flood_lasts));
        line_resume = 1;
      end
    join
    wait_tx_quiet();
    counts("flood_after");

    // Receive reset in the middle of a request, the next frame's preamble
    // in the first cycle after release
    start_phase("rx_reset");
    counts("rx_before");
    fork
      send(F_REQ_RX_CUT);
      begin
        wait (rx_byte == 200);
        rst_eth_rx = 1'b1;
      end
    join
    rx_idle(4);
    rst_eth_rx = 1'b0;
    fork
      send(F_REQ_RX_FIRST);
      counts("rx_released");
    join
    wait_tx_quiet();
    send(F_REQ_RX_NEXT);
    wait_tx_quiet();
    counts("rx_after");

    // Processing reset while a request is handed to the register engine
    start_phase("proc_reset");
    counts("proc_before");
    req_hold = 1'b0;
    fork
      send(F_REQ_PROC_CUT);
      begin
        limit = 0;
        while (!(req_valid && req_ready) && limit < WAIT_LIMIT) begin
          proc_edge();
          limit++;
        end
        repeat (100) proc_edge();
        req_hold = 1'b1;
        repeat (20) proc_edge();
        check(req_valid && request.size() != 0, "processing reset falls inside a request handover");
        rst_proc = 1'b1;
        repeat (30) proc_edge();
        req_hold = 1'b0;
      end
    join
    proc_edge();
    rst_proc = 1'b0;
    rx_edge();
    send(F_REQ_PROC_FIRST);
    wait_tx_quiet();
    send(F_REQ_PROC_NEXT);
    wait_tx_quiet();
    counts("proc_after");
    check(reset_requests == 0, $sformatf("req_valid low in processing reset (high %0d cycles)", reset_requests));
    check(reset_replies == 0, $sformatf("rep_ready low in processing reset (high %0d cycles)", reset_replies));
    check(reset_lines == 0, $sformatf("line_ready low in processing reset (high %0d cycles)", reset_lines));

    // Transmit reset in the middle of a frame on the wire, with a short
    // reply queued behind it
    start_phase("tx_reset");
    send(F_ICMP_TX_CUT);
    send(F_ICMP_TX_QUEUED);
    limit = 0;
    while (!(tx_active && tx_bytes.size() >= 600) && limit < WAIT_LIMIT) begin
      @(posedge clk_eth_tx);
      limit++;
    end
    check(limit < WAIT_LIMIT, "transmit reset falls inside the echo reply");
    #1 rst_eth_tx = 1'b1;
    repeat (20) tx_edge();
    check(rgmii_tx_ctl == 2'b00, "transmit idle during its reset");
    rx_edge();
    rst_eth_tx = 1'b0;
    send(F_ARP_TX_FIRST);
    wait_tx_quiet();
    send(F_REQ_TX_NEXT);
    wait_tx_quiet();
    counts("tx_after");

    note("END");
    $fclose(log_file);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #20ms;
    note("TIMEOUT");
    $fclose(log_file);
    $finish;
  end

endmodule
