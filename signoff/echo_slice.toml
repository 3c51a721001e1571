# ============================================================================
# echo_slice.toml
# Sign-off configuration of the echo slice at 941 ps
# ============================================================================

include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml", "signoff/echo_slice.files.toml",
           "signoff/echo_slice.feed.toml"]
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

# power and area of release 3.0
# Logic power is the sign-off power less the SRAMs, whose Liberty clock energy
# is a placeholder and whose stated part no change of the block moves.
[[goal]]
figure = "power_mw"
max    = 51.6

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.6

[[goal]]
figure = "cell_area_um2"
max    = 7300

# pins and outline of release 1.1
# make release-1.1-layout builds the 1.1 layout from its commit.
[frozen]
start  = "build/release-1.1/src/build/eco1/flow/echo_slice.final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "every release since 1.1 is a drop-in for it: the same outline, pin shapes and pin order"

# hand-off views
# The committed copies are those of release 3.1, and make views rebuilds the
# others from this tree's layout.
[[rebuilt]]
committed = "handoff/3.1/echo_slice.lef"
built     = "build/flow/views/echo_slice.lef"

[[rebuilt]]
committed = "handoff/3.1/echo_slice_SS.lib"
built     = "build/flow/views/echo_slice_SS.lib"

[[rebuilt]]
committed = "handoff/3.1/echo_slice_TT.lib"
built     = "build/flow/views/echo_slice_TT.lib"

[[rebuilt]]
committed = "handoff/3.1/echo_slice_FF.lib"
built     = "build/flow/views/echo_slice_FF.lib"

# faults
# Each undoes the fix of one high-severity finding of the design review
# (section 2) and must be caught by the run that covers it there.
[[fault]]
patch   = "tests/faults/cascade_three_cycles.patch"
# The chain bench runs only under make bench. One compile job keeps the
# copy's build within its share of the cores.
command = "make bench VERILATE_MAKE='make -s -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1'"
says    = "chain seed=1: BENCH FAIL"

[[fault]]
patch = "tests/faults/counts_kept_after_reset.patch"
fails = "bench:run/test=reset_mid_sort"

[[fault]]
patch = "tests/faults/reset_access_unanswered.patch"
fails = "bench:run/test=core_reset"

# The four-state reset simulation passes with this fault, so the run with a
# core reset in mid-traffic is named.
[[fault]]
patch = "tests/faults/gate_shut_in_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/rotation_in_16_bits.patch"
fails = "bench:run/test=taps"

[[fault]]
patch = "tests/faults/core_open_in_cfg_reset.patch"
fails = "bench:run/test=cfg_reset,cfg_period_ns=10"

# The two faults below each undo one fix of ECO 1 (design review, section 3),
# which release 2.0 carries in its RTL, and must be caught by the case written
# for it.
[[fault]]
patch = "tests/faults/sort_clears_counts.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/held_request_repeated.patch"
fails = "bench:run/test=cfg_reset,cfg_period_ns=10"

# The first two faults below undo the fixes of findings H1 and H2 (design
# review, section 5), which this base holds in its RTL, and the third undoes
# that of finding K1 of the review of the 2.1 change. The chain bench runs
# only under make bench, as for the first fault.
[[fault]]
patch = "tests/faults/table_rest_after_reset.patch"
fails = "bench:run/test=reset_mid_table"

[[fault]]
patch   = "tests/faults/head_cleared_in_core_reset.patch"
command = "make bench VERILATE_MAKE='make -s -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1'"
says    = "chain test=head_reset: BENCH FAIL"

[[fault]]
patch = "tests/faults/ready_from_core_reset.patch"
fails = "bench:run/test=core_reset"
