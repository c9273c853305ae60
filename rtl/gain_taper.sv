// ============================================================================
// gain_taper.sv
// Element gain and taper, four boards per cycle
// ============================================================================

module gain_taper
  import fls_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // ---- Element stream from the alignment reader ----
  input  logic                                   align_valid,
  input  logic                                   align_first,
  input  logic [4:0]                             align_elem,
  input  logic [31:0]                            align_sample,
  input  logic [NUM_BOARDS-1:0][ADC_W-1:0]       align_data,
  // Blank and CRC flags go to the ping sequencer, not through this stage.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BOARDS-1:0]                  align_blank,
  input  logic [NUM_BOARDS-1:0]                  align_crc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   align_token,

  // ---- Scaled element stream ----
  output logic                                   gain_valid,
  output logic                                   gain_first,
  output logic [4:0]                             gain_elem,
  output logic [31:0]                            gain_sample,
  output logic [NUM_BOARDS-1:0][ELEM_W-1:0]      gain_data,
  output logic                                   gain_token,

  // ---- Table bus ----
  input  logic                                   cfg_req,
  input  logic                                   cfg_we,
  input  logic [15:0]                            cfg_addr,
  // Only the low bits of a write are kept, as the coefficient is 18 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                            cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   cfg_ack,
  output logic [31:0]                            cfg_rdata,
  output logic [1:0]                             cfg_status,

  // ---- Commit ----
  input  logic                                   tbl_lock,
  input  logic                                   tbl_clear,
  output logic                                   swap_busy
);

  localparam logic [8:0] TABLE_PAGE = 9'h020;
  localparam int         LOW_W      = 8;

  // Each board's table is split at bit LOW_W into two memories, and every
  // memory port gets its own address, enable and data registers. Shared nets
  // then reach one memory of five or fewer LUT RAM columns instead of all
  // four boards. Yosys would merge identical copies, so every block of copied
  // registers carries a keep attribute.

  // ==========================================================================
  // Bank select and swap
  // ==========================================================================

  logic                                  s0_valid;
  logic                                  s0_first;
  logic [4:0]                            s0_elem;
  logic [31:0]                           s0_sample;
  logic [NUM_BOARDS-1:0][ADC_W-1:0]      s0_data;
  logic                                  s0_token;

  logic active_bank;
  logic swap_now;

  assign swap_now = s0_valid && s0_first && s0_token;

  always_ff @(posedge clk) begin
    if (rst)
      active_bank <= 1'b0;
    else if (swap_now)
      active_bank <= ~active_bank;
  end

  // ==========================================================================
  // Table bus, copy-back and clear
  // ==========================================================================

  logic        req_q;
  logic        lock_q;
  logic        read_pending;
  logic [1:0]  read_board;
  logic        write_ack;
  logic [1:0]  write_status;

  logic        copy_active;
  logic [4:0]  copy_index;
  logic        copy_issued;
  logic        clear_active;
  logic [5:0]  clear_index;

  logic        table_page;
  logic        host_read_in;
  logic        write_reject;
  logic        aux_host;
  logic        aux_copy;
  logic [4:0]  aux_index;

  assign table_page   = cfg_addr[15:7] == TABLE_PAGE;
  assign host_read_in = cfg_req && !cfg_we && table_page;
  assign write_reject = lock_q || swap_busy || swap_now;
  assign swap_busy    = copy_active || aux_copy || copy_issued || clear_active;

  // Next state, also loaded by the memory port copies
  logic        stream_swap_next;
  logic        bank_next;
  logic        write_bank;
  logic        live_bank_next;
  logic        req_next;
  logic        aux_copy_next;
  logic        copy_issued_next;
  logic        copy_active_next;
  logic [4:0]  copy_index_next;
  logic        clear_active_next;
  logic [5:0]  clear_index_next;
  logic        reject_next;
  logic        host_accept_next;

  always_comb begin
    stream_swap_next = align_valid && align_first && align_token;
    bank_next        = active_bank ^ swap_now;
    req_next         = cfg_req && cfg_we && table_page;
    aux_copy_next    = copy_active && !host_read_in && !tbl_clear && !clear_active;
    copy_issued_next = aux_copy;

    copy_active_next = copy_active;
    copy_index_next  = copy_index;
    if (tbl_clear || clear_active) begin
      copy_active_next = 1'b0;
    end else if (swap_now) begin
      copy_active_next = 1'b1;
      copy_index_next  = '0;
    end else if (copy_active && !host_read_in) begin
      copy_index_next = copy_index + 5'd1;
      if (copy_index == 5'd31)
        copy_active_next = 1'b0;
    end

    clear_active_next = clear_active;
    clear_index_next  = clear_index;
    if (tbl_clear) begin
      clear_active_next = 1'b1;
      clear_index_next  = '0;
    end else if (clear_active) begin
      clear_index_next = clear_index + 6'd1;
      if (clear_index == 6'd63)
        clear_active_next = 1'b0;
    end

    if (rst) begin
      stream_swap_next  = 1'b0;
      bank_next         = 1'b0;
      req_next          = 1'b0;
      aux_copy_next     = 1'b0;
      copy_issued_next  = 1'b0;
      copy_active_next  = 1'b0;
      copy_index_next   = '0;
      clear_active_next = 1'b0;
      clear_index_next  = '0;
    end

    // No write follows a reset cycle, so the write bank leaves out rst.
    write_bank       = ~(active_bank ^ swap_now);
    live_bank_next   = bank_next ^ stream_swap_next;
    reject_next      = tbl_lock || copy_active_next || aux_copy_next || copy_issued_next ||
                       clear_active_next || stream_swap_next;
    host_accept_next = req_next && !reject_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    req_q        <= req_next;
    aux_copy     <= aux_copy_next;
    copy_issued  <= copy_issued_next;
    copy_active  <= copy_active_next;
    copy_index   <= copy_index_next;
    clear_active <= clear_active_next;
    clear_index  <= clear_index_next;

    // Host reads before copy-back
    if (rst) begin
      aux_host     <= 1'b0;
      read_pending <= 1'b0;
      write_ack    <= 1'b0;
    end else begin
      aux_host     <= host_read_in;
      read_pending <= aux_host;
      write_ack    <= req_q;
    end

    lock_q    <= tbl_lock;
    aux_index <= host_read_in ? cfg_addr[4:0] : copy_index;
    if (host_read_in)
      read_board <= cfg_addr[6:5];
    write_status <= write_reject ? 2'd1 : 2'd0;
  end

  // ==========================================================================
  // Coefficient memories
  // ==========================================================================

  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     coef_live;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     coef_aux;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     aux_data;

  for (genvar b = 0; b < NUM_BOARDS; b++) begin : g_board
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int LSB   = h * LOW_W;
      localparam int WIDTH = h ? GAIN_W - LOW_W : LOW_W;

      logic [WIDTH-1:0] coef_mem [0:63];
      logic [5:0]       write_addr;
      logic             write_en;
      logic [WIDTH-1:0] write_data;
      logic             clear_copy;
      logic             clear_end;
      logic             issue_copy;
      logic             clear_select;

      // The power-up value keeps Yosys from pulling the read address
      // registers into the memory ports, where the copies would be merged.
      /* verilator lint_off PROCASSINIT */
      logic [5:0]       live_addr = '0;
      logic [5:0]       aux_addr  = '0;
      /* verilator lint_on PROCASSINIT */

      // Own copies of the clear and copy-back state drive the write selects.
      // Reset clears only the enable, which keeps rst off the data selects.
      assign clear_select = tbl_clear || (clear_copy && !clear_end);

      // The write port is loaded from the next state, so a write still lands
      // at the same edge as the bus cycle that decides it.
      (* keep *)
      always_ff @(posedge clk) begin
        live_addr <= {live_bank_next, align_elem};
        aux_addr  <= {bank_next ^ host_read_in, host_read_in ? cfg_addr[4:0] : copy_index};

        clear_copy <= clear_active_next;
        clear_end  <= clear_index_next == 6'd63;
        issue_copy <= aux_copy_next;

        if (rst)
          write_en <= 1'b0;
        else
          write_en <= clear_select || issue_copy || (host_accept_next && cfg_addr[6:5] == 2'(b));
        if (clear_select) begin
          write_addr <= clear_index_next;
          write_data <= '0;
        end else if (issue_copy) begin
          write_addr <= {write_bank, aux_index};
          write_data <= coef_aux[b][LSB +: WIDTH];
        end else begin
          write_addr <= {write_bank, cfg_addr[4:0]};
          write_data <= cfg_wdata[LSB +: WIDTH];
        end
      end

      always_ff @(posedge clk) begin
        if (write_en)
          coef_mem[write_addr] <= write_data;
      end

      assign coef_live[b][LSB +: WIDTH] = coef_mem[live_addr];
      assign coef_aux[b][LSB +: WIDTH]  = coef_mem[aux_addr];
    end
  end

  always_ff @(posedge clk)
    aux_data <= coef_aux;

  // ==========================================================================
  // Multiply and round
  // ==========================================================================

  logic                                  s1_valid,  s2_valid;
  logic                                  s1_first,  s2_first;
  logic [4:0]                            s1_elem,   s2_elem;
  logic [31:0]                           s1_sample, s2_sample;
  logic                                  s1_token,  s2_token;
  logic [NUM_BOARDS-1:0][ADC_W+GAIN_W-1:0] s2_product;

  // The DSP input registers hold stage 1, so the sample and the live
  // coefficient go straight in.
  for (genvar b = 0; b < NUM_BOARDS; b++) begin : g_mult
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_mult18 u_mult (
      .clk (clk),
      .a   ({{(18-ADC_W){s0_data[b][ADC_W-1]}}, s0_data[b]}),
      .b   (coef_live[b]),
      .p   (product)
    );

    assign s2_product[b] = product[ADC_W+GAIN_W-1:0];
  end

  // Stage 0 shares its inputs with the live address copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid   <= 1'b0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      gain_valid <= 1'b0;
    end else begin
      s0_valid   <= align_valid;
      s1_valid   <= s0_valid;
      s2_valid   <= s1_valid;
      gain_valid <= s2_valid;
    end

    s0_first  <= align_first;
    s0_elem   <= align_elem;
    s0_sample <= align_sample;
    s0_data   <= align_data;
    s0_token  <= align_token;

    s1_first  <= s0_first;
    s1_elem   <= s0_elem;
    s1_sample <= s0_sample;
    s1_token  <= swap_now;

    s2_first  <= s1_first;
    s2_elem   <= s1_elem;
    s2_sample <= s1_sample;
    s2_token  <= s1_token;

    gain_first  <= s2_first;
    gain_elem   <= s2_elem;
    gain_sample <= s2_sample;
    gain_token  <= s2_token;
    for (int b = 0; b < NUM_BOARDS; b++)
      gain_data[b] <= round_sat(s2_product[b]);
  end

  function automatic logic [ELEM_W-1:0] round_sat(input logic [ADC_W+GAIN_W-1:0] product);
    logic signed [ADC_W+GAIN_W:0] rounded;
    rounded = ($signed({product[ADC_W+GAIN_W-1], product}) + 31'sd512) >>> 10;

    // The range test looks at the sign bits alone, because a second carry
    // chain after the DSP output would set the clock.
    if (rounded[ADC_W+GAIN_W:ELEM_W-1] == '0 || rounded[ADC_W+GAIN_W:ELEM_W-1] == '1)
      round_sat = rounded[ELEM_W-1:0];
    else
      round_sat = rounded[ADC_W+GAIN_W] ? 16'h8000 : 16'h7FFF;
  endfunction

  // ==========================================================================
  // Answers
  // ==========================================================================

  logic [GAIN_W-1:0] read_value;

  assign read_value = aux_data[read_board];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      cfg_status <= '0;
    end else begin
      cfg_ack    <= read_pending || write_ack;
      cfg_rdata  <= '0;
      cfg_status <= '0;
      if (read_pending)
        cfg_rdata <= {{(32-GAIN_W){read_value[GAIN_W-1]}}, read_value};
      if (write_ack)
        cfg_status <= write_status;
    end
  end

endmodule
