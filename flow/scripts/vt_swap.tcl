# -----------------------------------------------------------------------------
# vt_swap.tcl : setup repair by Vt swaps on a routed database
# -----------------------------------------------------------------------------
# Vt swaps keep every cell's outline and every wire, so they need no
# legalization, no route and no new extraction. Any other change of a master
# stops the session. Needs eco_round.tcl (eco_repair_timing, eco_report).
proc eco_vt_swap {setup_margin} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  eco_report "before Vt swaps, extracted parasitics"
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $::dont_use_cells
  eco_repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
    -skip_last_gasp

  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set master_before [dict get $masters [$inst getName]]
    if {$master eq $master_before} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} $master_before {} base_before
    if {$base ne $base_before} {
      error "Vt swap pass changed [$inst getName] from $master_before to $master"
    }
    lappend swapped [$inst getName]
  }

  # A driver whose output is over its slew limit takes its SLVT twin too,
  # which keeps its outline where a larger cell would need a new place and
  # route.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set slew_report [sta::redirect_string_end]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      error "slew: pin $pin_name not found"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} continue
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    replace_cell $inst $twin
    puts "slew: [get_full_name $pin] driven by $twin instead of $master"
    # The database keeps the escaped name of a register with brackets
    lappend swapped [[sta::sta_to_db_inst $inst] getName]
  }
  eco_report "after [llength $swapped] Vt swaps, extracted parasitics"
  report_check_types -max_slew -max_capacitance -violators -digits 1
  return $swapped
}
