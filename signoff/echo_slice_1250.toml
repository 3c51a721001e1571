# ============================================================================
# echo_slice_1250.toml
# Sign-off configuration of the echo slice at 800 ps
# ============================================================================

# The same layout and limits as the main configuration, timed at the 1.25 GHz
# grade. Its design description differs from design.json in the period of clk,
# and its runs and the power workload take cfg_clk at the chip's 10 ns.
include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml", "signoff/echo_slice.files.toml",
           "signoff/echo_slice.feed.toml"]
name    = "echo_slice-1250"
design  = "build/design/echo_slice_1250.json"

# grade
[[goal]]
figure = "period_ns"
max    = 0.800

# power and area of release 3.0, as in the main configuration
[[goal]]
figure = "power_mw"
max    = 57.7

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 20.7

[[goal]]
figure = "cell_area_um2"
max    = 7300

# modes
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }
