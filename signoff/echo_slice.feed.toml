# ============================================================================
# echo_slice.feed.toml
# Supply feed points of release 3.1 for the drop analysis
# ============================================================================
# The chip grid has a bump of each supply every 50 um in both directions. The
# rows sit on the M8 straps, and each bump feeds the nearest M9 strap of its
# supply. Each slice of a row sees another phase of the bump columns, so the
# points are those of the worst phase, found by make drop-phases in 5 um
# steps on the final layout at 800 ps: 45 um, with 1.202% on the worse rail.
# Written by scripts/drop_phases.py and scripts/feed_points.py. Do not edit.
[power]
sources.VDD = [
  ["M9", 44.160, 25.000], ["M9", 92.160, 25.000], ["M9", 146.160, 25.000],
  ["M9", 44.160, 75.000], ["M9", 92.160, 75.000], ["M9", 146.160, 75.000],
  ["M9", 44.160, 125.000], ["M9", 92.160, 125.000], ["M9", 146.160, 125.000],
]
sources.VSS = [
  ["M9", 47.160, 25.000], ["M9", 95.160, 25.000], ["M9", 143.160, 25.000],
  ["M9", 47.160, 75.000], ["M9", 95.160, 75.000], ["M9", 143.160, 75.000],
  ["M9", 47.160, 125.000], ["M9", 95.160, 125.000], ["M9", 143.160, 125.000],
]
