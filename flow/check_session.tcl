# ==============================================================================
# check_session.tcl: database, constraints and parasitics of a report session
# ==============================================================================

# CHECK_DATABASE and CHECK_SDC name the database and the SDC. With CHECK_SPEF
# the session reads extracted parasitics, else it estimates them from
# placement with the clock wires on M5. Sets ::parasitics to say which.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set ::parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::parasitics "placement estimate"
}
