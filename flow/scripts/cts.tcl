# -----------------------------------------------------------------------------
# cts.tcl : core_clk trunk, gated trees and repair after the tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/3_3_resize.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
# The clock cells that the settings name are used whatever their flavour.
regexp -- {-sink_clustering_buffer\s+(\S+)} $::env(CTS_ARGS) -> cluster_buffer
foreach cell [lsort -unique [concat $::env(CTS_TRUNK_CELL) $::env(CTS_TAP_CELL) $::env(CTS_BRANCH_CELL) \
    $::env(CTS_GATE_CELL) $::env(CTS_TWIN_CELL) $::env(CTS_DELAY_CELL) $::env(CTS_TAP_DELAY_CELL) \
    $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF) \
    [expr {[info exists cluster_buffer] ? $cluster_buffer : ""}]]] {
  unset_dont_use [get_lib_cells */$cell]
}

# Clock nets are estimated at M6's default width. The routing stage gives
# the nets that feed other clock cells a wide rule on M6 and M7, but the
# extraction of run 7 read its trunk at about the default width's delay, and
# the global router put parts of the tap and gate nets on M4 and M5.
set_wire_rc -clock -resistance $::env(CTS_WIRE_RESISTANCE) -capacitance $::env(CTS_WIRE_CAPACITANCE)

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set mid_height  [expr {($core_bottom + $core_top) / 2.0}]

foreach name {CTS_TRUNK_CELL CTS_TAP_CELL CTS_BRANCH_CELL CTS_GATE_CELL CTS_TWIN_CELL CTS_DELAY_CELL CTS_TAP_DELAY_CELL} {
  set master [$db findMaster $::env($name)]
  if {$master eq "NULL"} {
    error "$name names no cell: $::env($name)"
  }
  set cell_of($name) $master
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer or inverter at (x, y) on input_net. Its output net takes the
# buffer's name with a suffix, since a SPEF reader takes a net named like an
# instance for that instance's pins.
proc add_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Sinks are halved across the longer side of their box until no part holds
# more than the limit or spans more than the extent.
proc split_sinks {iterms limit extent} {
  if {![llength $iterms]} {
    return {}
  }
  set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && max($width, $height) <= $extent} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pin_centre $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
                 [split_sinks [lrange $sorted $half end] $limit $extent]]
}

# =============================================================================
# Channels and taps
# =============================================================================
# The macro stacks stand in columns. A gap of at least a stack's width
# between two columns is a lane channel, and the gap at the west edge is the
# west strip. Each holds one tap at mid-height.
set macros {}
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
  }
}
if {![llength $macros]} {
  error "no macros in the block"
}

set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right name
  if {[llength $columns] && $left - [lindex $columns end 1] < 1.0} {
    lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
    lset columns end 2 [concat [lindex $columns end 2] [list $name]]
  } else {
    lappend columns [list $left $right [list $name]]
  }
}

proc lanes_of {names} {
  set lanes {}
  foreach name $names {
    if {[regexp {g_lane\\\[(\d+)\\\]} $name -> index]} {
      lappend lanes $index
    }
  }
  return [lsort -unique $lanes]
}

set minimum_channel [expr {[lindex $columns 0 1] - [lindex $columns 0 0]}]
set taps {}
set previous_right $core_left
set previous_names {}
foreach column [concat $columns [list [list $core_right $core_right {}]]] {
  lassign $column left right names
  if {$left - $previous_right >= $minimum_channel} {
    if {![llength $previous_names]} {
      set lane west
    } else {
      set east_lanes [lanes_of $names]
      set common [lmap index [lanes_of $previous_names] {expr {$index in $east_lanes ? $index : [continue]}}]
      if {[llength $common] != 1} {
        error "channel from $previous_right to $left um is bounded by no single lane"
      }
      set lane lane[lindex $common 0]
    }
    lappend taps [list $lane [expr {($previous_right + $left) / 2.0}] $mid_height]
    puts [format "channel %-6s %8.2f to %8.2f um" $lane $previous_right $left]
  }
  set previous_right $right
  set previous_names $names
}
if {[lindex $taps 0 0] ne "west" || [llength $taps] < 2} {
  error "expected the west strip and at least one lane channel"
}

proc nearest_tap {x y} {
  global taps
  set best ""
  foreach tap $taps {
    lassign $tap name tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [lindex $best 0]
}

# =============================================================================
# SRAM clock pins
# =============================================================================
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. They come off their nets here and are hung on the
# register tree of the same gated clock once it is built.
set macro_clock {}
foreach inst $macros {
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  dict set macro_clock [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# =============================================================================
# Clock gates
# =============================================================================
# A gate whose registers are too many or too far apart for a tree of two
# levels is split into copies on the same enable, each over one part of its
# registers. Every gate sits at the centre of its registers and takes the
# gate cell of the settings, the SLVT flavour of the netlist's ICGx4.
set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
set gate_limit  $::env(CTS_GATE_SINKS)
set gate_extent $::env(CTS_GATE_EXTENT)
set gates {}
set gate_family {}
foreach iterm [loads_of $clock_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $cell_of(CTS_GATE_CELL)
  set gated [[$inst findITerm GCLK] getNet]
  set parts [split_sinks [loads_of $gated] $gate_limit $gate_extent]
  if {![llength $parts]} {
    error "clock gate [$inst getName] drives nothing"
  }
  dict lappend gate_family [$gated getName] $gated
  place_at $inst {*}[centre_of [lindex $parts 0]]
  lappend gates $inst
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$index]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$gated getName]_part$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $part {
      $load disconnect
      $load connect $copy_net
    }
    place_at $copy {*}[centre_of $part]
    [$copy findITerm CLK] connect $clock_net
    dict lappend gate_family [$gated getName] $copy_net
    lappend gates $copy
  }
}
puts "clock gates: [llength $gates] after splitting"

# =============================================================================
# Sinks by tap
# =============================================================================
# Registers without a gate are split like the gates' registers, and each
# part gets a buffer in the gates' place, so that free and gated branches
# have the same stages.
set tap_gates {}
set free_registers {}
foreach tap $taps {
  dict set tap_gates [lindex $tap 0] {}
  dict set free_registers [lindex $tap 0] {}
}
foreach iterm [loads_of $clock_net] {
  lassign [pin_centre $iterm] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend tap_gates [nearest_tap $x $y] $iterm
  } else {
    dict lappend free_registers [nearest_tap $x $y] $iterm
  }
  $iterm disconnect
}

foreach tap $taps {
  set lane [lindex $tap 0]
  set index 0
  foreach part [split_sinks [dict get $free_registers $lane] $gate_limit $gate_extent] {
    if {![llength $part]} continue
    set name clock_free_${lane}_$index
    set inst [odb::dbInst_create $block $cell_of(CTS_TWIN_CELL) $name]
    place_at $inst {*}[centre_of $part]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $part {
      $iterm connect $net
    }
    dict lappend tap_gates $lane [$inst findITerm A]
    incr index
  }
  puts [format "tap %-6s gates %3d free registers %5d in %d parts" $lane \
    [expr {[llength [dict get $tap_gates $lane]] - $index}] [llength [dict get $free_registers $lane]] $index]
}

# =============================================================================
# Tap parts
# =============================================================================
# A lane tap drives its branch cells over the lane's whole height. In run 7
# one tap net per lane, partly routed on M4 and M5, gave the far branch cells
# about 220 ps of input slew and 70 ps of wire delay at SS. Each lane tap is
# therefore CTS_TAP_PARTS taps, one for each band of its gates by height.
# With two, the south band of lane 2 ran from 19 to 160 um, and its farthest
# branch, 121 um from the tap, carried the latest registers of the tree.
proc mean_y {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [pin_centre $iterm] 1]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
set tap_parts {}
foreach tap $taps {
  lassign $tap lane x y
  set lane_gates [dict get $tap_gates $lane]
  set count [expr {$lane eq "west" ? 1 : $::env(CTS_TAP_PARTS)}]
  if {$count < 1 || $count > [llength $lane_gates]} {
    error "tap $lane: $count parts for [llength $lane_gates] gates"
  }
  if {$count == 1} {
    lappend tap_parts [list $lane $lane $x [mean_y $lane_gates] $lane_gates]
    continue
  }
  set keyed [lmap iterm $lane_gates {list [lindex [pin_centre $iterm] 1] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    set band [lrange $sorted $first $last]
    lappend tap_parts [list ${lane}_$part $lane $x [mean_y $band] $band]
    puts [format "tap %-8s %3d gates at %6.1f um" ${lane}_$part [llength $band] [mean_y $band]]
  }
}

# =============================================================================
# Trunk
# =============================================================================
# The trunk leaves the port, turns north in the west strip and runs east at
# the mean height of the lane taps, so that the two parts of a lane lie about
# equally far above and below it. Its repeaters are evenly spaced over the
# whole route at the spacing of the lowest delay per micrometre.
foreach name {CTS_TRUNK_CELL CTS_TAP_CELL CTS_BRANCH_CELL} {
  if {![get_property [lindex [get_lib_cells */$::env($name)] 0] is_buffer]} {
    error "$name must be a buffer: $::env($name)"
  }
}

set lane_parts [lsearch -all -inline -not -index 1 $tap_parts west]
set trunk_y [expr {[tcl::mathop::+ {*}[lmap part $lane_parts {lindex $part 3}]] / [llength $lane_parts]}]
set west_x  [lindex $taps 0 1]
set east_x  [lindex $taps end 1]
set port_x  [microns [[$clock_port getBBox] xMin]]
set root_x  [expr {max($port_x, $core_left + 1.0)}]
set root_y  [expr {$core_bottom + 1.0}]
set route   [list [list $root_x $root_y] [list $west_x $root_y] [list $west_x $trunk_y] [list $east_x $trunk_y]]

set route_length 0.0
foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
  set route_length [expr {$route_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {max(1, int(ceil($route_length / $::env(CTS_TRUNK_SPACING))))}]
set segment_length [expr {$route_length / $segments}]
puts [format "trunk at %.1f um, core mid-height %.1f um, %.1f um in %d segments of %.1f um" \
  $trunk_y $mid_height $route_length $segments $segment_length]

proc route_point {distance} {
  global route
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $route end]
}

set trunk_nets [list [add_buffer clock_trunk_0 $cell_of(CTS_TRUNK_CELL) $root_x $root_y $clock_net]]
for {set index 1} {$index < $segments} {incr index} {
  lappend trunk_nets [add_buffer clock_trunk_$index $cell_of(CTS_TRUNK_CELL) \
    {*}[route_point [expr {$index * $segment_length}]] [lindex $trunk_nets end]]
}

# =============================================================================
# Taps and branches
# =============================================================================
# Each tap part has a buffer of its own beside the trunk, so that the trunk
# carries the buffer's input pin and none of the tap's wire.
set tap_nets {}
set tap_inputs {}
set tap_buffer_nets {}
foreach part $tap_parts {
  lassign $part name lane x y
  if {$lane eq "west"} {
    set distance [expr {$west_x - $root_x + min(max($y, $root_y), $trunk_y) - $root_y}]
    lassign [route_point $distance] tap_x tap_y
    set tap_x [expr {$tap_x + 2.0}]
  } else {
    set distance [expr {$west_x - $root_x + $trunk_y - $root_y + $x - $west_x}]
    set tap_x $x
    set tap_y [expr {$trunk_y + ($y > $trunk_y ? 1.5 : -1.5)}]
  }
  set segment [expr {min($segments - 1, int($distance / $segment_length))}]
  set net [add_buffer clock_tap_$name $cell_of(CTS_TAP_CELL) $tap_x $tap_y [lindex $trunk_nets $segment]]
  dict set tap_inputs $name [[[driver_of $net] getInst] findITerm A]
  lappend tap_buffer_nets $net

  # A band whose centre lies far above or below the trunk is fed through a
  # second buffer at that centre, so that the tap's long vertical wire drives
  # one pin and its branches hang on short wires.
  if {abs($y - $tap_y) > $::env(CTS_TAP_REACH)} {
    set net [add_buffer clock_feed_$name $cell_of(CTS_TAP_CELL) $tap_x $y $net]
  }
  dict set tap_nets $name $net
  puts [format "tap %-8s on trunk segment %d at %.1f um, band at %.1f um" $name $segment $distance $y]
}

# Each tap feeds its gates through a few branch buffers, one at the centre
# of each group of nearby gates, which keeps every gate's wire short.
set branch_nets {}
set gate_nets {}
set part_gate_nets {}
foreach part $tap_parts {
  set name [lindex $part 0]
  set index 0
  foreach group [split_sinks [lindex $part 4] $::env(CTS_BRANCH_GATES) $gate_extent] {
    set net [add_buffer clock_branch_${name}_$index $cell_of(CTS_BRANCH_CELL) {*}[centre_of $group] \
      [dict get $tap_nets $name]]
    lappend branch_nets $net
    foreach iterm $group {
      $iterm connect $net
      set output [expr {[[$iterm getMTerm] getName] eq "CLK" ? "GCLK" : "Y"}]
      set gate_net [[[$iterm getInst] findITerm $output] getNet]
      lappend gate_nets $gate_net
      dict lappend part_gate_nets $name $gate_net
    }
    incr index
  }
  puts [format "tap %-8s branches %d" $name $index]
}

detailed_placement
foreach net [concat $trunk_nets $tap_buffer_nets [dict values $tap_nets] $branch_nets] {
  [[driver_of $net] getInst] setPlacementStatus FIRM
}

# =============================================================================
# Trees below the gates
# =============================================================================
set tree_nets [concat $gate_nets [list [$block findNet csr_clk]]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -dont_use_dummy_load {*}$::env(CTS_ARGS)

# The tree builder may copy a gate whose registers lie apart, and it leaves
# the copy's clock input open when the gate's own input is no tree root. The
# copy goes on its original's net.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  set enable [[$inst findITerm ENA] getNet]
  set original ""
  foreach iterm [$enable getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [string match ICG* [[$other getMaster] getName]] && [[$other findITerm CLK] getNet] ne "NULL"} {
      set original $other
      break
    }
  }
  if {$original eq ""} {
    error "clock gate [$inst getName] has no clock and no sibling on its enable"
  }
  [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
  lappend gate_nets [[$inst findITerm GCLK] getNet]
  dict for {name family} $gate_family {
    if {[[$original findITerm GCLK] getNet] in $family} {
      dict lappend gate_family $name [[$inst findITerm GCLK] getNet]
    }
  }
  puts "clock gate [$inst getName] from the tree builder joins [$original getName]"
}

detailed_placement

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM clock pin (25 fF, as much as a leaf's 24 registers) gets a
# buffer of its own beside the nearest leaf buffer of its gated clock, on
# that buffer's input. Hung on the leaf itself, it made the SRAM and the
# registers of its leaf the latest pins of the tree.
set sram_index 0
foreach inst $macros {
  set original [dict get $macro_clock [$inst getName]]
  if {![dict exists $gate_family $original]} {
    error "[$inst getName] was clocked by $original, which is no gated clock"
  }
  lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
  set best ""
  foreach root [dict get $gate_family $original] {
    foreach leaf [leaf_nets $root] {
      lassign [pin_centre [driver_of $leaf]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
  }
  set leaf [lindex $best 0]
  set leaf_driver [[driver_of $leaf] getInst]
  if {[is_tree_cell $leaf_driver]} {
    set net [add_buffer clock_sram_$sram_index [$leaf_driver getMaster] {*}[pin_centre [$inst findITerm clk]] \
      [[$leaf_driver findITerm A] getNet]]
    incr sram_index
  } else {
    set net $leaf
  }
  [$inst findITerm clk] connect $net
  puts [format "%s beside %s, %.1f um from its driver" [$inst getName] [$leaf getName] [lindex $best 1]]
}
detailed_placement

# =============================================================================
# Balance
# =============================================================================
# The tree builder balances each gate's tree alone. The taps are aligned
# first, by delay at each tap, and then each gate's registers are brought up
# to a common mid-range by delay buffers ahead of its clock input.
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate

proc sink_range {net} {
  set earliest ""
  set latest ""
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
        continue
      }
      set arrival [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[$inst getName] has no clock arrival"
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return [list $earliest $latest]
}

proc gate_input {net} {
  set inst [[driver_of $net] getInst]
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set delay_count 0
proc add_delay {iterm master} {
  global block delay_count
  set input_net [$iterm getNet]
  set name clock_delay_$delay_count
  incr delay_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  place_at $inst {*}[pin_centre $iterm]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}

proc remove_delay {iterm} {
  set net [$iterm getNet]
  set inst [[driver_of $net] getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return 0
  }
  set input_net [[$inst findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

proc centre_of_range {net} {
  return [expr {[tcl::mathop::+ {*}[sink_range $net]] / 2.0}]
}

# Tap parts nearer the port than the latest one get delay buffers ahead of
# their tap buffer, chained at the tap, until their latest gate centre
# reaches the latest part's, never beyond it. The buffers are SLVT, whose
# delay falls from SS to FF about as much as the trunk's, so that near taps
# stay in line with the far ones at every corner.
set tap_step $::env(CTS_DELAY_STEP)
set tap_target ""
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set latest_centres [dict map {name nets} $part_gate_nets {
    tcl::mathfunc::max {*}[lmap net $nets {centre_of_range $net}]
  }]
  if {$tap_target eq ""} {
    set tap_target [tcl::mathfunc::max {*}[dict values $latest_centres]]
  } else {
    set moved 0.0
    set stages 0
    dict for {name count} $tap_added {
      set moved [expr {$moved + [dict get $latest_centres $name] - [dict get $tap_previous $name]}]
      incr stages $count
    }
    if {$stages > 0 && $moved > 0} {
      set tap_step [expr {$moved / $stages}]
    }
  }
  puts [format "tap balance round %d: latest gate centres %s ps, target %.1f ps, step %.1f ps" $round \
    [join [lmap {name latest} $latest_centres {format %s=%.1f $name $latest}] " "] $tap_target $tap_step]
  if {$round == 3} break

  set tap_previous $latest_centres
  set tap_added {}
  set changed 0
  dict for {name latest} $latest_centres {
    set tap_input [dict get $tap_inputs $name]
    set stages [expr {int(floor(($tap_target - $latest) / $tap_step))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_delay $tap_input $cell_of(CTS_TAP_DELAY_CELL)
      dict incr tap_added $name
      incr changed
    }
    for {set stage 0} {$stage > $stages && [remove_delay $tap_input]} {incr stage -1} {
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
}

# The target is set once, a fixed margin below the latest gate's centre.
# The gates above it keep their insertion delay, and every gate's mid-range
# ends within the margin of the latest. After each round the step is taken
# from the delays that the added buffers gave.
set stage_delay $::env(CTS_DELAY_STEP)
set target ""
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set ranges {}
  foreach net $gate_nets {
    dict set ranges $net [sink_range $net]
  }
  set centres [dict map {net range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
  if {$target eq ""} {
    set target [expr {[tcl::mathfunc::max {*}[dict values $centres]] - $::env(CTS_BALANCE_MARGIN)}]
  } else {
    set moved 0.0
    set stages 0
    dict for {net count} $added_to {
      set moved [expr {$moved + [dict get $centres $net] - [dict get $previous $net]}]
      incr stages $count
    }
    if {$stages > 0 && $moved > 0} {
      set stage_delay [expr {$moved / $stages}]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
  set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
  puts [format "balance round %d: registers %.1f to %.1f ps, target centre %.1f ps, step %.1f ps" \
    $round $earliest $latest $target $stage_delay]
  if {$round == 4} break

  set previous $centres
  set added_to {}
  set added 0
  set removed 0
  dict for {net centre} $centres {
    set stages [expr {int(round(($target - $centre) / $stage_delay))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_delay [gate_input $net] $cell_of(CTS_DELAY_CELL)
      dict incr added_to $net
      incr added
    }
    for {set stage 0} {$stage > $stages && [remove_delay [gate_input $net]]} {incr stage -1} {
      incr removed
    }
  }
  puts "balance round $round: $added delay buffers added, $removed removed"
  if {!$added && !$removed} break
  detailed_placement
}

# =============================================================================
# Insertion delay by tap
# =============================================================================
# Slow-corner late arrivals without derates. The project's clock check gives
# both corners on the final database.
foreach part $tap_parts {
  set lane [lindex $part 0]
  set earliest ""
  set latest ""
  foreach iterm [loads_of [dict get $tap_nets $lane]] {
    lassign [sink_range [[[$iterm getInst] findITerm Y] getNet]] low high
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
  }
  puts [format "tap %-8s registers %6.1f to %6.1f ps, skew %5.1f ps" $lane $earliest $latest [expr {$latest - $earliest}]]
}
lassign [sink_range [$block findNet csr_clk]] earliest latest
puts [format "csr_clk     registers %6.1f to %6.1f ps, skew %5.1f ps" $earliest $latest [expr {$latest - $earliest}]]

# =============================================================================
# Scan order
# =============================================================================
source [file join [file dirname [info script]] scan_order.tcl]

# =============================================================================
# Scan enable
# =============================================================================
# Both modes hold scan_en by case analysis, so the timer takes it for a
# constant, and the placement repair left it one net of 32,000 pins, which
# slowed each repair iteration of the global router to minutes. It is
# buffered here with the case analysis lifted, after the clock gates are
# split: buffered before, the copies of a gate shared the test-enable net of
# the original across a lane (1.77 ns of slew in run 7).
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
read_sdc $sdc

# =============================================================================
# Timing repair
# =============================================================================
# Port budgets follow the tree, so the constraints are read again. Setup is
# repaired with SLVT allowed, hold at both corners with LVT only.
read_sdc $sdc
estimate_parasitics -placement

# Hold misses by kind of endpoint, before repair
foreach corner {slow fast} {
  set kinds {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 \
      -group_path_count 200000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
      regsub {_ASAP7_75t_[A-Z]+} $kind {} kind
      regsub {\[[0-9]+\]} $kind {} kind
    }
    dict incr kinds $kind
  }
  dict for {kind count} $kinds {
    puts [format "hold misses %-5s %-24s %6d" $corner $kind $count]
  }
}

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
global_connect

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
puts "timing after the tree, placement parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
}

write_db $build/4_1_cts.odb
