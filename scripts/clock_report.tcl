# Clock tree report

set root [file normalize [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/checks/clock"}]
set report_path $reports/clock.txt
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# Hold each macro to its own window of clock offsets, in ps ahead of the mean
# arrival of the flops that launch into it or capture from it. On the routed
# run 11 a window kept setup and hold at the macro's pins at least 5 ps clear
# at that corner. A macro without a window is not judged, nor is one inside
# its window whose slacks have fallen under the margin, since that window no
# longer holds.
set slack_margin 5.0
set macro_windows {
  u_staging.u_data[0].u_macro        {fast {34 199} slow {2 216}}
  u_staging.u_data[1].u_macro        {fast {30 194} slow {-14 209}}
  u_staging.u_data[2].u_macro        {fast {27 196} slow {-17 214}}
  u_staging.u_data[3].u_macro        {fast {19 202} slow {-26 229}}
  u_staging.u_data[4].u_macro        {fast {35 200} slow {3 217}}
  u_staging.u_data[5].u_macro        {fast {31 192} slow {-14 215}}
  u_staging.u_data[6].u_macro        {fast {31 200} slow {-14 220}}
  u_staging.u_data[7].u_macro        {fast {24 199} slow {-25 226}}
  u_staging.u_tag[0].u_macro         {fast {10 218} slow {-38 107}}
  u_staging.u_tag[1].u_macro         {fast {25 222} slow {-12 126}}
  u_staging.u_tag[2].u_macro         {fast {36 239} slow {6 124}}
  u_staging.u_tag[3].u_macro         {fast {30 231} slow {-3 122}}
  u_staging.u_tag[4].u_macro         {fast {25 223} slow {-11 95}}
  u_staging.u_tag[5].u_macro         {fast {27 214} slow {-9 112}}
  u_staging.u_tag[6].u_macro         {fast {16 203} slow {-28 120}}
  u_staging.u_tag[7].u_macro         {fast {34 209} slow {3 116}}
  u_completion.u_buffer[0].u_macro   {fast {30 153} slow {-4 134}}
  u_completion.u_buffer[1].u_macro   {fast {32 171} slow {8 169}}
}
set fewest_flops 8
set macro_masters {fakeram7_128x64 fakeregfile_32x46}

proc say {text} {
  puts "clock: $text"
}

proc give_up {text} {
  say "FAIL: $text"
  file mkdir $::reports
  set stream [open $::report_path w]
  puts $stream "Clock tree report"
  puts $stream ""
  puts $stream "not judged: $text"
  puts $stream "verdict: FAIL (incomplete)"
  close $stream
  exit 1
}

# Take the given database, else the latest stage's after the tree
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database ""
  foreach stage {final route cts} {
    if {[file exists $build/$stage/tpe.odb]} {
      set database $build/$stage/tpe.odb
      break
    }
  }
  if {$database eq ""} {
    give_up "no database in $build/final, route or cts, so there is no clock tree yet"
  }
}

# Measure one corner in a session of its own, so that every arrival read
# belongs to that corner
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  set libs [lsort [glob -nocomplain $build/kit/lib/asap7sc7p5t_*_${tag}_nldm_*.lib]]
  if {[llength $libs] != 15} {
    error "expected 15 $tag cell libraries in $build/kit/lib, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $build/kit/lib/fakeram7_128x64.lib
  read_liberty $build/kit/lib/fakeregfile_32x46.lib
  read_db $database
  source $root/flow/rules.tcl

  # Take the corner's SPEF where one is given, else extract a routed database,
  # else estimate from placement
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef ""
  foreach name [list SPEF_$tag SPEF] {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set spef $::env($name)
      break
    }
  }
  if {$spef eq "" && [file exists [file rootname $database].spef]} {
    set spef [file rootname $database].spef
  }
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics file $spef"
    }
    set parasitics "read from $spef"
  } elseif {$routed} {
    # Give the cut layers the kit's via resistance first. The technology LEF
    # has none, and the trunks' via stacks would otherwise cost nothing.
    set stream [open $build/kit/set_rc.tcl]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $stream]]
    close $stream
    if {[llength $vias] == 0} {
      error "no via resistance in $build/kit/set_rc.tcl"
    }
    foreach {- layer kilohms} $vias {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(CLOCK_DATA)].spef
    write_spef $spef
    set parasitics "extracted by OpenRCX with the kit's via resistances"
  }
  if {$spef ne ""} {
    read_spef $spef
  }

  # Read the constraints as sign-off does
  set ::clock_tree_built 1
  read_sdc $root/constraints/tpe_func.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Read the parasitics again, because the SDC's mean arrival has already
  # timed every net with the loads that stood before it
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $build/kit/set_rc.tcl
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Sort each macro's pins into clock pins, inputs and outputs
  set macro_pins [dict create]
  foreach master $::macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set groups [dict create clock {} input {} output {}]
      foreach pin [get_pins -of_objects $cell] {
        set port [get_lib_pins -quiet "$master/[get_property $pin lib_pin_name]"]
        if {$port ne "" && [get_property $port is_clock]} {
          dict lappend groups clock $pin
        } elseif {[get_property $pin direction] in {input output}} {
          dict lappend groups [get_property $pin direction] $pin
        }
      }
      dict set macro_pins [get_full_name $cell] $groups
    }
  }

  # Read the worst setup and hold slack into each macro's inputs and out of
  # its outputs, with the constraints' derates
  set macro_slacks [dict create]
  dict for {name groups} $macro_pins {
    set worst {}
    foreach {direction property} {input slack_max input slack_min output slack_max output slack_min} {
      set least ""
      foreach pin [dict get $groups $direction] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
          set least $slack
        }
      }
      lappend worst [expr {$least eq "" ? "-" : [format %.1f $least]}]
    }
    dict set macro_slacks $name $worst
  }

  # Take the derates off for the arrivals, since the window is a balance
  # target of the tree
  unset_timing_derate

  set block [ord::get_db_block]
  set stream [open $::env(CLOCK_DATA) w]
  puts $stream "parasitics\t$parasitics"

  set trunks [rules_clock_trunk_nets]
  foreach clock [all_clocks] {
    set name [get_name $clock]

    # Check for a tree: the port's net drives buffers and no flop
    set port_net [[$block findBTerm $name] getNet]
    set buffers 0
    set direct 0
    if {[lsearch -exact $trunks $port_net] >= 0} {
      foreach iterm [$port_net getITerms] {
        set cell [rules_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {![$iterm isInputSignal] || $cell eq ""} {
          continue
        }
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          incr buffers
        } elseif {[rules_is_flop $cell]} {
          incr direct
        }
      }
    }
    puts $stream "tree\t$name\t$buffers\t$direct"

    # Read the late rising arrival at every flop clock pin
    set flops [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set flops [$inst getName] [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [dict values $flops]
    if {[llength $arrivals] == 0} {
      puts $stream "sinks\t$name\t0\t0\t0\t0"
      continue
    }
    puts $stream [format "sinks\t%s\t%d\t%.1f\t%.1f\t%.1f" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]

    # Compare each macro clock pin with the flops that launch into the macro
    # or capture from it
    dict for {macro groups} $macro_pins {
      set inputs [dict get $groups input]
      set outputs [dict get $groups output]
      set ends [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
      set around [dict create]
      foreach end $ends {
        if {[get_property $end is_port]} {
          continue
        }
        set other [[[sta::sta_to_db_pin $end] getInst] getName]
        if {[dict exists $flops $other]} {
          dict set around $other [dict get $flops $other]
        }
      }
      set values [dict values $around]
      set mean [expr {[llength $values] > 0 ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
      set slacks [join [dict get $macro_slacks $macro] \t]
      foreach pin [dict get $groups clock] {
        set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {[llength $pin_clocks] == 0} {
          if {$name ne [get_name [lindex [all_clocks] 0]]} {
            continue
          }
          puts $stream "macro\t$name\t$macro\t[get_full_name $pin]\tunclocked\t0\t0\t$slacks"
          continue
        }
        if {$name ni $pin_clocks} {
          continue
        }
        puts $stream [format "macro\t%s\t%s\t%s\t%.1f\t%d\t%.1f\t%s" $name $macro [get_full_name $pin] \
          [get_property $pin arrival_max_rise] [llength $values] $mean $slacks]
      }
    }
  }
  close $stream
  exit 0
}

# Run both corners
file mkdir $work
if {![file exists $database]} {
  give_up "no database $database"
}
say "database $database"
set data [dict create]
foreach corner {slow fast} {
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_DATA) $work/clock_$corner.tsv
  set log $work/clock_$corner.log
  file delete -force $::env(CLOCK_DATA)
  say "measuring the $corner corner, log in $log"
  if {[catch {exec openroad -exit -no_init -threads $threads [info script] >& $log}]} {
    give_up "the $corner session failed, see $log: [exec tail -3 $log]"
  }
  set stream [open $::env(CLOCK_DATA)]
  dict set data $corner [split [string trim [read $stream]] \n]
  close $stream
}
unset ::env(CLOCK_CORNER)

# Gather the figures
set problems {}
set misses 0
set parasitics {}
set measured [dict create]
set macro_rows {}
set clock_rows {}
dict for {corner rows} $data {
  foreach row $rows {
    set fields [split $row \t]
    switch -- [lindex $fields 0] {
      parasitics {
        lappend parasitics "$corner [lindex $fields 1]"
      }
      tree {
        lassign $fields - clock buffers direct
        if {$buffers == 0 || $direct > 0} {
          lappend problems "$clock has no tree at the $corner corner: $buffers pins on trunk nets, $direct flops on the port's net"
        }
      }
      sinks {
        lassign $fields - clock count low mean high
        if {$count == 0} {
          lappend problems "$clock reaches no flop at the $corner corner"
          continue
        }
        lappend clock_rows [format "%-6s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $count $low $mean $high \
          [expr {$high - $low}]]
      }
      macro {
        lassign $fields - clock macro pin arrival count mean setup_in hold_in setup_out hold_out
        dict set measured $macro $corner 1
        set slacks [format "%8s %8s %8s %8s" $setup_in $hold_in $setup_out $hold_out]
        if {![dict exists $macro_windows $macro $corner]} {
          lappend problems "$pin has no window of its own at the $corner corner"
          continue
        }
        lassign [dict get $macro_windows $macro $corner] low high
        if {$arrival eq "unclocked"} {
          incr misses
          lappend macro_rows [format "%-40s %-5s %8s %6s %8s %7s %6d %6d  %-5s %s  (no clock)" $pin $corner - - - - \
            $low $high MISS $slacks]
          continue
        }
        if {$count < $fewest_flops} {
          incr misses
          lappend macro_rows [format "%-40s %-5s %8.1f %6d %8s %7s %6d %6d  %-5s %s  (fewer than %d flops)" $pin $corner \
            $arrival $count - - $low $high MISS $slacks $fewest_flops]
          continue
        }
        set ahead [expr {$mean - $arrival}]
        set verdict ok
        if {$ahead < $low || $ahead > $high} {
          set verdict MISS
          incr misses
        } else {
          foreach slack [list $setup_in $hold_in $setup_out $hold_out] {
            if {[string is double -strict $slack] && $slack < $slack_margin} {
              lappend problems "$pin is inside its window at the $corner corner, but a slack of $slack ps at its macro is under the $slack_margin ps margin"
              break
            }
          }
        }
        lappend macro_rows [format "%-40s %-5s %8.1f %6d %8.1f %7.1f %6d %6d  %-5s %s" $pin $corner $arrival $count $mean \
          $ahead $low $high $verdict $slacks]
      }
      default {
        lappend problems "unparsed line from the $corner session: $row"
      }
    }
  }
}
if {[llength $macro_rows] == 0} {
  lappend problems "no macro clock pin found"
}
foreach macro [dict keys $macro_windows] {
  foreach corner {slow fast} {
    if {![dict exists $measured $macro $corner]} {
      lappend problems "$macro has a window but no clock pin was measured at the $corner corner"
    }
  }
}

# Write the report
file mkdir $reports
set stream [open $report_path w]
puts $stream "Clock tree report of $database"
puts $stream "Parasitics: [join $parasitics {; }]"
puts $stream "Late rising arrivals without derates, in ps"
puts $stream ""
puts $stream [format "%-6s %-5s %6s %9s %9s %9s %9s" corner clock flops "min" "mean" "max" skew]
foreach row $clock_rows {
  puts $stream $row
}
puts $stream ""
puts $stream "Macro clock pins against the mean arrival of the flops that launch into the macro or capture from it"
puts $stream "(ahead = flops' mean - pin, judged against the macro's own window from low to high at each corner;"
puts $stream "the worst slacks into the macro's inputs and out of its outputs are with the constraints' derates)"
puts $stream [format "%-40s %-5s %8s %6s %8s %7s %6s %6s  %-5s %8s %8s %8s %8s" pin corner arrival flops mean ahead \
  low high "" "setup in" "hold in" "setup out" "hold out"]
foreach row $macro_rows {
  puts $stream $row
}
puts $stream ""
foreach text $problems {
  puts $stream "not judged: $text"
}
if {[llength $problems] > 0} {
  puts $stream "verdict: FAIL (incomplete)"
} elseif {$misses > 0} {
  puts $stream "verdict: FAIL ($misses macro clock pins outside their windows)"
} else {
  puts $stream "verdict: PASS"
}
close $stream

foreach row $clock_rows {
  say $row
}
foreach row $macro_rows {
  say $row
}
foreach text $problems {
  say "cannot judge: $text"
}
say "report in $report_path"
if {[llength $problems] > 0 || $misses > 0} {
  say "FAIL: [llength $problems] items not judged, $misses macro clock pins outside their windows"
  exit 1
}
say "PASS"
