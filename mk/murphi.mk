# ============================================================================
# murphi.mk
# Murphi protocol models, run outside CI
# ============================================================================

MURPHI_BUILD  := $(BUILD)/murphi
MURPHI_RUN    := murphi/run_model.sh

REGISTER_FAULTS := WINDOW_RULE FIFO_RESET_BOTH EXECUTE_AT_LAST FRESH_OPEN_SEQ
COMMIT_FAULTS   := WRITE_LOCK COMMIT_LOCK COPY_BACK ARM_AFTER_R FETCH_HOLD R_LOCK_LOW

RESULT_TARGETS += model
.PHONY: model model-register model-commit model-commit-held model-faults

# The commit model of the design as it stands fails last, after the others.
model: model-register model-commit-held model-faults model-commit
	@echo "make model: both models pass and every fault variant fails"

model-register:
	$(MURPHI_RUN) murphi/register_protocol.m $(MURPHI_BUILD)

model-commit:
	$(MURPHI_RUN) murphi/commit_pipeline.m $(MURPHI_BUILD)

# A host read held off the cycle in which the copy-back writes its entry
model-commit-held:
	$(MURPHI_RUN) murphi/commit_pipeline.m $(MURPHI_BUILD) READ_ANY_CYCLE pass

# Each variant switches off one rule of the design and must give a counterexample.
# The commit variants keep the held read, so that each fails on its own rule.
model-faults:
	set -e; for switch in $(REGISTER_FAULTS); do \
	  $(MURPHI_RUN) murphi/register_protocol.m $(MURPHI_BUILD)/faults $$switch; \
	done; \
	for switch in $(COMMIT_FAULTS); do \
	  $(MURPHI_RUN) murphi/commit_pipeline.m $(MURPHI_BUILD)/faults READ_ANY_CYCLE,$$switch; \
	done
