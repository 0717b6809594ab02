# buffers and loads of the top's asynchronous reset net, with places and arrivals
foreach name {DATABASE NETLIST SPEF SDC LIBS CORNER PORT REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(DATABASE) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file readable $file]} {
    puts "FAIL: missing input $file"
    exit 2
  }
}

# routed database for places, netlist and wires for timing, one corner
read_db $::env(DATABASE)
set block [ord::get_db_block]
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set port [$block findBTerm $::env(PORT)]
if {$port eq "NULL"} {
  puts "FAIL: no port $::env(PORT)"
  exit 1
}

proc place {inst} {
  set box [$inst getBBox]
  format "%7.1f %7.1f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

proc arrival {pin} {
  set path [lindex [find_timing_paths -from [get_ports $::env(PORT)] -to [get_pins $pin] -path_delay max] 0]
  if {$path eq ""} {
    return "      -"
  }
  format "%7.1f" [get_property $path arrival]
}

# depth-first from the port: a buffer's output net is followed, every other input is a load
set lines {}
set loads 0
set buffers 0
proc walk {net depth} {
  global lines loads buffers
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    set name [string map {\\ ""} [$inst getName]]
    lappend lines [format "%-4d %s %s %-46s %s" $depth [place $inst] [arrival $pin] "[string repeat {  } $depth]$name" $master]
    if {[string match BUF* $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          walk [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      incr loads
    }
  }
}
walk [$port getNet] 0
if {$loads == 0} {
  puts "FAIL: $::env(PORT) reaches no load"
  exit 1
}

set box [$port getBBox]
set file [open $::env(REPORT) w]
puts $file "$::env(PORT) at [format {%.1f %.1f} [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] um, corner $corner: $buffers buffers, $loads loads"
puts $file [format "%-4s %7s %7s %7s %-46s %s" depth x_um y_um at_ps instance cell]
puts $file [join $lines \n]
close $file
