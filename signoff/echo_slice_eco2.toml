# ============================================================================
# echo_slice_eco2.toml
# Sign-off configuration of release 2.1 at 941 ps
# ============================================================================

include = ["signoff/echo_slice.limits.toml", "signoff/echo_slice.common.toml", "signoff/echo_slice_eco2.files.toml"]
name    = "echo_slice-eco2"
design  = "build/eco2/src/design.root.json"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# metal-only change of the 2.0 layout
# The ECO moves spare cells' pins from their tie nets to the new logic, which
# changes their connections, not their masters or places. base_layers compares
# masters and places, so every cell, the spares and the fill included, must be
# as it was. The sign-off command fails an except entry that matches no
# change, so the spares are not listed under except.
[frozen]
start  = "build/flow/echo_slice.final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.1 is the 2.0 layout rewired in metal, with the same cells in the same places, pins and outline"

# size of the ECO
# Three fixes of two to seven gates each, all on spare cells. The rerouted
# nets are the new gates' outputs, their sources, the old next-state nets and
# the tie nets that lost a pin, about thirty, and the bound leaves room for
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# hand-off views
# The committed copies come from make eco-handoff, and make eco-views rebuilds
# the others from the ECO layout.
[[rebuilt]]
committed = "handoff/2.1/echo_slice.lef"
built     = "build/eco2/flow/views/echo_slice.lef"

[[rebuilt]]
committed = "handoff/2.1/echo_slice_SS.lib"
built     = "build/eco2/flow/views/echo_slice_SS.lib"

[[rebuilt]]
committed = "handoff/2.1/echo_slice_TT.lib"
built     = "build/eco2/flow/views/echo_slice_TT.lib"

[[rebuilt]]
committed = "handoff/2.1/echo_slice_FF.lib"
built     = "build/eco2/flow/views/echo_slice_FF.lib"

# faults
# The eight faults of 2.0, planted in the patched copy (make eco-faults writes
# them to its paths), and the two that each undo one fix of ECO 2.
[[fault]]
patch   = "build/eco2/faults/cascade_three_cycles.patch"
# The chain bench runs only under make bench. One compile job keeps the
# copy's build within its share of the cores.
command = "make -C build/eco2/src bench VERILATE_MAKE='make -s -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1'"
says    = "chain seed=1: BENCH FAIL"

[[fault]]
patch = "build/eco2/faults/counts_kept_after_reset.patch"
fails = "bench:run/test=reset_mid_sort"

[[fault]]
patch = "build/eco2/faults/reset_access_unanswered.patch"
fails = "bench:run/test=core_reset"

# The four-state reset simulation passes with this fault, so the run with a
# core reset in mid-traffic is named.
[[fault]]
patch = "build/eco2/faults/gate_shut_in_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/eco2/faults/rotation_in_16_bits.patch"
fails = "bench:run/test=taps"

[[fault]]
patch = "build/eco2/faults/core_open_in_cfg_reset.patch"
fails = "bench:run/test=cfg_reset,cfg_period_ns=10"

[[fault]]
patch = "build/eco2/faults/sort_clears_counts.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "build/eco2/faults/held_request_repeated.patch"
fails = "bench:run/test=cfg_reset,cfg_period_ns=10"

[[fault]]
patch = "eco/faults/table_rest_after_reset.patch"
fails = "bench:run/test=reset_mid_table"

# The chain bench runs only under make bench, as for the first fault.
[[fault]]
patch   = "eco/faults/head_cleared_in_core_reset.patch"
command = "make -C build/eco2/src bench VERILATE_MAKE='make -s -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1'"
says    = "chain test=head_reset: BENCH FAIL"
