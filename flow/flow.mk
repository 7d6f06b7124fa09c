# ==============================================================================
# flow.mk: implementation targets, redone on changed input content
# ==============================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR      := $(FLOW_ROOT)/flow
FLOW_BUILD    := $(FLOW_ROOT)/build/flow
FLOW_ORFS     := $(or $(FLOW_HOME),/opt/orfs/flow)
FLOW_OPENROAD := openroad -no_splash -threads 8

# One thread count for every run, so that results repeat exactly. The count is
# part of every stage's stamp, so another count on the command line redoes the
# flow from synthesis.
FLOW_CORES := 8

# Detailed route alone runs at 14 threads of the machine's 15, since nothing
# else of the flow runs beside it. Its memory follows the routed area of a batch, not the
# thread count (runs/first_pass.rst, section 4), so the count shortens the
# route without raising its need. The count is part of the route's stamp.
ROUTE_CORES := 14

FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/lazarette_spmm/base
FLOW_LOGS    := $(FLOW_BUILD)/logs/asap7/lazarette_spmm/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/lazarette_spmm/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_SDC     := $(FLOW_ROOT)/constraints/lazarette_spmm.sdc

SYNTH_ODB    := $(FLOW_RESULTS)/1_synth.odb
FLOOR_ODB    := $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_ODB   := $(FLOW_RESULTS)/3_3_place_gp.odb
DETAILED_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB      := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB      := $(FLOW_RESULTS)/5_1_grt.odb
DRT_ODB      := $(FLOW_RESULTS)/5_2_route.odb
ROUTE_ODB    := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB    := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS    := $(FLOW_RESULTS)/6_final.gds

# CI places through global placement, and its checks read that database.
PLACED_ODB := $(GLOBAL_ODB)

# The platform sets DONT_USE_CELLS after the design's settings, so the full
# list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ARGS := DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) \
             DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)')
# The ORFS stages of one target run in order, also under a parallel make.
ORFS_MAKE := cd $(FLOW_BUILD) && $(MAKE) -j1 --no-print-directory -f $(FLOW_ORFS)/Makefile $(FLOW_ARGS)

# From the tree on, repair and reports see the slow and the fast corner.
ORFS_MAKE_CORNERS := $(ORFS_MAKE) CORNERS='WC BC'

# An own script in an ORFS session: script, SDC mode, database
define orfs_run
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
	  SDC_MODE=$(2) CHECK_DATABASE=$(3) CHECK_SDC=$(FLOW_SDC)

endef

# ==============================================================================
# Stage inputs
# ==============================================================================

# Each stage hashes its own files and its own sections of config.mk, so that
# a floorplan setting does not redo synthesis. Later stages also depend on the
# earlier stages' databases.
FLOW_RTL := $(or $(RTL_FILES),$(shell $(FLOW_DIR)/rtl_files.py $(FLOW_ROOT)))

SYNTH_INPUTS     := $(FLOW_RTL) $(FLOW_SDC) $(FLOW_DIR)/rtl_files.py $(FLOW_DIR)/synth.tcl \
                    $(FLOW_DIR)/report_cells.tcl
FLOORPLAN_INPUTS := $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,floorplan.py pins.tcl scan_insert.tcl pdn.tcl)
PLACE_INPUTS     := $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,scan_stitch.tcl global_connect.tcl)
CTS_INPUTS       := $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,cts_pre.tcl gate_clone.tcl cts_post.tcl clock_leaf.tcl clock_balance.tcl sram_clock.tcl \
                    scan_reorder.tcl global_connect.tcl)
ROUTE_INPUTS     := $(FLOW_SDC) $(FLOW_DIR)/grt_pre.tcl $(FLOW_DIR)/grt_post.tcl
FINISH_INPUTS    := $(FLOW_SDC) $(FLOW_DIR)/layer_rc.tcl

$(FLOW_STAMPS)/synth.hash:     FLOW_INPUTS   = $(SYNTH_INPUTS)
$(FLOW_STAMPS)/synth.hash:     FLOW_SECTIONS = Design Synthesis
$(FLOW_STAMPS)/floorplan.hash: FLOW_INPUTS   = $(FLOORPLAN_INPUTS)
$(FLOW_STAMPS)/floorplan.hash: FLOW_SECTIONS = Design Floorplan Routing
$(FLOW_STAMPS)/place.hash:     FLOW_INPUTS   = $(PLACE_INPUTS)
$(FLOW_STAMPS)/place.hash:     FLOW_SECTIONS = Design Placement Routing
$(FLOW_STAMPS)/cts.hash:       FLOW_INPUTS   = $(CTS_INPUTS)
$(FLOW_STAMPS)/cts.hash:       FLOW_SECTIONS = Design Clock_tree Routing
$(FLOW_STAMPS)/route.hash:     FLOW_INPUTS   = $(ROUTE_INPUTS)
$(FLOW_STAMPS)/route.hash:     FLOW_SECTIONS = Design Clock_tree Routing Global_route
$(FLOW_STAMPS)/route.hash:     FLOW_EXTRA    = ROUTE_CORES=$(ROUTE_CORES)
$(FLOW_STAMPS)/finish.hash:    FLOW_INPUTS   = $(FINISH_INPUTS)
$(FLOW_STAMPS)/finish.hash:    FLOW_SECTIONS = Design Routing Final_report

FLOW_TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)

# The lines of config.mk under the named section titles
FLOW_CONFIG_SECTIONS = awk -v sections="$(FLOW_SECTIONS)" \
  'BEGIN { split(sections, names, " "); for (n in names) { gsub("_", " ", names[n]); wanted["\# " names[n]] = 1 } } \
   /^\# [A-Z]/ && rule { keep = ($$0 in wanted) } { rule = /^\# ====/ } keep' $(FLOW_DIR)/config.mk

# A stamp changes only when the content of its stage's inputs does, so a fresh
# checkout with new file dates rebuilds nothing.
$(FLOW_STAMPS)/%.hash: flow-always
	@mkdir -p $(FLOW_STAMPS)
	@{ echo "$(FLOW_TOOLS) $(subst $(FLOW_ROOT),.,$(FLOW_ARGS))$(if $(FLOW_EXTRA), $(FLOW_EXTRA))"; $(FLOW_CONFIG_SECTIONS); \
	   cd $(FLOW_ROOT) && sha256sum $(FLOW_INPUTS:$(FLOW_ROOT)/%=%); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

.PHONY: flow-always
flow-always:

# ==============================================================================
# Synthesis
# ==============================================================================

.PHONY: synth
synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.hash
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys do-1_synth
	DATABASE=$@ $(FLOW_OPENROAD) -exit $(FLOW_DIR)/report_cells.tcl 2>&1 | tee $(FLOW_REPORTS)/synth_cells.txt

# ==============================================================================
# Floorplan: outline, pins, scan flops, macros, taps and power grid
# ==============================================================================

.PHONY: floorplan
floorplan: $(FLOOR_ODB)

$(FLOOR_ODB): $(SYNTH_ODB) $(FLOW_STAMPS)/floorplan.hash
	$(ORFS_MAKE) do-2_1_floorplan
	$(FLOW_OPENROAD) -python -exit $(FLOW_DIR)/floorplan.py place \
	  $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb 2>&1 \
	  | tee $(FLOW_LOGS)/2_2_floorplan_macro.log
	$(ORFS_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ==============================================================================
# Placement
# ==============================================================================

.PHONY: global_place place
global_place: $(GLOBAL_ODB)
place: $(DETAILED_ODB)

$(GLOBAL_ODB): $(FLOOR_ODB) $(FLOW_STAMPS)/place.hash
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(DETAILED_ODB): $(GLOBAL_ODB)
	$(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(foreach mode,func flow,$(call orfs_run,report_timing,$(mode),$@))
	DATABASE=$@ $(FLOW_OPENROAD) -exit $(FLOW_DIR)/report_cells.tcl 2>&1 | tee $(FLOW_REPORTS)/place_cells.txt

# ==============================================================================
# Checks
# ==============================================================================

# CI runs the flow through global placement and stops on an unconstrained
# endpoint, a constraint that matches nothing or an unconnected supply pin in
# any mode, or on a floorplan or scan violation (macro legality included).
.PHONY: ci-place check-floorplan
ci-place: $(GLOBAL_ODB)
	$(call orfs_run,ci_grid,func,$(FLOOR_ODB))
	$(foreach mode,func shift flow,$(call orfs_run,ci_checks,$(mode),$(GLOBAL_ODB)))
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk --odb $(GLOBAL_ODB)

check-floorplan: $(DETAILED_ODB)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk --odb $(DETAILED_ODB)

# ==============================================================================
# Global route trial and layout picture
# ==============================================================================

.PHONY: route-trial layout-image layout-image-final layout-image-overview
route-trial: $(DETAILED_ODB)
	$(call orfs_run,route_trial,flow,$(DETAILED_ODB))

layout-image: $(DETAILED_ODB)
	CHECK_DATABASE=$(DETAILED_ODB) DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	  $(FLOW_OPENROAD) -exit $(FLOW_DIR)/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_RESULTS)/3_place.def -rd png_file=$(FLOW_REPORTS)/3_place.png \
	  -rd view_name=placement -r $(FLOW_DIR)/layout_image.py

# The README picture: die, macros, units by colour and pin edges, from the
# final DEF
layout-image-overview: $(FINAL_GDS)
	klayout -zz -rd def_file=$(FLOW_RESULTS)/6_final.def -rd png_file=$(FLOW_REPORTS)/6_final_overview.png \
	  -rd view_name=overview -r $(FLOW_DIR)/layout_image.py

# The routed layout with every layer, from the final DEF
layout-image-final: $(FINAL_GDS)
	klayout -zz -rd def_file=$(FLOW_RESULTS)/6_final.def -rd png_file=$(FLOW_REPORTS)/6_final.png \
	  -rd view_name=final -r $(FLOW_DIR)/layout_image.py

# ==============================================================================
# Clock tree, routing and finish
# ==============================================================================

.PHONY: cts global_route detailed_route route final
cts: $(CTS_ODB)
global_route: $(GRT_ODB)
detailed_route: $(DRT_ODB)
route: $(ROUTE_ODB)
final: $(FINAL_GDS)

$(CTS_ODB): $(DETAILED_ODB) $(FLOW_STAMPS)/cts.hash
	$(ORFS_MAKE_CORNERS) do-4_1_cts do-4_cts

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/route.hash
	$(ORFS_MAKE_CORNERS) do-5_1_grt

# Detailed route needs about ROUTE_MEMORY_GB of memory, so memory and swap
# are checked first (flow/eco.mk). Fill, or the timing ECO and its fill, follow it
# (flow/eco.mk).
$(DRT_ODB): $(GRT_ODB)
	$(CHECK_MEMORY) $(ROUTE_MEMORY_GB) "detailed route"
	$(ORFS_MAKE_CORNERS) NUM_CORES=$(ROUTE_CORES) do-5_2_route

$(FINAL_ODB): $(ROUTE_ODB) $(FLOW_STAMPS)/finish.hash
	$(ORFS_MAKE_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_MAKE_CORNERS) do-gds

# ==============================================================================
# Reports of the built tree and the final layout
# ==============================================================================

# Insertion delay and skew at each corner, after the tree and on the final
# database with its extracted parasitics.
# One corner a session: stage, corner, database, parasitics
define clock_report_run
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(1)_$(2) \
	  CORNER=$(2) SDC_MODE=func CHECK_DATABASE=$(3) CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$(4)

endef

# Failing hold endpoints by kind at the fast corner, in the func and flow
# modes, on the built tree with placement parasitics.
define hold_report_run
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/report_hold.tcl RUN_LOG_NAME_STEM=report_hold_$(1)_$(2) \
	  CORNER=BC SDC_MODE=$(2) CHECK_DATABASE=$(3) CHECK_SDC=$(FLOW_SDC)

endef

.PHONY: clock-report hold-report final-checks
clock-report: $(CTS_ODB)
	$(foreach corner,WC BC,$(call clock_report_run,cts,$(corner),$(CTS_ODB),))

hold-report: $(CTS_ODB)
	$(foreach mode,func flow,$(call hold_report_run,cts,$(mode),$(CTS_ODB)))

final-checks: $(FINAL_GDS)
	$(foreach corner,WC TC BC,$(call clock_report_run,final,$(corner),$(FINAL_ODB),$(FLOW_RESULTS)/6_final.spef))
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk --odb $(FINAL_ODB)

# Each of the project's own layout checks must fail on a planted fault: a
# turned macro, SLVT cells over the limit and a broken scan chain for the
# floorplan check, and a database without a tree for the clock report.
FLOW_FAULTS := turned_macro slvt_cells broken_chain

.PHONY: own-checks-bad
own-checks-bad: $(DETAILED_ODB)
	@mkdir -p $(FLOW_BUILD)/faults
	@for fault in $(FLOW_FAULTS); do \
	  python3 $(FLOW_ROOT)/scripts/plant_fault.py $$fault $(DETAILED_ODB) $(FLOW_BUILD)/faults/$$fault.odb || exit 1; \
	  if python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_DIR)/config.mk \
	       --odb $(FLOW_BUILD)/faults/$$fault.odb > $(FLOW_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "own-checks-bad: FAIL, check_floorplan passed with $$fault"; exit 1; \
	  fi; \
	  grep VIOLATION $(FLOW_BUILD)/faults/$$fault.log | head -n 1; \
	done
	@if $(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fault \
	     SDC_MODE=func CHECK_DATABASE=$(DETAILED_ODB) CHECK_SDC=$(FLOW_SDC) > $(FLOW_BUILD)/faults/clock.log 2>&1; then \
	  echo "own-checks-bad: FAIL, clock_report passed on a database without a tree"; exit 1; \
	fi
	@grep -m 1 "the tree is not built" $(FLOW_BUILD)/faults/clock.log
	@echo "own-checks-bad: every planted fault failed its check"

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)
