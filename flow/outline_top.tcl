# partitions and the top's own cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set size([$master getName]) [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area + [scan_area_increase $master]}]
}
lassign $size(dir_bank) bank_width bank_height
lassign $size(dir_pool) pool_width pool_height

# macro grid: M5 pins of the partitions on the top's M5 tracks
set grid_x [lindex $macro_grid 0]
set grid_y [lindex $macro_grid 1]
set m $core_margin
proc on_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# south arm: pool at the corner, then banks 2 and 3, port edges north
set channel $partition_channel
set south_height [expr {max($bank_height, $pool_height)}]
set bank2_x [on_grid [expr {$m + $pool_width + $channel}] $grid_x]
set bank3_x [on_grid [expr {$bank2_x + $bank_width + $channel}] $grid_x]
set core_width [on_grid [expr {$bank3_x + $bank_width - $m}] 0.054]

# spine over the south arm takes what the channels cannot hold
set needed [expr {$cell_area * $placement_growth / $target_utilization}]
set channel_area [expr {$channel * $south_height * 2 + $channel * $bank_width + $pool_width * ($south_height - $pool_height)}]
set spine_height [expr {max($min_spine_height, ($needed - $channel_area) / $core_width)}]
set spine_top [on_grid [expr {$m + $south_height + $spine_height}] $grid_y]

# west arm: banks 0 and 1 mirrored, port edges south, bank 1 above bank 0
set arm_width $bank_width
set bank1_y [on_grid [expr {$spine_top + $bank_height + $channel}] $grid_y]
set core_height [expr {$bank1_y + $bank_height - $m}]
set spine_height [expr {$spine_top - $m - $south_height}]
puts [format "outline: top cells %.1f um2, core %.3f x %.3f um, spine %.2f um, arm %.3f um" \
  $cell_area $core_width $core_height $spine_height $arm_width]

set macro_places [list \
  u_pool $m $m R0 \
  u_bank2 $bank2_x $m R0 \
  u_bank3 $bank3_x $m R0 \
  u_bank0 $m $spine_top MX \
  u_bank1 $m $bank1_y MX]

# die and core: an L around the notch
proc outline_polygon {x0 y0 width height notch_x notch_y} {
  return [list $x0 $y0 [expr {$x0 + $width}] $y0 [expr {$x0 + $width}] [expr {$y0 + $notch_y}] \
    [expr {$x0 + $notch_x}] [expr {$y0 + $notch_y}] [expr {$x0 + $notch_x}] [expr {$y0 + $height}] $x0 [expr {$y0 + $height}]]
}
set die_area [outline_polygon 0 0 [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}] [expr {$arm_width + 2 * $m}] [expr {$spine_top + $m}]]
set core_area [outline_polygon $m $m $core_width $core_height $arm_width [expr {$spine_top - $m}]]

# pins: west beside the spine, south in the channel next to the pool
set west_low [expr {$m + $pool_height + $macro_halo}]
set west_high $spine_top
set south_low [expr {$m + $pool_width + $macro_halo}]
set south_high [expr {$m + $pool_width + $channel - $macro_halo}]
set spans [dict create left [list $west_low $west_high] bottom [list $south_low $south_high]]
set pin_regions {}
foreach edge {left bottom} {
  set groups {}
  set total 0
  foreach {group group_edge patterns} $pin_groups {
    if {$group_edge eq $edge} {
      set count [llength [dict keys [dict filter $group_of value $group]]]
      lappend groups $group $count
      incr total $count
    }
  }
  lassign [dict get $spans $edge] start end
  set length [expr {$end - $start}]
  foreach {group count} $groups {
    set span [expr {$length * $count / $total}]
    lappend pin_regions $group [format "%s:%.3f-%.3f" $edge $start [expr {$start + $span}]]
    set start [expr {$start + $span}]
  }
}

# miss hint along the notch edge east of the inner corner, one pin every few M5 tracks; the router
# keeps M5 0.072 um off the notch edge as off a wide shape, so each pin ends 0.1 um inside the die
set notch_y [expr {$spine_top + $m}]
set notch_pin_end [expr {$notch_y - 0.1}]
set track [expr {0.012 + ceil(($m * 2 + $arm_width + $pin_edge_margin - 0.012) / 0.048) * 0.048}]
set pin_places {}
foreach {group group_edge patterns} $pin_groups {
  if {$group_edge ne "notch"} {
    continue
  }
  foreach name [lsort -dictionary [dict keys [dict filter $group_of value $group]]] {
    lappend pin_places $name M5 $track [expr {$notch_pin_end - 0.1}]
    set track [expr {$track + $notch_pin_pitch}]
  }
}

# channel registers fenced along the port edge of their partition, the hint queue at the notch
# corner and the snoop and acknowledgment port registers beside the south pins; the placer closes
# a region to all other cells, so the remaining spine units are pulled into place by their pins
# and nets alone. Bank 1's band leaves the south part of its channel open, so that the clock tree
# can place its buffers there and need not drive those registers from the spine over bank 0.
set pool_right [expr {$m + $pool_width}]
set spine_bottom [expr {$m + $south_height}]
set pool_top [expr {$m + $pool_height}]
set arm_right [expr {$m + $arm_width}]
set bank0_top [expr {$spine_top + $bank_height}]
set depth $channel_register_depth
set unit_regions [list \
  pool_channel [list $m [expr {$pool_top + $macro_halo}] $pool_right [expr {$pool_top + $macro_halo + $depth}]] {u_pool_channel*} \
  bank0_channel [list $m [expr {$spine_top - $macro_halo - $depth}] $arm_right [expr {$spine_top - $macro_halo}]] {u_bank0_channel*} \
  bank1_channel [list $m [expr {$bank1_y - $macro_halo - $depth}] $arm_right [expr {$bank1_y - $macro_halo}]] {u_bank1_channel*} \
  bank2_channel [list $bank2_x [expr {$spine_bottom + $macro_halo}] [expr {$bank2_x + $bank_width}] [expr {$spine_bottom + $macro_halo + $depth}]] {u_bank2_channel*} \
  bank3_channel [list $bank3_x [expr {$spine_bottom + $macro_halo}] [expr {$bank3_x + $bank_width}] [expr {$spine_bottom + $macro_halo + $depth}]] {u_bank3_channel*} \
  hint [list [expr {$arm_right - $hint_box_width / 2}] [expr {$spine_top - $macro_halo - $hint_box_height}] [expr {$arm_right + $hint_box_width / 2}] [expr {$spine_top - $macro_halo}]] {u_hint*} \
  south_ports [list [expr {$pool_right + $macro_halo}] $m [expr {$bank2_x - $macro_halo}] [expr {$m + $south_register_depth}]] {u_snoop.snp_* u_ack.port_* u_ack.ack_credit*}]
