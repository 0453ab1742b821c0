# Reset-domain crossing ECO on the release database

source $::env(ROOT)/flow/common.tcl
require_rules {rules_padding rules_clock_layers}

set eco_build $::env(ECO_BUILD)
set out $eco_build/eco
file mkdir $out

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* ICG*}
set hold_cell HB1xp67_ASAP7_75t_R
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}

# Fill is cleared this far around each new cell before legalisation, half
# width and half height in um
set fill_window {3.0 0.3}

# Hold slack at the fast corner, in ps, that an endpoint made worse by the
# change must keep
set hold_margin 5.0

# The kit's largest transition at SS, in ps, which sign-off holds every pin to,
# and the buffer that takes the new loads off a net they overload
set slew_limit 320.0
set slew_cell BUFx4f_ASAP7_75t_R

# Run the steps named in ECO_STEPS, or start from a later one with ECO_FROM,
# reusing the databases that the other steps wrote
set steps {before edit check hold setup after}
if {[info exists ::env(ECO_STEPS)]} {
  set wanted $::env(ECO_STEPS)
} elseif {[info exists ::env(ECO_FROM)]} {
  set wanted [lrange $steps [lsearch $steps $::env(ECO_FROM)] end]
} else {
  set wanted $steps
}
foreach step $wanted {
  if {$step ni $steps} {
    error "eco: steps are $steps, not $step"
  }
}
proc eco_step {name} {
  expr {$name in $::wanted}
}

# Derive the edit list from the two synthesized netlists
set edits $eco_build/diff/edits.tcl
puts "eco: comparing $build/synth/$top.v with $eco_build/synth/$top.v"
puts [exec env PYTHONHASHSEED=0 python3 $root/eco/reset_crossing/netlist_diff.py $build/synth/$top.v $eco_build/synth/$top.v \
  $eco_build/diff 2>@1]

# Load a database at both corners with one mode's constraints and extracted
# parasitics, as the flow's ECO stage does. The SPEF comes after the
# constraints, since a load set after it is timed wrongly.
proc eco_load {database spef mode} {
  global dont_use
  read_timing {slow fast}
  read_db $database
  set_parasitics
  set_routing_layers -signal M2-M7
  rules_clock_layers
  eco_adjust_layers
  if {$spef eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    set spef $::out/[file rootname [file tail $database]].spef
    write_spef $spef
  }
  set ::clock_tree_built 1
  read_constraints $mode
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set_dont_use $dont_use
  if {$mode eq "shift"} {
    eco_open_clock_gates
  }
  puts "eco: loaded $database in $mode mode"
}

proc eco_adjust_layers {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
}

# Hold the clock gates' test enables at 0 in shift mode, so that gated flops
# stay timed, as the flow does
proc eco_open_clock_gates {} {
  sta::suppress_msg 1521
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set pins {}
  foreach master [dict keys $masters] {
    set cell [rules_liberty_cell $master]
    if {$cell ne "" && [rules_is_clock_gate $cell]} {
      lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "name == SE"]
    }
  }
  set_case_analysis 0 $pins
}

# Write setup and hold WNS of each corner, and TNS over both, as one line
proc eco_timing {label path} {
  set fields {}
  foreach corner {slow fast} {
    lappend fields [format "%s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  set summary [format "%s: %s; tns setup %s hold %s (ps)" $label [join $fields {, }] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 5 -format end >> $path
  report_checks -path_delay min -group_path_count 5 -format end >> $path
  report_check_types -max_slew -max_capacitance -violators >> $path
  puts "eco: $summary"
}

# Write every endpoint within 30 ps of its limit: hold at the fast corner and
# setup at the slow one, one line each with the slack in ps
proc eco_endpoint_slacks {path} {
  set stream [open $path w]
  foreach {side corner} {min fast max slow} {
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 30] {
      set pin [get_full_name [get_property $end endpoint]]
      puts $stream [list $side $pin [format %.2f [get_property $end slack]]]
    }
  }
  close $stream
}

# Return a pin's worst slack in ps at one corner, or "none" when no path ends
# there. The path is read at once, because the next search frees it.
proc eco_pin_slack {pin side corner} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  if {![llength $paths]} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack > 1e6} {
    return none
  }
  return $slack
}

# Return the instance that drives a net, or NULL
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net at the head of a clock net's chain of buffers and inverters, and the parity of its
# inverters: two leaves with the same head and parity carry the same clock
proc eco_clock_head {net} {
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^(CKINV|INV)} [[$driver getMaster] getName]]} {
      incr inverters
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  list [$net getName] [expr {$inverters % 2}]
}

# Move each new register's clock pin to the leaf net of the same clock whose driver is nearest
# to it. A register takes the clock of a register elsewhere in the block, whose leaf driver
# can stand far from the register's new place; that wire's slew breaks the clock limit.
proc eco_join_nearest_leaves {registers log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Leaves: clock nets driven by a buffer or inverter that clock a register
  set leaves [dict create]
  set flops [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![dict exists $flops $master]} {
        set cell [rules_liberty_cell $master]
        dict set flops $master [expr {$cell ne "" && [rules_is_flop $cell]}]
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict get $flops $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      set box [$driver getBBox]
      dict lappend leaves [eco_clock_head $net] [list $net \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set head [eco_clock_head $net]
    if {![dict exists $leaves $head]} {
      error "eco: no leaf carries the clock $head of [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf [dict get $leaves $head] {
      lassign $leaf candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $candidate $distance]
      }
    }
    lassign $best leaf distance
    if {$leaf ne $net} {
      $pin disconnect
      $pin connect $leaf
    }
    set microns [format %.1f [expr {double($distance) / $dbu}]]
    puts $log "clocked [$inst getName] [$leaf getName] $microns"
    puts "eco: [$inst getName] clocked by [$leaf getName], its driver $microns um away (was [$net getName])"
  }
}

# Note each routed net's wire by its size and a checksum of its codes, to find the nets that the router moved
# beyond those that the ECO released
proc eco_wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set sum 0
      for {set index 0} {$index < [$wire length]} {incr index} {
        set sum [expr {($sum * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 4294967291}]
      }
      dict set signatures [$net getName] "[$wire length] $sum"
    }
  }
  return $signatures
}

# List the nets whose wires the router changed without their release, as collateral, and
# return their number
proc eco_collateral {signatures released path} {
  set released [lsort -unique $released]
  set stream [open $path w]
  set count 0
  dict for {name signature} [eco_wire_signatures] {
    if {[lsearch -sorted $released $name] < 0
        && (![dict exists $signatures $name] || [dict get $signatures $name] ne $signature)} {
      puts $stream "collateral $name"
      incr count
    }
  }
  dict for {name signature} $signatures {
    # A net that the edit removed with its cells is the edit's, not the router's
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [lsearch -sorted $released $name] < 0 && [$net getWire] eq "NULL"} {
      puts $stream "collateral $name"
      incr count
    }
  }
  close $stream
  puts "eco: the router changed $count nets beyond the [llength $released] released"
  return $count
}

# Hold the wires of every routed net that the ECO did not release, so that the detailed router
# routes the released nets around them and moves no other net: each such net becomes special for
# the route, with its wire's shapes copied as special wires, which the router keeps as they are.
# The nets' own wires stay in the database. Returns the held nets.
proc eco_hold_wires {released} {
  set released [lsort -unique $released]
  set held {}
  set shapes 0
  set ::eco_held_guides [dict create]
  set ::eco_held_wires [dict create]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [lsearch -sorted $released [$net getName]] >= 0} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $item]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr shapes
      }
    }
    # A special net keeps no guides in the router, so its guides are set aside for the route
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isConnectedToTerm] [$guide isCongested]]
    }
    dict set ::eco_held_guides [$net getName] $guides
    $net clearGuides
    # The router's write-back of access points stops on a held pin that keeps its preferred
    # access point (a crash in dbITerm::setAccessPoint), so they are cleared
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    # The router's write-back drops the wires of special nets, so the wire is taken off the net
    # for the route and put back after it
    dict set ::eco_held_wires [$net getName] $wire
    $wire detach
    $net setSpecial
    lappend held $net
  }
  puts "eco: held the wires of [llength $held] nets, $shapes shapes, for the detailed route"
  return $held
}

# Route the released nets with every other wire held, and put the held wires back. The router
# keeps its design between two routes of one session, so each route runs in a session of its own.
proc eco_route_held {released report} {
  set held [eco_hold_wires $released]
  detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
  eco_free_wires $held
  puts "eco: [eco_route_violations $report] detailed-route violations with the other wires held"
}

# Release the held nets that a route's violations name, where an old wire crosses a new pin or
# route, and return them
proc eco_release_violation_nets {report released} {
  set block [ord::get_db_block]
  set stream [open $report]
  set names [lsort -unique [regexp -all -inline -line {net:\S+} [read $stream]]]
  close $stream
  set added {}
  foreach name $names {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $released} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend added $name
  }
  puts "eco: released [llength $added] held nets of the violations: $added"
  return $added
}

proc eco_write_value {path value} {
  set stream [open $path w]
  puts $stream $value
  close $stream
}

proc eco_read_value {path} {
  set stream [open $path]
  set value [string trim [read $stream]]
  close $stream
  return $value
}

# Route a stage's database again while its last route left violations: up to two more rounds,
# each releasing the held nets that the violations name, then a last one with every wire free,
# in which the router may move any net
proc eco_route_rounds {name database} {
  for {set round 2} {$round <= 4} {incr round} {
    if {![eco_route_violations $::out/route_drc_$name.rpt]} {
      return
    }
    file copy -force $::out/route_drc_$name.rpt $::out/route_drc_${name}_[expr {$round - 1}].rpt
    eco_session ${name}_round$round [string map [list NAME $name DATABASE $database ROUND $round] {
      read_db $out/DATABASE
      set_routing_layers -signal M2-M7
      rules_clock_layers
      eco_adjust_layers
      set released [eco_read_value $out/released_NAME.txt]
      set added {}
      if {ROUND < 4} {
        set added [eco_release_violation_nets $out/route_drc_NAME.rpt $released]
        lappend added {*}[eco_release_access_pins $out/access_pins_NAME_roundROUND.txt]
      }
      if {[llength $added]} {
        lappend released {*}$added
        set stream [open $out/changes_NAME.txt a]
        foreach net $added {
          puts $stream "rerouted $net"
        }
        close $stream
        eco_write_value $out/released_NAME.txt $released
        eco_route_held $released $out/route_drc_NAME.rpt
      } else {
        detailed_route -output_drc $out/route_drc_NAME.rpt -droute_end_iter 30 -verbose 1
        puts "eco: [eco_route_violations $out/route_drc_NAME.rpt] detailed-route violations with every wire free"
      }
      eco_collateral [eco_read_value $out/wires_NAME.txt] $released $out/collateral_NAME.txt
      eco_check_wires DATABASE
      write_db $out/DATABASE
    }]
  }
}

# Release the nets that eco_hold_wires held
proc eco_free_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wired the held net [$net getName]"
    }
    [dict get $::eco_held_wires [$net getName]] attach $net
    foreach entry [dict get $::eco_held_guides [$net getName]] {
      lassign $entry layer via rect term congested
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] $congested]
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
}

# Stop when a signal or clock net with two or more pins has no routed wire, so that no step
# writes a database with open nets (run 17's global_route -end_incremental left 27 such nets)
proc eco_check_wires {label} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco: $label: [llength $open] nets with two or more pins have no wire: [lrange $open 0 9]"
  }
  puts "eco: $label: every net with two or more pins has a wire"
}

# Database names keep the brackets of escaped Verilog names escaped
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Note each net's pins with their places and footprints, to find the nets that
# an edit touched. A swap of threshold voltage keeps the footprint.
proc eco_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/$footprint"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc eco_is_fill_or_decap {inst} {
  expr {[[$inst getMaster] getName] in $::fill_cells}
}

# Legalise the new cells with every other cell locked, and put the old
# statuses back afterwards, so that no existing cell moves. Fill and decap are
# cleared around each new cell first, over a wider window each time the placer
# finds no room. Returns the number of fill cells cleared.
proc eco_place {new_insts} {
  global fill_window
  set block [ord::get_db_block]
  set centres {}
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new $inst 1
    set box [$inst getBBox]
    lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set locations [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && ![eco_is_fill_or_decap $inst]} {
      dict set locations $inst [$inst getLocation]
    }
  }
  rules_padding
  set cleared 0
  set window $fill_window
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    eco_index_fill
    foreach centre $centres {
      lassign $centre inst x y
      incr cleared [llength [eco_clear_fill $x $y $window]]
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $is_new $inst]} {
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    set failed [catch {detailed_placement} message]
    dict for {inst status} $statuses {
      if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
      }
    }
    if {!$failed} {
      break
    }
    if {$attempt == 3} {
      error "eco: no room for the new cells: $message"
    }
    set window [lmap value $window {expr {$value * 2}}]
    puts "eco: legalisation failed, clearing fill over $window um around each new cell"
  }
  set moved 0
  dict for {inst location} $locations {
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "eco: existing cell [$inst getName] moved from $location to [$inst getLocation]"
    }
  }
  puts "eco: $cleared fill and decap cells cleared, $moved existing cells moved by legalisation"
  return $cleared
}

# Index fill and decap by row, then clear them around a point and return the
# cells removed
proc eco_index_fill {} {
  set ::eco_fill [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_fill_or_decap $inst]} {
      set box [$inst getBBox]
      dict lappend ::eco_fill [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
    }
  }
}

proc eco_clear_fill {x y window} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $window half_width half_height
  set x0 [expr {$x - round($half_width * $dbu)}]
  set x1 [expr {$x + round($half_width * $dbu)}]
  set y0 [expr {$y - round($half_height * $dbu)}]
  set y1 [expr {$y + round($half_height * $dbu)}]
  set removed {}
  dict for {row cells} $::eco_fill {
    set kept {}
    foreach cell $cells {
      lassign $cell xmin xmax ymax inst
      if {$xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $row < $y1} {
        lappend removed [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
      } else {
        lappend kept $cell
      }
    }
    dict set ::eco_fill $row $kept
  }
  return $removed
}

# Destroy the wires of every net whose pins changed, and return their names
proc eco_release_nets {before} {
  set block [ord::get_db_block]
  set names {}
  dict for {name pins} [eco_net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
    }
  }
  return $names
}

# Free the nets of pins that lost their access points in an earlier attempt
proc eco_release_access_pins {path} {
  if {![file exists $path]} {
    return {}
  }
  set block [ord::get_db_block]
  set names {}
  set stream [open $path]
  foreach name [split [string trim [read $stream]] \n] {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name"
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend names [$net getName]
      puts "eco: rerouting [$net getName] for the access of $name"
    }
  }
  close $stream
  return $names
}

proc eco_route_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Run a session with the rules and this script's settings, and retry it when the
# detailed router stops on a pin of an untouched net that lost its access point
# (DRT-1231), with that net rerouted as well
proc eco_session {name body} {
  set start [clock seconds]
  file delete -force $::out/access_pins_$name.txt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {run_session eco $name {rules.tcl} \
        {out edits eco_build dont_use hold_cell fill_cells fill_window hold_margin slew_limit slew_cell} $body} message]} {
      break
    }
    set stream [open $::out/$name.log]
    set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$attempt == 4 || ![llength $pins]} {
      error $message
    }
    set stream [open $::out/access_pins_$name.txt a]
    foreach {line pin} $pins {
      puts $stream $pin
      puts "eco: $pin has no access point, its net is rerouted in attempt [expr {$attempt + 1}]"
    }
    close $stream
  }
  puts "eco: $name took [expr {([clock seconds] - $start + 30) / 60}] min"
}

# Time the release database, on its signed-off parasitics
foreach mode [expr {[eco_step before] ? {func shift} : {}}] {
  eco_session before_$mode [string map [list MODE $mode] {
    eco_load $build/final/$top.odb $build/final/views/$top.spef MODE
    eco_timing "before MODE" $out/timing_before_MODE.rpt
    eco_endpoint_slacks $out/endpoints_before_MODE.txt
  }]
}

# Apply the edit list, place the new cells, and route what changed
if {[eco_step edit]} {
  file delete -force $out/$top.odb $out/$top.spef $out/routed.odb $out/repaired.odb {*}[glob -nocomplain $out/route_drc_*.rpt \
    $out/collateral_*.txt $out/released_*.txt $out/wires_*.txt]
  eco_session edit {
    read_timing {slow fast}
    read_db $build/final/$top.odb
    set_parasitics
    set_routing_layers -signal M2-M7
    rules_clock_layers
    eco_adjust_layers
    source $edits
    set block [ord::get_db_block]
    set db [ord::get_db]
    set log [open $out/changes_edit.txt w]
    set before [eco_net_shapes]
    set wires [eco_wire_signatures]
    set locations [dict create]
    foreach inst [$block getInsts] {
      dict set locations [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental

    # Resolve each leaf to the database net that carries it
    set nets [dict create]
    foreach {reference leaf} $eco_leaves {
      lassign $leaf kind source pin
      set net NULL
      switch $kind {
        pin {
          set inst [eco_find_inst $source]
          if {$inst eq "NULL"} {
            error "eco: no register $source in the database"
          }
          set net [[$inst findITerm $pin] getNet]
        }
        port {
          set net [[$block findBTerm $source] getNet]

          # Take the input buffer's output where the port feeds only that buffer
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $loads] == 1} {
            set cell [rules_liberty_cell [[[[lindex $loads 0] getInst] getMaster] getName]]
            if {$cell ne "" && [get_property $cell is_buffer]} {
              foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                if {[$iterm isOutputSignal]} {
                  set net [$iterm getNet]
                }
              }
            }
          }
        }
        net {
          foreach name $source {
            set net [$block findNet [eco_db_name $name]]
            if {$net ne "NULL"} {
              break
            }
          }
        }
      }
      if {$net eq "NULL"} {
        error "eco: leaf $reference has no net in the database"
      }
      dict set nets $reference $net
      puts "eco: leaf $reference is net [$net getName]"
    }

    # Swap masters in place, keeping the pins that the new master has
    set cut {}
    foreach swap $eco_swaps {
      lassign $swap name from to
      set inst [eco_find_inst $name]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set db_name [$inst getName]
      odb::dbInst_destroy $inst
      set master [$db findMaster $to]
      set inst [odb::dbInst_create $block $master $db_name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend cut $net
        } else {
          $iterm connect $net
        }
      }
      puts $log "resized $db_name $from $to"
      puts "eco: $db_name swapped from $from to $to in place"
    }

    # Add the new registers on the clock net of the register they sample
    set new_insts {}
    foreach register $eco_registers {
      lassign $register name master like
      set neighbour [eco_find_inst $like]
      if {$neighbour eq "NULL"} {
        error "eco: no register $like to take the clock of $name from"
      }
      set clock [[$neighbour findITerm CLK] getNet]
      set inst [odb::dbInst_create $block [$db findMaster $master] [eco_db_name $name]]
      [$inst findITerm CLK] connect $clock
      lappend new_insts $inst
      puts $log "added [$inst getName] $master"
      puts "eco: added [$inst getName] on [$clock getName], the clock of $like"
    }

    # Return the database net of a name in the edit list, creating new nets
    proc patch_net {name} {
      upvar nets nets block block
      if {[dict exists $nets $name]} {
        return [dict get $nets $name]
      }
      if {[regexp {^1'b} $name]} {
        error "eco: constant $name has no tie cell in this script"
      }
      set net_name [expr {[regexp {^(.+)/(\w+)$} $name -> instance pin] ? "[eco_db_name $instance]_[string tolower $pin]" : $name}]
      if {[$block findNet $net_name] ne "NULL"} {
        error "eco: net $net_name exists already"
      }
      set net [odb::dbNet_create $block $net_name]
      dict set nets $name $net
      if {[info exists instance]} {
        [[eco_find_inst $instance] findITerm $pin] connect $net
      }
      return $net
    }

    # Add the cone cells
    foreach cell $eco_cells {
      lassign $cell name master source pins
      if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [patch_net $net_name]
      }
      lappend new_insts $inst
      puts $log "added $name $master"
    }

    # Reconnect the changed inputs, a clock gate's split copies with it. A copy may hang on a
    # buffered copy of the old net, so every copy follows its gate whatever net it is on.
    set splits [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(.+)_split\d+$} [$inst getName] -> base]} {
        dict lappend splits $base $inst
      }
    }
    foreach connection $eco_connections {
      lassign $connection name pin net_name
      set net [patch_net $net_name]
      set inst [eco_find_inst $name]
      set targets [list $inst]
      if {[dict exists $splits [$inst getName]]} {
        foreach other [dict get $splits [$inst getName]] {
          lappend targets $other
        }
      }
      foreach target $targets {
        set iterm [$target findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          lappend cut [$iterm getNet]
          $iterm disconnect
        }
        $iterm connect $net
        puts $log "reconnected [$target getName]/$pin to [$net getName]"
      }
    }

    # Remove the cells that lost their last load, back through their inputs
    set removed 0
    set destroyed [dict create]
    while {[llength $cut]} {
      set cut [lassign $cut net]
      if {[dict exists $destroyed $net]} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      incr loads [llength [$net getBTerms]]
      if {$loads > 0} {
        continue
      }
      foreach inst $drivers {
        set cell [rules_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "" || [[$inst getMaster] isBlock] || [rules_is_flop $cell] || [rules_is_clock_gate $cell]
            || $inst in $new_insts} {
          continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set live 1
          }
        }
        if {$live} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cut [$iterm getNet]
          }
        }
        puts $log "removed [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr removed
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
      }
    }
    puts "eco: $removed cells removed without load"

    # Find the later stages of new synchronizers: a new register whose D comes
    # from a new register, directly or through one new cell
    set registers [lrange $new_insts 0 [expr {[llength $eco_registers] - 1}]]
    set follows [dict create]
    foreach inst $registers {
      set driver [eco_driver [[$inst findITerm D] getNet]]
      if {$driver in $registers} {
        dict set follows $inst $driver
      } elseif {$driver in $new_insts} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [eco_driver [$iterm getNet]]
            if {$source in $registers} {
              dict set follows $inst $source
              dict set follows $driver $source
            }
          }
        }
      }
    }

    # Set each new cell at the centre of its placed neighbours, the drivers of its
    # inputs and the loads of its output. A later synchronizer stage and the cell
    # before it go beside the stage that they sample, to keep the stages' wire short.
    set targets [dict create]
    for {set pass 0} {$pass < 6} {incr pass} {
      foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
              || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
              continue
            }
            if {$neighbour in $new_insts} {
              if {![dict exists $targets [$neighbour getName]]} {
                continue
              }
              lassign [dict get $targets [$neighbour getName]] x y
            } else {
              set box [$neighbour getBBox]
              set x [expr {([$box xMin] + [$box xMax]) / 2}]
              set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
          }
        }
        if {[llength $xs]} {
          dict set targets [$inst getName] [list \
            [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
      }
      dict for {inst source} $follows {
        if {[dict exists $targets [$source getName]]} {
          dict set targets [$inst getName] [dict get $targets [$source getName]]
        }
      }
    }
    foreach inst $new_insts {
      if {![dict exists $targets [$inst getName]]} {
        error "eco: [$inst getName] has no placed neighbour"
      }
      lassign [dict get $targets [$inst getName]] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    set cleared [eco_place $new_insts]
    check_placement -verbose
    foreach inst $new_insts {
      puts $log "placed [$inst getName] at [$inst getLocation]"
    }

    # Join each new register to the nearest leaf of the clock that it took, where it now stands
    eco_join_nearest_leaves [lmap register $eco_registers {eco_find_inst [lindex $register 0]}] $log
    write_db $out/edit.odb

    # Fill the gaps again, and route the nets whose pins changed
    set fill_before [llength [lmap inst [$block getInsts] {expr {[eco_is_fill_or_decap $inst] ? 1 : [continue]}}]]
    filler_placement $fill_cells
    set fill_after [llength [lmap inst [$block getInsts] {expr {[eco_is_fill_or_decap $inst] ? 1 : [continue]}}]]
    puts $log "fill cleared $cleared, placed [expr {$fill_after - $fill_before}]"
    check_placement -verbose
    global_connect
    set rerouted [eco_release_nets $before]
    lappend rerouted {*}[eco_release_access_pins $out/access_pins_edit.txt]
    foreach name [lsort -unique $rerouted] {
      puts $log "rerouted $name"
    }
    puts "eco: [llength [lsort -unique $rerouted]] nets to route"
    close $log
    global_route -end_incremental -congestion_report_file $out/congestion_edit.rpt
    set rerouted [lsort -unique $rerouted]
    eco_write_value $out/released_edit.txt $rerouted
    eco_write_value $out/wires_edit.txt $wires
    eco_route_held $rerouted $out/route_drc_edit.rpt
    eco_collateral $wires $rerouted $out/collateral_edit.txt

    # Check that only the edited cells moved
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        incr moved
      }
    }
    puts "eco: $moved cells of the release database moved"
    eco_check_wires routed.odb
    write_db $out/routed.odb
    puts "eco: wrote $out/routed.odb"
  }
  eco_route_rounds edit routed.odb
}

# Time the routed edit on extracted parasitics, and note every endpoint near
# its limit, as for the release database
foreach mode [expr {[eco_step check] ? {func shift} : {}}] {
  eco_session check_$mode [string map [list MODE $mode] {
    eco_load $out/routed.odb [expr {"MODE" eq "func" ? "" : "$out/routed.spef"}] MODE
    eco_timing "edited MODE" $out/timing_edited_MODE.rpt
    eco_endpoint_slacks $out/endpoints_edited_MODE.txt
  }]
}

# Repair only the endpoints that the change made worse: hold at the fast
# corner under the margin, setup at the slow corner. A change of a tenth of a
# picosecond counts, and any change at all where the endpoint now stands under
# the release's worst slack. The new and rewired endpoints count as made worse.
source $edits
set changed_pins [dict create]
foreach register $eco_registers {
  dict set changed_pins [lindex $register 0]/D 1
}
foreach connection $eco_connections {
  dict set changed_pins [join [lrange $connection 0 1] /] 1
}
set hold_pins {}
set setup_pins {}
set floor [dict create min 1e9 max 1e9]
foreach mode {func shift} {
  set stream [open $out/endpoints_before_$mode.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line side pin slack
    dict set before $mode $side $pin $slack
    if {$slack < [dict get $floor $side]} {
      dict set floor $side $slack
    }
  }
  close $stream
}
set setup_floor [dict get $floor max]
foreach mode {func shift} {
  set stream [open $out/endpoints_edited_$mode.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line side pin slack
    if {[dict exists $changed_pins $pin] || ![dict exists $before $mode $side $pin]} {
      set worse 1
    } else {
      set old [dict get $before $mode $side $pin]
      set worse [expr {$slack < $old - 0.1 || ($slack < $old && $slack < [dict get $floor $side])}]
    }
    if {$side eq "min" && $worse && $slack < $hold_margin} {
      lappend hold_pins $pin
      puts "eco: $mode hold at $pin is $slack ps"
    } elseif {$side eq "max" && $worse && $slack < $setup_floor + 1.0} {
      lappend setup_pins $pin
      puts "eco: $mode setup at $pin is $slack ps"
    }
  }
  close $stream
}
set hold_pins [lsort -unique $hold_pins]
set setup_pins [lsort -unique $setup_pins]
set stream [open $out/repair_pins.txt w]
puts $stream [list $hold_pins $setup_pins [expr {max($setup_floor, 0.0) + 1.0}]]
close $stream

# Swap threshold voltage on the paths to the setup endpoints, which keeps
# every footprint, add hold buffers in front of the hold endpoints, and route
# the nets that changed
if {![eco_step hold]} {
  puts "eco: repair skipped, $out/repaired.odb is taken as it is"
} elseif {[llength $hold_pins] || [llength $setup_pins]} {
  puts "eco: [llength $hold_pins] hold and [llength $setup_pins] setup endpoints to repair"
  eco_session hold {
    eco_load $out/routed.odb $out/routed.spef func
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set log [open $out/changes_hold.txt w]
    set stream [open $out/repair_pins.txt]
    lassign [read $stream] names setup_names setup_margin
    close $stream
    set before [eco_net_shapes]
    set wires [eco_wire_signatures]
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {[llength $setup_names]} {
      repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
          puts $log "resized $name [dict get $masters $name] [[$inst getMaster] getName]"
          puts "eco: resized $name from [dict get $masters $name] to [[$inst getMaster] getName]"
        }
      }
      foreach name $setup_names {
        puts "eco: setup at $name is now [eco_pin_slack [get_pins [eco_db_name $name]] max slow] ps"
      }
    }
    # Buffer the new cells' inputs on an existing net whose slew they pushed over the limit, so that
    # the driver sees one load in their place
    set new_insts {}
    set count 0
    set overloaded [dict create]
    foreach inst [$block getInsts] {
      if {![string match eco_cell_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $slew_limit} {
          dict lappend overloaded [$net getName] $pin
        }
      }
    }
    dict for {net pins} $overloaded {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[[$block findITerm [get_full_name $pin]] getInst] getBBox]
        set x [expr {$x + double([$box xMin]) / $dbu / [llength $pins]}]
        set y [expr {$y + double([$box yMin]) / $dbu / [llength $pins]}]
      }
      set buffer eco_slew_$count
      insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name eco_slew_net_$count
      set inst NULL
      foreach driver [[[$block findITerm [get_full_name [lindex $pins 0]]] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
        }
      }
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slew_cell} {
        error "eco: insert_buffer did not add $buffer on $net"
      }
      lappend new_insts $inst
      puts $log "added [$inst getName] $slew_cell"
      puts "eco: added [$inst getName] for [llength $pins] new loads of $net"
      incr count
    }

    unset_dont_use $hold_cell
    foreach name $names {
      set name [eco_db_name $name]
      for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set pin [get_pins $name]
        set hold [eco_pin_slack $pin min fast]
        set setup [eco_pin_slack $pin max slow]
        puts "eco: $name hold $hold ps setup $setup ps"
        if {$hold eq "none" || $hold >= $hold_margin || ($setup ne "none" && $setup < 100)} {
          break
        }
        set iterm [$block findITerm $name]
        set box [[$iterm getInst] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        set buffer eco_hold_$count
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
          -buffer_name $buffer -net_name eco_hold_net_$count
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
          }
        }
        lappend new_insts $inst
        puts $log "added [$inst getName] $hold_cell"
        puts "eco: added [$inst getName] in front of $name"
        incr count
      }
    }
    set cleared [eco_place $new_insts]
    check_placement -verbose
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    puts $log "fill cleared $cleared"
    set rerouted [eco_release_nets $before]
    lappend rerouted {*}[eco_release_access_pins $out/access_pins_hold.txt]
    foreach name [lsort -unique $rerouted] {
      puts $log "rerouted $name"
    }
    close $log
    global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt
    set rerouted [lsort -unique $rerouted]
    eco_write_value $out/released_hold.txt $rerouted
    eco_write_value $out/wires_hold.txt $wires
    eco_route_held $rerouted $out/route_drc_hold.rpt
    eco_collateral $wires $rerouted $out/collateral_hold.txt
    eco_check_wires repaired.odb
    write_db $out/repaired.odb
    puts "eco: wrote $out/repaired.odb"
  }
  eco_route_rounds hold repaired.odb
} else {
  puts "eco: every new and rewired endpoint meets the hold margin"
  file copy -force $out/routed.odb $out/repaired.odb
}

# Repair setup once more on the repaired database's own extraction, by Vt swaps only: a swap keeps
# the footprint and the pin shapes and needs no routing, so the extraction stays true. The repair
# before the route judged setup on the edit's parasitics, and its route moved the loads that it had
# judged. The swaps are chosen in one session, whose database is thrown away, and applied in a
# fresh one by the database alone: the resizer's swaps need the global router's incremental mode
# (without it a swap crashed in its callback), and in run 17 its incremental end left 27 nets
# without wires.
if {[eco_step setup]} {
  file delete -force $out/changes_setup.txt
  eco_session setup_choose {
    eco_load $out/repaired.odb "" func
    set block [ord::get_db_block]
    set stream [open $out/repair_pins.txt]
    lassign [read $stream] names setup_names setup_margin
    close $stream
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Registers keep their Vt, since a faster clock-to-output takes hold slack from the next scan
    # input
    set_dont_touch [all_registers -cells]
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
    set log [open $out/changes_setup.txt w]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $log "resized $name [dict get $masters $name] [[$inst getMaster] getName]"
        puts "eco: resized $name from [dict get $masters $name] to [[$inst getMaster] getName]"
      }
    }
    close $log
  }
  eco_session setup_apply {
    read_db $out/repaired.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set stream [open $out/changes_setup.txt]
    foreach line [split [string trim [read $stream]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line kind name from to
      set inst [$block findInst $name]
      set master [$db findMaster $to]
      if {$kind ne "resized" || $inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco: cannot apply '$line' to $out/repaired.odb"
      }
      set old [$inst getMaster]
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco: $name: $to does not keep the footprint of $from"
      }
      if {![$inst swapMaster $master]} {
        error "eco: swapping $name to $to failed"
      }
    }
    close $stream
    eco_check_wires $top.odb
    write_db $out/$top.odb
    puts "eco: wrote $out/$top.odb"
  }
} elseif {![file exists $out/$top.odb]} {
  file copy -force $out/repaired.odb $out/$top.odb
}

# Time the result in both modes on freshly extracted parasitics
foreach mode {func shift} {
  eco_session after_$mode [string map [list MODE $mode] {
    eco_load $out/$top.odb [expr {"MODE" eq "func" ? "" : "$out/$top.spef"}] MODE
    eco_timing "after MODE" $out/timing_after_MODE.rpt
  }]
}

# Summarise the changes and the timing before and after
set report [open $out/eco_report.txt w]
foreach file [list $out/changes_edit.txt $out/collateral_edit.txt $out/changes_hold.txt $out/collateral_hold.txt \
    $out/changes_setup.txt] {
  if {[file exists $file]} {
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    foreach kind {added removed resized reconnected rerouted collateral clocked} {
      set matches [lsearch -all -inline -regexp $lines "^$kind "]
      puts $report "[file rootname [file tail $file]] $kind [llength $matches]"
      puts "eco: [file rootname [file tail $file]]: [llength $matches] $kind"
    }
    puts $report [join $lines \n]
  }
}
foreach stage {before edited after} {
  foreach mode {func shift} {
    set stream [open $out/timing_${stage}_$mode.rpt]
    gets $stream line
    close $stream
    puts $report $line
    puts "eco: $line"
  }
}
close $report
puts "eco: wrote $out/$top.odb and $out/eco_report.txt"
