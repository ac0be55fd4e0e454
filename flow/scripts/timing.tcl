# -----------------------------------------------------------------------------
# timing.tcl : slow-corner timing report of a placed database
# -----------------------------------------------------------------------------
# The caller has read the database, the slow libraries and the functional
# constraints, and names the report file in timing_report.

estimate_parasitics -placement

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
