# ==============================================================================
# eco_session.tcl: database, constraints and figures of an ECO session
# ==============================================================================

# ECO_DATABASE and ECO_SDC name the database and the SDC written by the
# route stage. Both corners of CORNERS are loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The final report's extraction, with the SPEF read once for each corner: read
# once, it left fast-corner hold a few ps off sign-off's.
define_process_corner -ext_model_index 0 X

# The extractor rewrites every net's wire (eco_rc.tcl), so a session that
# extracts writes no database that the router reads afterwards.
proc eco_extract {spef} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
  puts "eco: extraction [expr {[clock seconds] - $start}] s, [file tail $spef]"
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------------------
# Figures for the before-and-after table
# ------------------------------------------------------------------------------

proc eco_logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}

# A dict of figures: setup slack in func and hold slack in func and shift,
# in ps for each corner, with scan_en held as each mode holds it (the flow's
# SDC leaves it free); the violation counts of the slew and capacitance
# limits and the count of logic cells. The fanout count is left out, because
# it crashed the tool (signal 11 in CheckFanouts) on this design.
proc eco_figures {} {
  set figures [dict create]
  foreach {mode scan_en_value} {func 0 shift 1} {
    set_case_analysis $scan_en_value [get_ports scan_en]
    foreach corner $::env(CORNERS) {
      foreach {key delay} {setup max hold min} {
        if {$mode eq "shift" && $key eq "setup"} {
          continue
        }
        set path_end [find_timing_paths -corner $corner -path_delay $delay]
        dict set figures "$key $mode $corner" [format %.1f [get_property $path_end slack]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  dict set figures "max slew violations"        [sta::max_slew_violation_count]
  dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "logic cells"                [eco_logic_cells]
  return $figures
}

proc eco_write_figures {figures file_name} {
  set channel [open $file_name w]
  puts $channel $figures
  close $channel
}

proc eco_read_figures {file_name} {
  set channel [open $file_name]
  set figures [read $channel]
  close $channel
  return $figures
}
