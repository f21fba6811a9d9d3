# ----------------------------------------------------------------------
# floorplan.mk
# Floorplan settings shared by the Makefile and flow/config.mk
# ----------------------------------------------------------------------

# Upper macro row (flow/macros.tcl): the ACC macros' orientation, the
# channels between them and the strip east of ACC2, in um. R0 puts the
# read port on the north face and the write port on the south face, MX
# the reverse (R32 and earlier: MX, 60 and 10). Runs R34 to R43 compare
# them (runs/gates_r34.rst). They are make variables, so that a run can
# set them on the command line; scripts/run_stage.sh counts them into
# the stages' input hashes, and scripts/check_floorplan.tcl reads them.
export ADE_UPPER_ORIENT  ?= R0
export ADE_UPPER_CHANNEL ?= 105
export ADE_UPPER_EAST    ?= 10

# Height of the north band in um, from the core's top to the upper row's
# halo; the upper row's top face is then set 0.8 um inside a routing cell
# below it, and what the north band gives up the middle band gains. At
# 190 (R44 and earlier) the middle band was 168.3 um high; at 141.7 it is
# 216.6 um and the north band 151.8 um. The global-route overflow fell
# from 5,398 (R45, 190) to 1,667 (R51, 141.7); 134.8 and 127.9 gave no
# more (R53, R55), with the north band clean in every run
# (runs/gates_r45.rst).
export ADE_NORTH_BAND    ?= 141.7

# Buffer pairs that lead the nets across the upper row through its free
# columns (flow/channel_feedthrough.tcl, 1) or none (0, R32 and earlier),
# and the share of each band's sites open to the global placer, in percent
# (flow/band_density.tcl): the north band and the west column, and the
# middle band. The middle band at 55% left 1,143 of overflow where 60%
# left 1,667 (R54 against R51) and 50% 1,491 (R56).
export ADE_COLUMN_BUFFERS ?= 1
export ADE_BAND_KEEP      ?= 70
export ADE_MIDDLE_KEEP    ?= 55

# The push unit's and slice 0's registers spread over their own areas
# before the second global placement (flow/unit_anchors.tcl, 1) or left
# where the first placement put them (0).
export ADE_UNIT_ANCHORS   ?= 0
