# Manufacturability rules

# Placement padding
#
# One site of padding goes on each side of every flop, clock gate and cell
# with five or more signal pins. The masters are found in the libraries that
# are loaded, so that every threshold and drive that repair may pick later is
# covered. Padding lives in the detailed placer's memory and not in the
# database, so call rules_padding in every session before detailed placement.
# The global placer only takes one padding for all cells; give it one site a
# side so that it leaves room for the rule.

proc rules_liberty_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

proc rules_is_flop {cell} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      return 1
    }
  }
  return 0
}

# A clock gate passes a clock pin that clocks no register through to an
# output and checks its enable against that pin
proc rules_is_clock_gate {cell} {
  set passes 0
  set checks 0
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {![get_property $from is_clock] || [get_property $from is_register_clock]} {
      continue
    }
    switch -- [$arc_set role] {
      combinational { set passes 1 }
      setup { set checks 1 }
    }
  }
  return [expr {$passes && $checks}]
}

proc rules_signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc rules_padding_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set name [$master getName]
      set cell [rules_liberty_cell $name]
      if {[rules_signal_pin_count $master] >= 5} {
        lappend masters $name
      } elseif {$cell ne "" && ([rules_is_flop $cell] || [rules_is_clock_gate $cell])} {
        lappend masters $name
      }
    }
  }
  if {[llength $masters] == 0} {
    error "rules: no master qualifies for padding; are the libraries loaded?"
  }
  return $masters
}

proc rules_padding {} {
  set masters [rules_padding_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "rules: one site of padding on each side of [llength $masters] masters"
}

# Reserved tracks
#
# Every fourth preferred-direction track of M6 and M7 carries a routing
# blockage over the whole die, so chip routing can cross the block there. The
# first track of each grid is reserved, so the positions follow from the track
# grid alone and any later stage can recompute them.

set ::rules_reserved_layers {M6 M7}
set ::rules_reserved_period 4

proc rules_track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "rules: $layer_name has no track grid; run make_tracks first"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Return the first reserved track and the reserved pitch in microns, measured
# across the layer's routing direction from the die origin
proc rules_reserved_tracks {layer_name} {
  set positions [rules_track_positions $layer_name]
  if {[llength $positions] < 2} {
    error "rules: $layer_name has fewer than two tracks"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set offset [expr {double([lindex $positions 0]) / $dbu}]
  set pitch [expr {double($step * $::rules_reserved_period) / $dbu}]
  return [list $offset $pitch]
}

proc rules_reserve_tracks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name $::rules_reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer} {
        error "rules: $layer_name already carries routing blockages"
      }
    }

    # Block the whole track width along the full die
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    set index 0
    foreach position [rules_track_positions $layer_name] {
      if {$index % $::rules_reserved_period == 0} {
        if {[$layer getDirection] eq "HORIZONTAL"} {
          odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] \
            [$die xMax] [expr {$position + $half}]
        } else {
          odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] \
            [expr {$position + $half}] [$die yMax]
        }
        incr count
      }
      incr index
    }
    lassign [rules_reserved_tracks $layer_name] offset pitch
    puts "rules: $count tracks reserved on $layer_name from $offset um every $pitch um"
  }
}

# Clock layers
#
# Nets from a clock root to the last buffer level run on M6 and M7 only,
# apart from vias and pin stubs. Leaf nets, from the last buffer level to
# flops, clock gates and macros, may use any signal layer.
#
# What the tools enforce:
# - set_routing_layers -clock M6-M7 holds the global router's guides to M6
#   and M7 for every clock net that reaches no register clock pin. A macro's
#   clock pin counts as one, a clock gate's does not, so a net that feeds
#   only clock gates is held to M6 and M7 too, which is stricter than the rule.
# - The detailed router follows the guides but reaches the pins on lower
#   layers, and its repair steps may leave a guide. The route stage therefore
#   moves trunk cells clear of the supply straps, routes the trunk nets alone
#   with M2 to M5 blocked outside a window around each of their pins, and
#   marks their wires FIXED. The router leaves a net alone whose wire starts
#   with a FIXED path, so the other nets are routed around the trunks.
# - This OpenROAD has no per-net layer range, in the database or in either
#   router, and a non-default rule sets width and spacing, never layers.
#   clock_tree_synthesis -apply_ndr only widens the spacing of the nets
#   above the leaves.
# - The tree builder has no layer setting. set_wire_rc -clock -layers gives it
#   and the parasitic estimate the RC of M6 and M7, which undercounts the
#   leaf wires that stay on lower layers.
#
# What the conformance check must verify on the routed database: every net
# that rules_clock_trunk_nets returns has wire on M6 and M7 only, except vias
# and short stubs that end on one of its pins. A net that drives a buffer
# and also a flop directly is a trunk net by the rule but a leaf net to the
# router, so only that check catches it.

proc rules_clock_layers {} {
  set_routing_layers -clock M6-M7
  set_wire_rc -clock -layers {M6 M7}
  puts "rules: clock trunks on M6-M7"
}

# Trace each clock from its sources through buffers, inverters and clock
# gates. A net that drives a buffer or an inverter is a trunk net.
proc rules_clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend pending [$port getNet]
      } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        set iterm [[$block findInst $instance] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  array set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [rules_liberty_cell [[$inst getMaster] getName]]
      if {$cell eq ""} {
        continue
      }
      set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      if {$passes} {
        set trunk 1
      }
      if {$passes || [rules_is_clock_gate $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}
