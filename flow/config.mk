# ==============================================================================
# config.mk: ORFS settings for lazarette_spmm, by flow stage
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = lazarette_spmm
export DESIGN_NICKNAME = lazarette_spmm
export PLATFORM        = asap7

# The file list is design.json's when the integrator has written it.
RTL_FILES ?= $(shell $(FLOW_DIR)/rtl_files.py $(PROJECT_ROOT))
export VERILOG_FILES = $(RTL_FILES)

export SDC_FILE      = $(PROJECT_ROOT)/constraints/lazarette_spmm.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SDC_MODE      = flow

MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# The stock per-stage timing reports take minutes at this size; the project's
# own reports replace them.
export SKIP_REPORT_METRICS = 1

# ==============================================================================
# Synthesis
# ==============================================================================

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_DFF_LIBERTY      = $(word 1,$(WC_NLDM_DFF_LIB_FILE))
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE =

# ==============================================================================
# Floorplan
# ==============================================================================

# Core width and height in um. The script snaps them to the row and track
# grids and derives the die from them. The outline holds the placed cells,
# taps and macros at the target utilization ('floorplan.py size' on a placed
# database gives it); 353 x 177 is from placement place-8a, whose cells filled
# 48.0% of the earlier 346 x 173.
export CORE_SIZE          = 353 177
export UTILIZATION_TARGET = 46
OUTLINE := $(shell $(FLOW_DIR)/floorplan.py outline $(CORE_SIZE))
export DIE_AREA  = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

export FOOTPRINT_TCL     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The congestion estimate stopped at 1.13 against the stock target of 1.01,
# and 13 reverted passes added 12 minutes. The global route of that placement
# had no overflow (M3 at 34%), so 1.15 is taken as routable.
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 1.15

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = 16

# Port buffers for the east pins in front of the partial-sum banks can land in
# the blocked strip beside them, 40 um from the nearest free row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {30 60}

export POST_RESIZE_TCL        = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/global_connect.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# Port budgets follow the built tree, so timing repair waits for the SDC to be
# read again after CTS.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# From the tree on, repair works on the slow and the fast corner together
# (flow/flow.mk passes CORNERS to these stages only). The SRAM views are
# typical only and serve both.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Sign-off reads hold with 8 ps of uncertainty at each corner, one corner at a
# time. The margins cover the difference from the flow's estimate, which put
# the routed gated groups up to 20 ps from their estimated arrival (run pass-2).
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 20

# Setup repair after the tree works on half of the failing endpoints. A full
# pass over every endpoint took longer than the rest of the flow on the
# unbalanced tree of run pass-2; the ECO stage takes what is left.
export TNS_END_PERCENT = 50

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==============================================================================
# Global route
# ==============================================================================

# The platform's own repair pass with global-route parasitics is left out,
# because it repairs with the platform's don't-use list, which bars the tree
# stage's delay cells and scan flop sizes. The project's pass
# (flow/grt_post.tcl) repairs design, setup and hold after the route instead
# (runs/fifth_pass.rst).
export SKIP_INCREMENTAL_REPAIR = 1

# Clock trunk layers (run grt-1 in runs/clock_tree.rst)
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# ==============================================================================
# Final report
# ==============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
