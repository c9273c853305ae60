# ============================================================================
# link.mk
# Lint and out-of-context run of the front-end link receiver
# ============================================================================

LINK_BUILD  := $(BUILD)/link
LINK_MODELS := sim/ecp5/DP16KD.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v
LINK_CORE   := rtl/fls_pkg.sv rtl/sync_bit.sv rtl/sync_gray.sv rtl/link_decoder.sv \
               rtl/link_lane.sv rtl/bram_sdp.sv rtl/link_core.sv
LINK_RTL    := $(LINK_CORE) rtl/sync_reset.sv rtl/link_io.sv rtl/link_rx.sv \
               rtl/link_align_read.sv rtl/link_manager.sv rtl/timebase.sv
LINK_TOPS   := link_rx link_core link_align_read link_manager timebase \
               sync_bit sync_gray sync_reset

LINT_TARGETS   += lint-link
TEST_TARGETS   += lint-link
RESULT_TARGETS += ooc-link

.PHONY: lint-link ooc-link stat-link

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Package constants are shared by every unit, the primitive models keep the
# vendor parameter list, and the delay model's per-edge wait is a run-time value.
$(LINK_BUILD)/lint.vlt: mk/link.mk
	mkdir -p $(LINK_BUILD)
	printf '`verilator_config\n%s\n%s\n%s\n%s\n' \
	  'lint_off -rule UNUSEDPARAM -file "*fls_pkg.sv"' \
	  'lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/DP16KD.v"' \
	  'lint_off -rule ZERODLY -file "*sim/ecp5/DELAYF.v"' > $@

lint-link: $(LINK_BUILD)/lint.vlt
	set -e; for top in $(LINK_TOPS); do \
	  verilator --lint-only -Wall --timing --timescale 1ps/1ps $(LINK_BUILD)/lint.vlt \
	    $(LINK_RTL) $(LINK_MODELS) --top-module $$top; \
	done
	set -e; for top in $(LINK_TOPS); do \
	  iverilog -g2012 -s $$top -o $(LINK_BUILD)/$$top.vvp $(LINK_RTL) $(LINK_MODELS); \
	done
	@echo "lint-link: passed"

# ----------------------------------------------------------------------------
# Out-of-context place and route at 133 MHz
# ----------------------------------------------------------------------------

# DELAYF and IDDRX2F must sit on pads, which an out-of-context run has none
# of, so the receiver is timed from the gearing outputs onward. The second
# run puts one receiver beside the alignment reader, which times the read
# address and read data registers between them, and the third times the link
# manager. nextpnr exits with an error when a clock misses 133 MHz.
LINK_OOC      := $(LINK_BUILD)/ooc
# The block RAM model is read as a black box, and its localparams are unset
# again because synth_ecp5 rejects them as cell parameters.
LINK_DP16KD_UNSET := setparam -unset WIDTH -unset LOW -unset OUT_REG t:DP16KD;
LINK_OOC_SEED ?= 1
LINK_READ_OOC := $(LINK_OOC)/link_read_ooc
LINK_MGR_OOC  := $(LINK_OOC)/link_manager

ooc-link:
	mkdir -p $(LINK_OOC) $(LINK_READ_OOC) $(LINK_MGR_OOC)
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/yosys.log \
	  -p "read_slang --blackboxed-module DP16KD sim/ecp5/DP16KD.v --top link_core $(LINK_CORE); $(LINK_DP16KD_UNSET) scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top link_core -json $(LINK_OOC)/link_core.json; tee -q -o $(LINK_OOC)/stat.txt stat"
	flow/abc_check.sh $(LINK_OOC)/yosys.log $(LINK_OOC)/link_core.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(LINK_OOC)/link_core.json --freq 133 --seed $(LINK_OOC_SEED) \
	  --report $(LINK_OOC)/report.json -l $(LINK_OOC)/nextpnr.log
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:" $(LINK_OOC)/nextpnr.log | tail -6

	TMPDIR=/tmp yosys -q -l $(LINK_READ_OOC)/yosys.log \
	  -p "read_slang --blackboxed-module DP16KD sim/ecp5/DP16KD.v --top link_read_ooc $(LINK_CORE) rtl/link_align_read.sv flow/demo/link_read_ooc.sv; $(LINK_DP16KD_UNSET) scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top link_read_ooc -json $(LINK_READ_OOC)/link_read_ooc.json; tee -q -o $(LINK_READ_OOC)/stat.txt stat"
	flow/abc_check.sh $(LINK_READ_OOC)/yosys.log $(LINK_READ_OOC)/link_read_ooc.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(LINK_READ_OOC)/link_read_ooc.json --freq 133 --seed $(LINK_OOC_SEED) \
	  --report $(LINK_READ_OOC)/report.json -l $(LINK_READ_OOC)/nextpnr.log
	grep -E "Max frequency" $(LINK_READ_OOC)/nextpnr.log | tail -2

	TMPDIR=/tmp yosys -q -l $(LINK_MGR_OOC)/yosys.log \
	  -p "read_slang --top link_manager rtl/link_manager.sv; scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top link_manager -json $(LINK_MGR_OOC)/link_manager.json; tee -q -o $(LINK_MGR_OOC)/stat.txt stat"
	flow/abc_check.sh $(LINK_MGR_OOC)/yosys.log $(LINK_MGR_OOC)/link_manager.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(LINK_MGR_OOC)/link_manager.json --freq 133 --seed $(LINK_OOC_SEED) \
	  --report $(LINK_MGR_OOC)/report.json -l $(LINK_MGR_OOC)/nextpnr.log
	grep -E "Max frequency" $(LINK_MGR_OOC)/nextpnr.log | tail -1

# ----------------------------------------------------------------------------
# Cell counts per module
# ----------------------------------------------------------------------------

# Wide-function muxes are off and the hierarchy is kept, so every function of
# one board receiver and of the alignment reader shows as LUT4 and CCU2C in
# its own module. link_io holds only I/O primitives and is left out.
LINK_STAT := $(LINK_BUILD)/stat

stat-link:
	mkdir -p $(LINK_STAT)
	TMPDIR=/tmp yosys -q -l $(LINK_STAT)/board.log \
	  -p "read_slang --blackboxed-module DP16KD sim/ecp5/DP16KD.v --keep-hierarchy --top link_board $(LINK_CORE) rtl/sync_reset.sv rtl/link_manager.sv flow/demo/link_board.sv; $(LINK_DP16KD_UNSET) \
	      scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -nowidelut -noflatten -top link_board; tee -q -o $(LINK_STAT)/board.txt stat"
	flow/abc_check.sh $(LINK_STAT)/board.log $(LINK_STAT)/no_netlist
	TMPDIR=/tmp yosys -q -l $(LINK_STAT)/align_read.log \
	  -p "read_slang --top link_align_read rtl/fls_pkg.sv rtl/link_align_read.sv; \
	      scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -nowidelut -top link_align_read; tee -q -o $(LINK_STAT)/align_read.txt stat"
	flow/abc_check.sh $(LINK_STAT)/align_read.log $(LINK_STAT)/no_netlist
	grep -E "^=== |^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$" $(LINK_STAT)/board.txt $(LINK_STAT)/align_read.txt
