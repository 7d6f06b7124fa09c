# ==============================================================================
# eco.mk: timing ECO on the routed database, and memory checks
# ==============================================================================

# The ECO reads the detailed route's database before fill. Its own database
# is routed and filled, and 5_2_route.odb stays as the database before it.
ECO_INPUT   ?= $(DRT_ODB)
ECO_SDC     ?= $(FLOW_RESULTS)/5_1_grt.sdc
ECO_DIR     ?= $(FLOW_RESULTS)
ECO_LOGS    ?= $(FLOW_LOGS)
ECO_REPORTS ?= $(FLOW_REPORTS)
ECO_ODB     := $(ECO_DIR)/5_4_eco.odb
# The ECO's detailed route has the machine to itself, as the route has.
ECO_THREADS ?= $(ROUTE_CORES)

# Peak memory in GB of detailed routing, rounded up, with the swap counted
# (run pass-14t, 14 threads: 43,183,720 kB resident, or 41.2 GB in the unit of
# scripts/check_memory.sh, 1,048,576 kB). The router holds each routing
# window's data until its whole batch of windows is done, so the need follows
# the routed area and the fixed shapes in it (flow/pdn.tcl), not the thread
# count. The ECO's detailed route keeps the old wires as fixed shapes in
# every routing window, and on pass-2's database its first pass grew at the
# full route's rate, so it is given the same need.
ROUTE_MEMORY_GB ?= 42
ECO_MEMORY_GB   ?= $(ROUTE_MEMORY_GB)

CHECK_MEMORY := $(FLOW_ROOT)/scripts/check_memory.sh

ECO_INPUTS := $(FLOW_SDC) $(FLOW_DIR)/eco.mk $(addprefix $(FLOW_DIR)/,eco_rc.tcl eco.tcl eco_route.tcl eco_session.tcl) \
              $(CHECK_MEMORY)

$(FLOW_STAMPS)/eco.hash: FLOW_INPUTS   = $(ECO_INPUTS)
$(FLOW_STAMPS)/eco.hash: FLOW_SECTIONS = Design Routing Global_route
$(FLOW_STAMPS)/eco.hash: FLOW_EXTRA    = ECO_THREADS=$(ECO_THREADS)

# One ECO session: script, log stem, database. A plain variable, so that
# its lines join into one shell command, also inside a loop.
eco_session = $(ORFS_MAKE_CORNERS) run RUN_SCRIPT=$(FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(ECO_LOGS) \
  NUM_CORES=$(ECO_THREADS) ECO_DATABASE=$(3) ECO_SDC=$(ECO_SDC) ECO_INPUT=$(ECO_INPUT) \
  ECO_DIR=$(ECO_DIR) ECO_REPORTS=$(ECO_REPORTS) ECO_OUTPUT=$(ECO_ODB) \
  && grep -q '^eco: wrote ' $(ECO_LOGS)/$(2).log

# The route session runs again, up to ECO_ROUTE_TRIES in all, only while it
# stops on a pin without an access point (DRT-1231, flow/eco_route.tcl). The
# pins come from the router's error lines in the session's log, since the
# error that reaches the script names none.
ECO_ROUTE_TRIES ?= 4
ECO_ACCESS_PINS = sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p'

# Extraction in one session; repair, placement and global route in a
# second; detailed route and fill in a third, so that a failed route can be
# run again from the first's database. Where the repair changed no net, the
# third session reads the routed database and makes the repair's flavor
# swaps on it, because the second session's global route has destroyed the
# wires of the swapped cells' nets (flow/eco.tcl). Each session must also
# end with its own 'eco: wrote' line, so that one that stops early without
# an error still fails.
define eco_stage
	@mkdir -p $(ECO_DIR) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_ODB) $(ECO_DIR)/5_4_eco_grt.odb $(ECO_DIR)/5_4_eco_access.txt $(ECO_DIR)/5_4_eco_access.new \
	  $(ECO_DIR)/5_4_eco_swaps.txt $(ECO_DIR)/5_4_eco_nets.txt \
	  $(ECO_DIR)/5_4_eco_before.spef
	$(call eco_session,eco_rc,5_4_eco_rc,$(ECO_INPUT))
	$(call eco_session,eco,5_4_eco_repair,$(ECO_INPUT))
	if [ -s $(ECO_DIR)/5_4_eco_nets.txt ]; then $(CHECK_MEMORY) $(ECO_MEMORY_GB) "ECO detailed route"; fi
	route_input=$(ECO_DIR)/5_4_eco_grt.odb; [ -s $(ECO_DIR)/5_4_eco_nets.txt ] || route_input=$(ECO_INPUT); \
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	  if ( $(call eco_session,eco_route,5_4_eco_route,$$route_input) ); then break; fi; \
	  $(ECO_ACCESS_PINS) $(ECO_LOGS)/5_4_eco_route.log > $(ECO_DIR)/5_4_eco_access.new; \
	  [ -s $(ECO_DIR)/5_4_eco_access.new ] || exit 1; \
	  sed 's/^/eco: pin without access /' $(ECO_DIR)/5_4_eco_access.new; \
	  cat $(ECO_DIR)/5_4_eco_access.new >> $(ECO_DIR)/5_4_eco_access.txt; \
	  [ $$try -lt $(ECO_ROUTE_TRIES) ] || exit 1; \
	  cp $(ECO_LOGS)/5_4_eco_route.log $(ECO_LOGS)/5_4_eco_route_try$$try.log; \
	done
	@sed -n '/^ECO on /,/^antenna violations/p' $(ECO_LOGS)/5_4_eco_route.log
endef

.PHONY: eco eco-dev route-memory route-memory-bad
eco: $(ECO_ODB)

$(ECO_ODB): $(ECO_INPUT) $(FLOW_STAMPS)/eco.hash
	$(eco_stage)

# The ECO is in the path to GDS: 5_route.odb is the ECO's database, with
# fill, and the route's SDC. Its repair keeps every footprint (flow/eco.tcl),
# so its route session runs the router only where a net changed. With
# ECO_IN_PATH = 0, 5_route.odb is the detailed route's database with fill.
ECO_IN_PATH ?= 1

ifeq ($(ECO_IN_PATH),1)
$(ROUTE_ODB): $(ECO_ODB)
	cp $(ECO_ODB) $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS_MAKE_CORNERS) do-5_route do-5_route.sdc
else
$(ROUTE_ODB): $(DRT_ODB)
	$(ORFS_MAKE_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc
endif

# The same stage without stamps, on a copy of a routed database:
# make eco-dev ECO_INPUT=... ECO_SDC=... ECO_DIR=... ECO_LOGS=... ECO_REPORTS=...
eco-dev:
	$(eco_stage)

# ==============================================================================
# Memory ahead of detailed routing
# ==============================================================================

route-memory:
	$(CHECK_MEMORY) $(ROUTE_MEMORY_GB) "detailed route"

# The check must stop on a need that no machine here meets.
route-memory-bad:
	@if $(CHECK_MEMORY) 4096 "detailed route"; then \
	  echo "route-memory-bad: FAIL, 4096 GB passed"; exit 1; \
	fi
	@echo "route-memory-bad: the check stopped as required"
