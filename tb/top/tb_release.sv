// ============================================================================
// tb_release.sv
// Top-level testbench wrapper for the coverage build
// ============================================================================

`timescale 1ps/1ps

module tb_release;

  // The instance carries the module's own name, so the absolute paths inside
  // the testbench and the board models resolve unchanged
  tb_top tb_top ();

endmodule
