# inputs
foreach name {TOP NETLISTS PARASITICS SDC LIBS REPORT PORT_GROUPS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set missing {}
foreach file [concat $::env(NETLISTS) $::env(SDC) $::env(LIBS) $::env(PORT_GROUPS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach {module spef} $::env(PARASITICS) {
  if {![file readable $spef]} {
    lappend missing $spef
  }
}
if {[llength $missing] > 0} {
  puts "FAIL: missing inputs: $missing"
  exit 2
}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# the slow corner only: budgets are setup budgets
define_corners SS
foreach lib $::env(LIBS) {
  read_liberty -corner SS $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
set top $::env(TOP)
link_design -hier $top

proc read_parasitics {} {
  foreach {module spef} $::env(PARASITICS) {
    if {$module eq $::top} {
      read_spef -corner SS $spef
      continue
    }
    foreach instance [get_cells -quiet -filter "ref_name==$module" *] {
      read_spef -corner SS -path [get_full_name $instance] $spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics
set period [get_property [lindex [all_clocks] 0] period]
set uncertainty 35.0

# port groups by module: name, direction, port patterns
source $::env(PORT_GROUPS)

# each group's budget from the partition's functional constraints: the -max delay of the
# set_input_delay or set_output_delay whose port list is the group's
proc sdc_budgets {path} {
  set budgets {}
  set lists {}
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]$} $line -> name patterns]} {
      dict set lists $name $patterns
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -max ([0-9.]+) (.*)$} $line -> direction value target]} {
      if {[regexp {^\[get_ports \{?([^\}\]]*)\}?\]$} $target -> patterns]} {
      } elseif {[regexp {^\$(\w+)$} $target -> name] && [dict exists $lists $name]} {
        set patterns [dict get $lists $name]
      } else {
        fail "$path: unparsed delay target in: $line"
        continue
      }
      dict set budgets [list $direction [lsort $patterns]] $value
    }
  }
  close $file
  return $budgets
}

proc group_of {module port direction} {
  foreach {name group_direction patterns} [dict get $::port_groups $module] {
    if {$group_direction ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $name
      }
    }
  }
  return ""
}

# the budgets count from the mean clock arrival at a level's own registers, midway between early and late
proc register_mean {context} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $context/* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "$context has no clocked register"
    return 0.0
  }
  return [expr {$total / $count}]
}

# the leaf pins on the net inside the partition's edge, which carries the port's name: the loads
# of an input, the driver of an output
proc inside_pins {pin context direction} {
  set found {}
  foreach net [get_nets -quiet [get_full_name $pin]] {
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[string match $context/*/* [get_full_name $leaf]] && [get_property $leaf direction] eq $direction} {
        lappend found $leaf
      }
    }
  }
  return $found
}

# the worst arrival and the matching required time over both edges of the leaf pins
proc edge_times {leaves} {
  set arrival ""
  set required ""
  foreach leaf $leaves {
    foreach edge {rise fall} {
      set time [get_property $leaf arrival_max_$edge]
      set slack [get_property $leaf slack_max_$edge]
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
  }
  return [list $arrival $required]
}

# every pin of every partition instance: the equivalent port delay that the flat layout gives
set rows {}
set contexts {}
foreach module [dict keys $port_groups] {
  foreach instance [get_cells -quiet -filter "ref_name==$module" *] {
    lappend contexts [list [get_full_name $instance] $module]
  }
}
if {[llength $contexts] == 0} {
  fail "no partition instance in $top"
}
set means {}
foreach context_module [lsort -index 0 $contexts] {
  lassign $context_module context module
  set mean [register_mean $context]
  dict set means $context $mean
  foreach pin [get_pins $context/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} {
      set port [lindex [split [get_full_name $pin] /] end]
    }
    set direction [get_property $pin direction]
    set group [group_of $module $port $direction]
    if {$group eq "none"} {
      continue
    }
    if {$group eq ""} {
      fail "$context/$port ($direction) is in no port group"
      continue
    }
    set leaves [inside_pins $pin $context [expr {$direction eq "input" ? "input" : "output"}]]
    if {[llength $leaves] == 0} {
      lappend rows [list $module $group $context $port $direction - - -]
      continue
    }
    lassign [edge_times $leaves] arrival required
    if {$arrival eq ""} {
      lappend rows [list $module $group $context $port $direction - - -]
      continue
    }
    set slack [expr {$required - $arrival}]
    if {$direction eq "input"} {
      set delay [expr {$arrival - $mean}]
    } else {
      set delay [expr {$period + $mean - $uncertainty - $required}]
    }
    lappend rows [list $module $group $context $port $direction $arrival $delay $slack]
  }
}

# every pin against its group's budget
set budget_of {}
foreach module [dict keys $port_groups] {
  set budget_dir [expr {[info exists ::env(BUDGET_DIR)] ? $::env(BUDGET_DIR) : [file dirname $::env(SDC)]}]
  set sdc [file join $budget_dir ${module}_func.sdc]
  if {![file readable $sdc]} {
    fail "missing constraints $sdc"
    continue
  }
  set budgets [sdc_budgets $sdc]
  # scan data is captured in mode shift only, and the top bounds it by the shift period there, so
  # the functional budgets of the scan groups are not held against this functional run
  foreach {name direction patterns} [dict get $port_groups $module] {
    if {$name in {none scan}} {
      continue
    }
    set key [list $direction [lsort $patterns]]
    if {![dict exists $budgets $key]} {
      fail "$module $name $direction: no budget in $sdc"
      continue
    }
    dict set budget_of [list $module $name $direction] [dict get $budgets $key]
  }
}
set over 0
foreach row $rows {
  lassign $row module group context port direction arrival delay slack
  if {$delay eq "-" || ![dict exists $budget_of [list $module $group $direction]]} {
    continue
  }
  set budget [dict get $budget_of [list $module $group $direction]]
  if {$delay > $budget} {
    incr over
    fail [format "%s %s %s (%s) needs %.1f ps outside, over its budget of %s ps" $module $context $port $direction $delay $budget]
  }
}

# per pin, then the worst of each group over every context
set file [open $::env(REPORT) w]
puts $file "flat layout at SS, mode func: equivalent port delay = arrival at the edge less the partition's register mean (inputs),"
puts $file "or period plus the register mean less setup uncertainty less the required time at the edge (outputs); in ps"
puts $file ""
puts $file [format "%-10s %-16s %8s" context module "reg mean"]
dict for {context mean} $means {
  puts $file [format "%-10s %-16s %8.1f" $context [lindex [lsearch -inline -index 0 $contexts $context] 1] $mean]
}
puts $file ""
puts $file [format "%-8s %-18s %-6s %7s %10s %-10s %-24s %10s %-10s %-24s %6s" module group dir budget "delay" context "at pin" "slack" context "at pin" paths]
set summary {}
foreach row $rows {
  lassign $row module group context port direction arrival delay slack
  set key [list $module $group $direction]
  if {![dict exists $summary $key]} {
    dict set summary $key [list -1e30 - - 1e30 - - 0 0]
  }
  lassign [dict get $summary $key] worst_delay delay_context delay_port worst_slack slack_context slack_port paths pins
  incr pins
  if {$delay ne "-"} {
    incr paths
    if {$delay > $worst_delay} {
      lassign [list $delay $context $port] worst_delay delay_context delay_port
    }
    if {$slack < $worst_slack} {
      lassign [list $slack $context $port] worst_slack slack_context slack_port
    }
  }
  dict set summary $key [list $worst_delay $delay_context $delay_port $worst_slack $slack_context $slack_port $paths $pins]
}
dict for {key values} $summary {
  lassign $key module group direction
  lassign $values worst_delay delay_context delay_port worst_slack slack_context slack_port paths pins
  set budget [expr {[dict exists $budget_of $key] ? [dict get $budget_of $key] : "-"}]
  if {$paths == 0} {
    puts $file [format "%-8s %-18s %-6s %7s %10s %-10s %-24s %10s %-10s %-24s %6s" $module $group $direction $budget - - - - - - "0/$pins"]
    continue
  }
  puts $file [format "%-8s %-18s %-6s %7s %10.1f %-10s %-24s %10.1f %-10s %-24s %6s" $module $group $direction $budget \
    $worst_delay $delay_context $delay_port $worst_slack $slack_context $slack_port "$paths/$pins"]
}
puts $file ""
puts $file "per pin: module group context port direction arrival_at_edge equivalent_delay slack"
foreach row $rows {
  puts $file [join $row " "]
}
if {$failures > 0} {
  puts $file "port budget report: $failures failures, $over pins over their budgets"
} else {
  puts $file "port budget report: [llength $rows] pins measured, every one within its group's budget"
}
close $file
exit [expr {$failures > 0}]
