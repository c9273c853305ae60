# ============================================================================
# dsp_front.mk
# Lint and out-of-context timing of gain, delay and corner turn
# ============================================================================

DSP_FRONT_BUILD := $(BUILD)/dsp_front
DSP_FRONT_PKG   := rtl/fls_pkg.sv
GAIN_TAPER_SRC  := rtl/dsp_mult18.sv rtl/table_bank.sv rtl/gain_taper.sv
GAIN_TAPER_SIM  := sim/ecp5/MULT18X18D.v
DELAY_SUM_SRC   := rtl/table_bank.sv rtl/delay_sum_bank.sv rtl/delay_sum.sv
CORNER_TURN_SRC := rtl/dsp_mult18.sv rtl/table_bank.sv rtl/bram_sdp.sv rtl/corner_turn_fifo.sv rtl/corner_turn.sv
CORNER_TURN_SIM := sim/ecp5/MULT18X18D.v sim/ecp5/DP16KD.v
DSP_FRONT_SRC   := $(DSP_FRONT_PKG) $(sort $(GAIN_TAPER_SRC) $(DELAY_SUM_SRC) $(CORNER_TURN_SRC))

LINT_TARGETS   += lint-dsp-front
TEST_TARGETS   += lint-dsp-front
RESULT_TARGETS += ooc-gain-taper ooc-delay-sum ooc-corner-turn

.PHONY: lint-dsp-front ooc-gain-taper ooc-delay-sum ooc-corner-turn

# ============================================================================
# Lint
# ============================================================================

# The shared package holds sizes for every unit, and the primitive models hold
# every primitive option, so their unused parameters are waived.
lint-dsp-front: $(DSP_FRONT_SRC) $(CORNER_TURN_SIM)
	mkdir -p $(DSP_FRONT_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/fls_pkg.sv"\nlint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"\nlint_off -rule UNUSEDSIGNAL -file "*/DP16KD.v"\n' > $(DSP_FRONT_BUILD)/lint.vlt
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl --top-module gain_taper $(DSP_FRONT_BUILD)/lint.vlt $(DSP_FRONT_PKG) $(GAIN_TAPER_SRC) $(GAIN_TAPER_SIM)
	verilator --lint-only -Wall -Irtl --top-module delay_sum $(DSP_FRONT_BUILD)/lint.vlt $(DSP_FRONT_PKG) $(DELAY_SUM_SRC)
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl --top-module corner_turn $(DSP_FRONT_BUILD)/lint.vlt $(DSP_FRONT_PKG) $(CORNER_TURN_SRC) $(CORNER_TURN_SIM)
	verilator --lint-only -Wall --timescale 1ps/1ps -Irtl --top-module corner_turn -GNUM_BINS=22 $(DSP_FRONT_BUILD)/lint.vlt $(DSP_FRONT_PKG) $(CORNER_TURN_SRC) $(CORNER_TURN_SIM)
	iverilog -g2012 -s gain_taper -s delay_sum -s corner_turn -o $(DSP_FRONT_BUILD)/lint.vvp $(DSP_FRONT_SRC) $(CORNER_TURN_SIM)
	iverilog -g2012 -s corner_turn -Pcorner_turn.NUM_BINS=22 -o $(DSP_FRONT_BUILD)/lint22.vvp $(DSP_FRONT_PKG) $(CORNER_TURN_SRC) $(CORNER_TURN_SIM)

# ============================================================================
# Out-of-context timing at 133 MHz
# ============================================================================

OOC_DEVICE := --85k --package CABGA554 --speed 7 --out-of-context
OOC_FREQ   := 133
OOC_SEED   ?= 1

# The multiplier model is read as a black box, and its localparams are unset
# again because synth_ecp5 rejects them as cell parameters.
ooc-gain-taper: $(DSP_FRONT_PKG) $(GAIN_TAPER_SRC) $(GAIN_TAPER_SIM)
	mkdir -p $(DSP_FRONT_BUILD)/ooc_gain_taper
	TMPDIR=/tmp yosys -q -l $(DSP_FRONT_BUILD)/ooc_gain_taper/synth.log \
	  -p "read_slang -D SYNTHESIS --blackboxed-module MULT18X18D $^ --top gain_taper; \
	      hierarchy -top gain_taper; \
	      setparam -unset IN_A_REG -unset IN_B_REG -unset PIPE_REG -unset OUT_REG t:MULT18X18D; \
	      scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top gain_taper -json $(DSP_FRONT_BUILD)/ooc_gain_taper/gain_taper.json"
	flow/abc_check.sh $(DSP_FRONT_BUILD)/ooc_gain_taper/synth.log $(DSP_FRONT_BUILD)/ooc_gain_taper/gain_taper.json
	nextpnr-ecp5 $(OOC_DEVICE) --freq $(OOC_FREQ) --seed $(OOC_SEED) \
	  --json $(DSP_FRONT_BUILD)/ooc_gain_taper/gain_taper.json \
	  --report $(DSP_FRONT_BUILD)/ooc_gain_taper/report.json \
	  --log $(DSP_FRONT_BUILD)/ooc_gain_taper/pnr.log
	sed -n '/Device utilisation/,/^$$/p' $(DSP_FRONT_BUILD)/ooc_gain_taper/pnr.log | grep -v ' 0/'
	grep "Max frequency" $(DSP_FRONT_BUILD)/ooc_gain_taper/pnr.log | tail -1 | grep -q PASS

ooc-delay-sum: $(DSP_FRONT_PKG) $(DELAY_SUM_SRC)
	mkdir -p $(DSP_FRONT_BUILD)/ooc_delay_sum
	TMPDIR=/tmp yosys -q -l $(DSP_FRONT_BUILD)/ooc_delay_sum/synth.log \
	  -p "read_slang -D SYNTHESIS $^; scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top delay_sum -json $(DSP_FRONT_BUILD)/ooc_delay_sum/delay_sum.json"
	flow/abc_check.sh $(DSP_FRONT_BUILD)/ooc_delay_sum/synth.log $(DSP_FRONT_BUILD)/ooc_delay_sum/delay_sum.json
	nextpnr-ecp5 $(OOC_DEVICE) --freq $(OOC_FREQ) --seed $(OOC_SEED) \
	  --json $(DSP_FRONT_BUILD)/ooc_delay_sum/delay_sum.json \
	  --report $(DSP_FRONT_BUILD)/ooc_delay_sum/report.json \
	  --log $(DSP_FRONT_BUILD)/ooc_delay_sum/pnr.log
	sed -n '/Device utilisation/,/^$$/p' $(DSP_FRONT_BUILD)/ooc_delay_sum/pnr.log | grep -v ' 0/'
	grep "Max frequency" $(DSP_FRONT_BUILD)/ooc_delay_sum/pnr.log | tail -1 | grep -q PASS

ooc-corner-turn: $(DSP_FRONT_PKG) $(CORNER_TURN_SRC) $(CORNER_TURN_SIM)
	mkdir -p $(DSP_FRONT_BUILD)/ooc_corner_turn
	TMPDIR=/tmp yosys -q -l $(DSP_FRONT_BUILD)/ooc_corner_turn/synth.log \
	  -p "read_slang -D SYNTHESIS --blackboxed-module MULT18X18D --blackboxed-module DP16KD $^ --top corner_turn; \
	      hierarchy -top corner_turn; \
	      setparam -unset IN_A_REG -unset IN_B_REG -unset PIPE_REG -unset OUT_REG t:MULT18X18D; \
	      setparam -unset WIDTH -unset LOW -unset OUT_REG t:DP16KD; \
	      scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -top corner_turn -json $(DSP_FRONT_BUILD)/ooc_corner_turn/corner_turn.json"
	flow/abc_check.sh $(DSP_FRONT_BUILD)/ooc_corner_turn/synth.log $(DSP_FRONT_BUILD)/ooc_corner_turn/corner_turn.json
	nextpnr-ecp5 $(OOC_DEVICE) --freq $(OOC_FREQ) --seed $(OOC_SEED) \
	  --json $(DSP_FRONT_BUILD)/ooc_corner_turn/corner_turn.json \
	  --report $(DSP_FRONT_BUILD)/ooc_corner_turn/report.json \
	  --log $(DSP_FRONT_BUILD)/ooc_corner_turn/pnr.log
	sed -n '/Device utilisation/,/^$$/p' $(DSP_FRONT_BUILD)/ooc_corner_turn/pnr.log | grep -v ' 0/'
	grep "Max frequency" $(DSP_FRONT_BUILD)/ooc_corner_turn/pnr.log | tail -1 | grep -q PASS
