# ============================================================
# smw_top.toml : top-level sign-off configuration
# ============================================================

# The top's settings stand in a file of their own, which the
# configurations of its metal-only changes include too.
include = ["signoff/smw_top.limits.toml", "signoff/smw_top.bumps.toml", "signoff/smw_top.common.toml"]
design  = "designs/smw_top.json"

# ------------------------------------------------------------
# Layout files
# ------------------------------------------------------------

[files]
synth = "build/smw_top/synth.v"
def   = "build/smw_top/final.def"
gds   = "build/smw_top/final.gds"
