# settings: cut positions and squares in um, parts of the report
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set cuts [setting SPINE_CUTS {125 150 200 250}]
set square [setting SPINE_SQUARE 20]
set west_end [setting SPINE_WEST_END 160]
set hot_point [setting SPINE_HOT {120 200}]
set coarse [setting SPINE_COARSE 40]
set parts [setting SPINE_PARTS {crossings tracks cells density}]
set horizontal_layers {M2 M4 M6}
set vertical_layers {M3 M5 M7}

foreach part $parts {
  if {$part ni {crossings tracks cells density}} {
    error "unknown part $part in SPINE_PARTS"
  }
}
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS DEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(REPORT).new w]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc line {args} {
  puts $::report [join $args]
}

# fixed-width table: a header list, then rows of the same length
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  foreach row [concat [list $header] $rows] {
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      if {$index == 0} {
        lappend cells [format "%-${width}s" $cell]
      } else {
        lappend cells [format "%${width}s" $cell]
      }
      incr index
    }
    puts $::report [string trimright [join $cells "  "]]
  }
  puts $::report ""
}

# partitions, spine band and arms
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "no partition instance in $::env(DEF)"
}
set lowest [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set south {}
set west {}
foreach inst $partitions {
  if {[[$inst getBBox] yMin] == $lowest} {
    lappend south $inst
  } else {
    lappend west $inst
  }
}
if {[llength $west] == 0} {
  error "every partition stands in the south arm, no spine found"
}
set band_bottom [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set band_top [tcl::mathfunc::min {*}[lmap inst $west {[$inst getBBox] yMin}]]
set bank0 [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west] 0]
if {$band_top <= $band_bottom} {
  error "the west arm starts at [um $band_top] um, below the south arm's top at [um $band_bottom] um"
}
set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]

line "layout $::env(DEF)"
line "design [$block getName]"
line [format "spine band y %.3f to %.3f um (%.2f um), core x %.3f to %.3f um" [um $band_bottom] [um $band_top] \
  [um [expr {$band_top - $band_bottom}]] [um $core_west] [um $core_east]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set box [$inst getBBox]
  set arm [expr {$inst in $south ? "south arm" : "west arm"}]
  line [format "  %-8s %-9s %s x %.3f to %.3f, y %.3f to %.3f" [$inst getName] [[$inst getMaster] getName] $arm \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
line "  [$bank0 getName] is the lowest partition of the west arm"
line ""

# channel of each partition pin; a pin that fits no pattern stops the run
set pin_patterns {
  dir_bank {
    {req_*} request {rsp_*} response {vhit_* sched_* init_done} status {pq_*} {pool operations}
    {pr_*} {pool messages} {rcl_*} {recall answers} {snp_*} snoops {ack_*} acknowledgments {mh_*} hints
    {scan_*} scan {clk} clock {rst_n} reset {bank_id*} ties
  }
  dir_pool {
    {req_*} request {rsp_* vrsp_*} response {pool_hold init_done} status {pq0_* pq1_*} {pool operations}
    {pr_*} {pool messages} {rcl_*} {recall answers} {snp_*} snoops {ack_*} acknowledgments
    {scan_*} scan {clk} clock {rst_n} reset
  }
}
set service_groups {scan clock reset ties}

proc pin_channel {master pin} {
  foreach {patterns channel} [dict get $::pin_patterns $master] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $channel
      }
    }
  }
  return ""
}

set unmatched {}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  if {![dict exists $pin_patterns $master]} {
    error "partition master $master has no pin pattern table"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[pin_channel $master [$mterm getName]] eq ""} {
      lappend unmatched "$master/[$mterm getName]"
    }
  }
}
if {[llength $unmatched] > 0} {
  error "partition pins in no group: [lrange [lsort -unique $unmatched] 0 20]"
}

# units of the top by instance name; synthesis keeps module paths on registers only
set unit_patterns {
  {dispatch history} {u_crossbar.history*}
  crossbar {u_crossbar.*}
  {ingress 0} {u_ingress0.*}
  {ingress 1} {u_ingress1.*}
  merge {u_merge.*}
  {relay buffers} {u_relay.g_bank*}
  {relay lanes} {u_relay.*}
  {bank 0 channel} {u_bank0_channel.*}
  {bank 1 channel} {u_bank1_channel.*}
  {bank 2 channel} {u_bank2_channel.*}
  {bank 3 channel} {u_bank3_channel.*}
  {pool channel} {u_pool_channel.*}
  {hint queue} {u_hint.*}
  {snoop arbiter} {u_snoop.*}
  {ack router} {u_ack.*}
  reset {u_reset.*}
}
set units [dict keys $unit_patterns]

proc name_unit {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# channel that a register of the top carries, from its name
proc register_channel {name} {
  if {[regexp {^u_bank([0-9])_channel\.(?:bank|spine)_([a-z_]+)} $name -> bank word]} {
    set channel [pin_channel dir_bank $word]
    if {$channel eq ""} {
      error "channel register $name in no group"
    }
    return [list u_bank$bank $channel]
  }
  if {[regexp {^u_pool_channel\.(?:pool|spine)_([a-z_]+)} $name -> word]} {
    set channel [pin_channel dir_pool $word]
    if {$channel eq ""} {
      set channel [pin_channel dir_pool pool_$word]
    }
    if {$channel eq ""} {
      error "channel register $name in no group"
    }
    return [list u_pool $channel]
  }
  if {[regexp {^u_relay\.g_bank\\?\[([0-9])\\?\]} $name -> bank]} {
    return [list u_bank$bank {pool operations}]
  }
  if {[regexp {^u_snoop\.g_source\\?\[([0-9])\\?\]} $name -> source]} {
    return [expr {$source < 4 ? "u_bank$source snoops" : "u_pool snoops"}]
  }
  if {[string match u_relay.bank_pr_* $name]} {
    return [list u_pool {pool messages}]
  }
  if {[string match u_relay.pool_rcl_* $name]} {
    return [list u_pool {recall answers}]
  }
  return ""
}

# kinds by master and by the names the flow gives inserted cells
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    FILLER* - DECAP* { return fill }
    TAPCELL* { return taps }
    SDF* { return {scan flops} }
    DFF* - ASYNC* { return {plain flops} }
    ICG* { return {clock gates} }
    TIE* { return ties }
  }
  switch -glob -- $name {
    clkbuf_* - clkdelay_* { return {clock tree} }
    hold* { return {hold buffers} }
    rebuffer* - load_slew* - max_length* - split* - wire* { return {repair buffers} }
    reset_leaf* - reset_trunk* { return {reset tree} }
    input* - output* - scan_en_port_buffer { return {port buffers} }
    remap* { return {logic, rebuilt} }
    _* { return logic }
  }
  return ""
}
set kinds {{scan flops} {plain flops} {clock gates} logic {logic, rebuilt} ties {clock tree} {hold buffers}
  {repair buffers} {reset tree} {port buffers} taps}

set cells {}
set odd {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    lappend odd "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict set kind_of $inst $kind
  if {![string match {*flops} $kind] && $kind ne {clock gates}} {
    if {[string match u_* [$inst getName]] && $kind ni {ties}} {
      lappend odd "[$inst getName] ([[$inst getMaster] getName]) is named as a register"
    }
  }
  lappend cells $inst
}
if {[llength $odd] > 0} {
  error "cells of no kind: [lrange $odd 0 20] ([llength $odd] in all)"
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# the nets joined through buffers, either way, as one signal
proc buffer_tree {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [signal_net $other]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $seen]
}

# group of a net from the partition pins of its buffer tree, else from what it feeds
proc net_group {net} {
  global service_groups
  set tree [buffer_tree $net]
  set functional {}
  set service {}
  set scan_only 1
  set loads 0
  set clock 0
  set reset 0
  set ports {}
  set registers {}
  foreach member $tree {
    if {[$member getSigType] eq "CLOCK"} {
      set clock 1
    }
    foreach bterm [$member getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set channel [pin_channel [$master getName] $pin]
        if {$channel in $service_groups} {
          lappend service $channel
        } else {
          lappend functional [list [$inst getName] $channel]
        }
        continue
      }
      if {[is_buffer $inst]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[string match u_reset.* [$inst getName]]} {
          set reset 1
        }
        if {[name_unit [$inst getName]] ne ""} {
          lappend registers [$inst getName]
        }
        continue
      }
      incr loads
      if {$pin eq "CLK" || $pin eq "GCLK"} {
        set clock 1
      } elseif {$pin ni {SI SE}} {
        set scan_only 0
      }
    }
  }
  if {[llength $functional] > 0} {
    set functional [lsort -unique $functional]
    return [list partition [lindex $functional 0] [llength $functional]]
  }
  if {[llength $service] > 0 || $clock || $reset || "rst_n" in $ports
      || [llength [lsearch -all -glob $ports scan_*]] > 0 || ($loads > 0 && $scan_only)} {
    if {$clock || "clock" in $service} {
      return {service clock 1}
    } elseif {$reset || "reset" in $service || "rst_n" in $ports} {
      return {service reset 1}
    } elseif {"ties" in $service} {
      return {service ties 1}
    }
    return {service scan 1}
  }
  return [list top "" 1]
}

# the top's own nets by the units of the cells they join, filled in with the cell attribution
proc top_net_label {net} {
  set joined {}
  set channels {}
  foreach member [buffer_tree $net] {
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        continue
      }
      if {[dict exists $::unit_of $inst]} {
        lappend joined [dict get $::unit_of $inst]
      }
      if {[dict exists $::channel_of $inst]} {
        lappend channels [dict get $::channel_of $inst]
      }
    }
    foreach bterm [$member getBTerms] {
      lappend joined "port [regsub {[0-9]*_.*$} [$bterm getName] {}]"
    }
  }
  set joined [lsort -unique $joined]
  set channels [lsort -unique $channels]
  if {[llength $channels] > 0} {
    return [list channel [lindex $channels 0] [llength $channels] [join $joined " - "]]
  }
  if {[llength $joined] == 0} {
    return [list units unattributed 1 unattributed]
  }
  return [list units "" 1 [join $joined " - "]]
}

# cell attribution: registers by name, every other cell by the nearest register downstream
# through logic, else the nearest upstream; clock and scan enable pins are not followed
proc follow_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] ni {CLK GCLK SE} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

set unit_of [dict create]
set queue {}
foreach inst $cells {
  set unit [name_unit [$inst getName]]
  if {$unit ne "" && [dict get $kind_of $inst] ne "ties"} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
set registers $queue
set channel_of [dict create]
foreach inst $registers {
  set channel [register_channel [$inst getName]]
  if {$channel ne ""} {
    dict set channel_of $inst $channel
  }
}
set how [dict create]
foreach inst $registers {
  dict set how $inst name
}

foreach direction {backward forward} {
  set queue $registers
  set position 0
  while {$position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![follow_pin $iterm]} {
        continue
      }
      set output [$iterm isOutputSignal]
      if {($direction eq "backward") == $output} {
        continue
      }
      set net [signal_net $iterm]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] != ($direction eq "backward")} {
          continue
        }
        set next [$other getInst]
        if {[dict exists $unit_of $next] || ![dict exists $kind_of $next] || ![follow_pin $other]} {
          continue
        }
        if {[dict get $kind_of $next] in {{clock tree} taps fill}} {
          continue
        }
        dict set unit_of $next $unit
        if {[dict exists $channel_of $inst]} {
          dict set channel_of $next [dict get $channel_of $inst]
        }
        dict set how $next $direction
        lappend queue $next
      }
    }
  }
}

# routed wire segments of every signal net
set cut_dbu [lmap x $cuts {dbu $x}]
set horizontal [dict create]
foreach layer $horizontal_layers {
  dict set horizontal $layer 1
}
set segment_reach [expr {max([dbu $west_end] + [dbu $square], [dbu [lindex $hot_point 0]] + [dbu $square])}]
set crossings [dict create]
set layer_crossings [dict create]
set segments [dict create]
set wired 0
if {"crossings" in $parts || "tracks" in $parts} {
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set y [expr {($y0 + $y1) / 2}]
        set x [expr {($x0 + $x1) / 2}]
        if {$y >= $band_bottom && $y <= $band_top} {
          foreach cut $cut_dbu {
            if {$x0 < $cut && $cut < $x1} {
              dict set crossings $cut $net 1
              dict incr layer_crossings "$cut $layer"
            }
          }
        }
        if {$y1 >= $band_bottom && $y0 <= $band_top && $x0 <= $segment_reach} {
          dict lappend segments $layer [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  if {$wired == 0} {
    error "$::env(DEF) has no routed wires, which the crossings and tracks need (SPINE_PARTS)"
  }
}

# tracks of the DEF and the boxes that take them: supply wires and obstructions
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {[dict exists $horizontal $layer]} {
    dict set tracks $layer [lsort -integer -unique [$grid getGridY]]
  } else {
    dict set tracks $layer [lsort -integer -unique [$grid getGridX]]
  }
}
set blocking [dict create]
if {"crossings" in $parts || "tracks" in $parts} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict lappend blocking [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend blocking [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer [concat $horizontal_layers $vertical_layers] {
    if {![dict exists $tracks $layer]} {
      error "$::env(DEF) has no tracks on $layer"
    }
  }
}

# tracks of a layer within low..high across the line at the given place, and those a box takes;
# a track is taken when its centre line lies within half a pitch of a supply wire or obstruction
proc track_capacity {layer low high at} {
  set all [dict get $::tracks $layer]
  set inside {}
  foreach position $all {
    if {$position >= $low && $position < $high} {
      lappend inside $position
    }
  }
  set pitch [expr {[llength $all] > 1 ? [lindex $all 1] - [lindex $all 0] : 0}]
  set half [expr {$pitch / 2}]
  set taken [dict create]
  set flat [dict exists $::horizontal $layer]
  if {[dict exists $::blocking $layer]} {
    foreach box [dict get $::blocking $layer] {
      lassign $box x0 y0 x1 y1
      if {$flat} {
        if {$at < $x0 || $at > $x1} {
          continue
        }
        set from [expr {$y0 - $half}]
        set to [expr {$y1 + $half}]
      } else {
        if {$at < $y0 || $at > $y1} {
          continue
        }
        set from [expr {$x0 - $half}]
        set to [expr {$x1 + $half}]
      }
      if {$to < $low || $from > $high} {
        continue
      }
      foreach position $inside {
        if {$position > $from && $position < $to} {
          dict set taken $position 1
        }
      }
    }
  }
  return [list [llength $inside] [dict size $taken]]
}

# peak and mean number of wires of a layer across the lines of a box, by a sweep over their ends
proc box_usage {layer x0 y0 x1 y1} {
  set flat [dict exists $::horizontal $layer]
  set events {}
  if {![dict exists $::segments $layer]} {
    return {0 0.0}
  }
  foreach segment [dict get $::segments $layer] {
    lassign $segment sx0 sy0 sx1 sy1
    if {$flat} {
      set centre [expr {($sy0 + $sy1) / 2}]
      if {$centre < $y0 || $centre >= $y1 || $sx1 <= $x0 || $sx0 >= $x1} {
        continue
      }
      lappend events [list [expr {max($sx0, $x0)}] 1] [list [expr {min($sx1, $x1)}] -1]
    } else {
      set centre [expr {($sx0 + $sx1) / 2}]
      if {$centre < $x0 || $centre >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      lappend events [list [expr {max($sy0, $y0)}] 1] [list [expr {min($sy1, $y1)}] -1]
    }
  }
  set events [lsort -integer -index 0 [lsort -integer -index 1 $events]]
  set count 0
  set peak 0
  set area 0.0
  set last [expr {$flat ? $x0 : $y0}]
  foreach event $events {
    lassign $event place step
    set area [expr {$area + double($count) * ($place - $last)}]
    set last $place
    incr count $step
    set peak [expr {max($peak, $count)}]
  }
  set span [expr {$flat ? $x1 - $x0 : $y1 - $y0}]
  return [list $peak [expr {$area / $span}]]
}

# squares of the west end: columns from the core's west edge, the band split into equal rows
set square_dbu [dbu $square]
set columns {}
for {set x $core_west} {$x < [dbu $west_end] && $x < $core_east} {incr x $square_dbu} {
  lappend columns [list $x [expr {min($x + $square_dbu, $core_east)}]]
}
proc band_rows {height} {
  set count [expr {max(1, int(round(double($::band_top - $::band_bottom) / $height)))}]
  set rows {}
  for {set index 0} {$index < $count} {incr index} {
    lappend rows [list [expr {$::band_bottom + ($::band_top - $::band_bottom) * $index / $count}] \
      [expr {$::band_bottom + ($::band_top - $::band_bottom) * ($index + 1) / $count}]]
  }
  return $rows
}
set rows [band_rows $square_dbu]
set half_square [expr {$square_dbu / 2}]
lassign $hot_point hot_x hot_y
set hot [list [expr {[dbu $hot_x] - $half_square}] [expr {[dbu $hot_y] - $half_square}] \
  [expr {[dbu $hot_x] + $half_square}] [expr {[dbu $hot_y] + $half_square}]]

proc span_label {low high} {
  return [format "%.1f-%.1f" [um $low] [um $high]]
}

# 1. nets across the spine
proc cut_count {counts cut key} {
  return [expr {[dict exists $counts [list $cut $key]] ? [dict get $counts [list $cut $key]] : 0}]
}

if {"crossings" in $parts} {
  line "1. Nets across the spine"
  line ""
  line "A net counts at a cut when one of its routed segments spans the cut x with its centre line"
  line "inside the spine band. Its group comes from the partition pins of its buffer tree (the nets"
  line "joined through buffers either way). A tree without a partition pin is clock (clock nets and"
  line "pins), reset (from u_reset or rst_n) or scan (scan ports, or only SI and SE loads), else one"
  line "of the top's own nets. These take the channel of the registers they lead to or from (channel"
  line "registers, the relay's bank buffers, pool message and recall registers, the snoop arbiter's"
  line "source buffers), with the cells attributed as in section 3, and otherwise the units they"
  line "join. A tree that reaches several partition pins or channels takes the first in name order."
  line ""
  set group_counts [dict create]
  set unit_counts [dict create]
  set multiple [dict create]
  set group_of [dict create]
  foreach cut $cut_dbu {
    if {![dict exists $crossings $cut]} {
      continue
    }
    foreach net [dict keys [dict get $crossings $cut]] {
      if {![dict exists $group_of $net]} {
        lassign [net_group $net] type label several
        set joined_units {}
        if {$type eq "partition"} {
          set key [list [lindex $label 0] [lindex $label 1] {partition pin}]
        } elseif {$type eq "service"} {
          set key [list "scan, clock and reset" $label {}]
        } else {
          lassign [top_net_label $net] found channel several joined_units
          if {$found eq "channel"} {
            set joined_units {}
            set key [list [lindex $channel 0] [lindex $channel 1] {top register}]
          } else {
            set key [list "top's own" {between units} {}]
          }
        }
        dict set group_of $net [list $key $several $joined_units]
      }
      lassign [dict get $group_of $net] key several joined_units
      dict incr group_counts [list $cut $key]
      if {$joined_units ne ""} {
        dict incr unit_counts [list $cut $joined_units]
      }
      if {$several > 1} {
        dict incr multiple $cut
      }
    }
  }

  set keys [lsort -unique [lmap entry [dict keys $group_counts] {lindex $entry 1}]]
  set cut_header [lmap x $cuts {format "x=%s" $x}]
  set rows_out {}
  foreach key $keys {
    set row $key
    foreach cut $cut_dbu {
      lappend row [cut_count $group_counts $cut $key]
    }
    lappend rows_out $row
  }
  line "Nets per cut by group:"
  line ""
  table [concat {owner channel {found at}} $cut_header] $rows_out

  set owners [lsort -unique [lmap key $keys {lindex $key 0}]]
  set totals_out {}
  foreach owner $owners {
    set row [list $owner]
    foreach cut $cut_dbu {
      set total 0
      foreach key $keys {
        if {[lindex $key 0] eq $owner} {
          incr total [cut_count $group_counts $cut $key]
        }
      }
      lappend row $total
    }
    lappend totals_out $row
  }
  lappend totals_out [concat {{all nets}} [lmap cut $cut_dbu {expr {[dict exists $crossings $cut] ? [dict size [dict get $crossings $cut]] : 0}}]]
  line "Totals by owner:"
  line ""
  table [concat {owner} $cut_header] $totals_out
  line "Nets that reach more than one partition pin group or channel, per cut: [lmap cut $cut_dbu {expr {[dict exists $multiple $cut] ? [dict get $multiple $cut] : 0}}]"
  line ""

  set unit_keys [lsort -unique [lmap entry [dict keys $unit_counts] {lindex $entry 1}]]
  set unit_rows {}
  foreach key $unit_keys {
    set row [list $key]
    foreach cut $cut_dbu {
      lappend row [cut_count $unit_counts $cut $key]
    }
    lappend unit_rows $row
  }
  line "The top's own nets between units, by the units of the cells they join:"
  line ""
  table [concat {units} $cut_header] [lsort -integer -decreasing -index 1 $unit_rows]

  # layers of the crossing segments, against the free tracks across the band at each cut
  set layer_rows {}
  foreach layer [lsort [concat $horizontal_layers $vertical_layers]] {
    set row [list $layer]
    foreach cut $cut_dbu {
      set count [expr {[dict exists $layer_crossings "$cut $layer"] ? [dict get $layer_crossings "$cut $layer"] : 0}]
      if {[dict exists $horizontal $layer]} {
        lassign [track_capacity $layer $band_bottom $band_top $cut] all taken
        lappend row "$count/[expr {$all - $taken}]"
      } else {
        lappend row $count
      }
    }
    lappend layer_rows $row
  }
  line "Crossing segments by layer (horizontal layers: segments / free tracks across the band):"
  line ""
  table [concat {layer} $cut_header] $layer_rows
}

# 2. crowded squares
if {"tracks" in $parts} {
  line "2. Tracks in the squares of the west end"
  line ""
  line "Used is the peak number of wires of the layer across any line of the square (x lines for"
  line "M2, M4, M6, y lines for M3, M5, M7). Free is the DEF's tracks of the square less those"
  line "within half a pitch of a supply wire or obstruction on its middle line."
  line ""
  foreach layer [concat $horizontal_layers $vertical_layers] {
    set header [list "$layer y \\ x"]
    foreach column $columns {
      lappend header [span_label {*}$column]
    }
    set layer_rows {}
    foreach row [lreverse $rows] {
      lassign $row y0 y1
      set out [list [span_label $y0 $y1]]
      foreach column $columns {
        lassign $column x0 x1
        lassign [box_usage $layer $x0 $y0 $x1 $y1] peak mean
        if {[dict exists $horizontal $layer]} {
          lassign [track_capacity $layer $y0 $y1 [expr {($x0 + $x1) / 2}]] all taken
        } else {
          lassign [track_capacity $layer $x0 $x1 [expr {($y0 + $y1) / 2}]] all taken
        }
        lappend out "$peak/[expr {$all - $taken}]"
      }
      lappend layer_rows $out
    }
    line "$layer: used (peak) / free tracks"
    line ""
    table $header $layer_rows
  }

  lassign $hot x0 y0 x1 y1
  line [format "Square around x %s, y %s um (x %.2f to %.2f, y %.2f to %.2f):" $hot_x $hot_y [um $x0] [um $x1] [um $y0] [um $y1]]
  line ""
  set hot_rows {}
  foreach layer [concat $horizontal_layers $vertical_layers] {
    lassign [box_usage $layer $x0 $y0 $x1 $y1] peak mean
    if {[dict exists $horizontal $layer]} {
      lassign [track_capacity $layer $y0 $y1 [expr {($x0 + $x1) / 2}]] all taken
    } else {
      lassign [track_capacity $layer $x0 $x1 [expr {($y0 + $y1) / 2}]] all taken
    }
    set free [expr {$all - $taken}]
    lappend hot_rows [list $layer $all $taken $free $peak [format %.1f $mean] \
      [expr {$free > 0 ? [format "%.0f%%" [expr {100.0 * $peak / $free}]] : "-"}]]
  }
  table {layer tracks taken free {used peak} {used mean} {peak of free}} $hot_rows
}

# 3. cells by unit and kind
if {"cells" in $parts} {
  line "3. Cells by unit and kind"
  line ""
  line "Registers and clock gates take the unit of their name. Every other cell but the clock tree,"
  line "taps and fill takes the unit of the nearest register that it feeds through logic (a"
  line "breadth-first walk back from every register's inputs, clock and scan enable pins not"
  line "followed), else that of the nearest register that feeds it. The rest is unattributed."
  line ""
  set area [dict create]
  set count [dict create]
  set fill_area 0.0
  set fill_count 0
  foreach inst $cells {
    set kind [dict get $kind_of $inst]
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$kind eq "fill"} {
      set fill_area [expr {$fill_area + $cell_area}]
      incr fill_count
      continue
    }
    if {[dict exists $unit_of $inst]} {
      set unit [dict get $unit_of $inst]
    } elseif {$kind in {{clock tree} taps}} {
      set unit $kind
    } else {
      set unit unattributed
    }
    dict set area "$unit|$kind" [expr {([dict exists $area "$unit|$kind"] ? [dict get $area "$unit|$kind"] : 0.0) + $cell_area}]
    dict incr count "$unit|$kind"
  }
  set shown_kinds {}
  foreach kind $kinds {
    set present 0
    dict for {key value} $count {
      if {[lindex [split $key |] 1] eq $kind} {
        set present 1
      }
    }
    if {$present} {
      lappend shown_kinds $kind
    }
  }
  set unit_rows {}
  set column_totals [lmap kind $shown_kinds {expr 0.0}]
  set all_area 0.0
  foreach unit [concat $units {unattributed {clock tree} taps}] {
    set row [list $unit]
    set unit_area 0.0
    set index 0
    foreach kind $shown_kinds {
      set value [expr {[dict exists $area "$unit|$kind"] ? [dict get $area "$unit|$kind"] : 0.0}]
      lappend row [expr {$value > 0 ? [format %.1f $value] : "-"}]
      set unit_area [expr {$unit_area + $value}]
      lset column_totals $index [expr {[lindex $column_totals $index] + $value}]
      incr index
    }
    set all_area [expr {$all_area + $unit_area}]
    lappend unit_rows [concat $row [format %.1f $unit_area]]
  }
  lappend unit_rows [concat {all} [lmap value $column_totals {format %.1f $value}] [format %.1f $all_area]]
  line "Placed cell area in um2 by unit and kind:"
  line ""
  table [concat {unit} $shown_kinds {all}] $unit_rows

  set kind_rows {}
  set all_count 0
  foreach kind $shown_kinds {
    set number 0
    set kind_area 0.0
    set attributed 0
    dict for {key value} $count {
      lassign [split $key |] unit cell_kind
      if {$cell_kind ne $kind} {
        continue
      }
      incr number $value
      set kind_area [expr {$kind_area + [dict get $area $key]}]
      if {$unit ni {unattributed {clock tree} taps}} {
        incr attributed $value
      }
    }
    incr all_count $number
    lappend kind_rows [list $kind $number [format %.1f $kind_area] $attributed]
  }
  lappend kind_rows [list {all but fill} $all_count [format %.1f $all_area] {}]
  lappend kind_rows [list {fill and decap} $fill_count [format %.1f $fill_area] {}]
  line "Cells by kind:"
  line ""
  table {kind cells {area um2} {in a unit}} $kind_rows

  set how_counts [dict create]
  foreach inst $cells {
    set kind [dict get $kind_of $inst]
    if {$kind in {fill taps {clock tree}}} {
      continue
    }
    dict incr how_counts [expr {[dict exists $how $inst] ? [dict get $how $inst] : "unattributed"}]
  }
  set how_rows {}
  foreach rule {name backward forward unattributed} {
    lappend how_rows [list $rule [expr {[dict exists $how_counts $rule] ? [dict get $how_counts $rule] : 0}]]
  }
  line "How cells other than the clock tree, taps and fill were attributed:"
  line ""
  table {rule cells} $how_rows

  set origin [dict create]
  foreach inst $cells {
    set kind [dict get $kind_of $inst]
    if {$kind eq "fill"} {
      continue
    }
    set name [$inst getName]
    if {$kind eq "taps"} {
      set source [expr {[string match PHY_EDGE* $name] ? "end caps" : "tap cells"}]
    } elseif {$kind eq "ties"} {
      set source {tie cells}
    } elseif {[string match _* $name] || [name_unit $name] ne ""} {
      set source synthesis
    } elseif {![regexp {^(clkbuf|clkdelay|[a-z_]+?)_?[0-9]} $name -> source]} {
      set source $name
    }
    dict incr origin $source
  }
  set origin_rows {}
  set placed 0
  dict for {source number} $origin {
    lappend origin_rows [list $source $number]
    if {$source ni {{end caps} {tap cells}}} {
      incr placed $number
    }
  }
  lappend origin_rows [list {all but taps, end caps and fill} $placed]
  line "Cells by the name they were given (synthesis names are _N_ and register paths):"
  line ""
  table {origin cells} [lsort -index 0 $origin_rows]
}

# 4. density
proc density_map {boxes} {
  set rows_area [dict create]
  set cells_area [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set index 0
    foreach square $boxes {
      lassign $square x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        dict set rows_area $index [expr {([dict exists $rows_area $index] ? [dict get $rows_area $index] : 0.0) + [um $dx] * [um $dy]}]
      }
      incr index
    }
  }
  foreach inst $::cells {
    if {[dict get $::kind_of $inst] eq "fill"} {
      continue
    }
    set box [$inst getBBox]
    set index 0
    foreach square $boxes {
      lassign $square x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        dict set cells_area $index [expr {([dict exists $cells_area $index] ? [dict get $cells_area $index] : 0.0) + [um $dx] * [um $dy]}]
      }
      incr index
    }
  }
  set result {}
  set index 0
  foreach square $boxes {
    set row_area [expr {[dict exists $rows_area $index] ? [dict get $rows_area $index] : 0.0}]
    set cell_area [expr {[dict exists $cells_area $index] ? [dict get $cells_area $index] : 0.0}]
    lappend result [list $cell_area $row_area]
    incr index
  }
  return $result
}

proc density_table {columns rows} {
  set boxes {}
  foreach row $rows {
    foreach column $columns {
      lappend boxes [list [lindex $column 0] [lindex $row 0] [lindex $column 1] [lindex $row 1]]
    }
  }
  set values [density_map $boxes]
  set header [list "y \\ x"]
  foreach column $columns {
    lappend header [span_label {*}$column]
  }
  set out {}
  set densest {0 {}}
  set index 0
  set by_row {}
  foreach row $rows {
    set cells_out [list [span_label {*}$row]]
    foreach column $columns {
      lassign [lindex $values $index] cell_area row_area
      if {$row_area > 0} {
        set value [expr {100.0 * $cell_area / $row_area}]
        lappend cells_out [format "%.1f" $value]
        if {$value > [lindex $densest 0]} {
          set densest [list $value [list $column $row] $cell_area $row_area]
        }
      } else {
        lappend cells_out "-"
      }
      incr index
    }
    lappend by_row $cells_out
  }
  table $header [lreverse $by_row]
  return $densest
}

if {"density" in $parts} {
  line "4. Cell density"
  line ""
  line "Cell area over row area within each square, in per cent: taps and end caps counted, fill"
  line "and decap left out, cells cut at the square's edges."
  line ""
  line "West end, ${square} um squares:"
  line ""
  set densest [density_table $columns $rows]
  lassign $densest value place cell_area row_area
  if {$place ne ""} {
    lassign $place column row
    line [format "Densest square: x %s, y %s um at %.1f %% (%.1f of %.1f um2)" [span_label {*}$column] [span_label {*}$row] $value $cell_area $row_area]
    line ""
  }

  set coarse_dbu [dbu $coarse]
  set count [expr {max(1, int(round(double($core_east - $core_west) / $coarse_dbu)))}]
  set coarse_columns {}
  for {set index 0} {$index < $count} {incr index} {
    lappend coarse_columns [list [expr {$core_west + ($core_east - $core_west) * $index / $count}] \
      [expr {$core_west + ($core_east - $core_west) * ($index + 1) / $count}]]
  }
  line "Whole spine, about ${coarse} um squares:"
  line ""
  density_table $coarse_columns [band_rows $coarse_dbu]

  # the band on either side of each cut
  set sides {}
  foreach cut $cut_dbu {
    lappend sides [list $core_west $band_bottom $cut $band_top] [list $cut $band_bottom $core_east $band_top]
  }
  set values [density_map $sides]
  set side_rows {}
  set index 0
  foreach cut $cuts {
    lassign [lindex $values $index] west_cells west_rows
    lassign [lindex $values [expr {$index + 1}]] east_cells east_rows
    lappend side_rows [list $cut [format %.1f $west_cells] [format %.1f $west_rows] [format %.1f [expr {100.0 * $west_cells / max($west_rows, 1e-9)}]] \
      [format %.1f $east_cells] [format %.1f $east_rows] [format %.1f [expr {100.0 * $east_cells / max($east_rows, 1e-9)}]]]
    incr index 2
  }
  line "The spine band west and east of each cut (areas in um2, density in per cent):"
  line ""
  table {cut {west cells} {west rows} {west %} {east cells} {east rows} {east %}} $side_rows
}

close $report
file rename -force $::env(REPORT).new $::env(REPORT)
puts "spine measure: $::env(REPORT)"
