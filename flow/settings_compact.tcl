# ==============================================================================
# settings_compact.tcl    layout settings of the compact derivative, by stage
# ==============================================================================
# Sourced after flow/settings.tcl when make runs with LAYOUT=compact. Every
# setting that is not given here is the base's. The scripts derive every
# position from the outline, so these settings are the whole difference
# between the two layouts (specification, section 17).

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is 85% of the base's at most. The netlist of release 3.0 starts
# at about 58% of its core, where the base starts at 48%: the derivative
# departs from the 48% on purpose, for die cost, and the floorplan check holds
# it to this figure.
set core_utilization     0.58
set frozen_outline       signoff/outline_compact.txt

# The pins of release 1.1 keep their edges, layers and order, and move with
# the macros that they serve (map_frozen_pins in the floorplan stage).
set pin_placement        mapped

# Both 20 um channels stay whole. Global routing crowded the corner below the
# counts, where the register port's wires pass to its pins, at 112 to 116% in
# every trial with the counts 34.7 um from the east edge of the core (shares
# 0.32 and 0.68), and overflowed with wider M6 straps. These shares leave
# 37.1 um there, 24.6 um west of table 0 and 5.4 um between table 1 and the
# list (run record r50).
set ingest_channel_share 0.31
set sort_channel_share   0.665

# Between the halos of table 1 and the list 1.4 um of row is left, where no
# spare group fits, and a repair buffer placed there lay 35.2 um from the
# nearest group, beyond the spare reach of 30 um. Such slivers get no rows.
set row_min_width        3.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# At the worst bump phase three columns feed the die, with up to 50 um of
# strip fed from one side, so the grid carries more current sideways than
# the base's. M8 pairs stand twice as close, on the same bump rows; M6 is half
# as wide again; M7 is as wide as the deck allows; and each M5 to M6 crossing
# takes 2 x 4 cuts, as many as the budget of 60,000 stock AUX.2 markers leaves
# room for (run record r50).
set m6_strap             {width 0.624 spacing 0.096 pitch 2.88 offset 1.436}
set m7_strap             {width 0.640 spacing 2.360 pitch 6.0  offset 3.68}
set m8_strap             {width 2.000 spacing 1.000 pitch 6.25 offset 2.59}
set via_cuts_m5_m6       {-max_rows 2 -max_columns 4}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The cells start at 58% of the core. At the base's density of 0.60 the placer
# spread them over all of it, and global routes grew to 400,000 um against
# 378,000 um in the base. At 0.68 they are 382,000 um, and 0.76 overflowed.
set place_density        0.68

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Every SRAM's clock buffer hangs two levels above the leaf net of its nearest
# registers. Three levels for table 0, as in the base, made it the block's
# earliest clock sink by about 24 ps at FF in this outline, and the timing
# views then missed the port hold budgets of the sample, stream, strobe and
# scan inputs by 9 to 18 ps (tree trial, run r49).
set sram_clock_levels    {}

# The tree builder reported that a skew bound of about 45 ps leaves room for
# what legalizing and routing add. At the base's 25 ps it added up to 200
# balancing buffers in this outline, about 0.5 mW of clock power at 800 ps
# (run record r50).
set clock_max_skew         45

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# East-west wires to the cascade output registers in the north-east run in the
# rows under the north macros, where only M2 and M4 pass, and the tightest
# spot lies at the south-east corner of the counts. Laid out anew from the
# netlist of release 3.1 (LAYOUT_FROM=netlist), the route after repair left one
# or two M4 edges there one or two tracks over a reserve of 0.05, each within
# its free tracks, and a full route again did not clear them. A reserve of
# 0.03 routes without overflow, and detailed routing closes with no violation
# (run record r55).
set layer_adjustment     0.03

# ------------------------------------------------------------------------------
# ECO on extracted wires
# ------------------------------------------------------------------------------
# The routed repair saw +2.6 ps of setup at SS at 800 ps where sign-off saw
# -3.9 ps, on the scatterer stream input whose port buffer hold repair had
# made a delay cell (clean run r51). The routed repair keeps 7 ps, and hold
# repair may not spend it. A margin of 10 ps resized 169 cells and drew
# 0.15 mW more, over the power goal at both periods (run record r50).
set routed_setup_margin  7
