# ==============================================================================
# eco.tcl: timing and limit repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] eco_session.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Figures before the ECO
# ------------------------------------------------------------------------------

remove_fillers
eco_extract $eco_dir/5_4_eco_before.spef
set before [eco_figures]
eco_write_figures $before $eco_dir/5_4_eco_before.txt
puts "eco: before $before"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cell states
# ------------------------------------------------------------------------------

# A cell's state is its master, place, orientation and signal nets by pin. A
# net whose pins changed or moved is one of the nets of a cell whose state
# changed, was added or was removed.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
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

proc same_but_master {old new} {
  if {[lrange $old 1 end] ne [lrange $new 1 end]} {
    return 0
  }
  return [expr {[pin_shapes [lindex $old 0]] eq [pin_shapes [lindex $new 0]]}]
}

proc changed_cells {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend names $name
    } elseif {[dict get $before $name] ne $state && ![same_but_master [dict get $before $name] $state]} {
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
puts "eco: [dict size $states_before] cell states in [expr {[clock seconds] - $start}] s"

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

# As after the tree, hold repair may use the LVT HB delay cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Timing is repaired in the sign-off modes: the flow's mode leaves scan_en
# free and also times paths from the scan_en port that neither mode times, on
# which a hold repair at global route had not finished after 28 minutes
# (grtrep-2 in runs/fifth_pass.rst). Setup is repaired in func (shift runs
# at ten times the period), hold in func and then shift, with no setup margin
# binding it, as after global route (flow/grt_post.tcl).
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
foreach scan_en_value {0 1} {
  set_case_analysis $scan_en_value [get_ports scan_en]
  repair_timing_helper -hold
}
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Cells that repair left alone are locked, so that only new and resized cells
# move and no routed cell is disturbed.
set states_repaired [cell_states $block]
set repaired [dict create]
foreach name [changed_cells $states_before $states_repaired] {
  dict set repaired $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $repaired [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [dict size $repaired] cells changed by repair, [llength $locked] locked"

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

set states_after [cell_states $block]
set changed [changed_cells $states_before $states_after]
set nets [dict create]
foreach name $changed {
  foreach states [list $states_before $states_after] {
    if {[dict exists $states $name]} {
      foreach {pin net_name} [lindex [dict get $states $name] 3] {
        dict set nets $net_name 1
      }
    }
  }
}

set destroyed 0
set net_list [open $eco_dir/5_4_eco_nets.txt w]
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  puts $net_list $net_name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $net_list
puts "eco: [llength $changed] cells changed, [dict size $nets] nets touched, $destroyed wires destroyed"

global_route -end_incremental \
  -congestion_report_file $::env(ECO_REPORTS)/5_4_eco_congestion.rpt

global_connect

# ------------------------------------------------------------------------------
# Database for detailed routing
# ------------------------------------------------------------------------------

eco_write_figures [dict create \
  "cells added"    [expr {[eco_logic_cells] - [dict get $before "logic cells"]}] \
  "cells changed"  [llength $changed] \
  "nets rerouted"  [dict size $nets]] $eco_dir/5_4_eco_changes.txt
write_db $eco_dir/5_4_eco_grt.odb
puts "eco: wrote $eco_dir/5_4_eco_grt.odb"
