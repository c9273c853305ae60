// ============================================================================
// table_bank.sv
// Double-buffered table bank select, copy-back and answer
// ============================================================================

module table_bank #(
  parameter int INDEX_W       = 5,
  parameter int COPY_WORDS    = 32,
  parameter int CLEAR_W       = 6,
  parameter int CLEAR_WORDS   = 64,
  parameter int DATA_W        = 18,
  parameter bit DATA_SIGNED   = 1'b1,
  parameter int READ_LATENCY  = 2,
  parameter int COPY_LATENCY  = 1,
  parameter bit WRITE_LANDING = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  // ---- Host side ----
  input  logic               host_read,
  input  logic               host_write,
  input  logic [INDEX_W-1:0] host_index,
  input  logic               host_bad,
  input  logic [DATA_W-1:0]  read_data,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,
  output logic [1:0]         cfg_status,

  // ---- Commit ----
  input  logic               tbl_lock,
  input  logic               tbl_clear,
  output logic               swap_busy,

  // ---- Bank select ----
  input  logic               swap,
  input  logic               swap_next,
  input  logic               copy_start,
  output logic               active_bank,
  output logic               active_next,

  // ---- Aux read port ----
  input  logic               aux_hold,
  input  logic [INDEX_W-1:0] idle_index,
  output logic               copy_active,
  output logic               aux_copy,
  output logic               aux_bank,
  output logic [INDEX_W-1:0] aux_index,
  output logic               aux_copy_next,
  output logic               aux_bank_next,
  output logic [INDEX_W-1:0] aux_index_next,

  // ---- Write port ----
  output logic               copy_write,
  output logic [INDEX_W-1:0] copy_index,
  output logic               clear_write,
  output logic [CLEAR_W-1:0] clear_index,
  output logic               clear_write_next,
  output logic [CLEAR_W-1:0] clear_index_next,
  output logic               host_accept,
  output logic               host_accept_next,
  output logic [INDEX_W-1:0] write_index
);

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic                                   lock_q;
  logic                                   request_q;
  logic                                   read_wait;
  logic [INDEX_W-1:0]                     read_wait_index;
  logic                                   bad_q;
  logic                                   aux_shadow;
  logic [INDEX_W-1:0]                     copy_entry;
  logic                                   landing;
  logic [COPY_LATENCY:1]                  copy_pipe;
  logic [COPY_LATENCY:1][INDEX_W-1:0]     copy_pipe_index;
  logic [READ_LATENCY-1:0]                read_pipe;
  logic                                   write_ack;
  logic [1:0]                             write_status;

  logic                                   request_next;
  logic                                   read_issue;
  logic                                   read_wait_next;
  logic [INDEX_W-1:0]                     read_index;
  logic                                   copy_active_next;
  logic [INDEX_W-1:0]                     copy_entry_next;
  logic                                   aux_shadow_next;
  logic                                   landing_next;
  logic                                   busy_next;
  logic                                   write_reject;

  // Copy write of the next cycle
  logic               copy_soon;
  logic [INDEX_W-1:0] copy_soon_index;
  logic               host_meets_copy;
  logic               wait_meets_copy;
  logic               read_meets_copy;

  if (COPY_LATENCY > 1) begin : g_copy_soon
    assign copy_soon       = copy_pipe[COPY_LATENCY-1];
    assign copy_soon_index = copy_pipe_index[COPY_LATENCY-1];
  end else begin : g_copy_soon
    assign copy_soon       = aux_copy;
    assign copy_soon_index = aux_index;
  end

  // A read whose entry the copy-back writes in its aux cycle waits one cycle,
  // because the sigma and shading block RAMs have no read-write check and
  // would return undefined data. Both compares start from registers.
  assign host_meets_copy = copy_soon && host_index == copy_soon_index;
  assign wait_meets_copy = copy_soon && read_wait_index == copy_soon_index;
  assign read_meets_copy = read_wait ? wait_meets_copy : host_meets_copy;

  // A read that meets aux_hold or the copy write of its entry waits in
  // read_wait.
  always_comb begin
    read_issue       = (host_read || read_wait) && !aux_hold && !read_meets_copy;
    read_wait_next   = (host_read || read_wait) && (aux_hold || read_meets_copy);
    read_index       = read_wait ? read_wait_index : host_index;

    active_next      = active_bank ^ swap;
    request_next     = host_write;
    aux_copy_next    = copy_active && !read_issue && !aux_hold && !tbl_clear && !clear_write;
    aux_shadow_next  = read_issue || !copy_active;
    aux_index_next   = read_issue ? read_index : copy_active ? copy_entry : idle_index;
    landing_next     = WRITE_LANDING && (clear_write || copy_write);

    copy_active_next = copy_active;
    copy_entry_next  = copy_entry;
    if (tbl_clear || clear_write) begin
      copy_active_next = 1'b0;
    end else if (copy_start) begin
      copy_active_next = 1'b1;
      copy_entry_next  = '0;
    end else if (copy_active && !read_issue && !aux_hold) begin
      copy_entry_next = copy_entry + 1'b1;
      if (copy_entry == INDEX_W'(COPY_WORDS - 1))
        copy_active_next = 1'b0;
    end

    clear_write_next = clear_write;
    clear_index_next = clear_index;
    if (tbl_clear) begin
      clear_write_next = 1'b1;
      clear_index_next = '0;
    end else if (clear_write) begin
      clear_index_next = clear_index + 1'b1;
      if (clear_index == CLEAR_W'(CLEAR_WORDS - 1))
        clear_write_next = 1'b0;
    end

    if (rst) begin
      active_next      = 1'b0;
      request_next     = 1'b0;
      read_wait_next   = 1'b0;
      aux_copy_next    = 1'b0;
      landing_next     = 1'b0;
      copy_active_next = 1'b0;
      copy_entry_next  = '0;
      clear_write_next = 1'b0;
      clear_index_next = '0;
    end

    // The copy pipeline shifts by one, so its next busy terms are aux_copy
    // and every stage but the last.
    busy_next = copy_active_next || aux_copy_next || aux_copy || clear_write_next || landing_next;
    for (int i = 1; i < COPY_LATENCY; i++)
      busy_next = busy_next || copy_pipe[i];
    if (rst)
      busy_next = 1'b0;

    aux_bank_next    = active_next ^ aux_shadow_next;
    host_accept_next = request_next && !host_bad && !(tbl_lock || busy_next || swap_next);
  end

  // ==========================================================================
  // State
  // ==========================================================================

  assign aux_bank     = active_bank ^ aux_shadow;
  assign copy_write   = copy_pipe[COPY_LATENCY];
  assign copy_index   = copy_pipe_index[COPY_LATENCY];
  assign swap_busy    = copy_active || aux_copy || (|copy_pipe) || clear_write || landing;
  assign write_reject = lock_q || swap_busy || swap;
  assign host_accept  = request_q && !bad_q && !write_reject;

  // Owners keep their own copies of these registers next to the memories,
  // and Yosys would merge them with the ones here.
  (* keep *)
  always_ff @(posedge clk) begin
    active_bank <= active_next;
    request_q   <= request_next;
    read_wait   <= read_wait_next;
    aux_copy    <= aux_copy_next;
    landing     <= landing_next;
    copy_active <= copy_active_next;
    copy_entry  <= copy_entry_next;
    clear_write <= clear_write_next;
    clear_index <= clear_index_next;

    if (rst) begin
      copy_pipe <= '0;
      read_pipe <= '0;
      write_ack <= 1'b0;
    end else begin
      copy_pipe[1] <= aux_copy;
      for (int i = 2; i <= COPY_LATENCY; i++)
        copy_pipe[i] <= copy_pipe[i-1];
      read_pipe[0] <= read_issue;
      for (int i = 1; i < READ_LATENCY; i++)
        read_pipe[i] <= read_pipe[i-1];
      write_ack <= request_q;
    end

    copy_pipe_index[1] <= aux_index;
    for (int i = 2; i <= COPY_LATENCY; i++)
      copy_pipe_index[i] <= copy_pipe_index[i-1];

    lock_q       <= tbl_lock;
    bad_q        <= host_bad;
    aux_shadow   <= aux_shadow_next;
    aux_index    <= aux_index_next;
    write_index  <= host_index;
    if (host_read)
      read_wait_index <= host_index;
    write_status <= write_reject ? 2'd1 : bad_q ? 2'd3 : 2'd0;
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  logic read_ready;
  logic fill;

  assign read_ready = read_pipe[READ_LATENCY-1];
  assign fill       = DATA_SIGNED && read_data[DATA_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= '0;
    end else begin
      cfg_ack    <= read_ready || write_ack;
      cfg_rdata  <= '0;
      cfg_status <= '0;
      if (read_ready)
        cfg_rdata <= {{(32-DATA_W){fill}}, read_data};
      if (write_ack)
        cfg_status <= write_status;
    end
  end

endmodule
