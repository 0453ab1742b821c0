# Scan insertion

set ::scan_core_chains 7
set ::scan_apb_chain 7

proc scan_is_synchronizer {inst} {
  set name [$inst getName]
  if {[string match {*u_*reset*.u_sync.*} $name]} {
    return 1
  }
  set module [$inst getModule]
  return [expr {$module ne "NULL" && [$module getName] eq "tpe_sync"}]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  set cell [rules_liberty_cell [$master getName]]
  return [expr {$cell ne "" && [rules_is_flop $cell]}]
}

proc scan_is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Give the scan enable pins a net of their own behind an LVT buffer. A port
# held by case analysis is left alone by buffer_ports, so repair would never
# reach the fanout of scan_en.
proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan: no scan_en port"
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_en]
    $port connect $port_net
  }
  set net [odb::dbNet_create $block scan_enable]
  set buffer [odb::dbInst_create $block [scan_buffer_master _L] scan_enable_buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Replace a cell by a new instance of another master under the same name,
# keeping its place and every connection that the new master has
proc scan_replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$replacement findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  $replacement setOrient $orient
  $replacement setLocation {*}$location
  $replacement setPlacementStatus $status
  return $replacement
}

# Swap every DFFHQN flop for the SDFH flop of the same drive and threshold.
# SE goes to scan_en and SI to the flop's own QN until the chains are
# stitched, so no input floats in between.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+_.*)$} $name -> suffix]} {
      continue
    }
    if {[scan_is_synchronizer $inst]} {
      continue
    }
    set master [$db findMaster SDFH$suffix]
    if {$master eq "NULL"} {
      error "scan: no SDFH$suffix to replace $name"
    }
    set flop [scan_replace_master $inst $master]
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr swapped
  }

  # Every flop left outside scan must belong to a synchronizer
  set plain 0
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [scan_is_scan_flop $inst]} {
      continue
    }
    if {![scan_is_synchronizer $inst] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
      error "scan: flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
    incr plain
  }
  puts "scan: $swapped flops swapped to SDFH, $plain synchronizer flops left out"
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [rules_liberty_cell [[$inst getMaster] getName]]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {$cell ne "" && [rules_is_clock_gate $cell]} {
      set next ""
      foreach candidate $inputs {
        set port [$cell find_liberty_port [[$candidate getMTerm] getName]]
        if {$port ne "NULL" && [get_property $port is_clock]} {
          set next $candidate
        }
      }
      set inputs $next
    }
    if {[llength $inputs] != 1} {
      error "scan: clock of [[$iterm getInst] getName] passes through [$inst getName], which is not a buffer or clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] does not reach a port"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a U: up the west half of their area in serpentine bands,
# then down the east half, so a chain starts and ends at the south edge
proc scan_order_u {flops band} {
  set entries {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend entries [list $inst $x $y]
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {([llength $entries] + 1) / 2}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {up down} {
    set rows {}
    foreach entry $part {
      dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

# Remove a cell whose outputs drive nothing, and then any cell that only
# drove it
proc scan_prune_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        set cell [$driver getInst]
        $driver disconnect
        scan_prune_cell $cell
      }
      odb::dbNet_destroy $net
    }
  }
}

# Pick the smallest buffer of the given threshold that repair may use
proc scan_buffer_master {suffix} {
  set best ""
  foreach cell [get_lib_cells */*$suffix] {
    if {![get_property $cell is_buffer] || [get_property $cell dont_use]} {
      continue
    }
    if {$best eq "" || [get_property $cell area] < [get_property $best area]} {
      set best $cell
    }
  }
  if {$best eq ""} {
    error "scan: no buffer ends in $suffix"
  }
  return [[ord::get_db] findMaster [get_property $best name]]
}

proc scan_chain_length_um {chain index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [list [scan_port_center "scan_in\[$index\]"]]
  foreach inst $chain {
    lappend points [scan_center $inst]
  }
  lappend points [scan_port_center "scan_out\[$index\]"]
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {double($length) / $dbu}]
}

# Connect one chain from scan_in to scan_out through SI and QN
proc scan_connect_chain {chain index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    error "scan: scan_in\[$index\] already drives logic"
  }

  # Receive the port through a buffer, as buffer_ports does for the others
  set first [lindex $chain 0]
  regexp {_[A-Z]+$} [[$first getMaster] getName] suffix
  set buffer [odb::dbInst_create $block [scan_buffer_master $suffix] scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [scan_port_center "scan_in\[$index\]"] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive the port through a buffer in place of its tie
  set port_net [$output getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $output connect $port_net
  }
  if {[llength [$port_net getBTerms]] > 1} {
    error "scan: scan_out\[$index\] shares its net with another port"
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      scan_prune_cell $inst
    }
  }
  set last [lindex $chain end]
  regexp {_[A-Z]+$} [[$last getMaster] getName] suffix
  set buffer [odb::dbInst_create $block [scan_buffer_master $suffix] scan_out_buffer_$index]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  lassign [scan_center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch the chains by location after global placement and write their
# order, from scan_in to scan_out, to the given file
proc scan_stitch_chains {path} {
  set block [ord::get_db_block]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![scan_is_scan_flop $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    switch -- $port {
      clk { lappend core $inst }
      pclk { lappend apb $inst }
      default { error "scan: [$inst getName] is clocked from $port" }
    }
  }
  puts "scan: [llength $core] flops on clk, [llength $apb] flops on pclk"

  # Cut the clk flops into stripes of equal count from west to east
  set entries {}
  foreach inst $core {
    lappend entries [list $inst [lindex [scan_center $inst] 0]]
  }
  set entries [lsort -integer -index 1 $entries]
  set count $::scan_core_chains
  set stripes {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $entries] / $count}]
    set last [expr {($i + 1) * [llength $entries] / $count - 1}]
    lappend stripes [lmap entry [lrange $entries $first $last] {lindex $entry 0}]
  }

  # Give each stripe the chain whose scan_in lies in the same order
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    lappend ports [list $i [lindex [scan_port_center "scan_in\[$i\]"] 0]]
  }
  set chains [dict create]
  set band [expr {[$block getDbUnitsPerMicron] * 3}]
  foreach port [lsort -integer -index 1 $ports] stripe $stripes {
    dict set chains [lindex $port 0] [scan_order_u $stripe $band]
  }
  dict set chains $::scan_apb_chain [scan_order_u $apb $band]

  set stream [open $path w]
  puts $stream "# chain index, clock and flop count, then the flops from scan_in to scan_out"
  puts $stream "# every SDFH flop shifts through QN, so each stage inverts"
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    if {[llength $chain] == 0} {
      error "scan: chain $index is empty"
    }
    if {[scan_is_synchronizer [lindex $chain end]]} {
      error "scan: chain $index would end on a synchronizer"
    }
    scan_connect_chain $chain $index
    set domain [expr {$index == $::scan_apb_chain ? "pclk" : "clk"}]
    puts $stream "chain $index $domain [llength $chain]"
    foreach inst $chain {
      puts $stream [$inst getName]
    }
    puts [format "scan: chain %d on %s: %d flops, %.0f um" $index $domain [llength $chain] \
      [scan_chain_length_um $chain $index]]
  }
  close $stream
}
