# -----------------------------------------------------------------------------
# timing.tcl : slow-corner timing report of a placed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

# The report is taken in a session of its own, since slacks read in the
# session that repaired the design were stale.
read_db $build/3_3_resize.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set timing_report $build/3_3_resize_timing.rpt

# Summary
puts "timing report: $timing_report"
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report

# Worst paths of each clock by start and end point
foreach clock {core_clk csr_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 40 \
    -endpoint_path_count 1 -format summary -digits 1 >> $timing_report
}

# Worst path of each group in full
report_checks -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing_report

# Constraint coverage
check_setup -verbose >> $timing_report
