# -----------------------------------------------------------------------------
# finish.tcl : filler cells, final checks, netlist and parasitics
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/5_3_repair.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set block [ord::get_db_block]

# =============================================================================
# Fill
# =============================================================================
# Plain fillers only. Decap cells placed after routing can break the spacing
# to the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced instances are not placed"
}

# =============================================================================
# Final checks
# =============================================================================
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $build/6_final_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Net names
# =============================================================================
source [file join [file dirname [info script]] net_names.tcl]
puts "nets renamed apart from instances: [rename_nets_like_instances $block]"

# The database is written ahead of the extraction. Written after it (run
# 11), its DEF held every wire as ordered paths with stacked vias, and the
# GDS streamed from that DEF lost 26 shapes on M2 and broke the deck's via
# enclosure 42,733 times.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# =============================================================================
# Parasitics and timing
# =============================================================================
# The kit gives one set of extraction rules, so one SPEF serves both
# corners. M8 and M9 carry only supply straps and have no resistance in the
# platform's RC table, which the extractor does not read.
source [file join [file dirname [info script]] eco_round.tcl]
eco_via_resistance
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# =============================================================================
# Vt swaps on the extracted route
# =============================================================================
# The repair round routes the whole block again, which leaves setup misses
# that only the extraction shows (-58.5 ps at SS on run 11). Cells on the
# failing paths take their SLVT twins, which differ from LVT only in the
# implant layers, so no wire moves and the parasitics above stay valid.
# The swaps are applied to the written database in a session of its own
# (vt_apply.tcl), which reads its wires as the router left them.
source [file join [file dirname [info script]] vt_swap.tcl]
source $platform/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_dont_use $dont_use_cells
set swap_file [open $build/6_final_vt_swaps.txt w]
foreach inst_name [eco_vt_swap $::env(FINAL_SETUP_MARGIN)] {
  puts $swap_file [list $inst_name [[[$block findInst $inst_name] getMaster] getName]]
}
close $swap_file

set report $build/6_final_timing.rpt
puts "timing after detailed route, extracted parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
