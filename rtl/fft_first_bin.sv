// ============================================================================
// fft_first_bin.sv
// Double-buffered first kept bin table
// ============================================================================

module fft_first_bin #(
  parameter int NB           = 20,
  parameter bit TABLE_ANSWER = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_status,

  input  logic        tbl_lock,
  input  logic        tbl_clear,
  input  logic        swap,
  output logic        swap_busy,

  output logic [5:0]  active_bin
);

  localparam logic [15:0] ADDRESS = 16'h3200;
  localparam int          LIMIT   = 64 - NB;

  // ---------------------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------------------

  logic             selected;
  logic             in_range;
  logic             active_bank;
  logic             aux_bank;
  logic             copy_write;
  logic             clear_write;
  logic             host_accept;
  logic [5:0]       wdata_q;
  logic             bank_ack;
  logic [31:0]      bank_rdata;
  logic [1:0]       bank_status;
  logic [1:0][5:0]  bank;

  logic             read_q;
  logic             write_q;
  logic             bad_q;
  logic             lock_q;
  logic             clear_q;
  logic [5:0]       wdata_r;

  assign selected = cfg_req && cfg_addr == ADDRESS;
  assign in_range = cfg_wdata[31:6] == '0 && cfg_wdata[5:0] != '0 && cfg_wdata[5:0] <= 6'(LIMIT);

  // The bus decode, the lock and the clear are registered here because the
  // table bus crosses the die, so the controller sees them a cycle late and
  // together. The reset has already zeroed both banks when the clear lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= TABLE_ANSWER && selected && !cfg_we;
      write_q <= selected && cfg_we;
    end
    bad_q   <= !in_range;
    lock_q  <= tbl_lock;
    clear_q <= tbl_clear;
    wdata_r <= cfg_wdata[5:0];
  end

  // Only unit 0 answers, but every unit takes the writes for its own copy.
  /* verilator lint_off PINCONNECTEMPTY */
  table_bank #(
    .INDEX_W       (1),
    .COPY_WORDS    (1),
    .CLEAR_W       (1),
    .CLEAR_WORDS   (1),
    .DATA_W        (6),
    .DATA_SIGNED   (1'b0),
    .READ_LATENCY  (1),
    .COPY_LATENCY  (1),
    .WRITE_LANDING (1'b0)
  ) u_bank (
    .clk              (clk),
    .rst              (rst),
    .host_read        (read_q),
    .host_write       (write_q),
    .host_index       (1'b0),
    .host_bad         (bad_q),
    .read_data        (bank[aux_bank]),
    .cfg_ack          (bank_ack),
    .cfg_rdata        (bank_rdata),
    .cfg_status       (bank_status),
    .tbl_lock         (lock_q),
    .tbl_clear        (clear_q),
    .swap_busy        (swap_busy),
    .swap             (swap),
    .swap_next        (1'b0),
    .copy_start       (swap),
    .active_bank      (active_bank),
    .active_next      (),
    .aux_hold         (1'b0),
    .idle_index       (1'b0),
    .copy_active      (),
    .aux_copy         (),
    .aux_bank         (aux_bank),
    .aux_index        (),
    .aux_copy_next    (),
    .aux_bank_next    (),
    .aux_index_next   (),
    .copy_write       (copy_write),
    .copy_index       (),
    .clear_write      (clear_write),
    .clear_index      (),
    .clear_write_next (),
    .clear_index_next (),
    .host_accept      (host_accept),
    .host_accept_next (),
    .write_index      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign cfg_ack    = TABLE_ANSWER && bank_ack;
  assign cfg_rdata  = TABLE_ANSWER ? bank_rdata : '0;
  assign cfg_status = TABLE_ANSWER ? bank_status : '0;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    wdata_q <= wdata_r;
    if (rst || clear_write)
      bank <= '0;
    else if (copy_write)
      bank[!active_bank] <= bank[active_bank];
    else if (host_accept)
      bank[!active_bank] <= wdata_q;
  end

  assign active_bin = bank[active_bank];

endmodule
