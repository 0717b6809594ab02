# rectangles of a rectilinear outline {x0 y0 x1 y1 ...}, one slab between each two heights of its corners
proc outline_rects {points} {
  set count [expr {[llength $points] / 2}]
  set verticals {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    set next [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
      lappend verticals [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set heights [lsort -integer -unique [lmap {x y} $points {set y}]]
  set rects {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set xs {}
    foreach edge $verticals {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend xs $x
      }
    }
    foreach {left right} [lsort -integer $xs] {
      lappend rects [list $left $low $right $high]
    }
  }
  return $rects
}

# the stretch from a pin to the nearest outline edge that faces it, widened by margin on either
# side; empty for a pin that reaches the outline
proc pin_lane {box points margin} {
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set count [expr {[llength $points] / 2}]
  set gap ""
  set lane {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    set next [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] bx by
    set found {}
    if {$ay == $by && $cx > min($ax, $bx) && $cx < max($ax, $bx)} {
      if {$ay >= $y1} {
        set found [list [expr {$ay - $y1}] [list [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] $ay]]
      } elseif {$ay <= $y0} {
        set found [list [expr {$y0 - $ay}] [list [expr {$x0 - $margin}] $ay [expr {$x1 + $margin}] $y0]]
      }
    } elseif {$ax == $bx && $cy > min($ay, $by) && $cy < max($ay, $by)} {
      if {$ax >= $x1} {
        set found [list [expr {$ax - $x1}] [list $x1 [expr {$y0 - $margin}] $ax [expr {$y1 + $margin}]]]
      } elseif {$ax <= $x0} {
        set found [list [expr {$x0 - $ax}] [list $ax [expr {$y0 - $margin}] $x0 [expr {$y1 + $margin}]]]
      }
    }
    if {$found ne "" && ($gap eq "" || [lindex $found 0] < $gap)} {
      lassign $found gap lane
    }
  }
  if {$gap eq "" || $gap == 0} {
    return {}
  }
  return $lane
}

# rectangles less a box
proc subtract_box {rects box} {
  lassign $box bx0 by0 bx1 by1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$by0 > $y0} {
      lappend kept [list $x0 $y0 $x1 $by0]
    }
    if {$by1 < $y1} {
      lappend kept [list $x0 $by1 $x1 $y1]
    }
    set low [expr {max($y0, $by0)}]
    set high [expr {min($y1, $by1)}]
    if {$bx0 > $x0} {
      lappend kept [list $x0 $low $bx0 $high]
    }
    if {$bx1 < $x1} {
      lappend kept [list $bx1 $low $x1 $high]
    }
  }
  return $kept
}
