# ============================================================================
# echo_slice_compact.common.toml
# Sign-off settings shared by both grades of the compact derivative
# ============================================================================

# outline of the derivative
# At most 85% of the frozen outline, with the base's core aspect of 1.3
# (specification, section 17). signoff/outline_compact.txt holds it.
[[goal]]
figure = "die_area_um2"
max    = 22824

# ports and pin order of release 1.1
# The derivative keeps the ports and, on each edge, the pin order of release
# 1.1; the pins themselves move with the smaller outline, and the outline is
# its own. make release-1.1-layout builds the 1.1 layout from its commit.
[frozen]
start  = "build/release-1.1/src/build/eco1/flow/echo_slice.final.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative has the ports of release 1.1 on the same edges, in the same order"

# hand-off views
# The committed copies are those of release 4.1, and make LAYOUT=compact views
# rebuilds them from the compact layout.
[[rebuilt]]
committed = "handoff/4.1/echo_slice.lef"
built     = "build/compact/flow/views/echo_slice.lef"

[[rebuilt]]
committed = "handoff/4.1/echo_slice_SS.lib"
built     = "build/compact/flow/views/echo_slice_SS.lib"

[[rebuilt]]
committed = "handoff/4.1/echo_slice_TT.lib"
built     = "build/compact/flow/views/echo_slice_TT.lib"

[[rebuilt]]
committed = "handoff/4.1/echo_slice_FF.lib"
built     = "build/compact/flow/views/echo_slice_FF.lib"
