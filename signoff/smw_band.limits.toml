# ============================================================
# smw_band.limits.toml : band partition sign-off limits
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 52000                     # twice the planned 26,000 cells

# Static drop is judged at the full-load workload's power. The
# specification allows 3% at 1.25 times that power, which is 2.4%
# at the workload's own power. The drops of the two levels add, so
# 0.5% of it belongs to the partition and 1.9% to the top.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Cells and macros fill 53% of the core at the routed stage. About
# 16,000 um2 of them, with the core's margins, give an outline of
# about 31,200 um2; the bound leaves room for 2% more cell growth.
[[goal]]
figure = "die_area_um2"
max    = 31500
