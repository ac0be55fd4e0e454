# -----------------------------------------------------------------------------
# eco.tcl : timing ECO rounds at 900 MHz on the routed base
# -----------------------------------------------------------------------------
source [file join $::env(PROJECT_DIR) flow scripts views.tcl]
source [file join $::env(PROJECT_DIR) flow scripts eco_round.tcl]
source [file join $::env(PROJECT_DIR) flow scripts vt_swap.tcl]

# Every file of the ECO goes to its own folder, the base's build stays as it is.
# One session runs one round's repair (ECO_ROUND = 1, 2, ...) on the result
# of the round before, whose detailed route ran in a session of its own
# (eco_route.tcl, called by eco_rounds.sh). A session that finds timing met,
# or the rounds used up, writes the final database instead.
set build $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set last [expr {$round == 1 ? "0_base" : "eco_round_[expr {$round - 1}]"}]
if {![file exists $build/$last.odb]} {
  error "eco: $build/$last.odb not found"
}

read_db $build/$last.odb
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

proc report_setup_fast {} {
  puts [format "  setup fast  %8.1f ps  tns %10.1f ps" \
    [sta::worst_slack -max -scene fast] [sta::total_negative_slack -max -scene fast]]
}

proc timing_met {} {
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
eco_extract $last
eco_report "[expr {$round == 1 ? {base at 1.111 ns} : "after round [expr {$round - 1}]"}], extracted parasitics"
report_setup_fast

# =============================================================================
# Round
# =============================================================================
# A round first tries Vt swaps alone, which move no wire. If they meet
# timing, the round ends there, with no route. Otherwise it repairs with
# sizing and buffering as well, and its nets are routed in a session of its
# own. Gate cloning, pin swaps and buffer removal change connections that
# the ECO's rules keep, so they are skipped, and the round's legalization
# moves only new and resized cells.
if {![timing_met] && $round <= $::env(ECO_ROUNDS)} {
  set swapped [eco_vt_swap $::env(ECO_SETUP_MARGIN)]
  report_setup_fast
  if {[timing_met]} {
    write_db $build/eco_round_$round.odb
    file copy -force $build/$last.spef $build/eco_round_$round.spef
    puts "eco round eco_round_$round: vt swapped [llength $swapped], no other change, no route"
    set last eco_round_$round
  } else {
    eco_round_open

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

# The last extraction already holds the renamed nets.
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
