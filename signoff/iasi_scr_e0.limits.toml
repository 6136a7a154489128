# ----------------------------------------------------------------------
# iasi_scr_e0.limits.toml
# Sign-off limits of the Iasi-SCR E0 speed grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 110000                    # ceiling, twice the planned 55,000 placed cells

# The block's share of the 3% static drop; the parent's grid down to
# the M8 crossings that feed the block takes the other 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 2.0, fakeram7_256x32 = 2.0, fakeregfile_32x46 = 2.0, fakeregfile_64x64 = 2.0 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7692
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The parent keeps the same share of each cycle as at 833.3 ps

[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.305]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name      = "inst_*"
modes     = ["func"]
input_ns  = [0.0, 0.388]
output_ns = [0.0, 0.388]

[[timing.port]]
name      = "cmpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.388]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# one header a cycle
[[goal]]
figure = "bench_header_rate_pct"
min    = 100.0

# one install every four cycles
[[goal]]
figure = "bench_install_interval_cycles"
max    = 4.0

# header in to result out
[[goal]]
figure = "bench_latency_cycles"
max    = 25.0

# the sixteen SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 8452.0

# outline at RTL freeze: 48% utilization including spares,
# die 436.752 x 91.260 um
[[goal]]
figure = "die_area_um2"
min    = 39838.0
max    = 39878.0

# the block's power budget, on which the parent's supply plan gives it
# 160 mA a rail: bench workload, typical corner
[[goal]]
figure = "power_mw"
max    = 110.0
