# ---------------------------------------------------------------------------
# cell_models.tcl : ASAP7 cell models from Liberty functions
# ---------------------------------------------------------------------------

yosys -import

# The clock gate has a statetable, which read_liberty cannot model, so it is
# skipped here and tb/models/ICGx1_ASAP7_75t_L.sv is used in its place.
set library_dir $::env(GATE_LIB_DIR)
set libraries [lsort [glob -nocomplain \
  $library_dir/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $libraries] != 10} {
  error "cell_models: [llength $libraries] of 10 Liberty files found in $library_dir"
}

foreach library $libraries {
  read_liberty -ignore_miss_func $library
}

write_verilog -noattr $::env(GATE_MODELS)
