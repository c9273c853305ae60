# ============================================================================
# unit_front.mk
# Unit testbenches of the FFT, gain, delay and corner turn
# ============================================================================

UNIT_FRONT_BUILD   := $(BUILD)/unit_front
UNIT_FRONT_RTL     ?= rtl
UNIT_FRONT_SIMARGS ?=
UNIT_FRONT_TIME    := timeout 300
UNIT_FRONT_VLT     := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_FRONT_RW      := $(PYTHON) tb/unit/common/rw_summary.py

TEST_TARGETS += test-unit-fft test-unit-gain-delay test-unit-corner-turn
RESULT_TARGETS += faults-unit-front

.PHONY: test-unit-fft test-unit-gain-delay test-unit-corner-turn

# ============================================================================
# FFT unit
# ============================================================================

UNIT_FFT_BUILD := $(UNIT_FRONT_BUILD)/fft
UNIT_FFT_RTL   := $(addprefix $(UNIT_FRONT_RTL)/,fls_pkg.sv dsp_mult18.sv fft_delay.sv fft_butterfly.sv \
                  fft_twiddle.sv fft_window.sv bram_sdp.sv fft_frame_buffer.sv table_bank.sv fft_first_bin.sv \
                  fft_separate.sv fft_unit.sv) sim/ecp5/MULT18X18D.v sim/ecp5/DP16KD.v
UNIT_FFT_RW    := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_fft.sv
UNIT_FFT_RW_COUNT := 12

test-unit-fft:
	mkdir -p $(UNIT_FFT_BUILD)
	$(PYTHON) tb/unit/fft/fft_vectors.py gen --case tests/cases/fft_unit.json --out $(UNIT_FFT_BUILD)
	$(UNIT_FRONT_VLT) --top-module tb_fft_unit -Mdir $(UNIT_FFT_BUILD)/obj -o tb_fft_unit \
	  $(UNIT_FFT_RTL) tb/unit/fft/tb_fft_unit.sv $(UNIT_FFT_RW) > $(UNIT_FFT_BUILD)/build.log
	rm -f $(UNIT_FFT_BUILD)/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_FFT_BUILD)/obj/tb_fft_unit +stim=$(UNIT_FFT_BUILD)/stimulus.txt \
	  +log=$(UNIT_FFT_BUILD)/sim.log $(UNIT_FRONT_SIMARGS) > $(UNIT_FFT_BUILD)/run.log
	$(PYTHON) tb/unit/fft/fft_vectors.py check --out $(UNIT_FFT_BUILD) --log $(UNIT_FFT_BUILD)/sim.log
	$(UNIT_FRONT_RW) --log $(UNIT_FFT_BUILD)/run.log --count $(UNIT_FFT_RW_COUNT)

# ============================================================================
# Gain and delay-and-sum
# ============================================================================

UNIT_GD_BUILD := $(UNIT_FRONT_BUILD)/gain_delay
UNIT_GD_RTL   := $(addprefix $(UNIT_FRONT_RTL)/,fls_pkg.sv dsp_mult18.sv table_bank.sv gain_taper.sv \
                 delay_sum_bank.sv delay_sum.sv) sim/ecp5/MULT18X18D.v
UNIT_GD_RW    := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_delay_sum.sv \
                 tb/unit/gain_delay/rw_bind_tables.sv
UNIT_GD_RW_COUNT := 68

.PHONY: build-unit-gain-delay

# Verilator skips the build when no input has changed.
build-unit-gain-delay:
	mkdir -p $(UNIT_GD_BUILD)
	$(UNIT_FRONT_VLT) --top-module tb_gain_delay -Mdir $(UNIT_GD_BUILD)/obj -o tb_gain_delay \
	  $(UNIT_GD_RTL) tb/unit/gain_delay/tb_gain_delay.sv $(UNIT_GD_RW) > $(UNIT_GD_BUILD)/build.log

# Both stages are linted with -Wall before they are simulated. The second case
# writes its tables before the restart, so delays meet the bank age.
test-unit-gain-delay: build-unit-gain-delay
	mkdir -p $(UNIT_GD_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/fls_pkg.sv"\nlint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"\n' > $(UNIT_GD_BUILD)/lint.vlt
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module gain_taper $(UNIT_GD_BUILD)/lint.vlt $(UNIT_GD_RTL)
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module delay_sum $(UNIT_GD_BUILD)/lint.vlt $(UNIT_GD_RTL)
	$(PYTHON) tb/unit/gain_delay/gain_delay_vectors.py gen --case tests/cases/gain_delay.json --out $(UNIT_GD_BUILD)
	rm -f $(UNIT_GD_BUILD)/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_GD_BUILD)/obj/tb_gain_delay +stim=$(UNIT_GD_BUILD)/stimulus.txt \
	  +log=$(UNIT_GD_BUILD)/sim.log $(UNIT_FRONT_SIMARGS) > $(UNIT_GD_BUILD)/run.log
	$(PYTHON) tb/unit/gain_delay/gain_delay_vectors.py check --out $(UNIT_GD_BUILD) --log $(UNIT_GD_BUILD)/sim.log
	$(UNIT_FRONT_RW) --log $(UNIT_GD_BUILD)/run.log --count $(UNIT_GD_RW_COUNT)
	mkdir -p $(UNIT_GD_BUILD)/age
	$(PYTHON) tb/unit/gain_delay/gain_delay_vectors.py gen --case tests/cases/gain_delay_age.json --out $(UNIT_GD_BUILD)/age
	rm -f $(UNIT_GD_BUILD)/age/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_GD_BUILD)/obj/tb_gain_delay +stim=$(UNIT_GD_BUILD)/age/stimulus.txt \
	  +log=$(UNIT_GD_BUILD)/age/sim.log $(UNIT_FRONT_SIMARGS) > $(UNIT_GD_BUILD)/age/run.log
	$(PYTHON) tb/unit/gain_delay/gain_delay_vectors.py check --out $(UNIT_GD_BUILD)/age --log $(UNIT_GD_BUILD)/age/sim.log
	$(UNIT_FRONT_RW) --log $(UNIT_GD_BUILD)/age/run.log --count $(UNIT_GD_RW_COUNT)

# ============================================================================
# Delay table reads around the copy-back
# ============================================================================

UNIT_GD_COPY_BUILD := $(UNIT_GD_BUILD)/copy_read
UNIT_GD_COPY_CASE  := tests/cases/gain_delay_copy_read.json
UNIT_GD_COPY       := $(PYTHON) tb/unit/gain_delay/copy_read_vectors.py

RESULT_TARGETS += test-unit-delay-copy-read

.PHONY: test-unit-delay-copy-read

# A first run without the sweep reads gives the copy write of the entry, and
# the second places one read per commit around it. The error limit is raised
# so that a read meeting a write is counted and the answers are still judged.
test-unit-delay-copy-read: build-unit-gain-delay
	mkdir -p $(UNIT_GD_COPY_BUILD)/calibrate
	$(UNIT_GD_COPY) gen --case $(UNIT_GD_COPY_CASE) --out $(UNIT_GD_COPY_BUILD)/calibrate
	rm -f $(UNIT_GD_COPY_BUILD)/calibrate/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_GD_BUILD)/obj/tb_gain_delay +stim=$(UNIT_GD_COPY_BUILD)/calibrate/stimulus.txt \
	  +log=$(UNIT_GD_COPY_BUILD)/calibrate/sim.log $(UNIT_FRONT_SIMARGS) > $(UNIT_GD_COPY_BUILD)/calibrate/run.log
	$(UNIT_FRONT_RW) --log $(UNIT_GD_COPY_BUILD)/calibrate/run.log --count $(UNIT_GD_RW_COUNT)
	$(UNIT_GD_COPY) gen --case $(UNIT_GD_COPY_CASE) --out $(UNIT_GD_COPY_BUILD) \
	  --calibration $(UNIT_GD_COPY_BUILD)/calibrate/sim.log
	rm -f $(UNIT_GD_COPY_BUILD)/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_GD_BUILD)/obj/tb_gain_delay +stim=$(UNIT_GD_COPY_BUILD)/stimulus.txt \
	  +log=$(UNIT_GD_COPY_BUILD)/sim.log +verilator+error+limit+100000 $(UNIT_FRONT_SIMARGS) \
	  > $(UNIT_GD_COPY_BUILD)/run.log 2>&1
	$(UNIT_GD_COPY) check --out $(UNIT_GD_COPY_BUILD) --log $(UNIT_GD_COPY_BUILD)/sim.log
	$(UNIT_FRONT_RW) --log $(UNIT_GD_COPY_BUILD)/run.log --count $(UNIT_GD_RW_COUNT)

# ============================================================================
# Corner turn
# ============================================================================

UNIT_CT_BUILD := $(UNIT_FRONT_BUILD)/corner_turn
UNIT_CT_CASE  ?= tests/cases/corner_turn.json
UNIT_CT_QUEUE ?= tests/cases/corner_turn_queue.json
UNIT_CT_RTL   := $(UNIT_FFT_RTL) $(addprefix $(UNIT_FRONT_RTL)/,corner_turn_fifo.sv corner_turn.sv)
UNIT_CT_RW    := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_corner_turn.sv
UNIT_CT_RW_COUNT := 15

# The overflow hop fires the FIFO assertion on purpose, so the error limit is
# raised. The second case keeps three hop ends in one unit's descriptor queue,
# and the collision summaries come last so that both cases are judged.
test-unit-corner-turn:
	mkdir -p $(UNIT_CT_BUILD)
	$(PYTHON) tb/unit/corner_turn/corner_turn_vectors.py gen --case $(UNIT_CT_CASE) --out $(UNIT_CT_BUILD)
	$(UNIT_FRONT_VLT) --top-module tb_corner_turn -Mdir $(UNIT_CT_BUILD)/obj -o tb_corner_turn \
	  $(UNIT_CT_RTL) tb/unit/corner_turn/tb_corner_turn.sv $(UNIT_CT_RW) > $(UNIT_CT_BUILD)/build.log
	rm -f $(UNIT_CT_BUILD)/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_CT_BUILD)/obj/tb_corner_turn +stim=$(UNIT_CT_BUILD)/stimulus.txt \
	  +log=$(UNIT_CT_BUILD)/sim.log +verilator+error+limit+100000 $(UNIT_FRONT_SIMARGS) \
	  > $(UNIT_CT_BUILD)/run.log 2>&1
	$(PYTHON) tb/unit/corner_turn/corner_turn_vectors.py check --out $(UNIT_CT_BUILD) \
	  --log $(UNIT_CT_BUILD)/sim.log --run-log $(UNIT_CT_BUILD)/run.log
	mkdir -p $(UNIT_CT_BUILD)/queue
	$(PYTHON) tb/unit/corner_turn/corner_turn_vectors.py gen --case $(UNIT_CT_QUEUE) --out $(UNIT_CT_BUILD)/queue
	rm -f $(UNIT_CT_BUILD)/queue/sim.log
	$(UNIT_FRONT_TIME) $(UNIT_CT_BUILD)/obj/tb_corner_turn +stim=$(UNIT_CT_BUILD)/queue/stimulus.txt \
	  +log=$(UNIT_CT_BUILD)/queue/sim.log +verilator+error+limit+100000 $(UNIT_FRONT_SIMARGS) \
	  > $(UNIT_CT_BUILD)/queue/run.log 2>&1
	$(PYTHON) tb/unit/corner_turn/corner_turn_vectors.py check --out $(UNIT_CT_BUILD)/queue \
	  --log $(UNIT_CT_BUILD)/queue/sim.log --run-log $(UNIT_CT_BUILD)/queue/run.log
	$(UNIT_FRONT_RW) --log $(UNIT_CT_BUILD)/run.log --count $(UNIT_CT_RW_COUNT)
	$(UNIT_FRONT_RW) --log $(UNIT_CT_BUILD)/queue/run.log --count $(UNIT_CT_RW_COUNT)

# One unit delivers a short overflow hop, so its FIFO reaches the next hop
# while the others still drain.
TEST_TARGETS += test-unit-corner-turn-uneven

.PHONY: test-unit-corner-turn-uneven

test-unit-corner-turn-uneven:
	$(MAKE) --no-print-directory test-unit-corner-turn UNIT_CT_CASE=tests/cases/corner_turn_uneven.json \
	  UNIT_FRONT_BUILD=$(UNIT_FRONT_BUILD)/uneven

# ============================================================================
# Planted faults
# ============================================================================

# Each fault must make its testbench fail, so this target fails on a miss.
.PHONY: faults-unit-front

faults-unit-front:
	$(PYTHON) tb/unit/fft/unit_faults.py --faults tests/cases/unit_front_faults.json \
	  --rtl $(UNIT_FRONT_RTL) --build $(UNIT_FRONT_BUILD)/faults
