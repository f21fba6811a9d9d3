# ----------------------------------------------------------------------
# shimoda_ade_scan.sdc
# Scan port budgets, read after shimoda_ade.sdc
# ----------------------------------------------------------------------

# Chains 0 to 7 shift on core_clk and chain 8 on apb_pclk. In func and in
# the flow the scan ports carry the budgets of the other ports of their
# clock, in shift every port has 16 ns.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_in   [get_ports {scan_in[8]}]
set apb_scan_out  [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside -max [dict get $budget snap_in]  $core_scan_in
set_input_delay  {*}$core_outside -min 0.0                         $core_scan_in
set_output_delay {*}$core_outside -max [dict get $budget snap_out] $core_scan_out
set_output_delay {*}$core_outside -min 0.0                         $core_scan_out

set_input_delay  {*}$apb_outside -max [dict get $budget apb_in]  $apb_scan_in
set_input_delay  {*}$apb_outside -min 0.0                        $apb_scan_in
set_output_delay {*}$apb_outside -max [dict get $budget apb_out] $apb_scan_out
set_output_delay {*}$apb_outside -min 0.0                        $apb_scan_out

# scan_en is free only in the flow, where shift paths are repaired for
# hold. It is timed as a core_clk input, and its paths to apb_pclk
# registers fall under the core to APB crossing bound.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max [dict get $budget snap_in] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0                        [get_ports scan_en]
}
