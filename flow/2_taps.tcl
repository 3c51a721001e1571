# ==============================================================================
# 2_taps.tcl    well taps and end caps
# ==============================================================================

source flow/common.tcl
open_stage 1_floorplan

# The halo cuts the rows round the macros, so no cell stands in it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_stage 2_taps
save_stage 2_taps
