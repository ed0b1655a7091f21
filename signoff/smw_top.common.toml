# ============================================================
# smw_top.common.toml : settings of the top and its changes
# ============================================================

# The top is timed flat with its eight partitions, so every tool gets
# four times its usual time.
patience = 4

# reg_clk is divided from clk outside the chip, and its rising
# edges fall on every second rising edge of clk.
related_clocks = [["clk", "reg_clk"]]

# The partition's views and layout, which a trial may take from a
# copy (-D partition_views=FOLDER -D partition_gds=FILE)
[vars]
partition_views = "build/smw_band/views"
partition_gds   = "build/smw_band/final.gds"

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Ports that the specification's budgets leave out. The first entry
# that names a port binds it, so the catch-all comes last. Scan
# data moves only at the shift period, and its short budget serves
# every mode.
[[timing.port]]
name     = "rec*_ready"
modes    = ["func", "capture"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "irq"
modes     = ["func", "capture"]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/smw_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smw_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/smw_top/capture.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# The kit ships no working model of this SRAM.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The band partition, placed eight times. Its views come from its
# own flow, one timing view for each corner.
[[macro]]
name = "smw_band"
lef  = "$partition_views/smw_band.lef"
gds  = "$partition_gds"
lib  = { slow = "$partition_views/smw_band_slow.lib", typical = "$partition_views/smw_band_typical.lib", fast = "$partition_views/smw_band_fast.lib" }

# ------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer of their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode a low reset pin asserts its reset past the synchronizer, and the tester holds each reset steady while the clocks run"

# The scan inputs have a false path in func and capture, so the check
# takes them as asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func", "capture"]
reason = "scan data moves only in shift; in func and capture scan_en is held low, so no register takes it, as the equivalence proof with scan_en at 0 shows"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties the scan outputs low"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb"]
reason = "addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored, and a write always writes the whole register, so the strobes are not used"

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
files    = ["tb/smw_tb.sv"]
plusargs = ["+test=restart_invalid", "+test=restart_lap", "+test=reset_entry", "+test=drain_hold"]
