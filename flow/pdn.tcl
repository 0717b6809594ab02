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

# bumps: a grid per rail, the VDD grid's first column on the first VDD strap, the VSS grid half a
# pitch higher and on the VSS strap nearest half a pitch east. Each bump feeds every strap of its net under its pad
# at five points 3 um apart.
if {$bump_pitch ne ""} {
  set toml [open $results/bumps.toml w]
  set first_column {}
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
          lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
            [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]] \
            [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]]
        }
      }
    }
    if {$first_column eq ""} {
      set first_column [lindex [lsort -real -index 0 $straps] 0 0]
      set x0 $first_column
      set y0 [expr {$bump_pitch / 4}]
    } else {
      set target [expr {$first_column + $bump_pitch / 2}]
      set x0 [lindex [lsort -real -index 1 [lmap strap $straps {list [lindex $strap 0] [expr {abs([lindex $strap 0] - $target)}]}]] 0 0]
      set y0 [expr {$bump_pitch * 3 / 4}]
    }
    set points {}
    foreach strap $straps {
      lassign $strap x low high width
      set column [expr {round(($x - $x0) / $bump_pitch)}]
      set offset [expr {abs($x - $x0 - $column * $bump_pitch)}]
      if {$offset + $width / 2 > $bump_pad / 2} {
        continue
      }
      for {set y $y0} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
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
