set level $env(SYNTH_LEVEL)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries: the slow cells first, since the first sets the units, then macros and partitions
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $env(SYNTH_LEFS) 0]
read_lef -library [lrange $env(SYNTH_LEFS) 1 end]
set_dont_use $env(SYNTH_DONT_USE)

set vt [lindex [regexp -inline {_(L|R|SL)VT_} [lindex $env(SYNTH_LIBS) 0]] 1]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$vt H] -low [list TIELOx1_ASAP7_75t_$vt L]

# registers keep their names, values and polarity, so that the checks against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources; the hardened partitions stay instances at the top
set rtl_options [list -top $level -ignore_assertions]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v

# cell count and threshold share
set total 0
set area 0.0
array set flavour {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
  incr total
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> tag]} {
    incr flavour($tag)
  } else {
    incr flavour(other)
  }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells $total"
foreach tag {L R SL other} {
  puts $summary [format "cells_%s %d %.1f%%" $tag $flavour($tag) [expr {$total ? 100.0 * $flavour($tag) / $total : 0}]]
}
puts $summary "area_um2 [format %.1f $area]"
set worst [worst_slack -max]
puts $summary "ideal_clock_wns_ps [expr {$worst > 1e29 ? "none" : [format %.1f $worst]}]"
puts $summary "ideal_clock_tns_ps [format %.1f [total_negative_slack -max]]"
close $summary
