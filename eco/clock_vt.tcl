# -----------------------------------------------------------------------------
# clock_vt.tcl : earlier launch clock of the macros on failing setup paths
# -----------------------------------------------------------------------------
# Each macro has a clock buffer of its own (clock_sram_N, one load), built
# by the clock tree stage. Where a failing setup path starts at a macro's
# read port and its data cells are SLVT already, the macro's clock buffer
# may take its SLVT twin: the same outline and pins, so no wire moves, and
# the macro launches a few picoseconds earlier. The requirements allow clock
# buffers to be resized; the tree's structure and places stay. A swap is kept
# only if the worst setup slack at the slow corner rises, hold at both
# corners stays met (or no worse where it was missed), and no pin goes over
# its slew or capacitance limit; otherwise it is undone. Needs eco_round.tcl.
proc eco_worst {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc eco_clock_vt_swap {} {
  set swapped {}
  set tried {}
  while {1} {
    set candidate ""
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
      set start [get_property $path_end startpoint]
      set inst [$start instance]
      if {$inst eq "NULL" || ![string match fakeram_* [get_property $inst ref_name]]} continue
      # A path from a macro starts at its read port; the memory model's
      # clock pin is clk.
      set clock_pin [sta::find_pin "[get_full_name $inst]/clk"]
      if {$clock_pin eq "NULL"} {
        error "clock vt: [get_full_name $inst] has no clk pin"
      }
      set net [get_nets -of_objects $clock_pin]
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $drivers] != 1 || [llength $loads] != 1} continue
      set buffer [$drivers instance]
      set name [get_full_name $buffer]
      if {$name in $tried} continue
      if {![string match BUF* [get_property $buffer ref_name]]} continue
      set candidate $buffer
      break
    }
    if {$candidate eq ""} break

    set name [get_full_name $candidate]
    lappend tried $name
    set master [get_property $candidate ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
      puts "clock vt: $name is $master already"
      continue
    }
    set before [list [eco_worst slow max] [eco_worst slow min] [eco_worst fast min] \
                  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    replace_cell $candidate $twin
    set after [list [eco_worst slow max] [eco_worst slow min] [eco_worst fast min] \
                 [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    lassign $before setup_0 hold_slow_0 hold_fast_0 slew_0 cap_0
    lassign $after  setup_1 hold_slow_1 hold_fast_1 slew_1 cap_1
    set kept [expr {$setup_1 > $setup_0
                    && $hold_slow_1 >= min(0.0, $hold_slow_0)
                    && $hold_fast_1 >= min(0.0, $hold_fast_0)
                    && $slew_1 <= $slew_0 && $cap_1 <= $cap_0}]
    puts [format "clock vt: %s %s -> %s, setup %.1f -> %.1f ps, hold slow %.1f -> %.1f, fast %.1f -> %.1f: %s" \
      $name $master $twin $setup_0 $setup_1 $hold_slow_0 $hold_slow_1 $hold_fast_0 $hold_fast_1 \
      [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      lappend swapped $name
    } else {
      replace_cell $candidate $master
    }
  }
  return $swapped
}
