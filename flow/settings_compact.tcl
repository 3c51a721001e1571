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

# The north row keeps the base's widths west of table 0, between table 1 and
# the list, and east of the counts in proportion, 81% of the base's each,
# with both 20 um channels kept whole.
set ingest_channel_share 0.32
set sort_channel_share   0.68

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Every SRAM's clock buffer hangs two levels above the leaf net of its nearest
# registers. Three levels for table 0, as in the base, made it the block's
# earliest clock sink by about 24 ps at FF in this outline, and the timing
# views then missed the port hold budgets of the sample, stream, strobe and
# scan inputs by 9 to 18 ps (tree trial, run r49).
set sram_clock_levels    {}
