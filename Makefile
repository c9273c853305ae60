# ============================================================================
# Makefile
# Build, test and implementation targets
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
export PYTHONPATH := $(CURDIR)/model

# ABC9 LUT-mapping script of every synthesis run: the default steps without
# &mfs, which stops on an assertion on fls_top (flow/synth.sh). Runs that call
# Yosys directly set it too and pass their log to flow/abc_check.sh.
ABC9_SCRIPT := +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v

TEST_TARGETS :=
LINT_TARGETS :=
RESULT_TARGETS :=

.PHONY: all test lint model results clean-build
all: test

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)
	@echo "make test: all targets passed ($(words $(TEST_TARGETS)) targets)"

lint: $(LINT_TARGETS)

# Every full-size result, with the four place-and-route seeds of a release.
# Place and route is the longest stage. make -j starts a stage whose input is
# still being built only on its next pass over the list, which a fresh run
# reached after the top-level cases, so synthesis runs first on its own and
# the seeds then start at once. A missed result stops nothing else, so every
# figure is made and the run still ends in an error.
.PHONY: results-all
results:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -k SEEDS="1 2 3 4" results-all

results-all: pnr $(filter-out pnr,$(RESULT_TARGETS))

$(BUILD):
	mkdir -p $(BUILD)
