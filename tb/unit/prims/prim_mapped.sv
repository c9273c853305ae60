// ============================================================================
// prim_mapped.sv
// Memories and multipliers for Yosys to map
// ============================================================================

// ============================================================================
// Simple dual-port RAM, byte writes of 9 bits
// ============================================================================

module mapped_ram #(
  parameter int WIDTH  = 18,
  parameter int ADDR_W = 10,
  parameter int BYTES  = 1
) (
  input  logic              clk,
  input  logic [BYTES-1:0]  wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  localparam int BYTE_W = WIDTH / BYTES;

  (* ram_style = "block" *) logic [WIDTH-1:0] mem [1 << ADDR_W];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BYTES; b++)
      if (wr_en[b]) mem[wr_addr][b * BYTE_W +: BYTE_W] <= wr_data[b * BYTE_W +: BYTE_W];
    rd_data <= mem[rd_addr];
  end

endmodule

// ============================================================================
// ROM from initial values
// ============================================================================

module mapped_rom #(
  parameter int WIDTH  = 18,
  parameter int ADDR_W = 10
) (
  input  logic              clk,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  (* rom_style = "block" *) logic [WIDTH-1:0] mem [1 << ADDR_W];

  initial
    for (int i = 0; i < (1 << ADDR_W); i++)
      mem[i] = WIDTH'((64'(i) * 64'h9E3779B97F4A7C15) >> 17);

  always_ff @(posedge clk) rd_data <= mem[rd_addr];

endmodule

// ============================================================================
// Registered multiplier
// ============================================================================

module mapped_mult #(
  parameter int A_W    = 18,
  parameter int B_W    = 18,
  parameter bit SIGNED = 1
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   p
);

  logic [A_W+B_W-1:0] product;

  if (SIGNED) begin : g_signed
    assign product = $signed(a) * $signed(b);
  end else begin : g_unsigned
    assign product = a * b;
  end

  always_ff @(posedge clk) p <= product;

endmodule

// ============================================================================
// Set under test
// ============================================================================

module prim_mapped (
  input  logic         clk,
  input  logic [63:0]  stim_a,
  input  logic [63:0]  stim_b,
  input  logic [3:0]   stim_we,
  output logic [299:0] result
);

  // Read and write addresses come from separate stimulus words, and the
  // testbench keeps them apart whenever a write is enabled.
  mapped_ram #(.WIDTH(1),  .ADDR_W(14)) ram_1  (.clk, .wr_en(stim_we[0]),   .wr_addr(stim_a[13:0]),
    .wr_data(stim_b[63]),    .rd_addr(stim_b[13:0]), .rd_data(result[0]));
  mapped_ram #(.WIDTH(2),  .ADDR_W(13)) ram_2  (.clk, .wr_en(stim_we[0]),   .wr_addr(stim_a[12:0]),
    .wr_data(stim_b[63:62]), .rd_addr(stim_b[12:0]), .rd_data(result[2:1]));
  mapped_ram #(.WIDTH(4),  .ADDR_W(12)) ram_4  (.clk, .wr_en(stim_we[0]),   .wr_addr(stim_a[11:0]),
    .wr_data(stim_b[63:60]), .rd_addr(stim_b[11:0]), .rd_data(result[6:3]));
  mapped_ram #(.WIDTH(9),  .ADDR_W(11)) ram_9  (.clk, .wr_en(stim_we[0]),   .wr_addr(stim_a[10:0]),
    .wr_data(stim_b[63:55]), .rd_addr(stim_b[10:0]), .rd_data(result[15:7]));
  mapped_ram #(.WIDTH(18), .ADDR_W(10), .BYTES(2)) ram_18 (.clk, .wr_en(stim_we[1:0]), .wr_addr(stim_a[9:0]),
    .wr_data(stim_b[63:46]), .rd_addr(stim_b[9:0]), .rd_data(result[33:16]));
  mapped_ram #(.WIDTH(36), .ADDR_W(9),  .BYTES(4)) ram_36 (.clk, .wr_en(stim_we),      .wr_addr(stim_a[8:0]),
    .wr_data({stim_a[63:46], stim_b[63:46]}), .rd_addr(stim_b[8:0]), .rd_data(result[69:34]));

  mapped_rom #(.WIDTH(18), .ADDR_W(10)) rom_18 (.clk, .rd_addr(stim_a[25:16]), .rd_data(result[87:70]));
  mapped_rom #(.WIDTH(36), .ADDR_W(9))  rom_36 (.clk, .rd_addr(stim_a[24:16]), .rd_data(result[123:88]));

  mapped_mult #(.A_W(18), .B_W(18), .SIGNED(1)) mult_s18 (.clk, .a(stim_a[45:28]), .b(stim_b[45:28]),
    .p(result[159:124]));
  mapped_mult #(.A_W(18), .B_W(18), .SIGNED(0)) mult_u18 (.clk, .a(stim_a[45:28]), .b(stim_b[27:10]),
    .p(result[195:160]));
  mapped_mult #(.A_W(25), .B_W(18), .SIGNED(1)) mult_s25 (.clk, .a(stim_a[62:38]), .b(stim_b[35:18]),
    .p(result[238:196]));
  mapped_mult #(.A_W(30), .B_W(30), .SIGNED(1)) mult_s30 (.clk, .a(stim_a[59:30]), .b(stim_b[59:30]),
    .p(result[298:239]));
  assign result[299] = 1'b0;

endmodule
