# -----------------------------------------------------------------------------
# eco_route.tcl : detailed route of one repair or ECO round
# -----------------------------------------------------------------------------
# Run as: ECO_ROUTE_DIR=<folder> ECO_ROUTE_NAME=<round> openroad -exit eco_route.tcl
# Reads <folder>/<round>_grt.odb and <round>_round.tcl, written by
# eco_round_close, and writes <folder>/<round>.odb.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

foreach name {ECO_ROUTE_DIR ECO_ROUTE_NAME} {
  if {![info exists ::env($name)]} {
    error "eco_route: $name is not set"
  }
}
set build $::env(ECO_ROUTE_DIR)
set round $::env(ECO_ROUTE_NAME)
foreach path [list $build/${round}_grt.odb $build/${round}_round.tcl] {
  if {![file exists $path]} {
    error "eco_route: $path not found"
  }
}

read_db $build/${round}_grt.odb
if {![grt::have_routes]} {
  error "eco_route: ${round}_grt.odb holds no global route"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_round_route $round
check_antennas -report_file $build/${round}_antennas.rpt
