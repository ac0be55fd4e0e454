# -----------------------------------------------------------------------------
# floorplan.tcl : frozen die and core outline
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design brotli_verifier

# The buffers that ABC adds for its own load model are removed. Placement
# and repair buffer the nets again from real distances.
remove_buffers

# =============================================================================
# Area
# =============================================================================
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# =============================================================================
# Outline
# =============================================================================
# The outline was fixed at RTL freeze. Its width is a multiple of 8 sites
# and its height of the row height, so the columns that the later stages
# compute stay on the placement grid.
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "cell area     %10.1f um2" $cell_area]
puts [format "macro area    %10.1f um2" $macro_area]
puts [format "core          %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "die           %10.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "utilization   %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build/2_1_floorplan.odb
