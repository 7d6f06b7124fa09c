# ==============================================================================
# lazarette_spmm.sdc: clocks, ports and derates of the func and shift modes
# ==============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# ==============================================================================
# Mode
# ==============================================================================

# SDC_MODE (Tcl or environment variable) selects the mode, else the sign-off
# session's SIGNOFF_MODE. The flow mode is func with scan_en left free, so that
# implementation also sees the shift paths and the scan-enable tree.
if {[info exists ::SDC_MODE]} {
  set sdc_mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

#                  period  west   east
set mode_table {
  func            {1000    400    500}
  shift           {10000   4000   5000}
  flow            {1000    400    500}
}
if {![dict exists $mode_table $sdc_mode]} {
  error "lazarette_spmm.sdc: unknown mode '$sdc_mode'"
}
lassign [dict get $mode_table $sdc_mode] clock_period west_budget east_budget

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ==============================================================================
# Scan enable
# ==============================================================================

# Capture runs with scan_en at 0, where the scan muxes pass D and the clock
# gates follow their functional enables.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift runs with scan_en at 1, where the scan muxes pass SI and every clock
# gate is open.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# In the flow mode scan_en is free and timed as a west input at the clock
# period, so that implementation sees the shift paths and buffers the
# scan-enable tree without an exception. The fanout limit makes the flow build
# that tree, which reaches every scan flop, from the start.
if {$sdc_mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

# ==============================================================================
# Ports
# ==============================================================================

# West edge: ingress, line requests, reset and scan access
set west_inputs [get_ports {
  rst_n
  w_in_valid
  w_in_kind[*]
  w_in_last
  w_in_data[*]
  w_req_credit
  scan_en
  scan_in[*]
}]
set west_outputs [get_ports {
  w_in_credit
  w_req_valid
  w_req_data[*]
  scan_out[*]
}]

# East edge: egress
set east_inputs [get_ports {
  e_out_credit
}]
set east_outputs [get_ports {
  e_out_valid
  e_out_kind[*]
  e_out_last
  e_out_data[*]
  e_out_count[*]
}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  $west_outputs
set_load 10 $east_outputs

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models are typical only, so their delays carry 10% at every corner.
set sram_cells [get_lib_cells {
  */fakeram_256x128
  */fakeram_256x64
  */fakeram7_128x64
  */fakeregfile_128x64
}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ==============================================================================
# Port budgets
# ==============================================================================

# The outside time counts from the registers' mean clock arrival once the tree
# is built, and from the clock source before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $west_budget $west_inputs
set_input_delay  {*}$outside -min 0            $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0            $west_outputs

set_input_delay  {*}$outside -max $east_budget $east_inputs
set_input_delay  {*}$outside -min 0            $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0            $east_outputs
