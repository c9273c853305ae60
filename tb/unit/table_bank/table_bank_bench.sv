// ============================================================================
// table_bank_bench.sv
// One table_bank against its cycle-rule model
// ============================================================================

`timescale 1ns / 1ps

module table_bank_bench #(
  parameter string NAME          = "gain",
  parameter int    INDEX_W       = 5,
  parameter int    COPY_WORDS    = 32,
  parameter int    CLEAR_W       = 6,
  parameter int    CLEAR_WORDS   = 64,
  parameter int    DATA_W        = 18,
  parameter bit    DATA_SIGNED   = 1'b1,
  parameter int    READ_LATENCY  = 2,
  parameter int    COPY_LATENCY  = 1,
  parameter bit    WRITE_LANDING = 1'b0,
  parameter bit    HOLD          = 1'b0,
  parameter int    RANDOM_CYCLES = 6000,
  parameter int    SEED          = 1
) (
  input  logic clk,
  output logic done,
  output int   failures
);

  localparam int RING    = 64;
  localparam int ENTRIES = 1 << INDEX_W;
  localparam int WORDS   = 1 << CLEAR_W;

  // ==========================================================================
  // Stimulus signals
  // ==========================================================================

  logic               rst         = 1'b1;
  logic               host_read   = 1'b0;
  logic               host_write  = 1'b0;
  logic [INDEX_W-1:0] host_index  = '0;
  logic               host_bad    = 1'b0;
  logic [DATA_W-1:0]  read_data   = '0;
  logic               tbl_lock    = 1'b0;
  logic               tbl_clear   = 1'b0;
  logic [INDEX_W-1:0] idle_index  = '0;
  logic               aux_hold    = 1'b0;
  bit                 hold_enable = 1'b1;
  int                 hold_run    = 0;
  logic [15:0]        swap_plan   = '0;
  logic [15:0]        copy_plan   = '0;

  logic               swap;
  logic               swap_next;
  logic               copy_start;

  assign swap       = swap_plan[0];
  assign swap_next  = swap_plan[1];
  assign copy_start = copy_plan[0];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic [1:0]         cfg_status;
  logic               swap_busy;
  logic               active_bank;
  logic               active_next;
  logic               copy_active;
  logic               aux_copy;
  logic               aux_bank;
  logic [INDEX_W-1:0] aux_index;
  logic               aux_copy_next;
  logic               aux_bank_next;
  logic [INDEX_W-1:0] aux_index_next;
  logic               copy_write;
  logic [INDEX_W-1:0] copy_index;
  logic               clear_write;
  logic [CLEAR_W-1:0] clear_index;
  logic               clear_write_next;
  logic [CLEAR_W-1:0] clear_index_next;
  logic               host_accept;
  logic               host_accept_next;
  logic [INDEX_W-1:0] write_index;

  table_bank #(
    .INDEX_W       (INDEX_W),
    .COPY_WORDS    (COPY_WORDS),
    .CLEAR_W       (CLEAR_W),
    .CLEAR_WORDS   (CLEAR_WORDS),
    .DATA_W        (DATA_W),
    .DATA_SIGNED   (DATA_SIGNED),
    .READ_LATENCY  (READ_LATENCY),
    .COPY_LATENCY  (COPY_LATENCY),
    .WRITE_LANDING (WRITE_LANDING)
  ) dut (
    .clk, .rst,
    .host_read, .host_write, .host_index, .host_bad, .read_data,
    .cfg_ack, .cfg_rdata, .cfg_status,
    .tbl_lock, .tbl_clear, .swap_busy,
    .swap, .swap_next, .copy_start, .active_bank, .active_next,
    .aux_hold, .idle_index, .copy_active, .aux_copy, .aux_bank, .aux_index,
    .aux_copy_next, .aux_bank_next, .aux_index_next,
    .copy_write, .copy_index, .clear_write, .clear_index,
    .clear_write_next, .clear_index_next,
    .host_accept, .host_accept_next, .write_index
  );

  // ==========================================================================
  // Failure log
  // ==========================================================================

  int cycle  = 0;
  int checks = 0;

  initial failures = 0;

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      failures++;
      if (failures <= 12)
        $display("table_bank %s: FAIL cycle %0d %s is %0d, expected %0d", NAME, cycle, what, got, want);
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    expect_equal(what, condition, 1);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each bench keeps its own xorshift state, drawn from one process only, so
  // that Verilator and Icarus run the same traffic.
  int unsigned random_state = 32'h9E37_79B9 ^ SEED;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Reference model of the cycle rules
  // ==========================================================================

  typedef enum logic [1:0] {AUX_NONE, AUX_HOST, AUX_COPY, AUX_IDLE} aux_kind_t;

  // Registered state as the rules define it
  logic               model_active          = 1'b0;
  logic               model_copy_active     = 1'b0;
  int                 model_entry           = 0;
  logic               model_clear_on        = 1'b0;
  int                 model_clear_index     = 0;
  logic               model_landing         = 1'b0;
  logic               model_write_pending   = 1'b0;
  logic               model_write_lock      = 1'b0;
  logic               model_write_bad       = 1'b0;
  int                 model_write_index     = 0;
  aux_kind_t          model_aux_kind        = AUX_NONE;
  int                 model_aux_index       = 0;
  logic               model_read_wait       = 1'b0;
  int                 model_read_index      = 0;

  // Scheduled events by cycle modulo RING
  bit                 ring_copy_write [RING];
  int                 ring_copy_index [RING];
  bit                 ring_read_take  [RING];
  bit                 ring_ack        [RING];
  logic [1:0]         ring_status     [RING];
  logic [31:0]        ring_rdata      [RING];

  // _next outputs of the previous cycle
  logic               last_valid      = 1'b0;
  logic               last_aux_copy;
  logic               last_aux_bank;
  logic [INDEX_W-1:0] last_aux_index;
  logic               last_clear_write;
  logic [CLEAR_W-1:0] last_clear_index;
  logic               last_host_accept;
  logic               last_active;

  // Event counts
  int writes_accepted = 0;
  int writes_rejected = 0;
  int writes_bad      = 0;
  int reads_answered  = 0;
  int copy_writes     = 0;
  int clear_writes    = 0;
  int holds           = 0;
  int reads_waited    = 0;
  int port_holds      = 0;
  int reads_met       = 0;
  int waits_met       = 0;
  int copy_held       = 0;
  int resets          = 0;

  function automatic logic [31:0] extend(logic [DATA_W-1:0] value);
    logic [31:0] wide;
    wide = 32'(value);
    if (DATA_SIGNED && DATA_W < 32 && value[DATA_W-1])
      wide = wide | ~((32'd1 << DATA_W) - 32'd1);
    return wide;
  endfunction

  initial begin
    for (int k = 0; k < RING; k++) begin
      ring_copy_write[k] = 1'b0;
      ring_read_take[k]  = 1'b0;
      ring_ack[k]        = 1'b0;
    end
  end

  always @(negedge clk) begin : model
    int  now;
    bit  busy;
    bit  accept;
    bit  issue;
    bit  pending;
    bit  copy_now;
    bit  read_now;
    bit  read_meets;
    int  read_index;

    now = cycle % RING;
    copy_now = ring_copy_write[now];

    // Expected outputs in this cycle
    pending = 1'b0;
    for (int k = 0; k <= COPY_LATENCY + 1; k++)
      pending |= ring_copy_write[(cycle + k) % RING];
    busy = model_copy_active || pending || model_clear_on || (WRITE_LANDING && model_landing);
    accept = model_write_pending && !model_write_lock && !busy && !swap && !model_write_bad;

    expect_equal("active_bank", active_bank, model_active);
    expect_equal("active_next", active_next, rst ? 1'b0 : model_active ^ swap);
    expect_equal("copy_active", copy_active, model_copy_active);
    expect_equal("swap_busy", swap_busy, busy);
    expect_equal("aux_copy", aux_copy, model_aux_kind == AUX_COPY);
    case (model_aux_kind)
      AUX_HOST, AUX_IDLE: begin
        expect_equal("aux_bank (shadow)", aux_bank, !model_active);
        expect_equal("aux_index", aux_index, model_aux_index);
      end
      AUX_COPY: begin
        expect_equal("aux_bank (active)", aux_bank, model_active);
        expect_equal("aux_index (copy)", aux_index, model_aux_index);
      end
      default: ;
    endcase
    expect_equal("copy_write", copy_write, ring_copy_write[now]);
    if (model_aux_kind == AUX_HOST && ring_copy_write[now] && ring_copy_index[now] == model_aux_index)
      expect_true("host read apart from the copy write of its entry", 1'b0);
    if (ring_copy_write[now])
      expect_equal("copy_index", copy_index, ring_copy_index[now]);
    expect_equal("clear_write", clear_write, model_clear_on);
    if (model_clear_on)
      expect_equal("clear_index", clear_index, model_clear_index);
    expect_equal("host_accept", host_accept, accept);
    if (model_write_pending)
      expect_equal("write_index", write_index, model_write_index);
    expect_equal("cfg_ack", cfg_ack, ring_ack[now]);
    if (ring_ack[now]) begin
      expect_equal("cfg_status", cfg_status, ring_status[now]);
      expect_equal("cfg_rdata", cfg_rdata, ring_rdata[now]);
    end

    // Outputs named _next against this cycle
    if (last_valid) begin
      expect_equal("aux_copy_next", last_aux_copy, aux_copy);
      expect_equal("aux_bank_next", last_aux_bank, aux_bank);
      expect_equal("aux_index_next", last_aux_index, aux_index);
      expect_equal("clear_write_next", last_clear_write, clear_write);
      if (clear_write)
        expect_equal("clear_index_next", last_clear_index, clear_index);
      expect_equal("host_accept_next", last_host_accept, host_accept);
      expect_equal("active_next of the last cycle", last_active, active_bank);
    end
    last_valid       = 1'b1;
    last_aux_copy    = aux_copy_next;
    last_aux_bank    = aux_bank_next;
    last_aux_index   = aux_index_next;
    last_clear_write = clear_write_next;
    last_clear_index = clear_index_next;
    last_host_accept = host_accept_next;
    last_active      = active_next;

    // Event counts
    if (accept)
      writes_accepted++;
    else if (model_write_pending && !model_write_bad)
      writes_rejected++;
    if (model_write_pending && model_write_bad)
      writes_bad++;
    if (copy_now)
      copy_writes++;
    if (model_clear_on)
      clear_writes++;

    // Next state, with a read that meets aux_hold or the copy write of its
    // entry waiting for the port
    read_index = model_read_wait ? model_read_index : host_index;
    read_meets = ring_copy_write[(cycle + 1) % RING] && ring_copy_index[(cycle + 1) % RING] == read_index;
    read_now   = (host_read || model_read_wait) && !aux_hold && !read_meets;
    if ((host_read || model_read_wait) && read_meets && !rst) begin
      reads_met++;
      if (model_read_wait)
        waits_met++;
    end
    issue = model_copy_active && !read_now && !aux_hold && !tbl_clear && !model_clear_on;
    if (model_copy_active && read_now)
      holds++;
    if (model_copy_active && aux_hold)
      port_holds++;
    if (model_read_wait && read_now)
      reads_waited++;

    // Held copy cycles since the last copy_start
    if (copy_start && !rst && !tbl_clear && !model_clear_on)
      copy_held = 0;
    else if (model_copy_active && (read_now || aux_hold))
      copy_held++;

    if (rst) begin
      resets += (model_active || model_copy_active || model_clear_on) ? 1 : 0;
      model_active        = 1'b0;
      model_copy_active   = 1'b0;
      model_entry         = 0;
      model_clear_on      = 1'b0;
      model_clear_index   = 0;
      model_landing       = 1'b0;
      model_write_pending = 1'b0;
      model_read_wait     = 1'b0;
      model_aux_kind      = AUX_NONE;
      for (int k = 0; k < RING; k++) begin
        ring_copy_write[k] = 1'b0;
        ring_read_take[k]  = 1'b0;
        ring_ack[k]        = 1'b0;
      end
    end else begin
      ring_copy_write[now] = 1'b0;
      ring_ack[now]        = 1'b0;

      // Write answer two cycles after the decision
      if (model_write_pending) begin
        ring_ack[(cycle + 2) % RING]    = 1'b1;
        ring_rdata[(cycle + 2) % RING]  = 32'd0;
        ring_status[(cycle + 2) % RING] = (model_write_lock || busy || swap) ? 2'd1 :
                                          model_write_bad ? 2'd3 : 2'd0;
      end
      model_write_pending = host_write;
      model_write_lock    = tbl_lock;
      model_write_bad     = host_bad;
      model_write_index   = host_index;

      // Read data taken, answered a cycle later
      if (ring_read_take[now]) begin
        ring_ack[(cycle + 1) % RING]    = 1'b1;
        ring_rdata[(cycle + 1) % RING]  = extend(read_data);
        ring_status[(cycle + 1) % RING] = 2'd0;
        reads_answered++;
      end
      ring_read_take[now] = 1'b0;
      if (read_now)
        ring_read_take[(cycle + READ_LATENCY) % RING] = 1'b1;
      if (host_read)
        model_read_index = host_index;
      model_read_wait = (host_read || model_read_wait) && (aux_hold || read_meets);

      // Aux port owner of the next cycle
      if (read_now) begin
        model_aux_kind  = AUX_HOST;
        model_aux_index = read_index;
      end else if (issue) begin
        model_aux_kind  = AUX_COPY;
        model_aux_index = model_entry;
        ring_copy_write[(cycle + 1 + COPY_LATENCY) % RING] = 1'b1;
        ring_copy_index[(cycle + 1 + COPY_LATENCY) % RING] = model_entry;
      end else if (!model_copy_active) begin
        model_aux_kind  = AUX_IDLE;
        model_aux_index = idle_index;
      end else begin
        model_aux_kind  = AUX_NONE;
      end

      model_landing = copy_now || model_clear_on;

      // Copy-back, stopped by a clear even in the cycle of copy_start
      if (tbl_clear || model_clear_on) begin
        model_copy_active = 1'b0;
      end else if (copy_start) begin
        model_copy_active = 1'b1;
        model_entry       = 0;
      end else if (issue) begin
        if (model_entry == COPY_WORDS - 1)
          model_copy_active = 1'b0;
        model_entry++;
      end

      // Clear
      if (tbl_clear) begin
        model_clear_on    = 1'b1;
        model_clear_index = 0;
      end else if (model_clear_on) begin
        if (model_clear_index == CLEAR_WORDS - 1)
          model_clear_on = 1'b0;
        model_clear_index++;
      end

      model_active = model_active ^ swap;
    end
  end

  // ==========================================================================
  // Owner memory
  // ==========================================================================

  // Word b * COPY_WORDS + e holds entry e of bank b, and the clear address is
  // the word itself.
  logic [DATA_W-1:0]  memory [WORDS];
  logic [DATA_W-1:0]  aux_history [RING];
  logic [DATA_W-1:0]  write_data     = '0;
  logic               landing_copy   = 1'b0;
  logic               landing_clear  = 1'b0;
  int                 landing_word   = 0;
  int                 landing_clear_word = 0;
  logic [DATA_W-1:0]  landing_data   = '0;
  bit                 clear_clean    = 1'b0;
  bit                 clear_watch    = 1'b0;

  function automatic int word_of(logic bank, int index);
    return bank * COPY_WORDS + index;
  endfunction

  initial
    for (int w = 0; w < WORDS; w++)
      memory[w] = DATA_W'((w + 1) * 32'h9E37_79B1 ^ SEED);

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin : owner_memory
    int                slot;
    logic [DATA_W-1:0] copied;

    slot = cycle % RING;
    if (aux_index < COPY_WORDS)
      aux_history[slot] = memory[word_of(aux_bank, aux_index)];
    else
      aux_history[slot] = DATA_W'(aux_index * 37 + 5);
    copied = aux_history[(cycle + RING - COPY_LATENCY) % RING];

    if (WRITE_LANDING) begin
      if (landing_copy)
        memory[landing_word] = landing_data;
      if (landing_clear)
        memory[landing_clear_word] = '0;
      if (landing_copy && clear_watch)
        clear_clean = 1'b0;
      landing_copy       = copy_write;
      landing_word       = word_of(!active_bank, copy_index);
      landing_data       = copied;
      landing_clear      = clear_write;
      landing_clear_word = clear_index;
    end else begin
      if (copy_write)
        memory[word_of(!active_bank, copy_index)] = copied;
      if (clear_write)
        memory[clear_index] = '0;
      if (copy_write && clear_watch)
        clear_clean = 1'b0;
    end

    if (host_accept && write_index < COPY_WORDS) begin
      memory[word_of(!active_bank, write_index)] = write_data;
      if (clear_watch)
        clear_clean = 1'b0;
    end

    read_data <= aux_history[(cycle + RING + 2 - READ_LATENCY) % RING];
  end

  // ==========================================================================
  // Memory checks after a copy-back and a clear
  // ==========================================================================

  bit copy_watch       = 1'b0;
  bit copy_clean       = 1'b0;
  int copy_started     = 0;
  int copy_last_write  = 0;
  int bank_checks      = 0;
  int clear_checks     = 0;
  int length_checks    = 0;

  always @(negedge clk) begin : memory_checks
    if (copy_write)
      copy_last_write = cycle;

    // Copy-back result
    if (copy_watch && cycle > copy_started && !swap_busy) begin
      if (copy_clean) begin
        bank_checks++;
        for (int e = 0; e < COPY_WORDS; e++)
          expect_equal($sformatf("bank 1 entry %0d after copy-back", e),
                       memory[word_of(1'b1, e)], memory[word_of(1'b0, e)]);
        length_checks++;
        expect_equal("cycles from copy_start to last copy_write",
                     copy_last_write - copy_started, COPY_WORDS + 1 + COPY_LATENCY + copy_held);
      end
      copy_watch = 1'b0;
    end
    if (rst || tbl_clear || clear_write || (swap && !copy_start))
      copy_clean = 1'b0;
    if (copy_start && !rst && !tbl_clear && !clear_write) begin
      copy_watch   = 1'b1;
      copy_clean   = 1'b1;
      copy_started = cycle;
    end

    // Clear result
    if (clear_watch && !tbl_clear && !clear_write && !swap_busy) begin
      if (clear_clean) begin
        clear_checks++;
        for (int w = 0; w < 2 * COPY_WORDS; w++)
          expect_equal($sformatf("word %0d after clear", w), memory[w], 0);
      end
      clear_watch = 1'b0;
    end
    if (rst)
      clear_watch = 1'b0;
    else if (tbl_clear) begin
      clear_watch = 1'b1;
      clear_clean = 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic tick();
    @(posedge clk);
    #1;
    host_read  = 1'b0;
    host_write = 1'b0;
    host_bad   = 1'b0;
    tbl_clear  = 1'b0;
    swap_plan  = swap_plan >> 1;
    copy_plan  = copy_plan >> 1;
    idle_index = INDEX_W'(draw());
    host_index = INDEX_W'(draw());

    // Holds come in runs of up to three cycles, as a head fetch would
    // leave the port
    if (HOLD && hold_enable && !rst && hold_run < 3 && draw() % 100 < 15) begin
      aux_hold = 1'b1;
      hold_run++;
    end else begin
      aux_hold = 1'b0;
      hold_run = 0;
    end
  endtask

  task automatic plan_swap(int delay, bit with_copy);
    swap_plan[delay] = 1'b1;
    copy_plan[delay] = with_copy;
  endtask

  task automatic write_entry(int index, bit bad = 1'b0);
    host_write = 1'b1;
    host_index = INDEX_W'(index);
    host_bad   = bad;
    write_data = DATA_W'(draw());
    repeat (4) tick();
  endtask

  task automatic read_entry(int index);
    host_read  = 1'b1;
    host_index = INDEX_W'(index);
    repeat (READ_LATENCY + 2 + (HOLD ? 4 : 0)) tick();
  endtask

  task automatic wait_idle();
    int waited = 0;
    tick();
    while ((swap_busy || swap_plan != 0 || copy_plan != 0) && waited < 4 * (CLEAR_WORDS + COPY_WORDS)) begin
      tick();
      waited++;
    end
    expect_true("swap_busy falls", !swap_busy);
    tick();
  endtask

  task automatic clear_tables();
    tbl_clear = 1'b1;
    wait_idle();
  endtask

  initial begin : stimulus
    int  free_at;
    int  quiet_until;
    int  delay;
    bit  after_reset;

    done = 1'b0;
    if (READ_LATENCY < 2 || COPY_LATENCY < 1 || CLEAR_WORDS < 2 * COPY_WORDS ||
        COPY_LATENCY + 2 > 15 || READ_LATENCY + 2 > RING) begin
      $display("table_bank %s: FAIL parameters outside what the bench models", NAME);
      failures++;
    end

    // Reset, an access in its first cycle after, and the clear
    repeat (3) tick();
    rst = 1'b0;
    write_entry(1);
    clear_tables();

    // Every entry written and read back
    for (int e = 0; e < COPY_WORDS; e++)
      write_entry(e);
    for (int e = 0; e < COPY_WORDS; e++)
      read_entry(e);

    // Out-of-range data and entries beyond the table
    write_entry(COPY_WORDS - 1, 1'b1);
    write_entry(ENTRIES - 1);
    read_entry(ENTRIES - 1);

    // Table lock in the request cycle and next to it
    tbl_lock = 1'b1;
    write_entry(2);
    write_entry(3, 1'b1);
    read_entry(2);
    tbl_lock = 1'b0;
    host_write = 1'b1;
    host_index = INDEX_W'(4);
    write_data = DATA_W'(draw());
    tick();
    tbl_lock = 1'b1;
    tick();
    tbl_lock = 1'b0;
    repeat (3) tick();
    tbl_lock = 1'b1;
    tick();
    tbl_lock = 1'b0;
    write_entry(5);

    // Swap and full copy-back
    plan_swap(1, 1'b1);
    wait_idle();
    read_entry(0);
    read_entry(COPY_WORDS - 1);

    // Host reads and writes during a copy-back
    plan_swap(1, 1'b1);
    tick();
    for (int k = 0; k < COPY_WORDS / 4 + 2; k++) begin
      read_entry(k % COPY_WORDS);
      write_entry((k * 5) % COPY_WORDS);
    end
    wait_idle();

    // Writes next to a swap
    plan_swap(1, 1'b1);
    tick();
    write_entry(6);
    wait_idle();
    plan_swap(1, 1'b1);
    write_entry(7);
    wait_idle();
    plan_swap(2, 1'b1);
    write_entry(8);
    wait_idle();
    plan_swap(1, 1'b0);
    tick();
    write_entry(9);
    wait_idle();
    plan_swap(1, 1'b1);
    wait_idle();

    // Back-to-back swaps and a restart
    plan_swap(1, 1'b1);
    plan_swap(2, 1'b1);
    plan_swap(3, 1'b1);
    wait_idle();
    plan_swap(1, 1'b1);
    plan_swap(7, 1'b1);
    wait_idle();
    plan_swap(1, 1'b1);
    copy_plan[9] = 1'b1;
    wait_idle();

    // Read in the swap cycle and a read every cycle of the aux port. Holds
    // stay off, because a read that waits must be the only one outstanding.
    hold_enable = 1'b0;
    tick();
    plan_swap(1, 1'b1);
    tick();
    host_read  = 1'b1;
    host_index = INDEX_W'(1);
    tick();
    for (int k = 0; k < 3 * COPY_WORDS; k++) begin
      host_read  = (k % 3 != 2);
      host_index = INDEX_W'(draw());
      tick();
    end
    wait_idle();
    hold_enable = 1'b1;

    // Reads that meet the copy write of their entry, the first right after
    // copy_start. A read issued in cycle s + 1 + e + COPY_LATENCY after the
    // swap would take the aux port as entry e is written.
    hold_enable = 1'b0;
    for (int e = 0; e < 3; e++) begin
      plan_swap(1, 1'b1);
      tick();
      repeat (1 + e + COPY_LATENCY) tick();
      read_entry(e);
      wait_idle();
    end

    // A met read that then waits for aux_hold, and one the other way round
    if (HOLD) begin
      plan_swap(1, 1'b1);
      tick();
      repeat (2 + COPY_LATENCY) tick();
      host_read  = 1'b1;
      host_index = INDEX_W'(1);
      tick();
      aux_hold = 1'b1;
      repeat (READ_LATENCY + 4) tick();
      wait_idle();

      plan_swap(1, 1'b1);
      tick();
      repeat (1 + COPY_LATENCY) tick();
      host_read  = 1'b1;
      host_index = INDEX_W'(1);
      aux_hold   = 1'b1;
      repeat (READ_LATENCY + 4) tick();
      wait_idle();
    end
    hold_enable = 1'b1;

    // Clear during a copy-back, host access and a restart during the clear
    plan_swap(1, 1'b1);
    repeat (6) tick();
    tbl_clear = 1'b1;
    tick();
    read_entry(1);
    write_entry(2);
    repeat (5) tick();
    tbl_clear = 1'b1;
    wait_idle();

    // Copy starts that meet a clear
    tbl_clear = 1'b1;
    copy_plan[0] = 1'b1;
    tick();
    copy_plan[3] = 1'b1;
    repeat (5) tick();
    wait_idle();

    // Reset in the middle of a copy-back
    for (int e = 0; e < COPY_WORDS; e++)
      write_entry(e);
    plan_swap(1, 1'b1);
    repeat (9) tick();
    rst = 1'b1;
    tick();
    rst = 1'b0;
    read_entry(0);
    write_entry(1);
    clear_tables();

    // Reset during a clear and with answers in flight
    tbl_clear = 1'b1;
    repeat (10) tick();
    rst = 1'b1;
    repeat (2) tick();
    rst = 1'b0;
    write_entry(2);
    host_write = 1'b1;
    host_index = INDEX_W'(3);
    tick();
    rst = 1'b1;
    tick();
    rst = 1'b0;
    host_read  = 1'b1;
    host_index = INDEX_W'(3);
    tick();
    rst = 1'b1;
    tick();
    rst = 1'b0;
    repeat (READ_LATENCY + 2) tick();
    clear_tables();

    // Random traffic
    free_at     = 0;
    quiet_until = 0;
    after_reset = 1'b0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      if (rst) begin
        rst = (draw() % 3 == 0);
        after_reset = !rst;
      end else if (draw() % 1000 < 2) begin
        rst = 1'b1;
      end

      if (!rst) begin
        if (after_reset || (cycle >= free_at && draw() % 100 < 40)) begin
          host_index = (draw() % 8 == 0) ? INDEX_W'(draw()) : INDEX_W'(draw() % COPY_WORDS);
          if (draw() % 100 < 55) begin
            host_write = 1'b1;
            host_bad   = (draw() % 10 == 0);
            write_data = DATA_W'(draw());
            free_at    = cycle + 4;
          end else begin
            host_read  = 1'b1;
            free_at    = cycle + READ_LATENCY + 2 + (HOLD ? 4 : 0);
          end
          after_reset = 1'b0;
        end

        if (draw() % 100 < 4)
          tbl_lock = !tbl_lock;

        if (cycle >= quiet_until && draw() % 1000 < 10) begin
          delay = 1 + draw() % 3;
          plan_swap(delay, draw() % 8 != 0);
        end else if (cycle >= quiet_until && draw() % 1000 < 2) begin
          copy_plan[1 + draw() % 3] = 1'b1;
        end else if (swap_plan == 0 && copy_plan == 0 && draw() % 1000 < 3) begin
          tbl_clear   = 1'b1;
          quiet_until = cycle + CLEAR_WORDS + 2;
        end
      end
      tick();
    end
    rst      = 1'b0;
    tbl_lock = 1'b0;
    clear_tables();

    // Every kind of event must have been seen
    expect_true("writes accepted",    writes_accepted > 20);
    expect_true("writes rejected",    writes_rejected > 5);
    expect_true("writes out of range", writes_bad > 2);
    expect_true("reads answered",     reads_answered > 20);
    expect_true("copy reads held",    holds > 5);
    expect_true("copy-back compares", bank_checks >= 5);
    expect_true("copy lengths",       length_checks >= 3);
    expect_true("clear compares",     clear_checks >= 3);
    expect_true("resets in traffic",  resets >= 2);
    expect_true("reads met a copy write", reads_met >= 3);
    if (HOLD) begin
      expect_true("reads held",        reads_waited > 10);
      expect_true("held reads met a copy write", COPY_LATENCY < 2 || waits_met >= 1);
      expect_true("copy reads held by the owner", port_holds > 5);
    end

    $display("table_bank %s: %0d cycles, %0d checks, %0d failed", NAME, cycle, checks, failures);
    $display("table_bank %s: writes %0d accepted %0d rejected %0d out of range, %0d reads, %0d holds",
             NAME, writes_accepted, writes_rejected, writes_bad, reads_answered, holds);
    $display("table_bank %s: %0d reads waited for the port, %0d copy reads held by aux_hold",
             NAME, reads_waited, port_holds);
    $display("table_bank %s: %0d reads met a copy write, %0d of them after a wait",
             NAME, reads_met, waits_met);
    $display("table_bank %s: %0d copy writes, %0d clear writes, %0d copy-backs, %0d clears compared, %0d resets",
             NAME, copy_writes, clear_writes, bank_checks, clear_checks, resets);
    done = 1'b1;
  end

endmodule
