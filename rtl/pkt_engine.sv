// ============================================================================
// pkt_engine.sv
// Packet engine for replies, register requests and lines
// ============================================================================

module pkt_engine #(
  parameter int REPLY_TIMEOUT = 100000
) (
  input  logic         clk,
  input  logic         rst,

  // ---- Receive FIFO read port ----
  input  logic         rx_valid,
  input  logic [7:0]   rx_data,
  input  logic         rx_last,
  output logic         rx_ready,
  input  logic         rx_flush,

  // ---- Transmit FIFO write port ----
  output logic         tx_valid,
  output logic [7:0]   tx_data,
  output logic         tx_last,
  output logic         tx_drop,
  input  logic         tx_ready,
  input  logic         tx_flush,

  // ---- Registers ----
  input  logic [47:0]  head_mac,
  input  logic [31:0]  head_ip,
  input  logic [15:0]  reg_port,
  input  logic         line_enable,
  input  logic [47:0]  line_dst_mac,
  input  logic [31:0]  line_dst_ip,
  input  logic [15:0]  line_dst_port,

  // ---- Line payload ----
  input  logic         line_valid,
  input  logic [7:0]   line_data,
  input  logic         line_last,
  input  logic [15:0]  line_length,
  output logic         line_ready,

  // ---- Register engine ----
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

  // ---- Counter ----
  output logic [31:0]  lines_sent
);

  import eth_pkg::*;

  localparam logic [1:0] JOB_ARP  = 2'd1;
  localparam logic [1:0] JOB_ICMP = 2'd2;
  localparam logic [1:0] JOB_UDP  = 2'd3;

  localparam int MAX_LINE   = 1472;
  localparam int REPLY_BASE = 1024;

  // ==========================================================================
  // Parser and payload buffer
  // ==========================================================================
  logic        job_valid, job_done;
  logic [1:0]  job_kind;
  logic [47:0] job_mac;
  logic [31:0] job_ip;
  logic [15:0] job_src_port, job_dst_port, job_checksum;
  logic [10:0] job_length;
  logic        parse_wr_en;
  logic [10:0] parse_wr_addr;
  logic [7:0]  parse_wr_data;

  pkt_parse parse (
    .clk, .rst,
    .rx_valid, .rx_data, .rx_last, .rx_ready, .rx_flush,
    .head_ip, .reg_port,
    .buf_wr_en   (parse_wr_en),
    .buf_wr_addr (parse_wr_addr),
    .buf_wr_data (parse_wr_data),
    .job_valid, .job_kind, .job_done, .job_mac, .job_ip,
    .job_src_port, .job_dst_port, .job_length, .job_checksum
  );

  logic        buf_wr_en;
  logic [10:0] buf_wr_addr;
  logic [7:0]  buf_wr_data;
  logic        read_start;
  logic [10:0] read_addr;
  logic [11:0] read_length;
  logic        read_valid, read_last, read_ready;
  logic [7:0]  read_data;

  pkt_buffer #(.ADDR_W(11)) payload_buffer (
    .clk, .rst,
    .wr_en      (buf_wr_en),
    .wr_addr    (buf_wr_addr),
    .wr_data    (buf_wr_data),
    .start      (read_start),
    .start_addr (read_addr),
    .length     (read_length),
    .out_valid  (read_valid),
    .out_data   (read_data),
    .out_last   (read_last),
    .out_ready  (read_ready)
  );

  // ==========================================================================
  // Job control
  // ==========================================================================
  typedef enum logic [2:0] {J_IDLE, J_DELIVER, J_REPLY, J_SEND, J_WAIT_SEND, J_DONE} job_state_t;
  job_state_t job_state;

  logic        frame_request, frame_done;
  logic [1:0]  frame_kind;
  logic [10:0] reply_length;
  logic        reply_overflow;
  // A reply kept for sending has at most 1023 bytes, so 25 bits of sum
  // cannot overflow.
  logic [24:0] reply_sum;
  logic [16:0] reply_timer;
  logic        reply_capture;
  logic        deliver_start;
  logic        frame_read_start;

  assign reply_capture = (job_state == J_REPLY) && rep_valid;
  assign rep_ready     = !rst && ((job_state == J_REPLY) || (job_state == J_IDLE));

  // Buffer writes are registered, and every read of them starts later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buf_wr_en   <= 1'b0;
      buf_wr_addr <= '0;
      buf_wr_data <= '0;
    end else begin
      buf_wr_en   <= reply_capture ? !reply_overflow : parse_wr_en;
      buf_wr_addr <= reply_capture ? 11'(REPLY_BASE) + reply_length : parse_wr_addr;
      buf_wr_data <= reply_capture ? rep_data : parse_wr_data;
    end
  end

  assign req_valid  = (job_state == J_DELIVER) && read_valid;
  assign req_data   = read_data;
  assign req_last   = read_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job_state      <= J_IDLE;
      job_done       <= 1'b0;
      frame_request  <= 1'b0;
      frame_kind     <= '0;
      reply_length   <= '0;
      reply_overflow <= 1'b0;
      reply_sum      <= '0;
      reply_timer    <= '0;
      deliver_start  <= 1'b0;
      req_mac        <= '0;
      req_ip         <= '0;
      req_port       <= '0;
    end else begin
      job_done      <= 1'b0;
      deliver_start <= 1'b0;

      case (job_state)
        J_IDLE:
          if (job_valid && !job_done) begin
            frame_kind <= job_kind;
            if (job_kind == JOB_UDP) begin
              req_mac       <= job_mac;
              req_ip        <= job_ip;
              req_port      <= job_src_port;
              deliver_start <= 1'b1;
              job_state     <= J_DELIVER;
            end else begin
              job_state <= J_SEND;
            end
          end

        J_DELIVER:
          if (!deliver_start && read_valid && req_ready && read_last) begin
            reply_length   <= '0;
            reply_overflow <= 1'b0;
            reply_sum      <= '0;
            reply_timer    <= '0;
            job_state      <= J_REPLY;
          end

        // Reply capture with its UDP sum
        J_REPLY:
          if (rep_valid) begin
            if (reply_length == 11'(2048 - REPLY_BASE - 1)) reply_overflow <= 1'b1;
            else reply_length <= reply_length + 1'b1;
            reply_sum <= reply_sum + (reply_length[0] ? {17'd0, rep_data} : {9'd0, rep_data, 8'd0});
            if (rep_last) begin
              if (reply_overflow) job_state <= J_DONE;
              else                job_state <= J_SEND;
            end
          end else if (reply_timer == 17'(REPLY_TIMEOUT)) begin
            job_state <= J_DONE;
          end else begin
            reply_timer <= reply_timer + 1'b1;
          end

        J_SEND: begin
          frame_request <= 1'b1;
          job_state     <= J_WAIT_SEND;
        end

        J_WAIT_SEND:
          if (frame_done) begin
            frame_request <= 1'b0;
            job_state     <= J_DONE;
          end

        J_DONE: begin
          job_done  <= 1'b1;
          job_state <= J_IDLE;
        end

        default: job_state <= J_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  typedef enum logic [2:0] {
    B_IDLE, B_LINE_START, B_SUM, B_HEADER, B_LINE, B_BUFFER, B_DISCARD
  } build_state_t;
  build_state_t build_state;

  logic [41:0][7:0] hb;
  logic [5:0]       header_left;
  logic [3:0]       sum_step;
  logic [31:0]      sum_ip, sum_udp;
  logic [16:0]      fold_ip, fold_udp;
  logic [15:0]      ip_id;
  logic [15:0]      line_left;
  // The last-byte flag is registered to keep the 16-bit compare off the
  // transmit FIFO write enable.
  logic             line_final;
  logic             build_line, build_udp_reply;
  logic [11:0]      payload_length;
  logic             line_accepted;

  always_ff @(posedge clk or posedge rst)
    if (rst) line_accepted <= 1'b0;
    else     line_accepted <= line_enable && line_length != 16'd0 && line_length <= 16'(MAX_LINE);

  // ---- Header words for the sums ----
  // The words are copied from the header when the sums start and leave
  // word 0 first, so no multiplexer sits in front of the adders. The UDP
  // words are the pseudo header, the UDP header and the payload sum, whose
  // two-step fold is complete by then.
  logic [9:0][15:0] ip_words, udp_words;
  logic [16:0]      reply_half;
  logic [15:0]      reply_fold;
  logic [15:0]      ip_check, udp_check;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reply_half <= '0;
      reply_fold <= '0;
    end else begin
      reply_half <= {1'b0, reply_sum[15:0]} + {8'd0, reply_sum[24:16]};
      reply_fold <= reply_half[15:0] + {15'd0, reply_half[16]};
    end
  end

  logic [7:0]  header_byte;

  assign header_byte = hb[0];

  // ---- Frame lengths ----
  // The IP and UDP lengths of the pending frame are formed ahead of the
  // header load. The job and its reply length are stable by then.
  logic [15:0] frame_ip_length, frame_udp_length;
  logic [15:0] line_ip_length, line_udp_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_ip_length  <= '0;
      frame_udp_length <= '0;
    end else if (frame_kind == JOB_ICMP) begin
      frame_ip_length  <= 16'(job_length) + 16'd24;
      frame_udp_length <= 16'(job_length) + 16'd4;
    end else begin
      frame_ip_length  <= 16'(reply_length) + 16'd28;
      frame_udp_length <= 16'(reply_length) + 16'd8;
    end
  end

  // ---- Pending reply ----
  // Judged one cycle ahead of the header load. A finished frame is not
  // started again, because frame_done covers the cycle before frame_request
  // falls.
  logic reply_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) reply_pending <= 1'b0;
    else     reply_pending <= (build_state == B_IDLE) && frame_request && !frame_done;

  // ---- Header templates ----
  function automatic logic [41:0][7:0] udp_header(
    input logic [47:0] dst_mac, input logic [47:0] src_mac,
    input logic [31:0] src_ip, input logic [31:0] dst_ip,
    input logic [15:0] src_port, input logic [15:0] dst_port,
    input logic [15:0] id, input logic [15:0] total, input logic [15:0] udp_len
  );
    logic [41:0][7:0] h;
    for (int i = 0; i < 6; i++) begin
      h[i]     = dst_mac[47 - 8 * i -: 8];
      h[6 + i] = src_mac[47 - 8 * i -: 8];
    end
    {h[12], h[13]} = 16'h0800;
    {h[14], h[15], h[16], h[17]} = {16'h4500, total};
    {h[18], h[19], h[20], h[21]} = {id, 16'h4000};
    {h[22], h[23], h[24], h[25]} = {8'd64, 8'd17, 16'd0};
    {h[26], h[27], h[28], h[29]} = src_ip;
    {h[30], h[31], h[32], h[33]} = dst_ip;
    {h[34], h[35], h[36], h[37]} = {src_port, dst_port};
    {h[38], h[39], h[40], h[41]} = {udp_len, 16'd0};
    return h;
  endfunction

  function automatic logic [41:0][7:0] arp_header(
    input logic [47:0] dst_mac, input logic [47:0] src_mac,
    input logic [31:0] src_ip, input logic [31:0] dst_ip
  );
    logic [41:0][7:0] h;
    for (int i = 0; i < 6; i++) begin
      h[i]      = dst_mac[47 - 8 * i -: 8];
      h[6 + i]  = src_mac[47 - 8 * i -: 8];
      h[22 + i] = src_mac[47 - 8 * i -: 8];
      h[32 + i] = dst_mac[47 - 8 * i -: 8];
    end
    {h[12], h[13]} = 16'h0806;
    {h[14], h[15], h[16], h[17]} = 32'h0001_0800;
    {h[18], h[19], h[20], h[21]} = 32'h0604_0002;
    {h[28], h[29], h[30], h[31]} = src_ip;
    {h[38], h[39], h[40], h[41]} = dst_ip;
    return h;
  endfunction

  // ---- Transmit FIFO port ----
  logic line_take, buffer_take, header_take;

  assign header_take = (build_state == B_HEADER) && tx_ready;
  assign line_take   = (build_state == B_LINE) && tx_ready && line_valid;
  assign buffer_take = (build_state == B_BUFFER) && tx_ready && read_valid;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = header_byte;
    tx_last  = 1'b0;
    tx_drop  = 1'b0;
    case (build_state)
      B_HEADER: begin
        tx_valid = 1'b1;
        tx_last  = (header_left == 6'd1) && !build_line && (payload_length == '0);
      end
      B_LINE: begin
        tx_data  = line_data;
        tx_last  = line_last;
        if (line_valid && line_last != line_final) tx_drop = 1'b1;
        else tx_valid = line_valid;
      end
      B_BUFFER: begin
        tx_valid = read_valid;
        tx_data  = read_data;
        tx_last  = read_last;
      end
      default: ;
    endcase
  end

  assign line_ready = line_take || (build_state == B_DISCARD);
  assign read_ready = (job_state == J_DELIVER) ? req_ready : buffer_take;
  assign read_start = deliver_start || frame_read_start;
  assign read_addr  = deliver_start ? 11'd0 :
                      (frame_kind == JOB_UDP) ? 11'(REPLY_BASE) : 11'd0;
  assign read_length = deliver_start ? {1'b0, job_length} : payload_length;

  // ---- Builder sequence ----
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      build_state      <= B_IDLE;
      hb               <= '0;
      header_left      <= '0;
      sum_step         <= '0;
      sum_ip           <= '0;
      sum_udp          <= '0;
      ip_words         <= '0;
      udp_words        <= '0;
      ip_check         <= '0;
      udp_check        <= '0;
      fold_ip          <= '0;
      fold_udp         <= '0;
      ip_id            <= '0;
      line_left        <= '0;
      line_ip_length   <= '0;
      line_udp_length  <= '0;
      line_final       <= 1'b0;
      build_line       <= 1'b0;
      build_udp_reply  <= 1'b0;
      payload_length   <= '0;
      frame_done       <= 1'b0;
      frame_read_start <= 1'b0;
      lines_sent       <= '0;
    end else begin
      frame_done       <= 1'b0;
      frame_read_start <= 1'b0;

      case (build_state)
        // Lines first, then the pending reply
        B_IDLE: begin
          sum_step <= '0;
          sum_ip   <= '0;
          sum_udp  <= '0;
          if (!tx_flush && line_valid) begin
            line_left       <= line_length;
            line_ip_length  <= line_length + 16'd28;
            line_udp_length <= line_length + 16'd8;
            line_final      <= line_length == 16'd1;
            build_state     <= B_LINE_START;
          end else if (!tx_flush && reply_pending) begin
            build_line <= 1'b0;
            case (frame_kind)
              JOB_ARP: begin
                hb             <= arp_header(job_mac, head_mac, head_ip, job_ip);
                header_left    <= 6'd42;
                payload_length <= '0;
                build_state    <= B_HEADER;
              end
              JOB_ICMP: begin
                hb <= udp_header(job_mac, head_mac, head_ip, job_ip, 16'd0, job_checksum,
                                 ip_id, frame_ip_length, frame_udp_length);
                hb[23]           <= 8'd1;
                ip_id            <= ip_id + 1'b1;
                build_udp_reply  <= 1'b0;
                header_left      <= 6'd38;
                payload_length   <= {1'b0, job_length};
                frame_read_start <= 1'b1;
                build_state      <= B_SUM;
              end
              default: begin
                hb <= udp_header(req_mac, head_mac, head_ip, req_ip, job_dst_port, req_port,
                                 ip_id, frame_ip_length, frame_udp_length);
                ip_id            <= ip_id + 1'b1;
                build_udp_reply  <= 1'b1;
                header_left      <= 6'd42;
                payload_length   <= {1'b0, reply_length};
                frame_read_start <= 1'b1;
                build_state      <= B_SUM;
              end
            endcase
          end
        end

        // The length check was registered in the cycle before
        B_LINE_START:
          if (!line_accepted) begin
            build_state <= B_DISCARD;
          end else begin
            hb <= udp_header(line_dst_mac, head_mac, head_ip, line_dst_ip,
                             reg_port, line_dst_port, ip_id, line_ip_length, line_udp_length);
            ip_id           <= ip_id + 1'b1;
            build_line      <= 1'b1;
            build_udp_reply <= 1'b0;
            header_left     <= 6'd42;
            payload_length  <= '0;
            build_state     <= B_SUM;
          end

        // Header checksums, one word per cycle
        B_SUM: begin
          sum_step <= sum_step + 1'b1;
          if (sum_step == 4'd0) begin
            for (int i = 0; i < 10; i++) ip_words[i] <= {hb[14 + 2 * i], hb[15 + 2 * i]};
            udp_words <= {reply_fold, {hb[38], hb[39]}, {hb[36], hb[37]}, {hb[34], hb[35]},
                          {hb[38], hb[39]}, 16'd17, {hb[32], hb[33]}, {hb[30], hb[31]},
                          {hb[28], hb[29]}, {hb[26], hb[27]}};
          end else if (sum_step <= 4'd10) begin
            sum_ip    <= sum_ip + {16'd0, ip_words[0]};
            sum_udp   <= sum_udp + {16'd0, udp_words[0]};
            ip_words  <= {16'd0, ip_words[9:1]};
            udp_words <= {16'd0, udp_words[9:1]};
          end else if (sum_step == 4'd11) begin
            fold_ip  <= {1'b0, sum_ip[15:0]} + {1'b0, sum_ip[31:16]};
            fold_udp <= {1'b0, sum_udp[15:0]} + {1'b0, sum_udp[31:16]};
          end else if (sum_step == 4'd12) begin
            fold_ip  <= {1'b0, fold_ip[15:0]} + {16'd0, fold_ip[16]};
            fold_udp <= {1'b0, fold_udp[15:0]} + {16'd0, fold_udp[16]};
          end else if (sum_step == 4'd13) begin
            ip_check  <= ~fold_ip[15:0];
            udp_check <= (fold_udp[15:0] == 16'hFFFF) ? 16'hFFFF : ~fold_udp[15:0];
          end else if (sum_step == 4'd14) begin
            {hb[24], hb[25]} <= ip_check;
            if (build_udp_reply)
              {hb[40], hb[41]} <= udp_check;
            build_state <= B_HEADER;
          end
        end

        B_HEADER:
          if (tx_flush) begin
            frame_done <= !build_line;
            if (build_line) build_state <= B_DISCARD;
            else            build_state <= B_IDLE;
          end else if (header_take) begin
            hb          <= {8'd0, hb[41:1]};
            header_left <= header_left - 1'b1;
            if (header_left == 6'd1) begin
              if (build_line)                  build_state <= B_LINE;
              else if (payload_length != '0)   build_state <= B_BUFFER;
              else begin
                frame_done  <= 1'b1;
                build_state <= B_IDLE;
              end
            end
          end

        // Line payload, checked against its announced length
        B_LINE:
          if (tx_flush) begin
            build_state <= B_DISCARD;
          end else if (tx_drop) begin
            ip_id       <= ip_id - 1'b1;
            build_state <= B_DISCARD;
          end else if (line_take) begin
            line_left  <= line_left - 1'b1;
            line_final <= line_left == 16'd2;
            if (line_last) begin
              lines_sent  <= lines_sent + 1'b1;
              build_state <= B_IDLE;
            end
          end

        B_BUFFER:
          if (tx_flush) begin
            frame_done  <= 1'b1;
            build_state <= B_IDLE;
          end else if (buffer_take && read_last) begin
            frame_done  <= 1'b1;
            build_state <= B_IDLE;
          end

        B_DISCARD:
          if (line_valid && line_last) build_state <= B_IDLE;

        default: build_state <= B_IDLE;
      endcase
    end
  end

endmodule
