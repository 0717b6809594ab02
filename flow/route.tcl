source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $results/cts.odb
set block [ord::get_db_block]
read_built_constraints
setup_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use $::env(DONT_USE)

# global route: any overflow stops the stage before a detailed route is tried
if {[catch {global_route -congestion_report_file $results/congestion.rpt -verbose} message]} {
  fail_stage "global route left overflow ($message), see $results/congestion.rpt"
}
estimate_parasitics -global_routing
set global_slacks [corner_slacks]
if {[info procs apply_partition_budgets] ne ""} {
  apply_partition_budgets SS
}

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt} message]} {
  fail_stage "global route after repair left overflow ($message)"
}
estimate_parasitics -global_routing
set repaired_slacks [corner_slacks]
write_db $results/global_route.odb

# ASAP7's LEF has no antenna rules, so the repair has nothing to do; a violation stops the stage
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/route_antenna.rpt]
write_db $results/route.odb

set file [open $results/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0 || $antennas > 0} {
  file copy -force $results/route.odb $results/route_with_violations.odb
  fail_stage "$violations router violations and $antennas antenna violations, see $results/route_drc.rpt"
}

# timing on extracted wires; the database is written first, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 > $results/route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $results/route_hold_$corner.rpt
}

set lines [list level $level]
foreach {stage slacks} [list global $global_slacks repaired $repaired_slacks routed [corner_slacks]] {
  dict for {corner checks} $slacks {
    dict for {check slack} $checks {
      lappend lines ${stage}_${check}_wns_${corner}_ps [format %.1f $slack]
    }
  }
}
lappend lines setup_tns_ps [format %.1f [total_negative_slack -max]]
lappend lines router_violations $violations antenna_violations $antennas
write_summary $results/route_summary.txt $lines
