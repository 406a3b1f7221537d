# Detailed route of an ECO's changed nets alone (from eco.tcl)
#
# detailed_route on a routed block rips up and routes every net again in its first pass: 21 min
# and 15 GB on the hub for 66 changed nets. Here every other signal net keeps its wires as
# special wiring, which the router treats as fixed shapes of that net and does not route, so
# only the changed nets are routed, between the wires they must keep clear of. Their new wires
# are then copied back into the block by eco.tcl.

read_db $::env(ECO_ROUTE_DIR)/unrouted.odb
set block [ord::get_db_block]
set stream [open $::env(ECO_ROUTE_DIR)/nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set changed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 315 "Changed net $name is not in the block"
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 310 "Changed net $name has no route guides"
  }
  dict set changed $name 1
}

# A regular wire's shapes become special boxes of its own net: wire segments as rectangles,
# vias as placed vias at their points.
proc freeze_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set frozen 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net clearGuides
  incr shapes [freeze_net $net]
  incr frozen
}
utl::info FLW 311 "ECO route: [llength $names] nets to route, $frozen nets held as $shapes fixed shapes"

# Access points that the first route stored in the database: with them in place the router
# crashed in its last step, writing its own (odb::dbITerm::setAccessPoint, signal 11 on the hub,
# 6 on the top). Pin access is computed again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set patterns [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $patterns} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

set route_args [list -output_drc $::env(ECO_ROUTE_DIR)/drc.rpt -verbose 1]
# A round stops after a few iterations: what the router cannot mend with the other wires held,
# the next round routes again with the nets in its way (eco_finish.tcl).
set iterations 4
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
}
lappend route_args -droute_end_iter $iterations
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
utl::info FLW 312 "ECO route violations: $violations"

set stream [open $::env(ECO_ROUTE_DIR)/routed.txt w]
puts $stream [join $names \n]
close $stream
write_db $::env(ECO_ROUTE_DIR)/routed.odb
if {$violations > 0} {
  utl::error FLW 313 "ECO route left $violations violations, see $::env(ECO_ROUTE_DIR)/drc.rpt"
}
