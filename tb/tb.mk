# ---------------------------------------------------------------------------
# tb.mk : build and run the top-level testbench
# ---------------------------------------------------------------------------

TB_MAKEFILE   := $(lastword $(MAKEFILE_LIST))
TB_TOP        := lazarette_spmm_tb
TB_DIR        := build/tb
TB_BINARY     := $(TB_DIR)/obj/V$(TB_TOP)
TB_PERIOD_NS  ?= 1.0
TB_CASES      ?= tests/cases
TB_PLUSARGS   ?=
TB_RUNS       := workload merge latency stream gust op kchunk empty overflow config backpressure reset

# RTL list and include folders
TB_RTL_FILES  ?= $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json),$(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
TB_RTL_INC    ?= $(if $(wildcard design.json),$(shell jq -r '(.inc // [])[]' design.json))
TB_MODELS     := $(wildcard tb/models/*.sv)
TB_FILES      := tb/memory_model.sv tb/egress_monitor.sv tb/lazarette_spmm_tb.sv

TB_VERILATOR_FLAGS := --binary --timing -j 3 --top-module $(TB_TOP) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL_FILES) $(TB_MODELS) $(TB_FILES)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_DIR)/obj $(addprefix +incdir+,$(TB_RTL_INC)) \
	  $(TB_RTL_FILES) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

# A run passes when its last line from the bench (Verilator's own closing
# lines start with "- ") is BENCH PASS and no line reports BENCH FAIL.
bench: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  ./$(TB_BINARY) +test=$$run +cases=$(TB_CASES) $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s pass %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf '%-14s FAIL %6d ms  %s\n' $$run $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Bench at 12 lanes
# ---------------------------------------------------------------------------
# The RTL is copied with the top's LANES default set to 12, because the bench
# overrides no parameter. Only the empty run is played, on cases generated
# for 12 lanes.
TB_LANES12_DIR   := build/tb-lanes12
TB_LANES12_RTL   := $(addprefix $(TB_LANES12_DIR)/,$(TB_RTL_FILES))
TB_LANES12_CASES := $(TB_LANES12_DIR)/cases
TB_LANES12_RUNS  := empty

.PHONY: bench-lanes12

$(TB_LANES12_DIR)/%.sv: %.sv
	@mkdir -p $(@D)
	cp $< $@

$(TB_LANES12_DIR)/rtl/lazarette_spmm.sv: rtl/lazarette_spmm.sv
	@mkdir -p $(@D)
	sed 's/^\( *parameter int LANES *= *\)6\b/\112/' $< > $@
	@grep -q '^ *parameter int LANES *= *12\b' $@ || { echo "bench-lanes12: no LANES default to set in $<"; rm -f $@; exit 1; }

$(TB_LANES12_CASES)/empty/counts.hex: $(wildcard model/*.py)
	@mkdir -p $(TB_LANES12_CASES)
	python3 model/cases.py --lanes 12 --out $(TB_LANES12_CASES) --quiet

bench-lanes12: $(TB_LANES12_RTL) $(TB_LANES12_CASES)/empty/counts.hex
	$(MAKE) -f $(TB_MAKEFILE) bench TB_DIR=$(TB_LANES12_DIR) TB_RTL_FILES="$(TB_LANES12_RTL)" \
	  TB_CASES=$(TB_LANES12_CASES) TB_RUNS="$(TB_LANES12_RUNS)"
