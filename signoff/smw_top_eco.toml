# ============================================================
# smw_top_eco.toml : sign-off of the top's metal-only change
# ============================================================

# The change keeps the top's limits and settings. Its design is the
# patched RTL, whose description make writes beside the patched copy.
include = ["signoff/smw_top.limits.toml", "signoff/smw_top.bumps.toml", "signoff/smw_top.common.toml"]
design  = "build/smw_top_eco/design.json"

# The routed top that the change starts from, which a trial may take
# from a copy (-D base=FOLDER, with make's ECO_BASE=FOLDER)
[vars]
base = "build/smw_top"

# ------------------------------------------------------------
# Layout files
# ------------------------------------------------------------

[files]
synth = "build/smw_top_eco/synth.v"
def   = "build/smw_top_eco/final.def"
gds   = "build/smw_top_eco/final.gds"

# ------------------------------------------------------------
# Base layers
# ------------------------------------------------------------

# The change starts from the routed top of the release and may only
# rewire spare cells already placed in its base layers.
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells placed in the release's base layers are wired, and every cell keeps its master and place"

[[goal]]
figure = "cells_added"            # no cell may enter the base layers
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Each band changes four nets at most: the net that feeds its enable
# inverter, the scan_en branch, the spare cluster's tie and the new
# net from the spare to the inverter. Any more means the router moved
# wires that the change does not touch.
[[goal]]
figure = "nets_rerouted"
max    = 32
