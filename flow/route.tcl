# Bacolod-TPE routing

source $::env(ROOT)/flow/common.tcl
require_rules {rules_padding rules_clock_layers}

set out $build/route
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

# Stop short of detailed routing on a global route whose setup is further off
# than one incremental repair can be trusted to recover
set setup_floor -50.0

# Load a database at both corners with one mode's constraints, routing layers
# and the global-route adjustments
proc route_load {database mode} {
  global dont_use
  read_timing {slow fast}
  read_db $database
  set_parasitics
  set_routing_layers -signal M2-M7
  rules_clock_layers
  route_adjust_layers
  set ::clock_tree_built 1
  read_constraints $mode
  set_dont_use $dont_use
  puts "route: loaded $database in $mode mode"
}

# Global-route capacity. M2 gives up half its tracks to pin access next to the
# M1 and M2 rails, and M3 a third. M6 and M7 lose a quarter to the reserved
# tracks as blockages already, so they get the same small margin as M4 and M5.
proc route_adjust_layers {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
}

# Hold the clock gates' test enables at 0 in shift mode, so that gated flops
# stay timed, as placement and the tree stage do
proc route_open_clock_gates {} {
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
proc route_free_test_ports {} {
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

# Report setup and hold, return {setup_wns hold_wns} in ps
proc route_timing_report {label path} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set summary [format "%s setup wns %s tns %s, hold wns %s tns %s (ps)" $label \
    [sta::format_time $setup 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time $hold 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  set stream [open $path w]
  puts $stream $summary
  close $stream
  report_checks -path_delay max -group_path_count 10 -format end >> $path
  report_checks -path_delay min -group_path_count 10 -format end >> $path
  report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_checks -path_delay min -fields {slew capacitance fanout} -format full_clock_expanded >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "route: $summary"
  list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]
}

# Reroute what detailed placement moved after a repair
proc route_legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/congestion_$label.rpt
  check_placement -verbose
}

# Run a session with the rules, the trunk procedures and this stage's
# settings, and log how long it took
proc route_session {name body} {
  set start [clock seconds]
  try {
    run_session route $name {rules.tcl clock_trunks.tcl} {out dont_use hold_cells fill_cells setup_floor} $body
  } finally {
    puts "route: $name took [expr {([clock seconds] - $start) / 60}] min"
  }
}

# Route globally, report congestion and timing, and repair functional timing
# on the global-route parasitics. Global routing stops with an error while any
# overflow is left, so no overflowed database goes on.
route_session global {
  route_load $build/cts/$top.odb func
  rules_padding

  # Clear the trunk pins of the supply straps, so that each has a free stack to M6
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  trunk_clear_sites [rules_clock_trunk_nets] [expr {round(0.1 * $dbu)}] [expr {round(0.05 * $dbu)}] 20
  detailed_placement
  check_placement -verbose
  pin_access
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose} message]} {
    write_db $out/global_route_failed.odb
    error "route: global route left overflow, see $out/congestion.rpt and $out/global_route_failed.odb: $message"
  }
  estimate_parasitics -global_routing
  route_timing_report func $out/global_route_func.rpt

  # Repair slew and load, then setup and hold, on the routed parasitics. The
  # extracted wires load the long enable nets more than the global routes
  # do, so slew and load keep a fifth in hand.
  set held [route_free_test_ports]
  repair_design -slew_margin 20 -cap_margin 20
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  route_legalize design
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_utilization 85
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -max_utilization 85
  route_legalize timing
  estimate_parasitics -global_routing
  global_connect
  write_db $out/global_route.odb
  route_timing_report func $out/global_route_repaired_func.rpt
  report_design_area
}

# Check shift mode on the same routes, and repair it in a session of its own
# only when it misses
route_session global_shift {
  route_load $out/global_route.odb shift
  route_open_clock_gates
  estimate_parasitics -global_routing
  lassign [route_timing_report shift $out/global_route_shift.rpt] setup hold
  if {$setup < 0 || $hold < 0} {
    rules_padding
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100 -max_utilization 85
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 5 -max_utilization 85
    route_legalize shift
    estimate_parasitics -global_routing
    global_connect
    write_db $out/global_route.odb
    route_timing_report shift $out/global_route_repaired_shift.rpt
  }
}

# Judge the global route before spending the detailed route on it
route_session global_check {
  route_load $out/global_route.odb func
  estimate_parasitics -global_routing
  lassign [route_timing_report func $out/global_route_final_func.rpt] setup hold
  if {$setup < $setup_floor} {
    error "route: setup is $setup ps after global route, under the floor of $setup_floor ps"
  }
}

if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)] && $::env(STOP_AFTER_GLOBAL_ROUTE)} {
  puts "route: stopped after global route as asked"
} else {
  # Fill every gap with decap and filler cells before detailed routing, so the
  # router sees their shapes. Route the clock trunks first and alone, with
  # M2 to M5 blocked outside a window around each of their pins, then remove
  # the blockages and route everything else. The trunk pass stops after 8
  # iterations, since what remains then stands against the temporary
  # blockages.
  route_session trunks {
    route_load $out/global_route.odb func
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    set trunks [rules_clock_trunk_nets]
    trunk_lift_guides $trunks
    trunk_route $trunks {} $out/route_trunks_drc.rpt
    write_db $out/trunks.odb
  }

  # Reroute each net that jogs below M6 away from its own pins, with every
  # jog found so far blocked, for up to three rounds. Each round runs in a
  # session of its own, because a second detailed_route in one session
  # rebuilt the removed net exactly as before, through the new blockage.
  file delete $out/trunk_jogs.txt
  for {set round 1} {$round <= 3} {incr round} {
    route_session trunk_jogs_$round {
      route_load $out/trunks.odb func
      set trunks [rules_clock_trunk_nets]
      set jogs [trunk_jogs $trunks]
      set stream [open $out/trunk_jogs_left.txt w]
      puts $stream [llength $jogs]
      close $stream
      puts "route: [llength $jogs] jog wires below M6"
      if {[llength $jogs] > 0} {
        set stream [open $out/trunk_jogs.txt a]
        set jogged {}
        foreach jog $jogs {
          lassign $jog net layer x0 y0 x1 y1
          puts "route: [$net getName] runs on $layer from ($x0, $y0) to ($x1, $y1) dbu on no pin"
          puts $stream [list $layer $x0 $y0 $x1 $y1]
          if {$net ni $jogged} {
            lappend jogged $net
          }
        }
        close $stream
        set stream [open $out/trunk_jogs.txt]
        set blocked [split [string trim [read $stream]] \n]
        close $stream
        foreach net $jogged {
          odb::dbWire_destroy [$net getWire]
        }
        trunk_route $trunks $blocked $out/route_trunks_drc.rpt
        write_db $out/trunks.odb
      }
    }
    set stream [open $out/trunk_jogs_left.txt]
    set left [string trim [read $stream]]
    close $stream
    if {$left == 0} {
      break
    }
  }

  # Route the rest in detail with the pinned thread count. Violations that
  # outlast 30 iterations have stood against macro pins, which no further
  # iteration moves.
  route_session detail {
    route_load $out/trunks.odb func
    global_connect

    # Fix the trunk wires, apart from nets that still violate against
    # something other than the temporary blockages. The router leaves a net
    # alone whose wire starts with a FIXED path, and would otherwise reroute
    # a trunk next to a violation of another net.
    set trunks [rules_clock_trunk_nets]
    set open [trunk_nets_in_violation $trunks $out/route_trunks_drc.rpt]
    foreach net $open {
      puts "route: [$net getName] keeps a violation from the trunk pass and stays routable"
    }
    set fixed {}
    foreach net $trunks {
      if {$net ni $open} {
        lappend fixed $net
      }
    }
    trunk_set_wire_type $fixed FIXED

    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 30 -verbose 1
    set violations 0
    if {[file exists $out/route_drc.rpt]} {
      set stream [open $out/route_drc.rpt]
      set violations [regexp -all -line {^violation type:} [read $stream]]
      close $stream
    }
    puts "route: $violations detailed-route violations"
    write_db $build/route/$top.odb
    write_def $build/route/$top.def
    puts "route: wrote $build/route/$top.odb and $top.def"
  }

  # Report timing on extracted parasitics, one corner's SPEF at a time
  route_session report {
    route_load $build/route/$top.odb func
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/$top.spef
    read_spef -corner slow $out/$top.spef
    read_spef -corner fast $out/$top.spef
    route_timing_report func $out/timing_func.rpt
    report_design_area
  }
}
