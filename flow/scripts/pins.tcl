# -----------------------------------------------------------------------------
# pins.tcl : block pins by edge
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/2_2_macros.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_right   [ord::dbu_to_microns [$die xMax]]
set die_top     [ord::dbu_to_microns [$die yMax]]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set pin_length  0.2

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins are spread evenly from first to last along one edge, alternating
# between the edge's two layers.
proc spread {pins edge first last layers} {
  global die_right die_top pin_length
  set count [llength $pins]
  set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    set along [expr {$first + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { set location [list 0.0 $along];        set size [list $pin_length $width] }
      east  { set location [list $die_right $along]; set size [list $pin_length $width] }
      south { set location [list $along 0.0];        set size [list $width $pin_length] }
      north { set location [list $along $die_top];   set size [list $width $pin_length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# =============================================================================
# Macro columns
# =============================================================================
# The south edge is free only in the west strip and in the lanes' channels,
# since the stacks stand on it.
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set macro_edges [lsort -real $macro_edges]
set first_macro [lindex $macro_edges 0]
set keep_clear  [expr {$::env(MACRO_HALO) + $::env(HOLD_ROOM_WIDTH)}]

# Channel of the east lane, between the last two macro columns
set east_channel_left  [expr {[lindex $macro_edges end-2] + $keep_clear}]
set east_channel_right [expr {[lindex $macro_edges end-1] - $keep_clear}]

# =============================================================================
# West edge: descriptors and verdicts
# =============================================================================
set west_pins [concat desc_valid desc_ready [bus desc_data 63] \
                      verdict_valid verdict_ready [bus verdict_data 31]]
spread $west_pins west [expr {$core_top - 5.0}] [expr {$core_bottom + 5.0}] {M4 M6}

# =============================================================================
# North edge: job buffer
# =============================================================================
spread [bus buf_rsp_data 255] north [expr {$core_left + 2.0}] [expr {$core_right - 2.0}] {M5}

set request_pins [concat buf_req_valid buf_req_ready [bus buf_req_data 39] \
                         buf_rsp_valid [bus buf_rsp_tag 5]]
set centre [expr {($core_left + $core_right) / 2.0}]
set half   [expr {0.128 * [llength $request_pins]}]
spread $request_pins north [expr {$centre - $half}] [expr {$centre + $half}] {M7}

# =============================================================================
# South edge: clock entry, register port and scan
# =============================================================================
spread {core_clk core_rst_n} south [expr {$core_left + 0.5}] [expr {$core_left + 1.5}] {M7}

set csr_pins [concat csr_clk csr_rst_n csr_req csr_ack csr_write [bus csr_addr 7] \
                     [bus csr_wdata 31] [bus csr_rdata 31]]
spread $csr_pins south [expr {$core_left + 3.0}] [expr {$first_macro - $keep_clear}] {M5 M7}

set scan_pins [concat scan_en test_mode [bus scan_in 7] [bus scan_out 7]]
spread $scan_pins south $east_channel_left $east_channel_right {M5 M7}

# =============================================================================
# Every port placed
# =============================================================================
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $build/2_3_pins.odb
