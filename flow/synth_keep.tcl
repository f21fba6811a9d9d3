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

# Flat synthesis would merge the slices' copies of the pipeline control
# into one. Kept as modules, the slices also keep the prefixes u_slice0/
# to u_slice3/, by which the floorplan can place them.
select -assert-mod-count 4 ade_slice*
setattr -mod -set keep_hierarchy 1 ade_slice*
select -clear
