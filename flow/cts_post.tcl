# ==============================================================================
# cts_post.tcl: SRAM clocks on the register tree, constraints again, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the net of the nearest leaf buffer of the register
# tree, so that the macro is clocked with the flops around it. Only buffers
# reached from the clock port through buffers count, so that no SRAM lands
# behind a clock gate.
set leaf_buffers {}
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_flops 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {[string match BUF* $master]} {
      # The tree builder's dummy loads are buffers with no output net
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set drives_flops 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_flops && $driver ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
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
