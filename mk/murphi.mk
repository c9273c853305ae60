# ============================================================================
# murphi.mk
# Murphi protocol models, run outside CI
# ============================================================================

MURPHI_BUILD  := $(BUILD)/murphi
MURPHI_RUN    := murphi/run_model.sh

REGISTER_FAULTS := WINDOW_RULE FIFO_RESET_BOTH EXECUTE_AT_LAST FRESH_OPEN_SEQ
COMMIT_FAULTS   := WRITE_LOCK COMMIT_LOCK COPY_BACK ARM_AFTER_R FETCH_HOLD R_LOCK_LOW READ_COPY_HOLD

RESULT_TARGETS += model
.PHONY: model model-register model-commit model-faults

model: model-register model-commit model-faults
	@echo "make model: both models pass and every fault variant fails"

model-register:
	$(MURPHI_RUN) murphi/register_protocol.m $(MURPHI_BUILD)

model-commit:
	$(MURPHI_RUN) murphi/commit_pipeline.m $(MURPHI_BUILD)

# Each variant switches off one rule of the design and must give a counterexample.
model-faults:
	set -e; for switch in $(REGISTER_FAULTS); do \
	  $(MURPHI_RUN) murphi/register_protocol.m $(MURPHI_BUILD)/faults $$switch; \
	done; \
	for switch in $(COMMIT_FAULTS); do \
	  $(MURPHI_RUN) murphi/commit_pipeline.m $(MURPHI_BUILD)/faults $$switch; \
	done
