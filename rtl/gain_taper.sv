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
  // Bank select, table bus, copy-back and clear
  // ==========================================================================

  logic                                  s0_valid;
  logic                                  s0_first;
  logic [4:0]                            s0_elem;
  logic [31:0]                           s0_sample;
  logic [NUM_BOARDS-1:0][ADC_W-1:0]      s0_data;
  logic                                  s0_token;

  logic              swap_now;
  logic              stream_swap_next;
  logic              table_page;
  logic              host_read;
  logic              active_bank;
  logic              active_next;
  logic [4:0]        aux_index;
  logic              aux_copy_next;
  logic              aux_bank_next;
  logic [4:0]        aux_index_next;
  logic              clear_write_next;
  logic [5:0]        clear_index_next;
  logic              host_accept_next;
  logic              copy_active;
  logic              write_bank;
  logic              live_bank_next;
  logic [1:0]        read_board;
  logic [GAIN_W-1:0] read_value;

  assign swap_now         = s0_valid && s0_first && s0_token;
  assign stream_swap_next = !rst && align_valid && align_first && align_token;
  assign table_page       = cfg_addr[15:7] == TABLE_PAGE;
  assign host_read        = cfg_req && !cfg_we && table_page;

  // No write follows a reset cycle, so the write bank leaves out rst.
  assign write_bank     = ~(active_bank ^ swap_now);
  assign live_bank_next = active_next ^ stream_swap_next;

  // The memory ports load their own copies from the next-state outputs, so
  // a write still lands at the same edge as the bus cycle that decides it.
  /* verilator lint_off PINCONNECTEMPTY */
  table_bank #(
    .INDEX_W       (5),
    .COPY_WORDS    (32),
    .CLEAR_W       (6),
    .CLEAR_WORDS   (64),
    .DATA_W        (GAIN_W),
    .DATA_SIGNED   (1'b1),
    .READ_LATENCY  (2),
    .COPY_LATENCY  (1),
    .WRITE_LANDING (1'b0)
  ) u_bank (
    .clk              (clk),
    .rst              (rst),
    .host_read        (host_read),
    .host_write       (cfg_req && cfg_we && table_page),
    .host_index       (cfg_addr[4:0]),
    .host_bad         (1'b0),
    .read_data        (read_value),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_status       (cfg_status),
    .tbl_lock         (tbl_lock),
    .tbl_clear        (tbl_clear),
    .swap_busy        (swap_busy),
    .swap             (swap_now),
    .swap_next        (stream_swap_next),
    .copy_start       (swap_now),
    .active_bank      (active_bank),
    .active_next      (active_next),
    .aux_hold         (1'b0),
    .idle_index       (cfg_addr[4:0]),
    .copy_active      (copy_active),
    .aux_copy         (),
    .aux_bank         (),
    .aux_index        (aux_index),
    .aux_copy_next    (aux_copy_next),
    .aux_bank_next    (aux_bank_next),
    .aux_index_next   (aux_index_next),
    .copy_write       (),
    .copy_index       (),
    .clear_write      (),
    .clear_index      (),
    .clear_write_next (clear_write_next),
    .clear_index_next (clear_index_next),
    .host_accept      (),
    .host_accept_next (host_accept_next),
    .write_index      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (host_read)
      read_board <= cfg_addr[6:5];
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
      logic             host_write;
      logic             write_next;

      // The power-up value keeps Yosys from pulling the read address
      // registers into the memory ports, where the copies would be merged.
      /* verilator lint_off PROCASSINIT */
      logic [5:0]       live_addr = '0;
      logic [5:0]       aux_addr  = '0;
      /* verilator lint_on PROCASSINIT */

      // Own copies of the clear and copy-back state drive the write selects.
      // Reset clears only the enable, which keeps rst off the data selects.
      assign clear_select = tbl_clear || (clear_copy && !clear_end);

      // Host write accept
      // The controller's next-state accept passes the host read through the
      // copy-back state, a deep path from the table bus. Its busy term never
      // depends on a host read, so it is formed here from the own copies
      // (clear_copy, clear_end and issue_copy follow the controller's clear
      // and aux copy registers) and copy_active. Once the clear and copy terms
      // are out, busy is left as a copy start or a running copy-back outside
      // the last clear word. The check below holds it to the controller.
      assign host_write = cfg_req && cfg_we && table_page && cfg_addr[6:5] == 2'(b)
                          && !(tbl_lock || stream_swap_next)
                          && (clear_copy || !(swap_now || copy_active));
      assign write_next = clear_select || issue_copy || host_write;

      // The write port is loaded from the next state, so a write still lands
      // at the same edge as the bus cycle that decides it.
      (* keep *)
      always_ff @(posedge clk) begin
        live_addr <= {live_bank_next, align_elem};
        aux_addr  <= {aux_bank_next, aux_index_next};

        clear_copy <= clear_write_next;
        clear_end  <= clear_index_next == 6'd63;
        issue_copy <= aux_copy_next;

        if (rst)
          write_en <= 1'b0;
        else
          write_en <= write_next;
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

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (!rst && write_next
            != (clear_select || issue_copy || (host_accept_next && cfg_addr[6:5] == 2'(b))))
          $error("gain_taper: board %0d write enable %0d against the controller's accept", b,
                 write_next);
      end
`endif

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

  assign read_value = aux_data[read_board];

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

  // The value is the upper product bits plus the rounding bit, and the range
  // test reads the product bits directly, because a second carry chain after
  // the DSP output would set the clock. The result equals saturating
  // (product + 512) >>> 10 to 16 bits.
  localparam int ROUND_LSB = 10;

  function automatic logic [ELEM_W-1:0] round_sat(input logic [ADC_W+GAIN_W-1:0] product);
    localparam int TOP = ADC_W + GAIN_W - 1;

    logic              edge_ones;
    logic              above;
    logic              below;
    logic [ELEM_W-1:0] value;

    edge_ones = &product[ROUND_LSB+ELEM_W-2:ROUND_LSB-1];
    above     = !product[TOP] && (|product[TOP-1:ROUND_LSB+ELEM_W-1] || edge_ones);
    below     = product[TOP] && !(&product[TOP-1:ROUND_LSB+ELEM_W-1])
                && !(&product[TOP-1:ROUND_LSB+ELEM_W] && !product[ROUND_LSB+ELEM_W-1] && edge_ones);
    value     = product[ROUND_LSB+ELEM_W-1:ROUND_LSB] + ELEM_W'(product[ROUND_LSB-1]);

    if (above)
      round_sat = 16'h7FFF;
    else if (below)
      round_sat = 16'h8000;
    else
      round_sat = value;
  endfunction

endmodule
