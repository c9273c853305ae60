// ============================================================================
// bram_netlist.sv
// Block RAM shapes for the netlist pin check
// ============================================================================

// One RAM per DP16KD width, through the wrapper or inferred (INFER), so that
// the two netlists can be compared pin by pin.
module bram_netlist #(
  parameter bit INFER = 1'b0
) (
  input  logic             wr_clk,
  input  logic             rd_clk,
  input  logic [5:0]       wr_en,
  input  logic [5:0][13:0] wr_addr,
  input  logic [5:0][35:0] wr_data,
  input  logic [5:0][13:0] rd_addr,
  output logic [5:0][35:0] rd_data,
  output logic [5:0]       rd_parity
);

  localparam logic [6*12-1:0] SHAPE = {6'd36, 6'd9, 6'd18, 6'd10, 6'd9, 6'd11,
                                       6'd4,  6'd12, 6'd2, 6'd13, 6'd1, 6'd14};

  for (genvar s = 0; s < 6; s++) begin : g_shape
    localparam int W = int'(SHAPE[s*12+6 +: 6]);
    localparam int A = int'(SHAPE[s*12 +: 6]);

    logic [W-1:0] data_out;

    if (INFER) begin : g_inferred
      logic [W-1:0] mem [1 << A];

      always_ff @(posedge wr_clk)
        if (wr_en[s]) mem[wr_addr[s][A-1:0]] <= wr_data[s][W-1:0];

      always_ff @(posedge rd_clk)
        data_out <= mem[rd_addr[s][A-1:0]];
    end else begin : g_wrapper
      bram_sdp #(.WIDTH(W), .ADDR_W(A)) ram (
        .wr_clk,
        .wr_en   (wr_en[s]),
        .wr_addr (wr_addr[s][A-1:0]),
        .wr_data (wr_data[s][W-1:0]),
        .rd_clk,
        .rd_addr (rd_addr[s][A-1:0]),
        .rd_data (data_out)
      );
    end

    // The parity gives the flow's utilization report some LUTs to count
    always_ff @(posedge rd_clk) begin
      rd_data[s]   <= 36'(data_out);
      rd_parity[s] <= ^data_out;
    end
  end

endmodule
