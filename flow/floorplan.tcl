# Bacolod-TPE floorplan

source $::env(ROOT)/flow/common.tcl

# Read the netlist and the functional constraints
read_physical
read_timing
read_verilog $build/synth/$top.v
link_design $top
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area from the LEF outlines
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the core outline fixed at RTL freeze: 189.648 x 126.360 um (1.501:1), first sized as a
# 1.5:1 core for 56% utilization of the frozen netlist in whole rows. The top edge sits on a
# multiple of 2.16 um, where rows, the M4 tracks and the macros' M4 pins line up, and the bottom
# margin takes the rest.
set utilization 0.56
set target [expr {($cell_area + $macro_area) / $utilization}]
set core_height 126.360
set core_width 189.648
set margin 2.16
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {ceil(($margin + $core_height) / 2.16 - 1e-6) * 2.16}]
set core_ly [expr {$core_uy - $core_height}]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2, target core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $target [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1), utilization %.1f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Make tracks and keep one in four on M6 and M7 for chip routing
source $kit/openRoad/make_tracks.tcl
require_rules {rules_reserve_tracks}
rules_reserve_tracks

# Find the macros by master and sort them by the index in their name
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern $name]} continue
    set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
    if {![llength $indices]} { error "floorplan: no index in macro name $name" }
    lappend found [list [lindex $indices end] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set tag_ways [macros_of fakeram7_128x64 {(?i)(^|[._])(u_|g_)?tag}]
set data_ways [macros_of fakeram7_128x64 {(?i)(^|[._])(u_|g_)?data}]
set buffers [macros_of fakeregfile_32x46 {.}]
if {[llength $tag_ways] != 8 || [llength $data_ways] != 8 || [llength $buffers] != 2} {
  error "floorplan: found [llength $tag_ways] tag ways, [llength $data_ways] data ways and [llength $buffers] buffer halves, expected 8, 8 and 2"
}

# Place one column of four macros from the north edge down, first way on top. Stacked macros
# stand 2.16 um apart, because the bit-0 read pin of an abutting macro lies within M4 spacing of
# the obstruction below it.
set stack_gap 2.16
proc place_column {insts x orientation} {
  global core_uy stack_gap
  set row 0
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$core_uy - ($row + 1) * $height - $row * $stack_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "floorplan: %-44s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
    incr row
  }
}

# Columns from west to east: data ways 0-3 mirrored so their pins face channel B, data ways 4-7,
# a back-to-back gap, tag ways 0-3 mirrored to face channel A, and tag ways 4-7. The west band
# scales with the core width and the channels keep their widths.
set ram_width 16.72
set channel 18.28
set gap 4.28
set west [snap [expr {$core_lx + 10.0 * $core_width / 183.0}] 0.432]
set data_low_x $west
set data_high_x [snap [expr {$data_low_x + $ram_width + $channel}] 0.432]
set tag_low_x [snap [expr {$data_high_x + $ram_width + $gap}] 0.432]
set tag_high_x [snap [expr {$tag_low_x + $ram_width + $channel}] 0.432]
place_column [lrange $data_ways 0 3] $data_low_x MY
place_column [lrange $data_ways 4 7] $data_high_x R0
place_column [lrange $tag_ways 0 3] $tag_low_x MY
place_column [lrange $tag_ways 4 7] $tag_high_x R0

# Place the completion buffer halves facing each other across a 10 um channel, 20 um in from the
# east edge, where the tracker and the completion port register sit
set regfile_width 6.08
set buffer_east [snap [expr {$core_ux - 20.0 - $regfile_width}] 0.432]
set buffer_west [snap [expr {$buffer_east - 10.0 - $regfile_width}] 0.432]
place_column [lrange $buffers 0 0] $buffer_west MY
place_column [lrange $buffers 1 1] $buffer_east R0

# Fix the macros and keep cells 2 um from their edges
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $tag_ways $data_ways $buffers] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Spread a list of pins evenly over one edge between two coordinates, on the layer's tracks
proc spread_pins {names edge layer from to} {
  global core_ux core_uy margin
  set die_ux [expr {$core_ux + $margin}]
  set die_uy [expr {$core_uy + $margin}]
  set count [llength $names]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$count == 1 ? ($from + $to) / 2.0 : $from + $index * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge, $layer, from [format %.2f $from] to [format %.2f $to] um"
}

# List the bits of a bus port, lowest first
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Translation cache on the west edge, requests below the responses
set west_pins [concat lookup_req_valid lookup_req_ready [bus lookup_req_data 96] \
  lookup_rsp_valid lookup_rsp_ready [bus lookup_rsp_data 72]]
spread_pins $west_pins west M4 [expr {$core_ly + 2}] [expr {$core_uy - 2}]

# ATS request engine and invalidation on the east edge, completions at the top beside the buffer
set east_pins [concat completion_valid completion_ready [bus completion_data 128] \
  prefetch_req_valid prefetch_req_ready [bus prefetch_req_data 96] \
  inval_req_valid inval_req_ready [bus inval_req_data 96] \
  inval_cpl_valid inval_cpl_ready [bus inval_cpl_data 16]]
spread_pins [lreverse $east_pins] east M4 [expr {$core_ly + 2}] [expr {$core_uy - 2}]

# APB, clocks, resets and test on the south edge, clk at the middle
set middle [expr {($core_lx + $core_ux) / 2.0}]
set south_west_pins [concat [bus scan_in 8] scan_en test_mode apb_psel apb_penable apb_pwrite \
  [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr presetn pclk]
spread_pins $south_west_pins south M5 [expr {$core_lx + 4}] [expr {$middle - 4}]
spread_pins clk south M5 $middle $middle
spread_pins [concat rst_n [bus scan_out 8]] south M5 [expr {$middle + 4}] [expr {$middle + 40}]

# Check that every port got a place
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

# Insert well taps every 25 um and at both ends of each row; rows under the halos and slivers
# narrower than 5 um between macros are cut away
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 5

write_checkpoint floorplan
