# ============================================================================
# flow.mk
# Synthesis, packing, place and route for the LFE5U-85F
# ============================================================================

FLOW_DIR      := $(BUILD)/flow
FLOW_LPF      := constraints/fls.lpf
FLS_RTL       := $(sort $(wildcard rtl/*.sv))
FLOW_MODELS   := $(wildcard sim/ecp5/*.v)
IO_DEMO_FILES := rtl/io_reset_sync.sv rtl/io_bit_sync.sv rtl/fls_io_shell.sv \
                 flow/demo/io_demo_link.sv flow/demo/io_demo_top.sv

# Committed seeds of the whole image and of the I/O shell that the flow check
# routes, and the seeds run side by side by make pnr. The image ships seed 1,
# whose clk_proc slack is the largest of the four release seeds in nextpnr's
# report of run AG (0.813 ns).
DEVICE_SEED ?= 1
PNR_SEED    ?= 1
SEEDS       ?= $(DEVICE_SEED)

# Clock targets in MHz, by net name after global promotion
FLOW_CLOCKS := 'clk_proc:100' 'clk_eth_tx:125' 'clk_eth_rx|rgmii_rxc.*:125' \
               'g_link\[[0-3]\]\.u_rx\.clk_link|clk_link[0-3]:100'

FLOW_TOOLS := $(shell command -v nextpnr-ecp5) $(shell command -v ecppack)
FLOW_PNR_INPUTS = $(addprefix --input ,$(1) $(FLOW_LPF) flow/pnr.sh flow/floorplan.py flow/report.py flow/place_map.py \
                  flow/route_nets.py flow/sta.py flow/crossings.py flow/place_png.py $(FLOW_TOOLS))

RESULT_TARGETS += pnr
TEST_TARGETS   += pack-io-shell pack
.PHONY: synth pack pnr picture pnr-io-shell pack-io-shell

# ============================================================================
# Full design
# ============================================================================

$(FLOW_DIR)/fls_top.json: $(FLS_RTL) $(FLOW_MODELS) flow/synth.sh flow/abc_check.sh flow/synth_util.py
	flow/synth.sh fls_top $(FLOW_DIR) $(FLS_RTL)

synth: $(FLOW_DIR)/fls_top.json

# ---- Packing for CI: LPF, I/O, edge clocks and PLL placement, no routing ----
pack: $(FLOW_DIR)/fls_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(FLOW_LPF) \
	    --pack-only --report $(FLOW_DIR)/pack.json --log $(FLOW_DIR)/pack.log -q
	$(PYTHON) flow/report.py --pack-only --report $(FLOW_DIR)/pack.json \
	    --log $(FLOW_DIR)/pack.log --out $(FLOW_DIR)/pack.txt

# ---- Place and route, one directory per seed ----
pnr-seed-%: $(FLOW_DIR)/fls_top.json
	$(PYTHON) flow/hashrun.py --stamp $(FLOW_DIR)/seed$*/stamp \
	    $(call FLOW_PNR_INPUTS,$<) --output $(FLOW_DIR)/seed$*/fls.bit -- \
	    flow/pnr.sh $< $(FLOW_DIR)/seed$* $* $(FLOW_LPF) $(FLOW_CLOCKS)

pnr: $(FLOW_DIR)/fls_top.json
	-$(MAKE) -k -j$(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) flow/seeds.py --dir $(FLOW_DIR) --committed $(DEVICE_SEED) $(SEEDS)
	cp $(FLOW_DIR)/seed$(DEVICE_SEED)/fls.bit $(FLOW_DIR)/fls_top.bit

# ---- Floorplan hook against a stand-in of the nextpnr context ----
TEST_TARGETS += test-floorplan
.PHONY: test-floorplan

test-floorplan:
	$(PYTHON) -m pytest -q tests/flow

# ---- Logic levels between clk_proc registers ----
RESULT_TARGETS += depth
.PHONY: depth

depth: $(FLOW_DIR)/fls_top.json
	$(PYTHON) flow/depth.py $< --clock clk_proc --threshold 6 --list 20 > $(FLOW_DIR)/depth.txt
	tail -n 21 $(FLOW_DIR)/depth.txt | head -n 1

# ---- Block RAM reads into logic without the output register ----
RESULT_TARGETS += check-bram-paths
TEST_TARGETS   += check-bram-paths
.PHONY: check-bram-paths

check-bram-paths: $(FLOW_DIR)/fls_top.json flow/bram_paths.py
	$(PYTHON) flow/bram_paths.py $< --clock clk_proc > $(FLOW_DIR)/bram_paths.txt; \
	    status=$$?; cat $(FLOW_DIR)/bram_paths.txt; exit $$status

picture: $(FLOW_DIR)/seed$(DEVICE_SEED)/placed.svg
	flow/picture.sh $< $(FLOW_DIR)/placement.png

# ============================================================================
# I/O shell with a counter core
# ============================================================================

IO_DEMO_DIR := $(FLOW_DIR)/io_demo

$(IO_DEMO_DIR)/io_demo_top.json: $(IO_DEMO_FILES) $(FLOW_MODELS) flow/synth.sh flow/abc_check.sh flow/synth_util.py
	flow/synth.sh io_demo_top $(IO_DEMO_DIR) $(IO_DEMO_FILES)

pack-io-shell: $(IO_DEMO_DIR)/io_demo_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(FLOW_LPF) \
	    --pack-only --report $(IO_DEMO_DIR)/pack.json --log $(IO_DEMO_DIR)/pack.log -q
	$(PYTHON) flow/report.py --pack-only --report $(IO_DEMO_DIR)/pack.json \
	    --log $(IO_DEMO_DIR)/pack.log --out $(IO_DEMO_DIR)/pack.txt

pnr-io-shell: $(IO_DEMO_DIR)/io_demo_top.json
	$(PYTHON) flow/hashrun.py --stamp $(IO_DEMO_DIR)/seed$(PNR_SEED)/stamp \
	    $(call FLOW_PNR_INPUTS,$<) --output $(IO_DEMO_DIR)/seed$(PNR_SEED)/fls.bit -- \
	    env PNR_THREADS=1 CROSSINGS=off flow/pnr.sh $< $(IO_DEMO_DIR)/seed$(PNR_SEED) $(PNR_SEED) $(FLOW_LPF) $(FLOW_CLOCKS)
	flow/picture.sh $(IO_DEMO_DIR)/seed$(PNR_SEED)/placed.svg $(IO_DEMO_DIR)/placement.png

# ============================================================================
# I/O shell testbench
# ============================================================================

IO_SHELL_TB := tb/unit/io_shell/tb_io_shell.sv rtl/io_reset_sync.sv rtl/io_bit_sync.sv \
               rtl/fls_io_shell.sv sim/ecp5/EHXPLLL.v sim/ecp5/ODDRX1F.v \
               sim/ecp5/IDDRX1F.v sim/ecp5/USRMCLK.v

TEST_TARGETS += test-io-shell
.PHONY: test-io-shell

test-io-shell: $(IO_SHELL_TB)
	mkdir -p $(FLOW_DIR)/tb
	iverilog -g2012 -o $(FLOW_DIR)/tb/io_shell.vvp $(IO_SHELL_TB)
	vvp -n $(FLOW_DIR)/tb/io_shell.vvp | tee $(FLOW_DIR)/tb/io_shell.log
	grep -q "^PASS tb_io_shell" $(FLOW_DIR)/tb/io_shell.log
