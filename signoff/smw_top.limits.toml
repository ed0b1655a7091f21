# ============================================================
# smw_top.limits.toml : top-level sign-off limits
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 36000                     # twice the planned 18,000 cells of the top's own logic

# Static drop is judged at the full-load workload's power. The
# specification allows 3% at 1.25 times that power, which is 2.4%
# at the workload's own power. The drops of the two levels add, so
# 1.9% of it belongs to the top and 0.5% to the partition.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "capture"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

[[timing.port]]
name     = "band*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "trig_*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = "ts_*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name      = "rec*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "axi_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

# ------------------------------------------------------------
# Throughput and latency, from the testbench's FIGURE lines
# ------------------------------------------------------------

[[goal]]
figure = "bench_segment_cycles"   # all four channels triggering every 130 cycles
max    = 130

[[goal]]
figure = "bench_overruns"
max    = 0

[[goal]]
figure = "bench_latency_cycles"   # trigger pins to first band-data beat
max    = 11

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# The bounding box of the L: five partitions of at most 158.3 um
# with four 12 um channels and the edge margins (843.5 um), by two
# partitions of 197.9 um, the 169 um spine and the margins (572.8 um).
[[goal]]
figure = "die_area_um2"
max    = 485000
