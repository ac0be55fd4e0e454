# -----------------------------------------------------------------------------
# scan_chains.tcl : stitch scan chains by placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/3_1_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# =============================================================================
# Clock domain of each scan flop
# =============================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock pin is traced back through clock gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock net [$net getName] is too deep"
}

set domain_of {}
set flops {core_clk {} csr_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root"
  }
  dict lappend flops $root $inst
  dict set domain_of [$inst getName] $root
}

# A synchronizer's first stage samples a flop of the other clock, at most
# through buffers and inverters. It must not end a chain, since scan_out
# would then carry a metastable value.
proc first_stage {inst} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  set name [$source getName]
  return [expr {[dict exists $domain_of $name] &&
                [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
}

# =============================================================================
# Chain order
# =============================================================================
# Flops are cut into chains by position west to east, and each chain runs
# through its flops in columns of one power strap pitch, up and down in turn.
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 5.4)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set chains {}
set core_flops [by_x [dict get $flops core_clk]]
set core_chains 7
set size [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [snake [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [snake [dict get $flops csr_clk]]

# =============================================================================
# Stitch
# =============================================================================
proc new_buffer {name near} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A chain ends at the flop nearer to its scan_out pin, to keep the output
# path short in functional mode.
proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

set chain 0
foreach members $chains {
  if {![llength $members]} {
    error "scan chain $chain is empty"
  }
  set pin [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation]
  if {[distance [lindex $members 0] [lrange $pin 1 2]] < [distance [lindex $members end] [lrange $pin 1 2]]} {
    set members [lreverse $members]
  }
  if {[first_stage [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index]]} break
    }
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last
  }

  # scan_in through an input buffer to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set head [lindex $members 0]
  set buffer [new_buffer scan_in_buffer_$chain $head]
  set serial [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $serial
  [$head findITerm SI] connect $serial

  # Each flop's QN into the next flop's SI
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    set net [[$from findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$from getName] drives no net"
    }
    [$to findITerm SI] connect $net
  }

  # The last flop through an output buffer to scan_out. The tied-low port
  # leaves its net on a net of its own, because the tie net can also hold
  # other constant outputs once synthesis buffers are removed.
  set tail [lindex $members end]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set driver [driver_of $tie_net]
    if {$driver ne "" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $port connect $port_net
  set buffer [new_buffer scan_out_buffer_$chain $tail]
  [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
  [$buffer findITerm Y] connect $port_net

  puts [format "chain %d %-8s %6d flops" $chain [dict get $domain_of [$head getName]] [llength $members]]
  incr chain
}
global_connect

write_db $build/3_2_scan_chains.odb
