# ----------------------------------------------------------------------
# shimoda_ade.sdc
# Clocks, ports and crossings of Shimoda-ADE
# ----------------------------------------------------------------------

# The sign-off modes are func and shift. The implementation flow reads this
# file without a mode and gets flow: func clocks with scan_en left free, so
# that shift paths are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "shimoda_ade.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
set core_period [dict get {func 13.333 shift 40.0 flow 13.333} $mode]
set apb_period  [dict get {func 20.0   shift 40.0 flow 20.0}   $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# test_mode is static. It selects the raw reset inputs in place of the
# synchronized resets, so only the mode under analysis may see it.
set_case_analysis [dict get {func 0 shift 1 flow 0} $mode] [get_ports test_mode]

# scan_en selects the scan data input of every flip-flop and opens every
# clock gate. It is constant within each sign-off mode.
if {$mode ne "flow"} {
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view asks for 0.04 ns on its address and mask pins, which no
# cell can drive. The flow reads a copy without that limit, and every pin,
# those included, is held to the SRAM's own default of 0.5 ns instead.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_pclk]

set snap_inputs  [get_ports {snap_valid snap_data[*] push_ready}]
set snap_outputs [get_ports {snap_ready push_valid push_data[*] push_track[*] push_beat[*] push_commit}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$mode eq "shift"} {
    set budget {snap_in 16.0 snap_out 16.0 apb_in 16.0 apb_out 16.0}
} else {
    set budget {snap_in 5.3 snap_out 6.0 apb_in 9.0 apb_out 10.0}
}

set_input_delay  {*}$core_outside -max [dict get $budget snap_in]  $snap_inputs
set_input_delay  {*}$core_outside -min 0.0                         $snap_inputs
set_output_delay {*}$core_outside -max [dict get $budget snap_out] $snap_outputs
set_output_delay {*}$core_outside -min 0.0                         $snap_outputs

set_input_delay  {*}$apb_outside -max [dict get $budget apb_in]  $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0                        $apb_inputs
set_output_delay {*}$apb_outside -max [dict get $budget apb_out] $apb_outputs
set_output_delay {*}$apb_outside -min 0.0                        $apb_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# A reset input is timed as an input of its own clock, so it keeps its
# hold check and no endpoint is left without a constraint. In shift,
# test_mode sends it straight to the register resets.
set core_reset [get_ports core_rst_n]
set apb_reset  [get_ports apb_presetn]

set_input_delay {*}$core_outside -max [dict get $budget snap_in] $core_reset
set_input_delay {*}$core_outside -min 0.0                        $core_reset
set_input_delay {*}$apb_outside  -max [dict get $budget apb_in]  $apb_reset
set_input_delay {*}$apb_outside  -min 0.0                        $apb_reset

# Outside shift a reset input feeds only the two-flop synchronizer of its
# clock, so it is asynchronous. It is bounded like a crossing, by one
# period of its clock from the port, in place of a port budget.
if {$mode ne "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from $core_reset
    set_max_delay $apb_period  -ignore_clock_latency -from $apb_reset
}

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------
# APB to core: the bridge holds address, data and direction while the
# request passes through a two-flop synchronizer, so the held bits only
# need to settle within one core_clk period. Hold is not a concern
# between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Core to APB: read data and status are held while the acknowledge passes
# through a two-flop synchronizer, so they settle within one apb_pclk
# period. Hold is not a concern between asynchronous clocks.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
