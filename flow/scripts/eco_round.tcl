# -----------------------------------------------------------------------------
# eco_round.tcl : incremental repair round on a routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] net_names.tcl]

# =============================================================================
# Parasitics and timing summary
# =============================================================================
# The tech LEF gives the cuts no resistance, so the extractor would take every
# via as a short. Each cut layer gets the platform's value (kohm there, ohm
# here) before extraction.
proc eco_via_resistance {} {
  global platform
  set tech [ord::get_db_tech]
  set cuts 0
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [$tech findLayer $layer] setResistance [expr {1000.0 * $kohm}]
      incr cuts
    }
  }
  close $rc_file
  if {$cuts == 0} {
    error "no via resistance found in $platform/setRC.tcl"
  }
}

# Objects renamed so that the SPEF reader finds them all
proc eco_name_objects {} {
  set block [ord::get_db_block]
  puts "nets renamed apart from instances: [rename_nets_like_instances $block]"

  # The SPEF reader does not find an instance whose name carries a bracketed
  # index followed by more characters (input_buf_rsp_data[135]41, named so
  # by insert_buffer in older databases), and both nets on it then go without
  # parasitics. Such instances get underscores instead.
  set renamed 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[regexp {(^|[^\\])\[[0-9]+\][^\[]} $inst_name]} {
      set new_name [string map {[ _ ] _} $inst_name]
      if {[$block findInst $new_name] ne "NULL"} {
        error "cannot rename instance $inst_name: $new_name exists"
      }
      $inst rename $new_name
      incr renamed
    }
  }
  puts "instances renamed without brackets: $renamed"
}

# The extractor orders every wire of the block in place, and a database
# written after it holds ordered paths with stacked vias: run 11's GDS
# streamed from such a DEF broke the via enclosure rule 42,733 times, and
# the router, given such wires, broke 13,592 nets (run 11's repair round).
# Given the wires of a database that no extraction had ordered, the router
# broke none (the ECO's first round). A database that is written or routed
# later therefore comes from a session without an extraction (extract.tcl
# writes the named database ahead of it).
proc eco_extract {name} {
  global build
  eco_via_resistance
  eco_name_objects
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

proc eco_report {title} {
  puts "timing $title"
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "  setup slow %8.1f ps   tns %10.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  hold  %-4s %8.1f ps   tns %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [format "  pins over their slew limit %d, over their capacitance limit %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "  SLVT %d of %d cells (%.2f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Reconnecting one pin marks a net for the incremental global route, which
# gives it new guides.
proc eco_guide_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}

# =============================================================================
# Timing repair on a routed design
# =============================================================================
# On a routed design repair_timing estimates the nets it changes from the
# global route's trees, and stops on some of them (RSZ-0074, found route to
# 1 pins, expected 2). Inside it the design is taken as unrouted, so that
# changed nets are estimated from Steiner trees while the others keep their
# extracted parasitics.
proc eco_repair_timing {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set failed [catch {uplevel 1 [list repair_timing {*}$args]} message options]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $message
}

# =============================================================================
# Round
# =============================================================================
# The snapshot keeps, for every instance, its master, location, orientation,
# placement status and the net on each pin, so that the close can tell new,
# removed, resized, swapped, moved and reconnected instances apart.
proc eco_round_open {} {
  global eco_round
  set block [ord::get_db_block]

  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr fillers
    }
  }
  set eco_round(fillers) $fillers
  if {$fillers} {
    remove_fillers
  }

  set snapshot {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $nets]
  }
  set eco_round(snapshot) $snapshot
  global_route -start_incremental
}

proc eco_round_close {name} {
  global eco_round build
  set block [ord::get_db_block]
  set before $eco_round(snapshot)

  # Instances by change
  set new {}
  set resized {}
  set swapped {}
  set reconnected {}
  set kept {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      lappend new $inst_name
      continue
    }
    lassign [dict get $before $inst_name] master location orient status nets
    set master_now [[$inst getMaster] getName]
    if {$master_now ne $master} {
      regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
      regsub {_ASAP7_75t_(L|R|SL)$} $master_now {} base_now
      if {$base ne $base_now} {
        lappend resized $inst_name
        continue
      }
      lappend swapped $inst_name
    }
    set nets_now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets_now [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {$nets_now ne $nets} {
      lappend reconnected $inst_name
    }
    lappend kept $inst
  }
  set removed {}
  foreach inst_name [dict keys $before] {
    if {[$block findInst $inst_name] eq "NULL"} {
      lappend removed $inst_name
    }
  }

  # Legalization of new and resized cells
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
  }
  check_placement

  set moved {}
  foreach inst_name $resized {
    set inst [$block findInst $inst_name]
    lassign [dict get $before $inst_name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $inst_name
    }
  }

  # Nets that lose their wires
  # A Vt swap keeps its wires, because the kit's LVT and SLVT cells differ
  # only in their implant layers.
  # A reconnected instance passes on only the nets of its changed pins, so
  # that a hold buffer on a register's D leaves its clock net routed.
  set changed_nets {}
  foreach inst_name [concat $new $resized] {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach inst_name $removed {
    foreach {pin net_name} [lindex [dict get $before $inst_name] 4] {
      dict set changed_nets $net_name 1
    }
  }
  foreach inst_name $reconnected {
    set nets_before [lindex [dict get $before $inst_name] 4]
    set nets_now {}
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets_now [[$iterm getMTerm] getName] [$net getName]
      }
    }
    foreach pin [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_now]]] {
      set net_before [expr {[dict exists $nets_before $pin] ? [dict get $nets_before $pin] : ""}]
      set net_now [expr {[dict exists $nets_now $pin] ? [dict get $nets_now $pin] : ""}]
      if {$net_before ne $net_now} {
        dict set changed_nets $net_before 1
        dict set changed_nets $net_now 1
      }
    }
  }
  dict unset changed_nets ""
  foreach net_name [dict keys $changed_nets] {
    if {[$block findNet $net_name] eq "NULL"} {
      dict unset changed_nets $net_name
    }
  }
  foreach net_name [dict keys $changed_nets] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set unguided {}
  foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided]} {
    puts "nets without guides after the incremental global route: [llength $unguided]"
    eco_guide_nets $unguided
  }

  # The round's state for the routing session
  set state [open $build/${name}_round.tcl w]
  puts $state [list set eco_round(fillers) $eco_round(fillers)]
  puts $state [list set eco_round(nets) [dict keys $changed_nets]]
  close $state
  write_db $build/${name}_grt.odb

  set touched [lsort -unique [concat $new $removed $resized $swapped $moved $reconnected]]
  puts [format "eco round %s: new %d, removed %d, resized %d, vt swapped %d, moved %d, reconnected %d, touched %d, nets routed again %d" \
    $name [llength $new] [llength $removed] [llength $resized] [llength $swapped] \
    [llength $moved] [llength $reconnected] [llength $touched] [dict size $changed_nets]]
  return [dict create new $new removed $removed resized $resized swapped $swapped \
    moved $moved reconnected $reconnected touched $touched nets [dict size $changed_nets]]
}

# =============================================================================
# Detailed route of a round, in a session of its own
# =============================================================================
# Every net is routed again on its guides (ECO_ROUTE_SCOPE = all), which
# the round's incremental global route renewed for the changed nets. Given
# the other nets' wires from a database written after an extraction, the
# router broke 13,592 of them in its first pass on run 11 and then crashed,
# at 38 GB. From a database without an extraction, a route of the changed
# nets alone (ECO_ROUTE_SCOPE = changed) broke none, but stopped at the end
# of its first pass (15 minutes, 31 GB) on an unchanged register's scan
# enable pin without an access point (DRT-1231), also with the access points
# of every instance found again first. A route of the whole block takes the
# memory of a first route (30 GB at eight threads), and the repair session
# holds the timing graph and 8 GB of parasitics besides, so the route runs
# in a session that reads only the round's database (eco_route.tcl).
#
# The router can stop on a pin without an access point (DRT-1231). That
# net then gets new guides and the route is run again, up to five times.
proc eco_round_route {name} {
  global eco_round build
  set block [ord::get_db_block]
  source $build/${name}_round.tcl
  set changed_nets {}
  foreach net_name $eco_round(nets) {
    dict set changed_nets $net_name 1
  }

  # ECO_ROUTE_SCOPE = all routes every net again, for a round whose
  # database was written in a session that also extracted it (repair.tcl);
  # changed routes only the round's nets, whose wires the round removed,
  # around the other nets' wires as the router left them.
  set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "all"}]
  if {$scope ni {all changed}} {
    error "eco_route: ECO_ROUTE_SCOPE is $scope, not all or changed"
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$scope eq "changed" && [dict exists $changed_nets [$net getName]]} {
      error "eco_route: net [$net getName] of the round still has its wires"
    }
    if {$scope eq "all" && [dict size $changed_nets]} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "route scope $scope, nets whose wires are removed before the route: $wires"

  set route_start [clock seconds]
  set attempts 0
  set violations 0
  # The router's error names the pin only in its log, which is copied to a
  # string while it runs.
  while {[dict size $changed_nets] && [catch {
    utl::teeStringBegin
    set route_failed [catch {
      detailed_route \
        -output_drc $build/${name}_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1
    } route_message]
    set route_log [utl::teeStringEnd]
    if {$route_failed} {
      error "$route_message\n[join [lrange [split $route_log \n] end-5 end] \n]"
    }
  } message]} {
    incr attempts
    if {$attempts > 5 || !([regexp {No access point for ([^ ]+)/([^ /]+) } $message -> inst_name pin_name] ||
                           [regexp {Pin ([^ ]+)/([^ /]+) does not have access point} $message -> inst_name pin_name])} {
      error "detailed route failed: $message"
    }
    set inst "NULL"
    foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $candidate]
      }
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "detailed route failed, and $inst_name/$pin_name names no connected pin: $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "detailed route stopped at $inst_name/$pin_name: net [$net getName] loses its wires, attempt $attempts"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed_nets [$net getName] 1
    eco_guide_nets [list $net]
  }
  if {[dict size $changed_nets]} {
    set violations [detailed_route_num_drvs]
  }
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

  set unrouted 0
  foreach net_name [dict keys $changed_nets] {
    if {[[$block findNet $net_name] getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted || ![design_is_routed]} {
    error "nets are left unrouted ($unrouted of the round's)"
  }

  if {$eco_round(fillers)} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  write_db $build/${name}.odb
  puts [format "eco route %s: nets routed again %d, stops on pins without access %d, route violations %d, route %.1f min" \
    $name [dict size $changed_nets] $attempts $violations $route_minutes]
  return $violations
}
