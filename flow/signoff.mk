# ==============================================================================
# signoff.mk: own checks and sign-off run on the final layout
# ==============================================================================

SIGNOFF_OWN_CHECKS ?= scan-sim xprop-sim final-checks views
SIGNOFF_RUN        ?= signoff run $(CONFIG) -j 11 --record
SIGNOFF_LOGS       := build/own-checks
SIGNOFF_FAILED     := $(SIGNOFF_LOGS)/failed.txt

# The flow runs to GDS first and stops the target when it fails, since there
# is then nothing to judge. After that, the own checks run one after another
# beside the sign-off run (they take 3 threads or one), a failing own check
# stops neither the others nor the sign-off run, and the target fails at the
# end if any of them failed. The sign-off run has a line of its own, because
# make -n runs every line that calls $(MAKE).
.PHONY: signoff-all
signoff-all: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff-all: $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "signoff-all: $$check passed"; \
	  else \
	    tail -n 20 $(SIGNOFF_LOGS)/$$check.log; \
	    echo "signoff-all: $$check FAILED, see $(SIGNOFF_LOGS)/$$check.log"; \
	    echo $$check >> $(SIGNOFF_FAILED); \
	  fi; \
	done > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & \
	own=$$!; \
	$(SIGNOFF_RUN) || echo signoff >> $(SIGNOFF_FAILED); \
	wait $$own; \
	cat $(SIGNOFF_LOGS)/own-checks.log
	@if [ -s $(SIGNOFF_FAILED) ]; then \
	  echo "signoff-all: FAILED: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; \
	fi
	@echo "signoff-all: own checks and sign-off run passed"
