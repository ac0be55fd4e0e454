# -----------------------------------------------------------------------------
# grt.tcl : global route, antenna repair and timing after it
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/4_1_cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# =============================================================================
# Layers
# =============================================================================
# Signals run on M2 to M7, with M1 for pin access only. Clock nets that feed
# other clock cells run on M6 and M7 under the wide rule of the tree stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The adjustments reserve part of each layer's tracks for the detailed
# router. M2 and M3 lose most, since the cells' pins are reached on them.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Global route
# =============================================================================
set congestion_report $build/5_1_grt_congestion.rpt
pin_access
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build/5_1_grt_failed.odb
  puts "global route failed: $message"
  puts "congestion report: $congestion_report"
  exit 1
}

# =============================================================================
# Antennas
# =============================================================================
# The technology LEF of the kit states no antenna rules, so this finds
# nothing on ASAP7 unless the rules change.
repair_antennas -iterations 5
check_antennas -report_file $build/5_1_grt_antennas.rpt

# =============================================================================
# Timing with global-route parasitics
# =============================================================================
estimate_parasitics -global_routing
puts "timing after global route, global-route parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
}

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
