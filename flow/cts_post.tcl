# ==============================================================================
# cts_post.tcl: SRAM clocks on the register tree, constraints again, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, fed from the ungated register
# tree at the level whose arrival comes nearest the registers' mean
# (sram_clock.tcl), so that no SRAM lands behind a clock gate and the banks'
# clock is not late against the flops that write them.
# The arrivals need the propagated clock of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock::hang $::sram_clock_pins [lindex $::env(CTS_BUF_LIST) 0]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the project SDC is sourced again before repair,
# after the SRAM buffers have loaded the tree. ORFS has unset SDC_FILE by this
# stage.
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The platform bars the HB delay cells with every *xp* cell. Hold repair may
# use the LVT ones, which give several times a buffer's delay for its area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
