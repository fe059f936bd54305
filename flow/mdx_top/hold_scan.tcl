# Hold on scan inputs that the repair leaves short
#
# The repair on the global routes stopped at -8.4 ps on one scan input,
# u_scatter.u_in_p0_s3.data_out[0]/SI, fed straight from the QN of a
# broadcast station's register on another clock branch (run top-13, RSZ-0064
# after 450 iterations); sign-off gave -12.1 ps there in shift at FF. A
# scan input is timed for setup only in shift, at 10 ns, so a delay buffer
# in front of it costs nothing that is timed at the func period. Each round
# puts one hold buffer before every scan input still short of the margin,
# beside its flip-flop; detailed placement legalises them afterwards.

proc hold_scan_free_name { block stem } {
  set name $stem
  set n 0
  while { [$block findInst $name] != "NULL" || [$block findNet $name] != "NULL" || [$block findNet ${name}_net] != "NULL" } {
    set name ${stem}_[incr n]
  }
  return $name
}

# margin in ps; returns the number of buffers added
proc hold_scan_repair { margin cell rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 985 "hold_scan: no cell $cell"
  }
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    set fixed 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if { ![string match */SI $name] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm == "" } {
        utl::error FLW 987 "hold_scan: no pin $name in the database"
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      # The cell and its output net take different names: a Verilog module
      # has one name space for both, and run top-15's netlist with equal
      # names stopped Yosys in sign-off
      set buffer_name [hold_scan_free_name $block hold_scan]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set new_net [odb::dbNet_create $block ${buffer_name}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "hold_scan: round $round, $buffer_name before $name, slack [format %.1f [get_property $path slack]] ps"
      incr fixed
    }
    incr added $fixed
    if { $fixed == 0 } {
      break
    }
    # Time the next round with the new wires
    estimate_parasitics -placement
  }
  utl::info FLW 986 "hold_scan: $added hold buffers before scan inputs"
  return $added
}
