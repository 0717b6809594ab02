set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)

# routed netlist and its wires at every corner loaded
foreach lef [concat $::env(TECH_LEF) $::env(LEFS)] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $level

# The SPEF is read once for every corner, because a SPEF read without a corner annotates only
# the first. It is read again after the constraints because the timer keeps the wire models it
# reduced when the SDC asked for clock arrivals.
proc read_wires {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_wires

# early and late clock arrival at a register's clock pin, in ps
proc arrival {pin clock corner} {
  tee -quiet -variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return {}
  }
  list $early $late
}

# build constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires

# worst setup at SS and hold at FF of each port group, in ps
if {[info exists ::env(FIGURES)]} {
  source $::env(PORT_GROUPS)
  dict set port_groups betelgeuse_dir {
    west input {req0_valid req0_data* req1_valid req1_data* rsp0_credit rsp1_credit}
    west output {req0_credit req1_credit rsp0_valid rsp0_data* rsp1_valid rsp1_data*}
    south input {snp_credit ack_valid ack_data*}
    south output {snp_valid snp_data* ack_credit}
    notch output {mh_valid mh_data*}
    reset input {rst_n}
    scan input {scan_en scan_in*}
    scan output {scan_out*}
  }
  set lines {}
  foreach {group direction patterns} [dict get $port_groups $level] {
    if {$group eq "none"} {
      continue
    }
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      error "port group $group ($direction) of $level matches no port"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check corner delay} {setup SS max hold FF min} {
      if {$corner in $corners} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay -scenes $corner -group_path_count 1] 0]
        set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
        lappend lines [list $check $corner $group $direction $patterns $slack]
      }
    }
  }
  set file [open $::env(FIGURES) w]
  puts $file [join $lines \n]
  close $file

  # the pin that at_mean_arrival takes at this corner alone, as in sign-off
  set pin [lindex [at_mean_arrival clk] 3]
  set file [open $::env(PIN) w]
  puts $file [list $corners [get_full_name $pin] {*}[arrival $pin clk $corners]]
  close $file
}
if {![info exists ::env(OUT)]} {
  exit
}

# Sign-off reads the constraints once per corner, and at_mean_arrival then takes the register nearest the
# mean at that corner, a different one at each. The hand-off names one pin for every corner. Setup
# counts from the reference pin's late arrival and hold from its early one, so the pin taken is the
# register whose late arrival at SS and early arrival at FF come nearest those of at_mean_arrival's pins
# at SS alone and at FF alone. Port setup at SS and hold at FF then stay those of sign-off.
set targets {}
foreach file $::env(PINS) {
  set handle [open $file]
  lassign [read $handle] corner name early late
  close $handle
  dict set targets $corner [expr {$corner eq "SS" ? $late : $early}]
}
set best {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set gap 0
  dict for {corner time} $targets {
    set times [arrival $pin clk $corner]
    if {$times eq ""} {
      set gap inf
      break
    }
    set time_here [lindex $times [expr {$corner eq "SS" ? 1 : 0}]]
    set gap [expr {max($gap, abs($time - $time_here))}]
  }
  if {$gap ne "inf" && ($best eq "" || $gap < [lindex $best 0])} {
    set best [list $gap $pin]
  }
}
if {$best eq ""} {
  error "no register clock pin of $level to refer the port delays to"
}
lassign $best gap pin
set name [get_full_name $pin]

set file [open $::env(SDC)]
set text [read $file]
close $file
set commands {}
set command ""
foreach line [split [string trimright $text \n] \n] {
  append command $line
  if {[info complete $command]} {
    lappend commands $command
    set command ""
  } else {
    append command \n
  }
}

set lines {}
set resolved {}
foreach command $commands {
  if {[regexp {^source\s+\S*/sdc\.tcl$} $command]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival clk\]$} $command -> variable]} {
    dict set resolved "{*}\$$variable" "-clock clk -reference_pin \[get_pins {$name}\]"
    lappend lines "# Port delays count from the clock pin below. Read once per corner, as in sign-off, the" \
      "# build constraints take the register nearest the mean register clock arrival at that corner." \
      "# This pin's late arrival at SS and early arrival at FF, which port setup and hold count from," \
      "# are within [format %.1f $gap] ps of theirs. Arrivals midway between early and late on the routed" \
      "# netlist and SPEF, clock propagated, in ps:" \
      "#   corner  mean arrival  pin arrival"
    foreach corner $corners {
      lassign [arrival $pin clk $corner] early late
      lappend lines [format "#   %-6s  %12.1f  %11.1f" $corner [mean_clock_arrival clk $corner] [expr {($early + $late) / 2}]]
    }
    puts "handoff: $level $mode, clk from $name, [format %.2f $gap] ps from at_mean_arrival's pins at SS and FF alone"
    continue
  }
  if {[regexp {^if \{[^\n]*port_drivers[^\n]*\} \{\n(.*)\n\}$} $command -> body]} {
    foreach line [split $body \n] {
      lappend lines [string trim $line]
    }
    continue
  }
  lappend lines [string map $resolved $command]
}

foreach line $lines {
  if {![string match "#*" $line] && [regexp {(^source |at_mean_arrival|mean_clock_arrival|\{\*\}|^if )} $line word]} {
    error "[file tail $::env(SDC)] still holds '$word' after at_mean_arrival was written out"
  }
}
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
