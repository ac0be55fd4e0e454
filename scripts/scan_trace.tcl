# -----------------------------------------------------------------------------
# scan_trace.tcl : trace scan chains, write the shift-path netlist
# -----------------------------------------------------------------------------
# Run as: SCAN_ODB=<database> SCAN_OUT=<folder> openroad -no_init -exit scripts/scan_trace.tcl

foreach name {SCAN_ODB SCAN_OUT} {
  if {![info exists ::env($name)]} {
    error "scan_trace: $name is not set"
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  error "scan_trace: $::env(SCAN_ODB) not found"
}
set out $::env(SCAN_OUT)
file mkdir $out

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan_trace: $::env(SCAN_ODB) holds no block"
}

# =============================================================================
# Cell kinds
# =============================================================================
proc kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDFH}           { return scan }
    {^(BUF|HB)}       { return buffer }
    {^(INV|CKINV)}    { return inverter }
    {^ICG}            { return gate }
    default           { return other }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# =============================================================================
# Clock domain of a flop
# =============================================================================
proc clock_port {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $net]} {
    dict set clock_of_net $net [clock_root $net]
  }
  return [dict get $clock_of_net $net]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return "none"
    }
    set cell [$source getInst]
    switch [kind $cell] {
      gate                { set net [[$cell findITerm CLK] getNet] }
      buffer - inverter   { set net [[$cell findITerm A] getNet] }
      default             { return "[[$cell getMaster] getName]:[$cell getName]" }
    }
  }
  return "too deep"
}

# A synchronizer's first stage samples a flop of the other clock through
# nothing but buffers and inverters.
proc first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return 0
    }
    set cell [$source getInst]
    if {[kind $cell] in {buffer inverter}} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    set name [$cell getName]
    return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
  }
  return 0
}

# =============================================================================
# Serial path from a net to the next scan input or scan output
# =============================================================================
# Returns a list of {kind object inversions} for every scan input or scan
# output port reached through buffers and inverters.
proc next_stops {net inversions depth} {
  set stops {}
  if {$depth > 32} {
    return $stops
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
      lappend stops [list port [$port getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $cell] {
      scan {
        if {$pin eq "SI"} {
          lappend stops [list flop $cell $inversions]
        }
      }
      buffer - inverter {
        set output [[$cell findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set step [expr {[kind $cell] eq "inverter"}]
        lappend stops {*}[next_stops $output [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $stops
}

# =============================================================================
# Trace
# =============================================================================
set domain {}
set clock_of_net {}
set scan_count 0
foreach inst [$block getInsts] {
  if {[kind $inst] eq "scan"} {
    dict set domain [$inst getName] [clock_port $inst]
    incr scan_count
  }
}

set report [open $out/chains.txt w]
puts $report "scan_flops $scan_count"
set chained {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    error "scan_trace: cannot read port name $port"
  }
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set domains {}
  set tail ""
  set end "open"
  while {$net ne "NULL"} {
    set stops [next_stops $net 0 0]
    if {[llength $stops] != 1} {
      set end [expr {[llength $stops] ? "fork" : "open"}]
      break
    }
    lassign [lindex $stops 0] what object step
    incr inversions $step
    if {$what eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      set end "loop"
      break
    }
    dict set chained $name $chain
    set tail $name
    incr length
    incr inversions
    set flop_domain [dict get $domain $name]
    if {$flop_domain ni $domains} {
      lappend domains $flop_domain
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$tail eq ""} {
    set tail_first 0
    set tail none
    set domains none
  } else {
    set tail_first [first_stage [$block findInst $tail]]
  }
  puts $report [format "chain %s length %d inversions %d end %s domains %s tail_first_stage %d tail %s" \
    $chain $length $inversions $end [join $domains ,] $tail_first $tail]
}

foreach name [dict keys $domain] {
  if {![dict exists $chained $name]} {
    puts $report "unchained $name"
  }
}
close $report

# =============================================================================
# Netlist of the shift path
# =============================================================================
# The simulation needs only the cells that can reach a scan output while
# scan_en is high: every scan flop's SI, SE and CLK cones, and every input of
# other cells on the way. The D inputs of scan flops are left open, so a flop
# whose SE is not high in shift mode loses the pattern in simulation. The
# rest is removed in this session only, which keeps a flat netlist of several
# hundred thousand cells out of the simulator.
set keep {}
set work {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend work [$bterm getNet]
  }
}
set visited {}
for {set index 0} {$index < [llength $work]} {incr index} {
  set net [lindex $work $index]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set source [driver $net]
  if {$source eq ""} continue
  set cell [$source getInst]
  if {[dict exists $keep [$cell getName]]} continue
  dict set keep [$cell getName] 1
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[kind $cell] eq "scan" && [[$iterm getMTerm] getName] eq "D"} continue
    lappend work [$iterm getNet]
  }
}

set total 0
foreach inst [$block getInsts] {
  incr total
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
  } elseif {[kind $inst] eq "scan"} {
    [$inst findITerm D] disconnect
  }
}
puts "scan_trace: shift path holds [dict size $keep] of $total instances"

write_verilog $out/netlist.v
puts "scan_trace: wrote $out/chains.txt and $out/netlist.v"
