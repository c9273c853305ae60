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
  input  logic [31:0]                            cfg_wdata,
  output logic                                   cfg_ack,
  output logic [31:0]                            cfg_rdata,
  output logic [1:0]                             cfg_status,

  // ---- Commit ----
  input  logic                                   tbl_lock,
  input  logic                                   tbl_clear,
  output logic                                   swap_busy
);

  localparam logic [8:0] TABLE_PAGE = 9'h020;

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
  logic live_bank;

  assign swap_now  = s0_valid && s0_first && s0_token;
  assign live_bank = swap_now ? ~active_bank : active_bank;

  always_ff @(posedge clk) begin
    if (rst)
      active_bank <= 1'b0;
    else if (swap_now)
      active_bank <= ~active_bank;
  end

  // ==========================================================================
  // Coefficient memories
  // ==========================================================================

  logic [5:0]                            write_addr;
  logic [NUM_BOARDS-1:0]                 write_en;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     write_data;
  logic [5:0]                            aux_addr;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     coef_live;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     coef_aux;
  logic [NUM_BOARDS-1:0][GAIN_W-1:0]     aux_data;

  for (genvar b = 0; b < NUM_BOARDS; b++) begin : g_board
    logic [GAIN_W-1:0] coef_mem [0:63];

    always_ff @(posedge clk) begin
      if (write_en[b])
        coef_mem[write_addr] <= write_data[b];
    end

    assign coef_live[b] = coef_mem[{live_bank, s0_elem}];
    assign coef_aux[b]  = coef_mem[aux_addr];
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
  // Table bus, copy-back and clear
  // ==========================================================================

  logic        req_q;
  logic        lock_q;
  logic        we_q;
  logic [6:0]  index_q;
  // Only the low bits of a write are kept, as the coefficient is 18 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_pending;
  logic [1:0]  read_board;
  logic        write_ack;
  logic [1:0]  write_status;

  logic        copy_active;
  logic [4:0]  copy_index;
  logic        copy_issued;
  logic [4:0]  copy_issued_index;
  logic        clear_active;
  logic [5:0]  clear_index;

  logic        host_read_in;
  logic        host_write;
  logic        write_reject;
  logic        aux_host;
  logic        aux_copy;
  logic        aux_shadow;
  logic [4:0]  aux_index;

  assign host_read_in = cfg_req && !cfg_we && cfg_addr[15:7] == TABLE_PAGE;
  assign host_write   = req_q && we_q;
  assign write_reject = lock_q || swap_busy || swap_now;
  assign swap_busy    = copy_active || aux_copy || copy_issued || clear_active;
  assign aux_addr     = {active_bank ^ aux_shadow, aux_index};

  always_comb begin
    write_en   = '0;
    write_addr = {~active_bank, index_q[4:0]};
    write_data = {NUM_BOARDS{wdata_q[GAIN_W-1:0]}};
    if (clear_active) begin
      write_en   = '1;
      write_addr = clear_index;
      write_data = '0;
    end else if (copy_issued) begin
      write_en   = '1;
      write_addr = {~active_bank, copy_issued_index};
      write_data = aux_data;
    end else if (host_write && !write_reject) begin
      write_en[index_q[6:5]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q        <= 1'b0;
      aux_host     <= 1'b0;
      aux_copy     <= 1'b0;
      read_pending <= 1'b0;
      write_ack    <= 1'b0;
      copy_active  <= 1'b0;
      copy_issued  <= 1'b0;
      clear_active <= 1'b0;
      copy_index   <= '0;
      clear_index  <= '0;
    end else begin
      req_q <= cfg_req && cfg_we && cfg_addr[15:7] == TABLE_PAGE;

      // Host reads before copy-back
      aux_host     <= host_read_in;
      aux_copy     <= copy_active && !host_read_in && !tbl_clear && !clear_active;
      read_pending <= aux_host;
      copy_issued  <= aux_copy;
      write_ack    <= host_write;

      // Copy-back
      if (tbl_clear || clear_active) begin
        copy_active <= 1'b0;
      end else if (swap_now) begin
        copy_active <= 1'b1;
        copy_index  <= '0;
      end else if (copy_active && !host_read_in) begin
        copy_index <= copy_index + 5'd1;
        if (copy_index == 5'd31)
          copy_active <= 1'b0;
      end

      // Clear
      if (tbl_clear) begin
        clear_active <= 1'b1;
        clear_index  <= '0;
      end else if (clear_active) begin
        clear_index <= clear_index + 6'd1;
        if (clear_index == 6'd63)
          clear_active <= 1'b0;
      end
    end

    lock_q  <= tbl_lock;
    we_q    <= cfg_we;
    index_q <= cfg_addr[6:0];
    wdata_q <= cfg_wdata;

    aux_shadow        <= host_read_in;
    aux_index         <= host_read_in ? cfg_addr[4:0] : copy_index;
    copy_issued_index <= aux_index;
    if (host_read_in)
      read_board <= cfg_addr[6:5];
    write_status <= write_reject ? 2'd1 : 2'd0;
  end

  // Answers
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
