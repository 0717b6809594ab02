source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/handoff_outline.tcl

set level $::env(LEVEL)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# outline and pins of the database, which the check holds the abstract and views to
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend points {*}$point
}
if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
  set points [lrange $points 0 end-2]
}
set die [$block getDieArea]
set facts [open $::env(FACTS) w]
puts $facts [list dbu [[ord::get_db_tech] getDbUnitsPerMicron]]
puts $facts [list die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $facts [list outline $points]
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin [list [$bterm getName] [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
  lappend pins $pin
  puts $facts [list pin $pin]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr blocks [[$inst getMaster] getName]
  }
}
puts $facts [list blocks $blocks]
close $facts
puts "handoff: $level has [llength $pins] pins and an outline of [expr {[llength $points] / 2}] corners"

proc microns {values} {
  lmap value $values {
    string trimright [string trimright [format %.3f [ord::dbu_to_microns $value]] 0] .
  }
}

# The writer gives an outline that is not a rectangle as its bounding box and blocks that box on
# every layer, which closes the notch and buries the signal pins on its edge. The obstructions are
# drawn again as the outline's rectangles, with a lane open from each such pin to the edge on its layer.
# The kit's technology LEF has no OVERLAP layer, so the outline cannot be given that way.
proc draw_outline {lef points pins die} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    error "$lef has no obstructions"
  }
  set box_line "RECT  [join [microns $die]] ;"
  set layers {}
  foreach {layer_line rect_line} [split [string range $text {*}$section] \n] {
    if {![regexp {^    LAYER (\S+) ;$} $layer_line -> layer] || [string trim $rect_line] ne $box_line} {
      error "$lef: obstructions other than the bounding box on every layer ($layer_line $rect_line)"
    }
    lappend layers $layer
  }

  set rects [outline_rects $points]
  set lanes {}
  foreach pin $pins {
    lassign $pin name type direction shapes
    if {$type in {POWER GROUND}} {
      continue
    }
    foreach shape $shapes {
      set layer [[ord::get_db_tech] findLayer [lindex $shape 0]]
      set lane [pin_lane [lrange $shape 1 end] $points [$layer getPitch]]
      if {$lane ne ""} {
        dict lappend lanes [lindex $shape 0] $lane
      }
    }
  }

  set obstructions {}
  foreach layer $layers {
    lappend obstructions "    LAYER $layer ;"
    set layer_rects $rects
    if {[dict exists $lanes $layer]} {
      foreach lane [dict get $lanes $layer] {
        set layer_rects [subtract_box $layer_rects $lane]
      }
    }
    foreach rect $layer_rects {
      lappend obstructions "     RECT  [join [microns $rect]] ;"
    }
  }
  set file [open $lef w]
  puts -nonewline $file [string replace $text {*}$section [join $obstructions \n]]
  close $file
  puts "handoff: obstructions of $lef drawn as [llength $rects] rectangles of the outline,\
    [llength [concat {*}[dict values $lanes]]] pin lanes open"
}

# {start end} of a pin's group in a Liberty text
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "no pin $pin in the timing view"
  }
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "the group of pin $pin has no end"
}

# pins of one view put in place of those of another, with the table templates that they use
proc replace_pins {lib other pins} {
  foreach name [list $lib $other] {
    set file [open $name]
    set texts($name) [read $file]
    close $file
  }
  set text $texts($lib)
  set templates {}
  foreach pin $pins {
    set group [string range $texts($other) {*}[pin_group $texts($other) $pin]]
    set renames {}
    foreach {-> template} [regexp -all -inline {\((template_[0-9]+)\)} $group] {
      dict set templates $template ideal_$template
      lappend renames ($template) (ideal_$template)
    }
    set text [string replace $text {*}[pin_group $text $pin] [string map $renames $group]]
  }
  set definitions {}
  dict for {template renamed} $templates {
    if {![regexp "\n(  lu_table_template\\($template\\) \\{\[^\}\]*\\})" $texts($other) -> definition]} {
      error "no template $template in $other"
    }
    lappend definitions [string map [list "($template)" "($renamed)"] $definition]
  }
  set cell [string first "\n  cell (" $text]
  if {$cell < 0} {
    error "$lib has no cell"
  }
  set text [string replace $text $cell $cell "\n[join $definitions \n]\n"]
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}

# timing view of one corner; the parent drives the pins, so the constraints are read without
# port drivers, which would add their delay to every arc
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set ::port_drivers 0
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set lib $::env(OUT)/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner $lib
  puts [format "handoff: %s at %s, mean clock arrival %.1f ps" $level $corner [mean_clock_arrival clk]]

  # The constraints bound rst_n with set_max_delay -ignore_clock_latency. Written against the
  # propagated clock, its arc nets the insertion delay out of the path, so a parent that applies
  # the same bound saw some 370 ps more slack at SS than flat timing. Its arcs are written again
  # with the clock ideal and take the place of those in the view.
  set bounded_inputs [lmap port [get_ports -quiet rst_n] {get_full_name $port}]
  if {[llength $bounded_inputs] > 0} {
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner $lib.ideal
    replace_pins $lib $lib.ideal $bounded_inputs
    file delete $lib.ideal
    puts "handoff: $level at $corner, arcs of $bounded_inputs against the ideal clock"
  }

  if {$corner eq "SS"} {
    set lef $::env(OUT)/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef
    if {[llength $points] > 8} {
      draw_outline $lef $points $pins [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
  }
}
