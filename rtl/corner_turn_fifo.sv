// ============================================================================
// corner_turn_fifo.sv
// Skid FIFO of separated bins from one FFT unit
// ============================================================================

module corner_turn_fifo
  import fls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // ---- Bins from the FFT unit ----
  input  logic                 bin_valid,
  input  logic [3:0]           bin_k,
  input  logic [2:0]           bin_sector,
  input  logic [4:0]           bin_j,
  input  logic [FFT_W-1:0]     bin_re,
  input  logic [FFT_W-1:0]     bin_im,
  input  logic [31:0]          bin_hop,
  input  logic                 bin_last,
  input  logic                 bin_token,

  // ---- Read side ----
  output logic                 not_empty,
  input  logic                 pop,
  output logic [FFT_W-1:0]     head_re,
  output logic [FFT_W-1:0]     head_im,
  output logic [3:0]           head_k,
  output logic [2:0]           head_sector,
  output logic [4:0]           head_j,
  output logic                 head_parity,
  output logic                 head_token,

  // ---- Hop end ----
  output logic                 hop_done,
  output logic [31:0]          hop_number,
  output logic                 hop_token,
  output logic                 hop_overflow,
  input  logic                 hop_retire,

  output logic [9:0]           peak_occupancy
);

  localparam int DEPTH     = 512;
  localparam int TAG_W     = 14;
  localparam int QUEUE_LEN = 4;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic               in_valid;
  logic [3:0]         in_k;
  logic [2:0]         in_sector;
  logic [4:0]         in_j;
  logic [FFT_W-1:0]   in_re;
  logic [FFT_W-1:0]   in_im;
  logic [31:0]        in_hop;
  logic               in_last;
  logic               in_token;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= bin_valid;
    in_k      <= bin_k;
    in_sector <= bin_sector;
    in_j      <= bin_j;
    in_re     <= bin_re;
    in_im     <= bin_im;
    in_hop    <= bin_hop;
    in_last   <= bin_last;
    in_token  <= bin_token;
  end

  logic [9:0] write_ptr;
  logic [9:0] read_ptr;
  logic [9:0] occupancy;
  logic [9:0] occupancy_up;
  logic [9:0] occupancy_down;
  logic [9:0] occupancy_held;
  logic [9:0] occupancy_held_down;
  logic [9:0] occupancy_next;
  logic       near_full;
  logic       full;
  logic       accept;
  logic       drop;

  // The FIFO holds one entry less than the RAM, because a write into the slot
  // popped one cycle earlier would meet that slot's read on the RAM port.
  // The full flag is a register of its own, equal to occupancy >= DEPTH - 1,
  // which keeps the occupancy compare off the accept path.
  assign near_full = occupancy == 10'(DEPTH - 2);
  assign accept    = in_valid && !full;
  assign drop      = in_valid && full;

  // Next occupancy
  // Both neighbours are formed from the register and the accept selects
  // first, so the late pop only picks one of two prepared values. The selects
  // are AND-OR terms, because Yosys would otherwise share one adder behind a
  // multiplexer and put the pop in front of the carry chain.
  assign occupancy_up        = occupancy + 10'd1;
  assign occupancy_down      = occupancy - 10'd1;
  assign occupancy_held      = ({10{accept}} & occupancy_up) | ({10{!accept}} & occupancy);
  assign occupancy_held_down = ({10{accept}} & occupancy) | ({10{!accept}} & occupancy_down);
  assign occupancy_next      = pop ? occupancy_held_down : occupancy_held;

  // Value and tags are kept in separate block RAMs, as 36 bits of value
  // already fill the widest DP16KD port at this depth. Collision logic is
  // left out because an entry is never read in the cycle it is written.
  (* no_rw_check *)
  logic [2*FFT_W-1:0] value_mem [0:DEPTH-1];
  (* no_rw_check *)
  logic [TAG_W-1:0]   tag_mem   [0:DEPTH-1];

  always_ff @(posedge clk) begin
    if (accept) begin
      value_mem[write_ptr[8:0]] <= {in_re, in_im};
      tag_mem[write_ptr[8:0]]   <= {in_token, in_hop[0], in_sector, in_j, in_k};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr      <= '0;
      occupancy      <= '0;
      full           <= 1'b0;
      not_empty      <= 1'b0;
      peak_occupancy <= '0;
    end else begin
      if (accept)
        write_ptr <= write_ptr + 10'd1;
      occupancy <= occupancy_next;
      full      <= (full || (near_full && accept)) && !pop;
      not_empty <= accept || occupancy > 10'd1 || (occupancy != '0 && !pop);
      if (occupancy > peak_occupancy)
        peak_occupancy <= occupancy;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && drop)
      $error("corner_turn_fifo: full, bin of hop %0d dropped", in_hop);
    if (!rst && full != (occupancy >= 10'(DEPTH - 1)))
      $error("corner_turn_fifo: full flag %0d at occupancy %0d", full, occupancy);
  end
`endif

  // ==========================================================================
  // Hop descriptors
  // ==========================================================================

  logic [QUEUE_LEN-1:0][31:0] queue_hop;
  logic [QUEUE_LEN-1:0]       queue_token;
  logic [QUEUE_LEN-1:0]       queue_overflow;
  logic [1:0]                 queue_head;
  logic [1:0]                 queue_tail;
  logic [2:0]                 queue_count;
  logic                       sticky_token;
  logic                       sticky_overflow;
  logic                       push;

  assign push = in_valid && in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      sticky_token    <= 1'b0;
      sticky_overflow <= 1'b0;
    end else begin
      if (push) begin
        sticky_token    <= 1'b0;
        sticky_overflow <= 1'b0;
        queue_tail      <= queue_tail + 2'd1;
      end else if (in_valid) begin
        sticky_token    <= sticky_token | in_token;
        sticky_overflow <= sticky_overflow | drop;
      end
      if (hop_retire)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(hop_retire);
    end

    if (push) begin
      queue_hop[queue_tail]      <= in_hop;
      queue_token[queue_tail]    <= sticky_token | in_token;
      queue_overflow[queue_tail] <= sticky_overflow | drop;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && push && queue_count == 3'(QUEUE_LEN))
      $error("corner_turn_fifo: hop descriptor queue overrun");
  end
`endif

  // Hop end reached
  // The flag is registered because the pop of every unit waits on it. Each
  // queued hop keeps the count of its values not yet popped, in queue order
  // from the oldest, so the flag compares the two oldest counts with 0 and 1
  // and the retire and the pop only select the result. A hop pushed in this
  // cycle is never complete in the next, because its last value is written
  // now or was dropped from a full FIFO.
  logic [QUEUE_LEN-1:0][9:0] hop_left;
  logic [QUEUE_LEN-1:0][9:0] hop_left_now;
  logic [QUEUE_LEN:0]        count_at;
  logic [9:0]                read_step;
  logic                      popped;
  logic                      stay_head;
  logic                      step_head;
  logic                      stay_second;
  logic                      step_second;
  logic                      done_stay;
  logic                      done_step;

  // Values left per hop
  // The counts take the pop one cycle late, so the pop stays off their
  // inputs. A count holds the values left after the previous cycle's pop
  // plus that pop, and the registered pop is taken off where it is read.
  // A pushed hop starts with the occupancy after this cycle's write, as its
  // end is the next write pointer. Only counts of queued hops are ever
  // compared, so their reset is left out.
  always_ff @(posedge clk) begin
    if (rst)
      popped <= 1'b0;
    else
      popped <= pop;
  end

  for (genvar q = 0; q <= QUEUE_LEN; q++) begin : g_count
    assign count_at[q] = queue_count == 3'(q);
  end

  for (genvar q = 0; q < QUEUE_LEN; q++) begin : g_left
    localparam int NEXT = q + 1 < QUEUE_LEN ? q + 1 : q;

    logic push_at;

    assign hop_left_now[q] = hop_left[q] - 10'(popped);
    assign push_at         = push && (hop_retire ? count_at[q + 1] : count_at[q]);

    always_ff @(posedge clk) begin
      if (push_at)
        hop_left[q] <= occupancy_held;
      else
        hop_left[q] <= ({10{hop_retire}} & hop_left_now[NEXT])
                     | ({10{!hop_retire}} & hop_left_now[q]);
    end
  end

  assign stay_head   = !count_at[0] && hop_left[0] == 10'(popped);
  assign step_head   = !count_at[0] && hop_left[0] == 10'(popped) + 10'd1;
  assign stay_second = !count_at[0] && !count_at[1] && hop_left[1] == 10'(popped);
  assign step_second = !count_at[0] && !count_at[1] && hop_left[1] == 10'(popped) + 10'd1;
  assign done_stay   = hop_retire ? stay_second : stay_head;
  assign done_step   = hop_retire ? step_second : step_head;

  always_ff @(posedge clk) begin
    if (rst)
      hop_done <= 1'b0;
    else
      hop_done <= pop ? done_step : done_stay;
  end

`ifndef SYNTHESIS
  // Hop end pointers, kept for the check of the counts only. Each FIFO
  // reports its first mismatch alone, so a wrong count cannot flood the log.
  logic [QUEUE_LEN-1:0][9:0] check_end;
  logic                      check_failed;

  always @(posedge clk) begin
    if (rst)
      check_failed <= 1'b0;
    if (push)
      check_end[queue_tail] <= accept ? write_ptr + 10'd1 : write_ptr;
    if (!rst && !check_failed && queue_count != '0
        && hop_left_now[0] != check_end[queue_head] - read_ptr) begin
      check_failed <= 1'b1;
      $error("corner_turn_fifo: oldest hop count %0d, end %0d, read pointer %0d",
             hop_left_now[0], check_end[queue_head], read_ptr);
    end
    if (!rst && !check_failed && queue_count > 3'd1
        && hop_left_now[1] != check_end[queue_head + 2'd1] - read_ptr) begin
      check_failed <= 1'b1;
      $error("corner_turn_fifo: second hop count %0d, end %0d, read pointer %0d",
             hop_left_now[1], check_end[queue_head + 2'd1], read_ptr);
    end
  end
`endif

  // Descriptor head copies
  // The hop number, token and overflow select with two copies of the head of
  // their own, which splits their loads in halves.
  logic [1:0]              number_head;
  logic [1:0]              upper_head;
  logic [32*QUEUE_LEN-1:0] queue_hop_flat;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      number_head <= '0;
    else if (hop_retire)
      number_head <= number_head + 2'd1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      upper_head <= '0;
    else if (hop_retire)
      upper_head <= upper_head + 2'd1;
  end

  assign queue_hop_flat    = queue_hop;
  assign hop_number[15:0]  = queue_hop_flat[{number_head, 5'd0} +: 16];
  assign hop_number[31:16] = queue_hop_flat[{upper_head, 5'd16} +: 16];
  assign hop_token         = queue_token[upper_head];
  assign hop_overflow      = queue_overflow[upper_head];

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [8:0]         read_addr;
  logic [2*FFT_W-1:0] value_out;
  logic [TAG_W-1:0]   tag_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      read_step <= 10'd1;
    end else if (pop) begin
      read_ptr  <= read_step;
      read_step <= read_step + 10'd1;
    end
    read_addr <= read_ptr[8:0];
  end

  always_ff @(posedge clk) begin
    value_out <= value_mem[read_addr];
    tag_out   <= tag_mem[read_addr];
  end

  always_ff @(posedge clk) begin
    {head_re, head_im} <= value_out;
    {head_token, head_parity, head_sector, head_j, head_k} <= tag_out;
  end

endmodule
