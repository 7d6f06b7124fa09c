# ==============================================================================
# clock_report.tcl: insertion delay and skew of the built clock tree
# ==============================================================================

source [file join [file dirname [info script]] check_session.tcl]

# ------------------------------------------------------------------------------
# Clock pin groups
# ------------------------------------------------------------------------------

# A built tree leaves only buffers on the port's net.
set port_sinks 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr port_sinks
  }
}
if {$port_sinks > 0} {
  error "clock_report: the clock port drives $port_sinks pins other than buffers, so the tree is not built"
}

set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *clk"]

# Port registers are the first register behind each input and the last ahead
# of each output.
set port_registers {}
set input_paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $input_paths {
  set pin [get_property $path_end endpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set output_paths [find_timing_paths -to [all_outputs] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $output_paths {
  set pin [get_property $path_end startpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set port_pins {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet "[string map {\\ \\\\} $name]/CLK"]
  if {$pin ne ""} {
    lappend port_pins $pin
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set register_arrivals [arrivals $register_pins]
set register_mean [mean $register_arrivals]
set register_min [tcl::mathfunc::min {*}$register_arrivals]
set register_max [tcl::mathfunc::max {*}$register_arrivals]
if {$register_max <= 0.0} {
  error "clock_report: registers have no clock insertion delay, so the tree is not built"
}

puts "Clock tree of [file tail $::env(CHECK_DATABASE)], corner $::env(CORNER), mode $::env(SDC_MODE), $::parasitics"
puts [format "%-18s %7s %9s %9s %9s %9s %12s" group pins "min ps" "mean ps" "max ps" "skew ps" "from mean ps"]
foreach {group pins} [list registers $register_pins "port registers" $port_pins "SRAM clock pins" $sram_pins] {
  if {[llength $pins] == 0} {
    error "clock_report: no $group found"
  }
  set values [arrivals $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set deviation [expr {max($high - $register_mean, $register_mean - $low)}]
  puts [format "%-18s %7d %9.1f %9.1f %9.1f %9.1f %12.1f" $group [llength $pins] \
    $low [mean $values] $high [expr {$high - $low}] $deviation]
}

puts ""
report_clock_skew
