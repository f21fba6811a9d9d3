# ----------------------------------------------------------------------
# pre_global_place.tcl
# Fixed registers and fences before global placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/sram_registers.tcl
source $flow_dir/regions.tcl
source $flow_dir/band_density.tcl
