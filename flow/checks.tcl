proc fail_stage {message} {
  puts "FAIL: $message"
  exit 1
}

# macros placed, inside the core, clear of each other's halos, in a legal orientation, on the grid
proc check_macros {} {
  global macro_halo macro_grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $macro_halo]
  set grid_x [ord::microns_to_dbu [lindex $macro_grid 0]]
  set grid_y [ord::microns_to_dbu [lindex $macro_grid 1]]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    set orientation [$inst getOrient]
    set needs [dict get {R0 {} MX {X} MY {Y} R180 {X Y} R90 {R90} R270 {R90} MXR90 {X R90} MYR90 {Y R90}} $orientation]
    foreach symmetry $needs {
      if {![$master getSymmetry$symmetry]} {
        lappend faults "$name in $orientation, which [$master getName] does not allow"
      }
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_x != 0 || $y % $grid_y != 0} {
      lappend faults "$name at ($x $y) is off the macro grid"
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach {other other_box} $boxes {
      if {$other eq $name} {
        continue
      }
      lassign $other_box u0 v0 u1 v1
      if {$x0 - $halo < $u1 && $u0 < $x1 + $halo && $y0 - $halo < $v1 && $v0 < $y1 + $halo} {
        lappend faults "$other lies within the halo of $name"
      }
    }
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults] > 0} {
    fail_stage "[llength $faults] macro faults"
  }
  puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# every supply pin on its net, and the grid of each net connected
proc check_supply {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 0} {
    fail_stage "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      fail_stage "grid of $net: $message"
    }
  }
  puts "supply check: every supply pin connected, grids of VDD and VSS whole"
}

# constraints that match nothing, read through this proc
proc read_constraints {sdc} {
  tee -quiet -variable ::sdc_log [list read_sdc $sdc]
  puts -nonewline $::sdc_log
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|empty)} $::sdc_log]
  if {$unmatched > 0} {
    fail_stage "$unmatched constraints in $sdc match nothing"
  }
}

# every endpoint timed
proc check_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    puts $text
    fail_stage "unconstrained endpoints, listed in $report"
  }
  puts "endpoint check: every endpoint constrained"
}
