// ============================================================================
// rgmii_phy_model.sv
// RGMII PHY with MDIO registers and host script
// ============================================================================

`timescale 1ps/1ps

module rgmii_phy_model #(
  parameter int PHY_ADDRESS   = 1,
  parameter int DELAY_REG     = 20,
  parameter int RX_DELAY_BIT  = 1,
  parameter int TX_DELAY_BIT  = 0,
  parameter int RXC_PERIOD_PS = 8001
) (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_reset_n,
  output logic       phy_int_n,
  input  logic       traffic_enable,
  output logic       dut_reset_request,
  output logic       done,
  output logic       failed
);

  // ==========================================================================
  // Management registers
  // ==========================================================================

  logic [15:0] registers [32];
  logic rx_delay_on, tx_delay_on;
  int mdio_writes;

  task automatic reset_registers();
    for (int r = 0; r < 32; r++) registers[r] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h001C;
    registers[3] = 16'hC916;
  endtask

  initial begin
    reset_registers();
    mdio_writes = 0;
    phy_int_n = 1'b1;
  end

  always @(negedge phy_reset_n) reset_registers();

  assign rx_delay_on = registers[DELAY_REG][RX_DELAY_BIT];
  assign tx_delay_on = registers[DELAY_REG][TX_DELAY_BIT];

  // ==========================================================================
  // MDIO slave, clause 22
  // ==========================================================================

  logic mdio_drive, mdio_value;
  assign mdio = mdio_drive ? mdio_value : 1'bz;

  // Every transaction is logged with its start and end, so the order of
  // sequencer and host accesses can be checked afterwards
  longint mdio_frame_start;
  int     mdio_frames;
  int     mdio_handle;

  initial begin
    string mdio_file;
    mdio_frames = 0;
    if (!$value$plusargs("mdio_log=%s", mdio_file)) mdio_file = "mdio.txt";
    mdio_handle = $fopen(mdio_file, "w");
  end

  initial begin
    mdio_drive = 1'b0;
    mdio_value = 1'b1;
    forever begin
      int preamble;
      logic [13:0] header;
      logic [15:0] data;
      logic [4:0] phy, register_index;
      logic is_read;

      // Preamble of ones, then start 01
      preamble = 0;
      while (1) begin
        @(posedge mdc);
        if (mdio === 1'b1) preamble++;
        else if (mdio === 1'b0 && preamble >= 32) break;
        else preamble = 0;
      end
      mdio_frame_start = $time;
      mdio_frames++;
      @(posedge mdc);
      if (mdio !== 1'b1) continue;
      for (int i = 13; i >= 2; i--) begin
        @(posedge mdc);
        header[i] = mdio;
      end
      is_read = header[13:12] == 2'b10;
      phy = header[11:7];
      register_index = header[6:2];

      if (is_read) begin
        @(posedge mdc);
        @(negedge mdc);
        if (phy == 5'(PHY_ADDRESS) && phy_reset_n) begin
          mdio_drive = 1'b1;
          mdio_value = 1'b0;
        end
        data = registers[register_index];
        for (int i = 15; i >= 0; i--) begin
          @(negedge mdc);
          mdio_value = data[i];
        end
        @(negedge mdc);
        mdio_drive = 1'b0;
      end else begin
        @(posedge mdc);
        @(posedge mdc);
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          data[i] = mdio;
        end
        if (phy == 5'(PHY_ADDRESS) && phy_reset_n) begin
          registers[register_index] = data;
          mdio_writes++;
        end
      end
      $fdisplay(mdio_handle, "%0d %0d %0d %0d %0d %0d", mdio_frame_start, $time, phy,
                register_index, !is_read, data);
      $fflush(mdio_handle);
    end
  end

  // ==========================================================================
  // Receive direction: host frames into the head
  // ==========================================================================

  logic rxc_internal;
  logic [7:0] rx_byte;
  logic rx_valid;
  int rxc_period_ps;

  // An odd period from the plusarg is split into unequal halves, so 7999 ps
  // runs the host 125 ppm fast. The default keeps two equal halves of
  // RXC_PERIOD_PS / 2, which is 8000 ps for the parameter's 8001.
  initial begin
    if (!$value$plusargs("rxc_period_ps=%d", rxc_period_ps)) rxc_period_ps = 2 * (RXC_PERIOD_PS / 2);
    rxc_internal = 1'b0;
    forever begin
      #(rxc_period_ps - rxc_period_ps / 2) rxc_internal = 1'b1;
      #(rxc_period_ps / 2) rxc_internal = 1'b0;
    end
  end

  // RGMII-ID shifts the clock 2 ns behind the data; without it the edges coincide
  always @(rxc_internal) begin
    if (rx_delay_on) rgmii_rxc <= #2000 rxc_internal;
    else             rgmii_rxc <= rxc_internal;
  end

  // The byte of a cycle is taken at its rising edge and its high nibble sent
  // at the falling edge, after the host side has moved to the next byte
  logic [7:0] cycle_byte;
  logic       cycle_valid;

  always @(rxc_internal) begin
    logic [3:0] nibble;
    if (rxc_internal) begin
      cycle_byte = rx_byte;
      cycle_valid = rx_valid;
    end
    nibble = rxc_internal ? cycle_byte[3:0] : cycle_byte[7:4];
    if (rx_delay_on) begin
      rgmii_rxd = nibble;
      rgmii_rx_ctl = cycle_valid;
    end else begin
      // Data unsettled across the clock edge at the receiver
      rgmii_rxd = 4'($urandom);
      rgmii_rx_ctl = 1'($urandom);
      #400;
      rgmii_rxd = nibble;
      rgmii_rx_ctl = cycle_valid;
    end
  end

  logic [15:0] head_session;

  // Frames come without FCS; the session of the last reply is patched in on
  // request. A frame that follows another starts after exactly 12 idle bytes.
  task automatic send_frame(input string hex, input logic patch_session, input logic follow = 1'b0);
    logic [7:0] body [$];
    logic [31:0] crc;
    for (int i = 0; i < hex.len() / 2; i++) body.push_back(8'(hex.substr(2 * i, 2 * i + 1).atohex()));
    if (patch_session && body.size() > 47) begin
      body[46] = head_session[15:8];
      body[47] = head_session[7:0];
    end
    crc = crc32(body);
    for (int i = 0; i < 4; i++) body.push_back(crc[8 * i +: 8]);

    if (!follow) @(posedge rxc_internal);
    #100;
    for (int i = 0; i < 7; i++) begin
      rx_byte = 8'h55;
      rx_valid = 1'b1;
      @(posedge rxc_internal);
      #100;
    end
    rx_byte = 8'hD5;
    @(posedge rxc_internal);
    #100;
    foreach (body[i]) begin
      rx_byte = body[i];
      @(posedge rxc_internal);
      #100;
    end
    rx_valid = 1'b0;
    rx_byte = 8'h00;
    repeat (12) @(posedge rxc_internal);
  endtask

  // Frames of a burst are read first, so none waits on the script file
  task automatic send_burst(input int handle, input int count);
    string frames [$];
    logic  patches [$];
    string hex;
    int    patch, status;
    for (int i = 0; i < count; i++) begin
      status = $fscanf(handle, "%d %s", patch, hex);
      if (status != 2) begin
        $display("phy: burst of %0d frames ends after %0d", count, i);
        failed = 1'b1;
        return;
      end
      frames.push_back(hex);
      patches.push_back(patch != 0);
    end
    foreach (frames[i]) send_frame(frames[i], patches[i], i > 0);
  endtask

  initial begin
    rx_byte = 8'h00;
    rx_valid = 1'b0;
  end

  // ==========================================================================
  // Transmit direction: frames from the head
  // ==========================================================================

  longint tx_last_change;
  int captured_frames;
  int captured_replies;
  int captured_lines;
  int captured_network;
  int fcs_errors;
  int capture_handle;
  logic [7:0] frame [$];

  always @(rgmii_txd or rgmii_tx_ctl) tx_last_change = $time;

  initial head_session = 16'h0000;

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      crc ^= {24'h0, bytes[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [4:0] sample_tx();
    if (!tx_delay_on && $time - tx_last_change < 500) return 5'($urandom);
    return {rgmii_tx_ctl, rgmii_txd};
  endfunction

  task automatic close_frame();
    logic [7:0] body [$];
    logic [31:0] crc;
    int start;
    string text;
    start = -1;
    for (int i = 0; i < frame.size(); i++) begin
      if (frame[i] == 8'hD5) begin start = i + 1; break; end
      if (frame[i] != 8'h55) break;
    end
    if (start < 0 || frame.size() - start < 64) begin
      fcs_errors++;
      $fdisplay(capture_handle, "%0d BAD", $time);
      return;
    end
    for (int i = start; i < frame.size() - 4; i++) body.push_back(frame[i]);
    crc = crc32(body);
    if (crc != {frame[frame.size() - 1], frame[frame.size() - 2],
                frame[frame.size() - 3], frame[frame.size() - 4]}) begin
      fcs_errors++;
      $fdisplay(capture_handle, "%0d BAD", $time);
      return;
    end
    text = "";
    foreach (body[i]) text = {text, $sformatf("%02x", body[i])};
    $fdisplay(capture_handle, "%0d %s", $time, text);
    captured_frames++;
    if (body.size() > 23 && body[12] == 8'h08 &&
        ((body[13] == 8'h06) || (body[13] == 8'h00 && body[23] == 8'd1)))
      captured_network++;
    // UDP from the register port, or a line datagram
    if (body.size() > 44 && body[12] == 8'h08 && body[13] == 8'h00 && body[23] == 8'd17) begin
      if (body[42] == 8'h4C && body[43] == 8'h4E) captured_lines++;
      else if (body[42] == 8'h52 && body[43] == 8'h50) begin
        captured_replies++;
        head_session = {body[46], body[47]};
      end
    end
  endtask

  initial begin
    logic [4:0] rising, falling;
    logic in_frame;
    captured_frames = 0;
    captured_replies = 0;
    captured_lines = 0;
    captured_network = 0;
    fcs_errors = 0;
    in_frame = 1'b0;
    forever begin
      @(posedge rgmii_txc);
      if (tx_delay_on) #2000;
      rising = sample_tx();
      @(negedge rgmii_txc);
      if (tx_delay_on) #2000;
      falling = sample_tx();
      if (rising[4]) begin
        frame.push_back({falling[3:0], rising[3:0]});
        in_frame = 1'b1;
      end else if (in_frame) begin
        close_frame();
        frame.delete();
        in_frame = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host script
  // ==========================================================================

  initial begin
    string script_file, capture_file, command, argument;
    int handle, status;
    longint timeout_ns, deadline;
    int target;

    done = 1'b0;
    failed = 1'b0;
    dut_reset_request = 1'b0;
    if (!$value$plusargs("capture=%s", capture_file)) capture_file = "capture.txt";
    capture_handle = $fopen(capture_file, "w");
    if (!$value$plusargs("script=%s", script_file)) begin
      $display("phy: no +script given");
      failed = 1'b1;
      done = 1'b1;
    end else begin
      handle = $fopen(script_file, "r");
      if (handle == 0) begin
        $display("phy: cannot open %s", script_file);
        failed = 1'b1;
        done = 1'b1;
      end
      while (!done && !$feof(handle)) begin
        status = $fscanf(handle, "%s", command);
        if (status != 1) break;
        if (command == "send" || command == "send_session") begin
          status = $fscanf(handle, "%s", argument);
          send_frame(argument, command == "send_session");
        end else if (command == "burst") begin
          status = $fscanf(handle, "%d", target);
          send_burst(handle, target);
        end else if (command == "wait_init") begin
          status = $fscanf(handle, "%d", timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (!(rx_delay_on && tx_delay_on) && $time / 1000 < deadline) #10000;
          if (!(rx_delay_on && tx_delay_on)) begin
            $display("phy: clock delays never enabled by MDIO");
            failed = 1'b1;
          end
          #1000000;
        end else if (command == "wait_delays") begin
          status = $fscanf(handle, "%d", timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          // The register is read directly, because rx_delay_on lags a clear
          // made in the same time step
          while (!(registers[DELAY_REG][RX_DELAY_BIT] && registers[DELAY_REG][TX_DELAY_BIT]) &&
                 $time / 1000 < deadline) #1000;
          if (!(rx_delay_on && tx_delay_on)) begin
            $display("phy: clock delays not restored by MDIO");
            failed = 1'b1;
          end
        end else if (command == "wait_enable") begin
          status = $fscanf(handle, "%d", timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (traffic_enable !== 1'b1 && $time / 1000 < deadline) #100;
          if (traffic_enable !== 1'b1) begin
            $display("phy: head traffic never enabled");
            failed = 1'b1;
          end
        end else if (command == "clear_delays") begin
          // As a PHY that resets itself: the delay register returns to its default
          registers[DELAY_REG] = 16'h0000;
        end else if (command == "wait_replies") begin
          status = $fscanf(handle, "%d %d", target, timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (captured_replies < target && $time / 1000 < deadline) #10000;
          if (captured_replies < target) begin
            $display("phy: %0d of %0d replies", captured_replies, target);
            failed = 1'b1;
          end
        end else if (command == "wait_replies_fast") begin
          // Polled every 100 ns, for long runs of one-byte flash requests
          status = $fscanf(handle, "%d %d", target, timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (captured_replies < target && $time / 1000 < deadline) #100000;
          if (captured_replies < target) begin
            $display("phy: %0d of %0d replies", captured_replies, target);
            failed = 1'b1;
          end
        end else if (command == "wait_lines") begin
          status = $fscanf(handle, "%d %d", target, timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (captured_lines < target && $time / 1000 < deadline) #100000;
          if (captured_lines < target) begin
            $display("phy: %0d of %0d lines", captured_lines, target);
            failed = 1'b1;
          end
        end else if (command == "wait_network") begin
          status = $fscanf(handle, "%d %d", target, timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          while (captured_network < target && $time / 1000 < deadline) #1000;
          if (captured_network < target) begin
            $display("phy: %0d of %0d ARP and ICMP replies", captured_network, target);
            failed = 1'b1;
          end
        end else if (command == "wait_mdio_frame") begin
          // Returns at the start of the next MDIO frame, from the sequencer
          // or any other master
          status = $fscanf(handle, "%d", timeout_ns);
          deadline = $time / 1000 + timeout_ns;
          target = mdio_frames;
          while (mdio_frames == target && $time / 1000 < deadline) #100;
          if (mdio_frames == target) begin
            $display("phy: no MDIO frame within %0d ns", timeout_ns);
            failed = 1'b1;
          end
        end else if (command == "delay") begin
          status = $fscanf(handle, "%d", timeout_ns);
          #(timeout_ns * 1000);
        end else if (command == "reset_dut") begin
          status = $fscanf(handle, "%d", timeout_ns);
          dut_reset_request = 1'b1;
          #(timeout_ns * 1000);
          dut_reset_request = 1'b0;
        end else if (command == "finish") begin
          break;
        end else begin
          $display("phy: unknown script command %s", command);
          failed = 1'b1;
          break;
        end
      end
      $fflush(capture_handle);
      done = 1'b1;
    end
  end

endmodule
