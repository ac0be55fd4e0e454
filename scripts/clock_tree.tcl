# -----------------------------------------------------------------------------
# clock_tree.tcl : clock arrivals and slews at one corner and mode
# -----------------------------------------------------------------------------
# Run as: CLOCK_ODB=<database> CLOCK_CORNER=slow|typical|fast CLOCK_MODE=func|shift
#         CLOCK_OUT=<folder> [CLOCK_SPEF=<file>] openroad -no_init -exit scripts/clock_tree.tcl

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_MODE CLOCK_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_tree: $name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set out    $::env(CLOCK_OUT)
set sdc    $::env(PROJECT_DIR)/constraints/$mode.sdc
foreach path [list $::env(CLOCK_ODB) $sdc] {
  if {![file exists $path]} {
    error "clock_tree: $path not found"
  }
}
file mkdir $out

# =============================================================================
# Views
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set process  [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                     OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                     SEQ_${flavour}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# =============================================================================
# Constraints
# =============================================================================
# Clock-path transition limits are taken as the constraints set them, so the
# check follows whatever expression the SDC uses.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
    foreach clock [lindex $args end] {
      foreach name [get_property $clock name] {
        dict set clock_slew_limits $name $value
      }
    }
  }
  return [sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc

# =============================================================================
# Parasitics
# =============================================================================
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics spef $::env(CLOCK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "parasitics extracted"
} elseif {$guided} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  puts "parasitics global_route"
} else {
  # Clock wires take the tree stage's estimate where the settings give one.
  source $platform/setRC.tcl
  if {[info exists ::env(CTS_WIRE_RESISTANCE)] && [info exists ::env(CTS_WIRE_CAPACITANCE)]} {
    set_wire_rc -clock -resistance $::env(CTS_WIRE_RESISTANCE) -capacitance $::env(CTS_WIRE_CAPACITANCE)
  }
  estimate_parasitics -placement
  puts "parasitics placement"
}

# Arrivals are taken without the on-chip variation derates, which belong to
# the timing checks and not to the tree's insertion delay.
unset_timing_derate

# =============================================================================
# Tree of each clock
# =============================================================================
proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

foreach clock {core_clk csr_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_tree: no net on port $clock"
  }
  # Each net carries the tap above it: the last cell on the way from the
  # port whose name starts with clock_tap_, or the clock's name above them.
  set start [get_nets [[$port getNet] getName]]
  set queue [list $start]
  set tap_of [dict create [get_full_name $start] $clock]
  set sink_tap {}
  set sinks {}
  set tree_pins {}
  set buffers 0
  set gates 0
  set strays {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set tap [dict get $tap_of [get_full_name $net]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      if {![llength $library_cell]} {
        error "clock_tree: [get_full_name $cell] has no Liberty view"
      }
      set buffer [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
      set gate [expr {[get_property $pin is_clock] && [string match ICG* [get_property $cell ref_name]]}]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        dict set sink_tap [get_full_name $pin] $tap
      } elseif {$buffer || $gate} {
        incr buffers $buffer
        incr gates $gate
        lappend tree_pins $pin
        set next_tap [expr {[string match clock_tap_* [get_full_name $cell]] ? \
          [string range [get_full_name $cell] 10 end] : $tap}]
        foreach output [output_pins $cell] {
          lappend tree_pins $output
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend queue $next
            dict set tap_of [get_full_name $next] $next_tap
          }
        }
      } elseif {[get_property $pin is_clock]} {
        lappend sinks $pin
        dict set sink_tap [get_full_name $pin] $tap
      } else {
        lappend strays $pin
      }
    }
  }
  if {![llength $sinks]} {
    error "clock_tree: $clock reaches no register"
  }

  # Early and late arrival at every register and macro clock pin. Insertion
  # and skew are taken from the late arrivals. The early analysis reads the
  # Liberty's smaller pin capacitances, so a skew across the two analyses
  # would count that difference as skew. Shift mode holds the clock gates'
  # test enable by case analysis, which stops the timer's clock at the
  # gates, so arrivals are taken in the functional mode only.
  if {$mode eq "func"} {
    set handle [open $out/${clock}_${corner}_sinks.txt w]
    set latest ""
    set earliest ""
    set tap_range {}
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      foreach arrival [list $late $early] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
          error "clock_tree: [get_full_name $pin] has no clock arrival"
        }
      }
      puts $handle [format "%10.1f %10.1f %s" $early $late [get_full_name $pin]]
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin] $pin]
      }
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
      }
      set tap [dict get $sink_tap [get_full_name $pin]]
      if {[dict exists $tap_range $tap]} {
        lassign [dict get $tap_range $tap] count low high
        dict set tap_range $tap [list [incr count] [expr {min($low, $late)}] [expr {max($high, $late)}]]
      } else {
        dict set tap_range $tap [list 1 $late $late]
      }
    }
    close $handle
    dict for {tap range} $tap_range {
      puts [format "tap %s %s sinks %d earliest %.1f latest %.1f" $clock $tap {*}$range]
    }

    # Stages on the path to the latest pin: the trunk up to the first cell
    # after it, the tap buffer's output, the gate's input and output (a clock
    # gate, or the buffer that stands in for one) and the pin itself.
    set cells {}
    set pin [lindex $latest 2]
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {![llength $driver]} break
      set cell [get_cells -of_objects $driver]
      set input [lindex [lmap candidate [get_pins -of_objects $cell -filter "direction==input"] {
        expr {[get_property $candidate lib_pin_name] in {A CLK} ? $candidate : [continue]}}] 0]
      set cells [linsert $cells 0 [list [get_full_name $cell] [get_property $cell ref_name] \
        [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise]]]
      set pin $input
    }
    set stage {}
    set after_trunk 0
    foreach entry $cells {
      lassign $entry name master arrival_in arrival_out
      if {[string match clock_trunk_* $name]} {
        set after_trunk 1
      } elseif {$after_trunk && ![dict exists $stage trunk]} {
        dict set stage trunk $arrival_in
      }
      if {[string match clock_tap_* $name]} {
        dict set stage tap $arrival_out
      }
      if {[string match ICG* $master] || [string match clock_free_* $name]} {
        dict set stage gate_input $arrival_in
        dict set stage gate $arrival_out
      }
    }
    if {[llength [dict keys $stage]] == 4} {
      puts [format "stage %s trunk %.1f tap %.1f gate_input %.1f gate %.1f sink %.1f" $clock \
        [dict get $stage trunk] [dict get $stage tap] [dict get $stage gate_input] [dict get $stage gate] \
        [lindex $latest 0]]
    } else {
      puts "stage $clock none"
    }
    puts [format "clock %s sinks %d buffers %d gates %d latest %.1f earliest %.1f strays %d last %s first %s" \
      $clock [llength $sinks] $buffers $gates [lindex $latest 0] [lindex $earliest 0] [llength $strays] \
      [lindex $latest 1] [lindex $earliest 1]]
  }
  foreach pin [lrange $strays 0 9] {
    puts "stray $clock [get_full_name $pin]"
  }

  # Slew at every pin of the tree against the constraints' clock-path limit
  if {![dict exists $clock_slew_limits $clock]} {
    puts "slew $clock no_limit"
    continue
  }
  set limit [dict get $clock_slew_limits $clock]
  set worst ""
  set over 0
  set handle [open $out/${clock}_${corner}_${mode}_slew.txt w]
  foreach pin [concat $tree_pins $sinks] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e12} {
      error "clock_tree: [get_full_name $pin] has no slew"
    }
    if {$slew > $limit} {
      incr over
      puts $handle [format "%10.1f %s" $slew [get_full_name $pin]]
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  close $handle
  puts [format "slew %s limit %.1f pins %d worst %.1f over %d at %s" \
    $clock $limit [llength [concat $tree_pins $sinks]] [lindex $worst 0] $over [lindex $worst 1]]
}
puts "clock_tree: done"
