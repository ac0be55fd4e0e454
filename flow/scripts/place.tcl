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
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

# The placer keeps the buffers of its own repair_design at each reweighting.
# They come from LVT alone, since SLVT is kept for timing repair.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

global_placement -timing_driven -routability_driven \
  -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_REWEIGHT_OVERFLOW) \
  -density $::env(PLACE_DENSITY)

write_db $build/3_1_place.odb
