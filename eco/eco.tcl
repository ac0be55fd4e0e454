# -----------------------------------------------------------------------------
# eco.tcl : timing ECO rounds at 900 MHz on the routed base
# -----------------------------------------------------------------------------
source [file join $::env(PROJECT_DIR) flow scripts views.tcl]
source [file join $::env(PROJECT_DIR) flow scripts eco_round.tcl]
source [file join $::env(PROJECT_DIR) flow scripts vt_swap.tcl]
source [file join $::env(PROJECT_DIR) eco clock_vt.tcl]

# Every file of the ECO goes to its own folder, the base's build stays as it is.
# One session runs one round's repair (ECO_ROUND = 1, 2, ...) on the result
# of the round before, whose detailed route ran in a session of its own
# (eco_route.tcl, called by eco_rounds.sh). A session that finds timing met,
# or the rounds used up, writes the final database instead. Parasitics come
# from the extraction session (extract.tcl) that ran on the same database:
# the session reads its named database, whose wires are as the router left
# them, and its SPEF.
set build $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set last [expr {$round == 1 ? "0_base" : "eco_round_[expr {$round - 1}]"}]
foreach path [list $build/${last}_named.odb $build/$last.spef] {
  if {![file exists $path]} {
    error "eco: $path not found"
  }
}

read_db $build/${last}_named.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/eco/func.sdc
source $platform/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/$last.spef
}
# Nets that the round changes are estimated from Steiner trees with the
# signal wire's RC, the others keep their extracted parasitics. Without a
# source the resizer takes a changed net for a wire load model (EST-0027),
# as in run 11's repair round, which left a BUFx2 245 um from the
# scan_out[7] port.
est::set_parasitics_src placement

proc report_setup_fast {} {
  puts [format "  setup fast  %8.1f ps  tns %10.1f ps" \
    [sta::worst_slack -max -scene fast] [sta::total_negative_slack -max -scene fast]]
}

# Met: setup and hold at both corners, and no pin over its slew or
# capacitance limit.
proc timing_met {} {
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    return 0
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack -$side -scene $corner] < 0.0} {
        return 0
      }
    }
  }
  return 1
}

# =============================================================================
# Timing of the round before, extracted
# =============================================================================
eco_report "[expr {$round == 1 ? {base at 1.111 ns} : "after round [expr {$round - 1}]"}], extracted parasitics"
report_setup_fast

# =============================================================================
# Round
# =============================================================================
# A round first tries Vt swaps alone, which move no wire. If they meet
# timing, the round ends there, with no route. Otherwise it repairs with
# sizing and buffering as well, and its nets are routed in a session of its
# own. ECO_ROUNDS counts the routed rounds: the session after the last one
# still swaps Vt, and then writes the final database whether timing is met
# or not. Gate cloning, pin swaps and buffer removal change connections that
# the ECO's rules keep, so they are skipped, and the round's legalization
# moves only new and resized cells. Slew and capacitance are repaired with
# sizing and buffering, so a miss there always takes a full round.
# Vt swaps keep every wire, but the resizer estimates the nets at a swapped
# cell from Steiner trees. On run 14 that read 7 ps better than the
# extraction: the round ended at +1.9 ps at SS, and the same database with
# its SPEF read -5.1 ps in the flow's timing and in the sign-off's. So each
# pass of swaps is followed by reading the SPEF back, and the passes go on
# while setup at SS is below the margin and the last pass gained.
set vt_passes 4
proc eco_vt_passes {spef margin passes} {
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before [sta::worst_slack -max -scene slow]
    set names [eco_vt_swap $margin]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set after [sta::worst_slack -max -scene slow]
    eco_report "after Vt swap pass $pass ([llength $names] cells), SPEF read back"
    set swapped [concat $swapped $names]
    if {$after >= $margin || [llength $names] == 0 || $after <= $before} {
      break
    }
  }
  return $swapped
}

set swapped {}
set clock_swapped {}
if {![timing_met]} {
  set swapped [eco_vt_passes $build/$last.spef $::env(ECO_SETUP_MARGIN) $vt_passes]
  report_setup_fast
}
# Failing paths from a macro whose data cells are SLVT already: the macro's
# own clock buffer may take its SLVT twin (clock_vt.tcl). The names go to a
# file, since the sign-off's frozen check lists them as resized clock cells.
if {![timing_met]} {
  set clock_swapped [eco_clock_vt_swap]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$last.spef
  }
  eco_report "after [llength $clock_swapped] clock buffer Vt swaps, SPEF read back"
}
set handle [open $build/eco_round_${round}_clock_vt.txt w]
foreach name $clock_swapped {
  puts $handle $name
}
close $handle
set swapped [concat $swapped $clock_swapped]
if {[timing_met]} {
  puts "eco round $round: vt swapped [llength $swapped], no other change, no route"
} elseif {$round > $::env(ECO_ROUNDS)} {
  puts "eco round $round: vt swapped [llength $swapped], timing not met, and the $::env(ECO_ROUNDS) routed rounds are used up"
} else {
  eco_round_open

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  eco_repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose

  # Hold buffers are LVT, so they add no SLVT cells.
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  eco_repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
  eco_report "after round $round, changed nets estimated"

  eco_round_close eco_round_$round
  puts "eco: round $round to be routed"
  exit
}
puts "eco: last database $last"

# =============================================================================
# Final checks, database, netlist and parasitics
# =============================================================================
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $build/6_final_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# The session read no extracted database and ran no extraction, so the
# database keeps the router's wires; Vt swaps keep every wire, so the last
# extraction stays valid.
file copy -force $build/$last.spef $build/6_final.spef
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

set report $build/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1 >> $report
}
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
