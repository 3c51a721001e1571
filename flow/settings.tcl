# ==============================================================================
# settings.tcl    layout settings for echo_slice, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization     0.48
set frozen_outline       signoff/outline.txt
set frozen_pins          flow/pins.txt
set pin_placement        frozen
set core_aspect_ratio    1.3
set core_margin          2.16
set site_name            asap7sc7p5t
set macro_halo           2.0
set ingest_channel       20.0
set ingest_channel_share 0.33
set sort_channel         20.0
set sort_channel_share   0.67
set pin_keepout_depth    4.0
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers   {M5 M7}
set signal_layers        M2-M7
set clock_layers         M4-M7

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# Row pieces narrower than this are dropped where the rows are cut round the
# macros (0: every piece is kept).
set row_min_width        0.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width           0.018

# The M5 straps stand close to keep the M1 and M2 rails between them short.
set m5_strap             {width 0.312 spacing 0.072 pitch 2.16 offset 1.452}
set m6_strap             {width 0.416 spacing 0.096 pitch 2.88 offset 1.436}

# Each M7 strap runs under an M9 strap of its net, which carries the current
# down from M9 beside the thin M9 itself and lands every M6 strap that crosses
# it. M7 is otherwise a signal layer with room to spare.
set m7_strap             {width 0.544 spacing 2.456 pitch 6.0  offset 3.728}

# Most of the static drop lies on M8 and M9, at 0.4 ohm a square. The M9
# straps are as wide (2 um) and as close (1 um) as the deck allows, and they are
# the block's supply pins. The M8 straps are as wide as the deck allows, and
# the pitch and offset put a VSS and VDD pair on each row of the chip's bumps
# (y = 25 um and every 50 um above), so that a bump's current leaves its M9
# strap along M8 at once. The offset must follow the bump rows. Denser M8
# would block the stacks beside it.
set m8_strap             {width 2.000 spacing 1.000 pitch 12.5 offset 8.84}
set m9_strap             {width 2.000 spacing 1.000 pitch 6.0  offset 3.00}

# The stacks under the M5 straps take two cuts a rail, split on M3, and each
# M5 to M6 crossing takes four. The deck flags every cut that is narrower than
# the metal above it, and the split keeps each M3 landing as narrow as its cut.
set via_cuts_m2_m5       {-max_columns 2 -split_cuts {M3 0.054}}
set via_cuts_m5_m6       {-max_rows 2 -max_columns 2}

# The default via arrays above M6 are denser than the rule deck allows, so the
# cut pitch spreads them. The wide V6 cuts need 0.34 um across, and two columns
# keep each array within the 0.544 um of the M7 strap.
set via_cuts_m6_m7       {-cut_pitch {0.34 0.12} -max_columns 2}
set via_cuts_m7_m8       {-cut_pitch {0.12 0.12}}
set via_cuts_m7_m9       {-cut_pitch {0.12 0.12}}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains          16
set scan_twins           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density        0.60

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Every standard cell must lie within spare_reach of a group, measured along x
# and y as a wire runs. The 7 x 5 grid puts a cell at most 27.0 um from its
# tile's grid point, which leaves 3 um for the groups that move off the
# replicas and the channels.
set spare_prefix         spare
set spare_columns        7
set spare_rows           5
set spare_reach          30.0
set spare_cluster_rows   5
set spare_edge_clearance 5.0

# A group may stand this much further from its grid point than the nearest
# free place, where the global placement left more room.
set spare_shift          1.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_estimate_layer   M5
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     30
set clock_cluster_diameter 20
set clock_max_skew         25
set clock_max_slew         30
set clock_trunk_rule       half
set scan_enable_fanout     64

# An SRAM's clock buffer is fed from the net this many levels above the leaf
# net of its nearest registers. In the gated layouts of 3.0, two levels left
# table 0 14.5 ps ahead of the register mean at SS, under the base's least
# lead of 18 ps, so its tap is one level higher. Three levels for every SRAM,
# or for both tables, made an SRAM the block's earliest clock sink by 15 to
# 20 ps, which the port hold budgets of the timing views do not allow.
set sram_clock_buffer      BUFx12f_ASAP7_75t_L
set sram_clock_level       2
set sram_clock_levels      {u_scatter_ingest.u_table0.u_macro 3}

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------
# Flat timing at the chip top reads hold inside the block 4 to 6 ps worse than
# the block alone, and extracted wires read hold at FF up to 6 ps worse than
# the estimates before routing. Repair before routing keeps both in hand
# beyond the hold uncertainty, so that hold buffers go in while cells can move
# and the routed block needs none.
set setup_margin           5
set hold_margin            12

# The delay cells are barred with the other small cells, but only HB1 is
# narrower than the BUFx2 that hold repair takes otherwise. The others give up
# to twice its delay per site, so they are freed for hold repair alone.
set hold_cells             {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The router keeps this share of every layer's tracks in reserve for detailed
# routing. The straps of release 2.0 take more of M4 to M7 already, and with
# the pins of 1.1 a reserve of 0.15 left one M4 edge one track over. The gated
# layouts of 3.0 left one M2 or M4 edge over at 0.12 and 0.10, at spots of
# 104 to 112% under 0.4% of the die, and detailed routing closes at 0.05.
set layer_adjustment     0.05

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set route_iterations     64

# ------------------------------------------------------------------------------
# ECO on extracted wires
# ------------------------------------------------------------------------------
# Flat timing at the chip reads hold inside a block 4 to 6 ps worse than the
# block alone, so the routed block keeps 6 ps of hold slack.
set routed_hold_margin   6

# Setup slack that the routed repair keeps, hold repair included.
set routed_setup_margin  0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
set fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
