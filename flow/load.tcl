set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
source $::env(FLOW_DIR)/$level.tcl
source $::env(FLOW_DIR)/checks.tcl

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}

# slow corner
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}

# the scan flop that replaces a plain one, same drive and flavor
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} {
    return ""
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "$name has no scan twin $twin"
  }
  return $twin_master
}

proc scan_area_increase {master} {
  set twin [scan_twin $master]
  if {$twin eq ""} {
    return 0.0
  }
  return [expr {[ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# rows cover the core less the macros and their halos, the base of utilization
proc free_core_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}
