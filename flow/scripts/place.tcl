# -----------------------------------------------------------------------------
# place.tcl : global placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/2_6_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

set cells [llength [[ord::get_db_block] getInsts]]
set timing_driven {}
if {$cells <= $::env(PLACE_TIMING_DRIVEN_MAX_CELLS)} {
  set timing_driven -timing_driven
} else {
  puts "placement is not timing driven: $cells cells, over $::env(PLACE_TIMING_DRIVEN_MAX_CELLS)"
}
global_placement {*}$timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

write_db $build/3_1_place.odb
