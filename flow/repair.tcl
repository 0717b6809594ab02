source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $results/route.odb
set block [ord::get_db_block]
read_built_constraints
setup_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
read_spef $results/route.spef
set routed_slacks [corner_slacks]

set misses 0
dict for {corner checks} $routed_slacks {
  dict for {check slack} $checks {
    if {$slack < 0} {
      incr misses
    }
  }
}

# an ECO round on the routed database, only where the extracted timing misses
if {$misses > 0} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  detailed_placement
  check_placement -verbose

  # wires of every net whose pins changed or moved are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/repair_drc.rpt -verbose 1
  write_db $results/repair.odb

  set file [open $results/repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/repair.spef
  read_spef $results/repair.spef
} else {
  puts "repair: the routed database meets setup and hold at every corner"
  set violations 0
  write_db $results/repair.odb
  file copy -force $results/route.spef $results/repair.spef
}

set lines [list level $level eco_round [expr {$misses > 0}]]
foreach {stage slacks} [list routed $routed_slacks repaired [corner_slacks]] {
  dict for {corner checks} $slacks {
    dict for {check slack} $checks {
      lappend lines ${stage}_${check}_wns_${corner}_ps [format %.1f $slack]
    }
  }
}
lappend lines router_violations $violations
write_summary $results/repair_summary.txt $lines
if {$violations > 0} {
  fail_stage "$violations router violations after the repair, see $results/repair_drc.rpt"
}
