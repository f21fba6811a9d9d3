# ----------------------------------------------------------------------
# shimoda_ade.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/shimoda_ade.limits.toml"
design  = "design.json"

[files]
synth = "build/orfs/results/sky130hd/shimoda_ade/base/1_2_yosys.v"
odb   = "build/orfs/results/sky130hd/shimoda_ade/base/6_final.odb"
gds   = "build/orfs/results/sky130hd/shimoda_ade/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/shimoda_ade.sdc", "constraints/shimoda_ade_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shimoda_ade.sdc", "constraints/shimoda_ade_scan.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
