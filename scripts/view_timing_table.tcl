foreach name {FOLDER CORNERS CONTEXTS PORT_GROUPS TOP_GROUPS TOLERANCE REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set untimed [expr {[info exists ::env(UNTIMED)] ? $::env(UNTIMED) : {}}]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# the groups that each side must time: setup at the first corner, hold at every corner
source $::env(PORT_GROUPS)
set expected {}
foreach corner $::env(CORNERS) {
  set checks [expr {$corner eq [lindex $::env(CORNERS) 0] ? {setup hold} : {hold}}]
  foreach {context module} $::env(CONTEXTS) {
    foreach {group direction patterns} [dict get $port_groups $module] {
      if {$group ne "none"} {
        foreach check $checks {
          lappend expected [list $corner $check $context $group $direction views]
        }
      }
    }
  }
  foreach {group direction patterns} $::env(TOP_GROUPS) {
    foreach check $checks {
      lappend expected [list $corner $check top $group $direction parent]
    }
  }
}

# session results: one line a group, closed by an END line
proc read_result {side corner} {
  set name $::env(FOLDER)/${side}_$corner.txt
  set found {}
  if {![file readable $name]} {
    fail "$side $corner: no result ($name)"
    return $found
  }
  set file [open $name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "END $side $corner"} {
    fail "$side $corner: the session stopped before its end ([file rootname $name].log)"
  }
  foreach line [lrange $lines 0 end-1] {
    if {[catch {llength $line} count] || $count != 9 || [lindex $line 0] ne $side || [lindex $line 1] ne $corner
        || ![regexp {^(-?[0-9]+\.[0-9]|none)$} [lindex $line 6]]} {
      fail "$side $corner: unparsed line: $line"
      continue
    }
    lassign $line - - context group direction check slack start end
    dict set found [list $corner $check $context $group $direction] [list $slack $start $end]
  }
  return $found
}

set results {}
foreach corner $::env(CORNERS) {
  foreach side {flat views parent} {
    dict set results $side [dict merge [expr {[dict exists $results $side] ? [dict get $results $side] : {}}] [read_result $side $corner]]
  }
}

# view against flat: a view that claims more slack than flat timing by more than the tolerance fails
set rows {}
set worst ""
foreach item $expected {
  set key [lrange $item 0 4]
  set side [lindex $item 5]
  set values {}
  foreach from [list flat $side] {
    if {![dict exists $results $from $key]} {
      fail "[join $key] missing from the $from result"
      lappend values missing
    } else {
      lappend values [lindex [dict get $results $from $key] 0]
    }
  }
  lassign $values flat view
  set difference -
  if {[string is double -strict $flat] && [string is double -strict $view]} {
    set difference [format %+.1f [expr {$view - $flat}]]
    if {$difference > $::env(TOLERANCE)} {
      fail "[join $key]: view $view ps against flat $flat ps, $difference ps optimistic"
    }
    if {$worst eq "" || $difference > [lindex $worst 0]} {
      set worst [list $difference [join $key]]
    }
  } elseif {$flat eq "none" && $view eq "none"} {
    if {[join $key] ni $untimed} {
      fail "[join $key]: no path on either side"
    }
  } elseif {"missing" ni $values} {
    fail "[join $key]: view $view against flat $flat"
  }
  set path [expr {[dict exists $results flat $key] ? [join [lrange [dict get $results flat $key] 1 2] " -> "] : "-"}]
  lappend rows [format "%-3s %-5s %-8s %-8s %-6s %9s %9s %7s  %s" {*}$key $flat $view $difference $path]
}
foreach key $untimed {
  if {[lsearch -exact [lmap item $expected {join [lrange $item 0 4]}] $key] < 0} {
    fail "$key is listed as untimed but is no group"
  }
}

set file [open $::env(REPORT) w]
puts $file "Worst slack in ps of each port group, through the partitions' timing views in the top's netlist and"
puts $file "through the top's own view in a parent, against flat timing of every level's netlist and wires."
puts $file "Port delays count from the clock edge at the clk port, which has no driver, on both sides. Against"
puts $file "that edge port paths read differently from sign-off, which counts from the mean register arrival."
puts $file ""
puts $file [format "%-3s %-5s %-8s %-8s %-6s %9s %9s %7s  %s" cor check context group dir flat view view-flat "flat path"]
puts $file [join $rows \n]
puts $file ""
if {$worst ne ""} {
  puts $file "most optimistic view: [lindex $worst 0] ps at [lindex $worst 1] (tolerance $::env(TOLERANCE) ps)"
}
foreach message $failures {
  puts $file "FAIL $message"
}
puts $file [expr {[llength $failures] ? "view timing: FAIL ([llength $failures] failures)" : "view timing: PASS ([llength $rows] groups)"}]
close $file
set file [open $::env(REPORT)]
puts -nonewline [read $file]
close $file
exit [expr {[llength $failures] > 0}]
