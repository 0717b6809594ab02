read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# um per pixel: the top at 0.4, the partitions at 0.25
set resolution 0.25
if {[$block getName] eq "betelgeuse_dir"} {
  set resolution 0.4
}
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

# cells and macros over the upper straps, rails hidden
set options {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Layers/M1 false}
  -display_option {Layers/M2 false}
}

# The viewer leaves out every standard cell whose row is less than a pixel high, which hid the
# top's own cells at 0.4 um. Module view fills each instance in its module's colour instead, one
# colour for a flat netlist. It is used before routing only, because fill would cover the die.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {!$routed && $resolution > $row_height} {
  lappend options -display_option {{Misc/Module view} true}
}

save_image -resolution $resolution {*}$options $::env(IMAGE)
