# ----------------------------------------------------------------------
# boundary.sdc
# Port timing of the block for the view check
# ----------------------------------------------------------------------

# Read alike by the flat block and by the wrapper around its Liberty
# view. Port delays count from the clock edge at the port, without
# uncertainty, derate or driving cell, so that each slack gives one
# boundary arc directly.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0   [get_ports apb_pclk]
set_propagated_clock [all_clocks]

# The clocks are asynchronous, and the block bounds its own crossings.
set_clock_groups -asynchronous -group core_clk -group apb_pclk

# ----------------------------------------------------------------------
# Mode func
# ----------------------------------------------------------------------
# test_mode and scan_en are held low, as in mode func.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------
set core_inputs  [get_ports {snap_valid snap_data[*] push_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {snap_ready push_valid push_data[*] push_track[*] push_beat[*] push_commit scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[8]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

set_input_delay  -clock core_clk -max 5.3  $core_inputs
set_input_delay  -clock core_clk -min 0.0  $core_inputs
set_output_delay -clock core_clk -max 6.0  $core_outputs
set_output_delay -clock core_clk -min 0.0  $core_outputs

set_input_delay  -clock apb_pclk -max 9.0  $apb_inputs
set_input_delay  -clock apb_pclk -min 0.0  $apb_inputs
set_output_delay -clock apb_pclk -max 10.0 $apb_outputs
set_output_delay -clock apb_pclk -min 0.0  $apb_outputs
