# ==============================================================================
# echo_slice.common.sdc    drivers, loads, derates and crossings for all modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs get twice the cell derate.
# -cell_delay reaches the delay arcs alone. The setup and hold checks at the
# macro inputs need -cell_check, and both grow by 10%, late for setup and
# early for hold.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ------------------------------------------------------------------------------
# Bound of a crossing
# ------------------------------------------------------------------------------
# One period of clk, the fastest clock, in ps. The functional constraints set
# it before they source this file; the shift constraints time clk at 100 MHz
# but keep the functional bound.
if {![info exists clk_period]} {
  set clk_period 941
  if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets are asynchronous at the pin and enter through a two-flop
# synchronizer, so they get a bound of one core period and no hold check. The
# input delay of 0 only gives the bound a start.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ------------------------------------------------------------------------------
# Every crossing is a synchronized toggle or request whose data is held in the
# sending domain until the far side has seen it, so one core period bounds the
# toggle and the held data alike, and hold is not checked across.

# acknowledge, read data and core reset state, core to register port
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# request, address, write data and port reset state, register port to core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
