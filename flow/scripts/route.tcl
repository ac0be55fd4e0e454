# -----------------------------------------------------------------------------
# route.tcl : detailed route on the global route's guides
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Signals stay on M2 to M7, as the guides have them. M1 carries only the
# pins and the router's short hops onto them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $build/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -output_maze $build/5_2_route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 8 \
  -verbose 1

# =============================================================================
# Checks
# =============================================================================
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"
check_antennas -report_file $build/5_2_route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $build/5_2_route.odb
