# Top clock trunk, placed ahead of the tree builder
#
# The global router puts no guide over the hub on any layer, so the stock tree's branches from
# the clk port to the station strip ran round the hub as single wires of 250 to 330 um (100 and
# 136 ps of wire delay at FF, slews of 300 to 410 ps at SS), and wire delay does not shrink at
# the fast corner as the partitions' insertion does. The port now sits on the north edge above
# the gap west of the hub. From a root beside it, one run of repeaters goes east along the strip
# north of the hub to the hub's clock pin, and one goes down the gap and east along the station
# strip, with a tap at each slice's clock pin. Each tap feeds its slice and, through a buffer of
# its own, the stations beside it. A tap in the gap feeds the configuration, BIST and home-link
# registers. The tree builder then builds only those station and west subtrees (CTS_ARGS
# -clk_nets), and the balance after it pads each branch at both corners.

# The flow sources this inside a procedure, so what the procedures share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::trunk_spacing [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {int($x) - [$::trunk_master getWidth] / 2}] [expr {int($y) - [$::trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters along a path of corners, the last one on its end. Returns the nets in order.
proc trunk_run {prefix corners input} {
  set spacing $::trunk_spacing
  set length 0.0
  foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
    if {$x2 eq ""} break
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set nets {}
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
      if {$x2 eq ""} break
      set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$along <= $step + 1} {
        set fraction [expr {$step > 0 ? $along / $step : 0.0}]
        set x [expr {$x1 + ($x2 - $x1) * $fraction}]
        set y [expr {$y1 + ($y2 - $y1) * $fraction}]
        break
      }
      set along [expr {$along - $step}]
    }
    set net [trunk_buffer ${prefix}_$index $x $y $net]
    lappend nets $net
  }
  return $nets
}

# Sinks of the clk port
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat [dict values $partition_pins] $registers] {
  $iterm disconnect
}

# Places
set hub [[$block findInst u_hub] getBBox]
set slice_top 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice_top [expr {max($slice_top, [[[$block findInst $name] getBBox] yMax])}]
}
set strip_y [expr {($slice_top + [$hub yMin]) / 2}]
set north_y [expr {([$hub yMax] + [$core yMax]) / 2}]
set gap_x [expr {[$hub xMin] - $::env(CLOCK_GAP_OFFSET) * $dbu}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Root beside the port, then east to the hub's pin
set root [trunk_buffer clktrunk_root $port_x $north_y $port_net]
lassign [[dict get $partition_pins u_hub] getAvgXY] found hub_pin_x hub_pin_y
set hub_run [trunk_run clktrunk_hub [list $port_x $north_y $hub_pin_x $north_y] $root]
[dict get $partition_pins u_hub] connect [lindex $hub_run end]

# Down the west gap to the station strip
set run [trunk_run clktrunk_gap [list $port_x $north_y $gap_x $north_y $gap_x $strip_y] $root]
set strip [lindex $run end]

# West registers from the repeater in the gap nearest the middle of the hub's height
set west_feed ""
set best 0
foreach net $run {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set distance [expr {abs($x - $gap_x) + abs($y - ([$hub yMin] + [$hub yMax]) / 2)}]
  if {$west_feed eq "" || $distance < $best} {
    set west_feed $net
    set best $distance
  }
}
lassign [[[$west_feed getFirstOutput] getInst] getLocation] west_x west_y
set west_net [trunk_buffer clktap_west [expr {$west_x - 2 * $dbu}] $west_y $west_feed]

# East along the station strip, a tap at each slice's clock pin
set taps {}
set from_x $gap_x
set net $strip
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [[dict get $partition_pins $name] getAvgXY] found pin_x pin_y
  if {abs($pin_x - $from_x) > 5 * $dbu} {
    set net [lindex [trunk_run clktrunk_$name [list $from_x $strip_y $pin_x $strip_y] $net] end]
  }
  [dict get $partition_pins $name] connect $net
  dict set taps $name [list $pin_x [trunk_buffer clktap_station_[string range $name 2 end] $pin_x [expr {$strip_y + 1.5 * $dbu}] $net]]
  set from_x $pin_x
}

# Registers onto the west tap or the nearest station tap
set counts {}
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < [$hub xMin] && $y > [$hub yMin] - 2 * $dbu} {
    $iterm connect $west_net
    dict incr counts west
    continue
  }
  set nearest ""
  dict for {name tap} $taps {
    set distance [expr {abs($x - [lindex $tap 0])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  $iterm connect [lindex [dict get $taps $nearest] 1]
  dict incr counts $nearest
}
global_connect
utl::info FLW 211 "clock trunk built, registers by tap: $counts"
