source $::env(FLOW_DIR)/load.tcl

read_db $results/place.odb
set corner $::env(CORNER)

# port drivers stay out of the arcs, since the parent drives the pins
set ::port_drivers 0
read_constraints $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $results/views
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "SS"} {
  set lef $results/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # the top mirrors banks 0 and 1, which the abstract must allow
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text]} {
    error "$lef has no CLASS BLOCK line"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
