# ==============================================================================
# synth.tcl: Yosys synthesis with inferred clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Registers that the RTL copies for fanout (named *_copy) are kept apart, so
# that each is placed beside its own loads instead of being merged back.
yosys proc
setattr -set keep 1 w:*_copy {%ci1:+$dff,$sdff,$dffe,$sdffe[Q]}

# The internal ABC pass is skipped, so that the single mapping below sees the
# whole netlist with the slow-corner Liberty.
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Flop instances are named after the register bit they hold, which keeps the
# netlist matchable against the RTL for equivalence and path reports.
splitnets
yosys rename -wire t:\$_*DFF*

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# One ICG for each enable shared by at least 64 flops. SE is tied low here and
# moved to scan_en by the scan insertion script after floorplan. The tree puts
# each ICG's clock pin about 250 ps ahead of the flops that it gates, so a
# smaller group, whose enable often comes from deep control logic, keeps its
# enable in a mux instead.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 64

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Flops come from the first Vt only, so that they and the clock tree stay LVT.
dfflibmap -liberty $::env(SYNTH_DFF_LIBERTY) {*}$lib_dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
