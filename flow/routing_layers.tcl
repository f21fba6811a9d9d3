# ----------------------------------------------------------------------
# routing_layers.tcl
# Signal and clock routing layers
# ----------------------------------------------------------------------

# met5 carries only the supply grid, and met4 also carries the straps.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
