# ============================================================================
# top.mk
# Top-level testbench against the bit-exact model
# ============================================================================

TOP_BUILD := $(BUILD)/top
TOP_PKGS  := rtl/fls_pkg.sv rtl/eth_pkg.sv
TOP_RTL   := $(TOP_PKGS) $(filter-out $(TOP_PKGS),$(sort $(wildcard rtl/*.sv)))
TOP_SIM   := $(sort $(wildcard sim/ecp5/*.v))
TOP_TB    := tb/top/fe_board_model.sv tb/top/rgmii_phy_model.sv tb/top/spi_flash_model.sv tb/top/tb_top.sv
TOP_RW    := tb/unit/common/rw_check.sv tb/unit/common/rw_bind_delay_sum.sv \
             tb/unit/common/rw_bind_corner_turn.sv tb/unit/common/rw_bind_beam_chain.sv \
             tb/unit/common/rw_bind_fft.sv tb/unit/common/rw_bind_line_assembly.sv \
             tb/unit/common/rw_bind_reg_engine.sv tb/unit/gain_delay/rw_bind_tables.sv
# Checkers bound in every case: 62 on the unit memories and 36 on the gain and
# delay tables
TOP_RW_COUNT := 98
TOP_TB    += $(TOP_RW)
TOP_CASES_CI  := top_sectors top_board_phases top_ci_stress
TOP_CASES_ALL := $(patsubst tests/cases/%.json,%,$(sort $(wildcard tests/cases/top_*.json)))

TOP_FAULT_CASES := top_board_phases top_sound_speed top_commit_busy top_reset top_relock top_phy_reset \
                   top_arp_icmp top_mdio top_ping_external top_power_strong top_complex_bins \
                   top_ci_stress top_reset_proc

TEST_TARGETS   += test-top
RESULT_TARGETS += test-top-all top-faults

.PHONY: test-top test-top-all top-build top-faults

top-build: $(TOP_BUILD)/obj/Vtb_top

# ---- Two images: shortened tap observation, and the real one for the full-scan cases ----
TOP_VERILATOR = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -o Vtb_top -j 3 -CFLAGS -O1

$(TOP_BUILD)/obj/Vtb_top: $(TOP_RTL) $(TOP_SIM) $(TOP_TB) mk/top.mk
	mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/obj $(TOP_RTL) $(TOP_SIM) $(TOP_TB) \
	    > $(TOP_BUILD)/build.log 2>&1 || (tail -30 $(TOP_BUILD)/build.log; exit 1)

$(TOP_BUILD)/obj_full/Vtb_top: $(TOP_RTL) $(TOP_SIM) $(TOP_TB) mk/top.mk
	mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) -GLINK_OBSERVE_CYCLES=1280 -GLINK_PASS_FRAMES=30 --Mdir $(TOP_BUILD)/obj_full \
	    $(TOP_RTL) $(TOP_SIM) $(TOP_TB) > $(TOP_BUILD)/build_full.log 2>&1 \
	    || (tail -30 $(TOP_BUILD)/build_full.log; exit 1)

# ---- One case: stimulus, simulation, comparison ----
define top_case
	rm -rf $(TOP_BUILD)/$*
	$(PYTHON) tb/top/scenario.py $< $(TOP_BUILD)/$*
	cd $(CURDIR) && $(1) $$(cat $(TOP_BUILD)/$*/plusargs.txt) \
	    > $(TOP_BUILD)/$*/sim.log 2>&1 || (tail -20 $(TOP_BUILD)/$*/sim.log; exit 1)
	$(PYTHON) tb/top/compare.py $(TOP_BUILD)/$* | tee $(TOP_BUILD)/$*/compare.log
	@grep -q "^1 passed, 0 failed" $(TOP_BUILD)/$*/compare.log || (rm -f $@; exit 1)
	$(PYTHON) tb/unit/common/rw_summary.py --log $(TOP_BUILD)/$*/sim.log --count $(TOP_RW_COUNT) || (rm -f $@; exit 1)
endef

TOP_CASE_DEPS := tb/top/scenario.py tb/top/compare.py tb/top/hostnet.py host/flsctl.py model/flsmodel/settings.py

TOP_CASES_FULLSCAN := top_relock_fullscan top_link_loss

$(TOP_CASES_FULLSCAN:%=$(TOP_BUILD)/%/result.json): $(TOP_BUILD)/%/result.json: tests/cases/%.json \
    $(TOP_BUILD)/obj_full/Vtb_top $(TOP_CASE_DEPS)
	$(call top_case,$(TOP_BUILD)/obj_full/Vtb_top)

$(TOP_BUILD)/%/result.json: tests/cases/%.json $(TOP_BUILD)/obj/Vtb_top $(TOP_CASE_DEPS)
	$(call top_case,$(TOP_BUILD)/obj/Vtb_top)

test-top: $(foreach case,$(TOP_CASES_CI),$(TOP_BUILD)/$(case)/result.json)

test-top-all: $(foreach case,$(TOP_CASES_ALL),$(TOP_BUILD)/$(case)/result.json)

# ---- Late board frames at several link-clock phases ----
# Variants of top_late_board whose board 1 ends its frames at each end time
# and bit-grid start below. Every end up to 15 sample periods must be read.
TOP_LATE_ENDS   := 14.9,15.0,15.2,15.4
TOP_LATE_STARTS := 2500,5000,7500,10000
RESULT_TARGETS += top-late-sweep
.PHONY: top-late-sweep

top-late-sweep: $(TOP_BUILD)/obj/Vtb_top tests/cases/top_late_board.json tb/top/late_sweep.py $(TOP_CASE_DEPS)
	rm -rf $(TOP_BUILD)/late_sweep
	$(PYTHON) tb/top/late_sweep.py --case tests/cases/top_late_board.json --sim $(TOP_BUILD)/obj/Vtb_top \
	    --out $(TOP_BUILD)/late_sweep --ends $(TOP_LATE_ENDS) --starts $(TOP_LATE_STARTS) --jobs 4 \
	    | tee $(TOP_BUILD)/late_sweep.txt
	@grep -q "^late_sweep: PASS" $(TOP_BUILD)/late_sweep.txt

# ---- Planted faults in copies of finished cases ----
top-faults: $(foreach case,$(TOP_FAULT_CASES),$(TOP_BUILD)/$(case)/result.json) tb/top/check_faults.py
	$(PYTHON) tb/top/check_faults.py $(TOP_BUILD)

# ---- Monitor branches seen to fail ----
# Each plant corrupts one monitor's view in the second hop of top_sectors
# (+monitor_plant in tb_top). The run must stop with that monitor's message;
# a run that passes, or stops on anything else, fails the target.
TOP_MONITOR_PLANTS := lost_hop:'lost, a hop was still pending' wrong_half:'read half' \
                      busy_long:'longer than the 2560 cycles of a hop' busy_short:'items expected'
RESULT_TARGETS += top-monitor-plant
.PHONY: top-monitor-plant

top-monitor-plant: $(TOP_BUILD)/obj/Vtb_top tests/cases/top_sectors.json $(TOP_CASE_DEPS)
	@status=0; for plant in $(TOP_MONITOR_PLANTS); do \
	  name=$${plant%%:*}; text=$${plant#*:}; dir=$(TOP_BUILD)/monitor_plant/$$name; \
	  rm -rf $$dir; $(PYTHON) tb/top/scenario.py tests/cases/top_sectors.json $$dir > /dev/null || exit 1; \
	  if $(TOP_BUILD)/obj/Vtb_top $$(cat $$dir/plusargs.txt) +monitor_plant=$$name > $$dir/sim.log 2>&1; then \
	    echo "$$name: NOT caught, the run passed"; status=1; \
	  elif grep -q "^tb_top: .*$$text" $$dir/sim.log && grep -q "^tb_top: FAILED" $$dir/sim.log; then \
	    echo "$$name: caught ($$(grep -m1 "^tb_top: .*$$text" $$dir/sim.log))"; \
	  else \
	    echo "$$name: ERROR, the run stopped without the monitor's message ($$dir/sim.log)"; status=1; \
	  fi; \
	done; exit $$status
