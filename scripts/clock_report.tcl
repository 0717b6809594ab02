# inputs
set verdicts {}
set failures 0
proc check {pass message} {
  if {$pass} {
    lappend ::verdicts "PASS $message"
  } else {
    lappend ::verdicts "FAIL $message"
    incr ::failures
  }
}

foreach name {LEVEL CORNER LIBS SDC SRAMS MEAN_LIMIT VIEW_TOLERANCE REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set alone [info exists ::env(DATABASE)]
if {$alone} {
  set inputs [list $::env(DATABASE) $::env(SPEF) $::env(VIEW_LOG)]
} else {
  set inputs $::env(NETLISTS)
  foreach {module spef} $::env(PARASITICS) {
    lappend inputs $spef
  }
}
set inputs [concat $inputs $::env(LIBS) $::env(SDC)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  set file [open $::env(REPORT) w]
  puts $file "FAIL $corner $level: missing inputs: $missing"
  close $file
  puts "FAIL: missing inputs: $missing"
  exit 2
}

# one corner a session, since several corners side by side shift each other's arrivals
foreach lib $::env(LIBS) {
  read_liberty $lib
}

proc read_parasitics {} {
  global level
  foreach {module spef} $::env(PARASITICS) {
    if {$module eq $level} {
      read_spef $spef
      continue
    }
    foreach instance [get_cells -quiet -filter "ref_name==$module" *] {
      read_spef -path [get_full_name $instance] $spef
    }
  }
}

# a partition alone from its routed database, as its views were written: no port drivers
if {$alone} {
  read_db $::env(DATABASE)
  set ::port_drivers 0
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set instances {}
} else {
  # the flat hierarchy: every level's netlist, each partition's wires at its own path
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $level
  read_parasitics

  # wires again after the constraints' port loads
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_parasitics

  set instances {}
  foreach {module spef} $::env(PARASITICS) {
    if {$module eq $level} {
      continue
    }
    set found [get_cells -quiet -filter "ref_name==$module" *]
    check [expr {[llength $found] > 0}] "$corner $level has an instance of $module"
    foreach instance $found {
      lappend instances [get_full_name $instance]
    }
  }
  set instances [lsort $instances]
}

proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex $pin 0]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc signed {value} {
  return [format %+.1f [expr {round($value * 10) / 10.0}]]
}

proc earliest {pins} {
  return [lindex [lsort -real -index 0 $pins] 0]
}

proc latest {pins} {
  return [lindex [lsort -real -index 0 $pins] end]
}

# clock arrival at every register and SRAM clock pin, midway between early and late
set groups [concat $level $instances]
foreach group $groups {
  set registers($group) {}
  set srams($group) {}
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group $level
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      set group $instance
      break
    }
  }
  set arrival [midway $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(SRAMS)} {
    lappend srams($group) [list $arrival $name]
  } else {
    lappend registers($group) [list $arrival $name]
  }
}

# report
set lines {}
set limit $::env(MEAN_LIMIT)
set tolerance $::env(VIEW_TOLERANCE)
set scope [expr {$alone ? "$level alone from its routed database" : "$level flat with every partition's routed netlist"}]
lappend lines "$scope at $corner, extracted wires, propagated clock"
lappend lines "arrival in ps: midway between the early and late rising edge at the clock pin"
lappend lines ""
lappend lines [format "%-16s %9s %5s %8s %8s %8s %8s %8s %9s %8s" group registers srams min mean max spread offset "clock pin" inside]

set reference ""
if {[llength $registers($level)] > 0} {
  set reference [mean $registers($level)]
}
foreach group $groups {
  set sinks [concat $registers($group) $srams($group)]
  check [expr {[llength $registers($group)] > 0}] "$corner $group has clocked registers"
  if {[llength $registers($group)] == 0} {
    lappend lines [format "%-16s %9d %5d" $group 0 [llength $srams($group)]]
    continue
  }
  set average [mean $registers($group)]
  set first [lindex [earliest $sinks] 0]
  set last [lindex [latest $sinks] 0]
  set offset "-"
  set pin_arrival "-"
  set inside "-"
  if {$group ne $level && $reference ne ""} {
    set offset [signed [expr {$average - $reference}]]
  }
  if {$group ne $level} {
    set pin_time [midway [get_pins $group/clk]]
    if {$pin_time ne ""} {
      set pin_arrival [format %.1f $pin_time]
      set inside [format %.1f [expr {$average - $pin_time}]]
    }
  }
  lappend lines [format "%-16s %9d %5d %8.1f %8.1f %8.1f %8.1f %8s %9s %8s" $group [llength $registers($group)] \
    [llength $srams($group)] $first $average $last [expr {$last - $first}] $offset $pin_arrival $inside]
}
lappend lines ""
lappend lines "min, max and spread count the SRAM clock pins, the mean counts the registers only, clock gates are no sinks"
if {[llength $instances] > 0} {
  lappend lines "offset: the group's mean less the mean of the $level registers, inside: the group's mean less its clock pin's arrival"
}

# worst pairs across the boundary: the latest sink of one side against the earliest of the other
if {[llength $instances] > 0 && $reference ne ""} {
  set own [concat $registers($level) $srams($level)]
  lassign [earliest $own] own_first own_first_name
  lassign [latest $own] own_last own_last_name
  lappend lines ""
  lappend lines "worst pairs against the $level registers"
  foreach group $instances {
    set sinks [concat $registers($group) $srams($group)]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [latest $sinks] last last_name
    lassign [earliest $sinks] first first_name
    lappend lines [format "  %-16s latest %7s  %s against %s" $group [signed [expr {$last - $own_first}]] $last_name $own_first_name]
    lappend lines [format "  %-16s earliest %5s  %s against %s" $group [signed [expr {$first - $own_last}]] $first_name $own_last_name]
  }
}

# the whole design, or the partition alone
set all_registers {}
set all_sinks {}
foreach group $groups {
  set all_registers [concat $all_registers $registers($group)]
  set all_sinks [concat $all_sinks $registers($group) $srams($group)]
}
if {[llength $all_registers] > 0} {
  lassign [earliest $all_sinks] first first_name
  lassign [latest $all_sinks] last last_name
  set insertion [mean $all_registers]
  lappend lines ""
  lappend lines [format "insertion delay %.1f ps (register mean), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $insertion $first $first_name $last $last_name]
  lappend lines [format "skew %.1f ps over %d registers and %d SRAM clock pins" [expr {$last - $first}] \
    [llength $all_registers] [expr {[llength $all_sinks] - [llength $all_registers]}]]
}

# checks
check [expr {[llength $unclocked] == 0}] "$corner $level every register and SRAM clock pin has an arrival ([llength $unclocked] without)"
foreach name [lrange $unclocked 0 9] {
  lappend lines "no arrival: $name"
}
if {!$alone && $reference ne ""} {
  foreach group $instances {
    if {[llength $registers($group)] == 0} {
      continue
    }
    set offset [expr {[mean $registers($group)] - $reference}]
    check [expr {abs($offset) <= $limit}] \
      "$corner $group register mean [signed $offset] ps from the $level registers' mean, limit $limit ps"
  }
}

# the mean arrival that the views' log claims
if {$alone && [llength $all_registers] > 0} {
  set file [open $::env(VIEW_LOG)]
  set text [read $file]
  close $file
  set pattern "views: $level at $corner, mean clock arrival (\[-0-9.\]+) ps"
  set found [regexp -line $pattern $text -> claimed]
  check $found "$corner $level view log $::env(VIEW_LOG) gives the mean clock arrival at $corner"
  if {$found} {
    set difference [expr {$claimed - $insertion}]
    lappend lines [format "view %s_%s claims %.1f ps, %s ps from the database" $level $corner $claimed [signed $difference]]
    check [expr {abs($difference) <= $tolerance}] \
      [format "%s %s alone %.1f ps against its view's %.1f ps, tolerance %s ps" $corner $level $insertion $claimed $tolerance]
  }
}

lappend lines ""
if {$alone} {
  lappend lines "the view's mean arrival must agree with the database within $tolerance ps, a small part of the $limit ps"
  lappend lines "that the top's tree allows between the levels, since an error in it moves the partition against the top"
} else {
  lappend lines "a partition's register mean may lie at most $limit ps from the $level registers' mean, half the skew limit of the clock tree"
}
lappend lines "" {*}$verdicts

set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures > 0}]
