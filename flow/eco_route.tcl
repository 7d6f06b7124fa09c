# ==============================================================================
# eco_route.tcl: detailed route, fill and table of the ECO
# ==============================================================================

source [file join [file dirname [info script]] eco_session.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Flavor swaps
# ------------------------------------------------------------------------------

# Where no net changed, flow/eco.mk gives this session the routed database
# itself, and the repair's swaps are made here, with every wire kept
# (flow/eco.tcl). On the repair's own database they are already made.
set db [ord::get_db]
set channel [open $eco_dir/5_4_eco_swaps.txt]
set swapped 0
foreach {name master_name} [read $channel] {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name or master $master_name for a swap"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr swapped
  }
}
close $channel
puts "eco: $swapped cells swapped in this session"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The first passes route only nets without wires, from their new guides. The
# rest keep their wires, though later passes may move a neighbour's to clear a
# violation. Every routing window is still built with the old wires as fixed
# shapes, so the router needs much of the memory of a full route (trial
# eco-8: 25 GB at 8 threads in its first pass).
set drc_report $::env(ECO_REPORTS)/5_4_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch. The stage then writes the pins that the
# log names to a file and runs this session again (flow/eco.mk), and each
# such pin's net loses its wire too and is routed anew.
set access_file $eco_dir/5_4_eco_access.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin_name $access_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wire of [$net getName] destroyed for the pin $pin_name"
    }
  }
}

# Global route's incremental end, in a session that read the database from a
# file, gives every net new guides (pass-7's ECO, runs/seventh_pass.rst
# section 3); the router still leaves nets that have a wire alone in its
# first passes. Their guides stay: on the platform's small example design a
# route with the guides of kept nets cleared left violations next to them
# that no later pass could repair, and with the guides kept it ended clean
# (runs/eighth_pass.rst, section 3).
#
# A repair that changed no net (threshold-voltage swaps only, flow/eco.tcl)
# leaves every wire valid, and the router is not run: its table row then
# reads "not run", and the check that every net is routed still stands.
set channel [open $eco_dir/5_4_eco_nets.txt]
set touched [llength [regexp -all -inline -line {^\S+$} [read $channel]]]
close $channel
if {$touched == 0 && ![file exists $access_file]} {
  puts "eco: no net changed, detailed route not run"
  set violations "not run"
} else {
  set start [clock seconds]
  # The error's message holds only its code (run pass-11: "DRT-1231"); the
  # pin's name is in the log line before it, which flow/eco.mk reads.
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: detailed route stopped: $message"
    error $message
  }
  puts "eco: detailed route [expr {[clock seconds] - $start}] s, $touched nets changed"

  # A clean route leaves an empty report, so a missing one is a failure.
  if {![file exists $drc_report]} {
    error "eco: detailed route wrote no violation report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/5_4_eco_antennas.log]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {($violations ne "not run" && $violations > 0) || $unrouted} {
  error "eco: detailed route left $violations violations and unrouted nets ($unrouted), see $drc_report"
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

# Written before the extraction below, which rewrites the wires
# (eco_rc.tcl).
write_db $::env(ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Before and after
# ------------------------------------------------------------------------------

eco_extract $eco_dir/5_4_eco_after.spef
set before  [eco_read_figures $eco_dir/5_4_eco_before.txt]
set changes [eco_read_figures $eco_dir/5_4_eco_changes.txt]
set after   [eco_figures]

puts "\nECO on [file tail $::env(ECO_INPUT)], extracted parasitics, slack in ps"
puts [format "%-28s %10s %10s %10s" figure before after change]
dict for {key value} $before {
  set new [dict get $after $key]
  puts [format "%-28s %10s %10s %10s" $key $value $new [format %g [expr {$new - $value}]]]
}
dict for {key value} $changes {
  puts [format "%-28s %10s %10s %10s" $key "" $value ""]
}
puts [format "%-28s %10s %10s %10s" "route violations" "" $violations ""]
puts [format "%-28s %10s %10d %10s" "unrouted nets" "" $unrouted ""]
puts [format "%-28s %10s %10s %10s" "antenna violations" "" $antennas ""]
puts "eco: wrote $::env(ECO_OUTPUT)"
