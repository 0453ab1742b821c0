# LEF abstract check

set root [file normalize [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final/tpe.odb"}]
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$build/final/views/tpe.lef"}]
set failures 0

proc pass {text} {
  puts "abstract: PASS $text"
}

proc fail {text} {
  puts "abstract: FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "abstract: verdict FAIL, $::failures missed in $::abstract"
    exit 1
  }
  puts "abstract: verdict PASS for $::abstract"
  exit 0
}

# Stop at once when an input cannot be read
proc need {label body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$label: $message"
    finish
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Read the block for its track grid and reserved-track blockages, then the abstract
need "database $database" {
  if {![file exists $database]} {
    error "no such file"
  }
  read_db $database
}
need "flow rules" {
  source $root/flow/rules.tcl
}
need "abstract $abstract" {
  if {![file exists $abstract]} {
    error "no such file"
  }
  read_lef $abstract
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster [$block getName]]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "the abstract holds no macro [$block getName]"
  finish
}
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
puts "abstract: read [$master getName], [microns $width] x [microns $height] um, against $database"
if {$width == [$die dx] && $height == [$die dy]} {
  pass "size equals the die, [microns [$die dx]] x [microns [$die dy]] um"
} else {
  fail "size [microns $width] x [microns $height] um, die [microns [$die dx]] x [microns [$die dy]] um"
}

# Collect the shapes of the abstract by layer, from the pins and the obstructions
set shapes [dict create]
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer $rect
      dict lappend pin_shapes [$mterm getName] [list $layer {*}$rect]
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box isVia]} {
    fail "a via obstruction at ([microns [$box xMin]], [microns [$box yMin]]) is not judged"
    continue
  }
  dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [lsort [dict keys $shapes]] {
  puts "abstract: $layer holds [llength [dict get $shapes $layer]] shapes"
}

# Count the reserved tracks that stay open
#
# A track is open when a wire of minimum width on it keeps the minimum
# spacing to every shape on its layer and touches no cut of the vias above or
# below.
foreach {layer_name cuts} {M6 {V5 V6} M7 {V6 V7}} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set blockages 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      set along [expr {$horizontal ? [$box getDX] : [$box getDY]}]
      if {$along == ($horizontal ? [$die dx] : [$die dy])} {
        incr blockages
      }
    }
  }
  set positions {}
  set index 0
  foreach position [rules_track_positions $layer_name] {
    if {$index % $::rules_reserved_period == 0} {
      lappend positions $position
    }
    incr index
  }
  set reserved [llength $positions]
  if {$reserved == 0 || $blockages != $reserved} {
    fail "$layer_name: the floorplan reserves $blockages tracks by blockage and the track grid gives $reserved"
    continue
  }

  # Mark each track that a shape reaches
  set half [expr {[$layer getWidth] / 2}]
  set clearance [expr {$half + [$layer getSpacing]}]
  set first [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $first}]
  array unset blocked
  array set blocked {}
  foreach {shape_layer reach} [list $layer_name $clearance {*}[concat {*}[lmap cut $cuts {list $cut $half}]]] {
    if {![dict exists $shapes $shape_layer]} {
      continue
    }
    foreach rect [dict get $shapes $shape_layer] {
      lassign $rect x0 y0 x1 y1
      set low [expr {$horizontal ? $y0 : $x0}]
      set high [expr {$horizontal ? $y1 : $x1}]
      set from [expr {max(0, int(ceil(double($low - $reach - $first) / $step)))}]
      set to [expr {min($reserved - 1, int(floor(double($high + $reach - $first) / $step)))}]
      for {set track $from} {$track <= $to} {incr track} {
        set position [expr {$first + $track * $step}]
        if {$high > $position - $reach && $low < $position + $reach} {
          if {![info exists blocked($track)]} {
            set blocked($track) "$shape_layer ([microns $x0], [microns $y0]) ([microns $x1], [microns $y1])"
          }
        }
      }
    }
  }
  set open [expr {$reserved - [array size blocked]}]
  if {$open == $reserved} {
    pass "$layer_name: $open of $reserved reserved tracks open across the block"
  } else {
    fail "$layer_name: $open of $reserved reserved tracks open across the block"
    foreach track [lrange [lsort -integer [array names blocked]] 0 4] {
      puts "  track at [microns [expr {$first + $track * $step}]] um: $blocked($track)"
    }
  }
}

# Check the edge and layer of every signal pin
set edge_layers {west M4 east M4 south M5}
set edge_patterns {
  west {lookup_req_* lookup_rsp_*}
  east {prefetch_req_* completion_* inval_req_* inval_cpl_*}
  south {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
}
set counts [dict create west 0 east 0 south 0]
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set edges {}
  set layers {}
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    lappend layers $layer
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {$expected eq "" || $edges ne [list $expected] || $layers ne [list [dict get $edge_layers $expected]]} {
    lappend misplaced "$name on [join $edges /] [join $layers /]"
  } else {
    dict incr counts $expected
  }
}
set summary [join [lmap {edge count} $counts {format "%s %d on %s" $edge $count [dict get $edge_layers $edge]}] ", "]
if {[llength $misplaced] == 0} {
  pass "signal pins by edge: $summary"
} else {
  fail "[llength $misplaced] signal pins off their edge or layer ([join [lrange $misplaced 0 4] {, }]), $summary"
}

# Check the supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]]
  set straps [llength [dict get $pin_shapes $name]]
  if {[$mterm getSigType] eq $use && $layers eq {M9}} {
    pass "$name: $use pin of $straps straps on M9"
  } else {
    fail "$name: [$mterm getSigType] pin of $straps shapes on [join $layers /]"
  }
}

finish
