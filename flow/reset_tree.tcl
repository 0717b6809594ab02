# planned tree of the asynchronous reset: a leaf buffer beside each group of copies and a trunk
# from the pin along the spine, fixed before repair so that the repairs leave the net alone
lassign $reset_tree port trunk_cell leaf_cell span
set net [[$block findBTerm $port] getNet]

# the pin's own buffer stays; buffers that placement put behind it go, so that the tree starts
# from the flops themselves
proc reset_loads {net} {
  set loads {}
  set buffers {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [llength [$inst getITerms]] <= 4 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lassign [reset_loads [$output getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $term
    }
  }
  return [list $loads $buffers]
}
lassign [reset_loads $net] load_terms buffers
if {[llength $load_terms] == 0} {
  fail_stage "reset tree: $port reaches no flop"
}
if {[llength $buffers] == 0 || [llength [[[$block findBTerm $port] getNet] getITerms]] != 1} {
  fail_stage "reset tree: $port has no buffer of its own"
}
set port_buffer [lindex $buffers 0]
set net [[[$block findInst $port_buffer] findITerm Y] getNet]
if {[llength $buffers] > 1} {
  remove_buffers {*}[lrange $buffers 1 end]
}
set loads {}
foreach term [$net getITerms] {
  if {[$term isInputSignal]} {
    set box [[$term getInst] getBBox]
    lappend loads [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
}
if {[llength $loads] != [llength $load_terms]} {
  fail_stage "reset tree: [llength $loads] loads behind the pin buffer $port_buffer, [llength $load_terms] before the buffers were removed"
}
if {[llength $loads] < 2} {
  fail_stage "reset tree: $port has [llength $loads] loads behind its pin buffer"
}

# groups of loads within the span in x, west to east
set groups {}
set group {}
foreach load [lsort -real -index 0 $loads] {
  if {$group ne "" && [lindex $load 0] - [lindex $group 0 0] > $span} {
    lappend groups $group
    set group {}
  }
  lappend group $load
}
lappend groups $group

# leaves at each group's centre, then the trunk from the far end back to the pin
set feeds {}
set index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set pins [lmap load $group {get_pins [lindex $load 2]}]
  set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list $x $y] \
    -buffer_name reset_leaf$index -net_name reset_leaf$index]
  lappend feeds [list $x $y [get_pins [get_name $leaf]/A]]
  incr index
}
set next {}
set index [llength $feeds]
foreach feed [lreverse $feeds] {
  incr index -1
  lassign $feed x y pin
  set trunk [insert_buffer -buffer_cell $trunk_cell -load_pins [concat $pin $next] -location [list $x [expr {$y + 1.0}]] \
    -buffer_name reset_trunk$index -net_name reset_trunk$index]
  set next [get_pins [get_name $trunk]/A]
}
foreach inst [get_cells reset_*] {
  set_dont_touch [get_nets -of_objects [get_pins [get_name $inst]/Y]]
}
set_dont_touch $net
foreach group $groups {
  puts "reset group: [join [lmap load $group {format {%s at %.1f %.1f} [lindex $load 2] [lindex $load 0] [lindex $load 1]}] {, }]"
}
puts [format "reset tree: %d loads of %s in %d groups, a trunk of %d buffers" [llength $loads] $port [llength $groups] [llength $groups]]
