# inputs
foreach name {LEVEL NETLIST SPEF SDC LIBS PORT_GROUPS REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBS) $::env(PORT_GROUPS)] {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 2
  }
}

# the partition alone with its own constraints, at the slow corner
define_corners SS
foreach lib $::env(LIBS) {
  read_liberty -corner SS $lib
}
read_verilog $::env(NETLIST)
set level $::env(LEVEL)
link_design $level
read_spef -corner SS $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(SPEF)
source $::env(PORT_GROUPS)
if {![dict exists $port_groups $level]} {
  puts "FAIL: $::env(PORT_GROUPS) has no groups of $level"
  exit 2
}

# worst path of each group: from its inputs, or to its outputs
set lines [list [format "%-8s %-8s %-7s %10s  %s" level group dir slack_ps "start -> end"]]
foreach {group direction patterns} [dict get $port_groups $level] {
  if {$group eq "none"} {
    continue
  }
  set ports {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    puts "FAIL: group $group ($direction) matches no port"
    exit 1
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    lappend lines [format "%-8s %-8s %-7s %10s  %s" $level $group $direction none -]
    continue
  }
  lappend lines [format "%-8s %-8s %-7s %10.1f  %s -> %s" $level $group $direction [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
