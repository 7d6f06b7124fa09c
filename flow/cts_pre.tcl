# ==============================================================================
# cts_pre.tcl: clock wire layer, SRAM clock pins off the tree, gates split
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they exchange data with. Their clock pins are
# taken off the clock net here and hung on the register tree after it is built
# (cts_post.tcl).
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"
if {[llength $::sram_clock_pins] != 11} {
  error "cts_pre: expected 11 SRAM clock pins, found [llength $::sram_clock_pins]"
}

# ------------------------------------------------------------------------------
# Clock gates split by the spread of their registers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_clone.tcl]
gate_clone::run
