# ============================================================================
# unit_eth.mk
# Unit testbench of the Ethernet core
# ============================================================================

UNIT_ETH_BUILD ?= $(BUILD)/unit_eth
UNIT_ETH_RTL   ?= rtl
UNIT_ETH_SRC   := $(addprefix $(UNIT_ETH_RTL)/,eth_pkg.sv pkt_fifo.sv pkt_buffer.sv pkt_parse.sv \
                  pkt_engine.sv eth_mac_rx.sv eth_mac_tx.sv eth_core.sv)
UNIT_ETH_BRAM  := rtl/bram_sdp.sv sim/ecp5/DP16KD.v
UNIT_ETH_TB    := tb/unit/eth/tb_eth_unit.sv
UNIT_ETH_VLT   := verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

TEST_TARGETS += test-unit-eth
RESULT_TARGETS += faults-unit-eth

.PHONY: test-unit-eth faults-unit-eth

# ============================================================================
# Testbench run
# ============================================================================

# The simulation exit code is not used. The checker fails on a missing END
# line, so a crash or time-out is a failure.
test-unit-eth:
	mkdir -p $(UNIT_ETH_BUILD)
	$(PYTHON) tb/unit/eth/eth_frames.py $(UNIT_ETH_BUILD)
	$(UNIT_ETH_VLT) --top-module tb_eth_unit -I$(UNIT_ETH_BUILD) -Mdir $(UNIT_ETH_BUILD)/obj -o tb_eth_unit \
	  $(UNIT_ETH_SRC) $(UNIT_ETH_BRAM) $(UNIT_ETH_TB) > $(UNIT_ETH_BUILD)/build.log
	rm -f $(UNIT_ETH_BUILD)/sim.log
	-cd $(UNIT_ETH_BUILD) && timeout 120 ./obj/tb_eth_unit +log=sim.log > run.log
	$(PYTHON) tb/unit/eth/eth_check.py $(UNIT_ETH_BUILD)/sim.log

# ============================================================================
# Planted faults, outside CI
# ============================================================================

faults-unit-eth:
	mkdir -p $(UNIT_ETH_BUILD)/faults
	$(PYTHON) tb/unit/eth/eth_faults.py --out $(UNIT_ETH_BUILD)/faults
