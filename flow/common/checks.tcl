# ============================================================================
# checks.tcl  Constraint reading and stage checks that stop the flow
# ============================================================================

# Constraints
# Every warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_constraints {files} {
  utl::teeStringBegin
  set failed [catch {
    foreach file $files { read_sdc $file }
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $log line]} {
    error "constraints: $line"
  }
}

# Timing setup
# Unconstrained endpoints, unclocked registers, loops and the like.
proc check_timing_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean"
  }
}

# Supply pins
# Every cell's supply pins are on a supply net of their kind.
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose [$iterm getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are off their supply net, e.g. [lindex $loose 0]"
  }
  puts "check_supply_pins: every supply pin is connected"
}

# Supply grid
# The rails reach every placed cell and each net is one piece.
proc check_supplies {} {
  check_supply_pins
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros
# Each macro is placed, inside the core and clear of every other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "check_macros: [llength $macros] macros placed legally"
}
