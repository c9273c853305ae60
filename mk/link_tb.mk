# ============================================================================
# link_tb.mk
# Link receiver unit testbench in Verilator
# ============================================================================

LINK_TB_BUILD := $(BUILD)/link_tb
LINK_TB_RTL   := rtl/fls_pkg.sv rtl/timebase.sv rtl/sync_bit.sv rtl/sync_gray.sv rtl/sync_reset.sv \
                 rtl/link_decoder.sv rtl/link_lane.sv rtl/bram_sdp.sv rtl/link_core.sv rtl/link_io.sv rtl/link_rx.sv \
                 rtl/link_manager.sv rtl/link_align_read.sv
LINK_TB_PRIMS := sim/ecp5/DP16KD.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v
LINK_TB_SRC   := tb/unit/link/link_board_model.sv tb/unit/link/tb_link_rx.sv

TEST_TARGETS += test-link-tb

.PHONY: test-link-tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Lint and style warnings are off because the board driver uses run-time delays.
$(LINK_TB_BUILD)/Vtb_link_rx: $(LINK_TB_RTL) $(LINK_TB_PRIMS) $(LINK_TB_SRC) mk/link_tb.mk
	mkdir -p $(LINK_TB_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --top-module tb_link_rx -Mdir $(LINK_TB_BUILD)/obj -o ../Vtb_link_rx \
	  $(LINK_TB_RTL) $(LINK_TB_PRIMS) $(LINK_TB_SRC) > $(LINK_TB_BUILD)/build.log 2>&1 \
	  || (tail -30 $(LINK_TB_BUILD)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The run fails on a FAIL line, on a missing summary or on a nonzero count.
test-link-tb: $(LINK_TB_BUILD)/Vtb_link_rx
	timeout 900 $(LINK_TB_BUILD)/Vtb_link_rx > $(LINK_TB_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(LINK_TB_BUILD)/run.log | grep -v "^- " ; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" $(LINK_TB_BUILD)/run.log
