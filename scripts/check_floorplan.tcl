# Floorplan and scan targets of one level, on its placed database and its flow settings
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (top, slice or hub),
# CHECK_DATABASE (.odb) and CHECK_SETTINGS (the level's config.mk)

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FLOORPLAN FAIL ($failures)"
    exit 1
  }
  puts "CHECK FLOORPLAN PASS"
  exit 0
}

foreach key {CHECK_LEVEL CHECK_DATABASE CHECK_SETTINGS} {
  if {![info exists ::env($key)]} {
    fail "$key is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {top slice hub}} {
  fail "unknown level $level"
  finish
}
foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SETTINGS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
}

# Flow settings
set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??:?=\s*([^$]*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $handle

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "settings: $key is missing from $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $settings $key]
}

# Limits of the specification
set slvt_limit 0.25
set chain_limit 300
set channel_limit 12.0

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { return -1 }
  return [$layer getRoutingLevel]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Nearest die edge of a box
proc side_of {box} {
  global die
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Side of an instance on which the named pins lie, from their mean position
proc pin_side_of {instance pattern} {
  set box [$instance getBBox]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$instance getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} { return "" }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

set top_layer [dict get {top M7 slice M5 hub M6} $level]

# Routing layers
set maximum [setting MAX_ROUTING_LAYER]
if {$maximum ne ""} {
  if {[level_of $maximum] < 0 || [level_of $maximum] > [level_of $top_layer]} {
    fail "layers: MAX_ROUTING_LAYER is $maximum, the $level routes up to $top_layer"
  } else {
    pass "layers: MAX_ROUTING_LAYER $maximum"
  }
}
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $top_layer]} { incr high_wires }
    }
  }
}
if {$high_wires} {
  fail "layers: $high_wires signal shapes above $top_layer"
} else {
  pass "layers: no signal shape above $top_layer"
}

# Partition views at the top
if {$level eq "top"} {
  foreach {module limit} {qos_slice M5 qos_hub M6} {
    set master [[ord::get_db] findMaster $module]
    if {$master eq "NULL"} {
      fail "layers: no master $module"
      continue
    }
    set highest 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
    }
    if {$highest > [level_of $limit]} {
      fail "layers: $module uses routing level $highest, above $limit"
    } else {
      pass "layers: $module within $limit"
    }
  }
}

# Standard cells and SLVT share
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_filler $master]} {
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  fail "vt: no standard cells to count"
} elseif {$slvt_limit ne ""} {
  set share [expr {double($slvt) / $cells}]
  if {$share > $slvt_limit} {
    fail "vt: SLVT share [format %.3f $share] ($slvt of $cells) above $slvt_limit"
  } else {
    pass "vt: SLVT share [format %.3f $share] ($slvt of $cells)"
  }
}

# Utilization of the partitions
# As the flow reports it: placed cells, taps and macros over the whole core, fillers left out
if {$level ne "top"} {
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$utilization > 0.52} {
    fail "utilization: [format %.4f $utilization] of the core, above 0.52"
  } else {
    pass "utilization: [format %.4f $utilization] of the core"
  }
}

# Pin sides
if {$level eq "top"} {
  set rules {cluster* south mem* north clk north * west}
} elseif {$level eq "slice"} {
  set rules {cluster_* south hub_* north}
} else {
  set rules {mem_* north slice_* south home_* west}
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin]} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach {pattern side} $rules {
    if {![string match $pattern $name]} continue
    incr placed
    if {[side_of $box] ne $side} { lappend wrong "$name on [side_of $box], not $side" }
    break
  }
}
if {$level eq "top"} {
  set clock [[$block findBTerm clk] getBBox]
  set hub [[$block findInst u_hub] getBBox]
  set offset [expr {([$hub xMin] - ([$clock xMin] + [$clock xMax]) / 2.0) / $dbu}]
  if {$offset < 0 || $offset > 6.0} { lappend wrong "clk is [format %.2f $offset] um west of the hub, not in the gap beside it" }
}
if {[llength $wrong]} {
  fail "pins: [llength $wrong] misplaced, first [lrange $wrong 0 4]"
} elseif {$placed == 0} {
  fail "pins: none of the ruled pins found"
} else {
  pass "pins: $placed pins on their sides"
}

# Macro orientation: pins face the logic
set blocks {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} { lappend blocks $instance }
}
if {$level eq "top"} {
  set expected {qos_slice {cluster_* south hub_* north} qos_hub {mem_* north slice_* south}}
  foreach instance $blocks {
    set module [[$instance getMaster] getName]
    if {![dict exists $expected $module]} {
      fail "macros: unexpected block [$instance getName] ($module) at the top"
      continue
    }
    foreach {pattern side} [dict get $expected $module] {
      set found [pin_side_of $instance $pattern]
      if {$found ne $side} {
        fail "macros: [$instance getName] has its $pattern pins on the $found side, not $side"
      } else {
        pass "macros: [$instance getName] $pattern pins face $side"
      }
    }
  }
  if {[llength $blocks] != 5} { fail "macros: [llength $blocks] partitions placed, expected 5" }
} else {
  if {[llength $blocks] == 0} { fail "macros: no SRAM macro in the $level" }
  foreach instance $blocks {
    set box [$instance getBBox]
    set side [pin_side_of $instance *]
    set room [dict create \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
      west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]]
    set opposite [dict get {south north north south west east east west} $side]
    if {[dict get $room $side] < [dict get $room $opposite]} {
      fail "macros: [$instance getName] has its pins on the $side, toward the nearer core edge"
    } else {
      pass "macros: [$instance getName] pins face $side, toward the logic"
    }
  }
}

# Keep-out and channels at the top
if {$level eq "top"} {
  set size [expr {round([setting KEEPOUT_SIZE] * $dbu)}]
  set x1 [expr {[$die xMax] - $size}]
  set y1 [expr {[$die yMax] - $size}]
  set x2 [$die xMax]
  set y2 [$die yMax]
  set inside {}
  foreach instance [$block getInsts] {
    if {[overlaps [$instance getBBox] $x1 $y1 $x2 $y2]} { lappend inside [$instance getName] }
  }
  if {[llength $inside]} {
    fail "keep-out: [llength $inside] instances inside, first [lrange $inside 0 4]"
  } else {
    pass "keep-out: no instance"
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set low [[$via getBottomLayer] getRoutingLevel]
        } else {
          set low [$layer getRoutingLevel]
        }
        if {$low >= 1 && $low <= 6 && [overlaps $box $x1 $y1 $x2 $y2]} { incr shapes }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set layer [$shape cget -layer]
        set box [$shape cget -shape]
        if {$layer ne "NULL" && [$layer getRoutingLevel] <= 6 && [overlaps $box $x1 $y1 $x2 $y2]} { incr shapes }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] <= 6 && [overlaps $box $x1 $y1 $x2 $y2]} { incr shapes }
      }
    }
  }
  if {$shapes} {
    fail "keep-out: $shapes shapes on M1 to M6 inside"
  } else {
    pass "keep-out: no shape on M1 to M6"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $blocked} { lappend missing $layer }
  }
  if {[llength $missing]} {
    fail "keep-out: no routing blockage on [join $missing {, }]"
  } else {
    pass "keep-out: routing blocked on M1 to M6"
  }

  # Channels: gaps between neighbouring partitions and the keep-out
  set limit [expr {$channel_limit * $dbu}]
  set boxes {}
  foreach instance $blocks {
    set box [$instance getBBox]
    lappend boxes [list [$instance getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend boxes [list keep-out $x1 $y1 $x2 $y2]
  set widest 0
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a ax1 ay1 ax2 ay2
      lassign $second name_b bx1 by1 bx2 by2
      if {[string compare $name_a $name_b] >= 0} continue
      # The keep-out only bounds the gap to the hub, the area below it holds top logic.
      if {"keep-out" in [list $name_a $name_b] && "u_hub" ni [list $name_a $name_b]} continue
      set gap ""
      if {$ay1 < $by2 && $by1 < $ay2} {
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set channel [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
      } elseif {$ax1 < $bx2 && $bx1 < $ax2} {
        set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
        set channel [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
      }
      if {$gap eq "" || $gap <= 0} continue
      lassign $channel cx1 cy1 cx2 cy2
      set between 0
      foreach third $boxes {
        lassign $third name_c tx1 ty1 tx2 ty2
        if {$name_c in [list $name_a $name_b]} continue
        if {$tx1 < $cx2 && $tx2 > $cx1 && $ty1 < $cy2 && $ty2 > $cy1} { set between 1 }
      }
      if {$between} continue
      set widest [expr {max($widest, $gap)}]
      if {$gap > $limit} {
        fail "channels: [format %.2f [expr {$gap / $dbu}]] um between $name_a and $name_b"
      }
    }
  }
  pass "channels: widest [format %.2f [expr {$widest / $dbu}]] um, limit $channel_limit"
}

# Scan chains: from each scan_in port through the SI pins to a scan_out port
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_of {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc inputs_of_master {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
  }
  return $inputs
}

# A partition chain leaves on the scan_out bit of the scan_in bit it entered
proc output_of_block {instance pin} {
  set iterm [$instance findITerm [string map {scan_in scan_out} $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return $iterm
}

proc leads_to_scan {iterm depth} {
  if {$iterm eq "" || $depth > 16} { return 0 }
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach load [loads_of $net] {
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} { return 1 }
    if {[llength [inputs_of_master $master]] == 1 && ![$master isSequential]
        && [leads_to_scan [output_of [$load getInst]] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set chains 0
set longest 0
set open_chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set start [$bterm getName]
  set net [$bterm getNet]
  set flops 0
  set crossed {}
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set outputs [$net getBTerms]
    set next ""
    foreach candidate $outputs {
      if {[string match scan_out* [$candidate getName]]} { set end [$candidate getName] }
    }
    if {$end ne ""} break
    foreach iterm [loads_of $net] {
      set instance [$iterm getInst]
      set master [$instance getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend crossed [$instance getName]
        set next [output_of_block $instance $pin]
      } elseif {$pin eq "SI"} {
        incr flops
        set next [output_of $instance]
      }
      if {$next ne ""} break
    }
    # Hold buffers sit between chain flops, beside the functional fanout of the same output.
    if {$next eq ""} {
      foreach iterm [loads_of $net] {
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[llength [inputs_of_master $master]] == 1 && ![$master isSequential] && [leads_to_scan [output_of $instance] 0]} {
          set next [output_of $instance]
          break
        }
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  incr chains
  if {$end eq ""} {
    lappend open_chains $start
    continue
  }
  set longest [expr {max($longest, $flops)}]
  if {$flops > $chain_limit} { fail "scan: $start to $end has $flops flops, above $chain_limit" }
  if {[llength $crossed] && $flops} { fail "scan: $start to $end mixes top flops with [join $crossed {, }]" }
  if {[llength $crossed] > 1} { fail "scan: $start to $end runs through [join $crossed {, }]" }
}
if {[llength $open_chains]} {
  fail "scan: [llength $open_chains] scan_in ports reach no scan_out port, first [lrange [lsort -dictionary $open_chains] 0 3]"
}
if {$chains == 0} {
  fail "scan: no scan_in port"
} elseif {![llength $open_chains]} {
  pass "scan: $chains chains traced, longest $longest flops at this level"
}

finish
