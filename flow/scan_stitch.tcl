source $::env(FLOW_DIR)/load.tcl

read_db $results/scan_swap.odb
set block [ord::get_db_block]

# a first placement gives the flops their places
global_placement -density $placement_density

# scan flops of this level
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# chains of this level: scan inputs that no partition takes
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]
if {$chains == 0} {
  fail_stage "no scan input is free for a chain of this level"
}
set flop_count [llength $flops]
set length [expr {int(ceil(double($flop_count) / $chains))}]
puts "scan stitch: $flop_count flops on $chains chains of at most $length"
if {$length > $max_chain_length} {
  fail_stage "$flop_count flops need [expr {int(ceil(double($flop_count) / $max_chain_length))}] chains, the level has $chains"
}

# chain k takes the k-th band from the port edge down, west to east, from scan_in to scan_out
set flops [lsort -real -decreasing -index 2 $flops]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $results/scan_chains.txt w]
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $chain_ports $band]
  set first [expr {$band * $flop_count / $chains}]
  set last [expr {($band + 1) * $flop_count / $chains - 1}]
  set members [lsort -real -index 1 [lrange $flops $first $last]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # the port's tie cell gives way to a buffer behind the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    $port disconnect
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [lindex $members end] last_flop x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $members] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach flop $members {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report

write_db $results/scan_stitch.odb
