# -----------------------------------------------------------------------------
# abstract.tcl : LEF abstract, pin order and netlist for hand-off
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set out $::env(VIEW_OUT)
file mkdir $out
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]

# =============================================================================
# LEF abstract
# =============================================================================
write_abstract_lef -bloat_occupied_layers $out/brotli_verifier.lef

# =============================================================================
# Netlist
# =============================================================================
# Fillers and taps carry no signal, so they are left out of the netlist that
# timing and simulation read. The GDS keeps them.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
puts "netlist: [llength $physical_masters] physical-only masters left out"
write_verilog -remove_cells $physical_masters $out/brotli_verifier.v

# =============================================================================
# Pin order
# =============================================================================
set die    [$block getDieArea]
set left   [$die xMin]
set bottom [$die yMin]
set right  [$die xMax]
set top    [$die yMax]

set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$term getBPins]
  if {[llength $bpins] != 1} {
    error "port [$term getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # A corner pin is listed on the edge that it touches.
  if {[$box xMin] == $left} {
    set edge west
    set along $y
  } elseif {[$box xMax] == $right} {
    set edge east
    set along $y
  } elseif {[$box yMin] == $bottom} {
    set edge south
    set along $x
  } elseif {[$box yMax] == $top} {
    set edge north
    set along $x
  } else {
    error "port [$term getName] is not on the die edge"
  }
  lappend pins [list $edge $along [$term getName] [[$box getTechLayer] getName] \
                  [ord::dbu_to_microns [expr {$x - $left}]] [ord::dbu_to_microns [expr {$y - $bottom}]]]
}

set pin_file [open $out/brotli_verifier.pins w]
puts $pin_file [format "# %-22s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach edge {west north east south} {
  set count 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $pin_file [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
    incr count
  }
  puts "pins: $edge $count"
}
close $pin_file
puts "pins: [llength $pins] signal pins written"
