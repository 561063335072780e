# ============================================================================
# trc_top.toml  Sign-off configuration of the comparator top
# ============================================================================

include = "signoff/trc_top.limits.toml"
design  = "designs/trc_top.json"

[files]
synth = "build/trc_top/1_synth.v"
odb   = "build/trc_top/6_final.odb"
gds   = "build/trc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trc_top_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/trc_top_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------
# The tester drives and samples the scan ports. In func and capture they
# get half the core period, in shift every port gets half the scan_clk
# period, and scan_en falls in shift 0.5 to 1.0 ns after a phase-3 edge
# (Integration Notes, section 5).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "tap*", "cov_*", "defect_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.5, 1.0]

# ----------------------------------------------------------------------------
# Lane partition and SRAM macros
# ----------------------------------------------------------------------------
# The lane views are written one corner per session, so the fast view keeps
# its own clock-to-output.
[[macro]]
name = "trc_lane"
lef  = "build/trc_lane/trc_lane.lef"
gds  = "build/trc_lane/final.gds"
lib  = { slow = "build/trc_lane/trc_lane_SS.lib", typical = "build/trc_lane/trc_lane_TT.lib", fast = "build/trc_lane/trc_lane_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*u_tap_fifo.u_write_pointer_sync.d*", "*u_tap_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each through a two-stage trc_sync. Synthesis names the write pointer register after the synchronizer input it drives"

[[crossing]]
scheme = "qualified"
from   = ["*u_tap_fifo.entry*"]
reason = "A FIFO entry is read on the core side only after the write pointer that covers it has crossed, and it is not rewritten until the read pointer has crossed back"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
reason = "Asynchronous reset ports, each sampled by a two-stage synchronizer in both clock domains"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "Test mode, set by the tester before the clocks start and held for the whole mode"

# scan_en needs no entry: func and capture hold it constant, since the
# tester changes it only while clk_core and clk_link are parked, and shift
# times it at scan_clk, since it reaches the phase gates unsynchronized.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Chains are stitched after placement, and the RTL ties scan_out low"
