source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $results/place.odb
set block [ord::get_db_block]
read_constraints $::env(SDC)
setup_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)

# the placer buffers no input held by case analysis, so scan_en gets its port buffer here
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_en_port_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
lassign [$port getFirstPinLocation] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "scan_en: port buffer before [llength [$buffered getITerms]] loads"

# the tree builder would give the SRAMs a branch of their own, early against the registers that
# read them, so their clock pins are taken off the tree here and joined to the register tree below
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  lappend detached $pin [$pin getNet]
  $pin disconnect
}
puts "clock tree: [expr {[llength $detached] / 2}] SRAM clock pins detached"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$::env(CTS_TOOL_ARGS)

# a level's own step on the built tree, where its settings define one
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# each SRAM gets a leaf buffer of its own at its pin, fed like the nearest leaf of its clock net behind
# the same gating, since its pin load on a shared leaf buffer made it about 100 ps late at the slow corner
proc clock_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set leaves [concat $leaves [clock_leaves [[[$iterm getInst] findITerm Y] getNet]]]
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
foreach {pin net} $detached {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent $net
  set best_distance -1
  foreach leaf [clock_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set parent [[$driver findITerm A] getNet]
      set best_distance $distance
    }
  }
  set name [string map {. _} [[$pin getInst] getName]]
  if {$best_distance < 0} {
    $pin connect $parent
    puts "clock tree: $name on [$parent getName] directly"
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
  set leaf [odb::dbNet_create $block clknet_sram_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on its own leaf from [$parent getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the pin"
}
global_connect
detailed_placement

# port budgets follow the built tree
read_built_constraints
estimate_parasitics -placement
if {[info procs apply_partition_budgets] ne ""} {
  apply_partition_budgets SS
}

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew > $results/cts_skew.rpt
report_clock_latency > $results/cts_latency.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 > $results/cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $results/cts_hold_$corner.rpt
}
set clock_cells 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
set lines [list level $level clock_buffers $clock_cells]
foreach corner $::env(CORNERS) {
  lappend lines mean_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
  dict for {check slack} [dict get [corner_slacks] $corner] {
    lappend lines ${check}_wns_${corner}_ps [format %.1f $slack]
  }
}
lappend lines setup_tns_ps [format %.1f [total_negative_slack -max]]
write_summary $results/cts_summary.txt $lines

check_endpoints $results/cts_unconstrained.rpt
write_db $results/cts.odb
