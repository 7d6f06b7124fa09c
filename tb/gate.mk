# ---------------------------------------------------------------------------
# gate.mk : gate-level scan shift and unknown-value simulations
# ---------------------------------------------------------------------------

GATE_DIR       := build/gate
GATE_RESULTS   := build/flow/results/asap7/lazarette_spmm/base
GATE_LIB_DIR   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
GATE_MODELS    := $(GATE_DIR)/models/asap7_cells.v
GATE_SOURCES   := $(GATE_MODELS) $(wildcard tb/models/*.sv)
GATE_SCRIPT    := tb/gate/gate_netlist.py
GATE_THREADS   := 4
GATE_TIMEOUT   := 600

NETLIST ?= $(GATE_RESULTS)/6_final.v
CHAINS  ?= $(GATE_RESULTS)/scan_chains_cts.txt

# One build folder per netlist name, so that the final and the placed
# netlists keep their own binaries.
GATE_BUILD     := $(GATE_DIR)/$(basename $(notdir $(NETLIST)))
GATE_PHYSICAL  := $(GATE_BUILD)/physical_cells.v
GATE_INPUTS    := $(GATE_SOURCES) $(GATE_PHYSICAL) $(NETLIST)
GATE_DEPENDS   := $(GATE_SOURCES) $(GATE_PHYSICAL) $(wildcard $(NETLIST))

SCAN_BINARY    := $(GATE_BUILD)/scan/Vscan_shift_tb
SCAN_SEED      ?= 1
SCAN_RST_N     ?= 1
SCAN_BAD_CHAIN := 5
XPROP_VVP      := $(GATE_BUILD)/xprop/xprop_tb.vvp
XPROP_BAD_PORT := e_out_valid
XPROP_BAD_GATE := u_ingress.u_fill_gate.u_icg

SCAN_VERILATOR_FLAGS := --binary --timing -j $(GATE_THREADS) --top-module scan_shift_tb \
                        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        --x-assign unique --x-initial unique
XPROP_IVERILOG_FLAGS := -g2012 -s xprop_tb

.PHONY: gate-models gate-place-netlist scan-sim scan-sim-bad xprop-sim xprop-sim-bad

# A missing input ends the target with a FAIL line: label, files
gate_require = for file in $(2); do \
  test -f "$$file" || { echo "$(1) FAIL: $$file not found"; exit 1; }; done

# ---------------------------------------------------------------------------
# Cell models and netlists
# ---------------------------------------------------------------------------

gate-models: $(GATE_MODELS)

$(GATE_MODELS): tb/gate/cell_models.tcl
	@mkdir -p $(@D)
	GATE_LIB_DIR=$(GATE_LIB_DIR) GATE_MODELS=$@ yosys -q -l $(@D)/cell_models.log -c $<

# Netlist and chain report of the placed database, for runs before the final
# netlist exists. Both are taken together, so that a later placement run does
# not leave a netlist beside an older report.
gate-place-netlist: $(GATE_DIR)/dev/3_place.v

$(GATE_DIR)/dev/3_place.v $(GATE_DIR)/dev/scan_chains.txt &: $(GATE_RESULTS)/3_place.odb tb/gate/write_netlist.tcl
	@mkdir -p $(@D)
	cp $(GATE_RESULTS)/scan_chains.txt $(GATE_DIR)/dev/scan_chains.txt
	GATE_ODB=$< GATE_NETLIST=$(GATE_DIR)/dev/3_place.v openroad -no_splash -threads $(GATE_THREADS) \
	  -exit tb/gate/write_netlist.tcl

$(GATE_PHYSICAL): $(wildcard $(NETLIST)) $(GATE_MODELS) $(GATE_SCRIPT)
	@$(call gate_require,GATE,$(NETLIST))
	@mkdir -p $(@D)
	python3 $(GATE_SCRIPT) cells --netlist $(NETLIST) --models $(GATE_SOURCES) --output $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

$(SCAN_BINARY): $(GATE_DEPENDS) tb/gate/scan_shift_tb.sv
	@$(call gate_require,SCAN,$(NETLIST))
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	verilator $(SCAN_VERILATOR_FLAGS) -Mdir $(@D) $(GATE_INPUTS) tb/gate/scan_shift_tb.sv \
	  > $(GATE_BUILD)/scan_build.log 2>&1 || { tail -n 40 $(GATE_BUILD)/scan_build.log; exit 1; }; \
	touch $@; \
	echo "scan-sim: Verilator build $$(( $$(date +%s) - start )) s"

# Chain table, bench run and verdict: chain report, log stem
define scan_run
start=$$(date +%s); \
python3 $(GATE_SCRIPT) chains --netlist $(NETLIST) --chains $(1) --models $(GATE_SOURCES) \
  --output $(2).tab > $(2).log 2>&1; \
if [ $$? -ne 0 ]; then echo "SCAN FAIL: no chain table from $(1)" >> $(2).log; cat $(2).log; exit 1; fi; \
timeout $(GATE_TIMEOUT) ./$(SCAN_BINARY) +chains=$(2).tab +rst_n=$(SCAN_RST_N) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) >> $(2).log 2>&1; \
status=$$?; \
grep -v '^- ' $(2).log; \
echo "scan-sim: $(NETLIST), $(1), $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(2).log && ! grep -q 'SCAN FAIL' $(2).log
endef

scan-sim: $(and $(wildcard $(NETLIST)),$(wildcard $(CHAINS)),$(SCAN_BINARY))
	@$(call gate_require,SCAN,$(NETLIST) $(CHAINS) $(SCAN_BINARY))
	@$(call scan_run,$(CHAINS),$(GATE_BUILD)/scan_sim)

# Two wrong chain reports for one chain, each of which must give SCAN FAIL.
# In the first the header length alone is one lower. In the second the header
# and the flop list are both one flop short, which the report reader accepts.
scan-sim-bad: $(and $(wildcard $(NETLIST)),$(wildcard $(CHAINS)),$(SCAN_BINARY))
	@$(call gate_require,SCAN,$(NETLIST) $(CHAINS) $(SCAN_BINARY))
	@mkdir -p $(GATE_DIR)/bad
	@awk -v chain=$(SCAN_BAD_CHAIN) '/^chain / && $$2 == chain { $$5-- } { print }' \
	  $(CHAINS) > $(GATE_DIR)/bad/chains_header.txt
	@awk -v chain=$(SCAN_BAD_CHAIN) '/^chain / { current = $$2; count = 0; \
	  if (current == chain) { $$5--; limit = $$5 } print; next } \
	  current == chain && ++count > limit { next } { print }' \
	  $(CHAINS) > $(GATE_DIR)/bad/chains_short.txt
	@for case in header short; do \
	  echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) report, case $$case"; \
	  if ( $(call scan_run,$(GATE_DIR)/bad/chains_$$case.txt,$(GATE_DIR)/bad/scan_$$case) ); then \
	    echo "scan-sim-bad: FAIL, case $$case passed"; exit 1; \
	  fi; \
	  grep -q 'SCAN FAIL' $(GATE_DIR)/bad/scan_$$case.log \
	    || { echo "scan-sim-bad: FAIL, case $$case ended without SCAN FAIL"; exit 1; }; \
	done; \
	echo "scan-sim-bad: both cases failed as required"

# ---------------------------------------------------------------------------
# Unknown values after reset
# ---------------------------------------------------------------------------

# The bench's own clock gate model counts gates with an unknown enable.
XPROP_SOURCES := $(GATE_MODELS) $(filter-out %/ICGx1_ASAP7_75t_L.sv,$(wildcard tb/models/*.sv)) \
                 tb/gate/icg_xprop.sv tb/gate/xprop_tb.sv

$(XPROP_VVP): $(XPROP_SOURCES) $(GATE_PHYSICAL) $(wildcard $(NETLIST))
	@$(call gate_require,XPROP,$(NETLIST))
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	iverilog $(XPROP_IVERILOG_FLAGS) -o $@ $(GATE_PHYSICAL) $(NETLIST) $(XPROP_SOURCES) \
	  > $(GATE_BUILD)/xprop_build.log 2>&1 || { tail -n 40 $(GATE_BUILD)/xprop_build.log; exit 1; }; \
	echo "xprop-sim: Icarus build $$(( $$(date +%s) - start )) s"

# Bench run and verdict: compiled bench, log
define xprop_run
start=$$(date +%s); \
timeout $(GATE_TIMEOUT) vvp -n $(1) > $(2) 2>&1; \
status=$$?; \
cat $(2); \
echo "xprop-sim: $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] && grep -qx 'XPROP PASS' $(2) && ! grep -q 'XPROP FAIL' $(2)
endef

xprop-sim: $(if $(wildcard $(NETLIST)),$(XPROP_VVP))
	@$(call gate_require,XPROP,$(NETLIST) $(XPROP_VVP))
	@echo "xprop-sim: $(NETLIST)"
	@$(call xprop_run,$(XPROP_VVP),$(GATE_BUILD)/xprop_sim.log)

# Two broken copies of the netlist, each of which must give XPROP FAIL with
# its own finding. In the first the flop behind one control output takes its
# own QN as D, which removes its reset term. In the second one clock gate
# enable is left undriven.
xprop-sim-bad: $(if $(wildcard $(NETLIST)),$(GATE_PHYSICAL))
	@$(call gate_require,XPROP,$(NETLIST) $(GATE_PHYSICAL))
	@mkdir -p $(GATE_DIR)/bad
	@for case in reset gate; do \
	  echo "xprop-sim-bad: case $$case"; \
	  bad=$(GATE_DIR)/bad/xprop_$$case; \
	  if [ $$case = reset ]; then \
	    arguments="--port $(XPROP_BAD_PORT)"; finding='^$(XPROP_BAD_PORT) +[0-9]+ +[1-9]'; \
	  else \
	    arguments="--gate $(XPROP_BAD_GATE)"; finding='^clock gates with an unknown enable .*: [1-9]'; \
	  fi; \
	  python3 $(GATE_SCRIPT) break --netlist $(NETLIST) $$arguments --models $(GATE_SOURCES) \
	    --output $$bad.v || exit 1; \
	  iverilog $(XPROP_IVERILOG_FLAGS) -o $$bad.vvp $(GATE_PHYSICAL) $$bad.v $(XPROP_SOURCES) \
	    > $$bad.build.log 2>&1 || { tail -n 40 $$bad.build.log; exit 1; }; \
	  if ( $(call xprop_run,$$bad.vvp,$$bad.log) ); then \
	    echo "xprop-sim-bad: FAIL, case $$case passed"; exit 1; \
	  fi; \
	  grep -q 'XPROP FAIL' $$bad.log && grep -Eq "$$finding" $$bad.log \
	    || { echo "xprop-sim-bad: FAIL, case $$case did not report its finding"; exit 1; }; \
	done; \
	echo "xprop-sim-bad: both cases failed as required"
