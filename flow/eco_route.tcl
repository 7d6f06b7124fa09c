# ==============================================================================
# eco_route.tcl: detailed route, fill and table of the ECO
# ==============================================================================

source [file join [file dirname [info script]] eco_session.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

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
# net that the ECO did not touch. The pin is then written to a file, the
# stage runs this session again (flow/eco.mk), and each such pin's net loses
# its wire too and is routed anew.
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

# Global route's incremental end, in a session that read the database from
# a file, gave every net new guides, and the router routed them all again
# (pass-7's ECO, runs/seventh_pass.rst section 3). Nets that kept their wires
# lose their guides here, so that only the nets whose wires the repair
# session destroyed are routed (trials eco-8 and eco-9: 1,546 nets, and
# 19,226 wires in track assignment against 1,180,409). The first pass still
# reported over 2 million violations at 30% of the die with or without this
# (eco-9), for a cause not yet found, so the ECO stays out of the path to GDS
# (flow/eco.mk).
set kept 0
set to_route 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] == 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } else {
    incr to_route
  }
}
puts "eco: guides cleared on $kept nets that kept their wires, $to_route nets to route"

set start [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
  if {[regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin_name]} {
    set channel [open $access_file a]
    puts $channel $pin_name
    close $channel
    puts "eco: pin without access $pin_name"
  }
  error $message
}
puts "eco: detailed route [expr {[clock seconds] - $start}] s"

# A clean route leaves an empty report, so a missing one is a failure.
if {![file exists $drc_report]} {
  error "eco: detailed route wrote no violation report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/5_4_eco_antennas.log]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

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
puts [format "%-28s %10s %10d %10s" "route violations" "" $violations ""]
puts [format "%-28s %10s %10d %10s" "unrouted nets" "" $unrouted ""]
puts [format "%-28s %10s %10s %10s" "antenna violations" "" $antennas ""]

if {$violations > 0 || $unrouted} {
  error "eco: detailed route left $violations violations and unrouted nets ($unrouted), see $drc_report"
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
