# ==============================================================================
# write_abstract.tcl: abstract LEF and netlists of the final database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)

# The tool covers every used layer whole, M8, M9 and the pins included;
# scripts/abstract_lef.py then cuts the pins free and keeps the obstructions
# to the signal layers and the M8 mesh.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Timing and simulation take the logic cells alone. LVS and power-aware checks
# take every cell with its supply pins, because taps and decaps have supply
# connections.
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
