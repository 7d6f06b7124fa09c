# ==============================================================================
# write_mode_sdc.tcl: rendered constraints and worst slack of one mode
# ==============================================================================

# One corner a session. The port budgets' reference register is the one
# nearest the mean at that corner, so each corner gets its own file.
source [file join [file dirname [info script]] check_session.tcl]

set mode $::env(SDC_MODE)
set corner $::env(CORNER)
puts "Constraints of mode $mode on [file tail $::env(CHECK_DATABASE)], corner $corner, $::parasitics"

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set slack_file [open $::env(VIEWS_SLACK) w]
foreach {check delay} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "write_mode_sdc: no $check path at $corner in mode $mode"
  }
  set worst [lindex $path_ends 0]
  set line [format "%-6s %-3s %-6s %10.3f %s" $mode $corner $check [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  puts $slack_file $line
  puts $line
}
close $slack_file
