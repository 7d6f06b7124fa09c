# ==============================================================================
# cts_post.tcl: balanced branches, SRAM clocks, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Leaf buffers at their registers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_leaf.tcl]
clock_leaf::run

# ------------------------------------------------------------------------------
# Late gates moved up the tree, gated and free branches balanced
# ------------------------------------------------------------------------------

# The arrivals need the propagated clock of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
clock_balance::map_pins
clock_balance::climb
clock_balance::run

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, fed from the ungated register
# tree at the level whose arrival comes nearest the registers' mean
# (sram_clock.tcl), so that no SRAM lands behind a clock gate and the banks'
# clock is not late against the flops that write them.
sram_clock::hang $::sram_clock_pins [lindex $::env(CTS_BUF_LIST) 0]

# ------------------------------------------------------------------------------
# Scan chains by leaf
# ------------------------------------------------------------------------------

# Links between leaves share only the trunk, and the clock derates then cost
# their scan inputs about 30 ps of hold at FF (scan_reorder.tcl). The new
# chain report replaces the placement's for the gate-level runs.
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder::run $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_cts.txt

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
# Scan flops may be sized up where their one drive meets a long scan wire.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing_helper -setup

# Hold cells on long wires broke the slew and capacitance limits (run
# pass-2), so the design is repaired after hold repair, with room below the
# Liberty limits for the routed wires, and hold once more. The margins are set
# here because placement reads the same variables.
repair_timing_helper -hold
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
repair_design_helper
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
