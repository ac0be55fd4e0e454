# -----------------------------------------------------------------------------
# scan_order.tcl : scan chain order by clock leaf, after the tree
# -----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built. Each chain keeps its flops, its
# first flop and its last flop. The flops between are regrouped so that a
# chain runs through all its flops on one leaf net before it moves on. A
# shift from one flop to the next on the same leaf sees almost no skew, so
# only the steps between leaves need hold buffers.

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan input that a flop's output reaches, through the buffers that
# repair may have put on its net: a flop's SI pin, or the input of a
# scan_out buffer.
proc next_in_chain {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach net $queue {
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          return $iterm
        }
        if {[string match scan_out_buffer_* [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next_queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next_queue
  }
  return ""
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_steps {members} {
  set steps 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[leaf_of $from] ne [leaf_of $to]} {
      incr steps
    }
  }
  return $steps
}

# =============================================================================
# Chains as stitched
# =============================================================================
proc trace_chain {chain} {
  global block
  set members {}
  set reached [next_in_chain [$block findNet scan_in_buffered_$chain]]
  while {$reached ne "" && [is_scan_flop [$reached getInst]]} {
    set flop [$reached getInst]
    lappend members $flop
    if {[llength $members] > 100000} {
      error "scan chain $chain does not end"
    }
    set reached [next_in_chain [[$flop findITerm QN] getNet]]
  }
  if {$reached eq "" || ![string match scan_out_buffer_$chain [[$reached getInst] getName]]} {
    error "scan chain $chain breaks after [llength $members] flops"
  }
  return $members
}

set chains {}
for {set chain 0} {[$block findNet scan_in_buffered_$chain] ne "NULL"} {incr chain} {
  lappend chains [trace_chain $chain]
}
if {![llength $chains]} {
  error "no scan chain found"
}

# =============================================================================
# Order by leaf
# =============================================================================
# The leaves of a chain follow the mean position of their flops in the
# stitched order, and each leaf keeps its flops in that order.
set dangling {}
set chain 0
set steps_before 0
set steps_after 0
foreach members $chains {
  set tail [lindex $members end]
  set middle [lrange $members 0 end-1]
  set sums {}
  set counts {}
  set index 0
  foreach flop $middle {
    dict incr sums [leaf_of $flop] $index
    dict incr counts [leaf_of $flop]
    incr index
  }
  set keyed {}
  set index 0
  foreach flop $middle {
    set leaf [leaf_of $flop]
    lappend keyed [list [expr {double([dict get $sums $leaf]) / [dict get $counts $leaf]}] $leaf $index $flop]
    incr index
  }
  set ordered [lmap item [lsort -real -index 0 [lsort -integer -index 2 $keyed]] {lindex $item 3}]
  lappend ordered $tail

  # Rewire: every SI pin off its net, then along the new order
  foreach flop $ordered {
    set iterm [$flop findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      lappend dangling $net
    }
  }
  [[lindex $ordered 0] findITerm SI] connect [$block findNet scan_in_buffered_$chain]
  foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
    [$to findITerm SI] connect [[$from findITerm QN] getNet]
  }

  set before [leaf_steps $members]
  set after [leaf_steps $ordered]
  incr steps_before $before
  incr steps_after $after
  puts [format "scan chain %d: %5d flops, leaf changes %5d before, %4d after" \
    $chain [llength $ordered] $before $after]
  incr chain
}
puts "scan chains: leaf changes $steps_before before, $steps_after after"

# =============================================================================
# Buffers left without loads
# =============================================================================
set removed 0
while {[llength $dangling]} {
  set net [lindex $dangling 0]
  set dangling [lrange $dangling 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set input_net [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend dangling $input_net
  }
}
puts "scan chains: $removed buffers without loads removed"

# Every chain is traced again and must hold the same flops
set chain 0
foreach members $chains {
  set traced [trace_chain $chain]
  if {[lsort [lmap flop $traced {$flop getName}]] ne [lsort [lmap flop $members {$flop getName}]]} {
    error "scan chain $chain lost or gained flops in the new order"
  }
  incr chain
}
