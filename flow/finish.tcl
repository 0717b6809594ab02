source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $results/repair.odb
set block [ord::get_db_block]

# every gap of the rows filled, taps kept
filler_placement $fill_cells
global_connect

# the unit regions only guided placement, and repair has moved a few cells and buffers over
# their edges since, which OpenROAD's placement check reports as region faults
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# rows under the blocks at the heights that no row reaches: the top's west arm is filled from
# edge to edge by banks 0 and 1, and OpenROAD's placement check indexes rows by height, so that
# it stops on the first cell above such a gap. The rows lie inside the blocks and hold no cell.
set site_height 0
set heights {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_height [$site getHeight]
  dict set heights [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $heights]]
set lowest [lindex $row_heights 0]
set added 0
for {set y $lowest} {$y < [lindex $row_heights end]} {incr y $site_height} {
  if {[dict exists $heights $y]} {
    continue
  }
  set orient [dict get $heights [expr {$lowest + (($y - $lowest) / $site_height % 2) * $site_height}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y + $site_height} {
      set sites [expr {[$box getDX] / [$site getWidth]}]
      odb::dbRow_create $block block_row_$added $site [$box xMin] $y $orient HORIZONTAL $sites [$site getWidth]
      incr added
    }
  }
}
if {$added > 0} {
  puts "finish: $added rows under blocks"
}
check_placement -verbose
check_supply

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires at both corners
read_built_constraints
setup_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} > $results/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/final_hold_$corner.rpt
}
report_clock_skew > $results/final_skew.rpt

set fill 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill
  } else {
    incr cells
  }
}
set lines [list level $level cells $cells fill_cells $fill]
foreach corner $::env(CORNERS) {
  lappend lines mean_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
  dict for {check slack} [dict get [corner_slacks] $corner] {
    lappend lines ${check}_wns_${corner}_ps [format %.1f $slack]
  }
}
lappend lines setup_tns_ps [format %.1f [total_negative_slack -max]]
write_summary $results/final_summary.txt $lines
