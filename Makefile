# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of lazarette_spmm
# ---------------------------------------------------------------------------
SHELL     := /bin/bash
TOP       := lazarette_spmm
CONFIG    := signoff/$(TOP).toml
SIGNOFF_J ?= 6

.PHONY: all ci lock signoff-early signoff

all: place

include model/model.mk
include tb/tb.mk
include tb/gate.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/signoff.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci: model-test cases-check lock signoff-early

lock:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_J) --out build/signoff/ci

signoff-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_J)

# ---------------------------------------------------------------------------
# Full sign-off, outside CI
# ---------------------------------------------------------------------------
# The project's own checks of the final layout: the scan shift through every
# chain, the four-state run after reset, the clock, floorplan and pin reports
# of flow/flow.mk, and the hand-off views with their read-back. make signoff
# runs them and then the whole sign-off run (flow/signoff.mk).
.PHONY: own-checks
own-checks: final
	$(MAKE) scan-sim xprop-sim final-checks views

signoff: signoff-all
