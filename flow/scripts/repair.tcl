# -----------------------------------------------------------------------------
# repair.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/5_2_route.odb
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_slack {title} {
  puts "timing $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  }
}

proc extract {name} {
  global build platform
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

# =============================================================================
# Parasitics of the routed wires
# =============================================================================
source [file join [file dirname [info script]] net_names.tcl]
puts "nets renamed apart from instances: [rename_nets_like_instances $block]"
extract 5_3_repair_before
report_slack "after detailed route, extracted parasitics"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# =============================================================================
# Repair
# =============================================================================
# Setup first with SLVT allowed, then hold with LVT only, at both corners.
# Nets that repair adds or changes are estimated from placement until they
# are routed.
global_route -start_incremental
# Slew and capacitance first (run 7 ended with three outputs over their
# capacitance limit), then setup and hold.
repair_design
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# =============================================================================
# Wires of changed cells
# =============================================================================
# Every net on a cell that is new, resized or moved loses its detailed
# wires, so that the router takes it again from the new guides.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed_cells 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: $changed_cells cells new or changed, $removed_cells removed, [dict size $changed_nets] nets to route again"
global_route -end_incremental
global_connect

# =============================================================================
# Detailed route of the changed nets
# =============================================================================
# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair did not touch, next to a moved cell. That net loses its wires
# too and the route is run again, up to five times.
set attempts 0
while {[catch {
  detailed_route \
    -output_drc $build/5_3_repair_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
} message]} {
  incr attempts
  if {$attempts > 5 || ![regexp {No access point for ([^ ]+)/([^ /]+) } $message -> inst_name pin_name]} {
    error "detailed route failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "detailed route failed, and $inst_name/$pin_name names no connected pin: $message"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "detailed route stopped at $inst_name/$pin_name: net [$net getName] loses its wires, attempt $attempts"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "detailed route: [detailed_route_num_drvs] violations left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $build/5_3_repair.odb

extract 5_3_repair_after
report_slack "after repair and detailed route, extracted parasitics"
