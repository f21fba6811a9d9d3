# ----------------------------------------------------------------------
# shimoda_ade.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = ["signoff/shimoda_ade.limits.toml", "signoff/shimoda_ade.power.toml"]
design  = "design.json"

# Each tool's time-out is multiplied by four, for a flat block of 48,000
# instances and seven SRAMs.
patience = 4

[vars]
results = "build/orfs/results/sky130hd/shimoda_ade/base"
# the netlist of rtl/ (make synth-rtl); the layout is that of rtl/ before
# the COEF window mend, with the mend laid as a functional patch
rtl_netlist = "build/synth_rtl/1_2_yosys.v"
kit     = "build/kit"
layout  = "6_final"

[files]
synth = "$rtl_netlist"
odb   = "$results/$layout.odb"
gds   = "$results/$layout.gds"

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
