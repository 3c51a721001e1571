# ==============================================================================
# 3_pdn.tcl    power grid from the M1 rails to the M9 pins
# ==============================================================================

source flow/common.tcl
open_stage 2_taps

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}

# The stacks under the M5 straps and the M5 to M6 crossings take the cuts
# that the settings give (via_cuts_m2_m5 and via_cuts_m5_m6).
add_pdn_connect -grid core -layers {M2 M5} {*}$via_cuts_m2_m5
add_pdn_connect -grid core -layers {M5 M6} {*}$via_cuts_m5_m6

# The default via arrays above M6 are denser than the rule deck allows, so the
# cut pitch spreads them (the M6 to M7 arrays as the settings give).
add_pdn_connect -grid core -layers {M6 M7} {*}$via_cuts_m6_m7
add_pdn_connect -grid core -layers {M7 M8} {*}$via_cuts_m7_m8
add_pdn_connect -grid core -layers {M7 M9} {*}$via_cuts_m7_m9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The core straps run on over the SRAMs, whose obstructions end at M4, and the
# M5 straps land on the M4 supply bars of every macro.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_supply_pins
check_supply_grid

report_stage 3_pdn
save_stage 3_pdn
