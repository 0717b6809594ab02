# slow and fast corners in one session, for the stages that repair hold
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env(LIBS_$corner) $::env(CORNER_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $::env(BUILD)/$partition/views/${partition}_$corner.lib
  }
}

# timing of a built tree: port budgets against the registers' mean arrival, clocks propagated
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  # the functional constraints hold scan_en at 0, which leaves its hold paths of mode shift to no
  # repair: here it switches, timed from the mean arrival as in mode shift, with no setup to meet
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

proc setup_parasitics {} {
  global platform upper_layer_rc
  source $platform/setRC.tcl
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer M5
}

# worst setup and hold slack of every corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner setup [worst_slack -max -corner $corner]
    dict set slacks $corner hold [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc write_summary {file lines} {
  set summary [open $file w]
  foreach {name value} $lines {
    puts $summary "$name $value"
  }
  close $summary
  puts [exec cat $file]
}

# hold at both corners. Where the level sets scan_hold_margin, the shift hops into the scan
# flops' SI pins aim for that smaller margin: their wires are short, so the flow's and sign-off's
# delays agree closely, and the full margin there only adds a buffer to most hops.
proc repair_hold {margin} {
  if {![info exists ::scan_hold_margin]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set scan_pins [get_pins */SI]
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $scan_pins
  repair_timing -hold -hold_margin $::scan_hold_margin
}
