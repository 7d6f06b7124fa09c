# ==============================================================================
# write_model.tcl: Liberty timing model of one corner
# ==============================================================================

# CHECK_SDC is the project SDC without set_driving_cell, so that the clock
# port carries no driver's delay into the model's clock tree path.
source [file join [file dirname [info script]] check_session.tcl]

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
puts "Model of [file tail $::env(CHECK_DATABASE)], corner $corner, mode $::env(SDC_MODE), $::parasitics"

write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIBERTY)]] \
  -cell_name $design $::env(VIEWS_LIBERTY)

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The model is written without the SDC's derates, so the database's figures
# for the read-back are taken without them too.
unset_timing_derate

set sinks [all_registers -clock_pins]
set early {}
set late {}
foreach pin $sinks {
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
set register_late {}
foreach pin $register_pins {
  lappend register_late [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_late] / double([llength $register_late])}]

set figures [open $::env(VIEWS_CLOCK) w]
puts $figures [format "%-22s %s" corner $corner]
puts $figures [format "%-22s %s" liberty_files $::env(LIB_FILES)]
puts $figures [format "%-22s %d" clock_sinks [llength $sinks]]
puts $figures [format "%-22s %.3f" insertion_min_ps [tcl::mathfunc::min {*}$early]]
puts $figures [format "%-22s %.3f" insertion_max_ps [tcl::mathfunc::max {*}$late]]
puts $figures [format "%-22s %d" registers [llength $register_pins]]
puts $figures [format "%-22s %.3f" register_mean_ps $register_mean]
close $figures
puts "Clock insertion at $corner without derates: [llength $sinks] sinks, register mean [format %.1f $register_mean] ps"
