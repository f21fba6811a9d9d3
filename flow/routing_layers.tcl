# ----------------------------------------------------------------------
# routing_layers.tcl
# Signal and clock routing layers and capacity
# ----------------------------------------------------------------------

# met5 carries only the supply grid, and met4 also carries the straps.
# The clock nets take every signal layer: held to met3 and met4 they
# filled the middle band's met3 and overflowed eight times more (FR-5).
set_routing_layers -signal met1-met4 -clock met1-met4

# Capacity kept back for the detailed router's vias and pin access, at
# the reductions usual for sky130hd at this size.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
