# ----------------------------------------------------------------------
# synth_keep.tcl
# Units kept as modules through synthesis
# ----------------------------------------------------------------------

# Flat synthesis merges equal registers across the lanes, which would undo
# each lane's own operand copy. The front end names every lane instance
# as a module of its own (ade_lane$...), so they are found by prefix.
select -assert-min 1 ade_lane*
setattr -mod -set keep_hierarchy 1 ade_lane*
select -clear

# The push unit, the register file and the APB bridge keep their names
# too, so that their cells can be found by name in placement.
foreach unit {ade_push ade_regs ade_apb} {
    select -assert-min 1 ${unit}*
    setattr -mod -set keep_hierarchy 1 ${unit}*
    select -clear
}

# Each sum chain is placed beside its own lanes and tap, so its cells keep
# the prefix u_chainN/ for the floorplan to find them. The count is of the
# four instances in the top, because a module selection counts every cell.
select -assert-count 4 shimoda_ade/t:ade_chain*
setattr -mod -set keep_hierarchy 1 ade_chain*
select -clear

# Flat synthesis would merge the slices' copies of the pipeline control
# into one. Kept as modules, the slices also keep the prefixes u_slice0/
# to u_slice3/, by which the floorplan can place them.
select -assert-mod-count 4 ade_slice*
setattr -mod -set keep_hierarchy 1 ade_slice*
select -clear
