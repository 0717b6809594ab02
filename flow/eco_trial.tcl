source $::env(FLOW_DIR)/load.tcl

read_db $::env(START)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "start $::env(START) sha256 [lindex [exec sha256sum $::env(START)] 0]"

# registers by their RTL names, with the flop's sequential suffix taken off
set registers {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^(.+)\$_[A-Z0-9_]+$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}
puts $report "registers [dict size $registers]"

# the new add-sharer term reads these registers of every in-flight entry
set read_total 0
set read_found 0
set entries 0
while {[dict exists $registers "u_inflight.valid\[$entries\]"]} {
  incr entries
}
puts $report "in-flight entries $entries"
foreach pattern {
  {u_inflight.valid[%d]} {u_inflight.hold[%d]} {u_inflight.waiting[%d]} {u_inflight.wait_wake[%d]}
  {u_inflight.pool_todo[%d]} {u_inflight.pool_wait[%d]} {u_inflight.g_entry[%d].opcode_q[0]}
  {u_inflight.g_entry[%d].opcode_q[1]} {u_inflight.g_entry[%d].opcode_q[2]}
  {u_inflight.g_entry[%d].evict_q} {u_inflight.g_entry[%d].pool_op_q[0]}
  {u_inflight.g_entry[%d].pool_op_q[1]} {u_inflight.g_entry[%d].pool_op_q[2]}
} {
  set found 0
  for {set entry 0} {$entry < $entries} {incr entry} {
    incr read_total
    if {[dict exists $registers [format $pattern $entry]]} {
      incr found
      incr read_found
    }
  }
  puts $report [format "read   %-40s %2d of %d entries" [string map {%d e} $pattern] $found $entries]
}

# the replay's side reads the operation's kind in cycle 4
foreach name {u_lookup.op_request u_lookup.op_replay u_lookup.op_read_shared} {
  incr read_total
  set state [expr {[dict exists $registers $name] ? "register" : "missing"}]
  if {$state eq "register"} {
    incr read_found
  }
  puts $report [format "read   %-40s %s" $name $state]
}

# what the change must drive or read inside the decision: none is a register, so only a name that
# synthesis kept would do
set inner_found 0
set inner {
  {u_decision.entry_add_pending}  "per-entry add-sharer pending, into the reduction"
  {u_decision.blockers}           "per-entry blocker of the decided line"
  {u_decision.only_adds}          "every blocker an add-sharer"
  {u_decision.blocked}            "any blocker"
  {u_decision.hit}                "hit of cycle 3 after the patch"
  {u_decision.hit_vector}         "vector bit of the patched hit"
  {u_decision.hit_state}          "state of the patched hit"
  {u_decision.hit_way}            "way of the patched hit"
}
foreach {name what} $inner {
  set short [string map {u_decision. {}} $name]
  set pattern "^(u_decision\\.)?${short}(\\\[\[0-9\]+\\\])?\$"
  set nets 0
  foreach net [$block getNets] {
    if {[regexp $pattern [string map {\\ {}} [$net getName]]]} {
      incr nets
    }
  }
  if {$nets > 0} {
    incr inner_found
  }
  puts $report [format "needs  %-32s %-48s nets by name %d" $name $what $nets]
}

# names outside registers and ports, by their stem: buffers, the clock tree, release 1.3's gates
set total 0
set stems {}
foreach net [$block getNets] {
  incr total
  set name [$net getName]
  if {[regexp {^_[0-9]+_$} $name] || [$net getBTerms] ne ""} {
    continue
  }
  regsub {[0-9].*$} $name {} stem
  dict incr stems $stem
}
puts $report "nets $total"
foreach stem [lsort [dict keys $stems]] {
  puts $report [format "named  %-32s %d" $stem [dict get $stems $stem]]
}
puts $report "registers read: $read_found of $read_total"
puts $report "inner nets found by name: $inner_found of [expr {[llength $inner] / 2}]"
if {$inner_found == 0} {
  puts $report "trial: not buildable from register pins or kept names; the change must join the reduction to only_adds and the branch of the decision, which only the hit-way compare and the patch mux of cycle 4 give"
} else {
  puts $report "trial: some inner nets carry names; build the change from them"
}
close $report
