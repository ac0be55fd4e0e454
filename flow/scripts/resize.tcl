# -----------------------------------------------------------------------------
# resize.tcl : electrical repair after placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/3_2_scan_chains.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair buffers come from LVT alone, since SLVT is kept for timing repair.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

estimate_parasitics -placement
repair_design

# =============================================================================
# Setup repair
# =============================================================================
# SLVT is allowed from here on. The share that repair takes is measured
# against the specification's limit by the Vt check.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 -verbose

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
global_connect

write_db $build/3_3_resize.odb
