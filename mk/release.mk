# ============================================================================
# release.mk
# Release checks run outside CI
# ============================================================================

REL_BUILD := $(BUILD)/release
REL_PKGS  := rtl/fls_pkg.sv rtl/eth_pkg.sv
REL_RTL   := $(REL_PKGS) $(filter-out $(REL_PKGS),$(sort $(wildcard rtl/*.sv)))
REL_SIM   := $(sort $(wildcard sim/ecp5/*.v))
REL_CASES := $(patsubst tests/cases/%.json,%,$(sort $(wildcard tests/cases/top_*.json)))

RESULT_TARGETS += coverage full-rate full-rate-plant
.PHONY: coverage coverage-build full-rate full-rate-plant

# ============================================================================
# Line coverage of the RTL over the top-level cases
# ============================================================================

COV_DIR  := $(REL_BUILD)/coverage
COV_BIN  := $(COV_DIR)/obj/Vtb_release
COV_TB   := tb/top/fe_board_model.sv tb/top/rgmii_phy_model.sv tb/top/spi_flash_model.sv \
            tb/top/tb_top.sv tb/top/tb_release.sv tb/unit/common/rw_check.sv \
            tb/unit/common/rw_bind_delay_sum.sv tb/unit/common/rw_bind_corner_turn.sv \
            tb/unit/common/rw_bind_beam_chain.sv tb/unit/common/rw_bind_fft.sv \
            tb/unit/common/rw_bind_line_assembly.sv tb/unit/common/rw_bind_reg_engine.sv \
            tb/unit/gain_delay/rw_bind_tables.sv
# The full tap-scan cases need the build of TOP_CASES_FULLSCAN (mk/top.mk),
# which this file is read before
COV_CASES := $(filter-out top_relock_fullscan top_link_loss,$(REL_CASES))
COV_GOAL  := 90

coverage-build: $(COV_BIN)

$(COV_BIN): $(REL_RTL) $(REL_SIM) $(COV_TB) tb/top/coverage.vlt mk/release.mk
	mkdir -p $(COV_DIR)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --coverage-line --top-module tb_release --Mdir $(COV_DIR)/obj -o Vtb_release -j 3 \
	    -CFLAGS -O1 tb/top/coverage.vlt $(REL_RTL) $(REL_SIM) $(COV_TB) \
	    > $(COV_DIR)/build.log 2>&1 || (tail -30 $(COV_DIR)/build.log; exit 1)

# A case that fails still leaves its coverage and its verdict, and the
# table lists the verdict beside the figures. The collision summary is kept
# as a third verdict line.
$(COV_DIR)/%/coverage.dat: tests/cases/%.json $(COV_BIN) tb/top/scenario.py tb/top/compare.py tb/top/hostnet.py
	rm -rf $(COV_DIR)/$*
	$(PYTHON) tb/top/scenario.py $< $(COV_DIR)/$*
	$(COV_BIN) $$(cat $(COV_DIR)/$*/plusargs.txt) +verilator+coverage+file+$(COV_DIR)/$*/coverage.run \
	    > $(COV_DIR)/$*/sim.log 2>&1; echo "sim $$?" > $(COV_DIR)/$*/verdict.txt
	-$(PYTHON) tb/top/compare.py $(COV_DIR)/$* > $(COV_DIR)/$*/compare.log 2>&1
	tail -1 $(COV_DIR)/$*/compare.log >> $(COV_DIR)/$*/verdict.txt
	-$(PYTHON) tb/unit/common/rw_summary.py --log $(COV_DIR)/$*/sim.log --count $(TOP_RW_COUNT) > $(COV_DIR)/$*/rw.log 2>&1
	tail -1 $(COV_DIR)/$*/rw.log >> $(COV_DIR)/$*/verdict.txt
	test -s $(COV_DIR)/$*/coverage.run
	mv $(COV_DIR)/$*/coverage.run $@

$(COV_DIR)/merged.dat: $(foreach case,$(COV_CASES),$(COV_DIR)/$(case)/coverage.dat)
	verilator_coverage --write $@ $^

coverage: $(COV_DIR)/merged.dat runs/coverage/coverage_table.py
	rm -rf $(COV_DIR)/annotated
	verilator_coverage --annotate-all --annotate $(COV_DIR)/annotated --annotate-min 1 $<
	$(PYTHON) runs/coverage/coverage_table.py --annotated $(COV_DIR)/annotated --rtl rtl \
	    --data $< --cases $(COV_DIR) $(COV_CASES) --goal $(COV_GOAL) --out $(COV_DIR)/coverage_table.md

# ============================================================================
# Full-length rates over one ping
# ============================================================================

# The rate case runs in the coverage build, whose rule keeps a failed case
# for the rate check to report
full-rate: $(COV_DIR)/top_full_ping/coverage.dat runs/full_rate/rates.py
	$(PYTHON) runs/full_rate/rates.py $(COV_DIR)/top_full_ping --out $(REL_BUILD)/full_rate.json

# Copies of the rate run lose one line of the ping, the FIFO report, the
# reuse margin and the lane report of hop 90, and the rate check must reject
# each
full-rate-plant: $(COV_DIR)/top_full_ping/coverage.dat runs/full_rate/rates.py
	rm -rf $(REL_BUILD)/rate_plant
	mkdir -p $(REL_BUILD)/rate_plant
	cp -r $(COV_DIR)/top_full_ping $(REL_BUILD)/rate_plant/line
	awk '!done && $$2 ~ /^.{84}4c4e/ && ++lines == 20 { done = 1; next } { print }' \
	    $(COV_DIR)/top_full_ping/capture.txt > $(REL_BUILD)/rate_plant/line/capture.txt
	! $(PYTHON) runs/full_rate/rates.py $(REL_BUILD)/rate_plant/line --out $(REL_BUILD)/rate_plant/line.json
	grep -q "hops missing" $(REL_BUILD)/rate_plant/line.json
	cp -r $(COV_DIR)/top_full_ping $(REL_BUILD)/rate_plant/fifo
	grep -v "corner-turn FIFO peak" $(COV_DIR)/top_full_ping/sim.log > $(REL_BUILD)/rate_plant/fifo/sim.log
	! $(PYTHON) runs/full_rate/rates.py $(REL_BUILD)/rate_plant/fifo --out $(REL_BUILD)/rate_plant/fifo.json
	grep -q "no corner-turn FIFO peak" $(REL_BUILD)/rate_plant/fifo.json
	cp -r $(COV_DIR)/top_full_ping $(REL_BUILD)/rate_plant/margin
	grep -v "lane buffer reuse margin" $(COV_DIR)/top_full_ping/sim.log > $(REL_BUILD)/rate_plant/margin/sim.log
	! $(PYTHON) runs/full_rate/rates.py $(REL_BUILD)/rate_plant/margin --out $(REL_BUILD)/rate_plant/margin.json
	grep -q "no lane buffer reuse margin" $(REL_BUILD)/rate_plant/margin.json
	cp -r $(COV_DIR)/top_full_ping $(REL_BUILD)/rate_plant/busy
	grep -v "lane hop 90 busy" $(COV_DIR)/top_full_ping/sim.log > $(REL_BUILD)/rate_plant/busy/sim.log
	! $(PYTHON) runs/full_rate/rates.py $(REL_BUILD)/rate_plant/busy --out $(REL_BUILD)/rate_plant/busy.json
	grep -q "no lane busy line for hops \[90\]" $(REL_BUILD)/rate_plant/busy.json
	@echo "full-rate-plant: all four planted faults rejected"

# ============================================================================
# Four-state run in Icarus, power-up to the first line
# ============================================================================

FOUR_DIR  := $(REL_BUILD)/four_state
FOUR_TB   := tb/fourstate/fs_board.sv tb/fourstate/tb_fourstate.sv
FOUR_ARGS := +timeout_ns=600000

RESULT_TARGETS += four-state four-state-plant
.PHONY: four-state four-state-plant

$(FOUR_DIR)/fourstate.vvp: $(REL_RTL) $(REL_SIM) $(FOUR_TB)
	mkdir -p $(FOUR_DIR)
	iverilog -g2012 -s tb_fourstate -o $@ $(REL_RTL) $(REL_SIM) $(FOUR_TB) \
	    2> $(FOUR_DIR)/iverilog.log || (grep -v "constant selects" $(FOUR_DIR)/iverilog.log; exit 1)

four-state: $(FOUR_DIR)/fourstate.vvp
	timeout 3600 vvp -n $< $(FOUR_ARGS) > $(FOUR_DIR)/run.log 2>&1 || (tail -20 $(FOUR_DIR)/run.log; exit 1)
	grep "^FIRST\|^PASS\|^FAIL\|tb_fourstate:" $(FOUR_DIR)/run.log
	grep -q "^PASS tb_fourstate" $(FOUR_DIR)/run.log

# The timebase sync register loses its reset in a copy of the RTL, so
# fe_sync_p is unknown after reset and the run must fail on it. A copy that
# does not build or a run that stops before its verdict is an error (exit 2),
# never a caught fault.
FOUR_PLANT := $(FOUR_DIR)/plant

four-state-plant: $(REL_RTL) $(REL_SIM) $(FOUR_TB)
	rm -rf $(FOUR_PLANT)
	mkdir -p $(FOUR_PLANT)
	cp $(REL_RTL) $(FOUR_PLANT)/
	sed -i '/if (rst) begin/,/end else begin/{/tb_sync   <= 1.b0;/d}' $(FOUR_PLANT)/timebase.sv
	if cmp -s rtl/timebase.sv $(FOUR_PLANT)/timebase.sv; then \
	    echo "four-state-plant: ERROR, the reset of tb_sync was not found"; exit 2; fi
	iverilog -g2012 -s tb_fourstate -o $(FOUR_PLANT)/fourstate.vvp \
	    $(addprefix $(FOUR_PLANT)/,$(notdir $(REL_RTL))) $(REL_SIM) $(FOUR_TB) 2> $(FOUR_PLANT)/iverilog.log \
	    || { grep -v "constant selects" $(FOUR_PLANT)/iverilog.log | head -20; \
	         echo "four-state-plant: ERROR, the planted copy did not build"; exit 2; }
	timeout 3600 vvp -n $(FOUR_PLANT)/fourstate.vvp $(FOUR_ARGS) +stop_at_release > $(FOUR_PLANT)/run.log 2>&1 \
	    || { status=$$?; tail -20 $(FOUR_PLANT)/run.log; \
	         echo "four-state-plant: ERROR, the planted run stopped with exit $$status"; exit 2; }
	grep -q "^tb_fourstate: stopped 200 cycles after reset release" $(FOUR_PLANT)/run.log \
	    || { tail -20 $(FOUR_PLANT)/run.log; echo "four-state-plant: ERROR, the planted run did not reach its end"; exit 2; }
	grep "^FAIL\|unknown" $(FOUR_PLANT)/run.log || true
	grep -q "^FAIL tb_fourstate" $(FOUR_PLANT)/run.log && grep -q "fe_sync_p unknown" $(FOUR_PLANT)/run.log \
	    || { echo "four-state-plant: MISSED, no failure on fe_sync_p"; exit 1; }
	@echo "four-state-plant: planted fault caught on fe_sync_p"

# ============================================================================
# Line coverage of the unit testbenches, reported beside the top level
# ============================================================================

UCOV_DIR := $(REL_BUILD)/unit_coverage
UCOV_VLT := -Wno-fatal -Wno-lint -Wno-style --coverage-line $(CURDIR)/tb/top/coverage.vlt

RESULT_TARGETS += unit-coverage
.PHONY: unit-coverage

# The front-end and Ethernet rules take their Verilator command from a
# variable, so they run unchanged with coverage switched on
$(UCOV_DIR)/%.dat:
	mkdir -p $(UCOV_DIR)
	$(MAKE) --no-print-directory test-unit-$(subst unit_,,$*) UNIT_FRONT_BUILD=$(UCOV_DIR)/$* \
	    UNIT_FRONT_VLT="verilator --binary --timing --timescale 1ns/1ps -j 1 $(UCOV_VLT)" \
	    UNIT_FRONT_SIMARGS=+verilator+coverage+file+$(CURDIR)/$@.run \
	    UNIT_ETH_BUILD=$(UCOV_DIR)/$* \
	    UNIT_ETH_VLT="verilator --binary --timing -j 1 -CFLAGS -O1 $(UCOV_VLT)" \
	    > $(UCOV_DIR)/$*.log 2>&1; echo "test-unit-$(subst unit_,,$*) exit $$?" > $(UCOV_DIR)/$*.verdict
	if [ -f $(UCOV_DIR)/$*/coverage.dat ]; then mv $(UCOV_DIR)/$*/coverage.dat $@.run; fi
	test -s $@.run
	mv $@.run $@

# The register and beam rules name their Verilator command inline, so their
# build and run are repeated here with coverage
$(UCOV_DIR)/unit_regs.dat:
	mkdir -p $(UCOV_DIR)/unit_regs
	verilator --binary --timing --timescale 1ns/1ps -j 1 -CFLAGS -O0 $(UCOV_VLT) --top-module tb_regs_unit \
	    -Mdir $(UCOV_DIR)/unit_regs/obj -o tb_regs_unit $(UNIT_REGS_SRC) $(UNIT_REGS_TB) \
	    > $(UCOV_DIR)/unit_regs/build.log
	-timeout 300 $(UCOV_DIR)/unit_regs/obj/tb_regs_unit +log=$(UCOV_DIR)/unit_regs/sim.log \
	    +verilator+coverage+file+$@.run > $(UCOV_DIR)/unit_regs/run.log
	$(PYTHON) tb/unit/regs/regs_check.py --log $(UCOV_DIR)/unit_regs/sim.log --run $(UCOV_DIR)/unit_regs/run.log \
	    > $(UCOV_DIR)/unit_regs.log 2>&1; echo "test-unit-regs exit $$?" > $(UCOV_DIR)/unit_regs.verdict
	test -s $@.run
	mv $@.run $@

$(UCOV_DIR)/unit_beam.dat:
	mkdir -p $(UCOV_DIR)/unit_beam
	$(PYTHON) $(UNIT_BACK_VECTORS) gen --case $(UNIT_BACK_CASE) --out $(UCOV_DIR)/unit_beam
	verilator --binary --timing --timescale 1ns/1ps -j 1 $(UCOV_VLT) --top-module tb_beam_unit \
	    -Mdir $(UCOV_DIR)/unit_beam/obj -o tb_beam_unit $(UNIT_BACK_RTL) sim/ecp5/MULT18X18D.v $(UNIT_BACK_TB) \
	    > $(UCOV_DIR)/unit_beam/build.log
	timeout 300 $(UCOV_DIR)/unit_beam/obj/tb_beam_unit +dir=$(UCOV_DIR)/unit_beam \
	    +verilator+coverage+file+$@.run > $(UCOV_DIR)/unit_beam/run.log
	$(PYTHON) $(UNIT_BACK_VECTORS) check --out $(UCOV_DIR)/unit_beam > $(UCOV_DIR)/unit_beam.log 2>&1; \
	    echo "test-unit-beam exit $$?" > $(UCOV_DIR)/unit_beam.verdict
	test -s $@.run
	mv $@.run $@

UCOV_UNITS := unit_fft unit_gain-delay unit_corner-turn unit_eth unit_regs unit_beam

unit-coverage: $(foreach unit,$(UCOV_UNITS),$(UCOV_DIR)/$(unit).dat) runs/coverage/coverage_table.py
	verilator_coverage --write $(UCOV_DIR)/merged.dat $(foreach unit,$(UCOV_UNITS),$(UCOV_DIR)/$(unit).dat)
	rm -rf $(UCOV_DIR)/annotated
	verilator_coverage --annotate-all --annotate $(UCOV_DIR)/annotated --annotate-min 1 $(UCOV_DIR)/merged.dat
	cat $(foreach unit,$(UCOV_UNITS),$(UCOV_DIR)/$(unit).verdict)
	$(PYTHON) runs/coverage/coverage_table.py --annotated $(UCOV_DIR)/annotated --rtl rtl \
	    --title "Line Coverage of the Unit Testbenches" --data $(UCOV_DIR)/merged.dat \
	    --cases $(UCOV_DIR) --out $(UCOV_DIR)/coverage_table.md

# ============================================================================
# Smoke test on the synthesized netlist
# ============================================================================

# The netlist comes from the script, sources and settings of make synth, and
# only the PHY and link timer values are the testbench's, because the build
# values hold the PHY in reset for 10 ms and settle for 50 ms.
NET_DIR    := $(REL_BUILD)/netlist
NET_PARAMS := -G PHY_RESET_CYCLES=2000 -G PHY_SETTLE_CYCLES=2000 -G PHY_CHECK_CYCLES=50000 \
              -G LINK_OBSERVE_CYCLES=320 -G LINK_PASS_FRAMES=6
NET_CELLS  := $(sort $(wildcard sim/ecp5_netlist/*.v))
NET_TB     := tb/netlist/fls_top_view.sv tb/top/fe_board_model.sv tb/top/rgmii_phy_model.sv tb/top/tb_top.sv
NET_CASE   := netlist_smoke

RESULT_TARGETS += netlist-smoke
.PHONY: netlist-smoke

$(NET_DIR)/fls_top.json: $(FLS_RTL) $(FLOW_MODELS) flow/synth.sh flow/abc_check.sh flow/synth_util.py
	flow/synth.sh $(NET_PARAMS) fls_top $(NET_DIR) $(FLS_RTL)

# The top of the netlist is renamed so that a view with the RTL's name and
# the nets the testbench probes can wrap it
$(NET_DIR)/fls_top_netlist.v: $(NET_DIR)/fls_top.json
	yosys -q -l $(NET_DIR)/convert.log -p "read_json $<; rename fls_top fls_top_netlist; \
	    delete t:\$$scopeinfo; select -assert-none t:\$$* t:\$$_TBUF_ %d; write_verilog -noattr $@"
	grep -c "^ *\(LUT4\|TRELLIS_FF\|CCU2C\) " $@

# Synthesis infers two multipliers in the corner turn with every pin of the
# primitive. Their cascade inputs are tied low and absent from the model, and
# Verilator crashes when the missing pins are waived, so they are dropped.
$(NET_DIR)/obj/Vtb_top: $(NET_DIR)/fls_top_netlist.v $(NET_CELLS) $(REL_SIM) $(NET_TB) tb/netlist/strip_cascade.py
	$(PYTHON) tb/netlist/strip_cascade.py $< $(NET_DIR)/fls_top_sim.v
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_top --Mdir $(NET_DIR)/obj -o Vtb_top -j 4 -CFLAGS -O1 +define+NETLIST_VIEW \
	    $(NET_CELLS) $(REL_SIM) $(NET_DIR)/fls_top_sim.v $(NET_TB) \
	    > $(NET_DIR)/build.log 2>&1 || (tail -30 $(NET_DIR)/build.log; exit 1)

netlist-smoke: tests/cases/$(NET_CASE).json $(NET_DIR)/obj/Vtb_top tb/top/scenario.py tb/top/compare.py
	rm -rf $(NET_DIR)/$(NET_CASE)
	$(PYTHON) tb/top/scenario.py $< $(NET_DIR)/$(NET_CASE)
	$(NET_DIR)/obj/Vtb_top $$(cat $(NET_DIR)/$(NET_CASE)/plusargs.txt) \
	    > $(NET_DIR)/$(NET_CASE)/sim.log 2>&1 || (tail -20 $(NET_DIR)/$(NET_CASE)/sim.log; exit 1)
	$(PYTHON) tb/top/compare.py $(NET_DIR)/$(NET_CASE) | tee $(NET_DIR)/$(NET_CASE)/compare.log
	grep -q "^1 passed, 0 failed" $(NET_DIR)/$(NET_CASE)/compare.log

# One LUT of the detection's energy path is tied high in a copy of the
# netlist, and the smoke test must fail on it. A LUT of the line assembly's
# power memory address tied low was not caught, because the 12 lines never
# use that address bit. A copy that does not build, a run that stops other
# than by the testbench's own verdict and a compare without its tally are
# errors (exit 2), never a caught fault.
NET_PLANT     := $(NET_DIR)/plant
NET_PLANT_LUT := u_beam\.u_detect\.energy_TRELLIS_FF_Q(_[0-9]+)?_DI_CCU2C_S1(_[0-9]+)?_S0_LUT4_D_Z_LUT4_Z
NET_PLANT_INIT := ffff

RESULT_TARGETS += netlist-smoke-plant
.PHONY: netlist-smoke-plant

netlist-smoke-plant: tests/cases/$(NET_CASE).json $(NET_DIR)/obj/Vtb_top tb/netlist/plant_lut.py
	rm -rf $(NET_PLANT)
	mkdir -p $(NET_PLANT)
	$(PYTHON) tb/netlist/plant_lut.py $(NET_DIR)/fls_top_sim.v $(NET_PLANT)/fls_top_sim.v '$(NET_PLANT_LUT)' $(NET_PLANT_INIT) \
	    || { echo "netlist-smoke-plant: ERROR, the fault was not planted"; exit 2; }
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_top --Mdir $(NET_PLANT)/obj -o Vtb_top -j 4 -CFLAGS -O1 +define+NETLIST_VIEW \
	    $(NET_CELLS) $(REL_SIM) $(NET_PLANT)/fls_top_sim.v $(NET_TB) > $(NET_PLANT)/build.log 2>&1 \
	    || { tail -30 $(NET_PLANT)/build.log; echo "netlist-smoke-plant: ERROR, the planted netlist did not build"; exit 2; }
	$(PYTHON) tb/top/scenario.py $< $(NET_PLANT)/$(NET_CASE)
	$(NET_PLANT)/obj/Vtb_top $$(cat $(NET_PLANT)/$(NET_CASE)/plusargs.txt) > $(NET_PLANT)/$(NET_CASE)/sim.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && ! { [ $$status -eq 1 ] && grep -q "^tb_top: FAILED" $(NET_PLANT)/$(NET_CASE)/sim.log; }; then \
	        tail -20 $(NET_PLANT)/$(NET_CASE)/sim.log; \
	        echo "netlist-smoke-plant: ERROR, the planted run stopped with exit $$status"; exit 2; fi
	$(PYTHON) tb/top/compare.py $(NET_PLANT)/$(NET_CASE) > $(NET_PLANT)/$(NET_CASE)/compare.log 2>&1; \
	    tail -1 $(NET_PLANT)/$(NET_CASE)/compare.log | grep -q "^[0-9]* passed, [0-9]* failed$$" \
	    || { tail -5 $(NET_PLANT)/$(NET_CASE)/compare.log; \
	         echo "netlist-smoke-plant: ERROR, compare.py stopped before its tally"; exit 2; }
	grep "^FAIL" $(NET_PLANT)/$(NET_CASE)/compare.log | head -3
	grep -q "^0 passed, 1 failed" $(NET_PLANT)/$(NET_CASE)/compare.log \
	    || { echo "netlist-smoke-plant: MISSED, the planted netlist passes the smoke test"; exit 1; }
	@echo "netlist-smoke-plant: planted LUT caught"
