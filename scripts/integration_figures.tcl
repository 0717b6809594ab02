read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# outline
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set corner [list [$point getX] [$point getY]]
  if {$corner ne [lindex $corners 0]} {
    lappend corners $corner
  }
}
if {[llength $corners] < 4} {
  fail "the die has [llength $corners] corners"
}
puts "outline: [join [lmap corner $corners {format (%s,%s) [um [lindex $corner 0]] [um [lindex $corner 1]]}] { }]"
set die [$block getDieArea]
puts "bounding box: [um [$die dx]] x [um [$die dy]] um"

# outline edges, each named by its line
set edges {}
foreach from $corners to [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x0 == $x1} {
    lappend edges [list "x [um $x0]" x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    lappend edges [list "y [um $y0]" y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}

# signal pins by edge and port: count, direction, layers, span along the edge, depth into the die
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      foreach edge $edges {
        lassign $edge name axis line low high
        if {$axis eq "x" && $cy >= $low && $cy <= $high} {
          set gap [expr {abs($cx - $line)}]
          set along [list [$box yMin] [$box yMax]]
        } elseif {$axis eq "y" && $cx >= $low && $cx <= $high} {
          set gap [expr {abs($cy - $line)}]
          set along [list [$box xMin] [$box xMax]]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
          if {$axis eq "x"} {
            set ends [list [expr {abs([$box xMin] - $line)}] [expr {abs([$box xMax] - $line)}]]
          } else {
            set ends [list [expr {abs([$box yMin] - $line)}] [expr {abs([$box yMax] - $line)}]]
          }
          set nearest [list $name $gap $along [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
        }
      }
      if {$nearest eq ""} {
        fail "pin [$bterm getName] faces no edge of the outline"
      }
      lassign $nearest edge gap along near far
      set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
      set key [list $edge $port]
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create bits {} direction [$bterm getIoType] layers {} low [lindex $along 0] high [lindex $along 1] near $near far $far]
      }
      set group [dict get $groups $key]
      dict lappend group bits [$bterm getName]
      dict lappend group layers [[$box getTechLayer] getName]
      dict set group low [expr {min([dict get $group low], [lindex $along 0])}]
      dict set group high [expr {max([dict get $group high], [lindex $along 1])}]
      dict set group near [expr {min([dict get $group near], $near)}]
      dict set group far [expr {max([dict get $group far], $far)}]
      dict set groups $key $group
    }
  }
}
if {[dict size $groups] == 0} {
  fail "no signal pin"
}
puts "\nedge        port          bits  direction  layers        along the edge (um)    inside the edge (um)"
foreach key [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    expr {$order != 0 ? $order : [string compare [lindex $a 1] [lindex $b 1]]}
  }}} [dict keys $groups]] {
  set group [dict get $groups $key]
  puts [format "%-11s %-13s %4d  %-9s  %-12s  %8s to %8s  %6s to %6s" {*}$key \
    [llength [lsort -unique [dict get $group bits]]] [dict get $group direction] [join [lsort -unique [dict get $group layers]] ,] \
    [um [dict get $group low]] [um [dict get $group high]] [um [dict get $group near]] [um [dict get $group far]]]
}

# supply pins: straps by net and layer, their width, pitch and extent
puts ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps [lsort -unique $straps]
  foreach layer [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    set mine [lsort -integer -index 1 [lsearch -all -inline -index 0 $straps $layer]]
    set widths [lsort -unique [lmap strap $mine {um [expr {[lindex $strap 3] - [lindex $strap 1]}]}]]
    set lefts [lmap strap $mine {lindex $strap 1}]
    set pitches [lsort -unique [lmap left [lrange $lefts 1 end] previous [lrange $lefts 0 end-1] {um [expr {$left - $previous}]}]]
    set spans [lsort -unique [lmap strap $mine {format "%s to %s" [um [lindex $strap 2]] [um [lindex $strap 4]]}]]
    puts "[$bterm getName] pins on $layer: [llength $mine] straps [join $widths ,] um wide, pitch [join $pitches ,] um, first at x [um [lindex $lefts 0]], last at x [um [lindex $lefts end]], y [join $spans {; }] um"
  }
}

# signal wires over each block, by layer: the layers that the parent routes over its blocks
set over {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend over [$inst getName] [$inst getBBox]
  }
}
set length {}
set nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach {name box} $over {
        if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
          set key [list $name [[$shape getTechLayer] getName]]
          dict incr length $key [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
          dict set nets $key [$net getName] 1
        }
      }
    }
  }
}
puts ""
foreach {name box} $over {
  set found 0
  foreach key [lsort [dict keys $length]] {
    if {[lindex $key 0] eq $name} {
      puts "over $name on [lindex $key 1]: [dict size [dict get $nets $key]] nets, [format %.0f [ord::dbu_to_microns [dict get $length $key]]] um of wire"
      set found 1
    }
  }
  if {!$found} {
    puts "over $name: no signal wire"
  }
}
