# -----------------------------------------------------------------------------
# grt.tcl : global route, antenna repair and timing after it
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/4_1_cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# =============================================================================
# Layers
# =============================================================================
# Signals run on M2 to M7, with M1 for pin access only. Clock nets that feed
# other clock cells run on M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The adjustments reserve a quarter of each layer's tracks for the detailed
# router. Reserving more on M2 and M3, which a first route filled most (46
# and 39%, against 27% on M4 and under 10% above), left overflow there that
# the router's extra iterations did not clear.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Global route
# =============================================================================
# The router's pin access is left to the detailed route. Run first, it moved
# the global router's pin positions into tiles that then overflowed, and the
# extra iterations took minutes each without clearing them.
set congestion_report $build/5_1_grt_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build/5_1_grt_failed.odb
  puts "global route failed: $message"
  puts "congestion report: $congestion_report"
  exit 1
}

# =============================================================================
# Wide rule
# =============================================================================
# Every clock net that feeds other clock cells (the trunk, taps, branches and
# the upper levels below the gates) is routed at three times the width and
# twice the spacing on M6 and M7, as the tree stage estimated it. The nets get
# the rule only after global routing: with it, the global router's capacity
# model filled M6 and M7 tiles to 200 tracks of 15, where the same nets at
# the default rule left no overflow. The detailed router keeps the rule
# inside the guides. An even multiple of the width would break the deck's
# M6.W.3 and M7.W.3.
create_ndr -name clock_wide -width {M6:M7 *3} -spacing {M6:M7 *2}
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

set wide_nets 0
set queue [list [[$block findBTerm core_clk] getNet] [[$block findBTerm csr_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set feeds_tree 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } else {
      set feeds_tree 0
    }
  }
  # The port nets keep the default rule: on the M7 pin of core_clk the wide
  # wire left a shape that was not a rectangle (Rect Only, run 7).
  if {$feeds_tree && ![llength [$net getBTerms]]} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide_nets
  }
}
if {!$wide_nets} {
  error "no clock net feeds another clock cell"
}
puts "wide rule on $wide_nets clock nets"

# =============================================================================
# Antennas
# =============================================================================
# The technology LEF of the kit states no antenna rules, so this finds
# nothing on ASAP7 unless the rules change.
repair_antennas -iterations 5
check_antennas -report_file $build/5_1_grt_antennas.rpt

# =============================================================================
# Timing with global-route parasitics
# =============================================================================
estimate_parasitics -global_routing
puts "timing after global route, global-route parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
}

write_db $build/5_1_grt.odb
