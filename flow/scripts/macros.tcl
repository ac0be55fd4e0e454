# -----------------------------------------------------------------------------
# macros.tcl : lane macro stacks, halos and hold-buffer room
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# =============================================================================
# Macros by lane
# =============================================================================
set table_master {lit fakeram_256x128 cmd fakeram_256x128 aux fakeram_256x64}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(.*)u_(lit|cmd|aux)_table\.} [$inst getName] -> lane table]} {
    error "macro [$inst getName] is no lane table"
  }
  if {[dict get $table_master $table] ne $master} {
    error "[$inst getName] is a $master, expected [dict get $table_master $table]"
  }
  dict set lanes $lane $table $inst
}
set lane_names [lsort -dictionary [dict keys $lanes]]
foreach lane $lane_names {
  foreach table {lit cmd aux} {
    if {![dict exists $lanes $lane $table]} {
      error "lane $lane has no u_${table}_table"
    }
  }
}
puts "lanes: [llength $lane_names]"

# =============================================================================
# Orientation
# =============================================================================
# Signal pins sit on one vertical edge of each master. A stack whose pins
# must face east is mirrored about the vertical axis if they are on the west
# edge in R0.
proc pins_on_west {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0}]
}

# Of the two orientations that face the pins the right way, the one that puts
# the address pins nearer the core's mid-height is kept, since the symbol loop
# closes through them.
set mid_height [expr {($core_bottom + $core_top) / 2.0}]
proc place_facing {inst x y side} {
  global mid_height
  set west [pins_on_west [$inst getMaster]]
  if {($side eq "east") == $west} {
    set candidates {MY R180}
  } else {
    set candidates {R0 MX}
  }
  set best ""
  foreach orient $candidates {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [[$inst findITerm {addr_in[0]}] getBBox]
    set distance [expr {abs([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $mid_height)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $orient $distance]
    }
    $inst setPlacementStatus NONE
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $best 0]
}

# =============================================================================
# Stacks
# =============================================================================
# West to east: the west strip, then one slice per lane. A slice holds its
# west stack (u_aux_table under u_lit_table, pins east), its logic channel
# and its east stack (u_cmd_table, pins west). Stacks of neighbouring lanes
# stand back to back. u_lit_table stands MACRO_STACK_GAP above u_aux_table:
# stacked flush, the router's wire into the lowest read pin of u_lit_table
# broke the M4 spacing to the obstruction of u_aux_table below (4 markers in
# run 7). The gap lies inside both halos, so no row enters it.
set west_strip $::env(WEST_STRIP_WIDTH)
set column     0.432
set slice      [expr {($core_right - $core_left - $west_strip) / [llength $lane_names]}]
set index 0
foreach lane $lane_names {
  set aux [dict get $lanes $lane aux]
  set lit [dict get $lanes $lane lit]
  set cmd [dict get $lanes $lane cmd]
  set slice_left  [expr {$core_left + $west_strip + $index * $slice}]
  set slice_right [expr {$slice_left + $slice}]
  set west_x [expr {ceil(($slice_left - $core_left) / $column) * $column + $core_left}]
  set east_x [expr {floor(($slice_right - [ord::dbu_to_microns [[$cmd getMaster] getWidth]] - $core_left) / $column) * $column + $core_left}]
  if {$index == [llength $lane_names] - 1} {
    set east_x [expr {$core_right - [ord::dbu_to_microns [[$cmd getMaster] getWidth]]}]
  }

  place_facing $aux $west_x $core_bottom east
  set aux_top [ord::dbu_to_microns [[$aux getBBox] yMax]]
  place_facing $lit $west_x [expr {$aux_top + $::env(MACRO_STACK_GAP)}] east
  place_facing $cmd $east_x $core_bottom west
  incr index
}

foreach lane $lane_names {
  foreach table {aux lit cmd} {
    set inst [dict get $lanes $lane $table]
    set box [$inst getBBox]
    puts [format "%-48s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[$box yMax] > [$core yMax]} {
      error "[$inst getName] reaches above the core"
    }
  }
}

# =============================================================================
# Halos and hold-buffer room
# =============================================================================
# Every macro keeps a halo free of cells. Beside the pin edge a further strip
# is held to a low density, so that hold buffers on the macro inputs find
# room next to their pins after timing repair.
set halo      [ord::microns_to_dbu $::env(MACRO_HALO)]
set room      $::env(HOLD_ROOM_WIDTH)
set density   [expr {100.0 * $::env(HOLD_ROOM_DENSITY)}]
foreach lane $lane_names {
  foreach table {aux lit cmd} {
    set inst [dict get $lanes $lane $table]
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top    [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] in {MY R180}} {
      set edge [expr {[ord::dbu_to_microns [$box xMax]] + $::env(MACRO_HALO)}]
      create_blockage -region [list $edge $bottom [expr {$edge + $room}] $top] -max_density $density
    } else {
      set edge [expr {[ord::dbu_to_microns [$box xMin]] - $::env(MACRO_HALO)}]
      create_blockage -region [list [expr {$edge - $room}] $bottom $edge $top] -max_density $density
    }
  }
}

write_db $build/2_2_macros.odb
