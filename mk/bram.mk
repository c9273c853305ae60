# ============================================================================
# bram.mk
# Block RAM wrapper testbench, netlist check and planted faults
# ============================================================================

BRAM_BUILD ?= $(BUILD)/bram
BRAM_RTL   ?= rtl/bram_sdp.sv
BRAM_SIM   ?= sim/ecp5/DP16KD.v
BRAM_TB    := tb/unit/bram/tb_bram.sv
BRAM_NET   := tb/unit/bram/bram_netlist.sv
BRAM_LINT  := 1:14 2:13 4:12 8:11 9:11 12:10 18:10 20:9 36:9

TEST_TARGETS += test-bram
RESULT_TARGETS += faults-bram faults-bram-harness

.PHONY: test-bram test-bram-sim test-bram-netlist faults-bram faults-bram-harness

test-bram: test-bram-sim test-bram-netlist
	@echo "test-bram: passed"

# ============================================================================
# Lint and simulation
# ============================================================================

# The primitive model is linted only as far as the wrapper uses it
$(BRAM_BUILD)/lint.vlt: mk/bram.mk
	mkdir -p $(BRAM_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/DP16KD.v"\nlint_off -rule UNUSEDSIGNAL -file "*/DP16KD.v"\n' > $@

# A missing PASS line fails the target, so a crash or time-out is a failure
test-bram-sim: $(BRAM_BUILD)/lint.vlt
	set -e; for shape in $(BRAM_LINT); do \
	  verilator --lint-only -Wall --timescale 1ps/1ps $(BRAM_BUILD)/lint.vlt $(BRAM_RTL) $(BRAM_SIM) \
	    --top-module bram_sdp -GWIDTH=$${shape%%:*} -GADDR_W=$${shape##*:}; \
	done
	iverilog -g2012 -s tb_bram -o $(BRAM_BUILD)/tb_bram.vvp $(BRAM_RTL) $(BRAM_SIM) $(BRAM_TB)
	-timeout 300 vvp -n $(BRAM_BUILD)/tb_bram.vvp > $(BRAM_BUILD)/icarus.log
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bram \
	  -Mdir $(BRAM_BUILD)/obj -o tb_bram $(BRAM_RTL) $(BRAM_SIM) $(BRAM_TB) > $(BRAM_BUILD)/build.log
	-timeout 120 $(BRAM_BUILD)/obj/tb_bram > $(BRAM_BUILD)/verilator.log
	@for log in icarus verilator; do \
	  tail -1 $(BRAM_BUILD)/$$log.log | grep "tb_bram" >/dev/null || grep "^PASS\|^FAIL" $(BRAM_BUILD)/$$log.log; \
	  grep "^FAIL" $(BRAM_BUILD)/$$log.log | head -5; \
	  if grep -q "^FAIL" $(BRAM_BUILD)/$$log.log || ! grep -q "^PASS tb_bram" $(BRAM_BUILD)/$$log.log; then \
	    echo "test-bram: $$log failed"; exit 1; \
	  fi; \
	  grep "^PASS" $(BRAM_BUILD)/$$log.log | sed "s/^/$$log: /"; \
	done

# ============================================================================
# Netlist against Yosys inference, and placement
# ============================================================================

# The wrapper goes through the project flow, which black-boxes the model. The
# same shapes inferred by Yosys give the reference pin mapping.
test-bram-netlist:
	flow/synth.sh bram_netlist $(BRAM_BUILD)/wrapper $(BRAM_RTL) $(BRAM_NET)
	TMPDIR=/tmp yosys -q -l $(BRAM_BUILD)/inferred.log \
	  -p "read_slang -G INFER=1 $(BRAM_NET) --top bram_netlist; synth_ecp5 -top bram_netlist -json $(BRAM_BUILD)/inferred.json"
	$(PYTHON) tb/unit/bram/check_netlist.py $(BRAM_BUILD)/wrapper/bram_netlist.json $(BRAM_BUILD)/inferred.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 166 \
	  --json $(BRAM_BUILD)/wrapper/bram_netlist.json -l $(BRAM_BUILD)/nextpnr.log -q
	grep -q "DP16KD: *6/" $(BRAM_BUILD)/nextpnr.log

# ============================================================================
# Planted faults, outside CI
# ============================================================================

# Each fault goes into a copy of the model or the wrapper, and the target
# fails unless the tests above fail on every copy. A copy counts as caught
# only when a checker gives its verdict: the testbench's own tally of wrong
# reads, or the netlist check's count of pin and parameter errors. A copy that
# does not build, crashes or times out has no verdict and fails the target.
BRAM_FAULTS := \
  model_no_outreg:sim:'s/localparam OUT_REG = (REGMODE_B == "OUTREG");/localparam OUT_REG = 0;/' \
  model_halves_swapped:sim:'s/(WIDTH == 36) ? data_out\[35:18\]/(WIDTH == 36) ? data_out[17:0]/' \
  wrapper_x18_address:rtl:'s/(MODE == 18) ? 4 : 5;/(MODE == 18) ? 3 : 5;/'

BRAM_VERDICT := ^FAIL tb_bram: [0-9]+ of [0-9]+ reads wrong|^check_netlist: [0-9]+ pin or parameter errors

faults-bram:
	@status=0; for fault in $(BRAM_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; kind=$${rest%%:*}; edit=$${rest#*:}; \
	  dir=$(BRAM_BUILD)/faults/$$name; rm -rf $$dir; mkdir -p $$dir/ecp5; \
	  cp $(BRAM_RTL) $$dir/bram_sdp.sv; cp $(BRAM_SIM) $$dir/ecp5/DP16KD.v; \
	  if [ $$kind = sim ]; then target=$$dir/ecp5/DP16KD.v; else target=$$dir/bram_sdp.sv; fi; \
	  sed -i "$$edit" $$target; \
	  if cmp -s $$dir/bram_sdp.sv $(BRAM_RTL) && cmp -s $$dir/ecp5/DP16KD.v $(BRAM_SIM); then \
	    echo "$$name: edit did not apply"; status=1; continue; \
	  fi; \
	  if $(MAKE) -s test-bram BRAM_BUILD=$$dir BRAM_RTL=$$dir/bram_sdp.sv BRAM_SIM=$$dir/ecp5/DP16KD.v > $$dir/make.log 2>&1; then \
	    echo "$$name: NOT caught"; status=1; \
	  elif verdict=$$(cat $$dir/icarus.log $$dir/verilator.log $$dir/make.log 2>/dev/null | grep -E -m1 "$(BRAM_VERDICT)"); then \
	    echo "$$name: caught ($$verdict)"; \
	  else \
	    echo "$$name: ERROR, the copy failed without a checker verdict (build, crash or time-out; $$dir/make.log)"; status=1; \
	  fi; \
	done; exit $$status

# The harness itself: a copy that cannot be compiled must end the target with
# an error, never count as caught.
faults-bram-harness:
	@mkdir -p $(BRAM_BUILD)
	@if $(MAKE) -s --no-print-directory faults-bram BRAM_BUILD=$(BRAM_BUILD)/harness \
	    BRAM_FAULTS="unbuildable:rtl:'s/^endmodule/endmodul/'" > $(BRAM_BUILD)/harness.log 2>&1; then \
	  cat $(BRAM_BUILD)/harness.log; echo "faults-bram-harness: an unbuildable copy passed"; exit 1; \
	fi
	@cat $(BRAM_BUILD)/harness.log | grep -v "^make"
	@grep -q "^unbuildable: ERROR" $(BRAM_BUILD)/harness.log
	@echo "faults-bram-harness: an unbuildable copy is an error of the script, as it must be"
