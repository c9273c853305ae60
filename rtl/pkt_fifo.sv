// ============================================================================
// pkt_fifo.sv
// Asynchronous byte FIFO committed at packet granularity
// ============================================================================

module pkt_fifo #(
  parameter int ADDR_W = 12
) (
  // ---- Write side ----
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,
  input  logic       wr_last,
  input  logic       wr_drop,
  output logic       wr_ready,
  output logic       wr_flush,

  // ---- Read side ----
  input  logic       rd_clk,
  input  logic       rd_rst,
  output logic       rd_valid,
  output logic [7:0] rd_data,
  output logic       rd_last,
  input  logic       rd_ready,
  output logic       rd_flush
);

  import eth_pkg::*;

  localparam int PTR_W  = ADDR_W + 1;
  localparam int DEPTH  = 1 << ADDR_W;
  localparam int BANK_W = (ADDR_W > 11) ? ADDR_W - 11 : 1;
  localparam int BANKS  = (ADDR_W > 11) ? 1 << (ADDR_W - 11) : 1;
  localparam int WORD_W = (ADDR_W > 11) ? 11 : ADDR_W;

  // ==========================================================================
  // Joint reset
  // ==========================================================================
  // Either reset clears both sides at once and each side leaves reset on its
  // own clock, so no pointer ever sees the other side's stale value.
  logic any_rst;
  logic [1:0] wr_rst_pipe, rd_rst_pipe;
  logic wr_side_rst, rd_side_rst;

  assign any_rst = wr_rst | rd_rst;

  always_ff @(posedge wr_clk or posedge any_rst)
    if (any_rst) wr_rst_pipe <= 2'b11;
    else         wr_rst_pipe <= {wr_rst_pipe[0], 1'b0};

  always_ff @(posedge rd_clk or posedge any_rst)
    if (any_rst) rd_rst_pipe <= 2'b11;
    else         rd_rst_pipe <= {rd_rst_pipe[0], 1'b0};

  assign wr_side_rst = wr_rst_pipe[1];
  assign rd_side_rst = rd_rst_pipe[1];
  assign wr_flush    = wr_side_rst;
  assign rd_flush    = rd_side_rst;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [PTR_W-1:0] wr_ptr, wr_base, xfer_ptr, rd_ptr_seen;
  logic [PTR_W-1:0] rd_ptr, rd_limit, rd_gray_q;
  logic [PTR_W-1:0] rd_gray_meta, rd_gray_sync;
  logic [1:0]       ack_sync;
  logic             req_toggle, ack_toggle;
  logic             wr_en;


  // Room is judged one write late, so two entries are kept spare
  logic room;
  assign wr_ready = !wr_side_rst && room;
  assign wr_en    = wr_valid && wr_ready && !wr_drop;


  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      wr_base      <= '0;
      xfer_ptr     <= '0;
      req_toggle   <= 1'b0;
      ack_sync     <= 2'b00;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_ptr_seen  <= '0;
      room         <= 1'b0;
    end else begin
      room         <= PTR_W'(wr_ptr - rd_ptr_seen) < PTR_W'(DEPTH - 2);
      rd_gray_meta <= rd_gray_q;
      rd_gray_sync <= rd_gray_meta;
      rd_ptr_seen  <= PTR_W'(gray2bin(16'(rd_gray_sync)));
      ack_sync     <= {ack_sync[0], ack_toggle};

      if (wr_drop) begin
        wr_ptr <= wr_base;
      end else if (wr_en) begin
        wr_ptr <= wr_ptr + 1'b1;
        if (wr_last) wr_base <= wr_ptr + 1'b1;
      end

      // Publish committed end
      // The committed pointer jumps by whole packets, so it is passed as
      // bundled data under a toggle handshake instead of as a Gray count.
      if (req_toggle == ack_sync[1] && xfer_ptr != wr_base) begin
        xfer_ptr   <= wr_base;
        req_toggle <= ~req_toggle;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // Each block RAM reads through its own output register, so its data
  // arrives two cycles after the address. It goes straight to the output
  // register when the queue is empty and into the queue otherwise.
  logic [1:0]       req_sync;
  logic [8:0]       ram_q2;
  logic             ram_valid, ram_valid2;
  logic [3:0][8:0]  queue;
  logic [1:0]       head, tail;
  logic [2:0]       queue_count;
  logic             queue_empty, queue_room;
  logic             out_valid, out_take, issue, pop, to_queue;
  logic [8:0]       out_word;

  // The queue check leaves out this cycle's pop, so it can run from registers
  assign queue_empty = queue_count == 3'd0;
  assign queue_room  = {1'b0, queue_count} + {3'd0, ram_valid} + {3'd0, ram_valid2} <= 4'd3;
  assign issue       = !rd_side_rst && (rd_ptr != rd_limit) && queue_room;
  assign out_take    = !out_valid || rd_ready;
  assign pop         = out_take && !queue_empty;
  assign to_queue    = ram_valid2 && !(out_take && queue_empty);

  // ---- Block RAM banks ----
  // One bank per DP16KD, so the bank select follows the output registers
  logic [BANKS-1:0][8:0] bank_q;
  logic [BANK_W-1:0]     bank_sel, bank_sel2;

  // Writes reach the RAM one cycle after they are accepted. The read side
  // sees a packet only after the commit handshake, which is later still.
  logic              ram_we;
  logic [ADDR_W-1:0] ram_waddr;
  logic [8:0]        ram_wdata;

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      ram_we    <= 1'b0;
      ram_waddr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_we    <= wr_en;
      ram_waddr <= wr_ptr[ADDR_W-1:0];
      ram_wdata <= {wr_last, wr_data};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_we;

    assign bank_we = ram_we && (BANKS == 1 || 32'(ram_waddr >> WORD_W) == b);

    bram_sdp #(.WIDTH(9), .ADDR_W(WORD_W)) ram (
      .wr_clk,
      .wr_en   (bank_we),
      .wr_addr (ram_waddr[WORD_W-1:0]),
      .wr_data (ram_wdata),
      .rd_clk,
      .rd_addr (rd_ptr[WORD_W-1:0]),
      .rd_data (bank_q[b])
    );
  end

  always_ff @(posedge rd_clk) begin
    bank_sel  <= (BANKS == 1) ? '0 : BANK_W'(rd_ptr[PTR_W-2:0] >> WORD_W);
    bank_sel2 <= bank_sel;
  end

  assign ram_q2 = bank_q[bank_sel2];

  // The Gray copy follows the read pointer one cycle late. The write side
  // then sees less room, never more.
  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_ptr      <= '0;
      rd_gray_q   <= '0;
      rd_limit    <= '0;
      req_sync    <= 2'b00;
      ack_toggle  <= 1'b0;
      ram_valid   <= 1'b0;
      ram_valid2  <= 1'b0;
      queue       <= '0;
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
      out_valid   <= 1'b0;
      out_word    <= '0;
    end else begin
      req_sync <= {req_sync[0], req_toggle};
      if (req_sync[1] != ack_toggle) begin
        rd_limit   <= xfer_ptr;
        ack_toggle <= req_sync[1];
      end

      if (issue) rd_ptr <= rd_ptr + 1'b1;
      rd_gray_q  <= PTR_W'(bin2gray(16'(rd_ptr)));
      ram_valid  <= issue;
      ram_valid2 <= ram_valid;

      // Output register and queue
      if (out_take) begin
        out_valid <= !queue_empty || ram_valid2;
        out_word  <= queue_empty ? ram_q2 : queue[head];
      end
      if (to_queue) begin
        queue[tail] <= ram_q2;
        tail        <= tail + 1'b1;
      end
      if (pop) head <= head + 1'b1;
      queue_count <= queue_count - {2'b0, pop} + {2'b0, to_queue};
    end
  end

  assign rd_valid = out_valid;
  assign rd_data  = out_word[7:0];
  assign rd_last  = out_word[8];

endmodule
