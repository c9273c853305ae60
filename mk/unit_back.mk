# ============================================================================
# unit_back.mk
# Unit testbench of the beam lanes, detection and lines
# ============================================================================

UNIT_BACK_BUILD   ?= $(BUILD)/unit_back
UNIT_BACK_RTL_DIR ?= rtl
UNIT_BACK_CASE    ?= tests/cases/unit_back.json
UNIT_BACK_RTL     := $(addprefix $(UNIT_BACK_RTL_DIR)/,fls_pkg.sv dsp_mult18.sv beam_lane.sv beam_chain.sv \
                     table_bank.sv detect.sv line_assembly.sv beam_unit.sv)
UNIT_BACK_TB      := tb/unit/beam/tb_beam_unit.sv
UNIT_BACK_VECTORS := tb/unit/beam/beam_vectors.py
UNIT_BACK_CHECK   ?=
UNIT_BACK_JOBS    ?= 4
UNIT_BACK_RW      := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_beam_chain.sv \
                     tb/unit/common/rw_bind_line_assembly.sv tb/unit/beam/beam_pending.sv

TEST_TARGETS += test-unit-beam
RESULT_TARGETS += test-unit-beam-copy-read faults-unit-beam

.PHONY: test-unit-beam test-unit-beam-copy-read test-unit-beam-icarus faults-unit-beam

# ============================================================================
# Verilator run
# ============================================================================

test-unit-beam:
	mkdir -p $(UNIT_BACK_BUILD)
	$(PYTHON) $(UNIT_BACK_VECTORS) gen --case $(UNIT_BACK_CASE) --out $(UNIT_BACK_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(UNIT_BACK_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_beam_unit -Mdir $(UNIT_BACK_BUILD)/obj -o tb_beam_unit \
	  $(UNIT_BACK_RTL) sim/ecp5/MULT18X18D.v $(UNIT_BACK_TB) $(UNIT_BACK_RW) > $(UNIT_BACK_BUILD)/build.log
	rm -f $(UNIT_BACK_BUILD)/sim_nb20.log $(UNIT_BACK_BUILD)/sim_nb22.log
	timeout 300 $(UNIT_BACK_BUILD)/obj/tb_beam_unit +dir=$(UNIT_BACK_BUILD) > $(UNIT_BACK_BUILD)/run.log
	$(PYTHON) $(UNIT_BACK_VECTORS) check --out $(UNIT_BACK_BUILD) $(UNIT_BACK_CHECK)
	$(PYTHON) tb/unit/common/rw_summary.py --log $(UNIT_BACK_BUILD)/run.log --count 36
	test "$$(grep -cE '^beam_pending .*: ([2-9]|[1-9][0-9]+) pending starts$$' $(UNIT_BACK_BUILD)/run.log)" = 2 \
	  || { echo "test-unit-beam: FAIL fewer than two hops started from the pending registers"; exit 1; }
	test "$$(grep -cE '^rw_check .*u_rw_sigma.*: [0-9]+ reads [0-9]+ writes [1-9][0-9]* allowed 0 forbidden$$' $(UNIT_BACK_BUILD)/run.log)" = 2 \
	  || { echo "test-unit-beam: FAIL no sigma read met a clear write of its word"; exit 1; }

# ============================================================================
# Sigma read during the copy-back, outside CI
# ============================================================================

# A host read of sigma entry 0 falls in the cycle in which the copy-back
# writes that entry. The sigma owner holds the read one cycle, so the
# collision check stays clean and the answer is the copied entry. On RTL
# without the hold the collision check fails; the error limit is raised so
# that the answer is still compared.
test-unit-beam-copy-read: test-unit-beam
	mkdir -p $(UNIT_BACK_BUILD)/copy_read
	$(PYTHON) $(UNIT_BACK_VECTORS) gen --case $(UNIT_BACK_CASE) --out $(UNIT_BACK_BUILD)/copy_read --copy-read
	rm -f $(UNIT_BACK_BUILD)/copy_read/sim_nb20.log $(UNIT_BACK_BUILD)/copy_read/sim_nb22.log
	timeout 300 $(UNIT_BACK_BUILD)/obj/tb_beam_unit +dir=$(UNIT_BACK_BUILD)/copy_read +verilator+error+limit+100 \
	  > $(UNIT_BACK_BUILD)/copy_read/run.log 2>&1
	$(PYTHON) $(UNIT_BACK_VECTORS) check --out $(UNIT_BACK_BUILD)/copy_read
	$(PYTHON) tb/unit/common/rw_summary.py --log $(UNIT_BACK_BUILD)/copy_read/run.log --count 36

# ============================================================================
# Icarus run, outside CI
# ============================================================================

test-unit-beam-icarus:
	mkdir -p $(UNIT_BACK_BUILD)/icarus
	$(PYTHON) $(UNIT_BACK_VECTORS) gen --case $(UNIT_BACK_CASE) --out $(UNIT_BACK_BUILD)/icarus
	iverilog -g2012 -s tb_beam_unit -o $(UNIT_BACK_BUILD)/icarus/tb_beam_unit.vvp \
	  $(UNIT_BACK_RTL) sim/ecp5/MULT18X18D.v $(UNIT_BACK_TB)
	rm -f $(UNIT_BACK_BUILD)/icarus/sim_nb20.log $(UNIT_BACK_BUILD)/icarus/sim_nb22.log
	vvp -n $(UNIT_BACK_BUILD)/icarus/tb_beam_unit.vvp +dir=$(UNIT_BACK_BUILD)/icarus \
	  > $(UNIT_BACK_BUILD)/icarus/run.log
	$(PYTHON) $(UNIT_BACK_VECTORS) check --out $(UNIT_BACK_BUILD)/icarus $(UNIT_BACK_CHECK)

# ============================================================================
# Planted faults, outside CI
# ============================================================================

# Every fault must add a failure to those of the clean run, or this target fails.
faults-unit-beam:
	$(PYTHON) tb/unit/beam/beam_faults.py --faults tests/cases/unit_back_faults.json \
	  --rtl $(UNIT_BACK_RTL_DIR) --build $(UNIT_BACK_BUILD)/faults --jobs 4
