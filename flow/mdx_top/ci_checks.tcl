# Landing checks on a placed database
#
# Environment: ODB (the database), SDC (the flow's constraints), LIBS (the
# flow's Liberty files) and CHECK (constraints, macros or supply). Exits with
# 1 and one line for each violation.

set failures 0
proc violation { message } {
  puts "ci_checks: FAIL: $message"
  incr ::failures
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

switch $::env(CHECK) {
  constraints {
    # Read the flow's constraints and check that every endpoint is timed
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    with_output_to_variable sdc_log { read_sdc $::env(SDC) }
    puts $sdc_log
    foreach line [split $sdc_log "\n"] {
      if { [regexp -nocase {warning|error} $line] } {
        violation "constraints: $line"
      }
    }
    with_output_to_variable setup_log {
      check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    puts $setup_log
    foreach line [split $setup_log "\n"] {
      if { [regexp -nocase {warning|error|unconstrained|no clock|loop} $line] } {
        violation "check_setup: $line"
      }
    }
  }

  macros {
    # Check that every macro is placed inside the die, on the grid, and alone
    set grid [expr { round(0.001 * $dbu) }]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set name [$inst getName]
      if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED} } {
        violation "macros: $name is not placed"
        continue
      }
      set box [$inst getBBox]
      if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
           [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
        violation "macros: $name lies outside the die"
      }
      lassign [$inst getOrigin] x y
      if { $x % $grid || $y % $grid } {
        violation "macros: $name is off the manufacturing grid at ($x, $y)"
      }
      foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          violation "macros: $name overlaps $other_name"
        }
      }
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "ci_checks: [llength $boxes] macros checked"
  }

  supply {
    # Check that every supply pin is on a net and each supply net is one grid
    set pins 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
          continue
        }
        incr pins
        if { [$iterm getNet] == "NULL" } {
          violation "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
    puts "ci_checks: $pins supply pins on nets"

    # Give the upper layers the extraction rules' resistance, which the platform lacks
    foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
      if { [[ord::get_db_tech] findLayer $layer] != "NULL" } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
      }
    }
    foreach net [$block getNets] {
      if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      if { [catch { check_power_grid -net [$net getName] } message] } {
        violation "supply: [$net getName]: $message"
      }
    }
  }

  default {
    violation "unknown check $::env(CHECK)"
  }
}

if { $failures > 0 } {
  puts "ci_checks: $::env(CHECK): $failures violations"
  exit 1
}
puts "ci_checks: $::env(CHECK): clean"
