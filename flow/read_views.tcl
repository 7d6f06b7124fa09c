# ==============================================================================
# read_views.tcl: netlist, SPEF and SDC views timed in OpenSTA
# ==============================================================================

# The views must give the database session's worst slack within this (ps).
set tolerance 1.0

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The corner's Liberty files are those that its model session read.
set libraries {}
set figures [open $::env(VIEWS_CLOCK)]
foreach line [split [read $figures] \n] {
  if {[lindex $line 0] eq "liberty_files"} {
    foreach library [lrange $line 1 end] {
      if {$library ni $libraries} {
        lappend libraries $library
      }
    }
  }
}
close $figures
if {[llength $libraries] == 0} {
  error "read_views: no Liberty files in $::env(VIEWS_CLOCK)"
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Worst slack against the database session
# ------------------------------------------------------------------------------

set reference [dict create]
set slack_file [open $::env(VIEWS_SLACK)]
foreach line [split [read $slack_file] \n] {
  lassign $line line_mode line_corner check slack endpoint
  if {$line_mode eq $mode && $line_corner eq $corner} {
    dict set reference $check [list $slack $endpoint]
  }
}
close $slack_file
if {[dict size $reference] != 2} {
  error "read_views: $::env(VIEWS_SLACK) has no setup and hold slack of $mode at $corner"
}

set lines [list "Views of mode $mode at corner $corner in OpenSTA, against the database session" \
  [format "%-6s %12s %12s %10s  %s" check "views ps" "database ps" "diff ps" endpoint]]
set failures {}
foreach {check delay} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "read_views: no $check path in the views"
  }
  set worst [lindex $path_ends 0]
  set slack [get_property $worst slack]
  lassign [dict get $reference $check] expected endpoint
  set difference [expr {$slack - $expected}]
  lappend lines [format "%-6s %12.3f %12.3f %10.3f  %s" $check $slack $expected $difference \
    [get_full_name [get_property $worst endpoint]]]
  if {abs($difference) > $tolerance} {
    lappend failures "$check slack differs by [format %.3f $difference] ps, over $tolerance ps"
  }
}
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines "read_views $mode $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}], tolerance $tolerance ps"

set report [open $::env(VIEWS_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
