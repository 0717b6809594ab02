source $::env(FLOW_DIR)/load.tcl
read_db $results/place.odb
set block [ord::get_db_block]

switch $::env(FAULT) {
  constraints {
    read_constraints tests/cases/constraint_matches_nothing.sdc
  }
  endpoints {
    read_constraints tests/cases/outputs_without_delay.sdc
    check_endpoints $results/fault_unconstrained.rpt
  }
  supply {
    set inst [lindex [$block getInsts] 100]
    [$inst findITerm VDD] disconnect
    check_supply
  }
  macro {
    set macro [$block findInst u_sram1.u_macro]
    $macro setPlacementStatus PLACED
    $macro setLocation [lindex [$macro getLocation] 0] 1000
    $macro setPlacementStatus FIRM
    check_macros
  }
}
puts "no fault found"
