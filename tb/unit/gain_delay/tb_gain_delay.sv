// ============================================================================
// tb_gain_delay.sv
// Gain and delay-and-sum stages on one element stream
// ============================================================================

module tb_gain_delay;

  localparam int EV_ALIGN   = 1;
  localparam int EV_CFG     = 2;
  localparam int EV_LOCK    = 3;
  localparam int EV_CLEAR   = 4;
  localparam int EV_R_START = 5;
  localparam int EV_RESET   = 7;
  localparam int EV_END     = 9;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset as the registers saw it at the last edge
  logic rst_q = 1'b1;

  always @(posedge clk)
    rst_q <= rst;

  // --------------------------------------------------------------------------
  // Stage inputs
  // --------------------------------------------------------------------------

  logic             align_valid = 1'b0;
  logic             align_first = 1'b0;
  logic [4:0]       align_elem = '0;
  logic [31:0]      align_sample = '0;
  logic [3:0][11:0] align_data = '0;
  logic             align_token = 1'b0;

  logic             cfg_req = 1'b0;
  logic             cfg_we = 1'b0;
  logic [15:0]      cfg_addr = '0;
  logic [31:0]      cfg_wdata = '0;
  logic             tbl_lock = 1'b0;
  logic             tbl_clear = 1'b0;
  logic             r_start = 1'b0;

  // --------------------------------------------------------------------------
  // Stages under test
  // --------------------------------------------------------------------------

  logic              gain_valid;
  logic              gain_first;
  logic [4:0]        gain_elem;
  logic [31:0]       gain_sample;
  logic [3:0][15:0]  gain_data;
  logic              gain_token;

  logic              dsum_valid;
  logic [2:0]        dsum_sector;
  logic [31:0]       dsum_sample;
  logic [14:0][17:0] dsum_data;
  logic              dsum_token;

  logic [1:0]        cfg_ack;
  logic [1:0][31:0]  cfg_rdata;
  logic [1:0][1:0]   cfg_status;
  logic [1:0]        swap_busy;

  logic              r_wr_en;
  logic [3:0]        r_wr_k;
  logic [2:0]        r_wr_s;
  logic [11:0]       r_wr_data;
  logic              r_done;

  gain_taper u_gain (
    .clk          (clk),
    .rst          (rst),
    .align_valid  (align_valid),
    .align_first  (align_first),
    .align_elem   (align_elem),
    .align_sample (align_sample),
    .align_data   (align_data),
    .align_blank  (4'd0),
    .align_crc    (4'd0),
    .align_token  (align_token),
    .gain_valid   (gain_valid),
    .gain_first   (gain_first),
    .gain_elem    (gain_elem),
    .gain_sample  (gain_sample),
    .gain_data    (gain_data),
    .gain_token   (gain_token),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_status   (cfg_status[0]),
    .tbl_lock     (tbl_lock),
    .tbl_clear    (tbl_clear),
    .swap_busy    (swap_busy[0])
  );

  delay_sum u_delay (
    .clk         (clk),
    .rst         (rst),
    .gain_valid  (gain_valid),
    .gain_first  (gain_first),
    .gain_elem   (gain_elem),
    .gain_sample (gain_sample),
    .gain_data   (gain_data),
    .gain_token  (gain_token),
    .dsum_valid  (dsum_valid),
    .dsum_sector (dsum_sector),
    .dsum_sample (dsum_sample),
    .dsum_data   (dsum_data),
    .dsum_token  (dsum_token),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_status  (cfg_status[1]),
    .tbl_lock    (tbl_lock),
    .tbl_clear   (tbl_clear),
    .swap_busy   (swap_busy[1]),
    .r_start     (r_start),
    .r_wr_en     (r_wr_en),
    .r_wr_k      (r_wr_k),
    .r_wr_s      (r_wr_s),
    .r_wr_data   (r_wr_data),
    .r_done      (r_done)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  string       stim_path;
  string       log_path;
  int          stim_file;
  int          log_file;
  int          limit;

  int          ev_cycle;
  int          ev_kind;
  logic [31:0] ev_f1;
  logic [31:0] ev_f2;
  logic [31:0] ev_f3;
  logic [63:0] ev_f4;
  int          end_cycle = -1;

  task automatic next_event();
    int count;
    count = $fscanf(stim_file, "%d %d %h %h %h %h\n", ev_cycle, ev_kind, ev_f1, ev_f2, ev_f3, ev_f4);
    if (count != 6) begin
      $display("tb_gain_delay: stimulus ends without an end line");
      $fwrite(log_file, "TIMEOUT %0d\n", cycle);
      $fclose(log_file);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("tb_gain_delay: +stim= and +log= are required");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 200000;
    stim_file = $fopen(stim_path, "r");
    log_file  = $fopen(log_path, "w");
    if (stim_file == 0 || log_file == 0) begin
      $display("tb_gain_delay: cannot open %s or %s", stim_path, log_path);
      $finish;
    end
    next_event();

    repeat (8) @(negedge clk);
    rst = 1'b0;

    forever begin
      @(negedge clk);
      align_valid = 1'b0;
      align_first = 1'b0;
      align_token = 1'b0;
      cfg_req     = 1'b0;
      tbl_clear   = 1'b0;
      r_start     = 1'b0;
      while (end_cycle < 0 && ev_cycle <= cycle) begin
        if (ev_cycle < cycle)
          $display("tb_gain_delay: event at %0d applied late at %0d", ev_cycle, cycle);
        case (ev_kind)
          EV_ALIGN: begin
            align_valid  = 1'b1;
            align_elem   = ev_f1[4:0];
            align_first  = ev_f1[5];
            align_token  = ev_f1[6];
            align_sample = ev_f2;
            align_data   = ev_f4[47:0];
          end
          EV_CFG: begin
            cfg_req   = 1'b1;
            cfg_we    = ev_f1[0];
            cfg_addr  = ev_f2[15:0];
            cfg_wdata = ev_f3;
          end
          EV_LOCK:    tbl_lock  = ev_f1[0];
          EV_CLEAR:   tbl_clear = 1'b1;
          EV_R_START: r_start   = 1'b1;
          EV_RESET:   rst       = ev_f1[0];
          EV_END:     end_cycle = ev_cycle;
          default:    $display("tb_gain_delay: unknown event kind %0d", ev_kind);
        endcase
        if (end_cycle < 0)
          next_event();
      end
      if (end_cycle >= 0 && cycle >= end_cycle) begin
        $fwrite(log_file, "END %0d\n", cycle);
        $fclose(log_file);
        $finish;
      end
      if (cycle >= limit) begin
        $fwrite(log_file, "TIMEOUT %0d\n", cycle);
        $fclose(log_file);
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output log
  // --------------------------------------------------------------------------

  // Outputs are logged in reset as well, so that any of them there fails.
  logic [1:0] busy_seen = '0;
  logic       rst_logged = 1'b1;

  always @(negedge clk) begin
    if (rst_q != rst_logged)
      $fwrite(log_file, "X %0d %0d\n", cycle, rst_q);
    rst_logged = rst_q;
    if (gain_valid)
      $fwrite(log_file, "G %0d %0d %0d %0d %0d 0x%04h 0x%04h 0x%04h 0x%04h\n", cycle, gain_first,
              gain_elem, gain_sample, gain_token, gain_data[0], gain_data[1], gain_data[2], gain_data[3]);
    if (dsum_valid)
      $fwrite(log_file, "D %0d %0d %0d %0d 0x%068h\n", cycle, dsum_sector, dsum_sample, dsum_token, dsum_data);
    for (int unit = 0; unit < 2; unit++) begin
      if (cfg_ack[unit])
        $fwrite(log_file, "A %0d %0d 0x%08h %0d\n", unit, cycle, cfg_rdata[unit], cfg_status[unit]);
      else if (cfg_rdata[unit] != '0 || cfg_status[unit] != '0)
        $fwrite(log_file, "Z %0d %0d 0x%08h %0d\n", unit, cycle, cfg_rdata[unit], cfg_status[unit]);
      if (swap_busy[unit] != busy_seen[unit])
        $fwrite(log_file, "W %0d %0d %0d\n", unit, cycle, swap_busy[unit]);
    end
    busy_seen = swap_busy;
    if (r_wr_en)
      $fwrite(log_file, "R %0d %0d %0d %0d\n", cycle, r_wr_k, r_wr_s, r_wr_data);
    if (r_done)
      $fwrite(log_file, "RD %0d\n", cycle);

    // Delay copy writes
    if (u_delay.u_bank.copy_write)
      $fwrite(log_file, "C %0d %0d\n", cycle, u_delay.u_bank.copy_index);
  end

endmodule
