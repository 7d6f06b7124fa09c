# ==============================================================================
# eco_rc.tcl: extracted parasitics of the routed database, in a session of
# its own
# ==============================================================================

# The extractor rewrites the wires of every net it extracts into its own
# order, and that form loses shapes of the router's: on pass-7's ECO every net
# that kept its wire came out shorter (net30774: 420 steps in the routed
# database, 186 after the session), and the router then counted 5.5 million
# violations in its first pass and found pins of kept nets cut off
# (runs/eighth_pass.rst, section 3). So the database is extracted here and
# only the SPEF leaves this session; the repair session reads it and writes
# the database that the router reads.

source [file join [file dirname [info script]] eco_session.tcl]

remove_fillers
eco_extract $::env(ECO_DIR)/5_4_eco_before.spef
puts "eco: wrote $::env(ECO_DIR)/5_4_eco_before.spef"
