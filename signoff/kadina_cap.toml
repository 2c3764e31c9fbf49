# ============================================================================
# kadina_cap.toml  Sign-off configuration of kadina_cap
# ============================================================================

include = ["signoff/kadina_cap.limits.toml", "signoff/kadina_cap.power.toml"]
design  = "design.json"

[vars]
layout = "build/kadina_cap"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The layout is built on the kit's current views (rev 0.1.4), whose via rules
# and TopMetal1 pitch the flow's older copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Timing, power and the hand-off views use the kit's current Liberty of the
# cells (the one the layout is built and repaired with) and the SRAM's
# Liberty as the layout flow reads it, at the kit's three default corners.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kadina_cap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kadina_cap_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Functional ports keep their budgets while the chains shift.
[[timing.port]]
name     = "rx*"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "sym_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

# The eighth chain is the ring_clk one.
[[timing.port]]
name      = "scan_in[7]"
input_ns  = [0.0, 18.0]

[[timing.port]]
name      = "scan_out[7]"
output_ns = [0.0, 18.0]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 3.75]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.75]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load: six lines in service, from the workload run's own window. The
# feed points stand in signoff/kadina_cap.power.toml.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "full_from_ns"
to_ns    = "full_to_ns"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macro simulates as the testbench's own model, which behaves as the
# kit's functional model and takes the cell faults that the bench sets.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/cap_sram_fault_pkg.sv", "tb/cap_sram_model.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle", "u_config.ack_toggle"]
reason = "ring bridge request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_in_reset", "u_config.core_in_reset"]
reason = "reset status of each domain, synchronized into the other"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame", "u_config.ack_rdata", "u_config.refused"]
reason = "request and answer fields held from the toggle until the other side has acknowledged it"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so the tester drives every reset straight from the ports"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make handoff writes them, and make views-commit copies them to views/.
[[rebuilt]]
committed = "views/1.1.1/kadina_cap.lef"
built     = "$layout/handoff/kadina_cap.lef"

[[rebuilt]]
committed = "views/1.1.1/kadina_cap_*.lib"
built     = "$layout/handoff/kadina_cap_*.lib"

[[rebuilt]]
committed = "views/1.1.1/kadina_cap_*.sdc"
built     = "$layout/handoff/kadina_cap_*.sdc"
