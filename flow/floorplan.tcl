source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# every port in exactly one pin group
set group_of {}
foreach {group edge patterns} $pin_groups {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      if {[dict exists $group_of $name]} {
        error "port $name is in pin groups [dict get $group_of $name] and $group"
      }
      dict set group_of $name $group
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $group_of [$bterm getName]]} {
    error "port [$bterm getName] is in no pin group"
  }
}

source $::env(FLOW_DIR)/$outline_script

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# macros fixed where the outline put them, rows cut around their halos
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# unit regions: each unit's registers within its box, other cells free to enter
foreach {name box patterns} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "unit region $name holds no instance"
  }
  puts "unit region $name: $members instances in $box"
}

# pins by interface
foreach {name layer x y} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.2}
}
foreach {group region} $pin_regions {
  set names [dict keys [dict filter $group_of value $group]]
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_layer

check_macros
write_db $results/floorplan.odb
