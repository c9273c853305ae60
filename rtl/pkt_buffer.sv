// ============================================================================
// pkt_buffer.sv
// Payload buffer with a streaming reader
// ============================================================================

module pkt_buffer #(
  parameter int ADDR_W = 11
) (
  input  logic              clk,
  input  logic              rst,

  // ---- Write port ----
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [7:0]        wr_data,

  // ---- Stream request ----
  input  logic              start,
  input  logic [ADDR_W-1:0] start_addr,
  input  logic [ADDR_W:0]   length,

  // ---- Stream out ----
  output logic              out_valid,
  output logic [7:0]        out_data,
  output logic              out_last,
  input  logic              out_ready
);

  logic [ADDR_W-1:0] rd_addr;
  logic [7:0]        ram_q2;

  // Data leaves the block RAM's output register two cycles after its address
  bram_sdp #(.WIDTH(8), .ADDR_W(ADDR_W)) ram (
    .wr_clk  (clk),
    .wr_en,
    .wr_addr,
    .wr_data,
    .rd_clk  (clk),
    .rd_addr,
    .rd_data (ram_q2)
  );

  // ==========================================================================
  // Reader
  // ==========================================================================
  // Read data goes straight to the output register when the queue is empty
  // and into the queue otherwise. The queue check leaves out this cycle's
  // pop, so it runs from registers only.
  logic [ADDR_W:0]   remaining;
  logic              ram_valid, ram_valid2, ram_last, ram_last2;
  logic [3:0][8:0]   queue;
  logic [1:0]        head, tail;
  logic [2:0]        queue_count;
  logic              queue_empty, queue_room;
  logic              out_take, issue, pop, to_queue;
  logic [8:0]        out_word;

  assign queue_empty = queue_count == 3'd0;
  assign queue_room  = {1'b0, queue_count} + {3'd0, ram_valid} + {3'd0, ram_valid2} <= 4'd3;
  assign issue       = !start && (remaining != '0) && queue_room;
  assign out_take    = !out_valid || out_ready;
  assign pop         = out_take && !queue_empty;
  assign to_queue    = ram_valid2 && !(out_take && queue_empty);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_addr     <= '0;
      remaining   <= '0;
      ram_valid   <= 1'b0;
      ram_valid2  <= 1'b0;
      ram_last    <= 1'b0;
      ram_last2   <= 1'b0;
      queue       <= '0;
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
      out_valid   <= 1'b0;
      out_word    <= '0;
    end else if (start) begin
      rd_addr     <= start_addr;
      remaining   <= length;
      ram_valid   <= 1'b0;
      ram_valid2  <= 1'b0;
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (issue) begin
        rd_addr   <= rd_addr + 1'b1;
        remaining <= remaining - 1'b1;
      end
      ram_valid  <= issue;
      ram_last   <= issue && (remaining == 1);
      ram_valid2 <= ram_valid;
      ram_last2  <= ram_last;

      if (out_take) begin
        out_valid <= !queue_empty || ram_valid2;
        out_word  <= queue_empty ? {ram_last2, ram_q2} : queue[head];
      end
      if (to_queue) begin
        queue[tail] <= {ram_last2, ram_q2};
        tail        <= tail + 1'b1;
      end
      if (pop) head <= head + 1'b1;
      queue_count <= queue_count - {2'b0, pop} + {2'b0, to_queue};
    end
  end

  assign out_data = out_word[7:0];
  assign out_last = out_word[8];

endmodule
