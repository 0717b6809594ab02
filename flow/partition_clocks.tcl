# The tree builder takes a partition's clock pin to be as late as the late clock tree path of its
# view, which is that of its latest register, so the partition's registers come out early against
# the top's own. Once the tree is built, each pin gets delay buffers while one more brings the
# partition's register mean nearer the top's at every corner.

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $xs $i+1]} {incr i} {}
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# the register mean that a partition's views claim, at the pin's slew: the view gives its earliest
# and latest register, not the mean, so only its change from an ideal edge to this slew is taken
proc view_inside_delay {master corner pin slew} {
  set lib $::env(BUILD)/$master/views/${master}_$corner.lib
  set log $::env(BUILD)/$master/views_$corner.log
  foreach file [list $lib $log] {
    if {![info exists ::view_text($file)]} {
      set channel [open $file]
      set ::view_text($file) [read $channel]
      close $channel
    }
  }
  if {![regexp "views: $master at $corner, mean clock arrival (\[-0-9.\]+) ps" $::view_text($log) -> claimed]} {
    fail_stage "$log gives no mean clock arrival"
  }
  set text $::view_text($lib)
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set change 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0 || ($end >= 0 && $at > $end)
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
        || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index]} {
      fail_stage "$lib has no $kind clock tree path at $pin"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set change [expr {$change + ([interpolate $slews $delays $slew] - [interpolate $slews $delays 0.0]) / 2.0}]
  }
  return [expr {$claimed + $change}]
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail_stage "no rising clock arrival at $pin at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 [get_pins $pin]]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    fail_stage "no rising slew at $pin at $corner"
  }
  return $slew
}

# partition registers less the top's register mean, by corner
proc partition_offsets {iterm means} {
  estimate_parasitics -placement
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set offsets {}
  foreach corner $::env(CORNERS) {
    set slew [pin_slew $pin $corner]
    set inside [view_inside_delay $master $corner [[$iterm getMTerm] getName] $slew]
    set arrival [pin_arrival $pin $corner]
    dict set offsets $corner [list [expr {$arrival + $inside - [dict get $means $corner]}] $arrival $inside]
  }
  return $offsets
}

proc offset_score {offsets} {
  set score 0.0
  dict for {corner figures} $offsets {
    set score [expr {max($score, abs([lindex $figures 0]))}]
  }
  return $score
}

proc offset_text {offsets} {
  set words {}
  dict for {corner figures} $offsets {
    lassign $figures offset arrival inside
    lappend words [format "%s pin %.1f inside %.1f offset %+.1f" $corner $arrival $inside $offset]
  }
  return [join $words ", "]
}

proc insert_delay_buffer {iterm cell} {
  set name [string map {/ _} [[$iterm getInst] getName]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    -buffer_name clkdelay_$name -net_name clkdelay_$name]
  return [get_full_name $buffer]
}

proc remove_delay_buffer {iterm net name} {
  set buffer [[ord::get_db_block] findInst $name]
  set inserted [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inserted
}

proc balance_partition_clock {iterm means} {
  global partition_delay_buffers partition_clock_rounds
  set name [[$iterm getInst] getName]
  set offsets [partition_offsets $iterm $means]
  puts "partition clocks: $name before, [offset_text $offsets]"
  set inserted {}
  for {set round 0} {$round < $partition_clock_rounds} {incr round} {
    set score [offset_score $offsets]
    set best ""
    foreach cell $partition_delay_buffers {
      set net [$iterm getNet]
      set buffer [insert_delay_buffer $iterm $cell]
      set trial [offset_score [partition_offsets $iterm $means]]
      remove_delay_buffer $iterm $net $buffer
      if {$trial < $score - 0.5} {
        set score $trial
        set best $cell
      }
    }
    if {$best eq ""} {
      break
    }
    lappend inserted [insert_delay_buffer $iterm $best]
    set offsets [partition_offsets $iterm $means]
    puts "partition clocks: $name [lindex $inserted end] $best, [offset_text $offsets]"
  }

  # the repairs that follow would size or remove them again
  foreach buffer $inserted {
    set_dont_touch $buffer
  }
}

proc after_clock_tree {} {
  global partitions
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set means {}
  foreach corner $::env(CORNERS) {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  puts "partition clocks: register mean [join [lmap {corner mean} $means {format "%s %.1f" $corner $mean}] {, }]"

  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    fail_stage "no partition clock pin found"
  }
  foreach iterm $pins {
    balance_partition_clock $iterm $means
  }
}

# partition pin budgets. The views give the delays inside each partition as laid out, so the
# repairs would spend on the top's side what a partition leaves unused, while the partitions'
# constraints give each pin a budget that make port-budgets holds the flat layout to. Each pin
# of the groups in budget_groups gets a path delay bound that stands for its budget: an input
# must arrive by the budget after the partition's register mean, and an output's load paths may
# take only the budget.
proc apply_partition_budgets {corner} {
  global partitions budget_groups
  source $::env(FLOW_DIR)/../scripts/port_groups.tcl
  set period [get_property [lindex [all_clocks] 0] period]
  set bounds {}
  foreach module $partitions {
    set budgets [partition_budgets constraints/${module}_func.sdc]
    set groups {}
    foreach {group direction patterns} [dict get $port_groups $module] {
      if {$group in [dict get $budget_groups $module]} {
        if {![dict exists $budgets [list $direction [lsort $patterns]]]} {
          fail_stage "constraints/${module}_func.sdc gives no budget for the $direction group $group"
        }
        lappend groups [list $direction $patterns [dict get $budgets [list $direction [lsort $patterns]]]]
      }
    }
    foreach inst [get_cells -filter "ref_name==$module" *] {
      set name [get_full_name $inst]
      set clock_pin $name/clk
      set mean [expr {[pin_arrival $clock_pin $corner] + [view_inside_delay $module $corner clk [pin_slew $clock_pin $corner]]}]
      foreach group $groups {
        lassign $group direction patterns budget
        foreach pattern $patterns {
          foreach pin [get_pins -quiet $name/$pattern] {
            set times [pin_times $pin $corner]
            if {$times eq ""} {
              continue
            }
            lassign $times arrival required
            if {$direction eq "input"} {
              lappend bounds [list -to $pin [expr {$budget + $mean - $required + $period}]]
            } else {
              lappend bounds [list -through $pin [expr {$budget - $mean + $arrival + 35.0}]]
            }
          }
        }
      }
    }
  }

  # every time is read before the first bound, since each bound makes the next read time the design again
  foreach bound $bounds {
    lassign $bound option pin value
    set_max_delay $value $option $pin
  }
  puts "partition budgets: [llength $bounds] pins bounded at $corner"
}

# budgets of a partition's constraints: the -max of each group's set_input_delay or set_output_delay
proc partition_budgets {path} {
  set budgets {}
  set lists {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]$} $line -> name patterns]} {
      dict set lists $name $patterns
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -max ([0-9.]+) (.*)$} $line -> direction value target]} {
      if {[regexp {^\[get_ports \{?([^\}\]]*)\}?\]$} $target -> patterns]} {
      } elseif {[regexp {^\$(\w+)$} $target -> name] && [dict exists $lists $name]} {
        set patterns [dict get $lists $name]
      } else {
        fail_stage "$path: unparsed delay target in: $line"
      }
      dict set budgets [list $direction [lsort $patterns]] $value
    }
  }
  close $file
  return $budgets
}

# worst arrival and required time at a pin over both edges, or nothing where it is untimed
proc pin_times {pin corner} {
  set arrival ""
  set required ""
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$time eq "" || $slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
    if {$required eq "" || $time + $slack < $required} {
      set required [expr {$time + $slack}]
    }
  }
  if {$arrival eq ""} {
    return ""
  }
  return [list $arrival $required]
}
