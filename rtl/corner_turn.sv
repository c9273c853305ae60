// ============================================================================
// corner_turn.sv
// Shaded corner turn of separated bins into lane buffers
// ============================================================================

module corner_turn
  import fls_pkg::*;
#(
  // Overrides the package size on purpose, because the kept band grows from
  // 20 to 22 bins in the second release.
  /* verilator lint_off VARHIDDEN */
  parameter int NUM_BINS = fls_pkg::NUM_BINS
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                   clk,
  input  logic                                   rst,

  // ---- Separated bins, one port per FFT unit ----
  input  logic [NUM_FFT_UNITS-1:0]               bin_valid,
  input  logic [NUM_FFT_UNITS-1:0][3:0]          bin_k,
  input  logic [NUM_FFT_UNITS-1:0][2:0]          bin_sector,
  input  logic [NUM_FFT_UNITS-1:0][4:0]          bin_j,
  input  logic [NUM_FFT_UNITS-1:0][FFT_W-1:0]    bin_re,
  input  logic [NUM_FFT_UNITS-1:0][FFT_W-1:0]    bin_im,
  input  logic [NUM_FFT_UNITS-1:0][31:0]         bin_hop,
  input  logic [NUM_FFT_UNITS-1:0]               bin_last,
  input  logic [NUM_FFT_UNITS-1:0]               bin_token,

  // ---- Lane buffers ----
  output logic                                   ct_wr_en,
  output logic [3:0]                             ct_wr_k,
  output logic [8:0]                             ct_wr_addr,
  output logic [2*SHADE_W-1:0]                   ct_wr_data,
  output logic                                   ct_hop_ready,
  output logic [31:0]                            ct_hop,
  output logic                                   ct_hop_token,
  output logic                                   ct_hop_overflow,

  output logic [NUM_FFT_UNITS-1:0][9:0]          peak_occupancy,

  // ---- Table bus ----
  input  logic                                   cfg_req,
  input  logic                                   cfg_we,
  input  logic [15:0]                            cfg_addr,
  // Only the low bits of a write are kept, as the shading is 18 bits wide.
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

  localparam int NUM_SHADES = NUM_SUBARRAYS * NUM_SECTORS;

  // Pipeline stages after the pop: block RAM address, block RAM output, FIFO
  // output, selected head, shading address, shading read, shading output,
  // multiplier inputs, products.
  localparam int STAGES    = 9;
  localparam int ST_HEAD   = 2;
  localparam int ST_SELECT = 3;
  localparam int ST_LAST   = STAGES - 1;

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  logic [NUM_FFT_UNITS-1:0]               not_empty;
  logic [NUM_FFT_UNITS-1:0]               pop;
  logic [NUM_FFT_UNITS-1:0][FFT_W-1:0]    head_re;
  logic [NUM_FFT_UNITS-1:0][FFT_W-1:0]    head_im;
  logic [NUM_FFT_UNITS-1:0][3:0]          head_k;
  logic [NUM_FFT_UNITS-1:0][2:0]          head_sector;
  logic [NUM_FFT_UNITS-1:0][4:0]          head_j;
  logic [NUM_FFT_UNITS-1:0]               head_parity;
  logic [NUM_FFT_UNITS-1:0]               head_token;
  logic [NUM_FFT_UNITS-1:0]               hop_done;
  logic [NUM_FFT_UNITS-1:0][31:0]         hop_number;
  logic [NUM_FFT_UNITS-1:0]               hop_token;
  logic [NUM_FFT_UNITS-1:0]               hop_overflow;
  logic                                   hop_retire;

  for (genvar u = 0; u < NUM_FFT_UNITS; u++) begin : g_unit
    corner_turn_fifo u_fifo (
      .clk            (clk),
      .rst            (rst),
      .bin_valid      (bin_valid[u]),
      .bin_k          (bin_k[u]),
      .bin_sector     (bin_sector[u]),
      .bin_j          (bin_j[u]),
      .bin_re         (bin_re[u]),
      .bin_im         (bin_im[u]),
      .bin_hop        (bin_hop[u]),
      .bin_last       (bin_last[u]),
      .bin_token      (bin_token[u]),
      .not_empty      (not_empty[u]),
      .pop            (pop[u]),
      .head_re        (head_re[u]),
      .head_im        (head_im[u]),
      .head_k         (head_k[u]),
      .head_sector    (head_sector[u]),
      .head_j         (head_j[u]),
      .head_parity    (head_parity[u]),
      .head_token     (head_token[u]),
      .hop_done       (hop_done[u]),
      .hop_number     (hop_number[u]),
      .hop_token      (hop_token[u]),
      .hop_overflow   (hop_overflow[u]),
      .hop_retire     (hop_retire),
      .peak_occupancy (peak_occupancy[u])
    );
  end

  // ==========================================================================
  // Round-robin pop and hop end
  // ==========================================================================

  logic [1:0]               last_unit;
  logic [1:0]               pick;
  logic                     pick_valid;
  logic [NUM_FFT_UNITS-1:0] ready;

  // A unit at the end of its oldest hop stops until every unit is there, and
  // pops again in the cycle the hop retires. Otherwise a unit that ends a hop
  // early would read past the hop end and the hop would never retire.
  assign hop_retire = &hop_done;
  assign ready      = not_empty & (~hop_done | {NUM_FFT_UNITS{hop_retire}});

  // Pop decode
  // The pop is decoded straight from the ready units, as it ends in the hop
  // end flag of every FIFO. Unit u waits for unit u - 1 unless u - 1 was
  // served last, and for unit u + 1 if u itself was served last.
  always_comb begin
    for (int u = 0; u < NUM_FFT_UNITS; u++) begin
      logic [1:0] previous;
      logic [1:0] following;
      previous  = 2'((u + NUM_FFT_UNITS - 1) % NUM_FFT_UNITS);
      following = 2'((u + 1) % NUM_FFT_UNITS);
      pop[u] = ready[u]
               && !(ready[previous] && last_unit != previous)
               && !(ready[following] && last_unit == 2'(u));
    end
  end

  assign pick_valid = |ready;
  assign pick       = {pop[2], pop[1]};

  always_ff @(posedge clk) begin
    if (rst)
      last_unit <= 2'd2;
    else if (pick_valid)
      last_unit <= pick;
  end

  // ==========================================================================
  // Shading pipeline
  // ==========================================================================

  logic [STAGES-1:0]       pipe_valid;
  logic [STAGES-1:0][1:0]  pipe_unit;
  logic [STAGES-1:0]       mark_valid;
  logic [STAGES-1:0][31:0] mark_hop;
  logic [STAGES-1:0]       mark_token;
  logic [STAGES-1:0]       mark_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      mark_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-2:0], pick_valid};
      mark_valid <= {mark_valid[STAGES-2:0], hop_retire};
    end
    pipe_unit     <= {pipe_unit[STAGES-2:0], pick};
    mark_hop      <= {mark_hop[STAGES-2:0], hop_number[0]};
    mark_token    <= {mark_token[STAGES-2:0], |hop_token};
    mark_overflow <= {mark_overflow[STAGES-2:0], |hop_overflow};
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && hop_retire && (hop_number[1] != hop_number[0] || hop_number[2] != hop_number[0]))
      $error("corner_turn: units ended different hops %0d %0d %0d",
             hop_number[0], hop_number[1], hop_number[2]);
  end
`endif

  // Selected head
  logic [FFT_W-1:0] sel_re;
  logic [FFT_W-1:0] sel_im;
  logic [3:0]       sel_k;
  logic [2:0]       sel_sector;
  logic [4:0]       sel_j;
  logic             sel_parity;
  logic             sel_token;

  always_ff @(posedge clk) begin
    sel_re     <= head_re[pipe_unit[ST_HEAD]];
    sel_im     <= head_im[pipe_unit[ST_HEAD]];
    sel_k      <= head_k[pipe_unit[ST_HEAD]];
    sel_sector <= head_sector[pipe_unit[ST_HEAD]];
    sel_j      <= head_j[pipe_unit[ST_HEAD]];
    sel_parity <= head_parity[pipe_unit[ST_HEAD]];
    sel_token  <= head_token[pipe_unit[ST_HEAD]];
  end

  // Bank swap on the first value of hop P. Values of hop P - 1 never follow
  // it, because a unit pops hop P only from the cycle in which hop P - 1
  // retires.
  logic active_bank;
  logic token_seen;
  logic swap_now;
  logic live_bank;

  assign swap_now  = pipe_valid[ST_SELECT] && sel_token && !token_seen;
  assign live_bank = swap_now ? ~active_bank : active_bank;

  always_ff @(posedge clk) begin
    if (rst)
      token_seen <= 1'b0;
    else if (swap_now)
      token_seen <= 1'b1;
    else if (mark_valid[ST_SELECT] && mark_token[ST_SELECT])
      token_seen <= 1'b0;
  end

  // Shading address and lane address
  function automatic logic [7:0] sector_base(input logic [2:0] sector, input int stride);
    sector_base = '0;
    for (int i = 0; i < NUM_SECTORS; i++)
      if (int'(sector) == i)
        sector_base = 8'(i * stride);
  endfunction

  logic [7:0]         shade_addr;
  logic [FFT_W-1:0]   addr_re;
  logic [FFT_W-1:0]   addr_im;
  logic [3:0]         addr_k;
  logic [8:0]         addr_lane;

  always_ff @(posedge clk) begin
    shade_addr <= {live_bank, 7'(sector_base(sel_sector, NUM_SUBARRAYS)) + 7'(sel_k)};
    addr_re    <= sel_re;
    addr_im    <= sel_im;
    addr_k     <= sel_k;
    addr_lane  <= {sel_parity, sector_base(sel_sector, NUM_BINS) + 8'(sel_j)};
  end

  // Shading table
  logic [7:0]         table_write_addr;
  logic               table_write_en;
  logic [SHADE_W-1:0] table_write_data;
  logic [7:0]         aux_addr;
  logic [SHADE_W-1:0] shade_q;
  logic [SHADE_W-1:0] shade_aux;
  logic [SHADE_W-1:0] aux_data;
  // Collision logic is left out. Writes go to the shadow bank, reads use the
  // active one, and the copy-back waits for any reader of the old bank.
  (* no_rw_check *)
  logic [SHADE_W-1:0] shade_mem [0:255];

  always_ff @(posedge clk) begin
    if (table_write_en)
      shade_mem[table_write_addr] <= table_write_data;
  end

  assign shade_aux = shade_mem[aux_addr];

  always_ff @(posedge clk)
    aux_data <= shade_aux;

  // The live port is a copy of the table with the block RAM output register
  // in use, so the multiplier input sees a short clock-to-output. It takes
  // the same writes as the inferred copy behind the auxiliary port.
  bram_sdp #(.WIDTH(SHADE_W), .ADDR_W(8)) u_shade_live (
    .wr_clk  (clk),
    .wr_en   (table_write_en),
    .wr_addr (table_write_addr),
    .wr_data (table_write_data),
    .rd_clk  (clk),
    .rd_addr (shade_addr),
    .rd_data (shade_q)
  );

  // Operands wait for the two cycles of the shading read
  logic [FFT_W-1:0] read_re;
  logic [FFT_W-1:0] read_im;
  logic [3:0]       read_k;
  logic [8:0]       read_lane;
  logic [FFT_W-1:0] shade_re;
  logic [FFT_W-1:0] shade_im;
  logic [3:0]       shade_k;
  logic [8:0]       shade_lane;

  always_ff @(posedge clk) begin
    read_re    <= addr_re;
    read_im    <= addr_im;
    read_k     <= addr_k;
    read_lane  <= addr_lane;
    shade_re   <= read_re;
    shade_im   <= read_im;
    shade_k    <= read_k;
    shade_lane <= read_lane;
  end

  // Multiply
  logic [3:0]                      mult_k;
  logic [8:0]                      mult_lane;
  logic signed [FFT_W+SHADE_W-1:0] product_re;
  logic signed [FFT_W+SHADE_W-1:0] product_im;
  logic [3:0]                      product_k;
  logic [8:0]                      product_lane;

  dsp_mult18 u_mult_re (.clk(clk), .a(shade_re), .b(shade_q), .p(product_re));
  dsp_mult18 u_mult_im (.clk(clk), .a(shade_im), .b(shade_q), .p(product_im));

  always_ff @(posedge clk) begin
    mult_k       <= shade_k;
    mult_lane    <= shade_lane;
    product_k    <= mult_k;
    product_lane <= mult_lane;
  end

  // Round and saturate
  // The value is the upper product bits plus the rounding bit, and the range
  // test reads the product bits directly, so it runs beside the increment
  // and not behind it. The result equals saturating (product + 32768) >>> 16
  // to 18 bits.
  localparam int ROUND_LSB = 16;

  function automatic logic [SHADE_W-1:0] round_sat(input logic signed [FFT_W+SHADE_W-1:0] product);
    localparam int TOP = FFT_W + SHADE_W - 1;

    logic               edge_ones;
    logic               above;
    logic               below;
    logic [SHADE_W-1:0] value;

    edge_ones = &product[ROUND_LSB+SHADE_W-2:ROUND_LSB-1];
    above     = !product[TOP] && (|product[TOP-1:ROUND_LSB+SHADE_W-1] || edge_ones);
    below     = product[TOP] && !(&product[TOP-1:ROUND_LSB+SHADE_W-1])
                && !(&product[TOP-1:ROUND_LSB+SHADE_W] && !product[ROUND_LSB+SHADE_W-1] && edge_ones);
    value     = product[ROUND_LSB+SHADE_W-1:ROUND_LSB] + SHADE_W'(product[ROUND_LSB-1]);

    if (above)
      round_sat = 18'h1FFFF;
    else if (below)
      round_sat = 18'h20000;
    else
      round_sat = value;
  endfunction

  // Lane write and hop end
  always_ff @(posedge clk) begin
    if (rst) begin
      ct_wr_en     <= 1'b0;
      ct_hop_ready <= 1'b0;
    end else begin
      ct_wr_en     <= pipe_valid[ST_LAST];
      ct_hop_ready <= mark_valid[ST_LAST];
    end
    ct_wr_k         <= product_k;
    ct_wr_addr      <= product_lane;
    ct_wr_data      <= {round_sat(product_re), round_sat(product_im)};
    ct_hop          <= mark_hop[ST_LAST];
    ct_hop_token    <= mark_token[ST_LAST];
    ct_hop_overflow <= mark_overflow[ST_LAST];
  end

  // ==========================================================================
  // Table bus, copy-back and clear
  // ==========================================================================

  logic               host_read;
  logic               host_write;
  logic               copy_write;
  logic [6:0]         copy_index;
  logic               clear_write;
  logic [7:0]         clear_index;
  logic               host_accept;
  logic [6:0]         write_index;
  logic               aux_bank;
  logic [6:0]         aux_index;
  logic [SHADE_W-1:0] wdata_q;
  logic [SHADE_W-1:0] aux_q;

  assign host_read  = cfg_req && !cfg_we && cfg_addr[15:7] == 9'h062 && cfg_addr[6:0] < 7'(NUM_SHADES);
  assign host_write = cfg_req && cfg_we && cfg_addr[15:7] == 9'h062 && cfg_addr[6:0] < 7'(NUM_SHADES);
  assign aux_addr   = {aux_bank, aux_index};

  // Unused controller outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  table_bank #(
    .INDEX_W       (7),
    .COPY_WORDS    (NUM_SHADES),
    .CLEAR_W       (8),
    .CLEAR_WORDS   (256),
    .DATA_W        (SHADE_W),
    .DATA_SIGNED   (1'b1),
    .READ_LATENCY  (3),
    .COPY_LATENCY  (2),
    .WRITE_LANDING (1'b0)
  ) u_bank (
    .clk              (clk),
    .rst              (rst),
    .host_read        (host_read),
    .host_write       (host_write),
    .host_index       (cfg_addr[6:0]),
    .host_bad         (1'b0),
    .read_data        (aux_q),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_status       (cfg_status),
    .tbl_lock         (tbl_lock),
    .tbl_clear        (tbl_clear),
    .swap_busy        (swap_busy),
    .swap             (swap_now),
    .swap_next        (1'b0),
    .copy_start       (swap_now),
    .active_bank      (active_bank),
    .active_next      (),
    .aux_hold         (1'b0),
    .idle_index       (cfg_addr[6:0]),
    .copy_active      (),
    .aux_copy         (),
    .aux_bank         (aux_bank),
    .aux_index        (aux_index),
    .aux_copy_next    (),
    .aux_bank_next    (),
    .aux_index_next   (),
    .copy_write       (copy_write),
    .copy_index       (copy_index),
    .clear_write      (clear_write),
    .clear_index      (clear_index),
    .clear_write_next (),
    .clear_index_next (),
    .host_accept      (host_accept),
    .host_accept_next (),
    .write_index      (write_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    table_write_en   = 1'b0;
    table_write_addr = {~active_bank, write_index};
    table_write_data = wdata_q;
    if (clear_write) begin
      table_write_en   = 1'b1;
      table_write_addr = clear_index;
      table_write_data = '0;
    end else if (copy_write) begin
      table_write_en   = 1'b1;
      table_write_addr = {~active_bank, copy_index};
      table_write_data = aux_q;
    end else if (host_accept) begin
      table_write_en   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= cfg_wdata[SHADE_W-1:0];
    aux_q   <= aux_data;
  end

endmodule
