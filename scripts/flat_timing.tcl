# inputs
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach name {TOP NETLISTS PARASITICS MODES CORNERS REPORT TAG_SRAM TAG_REGISTERS SRAM_DERATE} {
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

# the boundary of every context in mode func, each into and out of it
set boundary_checks {SS setup SS hold FF hold}
foreach {corner name} $boundary_checks {
  if {$corner ni $::env(CORNERS)} {
    puts "FAIL: no corner $corner, which the boundary $name needs"
    exit 2
  }
}
set boundary {}

# the SRAMs' timing view is typical only, so their paths take the derate of the bank's constraints
proc tag_compare_lines {mode corner contexts} {
  global boundary
  set sram_cells [get_lib_cells -quiet */$::env(TAG_SRAM)]
  if {[llength $sram_cells] == 0} {
    fail "$mode $corner: no timing model of $::env(TAG_SRAM)"
    return {}
  }
  set_timing_derate -early -cell_delay [expr {1.0 - $::env(SRAM_DERATE)}] $sram_cells
  set_timing_derate -late -cell_delay [expr {1.0 + $::env(SRAM_DERATE)}] $sram_cells
  set lines {}
  set banks 0
  foreach context $contexts {
    set srams [get_cells -quiet -filter "ref_name==$::env(TAG_SRAM)" $context/*]
    if {[llength $srams] == 0} {
      continue
    }
    incr banks
    set read_data [get_pins -filter "direction==output" -of_objects $srams]
    set capture {}
    foreach pattern $::env(TAG_REGISTERS) {
      set capture [concat $capture [get_cells -quiet $context/$pattern]]
    }
    if {[llength $capture] == 0} {
      fail "$mode $corner $context: no register matches $::env(TAG_REGISTERS)"
      continue
    }
    set path [worst_path max $corner -through $read_data -to $capture]
    lappend lines "[path_line $mode $corner setup $context tag $path]  (estimate)"
    dict set boundary $context tag [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  if {$banks == 0} {
    fail "$mode $corner: no context holds $::env(TAG_SRAM)"
  }
  unset_timing_derate
  return $lines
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
      foreach {kind path} [list into [worst_path $check $corner -through $inputs] out [worst_path $check $corner -through $outputs]] {
        lappend lines [path_line $mode $corner $name $context $kind $path]
        if {$mode eq "func" && $path ne ""} {
          dict set boundary $context "$corner $name $kind" [get_property $path slack]
        }
      }
      lappend lines [path_line $mode $corner $name $context inside [worst_path $check $corner -from $cells -to $cells]]
    }
  }

  # read data of each bank's SRAMs through tag compare and hit select, last, since it changes the derates
  if {$mode eq "func"} {
    set lines [concat $lines [tag_compare_lines $mode [lindex $::env(CORNERS) 0] [lsort $contexts]]]
  }
}

# boundary table of mode func: a missing path fails
set table {}
set columns {}
foreach {corner name} $boundary_checks {
  lappend columns "$name $corner into" "$name $corner out"
}
lappend table [format "%-8s %12s %12s %12s %12s %12s %12s %10s" context {*}$columns tag]
foreach context [lsort [dict keys $boundary]] {
  set values {}
  foreach {corner name} $boundary_checks {
    foreach kind {into out} {
      if {[dict exists $boundary $context "$corner $name $kind"]} {
        lappend values [format %.1f [dict get $boundary $context "$corner $name $kind"]]
      } else {
        fail "func $corner $name $context $kind: missing from the boundary table"
        lappend values none
      }
    }
  }
  set tag [expr {[dict exists $boundary $context tag] ? [dict get $boundary $context tag] : "-"}]
  lappend table [format "%-8s %12s %12s %12s %12s %12s %12s %10s" $context {*}$values $tag]
}
if {[dict size $boundary] == 0} {
  fail "no boundary path in mode func"
}

# report: one line a context, the failures last
set file [open $::env(REPORT) w]
puts $file [format "%-6s %-3s %-5s %-8s %-7s %10s  %s" mode cor check context path slack_ps "start -> end"]
foreach line $lines {
  puts $file $line
}
puts $file ""
puts $file "boundary slack in ps, mode func; tag: SRAM read data through tag compare and hit select, an estimate on the"
puts $file "typical SRAM view with the SRAM derate of $::env(SRAM_DERATE)"
foreach line $table {
  puts $file $line
}
puts $file ""
foreach message $failures {
  puts $file "FAIL: $message"
}
puts $file [expr {[llength $failures] ? "flat timing: [llength $failures] failures" : "flat timing: every slack met"}]
close $file
puts [exec cat $::env(REPORT)]
exit [expr {[llength $failures] > 0}]
