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
proc trunk_pin_windows {nets margin gap reach} {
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

  # Widen each window across the supply straps that come within reach of
  # its pin, to margin beyond either edge of the strap. A strap over the pin
  # otherwise leaves too little room beside it for the via stack to reach
  # the trunk layers.
  set straps [trunk_supply_straps {M3 M4 M5}]
  set widened 0
  for {set i 0} {$i < [llength $windows]} {incr i} {
    lassign [lindex $windows $i] x0 y0 x1 y1
    lassign [lindex $pins $i] px0 py0 px1 py1
    foreach strap $straps {
      lassign $strap vertical sx0 sy0 sx1 sy1
      if {$sx0 >= $px1 + $reach || $sx1 <= $px0 - $reach || $sy0 >= $py1 + $reach || $sy1 <= $py0 - $reach} {
        continue
      }
      if {$vertical} {
        set x0 [expr {min($x0, $sx0 - $margin)}]
        set x1 [expr {max($x1, $sx1 + $margin)}]
      } else {
        set y0 [expr {min($y0, $sy0 - $margin)}]
        set y1 [expr {max($y1, $sy1 + $margin)}]
      }
      incr widened
    }
    lset windows $i [list $x0 $y0 $x1 $y1]
  }
  puts "route: widened pin windows across $widened supply straps within $reach dbu of their pins"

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

# Return the supply straps on the layers as {vertical x0 y0 x1 y1}, leaving
# out the short pads of via stacks
proc trunk_supply_straps {layers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {max($width, $height) >= $dbu} {
          lappend straps [list [expr {$height > $width}] {*}[trunk_box $box]]
        }
      }
    }
  }
  return $straps
}

# Rewrite the wires of the nets with every path of the given type. The
# detailed router leaves a net alone whose first path is FIXED, and neither
# reroutes it nor rips it up next to a violation.
proc trunk_set_wire_type {nets type} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Read the offsets of patch rectangles from the raw wire, since the
    # decoder returns them only through reference arguments
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 15) == 14} {
        lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        incr index 3
      }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        lappend steps [list path [$decoder getLayer]]
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        lappend steps [list junction [$decoder getJunctionValue]]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set rects [lassign $rects rect]
        lappend steps [list rect {*}$rect]
      } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
        lappend steps [list iterm [$decoder getITerm]]
      } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
        lappend steps [list bterm [$decoder getBTerm]]
      } else {
        error "route: wire of [$net getName] holds opcode $opcode, which is not rewritten"
      }
    }

    # Junctions refer to points by their place in the wire, which the new
    # wire numbers afresh
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach step $steps {
      set arguments [lassign $step kind]
      switch $kind {
        path { $encoder newPath {*}$arguments $type }
        junction { $encoder newPath [dict get $junctions $arguments] $type }
        point { dict set junctions [lindex $arguments 0] [$encoder addPoint {*}[lrange $arguments 1 end]] }
        tech_via { dict set junctions [lindex $arguments 0] [$encoder addTechVia [lindex $arguments 1]] }
        via { dict set junctions [lindex $arguments 0] [$encoder addVia [lindex $arguments 1]] }
        rect { $encoder addRect {*}$arguments }
        iterm { $encoder addITerm {*}$arguments }
        bterm { $encoder addBTerm {*}$arguments }
      }
    }
    $encoder end
  }
  puts "route: wires of [llength $nets] nets set to $type"
}

# Return the trunk nets named in a detailed-route report next to a net
# other than their own or with no obstruction, whose violations the trunk
# pass did not clear and only a later pass can repair
proc trunk_nets_in_violation {nets report} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] $net
  }
  set found [dict create]
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {![regexp {^\s*srcs:} $line]} {
        continue
      }
      set sources [regexp -all -inline {net:\S+} $line]
      set trunk_sources {}
      set others 0
      foreach source $sources {
        set name [string range $source 4 end]
        if {[dict exists $names $name]} {
          lappend trunk_sources $name
        } else {
          incr others
        }
      }
      if {$others > 0 || ![string match *obstruction:* $line]} {
        foreach name $trunk_sources {
          dict set found $name [dict get $names $name]
        }
      }
    }
    close $stream
  }
  return [dict values $found]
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

# Return the wire of the nets below M6 that is connected to no pin of its
# own net, as {net layer x0 y0 x1 y1}. The router makes such a run where
# it jogs between two trunk tracks through the pin window of another net.
proc trunk_jogs {nets} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer M6] getRoutingLevel]
  set jogs {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Collect the wires and vias below M6 as {kind level x0 y0 x1 y1}
    set shapes {}
    set places [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set level [[$decoder getLayer] getRoutingLevel]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        lassign [dict get $places [$decoder getJunctionValue]] level last
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        }
        if {$last ne "" && $level < $top} {
          lassign $last xa ya
          lassign $point xb yb
          lappend shapes [list wire $level [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
            [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
        }
        set last $point
        dict set places [$decoder getJunctionId] [list $level $last]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set upper [[$via getTopLayer] getRoutingLevel]
        lassign $last x y
        if {$upper < $top} {
          lappend shapes [list via $bottom $x $y $x $y]
        }
        set level [expr {$level == $bottom ? $upper : $bottom}]
        dict set places [$decoder getJunctionId] [list $level $last]
      }
    }

    # Join the shapes that meet on a layer, a via meeting both of its layers
    set count [llength $shapes]
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parents $i
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $i] kind_a level_a ax0 ay0 ax1 ay1
        lassign [lindex $shapes $j] kind_b level_b bx0 by0 bx1 by1
        set levels_a [expr {$kind_a eq "via" ? [list $level_a [expr {$level_a + 1}]] : $level_a}]
        set levels_b [expr {$kind_b eq "via" ? [list $level_b [expr {$level_b + 1}]] : $level_b}]
        set shared 0
        foreach level $levels_a {
          if {$level in $levels_b} {
            set shared 1
          }
        }
        if {!$shared || $ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} {
          continue
        }
        set root_a $i
        while {[lindex $parents $root_a] != $root_a} {
          set root_a [lindex $parents $root_a]
        }
        set root_b $j
        while {[lindex $parents $root_b] != $root_b} {
          set root_b [lindex $parents $root_b]
        }
        lset parents $root_a $root_b
      }
    }

    # Keep the groups that touch no pin shape of the net
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING"} {
          lappend pins [list [$layer getRoutingLevel] {*}[trunk_box $rect]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getRoutingLevel] {*}[trunk_box $box]]
        }
      }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
      set root $i
      while {[lindex $parents $root] != $root} {
        set root [lindex $parents $root]
      }
      dict lappend groups $root $i
    }
    dict for {root members} $groups {
      set pinned 0
      foreach i $members {
        lassign [lindex $shapes $i] kind level x0 y0 x1 y1
        set levels [expr {$kind eq "via" ? [list $level [expr {$level + 1}]] : $level}]
        foreach pin $pins {
          lassign $pin pin_level px0 py0 px1 py1
          if {$pin_level in $levels && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
            set pinned 1
          }
        }
      }
      if {$pinned} {
        continue
      }
      foreach i $members {
        lassign [lindex $shapes $i] kind level x0 y0 x1 y1
        if {$kind eq "wire"} {
          lappend jogs [list $net [[$tech findRoutingLayer $level] getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $jogs
}

# Move each cell with a pin on a trunk net, by whole sites along its row, until
# every such pin has a stretch of need (dbu) that keeps clearance (dbu) from the
# vertical supply straps on M3 to M5. A stack from a pin under a strap must
# leave the pin sideways below M6.
# Each cell goes to the nearest free place within reach sites, with the
# padding of both neighbours kept, so the placement stays legal.
proc trunk_clear_sites {nets clearance need reach} {
  set block [ord::get_db_block]
  set straps {}
  foreach strap [trunk_supply_straps {M3 M4 M5}] {
    lassign $strap vertical x0 y0 x1 y1
    if {$vertical} {
      lappend straps [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]
    }
  }

  # Collect the trunk pins of each movable cell
  set pins [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [trunk_box $rect]
        }
      }
      dict lappend pins $inst $shapes
    }
  }

  # Group every placed cell by row, with its padding in sites
  set padded [dict create]
  foreach name [rules_padding_masters] {
    dict set padded $name 1
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pad [dict exists $padded [[$inst getMaster] getName]]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax] $pad]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set moved 0
  set stuck {}
  dict for {inst boxes} $pins {
    if {![trunk_pins_under $boxes 0 $straps $need]} {
      continue
    }
    set box [$inst getBBox]
    set pad [dict exists $padded [[$inst getMaster] getName]]
    set row_box [trunk_row_of $block $box]
    set neighbours [dict get $rows [$box yMin]]
    set found ""
    for {set step 1} {$step <= $reach && $found eq ""} {incr step} {
      foreach shift [list [expr {$step * $site}] [expr {-$step * $site}]] {
        set x0 [expr {[$box xMin] + $shift}]
        set x1 [expr {[$box xMax] + $shift}]
        if {$row_box eq "" || $x0 - $pad * $site < [lindex $row_box 0] ||
            $x1 + $pad * $site > [lindex $row_box 2]} {
          continue
        }
        if {[trunk_pins_under $boxes $shift $straps $need]} {
          continue
        }
        set free 1
        foreach neighbour $neighbours {
          lassign $neighbour other ox0 ox1 opad
          if {$other eq $inst} {
            continue
          }
          set gap [expr {($pad + $opad) * $site}]
          if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $shift
          break
        }
      }
    }
    if {$found eq ""} {
      lappend stuck [$inst getName]
      continue
    }

    # Move the cell and its entry in the row
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $found}] $y
    set entries {}
    foreach neighbour $neighbours {
      if {[lindex $neighbour 0] eq $inst} {
        set neighbour [list $inst [expr {[$box xMin] + $found}] [expr {[$box xMax] + $found}] $pad]
      }
      lappend entries $neighbour
    }
    dict set rows [$box yMin] $entries
    incr moved
  }
  puts "route: moved $moved of [dict size $pins] trunk cells clear of the supply straps"
  foreach name $stuck {
    puts "route: no free site within $reach sites clears the trunk pins of $name"
  }
  return [llength $stuck]
}

# Tell whether a pin, shifted by dx, has no shape with a free stretch of
# need (dbu) outside the boxes. Each pin is a list of shapes.
proc trunk_pins_under {pins dx boxes need} {
  foreach shapes $pins {
    set clear 0
    foreach shape $shapes {
      lassign $shape px0 py0 px1 py1
      set cuts {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$py0 < $y1 && $y0 < $py1 && $px0 + $dx < $x1 && $x0 < $px1 + $dx} {
          lappend cuts [list [expr {$x0 - $dx}] [expr {$x1 - $dx}]]
        }
      }
      set start $px0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 - $start >= $need} {
          set clear 1
        }
        set start [expr {max($start, $cx1)}]
      }
      if {$px1 - $start >= $need} {
        set clear 1
      }
    }
    if {!$clear} {
      return 1
    }
  }
  return 0
}

# Return the box of the row that holds the cell box, or an empty string
proc trunk_row_of {block box} {
  foreach row [$block getRows] {
    set row_box [trunk_box [$row getBBox]]
    lassign $row_box x0 y0 x1 y1
    if {[$box yMin] == $y0 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
      return $row_box
    }
  }
  return ""
}

# Route the trunk nets alone, with the guides of every other net set aside
# and M2 to M5 blocked outside the pin windows and over each blocked box
# ({layer x0 y0 x1 y1} in dbu, bloated by 0.05 um). The M5 windows widen only
# for pins next to a strap, because M5 is the one layer below M6 on which a
# trunk can change M6 tracks.
proc trunk_route {trunks blocked report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set saved [trunk_set_aside_guides $trunks]
  set margin [expr {round(0.2 * $dbu)}]
  set gap [expr {round(0.04 * $dbu)}]
  set windows [trunk_pin_windows $trunks $margin $gap $margin]
  set blockages [trunk_block_outside {M2 M3 M4} $windows]
  set windows [trunk_pin_windows $trunks $margin $gap [expr {round(0.1 * $dbu)}]]
  lappend blockages {*}[trunk_block_outside {M5} $windows]
  set bloat [expr {round(0.05 * $dbu)}]
  foreach box $blocked {
    lassign $box name x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  }
  detailed_route -output_drc $report -droute_end_iter 8 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  trunk_restore_guides $saved
}
