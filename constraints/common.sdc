# -----------------------------------------------------------------------------
# common.sdc : clocks, port budgets and exceptions of every mode
# -----------------------------------------------------------------------------
# Units are ps and fF. The mode file sets core_period, csr_period and
# test_value before sourcing this file.

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk  -period $csr_period  [get_ports csr_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks csr_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk csr_clk}]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Functional mode holds scan shift and test mode off, shift mode holds both
# on, so each mode times only the paths that it uses.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# =============================================================================
# Drivers, loads and derates
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros come with a typical view only, so their delays get twice
# the on-chip variation of the standard cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside  [at_mean_arrival csr_clk]

# West edge, descriptors and verdicts
set west_inputs  [get_ports {desc_valid desc_data[*] verdict_ready}]
set west_outputs [get_ports {desc_ready verdict_valid verdict_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $west_inputs
set_input_delay  {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# North edge, job buffer
set north_inputs  [get_ports {buf_req_ready buf_rsp_valid buf_rsp_tag[*] buf_rsp_data[*]}]
set north_outputs [get_ports {buf_req_valid buf_req_data[*]}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $north_inputs
set_input_delay  {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# South edge, register port
set csr_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$csr_outside -max [expr {0.50 * $csr_period}] $csr_inputs
set_input_delay  {*}$csr_outside -min 0.0 $csr_inputs
set_output_delay {*}$csr_outside -max [expr {0.50 * $csr_period}] $csr_outputs
set_output_delay {*}$csr_outside -min 0.0 $csr_outputs

# Scan chains 0 to 6 on core_clk, chain 7 on csr_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay  {*}$csr_outside -max [expr {0.50 * $csr_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$csr_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr_outside -max [expr {0.50 * $csr_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$csr_outside -min 0.0 [get_ports {scan_out[7]}]

# =============================================================================
# Asynchronous inputs and clock crossings
# =============================================================================
# Both resets are asserted asynchronously into their own reset_sync. The
# bound keeps the raw reset within one core_clk cycle of every synchronizer
# stage that it reaches, and a hold check has no meaning for it.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$csr_outside  0.0 [get_ports csr_rst_n]
set reset_ports [get_ports {core_rst_n csr_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# core_clk and csr_clk are asynchronous. The lane enable word is loaded
# only while its hold level, through sync_cell, is low, and verdict events
# cross through a four-phase handshake whose data is held until
# acknowledged, so each crossing needs only a bound on its wire and cell
# delay of one core_clk period, and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
