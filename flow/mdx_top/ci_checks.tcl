# Landing checks on a placed database
#
# Environment: ODB (the database), CHECK (constraints, macros or supply), and
# for constraints SDC, LIBS (the slow corner's Liberty files), SDC_MODE and
# SDC_VARS (NAME=VALUE words), which are set as sign-off sets a mode's vars.
# Exits with 1 and one line for each violation.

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
    # Read the constraints in a mode and check that every endpoint is timed
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    if { [info exists ::env(SDC_MODE)] } {
      set ::SIGNOFF_MODE $::env(SDC_MODE)
      set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
    }
    foreach setting [expr { [info exists ::env(SDC_VARS)] ? $::env(SDC_VARS) : "" }] {
      lassign [split $setting =] name value
      set ::$name $value
      set ::env($name) $value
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

    # Accept an endpoint that check_setup lists only if a maximum delay bounds
    # it (a crossing or a reset synchroniser), or if it is a scan input, which
    # the func constraints except with a written reason
    set in_list 0
    set bounded 0
    set scan 0
    foreach line [split $setup_log "\n"] {
      if { [regexp {unconstrained endpoints} $line] } {
        set in_list 1
        continue
      }
      if { $in_list && [regexp {^\s+(\S+)$} $line -> name] } {
        if { [regexp {/SI$|^u_part[0-9]+/scan_in} $name] } {
          incr scan
          continue
        }
        set pins [get_pins -quiet $name]
        if { [llength $pins] == 1 && [get_property $pins slack_max] ne "INF" } {
          incr bounded
        } else {
          violation "check_setup: $name is not timed"
        }
        continue
      }
      set in_list 0
      if { [regexp -nocase {warning|error} $line] } {
        violation "check_setup: $line"
      }
    }
    puts "ci_checks: $bounded endpoints bounded by a maximum delay alone, $scan scan inputs excepted"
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
    # Connect the cells that repair added first, as the flow's last stage does.
    global_connect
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
      set report [file join [file dirname $::env(ODB)] ci_grid_[$net getName].rpt]
      file delete $report
      if { [catch { check_power_grid -net [$net getName] -error_file $report } message] } {
        violation "supply: [$net getName]: $message"
      } elseif { [file exists $report] && [file size $report] > 0 } {
        violation "supply: [$net getName] has unconnected shapes or pins, see $report"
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
