# Bacolod-TPE clock tree

source $::env(ROOT)/flow/common.tcl
require_rules {rules_padding rules_clock_layers}

set out $build/cts
file mkdir $out

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* ICG*}

# Hold repair may use the delay cells, which the xp pattern above bars; one
# gives the delay of two or three small buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set macro_buffer BUFx8_ASAP7_75t_L

# Load a database at the given corners with propagated clocks and one mode's constraints
proc cts_load {database mode corners} {
  global dont_use
  read_timing $corners
  read_db $database
  set_parasitics
  set_routing_layers -signal M2-M7
  rules_clock_layers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $mode
  set_dont_use $dont_use
  puts "cts: loaded $database in $mode mode at [join $corners { and }]"
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which leaves every gated flop untimed in shift mode. Hold the test
# enables at 0 instead, as placement does.
proc cts_open_clock_gates {} {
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
  puts "cts: [llength $pins] clock gates opened for timing"
}

# Lift the case analysis on scan_en and test_mode, and return what it was.
# Repair leaves a constant net alone, and the clock gates' test enable, which
# the split gates load several times over, is constant in both modes.
proc cts_free_test_ports {} {
  set held {}
  foreach port {scan_en test_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  return $held
}

# Split every net that loads more clock-gate test enables than the limit into
# groups by height, one buffer a group. The split gates spread one enable net
# over a unit's area, and its routed wire slowed the far pins past the slew
# limit (325 ps against 320 ps in run 10), which repair on estimated
# parasitics did not foresee.
proc cts_split_test_enable {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 2 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      incr count
      set buffer [odb::dbInst_create $block $master test_enable_buffer_$count]
      set output [odb::dbNet_create $block test_enable_$count]
      set x 0
      set y 0
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "cts: $count test-enable buffers, at most $limit loads each"
}

proc cts_sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tell clock pins by their Liberty, since the macros' LEF marks them as signals
proc cts_is_clock {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set port [[cts_sta_pin $iterm] liberty_port]
  expr {$port ne "NULL" && [get_property $port is_clock]}
}

# Return the first clock pin of an instance
proc cts_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[cts_is_clock $iterm]} {
      return $iterm
    }
  }
  return ""
}

# Mean of early and late clock arrival at a pin, in ps, as {corner value ...}.
# Callers bring the timing up to date first.
proc cts_arrival {iterm} {
  set vertex [lindex [[cts_sta_pin $iterm] vertices] 0]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner seconds} $corners {
      dict set times $corner [expr {$seconds * 1e12}]
    }
  }
  return $times
}

# Sort every clock sink into flops on the tree, gated flops, clock gates and macros
proc cts_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [rules_liberty_cell [$master getName]]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [cts_is_clock $iterm]} {
          lappend sinks macro $iterm
        }
      }
    } elseif {$cell ne "" && [rules_is_clock_gate $cell]} {
      lappend sinks gate [$inst findITerm CLK]
    } elseif {$cell ne "" && [rules_is_flop $cell]} {
      set iterm [cts_clock_pin $inst]
      set driver [[$iterm getNet] getFirstOutput]
      set kind flop
      if {$driver ne "NULL"} {
        set driver_cell [rules_liberty_cell [[[$driver getInst] getMaster] getName]]
        if {$driver_cell ne "" && [rules_is_clock_gate $driver_cell]} {
          set kind gated
        }
      }
      lappend sinks $kind $iterm
    }
  }
  return $sinks
}

# Report insertion delay and skew per clock, corner and kind of sink
proc cts_clock_report {path} {
  sta::worst_slack_cmd max
  array set arrivals {}
  foreach {kind iterm} [cts_sinks] {
    set vertex [lindex [[cts_sta_pin $iterm] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        lappend arrivals($clock,$corner,$kind) [expr {$seconds * 1e12}]
        if {$kind in {flop gated}} {
          lappend arrivals($clock,$corner,registers) [expr {$seconds * 1e12}]
        }
      }
    }
  }
  set stream [open $path w]
  puts $stream [format "%-6s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
  foreach key [lsort [array names arrivals]] {
    lassign [split $key ,] clock corner kind
    set values $arrivals($key)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-6s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind \
      [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $stream $line
    if {$kind eq "registers"} {
      puts "cts: $line"
    }
  }
  close $stream
}

# Return the clock pins of the registers that launch into or capture from a macro
proc cts_macro_neighbours {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [cts_is_clock $iterm]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [cts_sta_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [cts_sta_pin $iterm]
    }
  }
  set found [dict create]
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[get_fanin -to $inputs -startpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set other [[sta::sta_to_db_pin $pin] getInst]
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set clock_pin [cts_clock_pin $other]
    if {$clock_pin ne ""} {
      dict set found [$other getName] $clock_pin
    }
  }
  return [dict values $found]
}

# Mean arrival over a list of pins as {corner value ...}
proc cts_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sums {}
  foreach iterm $iterms {
    dict for {corner value} [cts_arrival $iterm] {
      dict lappend sums $corner $value
    }
  }
  return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Report each macro's clock arrival against the registers around it
proc cts_macro_report {path} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set stream [open $path w]
  puts $stream [format "%-34s %8s %8s %8s %8s %8s %8s %6s" macro slow flops early fast flops early count]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [cts_is_clock $iterm]} {
        lappend pins $iterm
      }
    }
    set own [cts_mean_arrival $pins]
    set neighbours [cts_macro_neighbours $inst]
    set around [cts_mean_arrival $neighbours]
    set line [format "%-34s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" [$inst getName] \
      [dict get $own slow] [dict get $around slow] [expr {[dict get $around slow] - [dict get $own slow]}] \
      [dict get $own fast] [dict get $around fast] [expr {[dict get $around fast] - [dict get $own fast]}] \
      [llength $neighbours]]
    puts $stream $line
    puts "cts: $line"
  }
  close $stream
}

# Report setup at the slow corner and hold at the fast corner
proc cts_timing_report {mode path} {
  set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
  set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]
  set summary "$mode setup wns $setup_wns tns $setup_tns, hold wns $hold_wns tns $hold_tns (ps)"
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 10 -format end >> $path
  report_checks -path_delay min -group_path_count 10 -format end >> $path
  report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_checks -path_delay min -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "cts: $summary"
}

# Count cells without taps, their area, utilization and the SLVT share
proc cts_area_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "cts: %d cells, %.1f%% SLVT, %.0f um2 with macros and taps, %.1f%% utilization" $cells \
    [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
}

# Run a session with the rules and this stage's settings
proc cts_session {name body} {
  run_session cts $name {rules.tcl} {out dont_use hold_cells} $body
}

# Split a list of {iterm x y} in halves across its longer side until each part
# holds at most max_sinks within a half perimeter of max_span dbu
proc cts_bisect {sinks max_sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [cts_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [cts_bisect [lrange $sorted $half end] $max_sinks $max_span]
}

# Pick the smallest gate whose estimated slew into its load stays under 35 ps
# at TT. The slopes in ps per fF come from the cells' transition tables.
proc cts_gate_master {load} {
  foreach {master slope} {ICGx2_ASAP7_75t_L 3.8 ICGx3_ASAP7_75t_L 2.6 ICGx4_ASAP7_75t_L 2.0
                          ICGx5_ASAP7_75t_L 1.7 ICGx8DC_ASAP7_75t_L 1.05} {
    if {$slope * $load <= 35.0} {
      return $master
    }
  }
  return ICGx8DC_ASAP7_75t_L
}

# Clone a clock gate for each cluster of its flops, so that every gate drives a
# short leaf net, and size each copy for its load
proc cts_split_gate {gate max_sinks max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  set groups [cts_bisect $sinks $max_sinks [expr {round($max_span * $dbu)}]]

  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {0.5 * [llength $group] + 0.27 * $span}]
    set master [[ord::get_db] findMaster [cts_gate_master $load]]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    # Keep the first cluster on the original gate and net
    if {$index == 0} {
      set copy $gate
      if {[$gate getMaster] ne $master} {
        $gate swapMaster $master
      }
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  return [expr {[llength $groups] - 1}]
}

# Upsize each clock gate until the slowest slew at its flops is under the
# target at the slow corner, which is about 15% above the typical one
proc cts_size_gates {target} {
  global gate_masters
  set resized 0
  set stuck 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set step [lsearch $gate_masters $name]
    if {$step < 0} {
      continue
    }
    set net [sta::find_net [[[$inst findITerm GCLK] getNet] getName]]
    set pins [get_pins -of_objects $net -filter "direction == input"]
    while 1 {
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} {
        break
      }
      incr step
      if {$step >= [llength $gate_masters]} {
        incr stuck
        puts [format "cts: %s stays at %.1f ps of clock slew" [$inst getName] $worst]
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_masters $step]]
      incr resized
    }
  }
  puts "cts: $resized gate resizes, $stuck gates over $target ps"
}

# Collect the nets of a clock tree, from its root through buffers and inverters
proc cts_tree_nets {root} {
  set nets {}
  set pending [list $root]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [rules_liberty_cell [[[$iterm getInst] getMaster] getName]]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Note where each net that may feed a macro buffer has a load, and when the
# clock arrives there at FF. A net that drives a register clock pin itself is
# left out, since with a buffer added it would be a trunk net to the layer rule
# and a leaf net to the router.
proc cts_tap_loads {root} {
  sta::worst_slack_cmd max
  set loads {}
  foreach net [cts_tree_nets $root] {
    set iterms {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [rules_liberty_cell [$master getName]]
      if {[$master isBlock] || ($cell ne "" && [rules_is_flop $cell])} {
        set leaf 1
        break
      }
      lappend iterms $iterm
    }
    if {$leaf} {
      continue
    }
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set arrival [cts_arrival $iterm]
      if {[dict exists $arrival fast]} {
        lappend loads $net $x $y [dict get $arrival fast]
      }
    }
  }
  return $loads
}

# Feed a macro's buffer from the tree net that puts its clock closest to 45 ps
# at FF ahead of the given mean. Nets with a load within 120 um are ranked by
# an estimate that counts 0.1 ps a micron for the stub and prefers short ones,
# and the best few are measured in place. Return the lead at FF.
proc cts_tap_macro {buffer pins around loads used} {
  upvar $used taken
  upvar buffer_delay buffer_delay
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target 45.0
  set input [$buffer findITerm A]
  set leaf [[$buffer findITerm Y] getNet]
  lassign [$input getAvgXY] found x y

  set nearest [dict create]
  foreach {net load_x load_y arrival} $loads {
    set d [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$d <= 120.0 && (![dict exists $nearest $net] || $d < [lindex [dict get $nearest $net] 0])} {
      dict set nearest $net [list $d $arrival]
    }
  }
  if {![dict size $nearest]} {
    error "cts: no tree net within 120 um of [$buffer getName]"
  }
  set ranked {}
  dict for {net entry} $nearest {
    lassign $entry distance arrival
    set early [expr {[dict get $around fast] - $arrival - $buffer_delay - 0.1 * $distance}]
    set score [expr {abs($early - $target) + 0.1 * $distance + ([dict exists $taken [$net getName]] ? 5.0 : 0.0)}]
    lappend ranked [list $score $net $arrival $distance]
  }

  set best ""
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $entry score net tap_arrival distance
    $input connect $net
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net [$leaf getName]]
    set own [cts_mean_arrival $pins]
    set early [expr {[dict get $around fast] - [dict get $own fast]}]
    set buffer_delay [expr {0.5 * $buffer_delay + 0.5 * ([dict get $own fast] - $tap_arrival - 0.1 * $distance)}]
    puts [format "cts:   %s at %.0f um, tap %.1f, macro %.1f, %.1f ps ahead" [$net getName] $distance $tap_arrival \
      [dict get $own fast] $early]
    set error [expr {abs($early - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    $input disconnect
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    if {$early >= 32.0 && $early <= 58.0} {
      break
    }
  }
  $input connect $best
  est::estimate_parasitic_net [sta::find_net [$best getName]]
  dict set taken [$best getName] 1
  set own [cts_mean_arrival $pins]
  expr {[dict get $around fast] - [dict get $own fast]}
}

# Hang each macro on a leaf buffer of its own, 30 to 60 ps at FF ahead of the
# registers it talks to, then check every macro again once all are hung and
# move those that the later ones pushed out of the window
proc cts_hang_macros {macro_pins} {
  global macro_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $macro_buffer]
  set buffer_delay 35.0
  set used [dict create]

  # Group the pins by macro and find each macro's registers before any change
  set by_macro [dict create]
  foreach {iterm net} $macro_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm $net
  }
  set neighbours [dict create]
  dict for {name pairs} $by_macro {
    dict set neighbours $name [cts_macro_neighbours [$block findInst $name]]
  }
  set root [lindex $macro_pins 1]
  set loads [cts_tap_loads $root]

  # Place each buffer just outside the halo, on the side of the clock pin
  set index 0
  set buffers [dict create]
  dict for {name pairs} $by_macro {
    set inst [$block findInst $name]
    set pins [lmap {iterm net} $pairs {set iterm}]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMax] + round(2.5 * $dbu)}]
    } else {
      set x [expr {[$box xMin] - round(2.5 * $dbu) - [$buffer_master getWidth]}]
    }
    set y [expr {min($pin_y, [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "macro_clock_$index"]
    $leaf setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $leaf
    foreach iterm $pins {
      $iterm connect $leaf
    }
    dict set buffers $name $buffer
    set early [cts_tap_macro $buffer $pins [cts_mean_arrival [dict get $neighbours $name]] $loads used]
    puts [format "cts: %s on %s, %.1f ps ahead at FF" $name [[[$buffer findITerm A] getNet] getName] $early]
    incr index
  }

  # Move the macros that ended outside the window
  set loads [cts_tap_loads $root]
  dict for {name buffer} $buffers {
    set pins [lmap {iterm net} [dict get $by_macro $name] {set iterm}]
    set around [cts_mean_arrival [dict get $neighbours $name]]
    set own [cts_mean_arrival $pins]
    set early [expr {[dict get $around fast] - [dict get $own fast]}]
    if {$early >= 30.0 && $early <= 60.0} {
      continue
    }
    [$buffer findITerm A] disconnect
    set early [cts_tap_macro $buffer $pins $around $loads used]
    puts [format "cts: %s moved to %s, %.1f ps ahead at FF" $name [[[$buffer findITerm A] getNet] getName] $early]
  }
}

# Load the placed design at both corners
read_timing {slow fast}
read_db $build/place/$top.odb
set_parasitics
set_routing_layers -signal M2-M7
rules_clock_layers
set ::clock_tree_built 0
read_constraints func
set_dont_use $dont_use
set block [ord::get_db_block]

# Find the root net of each clock at its port
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend root_nets [$port getNet]
  }
}
puts "cts: clock roots [lmap net $root_nets {$net getName}]"

# Split clock gates whose flops spread too far for one leaf net
set gates 0
set copies 0
foreach inst [$block getInsts] {
  set cell [rules_liberty_cell [[$inst getMaster] getName]]
  if {$cell ne "" && [rules_is_clock_gate $cell]} {
    incr gates
    incr copies [cts_split_gate $inst 16 24.0]
  }
}
puts "cts: $gates clock gates, $copies copies added"

# Take the macros' clock pins off the roots, so that the tree builder puts them
# on no macro tree of its own
set macro_pins {}
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm $net
    }
  }
}
foreach {iterm net} $macro_pins {
  $iterm disconnect
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins taken off the roots"

# Build the trees. Non-default rules on the trunks stop repair_timing later
# with ODB-0445, and dummy loads would turn leaf nets into trunk nets.
clock_tree_synthesis -clk_nets [lmap net $root_nets {$net getName}] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the gates for their measured load
cts_size_gates 55.0

# Hang the macros on leaf buffers of their own
set ::clock_tree_built 1
read_constraints func
cts_hang_macros $macro_pins

# Legalize the new cells with the padding rule
rules_padding
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
cts_clock_report $out/tree_clocks.rpt
write_db $out/tree.odb
puts "cts: wrote $out/tree.odb"

# Repair slew and load on the enable nets that the split gates widened, then
# functional setup at SS and hold at FF
cts_session repair_func {
  cts_load $out/tree.odb func {slow fast}
  rules_padding
  cts_split_test_enable 16
  estimate_parasitics -placement
  set held [cts_free_test_ports]
  repair_design
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  repair_timing -setup -repair_tns 100 -max_utilization 80
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 10 -max_utilization 80
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $out/func.odb
  estimate_parasitics -placement
  cts_timing_report func $out/repair_func.rpt
}

# Repair shift mode on top, with the clock gates open
cts_session repair_shift {
  cts_load $out/func.odb shift {slow fast}
  cts_open_clock_gates
  rules_padding
  repair_timing -setup -repair_tns 100 -max_utilization 80
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 10 -max_utilization 80
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $build/cts/$top.odb
  estimate_parasitics -placement
  cts_timing_report shift $out/timing_shift.rpt
}

# Report functional timing, skew and macro arrivals on the checkpoint
cts_session report {
  cts_load $build/cts/tpe.odb func {slow fast}
  cts_timing_report func $out/timing_func.rpt
  cts_clock_report $out/clocks.rpt
  cts_macro_report $out/macros.rpt
  cts_area_report
}

# Report the clock slew at the register pins at TT, where sign-off holds it
# to 60 ps
cts_session slew_typical {
  define_corners typical
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
        OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
      read_liberty -corner typical $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach master $macro_masters {
    read_liberty -corner typical $kit/lib/NLDM/$master.lib
  }
  read_db $build/cts/$top.odb
  set_parasitics
  rules_clock_layers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints func
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [sta::all_registers -clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr over
    }
  }
  puts [format "cts: clock slew at TT %.1f ps at worst (%s), %d of %d register clock pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}
