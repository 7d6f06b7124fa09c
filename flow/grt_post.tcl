# ==============================================================================
# grt_post.tcl: repair with global-route parasitics
# ==============================================================================

# Design repair after the tree judges wires at the placement estimate. On the
# global route of run pass-4 the routed wires put 683 pins over the slew limit
# and 2 over the capacitance limit, against 757 and 4 at sign-off; they are
# single loads 95 to 125 um behind BUFx2 and BUFx3 placement buffers. Design
# repair with the global route's parasitics, followed by an incremental route
# of what it changed, cleared every one of them in about two minutes and
# raised the worst setup slack from -151 to -114 ps (trial grtrep-1 in
# runs/fifth_pass.rst). Setup repair follows with the same parasitics and
# the tree stage's 20 ps margin, on a fifth of the failing endpoints; on the
# same database the pass took 11 minutes at 4 threads, and after the
# incremental route the worst slack was -14 ps and the total -0.7 ns (trial
# grtrep-4); the worst hold slack went from -70 to -94 ps there. On pass-4's
# tree, design repair with a 10% margin buffered 483 nets instead of 379, and
# setup repair then stopped at -51 ps on a lane's operand register
# (grtrep-3); pass-7's sign-off showed the slew margin to be needed (below).
#
# Hold is repaired last, in the sign-off modes and not in the flow's: with
# scan_en free, hold repair spent itself on paths from the scan_en port to
# scan-enable pins that neither mode times, and had not finished after 28
# minutes (grtrep-2). With scan_en held at 0 (func) and then at 1 (shift),
# on the global route of run pass-6, it found 350 endpoints below a 10 ps
# margin at FF (worst -37.0 ps, in func), cleared them in 130 s and 66 s at
# one thread, and after the incremental route left -0.6 ps on one endpoint
# with the setup slack unchanged (trials grthold-1 and grthold-2 in
# runs/sixth_pass.rst). No setup margin binds it, since setup repair has
# already worked down to the margin it could reach.

# The stage has barred the platform's don't-use list again: the tree stage's
# delay cells and scan flop sizes are allowed here as there (cts_post.tcl).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# The wires changed by one repair are routed again before the next reads them.
proc grt_post_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# The clock nets' worst load slews at the global route's estimate, before and
# after the repairs, to set beside sign-off's extracted figures. In pass-8's
# sign-off three leaf buffers' inputs on the free trunk's net of
# clkbuf_2_1_0_clk were over the slew limit (up to 387 ps at SS), where the
# tree stage's placement estimate reads 113 ps on the same net at SS; sizing
# its driver up to BUFx24 took that estimate only to 102 ps, since the wire
# and not the driver sets it. Design repair leaves clock nets alone.
namespace eval grt_post {}

# The worst slew at the loads of a net, ps, over the loaded corners
proc grt_post::load_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc grt_post::clock_slew_report {label count} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend rows [list [load_slew [$net getName]] [$net getName] [llength [$net getITerms]]]
  }
  puts "grt_post: worst clock-net load slews $label, of [llength $rows] clock nets"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    puts [format "grt_post:   %7.1f ps  %-44s %d pins" {*}$row]
  }
}

grt_post::clock_slew_report "at the global route" 12

# Pass-7's sign-off extraction put 64 pins up to 17% over the slew limit that
# this repair had met at the global route's estimate (runs/seventh_pass.rst),
# so design repair keeps the tree stage's 20% slew margin. No capacitance
# limit was missed, and the capacitance margin stays at 0.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  0
repair_design_helper
grt_post_reroute congestion_post_grt_design.rpt

# Setup is repaired in func, with scan_en held at 0 as sign-off times it. In
# the flow's mode pass-7's repair ended on scan_en paths into clock-gate SE
# pins, which func does not time and shift times at ten times the period.
proc grt_post_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing_helper -setup
  unset_case_analysis [get_ports scan_en]
}

# Hold in func and then shift, with no setup margin binding it
proc grt_post_hold {} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) 0
  foreach scan_en_value {0 1} {
    set_case_analysis $scan_en_value [get_ports scan_en]
    repair_timing_helper -hold
  }
  unset_case_analysis [get_ports scan_en]
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
}

proc grt_post_report {label} {
  set_case_analysis 0 [get_ports scan_en]
  puts "grt_post: func setup after $label"
  report_worst_slack -max
  report_tns
  unset_case_analysis [get_ports scan_en]
}

set ::env(TNS_END_PERCENT) 20
grt_post_setup
grt_post_reroute congestion_post_grt_timing.rpt
grt_post_report "setup repair"

grt_post_hold
grt_post_reroute congestion_post_grt_hold.rpt
grt_post_report "hold repair"

# In pass-7 the incremental route after the repairs took 10 ps from the worst
# setup slack (+7.3 ps at the repair's end, -2.7 ps after the route, -9.1 ps
# at sign-off). A second setup pass works on the rerouted wires, and hold is
# repaired once more after it, since its threshold-voltage swaps speed up
# short paths too.
grt_post_setup
grt_post_hold
grt_post_reroute congestion_post_grt_final.rpt
grt_post_report "second setup and hold repair"

# Pass-8 ended its global route with 6 pins over the slew limit, and its
# sign-off with 11, four of them pins of hold cells that came after the only
# design repair (runs/eighth_pass.rst, section 7). Design repair runs once
# more on the rerouted wires of the last hold cells, with the same margin,
# and hold once more after its route, since a resized driver can speed up a
# short path. This repair is for slew and capacitance only: in trial grt-10
# (pass-6's tree through this stage) the flow mode's fanout limit of 24,
# which is there to build the scan-enable tree at the first design repair,
# caught one net over it after the setup and hold passes, and design repair
# strung a delay cell and five BUFx2 in series on that net, on a path of 36
# stages, so that setup went from +18.3 to -234 ps. The limit is lifted for this
# repair and the delay cells barred, and both are set back after it.
proc grt_post_design_slew {} {
  set flow_mode [expr {$::env(SDC_MODE) eq "flow"}]
  if {$flow_mode} {
    set_max_fanout 100000 [current_design]
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_design_helper
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  if {$flow_mode} {
    set_max_fanout 24 [current_design]
  }
}
grt_post_design_slew
grt_post_reroute congestion_post_grt_design2.rpt
grt_post_hold
grt_post_reroute congestion_post_grt_hold2.rpt
grt_post_report "last design and hold repair"

global_connect
check_placement -verbose
report_worst_slack -max
report_tns
report_worst_slack -min
puts "grt_post: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
grt_post::clock_slew_report "after the repairs" 12
write_guides $::env(RESULTS_DIR)/route.guide
