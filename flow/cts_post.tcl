# ==============================================================================
# cts_post.tcl: SRAM clocks on the register tree, constraints again, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the net of the nearest leaf buffer of the register
# tree, so that the macro is clocked with the flops around it.
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend leaf_buffers $inst
      break
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "cts_post: the clock tree has no leaf buffers"
}

foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_buffer $buffer
    }
  }
  set leaf_net [[$best_buffer getFirstOutput] getNet]
  $iterm connect $leaf_net
  puts [format "cts_post: %s/%s on %s, %.1f um from its buffer" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_net getName] \
    [expr {$best_distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the project SDC is sourced again before repair.
# ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
