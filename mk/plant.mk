# ============================================================================
# plant.mk
# Planted faults that the checks must catch
# ============================================================================

PLANT_BUILD := $(BUILD)/plant
PLANT_TABLE := tests/plant/table.csv
PLANT_JOBS  ?= 4

TEST_TARGETS += test-plant

.PHONY: test-plant plant-draw

# Every live row is planted in its own copy of the tree under $(PLANT_BUILD).
# Three deliberately bad rows are run as well, and each must be rejected.
test-plant:
	$(PYTHON) flow/plant/plant.py run --table $(PLANT_TABLE) --work $(PLANT_BUILD) \
	  --jobs $(PLANT_JOBS) --selfcheck

# ============================================================================
# Flow settings
# ============================================================================

# The I/O shell goes through the same synthesis, place-and-route and report
# steps as the whole device, and its result must equal the committed reference.
# After an intended flow change a new reference is written under the build
# folder, and it replaces tests/cases/flow_io_demo.json by a commit:
#   make check-flow CHECK_FLOW_RECORD=1
CHECK_FLOW_RECORD ?=

TEST_TARGETS += check-flow
.PHONY: check-flow

check-flow: pack-io-shell pnr-io-shell
	$(PYTHON) flow/plant/flow_check.py --run $(IO_DEMO_DIR) --seed $(PNR_SEED) \
	  --reference tests/cases/flow_io_demo.json --cases tests/cases/flow_report.json \
	  --work $(BUILD)/check_flow $(if $(CHECK_FLOW_RECORD),--record $(BUILD)/check_flow/flow_io_demo.json)

# ============================================================================
# Drawing rows
# ============================================================================

# Appends rows, for example after a row has left the table:
#   make plant-draw PLANT_POOL=eth PLANT_COUNT=1 PLANT_CHECK=test-unit-eth
# PLANT_CHECK limits the clean runs, and the files drawn from, to one check.
# The longer table is written under the build folder, and it replaces
# tests/plant/table.csv by a commit.
PLANT_POOL  ?= rtl
PLANT_COUNT ?= 1
PLANT_CHECK ?=

plant-draw:
	$(PYTHON) flow/plant/plant.py draw --table $(PLANT_TABLE) --out $(PLANT_BUILD)/table.csv \
	  --work $(PLANT_BUILD)/draw \
	  --pool $(PLANT_POOL) --count $(PLANT_COUNT) --jobs $(PLANT_JOBS) \
	  $(addprefix --check ,$(PLANT_CHECK))
