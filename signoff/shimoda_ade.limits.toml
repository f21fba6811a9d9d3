# ----------------------------------------------------------------------
# shimoda_ade.limits.toml
# Sign-off limits of the Shimoda-ADE block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------
# Snapshot and push ports
# ----------------------------------------------------------------------
[[timing.port]]
name      = ["snap_*", "push_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]

# ----------------------------------------------------------------------
# APB ports
# ----------------------------------------------------------------------
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Every port in scan shift
# ----------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ----------------------------------------------------------------------
# Throughput and commit latency
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_snapshot_rate_pct"
min    = 100.0

[[goal]]
figure = "bench_commit_latency_cycles"
max    = 26

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------
# 45% utilization of the area that macros and halos leave, at 3:2 with
# the long side north: die 1,890.60 x 1,267.52 um.
[[goal]]
figure = "die_area_um2"
min    = 2396300
max    = 2396400
