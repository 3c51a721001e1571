# ==============================================================================
# echo_slice.func.sdc    functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The period of clk in ps: 941 at the specification's grade, 800 at the
# 1.25 GHz grade at which release 2.0 is laid out. CLK_PERIOD_PS, from the
# environment or a sign-off mode's variables, chooses.
set clk_period 941
if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }

# cfg_clk runs at 10 ns at both grades.
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000       [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is low in functional operation. Shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] echo_slice.common.sdc]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# sample input, west
set_input_delay  {*}$core   -max 376  [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay  {*}$core   -min 0    [get_ports {rx_valid rx_i[*] rx_q[*]}]

# cascade input, west
set_input_delay  {*}$core   -max 330  [get_ports {casc_in_valid casc_in_data[*]}]
set_input_delay  {*}$core   -min 0    [get_ports {casc_in_valid casc_in_data[*]}]

# cascade output, east
set_output_delay {*}$core   -max 330  [get_ports {casc_out_valid casc_out_data[*]}]
set_output_delay {*}$core   -min 0    [get_ports {casc_out_valid casc_out_data[*]}]

# scatterer stream, north
set_input_delay  {*}$core   -max 515  [get_ports {scat_valid scat_last scat_data[*]}]
set_input_delay  {*}$core   -min 0    [get_ports {scat_valid scat_last scat_data[*]}]
set_output_delay {*}$core   -max 515  [get_ports scat_ready]
set_output_delay {*}$core   -min 0    [get_ports scat_ready]

# chirp strobe, north
set_input_delay  {*}$core   -max 470  [get_ports chirp_strobe]
set_input_delay  {*}$core   -min 0    [get_ports chirp_strobe]

# register port, north-east
set_input_delay  {*}$config -max 5000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$config -min 0    [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$config -max 5000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -min 0    [get_ports {csr_ack csr_rdata[*]}]

# scan, south: chains 0 to 14 on clk, chain 15 on cfg_clk
set core_scan_in   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                               scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                               scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                               scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core   -max 470  $core_scan_in
set_input_delay  {*}$core   -min 0    $core_scan_in
set_output_delay {*}$core   -max 470  $core_scan_out
set_output_delay {*}$core   -min 0    $core_scan_out
set_input_delay  {*}$config -max 470  [get_ports {scan_in[15]}]
set_input_delay  {*}$config -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 470  [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0    [get_ports {scan_out[15]}]
