# Bacolod-TPE power grid

source $::env(ROOT)/flow/common.tcl

load_checkpoint floorplan
require_rules {rules_reserved_tracks}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free track midway between two reserved tracks of M6 and M7. Every via stack from M5
# to M8 stands on such a track in both layers, so that no pad comes near a reserved track.
lassign [rules_reserved_tracks M6] m6_offset m6_pitch
lassign [rules_reserved_tracks M7] m7_offset m7_pitch
set stack_y0 [expr {$m6_offset + $m6_pitch / 2}]
set stack_x0 [expr {$m7_offset + $m7_pitch / 2}]
puts [format "pdn: M5-M8 stacks on x = %.3f + k * %.3f um and y = %.3f + k * %.3f um" \
  $stack_x0 $m7_pitch $stack_y0 $m6_pitch]

# Center each M5 strap on an M5 track 12 nm east of a stack column. The strap pitch of 5.376 um
# is seven times 0.768 um, the common period of the M5 tracks and the stack columns, so every
# strap holds a column; the second net runs 2.304 um east of the first.
set m5_width 0.12
set m5_pitch 5.376
set m5_pair 2.304
set m5_period 0.768
set first_column [expr {$stack_x0 + ceil(($core_lx + 1.0 - $stack_x0) / $m5_period) * $m5_period}]
set m5_offset [expr {$first_column + 0.012 - $core_lx}]

# Space M9 pairs evenly with one pair at each end of the core
set m9_width 1.6
set m9_pair 4.0
set m9_pairs [expr {max(2, round($core_width / 20.0) + 1)}]
set m9_pitch [expr {round(($core_width - 2.0 - $m9_width - $m9_pair) / ($m9_pairs - 1) / 0.08) * 0.08}]
set m9_offset [expr {1.0 + $m9_width / 2}]
puts [format "pdn: %d M9 pairs %.2f um apart" $m9_pairs $m9_pitch]

# Standard cell grid: rails on M1 and M2, straps on M5, and the mesh on M8 and M9 with the
# block's supply pins on M9. M6 and M7 carry no strap. Each net has an M8 strap every 5.376 um,
# so that an M5 strap meets its net on M8 that often and gets six or seven stacks there. The M8
# straps stay under 1.805 um wide, above which a V7 landing needs two cuts, and 1.088 um apart,
# above the 1.0 um spacing of wide M8.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pair - $m5_width}] \
  -pitch $m5_pitch -offset [format %.3f $m5_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.088 -pitch 5.376 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pair - $m9_width}] \
  -pitch [format %.2f $m9_pitch] -offset [format %.2f $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the V8 cuts 114 nm apart, which the deck requires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the M4 supply stripes of every SRAM to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64} \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

# Cover each register file with M5 straps of both nets 0.768 um apart, on stack columns. A
# register file draws about 5 mW through 6 um of width, more than the two core straps over it
# and their stacks can carry. The straps keep 0.2 um from the macro edges, where the signal
# pins are.
set clearance 0.2
set buffer_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  set inst_lx [expr {[$box xMin] / double($dbu)}]
  set west [expr {$inst_lx + $clearance + $m5_width / 2}]
  set east [expr {[$box xMax] / double($dbu) - $clearance - $m5_width / 2}]
  set first [expr {$stack_x0 + 0.012 + ceil(($west - $stack_x0 - 0.012) / $m5_period) * $m5_period}]
  set count [expr {int(floor(($east - $first) / $m5_period + 1e-6)) + 1}]
  set grid buffer_[incr buffer_count]
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] \
    -halo {0 0 0 0} -grid_over_boundary
  foreach name {VDD VSS} index {0 1} {
    set offset [expr {$first + $index * $m5_period - $inst_lx}]
    add_pdn_stripe -grid $grid -layer M5 -nets $name -width $m5_width \
      -pitch [expr {2 * $m5_period}] -offset [format %.3f $offset] \
      -number_of_straps [expr {($count + 1 - $index) / 2}]
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  puts [format "pdn: %s gets %d M5 straps from x = %.3f um" [$inst getName] $count $first]
}

# Build the grid untrimmed. Trimming runs before the stacks below exist, so it would cut each M8
# strap back to the outermost M9 strap of its net and each M5 strap back to its last rail via,
# which leaves straps at the core edges and beside the macros without a stack.
pdngen -skip_trim

# Collect the strap rectangles of a net on one layer
proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend boxes $box }
    }
  }
  return $boxes
}

# Stack single-cut vias from M5 to M8 on the free tracks. The M6 and M7 pads are stretched to
# 72 nm, one track wide, to meet the minimum area of those layers.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set column_step [expr {round($m7_pitch * $dbu)}]
set row_step [expr {round($m6_pitch * $dbu)}]
set column0 [expr {round($stack_x0 * $dbu)}]
set row0 [expr {round($stack_y0 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set fewest ""
  set bare 0
  set m5_straps [straps $net M5]
  foreach m5 $m5_straps {
    set strap_count 0
    set x_low [expr {[$m5 xMin] + 12}]
    set x_high [expr {[$m5 xMax] - 12}]
    foreach m8 [straps $net M8] {
      if {[$m8 xMin] > $x_low || [$m8 xMax] < $x_high} continue
      set y_low [expr {max([$m8 yMin], [$m5 yMin] + 27) + 20}]
      set y_high [expr {min([$m8 yMax], [$m5 yMax] - 27) - 20}]
      for {set x [expr {$column0 + int(ceil(($x_low - $column0) / double($column_step))) * $column_step}]} \
          {$x <= $x_high} {incr x $column_step} {
        for {set y [expr {$row0 + int(ceil(($y_low - $row0) / double($row_step))) * $row_step}]} \
            {$y <= $y_high} {incr y $row_step} {
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          odb::dbSBox_create $swire $m6 [expr {$x - 36}] [expr {$y - 16}] [expr {$x + 36}] [expr {$y + 16}] STRIPE
          odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$y - 36}] [expr {$x + 16}] [expr {$y + 36}] STRIPE
          incr strap_count
        }
      }
    }
    incr count $strap_count
    if {$strap_count == 0} { incr bare }
    if {$fewest eq "" || $strap_count < $fewest} { set fewest $strap_count }
  }
  puts "pdn: $name has $count via stacks from M5 to M8, at least $fewest on each of\
    [llength $m5_straps] M5 straps"
  if {$bare} { error "pdn: $bare M5 straps of $name have no via stack to M8" }
}

# Check that no supply shape on M6 or M7 lies within a track of a reserved one
foreach {layer_name offset pitch} [list M6 $m6_offset $m6_pitch M7 $m7_offset $m7_pitch] {
  set near 0
  foreach name {VDD VSS} {
    foreach box [straps [$block findNet $name] $layer_name] {
      if {$layer_name eq "M6"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      set center [expr {($low + $high) / 2.0 / $dbu}]
      set track [expr {$offset + round(($center - $offset) / $pitch) * $pitch}]
      set reach [expr {($high - $low) / 2.0 / $dbu + 0.016 + 0.032}]
      if {abs($center - $track) < $reach} { incr near }
    }
  }
  if {$near} { error "pdn: $near supply shapes on $layer_name come within spacing of a reserved track" }
}

# Check both nets
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}

write_checkpoint pdn
