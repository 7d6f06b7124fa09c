# ==============================================================================
# report_hold.tcl: failing hold endpoints by kind, one corner a session
# ==============================================================================

source [file join [file dirname [info script]] check_session.tcl]

puts "Hold of [file tail $::env(CHECK_DATABASE)], corner $::env(CORNER), mode $::env(SDC_MODE), $::parasitics"
report_worst_slack -min
report_worst_slack -max

# An endpoint's kind is its pin: SRAM pins by name, register pins by role.
proc kind_of {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    return "output port"
  }
  set pin_name [string range $name [expr {[string last / $name] + 1}] end]
  if {[string match *u_macro/* $name]} {
    regsub {(\[[0-9]+\])?$} $pin_name {} bus
    return "SRAM $bus"
  }
  return "register $pin_name"
}

set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0]
set groups [dict create]
foreach path_end $path_ends {
  set key [kind_of [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts "\nFailing hold endpoints: [llength $path_ends]"
puts [format "%-24s %9s %10s" kind endpoints "worst ps"]
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  puts [format "%-24s %9d %10.1f" {*}$row]
}

puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
