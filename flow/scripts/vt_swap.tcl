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
  eco_report "after [llength $swapped] Vt swaps, extracted parasitics"
  return $swapped
}
