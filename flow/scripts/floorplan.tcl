# -----------------------------------------------------------------------------
# floorplan.tcl : die and core from cell and macro area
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
# The core is a multiple of the row height tall and of 8 sites wide, so the
# columns that the later stages compute stay on the placement grid.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set row_height  0.270
set column      0.432

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $column) * $column}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "cell area     %10.1f um2" $cell_area]
puts [format "macro area    %10.1f um2" $macro_area]
puts [format "core          %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "die           %10.3f x %.3f um" $die_width $die_height]
puts [format "utilization   %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build/2_1_floorplan.odb
