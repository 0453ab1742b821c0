# Clock trunk routing

# The detailed router keeps to the global-route guides only loosely and
# reaches pins on any signal layer, so the trunk nets are routed first and
# alone. Below M6 they may only use a window around each of their pins, and
# their guides lie on M6 and M7 apart from one via stack per pin gcell.

proc trunk_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Move every guide of the trunk nets below M6 up to M6 (horizontal) or M7
# (vertical), and give each pin gcell a via stack from M1 to M6
proc trunk_lift_guides {nets} {
  set tech [ord::get_db_tech]
  set stack {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend stack [$tech findLayer $name]
  }
  set horizontal [$tech findLayer M6]
  set vertical [$tech findLayer M7]
  set lifted 0
  foreach net $nets {
    set pin_cells [dict create]
    set boxes {}
    foreach guide [$net getGuides] {
      set rect [trunk_box [$guide getBox]]
      set layer [$guide getLayer]
      if {[$guide isConnectedToTerm]} {
        dict set pin_cells $rect 1
      }
      if {[$layer getRoutingLevel] < [$horizontal getRoutingLevel]} {
        if {[$guide isConnectedToTerm]} {
          continue
        }
        set layer [expr {[$layer getDirection] eq "HORIZONTAL" ? $horizontal : $vertical}]
        incr lifted
      }
      lappend boxes [list $layer $rect $layer]
    }
    foreach rect [dict keys $pin_cells] {
      foreach layer [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        lappend boxes [list $layer $rect $upper]
      }
      lappend boxes [list $horizontal $rect $horizontal]
    }

    $net clearGuides
    set seen [dict create]
    foreach entry $boxes {
      lassign $entry layer rect via
      set key "[$layer getName] $rect"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] 0]
      if {$layer eq [lindex $stack 0] && [dict exists $pin_cells $rect]} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  puts "route: lifted $lifted guides of [llength $nets] trunk nets to M6 and M7"
}

# Take the guides off every other signal net, so that the router leaves
# those nets alone, and return them for trunk_restore_guides
proc trunk_set_aside_guides {nets} {
  set keep [dict create]
  foreach net $nets {
    dict set keep [$net getName] 1
  }
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [trunk_box [$guide getBox]] \
        [$guide isConnectedToTerm] [$guide isCongested]]
    }
    lappend saved $net $guides
    $net clearGuides
  }
  puts "route: set aside the guides of [expr {[llength $saved] / 2}] nets"
  return $saved
}

proc trunk_restore_guides {saved} {
  foreach {net guides} $saved {
    foreach entry $guides {
      lassign $entry layer via rect term congested
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] $congested]
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  puts "route: restored the guides of [expr {[llength $saved] / 2}] nets"
}

# Return a window around each pin of the nets, the pin box bloated by
# margin (dbu). Where two windows come within gap of each other, both are cut
# back to either side of the middle between their pins. Windows of different
# nets are cut too, since a wire could otherwise pass through the window of
# another net to join two pins of its own.
proc trunk_pin_windows {nets margin gap} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend pins [trunk_box [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [trunk_box $box]
        }
      }
    }
  }
  set windows {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }

  # Split the windows that meet along the wider gap between their pins
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $windows $i] ax0 ay0 ax1 ay1
      lassign [lindex $windows $j] bx0 by0 bx1 by1
      if {$ax0 > $bx1 + $gap || $bx0 > $ax1 + $gap || $ay0 > $by1 + $gap || $by0 > $ay1 + $gap} {
        continue
      }
      lassign [lindex $pins $i] px0 py0 px1 py1
      lassign [lindex $pins $j] qx0 qy0 qx1 qy1
      if {max($qx0 - $px1, $px0 - $qx1) >= max($qy0 - $py1, $py0 - $qy1)} {
        set low 0
        set high 2
      } else {
        set low 1
        set high 3
      }
      set first $i
      set second $j
      if {[lindex $pins $i $high] > [lindex $pins $j $low]} {
        set first $j
        set second $i
      }
      set edge [lindex $pins $first $high]
      set next [lindex $pins $second $low]
      set middle [expr {($edge + $next) / 2}]
      lset windows $first $high [expr {max($edge, min([lindex $windows $first $high], $middle - $gap / 2))}]
      lset windows $second $low [expr {min($next, max([lindex $windows $second $low], $middle + $gap / 2))}]
    }
  }
  return $windows
}

# Block the layers over the whole die outside the windows, and return the
# blockages so that they can be removed after the trunk route
proc trunk_block_outside {layers windows} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend edges [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
  }
  set edges [lsort -integer -unique $edges]

  # Cut the die into bands at every window edge and block each band between its windows
  set rects {}
  foreach ya [lrange $edges 0 end-1] yb [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 <= $ya && $y1 >= $yb} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $ya $x0 $yb]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $ya [$die xMax] $yb]
    }
  }

  set blockages {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $rects {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  puts "route: [llength $blockages] temporary blockages on [join $layers {, }] around [llength $windows] pin windows"
  return $blockages
}
