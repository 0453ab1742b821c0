# Bacolod-TPE final checks and hand-off views

source $::env(ROOT)/flow/common.tcl
require_rules {rules_clock_layers}

set out $build/final
set views $out/views
file delete -force $views
file mkdir $out $views

# Take the ECO's database when that stage ran, else the routed one
set source $build/route/$top.odb
if {[file exists $build/eco/$top.odb]} {
  set source $build/eco/$top.odb
}
puts "final: starting from $source"

# Read the cell and macro Liberty of one corner. The macros have a typical
# view only, which stands in at every corner.
proc final_read_corner {corner tag} {
  global kit macro_masters
  define_corners $corner
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/lib/NLDM/$master.lib
  }
}

# Report setup and hold with one summary line
proc final_timing_report {label path} {
  set summary [format "%s setup wns %s tns %s, hold wns %s tns %s (ps)" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 10 -format end >> $path
  report_checks -path_delay min -group_path_count 10 -format end >> $path
  report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_checks -path_delay min -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "final: $summary"
}

# Hold the clock gates' test enables at 0 in shift mode, so that gated flops
# stay timed, as the earlier stages do
proc final_open_clock_gates {} {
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

# Run a session with the rules and this stage's settings
proc final_session {name body} {
  run_session final $name {rules.tcl} {out views source} $body
}

# Check placement and supplies, and write the database, netlist and DEF. The
# DEF and database are written before any extraction, which would drop the
# router's patches.
final_session database {
  read_timing {slow fast}
  read_db $source
  set_parasitics
  global_connect
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "final: $unrouted signal nets without wires"
  if {$unrouted > 0} {
    error "final: $unrouted signal nets are not routed"
  }
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $out/macros.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }] ,]
    }
  }
  close $stream
  write_db $out/$top.odb
  write_def $out/$top.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$top.v
  report_design_area
  puts "final: wrote $out/$top.odb, $top.def and $top.v"
}

# Stream the GDS with KLayout and draw the picture with the macros' outlines.
# Each LEF is named by its full path, and the macros, which have no GDS, are
# allowed to stay empty.
set stream [open $out/macros.txt]
set macro_outlines [split [string trim [read $stream]] \n]
close $stream
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $kit/lef/$master.lef
}
set gds_files [lmap flavour {L R SL} {set path $kit/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts "final: streaming $out/$top.gds"
set log [exec $python $root/flow/stream.py --def $out/$top.def --lyt $kit/KLayout/asap7.lyt \
  --lyp $kit/KLayout/asap7.lyp --lef {*}$lefs --gds {*}$gds_files --top $top --allow-empty {fake.*} \
  --out $out/$top.gds --png $out/$top.png --outline {*}$macro_outlines 2>@1]
puts $log

# Extract parasitics with the kit's rules
final_session parasitics {
  read_timing {slow fast}
  read_db $out/$top.odb
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $views/$top.spef
  puts "final: wrote $views/$top.spef"
}

# Time each mode in a session of its own, with the SPEF read for each corner
# after the constraints, and write the resolved constraints for hand-off
foreach mode {func shift} {
  final_session timing_$mode [string map [list MODE $mode] {
    read_timing {slow fast}
    read_db $out/$top.odb
    set_parasitics
    rules_clock_layers
    set ::clock_tree_built 1
    read_constraints MODE
    read_spef -corner slow $views/$top.spef
    read_spef -corner fast $views/$top.spef
    write_sdc -no_timestamp $views/${top}_MODE.sdc
    if {"MODE" eq "shift"} {
      final_open_clock_gates
    }
    final_timing_report MODE $out/timing_MODE.rpt
  }]
}

# Scale the cell and net delays of an SDF by the derates of a constraint
# file, early on the first value of each triple and late on the last
proc final_derate_sdf {constraints source target} {
  set derates {cell {early 1.0 late 1.0} net {early 1.0 late 1.0}}
  set stream [open $constraints]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([\d.]+) -(cell|net)_delay(?: \[get_lib_cells \{([^\}]*)\}\])?$} \
        $line -> side factor kind cells]} {
      if {$cells eq ""} {
        dict set derates $kind $side $factor
      }
      foreach cell [lmap name $cells {lindex [split $name /] end}] {
        if {![dict exists $derates $cell]} {
          dict set derates $cell [dict get $derates cell]
        }
        dict set derates $cell $side $factor
      }
    }
  }
  close $stream

  set input [open $source]
  set output [open $target w]
  set cell cell
  while {[gets $input line] >= 0} {
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type]} {
      set cell [expr {[dict exists $derates $type] ? $type : "cell"}]
    } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
      set factors [dict get $derates [expr {$kind eq "INTERCONNECT" ? "net" : $cell}]]
      set early [dict get $factors early]
      set late [dict get $factors late]
      set scaled ""
      while {[regexp -indices {\(([-\d.]+):[-\d.]*:([-\d.]+)\)} $line match first last]} {
        append scaled [string range $line 0 [expr {[lindex $match 0] - 1}]] [format "(%.4f::%.4f)" \
          [expr {[string range $line {*}$first] * $early}] [expr {[string range $line {*}$last] * $late}]]
        set line [string range $line [expr {[lindex $match 1] + 1}] end]
      }
      set line $scaled$line
    }
    puts $output $line
  }
  close $input
  close $output
}

# Arrival of every output from each clock that launches it, per output edge,
# in ps from the clock's rising edge: the latest (max) or the earliest (min)
proc final_output_arrivals {side} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side]
        if {[llength $ends] > 0} {
          set point [lindex [get_property [lindex $ends 0] points] end]
          dict set arrivals [list [get_full_name $port] [get_full_name $clock]] $edge [get_property $point arrival]
        }
      }
    }
  }
  return $arrivals
}

# Write the early library: the late library with each clock-to-output table
# moved earlier by the output's latest minus its earliest arrival (cell_rise
# by the rise figures, cell_fall by the fall ones). Every other group is
# copied unchanged, so the setup and hold arcs, the clock tree arcs and the
# transitions are the late library's.
proc final_write_early_library {late early latest earliest} {
  set shifts [dict create]
  foreach key [lsort -unique [concat [dict keys $latest] [dict keys $earliest]]] {
    foreach edge {rise fall} {
      foreach {name arrivals} [list latest $latest earliest $earliest] {
        if {![dict exists $arrivals $key $edge]} {
          error "final: [join $key { from }] has no $name $edge arrival"
        }
      }
      set shift [expr {[dict get $latest $key $edge] - [dict get $earliest $key $edge]}]
      if {$shift < 0} {
        error "final: [join $key { from }] changes earliest ($edge) after its latest arrival"
      }
      dict set shifts $key $edge $shift
    }
  }
  set input [open $late]
  set output [open $early w]
  set pin ""
  set related ""
  set type ""
  set table ""
  set used [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^library \((\w+)\) \{$} $line -> name]} {
      set line "library (${name}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin] || [regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
      if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
        error "final: timing type $type of $pin has no early rule"
      }
      if {$type eq "rising_edge" && ![dict exists $shifts [list $pin $related]]} {
        error "final: no early figure for $pin from $related"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set shift [dict get $shifts [list $pin $related] [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
      dict incr used [list $pin $related]
    }
    puts $output $line
  }
  close $input
  close $output
  dict for {key value} $shifts {
    if {![dict exists $used $key] || [dict get $used $key] != 2} {
      error "final: the early figures of [join $key { from }] did not reach both clock-to-output tables"
    }
  }
  puts "final: wrote $early, [dict size $used] clock-to-output arcs moved earlier"
}

# Write the timing model of each corner in a session of its own, from the
# functional constraints without their driving cell, which the model would
# otherwise count into every arc. A first session measures the transition that
# the driving cell gives each input, and the model session sets it instead.
# OpenSTA cannot take a driving cell back, and with ideal edges at the clock
# pins the model ran 10 to 20 ps early at SS.
set stream [open $root/constraints/tpe_func.sdc]
set text [read $stream]
close $stream
set stream [open $out/model_func.sdc w]
puts $stream [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left to the instantiating level"]
close $stream
foreach {corner tag} {slow SS typical TT fast FF} {
  final_session model_slews_$corner [string map [list CORNER $corner TAG $tag] {
    final_read_corner CORNER TAG
    read_db $out/$top.odb
    set_parasitics
    set ::clock_tree_built 1
    read_constraints func
    read_spef $views/$top.spef
    set stream [open $out/model_CORNER_slews.sdc w]
    foreach port [all_inputs] {
      foreach edge {rise fall} {
        puts $stream [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge \
          [get_property $port slew_max_$edge] [get_full_name $port]]
      }
    }
    close $stream
    puts "final: wrote $out/model_CORNER_slews.sdc"
  }]
  final_session model_$corner [string map [list CORNER $corner TAG $tag] {
    final_read_corner CORNER TAG
    read_db $out/$top.odb
    set_parasitics
    set ::clock_tree_built 1
    read_sdc $out/model_func.sdc
    read_sdc $out/model_CORNER_slews.sdc
    read_spef $views/$top.spef

    # Annotate the derated delays, since write_timing_model sets the derates
    # aside. The outputs' load comes off first, because the model adds the
    # load from its own tables.
    set_load 0 [all_outputs]

    # The outputs' earliest arrivals come before the annotation: the SDF holds
    # one delay for each input-to-output path of a cell, so that a cell's
    # state-dependent arcs lose their least delay (run 13, SS: AO32x1 B2 to Y
    # falling read 42.6 ps annotated against 28.8 ps from the library).
    set earliest [final_output_arrivals min]
    write_sdf -digits 4 -no_timestamp -no_version $out/model_CORNER.sdf
    final_derate_sdf $root/constraints/tpe_func.sdc $out/model_CORNER.sdf $out/model_CORNER_derated.sdf
    read_sdf $out/model_CORNER_derated.sdf
    report_annotated_delay
    file delete $out/model_CORNER.sdf $out/model_CORNER_derated.sdf
    write_timing_model -library_name ${top}_CORNER -cell_name $top $views/${top}_CORNER.lib
    puts "final: wrote $views/${top}_CORNER.lib"

    # write_timing_model gives each output the latest clock-to-output arc
    # only, and a timer takes that arc for the earliest change too. The early
    # library, read with read_liberty -min, holds the earliest: the latest
    # arrivals are read as the model took them (annotated delays, derates set
    # aside), and the early tables move by latest minus earliest.
    unset_timing_derate
    final_write_early_library $views/${top}_CORNER.lib $views/${top}_CORNER_early.lib \
      [final_output_arrivals max] $earliest
  }]
}

# Write the LEF abstract without the reserved-track blockages, which are
# there to keep the tracks free for chip routing and would close them in the
# abstract; the block's own wires on M6 and M7 stay in it as obstructions
final_session abstract {
  read_physical
  read_db $out/$top.odb
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "final: $removed reserved-track blockages left out of the abstract"

  # Take the obstructions of M6 and M7 shape by shape. The writer's default
  # bloat merges neighbouring wires into one rectangle and closes most
  # reserved tracks, while the exact shapes of every layer would give a LEF
  # of about 90 MB.
  proc lef_lines {path layers wanted} {
    set lines {}
    set inside 0
    set take [expr {!$wanted}]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*OBS} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set take [expr {($layer in $layers) == $wanted}]
      } elseif {$inside && [regexp {^\s*END} $line]} {
        set inside 0
        set take [expr {!$wanted}]
      }
      if {$take} {
        lappend lines $line
      }
    }
    close $stream
    return $lines
  }
  write_abstract_lef $out/abstract_merged.lef
  write_abstract_lef -bloat_factor 0 $out/abstract_exact.lef
  set merged [lef_lines $out/abstract_merged.lef {M6 M7} 0]
  set end [lsearch -regexp -start [lsearch -regexp $merged {^\s*OBS}] $merged {^\s*END}]
  set merged [linsert $merged $end {*}[lef_lines $out/abstract_exact.lef {M6 M7} 1]]
  set stream [open $views/$top.lef w]
  puts $stream [join $merged \n]
  close $stream
  file delete $out/abstract_merged.lef $out/abstract_exact.lef
  puts "final: wrote $views/$top.lef"
}

# Copy the netlist and GDS beside the other views
file copy -force $out/$top.v $out/$top.gds $views
puts "final: hand-off views in $views: [join [lsort [lmap path [glob $views/*] {file tail $path}]] {, }]"
