source $::env(FLOW_DIR)/floorplan.tcl

# pins where the start layout has them. The pin placer orders a group's pins by the netlist, so the
# patched netlist would move them, and the top was laid out against the start's abstract.
set file [open $::env(START)]
set def [read $file]
close $file
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $def -> units]} {
  fail_stage "no units in $::env(START)"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $def -> pins]} {
  fail_stage "no pins in $::env(START)"
}
set number {(-?[0-9]+)}
set shape [string map [list @ $number] {\+ LAYER (\S+) \( @ @ \) \( @ @ \)\s+\+ (PLACED|FIXED) \( @ @ \) N\s*$}]
set moved 0
set kept 0
foreach statement [split $pins ";"] {
  if {![regexp {^\s*- (\S+) } $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
    continue
  }
  if {![regexp $shape $statement -> layer x0 y0 x1 y1 status x y]} {
    fail_stage "pin $name of $::env(START) is not one shape in orientation N"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_stage "pin $name of $::env(START) is no port of the netlist"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set center_x [expr {($x + ($x0 + $x1) / 2.0) / $units}]
  set center_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
  if {[ord::dbu_to_microns [$box xCenter]] == $center_x && [ord::dbu_to_microns [$box yCenter]] == $center_y} {
    incr kept
  } else {
    incr moved
  }
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
    -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]] -placed_status
}
puts "pins from the start layout: [expr {$kept + $moved}] placed, $moved of them away from the pin placer's place"

write_db $results/floorplan.odb
