// ============================================================================
// pkt_parse.sv
// Receive frame parser for ARP, ICMP echo and UDP
// ============================================================================

module pkt_parse (
  input  logic         clk,
  input  logic         rst,

  // ---- Receive FIFO read port ----
  input  logic         rx_valid,
  input  logic [7:0]   rx_data,
  input  logic         rx_last,
  output logic         rx_ready,
  input  logic         rx_flush,

  // ---- Settings ----
  input  logic [31:0]  head_ip,
  input  logic [15:0]  reg_port,

  // ---- Payload buffer write ----
  output logic         buf_wr_en,
  output logic [10:0]  buf_wr_addr,
  output logic [7:0]   buf_wr_data,

  // ---- Job to the engine ----
  output logic         job_valid,
  output logic [1:0]   job_kind,
  input  logic         job_done,
  output logic [47:0]  job_mac,
  output logic [31:0]  job_ip,
  output logic [15:0]  job_src_port,
  output logic [15:0]  job_dst_port,
  output logic [10:0]  job_length,
  output logic [15:0]  job_checksum
);

  import eth_pkg::*;

  localparam logic [1:0] JOB_ARP  = 2'd1;
  localparam logic [1:0] JOB_ICMP = 2'd2;
  localparam logic [1:0] JOB_UDP  = 2'd3;

  localparam int MAX_REQUEST = 1024;

  typedef enum logic [2:0] {S_FRAME, S_DRAIN, S_SUM, S_PSEUDO, S_CHECK, S_DECIDE, S_JOB} state_t;
  state_t state;

  logic [41:6][7:0] hdr;
  logic [10:0]      pos, frame_bytes;
  logic [15:0]      ip_end, ip_last;
  logic [10:0]      body_start, header_end;
  logic [31:0]      sum_ip, sum_l4, sum_tail, sum_pseudo, sum_addr, sum_udp, sum_icmp;
  logic             accept, job_buffer;
  logic             in_ip, in_l4, in_tail, in_body;
  logic             add_ip, add_l4, add_tail;
  logic [15:0]      add_word;

  // ---- Header fields ----
  logic [15:0] eth_type, ip_total, ip_frag, udp_length, udp_checksum, udp_dst;
  logic [31:0] ip_dst, arp_tpa;
  logic [7:0]  ip_proto;

  assign eth_type     = {hdr[12], hdr[13]};
  assign ip_total     = {hdr[16], hdr[17]};
  assign ip_frag      = {hdr[20], hdr[21]};
  assign ip_proto     = hdr[23];
  assign ip_dst       = {hdr[30], hdr[31], hdr[32], hdr[33]};
  assign arp_tpa      = {hdr[38], hdr[39], hdr[40], hdr[41]};
  assign udp_dst      = {hdr[36], hdr[37]};
  assign udp_length   = {hdr[38], hdr[39]};
  assign udp_checksum = {hdr[40], hdr[41]};

  // The first six bytes of a frame (its destination) are stored nowhere, so
  // they are taken while the previous frame is still being judged. A
  // minimum frame then costs 60 cycles against 67.2 cycles on the wire.
  // head_open is pos < 6, registered to keep the compare off the FIFO pop.
  logic head_open;

  assign rx_ready = (state == S_FRAME) || (head_open && !rx_last);
  assign accept   = rx_valid && rx_ready;

  // ---- Buffer write ----
  logic [10:0] body_offset;

  assign body_offset = pos - body_start;
  assign buf_wr_en   = accept && in_body;
  assign buf_wr_addr = body_offset;
  assign buf_wr_data = rx_data;

  // ==========================================================================
  // Byte intake and checks
  // ==========================================================================
  logic arp_ok, ip_ok, icmp_ok, udp_ok;
  logic take_arp, take_icmp, take_udp;
  logic [15:0] fold_ip, fold_icmp, fold_udp, fold_tail;

  // ---- Header field checks ----
  // The header is complete from the cycle after its last byte, so the field
  // compares run every cycle in register stages of at most 32 inputs. The
  // longest takes three cycles, and S_DECIDE reads them four cycles after
  // the last byte.
  logic [7:0]  arp_field;
  logic [6:0]  ip_field;
  logic [4:0]  udp_field;
  logic [15:0] ip_udp_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arp_field     <= '0;
      ip_field      <= '0;
      udp_field     <= '0;
      ip_udp_length <= '0;
      arp_ok        <= 1'b0;
      ip_ok         <= 1'b0;
      icmp_ok       <= 1'b0;
      udp_ok        <= 1'b0;
    end else begin
      arp_field[0]  <= eth_type == 16'h0806;
      arp_field[1]  <= {hdr[14], hdr[15]} == 16'h0001;
      arp_field[2]  <= {hdr[16], hdr[17]} == 16'h0800;
      arp_field[3]  <= {hdr[18], hdr[19]} == 16'h0604;
      arp_field[4]  <= {hdr[20], hdr[21]} == 16'h0001;
      arp_field[5]  <= arp_tpa[31:16] == head_ip[31:16];
      arp_field[6]  <= arp_tpa[15:0] == head_ip[15:0];
      arp_field[7]  <= frame_bytes >= 11'd42;

      ip_field[0]   <= eth_type == 16'h0800;
      ip_field[1]   <= hdr[14] == 8'h45;
      ip_field[2]   <= (ip_frag & 16'h3FFF) == 16'd0;
      ip_field[3]   <= ip_dst[31:16] == head_ip[31:16];
      ip_field[4]   <= ip_dst[15:0] == head_ip[15:0];
      ip_field[5]   <= ip_total >= 16'd28;
      ip_field[6]   <= ip_end <= {5'd0, frame_bytes};

      ip_udp_length <= ip_total - 16'd20;
      udp_field[0]  <= ip_proto == 8'd17;
      udp_field[1]  <= udp_dst == reg_port;
      udp_field[2]  <= udp_length > 16'd8;
      udp_field[3]  <= udp_length <= 16'(MAX_REQUEST + 8);
      udp_field[4]  <= udp_length == ip_udp_length;

      arp_ok  <= &arp_field;
      ip_ok   <= &ip_field;
      icmp_ok <= (ip_proto == 8'd1) && (hdr[34] == 8'd8) && (hdr[35] == 8'd0);
      udp_ok  <= &udp_field;
    end
  end

  // ---- Ones' complement sums ----
  // Each byte is added one cycle after it is taken, from registered flags.
  // A flush clears the sums ahead of any pending add, and S_DECIDE clears
  // them once their folds are registered.
  logic clear_sums;

  assign clear_sums = (state == S_FRAME && rx_flush) || (state == S_DECIDE);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_ip   <= '0;
      sum_l4   <= '0;
      sum_tail <= '0;
    end else if (clear_sums) begin
      sum_ip   <= '0;
      sum_l4   <= '0;
      sum_tail <= '0;
    end else begin
      if (add_ip)   sum_ip   <= sum_ip + {16'd0, add_word};
      if (add_l4)   sum_l4   <= sum_l4 + {16'd0, add_word};
      if (add_tail) sum_tail <= sum_tail + {16'd0, add_word};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= S_FRAME;
      hdr          <= '0;
      pos          <= '0;
      head_open    <= 1'b1;
      frame_bytes  <= '0;
      ip_end       <= '0;
      ip_last      <= '0;
      body_start   <= 11'd42;
      header_end   <= 11'd41;
      in_ip        <= 1'b0;
      in_l4        <= 1'b0;
      in_tail      <= 1'b0;
      in_body      <= 1'b0;
      add_ip       <= 1'b0;
      add_l4       <= 1'b0;
      add_tail     <= 1'b0;
      add_word     <= '0;
      sum_pseudo   <= '0;
      sum_addr     <= '0;
      sum_udp      <= '0;
      sum_icmp     <= '0;
      fold_ip      <= '0;
      fold_icmp    <= '0;
      fold_udp     <= '0;
      fold_tail    <= '0;
      take_arp     <= 1'b0;
      take_icmp    <= 1'b0;
      take_udp     <= 1'b0;
      job_valid    <= 1'b0;
      job_buffer   <= 1'b0;
      job_kind     <= '0;
      job_mac      <= '0;
      job_ip       <= '0;
      job_src_port <= '0;
      job_dst_port <= '0;
      job_length   <= '0;
      job_checksum <= '0;
    end else begin
      add_ip   <= 1'b0;
      add_l4   <= 1'b0;
      add_tail <= 1'b0;

      // ---- Byte intake ----
      if (rx_flush) begin
        pos       <= '0;
        head_open <= 1'b1;
        in_ip     <= 1'b0;
        in_l4     <= 1'b0;
        in_tail   <= 1'b0;
        in_body   <= 1'b0;
      end else if (accept) begin
        if (pos >= 11'd6 && pos < 11'd42) hdr[pos[5:0]] <= rx_data;

        if (pos == 11'd18) begin
          ip_end  <= ip_total + 16'd14;
          ip_last <= ip_total + 16'd13;
        end
        if (pos == 11'd24) begin
          body_start <= (ip_proto == 8'd1) ? 11'd38 : 11'd42;
          header_end <= (ip_proto == 8'd1) ? 11'd37 : 11'd41;
        end

        // Even offsets are high bytes
        add_word <= pos[0] ? {8'd0, rx_data} : {rx_data, 8'd0};
        add_ip   <= in_ip;
        add_l4   <= in_l4;
        add_tail <= in_tail;

        // Byte ranges of the next byte, registered ahead of use
        if (rx_last) begin
          pos         <= '0;
          head_open   <= 1'b1;
          frame_bytes <= (pos == 11'h7FF) ? pos : pos + 1'b1;
          in_ip       <= 1'b0;
          in_l4       <= 1'b0;
          in_tail     <= 1'b0;
          in_body     <= 1'b0;
        end else begin
          if (pos != 11'h7FF) pos <= pos + 1'b1;
          head_open <= pos < 11'd5;
          in_ip     <= (pos >= 11'd13) && (pos < 11'd33);
          in_l4     <= (pos >= 11'd33) && ({5'd0, pos} < ip_last);
          in_tail   <= (pos >= 11'd37) && ({5'd0, pos} < ip_last);
          in_body   <= (pos >= 11'd37) && (pos >= header_end) && ({5'd0, pos} < ip_last);
        end
      end

      // A finished job is released in any state, so an ARP reply can end
      // while the next frame is read
      if (job_done) job_valid <= 1'b0;

      case (state)
        S_FRAME:
          if (!rx_flush && accept && rx_last) state <= S_DRAIN;

        // Last byte into the sums
        S_DRAIN:
          state <= S_SUM;

        // Pseudo header and folds
        S_SUM: begin
          sum_addr   <= ({16'd0, hdr[26], hdr[27]} + {16'd0, hdr[28], hdr[29]}) +
                        ({16'd0, hdr[30], hdr[31]} + {16'd0, hdr[32], hdr[33]});
          sum_udp    <= sum_l4 + {16'd0, udp_length} + 32'd17;
          sum_icmp   <= sum_tail + {16'd0, hdr[34], hdr[35]} + {16'd0, hdr[36], hdr[37]};
          fold_ip    <= csum_fold(sum_ip);
          state      <= S_PSEUDO;
        end

        S_PSEUDO: begin
          sum_pseudo <= sum_addr + sum_udp;
          fold_icmp  <= csum_fold(sum_icmp);
          fold_tail  <= csum_fold(sum_tail);
          state      <= S_CHECK;
        end

        S_CHECK: begin
          fold_udp <= csum_fold(sum_pseudo);
          state    <= S_DECIDE;
        end

        S_DECIDE: begin
          take_arp  <= arp_ok;
          take_icmp <= ip_ok && fold_ip == 16'hFFFF && icmp_ok && fold_icmp == 16'hFFFF;
          take_udp  <= ip_ok && fold_ip == 16'hFFFF && udp_ok &&
                       (udp_checksum == 16'd0 || fold_udp == 16'hFFFF);
          state     <= S_JOB;
        end

        // An ARP reply needs no payload, so the parser goes on to the next
        // frame while it waits. A job that reads the payload buffer holds
        // the parser until it is done.
        S_JOB:
          if (!take_arp && !take_icmp && !take_udp) begin
            state <= S_FRAME;
          end else if (!job_valid) begin
            job_mac      <= {hdr[6], hdr[7], hdr[8], hdr[9], hdr[10], hdr[11]};
            job_ip       <= {hdr[26], hdr[27], hdr[28], hdr[29]};
            job_src_port <= {hdr[34], hdr[35]};
            job_dst_port <= udp_dst;
            job_checksum <= ~fold_tail;
            job_buffer   <= 1'b0;
            if (take_arp) begin
              job_valid <= 1'b1;
              job_kind  <= JOB_ARP;
              job_mac   <= {hdr[22], hdr[23], hdr[24], hdr[25], hdr[26], hdr[27]};
              job_ip    <= {hdr[28], hdr[29], hdr[30], hdr[31]};
              state     <= S_FRAME;
            end else if (take_icmp) begin
              job_valid  <= 1'b1;
              job_kind   <= JOB_ICMP;
              job_length <= 11'(ip_total - 16'd24);
              job_buffer <= 1'b1;
            end else if (take_udp) begin
              job_valid  <= 1'b1;
              job_kind   <= JOB_UDP;
              job_length <= 11'(udp_length - 16'd8);
              job_buffer <= 1'b1;
            end
          end else if (job_done && job_buffer) begin
            state <= S_FRAME;
          end

        default: state <= S_FRAME;
      endcase
    end
  end

endmodule
