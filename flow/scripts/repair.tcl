# -----------------------------------------------------------------------------
# repair.tcl : slew, setup and hold repair on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# The extraction session (extract.tcl) wrote the routed database's named
# copy, whose wires are as the router left them, and its SPEF.
foreach path [list $build/5_2_route_named.odb $build/5_2_route.spef] {
  if {![file exists $path]} {
    error "repair: $path not found"
  }
}
read_db $build/5_2_route_named.odb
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
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# =============================================================================
# Parasitics of the routed wires
# =============================================================================
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
# Nets that the round changes are estimated from Steiner trees with the
# signal wire's RC, the others keep their extracted parasitics. Without a
# source the resizer took a changed net for a wire load model (EST-0027,
# run 11), and left a BUFx2 245 um from the scan_out[7] port.
est::set_parasitics_src placement
eco_report "after detailed route, extracted parasitics"

# =============================================================================
# Repair round
# =============================================================================
eco_round_open

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# SLVT is allowed for setup only, and hold buffers stay LVT.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
eco_repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

eco_repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report "after repair, changed nets estimated"

# The round writes 5_3_repair_grt.odb, with the changed nets unrouted on
# their new guides and the other nets' wires as the router left them; the
# reroute stage (eco_route.tcl) routes the changed nets in a session of its
# own and writes 5_3_repair.odb. The final stage extracts the result again.
eco_round_close 5_3_repair
