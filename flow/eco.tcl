# ==============================================================================
# eco.tcl: timing and limit repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] eco_session.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Figures before the ECO
# ------------------------------------------------------------------------------

# The parasitics come from the extraction session (eco_rc.tcl), which
# leaves the database as the router wrote it.
remove_fillers
eco_read_spef $eco_dir/5_4_eco_before.spef
set before [eco_figures]
eco_write_figures $before $eco_dir/5_4_eco_before.txt
puts "eco: before $before"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cell and net states
# ------------------------------------------------------------------------------

# A cell's state is its master, place and orientation; a net's state is the
# list of its cell pins. A wire stays valid while its net keeps its pins and
# none of their cells moves or takes another footprint. Trial eco-6 took every
# cell with a reconnected pin for a changed one, freed it for legalization and
# destroyed the wires of all its nets, clock nets included: 3,268 wires for
# 931 new cells (runs/seventh_pass.rst, section 2).
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_states {block} {
  set states [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# A change of threshold voltage keeps the cell's outline and pin shapes, so
# its wires stay valid.
proc pin_shapes {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc same_footprint {old new} {
  if {[lrange $old 1 end] ne [lrange $new 1 end]} {
    return 0
  }
  return [expr {[pin_shapes [lindex $old 0]] eq [pin_shapes [lindex $new 0]]}]
}

# Cells that were added or removed, moved or took another footprint
proc moved_cells {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend names $name
    } elseif {[dict get $before $name] ne $state && ![same_footprint [dict get $before $name] $state]} {
      lappend names $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return $names
}

set start [clock seconds]
set states_before [cell_states $block]
set nets_before [net_states $block]
puts "eco: [dict size $states_before] cell and [dict size $nets_before] net states in [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nets that repair changes lose their extracted parasitics and are timed
# without wires (EST-0027), which makes them look fast. The route session's
# extraction gives the figures that count.
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The repair keeps every cell's footprint: setup is repaired by threshold-
# voltage swaps only, which keep the cell's outline and pin shapes, so that no
# wire is destroyed and the stage needs no detailed route (flow/eco_route.tcl
# runs one only where a net changed). The full repair of trial eco-10 on
# pass-8's routed database (design, setup and hold repair with the flow's
# 20 and 15 ps margins) destroyed 345 wires, mostly for 323 hold cells on
# endpoints that met hold without margin, and its route took 25 minutes and
# 46 GB for the first of its passes and was never run to its end. Of its
# 98 setup resizes, 91 were threshold-voltage swaps, and with them the
# repair reached +20.1 ps at its estimate from -4.4 ps (runs/eighth_pass.rst,
# section 9). Setup is repaired in func (shift runs at ten times the period)
# with the flow's margin. Hold, slew and capacitance are not repaired here:
# they need new cells, and with them new wires; the route session's table
# gives their figures after the swaps, and sign-off judges them.
#
# Hold cells keep their master. In pass-11's ECO the swap took 12 of them
# from the delay cell HB4xp67 to the buffer BUFx4 of the faster flavor:
# that removes the delay that hold repair put on those paths, and the two
# cells differ in pin shapes, so their 24 nets needed a detailed route
# (runs/tenth_pass.rst, section 3). Flavors of one cell (LVT and SLVT)
# have the same outline, pins and obstructions in the kit's LEF, apart from
# the threshold-voltage implant layers.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_cells $inst
  }
}
puts "eco: [llength $hold_cells] hold cells kept"
set ::env(SETUP_MOVE_SEQUENCE) vt_swap
foreach skip {SKIP_PIN_SWAP SKIP_GATE_CLONING SKIP_BUFFER_REMOVAL SKIP_LAST_GASP} {
  set ::env($skip) 1
}
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
foreach inst $hold_cells {
  $inst setDoNotTouch 0
}

# Swap list
#
# The global router's incremental mode, which repair_timing needs (without
# it the tool stopped with signal 11 in the router's callback of the first
# swap), destroys the wires of every net on a swapped cell: 390 nets lost
# their wires for 160 swaps on pass-11's routed database. The route session
# therefore takes the swaps from this list onto the routed database itself,
# where swapMaster between flavors keeps every wire.
set states_repaired [cell_states $block]
set swaps {}
dict for {name state} $states_repaired {
  if {[dict exists $states_before $name]} {
    set old [dict get $states_before $name]
    if {[lindex $old 0] ne [lindex $state 0] && [same_footprint $old $state]} {
      lappend swaps "$name [lindex $state 0]"
    }
  }
}
set channel [open $eco_dir/5_4_eco_swaps.txt w]
puts -nonewline $channel [join [concat $swaps {{}}] "\n"]
close $channel
puts "eco: [llength $swaps] cells swapped to another flavor"

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Only new cells and cells that took another footprint may move; every other
# cell is locked, reconnected ones too, so that no routed cell is disturbed.
set free [dict create]
foreach name [moved_cells $states_before $states_repaired] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [dict size $free] cells new or with another footprint, [llength $locked] locked"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

# A net is rerouted when its pins changed, or when a cell on it moved or took
# another footprint.
set states_after [cell_states $block]
set moved [moved_cells $states_before $states_after]
set nets_after [net_states $block]
set nets [dict create]
dict for {net_name pins} $nets_after {
  if {![dict exists $nets_before $net_name] || [dict get $nets_before $net_name] ne $pins} {
    dict set nets $net_name 1
  }
}
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}

set destroyed 0
set clock_nets 0
set net_list [open $eco_dir/5_4_eco_nets.txt w]
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  puts $net_list $net_name
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $net_list
puts "eco: [llength $moved] cells new, moved or with another footprint, [dict size $nets] nets touched\
  ($clock_nets clock nets), $destroyed wires destroyed"

global_route -end_incremental \
  -congestion_report_file $::env(ECO_REPORTS)/5_4_eco_congestion.rpt

global_connect

# ------------------------------------------------------------------------------
# Database for detailed routing
# ------------------------------------------------------------------------------

eco_write_figures [dict create \
  "cells added"    [expr {[eco_logic_cells] - [dict get $before "logic cells"]}] \
  "cells swapped"  [llength $swaps] \
  "cells moved"    [llength $moved] \
  "nets rerouted"  [dict size $nets]] $eco_dir/5_4_eco_changes.txt
write_db $eco_dir/5_4_eco_grt.odb
puts "eco: wrote $eco_dir/5_4_eco_grt.odb"
