// ============================================================================
// tb_prim_mapped.sv
// Yosys-mapped netlist against its behavioural source
// ============================================================================

`timescale 1ps / 1ps

module tb_prim_mapped;

  localparam int FILL   = 16384;
  localparam int CYCLES = FILL + 20000;
  localparam int FIELDS = 12;

  // Field names and their low bits in the result word
  function automatic string name(input int field);
    case (field)
      0:  return "ram_1";
      1:  return "ram_2";
      2:  return "ram_4";
      3:  return "ram_9";
      4:  return "ram_18";
      5:  return "ram_36";
      6:  return "rom_18";
      7:  return "rom_36";
      8:  return "mult_s18";
      9:  return "mult_u18";
      10: return "mult_s25";
      default: return "mult_s30";
    endcase
  endfunction

  localparam logic [(FIELDS + 1) * 9 - 1:0] LOWS = {9'd299, 9'd239, 9'd196, 9'd160, 9'd124, 9'd88,
                                                    9'd70, 9'd34, 9'd16, 9'd7, 9'd3, 9'd1, 9'd0};

  function automatic int low(input int field);
    return int'(LOWS[field * 9 +: 9]);
  endfunction

  logic         clk = 1'b0;
  logic [63:0]  stim_a = '0;
  logic [63:0]  stim_b = '0;
  logic [3:0]   stim_we = '0;
  logic [299:0] expected, actual;

  prim_mapped reference (.clk, .stim_a, .stim_b, .stim_we, .result(expected));
  prim_mapped_netlist netlist (.clk, .stim_a, .stim_b, .stim_we, .result(actual));

  always #5000 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Dense, sparse and all-ones words drive the multipliers to their extreme
  // products. The write address never equals the read address in its low
  // nine bits while a write is enabled, which keeps every RAM clear of a
  // read-during-write collision.
  function automatic logic [63:0] word(input int kind);
    logic [63:0] r0, r1, r2;
    r0 = {$urandom, $urandom};
    r1 = {$urandom, $urandom};
    r2 = {$urandom, $urandom};
    case (kind)
      0:       return r0 | r1 | r2;
      1:       return r0 & r1 & r2;
      2:       return '1;
      3:       return '0;
      4:       return {r0[63:46], 18'h20000, r0[27:0]};
      default: return r0;
    endcase
  endfunction

  int cycle = 0;

  always @(posedge clk) begin
    logic [63:0] next_a, next_b;
    next_a = word($urandom_range(0, 11));
    next_b = word($urandom_range(0, 11));
    if (cycle < FILL) begin
      next_a[13:0] = 14'(cycle);
      stim_we <= 4'hF;
    end else begin
      stim_we <= 4'($urandom);
    end
    if (next_a[8:0] == next_b[8:0]) next_b[0] = ~next_b[0];
    stim_a <= next_a;
    stim_b <= next_b;
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Bits that the source leaves unknown (a RAM word not yet written) are not
  // compared.
  int compared [FIELDS];
  int mismatches [FIELDS];

  initial foreach (compared[f]) begin
    compared[f] = 0;
    mismatches[f] = 0;
  end

  always @(negedge clk) begin
    if (cycle > 4)
      for (int f = 0; f < FIELDS; f++) begin
        logic known, differs;
        known = 1'b1;
        differs = 1'b0;
        for (int i = low(f); i < low(f + 1); i++) begin
          if ($isunknown(expected[i])) known = 1'b0;
          else if (actual[i] !== expected[i]) differs = 1'b1;
        end
        if (known) compared[f]++;
        if (differs) begin
          if (mismatches[f] < 5)
            $display("tb_prim_mapped: %s differs in cycle %0d: source %h, netlist %h", name(f), cycle,
                     (expected >> low(f)) & ((300'd1 << (low(f + 1) - low(f))) - 1),
                     (actual >> low(f)) & ((300'd1 << (low(f + 1) - low(f))) - 1));
          mismatches[f]++;
        end
      end
  end

  initial begin
    int failed;
    wait (cycle == CYCLES);
    failed = 0;
    for (int f = 0; f < FIELDS; f++) begin
      $display("tb_prim_mapped: %-9s %6d cycles compared, %6d mismatches", name(f), compared[f], mismatches[f]);
      if (mismatches[f] != 0 || compared[f] < CYCLES - FILL) failed++;
    end
    if (failed != 0) $display("FAIL tb_prim_mapped (%0d of %0d fields)", failed, FIELDS);
    else             $display("PASS tb_prim_mapped");
    $finish;
  end

endmodule
