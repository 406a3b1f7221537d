# End of the ECO (from eco.tcl): the changed nets routed alone, fill, supplies and the
# database of the fill stage. With ECO_RESUME=1 this file runs by itself on the block and the
# net list that an earlier ECO left in RESULTS_DIR/eco_route, after a route that did not finish.

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"} {
  read_db $::env(RESULTS_DIR)/eco_route/unrouted.odb
  set block [ord::get_db_block]
  set changed_nets [dict create]
  set stream [open $::env(RESULTS_DIR)/eco_route/nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set changed_nets $name [$block findNet $name]
  }
  close $stream
  utl::info FLW 318 "ECO resumed on [dict size $changed_nets] nets"
}

# Detailed route (flow/common/eco_route.tcl) in a session of its own, on the whole block or, with
# ECO_ROUTE_HELD=1, on a window round the changed nets with every other wire held. A pin that the
# router finds without access point (DRT-1231) has its net's wires destroyed, and the route runs
# again.
set route_dir $::env(RESULTS_DIR)/eco_route
set held [expr {[info exists ::env(ECO_ROUTE_HELD)] && $::env(ECO_ROUTE_HELD) eq "1"}]
file mkdir $route_dir
set ::env(ECO_ROUTE_DIR) $route_dir

# Wires of the routed nets from the router's database back into the block
proc copy_routed_wires {block route_dir} {
  if {![file exists $route_dir/routed.odb] || ![file exists $route_dir/routed.txt]} {
    return 0
  }
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $route_dir/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  set stream [open $route_dir/routed.txt]
  set routed_nets [split [string trim [read $stream]] \n]
  close $stream
  foreach name $routed_nets {
    set source [[$routed_block findNet $name] getWire]
    if {$source eq "NULL"} {
      utl::error FLW 307 "ECO route left $name without wires"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[$wire count] != [$source count]} {
      utl::error FLW 308 "Wires of $name were not copied"
    }
  }
  odb::dbDatabase_destroy $routed_db
  file delete $route_dir/routed.odb $route_dir/routed.txt
  return [llength $routed_nets]
}

# A round routes its nets with all other wires held. Where it leaves violations, its wires are
# kept, and the next round routes again only the nets named in the markers, held ones among
# them, and the nets of pins that the router found without access point.
# Every other signal net without wires is routed too. The end of the incremental global route
# destroyed the wires of the nets on threshold-swapped cells: 395 nets of the hub's ECO of
# 2026-12-23 came out open (runs: ECO on the rebuilt hub). Added after that run.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set changed_nets [$net getName] $net
  }
}
set route_nets [dict keys $changed_nets]
utl::info FLW 320 "ECO route: [llength $route_nets] nets without wires"

# Marker reports: marker_nets, marker_sources and marker_object
source [file join $::env(FLOW_COMMON) eco_markers.tcl]

# Once a held round is clean and its wires are back, the router's checker reads the block round
# that round's nets in tiles, and the nets of each marker between two nets that names one of
# them are routed again. The round's router saw only its window, and the earlier held mode, with
# the other wires as special wiring, let corner spacing to them pass the router (five markers of
# this check on the slice, runs: Rebuild from an empty build folder), so the check stays.
# Markers of one net alone are left out, since the routed source block has hundreds of them. A
# held ECO that still leaves such markers after its rounds fails here rather than writing a
# database that sign-off would fail.
proc check_rerouted {block route_dir current round} {
  # Tiles of ECO_CHECK_TILE (um) that a guide of this round's nets touches, each widened by
  # 1 um so that a marker on a tile's edge is seen
  set units [$block getDbUnitsPerMicron]
  set size 20.0
  if {[info exists ::env(ECO_CHECK_TILE)]} {
    set size $::env(ECO_CHECK_TILE)
  }
  set step [expr {round($size * $units)}]
  set margin $units
  set die [$block getDieArea]
  set tiles [dict create]
  foreach name $current {
    foreach guide [[$block findNet $name] getGuides] {
      set g [$guide getBox]
      for {set column [expr {([$g xMin] - $margin) / $step}]} {$column <= ([$g xMax] + $margin) / $step} {incr column} {
        for {set row [expr {([$g yMin] - $margin) / $step}]} {$row <= ([$g yMax] + $margin) / $step} {incr row} {
          dict set tiles "$column $row" 1
        }
      }
    }
  }
  set file [open $route_dir/check_tiles.txt w]
  foreach key [dict keys $tiles] {
    lassign $key column row
    set x0 [expr {max([$die xMin], $column * $step - $margin)}]
    set y0 [expr {max([$die yMin], $row * $step - $margin)}]
    set x1 [expr {min([$die xMax], ($column + 1) * $step + $margin)}]
    set y1 [expr {min([$die yMax], ($row + 1) * $step + $margin)}]
    puts $file "$x0 $y0 $x1 $y1"
  }
  close $file

  write_db $route_dir/check.odb
  file delete $route_dir/check.rpt
  set log $::env(LOG_DIR)/6_eco_check_$round.log
  if {[catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::env(FLOW_COMMON) eco_check.tcl] >& $log
  }] || ![file exists $route_dir/check.rpt]} {
    utl::error FLW 332 "ECO rule check failed, see $log"
  }
  file delete $route_dir/check.odb

  set found {}
  set markers 0
  set stream [open $route_dir/check.rpt]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set names {}
      foreach pair [marker_sources $sources] {
        lassign $pair kind name
        if {$kind ne "net"} {
          continue
        }
        set net [marker_object $block net $name]
        if {$net ne "NULL"} {
          lappend names [$net getName]
        }
      }
      set names [lsort -unique $names]
      continue
    }
    # The bbox line ends a marker.
    if {![string match "*bbox =*" $line]} {
      continue
    }
    set relevant 0
    foreach name $names {
      if {[lsearch -exact $current $name] >= 0} {
        set relevant 1
      }
    }
    if {[llength $names] < 2 || !$relevant} {
      continue
    }
    incr markers
    foreach name $names {
      if {![[$block findNet $name] isSpecial]} {
        lappend found $name
      }
    }
  }
  close $stream
  set found [lsort -unique $found]
  utl::info FLW 333 "ECO rule check after round $round on [dict size $tiles] tiles: $markers markers between nets name a net of the round, [llength $found] nets to route again"
  return $found
}

set rounds [expr {[llength $route_nets] || !$held ? 6 : 0}]
if {$held && [info exists ::env(ECO_ROUTE_ROUNDS)]} {
  set rounds $::env(ECO_ROUTE_ROUNDS)
}
file delete $::env(RESULTS_DIR)/6_1_fill.odb
for {set round 1} {$round <= $rounds} {incr round} {
  write_db $route_dir/unrouted.odb
  set file [open $route_dir/nets.txt w]
  puts $file [join $route_nets \n]
  close $file
  file delete $route_dir/drc.rpt
  set log $::env(LOG_DIR)/6_eco_route_$round.log
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::env(FLOW_COMMON) eco_route.tcl] >& $log
  }]
  set access {}
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      lappend access $pin_name
    }
    if {[regexp {FLW-03|DRT-0199|DRT-1231|ERROR} $line]} {
      puts $line
    }
  }
  close $stream
  set next {}
  if {$held} {
    set copied [copy_routed_wires $block $route_dir]
    utl::info FLW 317 "ECO route round $round: [llength $route_nets] nets, $copied routed back"
    if {!$failed} {
      set next [check_rerouted $block $route_dir $route_nets $round]
      if {[llength $next] == 0} {
        break
      }
    }
  } else {
    utl::info FLW 317 "ECO route round $round: [llength $route_nets] nets without wires, failed $failed"
    if {!$failed} {
      break
    }
  }
  foreach pin_name $access {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend next [[$iterm getNet] getName]
    }
  }
  # On the whole block, only pins without access are mended here; other markers end the ECO.
  if {$held && $failed} {
    lappend next {*}[marker_nets $block $route_dir/drc.rpt]
  }
  set next [lsort -unique $next]
  if {[llength $next] == 0 || $round == $rounds} {
    utl::error FLW 305 "ECO route failed in round $round, see $log"
  }
  foreach name $next {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 306 "ECO route round $round left violations: [llength $next] nets routed again"
  if {$held} {
    set route_nets $next
  } else {
    set route_nets [lsort -unique [concat $route_nets $next]]
  }
}
if {!$held} {
  if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    utl::error FLW 330 "ECO route wrote no database of the fill stage"
  }
  return
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
