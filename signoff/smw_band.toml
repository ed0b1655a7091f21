# ============================================================
# smw_band.toml : band partition sign-off configuration
# ============================================================

include = "signoff/smw_band.limits.toml"
design  = "designs/smw_band.json"

# ------------------------------------------------------------
# Layout files
# ------------------------------------------------------------

[files]
synth = "build/smw_band/synth.v"
def   = "build/smw_band/final.def"
gds   = "build/smw_band/final.gds"

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# The partition's own budgets. The first entry that names a port
# binds it, so the catch-all comes last. Scan data moves only at
# the shift period, and its short budget serves every mode.

# The band streams' earliest arrival is the top's wire to the spine
# edge, at least 20 ps at the fast corner.
[[timing.port]]
name     = "band_*"
input_ns = [0.02, 0.80]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/smw_band/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smw_band/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/smw_band/capture.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# The kit ships no working model of this SRAM.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties the scan outputs low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test mode acts only in the top's reset synchronizers"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the only writable partition register, DELAY, holds bits 8:0, so write data above bit 8 is not read"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the partition's registers are at most 16 bits wide, so read data above bit 15 is tied low"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------
# Further testbench runs
# ------------------------------------------------------------

# The design description holds the twelve runs that sign-off allows
# there. Later runs of the same testbench stand here.
[[extra_bench]]
top      = "smw_tb"
files    = [
  "rtl/smw_top.sv",
  "rtl/smw_axil_slave.sv",
  "rtl/smw_reg_bridge.sv",
  "rtl/smw_top_regs.sv",
  "rtl/smw_trigger_in.sv",
  "rtl/smw_timestamp.sv",
  "rtl/smw_desc_queue.sv",
  "rtl/smw_read_issuer.sv",
  "rtl/smw_link_rx.sv",
  "rtl/smw_stitcher.sv",
  "rtl/smw_port_buffer.sv",
  "rtl/smw_root_gates.sv",
  "rtl/smw_reset_sync.sv",
  "rtl/smw_ready_sync.sv",
  "rtl/smw_sync.sv",
  "tb/smw_tb.sv"
]
plusargs = ["+test=restart_invalid", "+test=restart_lap", "+test=reset_entry", "+test=drain_hold"]
