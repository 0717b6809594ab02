source $::env(FLOW_DIR)/load.tcl

read_db $results/pdn.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# plain flops to scan flops, shift enable on every one
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} [$master getName]]} {
      lappend kept $name
    }
    continue
  }

  # the scan flop has more pins than the plain one, so a new instance takes the name and group
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# flops left plain must be named in the settings, and are on no chain
set unexpected {}
foreach name $kept {
  set expected 0
  foreach pattern $plain_flops {
    if {[string match $pattern $name]} {
      set expected 1
    }
  }
  if {!$expected} {
    lappend unexpected "$name ([[[$block findInst $name] getMaster] getName])"
  }
}
if {[llength $unexpected] > 0} {
  puts [join $unexpected \n]
  fail_stage "[llength $unexpected] flops have no scan twin"
}
if {$swapped == 0} {
  fail_stage "no flop to swap"
}
puts "scan swap: $swapped flops now scan flops, [llength $kept] kept plain"

global_connect
check_supply -floorplanning

write_db $results/scan_swap.odb
