# -----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks of the placed block
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $build/3_3_resize.odb
set block [ord::get_db_block]
foreach lib $slow_libs {
  read_liberty $lib
}

# =============================================================================
# Constraints
# =============================================================================
# Every name in an object query of the SDC must match something, so the
# queries are wrapped to stop on a name that matches nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {[llength $args] && "-of_objects" ni $args && "-quiet" ni $args} {
      set options [lrange $args 0 end-1]
      foreach name [lindex $args end] {
        if {![llength [strict_COMMAND -quiet {*}$options $name]]} {
          error "COMMAND $name matches nothing"
        }
      }
    }
    return [strict_COMMAND {*}$args]
  }]
}
if {[catch {read_sdc $::env(PROJECT_DIR)/constraints/func.sdc} message]} {
  fail "constraints/func.sdc: $message"
}

set setup_report $build/ci_check_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  fail "check_setup: [lindex [split $findings \n] 0] (see $setup_report)"
}

# Each exception of the SDC must cover some path.
set exception_paths [list \
  "reset ports"       [list -from [get_ports {core_rst_n csr_rst_n}]] \
  "core_clk to csr_clk" [list -from [get_clocks core_clk] -to [get_clocks csr_clk]] \
  "csr_clk to core_clk" [list -from [get_clocks csr_clk] -to [get_clocks core_clk]]]
foreach {label selection} $exception_paths {
  if {![llength [find_timing_paths {*}$selection -path_delay max]]} {
    fail "the exception on $label covers no path"
  }
}

# =============================================================================
# Macros
# =============================================================================
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    fail "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# =============================================================================
# Supply
# =============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected"
}

if {$failures} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: pass"
