# inputs
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach name {TOP NETLISTS PARASITICS MODES CORNERS REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set inputs $::env(NETLISTS)
foreach {module spef} $::env(PARASITICS) {
  lappend inputs $spef
}
foreach {mode sdc} $::env(MODES) {
  lappend inputs $sdc
}
foreach corner $::env(CORNERS) {
  if {![info exists ::env(LIBS_$corner)]} {
    puts "FAIL: no libraries for corner $corner"
    exit 2
  }
  set inputs [concat $inputs $::env(LIBS_$corner)]
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: missing inputs: $missing"
  exit 2
}

# libraries by corner; the partitions enter as netlists, not as their timing views
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}

# only fill, decap and tap cells may stay empty, since they have no timing
proc check_cells {} {
  set unknown {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      dict incr unknown $master
    }
  }
  dict for {master count} $unknown {
    fail "$count instances of $master have no timing model"
  }
}

# extracted wires of the top, and of each partition at its own path
proc read_parasitics {} {
  global top
  set read 0
  foreach {module spef} $::env(PARASITICS) {
    if {$module eq $top} {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
      incr read
      continue
    }
    set instances [get_cells -quiet -filter "ref_name==$module" *]
    if {[llength $instances] == 0} {
      fail "no instance of $module in $top"
    }
    foreach instance $instances {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner -path [get_full_name $instance] $spef
      }
      incr read
    }
  }
  return $read
}

proc path_line {mode corner check context kind path} {
  if {$path eq ""} {
    fail "$mode $corner $check $context $kind: no path"
    return [format "%-6s %-3s %-5s %-8s %-7s %10s  %s" $mode $corner $check $context $kind none -]
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$slack < 0} {
    fail "$mode $corner $check $context $kind: $slack ps from $start to $end"
  }
  return [format "%-6s %-3s %-5s %-8s %-7s %10.1f  %s -> %s" $mode $corner $check $context $kind $slack $start $end]
}

# the worst over every path group: clock, asynchronous and bounded paths
proc worst_path {check corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# setup at the slow corner, hold at every corner
set top $::env(TOP)
set checks {}
foreach corner $::env(CORNERS) {
  if {$corner eq [lindex $::env(CORNERS) 0]} {
    lappend checks $corner max
  }
  lappend checks $corner min
}

set lines {}
foreach {mode sdc} $::env(MODES) {
  link_design -hier $top
  if {$mode eq [lindex $::env(MODES) 0]} {
    check_cells
  }
  set parasitic_count [read_parasitics]

  # port budgets count from the mean arrival of the built tree, so the wires are read again after the loads
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
  puts "flat timing: mode $mode, [llength [get_cells -hierarchical *]] cells, $parasitic_count parasitic files"

  set contexts {}
  foreach {module spef} $::env(PARASITICS) {
    if {$module ne $top} {
      foreach instance [get_cells -quiet -filter "ref_name==$module" *] {
        lappend contexts [get_full_name $instance]
      }
    }
  }

  foreach {corner check} $checks {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    lappend lines [path_line $mode $corner $name all worst [worst_path $check $corner]]
    foreach context [lsort $contexts] {
      set inputs [get_pins -filter "direction==input" $context/*]
      set outputs [get_pins -filter "direction==output" $context/*]
      set cells [get_cells $context/*]
      lappend lines [path_line $mode $corner $name $context into [worst_path $check $corner -through $inputs]]
      lappend lines [path_line $mode $corner $name $context out [worst_path $check $corner -through $outputs]]
      lappend lines [path_line $mode $corner $name $context inside [worst_path $check $corner -from $cells -to $cells]]
    }
  }
}

# report: one line a context, the failures last
set file [open $::env(REPORT) w]
puts $file [format "%-6s %-3s %-5s %-8s %-7s %10s  %s" mode cor check context path slack_ps "start -> end"]
foreach line $lines {
  puts $file $line
}
foreach message $failures {
  puts $file "FAIL: $message"
}
puts $file [expr {[llength $failures] ? "flat timing: [llength $failures] failures" : "flat timing: every slack met"}]
close $file
puts [exec cat $::env(REPORT)]
exit [expr {[llength $failures] > 0}]
