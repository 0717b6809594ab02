source $::env(FLOW_DIR)/handoff_outline.tcl

set level $::env(LEVEL)
set part $::env(PART)
set folder $::env(FOLDER)
set label $part
if {$part eq "liberty"} {
  append label " $::env(CORNER)"
} elseif {$part in {netlist setup hold}} {
  append label " $::env(MODE)"
}
set report [open $::env(REPORT) w]
proc check {pass message} {
  puts $::report "[expr {$pass ? "PASS" : "FAIL"}] $::level $::label: $message"
}
proc value {name number} {
  puts $::report "VALUE $::level $::label $name $number"
}

# the last line tells the check that the part ran to its end
proc finish {} {
  puts $::report "END $::level $::label"
  close $::report
  exit 0
}

# a file that cannot be read ends the part with its reason
proc must_read {command file} {
  if {![file readable $file]} {
    check 0 "[file tail $file] is missing"
    finish
  }
  set ::read_log ""
  if {[catch {tee -variable ::read_log [list {*}$command $file]} message]} {
    regexp -line {^\[ERROR .*$} $::read_log message
    check 0 "[file tail $file] is unreadable: [lindex [split $message \n] 0]"
    finish
  }
}

set facts {}
set pins {}
set file [open $::env(FACTS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    lassign $line key value
    if {$key eq "pin"} {
      lappend pins $value
    } else {
      dict set facts $key $value
    }
  }
}
close $file
set signal_pins {}
set output_pins 0
foreach pin $pins {
  lassign $pin name type direction
  if {$type ni {POWER GROUND}} {
    lappend signal_pins $name
    incr output_pins [expr {$direction eq "OUTPUT"}]
  }
}
set points [dict get $facts outline]

# technology and the libraries that the netlist names
proc read_physical {} {
  must_read read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    must_read read_lef $lef
  }
}

# commands of the hand-off constraints; any other, such as source, needs a file that a receiver lacks
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_case_analysis set_driving_cell set_load set_input_transition set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_transition set_max_fanout set_max_capacitance set_units
  current_design set get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# names that the constraints match nothing with
proc unmatched {log} {
  regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|empty)} $log
}

switch $part {
  abstract {
    must_read read_lef $::env(TECH_LEF)
    must_read read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      check 0 "$level.lef has no macro $level"
      finish
    }
    check [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
    check [expr {[[ord::get_db_tech] getDbUnitsPerMicron] == [dict get $facts dbu]}] "[dict get $facts dbu] database units a micron"
    lassign [dict get $facts die] x0 y0 x1 y1
    set size [list [$master getWidth] [$master getHeight]]
    check [expr {$size eq [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]}] \
      "size [lmap value $size {ord::dbu_to_microns $value}] um against the database's die box"

    # pins: name, use, direction and every shape with its layer, as in the database
    set shapes {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set shapes [$mterm getName] [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    check [expr {[dict size $shapes] == [llength $pins]}] "[dict size $shapes] pins, the database has [llength $pins]"
    set differ {}
    foreach pin $pins {
      set name [lindex $pin 0]
      if {![dict exists $shapes $name] || [dict get $shapes $name] ne $pin} {
        lappend differ $name
      }
    }
    if {[llength $differ] == 0} {
      check 1 "every pin's use, direction, layers and places as in the database"
    } else {
      check 0 "[llength $differ] pins differ from the database in use, direction, layers or places: [lrange $differ 0 9]"
    }
    foreach type {POWER GROUND} {
      set found {}
      foreach pin [dict values $shapes] {
        if {[lindex $pin 1] eq $type && [llength [lindex $pin 3]] > 0} {
          lappend found [lindex $pin 0]
        }
      }
      check [expr {[llength $found] > 0}] "supply pins of use $type: $found"
    }

    # obstructions inside the outline, none in a notch, none over the lane from a pin to the edge
    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    check [expr {[dict size $obstructions] > 0}] "obstructions on [dict size $obstructions] layers"
    set rects [outline_rects $points]
    set outside 0
    dict for {layer boxes} $obstructions {
      foreach box $boxes {
        set left [list $box]
        foreach rect $rects {
          set left [subtract_box $left $rect]
        }
        if {[llength $left] > 0} {
          incr outside
        }
      }
    }
    check [expr {$outside == 0}] "$outside obstructions reach outside the outline of [expr {[llength $points] / 2}] corners"
    set blocked 0
    set lanes 0
    foreach pin $pins {
      lassign $pin name type direction boxes
      if {$type in {POWER GROUND}} {
        continue
      }
      foreach shape $boxes {
        set layer [lindex $shape 0]
        set lane [pin_lane [lrange $shape 1 end] $points [[[ord::get_db_tech] findLayer $layer] getPitch]]
        if {$lane eq ""} {
          continue
        }
        incr lanes
        if {![dict exists $obstructions $layer]} {
          continue
        }
        foreach box [dict get $obstructions $layer] {
          if {[subtract_box [list $box] $lane] ne [list $box]} {
            incr blocked
            break
          }
        }
      }
    }
    check [expr {$blocked == 0}] "$lanes pins inside the outline, $blocked of them closed off from its edge"
  }

  liberty {
    set corner $::env(CORNER)
    set lib $folder/${level}_$corner.lib
    must_read read_lef $::env(TECH_LEF)
    must_read read_lef $folder/$level.lef
    must_read read_liberty $lib
    set cell [sta::find_liberty_cell $level]
    if {$cell eq "NULL" || [$cell liberty_library] eq "NULL" || [[$cell liberty_library] name] ne "${level}_$corner"} {
      check 0 "[file tail $lib] has no cell $level in library ${level}_$corner"
      finish
    }

    # ports by bit, supplies apart
    set bits {}
    set supplies {}
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend supplies [$port name]
        continue
      }
      set range ""
      set width 1
      if {[$port is_bus]} {
        set members [$port member_iterator]
        set indices {}
        while {[$members has_next]} {
          set member [$members next]
          lappend bits [$member name]
          regexp {\[([0-9]+)\]$} [$member name] -> index
          lappend indices $index
        }
        $members finish
        set range "\[[lindex $indices 0]:[lindex $indices end]\] "
        set width [llength $indices]
      } else {
        lappend bits [$port name]
      }
      set direction [get_property [get_lib_pins ${level}_$corner/$level/[$port name]] direction]
      lappend ports [$port name] $direction $range $width
    }
    $iterator finish
    check [expr {[lsort $bits] eq [lsort $signal_pins]}] "[llength $bits] signal pins, as the database's [llength $signal_pins]"
    set outputs 0
    foreach {name direction range width} $ports {
      incr outputs [expr {$direction eq "output" ? $width : 0}]
    }
    check [expr {$outputs == $output_pins}] "$outputs outputs, as the database's $output_pins"
    check [expr {[llength $supplies] > 0}] "supply pins [lsort $supplies]"
    set clock [get_lib_pins -quiet ${level}_$corner/$level/clk]
    check [expr {[llength $clock] == 1 && [get_property $clock is_clock] && [get_property $clock direction] eq "input"}] "clk is a clock input"

    # clock to output through a probe that holds the cell: clk in, every output out
    set declarations {}
    set connections [list ".clk(clk)"]
    set names {}
    foreach {name direction range width} $ports {
      if {$direction eq "output"} {
        lappend names $name
        lappend declarations "  output $range$name;"
        lappend connections ".$name\($name\)"
      }
    }
    set probe [file rootname $::env(REPORT)].v
    set file [open $probe w]
    puts $file "module handoff_probe (clk, [join $names {, }]);"
    puts $file "  input clk;"
    puts $file [join $declarations \n]
    puts $file "  $level block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $probe
    link_design handoff_probe
    create_clock -name clk -period 10000 [get_ports clk]
    set_output_delay 0 -clock clk [all_outputs]
    set late [expr {10000 - [sta::time_sta_ui [sta::worst_slack_cmd max]]}]
    set early [sta::time_sta_ui [sta::worst_slack_cmd min]]
    check [expr {$late > 0 && $late < 10000 && $early >= 0 && $early <= $late}] [format "clock to output %.1f to %.1f ps" $early $late]
    value clock_to_output_late [format %.1f $late]
    value clock_to_output_early [format %.1f $early]
  }

  netlist {
    read_physical
    foreach lib $::env(LIBS) {
      must_read read_liberty $lib
    }
    must_read read_verilog $folder/$level.v
    if {[catch {tee -quiet -variable link_log [list link_design $level]} message]} {
      check 0 "$level.v does not link: $message"
      finish
    }
    set faults [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $link_log]
    set harmless [regexp -all -line {^\[WARNING ORD-20(11|56)\]} $link_log]
    check [expr {$faults == $harmless}] "$level.v links, [llength [get_cells *]] instances, [expr {$faults - $harmless}] link warnings besides cells without timing (fill, taps)"
    check [expr {[llength [get_ports *]] == [llength $signal_pins]}] "[llength [get_ports *]] ports, as the database's [llength $signal_pins] signal pins"

    set mode $::env(MODE)
    if {$mode eq "func"} {
      must_read read_spef $folder/$level.spef
      set spef_faults [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $::read_log]
      check [expr {$spef_faults == 0}] "$level.spef reads against the netlist with $spef_faults warnings"
      tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
      set loaded 0
      set listed 0
      foreach line [split $annotation \n] {
        set name [string trim $line]
        if {![regexp {^\S+/\S+$} $name]} {
          continue
        }
        incr listed
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
          incr loaded
        }
      }
      set open [expr {[regexp {Found ([0-9]+) unannotated drivers} $annotation -> count] ? $count : -1}]
      set partial [expr {[regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> count] ? $count : -1}]
      check [expr {$open == $listed && $partial == 0}] "$open drivers without wires ($listed listed), $partial partly without"
      check [expr {$loaded == 0}] "$loaded drivers without wires have loads"
    }

    # The session runs with the sign-off installation hidden, so the constraints must stand alone.
    foreach hidden $::env(HIDDEN) {
      check [expr {[llength [glob -nocomplain -directory $hidden *]] == 0}] "$hidden is hidden from the session"
    }
    set sdc $folder/${level}_$mode.sdc
    if {[file readable $sdc]} {
      set handle [open $sdc]
      set text [string map [list \\\n " "] [read $handle]]
      close $handle
      set outside {}
      set count 0
      foreach line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line]} {
          continue
        }
        incr count
        regsub -all {\{[^{}]*\}} $line {} line
        foreach {-> word} [regexp -all -inline {(?:^|\[)\s*([A-Za-z_][^\s\[\]]*)} $line] {
          if {$word ni $sdc_commands} {
            lappend outside $word
          }
        }
      }
      if {[llength $outside] == 0} {
        check 1 "${level}_$mode.sdc is plain SDC, $count commands"
      } else {
        check 0 "${level}_$mode.sdc calls [lsort -unique $outside], which plain SDC lacks"
      }
    }
    must_read read_sdc $sdc
    set unmatched [unmatched $::read_log]
    check [expr {$unmatched == 0}] "${level}_$mode.sdc reads, $unmatched constraints match nothing"
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
      value setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
      value hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
  }

  setup -
  hold {
    set mode $::env(MODE)
    set corner [expr {$part eq "setup" ? "SS" : "FF"}]
    read_physical
    foreach lib $::env(LIBS_$corner) {
      must_read read_liberty $lib
    }
    must_read read_verilog $folder/$level.v
    if {[catch {link_design $level} message]} {
      check 0 "$level.v does not link: $message"
      finish
    }
    must_read read_spef $folder/$level.spef
    must_read read_sdc $folder/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $folder/$level.spef

    # the reference pin arrives as the constraints' note states
    set handle [open $folder/${level}_$mode.sdc]
    set text [read $handle]
    close $handle
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name]
        && [regexp -line "^#\\s+$corner\\s+(\\S+)\\s+(\\S+)\\s*\$" $text -> mean stated]} {
      tee -quiet -variable arrivals [list report_arrival -digits 3 [get_pins $name]]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
        set arrival [expr {($early + $late) / 2}]
        check [expr {abs($arrival - $stated) <= 0.1}] [format "reference pin at %.1f ps at %s, as stated (mean %s ps)" $arrival $corner $mean]
      } else {
        check 0 "no rising clock arrival at the reference pin $name"
      }
    } else {
      check 0 "${level}_$mode.sdc states no reference pin with its arrival at $corner"
    }

    # the build constraints' worst slack of each port group at this corner alone
    set file $::env(SLACKS)_$corner.slack
    if {![file readable $file]} {
      check 0 "[file tail $file], the slack of the build constraints, is missing"
      finish
    }
    set handle [open $file]
    set expected {}
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[catch {llength $line} words] || $words != 6 || [lrange $line 0 1] ne [list $part $corner]
          || !([string is double -strict [lindex $line 5]] || [lindex $line 5] eq "none")} {
        check 0 "[file tail $file] has a line that does not parse: $line"
        continue
      }
      lappend expected $line
    }
    close $handle
    if {[llength $expected] == 0} {
      check 0 "[file tail $file] holds no port group"
    }

    # the hand-off constraints must time each group within 1 ps of them
    set delay [expr {$part eq "setup" ? "max" : "min"}]
    foreach line $expected {
      lassign $line kind corner group direction patterns reference
      set ports [get_ports -quiet $patterns -filter "direction == $direction"]
      if {[llength $ports] == 0} {
        check 0 "port group $group ($direction) matches no port"
        continue
      }
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
      if {$slack eq "none" || $reference eq "none"} {
        set pass [expr {$slack eq $reference}]
      } else {
        set pass [expr {abs($slack - $reference) <= 1.0}]
      }
      check $pass [format "%-7s %-6s at %s %9s ps, build constraints %9s ps" $group $direction $corner $slack $reference]
      value ${group}_$direction $slack
    }
  }

  compare {
    set late {}
    foreach file $::env(REPORTS) {
      set handle [open $file]
      foreach line [split [read $handle] \n] {
        if {[regexp {^VALUE \S+ liberty (SS|TT|FF) clock_to_output_late (\S+)} $line -> corner number]} {
          dict set late $corner $number
        }
      }
      close $handle
    }
    if {[dict size $late] != 3} {
      check 0 "clock to output missing at [lsort [dict keys [dict remove {SS 0 TT 0 FF 0} {*}[dict keys $late]]]]"
    } else {
      dict with late {
        check [expr {$FF < $TT && $TT < $SS}] "clock to output at FF $FF ps, below TT $TT ps, below SS $SS ps"
      }
    }
  }

  default {
    check 0 "no part $part"
  }
}
finish
