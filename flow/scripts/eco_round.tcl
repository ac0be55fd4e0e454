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
proc eco_extract {name} {
  global build platform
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

  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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

# =============================================================================
# Nets held out of the detailed route
# =============================================================================
# The router routes again every regular net that has wires or guides, over
# the whole block and with the memory of a first route (over 25 GB here).
# Every net that the round leaves alone therefore has its wire detached and
# its guides set aside during the route, and its shapes within 2 um of a
# changed net's guides are copied into obstructions. Special nets would hide
# them as well, but the router then crashes writing the access points of
# their pins.
proc eco_hold_nets {block changed_nets} {
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach name [dict keys $changed_nets] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $step - 1}]} {$i <= [$box xMax] / $step + 1} {incr i} {
        for {set j [expr {[$box yMin] / $step - 1}]} {$j <= [$box yMax] / $step + 1} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }

  set held {}
  set obstructions {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set rect [$shape getBox]
        set near 0
        for {set i [expr {[$rect xMin] / $step}]} {$i <= [$rect xMax] / $step && !$near} {incr i} {
          for {set j [expr {[$rect yMin] / $step}]} {$j <= [$rect yMax] / $step} {incr j} {
            if {[dict exists $bins $i,$j]} {
              set near 1
              break
            }
          }
        }
        if {!$near} continue

        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach via_box [$via getBoxes] {
            lappend obstructions [odb::dbObstruction_create $block [$via_box getTechLayer] \
              [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }

    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    lappend held $net $wire $guides
  }
  puts "nets held out of the route: [expr {[llength $held] / 3}], their shapes near the round's nets as obstructions: [llength $obstructions]"
  return [list $held $obstructions]
}

# Held nets get their wires and guides back, so that a later round's global
# route and timing repair find the database as a full route leaves it.
proc eco_release_nets {held_nets} {
  lassign $held_nets held obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set rect [odb::Rect]
  foreach {net wire guides} $held {
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was given a wire by the router"
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      $rect init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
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
  set changed_nets {}
  foreach inst_name [concat $new $resized $reconnected] {
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach inst_name [concat $removed $reconnected] {
    foreach {pin net_name} [lindex [dict get $before $inst_name] 4] {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set changed_nets $net_name 1
      }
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

  # Detailed route of the changed nets
  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the round did not touch, next to a new cell. That net loses its
  # wires too and the route is run again, up to five times.
  set route_start [clock seconds]
  set attempts 0
  while {1} {
    set held [eco_hold_nets $block $changed_nets]
    set failed [catch {
      detailed_route \
        -output_drc $build/${name}_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1
    } message]
    eco_release_nets $held
    if {!$failed} break

    incr attempts
    if {$attempts > 5 || ![regexp {No access point for ([^ ]+)/([^ /]+) } $message -> inst_name pin_name]} {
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
  set violations [detailed_route_num_drvs]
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

  set touched [lsort -unique [concat $new $removed $resized $swapped $moved $reconnected]]
  puts [format "eco round %s: new %d, removed %d, resized %d, vt swapped %d, moved %d, reconnected %d, touched %d, nets routed again %d, route violations %d, route %.1f min" \
    $name [llength $new] [llength $removed] [llength $resized] [llength $swapped] \
    [llength $moved] [llength $reconnected] [llength $touched] [dict size $changed_nets] \
    $violations $route_minutes]
  return [dict create new $new removed $removed resized $resized swapped $swapped \
    moved $moved reconnected $reconnected touched $touched \
    nets [dict size $changed_nets] violations $violations]
}
