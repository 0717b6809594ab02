set level $::env(LEVEL)
set results $::env(RESULTS)
set faults 0
set report [open $::env(REPORT) w]

proc result {name ok detail} {
  global faults report
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr faults
  }
  puts $report "$verdict $name: $detail"
  puts "$verdict $name: $detail"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# settings and limits of the level
source $::env(FLOW_DIR)/$level.tcl
set limits_file signoff/$level.limits.toml
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp -line {^top_layer = "(M[0-9])"} $limits -> top_layer]} {
  error "$limits_file gives no routing top_layer"
}
if {![regexp -line {^top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer]} {
  set top_supply_layer {}
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]

proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} {
    return top
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  } elseif {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  }
  return notch
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# utilization: cells and taps over the rows, which cover the core less macros and their halos
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $free}]
if {[info exists min_spine_height]} {
  # the top's spine height is set by its wires, so its cells need only stay within the target
  result utilization [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, at most %.0f%% and %.0f points, spine set by its wires" [expr {100 * $utilization}] $free [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" [expr {100 * $utilization}] $free [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# halos: no cell and no row within a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
result halos [expr {$intruders == 0 && [llength $macros] > 0}] "[llength $macros] macros, $intruders cells or rows inside a ${macro_halo} um halo"

# macros: orientation, and for facing pairs the pins across the channel
set names [lsort -dictionary [lmap macro $macros {$macro getName}]]
set wrong {}
foreach name $names expected $macro_orientations {
  set macro [$block findInst $name]
  if {$macro eq "NULL" || $expected eq ""} {
    lappend wrong "$name expected [expr {$expected eq {} ? {nothing} : $expected}]"
    continue
  }
  if {[$macro getOrient] ne $expected} {
    lappend wrong "$name [$macro getOrient], not $expected"
  }
}
result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {, }] : [join $macro_orientations { }]}]

proc pin_side {macro} {
  set box [$macro getBBox]
  set sum 0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  return [expr {$count == 0 ? "none" : ($sum > 0 ? "east" : "west")}]
}
if {$facing_pairs} {
  set pairs {}
  set bad 0
  foreach {west east} $names {
    set a [$block findInst $west]
    set b [$block findInst $east]
    set channel [microns [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
    if {[pin_side $a] ne "east" || [pin_side $b] ne "west" || abs($channel - $macro_channel) > 1.0} {
      incr bad
    }
    lappend pairs [format "%s pins %s, %s pins %s, channel %.2f um" $west [pin_side $a] $east [pin_side $b] $channel]
  }
  result facing_pairs [expr {$bad == 0}] [join $pairs {; }]
}

# plain channels between partitions
if {[info exists channels]} {
  set widths {}
  set wide 0
  foreach {first second} $channels {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    set gap [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    lappend widths [format "%s to %s %.2f um" $first $second $gap]
    if {$gap > $max_channel || $gap <= 0} {
      incr wide
    }
  }
  result channels [expr {$wide == 0}] "[join $widths {, }] (limit $max_channel um)"
}

# pins: each on the edge of its group, on a layer within the limit
set die [$block getDieArea]
set misplaced {}
set pin_count 0
foreach {group edge patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    incr pin_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side [pin_edge $box $die]
        if {$side ne $edge || [layer_number $layer] > [layer_number $top_layer]} {
          lappend misplaced "$name on $side $layer"
        }
      }
    }
  }
}
set signal_ports [llength [lsearch -all -not -exact [lmap bterm [$block getBTerms] {$bterm getSigType}] POWER]]
set signal_ports [expr {$signal_ports - [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getSigType}] GROUND]]}]
result pin_sides [expr {[llength $misplaced] == 0 && $pin_count == $signal_ports}] \
  "$pin_count of $signal_ports signal pins checked[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {, }]" : ""}]"

# routing layers of the flow and of the supply
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_top [lindex [lsort -integer [lmap layer $supply_layers {layer_number $layer}]] end]
set supply_pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
set ok [expr {[lindex $signal_layers end] eq $top_layer && $supply_pin_layers eq $supply_pin_layer}]
if {$top_supply_layer ne ""} {
  set ok [expr {$ok && $supply_top ne "" && $supply_top <= [layer_number $top_supply_layer]}]
}
result routing_layers $ok "signals [join $signal_layers -] (limit $top_layer), supply on [join $supply_layers { }] (limit [expr {$top_supply_layer eq {} ? {none} : $top_supply_layer}]), supply pins on [join $supply_pin_layers { }]"

# scan chains as listed and as wired
set chain_lengths {}
set listed {}
set file [open $::env(CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) length ([0-9]+)} $line -> chain length]} {
    dict set chain_lengths $chain $length
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend listed $name
  }
}
close $file

proc next_scan_pin {net} {
  # follows buffers and inverters that placement put on the way
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return ""
}

proc reaches_partition {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced {}
set broken {}
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  # chains of a partition are checked at its own level
  set net [$bterm getNet]
  if {$net ne "NULL" && [reaches_partition $net]} {
    continue
  }
  incr chains
  set length 0
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [next_scan_pin $net]
    if {$next eq ""} {
      break
    }
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    incr length
    lappend traced [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set longest [expr {max($longest, $length)}]
  if {$end ne "scan_out\[$chain\]" || ![dict exists $chain_lengths $chain] || [dict get $chain_lengths $chain] != $length} {
    lappend broken "chain $chain: $length flops to [expr {$end eq {} ? {no port} : $end}]"
  }
}
set unchained [expr {$scan_flops - [llength [lsort -unique $traced]]}]
result scan_chains [expr {[llength $broken] == 0 && $unchained == 0 && $chains > 0 && $longest <= $max_chain_length && [llength $listed] == [llength $traced]}] \
  "$chains chains, $scan_flops scan flops, longest $longest (limit $max_chain_length), $unchained off every chain[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

close $report
if {$faults > 0} {
  puts "layout check: $faults failed"
  exit 1
}
puts "layout check: all passed"
