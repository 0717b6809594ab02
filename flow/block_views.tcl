source $::env(FLOW_DIR)/load.tcl

read_db $results/final.odb
set corner $::env(CORNER)

# extracted wires and the built tree, one corner loaded; the parent drives the pins, so the
# constraints are read without port drivers, which would add their delay to every arc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views/views_$corner.spef
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/views/views_$corner.spef
file delete $results/views/views_$corner.spef

write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
puts [format "views: %s at %s, mean clock arrival %.1f ps" $level $corner [mean_clock_arrival clk]]

# the top mirrors banks 0 and 1, which the abstract must allow
if {$corner eq "SS"} {
  set lef $results/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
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
