# ============================================================================
# unit_regs.mk
# Unit testbench of the register engine, commit and ping
# ============================================================================

UNIT_REGS_BUILD ?= $(BUILD)/unit_regs
UNIT_REGS_RTL   ?= rtl
UNIT_REGS_SRC   := $(addprefix $(UNIT_REGS_RTL)/,fls_pkg.sv sync_bit.sv reg_engine.sv table_ctrl.sv ping_seq.sv)
UNIT_REGS_TB    := tb/unit/regs/tb_regs_unit.sv
UNIT_REGS_RW    := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_reg_engine.sv

# The C++ is built without optimisation, which halves the build time and
# still runs the whole sequence in about 20 s.
UNIT_REGS_VLT   := verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style \
                   -CFLAGS -O0

TEST_TARGETS += test-unit-regs
RESULT_TARGETS += faults-unit-regs

.PHONY: test-unit-regs faults-unit-regs

# ============================================================================
# Testbench run
# ============================================================================

# The simulation exit code is not used. The checker reads its summary and
# fails on a missing summary, so a crash or time-out is a failure.
test-unit-regs:
	mkdir -p $(UNIT_REGS_BUILD)
	$(UNIT_REGS_VLT) --top-module tb_regs_unit -Mdir $(UNIT_REGS_BUILD)/obj -o tb_regs_unit \
	  $(UNIT_REGS_SRC) $(UNIT_REGS_TB) $(UNIT_REGS_RW) > $(UNIT_REGS_BUILD)/build.log
	rm -f $(UNIT_REGS_BUILD)/sim.log $(UNIT_REGS_BUILD)/run.log
	-timeout 300 $(UNIT_REGS_BUILD)/obj/tb_regs_unit +log=$(UNIT_REGS_BUILD)/sim.log > $(UNIT_REGS_BUILD)/run.log
	$(PYTHON) tb/unit/regs/regs_check.py --log $(UNIT_REGS_BUILD)/sim.log --run $(UNIT_REGS_BUILD)/run.log
	$(PYTHON) tb/unit/common/rw_summary.py --log $(UNIT_REGS_BUILD)/run.log --count 1

# ============================================================================
# Planted faults, outside CI
# ============================================================================

faults-unit-regs:
	mkdir -p $(UNIT_REGS_BUILD)/faults
	$(PYTHON) tb/unit/regs/regs_faults.py --out $(UNIT_REGS_BUILD)/faults --jobs 6 \
	  > $(UNIT_REGS_BUILD)/faults/summary.txt; status=$$?; cat $(UNIT_REGS_BUILD)/faults/summary.txt; exit $$status
