source $::env(FLOW_DIR)/load.tcl

read_db $results/floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: rails on M1 and M2, then the straps of the level
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $core_connects {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# macros: their supply pins up to the straps above them
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains Core -macro -cells [lsort -unique $macro_cells] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {lower upper cut_pitch} $macro_connects {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid macros -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid macros -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen
check_supply -floorplanning

# bumps: a grid per rail on every other strap of its net, the second rail offset by half a pitch
# in y; each feeds the strap under its 16 um pad at five points
if {$bump_pitch ne ""} {
  set toml [open $results/bumps.toml w]
  foreach net {VDD VSS} offset [list [expr {$bump_pitch / 4}] [expr {$bump_pitch * 3 / 4}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
          lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
            [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
      }
    }
    set points {}
    set first [lindex [lsort -real -index 0 $straps] 0 0]
    foreach strap $straps {
      lassign $strap x low high
      set columns [expr {($x - $first) / $bump_pitch}]
      if {abs($columns - round($columns)) > 0.01} {
        continue
      }
      for {set y $offset} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
        foreach step {-6 -3 0 3 6} {
          if {$y + $step > $low && $y + $step < $high} {
            lappend points [list $x [expr {$y + $step}]]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      fail_stage "no bump lands on a $supply_pin_layer strap of $net"
    }
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set vsrc [open $results/bumps_$net.vsrc w]
    foreach point $points {
      puts $vsrc [format "%.3f,%.3f,1.6,%.2f" {*}$point $volts]
    }
    close $vsrc
    puts $toml "sources.$net = \[[join [lmap point $points {format {["%s", %.3f, %.3f]} $supply_pin_layer {*}$point}] {, }]\]"
    puts "bumps: [llength $points] feed points on $net"
  }
  close $toml
}

write_db $results/pdn.odb
