# ============================================================================
# fft.mk
# Lint and out-of-context timing of the FFT unit
# ============================================================================

FFT_RTL := rtl/fls_pkg.sv \
           rtl/dsp_mult18.sv \
           rtl/fft_delay.sv \
           rtl/fft_butterfly.sv \
           rtl/fft_twiddle.sv \
           rtl/fft_window.sv \
           rtl/bram_sdp.sv \
           rtl/fft_frame_buffer.sv \
           rtl/table_bank.sv \
           rtl/fft_first_bin.sv \
           rtl/fft_separate.sv \
           rtl/fft_unit.sv
FFT_SIM := sim/ecp5/MULT18X18D.v sim/ecp5/DP16KD.v

FFT_BUILD := $(BUILD)/fft

LINT_TARGETS   += lint-fft
TEST_TARGETS   += lint-fft
RESULT_TARGETS += ooc-fft

.PHONY: lint-fft ooc-fft

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# The shared package and the primitive models carry parameters that one unit
# does not use.
$(FFT_BUILD)/lint.vlt: mk/fft.mk | $(BUILD)
	mkdir -p $(FFT_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/fls_pkg.sv"\nlint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"\nlint_off -rule UNUSEDSIGNAL -file "*/DP16KD.v"\n' > $@

lint-fft: $(FFT_RTL) $(FFT_SIM) $(FFT_BUILD)/lint.vlt
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module fft_unit $(FFT_BUILD)/lint.vlt $(FFT_RTL) $(FFT_SIM)
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module fft_unit -GUNIT=2 -GNB=22 $(FFT_BUILD)/lint.vlt $(FFT_RTL) $(FFT_SIM)
	iverilog -g2012 -s fft_unit -o $(FFT_BUILD)/fft_unit.vvp $(FFT_RTL) $(FFT_SIM)

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

FFT_OOC := $(FFT_BUILD)/ooc

# The multiplier model is read as a black box, and its localparams are unset
# again because synth_ecp5 rejects them as cell parameters.
ooc-fft: $(FFT_RTL) $(FFT_SIM) | $(BUILD)
	mkdir -p $(FFT_OOC)
	TMPDIR=/tmp yosys -q -l $(FFT_OOC)/yosys.log \
	    -p "read_slang --blackboxed-module MULT18X18D --blackboxed-module DP16KD $(FFT_SIM) $(FFT_RTL) --top fft_unit; \
	        hierarchy -top fft_unit; \
	        setparam -unset IN_A_REG -unset IN_B_REG -unset PIPE_REG -unset OUT_REG t:MULT18X18D; \
	        setparam -unset WIDTH -unset LOW -unset OUT_REG t:DP16KD; \
	        scratchpad -set abc9.script $(ABC9_SCRIPT); synth_ecp5 -nowidelut -top fft_unit -json $(FFT_OOC)/fft_unit.json; stat"
	flow/abc_check.sh $(FFT_OOC)/yosys.log $(FFT_OOC)/fft_unit.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	    --json $(FFT_OOC)/fft_unit.json --freq 133 \
	    --report $(FFT_OOC)/report.json -l $(FFT_OOC)/nextpnr.log
	grep "Max frequency" $(FFT_OOC)/nextpnr.log | tail -1
