source $::env(FLOW_DIR)/load.tcl

read_db $results/scan_stitch.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
source $platform/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)

# placement with timing, from the places of the first one
buffer_ports
global_placement -timing_driven -skip_initial_place -density $placement_density
if {[info exists reset_tree]} {
  source $::env(FLOW_DIR)/reset_tree.tcl
}
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $results/place_hold.rpt
report_design_area

set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# where each unit's registers landed
set units {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
}
set report [open $results/place_units.txt w]
puts $report [format "%-20s %6s %18s %18s" unit flops x y]
foreach unit [lsort [dict keys $units]] {
  set xs [lmap point [dict get $units $unit] {ord::dbu_to_microns [lindex $point 0]}]
  set ys [lmap point [dict get $units $unit] {ord::dbu_to_microns [lindex $point 1]}]
  puts $report [format "%-20s %6d %8.1f to %6.1f %8.1f to %6.1f" $unit [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $report

# power and static drop, estimates at the slow corner with the macros' stated power
tee -quiet -variable ::power_log {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $::power_log -> power]} {
  fail_stage "report_power gave no total"
}
foreach {pattern watts} $macro_power {
  set matched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      incr matched
    }
  }
  if {$matched == 0} {
    fail_stage "macro power $pattern matches no instance"
  }
}
foreach net {VDD VSS} {
  tee -quiet -variable ::ir_log [list analyze_power_grid -net $net -voltage_file $results/ir_$net.csv {*}[subst $ir_sources]]
  puts $::ir_log
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $::ir_log -> drop($net)]} {
    fail_stage "analyze_power_grid gave no drop for $net"
  }
}

set summary [open $results/place_summary.txt w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization %.4f" [expr {$cell_area / [free_core_area]}]]
puts $summary [format "slvt_share %.4f" [expr {double($slvt) / $cells}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "power_mw %.2f" [expr {$power * 1000}]]
puts $summary [format "ir_drop_pct_vdd %.2f" $drop(VDD)]
puts $summary [format "ir_drop_pct_vss %.2f" $drop(VSS)]
close $summary
puts [exec cat $results/place_summary.txt]

# checks that stop the flow
check_macros
check_supply
check_endpoints $results/place_unconstrained.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
