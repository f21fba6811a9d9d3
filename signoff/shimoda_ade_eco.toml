# ----------------------------------------------------------------------
# shimoda_ade_eco.toml
# Sign-off configuration of the kit-update ECO
# ----------------------------------------------------------------------

include = ["signoff/shimoda_ade.limits.toml", "signoff/shimoda_ade.power.toml"]
design  = "design.json"

# Each tool's time-out is multiplied by four, for a flat block of 48,000
# instances and seven SRAMs.
patience = 4

[vars]
results = "build/orfs/results/sky130hd/shimoda_ade/base"
kit     = "build/kit"
start   = "build/final/6_final.odb"
eco     = "build/eco/results"
update  = "build/eco/kit"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$eco/shimoda_ade_eco.odb"
gds   = "$eco/shimoda_ade_eco.gds"

# ----------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------
# The extraction rules are the kit's, with the updated wire capacitance
# (eco/derive_update.py). The layer RC that the ECO repaired with is the
# platform's, scaled alike, and sign-off reads none.
[[corner]]
name = "ss_100C_1v60"
rcx  = "$update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "$update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "$update/rules.openrcx.sky130A.min.calibre"

# ----------------------------------------------------------------------
# Frozen since the input database
# ----------------------------------------------------------------------
# Macros and every other cell of the input keep their places, pins their
# shapes and order, the die and core their outline, and the met5 straps
# and their vias stay as they are. The grid's lower layers carry signal
# wires too and are left to the grid check. The exceptions are the names
# of the standard cells that the legalizer moved in run R27, with digits
# as wildcards.
[frozen]
start  = "$start"
keep   = ["placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = [
    "g_lane[*].u_lane/_*_",
    "place*",
    "_*_",
    "wire*",
    "g_lane[*].u_lane/sums[*]$_DFF_P_",
    "g_lane[*].u_lane/multiplicand[*]$_DFF_P_",
    "u_combine.read_data[*]$_DFF_P_",
    "u_combine.update_acc[*]$_DFF_P_",
    "u_push.g_buffer[*].g_row[*].held[*]$_DFF_P_",
    "u_update.accumulator_in[*]$_DFF_P_",
    "u_update.coefficient_capture[*]$_DFF_P_",
    "scan_in*_buffer",
    "g_lane[*].u_lane/place*",
    "output*",
    "g_lane[*].u_lane/g_predictor.g_sum[*].held[*]$_SDFF_PN*_",
    "u_combine.acc_wmask*[*]$_SDFF_PP*_",
    "u_combine.accumulators[*]$_DFF_P_",
    "u_combine.holding[*]$_DFF_P_",
    "u_combine.sums[*]$_DFF_P_",
    "u_regs.repush_pending[*]$_DFF_PN*_",
    "u_update.coefficient_delay[*]$_DFF_P_",
    "u_update.coefficient_in[*]$_DFF_P_",
    "max_cap*",
    "load_slew*",
    "hold*",
]
reason = "standard cells that the ECO swapped or resized, legalized beside their old place where the larger cell did not fit (756 of the input, up to 230.9 um); no macro name matches these patterns"

# ----------------------------------------------------------------------
# Own targets
# ----------------------------------------------------------------------
# Standard-cell area at most 3% over the input's 463,487.0 um2 (R80's
# final database, scripts/area_growth.py; R26's was 428,643.6 um2)
[[goal]]
figure = "cell_area_um2"
max    = 477391.6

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
# The flow's copy of the LEF gives each input pin a gate area, which the
# kit's LEF leaves out, so that antenna checks see the nets into the SRAMs.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef   = "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.stage1"]
modes  = ["func"]
reason = "asynchronous APB reset, synchronized on assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_req", "u_regs.core_ack", "u_regs.core_busy", "u_regs.core_ready"]
reason = "four-phase request and acknowledge, busy and ready levels, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_addr", "u_apb.bridge_wdata", "u_apb.bridge_write"]
to     = ["u_regs.access_addr", "u_regs.win_wdata", "u_regs.win_write"]
reason = "held by the bridge while the request is high, taken on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata", "u_regs.core_err"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held by the core while the acknowledge is high, taken on the synchronized acknowledge's rise"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address of 32-bit registers, bits 1:0 are ignored"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ----------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0[*]", "u_*.u_macro/addr1[*]", "u_*.u_macro/wmask0[*]"]
reason = "the SRAM view asks 0.04 ns on these pins, which no cell drives; held to the SDC's 0.5 ns"

# ----------------------------------------------------------------------
# Scan ports in mode func
# ----------------------------------------------------------------------
# Once the chains are stitched, scan_out follows a functional flip-flop in
# mode func and scan_in reaches a deselected mux input. They keep the
# budgets of the other ports of their clock there: chain 8 those of the
# APB ports, chains 0 to 7 those of the snapshot and push ports.
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]
