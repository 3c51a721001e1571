# ============================================================================
# echo_slice_compact_1250.toml
# Sign-off configuration of the compact derivative (release 4.1) at 800 ps
# ============================================================================

# The same layout and limits as echo_slice_compact.toml, timed at the 1.25 GHz
# grade. Its design description differs from design.json in the period of clk,
# and its runs and the power workload take cfg_clk at the chip's 10 ns.
include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml",
           "signoff/echo_slice_compact.common.toml", "signoff/echo_slice_compact.files.toml",
           "signoff/echo_slice_compact.feed.toml"]
name    = "echo_slice-compact-1250"
design  = "build/design/echo_slice_1250.json"

# grade
[[goal]]
figure = "period_ns"
max    = 0.800

# power
# No more than release 3.0 draws at this period (run r44).
[[goal]]
figure = "power_mw"
max    = 58.3

# modes
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }
