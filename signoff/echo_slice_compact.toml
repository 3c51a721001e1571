# ============================================================================
# echo_slice_compact.toml
# Sign-off configuration of the compact derivative (release 4.1) at 941 ps
# ============================================================================

# The design, limits and modes of release 3.1, in the compact outline. The
# planted faults of release 3.1 stay in its own configuration, since the
# testbench and RTL that they patch are the same.
include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml",
           "signoff/echo_slice_compact.common.toml", "signoff/echo_slice_compact.files.toml",
           "signoff/echo_slice_compact.feed.toml"]
name    = "echo_slice-compact"
design  = "design.json"

# modes
# The layout is built at 800 ps and signed off here at the specification's
# period. The period is named, since make exports the layout's own.
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# power
# No more than release 3.0 draws at this period (run r44), the figure that the
# integration notes give the chip.
[[goal]]
figure = "power_mw"
max    = 52.1
