# inputs
foreach name {SIDE CORNER CHECKS TOP LIBS NETLISTS SDC DRIVER PORT_GROUPS RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set side $::env(SIDE)
set corner $::env(CORNER)
set top $::env(TOP)
set netlists $::env(NETLISTS)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : {}}]
set inputs [concat $::env(LIBS) $netlists $::env(SDC) $::env(PORT_GROUPS)]
foreach {module spef} $parasitics {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 2
  }
}
file delete $::env(RESULT)

# one corner a session
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

# a parent that holds the top as one cell of its view, with the top's ports
set design $top
if {[info exists ::env(PARENT)] && $::env(PARENT)} {
  set file [open [lindex $netlists 0]]
  set text [read $file]
  close $file
  if {![regexp "\nmodule $top \\((.*?)\nendmodule" "\n$text" -> body]} {
    puts "FAIL: no module $top in [lindex $netlists 0]"
    exit 2
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $body]
  set ports [lmap declaration $declarations {lindex [string trimright $declaration ";"] end}]
  set design ${top}_parent
  set netlists [file rootname $::env(RESULT)].v
  set file [open $netlists w]
  puts $file "module $design ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top u_slice ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $file "endmodule"
  close $file
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $design

# only fill, decap and tap cells may stay without timing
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
if {[dict size $unknown] > 0} {
  puts "FAIL: cells without a timing model: $unknown"
  exit 2
}

# extracted wires of the top, and of each partition at its own path
proc read_parasitics {} {
  global parasitics corner top
  foreach {module spef} $parasitics {
    if {$module eq $top} {
      read_spef -corner $corner $spef
      continue
    }
    set instances [get_cells -quiet -filter "ref_name==$module" *]
    if {[llength $instances] == 0} {
      puts "FAIL: no instance of $module"
      exit 2
    }
    foreach instance $instances {
      read_spef -corner $corner -path [get_full_name $instance] $spef
    }
  }
}
read_parasitics

# Port delays count from the clock edge at the clk port, not from the mean register arrival,
# since the registers that the mean counts differ between the sides. The clk port gets no driver,
# because a parent's ideal clock reaches that pin and the views were written without one.
set ::clock_tree_built 0
set ::port_drivers 0
read_sdc $::env(SDC)
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_driving_cell -lib_cell $::env(DRIVER) -pin Y [get_ports $data_inputs]
set_propagated_clock [all_clocks]
read_parasitics
puts "view timing: $side at $corner, [llength [get_cells -hierarchical *]] cells"

# the worst over every path group
proc worst_path {check args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc result_line {context group direction check path} {
  global side corner
  set name [dict get {max setup min hold} $check]
  if {$path eq ""} {
    return [list $side $corner $context $group $direction $name none - -]
  }
  list $side $corner $context $group $direction $name [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set lines {}

# partition port groups, through the pins of each context
source $::env(PORT_GROUPS)
if {[info exists ::env(CONTEXTS)]} {
  foreach {context module} $::env(CONTEXTS) {
    if {[llength [get_cells -quiet $context]] != 1} {
      puts "FAIL: no instance $context"
      exit 2
    }
    foreach {group direction patterns} [dict get $port_groups $module] {
      if {$group eq "none"} {
        continue
      }
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $context/$pattern] {
          if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
          }
        }
      }
      if {[llength $pins] == 0} {
        puts "FAIL: $context $group ($direction) matches no pin"
        exit 2
      }
      foreach check $::env(CHECKS) {
        lappend lines [result_line $context $group $direction $check [worst_path $check -through $pins]]
      }
    }
  }
}

# the top's port groups, from its inputs and to its outputs
if {[info exists ::env(TOP_GROUPS)]} {
  foreach {group direction patterns} $::env(TOP_GROUPS) {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
    if {[llength $ports] == 0} {
      puts "FAIL: top $group ($direction) matches no port"
      exit 2
    }
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check $::env(CHECKS) {
      lappend lines [result_line top $group $direction $check [worst_path $check $from_or_to $ports]]
    }
  }
}

# a session that stops early leaves no END line
set file [open $::env(RESULT) w]
puts $file [join $lines \n]
puts $file "END $side $corner"
close $file
puts "view timing: $side at $corner, [llength $lines] groups"
