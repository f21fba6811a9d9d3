# ----------------------------------------------------------------------
# synth_keep.tcl
# Keeps the multiply lanes and value slices as modules
# ----------------------------------------------------------------------

# Flat synthesis merges equal registers across the lanes, which would undo
# each lane's own operand copy. The front end names every lane instance
# as a module of its own (ade_lane$...), so they are found by prefix.
select -assert-min 1 ade_lane*
setattr -mod -set keep_hierarchy 1 ade_lane*
select -clear

# Each value slice keeps its own copy of the pipeline control, which flat
# synthesis would merge into one, and the floorplan places each slice's
# cells by their prefix (u_slice0/ to u_slice3/).
select -assert-count 4 ade_slice*
setattr -mod -set keep_hierarchy 1 ade_slice*
select -clear
