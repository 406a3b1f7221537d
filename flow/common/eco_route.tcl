# Detailed route of an ECO's changed nets in a window copy of the block (from eco.tcl)

read_db $::env(ECO_ROUTE_DIR)/unrouted.odb
set block [ord::get_db_block]
set stream [open $::env(ECO_ROUTE_DIR)/nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc merge_box {box rect} {
  if {$box eq {}} {
    return [box_of $rect]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
            [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
}
proc net_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set box [merge_box $box [$guide getBox]]
  }
  foreach iterm [$net getITerms] {
    set box [merge_box $box [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    set box [merge_box $box [$bterm getBBox]]
  }
  return $box
}
proc in_window {box windows} {
  if {$box eq {}} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window u0 v0 u1 v1
    if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
      return 1
    }
  }
  return 0
}

# Windows: the guides and pins of each changed net, widened by the halo. Every wire that can lie
# near a new wire is inside one, since the router keeps close to the guides.
set halo 3.0
if {[info exists ::env(ECO_ROUTE_HALO)]} {
  set halo $::env(ECO_ROUTE_HALO)
}
set halo [ord::microns_to_dbu $halo]
set windows {}
set changed [dict create]
foreach name $names {
  set net [$block findNet $name]
  dict set changed $name 1
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 310 "Changed net $name has no route guides"
  }
  lassign [net_box $net] x0 y0 x1 y1
  lappend windows [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Nets that reach a window keep their wires as obstacles, without guides, so that the router
# leaves them alone. The others lose their wires and turn special, which the router skips.
set kept {}
set dropped_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net clearGuides
  if {[in_window [net_box $net] $windows]} {
    lappend kept $net
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    incr dropped_nets
  }
}

# Cells inside a window or on a kept net stay, so that every kept wire still ends on its pins.
# Cut there, a wire's last via keeps its pad alone, and the router counts thousands of min-area
# violations around the windows.
set dropped_cells 0
foreach inst [$block getInsts] {
  if {[in_window [box_of [$inst getBBox]] $windows]} {
    continue
  }
  set keep 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set keep 1
      break
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
    incr dropped_cells
  }
}
utl::info FLW 311 "ECO route window: [llength $names] nets to route, [llength $kept] kept, $dropped_nets nets and $dropped_cells cells left out"

# Wires of the kept nets before routing
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set sum 0
  for {set i 0} {$i < [$wire count]} {incr i} {
    incr sum [expr {[$wire getData $i] * ($i + 1)}]
  }
  return [list [$wire count] $sum]
}
set signatures [dict create]
foreach net $kept {
  dict set signatures [$net getName] [wire_signature $net]
}

set route_args [list -output_drc $::env(ECO_ROUTE_DIR)/drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
utl::info FLW 312 "ECO route violations: [detailed_route_num_drvs]"

# Kept nets that the router repaired go back with the changed ones.
set routed $names
foreach net $kept {
  if {[wire_signature $net] ne [dict get $signatures [$net getName]]} {
    lappend routed [$net getName]
  }
}
utl::info FLW 314 "ECO route rewired [expr {[llength $routed] - [llength $names]}] kept nets"
set stream [open $::env(ECO_ROUTE_DIR)/routed.txt w]
puts $stream [join $routed \n]
close $stream

write_db $::env(ECO_ROUTE_DIR)/routed.odb
