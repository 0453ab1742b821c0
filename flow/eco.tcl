# Bacolod-TPE post-route ECO

source $::env(ROOT)/flow/common.tcl
require_rules {rules_padding rules_clock_layers}

set out $build/eco
file delete -force $out/$top.odb $out/$top.def
file mkdir $out

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* ICG*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The filler placer matches each gap's threshold implant, so every flavour is listed
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}

# Load a database at both corners with one mode's constraints and extracted
# parasitics, one SPEF read for each corner. The SPEF comes after the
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

# Keep the routing stage's global-route capacity for the incremental routes
proc eco_adjust_layers {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
}

# Hold the clock gates' test enables at 0 in shift mode, so that gated flops
# stay timed, as the earlier stages do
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

# Lift the case analysis on scan_en and test_mode, and return what it was.
# Repair leaves a constant net alone, and the clock gates' test enable is
# constant in both modes.
proc eco_free_test_ports {} {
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

# Return what a mode misses as {setup hold slew capacitance} in ps and counts
proc eco_misses {mode path} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set summary [format "%s setup wns %.1f, hold wns %.1f (ps), %d slew and %d capacitance violations" \
    $mode $setup $hold $slew $capacitance]
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 10 -format end >> $path
  report_checks -path_delay min -group_path_count 10 -format end >> $path
  report_check_types -max_slew -max_capacitance -violators >> $path
  puts "eco: $summary"
  list $setup $hold $slew $capacitance
}

# Count the detailed router's violations and name the nets in them that a
# reroute can help. A net whose marker lies against a macro's obstruction is
# left out, since there the macro's own pin stands too close to its neighbour
# and no wire can change that.
proc eco_route_violations {path} {
  set nets {}
  set count 0
  if {![file exists $path]} {
    return [list 0 {}]
  }
  set block [ord::get_db_block]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      set fixed 0
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set fixed 1
          }
        }
      }
      if {!$fixed} {
        foreach name $names {
          dict set nets $name 1
        }
      }
    }
  }
  close $stream
  list $count [dict keys $nets]
}

# Note each net's pins with their places, to find the nets that a repair
# touched
proc eco_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Run a session with the rules and this stage's settings
proc eco_session {name body} {
  run_session eco $name {rules.tcl} {out dont_use hold_cells fill_cells} $body
}

# Judge the routed database in each mode on extracted parasitics
eco_session check_func {
  eco_load $build/route/$top.odb "" func
  set misses [eco_misses func $out/check_func.rpt]
  set stream [open $out/misses_func.txt w]
  puts $stream $misses
  close $stream
}
eco_session check_shift {
  eco_load $build/route/$top.odb $out/$top.spef shift
  set misses [eco_misses shift $out/check_shift.rpt]
  set stream [open $out/misses_shift.txt w]
  puts $stream $misses
  close $stream
}

# Slew and load do not depend on the mode, so the functional session repairs
# them for both, and shift mode gets a session only for its own slack
set needed {}
set electrical 0
foreach mode {func shift} {
  set stream [open $out/misses_$mode.txt]
  lassign [read $stream] setup hold slew capacitance
  close $stream
  if {$slew > 0 || $capacitance > 0} {
    set electrical 1
  }
  if {$setup < 0 || $hold < 0 || ($mode eq "func" && $electrical)} {
    lappend needed $mode
  }
}
if {$electrical && "func" ni $needed} {
  set needed [linsert $needed 0 func]
}
read_db $build/route/$top.odb
lassign [eco_route_violations $build/route/route_drc.rpt] violations violating_nets
puts "eco: $violations detailed-route violations, [llength $violating_nets] nets that a reroute can help"

# Copy the routed database through when nothing can be fixed
if {![llength $needed] && ![llength $violating_nets]} {
  file copy -force $build/route/$top.odb $out/$top.odb
  file copy -force $build/route/$top.def $out/$top.def
  puts "eco: nothing to fix, the routed database is copied through"
}

# Repair each mode that misses, on the signed-off kind of parasitics, and
# reroute the nets whose pins changed or moved
set database $build/route/$top.odb
set spef $out/$top.spef
foreach mode $needed {
  # Extract a database that an earlier mode repaired in a session of its own.
  # extract_parasitics orders every net's wires in memory, and a detailed_route
  # later in the same session reads the ordered wires as broken and reroutes
  # the whole design.
  if {$spef eq ""} {
    eco_session extract_$mode [string map [list MODE $mode DATABASE [list $database]] {
      eco_load DATABASE "" MODE
    }]
    set spef $out/$top.spef
  }
  set design_repair [expr {$mode eq "func" && $electrical}]
  set body [string map [list MODE $mode DATABASE [list $database] SPEF [list $spef] DESIGN $design_repair] {
    eco_load DATABASE SPEF MODE
    lassign [eco_misses MODE $out/before_MODE.rpt] setup hold slew capacitance

    # Leave the database alone when an earlier mode's repair has met this one too
    if {$setup >= 0 && $hold >= 0 && !DESIGN} {
      puts "eco: MODE meets setup and hold on DATABASE, nothing to repair"
      exit 0
    }
    set before [eco_net_shapes]
    rules_padding
    remove_fillers
    global_route -start_incremental
    if {DESIGN} {
      set held [eco_free_test_ports]
      repair_design -slew_margin 10 -cap_margin 10
      foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
      }
    }
    if {$setup < 0} {
      repair_timing -setup -repair_tns 100 -max_utilization 90
    }
    if {$hold < 0} {
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin 2 -max_utilization 90
    }
    detailed_placement
    check_placement -verbose
    set after [eco_net_shapes]
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr touched
      }
    }
    puts "eco: MODE repair touched $touched nets"

    # Free the nets of pins that lost their access points in an earlier attempt
    if {[file exists $out/access_pins_MODE.txt]} {
      set stream [open $out/access_pins_MODE.txt]
      foreach name [split [string trim [read $stream]] \n] {
        set pin [$block findITerm $name]
        if {$pin eq "NULL"} {
          error "eco: no pin $name"
        }
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "eco: rerouting [$net getName] for the access of $name"
        }
      }
      close $stream
    }
    global_route -end_incremental -congestion_report_file $out/congestion_MODE.rpt
    detailed_route -output_drc $out/route_drc_MODE.rpt -droute_end_iter 30 -verbose 1
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    write_db $out/$top.odb
    write_def $out/$top.def
    puts "eco: wrote $out/$top.odb"
  }]

  # The detailed router can stop on a pin of an untouched net that has lost its
  # access point next to a moved cell (DRT-1231). Reroute that net as well and
  # repeat, up to four times.
  file delete -force $out/access_pins_$mode.txt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {eco_session fix_$mode $body} message]} {
      break
    }
    set stream [open $out/fix_$mode.log]
    set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$attempt == 4 || ![llength $pins]} {
      error $message
    }
    set stream [open $out/access_pins_$mode.txt a]
    foreach {line pin} $pins {
      puts $stream $pin
      puts "eco: $pin has no access point, its net is rerouted in attempt [expr {$attempt + 1}]"
    }
    close $stream
  }
  set database $out/$top.odb
  set spef ""
}

# Reroute the nets that the detailed router left in violation
if {[llength $needed]} {
  lassign [eco_route_violations $out/route_drc_[lindex $needed end].rpt] violations violating_nets
}
if {[llength $violating_nets] > 0} {
  set stream [open $out/violating_nets.txt w]
  puts $stream [join $violating_nets \n]
  close $stream
  eco_session reroute [string map [list DATABASE $database] {
    read_timing {slow fast}
    read_db DATABASE
    set_parasitics
    set_routing_layers -signal M2-M7
    rules_clock_layers
    set block [ord::get_db_block]
    set stream [open $out/violating_nets.txt]
    foreach name [split [string trim [read $stream]] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $stream
    detailed_route -output_drc $out/route_drc_reroute.rpt -droute_end_iter 30 -verbose 1
    lassign [eco_route_violations $out/route_drc_reroute.rpt] count nets
    puts "eco: $count violations left after rerouting"
    write_db $out/$top.odb
    write_def $out/$top.def
  }]
}
