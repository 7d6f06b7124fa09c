# ==============================================================================
# pdn.tcl: power grid from M1 rails to the M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Straps per layer (um):  width  spacing  pitch  offset
#
# The VDD and VSS straps of M6 stand half a pitch apart (2.7 um, start to
# start). As a pair 0.096 um apart (0.672 um in all) they could take every
# M6 track of a 0.57 um row of global-route cells; M6 is the only horizontal
# layer of the clock nets' range M5 to M7, and the global router then lowers
# a clock net's minimum layer for the whole net, which put the trunk net of
# clkbuf_2_1_0_clk on M2 to M4 and broke the slew limit on its loads (trial
# grt-12, runs/tenth_pass.rst, section 2: worst trunk load slew at global
# route 474.7 ps with the pair, 260.8 ps with the straps apart).
set straps {
  M5                      0.120  0.072    5.40   0.300
  M6                      0.288  2.412    5.40   0.513
  M7                      0.544  0.480    21.60  2.160
  M8                      1.600  1.600    21.60  4.320
  M9                      1.600  1.600    21.60  4.320
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# The M1 and M2 rails overlap along each row, and a default via array
# between them puts a V1 cut every 36 nm of the rail: 5.6 million cuts. The
# detailed router loads every fixed cut of its routing window into the
# window's checker, and keeps each window's data until a whole batch of
# windows is done, so these cuts set much of its memory. One cut every
# 0.54 um (the row height) leaves 0.7 million.
#
# Default via arrays between M6 and M7, and between M8 and M9, break the cut
# spacing rules (V6 at 45 nm, V8 in the GDS), so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. M5 straps over each macro
# pick them up and reach the core grid's M6.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}

define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
