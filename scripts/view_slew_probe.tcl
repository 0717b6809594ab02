# A measurement, not a check: the setup constraint of one partition input, as the routed partition
# gives it with every fan-in's slew merged at each pin (graph-based, as flat timing and sign-off
# time it) and with only the path's own slews (the arcs of the other inputs of each cell on the
# path turned off), against the value of the partition's timing view at the same slews.
# The constraint counts from the clk port, as the view's does: data delay from the port less the
# clock's delay to the capturing register, plus its setup time, without uncertainty.
#
# inputs: the stage environment of the level (flow/load.tcl), CORNER, SPEF, VIEW (the level's
# timing view of CORNER), PORT, SLEWS (input slews in ps) and REPORT
source $::env(FLOW_DIR)/load.tcl
foreach name {CORNER SPEF VIEW PORT SLEWS REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [list $results/final.odb $::env(SPEF) $::env(VIEW)] {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 2
  }
}
set port $::env(PORT)

read_db $results/final.odb
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[llength [get_ports -quiet $port]] != 1} {
  puts "FAIL: no port $port"
  exit 2
}
# the data leave the port at the clock's edge; no uncertainty, which the view leaves to its parent
set_input_delay 0 -clock clk [get_ports $port]
set_clock_uncertainty -setup 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# the setup constraint of the worst rising path from the port, and the path's pins
proc constraint {} {
  global port period
  set path [find_timing_paths -path_delay max -rise_from [get_ports $port] -group_path_count 1]
  if {$path eq ""} {
    puts "FAIL: no timed path from $port"
    exit 2
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set value [expr {[get_property $path arrival] - $start - ([get_property $path required] - $period)}]
  list $value [lmap point $points {get_full_name [get_property $point pin]}] [get_full_name [get_property $path endpoint]]
}

# a view's table: setup_rising, rise_constraint of PORT, at a clock slew of 0 and data slew s
proc view_value {view s} {
  global port
  set file [open $view]
  set text [read $file]
  close $file
  set at [string first "pin(\"$port\")" $text]
  if {$at < 0} {
    puts "FAIL: no pin $port in $view"
    exit 2
  }
  set pin [string range $text $at [expr {$at + 20000}]]
  if {![regexp {timing_type : setup_rising;\s*rise_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\);} $pin -> template values]} {
    puts "FAIL: no setup_rising rise_constraint for $port in $view"
    exit 2
  }
  if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $text -> body]
      || ![regexp {variable_1 : related_pin_transition;} $body]
      || ![regexp {index_2\("([^"]*)"\)} $body -> index]} {
    puts "FAIL: template $template of $view is not (clock slew, data slew)"
    exit 2
  }
  set rows [regexp -all -inline {"[^"]*"} $values]
  set row [split [string trim [lindex $rows 0] {"}] ,]
  set index [split $index ,]
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    if {$s >= $x0 && $s <= $x1} {
      set y0 [lindex $row $i]
      set y1 [lindex $row [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($s - $x0) / ($x1 - $x0)}]
    }
  }
  puts "FAIL: slew $s lies outside the table of $view"
  exit 2
}

set slews $::env(SLEWS)
set side_view [file rootname $::env(REPORT)]_side_off.lib

# graph-based, every arc on
set graph {}
set endpoint ""
foreach s $slews {
  set_input_transition $s [get_ports $port]
  lassign [constraint] value pins end
  if {$endpoint eq ""} {
    set endpoint $end
    set path_pins $pins
  } elseif {$end ne $endpoint} {
    puts "FAIL: at slew $s the worst path ends at $end, not $endpoint"
    exit 2
  }
  lappend graph $value
}

# turn off every other input of each cell on the worst path, so that only the path's slews remain
set disabled {}
foreach name [lrange $path_pins 1 end-1] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
    set other_name [get_full_name $other]
    if {$other_name ni $path_pins && $other_name ni $disabled} {
      set_disable_timing $other
      lappend disabled $other_name
    }
  }
}
set path {}
foreach s $slews {
  set_input_transition $s [get_ports $port]
  lassign [constraint] value pins end
  if {$end ne $endpoint} {
    puts "FAIL: with the side arcs off the worst path ends at $end, not $endpoint"
    exit 2
  }
  lappend path $value
}

# the same view writer on this session's timing with the side arcs off, from the constraints as the
# views are written (no input delay or transition of the probe's own)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name probe $side_view

# the side arcs on again, and every arc of the worst path that runs from one output pin of a cell
# to another (a full adder's carry to its sum) turned off
foreach name $disabled {
  unset_disable_timing [get_pins $name]
}
set_input_delay 0 -clock clk [get_ports $port]
set_clock_uncertainty -setup 0 [get_clocks clk]
set inner_arcs {}
foreach from [lrange $path_pins 0 end-1] to [lrange $path_pins 1 end] {
  set from_pin [get_pins -quiet $from]
  set to_pin [get_pins -quiet $to]
  if {$from_pin eq "" || $to_pin eq "" || [get_property $from_pin direction] ne "output"
      || [get_property $to_pin direction] ne "output"} {
    continue
  }
  set instance [get_cells -of_objects $from_pin]
  if {[get_full_name $instance] ne [get_full_name [get_cells -of_objects $to_pin]]} {
    continue
  }
  set_disable_timing -from [get_property $from_pin lib_pin_name] -to [get_property $to_pin lib_pin_name] $instance
  lappend inner_arcs "$from -> $to"
}
set inner {}
foreach s $slews {
  set_input_transition $s [get_ports $port]
  lassign [constraint] value pins end
  lappend inner $value
}

set lines [list "Setup constraint in ps of $port at $::env(CORNER), from the clk port (clock slew 0), rising data;" \
  "graph: merged slews; path: the path's own slews; view: the committed view; side off: a view written with the side arcs off;" \
  "no out-out: graph with the path's arcs from one output pin to another turned off" \
  [format "%-6s %8s %8s %8s %9s %10s %10s %10s %10s %10s" slew graph path view "side off" "no out-out" graph-path view-graph "view drop" view-no]]
foreach s $slews g $graph p $path i $inner {
  set view [view_value $::env(VIEW) $s]
  set side [view_value $side_view $s]
  lappend lines [format "%-6s %8.1f %8.1f %8.1f %9.1f %10.1f %+10.1f %+10.1f %+10.1f %+10.1f" $s $g $p $view $side $i \
    [expr {$g - $p}] [expr {$view - $g}] [expr {$view - $side}] [expr {$view - $i}]]
}
lappend lines "endpoint $endpoint, [llength $disabled] side inputs turned off"
lappend lines "output-to-output arcs on the path: [expr {[llength $inner_arcs] ? [join $inner_arcs {, }] : {none}}]"
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
