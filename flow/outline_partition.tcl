# macros in name order, so that u_sram0 and u_sram1 form the first pair
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_master $master
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area + [scan_area_increase $master]}]
}
set macros [lsort -dictionary $macros]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# macro row in whole sites: facing pairs, MY then R0, pins toward the channel between them
set site_width 0.054
set row_height 0.27
set halo_sites [expr {int(ceil($macro_halo / $site_width))}]
set macro_sites [expr {int(ceil($macro_width / $site_width))}]
set channel_sites [expr {int(round($macro_channel / $site_width))}]
set column $halo_sites
set macro_columns {}
foreach {west east} $macros {
  lappend macro_columns $west $column MY
  incr column [expr {$macro_sites + $channel_sites}]
  lappend macro_columns $east $column R0
  incr column [expr {$macro_sites + 2 * $halo_sites}]
}
set core_width [expr {($column - $halo_sites) * $site_width}]

# strip above the macros takes what the channels cannot hold
set macro_row_height [expr {$macro_height + 2 * $macro_halo}]
set kept_out [expr {[llength $macros] * ($macro_width + 2 * $macro_halo) * $macro_row_height}]
set free_area [expr {$cell_area * $placement_growth / $target_utilization}]
set channel_area [expr {$core_width * $macro_row_height - $kept_out}]
set strip_height [expr {max($min_strip_height, ($free_area - $channel_area) / $core_width)}]
set core_height [expr {ceil(($macro_row_height + $strip_height) / $row_height) * $row_height}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, strip %.2f um" \
  $cell_area $core_width $core_height $strip_height]

# the outline is frozen with the RTL, since the top's floorplan and the hand-off depend on it
if {[info exists frozen_core_height]} {
  puts [format "outline: core height frozen at %.2f um, %+.2f um from the cell area's" \
    $frozen_core_height [expr {$frozen_core_height - $core_height}]]
  set core_height $frozen_core_height
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# macros on the M4 pin grid
set pin_grid 0.048
set macro_y [expr {ceil(($core_margin + $macro_halo) / $pin_grid) * $pin_grid}]
set macro_places {}
foreach {name column orientation} $macro_columns {
  lappend macro_places $name [expr {$core_margin + $column * $site_width}] $macro_y $orientation
}

# pin groups share the port edge by their counts
set pin_places {}
set unit_regions {}
set edge_start [expr {$core_margin + $pin_edge_margin}]
set edge_length [expr {$die_width - 2 * $edge_start}]
set pin_regions {}
foreach {group edge patterns} $pin_groups {
  if {$edge ne "top"} {
    error "pin group $group: a partition has its pins on the port edge"
  }
  set count [llength [dict keys [dict filter $group_of value $group]]]
  set span [expr {$edge_length * $count / [dict size $group_of]}]
  lappend pin_regions $group [format "top:%.3f-%.3f" $edge_start [expr {$edge_start + $span}]]
  set edge_start [expr {$edge_start + $span}]
}
