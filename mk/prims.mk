# ============================================================================
# prims.mk
# ECP5 primitive models against Yosys and ODDRX1F edges
# ============================================================================

PRIM_BUILD  := $(BUILD)/prims
PRIM_SIM    ?= sim/ecp5
PRIM_DATDIR ?= $(shell yosys-config --datdir 2>/dev/null)

TEST_TARGETS   += test-oddrx1f
RESULT_TARGETS += prim-netlist

# prim-check stays out of the results set: it fails, as it must, while the
# installed Yosys has no behavioural DP16KD or MULT18X18D (README, known issues)

.PHONY: test-oddrx1f prim-check prim-swap prim-netlist

# ============================================================================
# ODDRX1F edges
# ============================================================================

test-oddrx1f:
	mkdir -p $(PRIM_BUILD)
	iverilog -g2012 -s tb_oddrx1f -o $(PRIM_BUILD)/tb_oddrx1f.vvp tb/unit/prims/tb_oddrx1f.sv $(PRIM_SIM)/ODDRX1F.v
	timeout 60 vvp -n $(PRIM_BUILD)/tb_oddrx1f.vvp > $(PRIM_BUILD)/tb_oddrx1f.log
	head -1 $(PRIM_BUILD)/tb_oddrx1f.log
	grep -q "^PASS tb_oddrx1f" $(PRIM_BUILD)/tb_oddrx1f.log

# ============================================================================
# Yosys models in place of the project's
# ============================================================================

# Fails while Yosys ships DP16KD and MULT18X18D as black boxes only
prim-check:
	$(PYTHON) tb/unit/prims/yosys_models.py --datdir "$(PRIM_DATDIR)" --out $(PRIM_BUILD)/yosys
	$(MAKE) --no-print-directory prim-swap PRIM_MODELS=$(PRIM_BUILD)/yosys

# The two models are swapped in a tree of links to this checkout, so the unit
# and top-level recipes run unchanged. Every run is made before the verdict.
PRIM_MODELS ?= $(PRIM_BUILD)/yosys
PRIM_SWAP   := $(abspath $(PRIM_BUILD))/swap
PRIM_CASE   := top_sectors
PRIM_RUNS   := test-unit-beam test-unit-fft $(PRIM_SWAP)/build/top/$(PRIM_CASE)/result.json

prim-swap:
	test -f $(PRIM_MODELS)/DP16KD.v -a -f $(PRIM_MODELS)/MULT18X18D.v
	rm -rf $(PRIM_SWAP)/tree
	mkdir -p $(PRIM_SWAP)/tree/sim/ecp5
	for entry in $(filter-out build sim,$(wildcard *)) sim/ecp5_netlist \
	    $(filter-out %/DP16KD.v %/MULT18X18D.v,$(wildcard sim/ecp5/*.v)); do \
	  ln -s $(CURDIR)/$$entry $(PRIM_SWAP)/tree/$$entry; \
	done
	ln -s $(abspath $(PRIM_MODELS))/DP16KD.v $(abspath $(PRIM_MODELS))/MULT18X18D.v $(PRIM_SWAP)/tree/sim/ecp5/
	$(MAKE) --no-print-directory -k -C $(PRIM_SWAP)/tree BUILD=$(PRIM_SWAP)/build $(PRIM_RUNS)
	@echo "prim-swap: $(PRIM_RUNS:$(PRIM_SWAP)/build/top/%/result.json=%) passed with $(PRIM_MODELS)"

# ============================================================================
# Yosys-mapped netlist on the project's models
# ============================================================================

# Yosys maps behavioural RAMs, ROMs and multipliers to DP16KD and MULT18X18D,
# and the netlist runs on the project's two models and Yosys's own fabric
# cells against the source. The cell counts guard against a mapping to LUTs.
PRIM_NET := $(PRIM_BUILD)/netlist

prim-netlist:
	test -f "$(PRIM_DATDIR)/ecp5/common_sim.vh" -a -f "$(PRIM_DATDIR)/ecp5/ccu2c_sim.vh"
	mkdir -p $(PRIM_NET)
	TMPDIR=/tmp yosys -q -l $(PRIM_NET)/synth.log -p "read_slang tb/unit/prims/prim_mapped.sv --top prim_mapped; \
	  synth_ecp5 -top prim_mapped; rename prim_mapped prim_mapped_netlist; \
	  write_verilog -noattr $(PRIM_NET)/mapped.v; tee -q -o $(PRIM_NET)/stat.txt stat"
	grep -Eq "^ +8 +DP16KD$$" $(PRIM_NET)/stat.txt
	grep -Eq "^ +8 +MULT18X18D$$" $(PRIM_NET)/stat.txt
	$(PYTHON) tb/netlist/strip_cascade.py $(PRIM_NET)/mapped.v $(PRIM_NET)/mapped_sim.v
	iverilog -g2012 -s tb_prim_mapped -I$(PRIM_DATDIR)/ecp5 -o $(PRIM_NET)/tb_prim_mapped.vvp tb/unit/prims/tb_prim_mapped.sv \
	  tb/unit/prims/prim_mapped.sv $(PRIM_NET)/mapped_sim.v $(PRIM_DATDIR)/ecp5/common_sim.vh \
	  $(PRIM_DATDIR)/ecp5/ccu2c_sim.vh $(PRIM_SIM)/DP16KD.v $(PRIM_SIM)/MULT18X18D.v
	timeout 900 vvp -n $(PRIM_NET)/tb_prim_mapped.vvp > $(PRIM_NET)/sim.log
	grep "^tb_prim_mapped: .* compared" $(PRIM_NET)/sim.log
	grep -q "^PASS tb_prim_mapped" $(PRIM_NET)/sim.log
