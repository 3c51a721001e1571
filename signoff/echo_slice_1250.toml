# ============================================================================
# echo_slice_1250.toml
# Sign-off configuration of the echo slice at 800 ps
# ============================================================================

# The same layout and limits as the main configuration, timed at the 1.25 GHz
# grade. The design description differs from design.json in the period of clk
# alone, so that the testbench and the power workload run at 800 ps.
include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml", "signoff/echo_slice.files.toml"]
name    = "echo_slice-1250"
design  = "build/design/echo_slice_1250.json"

# grade
[[goal]]
figure = "period_ns"
max    = 0.800

# modes
# The testbench's model covers a cfg_clk period of at most 11.5 clk periods,
# so its runs and the power workload take cfg_clk at 8.5 ns against 800 ps,
# and the functional mode times it there, which is harder than its 10 ns.
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "800", CFG_PERIOD_PS = "8500" }

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }
