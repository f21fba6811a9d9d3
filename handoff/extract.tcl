# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of the hand-off database at one corner
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/extract.tcl
# Reads HANDOFF_DB and the OpenRCX rules HANDOFF_RULES, writes HANDOFF_SPEF.

foreach name {HANDOFF_DB HANDOFF_RULES HANDOFF_SPEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL extract: $name is not set"
        exit 1
    }
}
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_RULES)] {
    if {![file exists $file]} {
        puts "FAIL extract: missing $file"
        exit 1
    }
}

read_db $::env(HANDOFF_DB)

# Cut resistances
# The technology LEF's via resistances are far below the kit's nominal
# values (via4 by a factor of 65), so the kit's values in ohms are set,
# as for the IR-drop run.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
